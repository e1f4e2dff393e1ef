Plane decoder: choosing LANES
=============================

The specification builds the partition at ``LANES`` of 2 or 4 and keeps the one whose synthesis
is nearer the planned 26,000 cells. The partition was synthesized at both values from the RTL of
commit c1eb04f, with the project's synthesis script at 909 ps and the slow-corner libraries, the
value 2 as a local edit of the partition package. Both counts include the eight line banks.

=======  ======  =========  ================  ==================
LANES    Cells   Registers  Cell area (um2)   Worst slack (est.)
=======  ======  =========  ================  ==================
2        24,299  6,932      14,733            -52 ps
4        26,371  7,253      14,953            -84 ps
=======  ======  =========  ================  ==================

``LANES`` = 4 is 371 cells from the plan and 2 is 1,701 cells away, so the partition is built at
4. The slack column is synthesis's own estimate with ideal clocks and fan-out wires, before any
repair, and decides nothing: the routed partition at 4 meets the clock with +78 ps at SS
(record ``plane_decoder_signoff``). An earlier trial synthesis without the register-keeping
settings gave 21,305 and 22,550 cells and the same choice; it was not kept.
