// Timing and frequency report words

module report_format (
  input  wire        clk,
  input  wire        reset,
  input  wire        write_timing,
  input  wire        write_frequency,
  input  wire [3:0]  search_number,
  input  wire [3:0]  search_slots,
  input  wire [3:0]  frequency_slots,
  input  wire        search_empty,
  input  wire        search_commanded,
  input  wire        search_dropped,
  input  wire        saturated,
  input  wire [2:0]  peak_beam,
  input  wire [6:0]  peak_offset,
  input  wire [2:0]  peak_hypothesis,
  input  wire [18:0] peak_metric,
  input  wire [18:0] threshold,
  input  wire [8:0]  fraction,
  input  wire [19:0] frequency,
  input  wire [15:0] angle,
  output reg         rpt_fifo_push,
  output reg  [63:0] rpt_fifo_data
);

  localparam [3:0] KIND_TIMING = 4'h1;
  localparam [3:0] KIND_FREQUENCY = 4'h2;

  wire found = !search_empty;

  // set the flags
  wire detected = found & (peak_metric >= threshold);
  wire edge_peak = found & ((peak_offset == 7'd0) | (peak_offset == 7'd127));
  wire [10:0] flags = {5'd0, search_commanded, search_empty, edge_peak, search_dropped, found & saturated, detected};

  // zero fields of an empty search
  wire [2:0]  beam_field = found ? peak_beam : 3'd0;
  wire [6:0]  offset_field = found ? peak_offset : 7'd0;
  wire [8:0]  fraction_field = found ? fraction : 9'd0;
  wire [2:0]  hypothesis_field = found ? peak_hypothesis : 3'd0;
  wire [18:0] metric_field = found ? peak_metric : 19'd0;
  wire [19:0] frequency_field = found ? frequency : 20'd0;
  wire [15:0] angle_field = found ? angle : 16'd0;

  wire [63:0] timing_word = {KIND_TIMING, search_number, search_slots, beam_field, offset_field,
                             fraction_field, hypothesis_field, metric_field, flags};
  wire [63:0] frequency_word = {KIND_FREQUENCY, search_number, frequency_slots, frequency_field,
                                angle_field, 5'd0, flags};

  always @(posedge clk) begin
    if (reset) begin
      rpt_fifo_push <= 1'b0;
    end else begin
      rpt_fifo_push <= write_timing | write_frequency;
    end
  end

  always @(posedge clk) begin
    if (write_timing) begin
      rpt_fifo_data <= timing_word;
    end else if (write_frequency) begin
      rpt_fifo_data <= frequency_word;
    end
  end

endmodule
