Full-rate conditions
====================

The interface document said that with ``pix_ready`` at 1 the stream carries one pixel a cycle
within a frame, and the integration notes specified full output rate for read latencies up to 180
``clk`` cycles. Neither named a condition on the line length, the crop or the content. The
return-buffer count behind the 180 cycles (specification, section Rates and the return buffer)
leaves a margin of 3% and counts whole tiles, while a crop, or a line that ends inside a tile,
fetches one more tile column in every row. This record measures where one pixel a cycle holds. The
interface document now gives the conditions in its section Pixel stream.

Runs
----

All runs used the RTL and bench of commit f66f4ab, with the bench test ``rate`` added to
``tb/compositor_test.sv``. The bench was built as the sign-off command builds it, with the design's
files and then the bench's files of ``designs/compositor.json``::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module compositor_tb -j 2 -Mdir obj <design files> <bench files> \
      tb/macros/icg_cell.sv tb/macros/reset_cells.sv

Each point is one run, one at a time::

    obj/Vcompositor_tb +period_ns=0.909 +test=rate +width=W +height=H +crop=C +latency=L +content=raw
    obj/Vcompositor_tb +period_ns=0.909 +test=rate +width=W +height=H +crop=C +latency=L +content=flat

The test shows each of the four planes over the whole ``W`` x ``H`` frame with the same crop, from
tile column 0. Raw tiles have every width 8 (nine beats a tile), flat tiles every width 0 (the
header beat alone). Reads return at the fixed latency ``L`` with no jitter, ``m_axi_arready`` high
and no gaps between beats, and ``pix_ready`` stays at 1. The run prints the pixels per thousand
cycles from the frame's first pixel to its last (``FIGURE rate_pixels_per_kcycle``) and the cycles
in that span without a pixel (``FIGURE rate_gap_cycles``). It checks every pixel against the model
and ends with the bench's idle check. Frames are 64 lines tall from 96 pixels up and 128 or 256
lines below, with seed 1 unless a seed is named. The run is a measurement and is not in the
sign-off run list (``tb/plusargs.txt``).

Every one of the 2,656 swept runs and the 160 runs of the seed check ended with ``BENCH PASS``. A
run takes 0.2 to 3 s.

Results
-------

