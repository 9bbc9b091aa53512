// Command frontend

module cmd_frontend (
  input  wire        clk,
  input  wire        fabric_reset,
  input  wire        fabric_reset_clocked,
  input  wire        power_on_reset,
  input  wire        core_in_reset,
  input  wire        lock_fabric,
  input  wire        cmd_valid,
  input  wire [63:0] cmd_data,
  output reg         cmd_ready,
  output reg  [23:0] pll_div_word,
  output reg         pll_enable,
  output reg         pll_reset,
  input  wire [15:0] lost_samples,
  input  wire [7:0]  rejected_windows_gray,
  output reg         status_valid,
  output wire [63:0] status_data,
  input  wire        status_ready,
  input  wire        core_clk,
  input  wire        core_fifo_clear,
  output wire        cmd_fifo_valid,
  output wire [63:0] cmd_fifo_data,
  input  wire        cmd_fifo_pop,
  input  wire        cmd_fifo_confirm
);

  localparam OPCODE_PLL_CTRL = 4'h1;
  localparam OPCODE_STATUS = 4'h2;
  // restart pulses of 16 cycles start every 4,096 cycles
  localparam [11:0] RESTART_PULSE_LAST = 12'd15;
  localparam [11:0] RESTART_PERIOD_LAST = 12'd4095;

  reg        stage_valid;
  reg [63:0] stage_data;

  wire       command_fifo_full;
  wire [2:0] command_fifo_count;

  // decode the staged packet
  wire [3:0] stage_opcode = stage_data[63:60];
  wire stage_is_core = stage_data[63] & !(stage_data[62] & stage_data[61]);
  wire stage_is_status = (stage_opcode == OPCODE_STATUS);
  wire stage_is_pll = (stage_opcode == OPCODE_PLL_CTRL);

  // Core packets (0x8 to 0xD) go to the FIFO and wait while the core is in reset.
  // Every other opcode runs here, and an unknown one is dropped. The fabric reset keeps
  // the FIFO's write pointer and words and the PLL control registers, so the push and the
  // execution see it as asserted at a fabric edge.
  wire core_push = stage_valid & !fabric_reset_clocked & stage_is_core & !core_in_reset & !command_fifo_full;
  wire fabric_execute = stage_valid & !fabric_reset_clocked & !stage_is_core & !(stage_is_status & status_valid);
  wire stage_leaves = core_push | fabric_execute;
  wire pll_command = fabric_execute & stage_is_pll;
  wire status_command = fabric_execute & stage_is_status;

  wire accept = cmd_valid & cmd_ready;
  wire stage_valid_next = accept | (stage_valid & !stage_leaves);

  // hold one packet in the input stage
  always @(posedge clk) begin
    if (fabric_reset) begin
      stage_valid <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      stage_valid <= stage_valid_next;
      cmd_ready <= !stage_valid_next;
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      stage_data <= cmd_data;
    end
  end

  // Pass core packets to the core. The core confirms a read at its next edge, unless
  // that edge sees it in reset, so this side never sees a packet that the core read at
  // the edge on which its reset began and then discarded. The write pointer is cleared
  // from the second fabric edge that sees the core in reset, after the count below.
  reg core_in_reset_previous;

  async_fifo #(
    .WIDTH(64),
    .ADDRESS_BITS(2),
    .CONFIRM_READS(1)
  ) u_command_fifo (
    .write_clk(clk),
    .write_clear(core_in_reset & core_in_reset_previous),
    .write_enable(core_push),
    .write_data(stage_data),
    .write_full(command_fifo_full),
    .write_count(command_fifo_count),
    .read_clk(core_clk),
    .read_clear(core_fifo_clear),
    .read_enable(cmd_fifo_pop),
    .read_confirm(cmd_fifo_confirm),
    .read_valid(cmd_fifo_valid),
    .read_data(cmd_fifo_data)
  );

  // keep the PLL control registers, reset only at power-on
  reg pll_reset_command;
  reg restart_active;
  reg restart_pulse;
  reg [11:0] restart_count;
  reg lock_previous;

  wire load_divider = stage_data[34] & stage_data[33] & pll_reset_command;

  always @(posedge clk) begin
    if (power_on_reset) begin
      pll_reset_command <= 1'b1;
      pll_enable <= 1'b0;
      pll_div_word <= 24'd0;
    end else if (pll_command) begin
      pll_reset_command <= stage_data[33];
      pll_enable <= stage_data[32];
      if (load_divider) begin
        pll_div_word <= stage_data[23:0];
      end
    end
  end

  // Restart the PLL after loss of lock. The restart begins when lock falls while the PLL
  // is enabled and not held in reset by command, and lasts until lock returns; a PLL_CTRL
  // write does not end it. Its pulses of 16 cycles start every 4,096 cycles, counted from
  // the loss of lock. A pulse starts only while the PLL is enabled and not held in reset
  // by command, and a write that disables the PLL or holds it in reset ends a pulse.
  wire command_enable = stage_data[32];
  wire command_hold = stage_data[33];
  wire restart_allowed = pll_command ? (command_enable & !command_hold) : (pll_enable & !pll_reset_command);
  wire lock_lost = lock_previous & !lock_fabric & pll_enable & !pll_reset_command & !restart_active;

  always @(posedge clk) begin
    if (power_on_reset) begin
      lock_previous <= 1'b0;
    end else begin
      lock_previous <= lock_fabric;
    end
  end

  always @(posedge clk) begin
    if (power_on_reset) begin
      restart_active <= 1'b0;
      restart_pulse <= 1'b0;
      restart_count <= 12'd0;
    end else if (lock_lost) begin
      restart_active <= 1'b1;
      restart_pulse <= restart_allowed;
      restart_count <= 12'd0;
    end else if (restart_active) begin
      restart_count <= restart_count + 1'b1;
      if (restart_pulse) begin
        if (!restart_allowed || restart_count == RESTART_PULSE_LAST) begin
          restart_pulse <= 1'b0;
        end
      end else if (lock_fabric) begin
        restart_active <= 1'b0;
      end else if (restart_count == RESTART_PERIOD_LAST) begin
        restart_pulse <= restart_allowed;
      end
    end
  end

  // Drive the PLL reset pin from one flop, so that a command which ends a
  // restart pulse and sets the reset in the same cycle cannot glitch it.
  always @(posedge clk) begin
    if (power_on_reset) begin
      pll_reset <= 1'b1;
    end else begin
      pll_reset <= pll_reset_command | restart_pulse;
    end
  end

  // Count packets lost to a core reset: those written and not confirmed as read. The
  // count is taken at the second fabric edge that sees the core in reset. A read that the
  // core confirms at its first edge in reset, which comes within one core cycle of the
  // reset, has crossed by then, since the core clock is faster than the fabric clock.
  reg [7:0] lost_packets;
  reg core_in_reset_second;

  wire [8:0] lost_packets_sum = {1'b0, lost_packets} + {6'd0, command_fifo_count};

  always @(posedge clk) begin
    core_in_reset_previous <= core_in_reset;
    core_in_reset_second <= core_in_reset_previous;
  end

  always @(posedge clk) begin
    if (fabric_reset) begin
      lost_packets <= 8'd0;
    end else if (core_in_reset && core_in_reset_previous && !core_in_reset_second) begin
      lost_packets <= lost_packets_sum[7:0] | {8{lost_packets_sum[8]}};
    end
  end

  // synchronize the rejected-window Gray count
  wire [7:0] rejected_gray_fabric;
  wire [7:0] rejected_windows;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : rejected_sync
      sync_2ff u_rejected_sync (
        .clk(clk),
        .d(rejected_windows_gray[bit_index]),
        .q(rejected_gray_fabric[bit_index])
      );
    end
  endgenerate

  // convert it to binary
  assign rejected_windows[7] = rejected_gray_fabric[7];

  generate
    for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin : rejected_binary
      assign rejected_windows[bit_index] = rejected_windows[bit_index+1] ^ rejected_gray_fabric[bit_index];
    end
  endgenerate

  // The core's count is unknown until its clock has run, so the reply
  // shows 0 while the core is in reset.
  wire [7:0] rejected_reported = rejected_windows & {8{!core_in_reset}};

  // buffer one status reply
  always @(posedge clk) begin
    if (fabric_reset) begin
      status_valid <= 1'b0;
    end else if (status_command) begin
      status_valid <= 1'b1;
    end else if (status_ready) begin
      status_valid <= 1'b0;
    end
  end

  // The kind field is constant and is not registered.
  reg [59:0] status_fields;

  always @(posedge clk) begin
    if (status_command) begin
      status_fields <= {lock_fabric, core_in_reset, pll_reset, pll_enable, pll_div_word, lost_packets, lost_samples, rejected_reported};
    end
  end

  assign status_data = {4'hF, status_fields};

endmodule
