flow-1: first run to detailed routing
=====================================

The RTL of commit 236625b (coefficient loop finished, [1 6 1]/8 smoothing)
went through ``make synth floorplan place cts route`` at 8 threads. Every
stage together took about five minutes.

Synthesis gave 87,962 cells (21.5% SLVT), 16,500 of them registers, and the
core stayed at 139.21 x 208.71 um.

After detailed placement, with ideal clocks::

    wns max -19.1
    tns max -487.7
    worst slack min -9.3
    Design area 19705 um^2 68% utilization.

The worst paths were all inside the estimator lanes (product stages
``aa``/``bd``/``dd`` and the accumulate into ``sum_corr``/``sum_pow``) and
the update slices' multiply (``scaled_re``), -19 ps at most. That is within
the 5% of the period (36 ps) that this stage was to reach.

Clock tree. The register tree of ``core_clk`` has 1,122 buffers, 9 levels,
267 to 285 ps of latency at the tree builder's estimate and 18 ps of skew.
The 84 macro clock pins were taken off before the tree and hung on early
taps after it::

    Register clock mean 149 ps at the fast corner, macro clocks ahead by (ps):
      38 59 87 43 14 -6 28 8 35 22 48 33 41 42 56 50 58 54 93 67 17 32 37 56
      72 60 94 13 28 24 45 64 50 87 -23 -9 -11 1 20 24 40 54
    674 port registers within 20.5 ps of the mean clock arrival (724.3 ps) at the slow corner.
    674 port registers within 11.1 ps of the mean clock arrival (187.0 ps) at the fast corner.

So the port registers meet their 30 ps, but 20 of the 42 macros are less
than 40 ps ahead at FF, which the macros' 50 ps hold needs (review row R12).
The repair after the tree took setup from -128 ps to -1.3 ps (one endpoint,
``bin_in_start`` into its port register) and met hold with a 10 ps margin,
with 9,706 hold buffers (+3.9% of area).

Global routing, M2 to M7::

    Total  3022535  1162113  38.45%
    342 gcell edges exceed the adjusted capacity by 365 tracks; all have free tracks.
    (after repair) 152 gcell edges exceed the adjusted capacity by 164 tracks; all have free tracks.
    wns max 0.00   tns max 0.00   worst slack max 0.84
    Design area 21009 um^2 72% utilization.

Detailed routing converged from 2,577 violations to 0 in five iterations,
with no antenna violation.

Not run here: the final stage (fill and GDS), parasitic extraction and any
sign-off check beyond the early run on the placed layout, which passed
lock, placement (taps), sdc, constrained and exceptions
(``signoff run ... --early``, 5 of 5 items).
