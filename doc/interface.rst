Sagebrush-LM interface
======================

The ``compositor`` top has four interfaces (an AXI4 read master, a pixel
stream, an APB slave and the test ports) and two clocks. This document gives
everything that is seen at its ports and registers, and at the ports of the
``plane_decoder`` partition. The pixel values that a frame must carry (tile
format, windows, color key and blending) are given in the specification.

In the tables, a reset value is the value an output takes while its domain's
reset is asserted and keeps until the logic drives it otherwise. "None" marks a
data output that has no reset and is meaningful only while its valid signal is
high.


Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 12 46

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 1.1 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - core reset, active low, asserted asynchronously, released on ``clk`` inside
   * - ``pclk``
     - in
     - 1
     -
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     -
     - APB reset, active low, asserted asynchronously, released on ``pclk`` inside
   * - ``m_axi_arvalid``
     - out
     - 1
     - ``clk``
     - 0
     - read address valid
   * - ``m_axi_arready``
     - in
     - 1
     - ``clk``
     -
     - read address ready
   * - ``m_axi_araddr``
     - out
     - 40
     - ``clk``
     - none
     - byte address, bits 4:0 always 0
   * - ``m_axi_arlen``
     - out
     - 8
     - ``clk``
     - none
     - beats minus one, 0 to 7
   * - ``m_axi_arid``
     - out
     - 2
     - ``clk``
     - none
     - plane number, 0 to 3
   * - ``m_axi_rvalid``
     - in
     - 1
     - ``clk``
     -
     - read data valid
   * - ``m_axi_rready``
     - out
     - 1
     - ``clk``
     - 0
     - 1 whenever the core is out of reset
   * - ``m_axi_rdata``
     - in
     - 256
     - ``clk``
     -
     - read data, AXI byte ``k`` on bits ``[8k+7:8k]``
   * - ``m_axi_rid``
     - in
     - 2
     - ``clk``
     -
     - plane the beat belongs to
   * - ``m_axi_rresp``
     - in
     - 2
     - ``clk``
     -
     - response, any value other than OKAY (0) is an error
   * - ``m_axi_rlast``
     - in
     - 1
     - ``clk``
     -
     - last beat of a burst
   * - ``pix_valid``
     - out
     - 1
     - ``clk``
     - 0
     - pixel valid
   * - ``pix_ready``
     - in
     - 1
     - ``clk``
     -
     - pixel ready
   * - ``pix_data``
     - out
     - 24
     - ``clk``
     - none
     - R ``[7:0]``, G ``[15:8]``, B ``[23:16]``
   * - ``pix_sof``
     - out
     - 1
     - ``clk``
     - 0
     - first pixel of a frame
   * - ``pix_eol``
     - out
     - 1
     - ``clk``
     - 0
     - last pixel of a line
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     -
     - select
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     -
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     -
     - write
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     -
     - byte address, unmapped unless bits 1:0 are 0
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     -
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - none
     - read data, meaningful in the cycle a read completes
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - 0
     - access completes in this cycle
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - 0
     - access failed and had no effect, meaningful in the cycle it completes
   * - ``apb_irq``
     - out
     - 1
     - ``pclk``
     - 0
     - interrupt, high level
   * - ``scan_en``
     - in
     - 1
     -
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     -
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 6
     -
     -
     - scan chain inputs, chains 0 to 4 on ``clk`` and chain 5 on ``pclk``
   * - ``scan_out``
     - out
     - 6
     -
     - 0
     - scan chain outputs (0 in the RTL, chain ends after stitching)

``ARSIZE`` (32 bytes) and ``ARBURST`` (INCR) are fixed and are not ports. The
block has no write channel.

The function and every bound in this document hold at the rated clocks only:
``clk`` at 1.1 GHz and ``pclk`` at 100 MHz, both at 100 MHz in scan shift and
test mode. The interrupt crossing's toggle spacing and delivery bound, for
example, rest on the ratio of the two.


AXI read master
---------------

Each read is one burst of 1 to 8 beats of 32 bytes, and ``m_axi_araddr`` is
the burst's first byte address with bits 4:0 at 0. A header burst has 1 to 4
beats and a payload burst 1 to 8 beats. No burst crosses a 4 KB boundary,
because header bursts are split there and a payload slot is 256-byte aligned.

