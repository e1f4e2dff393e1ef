Sagebrush-LM integration notes
==============================

The ``compositor`` is delivered as a hard block for the display controller,
one instance for each half of the panel. It contains four hardened
``plane_decoder`` partitions, so you integrate one block with one set of views.
It reads compressed layers over an AXI4 read port, sends one 24-bit pixel a
cycle to the stream compressor and is programmed over APB. The ports and
registers are specified in the interface document.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional
     - Scan shift
     - Edge
   * - ``clk``
     - 1.1 GHz
     - 100 MHz
     - north, centre
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz
     - west

The AXI port and the pixel stream are on ``clk``, so the interconnect port and
the stream compressor must run on the same clock. The APB port and
``apb_irq`` are on ``pclk``. No clock is divided or generated inside the block.
The block is specified at these frequencies only (interface document, section
Top ports).

The block's tree keeps skew within 100 ps and insertion delay within 600 ps
from the ``clk`` pin. The figures below are from the release 1.1 sign-off
runs of each level (record ``release_1_1``) and from flat timing of both
routed netlists with their SPEF.

.. list-table:: Clock arrival from the pin, mean over the port registers
   :header-rows: 1

   * - Level and clock
     - SS
     - TT
     - FF
     - Port registers from the mean
   * - Top, ``clk``
     - 378 ps
     - 275 ps
     - 217 ps
     - within 15.6 ps
   * - Top, ``pclk``
     - 158 ps
     - 120 ps
     - 98 ps
     - within 15.6 ps
   * - Partition, ``clk``
     - 213 ps
     - 161 ps
     - 131 ps
     - within 9.2 ps

Across the hierarchy, from the top's ``clk`` pin to every register of the top
and of the four partitions, flat timing gives 423.8 ps of largest insertion and
42.5 ps of skew at SS, gated registers and macro clock pins included. The top's tree drives each partition's ``clk`` pin early
by the partition's own insertion, so the partitions' registers and the top's
port registers meet near the same arrival.

The port budgets (400 ps on AXI, 360 ps on the pixel stream, 4.5 ns on APB)
count from the mean clock arrival at the block's port registers. Balance your
side of each interface against that arrival: treat the ``clk`` pin as a sink
whose insertion is the top's figure in the table for the corner, and do the
same for ``pclk``. The Liberty views give their arcs from the pins, with the
block's own tree included, so a tree balanced this way needs no further
correction in timing by the views.

Clock gating
~~~~~~~~~~~~

Release 1.1 gates the clocks inside the block: each line bank, each
return-buffer macro's read and write clock, the fetch and blend pipe at the top
and the decode pipe in each partition while no frame is in progress, and wide
registers that hold their value on most cycles. The specification's section
Clock gating lists every gate and its enable. All gates are the kit's ICG cells
(``ICGx*``), 34 in each partition and 95 at the top, placed and balanced by the
block's own tree, so the chip sees them only as these changes:

.. list-table:: ``clk`` pin of each level, from the Liberty views of the release run
   :header-rows: 1

   * - Level
     - Pin load at SS
     - Pin load at FF
     - Release 1.0 at SS and FF
   * - Top, ``clk``
     - 9.09 fF
     - 9.55 fF
     - 9.57 fF, 10.03 fF
   * - Partition, ``clk``
     - 2.45 fF
     - 2.90 fF
     - 2.53 fF, 2.99 fF

The insertion of each level is in the table above. The gates stand inside the
tree and add no stage that the chip must balance: the figures count from the
pin to the registers and macro clock pins behind the gates as well as the free
ones. ``pclk`` is not gated.

Test enable: every gate's test enable is ``scan_en``, so all gates are open
while ``scan_en`` is 1 and shift clocks every scan flop as in release 1.0. In
capture (``scan_en`` 0) each gate follows its functional enable as the chains
loaded it, so a pattern generator must model the ICG cell (a latch on the
enable, open while the clock is low, and an AND with the clock) with its test
enable held at 0. The enables are flip-flop outputs or small functions of
them, all on the chains, and none comes from a port.

