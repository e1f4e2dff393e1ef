Release 1.2: hold and area recovery
===================================

Release 1.2 takes back the hold repair that clock gating brought in release 1.1, at its causes.
The RTL, the bench, the clock definitions and the functional constraints are those of release 1.1.
The layout changed in four ways:

- The scan chains are ordered by clock-gate group after the clock tree, as the specification's
  section Test describes, instead of by location before it.
- Hold repair may use the kit's hold buffers (``HB1xp67`` to ``HB4xp67``, RVT) at both levels.
- The partition recovers area on paths that keep more than a setup margin of 45 ps, which covers
  the 40 ps floor and the layout-to-sign-off gap of release 1.1 (sign-off read 4.4 ps better than
  the final layout stage).
- The top routes its signals on M2 to M6 and leaves the free M7 tracks to the clock trunks, and
  it repairs the hold of its core inputs 15 ps beyond the margin, so that flat timing across the
  levels keeps its hold.

Runs
----

``release``
    A fresh clone of commit e390c75 under the workspace with ``build/`` linked to a new, empty
    folder, and ``make signoff SIGNOFF_ARGS="--release -j 10" THREADS=8``: synthesis and layout of
    both levels to GDS, ``signoff run --release`` on the partition and then the top, the two idle
    configurations beside the top's run, and the project's own checks. ``make handoff`` followed
    in the same clone. The figures below come from this run unless a row says otherwise.

``record``
    Two fresh clones with empty build folders, each with ``make`` of the layouts at ``THREADS=8``
    and ``signoff run --record``: the partition (``-j 6``) at commit f4dcd7a, and the top (``-j
    8``) at commit ab52dac. Between the two commits only the top's layout changed, and the
    partition's DEF was the same, byte for byte, in both clones. Both ended with SIGNOFF PASS and
    wrote ``runs/signoff.csv``. The clones sat outside the workspace, so the lock check was not
    applicable there.

``breakdown``
    The own check ``hold-breakdown`` of the release run, which sorts every hold buffer of both
    routed netlists by the path it repairs and takes each buffer's power from sign-off's instance
    table (record ``hold_breakdown`` for the classes and the figures of releases 1.0 and 1.1).

``attempts``
    Layouts of intermediate commits, or of a commit with one change in the working tree ("on" a
    commit below), in scratch build folders at ``THREADS=8`` (one at 2), judged at the clock tree
    stage or at the final layout stage with the own checks named below. They are listed under
    Attempts.

Release run
-----------

The release run ended with exit status 0 after 93 minutes, and ``make handoff`` wrote the package
of 34 files::

    SIGNOFF PASS plane_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS compositor: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PARTIAL plane_decoder-idle (not signed off): 5 passed; not run: ...
    SIGNOFF PARTIAL compositor-idle (not signed off): 5 passed; not run: ...
    own checks: failed:
    20 passed, 0 failed

``runs/release_1.2/`` keeps the package's file list, the sign-off verdicts and the own checks'
transcript with the digests of the layouts, the clock trunk, reserved M7 and hold breakdown
reports, and the sign-off lines of the run's log.

The idle configurations run only the lock, bench, placement, power and goal checks, so their
verdict is PARTIAL by design. Every check that they ran passed. The record check found 21 of 21
figures in the partition and 22 of 22 at the top within 2% of ``runs/signoff.csv``, and the DEF,
netlists and SPEF of both levels have the same SHA-256 digests as those of the record runs. The
partition's mutant 20 was proved equivalent by sign-off in this run (28 of 30), and was a survivor
in the record run of the same layout (27 of 30), as in release 1.1.

The own checks read 107 of 107 clock trunk nets in the partition and 192 of 192 at the top on their
layers, no shape in the 211 reserved M7 bands, equal port slacks from the hand-off constraints in
all eight cases, flat timing of +69.4 ps setup at SS and +10.1 ps hold at FF in both modes with
59.9 ps of skew and 438.1 ps of insertion at SS, SLVT 0.47% and 1.96%, channels of 11.556 um, 18
cycles of latency, and scan shift through 7,258 and 36,305 flops. The hold breakdown classified
every hold buffer, and the scan chain order walked every chain of both levels.

