// Sample bus crossing

module sample_fifo (
  input  wire         clk,
  input  wire         fabric_reset,
  input  wire         fabric_reset_clocked,
  input  wire         core_in_reset,
  input  wire         smp_valid,
  input  wire [127:0] smp_data,
  output reg  [15:0]  lost_samples,
  input  wire         core_clk,
  input  wire         core_fifo_clear,
  output wire         smp_fifo_valid,
  output wire [127:0] smp_fifo_data,
  input  wire         smp_fifo_pop
);

  reg         sample_valid;
  reg         sample_in_reset;
  reg [127:0] sample_data;

  wire sample_fifo_full;

  // register the port
  always @(posedge clk) begin
    if (fabric_reset) begin
      sample_valid <= 1'b0;
      sample_in_reset <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
      sample_in_reset <= core_in_reset;
    end
  end

  always @(posedge clk) begin
    sample_data <= smp_data;
  end

  // A sample offered while the fabric saw the core in reset is lost, and so is
  // one that reaches the FIFO after it has closed. The write takes the fabric reset as
  // asserted at a fabric edge, since the reset keeps the FIFO's pointer and words.
  wire sample_write = sample_valid & !fabric_reset_clocked & !sample_in_reset & !core_in_reset & !sample_fifo_full;
  wire sample_lost = sample_valid & !fabric_reset_clocked & !sample_write;

  async_fifo #(
    .WIDTH(128),
    .ADDRESS_BITS(3)
  ) u_sample_fifo (
    .write_clk(clk),
    .write_clear(core_in_reset),
    .write_enable(sample_write),
    .write_data(sample_data),
    .write_full(sample_fifo_full),
    .write_count(),
    .read_clk(core_clk),
    .read_clear(core_fifo_clear),
    .read_enable(smp_fifo_pop),
    .read_confirm(1'b1),
    .read_valid(smp_fifo_valid),
    .read_data(smp_fifo_data)
  );

  // The core pops every sample at more than twice the bus rate, so the FIFO
  // never fills out of reset. A full FIFO would drop the sample as lost.
  always @(posedge clk) begin
    if (sample_valid && !fabric_reset_clocked && !sample_in_reset && !core_in_reset) begin
      assert (!sample_fifo_full);
    end
  end

  // count samples not taken
  always @(posedge clk) begin
    if (fabric_reset) begin
      lost_samples <= 16'd0;
    end else if (sample_lost) begin
      lost_samples <= lost_samples + {15'd0, !(&lost_samples)};
    end
  end

endmodule
