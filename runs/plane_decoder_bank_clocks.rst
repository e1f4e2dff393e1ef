Plane decoder: clocking the line banks
======================================

The tree builder gives macros a tree of their own, balanced apart from the registers. In the first
placed partition that tree clocked the eight line banks about 130 ps ahead of the flops, so the
clock tree stage takes the banks' clock pins off the net before the tree is built and joins them to
the register tree afterwards.

Joining each bank to the nearest leaf net made that leaf late: a bank's clock pin loads 25 fF, about
fifty flops, and the nearest leaf driver of two banks was 45 um away. A buffer of its own beside
each bank, fed from the net above the nearest leaf buffer, brought the banks level with the flops,
and the 50 ps hold of the bank inputs then asked for hold buffers at the bank pins at the fast
corner (-17 ps at ``g_bank[5]`` ``addr_in[4]`` before repair). Feeding the bank buffers one more
stage up clocks the banks about one buffer delay ahead of the flops, which leaves no hold miss at a
bank input and costs the write paths into the banks nothing that repair had to mend.

============================  ==============  ===========  ===============
Bank clock                    Bank late (SS)  Hold bufs    Setup WNS (SS)
============================  ==============  ===========  ===============
on the nearest leaf net       289 ps          1,417        +44.7 ps
own buffer, one stage up      236 ps          1,007        +51.6 ps
own buffer, two stages up     165 ps          944          +36.0 ps
============================  ==============  ===========  ===============

Latencies are the late ones at SS with the 5% derate, on placement estimates. The flops' mean
arrival, midway between early and late, was 202 ps at SS. The remaining hold buffers sit on the
input ports (170 ends at -50 ps, where the constraints give the outside a minimum delay of 0 from
the mean clock arrival) and on scan paths. The port registers of every interface lay within 4 ps of
the mean arrival at both corners, measured before repair, so no branch of their own was built for
them. Sign-off later read a register skew of 13.8 ps, a port skew of 5.6 ps and a mean arrival of
183 ps at SS.
