Compositor: tied chain inputs
=============================

The first timing sign-off of the routed top (slack, electrical and clocks only) failed on the four
chain inputs that run straight into ``u_plane0``::

    fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[2], scan_in[3]
    fail hold/shift/FF: -0.00869 ns (at least 0), scan_in[2] to u_plane0/scan_in[2]; 3 of 16359 endpoints miss

The functional constraints tie ``scan_in`` by case analysis, so the placement's port buffering
skipped those ports and no layout session timed them. In shift mode the tester's input counts from
the mean clock arrival with a minimum delay of 0, and the partition model asks 86 ps of hold at its
chain input at FF, which a bare wire from the port cannot give. Layout sessions now lift the case on
the chain inputs and give them the shift mode's delay of 0 from the mean arrival of their clock, so
that the ports get buffers and hold repair sees the paths. The timer's warning that the partition
models then see tied pins is silenced in the layout tool's session file.

=====================================  ===========  ===========  ===========  ===========
Run                                    Electrical   Setup (SS)   Hold         Clocks
=====================================  ===========  ===========  ===========  ===========
chain inputs tied in layout            fail         +108.4 ps    -8.7 ps      pass
chain inputs timed as in shift         pass         +45.1 ps     +8.9 ps      pass
=====================================  ===========  ===========  ===========  ===========

The setup slack fell with a new synthesis of the top's RTL between the two runs, not with the
change. Sign-off read a mean clock arrival of 372 ps at SS at the top's registers, a register skew
of 23 ps and a port skew of 13.6 ps. These top figures leave out the registers inside the
partitions, whose latency the top's tree balances through the partition's timing views.
