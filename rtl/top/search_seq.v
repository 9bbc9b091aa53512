// Search queue and partition request sequencer

module search_seq #(
  parameter NUM_HYP = 8
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        window_done,
  input  wire [3:0]  window_mask,
  input  wire        window_dropped,
  input  wire        search_push,
  input  wire [3:0]  search_mask,
  input  wire [3:0]  tag_valid,
  input  wire [11:0] tag_beam,
  input  wire [3:0]  writing_slots,
  output wire [3:0]  busy_slots,
  output wire [3:0]  claim_slots,
  output wire        search_pending,
  output wire [1:0]  queue_count,
  output reg         ctl_valid,
  output reg  [1:0]  ctl_op,
  output reg  [1:0]  ctl_slot,
  output reg  [2:0]  ctl_beam,
  output reg  [6:0]  ctl_offset,
  output reg         ctl_clear,
  output reg         acc_rd_valid,
  output reg  [2:0]  acc_rd_beam,
  output reg  [6:0]  acc_rd_offset,
  output reg  [7:0]  reduce_mask,
  input  wire        partitions_busy,
  output reg         peak_clear,
  output wire        peak_enable,
  output wire [7:0]  beam_mask,
  input  wire [2:0]  peak_beam,
  input  wire [6:0]  peak_offset,
  output reg         interp_start,
  input  wire        interp_done,
  output reg         estimate_clear,
  output wire        estimate_enable,
  input  wire        estimate_busy,
  output reg         angle_start,
  input  wire        angle_done,
  input  wire        rpt_fifo_ready,
  output wire        write_timing,
  output wire        write_frequency,
  output reg  [3:0]  search_number,
  output reg  [3:0]  search_slots,
  output reg  [3:0]  frequency_slots,
  output reg         search_empty,
  output reg         search_commanded,
  output reg         search_dropped
);

  // count segment sum beats
  localparam BEATS = (256 + 16 * NUM_HYP - 1) / (16 * NUM_HYP);

  // Cycles from a request leaving this unit to a trusted busy flag, and from
  // the last readout or send request to its result being in the peak tracker
  // or the estimator. Both follow the band pipe and reduce tree depths.
  localparam [3:0] BUSY_GUARD = 4'd10;
  localparam [3:0] DRAIN = 4'd12;

  localparam [1:0] OP_CORRELATE = 2'd0;
  localparam [1:0] OP_RECOMPUTE = 2'd1;
  localparam [1:0] OP_SEND = 2'd2;

  localparam [3:0] IDLE = 4'd0;
  localparam [3:0] CORRELATE = 4'd1;
  localparam [3:0] CORRELATE_WAIT = 4'd2;
  localparam [3:0] READ = 4'd3;
  localparam [3:0] READ_DRAIN = 4'd4;
  localparam [3:0] INTERPOLATE = 4'd5;
  localparam [3:0] TIMING_WORD = 4'd6;
  localparam [3:0] RECOMPUTE = 4'd7;
  localparam [3:0] RECOMPUTE_WAIT = 4'd8;
  localparam [3:0] SEND = 4'd9;
  localparam [3:0] ESTIMATE_DRAIN = 4'd10;
  localparam [3:0] ANGLE = 4'd11;
  localparam [3:0] FREQUENCY_WORD = 4'd12;

  reg [3:0] state;

  // queue searches as {dropped, window, mask}
  reg [1:0] queue_valid;
  reg [5:0] queue_entry0;
  reg [5:0] queue_entry1;

  wire [3:0] head_mask = queue_entry0[3:0];
  wire head_window = queue_entry0[4];
  wire head_dropped = queue_entry0[5];

  // A commanded search waits while a capture writes one of its slots.
  wire head_blocked = !head_window & |(head_mask & writing_slots);
  wire start = (state == IDLE) & queue_valid[0] & !head_blocked;

  wire [5:0] window_entry = {window_dropped, 1'b1, window_mask};
  wire [5:0] command_entry = {1'b0, 1'b0, search_mask};
  wire push_first = window_done | search_push;
  wire push_second = window_done & search_push;
  wire [5:0] first_entry = window_done ? window_entry : command_entry;

  wire       kept_valid0 = start ? queue_valid[1] : queue_valid[0];
  wire       kept_valid1 = start ? 1'b0 : queue_valid[1];
  wire [5:0] kept_entry0 = start ? queue_entry1 : queue_entry0;

  always @(posedge clk) begin
    if (reset) begin
      queue_valid <= 2'b00;
      queue_entry0 <= 6'd0;
      queue_entry1 <= 6'd0;
    end else begin
      queue_valid[0] <= kept_valid0 | push_first;
      queue_valid[1] <= kept_valid1 | (kept_valid0 & push_first) | push_second;
      queue_entry0 <= kept_valid0 ? kept_entry0 : first_entry;
      if (kept_valid0 & !kept_valid1) begin
        queue_entry1 <= first_entry;
      end else if (!kept_valid0) begin
        queue_entry1 <= command_entry;
      end
    end
  end

  // check for queue overflow
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(kept_valid1 & push_first) & !(kept_valid0 & push_second));
    end
  end

  assign queue_count = {1'b0, queue_valid[0]} + {1'b0, queue_valid[1]};
  assign search_pending = (state != IDLE) | queue_valid[0];
  assign claim_slots = start ? head_mask : 4'd0;

  // mark running and queued window slots busy
  wire [3:0] running_slots = (state != IDLE) ? search_slots : 4'd0;
  wire [3:0] queued_window0 = (queue_valid[0] & queue_entry0[4]) ? queue_entry0[3:0] : 4'd0;
  wire [3:0] queued_window1 = (queue_valid[1] & queue_entry1[4]) ? queue_entry1[3:0] : 4'd0;

  assign busy_slots = running_slots | queued_window0 | queued_window1;

  // hold sequencing state
  reg [2:0] slot_index;
  reg [7:0] beams_seen;
  reg [3:0] wait_count;
  reg [9:0] send_count;
  reg       word_pushed;

  assign beam_mask = beams_seen;

  wire [1:0] slot = slot_index[1:0];
  wire [2:0] slot_beam = tag_beam[3*slot +: 3];
  wire [7:0] slot_beam_bit = 8'b00000001 << slot_beam;
  wire last_slot = slot_index[1:0] == 2'd3;

  wire guard_done = wait_count == BUSY_GUARD;
  wire drain_done = wait_count == DRAIN;

  // find the next readout beam
  wire [7:0] beams_above = beams_seen & (8'hFE << acc_rd_beam);
  reg  [2:0] next_beam;
  reg  [2:0] first_beam;
  integer b;

  always @(*) begin
    next_beam = 3'd0;
    first_beam = 3'd0;
    for (b = 7; b >= 0; b = b - 1) begin
      if (beams_above[b]) begin
        next_beam = b[2:0];
      end
      if (beams_seen[b]) begin
        first_beam = b[2:0];
      end
    end
  end

  // select slots of the peak beam
  reg [3:0] peak_beam_slots;
  integer s;

  always @(*) begin
    for (s = 0; s < 4; s = s + 1) begin
      peak_beam_slots[s] = search_slots[s] & (tag_beam[3*s +: 3] == peak_beam);
    end
  end

  // request report words
  wire word_allowed = rpt_fifo_ready & !word_pushed;

  assign write_timing = (state == TIMING_WORD) & word_allowed;
  assign write_frequency = (state == FREQUENCY_WORD) & word_allowed;

  always @(posedge clk) begin
    if (reset) begin
      word_pushed <= 1'b0;
    end else begin
      word_pushed <= write_timing | write_frequency;
    end
  end

  // enable reduce tree consumers
  assign peak_enable = (state == READ) | (state == READ_DRAIN);
  assign estimate_enable = (state == RECOMPUTE) | (state == RECOMPUTE_WAIT) | (state == SEND) |
                           (state == ESTIMATE_DRAIN);

  // Schedule the sends. The estimator needs 113 cycles for the seven segment
  // pairs of a partition, and each partition gets 128.
  wire [2:0] send_partition = send_count[9:7];
  wire [6:0] send_step = send_count[6:0];
  wire send_now = (state == SEND) & (send_step < BEATS);

  // step through the search
  always @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      slot_index <= 3'd0;
      beams_seen <= 8'd0;
      wait_count <= 4'd0;
      send_count <= 10'd0;
      search_number <= 4'd0;
      search_slots <= 4'd0;
      frequency_slots <= 4'd0;
      search_empty <= 1'b0;
      search_commanded <= 1'b0;
      search_dropped <= 1'b0;
      peak_clear <= 1'b0;
      estimate_clear <= 1'b0;
      interp_start <= 1'b0;
      angle_start <= 1'b0;
    end else begin
      peak_clear <= 1'b0;
      estimate_clear <= 1'b0;
      interp_start <= 1'b0;
      angle_start <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            search_slots <= head_mask & tag_valid;
            search_empty <= (head_mask & tag_valid) == 4'd0;
            search_commanded <= !head_window;
            search_dropped <= head_dropped;
            frequency_slots <= 4'd0;
            slot_index <= 3'd0;
            beams_seen <= 8'd0;
            peak_clear <= 1'b1;
            estimate_clear <= 1'b1;
            state <= ((head_mask & tag_valid) == 4'd0) ? TIMING_WORD : CORRELATE;
          end
        end

        CORRELATE: begin
          if (search_slots[slot]) begin
            beams_seen <= beams_seen | slot_beam_bit;
          end
          slot_index <= slot_index + 3'd1;
          wait_count <= 4'd0;
          if (last_slot) begin
            state <= CORRELATE_WAIT;
          end
        end

        CORRELATE_WAIT: begin
          if (!guard_done) begin
            wait_count <= wait_count + 4'd1;
          end else if (!partitions_busy) begin
            state <= READ;
          end
        end

        READ: begin
          wait_count <= 4'd0;
          if (acc_rd_offset == 7'd127 && beams_above == 8'd0) begin
            state <= READ_DRAIN;
          end
        end

        READ_DRAIN: begin
          if (!drain_done) begin
            wait_count <= wait_count + 4'd1;
          end else begin
            interp_start <= 1'b1;
            state <= INTERPOLATE;
          end
        end

        INTERPOLATE: begin
          if (interp_done) begin
            frequency_slots <= peak_beam_slots;
            state <= TIMING_WORD;
          end
        end

        TIMING_WORD: begin
          slot_index <= 3'd0;
          if (word_allowed) begin
            state <= search_empty ? FREQUENCY_WORD : RECOMPUTE;
          end
        end

        RECOMPUTE: begin
          wait_count <= 4'd0;
          send_count <= 10'd0;
          if (slot_index[2]) begin
            state <= ESTIMATE_DRAIN;
          end else begin
            slot_index <= slot_index + 3'd1;
            if (frequency_slots[slot]) begin
              state <= RECOMPUTE_WAIT;
            end
          end
        end

        RECOMPUTE_WAIT: begin
          if (!guard_done) begin
            wait_count <= wait_count + 4'd1;
          end else if (!partitions_busy) begin
            state <= SEND;
          end
        end

        SEND: begin
          send_count <= send_count + 10'd1;
          if (send_count == 10'd1023) begin
            state <= RECOMPUTE;
          end
        end

        ESTIMATE_DRAIN: begin
          if (!drain_done) begin
            wait_count <= wait_count + 4'd1;
          end else if (!estimate_busy) begin
            angle_start <= 1'b1;
            state <= ANGLE;
          end
        end

        ANGLE: begin
          if (angle_done) begin
            state <= FREQUENCY_WORD;
          end
        end

        FREQUENCY_WORD: begin
          if (word_allowed) begin
            search_number <= search_number + 4'd1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // issue partition requests
  wire issue_correlate = (state == CORRELATE) & search_slots[slot];
  wire issue_recompute = (state == RECOMPUTE) & !slot_index[2] & frequency_slots[slot];

  always @(posedge clk) begin
    if (reset) begin
      ctl_valid <= 1'b0;
      ctl_op <= 2'd0;
      ctl_slot <= 2'd0;
      ctl_beam <= 3'd0;
      ctl_offset <= 7'd0;
      ctl_clear <= 1'b0;
    end else begin
      ctl_valid <= issue_correlate | issue_recompute | send_now;
      if (issue_correlate) begin
        ctl_op <= OP_CORRELATE;
        ctl_slot <= slot;
        ctl_beam <= slot_beam;
        ctl_offset <= 7'd0;
        ctl_clear <= !(|(beams_seen & slot_beam_bit));
      end else if (issue_recompute) begin
        ctl_op <= OP_RECOMPUTE;
        ctl_slot <= slot;
        ctl_beam <= 3'd0;
        ctl_offset <= peak_offset;
        ctl_clear <= 1'b0;
      end else if (send_now) begin
        ctl_op <= OP_SEND;
        ctl_slot <= 2'd0;
        ctl_beam <= 3'd0;
        ctl_offset <= {5'd0, send_step[1:0]};
        ctl_clear <= 1'b0;
      end
    end
  end

  // issue readout requests
  always @(posedge clk) begin
    if (reset) begin
      acc_rd_valid <= 1'b0;
      acc_rd_beam <= 3'd0;
      acc_rd_offset <= 7'd0;
    end else if (state == CORRELATE_WAIT) begin
      acc_rd_valid <= guard_done & !partitions_busy;
      acc_rd_beam <= first_beam;
      acc_rd_offset <= 7'd0;
    end else if (state == READ) begin
      acc_rd_valid <= !(acc_rd_offset == 7'd127 && beams_above == 8'd0);
      acc_rd_offset <= acc_rd_offset + 7'd1;
      if (acc_rd_offset == 7'd127) begin
        acc_rd_beam <= next_beam;
      end
    end else begin
      acc_rd_valid <= 1'b0;
    end
  end

  // Delay the partition mask of the reduce tree. The beat of a send reaches
  // the reduce tree five cycles after the request register (band pipe, three
  // partition cycles, band input register), and the reduce tree registers the
  // mask once more under each column, so this delay is one cycle shorter.
  localparam MASK_DELAY = 4;

  reg [3:0] send_delay [0:MASK_DELAY-1];
  integer d;

  always @(posedge clk) begin
    if (reset) begin
      for (d = 0; d < MASK_DELAY; d = d + 1) begin
        send_delay[d] <= 4'd0;
      end
      reduce_mask <= 8'hFF;
    end else begin
      send_delay[0] <= {send_now, send_partition};
      for (d = 1; d < MASK_DELAY; d = d + 1) begin
        send_delay[d] <= send_delay[d-1];
      end
      reduce_mask <= send_delay[MASK_DELAY-1][3] ? (8'b00000001 << send_delay[MASK_DELAY-1][2:0]) : 8'hFF;
    end
  end

endmodule
