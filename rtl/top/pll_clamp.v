// PLL control clamp

module pll_clamp (
  input  wire        test_mode,
  input  wire [23:0] div_in,
  input  wire        enable_in,
  input  wire        reset_in,
  output wire [23:0] div_out,
  output wire        enable_out,
  output wire        reset_out
);

  // hold the PLL in reset during test
  assign div_out = div_in & {24{!test_mode}};
  assign enable_out = enable_in & !test_mode;
  assign reset_out = reset_in | test_mode;

endmodule
