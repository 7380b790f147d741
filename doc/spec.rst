neston-iqc specification
========================

neston-iqc is one slice of the frequency-domain IQ-imbalance equalizer of an
800G coherent DSP. It takes a 512-bin slice block (256 positive-frequency bins
and their 256 mirror bins) every 32 cycles, pairs each bin with its mirror,
corrects each pair with a 2x2 widely-linear matrix with a unit diagonal, and
returns the bins in the order they arrived, exactly 48 cycles later. Beside
the data path, estimator lanes measure the residual image correlation of the
corrected pairs, and an update engine steps the coefficients once per window
of slice blocks. The block is one flat level, ``neston_iqc``, in ASAP7 on a
seven-layer stack (M1 to M7), with 42 SRAM macros.

The ports and registers are given in the neston-iqc interface. This page
gives the function, the arithmetic, the timing and the resets, to the level
needed to verify the block. The floorplan and the clocking have pages of
their own (neston-iqc floorplan, neston-iqc clocking).

Clocks and sizes
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - ``core_clk``
     - 666 ps (1.5 GHz grade) or 714 ps (1.4 GHz grade)
     - 144 or 134.4 GS/s times 4/3 for the overlap-save expansion, over 128
       bins a cycle for each polarization, rounded down to the picosecond
   * - ``reg_clk``
     - 5 ns at both grades, asynchronous to ``core_clk``
     -
   * - bins a cycle
     - 16 complex bins, 10-bit I and Q in, 11-bit I and Q out
     - 8 slices a polarization share 128 bins a cycle
   * - slice block
     - 512 bins in 32 beats
     - 256 positive bins of a 4096-point block and their mirrors
   * - latency
     - 48 cycles, fixed
     - limit 56 at 1.4 GHz, exactly 48 at 1.5 GHz
   * - coefficient feedback
     - block n + 2 is the first corrected with the update of a window that
       closed with block n
     - limit 4 blocks at 8 lanes at 1.4 GHz, 2 blocks at 1.5 GHz
   * - ``EST_LANES``
     - 8 (1, 2, 4 or 8 accepted); 4 in the four-lane part
     -
   * - instances
     - about 85,000
     - planned
   * - sign-off ``cells`` setting
     - 170,000
     - a ceiling, not the planned count. It is twice the plan, because
       synthesis settings alone move the count by about half.

Speed grades. The DSP comes in two grades, and the 1.4 GHz part is the same
silicon as the 1.5 GHz part. The 144 GS/s grade runs the slice at
144 x 4/3 / 128 = 1.5 GHz, and the 134.4 GS/s grade at 1.4 GHz. The period
is the frequency rounded down to the picosecond, 666 ps and 714 ps. The
1.5 GHz grade came with release 1.3, on release 1.2's outline, pins, pin
order, feed points and 42 macros, and one layout signs off at both grades.
The cycle behaviour is the same at both, at every port and register: the
latency of 48 cycles, the swap cycle, and the timing of readback and
``STATUS``.

Only the picoseconds change. Every register-to-register path has 48 ps less
at 1.5 GHz. The bin ports keep 65% of the period outside the block, rounded
down, which is 433 ps at 1.5 GHz and 464 ps at 1.4 GHz. That leaves 233 ps
inside at 1.5 GHz, 17 ps less than the 250 ps at 1.4 GHz. The core reset has
half the grade's period outside (333 or 357 ps), and the crossings are
bounded by one ``core_clk`` period of the grade. The clock uncertainty of
``core_clk`` is 21 ps for setup and 8 ps for hold at both grades, and the
register port and scan shift do not change. The neston-iqc interface (Port
timing) lists every port budget, and the neston-iqc clocking page gives the
rest.

Synthesis and the layout flow time the 1.5 GHz grade. A layout that meets
666 ps also meets 714 ps, because hold does not depend on the period and
every 1.4 GHz budget is looser.

Each grade is a sign-off level of its own, and both judge the same netlist,
layout and GDS:

.. list-table::
   :header-rows: 1

   * - level
     - grade
     - limits
     - static drop
   * - ``neston_iqc_1500``
     - 1.5 GHz, the sign-off bench at 0.666 ns
     - the released behaviour: latency exactly 48 cycles, coefficient
       feedback within 2 blocks
     - macro power scaled by 1.5/1.4, 2.15 mW a 32x46 and 3.22 mW a 64x64
   * - ``neston_iqc``
     - 1.4 GHz, the sign-off bench at 0.714 ns
     - the requirements' limits above
     - 2.0 mW a 32x46 and 3.0 mW a 64x64

