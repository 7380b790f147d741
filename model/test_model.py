#!/usr/bin/env python3
"""Checks of the reference model; --long adds the long convergence runs."""

import glob
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import iqc_model as ref
import gen_vectors as gen

try:
    import numpy as np
    import iqc_fast as fast
except ImportError as error:
    np = fast = None
    NUMPY_ERROR = str(error)

FLAT = 0.05 + 0.03j
SCENARIOS = ("workload", "traffic", "readback", "lanes4", "lanes1")


# Helpers

def blocks_for(seed, count, sigma=80.0, image=FLAT):
    rng = random.Random(seed)
    profile = gen.Profile(sigma, image)
    return [gen.random_block(rng, profile) for _ in range(count)]


def stream(blocks, gaps=None):
    """Back-to-back cycles for whole blocks, with optional idle gaps before each."""
    cycles = []
    for index, beats in enumerate(blocks):
        gap = gaps[index] if gaps else 0
        cycles += [(0, 0, [(0, 0)] * 16)] * gap
        cycles += [(1, int(b == 0), beats[b]) for b in range(32)]
    return cycles + [(0, 0, [(0, 0)] * 16)] * 10


def setup(window, step, ctrl=1):
    return [(0, ref.OP_WRITE, ref.ADDR_WINDOW, window),
            (0, ref.OP_WRITE, ref.ADDR_STEP, step),
            (0, ref.OP_WRITE, ref.ADDR_CTRL, ctrl)]


def same_coef(a, b):
    return all(a[s][u] == b[s][u] for s in range(32) for u in range(8))


def stepped(coef, steps):
    return [[ref.apply_step(coef[s][u], steps[s][u]) for u in range(8)] for s in range(32)]


# Data path

def test_correction_example():
    assert ref.correct((100, -50), (200, 30), (64, -32)) == (193, -115)
    assert ref.correct((511, -512), (511, -512), (127, -128)) == (1023, -515)
    assert ref.correct((-512, 0), (-512, 511), (127, -128)) == (-1024, 5)


def test_bin_order():
    assert ref.slot_bin(16, 0) == 0 and ref.slot_bin(1, 0) == 255
    assert ref.slot_lanes(16, 0) == ((0, 0), (31, 15))
    assert ref.slot_lanes(1, 0) == ((15, 15), (16, 0))
    assert sorted(ref.slot_bin(s, u) for s in range(32) for u in range(8)) == list(range(256))


def test_latency_and_framing():
    blocks = blocks_for(1, 8)
    cycles = []
    cycles += [(1, 0, blocks[0][0]), (0, 1, blocks[0][0])]
    good_starts = [len(cycles)]
    cycles += [(1, int(b == 0), blocks[0][b]) for b in range(32)]
    bad_drop = len(cycles)
    cycles += [(1, int(b == 0), blocks[1][b]) for b in range(17)] + [(0, 0, blocks[1][17])]
    cycles += [(1, 0, blocks[1][b]) for b in range(18, 32)]
    bad_early = len(cycles)
    cycles += [(1, int(b == 0), blocks[2][b]) for b in range(9)]
    good_starts.append(len(cycles))
    cycles += [(1, int(b == 0), blocks[3][b]) for b in range(32)]
    bad_start = len(cycles)
    cycles += [(1, int(b == 0), blocks[4][b]) for b in range(31)] + [(0, 1, blocks[4][31])]
    good_starts.append(len(cycles))
    cycles += [(1, int(b == 0), blocks[5][b]) for b in range(32)]
    cycles += [(0, 0, [(0, 0)] * 16)] * 3

    result = ref.simulate(cycles, setup(4, 4, 0) + [(len(cycles), ref.OP_READ, ref.ADDR_STATUS, 0)])
    assert [r.good for r in result.records] == [True, False, False, True, False, True]
    assert [r.start for r in result.records] == [2, bad_drop, bad_early, good_starts[1], bad_start, good_starts[2]]
    expected = set()
    for start, beats in zip(good_starts, (blocks[0], blocks[3], blocks[5])):
        for b in range(32):
            valid, first, data = result.output[start + 48 + b]
            assert valid == 1 and first == int(b == 0)
            assert data == [(i, q) for i, q in beats[b]]
            expected.add(start + 48 + b)
    assert all(result.output[c] == (0, 0, None) for c in range(len(result.output)) if c not in expected)
    assert len(result.output) == len(cycles) + 48
    assert result.reads == [(len(cycles), ref.ADDR_STATUS, 3)]