The master issues at most one AR per cycle. Reads of one plane carry
``m_axi_arid`` equal to the plane and must return in order, as AXI requires for
one ID. Bursts of different IDs may return interleaved. Each burst must return
exactly ``m_axi_arlen + 1`` beats with ``m_axi_rlast`` on the last.
``m_axi_rready`` is 1 whenever the core is out of reset, and the master never
issues a read whose beats it has no room for.

A beat whose ``m_axi_rresp`` is not OKAY is stored and passed on as zeros, and
sets the plane's RRESP error bit in ``IRQ_STATUS``. The rest of the burst and
the frame go on. A zeroed header describes a transparent tile with no payload,
so the plane still delivers every pixel of the frame. A zeroed payload beat
gives residuals of zero.


Pixel stream
------------

A frame is ``W`` x ``H`` pixels in raster order, ``pix_sof`` on pixel (0, 0)
and ``pix_eol`` on every pixel with ``x = W - 1``. A pixel is transferred in a
cycle with ``pix_valid`` and ``pix_ready`` both 1. While ``pix_valid`` is 1 and
``pix_ready`` is 0, ``pix_data``, ``pix_sof`` and ``pix_eol`` hold. Between
frames ``pix_valid`` is 0.

With ``pix_ready`` held at 1 the stream carries at least the rates below
within a frame, counted from its first pixel to its last, with any crop and
base addresses on each plane. The read latency counts from the AR handshake to
the first beat. Raw tiles (every width 8) need the most beats of any content.
The rates were measured with each plane's crop and base addresses drawn at
random, and a rate below 1,000 lies under the lowest rate seen (run record
Port bounds). Outside these conditions the rate can be lower.

.. list-table:: Pixel rates with four planes over the whole frame
   :header-rows: 1

   * - Tiles
     - Line length ``W``
     - Read latency
     - Pixels per thousand cycles
   * - raw
     - 97 to 1,024 pixels
     - up to 130 ``clk`` cycles (118 ns)
     - 1,000 (one pixel a cycle)
   * - raw
     - 200 to 1,024 pixels
     - up to 150 ``clk`` cycles (136 ns)
     - 1,000
   * - raw
     - 329 to 1,024 pixels
     - up to 160 ``clk`` cycles (145 ns)
     - 1,000
   * - raw
     - 329 to 1,024 pixels
     - up to 170 ``clk`` cycles (155 ns)
     - at least 990
   * - raw
     - 720 to 1,024 pixels
     - up to 180 ``clk`` cycles (164 ns)
     - at least 985
   * - raw
     - 902 to 1,024 pixels
     - up to 180 ``clk`` cycles (164 ns)
     - at least 995
   * - flat (every width 0)
     - 12 to 1,024 pixels
     - up to 250 ``clk`` cycles (227 ns)
     - 1,000


APB slave
---------

The slave follows APB3 (no ``PSTRB`` or ``PPROT``). Every access is a full
32-bit word. An access completes in the cycle with ``apb_psel``,
``apb_penable`` and ``apb_pready`` all 1, and ``apb_pslverr`` in that cycle
tells whether it failed. A failed access has no effect, and a failed read
returns no defined data.

Accesses to the APB-side registers (``ID``, ``IRQ_STATUS``, ``IRQ_ENABLE``) and
to unmapped addresses are served in the ``pclk`` domain with one wait state and
never wait for the crossing. An access to a core register is sent through the
crossing, and ``apb_pready`` stays low until its tagged response has come
back, for writes as well as reads. The response's error bit becomes
``apb_pslverr``. While the synchronized core-ready flag is low, a core register
access completes with ``apb_pslverr`` after one wait state, as an APB-side
access does, and is not sent.

Register map
~~~~~~~~~~~~

