eco-1, signoff-7 and release 1.2: the STATUS update count as a functional ECO
===============================================================================

Release 1.2 adds ``STATUS`` [31:16] ``update_count``, the number of
coefficient bank swaps since the core reset, to the frozen release 1.1. The
RTL, bench, vectors and constraints of release 1.1 stay as they are; the
change is a patch under ``eco/`` that make applies to a copy, and its
layout is an ECO on flow-6's routed database. ``make signoff
SIGNOFF_FLAGS=--record`` at commit cedf3b4, in a clean checkout with an
empty build folder and an empty HOME, rebuilt flow-6, ran the ECO stage
(eco-1), the ECO's sign-off (signoff-7, ``-j 4``) and every own check on the
ECO layout, which all passed, in 42 minutes. The verdict::

    SIGNOFF OPEN neston_iqc_eco (not signed off): 28 passed; open: ir; not applicable:
      antenna, rebuilt, levels, faults, record
    figures: synth_cells=88341 die_area_um2=29840 core_area_um2=29055 cell_area_um2=15314
      wire_length_um=6.8595e+05 power_mw=429.13 setup_slack_ns=0.010396 hold_slack_ns=0.006311

``make eco-handoff RUN=eco-1`` then ran in the same checkout: the view check
passed all 20 items, the models within 0.35 ps of the block's own timing at
every bin port and corner. ``MANIFEST.tsv`` names the commit as
cedf3b4-dirty, because ``--record`` had just renewed ``runs/signoff.csv``
in that checkout.

The start
---------

The rebuilt flow-6 final DEF has sha256
137bcb7d75216d598523179bf2ea46eb426fb80a664012ecd1a63b31f854f507, the
same as flow-6's (``make eco-start`` holds every rebuild to it). The ECO's
final DEF has sha256
df9d34981efc542b7ebac14df4ddfb868c762cd0e907a9ca3680feaa899e0ddc, and the
working checkout gave the same file at cedf3b4 and at the later commits
that only reorganised the scripts.

The patch
---------

