flow-10, fix-13, l4-4, signoff-22 to signoff-26: the release run of release 1.5
================================================================================

The release run of release 1.5 was ``make signoff SIGNOFF_FLAGS=--record``
in a clean clone of commit f76acf1, with an empty build folder and an
empty HOME. It ended with exit status 0 after 13,848 s
(3 h 51 min): synthesis, the eight-lane flow to GDS (flow-10) and the fix
stage on it (fix-13), the four-lane part's synthesis and flow to GDS
(l4-4), then the five whole sign-off runs one at a time at ``-j 4``
(signoff-22 to signoff-26), then every own check of the three layouts
with its negative test.

Layouts
-------

The three layouts are byte for byte those of the earlier runs. Their
final DEFs:

.. list-table::
   :header-rows: 1

   * - run
     - same as
     - final DEF sha256
     - built in
   * - flow-10
     - flow-9 (and flow-8)
     - 62f7d6683e2dc273b1482669eb76c8db292f73272558d7b086b0c9254eb7ccca
     - 6 min (synthesis at 05:08:46 to the final GDS at 05:14:41)
   * - fix-13
     - fix-12 (and fix-11)
     - 0eba5ffe5b349014ba006dc1a78d1d57ba36594acc8967c125f68ebea4f7904b
     - under a minute, after flow-10
   * - l4-4
     - l4-3
     - 4b75d250ee871672683ab6e5dd641adf138966a77138a06c667a417c85201472
     - 4 min 20 s (synthesis at 05:15:48 to the final GDS at 05:20:09)

So every layout figure of flow-9, fix-12 and l4-3 stands for these runs.
The GDS files differ from earlier builds only in the header's date.

Sign-off
--------

::

    signoff-22  signoff/neston_iqc_1500.toml      SIGNOFF OPEN neston_iqc_1500 (not signed off): 27 passed; open: ir;
                not applicable: frozen, antenna, rebuilt, levels, faults, record
      figures: synth_cells=90902 cell_area_um2=15880 wire_length_um=7.0649e+05 power_mw=458.19 period_ns=0.666
               setup_slack_ns=0.018225 hold_slack_ns=0.003058
    signoff-23  signoff/neston_iqc.toml           SIGNOFF OPEN neston_iqc (not signed off): 27 passed; open: ir; ...
      figures: power_mw=428.44 period_ns=0.714 setup_slack_ns=0.035225 hold_slack_ns=0.003058
    signoff-24  signoff/neston_iqc_fix_1500.toml  SIGNOFF OPEN neston_iqc_fix_1500 (not signed off): 27 passed; open: frozen, ir; ...
      figures: synth_cells=90979 wire_length_um=7.0693e+05 power_mw=458.19 period_ns=0.666
               setup_slack_ns=0.01738 hold_slack_ns=0.003058
    signoff-25  signoff/neston_iqc_fix.toml       SIGNOFF OPEN neston_iqc_fix (not signed off): 27 passed; open: frozen, ir; ...
      figures: power_mw=428.45 period_ns=0.714 setup_slack_ns=0.034453 hold_slack_ns=0.003058
    signoff-26  signoff/neston_iqc_l4.toml        SIGNOFF OPEN neston_iqc_l4 (not signed off): 26 passed; open: mutants, ir; ...
      figures: synth_cells=74888 die_area_um2=25619 core_area_um2=24919 cell_area_um2=13812 wire_length_um=6.8308e+05
               power_mw=368.92 period_ns=0.714 setup_slack_ns=0.012362 hold_slack_ns=0.008075
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The eight-lane runs took 38 to 40 minutes each and signoff-26 33 minutes.
The figures that ``--record`` wrote equal the committed ones at all five
levels, so ``runs/signoff.csv`` did not change and the checkout stayed
clean. Each eight-lane run's figures equal those of release 1.4's release
run on the same layout (signoff-15 to signoff-18), and signoff-26's equal
signoff-20's and signoff-21's on l4-3. Mutants at the eight-lane levels
are as before: 26 of 30 and 19 of 20 at 1.5 GHz (survivors 0, 9, 16 and
29; control 98), 27 of 30 and 19 of 20 at 1.4 GHz, on both layouts.
Coverage is 100% of lines and branches, and the bench passes 16 of 16
items at every level.

What stays open:

- ``ir`` at all five levels, on its ``tool:`` rows, tried again as the
  machine's notes ask, with the same reading: the command adds
  ``power.macro_mw`` to the register files' Liberty power, which already
  carries their workload power. 6.62% VDD and 6.16% VSS at 1.5 GHz, 6.19%
  and 5.76% at 1.4 GHz on the eight-lane layouts; 5.80% and 5.58% at 368.9
  mW on l4-4. The own check at each level's figures passed in the same run
  (below).
- ``frozen`` at the two fix levels: the upper masks M6, M7, V5 and V6,
  changed in a few places, on their pending rows.
- ``mutants`` at the four-lane level, 25 of 30 against a bar of 26 and 19
  of 20 in control logic, with the same survivors as signoff-20 (0, 16,
  24, 25 and 29; control 98), on its pending row.

Own checks
----------

