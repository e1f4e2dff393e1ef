Plane decoder: whole sign-off
=============================

The routed partition was judged by the whole sign-off run three times. The first run passed every
check but one::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for plane_decoder: run once with --record, and commit it

The second run, with ``--record``, wrote the partition's figures to ``runs/signoff.csv`` and ended
``SIGNOFF PASS plane_decoder: 28 passed``. Between the two runs the placement stage gained a
supply connection and an integrity check, which rebuilt the partition from placement on. The
third run, again with ``--record``, judged the partition synthesized and laid out anew from the RTL
with nine pixel credits, a bank read for every shown pixel and the assertions in a bound checker,
and also ended ``SIGNOFF PASS``. The top's level check reads this last run.

=========================  ==============  ==============  ==============
Figure                     First run       Second run      Third run
=========================  ==============  ==============  ==============
setup slack, SS            +87.2 ps        +77.1 ps        +77.8 ps
setup slack, FF            +194.9 ps       +193.6 ps       +183.9 ps
hold slack, SS             +27.8 ps        +28.7 ps        +26.8 ps
hold slack, FF             +5.1 ps         +7.4 ps         +7.9 ps
clock latency, SS          183 ps          184 ps          190 ps
register skew              13.8 ps         15.5 ps         19.0 ps
port register skew         5.6 ps          6.2 ps          7.7 ps
clock slew at registers    27.6 ps         27.7 ps         27.3 ps
router violations          0               0               0
DRC violations             0               0               0
static IR drop             n/a             0.46 %          0.58 %
utilization                52.0 %          52.0 %          52.2 %
cell area                  4,783 um2       4,782 um2       4,835 um2
power (workload)           63.7 mW         63.7 mW         63.7 mW
=========================  ==============  ==============  ==============

Timing of the line banks rests on their typical-only view, derated by 10%, so the slack of paths
through the banks is an estimate. DRC ran the flow's KLayout deck, which counted markers only of
the kinds that stock blocks also have. LVS traced the GDS's metal and vias to the cells' pins, with
the banks as black boxes taken as their LEF pins. The first run's IR figure was not kept.

Fourth run
----------

The reset bypass change (record of the reset bypass, commit 28091e3) added a module to the common
RTL and changed the top's RTL, which the partition's bench runs. Synthesis gave the partition the
same netlist, so its layout was not redone, and the whole run was repeated on the new RTL at
commit c8a157d, without ``--record``. Its figures equal the third run's, and the record check
passed 21 of 21 against ``runs/signoff.csv``. Excerpt of the run's summary::

    PASS  bench        15 of 15 items passed, 111 s
    PASS  coverage     3 of 3 items passed, 125 s
    PASS  crossings    2 of 2 items passed, 178 s
    PASS  slack        36 of 36 items passed, 255 s
    PASS  lvs          7 of 7 items passed, 384 s
    PASS  gatesim      24 of 24 items passed, 710 s
    PASS  drc          3 of 3 items passed, 961 s
    PASS  mutants      2 of 2 items passed, 965 s
    PASS  ir           2 of 2 items passed, 1117 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS plane_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Static drop was 0.556% on VDD and 0.577% on VSS, both at the clock buffer of bank 6; the worst FF
hold path, +7.9 ps, runs between two scan flops of the write assembler.

Fifth run
---------

The bench's ``core_reset`` run gained a frame in test mode (commit edb5384), so the whole run was
repeated on the same layout at that commit, without ``--record``. It ended
``SIGNOFF PASS plane_decoder: 29 passed`` with the record check 21 of 21. Branch coverage rose
from 99.5% to 208 of 208, since the partition's test-mode reset bypass is now taken; lines were
545 of 545. Mutants: 28 of 30 caught, one more proved equivalent, and 18 of 20 of the control
draw. The four survivors are ``frame_done`` inverted in the pixel output, the frame-start clear
of the header store's decode pointer, the reset of the feed FIFO's valid flag, and the valid
qualifier of the frame setup's register decode.