``eco/make_patch.py`` reads the frozen and the patched synthesized netlists.
The 16 new registers (``u_cdc_access.update_count[15:0]``) and their D
cones are copied from the patched synthesis, cut at register outputs (the
core reset register ``core_rst_q2`` and the update engine's ``upd_swap``).
The STATUS answer is spliced into ``access_rdata[31:16]``: each took 0 from a
STATUS answer and takes the count now, so its next state is the old one
ORed with the STATUS load and the count bit. The old cones stay.

.. list-table::
   :header-rows: 1

   * - part
     - cells
   * - update-count registers (``SDFHx1``)
     - 16
   * - their logic, from the patched synthesis (22 ``INVx1``, 10 ``AND2x2``,
       7 ``OA211x2``, 4 ``OR2x2``, 3 each of ``OR3x1``, ``AO32x1`` and
       ``OR4x1``, 2 each of ``XOR2x2`` and ``AO33x2``, and one each of
       ``AOI211x1``, ``OAI22x1``, ``BUFx10`` and ``INVx5``)
     - 60
   * - STATUS load (``NAND3x1``, ``NAND2x1``, ``OR3x1``) and 16 x
       (``NOR2x1``, ``OR2x2``) on ``access_rdata[31:16]``
     - 35
   * - added, in all (target: at most 300)
     - 111
   * - removed, resized, moved
     - 0, 0, 0

The new cells were placed at the mean of what they connect to and
legalized with every other cell locked: 4.3 um from that place at the
median, 13.1 um at most. Each register takes the clock leaf of the first
register of its scan link; five leaves went from 20 to 23 sinks to 23 to 27.
The registers join the scan links of their clock domain (``core_clk``,
ungated, 4,401 registers), which lie on chains 0 to 4, three or four to a
link, and the 14 cuts of the ``core_clk`` walk then move by 1 to 10 flops,
so that every chain holds 1,096 (1,094 and 1,095 before).

Sign-off counts 111 cells added, 0 removed, resized or moved, and 226 nets
rerouted, and its frozen check passes on pins, pin order, outline,
placement and the clock tree (the 16 new sinks excepted).
``eco_rerouted.tsv`` gives each of the 226 nets with its reason: 187 signal
nets whose pins changed (111 new nets, the cut registers' outputs, the old
next states of the spliced registers, scan links, scan enables and the
moved cuts' nets), 5 clock leaves whose wires the router extended to the
new sinks, and 34 nets that the detailed router moved beside them. The
stage took 30 s from flow-6's final database (29 to 40 s in every run).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (flow-6, signoff-6)
     - release 1.2 (eco-1, signoff-7)
   * - setup, worst (func, SS, a bin input)
     - +10.6 ps
     - +10.4 ps
   * - hold, worst (func, FF, a bin input)
     - +6.5 ps
     - +6.3 ps
   * - hold, shift, FF
     - +8.9 ps
     - +8.9 ps
   * - route check, setup / hold func / hold shift
     - +11.4 / +8.7 / +9.5 ps
     - +11.4 / +8.7 / +9.5 ps
   * - port registers to the mean clock, func SS / FF
     - 5.8 / 7.7 ps
     - 5.8 / 7.6 ps
   * - workload power (TT)
     - 429.1 mW
     - 429.1 mW
   * - placed cells, cell area
     - 99,893, 15,300 um2
     - 100,004, 15,314 um2
   * - SLVT share
     - 30.0%
     - 29.9%
   * - wire length
     - 684,391 um
     - 685,953 um
   * - own drop check, VDD / VSS at 186.2 mW
     - 2.54% / 2.64%
     - 2.54% / 2.64%
   * - drop as sign-off judges it, VDD / VSS at 429.1 mW
     - 6.22% / 5.84% (open)
     - 6.22% / 5.84% (open)
   * - M6 / M7 track share
     - 14.6% / 22.3%
     - 14.6% / 22.3%
   * - scan chains (``core_clk``)
     - 1,094 and 1,095
     - 1,096 each
   * - mutants caught, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 19 of 20
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
   * - bench runs
     - 11
     - 12

Every target of release 1.2 is met: setup and hold are positive in every
mode and corner and 0.2 ps below release 1.1's, within the 2 ps allowed.

Trials and what failed on the way
---------------------------------

- eco trial 1: all 16 registers in one scan link, each on its nearest
  register's clock leaf. Routed clean, route check as release 1.1, and the
  equivalence check proved the netlist equal to the patched RTL. The scan
  check failed: chain 1 grew to 1,111 against 1,094, and the chains may
  differ by 1 (design review H5). Sign-off's structure and crossings checks
  could not read its netlist, because a new net had the name of a new cell
  (``eco12_status_addr_n``); new nets have a prefix of their own since.
- eco trial 2: the registers spread over the five chains of their domain:
  1,098 against 1,095, still 3 apart.
- eco trial 3: the cuts moved, all chains 1,096. Hold missed by 8.6 ps at FF
  in both modes on the new link ``u_pair_buffer.mir_pairs[255]`` to
  ``update_count[15]``, whose leaves were 37 ps apart; each new register
  now takes the leaf of its link's first register, and hold is back at
  +8.7 ps. Sign-off's parasitics check then failed on 39, later 47 nets
  "without parasitics": the new registers' names had bare brackets, which
  the timer reads as a bus index, so their pins did not match the extracted
  nets. The names now keep the flow's escaped brackets. (Starting the
  incremental global route before the first edit, as the closing notes
  advise, was done at the same time, but did not cure this.)
- eco trial 3, equivalence: no proof (exit 2) with differences at the
  reorder's output registers. The cut of chain 4 had moved the input of a
  repeater that drove both the chain's ``scan_out`` path and functional
  loads. Only the pin that starts a chain's own path to its port moves now,
  found from the port back; the ECO netlist of trial 4 and of eco-1 is
  proved equal to the patched RTL.
- The frozen bench on the patched RTL: ``traffic``, ``readback`` and
  ``framing`` fail at ``STATUS`` reads, because the frozen bench and vectors
  expect [31:2] = 0 (design review H1, H2). The bench patch changes only
  those comparisons; the twelve runs of the patched bench pass.

Sign-off excerpts
-----------------

From signoff-7's report (``build/signoff/release`` of the release checkout)::

    PASS  frozen       6 of 6 items passed
            note: clock_tree: frozen.except allows 16 changes
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
            all: 90 % (at least 85), 27 of 30 caught
            control: 95 % (at least 70), 19 of 20 caught
    OPEN  ir           drop/VDD 6.219 % (at most 3), drop/VSS 5.8356 % (at most 3)
    frozen: cells_added 111, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 226

And of the own checks on the ECO layout in the same run::

    eco-start: the rebuilt final DEF is flow-6's (sha256 137bcb7d...)
    pass  scan_balance                 core_clk chains differ by 0
    SCAN PASS: 16 chains, 1352 shift cycles
    STATUS read 00000002 after reset, in 13 reg_clk cycles
    RESET PASS: 200 core_clk and 30 reg_clk samples after reset
    pass  drop_VDD           17.8 mV, 2.54% of 0.7 V (at most 3.0%)
    pass  drop_VSS           18.5 mV, 2.64% of 0.7 V (at most 3.0%)
    Verdict: EQUIVALENT (exit 0)  (eco-equiv, ECO netlist against the patched RTL)

What failed or was not checked
------------------------------

The static drop as sign-off judges it still fails, for the reason on its
``tool:`` row (unchanged from release 1.1). The frozen tests ``traffic``,
``readback`` and ``framing`` fail as they stand on the patched RTL and pass
with the bench patch's ``STATUS`` comparisons; the frozen bench itself is
untouched. The new run judges a ``STATUS`` answer held across a swap only
over the read's window, with no assertion inside the design (design review
H3). One clock leaf takes four new sinks, one more than the review asked.
No ``--release`` run was made, since the open ``tool:`` row fails it.
