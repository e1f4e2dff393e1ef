Port bounds
===========

A fault report found three statements of the interface document false or of
no use at the ports. The table of conditions for one pixel a cycle had been
measured with one crop on all four planes and with the bench's base
addresses (record ``full_rate_conditions``), and frames inside it lost
cycles once the planes' crops differed and header bursts split at 4 KB
elsewhere. The interrupt delivery bound of eight ``pclk`` cycles cannot hold
at the test-mode clocks, since events are collected for up to 32 ``clk``
cycles before they are sent. The end of the interrupt window after an APB
reset was given at an internal point. The design meets the requirements in
each case, so only the documents change (interface, sections Pixel stream
and Errors and interrupts, and the figures of the specification and the
integration notes that follow the table).

Runs
----

Exploratory sweeps, run ``explore``. A copy of the bench outside the
repository, at the RTL and bench of commit f3007d6, drew each plane's crop and
bases from the seed as ``rate_planes`` now does (same draws, same order). About
21,500 raw and flat frames of 64 lines (128 below 200 pixels) at 100 to 250
cycles of latency located where cycles without a pixel appear. Every run
ended with ``BENCH PASS``.

.. list-table:: Exploratory sweeps, raw tiles
   :header-rows: 1

   * - Latency
     - Runs
     - Runs with a cycle without a pixel
     - Longest line with such a cycle
   * - 100 to 130
     - 5,568
     - 0
     - none from 97 pixels up
   * - 140
     - 4,037
     - 23
     - 136
   * - 150
     - 2,552
     - 82
     - 198
   * - 160
     - 2,552
     - 160
     - 259
   * - 170
     - 4,093
     - 382
     - 505
   * - 180
     - 2,434
     - 1,229
     - 1,016

Differing crops cause most of the loss. With the bench's bases and four
different crops, 11 of 512 frames of 329 to 1,024 pixels at 170 cycles had
cycles without a pixel (lowest 995.4 per thousand). With one crop on all
planes and random bases, 2 of 512 had (lowest 999.6). The loss does not
depend on the frame's height once it has 64 lines: a 770-pixel frame at 180
cycles gave 989.8, 989.4, 990.0 and 989.9 per thousand at 64, 128, 256 and
512 lines. A short frame gives less, since a fixed loss at its first line
weighs more (133 pixels at 140 cycles: 982.0 at 16 lines, 997.5 at 64).
Sixty 1,024-pixel frames of 48 lines with crop 0 on every plane and random
bases kept one pixel a cycle at 180 cycles, as the workload's frame does.

Probe, run ``probe``. ``tests/port_bounds/run.sh`` at commit d3d5699, in a
fresh clone with ``PROBE_JOBS=14`` on 2026-12-23 (666 s of simulation from
12:09 UTC), ran 10,715 rate frames, 27 window runs of
6,207 cases and 4 delivery runs of 1,200 events, and judged each against the
statements in ``tests/port_bounds/conditions.py``, which the documents now
carry. The rate frames cover every line length of each row at the row's
latency (two to four seeds a length), and every third length once more at a
random lower latency::

    port bounds: 10715 rate runs, 6207 window cases, 1200 delivery events, 0 statements failed, 0 problems

.. list-table:: Pixel rates, run ``probe``
   :header-rows: 1

   * - Row
     - Runs
     - Runs with a cycle without a pixel
     - Lowest rate seen
     - Stated
   * - raw, 97 to 1,024, up to 130
     - 2,807
     - 0
     - 1,000.0
     - 1,000
   * - raw, 200 to 1,024, up to 150
     - 4,344
     - 0
     - 1,000.0
     - 1,000
   * - raw, 329 to 1,024, up to 160
     - 5,866
     - 0
     - 1,000.0
     - 1,000
   * - raw, 329 to 1,024, up to 170
     - 7,294
     - 19
     - 994.5
     - at least 990
   * - raw, 720 to 1,024, up to 180
     - 4,478
     - 267
     - 990.6
     - at least 985
   * - raw, 902 to 1,024, up to 180
     - 1,805
     - 36
     - 997.1
     - at least 995
   * - flat, 12 to 1,024, up to 250
     - 1,351
     - 0
     - 1,000.0
     - 1,000

A row counts every frame of its content and line lengths at its latency or
below. The stated floors lie under the lowest rates of both the probe and
the exploratory sweeps (993.8 at 170 cycles and 989.8 at 180). At 985 per
thousand a half-frame of 720 x 3,200 pixels takes 2.13 ms, against 2.09 ms
at one pixel a cycle.

