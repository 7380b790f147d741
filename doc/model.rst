neston-iqc reference model
==========================

The reference model (``model/iqc_model.py``) is a bit-exact description of
``neston_iqc`` in plain Python. It takes the bin input of every core cycle and
a list of register operations, and returns the bin output of every cycle and
the data of every register read. Inside, it frames the input into slice
blocks and runs each block whole, in order, with the register writes applied
at their cycle. That is exact because everything that can change during
traffic (``enable``, n, s, ``freeze`` and the coefficient bank) is taken at a
block boundary. The model writes the testbench's vectors and carries the
model checks below.

What it covers
--------------

The model follows the specification for the bin order and pairing, framing
errors, correction with rounding and saturation, ``enable`` per block, the
estimator at ``EST_LANES`` = 1, 2, 4 and 8 (scaling, first-measurement
writes, lane rotation), the update engine (smoothing, normalization, dither,
step store, write to the bank opposite the read, the swap before block
n + 2), the dropped updates, ``freeze``, register clamping, the 48-cycle
latency and the ``COEF``, ``ACCUM``, ``STATUS`` and configuration read data.

``Registers`` applies the step rule at the smallest legal window of its
lane count (n = 0 at 8 lanes, 1 at 4, 2 at 2 and 3 at 1 lane). After
every write that leaves that window with s = 0, s becomes 1, which is
what the register port does on a ``STEP`` write and on a ``WINDOW``
write. At 8 lanes this is the rule of earlier releases, so the vectors,
all made before the change, come out the same.

The core counts every update that swaps, modulo 65,536, at the block n + 1
that swaps it, and ``Core.reset`` clears the count with the rest of the
core. A ``STATUS`` read returns it in bits [31:16], as in release 1.2, and
that is the default. The committed vectors belong to release 1.1 and stay
frozen with its testbench, so the generator runs the model with
``status_count`` off, which gives release 1.1's ``STATUS`` without the
count, and ``test_vectors`` checks them the same way. With the count on,
the ``STATUS`` reads of the ``traffic`` vectors would give 0x00200003 and
0x00200002 (32 swaps), and that of ``readback`` 0x00040002.

It leaves out the following, and the vectors are arranged around it:

* Register writes act in the cycle they are issued. In the hardware they take
  some tens of core cycles to cross, so the vectors put every write after
  cycle 0 in an idle gap, at least 300 cycles before the next block.
* Reads return the settled state. The vectors read only in the idle tail,
  with no update pending.
* Accumulator words that a bad block may have touched read back undefined in
  the specification. The model marks them unknown until the next
  first-measurement write, and the generator refuses to read them.
* Resets after the start, the crossings and readback under traffic are not
  modelled. A core reset can be applied between two runs on the same core
  (``Core.reset``), which the update count checks use. Where a ``STATUS``
  read falls against a swap (in its cycle, or while the answer crosses
  back) is not modelled either.

``model/iqc_fast.py`` is the same loop for back-to-back good blocks at any
lane count, vectorized with numpy so that long convergence runs take
minutes. It sums each bin only over the blocks of the window whose lane
turn measures its unit. A check compares it bit for bit with the reference
model at 8, 4, 2 and 1 lanes. It takes s as the core holds it, so it can
also run a setting that the registers refuse, such as (1, 0) at 4 lanes.

Running
-------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
     - time
   * - ``python3 model/gen_vectors.py`` (``make vectors``)
     - writes ``tests/cases/vectors/`` and prints a summary of each scenario
     - 2 s
   * - ``python3 model/test_model.py``
     - model checks, with exit status 1 if any fails
     - 14 to 20 s
   * - ``python3 model/test_model.py --long``
     - long convergence runs, printed as a table
     - 8 min

The time of the checks is the total that ``test_model.py`` prints at the
end. It came to 14 to 20 s on a 15-core machine, depending on its load.

The model needs Python 3 only. The fast path, the statistics and so the
checks also need numpy, and a check that cannot import it fails.

Vectors
-------