The registers are 32-bit words at byte addresses. Bits not listed read as 0
and ignore writes. Plane ``p`` (0 to 3) has its registers at
``0x100 + 0x40 * p`` plus the offset shown. Pending registers hold what
software writes. Their active copies are used by the frame and cannot be read.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 10 14 36

   * - Address
     - Name
     - Domain
     - Access
     - Reset value
     - Fields
   * - 0x000
     - ``ID``
     - APB
     - RO
     - 0x53424C4D
     - identification
   * - 0x004
     - ``CTRL``
     - core
     - W
     - 0
     - [0] ``START``, writing 1 arms the pending set. Reads as 0.
   * - 0x008
     - ``STATUS``
     - core
     - RO
     - 0
     - [0] ``ARMED``, [1] ``BUSY``, [31:16] ``FRAME_COUNT``
   * - 0x00C
     - ``IRQ_STATUS``
     - APB
     - W1C
     - 0
     - [3:0] RRESP error of plane ``p``, [7:4] width above 8 in plane ``p``, [11:8] feed length error of plane ``p``, [12] ``FRAME_DONE``
   * - 0x010
     - ``IRQ_ENABLE``
     - APB
     - RW
     - 0
     - [12:0] enable for the ``IRQ_STATUS`` bit in the same position
   * - 0x014
     - ``FRAME_SIZE``
     - core, pending
     - RW
     - 0x00010400
     - [10:0] ``W``, [27:16] ``H``
   * - 0x018
     - ``BG_COLOR``
     - core, pending
     - RW
     - 0
     - [23:0] R ``[7:0]``, G ``[15:8]``, B ``[23:16]``
   * - 0x01C
     - ``ZORDER``
     - core, pending
     - RW
     - 0xE4
     - [1:0] plane at level 0 (bottom), [3:2] level 1, [5:4] level 2, [7:6] level 3 (top)
   * - +0x00
     - ``PLANE_CTRL``
     - core, pending
     - RW
     - 0
     - [0] enable, [1] key enable
   * - +0x04
     - ``HDR_BASE_LO``
     - core, pending
     - RW
     - 0
     - [31:5] ``header_base[31:5]``, [4:0] read as 0
   * - +0x08
     - ``HDR_BASE_HI``
     - core, pending
     - RW
     - 0
     - [7:0] ``header_base[39:32]``
   * - +0x0C
     - ``PAY_BASE_LO``
     - core, pending
     - RW
     - 0
     - [31:8] ``payload_base[31:8]``, [7:0] read as 0
   * - +0x10
     - ``PAY_BASE_HI``
     - core, pending
     - RW
     - 0
     - [7:0] ``payload_base[39:32]``
   * - +0x14
     - ``TILE_LAYOUT``
     - core, pending
     - RW
     - 0
     - [15:0] ``stride`` (tiles per row in memory), [31:16] ``first_column``
   * - +0x18
     - ``CROP``
     - core, pending
     - RW
     - 0
     - [3:0] ``crop``, pixels dropped at the left of the first tile column
   * - +0x1C
     - ``WIN_POS``
     - core, pending
     - RW
     - 0
     - [10:0] ``x0``, [27:16] ``y0``
   * - +0x20
     - ``WIN_SIZE``
     - core, pending
     - RW
     - 0
     - [10:0] ``width``, [27:16] ``height``, 0 in either means an empty window
   * - +0x24
     - ``KEY_MIN``
     - core, pending
     - RW
     - 0
     - [23:0] R, G and B minimum, as in ``BG_COLOR``
   * - +0x28
     - ``KEY_MAX``
     - core, pending
     - RW
     - 0
     - [23:0] R, G and B maximum, as in ``BG_COLOR``

All other addresses, and every address whose bits 1:0 are not 0, are
unmapped. They read as 0, ignore writes and complete
with OKAY, also during a core reset. Writes to ``ID`` and ``STATUS`` are
ignored and complete with OKAY (a ``STATUS`` write is a core access and
follows the core-ready rule). Reads of pending registers return the pending
value.

Software must keep ``W`` from 1 to 1,024 and ``H`` from 1 to 4,095. The frame
that other ``FRAME_SIZE`` values give is not specified. Every other field may
take any value that it can hold. A window is clipped to the frame, so ``x0``
above ``W - 1`` or a ``width`` above 1,024 only shrinks what is shown.

Frame control
~~~~~~~~~~~~~