Targets of the release:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Bound
     - Release 1.2
   * - Partition utilization
     - 52.40% at most
     - 52.14%, met
   * - Links between gate groups
     - the groups less one: 26 (partition), 87 (top chain 4)
     - 26 and 87, met
   * - Top hold-repair area
     - 1.1's 358.8 um2 at most
     - 150.3 um2, met
   * - Power at the workload
     - 36.1 mW and 173.7 mW
     - 35.83 and 172.54 mW, met
   * - Idle power
     - 1.85 mW and 2.21 mW
     - 1.843 mW met, 2.245 mW missed
   * - Setup, sign-off
     - +40 ps partition, +25 ps top
     - +65.8 and +84.3 ps, met
   * - Setup, flat
     - +15 ps
     - +69.4 ps, met
   * - Hold at every corner in both modes
     - 0 ps
     - +10.6, +9.7 ps, +10.1 ps flat, met
   * - Shift at 100 MHz, SS and FF
     - met
     - met in sign-off and flat; every scan flop flushed
   * - Partition chains equal within one flop
     - 1 flop
     - 1,814 and 1,815 flops, met

The top's idle power rose from 2.20 to 2.245 mW. Its clock power in the idle window rose from
1.067 to 1.111 mW, and the rest moved by less than 0.01 mW. The top's placement changed with the
partition's new views and with signals kept off M7, and its tree came out longer (largest insertion
at SS 397.3 ps against 378.3 ps, 192 trunk nets against 152), which shows at workload as well
(clock tree 3.76 against 3.30 mW).

Results
-------

Power is sign-off's ``power_mw`` at TT over the locked workload, with the macro figures that
sign-off adds. Idle power is the same check over the cycles after the frame's last pixel, without
the macro figures. Setup and hold are sign-off's worst over SS, TT and FF in both modes, and flat
timing is the own check across both levels at SS (setup) and FF (hold). Hold buffers are the
instances named ``hold`` followed by a number, which only hold repair makes.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - Partition 1.1
     - Partition 1.2
     - Top 1.1
     - Top 1.2
   * - Hold buffers, all classes
     - 4,136
     - 742
     - 4,225
     - 2,029
   * - Placed cells
     - 32,992
     - 29,587
     - 32,973
     - 30,739
   * - Standard-cell area
     - 5,105.6 um2
     - 4,817.7 um2
     - 5,150.0 um2
     - 4,969.0 um2
   * - Utilization (cells, taps and macros over the core)
     - 53.06%
     - 52.14%
     -
     -
   * - Power at the workload, TT (bound)
     - 35.92 mW
     - 35.83 mW (36.1)
     - 172.78 mW
     - 172.54 mW (173.7)
   * - of it clock tree
     - 2.28 mW
     - 2.28 mW
     - 3.30 mW
     - 3.76 mW
   * - Idle power without macro figures (bound)
     - 1.84 mW
     - 1.843 mW (1.85)
     - 2.20 mW
     - 2.245 mW (2.21)
   * - Setup slack, sign-off (floor)
     - +78.6 ps
     - +65.8 ps (40)
     - +34.9 ps
     - +84.3 ps (25)
   * - Setup slack, flat at SS (floor)
     -
     -
     - +23.0 ps
     - +69.4 ps (15)
   * - Hold slack, sign-off, worst corner and mode
     - +8.3 ps
     - +10.6 ps
     - +7.7 ps
     - +9.7 ps
   * - Hold slack, flat at FF, functional and shift
     -
     -
     - +7.9 ps
     - +10.1 ps
   * - Register skew, largest insertion at SS
     - 22.3 ps, 212.9 ps
     - 22.2 ps, 213.2 ps
     - 23.1 ps, 378.3 ps
     - 24.2 ps, 397.3 ps
   * - Flat skew and insertion at SS (limits 100 and 600 ps)
     -
     -
     - 42.5 ps, 423.8 ps
     - 59.9 ps, 438.1 ps
   * - Static IR drop, worse rail (share)
     - 0.25%
     - 0.23% (1.0)
     - 1.01%
     - 0.94% (2.0)
   * - Chains, links between gate groups
     - 4 chains, 3,419
     - 4 chains, 26
     - chain 4: 2,267
     - chain 4: 87


