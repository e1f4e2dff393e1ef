Plane decoder: whole sign-off
=============================

The routed partition was judged by the whole sign-off run twice. The first run passed every check
but one::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for plane_decoder: run once with --record, and commit it

The second run, with ``--record``, wrote the partition's figures to ``runs/signoff.csv`` and ended
``SIGNOFF PASS plane_decoder: 28 passed``. Between the two runs the placement stage gained a
supply connection and an integrity check, which rebuilt the partition from placement on. Its
figures moved by less than 10 ps of slack.

=========================  ==============  ==============
Figure                     First run       Second run
=========================  ==============  ==============
setup slack, SS            +87.2 ps        +77.1 ps
setup slack, FF            +194.9 ps       +193.6 ps
hold slack, SS             +27.8 ps        +28.7 ps
hold slack, FF             +5.1 ps         +7.4 ps
clock latency, SS          183 ps          184 ps
register skew              13.8 ps         15.5 ps
port register skew         5.6 ps          6.2 ps
clock slew at registers    27.6 ps         27.7 ps
router violations          0               0
DRC violations             0               0
static IR drop             n/a             0.46 %
utilization                52.0 %          52.0 %
cell area                  4,783 um2       4,782 um2
power (workload)           63.7 mW         63.7 mW
=========================  ==============  ==============

Timing of the line banks rests on their typical-only view, derated by 10%, so the slack of paths
through the banks is an estimate. DRC ran the flow's KLayout deck, which counted 24,262 markers of
the kind that stock blocks also have, and none other. LVS traced the GDS's metal and vias to the
cells' pins, with the banks as black boxes taken as their LEF pins. The first run's IR figure was
not kept.
