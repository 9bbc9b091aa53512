// Partition control

module stream_control (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,
  output reg          reset_n,
  input  wire         ctl_valid,
  input  wire [1:0]   ctl_op,
  input  wire [1:0]   ctl_slot,
  input  wire [2:0]   ctl_beam,
  input  wire [6:0]   ctl_offset,
  input  wire         ctl_clear,
  input  wire         cfg_valid,
  input  wire [4:0]   cfg_addr,
  input  wire [31:0]  cfg_data,
  input  wire         acc_rd_valid,
  input  wire [2:0]   acc_rd_beam,
  input  wire [6:0]   acc_rd_offset,
  output reg          sts_busy,
  output wire [255:0] replica,
  output reg  [2:0]   scale,
  output wire         job_valid,
  output wire         job_recompute,
  output wire [1:0]   job_slot,
  output wire [2:0]   job_beam,
  output wire [6:0]   job_offset,
  output wire         job_clear,
  input  wire         job_take,
  input  wire         correlate_done,
  input  wire         recompute_done,
  output wire         readout_enable,
  output wire [2:0]   readout_beam,
  output wire [6:0]   readout_offset,
  output wire         send_enable,
  output wire [1:0]   send_beat
);

  genvar w;

  // Register the reset once for the whole partition. The input valid
  // registers take the pin directly, so a request in the first cycle after
  // reset meets logic that has already left reset.
  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  // input registers
  reg        ctl_valid_q;
  reg [1:0]  ctl_op_q;
  reg [1:0]  ctl_slot_q;
  reg [2:0]  ctl_beam_q;
  reg [6:0]  ctl_offset_q;
  reg        ctl_clear_q;
  reg        cfg_valid_q;
  reg [4:0]  cfg_addr_q;
  reg [31:0] cfg_data_q;
  reg        acc_rd_valid_q;
  reg [2:0]  acc_rd_beam_q;
  reg [6:0]  acc_rd_offset_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      ctl_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      acc_rd_valid_q <= 1'b0;
    end else begin
      ctl_valid_q <= ctl_valid;
      cfg_valid_q <= cfg_valid;
      acc_rd_valid_q <= acc_rd_valid;
    end
  end

  always @(posedge clk) begin
    ctl_op_q <= ctl_op;
    ctl_slot_q <= ctl_slot;
    ctl_beam_q <= ctl_beam;
    ctl_offset_q <= ctl_offset;
    ctl_clear_q <= ctl_clear;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
    acc_rd_beam_q <= acc_rd_beam;
    acc_rd_offset_q <= acc_rd_offset;
  end

  // request queue
  reg [13:0] queue [0:3];
  reg [1:0]  write_pointer;
  reg [1:0]  read_pointer;
  reg [2:0]  queue_count;

  wire job_request = ctl_valid_q & ~ctl_op_q[1];
  wire push = job_request & ~queue_count[2];

  always @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (job_take) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push & ~job_take) begin
        queue_count <= queue_count + 3'd1;
      end else if (job_take & ~push) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= {ctl_op_q[0], ctl_slot_q, ctl_beam_q, ctl_offset_q, ctl_clear_q};
    end
  end

  wire [13:0] head = queue[read_pointer];

  assign job_valid = (queue_count != 3'd0);
  assign job_recompute = head[13];
  assign job_slot = head[12:11];
  assign job_beam = head[10:8];
  assign job_offset = head[7:1];
  assign job_clear = head[0];

  // busy status
  reg  [3:0] jobs;
  wire [3:0] jobs_next = jobs + {3'd0, push} - {3'd0, correlate_done} - {3'd0, recompute_done};
  reg        busy_seen;

  always @(posedge clk) begin
    if (!reset_n) begin
      jobs <= 4'd0;
      sts_busy <= 1'b0;
      busy_seen <= 1'b0;
    end else begin
      jobs <= jobs_next;
      sts_busy <= (jobs_next != 4'd0);
      busy_seen <= sts_busy;
    end
  end

  // A readout is judged by sts_busy as the port showed it in the cycle of
  // the request, which busy_seen holds while the request is registered.
  assign readout_enable = acc_rd_valid_q & ~busy_seen;
  assign readout_beam = acc_rd_beam_q;
  assign readout_offset = acc_rd_offset_q;

  // send
  assign send_enable = ctl_valid_q & (ctl_op_q == 2'd2);
  assign send_beat = ctl_offset_q[1:0];

  // replica words, cleared by reset
  generate
    for (w = 0; w < 8; w = w + 1) begin : replica_word
      wire        word_clock;
      reg  [31:0] word;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (~reset_n | (cfg_valid_q & (cfg_addr_q == w))),
        .test_enable (test_enable),
        .gclk        (word_clock)
      );

      always @(posedge word_clock) begin
        if (!reset_n) begin
          word <= 32'd0;
        end else begin
          word <= cfg_data_q;
        end
      end

      assign replica[32*w+31:32*w] = word;
    end
  endgenerate

  // magnitude scale
  always @(posedge clk) begin
    if (!reset_n) begin
      scale <= 3'd0;
    end else if (cfg_valid_q & (cfg_addr_q == 5'd8)) begin
      scale <= cfg_data_q[2:0];
    end
  end

endmodule
