#!/usr/bin/env python3
"""Write the testbench vectors in tests/cases/vectors from the reference model.

With --lanes 4 it writes the workload, traffic and readback scenarios of the
four-lane part into tests/cases/vectors_l4 instead.
"""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import iqc_model as ref

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VECTOR_DIR = os.path.join(ROOT, "tests", "cases", "vectors")
PART_DIR = os.path.join(ROOT, "tests", "cases", "vectors_l%d")
PART_SEEDS = {4: 1100}
WRITE_GAP = 320
READ_GAP = 300

# The committed vectors belong to release 1.1 and stay frozen with its bench,
# so they are made with release 1.1's STATUS, which has no update count.
STATUS_COUNT = False


# File format

def pack_input(valid, start, data):
    word = (start << 321) | (valid << 320)
    for lane, (i, q) in enumerate(data):
        word |= ((i & 0x3FF) | ((q & 0x3FF) << 10)) << (20 * lane)
    return format(word, "082x")


def pack_output(valid, start, data):
    word = (start << 353) | (valid << 352)
    if valid:
        for lane, (i, q) in enumerate(data):
            word |= ((i & 0x7FF) | ((q & 0x7FF) << 11)) << (22 * lane)
    return format(word, "090x")


def pack_command(cycle, op, addr, data):
    return format((cycle << 52) | (op << 48) | (addr << 32) | (data & 0xFFFFFFFF), "021x")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_input(text):
    word = int(text, 16)
    data = []
    for lane in range(ref.LANES):
        field = word >> (20 * lane)
        data.append((signed(field, 10), signed(field >> 10, 10)))
    return (word >> 320) & 1, (word >> 321) & 1, data


def unpack_command(text):
    word = int(text, 16)
    return word >> 52, (word >> 48) & 15, (word >> 32) & 0xFFFF, word & 0xFFFFFFFF


def data_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle
                if line.strip() and not line.startswith("//")]


def load(name, directory=VECTOR_DIR):
    """Stimulus, commands and expected lines of a scenario."""
    base = os.path.join(directory, name)
    stimulus = [unpack_input(line) for line in data_lines(base + ".stim")]
    commands = [unpack_command(line) for line in data_lines(base + ".cmd")]
    return stimulus, commands, data_lines(base + ".expect")


def lanes_of(name):
    for lanes in (1, 2, 4):
        if name.endswith("lanes%d" % lanes):
            return lanes
    return 8


# Signals

class Profile:
    """Bin power and image for every positive bin and its mirror."""

    def __init__(self, sigma, image):
        self.sigma = [sigma] * 256
        self.image_pos = [image] * 256
        self.image_mir = [image] * 256

    def set(self, bins, sigma=None, image=None):
        for p in bins:
            if sigma is not None:
                self.sigma[p] = sigma
            if image is not None:
                self.image_pos[p] = image
                self.image_mir[p] = image
        return self


def quantize(x):
    def part(v):
        return max(-512, min(511, math.floor(v + 0.5)))
    return part(x.real), part(x.imag)


def random_block(rng, profile):
    beats = [[None] * ref.LANES for _ in range(ref.BEATS)]
    for p in range(256):
        sigma = profile.sigma[p]
        s_p = complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
        s_m = complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
        x_p = s_p + profile.image_pos[p] * s_m.conjugate()
        x_m = s_m + profile.image_mir[p] * s_p.conjugate()
        beat, lane = divmod(p, 16)
        beats[beat][lane] = quantize(x_p)
        beats[31 - beat][15 - lane] = quantize(x_m)
    return beats


def junk(rng):
    return [(rng.randrange(-512, 512), rng.randrange(-512, 512)) for _ in range(ref.LANES)]


# Scenario builder

