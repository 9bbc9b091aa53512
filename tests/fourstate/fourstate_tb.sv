// Zaruma-FTE four-state reset testbench

`timescale 1ns / 1ps

module fourstate_tb;

  localparam real FABRIC_PERIOD = 2.0;
  localparam real REF_PERIOD = 6.5104;
  localparam [23:0] DIVIDER = 24'h075300;

  localparam [3:0] OP_PLL_CTRL = 4'h1;
  localparam [3:0] OP_STATUS = 4'h2;
  localparam [3:0] OP_REPLICA = 4'h8;
  localparam [3:0] OP_CAPTURE = 4'hC;
  localparam [3:0] OP_SEARCH = 4'hD;
  localparam [63:0] STATUS_PACKET = {OP_STATUS, 60'd0};
  localparam [63:0] CAPTURE_PACKET = {OP_CAPTURE, 60'd0};

  localparam integer MAX_WORDS = 64;
  localparam [63:0] MISSING = 64'hDEAD_0000_0000_BEEF;

  // fabric cycles from a CAPTURE packet to its first sample
  localparam integer CAPTURE_SETTLE = 24;

  // Every input is known from time 0. Both reset pins start high and fall at 1 ns,
  // so that the asynchronous resets see an edge.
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
  reg rpt_ready = 1'b1;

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

  // PLL pins, read at the macro
  wire [23:0] pin_div_word = dut.u_pll.div_word;
  wire pin_pll_enable = dut.u_pll.pll_enable;
  wire pin_pll_reset = dut.u_pll.pll_reset;
  wire pin_lock = dut.u_pll.lock;

  // fabric side of the report FIFO, which must stay empty while the core is in reset
`ifdef FOURSTATE_NETLIST
  // The final netlist keeps no net of the FIFO's read_valid. It is read from the
  // FIFO's read-side clear (the top's core_in_reset_fabric) and its write and read
  // Gray pointers, at the inputs of their synchronizers: outside the clear, the
  // pointers differ while the FIFO holds a word or one is in flight, which is also
  // when read_valid rises, two fabric cycles later.
  wire [3:0] report_write_gray = {
    dut.\u_report_backend.u_report_fifo.pointer_sync[3].u_write_pointer_sync.d ,
    dut.\u_report_backend.u_report_fifo.pointer_sync[2].u_write_pointer_sync.d ,
    dut.\u_report_backend.u_report_fifo.pointer_sync[1].u_write_pointer_sync.d ,
    dut.\u_report_backend.u_report_fifo.pointer_sync[0].u_write_pointer_sync.d };
  wire [3:0] report_read_gray = {
    dut.\u_report_backend.u_report_fifo.pointer_sync[3].u_read_pointer_sync.d ,
    dut.\u_report_backend.u_report_fifo.pointer_sync[2].u_read_pointer_sync.d ,
    dut.\u_report_backend.u_report_fifo.pointer_sync[1].u_read_pointer_sync.d ,
    dut.\u_report_backend.u_report_fifo.pointer_sync[0].u_read_pointer_sync.d };
  wire report_fifo_valid = !dut.core_in_reset_fabric && (report_write_gray != report_read_gray);
`elsif FOURSTATE_FIFO_POINTERS
  // the netlist's reading on the RTL, to show that both readings agree
  wire report_fifo_valid = !dut.core_in_reset_fabric && (dut.u_report_backend.u_report_fifo.write_gray
                                                       != dut.u_report_backend.u_report_fifo.read_gray);
`else
  wire report_fifo_valid = dut.u_report_backend.report_fifo_valid;
