#!/usr/bin/env python3
"""Convergence runs of the RTL against the reference model: stimulus, check and summary."""

import argparse
import os
import re
import sys
from collections import namedtuple

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

try:
    import numpy as np
    import iqc_fast as fast
    import iqc_model as ref
except ImportError as error:
    print("converge: FAIL, the model cannot be loaded: %s" % error)
    sys.exit(1)

IMAGE = 0.05 + 0.03j
SIGMA = 64.0
EXTRA_BLOCKS = 2
BLOCK_BYTES = 32 * 40
SET_DIGITS = 32 * 64

# Settings, run lengths and bounds
# The residual is the rms over windows first to windows - 1, taken as the
# mean power, as in the model's convergence table. The level is the
# specification's, or for (5, 1) the model's long run, and the bound is 15%
# (1.2 dB) above it. These runs are shorter than the model's long runs, and
# over 20 seeds at these lengths the model's figure came to at most 4% above
# the level (3.23 LSB at (4, 6)), so the margin covers run length and seed.
# The [1 2 1] smoothing that the model's table compares with (2.45 LSB at
# (10, 4)) would still fail.
# The l4 runs are the four-lane part. Their levels are the model's long runs
# at 4 lanes, and over 20 seeds their figures came to at most 1.3% above.
# l4n1s0 writes s = 0 before and after n = 1, which must store s = 1.
Run = namedtuple("Run", "window step windows first level lanes step_first")
RUNS = {
    "n4s6": Run(4, 6, 600, 400, 3.1, 8, False),
    "n10s4": Run(10, 4, 80, 40, 1.2, 8, False),
    "n0s1": Run(0, 1, 2000, 200, 70.0, 8, False),
    "n5s1": Run(5, 1, 400, 100, 5.6, 8, False),
    "l4n1s1": Run(1, 1, 2000, 200, 68.0, 4, False),
    "l4n1s0": Run(1, 0, 2000, 200, 68.0, 4, True),
    "l4n5s1": Run(5, 1, 400, 100, 7.9, 4, False),
}
MARGIN = 1.15

FIGURE = r"(?:\d+\.\d{3}|nan) +"
RESULT = re.compile(r"^\w+ +\d +\(\d+, \d+\) +" + FIGURE + FIGURE + r"\d+\.\d{2} +\d+ +\d+ +(PASS|FAIL)(: .+)?$")
HEADER = "run     lanes  (n, s)    RTL (LSB)  model (LSB)  bound (LSB)  windows  mismatches  result"


class Failure(Exception):
    pass


