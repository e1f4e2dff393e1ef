Surviving mutants of release 1.1: proofs and sign-off's draw
============================================================

Release 1.1 (record ``release_1_1``) listed the partition's mutant 26 and the top's mutants 21 and
93 as equivalent by reading, without a proof. This record proves the three equivalent, each under
stated conditions, reports what two later mutant runs of sign-off showed about the partition's
mutant 20, and proves that one equivalent as well.

Runs
----

``mutants``
    At commit 58ea617, on the working checkout, ``signoff run signoff/compositor.toml --only
    mutants -j 6`` and ``signoff run signoff/plane_decoder.toml --only mutants -j 6``, each with an
    output folder of its own, side by side with other work. They give the exact change of each
    survivor (below).

``assertions``
    On the working checkout, with the files that commits c24159c (the checks) and 412f179 (their
    negative runs) then took in unchanged, ``make assertions`` (the assertion run with the header
    store's and the frame setup's new checks in all twelve bench runs: ``12 passed, 0 failed``) and
    ``make negative-assertions`` (all nine negative runs failed as they must, the four new ones
    included: split beats, both halves in one cycle, a frame start with headers held, a frame end
    at ``frame_go``).

``proofs``
    At commit df5e91b, ``make -j 8 mutant-proofs negative-mutant-proofs CHECK_THREADS=4``
    (``tests/mutants/proofs.mk``; the feed distributor's rules stand with the equivalence checker's
    other rules under ``tools/``).

The mutants
-----------

The changes as sign-off's mutant runs state them:

* partition 26: ``rtl/plane_decoder/header_store.sv:73: u_bank_scheduler.frame_go stuck at 0 in
  '!rst_n || frame_go', in the logic of u_header_store.decode_pointer``. The condition is shared by
  the write, parse and decode pointers and the width error, so a frame start clears none of them.
* top 21: ``rtl/compositor/feed_distributor.sv:68: bit 0 of 'credits[p]' stuck at 1, in the logic
  of u_feed_distributor.eligible``.
* top 93 (control draw): ``rtl/plane_decoder/header_store.sv:63: 'write_high && selected' stuck at 1
  as the condition of 'width <= clamped;', in the logic of u_plane3.u_header_store.g_entry[2].width``.
  The entry's own clock gate, which opens on any write to the entry, is then its width's only
  enable.

Each is written as a patch in ``tests/mutants/`` (``plane_decoder_26.patch``,
``compositor_21.patch``, ``compositor_93.patch``). The patch of mutant 21 sticks bit 0 at 1 for
every plane, which covers the one read port that sign-off changes, since each plane's compare is
unchanged on its own.

Proofs
------

