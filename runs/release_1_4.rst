Release 1.4: four port faults and the C13 fix in the RTL, the top laid out again
================================================================================

Release 1.4 changes the top's RTL, so its top cannot be a metal-only ECO of release 1.3. Five
changes go into one new layout of the top:

- The C13 fix of the APB crossing's reset handshake in test mode, which release 1.3 made as a
  metal-only ECO, is now part of the RTL and the bench (the patches of ``eco/c13`` applied with no
  fuzz, commit 3234610).
- Four faults at the top's ports, mended in commit f66f4ab (design review rows T9 to T12): the
  arbiter's fit check judged a stale head burst and could take a plane past its 32 beats of return
  buffer; a short core reset set interrupt bits again; ``STATUS`` could read ``ARMED`` 1 and
  ``BUSY`` 0 at a frame end; an APB access could complete in the second ``pclk`` cycle of an APB
  reset. The bench cases and their failing transcripts are in the record ``top_port_faults``.
- The clock trunk report now fails every stub below the trunk layers that touches no pin shape of
  its net, and judges pin access on the pins' shapes (review row C18). The top's routed repair
  routes again the trunk nets that the report finds.

The partition's RTL, constraints and layout scripts are unchanged, and its layout is that of
release 1.3 (DEF digest 9cfd8c52...). The metal-only ECO of release 1.3 is no longer built; its
scripts, patches and configuration stay in the tree and run at commit 671d86b.

Runs
----

``layout``
    In the working build, both levels from an empty build folder at commit f66f4ab with
    ``THREADS=8``: the partition gave the DEF of release 1.3 again (digest 9cfd8c52...), and the
    top's final stage read +66.4 ps of setup and +9.7 ps of hold. The new trunk report found one
    miss on the top (below). After the routed repair stage learned to route such nets again
    (commit e5d6675), the top was laid out once more from its floorplan; the partition, rebuilt
    because the flow library changed, gave the same DEF.

``trial``
    ``signoff run`` on the partition (``SIGNOFF PASS plane_decoder: 29 passed``) and on the top,
    whose every check passed but ``record``: setup +74.5 ps against the +50.4 ps recorded for
    release 1.3, and 15,162 excepted endpoints against 15,172. The idle configuration gave
    2.210 mW.

``record``
    ``signoff run signoff/compositor.toml --record -j 6`` at commit a17a31b on the same layouts.

``own``
    ``make own-checks`` on the same working build after the record run: ``20 passed, 0 failed``.

``release``
    A fresh clone of commit 206f2e9 with ``build/`` linked to a new, empty folder, and ``make
    signoff SIGNOFF_ARGS="--release -j 8" SIGNOFF_PARTITION_ARGS="--release -j 12" IDLE_CORES=2
    THREADS=8``, then ``make handoff`` in the same clone, from 07:40 to 08:23 UTC on 2026-12-23:
    ``SIGNOFF PASS plane_decoder: 29 passed``, ``SIGNOFF PASS compositor: 30 passed`` (the record
    check included), both idle configurations 5 passed (1.859 and 2.210 mW), own checks 20 passed,
    0 failed, ``make handoff`` exit 0. The layouts equal the working build's (partition DEF
    9cfd8c52..., top DEF efa200d5...). Excerpts are in ``runs/release_1.4/``
    (``signoff_verdicts.txt``, ``own_checks.txt``, ``handoff_MANIFEST.txt``,
    ``clock_trunks_excerpt.txt``).

``sweep``
    ``tests/irq_sweep/run.sh`` on the RTL of commit 206f2e9: 8,640 cases of ``rst_n`` and
    ``presetn`` pulses alone, 0.3 to 12 ns in steps of 0.3 ns and 20, 50, 100 and 1000 ns, at 13
    or 20 offsets across the ``pclk`` period, in functional and test mode: no false
    ``IRQ_STATUS`` bit, and the oldest lost event 40.8 ``clk`` cycles before the reset (the
    interface allows 48). Its negative mode, with the crossing of before f66f4ab, saw 657 false
    bits in 1,760 cases. The probe does not model a synchronizer that resolves a cycle late, so the
    crossing's two-cycle tail after its reset is not exercised.

``ci``
    ``.ci/run`` in a fresh clone of commit a17a31b with an empty ``HOME``, an empty build folder and
    ``CI_CORES=8`` beside a sign-off run: ``21 passed, 0 failed`` in 937 s. Again in a fresh clone of
    commit 4ab481f with the default thread counts and nothing else running: ``21 passed, 0
    failed`` in 439 s.

Clock trunks
------------