Each scenario has three files of hex words, one a line, readable by
``$readmemh``, each starting with a ``//`` line that names the generator.
Cycle 0 is the first cycle after the core is ready and the cycle-0 writes are
in place.

.. list-table::
   :header-rows: 1

   * - file
     - line i
   * - ``NAME.stim``
     - input of core cycle i, 82 digits: {6'b0, ``bin_in_start``,
       ``bin_in_valid``, ``bin_in_data[319:0]``}
   * - ``NAME.expect``
     - output of core cycle i, 90 digits: {6'b0, ``bin_out_start``,
       ``bin_out_valid``, ``bin_out_data[351:0]``}, data 0 when not valid.
       The file has 48 lines more than the stimulus.
   * - ``NAME.cmd``
     - register operation, 21 digits: {cycle[31:0], op[3:0], addr[15:0],
       data[31:0]}, sorted by cycle

The operations are 1 (write ``addr`` := ``data`` when the stimulus reaches
``cycle``, without waiting), 2 (read ``addr`` then and compare with
``data``) and 0 (end, ``data`` = number of stimulus cycles). Writes at cycle 0
are made before the stimulus starts. Several operations can share a cycle
and are done in file order. In the idle cycles the stimulus carries random
data, and in places ``bin_in_valid`` without ``bin_in_start`` or the reverse,
which the block must ignore.

.. list-table::
   :header-rows: 1

   * - scenario
     - ``EST_LANES``
     - cycles
     - content
   * - ``workload``
     - 8
     - 4,900
     - n = 0, s = 1, 150 back-to-back blocks, flat image 0.05 + 0.03j, bins
       of 64 LSB rms. Every block closes a window and about 220 of the 256
       coefficient words change from each block to the next. No output
       saturates.
   * - ``traffic``
     - 8
     - 8,013
     - n = 1, s = 2, then n = 2. Idle gaps of 1 to 100 cycles and one of
       700, stray valid and start cycles, 21 framing errors (valid low at 10
       different beats, early starts at 7, start without valid at 2), block
       n + 1 bad (dropped) and after a 700-cycle gap (applied), ``enable``
       cleared before block n + 1, a window whose last block is bad, and a
       ``freeze`` period written just after a window closed. Bins 40 and 41
       are zero (P = 0), bin 60 is nearly zero (clamped steps), and bins 100
       to 107 carry a large image, so the coefficients reach their limits
       and, with large bins in the ``freeze`` period, 8 output values
       saturate, as the generator's summary counts them.
       The tail reads ``STATUS``, a few ``COEF`` words, clears
       ``frame_error`` and reads ``STATUS`` again.
   * - ``readback``
     - 8
     - 854
     - n = 2, s = 2, four windows and one more block, then reads of all 256
       ``COEF`` words, 192 ``ACCUM`` words, the configuration, unlisted
       addresses, and writes that test the clamping.
   * - ``lanes4``
     - 4
     - 1,638
     - n = 1, then n = 2, with errors in the first and the last block of a
       window, gaps, and ``ACCUM`` and ``COEF`` reads in the tail
   * - ``lanes1``
     - 1
     - 3,718
     - n = 3, then n = 4, as ``lanes4``

