Hold repair by cause in releases 1.0, 1.1 and 1.2
=================================================

Release 1.1 gated the clocks of the line banks, the return buffer, the idle pipe and the wide
registers. The routed partition then held 4,136 hold buffers against 1,156 in release 1.0, and the
top 4,225 against 4,867. This record sorts every hold buffer of both releases by the path that it
repairs, so that the next release can aim at the largest cause.

Runs
----

``layouts``
    Release 1.1: the build of the release run of commit 2c0d3ae. Release 1.0: a rebuild of commit
    786ef1e. For both, the DEF, netlist and SPEF of each level have the SHA-256 digests of the
    release transcripts (``runs/release_1.0/own_checks.txt``, ``runs/release_1.1/own_checks.txt``).
    Each build also holds the power instance tables of a sign-off run on those layouts (TT, with the
    workload's activity). The breakdown checks that every hold buffer of the netlist is in the table
    with the same master, and both tables passed.

``breakdown``
    At the working checkout on top of commit 6c8a0f0, ``make hold-breakdown ROUTED=<build>
    BUILD=<scratch folder> LAYOUT_COMMIT=<commit> OWN_THREADS=4``, once for each release. It measures
    each hold buffer's delay in the layout tool (``scripts/hold_delays.tcl``) and then runs
    ``scripts/hold_breakdown.py`` on both routed netlists. Both runs ended with ``hold breakdown:
    PASS: every hold buffer classified`` and left ``hold_breakdown_<level>.txt`` and ``.tsv`` in the
    scratch build's ``reports`` folder.

``negative``
    ``make negative-hold-breakdown`` on the release 1.1 build. The breakdown failed, as it must, on
    each of three damaged copies of the partition's netlist::

      hold breakdown: FAIL: .../unparsed.v line 126002: cannot parse: .SI _07021_));
      hold breakdown: FAIL: .../unknown.v line 130133: no LEF for master BUFx2_ASAP7_75t_Q of instance hold2954, so its pin directions are unknown
      hold breakdown: FAIL: plane_decoder: hold buffer hold999999 fits no class: it reaches no endpoint

Classes
-------

A flop's gate group is the first clock gate whose ``GCLK`` output is met when you walk back from
its ``CLK`` pin through buffers and inverters. Where the walk reaches a clock port first, the group
is the free branch of that clock (``free clk``, ``free pclk``).

Each hold buffer is traced forward through buffers, inverters and combinational cells to its
endpoints (flop ``D`` or ``SI`` pins, macro inputs, output ports, partition inputs) and backward to
its startpoints (flop outputs, macro outputs, input ports, partition outputs). The case analysis of
the functional and the shift constraints is applied in turn and the two cones are joined. A
constant net is therefore no startpoint, a pin that cannot change its cell's output is not passed
(the reset pin behind the test-mode bypass, for example), and a scan flop's ``D`` pin counts in the
functional mode only and its ``SI`` pin in shift only.

=====  ==========================================  ============================================
Class  Name                                        The cone holds
=====  ==========================================  ============================================
1      scan link inside one gate group             an ``SI`` endpoint and flop startpoints, all
                                                   in one group
2      scan link between gate groups               as 1, with more than one group (a gated and
                                                   a free branch included)
3      bank or register-file input                 a macro input among the endpoints
4      port or partition pin                       an input port or partition output among the
                                                   startpoints, or an output port or partition
                                                   input among the endpoints
5      register-to-register functional path        a ``D`` endpoint with flop or macro
                                                   startpoints
=====  ==========================================  ============================================

Where a cone fits several classes, the first of 4, 3, 1 or 2, and 5 is taken, and the buffer is
counted as decided by precedence. A clock gate's ``ENA`` pin belongs to no class. A cone that
reaches one besides a class counts as decided by precedence, and a buffer that fits no class stops
the script. No buffer of either release fell outside classes 1 to 5, so there is no sixth class.

Repaired delay is the sum of the buffers' own delays from ``A`` to ``Y``, the mean of the rising and
falling arcs in the min analysis at FF, on the routed database with its SPEF. Wire delay is not
included. Power is the sum of the buffers' total power in sign-off's instance table.

Results
-------

Each cell gives cells / area in um2 / repaired delay in ps / power in uW. The release 1.2 column
comes from the own check ``hold-breakdown`` of the release 1.2 run at commit e390c75 (record
``release_1_2``), which wrote the reports kept in ``runs/release_1.2/``.

Partition (``plane_decoder``):

=====  ================================  ================================  ================================
Class  Release 1.0                       Release 1.1                       Release 1.2
=====  ================================  ================================  ================================
1      551 / 42.06 / 9,316 / 7.34        312 / 24.23 / 5,488 / 9.54        30 / 1.75 / 509 / 0.53
2      0 / 0 / 0 / 0                     2,771 / 213.79 / 47,500 / 14.55   21 / 1.22 / 365 / 0.03
3      71 / 6.14 / 1,217 / 3.89          578 / 47.94 / 11,910 / 68.06      422 / 29.20 / 14,749 / 39.87
4      529 / 46.87 / 7,713 / 35.10       440 / 44.26 / 7,279 / 36.43       232 / 20.06 / 6,918 / 7.39
5      5 / 0.36 / 71 / 0.04              35 / 2.61 / 484 / 1.50            37 / 2.16 / 543 / 0.82
all    1,156 / 95.44 / 18,315 / 46.38    4,136 / 332.83 / 72,662 / 130.07  742 / 54.39 / 23,083 / 48.64
=====  ================================  ================================  ================================

