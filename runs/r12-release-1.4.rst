spare-1, spare-2, flow-8, signoff-10, signoff-11 and signoff-14: release 1.4, spare cells
=========================================================================================

Release 1.4 puts spare cells into the base layers of the block, with
release 1.3's RTL, constraints, outline, pins, pin order, feed points, 42
macros and both speed grades. The plan is in the neston-iqc floorplan
(Spare cells), its review in the neston-iqc design review (P1 to P4, R1 to
R10). Two trial layouts (spare-1 and spare-2) led to the candidate, flow-8,
built from commit c210d56 in the working checkout; the commits after it up
to f78dc1d change checks and documents only, and the floors file's
comments (f78dc1d), which the route stage's key reads, so a build there
runs the route stage again. Its whole sign-off ran at 1.5 GHz (signoff-10,
and signoff-14 with ``--record``) and 1.4 GHz (signoff-11), one at a time,
from the working checkout. The
release run of ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout was not made (see What was not done).

The layout
----------

flow-8's final DEF has sha256 62f7d6683e2dc273... (the first 16 hex
digits; the run table gives the file).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (flow-7)
     - release 1.4 (flow-8)
   * - placed cells
     - 103,373
     - 105,827
   * - spare cells, ties
     - none
     - 1,792 (256 flops, 1,536 gates), 196 ``TIELOx1``
   * - spare area (from the cell widths)
     - none
     - 162 um2 in control clusters, 94 um2 in the grid, 9 um2 of ties
       (0.9% of the core)
   * - utilization, floorplan and final
     - 62%, 70.2%
     - 62%, 71.2%
   * - SLVT share
     - 14.0%
     - 12.9%
   * - hold buffers
     - 2,325
     - 3,177
   * - setup at SS, 1.5 / 1.4 GHz (route check, our extraction)
     - +12.1 / +29.1 ps
     - +12.1 / +29.1 ps
   * - hold at FF
     - +6.6 ps
     - +8.1 ps
   * - scan chains
     - 15 x 1,096, 76
     - 15 x 1,112, 92
   * - bin inputs with a hold buffer between pin and port buffer
     - 201
     - 0
   * - worst bin-port arc of the timing models against the block
     - 2.82 ps
     - 0.64 ps (``bin_out_data[294]``, SS)

The spares count 1,792 of 105,827 placed cells (1.7%). The hold buffers
rose by 852; where they went was not analysed.

Path classes at 1.5 GHz (``make path-classes``, flow-8, setup at SS): bin
inputs +12.12 ps (``bin_in_data[317]``), accumulator arithmetic +13.63,
update arithmetic +15.41, access transfer read data +103.51
(``access_rdata[20]``), reset +62.36; no class fails.

The trials
----------

spare-1 (the first layout with spares) placed 1,764 spares: the grid's
first column stood east of the reorder macros, and two points in the
coefficient channel found no site. Its first detailed route had left 1,699
violations, 1,517 of them shorts between tie wires and the M2 blockages,
which then covered each output pin's bounding box and with it the gates'
inputs; each blockage now covers the output's flattest M1 shape alone, and
the route closed with none. Its route check failed two items:
``bin_input_hold/FF`` (+0.9 ps at ``bin_in_data[4]``, whose balancing could
not add a buffer because 22 ps of setup would go below its floor of 5 ps,
although the threshold step after it gives setup back) and
``bin_input_port_net``, whose rule took ``bin_in_start`` and
``bin_in_valid``'s port buffers, rebuilt by timing repair, for others.

spare-2 moved the grid's first column into the west strip (48 clusters,
1,792 spares), let the balancing take setup to 0 ps before the threshold
step, and named hold buffers in the pin-net rule. Every route check item
passed at both grades. Its sign-off at 1.5 GHz failed ``parasitics`` on
196 nets: each tie net had its tie cell's name, and sign-off's reader of
the SPEF took the one for the other. It was stopped there (slack had
passed, 36 of 36).

flow-8 names tie nets ``spare_<cluster>_low_<n>``, and the floorplan check
now fails any net with a cell's name. Its timing is spare-2's.

The reserve and the gap
-----------------------

The route check on flow-8::

    pass  setup_reserve/SS       worst 103.5 ps at u_cdc_access.access_rdata\[20\]$_DFFE_PP_/D over 64 pins (at least 80.0)
    pass  tap_reserve/SS         worst 20.2 ps at u_bin_input.in_block$_SDFFE_PP0P_/QN over 29 pins (at least 10.0)
    pass  bin_input_setup/SS     worst 12.1 ps at bin_in_data[317] (at least 6.0)
    pass  bin_input_hold/FF      worst 8.1 ps at bin_in_data[299] (at least 2.5)
    pass  bin_input_hold/SS      worst 17.0 ps at bin_in_data[315] (at least 3.5)
    pass  bin_input_port_net     0 bin inputs with more than their port buffer on the pin's net

At 1.4 GHz the reserves read 151.5 and 68.2 ps. 2,873 cells in the
reserved cones kept their threshold.

The gap between our extraction and sign-off's parasitics at the bin inputs
was measured input by input (``make extraction-gap``): on flow-7 against
signoff-8, up to 5.67 ps setup at SS (``bin_in_data[178]``), 2.10 ps hold
at FF and 3.11 ps at SS; on flow-8 against signoff-10, 6.23 ps
(``bin_in_start``), 2.32 and 3.56 ps. The check failed on flow-8 against
the allowances first derived from flow-7 (6.0 and 3.5 ps). The allowances
now round up the larger of both (6.5, 2.5 and 4.0 ps, in
``flow/bin_input_gaps.tcl``), and the route check holds the bin inputs to
them; the balancing's floors (6.5 ps at FF, 6.0 at SS, setup goal 12 ps)
stay above them. Setting the platform's cut resistances before our
extraction did not change a single figure of the gap, so the gap is in
the two extractors, not in the vias.