The testbench cannot set ``EST_LANES``, so the two lane scenarios are run
with the parameter set by the project's own script. Their names end with the
lane count, and their tails read ``PARAM``.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - what it shows
   * - ``test_correction_example``
     - the specification's example (193, -115) and both saturation limits
   * - ``test_bin_order``, ``test_latency_and_framing``
     - slot-to-bin map, output 48 cycles after input, bad blocks removed,
       stray valid and start ignored, ``frame_error`` set
   * - ``test_window_sums``, ``test_window_sum_bias``
     - window sums equal the rounded sums and stay within 2^(n-1) of the
       exact sums. At n = 10 rounding leaves less than one unit of bias per
       window sum (from ties, which round up), where truncation leaves -511,
       which would offset the coefficients by -4 LSB.
   * - ``test_lanes``, ``test_lanes_after_bad_block``
     - at 1, 2 and 4 lanes each unit sums exactly its own blocks of the
       window, a new window never adds onto the last, and a bad block
       restarts the rotation
   * - ``test_lanes_schedule``
     - at 4 lanes units 0 to 3 are measured in the even blocks of a window
       and units 4 to 7 in the odd ones: with n = 1 and n = 2, zero bins in
       the odd blocks leave exactly units 4 to 7 with zero sums, and zero
       bins in the even blocks units 0 to 3
   * - ``test_step_rule``
     - at 8, 4, 2 and 1 lanes a write of 0 to ``STEP`` at the smallest n
       stores 1, a ``WINDOW`` write that stores the smallest n (also from a
       write of 0) raises s = 0 to 1, and one window longer s = 0 is kept,
       also across a ``CTRL`` write
   * - ``test_smoothing``
     - the slot and unit smoothing equals a direct [1 6 1] filter over the
       16 bins of each beat
   * - ``test_reciprocal``, ``test_dither``, ``test_step``
     - the table runs from 256 to 130 within 3.5% of 1/P, the generator has
       the full period of 65,535, and a step worked by hand comes out with
       its clamp and dither bits
   * - ``test_one_block_windows``
     - with n = 0 back to back, block n + 2 uses the update of block n in
       every slot, 29 to 31 included, and its output shows it
   * - ``test_dropped_updates``, ``test_long_gap``
     - no swap after a bad or disabled block n + 1 or a bad last block, the
       seed still steps, ``freeze`` stops the writes but not an update
       latched before it, and an update survives a gap of 5,000 cycles
   * - ``test_update_count_reset``
     - ``STATUS`` reads 0x00000002 after reset; after a core reset with an
       update pending, the count is 0 and the first block swaps nothing
   * - ``test_update_count_per_swap``
     - one count for each swap at n = 0 and n = 2, none at a window close
       before its block n + 1, a write to ``STATUS`` leaves [31:16], and
       release 1.1's ``STATUS`` has no count
   * - ``test_update_count_freeze``, ``test_update_count_enable``,
       ``test_update_count_dropped``
     - windows that close with ``freeze`` set, updates dropped by a
       disabled or bad block n + 1 and a bad last block add nothing, while
       an update latched before ``freeze`` was set, or swapped before
       ``enable`` was cleared, counts once
   * - ``test_update_count_wrap``
     - 65,534, 65,535, 0, 1 over three swaps. The check sets the count to
       65,534 in the model instead of running 65,534 swaps.
   * - ``test_fast_path``
     - the vectorized loop equals the reference model bit for bit, at 8, 4,
       2 and 1 lanes
   * - ``test_convergence_flat``, ``test_convergence_point``,
       ``test_convergence_lanes4``
     - the levels and the convergence point of the next section, in
       shorter runs, at 8 and at 4 lanes
   * - ``test_smallest_window_loop``
     - at 4 lanes and n = 1, with an image of 0.3 + 0.2j, the mean error
       of units 0 to 3 swings with a period of 6 windows at s = 0 and
       settles at s = 1, while units 4 to 7 settle at both (see
       Convergence)
   * - ``test_vectors``
     - the committed vectors are what the model gives now with release
       1.1's ``STATUS``, in the format above, below 6 MB in all

Convergence
-----------

The runs below use random complex Gaussian bins of 64 LSB rms in I and Q, a
flat image b_p = b_m = 0.05 + 0.03j (7.5 LSB) unless stated, and start from
zero coefficients. The residual is the rms of e = b + w over all 512
coefficients, in coefficient LSBs (1/128). The figure at a point of the run
is the mean power over the last eighth of the run up to that point. They
were made with ``python3 model/test_model.py --long``.