The report's inputs at 329 pixels and 170 cycles gave 16 cycles without a
pixel each (999.2 per thousand, 999.0 at 48 lines), where the report gave
18, 19, 6 and 11. Its 720-pixel input with crops 15, 0, 7 and 3 named no
bases, and at the bases that this bench draws it kept one pixel a cycle.

Interrupt window. The crossing's core side leaves reset when the handshake
ends, and an event is recorded exactly when it is detected at or after that
edge, in every case that reset the crossing. Test-mode pulses below a
``pclk`` period that neither side sampled reset nothing and lost no event
(1,409 of 5,481 cases).

.. list-table:: Window end after ``presetn`` rises, run ``probe``
   :header-rows: 1

   * - Mode
     - Pulses
     - Latest end in simulation
     - Allowance for late synchronizers
     - Stated
   * - functional, ``clk`` 0.909 ns
     - 0.5 ns to 1 us, 726 cases
     - 43.1 ns (4.3 ``pclk`` cycles)
     - 10.9 ns (the ``pclk`` reset synchronizer and the synchronizer into ``clk``)
     - six ``pclk`` cycles
   * - test, ``clk`` 10, 9.97 and 9.9 ns
     - 0.5 ns to 100 ns, 5,481 cases
     - 99.4 ns (9.9 ``pclk`` cycles)
     - 30 ns (three synchronizers on the handshake after a short pulse)
     - 14 ``pclk`` cycles

Interrupt delivery. From the detection of a frame end to ``IRQ_STATUS``, the
latest of 300 events in functional mode was 60.0 ns (6.0 ``pclk`` cycles) and
of 900 in test mode 357.8 ns (35.8 cycles). By the RTL the worst case is 33
``clk`` cycles to the toggle and three ``pclk`` edges to the register, 360 ns
at 100 MHz. With one ``pclk`` cycle for the toggle's synchronizer that gives
the stated 37 cycles in test mode, and about 70 ns in functional mode, inside
the eight cycles.

Negative run, run ``negative``. ``tests/port_bounds/run.sh --negative`` at the
same commit judged the report's inputs and three inputs from the exploratory
sweeps against the former table's raw rows, a window run against an end four
``pclk`` cycles after ``presetn`` rises, and a test-mode delivery run against
the former eight cycles. All six statements failed, as they must::

    former_raw_140       raw       133-1024       140  1000.0      1         1   997.5        21  FAIL
    former_raw_170       raw       329-1024       170  1000.0      4         4   999.0        16  FAIL
    former_raw_180_720   raw       720-720        180  1000.0      2         1  1000.0         2  FAIL
    former_raw_180_902   raw       902-1024       180  1000.0      1         1   997.1       169  FAIL
      func: 31 cases, 31 reset the crossing, latest end 42.545 ns (4.25 pclk cycles), limit 29.091 ns for the stated 4 cycles, 0 cases recorded against the end, 0 unreset cases lost the event: FAIL
      test: 40 events, latest 343.217 ns (34.32 pclk cycles), limit 70.000 ns for the stated 8 cycles, 0 not delivered: FAIL
    port bounds: 8 rate runs, 31 window cases, 40 delivery events, 6 statements failed, 0 problems

CI, run ``ci``. ``.ci/run`` in a fresh clone of commit 605c1d0, which adds
this record and the corrected documents, with an empty ``HOME``, an empty
build folder, the default thread counts and nothing else running, ended
``21 passed, 0 failed`` in 415 s. The probe is not part of CI.

The summaries of both runs, as ``tests/port_bounds/summarize.py`` wrote them,
are in ``runs/port_bounds/``.

What was not done
-----------------

* The rates are sampled, not proven: the crops and bases of each frame are
  random, and a floor below 1,000 is set under the lowest rate seen.
* Contents other than raw and flat tiles, read jitter, ``m_axi_arready``
  back-pressure, interleaved reads and windows smaller than the frame were not
  run.
* RTL simulation resolves synchronizers at once. The allowances for late
  resolution are reasoned from the RTL, not simulated.
* The window was measured after ``presetn`` alone. The window after ``rst_n``
  is not given in pclk cycles.
* The exploratory sweeps ran in a copy of the bench outside the repository.
  The probe repeats their draws, and its own figures are the ones the
  documents give.