The stricter trunk report was run on both levels' layouts of this release. On the first top layout
it found one trunk net, ``clknet_3_9__f__07858_``, that changes M6 track through a 0.13 um M5 jog
(a stub of 0.18 um with its via enclosures) that touches no pin. The router reported the net as
within its layers. A probe that destroyed the net's wire and routed it alone gave an M7 jog and no
miss, so the routed repair stage now writes a DEF, runs the report and routes the missed nets
again, up to three rounds. On the released top one round routed that net again with no router
violation, and the check after it found none.

.. list-table::
   :header-rows: 1

   * - Layout
     - Trunk nets within the rule
     - Stubs touching no pin
     - Longest pin-access stub
   * - Partition (release 1.3 and 1.4)
     - 80 of 80
     - 0 of 481 stubs
     - 0.43 um
   * - Top, first layout of 1.4
     - 137 of 138
     - 1 of 547 stubs (0.18 um)
     - 0.87 um
   * - Top, released layout of 1.4
     - 138 of 138
     - 0 of 546 stubs
     - 0.87 um

The released layouts of releases 1.2 and 1.3 were judged by the old rule only, and were not run
again with the new one.

Results
-------

Power is sign-off's ``power_mw`` at TT over the locked workload, with the macro figures that
sign-off adds; idle power is the same check over the cycles after the frame's last pixel, without
them. Setup and hold are sign-off's worst over SS, TT and FF in both modes, and flat timing is the
own check across both levels at SS (setup) and FF (hold). The top's 1.4 column is run ``record``
and run ``own``, the idle figure run ``trial``. The release 1.3 column is its top after the ECO
(record ``release_1_3``, run ``release_2``). The partition is unchanged from release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Partition 1.3 and 1.4
     - Top 1.3 after the ECO
     - Top 1.4
   * - Placed cells
     - 30,833
     - 30,075
     - 29,722
   * - Standard-cell area
     - 4,897.5 um2
     - 4,964.6 um2
     - 4,908.4 um2
   * - Cells of synthesis
     - 26,318
     - 24,660 (patched RTL)
     - 24,402
   * - Hold buffers
     - 397
     - 1,659
     - 1,427
   * - Clock buffers of the top's trees
     -
     - 599 for ``clk``
     - 312 for ``clk``, 18 for ``pclk``
   * - Power at the workload, TT (release bound)
     - 35.68 mW (36.7)
     - 171.99 mW (176.9)
     - 171.60 mW (176.9)
   * - of it clock tree
     - 2.08 mW
     - 3.84 mW
     - 3.36 mW
   * - Idle power without macro figures (release bound)
     - 1.864 mW (1.889)
     - 2.477 mW (2.301, missed)
     - 2.210 mW (2.301)
   * - Setup slack, sign-off (floor)
     - +49.8 ps (40)
     - +50.4 ps (25)
     - +74.5 ps (25)
   * - Setup slack, flat at SS (floor)
     -
     - +43.2 ps (15)
     - +54.9 ps (15)
   * - Hold slack, sign-off and flat at FF
     - +8.7 ps
     - +9.3 ps, +9.7 ps
     - +9.0 ps, +9.7 ps
   * - ``scan_en`` flat, setup at SS and hold at FF
     -
     - +191.2 ps, +24.1 ps
     - +182.3 ps, +18.2 ps
   * - Flat skew and insertion at SS
     -
     - 53.8 ps, 454.5 ps
     - 55.6 ps, 477.1 ps
   * - Static IR drop
     - 0.27%
     - 0.94%
     - 0.94%
   * - SLVT share
     - 7.93%
     - 3.63%
     - 4.67%
   * - Clock trunk nets within the rule
     - 80 of 80
     - 220 of 221 (old rule)
     - 138 of 138
   * - Mutants caught, all and control; coverage, lines and branches
     - 93.3%, 100%; 100%, 99.05%
     - 86.7%, 90%; 100%, 98.49% (patched RTL)
     - 93.3%, 90%; 100%, 98.49%
   * - Spare cells' power
     - 0.048 uW
     - 0.042 uW
     - 0.042 uW (140 cells, all leakage)

The top's clock tree is back near the size of release 1.3's first candidate (339 buffers for
``clk``): with the new RTL the placement changed, and the gated branches no longer split into many
small clusters. The idle power's fall to 2.210 mW follows it. The record run with ``--record``
renewed the top's figures in ``runs/signoff.csv``: setup moved from +50.4 to +74.5 ps and the
excepted endpoints from 15,172 to 15,162, beyond the 2% that the record check allows, and the bench
figures moved with the new cases (``bench_cycles`` 23,122 to 23,100, 969 to 972 pixels per
thousand cycles at 200 cycles of latency).

The top's ``scan_en`` hold margin in flat timing fell from +24.1 to +18.2 ps, and its flat
insertion rose by 22.6 ps; both stay inside their bounds.