The two levels' design descriptions differ only in the period of
``core_clk``. Logic power rises about 7% with the clock, so the drop at
1.5 GHz is judged at about 200 mW, against the same 3%.

Bin order
---------

A slice block is 32 beats on consecutive cycles. Beat 0 carries
``bin_in_start``. Beats 0 to 15 carry the positive bins in rising frequency,
bin p = 16b + i in lane i of beat b. Beats 16 to 31 carry the mirror bins,
also in rising frequency, so the mirror of (beat b, lane i) is (beat 31 - b,
lane 15 - i). For example, the mirror of positive bin 0 (beat 0, lane 0) is
in beat 31, lane 15, and the mirror of bin 255 (beat 15, lane 15) is in beat
16, lane 0.

Lane i of ``bin_in_data`` holds I in bits [20i+9:20i] and Q in bits
[20i+19:20i+10], both signed two's complement. Lane i of ``bin_out_data``
holds I in [22i+10:22i] and Q in [22i+21:22i+11].

Framing
-------

A block starts on a cycle with ``bin_in_valid`` and ``bin_in_start`` both
high, outside a block or inside one (an early start, see below). The block
then needs ``bin_in_valid`` high in each of the next 31 cycles, with
``bin_in_start`` low. Between blocks, idle cycles of any number are allowed,
and a block can also follow directly after beat 31 of the previous one.

A block is bad (a framing error) when ``bin_in_valid`` is low in any of its
beats 1 to 31, or when ``bin_in_start`` is high with ``bin_in_valid`` in any
of its beats 1 to 31. In the second case that beat is beat 0 of a new block.
A bad block produces no output (``bin_out_valid`` stays low for all its
beats), sets the sticky ``frame_error`` status bit, and is not measured by
the estimator. A bad block may already have written the accumulator words
of the units that it measures in slots 0 to b - 26, for a fault in beat b
(none for a fault before beat 26). These words read back undefined until
the next window's first measurement writes them, and no update uses them,
because the window restarts. No other word changes. Outside a block,
``bin_in_valid`` without ``bin_in_start`` is ignored and is not an error,
and ``bin_in_start`` without ``bin_in_valid`` has no effect.

Because the latency is 48 cycles, every framing error is known before the
block's first output beat is due.

Latency and output timing
-------------------------

If beat 0 of a good block is on ``bin_in`` in cycle t, beat k of the
corrected block is on ``bin_out`` in cycle t + 48 + k, with
``bin_out_valid`` high and ``bin_out_start`` high in beat 0 only. The output
stream is therefore the input stream delayed by 48 cycles, with the beats of
bad blocks removed. In every cycle with ``bin_out_valid`` low,
``bin_out_start`` and all of ``bin_out_data`` are 0.

Correction
----------

Each pair of a positive bin x_p and its mirror x_m is corrected with two
coefficients w_p and w_m::

    y_p = x_p + w_p * conj(x_m)
    y_m = x_m + w_m * conj(x_p)

Coefficients are complex, with signed 8-bit I and Q and 7 fraction bits
(range -1 to 127/128). With the mirror (a, b) and the coefficient (c, d) in
integer units, the products are formed exactly and rounded once::

    t_I = 128 * x_I + (c * a + d * b) + 64
    t_Q = 128 * x_Q + (d * a - c * b) + 64
    y_I = sat11(t_I >> 7)
    y_Q = sat11(t_Q >> 7)

where ``>>`` is an arithmetic shift (floor) and ``sat11`` limits to -1024 to
1023. For example, x_p = (100, -50), x_m = (200, 30) and w_p = (64, -32)
(0.5 - 0.25j) give t_I = 12800 + 12800 - 960 + 64 = 24704 and y_I = 193, and
t_Q = -6400 - 6400 - 1920 + 64 = -14656 and y_Q = -115 (floor of -114.5).

A block whose ``enable`` bit was 0 when its beat 0 arrived is corrected with
zero coefficients, so y = x, sign-extended to 11 bits.

Pair units and slots
--------------------

The eight pair units work in slots, one slot a cycle, 32 slots a block. Slot
s corrects beat b = B[s div 2] with its mirror beat 31 - b, where::

    B = 15, 13, 11, 9, 7, 5, 3, 1, 0, 2, 4, 6, 8, 10, 12, 14

