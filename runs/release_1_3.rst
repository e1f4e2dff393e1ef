Release 1.3: spare cells, scan enable timing and the C13 ECO
============================================================

Release 1.3 is built in two steps. A new base of both levels keeps the RTL and bench of release
1.2 and changes the layout and the shift constraints:

- Spare-cell clusters at both levels: 16 in the partition and 14 at the top, two of them at the
  APB crossing (specification, section Spare cells). Each holds two inverters, NAND2, NOR2,
  AO21, OA21, AO22 (the mux, with an inverter), a buffer and an LVT flop, tied to the
  cluster's own TIELO.
- ``scan_en`` is timed in the shift mode against each clock it reaches (review row K13,
  specification, section Scan enable timing). The layout sessions give it budgets of their own,
  so that setup repair builds its tree, and it enters both levels beside the clock at the middle
  of the north edge.
- The top's port nets stay on their port buffers, after setup repair had left the crossing's
  request gate on ``rst_n`` in the first base.

The C13 fix then goes onto the top's routed base as a metal-only ECO on nine spares, with the
RTL and bench patches in ``eco/c13/`` and a sign-off configuration of its own
(``signoff/compositor_eco.toml``) with a ``[frozen]`` table on the base.

Runs
----

Two candidates of release 1.3 were built. The first, commit 4e8b6ce, missed the partition's
utilization bound. The second, commit 70a6be1, corrects the layout sessions' ``scan_en`` delays and
keeps the setup margin in hold repair (below, section Second candidate), which meets that bound and
brings a new miss at the top. The figures of this record are the second candidate's unless a row
names the first.

``release``
    A fresh clone of commit 4e8b6ce under the workspace with ``build/`` linked to a new, empty
    folder, and ``make signoff SIGNOFF_ARGS="--release -j 4" SIGNOFF_PARTITION_ARGS="--release
    -j 12" IDLE_CORES=1 THREADS=8``: synthesis and layout of both levels to GDS, the ECO on the
    top's routed base, ``signoff run --release`` on the partition, then on the top's base and on
    the top after the ECO side by side with the two idle configurations, and the project's own
    checks, then ``make handoff`` in the same clone. Three attempts; the third ran from 14:16 to
    15:35 UTC on 2026-12-22: ``SIGNOFF PASS plane_decoder: 29 passed``, ``SIGNOFF PASS compositor:
    30 passed``, ``SIGNOFF PASS compositor-eco: 31 passed``, both idle configurations 5 passed
    (1.870 and 2.095 mW), own checks 21 passed, 0 failed, ``make handoff`` exit 0
    (``runs/release_1.3/signoff_verdicts.txt``, ``own_checks.txt``, ``handoff_MANIFEST.txt``). The
    first attempt stopped when the build disk filled; the second was cut off by a machine
    replacement.

``record``
    In the working build of commit 0afabf3, whose layouts are those of commit 4e8b6ce:
    ``signoff run --record`` on the partition and on the top's two configurations. The figures
    were in ``runs/signoff.csv`` at commit 4e8b6ce.

``release_2``
    The same commands in a fresh clone of commit 70a6be1 with an empty build folder, from 18:41 to
    19:54 UTC on 2026-12-22 (``runs/release_1.3/70a6be1_signoff_verdicts.txt``,
    ``70a6be1_own_checks.txt``, ``70a6be1_handoff_MANIFEST.txt``,
    ``70a6be1_compositor_eco_checks_excerpt.txt``): ``SIGNOFF PASS plane_decoder: 29 passed``;
    ``SIGNOFF FAIL compositor: 29 passed; failed: record`` and ``SIGNOFF FAIL compositor-eco: 30
    passed; failed: record``, in both on the wire length alone (350,570 um against the 359,140 um
    recorded for the first candidate, outside the 2% that the check allows); both idle
    configurations 5 passed (1.864 and 2.477 mW); own checks 20 passed, 1 failed
    (``clock-trunks-compositor``); ``make handoff`` exit 0. The layouts of the working build
    matched the clean clone's (partition DEF 9cfd8c52..., top after the ECO 4ea85c03...).

