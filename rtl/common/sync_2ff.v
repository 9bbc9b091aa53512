// Two-flop synchronizer

module sync_2ff (
  input  wire clk,
  input  wire d,
  output wire q
);

  reg first_stage;
  reg second_stage;

  // capture and resolve
  always @(posedge clk) begin
    first_stage <= d;
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule
