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

``release``
    A fresh clone of commit 4e8b6ce under the workspace with ``build/`` linked to a new, empty
    folder, and ``make signoff SIGNOFF_ARGS="--release -j 4" SIGNOFF_PARTITION_ARGS="--release
    -j 12" IDLE_CORES=1 THREADS=8``: synthesis and layout of both levels to GDS, the ECO on the
    top's routed base, ``signoff run --release`` on the partition, then on the top's base and on
    the top after the ECO side by side with the two idle configurations, and the project's own
    checks, then ``make handoff`` in the same clone. See below for its state.

``record``
    In the working build of commit 0afabf3, whose layouts are those of the release commit:
    ``signoff run --record`` on the partition (full run, SIGNOFF PASS, 28 passed), and on the
    top's base and ECO configurations with the bench, size, placement, exception, constraint,
    slack, power and routing checks. The first top runs had no passing partition report to add
    its power from, so their power was recorded again with ``--only power`` once the partition's
    full run had passed. The figures are in ``runs/signoff.csv`` at commit 4e8b6ce.

``c13``
    ``make eco-bench-base`` and ``make eco-bench`` at commit 0afabf3: the patched bench's
    ``core_reset`` run on the release 1.2 RTL, and all twelve patched runs on the patched RTL
    (``runs/release_1.3/c13_test_first_frozen_rtl.txt``, ``c13_patched_rtl.txt``). The ECO
    netlist's run is sign-off's gate simulation in the release run.

``attempts``
    Layouts of the working tree in the project's build folder or in scratch folders at
    ``THREADS=8`` (one at 4), judged with flat timing in shift and the final layout stage's
    figures. They are listed under Attempts.

State of the ``release`` run
    Three attempts at a fresh clone of commit 4e8b6ce. The first stopped when the build disk
    filled; the second was cut off by a machine replacement during the top's DRC. The third ran
    from 14:16 to 15:35 UTC on 2026-12-22: ``SIGNOFF PASS plane_decoder: 29 passed``, ``SIGNOFF
    PASS compositor: 30 passed``, ``SIGNOFF PASS compositor-eco: 31 passed``, both idle
    configurations 5 passed (1.870 and 2.095 mW without macro figures), own checks 21 passed, 0
    failed, and ``make handoff`` exit 0 (``runs/release_1.3/signoff_verdicts.txt``,
    ``own_checks.txt``, ``handoff_MANIFEST.txt``). The run gave the same figures as the
    record runs wherever both report one.

Targets of the release
----------------------

Every target of the issue was read against the figures below. Met on the record runs: every
sign-off check that the record runs made, both die-area goals, the power goals and the 2.5% drift
bounds, the spares' power, the setup floors (+48.3, +37.9 and +27.6 ps flat), hold in both modes
with ``scan_en`` (flat), flat skew and insertion, SLVT, clock trunks and the reserved M7 tracks,
chain links and chain balance, the flush of every scan flop, bank read to pixel and
``bench_pixels_per_kcycle``, the partition's mutant and coverage bars, and the ECO's frozen
figures from its own comparison. Missed: the partition's utilization, 52.45% against 52.40%.  The clean
release run passed every sign-off check and own check.

Results
-------

Power is sign-off's ``power_mw`` at TT over the locked workload, with the macro figures that
sign-off adds. Idle power is the same check over the cycles after the frame's last pixel, without
the macro figures. Setup and hold are sign-off's worst over SS, TT and FF in both modes, and flat
timing is the own check across both levels at SS (setup) and FF (hold). Hold buffers are the
instances named ``hold`` followed by a number, which only hold repair makes. The partition has no
ECO, so its released layout is its base.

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
     - 30,873
     - 30,739
     - 31,427
     - 31,427
   * - Standard-cell area
     - 4,817.7 um2
     - 4,915.4 um2
     - 4,969.0 um2
     - 5,028.8 um2
     - 5,028.8 um2
   * - Utilization (cells, taps and macros over the core; bound)
     - 52.14%
     - 52.45% (52.40, missed)
     -
     -
     -
   * - Hold buffers
     - 742
     - 376
     - 2,029
     - 2,893
     - 2,893
   * - Power at the workload, TT (bound)
     - 35.83 mW
     - 35.73 mW (36.7)
     - 172.54 mW
     - 171.56 mW
     - 171.56 mW (176.9)
   * - of it clock tree
     - 2.28 mW
     - 2.11 mW
     - 3.76 mW
     - 3.26 mW
     - 3.26 mW
   * - Idle power without macro figures (bound)
     - 1.843 mW
     - 1.870 mW (1.889)
     - 2.245 mW
     - not run
     - 2.095 mW (2.301; 1.1: 2.21)
   * - Setup slack, sign-off (floor)
     - +65.8 ps
     - +48.3 ps (40)
     - +84.3 ps
     - +37.9 ps (25)
     - +37.9 ps (25)
   * - Setup slack, flat at SS (floor)
     -
     -
     - +69.4 ps
     - +23.7 ps in shift (own run on the base)
     - +27.6 ps (15)
   * - Hold slack, sign-off, worst corner and mode
     - +10.6 ps
     - +9.6 ps
     - +9.7 ps
     - +9.6 ps
     - +9.6 ps
   * - Hold slack, flat at FF, functional and shift
     -
     -
     - +10.1 ps
     -
     - +9.8 ps
   * - ``scan_en`` worst path, sign-off shift at SS
     - untimed
     - inside the shift worst of +4.90 ns at SS (4.5 ns budget)
     - untimed
     - passed in the release run; figure not copied
     - passed in the release run; figure not copied
   * - ``scan_en`` worst path, flat in shift (setup at SS, hold at FF)
     -
     -
     - untimed
     -
     - +28.8 ps, +47.8 ps
   * - Register skew, largest insertion at SS (sign-off)
     - 22.2 ps, 213.2 ps
     - 24.5 ps, 239.5 ps
     - 24.2 ps, 397.3 ps
     - passed in the release run; figure not copied
     - passed in the release run; figure not copied
   * - Flat skew and insertion at SS (limits 100 and 600 ps)
     -
     -
     - 59.9 ps, 438.1 ps
     -
     - 48.4 ps, 450.2 ps
   * - Static IR drop, worse rail (share)
     - 0.23%
     - 0.27% (1.0)
     - 0.94%
     - 0.96%
     - 0.96% (2.0)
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