.. list-table::
   :header-rows: 1

   * - (n, s)
     - windows
     - at 1/32 (LSB)
     - at 1/4
     - at 1/2
     - last quarter
     - first above 64 LSB
   * - (10, 4)
     - 6,000
     - 1.35
     - 1.25
     - 1.37
     - 1.24 (-40.3 dB)
     - never
   * - (6, 4)
     - 40,000
     - 2.63
     - 2.49
     - 2.48
     - 2.41 (-34.5 dB)
     - never
   * - (4, 6)
     - 20,000
     - 3.45
     - 3.17
     - 3.40
     - 3.81 (-30.5 dB)
     - never
   * - (5, 1)
     - 20,000
     - 5.60
     - 5.65
     - 5.65
     - 5.63 (-27.1 dB)
     - never
   * - (0, 1)
     - 20,000
     - 70.82
     - 69.64
     - 69.93
     - 69.14 (-5.3 dB)
     - block 28
   * - (10, 4), b_m = -b_p
     - 1,000
     - 7.54
     - 7.56
     - 7.55
     - 7.55 (-24.6 dB)
     - never
   * - (1, 1) at 4 lanes
     - 20,000
     - 66.21
     - 67.29
     - 66.49
     - 67.58 (-5.5 dB)
     - window 31
   * - (5, 1) at 4 lanes
     - 20,000
     - 7.85
     - 7.89
     - 7.91
     - 7.90 (-24.2 dB)
     - never
   * - (4, 4) at 4 lanes
     - 20,000
     - 4.22
     - 4.14
     - 4.27
     - 4.23 (-29.6 dB)
     - never

With the [1 6 1]/8 smoothing every window length of two blocks or more
settles, and the level follows 2^n times 2^s: each step is rounded with a
dither, which adds up to half an LSB squared of noise a window, and the loop
removes only 2^-s of the error per window, so a small step keeps a large
residual. One-block windows (n = 0) do not settle: one block's estimate is
about 52 LSB rms, and dividing the smoothed correlation by the pair's own
power reads the pair's own term low, because the same noise is in the
correlation and in the power, which at n = 0 cancels the filter's margin at
the pattern that alternates from bin to bin. The coefficients then wander
near 70 LSB rms, many at their limits. With the plan's [1 2 1]/4 filter,
which passes almost nothing of that pattern, the same runs gave 2.45 LSB at
(10, 4) and 7.07 at (6, 4), and the residual grew past 64 LSB at (4, 6)
after 9,219 windows and at (0, 1) by block 6. In the ``workload`` vectors
(n = 0) the coefficients move every block, which is what the bench needs to
measure the update delay.

The (5, 1) row was added to the same runs to give the RTL runs below their
level. Each step removes half of the error, so the mean error is below 1 LSB
after about five windows, and what stays is the noise of the 32-block
estimates, which steps that large pass on.

Four lanes. A pair is measured in half the blocks of a window, so the
4-lane rows sit above the 8-lane rows of the same window where the noise
of the estimates sets the level (7.90 against 5.63 LSB at (5, 1)). At
n = 1 each pair is measured in one block, and the loop behaves as n = 0
does at 8 lanes. That is also where the step rule acts: units 0 to 3 are
measured in the window's first block, which still uses the old bank, and
their mean error follows the recursion in the specification
(Configuration timing). ``test_smallest_window_loop`` runs (1, 0), which
the registers refuse, and (1, 1) at 4 lanes from an image of 0.3 + 0.2j
(38.4 LSB in I). As a fraction of the start, the mean I error of units 0
to 3 after each window is:

.. list-table::
   :header-rows: 1

   * - s
     - windows 1 to 8
   * - 0
     - +1.00, +0.07, -0.69, -0.65, +0.12, +0.72, +0.71, +0.42
   * - 1
     - +1.00, +0.52, +0.09, -0.13, -0.15, -0.11, -0.06, +0.03

At s = 0 this is the swing of period 6 (1, 0, -1, -1, 0, 1) that the
equation gives, a little damped by the noisy normalization. At s = 1 it
settles, and units 4 to 7, measured after the swap, settle at both.

