flow-11 to flow-18, l4-5, l4-6, signoff-27 to signoff-32: revision B
=====================================================================

Release 1.6 is revision B of the eight-lane part: release 1.4.1's bad block
count folded into ``rtl/``, and the four-lane part's layout settings taken
over by the eight-lane flow, on release 1.2's outline, pins and feed points.
flow-11 to flow-16, flow-18 and l4-5 were made in the working build at
the commits named in the run table. The release run made flow-17, l4-6
and signoff-29 to signoff-31 from one commit, 8ecf068, and failed on one
own check (see the end of this record).

The fold
--------

``rtl/`` is release 1.5's RTL with ``eco/rtl.patch`` applied, and nothing
else: applying the patch to f76acf1's ``rtl/`` and comparing the result
with revision B's ``rtl/`` gives no difference. Synthesis of the folded
RTL at 666 ps gives release 1.5's patched copy's netlist byte for byte
(sha256 ff232b55...), so no equivalence run is needed between the two RTLs.
The four-lane part now copies ``rtl/`` with its top renamed and no patch.
Its synthesis inputs did not change, its netlist stayed ac84a1d5..., and
l4-5 rebuilt l4-4's final DEF byte for byte (4b75d250...) after each of
the flow changes below, as l4-6 did in the release run.

The bench folds ``eco/bench.patch`` the same way. The difference between
release 1.5's bench with the patch applied and revision B's ``tb/`` is the
one added test step and its comment, and the locked top
``tb/neston_iqc_tb.sv`` is unchanged::

  --- tb/iqc_tests.svh   (release 1.5 with eco/bench.patch)
  +++ tb/iqc_tests.svh   (revision B)
  @@ -382,6 +382,10 @@ task automatic test_resets();
  +  // The resets with a write during them start in each of seven reg_clk
  +  // phases after the wait. A register side that sends transfers it was not
  +  // asked for still has one in flight at some of these resets, and the core
  +  // must not take its old values once it is ready.
  @@ -395,6 +399,7 @@
  +        if (offset < 0) repeat ((offset + 40) % 7) @(negedge reg_clk);

Layouts tried
-------------

Each layout is a fresh placement and route of the folded netlist on the
released floorplan with release 1.4's spare plan. flow-11 took the
four-lane part's settings as they were: the steps after routing one corner
a run, the 15 ps tap reserve and an M3 blockage over each spare output.
Its route check failed one item, the bin inputs' setup at SS: +4.3 ps at
``bin_in_data[300]`` and ``[305]`` against the 6.5 ps floor. Timed one
corner a run, the balancing keeps those inputs' hold buffers (hold at FF
21.1 ps less 1.2 times the buffer's 14.1 ps is under 6.5 ps), and every
cell of their path was SLVT already. Their registers stand about 140 um
south of their pins, behind a ``BUFx3`` driving 25 fF; on flow-11, 151 of
the 322 bin input registers lay more than 30 um from their pin.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - route check at 1.5 GHz (our extraction)
     - connection trial
   * - flow-11
     - the four-lane part's settings
     - FAIL bin inputs' setup +4.3 ps; hold at FF +7.7 ps
     - not run
   * - flow-12
     - threshold step takes the capture register to SLVT under the 6.5 ps floor
     - bin inputs +11.1 ps at ``[300]``, +6.9 at ``[304]``
     - not run
   * - flow-13
     - the same under the 12 ps goal
     - pass: setup +8.6 ps, bin inputs +11.2, hold at FF +6.8
     - FAIL: 359 nets changed on M6 to V6, tap reserve -14.9 ps; then 274 and -3.5 ps with the fix stage keeping other nets on M2 to M5
   * - flow-14
     - tie nets and spare flops' outputs on M2 to M5
     - FAIL bin inputs' setup +4.8 ps at ``[301]`` (-7.8 ps before the threshold step)
     - 197 nets changed, all moved by the router; tap reserve +3.3 ps
   * - flow-15
     - balancing strengthens a ``BUFx3`` on a long wire where setup stays under 0
     - pass: setup +6.8 ps, bin inputs +12.1, hold at FF +7.7
     - 197 nets, +3.3 ps
   * - flow-16
     - half of M2 to M5 kept free over each control cluster and 3 um around
     - pass: setup +10.4 ps, bin inputs +12.0, hold at FF +7.8
     - 187 nets, +8.1 ps

