Sagebrush-LM specification
==========================

Sagebrush-LM composites four compressed layers into one 24-bit RGB stream for
one half of a 1440 x 3200, 120 Hz command-mode panel. The chip carries two
compositors, one per half. A half-frame of 720 x 3200 pixels (2.3 million
pixels) must be composited in about a quarter of the 8.33 ms frame time. At one
pixel per 909 ps cycle this takes 2.09 ms, so the output runs at one pixel per
cycle and every unit ahead of it must sustain that rate. Lines are up to 1,024
pixels long.

The block is built in ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) with the product's
three manufacturability rules applied to the kit by script. It has two levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned size
   * - Partition
     - ``plane_decoder``
     - ``u_plane0`` to ``u_plane3``, one per layer
     - about 26,000 cells at ``LANES = 4``, eight 256x128 line banks
   * - Top
     - ``compositor``
     - one
     - about 21,400 own cells (17,000 planned), four 128x64 return-buffer macros

Ports, protocols and registers are given in the interface document. Measured
figures name the run or check that produced them. The partition's sign-off
run ``plane_decoder_signoff_3`` synthesized it to 26,363 cells.


Function
--------

You configure a frame of ``W`` x ``H`` pixels (``W`` from 1 to 1,024, ``H``
from 1 to 4,095) and, for each of the four planes, a window and a compressed
image in memory. Every frame line ``y`` from 0 to ``H - 1`` carries ``W``
pixels. For each output pixel the block takes one pixel from each plane, orders
the four by ``ZORDER``, applies each plane's color key and blends the four
levels over the background color, bottom level first.

Planes and windows
~~~~~~~~~~~~~~~~~~

A plane shows its image inside its window, which starts at frame position
(``x0``, ``y0``) and is ``width`` x ``height`` pixels. Outside the window, and
wherever the plane is disabled or its window is empty, the plane's pixel is
transparent (all zero). The window is clipped to the frame, so no pixel at
``x >= W`` or on a line ``y >= H`` is ever produced.

Inside the window, frame pixel (``x``, ``y``) shows pixel ``crop + x - x0`` of
line ``y - y0`` of the plane's shown part, where ``crop`` (0 to 15) is the
number of pixels dropped at the left of the first tile column. That pixel lies
in tile row ``(y - y0) / 4``, tile line ``(y - y0) mod 4`` and tile column
``(crop + x - x0) / 16`` of the shown part.

Blending
~~~~~~~~

Pixels are premultiplied RGBA8888. The destination starts as ``BG_COLOR``,
which is opaque. For each level ``l`` from 0 (bottom) to 3 (top), the level's
plane ``p`` is ``ZORDER[2l+1:2l]``. A plane may be named at more than one
level and is then blended at each of them.

1. If the plane's key enable is set and its pixel's R, G and B each lie in the
   plane's inclusive range [``KEY_MIN``, ``KEY_MAX``] for that channel, the
   pixel is replaced by transparent (all zero). A channel whose minimum is
   above its maximum matches no pixel.
2. Each color channel ``c`` of R, G and B becomes
   ``dst_c = src_c + div255(dst_c * (255 - src_a))``, where
   ``div255(x) = (x + 128 + ((x + 128) >> 8)) >> 8``.

After level 3 the destination leaves as ``pix_data``. A transparent source
leaves the destination unchanged, because ``div255(255 * d) = d``. For validly
premultiplied pixels (each color channel at most the alpha) the sum never
exceeds 255. For other pixels the sum is kept to its low 8 bits.

The serial blend order and the color-key select follow the reference FPGA layer
mixer (multi-path video blending IP thesis, chapters 2 and 3).


Tile format
-----------

A plane is stored as a header array and a payload area, each at its own base
address. A tile covers 16 x 4 pixels and is split into four 4x4 sub-blocks.
Sub-block ``s`` (0 to 3) covers tile columns ``4s`` to ``4s + 3`` on all four
tile lines.

Tile index and addresses
~~~~~~~~~~~~~~~~~~~~~~~~

A plane in memory can be wider than the part that one compositor shows,
because a full-screen layer is shared by the two halves of the panel. Tile
(``r``, ``c``) of the shown part therefore has the index

``i = r * stride + first_column + c``

where ``stride`` is the number of tiles per row in memory and ``first_column``
is the first tile column shown. Its header is at ``header_base + 32 * i`` and
its payload at ``payload_base + 256 * i``. All address arithmetic is 40 bits
wide and wraps modulo 2^40. The low 5 bits of ``header_base`` and the low
8 bits of ``payload_base`` are zero (the registers read them as zero), so a
payload slot never crosses a 4 KB boundary.

Header
~~~~~~

A header is one 32-byte beat. AXI byte ``k`` is beat bits ``[8k+7:8k]``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[32s+31:32s]``, s = 0 to 3
     - base pixel of sub-block ``s`` (R ``[7:0]``, G ``[15:8]``, B ``[23:16]``, A ``[31:24]``)
   * - ``[128+4s+3:128+4s]``, s = 0 to 3
     - residual width ``w_s`` of sub-block ``s``, 0 to 8
   * - ``[255:144]``
     - reserved, ignored

A width above 8 is decoded as 8 and reported as an error (see the interface
document).

Payload
~~~~~~~

The payload is a bit stream that starts at bit 0 of the tile's first beat.
Stream bit ``256b + k`` is bit ``k`` of beat ``b``. It holds the sub-blocks in
order ``s = 0`` to 3. Within a sub-block the 16 pixels come in raster order
(line 0 pixels 0 to 3, then line 1, and so on). Each pixel carries the channels
R, G, B and A, each as a ``w_s``-bit field, least significant bit first.
Sub-block ``s`` therefore takes ``64 * w_s`` bits, and the tile's payload takes
``64 * sum(w)`` bits.

The payload is padded to whole beats, so a tile is fetched as
``ceil(sum(w) / 4)`` beats (0 to 8). A tile of 0 beats is not fetched. At the
end of every tile the unpacker moves its bit pointer to the next beat boundary.

Each channel value is rebuilt from the base channel and the residual:

.. list-table::
   :header-rows: 1

   * - Width
     - Channel value
   * - 0
     - the base channel (no residual is stored)
   * - 1 to 7
     - ``(base + residual) mod 256``
   * - 8
     - the residual itself (raw pixel)

For example, a tile with widths 1, 0, 0, 0 has a 64-bit payload in one beat.
The pointer then moves from bit 64 to bit 256, and the next tile starts at the
beginning of its own slot.


Units
-----

Partition
~~~~~~~~~

Each partition decodes one plane into its line banks and reads one output line
a line, one pixel per cycle.

Tile requester and header parser
   For each tile row ``r`` from 0 to ``ceil(min(height, H - y0) / 4) - 1`` it
   fetches tile columns 0 to ``ceil((crop + vis) / 16) - 1``, where
   ``vis = min(width, W - x0)``. Nothing is fetched for a disabled plane, an
   empty window, ``x0 >= W`` or ``y0 >= H``. Headers are fetched in bursts of
   up to four consecutive headers of one tile row, fewer at the row end or
   where a burst would cross a 4 KB boundary. They go into a 16-entry header
   store, and a header burst is requested only when the store has room for all
   of it, counting headers in flight. An entry is freed when the residual
   unpacker takes its header into its own registers, which hold the headers of
   the tile in decode and of the next one. Up to 18 headers are therefore read
   at the AXI port beyond the tiles whose decode has finished, 16 for the store
   and 2 for the unpacker. Each tile's payload burst is requested in tile order
   once its header is stored.
Feed FIFO
   Eight 128-bit halves (four beats). It takes the feed at one half per cycle,
   so return-buffer entries are freed as soon as they are sent. Header beats go
   to the header store and payload beats to the unpacker's bit buffer. The
   partition knows the order of its own requests, since the return path is in
   order.
Residual unpacker
   A bit buffer filled from the feed FIFO. Its bit pointer advances in one
   cycle by ``4 * w * LANES``, or to the next 256-bit boundary at a tile's end,
   with no multicycle path. The wide shifter is pipelined after the pointer
   register. The bit buffer is cleared at ``frame_start``.
Reconstruction lanes and write assembler
   ``LANES`` lanes add residuals to the base or pass raw pixels. The assembler
   packs four pixels of one line into a 128-bit word (pixel lane ``k`` at bits
   ``[32k+31:32k]``).
Line banks and scheduler
   Eight single-port 256x128 banks. Bank {``buffer``, ``line``} holds tile line
   ``line`` (0 to 3) of a tile row in buffer ``buffer = r mod 2``. The decoder
   writes a buffer only after the reader has released it, and a bank is never
   read and written in the same cycle.