Chains
------

Each partition chain holds each of its gate groups as one run. The top's chains 0 to 3 pass the
four partitions' chains of the same index, and the three joins between partitions are port paths.
The counts are from the own check ``scan-chain-order`` of the release run.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Chain
     - Flops
     - Gate groups, 1.1 and 1.2
     - Links between groups, 1.1
     - Links between groups, 1.2
   * - Partition 0
     - 1,814
     - 24, 13
     - 887
     - 12
   * - Partition 1
     - 1,815
     - 25, 12
     - 848
     - 11
   * - Partition 2
     - 1,814
     - 26, 1
     - 651
     - 0
   * - Partition 3
     - 1,815
     - 26, 4
     - 1,033
     - 3
   * - Top 0, through four partition chains 0
     - 7,256
     - 96, 52
     - 3,548
     - 48
   * - Top 1
     - 7,260
     - 100, 48
     - 3,392
     - 44
   * - Top 2
     - 7,256
     - 104, 4
     - 2,604
     - 0
   * - Top 3
     - 7,260
     - 104, 16
     - 4,132
     - 12
   * - Top 4, the top's ``clk`` flops
     - 6,972
     - 88, 88
     - 2,267
     - 87
   * - Top 5, the top's ``pclk`` flops
     - 301
     - 1, 1
     - 0
     - 0

The partition holds 27 gate groups, so the plan allows 26 links between groups over its four
chains, and the top's 88 ``clk`` groups allow 87 in chain 4. Both levels reach their bound exactly.
The top's chains 0 to 3 count four times the partition chain of their index and three joins each.
The chains' lengths are those of release 1.1.


Hold repair by class
--------------------

Each cell gives cells / area in um2 / repaired delay in ps / power in uW, from the hold breakdown
of the release run (record ``hold_breakdown`` for 1.0 and 1.1).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class
     - Partition 1.1
     - Partition 1.2
     - Top 1.1
     - Top 1.2
   * - 1, scan link inside one gate group
     - 312 / 24.2 / 5,488 / 9.5
     - 30 / 1.8 / 509 / 0.5
     - 199 / 14.6 / 3,208 / 23.2
     - 35 / 2.1 / 588 / 2.2
   * - 2, scan link between gate groups
     - 2,771 / 213.8 / 47,500 / 14.6
     - 21 / 1.2 / 365 / 0.0
     - 1,680 / 137.2 / 28,616 / 30.0
     - 54 / 3.2 / 899 / 0.3
   * - 3, bank or register-file input
     - 578 / 47.9 / 11,910 / 68.1
     - 422 / 29.2 / 14,749 / 39.9
     - 877 / 75.4 / 14,218 / 167.3
     - 343 / 29.8 / 14,414 / 98.7
   * - 4, port or partition pin
     - 440 / 44.3 / 7,279 / 36.4
     - 232 / 20.1 / 6,918 / 7.4
     - 1,312 / 119.0 / 20,024 / 247.9
     - 1,085 / 84.1 / 27,813 / 93.3
   * - 5, register-to-register
     - 35 / 2.6 / 484 / 1.5
     - 37 / 2.2 / 543 / 0.8
     - 157 / 12.6 / 2,367 / 2.8
     - 512 / 31.1 / 7,889 / 4.7
   * - All
     - 4,136 / 332.8 / 72,662 / 130.1
     - 742 / 54.4 / 23,083 / 48.6
     - 4,225 / 358.8 / 68,432 / 471.3
     - 2,029 / 150.3 / 51,604 / 199.2

Hold repair on links between groups fell with the links: from 2,771 buffers over 3,419 links to
21 over 26 in the partition, and from 1,680 over 2,267 links to 54 over 87 at the top. Classes 1
and 2 together fell from 3,083 to 51 buffers in the partition. The bank inputs (class 3) stay the
largest class in the partition, because the banks are still balanced like registers. Their count
fell from 578 to 422 because each hold buffer now gives more delay, while their repaired delay
rose from 11,910 to 14,749 ps. The cause of that rise was not traced. At the top the AXI inputs
and the partition outputs (class 4) lead. The core inputs are repaired 15 ps further than before,
so class 4's delay rose from 20,024 to 27,813 ps. Class 5 at the top rose from 157 to 512 buffers,
with the new placement and tree, and was not traced further.

