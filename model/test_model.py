#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_model.py : directed checks of the chain reference model
# ---------------------------------------------------------------------------

import copy
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from spur_model import (QUARTER_TABLE, SpurChain, lane_product, nco_tone, pack_plan,
                        pack_weight, residual_error, rnd, sat, table_cosine, table_sine,
                        tracking_increment, unpack_plan, unpack_weight, weight_update)

SAMPLE_CYCLES = 16
PLAN_FREQUENCIES = [round((-29.1e6 + s * 1.874e6 + s * s * 1370) / 61.44e6 * 2 ** 22)
                    for s in range(48)]


# ---------------------------------------------------------------------------
# Common setup
# ---------------------------------------------------------------------------

def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def configured_chain(spurs, step=2, freeze_periods=2, lanes=1):
    chain = SpurChain(lanes)
    for spur in range(chain.spurs):
        chain.write_plan(0, spur, (spur * 0x2A3D71) & 0xFFFFFF, PLAN_FREQUENCIES[spur])
        for bank in range(4):
            chain.write_weight(bank, spur, 0, 0, step)
    chain.write_register("CONTROL", freeze_periods << 8)
    chain.write_register("SPUR_ENABLE", sum(1 << spur for spur in spurs))
    return chain


def spur_input(amplitudes, index):
    x_i = 0.0
    x_q = 0.0
    for spur, amplitude in amplitudes.items():
        angle = 2 * math.pi * PLAN_FREQUENCIES[spur] * index / 2 ** 22 + 0.7 * spur
        x_i += amplitude * math.cos(angle)
        x_q += amplitude * math.sin(angle)
    return sat(round(x_i), 16), sat(round(x_q), 16)


def run_samples(chain, amplitudes, count, first_index=0, first_cycle=0):
    powers_in = []
    powers_out = []
    for offset in range(count):
        x_i, x_q = spur_input(amplitudes, first_index + offset)
        r_i, r_q = chain.sample(x_i, x_q, first_cycle + offset * SAMPLE_CYCLES)
        powers_in.append(x_i * x_i + x_q * x_q)
        powers_out.append(r_i * r_i + r_q * r_q)
    return powers_in, powers_out


def suppression_db(powers_in, powers_out, window=64):
    return 10 * math.log10(sum(powers_in[-window:]) / max(1, sum(powers_out[-window:])))


def converged_chain(spur=5, amplitude=8000, count=700):
    chain = configured_chain([spur])
    chain.gain_event(0)
    run_samples(chain, {spur: amplitude}, count)
    return chain


# ---------------------------------------------------------------------------
# Rounding and saturation
# ---------------------------------------------------------------------------

def test_rnd_halves_up():
    cases = [(3, 1, 2), (-3, 1, -1), (-1, 1, 0), (5, 0, 5), (-5, 0, -5),
             (383, 8, 1), (384, 8, 2), (-384, 8, -1), (-385, 8, -2)]
    for value, shift, expected in cases:
        expect(rnd(value, shift) == expected, f"rnd({value}, {shift}) = {rnd(value, shift)}")


def test_sat_limits():
    cases = [(127, 8, 127), (128, 8, 127), (-128, 8, -128), (-129, 8, -128),
             (2 ** 23, 24, 2 ** 23 - 1), (-2 ** 23 - 1, 24, -2 ** 23),
             (40000, 16, 32767), (-40000, 16, -32768)]
    for value, bits, expected in cases:
        expect(sat(value, bits) == expected, f"sat{bits}({value}) = {sat(value, bits)}")


def test_residual_rounding_limits():
    cases = [(32767, 127), (32640, 127), (32639, 127), (32511, 127), (32510, 127),
             (32383, 126), (-32768, -128), (-32641, -128), (-32640, -127), (-32513, -127),
             (127, 0), (128, 1), (-128, 0), (-129, -1), (0, 0)]
    for residual, expected in cases:
        error = residual_error(residual)
        expect(error == expected, f"e({residual}) = {error}, expected {expected}")


