fix-1 to fix-11, signoff-12 and signoff-13: release 1.4.1, the bad block count
===============================================================================

Release 1.4.1 adds ``STATUS`` [15:8] ``bad_block_count`` to release 1.4 as
a metal-only fix: the change is a patch to a copy of the locked RTL
(``eco/rtl.patch``) and of the locked bench (``eco/bench.patch``), and the
fix stage (``make eco``) builds it from release 1.4's spare cells alone on
flow-8's final database. The final fix is fix-11, made by the fix stage of
commit c210d56 in 44 s; its sign-off ran at 1.5 GHz (signoff-12) and
1.4 GHz (signoff-13) from the working checkout. The fix stage of b021f48,
reorganised with the same behaviour, gave the same final DEF (sha256
0eba5ffe5b349014...) in CI's clone.

The patch and the bench
-----------------------

The RTL patch adds the 8-bit count to ``iqc_cdc_access``, counted on
``blk_abort`` and held at 255, cleared by ``rst_n``, and packs it into the
``STATUS`` answer. The bench patch was written from the specification by
someone who did not see the RTL patch. It keeps a reference count from
what the bench drives and judges every ``STATUS`` read of every run with it,
and it adds to the ``update_count`` run (the bench keeps its twelve runs):
266 bad blocks that reach 255 and stay there, reads served from two cycles
before to two after the cycle a block becomes bad, writes clearing
``frame_error`` at a count of 255, and a core reset at 255 with bad blocks
during the reset and the fill. On the patched copy at 1.5 GHz the bench
passes 16 of 16 items, with coverage at 100% and 100%, and mutants at 26 of
30 and 19 of 20. On the locked RTL the patched bench fails 11 of 16 items,
each at its first ``STATUS`` read after a bad block. Moving the bench's
expected timing by one cycle either way fails the exact-cycle check.

The cone and the spares
-----------------------

``eco/make_patch.py`` takes the patched netlist's eight new registers with
the cones of their D pins, cut at register outputs (44 cells, cut at
``in_valid``, ``in_start``, ``in_block`` and ``core_rst_q2``), adds the
readback splice into ``access_rdata[15:8]`` (``D | status_load & count``,
with ``status_load`` from ``sync_out``, ``fill_busy``, ``access_ack``,
``busy``, ``access_addr[8]`` and ``[10]``), and writes it as one module with
each cell's function from the library. Synthesis onto the spare gates
alone gave 66 cells, and the fix stage took 76 spares:

.. list-table::
   :header-rows: 1

   * - kind
     - used
     - mean / farthest distance from the cell's place (um)
     - left in the layout
   * - ``SDFHx1`` (the count)
     - 8
     - 1.9 / 3.0
     - 248
   * - ``NAND2x1``
     - 19
     - 2.1 / 5.4
     - 325
   * - ``INVx2`` (2 of them turn back an inverted tap)
     - 20
     - 1.6 / 3.6
     - 236
   * - ``OAI21x1``
     - 11
     - 2.5 / 4.2
     - 117
   * - ``NOR2x1``
     - 8
     - 0.8 / 1.5
     - 296
   * - ``AOI21x1``
     - 7
     - 2.4 / 3.6
     - 121
   * - ``AOI22x1``, ``OAI22x1``
     - 2, 1
     - 1.6 / 1.8, 0.3
     - 78, 79
   * - ``XOR2x1``, ``XNOR2x1``
     - 0
     -
     - 128, 88

The count's flops are seven spares of cluster ``access1`` and one of
``framing0``. The splice of each read-data bit is an inverter on the old
next state and an OAI21. 117 nets were routed again: 68 new, 18 tapped
(of them two behind an inverter of the register's own tree, turned back by
a spare inverter), 8 old next states of the spliced registers and 23 tie
nets that lost a load. No cell was added, removed, moved or resized.

Holding M6 and M7
-----------------

The fix's nets must route on M2 to M5, and nets with wires on M6 or M7 be
held. Each attempt ran the fix stage on a trial layout:

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - what was tried
     - fix nets on M6 or M7, and what else
   * - fix-1
     - spare-1
     - routing layers M2 to M5 set after the edits, before the incremental
       global route ends
     - 15
   * - fix-2
     - spare-2
     - the layers set before the incremental global route starts
     - 19
   * - fix-3
     - spare-2
     - nets with wires on M6 or M7 marked dont_touch, the fix's nets routed
       first and without timing
     - 3; 0 router violations
   * - fix-4
     - spare-2
     - detailed routing's top layer at M5
     - stopped: it routes every net with wire above M5 anew (10,926)
   * - fix-5
     - spare-2
     - no global-routing capacity on M6 and M7
     - 3, the same nets
   * - fix-6
     - spare-2
     - the fix's guides written out and read back with M6 and M7 guides
       lowered
     - 3: the guides held no M6 or M7; the router leaves them there
   * - fix-7
     - spare-2
     - top layer M5 with clock nets held too
     - stopped, as fix-4
   * - fix-8
     - spare-2
     - routing blockages on M6 and M7 over the fix's area during the route
     - 0, but 7,604 violations
   * - fix-9
     - spare-2
     - as fix-3, clock nets held too
     - 3; 0 violations
   * - fix-10
     - flow-8
     - as fix-9
     - 3; setup +3.3 ps at 1.5 GHz (the tap on ``in_block``)
   * - fix-11
     - flow-8
     - as fix-9, gates that read a tap placed by its driver
     - 6; setup +8.6 ps; 9 held nets' wires moved on M5 to M7

