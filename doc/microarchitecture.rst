neston-iqc microarchitecture
============================

This page describes how the RTL is split into units and how the units talk
to each other, cycle by cycle. The function is in the neston-iqc
specification. Cycle numbers count from the cycle in which beat 0 of a
block is on ``bin_in``.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - macros
     - job
   * - bin input
     - ``iqc_bin_input``
     -
     - port registers, beat counter, framing check, ``frame_error``
   * - pairing buffer
     - ``iqc_pair_buffer``
     - 14 x 32x46
     - positive half (``g_pos[0..6]``) and mirror half (``g_mir[0..6]``),
       one beat a word, two blocks deep
   * - correction
     - ``iqc_correction``, 8 x ``iqc_pair_correct``
     -
     - slot sequencer, operand selection, complex multiply, round, saturate
   * - output reorder
     - ``iqc_reorder``
     - 8 x 32x46
     - one block deep, 2 output lanes a memory (``g_out[0..7]``), output
       port registers
   * - coefficient store
     - ``iqc_coef_store``
     - 4 x 64x64
     - two banks, zero fill, swap, readback (``g_mem[0..3]``)
   * - estimator
     - ``iqc_estimator``, ``EST_LANES`` x ``iqc_est_lane``
     - 16 x 32x46
     - products, scaling, accumulation, final sums (``g_acc[u].u_corr``,
       ``g_acc[u].u_pow``)
   * - update engine
     - ``iqc_update``, 8 x ``iqc_update_slice``
     -
     - smoothing, normalization, dither, step store, coefficient writes
   * - register port
     - ``iqc_csr``
     -
     - handshake, registers, transfers on ``reg_clk``
   * - crossings
     - ``iqc_cdc_config``, ``iqc_cdc_access``
     -
     - core side of the configuration and access transfers, update and bad
       block counts
   * - wrappers
     - ``iqc_sram_32x46``, ``iqc_sram_64x64``, ``iqc_clock_gate``,
       ``iqc_sync``
     -
     - ``fakeregfile_32x46``, ``fakeregfile_64x64``, ``ICGx1_ASAP7_75t_L``,
       two-flop synchronizer

Every memory output goes straight into a register, because the memories'
typical-only timing gives 218 ps from clock to output (240 ps with the 10%
derate on typical-only views).

Memory wrappers
---------------

