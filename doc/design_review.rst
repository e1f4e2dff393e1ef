Sagebrush-LM design review
==========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Rows R1 to R12 are the
findings of that review. Rows S1 to S4 are the findings of the second review,
made after the architecture changed. Rows T1 to T7 are design faults that the
project's own tests found later, row T8 one that sign-off found in a
record run of release 1.2, rows T9 to T12 faults found at the top's ports
after release 1.3, and row T13 a layout fault found in release 1.4's top after
its release. Rows C1 to C14 are the weaknesses taken up
for closure and hand-off, with what was found and the check that now covers
each. Rows G1 to G5 come from the review of the release 1.1 targets, and rows
D1 to D11 from the review of the clock gating plan, which two reviewers who
had no part in it worked through with only the requirements and the plan, one
for function and one for timing and layout. Rows H1 to H5 come from the review
of the release 1.2 targets, and rows K1 to K14 from the review of the chain
order plan (section Test of the specification), which one reviewer who had no
part in it worked through with only the requirements and the plan. Rows E1 to
E5 come from the review of the release 1.3 plan (spare cells, ``scan_en``
timing and the C13 change), and rows F1 to F9 from one reviewer's reading of
the C13 fix against the specification, with directed and random runs of the
crossing. Every fix is part of the specification.

Bench runs are named by their ``test=`` plusarg. All twelve bench runs pass in
both simulators. The other checks named below are the project's own checks
(latency, scan shift, flat timing, clock trunks, reserved M7, SLVT share,
channel width), the four-state reset test, the floorplan check, the partition
assertion checker, which is bound into every partition while the bench runs,
and the sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 12 28 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A tile whose ``sum(w)`` is not a multiple of 4 (widths 1, 0, 0, 0 give 64 bits) ends inside a beat. Fetching ``floor(sum(w) / 4)`` beats hangs the unpacker, and fetching one beat leaves the pointer at bit 64, so the next tile is decoded from padding.
     - High, hang or wrong plane in ordinary content
     - Payload padded to whole beats and ``ceil(sum(w) / 4)`` beats fetched. The pointer moves to the next beat boundary at the tile end inside the one-cycle loop. Bit buffer cleared at ``frame_start``.
     - ``test=tiles`` (every width in every sub-block, sums 1, 2, 3, 5 and 31). The partition's sign-off timing, which includes the pointer loop.
   * - R2
     - A header burst enters the shared in-order return path while the header store is full, so the payload behind it waits and the plane deadlocks. Waiting for an empty store costs two round trips per group.
     - High, deadlock
     - Header bursts of up to 4 beats, requested only when the store has room for the whole burst, counting headers in flight.
     - ``test=workload`` and ``test=latency200`` (raw planes, 1,024-pixel lines). The assertion checker's header store check, which fails if the store refuses a header beat.
   * - R3
     - A 1440-wide layer shown by one half. Raster numbering over a 720-wide plane reads the left half from tile row 1 on, and a plane that crosses the split inside a tile cannot start there.
     - High, wrong pixels in the normal split-panel case
     - Per-plane tile stride, first tile column and a crop of 0 to 15 pixels, with index ``row * stride + first_column + column``.
     - ``test=split`` (left and right halves) and ``test=windows`` (crops 0, 1, 12 and 15)
   * - R4
     - Return-buffer entries are held from grant until sent, not only for the read latency, and without a feed buffer the last beat also waits on decode. At 200 cycles one raw plane fell to 0.121 to 0.128 beats a cycle against 0.1406 needed.
     - High, rate below 1,000 pixels per thousand cycles
     - Headers fetched ahead (R2), a four-beat feed FIFO in the partition that takes the feed at full rate, and full rate specified up to 180 cycles of read latency for the workload's lines, recomputed with whole-burst reservations. The conditions on line width, content and latency are in the interface (section Pixel stream). The 200-cycle case is measured and reported.
     - ``test=workload`` at 180 cycles (1,000 pixels per thousand cycles), ``test=latency200`` (969), and the ``test=rate`` measurements (record ``full_rate_conditions``)
   * - R5
     - ``LANES`` chosen by cell count alone can be 3 (one cycle's pixels span two widths and two bank words, so ``4 * w * LANES`` is wrong) or 1 (decode at exactly the output rate, so the output stalls at each tile-row change).
     - High, cannot be built at 3, rate lost at 1
     - Only 2 and 4 are built, and the one nearer 26,000 cells is chosen.
     - The first synthesis at 2 and at 4, which chose 4. ``test=lines`` and ``test=random`` at ``LANES = 4``, with tile-row changes at many line lengths.
   * - R6
     - After ``presetn`` alone the APB side's expected read toggle is reset while the core's is not, so every later read returns the previous read's data with OKAY. The access just after ``rst_n`` ended had two stated outcomes (error and hold).
     - High, wrong register data
     - A tag carried through the crossing, completion only on a matching tag, and the expected tag taken from the synchronized response after either reset. A core access while core-ready is low fails with ``apb_pslverr``, and only ``presetn`` and a pending core response hold ``apb_pready`` low.
     - ``test=apb_reset`` and ``test=core_reset`` (each reset alone in mid-traffic, an access in the first cycle after each reset), ``test=registers`` (read after read)
   * - R7
     - Frame N runs. Software writes base X, ``CTRL.START``, then base Y meant for frame N+2. All reach the pending set before the copy, so X is never shown. A second ``START`` had no defined outcome.
     - High, wrong frames in back-to-back use
     - ``STATUS.ARMED`` set by ``START`` and cleared by the copy. Pending writes and ``START`` while armed fail with ``apb_pslverr`` and have no effect.
     - ``test=registers`` (back-to-back frames, writes before and after ``START``, second ``START``)
   * - R8
     - A header beat with SLVERR and all-ones data gives widths of 15 and a 15-beat payload burst that overruns the next tile's slot and can cross 4 KB. An unaligned ``payload_base`` lets an 8-beat burst cross 4 KB. RRESP was dropped.
     - High, AXI protocol violation
     - Errored beats stored as zeros with a sticky per-plane error bit and interrupt. Widths above 8 decoded as 8 and flagged. Low address bits of both bases read as zero, and addresses wrap modulo 2^40.
     - ``test=errors`` (SLVERR, DECERR and EXOKAY on header and payload beats, all-ones and wide headers, a short burst on each plane). The bench's AXI checks (4 KB, ARLEN, RREADY) in every run.
   * - R9
     - ``rst_n`` low for one cycle let the top leave reset three cycles before the partitions and capture a stale ``req_valid``. A reset pulse shorter than one ``pclk`` period let the ``clk`` side of the crossing leave reset against a stale write pointer and replay old writes.
     - High, hang or corrupted configuration
     - The top and the partitions leave reset in the same cycle (equal pipeline depth). The crossing's ``pclk`` side leaves reset first and the ``clk`` side only after that release is synchronized back.
     - ``test=core_reset`` (one-cycle and 3 ns pulses) and ``test=apb_reset`` (3 ns pulse). The four-state reset test, which fails on any unknown control output after reset.
   * - R10
     - The four return-buffer macros side by side put 630 of 840 pins against a neighbour, with M1 to M4 blocked over each macro. Stacked, they are 134 um tall, more than the 60 um band.
     - High, cannot route
     - Two mirrored pairs whose pin edges face a shared channel of 10.064 um, 53.6 um wide in all.
     - The top's detailed route with no marker, and the routing check of the top's sign-off run. The floorplan check covers the bank channels of the partition only.
   * - R11
     - With 600 ps of insertion delay, 909 - 400 - 30 ps leaves 479 ps, so the tree seemed to allow at most about 332 ps at the AXI port registers.
     - None as written. Port budgets count from the mean clock arrival at the port registers, which integration balances.
     - The specification states the convention and keeps each interface's registers within about 30 ps of their mean arrival on one branch.
     - Sign-off port budgets and port-register skew at both corners. Flat timing, which measures skew and insertion delay across both levels at SS and FF.
   * - R12
     - The SRAM timing at SS (218 ps clock-to-output, 50 ps setup) comes from a typical-only view.
     - Medium, figures are estimates
     - Marked as estimates and derated by 10% in sign-off.
     - The documents mark SRAM-dependent figures. The 10% derate in the constraints of both levels.
   * - S1
     - A plane whose crop is not a multiple of 4, shown on a 1,024-pixel line, spans 257 bank words and overflows its line banks.
     - High, wrong pixels at the line start
     - Only words that hold shown pixels are written, the bank address wraps, and the 257th word, which holds at most three shown pixels, is kept in a 96-bit overflow register for each bank.
     - ``test=lines`` (cropped 1,024-pixel lines, raw pixels in the 257th word over three tile rows). The assertion checker's bank check, which fails if a bank is read and written in one cycle.
   * - S2
     - Asserting ``presetn`` could replay an old register write in the core, because the ``clk``-side pointer flip-flops saw an unsynchronized reset.
     - High, corrupted configuration
     - The reset request is synchronized into ``clk``. The ``clk`` side blocks reads first, and the ``pclk`` write pointer is cleared only after ``clk`` has acknowledged.
     - ``test=apb_reset`` (``presetn`` pulses with a write in flight, no replay afterwards)
   * - S3
     - A register write just after ``CTRL.START`` was refused by the core but reported as successful.
     - High, silent loss of configuration
     - Writes return a tagged response with an error bit as reads do, and ``apb_pready`` stays low until it arrives.
     - ``test=registers`` (writes after ``START`` during a frame fail with ``apb_pslverr``)
   * - S4
     - With an 8-entry header store, raw planes reached only about 85% of full rate at 180 cycles of read latency.
     - High, rate below 1,000 pixels per thousand cycles
     - A 16-entry header store, with the full-rate latency recomputed.
     - ``test=workload`` at 180 cycles
   * - T1
     - A write accepted in the first ``pclk`` cycles after a short ``rst_n`` pulse entered the request FIFO after the reset request had reached ``pclk``. It was cleared unread and still completed with OKAY, because the response tag's reset value matched the tag sent.
     - High, silent loss of configuration
     - Core-ready on the ``pclk`` side of the crossing also requires the synchronized reset request to be absent. An access still waiting when the crossing enters reset ends with ``apb_pslverr``.
     - ``test=core_reset`` (``rst_n`` and ``presetn`` pulses at eight places in the ``pclk`` period, each followed at once by a write)
   * - T2
     - With a 64-cycle batching timer an interrupt event reached ``IRQ_STATUS`` up to 8.7 ``pclk`` cycles after it, over the interface's bound of 8.
     - Medium, interface bound missed
     - The events are batched every 32 ``clk`` cycles, which gives about 6.1 ``pclk`` cycles.
     - ``test=registers`` (``FRAME_DONE``) and ``test=errors`` (RRESP errors), each timing ``apb_irq`` over 48 event phases
   * - T3
     - With 12 pixel credits a plane that started early kept 3 pixels queued in its join FIFO for the whole frame, 21 cycles from its read to ``pix_data``.
     - Medium, latency bound missed
     - 9 credits, equal to the measured credit loop.
     - Latency check
   * - T4
     - Holding a bank word for its four pixels put the fourth pixel 21 cycles after the word's read.
     - Medium, latency bound missed
     - Every shown pixel reads its own bank word.
     - Latency check
   * - T5
     - The partitions' assertions fired from random start states in the top's gate simulation, before reset had acted.
     - Medium, sign-off gate simulation failed
     - The assertions moved out of the RTL into a checker that the project's own assertion run binds into every partition.
     - The partition assertion checker with the bench, and the sign-off gate simulation
   * - T6
     - Shift mode timed the reset pins against the crossing's one-period bound, so flat shift setup failed on paths that the tester never exercises.
     - Low, false timing failure
     - The tester holds both reset pins inactive while the chains shift, and the shift constraints set them constant by case analysis.
     - Flat timing and the sign-off timing in shift mode
   * - T7
     - Synthesis gave each test-mode reset bypass mux a hazard-free form whose consensus term joined the reset pin and the synchronized reset, so with ``test_mode`` at 0 ``rst_n`` still reached 1,261 registers and clock-gate enables structurally, and the reset crossing check failed.
     - Medium, sign-off crossing check failed
     - Each bypass is an inverter and an and-or cell of the kit (``reset_bypass``), which synthesis keeps as drawn, so ``test_mode`` at 0 holds the pin's product term at 0.
     - Sign-off crossings on the routed top, the four-state reset check, and the test-mode frame of ``test=core_reset``, which a bypass stuck in functional mode fails
   * - T8
     - The chain order moved the input of a repair buffer that the old last flop of the top's chain 4 shared between ``scan_out[4]`` and its own hold path, so ``u_output_stage.entry[4][23]`` fed back another register's output. The scan shift check passed, because the chain itself was whole.
     - High, wrong pixel bit
     - The walk back from an output port stops at the first net with other loads, and only the port's branch moves to the new last flop. The partition's clock tree stage is now checked for equivalence in CI, with a damaged copy that must fail.
     - Sign-off equivalence and gate-level bench at both levels, CI steps equivalence-cts-plane_decoder and equivalence-cts-fault
   * - T9
     - The arbiter's fit flag was registered from the head burst's length of the cycle before the pick. A request written into an empty queue changes the head at that edge, so the flag judged the slot's old length, and a grant took a plane's reservation past its 32 beats (29 + 4, 30 + 8, 28 + 5). The ring then overwrote beats not yet sent: wrong pixels, payload bursts of the wrong length and false width and feed length errors.
     - High, wrong image under ordinary traffic
     - The fit check reads the head as it stands. Full rate at 180 cycles of latency is kept.
     - ``test=tiles`` (payloads of 1, 1, 8 and 8 beats at 180 cycles of latency), and the read slave's count of each plane's outstanding beats in every run (record ``top_port_faults``)
   * - T10
     - A core reset cleared the interrupt crossing's toggles, and the APB side took a toggle's fall as an event unless a two-flop copy of the early core reset stage caught it. A ``rst_n`` pulse up to about 6 ns (a 2.4 ns pulse that only ``clk`` samples in test mode) set again ``IRQ_STATUS`` bits that software had cleared.
     - Medium, false interrupt after a short reset
     - The toggles, the pending events and the timer take the crossing's own core-side reset, and the APB side ignores toggles while the crossing is in reset and for two ``pclk`` cycles after it. Events just before a reset may be lost (interface, section Errors and interrupts).
     - ``test=core_reset``: pulses of 0.909, 3, 6 and 100 ns in functional mode and 0.909, 2.4, 6 and 50 ns in test mode, at several phases
   * - T11
     - The armed set was copied one cycle after ``frame_done`` cleared ``BUSY``, so ``STATUS`` could read ``ARMED`` 1 and ``BUSY`` 0 with the count already advanced.
     - Low, one inconsistent status word
     - The copy is made in the cycle the running frame ends, and the active-register gate's stated enable follows it.
     - ``test=registers`` (14 frame ends with a ``STATUS`` read at swept edges), the clock gate assertions
   * - T12
     - The APB outputs took their reset from the stage behind the APB reset synchronizer, one edge late, so an access in its access phase completed OKAY in the second ``pclk`` cycle of an APB reset, and ``apb_irq`` stayed high for that cycle.
     - Medium, a port accepts a transfer in reset
     - ``apb_pready``, ``apb_pslverr`` and ``apb_irq`` take the synchronizer's output, as the core's port registers do.
     - ``test=apb_reset`` (an ``ID`` read, an ``IRQ_ENABLE`` write and a ``STATUS`` read held into ``presetn``), and the bench's check of the three outputs from the second ``pclk`` edge of every APB reset
   * - T13
     - The partition's abstract had its obstructions clipped to the outline on every layer, to keep the north pins open on M5, but the grid's via stacks on the rails at the north and south edges stand up to 23 nm beyond the outline. In release 1.4's top an M3 line end of a signal via stood 14 nm north of the M3 pad of such a stack in ``u_plane2``, at (329.481, 203.064) um, below the kit's 18 nm. Sign-off's deck drops M1 to M3 spacing markers that touch an edge of 36 nm or less, so its DRC passed, and on a large die it reads only sampled windows.
     - High, a spacing fault in the handed-off GDS
     - The partition's view script adds each supply shape beyond the outline from V2 up to the abstract as an obstruction of its own; M1, V1 and M2 there are the row rails that the top's first row draws over them. The top was laid out again on the new abstract. The top's own abstract, which the writer covered only to its own shapes, now gives every shape beyond its outline, the partitions' stacks at the south edge among them, as obstructions for the chip's router, apart from the partitions' V1 rail cuts at the south edge, which stand 9 nm out under its M1 and M2 obstructions.
     - Own checks ``metal-gaps-plane_decoder`` and ``metal-gaps-compositor``: every gap below each metal layer's smallest spacing, over the whole layout of each level. They find the 14 nm gap in release 1.4's top and none in the new one, and the negative run with that line end drawn into the partition fails. The sign-off item stays open in ``signoff/pending`` with a reason that starts with 'tool:'.
   * - C1
     - Top mutant 17 (``pop`` stuck at 1 in the feed router's ``header_high``) writes a header beat's upper half before it arrives. It shows only if the two halves of a beat reach a partition on separate cycles, which the feed distributor never does, so the mutant survives the bench.
     - Low, rests on the feed interface's rule that the halves come on consecutive cycles
     - None in the RTL. The rule is now asserted instead of assumed: the feed port check (every upper half on the cycle after its lower half) and the feed router check (no header beat's lower half taken without its upper half next).
     - The assertion run over all twelve bench runs in all four partitions. Its negative run sends the upper half two cycles late in a copy of the feed distributor, which the bench alone passes and both checks fail.
   * - C2
     - The 16-bit ``FRAME_COUNT`` was never taken past 65,535. A counter that saturated there would pass every sign-off run, which end after at most 53 frames.
     - Low, status field only
     - None needed, the counter wraps to 0.
     - Own check ``frame-count-wrap``: 65,536 one-pixel frames (4.3 million cycles, about 12 s in the simulator), ``FRAME_COUNT`` read as 65,535 and then 0, and a four-plane frame checked pixel by pixel after the wrap. It fails on a copy whose counter stops at 65,535. It is no sign-off run, because it would take the bench far past its 40 s budget.
   * - C3
     - The top's abstract covered all of M7 with one obstruction, so a chip router reading it could not use the reserved M7 bands that the chip's display and NoC nets need.
     - Medium, integration
     - The view script cuts the M7 obstruction into the pieces between the bands, each one wire spacing short of a band.
     - The reserved-band check reads the abstract as well as the DEF. The abstract written before the fix fails it, and so does its negative copy with M7 covered whole.
   * - C4
     - The late clock-to-output arcs of some launching registers are kinder in the Liberty views than in the routed layouts, by up to 9.8 ps in the partition and 15.1 ps in the top at SS, for a cause inside the model writer that was not found.
     - Medium, timing by the views could hide a setup miss at the chip
     - No corrected view. The integration notes state the margins to keep (10 and 16 ps at SS, 5 and 7 ps at FF). Inside the block the partition's margin is covered, since every path from a partition output has at least 216 ps of setup slack at the top.
     - Own check ``view-timing``, which compares every port arc of both views at SS and FF with the routed database and holds all other arcs to 5 ps. It fails on a view with one setup arc made 20 ps kinder. The cause, found later (record ``view_output_load``), was the check itself: it read the tables at the set load, where a timer adds the output pin's capacitance (the level's own wire on the port). Read that way, every arc agrees within 0.2 ps, and the margins are gone.
   * - C5
     - The top's sign-off read +50.4 ps of setup at SS and flat timing +43.4 ps. The worst path lies wholly in the top, so the partition's view is not the cause. The 7 ps come from the parasitics: the layout's extraction gives 6.5 ps more delay than sign-off's, and the timers differ by 0.5 ps.
     - Low, both positive
     - None. Flat timing with the layout's extraction stays the binding figure.
     - Own check ``flat-timing`` at SS and FF in both modes, and ``view-timing``.
   * - C6
     - The 6 mW between the parts and the top's 300.6 mW was never traced. It is the 1.5 mW that sign-off adds to each of the four register files on top of their Liberty power. The same addition of 3.0 mW to each line bank means the macros are counted twice, about 102 mW in all.
     - Low, the power and the IR drop read high
     - None in the design. The split by level and group is recorded, and the macro figures are the specification's.
     - The power split record of the top, from the fifth top sign-off run
   * - C7
     - The top has 21,409 synthesized cells against a planned 17,000. The plan gave no split, so the cause was unknown.
     - Low, plan only
     - The planned size is corrected from a per-unit count. Most of the difference is 2,761 inverters after flops that have only an inverted output, the double set of core registers with their clock gates, and the read multiplexers of flop FIFOs.
     - ``make unit-cells``, whose total must equal the flat netlist's
   * - C8
     - The hand-off constraints sourced a file of the sign-off installation to take the port budgets' reference from the mean clock arrival, so they could not be read without it. The register nearest the mean arrival differs between SS, TT and FF.
     - Medium, integration
     - One stand-alone file for each mode and corner, with the reference pin and the budgets written in from the routed layout.
     - Own check ``handoff-sdc-check``, which gives equal port slacks with the project's constraints at SS and FF in both modes and levels. It fails on a copy with one budget changed by 10 ps.
   * - C9
     - Partition mutant 97 (the feed FIFO's valid flag loses its reset) survived. In functional mode the reset pipeline holds a partition in reset for two or more ``clk`` edges, and the top's ``feed_valid`` is already low at the last one. In test mode ``rst_n`` reaches every flop directly, so a pulse can span a single edge, and a valid flag without its reset keeps a feed half that was high before that edge, which shifts the next frame's first header burst.
     - Low, test mode only, and the RTL has the reset
     - None in the RTL. The bench lacked the case.
     - ``test=core_reset``: in test mode, a core reset across exactly one ``clk`` edge while plane 0's feed runs, then a frame on all four planes checked against the model. A hand-mutated copy fails it with 118 errors. The pulse meets a feed beat because the bench is deterministic, and the bench cannot see ``feed_valid`` itself, so an edit earlier in the run could move it into a gap unnoticed.
   * - C10
     - Partition mutant 8 (``frame_done`` inverted in the pixel output) clears the partition's ``stat_busy`` one cycle after ``frame_start``. It cannot show at the compositor's ports. The top's ``frame_busy`` rises at the copy, before the configuration stream and ``frame_start``, and falls after the last output pixel, so no ``frame_start`` meets a busy plane and STATUS.BUSY (``frame_busy`` or any ``plane_busy``) is unchanged.
     - None, equivalent at the compositor's ports
     - None
     - Reading of ``frame_setup``, ``pixel_output``, ``core_registers`` and ``config_streamer``. A simulation with a shadow register found no ``frame_start`` while a plane was busy and no plane busy outside ``frame_busy`` in all twelve runs. No formal proof, because the partition's own ports do differ.
   * - C11
     - Partition mutant 24 removes the frame-start clear that the header store's write, parse and decode pointers and its width error share. It cannot show at the compositor's ports. A frame starts only after a reset or after a frame whose every fetched header was parsed and decoded, so the pointers are equal and no header half is arriving, and the store uses only pointer differences. A mutant that removes only the decode pointer's clear is caught by ``test=windows``.
     - None, equivalent at the compositor's ports
     - None
     - Reading of ``header_store``, ``tile_requester`` and ``residual_unpacker``, and the bench's header fetch count in every frame. A shadow simulation found equal pointers and no header write at all 628 frame starts of the twelve runs. No formal proof in release 1.0; the same mutant (26 in release 1.1) is proved equivalent under the header store's rules of use (row C16).
   * - C12
     - Partition mutant 105 writes ``payload_base`` on a configuration beat with ``cfg_valid`` low. Address 3 or 4 with valid low occurs only in the cycle after a core reset edge that falls in those words of a stream, and every ``frame_start`` follows a complete ten-word stream, which rewrites the word first. It cannot show at the compositor's ports.
     - None, equivalent at the compositor's ports
     - None
     - Reading of ``config_streamer`` and ``frame_setup``. A run with 80 resets placed across START and the stream produced the stray beats, and a shadow ``payload_base`` never differed while a frame ran. That run is not part of the bench. No formal proof.
   * - C13
     - In test mode a ``rst_n`` pulse that no ``pclk`` edge samples leaves the ``clk`` side of the APB crossing in reset. In one run a 0.6 ns pulse away from any ``pclk`` edge gave one STATUS read that completed OKAY, and every later core register access ended with ``apb_pslverr`` until a reset that ``pclk`` sees. A pulse that only ``pclk`` samples leaves the ``pclk`` side waiting in the same way.
     - Low, test mode only, where the tester controls both resets
     - Fixed in the RTL (specification, section Test mode under Resets). Release 1.3 made the fix as a metal-only ECO of the top; since release 1.4 it is part of the RTL and the top is laid out with it. The side that missed a sampled pulse follows the other through the handshake, and the APB side holds its clear until it sees the core ready. Rows F1 to F9 hold the review of the fix.
     - The C13 cases of ``test=core_reset``: pulses seen by both clocks, by ``clk`` alone at response tags 0 and 1, by ``pclk`` alone and by neither. The run fails on the release 1.2 RTL. Only at the functional clock (F8).
   * - C14
     - CI ran no coverage check and drew mutants at the top only, so a bench change that lost coverage or let a partition mutant survive passed CI. Its steps ran one after another.
     - Low, process
     - CI adds coverage at both levels and mutants at the partition, and runs its steps in four lanes side by side (layout, bench, partition mutants, top mutants), each with a fixed thread count.
     - ``make ci``
   * - C15
     - Release 1.1's top sign-off read +34.9 ps of setup at SS and flat timing +23.0 ps, on one path wholly in the top behind its pipe gate. The 11.9 ps were not split in the release record.
     - Low, both positive
     - None. Timed four ways, the partition's view and its routed netlist give the same slack with the same SPEF, so the whole difference is the top's extraction: 63.1 pF of wire capacitance from the final layout stage against 58.0 pF in sign-off's. Flat timing stays the binding figure.
     - ``make path-split`` (record ``compositor_flat_gap``), own check ``flat-timing``
   * - C16
     - Release 1.1 left the partition's mutant 26 and the top's mutants 21 and 93 as equivalent by reading. 26 and 93 are equivalent only where the header store is used as the partition uses it, and the rules of that use were partly unchecked: no check saw a frame start with headers in the store, or both halves written in one cycle.
     - Low, survivors without proof
     - None in the design. The assertion run checks every rule of use at each header store, and formal proofs show the three mutants equivalent (26 and 93 under those rules, with the clock gates' test enable low).
     - ``make mutant-proofs`` and ``make negative-mutant-proofs`` in CI, the assertion run and its negative runs (record ``mutant_proofs``)
   * - C17
     - Sign-off's own proof settled the partition's mutant 20 as equivalent in the release run and in one CI trial, and left it a survivor in two later CI trials and a later mutant run of the same RTL and bench, so the partition's mutant figure moves between 93.3% and 90%.
     - Low, the figure stays above the bar of 85%
     - None; the cause inside sign-off was not found. The project proves the mutant equivalent: two copies of the frame setup give equal ``busy`` and equal ``starting`` ORed with ``busy``, under the rule that no frame ends while a frame start is being delayed, which the assertion run checks. That the partition reads ``starting`` only in that OR is by reading.
     - ``make proof-plane_decoder_20`` and its negative run, the assertion run's frame setup check (record ``mutant_proofs``)
   * - C18
     - The clock trunk report let a stub below the trunk layers hold 1 um of wire a pin, and 1 um when it touched no pin, and judged pin access against the whole cell box. A trunk net that dipped from M6 to M4 for 0.9 um, 20 um from any cell, passed. Release 1.3's miss of that check was not listed as pending.
     - Medium, the required report weaker than its rule
     - Every stub must touch a pin shape of its net on the same layer and may hold 1 um a pin it touches, and a stub that touches no pin fails. The top's routed repair routes again the trunk nets that the report finds: on release 1.4's top one net had a 0.18 um M5 jog between two M6 tracks, and routed again it jogged on M7. Each miss of an own check stands in ``signoff/pending`` with its figure.
     - Own check ``clock-trunks`` and its negative run with a 0.9 um dip that touches no pin
   * - G1
     - At the workload each bank sees about 11% of the clock edges, so bank gating alone would take a partition from 63.7 to about 42.6 mW and the top to about 216 mW. Power goals of 48 and 230 mW would test neither the return buffer nor any other item.
     - High, targets met without the work
     - Goals of 44 mW (partition) and 210 mW (top) in the sign-off configurations, so the top also needs the return buffer's gating. The release record gives each item's saving.
     - Sign-off goals ``power_mw`` at both levels
   * - G2
     - A gate that is a register's only enable lets a held-open gate mutant change state, and the locked bench cannot catch it, so such survivors can break the mutant bars.
     - High, release blocked
     - Every gated unit keeps its own enable inside the gated clock. The pending and active core registers, gated since release 1.0 with the gate as their only enable, now keep their load inside too.
     - Sign-off mutants at both levels, and the equivalence check
   * - G3
     - No locked run has 2,000 idle cycles, and an own idle power analysis would repeat sign-off's power check. Counting the added macro figures makes any idle bound below 102 mW at the top impossible.
     - Medium, target unmeasurable
     - Idle power is judged by sign-off's power check over the window after ``pixels_per_kcycle_end_ns`` of the workload run, in an idle configuration per level, with bounds that leave out the added macro figures (3.0 mW partition, 4.0 mW the top's own cells and register files).
     - ``make signoff`` runs both idle configurations
   * - G4
     - The wrapper's gate driving a bank's 25 fF clock pin gives about 200 ps of transition at TT against the 60 ps clock slew limit, and a gate in front of release 1.0's macro buffer adds 33 to 42 ps, cancelling the early bank clock that 1.0 used for the banks' 50 ps input hold.
     - Medium, slew and hold at the banks
     - The gate is resized by repair to drive the pin. The early arrival was not kept (row D8), so hold repair buffers the macro inputs.
     - Sign-off electrical and slack at FF
   * - G5
     - In the locked ``stalls`` run ``pix_ready`` is low for up to 400 cycles inside a frame, so a check that each gate is closed when its unit does nothing fails on correct RTL.
     - Low, check contradicts the plan
     - The gating check is per gate: closed in every cycle in which its stated enable is false.
     - Gating check in the assertion run
   * - D1
     - After a core reset the top's pipe gate closes at once, so the edge that raises ``m_axi_rready`` is blocked and RREADY stays low until the next ``CTRL.START``. Any pipe register that leaves its reset value on the first edge after reset fails the same way, at both levels.
     - Medium, a port differs from the interface
     - Both drain counts load ``PIPE_DRAIN`` during reset, so each pipe runs 16 cycles after every reset. The RTL had this, and the plan now says so.
     - ``test=core_reset`` and ``test=apb_reset``, and the gating check's in-flight assertions
   * - D2
     - A wide-register gate without a reset term keeps a written pending register through a core reset.
     - Medium, core registers not reset
     - The pending and active core registers' gates open for the reset as well as the load. The other wide registers hold data only and have no reset.
     - ``test=core_reset`` (registers read back after the reset), four-state reset test
   * - D3
     - In test mode gated registers take their reset from the pin, while an enable's reset term taken from a flop lags it, so a one-cycle pulse resets the free registers and not the gated ones.
     - Low, test mode only
     - Each pipe enable takes its reset term from the net that the gated registers use, after the test-mode selection.
     - Reading of the RTL. ``test=core_reset`` pulses the reset in test mode across one edge.
   * - D4
     - The plan said that shift and capture clock every scan flop as before. In capture each gate follows its functional enable as loaded by the chains.
     - Low, documentation
     - The specification says so, and that a test program must model the ICG latch.
     - None needed
   * - D5
     - The claim that a gate held open changes no state does not hold for the pipe gates, whose units have no enable of their own. Their correctness rests on the enable covering every cycle in which a pipe register would change.
     - Low, gap in the argument
     - The specification states it. The gating check asserts in every bench run that while a pipe gate is closed its units hold no work and no input event reaches them.
     - Gating check in the assertion run
   * - D6
     - A gate as an ordinary sink puts everything below it later by the gate and its subtree, about 250 ps, against the 100 ps skew limit.
     - High if the tree builder did not balance gated branches
     - The tree builder balances gated branches against the rest. After the tree the partition's registers lay within 22 ps of each other at SS.
     - Flat skew and insertion check, sign-off clocks
   * - D7
     - The pipe gates' enables have the whole tree below the gate as lead, and the top's is an OR of terms from across the band, estimated at -60 to -160 ps of clock-gating setup.
     - Medium
     - The layout times and repairs the gating checks like other setup checks. Setup slack after routing is in the release record.
     - Sign-off slack (gating checks) at SS and FF
   * - D8
     - Macro gates must tap a net whose arrival keeps the macro pin ahead of the pipe registers, which the plan did not state.
     - Medium, hold at macro inputs
     - Three ways of feeding each macro gate from a chosen tree net left 120 to 145 ps between macro pins and registers. The tree builder balances each macro behind its gate instead, and hold repair buffers the macro inputs.
     - Sign-off slack at FF, flat skew check
   * - D9
     - The wrapper's ICGx1 reaches the 60 ps slew limit at about 4 fF, so a gate that drives a trunk net or a macro pin fails.
     - Low
     - The tree builder puts buffers below each gate, and repair resizes the gates that drive macro pins.
     - Sign-off electrical
   * - D10
     - Scan chains stitched by location cross between gated and free branches, losing common path, with about -43 ps of shift hold per crossing.
     - Low
     - Hold repair buffers those links, so the partition carries about 2,900 hold buffers against 882 in release 1.0. The chains were not reordered by gate group.
     - Sign-off slack in shift mode, scan shift check
   * - D11
     - A gate that shares a cluster net with flops forces that flop net onto the trunk layers under the trunk rule.
     - Low
     - Gates are placed by the tree builder. The clock trunk report counts the nets below each gate down to the last cluster buffer and holds them to the trunk layers.
     - Clock trunk report
   * - H1
     - At about 0.08 um² a repair buffer, 2,000 hold buffers leave about 4,935 um² of partition cells, 52.5 to 52.6%. A count target passes while the 52% utilization misses.
     - High, targets disagree
     - Utilization is the binding area target, at most 52.40% to two decimals. The rest is closed by area recovery in the partition.
     - Release 1.2 sign-off run, utilization in the release record
   * - H2
     - Hold cells with about 2.6 times the delay of a buffer repair the same delay in fewer cells, so a count target is met with the chains and bank clocks exactly as in 1.1.
     - High, target met without the work
     - No count target. The cause target is the links between gate groups in each chain, at most the chain plan's, counted in the routed netlist. Hold repair is reported by class in cells, area and delay.
     - Hold breakdown own check, CI floorplan and scan check on the clock tree stage
   * - H3
     - Top flat setup is +23.0 ps with repair at a 5 ps margin, so any downsizing at the top breaks a +20 ps floor, and in the partition it can take +78.6 ps toward +5 ps.
     - Medium-high, margin given away
     - Area recovery in the partition only, at a setup margin of 45 ps, which covers the 40 ps floor and the layout-to-sign-off gap of release 1.1 (sign-off read 4.4 ps better than the layout). Floors of +40 ps in the partition, +25 ps at the top and +15 ps in flat timing.
     - Release 1.2 sign-off run, flat timing own check
   * - H4
     - Power bounds equal to the 1.1 figures sit inside the drift of a rebuilt tree, while the removed repair saves about 0.03 mW.
     - Medium, target untestable
     - Bounds at 1.1 plus 0.5% (36.1 and 173.7 mW, idle 1.85 and 2.21 mW). The saving is given per class from sign-off's instance tables.
     - Release 1.2 sign-off run and idle configurations, hold breakdown
   * - H5
     - CI walked the chains on the globally placed partition. With chains ordered after the tree, no final chain exists there.
     - Medium, CI loses its chain rule
     - CI's layout lane takes the partition through the clock tree, and the floorplan and scan check walks the chains there with the group rule and a damaged copy that must fail it.
     - CI steps cts-plane_decoder, floorplan-plane_decoder and floorplan-fault
   * - K1
     - Each partition chain starts on its latest group and ends on its earliest, so the twelve joins between partitions at the top launch early and capture late, the unsafe way for hold.
     - High if unrepaired
     - The joins are port paths with the shift mode's budgets, and hold repair pads them where they fall short. At the routed stage the partition holds 4 hold buffers on ``scan_in`` and the top none on the partitions' scan pins (hold breakdown, class 4). No lockup latch is added.
     - Sign-off slack in shift mode at both levels, hold breakdown
   * - K2
     - The table counted no links for the top's chains 0 to 3 besides those inside the partitions, but each chain has three joins between partitions.
     - Medium, count wrong
     - The table lists the joins. They are partition pins to partition pins and are counted as port paths, not as links between groups.
     - Specification, section Test
   * - K3
     - The plan gave no budgets for the scan ports, no place for them and no source of repeaters on long new links.
     - Medium
     - None needed in the plan. The functional and shift constraints already budget ``scan_in`` and ``scan_out`` at both levels, the partition's ports lie on its north edge, and repair buffers long links after the order.
     - Sign-off port budgets and slack in both modes
   * - K4
     - Group means do not fix each link's direction, the corner of the arrivals was not named, and groups of equal arrival had no rule, so a rebuild could change the order.
     - Medium
     - Arrivals are the early ones at SS on estimated wires after the tree, and ties go by the gate's name. The run ends are not chosen by cluster arrival. The routed partition has 21 hold buffers on links between groups and the top 35.
     - Hold breakdown (class 2) of the release run
   * - K5
     - Capture with every gate closed.
     - None
     - Only free flops capture, gated flops keep their value, and the test program models the gate's latch, as the specification already states.
     - None needed
   * - K6
     - A group smaller than a chain's share, and one larger than a chain.
     - None
     - Both stay one run in each chain. The 3,401-flop pipe group runs over two chains.
     - CI floorplan and scan check
   * - K7
     - The trunk rule under the reordered links.
     - None
     - Scan links and hold buffers are data nets, and the order changes no clock net.
     - Clock trunk report
   * - K8
     - A flop with no gate above it.
     - None
     - It joins the free group of its clock, which comes last because its arrival is earliest.
     - CI floorplan and scan check
   * - K9
     - The rule against ending on a synchronizer's first stage named chain 4 only, and said nothing when no other flop of the group can take the end.
     - Low
     - The rule covers chains 4 and 5, and the clock tree stage stops with an error when the group has no other flop.
     - Sign-off crossings check
   * - K10
     - The top's order file cannot list the flops of chains 0 to 3 from the top netlist, where the partitions are macros, and an ECO could leave it stale.
     - Medium
     - The top's file lists the partition instances of chains 0 to 3 in order, the partition's file gives the flops inside, and both are written from the routed netlists of every layout.
     - Hand-off package, scan shift own checks
   * - K11
     - Equivalence fails on the scan outputs, which are tied in the RTL and driven by the chains in the netlist.
     - None
     - Already so: the equivalence run holds ``scan_en`` at 0 and takes the scan outputs off both designs.
     - CI equivalence step
   * - K12
     - Keeping links between groups few had no testable limit.
     - Low
     - The limit is the groups less one for each level and one run per group in each chain, checked in CI and by the hold breakdown in the routed netlists.
     - CI floorplan and scan check, hold breakdown
   * - K13
     - The fall of ``scan_en`` between the last shift edge and the capture edge reaches 7,258 scan-enable pins and the gates' test enables, and is timed in neither mode.
     - Low
     - Closed in release 1.3. The shift mode leaves ``scan_en`` free and budgets it against each clock it reaches (specification, section Scan enable timing), and the layout repairs its tree to the bound between the clocks.
     - Sign-off slack in shift mode at both levels, flat timing own check in shift (scan_en per clock and edge)
   * - K14
     - Balance arithmetic.
     - None
     - 7,258 flops give chains of 1,814 or 1,815 flops, so the top's chains 0 to 3 hold 7,256 or 7,260.
     - CI floorplan and scan check
   * - E1
     - Spare flops kept off the chains fail the project's own checks. The floorplan check reports an unscanned flop, the scan chain order stops on flops that are on no chain, and "every scan flop flushed" cannot hold.
     - Medium, CI and release blocked
     - Spare flops carry the prefix ``spare_``. The floorplan, chain order and scan shift checks set it aside with a written reason and still fail on a plain flop without it. The target is every scan flop on a chain.
     - CI floorplan fault ``flop_unscanned``, the negative runs of the scan shift and chain order checks (a plain flop added to the partition netlist)
   * - E2
     - At the top ``scan_en`` reaches flops of both clocks, and the bound between the clocks is 909 ps. A budget of 4.5 ns against one clock fails setup at the other clock's flops by more than 3.5 ns, or leaves their hold unchecked.
     - High, shift timing fails or K13 stays half open
     - The port is budgeted against both clocks with 10 ps, which the longest flat path meets within the bound (+23.7 ps at SS). The partition's view carries ``scan_en`` arcs, so that the top's shift mode times it into the partitions.
     - Sign-off shift mode at the top, flat timing own check in shift
   * - E3
     - A rebuilt tree moved the top's idle power by 2% with unchanged RTL, so a bound of 0.5% on the spares' power judges tree noise.
     - Medium, bound untestable
     - The spares' power from sign-off's instance table is bounded at 1 uW a level, and the drift against release 1.2 at 2.5%, with its cause.
     - Release 1.3 record, power by group and the spare rows of the instance tables
   * - E4
     - The router on a routed database also moves neighbouring wires and the clock trunks, so "reroute only the touched nets" fails, or the trunks move in a metal-only change.
     - Medium
     - The ECO stage routes in a session from the DEF in which every other net is special wiring, and copies the touched nets' wiring back. Its own comparison fails on any untouched net whose wiring changed and on any change on M5 to M9. Sign-off's frozen check holds those layers and V4 to V8, and ``nets_rerouted`` is bounded by the touched count.
     - ``make eco-spares`` (comparison with the base), sign-off's frozen check of the ECO configuration
   * - E5
     - A pulse seen by ``pclk`` alone also sticks the crossing. A test of the ``clk``-alone case only passes a fix that repairs one side.
     - Medium, fault hidden behind a passing test
     - The bench patch pulses in four test-mode cases (both, ``clk`` alone, ``pclk`` alone, neither), and the specification states each outcome.
     - ``test=core_reset`` with eco/c13/bench.patch
   * - F1
     - First form of the fix: the core side kept its sighting of the last APB phase until the request FIFO filled. A ``rst_n`` pulse that ``clk`` samples just before a write's access edge, with no access since the last reset, let the core side leave reset on that sighting, so the write took effect after the core reset while the APB side reported ``apb_pslverr``, and the write pointer survived a reset that the core side took (row R9). Seen in 42 of 141 ``clk``-only and 20 of 20 both-sampled directed trials at 0.909 ns.
     - Medium
     - The kept sighting is removed, so the core side leaves reset only after a fresh APB phase. The directed runs then gave no fault at ``clk`` periods from 0.909 to 11 ns.
     - Directed in-flight runs of the crossing on the full top, outside the repository's bench (not part of CI)
   * - F2
     - First form of the fix, ``clk`` slower than about half of ``pclk`` in test mode: one pulse that ``clk`` samples made the two sides take turns in reset for good (13 of 13 at equal periods of 10 ns).
     - High
     - Removed with F1. No stuck trial at any period from 0.909 to 19 ns in the directed runs.
     - As F1
   * - F3
     - Test mode, a core write in flight. A ``rst_n`` pulse that only ``pclk`` samples ends the write with ``apb_pslverr`` after it has executed, and the core registers are not reset. A ``presetn`` pulse that only ``clk`` samples does not reset the APB side, and the access ends with ``apb_pslverr`` after it has executed.
     - Low, test mode only
     - Specification text (section Test mode): an access in flight at such a pulse may have taken effect although it ends with ``apb_pslverr``.
     - Not covered by the bench
   * - F4
     - Functional mode with ``scan_en`` and ``test_mode`` at 0.
     - None
     - Every added term is 0 or reduces to the release 1.2 term. 968 directed functional trials gave results identical to the release 1.2 RTL.
     - Functional equivalence own check of the base and patched tops, and its negative run
   * - F5
     - Functional mode, release 1.2 RTL: a second reset pulse during the handshake of the first (two pulses 25 ns apart in one trace) lets the core side leave on the old phase's sighting, and the next access is lost, with ``apb_pready`` low until another reset. Seen with pulses 0 to 60 ns apart in 4 of 4 random seeds, and not with pulses at least 400 ns apart.
     - Medium, APB hang on a bouncing reset
     - None in release 1.3, whose ECO leaves the functional mode unchanged. The integration notes ask for reset pulses at least 400 ns apart. Open.
     - Not covered
   * - F6
     - ``test_mode`` changing while one reset is held. The crossing is correct, but the domain whose reset is not held switches its reset select with the pin high, and the and-or select has a static hazard when ``test_mode`` falls. ``test_mode`` is untimed.
     - Low, present since release 1.0
     - Specification text: change ``test_mode`` only while both ``rst_n`` and ``presetn`` are held low.
     - Not covered (zero-delay simulation cannot show the hazard)
   * - F7
     - Test mode, a reset pin edge inside the setup and hold window of a clock edge. The request flops sample the pins directly, and a metastable sample can split one write.
     - Low, present since release 1.0
     - Accepted. The integration notes ask the tester to place reset edges away from clock edges.
     - Not covered
   * - F8
     - The bench patch pulses only ``rst_n``, never with an access in flight, and only at the functional clock. The ``core_reset`` run stops with a Verilator timing error at ``+period_ns=6`` and ``10``.
     - Medium, cases that only runs outside the bench cover
     - Not fixed in release 1.3. F1, F2 and F3 were found and checked by directed runs outside the bench. The bench has no free run for them within its 40 s limit.
     - Not covered
   * - F9
     - Fixed form: a second pulse that ``clk`` samples within the handshake of the first, while the APB side holds its clear, leaves the crossing in reset until a reset that both clocks see (random runs with pulses 0 to 400 ns apart: 18 to 26 of 30 seeds pass). The longest handshake measured was 150 ns.
     - Low, test mode only
     - Stated as a limit of use: reset pulses in test mode at least 200 ns apart, and the ``clk`` period at most the ``pclk`` period. With pulses at least 200 ns apart, 30 of 30 random seeds pass at 0.909, 4.545 and 10 ns.
     - Random runs of the crossing outside the repository's bench (not part of CI)