All passed, each negative test failing as it must; they took 30 minutes
after signoff-26. On the eight-lane layouts their figures are those of
release 1.4's release run: the route check, one corner a run, on flow-10
at 1.5 GHz reads setup +13.6 ps (func, SS), hold +4.3 ps (func, FF,
``bin_in_data[299]``), the read-data reserve 103.5 ps and the tap reserve
20.2 ps, the spare flops within 7.7 ps of their anchors' clock; the own
drop, the extraction gap, the M1 check on fix-13 (no new M1 wire, 284 new
vias down to pins), both equivalences, scan shift on all 16 chains and
the four-state reset pass as there.

On l4-4 (``make l4-own-checks`` with signoff-26's power and parasitics):

::

    pass  feed_VDD           20 points (20 asked) on 4 lines at 4.58 44.58 84.58 124.58 um, lines outside the core: none, points off their straps: none
    pass  feed_VSS           20 points (20 asked) on 4 lines at 7.91 47.91 87.91 127.91 um, lines outside the core: none, points off their straps: none
    pass  slack setup/func/SS    worst 9.9 ps, total 0.0 ps
    pass  bin_input_setup/SS     worst 12.6 ps at bin_in_data[118] (at least 6.5)
    pass  setup_reserve/SS       worst 105.6 ps at u_cdc_access.access_rdata\[12\]$_DFFE_PP_/D over 64 pins (at least 80.0)
    pass  tap_reserve/SS         worst 20.3 ps at u_bin_input.in_start$_SDFF_PP0_/QN over 29 pins (at least 15.0)
    pass  spare_clock/SS         144 spare flops, worst -12.1 ps from their anchors' mean at spare_coefctl3_flop_6 (coefctl, core_clk) (within 30.0)
    pass  slack hold/func/FF     worst 6.7 ps, total 0.0 ps
    pass  bin_input_hold/FF      worst 6.7 ps at bin_in_data[119] (at least 2.5)
    pass  slvt_share             11.2% (at most 35), 10197 of 91059 cells
    pass  utilization            74.8% (cells 13812 um2, macros 4818 um2, core 24919 um2)
    pass  grid_tracks            M6 14.4% (at most 15), M7 22.9% (at most 25)
    pass  spare_blockages              1512 of 1512 gate outputs under M2, 1512 of them under M3 too
    pass  power              172.7 mW: 84.7 mW of standard cells, 88.0 mW of macros
    pass  drop_VDD           19.5 mV, 2.79% of 0.7 V (at most 3.0%), worst clkbuf_leaf_3_core_clk at (50.65, 79.65) um, 20 feed points
    pass  drop_VSS           18.7 mV, 2.68% of 0.7 V (at most 3.0%), worst clkbuf_leaf_171_core_clk at (28.89, 77.76) um, 20 feed points
    extraction gap over 322 bin inputs: setup_SS 3.97 ps (bin_in_data[158]) hold_FF 2.06 ps (bin_in_data[286]) hold_SS 3.89 ps (bin_in_data[286])
    hold_links: 4503 hold buffers and 15369 scan links

The final netlist is equivalent to the RTL at 4 lanes; scan shift passes
on all 16 chains, the four-state reset passes and its cut copy fails; the
hand-off views pass the view check with the worst model arc 0.59 ps at
the bin ports (``bin_out_data[254]``, SS) and 1.12 ps at the register port
(``csr_addr[8]``), and the negative test fails all its spoiled cases.
These are l4-3's figures.

Hand-off
--------

After the release run, ``make PART=l4 handoff handoff-test RUN=l4-4``,
``make handoff handoff-test RUN=flow-10`` and ``make eco-handoff
eco-handoff-test RUN=fix-13`` ran in the same clean clone, side by side,
only to name the runs in the manifests (the release run's own hand-off
had written the default name). All three passed, with the views' checks
and their negative tests as in the release run, and the checkout stayed
clean. From the manifests::

    name               bytes      sha256                                                            commit                                    run
    neston_iqc_l4.gds  141989574  88d6138571cb1c9d7cd9d35dc44ff401809f08c98fcec28e33a8441bc6d5edfd  f76acf1d528ec77bb9da73f524cb5ab0371908b8  l4-4
    neston_iqc_l4.lef     384921  5ecfd9dbdaa0b7e96d11f97cef5b4b76b0563eb7723e56eede55f3731ede78c7  f76acf1d528ec77bb9da73f524cb5ab0371908b8  l4-4
    neston_iqc_l4.v     20655447  797e073a92657aa9d3e150148b36dadbcd9cc4c54110aa0aef130a7411c2d8cb  f76acf1d528ec77bb9da73f524cb5ab0371908b8  l4-4
    neston_iqc.gds     161701266  21b89f6fe3103473d9a2c77fefa1725e480581f471da90973fc41173fa571b9d  f76acf1d528ec77bb9da73f524cb5ab0371908b8  flow-10
    neston_iqc.gds     161823664  fa5914e8dd6ab644e144247f41435f3c3347159f5da1e128ca08969c87c46bc2  f76acf1d528ec77bb9da73f524cb5ab0371908b8  fix-13

The four-lane part's manifest lists 17 views: GDS, LEF, netlist, func and
shift constraints at 1.4 GHz, func and shift models and parasitics at SS,
TT and FF, the stack derivation with its check, and the spare list. The
GDS hashes differ from earlier builds of the same layouts only through
the date in the GDS header.

CI
--

``.ci/run`` passed in a fresh clone of 988f477 (the record's first
commit, whose scripts are f76acf1's) with an empty HOME in 1,680 s
(28 min). It names no folder outside the repository.