In an even slot, unit u corrects positive lane u of beat b with mirror lane
15 - u of beat 31 - b. In the odd slot after it, unit u corrects positive
lane 15 - u with mirror lane u. Unit u therefore always handles lanes u and
15 - u, and the coefficient pair (slot s, unit u) belongs to positive bin
p = 16 B[s div 2] + (u for even s, 15 - u for odd s). Readback addresses
coefficients and accumulators by slot and unit. For example, bin 0 is slot
16, unit 0, and bin 255 is slot 1, unit 0.

Odd beats are corrected as their mirrors arrive and even beats after the
whole block has arrived. Slot s of a block whose beat 0 is on the port in
cycle 0 reads its operands in cycle 18 + s. Positive output beat k (and its
mirror 31 - k) is complete 5 cycles after its second slot, and the reorder
memory returns the beats in order at cycle 48 + k. Appendix A lists the
stage budget.

Estimator
---------

Every corrected pair of a measured block gives three products, from the
11-bit outputs::

    c   = y_p * y_m           (complex, no conjugate; 23-bit signed parts)
    P_p = |y_p|^2              (23 bits)
    P_m = |y_m|^2              (23 bits)

A window is 2^n good enabled blocks in a row (n is the ``window`` register
field). Each product is scaled before it is added, with rounding to nearest
so that the sum has no bias::

    v' = (v + 2^(n-1)) >> n      for n > 0
    v' = v                       for n = 0

The sum of 2^n scaled products stays below 2^22 in magnitude, so it never
overflows the 23-bit fields.

Each pair unit position u has two accumulator memories of 32 words, one word
a slot: the correlation (real part in bits [22:0], imaginary in [45:23]) and
the powers (P_p in [22:0], P_m in [45:23]). With ``EST_LANES`` = 8 each lane
measures its own unit in every block. With L lanes, lane l measures units
l, l + L, ... in rotation: in the j-th block of a window (j = 0, 1, ...), it
measures unit l + L * (j mod (8 / L)). The first measurement of a unit in a
window writes the scaled products without adding, so a window never adds
onto the one before it. In the window's last block, the units that are not
measured in it have their sums read from their own memories in the same slot
cycles, so all 8 units deliver their final sums in slot order, as at 8
lanes. With fewer lanes, n is at least log2(8 / L), so every unit is
measured in every window.

The four-lane part, ``neston_iqc_l4``, is this design at ``EST_LANES`` = 4
with the same ports, clocks, budgets and cycle behaviour. Its lane l
measures unit l in the even blocks of a window (j = 0, 2, ...) and unit
l + 4 in the odd ones, so units 0 to 3 are measured in blocks 0, 2, 4, ...
and units 4 to 7 in blocks 1, 3, 5, .... A pair is therefore measured in
2^(n-1) blocks of a window. The last block of a window is always odd, so
it measures units 4 to 7 and reads the sums of units 0 to 3 from their
memories. The correction, the update engine and the throughput are those
of the eight-lane part.

At the smallest legal window every pair is measured in exactly one block:

.. list-table::
   :header-rows: 1

   * - ``EST_LANES``
     - smallest n
     - units measured in the first block of a window
   * - 8
     - 0
     - 0 to 7 (the window has one block)
   * - 4
     - 1
     - 0 to 3 (4 to 7 in the second block)
   * - 2
     - 2
     - 0 and 1
   * - 1
     - 3
     - 0

A window restarts (its sums are dropped and the next good enabled block is
its first) after a bad block, after a block with ``enable`` clear, and after
a core reset. The window length n is taken at the start of each window's
first block and holds for the whole window.

Update engine
-------------

When a window closes with its last block n, the final sums of each slot go
to the update engine as they are written. For each slot s and unit u the
engine computes one complex step, in this order.

1. Smoothing. Each part of the correlation is filtered with [1 6 1]/8 over
   neighboring bins::

       c_s = (c_left + 6 * c + c_right + 4) >> 3

   The sum takes 26 bits, and c_s fits the 23-bit signed range again. A
   [1 2 1]/4 filter would pass almost nothing (0.0096) of an error that
   alternates from bin to bin, and the normalization below would turn that
   into a negative loop gain, so the pattern would grow from the noise (see
   Convergence). [1 6 1]/8 passes half of it.

   The neighbors of unit u are units u - 1 and u + 1 of the same slot,
   except that unit 7 takes its outer neighbor from unit 7 in the other slot
   of the same beat (the pair of bins 7 and 8 of the beat meet there), and
   unit 0, which holds both ends of a beat, takes itself in place of the
   missing neighbor.

