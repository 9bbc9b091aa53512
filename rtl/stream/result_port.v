// Result port

module result_port #(
  parameter NUM_HYP = 8
) (
  input  wire                    clk,
  input  wire                    reset_n,
  input  wire                    recompute_valid,
  input  wire [223:0]            segment_sums,
  input  wire                    readout_enable,
  input  wire [1:0]              readout_lane,
  input  wire                    send_enable,
  input  wire [1:0]              send_beat,
  input  wire [64*NUM_HYP-1:0]   bank_rdata,
  output reg                     res_valid,
  output reg  [16*NUM_HYP-1:0]   res_data
);

  localparam WIDTH = 16 * NUM_HYP;
  localparam BANKS = NUM_HYP / 2;

  genvar m;
  genvar b;

  // held segment sums
  reg [255:0] held;

  generate
    for (m = 0; m < 8; m = m + 1) begin : hold
      always @(posedge clk) begin
        if (recompute_valid) begin
          held[32*m+15:32*m] <= {{2{segment_sums[28*m+13]}}, segment_sums[28*m+13:28*m]};
          held[32*m+31:32*m+16] <= {{2{segment_sums[28*m+27]}}, segment_sums[28*m+27:28*m+14]};
        end
      end
    end
  endgenerate

  // wait for the bank read
  reg       readout_pending;
  reg [1:0] readout_lane_pending;
  reg       send_pending;
  reg [1:0] send_beat_pending;

  always @(posedge clk) begin
    if (!reset_n) begin
      readout_pending <= 1'b0;
      send_pending <= 1'b0;
    end else begin
      readout_pending <= readout_enable;
      send_pending <= send_enable & ~readout_enable;
    end
  end

  always @(posedge clk) begin
    readout_lane_pending <= readout_lane;
    send_beat_pending <= send_beat;
  end

  // entry lanes
  wire [WIDTH-1:0] entry;

  generate
    for (b = 0; b < BANKS; b = b + 1) begin : lane_select
      reg [31:0] lane;

      always @(*) begin
        case (readout_lane_pending)
          2'd0: lane = bank_rdata[128*b+31:128*b];
          2'd1: lane = bank_rdata[128*b+63:128*b+32];
          2'd2: lane = bank_rdata[128*b+95:128*b+64];
          default: lane = bank_rdata[128*b+127:128*b+96];
        endcase
      end

      assign entry[32*b+31:32*b] = lane;
    end
  endgenerate

  // beat of the held sums
  wire [4*WIDTH-1:0] held_padded = {{(4*WIDTH-256){1'b0}}, held};
  reg  [WIDTH-1:0]   beat;

  always @(*) begin
    case (send_beat_pending)
      2'd0: beat = held_padded[WIDTH-1:0];
      2'd1: beat = held_padded[2*WIDTH-1:WIDTH];
      2'd2: beat = held_padded[3*WIDTH-1:2*WIDTH];
      default: beat = held_padded[4*WIDTH-1:3*WIDTH];
    endcase
  end

  // output registers
  always @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      res_data <= {WIDTH{1'b0}};
    end else begin
      res_valid <= readout_pending | send_pending;
      if (readout_pending) begin
        res_data <= entry;
      end else if (send_pending) begin
        res_data <= beat;
      end
    end
  end

endmodule
