Runs
====

One row for each run that reached a stage, newest last. Slack is at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV, from the flow's own estimate
at that stage, not from sign-off. Hold is at the fast corner. Area is the
standard-cell and macro area over the core of 29,055 um2, and over
24,919 um2 for the four-lane part (runs ``l4-*``).

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - router DRC
     - area (um2, utilization)
     - record
   * - synth-1
     - between 23da9a5 and bddb465
     - synthesis
     - 87,484
     - -49 (estimate)
     -
     -
     -
     -
     - 16,896 cells
     - synth-1: first full-size synthesis
   * - place-1
     - as synth-1
     - detailed placement
     - 87,484
     - -48.4
     - -2,590
     - -10.1 (ideal clocks)
     -
     -
     - 19,600, 67.8%
     - place-1: first placement and drop analysis
   * - model-1
     - 236625b
     - reference model, long convergence runs
     -
     -
     -
     -
     -
     -
     -
     - model-1: the loop diverges with [1 2 1] smoothing
   * - flow-1
     - 236625b
     - detailed routing
     - 87,962
     - +0.8 (global route)
     - 0
     - met with 10 ps margin (estimate)
     - 164 tracks on 152 edges, all with free tracks
     - 0
     - 21,009, 72%
     - flow-1: first run to detailed routing
   * - flow-2
     - 1185999
     - final GDS, scan and reset runs, equivalence
     - 87,962
     - +9.2 (route check, extracted)
     - 0
     - +6.9
     - 166 tracks on 159 edges, all with free tracks
     - 0
     - 20,827, 72%
     - flow-2: macro clock lead and the grid over the macros
   * - signoff-1
     - a46cc9d (flow-1's layout)
     - whole sign-off run
     - 87,920
     - -9.7 (func, SS)
     - -33.5
     - -29.3 (shift, SS)
     - as flow-1
     - 0 (routing check)
     - 15,952 cells in 29,055
     - signoff-1: first whole sign-off run
   * - signoff-2
     - 76d3e1d (flow-2's layout)
     - whole sign-off run, ``--record``
     - 87,920
     - +6.7 (func, SS)
     - 0
     - -32.1 (shift, SS)
     - as flow-2
     - 0 (routing check)
     - 15,770 cells in 29,055
     - signoff-1: first whole sign-off run
   * - sf1
     - e75105c (a trial layout with the layout mode)
     - sign-off of slack, electrical and clocks only
     - 87,920
     - +15.3 (func, SS)
     - 0
     - +6.0 (FF)
     - not read
     - not run
     - not read
     - flow-3 and signoff-3: shift hold, the feed-point grid and RTL freeze
   * - flow-3 trial
     - the grid scripts of b119054, before commit
     - final GDS, own drop check, sign-off power and drop only
     - 87,962
     - +4.8 (route check, extracted)
     - 0
     - not read
     - 467 tracks on 423 edges, all with free tracks
     - 0
     - not read
     - neston-iqc floorplan (Power grid, Static drop)
   * - flow-3
     - b119054
     - final GDS and every own check (``make signoff``)
     - 87,962
     - +4.8 (route check, extracted)
     - 0
     - +6.8 (func), +9.3 (shift)
     - 467 tracks on 423 edges, all with free tracks
     - 0
     - 20,607, 70.9%
     - flow-3 and signoff-3: shift hold, the feed-point grid and RTL freeze
   * - signoff-3
     - b119054 (flow-3's layout)
     - whole sign-off run, ``--record``
     - 87,920
     - +5.6 (func, SS)
     - 0
     - +7.6 (FF)
     - as flow-3
     - 0 (routing check)
     - 15,789 cells in 29,055
     - flow-3 and signoff-3: shift hold, the feed-point grid and RTL freeze
   * - flow-3 floorplan
     - b119054 (flow-3's floorplan), the drop step before commit
     - floorplan drop estimate only (``make check-floorplan-drop``)
     -
     -
     -
     -
     -
     -
     -
     - neston-iqc floorplan (Static drop)
   * - flow-4 trial A
     - 20e6996 without the bin input hold request (build ``t4``)
     - final GDS, route check, path classes
     - not read
     - +25.1 (route check, extracted)
     - 0
     - +1.2 (func, bin input)
     - not read
     - 0
     - not read
     - flow-5, signoff-5 and release 1.0: closure
   * - flow-4
     - 20e6996 (also trial B, build ``t5``, the same layout)
     - final GDS and every own check (``make signoff``, clean checkout)
     - 87,668 (108,363 placed)
     - +3.9 (route check, extracted)
     - 0
     - +9.2 (func and shift)
     - not read
     - 0
     - 15,946, 71.5%
     - flow-5, signoff-5 and release 1.0: closure
   * - signoff-4
     - 20e6996 (flow-4's layout)
     - whole sign-off run, ``--record`` in the checkout, not committed
     - 87,668
     - +7.9 (func, SS)
     - 0
     - +7.8 (FF)
     - as flow-4
     - 0 (routing check)
     - 15,946 cells in 29,055
     - flow-5, signoff-5 and release 1.0: closure
   * - flow-5
     - 0e3e04f (trial C, build ``t5`` with the ECO, gave the same figures)
     - final GDS and every own check (``make signoff``, clean checkout, empty build folder)
     - 87,668 (108,352 placed)
     - +12.7 (route check, extracted)
     - 0
     - +9.2 (func and shift)
     - 460 tracks on 412 edges, all with free tracks
     - 0
     - 15,946, 71.5%
     - flow-5, signoff-5 and release 1.0: closure
   * - signoff-5
     - 0e3e04f (flow-5's layout)
     - whole sign-off run, ``--record``
     - 87,668
     - +8.8 (func, SS)
     - 0
     - +7.8 (FF)
     - as flow-5
     - 0 (routing check)
     - 15,946 cells in 29,055
     - flow-5, signoff-5 and release 1.0: closure
   * - release-1.0
     - 0e3e04f (flow-5's layout, with signoff-5's record)
     - whole sign-off run, ``--release``: SIGNOFF FAIL, ir only
     - 87,668
     - +8.8 (func, SS)
     - 0
     - +7.8 (FF)
     - as flow-5
     - 0 (routing check)
     - 15,946 cells in 29,055
     - flow-5, signoff-5 and release 1.0: closure
   * - flow-6 trial A
     - bd493f6's RTL on the stitch of 3308695 (worktree)
     - final GDS, route check
     - 87,939 synthesized
     - +14.7 (route check, extracted)
     - 0
     - +7.3 (FF)
     -
     - 0 (routing check)
     -
     - flow-6, signoff-6 and release 1.1
   * - views-trial
     - a14d25a with the stitch in progress (``build/views``)
     - final GDS, hand-off views
     -
     -
     -
     -
     -
     -
     -
     - flow-6, signoff-6 and release 1.1: models 5.2 ps off at long port wires
   * - flow-6 trial B
     - trial A with the port buffers at their pins (worktree)
     - final GDS, route check, hand-off views
     - 87,939 synthesized
     - +12.7 (route check)
     - 0
     - +2.9 (FF, a bin input)
     -
     - 0 (routing check)
     -
     - flow-6, signoff-6 and release 1.1
   * - scan_base
     - ba2c2e6 (old stitch, gated RTL)
     - final GDS, route check, census
     - 108,229 placed
     - +14.7 (route check)
     - 0
     - +7.3 (FF)
     -
     - 0 (routing check)
     - 15,933 cells
     - flow-6, signoff-6 and release 1.1
   * - scan_dom
     - dfe45e6 (stitch by gate domain)
     - final GDS, route check, census, scan shift
     - 99,241 placed
     - +11.2 (route check)
     - 0
     - +8.7 (FF)
     -
     - 0 (routing check)
     - 15,202 cells
     - flow-6, signoff-6 and release 1.1
   * - flow-6c, first route
     - dfe45e6 with buffers at pins and 18 ps of bin hold asked (``build/flow6c``)
     - final GDS, route check, census, path classes
     - 87,939 synthesized
     - +9.8 (route check)
     - 0
     - +6.9 (FF, a bin input)
     -
     - 0 (routing check)
     -
     - flow-6, signoff-6 and release 1.1
   * - flow-6c
     - e4a1eb6 (two-way ECO)
     - final GDS, every own check, hand-off views, partial sign-off
     - 99,893 placed
     - +10.6 (sign-off, func, SS)
     - 0
     - +6.5 (sign-off, FF)
     - 452 tracks, no edge short
     - 0 (routing check)
     - 15,300, 69.2%
     - flow-6, signoff-6 and release 1.1
   * - flow-6
     - d086057
     - final GDS and every own check (``make signoff``, clean checkout, empty build folder)
     - 87,780 (99,893 placed)
     - +11.4 (route check, extracted)
     - 0
     - +8.7 (func), +9.5 (shift)
     - 452 tracks, no edge short
     - 0
     - 15,300, 69.2%
     - flow-6, signoff-6 and release 1.1
   * - signoff-6
     - d086057 (flow-6's layout)
     - whole sign-off run, ``--record``: SIGNOFF OPEN, ir only
     - 87,780
     - +10.6 (func, SS)
     - 0
     - +6.5 (FF)
     - as flow-6
     - 0 (routing check)
     - 15,300 cells in 29,055
     - flow-6, signoff-6 and release 1.1
   * - eco trial 1
     - 513c2f8's patch on flow-6 (working checkout)
     - ECO stage, route check, equivalence, partial sign-off
     - 100,004 placed (111 added)
     - +11.4 (route check, extracted)
     - 0
     - +8.7 (func), +9.5 (shift)
     - incremental
     - 0
     -
     - eco-1, signoff-7 and release 1.2: scan chains 17 apart, a net named as a cell
   * - eco trial 2
     - registers over the five chains of their domain (working checkout)
     - ECO stage, scan check
     - as trial 1
     -
     -
     -
     -
     - 0
     -
     - eco-1, signoff-7 and release 1.2: scan chains 3 apart
   * - eco trial 3
     - cuts moved, nearest leaves (working checkout)
     - ECO stage, route check, partial sign-off, equivalence
     - as trial 1
     - +11.4 (route check)
     - 0
     - -8.6 (FF, a new scan link), then +8.7 on the link's leaf
     - incremental
     - 0
     -
     - eco-1, signoff-7 and release 1.2: 47 nets without parasitics, no proof of equivalence
   * - eco trial 4
     - cedf3b4's stage (working checkout)
     - ECO stage, route check, equivalence, every ECO check
     - as trial 1
     - +11.4 (route check)
     - 0
     - +8.7 (func), +9.5 (shift)
     - incremental
     - 0
     -
     - eco-1, signoff-7 and release 1.2
   * - eco-1
     - cedf3b4 (ECO on flow-6, rebuilt byte for byte)
     - ECO stage to GDS and every own check (``make signoff``, clean checkout, empty build folder)
     - 100,004 placed (111 added)
     - +11.4 (route check, extracted)
     - 0
     - +8.7 (func), +9.5 (shift)
     - incremental
     - 0
     - 15,314, 69.3%
     - eco-1, signoff-7 and release 1.2
   * - signoff-7
     - cedf3b4 (eco-1's layout)
     - whole sign-off run, ``--record``: SIGNOFF OPEN, ir only
     - 88,341 synthesized (patched copy)
     - +10.4 (func, SS)
     - 0
     - +6.3 (FF)
     - as eco-1
     - 0 (routing check)
     - 15,314 cells in 29,055
     - eco-1, signoff-7 and release 1.2
   * - baseline-1
     - cedf3b4's layout (eco-1), timed by ``make path-classes`` at 666 and 714 ps
     - path classes at both grades, no new layout
     - 100,004 placed
     - -26.8 at 666 ps (445 endpoints), +11.4 at 714 ps
     -
     - +8.7 (func), +7.1 (shift, ``scan_en``)
     -
     -
     - 15,314, 69.3%
     - flow-7, signoff-8, signoff-9 and release 1.3 (baseline)
   * - grade-1
     - the RTL with the update count, 666 ps (working checkout)
     - final layout (the port-buffer step first stopped on an inverter)
     -
     - -5.6 (bin inputs, 4 endpoints), arithmetic +16.1 (path classes)
     -
     - +7.5 (func)
     -
     - 0
     -
     - flow-7, signoff-8, signoff-9 and release 1.3
   * - grade-2
     - bin-input floors for 666 ps (working checkout)
     - final layout
     - as grade-1
     - -0.07 (``bin_in_data[304]``, a removed buffer left a BUFx2 on 85 um)
     -
     - +7.9 (func)
     -
     - 0
     -
     - flow-7, signoff-8, signoff-9 and release 1.3
   * - grade-3
     - long-wire buffers kept (194b46e)
     - final layout, partial sign-off at 1.5 GHz
     - 103,334 placed
     - +7.8 (path classes)
     -
     - +7.5 (func), +6.5 (shift); sign-off hold/func/SS -0.8 at ``bin_in_data[316]``
     -
     - 0
     - 15,599, 70.3% (SLVT 35.2%)
     - flow-7, signoff-8, signoff-9 and release 1.3
   * - grade-4
     - ``scan_en`` in the layout mode, threshold recovery, bin inputs balanced at SS and FF (working checkout)
     - final layout
     - 103,441 placed
     - -6.3 (13 bin inputs)
     -
     - +6.6 (func), +25.7 (``scan_en``)
     -
     - 0
     - SLVT 13.8%
     - flow-7, signoff-8, signoff-9 and release 1.3
   * - grade-5
     - a2cdcb2
     - final layout, whole sign-off at 1.5 GHz, hand-off
     - 103,373 placed
     - +12.1 (route check); sign-off +7.8
     - 0
     - +6.6 (route check); sign-off +7.7
     - 284 tracks over on 269 edges, none short
     - 0
     - 15,573, 70.2% (SLVT 14.0%)
     - flow-7, signoff-8, signoff-9 and release 1.3
   * - grade-6
     - 5981bb0 and fdac0f4 (shift constraints)
     - final layout, partial sign-off at 1.5 GHz
     - as grade-5 (the same final DEF)
     - as grade-5
     - 0
     - as grade-5
     -
     - 0
     - as grade-5
     - flow-7, signoff-8, signoff-9 and release 1.3
   * - flow-7
     - fdac0f4
     - final layout and every own check (``make signoff``, clean checkout, empty build folder); the views at 4a8fd49
     - 103,373 placed, 90,902 synthesized
     - +12.1 at 666 ps, +29.1 at 714 ps (route check, extracted)
     - 0
     - +6.6 (func and shift)
     - 284 tracks over on 269 edges, none short
     - 0
     - 15,573, 70.2% (SLVT 14.0%)
     - flow-7, signoff-8, signoff-9 and release 1.3
   * - signoff-8
     - fdac0f4 (flow-7's layout)
     - whole sign-off run at 1.5 GHz, ``--record``: SIGNOFF OPEN, ir only
     - 90,902 synthesized
     - +7.8 (func, SS)
     - 0
     - +7.7 (FF)
     - as flow-7
     - 0 (routing check)
     - 15,573 cells in 29,055
     - flow-7, signoff-8, signoff-9 and release 1.3
   * - signoff-9
     - fdac0f4 (flow-7's layout)
     - whole sign-off run at 1.4 GHz, ``--record``: SIGNOFF OPEN, ir only
     - 90,902 synthesized
     - +24.8 (func, SS)
     - 0
     - +7.7 (FF)
     - as flow-7
     - 0 (routing check)
     - 15,573 cells in 29,055
     - flow-7, signoff-8, signoff-9 and release 1.3
   * - spare-1
     - working checkout after b09f98f (release 1.3's RTL)
     - GDS; route check failed bin_input_hold/FF and the pin-net rule
     - 1,764 spares
     - +11.4 at 666 ps
     - 0
     - +0.9 (FF)
     - 554 tracks over after iterations
     - 0
     - -
     - release 1.4
   * - spare-2
     - working checkout after b09f98f
     - GDS; route check passes; sign-off at 1.5 GHz stopped on parasitics (tie nets named as tie cells)
     - 1,792 spares
     - +12.1 at 666 ps, +29.1 at 714 ps
     - 0
     - +8.1 (FF)
     - -
     - 0
     - -
     - release 1.4
   * - flow-8
     - c210d56 (rebuilt at f78dc1d)
     - GDS
     - 105,827 placed, 1,792 spares, 196 ties
     - +12.1 at 666 ps, +29.1 at 714 ps (route check, extracted)
     - 0
     - +8.1 (FF)
     - -
     - 0
     - 15,880 cells, 71.2% (SLVT 12.9%)
     - release 1.4
   * - signoff-10
     - c210d56 (flow-8's layout)
     - whole sign-off run at 1.5 GHz: SIGNOFF FAIL, record (release 1.3's figures); ir open
     - 90,902 synthesized
     - +18.2 (func, SS)
     - 0
     - +3.1 (FF)
     - as flow-8
     - 0
     - 15,880 cells
     - release 1.4
   * - signoff-11
     - c210d56 (flow-8's layout)
     - whole sign-off run at 1.4 GHz, --record: SIGNOFF OPEN, ir only
     - 90,902 synthesized
     - +35.2 (func, SS)
     - 0
     - +3.1 (FF)
     - as flow-8
     - 0
     - 15,880 cells
     - release 1.4
   * - fix-1 to fix-9
     - b09f98f to c210d56, on spare-1 and spare-2
     - fix stage trials (the run record lists each)
     - 76 or 77 spares used
     - -
     - -
     - -
     - -
     - 0 but fix-8 (7,604)
     - -
     - release 1.4.1
   * - fix-10
     - c210d56, on flow-8
     - fix stage; gates by the mean of their pins
     - 76 spares used
     - +3.3 at 666 ps
     - 0
     - +8.1 (FF)
     - -
     - 0
     - -
     - release 1.4.1
   * - fix-11
     - c210d56, on flow-8 (rebuilt at f78dc1d)
     - fix stage, final
     - 76 spares used, no cell added
     - +8.6 at 666 ps, +29.1 at 714 ps
     - 0
     - +8.1 (FF)
     - -
     - 0
     - 15,880 cells
     - release 1.4.1
   * - signoff-12
     - c210d56 (fix-11's layout)
     - whole sign-off run at 1.5 GHz, --record: SIGNOFF OPEN, frozen layers and ir
     - patched copy
     - +17.4 (func, SS)
     - 0
     - +3.1 (FF)
     - as fix-11
     - 0
     - 15,880 cells
     - release 1.4.1
   * - signoff-13
     - c210d56 (fix-11's layout)
     - whole sign-off run at 1.4 GHz, --record: SIGNOFF OPEN, frozen layers and ir
     - patched copy
     - +34.5 (func, SS)
     - 0
     - +3.1 (FF)
     - as fix-11
     - 0
     - 15,880 cells
     - release 1.4.1
   * - signoff-14
     - c210d56 (flow-8's layout)
     - whole sign-off run at 1.5 GHz, --record: SIGNOFF OPEN, ir only
     - 90,902 synthesized
     - +18.2 (func, SS)
     - 0
     - +3.1 (FF)
     - as flow-8
     - 0
     - 15,880 cells
     - release 1.4
   * - corner-1
     - a3400d9 (flow-8's layout, rebuilt in the working build)
     - timing probes, one and two corners loaded; route check and path classes one corner a run
     - as flow-8
     - +13.6 at 666 ps, +31.9 at 714 ps (route check, one corner a run)
     - 0
     - +4.3 (FF; +8.1 with both corners loaded)
     - -
     - 0
     - as flow-8
     - release run
   * - release run at 9dbc0ef (stopped)
     - 9dbc0ef, clean clone
     - synthesis, flow to GDS, fix stage, first sign-off run (1.5 GHz) stopped after 30 minutes
     - not compared
     - -
     - -
     - -
     - -
     - -
     - -
     - release run: stopped when corner-1 changed the route check; started again at a3400d9
   * - flow-9
     - a3400d9, release run
     - GDS; final DEF byte for byte flow-8's
     - 105,827 placed, 1,792 spares, 196 ties
     - +13.6 at 666 ps, +31.9 at 714 ps (route check, one corner a run)
     - 0
     - +4.3 (FF)
     - -
     - 0
     - 15,880 cells, 71.2% (SLVT 12.9%)
     - release run
   * - fix-12
     - a3400d9, release run, on flow-9
     - fix stage, final; final DEF byte for byte fix-11's
     - 76 spares used, no cell added
     - +8.6 at 666 ps, +31.9 at 714 ps (route check, one corner a run)
     - 0
     - +4.3 (FF)
     - -
     - 0
     - 15,880 cells
     - release run
   * - signoff-15
     - a3400d9 (flow-9)
     - whole sign-off run at 1.5 GHz, --record, in the release run: SIGNOFF OPEN, ir only
     - 90,902 synthesized
     - +18.2 (func, SS)
     - 0
     - +3.1 (FF)
     - as flow-9
     - 0
     - 15,880 cells
     - release run
   * - signoff-16
     - a3400d9 (flow-9)
     - whole sign-off run at 1.4 GHz, --record, in the release run: SIGNOFF OPEN, ir only
     - 90,902 synthesized
     - +35.2 (func, SS)
     - 0
     - +3.1 (FF)
     - as flow-9
     - 0
     - 15,880 cells
     - release run
   * - signoff-17
     - a3400d9 (fix-12)
     - whole sign-off run at 1.5 GHz, --record, in the release run: SIGNOFF OPEN, frozen layers and ir
     - patched copy
     - +17.4 (func, SS)
     - 0
     - +3.1 (FF)
     - as fix-12
     - 0
     - 15,880 cells
     - release run
   * - signoff-18
     - a3400d9 (fix-12)
     - whole sign-off run at 1.4 GHz, --record, in the release run: SIGNOFF OPEN, frozen layers and ir
     - patched copy
     - +34.5 (func, SS)
     - 0
     - +3.1 (FF)
     - as fix-12
     - 0
     - 15,880 cells
     - release run
   * - l4-synth-1
     - ec0ecc1 with release 1.4.1's patch, before the step clamp
     - synthesis of the four-lane copy at 714 ps (trial)
     - 75,192 synthesized
     - -22 (estimate)
     -
     -
     - -
     - -
     - 15,226 synthesized
     - release 1.5
   * - l4-synth-2
     - bca5089
     - synthesis of the four-lane part at 714 ps; the outline's source
     - 74,930 synthesized
     - -24 (estimate)
     -
     -
     - -
     - -
     - 15,205 synthesized
     - release 1.5
   * - l4-fp-0
     - bca5089's settings before the sliver rule
     - floorplan stopped in the grid step (PDN-0185): an M5 row-end strap east of the power column fell outside the core
     - 74,930
     - -
     -
     -
     - -
     - -
     - -
     - release 1.5
   * - l4-fp-1
     - bca5089
     - floorplan at the derived outline; drop estimate 2.67% / 2.53% at 180 mW, M6 14.4%, M7 22.9%
     - 74,930
     - -
     -
     -
     - -
     - -
     - 16,051, 64% of 24,919
     - release 1.5
   * - l4-1
     - between 362d4c4 and bca5089
     - route; the steps after routing with both corners in one run, superseded before its check
     - -
     - -0.5 (layout mode, threshold recovery)
     -
     - -7.5 (FF)
     - -
     - -
     - -
     - release 1.5
   * - l4-2
     - bca5089
     - final; route check passes; floorplan check fails spare_count (framing0 11.2 um)
     - 90,251 with signal pins
     - +12.5 (route check, one corner a run)
     - 0
     - +7.4 (FF)
     - -
     - 0
     - 74.5%
     - release 1.5
   * - signoff-19
     - bca5089 (l4-2)
     - sign-off of the layout checks alone (--only): SIGNOFF PARTIAL, 19 passed
     - 74,888 synthesized
     - +10.2 (func, SS)
     - 0
     - +7.4 (FF)
     - -
     - 0
     - 13,741 cells
     - release 1.5
   * - l4-3
     - d639223
     - final; route check and every own check pass
     - 91,059 with signal pins, 1,764 spares, 192 ties
     - +9.9 (route check, one corner a run)
     - 0
     - +6.7 (FF)
     - -
     - 0
     - 13,812 cells, 74.8% (SLVT 11.2%)
     - release 1.5
   * - signoff-20
     - a298ede (l4-3)
     - whole sign-off run: SIGNOFF FAIL, mutants (25 of 30), ir (tool case), record (no row yet)
     - 74,888 synthesized
     - +12.4 (func, SS)
     - 0
     - +8.1 (FF)
     - -
     - 0
     - 13,812 cells
     - release 1.5
   * - signoff-21
     - fc13ffa (l4-3)
     - whole sign-off run, --record: SIGNOFF OPEN, mutants and ir on their pending rows; figures as signoff-20
     - 74,888 synthesized
     - +12.4 (func, SS)
     - 0
     - +8.1 (FF)
     - -
     - 0
     - 13,812 cells
     - release 1.5
   * - mutants-p6
     - fc13ffa's tree with patience 6 at the four-lane level (not committed)
     - sign-off mutants alone: 25 of 30 as at patience 3, so patience stays 3
     - -
     - -
     -
     -
     - -
     - -
     - -
     - release 1.5
   * - rebuild-1
     - bca5089
     - 8-lane flow and fix in a build folder of their own: final DEFs byte for byte flow-9's and fix-12's
     - -
     - -
     -
     -
     - -
     - -
     - -
     - release 1.5
   * - rebuild-2
     - 3303ccf
     - the same at the final flow scripts: final DEFs byte for byte flow-9's and fix-12's; the four-lane route and final stages, run again, gave l4-3's final DEF byte for byte
     - -
     - -
     -
     -
     - -
     - -
     - -
     - release 1.5
   * - rebuild-3
     - 5243a78
     - the eight-lane route, final and fix stages and the four-lane route and final stages run again in the working build after the last change to the steps after routing: final DEFs byte for byte flow-9's, fix-12's and l4-3's
     - -
     - -
     -
     -
     - -
     - -
     - -
     - release 1.5
   * - flow-10
     - f76acf1, release run of 1.5
     - GDS; final DEF byte for byte flow-9's
     - 105,827 placed, 1,792 spares, 196 ties
     - +13.6 at 666 ps, +31.9 at 714 ps (route check, one corner a run)
     - 0
     - +4.3 (FF)
     - -
     - 0
     - 15,880 cells, 71.2% (SLVT 12.9%)
     - release run of 1.5
   * - fix-13
     - f76acf1, release run of 1.5, on flow-10
     - fix stage, final; final DEF byte for byte fix-12's
     - 76 spares used, no cell added
     - +8.6 at 666 ps, +31.9 at 714 ps (route check, one corner a run)
     - 0
     - +4.3 (FF)
     - -
     - 0
     - 15,880 cells
     - release run of 1.5
   * - l4-4
     - f76acf1, release run of 1.5
     - GDS; final DEF byte for byte l4-3's
     - 91,059 with signal pins, 1,764 spares, 192 ties
     - +9.9 (route check, one corner a run)
     - 0
     - +6.7 (FF)
     - -
     - 0
     - 13,812 cells, 74.8% (SLVT 11.2%)
     - release run of 1.5
   * - signoff-22
     - f76acf1 (flow-10)
     - whole sign-off run at 1.5 GHz, --record, in the release run of 1.5: SIGNOFF OPEN, ir only
     - 90,902 synthesized
     - +18.2 (func, SS)
     - 0
     - +3.1 (FF)
     - as flow-9
     - 0
     - 15,880 cells
     - release run of 1.5
   * - signoff-23
     - f76acf1 (flow-10)
     - whole sign-off run at 1.4 GHz, --record, in the release run of 1.5: SIGNOFF OPEN, ir only
     - 90,902 synthesized
     - +35.2 (func, SS)
     - 0
     - +3.1 (FF)
     - as flow-9
     - 0
     - 15,880 cells
     - release run of 1.5
   * - signoff-24
     - f76acf1 (fix-13)
     - whole sign-off run at 1.5 GHz, --record, in the release run of 1.5: SIGNOFF OPEN, frozen layers and ir
     - patched copy
     - +17.4 (func, SS)
     - 0
     - +3.1 (FF)
     - as fix-12
     - 0
     - 15,880 cells
     - release run of 1.5
   * - signoff-25
     - f76acf1 (fix-13)
     - whole sign-off run at 1.4 GHz, --record, in the release run of 1.5: SIGNOFF OPEN, frozen layers and ir
     - patched copy
     - +34.5 (func, SS)
     - 0
     - +3.1 (FF)
     - as fix-12
     - 0
     - 15,880 cells
     - release run of 1.5
   * - signoff-26
     - f76acf1 (l4-4)
     - whole sign-off run of the four-lane part, --record, in the release run of 1.5: SIGNOFF OPEN, mutants and ir on their pending rows; figures as signoff-20
     - 74,888 synthesized
     - +12.4 (func, SS)
     - 0
     - +8.1 (FF)
     - -
     - 0
     - 13,812 cells
     - release run of 1.5
   * - flow-11
     - 52eb2a7, revision B
     - GDS; route check fails the bin inputs' setup at SS
     - 1,792 spares, 196 ties
     - +4.3 at 666 ps (bin_in_data[300], floor 6.5)
     - 0
     - +7.7 (FF)
     - -
     - 0
     - 71.6% (SLVT 15.2%)
     - release 1.6
   * - flow-12
     - between 52eb2a7 and a949c02
     - GDS; capture registers to SLVT under the 6.5 ps floor
     - as flow-11
     - bin inputs +6.9 at 666 ps (bin_in_data[304])
     - 0
     -
     - -
     - 0
     -
     - release 1.6
   * - flow-13
     - a949c02
     - GDS; route check passes at both grades
     - as flow-11
     - +8.6 at 666 ps, +28.2 at 714 ps (route check, one corner a run)
     - 0
     - +6.8 (FF)
     - -
     - 0
     -
     - release 1.6
   * - flow-14
     - between a949c02 and 937cb95
     - GDS; spare nets on M2 to M5; route check fails the bin inputs' setup
     -
     - +4.8 at 666 ps (bin_in_data[301], floor 6.5)
     - 0
     - +7.7 (FF)
     - -
     - 0
     -
     - release 1.6
   * - flow-15
     - 937cb95
     - GDS; route check passes at both grades
     -
     - +6.8 at 666 ps, +29.1 at 714 ps
     - 0
     - +7.7 (FF)
     - -
     - 0
     -
     - release 1.6
   * - flow-16
     - febae89
     - GDS; route check passes at both grades
     -
     - +10.4 at 666 ps, +29.0 at 714 ps
     - 0
     - +7.8 (FF)
     - -
     - 0
     -
     - release 1.6
   * - l4-5
     - 918e932 to febae89
     - GDS, rebuilt from ``rtl/`` after each flow change; final DEF byte for byte l4-4's
     - as l4-4
     - as l4-4
     - 0
     - as l4-4
     - -
     - 0
     - as l4-4
     - release 1.6
   * - signoff-27
     - a949c02 (flow-13)
     - whole sign-off run at 1.5 GHz, stopped after 18 checks had passed when flow-14 started in its build
     - -
     -
     -
     -
     - -
     -
     -
     - release 1.6
   * - signoff-28
     - febae89 (flow-16)
     - whole sign-off run at 1.5 GHz, ended in errors after 14 checks had passed, its folder deleted while it ran
     - -
     -
     -
     -
     - -
     -
     -
     - release 1.6
   * - flow-17
     - 8ecf068, release run
     - GDS; final DEF byte for byte flow-16's; own checks pass but the extraction gap
     - 107,100 placed, 1,792 spares, 196 ties
     - +10.4 at 666 ps, +29.0 at 714 ps (route check, one corner a run)
     - 0
     - +7.8 (FF)
     - -
     - 0
     - 15,963 cells, 71.5% (SLVT 15.4%)
     - release 1.6
   * - l4-6
     - 8ecf068, release run
     - GDS; final DEF byte for byte l4-4's
     - 91,059 with signal pins
     - +9.9 (route check)
     - 0
     - +6.7 (FF)
     - -
     - 0
     - 13,812 cells, 74.8% (SLVT 11.2%)
     - release 1.6
   * - signoff-29
     - 8ecf068 (flow-17)
     - whole sign-off run at 1.5 GHz, --record, in the release run: SIGNOFF OPEN, ir only, lock not applicable
     - 90,979 synthesized
     - +11.7 (func, SS)
     - 0
     - +8.3 (FF)
     - as flow-17
     - 0
     - 15,963 cells
     - release 1.6
   * - signoff-30
     - 8ecf068 (flow-17)
     - whole sign-off run at 1.4 GHz, --record, in the release run: SIGNOFF OPEN, ir only, lock not applicable
     - 90,979 synthesized
     - +28.7 (func, SS)
     - 0
     - +8.3 (FF)
     - as flow-17
     - 0
     - 15,963 cells
     - release 1.6
   * - signoff-31
     - 8ecf068 (l4-6)
     - whole sign-off run of the four-lane part, --record, in the release run: SIGNOFF OPEN, mutants and ir; figures as signoff-26
     - 74,888 synthesized
     - +12.4 (func, SS)
     - 0
     - +8.1 (FF)
     - -
     - 0
     - 13,812 cells
     - release 1.6
   * - flow-18
     - f9769fa
     - GDS; route check passes at both grades with the bin inputs held to revision B's own gap
     - 1,792 spares, 196 ties
     - +10.4 at 666 ps, +29.0 at 714 ps
     - 0
     - +7.8 (FF); bin inputs +7.9
     - -
     - 0
     -
     - release 1.6
   * - signoff-32
     - f9769fa (flow-18)
     - whole sign-off run at 1.5 GHz without --record: 27 passed, record failed on the figures of release 1.4 in runs/signoff.csv, ir open
     - 90,979 synthesized
     - +8.5 (func, SS)
     - 0
     - +7.9 (FF)
     - 107,120 placed
     - 0
     -
     - release 1.6
   * - flow-19
     - 27176a7 (the mended RTL, with the scripts before ea0d10e)
     - GDS; route check failed at 666 ps on bin_out_start, whose register stood 135 um from its pin
     - 90,579 synthesized
     - -2.4 at 666 ps, +14.6 at 714 ps (route check)
     - -2.4
     - +7.7 (FF)
     - -
     - 0
     -
     - configuration sets (one set a block)
   * - flow-20
     - 27176a7 with the scripts of ea0d10e; rebuilt byte for byte at 11fc856, 76a7aa4 and b7f710c
     - GDS (final DEF 628c86cb...); route check and every own check pass
     - 107,785 placed, 1,792 spares, 196 ties
     - +7.3 at 666 ps, +29.1 at 714 ps (route check, one corner a run)
     - 0
     - +7.7 (FF)
     - -
     - 0
     - 16,043 cells, 71.8% (SLVT 14.9%)
     - configuration sets (one set a block)
   * - l4-7
     - 27176a7 with the scripts of ea0d10e
     - GDS; route check passes, but sign-off's parasitics read bin_in_data[319] at -3.57 ps (gap 12.71 ps)
     -
     - +12.8 (route check)
     - 0
     - +8.5 (FF)
     - -
     - 0
     -
     - configuration sets (one set a block)
   * - l4-8
     - d6df3fd
     - GDS; route check passes (bin inputs at least 18.1 ps), gap 11.24 ps; spare check failed, three framing2 cells 12.1 and 12.2 um from their anchors
     -
     - +13.4 (route check)
     - 0
     - +8.5 (FF)
     - -
     - 0
     - 13,775 cells, 74.6% (SLVT 12.0%)
     - configuration sets (one set a block)
   * - l4-9
     - 76a7aa4; rebuilt byte for byte at b7f710c
     - GDS (final DEF 788ac3da...); route check and every own check pass, gap 7.93 ps
     - 90,611 with signal pins, 1,764 spares, 192 ties
     - +17.2 (route check)
     - 0
     - +7.4 (FF)
     - -
     - 0
     - 13,826 cells, 74.8% (SLVT 10.7%)
     - configuration sets (one set a block)
   * - signoff-33
     - 27176a7 (flow-20), with the bench before config_sets
     - whole sign-off run at 1.5 GHz without --record: 27 passed, record failed on the figures of release 1.4 in runs/signoff.csv, ir open
     - 90,579 synthesized
     - +5.6 (func, SS)
     - 0
     - +8.9 (FF)
     - 107,785 placed
     - 0
     -
     - configuration sets (one set a block)
   * - signoff-34
     - 11fc856 (flow-20)
     - whole sign-off run at 1.4 GHz without --record: 27 passed, record failed on the figures of release 1.4, ir open
     - 90,579 synthesized
     - +22.6 (func, SS)
     - 0
     - +8.9 (FF)
     - 107,785 placed
     - 0
     -
     - configuration sets (one set a block)
   * - signoff-35
     - 157cfef (l4-9)
     - whole sign-off run of the four-lane part with --record: SIGNOFF OPEN, 26 passed, ir and mutants open on their rows
     - 75,358 synthesized
     - +13.0 (func, SS)
     - 0
     - +7.5 (FF)
     - 90,611 with signal pins
     - 0
     -
     - configuration sets (one set a block)