2. Normalization. P = P_p + P_m (24 bits), from the pair's own sums, not
   smoothed. If P is 0, the step is 0.
   Otherwise let k be the position of the leading one of P, and idx the five
   bits below it (zeros fill below bit 0)::

       idx = ((P << (23 - k)) >> 18) & 31
       R   = floor((16384 + (32 + idx)) / (2 * (32 + idx)))     (256 to 130)

   so that 1/P is about R * 2^-(8 + k).

3. Step. For each part of c_s, with s the ``step`` register field::

       D = floor(c_s * R * 2^(7 - k - s))
       D = min(max(D, -65280), 65280)
       step = (D + dither) >> 8         (-255 to 255)

   D carries 8 bits below the coefficient LSB. The dither (0 to 255) gives
   stochastic rounding, so small steps are not lost. The I part takes bits
   [7:0] and the Q part bits [15:8] of the unit's dither generator.

4. New coefficients. Both coefficients of the pair take the same step::

       w_p' = sat8(w_p - step)
       w_m' = sat8(w_m - step)

   where sat8 limits I and Q each to -128 to 127.

Dither generator. Each unit has a 16-bit linear feedback shift register,
shifted left by one with the new bit r15 ^ r13 ^ r12 ^ r10 in bit 0
(x^16 + x^14 + x^13 + x^11 + 1). An update seed G, 0xACE1 after a core
reset, steps once (the same shift) at the start of every window's last
block, also when that block later turns out bad, ``freeze`` is set or the
update is dropped.
For the steps of that block, unit u's register starts at the new G rotated
left by 2u bits, and is used as it stands for slot 0 and shifted once before
each later slot.

Coefficient banks and the swap
------------------------------

The coefficients are held in two banks, active and shadow. The correction
reads the active bank. The update engine cannot read the old coefficients
itself, because the correction uses the read port of every coefficient
memory in every slot. It keeps its 32 slots of steps in a step store, and
takes the old values from the correction's own reads in block n + 1, the
next block after the window closed, after an idle gap of any length.
Each new value is written into the bank opposite to the one that the old
value was read from. The banks swap exactly between block n + 1's last read
and block n + 2's first read. The last two or three writes then land in the
new active bank, about 29 cycles before block n + 2 reads those slots. Block
n + 2 is therefore the first block corrected with the update. Every swap
adds one to the update count in ``STATUS`` (see Register port).

Because the write bank follows each read rather than a bank latched at the
window's close, one-block windows (n = 0) run back to back: block n's update
writes during block n + 1 and swaps before block n + 2, while block n + 1's
own window closes and writes during block n + 2.

An update is dropped, with nothing swapped, when block n + 1 is bad, when
block n + 1 arrives with ``enable`` clear, or when the window itself
contained a bad block (the window then restarts as above, so this can only
be its last block). Once the swap has happened, the update always finishes
its writes, even if ``enable`` is cleared for block n + 2 or the engine
would otherwise be clock-gated. A write that was dropped before its swap can
leave the shadow bank partly written. That does no harm, because the next
update writes all 32 slots of that bank before it becomes active.

Steps that are not yet used stay in the step store through an idle gap of
any length. A core reset clears the coefficients of both banks to zero (a
fill of 64 cycles), sets bank 0 active and drops any update.

Configuration timing
--------------------

``enable`` is taken at each block's beat 0 and travels with that block, so a
block is corrected wholly or not at all, and only enabled blocks are
measured. A block with ``enable`` clear drops an update that has not swapped
yet, and the next enabled block starts a fresh window. A change of
``enable`` that no block carries (cleared and set again within one idle gap)
has no effect. With ``enable`` clear, the estimator and update engine are
clock-gated, and the coefficients are kept.

``step`` and ``freeze`` are taken at the start of a window's last block and
govern all its 32 steps and the swap. With ``freeze`` set, windows still
close and restart, but nothing is written and no swap happens.

Legal settings. n is 0 to 15, and at least log2(8 / EST_LANES), the
smallest window of the table in Estimator. s is 0 to 15, and at least 1 at
the smallest legal window, at every lane count. The clamp holds the
registers. Because n and s are taken at different blocks, raising
``WINDOW`` and then writing 0 to ``STEP`` while a window of the smallest
length runs can give that one window s = 0. In a window of that length
the units of the first block are measured only there, and that block is
still corrected with the coefficients from before the last update, which
first reaches the block after it. Their error therefore follows::

    e(k+1) = e(k) - 2^-s e(k-1)

for window k. At s = 0 this oscillates with a period of 6 windows and does
not decay, and at s = 1 it settles. In a longer window those units are
measured again after the swap, which damps the loop at s = 0 as well.

