// Shift of a recompute under mutant 19

module next_shift_check (
  input wire       clk,
  input wire       reset_n,
  input wire       commit,
  input wire       period_end,
  input wire       next_valid,
  input wire       run_valid,
  input wire       run_recompute,
  input wire [1:0] phase_count,
  input wire [6:0] job_offset,
  input wire [1:0] run_shift,
  input wire       line_valid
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

  // copy of next_shift and run_shift with bit 1 inverted after the load select
  reg [1:0] mutant_next_shift;
  reg [1:0] mutant_run_shift;

  always @(posedge clk) begin
    mutant_next_shift <= (commit ? job_offset[1:0] : mutant_next_shift) ^ 2'b10;
    if (period_end && next_valid) begin
      mutant_run_shift <= mutant_next_shift;
    end
  end

  wire mutant_line_valid = run_valid & (~run_recompute | (phase_count == mutant_run_shift));

  // the copy runs the same shift and marks the same offsets valid
  always @(*) begin
    if (started) begin
      assert (!run_valid || mutant_run_shift == run_shift);
      assert (mutant_line_valid == line_valid);
    end
  end

endmodule

bind correlator next_shift_check u_next_shift_check (
  .clk           (clk),
  .reset_n       (reset_n),
  .commit        (commit),
  .period_end    (period_end),
  .next_valid    (next_valid),
  .run_valid     (run_valid),
  .run_recompute (run_recompute),
  .phase_count   (phase_count),
  .job_offset    (job_offset),
  .run_shift     (run_shift),
  .line_valid    (line_valid)
);