Idle behaviour: the top's pipe clock stops 16 cycles after ``frame_done`` once
no partition is busy, and each partition's pipe clock stops 16 cycles after the
partition's last pixel. The core registers, the APB side, the output stage,
the interrupt and status paths keep their clocks, so APB reads and writes, the
interrupt and ``STATUS`` work as before while the pipe is idle. When a write
of ``CTRL.START`` reaches the core registers, it arms the next frame, and
``STATUS.ARMED`` opens the top's gate from that cycle on,
and a partition's gate opens four cycles before its frame reaches any gated
unit, so waking costs no cycle of throughput or latency. A core reset opens
every pipe gate at its first edge. In the release run (record
``release_1_1``), sign-off's power check over the cycles after the workload's
last pixel reads 1.84 mW for a partition (release 1.0: 38.87 mW)
and 2.20 mW for the top's own cells and register files (release 1.0:
35.27 mW), without the macro figures that sign-off adds. At wake-up the
Liberty power of the whole block (the top's own cells and register files and
four partitions) steps within a few cycles from about 9.6 mW to the workload's
average of 70.8 mW (23.1 mW of the top and 11.9 mW in each partition), about 88 mA at TT
and 0.7 V, and back when the pipe drains. The banks and register files draw
more than their Liberty power, for which sign-off takes fixed figures, so the
real step is larger by their share. The chip's decoupling must carry it.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB side. Both are active low and
may be asserted asynchronously and released at any time. The block releases
them through synchronizers of its own. Pulses of one ``clk`` cycle and of
3 ns are handled. Each reset may be used alone.

* The AXI interconnect port must be reset with the same ``rst_n``, because a
  core reset abandons the reads in flight.
* ``presetn`` is normally the APB bus reset. An APB reset alone leaves the
  frame in progress and the core registers untouched.
* After releasing either reset, software reads ``STATUS`` until it completes
  without ``apb_pslverr`` before it programs the core registers.

In ``test_mode`` the internal resets follow the reset pins directly, without
the synchronizers and reset pipelines, so the tester controls them. The tester
must hold ``rst_n`` and ``presetn`` inactive (high) while the scan chains
shift. The shift-mode constraints set both pins constant, so a reset that
changes during shift is not covered by the block's timing.

From release 1.3, a reset pulse in ``test_mode`` that only one clock samples
takes both sides of the APB crossing through reset, so core register accesses
end with ``apb_pslverr`` only until the crossing is out of reset, 7 to 9
``pclk`` cycles in the bench. A pulse that falls between the edges of both
clocks changes nothing, and only a pulse that a ``clk`` edge samples resets the
core registers. In ``test_mode`` keep reset pulses at least 200 ns apart and
the ``clk`` period at most the ``pclk`` period, place reset edges away from
clock edges, and change ``test_mode`` only while both ``rst_n`` and
``presetn`` are held low, for at least 20 ns before and after the change
(specification, section Test mode under Resets).

In functional mode, keep reset pulses at least 400 ns apart. Two pulses within
one crossing handshake can lose the next core access and hold ``apb_pready``
low until another reset (review row F5, open).


AXI read port
-------------

The port is a read-only AXI4 master with 40-bit addresses and 256-bit data.
It has no write channel, so the interconnect ties off its write side.

.. list-table::
   :header-rows: 1

   * - Signal
     - At integration
   * - ``ARSIZE``
     - tie to 3'b101 (32 bytes)
   * - ``ARBURST``
     - tie to 2'b01 (INCR)
   * - ``ARLOCK``
     - tie to 0 (normal access)
   * - ``ARCACHE``, ``ARPROT``, ``ARQOS``, ``ARREGION``
     - set by the subsystem's rules for display reads
   * - ``ARID``, ``RID``
     - 2 bits, the plane number

Each of the four IDs carries the reads of one plane, and each ID's data must
return in order. Data of different IDs may be interleaved. A plane has at most
32 beats outstanding, so the block never has more than 128 beats outstanding.
Bursts are 1 to 8 beats long and never cross a 4 KB boundary. ``RREADY`` is 1
whenever the core is out of reset, so the block never stalls the R channel.

With four raw planes the block reads 0.5625 beats a cycle, which is about
19.8 GB/s at 1.1 GHz while a half-frame is composited. The output rate
depends on the read latency from the AR handshake to the first beat, the line
length and the content, as the interface document gives under Pixel stream.
Raw lines of 329 pixels or more keep one pixel a cycle up to 160 ``clk``
cycles (145 ns), and 720-pixel lines keep at least 985 pixels per thousand
cycles up to 180 ``clk`` cycles (164 ns).

An error response on a beat is stored as zeros, reported in ``IRQ_STATUS``
and does not stop the frame.


Pixel stream
------------