``record_2``
    ``signoff run --record -j 4`` on the top's base and ECO configurations in the ``release_2``
    clone, on its layouts, side by side, from 20:13 to 21:15 UTC: ``SIGNOFF PASS compositor: 29
    passed`` and ``SIGNOFF PASS compositor-eco: 30 passed`` (record not applicable), with the same
    figures as ``release_2``. Their figures are in ``runs/signoff.csv`` from commit 8ebe769.

``release_3``
    The clean release run again, at commit 8ebe769, whose layouts and scripts are those of
    70a6be1 and whose recorded figures are the second candidate's, from 21:16 to 22:37 UTC on
    2026-12-22 (``runs/release_1.3/8ebe769_signoff_verdicts.txt``,
    ``8ebe769_compositor_eco_checks_excerpt.txt``): ``SIGNOFF PASS plane_decoder: 29 passed``,
    ``SIGNOFF PASS compositor: 30 passed``, ``SIGNOFF PASS compositor-eco: 31 passed`` (frozen 17
    of 17, record 22 of 22), both idle configurations 5 passed (1.864 and 2.477 mW), own checks 20
    passed and 1 failed (``clock-trunks-compositor``, as in ``release_2``), and ``make handoff``
    exit 0, with a package that lists the same files as ``release_2``'s. The layouts' digests
    equal ``release_2``'s, so every figure of ``release_2`` stands for this run too.

``c13``
    ``make eco-bench-base`` and ``make eco-bench`` at commit 0afabf3: the patched bench's
    ``core_reset`` run on the release 1.2 RTL, and all twelve patched runs on the patched RTL
    (``runs/release_1.3/c13_test_first_frozen_rtl.txt``, ``c13_patched_rtl.txt``). RTL, bench and
    patches did not change after that commit. The ECO netlist's run is sign-off's gate simulation,
    which passed in both release runs.

``attempts``
    Layouts of the working tree in the project's build folder or in scratch folders at
    ``THREADS=8`` (one at 4), judged with flat timing in shift and the final layout stage's
    figures, or with a partition sign-off run. They are listed under Attempts.

Targets of the release
----------------------

Every target of the issue was read against the figures of ``release_2`` and ``release_3`` below.
Met: ``SIGNOFF PASS`` with ``--release`` at the partition, the top's base and the top after the ECO
in ``release_3``, both die-area goals, the power goals, the 2.5% drift bound on workload
power at both levels and on idle power in the partition, the spares' power, the partition's
utilization (52.39%), the setup floors (+49.8, +50.4 and +43.2 ps flat), hold in both modes with
``scan_en`` (flat), flat skew and insertion, SLVT, the reserved M7 tracks, chain links and chain
balance, the flush of every scan flop, bank read to pixel and ``bench_pixels_per_kcycle``, the
mutant and coverage bars, and the ECO's frozen figures.

Missed:

- The top's idle power is 2.477 mW against the drift bound of 2.301 mW (release 1.2: 2.245 mW,
  +10.3%). The goal of 4.0 mW passes.
- The own clock trunk check of the top: 1 of 221 trunk nets, ``clknet_6_1_0_clk``, has a stub of
  1.01 um below M6 over its allowance.

Both come from the top's clock tree, which came out larger on the second candidate's placement
(section Second candidate).

Results
-------

