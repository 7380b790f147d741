"""Bit-exact reference model of neston_iqc."""

BEATS = 32
LANES = 16
UNITS = 8
SLOTS = 32
LATENCY = 48
BEAT_ORDER = (15, 13, 11, 9, 7, 5, 3, 1, 0, 2, 4, 6, 8, 10, 12, 14)
SEED = 0xACE1
STEP_LIMIT = 65280

ADDR_ID = 0x0000
ADDR_PARAM = 0x0001
ADDR_CTRL = 0x0002
ADDR_WINDOW = 0x0003
ADDR_STEP = 0x0004
ADDR_STATUS = 0x0008
ADDR_COEF = 0x0100
ADDR_ACCUM = 0x0400
ID_VALUE = 0x49514301

OP_END = 0
OP_WRITE = 1
OP_READ = 2

ZERO_COEF = (0, 0, 0, 0)
ZERO_SUMS = (0, 0, 0, 0)


# Arithmetic

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return -high - 1 if value < -high - 1 else high if value > high else value


def min_window(lanes):
    return {8: 0, 4: 1, 2: 2, 1: 3}[lanes]


def slot_lanes(slot, unit):
    """Positive and mirror (beat, lane) handled by a slot and unit."""
    beat = BEAT_ORDER[slot // 2]
    lane = unit if slot % 2 == 0 else 15 - unit
    return (beat, lane), (31 - beat, 15 - lane)


def slot_bin(slot, unit):
    (beat, lane), _ = slot_lanes(slot, unit)
    return 16 * beat + lane


def correct(x, mirror, coef):
    a, b = mirror
    c, d = coef
    t_i = 128 * x[0] + c * a + d * b + 64
    t_q = 128 * x[1] + d * a - c * b + 64
    return sat(t_i >> 7, 11), sat(t_q >> 7, 11)


def scale(value, window):
    if window == 0:
        return value
    return (value + (1 << (window - 1))) >> window


def products(y_pos, y_mir):
    a, b = y_pos
    c, d = y_mir
    return a * c - b * d, a * d + b * c, a * a + b * b, c * c + d * d


def lfsr_next(state):
    bit = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
    return ((state << 1) & 0xFFFF) | bit


def rotate_left(value, count):
    count %= 16
    return ((value << count) | (value >> (16 - count))) & 0xFFFF


def reciprocal(power):
    k = power.bit_length() - 1
    idx = ((power << (23 - k)) >> 18) & 31
    return k, (16384 + 32 + idx) // (2 * (32 + idx))


def step_part(corr, k, recip, step, dither):
    shift = 7 - k - step
    value = corr * recip
    value = value << shift if shift >= 0 else value >> -shift
    value = max(-STEP_LIMIT, min(STEP_LIMIT, value))
    return (value + dither) >> 8


def smooth(corr):
    """[1 6 1]/8 over neighboring bins of corr[slot][unit] = (re, im)."""
    out = []
    for slot in range(SLOTS):
        row = []
        for unit in range(UNITS):
            left = corr[slot][unit - 1] if unit > 0 else corr[slot][0]
            right = corr[slot][unit + 1] if unit < 7 else corr[slot ^ 1][7]
            mid = corr[slot][unit]
            row.append(tuple((left[i] + 6 * mid[i] + right[i] + 4) >> 3
                             for i in range(2)))
        out.append(row)
    return out


def dither_table(seed):
    """Dither of every slot and unit for a window whose seed is seed."""
    table = [[0] * UNITS for _ in range(SLOTS)]
    for unit in range(UNITS):
        state = rotate_left(seed, 2 * unit)
        for slot in range(SLOTS):
            if slot:
                state = lfsr_next(state)
            table[slot][unit] = state
    return table


def compute_steps(sums, step, seed):
    """Steps[slot][unit] = (I, Q) from final sums (corr re, corr im, P_p, P_m)."""
    smoothed = smooth([[(w[0], w[1]) for w in row] for row in sums])
    dither = dither_table(seed)
    steps = []
    for slot in range(SLOTS):
        row = []
        for unit in range(UNITS):
            power = sums[slot][unit][2] + sums[slot][unit][3]
            if power == 0:
                row.append((0, 0))
                continue
            k, recip = reciprocal(power)
            c_re, c_im = smoothed[slot][unit]
            bits = dither[slot][unit]
            row.append((step_part(c_re, k, recip, step, bits & 0xFF),
                        step_part(c_im, k, recip, step, bits >> 8)))
        steps.append(row)
    return steps


def apply_step(coef, step):
    si, sq = step
    return (sat(coef[0] - si, 8), sat(coef[1] - sq, 8),
            sat(coef[2] - si, 8), sat(coef[3] - sq, 8))


def pack_coef(coef):
    return sum((part & 0xFF) << (8 * i) for i, part in enumerate(coef))


# Registers

class Registers:
    def __init__(self, lanes=8):
        self.lanes = lanes
        self.enable = 0
        self.freeze = 0
        self.window = 4
        self.step = 4

    def write(self, addr, data):
        if addr == ADDR_CTRL:
            self.enable = data & 1
            self.freeze = (data >> 1) & 1
        elif addr == ADDR_WINDOW:
            self.window = max(data & 15, min_window(self.lanes))
        elif addr == ADDR_STEP:
            self.step = data & 15
        else:
            return
        # At the smallest window the units of the window's first block see
        # one window more of loop delay, and a step of 2^0 would oscillate.
        if self.window == min_window(self.lanes) and self.step == 0:
            self.step = 1

    def read(self, addr):
        if addr == ADDR_ID:
            return ID_VALUE
        if addr == ADDR_PARAM:
            return self.lanes | (LATENCY << 8)
        if addr == ADDR_CTRL:
            return self.enable | (self.freeze << 1)
        if addr == ADDR_WINDOW:
            return self.window
        if addr == ADDR_STEP:
            return self.step
        return None


# Core

class BlockRecord:
    """What happened to one slice block, for the checks."""

    def __init__(self, start, good, enable):
        self.start = start
        self.good = good
        self.enable = enable
        self.position = None
        self.window = None
        self.last = False
        self.seed = None
        self.coef = None
        self.update = None
        self.closed = False
        self.frozen = False
        self.steps = None
        self.sums = None
        self.output = None


class Core:
    """Block-level state of the core after its reset and zero fill.

    With status_count False, STATUS reads as in release 1.1, without the
    update count in [31:16]; the frozen vectors are made that way.
    """

    def __init__(self, lanes=8, status_count=True):
        if lanes not in (1, 2, 4, 8):
            raise ValueError("EST_LANES must be 1, 2, 4 or 8")
        self.lanes = lanes
        self.status_count = status_count
        self.reset()

    def reset(self):
        """A core reset: zero fill, bank 0 active, any update dropped."""
        self.coef = [[ZERO_COEF] * UNITS for _ in range(SLOTS)]
        self.accum = [[ZERO_SUMS] * UNITS for _ in range(SLOTS)]
        self.accum_known = [[True] * UNITS for _ in range(SLOTS)]
        self.seed = SEED
        self.position = 0
        self.window = 0
        self.step = 0
        self.freeze = 0
        self.pending = None
        self.frame_error = False
        self.update_count = 0

    def measured_units(self, position):
        group = position % (UNITS // self.lanes)
        return range(group * self.lanes, (group + 1) * self.lanes)

    def run_block(self, beats, good, config, start=0):
        """Run one slice block; beats[b][lane] = (I, Q), config = Registers."""
        enable = config.enable
        record = BlockRecord(start, good, enable)

        # window bookkeeping at beat 0
        if enable:
            if self.position == 0:
                self.window = config.window
            record.position = self.position
            record.window = self.window
            if self.position == (1 << self.window) - 1:
                record.last = True
                self.seed = lfsr_next(self.seed)
                self.step = config.step
                self.freeze = config.freeze
                record.seed = self.seed
        used = self.coef if enable else None
        record.coef = used

        # pending update meets block n + 1
        if self.pending is not None:
            if good and enable:
                steps = self.pending
                self.coef = [[apply_step(used[s][u], steps[s][u])
                              for u in range(UNITS)] for s in range(SLOTS)]
                record.update = "applied"
                self.update_count = (self.update_count + 1) & 0xFFFF
            elif not good:
                record.update = "dropped, bad block"
            else:
                record.update = "dropped, enable clear"
            self.pending = None

        if not good:
            if enable:
                for slot in range(SLOTS):
                    for unit in self.measured_units(self.position):
                        self.accum_known[slot][unit] = False
            self.position = 0
            return record

        # correction
        out = [[None] * LANES for _ in range(BEATS)]
        pairs = [[None] * UNITS for _ in range(SLOTS)]
        for slot in range(SLOTS):
            for unit in range(UNITS):
                (pb, pl), (mb, ml) = slot_lanes(slot, unit)
                x_pos = beats[pb][pl]
                x_mir = beats[mb][ml]
                if used is None:
                    y_pos, y_mir = x_pos, x_mir
                else:
                    w = used[slot][unit]
                    y_pos = correct(x_pos, x_mir, (w[0], w[1]))
                    y_mir = correct(x_mir, x_pos, (w[2], w[3]))
                out[pb][pl] = y_pos
                out[mb][ml] = y_mir
                pairs[slot][unit] = (y_pos, y_mir)
        record.output = out

        if not enable:
            self.position = 0
            return record

        # estimator
        first = self.position < UNITS // self.lanes
        n = self.window
        for slot in range(SLOTS):
            row = self.accum[slot]
            for unit in self.measured_units(self.position):
                terms = [scale(v, n) for v in products(*pairs[slot][unit])]
                if not first:
                    terms = [a + b for a, b in zip(row[unit], terms)]
                for value in terms[:2]:
                    assert -(1 << 22) <= value < (1 << 22)
                assert terms[2] < (1 << 22) and terms[3] < (1 << 22)
                row[unit] = tuple(terms)
                self.accum_known[slot][unit] = True

        # window close
        if record.last:
            record.closed = True
            record.frozen = bool(self.freeze)
            record.sums = [list(row) for row in self.accum]
            record.steps = compute_steps(record.sums, self.step, self.seed)
            if not self.freeze:
                self.pending = record.steps
            self.position = 0
        else:
            self.position += 1
        return record

    def read(self, addr):
        """Core register read; None where the value is undefined."""
        if addr == ADDR_STATUS:
            value = int(self.frame_error) | 2
            if self.status_count:
                value |= self.update_count << 16
            return value
        if ADDR_COEF <= addr < ADDR_COEF + 8 * SLOTS:
            offset = addr - ADDR_COEF
            return pack_coef(self.coef[offset // 8][offset % 8])
        if ADDR_ACCUM <= addr < ADDR_ACCUM + 32 * SLOTS:
            offset = addr - ADDR_ACCUM
            slot, unit, field = offset // 32, (offset // 4) % 8, offset % 4
            if not self.accum_known[slot][unit]:
                return None
            return self.accum[slot][unit][field] & 0xFFFFFFFF
        return 0

    def write(self, addr, data):
        if addr == ADDR_STATUS and data & 1:
            self.frame_error = False


# Cycle level

class Block:
    def __init__(self, start, data):
        self.start = start
        self.beats = [data]
        self.good = None
        self.end = None


def frame_blocks(stimulus):
    """Split (valid, start, data) cycles into blocks, good and bad."""
    blocks = []
    current = None
    for cycle, (valid, start, data) in enumerate(stimulus):
        if current is not None:
            if valid and not start:
                current.beats.append(data)
                if len(current.beats) == BEATS:
                    current.good = True
                    current.end = cycle
                    blocks.append(current)
                    current = None
                continue
            current.good = False
            current.end = cycle
            blocks.append(current)
            current = None
        if valid and start:
            current = Block(cycle, data)
    return blocks, current


class Result:
    def __init__(self, length):
        self.output = [(0, 0, None)] * length
        self.reads = []
        self.records = []
        self.unfinished = None
        self.core = None


def simulate(stimulus, commands, lanes=8, status_count=True, core=None):
    """Run cycles of (valid, start, data) with commands (cycle, op, addr, data).

    data is a list of 16 (I, Q) pairs. The output has LATENCY more cycles
    than the stimulus, each (valid, start, lanes or None). Register writes
    take effect at their cycle, so they must sit in idle gaps long enough
    for the register crossing. A core may be given to start from its state
    rather than from reset.
    """
    blocks, unfinished = frame_blocks(stimulus)
    result = Result(len(stimulus) + LATENCY)
    result.unfinished = unfinished
    config = Registers(lanes)
    if core is None:
        core = Core(lanes, status_count)
    result.core = core
    commands = sorted((c for c in commands if c[1] != OP_END), key=lambda c: c[0])

    def command(cycle, op, addr, data):
        if op == OP_WRITE:
            config.write(addr, data)
            core.write(addr, data)
        elif op == OP_READ:
            value = config.read(addr)
            if value is None:
                value = core.read(addr)
            result.reads.append((cycle, addr, value))

    index = 0
    for block in blocks:
        while index < len(commands) and commands[index][0] <= block.start:
            command(*commands[index])
            index += 1
        record = core.run_block(block.beats, block.good, config, block.start)
        record.end = block.end
        result.records.append(record)
        if not block.good:
            core.frame_error = True
            continue
        for beat in range(BEATS):
            result.output[block.start + LATENCY + beat] = (
                1, int(beat == 0), record.output[beat])
    for entry in commands[index:]:
        command(*entry)
    return result
