Plane decoder: port buffers and the scan enable tree
====================================================

The first timing sign-off of the routed partition (slack, electrical and clocks only) passed setup,
hold and clocks but failed electrical::

    fail slew/func/SS: 11 pins over; worst u_pixel_output.pix_data[5]$_DFF_P_/SE 0.3653 ns (at most 0.32)
    fail port_buffers: 8 ports meet logic with no buffer or pad between: cfg_valid, frame_start,
    pix_credit, rst_n, scan_out[0] and 3 more

The functional constraints hold ``scan_en`` at 0 by case analysis, so the layout sessions saw no
slew on its buffer tree, and the repairs after the clock tree left one leaf of it driving eleven
flops 120 um away. Layout sessions now read the constraints with that case lifted (the shift paths
are then timed too), and only the written constraints and the partition's timing views keep it. The
placement stage now also puts a buffer on every port. A first attempt that lifted the case only
during the placement repair left the tree to later stages and made the miss worse (20 pins, 0.42
ns).

=====================================  ===========  ===========  ===========
Run                                    Electrical   Setup (SS)   Hold (FF)
=====================================  ===========  ===========  ===========
first route                            fail         +74.7 ps     +12.1 ps
case lifted for placement repair only  fail         n/a          n/a
case lifted in every layout session    pass         +87.2 ps     +5.1 ps
=====================================  ===========  ===========  ===========

Figures are the sign-off's, on its own extraction. Electrical notes that neither Liberty nor the
constraints limit fanout, so fanout is not judged.