fix-10 had the fewest fix nets on the upper layers but left the 1.5 GHz
grade 3.3 ps of setup in our extraction, which reads bin-input setup up to
6.2 ps better than sign-off; fix-11 keeps 8.6 ps and is the release. On
fix-11 the upper layers changed in the fix's six nets and in nine held nets
the router moved to make way: M6 96 shapes new and 18 gone, M7 23 and 4,
V5 55 and 16, V6 40 and 4 (a count over the DEFs' NETS sections, not the
sign-off's figure). The power straps on M6 and M7 are unchanged. So
release 1.4.1 changes the masks of M6, M7, V5 and V6 besides M2 to M5 and
V1 to V4; the pending row gives the cause.

Timing
------

The route check on the fixed layout, against flow-8 (our extraction):

.. list-table::
   :header-rows: 1

   * - figure
     - flow-8
     - fix-11
   * - setup at SS, 1.5 GHz / 1.4 GHz
     - +12.1 / +29.1 ps
     - +8.6 / +29.1 ps
   * - hold at FF, SS
     - +8.1, +17.0 ps
     - +8.1, +17.0 ps
   * - ``access_rdata`` D pins at SS, 1.5 GHz (the reserve)
     - +103.5 ps
     - +62.1 ps (``access_rdata[14]``)
   * - through ``in_block``'s output at SS, 1.5 GHz (the tap)
     - +20.2 ps
     - +8.6 ps

The worst setup path of fix-11 at 1.5 GHz runs from ``in_block`` to the
estimator's ``win_count``, whose output net the fix tapped.

Sign-off
--------

signoff-12 ran ``signoff run signoff/neston_iqc_fix_1500.toml -j 4
--record`` on fix-11 from the working checkout, in 40 minutes::

    SIGNOFF OPEN neston_iqc_fix_1500 (not signed off): 27 passed; open: frozen, ir;
      not applicable: antenna, rebuilt, levels, faults, record
    figures: synth_cells=90979 cell_area_um2=15880 wire_length_um=7.0693e+05 power_mw=458.19
      period_ns=0.666 setup_slack_ns=0.01738 hold_slack_ns=0.003058 timed_endpoints=89434

The frozen check against flow-8::

    pass base_layers: 0 changes
    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    pass clock_tree: 0 changes
    fail layer/M6: 30 changes: _0008_ (VIA56 new at 71.244 167.888), ... and 25 more
    fail layer/M7: 20 changes: _0008_ (VIA67 new at 72.464 167.44), ... and 15 more
    fail layer/V5: 30 changes    fail layer/V6: 20 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=164

The layer items are open on their pending row. Setup +17.4 ps at SS from
``in_block`` to the estimator's ``win_count[14]`` (the tapped output; flow-8
had +18.2 ps at a bin input), hold +3.1 ps at FF (``bin_in_data[299]``, as
flow-8); the bench on the patched copy 16 of 16, coverage 100% and 100%,
mutants 26 of 30 and 19 of 20; ``equiv`` proves 16,671 registers and 387
outputs equal to the patched netlist; port registers within 5.2 ps; TT
power 458.2 mW; the drop as the command judges it 6.62% VDD and 6.16% VSS.

signoff-13 ran ``signoff run signoff/neston_iqc_fix.toml -j 4 --record``
after it, in 37 minutes::

    SIGNOFF OPEN neston_iqc_fix (not signed off): 27 passed; open: frozen, ir;
      not applicable: antenna, rebuilt, levels, faults, record
    figures: synth_cells=90979 cell_area_um2=15880 wire_length_um=7.0693e+05 power_mw=428.45
      period_ns=0.714 setup_slack_ns=0.034453 hold_slack_ns=0.003058 timed_endpoints=89434

Setup +34.5 ps (``bin_in_data[271]``), hold +3.1 ps; mutants 27 of 30 and
19 of 20; the frozen items as at 1.5 GHz; the drop as the command judges
it 6.19% VDD and 5.76% VSS. Both runs wrote their level's figures into
``runs/signoff.csv``.

Own checks
----------

On fix-11 from the working checkout: the route check at both grades in func
and shift (the reserves reported, not judged); the M1 check (no new wire or
patch on M1; 284 new vias down to the spares' pins, 223 of the base's M1
shapes gone with the tie wires) and its negative test; ``make eco-equiv``,
which proved the fixed netlist equivalent to the patched RTL (the spare
flops renamed to the count's registers).

In CI's clone at f78dc1d, which rebuilt fix-11 byte for byte, each passed
on the fixed layout: scan shift through all 16 chains (each returns its
input true, the chains as release 1.4's) and its negative test; the
four-state reset (``STATUS`` 0x00000002 after reset) and its negative test,
which cut the reset of the count's top flop (``spare_framing0_flop_0``) and
read 0x0000X002; pins, outline and feed points; the GDS layers; the final
check and its negative test; the hold-link census and its negative test;
path classes at both grades; the hand-off views (19 of 19 files, every
model arc within 0.64 ps at the bin ports) and their negative test; the gap
check against signoff-12's parasitics (6.24, 2.32 and 3.56 ps, within 6.5,
2.5 and 4.0); and on the patched copy the convergence runs with their
negative test and the lane runs.

The own drop (``make check-drop`` on fix-11, with each fix sign-off run's
power table): at the 1.5 GHz figures 2.68% VDD, 2.84% VSS at 198.8 mW; at
the requirements' 2.50% VDD, 2.65% VSS at 185.5 mW. The macro power table
was not run on fix-11.
