// Test-mode reset bypass

// Select the reset pin in test mode and the synchronized reset otherwise. The select is built from
// the kit's cells, so that synthesis keeps its and-or form: with test_mode held at 0 the pin's
// product term is held at 0, and the pin reaches no register in functional mode. A select that
// synthesis maps freely may take a hazard-free form whose consensus term joins the pin and the
// synchronized reset, which no constant on test_mode blocks.
module reset_bypass (
  input  logic test_mode,
  input  logic pin_rst_n,
  input  logic sync_rst_n,
  output logic rst_n
);

  logic func_mode;

  INVx1_ASAP7_75t_R u_mode (
    .A (test_mode),
    .Y (func_mode)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1 (test_mode),
    .A2 (pin_rst_n),
    .B1 (func_mode),
    .B2 (sync_rst_n),
    .Y  (rst_n)
  );

endmodule