def settings(args):
    run = RUNS[args.run]
    if args.windows:
        run = run._replace(windows=args.windows, first=min(run.first, args.windows // 2))
    return run


def stored_step(run):
    """Step that the registers hold after the testbench's writes."""
    registers = ref.Registers(run.lanes)
    if run.step_first:
        registers.write(ref.ADDR_STEP, run.step)
    registers.write(ref.ADDR_WINDOW, run.window)
    registers.write(ref.ADDR_STEP, run.step)
    return registers.step


# Stimulus file
# Each beat is the 320-bit bin_in_data word, 40 bytes with the most
# significant first, as the testbench's $fread takes it. Lane i holds I in
# bits [20i+9:20i] and Q in [20i+19:20i+10].

def pack(x_p, x_m):
    count = x_p.shape[0]
    beats = np.zeros((count, 32, 16), np.complex128)
    beats[:, :16, :] = x_p.reshape(count, 16, 16)
    beats[:, 16:, :] = x_m.reshape(count, 16, 16)[:, ::-1, ::-1]
    lanes = (beats.real.astype(np.int64) & 0x3FF) | ((beats.imag.astype(np.int64) & 0x3FF) << 10)
    pairs = (lanes[..., 0::2] | (lanes[..., 1::2] << 20))[..., ::-1].astype(np.uint64)
    shifts = np.array([32, 24, 16, 8, 0], np.uint64)
    return ((pairs[..., None] >> shifts) & np.uint64(0xFF)).astype(np.uint8).tobytes()


def unpack(raw):
    data = np.frombuffer(raw, np.uint8).reshape(-1, 32, 8, 5).astype(np.uint64)
    shifts = np.array([32, 24, 16, 8, 0], np.uint64)
    pairs = (data << shifts).sum(axis=-1, dtype=np.uint64)[..., ::-1].astype(np.int64)
    lanes = np.empty(pairs.shape[:-1] + (16,), np.int64)
    lanes[..., 0::2] = pairs & 0xFFFFF
    lanes[..., 1::2] = pairs >> 20

    def signed(value):
        return value - ((value & 0x200) << 1)

    beats = signed(lanes & 0x3FF) + 1j * signed((lanes >> 10) & 0x3FF)
    count = beats.shape[0]
    x_p = beats[:, :16, :].reshape(count, 256)
    x_m = beats[:, 16:, :][:, ::-1, ::-1].reshape(count, 256)
    return x_p, x_m


def write_stimulus(path, run, seed):
    """Windows of back-to-back blocks as the model's convergence runs make them, then two more."""
    rng = np.random.default_rng(seed)
    with open(path, "wb") as handle:
        for _ in range(run.windows):
            handle.write(pack(*fast.make_blocks(rng, 1 << run.window, SIGMA, IMAGE, IMAGE)))
        handle.write(pack(*fast.make_blocks(rng, EXTRA_BLOCKS, SIGMA, IMAGE, IMAGE)))


def blocks_of(run):
    return run.windows * (1 << run.window) + EXTRA_BLOCKS


# Coefficient sets written by the testbench
# A line is the block index and the 32 words of 256 bits in use for that
# block, slot 0 first. Unit u holds bits [32u+31:32u] of a word, as w_p I,
# w_p Q, w_m I and w_m Q from the low byte up. The last line is
# "end BLOCKS SETS".

BIN_OF_WORD = np.array([ref.slot_bin(s, u) for s in range(32) for u in range(8)])


def read_sets(path):
    if not os.path.exists(path):
        raise Failure("%s is missing" % path)
    sets = {}
    end = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if end is None and len(fields) == 3 and fields[0] == "end" and "".join(fields[1:]).isdigit():
                end = (int(fields[1]), int(fields[2]))
                continue
            if (end is not None or len(fields) != 2 or not fields[0].isdigit()
                    or not re.fullmatch(r"[0-9a-f]{%d}" % SET_DIGITS, fields[1])):
                raise Failure("%s line %d cannot be parsed" % (path, number))
            raw = np.frombuffer(bytes.fromhex(fields[1]), np.uint8).reshape(32, 32)[:, ::-1]
            parts = raw.reshape(256, 4).astype(np.int64)
            coef = np.zeros((4, 256), np.int64)
            coef[:, BIN_OF_WORD] = (parts - ((parts & 0x80) << 1)).T
            sets[int(fields[0])] = coef
    if end is None:
        raise Failure("%s ends early, without its end line" % path)
    if end[1] != len(sets):
        raise Failure("%s holds %d sets where its end line counts %d" % (path, len(sets), end[1]))
    return sets, end[0]


def residual_power(coef):
    e_p = IMAGE * 128 + coef[0] + 1j * coef[1]
    e_m = IMAGE * 128 + coef[2] + 1j * coef[3]
    return np.mean(np.abs(e_p) ** 2 + np.abs(e_m) ** 2) / 2


def count_mismatches(rtl, model):
    """Complex coefficients of the 512 that differ."""
    return (int(np.count_nonzero(np.any(rtl[:2] != model[:2], axis=0)))
            + int(np.count_nonzero(np.any(rtl[2:] != model[2:], axis=0))))


def describe(rtl, model, block):
    index = int(np.flatnonzero(np.any(rtl != model, axis=0))[0])
    return "first in block %d at bin %d (slot %d, unit %d): RTL %s, model %s" % (
        block, index, fast.SLOT_OF_BIN[index], fast.UNIT_OF_BIN[index],
        rtl[:, index].tolist(), model[:, index].tolist())


# Check of one run

def simulator_reasons(folder, block_count):
    status_path = os.path.join(folder, "status")
    log_path = os.path.join(folder, "sim.log")
    for path in (status_path, log_path):
        if not os.path.exists(path):
            raise Failure("%s is missing" % path)
    reasons = []
    status = open(status_path).read().strip()
    log = open(log_path, errors="replace").read()
    if status == "124":
        reasons.append("the simulator timed out")
    elif status != "0":
        reasons.append("the simulator ended with status %s" % (status or "unknown"))
    for line in log.splitlines():
        if line.startswith("CONVERGE FAIL"):
            reasons.append("testbench: " + line.split(":", 1)[1].strip())
    done = re.findall(r"^CONVERGE DONE blocks (\d+) sets (\d+) cycles (\d+)$", log, re.M)
    if not done:
        reasons.append("the testbench did not finish")
    elif int(done[-1][0]) != block_count:
        reasons.append("the testbench ran %s blocks of %d" % (done[-1][0], block_count))
    return reasons


def compare(run, stimulus, dump, reasons, lanes):
    """Figures of one run: RTL and model residual, windows compared, mismatches."""
    block_count = blocks_of(run)
    size = 1 << run.window
    if not os.path.exists(stimulus):
        raise Failure("%s is missing" % stimulus)
    if os.path.getsize(stimulus) != block_count * BLOCK_BYTES:
        raise Failure("%s holds %d bytes, not %d blocks" % (stimulus, os.path.getsize(stimulus), block_count))
    sets, dumped_blocks = read_sets(dump)
    if dumped_blocks != block_count:
        reasons.append("%s covers %d blocks of %d" % (dump, dumped_blocks, block_count))
    if 0 not in sets:
        raise Failure("%s has no coefficients for block 0" % dump)

    # Window j's update is first used by block (j + 1) 2^n + 1. A set is
    # written only when it changes, so no other block may appear, and a due
    # block that is absent kept the set before it.
    due = {0} | {j * size + 1 for j in range(run.windows + 1)}
    stray = sorted(set(sets) - due)
    if stray:
        reasons.append("coefficients changed inside a window, first at block %d" % stray[0])

    blocks = np.memmap(stimulus, np.uint8, "r")
    loop = fast.Loop(run.window, stored_step(run), lanes)
    held = sets[0]
    mismatches = count_mismatches(held, loop.coef)
    first = describe(held, loop.coef, 0) if mismatches else None
    rtl_history = []
    model_history = []
    for j in range(run.windows + 1):
        low = j * size
        high = min(low + size, block_count)
        loop.run_window(*unpack(blocks[low * BLOCK_BYTES:high * BLOCK_BYTES]))
        held = sets.get(low + 1, held)
        count = count_mismatches(held, loop.coef)
        if count and first is None:
            first = describe(held, loop.coef, low + 1)
        mismatches += count
        if j < run.windows:
            rtl_history.append(residual_power(held))
            model_history.append(residual_power(loop.coef))
    if mismatches:
        reasons.append("%d coefficient mismatches, %s" % (mismatches, first))
    rtl_level = float(np.sqrt(np.mean(rtl_history[run.first:])))
    model_level = float(np.sqrt(np.mean(model_history[run.first:])))
    return rtl_level, model_level, len(rtl_history), mismatches


def run_check(args):
    run = settings(args)
    name = "(%d, %d)" % (run.window, stored_step(run))
    bound = args.bound if args.bound is not None else round(run.level * MARGIN, 2)
    reasons = []
    rtl_level = model_level = float("nan")
    windows = mismatches = 0
    try:
        reasons += simulator_reasons(args.dir, blocks_of(run))
        rtl_level, model_level, windows, mismatches = compare(
            run, args.model_stimulus or os.path.join(args.dir, "stimulus.bin"),
            os.path.join(args.dir, "coef.txt"), reasons, args.model_lanes or run.lanes)
        if not rtl_level <= bound:
            reasons.append("RTL residual %.3f LSB over windows %d to %d is above the bound of %.2f LSB"
                           % (rtl_level, run.first, run.windows, bound))
    except Failure as failure:
        reasons.append(str(failure))
    line = "%-7s %5d  %-9s %9.3f  %11.3f  %11.2f  %7d  %10d  %s" % (
        args.run, run.lanes, name, rtl_level, model_level, bound, windows, mismatches,
        "FAIL" if reasons else "PASS")
    if reasons:
        line += ": " + "; ".join(reasons)
    print(line)
    if args.result:
        with open(args.result, "w") as handle:
            handle.write(line + "\n")
    return 1 if reasons else 0


def prepare(args):
    run = settings(args)
    os.makedirs(args.dir, exist_ok=True)
    for name in ("stimulus.bin", "coef.txt", "sim.log", "status", "check.log", "result.txt"):
        path = os.path.join(args.dir, name)
        if os.path.exists(path):
            os.remove(path)
    write_stimulus(os.path.join(args.dir, "stimulus.bin"), run, args.seed)
    stored = stored_step(run) if args.stored_step is None else args.stored_step
    with open(os.path.join(args.dir, "run.f"), "w") as handle:
        handle.write("+stimulus=%s\n+dump=%s\n+window=%d\n+step=%d\n+blocks=%d\n" % (
            os.path.join(args.dir, "stimulus.bin"), os.path.join(args.dir, "coef.txt"),
            run.window, run.step, blocks_of(run)))
        handle.write("+stored_step=%d\n+step_first=%d\n+lanes=%d\n" % (stored, run.step_first, run.lanes))
    return 0


def summary(args):
    print(HEADER)
    failed = 0
    for name in args.runs:
        path = os.path.join(args.dir, name, "result.txt")
        lines = open(path).read().splitlines() if os.path.exists(path) else []
        match = RESULT.match(lines[0]) if len(lines) == 1 else None
        if not os.path.exists(path):
            print("%-7s FAIL: %s is missing" % (name, path))
        elif not match:
            print("%-7s FAIL: %s cannot be parsed" % (name, path))
        else:
            print(lines[0])
        if not match or match.group(1) != "PASS":
            failed += 1
    print("%d of %d runs passed" % (len(args.runs) - failed, len(args.runs)))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare", help="write the stimulus and the testbench arguments of a run")
    command.add_argument("run", choices=sorted(RUNS))
    command.add_argument("dir")
    command.add_argument("--windows", type=int)
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--stored-step", type=int,
                         help="step the testbench must read back, in place of the model's")

    command = commands.add_parser("check", help="compare a run with the model and judge its residual")
    command.add_argument("run", choices=sorted(RUNS))
    command.add_argument("dir")
    command.add_argument("--windows", type=int)
    command.add_argument("--bound", type=float, help="residual bound in LSB, in place of the run's own")
    command.add_argument("--model-stimulus", help="stimulus for the model, in place of the testbench's")
    command.add_argument("--model-lanes", type=int, choices=(1, 2, 4, 8), help="lanes of the model, in place of the run's")
    command.add_argument("--result", help="file for the result line")

    command = commands.add_parser("summary", help="one line a run, and the exit status of all")
    command.add_argument("dir")
    command.add_argument("runs", nargs="+")

    args = parser.parse_args()
    if args.command == "prepare":
        return prepare(args)
    if args.command == "check":
        return run_check(args)
    return summary(args)


if __name__ == "__main__":
    sys.exit(main())
