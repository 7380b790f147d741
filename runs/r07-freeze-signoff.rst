flow-3 and signoff-3: shift hold, the feed-point grid and RTL freeze
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit b119054 rebuilt the level
(flow-3: synthesis, floorplan, placement, clock tree, routing and the final
GDS, about 3 minutes at 8 threads) and ran the whole sign-off on it
(signoff-3, ``-j 4``, 45 minutes), then the project's own checks. The RTL is
the frozen one, and the outline is fixed in the settings. The verdict::

    SIGNOFF OPEN neston_iqc (not signed off): 27 passed; open: ir; not applicable:
      frozen, antenna, rebuilt, levels, faults, record
    figures: bench_latency_cycles=48 bench_bins_per_cycle=16 bench_update_blocks=2
      synth_cells=87920 die_area_um2=29840 core_area_um2=29055 cell_area_um2=15789
      power_mw=507.57 setup_slack_ns=0.005555 hold_slack_ns=0.007642

Only the static drop is open. It stands in ``signoff/pending`` with a
``tool:`` reason, and the own drop check below stands in for it.

Shift hold and the scan port buffers
------------------------------------

signoff-2 failed hold in shift at the chain heads (-32 ps at SS), and two
scan inputs had lost their port buffers. The flow had repaired hold in func
alone, where the scan inputs carry a hold false path. The flow now reads the
constraints in a third mode, ``layout``. It times func and shift together,
leaves ``scan_en`` free, and gives the scan inputs the shift mode's hold
budget, 20 ps deeper, because the chain heads came out 15 ps worse after
routing than on the placement estimate. The stitch marks its port buffers
so that repair keeps them. Setup and hold of both modes at both corners are
now in the route check too.

Before the grid changed, a sign-off of slack, electrical and clocks alone
(sf1, ``-D build=build/scanfix``) on a trial layout of commit e75105c showed
the fix: hold in shift +25.1 ps at SS and +8.8 ps at FF, every scan input
buffered, setup in func +15.3 ps. Its only failures were the two pending
rows, under which nothing failed any more, so they were removed.

Grid
----

The drop came from the current crowding at the 20 feed points of each rail
and spreading sideways on M6. M6 and M7 metal now gathers at the feed lines
and rows, the macro columns straddle the feed lines, each macro has two M5
straps of each net over its pins, and rows that end beside a macro get an
M5 strap near their end. The neston-iqc floorplan (Power grid, Static drop)
derives it.

Sign-off's drop check adds the requirements' 2.0 and 3.0 mW to each macro's
Liberty power, whose clock-pin energy alone gives 7.5 mW a macro at
1.4 GHz. It so judges 410.8 mW of macros where the requirements set 88 mW,
and reads 7.44% VDD and 7.58% VSS. The own check ``make check-drop`` takes
each cell's power from sign-off's power table and the macros at the
requirements' figures::

    pass  power              184.7 mW: 96.7 mW of standard cells, 88.0 mW of macros
    pass  drop_VDD           17.9 mV, 2.55% of 0.7 V (at most 3.0%), worst clkbuf_leaf_40_core_clk
    pass  drop_VSS           18.3 mV, 2.62% of 0.7 V (at most 3.0%), worst clkbuf_leaf_246_core_clk

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - signoff-2 (flow-2)
     - signoff-3 (flow-3)
   * - setup in func, SS
     - +6.7 ps
     - +5.6 ps (``bin_in_data[316]`` into its port register)
   * - hold, worst mode and corner
     - -32.1 ps (shift, SS)
     - +7.6 ps (func and shift, FF)
   * - ports without a buffer
     - 2
     - 0
   * - drop at the requirements' macro power (own check)
     - 3.53% VDD, 4.30% VSS
     - 2.55% VDD, 2.62% VSS
   * - drop as sign-off judges it
     - 10.75% VDD, 11.14% VSS
     - 7.44% VDD, 7.58% VSS
   * - M5, M6, M7 track share
     - 40.0%, 14.3%, 21.7%
     - 43.9%, 14.6%, 22.3%
   * - cell area, utilization
     - 15,770 um2, 70.9%
     - 15,789 um2, 70.9%
   * - signal wire length
     - 667,989 um
     - 686,043 um

