// Reset and lock control

module reset_ctrl (
  input  wire fabric_clk,
  input  wire core_clk,
  input  wire fabric_rst_n_pin,
  input  wire core_rst_n_pin,
  input  wire lock_pin,
  input  wire test_mode,
  output wire fabric_reset,
  output wire power_on_reset,
  output wire core_reset,
  output wire core_fifo_clear,
  output wire core_in_reset_fabric,
  output wire fabric_reset_core,
  output wire lock_fabric
);

  wire fabric_reset_n;
  wire power_on_reset_n;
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

  // detect power-on, both pins low
  wire power_on_request_n = fabric_rst_n_pin | core_rst_n_pin;

  reset_sync u_power_on_reset_sync (
    .clk(fabric_clk),
    .rst_n_in(power_on_request_n),
    .test_mode(test_mode),
    .rst_n_out(power_on_reset_n)
  );

  assign power_on_reset = !power_on_reset_n;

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

  // hold the core FIFO pointers for 8 cycles
  reg [7:0] reset_age;

  always @(posedge core_clk) begin
    if (!core_reset) begin
      reset_age <= 8'd0;
    end else begin
      reset_age <= {reset_age[6:0], 1'b1};
    end
  end

  assign core_fifo_clear = core_reset & reset_age[7];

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
