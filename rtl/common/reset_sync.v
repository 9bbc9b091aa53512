// Reset synchronizer

module reset_sync #(
  parameter STAGES = 2
) (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_out
);

  reg [STAGES-1:0] stage;

  // assert at once, release after STAGES edges
  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= {STAGES{1'b0}};
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // pass the pin through for scan
  assign rst_n_out = test_mode ? rst_n_in : stage[STAGES-1];

endmodule