The capture register's SLVT twin gave ``bin_in_data[300]`` 6.9 ps of setup
at SS and took 5.8 ps of its hold at FF (19.8 to 14.0 ps) and 5.8 ps at the
paths the register launches (23.1 to 17.3 ps); the step keeps both at their
floors. On flow-15 the strengthened buffers gave ``bin_in_data[301]`` and
``[304]`` 18.1 and 19.1 ps at SS. The spare nets' layer range kept 452
nets below M6, and the fix stage then had no net with upper wires to
route again. The routing reserve over the clusters lowered the trial's
moved nets only a little, but it left more setup at 1.5 GHz and at the
tapped outputs, and it was kept.

Connection trials
-----------------

The trial wires every pin of the access and framing clusters (448 cells,
1,408 pins, 457 nets, 9 or 10 taps) on a copy of the routed database. On
every layout it connected all pins with no open and no router violation,
and removed both blockages of each used output. What it could not do is
keep M6 and M7: the router moved the upper wires of about 200 held nets to
make way. These trials were run on flow-13's copy to find the cause:

.. list-table::
   :header-rows: 1

   * - fix stage's routing
     - nets changed on M6, M7, V5, V6
     - worst tapped setup
   * - as release 1.4.1 (held nets dont_touch)
     - 359 (50 of the trial's own)
     - -14.9 ps
   * - every other net, and the trial's, kept on M2 to M5
     - 274 (6 of the trial's: tie and scan nets already on M6)
     - -3.5 ps
   * - the same without ``-first_nets``
     - 275
     - -2.9 ps
   * - held nets' wires FIXED
     - 20, with 805 router violations left after four rounds
     - not timed
   * - the trial's nets on M2 to M4 (flow-16's copy)
     - 237
     - +7.2 ps

So the fix stage keeps the second way, which the four-lane part shares.
On l4-4, which keeps its released spare nets, the trial changed 331 nets
(three of them tie nets that l4-4 routed on M6), and its tapped outputs
ended at -5.0 ps at ``in_valid`` at 1.4 GHz, where ``in_block``'s own
tapped net grew by 0.1 um and lost 28.9 ps on paths the router had moved.
These three misses are listed with their reasons in ``eco/trial_pending``.

Mutants
-------

The eight-lane draw's survivors at both grades were 0, 16 and 29 with
control 98, and 9 at 1.5 GHz. Mutant 9 inverts ``ready_seen``'s next value,
so the register side keeps sending configuration transfers that the core
did not ask for. The reset test's resets with a write during them now start
in each of seven ``reg_clk`` phases, and at some of them a transfer is in
flight: the core then takes the old values when its reset ends, and a block
runs with an n that is neither the default nor the value written, which the
reference rejects. The test catches 9 at both grades and at 4 lanes.
``make mutant-proofs`` proves survivor 16 (a coefficient memory's write
enable held at 1) equal to the original with ``scan_en`` low, on the
register-file wrapper with the locked macro and clock-gate models (k-
induction at depth 2, 181 s), and with ``scan_en`` free the base case
finds a memory word that differs. It also proves two framing invariants on
the real bin input, sequencer and reorder: no two takes in consecutive
cycles, and no read due at the first take after a drop (13 s); without the
drop the prover finds a take with a read due. The reorder survivors (0, 29,
25 at 4 lanes, control 98) change which words are allocated, and their
equality also needs the bound of 23 words in use and the link between
words in use and live entries. The miter of mutant 0 and the three lemmas
for that bound did not finish in 600 s each, so those survivors have
neither a proof nor a test.

Candidate sign-off runs
-----------------------

signoff-27 (flow-13, 1.5 GHz) was stopped after 18 checks had passed,
among them ``slack``, ``equiv``, ``lvs`` and ``bench``, when flow-14
started in the same build and would have changed its inputs. signoff-28
(flow-16, 1.5 GHz) passed 14 checks and then ended in errors, because its
output folder was deleted while it ran. Neither has figures in this
record. The release run took their place.

Release run at 8ecf068
----------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of 8ecf068
with an empty build folder and an empty HOME and ended with exit status 2
after 8,971 s (2 h 30 min). flow-17's final DEF is flow-16's byte for byte
(a0ad5c4a...), and l4-6's is l4-4's (4b75d250...). The three whole sign-off
runs ran one at a time at ``-j 4``::

  SIGNOFF OPEN neston_iqc_1500 (not signed off): 26 passed; open: ir;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN neston_iqc (not signed off): 26 passed; open: ir; ...
  SIGNOFF OPEN neston_iqc_l4 (not signed off): 26 passed; open: mutants, ir;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

``lock`` did not apply to the two eight-lane runs: the clone stood in a
folder where the sign-off command found no locked limits to compare with.
They were made reachable there before signoff-31 started, whose ``lock``
passed (0 of 22 locked files missing or changed).
Excerpts of signoff-29 (1.5 GHz)::

  setup/func/SS  0.011651 ns, bin_in_data[317] to u_bin_input.in_data[317]$_DFF_P_/D
  hold/func/FF   0.008341 ns, u_correction.g_unit[2].u_pair.g_side[1].s_q[6]$_DFF_P_/QN
                 to u_correction.g_unit[2].u_pair.g_side[1].s_q[3]$_DFF_P_/SI
  port_skew/func/SS/core_clk  0.0056979 ns (at most 0.0333)
  mutants all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
  mutants control  95 % (at least 70), 19 of 20 caught (1 set aside)
  equiv registers  16675 of 16675 registers' next states proved equal
  power total      459.6 mW on the run test=workload,seed=1, mode func, corner TT
  ir drop/VDD      6.6337 % (at most 3), 46.4 mV at u_estimator.g_acc[3].u_corr.u_macro

signoff-30 (1.4 GHz) has setup +28.7 ps on the same path, hold +8.3 ps,
429.8 mW and the same mutant counts; its drop is 6.20% and 5.82%.
signoff-31 repeats signoff-26 figure for figure (setup +12.4 ps, hold
+8.1 ps, 368.9 mW, mutants 25 of 30 with survivors 0, 16, 24, 25, 29 and
control 98).

Every own check passed with its negative test but one, the extraction gap
of revision B::

  extraction gap over 322 bin inputs: setup_SS 5.83 ps (bin_in_data[312])
    hold_FF 2.51 ps (bin_in_data[82]) hold_SS 4.14 ps (bin_in_data[313])
  pass  setup_SS gap 5.83 ps, margin 6.50 ps
  FAIL  hold_FF gap 2.51 ps, margin 2.50 ps
  FAIL  hold_SS gap 4.14 ps, margin 4.00 ps
  signoff: extraction-gap failed

Hold itself was not short: the worst hold at sign-off was +8.3 ps on a scan
link, and the bin inputs stood at +8.0 ps at FF in our extraction. But
the allowances were release 1.4's measure, and revision B's layout has a
larger gap, so the floors no longer carry the 4 ps to sign-off that they
promise. The own checks' other figures on flow-17: route check setup
+10.4 ps at 666 ps and +29.0 ps at 714 ps, hold at FF +7.8 ps, read-data
reserve +98.7 ps, tap reserve +20.2 ps, spare flops within 7.5 ps of
their anchors; SLVT share 15.4% (16,520 of 107,100 cells), 71.5% final;
own drop 2.71% VDD and 2.83% VSS at 200.2 mW (1.5 GHz figures), 2.53% and
2.64% at 186.8 mW (1.4 GHz); 2,606 hold buffers; the worst bin-port model
arc 0.61 ps off. The worst setup paths by class at 1.5 GHz (``make
path-classes``)::

  class                     in 50   worst  of     start > end
  bin input                    31  +12.05  322   bin_in_data[43] > u_bin_input.in_data[43]$_DFF_P_/D
  bin output                    1  +14.27  354   u_reorder.bin_out_start$_SDFF_PP0_/QN > bin_out_start
  update arithmetic             1  +13.69  7620  u_update.g_slice[7]...recip[1] > ...scaled_re[17]
  accumulator arithmetic       16  +10.37  3571  u_estimator.scale2[0] > u_estimator.g_lane[7]...sum_corr[40]
  macro write                   0  +20.03  2496  u_correction.y_slot[0] > u_reorder.g_out[0]...waddr_in[3]
  clock-gate enable             0  +20.20  125   u_correction.y_valid > ...u_read_gate.u_icg/ENA
  crossing                      0 +232.23  95    u_csr.access_addr[8] > u_cdc_access.wait_coef

The four-lane part's own checks repeat release 1.5's figures; its
connection trial changed 331 nets on the upper layers and left -5.0 ps at
``in_valid``, both listed. ``runs/signoff.csv``, which ``--record`` had
renewed in the clone, was not committed, because the run did not pass as
a whole.

The mend (flow-18)
------------------

At f9769fa the gap allowances became settings of the part. Revision B
takes 3.0 ps at FF and 4.5 ps at SS, rounded up from its measure, and the
balancing's floors follow at 4 ps and 2 ps above them (7.0 and 6.5 ps), so
that the route check's floor at FF again leaves 4 ps at sign-off. The
four-lane part keeps 2.5 and 4.0 ps, which its gap of 2.06 and 3.89 ps
fits, and l4-4 rebuilt byte for byte. flow-18 (final DEF 69af2462...)
passed the route check at both grades, with setup +10.4 ps at 666 ps,
the bin inputs' hold at FF +7.9 ps against 7.0 and at SS +29.1 ps against
4.5, and its connection trial is as flow-17's. signoff-32, a whole sign-off
run of flow-18 at 1.5 GHz without ``--record``, passed 27 checks with
``ir`` open; ``record`` failed only because ``runs/signoff.csv`` still
holds release 1.4's figures::

  SIGNOFF FAIL neston_iqc_1500 (not signed off): 27 passed; failed: record; open: ir
  record excepted_endpoints  51942, recorded as 51918 (within 0.02)
  setup/func/SS  0.008518 ns (at least 0), bin_in_data[161] to u_bin_input.in_data[161]$_DFF_P_/D
  hold/func/FF   0.00791 ns (at least 0), u_bin_input.in_data[310]$_DFF_P_/QN
                 to u_bin_input.in_data[311]$_DFF_P_/SI

The extraction gap of flow-18 against it passes the new allowances::

  extraction gap over 322 bin inputs: setup_SS 5.83 ps (bin_in_data[312])
    hold_FF 2.61 ps (bin_in_data[82]) hold_SS 4.15 ps (bin_in_data[313])
  pass  hold_FF gap 2.61 ps, margin 3.00 ps
  pass  hold_SS gap 4.15 ps, margin 4.50 ps

The README's pictures are drawn from flow-18's DEFs. The release run is to
be repeated on flow-18 at one commit.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (flow-9)
     - release 1.4.1 (fix-12)
     - revision B (flow-17)
   * - cells synthesized, placed
     - 90,902, 105,827
     - 90,979 (patched copy), 105,827
     - 90,979, 107,100
   * - utilization, floorplan and final
     - 62%, 71.2%
     - as release 1.4
     - 62%, 71.5%
   * - SLVT share
     - 12.9%
     - 12.9%
     - 15.4%
   * - TT workload power, 1.5 and 1.4 GHz
     - 458.2, 428.4 mW
     - 458.2, 428.4 mW
     - 459.6, 429.8 mW
   * - setup at sign-off, 1.5 and 1.4 GHz
     - +18.2, +35.2 ps
     - +17.4, +34.5 ps
     - +11.7, +28.7 ps
   * - hold at sign-off
     - +3.1 ps
     - +3.1 ps
     - +8.3 ps
   * - hold buffers
     - 3,177
     - 3,177
     - 2,606
   * - extraction gap at the bin inputs (setup SS, hold FF, hold SS)
     - 6.23, 2.32, 3.56 ps
     - as release 1.4
     - 5.83, 2.51, 4.14 ps
   * - mutants, 1.5 GHz (all, control)
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - upper masks changed by the count
     - none (no count)
     - M6, M7, V5, V6 in places
     - none (the count is in the base)

Unchecked: flow-18 has had no sign-off run at 1.4 GHz and none of its own
checks but the route check, the connection trial and the extraction gap,
and the release run is to be repeated.
