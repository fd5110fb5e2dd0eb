#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_vectors.py : writes the model_* and final_* testbench vectors
# ---------------------------------------------------------------------------

import copy
import math
import os
import sys

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, MODEL_DIR)

from spur_model import SpurChain, pack_plan, pack_weight, sat, unpack_plan, unpack_weight

CASES_DIR = os.path.join(MODEL_DIR, os.pardir, "tests", "cases")
RULE = "// " + "-" * 75


# ---------------------------------------------------------------------------
# Scenario
# ---------------------------------------------------------------------------

CHAIN_BASE = 0x1000
SPURS = 16
SAMPLES = 700
FIRST_GAP = 64
FREEZE_PERIODS = 3
GAIN_EVENTS = {4: 0, 350: 1}
BANKS_USED = (0, 1)

SAMPLE_RATE = 61.44e6
SPUR_HZ = [-28.7e6 + spur * 3.748e6 + spur * spur * 2740 for spur in range(SPURS)]
FREQUENCY_WORDS = [round(hz / SAMPLE_RATE * 2 ** 22) for hz in SPUR_HZ]
PHASES = [(spur * 0x2A3D71 + 0x13579) & 0xFFFFFF for spur in range(SPURS)]


# The first half of the slots carries the strong input spurs and adapts faster.
def step_state(bank, spur):
    step = 1 if spur < 8 else (3 if spur % 8 == 7 else 2)
    return ((bank * SPURS + spur) << 4) | step


# Input spurs: amplitude and phase in gain state 0. State 1 has 6 dB less gain
# and its own phase.
INPUT_SPURS = {1: (21000, 0.3), 4: (7000, 2.1), 6: (2600, -1.2),
               9: (1100, 0.8), 12: (450, -2.6), 14: (160, 1.7)}
STATE1_GAIN = 0.5
STATE1_ROTATION = 0.9
NOISE = 32

# Clipping bursts: a search window for a full-scale x_I against negative y_I,
# and one for a full-scale x_Q against positive y_Q.
BURST_I = range(180, 230)
BURST_Q = range(520, 570)
BURST_MARGIN = 4000


# ---------------------------------------------------------------------------
# Configuration writes
# ---------------------------------------------------------------------------

def entry_writes(offset, word):
    return [(CHAIN_BASE + offset, word & 0xFFFFFFFF),
            (CHAIN_BASE + offset + 4, word >> 32)]


def config_writes():
    writes = []
    for spur in range(SPURS):
        word = pack_plan(PHASES[spur], FREQUENCY_WORDS[spur])
        writes += entry_writes(0x400 + 8 * spur, word)
    for bank in BANKS_USED:
        for spur in range(SPURS):
            word = pack_weight(0, 0, step_state(bank, spur))
            writes += entry_writes(0x800 + 0x200 * bank + 8 * spur, word)
    writes.append((CHAIN_BASE + 0x004, FREEZE_PERIODS << 8))
    writes.append((CHAIN_BASE + 0x000, (1 << SPURS) - 1))
    return writes


REGISTER_NAMES = {0x000: "SPUR_ENABLE", 0x004: "CONTROL", 0x00C: "TRACK_ENABLE", 0x010: "TRACK_SHIFT"}