def test_registers():
    regs = ref.Registers(8)
    assert (regs.window, regs.step) == (4, 4)
    regs.write(ref.ADDR_STEP, 0)
    assert regs.step == 0
    regs.write(ref.ADDR_WINDOW, 0)
    assert (regs.window, regs.step) == (0, 1)
    regs.write(ref.ADDR_STEP, 0x30)
    assert regs.step == 1
    regs.write(ref.ADDR_WINDOW, 0x1F)
    assert regs.window == 15
    for lanes, low in ((4, 1), (2, 2), (1, 3)):
        regs = ref.Registers(lanes)
        regs.write(ref.ADDR_WINDOW, 0)
        assert regs.window == low and regs.read(ref.ADDR_PARAM) == lanes | 0x3000
    regs.write(ref.ADDR_CTRL, 0xFFFFFFFE)
    assert regs.read(ref.ADDR_CTRL) == 2
    assert regs.read(ref.ADDR_ID) == 0x49514301


def test_step_rule():
    """s is at least 1 at the smallest window, at every lane count, and only there."""
    for lanes, low in ((8, 0), (4, 1), (2, 2), (1, 3)):
        regs = ref.Registers(lanes)
        regs.write(ref.ADDR_WINDOW, low)
        regs.write(ref.ADDR_STEP, 0)
        assert (regs.read(ref.ADDR_WINDOW), regs.read(ref.ADDR_STEP)) == (low, 1), lanes

        # one step longer, a step of 2^0 is legal
        regs.write(ref.ADDR_WINDOW, low + 1)
        regs.write(ref.ADDR_STEP, 0)
        assert (regs.window, regs.step) == (low + 1, 0), lanes
        regs.write(ref.ADDR_CTRL, 1)
        assert regs.step == 0, lanes

        # back to the smallest window, also through the window's own clamp
        regs.write(ref.ADDR_WINDOW, 0)
        assert (regs.window, regs.step) == (low, 1), lanes
        regs.write(ref.ADDR_STEP, 0x10)
        assert regs.step == 1, lanes
        regs.write(ref.ADDR_STEP, 2)
        assert regs.step == 2, lanes

    # the reset values and a first write of 0 to STEP
    for lanes in (8, 4, 2, 1):
        regs = ref.Registers(lanes)
        regs.write(ref.ADDR_STEP, 0)
        assert (regs.window, regs.step) == (4, 0), lanes


# Estimator

def test_window_sums():
    n = 3
    blocks = blocks_for(2, 1 << n)
    result = ref.simulate(stream(blocks), setup(n, 4))
    exact = [[[0] * 4 for _ in range(8)] for _ in range(32)]
    rounded = [[[0] * 4 for _ in range(8)] for _ in range(32)]
    for record in result.records:
        for s in range(32):
            for u in range(8):
                (pb, pl), (mb, ml) = ref.slot_lanes(s, u)
                terms = ref.products(record.output[pb][pl], record.output[mb][ml])
                for f in range(4):
                    exact[s][u][f] += terms[f]
                    rounded[s][u][f] += (terms[f] + (1 << (n - 1))) >> n
    sums = result.records[-1].sums
    for s in range(32):
        for u in range(8):
            assert list(sums[s][u]) == rounded[s][u]
            for f in range(4):
                assert abs(sums[s][u][f] - exact[s][u][f] / (1 << n)) <= (1 << n) / 2
    assert result.records[-1].closed