``pix_valid``, ``pix_ready``, ``pix_data[23:0]``, ``pix_sof`` and ``pix_eol``
follow the AXI-stream rules. ``pix_sof`` marks the first pixel of a frame and
``pix_eol`` the last of each line. The block accepts ``pix_ready`` low for any
length of time without losing pixels. With ``pix_ready`` high it sends pixels
at the rates that the interface document gives under Pixel stream.


APB and interrupt
-----------------

The APB port is APB3 with a 12-bit byte address, so the block takes a 4 KB
window. Accesses to core registers take wait states while they cross into the
``clk`` domain, and refused accesses end with ``apb_pslverr``.

``apb_irq`` is an active-high level from a ``pclk`` register. It stays high
until software clears the enabled ``IRQ_STATUS`` bits. Connect it to a
level-sensitive interrupt input, through a synchronizer if the interrupt
controller is on another clock.


Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``scan_en``
     - 1 during shift. It also enables the clock gates. Budgeted in shift at 10 ps from the mean arrival of ``clk`` and of ``pclk`` at the top's registers, with a minimum of 0.
   * - ``test_mode``
     - 1 in every test mode. The reset pins then drive the internal resets directly.
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - six chains, listed below

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Path
   * - 0 to 3
     - ``clk``
     - from ``scan_in[j]`` through chain ``j`` of ``u_plane0``, ``u_plane1``, ``u_plane2`` and ``u_plane3`` in that order to ``scan_out[j]``
   * - 4
     - ``clk``
     - the top's own ``clk`` flops
   * - 5
     - ``pclk``
     - the top's ``pclk`` flops

Each partition has four chains of its own ``clk`` flops, which the top joins
in series, so chains 0 to 3 pass through all four partitions. Chains 4 and 5
hold the top's own flops.

Your test program takes the order of the flops from the hand-off package,
which holds one order file for each level, written from the routed netlists by
``make scan-chain-order``. Each file gives every chain's input and output port
and its flops in shift order, each with its position, its clock-gate group and
its polarity, the number of inversions from the input port. Every scan flop
has only an inverted output, so the polarity changes at each flop, and
inverters on the links add to it. The top's file lists chains 0 to 3 as the
partitions that they pass, in order, with the partition chain that each one
enters, the inverters between partitions and the polarity at each entry. The
partition's file gives the flops inside. Each file names the netlist that it
was written from by its SHA-256 digest, so use the files of the same package
as the netlists.

Release 1.2 changes the order. The chains are now ordered by clock-gate group
after the clock tree (the specification's section Test), so the order of
release 1.1 no longer applies, and the order changes with every layout. The
lengths are unchanged: each partition chain holds 1,814 or 1,815 flops, so
chains 0 to 3 hold 7,256 or 7,260.

The timing modes are functional and scan shift. In shift both clocks run at
100 MHz with ``test_mode`` at 1 and ``rst_n`` and ``presetn`` held at 1.
From release 1.3 ``scan_en`` is timed in shift, both its fall before the
capture edge and its rise after it. Drive it so that it reaches the top's port
within 10 ps of the mean arrival of ``clk``, and of ``pclk``, at the top's
registers, as the hand-off's shift constraints state. Paths between ``clk`` and
``pclk`` are not timed as one capture, so capture on one clock at a time. The chains have no lockup latches, so each chain is shifted by its
own clock. The reset synchronizers are not scanned.


Physical
--------

The outline is 646.812 x 262.98 um (2.46:1). The four partitions fill the
south part of it, 203.04 um tall, and all pins lie above them. Pins are placed
as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - North
     - AXI port (315) and ``rst_n`` within 110 um of the centre, ``clk`` at the centre
   * - East
     - pixel stream (28), between 206 and 260 um up the edge
   * - West
     - APB port and ``apb_irq`` (82), ``pclk``, ``presetn``, test ports (14), between 206 and 260 um up the edge
   * - South
     - none

.. list-table:: Pin layers
   :header-rows: 1

   * - Level
     - Interface
     - Edge and layer
   * - Top
     - AXI port, ``rst_n``, ``clk``
     - north, M5
   * - Top
     - pixel stream
     - east, M4
   * - Top
     - APB port, ``apb_irq``, ``pclk``, ``presetn``, test ports
     - west, M4
   * - Top
     - ``VDD``, ``VSS``
     - M9 straps over the whole block
   * - Partition
     - ``clk``
     - north, at the middle, M5
   * - Partition
     - configuration, requests, status, ``rst_n``, test ports
     - north, west third, M5
   * - Partition
     - feed port (128 bits)
     - north, middle third, M5
   * - Partition
     - pixel port
     - north, east third, M5
   * - Partition
     - ``VDD``, ``VSS``
     - M6 straps over the whole partition

Each level leaves these layers to the level above:

.. list-table:: Blockages
   :header-rows: 1

   * - Level
     - Used inside
     - Free above it
   * - Partition
     - M1 to M6 signals and supply, the line banks up to M4
     - M7 to M9 over the whole partition
   * - Top
     - M1 to M6 signals, M6 and M7 clock trunks, M7 supply straps outside the reserved bands, M8 and M9 power mesh
     - the reserved M7 bands only

The block routes signals on M1 to M6 and its clock trunks on M6 and M7, which
take the M7 tracks that the bands and straps leave. Bands of M7 tracks over the whole
height are left empty of every block wire, via and strap, and are yours for the
display and NoC nets that cross the block. Counted from the west edge from
track 0, tracks 5 to 20 of every 48 form a band, so 211 bands hold 3,376 of
the 10,106 M7 tracks (33.41%), with 5 tracks spare at each edge. The top's
abstract leaves the bands open on M7 and covers the rest of the layer, each
piece ending one wire spacing short of a band, so that your wire on a band's
outer track keeps its spacing.

M8 and M9 carry the block's power mesh. Feed it at bump points on the M9
straps, each rail's bumps on a 50 um pitch (VDD at x = 25 + 50i um, VSS at
x = 50 + 50i um, rows at y = 25 + 50j um). The static IR-drop limit of 3% per
rail is shared as 2.0% in the top's mesh and 1.0% in the partitions, counted
from the bump points. The drop ahead of the bumps is not part of it.

