corner-1, flow-9, fix-12, signoff-15 to signoff-18: one corner a run, and the release run of 1.4 and 1.4.1
==========================================================================================================

Two pieces of work: a probe of why sign-off read the bin inputs' hold
5.0 ps lower than our route check on flow-8 (corner-1), which changed how
the route check and the path classes time, and the release run of
releases 1.4 and 1.4.1 from a clean checkout at one commit (flow-9,
fix-12, signoff-15 to signoff-18).

corner-1: the port budgets' register with two corners loaded
------------------------------------------------------------

Sign-off read hold at ``bin_in_data[299]`` (func, FF) as +3.1 ps on
flow-8, our route check as +8.1 ps, and the extraction gap measured there
explained 2.3 ps (release 1.4's record). corner-1 timed that input on
flow-8's final database (rebuilt byte for byte in the working build, final
DEF sha256 62f7d6683e2dc273...) in five ways, each in a run of its own:

.. list-table::
   :header-rows: 1

   * - libraries loaded
     - parasitics
     - hold at FF (ps)
     - setup at SS, worst bin input (ps)
   * - SS and FF
     - ours, read once
     - +8.08
     - +12.1 (``bin_in_data[317]``, the route check of release 1.4)
   * - SS and FF
     - ours, read once for each corner (``read_spef -corner``)
     - +8.08
     - -
   * - SS and FF
     - sign-off's SS and FF files, one for each corner
     - +7.98
     -
   * - FF alone
     - ours
     - +4.30
     -
   * - SS alone
     - ours
     -
     - +14.93 (``bin_in_data[317]``)

Reading the parasitics once for each corner, as the sign-off command's help
on closing (ASAP7) advises for the stock final report, changed nothing: the router's timer already gives
one file to both corners. Sign-off's parasitics moved the figure by 0.1 ps
only. What moved it was the set of corners loaded. The constraints count
the port budgets from the register whose clock arrives nearest the mean
(``at_mean_arrival``), and with two corners loaded that register is chosen
for both at once. At FF the register chosen for both has its clock 3.8 ps
later than the one chosen with FF alone, so the launch at the port is
3.8 ps later and hold reads 3.8 ps better. With FF alone our extraction
reads +4.30 ps, and the remaining 1.2 ps to sign-off's +3.1 is within the
gap measured at the bin inputs (2.32 ps at FF). At SS the shift goes the
other way: setup at the bin inputs reads 2.8 ps worse with both corners
loaded.

Changed (commit a3400d9): the route check and the path classes now time
one corner a run, named by ``CHECK_CORNER``, and fail a run that names
none; ``make check-route`` runs each grade, mode and corner on its own, and
the route check's negative test gains a run without a corner. On flow-8,
every item passes at both grades (the figures below). The path classes
name the register of each corner: ``u_update.g_entry[15].word[31]`` at SS
and ``u_update.corr7_prev[10]`` at FF on ``core_clk``.

::

    check_route: level neston_iqc_1500, speed grade 1500, corner slow
    pass  slack setup/func/SS    worst 13.6 ps, total 0.0 ps
    pass  slack hold/func/SS     worst 15.9 ps, total 0.0 ps
    pass  bin_input_hold/SS      worst 15.9 ps at bin_in_data[315] (at least 4.0)
    pass  bin_input_setup/SS     worst 14.9 ps at bin_in_data[317] (at least 6.5)
    pass  setup_reserve/SS       worst 103.5 ps at u_cdc_access.access_rdata\[20\]$_DFFE_PP_/D over 64 pins (at least 80.0)
    pass  tap_reserve/SS         worst 20.2 ps at u_bin_input.in_block$_SDFFE_PP0P_/QN over 29 pins (at least 10.0)
    check_route: level neston_iqc_1500, speed grade 1500, corner fast
    pass  slack setup/func/FF    worst 89.1 ps, total 0.0 ps
    pass  slack hold/func/FF     worst 4.3 ps, total 0.0 ps
    pass  bin_input_hold/FF      worst 4.3 ps at bin_in_data[299] (at least 2.5)
    check_route: level neston_iqc, speed grade 1400, corner slow
    pass  slack setup/func/SS    worst 31.9 ps, total 0.0 ps
    pass  setup_reserve/SS       worst 151.5 ps at u_cdc_access.access_rdata\[20\]$_DFFE_PP_/D over 64 pins (at least 80.0)
    pass  tap_reserve/SS         worst 68.2 ps at u_bin_input.in_block$_SDFFE_PP0P_/QN over 29 pins (at least 10.0)

In shift, worst hold reads 15.9 ps at SS and 4.3 ps at FF at both grades.

Not changed: the flow's stages after routing (threshold recovery, the bin
inputs' balancing and their SLVT step) still time both corners in one run,
and their floors (6.5 ps at FF, 6.0 ps at SS) are read there. The FF floor
of 6.5 ps therefore gave 4.3 ps with FF alone and 3.1 ps at sign-off.
Changing those stages changes the layout, which is the released one, so
they stay as they are and the README lists the weakness. The hand-off
views were already written one corner a run, and the extraction gap
compares two sets of parasitics in the same run, where the register is the
same for both.

The release run
---------------

