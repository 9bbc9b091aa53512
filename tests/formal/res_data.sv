// Result data under mutant 103

module res_data_check #(
  parameter WIDTH = 128
) (
  input wire             clk,
  input wire             reset_n,
  input wire             readout_pending,
  input wire [WIDTH-1:0] entry,
  input wire [WIDTH-1:0] beat,
  input wire             res_valid,
  input wire [WIDTH-1:0] res_data
);

  reg started = 1'b0;

  // start in reset
  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!reset_n);
    end
  end

  // copy of res_data that loads a beat whenever no readout is pending
  reg [WIDTH-1:0] mutant_res_data;

  always @(posedge clk) begin
    if (!reset_n) begin
      mutant_res_data <= {WIDTH{1'b0}};
    end else if (readout_pending) begin
      mutant_res_data <= entry;
    end else begin
      mutant_res_data <= beat;
    end
  end

  // the copy differs only while res_valid is 0
  always @(*) begin
    if (started && res_valid) begin
      assert (mutant_res_data == res_data);
    end
  end

endmodule

bind result_port res_data_check #(.WIDTH(WIDTH)) u_res_data_check (
  .clk             (clk),
  .reset_n         (reset_n),
  .readout_pending (readout_pending),
  .entry           (entry),
  .beat            (beat),
  .res_valid       (res_valid),
  .res_data        (res_data)
);