Sign-off
--------

signoff-10 ran ``signoff run signoff/neston_iqc_1500.toml -j 4`` on
flow-8 from the working checkout (c210d56 with documents changed), in
45 minutes beside other runs::

    SIGNOFF FAIL neston_iqc_1500 (not signed off): 27 passed; failed: record; open: ir;
      not applicable: frozen, antenna, rebuilt, levels, faults
    figures: synth_cells=90902 cell_area_um2=15880 wire_length_um=7.0649e+05 power_mw=458.19
      period_ns=0.666 setup_slack_ns=0.018225 hold_slack_ns=0.003058 timed_endpoints=89418
      exceptions=11 excepted_endpoints=51918

``record`` compares the figures with ``runs/signoff.csv``, which held
release 1.3's, and failed one item: ``excepted_endpoints: 51918, recorded
as 51150 (within 0.02)``; the spare flops add endpoints. Every check of the
design passed. Setup is
+18.2 ps (``bin_in_data[271]``, func, SS), hold +3.1 ps
(``bin_in_data[299]``, func, FF), where our route check reads +8.1 ps: of
the 5.0 ps, the parasitics' gap measured there accounts for 2.3 ps (the
rest came from timing both corners in one run: the release run's record,
corner-1). Port
registers stand within 5.4 ps of the mean clock; mutants 26 of 30 (the
survivors of release 1.3: 0, 9, 16, 29) and control 19 of 20 (98);
coverage 100%; TT workload power 458.2 mW (macros 354.0 mW); the drop, as
the command judges it, 6.62% VDD and 6.16% VSS (its ``tool:`` row).

signoff-11 ran ``signoff run signoff/neston_iqc.toml -j 4 --record`` on
the same layout, after signoff-10, in 46 minutes::

    SIGNOFF OPEN neston_iqc (not signed off): 27 passed; open: ir; not applicable: frozen,
      antenna, rebuilt, levels, faults, record
    figures: synth_cells=90902 cell_area_um2=15880 wire_length_um=7.0649e+05 power_mw=428.44
      period_ns=0.714 setup_slack_ns=0.035225 hold_slack_ns=0.003058 timed_endpoints=89418
      exceptions=11 excepted_endpoints=51918

Setup +35.2 ps, hold +3.1 ps at the same endpoints as at 1.5 GHz; mutants
27 of 30 and 19 of 20; port registers within 5.2 ps; TT power 428.4 mW;
the drop as the command judges it 6.19% VDD and 5.76% VSS. It wrote the
1.4 GHz level's figures into ``runs/signoff.csv``. A partial run at 1.5 GHz
(``--only exceptions --record``) then renewed that level's figures of the
exceptions check; its other recorded figures are still release 1.3's and
lie within 2% of flow-8's.

signoff-14 ran ``signoff run signoff/neston_iqc_1500.toml -j 4 --record``
on flow-8 once more, after the fix's runs, in 36 minutes::

    SIGNOFF OPEN neston_iqc_1500 (not signed off): 27 passed; open: ir; not applicable: frozen,
      antenna, rebuilt, levels, faults, record

Its figures are signoff-10's to the last digit, and it wrote the 1.5 GHz
level's figures into ``runs/signoff.csv``.

The own drop (``make check-drop``, on flow-8, with each run's power table)
at the 1.5 GHz figures (2.15 and 3.22 mW a macro): 2.68% VDD, 2.84% VSS at
198.8 mW; at the requirements' (2.0 and 3.0 mW): 2.50% VDD, 2.65% VSS at
185.4 mW. The macro power table at 1.5 GHz gives 354.0 mW of register
files with ``macro_mw`` and 458.2 mW of workload power, as signoff-10.

Own checks
----------

On flow-8, each from the working checkout: the floorplan and scan check
with the spare items (all 20 pass: 1,792 spares in 20 control and 48 grid
clusters, 3,648 inputs on 196 ties, 256 spare flops on ungated leaves, 16
on ``reg_clk``, every one on a chain, 1,536 outputs under M2, no net with a
cell's name) and its negative test (a spare removed, a flop off its chain,
a foreign tie, a gated clock, an open blockage, each failing its item); the
route check at both grades in func and shift and its negative test (floors
and reserves short, and a hold buffer at ``bin_in_data[0]``'s pin);
pins, outline and feed points against release 1.2; the GDS layers; the
final check (SLVT 12.9%, M6 14.6%, M7 22.3%); scan shift through all 16
chains (each returns its input true); the four-state reset (``STATUS``
reads 0x00000002); the hold-link census; path classes at both grades; the
hand-off views (every model arc within 0.64 ps at the bin ports,
0.40 ps at the register port, 0.55 ps at the scan ports); ``scan_en``
arrival; the gap check and its negative test; ``make equiv`` ran on the
fixed layout only (release 1.4.1's record).

What was not done
-----------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout at one
commit, which builds both releases and runs the four sign-off runs and
every own check, was not run: the four whole sign-off runs alone take
about three hours one after another, and the session left no room for them
twice. The sign-off runs here ran one at a time from the working checkout
on the layout that its commit builds.