The flow-2 figure at the requirements' macro power is the own check on a
rerun of flow-2's scripts with signoff-2's power table, where only 94.5% of
the cells found their row (180.1 mW), so the check itself failed there.

Own checks
----------

All passed after the sign-off, in ``make signoff``:

- ``check-floorplan``: frozen outline, pins, macros, 16 scan chains
  (15 of 1,094 or 1,095 flops, one of 76), 16,544 SE pins on ``scan_en``
  through 493 buffers.
- ``check-route``, func: 0 router violations, setup +4.8 ps at SS, hold
  +6.8 ps at FF. Shift: setup +281 ps, hold +9.3 ps at FF.
- ``check-gds``: nothing on V7, M8, V8 or M9.
- ``check-final``: SLVT 24.6% (26,187 of 106,566 cells, at most 35%),
  utilization 70.9%, M6 14.6% and M7 22.3% of the tracks.
- ``check-drop`` as above, and ``check-drop-test`` fails at ten times the
  power, as it must.
- ``scan``: a pattern through all 16 chains of the routed netlist.
- ``reset4``: no control output unknown after reset.

Latency (48 cycles, spread 0) and coefficient feedback (2 blocks) are the
bench figures that sign-off's goals check judges.

Sign-off excerpts
-----------------

::

    slack  setup/func/SS  0.005555 ns, bin_in_data[316] to u_bin_input.in_data[316]$_DFF_P_/D
           hold/func/FF   0.007642 ns, u_update.g_entry[28].word[5]$_DFF_P_/QN to u_estimator.acc_pow[0][37]$_DFF_P_/SI
           hold/shift/SS  0.025123 ns, u_update.g_entry[19].word[39]$_DFF_P_/QN to u_update.g_entry[11].word[39]$_DFF_P_/SI
    clocks port_skew/func/SS/core_clk 0.0088552 ns (at most 0.0357), 0 of 677 port registers over
    electrical port_buffers 0 ports meet logic with no buffer or pad between
    routing rules 0 violations; opens 0 of 119377 signal nets open
    drc    ran 258 rules; the deck ran on 66 of the die's 330 windows
    lvs    asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins
    coverage lines 100 % (615 of 615), branches 100 % (290 of 290)
    mutants  all 86.667 % (26 of 30 caught), control 90 % (18 of 20)
    ir     drop/VDD 7.4384 %, 52.1 mV at u_pair_buffer.g_mir[1].u_sram.u_macro

Not checked
-----------

The DRC deck ran on 66 of 330 windows, as the command draws them. LVS is a
trace of metal and vias, since the kit has no LVS deck. The macros have no
layout and are taken as their LEF pins. Hold at FF has 7.6 ps left and setup
at SS 5.6 ps, so the margins are thin. The mutant draw leaves four survivors, and two more in the control draw.

Mutant survivors
----------------

A new bench run, ``accum_reads``, reads accumulator words back to back
under sustained traffic from every cycle of a block, mostly on unit 4, and
sweeps single reads around the lanes' read and write of a slot. Its check is
stricter than before: a slot's word changes exactly at the lanes' read of it,
and a read must return a word that exact slot held during the transfer. It
was seen failing with the reference's lane read moved 16 cycles early. It
passes (``--only design,bench,coverage,mutants``, coverage still 100%), but it
catches none of the survivors, and we found no input that the specification
allows that would:

- ``busy`` losing its first two terms (control draw, unit 4) matters only in
  a cycle with a write pending at stage 1 and nothing at the other stages,
  which is a one-slot burst. The correction always issues a block's 32
  slots on consecutive cycles, and an abort kills every slot in flight. A
  probe that flags that cycle never saw it in any bench run.
- The reorder free-map bits (two survivors) and ``newest[8]`` matter only
  with 31 or more of the 32 words in use. A probe measured at most 23, with
  blocks back to back.
- A pairing-buffer read clock inverted reads half a cycle early. The output
  is taken only in the cycle after a read, and the next read comes two
  cycles later, so the same word is taken.
- A coefficient-memory write enable stuck at 1 rewrites only the shadow
  bank with held values, which the update overwrites before the swap.

What stays open: which of the allowed words a read under traffic returns,
since the bench does not see when the request reaches the core and the
specification gives no exact crossing latency.