def test_weight_saturation():
    delta = weight_update((127, 0), (2047, 0), 0)
    expect(delta == (259969, 0), f"update {delta}")
    expect(sat(2 ** 23 - 1 + delta[0], 24) == 2 ** 23 - 1, "positive weight wrapped")
    expect(sat(-2 ** 23 - delta[0], 24) == -2 ** 23, "negative weight wrapped")

    # A tone at 45 degrees makes y_I near zero, so a full-scale x_I pushes a
    # full-scale weight further out.
    for limit, full_scale in ((2 ** 23 - 1, 32767), (-2 ** 23, -32768)):
        chain = configured_chain([0], step=0)
        chain.write_plan(0, 0, 128 << 14, 0)
        chain.write_weight(0, 0, limit, limit, 0)
        chain.gain_event(0)
        for index in range(3):
            output = chain.sample(full_scale, full_scale, index * SAMPLE_CYCLES)
        weight_i, weight_q, _ = chain.read_weight(0, 0)
        expect(output[0] == full_scale, f"residual {output[0]} not saturated")
        expect(weight_i == limit, f"weight I {weight_i} not held at {limit}")
        expect(weight_q != limit, "weight Q did not move off the limit")


def test_update_and_product_range():
    tones = [nco_tone(index << 14) for index in range(1024)]
    largest_update = 0
    for tone in tones:
        for error in ((-128, -128), (-128, 127), (127, -128), (127, 127)):
            delta = weight_update(error, tone, 0)
            largest_update = max(largest_update, abs(delta[0]), abs(delta[1]))
    expect(largest_update < 2 ** 20, f"update magnitude {largest_update}")

    largest_product = 0
    extremes = (-2 ** 23, 2 ** 23 - 1)
    for tone in tones:
        for weight_i in extremes:
            for weight_q in extremes:
                product = lane_product((weight_i, weight_q), tone)
                largest_product = max(largest_product, abs(product[0]), abs(product[1]))
    expect(largest_product <= 65504, f"lane product {largest_product}")
    expect(largest_product < 2 ** 17, "lane product exceeds 18 bits")

    # Signed 23 bits hold the sum of 48 products (LANES = 3).
    expect(SpurChain(3).spurs * 65504 < 2 ** 22, "sum of 48 products exceeds 23 bits")


def test_tone_sum_width():
    for lanes in (1, 2, 3):
        spurs = 16 * lanes
        chain = configured_chain(range(spurs), step=0, lanes=lanes)
        for spur in range(spurs):
            chain.write_plan(0, spur, 128 << 14, 0)
            chain.write_weight(0, spur, 2 ** 23 - 1, -2 ** 23, 0)
        outputs = [chain.sample(0, 0, index * SAMPLE_CYCLES) for index in range(3)]
        product = lane_product((2 ** 23 - 1, -2 ** 23), nco_tone(128 << 14))
        expected = (spurs * product[0], spurs * product[1])
        expect(chain.last_tone_sum == expected, f"tone sum {chain.last_tone_sum}, expected {expected}")
        expect(abs(expected[0]) > 2 ** 19 * lanes, "tone sum not near its width")
        expect(outputs[2] == (sat(-expected[0], 16), sat(-expected[1], 16)), "subtraction not saturated")


# ---------------------------------------------------------------------------
# NCO table
# ---------------------------------------------------------------------------

def test_table_values():
    expect(QUARTER_TABLE[0] == 6 and QUARTER_TABLE[255] == 2047, "table end points")
    expect(all(0 <= value <= 2047 for value in QUARTER_TABLE), "table exceeds 11 bits")
    expect(all(QUARTER_TABLE[k] <= QUARTER_TABLE[k + 1] for k in range(255)), "table not monotonic")