Convergence point. Both coefficients of a pair take the same step, and the
correlation is c = e_m P_p + e_p P_m, so the loop drives that sum to zero
and leaves e_p - e_m as it started. From zero coefficients it settles at
w_p = w_m = -(b_p P_m + b_m P_p) / (P_p + P_m), which at equal bin powers
leaves e_p = (b_p - b_m) / 2 = -e_m. A flat image is removed. An I/Q skew
(b_m = -b_p) gives c = 0 and is not corrected. In the skew run the residual
stays at the size of b_p (7.5 LSB), and in the shorter skew run of the
checks the mean coefficient moves by 0.14 LSB. With b_p = 0.06 + 0.02j and
b_m = 0.02 - 0.04j at (10, 4), the model settles at e_p = 2.9 + 3.7j and
e_m = -2.3 - 4.0j LSB, against (b_p - b_m) / 2 = 2.6 + 3.8j LSB. At 4 lanes
the same run settles at e_p = 2.9 + 3.7j and e_m = -2.2 - 4.0j LSB, the
same point.

RTL convergence runs
--------------------

``make converge`` runs the RTL at four settings, each long enough to settle,
and compares it with ``model/iqc_fast.py`` on the same stimulus. For each
setting ``tests/converge/converge.py`` writes the stimulus as the runs above
draw it (seed 1, the bins of a window drawn at once, then two more blocks),
so the RTL sees the start of the model's own run of that setting. The
testbench ``tests/converge/converge_tb.sv`` drives it as back-to-back blocks
and writes out the coefficients that the correction reads for a block
whenever they differ from the block before. We take them from the reads
rather than from the memories, so they are the ones in use whichever bank
holds them. The check then requires the following:

* from block (j + 1) 2^n + 1 on, the first block corrected with the update
  of window j, all 512 coefficients equal the model's after that update, for
  every window, and no other block changes them
* the residual image over the stated windows stays below the bound
* the simulator exits with 0 within ``CONVERGE_TIMEOUT`` (600 s a run),
  the testbench finishes all blocks, and every file is there and can be
  parsed
* the testbench reads ``PARAM`` [3:0] as the run's lane count and
  ``WINDOW`` and ``STEP`` as the model's registers store them after the
  same writes

Each bound is 15% (1.2 dB) above the level of the specification, or of the
long run above for (5, 1). The runs are shorter than the long runs, and over
20 seeds at these lengths the model's figure came to at most 4% above the
level (3.23 LSB at (4, 6)), so the margin covers run length and seed. The
[1 2 1] filter's 2.45 LSB at (10, 4) would still fail.

.. list-table::
   :header-rows: 1

   * - (n, s)
     - windows
     - residual over windows
     - level (LSB)
     - bound (LSB)
     - RTL (LSB)
     - model (LSB)
     - mismatches
   * - (10, 4)
     - 80
     - 40 to 80
     - 1.2
     - 1.38
     - 1.166
     - 1.166
     - 0
   * - (4, 6)
     - 600
     - 400 to 600
     - 3.1
     - 3.56
     - 3.111
     - 3.111
     - 0
   * - (5, 1)
     - 400
     - 100 to 400
     - 5.6
     - 6.44
     - 5.631
     - 5.631
     - 0
   * - (0, 1)
     - 2,000
     - 200 to 2,000
     - 70
     - 80.5
     - 69.523
     - 69.523
     - 0

The four runs go side by side, NUM_CORES / 2 of them and at most four, and
the whole target took 10 to 14 s for 3.4 million core cycles. The folder
``build/converge`` then holds about 300 MB, of which the (10, 4) stimulus is
105 MB. ``CONVERGE_SEED`` gives another stimulus.

