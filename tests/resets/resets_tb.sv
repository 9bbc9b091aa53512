// Zaruma-FTE reset timing testbench

`timescale 1ns / 1ps

module resets_tb;

  localparam real FABRIC_PERIOD = 2.0;
  localparam real REF_PERIOD = 6.5104;
  localparam [23:0] DIVIDER = 24'h075300;

  localparam [63:0] PLL_SETUP_PACKET = 64'h1000_0007_0007_5300;
  localparam [63:0] PLL_RUN_PACKET = 64'h1000_0001_0000_0000;
  localparam [63:0] STATUS_PACKET = 64'h2000_0000_0000_0000;
  localparam [63:0] WINDOW_PACKET = 64'hB000_0000_0001_0000;
  localparam [63:0] SEARCH_PACKET = 64'hD000_0000_0000_000F;

  // Reset instants: 1/8, 3/8, 5/8 and 7/8 of the cycle after a rising edge, and
  // EDGE_MARGIN before the next rising edge
  localparam integer PHASES = 5;
  localparam real EDGE_MARGIN = 0.010;

  // limits
  localparam integer TARGET_WAIT_CYCLES = 500;
  localparam integer TARGET_WAIT_CORE_CYCLES = 1200;
  localparam integer RECOVERY_CYCLES = 16;
  localparam integer PACKET_WAIT_CYCLES = 5000;
  localparam real WATCHDOG_NS = 15000.0;

  reg fabric_clk = 1'b0;
  reg ref_clk = 1'b0;
  reg scan_clk = 1'b0;
  reg fabric_rst_n = 1'b1;
  reg core_rst_n = 1'b1;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;
  reg smp_valid = 1'b0;
  reg [127:0] smp_data = 128'd0;
  reg cmd_valid = 1'b0;
  reg [63:0] cmd_data = 64'd0;
  wire cmd_ready;
  wire rpt_valid;
  wire [63:0] rpt_data;
  reg rpt_ready = 1'b0;

  fte_top dut (
    .ref_clk(ref_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .core_rst_n(core_rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(rpt_ready)
  );

  // Enables under watch. The first four belong to the fabric clock, the rest to the core clock.
  localparam integer ENABLES = 8;
  localparam integer FABRIC_ENABLES = 4;

  wire [ENABLES-1:0] enables = {
    dut.u_cmd_frontend.u_command_fifo.read_confirm,
    dut.u_report_backend.u_report_fifo.write_enable,
    dut.u_sample_fifo.u_sample_fifo.read_enable,
    dut.u_cmd_frontend.u_command_fifo.read_enable,
    dut.u_cmd_frontend.pll_command,
    dut.u_report_backend.u_report_fifo.read_enable,
    dut.u_sample_fifo.u_sample_fifo.write_enable,
    dut.u_cmd_frontend.u_command_fifo.write_enable
  };

  string enable_name [0:ENABLES-1];
  string enable_signal [0:ENABLES-1];
  string clock_name [0:ENABLES-1];

  // clocks; fabric edges sit a quarter cycle off the PLL model's 1 ns poll grid
  initial begin
    #(0.25);
    forever begin
      #(FABRIC_PERIOD / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  initial begin
    #(REF_PERIOD / 2.0);
    forever begin
      ref_clk = ~ref_clk;
      #(REF_PERIOD / 2.0);
    end
  end

  // results, one line each: bring-up, the eight enables, traffic after the resets
  localparam integer CHECKS = ENABLES + 2;
  localparam integer CHECK_BRING_UP = ENABLES;
  localparam integer CHECK_TRAFFIC = ENABLES + 1;

  string check_name [0:CHECKS-1];
  integer check_errors [0:CHECKS-1];
  reg check_ran [0:CHECKS-1];

  task automatic note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endtask

  task automatic error_in(input integer check, input string message);
    begin
      check_errors[check] = check_errors[check] + 1;
      if (check_errors[check] <= 10) begin
        $display("FAIL [%s] at %0.3f ns: %s", check_name[check], $realtime, message);
      end
    end
  endtask

  // Watch the enables. In zero-delay simulation a register's enable may change only in
  // the time step of its clock's rising edge.
  reg watching = 1'b0;
  real fabric_rise = -1.0;
  real core_rise = -1.0;
  real core_period = 0.0;
  reg [ENABLES-1:0] enables_previous = {ENABLES{1'b0}};
  integer enable_rises [0:ENABLES-1];
  integer off_edge_changes [0:ENABLES-1];

  always @(posedge dut.fabric_clk_int) begin
    fabric_rise = $realtime;
  end

  always @(posedge dut.core_clk) begin
    if (core_rise >= 0.0) core_period = $realtime - core_rise;
    core_rise = $realtime;
  end

  always @(enables) begin : watch_enables
    integer k;
    real rise;
    for (k = 0; k < ENABLES; k = k + 1) begin
      if (watching && enables[k] !== enables_previous[k]) begin
        rise = (k < FABRIC_ENABLES) ? fabric_rise : core_rise;
        if ($realtime != rise) begin
          off_edge_changes[k] = off_edge_changes[k] + 1;
          error_in(k, $sformatf("%s changed from %b to %b %0.3f ns after the rising edge of %s",
                                enable_signal[k], enables_previous[k], enables[k], $realtime - rise, clock_name[k]));
        end
        if (enables[k] === 1'b1) enable_rises[k] = enable_rises[k] + 1;
      end
    end
    enables_previous = enables;
  end

  // Count the enables that are 1 at each reset instant. Every enable must be 1 at a
  // reset of its own clock at each of the five instants.
  string phase_name [0:PHASES-1];
  integer ones_at_fabric_reset [0:ENABLES-1];
  integer ones_at_core_reset [0:ENABLES-1];
  reg [PHASES-1:0] phases_hit [0:ENABLES-1];
  integer fabric_resets = 0;
  integer core_resets = 0;

  task automatic record_instant(input integer phase, input reg fabric);
    integer k;
    string ones;
    string domain;
    begin
      ones = "";
      domain = "core";
      if (fabric) domain = "fabric";
      for (k = 0; k < ENABLES; k = k + 1) begin
        if (enables[k] === 1'b1) begin
          ones = {ones, " ", enable_name[k]};
          if (fabric) ones_at_fabric_reset[k] = ones_at_fabric_reset[k] + 1;
          else ones_at_core_reset[k] = ones_at_core_reset[k] + 1;
          if (fabric == (k < FABRIC_ENABLES)) phases_hit[k][phase] = 1'b1;
        end
      end
      if (ones == "") ones = " none";
      note($sformatf("%s reset asserted %s, enables at 1:%s", domain, phase_name[phase], ones));
    end
  endtask

  // Drive every input at a rising fabric edge, as the register of a sequencer would,
  // so that an enable moves off the edge only through a reset pin.
  integer fabric_cycle = 0;
  reg samples_on = 1'b0;

  always @(posedge fabric_clk) begin
    fabric_cycle <= fabric_cycle + 1;
    rpt_ready <= (fabric_cycle % 4) != 3;
    smp_valid <= samples_on;
    smp_data <= {8{fabric_cycle[15:0]}};
  end

  // report port
  reg [63:0] last_status = 64'd0;
  integer status_count = 0;
  integer report_words = 0;

  always @(posedge fabric_clk) begin
    if (watching && fabric_rst_n && !dut.fabric_reset && rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
      if (^rpt_data === 1'bx) begin
        error_in(CHECK_TRAFFIC, $sformatf("unknown report word %016h taken", rpt_data));
      end
      else if (rpt_data[63:60] == 4'hF) begin
        last_status = rpt_data;
        status_count = status_count + 1;
      end
      else if (rpt_data[63:60] == 4'h1 || rpt_data[63:60] == 4'h2) begin
        report_words = report_words + 1;
      end
      else begin
        error_in(CHECK_TRAFFIC, $sformatf("report word %016h of unknown kind taken", rpt_data));
      end
    end
  end

  // finish

  task automatic finish_run;
    integer k;
    integer passed;
    reg bad;
    begin
      passed = 0;
      for (k = 0; k < CHECKS; k = k + 1) begin
        bad = !check_ran[k] || check_errors[k] > 0;
        if (k < ENABLES) begin
          bad = bad || enable_rises[k] == 0 || phases_hit[k] != {PHASES{1'b1}};
          $display("RESULT resets/%s %s (%0d changes off the %s edge, %0d rises, 1 at %0d fabric and %0d core reset instants, at %0d of %0d instants of its own clock)",
                   check_name[k], bad ? "FAIL" : "PASS", off_edge_changes[k], clock_name[k],
                   enable_rises[k], ones_at_fabric_reset[k], ones_at_core_reset[k], $countones(phases_hit[k]), PHASES);
        end
        else if (!check_ran[k]) begin
          $display("RESULT resets/%s FAIL (not reached)", check_name[k]);
        end
        else begin
          $display("RESULT resets/%s %s (%0d errors)", check_name[k], bad ? "FAIL" : "PASS", check_errors[k]);
        end
        if (!bad) passed = passed + 1;
      end
      $display("RESETS %s: %0d of %0d checks passed, %0d fabric and %0d core reset instants, %0d report words and %0d status replies taken",
               (passed == CHECKS) ? "PASS" : "FAIL", passed, CHECKS, fabric_resets, core_resets, report_words, status_count);
      $display("RESETS DONE at %0.1f ns", $realtime);
      $finish;
    end
  endtask

  initial begin
    #(WATCHDOG_NS);
    error_in(CHECK_TRAFFIC, $sformatf("watchdog: run still going at %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

  // command port

  task automatic send_packet(input integer check, input [63:0] packet);
    integer waited;
    begin
      cmd_valid <= 1'b1;
      cmd_data <= packet;
      @(posedge fabric_clk);
      waited = 0;
      while (cmd_ready !== 1'b1) begin
        waited = waited + 1;
        if (waited == PACKET_WAIT_CYCLES) begin
          error_in(check, $sformatf("packet %016h not taken in %0d cycles", packet, PACKET_WAIT_CYCLES));
          finish_run();
        end
        @(posedge fabric_clk);
      end
      cmd_valid <= 1'b0;
    end
  endtask

  task automatic request_status(input integer check, output [63:0] word);
    integer mark;
    integer waited;
    begin
      mark = status_count;
      send_packet(check, STATUS_PACKET);
      waited = 0;
      while (status_count == mark) begin
        @(posedge fabric_clk);
        waited = waited + 1;
        if (waited == 400) begin
          error_in(check, "no status reply in 400 cycles");
          finish_run();
        end
      end
      word = last_status;
    end
  endtask

  // Send core packets, unchanged PLL_CTRL writes and status requests back to back.
  // The searches find no stored burst, so each returns its two words quickly.
  reg [63:0] packet_cycle [0:7];
  reg commands_on = 1'b0;

  initial begin : command_traffic
    integer index;
    packet_cycle[0] = WINDOW_PACKET;
    packet_cycle[1] = SEARCH_PACKET;
    packet_cycle[2] = PLL_RUN_PACKET;
    packet_cycle[3] = WINDOW_PACKET;
    packet_cycle[4] = STATUS_PACKET;
    packet_cycle[5] = SEARCH_PACKET;
    packet_cycle[6] = WINDOW_PACKET;
    packet_cycle[7] = PLL_RUN_PACKET;
    wait (commands_on);
    @(posedge fabric_clk);
    index = 0;
    forever begin
      send_packet(CHECK_TRAFFIC, packet_cycle[index]);
      index = (index + 1) % 8;
    end
  end

  // bring-up

  task automatic bring_up;
    reg [63:0] word;
    integer polls;
    begin
      check_ran[CHECK_BRING_UP] = 1'b1;
      note("power-on reset");
      #(1.0);
      fabric_rst_n = 1'b0;
      core_rst_n = 1'b0;
      repeat (16) @(posedge fabric_clk);
      #(0.5);
      fabric_rst_n = 1'b1;
      core_rst_n = 1'b1;
      @(posedge fabric_clk);
      samples_on = 1'b1;
      watching = 1'b1;

      note("PLL set up and released");
      send_packet(CHECK_BRING_UP, PLL_SETUP_PACKET);
      send_packet(CHECK_BRING_UP, PLL_RUN_PACKET);

      polls = 1;
      request_status(CHECK_BRING_UP, word);
      while (!(word[59] === 1'b1 && word[58] === 1'b0)) begin
        if (polls == 100) begin
          error_in(CHECK_BRING_UP, $sformatf("no lock with the core out of reset after 100 status polls, last status %016h", word));
          finish_run();
        end
        repeat (32) @(posedge fabric_clk);
        request_status(CHECK_BRING_UP, word);
        polls = polls + 1;
      end
      if (word[57:32] !== {2'b01, DIVIDER}) begin
        error_in(CHECK_BRING_UP, $sformatf("status after lock %016h: pll_reset %b pll_enable %b divider %06h", word, word[57], word[56], word[55:32]));
      end
      note($sformatf("locked and core out of reset after %0d status polls, core period %0.3f ns", polls, core_period));
    end
  endtask

  // reset trials

  real hold_release = 0.6;
  reg [ENABLES-1:0] target_missing = {ENABLES{1'b0}};

  task automatic recover(input integer check, input string what);
    integer waited;
    begin
      waited = 0;
      while (dut.core_in_reset_fabric !== 1'b0 || cmd_ready !== 1'b1) begin
        @(posedge fabric_clk);
        waited = waited + 1;
        if (waited == 2000) begin
          error_in(check, $sformatf("no recovery in 2000 cycles after a %s reset", what));
          finish_run();
        end
      end
      repeat (RECOVERY_CYCLES) @(posedge fabric_clk);
    end
  endtask

  task automatic fabric_trial(input integer target, input integer phase);
    integer waited;
    real offset;
    begin
      check_ran[target] = 1'b1;
      offset = (phase < 4) ? (2 * phase + 1) * FABRIC_PERIOD / 8.0 : FABRIC_PERIOD - EDGE_MARGIN;

      // find a cycle in which the target enable is 1
      waited = 0;
      @(posedge fabric_clk);
      #(EDGE_MARGIN);
      while (enables[target] !== 1'b1 && waited < TARGET_WAIT_CYCLES) begin
        @(posedge fabric_clk);
        #(EDGE_MARGIN);
        waited = waited + 1;
      end

      if (enables[target] !== 1'b1) begin
        error_in(target, $sformatf("%s not 1 in %0d fabric cycles", enable_signal[target], TARGET_WAIT_CYCLES));
        target_missing[target] = 1'b1;
      end
      else begin
        // reset in that cycle
        #(offset - EDGE_MARGIN);
        fabric_resets = fabric_resets + 1;
        record_instant(phase, 1'b1);
        fabric_rst_n = 1'b0;
        repeat (3) @(posedge fabric_clk);
        #(hold_release);
        fabric_rst_n = 1'b1;
        recover(target, "fabric");
      end
    end
  endtask

  task automatic core_trial(input integer target, input integer phase);
    integer waited;
    real offset;
    begin
      check_ran[target] = 1'b1;

      // find a cycle in which the target enable is 1
      waited = 0;
      @(posedge dut.core_clk);
      #(EDGE_MARGIN);
      while (enables[target] !== 1'b1 && waited < TARGET_WAIT_CORE_CYCLES) begin
        @(posedge dut.core_clk);
        #(EDGE_MARGIN);
        waited = waited + 1;
      end

      if (enables[target] !== 1'b1) begin
        error_in(target, $sformatf("%s not 1 in %0d core cycles", enable_signal[target], TARGET_WAIT_CORE_CYCLES));
        target_missing[target] = 1'b1;
      end
      else begin
        // reset in that cycle
        offset = (phase < 4) ? (2 * phase + 1) * core_period / 8.0 : core_period - EDGE_MARGIN;
        #(offset - EDGE_MARGIN);
        core_resets = core_resets + 1;
        record_instant(phase, 1'b0);
        core_rst_n = 1'b0;
        #(5.0 + hold_release);
        core_rst_n = 1'b1;
        recover(target, "core");
      end
    end
  endtask

  // run

  initial begin : run
    integer k;
    integer phase;
    integer mark;
    integer waited;
    reg [63:0] word;

    check_name[0] = "command_fifo_write";
    check_name[1] = "sample_fifo_write";
    check_name[2] = "report_fifo_read";
    check_name[3] = "pll_register_write";
    check_name[4] = "command_fifo_read";
    check_name[5] = "sample_fifo_read";
    check_name[6] = "report_fifo_write";
    check_name[7] = "command_fifo_confirm";
    check_name[CHECK_BRING_UP] = "bring_up";
    check_name[CHECK_TRAFFIC] = "traffic_after_resets";
    enable_name[0] = "command_write";
    enable_name[1] = "sample_write";
    enable_name[2] = "report_read";
    enable_name[3] = "pll_write";
    enable_name[4] = "command_read";
    enable_name[5] = "sample_read";
    enable_name[6] = "report_write";
    enable_name[7] = "command_confirm";
    enable_signal[0] = "u_cmd_frontend.u_command_fifo.write_enable";
    enable_signal[1] = "u_sample_fifo.u_sample_fifo.write_enable";
    enable_signal[2] = "u_report_backend.u_report_fifo.read_enable";
    enable_signal[3] = "u_cmd_frontend.pll_command";
    enable_signal[4] = "u_cmd_frontend.u_command_fifo.read_enable";
    enable_signal[5] = "u_sample_fifo.u_sample_fifo.read_enable";
    enable_signal[6] = "u_report_backend.u_report_fifo.write_enable";
    enable_signal[7] = "u_cmd_frontend.u_command_fifo.read_confirm";
    for (k = 0; k < ENABLES; k = k + 1) begin
      clock_name[k] = "core_clk";
      if (k < FABRIC_ENABLES) clock_name[k] = "fabric_clk";
    end
    phase_name[0] = "at 1/8 of the cycle";
    phase_name[1] = "at 3/8 of the cycle";
    phase_name[2] = "at 5/8 of the cycle";
    phase_name[3] = "at 7/8 of the cycle";
    phase_name[4] = "10 ps before the next rising edge";
    for (k = 0; k < CHECKS; k = k + 1) begin
      check_errors[k] = 0;
      check_ran[k] = 1'b0;
    end
    for (k = 0; k < ENABLES; k = k + 1) begin
      enable_rises[k] = 0;
      off_edge_changes[k] = 0;
      ones_at_fabric_reset[k] = 0;
      ones_at_core_reset[k] = 0;
      phases_hit[k] = {PHASES{1'b0}};
    end

    bring_up();
    commands_on = 1'b1;
    repeat (100) @(posedge fabric_clk);

    // Reset each clock at each instant, in a cycle in which one enable after another is 1.
    // The release time moves too, though it passes through a synchronizer.
    for (phase = 0; phase < PHASES; phase = phase + 1) begin
      note($sformatf("resets %s", phase_name[phase]));
      for (k = 0; k < FABRIC_ENABLES; k = k + 1) begin
        if (!target_missing[k]) fabric_trial(k, phase);
        hold_release = 0.1 + 0.13 * (fabric_resets % 14);
      end
      for (k = FABRIC_ENABLES; k < ENABLES; k = k + 1) begin
        if (!target_missing[k]) core_trial(k, phase);
        hold_release = 0.1 + 0.13 * (core_resets % 14);
      end
    end

    // The PLL stays as set, and reports keep coming.
    check_ran[CHECK_TRAFFIC] = 1'b1;
    note("traffic after the resets");
    mark = report_words;
    repeat (100) @(posedge fabric_clk);
    if (report_words == mark) begin
      error_in(CHECK_TRAFFIC, "no report word in 100 cycles after the last reset");
    end
    mark = status_count;
    waited = 0;
    while (status_count < mark + 2 && waited < 2000) begin
      @(posedge fabric_clk);
      waited = waited + 1;
    end
    word = last_status;
    if (status_count < mark + 2) begin
      error_in(CHECK_TRAFFIC, "fewer than two status replies in 2000 cycles after the last reset");
    end
    else if (word[59:32] !== {4'b1001, DIVIDER}) begin
      error_in(CHECK_TRAFFIC, $sformatf("status %016h after the resets: lock %b core_in_reset %b pll_reset %b pll_enable %b divider %06h",
                                        word, word[59], word[58], word[57], word[56], word[55:32]));
    end
    else begin
      note($sformatf("status after the resets: lock 1, core out of reset, PLL enabled with divider %06h", word[55:32]));
    end

    finish_run();
  end

endmodule