class Scenario:
    def __init__(self, name, lanes, seed, profile):
        self.name = name
        self.lanes = lanes
        self.rng = random.Random(seed)
        self.profile = profile
        self.cycles = []
        self.commands = []
        self.config = ref.Registers(lanes)
        self.position = 0
        self.window = 0
        self.early = False
        self.minimum = {}

    @property
    def now(self):
        return len(self.cycles)

    def setup(self, addr, data):
        assert not self.cycles
        self.commands.append((0, ref.OP_WRITE, addr, data))
        self.config.write(addr, data)

    def count(self, good):
        if not (good and self.config.enable):
            self.position = 0
            return False
        if self.position == 0:
            self.window = self.config.window
        if self.position == (1 << self.window) - 1:
            self.position = 0
            return True
        self.position += 1
        return False

    def block(self, error=None, at=None):
        """A block; error is None or (kind, beat) with kind drop, resume, start or early."""
        beats = random_block(self.rng, self.profile)
        self.early = False
        if error is None:
            for beat in range(ref.BEATS):
                self.cycles.append((1, int(beat == 0), beats[beat]))
            return self.count(True)
        kind, stop = error
        assert 1 <= stop < ref.BEATS
        for beat in range(stop):
            self.cycles.append((1, int(beat == 0), beats[beat]))
        if kind == "drop":
            self.cycles.append((0, 0, junk(self.rng)))
        elif kind == "start":
            self.cycles.append((0, 1, beats[stop]))
        elif kind == "resume":
            self.cycles.append((0, 0, beats[stop]))
            for beat in range(stop + 1, ref.BEATS):
                self.cycles.append((1, 0, beats[beat]))
        elif kind == "early":
            self.early = True
        else:
            raise ValueError(kind)
        self.count(False)
        return False

    def blocks(self, count):
        for _ in range(count):
            self.block()

    def until_close(self):
        while not self.block():
            pass

    def idle(self, length, kind="zero"):
        assert not self.early, "an early start needs a block next"
        for index in range(length):
            if kind == "zero":
                self.cycles.append((0, 0, [(0, 0)] * ref.LANES))
            elif kind == "junk":
                self.cycles.append((0, 0, junk(self.rng)))
            elif kind == "stray":
                valid, start = [(1, 0), (0, 1), (0, 0)][index % 3]
                self.cycles.append((valid, start, junk(self.rng)))
            else:
                raise ValueError(kind)

    def write(self, addr, data):
        """A register write in an idle gap, clear of the blocks on both sides."""
        self.idle(40, "junk")
        self.commands.append((self.now, ref.OP_WRITE, addr, data))
        self.config.write(addr, data)
        self.idle(WRITE_GAP)

    def read(self, addr):
        self.commands.append((self.now, ref.OP_READ, addr, None))

    def tail(self):
        self.idle(READ_GAP)


def finish(scenario):
    """Run the model on a scenario and return the lines of its three files."""
    commands = scenario.commands + [(scenario.now, ref.OP_END, 0, scenario.now)]
    result = ref.simulate(scenario.cycles, commands, scenario.lanes, STATUS_COUNT)
    if result.unfinished is not None:
        raise ValueError("%s: stimulus ends inside a block" % scenario.name)
    check_command_spacing(scenario, result)

    reads = iter(result.reads)
    lines = []
    for cycle, op, addr, data in commands:
        if op == ref.OP_READ:
            read_cycle, read_addr, value = next(reads)
            assert (read_cycle, read_addr) == (cycle, addr)
            if value is None:
                raise ValueError("%s: read of 0x%04x at %d is undefined"
                                 % (scenario.name, addr, cycle))
            data = value
        lines.append(pack_command(cycle, op, addr, data))
    stimulus = [pack_input(*c) for c in scenario.cycles]
    expect = [pack_output(*o) for o in result.output]
    return stimulus, expect, lines, result


def check_command_spacing(scenario, result):
    starts = [r.start for r in result.records]
    ends = [r.end for r in result.records]
    for cycle, op, addr, _ in scenario.commands:
        if cycle == 0:
            continue
        later = [s for s in starts if s >= cycle]
        earlier = [e for e in ends if e < cycle]
        if later and later[0] - cycle < 300:
            raise ValueError("%s: command at %d is %d cycles before a block"
                             % (scenario.name, cycle, later[0] - cycle))
        if any(s < cycle <= e for s, e in zip(starts, ends)):
            raise ValueError("%s: command at %d inside a block" % (scenario.name, cycle))
        if op == ref.OP_READ and (later or (earlier and cycle - max(earlier) < READ_GAP)):
            raise ValueError("%s: read at %d is not in the idle tail" % (scenario.name, cycle))
    if scenario.commands and any(op == ref.OP_READ for _, op, _, _ in scenario.commands):
        if result.core.pending is not None:
            raise ValueError("%s: reads with an update pending" % scenario.name)


def summary(scenario, result):
    records = result.records
    counts = {
        "cycles": scenario.now,
        "blocks": len(records),
        "bad": sum(not r.good for r in records),
        "disabled": sum(r.good and not r.enable for r in records),
        "windows closed": sum(r.closed for r in records),
        "frozen closes": sum(r.closed and r.frozen for r in records),
        "bad last blocks": sum(r.last and not r.good for r in records),
        "applied after a long gap": 0,
        "saturated outputs": 0,
    }
    for before, record in zip([None] + records, records):
        if record.update:
            counts[record.update] = counts.get(record.update, 0) + 1
            if record.update == "applied" and record.start - before.end > 300:
                counts["applied after a long gap"] += 1
    for valid, _, data in result.output:
        if valid:
            counts["saturated outputs"] += sum(v in (-1024, 1023) for pair in data for v in pair)
    for key, least in scenario.minimum.items():
        if counts.get(key, 0) < least:
            raise ValueError("%s: %s is %d, at least %d wanted"
                             % (scenario.name, key, counts.get(key, 0), least))
    return ", ".join("%s %d" % item for item in counts.items())