def test_table_symmetry():
    for index in range(1024):
        sine = table_sine(index)
        cosine = table_cosine(index)
        expect(abs(sine * sine + cosine * cosine - 2047 * 2047) <= 2896,
               f"sin^2 + cos^2 at {index}")
        expect(cosine == table_sine((index + 256) % 1024), f"cosine at {index}")
        expect(table_sine((index + 512) % 1024) == -sine, f"half-turn mirror at {index}")
        expect(table_sine(1023 - index) == -sine, f"sign mirror at {index}")
        expect(table_sine((511 - index) % 1024) == sine, f"quarter mirror at {index}")
        exact = 2047 * math.sin(2 * math.pi * (index + 0.5) / 1024)
        expect(abs(sine - exact) <= 0.5, f"sine error at {index}")


def test_entry_packing():
    word = pack_plan(0xABCDEF, -5)
    expect(word >> 46 == 0, "plan bits 63:46")
    expect(unpack_plan(word) == (0xABCDEF, -5), "plan round trip")
    word = pack_weight(-1, 2 ** 23 - 1, 0xFFF2)
    expect(unpack_weight(word) == (-1, 2 ** 23 - 1, 0xFFF2), "weight round trip")


# ---------------------------------------------------------------------------
# Convergence
# ---------------------------------------------------------------------------

def test_single_spur_converges():
    # An 8-bit residual stops the loop once |r| < 128, so a tone of 4000 would
    # stop at 30 dB. The amplitude of 8000 leaves margin above that floor.
    chain = configured_chain([5])
    chain.gain_event(0)
    powers_in, powers_out = run_samples(chain, {5: 8000}, 700)
    suppression = suppression_db(powers_in, powers_out)
    expect(suppression > 30, f"single spur suppressed by {suppression:.1f} dB")


def test_all_spurs_converge():
    chain = configured_chain(range(16))
    chain.gain_event(0)
    amplitudes = {spur: 1000 for spur in range(16)}
    powers_in, powers_out = run_samples(chain, amplitudes, 1000)
    suppression = suppression_db(powers_in, powers_out)
    expect(suppression > 30, f"16 spurs suppressed by {suppression:.1f} dB")


def test_full_scale_input_converges():
    chain = configured_chain([3, 12])
    chain.gain_event(0)
    powers_in, powers_out = run_samples(chain, {3: 30000, 12: 2700}, 900)
    suppression = suppression_db(powers_in, powers_out)
    expect(suppression > 40, f"full-scale pair suppressed by {suppression:.1f} dB")


# ---------------------------------------------------------------------------
# Sequencer rules
# ---------------------------------------------------------------------------

def test_reset_subtracts_nothing_and_waits_for_gain():
    chain = configured_chain([5])
    chain.write_weight(0, 5, 3 << 20, 0, 2)
    outputs = [chain.sample(1000, -1000, index * SAMPLE_CYCLES) for index in range(40)]
    expect(outputs[0] == (1000, -1000) and outputs[1] == (1000, -1000), "first periods subtract")
    expect(outputs[2] != (1000, -1000), "the valid host weight is not subtracted")
    expect(chain.read_weight(0, 5) == (3 << 20, 0, 2), "weight adapted before a gain event")
    expect(chain.read_register("STATUS") & 0x20, "STATUS.FROZEN clear before a gain event")

    chain.reset()
    expect(chain.read_weight(0, 5) == (0, 0, 2), "valid bit survived a core reset")
    expect(chain.read_register("SPUR_ENABLE") == 0, "SPUR_ENABLE after reset")
    expect(chain.read_register("CONTROL") == 0x200, "CONTROL after reset")


def weight_history(chain, spur, amplitudes, count, first_index):
    history = []
    for offset in range(count):
        x_i, x_q = spur_input(amplitudes, first_index + offset)
        chain.sample(x_i, x_q, (first_index + offset) * SAMPLE_CYCLES)
        history.append(chain.read_weight(chain.bank, spur))
    return history