The removed repair saves 81.4 uW in each partition and 272.1 uW at the top in the instance tables
of the workload run, 0.60 mW over the whole block with four partitions. Hold buffers carry little
switching, so that saving is small against the power bounds. The partition's total fell by
0.09 mW, and the top's own part rose by 0.14 mW, with its longer clock tree.

Attempts
--------

Each attempt was judged at the clock tree stage or on the final layout stage before sign-off.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Attempt, commit
     - Result
     - Kept
   * - Chains ordered by gate group, groups strictly by arrival, at 1619f06
     - Partition: 742 hold buffers, 52.14% utilization, +61.6 ps setup at the final layout stage.
       Top: chain 4 with 21.6 mm of links, 85 of them over 20 um.
     - yes for the partition
   * - Partition repair with a 5 ps setup margin and no area recovery, in the working tree before 1619f06
     - +30.8 ps setup after the tree and +35.5 ps at the final stage, 52.3% utilization, 1,118
       hold buffers; the setup floor of 40 ps would not have held
     - no
   * - Top hold margin of 20 ps, for flat hold, on e40d92e
     - 5,251 hold buffers inserted after the tree, 5,228 um2 of top cells against 4,968; hold
       repair area above release 1.1's
     - no
   * - Top core inputs repaired 15 ps beyond the margin, f5c5a6a
     - flat hold at FF from -1.9 to +10.3 ps, 4,994 um2 of top cells
     - yes
   * - Top chain order nearest first within 10 ps, on f5c5a6a
     - chain 4 from 21.6 to 16.2 mm of links; the clock trunk check still failed, 29 of 175 nets
     - yes
   * - Top hold repair without the hold buffers, on the same commit
     - 27 trunk nets still failed, 5,099 um2 of top cells; the hold buffers were not the cause
     - no
   * - Top signals on M2 to M6, a2cccf9
     - every one of 192 trunk nets on M6 and M7; top +88.4 ps setup at the final stage
     - yes
   * - Bank clocks 50 ps ahead of the registers by a sink latency, on a2cccf9, at two threads
     - banks at 139.0 ps against registers up to 204.1 ps at FF after the tree, 322 hold
       buffers against 464; but the tree's latency rose from 220.0-252.9 to 255.0-314.5 ps at
       SS, its wire from 16,869 to 19,320 um and the cells from 4,802 to 4,875 um2 after the tree
     - no
   * - Chain end moved with a shared repair buffer, a2cccf9
     - sign-off's equivalence check and gate-level bench failed at the top on
       ``u_output_stage.entry[4][23]`` (review row T8); fixed in ab52dac
     - fixed

The bank-clock attempt was made on the partition's clock tree stage only, with
``set_clock_latency -50`` on the eight bank clock pins and the tree builder's option that builds a
pin's latency as skew. It removed 142 hold buffers but added more area in the tree than they held,
and it clocks every register 35 to 60 ps later at SS, so the bank inputs stay repaired in release 1.2.
Its comparison with the kept flow is at the same stage but at two threads against eight, so the
figures differ by run as well as by the change.

Not done or open
----------------

- The top's idle power is 2.245 mW against the release bound of 2.21 mW (above). Bounding the
  top tree's latency was not tried.
- The bank and register-file inputs stay repaired for their 50 ps of hold. The sink-latency
  attempt above was not kept.
- Review row K13: the fall of ``scan_en`` before capture is timed in neither mode.
- The chain order takes the early arrivals at SS from the layout's estimate after the tree, and
  links between groups are not checked for direction after routing. Their hold repair is what the
  breakdown counts (class 2).
- CI's equivalence step checks the partition's clock tree stage. The top's chain order is checked
  for equivalence by sign-off only, as the fault of review row T8 showed.
- Release 1.1 was not rebuilt again in this session.