Power is sign-off's ``power_mw`` at TT over the locked workload, with the macro figures that
sign-off adds. Idle power is the same check over the cycles after the frame's last pixel, without
the macro figures. Setup and hold are sign-off's worst over SS, TT and FF in both modes, and flat
timing is the own check across both levels at SS (setup) and FF (hold). Hold buffers are the
instances named ``hold`` followed by a number, which only hold repair makes. The partition has no
ECO, so its released layout is its base. The 1.3 columns are run ``release_2`` (commit 70a6be1);
the first candidate's figures follow the table where they differ.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 16 16 16

   * - Figure
     - Partition 1.2
     - Partition 1.3
     - Top 1.2
     - Top 1.3 base
     - Top 1.3 after the ECO
   * - Spare cells, by kind (each)
     - none
     - 16 clusters: 32 INVx1, 16 each of NAND2x1, NOR2x1, AO21x1, OA21x2, AO22x1, BUFx2, DFFHQNx1 and TIELOx1
     - none
     - 14 clusters, the same mix
     - the same, 9 of them used
   * - Spare cells, area
     -
     - 160 cells, 15.86 um2
     -
     - 140 cells, 13.88 um2
     - 140 cells, 13.88 um2
   * - Placed cells
     - 29,587
     - 30,833
     - 30,739
     - 30,075
     - 30,075
   * - Standard-cell area
     - 4,817.7 um2
     - 4,897.5 um2
     - 4,969.0 um2
     - 4,964.6 um2
     - 4,964.6 um2
   * - Utilization (cells, taps and macros over the core; bound)
     - 52.14%
     - 52.39% (52.40)
     -
     -
     -
   * - Hold buffers
     - 742
     - 397
     - 2,029
     - 1,659
     - 1,659
   * - Power at the workload, TT (bound)
     - 35.83 mW
     - 35.68 mW (36.7)
     - 172.54 mW
     - 171.99 mW
     - 171.99 mW (176.9)
   * - of it clock tree
     - 2.28 mW
     - 2.08 mW
     - 3.76 mW
     - 3.84 mW
     - 3.84 mW
   * - Idle power without macro figures (bound)
     - 1.843 mW
     - 1.864 mW (1.889)
     - 2.245 mW
     - not run
     - 2.477 mW (2.301, missed; 1.1: 2.21)
   * - Setup slack, sign-off (floor)
     - +65.8 ps
     - +49.8 ps (40)
     - +84.3 ps
     - +50.4 ps (25)
     - +50.4 ps (25)
   * - Setup slack, flat at SS (floor)
     -
     -
     - +69.4 ps
     -
     - +43.2 ps (15)
   * - Hold slack, sign-off, worst corner and mode
     - +10.6 ps
     - +8.7 ps
     - +9.7 ps
     - +9.3 ps
     - +9.3 ps
   * - Hold slack, flat at FF, functional and shift
     -
     -
     - +10.1 ps
     -
     - +9.7 ps
   * - ``scan_en`` worst path, sign-off shift at SS
     - untimed
     - inside the shift worst of +4.87 ns at SS (4.5 ns budget)
     - untimed
     - inside the shift worst of +180.0 ps at SS
     - inside the shift worst of +180.0 ps at SS
   * - ``scan_en`` worst path, flat in shift (setup at SS, hold at FF)
     -
     -
     - untimed
     -
     - +191.2 ps, +24.1 ps
   * - Register skew, largest insertion at SS (sign-off)
     - 22.2 ps, 213.2 ps
     - 25.5 ps, 239.7 ps
     - 24.2 ps, 397.3 ps
     - 28.0 ps, 410.3 ps
     - 28.0 ps, 410.3 ps
   * - Flat skew and insertion at SS (limits 100 and 600 ps)
     -
     -
     - 59.9 ps, 438.1 ps
     -
     - 53.8 ps, 454.5 ps
   * - Static IR drop, worse rail (share)
     - 0.23%
     - 0.27% (1.0)
     - 0.94%
     - 0.94%
     - 0.94% (2.0)
   * - Chains, links between gate groups (bound)
     - 4 chains, 26
     - 4 chains, 26 (26); 1,814 or 1,815 flops each
     - chain 4: 87
     - 
     - chain 4: 87 (87)
   * - Scan flops on a chain, flushed by the shift check
     - 7,258
     - 7,258 of 7,258; 16 spare flops set aside
     - 36,305
     -
     - 36,305 of 36,305; 78 spare flops set aside
   * - SLVT share (own check; bound 25%)
     -
     - 7.93%
     -
     -
     - 3.63%
   * - Mutants caught, all and control; coverage, lines and branches
     -
     - 93.3%, 100%; 100%, 99.05%
     -
     - 86.7%, 90%; 100%, 98.49%
     - 86.7%, 90%; 100%, 98.49% (patched RTL)

The first candidate (4e8b6ce) gave in the partition 30,873 cells, 4,915.4 um2, 52.45%, 376 hold
buffers, 35.73 mW, idle 1.870 mW, setup +48.3 ps and hold +9.6 ps, and at the top 31,427 cells,
5,028.8 um2, 2,893 hold buffers, 171.56 mW (clock tree 3.26 mW), idle 2.095 mW, setup +37.9 ps,
flat setup +27.6 ps, flat ``scan_en`` +28.8 ps setup and +47.8 ps hold, flat skew 48.4 ps and
insertion 450.2 ps, IR drop 0.96%.

The drift of the workload power against release 1.2 is -0.4% in the partition and -0.3% at the
top, inside the 2.5% bound. In the partition the clock tree fell by 0.20 mW and the rest rose by
0.05 mW. At the top the four partitions account for 0.60 mW of the 0.55 mW fall, the top's clock
tree rose by 0.08 mW and the rest fell by 0.03 mW. Idle power rose by 1.1% in the partition and by
10.3% at the top: the top's clock power in the idle window is 1.335 mW against 1.111 mW in release
1.2 (+0.224 mW), and the rest moved by 0.008 mW. The spares add 0.048 uW per partition and 0.042
uW at the top, all leakage, from sign-off's instance tables of the workload run. The power groups
of release 1.2 other than the clock tree were not kept, so the rest is not split further.

Second candidate
----------------

Two faults of the layout flow were found while the first candidate's utilization miss was traced.

- **Stale ``scan_en`` delays.** A layout session reads the constraints once before it knows the
  clock tree, when the port delays count from the ideal clock edge, and again after the tree.
  Reading them again keeps the delays that the first read set, and the session added its
  ``scan_en`` delays to them with ``-add_delay``. The minimum delay of the first read, 0 from the
  ideal edge, stayed the worst, so every scan-enable pin showed a hold miss of about -199 ps
  (``u_feed_fifo.data_q[97]``, at the clock tree stage) that did not exist: the same pin meets
  hold by +21.6 to +22.8 ps once the first clock's delays replace the earlier ones (a test in the layout
  tool on the first candidate's clock tree stage, with the stale delays set before and with several
  orders of the commands). Hold repair padded the partition's ``scan_en`` tree against the false
  miss and gave up, and at the top it padded the tree in front of the partitions. The fix (commit
  374c692) sets the first clock's delays without ``-add_delay``, so they replace the stale ones,
  and adds only a further clock's.
- **Hold repair took the setup margin.** With the false misses gone, the routed hold repair ran in
  full and padded ``feed_data[8]`` to ``u_feed_fifo.data_q[8]`` with a third hold buffer, which took
  that path to +34.5 ps in the layout and +31.2 ps in the partition's sign-off, under the +40 ps
  floor (a partition sign-off run of the working tree, SIGNOFF PASS with setup +31.2 ps). Hold
  repair now keeps the level's setup margin (commit 443a9c9); the partition's sign-off then gave
  +49.8 ps.

The top's base changed with both, so the change description was written again from the new
routed base by ``eco/c13/make_changes.py`` (commit 70a6be1). The nine spares are the same, with
three of them in other roles (table below).

