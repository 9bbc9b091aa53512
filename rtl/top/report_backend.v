// Report crossing and output register

module report_backend (
  input  wire        core_clk,
  input  wire        core_fifo_clear,
  input  wire        rpt_fifo_push,
  input  wire [63:0] rpt_fifo_data,
  output wire        rpt_fifo_ready,
  input  wire        clk,
  input  wire        fabric_reset,
  input  wire        fabric_reset_clocked,
  input  wire        core_in_reset,
  input  wire        status_valid,
  input  wire [63:0] status_data,
  output wire        status_ready,
  output reg         rpt_valid,
  output reg  [63:0] rpt_data,
  input  wire        rpt_ready
);

  wire        report_fifo_full;
  wire        report_fifo_valid;
  wire [56:0] report_fifo_bits;
  wire [63:0] report_fifo_data;

  // Load the output register only when it is empty or its word is taken, so a
  // word on offer is never withdrawn. A status reply goes ahead of the FIFO. The takes
  // see the fabric reset as asserted at a fabric edge, since it keeps the read pointer.
  wire output_free = !rpt_valid | rpt_ready;
  wire take_status = output_free & !fabric_reset_clocked & status_valid;
  wire take_report = output_free & !fabric_reset_clocked & !status_valid & report_fifo_valid;

  assign status_ready = take_status;
  assign rpt_fifo_ready = !report_fifo_full;

  // Cross the reports, held empty while the core is in reset. The top two kind bits and the
  // five spare flag bits are 0 in every report word, so they are not stored.
  async_fifo #(
    .WIDTH(57),
    .ADDRESS_BITS(3)
  ) u_report_fifo (
    .write_clk(core_clk),
    .write_clear(core_fifo_clear),
    .write_enable(rpt_fifo_push),
    .write_data({rpt_fifo_data[61:11], rpt_fifo_data[5:0]}),
    .write_full(report_fifo_full),
    .write_count(),
    .read_clk(clk),
    .read_clear(core_in_reset),
    .read_enable(take_report),
    .read_confirm(1'b1),
    .read_valid(report_fifo_valid),
    .read_data(report_fifo_bits)
  );

  assign report_fifo_data = {2'b00, report_fifo_bits[56:6], 5'd0, report_fifo_bits[5:0]};

  // load the output register
  always @(posedge clk) begin
    if (fabric_reset) begin
      rpt_valid <= 1'b0;
      rpt_data <= 64'd0;
    end else if (take_status) begin
      rpt_valid <= 1'b1;
      rpt_data <= status_data;
    end else if (take_report) begin
      rpt_valid <= 1'b1;
      rpt_data <= report_fifo_data;
    end else if (output_free) begin
      rpt_valid <= 1'b0;
    end
  end

endmodule