.. list-table:: Static drop at the sign-off workload, from the bump points
   :header-rows: 1

   * - Rail
     - Top mesh
     - Partition
     - Sum
     - Left of 3%
   * - ``VDD``
     - 0.99%
     - 0.19%
     - 1.18%
     - 1.82%
   * - ``VSS``
     - 1.01%
     - 0.25%
     - 1.26%
     - 1.74%

The partition's figure is from its own sign-off with its straps fed at their
pins, so the sum is an upper bound for a register in a partition. What is left
of the 3% is yours, for the drop in the package and the bumps ahead of the
points above. The macro
power taken for the grid is 3.0 mW for each of the 32 line banks and 1.5 mW for
each of the four return-buffer macros. Sign-off adds these figures to the
macros' own Liberty power, so the 172.8 mW that it reads for the block in
release 1.1 (300.6 mW in 1.0), and the drop above, count the macros twice and
are high by about 102 mW. The split of the power by level and group is in the
release record ``release_1_1``, and for release 1.0 in the power split record
of the top.


Hand-off views
--------------

Each level is handed off as GDS, LEF, a Liberty view at SS, TT and FF, the
final netlist, its SPEF, stand-alone constraints for each mode and corner and
the order of its scan chains. ``make handoff`` collects them after ``make
signoff``, and the section Hand-off package lists every file.

Each timing view is written in a session that holds that corner alone, from the
functional constraints without their driving cells, with the routed level's
SPEF. With several corners loaded, the fast view would take the slow corner's
clock-to-output delays and hide hold misses at the top. The partition's views
of release 1.1, written again from the release layouts at commit 73f227c,
give ``pix_valid`` a clock-to-output delay of 301.2 ps at SS, 218.7 ps at TT
and 170.8 ps at FF at the smallest load, each its own corner's. The top's views take the partitions from their view of the same corner.
The timing model writer leaves out exceptions given with ``-through`` or
``-to``. At the top those are the false path to ``scan_out`` and the
one-period bounds between ``clk`` and ``pclk``, which lie inside the block and
reach no port. The section Timing views compares every arc with the routed
layouts. The line banks and the return-buffer macros have no layout in the
kit, so they are empty cells in the GDS, with the pins of their LEF.

The supply via stacks on the rails at a level's edges stand up to 23 nm
beyond its outline (M3 17 nm, M4 12 nm, M5 23 nm). The partition's abstract
gives each such shape from V2 up as an obstruction of its own, beside the
obstructions over the outline, so that the top's router keeps its spacing from
them; its M1 and M2 rails beyond the outline are the rails that the top's first
row draws over them on the same net. The top's abstract gives every shape that
stands beyond its outline, on every layer, as an obstruction of its own, apart
from the partitions' V1 rail cuts at the south edge, which stand 9 nm out under
its M1 and M2 obstructions: its own via stacks at the north edge and the
partitions' at the south edge, up to 23 nm out, so that your router keeps its
spacing from them (design review, row T13).