The drift of the workload power against release 1.2 is -0.3% in the partition and -0.6% at the
top, inside the 2.5% bound. In the partition the clock tree fell by 0.17 mW and the rest rose by
0.07 mW. At the top the four partitions account for 0.43 mW of the 0.98 mW fall, the top's clock
tree for 0.50 mW and the rest for 0.05 mW. The spares add 0.048 uW per partition and 0.042 uW at the
top, all leakage, from sign-off's instance tables of the workload run. The power groups of release
1.2 other than the clock tree were not kept, so the rest is not split further.

ECO
---

The change description ``eco/c13/changes.txt`` was written by ``eco/c13/make_changes.py`` from
the routed base, which finds every net that the fix needs by its function (the flops give only
QN, so the fix is built on the polarities that the netlist offers). It uses nine spares of the
two APB clusters:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Spare
     - Use
   * - ``spare_apb1_inv0``
     - ``test_mode`` from the APB reset bypass's inverter output
   * - ``spare_apb0_nor2``, ``spare_apb0_ao21``
     - the core side's request, taken into reset by an APB phase seen in test mode
   * - ``spare_apb1_ao22``
     - the core side seen not ready in test mode
   * - ``spare_apb0_ao22`` (as AO21)
     - ``pclk_in_reset``'s next state: a phase started on it while no clear is held
   * - ``spare_apb1_ao21``
     - ``pclk_cleared``'s next state: the clear held until the core side is seen ready
   * - ``spare_apb0_oa21``
     - the APB side's core-ready flag, low while a test-mode clear is held
   * - ``spare_apb1_nor2``, ``spare_apb1_inv1``
     - the APB slave's crossing reset, raised when the core side is seen not ready

The ECO stage's own comparison of the routed base and the layout after the ECO (record
``compositor_eco_c13``, ``scripts/eco_compare.py``): cells added 0, removed 0, resized 0, moved 0;
22 nets touched and 22 rerouted; layers changed M1 to M4 and V1 to V3, M5 to M9 unchanged. Sign-off's ``[frozen]`` check in the release run passed 17 of
17 items and read the same: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
nets_rerouted 22.

Scan enable
-----------

``scan_en`` is budgeted at 4.5 ns from the partition's clock and at 10 ps from the mean arrival of
``clk`` and of ``pclk`` at the top's registers. The worst paths of the release run:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Where
     - Worst ``scan_en`` path
   * - Partition, sign-off shift
     - setup at least +4.90 ns at SS, the shift mode's worst slack, whose listed paths start at ``rst_n``; hold +9.6 ps at FF, the worst of the mode
   * - Top after the ECO, sign-off shift
     - met in the release run (slack and corners checks passed); path not copied
   * - Flat, both levels, shift (own check)
     - setup +28.8 ps at SS (base +23.7 ps), hold +47.8 ps at FF, own flat check on the layout after the ECO

In flat timing at SS the path from the ``pclk`` budget into a partition is bound at 909 ps without
the capture clock's latency. On the base it ran 213.3 ps (mean ``pclk`` arrival and the budget)
to the port, 497 ps through the top's tree, of which about 260 ps is hold delay that the
partitions' ``scan_en`` hold arcs ask for at FF, and 169 ps through the partition's tree, against
46.2 ps of setup at the scan enable. Flat timing finds 47.8 ps of ``scan_en`` hold to spare at FF,
so part of that hold delay answers pessimism in the partition's view, which was not reduced.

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

- The partition's utilization is 52.45% against the release bound of 52.40%. A study on a scratch
  build of 4e8b6ce (not kept, no change committed) traced the partition's ``scan_en`` tree at 1,992
  cells and 163.4 um2, built by setup repair (1,316 buffers, 2,079 upsized cells) and padded by
  hold repair, which reads a hold miss of about -195 ps at every scan-enable pin from a hold-side
  input delay that lacks the clock latency. A tree built once for fanout, with that delay
  corrected, is the likely recovery; it was not run. The spares take 15.9
  um2 (0.05 points) and the ``scan_en`` tree about 80 um2 more (above).
- Review row F5 (functional mode, release 1.2 RTL): two reset pulses within one crossing handshake
  can lose an APB access. Not fixed, since the ECO must leave the functional mode unchanged.
- Review row F8: the in-flight and clock-ratio cases of the C13 fix ran only in directed and random
  benches outside the repository. The bench's ``core_reset`` run stops in Verilator at clock
  periods of 6 and 10 ns.
- Review row F9: two test-mode pulses within 200 ns can leave the crossing in reset.
- The top's hold repair grew to 2,893 buffers, most of them on the ``scan_en`` tree for the
  partitions' ``scan_en`` hold arcs, which flat timing reads 47.8 ps pessimistic at FF.
- The power groups of release 1.2 other than the clock tree were not kept, so the drift is split
  into the clock tree and the rest only.
- Release 1.2 was not rebuilt in this session.