def test_window_sum_bias():
    """Rounding against truncation of the 2^-n scaling (n = 10, 64 LSB rms bins).

    Ties round up, which leaves a bias below one unit of a window sum, because
    products of integers hit the tie more often than one time in 2^n.
    """
    need_numpy()
    n, windows = 10, 50
    rng = np.random.default_rng(3)
    shape = (windows, 1 << n, 256)
    y_p = np.clip(np.rint(rng.normal(0, 64, shape + (2,))), -1024, 1023).astype(np.int64)
    y_m = np.clip(np.rint(rng.normal(0, 64, shape + (2,))), -1024, 1023).astype(np.int64)
    value = y_p[..., 0] * y_m[..., 0] - y_p[..., 1] * y_m[..., 1]
    exact = value.sum(axis=1) / (1 << n)
    rounding = ref.scale(value, n).sum(axis=1) - exact
    truncation = (value >> n).sum(axis=1) - exact
    power = (ref.scale(y_p[..., 0] ** 2 + y_p[..., 1] ** 2, n).sum(axis=1)
             + ref.scale(y_m[..., 0] ** 2 + y_m[..., 1] ** 2, n).sum(axis=1)).mean()
    print("    window sum bias at n = 10: rounding %+.2f, truncation %+.1f "
          "(expected %+.1f); truncation offsets a coefficient by %+.1f LSB"
          % (rounding.mean(), truncation.mean(), -((1 << n) - 1) / 2,
             truncation.mean() / power * 128))
    assert abs(rounding.mean()) < 2.0
    assert abs(truncation.mean() + ((1 << n) - 1) / 2) < 1.0