Reader
   For every frame line it sends ``W`` pixels with ``pix_eol`` on the last, one
   a cycle while it holds pixel credits. It waits for the decoder to complete a
   tile row. A line change costs no bubble.

Only words that hold shown pixels are written. Pixel ``q`` of the stored row
(counted from the left edge of the first fetched tile column) is in word
``q / 4``, lane ``q mod 4``. The shown pixels are ``crop`` to
``crop + vis - 1``, and a word lands at bank address
``(q / 4 - crop / 4) mod 256``. When ``crop mod 4`` is not zero and ``vis`` is
1,024, the shown pixels span 257 words. The 257th word, whose address would
wrap onto word 0, is kept in an overflow register for each bank instead. The
register is 96 bits wide, because that word holds at most three shown pixels
(lanes 0 to 2), and it sits in the reader.

``LANES`` is 4. Only 2 and 4 can be built. The value 3 is not built because
one cycle's pixels would span two residual widths and two bank words, and 1
decodes at exactly the output rate with no headroom at a tile-row change. Of 2
and 4, the first synthesis of 4 came nearer the planned 26,000 cells.

Top
~~~

AXI read master and arbiter
   One AR per cycle at most, from a round-robin arbiter over the four planes'
   two-entry request queues. ``ARID`` is the plane. A plane is granted only
   when its 32-beat quarter of the return buffer has room for the whole burst.
   The reservation is counted at the grant and released beat by beat, as each
   beat's second half is sent to the partition. ``RREADY`` is therefore high
   whenever the core is out of reset, and a stalled plane never blocks
   another.
Return buffer
   128 x 256 bits in four 128x64 two-port macros, each holding 64 bits of every
   entry. Plane ``p`` owns entries ``32p`` to ``32p + 31`` as a ring. An entry
   is written at each R beat and read one beat a cycle, round-robin over the
   planes that have a stored beat and at least two feed credits. Each beat goes
   to its partition as two 128-bit halves on two cycles, lower half first. A
   beat with an error response is stored as zeros.
Join
   One FIFO of ``PIX_CREDITS`` (9) entries per plane. All four are popped
   together when all are non-empty and the output FIFO has a credit, so the
   four streams stay in lock-step.
Z-order select and blend cascade
   The select maps levels to planes, then four stages of two cycles each apply
   the color key and blend as described above.
Output stage
   A 16-entry output FIFO whose free entries are the join's admission
   credits, so the cascade never stalls and ``pix_ready`` low is absorbed in
   the FIFO. It drives ``pix_data`` with ``pix_sof`` and ``pix_eol``.
APB slave, crossing and registers
   The APB slave and its own registers (``ID``, ``IRQ_STATUS``,
   ``IRQ_ENABLE``) are in the ``pclk`` domain. Every core register access goes
   through an asynchronous four-entry request FIFO with Gray-coded pointers
   into the ``clk`` domain and waits for a tagged response. Core registers are
   double-buffered as a pending set, written by software, and an active set,
   used by the frame. The Gray-coded crossing follows the reference FPGA layer
   mixer (multi-path video blending IP thesis, chapter 4).
Frame control
   At the copy of the pending set into the active set, the top streams each
   plane's ten configuration words to its partition over ``cfg_`` and then
   pulses ``frame_start`` to all four partitions at once.

Flow control between the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every partition port except ``clk``, ``scan_en`` and ``test_mode`` is driven by
a flip-flop and captured by a flip-flop on the other side, and flow control
uses credits, never a combinational ready.

.. list-table::
   :header-rows: 1

   * - Loop
     - Credits after reset
     - Sized by
   * - Requests (partition to top)
     - 2
     - the top's two-entry request queue per plane
   * - Feed (top to partition)
     - 8 halves
     - the partition's feed FIFO. The top sends a beat only when it holds at least two.
   * - Pixels (partition to top)
     - ``PIX_CREDITS``
     - the measured credit loop length, the smallest count that sustains one pixel a cycle

Credits are reset only by ``rst_n``, never by ``frame_start``.

The pixel credit loop is 9 cycles long. When the reader spends a credit on a
pixel in cycle 0, the pixel is in the partition's port register in cycle 4, in
the top's capture register in cycle 5 and at the head of its join FIFO in
cycle 6, where it is popped. The returned credit is registered at the top in
cycle 7 and captured by the partition in cycle 8, and the reader can spend it
again in cycle 9. ``PIX_CREDITS`` is therefore 9 in both packages, and the
join FIFOs are 9 entries deep. With 8 credits a plane sends 8 pixels in every
9 cycles, and the workload falls to 888 pixels per thousand cycles.

Because the credit count equals the loop length, a plane that keeps pace with
the others has no credit left for pixels beyond those in flight. Its pixels do
not queue in the join FIFO, and the latency from its bank read to ``pix_data``
is fixed. A larger count lets a plane that started early keep the extra pixels
queued for the rest of the frame (21 cycles instead of 18 with 12 credits).


Pipeline and latency
--------------------

The latency from a line-bank read to ``pix_data`` is at most 20 cycles with
``pix_ready`` high. The reader presents a bank address for every shown pixel,
so each pixel has a bank (or overflow register) read of its own, in the cycle
in which the reader takes it, and a word is read once for each of its shown
pixels. Holding a word for its four pixels would read the fourth 21 cycles
ahead of ``pix_data``. An output pixel needs the pixels of
all four planes, which leave the join FIFOs together, so its latency is counted
from the last of the four reads. It is split as follows.

.. list-table::
   :header-rows: 1

   * - Segment
     - Cycles
     - Content
   * - Partition
     - 5
     - bank read, read capture, pixel select and window mask, port register
   * - Join and z-order
     - 3
     - boundary capture, join FIFO, level select
   * - Blend cascade
     - 8
     - four stages of two cycles (key and product, then ``div255`` and sum)
   * - Output
     - 2
     - output FIFO and ``pix_data`` register
   * - Spare
     - 2
     - unassigned
   * - Total
     - 20
     -

The spare is assigned to no unit, so a stage can still be added at the join
or in the cascade if layout needs it. The bit-pointer advance is the other
loop that must close in one cycle (879 ps after the 30 ps setup uncertainty).

The pipeline takes 18 cycles, the total without the spare, and after the first
line of a frame each plane's own read leads ``pix_data`` by the same 18 cycles.
The first line is different. Each plane's reader waits until its first tile row
is decoded, and the planes' first rows are ready at different times, because
their fetches share the AXI port. The plane that is ready first sends pixels
while its credits last, and they wait in its join FIFO until the last plane
catches up. Its own read then leads ``pix_data`` by that wait as well (up to 63
cycles in the latency check), and no credit count removes it. A plane that
stalls later in a frame would hold up the others in the same way, and would
also leave a gap in the output. At the specified rates the workload shows no
such gap.

The 20-cycle bound therefore applies in two ways, and the latency check tests
both. It must be met from the last of the four reads for every pixel, and from
each plane's own read for every pixel after the first line of each frame. The
check runs the RTL with four raw planes, two frames of 64 x 8 pixels, a
12-cycle read delay and ``pix_ready`` high. It takes the read cycle of every
pixel in every plane from the line readers, times each pixel at ``pix_data``
and prints the first-line figure for information. It measures 18 cycles for
both checked figures.

The line-bank read stage relies on the SRAM's clock-to-output time. The SRAM
models have a typical view only, so their SS figures (about 218 ps
clock-to-output and 50 ps setup) are estimates, and sign-off derates them by
10% to 240 ps and 55 ps.


Rates and the return buffer
---------------------------

A raw plane (every width 8) needs one header beat and eight payload beats for
each 64-pixel tile, which is 9 / 64 = 0.1406 beats a cycle at one pixel a
cycle. Four raw planes need 0.5625 beats a cycle of the 1.0 that the 256-bit R
channel carries, and each plane uses 18 of every 64 cycles on its feed port.

Hold time of an entry
~~~~~~~~~~~~~~~~~~~~~

With 32 entries a plane, the average time an entry may be held is at most
32 / 0.1406 = 228 cycles. An entry is held from the grant until its beat's
second half has been sent. With read latency ``L`` (AR handshake to first R
beat at the ports), beat ``k`` of a burst leaves the buffer ``L + 6 + 2k``
cycles after the grant: one cycle for the AR register, ``L``, five cycles for
the R capture, buffer write, buffer read and the two half registers, and two
feed cycles for each earlier beat of the burst. The last beat of an 8-beat
payload burst leaves at ``L + 20`` and the last of a 4-beat header burst at
``L + 12``.

