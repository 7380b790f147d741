Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A
second reading of the plan added cases S1 to S3. The reference model then
showed that the plan's [1 2 1]/4 smoothing lets short windows diverge, and
the change to [1 6 1]/8 was reviewed in the same way (K1 to K4), and so were
the register-file clock gates of release 1.1 (G1 to G6), before their RTL
was written. The update count of release 1.2, which is made as an ECO, has
a section of its own below (H1 to H10), and so has the 1.5 GHz grade of
release 1.3 (the plan's rows S1 to S3 of that grade, and V1 to V6). Each
row gives the failing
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
   * - G1
     - An ``ICGx1`` driving a macro clock pin (25 fF) alone takes 153 ps at
       SS. With the lead kept, the gate's enable latch closes that much
       earlier, and 28 of the 84 enables miss setup, the worst (estimator
       unit 0 read enable, 8 cells from ``y_enable``) by about 43 ps.
     - high
     - The tree builder gives every gated net a clock buffer of its own, so
       each gate drives one ``BUFx24`` beside it, and gate and buffer take
       62 ps at SS. The worst gate enable has +70 ps at SS (flow-6 trial A).
     - clock-gating setup at every gate at SS in the route check and in
       sign-off timing
   * - G2
     - The same lone ``ICGx1`` gives the macro clock pin a 314 ps slew at SS,
       over the macro's 227 ps limit.
     - high
     - The buffer after the gate (G1) gives 23 ps at the pin at SS.
     - sign-off slew check at SS and FF
   * - G3
     - With 153 ps in the gate, a 105 ps lead at SS would put every gate on
       the root net, and 40 ps at FF on third-level nets.
     - high
     - With gate and buffer at 62 ps the lead is built as before: 100 to
       112 ps at SS and 57 to 64 ps at FF (flow-6 trial A).
     - lead report and check of the clock tree step (at least 40 ps at FF)
   * - G4
     - The plan moved the -105 ps latency to the gates' clock pins, which
       the tree builder does not take as sinks, so the lead might not be
       built at all.
     - medium
     - The latency stays on the macro pins. The tree builder traces through
       the gates and builds it there (flow-6 trial A).
     - lead report of the clock tree step
   * - G5
     - The plan placed the gates on the west edge of each macro, but the 14
       pairing-buffer macros are mirrored and have their clock pins on the
       east edge.
     - low
     - No side is fixed. The placer puts each gate and its buffer by the
       macro's clock pins, and their wire is part of the lead that is
       checked.
     - lead report of the clock tree step
   * - G6
     - ``scan_en`` is held by case analysis in both sign-off modes, so its
       settling at the gates' SE pins before a capture edge is timed
       nowhere. The change adds 84 SE pins to the 44 there were.
     - low
     - None in the design. ``scan_en`` is a static test control, and the
       integration notes ask the tester to settle it one shift period
       (10 ns) before a capture edge.
     - not covered by a timing check

Release 1.2: update count
-------------------------

This part reviews ``STATUS`` [31:16] ``update_count`` as it is built for
release 1.2: the RTL patch (a 16-bit count in the core side of the access
transfer, fed by ``upd_swap`` and cleared by ``rst_n``, and the ``STATUS``
answer that carries it), the planned bench patch and vectors, and the
planned ECO stage on the release 1.1 layout (the count's cone copied from
the patched synthesis, the readback cones spliced, new clock sinks on
existing leaves, scan links, timing, equivalence and the checks of the ECO
layout). It was read against the neston-iqc specification (Coefficient
banks and the swap, Configuration timing, Register port, Resets, RTL
freeze), the neston-iqc interface (Registers, Configuration transfers,
Where requests meet) and the neston-iqc microarchitecture (Update count),
with the frozen RTL and testbench of release 1.1.

The cases were worked on the RTL cycle by cycle. Timing figures come from
the flow-6 final layout with its extracted parasitics in mode func, setup at
SS and hold at FF, which gives the same worst figures as its route check
(+11.4 ps setup, +8.7 ps hold). An added clock load is an estimate placed
on the extracted net, not a routed change. Simulations marked as review
runs were made on the patched copy for this review and are not kept in
the project: the frozen bench runs, a directed run at one-block windows
that compares the count with the ``upd_swap`` pulses in every cycle, a run
through the wrap, and four-state reset runs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - H1
     - The patched bench still reads the frozen vectors. The bench opens
       its vectors under a fixed folder, the copy's design description
       keeps the frozen folder as bench data, and the vector generator
       writes only into that folder, which is locked. On the patched copy
       bench ``traffic`` fails at "vector read of 0008 at line cycle 7653
       gave 00200003, expected 00000003" and bench ``readback`` at
       00040002 against 00000002 (review runs). Making the new vectors in
       place would change locked files.
     - high
     - The generator takes an output folder, and make writes the release
       1.2 vectors (count on) into the copy, with the generator named as
       their source. The bench patch takes the vector folder from a
       plusarg that the copy's runs carry, and the copy's design
       description names that folder as bench data. The frozen vectors
       stay, and the model still reproduces them with the count off. Their
       ``STATUS`` reads sit in idle tails with no update pending, so the
       count they expect does not depend on the crossing's timing.
     - bench ``traffic`` and ``readback`` on the patched copy with its own
       vectors; model check of the frozen vectors; to be run
   * - H2
     - The bench's ``STATUS`` check requires bits [31:2] to be zero, so
       bench ``framing`` fails on the patched copy ("STATUS read 004b0003",
       75 swaps). Bench ``csr``, ``resets`` and ``reset_reads`` pass (review
       runs), but only because each of their ``STATUS`` reads comes before
       the first swap after a core reset. A check that only masks [31:16]
       would leave all four blind to the field.
     - medium
     - The bench patch requires [15:2] to be zero and judges [31:16]
       against the reference's swap count over the read's window (from
       the request, or the end of a core reset that it met, to the
       acknowledge), as coefficient reads are judged. The reference counts
       a swap at the end of block n + 1's reads, clears the count with a
       core reset and wraps at 65,536.
     - bench ``framing``, ``csr``, ``resets`` and ``reset_reads`` on the
       patched copy; to be run
   * - H3
     - A read judged over its window cannot tell the two timing cases of
       the specification (Register port, update count). An RTL that
       answered with the count after a swap in the serve cycle, or that
       reloaded ``access_rdata`` while the acknowledge is high, would pass.
       A count without its reset also passes a two-state bench that starts
       its registers at zero, unless it reads after a core reset that
       follows a swap.
     - medium
     - The bench patch binds two assertions to the core side of the
       access transfer. In the cycle after a ``STATUS`` answer is taken,
       ``access_rdata`` [31:16] equals the count's value in the serve
       cycle, and ``access_rdata`` does not change while ``access_ack`` is
       high. The new run counts both cases (an answer taken in a swap
       cycle, a swap while an answer is held) and fails if either stays at
       zero. It reads ``STATUS`` at every phase under one-block windows,
       and again after a core reset that follows a swap. In the directed
       review run, 200 reads at one-block windows met 7 answers taken in a
       swap cycle and 121 swap cycles during a held answer, and each read
       returned the count of its serve cycle.
     - new bench run, the twelfth; mutants on the patched copy; to be run
   * - H4
     - The four-state reset run makes no register access and looks at
       ``csr_rdata`` only while ``csr_ack`` is low, where the register side
       holds it at zero. A patched RTL copy without the count's reset
       passes it (RESET PASS), while a ``STATUS`` read after the same reset
       returns xxxx0002 (review runs). The ECO checks reuse this run on the
       ECO netlist, so they cannot show that the count leaves reset known.
     - medium
     - The ECO's four-state run adds a ``STATUS`` read once the core is
       ready and requires 0x00000002 with no unknown bit. Its negative case
       removes the reset term of ``u_cdc_access.update_count`` and must
       fail. The patched synthesis (before the scan swap) reads 0x00000002
       from an unknown start (review run), because the reset term forces
       every input that matters in the count's D logic (both inputs of the
       top bit's XOR are forced high).
     - four-state reset run and its negative case on the ECO's final
       netlist; to be run
   * - H5
     - The plan links all 16 count registers into one scan link. The
       ungated registers around ``u_cdc_access`` are on chain 1, which has
       1,095 flops (the plan counts from chain 0's 1,094), so chain 1 grows
       to 1,111 and the ``core_clk`` chains differ by 17. The scan check of
       the layout allows them to differ by 1 at most, so it fails on the
       ECO layout.
     - medium
     - The 15 ``core_clk`` chains are consecutive pieces of one walk (the
       flops on either side of each cut lie within 7 um of each other), so
       the cuts can move. With the count on chain 1, chain 0 takes 2 flops
       from chain 1 and each following cut moves by 13, 12 and so on down
       to 1 flop, and every chain then holds 1,096. Only scan nets and the
       scan port links change, and their hold is repaired in both modes.
       The integration notes' chain table follows.
     - scan check and scan shift through every chain on the ECO layout,
       shift hold at FF; to be run
   * - H6
     - Each new register is clocked from the leaf of its nearest register,
       and nothing limits how many a leaf takes. The leaves near the access
       transfer have 18 to 22 sinks on a ``BUFx8``. With all 16 sinks on one
       of them (about 22 fF of pins and stubs), the leaf's slew goes from 26
       to 49 ps at SS and the worst hold at its flops from 13.2 to 4.9 ps at
       FF (``clknet_leaf_167``), 3.8 ps under the design's worst of 8.7 ps,
       more than the 2 ps that the ECO's targets allow.
     - low
     - The ECO's routed trial spread the 16 over five leaves (two to five
       each) and kept the hold at +8.7 ps. Three sinks (about 6 fF) cost up
       to 2.3 ps on the same leaves. The ECO caps the new sinks at three a
       leaf unless its report shows less, and the report gives each touched
       leaf's load, slew and latency at SS and FF, with the worst hold at
       its sinks before and after.
     - ECO report; route check and sign-off hold at FF in func and shift on
       the ECO layout; to be run
   * - H7
     - The specification (Resets, a register reset alone) and the
       interface (Where requests meet) say that after a register reset
       alone the count goes on counting. The register reset returns
       ``enable`` to 0 and the register side then sends that to the core,
       so blocks that start afterwards carry ``enable`` clear, the pending
       update is dropped and the count stops until ``enable`` is written
       again. In the directed review run at one-block windows the count
       went from 340 to 343 (one swap during the reset, two after it),
       stayed there for the next 20 blocks, and rose again once ``enable``
       was written. A bench written from the text fails on correct RTL,
       and firmware reads the stop as frozen or dropped updates.
     - medium
     - Both documents say that a register reset does not clear the count,
       that the count stops after the updates already under way (their
       block n + 1 started before the core received ``enable`` clear), and
       that it goes on once ``enable`` is written again. The RTL stays.
     - new bench run: register reset in mid-traffic at n = 0, count never
       lowered, no swap after the in-flight ones until ``enable`` is
       written; to be run
   * - H8
     - The interface rows "``freeze`` set" and "``enable`` cleared" describe
       the state after the core has the new value. A write reaches the core
       up to 150 ``core_clk`` cycles after its acknowledge, ``freeze`` then
       governs windows whose last block starts later, and ``enable`` the
       blocks that start later, so at n = 0 several swaps can still follow
       the acknowledge (three after a ``freeze`` write in the directed
       review run). The ``enable`` row also says that an update that has not
       swapped is dropped, which contradicts the row above it and the
       specification: an update whose block n + 1 started with ``enable``
       set swaps and counts even if ``enable`` is cleared before its swap.
     - low
     - Each row says from which block the write applies and that the count
       can still rise by the updates latched before it. The ``enable`` row
       keeps the rule of the row above it (dropped if block n + 1 carries
       ``enable`` clear).
     - new bench run: ``freeze`` and ``enable`` written at n = 0, the count
       judged by the reference's block rule; to be run
   * - H9
     - The firmware use in the specification (a change between two reads
       shows an update in use, a count that stops shows frozen or dropped
       updates) fails in two cases that ``STATUS`` cannot show. At n = 0
       with blocks back to back a swap comes every 32 cycles, so the count
       wraps every 65,536 x 32 x 0.714 ns = 1.50 ms, and two reads that far
       apart can see the same value. A core reset between two reads
       restarts the count unseen, so a read of 5, a core reset and five
       swaps read 5 again.
     - low
     - The specification gives the longest read interval for the stop
       test (under 1.50 ms x 2^n at full block rate) and says that a core
       reset between two reads voids their difference. Firmware learns of
       core resets from the system that drives ``core_rst_n``. The RTL
       stays.
     - documents only
   * - H10
     - The plan runs the wrap (65,536 swaps, about 2.1 million cycles) only
       outside CI, so a change that breaks it can land unseen. A review run
       of the patched RTL to the wrap and 15 swaps past it took 2.9 s with
       the simulator and read FFFF0002 then 00010002 on either side.
     - low
     - A project script runs the wrap in CI with the simulator, as the
       lanes runs do, and reads ``STATUS`` on both sides of it. The bench
       keeps its 12 runs.
     - that script in CI; to be run

Cases worked without a finding:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - case
     - result
     - checked by
   * - ``STATUS`` read served in the cycle of a swap
     - The answer is loaded from the count's register output, so the swap
       of that cycle is not in it and shows in the next read.
     - RTL; directed review run (7 such reads)
   * - swap while a ``STATUS`` answer crosses back
     - ``access_rdata`` loads only at a serve (needs ``access_ack`` low) or a
       readback answer (needs ``busy``, which a ``STATUS`` read never sets),
       so the answer holds.
     - RTL; directed review run (121 swap cycles during a held answer)
   * - core reset alone in mid-traffic, both resets together, a core reset
       during the fill
     - ``rst_n`` clears the count and the active bank together. No block is
       taken until the core is ready, and the reset drops any pending
       update, so the first read after it gives 0x00000002.
     - RTL; directed review run; frozen bench ``resets`` and
       ``reset_reads`` pass on the patched copy
   * - register reset during a ``STATUS`` transfer
     - The transfer is abandoned and the count is not touched (its
       counting is H7).
     - RTL
   * - ``freeze``, ``enable`` clear, bad block n + 1, bad block in the window,
       one-block windows
     - The count adds one for each cycle of ``upd_swap``, the pulse that flips
       the active bank, so it equals the bank flips since the core reset.
       Every drop rule and ``freeze`` suppress ``upd_swap``. At n = 0 it adds
       one a block.
     - RTL; directed review run (count equal to the ``upd_swap`` pulses,
       modulo 65,536, in every cycle)
   * - wrap from 65,535 to 0
     - The 16-bit add wraps.
     - review run through the wrap (H10)
   * - scan shift and capture of the new flops
     - The flops are ``SDFHx1`` in the ECO patch, with SE on the
       ``scan_en`` net of their neighbour. Each inverts, and the scan shift
       takes each chain's parity from the netlist, so a parity changed by
       the re-cut of H5 is followed. In capture the D logic is the
       function's.
     - scan shift on the ECO layout; to be run
   * - equivalence of the patch
     - With ``scan_en`` held at 0 and the scan outputs removed, the ECO
       netlist is compared with the patched RTL. The frozen netlist's
       ``access_rdata`` D pins carry the true next state (bit 16 holds
       through an ``OAI22x1`` from its own QN), so the splice is old D OR
       (STATUS load AND count), with the count taken from the inverse of
       its QN. A splice error that changes a returned value fails. Only an
       error that never reaches ``csr_rdata`` can pass, for example a load
       term without ``~busy``, which an abandoned readback's answer or the
       next serve overwrites.
     - equivalence of the ECO netlist with the patched RTL; to be run
   * - ``access_addr`` crossing into the new load term
     - The bus is held from before the synchronized request rises. Its
       worst path to ``access_rdata`` takes 305 to 327 ps of the 714 ps
       bound (slack at least +368.9 ps at SS), and +320.0 ps through the
       splice in the ECO's routed trial.
     - route check of the ECO layout; to be run
   * - gate added on ``access_rdata`` [31:16]'s D path
     - Worst setup at those D pins is +62.9 ps at SS (bit 26) and worst
       hold +26.2 ps at FF, so one more gate fits and hold only gains.
     - route check of the ECO layout; to be run
   * - loads added on ``upd_swap``, the core reset and the access flops
     - ``upd_swap`` sits 7 um from the access flops, and its paths have
       +197.5 ps setup and +21.4 ps hold. The core reset's root has
       +120.2 ps. The free area (fill and decap) in the 20 um square around
       the access flops is 108 um2, against about 15 um2 of new cells.
     - route check of the ECO layout; to be run
   * - power of 16 ungated flops at 1.4 GHz
     - Below 0.1 mW of the 429 mW workload power, so they get no clock gate.
     - estimate
   * - the held readback value
     - ``access_rdata`` has no reset. A ``STATUS`` answer taken before a core
       reset keeps the count of its serve cycle, as the specification's
       rule for the crossing says.
     - RTL
   * - frozen bench runs that do not read the field
     - ``workload``, ``config``, ``late_reads``, ``accum_reads`` and
       ``converge`` pass on the patched copy (review runs). Their
       ``STATUS`` reads only wait for ``core_ready``.
     - bench on the patched copy

How the release 1.2 findings were answered
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout runs named here are those of the release 1.2 checkout (eco-1,
the ECO layout, and signoff-7, its sign-off), and the trials before them
(neston-iqc runs, release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 5 55 40

   * - id
     - what was done
     - run
   * - H1
     - Answered another way than the row asks. The bench patch keeps the
       frozen vectors and their folder. A vector read of ``STATUS``
       compares [15:0] with the vectors exactly, as before, and the
       bench's reference, which now follows the vector runs that read
       ``STATUS`` (``traffic``, ``readback``), judges [31:16]. The model
       gives the count, and reproduces the frozen vectors with it switched
       off.
     - all 12 bench runs pass on the patched copy (signoff-7 bench)
   * - H2
     - As asked: [15:2] must be 0, and ``frame_error`` and [31:16] are
       judged together against the reference's hypotheses over the read's
       window. The reference steps the count at the swap (cycle 49 of
       block n + 1), clears it with a core reset and wraps it.
     - ``framing``, ``csr``, ``resets`` and ``reset_reads`` pass on the
       patched copy (signoff-7 bench)
   * - H3
     - In part. The sign-off bench may not reach inside the design, so no
       assertion is bound to the access transfer. The new run reads
       ``STATUS`` across a swap at all 32 offsets of a block, each judged
       in its exact serve cycle (the bench predicts the serve cycle from
       the clock edges and fails if the prediction is wrong), and reads 0
       after a core reset that follows swaps. A copy that took the count
       after the swap failed it (177 expected, 178 read). No mutant that
       reloads ``access_rdata`` while the acknowledge is high was tried,
       and such a fault is judged only over the read's window: that stays
       a weakness.
     - new run ``update_count`` (signoff-7 bench); five scratch RTL faults
   * - H4
     - As asked. The four-state reset run reads ``STATUS`` once both resets
       are over and needs 0x00000002 with no unknown bit. On the ECO
       layout its negative case takes the reset from
       ``update_count[15]``, which then reads X0000002 and fails.
     - ``make eco-reset4 eco-reset4-cut`` on eco-1
   * - H5
     - As asked. The new registers go into the scan links of their own
       clock domain, which lie on chains 0 to 4, and the ECO then moves the
       14 cuts of the ``core_clk`` walk (by 1 to 10 flops), so that all 15
       chains hold 1,096. Only scan inputs and the start of each chain's
       path to its ``scan_out`` port change nets. A cut that moved a
       repeater which also drove functional loads was caught by the
       equivalence check (no proof, exit 2) in a trial and is no longer
       possible.
     - scan check (differ by 0) and scan shift through all 16 chains on
       eco-1; equivalence of the ECO netlist
   * - H6
     - Each new register takes the clock leaf of the first register of its
       scan link, so the link sees no new skew. Five leaves take three or
       four new sinks each (20 to 23 sinks before, 23 to 27 after). A
       trial that took the nearest register's leaf missed hold on a new
       scan link by 8.6 ps at FF. The leaf with four new sinks is over the
       three that the row asks; the worst hold stays as in release 1.1.
     - ECO report; route check and sign-off hold on eco-1 (signoff-7)
   * - H7 to H9
     - The specification and the interface were corrected as asked.
     - documents only
   * - H10
     - As asked: ``make eco-wrap`` (3.6 to 3.8 s) runs in ``make ci``.
     - CI


Release 1.3: the 1.5 GHz grade
------------------------------

The plan's section on the 1.5 GHz grade was read once, before any change,
for budget faults; its rows are repeated here as GS1 to GS3 (S1 to S3 of
that reading, which are not the S1 to S3 of the plan's second reading
above). The changes of release 1.3 were then reviewed once more by a reader
who had no part in them. That reader had the requirements, the neston-iqc
specification, interface, clocking and integration notes as they stood for
release 1.2, the RTL with the update count folded in, the locked bench and
both limits files, the baseline (release 1.2's routed layout timed at 666
and 714 ps by path class) and a first layout at 666 ps, the planned
constraint change (the grade setting, ``scan_en`` timed in shift, the
crossings' bound at the grade's period), the planned flow change (the
bin-input balancing's floors for the 45 ps window) and the plan for the two
sign-off levels. The reader worked the cases on the timer, with our own
extraction, on a copy of the third trial layout (grade-3 in the neston-iqc
runs), and ran the locked bench at 0.666 and 0.714 ns. Sign-off's timer
reads hold 2.4 ps lower at FF and 2.9 ps lower at SS than our extraction on
release 1.2's layout.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - finding and failing case
     - severity
     - fix
     - covered by
   * - GS1
     - The per-class deficits came from a layout before release 1.1's power
       recovery, and only release 1.2's worst path (+10.4 ps, a bin input)
       was known. At 666 ps the bin input goes to about -6.6 ps, the update
       arithmetic may need up to 38 ps back, and clock skew is no free fix
       (a capture 38 ps later at SS is about 17 ps later at FF, which takes
       a scan link's +9 ps of shift hold below zero).
     - medium
     - Time release 1.2's routed layout at 666 and 433 ps, SS and FF, by
       path class with failing counts, before any change; take the
       arithmetic's time by moving a stage inside the update engine, not by
       skew; power recovery only after the grade closes.
     - baseline path classes (baseline-1); path classes at both grades on
       the release 1.3 layout
   * - GS2
     - The requirements' ceilings (latency at most 56 with no spread,
       feedback within 4 blocks) would pass a retiming that makes latency
       49 or slips the swap by a block.
     - low
     - The 1.5 GHz limits set latency to exactly 48 and feedback to at most
       2 blocks.
     - bench ``FIGURE`` lines at both levels; the locked bench's
       cycle-exact comparisons
   * - GS3
     - The drop at 1.5 GHz would keep the 1.4 GHz macro power.
     - low
     - The 1.5 GHz limits scale the macro figures by 1.5/1.4: 2.15 mW a
       32x46 and 3.22 mW a 64x64.
     - own drop check at the 1.5 GHz figures on the release 1.3 layout
   * - V1
     - Bin-input hold at SS was not guarded, and the balancing step spent
       it. It read hold at FF only and removed every stage that the FF
       floor allowed, without stopping when setup reached its goal: on the
       third trial it took 2 of 3 hold buffers off ``bin_in_data[316]``
       (setup 9.4 to 55.9 ps against a goal of 20) and left its hold at
       +3.1 ps at SS, about +0.2 ps at sign-off. The port path has no
       reconvergence credit, so at SS its launch and capture clocks are
       51.6 ps apart against about 21 ps at FF, and a buffer costs about
       2.2 times as much hold at SS as at FF.
     - high
     - Time hold at SS and FF in the balancing step, with each stage's
       delay at both corners; refuse a removal that leaves either corner
       under its floor (covering the 2.9 and 2.4 ps differences); remove
       only the fewest stages that bring setup to the goal; give the route
       check a hold floor at the bin inputs.
     - sign-off hold/func/SS and hold/func/FF at both levels; route check
       item ``bin_input_hold`` with its negative test
   * - V2
     - With ``scan_en`` free in shift, the route check's ``constrained``
       item fails: 321 data pins (``u_bin_input.in_data`` and the first
       core reset stage) are fed only by ports that shift holds still, and
       the check no longer skips data pins in shift. Sign-off takes the
       modes together and accepts them, since func times them.
     - medium
     - In shift, leave out only a data pin whose whole fan-in starts at
       ports that shift holds still; fail any other.
     - ``make check-route`` in shift at both grades; ``make
       check-route-test`` (the bin inputs taken off the still list must
       fail)
   * - V3
     - The flow's layout mode gives ``scan_en`` no timing at all, so hold
       repair never sees the 16,644 scan-enable and clock-gate test-enable
       pins that sign-off now times in shift. The worst was +6.5 ps at FF
       (ours), about +4.1 ps at sign-off, and nothing in the flow would
       repair a leaf that moves 4 ps later.
     - medium
     - In mode layout, give ``scan_en`` the shift mode's minimum side on
       both clocks and no maximum side, and apply its two false paths
       there as in shift.
     - path classes (``scan enable`` class) in shift; sign-off
       hold/shift/FF
   * - V4
     - The update count's wrap bound is too long at 1.5 GHz: the wrap is
       65,536 x 32 x 0.666 ns = 1.3967 ms, so a rule of 1.40 ms lets two
       reads 1.397 ms apart at full block rate return the same count while
       updates run. The released 1.50 ms text also let blocks every 34
       cycles wrap in 1.484 ms.
     - low
     - Round the bound down, or give it in ``core_clk`` cycles.
     - the document; the wrap run checks the wrap itself
   * - V5
     - ``signoff/pending`` had no drop row for ``neston_iqc_1500``, so that
       level would end FAIL rather than OPEN, and kept a stale row for the
       ECO level. The macro power table ran only at 1.4 GHz.
     - low
     - Add the 1.5 GHz row with the own check's figures, remove the stale
       row, and run the macro power table at each grade.
     - ``make signoff`` at both levels
   * - V6
     - The integration notes said that no mode times ``scan_en`` and that
       the tester settles it one shift period before capture; the shift
       constraints now allow it to change only 0 to 5 ns after each clock's
       mean arrival. They also named one functional constraints file where
       there is now one per grade: the 1.4 GHz file on the 1.5 GHz part
       leaves the bin inputs 202 ps where the block closed 233 ps.
     - low
     - Rewrite the scan section with ``scan_en``'s budget on both clocks,
       name each grade's files and budgets, and say that one timing model
       per corner serves both grades.
     - the integration notes; ``make handoff-test``

Cases worked without a finding: the locked bench at 0.666 and 0.714 ns
(all 12 runs, latency 48, 2 blocks of feedback, 16 bins a cycle; the
clock ratio moves only the slip of a register-side read); each level's
power run uses its own grade; every budget at 714 ps is equal to or looser
than at 666 ps, and hold, the macro clock lead, pulse width and the port
register skew bar do not depend on the period; the bin outputs (+32.7 ps),
the core reset (at least +97.8 ps with 333 ps outside), crossings (+252
ps), the register port and ``scan_en`` in shift (+3,293 ps) at 666 ps; the
two ``scan_en`` false paths and their priority over the crossing bound; an
inverter as the port buffer of a control input; one timing model per
corner for both grades.

How the release 1.3 findings were answered
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout runs named here are those of the neston-iqc runs, release 1.3:
baseline-1 (release 1.2's layout timed at both grades), the trials grade-1
to grade-6, flow-7 (the release layout) and its sign-off at the two levels.

.. list-table::
   :header-rows: 1
   :widths: 5 55 40

   * - id
     - what was done
     - run
   * - GS1
     - As asked for the baseline: release 1.2's routed layout timed at 666
       and 714 ps by path class, setup at SS and hold at FF in func and
       shift, with failing counts. At 666 ps 445 endpoints failed: the
       accumulator arithmetic (-26.8 ps, 235), the update arithmetic (-20.3
       ps, 132), the bin inputs (-5.6 ps, 34) and 44 other paths within or
       between units. The first layout at 666 ps (grade-1), synthesized and
       placed for the period with the RTL unchanged, met every
       register-to-register path (update arithmetic +16.1 ps), so no stage
       moved inside the update engine and no RTL path asked for a change;
       no clock skew was spent. Power was recovered only once the grade
       closed (threshold recovery after routing, grade-4 on).
     - baseline-1; grade-1 to grade-6; path classes of flow-7 at both grades
   * - GS2
     - As asked, by the locked 1.5 GHz limits.
     - bench figures at both levels (48 cycles, 2 blocks, 16 bins a cycle)
   * - GS3
     - As asked: the own drop runs at each grade's workload and macro power.
     - ``make check-drop-grades`` on flow-7
   * - V1
     - As asked. The balancing step reads hold at SS and FF with each
       stage's delay at both corners, keeps 6.5 ps at FF and 6.0 ps at SS
       (our extraction) and stops at the setup goal; the route check holds
       the bin inputs to 2.5 ps at FF and 3 ps at SS, and its negative test
       fails on floors of 100 ps. Taking whole buffers out then left 13
       inputs short of setup (grade-4, -6.3 ps), since a hold buffer costs
       about 27 ps at SS and 14 ps at FF there; a last step gives those
       inputs SLVT cells on their path, one at a time and timed each time,
       while both holds keep their floors (248 cells on grade-5).
     - route check and path classes on grade-5 and flow-7; sign-off
       hold/func/SS and hold/func/FF at both levels
   * - V2
     - Answered another way. With ``scan_en`` free, shift also times the
       capture cycles, so shift now gives the functional inputs the scan
       ports' budget (half the shift period) on their own clocks, and
       nothing is left untimed; sign-off's crossing check had listed 1,117
       of those inputs as asynchronous in shift on grade-5. The route
       check again takes every data pin in shift.
     - route check in shift at both grades; sign-off crossings, grade-6
   * - V3
     - As asked: the layout mode gives ``scan_en`` a minimum side on both
       clocks and no maximum side, with its false paths. The worst
       ``scan_en`` hold in shift went from +6.5 ps (grade-3) to +25.7 ps
       (grade-4).
     - path classes (``scan enable``), grade-4 on
   * - V4
     - As asked: the specification gives the bound in cycles (2,097,152 x
       2^n) and as 1.39 ms x 2^n at 1.5 GHz and 1.49 ms x 2^n at 1.4 GHz,
       rounded down.
     - documents only
   * - V5
     - As asked: a drop row for each level, the ECO level's row gone, and
       the macro power table at each grade.
     - ``make signoff``
   * - V6
     - As asked in the integration notes.
     - documents; ``make handoff-test``

Release 1.4: spare cells, and 1.4.1, the bad block count
--------------------------------------------------------

The plan's section on spare cells and metal-only fixes carries its own
review, rows P1 to P4. The spare plan (neston-iqc floorplan, Spare cells)
and the specification of ``STATUS`` [15:8] ``bad_block_count`` were then
read once more by a reader who had no part in them, with the insertion,
reserve and chain scripts as they stood, the patch to the RTL, the first
placed and routed layouts with spares (spare-1 in the neston-iqc runs) and
the kit's LEF and Liberty files. Rows R1 to R10 are that reading.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - finding and failing case
     - severity
     - fix
     - covered by
   * - P1
     - The ``STATUS`` splice cannot be repaired in metal. The access
       transfer's read-data registers reach ``STATUS`` only through one
       more gate on each D pin, which had about +15 ps at 666 ps; a spare
       gate and an 80 um detour cost about 80 ps at SS.
     - high
     - Keep about 80 ps of setup at those D pins (a repair margin, no
       threshold recovery in their cones), put the access transfer's
       spares within a few microns of them, and try the fix on the
       candidate layout at both grades before release 1.4.
     - route check ``setup_reserve``; the fix's trial and sign-off
   * - P2
     - Held neighbours can cover a spare's pin access, and M3 is already
       full in places.
     - medium
     - Hold only nets with wires on M6 or M7; keep the spare outputs'
       access open, for example with an M2 blockage over each.
     - a trial that connects the spares near the framing and access
       transfer with no open or router violation
   * - P3
     - Sixteen equal chains are impossible: ``reg_clk`` spares can only
       lengthen chain 15.
     - low
     - Chains 0 to 14 within one flop of each other; chain 15 takes the
       ``reg_clk`` spares.
     - floorplan and scan check; scan shift through every chain
   * - P4
     - A short hop on M1 between spares breaks the routing-layer rule.
     - low
     - Route the fix on M2 to M5; only old tie wires leave M1.
     - a check that the fixed layout has no new signal shape on M1
   * - R1
     - Nothing tries the fix on the base before the base layers freeze, and
       nothing compares the masks of the two releases, so every claim of
       the plan (kinds, distances, reserve, access) is on paper.
     - high
     - Make the fix's trial on the candidate part of release 1.4's
       sign-off, timed at both grades, proved equivalent, and compared
       with the base mask by mask.
     - the fix stage on the candidate; the fix's sign-off with
       ``[frozen]`` base layers and upper masks
   * - R2
     - The tap reserve leaves out nets the count needs: the core reset
       leaf (spare flops have no reset pin) and the registers of the
       ``STATUS`` load term (``sync_out``, ``access_ack``, ``busy``,
       ``access_addr[8]`` and ``[10]``, ``fill_busy``). A tap on one of
       them slows paths that no check then sees, and the listed taps are
       only judged at the end.
     - medium
     - Add them to the list; better, tap existing nets; put about 3 fF on
       each tap net during repair.
     - route check ``tap_reserve`` at both grades
   * - R3
     - The reserve is derived for one XOR, but the splice is two gates
       (an inverter and an OAI21), about 97 ps at SS at the plan's 15 fF.
       It holds only because the trial's access spares stand 0 to 5 um
       from ``access_rdata[15:8]`` (about 50 ps). ``u_csr.csr_rdata`` is
       reserved with a wrong reason: release 1.2 spliced ``access_rdata``
       alone.
     - medium
     - Derive the reserve from the two gates at the distance the
       placement gives, bound that distance, and give ``csr_rdata`` its
       own reason or drop it.
     - route check ``setup_reserve``; the fix's trial
   * - R4
     - Two control clusters hold release 1.2's 16-bit count only at no
       margin (12 XOR and XNOR for 16 sum bits, 16 inverters for the
       splice alone).
     - low
     - More XOR, XNOR and inverters per cluster, or say that such a count
       takes three clusters.
     - floorplan check; the fix's trial
   * - R5
     - The grid's first column stood east of the reorder macros, about
       31 um round them from the 354 output registers of the west strip;
       a pipeline stage as a grid fix would break the 48-cycle latency;
       two grid points have no free site (46 clusters and 1,764 spares,
       not 48 and 1,792).
     - medium
     - State the grid's purpose as small fixes on paths with slack, put
       clusters in the west strip, correct the counts.
     - floorplan check ``spare_count``
   * - R6
     - The output blockage keeps the pin's M2 segment but no way out of it:
       on spare-1, 49 of 1,512 spare outputs had no free M3 track over the
       segment.
     - medium
     - Block M3 over the segment as well, or lengthen the M2 blockage, and
       count free exits in the route check.
     - a route-check item; the fix's trial
   * - R7
     - Spare flops' clock leaves are fixed in the base and never compared
       with the registers a fix joins them to.
     - low
     - Report each control cluster's spare-flop clock arrival against its
       anchors at SS and FF, with a limit.
     - the tree step's report; sign-off hold on the fix
   * - R8
     - The specification's sentence on which bad blocks a read includes
       contradicts itself, and a missing beat has no beat that "breaks" the
       block.
     - low
     - Say that a block is counted at the end of the cycle in which it
       becomes bad, and that a read includes those that became bad before
       its serve cycle, as ``frame_error`` does.
     - the bench's exact-cycle check of the count
   * - R9
     - Interface rows on "the count" now read for both counts: after both
       resets a bad block makes ``STATUS`` 0x00000103 with ``enable``
       clear, not 0 until the first swap; register reset, ``freeze`` and
       ``enable`` stop the update count only.
     - medium
     - Say "update count" in those rows and give the bad block count's
       behaviour.
     - the bench's reset checks of the count
   * - R10
     - The freeze table, the scan sentence under Resets, the integration
       notes (chain lengths, ``scan_en`` sinks, capture values of the spare
       flops) and the microarchitecture do not cover the change.
     - low
     - Update them once release 1.4 is built.
     - documents; floorplan and scan check

How the release 1.4 findings were answered
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The runs named here are those of the neston-iqc runs, release 1.4: the
trial layouts spare-1 and spare-2, the candidate flow-8, and the fix's
trials fix-1 to fix-11.

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - id
     - what was done
     - run
   * - P1
     - As asked. The 64 read-data D pins keep 80 ps at SS at 666 ps
       through a repair margin from the tree on, and 2,873 cells in their
       cones keep their threshold. flow-8 has 103.5 ps there; the fix
       spends 41 ps of it (62.1 ps left at ``access_rdata[14]``).
     - route check ``setup_reserve`` on flow-8; fix-11 at both grades
   * - P2
     - As asked: only nets with wires on M6 or M7 are held, the others may
       move on M2 to M5, and an M2 blockage covers one shape of each spare
       output. The fix connected 76 spares with no open or router
       violation. Holding M6 and M7 missed: the router took six of the
       fix's nets onto M6 and M7 and moved the wires of nine held nets
       there (see the run record and the pending row).
     - fix-11; the fix's sign-off ``frozen``
   * - P3
     - As asked: chains 0 to 14 hold 1,112 flops each and chain 15 holds 92,
       the 16 ``reg_clk`` spares among them.
     - floorplan and scan check on flow-8; scan shift
   * - P4
     - As asked: the fix's nets route on M2 to M5, and the M1 check finds no
       new M1 wire or patch (the fix's 284 new vias land on pins).
     - ``make eco-check-m1`` and its negative test on fix-11
   * - R1
     - As asked: the fix stage runs on the candidate, and its sign-off at
       both grades compares the base layers, pins, order, outline, clock
       tree and upper masks with the candidate's (``[frozen]``), with
       equivalence to the patched RTL.
     - fix-11; the fix's sign-off
   * - R2
     - As asked, in part: the core reset and the six registers of the load
       term are in the tap list, and the fix taps behind buffers and
       inverters where a net has no M6 or M7 wire. No load is put on the
       tap nets during repair. The tap on ``in_block`` cost 17 ps when its
       gate stood at the access transfer (fix-10, +3.3 ps), and 11.6 ps
       once gates that read a tap stand by its driver (fix-11, +8.6 ps).
     - route check ``tap_reserve`` on flow-8 (20.2 ps); fix-10, fix-11
   * - R3
     - As asked: the reserve is derived from the inverter and OAI21 at
       the distance the plan gives (neston-iqc floorplan, Spare cells), and
       ``csr_rdata`` keeps it for a new register-port field. The distance
       is not bounded by a check.
     - fix-11 (splice 41 ps)
   * - R4
     - Answered in the plan's text: a count like release 1.2's takes three
       control clusters. The mix was not changed.
     - floorplan check
   * - R5
     - As asked: the grid's first column stands 3 um inside the west edge,
       48 clusters, 1,792 spares; the grid's purpose is given and the
       pipeline example is gone.
     - floorplan check ``spare_count`` on flow-8
   * - R6
     - Not done: M3 over the blocked segment is not kept, and no check counts
       free exits. The fix reached all the outputs it used.
     - listed as a weakness
   * - R7
     - Not done: no report of the spare flops' clock arrival against their
       anchors. Hold on the fix's paths is judged by its sign-off.
     - listed as a weakness
   * - R8
     - As asked, in the specification's text.
     - bench ``update_count`` run on the patched copy
   * - R9
     - As asked, in the interface's rows.
     - bench reset checks on the patched copy
   * - R10
     - As asked: freeze table, scan sentence, microarchitecture and
       integration notes.
     - documents

Release 1.5: the four-lane part
-------------------------------

The plan's section on the four-lane part (``neston_iqc_l4``, the same RTL
at ``EST_LANES`` = 4 with its own outline) was read before any work on it,
against the released floorplan, grid and register rules, with the figures
of the frozen netlist. Rows D1 to D5 are that reading. The answer to each
is in the four-lane part's run record.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - finding and failing case
     - severity
     - fix
     - covered by
   * - D1
     - The M6 straps run east to west, so their share of the M6 tracks
       grows as the core gets shorter. The released strap count on a core
       195 um tall reads 14.6% x 208.71 / 194.6 = 15.7%, over the 15%
       limit, and even 10,000 fewer cells give 15.2%.
     - high
     - The M6 straps follow the part's own feed rows, with no edge pair
       within half a pitch of a core edge. The outline derivation reports
       the M6 and M7 shares.
     - track shares in the drop step of the part's floorplan and in the
       final check of its layout
   * - D2
     - At a core about 130 um wide the fourth VSS feed line (130.83 um)
       lies outside the core. VSS then keeps 15 points for about 173 mW,
       24% more current a point, and the drop rises to about 3.3%. The
       drop step as it stood would move those points onto a strap inside
       and count points that the top cannot feed.
     - high
     - Choose the feed grid's phase after the first synthesis, so that
       four lines of each rail lie inside the core with the power column
       under the fourth. The phase goes into the integration notes. The
       drop step fails when a feed line or point lies outside the core or
       off its strap.
     - the floorplan's drop estimate at the derived outline; the drop
       step's negative test with a line outside the core; the own drop
       on the final layout
   * - D3
     - At 4 lanes with n = 1 and s = 0, units 0 to 3 are measured in a
       window's first block, which is still corrected with the old bank,
       so their error follows e(k+1) = e(k) - e(k-1) and oscillates
       without damping. The register clamps s only at n = 0.
     - medium
     - At the smallest legal window, s is at least 1 at every lane count.
       This is the 8-lane rule in general form, and the 8-lane logic does
       not change.
     - bench check of the clamp at 4 lanes; convergence runs at 4 lanes
       at (1, 1), a write of (1, 0) and a longer window; equivalence of
       the 8-lane netlists before and after
   * - D4
     - The plan said that the identification register reads 4 lanes. The
       lane count is ``PARAM`` [3:0], and ``ID`` is the same constant in
       both parts.
     - low
     - The plan names ``PARAM`` [3:0].
     - bench read of ``PARAM`` at 4 lanes
   * - D5
     - The instance-area estimate of 15,400 um2 sits at the low end. 10,000
       to 14,000 fewer cells at the frozen netlist's 0.148 um2 a cell give
       15,750 to 16,340 um2, a core 131 to 134 um wide, on both sides of
       the 132.3 um that the fourth feed line needs.
     - medium
     - The plan gives the range and leaves the outline, the feed phase and
       the strap count to the first synthesis.
     - the outline derivation in the floorplan description

Release 1.6: revision B
-----------------------

Revision B is the next full mask set of the eight-lane part. Its plan folds
release 1.4.1's count into ``rtl/``, gives the eight-lane flow the settings
that the four-lane part took from release 1.4's findings, and keeps the
fix stage so that a later fix can use the new spares. The plan was read
against the runs of releases 1.4, 1.4.1 and 1.5 (neston-iqc runs) and the
fix stage as it stood. Rows B1 to B3 are that reading. The runs that cover
them are those of the release run of release 1.6, which has not been made.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - finding and failing case
     - severity
     - fix
     - covered by
   * - B1
     - With ``SPARE_OUTPUT_M3`` the base puts an M3 blockage over each spare
       output, one track wider than the output on each side, but the fix
       stage removes only the M2 blockages inside the pin's box. A used
       output then keeps its M3 blockage, and the fix's net has to leave on
       the M2 tracks that belong to its neighbours. On the first layout
       with spares (spare-1), 49 of 1,512 outputs had no free M3 track. No
       layout with the M3 blockages has been through the fix stage, and the
       plan had the fix stage leave main with the patches.
     - medium
     - The fix stage stays on main and removes every blockage that the base
       put over a used output, on M3 as well as M2. A connection trial on
       a copy of the routed database connects every pin of the access
       transfer's and the framing's spare clusters and routes them on M2 to
       M5 with the nets on M6 and M7 held. It must end with no open, no
       router violation and no change on M6, M7, V5 or V6. It runs in
       ``make signoff`` on revision B's layout and on the four-lane
       layout, and it is seen to fail once with the M3 blockage left in
       place.
     - ``make connection-trial`` and ``make PART=l4 connection-trial``,
       each with ``connection-trial-test``
   * - B2
     - The tap reserve of 15 ps is the 11.6 ps of release 1.4.1's tap on
       ``in_block`` with 30% on top, and 11.6 ps holds only because the fix
       stage places the gates that read a tap by the tap's driver. With its
       gate placed elsewhere the same tap cost 16.9 ps (fix-10), which
       leaves -1.9 ps at 1.5 GHz against a reserve of 15 ps. The plan's
       spare section also still asked 80 ps on the tapped control nets, a
       second figure for the same pins.
     - medium
     - The placement rule stays in the fix stage on main, and the
       integration notes name it beside the spare list. The floorplan
       description asks 80 ps at the read-data registers only and the tap
       reserve on tapped nets.
     - route check ``tap_reserve`` on revision B's layout; the connection
       trial's setup at the tapped outputs
   * - B3
     - Nothing checks the 4.0 ps of hold that the bin inputs are meant to
       keep at sign-off. The route check asks the bin inputs at FF only
       for the 2.5 ps allowance for the gap to sign-off's extraction, so
       flow-9, at +4.3 ps in our extraction, passed it and signed off at
       +3.1 ps.
     - low
     - The route check holds the bin inputs at FF to the balancing's floor
       of 6.5 ps (``BIN_HOLD_FLOOR_FF``), so that the 2.5 ps allowance
       leaves 4.0 ps at sign-off. l4-4 (+6.7 ps) passes it.
     - route check ``bin_input_hold`` on revision B's layout and on the
       four-lane layout, with ``make check-route-test``; sign-off hold at
       both grades

How the release 1.6 findings were answered
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The runs named here are those of the neston-iqc runs, release 1.6:
revision B's trial layouts flow-11 to flow-16 and the release run's
flow-17, l4-6 and signoff-29 to signoff-31, and the mended flow-18.

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - id
     - what was done
     - run
   * - B1
     - The fix stage stays on main and removes both blockages over each
       spare output it uses, and a fix cell may name its spare. The
       connection trial wires every pin of the eight access and framing
       clusters (448 cells, 1,408 pins) on both layouts with no open and no
       router violation, and leaves no blockage over a used output; with
       the M3 blockages kept it fails on all 386 of them. It missed the
       upper masks: every one of the trial's nets stays on M2 to M5, but
       the router moves the M6 and M7 wires of nets it holds to make way
       (187 nets on revision B, 331 on l4-4). Revision B now routes
       its tie nets and spare flops' outputs below M6, without which seven
       of them had to be routed again and release 1.4.1's fix replayed on
       the layout stopped, and keeps half of M2 to M5 free over each
       control cluster. The misses are listed in ``eco/trial_pending``.
     - flow-13 to flow-17, l4-6; ``connection-trial`` and
       ``connection-trial-test`` in the release run
   * - B2
     - As asked. The placement rule stays in the fix stage and the
       integration notes name it beside the spare list; the floorplan
       description asks 80 ps at the 64 read-data registers only. The
       route check's tap reserve on revision B is +20.2 ps at 1.5 GHz
       (15 asked), and after the trial the tapped outputs keep +8.1 ps
       at ``in_valid``. On l4-4 the trial left -5.0 ps at ``in_valid``, lost
       on paths the router had moved rather than on the taps themselves,
       and that miss is listed too.
     - route check on flow-17; the connection trials
   * - B3
     - As asked. The route check holds the bin inputs at FF to 6.5 ps at
       both parts. Timed one corner a run, some of revision B's bin inputs
       kept their hold buffers and fell short of setup, which two new
       steps after routing mend (neston-iqc clocking, Port registers).
       flow-17 kept +8.0 ps at FF in our extraction, and sign-off's hold
       was +8.3 ps at both grades (+3.1 ps in release 1.4). The extraction
       gap check then found revision B's gap larger than release 1.4's
       allowances (2.51 ps at FF against 2.5, 4.14 ps at SS against 4.0),
       which failed the release run. From f9769fa the allowances are the
       part's own (3.0 and 4.5 ps on revision B) and the floors follow, so
       the route check holds revision B's bin inputs at FF to 7.0 ps
       (flow-18: +7.9 ps).
     - route check on flow-17, flow-18 and l4-6; signoff-29, signoff-30;
       the extraction gap on flow-17