def test_freeze_after_gain_event():
    for freeze_periods, expected in ((0, 2), (2, 2), (5, 5), (9, 9)):
        chain = configured_chain([5], freeze_periods=freeze_periods)
        chain.gain_event(0)
        run_samples(chain, {5: 8000}, 100)
        before = chain.read_weight(0, 5)
        chain.gain_event(0)
        history = weight_history(chain, 5, {5: 8000}, expected + 1, 100)
        frozen = [entry == before for entry in history[:expected]]
        expect(all(frozen), f"F={expected}: weight changed during the freeze")
        expect(history[expected] != before, f"F={expected}: weight still frozen after F periods")


def test_gain_step_selects_bank():
    chain = converged_chain()
    bank0 = chain.read_weight(0, 5)
    chain.gain_event(3)
    chain.gain_event(1)
    history = weight_history(chain, 5, {5: 4000}, 300, 700)
    expect(chain.read_register("STATUS") >> 2 & 3 == 1, "the last event does not give the bank")
    expect(chain.read_weight(0, 5) == bank0, "bank 0 changed after the step")
    expect(chain.read_weight(3, 5) == (0, 0, 2), "bank 3 adapted")
    expect(history[-1][0] != 0 or history[-1][1] != 0, "bank 1 did not adapt")


def test_plan_swap_clears_valid():
    chain = converged_chain()
    old_weight = chain.read_weight(0, 5)
    expect(old_weight[:2] != (0, 0), "no converged weight to clear")
    chain.write_plan(1, 5, 0x123456, PLAN_FREQUENCIES[9])
    chain.write_register("CONTROL", 0x201)

    # The old plan's weight at the new plan's tone must never reach the output.
    outputs = []
    inputs = []
    for offset in range(6):
        x_i, x_q = spur_input({9: 3000}, 700 + offset)
        inputs.append((x_i, x_q))
        outputs.append(chain.sample(x_i, x_q, (700 + offset) * SAMPLE_CYCLES))
        if offset == 0:
            expect(chain.read_weight(0, 5) == (0, 0, 2), "valid bit kept over a plan swap")
    expect(outputs[2:4] == inputs[2:4], "old weights subtracted at the new plan's tones")
    expect(chain.read_register("STATUS") >> 4 & 1 == 1, "STATUS.PLAN_BUFFER")


def test_overrun():
    chain = converged_chain()
    state = copy.deepcopy(chain)
    last = chain.last_period_cycle
    phases = [chain.read_plan(0, spur) for spur in range(chain.spurs)]
    output = chain.sample(12345, -23456, last + 15)
    expect(output == (12345, -23456), "overrun sample was changed")
    expect(chain.read_register("STATUS") & 1, "STATUS.OVERRUN not set")
    expect(chain.periods == state.periods and chain.last_period_cycle == last, "overrun started a period")
    expect([chain.read_plan(0, spur) for spur in range(chain.spurs)] == phases, "overrun advanced a phase")
    expect(chain.read_weight(0, 5) == state.read_weight(0, 5), "overrun updated a weight")

    x_i, x_q = spur_input({5: 8000}, 700)
    expect(chain.sample(x_i, x_q, last + 16) == state.sample(x_i, x_q, last + 16),
           "the overrun changed the next period")
    chain.write_register("STATUS", 1)
    expect(chain.read_register("STATUS") & 1 == 0, "STATUS.OVERRUN not cleared")