# Scenarios

def workload(lanes=8, seed=1001):
    scenario = Scenario("workload", lanes, seed, Profile(64.0, 0.05 + 0.03j))
    scenario.setup(ref.ADDR_WINDOW, ref.min_window(lanes))
    scenario.setup(ref.ADDR_STEP, 1)
    scenario.setup(ref.ADDR_CTRL, 1)
    scenario.blocks(150)
    scenario.idle(100)
    return scenario


def traffic(lanes=8, seed=1002):
    profile = Profile(80.0, 0.05 + 0.03j)
    profile.set([40, 41], sigma=0.0)
    profile.set([60], sigma=0.6)
    profile.set(range(100, 108), image=-0.7 - 0.7j)
    scenario = Scenario("traffic", lanes, seed, profile)
    scenario.setup(ref.ADDR_WINDOW, 1)
    scenario.setup(ref.ADDR_STEP, 2)
    scenario.setup(ref.ADDR_CTRL, 1)
    scenario.minimum = {"dropped, bad block": 2, "dropped, enable clear": 1,
                        "bad last blocks": 1, "applied after a long gap": 1,
                        "frozen closes": 2, "saturated outputs": 1, "disabled": 1}
    scenario.blocks(6)

    # idle gaps
    kinds = ("zero", "junk", "stray")
    for index, gap in enumerate((1, 2, 3, 4, 5, 7, 8, 13, 16, 31, 32, 33,
                                 47, 48, 49, 63, 64, 65, 100, 1)):
        scenario.idle(gap, kinds[index % 3])
        scenario.block()

    # framing errors
    errors = [("drop", 1), ("drop", 2), ("resume", 8), ("drop", 15), ("drop", 16),
              ("start", 5), ("drop", 17), ("resume", 19), ("drop", 30), ("drop", 31),
              ("early", 1), ("early", 8), ("early", 15), ("early", 16),
              ("early", 17), ("early", 29), ("early", 31), ("start", 20)]
    for index, error in enumerate(errors):
        if index % 3 == 1:
            scenario.block()
        scenario.block(error)
        if error[0] != "early":
            scenario.idle((0, 1, 9)[index % 3], kinds[index % 3])
        scenario.block()
        scenario.block()

    # block n + 1 bad, by a gap and by an early start
    scenario.until_close()
    scenario.block(("drop", 19))
    scenario.idle(3)
    scenario.until_close()
    scenario.block(("early", 17))
    scenario.block()

    # window whose last block is bad
    while scenario.position != 1:
        scenario.block()
    scenario.block(("drop", 24))
    scenario.idle(2)
    scenario.blocks(3)

    # long gap before block n + 1
    scenario.until_close()
    scenario.idle(700, "junk")
    scenario.blocks(3)

    # enable cleared before block n + 1, and set again
    scenario.until_close()
    scenario.write(ref.ADDR_CTRL, 0)
    scenario.blocks(3)
    scenario.write(ref.ADDR_CTRL, 1)
    scenario.blocks(5)

    # freeze after a window close, with large bins where the coefficients are large
    scenario.until_close()
    scenario.write(ref.ADDR_CTRL, 3)
    scenario.profile = Profile(80.0, 0.05 + 0.03j).set(range(100, 108), sigma=300.0, image=0.0)
    scenario.blocks(5)
    scenario.idle(20)
    scenario.blocks(4)
    scenario.write(ref.ADDR_CTRL, 1)
    scenario.blocks(6)

    # longer windows
    scenario.until_close()
    scenario.write(ref.ADDR_WINDOW, 2)
    scenario.blocks(9)
    scenario.until_close()
    scenario.block()

    scenario.tail()
    scenario.read(ref.ADDR_STATUS)
    for slot, unit in ((0, 0), (1, 7), (12, 3), (13, 4), (28, 0), (31, 7)):
        scenario.read(ref.ADDR_COEF + 8 * slot + unit)
    scenario.write(ref.ADDR_STATUS, 1)
    scenario.read(ref.ADDR_STATUS)
    return scenario