def test_lanes():
    for lanes, n in ((4, 1), (2, 2), (1, 3), (4, 2), (1, 4)):
        per = 1 << n
        blocks = blocks_for(10 + lanes + n, 2 * per + 1)
        result = ref.simulate(stream(blocks), setup(n, 3), lanes)
        records = result.records
        for window in range(2):
            chunk = records[window * per:(window + 1) * per]
            sums = chunk[-1].sums
            assert chunk[-1].closed
            for s in range(32):
                for u in range(8):
                    (pb, pl), (mb, ml) = ref.slot_lanes(s, u)
                    expected = [0] * 4
                    for j, record in enumerate(chunk):
                        if (j % (8 // lanes)) == u // lanes:
                            terms = ref.products(record.output[pb][pl], record.output[mb][ml])
                            expected = [a + ref.scale(t, n) for a, t in zip(expected, terms)]
                    assert list(sums[s][u]) == expected, (lanes, n, window, s, u)
        assert records[-1].update == "applied"


def test_lanes_schedule():
    """At 4 lanes units 0 to 3 are measured in the even blocks of a window, 4 to 7 in the odd."""
    core = ref.Core(4)
    assert [list(core.measured_units(j)) for j in range(4)] == [[0, 1, 2, 3], [4, 5, 6, 7]] * 2
    silent = [[(0, 0)] * 16 for _ in range(32)]
    for n in (1, 2):
        blocks = blocks_for(30 + n, 1 << n)
        for quiet in (0, 1):
            window = [silent if j % 2 == quiet else beats for j, beats in enumerate(blocks)]
            sums = ref.simulate(stream(window), setup(n, 3), 4).records[-1].sums
            for unit in range(8):
                zero = all(sums[s][unit] == ref.ZERO_SUMS for s in range(32))
                assert zero == (unit // 4 == quiet), (n, quiet, unit)


def test_lanes_after_bad_block():
    lanes, n = 4, 1
    blocks = blocks_for(20, 6)
    cycles = stream(blocks[:1])[:-10]
    cycles += [(1, int(b == 0), blocks[1][b]) for b in range(20)] + [(0, 0, blocks[1][20])]
    cycles += stream(blocks[2:])
    result = ref.simulate(cycles, setup(n, 3), lanes)
    records = result.records
    assert [r.good for r in records] == [True, False, True, True, True, True]
    assert records[3].closed and not records[1].closed
    core = ref.Core(lanes)
    config = ref.Registers(lanes)
    for entry in setup(n, 3):
        config.write(entry[2], entry[3])
    for beats in blocks[2:4]:
        record = core.run_block(beats, True, config)
    assert record.sums == records[3].sums


# Update engine

def test_smoothing():
    rng = random.Random(4)
    corr = [[(rng.randrange(-1 << 21, 1 << 21), rng.randrange(-1 << 21, 1 << 21))
             for _ in range(8)] for _ in range(32)]
    by_bin = {}
    for s in range(32):
        for u in range(8):
            by_bin[ref.slot_bin(s, u)] = corr[s][u]
    smoothed = ref.smooth(corr)
    for s in range(32):
        for u in range(8):
            p = ref.slot_bin(s, u)
            beat, lane = divmod(p, 16)
            left = by_bin[16 * beat + max(lane - 1, 0)]
            right = by_bin[16 * beat + min(lane + 1, 15)]
            direct = tuple((left[i] + 6 * by_bin[p][i] + right[i] + 4) >> 3 for i in range(2))
            assert smoothed[s][u] == direct, (s, u)


def test_reciprocal():
    table = [ref.reciprocal((32 + idx) << 18)[1] for idx in range(32)]
    assert table[0] == 256 and table[-1] == 130
    assert all(a >= b for a, b in zip(table, table[1:]))
    for power in (1, 2, 3, 31, 33, 1000, (1 << 23) + 12345, (1 << 24) - 1):
        k, recip = ref.reciprocal(power)
        assert abs(recip * power / 2.0 ** (8 + k) - 1) < 0.035
    assert ref.reciprocal(5) == (2, (16384 + 32 + 8) // (2 * 40))


def test_dither():
    state = 0xACE1
    seen = set()
    for _ in range(65535):
        seen.add(state)
        state = ref.lfsr_next(state)
    assert state == 0xACE1 and len(seen) == 65535
    table = ref.dither_table(0x1234)
    assert table[0][0] == 0x1234 and table[0][1] == ref.rotate_left(0x1234, 2)
    assert table[1][3] == ref.lfsr_next(ref.rotate_left(0x1234, 6))


def test_step():
    sums = [[(0, 0, 0, 0)] * 8 for _ in range(32)]
    sums[3][2] = (1000, -1000, 40000, 40000)
    steps = ref.compute_steps(sums, 0, 0xACE1)
    assert steps[0][0] == (0, 0)
    # c_s = 750 for unit 2, P = 80000: k = 16, idx = 7, R = 210
    k, recip = ref.reciprocal(80000)
    assert (k, recip) == (16, 210)
    bits = ref.dither_table(0xACE1)[3][2]
    assert steps[3][2] == (((750 * 210) >> 9) + (bits & 0xFF) >> 8,
                           ((-750 * 210) >> 9) + (bits >> 8) >> 8)
    sums[3][2] = (1 << 21, -(1 << 21), 1, 0)
    steps = ref.compute_steps(sums, 0, 0xACE1)
    assert steps[3][2][0] == 255 and steps[3][2][1] == -255


def test_one_block_windows():
    """Block n + 2 uses the update of window n in every slot, 29 to 31 included."""
    blocks = blocks_for(5, 10, image=0.3 - 0.2j)
    result = ref.simulate(stream(blocks), setup(0, 1))
    records = result.records
    assert all(r.closed for r in records)
    changed = 0
    for n in range(len(records) - 2):
        assert records[n + 1].update == "applied"
        new = stepped(records[n + 1].coef, records[n].steps)
        assert same_coef(records[n + 2].coef, new)
        start = records[n + 2].start
        for s in (29, 30, 31):
            for u in range(8):
                (pb, pl), (mb, ml) = ref.slot_lanes(s, u)
                x_p, x_m = blocks[n + 2][pb][pl], blocks[n + 2][mb][ml]
                w = new[s][u]
                y_p = result.output[start + 48 + pb][2][pl]
                assert y_p == ref.correct(x_p, x_m, w[:2])
                old = records[n + 1].coef[s][u]
                changed += y_p != ref.correct(x_p, x_m, old[:2])
    assert changed > 0
    print("    %d pairs in slots 29 to 31 show the new coefficients" % changed)


def test_dropped_updates():
    image = 0.3 - 0.2j
    blocks = blocks_for(6, 40, image=image)
    quiet = [(0, 0, [(0, 0)] * 16)]
    cycles, commands = [], setup(1, 2)
    names = {}

    def add(name, index, stop=None):
        names[name] = len(cycles)
        beats = blocks[index]
        if stop is None:
            cycles.extend((1, int(b == 0), beats[b]) for b in range(32))
        else:
            cycles.extend((1, int(b == 0), beats[b]) for b in range(stop))
            cycles.extend(quiet)

    for i in range(4):
        add("warm%d" % i, i)
    add("bad_next", 4, 19)
    for i in range(5, 7):
        add("after_bad%d" % i, i)
    add("bad_last", 7)
    add("bad_last_block", 8, 25)
    for i in range(9, 11):
        add("after_last%d" % i, i)
    add("applied11", 11)
    add("closing", 12)
    cycles.extend(quiet * 40)
    commands.append((len(cycles), ref.OP_WRITE, ref.ADDR_CTRL, 0))
    cycles.extend(quiet * 400)
    add("disabled", 13)
    cycles.extend(quiet * 40)
    commands.append((len(cycles), ref.OP_WRITE, ref.ADDR_CTRL, 1))
    cycles.extend(quiet * 400)
    for i in range(14, 16):
        add("enabled%d" % i, i)
    cycles.extend(quiet * 40)
    commands.append((len(cycles), ref.OP_WRITE, ref.ADDR_CTRL, 3))
    cycles.extend(quiet * 400)
    for i in range(16, 22):
        add("frozen%d" % i, i)
    cycles.extend(quiet * 40)
    commands.append((len(cycles), ref.OP_WRITE, ref.ADDR_CTRL, 1))
    cycles.extend(quiet * 400)
    for i in range(22, 26):
        add("thawed%d" % i, i)
    cycles.extend(quiet * 10)

    result = ref.simulate(cycles, commands)
    by_start = {r.start: r for r in result.records}
    rec = {name: by_start[start] for name, start in names.items()}

    assert rec["warm3"].closed and rec["bad_next"].update == "dropped, bad block"
    assert same_coef(rec["after_bad5"].coef, rec["warm3"].coef)
    assert same_coef(rec["after_bad6"].coef, rec["warm3"].coef)
    assert not rec["after_bad5"].update and rec["after_bad6"].closed

    assert rec["bad_last"].update == "applied" and not rec["bad_last"].closed
    assert rec["bad_last_block"].last and not rec["bad_last_block"].good
    assert rec["bad_last_block"].seed == ref.lfsr_next(rec["after_bad6"].seed)
    assert rec["after_last9"].update is None and rec["after_last9"].position == 0
    assert same_coef(rec["after_last10"].coef, rec["after_last9"].coef)

    assert rec["applied11"].update == "applied"
    assert rec["closing"].closed and rec["disabled"].update == "dropped, enable clear"
    assert rec["disabled"].coef is None
    assert result.output[names["disabled"] + 48 + 5][2] == blocks[13][5]
    assert same_coef(rec["enabled15"].coef, rec["closing"].coef)
    assert rec["enabled14"].position == 0 and rec["enabled15"].closed

    assert rec["frozen16"].update == "applied"
    frozen = [rec["frozen%d" % i] for i in range(17, 22)]
    assert all(same_coef(r.coef, rec["frozen17"].coef) for r in frozen)
    assert sum(r.closed for r in frozen) >= 2 and all(r.update is None for r in frozen)
    assert rec["thawed23"].closed and rec["thawed24"].update == "applied"
    assert not same_coef(rec["thawed25"].coef, rec["thawed24"].coef)
    assert not same_coef(rec["after_bad6"].coef, rec["warm0"].coef)


def test_long_gap():
    blocks = blocks_for(7, 4, image=0.3 - 0.2j)
    result = ref.simulate(stream(blocks, [0, 0, 5000, 0]), setup(1, 2))
    records = result.records
    assert records[1].closed and records[2].update == "applied"
    assert same_coef(records[3].coef, stepped(records[2].coef, records[1].steps))


# Update count

def count_reads(plan, window, core=None):
    """STATUS read in a 400-cycle gap after every block of the plan.

    A plan entry is "good" or "bad" (valid falls at beat 19) for a block, or
    an int, written to CTRL in the gap after the previous block.
    """
    quiet = (0, 0, [(0, 0)] * 16)
    blocks = iter(blocks_for(31, len(plan), image=0.3 - 0.2j))
    cycles, commands = [], setup(window, 2)
    for entry in plan:
        if isinstance(entry, int):
            commands.append((len(cycles) - 340, ref.OP_WRITE, ref.ADDR_CTRL, entry))
            continue
        beats = next(blocks)
        length = 32 if entry == "good" else 19
        cycles += [(1, int(b == 0), beats[b]) for b in range(length)]
        cycles += [quiet] * 400
        commands.append((len(cycles) - 350, ref.OP_READ, ref.ADDR_STATUS, 0))
    result = ref.simulate(cycles, commands, core=core)
    return [value for _, _, value in result.reads]


def counts(values):
    return [value >> 16 for value in values]


def test_update_count_reset():
    core = ref.Core(8)
    assert core.read(ref.ADDR_STATUS) == 2
    assert counts(count_reads(["good"] * 4, 0, core)) == [0, 1, 2, 3]
    assert core.pending is not None

    # the reset drops the pending update, so the first block after it swaps nothing
    core.reset()
    assert core.read(ref.ADDR_STATUS) == 2
    assert count_reads(["good"] * 3, 0, core) == [2, 0x10002, 0x20002]


def test_update_count_per_swap():
    assert counts(count_reads(["good"] * 6, 0)) == [0, 1, 2, 3, 4, 5]

    core = ref.Core(8)
    values = count_reads(["good"] * 13, 2, core)
    assert counts(values) == [0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2, 3]
    assert values[-1] == 0x30002
    core.write(ref.ADDR_STATUS, 0xFFFF0001)
    assert core.read(ref.ADDR_STATUS) == 0x30002

    old = count_reads(["good"] * 6, 0, ref.Core(8, status_count=False))
    assert old == [2] * 6


def test_update_count_freeze():
    # the update latched before freeze still swaps in block 5
    plan = ["good"] * 4 + [3] + ["good"] * 6 + [1] + ["good"] * 3
    assert counts(count_reads(plan, 1)) == [0, 0, 1, 1, 2, 2, 2, 2, 2, 2, 2, 2, 3]


def test_update_count_enable():
    # cleared before block n + 1 (dropped), then after a swap (counted)
    plan = ["good"] * 4 + [0] + ["good"] * 2 + [1] + ["good"] * 3 + [0] + ["good"] * 2
    assert counts(count_reads(plan, 1)) == [0, 0, 1, 1, 1, 1, 1, 1, 2, 2, 2]


def test_update_count_dropped():
    # block n + 1 bad (block 5), then a bad last block (block 9)
    plan = ["good"] * 4 + ["bad"] + ["good"] * 3 + ["bad"] + ["good"] * 3
    values = count_reads(plan, 1)
    assert counts(values) == [0, 0, 1, 1, 1, 1, 1, 2, 2, 2, 2, 3]
    assert values[4] & 1


def test_update_count_wrap():
    """The count is set to 65,534 in the model, in place of 65,534 swaps."""
    core = ref.Core(8)
    core.update_count = 65534
    values = count_reads(["good"] * 4, 0, core)
    assert values == [0xFFFE0002, 0xFFFF0002, 0x00000002, 0x00010002]


# Loop

def need_numpy():
    if np is None:
        raise AssertionError("numpy is needed: " + NUMPY_ERROR)


def test_fast_path():
    need_numpy()
    for n, s, lanes in ((0, 1, 8), (1, 2, 8), (3, 5, 8), (1, 1, 4), (2, 3, 4), (2, 2, 2), (3, 2, 1)):
        rng = np.random.default_rng(8)
        loop = fast.Loop(n, s, lanes)
        core = ref.Core(lanes)
        config = ref.Registers(lanes)
        for entry in setup(n, s):
            config.write(entry[2], entry[3])
        for _ in range(6):
            x_p, x_m = fast.make_blocks(rng, 1 << n, 90.0, 0.3 + 0.2j, 0.25 - 0.1j)
            (y_pi, y_pq), _ = loop.run_window(x_p, x_m)
            for b in range(1 << n):
                record = core.run_block(fast.to_beats(x_p[b], x_m[b]), True, config)
            assert np.array_equal(fast.coef_from_core(core.coef), loop.coef), (n, s, lanes)
            out = record.output
            assert all(out[p // 16][p % 16] == (y_pi[-1][p], y_pq[-1][p]) for p in range(256))


def converge(window, step, windows, image_pos, image_mir=None, sigma=64.0, seed=1, lanes=8):
    """Residual image (LSB rms over the 512 coefficients) after each window."""
    need_numpy()
    if image_mir is None:
        image_mir = image_pos
    rng = np.random.default_rng(seed)
    loop = fast.Loop(window, step, lanes)
    history = []
    for _ in range(windows):
        x_p, x_m = fast.make_blocks(rng, 1 << window, sigma, image_pos, image_mir)
        loop.run_window(x_p, x_m)
        e_p = image_pos * 128 + loop.coef[0] + 1j * loop.coef[1]
        e_m = image_mir * 128 + loop.coef[2] + 1j * loop.coef[3]
        history.append((np.mean(np.abs(e_p) ** 2 + np.abs(e_m) ** 2) / 2,
                        e_p.mean(), e_m.mean()))
    return history


def level(history, first, last):
    power = np.mean([h[0] for h in history[first:last]])
    return np.sqrt(power), 10 * np.log10(power / 128 ** 2)


def test_convergence_flat():
    history = converge(10, 4, 80, FLAT)
    rms, db = level(history, 40, 80)
    print("    (10, 4): %.2f LSB (%.1f dB) over windows 40 to 80" % (rms, db))
    assert rms < 2.0

    history = converge(4, 6, 3000, FLAT)
    early, _ = level(history, 400, 600)
    late, _ = level(history, 2000, 3000)
    print("    (4, 6): %.2f LSB over windows 400 to 600, %.2f LSB over 2000 to 3000" % (early, late))
    assert early < 5.0 and late < 5.0

    history = converge(0, 1, 300, FLAT)
    rms, _ = level(history, 200, 300)
    print("    (0, 1): %.1f LSB over blocks 200 to 300" % rms)
    assert rms < 100


def test_convergence_point():
    history = converge(10, 4, 40, FLAT, -FLAT)
    rms, db = level(history, 20, 40)
    drift = abs(history[-1][1] - FLAT * 128)
    print("    skew b_m = -b_p: residual %.2f LSB (%.1f dB), |b_p| = %.2f LSB, mean w moved %.2f LSB"
          % (rms, db, abs(FLAT) * 128, drift))
    assert abs(rms - abs(FLAT) * 128) < 1.0 and drift < 0.5

    b_p, b_m = 0.06 + 0.02j, 0.02 - 0.04j
    history = converge(10, 4, 60, b_p, b_m)
    e_p = np.mean([h[1] for h in history[30:]])
    e_m = np.mean([h[2] for h in history[30:]])
    target = (b_p - b_m) / 2 * 128
    print("    b_p = %s, b_m = %s: mean e_p %.2f%+.2fj, e_m %.2f%+.2fj LSB, "
          "(b_p - b_m)/2 = %.2f%+.2fj LSB"
          % (b_p, b_m, e_p.real, e_p.imag, e_m.real, e_m.imag, target.real, target.imag))
    assert abs(e_p - target) < 0.6 and abs(e_m + target) < 0.6


def test_smallest_window_loop():
    """At 4 lanes and n = 1 a step of 2^0 swings the units of the window's first block.

    Units 0 to 3 are measured in block 0 of a window, which is still corrected
    with the old bank, so their mean error follows e(k+1) = e(k) - 2^-s e(k-1).
    The registers cannot hold s = 0 there, so the loop is built directly.
    """
    need_numpy()
    image = 0.3 + 0.2j
    first = fast.UNIT_OF_BIN < 4
    trace = {}
    for step in (0, 1):
        rng = np.random.default_rng(1)
        loop = fast.Loop(1, step, 4)
        early, late = [], []
        for _ in range(8):
            loop.run_window(*fast.make_blocks(rng, 2, 64.0, image, image))
            error = (image * 128 + loop.coef[0] + 1j * loop.coef[1]).real / (image.real * 128)
            early.append(error[first].mean())
            late.append(error[~first].mean())
        trace[step] = early, late
        print("    s = %d, mean error of units 0 to 3: %s" % (step, " ".join("%+.2f" % e for e in early)))

    early, late = trace[0]
    assert early[2] < -0.5 and early[3] < -0.5 and early[5] > 0.5 and early[6] > 0.5
    assert min(late) > -0.25
    early, late = trace[1]
    assert min(early) > -0.25 and min(late) > -0.25


def test_convergence_lanes4():
    history = converge(5, 1, 400, FLAT, lanes=4)
    rms, _ = level(history, 100, 400)
    print("    (5, 1) at 4 lanes: %.2f LSB over windows 100 to 400" % rms)
    assert 7.0 < rms < 9.0

    history = converge(1, 1, 300, FLAT, lanes=4)
    rms, _ = level(history, 200, 300)
    print("    (1, 1) at 4 lanes: %.1f LSB over windows 200 to 300" % rms)
    assert rms < 100

    b_p, b_m = 0.06 + 0.02j, 0.02 - 0.04j
    history = converge(10, 4, 60, b_p, b_m, lanes=4)
    e_p = np.mean([h[1] for h in history[30:]])
    e_m = np.mean([h[2] for h in history[30:]])
    target = (b_p - b_m) / 2 * 128
    print("    (10, 4) at 4 lanes: mean e_p %.2f%+.2fj, e_m %.2f%+.2fj LSB"
          % (e_p.real, e_p.imag, e_m.real, e_m.imag))
    assert abs(e_p - target) < 0.6 and abs(e_m + target) < 0.6


# Committed vectors

def test_vectors():
    names = sorted(os.path.basename(p)[:-5] for p in glob.glob(os.path.join(gen.VECTOR_DIR, "*.stim")))
    assert names == sorted(SCENARIOS), "vectors found: %s" % names
    total = 0
    for name in names:
        base = os.path.join(gen.VECTOR_DIR, name)
        for ext, width in ((".stim", 82), (".expect", 90), (".cmd", 21)):
            with open(base + ext) as handle:
                lines = handle.read().splitlines()
            assert lines[0].startswith("// generated by model/gen_vectors.py")
            assert all(len(line) == width for line in lines[1:]), name + ext
            total += os.path.getsize(base + ext)
        stimulus, commands, expect = gen.load(name)
        assert len(expect) == len(stimulus) + 48
        assert commands[-1][1] == ref.OP_END and commands[-1][3] == len(stimulus)
        assert [c[0] for c in commands] == sorted(c[0] for c in commands)
        result = ref.simulate(stimulus, commands, gen.lanes_of(name), gen.STATUS_COUNT)
        assert [gen.pack_output(*o) for o in result.output] == expect, name
        reads = [(c[0], c[2], c[3]) for c in commands if c[1] == ref.OP_READ]
        assert reads == result.reads, name
    assert total < 6 * 1024 * 1024


TESTS = [test_correction_example, test_bin_order, test_latency_and_framing, test_registers,
         test_step_rule, test_window_sums, test_window_sum_bias, test_lanes, test_lanes_schedule,
         test_lanes_after_bad_block, test_smoothing, test_reciprocal, test_dither, test_step,
         test_one_block_windows, test_dropped_updates, test_long_gap, test_update_count_reset,
         test_update_count_per_swap, test_update_count_freeze, test_update_count_enable,
         test_update_count_dropped, test_update_count_wrap, test_fast_path, test_convergence_flat,
         test_convergence_point, test_smallest_window_loop, test_convergence_lanes4, test_vectors]


# Long runs

def long_runs():
    runs = [((10, 4), 6000, FLAT, FLAT, 8), ((6, 4), 40000, FLAT, FLAT, 8),
            ((4, 6), 20000, FLAT, FLAT, 8), ((5, 1), 20000, FLAT, FLAT, 8),
            ((0, 1), 20000, FLAT, FLAT, 8), ((10, 4), 1000, FLAT, -FLAT, 8),
            ((1, 1), 20000, FLAT, FLAT, 4), ((5, 1), 20000, FLAT, FLAT, 4),
            ((4, 4), 20000, FLAT, FLAT, 4)]
    print("| (n, s) | lanes | b_p, b_m | windows | at 1/32 | at 1/4 | at 1/2 | last quarter | first above 64 LSB |")
    for (n, s), windows, b_p, b_m, lanes in runs:
        history = converge(n, s, windows, b_p, b_m, lanes=lanes)
        cells = [level(history, end - max(1, end // 8), end)[0]
                 for end in (windows // 32, windows // 4, windows // 2)]
        rms, db = level(history, 3 * windows // 4, windows)
        above = [i for i, h in enumerate(history) if h[0] > 64 ** 2]
        print("| (%d, %d) | %d | %s, %s | %d | %.2f | %.2f | %.2f | %.2f LSB (%.1f dB) | %s |"
              % (n, s, lanes, b_p, b_m, windows, cells[0], cells[1], cells[2], rms, db,
                 above[0] + 1 if above else "never"), flush=True)


def main():
    if "--long" in sys.argv:
        long_runs()
        return 0
    failed = 0
    begin = time.time()
    for test in TESTS:
        start = time.time()
        try:
            test()
            status = "pass"
        except AssertionError as error:
            status = "FAIL %s" % (error or "")
            failed += 1
        print("%-28s %s (%.1f s)" % (test.__name__, status, time.time() - start), flush=True)
    print("%d of %d checks failed (%.0f s)" % (failed, len(TESTS), time.time() - begin))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