def apply_writes(chain, writes):
    # Decode the chain window as the bridge does, to check the address map.
    staging = 0
    for address, data in writes:
        offset = address - CHAIN_BASE
        if offset in REGISTER_NAMES:
            chain.write_register(REGISTER_NAMES[offset], data)
        elif offset % 8 == 0:
            staging = data
        else:
            word = (data << 32) | staging
            entry = offset - 4
            if entry < 0x800:
                buffer, spur = divmod(entry - 0x400, 0x200)
                chain.write_plan(buffer, spur // 8, *unpack_plan(word))
            else:
                bank, spur = divmod(entry - 0x800, 0x200)
                chain.write_weight(bank, spur // 8, *unpack_weight(word))


# ---------------------------------------------------------------------------
# Samples
# ---------------------------------------------------------------------------

def port_cycles():
    # 1000 / 61.44 = 3125 / 192 core cycles per sample, rounded cumulatively
    return [FIRST_GAP + (index * 3125 + 96) // 192 for index in range(SAMPLES)]


def noise_source(seed=0x2545F491):
    state = seed
    while True:
        state = (state * 1664525 + 1013904223) & 0xFFFFFFFF
        yield ((state >> 16) % (2 * NOISE + 1)) - NOISE


def spur_input(index, gain_state, noise):
    x_i = 0.0
    x_q = 0.0
    for spur, (amplitude, phase) in INPUT_SPURS.items():
        if gain_state == 1:
            amplitude *= STATE1_GAIN
            phase += STATE1_ROTATION
        angle = 2 * math.pi * FREQUENCY_WORDS[spur] * index / 2 ** 22 + phase
        x_i += amplitude * math.cos(angle)
        x_q += amplitude * math.sin(angle)
    return sat(round(x_i) + next(noise), 16), sat(round(x_q) + next(noise), 16)


def predicted_tone_sum(chain, cycle):
    trial = copy.deepcopy(chain)
    trial.sample(0, 0, cycle)
    return trial.last_tone_sum


def run_scenario(chain):
    cycles = port_cycles()
    noise = noise_source()
    gain_state = 0
    burst_i_done = False
    burst_q_done = False
    records = []
    saturated = {32767: 0, -32768: 0}

    for index, cycle in enumerate(cycles):
        flags = 0
        if index in GAIN_EVENTS:
            gain_state = GAIN_EVENTS[index]
            chain.gain_event(gain_state)
            flags = 1 | (gain_state << 1)
        x_i, x_q = spur_input(index, gain_state, noise)

        # clipping bursts
        if index in BURST_I and not burst_i_done:
            if predicted_tone_sum(chain, cycle)[0] < -BURST_MARGIN:
                x_i = 32767
                burst_i_done = True
        if index in BURST_Q and not burst_q_done:
            if predicted_tone_sum(chain, cycle)[1] > BURST_MARGIN:
                x_q = -32768
                burst_q_done = True

        r_i, r_q = chain.sample(x_i, x_q, cycle)
        y_i, y_q = chain.last_tone_sum
        for value, exact in ((r_i, x_i - y_i), (r_q, x_q - y_q)):
            if value != exact:
                saturated[value] += 1
        gap = cycle - cycles[index - 1] if index else FIRST_GAP
        records.append((gap, flags, x_i, x_q, r_i, r_q))

    if not (burst_i_done and burst_q_done and all(saturated.values())):
        raise SystemExit(f"scenario lacks a saturated residual: {saturated}")
    if chain.overruns:
        raise SystemExit("scenario contains an overrun")
    return records


# ---------------------------------------------------------------------------
# Final revision scenario
# ---------------------------------------------------------------------------

FINAL_SAMPLES = 480
FINAL_GAIN_EVENTS = {3: 0, 300: 1}
FINAL_FREEZE_PERIODS = 5
FINAL_STEP = 2
TRACK_ENABLE = 0x5A5A
TRACK_SHIFT = 4

# Spur 14's word sits 51 LSB below the positive limit, so that it saturates.
# Each input spur is given as amplitude, offset from its word in LSB and
# phase in gain state 0.
FINAL_WORDS = [2097100 if spur == 14 else word for spur, word in enumerate(FREQUENCY_WORDS)]
FINAL_SPURS = {1: (4096, -200, 0.3), 3: (1024, 64, 2.0), 4: (4096, 64, -1.1), 6: (1024, -200, 0.9),
               9: (1024, 0, -2.4), 12: (2600, -200, 1.4), 14: (1024, 64, -0.5), 15: (1024, -200, 2.8)}


def final_config_writes():
    writes = []
    for spur in range(SPURS):
        word = pack_plan(PHASES[spur], FINAL_WORDS[spur])
        writes += entry_writes(0x400 + 8 * spur, word)
    for bank in BANKS_USED:
        for spur in range(SPURS):
            word = pack_weight(0, 0, (spur << 4) | FINAL_STEP)
            writes += entry_writes(0x800 + 0x200 * bank + 8 * spur, word)
    writes.append((CHAIN_BASE + 0x004, FINAL_FREEZE_PERIODS << 8))
    writes.append((CHAIN_BASE + 0x010, TRACK_SHIFT))
    writes.append((CHAIN_BASE + 0x00C, TRACK_ENABLE))
    writes.append((CHAIN_BASE + 0x000, (1 << SPURS) - 1))
    return writes


def final_input(index, gain_state, noise):
    x_i = 0.0
    x_q = 0.0
    for spur, (amplitude, offset, phase) in FINAL_SPURS.items():
        if gain_state == 1:
            amplitude *= STATE1_GAIN
            phase += STATE1_ROTATION
        cycles = (FINAL_WORDS[spur] + offset) * index % 2 ** 22 / 2 ** 22
        x_i += amplitude * math.cos(2 * math.pi * cycles + phase)
        x_q += amplitude * math.sin(2 * math.pi * cycles + phase)
    return sat(round(x_i) + next(noise), 16), sat(round(x_q) + next(noise), 16)


def run_final_scenario(chain):
    cycles = port_cycles()[:FINAL_SAMPLES]
    noise = noise_source(0x6C8E9CF5)
    gain_state = 0
    records = []
    saturated = 0
    for index, cycle in enumerate(cycles):
        flags = 0
        if index in FINAL_GAIN_EVENTS:
            gain_state = FINAL_GAIN_EVENTS[index]
            chain.gain_event(gain_state)
            flags = 1 | (gain_state << 1)
        x_i, x_q = final_input(index, gain_state, noise)
        r_i, r_q = chain.sample(x_i, x_q, cycle)
        saturated += chain.plan[0][14][1] == 2 ** 21 - 1
        gap = cycle - cycles[index - 1] if index else FIRST_GAP
        records.append((gap, flags, x_i, x_q, r_i, r_q))

    moved = [spur for spur in range(SPURS) if chain.plan[0][spur][1] != FINAL_WORDS[spur]]
    if any(not (TRACK_ENABLE >> spur) & 1 for spur in moved) or len(moved) < 4:
        raise SystemExit(f"final scenario: words moved for spurs {moved}")
    if saturated == 0:
        raise SystemExit("final scenario: spur 14's word never saturated")
    return records, moved


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def banner(name, description):
    return [RULE, f"// {name} : {description}", RULE]


def sample_word(gap, flags, x_i, x_q, r_i, r_q):
    word = gap << 80
    word |= flags << 72
    word |= (x_i & 0xFFFF) << 48
    word |= (x_q & 0xFFFF) << 32
    word |= (r_i & 0xFFFF) << 16
    word |= r_q & 0xFFFF
    return word


def write_lines(name, lines):
    path = os.path.normpath(os.path.join(CASES_DIR, name))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {path}")


def suppression_db(records, first, last):
    window = [record for record in records[first:last]
              if abs(record[2]) < 32767 and abs(record[3]) < 32767]
    power_in = sum(record[2] ** 2 + record[3] ** 2 for record in window)
    power_out = sum(record[4] ** 2 + record[5] ** 2 for record in window)
    return 10 * math.log10(power_in / max(1, power_out))


def write_vectors(prefix, writes, records):
    lines = banner(f"{prefix}_config.memh", "chain writes, generated by model/gen_vectors.py, do not edit")
    lines += [f"{(address << 32) | data:012x}" for address, data in writes]
    lines.append("f" * 12)
    write_lines(f"{prefix}_config.memh", lines)

    lines = banner(f"{prefix}_samples.memh", "samples and residuals, generated by model/gen_vectors.py, do not edit")
    lines += [f"{sample_word(*record):024x}" for record in records]
    lines.append("f" * 24)
    write_lines(f"{prefix}_samples.memh", lines)


def main():
    writes = config_writes()
    chain = SpurChain()
    apply_writes(chain, writes)
    records = run_scenario(chain)

    lines = banner("model_config.memh", "chain writes, generated by model/gen_vectors.py, do not edit")
    lines += [f"{(address << 32) | data:012x}" for address, data in writes]
    lines.append("f" * 12)
    write_lines("model_config.memh", lines)

    lines = banner("model_samples.memh", "samples and residuals, generated by model/gen_vectors.py, do not edit")
    lines += [f"{sample_word(*record):024x}" for record in records]
    lines.append("f" * 24)
    write_lines("model_samples.memh", lines)

    print(f"{len(writes)} writes, {len(records)} samples, "
          f"last port cycle {sum(record[0] for record in records)}")
    print(f"suppression {suppression_db(records, 288, 350):.1f} dB before the gain step, "
          f"{suppression_db(records, 640, SAMPLES):.1f} dB at the end")

    writes = final_config_writes()
    chain = SpurChain(revision="final")
    apply_writes(chain, writes)
    records, moved = run_final_scenario(chain)
    write_vectors("final", writes, records)
    print(f"final: {len(writes)} writes, {len(records)} samples, tracked words moved: "
          + ", ".join(f"{spur} by {chain.plan[0][spur][1] - FINAL_WORDS[spur]}" for spur in moved))


if __name__ == "__main__":
    main()