On the new top, the clock tree builder made 599 buffers for ``clk`` against 339 on the first
candidate's placement (490 leaf buffers against 280, largest slew at a register 38.4 ps against
56.9 ps), for the same 6,988 sinks. The part that runs in the idle window, from the root to the
312 free-running flops, 58 clock gates and the four partitions, has 137 buffers against 77: the
partitions are reached at depth 3 and the free-running flops at depths 11 to 13, with 90 buffers
of fanout one or two between them that balance the flops against the partitions' insertion. This
is what raises the idle clock power to 1.335 mW, and the tree's 221 trunk nets, against 123,
include the one that misses the trunk check. Read from the routed netlists, the new free-running
tree serves 19 clock gates through a leaf buffer of their own (first candidate: 3) and has 57
buffers with a single buffer behind them (first candidate: 20): each gate is balanced against the
depth of its own gated branch, and the gated branches came out with 216 leaf buffers of fewer than
ten sinks (first candidate: 41), so the gates asked for more different latencies. The synthesized top differs from the first
candidate's by 151 cells, since it reads the partition's new timing views, and its placement with
it; no setting of the tree builder changed. One probe was run: the clock tree stage alone on the second candidate's
placement at 2 threads, once as the flow has it and once with a slew bound of 70 ps at the
registers (``-max_sink_slew``), which would let the leaf clusters fill as on the first
candidate's tree. Both gave the same tree (599 buffers, 490 leaf buffers), so the slew aim is not
what splits the clusters, and the bound was not kept. No fix was found in this session. The next runs would
make the gated branches' depths even (fuller leaf clusters behind the gates), each judged at the
clock tree stage on the free-running tree's buffers, idle clock power and trunk nets before
routing.

ECO
---

The change description ``eco/c13/changes.txt`` was written by ``eco/c13/make_changes.py`` from
the routed base, which finds every net that the fix needs by its function (the flops give only
QN, so the fix is built on the polarities that the netlist offers). It uses nine spares of the
two APB clusters. On the second candidate's base:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Spare
     - Use
   * - ``spare_apb0_inv0``
     - ``test_mode`` from the APB reset bypass's inverter output (first candidate:
       ``spare_apb1_inv0``)
   * - ``spare_apb0_nor2``, ``spare_apb0_ao22`` (as AO21)
     - the core side's request, taken into reset by an APB phase seen in test mode (first
       candidate: ``spare_apb0_ao21``)
   * - ``spare_apb1_ao22``
     - the core side seen not ready in test mode
   * - ``spare_apb0_ao21``
     - ``pclk_in_reset``'s next state: a phase started on it while no clear is held (first
       candidate: ``spare_apb0_ao22`` as AO21)
   * - ``spare_apb1_ao21``
     - ``pclk_cleared``'s next state: the clear held until the core side is seen ready
   * - ``spare_apb0_oa21``
     - the APB side's core-ready flag, low while a test-mode clear is held
   * - ``spare_apb1_nor2``, ``spare_apb1_inv1``
     - the APB slave's crossing reset, raised when the core side is seen not ready

The ECO stage's own comparison of the routed base and the layout after the ECO
(``scripts/eco_compare.py``, in the working build of commit 70a6be1): cells added 0, removed 0,
resized 0, moved 0; 22 nets touched and 22 rerouted; layers changed M1 to M4 and V1 to V3, M5 to
M9 unchanged. Sign-off's ``[frozen]`` check passed 17 of 17 items in both release runs and read the
same: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 22.

Scan enable
-----------

``scan_en`` is budgeted at 4.5 ns from the partition's clock and at 10 ps from the mean arrival of
``clk`` and of ``pclk`` at the top's registers. The worst paths of run ``release_2``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Where
     - Worst ``scan_en`` path
   * - Partition, sign-off shift
     - inside the shift mode's worst setup slack of +4.87 ns at SS; hold +8.7 ps at FF, the worst
       of the mode
   * - Top after the ECO, sign-off shift
     - inside the shift mode's worst setup slack of +180.0 ps at SS and hold of +9.3 ps at FF;
       the path was not copied
   * - Flat, both levels, shift (own check)
     - setup +191.2 ps at SS, from the ``clk`` budget to ``u_request_fifo.entry[3][9]`` (``pclk``);
       hold +24.1 ps at FF (first candidate: +28.8 and +47.8 ps)

