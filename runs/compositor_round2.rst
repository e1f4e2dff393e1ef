Compositor: trunk layers, reserved tracks and the M8 mesh
=========================================================

The project's own checks on the first routed top found two misses::

    clock-trunks-compositor  14 of 110 clock trunk nets of the top leave M6-M7, with up to 20.7 um on M3 to M5
    reserved-m7  The bands reserve 3360 of the 10106 M7 tracks (33.25%), 9 short of a third

The router applied the clock layer range only to clock nets that reach no register, and it counts
a clock gate's clock pin as a register, so the nets that feed the clock gates and the gated
subtrees were routed as leaves. The flow now walks each clock from its port through buffers,
inverters and clock gates and gives every net that feeds one the trunk layers before global
routing. The bands took 16 of every 48 M7 tracks from track 0, and the last partial period of 26
tracks held none. They now start at track 5, so 211 whole bands fit, and the floorplan stops if
they reserve less than a third. The M7 straps follow the bands.

The whole sign-off of the earlier top also failed static IR drop (5.4% on VDD at a register file,
39% on VSS at ``u_plane0``): the M9 straps did not lie under the bumps, and M8 ran every 20 um.
The M9 straps now start with VDD at x = 25 um under the VDD bumps, and M8 runs every 6 um.

The top was laid out again from the RTL of commit c1eb04f with the flow of commit 317532d and
checked with the project's own checks and with sign-off's grid, routing, power, drop, slack,
electrical, clocks and crossings checks (``--only``). The drop fell but still fails, now at the
register files::

    fail drop/VDD: 2.2453 % (at most 2), 15.7 mV at u_return_buffer.u_ram.g_macro[2].u_regfile (327.592, 233.136)
    fail drop/VSS: 22.07 % (at most 2), 154 mV at u_return_buffer.u_ram.g_macro[1].u_regfile (319.232, 232.752)

The register files' supply pins reach the mesh through too few vias, so they need a grid of their
own; that is the next change.

==============================  ==================  ==================
Figure                          Before              After
==============================  ==================  ==================
clock trunk nets off M6-M7      14 of 110           0 of 102
M7 tracks reserved              33.25%              33.41%
shapes in the bands             0                   0
flat setup, func, SS            +39.0 ps            +69.0 ps
flat hold, func, FF             +9.1 ps             +8.2 ps
flat setup, shift, SS           -91.7 ps            +629.4 ps
clock skew, insertion (SS)      71.5 ps, 406.5 ps   54.4 ps, 381.4 ps
router violations               0                   0
sign-off slack, electrical      pass                pass
static IR drop, VDD and VSS     5.4%, 39.0%         2.25%, 22.1%
sign-off crossings              fail (reset)        fail (reset)
==============================  ==================  ==================

The shift figures changed with the constraints as well: the reset pins are now held inactive while
the chains shift. The reset crossing still fails for the reason given in ``signoff/pending``.