At 8 lanes the smallest window is n = 0, so this is the rule of earlier
releases and the eight-lane part behaves exactly as before. At 4 lanes it
is n = 1. A register write of an illegal value stores the nearest legal
one, and a read returns what is stored. The clamp at each lane count is in
the neston-iqc interface (Registers).

Convergence
-----------

One correlation per pair gives one equation for two coefficients. With
images b_p and b_m in the input (x_p = s_p + b_p conj(s_m) and likewise for
x_m) the residual errors e = b + w follow::

    c = e_m P_p + e_p P_m

and equal steps drive e_m P_p + e_p P_m to zero while e_p - e_m stays as it
started. From zero coefficients and equal bin powers the loop settles at
e_p = (b_p - b_m) / 2 = -e_m. So an image that is equal at k and -k (a gain
or phase imbalance that is flat in frequency) is removed, and one that is
odd in frequency (an I/Q skew, with b_m = -b_p at equal powers) gives c = 0
and is not corrected at all. The model shows both cases.

The coefficient step per window is 2^-s of the normalized error, so the
mean error falls by a factor (1 - 2^-s) per window. What remains is noise.
The reference model's convergence runs, with random bins of 64 LSB rms in I
and Q and a flat image of 0.05 + 0.03j (7.5 LSB), give the residual image
below, as the rms of e over all 512 coefficients in coefficient LSBs (1/128).

.. list-table::
   :header-rows: 1

   * - (n, s)
     - residual image
   * - (10, 4)
     - about 1.2 LSB (-41 dB) from window 40 on
   * - (6, 4)
     - about 2.3 LSB (-35 dB)
   * - (4, 6)
     - about 3.1 LSB (-32 dB) at windows 400 to 600 and 3.7 LSB (-31 dB) at
       2,000 to 3,000
   * - (5, 1)
     - about 5.6 LSB (-27 dB) from window 10 on
   * - (0, 1)
     - about 70 LSB (-5 dB); bounded, but noise-dominated

For n of 1 or more, the loop holds every error pattern: the smoothing passes
at least half of each, and the division by the pair's own, equally noisy
power, which reads the pair's own correlation low by about 1/(2N) for N
blocks a window, still leaves the alternating pattern a gain of 0.27 at n = 1
and 0.47 at n = 4. A [1 2 1] filter could not outweigh that bias (at (4, 6)
its residual grew past 64 LSB after about 9,000 windows).

One-block windows (n = 0) are a test setting, not an operating point. A
single block measures each pair once, so its estimate is about 52 LSB rms
against an image of a few LSB, and the normalization bias then cancels the
filter's margin at the alternating pattern. At n = 0 the block keeps its
timing (block n + 2 uses each update), its drop rules and its saturation,
but the coefficients do not converge. Settings with 2^n times 2^s of about
2^10 or more give a residual of about 3 LSB or less.

Four lanes. Every unit is still measured in every window and both
coefficients of a pair still take the same step, so the loop at 4 lanes
settles at the same point, e_p = (b_p - b_m) / 2 = -e_m, and an I/Q skew
is still not corrected. A pair is measured in half as many blocks, so
where the noise of the estimates sets the level, as at (5, 1), that level
is about sqrt(2) higher than at 8 lanes with the same window. The smallest
window (n = 1) measures each pair in one block, as n = 0 does at 8 lanes,
and it is a test setting in the same way. The model's runs at 4 lanes
give:

.. list-table::
   :header-rows: 1

   * - (n, s) at 4 lanes
     - residual image
   * - (4, 4)
     - about 4.2 LSB (-30 dB)
   * - (5, 1)
     - about 7.9 LSB (-24 dB)
   * - (1, 1)
     - about 68 LSB (-5 dB); bounded, but noise-dominated

Register port
-------------

``csr_req`` is held with ``csr_addr``, ``csr_we`` and ``csr_wdata`` until
``csr_ack`` is high for one cycle, with read data in ``csr_rdata`` in that
cycle. A new request may be presented in the cycle after the acknowledge.
The configuration registers live on ``reg_clk`` and are acknowledged
without the core. A write to them is sent to the core over a crossing and
applied there as described above. Accesses to status, coefficients and
accumulators need the core and are carried across, served there and
returned.

Crossings. Every crossing is a four-phase handshake of level signals, a
request from one side and an acknowledge from the other, each reset only by
its own side. A reset can therefore only lower a level, and a falling level
is never a new event. Data crosses as a held bus, qualified by the
synchronized level. Every synchronizer is two flip-flops.