Two reports come with the views, written by the project's own checks from
each level's routed DEF, and the reserved-band report also reads the top's
abstract.

.. list-table::
   :header-rows: 1

   * - Report
     - Command
     - Content
   * - ``clock_trunks_plane_decoder.rpt``, ``clock_trunks_compositor.rpt``
     - ``make clock-trunks-plane_decoder``, ``make clock-trunks-compositor``
     - every clock net from the clock port to the last cluster buffer, with its wire on the trunk layers (M5 and M6 in the partition, M6 and M7 at the top) and below them. Wire below them is allowed only as pin access. Each stub of wire and vias below the trunk layers must touch a pin shape of the net, taken from the pin's LEF geometry at the instance's place and orientation, and may hold up to 1 um of wire for each pin that it touches. The report counts the stubs that touch no pin and gives the longest pin access stub. A clock gate counts as a trunk cell, and the report lists each gate with its place and its nets (from release 1.1 on).
   * - ``reserved_m7.rpt``
     - ``make reserved-m7``
     - each reserved M7 band of the top, the number of reserved tracks and every wire, via, strap, pin or fill shape inside a band, and every M7 obstruction of the top's abstract that reaches into one

The measured results and the sign-off state of each level are given in the
Sagebrush-LM overview, section Targets and results.


What rests on estimates
-----------------------

* The line banks and the return-buffer macros have a typical timing view only.
  Their paths at SS and FF are timed on it with a 10% derate, and they have no
  layout, so they are empty cells in the GDS with the pins of their LEF.
* Macro power is the figures above, and the partitions' power is counted at
  the activity of one plane, taken for all four.
* The kit has no antenna rules, so antennas were not checked.
* Sign-off runs the kit's DRC deck on sampled windows of the top, not on the
  whole layout, and the deck drops every M1 to M3 spacing marker that touches
  an edge of 36 nm or less. The own metal gap check measures every gap below
  each metal layer's smallest spacing over the whole layout of both levels;
  the deck's other rules are read in the sampled windows only. LVS compares
  the pins and ports of the extracted layout with the database.
* The top's Liberty views leave out exceptions given with ``-to``.


Timing views
------------

The Liberty views of both levels were compared with the routed databases
that they were written from, the layouts of the release 1.1 run
(``build/plane_decoder/5_final.odb`` and ``build/compositor/5_final.odb``,
each with its ``final.spef``). ``make view-timing`` times every port of each
database at SS and FF with clocks propagated, under the same constraints and
port conditions as the view's own session (no driving cell, so zero slew at the
inputs and the clock pin, and the constraints' output load). Each input is
timed from the edge of its clock at the clock pin, and each output against it,
as the model writer does. The table of every arc goes to
``build/reports/view_timing.tsv``. The check fails where a view is kinder than
its database by more than 5 ps. It was seen to fail on a partition view whose
``cfg_valid`` setup arc had been made 20 ps kinder (``make
negative-view-timing``).

The model writer keeps the 5% derates in its setup and hold arcs and leaves
them out of its clock-to-output arcs and clock tree delays. The reading level
derates every cell delay, the views' arcs included, so the comparison applies
the same 0.95 and 1.05 to the delay arcs. With that, the clock tree delays of
the partition view equal the database's insertion to 0.01 ps.

Each output pin of a view carries, as its ``capacitance``, the level's own wire
and pins on that port (3.81 fF at ``apb_prdata[23]``), and the clock-to-output
tables are indexed by the total output net capacitance, which starts at that
value. Your timer must count the output pin's capacitance into the load, as
OpenSTA does: a timer that reads the tables at your net's load alone sees the
late arcs kinder than the layout, by up to 14.0 ps at SS and 6.1 ps at FF on
the top's ``apb_prdata[23]`` and by up to 5.2 ps on the partition's
``scan_out``, and the early arcs harsher by as much (record
``view_output_load``). Before commit 796f56b the project's own comparison read
the tables that way, and these notes gave those figures as margins of the
views, whose cause inside the model writer had not been found.

.. list-table:: Largest difference of each kind, view against database, release 1.1 (positive: the view is kinder)
   :header-rows: 1

   * - Level, corner
     - Setup
     - Hold
     - Clock to output, late
     - Clock to output, early
   * - ``plane_decoder``, SS
     - 0.00 ps
     - 0.00 ps
     - 0.01 ps
     - -0.08 ps
   * - ``plane_decoder``, FF
     - 0.01 ps
     - 0.00 ps
     - 0.00 ps
     - 0.01 ps
   * - ``compositor``, SS
     - 0.00 ps
     - 0.00 ps
     - 0.17 ps
     - -0.05 ps
   * - ``compositor``, FF
     - 0.01 ps
     - 0.01 ps
     - 0.00 ps
     - 0.00 ps