.. list-table:: Single points
   :header-rows: 1

   * - Tiles
     - ``W`` x ``H``
     - Crop
     - Latency
     - Pixels per thousand cycles
     - Cycles without a pixel
   * - raw
     - 1,024 x 48 (the workload's lines)
     - 0
     - 180
     - 1,000.0
     - 0
   * - raw
     - 1,024 x 64
     - 0
     - 187 / 188 / 200
     - 1,000.0 / 997.0 / 947.0
     - 0 / 199 / 3,668
   * - raw
     - 1,024 x 64
     - 3
     - 170 / 180
     - 1,000.0 / 1,000.0
     - 0 / 0
   * - raw
     - 1,024 x 64
     - 3
     - 184 / 185 / 200
     - 998.7 / 996.5 / 934.6
     - 85 / 232 / 4,588
   * - raw
     - 720 x 64
     - 0, 3, 7, 15
     - 170 / 180
     - 1,000.0 / 1,000.0
     - 0 / 0
   * - raw
     - 720 x 64
     - 3
     - 181 / 200
     - 999.9 / 928.1
     - 4 / 3,568
   * - raw
     - 674 x 64
     - 15
     - 180
     - 989.7, lowest from 640 pixels up
     - 450
   * - raw
     - 128 x 64
     - 3
     - 140 / 180
     - 1,000.0 / 939.6
     - 0 / 527
   * - raw
     - 64 x 256
     - 0 / 15
     - 180
     - 996.8 / 840.5
     - 53 / 3,108
   * - raw
     - 8 x 256
     - 0
     - 20 / 180
     - 912.2 / 514.8
     - 197 / 1,930
   * - flat
     - 1 x 256
     - 0, 3, 15
     - 20 to 180
     - 253.0
     - 756
   * - flat
     - 4 x 256
     - 0
     - 20 to 250
     - 868.5
     - 155
   * - flat
     - 8 x 256
     - 15
     - 20 to 180
     - 929.6
     - 155
   * - flat
     - 12 to 1,024 x 64 to 256
     - 0, 3, 15
     - 20 to 250
     - 1,000.0
     - 0

.. list-table:: Sweeps of the line length, raw tiles
   :header-rows: 1

   * - Crop
     - Latency
     - ``W`` swept
     - Cycles without a pixel seen at
   * - 15
     - 140
     - 64 to 330, every length (``H`` = 128)
     - 66 to 132, none from 133 up
   * - 4, 8, 12
     - 140
     - 133 to 330 in steps of 3 (``H`` = 128)
     - none
   * - 0
     - 140
     - 64 to 330, every length (``H`` = 128)
     - none
   * - 15
     - 170
     - 200 to 640, every length, and 257 to 1,024 in steps of 32
     - 200 to 328, none from 329 up
   * - 1, 7, 8, 14
     - 170
     - 329 to 1,024 in steps of 37, and 1,024
     - none
   * - 0
     - 170
     - 329 to 1,024 in steps of 7
     - none
   * - 15
     - 180
     - 640 to 1,024, every length
     - 640 to 901 (1 to 450 cycles), none from 902 up
   * - 3
     - 180
     - 902 to 1,024, every length
     - none
   * - 7
     - 180
     - 902 to 1,024 in steps of 3
     - none
   * - 0
     - 180
     - 256 to 1,024 in steps of 8
     - 280, 296 and 344 (2 to 31 cycles), none from 352 up
   * - 0
     - 180
     - 353 to 1,009 in steps of 16
     - 353 to 481 (3 to 98 cycles), none from 497 up

The figures of the sweeps do not fall steadily with the line length. At 180 cycles and crop 15 the
lines with gaps come in runs that start just above a multiple of 16 pixels (642 to 650, 658 to 664,
674 to 682 and so on), where the crop brings one more tile column into every row, and shrink as
the line grows.

Seeds. At 1,024 x 64 with crop 3, seeds 1 to 8 gave 1,000.0 with no gap at 180 cycles, 994.8 to
997.0 at 185 and 973.6 to 976.6 at 190. At 720 x 64 and 1,024 x 64, every crop from 0 to 15 with
seeds 2 to 6 gave 1,000.0 with no gap at 180 cycles (160 runs).

The workload's frame keeps its margin: crop 0 and 1,024-pixel lines stay at full rate up to 187
cycles. A crop, or a line that ends inside a tile, takes that margin: the last full-rate latency of
1,024-pixel lines with crop 3 is 183 cycles, and 720-pixel lines with crop 3 lose it at 181.
Narrow raw lines need shorter latencies, because the decoder writes a tile row into a buffer only
after the reader has released it, so the next row's beats are fetched within the few hundred
cycles that a short row takes to read. Flat lines of a few pixels are held by the unpacker, which
takes at least 16 cycles for every tile whatever its content (one group of four pixels a cycle),
against 4 ``W`` cycles of output for each tile row.

Frame change
------------

The time from a frame's last pixel to the next frame's first read, with that frame armed before
the end, was measured on the same commit with a monitor added to a copy of the bench outside the
repository. It noted the cycle of the last pixel's transfer whenever the core registers copied the
armed set at ``frame_done``, and the first later cycle with ``m_axi_arvalid`` high. In the
``tiles``, ``registers``, ``windows``, ``lines``, ``split`` and ``random`` runs (seeds 1, 5, 2, 4,
3 and 12) it saw 20 such frame changes, each of 26 cycles.

What was not done
-----------------

* Content other than raw and flat tiles was not measured. Raw tiles need the most beats of any
  content, and every tile takes the same decode time.
* Crops 1 to 14 were sampled, not swept. For a given line length, crop 15 fetches the most tile
  columns.
* Read jitter, ``m_axi_arready`` back-pressure, interleaved reads, windows smaller than the frame
  and planes with different crops were not measured. Each plane showed the whole frame.
* The sweeps ran with one seed, and frames of 64 lines from 96 pixels up. The figure of each run
  includes the frame's first line.
* The frame change monitor is not part of the bench.