Readback. The core takes a coefficient or accumulator word from the next
read of that word by the data path, or reads the memory directly when its
read port is free and no update write is pending. The neston-iqc interface
(Register port) gives the round trip. A coefficient read returns the active
value of the slot's word, whichever bank holds it. The shadow bank has no
register address.

Update count. ``STATUS`` bits [31:16], ``update_count``, give the number of
coefficient bank swaps since the core last left reset, modulo 65,536, so a
swap at 65,535 brings the count to 0. The field is read only, and a write to
``STATUS`` still acts on bit 0 alone. Each update that swaps counts exactly
once, whatever the window length, so one-block windows (n = 0) add one a
block. Nothing else counts. With ``freeze`` set, windows close without a
swap. An update that is dropped (block n + 1 bad or arriving with ``enable``
clear, or a bad block in the window) swaps nothing. With ``enable`` clear no
window closes at all. In each of these cases the count stops where it was.

A write of ``freeze`` or ``enable`` reaches the core some time after its
acknowledge (neston-iqc interface, Configuration transfers). From then on
``freeze`` governs the windows whose last block starts later, and ``enable``
the blocks that start later, so the count can still rise by the updates
latched before the core has the new value. An update whose block n + 1
started with ``enable`` set swaps and counts even if ``enable`` is cleared
before its swap, and an update that has already swapped was counted at its
swap. A register reset does not clear the count, but it stops it in the same
way, because ``enable`` returns to 0 and the core then receives the default
configuration. The count goes on once ``enable`` is written again (see
Resets).

The core takes ``STATUS`` in the cycle in which it serves the request. The
count in it includes every swap that took effect at or before the start of
that cycle. A swap in the same cycle takes effect at the end of it, so it is
missing from that read and shows in the next one. The answer is then held
unchanged while it crosses back to the register side, and a swap during the
crossing also shows only in the next read.

The count lets firmware see when an update is in use. A change between two
reads shows that a closed window's update now corrects the blocks (block
n + 2 onward), and a count that stops while traffic runs with ``enable`` set
shows that updates are frozen or dropped. For example, at n = 4 with blocks
back to back, the count rises by one every 16 blocks.

The stop test has two limits that ``STATUS`` cannot show. First, the count
wraps. At n = 0 with blocks back to back a swap comes every 32 cycles, so
the count wraps every 65,536 x 32 = 2,097,152 ``core_clk`` cycles: 65,536 x
32 x 0.666 ns = 1.3967 ms at 1.5 GHz, and 65,536 x 32 x 0.714 ns = 1.4973
ms at 1.4 GHz. At window length 2^n it wraps every 2,097,152 x 2^n cycles.
Two reads must therefore be less than 2,097,152 x 2^n cycles apart, which
is 1.39 ms x 2^n at 1.5 GHz and 1.49 ms x 2^n at 1.4 GHz rounded down, or
they can see the same value while updates run. Firmware that serves both
grades uses the 1.5 GHz bound. Gaps between blocks only slow the count, so
the bound for the full block rate holds at any rate. Second, a core reset
between two reads restarts the count unseen (a read of 5, a core reset and
five swaps read 5 again), so it voids the difference of those reads.
Firmware learns of core resets from whatever drives ``core_rst_n``.

Bad block count. From release 1.4.1, ``STATUS`` bits [15:8],
``bad_block_count``, give the number of bad blocks (see Framing) since the
core last left reset. The count saturates at 255 and then stays there until
the next core reset, which alone clears it. The field is read only, and a
write to ``STATUS`` still acts on bit 0 alone, so clearing ``frame_error``
leaves the count as it is. Every bad block counts exactly once, whether it
ends at a missing beat or at an early start, and whether ``enable`` is set
or not. A block that starts during a core reset or the fill after it is
ignored (see Resets), so it neither sets ``frame_error`` nor counts. In
release 1.4 the field reads 0.

A block becomes bad in the cycle after its missing beat or early start is
on ``bin_in`` (when that beat sits in the port register), and it is counted
at the end of that cycle. A ``STATUS`` read includes the blocks that became
bad before the cycle in which the core takes ``STATUS``. A block that
becomes bad in that same cycle is missing from the read and shows in the
next one. ``frame_error`` in the same answer follows the same rule, so a
new bad block shows in both fields or in neither. As for the update count,
the answer is then held while it crosses back to the register side.

For example, with every fourth block cut short, the count reaches 255
after 1,020 blocks. A ``STATUS`` read after three swaps and 300 bad blocks,
with the core ready and ``frame_error`` still set, returns 0x0003FF03.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``core_rst_n`` low
     - 32 ``core_clk`` cycles
     - the data path, framing and ``frame_error``, estimator, update
       engine, the update and bad block counts, core side of the crossings,
       the core's copy of the configuration (to the register defaults); then a
       64-cycle zero fill of both coefficient banks and the accumulators
   * - ``reg_rst_n`` low
     - 4 ``reg_clk`` cycles
     - the registers, the register port and the register side of the
       crossings

