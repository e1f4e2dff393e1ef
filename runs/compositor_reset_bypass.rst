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

The project's own checks then ran on the rebuilt top and the partition (``make own-checks``) and
passed 15 of 15::

    clock trunks: FIGURE trunk_nets 19 missed 0 longest_stub_um 0.70
    clock trunks: FIGURE trunk_nets 121 missed 0 longest_stub_um 0.92
    reserved M7: FIGURE shapes_in_bands 0 (0 wires, 0 vias, 0 straps, 0 pins, 0 fills) reserved_pct 33.41 bands_without_obstruction 0
    flat timing func ss: FIGURE setup_ps 43.4 hold_ps 26.4 insertion_ps 409.8 skew_ps 68.9
    flat timing func ff: FIGURE setup_ps 283.0 hold_ps 8.1 insertion_ps 243.8 skew_ps 40.0
    flat timing shift ss: FIGURE setup_ps 666.7 hold_ps 26.4 insertion_ps 409.8 skew_ps 68.9
    flat timing shift ff: FIGURE setup_ps 788.2 hold_ps 8.1 insertion_ps 243.8 skew_ps 40.0
    slvt share: FIGURE slvt_pct 0.69 limit 25.00
    slvt share: FIGURE slvt_pct 2.21 limit 25.00
    channels: FIGURE widest_channel_um 11.556 limit 12.000
    FIGURE bank_read_to_output_cycles 18
    FIGURE scan_chain_flops 7253 expected 7253
    FIGURE scan_chain_flops 36280 expected 36280
    own checks: failed:
    15 passed, 0 failed

The clock trunk count of the top rose from 102 to 121 nets; the check found every one on M6-M7.
The assertion run and the second simulator ran the bench of that commit, before the test-mode
frame was added; after it, both passed their twelve runs again.