``iqc_sram_32x46`` and ``iqc_sram_64x64`` have ports ``clk``,
``scan_en``, ``rd_en``, ``rd_addr``, ``rd_data``, ``wr_en``, ``wr_addr``,
``wr_data`` and ``wr_mask`` (1 writes the bit), and hold the macro as
``u_macro``. Its ``rclk`` comes from ``clk`` through the clock gate
``u_read_gate``, enabled by ``rd_en``, and its ``wclk`` through
``u_write_gate``, enabled by ``wr_en``. The macro's own ``ren_in`` and
``wen_in`` still take ``rd_en`` and ``wr_en``, so a port behaves exactly as
with a free-running clock. A read returns the word on the clock edge after
``rd_en``, and the read data holds until the next read. A read and a write of the same word on one edge return
the old word. The simulation models in ``tb/models`` implement exactly this,
with a masked write (the kit's own models OR the write data into the array).

Core signals
------------

The core reset passes two registers (``core_rst_q1``, ``core_rst_q2``) in
the top before it reaches the units as ``rst_n``, so it acts two cycles
after ``core_rst_n`` and needs no tight fan-out path. ``scan_en`` goes to
every clock gate's SE input. A unit's ports are named after the signals
they carry, with ``clk``, ``rst_n`` and ``scan_en`` for the clock, the
distributed reset and the scan enable.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``cfg_enable``, ``cfg_freeze``, ``cfg_window[3:0]``,
       ``cfg_step[3:0]``
     - ``iqc_cdc_config``
     - bin input, estimator, update
     - the core's copy of the configuration; defaults after a core reset
   * - ``core_ready``
     - ``iqc_coef_store``
     - bin input, ``iqc_cdc_access``, top
     - out of reset and the zero fill done
   * - ``blk_start``, ``blk_enable``
     - bin input
     - correction, estimator, update
     - one-cycle pulse in cycle 1 (beat 0 in the port register), with
       ``enable`` taken at beat 0 (``blk_enable`` is valid with
       ``blk_start``)
   * - ``blk_good``
     - bin input
     - reorder
     - one-cycle pulse in cycle 32 (beat 31 in the port register), block
       good
   * - ``blk_abort``
     - bin input
     - correction, estimator, update, reorder, ``iqc_cdc_access``
     - one-cycle pulse when the current block is found bad, in cycle b + 1
       for a fault in beat b; a new block's ``blk_start`` may come in the
       same cycle
   * - ``blk_tag``
     - bin input
     - pairing buffer, correction, reorder, estimator
     - the current block's tag, which selects its half of the pairing
       buffer and its reorder table; it flips after each good block, so a
       bad block's tag goes to the block after it
   * - ``beat_valid``, ``beat_index[4:0]``, ``beat_data[319:0]``
     - bin input
     - pairing buffer
     - the port register, written to the pairing buffer in cycle b + 1 at
       word ``{blk_tag, beat_index[3:0]}`` of its half
   * - ``frame_error``, ``frame_error_clear``
     - bin input, ``iqc_cdc_access``
     - both ways
     - the sticky status bit and its clear pulse

Correction and coefficients
---------------------------

The slot sequencer issues slot s of a block in cycle 18 + s, for s = 0 to
31, unless ``blk_abort`` stops it. The abort acts from the cycle after the
pulse, so a slot issued in the abort cycle still reads the memories, but no
slot of the bad block reaches ``y_valid`` after the abort cycle. In the
even slot of each beat the sequencer reads beat b and its mirror beat
31 - b from the pairing buffer. The buffer's output registers hold both
lanes of every unit and swap them in the next cycle, so a unit finds the
bins of the odd slot where it found those of the even slot:

* ``pb_rd_en``, ``pb_rd_tag``, ``pb_rd_beat[3:0]`` (beat b) in cycle
  18 + s, and ``pb_pos[159:0]``, ``pb_mir[159:0]`` in cycle 20 + s: unit
  u's positive bin and mirror bin of slot s in bits [20u+19:20u].

Its outputs to the coefficient store, in cycle 18 + s:

* ``coef_rd_en`` (only for enabled blocks), ``coef_rd_slot[4:0]``.

The coefficient store applies ``{active bank, slot}`` to all four memories
in that cycle and returns in cycle 20 + s:

* ``coef_rd_data[255:0]``: unit u's w_p in bits [32u+15:32u] and w_m in
  [32u+31:32u+16], each ``{Q[7:0], I[7:0]}``.

Memory k holds units 2k and 2k + 1, word ``{w_m(2k+1), w_p(2k+1), w_m(2k),
w_p(2k)}`` at address ``{bank, slot}``. Correction uses zero coefficients
for a block with ``blk_enable`` clear and then issues no coefficient read,
which leaves the port free for readback.

The corrected pairs leave the correction in cycle 23 + s:

* ``y_valid``, ``y_slot[4:0]``, ``y_enable`` (the block's enable),
  ``y_tag`` (the block's tag),
* ``y_pos[175:0]`` and ``y_mir[175:0]``: unit u's y_p and y_m in bits
  [22u+21:22u], each ``{Q[10:0], I[10:0]}``.

The reorder memory and the estimator take them from there.

Output reorder
--------------

Each slot writes one word (two lanes of one beat) into every reorder memory:
for an even slot, memories 0 to 3 get positive beat b and memories 4 to 7
its mirror beat 31 - b, and the other way round for the odd slot. The
beats are read in natural order, beat k in cycle 45 + k. A word lives up to
37 cycles (mirror beat 31 is written at cycle 39 and read at 76), longer
than a block, so the next block cannot write beat k where this block's beat
k sits. Write addresses are therefore handed out from the addresses that the
reads have freed. A 32-bit free map marks the free words, the even slot of
each beat takes the lowest free word for the positive beat and the highest
for its mirror, and a small table remembers, for each block tag, which word
holds each beat. A bad block never reaches the reads: when ``blk_abort``
arrives, every word that the block has taken goes back to the free map at
once, and the slots that are still in the pipeline for it are not written
(the correction drops them from ``y_valid``). A slot that leaves the
correction in the abort cycle itself is written to a word that is freed in
the same cycle. With back-to-back blocks at most about 24 words are in
use, so a free word is always there.

Estimator and update
--------------------

The estimator takes ``y_*`` in cycle 23 + s, forms the products, scales
them by the window's n and does a read-modify-write of the slot's word. In
the last block of a window it also sends the final sums of every unit, slot
by slot and in slot order, to the update engine:

* ``sum_valid``, ``sum_slot[4:0]``, ``sum_corr[8*46-1:0]``,
  ``sum_pow[8*46-1:0]`` (unit u at [46u+45:46u], same layout as the
  memories), in cycle 26 + s.

The update engine takes ``step`` and ``freeze`` at every block's start, at
the edge that takes the block's ``enable`` and its window's n, so that one
configuration set governs each block. The estimator keeps the window count
and tells the update engine which block closes a window, so that the engine
keeps that block's ``step`` and ``freeze`` for the update and steps the
dither seed:

* ``win_last``, a one-cycle pulse in cycle 2 of a window's last block.

The update engine computes the steps into its step store while those sums
arrive. It watches ``coef_rd_en`` and ``coef_rd_slot`` and takes the old
values from ``coef_rd_data`` as the correction's reads of the next good
block bring them, and tells the coefficient store to write each new value
in cycle 21 + s:

* ``upd_wr_en``, ``upd_wr_slot[4:0]``, ``upd_wr_bank``, ``upd_wr_data[255:0]``
  (same layout as ``coef_rd_data``), ``upd_swap`` (one-cycle pulse in the
  cycle of the last read of block n + 1, cycle 49, so that the active bank
  changes at the end of that cycle). ``upd_swap`` is a register output of
  ``iqc_update`` and also goes to ``iqc_cdc_access``, which counts it.

Four lanes
----------

The four-lane part's top, ``neston_iqc_l4``, is a generated copy of
``neston_iqc`` with ``EST_LANES`` = 4 as its default (``make l4-src``), and
the other modules are those of ``rtl/`` unchanged, so every unit, memory
and instance keeps its name. The correction, the coefficient store, the
update engine and the crossings are as at 8 lanes. Three things change.

Lanes. ``iqc_estimator`` builds four ``iqc_est_lane`` instances,
``g_lane[0..3]``. The 16 accumulator memories stay, one pair a unit in
``g_acc[0..7]``.

Rotation. Each block's context gains a turn bit, ``ctx_turn`` in
``g_rotate``, which is the low bit of the block's position in its window.
A slot of a block with turn t arrives in cycle 23 + s, and lane l takes the
bins of unit l + 4t and reads that unit's memory. The turn travels with the
slot (``turn1_q`` to ``turn3_q``), and unit u's memory is written in cycle
26 + s only when the turn is u div 4, from lane u mod 4. A window's last
block always has turn 1, so units 0 to 3 have no lane in it. They are read
in the same cycle and held one cycle more in ``rest_corr`` and
``rest_pow`` (``g_rest``), so all eight sums still reach the update engine
together in cycle 26 + s. In the other blocks the memories of the units
that are not measured are idle, and a readback of them reads the memory at
once.

Clamp. ``iqc_csr`` derives ``MIN_WINDOW`` from the lane count, 1 at 4
lanes. A ``WINDOW`` write below it stores ``MIN_WINDOW``. ``STEP`` is kept
at 1 or more at ``MIN_WINDOW`` by two comparisons: a ``STEP`` write of 0
stores 1 while ``window`` equals ``MIN_WINDOW``, and a ``WINDOW`` write
whose stored value equals ``MIN_WINDOW`` sets ``step`` to 1 if it holds 0.
``PARAM`` [3:0] reads the lane count. At 8 lanes ``MIN_WINDOW`` is 0 and
both comparisons are the comparisons with 0 of earlier releases, so
synthesis gives the released netlist byte for byte and the eight-lane
part's behaviour is unchanged.

Readback
--------

``iqc_cdc_access`` serves core accesses with two request and acknowledge
pairs, each a one-cycle pulse on ``core_clk``:

* ``rb_coef_req``, ``rb_slot[4:0]``, ``rb_unit[2:0]`` to the coefficient
  store, answered by ``rb_coef_ack`` with ``rb_coef_data[31:0]``.
* ``rb_acc_req``, ``rb_slot``, ``rb_unit``, ``rb_field[1:0]`` to the
  estimator, answered by ``rb_acc_ack`` with ``rb_acc_data[31:0]``.

``rb_slot``, ``rb_unit`` and ``rb_field`` are held until the answer, which
comes with the acknowledge. Without traffic both answer three cycles after
the request. Traffic delays the answer by a wait for a free memory port,
which the round trip in the neston-iqc interface (Register port) includes.

Register port and crossings
---------------------------

``iqc_csr`` runs on ``reg_clk`` with ``reg_rst_n``, holds the configuration
registers and answers them itself. It reaches the core only through the
two transfers below, each a request level with a held bus one way and an
acknowledge level (with held read data for an access) the other way. Every
level is synchronized in the unit that receives it by an ``iqc_sync`` (ports
``clk``, ``rst_n``, ``d`` and ``q``), whose reset clears only the second
stage, ``sync_out``, so that nothing but a wire drives ``sync_meta``.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``config_req``
     - ``iqc_csr``
     - ``iqc_cdc_config``
     - request of a configuration transfer
   * - ``config_enable``, ``config_freeze``, ``config_window[3:0]``,
       ``config_step[3:0]``
     - ``iqc_csr``
     - ``iqc_cdc_config``
     - the whole configuration, taken from the registers when the request
       rises and held until the next transfer
   * - ``config_ack``
     - ``iqc_cdc_config``
     - ``iqc_csr``
     - follows the synchronized request, so it rises with the capture into
       ``cfg_*``
   * - ``access_req``
     - ``iqc_csr``
     - ``iqc_cdc_access``
     - request of a ``STATUS``, ``COEF`` or ``ACCUM`` access
   * - ``access_addr[10:0]``, ``access_write``, ``access_clear``
     - ``iqc_csr``
     - ``iqc_cdc_access``
     - address bits [10:0], ``csr_we`` and ``csr_wdata[0]`` of the access,
       held until the next access
   * - ``access_ack``, ``access_rdata[31:0]``
     - ``iqc_cdc_access``
     - ``iqc_csr``
     - acknowledge, and the read data held until the next answer
   * - ``core_ready``
     - ``iqc_coef_store``
     - ``iqc_csr``
     - each rise seen on ``reg_clk`` marks the configuration for a transfer

The held buses and ``access_rdata`` have no reset. A reset on one side lowers
its level at once, but the other side may still capture the bus for two or
three of its cycles, so a reset must not change it.

The register side starts a configuration transfer when the configuration is
marked (by a write to ``CTRL``, ``WINDOW`` or ``STEP``, by its own reset or
by a rise of ``core_ready``), the core is seen ready and the previous
transfer has fully returned to zero. A write in the cycle a transfer starts
keeps the mark, so it is sent in the next transfer. ``iqc_cdc_config``
captures whenever it sees the request and has not acknowledged yet, also
during the fill, and clocks ``cfg_*`` through its own ``iqc_clock_gate``
(``u_copy_gate``, open for a capture and while ``rst_n`` is low).

``iqc_cdc_access`` serves a request only while ``core_ready`` is high.
``STATUS`` is answered at once with ``update_count`` in bits [31:16],
``bad_block_count`` in bits [15:8] (from release 1.4.1) and
``{core_ready, frame_error}`` in bits [1:0], and a write with
``access_clear`` set gives a one-cycle ``frame_error_clear``. A read of
``COEF`` or ``ACCUM`` issues ``rb_coef_req`` or ``rb_acc_req``. A write to
them is ignored and acknowledged at once. If ``access_req`` is seen low while
an answer is outstanding, the register side has been reset and has abandoned
the access, so the answer is taken but not acknowledged, and the next request
is served after it.

Update count
------------

``update_count`` is a 16-bit register in ``iqc_cdc_access`` on ``core_clk``.
It is cleared by ``rst_n`` alone and adds one in every cycle with
``upd_swap`` high, wrapping from 65,535 to 0. Since ``upd_swap`` is the
pulse that flips the coefficient store's active bank, the count and the
bank always change at the same edge, and a dropped or frozen update, which
raises no ``upd_swap``, is never counted.

``reg_rst_n`` does not reach the count, but a register reset still stops
it. The register side then sends its default configuration, whose
``enable`` is clear. Blocks that start after ``cfg_enable`` falls are not
measured and do not let a pending update swap, so ``upd_swap`` stays low
once the updates whose block n + 1 had already started have swapped.
Counting resumes when ``enable`` is written again.

The ``STATUS`` answer is loaded into ``access_rdata`` in the cycle in which
the request is served (``start`` with the ``STATUS`` address), from the
count's register output. A swap pulse in that same cycle is therefore not
in the answer, and ``access_rdata`` then holds until the next answer, so a
swap during the crossing back is not in it either. Both show in the next
read, as the specification requires.

The count flops are ordinary scan flops on a ``core_clk`` chain, so after
scan shift they hold what was shifted in until the next core reset. The
count and its readback logic are part of the RTL and are synthesized and
placed with the rest of the block. Release 1.2 had added them to the release
1.1 layout as an ECO (neston-iqc specification, RTL freeze).

Bad block count
---------------

From release 1.4.1, ``bad_block_count`` is an 8-bit register in
``iqc_cdc_access`` on ``core_clk``, cleared by ``rst_n`` alone. It adds one
in every cycle with ``blk_abort`` high while it is below 255, and then
holds. ``blk_abort`` is the framing's one-cycle pulse for a bad block (a
missing beat or an early start while a block is open), the same pulse that
sets ``frame_error``, so each bad block counts once and a block that never
opened (during a reset or the fill, where ``first_beat`` needs
``core_ready``) never counts. ``enable`` and ``freeze`` play no part.

The ``STATUS`` answer takes the count into bits [15:8] from its register
output in the serve cycle, as it takes the update count, so a bad block in
that cycle shows in the next read. A ``STATUS`` write clears only
``frame_error``.

From revision B (release 1.6) the count is part of the RTL, and its eight
flops are ordinary scan flops on a ``core_clk`` chain, synthesized and
placed with the rest of the block. Release 1.4.1 first had it as a
metal-only fix on release 1.4's spare cells. There its eight flops were
spare scan flops near the access transfer, its logic was spare gates, and
an inverter and an OAI21 in front of each of ``access_rdata[15:8]``
spliced it into the read data.