The whole burst is reserved at the grant, and the next 8-beat burst is granted
only when 8 entries are free. The entries freed early within one burst can
therefore be used again only when the whole burst is out, so each payload burst
takes 8 entries for ``L + 20`` cycles. A header burst takes 4 entries for
``L + 12`` cycles. When it shares the quarter with three payload bursts, the 4
entries left beside it cannot take a fourth payload burst, so in the worst case
it takes 8.

Every 256 output cycles a raw plane uses four payload bursts and one header
burst, and its quarter offers 32 x 256 = 8,192 entry-cycles.

.. list-table::
   :header-rows: 1

   * - Case
     - Entry-cycles for four raw tiles
     - Full rate up to
   * - Header burst blocks 8 entries (worst case)
     - ``32 (L + 20) + 8 (L + 12) = 40 L + 736``
     - ``L = 186``
   * - Header burst blocks 4 entries
     - ``32 (L + 20) + 4 (L + 12) = 36 L + 688``
     - ``L = 208``

At ``L = 180`` the worst case uses 7,936 of 8,192 entry-cycles, a margin of
3%. The count takes every line as whole tiles. A crop, or a line that ends
inside a tile, adds a tile column to every row (1.6% more tiles in a
1,024-pixel line, 2.2% in a 720-pixel one), which the margin does not count.
At ``L = 200`` it needs 8,736, which is 7% more than the quarter holds,
while the better packing still leaves 4%. Full rate with four raw planes is
therefore specified for read latencies up to 180 cycles in the workload's
frame (1,024-pixel lines, crop 0), and the workload runs at that latency and
must report 1,000 pixels per thousand cycles. The 200-cycle
case is measured and reported. In the sign-off run ``plane_decoder_signoff_3``
the ``workload`` and ``latency200`` bench runs gave 1,000 and 969 pixels per
thousand cycles. The 36 beats that the quarter and the feed FIFO
hold ahead at a tile-row change help at both latencies but are not counted
here. The five cycles of fixed pipeline are an estimate until the RTL is
measured.

The interface document (section Pixel stream) gives the measured rates for
other lines, crops and latencies. A half-frame of 720-pixel lines with any
crops takes 2.09 ms at read latencies up to 160 cycles, and at most 2.13 ms
at 180 cycles.

Header store
~~~~~~~~~~~~

A payload burst can be requested only after its header is stored. A header's
entry is freed when the residual unpacker takes the header, so the tile in
decode and the next one hold no entry. With raw planes up to six tiles whose
payload is requested hold an entry at once: four with payload in the
return-buffer quarter and two in the top's request queue. A 16-entry store
leaves ten entries for headers ahead, so a 4-header burst can always be in
flight. A burst is requested when four entries free up, and the first header
it brings is needed by the request queue about seven tiles (448 cycles) later,
which covers read latencies up to about 430 cycles.

An 8-entry store leaves two entries, fewer than the four a burst needs. The
next header burst then waits until the tiles in progress drop to four, and the
payload requests stop for a header round trip, which held raw planes to about
85% of full rate at 180 cycles. The store has 16 entries for this reason.


Floorplan
---------

Partition
~~~~~~~~~

The partition outline is 153.036 um wide and 203.04 um tall (2,834 sites by
752 rows), and the core fills it. The first placed partition took 54% of a
150 x 194 um outline, so the outline was made about 7% larger, which leaves
room for the clock tree and repair. All ports are on the north edge, with
``clk`` at its middle. Configuration, requests, status, reset and test take
the west third, the feed the middle third and the pixel port the east third.

The eight banks (16.72 x 84 um, pins on the west edge on M4, M1 to M4 blocked
over the macro) stand along the south edge in four columns of two, two columns
against each side wall. The two banks of a column are 0.48 um apart (ten M4
tracks), because the lowest bank pin lies too near an abutting bank's
obstruction for the router to reach it. The two west columns are mirrored, so
in each side the outer column's pins face a 12 um channel between the two
columns, and the inner column's pins face the middle of the partition. The
buffer 0 banks are in the west columns and the buffer 1 banks in the east
columns. Cell density in each channel is held to 50%, which keeps half its
area for the pins. The requester, parser, unpacker and lanes sit in the north
band next to the ports, and the scheduler and reader sit in the middle.

::

   +-----------------------------------------------------------+  north: all ports
   |  requester, parser, unpacker, lanes, write assembler      |
   +-------+----+-------+-------------------+-------+----+-------+
   | bank  | ch | bank  |                   | bank  | ch | bank  |
   | pins->|    | pins->|   scheduler and   |<-pins |    |<-pins |
   +-------+    +-------+   reader          +-------+    +-------+
   | bank  |    | bank  |                   | bank  |    | bank  |
   | pins->|    | pins->|                   |<-pins |    |<-pins |
   +-------+----+-------+-------------------+-------+----+-------+
     16.72   12   16.72       62.156          16.72   12   16.72   (um)

The two banks of a column take 168.48 um of the 203.04 um height, which leaves
34.56 um for the north band.

Top
~~~

The top outline is 646.812 x 262.98 um (2.46:1). The four partitions stand in a
row along the south edge, ports facing north, at a pitch of 164.592 um
(381 x 0.432 um), which keeps their pins on the top's M5 tracks. That leaves
channels of 11.556 um between them, and the row fills the width with no
margin. The channels and the partition row have no placement rows, so they
carry no logic. The band above the partitions is 59.94 um (222 rows) tall. It
holds the AXI master and return buffer at the centre under the AXI pins, the
cascade east of the centre with the output stage at the east edge, and the APB
slave, crossing and register file at the west.

The four 128x64 macros (8.36 x 33.6 um, pins on the west edge on M4) are placed
as two mirrored pairs whose pin edges face a shared channel of 10.064 um, a
group of 53.568 x 33.6 um centred under the AXI pins. The inner pair stands
back to back with its pin columns 20 and 28 nm from the nearest M5 track, and
each outer macro stands a whole number of 0.144 um periods from the inner macro
of its orientation, so that every pin column meets the tracks alike (record
``compositor_regfile_tracks``).

::

      west: APB, test            north: AXI, clk, rst_n              east: pixels
   +----------------------------------------------------------------------------+
   | APB slave, crossing,  |  AXI master, arbiter,  | join, z-order, cascade,     |
   | registers             |  return buffer pairs   | output stage                |
   +-------------+------+-------------+------+-------------+------+-------------+
   | u_plane0    |      | u_plane1    |      | u_plane2    |      | u_plane3    |
   | 153.036     |11.556|             |11.556|             |11.556|             |
   | x 203.04    |      |             |      |             |      |             |
   +-------------+------+-------------+------+-------------+------+-------------+

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Rule
     - Partition
     - Top
   * - Signal layers
     - M1 to M6
     - M1 to M6
   * - Clock trunks, root to last cluster buffer
     - M5 and M6
     - M6 and M7
   * - Supply
     - M1 to M6, pins on M6 straps
     - M8 and M9 mesh, via stacks to the partitions' M6 pins
   * - Reserved M7
     - none used
     - 16 of every 48 M7 tracks over the whole outline, in periodic bands, empty of every block wire, via and strap
   * - Padding
     - one site each side of scan flops, clock gates and cells with five or more pins
     - same


Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare cells, so that a late fix can be made in
metal alone. Every cluster holds the same ten cells. Together they can build
what a small fix in control logic needs: an inversion, a two-input gate, an
AND-OR or OR-AND term, a 2:1 mux, a buffer for a longer wire and one register
stage. The kit has no mux cell, so a mux is made from the AO22 and one of the
inverters, which drives the select's complement into the second AND term.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Signal pins
     - Area (um2)
   * - ``inv0``, ``inv1``
     - INVx1_ASAP7_75t_R
     - 2
     - 0.0437 each
   * - ``nand2``
     - NAND2x1_ASAP7_75t_R
     - 3
     - 0.0875
   * - ``nor2``
     - NOR2x1_ASAP7_75t_R
     - 3
     - 0.0875
   * - ``ao21``
     - AO21x1_ASAP7_75t_R
     - 4
     - 0.0875
   * - ``oa21``
     - OA21x2_ASAP7_75t_R
     - 4
     - 0.1021
   * - ``ao22``
     - AO22x1_ASAP7_75t_R
     - 5
     - 0.1312
   * - ``buf``
     - BUFx2_ASAP7_75t_R
     - 2
     - 0.0729
   * - ``dff``
     - DFFHQNx1_ASAP7_75t_L
     - 3
     - 0.2916
   * - ``tie``
     - TIELOx1_ASAP7_75t_R
     - 1
     - 0.0437

A cluster takes 0.991 um2 (73 sites). The flop is LVT like every register of
the design, and the other cells are RVT.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Area (um2)
   * - Partition
     - 16
     - 160
     - 15.86
   * - Top
     - 14
     - 140
     - 13.88