A frame runs from the copy of the pending set into the active set until its
last pixel has left ``pix_data`` (the transfer of pixel (``W - 1``,
``H - 1``)). ``STATUS.BUSY`` is 1 during that time.

1. Writing 1 to ``CTRL.START`` sets ``STATUS.ARMED``.
2. If no frame is running, the pending set is copied at once. The copy is made
   before the write's response is returned, so the next access already sees
   ``ARMED`` at 0 and ``BUSY`` at 1.
3. If a frame is running, the copy is made in the cycle that frame ends, and
   ``BUSY`` stays 1. The next frame's first read request (``m_axi_arvalid``)
   follows the transfer of the running frame's last pixel by 26 ``clk``
   cycles (run record Full-rate conditions).
4. The copy clears ``ARMED``. The top then sends the active words to the
   partitions and starts the frame.
5. At the end of every frame ``FRAME_COUNT`` increments (from 65,535 it wraps to 0)
   and ``IRQ_STATUS.FRAME_DONE`` is set.

While ``ARMED`` is 1, a write to a pending register or to ``CTRL`` completes
with ``apb_pslverr`` and has no effect, whatever its data. Reads are not
affected. A ``CTRL`` write with bit 0 at 0 has no effect and completes with
OKAY while ``ARMED`` is 0.

Errors and interrupts
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Set by
     - Detected
   * - ``IRQ_STATUS[p]``
     - a beat for plane ``p`` with ``m_axi_rresp`` other than OKAY
     - when the top captures the beat from the port
   * - ``IRQ_STATUS[4 + p]``
     - a header of plane ``p`` with a residual width above 8 (decoded as 8)
     - when the header reaches the partition's header store
   * - ``IRQ_STATUS[8 + p]``
     - a burst for plane ``p`` whose beat count did not match its request
     - when the burst reaches the partition, behind the plane's beats ahead of
       it in the return buffer, and later still while the partition holds its
       feed back
   * - ``IRQ_STATUS[12]``
     - the end of a frame
     - one ``clk`` cycle after the transfer of the frame's last pixel

The bits are sticky and are cleared by writing 1 to them. If a clear and a new
event meet in one ``pclk`` cycle, the bit stays set. Events are detected in the
``clk`` domain at the points in the table, collected for up to 32 ``clk``
cycles and sent as one toggle per source through a synchronizer. They reach
``IRQ_STATUS`` within eight ``pclk`` cycles of their detection in functional
mode, and within 37 in test mode, where ``clk`` runs at 100 MHz. Several events
of one source within that time may set the bit only once. Apart from the cases
around a reset below, an event is never lost while its bit is clear.
``apb_irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``, registered in ``pclk``,
so it follows a change of either register by one ``pclk`` cycle.

The interrupt crossing is cleared by the crossing's reset handshake, which
either reset pin starts. Events from the start of a core or APB reset until
the handshake ends are not recorded, and an event in the last 48 ``clk``
cycles before a reset may be lost. The handshake ends within six ``pclk``
cycles after ``presetn`` rises in functional mode, and within 14 in test
mode. A reset itself sets no ``IRQ_STATUS`` bit.

After a feed length error, the pixels of that plane are not specified until the
next core reset, and the frame may not end. A core reset recovers the block.
The other errors leave the frame running with the pixel count unchanged.


Resets at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Port group
     - During ``rst_n`` low
     - During ``presetn`` low
   * - AXI
     - ``m_axi_arvalid`` and ``m_axi_rready`` are 0. Outstanding reads are abandoned, and the interconnect is reset with the same ``rst_n``.
     - unaffected
   * - Pixel stream
     - ``pix_valid`` is 0, the frame is stopped
     - unaffected, the frame in progress continues
   * - APB, APB-side registers
     - work normally
     - reset. From the first ``pclk`` edge of the reset ``apb_pready`` is 0 and no access completes. A completion sampled at that edge was signalled before the reset.
   * - APB, core registers
     - accesses complete with ``apb_pslverr`` after one wait state, registers return to their reset values
     - values kept, accesses in flight are dropped

The core-ready flag falls as soon as either reset reaches the ``pclk`` domain
through its synchronizer, and rises a few ``pclk`` cycles after both resets
have ended and the crossing has left reset. Until then core register accesses
fail with ``apb_pslverr``. This holds for a ``rst_n`` pulse of any length, so a
core access that completes with OKAY after a reset has taken effect. After
releasing a reset, software reads ``STATUS`` until it completes without
``apb_pslverr``.

In ``test_mode`` the reset pins drive the internal resets directly, without
their synchronizers and reset pipelines. The tester holds ``rst_n`` and
``presetn`` inactive (high) while the scan chains shift. Apart from the resets
and the crossing's reset handshake, ``test_mode`` changes no function.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A register write just before ``CTRL.START``
     - APB accesses are executed one at a time in order. The write is in the pending set that the ``START`` arms.
   * - A register write just after ``CTRL.START``, no frame running
     - the copy was made before ``START`` completed, so the write succeeds and goes into the pending set for a later frame
   * - A register write just after ``CTRL.START``, a frame running
     - completes with ``apb_pslverr`` and no effect. It succeeds again once ``ARMED`` has fallen at the end of the frame.
   * - A second ``START`` while ``ARMED`` is 1
     - completes with ``apb_pslverr`` and no effect, one copy is made
   * - ``START`` executed in the cycle a frame ends
     - one copy is made at that frame end and the next frame follows, as if the frame had ended first
   * - ``STATUS`` read as a frame ends
     - returns the state before or after the end (order free), always one consistent word
   * - Core register access during ``rst_n`` low
     - completes with ``apb_pslverr`` after one wait state, no effect
   * - Core register access waiting for its response when ``rst_n`` is asserted
     - completes with ``apb_pslverr``. A write may have been executed before the reset, but all core registers return to their reset values.
   * - Core register access in the first cycle after ``rst_n`` ends
     - completes with ``apb_pslverr`` after one wait state, no effect, because the core-ready flag is still low. This holds for pulses of one ``clk`` cycle and of 3 ns as well.
   * - Any access during ``presetn`` low
     - does not complete after the first ``pclk`` edge of the reset (``apb_pready`` is 0)
   * - Core register access waiting for its response when ``presetn`` is asserted
     - dropped. A write takes effect once or not at all, and never after the reset.
   * - Access in the first cycle after ``presetn`` ends
     - held while ``apb_pready`` is 0. An APB-side register access then completes normally. A core register access then completes with ``apb_pslverr`` and no effect, because the crossing's ``clk`` side leaves reset after the ``pclk`` side.
   * - W1C clear and a new event on one ``IRQ_STATUS`` bit in one ``pclk`` cycle
     - the bit stays set
   * - Several planes with a request at the arbiter
     - one AR a cycle, round-robin over the planes whose quarter has room for the burst. Each plane's reads leave in its own order, and the order between planes is otherwise free.
   * - Several planes with a stored beat at the return buffer
     - one beat read a cycle, round-robin over the planes with a beat and at least two feed credits. Each plane gets its beats in arrival order.
   * - R beat written and read in one cycle
     - a beat can be read from the cycle after it is written
   * - ``m_axi_rresp`` not OKAY
     - the beat is zeros, ``IRQ_STATUS[p]`` is set, and the burst and the frame go on
   * - A header width above 8
     - decoded as 8, including the payload length, and ``IRQ_STATUS[4 + p]`` is set
   * - ``pix_ready`` low
     - the stream holds and no pixel is lost. The output FIFO, the join FIFOs and the planes stop in turn as their credits run out.
   * - The same plane at several levels of ``ZORDER``
     - the plane is blended at each of those levels


Partition ports
---------------

