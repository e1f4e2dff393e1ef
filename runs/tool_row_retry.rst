Sign-off DRC tried again for the open 'tool:' row
================================================

``signoff/pending`` holds one row whose reason starts with 'tool:', ``*:metal_gaps``: sign-off's
DRC runs the flow's deck, whose M1 to M3 spacing rules drop every marker that touches an edge of
36 nm or less, and on a large die it reads 36 windows or a fifth of them. This record tries the
row again with the sign-off command installed on 2026-12-24 (``signoff 1.6d``, the version of
record ``release_1_5``), and draws further windows on release 1.5's layouts.

Excerpts of the four runs are in ``runs/tool_row_retry/drc_excerpts.txt``. The runs ran side by
side from 06:07 to 06:54 UTC with 15 threads in all, each with its own ``--out``.

Runs
----

``retry14``
    ``signoff run signoff/compositor.toml --only drc --seed 2 -j 4`` in a work tree of commit
    a3f0369, on release 1.4's top (DEF efa200d5...), which holds the 14 nm M3 gap at
    (329.481, 203.064) um that the own check ``metal-gaps-compositor`` finds. ``PASS drc 3 of 3
    items passed, 2757 s``, 351 of 1,755 windows. The window that holds the gap was run: the
    deck's stock-rule markers ``V2.M3.AUX.2`` and ``V4.M5.AUX.2`` stand within 0.2 um of it. No
    ``M3.S`` marker stands anywhere in the run, and its ``drc/violations.txt`` is byte for byte
    that of run ``seed2`` of record ``release_1_5``.

``top_seed3``, ``top_seed4``
    ``signoff run signoff/compositor.toml --only drc --seed 3`` and ``--seed 4``, ``-j 4``, at
    commit 9649e2a on release 1.5's top (DEF db77d6da...): both ``PASS drc 3 of 3 items
    passed`` (2804 s and 2777 s), each on 351 of 1,755 windows. How far the two draws overlap
    each other and the release run's was not counted.

``partition_seed3``
    ``signoff run signoff/plane_decoder.toml --only drc --seed 3 -j 3`` at commit 9649e2a on
    release 1.5's partition (DEF 9cfd8c52...): ``PASS drc 3 of 3 items passed``, 754 s, 68 of
    336 windows.

Result
------

The sign-off command still passes the known 14 nm M3 gap, with the same markers as before, so
the row stays open with its reason unchanged and the own metal gap checks stand in for it.
Release 1.5's layouts pass the deck in two more draws of windows at the top and one more in the
partition; the deck's rules other than the own checks' smallest spacings are still read in
sampled windows only.
