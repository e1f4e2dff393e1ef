Timing views: the load at which a clock-to-output arc is read
=============================================================

Since release 1.0 the project's view check (``make view-timing``) had found the late
clock-to-output arcs of both levels' Liberty views kinder than the routed layouts, by up to 14.0 ps
at SS on the top (``apb_prdata[23]``) and 5.2 ps on the partition in release 1.1, with the early
arcs harsher by about as much, and the integration notes gave margins for them (16 and 7 ps at the
top, 10 and 5 ps in the partition) with a cause inside the model writer not found. This record
finds the cause in the check itself.

Runs
----

All on the release 1.1 layouts, rebuilt at commit 73f227c (``make views final-compositor
top-views``; the DEF, netlist and SPEF digests equal the release run's), in the working checkout.

``no-derate``
    The top's SS view written again from its view constraints without their ``set_timing_derate``
    lines, and the database's port arcs measured under the same constraints
    (``scripts/view_timing.tcl``). The kinder late arcs stayed (13.3 ps at ``apb_prdata[23]``
    rising), so the derates are not the cause.

``read-as-cell``
    OpenSTA (``sta``) reading that view as a cell in a wrapper whose only load on
    ``apb_prdata[23]`` is ``set_load 10`` on an output port::

        read_liberty compositor_ss.lib
        read_verilog wrap.v    ;# wrap: compositor u_top (.pclk(pclk), .apb_prdata(d)); assign o = d[23];
        link_design wrap
        create_clock -name pclk -period 10000 [get_ports pclk]
        set_output_delay 0 -clock pclk [get_ports o]
        set_load 10 [get_ports o]
        report_checks -to [get_ports o] -fields {cap slew} -digits 2

    The timer drives 13.81 fF from ``u_top/apb_prdata[23]``, with a slew of 116.94 ps at the port
    (116.82 ps in the routed database).

``view-timing``
    At commit bd967fd, ``make view-timing OWN_THREADS=8`` and ``make negative-view-timing``.

Cause
-----

The model writer gives each output pin of a view, as its ``capacitance``, the level's own wire and
pins on that port (3.8054 fF at ``apb_prdata[23]``), and indexes the clock-to-output tables by
``total_output_net_capacitance``, whose axis starts at that value. A timer that reads the view
counts the pin's capacitance into the load (``read-as-cell``: 10 + 3.81 fF). The project's
comparison read the tables at the set load alone (10 fF), so wherever the level's own wire on a
port is long, the arcs came out faster than the layout, for the late arc and for the early one
alike. Read at 13.81 fF, the table of ``apb_prdata[23]`` gives 420.72 ps against the database's
420.69 ps (without derates).

The comparison now adds each output pin's capacitance to the set load (``scripts/view_compare.py``,
commit 796f56b), and the check holds every arc to 5 ps with no margins (commit bd967fd).

Result
------

``view-timing`` at bd967fd: ``view compare: PASS``, with the largest differences (positive: the
view is kinder):

==============  ======  ========  ========  ==================  ===================
Level           Corner  Setup     Hold      Clock to output,    Clock to output,
                                            late                early
==============  ======  ========  ========  ==================  ===================
plane_decoder   SS      0.00 ps   0.00 ps   0.01 ps             -0.08 ps
plane_decoder   FF      0.01 ps   0.00 ps   0.00 ps             0.01 ps
compositor      SS      0.00 ps   0.00 ps   0.17 ps             -0.05 ps
compositor      FF      0.01 ps   0.01 ps   -0.02 ps            0.00 ps
==============  ======  ========  ========  ==================  ===================

The top's reset pins are left out of the setup column, as before: their block constraint is a
bound without clock latency, which the view holds as a clocked arc. ``negative-view-timing`` still
fails on a partition view whose ``cfg_valid`` setup arc was made 20 ps kinder.

What this changes
-----------------

* The views of release 1.0 and 1.1 are unchanged and were right for a timer that counts the
  output pin's capacitance, as OpenSTA does. The margins that the integration notes of both
  releases stated are not needed with such a timer; a timer that ignores an output pin's
  capacitance sees the arcs as the old check did.
* The hand-off package of release 1.1 holds the old notes and the old view table; the notes in
  this repository now state the convention instead of the margins.
* Whether other timers count an output pin's capacitance was not checked; only OpenSTA was run.