Every ``plane_decoder`` port is on ``clk`` and on the north edge. Every port
except ``clk``, ``scan_en`` and ``test_mode`` is driven by a flip-flop and
captured by a flip-flop on the other side.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - Port
     - Dir
     - Width
     - Reset value
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     -
     - synchronous reset from the top's reset pipeline, active low, captured by a flip-flop that ``test_mode`` bypasses
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - test
   * - ``scan_in``
     - in
     - 4
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - 0
     - scan chain outputs (0 in the RTL)
   * - ``cfg_valid``
     - in
     - 1
     -
     - a configuration word write
   * - ``cfg_addr``
     - in
     - 4
     -
     - configuration word address
   * - ``cfg_data``
     - in
     - 32
     -
     - configuration word
   * - ``frame_start``
     - in
     - 1
     -
     - one-cycle pulse that starts a frame with the words last written
   * - ``req_valid``
     - out
     - 1
     - 0
     - one read request (burst)
   * - ``req_addr``
     - out
     - 35
     - none
     - bits 39:5 of the byte address
   * - ``req_len``
     - out
     - 4
     - none
     - beats minus one, 0 to 7
   * - ``req_credit``
     - in
     - 1
     -
     - one pulse per request the top has taken from the queue
   * - ``feed_valid``
     - in
     - 1
     -
     - one 128-bit half of a returned beat
   * - ``feed_data``
     - in
     - 128
     -
     - lower half (beat bits 127:0) first, then the upper half
   * - ``feed_last``
     - in
     - 1
     -
     - on the upper half of the last beat of a burst
   * - ``feed_credit``
     - out
     - 1
     - 0
     - one pulse per feed FIFO entry freed
   * - ``pix_valid``
     - out
     - 1
     - 0
     - one pixel
   * - ``pix_data``
     - out
     - 32
     - none
     - premultiplied RGBA8888: R ``[7:0]``, G ``[15:8]``, B ``[23:16]``, A ``[31:24]``
   * - ``pix_eol``
     - out
     - 1
     - 0
     - last pixel of a line
   * - ``pix_credit``
     - in
     - 1
     -
     - one pulse per pixel the top has popped from this plane's join FIFO
   * - ``stat_busy``
     - out
     - 1
     - 0
     - frame in progress, from ``frame_start`` until the last pixel has been sent
   * - ``stat_error``
     - out
     - 2
     - 0
     - one-cycle pulses: [0] a width above 8 was seen, [1] a feed burst's length did not match its request

Configuration words
~~~~~~~~~~~~~~~~~~~

The top writes the ten words of a plane's active set between frames, while
``stat_busy`` is 0, and then pulses ``frame_start``. The fields are those of
the top's registers of the same name.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Word
     - Fields
   * - 0
     - ``PLANE_CTRL``
     - [0] enable
   * - 1
     - ``HDR_BASE_LO``
     - [31:5] ``header_base[31:5]``, [4:0] ignored
   * - 2
     - ``HDR_BASE_HI``
     - [7:0] ``header_base[39:32]``
   * - 3
     - ``PAY_BASE_LO``
     - [31:8] ``payload_base[31:8]``, [7:0] ignored
   * - 4
     - ``PAY_BASE_HI``
     - [7:0] ``payload_base[39:32]``
   * - 5
     - ``TILE_LAYOUT``
     - [15:0] ``stride``, [31:16] ``first_column``
   * - 6
     - ``CROP``
     - [3:0] ``crop``
   * - 7
     - ``WIN_POS``
     - [10:0] ``x0``, [27:16] ``y0``
   * - 8
     - ``WIN_SIZE``
     - [10:0] ``width``, [27:16] ``height``
   * - 9
     - ``FRAME_SIZE``
     - [10:0] ``W``, [27:16] ``H``
   * - 10 to 15
     - reserved
     - writes ignored

The key enable and key range stay at the top, which applies the color key.
A word written while ``stat_busy`` is 1 is not used by the frame in progress
and its effect on it is not specified. The top never does this.

Credits and order
~~~~~~~~~~~~~~~~~

The partition sends a request only while it holds a request credit (2 after
reset) and a pixel only while it holds a pixel credit (``PIX_CREDITS`` after
reset). The top sends a beat only while it holds at least two of the
partition's eight feed credits, and sends the beat's two halves on consecutive
cycles. The beats of the partition's requests return in request order.
``frame_start`` does not reset any credit.

For each frame the partition sends exactly ``W`` x ``H`` pixels with
``pix_eol`` on every ``W``-th. A disabled plane or an empty window fetches
nothing and sends transparent pixels (all zero). The latency from a bank read
to ``pix_data`` at the partition port is at most 5 cycles.