The core minimum covers the two-stage reset distribution inside the core and
is longer than four ``reg_clk`` cycles, so the register side always sees the
core's ready level fall. The register minimum is longer than the core's
two-flop synchronizers need to see the register side's levels fall.

A core reset alone. Blocks in flight are lost and produce no output. While
``core_rst_n`` is low and during the fill that follows, ``bin_in`` is not
accepted (a block that starts then is ignored, and no framing error is set),
``bin_out_valid`` is low, and an access that needs the core is not
acknowledged. Because of the reset distribution, output beats can still
leave in the first three cycles with ``core_rst_n`` low, and the core is
ready between 64 and 80 cycles after ``core_rst_n`` rises. A request that is
still raised when the core is ready is then served. The configuration
registers keep their values and are acknowledged as usual, and the register
side sends the whole configuration to the core again when it sees the core
ready. The update count is 0 when the core is ready and stays 0 until the
first swap after the reset. No swap can happen during the reset or the fill,
because the reset drops any update.

A register reset alone. The registers return to their defaults, and
``csr_ack`` is low from the reset's first ``reg_clk`` edge (neston-iqc
interface, Register port). A transfer in flight is abandoned. The core keeps
running on its old configuration until the register side, after its reset,
sends the whole (default) configuration again, which it always does, within
the bound in the neston-iqc interface (Configuration transfers). The first
request after the reset is served normally, even in the first cycle after
``reg_rst_n`` rises.

A register reset alone does not clear the update count, but it stops it.
The default configuration that the register side sends has ``enable``
clear, so every block that starts after the core has received it carries
``enable`` clear. The updates already under way, whose block n + 1 started
before then, still swap and count. A pending update whose block n + 1
carries ``enable`` clear is dropped, and no window closes after that. The
count holds its value until ``enable`` is written again, and then goes on
from it with the next window that swaps. A ``STATUS`` read that the reset
abandoned returns nothing, and the next read returns the count as it
stands.

Both resets together act as both alone. The update count returns to 0 and,
with ``enable`` at its default, stays there until ``enable`` is written.

After scan test the update and bad block counts hold whatever was shifted
in, as every other register does, so the core must be reset before
function.

RTL freeze
----------

The RTL was frozen at commit bddb465, and the freeze was declared with
commit 3ae772c, which fixed the outline in the flow settings. A later RTL
change needs a reason from a sign-off or flow report, a review, or a failing
test, and is listed here with that reason.

Releases 1.0, 1.1 and 1.2 are rebuilt from their own commits (0e3e04f,
d086057 and cedf3b4), so later changes do not reach them. Release 1.3 opens
``rtl/`` and the constraints again. The constraints take the 1.5 GHz grade,
and the RTL changes only by taking in the update count. The testbench's
eight-lane top, its vectors and its list of pending runs stay locked.
Release 1.4 kept release 1.3's RTL, and release 1.4.1 built its count from
a patched copy of it. Release 1.5 changed ``rtl/`` in the step clamp alone,
which at 8 lanes synthesizes to the same netlist, so release 1.5's commit
(f76acf1) still builds releases 1.4 and 1.4.1, and they are rebuilt there.
Release 1.6 (revision B) takes the bad block count into ``rtl/`` and the
bench's checks of the count into ``tb/``, so no patch is left, and it
mends how a block takes its configuration. The four-lane part is made from
``rtl/`` as it stands, with the top renamed and 4 lanes as its default, so
the mend reaches it too.