Mutant 21 is proved by the equivalence checker: the patched feed distributor is synthesized (and
synthesis's own check reports the netlist proved equal to the patched RTL), and the checker proves
that every power-up of that netlist behaves as the original RTL (mode replace, registers free).
``{credits[3:1], 1}`` is at least 2 exactly where ``credits`` is.

Mutants 26 and 93 change the header store, and they are equivalent only where the store is used as
the partition uses it. They are proved with SymbiYosys by k-induction on two copies of the header
store, the RTL and the patched copy, with the same inputs (``tests/mutants/header_store_equivalence.sv``
and ``header_store_formal.sv``). The clock gates are kept as drawn, with a model of the kit's clock
gate (the bench's own model), a clock that the tool toggles and inputs that change only while it is
low. The inputs keep these rules of use, which the assertion run now checks in all twelve bench
runs of every partition:

* a cycle writes at most one half, and an upper half only on the cycle after a lower half written
  out of reset;
* no lower half is written while all 16 entries hold undecoded headers;
* neither read pointer is advanced past an entry that is not available;
* a frame starts only with the store empty (the three pointers equal) and no half being written.

The clock gates' test enable is held low, as ``scan_en`` is outside shift. The claims: from the
first reset on, the width error and both availability flags are equal in every step, and the
parse widths, decode widths and decode bases are equal whenever the entry they read is available.
The header parser and the residual unpacker load these ports only on a take, which needs the entry
to be available (``parse_take`` and ``decode_take`` are formed with the availability flags).

For mutant 26 the copies' pointers differ by an offset after the first frame start, so its proof
states the offset as an invariant and compares the entries that correspond under it. Mutant 93's
proof keeps the offset at zero.

Results
-------

==========================  ================================  ==================================  ========
Proof                       Method                            Result                              Time
==========================  ================================  ==================================  ========
top mutant 21               equivalence checker, mode         ``EQUIVALENT (exit 0)``             under 1
                            replace                                                               minute
top mutant 93               k-induction, depth 6 steps        ``successful proof by               85 s
                            (3 cycles), yices                 k-induction``
partition mutant 20         k-induction, depth 6 steps        ``successful proof by               1 s
                            (3 cycles), yices                 k-induction``
partition mutant 26         k-induction with the offset,      ``successful proof by               203 s
                            depth 2 steps (1 cycle), z3       k-induction``
==========================  ================================  ==================================  ========

A depth of one cycle serves for mutant 26 because the invariants also state the bases of the entry
whose lower half was written on the cycle before; without that invariant the proof needed two
cycles and took 10.5 minutes. The times are wall-clock with the eight proofs and negative runs side
by side. The negative runs took under a second (frame setup), 12 s (header store), 71 s (header
store with the offset) and under a minute (feed distributor).

Each kind of proof was seen to find a deliberate bug:

* ``header_store_negative.patch``: entry 0's width is never written. The proof fails in its base
  case at step 6, where the entry's width differs between the copies once the entry holds a header.
* ``header_store_shifted_negative.patch``: a frame start leaves the decode pointer where it was.
  The proof with the offset fails in its base case at step 12, on the claim that both copies
  report the same decode availability: a header written, parsed and decoded, then a frame start.
  That trace also shows that the rules of use let the store drain and a frame start follow. This run also found a fault in an earlier
  version of the harness, which assumed the rules of use in the step of each rising edge as well,
  so that no take could empty the store and the frame-start rule held only before the first
  header: both proofs had passed under it. The rules are now assumed in the low phase before each
  edge only, and both proofs were run again.
* ``feed_distributor_negative.patch``: bit 1 of the credit count stuck at 1. The checker reports the
  designs not equivalent.

``make ci`` runs the four proofs and the four negative runs after the partition's mutants (the
frame setup's are described below).

Sign-off's draw: partition mutant 20
------------------------------------

Sign-off's own proof settles some drawn mutants as equivalent, under a time limit. Partition mutant
20 (``rtl/plane_decoder/frame_setup.sv:215: u_frame_setup.go_delay[3] stuck at 0 in 'go_delay !=
4'd0', in the logic of u_frame_setup.starting``) was proved equivalent in the release run and in the CI
trial of commit 2c0d3ae, and left as a survivor in the CI trials of commits 232b999 and 7c150fe and in
the ``mutants`` run above. What decides it was not found; the RTL and the bench were the same in all
five. It then counts against the figure: 27 of 30 caught (90%)
against 28 of 30 (93.3%) in the release, still above the bar of 85%. The mutant drops bit 3 of the
delay line from the frame setup's ``starting`` term, which the partition uses only in its pipe
gate's enable, ORed with ``busy``. ``busy`` is set in the cycle in which the delay line takes its
first bit and stays set until the frame ends, so in the cycle in which bit 3 alone is set the
gate's enable holds through ``busy``.

The project now proves this (``make proof-plane_decoder_20``, patch ``plane_decoder_20.patch``):
two copies of the frame setup, the RTL and the patched copy, with the configuration clock gate as
drawn, give equal ``busy`` and equal ``starting`` ORed with ``busy`` in every step after the first
reset, by k-induction (depth 6 steps, under a second). The rule of use is that no frame ends while
a frame start is being delayed, which the assertion run now checks at every frame setup in all
twelve bench runs (``frame_setup_assertions``). That the partition reads ``starting`` only in
that OR is by reading of ``plane_decoder.sv``. The negative run (``frame_setup_negative.patch``:
``busy`` falls while the start is still delayed) fails at step 12 on the claim that ``busy`` is
equal.

What was not done
-----------------

* The proofs hold under the rules of use. The assertion run checks the rules in the twelve bench
  runs, at every partition; no proof shows that the rest of the partition keeps them in all cases.
* Mutant 93 is not equivalent with the clock gates held open (``scan_en`` high), where entry 2's
  width loads on every edge; in shift mode the store's registers are scanned, and no frame runs.
* The top's mutants 26 and 94 change behaviour that the specification leaves free (the interrupt
  crossing's toggle phase within its bound, the round-robin start plane); they cannot be proved
  equivalent and stay survivors by reading. The partition's mutant 30 and the top's mutant 28
  change only power and are caught by the gating check; the top's mutant 18 rests on the
  split-beat assertion, as in release 1.1.