In the partition the clusters stand on a 4 by 4 grid over the rows, about
38 um apart across and 51 um apart up the block. At the top, 12 clusters
stand on a 6 by 2 grid over the band above the partitions. Two more stand at the centre of the crossing
reset's cells (``apb0``) and of the APB slave's cells (``apb1``), because a late
fix is most likely in the APB and crossing logic. Each cluster is seeded as one
run of cells in the free row piece nearest its grid point, clear of macros and
hard blockages, before legalization. Legalization then places it with the other
cells, so a cluster spreads over a few neighbouring rows.

Every input of a cluster, the flop's clock and data included, is tied to the
cluster's own TIELOx1, and every output is left open. A tie net therefore has
19 input pins. The cells never switch, so they draw leakage only. Placement
repair, resizing and buffering must leave the spares alone, so the spares and
their tie nets are marked dont_touch. The flop is the exception, because the
clock tree builder stops on a dont_touch flop. It drives nothing, so repair has
no reason to change it.

Names follow one pattern, so that an ECO script and sign-off's frozen check
can find every spare by the prefix ``spare_``:

.. list-table::
   :header-rows: 1

   * - Object
     - Name
     - Example
   * - Cell
     - ``spare_<cluster>_<kind>``
     - ``spare_r2c1_ao22``
   * - Tie cell
     - ``spare_<cluster>_tie``
     - ``spare_apb0_tie``
   * - Tie net
     - ``spare_<cluster>_tie_lo``
     - ``spare_r0c3_tie_lo``

A grid cluster is named ``r<row>c<column>``, counted from the south-west
corner. The partition has ``r0c0`` to ``r3c3``, and the top has ``r0c0`` to
``r1c5`` plus ``apb0`` and ``apb1``.

The AO22 has five pins, so it gets one site of padding on each side, as every
such cell does. The other spares have fewer pins, and the spare flop is not a
scan flop, so they get none.

The spare flops are plain flops and stay off the scan chains, with their clock
pin tied low. A flop that an ECO uses then needs no change to a chain, to the
chain order of the hand-off or to the clock tree's balance before the ECO, and
an unused one adds no load to the tree. The project's floorplan, scan shift and
chain order checks exempt flops named ``spare_`` for this reason, and still
fail on any other flop that is left off a chain. Note that a spare flop that an
ECO brings into use is not scanned, so the test program cannot reach it.

To use spares in an ECO, you reconnect their pins on the routed base and move,
add or remove no cell. Move each input that the fix needs from the tie net to
its design net, and connect the output. Inputs that the fix does not need stay
on the tie net. A used flop's clock pin moves from the tie net to a leaf
clock net, which adds a sink to the clock tree. Only the nets whose pins
change are routed again, and every other net keeps the wires of the base. The
hand-off's spare cell list gives each spare's instance, cell, place and
orientation, and whether the ECO uses it.

Sizes and margins
-----------------

The ASAP7 routing pitches used below are 36 nm on M3 (vertical), 48 nm on M4
(horizontal) and M5 (vertical), and 64 nm on M6 (horizontal) and M7
(vertical). A placement site is 0.054 x 0.27 um.

Partition area and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Utilization is standard cells, taps and macros over the core area. The target
is 52% on the routed partition, and sign-off accepts 49% to 55%. The cell area
and utilization below are those of the sign-off run
``plane_decoder_signoff_3``.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Result
   * - Outline
     - 153.036 x 203.04 um
     - 31,072 um²
   * - Line banks
     - 8 x 16.72 x 84 um
     - 11,236 um² (36.2%)
   * - Standard cells
     - measured
     - 4,835 um² (15.6%)
   * - Utilization with taps
     - measured
     - 52.2%
   * - Average cell
     - 4,835 um² / 26,363
     - 0.183 um², about 13 sites

Release 1.1 adds 34 clock gates and hold buffers on the banks' inputs and on
the scan links between gated and free branches. Its sign-off run (record
``release_1_1``) reads 26,318 synthesized cells, 5,106 um² of standard cells
and 53.1% utilization, 1.1 points above the target and inside the accepted
band, on the same outline.

The largest groups of flip-flops are the header store (16 entries of 144 bits,
2,304 flops), the feed FIFO (8 x 128 bits, 1,024 flops) and the eight overflow
registers (8 x 96 bits, 768 flops). At 0.36 um² for a scan flop
(1.35 x 0.27 um) these 4,096 flops take about 1,490 um², 31% of the cell area.
The logic has 19,836 um² outside the macros, so its average density is about
24%. Padding and the wide shifter raise it locally in the north band.

Partition pins and routing
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge or region
     - Demand
     - Tracks
     - Use
   * - North edge, 153.036 um
     - 260 ports (178 in, 82 out)
     - 3,188 on M5
     - one pin per 12 tracks on average
   * - Bank pin edge, 84 um
     - 267 signal pins
     - 1,750 on M4
     - 15%
   * - Outer channel, 12 um, vertical
     - 534 signal pins of the outer column's two banks
     - 333 on M3 and 250 on M5
     - cell density held to 50%
   * - Over the inner column, per bank height
     - 128 read-data nets of the outer bank beside it
     - 1,312 on M6
     - 10%, before straps and clock trunks

The read data of an outer bank can leave its channel on M6 across the inner
column to the reader, since M5 and M6 are free over a macro. This keeps the
channels for the write bus and the pin access. The inner banks face the reader
directly.

Top size
~~~~~~~~