Top (``compositor``):

=====  ================================  ================================  ================================
Class  Release 1.0                       Release 1.1                       Release 1.2
=====  ================================  ================================  ================================
1      810 / 68.61 / 13,814 / 96.20      199 / 14.59 / 3,208 / 23.18       35 / 2.06 / 588 / 2.22
2      1,455 / 123.24 / 25,131 / 2.39    1,680 / 137.23 / 28,616 / 30.04   54 / 3.21 / 899 / 0.32
3      235 / 17.92 / 3,871 / 40.72       877 / 75.42 / 14,218 / 167.32     343 / 29.80 / 14,414 / 98.68
4      1,714 / 146.30 / 24,472 / 292.96  1,312 / 118.97 / 20,024 / 247.93  1,085 / 84.08 / 27,813 / 93.29
5      653 / 48.80 / 9,252 / 15.62       157 / 12.55 / 2,367 / 2.78        512 / 31.13 / 7,889 / 4.72
all    4,867 / 404.87 / 76,539 / 447.88  4,225 / 358.77 / 68,432 / 471.26  2,029 / 150.28 / 51,604 / 199.23
=====  ================================  ================================  ================================

Decided by precedence: partition 9 (1.0), 61 (1.1) and 37 (1.2), top 112 (1.0), 65 (1.1) and 45 (1.2). In the 1.1
partition 50 of the 61 are class 3: 24 of them also reach a bank gate's ``ENA`` pin and 26 also
reach flop ``D`` pins.

Class 4 across the partition boundary. The only pins repaired on both sides are the chain inputs
``scan_in[0]`` to ``scan_in[3]`` of ``u_plane0``: 7 partition and 6 top buffers in 1.1, 2 and 1 in
1.0. Every other partition pin is repaired on one side only. In the partition these are the inputs
``feed_data`` (344 buffers in 1.1), ``cfg_data`` (67) and ``rst_n`` (12). At the top they are the
outputs of ``u_plane1`` and ``u_plane2`` (``pix_data``, ``req_addr``, 360 buffers). The top's own
ports take 946 buffers in 1.1, of which 928 are on ``m_axi_rdata`` (1,495 in 1.0).

Chains
------

A chain is walked from its ``scan_in`` port through buffers and inverters to each ``SI`` pin in
turn. A link between groups is a pair of consecutive flops whose gate groups differ. Every scan flop
of both releases lies on exactly one chain.

============  =====  ====================  ====================  ==================
Level         Chain  Release 1.0           Release 1.1           Release 1.2
============  =====  ====================  ====================  ==================
partition     0      1,813 flops / 0       1,814 flops / 887     1,814 flops / 12
partition     1      1,813 flops / 0       1,815 flops / 848     1,815 flops / 11
partition     2      1,813 flops / 0       1,814 flops / 651     1,814 flops / 0
partition     3      1,814 flops / 0       1,815 flops / 1,033   1,815 flops / 3
top           0-3    no top flops          no top flops          no top flops
top           4      6,967 flops / 1,166   6,972 flops / 2,267   6,972 flops / 87
top           5      301 flops / 0         301 flops / 0         301 flops / 0
============  =====  ====================  ====================  ==================

Each entry gives the flops and the links between groups. Top chains 0 to 3 pass through chain
``j`` of ``u_plane0`` to ``u_plane3`` and hold no top flop. In 1.1 the partition's chains meet 24
to 26 gate groups each and the top's chain 4 meets 88 (49 in 1.0, where the core registers were
already gated).

Reading
-------

Scan links between gate groups are the largest class at both levels in release 1.1: 2,771 of the
partition's 4,136 hold buffers (65% of the repaired delay) and 1,680 of the top's 4,225. The chains
are stitched by location after global placement, before the clock tree exists, so consecutive
flops belong to different gates (3,419 links between groups in the partition, 2,267 in top chain
4). The gated branches are balanced against the free ones only within the skew that the tree
builder leaves, and at FF a shift path with no logic between a late capture and an early launch
needs its whole difference in buffers. In 1.0 the partition had no gate and no such link, and the
top's 1,455 came from the core registers, which 1.0 already gated.

The second cause is the macro hold of 50 ps. Since 1.1 balances the banks and register files like
flops instead of clocking them early, class 3 grew from 71 to 578 buffers in the partition and
from 235 to 877 at the top. Ordering the chains after the clock tree so that each group's flops
stand together leaves class 3 and class 4 as they are.

Release 1.2 orders the chains by gate group after the clock tree, so each group's flops form one
run in each chain: 26 links between groups in the partition and 87 in top chain 4, the groups less
one. Classes 1 and 2 fell from 3,083 to 51 buffers in the partition and from 1,879 to 89 at the
top. The bank and register-file inputs (class 3) and the ports (class 4) are now the largest
classes, as this record foresaw.

What was not done
-----------------

* The classes come from the netlist's structure under case analysis, not from the timed hold
  paths. A buffer whose cone holds a port and registers is counted once, by precedence.
* Repaired delay is the cell delay only, at FF without the 5% derate. The wire that each buffer
  adds is not counted.
* Power is from sign-off's TT workload analysis, not the FF corner at which hold is repaired.
* Release 1.0's power tables come from a sign-off run on the rebuilt layouts, whose files have the
  release digests, not from the release run itself.
