flow-5, signoff-5 and release 1.0: closure
==========================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 0e3e04f, in a clean
checkout with an empty build folder, rebuilt the level (flow-5: synthesis to
GDS at 8 threads), ran the whole sign-off on it (signoff-5, ``-j 4``, 44
minutes) and then every own check, which all passed. The whole target took
49 minutes. The RTL is the frozen one, and the outline is now also a goal of
the locked limits. The verdict::

    SIGNOFF OPEN neston_iqc (not signed off): 27 passed; open: ir; not applicable:
      frozen, antenna, rebuilt, levels, faults, record
    figures: die_area_um2=29840.4 core_area_um2=29054.9 cell_area_um2=15945.6
      logic_cells=87668 power_mw=507.99 setup_slack_ns=0.008839 hold_slack_ns=0.007799
      port_skew_ns=0.004964 bench_latency_cycles=48 bench_update_blocks=2

Only the static drop is open, on its ``tool:`` row. ``signoff run
signoff/neston_iqc.toml --release`` then ran once on the same layout
(release-1.0, -j 4, 45 minutes). A release allows nothing open, so the
drop's ``tool:`` row fails it, as expected, and everything else passed,
the record check among them against the figures that signoff-5 had just
written::

    SIGNOFF FAIL neston_iqc (not signed off): 28 passed; failed: ir; not applicable:
      frozen, antenna, rebuilt, levels, faults
    ir    drop/VDD 7.4304 %, drop/VSS 7.5656 % (the same figures as signoff-5)
    record 19 of 19 items passed

Worst paths by class
--------------------

``make path-classes`` times the final layout with extracted wires and
sorts the 50 worst setup paths at SS in func, and the 50 worst hold paths
at FF in func and in shift, into classes. A path into an SI pin is a scan
link whatever units it joins. The table gives each class's worst slack in
ps, with its count among the 50 in parentheses where it has any.

.. list-table::
   :header-rows: 1

   * - class
     - setup SS func, flow-3
     - flow-5
     - hold FF func, flow-3
     - flow-5
     - hold FF shift, flow-3
     - flow-5
   * - bin input port registers
     - +4.8 (34)
     - +12.7 (38)
     - +7.9 (2)
     - +12.2
     - not timed
     - not timed
   * - bin output
     - +31.8
     - +33.1
     - +26.0
     - +20.7
     - not timed
     - not timed
   * - macro read, write
     - +494, +78.3
     - +493, +82.3
     - +92.7, +39.9
     - +96.6, +38.6
     - as func
     - as func
   * - accumulator and update arithmetic
     - +10.5 (16)
     - +18.7 (9)
     - +6.8 (2)
     - +9.5 (1)
     - +11.3
     - +13.6
   * - scan heads, tails
     - bounded, +463, +458
     - bounded, +459, +451
     - not timed
     - not timed
     - +29.6, +35.7
     - +34.1, +32.6
   * - scan links
     - +307
     - +390
     - +9.35 (46)
     - +9.18 (45)
     - +9.35 (50)
     - +9.18 (50)
   * - crossings (714 ps bound)
     - +293
     - +238
     - not timed
     - not timed
     - not timed
     - not timed
   * - register port
     - +2,153
     - +2,158
     - +11.5
     - +10.0 (4)
     - not timed
     - not timed
   * - resets
     - +105
     - +129
     - +16.7
     - +16.2
     - +17.8
     - +21.6

The causes, read from the paths of flow-3:

- Bin inputs. The budget leaves each bin input a fixed window between setup
  at SS and hold at FF. Measured as setup + 2.2 x hold (the delay ratio of
  SS to FF), every one of the 322 inputs has 62 ps or more. The worst setup
  bits were the ones whose hold repair, on estimated wires, had left 25 to
  35 ps of hold, one or two buffers more than the routed timing needs.