The plan put the top at about 17,000 cells of its own. Synthesis of the frozen
RTL gives 21,409 cells with 7,276 registers, and the top is now planned at that
size. The table splits the netlist by unit. ``make unit-cells`` (run
``compositor_unit_cells``) synthesizes the top with every module kept as a
border but optimised across it, which gives the same 21,409 cells and
3,622 um² as the flat netlist of the flow, and the target fails if the two
counts differ. A cell that synthesis leaves between units (1,001 of them,
nearly all inverters at a unit's output port) is counted in the unit that
drives its input. The partitions and the four return-buffer macros are not
counted.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Inverters
     - Other logic
     - What sets the size
   * - ``u_blend_cascade``
     - 4,658
     - 1,023
     - 1,143
     - 2,492
     - four blend stages of about 850 cells (127 registers each) and the
       z-order select (444 cells); 461 full and half adders
   * - ``u_pixel_join``
     - 3,806
     - 1,487
     - 274
     - 2,045
     - four join FIFOs of 9 x 32 bits (301 to 310 registers and about
       650 cells each) with their read multiplexers
   * - ``u_core_registers``
     - 3,631
     - 1,848
     - 60
     - 1,723
     - pending and active sets of every core register; 48 clock gates, each
       an ICG and a NAND2 enable (96 cells)
   * - ``u_feed_distributor``
     - 2,866
     - 881
     - 1,130
     - 855
     - mainly the four 128-bit feed port registers and the two 128-bit half
       buses
   * - ``u_output_stage``
     - 1,795
     - 470
     - 539
     - 786
     - the 16-entry output FIFO of 26 bits (416 registers)
   * - ``u_axi_read_master``
     - 1,466
     - 576
     - 126
     - 764
     - request capture and two-entry queues of 39 bits for each plane, the
       arbiter and the AR registers
   * - ``u_return_buffer``
     - 1,163
     - 420
     - 184
     - 559
     - the 256-bit R capture, the last-beat flags and the ring pointers
   * - ``u_config_streamer``
     - 736
     - 159
     - 225
     - 352
     - the configuration word stream to the partitions
   * - ``u_request_fifo``
     - 612
     - 200
     - 203
     - 209
     - the four-entry crossing FIFO and its Gray-pointer synchronizers
   * - ``u_apb_slave``
     - 259
     - 64
     - 72
     - 123
     -
   * - ``u_irq_event_crossing``
     - 188
     - 72
     - 67
     - 49
     -
   * - ``u_response_path``
     - 93
     - 36
     - 23
     - 34
     -
   * - Resets (``u_reset_pipeline``, ``u_crossing_reset``, synchronizers, bypass)
     - 116
     - 40
     - 44
     - 32
     -
   * - Ports and ties
     - 20
     - 0
     - 5
     - 15
     -
   * - Total
     - 21,409
     - 7,276
     - 4,095
     - 10,038
     -

The plan gave the top's size as one figure and no unit split, so the units are
compared with the storage that the specification names rather than with a
planned figure for each. The 4,409 cells above the plan have these causes:

* 2,761 inverters restore the polarity of a register. The flip-flop that the
  layout later swaps for a scan flop has only an inverted output, and
  synthesis keeps every register in the polarity of the source, which the
  equivalence and register checks need. An inverter follows a register
  wherever the logic that reads it cannot take the inverted value, most of
  all at the blend stages (756), the feed ports (587) and the output FIFO
  (470).
* The core registers are held twice, as a pending and an active set, and
  their 48 clock gates take 96 cells.
* The flop FIFOs (join, output, request queues) need a read multiplexer of
  their depth for every bit, which is most of the other logic of
  ``u_pixel_join`` and ``u_output_stage``.

Release 1.1 gives 24,698 cells with 7,281 registers and 95 clock gates
(``make unit-cells`` in the runs of record ``release_1_1``). The units that
changed most are the core registers (6,231 cells, 2,600 more) and the pixel
join (4,712, 906 more): each gated register now keeps its load enable inside
its gated clock, so that a gate held open changes no state, and that enable is
a hold multiplexer or its inverter on every such flop. The output stage fell
to 1,560 cells and the feed distributor to 2,724. The plan of about 21,400
cells is not changed; the figure of 1.1 stands beside it.

No scan multiplexer is counted, because the scan flop that replaces each plain
flop after the floorplan holds its own. Synthesis adds no buffers either. In
release 1.0 the routed top had 30,330 cells, 8,921 more than synthesis, mainly
hold buffers (4,867), repair and slew buffers (3,042), port buffers (394),
clock buffers (346) and tie cells (268) (run ``compositor_signoff_5``). In
release 1.1 sign-off places 32,973 cells, with 4,225 hold buffers and 364
clock buffers (record ``release_1_1``).

Top outline, pins and routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Result
   * - Width
     - 4 x 153.036 + 3 x 11.556 um
     - 646.812 um (11,978 sites)
   * - Height
     - 203.04 + 59.94 um band
     - 262.98 um
   * - Aspect ratio
     - 646.812 / 262.98
     - 2.46
   * - Return-buffer block
     - 4 x 8.36 + 2 x 10.064 um channels, 33.6 um tall
     - 53.568 x 33.6 um
   * - Band area and use
     - 646.812 x 59.94 um, 21,409 cells of 3,622 um² and 1,124 um² of macros
     - 38,770 um², about 12%

The band is sized by routing, not by area. About 730 nets cross the cut west
of the return buffer: the request and feed ports of ``u_plane0`` and
``u_plane1`` (346 nets), their pixel ports (70), the configuration ports of
``u_plane2`` and ``u_plane3`` (76), their status (6) and the active blend
settings that go from the register file to the cascade (228). The band offers
1,248 horizontal tracks on M4 and 936 on M6. At 40% use these nets need about
730 / (0.4 x 36.5 tracks per um) = 50 um of band, and the return-buffer block
and its channels need 34 um of it, so the band is 222 rows (59.94 um).

.. list-table::
   :header-rows: 1

   * - Edge or region
     - Demand
     - Tracks
     - Use
   * - North edge, 646.812 um
     - 317 pins (AXI 315, ``clk``, ``rst_n``)
     - 13,475 on M5
     - 317 pins in the central 220 um (4,583 tracks)
   * - West edge, band part, 54 um
     - 98 pins (APB 84, test 14)
     - 1,125 on M4
     - 9%
   * - East edge, band part, 54 um
     - 28 pins (pixel stream)
     - 1,125 on M4
     - 3%
   * - Return-buffer pin edge, 33.6 um
     - 210 signal pins
     - 700 on M4
     - 30%
   * - Return-buffer channel, 10.064 um, vertical
     - 420 pins of a pair
     - 279 on M3 and 209 on M5, 525 on M6 over each macro
     - the pins escape on M6 over their own macro
   * - M7 over the outline
     - chip nets
     - 10,106, of which 3,376 reserved
     - 6,730 left to the top, about three in four of them under its supply straps

The west and east pins lie between 206 and 260 um up their edges, beside the
band. The M7 bands take tracks 5 to 20 of every period of 48, so 211 whole
bands fit in the outline with 5 tracks spare at each edge and 33.41% of the
tracks are reserved. The reserved M7 check reports this against the one-third
rule. The top's supply straps take about three in four of the remaining tracks, so
about one M7 track in six is free. Release 1.2 keeps the top's signals off M7
and leaves those tracks to the north-south runs of the clock trunks. With
signals on M7 as well, the router had taken such runs down to M5 at up to 29
trunk nets in the band above the partitions.

Clock
~~~~~

.. list-table::
   :header-rows: 1

   * - Budget
     - Limit
     - Note
   * - Skew
     - 100 ps
     - from the ``clk`` pin to every register and macro clock pin, across both levels
   * - Insertion delay
     - 600 ps
     - the top's tree balances its registers against the partitions' clock-pin latency from their timing views
   * - Port-register spread
     - about 30 ps around the mean arrival
     - each interface's registers hang from one branch of the tree

Port budgets count from the mean clock arrival at the port registers, which
chip integration balances against the other side, so insertion delay does not
eat into them.

.. list-table::
   :header-rows: 1

   * - Interface
     - External delay
     - Left inside (909 ps period)
   * - AXI
     - 400 ps
     - 909 - 400 - 30 = 479 ps
   * - Pixel stream
     - 360 ps
     - 909 - 360 - 30 = 519 ps
   * - APB (10 ns period)
     - 4,500 ps
     - 10,000 - 4,500 - 30 = 5,470 ps

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% per rail in total. A cell in a partition sees the drop of the
top's mesh down to the partition's M6 pins plus the drop of the partition's own
grid, so the two add, and the limit is shared as 1.0% in the partition and 2.0%
at the top, 1.0 + 2.0 = 3.0%. The top gets the larger share because its mesh
carries the current of all four partitions as well as its own.

.. list-table::
   :header-rows: 1

   * - Level
     - Macro power
     - Macro current at 0.63 V
     - Share
   * - Partition
     - 8 x 3.0 = 24 mW
     - 38 mA
     - 1.0%
   * - Top
     - 4 x 24 + 4 x 1.5 = 102 mW
     - 162 mA
     - 2.0%

The top is fed at bump points on the M9 straps, each rail's bumps on a 50 um
pitch. That gives 13 x 5 = 65 bumps a rail over 646.812 x 262.98 um and about
2.5 mA of macro current a bump. The partition's sign-off run
``plane_decoder_signoff_3`` measured 63.7 mW with the workload's activity and a
static drop of 0.58% of its 1.0% share. The top's drop is not measured yet, because its first sign-off run
(``compositor_signoff_1``) found no M9 strap under the bumps.

Threshold voltage
~~~~~~~~~~~~~~~~~

SLVT cells are at most 25% of each level's cells, that is about 6,500 of a
partition's 26,000 and 5,350 of the top's 21,409. LVT is the base flavour of
flip-flops and clock buffers. The bit-pointer loop and the blend stages are
where SLVT is expected. The SLVT share check counts them in each level's
routed netlist.


Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Domain
   * - ``clk``
     - 1.1 GHz (0.909 ns)
     - 100 MHz
     - AXI, decode, blend, pixel output, core registers
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz
     - APB slave and APB-side registers

The partitions have ``clk`` only. The timing modes are ``func`` and ``shift``.
In ``shift``, ``test_mode``, ``rst_n`` and ``presetn`` are 1 by case analysis,
``scan_en`` is timed from its port (see Scan enable timing), and both clocks
run at 10 ns. Clock gates are ASAP7 ICG cells
behind the ``clock_gate`` wrapper, with their test enable on ``scan_en``.
Signals cross between ``clk`` and ``pclk`` only through the request FIFO, the
response synchronizers, the ``sync_bit`` toggles and levels, and the reset
handshake.

Clock gating
~~~~~~~~~~~~

Release 1.1 gates the clocks of the line banks, the return buffer, the idle
pipe at both levels and the wide registers that hold their value on most
cycles. Each gate is an ICG cell behind the ``clock_gate`` wrapper, with its
test enable on ``scan_en``, so every gate is open while ``scan_en`` is 1 and
shift clocks every scan flop and macro as before. In capture (``scan_en`` 0)
each gate follows its functional enable as the chains loaded it, so a test
program must model the ICG's latch with its test enable on ``scan_en``. A gate
only saves power.
The unit behind it keeps its own enable inside the gated clock (a bank's chip
and write enables, a register file's read and write enables, a register's load
enable), so a gate held open changes no state and the design behaves exactly
as release 1.0 did. The two pipe gates are different. Their units have no
enable of their own, so a pipe gate held open gives release 1.0's behaviour,
and the gated design equals it only because no pipe register would change
while the gate is closed. The gating check's in-flight assertions cover that
in every bench run.

Every gate enable is a flip-flop output or a small function of flip-flop
outputs of the cycle before the edge that it passes. The ICG latches the
enable while ``clk`` is low, so an enable that is 1 in cycle *n* passes the
edge at the end of cycle *n*. No enable comes from a port.

.. list-table::
   :header-rows: 1

   * - Gate
     - Count
     - Clock in
     - Enable
     - Formed
   * - Line bank (``g_bank[k].u_bank.u_gate``)
     - 8 a partition
     - ``pipe_clk``
     - the bank's registered chip enable ``bank_enable[k]``
     - one cycle ahead, in the bank scheduler's pin register
   * - Return buffer write (``u_ram.g_macro[k].u_write_gate``)
     - 4
     - ``pipe_clk``
     - ``capture_valid``, the R beat's capture flag
     - one cycle ahead, in the capture register
   * - Return buffer read (``u_ram.g_macro[k].u_read_gate``)
     - 4
     - ``pipe_clk``
     - ``read_low_enable`` (macros 0 and 1), ``read_high_enable`` (2 and 3)
     - one cycle ahead, in the feed distributor's read register
   * - Partition pipe (``u_pipe_gate``)
     - 1 a partition
     - ``clk``
     - ``pipe_enable``: reset, frame start captured, start delay running,
       ``busy``, or the drain count not zero
     - in the cycle, from registers
   * - Top pipe (``u_pipe_gate``)
     - 1
     - ``clk``
     - ``pipe_enable``: reset, ``STATUS.ARMED``, frame in progress, any
       partition busy, or the drain count not zero
     - in the cycle, from registers
   * - Wide registers
     - one a register group
     - the clock of the unit
     - the group's own load enable
     - in the cycle, from registers

The bank and return-buffer gates hang on the pipe clock. Their enables are
pipe registers, which are 0 whenever the pipe gate closes, so the nesting costs
nothing, and the tree builder can feed each macro gate from the pipe tree
beside the registers that drive the macro's pins.

Partition pipe
^^^^^^^^^^^^^^

The gated ``pipe_clk`` clocks the tile requester, the header store and parser,
the feed FIFO and router, the residual unpacker, the reconstruction lanes, the
write assembler, the bank scheduler and the line reader. The frame set-up, the
pixel output (whose credit counter must see every ``pix_credit`` pulse), the
reset capture flop, the ``stat_error`` register and the gate's own enable logic
stay on ``clk``.

``pipe_enable`` is 1 while the partition's reset is asserted, while the
captured ``frame_start`` or any stage of the four-cycle start delay is set,
while ``busy`` is set, and for ``PIPE_DRAIN`` (16) cycles after ``busy`` falls.
The drain count also loads ``PIPE_DRAIN`` during reset, so the pipe runs 16
cycles after every reset and each register leaves its reset value on an open
clock. The reset term is the same net that the gated registers take, after
the test-mode selection, so in test mode a reset pulse from the pin opens the
gate in the cycle that it resets the registers. A
frame start therefore opens the gate four cycles before ``frame_go`` reaches
any gated unit, and waking costs no cycle of throughput or latency. ``busy``
falls when the pixel output has issued the frame's last pixel. By then every
request has been granted and its credit returned, since the last pixel needs
the last payload beat, and every feed half has been taken. The drain count
covers the few cycles in which the line reader releases its last row.

A core reset opens the gate at once, because the captured reset is part of the
enable, so every gated register takes its synchronous reset. A frame start
while gated opens it as above. Configuration words arrive on ``clk`` in the
frame set-up, so streaming them needs no gated clock. The partition has no
APB access of its own.

Top pipe
^^^^^^^^

The gated ``pipe_clk`` clocks the AXI read master, the return buffer's logic,
the feed distributor, the pixel join, the blend cascade and the configuration
streamer. The output stage (whose output register follows ``pix_ready``), the
core registers, the crossing and its reset, the interrupt crossing, the reset
pipeline and the capture of the partitions' status stay on ``clk``. The APB
side stays on ``pclk``, which is not gated.

``pipe_enable`` is 1 while the interface reset (the synchronizer's output, or
the pin in test mode, and the reset stage) is asserted, so the gate opens at
the first edge of a core reset, while ``STATUS.ARMED`` is set, while a frame is in progress (from the copy of the
pending set to ``frame_done``), while any partition reports ``stat_busy``, and
for ``PIPE_DRAIN`` (16) cycles after all of these fall. The drain count loads
``PIPE_DRAIN`` during reset, so ``m_axi_rready`` rises after a reset on an open
clock. ``ARMED`` is set in
the cycle of the copy and the frame is in progress from the next, so the
configuration streamer and the fetch start on an open clock. ``frame_done`` comes one cycle after the last
pixel's transfer at the port, so the pipe is empty by then apart from the
output stage's admission credit of that pixel, which reaches the pixel join
in the same cycle, and the drain count covers the rest.

An APB read or write of a core register while the pipe is gated is served by
the core registers and the crossing, which run on ``clk``. It does not open the
gate. An APB reset touches only the APB side and the crossing, neither of
which is gated. A core reset opens the gate at once.

Wide registers
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Level
     - Registers
     - Gate enable
   * - Partition
     - header store bases and widths, one gate an entry
     - ``write_low`` or ``write_high``, and the write pointer
   * - Partition
     - feed FIFO entries, one gate an entry
     - the captured feed valid and the write pointer
   * - Partition
     - frame set-up configuration words, one gate for all nine
     - the captured ``cfg_valid``
   * - Top
     - pixel join FIFO entries, one gate an entry
     - the FIFO's push and its write pointer
   * - Top
     - output stage entries, one gate for all
     - ``push``
   * - Top
     - return buffer last flags, one gate
     - ``flag_write``
   * - Top
     - pending and active core registers (gated since release 1.0)
     - the register's load, now also kept inside the register

Timing of the gates
^^^^^^^^^^^^^^^^^^^

The clock-gating check of each enable is timed at SS and FF in both modes
like any other setup and hold check. An enable leaves its flip-flop at the
leaf arrival and must reach the gate before the gate's own clock edge, which
comes earlier by the stages between the gate and the leaves. For a macro or
wide-register gate that leaves about a period less one or two buffer stages.
A pipe gate stands near the root, so its enable has a period less the whole
tree below the gate, about 170 to 190 ps at SS, and its terms are flip-flops
with at most two gate levels to the gate. Hold at a gate is met by the same
difference.

The tree builder places every gate, macro gates included, and balances each
gated branch against the free registers. A macro behind its gate is balanced
like a register, so the banks and register files are no longer clocked ahead
of the flops as in release 1.0, and hold repair puts buffers on their inputs
for the 50 ps of macro hold. Feeding each macro gate from a chosen net above
the leaves, as release 1.0 fed its macro buffers, was tried three ways (by
stage count, and by arrival from the free and from the pipe tree) and left 120
to 145 ps between macro pins and registers, because the trees have few nets
near the macro pins at the needed arrival. The macro gates drive their pins
directly, sized by repair for the clock slew limit.

In release 1.1 the scan chains were stitched by location, so 3,419 of the
partition's 7,258 links joined two gate groups (record ``hold_breakdown``),
and shift hold at those links was repaired with buffers. The chains are now ordered by gate
group after the clock tree (section Test). The
clock trunk report counts a gate as a trunk cell and its output net as a trunk
net, so every net from the root down to the last cluster buffer below any gate
is held to the trunk layers, and the layout keeps those nets there net by net.
The router can still change a trunk's track through a short jog below the
trunk layers, so the top's routed repair stage runs the trunk report and
routes again every trunk net that it finds off its layers.
Skew and insertion across the hierarchy are measured to every register and
macro clock pin, gated or not, against the same 100 ps and 600 ps.

Interrupt events are collected in ``clk`` and sent to ``pclk`` as one toggle
per source. The toggles change at most once every 32 ``clk`` cycles, which
holds each level for about three ``pclk`` periods, so two close events never
cancel. An event then reaches ``IRQ_STATUS`` about 6.1 ``pclk`` cycles after it
at worst, within the interface's bound of 8, and ``apb_irq`` follows one
``pclk`` cycle later. The ``registers`` and ``errors`` bench runs time
``apb_irq`` over 48 event phases each against nine ``pclk`` edges, and the
latest rise came at the seventh. A 64-cycle timer reached 8.7 ``pclk`` cycles.
The toggles, the collected events and the timer take the crossing's own
core-side reset, and the ``pclk`` side ignores the toggles while the crossing
is in reset and for two cycles after it. The handshake holds the ``pclk`` side
in reset until it has seen the core side there, so the toggles' fall at a
reset of any width reaches it inside that window, and the two cycles cover a
synchronizer that resolves a cycle late.


Resets
------

The resets are ``rst_n`` (core) and ``presetn`` (APB), both active low,
asserted asynchronously at the pins and released through a ``reset_sync`` in
their own domain. Every other flip-flop uses a synchronous reset or none,
because no ASAP7 scan flop has an asynchronous reset. Wide data registers have
no reset.

The core reset passes from its synchronizer through a pipeline of
``RESET_DEPTH`` (3) stages. The partitions' ``rst_n`` ports and the top's own
reset come from stages of equal total depth, with the partition's input capture
flop counted, so the top and the four partitions leave reset in the same cycle.
The registers that drive ``m_axi_arvalid``, ``m_axi_rready``, ``pix_valid``,
``pix_sof`` and ``pix_eol`` also take the synchronizer's output, so these
outputs fall at the first ``clk`` edge of a core reset. The APB reset passes
through its synchronizer and one pipeline stage. The registers that drive
``apb_pready``, ``apb_pslverr`` and ``apb_irq`` also take the synchronizer's
output, so these outputs take their reset values at the first ``pclk`` edge of
an APB reset (``presetn`` low), and no access completes after that edge. A
completion that the master samples at that first edge was signalled before the
reset and stands, as a transfer at the first ``clk`` edge of a core reset does
at the core outputs.

Each reset alone
~~~~~~~~~~~~~~~~

A core reset alone stops the frame, holds ``m_axi_arvalid``, ``m_axi_rready``
and ``pix_valid`` low, abandons outstanding reads (the interconnect port shares
``rst_n``), resets both sides of the crossing and returns every core register
to its default. The APB-side registers keep working. While the synchronized
core-ready flag is low, core register accesses complete with
``apb_pslverr`` after one wait state and have no effect.

An APB reset alone resets the APB side and both sides of the crossing, drops
accesses in flight, and leaves the frame in progress and the core registers
untouched. ``apb_pready`` is low from the first ``pclk`` edge of the APB
reset until its pipeline stage releases.

Crossing reset handshake
~~~~~~~~~~~~~~~~~~~~~~~~

In functional mode either reset pin resets both sides of the crossing, and the
two sides leave reset in a fixed order, however short the reset pulse. Test
mode follows under Test mode below.

1. The crossing reset request is ``!presetn`` or ``!rst_n``. It is synchronized
   into each domain by a reset synchronizer followed by one pipeline flop.
2. On the request, the ``clk`` side blocks FIFO reads and resets its read
   pointer and response state synchronously. It reports that it is in reset.
3. On the request, the ``pclk`` side stops writing. It clears its write pointer
   only after it sees the ``clk`` side's report through a synchronizer.
4. The ``pclk`` side leaves its reset phase when the request is gone and its
   write pointer has been cleared.
5. The ``clk`` side stays in reset while the request is present or the
   ``pclk`` side is still in its reset phase, and leaves once the ``pclk``
   side's release has been synchronized into ``clk``.

The ``clk`` side therefore never compares its read pointer against a stale
write pointer. A write pointer cleared while the ``clk`` side could still read
would let the ``clk`` side replay an old register write, which is why reads are
blocked first. After either reset the ``pclk`` side takes its expected response
tag from the synchronized response tag.

The core-ready flag is set while the core and the ``clk`` side of the crossing
are both out of reset, and is synchronized into ``pclk``. On the ``pclk`` side
the flag is also held low while the ``pclk`` side is in its reset phase and
while the synchronized reset request is present. The request reaches ``pclk``
two cycles before the ``clk`` side's report, and a write let through in those
cycles would be cleared from the FIFO unread. A core access that is still
waiting for its response when the crossing enters reset completes with
``apb_pslverr``, even if the response tag matches, because the tag's reset
value can equal the tag that was sent. After a ``rst_n`` pulse of any length,
one ``clk`` cycle and 3 ns included, a write in the first ``pclk`` cycles
therefore either completes with ``apb_pslverr`` and no effect or completes with
OKAY and takes effect. The ``core_reset`` bench run applies such pulses at
eight places in the ``pclk`` period.


Test mode
~~~~~~~~~

In test mode the reset pins bypass their synchronizers, so a short pulse
reaches the crossing's request flops directly and can fall between the edges
of one clock. A pulse that either clock samples takes both sides of the
crossing through reset, because the side that missed it follows the other.
The core side enters reset when it sees the APB side in its reset phase while
it is itself out of reset. The APB side starts its phase when it sees the
core-ready flag low while it is idle and holds no clear. A pulse that neither
clock samples leaves the crossing as it was. The core registers take ``rst_n``
at ``clk`` edges, so only a pulse that a ``clk`` edge samples resets them.

.. list-table::
   :header-rows: 1

   * - Pulse sampled by
     - Core registers
     - Crossing
     - Core access begun after the pulse
   * - ``clk`` and ``pclk``
     - reset to their defaults
     - both sides through reset
     - ``apb_pslverr`` and no effect until the crossing is out of reset, then OKAY
   * - ``clk`` alone
     - reset to their defaults
     - the core side enters reset, and the APB side follows when it sees the core-ready flag low
     - ``apb_pslverr`` and no effect until the crossing is out of reset, then OKAY
   * - ``pclk`` alone
     - unchanged
     - the APB side enters its phase, and the core side follows when it sees that phase
     - ``apb_pslverr`` and no effect until the crossing is out of reset, then OKAY
   * - neither
     - unchanged
     - unchanged
     - OKAY, and the access takes effect

After its reset phase the APB side keeps its write pointer cleared, and its own
core-ready flag low, until it sees the core side's core-ready flag high. The
core side leaves reset only after a fresh phase of the APB side, so the write
pointer never survives a reset that the core side took. A core access that is
still waiting for its response when the APB side sees the core-ready flag low
in test mode completes with ``apb_pslverr``, as one cut off by a crossing reset
does, because the core side resets the returned tag at about the same time
and the reset value can match the tag that was sent. In the ``core_reset``
bench run the crossing leaves reset 7 to 9 ``pclk`` cycles after such a pulse.
A core write that is in flight when a pulse arrives that only one clock
samples may have taken effect although it ends with ``apb_pslverr``: a
``rst_n`` pulse that only ``pclk`` samples, or a ``presetn`` pulse that only
``clk`` samples, leaves the core registers as they are.

``presetn`` is part of the crossing's reset request as well, so a short
``presetn`` pulse in test mode moves the crossing in the same way. It resets
the APB-side registers only if a ``pclk`` edge samples it, and it never resets
the core registers.

In test mode the handshake needs the ``clk`` period to be at most the ``pclk``
period, and reset pulses at least 200 ns apart, counted from one pulse's
release to the next pulse's start. The longest handshake measured was 150 ns,
at equal periods of 10 ns. A second pulse that ``clk`` samples within a
handshake can leave the crossing in reset until a reset that both clocks see.
You change ``test_mode`` only while both ``rst_n`` and ``presetn`` are held
low, for at least 20 ns before and after the change. Both sides of the
crossing are then in reset in either mode, and they leave reset by the
handshake of the mode that holds at the release. A domain whose reset is not
held would switch its reset select with the pin high, and the select's and-or
form can then pass a short reset when ``test_mode`` falls.

With ``test_mode`` at 0 the crossing behaves exactly as in release 1.2. Every
register's next state is the same function of its inputs, which the project's
functional equivalence check proves on the two synthesized tops with
``scan_en`` and ``test_mode`` held at 0. This behaviour is new in release 1.3,
where the top's layout takes it as a metal-only change on spare cells.


Test
----

Every flip-flop is scanned except the reset synchronizers and the spare flops
(see Spare cells). The chains are separate per clock and have no lockup
latches. The RTL carries the scan ports.
In the partition ``scan_in`` is unused and ``scan_out`` is tied to 0. The top
passes chains 0 to 3 through the four partitions' scan ports in series and ties
``scan_out[5:4]`` to 0. The flow replaces the flops with scan flops after the
floorplan and orders the chains by clock-gate group after the clock tree, as
described under Chain order below.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Contents
   * - Partition
     - 4
     - the partition's ``clk`` flops
   * - Top, chains 0 to 3
     - 4
     - chain ``j`` runs from ``scan_in[j]`` through chain ``j`` of ``u_plane0``, ``u_plane1``, ``u_plane2`` and ``u_plane3`` in that order to ``scan_out[j]``
   * - Top, chain 4
     - 1
     - the top's own ``clk`` flops
   * - Top, chain 5
     - 1
     - the top's ``pclk`` flops

Shift runs at 100 MHz on both clocks with ``test_mode`` at 1.

Scan enable timing
~~~~~~~~~~~~~~~~~~

``scan_en`` falls between the last shift edge and the capture edge, and rises
again after the capture edge. Both edges reach every scan flop's scan enable
and every clock gate's test enable at both levels, so the ``shift`` mode
leaves ``scan_en`` free and times it from its port. ``test_mode``, ``rst_n``
and ``presetn`` stay at 1 by case analysis. At the top ``scan_en`` reaches
flops of both ``clk`` and ``pclk``, so the port is budgeted against each clock
with the same figures, from the mean arrival of that clock at the top's
registers. The partition sees ``clk`` alone.

.. list-table::
   :header-rows: 1

   * - Level
     - Budget against
     - Input delay, max
     - Input delay, min
   * - Top
     - ``clk`` and ``pclk``
     - 10 ps
     - 0 ps
   * - Partition
     - ``clk``
     - 4.5 ns
     - 0 ps

A path from the ``pclk`` budget to a ``clk`` register, or from the ``clk``
budget to a ``pclk`` register, runs between the clocks and falls under the
909 ps bound between them. The bound counts the launching clock's mean arrival,
from which the budget starts, but no latency of the capturing clock. The
longest such path runs under ``pclk``'s budget into a partition. At SS the
bound is shared as follows, with the figures of the release 1.3 base (its
second candidate, commit 70a6be1, from the flat timing check of its release run).

.. list-table::
   :header-rows: 1

   * - Share of the 909 ps bound
     - At SS
   * - Mean arrival of ``pclk`` at the top's registers
     - 163 ps
   * - Setup time at a scan flop's scan enable
     - 46 ps at most, 40 ps on the longest path
   * - Budget
     - 10 ps
   * - Longest flat ``scan_en`` path, from the top's port to the last scan enable
     - 690 ps at most, 500 ps in the base (335 ps at the top, 165 ps in the
       partition; the first candidate's base took 666 ps)

The flat path must meet this with the flat setup margin of 15 ps. ``scan_en``
enters both levels on M5 at the middle of the north edge, 4 um west of the
clock, so that its tree reaches the four partitions and both sides of each
partition from the middle. In the first candidate's base the top's part of the
path took 497 ps, of which about 260 ps was hold delay, most of it answering
false hold misses of the layout sessions' stale ``scan_en`` delays, which the
second candidate removed. The layout repairs the
top's tree to a budget of 50 ps against both clocks and the partition's to a
delay of 550 ps from its clock, which keeps the margin once hold repair has
padded the tree. Against the registers of its own clock the budget has the
whole 10 ns shift period.

Hold is checked at every register against the budget of the register's own
clock, with a minimum delay of 0. The top judges the partition's part of the
path through the ``scan_en`` setup and hold arcs of the partition's timing
view, and flat timing judges the whole path.

``clk`` and ``pclk`` stay asynchronous in ``shift``. Shift itself crosses no
clock, because every chain holds one clock. The following stays untimed:

- In a capture cycle, paths between ``clk`` and ``pclk`` registers through the
  request FIFO, the response path, the crossing reset handshake and the
  interrupt toggles keep only the 909 ps bound and have no hold
  check, as in ``func``. Pulse one clock in each capture cycle, or treat the
  values that the crossing's first synchronizer stages and its qualified data
  registers capture as unknown.
- The hold of a ``scan_en`` path from one clock's budget to the other clock's
  registers.
- Changes of ``test_mode``, ``rst_n`` and ``presetn``, which are constant in
  ``shift``.

Chain order
~~~~~~~~~~~

A flop's gate group is the clock gate nearest above its clock pin, or the
free branch of its clock when no gate is above it. Within one group the clock
arrivals differ only by the leaf skew, so a link between two flops of one
group needs little or no hold repair. A link from a free branch to a gated one
captures on the later clock and needs about 43 ps of hold delay at FF in
shift, so the chains are ordered to keep such links few and to point them the
safe way.

1. After global placement the flow stitches provisional chains by place. They
   give the scan ports their buffers and the placer their wires.
2. After the clock tree is built, and before timing repair, every link is
   rebuilt. The scan flops of one clock are sorted by gate group. The groups
   follow one another from the latest mean clock arrival to the earliest, so
   that a link between groups launches no earlier than it captures. The
   arrivals are the early ones at SS on the estimated wires after the tree,
   and groups of equal arrival go by the name of their gate, so that a rebuild
   gives the same order. The top's 88 groups are small and spread over the
   band above the partitions, and a strict order would cross the band at
   almost every group. There the next group is the nearest of those whose
   mean arrival lies within 10 ps of the latest one left, so a link between
   groups may capture up to 10 ps later than it launches, about the leaf skew
   within one group, and hold repair covers it.
3. Within a group, the leaf clusters (the flops on one leaf clock net) are
   taken nearest first from the previous flop, and within a cluster the flops
   are taken nearest first.
4. The partition's sequence is cut into four chains of equal length, which
   differ by one flop at most. The top's chains 4 and 5 each take the whole
   sequence of their clock.
5. The port buffers stay. Repeaters that only drove old links are removed,
   and hold repair follows on the new links. At each output port only the
   branch that serves the port alone moves to the new last flop, so a repair
   buffer that the old last flop shares with its own logic stays on that
   flop.

Each group's flops therefore form one run in each chain, and a chain has one
link between groups fewer than the groups that it holds. A level has at most
one link between groups fewer than its groups of that clock, whatever the
number of chains. A link between groups stands only where one group's run
ends and the next begins. A group that has fewer flops than a chain's share
simply shares its chain with the next groups, and a large group runs on into
the next chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Links between groups, at most
   * - Partition, each of 0 to 3
     - 1,814 or 1,815
     - the chain's groups less one, 26 over the four chains
   * - Top, 0 to 3
     - four partition chains of one index, 7,256 or 7,260
     - those of the four partition chains; the three joins between
       partitions are port paths
   * - Top, 4
     - every top ``clk`` scan flop
     - the ``clk`` groups less one
   * - Top, 5
     - every top ``pclk`` scan flop
     - the ``pclk`` groups less one

The top's chains 0 to 3 still pass through ``u_plane0`` to ``u_plane3`` in
that order, because the top netlist joins the partitions' scan ports and the
order inside a partition does not change them. Since every partition chain
holds 1,814 or 1,815 flops, chains 0 to 3 stay balanced within four flops.
Neither chain 4 nor chain 5 may end on a synchronizer's first stage. If the
order puts one there, the last other flop of the same group takes the end, so
the group stays one run. If the group holds no such flop, the clock tree
stage stops with an error.

Each partition chain starts on its latest group and ends on its earliest, so
at the top the join from one partition's ``scan_out[j]`` to the next
partition's ``scan_in[j]`` captures on a later clock than it launches. These
twelve joins, and every chain end at a port, are timed in the shift mode
through the partition's port budgets and repaired for hold like any other
port path. The hold buffers on partition pins are counted by the hold
breakdown (record ``hold_breakdown``).

Every scan flop is ``SDFHx*`` with only an inverted output, so the data
inverts at each flop. The test program receives, for each level, the order
file written from the routed netlist: every chain's ports, its flops in shift
order and the polarity at each flop. The top's file lists chains 0 to 3 as
the partition instances that they pass, in order, with the partition's own
file giving the flops inside. Both files are written again with every layout,
ECO rounds included, and the scan shift run on the routed netlists flushes
every chain that they list. Capture does not depend on the order. A
flop behind a closed gate keeps its value in capture, as described under
Clock gating.

In ``test_mode`` the reset pins drive the internal resets directly. The reset
synchronizers, those of the crossing's reset request included, pass their pin
straight through, and the core reset pipeline, the APB reset stage and the
partition's reset capture flop are bypassed. The tester holds ``rst_n`` and
``presetn`` inactive (high) while the chains shift, and the shift constraints
set both pins constant by case analysis. Their paths are timed in the
functional mode alone, with a bound of one ``clk`` period (909 ps).

Each bypass at the top is the kit's inverter and two-by-two and-or cell
(``reset_bypass``), not a mux that synthesis maps freely: a freely mapped mux
may take a hazard-free form whose consensus term joins the pin and the
synchronized reset, and ``test_mode`` at 0 would not block the pin. The
partition's bypass of its reset capture flop stays a plain mux, since its
``rst_n`` port is already a synchronous signal from the top's pipeline.

The bench's ``core_reset`` run ends with a frame in test mode: with ``rst_n``
low it raises ``test_mode`` (``scan_en`` stays 0), so that every reset comes
straight from its pin, checks a 512 x 16 frame against the model as in
functional mode. Still in test mode it starts a frame on plane 0 alone,
drops ``rst_n`` across exactly one ``clk`` edge (and the nearest ``pclk``
edge) once 64 beats have returned, and then checks a 256 x 8 frame on all four
planes. A single-edge reset reaches every flop only in test mode, so this is
the case in which a feed register that missed its reset would keep a stale
half. The run then lowers ``test_mode`` again under ``rst_n``. Sign-off
allows twelve bench runs at most, so these cases are part of a run rather than
runs of their own.
