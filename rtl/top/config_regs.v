// Core packet decoder and settings

module config_regs (
  input  wire        clk,
  input  wire        reset,
  input  wire        reset_clocked,
  input  wire        cmd_fifo_valid,
  input  wire [63:0] cmd_fifo_data,
  output wire        cmd_fifo_pop,
  input  wire        search_pending,
  input  wire [1:0]  queue_count,
  input  wire        capture_active,
  input  wire [3:0]  tag_valid,
  output reg         cfg_valid,
  output reg  [4:0]  cfg_addr,
  output reg  [31:0] cfg_data,
  output reg  [18:0] threshold,
  output reg  [15:0] window_gap,
  output reg  [2:0]  window_count,
  output reg  [11:0] window_beams,
  output wire        capture_start,
  output wire        search_push,
  output wire [3:0]  search_mask,
  output reg  [7:0]  rejected_windows_gray
);

  localparam [3:0] OP_REPLICA = 4'h8;
  localparam [3:0] OP_SCALE = 4'h9;
  localparam [3:0] OP_THRESHOLD = 4'hA;
  localparam [3:0] OP_WINDOW = 4'hB;
  localparam [3:0] OP_CAPTURE = 4'hC;
  localparam [3:0] OP_SEARCH = 4'hD;

  wire [3:0] opcode = cmd_fifo_data[63:60];

  wire is_replica = opcode == OP_REPLICA;
  wire is_scale = opcode == OP_SCALE;
  wire is_threshold = opcode == OP_THRESHOLD;
  wire is_window = opcode == OP_WINDOW;
  wire is_capture = opcode == OP_CAPTURE;
  wire is_search = opcode == OP_SEARCH;
  wire is_setting = is_replica | is_scale | is_threshold;

  // Hold packets at the head. One queue entry stays free while a window is
  // captured, and the window's search always finds room at its last sample.
  wire queue_full = queue_count[1];
  wire queue_empty = queue_count == 2'd0;
  wire setting_hold = is_setting & search_pending;
  wire window_hold = is_window & capture_active;
  wire capture_hold = is_capture & (capture_active | queue_full);
  wire search_hold = is_search & (capture_active ? !queue_empty : queue_full);
  wire hold = setting_hold | window_hold | capture_hold | search_hold;

  // The FIFO's read pointer is kept by the core reset until the FIFO clear, so the pop
  // takes the reset as asserted at a core edge.
  assign cmd_fifo_pop = cmd_fifo_valid & !hold & !reset_clocked;

  wire execute_replica = cmd_fifo_pop & is_replica;
  wire execute_scale = cmd_fifo_pop & is_scale;
  wire execute_threshold = cmd_fifo_pop & is_threshold;
  wire execute_window = cmd_fifo_pop & is_window;

  assign capture_start = cmd_fifo_pop & is_capture;
  assign search_push = cmd_fifo_pop & is_search;
  assign search_mask = cmd_fifo_data[3:0] & tag_valid;

  // send configuration writes
  always @(posedge clk) begin
    if (reset) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= execute_replica | execute_scale;
    end
  end

  always @(posedge clk) begin
    if (execute_replica) begin
      cfg_addr <= {2'b00, cmd_fifo_data[34:32]};
      cfg_data <= cmd_fifo_data[31:0];
    end else if (execute_scale) begin
      cfg_addr <= 5'd8;
      cfg_data <= {29'd0, cmd_fifo_data[2:0]};
    end
  end

  // hold the threshold
  always @(posedge clk) begin
    if (reset) begin
      threshold <= 19'd0;
    end else if (execute_threshold) begin
      threshold <= cmd_fifo_data[18:0];
    end
  end

  // load window settings
  wire [2:0] requested_count = cmd_fifo_data[18:16];
  wire window_accepted = requested_count != 3'd0 && requested_count <= 3'd4;

  always @(posedge clk) begin
    if (reset) begin
      window_gap <= 16'd0;
      window_count <= 3'd1;
      window_beams <= 12'd0;
    end else if (execute_window & window_accepted) begin
      window_gap <= cmd_fifo_data[15:0];
      window_count <= requested_count;
      window_beams <= cmd_fifo_data[30:19];
    end
  end

  // Count rejected windows. The count crosses to the fabric bit by bit and is
  // kept in Gray code straight from a register.
  reg  [7:0] rejected_count;
  wire [7:0] rejected_next = rejected_count + 8'd1;
  wire count_rejected = execute_window & !window_accepted & (rejected_count != 8'hFF);

  always @(posedge clk) begin
    if (reset) begin
      rejected_count <= 8'd0;
      rejected_windows_gray <= 8'd0;
    end else if (count_rejected) begin
      rejected_count <= rejected_next;
      rejected_windows_gray <= rejected_next ^ (rejected_next >> 1);
    end
  end

endmodule