- Arithmetic. The worst path (update slice 5, reciprocal to scaled product)
  has 21 cells and 595 ps of cell delay, and 7 of its 19 logic cells were
  LVT with SLVT twins. With a setup margin of 0 the repair stopped at the
  first slack above zero, and the 50 worst endpoints lay between +4.8 and
  +14.5 ps.
- Scan links. Hold of nearly every worst link sits at the hold margin (10 ps)
  less the change from the global-route estimate to extracted wires.
  8,294 of the 9,867 hold buffers are on scan links, 96% of those between
  flops under different clock gates. Ordering each band by gate domain in
  the stitch would remove most of them, but not raise the worst hold, so it
  was left for later.
- The other classes have tens of ps or more and need nothing.

The fixes, one run each:

- flow-4 trial A set the setup margin to 15 ps. Arithmetic rose to
  +25 ps, but the setup repair took hold buffers off the bin inputs, whose
  hold fell to +1.2 ps at FF after routing.
- flow-4 (trial B) added 10 ps of hold at the bin inputs to the layout mode,
  as at the chain heads. Hold came back to +9.2 ps, arithmetic stayed at
  +18.7 ps, but six bin inputs were over-buffered again (setup +3.9 ps).
  signoff-4 on this layout read setup +7.9 ps and hold +7.8 ps.
- flow-5 adds an ECO on the routed database (``flow/eco_bin_inputs.tcl``,
  part of the routing stage). It times the routed layout with extracted
  wires, and on each bin input with less than 20 ps of setup takes hold
  buffers off from the register end while the hold at FF stays above 12 ps
  after 1.2 times the buffer's delay. It removed 11 buffers on 11 inputs,
  the router closed their nets with 0 violations, and the gaps were filled.
  The route check's setup went from +3.9 to +12.7 ps, and hold stayed at
  +9.2 ps. ``bin_in_data[313]``, now the worst, keeps its two buffers,
  because taking one would leave 9.9 ps of hold.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - signoff-3 (flow-3, b119054)
     - signoff-4 (flow-4, 20e6996)
     - signoff-5 (flow-5, 0e3e04f)
   * - setup in func, SS
     - +5.6 ps (``bin_in_data[316]``)
     - +7.9 ps
     - +8.8 ps (``bin_in_data[313]``)
   * - hold, worst mode and corner
     - +7.6 ps (FF)
     - +7.8 ps (FF)
     - +7.8 ps (FF, a scan link in update)
   * - hold in shift at SS
     - +25.1 ps
     - +20.1 ps
     - +20.1 ps
   * - port registers to the mean arrival, SS
     - 8.9 ps
     - 5.0 ps
     - 5.0 ps
   * - route check setup, hold (func)
     - +4.8, +6.8 ps
     - +3.9, +9.2 ps
     - +12.7, +9.2 ps
   * - SLVT share (own check)
     - 24.6%
     - 25.9%
     - 25.9%
   * - cell area, utilization
     - 15,789 um2, 70.9%
     - 15,946 um2, 71.5%
     - 15,946 um2, 71.5%
   * - power (TT workload)
     - 507.6 mW
     - 508.0 mW
     - 508.0 mW
   * - drop at the requirements' macro power (own check)
     - 2.55% VDD, 2.62% VSS
     - not run apart
     - 2.57% VDD, 2.53% VSS at 185.1 mW
   * - drop as sign-off judges it
     - 7.44% VDD, 7.58% VSS
     - 7.43% VDD, 7.57% VSS
     - 7.43% VDD, 7.57% VSS
   * - floorplan drop estimate
     - 3.05% VDD, 3.52% VSS (old model)
     - 2.37% VDD, 2.41% VSS
     - 2.37% VDD, 2.41% VSS
   * - signal wire length
     - 686,043 um
     - 698,558 um
     - 698,551 um

The setup margin put 1.3 points more of the cells in SLVT and 157 um2 more
cell area, well inside the 35% and the outline. Sign-off's setup and the
route check's differ by up to 4 ps either way, because sign-off counts the
budgets from its own reference register and extracts the wires itself.