``make converge-test`` shows the check failing. It runs (5, 1) for 40
windows, which must pass, and then requires the check to fail with a bound
of 2 LSB, which the loop cannot reach, with the model fed a copy of the
stimulus in which one bin of block 100 is changed (the first mismatch must
be in block 129, the first to use that window's update), and on a
simulation that stops in block 1000 because its stimulus is cut short.

Runs at 4 lanes
~~~~~~~~~~~~~~~

``make l4-converge`` runs the same check on the four-lane part's copy
(``make l4-src``), with ``CONVERGE_TOP`` set to ``neston_iqc_l4`` so that
the testbench takes that top, and compares it with the loop at 4 lanes.
``l4n1s0`` writes s = 0 before n = 1 and again after it, so both of the
register's clamps act, and the testbench must read s = 1 after each. Its
stimulus is that of ``l4n1s1``, and it wrote the same coefficients. Each
level is the long run's at 4 lanes, and over 20 seeds at these lengths the
model's figure came to at most 1.3% above it.

.. list-table::
   :header-rows: 1

   * - run
     - written (n, s)
     - stored (n, s)
     - windows
     - residual over windows
     - level (LSB)
     - bound (LSB)
     - RTL (LSB)
     - model (LSB)
     - mismatches
   * - ``l4n1s1``
     - (1, 1)
     - (1, 1)
     - 2,000
     - 200 to 2,000
     - 68
     - 78.2
     - 67.374
     - 67.374
     - 0
   * - ``l4n1s0``
     - (1, 0)
     - (1, 1)
     - 2,000
     - 200 to 2,000
     - 68
     - 78.2
     - 67.374
     - 67.374
     - 0
   * - ``l4n5s1``
     - (5, 1)
     - (5, 1)
     - 400
     - 100 to 400
     - 7.9
     - 9.08
     - 7.882
     - 7.882
     - 0

The three runs took 4.7 to 5.6 s with two side by side (0.67 million core
cycles), and ``build/l4/converge`` then holds 136 MB.

``make l4-converge-test`` runs ``l4n1s0`` for 200 windows, which must
pass, and then requires three failures: the check against the loop at 8
lanes (the first mismatch must be in block 3, the first to use an update),
a testbench told to expect the s = 0 that the old rule stored (it must stop
at ``STEP reads 1 after the WINDOW write``), and the run on the eight-lane
top (it must stop at ``PARAM reads 8 lanes``). On a copy whose clamp was
put back to n = 0, the short run itself fails at ``STEP reads 0 after the
WINDOW write``.

Testbench runs
--------------

The sign-off testbench judges the block with a reference of its own
(``tb/iqc_reference.sv``), which runs each block whole and keeps one
hypothesis for every configuration a block can have run on while a write
is in flight. The sign-off takes twelve runs at most, so a run can name
several tests in ``+test``, separated by commas, which follow each other.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``, ``traffic``, ``readback``
     - the vectors of that name, and from ``workload`` the latency, bins per
       cycle and update delay figures
   * - ``framing``
     - idle gaps of 1 to 40 cycles and longer, valid low and early starts at
       every beat, the block after a window closes, and ``frame_error``
   * - ``csr``
     - reset values, unlisted and read-only addresses, field widths and
       clamping, requests back to back, and readback under traffic
   * - ``config``
     - each change of ``enable``, ``freeze``, n and s at every phase of a
       block and of an update at the smallest window
   * - ``resets``, ``reset_reads``
     - core and register resets alone and together, and in every cycle of
       a configuration or readback transfer
   * - ``late_reads``, ``accum_reads``
     - accumulator reads that meet a lane's last write of a block, and reads
       back to back under traffic
   * - ``converge``
     - a flat image at (5, 1), a strong image that saturates, and at fewer
       lanes the smallest window with ``STEP`` written as 1 and as 0
   * - ``update_count,config_sets``
     - ``STATUS`` counts over windows, drops, resets and swaps. Then, at the
       smallest window, ``WINDOW`` and ``STEP`` (s = 5, and s = 0) written
       behind ``CTRL`` reach the core in one transfer, with the ``STEP``
       acknowledge at every offset of the window, and no block may run on n
       of one set and s of the other. At 8 lanes also single writes of
       ``STEP`` and ``WINDOW``, and of ``freeze`` and ``enable``, placed
       alike at every offset, which must be taken first by the same block.