Setup arcs of the top's reset pins are left out of the table; they are
treated below. Neither view has a combinational arc, and neither database has
one.

The reset pins of the top are bounded in the block by ``set_max_delay
-ignore_clock_latency 909`` from the pins, which counts no clock latency, while
the view holds a clocked setup arc against each clock. The two are listed side
by side and not judged. Both pins are synchronized inside the block, so you
need no clocked check on them. The view also keeps the clock-to-output arcs of
``scan_out``, which the block's constraints make false paths. Those arcs are
pessimistic.

The top's sign-off reads the partition view and gives +34.9 ps of setup at SS,
and flat timing of both routed netlists with their SPEF gives +23.0 ps. Both
report the same path, from ``u_blend_cascade.g_level[3].g_delay.delay[5][25]``
to ``u_blend_cascade.g_level[3].u_stage.first_term[1][14]``, which lies wholly
in the top, so no partition arc is on it. Flat timing gives the path a data
arrival 11.6 ps later (1,219.4 against 1,207.8 ps). In release 1.0 the same
kind of difference (7.0 ps) came almost wholly from the parasitics, the
layout's extraction against sign-off's. In release 1.1 it came wholly from
them: timed with the same SPEF, the partition's view and its routed netlist
give the same slack to 0.1 ps, and the top's SPEF from the final layout stage
holds 63.1 pF of wire capacitance against 58.0 pF in sign-off's extraction
(record ``compositor_flat_gap``, ``make path-split``). Flat timing stays the
figure that binds.


Hand-off package
----------------

``make handoff`` writes the package for chip integration to
``build/handoff/``, one folder for each level and three files beside them. It
holds the released layout of each level. Run it after
``make signoff``: it takes the two reports, the sign-off verdicts and the own
checks' transcript as that run left them, and stops with an error if one is
missing or was made from another layout than the one it packages. The layouts
are compared by the SHA-256 digest of their DEF, GDS, netlist and SPEF. The
scan chain order of both levels is written again from the routed netlists each
time, and no package is written if a chain is broken.
The package needs none of the project's tools to be read. The file
``MANIFEST`` holds the table at the end of this section, and the package must
hold exactly the files that the table names.

Each level's spare cell list is written again from its packaged DEF by
``make handoff``. It gives every cell named ``spare_`` with its cell, its place
in um and its orientation, and a column for the spares that an ECO uses, which
is ``no`` for every spare of this release. The package stops if a list and the
DEF disagree on any spare.

The ASAP7 kit gives one set of extraction rules, with a single corner, so each
level has one SPEF, used at SS, TT and FF. Sign-off extracts the same layout
with the same rules and the kit's via resistances, and writes one SPEF for
each corner, which are identical. The packaged SPEF is the one that the final
layout stage extracted, from which the timing
views and the constraints were made. On the partition of release 1.0 (commit edb5384) it held 43.6 pF of wire
capacitance, against 40.5 pF in sign-off's extraction, so timing with it is
slightly pessimistic for setup; that comparison was not repeated for 1.1. Sign-off's files stay in
the ``parasitics/`` folder of each run under ``build/signoff/``.

The project's constraints take the reference of their port budgets from a
helper of the sign-off installation, which picks the register clock pin
nearest the mean clock arrival at the corner that the timer holds. Sign-off
times one corner in each session, so the pick differs between corners. The
hand-off constraints are therefore written for each mode and corner. Each is
the project's file with the helper's answer written in as a plain
``-reference_pin``, the budgets as numbers and the clocks propagated, and a
comment names the pin, the mean arrival, the database and the commit. The pin
is found on the routed database (``5_final.odb``) with its SPEF.

