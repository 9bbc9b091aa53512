// Zaruma-FTE PLL stub

(* blackbox *)
module fte_pll (
    input ref_in,
    output clk_out,
    output lock,
    input [23:0] div_word,
    input pll_enable,
    input pll_reset
);
endmodule
