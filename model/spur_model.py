#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spur_model.py : bit-exact period model of one spur chain
# ---------------------------------------------------------------------------

import math

SLOTS = 16
BANKS = 4
BUFFERS = 2
MIN_PERIOD_CYCLES = 16
CONTROL_RESET = 0x00000200
REVISIONS = ("base", "final")


# ---------------------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------------------

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def residual_error(residual):
    return sat(rnd(residual, 8), 8)


def weight_update(error, tone, step):
    error_i, error_q = error
    cosine, sine = tone
    delta_i = rnd(error_i * cosine + error_q * sine, step)
    delta_q = rnd(error_q * cosine - error_i * sine, step)
    return delta_i, delta_q


def tracking_increment(weight, delta, shift):
    """Frequency increment of the final revision, with W and V rounded to 6 bits."""
    weight_i = sat(rnd(weight[0], 16), 6)
    weight_q = sat(rnd(weight[1], 16), 6)
    update_i = sat(rnd(delta[0], 4), 6)
    update_q = sat(rnd(delta[1], 4), 6)
    return rnd(weight_i * update_q - weight_q * update_i, shift)


def lane_product(weight, tone):
    high_i = weight[0] >> 8
    high_q = weight[1] >> 8
    cosine, sine = tone
    product_i = rnd(high_i * cosine - high_q * sine, 11)
    product_q = rnd(high_i * sine + high_q * cosine, 11)
    return product_i, product_q


# ---------------------------------------------------------------------------
# NCO
# ---------------------------------------------------------------------------

QUARTER_TABLE = [math.floor(2047 * math.sin(2 * math.pi * (k + 0.5) / 1024) + 0.5)
                 for k in range(256)]


def table_sine(index):
    quadrant = (index >> 8) & 3
    offset = index & 0xFF
    if quadrant == 0:
        return QUARTER_TABLE[offset]
    if quadrant == 1:
        return QUARTER_TABLE[255 - offset]
    if quadrant == 2:
        return -QUARTER_TABLE[offset]
    return -QUARTER_TABLE[255 - offset]


def table_cosine(index):
    quadrant = (index >> 8) & 3
    offset = index & 0xFF
    if quadrant == 0:
        return QUARTER_TABLE[255 - offset]
    if quadrant == 1:
        return -QUARTER_TABLE[offset]
    if quadrant == 2:
        return -QUARTER_TABLE[255 - offset]
    return QUARTER_TABLE[offset]


def nco_tone(phase):
    index = (phase >> 14) & 0x3FF
    return table_cosine(index), table_sine(index)


def advance_phase(phase, frequency):
    return (phase + 4 * frequency) & 0xFFFFFF


# ---------------------------------------------------------------------------
# Entry packing
# ---------------------------------------------------------------------------

def pack_plan(phase, frequency):
    return (phase & 0xFFFFFF) | ((frequency & 0x3FFFFF) << 24)


def unpack_plan(word):
    return word & 0xFFFFFF, signed(word >> 24, 22)


def pack_weight(weight_i, weight_q, step_state):
    return ((weight_i & 0xFFFFFF)
            | ((weight_q & 0xFFFFFF) << 24)
            | ((step_state & 0xFFFF) << 48))


def unpack_weight(word):
    return signed(word, 24), signed(word >> 24, 24), (word >> 48) & 0xFFFF


# ---------------------------------------------------------------------------
# Chain
# ---------------------------------------------------------------------------

