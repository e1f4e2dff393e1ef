Compositor: bench cases for four faults at the top's ports
===========================================================

Four faults at the ports of the top ``compositor`` were mended in the RTL of commit f66f4ab. The RTL
before the mends is that of commit 3234610. Each fault now has a case in the bench that fails on the
RTL of 3234610 and passes on that of f66f4ab. The sign-off command allows twelve bench runs and the
list already held twelve, so the cases extend four existing runs and ``tb/plusargs.txt`` and the
design's run list are unchanged.

Each bench was built as the sign-off command builds it (Verilator, ``--binary --timing``, the
design's and the bench's files, ``tb/macros/icg_cell.sv`` and ``tb/macros/reset_cells.sv``) and run
from the project root. For the RTL of 3234610 the tree of that commit was taken, with the current
``tb/`` and ``designs/compositor.json`` copied over it.

Return-buffer quarter granted beyond 32 beats
---------------------------------------------

A plane may have at most 32 beats outstanding (integration notes, section AXI read port), because it
is granted only when its quarter of the return buffer has room for the whole burst (specification,
section AXI read master and arbiter). The read slave now counts each plane's beats from its AR
handshake to the return of each beat, and fails any AR that takes a plane above 32. The check runs in
every run. The ``tiles`` run gains the frame ``paired_lengths``: one plane of 256 x 8 pixels whose
payloads run 1, 1, 8 and 8 beats along each tile row, read in order at a fixed latency of 180 cycles.
Two short bursts ahead of a long one bring the long burst to an empty request queue while the
quarter is nearly full, and the long latency keeps every granted beat outstanding at the port.

::

    obj/Vcompositor_tb +test=tiles +seed=1 +period_ns=0.909

Before (3234610)::

    [31665000] ERROR: plane 0 has 35 beats outstanding after its AR at 0010028200 with ARLEN 7, above 32
    [33697000] paired lengths: at most 35 beats outstanding on plane 0
    1 errors
    BENCH FAIL

After (f66f4ab)::

    [33605000] paired lengths: at most 32 beats outstanding on plane 0
    BENCH PASS

On 3234610 the port check also fails the runs ``windows``, ``split``, ``lines``, ``registers``,
``core_reset`` and ``apb_reset``, at 33 to 35 beats. The first stimulus tried for this fault did not
show it in this bench: four raw planes of 256 x 12 pixels over three frames, read in order at a
latency of 20 cycles with ``m_axi_arready`` low for 80 cycles in every 240 to 290, never took a
plane above 32 beats at the port in 171 runs that varied the period, the phase of the pattern and
the tile at which a 4 KB page end splits the header array. Sixteen frames of two planes of 214 x 20
pixels with crops 4 and 3, random residual widths and a read latency of 5 cycles failed in one
seed of 16 (wrong pixels) and took about 1.3 s a run. Neither was kept.

Interrupt bits after a short core reset
---------------------------------------

An ``IRQ_STATUS`` bit is set only by its event (interface, section Errors and interrupts), and
pulses of one ``clk`` cycle and of 3 ns are handled (integration notes, section Resets). The
``core_reset`` run gains eleven cases. Each runs a 16 x 4 frame whose plane 3 header returns
SLVERR, expects ``IRQ_STATUS`` at 0x1008, clears it, sets ``IRQ_ENABLE`` to 0x1FFF and pulses
``rst_n`` with ``presetn`` high. It then watches ``apb_irq`` for 20 ``pclk`` edges and expects
``IRQ_STATUS`` at 0. In functional mode the pulses are 0.909 ns and 3 ns long at two places in the
``pclk`` period, 6 ns between two ``pclk`` edges and across one, and 100 ns. In test mode they are
0.909, 2.4 and 6 ns, centred on a ``clk`` edge between two ``pclk`` edges, and 50 ns. Before the
2.4 ns pulse every plane returns an error header, so ``IRQ_STATUS`` reads 0x100F.

::

    obj/Vcompositor_tb +test=core_reset +seed=7 +period_ns=0.909

Before (3234610)::

    [34908000] ERROR: irq_reset_0: IRQ_STATUS 00001008 and apb_irq high at 16 pclk edges after a 0.909 ns rst_n pulse, expected no bit
    [36128000] ERROR: irq_reset_1: IRQ_STATUS 00001008 and apb_irq high at 15 pclk edges after a 0.909 ns rst_n pulse, expected no bit
    [37348000] ERROR: irq_reset_2: IRQ_STATUS 00001008 and apb_irq high at 16 pclk edges after a 3.000 ns rst_n pulse, expected no bit
    [61808000] ERROR: test_mode_irq_reset_0: IRQ_STATUS 00001008 and apb_irq high at 16 pclk edges after a 0.909 ns rst_n pulse, expected no bit
    [63948000] ERROR: test_mode_irq_reset_1: IRQ_STATUS 0000100f and apb_irq high at 16 pclk edges after a 2.400 ns rst_n pulse, expected no bit
    [65178000] ERROR: test_mode_irq_reset_2: IRQ_STATUS 00001008 and apb_irq high at 16 pclk edges after a 6.000 ns rst_n pulse, expected no bit
    11 errors
    BENCH FAIL

The other five errors of that run are the port check of the first fault. On 3234610 the 3 ns pulse
that ends 0.6 ns before a ``pclk`` edge, both functional 6 ns pulses and the 100 ns and 50 ns
pulses set no bit.

After (f66f4ab)::

    [34958000] irq_reset_0: no interrupt bit after the 0.909 ns rst_n pulse
    [65528000] test_mode_irq_reset_1: no interrupt bit after the 2.400 ns rst_n pulse
    BENCH PASS

