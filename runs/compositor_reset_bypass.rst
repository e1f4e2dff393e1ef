Compositor: reset bypass from kit cells
=======================================

Every whole sign-off run of the top failed its reset crossing item::

    fail reset/rst_n: rst_n reaches 1,261 registers and clock-gate enables in func mode

The netlist showed why. The test-mode bypass of the ``clk`` reset synchronizer, written as
``test_mode ? rst_async_n : released``, came out of synthesis merged with the first stage of the
core reset pipeline as one OA222 cell, ``(!test_mode | !rst_async_n) & (test_mode | !released) &
(!rst_async_n | !released)``. The third factor is the consensus term of the mux. It changes nothing
in the logic, but with ``test_mode`` held at 0 by case analysis it still joins the pin to the
cell's output, so the pin reached every register behind the core reset structurally. The other
bypass muxes of the reset pipeline and the APB reset stage were open to the same mapping.

Each bypass at the top is now ``reset_bypass``, an inverter and an AO22 cell of the kit, which
synthesis keeps as drawn: ``test_mode`` at 0 holds the pin's product term at 0. The partition's
layout did not change (its netlist came out of synthesis the same), and the top was laid out
again from commit 28091e3. The flow's final timing on extracted wires was +28.1 ps setup at SS
and +8.1 ps hold at FF on ``clk``, with 0 routing violations. Sign-off's crossings check
(``--only crossings``) then passed::

    pass reset/rst_n: 12 crossings
    pass unlisted/func: 0 crossings with no [[crossing]] entry

The report gives the count of the reset pins' crossings that its [[crossing]] entry allows, not
their endpoints, so the twelve were not listed one by one. The sign-off bench passed 16 of 16 items on
the new RTL, the four-state reset check passed (no unknown control output in 400 cycles), and the
latency check read 18 cycles.
