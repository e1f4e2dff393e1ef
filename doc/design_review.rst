Sagebrush-LM design review
==========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Rows R1 to R12 are the
findings of that review. Rows S1 to S4 are the findings of the second review,
made after the architecture changed. Every fix is part of the specification.
Bench runs are named by their ``test=`` plusarg. A cell marked "planned" names
a run that is not yet listed with the bench's plusargs or has not yet passed.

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
     - ``test=tiles`` (every width in every sub-block, sums 1, 2, 3, 5 and 31), planned. Placed timing of the pointer loop.
   * - R2
     - A header burst enters the shared in-order return path while the header store is full, so the payload behind it waits and the plane deadlocks. Waiting for an empty store costs two round trips per group.
     - High, deadlock
     - Header bursts of up to 4 beats, requested only when the store has room for the whole burst, counting headers in flight.
     - ``test=workload`` and ``test=latency200`` (raw planes, 1,024-pixel lines), planned. Assertion that the store never refuses a header beat.
   * - R3
     - A 1440-wide layer shown by one half. Raster numbering over a 720-wide plane reads the left half from tile row 1 on, and a plane that crosses the split inside a tile cannot start there.
     - High, wrong pixels in the normal split-panel case
     - Per-plane tile stride, first tile column and a crop of 0 to 15 pixels, with index ``row * stride + first_column + column``.
     - ``test=split`` (left and right halves) and ``test=windows`` (crops 0, 1, 12 and 15), planned
   * - R4
     - Return-buffer entries are held from grant until sent, not only for the read latency, and without a feed buffer the last beat also waits on decode. At 200 cycles one raw plane fell to 0.121 to 0.128 beats a cycle against 0.1406 needed.
     - High, rate below 1,000 pixels per thousand cycles
     - Headers fetched ahead (R2), a four-beat feed FIFO in the partition that takes the feed at full rate, and full rate specified up to 180 cycles of read latency, recomputed with whole-burst reservations. The 200-cycle case is measured and reported.
     - ``test=workload`` at 180 cycles must report 1,000 pixels per thousand cycles, ``test=latency200`` reports its figure, planned
   * - R5
     - ``LANES`` chosen by cell count alone can be 3 (one cycle's pixels span two widths and two bank words, so ``4 * w * LANES`` is wrong) or 1 (decode at exactly the output rate, so the output stalls at each tile-row change).
     - High, cannot be built at 3, rate lost at 1
     - Only 2 and 4 are built, and the one nearer 26,000 cells is chosen.
     - Synthesis cell counts at 2 and 4 in the run table. ``test=lines`` and ``test=random`` at the chosen value, with tile-row changes at many line lengths, planned.
   * - R6
     - After ``presetn`` alone the APB side's expected read toggle is reset while the core's is not, so every later read returns the previous read's data with OKAY. The access just after ``rst_n`` ended had two stated outcomes (error and hold).
     - High, wrong register data
     - A tag carried through the crossing, completion only on a matching tag, and the expected tag taken from the synchronized response after either reset. A core access while core-ready is low fails with ``apb_pslverr``, and only ``presetn`` and a pending core response hold ``apb_pready`` low.
     - ``test=apb_reset`` and ``test=core_reset`` (each reset alone in mid-traffic, an access in the first cycle after each reset), ``test=registers`` (read after read), planned
   * - R7
     - Frame N runs. Software writes base X, ``CTRL.START``, then base Y meant for frame N+2. All reach the pending set before the copy, so X is never shown. A second ``START`` had no defined outcome.
     - High, wrong frames in back-to-back use
     - ``STATUS.ARMED`` set by ``START`` and cleared by the copy. Pending writes and ``START`` while armed fail with ``apb_pslverr`` and have no effect.
     - ``test=registers`` (back-to-back frames, writes before and after ``START``, second ``START``), planned
   * - R8
     - A header beat with SLVERR and all-ones data gives widths of 15 and a 15-beat payload burst that overruns the next tile's slot and can cross 4 KB. An unaligned ``payload_base`` lets an 8-beat burst cross 4 KB. RRESP was dropped.
     - High, AXI protocol violation
     - Errored beats stored as zeros with a sticky per-plane error bit and interrupt. Widths above 8 decoded as 8 and flagged. Low address bits of both bases read as zero, and addresses wrap modulo 2^40.
     - ``test=errors`` (SLVERR and DECERR on header and payload beats, all-ones and wide headers), planned. The bench's AXI checks (4 KB, ARLEN, RREADY) in every run.
   * - R9
     - ``rst_n`` low for one cycle let the top leave reset three cycles before the partitions and capture a stale ``req_valid``. A reset pulse shorter than one ``pclk`` period let the ``clk`` side of the crossing leave reset against a stale write pointer and replay old writes.
     - High, hang or corrupted configuration
     - The top and the partitions leave reset in the same cycle (equal pipeline depth). The crossing's ``pclk`` side leaves reset first and the ``clk`` side only after that release is synchronized back.
     - ``test=core_reset`` (one-cycle and 3 ns pulses) and ``test=apb_reset`` (3 ns pulse), planned. Four-state simulation with no unknown control output after reset.
   * - R10
     - The four return-buffer macros side by side put 630 of 840 pins against a neighbour, with M1 to M4 blocked over each macro. Stacked, they are 134 um tall, more than the 60 um band.
     - High, cannot route
     - Two mirrored pairs whose pin edges face a shared channel of about 10 um, 54 um wide in all.
     - Floorplan check in CI (macro orientation, channel width). Global route of the top with no overflow.
   * - R11
     - With 600 ps of insertion delay, 909 - 400 - 30 ps leaves 479 ps, so the tree seemed to allow at most about 332 ps at the AXI port registers.
     - None as written. Port budgets count from the mean clock arrival at the port registers, which integration balances.
     - The specification states the convention and keeps each interface's registers within about 30 ps of their mean arrival on one branch.
     - Sign-off port budgets and port-register skew at both corners. The skew and insertion report across the hierarchy.
   * - R12
     - The SRAM timing at SS (218 ps clock-to-output, 50 ps setup) comes from a typical-only view.
     - Medium, figures are estimates
     - Marked as estimates and derated by 10% in sign-off.
     - The documents mark SRAM-dependent figures. Sign-off's derate on typical-only views.
   * - S1
     - A plane whose crop is not a multiple of 4, shown on a 1,024-pixel line, spans 257 bank words and overflows its line banks.
     - High, wrong pixels at the line start
     - Only words that hold shown pixels are written, the bank address wraps, and the 257th word is kept in a 128-bit overflow register beside each bank.
     - ``test=lines`` (cropped 1,024-pixel lines), planned. Assertion that no bank is read and written in one cycle.
   * - S2
     - Asserting ``presetn`` could replay an old register write in the core, because the ``clk``-side pointer flip-flops saw an unsynchronized reset.
     - High, corrupted configuration
     - The reset request is synchronized into ``clk``. The ``clk`` side blocks reads first, and the ``pclk`` write pointer is cleared only after ``clk`` has acknowledged.
     - ``test=apb_reset`` (``presetn`` pulses with a write in flight, no replay afterwards), planned
   * - S3
     - A register write just after ``CTRL.START`` was refused by the core but reported as successful.
     - High, silent loss of configuration
     - Writes return a tagged response with an error bit as reads do, and ``apb_pready`` stays low until it arrives.
     - ``test=registers`` (writes after ``START`` during a frame fail with ``apb_pslverr``), planned
   * - S4
     - With an 8-entry header store, raw planes reached only about 85% of full rate at 180 cycles of read latency.
     - High, rate below 1,000 pixels per thousand cycles
     - A 16-entry header store, with the full-rate latency recomputed.
     - ``test=workload`` at 180 cycles, planned