STATUS between a frame end and the copy of the armed set
--------------------------------------------------------

If a frame is running, the armed set is copied in the cycle that frame ends and ``BUSY`` stays 1,
and a ``STATUS`` read as a frame ends returns the state before or after the end (interface, sections
Frame control and Where requests meet). The ``registers`` run gains a sweep of 14 frames of 20 x 7
pixels with every plane disabled. The pixel sink holds ``pix_ready`` low on each frame's last pixel.
``START`` is then written, and the last pixel is let go a chosen number of ``clk`` edges after a
``STATUS`` read begins. A binary search finds the latest release that the read still sees, and the
releases from two edges before it to two after it are run again. Every read must give
``{FRAME_COUNT, 0x0003}`` before the end or ``{FRAME_COUNT + 1, 0x0002}`` after it.

::

    obj/Vcompositor_tb +test=registers +seed=5 +period_ns=0.909

Before (3234610)::

    [63788000] ERROR: frame_end_8: STATUS 003e0001 as the frame ends, expected 003d0003 before the end or 003e0002 after it
    [63915000] frame end sweep: the first read sees a release up to clk edge 21
    [64718000] ERROR: frame_end_11: STATUS 00410001 as the frame ends, expected 00400003 before the end or 00410002 after it
    3 errors
    BENCH FAIL

The third error is the port check of the first fault.

After (f66f4ab)::

    [64034000] frame end sweep: the first read sees a release up to clk edge 21
    [65588000] frame end sweep: 14 frame ends read
    BENCH PASS

APB access completed during presetn
-----------------------------------

During ``presetn`` low ``apb_pready`` is 0 and no access completes (interface, sections Resets at the
ports and Where requests meet), and the outputs take their reset values. The bench now checks at
every ``pclk`` edge from the second of an APB reset on that ``apb_pready``, ``apb_pslverr`` and
``apb_irq`` are 0, so an access may complete at the first edge alone. The ``apb_reset`` run gains
three cases. FRAME_DONE is set and enabled, so ``apb_irq`` is 1. An access to ``ID``, a write of
``IRQ_ENABLE`` or a read of ``STATUS`` enters its access phase at one edge, ``presetn`` falls 0.5 ns
before the next, and the master keeps ``apb_psel`` and ``apb_penable`` high for three more edges.
After the reset ``ID``, ``IRQ_ENABLE``, ``IRQ_STATUS`` and ``apb_irq`` are checked.

::

    obj/Vcompositor_tb +test=apb_reset +seed=8 +period_ns=0.909

Before (3234610)::

    [4358000] ERROR: apb_pready 0, apb_pslverr 1, apb_irq 0 after pclk edge 1 of presetn
    [35628000] ERROR: apb_pready 0, apb_pslverr 1, apb_irq 1 after pclk edge 1 of presetn
    [38368000] ERROR: presetn_in_id_read: access completed at pclk edge 2 of presetn with apb_pslverr 0
    [38368000] ERROR: presetn_in_id_read: apb_pslverr 0 and apb_irq 1 at pclk edge 2 of presetn, expected 0
    [38828000] ERROR: presetn_in_irq_enable_write: access completed at pclk edge 2 of presetn with apb_pslverr 0
    [39288000] ERROR: presetn_in_status_read: apb_pslverr 0 and apb_irq 1 at pclk edge 2 of presetn, expected 0
    13 errors
    BENCH FAIL

The first two lines come from the run's earlier APB resets, which the new check reads as well. Three
errors of that run are the port check of the first fault.

After (f66f4ab)::

    [38388000] presetn_in_id_read: did not complete at the reset edge, PASS
    [38848000] presetn_in_irq_enable_write: did not complete at the reset edge, PASS
    [39308000] presetn_in_status_read: did not complete at the reset edge, PASS
    BENCH PASS

Run list on f66f4ab
-------------------

All twelve runs pass on the RTL of f66f4ab, in Verilator and in the second simulator (``make
bench-second-simulator``, 12 passed, 0 failed, in 12 to 15 s with two threads). The assertion run (``make
assertions``) also passed its twelve runs. The wall times below are of single Verilator runs on a
shared machine, and vary by about a third between repeats.

============  =============================  ============  ============  ===========  =========
Run           Case added                     3234610       f66f4ab       Cycles       Wall time
============  =============================  ============  ============  ===========  =========
tiles         ``paired_lengths``             fail (1)      pass          37,666       0.63 s
windows                                      fail (2)      pass          24,277       0.34 s
split                                        fail (2)      pass          17,798       0.28 s
lines                                        fail (2)      pass          61,890       1.00 s
registers     frame end sweep                fail (3)      pass          72,847       1.23 s
errors                                       pass          pass          44,982       0.63 s
core_reset    interrupt bits after rst_n     fail (11)     pass          75,796       0.89 s
apb_reset     access held into presetn       fail (13)     pass          48,975       0.95 s
workload                                     pass          pass          23,100       0.50 s
latency200                                   pass          pass          19,745       0.35 s
stalls                                       pass          pass          17,512       0.21 s
random                                       pass          pass          20,746       0.43 s
============  =============================  ============  ============  ===========  =========

The number in brackets is the count of errors. The twelve runs took 7.4 s of wall time together
(before the cases, about 6.5 s). Neither the stimulus of four raw planes with ``m_axi_arready`` gaps
nor the one of two planes at a latency of 5 cycles (first section) is in the bench, since neither
failed reliably on 3234610.
