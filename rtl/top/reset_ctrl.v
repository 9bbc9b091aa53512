// Reset and lock control

module reset_ctrl (
  input  wire fabric_clk,
  input  wire core_clk,
  input  wire fabric_rst_n_pin,
  input  wire core_rst_n_pin,
  input  wire lock_pin,
  input  wire test_mode,
  output wire fabric_reset,
  output reg  fabric_reset_clocked,
  output reg  power_on_reset,
  output wire core_reset,
  output wire core_reset_clocked,
  output wire core_fifo_clear,
  output wire core_in_reset_fabric,
  output wire fabric_reset_core,
  output wire lock_fabric
);

  wire fabric_reset_n;
  wire core_reset_n;
  wire core_in_reset_fabric_n;
  wire fabric_reset_core_n;

  // synchronize the fabric reset
  reset_sync u_fabric_reset_sync (
    .clk(fabric_clk),
    .rst_n_in(fabric_rst_n_pin),
    .test_mode(test_mode),
    .rst_n_out(fabric_reset_n)
  );

  assign fabric_reset = !fabric_reset_n;

  // The fabric reset is asserted asynchronously. The enables of registers that it keeps
  // (crossing FIFO pointers and words, PLL control registers) take this copy, asserted at
  // a fabric edge, so that a reset at any instant leaves them fully updated or untouched.
  always @(posedge fabric_clk) begin
    fabric_reset_clocked <= fabric_reset;
  end

  // Detect power-on from the synchronized levels of both pins: both low at three fabric
  // edges in a row. Pins whose low phases overlap by less than a fabric cycle never
  // reach the power-on reset, which is a register and asserts at a fabric edge.
  wire fabric_pin_fabric;
  wire core_pin_fabric;

  sync_2ff u_fabric_pin_sync (
    .clk(fabric_clk),
    .d(fabric_rst_n_pin),
    .q(fabric_pin_fabric)
  );

  sync_2ff u_core_pin_sync (
    .clk(fabric_clk),
    .d(core_rst_n_pin),
    .q(core_pin_fabric)
  );

  wire both_pins_low = !fabric_pin_fabric & !core_pin_fabric;
  reg [1:0] both_pins_low_history;

  always @(posedge fabric_clk) begin
    both_pins_low_history <= {both_pins_low_history[0], both_pins_low};
    power_on_reset <= both_pins_low & (&both_pins_low_history);
  end

  // Build the core reset as one chain of 2 synchronizing and 16 hold stages, so
  // that core_reset comes from a single flop that the pin or a loss of lock
  // clears at once. Ignore lock in test mode, where the PLL is clamped in reset.
  wire core_request_n = core_rst_n_pin & (lock_pin | test_mode);

  reset_sync #(
    .STAGES(18)
  ) u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_request_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  assign core_reset = !core_reset_n;

  // Count core cycles in reset. The first stage is the core reset asserted at a core
  // edge, for the enables of registers that the core reset keeps (the read pointers of
  // the command and sample FIFOs, and the command FIFO's confirmed read pointer). The core clears its FIFO pointers from the last stage,
  // after eight cycles in reset, so that the fabric has closed its side first.
  reg [7:0] reset_age;

  always @(posedge core_clk) begin
    if (!core_reset) begin
      reset_age <= 8'd0;
    end else begin
      reset_age <= {reset_age[6:0], 1'b1};
    end
  end

  assign core_reset_clocked = reset_age[0];
  assign core_fifo_clear = reset_age[7];

  // pass the core reset to the fabric
  sync_2ff u_core_in_reset_sync (
    .clk(fabric_clk),
    .d(core_reset_n),
    .q(core_in_reset_fabric_n)
  );

  assign core_in_reset_fabric = !core_in_reset_fabric_n;

  // pass the fabric reset to the core
  sync_2ff u_fabric_reset_sync_core (
    .clk(core_clk),
    .d(fabric_reset_n),
    .q(fabric_reset_core_n)
  );

  assign fabric_reset_core = !fabric_reset_core_n;

  // synchronize lock
  sync_2ff u_lock_sync (
    .clk(fabric_clk),
    .d(lock_pin),
    .q(lock_fabric)
  );

endmodule
