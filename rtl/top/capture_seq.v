// Window capture into the sample slots

module capture_seq (
  input  wire         clk,
  input  wire         reset,
  input  wire         reset_clocked,
  input  wire         smp_fifo_valid,
  input  wire [127:0] smp_fifo_data,
  output wire         smp_fifo_pop,
  input  wire         capture_start,
  input  wire [15:0]  window_gap,
  input  wire [2:0]   window_count,
  input  wire [11:0]  window_beams,
  input  wire         fabric_reset_core,
  input  wire [3:0]   busy_slots,
  input  wire [3:0]   claim_slots,
  output reg          smp_valid,
  output reg  [9:0]   smp_addr,
  output reg  [127:0] smp_data,
  output reg          capture_active,
  output reg  [3:0]   writing_slots,
  output reg  [3:0]   tag_valid,
  output reg  [11:0]  tag_beam,
  output wire         window_done,
  output wire [3:0]   window_mask,
  output wire         window_dropped
);

  reg        in_gap;
  reg  [7:0] sample_index;
  reg  [15:0] gap_index;
  reg  [2:0] burst_index;
  reg  [1:0] slot_pointer;
  reg  [1:0] current_slot;
  reg        burst_dropped;
  reg  [3:0] done_mask;
  reg        any_dropped;
  reg        fabric_reset_previous;

  // The FIFO's read pointer is kept by the core reset until the FIFO clear, so the pop
  // takes the reset as asserted at a core edge.
  assign smp_fifo_pop = smp_fifo_valid & !reset_clocked;

  // abandon on a fabric reset
  wire abandon = capture_active & fabric_reset_core & !fabric_reset_previous;

  always @(posedge clk) begin
    if (reset) begin
      fabric_reset_previous <= 1'b1;
    end else begin
      fabric_reset_previous <= fabric_reset_core;
    end
  end

  // track the window position
  wire take = smp_fifo_pop & capture_active & !abandon;
  wire take_burst = take & !in_gap;
  wire take_gap = take & in_gap;
  wire burst_first = take_burst & (sample_index == 8'd0);
  wire burst_last = take_burst & (sample_index == 8'd255);
  wire gap_last = take_gap & (gap_index == window_gap - 16'd1);
  wire window_last = burst_last & (burst_index == window_count - 3'd1);

  // A slot claimed by a search that starts in this very cycle counts as busy.
  wire [3:0] pointer_slot = 4'b0001 << slot_pointer;
  wire first_dropped = |(pointer_slot & (busy_slots | claim_slots));
  wire dropped_now = burst_first ? first_dropped : burst_dropped;
  wire write_now = take_burst & !dropped_now;
  wire [1:0] slot_now = burst_first ? slot_pointer : current_slot;

  // advance the window
  always @(posedge clk) begin
    if (reset) begin
      capture_active <= 1'b0;
      in_gap <= 1'b0;
      sample_index <= 8'd0;
      gap_index <= 16'd0;
      burst_index <= 3'd0;
      slot_pointer <= 2'd0;
      current_slot <= 2'd0;
      burst_dropped <= 1'b0;
      done_mask <= 4'd0;
      any_dropped <= 1'b0;
    end else if (capture_start) begin
      capture_active <= 1'b1;
      in_gap <= 1'b0;
      sample_index <= 8'd0;
      burst_index <= 3'd0;
      done_mask <= 4'd0;
      any_dropped <= 1'b0;
    end else if (abandon | window_last) begin
      capture_active <= 1'b0;
    end else begin
      if (burst_first) begin
        slot_pointer <= slot_pointer + 2'd1;
        current_slot <= slot_pointer;
        burst_dropped <= first_dropped;
      end

      if (take_burst) begin
        sample_index <= sample_index + 8'd1;
      end

      if (burst_last) begin
        burst_index <= burst_index + 3'd1;
        in_gap <= window_gap != 16'd0;
        gap_index <= 16'd0;
        if (dropped_now) begin
          any_dropped <= 1'b1;
        end else begin
          done_mask <= done_mask | (4'b0001 << current_slot);
        end
      end

      if (take_gap) begin
        gap_index <= gap_index + 16'd1;
      end

      if (gap_last) begin
        in_gap <= 1'b0;
      end
    end
  end

  // mark the slot in writing
  always @(posedge clk) begin
    if (reset) begin
      writing_slots <= 4'd0;
    end else if (burst_first & !first_dropped) begin
      writing_slots <= pointer_slot;
    end else if (burst_last | abandon) begin
      writing_slots <= 4'd0;
    end
  end

  // update slot tags
  wire [3:0] complete_slot = (burst_last & !dropped_now) ? (4'b0001 << current_slot) : 4'd0;
  wire [3:0] opened_slot = (burst_first & !first_dropped) ? pointer_slot : 4'd0;
  wire [2:0] burst_beam = window_beams[3*burst_index +: 3];

  integer slot;

  always @(posedge clk) begin
    if (reset) begin
      tag_valid <= 4'd0;
      tag_beam <= 12'd0;
    end else begin
      tag_valid <= (tag_valid & ~opened_slot) | complete_slot;
      for (slot = 0; slot < 4; slot = slot + 1) begin
        if (complete_slot[slot]) begin
          tag_beam[3*slot +: 3] <= burst_beam;
        end
      end
    end
  end

  // request the window search
  assign window_done = abandon | window_last;
  assign window_mask = done_mask | complete_slot;
  assign window_dropped = any_dropped | abandon | (window_last & dropped_now);

  // send samples to partitions
  always @(posedge clk) begin
    if (reset) begin
      smp_valid <= 1'b0;
    end else begin
      smp_valid <= write_now;
    end
  end

  // Address and data load every cycle and need no enable. They are read only
  // with smp_valid.
  always @(posedge clk) begin
    smp_addr <= {slot_now, sample_index};
    smp_data <= smp_fifo_data;
  end

endmodule