def readback(lanes=8, seed=1003):
    scenario = Scenario("readback", lanes, seed, Profile(80.0, 0.12 - 0.07j))
    scenario.setup(ref.ADDR_WINDOW, 2)
    scenario.setup(ref.ADDR_STEP, 2)
    scenario.setup(ref.ADDR_CTRL, 1)
    scenario.blocks(16)
    scenario.block()
    scenario.tail()

    for addr in (ref.ADDR_ID, ref.ADDR_PARAM, ref.ADDR_CTRL, ref.ADDR_WINDOW,
                 ref.ADDR_STEP, ref.ADDR_STATUS):
        scenario.read(addr)
    for slot in range(ref.SLOTS):
        for unit in range(ref.UNITS):
            scenario.read(ref.ADDR_COEF + 8 * slot + unit)
    for slot in (0, 1, 15, 16, 30, 31):
        for unit in range(ref.UNITS):
            for field in range(4):
                scenario.read(ref.ADDR_ACCUM + 32 * slot + 4 * unit + field)
    for addr in (0x0005, 0x0009, 0x0200, 0x03FF, 0x0800, 0xFFFF):
        scenario.read(addr)

    # register clamping and read-only words
    for addr, data, check in ((ref.ADDR_ID, 0, ref.ADDR_ID),
                              (ref.ADDR_WINDOW, 0, ref.ADDR_WINDOW),
                              (ref.ADDR_STEP, 0, ref.ADDR_STEP),
                              (ref.ADDR_WINDOW, 0x35, ref.ADDR_WINDOW),
                              (ref.ADDR_STEP, 0, ref.ADDR_STEP),
                              (ref.ADDR_WINDOW, 0, ref.ADDR_STEP),
                              (ref.ADDR_CTRL, 0xFFFFFFFE, ref.ADDR_CTRL)):
        scenario.commands.append((scenario.now, ref.OP_WRITE, addr, data))
        scenario.read(check)
    scenario.idle(10)
    return scenario


def lanes(count, seed, window, longer):
    profile = Profile(80.0, 0.05 + 0.03j).set([200, 201], sigma=0.0)
    scenario = Scenario("lanes%d" % count, count, seed, profile)
    scenario.setup(ref.ADDR_WINDOW, window)
    scenario.setup(ref.ADDR_STEP, 3)
    scenario.setup(ref.ADDR_CTRL, 1)
    for _ in range(3):
        scenario.until_close()

    # errors at the first and the last block of a window, and mid-window
    scenario.block(("drop", 20))
    scenario.until_close()
    while scenario.position != (1 << window) - 1:
        scenario.block()
    scenario.block(("early", 9))
    scenario.blocks(max(1, (1 << window) // 2))
    scenario.idle(5, "stray")
    scenario.block(("resume", 12))
    scenario.idle(1)
    for gap in (1, 0, 33, 2):
        scenario.idle(gap)
        scenario.block()
    scenario.until_close()
    scenario.until_close()

    # longer windows
    scenario.write(ref.ADDR_WINDOW, longer)
    for _ in range(2):
        scenario.until_close()
    scenario.block()

    scenario.tail()
    scenario.read(ref.ADDR_PARAM)
    scenario.read(ref.ADDR_WINDOW)
    for slot in (0, 5, 16, 31):
        for unit in range(ref.UNITS):
            scenario.read(ref.ADDR_COEF + 8 * slot + unit)
            for field in range(4):
                scenario.read(ref.ADDR_ACCUM + 32 * slot + 4 * unit + field)
    scenario.commands.append((scenario.now, ref.OP_WRITE, ref.ADDR_WINDOW, 0))
    scenario.read(ref.ADDR_WINDOW)
    scenario.idle(10)
    return scenario


def scenarios():
    return [workload(), traffic(), readback(), lanes(4, 1004, 1, 2), lanes(1, 1005, 3, 4)]


# A part with fewer lanes runs the same scenarios with its own seeds. Its
# workload uses the shortest window it allows.
def part_scenarios(count):
    seed = PART_SEEDS[count]
    return [workload(count, seed + 1), traffic(count, seed + 2), readback(count, seed + 3)]


def write_file(path, name, lines, origin):
    with open(path, "w") as handle:
        handle.write("// generated by %s, scenario %s\n" % (origin, name))
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lanes", type=int, choices=sorted(PART_SEEDS),
                        help="write the vectors of the part with this many lanes")
    args = parser.parse_args()
    if args.lanes:
        directory = PART_DIR % args.lanes
        origin = "model/gen_vectors.py --lanes %d" % args.lanes
        chosen = part_scenarios(args.lanes)
    else:
        directory = VECTOR_DIR
        origin = "model/gen_vectors.py"
        chosen = scenarios()
    os.makedirs(directory, exist_ok=True)
    total = 0
    for scenario in chosen:
        stimulus, expect, commands, result = finish(scenario)
        base = os.path.join(directory, scenario.name)
        write_file(base + ".stim", scenario.name, stimulus, origin)
        write_file(base + ".expect", scenario.name, expect, origin)
        write_file(base + ".cmd", scenario.name, commands, origin)
        size = sum(os.path.getsize(base + ext) for ext in (".stim", ".expect", ".cmd"))
        total += size
        print("%s: %s; %d bytes" % (scenario.name, summary(scenario, result), size))
    print("total %d bytes" % total)


if __name__ == "__main__":
    main()