Own checks
----------

All passed after the sign-off, in ``make signoff``:

- ``converge``: the RTL equals the model at every window at (4, 6), (10, 4),
  (0, 1) and (5, 1), with residuals 3.11, 1.17, 69.5 and 5.63 LSB against
  bounds of 3.56, 1.38, 80.5 and 6.44 LSB. ``converge-test`` fails on an
  unreachable level, a changed bin and a stimulus cut short.
- ``check-floorplan-drop``: 2.37% VDD, 2.41% VSS at 180 mW;
  ``check-floorplan-drop-test`` fails on a thinned grid.
- ``check-floorplan``: frozen outline, pins, macros, 16 chains, 16,544 SE
  pins on ``scan_en`` through 579 buffers.
- ``check-route``: 0 router violations; func setup +12.7 ps at SS, hold
  +9.2 ps at FF; shift setup +238 ps, hold +9.2 ps.
- ``check-gds``: nothing on V7, M8, V8 or M9.
- ``check-final``: SLVT 25.9% (28,044 of 108,352 cells), utilization 71.5%,
  M6 14.6% and M7 22.3% of the tracks.
- ``check-drop`` as above; ``check-drop-test`` fails at ten times the power.
- ``scan``: all 16 chains shift (15 of 1,094 or 1,095 flops, one of 76).
- ``reset4``: no control output unknown after reset.

``make path-classes`` and ``make handoff`` (RUN=flow-5) ran on the same
layout in the same checkout. The views' check passed all 19 items, and
``handoff-test`` failed it on each of eight spoiled views.

Sign-off excerpts
-----------------

::

    slack  setup/func/SS  0.008839 ns, bin_in_data[313] to u_bin_input.in_data[313]$_DFF_P_/D
           hold/func/FF   0.007799 ns, u_update.g_entry[28].word[67]$_DFF_P_/QN to u_update.g_entry[31].word[67]$_DFF_P_/SI
           hold/shift/SS  0.020118 ns, u_correction.g_unit[5].u_pair.y_pos[2]$_DFF_P_/QN to u_estimator.g_lane[5].u_lane.prod_re[16]$_DFF_P_/SI
    clocks port_skew/func/SS/core_clk 0.0049644 ns (at most 0.0357), 0 of 677 port registers over
           slew/func/TT 30.21 ps (at most 60), 0 of 16500 pins over
    goals  die_area_um2/min 29840 (at least 29840); die_area_um2/max 29840 (at most 29841)
           bench_max_latency_cycles 48 (at most 56); bench_max_update_blocks 2 (at most 4)
    routing rules 0 violations; opens 0 of 121046 signal nets open
    drc    deck ran 258 rules, 0 violations
    lvs    opens 0 of 121048 nets open; shorts 0
    coverage lines 100 % (615 of 615), branches 100 % (290 of 290)
    mutants  all 86.667 % (26 of 30 caught), control 90 % (18 of 20)
    size   87668 cells (at most 2.55e+05), buffers and ties aside; 170000 planned
    ir     drop/VDD 7.4304 %, 52 mV at u_pair_buffer.g_mir[4].u_sram.u_macro
           drop/VSS 7.5656 %, 53 mV at u_pair_buffer.g_pos[1].u_sram.u_macro

What failed or was not checked
------------------------------

The static drop as sign-off judges it fails, for the reason on its row. The
DRC deck ran on 66 of the 330 windows, as the command draws them, and LVS is
a trace of metal and vias. The macros are black boxes with a typical view
only. The worst hold (+7.8 ps at FF) sits on scan links at the hold margin,
and setup has 8.8 ps left at SS. The mutant survivors of signoff-3 are the
same (record of flow-3 and signoff-3). The hold buffers between clock-gate
domains on the scan links were counted on flow-3 but not changed. The ECO's
floor of 12 ps and factor of 1.2 are ours, chosen from the routed hold of
the bin inputs; they were not varied.
