Release 1.5: supply shapes beyond the outline in both abstracts, the top laid out again
=======================================================================================

Release 1.4's top broke the kit's M3 spacing rule in one place, and sign-off did not show it. An M3
line end of a top-level signal via, 18 nm wide, stood 14 nm north of the M3 pad of a supply via
stack of ``u_plane2`` at (329.481, 203.064) um, below the kit's 18 nm. The partition's grid puts
via stacks on the rails at its north and south edges that stand up to 23 nm beyond its outline
(M3 17 nm, M4 12 nm, M5 23 nm), and the partition's abstract had its obstructions clipped to the
outline on every layer, so the top's router did not see them (design review, row T13).

Release 1.5 changes no RTL, constraint or partition layout:

- The partition's view script adds each supply shape beyond the outline from V2 up to the
  abstract as an obstruction of its own (commit 2eab1e4). The top is laid out again on it.
- The top's view script adds every shape beyond the top's outline, its own and the partitions'
  obstructions, on every layer, to the hand-off abstract (commit 298053f). Its layout is not
  affected.
- The own checks ``metal-gaps-plane_decoder`` and ``metal-gaps-compositor`` measure every gap
  below each metal layer's smallest spacing over the whole layout of each level, with a negative
  run (commit c253a64).
- ``signoff/pending`` holds a row whose reason starts with 'tool:' for the deck's spacing rules on
  M1 to M3 and its sampled windows, with the own checks standing in (commit 7895763).

Runs
----

``measure``
    ``scripts/metal_gaps.py`` (commit c253a64) on release 1.4's layouts as this machine's build of
    commit a3f0369 gave them (top DEF efa200d5..., partition DEF 9cfd8c52..., the release's
    digests), about four minutes each with four threads:

    ============  ==========================================================================
    Layout        Result
    ============  ==========================================================================
    Top 1.4       FAIL: one gap, ``M3 gap of 14.0 nm at (329.481, 203.064) um``; none on M1,
                  M2 or M4 to M9
    Partition     PASS: none on M1 to M6
    ============  ==========================================================================

    The edge pair faces a 90 nm M3 pad of the partition (top edge at 203.057 um, 17 nm beyond
    its outline) and the 18 nm end of the top's via enclosure (bottom edge at 203.071 um).

``seed2``
    ``signoff run signoff/compositor.toml --only drc --seed 2 -j 4`` on the same top, in a work
    tree of commit a3f0369: ``PASS drc 3 of 3 items passed, 2502 s``, 0 violations, the deck run
    on 351 of the die's 1,755 windows, 808,975 markers in the 15 stock rules. Stock-rule markers
    of V2.M3.AUX.2 and V4.M5.AUX.2 stand at (329.475, 203.031) and (329.443, 203.028) um, so the
    deck ran on that place, and it gave no M3 marker. A first run with the same options was
    stopped, because the top's GDS was written again while it ran.

``layout``
    The working build with the partition's new abstract (commit 2eab1e4, ``THREADS=8``): 572
    obstruction rectangles added, the partition's DEF unchanged (9cfd8c52...), the top laid out
    again from its floorplan (DEF db77d6da...). Its final stage read +75.5 ps of setup and +9.2 ps
    of hold. ``scripts/metal_gaps.py`` on its GDS: no gap on M1 to M9.

``negative``
    ``make negative-metal-gaps``: the M3 line end drawn 14 nm north of the supply pad at (0.300,
    203.057) um in a copy of the partition's GDS, and the check failed with ``M3 gap of 14.0 nm
    at (0.300, 203.064) um``.

``record``
    ``make signoff SIGNOFF_ARGS="--record -j 8" SIGNOFF_PARTITION_ARGS="-j 10" IDLE_CORES=2
    THREADS=8`` on the working build at commit 7895763: ``SIGNOFF PASS plane_decoder: 29
    passed``, ``SIGNOFF PASS compositor: 29 passed`` with the record check not compared (its
    figures written to ``runs/signoff.csv``, commit 9840e32), idle runs 5 passed each (1.859 and
    2.113 mW), own checks ``22 passed, 0 failed``.

``abstract``
    The top's hand-off views written again with the new view script (commit 298053f): 20,689
    rectangles added, most of them V1 cuts of the north rail; the obstructions now reach
    -0.023 um on M5, -0.017 um on M3 and -0.012 um on M4, where the writer's reached -0.009 um.
    ``make reserved-m7`` passes on it.

