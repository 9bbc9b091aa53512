// Peak over a search's readout

module peak_tracker #(
  parameter NUM_HYP = 8
) (
  input  wire                   clk,
  input  wire                   reset,
  input  wire                   clear,
  input  wire                   enable,
  input  wire [7:0]             beam_mask,
  input  wire                   in_valid,
  input  wire [19*NUM_HYP-1:0]  in_data,
  input  wire                   in_saturated,
  output reg  [2:0]             peak_beam,
  output reg  [6:0]             peak_offset,
  output reg  [2:0]             peak_hypothesis,
  output reg  [18:0]            peak_metric,
  output reg  [18:0]            metric_minus,
  output reg  [18:0]            metric_plus,
  output reg                    saturated
);

  localparam HALF = NUM_HYP / 2;
  localparam [2:0] UPPER_FIRST = NUM_HYP / 2;

  // Largest of four values with its index, the lower index on a tie. The six
  // comparisons run side by side, because a tree of two compare-and-select
  // levels is too slow for one cycle.
  function [20:0] largest_of_four;
    input [75:0] values;
    reg [18:0] v0;
    reg [18:0] v1;
    reg [18:0] v2;
    reg [18:0] v3;
    reg above10;
    reg above20;
    reg above30;
    reg above21;
    reg above31;
    reg above32;
    reg win0;
    reg win1;
    reg win2;
    reg win3;
    begin
      v0 = values[18:0];
      v1 = values[37:19];
      v2 = values[56:38];
      v3 = values[75:57];
      above10 = v1 > v0;
      above20 = v2 > v0;
      above30 = v3 > v0;
      above21 = v2 > v1;
      above31 = v3 > v1;
      above32 = v3 > v2;
      win0 = !above10 & !above20 & !above30;
      win1 = above10 & !above21 & !above31;
      win2 = above20 & above21 & !above32;
      win3 = above30 & above31 & above32;
      largest_of_four[18:0] = ({19{win0}} & v0) | ({19{win1}} & v1) | ({19{win2}} & v2) | ({19{win3}} & v3);
      largest_of_four[20:19] = {win2 | win3, win1 | win3};
    end
  endfunction

  wire accept = in_valid & enable;

  // count readout entries
  reg        started;
  reg  [2:0] count_beam;
  reg  [6:0] count_offset;
  reg  [2:0] first_beam;
  reg  [2:0] next_beam;
  integer b;

  wire [7:0] beams_above = beam_mask & (8'hFE << count_beam);

  always @(*) begin
    first_beam = 3'd0;
    next_beam = 3'd0;
    for (b = 7; b >= 0; b = b - 1) begin
      if (beam_mask[b]) begin
        first_beam = b[2:0];
      end
      if (beams_above[b]) begin
        next_beam = b[2:0];
      end
    end
  end

  wire [2:0] entry_beam = started ? count_beam : first_beam;
  wire [6:0] entry_offset = started ? count_offset : 7'd0;

  always @(posedge clk) begin
    if (reset | clear) begin
      started <= 1'b0;
      count_beam <= 3'd0;
      count_offset <= 7'd0;
    end else if (accept) begin
      started <= 1'b1;
      count_offset <= entry_offset + 7'd1;
      count_beam <= (entry_offset == 7'd127) ? next_beam : entry_beam;
    end
  end

  // find each half's largest hypothesis
  wire [76*2-1:0] halves;
  genvar lane;

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : pad
      if (lane < NUM_HYP) begin : present
        assign halves[19*((lane / HALF) * 4 + lane % HALF) +: 19] = in_data[19*lane +: 19];
      end
    end
    for (lane = HALF; lane < 4; lane = lane + 1) begin : absent
      assign halves[19*lane +: 19] = 19'd0;
      assign halves[19*(4+lane) +: 19] = 19'd0;
    end
  endgenerate

  wire [20:0] lower = largest_of_four(halves[75:0]);
  wire [20:0] upper = largest_of_four(halves[151:76]);

  reg                    stage_valid;
  reg [18:0]             lower_value;
  reg [2:0]              lower_index;
  reg [18:0]             upper_value;
  reg [2:0]              upper_index;
  reg [19*NUM_HYP-1:0]   stage_data;
  reg [2:0]              stage_beam;
  reg [6:0]              stage_offset;

  always @(posedge clk) begin
    if (reset | clear) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= accept;
    end
  end

  // The readout delivers one entry a cycle without gaps. The data registers
  // therefore load every cycle and hold the previous entry without an enable.
  always @(posedge clk) begin
    lower_value <= lower[18:0];
    lower_index <= {1'b0, lower[20:19]};
    upper_value <= upper[18:0];
    upper_index <= UPPER_FIRST + {1'b0, upper[20:19]};
    stage_data <= in_data;
    stage_beam <= entry_beam;
    stage_offset <= entry_offset;
  end

  // compare the entry with the peak
  reg first;
  reg capture_plus;
  reg [19*NUM_HYP-1:0] previous_data;

  wire upper_wins = upper_value > lower_value;
  wire lower_above_peak = lower_value > peak_metric;
  wire upper_above_peak = upper_value > peak_metric;
  wire [18:0] entry_metric = upper_wins ? upper_value : lower_value;
  wire [2:0] entry_hypothesis = upper_wins ? upper_index : lower_index;
  wire [18:0] lower_minus = previous_data[19*lower_index +: 19];
  wire [18:0] upper_minus = previous_data[19*upper_index +: 19];
  wire [18:0] entry_minus = upper_wins ? upper_minus : lower_minus;

  wire update = stage_valid & (first | (upper_wins ? upper_above_peak : lower_above_peak));

  always @(posedge clk) begin
    previous_data <= stage_data;
  end

  always @(posedge clk) begin
    if (reset | clear) begin
      first <= 1'b1;
      capture_plus <= 1'b0;
      peak_beam <= 3'd0;
      peak_offset <= 7'd0;
      peak_hypothesis <= 3'd0;
      peak_metric <= 19'd0;
      metric_minus <= 19'd0;
      metric_plus <= 19'd0;
    end else if (update) begin
      first <= 1'b0;
      capture_plus <= 1'b1;
      peak_beam <= stage_beam;
      peak_offset <= stage_offset;
      peak_hypothesis <= entry_hypothesis;
      peak_metric <= entry_metric;
      metric_minus <= entry_minus;
      metric_plus <= 19'd0;
    end else if (stage_valid & capture_plus) begin
      capture_plus <= 1'b0;
      metric_plus <= stage_data[19*peak_hypothesis +: 19];
    end
  end

  // flag saturated entries
  always @(posedge clk) begin
    if (reset | clear) begin
      saturated <= 1'b0;
    end else if (accept & in_saturated) begin
      saturated <= 1'b1;
    end
  end

endmodule
