place-1: first placement and drop analysis
==========================================

The netlist of synth-1 went through floorplan, grid, scan swap, global
placement, scan stitch and detailed placement at 714 ps
(``make floorplan place``, 8 threads). The core came out at
138.94 x 208.17 um for 61% at the start and 67.8% after placement.

Timing at SS after detailed placement, both corners loaded::

    wns max -48.4
    tns max -2590
    236 failing endpoints

185 of the 236 endpoints were on the step from the correction's output
register into the estimator lanes' first product stage: an operand fan-out
of 30, then partial products and a full-adder tree, 19 levels, with about
12 ps of wire. Next came the correction's ``pipe_enable`` fan-out
(-17.7 ps) and the update slice's multiply (-14.6 ps). These are logic
depth, not distance, so they were handed back to the RTL. The finished
coefficient loop (flow-1) reached -19.1 ps at the same stage.

Static drop at the floorplan, 88 mW in the macros and 92 mW of logic spread
over the tap cells, feed points on the M7 straps every 40 um::

    ir_drop_VDD_pct 4.11
    ir_drop_VSS_pct 5.05
    track_share_M6_pct 14.6
    track_share_M7_pct 21.7

The drop misses the 3% limit. The first grid gave about 9%. Putting every
feed point on a crossing of its own net's M6 and M7 straps, with M6 at a
quarter and M7 at a sixth of the feed pitch, brought it to the figures
above. About 13 mA enters at each point, and the spreading resistance of M6
and M7 around a point alone costs about 20 mV. The worst VSS points lie
along the south edge, 27 um from the nearest VSS feed row. This stays open
(``neston_iqc:ir``).