``make handoff-sdc-check`` times each hand-off file at SS and FF on the routed
database and compares the setup and hold slack of every port with that of the
project's constraints. They must agree exactly. In the release run (commit
786ef1e) the largest difference was 0 ps in all eight comparisons. The worst
slacks of the budgeted ports were as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Ports
     - Worst setup (ps)
     - Worst hold (ps)
   * - ``plane_decoder``
     - func
     - SS
     - 262
     - 76.5 (``feed_data[40]``)
     - 55.8 (``scan_in[1]``)
   * - ``plane_decoder``
     - func
     - FF
     - 262
     - 183.3 (``feed_data[40]``)
     - 16.0 (``feed_data[122]``)
   * - ``plane_decoder``
     - shift
     - SS
     - 262
     - 4788.7 (``rst_n``)
     - 55.8 (``scan_in[1]``)
   * - ``plane_decoder``
     - shift
     - FF
     - 262
     - 5142.5 (``rst_n``)
     - 16.0 (``feed_data[122]``)
   * - ``compositor``
     - func
     - SS
     - 445
     - 103.6 (``pix_ready``)
     - 70.1 (``m_axi_arlen[7]``)
   * - ``compositor``
     - func
     - FF
     - 445
     - 278.1 (``pix_ready``)
     - 29.4 (``m_axi_araddr[3]``)
   * - ``compositor``
     - shift
     - SS
     - 445
     - 4513.8 (``scan_out[3]``)
     - 69.4 (``scan_in[5]``)
   * - ``compositor``
     - shift
     - FF
     - 445
     - 4976.9 (``scan_out[3]``)
     - 20.9 (``scan_in[3]``)

The pins found here differ from those in sign-off's own sessions, which read
sign-off's extraction. The hand-off files give the project's port slacks
exactly with the packaged SPEF. With sign-off's extraction their port slacks
were not compared.

