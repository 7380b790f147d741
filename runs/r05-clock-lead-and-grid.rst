flow-2: macro clock lead and the grid over the macros
=====================================================

flow-1 left 20 of the 42 macros less than 40 ps ahead of the registers at
FF, and its route check read -9.0 ps of setup at SS from ``bin_in_data`` into
the port registers. The old branch script picked early taps of the finished
tree before the constraints were read again, so it measured against a mean
of 149 ps instead of 187 ps, and its offsets scattered from -23 to 94 ps.
(The 724 ps "mean" in flow-1's log also counted the falling edge; the real
insertion at SS was about 367 ps.)

Fixes, all in commit 1185999:

* The macros stay on the register tree, and their clock pins get a latency
  of -105 ps before the tree is built, which the tree builder turns into a
  real lead. The post-tree step reports each macro's lead at both corners
  and stops the flow if one is under 40 ps at FF.
* The tree uses SLVT buffers, a BUFx24 root and 80 um between buffers.
* The core's M5 straps run over the macro columns, where the macros had
  their own straps that cut the core's M5 at every halo, and the VDD and VSS
  M6 straps of each feed row sit side by side.

Same command as flow-1 plus the new checks
(``make synth floorplan place check-floorplan cts route check-route final
check-gds scan scan-cut reset4 reset4-cut equiv``, 8 threads, about 6
minutes in all)::

    Macro clocks ahead of the mean register arrival (323.3 ps) at the slow corner by 100 to 113 ps
    Macro clocks ahead of the mean register arrival (183.7 ps) at the fast corner by 52 to 61 ps
    674 port registers within 3.8 ps of the mean clock arrival (323.3 ps) at the slow corner.
    674 port registers within 5.5 ps of the mean clock arrival (183.7 ps) at the fast corner.
    pass  slack setup/func/SS    worst 9.2 ps, total 0.0 ps
    pass  slack hold/func/FF     worst 6.9 ps, total 0.0 ps
    pass  router_drc             0 violations
    pass  .../6_final.gds: 220 cells, nothing on V7 75, M8 80, V8 85, M9 90
    SCAN PASS: 16 chains, 1351 shift cycles
    reset4: pass
    Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 42

.. list-table::
   :header-rows: 1

   * - figure
     - flow-1
     - flow-2
   * - macro lead at FF
     - -23 to 94 ps
     - 52 to 61 ps
   * - port registers to the mean, SS / FF
     - 20.5 / 11.1 ps
     - 3.8 / 5.5 ps
   * - route check, setup SS / hold FF
     - -9.0 / +4.5 ps
     - +9.2 / +6.9 ps
   * - hold buffers (tree + global route)
     - 9,706 + 2,597
     - 8,281 + 1,883
   * - floorplan drop VDD / VSS at 180 mW
     - 4.11 / 5.05%
     - 3.77 / 4.19%
   * - M6 / M7 track share
     - 14.6 / 21.7%
     - 14.3 / 21.7%
   * - area after global route
     - 21,009 um2, 72%
     - 20,827 um2, 72%

The branch does not split within the last two tree levels, as the plan
asked: the launching registers and the macros part 5 to 9 levels above the
registers, and one level is about 20 ps at FF, so a late split cannot give
40 ps. The lead is met all the same.

The drop still misses 3%. With either M6 or M7 made ideal it falls by 15 or
12 mV, so the rest sits in those two layers, whose track shares are at their
limits (M7 straps are already at the widest width the technology allows).
The worst band lies between the second and third feed lines, where current
reaches the pairing, coefficient and correction logic sideways on M6. At 60
mW of logic instead of 92, the floorplan model gives 2.92% and 3.25%. More
feed points from the top, or more of M6 than 15%, would be needed.