``short``
    A KLayout trial outside the repository on the top of run ``layout``: M1 to M3 gaps below 25 nm
    whose marker touches an edge of 36 nm or less, the deck's stricter figure for short edges.
    It found 362,319 places on M1, 204,119 on M2 and 78,422 on M3, the router's ordinary 18 nm
    spacing beside line ends and via enclosures, which the technology LEF allows. The own check
    therefore holds the 18 nm that every spacing rule of those layers asks at least.

``release``
    A fresh clone of commit 298053f beside the main checkout, with ``build/`` linked to a new,
    empty folder, and ``make signoff SIGNOFF_ARGS="--release -j 8" SIGNOFF_PARTITION_ARGS="--release
    -j 12" IDLE_CORES=2 THREADS=8``, then ``make handoff`` in the same clone, from 03:43 to 04:42
    UTC on 2026-12-24: ``SIGNOFF PASS plane_decoder: 29 passed``, ``SIGNOFF PASS compositor: 30
    passed`` (the record check included), both idle configurations 5 passed (1.859 and 2.113
    mW), own checks ``22 passed, 0 failed`` (both metal gap checks 0), ``make handoff`` exit 0
    with 36 files. The layouts equal the working build's (partition DEF 9cfd8c52..., top DEF
    db77d6da...), and the views logs read 572 and 20,689 added obstruction rectangles. Excerpts
    are in ``runs/release_1.5/`` (``signoff_verdicts.txt``, ``own_checks.txt``,
    ``handoff_MANIFEST.txt``, ``metal_gaps_excerpt.txt``, ``drc_seed2_excerpt.txt``, and the
    close-ups ``m3_gap_release_1_4.png`` and ``m3_gap_release_1_5.png``, drawn by
    ``scripts/layout_zoom.py`` from the GDS of release 1.4 and of run ``layout`` over 0.5 um
    around the gap: M3 red, V3 green, M2 and M4 outlined). A first release run in a clone whose
    parent folder held no locked limits gave the lock check N/A and was stopped; a run before it,
    at commit 9840e32, was stopped to add the top's abstract change.

``ci``
    ``.ci/run`` in a fresh clone of commit 298053f, with an empty ``HOME``, an empty build folder
    and the default thread counts, after the release run had ended: ``21 passed, 0 failed`` in
    522 s (415 s at commit 605c1d0). Its views step writes the partition's abstract with the new
    script. The metal gap checks are own checks of ``make signoff``, not CI steps.

Results
-------

The top's figures are sign-off's and the own checks' in run ``record``; release 1.4's are its
record (record ``release_1_4``). The partition is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Top 1.4
     - Top 1.5
   * - Metal gaps below the smallest spacing, whole layout
     - 1 (M3, 14.0 nm)
     - 0
   * - Setup slack, sign-off; flat at SS
     - +74.5 ps; +54.9 ps
     - +83.7 ps; +54.9 ps
   * - Hold slack, sign-off; flat at FF
     - +9.0 ps; +9.7 ps
     - +8.8 ps; +9.1 ps
   * - ``scan_en`` flat, setup at SS and hold at FF
     - +182.3 ps, +18.2 ps
     - +161.8 ps, +28.0 ps
   * - Flat skew and insertion at SS
     - 55.6 ps, 477.1 ps
     - 53.7 ps, 447.3 ps
   * - Placed cells; standard-cell area
     - 29,722; 4,908.4 um2
     - 29,777; 4,896.3 um2
   * - Clock buffers of the top's trees
     - 312 for ``clk``, 18 for ``pclk``
     - 295 for ``clk``, 18 for ``pclk``
   * - Hold buffers (hold breakdown)
     - 1,427
     - 1,416
   * - Power at the workload, TT (release bound 176.9 mW)
     - 171.60 mW
     - 171.46 mW
   * - Idle power without macro figures (release bound 2.301 mW)
     - 2.210 mW
     - 2.113 mW
   * - Static IR drop
     - 0.94%
     - 0.94%
   * - SLVT share
     - 4.67%
     - 4.53%
   * - Clock trunk nets within the rule
     - 138 of 138
     - 114 of 114
   * - Wire length
     - 350,008 um
     - 349,615 um

What stays open
---------------

- Sign-off's DRC deck drops M1 to M3 spacing markers that touch an edge of 36 nm or less, and on
  a large die it reads a fifth of the windows. The own metal gap checks cover the first over the
  whole layout of both levels; the deck's other rules are read in the sampled windows only. The
  row stands in ``signoff/pending``.
- The own check measures each layer against its smallest spacing. Gaps that the deck's stricter
  figures for short edges (25 to 31 nm on M1 to M3) or its tip-to-tip and corner rules ask for,
  and that lie outside the sampled windows, are not measured.