def test_lane_gating():
    # Two lanes, so that one lane stops while the other runs
    chain = configured_chain([5, 20], lanes=2)
    chain.gain_event(0)
    run_samples(chain, {5: 8000, 20: 3000}, 50)
    phase = chain.read_plan(0, 20)
    weight = chain.read_weight(0, 20)
    chain.write_register("SPUR_ENABLE", 1 << 5)
    run_samples(chain, {5: 8000}, 4, 50, 50 * SAMPLE_CYCLES)
    expect(chain.read_plan(0, 20) == phase, "an off lane advanced its phase")

    chain.write_register("SPUR_ENABLE", (1 << 5) | (1 << 20))
    history = weight_history(chain, 20, {5: 8000, 20: 3000}, 3, 54)
    expect(history[0] == weight and history[1] == weight, "a reopened lane adapted in its first two periods")
    expect(history[2] != weight, "a reopened lane stayed frozen")

    chain.write_register("SPUR_ENABLE", (1 << 5) | (1 << 6))
    phase = chain.read_plan(0, 7)
    history = weight_history(chain, 6, {5: 8000}, 1, 57)
    expect(history[0] != (0, 0, 2), "spur enabled in a running lane was frozen")
    expect(chain.read_plan(0, 7) != phase, "a disabled spur of a running lane kept its phase")


def test_host_write_merged():
    chain = converged_chain()
    state = copy.deepcopy(chain)
    chain.write_weight(0, 5, 1 << 20, -(1 << 20), 2, in_traffic=True)
    chain.write_plan(0, 5, 0x400000, 777, in_traffic=True)
    chain.write_weight(2, 5, 5, 6, 3, in_traffic=True)
    x_i, x_q = spur_input({5: 8000}, 700)
    chain.sample(x_i, x_q, 700 * SAMPLE_CYCLES)
    state.sample(x_i, x_q, 700 * SAMPLE_CYCLES)
    expect(chain.read_weight(0, 5) == (1 << 20, -(1 << 20), 2), "merged weight was updated")
    expect(chain.read_plan(0, 5) == (0x400000, 777), "merged plan was advanced")
    expect(chain.read_weight(2, 5) == (5, 6, 3), "direct write lost")
    expected = lane_product((1 << 20, -(1 << 20)), state.tone_store[0][5])
    expect(chain.tone_sum[0] == list(expected), "product does not use the host weight")


# ---------------------------------------------------------------------------
# Frequency tracking (final revision)
# ---------------------------------------------------------------------------

EXAMPLE_INDEX = 0x150
EXAMPLE_ERROR_RESIDUAL = (-1024, 1536)


def tracking_chain(spurs=(0,), weight=(1234567, -876543), plan=(0x200000, 10000), step=6, shift=3,
                   tracked=None):
    """Chain in mid-traffic with the state of the specification's worked example.

    The tone store and tone sum are set directly, so that one sample gives a
    chosen residual against a chosen stored tone.
    """
    chain = SpurChain(revision="final")
    for spur in range(chain.spurs):
        chain.write_plan(0, spur, *plan)
        chain.write_weight(0, spur, *weight, step)
    chain.write_register("CONTROL", 2 << 8)
    chain.write_register("SPUR_ENABLE", sum(1 << spur for spur in spurs))
    chain.write_register("TRACK_SHIFT", shift)
    chain.write_register("TRACK_ENABLE", sum(1 << spur for spur in (spurs if tracked is None else tracked)))
    chain.awaiting_first_gain = False
    chain.lane_run = [3] * chain.lanes
    chain.last_period_cycle = 0
    for parity in range(2):
        chain.tone_store[parity] = [nco_tone(EXAMPLE_INDEX << 14)] * chain.spurs
        chain.tone_sum[parity] = [0, 0]
    return chain