The release run was ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone of commit a3400d9, with an empty build folder and an empty HOME. It
ended with exit status 0 after 10,058 s (2 h 48 min): synthesis, the flow
to GDS (flow-9) and the fix stage (fix-12), then the four whole sign-off
runs one at a time at ``-j 4``, then every own check of both releases.

The layouts are byte for byte those of the earlier runs: flow-9's final
DEF is flow-8's (sha256 62f7d6683e2dc273...), and fix-12's is fix-11's
(0eba5ffe5b349014...). The figures that ``--record`` wrote equal the
committed ones at all four levels, so ``runs/signoff.csv`` is unchanged
and the checkout stayed clean; the hand-off manifests of both layouts name
commit a3400d9.

A first release run from 9dbc0ef was stopped after 30 minutes, in its
first sign-off run, when corner-1 had shown the route check's reading; the
release run above was started afresh from a3400d9.

Sign-off
~~~~~~~~

::

    signoff-15  signoff/neston_iqc_1500.toml      SIGNOFF OPEN neston_iqc_1500 (not signed off): 27 passed; open: ir;
                not applicable: frozen, antenna, rebuilt, levels, faults, record
      figures: synth_cells=90902 cell_area_um2=15880 wire_length_um=7.0649e+05 power_mw=458.19 period_ns=0.666
               setup_slack_ns=0.018225 hold_slack_ns=0.003058
    signoff-16  signoff/neston_iqc.toml           SIGNOFF OPEN neston_iqc (not signed off): 27 passed; open: ir; ...
      figures: power_mw=428.44 period_ns=0.714 setup_slack_ns=0.035225 hold_slack_ns=0.003058
    signoff-17  signoff/neston_iqc_fix_1500.toml  SIGNOFF OPEN neston_iqc_fix_1500 (not signed off): 27 passed; open: frozen, ir; ...
      figures: synth_cells=90979 wire_length_um=7.0693e+05 power_mw=458.19 period_ns=0.666
               setup_slack_ns=0.01738 hold_slack_ns=0.003058
    signoff-18  signoff/neston_iqc_fix.toml       SIGNOFF OPEN neston_iqc_fix (not signed off): 27 passed; open: frozen, ir; ...
      figures: power_mw=428.45 period_ns=0.714 setup_slack_ns=0.034453 hold_slack_ns=0.003058

Each run's figures equal those of the run before it on the same layout
(signoff-14, signoff-11, signoff-12 and signoff-13). What stays open:

- ``ir`` at all four levels, on its ``tool:`` rows, tried again as the
  machine's notes ask: 6.62% VDD and 6.16% VSS at 1.5 GHz, 6.19% and
  5.76% at 1.4 GHz, with the macros counted twice. The own check at each
  grade's figures passed in the same run: 2.68% VDD and 2.84% VSS at
  198.8 mW (1.5 GHz), 2.50% and 2.65% at 185.4 mW (1.4 GHz; 185.5 mW on
  fix-12), on both layouts.
- ``frozen`` at the fix levels: 30 changes on M6 and V5 and 20 on M7 and
  V6, on their pending rows; base layers, pins, pin order, outline and
  clock tree unchanged.

Mutants: 26 of 30 and 19 of 20 at 1.5 GHz (survivors 0, 9, 16, 29;
control 98), 27 of 30 and 19 of 20 at 1.4 GHz, on both layouts. Port
registers within 5.4 ps of the mean clock arrival.

Own checks
~~~~~~~~~~

All passed, each negative test failing as it must. The route check, one
corner a run, on flow-9 at 1.5 GHz: setup +13.6 ps (func, SS), hold
+4.3 ps (func, FF, ``bin_in_data[299]``), the read-data reserve 103.5 ps
and the tap reserve 20.2 ps; at 1.4 GHz setup +31.9 ps, reserves 151.5
and 68.2 ps. On fix-12 at 1.5 GHz: setup +8.6 ps, hold +4.3 ps, the
reserves reported as spent (62.1 and 8.6 ps). The extraction gap against
signoff-15's parasitics: 6.23 ps setup at SS (``bin_in_start``), 2.32 ps
hold at FF and 3.56 ps at SS (6.24, 2.32 and 3.56 ps on fix-12 against
signoff-17's), within 6.5, 2.5 and 4.0 ps. The hand-off views: 19 of 19,
worst bin model arc 0.64 ps (``bin_out_data[294]`` on flow-9,
``bin_out_data[311]`` on fix-12). The M1 check on fix-12: no new M1 wire
(284 new vias down to pins). The fixed netlist is equivalent to the
patched RTL; scan shift passes on all 16 chains and the four-state reset
reads ``STATUS`` 00000002 on fix-12.

After the release run, ``make handoff handoff-test RUN=flow-9`` and ``make
eco-handoff eco-handoff-test RUN=fix-12`` ran again in the same clean
clone, only to name the runs in the manifests (the release run's own
hand-off had written the default name). Both passed, with the views'
checks and their negative tests as in the release run. From the
manifests::

    name            bytes      sha256                                                            commit                                    run
    neston_iqc.gds  161701266  2a487c17ae5ce3710a13b8d99e4f65992259e347e8f1de200996b0205aa93bd7  a3400d935e39f30629007c38b58dab169e18ae99  flow-9
    neston_iqc.gds  161823664  819c2390dd3a07b88641ac6790ad2bf157dacdd1604bf7398768ae751762f2c3  a3400d935e39f30629007c38b58dab169e18ae99  fix-12