`endif

  // case data
  string case_dir;
  reg [127:0] sample_mem [0:2*256-1];
  reg [31:0] replica_mem [0:7];
  reg [63:0] packet_mem [0:7];
  reg [63:0] expect_mem [0:MAX_WORDS-1];
  integer expect_total = 0;

  // clocks; fabric edges sit a quarter cycle off the PLL model's 1 ns poll grid
  initial begin
    #(0.25);
    forever begin
      #(FABRIC_PERIOD / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  // the reference stops for ref_hold_ns once on request
  real ref_hold_ns = 0.0;
  reg ref_hold_request = 1'b0;
  real ref_hold_added;

  initial begin
    #(REF_PERIOD / 2.0);
    forever begin
      ref_clk = 1'b1;
      #(REF_PERIOD / 2.0);
      ref_clk = 1'b0;
      ref_hold_added = 0.0;
      if (ref_hold_request) begin
        ref_hold_added = ref_hold_ns;
        ref_hold_request = 1'b0;
      end
      #(REF_PERIOD / 2.0 + ref_hold_added);
    end
  end

  // checks, one result line each
  localparam integer CHECKS = 8;
  localparam integer CHECK_POWER_ON = 0;
  localparam integer CHECK_START = 1;
  localparam integer CHECK_SRAM = 2;
  localparam integer CHECK_FABRIC_RESET = 3;
  localparam integer CHECK_CORE_RESET = 4;
  localparam integer CHECK_LOCK_LOSS = 5;
  localparam integer CHECK_PLL_PINS = 6;
  localparam integer CHECK_CLOCK_STOPPED = 7;

  string test_name;
  string check_name [0:CHECKS-1];
  integer check_errors [0:CHECKS-1];
  reg check_used [0:CHECKS-1];
  reg check_ran [0:CHECKS-1];
  integer current = CHECK_POWER_ON;
  integer total_errors = 0;
  integer quiet_unknowns = 0;

  // samples counted lost since the last fabric reset
  integer lost_samples = 0;

  task automatic error_in(input integer check, input string message);
    begin
      check_errors[check] = check_errors[check] + 1;
      total_errors = total_errors + 1;
      if (check_errors[check] <= 12) begin
        $display("FAIL [%s/%s] at %0.3f ns: %s", test_name, check_name[check], $realtime, message);
      end
      if (total_errors >= 200) begin
        $display("too many errors, stopping");
        finish_run();
      end
    end
  endtask

  task automatic error(input string message);
    error_in(current, message);
  endtask

  task automatic note(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endtask

  task automatic begin_check(input integer check);
    begin
      current = check;
      check_ran[check] = 1'b1;
      note({"check ", check_name[check]});
    end
  endtask

  task automatic finish_run;
    integer k;
    begin
      for (k = 0; k < CHECKS; k = k + 1) begin
        if (!check_used[k]) begin
          // not part of this test
        end
        else if (!check_ran[k]) begin
          $display("RESULT %s/%s FAIL (not reached)", test_name, check_name[k]);
        end
        else if (check_errors[k] == 0) begin
          $display("RESULT %s/%s PASS", test_name, check_name[k]);
        end
        else begin
          $display("RESULT %s/%s FAIL (%0d errors)", test_name, check_name[k], check_errors[k]);
        end
      end
      $display("unknown values inside reset windows, not judged: %0d", quiet_unknowns);
      $display("FOURSTATE DONE at %0.1f ns", $realtime);
      $finish;
    end
  endtask

  // watchdog
  initial begin
    #(40000.0);
    error("watchdog: run still going at 40 us");
    finish_run();
  end

  // Watch windows. A reset closes the window of the control outputs until one
  // fabric cycle after it has acted: the fabric reset acts at the next edge, and the
  // fabric sees a core reset or a loss of lock two edges later.
  reg control_watch = 1'b0;
  reg pin_watch = 1'b0;
  reg power_on_done = 1'b0;
  integer control_closed_edges = 0;
  integer pin_closed_edges = 0;

  task automatic close_control(input integer edges);
    begin
      control_watch = 1'b0;
      if (edges > control_closed_edges) control_closed_edges = edges;
    end
  endtask

  always @(posedge fabric_clk) begin
    if (control_closed_edges > 0) begin
      control_closed_edges = control_closed_edges - 1;
      if (control_closed_edges == 0) control_watch = 1'b1;
    end
    if (pin_closed_edges > 0) begin
      pin_closed_edges = pin_closed_edges - 1;
      if (pin_closed_edges == 0) pin_watch = 1'b1;
    end
  end

  always @(negedge fabric_rst_n) if (power_on_done) close_control(2);
  always @(negedge core_rst_n) if (power_on_done) close_control(3);
  always @(negedge pin_lock) if (power_on_done) close_control(3);

  function automatic unknown64(input [63:0] value);
    unknown64 = (^value === 1'bx);
  endfunction

  // name the status fields that hold an unknown bit
  function automatic string unknown_fields(input [63:0] word);
    string names;
    begin
      names = "";
      if (unknown64({60'd0, word[63:60]})) names = {names, " kind[63:60]"};
      if (word[63:60] === 4'hF) begin
        if (word[59] === 1'bx || word[59] === 1'bz) names = {names, " lock[59]"};
        if (word[58] === 1'bx || word[58] === 1'bz) names = {names, " core_in_reset[58]"};
        if (word[57] === 1'bx || word[57] === 1'bz) names = {names, " pll_reset[57]"};
        if (word[56] === 1'bx || word[56] === 1'bz) names = {names, " pll_enable[56]"};
        if (unknown64({40'd0, word[55:32]})) names = {names, " divider[55:32]"};
        if (unknown64({56'd0, word[31:24]})) names = {names, " lost_packets[31:24]"};
        if (unknown64({48'd0, word[23:8]})) names = {names, " lost_samples[23:8]"};
        if (unknown64({56'd0, word[7:0]})) names = {names, " rejected_windows[7:0]"};
      end
      else begin
        if (unknown64({4'd0, word[59:0]})) names = {names, " fields[59:0]"};
      end
      unknown_fields = names;
    end
  endfunction

  // control outputs
  task automatic check_control(input string when);
    reg bad;
    begin
      bad = (cmd_ready !== 1'b0 && cmd_ready !== 1'b1) || (rpt_valid !== 1'b0 && rpt_valid !== 1'b1)
            || (rpt_valid === 1'b1 && unknown64(rpt_data));
      if (bad && !control_watch) begin
        quiet_unknowns = quiet_unknowns + 1;
      end
      else if (bad) begin
        error($sformatf("unknown control output %s: cmd_ready %b rpt_valid %b rpt_data %016h%s",
                        when, cmd_ready, rpt_valid, rpt_data, unknown_fields(rpt_data)));
      end
    end
  endtask

  // PLL control pins at the macro
  task automatic check_pins(input string when);
    begin
      if (pin_watch && (unknown64({40'd0, pin_div_word}) || (pin_pll_enable !== 1'b0 && pin_pll_enable !== 1'b1)
                        || (pin_pll_reset !== 1'b0 && pin_pll_reset !== 1'b1))) begin
        error_in(CHECK_PLL_PINS, $sformatf("unknown PLL pin %s: div_word %06h pll_enable %b pll_reset %b",
                                           when, pin_div_word, pin_pll_enable, pin_pll_reset));
      end
    end
  endtask

  // Sample half a cycle after every edge, and 1 ps after any change.
  always @(negedge fabric_clk) begin
    check_control("at a falling edge");
    check_pins("at a falling edge");
  end

  always @(cmd_ready or rpt_valid or rpt_data) begin
    #(0.001);
    check_control("after a change");
  end

  always @(pin_div_word or pin_pll_enable or pin_pll_reset) begin
    #(0.001);
    check_pins("after a change");
  end

  // report port
  integer search_count = 0;
  reg [63:0] last_status = 64'd0;
  integer status_count = 0;
  integer status_requests = 0;
  integer expect_next = 0;

  function automatic string describe(input [63:0] word);
    begin
      case (word[63:60])
        4'h1: describe = $sformatf("timing seq %0d slots %h beam %0d offset %0d fraction %0d hyp %0d metric %0d flags %03h",
                                   word[59:56], word[55:52], word[51:49], word[48:42], $signed(word[41:33]), word[32:30],
                                   word[29:11], word[10:0]);
        4'h2: describe = $sformatf("frequency seq %0d slots %h frequency %0d angle %0d flags %03h",
                                   word[59:56], word[55:52], $signed(word[51:32]), $signed(word[31:16]), word[10:0]);
        4'hF: describe = $sformatf("status lock %b core_in_reset %b pll_reset %b pll_enable %b divider %0d lost_packets %0d lost_samples %0d rejected %0d",
                                   word[59], word[58], word[57], word[56], word[55:32], word[31:24], word[23:8], word[7:0]);
        default: describe = "unknown kind";
      endcase
    end
  endfunction

  always @(posedge fabric_clk) begin
    if (power_on_done && fabric_rst_n && rpt_valid === 1'b1 && rpt_ready) begin
      if (rpt_data[63:60] === 4'hF) begin
        last_status = rpt_data;
        status_count = status_count + 1;
      end
      else begin
        search_count = search_count + 1;
        if (expect_next >= expect_total) begin
          error($sformatf("unexpected report word %016h %s", rpt_data, describe(rpt_data)));
        end
        else if (rpt_data !== expect_mem[expect_next]) begin
          error($sformatf("report word %0d mismatch\n    expected %016h %s\n    seen     %016h %s", expect_next,
                          expect_mem[expect_next], describe(expect_mem[expect_next]), rpt_data, describe(rpt_data)));
        end
        else begin
          note($sformatf("report word %0d matches: %s", expect_next, describe(rpt_data)));
        end
        expect_next = expect_next + 1;
      end
    end
  end

  // Inputs change on falling fabric edges, half a cycle from the rising edges.

  task automatic cycles(input integer count);
    repeat (count) @(negedge fabric_clk);
  endtask

  task automatic send_packet(input [63:0] packet);
    integer waited;
    begin
      cmd_data = packet;
      cmd_valid = 1'b1;
      waited = 0;
      while (cmd_ready !== 1'b1) begin
        @(negedge fabric_clk);
        waited = waited + 1;
        if (waited == 2000) begin
          error($sformatf("packet %016h not taken in 2000 cycles", packet));
          finish_run();
        end
      end
      if (packet[63:60] == OP_STATUS) status_requests = status_requests + 1;
      @(negedge fabric_clk);
      cmd_valid = 1'b0;
      cmd_data = 64'd0;
    end
  endtask

  function automatic [63:0] pll_packet(input [23:0] divider, input enable, input reset, input load);
    pll_packet = {OP_PLL_CTRL, 25'd0, load, reset, enable, 8'd0, divider};
  endfunction

  function automatic [63:0] search_packet(input [3:0] mask);
    search_packet = {OP_SEARCH, 56'd0, mask};
  endfunction

  task automatic request_status(output [63:0] word);
    integer mark;
    integer waited;
    begin
      mark = status_count;
      send_packet(STATUS_PACKET);
      waited = 0;
      while (status_count == mark) begin
        @(negedge fabric_clk);
        waited = waited + 1;
        if (waited == 400) begin
          error("no status reply in 400 cycles");
          finish_run();
        end
      end
      word = last_status;
    end
  endtask

  task automatic wait_lock(input string what);
    reg [63:0] word;
    integer polls;
    begin
      polls = 0;
      request_status(word);
      while (!(word[59] === 1'b1 && word[58] === 1'b0)) begin
        polls = polls + 1;
        if (polls == 200) begin
          error($sformatf("%s: no lock after 200 status polls, last %s", what, describe(word)));
          finish_run();
        end
        cycles(24);
        request_status(word);
      end
      note($sformatf("%s: locked and core out of reset after %0d polls", what, polls + 1));
    end
  endtask

  task automatic wait_words(input integer count, input integer timeout, input string what);
    integer waited;
    begin
      waited = 0;
      while (search_count < count) begin
        @(negedge fabric_clk);
        waited = waited + 1;
        if (waited == timeout) begin
          error($sformatf("%s: %0d of %0d report words after %0d cycles", what, search_count, count, timeout));
          finish_run();
        end
      end
    end
  endtask

  task automatic send_bursts(input integer first, input integer count);
    integer i;
    begin
      for (i = 0; i < 256 * count; i = i + 1) begin
        smp_valid = 1'b1;
        smp_data = sample_mem[256 * first + i];
        @(negedge fabric_clk);
      end
      smp_valid = 1'b0;
      smp_data = 128'd0;
    end
  endtask

  task automatic send_filler(input integer count);
    integer i;
    begin
      for (i = 0; i < count; i = i + 1) begin
        smp_valid = 1'b1;
        smp_data = {8{16'h5A5A}} ^ i;
        @(negedge fabric_clk);
      end
      smp_valid = 1'b0;
      smp_data = 128'd0;
    end
  endtask

  // 1: power-on with the PLL held in reset, then the documented start order

  task automatic power_on;
    integer waited;
    begin
      begin_check(CHECK_POWER_ON);
      #(1.0);
      fabric_rst_n = 1'b0;
      core_rst_n = 1'b0;
      close_control(2);
      // The power-on reset acts at the sixth fabric edge: two synchronizing stages, three
      // samples of both pins low and its own register.
      pin_closed_edges = 6;
      cycles(16);
      #(FABRIC_PERIOD / 4.0);
      fabric_rst_n = 1'b1;
      core_rst_n = 1'b1;
      power_on_done = 1'b1;
      @(negedge fabric_clk);

      waited = 0;
      while (cmd_ready !== 1'b1) begin
        @(negedge fabric_clk);
        waited = waited + 1;
        if (waited == 16) begin
          error("cmd_ready not 1 within 16 cycles of the power-on reset");
          finish_run();
        end
      end

      // samples arrive while the core clock is stopped
      lost_samples = 120;
      fork
        send_filler(120);
        repeat (200) begin
          if (rpt_valid !== 1'b0) error($sformatf("rpt_valid is %b while the PLL is held in reset", rpt_valid));
          if (report_fifo_valid !== 1'b0) error($sformatf("the report FIFO shows valid %b while the PLL is held in reset", report_fifo_valid));
          if (pin_pll_reset !== 1'b1) error($sformatf("pll_reset pin is %b while the PLL is held in reset", pin_pll_reset));
          if (dut.pll_clk !== 1'b0) error("the PLL clock runs while the PLL is held in reset");
          @(negedge fabric_clk);
        end
      join
    end
  endtask

  // one-sided resets while the PLL is held in reset and the core clock has never
  // run, so that the core side of every crossing FIFO is still unknown (Design review, R5)

  task automatic check_held_status(input string what);
    reg [63:0] word;
    begin
      request_status(word);
      if (unknown64(word) || word[63:56] !== 8'hF6 || word[55:32] !== 24'd0 || word[31:24] !== 8'd0
          || word[23:8] != lost_samples[15:0] || word[7:0] !== 8'd0) begin
        error($sformatf("%s: %s%s; expected lock 0, core_in_reset 1, pll_reset 1, pll_enable 0, divider 0, lost_packets 0, lost_samples %0d, rejected 0",
                        what, describe(word), unknown_fields(word), lost_samples));
      end
    end
  endtask

  task automatic watch_closed(input integer count, input string what);
    begin
      repeat (count) begin
        if (rpt_valid !== 1'b0 && !(rpt_valid === 1'b1 && rpt_data[63:60] === 4'hF)) begin
          error($sformatf("rpt_valid is %b with %016h on offer %s, where only a status reply may go out", rpt_valid, rpt_data, what));
        end
        if (dut.pll_clk !== 1'b0) error($sformatf("the PLL clock runs %s", what));
        if (report_fifo_valid !== 1'b0) error($sformatf("the report FIFO shows valid %b %s", report_fifo_valid, what));
        @(negedge fabric_clk);
      end
    end
  endtask

  task automatic one_sided_resets_clock_stopped;
    integer i;
    integer waited;
    begin
      begin_check(CHECK_CLOCK_STOPPED);

      // fabric reset alone, with a status request held on the port
      #(FABRIC_PERIOD / 4.0);
      fabric_rst_n = 1'b0;
      @(negedge fabric_clk);
      cmd_data = STATUS_PACKET;
      cmd_valid = 1'b1;
      for (i = 0; i < 6; i = i + 1) begin
        if (cmd_ready !== 1'b0) error($sformatf("cmd_ready is %b during a fabric reset", cmd_ready));
        if (rpt_valid !== 1'b0) error($sformatf("rpt_valid is %b during a fabric reset", rpt_valid));
        @(negedge fabric_clk);
      end
      #(FABRIC_PERIOD / 4.0);
      fabric_rst_n = 1'b1;
      lost_samples = 0;
      @(negedge fabric_clk);
      waited = 0;
      while (cmd_ready !== 1'b1) begin
        @(negedge fabric_clk);
        waited = waited + 1;
        if (waited == 16) begin
          error("cmd_ready not 1 within 16 cycles of the fabric reset");
          finish_run();
        end
      end
      status_requests = status_requests + 1;
      @(negedge fabric_clk);
      cmd_valid = 1'b0;
      cmd_data = 64'd0;
      watch_closed(40, "after a fabric reset with the core clock stopped");
      if (status_count != status_requests) error("no status reply to the request held through the fabric reset");
      else if (unknown64(last_status) || last_status[63:56] !== 8'hF6 || last_status[23:8] !== 16'd0) begin
        error($sformatf("status after the fabric reset: %s%s", describe(last_status), unknown_fields(last_status)));
      end

      // core reset alone, with samples arriving
      #(FABRIC_PERIOD / 4.0);
      core_rst_n = 1'b0;
      @(negedge fabric_clk);
      lost_samples = lost_samples + 20;
      send_filler(20);
      #(FABRIC_PERIOD / 4.0);
      core_rst_n = 1'b1;
      @(negedge fabric_clk);
      watch_closed(100, "after a core reset with the core clock stopped");
      check_held_status("status after one-sided resets with the core clock stopped");
    end
  endtask

  task automatic start_pll;
    reg [63:0] word;
    begin
      begin_check(CHECK_START);
      send_packet(pll_packet(DIVIDER, 1'b1, 1'b1, 1'b1));
      send_packet(pll_packet(24'd0, 1'b1, 1'b0, 1'b0));
      if (pin_div_word !== DIVIDER || pin_pll_enable !== 1'b1) begin
        error($sformatf("PLL pins after the release: div_word %06h pll_enable %b", pin_div_word, pin_pll_enable));
      end
      wait_lock("power-on");
      request_status(word);
      if (word[55:32] !== DIVIDER || word[57] !== 1'b0 || word[56] !== 1'b1) begin
        error($sformatf("status after lock: %s", describe(word)));
      end
    end
  endtask

  task automatic send_settings;
    integer w;
    begin
      for (w = 0; w < 8; w = w + 1) begin
        send_packet({OP_REPLICA, 25'd0, w[2:0], replica_mem[w]});
      end
      send_packet(packet_mem[0]);
      send_packet(packet_mem[1]);
      send_packet(packet_mem[2]);
    end
  endtask

  // 2: each reset alone, and the first access after it

  task automatic check_status(input [63:0] word, input string what, input integer lost_packets,
                              input integer lost_samples, input integer rejected);
    begin
      if (unknown64(word) || word[59:56] !== 4'b1001 || word[55:32] !== DIVIDER || word[31:24] != lost_packets[7:0]
          || word[23:8] != lost_samples[15:0] || word[7:0] != rejected[7:0]) begin
        error($sformatf("%s: %s; expected lock 1, core_in_reset 0, pll_reset 0, pll_enable 1, divider %0d, lost_packets %0d, lost_samples %0d, rejected %0d",
                        what, describe(word), DIVIDER, lost_packets, lost_samples, rejected));
      end
    end
  endtask

  task automatic start_searches;
    reg [63:0] word;
    begin
      send_packet(packet_mem[0]);
      send_packet(search_packet(4'h0));
      send_packet(search_packet(4'h0));
      wait_words(4, 1000, "searches after the start");
      request_status(word);
      check_status(word, "status after the start", 0, lost_samples, 1);
    end
  endtask

  task automatic fabric_reset;
    reg [63:0] word;
    integer waited;
    integer i;
    begin
      begin_check(CHECK_FABRIC_RESET);

      // a timing word on offer and its frequency word queued
      rpt_ready = 1'b0;
      send_packet(search_packet(4'h0));
      waited = 0;
      while (!(rpt_valid === 1'b1 && report_fifo_valid === 1'b1)) begin
        @(negedge fabric_clk);
        waited = waited + 1;
        if (waited == 1000) begin
          error("no word on offer with another queued");
          finish_run();
        end
      end
      cycles(4);

      // reset with a status request held on the port
      #(FABRIC_PERIOD / 4.0);
      fabric_rst_n = 1'b0;
      @(negedge fabric_clk);
      cmd_data = STATUS_PACKET;
      cmd_valid = 1'b1;
      for (i = 0; i < 8; i = i + 1) begin
        if (cmd_ready !== 1'b0) error($sformatf("cmd_ready is %b during a fabric reset", cmd_ready));
        if (rpt_valid !== 1'b0) error($sformatf("rpt_valid is %b during a fabric reset", rpt_valid));
        @(negedge fabric_clk);
      end
      #(FABRIC_PERIOD / 4.0);
      fabric_rst_n = 1'b1;
      rpt_ready = 1'b1;
      @(negedge fabric_clk);

      // the held request goes in the first ready cycle
      waited = 0;
      while (cmd_ready !== 1'b1) begin
        @(negedge fabric_clk);
        waited = waited + 1;
        if (waited == 16) begin
          error("cmd_ready not 1 within 16 cycles of the fabric reset");
          finish_run();
        end
      end
      status_requests = status_requests + 1;
      @(negedge fabric_clk);
      cmd_valid = 1'b0;
      cmd_data = 64'd0;
      wait_words(5, 1000, "frequency word after the fabric reset");
      cycles(40);
      if (status_count != status_requests) error("no status reply to the request held through the reset");
      check_status(last_status, "status after the fabric reset", 0, 0, 1);
    end
  endtask

  task automatic core_reset;
    reg [63:0] word;
    begin
      begin_check(CHECK_CORE_RESET);

      // A capture waits for samples, so the WINDOW packet and three searches wait
      // behind it in the command FIFO and a fourth search in the input stage.
      send_packet(CAPTURE_PACKET);
      send_packet(packet_mem[1]);
      repeat (4) send_packet(search_packet(4'h0));
      cycles(20);
      if (cmd_ready !== 1'b0) begin
        error("the command stream did not stall behind the capture");
        finish_run();
      end

      // reset with samples arriving
      #(FABRIC_PERIOD / 4.0);
      core_rst_n = 1'b0;
      @(negedge fabric_clk);
      send_filler(30);
      #(FABRIC_PERIOD / 4.0);
      core_rst_n = 1'b1;

      // the search in the input stage goes in once the core is out of reset
      wait_words(7, 1000, "search held through the core reset");
      request_status(word);
      check_status(word, "status after the core reset", 4, 30, 0);
    end
  endtask

  task automatic lock_loss;
    reg [63:0] word;
    begin
      begin_check(CHECK_LOCK_LOSS);

      // The model drops lock after four missing periods and stops the clock; the
      // restart pulse then clears the loss while the reference is back.
      ref_hold_ns = 4.5 * REF_PERIOD;
      ref_hold_request = 1'b1;
      while (pin_lock !== 1'b0) @(negedge fabric_clk);
      note("lock lost");
      cycles(20);
      request_status(word);
      if (word[59] !== 1'b0 || word[58] !== 1'b1) error($sformatf("status after the loss of lock: %s", describe(word)));

      // a core packet waits while the PLL restarts by itself
      send_packet(search_packet(4'h0));
      wait_lock("after the loss of lock");
      wait_words(9, 1000, "search held through the loss of lock");
      request_status(word);
      check_status(word, "status after the loss of lock", 4, 30, 0);
    end
  endtask

  // 3: two captures into one slot and two searches on one beam

  task automatic sram_searches;
    begin
      begin_check(CHECK_SRAM);
      send_settings();
      send_packet(CAPTURE_PACKET);
      cycles(CAPTURE_SETTLE);
      send_bursts(0, 1);
      wait_words(2, 3000, "search of the first capture");

      // a core reset brings the slot pointer back to slot 0
      #(FABRIC_PERIOD / 4.0);
      core_rst_n = 1'b0;
      cycles(10);
      #(FABRIC_PERIOD / 4.0);
      core_rst_n = 1'b1;
      wait_lock("after the core reset");

      send_settings();
      send_packet(CAPTURE_PACKET);
      cycles(CAPTURE_SETTLE);
      send_bursts(1, 1);
      wait_words(4, 3000, "search of the second capture");
    end
  endtask

  // run

  integer i;

  initial begin
    check_name[CHECK_POWER_ON] = "r5_power_on_pll_held";
    check_name[CHECK_START] = "power_on_order";
    check_name[CHECK_SRAM] = "r10_sram_two_captures";
    check_name[CHECK_FABRIC_RESET] = "fabric_reset";
    check_name[CHECK_CORE_RESET] = "core_reset";
    check_name[CHECK_LOCK_LOSS] = "lock_loss";
    check_name[CHECK_PLL_PINS] = "pll_pins_known";
    check_name[CHECK_CLOCK_STOPPED] = "r5_one_sided_reset_clock_stopped";
    for (i = 0; i < CHECKS; i = i + 1) begin
      check_errors[i] = 0;
      check_used[i] = 1'b0;
      check_ran[i] = 1'b0;
    end
    check_used[CHECK_POWER_ON] = 1'b1;
    check_used[CHECK_START] = 1'b1;
    check_used[CHECK_PLL_PINS] = 1'b1;
    check_ran[CHECK_PLL_PINS] = 1'b1;

    // load the case
    if (!$value$plusargs("test=%s", test_name)) test_name = "resets";
    if (!$value$plusargs("case=%s", case_dir)) case_dir = {"build/fourstate/case/", test_name};
    for (i = 0; i < MAX_WORDS; i = i + 1) expect_mem[i] = MISSING;
    for (i = 0; i < 8; i = i + 1) packet_mem[i] = MISSING;
    $readmemh({case_dir, "/expect.hex"}, expect_mem);
    $readmemh({case_dir, "/packets.hex"}, packet_mem);
    if (test_name == "sram") begin
      $readmemh({case_dir, "/samples.hex"}, sample_mem);
      $readmemh({case_dir, "/replica.hex"}, replica_mem);
    end
    while (expect_total < MAX_WORDS && expect_mem[expect_total] !== MISSING) expect_total = expect_total + 1;
    $display("test %s: %0d expected report words from %s", test_name, expect_total, case_dir);

    if (test_name == "resets") begin
      check_used[CHECK_FABRIC_RESET] = 1'b1;
      check_used[CHECK_CORE_RESET] = 1'b1;
      check_used[CHECK_LOCK_LOSS] = 1'b1;
      check_used[CHECK_CLOCK_STOPPED] = 1'b1;
      if (expect_total != 9 || packet_mem[1] === MISSING) begin
        error_in(CHECK_POWER_ON, {"case files incomplete in ", case_dir});
        finish_run();
      end
      power_on();
      one_sided_resets_clock_stopped();
      start_pll();
      start_searches();
      fabric_reset();
      core_reset();
      lock_loss();
    end
    else if (test_name == "sram") begin
      check_used[CHECK_SRAM] = 1'b1;
      if (expect_total != 4 || packet_mem[2] === MISSING || ^sample_mem[2 * 256 - 1] === 1'bx || ^replica_mem[7] === 1'bx) begin
        error_in(CHECK_POWER_ON, {"case files incomplete in ", case_dir});
        finish_run();
      end
      power_on();
      start_pll();
      sram_searches();
    end
    else begin
      error_in(CHECK_POWER_ON, {"unknown test ", test_name});
      finish_run();
    end

    // nothing more arrives
    cycles(100);
    if (search_count != expect_total) error($sformatf("%0d report words, expected %0d", search_count, expect_total));
    if (status_count != status_requests) error($sformatf("%0d status replies for %0d requests", status_count, status_requests));
    finish_run();
  end

endmodule
