Compositor: setup of sign-off against flat timing in release 1.1
================================================================

The release 1.1 run (record ``release_1_1``, commit 2c0d3ae) read +34.9 ps of setup slack at SS in
the top's sign-off and +23.0 ps in the project's flat timing of both routed netlists. That record
left the 11.9 ps unsplit. This record splits them.

Runs
----

``layout``
    At commit 73f227c, ``make views final-compositor THREADS=8`` in the working checkout with an
    empty build folder. The partition's DEF, netlist and SPEF and the top's DEF and SPEF have the
    same SHA-256 digests as those of the release run (``runs/release_1.1/own_checks.txt``), so the
    layouts are the release layouts.

``timing``
    ``signoff run signoff/compositor.toml --only timing -j 8`` with an output folder of its own,
    on those layouts. It passed (parasitics, electrical, slack and corners) and left sign-off's
    extraction of the top at SS in its ``parasitics`` folder.

``flat``
    ``make flat-timing-func-ss``: the own flat-timing check at SS in the functional mode, which
    read +23.0 ps as in the release run.

``split``
    At commit 58ea617, ``make path-split THREADS=4`` with ``SPLIT_SIGNOFF_SPEF`` set to the SPEF of
    the ``timing`` run. It times the worst setup path of both readings four ways: the partitions
    as their Liberty view of SS or as their routed netlist with its SPEF, each with the top's SPEF
    from the final layout stage and with sign-off's extraction. Each reading also gives the worst
    setup slack of the whole design.

Result
------

The path is the one that both checks report, from
``u_blend_cascade.g_level[3].g_delay.delay[5][25]`` to
``u_blend_cascade.g_level[3].u_stage.first_term[1][14]``, wholly in the top and clocked behind the
top's pipe gate.

=================================  ==============  ===========  ============  ===================
Reading                            Top SPEF        Path slack   Data arrival  Worst of the design
=================================  ==============  ===========  ============  ===================
partitions as Liberty view         layout stage    +23.0 ps     1,219.4 ps    +23.0 ps
partitions as Liberty view         sign-off's      +34.9 ps     1,207.8 ps    +34.9 ps
partitions as routed netlist       layout stage    +23.0 ps     1,219.4 ps    +23.0 ps
partitions as routed netlist       sign-off's      +34.9 ps     1,207.8 ps    +34.9 ps
=================================  ==============  ===========  ============  ===================

With the same SPEF, the view and the flat partition give the same slack to 0.1 ps, and the
partition's view with sign-off's SPEF gives sign-off's own +34.9 ps. The whole 11.9 ps therefore
come from the top's parasitics: the final layout stage's extraction against sign-off's. The
partition's view and the timers add nothing on this path.

The launch clock arrives at 402.5 ps in both extractions and the capture clock within 0.4 ps. The
data arrival differs by 11.6 ps, spread over the path's 20 stages: each net carries 2 to 7% more
load in the layout's extraction (24.0 against 23.4 fF at the launching register's output, 1.7
against 1.6 fF at the first full adder), and each stage is up to 1.9 ps slower. Summed over all
nets, the layout's SPEF of the top holds 63.1 pF of wire capacitance and sign-off's 58.0 pF, 8.8%
less. In release 1.0 the same kind of difference was 7.0 ps, of which the parasitics gave 6.5.

Flat timing reads the layout's SPEF, so it stays the more pessimistic figure and the one that
binds. Nothing in the design changed.

What was not done
-----------------

* Only the worst path was split. Other paths were not compared one by one; the worst slack of the
  whole design moved by the same 11.9 ps in each reading.
* Hold was not split: sign-off's +7.7 ps and flat timing's +7.9 ps at FF differ by 0.2 ps.
* Which part of the extraction (coupling, via resistance or wire width rules) gives the 8.8% was
  not traced.
