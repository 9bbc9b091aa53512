// PLL stub for the scan simulation

// In test mode the clock muxes take scan_clk and the clamp holds the PLL in reset,
// so the outputs stay low. The testbench watches the inputs.
module fte_pll (
  input  wire        ref_in,
  output wire        clk_out,
  output wire        lock,
  input  wire [23:0] div_word,
  input  wire        pll_enable,
  input  wire        pll_reset
);

  assign clk_out = 1'b0;
  assign lock = 1'b0;

endmodule