def test_tracking_worked_example():
    tone = nco_tone(EXAMPLE_INDEX << 14)
    expect(tone == (-970, 1802), f"stored tone {tone}")
    error = tuple(residual_error(value) for value in EXAMPLE_ERROR_RESIDUAL)
    expect(error == (-4, 6), f"e(n) {error}")
    delta = weight_update(error, tone, 6)
    expect(delta == (230, 22), f"update {delta}")
    expect(tracking_increment((1234567, -876543), delta, 3) == 25, "increment of the example")
    expect(tracking_increment((-1234567, 876543), delta, 3) == -25, "increment with the weight negated")

    chain = tracking_chain()
    chain.sample(*EXAMPLE_ERROR_RESIDUAL, 16)
    expect(chain.read_weight(0, 0) == (1234797, -876521, 6), f"new weight {chain.read_weight(0, 0)}")
    expect(chain.read_plan(0, 0) == (0x209C40, 10025), f"plan entry {chain.read_plan(0, 0)}")
    word = pack_plan(*chain.read_plan(0, 0))
    expect((word & 0xFFFFFFFF, word >> 32) == (0x29209C40, 0x27), f"plan words {word:016x}")
    chain.write_register("TRACK_ENABLE", 0)
    chain.sample(0, 0, 32)
    expect(chain.read_plan(0, 0)[0] == 0x2138E4, f"next write-back phase {chain.read_plan(0, 0)[0]:06x}")


def test_tracking_rounding_limits():
    # W is rounded from w / 2^16, V from d / 2^4, each saturated to 6 bits.
    cases = [((32767, 0), (0, 16), 0), ((32768, 0), (0, 16), 1), ((-32768, 0), (0, 16), 0),
             ((-32769, 0), (0, 16), -1), ((2064383, 0), (0, 16), 31), ((2064384, 0), (0, 16), 31),
             ((2 ** 23 - 1, 0), (0, 16), 31), ((-2129920, 0), (0, 16), -32), ((-2 ** 23, 0), (0, 16), -32),
             ((65536, 0), (0, 7), 0), ((65536, 0), (0, 8), 1), ((65536, 0), (0, -8), 0),
             ((65536, 0), (0, -9), -1), ((65536, 0), (0, 503), 31), ((65536, 0), (0, 10 ** 5), 31),
             ((65536, 0), (0, -520), -32), ((65536, 0), (0, -521), -32), ((65536, 0), (0, -10 ** 5), -32)]
    for weight, delta, expected in cases:
        value = tracking_increment(weight, delta, 0)
        expect(value == expected, f"w {weight} d {delta}: increment {value}, expected {expected}")
    expect(tracking_increment((0, 2 ** 23 - 1), (10 ** 5, 0), 0) == -31 * 31, "W_Q V_I term")
    expect(tracking_increment((-2 ** 23, -2 ** 23), (10 ** 5, -10 ** 5), 0) == 2016, "largest P")
    expect(tracking_increment((-2 ** 23, -2 ** 23), (-10 ** 5, 10 ** 5), 0) == -2016, "most negative P")
    lowest = min(tracking_increment((wi, wq), (di, dq), 0)
                 for wi in (-2 ** 23, 2 ** 23 - 1) for wq in (-2 ** 23, 2 ** 23 - 1)
                 for di in (-10 ** 5, 10 ** 5) for dq in (-10 ** 5, 10 ** 5))
    highest = max(tracking_increment((wi, wq), (di, dq), 0)
                  for wi in (-2 ** 23, 2 ** 23 - 1) for wq in (-2 ** 23, 2 ** 23 - 1)
                  for di in (-10 ** 5, 10 ** 5) for dq in (-10 ** 5, 10 ** 5))
    expect((lowest, highest) == (-2016, 2016), f"detector range {lowest} to {highest}")


def test_tracking_shift():
    weight = (-2 ** 23, -2 ** 23)
    delta = (10 ** 5, -10 ** 5)
    expected = {0: 2016, 1: 1008, 4: 126, 8: 8, 11: 1, 12: 0, 15: 0}
    for shift, value in expected.items():
        got = tracking_increment(weight, delta, shift)
        expect(got == value, f"S={shift}: increment {got}, expected {value}")
        got = tracking_increment(weight, (-delta[0], -delta[1]), shift)
        expect(got == -value, f"S={shift}: negative increment {got}, expected {-value}")
    # halves round up: 3 / 2 gives 2, -3 / 2 gives -1
    expect(tracking_increment((65536 * 3, 0), (0, 16), 1) == 2, "rnd(3, 1)")
    expect(tracking_increment((65536 * 3, 0), (0, -16), 1) == -1, "rnd(-3, 1)")
    for shift in range(12, 16):
        for product in range(-2016, 2017):
            expect(rnd(product, shift) == 0, f"S={shift} P={product}")

    # the latched shift of the period applies
    for shift, increment in ((0, 201), (3, 25), (4, 13), (8, 1), (12, 0)):
        chain = tracking_chain(shift=shift)
        chain.sample(*EXAMPLE_ERROR_RESIDUAL, 16)
        expect(chain.read_plan(0, 0)[1] == 10000 + increment, f"S={shift}: word {chain.read_plan(0, 0)[1]}")