.. list-table::
   :header-rows: 1

   * - release
     - change
     - reason
   * - 1.1
     - Each register file's ``rclk`` and ``wclk`` is gated by its own
       port's enable (``rd_en``, ``wr_en``) in the memory wrappers, with
       ``scan_en`` as the test enable. The macros' own enables and the
       function are unchanged.
     - The power report of signoff-5. The 42 register files drew 323 mW of
       the 420 mW of cell power on the sustained workload at TT, all of it
       clock-pin energy charged on every edge. Their ports are enabled in
       89 to 92% of the cycles, and those of the pairing buffer in 45%, so
       gating saves about 80 mW.
   * - 1.2
     - ``STATUS`` [31:16] ``update_count``, a 16-bit count of coefficient
       bank swaps in ``iqc_cdc_access``, the core side of the access
       transfer, cleared by the core reset. Release 1.2 added it to the
       release 1.1 layout as a functional ECO, and left ``rtl/`` as it was.
     - Firmware could only time an update's use from the window length and
       the block rate. With the count it knows that a closed window's update
       is in use before it reads a coefficient set back, can follow the
       convergence window by window, and sees when updates are frozen or
       dropped.
   * - 1.3
     - ``rtl/`` holds the update count of release 1.2, with no other
       change. The constraints take the speed grade (1.5 GHz by default, or
       1.4 GHz), and in shift they time ``scan_en`` from its port.
     - The DSP's 144 GS/s grade runs the slice at 1.5 GHz. The first layout
       at 666 ps showed no register-to-register path that needed an RTL
       change. In shift ``scan_en`` was held at 1, which left its tree to
       the scan-enable and clock-gate test-enable pins untimed.
   * - 1.4
     - No RTL change. The layout gains spare cells in its base layers.
     - A block without spares can only be fixed with a new full mask set.
   * - 1.4.1
     - ``STATUS`` [15:8] ``bad_block_count``, the bad blocks since the core
       reset, saturating at 255, in ``iqc_cdc_access``. Like release 1.2 it
       was a patch to a copy, built only from release 1.4's spares in the
       metal and via layers, and ``rtl/`` stayed as it was until release
       1.6.
     - ``frame_error`` shows only that some block was bad since it was last
       cleared. The count tells firmware how often framing fails, so that
       it can tell a single glitch from a failing link without polling, and
       it proves that the spares serve a real change.
   * - 1.5
     - ``iqc_csr`` keeps s at least 1 at the smallest legal window
       (``MIN_WINDOW``, n = 1 at 4 lanes) instead of at n = 0. At 8 lanes
       ``MIN_WINDOW`` is 0, and synthesis gives the same netlist as before
       the change byte for byte, with and without release 1.4.1's patch.
     - Design review, Release 1.5: the four-lane part (D3). At 4 lanes with
       n = 1 and s = 0 the units of a window's first block oscillate (see
       Configuration timing).
   * - 1.6
     - ``rtl/`` holds release 1.4.1's ``bad_block_count`` in
       ``iqc_cdc_access``, which now takes ``blk_abort`` from the bin
       input, with no other change. Synthesis gives the netlist of release
       1.5's patched copy byte for byte, and the four-lane part's netlist
       of release 1.5.
     - Revision B is a new full mask set of the eight-lane part, so the
       count no longer has to be built from spare cells. Release 1.4.1 had
       it only as a metal-only fix, which moved wires on M6, M7, V5 and V6
       in places.
   * - 1.6
     - ``iqc_update`` takes ``step`` and ``freeze`` at every block's start,
       at the edge that takes the block's ``enable`` and its window's n, and
       a window's last block uses the values it took. Before, they were
       taken one edge later, with ``win_last``. Both parts' netlists change.
     - A configuration set that reached the core between the two edges was
       split. At 8 lanes a one-block window (n = 0) then ran with n and
       ``enable`` from one set and s and ``freeze`` from the next, which
       can give n = 0 with s = 0, the setting that the step clamp exists
       to prevent. The bench's ``config_sets`` test fails on the RTL
       before the mend. The four-lane part carried the same latch, though
       there n and s never meet in one block.

The outline that the frozen netlist gives at 61% starting utilization, with
an aspect ratio of 1.5 and a 1.08 um margin, is fixed from the freeze on:

.. list-table::
   :header-rows: 1

   * - item
     - width
     - height
     - area
   * - die
     - 141.405 um
     - 211.028 um
     - 29,840 um2
   * - core
     - 139.212 um
     - 208.710 um
     - 29,055 um2

Appendix A: stage budget
------------------------

Cycle numbers are from the cycle in which beat 0 is on ``bin_in``.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - input port register (beat b held in cycle b + 1, written to the
       pairing buffer then)
     - 1
   * - slot s: pairing and coefficient read address (cycle 18 + s), memory
       output, operand register
     - 2
   * - complex multiply
     - 2
   * - add input bin, round, saturate (y held in cycle 23 + s)
     - 1
   * - reorder write, and read of beat k at cycle 45 + k
     - 2 or more
   * - output read register and output port register (beat k on the port
       in cycle 48 + k)
     - 2

Beat 0 completes in slots 16 and 17 (cycles 34 and 35), is in the reorder
memory from cycle 40, and is read from cycle 45. The 48 cycles leave the
pipeline 3 spare cycles against the shortest possible latency of 45.