Some files are left out on purpose. The project's constraint files source the
sign-off helper and do not stand alone. The functional constraints written by
the final layout stage hold a reference pin found before extraction. The DEF
is not needed beside the GDS and LEF. The views of the line banks
(``fakeram_256x128``) and the return-buffer macros (``fakeregfile_128x64``)
are the kit's, and you take them from the kit.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - File
     - Content
     - Corner or mode
     - Leaves out
   * - ``plane_decoder/plane_decoder.gds``
     - layout of the routed partition
     - all corners and modes
     - the line banks, which are empty cells with the pins of their LEF
   * - ``plane_decoder/plane_decoder.lef``
     - abstract: outline, pins on M5 and M6, and obstructions, among them each supply shape from V2 up that stands beyond the outline
     - all corners and modes
     - the inside wiring, given as obstructions
   * - ``plane_decoder/plane_decoder_ss.lib``
     - timing model of the partition from its routed layout and SPEF
     - SS, 0.63 V, 100 C, functional mode
     - the driving cell of the constraints
   * - ``plane_decoder/plane_decoder_tt.lib``
     - timing model of the partition from its routed layout and SPEF
     - TT, 0.7 V, 25 C, functional mode
     - the driving cell of the constraints
   * - ``plane_decoder/plane_decoder_ff.lib``
     - timing model of the partition from its routed layout and SPEF
     - FF, 0.77 V, 0 C, functional mode
     - the driving cell of the constraints
   * - ``plane_decoder/plane_decoder.v``
     - final netlist of the partition
     - all corners and modes
     - fillers, which have no function
   * - ``plane_decoder/plane_decoder.spef``
     - parasitics of every routed net of the partition
     - the single extraction corner of the kit, used at SS, TT and FF
     - power nets
   * - ``plane_decoder/plane_decoder_func_ss.sdc``
     - stand-alone functional constraints with the port budgets' reference resolved
     - func, SS
     - the sign-off helper, whose answer is written in
   * - ``plane_decoder/plane_decoder_func_tt.sdc``
     - stand-alone functional constraints with the port budgets' reference resolved
     - func, TT
     - the sign-off helper, whose answer is written in
   * - ``plane_decoder/plane_decoder_func_ff.sdc``
     - stand-alone functional constraints with the port budgets' reference resolved
     - func, FF
     - the sign-off helper, whose answer is written in
   * - ``plane_decoder/plane_decoder_shift_ss.sdc``
     - stand-alone scan shift constraints with the port budgets' reference resolved
     - shift, SS
     - the sign-off helper, whose answer is written in
   * - ``plane_decoder/plane_decoder_shift_tt.sdc``
     - stand-alone scan shift constraints with the port budgets' reference resolved
     - shift, TT
     - the sign-off helper, whose answer is written in
   * - ``plane_decoder/plane_decoder_shift_ff.sdc``
     - stand-alone scan shift constraints with the port budgets' reference resolved
     - shift, FF
     - the sign-off helper, whose answer is written in
   * - ``plane_decoder/clock_trunks_plane_decoder.rpt``
     - clock trunk layer report (M5 and M6)
     - layout
     - leaf nets, wiring inside cells, via length
   * - ``plane_decoder/scan_chains_plane_decoder.txt``
     - order of the four chains: ports, and every flop in shift order with its
       position, clock-gate group and polarity
     - scan shift
     - the buffers on the links, which do not change the data
   * - ``plane_decoder/spare_cells_plane_decoder.csv``
     - spare cells of the partition: instance, cell, place in um, orientation
       and whether an ECO uses it (none is used)
     - layout
     - the nets of their pins, which are in the netlist
   * - ``compositor/compositor.gds``
     - layout of the top, with the four partitions merged in
     - all corners and modes
     - the line banks and return-buffer macros, which are empty cells with the pins of their LEF
   * - ``compositor/compositor.lef``
     - abstract: outline, pins on M4, M5 and M9, and obstructions, among them each shape that stands beyond the outline, apart from the partitions' V1 rail cuts at the south edge, which lie under its M1 and M2 obstructions
     - all corners and modes
     - the shapes under its obstructions, which cover each used layer whole and M7 apart from the reserved bands
   * - ``compositor/compositor_ss.lib``
     - timing model of the top from its routed layout and SPEF
     - SS, 0.63 V, 100 C, functional mode
     - exceptions given with ``-through`` or ``-to``
   * - ``compositor/compositor_tt.lib``
     - timing model of the top from its routed layout and SPEF
     - TT, 0.7 V, 25 C, functional mode
     - exceptions given with ``-through`` or ``-to``
   * - ``compositor/compositor_ff.lib``
     - timing model of the top from its routed layout and SPEF
     - FF, 0.77 V, 0 C, functional mode
     - exceptions given with ``-through`` or ``-to``
   * - ``compositor/compositor.v``
     - final netlist of the top, with the partitions as cells
     - all corners and modes
     - the partitions' contents, which are in plane_decoder.v, and fillers
   * - ``compositor/compositor.spef``
     - parasitics of every routed net of the top
     - the single extraction corner of the kit, used at SS, TT and FF
     - the nets inside the partitions, which are in plane_decoder.spef, and power nets
   * - ``compositor/compositor_func_ss.sdc``
     - stand-alone functional constraints with the port budgets' reference resolved
     - func, SS
     - the sign-off helper, whose answer is written in
   * - ``compositor/compositor_func_tt.sdc``
     - stand-alone functional constraints with the port budgets' reference resolved
     - func, TT
     - the sign-off helper, whose answer is written in
   * - ``compositor/compositor_func_ff.sdc``
     - stand-alone functional constraints with the port budgets' reference resolved
     - func, FF
     - the sign-off helper, whose answer is written in
   * - ``compositor/compositor_shift_ss.sdc``
     - stand-alone scan shift constraints with the port budgets' reference resolved
     - shift, SS
     - the sign-off helper, whose answer is written in
   * - ``compositor/compositor_shift_tt.sdc``
     - stand-alone scan shift constraints with the port budgets' reference resolved
     - shift, TT
     - the sign-off helper, whose answer is written in
   * - ``compositor/compositor_shift_ff.sdc``
     - stand-alone scan shift constraints with the port budgets' reference resolved
     - shift, FF
     - the sign-off helper, whose answer is written in
   * - ``compositor/clock_trunks_compositor.rpt``
     - clock trunk layer report (M6 and M7)
     - layout
     - leaf nets, the partitions' trees, wiring inside cells, via length
   * - ``compositor/reserved_m7.rpt``
     - reserved M7 band report
     - layout
     - the band obstructions themselves and the insides of cells and macros, which hold nothing on M7
   * - ``compositor/scan_chains_compositor.txt``
     - order of the six chains: chains 0 to 3 as the partition chains that they
       pass, with the inverters between partitions, and chains 4 and 5 flop by
       flop
     - scan shift
     - the flops inside the partitions, which are in scan_chains_plane_decoder.txt
   * - ``compositor/spare_cells_compositor.csv``
     - spare cells of the top: instance, cell, place in um, orientation and
       whether an ECO uses it (none is used)
     - layout
     - the nets of their pins, which are in the netlist
   * - ``signoff.txt``
     - sign-off verdict and check results of the partition and of the top, with the digests of the layouts judged
     - all
     - the items and figures of each check, which stay in the sign-off reports
   * - ``own_checks.txt``
     - result lines of the project's own checks, with the digests of the layouts checked
     - all
     - the checks' logs
   * - ``MANIFEST``
     - this list
     - all
     - nothing