def test_tracking_saturates():
    for frequency, weight, limit in ((2097140, (1234567, -876543), 2 ** 21 - 1),
                                     (-2097140, (-1234567, 876543), -2 ** 21)):
        chain = tracking_chain(plan=(0x200000, frequency), weight=weight, shift=0)
        chain.sample(*EXAMPLE_ERROR_RESIDUAL, 16)
        expect(chain.read_plan(0, 0)[1] == limit, f"word {chain.read_plan(0, 0)[1]}, expected {limit}")
        expect(chain.read_plan(0, 0)[0] == (0x200000 + 4 * frequency) & 0xFFFFFF, "phase of the read word")
    expect(sat(2097140 + 25, 22) == 2097151, "the specification's saturation example")


def test_tracking_conditions():
    # disabled, not enabled, frozen, lane frozen, invalid weight: the word is kept
    variants = {"tracking off": dict(tracked=()), "spur off": dict(spurs=(1,), tracked=(0,))}
    for name, arguments in variants.items():
        chain = tracking_chain(**arguments)
        chain.sample(*EXAMPLE_ERROR_RESIDUAL, 16)
        expect(chain.read_plan(0, 0) == (0x209C40, 10000), f"{name}: plan entry {chain.read_plan(0, 0)}")

    chain = tracking_chain()
    chain.gain_event(0)
    for index in range(2):
        chain.sample(*EXAMPLE_ERROR_RESIDUAL, 16 * (index + 1))
        expect(chain.read_plan(0, 0)[1] == 10000, f"frozen period {index} tracked")
    chain.sample(*EXAMPLE_ERROR_RESIDUAL, 48)
    expect(chain.read_plan(0, 0)[1] != 10000, "no increment after the freeze")

    chain = tracking_chain()
    chain.lane_run = [0]
    for index in range(2):
        chain.sample(*EXAMPLE_ERROR_RESIDUAL, 16 * (index + 1))
    expect(chain.read_plan(0, 0)[1] == 10000, "tracked in the first two periods of a lane run")

    chain = tracking_chain()
    chain.valid[0][0] = False
    chain.sample(*EXAMPLE_ERROR_RESIDUAL, 16)
    expect(chain.read_plan(0, 0)[1] == 10000, "tracked on an invalid weight")
    expect(chain.read_weight(0, 0) == (230, 22, 6), "the adapted weight did not set the valid bit")

    # merged host writes: the host's plan entry wins, a host weight stops the increment
    chain = tracking_chain()
    chain.write_plan(0, 0, 0x123456, -777, in_traffic=True)
    chain.sample(*EXAMPLE_ERROR_RESIDUAL, 16)
    expect(chain.read_plan(0, 0) == (0x123456, -777), f"merged plan entry {chain.read_plan(0, 0)}")
    chain = tracking_chain()
    chain.write_weight(0, 0, 1234567, -876543, 6, in_traffic=True)
    chain.sample(*EXAMPLE_ERROR_RESIDUAL, 16)
    expect(chain.read_plan(0, 0)[1] == 10000, "tracked in the period of a merged weight")

    # an overrun starts no period
    chain = tracking_chain()
    chain.sample(*EXAMPLE_ERROR_RESIDUAL, 15)
    expect(chain.read_plan(0, 0) == (0x200000, 10000), "an overrun changed the plan entry")