class SpurChain:

    def __init__(self, lanes=1, revision="base"):
        if revision not in REVISIONS:
            raise ValueError(f"revision {revision}")
        self.lanes = lanes
        self.tracking = revision == "final"
        self.spurs = SLOTS * lanes
        self.plan = [[(0, 0)] * self.spurs for _ in range(BUFFERS)]
        self.weight = [[(0, 0, 0)] * self.spurs for _ in range(BANKS)]
        self.reset()

    def reset(self):
        """Core reset. SRAM contents are kept."""
        self.valid = [[False] * self.spurs for _ in range(BANKS)]
        self.tone_store = [[(0, 0)] * self.spurs for _ in range(2)]
        self.tone_sum = [[0, 0], [0, 0]]
        self.spur_enable = 0
        self.enabled = 0
        self.control = CONTROL_RESET
        self.track_enable = 0
        self.track_shift = 0
        self.tracked = 0
        self.period_shift = 0
        self.overrun_flag = 0
        self.bank = 0
        self.buffer = 0
        self.frozen = False
        self.pending_gain = None
        self.awaiting_first_gain = True
        self.freeze_left = 0
        self.lane_run = [0] * self.lanes
        self.parity = 0
        self.last_period_cycle = None
        self.pending_plan = {}
        self.pending_weight = {}
        self.periods = 0
        self.overruns = 0
        self.last_tone_sum = (0, 0)

    # registers

    def write_register(self, name, value):
        if name == "SPUR_ENABLE":
            self.spur_enable = value & ((1 << self.spurs) - 1)
        elif name == "CONTROL":
            self.control = value & 0xFF01
        elif name == "STATUS":
            if value & 1:
                self.overrun_flag = 0
        elif name == "TRACK_ENABLE" and self.tracking:
            self.track_enable = value & ((1 << self.spurs) - 1)
        elif name == "TRACK_SHIFT" and self.tracking:
            self.track_shift = value & 0xF
        else:
            raise KeyError(name)

    def read_register(self, name):
        if name == "SPUR_ENABLE":
            return self.spur_enable
        if name == "CONTROL":
            return self.control
        if name == "STATUS":
            return (self.overrun_flag
                    | (self.bank << 2)
                    | (self.buffer << 4)
                    | (int(self.frozen) << 5))
        if name == "TRACK_ENABLE" and self.tracking:
            return self.track_enable
        if name == "TRACK_SHIFT" and self.tracking:
            return self.track_shift
        raise KeyError(name)

    @property
    def freeze_periods(self):
        return max(2, (self.control >> 8) & 0xFF)

    # host access to the SRAMs

    def write_plan(self, buffer, spur, phase, frequency, in_traffic=False):
        """Host write of a plan entry.

        With in_traffic set, the write is classified at the next period
        start and merged into the slot's write-back if the period visits
        the entry. Otherwise it lands at once, as on an idle chain.
        """
        entry = (phase & 0xFFFFFF, signed(frequency, 22))
        if in_traffic:
            self.pending_plan[(buffer, spur)] = entry
        else:
            self.plan[buffer][spur] = entry

    def write_weight(self, bank, spur, weight_i, weight_q, step_state, in_traffic=False):
        """Host write of a weight entry, which also sets its valid bit."""
        entry = (signed(weight_i, 24), signed(weight_q, 24), step_state & 0xFFFF)
        if in_traffic:
            self.pending_weight[(bank, spur)] = entry
        else:
            self.weight[bank][spur] = entry
            self.valid[bank][spur] = True

    def read_plan(self, buffer, spur):
        if (buffer, spur) in self.pending_plan:
            return self.pending_plan[(buffer, spur)]
        return self.plan[buffer][spur]

    def read_weight(self, bank, spur):
        """Host read: zero weights and the stored step state while invalid."""
        if (bank, spur) in self.pending_weight:
            return self.pending_weight[(bank, spur)]
        weight_i, weight_q, step_state = self.weight[bank][spur]
        if not self.valid[bank][spur]:
            return 0, 0, step_state
        return weight_i, weight_q, step_state

    # gain events

    def gain_event(self, state):
        """Gain event at the port, before any sample of the same cycle."""
        self.pending_gain = state & 3

    # samples

    def sample(self, x_i, x_q, cycle):
        """One sample at its port cycle; returns the cancelled sample."""
        if sat(x_i, 16) != x_i or sat(x_q, 16) != x_q:
            raise ValueError(f"sample ({x_i}, {x_q}) exceeds 16 bits")
        if self.last_period_cycle is not None and cycle - self.last_period_cycle < MIN_PERIOD_CYCLES:
            self.overrun_flag = 1
            self.overruns += 1
            return x_i, x_q

        self.last_period_cycle = cycle
        self._start_period()

        parity = self.parity
        tone_sum_i, tone_sum_q = self.tone_sum[parity]
        self.tone_sum[parity] = [0, 0]
        self.last_tone_sum = (tone_sum_i, tone_sum_q)

        # Signed 23 bits hold the products of every legal lane count.
        if sat(tone_sum_i, 23) != tone_sum_i or sat(tone_sum_q, 23) != tone_sum_q:
            raise OverflowError(f"tone sum ({tone_sum_i}, {tone_sum_q}) exceeds 23 bits")

        residual_i = sat(x_i - tone_sum_i, 16)
        residual_q = sat(x_q - tone_sum_q, 16)
        error = (residual_error(residual_i), residual_error(residual_q))

        for lane in range(self.lanes):
            self._run_lane(lane, parity, error)

        self.pending_plan = {}
        self.pending_weight = {}
        self.parity ^= 1
        self.periods += 1
        return residual_i, residual_q

    # period internals

    def _start_period(self):
        self.enabled = self.spur_enable
        self.tracked = self.track_enable
        self.period_shift = self.track_shift
        restart_freeze = False

        if self.pending_gain is not None:
            self.bank = self.pending_gain
            self.pending_gain = None
            self.awaiting_first_gain = False
            restart_freeze = True

        buffer = self.control & 1
        if buffer != self.buffer:
            self.buffer = buffer
            self.valid = [[False] * self.spurs for _ in range(BANKS)]
            restart_freeze = True

        if restart_freeze:
            self.freeze_left = self.freeze_periods
        self.frozen = self.awaiting_first_gain or self.freeze_left > 0
        if self.freeze_left > 0:
            self.freeze_left -= 1

        # Writes to entries that this period does not visit land directly.
        for (buffer, spur), entry in list(self.pending_plan.items()):
            if not self._visits(buffer == self.buffer, spur):
                self.plan[buffer][spur] = entry
                del self.pending_plan[(buffer, spur)]
        for (bank, spur), entry in list(self.pending_weight.items()):
            if not self._visits(bank == self.bank, spur):
                self.weight[bank][spur] = entry
                self.valid[bank][spur] = True
                del self.pending_weight[(bank, spur)]

    def _lane_on(self, lane):
        mask = ((1 << SLOTS) - 1) << (SLOTS * lane)
        return (self.enabled & mask) != 0

    def _visits(self, active, spur):
        return active and self._lane_on(spur // SLOTS)

    def _run_lane(self, lane, parity, error):
        if not self._lane_on(lane):
            self.lane_run[lane] = 0
            return
        self.lane_run[lane] = min(self.lane_run[lane] + 1, 3)
        lane_frozen = self.lane_run[lane] <= 2

        for slot in range(SLOTS):
            spur = lane * SLOTS + slot

            # NCO and tone store
            phase, frequency = self.plan[self.buffer][spur]
            tone_old = self.tone_store[parity][spur]
            tone_new = nco_tone(phase)
            self.tone_store[parity][spur] = tone_new
            increment = 0

            # weight update
            host_entry = self.pending_weight.get((self.bank, spur))
            if host_entry is not None:
                self.weight[self.bank][spur] = host_entry
                self.valid[self.bank][spur] = True
            if (self.enabled >> spur) & 1:
                weight_i, weight_q, step_state = self.weight[self.bank][spur]
                if not self.valid[self.bank][spur]:
                    weight_i, weight_q = 0, 0
                if host_entry is None and not (self.frozen or lane_frozen):
                    delta = weight_update(error, tone_old, step_state & 0xF)
                    if (self.tracked >> spur) & 1:
                        increment = tracking_increment((weight_i, weight_q), delta, self.period_shift)
                    weight_i = sat(weight_i + delta[0], 24)
                    weight_q = sat(weight_q + delta[1], 24)
                    self.weight[self.bank][spur] = (weight_i, weight_q, step_state)
                    self.valid[self.bank][spur] = True

                # product into the tone sum half of y(n+2)
                product_i, product_q = lane_product((weight_i, weight_q), tone_new)
                self.tone_sum[parity][0] += product_i
                self.tone_sum[parity][1] += product_q

            # plan write-back, which a merged host entry replaces whole
            if (self.buffer, spur) in self.pending_plan:
                self.plan[self.buffer][spur] = self.pending_plan[(self.buffer, spur)]
            else:
                self.plan[self.buffer][spur] = (advance_phase(phase, frequency),
                                                sat(frequency + increment, 22))