In flat timing at SS the path from the ``pclk`` budget into a partition is bound at 909 ps without
the capture clock's latency. The worst, to ``u_plane2/u_residual_unpacker.slots[3][60]``, starts at
173.2 ps (mean ``pclk`` arrival and the budget), reaches the partition's pin at 508.3 ps through the
top's tree (335 ps) and the scan enable at 673.3 ps through the partition's tree (165 ps), against
40.1 ps of setup: +195.6 ps. On the first candidate the top's part was 497 ps, of which about 260
ps was hold delay; most of that answered the false hold misses of the stale delays (section Second
candidate), and the top's hold buffers fell from 2,893 to 1,659.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Attempt
     - Result
     - Kept
   * - Spares only, ``scan_en`` untimed in the layout, at c0615fb
     - partition 4,812 um2 of cells, 52.1% at the final layout stage; top setup +42.96 ps at the
       final stage
     - the spares
   * - ``scan_en`` budgets in the layout (partition 600 ps from its clock, top 50 ps against both
       clocks), ``scan_en`` moved to the top's north edge beside the clock
     - partition 4,922 um2 (52.5%), flat ``scan_en`` setup at SS -11.1 ps with a 50 ps budget at
       the port: 428 ps of the path in the top, about 150 ps of it hold delay at the port, and
       227 ps in the partition from its pin at the north-west corner
     - the budgets and the top's pin
   * - The partition's ``scan_en`` pin moved beside its clock at the middle of its north edge,
       its budget 550 ps
     - partition 4,915 um2 (52.45%), its part of the path 169 ps; flat -16.3 ps with a 50 ps
       budget, +23.7 ps with 10 ps
     - yes, with a port budget of 10 ps
   * - Partition area recovery at a setup margin of 38 ps instead of 45, in a scratch build at 4
       threads
     - the same 4,915 um2 and +47.8 ps at the final stage; the ``scan_en`` tree's cells are not
       recovered
     - no
   * - Layout sessions' ``scan_en`` delays replacing the stale ones (374c692), partition only,
       in the working build at 8 threads
     - partition 4,897 um2 (52.39%), hold repair of the clock tree stage ends at +10.0 ps instead
       of -199.6 ps; partition sign-off SIGNOFF PASS but setup +31.2 ps, under the 40 ps floor
     - yes
   * - Hold repair keeping the setup margin (443a9c9), partition only
     - partition 4,897.5 um2 (52.39%), sign-off setup +49.8 ps, hold +8.7 ps, 35.68 mW, SIGNOFF
       PASS
     - yes; then the top and the release run ``release_2``
   * - First C13 fix, with the core side's sighting of the last APB phase kept until the request
       FIFO filled
     - review rows F1 and F2: a write survived a core-side reset, and with ``clk`` slower than half
       of ``pclk`` the two sides took turns in reset for good
     - no, replaced at 1b73a9e
   * - Top port nets left to repair
     - sign-off's electrical check failed on ``rst_n`` (a gate on the port) after setup repair;
       dont_touch port nets at bfed591 passed it
     - fixed

Not done or open
----------------

- The top's idle power, 2.477 mW against the drift bound of 2.301 mW, and one clock trunk net of
  the top with a stub below M6 (section Second candidate). Release 1.3 is therefore not signed
  off, and release 1.2 stays the signed-off release.
- The top's sign-off runs of ``release_2`` failed their record check on the wire length, which was
  recorded for the first candidate; run ``record_2`` recorded the second candidate's figures, and
  in run ``release_3`` all three configurations passed.
- The first candidate's utilization miss (52.45%) is closed by the second candidate (52.39%). The
  ``scan_en`` tree built once for fanout, which a study of the first candidate proposed, was not
  tried: correcting the delays was enough.
- Review row F5 (functional mode, release 1.2 RTL): two reset pulses within one crossing handshake
  can lose an APB access. Not fixed, since the ECO must leave the functional mode unchanged.
- Review row F8: the in-flight and clock-ratio cases of the C13 fix ran only in directed and random
  benches outside the repository. The bench's ``core_reset`` run stops in Verilator at clock
  periods of 6 and 10 ns.
- Review row F9: two test-mode pulses within 200 ns can leave the crossing in reset.
- The top's hold repair still makes 1,659 buffers (release 1.2: 2,029), 804 of them in class 4
  (port or partition pin) by the hold breakdown of ``release_2``.
- The power groups of release 1.2 other than the clock tree were not kept, so the drift is split
  into the clock tree and the rest only.
- Release 1.2 was not rebuilt in this session.
