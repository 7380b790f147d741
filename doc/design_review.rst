Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A
second reading of the plan added cases S1 to S3. The reference model then
showed that the plan's [1 2 1]/4 smoothing lets short windows diverge, and
the change to [1 6 1]/8 was reviewed in the same way (K1 to K4). Each row gives the failing
case, its severity, what the design does about it, and the test or run that
covers it. "Bench" runs are those of the top-level testbench
(``tb/neston_iqc_tb.sv``), and "model" checks are those of
``model/test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - One-block windows back to back: writing the last slots of an update
       into a bank latched as shadow, after it has already swapped, loses
       slots 30 and 31; waiting for all writes slips the swap to block
       n + 3.
     - high
     - The swap falls exactly between block n + 1's last read and block
       n + 2's first, and the last writes land in the new active bank about
       29 cycles before they are read. Each write goes to the bank opposite
       its read (see S1).
     - bench ``workload`` (one-block windows, exact outputs of every slot);
       model check of slots 29 to 31 in block n + 2
   * - R2
     - Rounding each step to the coefficient LSB stalls the loop once the
       step is below half an LSB (image 0.06 + 0.03j at n = 4, s = 6 stays
       at -23.5 dB). At n = 0 and s = 0 the loop oscillates with a period
       of six blocks.
     - high
     - Dithered (stochastic) rounding of the step; s is at least 1 when n
       is 0, enforced when the register is written.
     - model convergence runs at (4, 6), (10, 4) and (0, 1); bench ``csr``
       (clamping)
   * - R3
     - Below 8 lanes the accumulators never restart: units measured first
       in a later block of the window add onto the previous window or onto
       uninitialized words.
     - high
     - A unit's first measurement in a window writes without adding; n is
       at least log2(8 / L); the closing block reads the unmeasured units'
       sums from their own memories.
     - project script ``tests/lanes`` at 4 and 1 lanes over several
       windows from reset
   * - R4
     - A core reset could raise a spurious readback acknowledge with stale
       data when a toggle handshake and the reset cross in separate
       synchronizers.
     - high
     - Four-phase level handshakes, each level reset only by its own side;
       a falling level is never an event.
     - bench ``resets``: a core reset and a register reset in each cycle of
       a configuration and of a readback transfer
   * - R5
     - Coefficient readback could wait forever under continuous traffic (a
       shadow word is never read by the correction, an active word that
       just missed its slot waits for the bank to swap back).
     - high
     - Readback returns the active value of a slot's word whatever the
       bank, matched on the slot alone; the shadow bank has no address.
     - bench ``csr``: readback of every slot under continuous traffic, with
       freeze set and clear
   * - R6
     - A framing error in block n + 1 leaves the shadow bank partly written
       at the swap, and a bad block's sums reach the update engine.
     - medium
     - The update is dropped with no swap if block n + 1 is bad or
       disabled; a window with a bad block restarts; the step store keeps
       the steps through idle gaps of any length.
     - bench ``traffic``: a framing error, an enable change and an idle gap
       in the block after a window closes
   * - R7
     - Configuration taken at a block boundary splits a block (enable) or an
       update (freeze).
     - medium
     - ``enable`` travels with each block from its beat 0; ``freeze`` and
       s are taken at the start of a window's last block and n at its
       first.
     - bench ``config``: each change at every phase of a block and of an
       update
   * - R8
     - Truncating the 2^-n scaling biases the sums low by (2^n - 1)/2 and
       sets an image floor.
     - medium
     - Round to nearest (add 2^(n-1), then shift); the sum still fits 23
       bits.
     - model check of window sums against exact sums; convergence at
       n = 10
   * - R9
     - One correlation per pair is one equation for two coefficients, so
       equal steps remove only the part of the image that is equal at k and
       -k; an I/Q skew is never corrected.
     - medium
     - Kept, because the requirements define the estimator this way. The
       specification states the convergence point, and the README lists it
       as a limitation.
     - model skew case
   * - R10
     - Treating unit 7 as an edge smooths each beat as two halves.
     - low
     - Unit 7 takes its outer tap from its own pair in the other slot of
       the beat; only unit 0 holds beat ends.
     - model check against a direct [1 6 1] filter over the bins (since
       K1)
   * - R11
     - The first grid cannot hold the static drop within 3%: over the
       macros only M5 to M7 carry power, and a mesh estimate gave 4 to 9%.
     - high
     - Feed grid first, macro columns under M7 feed lines, accumulator
       columns split, M4 and M5 straps over the logic.
     - drop analysis at the floorplan, then sign-off ``ir`` at every layout
   * - R12
     - An early macro clock branch built as 50 ps at SS shrinks to about
       28 ps at FF and fails the macros' 50 ps hold.
     - medium
     - Offset of at least 40 ps at FF (about 70 ps at SS), split within the
       last two tree levels, with room for buffers at the macro pins.
     - sign-off hold at FF on macro inputs, first routed layout
   * - R13
     - The correction schedule slips one cycle (beat 1's mirror is only
       registered at cycle 31).
     - low
     - Beat 1 takes slots 32 and 33, beat 0 slots 34 and 35; the latency
       is fixed at 48 cycles.
     - bench FIGURE ``latency_cycles``
   * - S1
     - With one-block windows, a write bank latched when the window closes
       picks the bank that the previous update is about to make active, so
       the update overwrites the active bank and the next swap selects a
       bank without it.
     - high
     - No latch: each new value goes to the bank opposite the one its old
       value was read from.
     - bench ``workload`` (one-block windows, exact outputs); model check
       of one-block windows
   * - S2
     - Clearing ``enable`` right after a swap drops the two or three
       writes still pending, leaving a mix of old and new coefficients in
       the active bank.
     - medium
     - An update can be dropped only before its swap; after it the pending
       writes finish, and the engine's clock stays on until they have.
     - bench ``config`` (enable cleared at every phase of an update)
   * - S3
     - After a register reset alone the core keeps running on the old
       configuration while the registers read their defaults.
     - medium
     - The register side sends the whole configuration after its own
       reset, and the core keeps its settings until that transfer arrives.
     - bench ``resets`` (register reset alone in mid-traffic)
   * - K1
     - With [1 2 1]/4 an error that alternates from bin to bin passes with a
       gain of 0.0096, and normalizing by the pair's own noisy power makes
       its loop gain negative (-0.67 at n = 0, -0.006 at n = 5). At (4, 6)
       the residual grows past 64 LSB after about 9,000 windows, at (0, 1)
       within 10 blocks.
     - high
     - Smoothing changed to [1 6 1]/8, which passes half of that pattern.
       Every pattern then has a gain of at least 0.27 for n of 1 or more.
     - model convergence runs at (10, 4), (6, 4), (4, 6) and (0, 1)
   * - K2
     - The [1 6 1] sum needs 26 bits; a 25-bit sum as used for [1 2 1]
       overflows with random 23-bit inputs.
     - low
     - The specification states a 26-bit sum; c_s fits 23 bits.
     - model step check; bench vectors with saturated sums
   * - K3
     - Written as l + 6c + r + 4, the add chains and takes about 730 ps at
       LVT, more than a 714 ps stage.
     - medium
     - The add has a register stage of its own, written as one
       five-operand sum that synthesis builds as a carry-save tree.
     - placed timing at SS (flow-1: not among the failing paths)
   * - K4
     - At n = 0 the normalization bias cancels the filter's margin at the
       alternating pattern, and one block's estimate (about 52 LSB rms) is
       far above the image; s = 0 would diverge.
     - medium
     - n = 0 is a test setting: the specification promises its timing, drop
       rules and saturation, not convergence, and s is at least 1 there.
     - bench ``workload`` (timing at n = 0); model run at (0, 1)
