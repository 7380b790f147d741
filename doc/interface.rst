neston-iqc interface
====================

This page gives what is seen at the ports and the registers of
``neston_iqc``, with the outcome wherever two requests can meet on one
address or resource. The function behind it is in the neston-iqc specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - data path clock, 666 ps at 1.5 GHz or 714 ps at 1.4 GHz; 10 ns
       in scan shift
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - north
     - synchronous reset, active low, at least 32 cycles
   * - ``reg_clk``
     - in
     - 1
     -
     - north
     - register clock, 5 ns, asynchronous to ``core_clk``; 10 ns in scan
       shift
   * - ``reg_rst_n``
     - in
     - 1
     - ``reg_clk``
     - north
     - synchronous reset, active low, at least 4 cycles
   * - ``bin_in_valid``
     - in
     - 1
     - ``core_clk``
     - west
     - beat valid; no backpressure
   * - ``bin_in_start``
     - in
     - 1
     - ``core_clk``
     - west
     - beat 0 of a slice block
   * - ``bin_in_data``
     - in
     - 320
     - ``core_clk``
     - west, M4
     - 16 lanes; lane i: I [20i+9:20i], Q [20i+19:20i+10]
   * - ``bin_out_valid``
     - out
     - 1
     - ``core_clk``
     - west
     - corrected beat valid
   * - ``bin_out_start``
     - out
     - 1
     - ``core_clk``
     - west
     - beat 0 of a corrected block
   * - ``bin_out_data``
     - out
     - 352
     - ``core_clk``
     - west, M4
     - 16 lanes; lane i: I [22i+10:22i], Q [22i+21:22i+11]; 0 when not
       valid
   * - ``csr_req``
     - in
     - 1
     - ``reg_clk``
     - north
     - request, held until ``csr_ack``
   * - ``csr_we``
     - in
     - 1
     - ``reg_clk``
     - north
     - 1 for a write
   * - ``csr_addr``
     - in
     - 16
     - ``reg_clk``
     - north
     - word address
   * - ``csr_wdata``
     - in
     - 32
     - ``reg_clk``
     - north
     - write data
   * - ``csr_ack``
     - out
     - 1
     - ``reg_clk``
     - north
     - one-cycle acknowledge
   * - ``csr_rdata``
     - out
     - 32
     - ``reg_clk``
     - north
     - read data, valid with ``csr_ack``; 0 otherwise
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - scan shift enable, which also opens every clock gate (the register
       files' included); 0 in functional mode, timed in shift
   * - ``scan_in``
     - in
     - 16
     -
     - north
     - chain inputs; chains 0 to 14 on ``core_clk``, 15 on ``reg_clk``
   * - ``scan_out``
     - out
     - 16
     -
     - north
     - chain outputs; tied low in the RTL and stitched in the layout

The west pins follow the neighbor's lane order, lane 0 at the south end,
with each lane's 20 input and 22 output bits together (42 pins a lane).

Port timing
-----------

The block comes in two speed grades on one layout, 1.5 GHz and 1.4 GHz (the
neston-iqc specification, Clocks and sizes). The grade sets the ``core_clk``
period and every budget that follows it. The bin ports have 65% of the
period outside the block, rounded down, which leaves 233 ps inside at
1.5 GHz and 250 ps at 1.4 GHz. The core reset has half the period outside.
The register port, its reset and the scan ports are the same at both
grades.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - outside, 1.5 GHz
     - outside, 1.4 GHz
   * - ``bin_in_*``, ``bin_out_*``
     - func
     - 433 ps of 666 ps
     - 464 ps of 714 ps
   * - ``core_rst_n``
     - func
     - 333 ps
     - 357 ps
   * - ``csr_*``
     - func
     - 2.25 ns of 5 ns
     - 2.25 ns of 5 ns
   * - ``reg_rst_n``
     - func
     - 2.5 ns
     - 2.5 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - shift
     - 5 ns of 10 ns
     - 5 ns of 10 ns
   * - ``bin_in_*``, ``csr_*`` inputs, ``core_rst_n``, ``reg_rst_n``
     - shift
     - 5 ns of 10 ns
     - 5 ns of 10 ns

Every budget is a maximum, and the minimum outside is 0. Delays count from
the mean clock arrival at the registers, and the registers on port paths are
within 30 ps of it. The ports are driven by a ``BUFx2_ASAP7_75t_L``, clocks
too, and every output is loaded with 4 fF (a buffer input and about 18 um of
M4).

In scan shift ``scan_en`` has the scan ports' budget on both clocks, and it
is timed from its port to every scan-enable pin and every clock gate's
test-enable pin, each on the budget of that pin's own clock; its paths are
bounded by one shift period from the port, since it changes at most once a
shift period. In functional mode it is held at 0 (neston-iqc clocking,
Clocks and modes). Because ``scan_en`` is free in shift, the shift mode also
times the capture cycles of a scan test, in which the functional inputs
reach their registers: the tester drives them as it drives the scan ports,
with half the shift period outside. The functional outputs are not sampled
in shift and have no budget there.

Bin stream
----------

The bin order, framing and latency are in the specification. In short:
beat 0 of a block carries ``bin_in_start``, the block lasts 32 consecutive
valid cycles, and beat k of a good block leaves on ``bin_out`` 48 cycles
after it arrived. A block with a gap in its valid beats or an early start
is dropped whole and sets ``frame_error``.

Register port
-------------

A transfer::

    reg_clk     _/~\_/~\_/~\_/~\_/~\_/~\_
    csr_req     ___/~~~~~~~~~~~~~~~\_____
    csr_addr    ---<  address       >----
    csr_ack     _______________/~~~\_____
    csr_rdata   ---------------< D  >----

The requester holds ``csr_req``, ``csr_we``, ``csr_addr`` and
``csr_wdata`` until it sees ``csr_ack``. If ``csr_req`` is still high in the
cycle after ``csr_ack``, that is a new transfer. A configuration register,
``ID``, ``PARAM`` and an unlisted address are acknowledged in the second
cycle of the request. An access that needs the core takes a round trip
through two synchronizers each way and the core's own wait for a free memory
port. Counted from the first ``reg_clk`` edge that samples the request to
the one that raises ``csr_ack``, it is at most 3 ``reg_clk`` cycles plus 7
``core_clk`` cycles in all without traffic, and 34 ``core_clk`` cycles more
with traffic. A request that is still high in the cycle after the
``csr_ack`` of another access that needs the core takes one ``reg_clk``
cycle more.

``csr_ack`` is low from the first ``reg_clk`` edge that samples
``reg_rst_n`` low until the reset ends. An acknowledge on the port in the
first cycle of the reset completes its request.

Registers
---------

Addresses are word addresses. An address that is not listed reads 0 and
ignores writes, and is acknowledged without the core. Writes to read-only
registers are ignored. Bits that a register does not list read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x49514301
     - block identifier
   * - 0x0001
     - ``PARAM``
     - RO
     - EST_LANES, 48
     - [3:0] ``EST_LANES`` (8, or 4 in the four-lane part), [15:8] latency
       in cycles (48)
   * - 0x0002
     - ``CTRL``
     - RW
     - 0
     - [0] ``enable``, [1] ``freeze``
   * - 0x0003
     - ``WINDOW``
     - RW
     - 4
     - [3:0] n, window of 2^n blocks; at least log2(8 / EST_LANES)
   * - 0x0004
     - ``STEP``
     - RW
     - 4
     - [3:0] s, step of 2^-s; at least 1 at the smallest legal n
   * - 0x0008
     - ``STATUS``
     - core
     - 0
     - [0] ``frame_error``, sticky, write 1 to clear; [1] ``core_ready``,
       read only; [15:8] ``bad_block_count`` (from release 1.4.1, 0 in
       release 1.4), read only, bad blocks since the core reset, saturating
       at 255, reset to 0 by the core reset alone; [31:16]
       ``update_count``, read only, coefficient bank swaps modulo 65,536,
       reset to 0 by the core reset alone
   * - 0x0100 + 8 s + u
     - ``COEF``
     - core, RO
     - 0
     - active coefficients of slot s (0 to 31) and unit u (0 to 7):
       [7:0] w_p I, [15:8] w_p Q, [23:16] w_m I, [31:24] w_m Q
   * - 0x0400 + 32 s + 4 u + f
     - ``ACCUM``
     - core, RO
     - 0
     - accumulator word of slot s and unit u, sign-extended 23-bit field f:
       0 correlation real, 1 correlation imaginary, 2 P_p, 3 P_m

The mapping from slot and unit to bins is in the specification (pair units
and slots). For example, ``COEF`` at 0x0180 (slot 16, unit 0) holds w_p of
bin 0 and w_m of its mirror.

A ``STATUS`` read of 0x00050002 means five swaps since the core reset, the
core ready and no framing error. From release 1.4.1, 0x0005FF03 means five
swaps, at least 255 bad blocks, the core ready and ``frame_error`` set. The
specification (register port) gives which swaps and bad blocks a read
includes.

A write to ``WINDOW`` or ``STEP`` stores the nearest legal value. A write
of n below the smallest legal window stores the smallest. At the smallest
legal window s is at least 1, so two writes are clamped: a write of 0 to
``STEP`` while ``WINDOW`` holds the smallest n stores 1, and a write to
``WINDOW`` that stores the smallest n while ``STEP`` holds 0 also sets
``STEP`` to 1. Every other value is stored as written, and fields wider
than listed are ignored. The specification (Configuration timing) gives
the reason.

.. list-table::
   :header-rows: 1

   * - ``EST_LANES``
     - ``PARAM``
     - legal n
     - legal s at the smallest n
     - legal s at any other n
   * - 8
     - 0x00003008
     - 0 to 15
     - 1 to 15 (at n = 0)
     - 0 to 15
   * - 4
     - 0x00003004
     - 1 to 15
     - 1 to 15 (at n = 1)
     - 0 to 15
   * - 2
     - 0x00003002
     - 2 to 15
     - 1 to 15 (at n = 2)
     - 0 to 15
   * - 1
     - 0x00003001
     - 3 to 15
     - 1 to 15 (at n = 3)
     - 0 to 15

At 8 lanes this is the clamp of earlier releases. ``ID`` reads 0x49514301
in both parts, and software tells them apart by ``PARAM`` [3:0]. For
example, the four-lane part after a register reset (n = 4, s = 4) takes
these writes and reads:

.. list-table::
   :header-rows: 1

   * - access
     - ``WINDOW``
     - ``STEP``
     - why
   * - read ``PARAM``
     - 4
     - 4
     - returns 0x00003004
   * - write 0 to ``STEP``
     - 4
     - 0
     - n = 4 is not the smallest window
   * - write 0 to ``WINDOW``
     - 1
     - 1
     - n is raised to 1, and s = 0 is then raised to 1
   * - write 0 to ``STEP``
     - 1
     - 1
     - s = 0 is not legal at n = 1
   * - write 2 to ``WINDOW``, then 0 to ``STEP``
     - 2
     - 0
     - s = 0 is legal at n = 2
   * - write 0x11 to ``WINDOW``
     - 1
     - 1
     - only [3:0] counts, and 1 with s = 0 raises s

Accumulator readback at 4 lanes. ``ACCUM`` keeps all eight units, and a
unit's word holds the sum over the blocks of the current window that have
measured it so far. Until the window's first measurement of the unit
writes it, the word still holds the last window's final sum. For
example, one block into a window, units 0 to 3 hold that block's scaled
products and units 4 to 7 the final sums of the window before, and after
an n = 1 window has closed, unit 0 holds the products of the window's
first block alone and unit 4 those of its second. A unit's memory is free
in the blocks that do not measure it (but for a window's last block, which
reads every unit), so a read of such a unit is served from the memory at
once rather than from the lane's next read.

Configuration transfers
-----------------------

``enable``, ``freeze``, n and s travel to the core together. The register
side sends them after every write to ``CTRL``, ``WINDOW`` or ``STEP``, after
its own reset, and when it sees the core become ready after a core reset. A
write during a transfer is sent in a second transfer after the first ends,
so the core always ends with the last values written. The core has the
values of a write at most 150 ``core_clk`` cycles after its acknowledge, and
the defaults of a register reset at most 150 ``core_clk`` cycles after
``reg_rst_n`` rises, or in either case after the core becomes ready if that
is later. The core applies a received set as the specification states:
``enable`` at the next block's beat 0, n at the next window's start, s and
``freeze`` at the start of a window's last block.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - coefficient readback while the correction reads the same memories
     - the readback takes the word from the correction's read of that slot;
       the correction is never delayed
   * - accumulator readback while a lane reads and writes the same word
     - the readback takes the word as the lane reads it, before the add
   * - readback with no traffic
     - the core reads the memory on its free port, after any pending update
       write
   * - coefficient readback across a swap
     - returns the value of the bank active at the read it takes, so a
       value from before or after the swap, never a mix within one word
   * - register write during an update or a swap
     - the update finishes with the values latched at its window's last
       block; the new values apply from the next window (n) or the next
       window's last block (s, freeze)
   * - ``enable`` cleared while an update is in flight
     - before the swap the update is dropped if block n + 1 carries
       ``enable`` clear; after the swap the pending writes finish
   * - ``enable`` changed at any phase of a block
     - the block is corrected wholly with the value at its beat 0
   * - access needing the core during a core reset or the fill
     - not acknowledged until the core is ready; then served
   * - configuration write during a core reset
     - acknowledged at once. A transfer that the register side started
       before it saw the core reset is taken in the fill, so the core can
       run on that earlier set until the whole configuration arrives, at
       most 150 ``core_clk`` cycles after the core is ready.
   * - core reset during a readback transfer
     - the request stays raised and is served when the core is ready; the
       data returned is read after the reset, unless the core had already
       answered (a reset in the last four ``reg_clk`` cycles before
       ``csr_ack``), and then it is the data read before the reset
   * - register reset during a transfer
     - the transfer is abandoned; the core finishes its side and lowers its
       acknowledge, or raises none for a readback that was still
       outstanding; a new request is served only after that
   * - write 1 to ``frame_error`` in the cycle a framing error is found
     - the bit stays set (the new error wins)
   * - ``STATUS`` read served in the cycle of a swap
     - returns the count before that swap; the next read includes it
   * - ``STATUS`` read served in the cycle in which a block becomes bad
     - returns the bad block count before that block; the next read
       includes it
   * - write 1 to ``frame_error`` with a non-zero bad block count
     - ``frame_error`` clears and the count stays
   * - swap while a ``STATUS`` answer crosses back to the register side
     - the answer keeps the count as taken; the swap shows in the next read
   * - core reset alone, or both resets together
     - the update and bad block counts return to 0. A ``STATUS`` read is
       answered once the core is ready. Its update count reads 0 until the
       first swap after the reset, which drops any pending update, and
       after both resets that swap waits until ``enable`` is written,
       because ``enable`` is back at 0. The bad block count reads 0 until
       the first bad block after the reset, which counts with ``enable``
       clear too (a cut-short block straight after both resets reads
       0x00000103 from release 1.4.1).
   * - register reset alone
     - neither count is cleared, and the update count stops. ``enable`` returns
       to 0 and the register side sends its default configuration to the
       core, so blocks that start after the core has it carry ``enable``
       clear. Updates whose block n + 1 started before that still swap and
       count, and the count goes on once ``enable`` is written again. A
       ``STATUS`` read that the reset abandoned returns nothing, and the
       next read returns both counts as they stand. The bad block count
       goes on counting throughout.
   * - ``freeze`` set
     - the write reaches the core up to 150 ``core_clk`` cycles after its
       acknowledge, and windows whose last block starts after that close
       and restart without a swap. A window whose last block started before
       then has latched ``freeze`` clear, so its update still swaps and
       counts, and at n = 0 with blocks back to back several swaps can
       follow the acknowledge. The update count then stops; the bad block
       count does not depend on ``freeze``.
   * - ``enable`` cleared
     - the write reaches the core up to 150 ``core_clk`` cycles after its
       acknowledge, and the blocks that start after that carry ``enable``
       clear. As for ``enable`` cleared while an update is in flight, an
       update is dropped and not counted if its block n + 1 carries
       ``enable`` clear. One whose block n + 1
       started with ``enable`` set swaps and counts, even when the swap
       comes after the write, and finishes its writes. No window closes
       while ``enable`` is clear, so the count then stops.
   * - update dropped by the drop rules (block n + 1 bad or with ``enable``
       clear, or a bad block in the window)
     - no swap and no count
   * - swap with the count at 65,535
     - the count wraps to 0 and goes on from there
