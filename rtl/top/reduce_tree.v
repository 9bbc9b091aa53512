// Sum of the eight partitions' results

module reduce_tree #(
  parameter NUM_HYP = 8
) (
  input  wire                    clk,
  input  wire                    reset,
  input  wire [7:0]              mask,
  input  wire [7:0]              res_valid,
  input  wire [128*NUM_HYP-1:0]  res_data,
  output reg                     sum_valid,
  output reg  [19*NUM_HYP-1:0]   sum_data,
  output reg                     sum_saturated
);

  localparam RESULT_BITS = 16 * NUM_HYP;

  // Register the mask under each column, so that the wire from the band
  // centre has a cycle of its own.
  reg [7:0] column_mask;

  always @(posedge clk) begin
    if (reset) begin
      column_mask <= 8'hFF;
    end else begin
      column_mask <= mask;
    end
  end

  wire [7:0] pass = res_valid & column_mask;

  // mask partition results
  reg [128*NUM_HYP-1:0] lane_data;
  reg [7:0] lane_saturated;
  integer stream;
  integer h;

  always @(*) begin
    for (stream = 0; stream < 8; stream = stream + 1) begin
      lane_data[RESULT_BITS*stream +: RESULT_BITS] = pass[stream] ? res_data[RESULT_BITS*stream +: RESULT_BITS] : {RESULT_BITS{1'b0}};
      lane_saturated[stream] = 1'b0;
      for (h = 0; h < NUM_HYP; h = h + 1) begin
        if (&lane_data[RESULT_BITS*stream+16*h +: 16]) begin
          lane_saturated[stream] = 1'b1;
        end
      end
    end
  end

  // add north and south
  reg [17*4*NUM_HYP-1:0] column_sum;
  reg [3:0] column_valid;
  reg [3:0] column_saturated;
  integer column;

  integer column_h;

  always @(posedge clk) begin
    for (column = 0; column < 4; column = column + 1) begin
      for (column_h = 0; column_h < NUM_HYP; column_h = column_h + 1) begin
        column_sum[17*(NUM_HYP*column+column_h) +: 17] <= {1'b0, lane_data[RESULT_BITS*column+16*column_h +: 16]} +
                                                          {1'b0, lane_data[RESULT_BITS*(column+4)+16*column_h +: 16]};
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      column_valid <= 4'd0;
      column_saturated <= 4'd0;
    end else begin
      column_valid <= pass[3:0] | pass[7:4];
      column_saturated <= lane_saturated[3:0] | lane_saturated[7:4];
    end
  end

  // add column pairs
  reg [18*2*NUM_HYP-1:0] pair_sum;
  reg [1:0] pair_valid;
  reg [1:0] pair_saturated;
  integer pair;

  integer pair_h;

  always @(posedge clk) begin
    for (pair = 0; pair < 2; pair = pair + 1) begin
      for (pair_h = 0; pair_h < NUM_HYP; pair_h = pair_h + 1) begin
        pair_sum[18*(NUM_HYP*pair+pair_h) +: 18] <= {1'b0, column_sum[17*(NUM_HYP*(2*pair)+pair_h) +: 17]} +
                                                    {1'b0, column_sum[17*(NUM_HYP*(2*pair+1)+pair_h) +: 17]};
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      pair_valid <= 2'd0;
      pair_saturated <= 2'd0;
    end else begin
      pair_valid <= {|column_valid[3:2], |column_valid[1:0]};
      pair_saturated <= {|column_saturated[3:2], |column_saturated[1:0]};
    end
  end

  // add the pair sums
  integer total_h;

  always @(posedge clk) begin
    for (total_h = 0; total_h < NUM_HYP; total_h = total_h + 1) begin
      sum_data[19*total_h +: 19] <= {1'b0, pair_sum[18*total_h +: 18]} + {1'b0, pair_sum[18*(NUM_HYP+total_h) +: 18]};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
      sum_saturated <= 1'b0;
    end else begin
      sum_valid <= |pair_valid;
      sum_saturated <= |pair_saturated;
    end
  end

endmodule
