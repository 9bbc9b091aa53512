// Clock multiplexer

module clock_mux (
  input  wire clk0,
  input  wire clk1,
  input  wire select,
  output wire clk_out
);

  wire select_n;

  // The select is static (test_mode), so the mux needs no glitch-free switching.
  INVx1_ASAP7_75t_L u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_L u_clock_select (
    .A1(clk0),
    .A2(select_n),
    .B1(clk1),
    .B2(select),
    .Y(clk_out)
  );

endmodule