def test_tracking_registers_and_reset():
    chain = SpurChain(revision="final")
    expect(chain.read_register("TRACK_ENABLE") == 0 and chain.read_register("TRACK_SHIFT") == 0, "reset values")
    chain.write_register("TRACK_ENABLE", 0xFFFFFFFF)
    chain.write_register("TRACK_SHIFT", 0xFFFFFFFF)
    expect(chain.read_register("TRACK_ENABLE") == 0xFFFF, "unused TRACK_ENABLE bits")
    expect(chain.read_register("TRACK_SHIFT") == 0xF, "unused TRACK_SHIFT bits")

    chain = tracking_chain()
    chain.sample(*EXAMPLE_ERROR_RESIDUAL, 16)
    chain.reset()
    expect(chain.read_register("TRACK_ENABLE") == 0 and chain.read_register("TRACK_SHIFT") == 0,
           "core reset kept the tracking registers")
    expect(chain.read_plan(0, 0) == (0x209C40, 10025), "core reset changed the tracked word")

    base = SpurChain()
    for name in ("TRACK_ENABLE", "TRACK_SHIFT"):
        try:
            base.read_register(name)
        except KeyError:
            pass
        else:
            raise AssertionError(f"the base revision has {name}")


def test_tracking_off_matches_base():
    # With every enable at 0 the final revision is the base revision
    outputs = []
    for revision in ("base", "final"):
        chain = SpurChain(revision=revision)
        for spur in range(16):
            chain.write_plan(0, spur, (spur * 0x2A3D71) & 0xFFFFFF, PLAN_FREQUENCIES[spur])
            chain.write_weight(0, spur, 0, 0, 2)
        chain.write_register("CONTROL", 2 << 8)
        chain.write_register("SPUR_ENABLE", 0xFFFF)
        if revision == "final":
            chain.write_register("TRACK_SHIFT", 0)
        chain.gain_event(0)
        powers = run_samples(chain, {spur: 1000 for spur in range(16)}, 200)
        outputs.append((powers, chain.plan, chain.weight))
    expect(outputs[0] == outputs[1], "final revision without tracking differs from the base")


def test_tracking_follows_offset():
    # A spur 200 LSB below its word: the word moves down and the residual falls
    results = {}
    for tracked in (False, True):
        chain = SpurChain(revision="final")
        frequency = PLAN_FREQUENCIES[3]
        chain.write_plan(0, 3, 0, frequency)
        chain.write_weight(0, 3, 4096 * 256, 0, 2)
        chain.write_register("CONTROL", 2 << 8)
        chain.write_register("SPUR_ENABLE", 1 << 3)
        chain.write_register("TRACK_SHIFT", 4)
        chain.write_register("TRACK_ENABLE", int(tracked) << 3)
        chain.gain_event(0)
        powers = []
        for index in range(300):
            angle = 2 * math.pi * ((frequency - 200) * index - 2 * frequency) / 2 ** 22
            x_i, x_q = round(4096 * math.cos(angle)), round(4096 * math.sin(angle))
            r_i, r_q = chain.sample(x_i, x_q, index * SAMPLE_CYCLES)
            powers.append(r_i * r_i + r_q * r_q)
        results[tracked] = (chain.read_plan(0, 3)[1] - frequency, sum(powers[-100:]) / 100)
    offset, power = results[True]
    expect(results[False][0] == 0, "untracked word moved")
    expect(offset < 0 and abs(offset + 200) < 200, f"tracked word moved by {offset}")
    expect(power < results[False][1] / 4, f"residual power {power:.0f} tracked, {results[False][1]:.0f} untracked")


# ---------------------------------------------------------------------------
# Runner
# ---------------------------------------------------------------------------

def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    passed = 0
    failed = 0
    for name, function in tests:
        try:
            function()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name}: {error}")
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
