// Zaruma-FTE top-level testbench

`timescale 1ns / 1ps

module fte_top_tb;

  localparam real REF_PERIOD = 6.5104;
  localparam real CORE_PERIOD = 0.8889;
  localparam [23:0] DIVIDER = 24'h075300;

  // A divider this small runs the core clock at 2.1 MHz, so that the 18 cycles
  // between lock and the core's leaving reset can be timed with status polls.
  localparam [23:0] SLOW_DIVIDER = 24'h000380;

  // core cycles between the frequency words of a four-slot and a one-slot search
  // on one beam (specification, Search budget)
  localparam real EXTRA_SLOT_CYCLES = 3705.0;

  localparam [3:0] OP_PLL_CTRL = 4'h1;
  localparam [3:0] OP_STATUS = 4'h2;
  localparam [3:0] OP_REPLICA = 4'h8;
  localparam [3:0] OP_CAPTURE = 4'hC;
  localparam [3:0] OP_SEARCH = 4'hD;

  localparam integer MAX_SAMPLES = 8 * 256;
  localparam integer MAX_WORDS = 256;
  localparam [63:0] MISSING = 64'hDEAD_0000_0000_BEEF;

  // fabric cycles from a CAPTURE packet to its first sample
  localparam integer CAPTURE_SETTLE = 24;

  reg fabric_clk = 1'b0;
  reg ref_clk = 1'b0;
  reg scan_clk = 1'b0;
  reg fabric_rst_n = 1'b0;
  reg core_rst_n = 1'b0;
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

  // case data
  string test_name;
  reg [127:0] sample_mem [0:MAX_SAMPLES-1];
  reg [31:0] replica_mem [0:31];
  reg [63:0] packet_mem [0:31];
  reg [63:0] expect_mem [0:MAX_WORDS-1];
  integer expect_total;

  // run state
  integer errors = 0;
  real fabric_period = 2.0;
  real watchdog_ns = 60000.0;
  reg monitor_on = 1'b0;
  reg auto_check = 1'b1;
  integer fabric_cycle = 0;
  integer reset_quiet = 0;

  // fabric clock, edges a quarter cycle off the PLL model's 1 ns grid
  initial begin
    if (!$value$plusargs("period_ns=%f", fabric_period)) begin
      fabric_period = 2.0;
    end
    fabric_clk = 1'b0;
    #(0.25);
    forever begin
      #(fabric_period / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  always @(posedge fabric_clk) begin
    fabric_cycle <= fabric_cycle + 1;
  end

  // reference clock with one period stretched or held on request, or stopped low
  reg ref_stopped = 1'b0;
  real ref_extra_ns = 0.0;
  integer ref_extra_parity = -1;
  reg ref_extra_request = 1'b0;
  real ref_extra_edge = 0.0;
  real ref_last_edge = 0.0;
  real ref_added;
  real ref_next;
  integer ref_drop;

  initial begin
    ref_clk = 1'b0;
    #(REF_PERIOD / 2.0);
    forever begin
      ref_clk = 1'b1;
      ref_last_edge = $realtime;
      ref_added = 0.0;
      if (ref_extra_request) begin
        ref_next = $realtime + REF_PERIOD + ref_extra_ns;
        ref_drop = $rtoi($ceil(ref_next));
        // The PLL model polls on whole nanoseconds, so a late edge shows as a 1 ns
        // dropout from the next whole nanosecond. Edges too close to one are skipped.
        if (ref_extra_parity < 0 || ((ref_drop % 2) == ref_extra_parity && ref_drop - ref_next > 0.05 && ref_drop - ref_next < 0.95)) begin
          ref_added = ref_extra_ns;
          ref_extra_edge = ref_next;
          ref_extra_request = 1'b0;
        end
      end
      #(REF_PERIOD / 2.0);
      ref_clk = 1'b0;
      #(REF_PERIOD / 2.0 + ref_added);
      while (ref_stopped) #(REF_PERIOD);
    end
  end

  // outputs as seen half a cycle before each rising edge
  reg seen_cmd_ready = 1'b0;
  reg seen_rpt_valid = 1'b0;
  reg [63:0] seen_rpt_data = 64'd0;

  always @(negedge fabric_clk) begin
    seen_cmd_ready <= cmd_ready;
    seen_rpt_valid <= rpt_valid;
    seen_rpt_data <= rpt_data;
  end

  // transfers
  integer accepted_count = 0;
  integer status_requests = 0;
  real last_accept_time = 0.0;
  reg [63:0] search_words [0:MAX_WORDS-1];
  real search_time [0:MAX_WORDS-1];
  integer search_count = 0;
  reg [63:0] status_words [0:63];
  integer status_position [0:63];
  integer status_count = 0;
  integer expect_next = 0;
  reg offer_pending = 1'b0;
  reg [63:0] offer_data = 64'd0;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      reset_quiet = 2;
    end
    else if (reset_quiet > 0) begin
      reset_quiet = reset_quiet - 1;
    end

    if (monitor_on && fabric_rst_n) begin
      // command port
      if (cmd_valid && seen_cmd_ready) begin
        accepted_count = accepted_count + 1;
        last_accept_time = $realtime;
        if (cmd_data[63:60] == 4'h2) status_requests = status_requests + 1;
      end

      // a word on offer stays until it is taken
      if (offer_pending && reset_quiet == 0) begin
        if (!seen_rpt_valid) begin
          error($sformatf("report word %016h withdrawn while rpt_ready was 0", offer_data));
        end
        else if (seen_rpt_data !== offer_data) begin
          error($sformatf("report word on offer changed from %016h to %016h", offer_data, seen_rpt_data));
        end
      end
      offer_pending = seen_rpt_valid && !rpt_ready;
      offer_data = seen_rpt_data;

      // report port
      if (seen_rpt_valid && rpt_ready) begin
        if (seen_rpt_data[63:60] == 4'hF) begin
          // kept in a ring of 64
          status_words[status_count % 64] = seen_rpt_data;
          status_position[status_count % 64] = search_count;
          status_count = status_count + 1;
        end
        else begin
          if (search_count < MAX_WORDS) begin
            search_words[search_count] = seen_rpt_data;
            search_time[search_count] = $realtime;
          end
          search_count = search_count + 1;
          if (auto_check) begin
            check_next_word(seen_rpt_data);
          end
        end
      end
    end
    else begin
      offer_pending = 1'b0;
    end
  end

  // rpt_ready from a 16-bit LFSR while ready_random is set
  reg ready_random = 1'b0;
  reg [15:0] ready_lfsr = 16'hACE1;

  always @(negedge fabric_clk) begin
    if (ready_random) begin
      ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
      rpt_ready = ready_lfsr[0];
    end
  end

  // watchdog
  initial begin
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) begin
        error($sformatf("watchdog: run still going at %0.0f ns", $realtime));
        finish_run();
      end
    end
  end

  // results

  task automatic error(input string message);
    begin
      errors = errors + 1;
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
      if (errors >= 10) begin
        finish_run();
      end
    end
  endtask

  task automatic finish_run;
    begin
      if (errors == 0) begin
        $display("BENCH PASS");
      end
      else begin
        $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      end
      $finish;
    end
  endtask

  task automatic note(input string message);
    begin
      $display("[%0.1f ns] %s", $realtime, message);
    end
  endtask

  function automatic string describe(input [63:0] word);
    reg signed [8:0] fraction;
    reg signed [19:0] frequency;
    reg signed [15:0] angle;
    begin
      fraction = word[41:33];
      frequency = word[51:32];
      angle = word[31:16];
      case (word[63:60])
        4'h1: describe = $sformatf("timing seq %0d slots %h beam %0d offset %0d fraction %0d hyp %0d metric %0d flags %03h",
                                   word[59:56], word[55:52], word[51:49], word[48:42], fraction, word[32:30], word[29:11], word[10:0]);
        4'h2: describe = $sformatf("frequency seq %0d slots %h frequency %0d angle %0d reserved %0d flags %03h",
                                   word[59:56], word[55:52], frequency, angle, word[15:11], word[10:0]);
        4'hF: describe = $sformatf("status lock %0d core_in_reset %0d pll_reset %0d pll_enable %0d divider %0d lost_packets %0d lost_samples %0d rejected %0d",
                                   word[59], word[58], word[57], word[56], word[55:32], word[31:24], word[23:8], word[7:0]);
        default: describe = "unknown kind";
      endcase
    end
  endfunction

  task automatic compare_word(input [63:0] seen, input [63:0] expected, input string what);
    begin
      if (expected === MISSING) begin
        error($sformatf("%s: no expected word in the case files", what));
      end
      else if (seen !== expected) begin
        error($sformatf("%s mismatch\n    expected %016h %s\n    seen     %016h %s",
                        what, expected, describe(expected), seen, describe(seen)));
      end
    end
  endtask

  task automatic check_next_word(input [63:0] seen);
    begin
      if (expect_next >= expect_total) begin
        error($sformatf("unexpected report word %016h %s", seen, describe(seen)));
      end
      else begin
        compare_word(seen, expect_mem[expect_next], $sformatf("report word %0d", expect_next));
      end
      expect_next = expect_next + 1;
    end
  endtask

  // Inputs change on falling fabric edges, and outputs are read there too, half a
  // cycle away from every rising edge that moves them. Each task below starts and
  // ends on a falling edge.

  // Time limits are written in cycles of the nominal 2 ns fabric clock. A run
  // with a faster fabric clock (the partition's 0.8889 ns period, as passed by
  // +period_ns) waits the same time, as the core's work takes the same time.
  function automatic integer limit_cycles(input integer nominal);
    begin
      if (fabric_period < 2.0) begin
        limit_cycles = $rtoi(nominal * 2.0 / fabric_period);
      end else begin
        limit_cycles = nominal;
      end
    end
  endfunction

  task automatic cycles(input integer count);
    begin
      repeat (count) @(negedge fabric_clk);
    end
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
        if (waited == limit_cycles(4000)) begin
          error($sformatf("packet %016h not taken in %0d cycles", packet, limit_cycles(4000)));
          finish_run();
        end
      end
      @(negedge fabric_clk);
      cmd_valid = 1'b0;
      cmd_data = 64'd0;
    end
  endtask

  function automatic [63:0] pll_packet(input [23:0] divider, input enable, input reset, input load);
    begin
      pll_packet = {OP_PLL_CTRL, 25'd0, load, reset, enable, 8'd0, divider};
    end
  endfunction

  function automatic [63:0] search_packet(input [3:0] mask);
    begin
      search_packet = {OP_SEARCH, 56'd0, mask};
    end
  endfunction

  localparam [63:0] CAPTURE_PACKET = {OP_CAPTURE, 60'd0};
  localparam [63:0] STATUS_PACKET = {OP_STATUS, 60'd0};

  task automatic send_replica(input integer replica);
    integer w;
    begin
      for (w = 0; w < 8; w = w + 1) begin
        send_packet({OP_REPLICA, 25'd0, w[2:0], replica_mem[8 * replica + w]});
      end
    end
  endtask

  task automatic send_setting(input integer index);
    begin
      if (packet_mem[index] === MISSING) begin
        error($sformatf("packet %0d missing from the case files", index));
      end
      send_packet(packet_mem[index]);
    end
  endtask

  task automatic send_burst(input integer burst);
    integer i;
    begin
      for (i = 0; i < 256; i = i + 1) begin
        smp_valid = 1'b1;
        smp_data = sample_mem[256 * burst + i];
        @(negedge fabric_clk);
      end
      smp_valid = 1'b0;
      smp_data = 128'd0;
    end
  endtask

  task automatic send_sparse(input integer burst, input integer spacing);
    integer i;
    begin
      for (i = 0; i < 256; i = i + 1) begin
        smp_valid = 1'b1;
        smp_data = sample_mem[256 * burst + i];
        @(negedge fabric_clk);
        if (i % spacing == spacing - 1) begin
          smp_valid = 1'b0;
          smp_data = ~sample_mem[256 * burst + i];
          @(negedge fabric_clk);
        end
      end
      smp_valid = 1'b0;
      smp_data = 128'd0;
    end
  endtask

  task automatic send_part(input integer burst, input integer count);
    integer i;
    begin
      for (i = 0; i < count; i = i + 1) begin
        smp_valid = 1'b1;
        smp_data = sample_mem[256 * burst + i];
        @(negedge fabric_clk);
      end
      smp_valid = 1'b0;
      smp_data = 128'd0;
    end
  endtask

  task automatic send_gap(input integer count);
    integer i;
    begin
      for (i = 0; i < count; i = i + 1) begin
        smp_valid = 1'b1;
        smp_data = {8{16'h5A5A}};
        @(negedge fabric_clk);
      end
      smp_valid = 1'b0;
      smp_data = 128'd0;
    end
  endtask

  task automatic start_capture;
    begin
      send_packet(CAPTURE_PACKET);
      cycles(CAPTURE_SETTLE);
    end
  endtask

  task automatic wait_words(input integer count, input integer timeout, input string what);
    integer waited;
    begin
      waited = 0;
      while (search_count < count) begin
        @(negedge fabric_clk);
        waited = waited + 1;
        if (waited == limit_cycles(timeout)) begin
          error($sformatf("%s: %0d of %0d report words after %0d cycles", what, search_count, count, limit_cycles(timeout)));
          finish_run();
        end
      end
    end
  endtask

  task automatic wait_offer(input integer timeout, input string what);
    integer waited;
    begin
      waited = 0;
      while (rpt_valid !== 1'b1) begin
        @(negedge fabric_clk);
        waited = waited + 1;
        if (waited == limit_cycles(timeout)) begin
          error($sformatf("%s: no report word on offer after %0d cycles", what, limit_cycles(timeout)));
          finish_run();
        end
      end
    end
  endtask

  task automatic wait_status(input integer mark, output [63:0] word);
    integer waited;
    begin
      waited = 0;
      while (status_count <= mark) begin
        @(negedge fabric_clk);
        waited = waited + 1;
        if (waited == limit_cycles(400)) begin
          error($sformatf("no status reply in %0d cycles", limit_cycles(400)));
          finish_run();
        end
      end
      word = status_words[mark % 64];
    end
  endtask

  task automatic request_status(output [63:0] word);
    integer mark;
    begin
      mark = status_count;
      send_packet(STATUS_PACKET);
      wait_status(mark, word);
    end
  endtask

  // -1 leaves a field unchecked
  task automatic check_status(input [63:0] word, input string what, input integer lock, input integer core_in_reset,
                              input integer pll_reset, input integer pll_enable, input integer divider,
                              input integer lost_packets, input integer lost_samples, input integer rejected);
    reg ok;
    begin
      ok = 1'b1;
      if (word[63:60] != 4'hF) ok = 1'b0;
      if (lock >= 0 && word[59] != lock[0]) ok = 1'b0;
      if (core_in_reset >= 0 && word[58] != core_in_reset[0]) ok = 1'b0;
      if (pll_reset >= 0 && word[57] != pll_reset[0]) ok = 1'b0;
      if (pll_enable >= 0 && word[56] != pll_enable[0]) ok = 1'b0;
      if (divider >= 0 && word[55:32] != divider[23:0]) ok = 1'b0;
      if (lost_packets >= 0 && word[31:24] != lost_packets[7:0]) ok = 1'b0;
      if (lost_samples >= 0 && word[23:8] != lost_samples[15:0]) ok = 1'b0;
      if (rejected >= 0 && word[7:0] != rejected[7:0]) ok = 1'b0;
      if (!ok) begin
        error($sformatf("%s: status word %016h %s; expected lock %0d core_in_reset %0d pll_reset %0d pll_enable %0d divider %0d lost_packets %0d lost_samples %0d rejected %0d (-1: any)",
                        what, word, describe(word), lock, core_in_reset, pll_reset, pll_enable, divider, lost_packets, lost_samples, rejected));
      end
    end
  endtask

  task automatic wait_lock(input string what);
    reg [63:0] word;
    integer polls;
    begin
      polls = 0;
      request_status(word);
      while (!(word[59] && !word[58])) begin
        polls = polls + 1;
        if (polls == 400) begin
          error($sformatf("%s: no lock after 400 status polls, last %s", what, describe(word)));
          finish_run();
        end
        cycles(24);
        request_status(word);
      end
    end
  endtask

  // reset pulses start and end a quarter cycle after a falling edge
  task automatic pulse_fabric_reset(input integer length);
    integer i;
    begin
      #(fabric_period / 4.0);
      fabric_rst_n = 1'b0;
      for (i = 0; i < length; i = i + 1) begin
        @(negedge fabric_clk);
        if (cmd_ready !== 1'b0) error("cmd_ready is not 0 during a fabric reset");
        if (rpt_valid !== 1'b0) error("rpt_valid is not 0 during a fabric reset");
      end
      #(fabric_period / 4.0);
      fabric_rst_n = 1'b1;
      @(negedge fabric_clk);
    end
  endtask

  task automatic power_on;
    integer waited;
    begin
      fabric_rst_n = 1'b0;
      core_rst_n = 1'b0;
      cycles(16);
      #(fabric_period / 4.0);
      fabric_rst_n = 1'b1;
      core_rst_n = 1'b1;
      @(negedge fabric_clk);
      monitor_on = 1'b1;

      // the command port opens while the PLL is still in reset
      waited = 0;
      while (cmd_ready !== 1'b1) begin
        @(negedge fabric_clk);
        waited = waited + 1;
        if (waited == 16) begin
          error("cmd_ready not 1 within 16 cycles of the power-on reset");
          finish_run();
        end
      end

      // no report word while the PLL is held in reset
      repeat (200) begin
        if (rpt_valid !== 1'b0) error("rpt_valid is not 0 while the PLL is held in reset");
        @(negedge fabric_clk);
      end
    end
  endtask

  task automatic start_pll;
    reg [63:0] word;
    begin
      send_packet(pll_packet(DIVIDER, 1'b1, 1'b1, 1'b1));
      send_packet(pll_packet(24'd0, 1'b1, 1'b0, 1'b0));
      request_status(word);
      check_status(word, "status after the PLL release", 0, 1, 0, 1, DIVIDER, 0, 0, 0);
      wait_lock("power-on");
      note("PLL locked and core out of reset");
    end
  endtask

  task automatic configure(input integer replica, input integer scale, input integer threshold);
    begin
      send_replica(replica);
      send_setting(scale);
      send_setting(threshold);
    end
  endtask

  task automatic final_checks;
    begin
      cycles(200);
      if (auto_check && expect_next != expect_total) begin
        error($sformatf("%0d report words seen, %0d expected", expect_next, expect_total));
      end
      if (smp_valid || cmd_valid) error("stimulus still active at the end");
      if (status_count != status_requests) begin
        error($sformatf("%0d status replies for %0d status requests", status_count, status_requests));
      end
    end
  endtask

  function automatic real divider_period(input [23:0] divider);
    begin
      divider_period = REF_PERIOD * 65536.0 / divider;
    end
  endfunction

  // field replacement for the lock glitch reference words
  function automatic [63:0] with_sequence(input [63:0] word, input integer search_number, input integer slots);
    begin
      with_sequence = word;
      with_sequence[59:56] = search_number[3:0];
      if (slots >= 0) with_sequence[55:52] = slots[3:0];
    end
  endfunction

  // tests

  task automatic test_workload;
    real start_four;
    real start_one;
    real four_cycles;
    real one_cycles;
    real report_cycles;
    real core_period;
    begin
      power_on();
      start_pll();
      configure(0, 0, 1);
      send_setting(2);

      // a window of four bursts on one beam
      start_capture();
      send_burst(0);
      send_gap(2);
      send_burst(1);
      send_gap(2);
      send_burst(2);
      send_gap(2);
      send_burst(3);
      wait_words(2, 3000, "window search");

      // searches of four slots and of one slot
      send_packet(search_packet(4'hF));
      start_four = last_accept_time;
      wait_words(4, 3000, "search of four slots");
      send_packet(search_packet(4'h1));
      start_one = last_accept_time;
      wait_words(6, 3000, "search of one slot");

      four_cycles = (search_time[2] - start_four) / CORE_PERIOD;
      one_cycles = (search_time[4] - start_one) / CORE_PERIOD;
      report_cycles = (search_time[3] - start_four) / CORE_PERIOD;
      $display("FIGURE search_cycles %0.0f", four_cycles);
      $display("FIGURE report_cycles %0.0f", report_cycles);
      $display("FIGURE one_slot_cycles %0.0f", one_cycles);
      $display("FIGURE offset_cycles %0.3f", (four_cycles - one_cycles) / 384.0);

      // check the core clock against the divider through the frequency words
      core_period = ((search_time[3] - start_four) - (search_time[5] - start_one)) / EXTRA_SLOT_CYCLES;
      note($sformatf("core clock period %0.4f ns from the frequency words, %0.4f ns from the divider",
                     core_period, divider_period(DIVIDER)));
      if (core_period < 0.99 * divider_period(DIVIDER) || core_period > 1.01 * divider_period(DIVIDER)) begin
        error($sformatf("core clock period %0.4f ns, expected %0.4f ns within 1%% from divider %0d",
                        core_period, divider_period(DIVIDER), DIVIDER));
      end
      final_checks();
    end
  endtask

  // Release the PLL with the given divider loaded and time, through status polls,
  // the core's release from reset after lock against 18 periods of the core clock.
  task automatic time_core_release(input [23:0] divider);
    reg [63:0] word;
    real start;
    real lock_seen;
    real release_seen;
    real period;
    begin
      start = $realtime;
      lock_seen = -1.0;
      release_seen = -1.0;
      while (release_seen < 0.0) begin
        request_status(word);
        if (word[59] && lock_seen < 0.0) lock_seen = $realtime;
        if (!word[58]) begin
          release_seen = $realtime;
          if (lock_seen < 0.0) error("the core left reset before lock was seen");
        end
        if ($realtime > start + 40000.0) begin
          error($sformatf("core not out of reset 40 us after the PLL release, last %s", describe(word)));
          finish_run();
        end
      end
      period = divider_period(divider);
      note($sformatf("divider %0d: core out of reset %0.0f ns after lock, %0.2f periods of %0.1f ns",
                     divider, release_seen - lock_seen, (release_seen - lock_seen) / period, period));
      if (release_seen - lock_seen < 16.5 * period || release_seen - lock_seen > 18.5 * period) begin
        error($sformatf("core out of reset %0.0f ns after lock, expected 18 core cycles of %0.1f ns from divider %0d",
                        release_seen - lock_seen, period, divider));
      end
    end
  endtask

  task automatic test_power_on_order;
    reg [63:0] word;
    integer waited;
    begin
      power_on();

      // a core packet first fills the input stage and stalls the stream
      send_packet({OP_REPLICA, 25'd0, 3'd0, replica_mem[0]});
      if (cmd_ready !== 1'b0) error("cmd_ready still 1 with a core packet waiting in the input stage");
      cmd_data = pll_packet(DIVIDER, 1'b0, 1'b1, 1'b1);
      cmd_valid = 1'b1;
      repeat (100) begin
        @(negedge fabric_clk);
        if (cmd_ready !== 1'b0) error("a packet behind a core packet was taken before lock");
      end

      // a fabric reset alone clears the stall; the held packet goes in the first ready cycle
      pulse_fabric_reset(10);
      waited = 0;
      while (cmd_ready !== 1'b1) begin
        @(negedge fabric_clk);
        waited = waited + 1;
        if (waited == 16) begin
          error("cmd_ready not 1 within 16 cycles after the fabric reset");
          finish_run();
        end
      end
      @(negedge fabric_clk);
      cmd_valid = 1'b0;
      request_status(word);
      check_status(word, "status after the stall", 0, 1, 1, 0, DIVIDER, 0, 0, 0);

      // the divider is written only with load set and pll_reset 1 before and after
      send_packet(pll_packet(24'h012345, 1'b0, 1'b1, 1'b0));
      request_status(word);
      check_status(word, "divider without load", 0, 1, 1, 0, DIVIDER, 0, 0, 0);
      send_packet(pll_packet(24'h012345, 1'b0, 1'b0, 1'b1));
      request_status(word);
      check_status(word, "divider with pll_reset released", 0, 1, 0, 0, DIVIDER, 0, 0, 0);
      send_packet(pll_packet(24'h054321, 1'b0, 1'b1, 1'b1));
      request_status(word);
      check_status(word, "divider with pll_reset set by the packet", 0, 1, 1, 0, DIVIDER, 0, 0, 0);

      // time the core's release from reset on a slow core clock
      send_packet(pll_packet(SLOW_DIVIDER, 1'b0, 1'b1, 1'b1));
      send_packet(pll_packet(24'd0, 1'b1, 1'b0, 1'b0));
      time_core_release(SLOW_DIVIDER);
      send_packet(pll_packet(24'd0, 1'b1, 1'b1, 1'b0));
      send_packet(pll_packet(DIVIDER, 1'b1, 1'b1, 1'b1));
      request_status(word);
      check_status(word, "PLL held in reset after the slow clock", 0, 1, 1, 1, DIVIDER, 0, 0, 0);

      // the correct order then works
      send_packet(pll_packet(24'd0, 1'b1, 1'b0, 1'b0));
      wait_lock("after the stall");

      // a running PLL keeps its divider; NOP and unknown opcodes are taken and ignored
      send_packet(pll_packet(24'h000001, 1'b1, 1'b0, 1'b1));
      send_packet(64'h0000_0000_0000_0000);
      send_packet(64'h3000_0000_0000_000F);
      send_packet(64'h7000_0000_0000_0003);
      send_packet(64'hE000_0000_0000_000F);
      send_packet(64'hF000_0000_0000_000F);
      cycles(100);
      request_status(word);
      check_status(word, "status after ignored packets", 1, 0, 0, 1, DIVIDER, 0, 0, 0);
      if (search_count != 0) error("report words after ignored packets");
      configure(0, 0, 1);
      send_setting(2);
      start_capture();
      send_burst(0);
      wait_words(2, 3000, "window search");

      // test mode clamps the PLL in reset, so lock is lost and the core is reset
      #(fabric_period / 8.0);
      test_mode = 1'b1;
      #(100.0);
      test_mode = 1'b0;
      @(negedge fabric_clk);
      cycles(4);
      request_status(word);
      check_status(word, "status after test mode", 0, 1, -1, 1, DIVIDER, 0, 0, 0);
      wait_lock("after test mode");

      // A core reset of 20 cycles ends 10 ps after a fabric reset of 10 cycles begins,
      // both pins low across one rising fabric edge. This is no power-on, so the PLL
      // keeps running with its divider.
      #(fabric_period / 4.0);
      core_rst_n = 1'b0;
      cycles(20);
      #(fabric_period / 2.0 - 0.005);
      fabric_rst_n = 1'b0;
      #(0.010);
      core_rst_n = 1'b1;
      @(negedge fabric_clk);
      repeat (10) begin
        if (cmd_ready !== 1'b0) error("cmd_ready is not 0 during a fabric reset");
        if (rpt_valid !== 1'b0) error("rpt_valid is not 0 during a fabric reset");
        @(negedge fabric_clk);
      end
      #(fabric_period / 4.0);
      fabric_rst_n = 1'b1;
      @(negedge fabric_clk);
      request_status(word);
      check_status(word, "status after a core reset that ended as a fabric reset began", 1, -1, 0, 1, DIVIDER, 0, 0, 0);
      wait_lock("after a core reset that ended as a fabric reset began");
      note("core reset overlapping a fabric reset by 10 ps: PLL kept running");

      // both pins low together for four fabric cycles is a power-on
      #(fabric_period / 4.0);
      fabric_rst_n = 1'b0;
      core_rst_n = 1'b0;
      cycles(4);
      #(fabric_period / 4.0);
      fabric_rst_n = 1'b1;
      core_rst_n = 1'b1;
      @(negedge fabric_clk);
      cycles(4);
      request_status(word);
      check_status(word, "status after a power-on of four fabric cycles", 0, 1, 1, 0, 0, 0, 0, 0);
      note("power-on of four fabric cycles: PLL control registers reset");
      start_pll();
      final_checks();
    end
  endtask

  task automatic test_fabric_reset;
    reg [63:0] word;
    integer mark;
    integer settle;
    begin
      power_on();
      start_pll();
      configure(0, 0, 1);
      send_setting(2);
      start_capture();
      send_burst(0);
      wait_words(2, 3000, "window 0 search");
      settle = $rtoi(2.0 * (search_time[1] - search_time[0]) / fabric_period) + 40;

      // a commanded search leaves its timing word on offer and its frequency word queued
      rpt_ready = 1'b0;
      send_packet(search_packet(4'h1));
      wait_offer(3000, "search of slot 0");
      cycles(settle);

      // a window of three bursts, reset in its second burst
      send_setting(3);
      start_capture();
      send_burst(1);
      send_gap(2);
      send_part(2, 100);
      #(fabric_period / 4.0);
      fabric_rst_n = 1'b0;
      @(negedge fabric_clk);
      mark = status_count;
      cmd_data = STATUS_PACKET;
      cmd_valid = 1'b1;
      repeat (10) begin
        if (cmd_ready !== 1'b0) error("cmd_ready is not 0 during a fabric reset");
        if (rpt_valid !== 1'b0) error("rpt_valid is not 0 during a fabric reset");
        @(negedge fabric_clk);
      end
      #(fabric_period / 4.0);
      fabric_rst_n = 1'b1;
      rpt_ready = 1'b1;
      @(negedge fabric_clk);

      // the status request held through the reset goes in the first ready cycle
      while (cmd_ready !== 1'b1) @(negedge fabric_clk);
      @(negedge fabric_clk);
      cmd_valid = 1'b0;
      wait_status(mark, word);
      check_status(word, "status after the fabric reset", 1, 0, 0, 1, DIVIDER, 0, 0, 0);

      // the queued frequency word and the abandoned window's search follow, nothing twice
      wait_words(5, 3000, "words after the fabric reset");
      send_packet(search_packet(4'h3));
      wait_words(7, 3000, "search after the fabric reset");
      final_checks();
    end
  endtask

  task automatic test_core_reset;
    reg [63:0] word;
    reg [63:0] lineup [0:7];
    integer accepted_start;
    integer accepted_at_reset;
    integer settle;
    integer stalled;
    integer survivors_rejected;
    integer i;
    begin
      power_on();
      start_pll();
      configure(0, 0, 1);
      send_setting(2);
      start_capture();
      send_burst(0);
      send_gap(1);
      send_burst(1);
      wait_words(2, 3000, "window search");
      settle = $rtoi(2.0 * (search_time[1] - search_time[0]) / fabric_period) + 40;

      // a timing word on offer with rpt_ready low, its frequency word queued
      rpt_ready = 1'b0;
      send_packet(search_packet(4'h3));
      wait_offer(3000, "search of slots 0 and 1");
      cycles(settle);

      // a running search, then configuration packets that wait behind it
      lineup[0] = search_packet(4'h3);
      for (i = 1; i < 4; i = i + 1) lineup[i] = packet_mem[3];
      for (i = 4; i < 8; i = i + 1) lineup[i] = packet_mem[4];
      accepted_start = accepted_count;
      accepted_at_reset = -1;
      fork
        begin
          for (i = 0; i < 8; i = i + 1) send_packet(lineup[i]);
        end
        begin
          // reset once the stream has stalled for 30 cycles
          stalled = 0;
          while (stalled < 30) begin
            @(negedge fabric_clk);
            if (cmd_valid && !cmd_ready) stalled = stalled + 1;
            else stalled = 0;
          end
          #(fabric_period / 4.0);
          core_rst_n = 1'b0;
          accepted_at_reset = accepted_count - accepted_start;
          @(negedge fabric_clk);
          cycles(2);
          send_gap(40);
          cycles(4);
          #(fabric_period / 4.0);
          core_rst_n = 1'b1;
          @(negedge fabric_clk);
        end
      join
      note($sformatf("%0d packets taken before the core reset", accepted_at_reset));

      // everything still queued behind the input stage was lost
      survivors_rejected = 0;
      for (i = accepted_at_reset - 1; i < 8; i = i + 1) begin
        if (i >= 4) survivors_rejected = survivors_rejected + 1;
      end
      cycles(60);
      rpt_ready = 1'b1;
      request_status(word);
      check_status(word, "status after the core reset", 1, 0, 0, 1, DIVIDER, accepted_at_reset - 2, 40, survivors_rejected);
      wait_words(3, 100, "timing word held through the core reset");

      // a fabric reset clears the lost counts and keeps the core's count
      pulse_fabric_reset(8);
      cycles(8);
      request_status(word);
      check_status(word, "status after a later fabric reset", 1, 0, 0, 1, DIVIDER, 0, 0, survivors_rejected);

      // Packets streaming into an idle core when its reset comes: from the first
      // edge of the reset on, none is lost. The one in the input stage at that
      // edge may go either way, and the core may have run those before it.
      accepted_start = accepted_count;
      fork
        begin
          for (i = 0; i < 12; i = i + 1) send_packet(packet_mem[4]);
        end
        begin
          cycles(5);
          #(fabric_period / 4.0);
          core_rst_n = 1'b0;
          accepted_at_reset = accepted_count - accepted_start;
          @(negedge fabric_clk);
          cycles(30);
          #(fabric_period / 4.0);
          core_rst_n = 1'b1;
          @(negedge fabric_clk);
        end
      join
      cycles(60);
      request_status(word);
      check_status(word, "status after a core reset in a packet stream", 1, 0, 0, 1, DIVIDER, -1, 0, -1);
      if (word[7:0] < 12 - accepted_at_reset || word[7:0] > 13 - accepted_at_reset) begin
        error($sformatf("%0d of 12 packets taken before the reset, but %0d executed after it", accepted_at_reset, word[7:0]));
      end
      if (word[31:24] + word[7:0] > 12) begin
        error($sformatf("%0d packets lost and %0d executed after the reset, of 12 sent", word[31:24], word[7:0]));
      end
      note($sformatf("core reset in a packet stream: %0d taken before, %0d lost, %0d executed after", accepted_at_reset, word[31:24], word[7:0]));

      // the core starts again from its reset settings
      configure(0, 0, 1);
      start_capture();
      send_burst(2);
      wait_words(5, 3000, "default window after the core reset");

      // samples streaming through a core reset
      check_samples_through_core_reset();

      // a packet written just before a core reset is counted as lost, and one executed
      // before it is not
      check_lost_at_core_reset(1.05, 1, "packet discarded by the core reset");
      check_lost_at_core_reset(2.75, 0, "packet executed before the core reset");
      final_checks();
    end
  endtask

  // Samples streaming through a core reset: those offered while the fabric sees the core in
  // reset are lost and counted, and every sample from the cycle in which the fabric sees the
  // core out of reset is taken, so none is counted (interface, Where requests meet and
  // Resets). That cycle ends at the edge at which a core packet waiting in the input stage
  // leaves it, and a second packet waiting behind it is taken at the next edge. The stream
  // starts four fabric cycles after core_rst_n falls, when the fabric already sees the reset,
  // and runs on for 40 cycles; core_rst_n rises 250 to 1,650 ps after a falling fabric edge
  // in steps of 200 ps, so that the core leaves reset at different phases of the fabric clock.
  task automatic check_samples_through_core_reset;
    reg [63:0] word;
    integer count_before;
    integer first_cycle;
    integer taken_cycle;
    integer streaming;
    integer trial;
    integer misses;
    begin
      misses = 0;
      for (trial = 0; trial < 8; trial = trial + 1) begin
        request_status(word);
        count_before = word[23:8];
        streaming = 1;
        first_cycle = -1;
        taken_cycle = -1;
        fork
          begin
            #(fabric_period / 4.0);
            core_rst_n = 1'b0;
            cycles(4);
            first_cycle = fabric_cycle + 1;
            while (streaming) begin
              smp_valid = 1'b1;
              smp_data = {8{16'hA5A5}};
              @(negedge fabric_clk);
            end
            smp_valid = 1'b0;
            smp_data = 128'd0;
          end
          begin
            cycles(4);
            send_packet(64'h9000_0000_0000_0005);
            send_packet(64'h9000_0000_0000_0005);
            taken_cycle = fabric_cycle;
            cycles(40);
            streaming = 0;
          end
          begin
            cycles(10);
            #(0.25 + 0.2 * trial);
            core_rst_n = 1'b1;
          end
        join
        cycles(10);
        request_status(word);
        if (word[23:8] != count_before + taken_cycle - 1 - first_cycle) begin
          misses = misses + 1;
          error($sformatf("samples through a core reset, release %0d ps after a falling edge: %0d lost, expected %0d (stream from cycle %0d, second packet taken at cycle %0d)",
                          250 + 200 * trial, word[23:8] - count_before, taken_cycle - 1 - first_cycle, first_cycle, taken_cycle));
        end
      end
      note($sformatf("samples through a core reset: %0d of 8 trials with a wrong count", misses));
    end
  endtask

  // A core packet written into the command FIFO just before a core reset is discarded and
  // counted as lost (interface, Where requests meet), whichever core edge first sees it,
  // and one that the core has executed before its reset is not counted. Its write pointer
  // needs two core edges to cross and a third to be read: at least 1,778 ps and at most
  // 2,667 ps after the fabric edge that writes it. core_rst_n falls first_ns to
  // first_ns + 700 ps after that edge in steps of 100 ps, and each time is tried with the
  // packet taken at five successive fabric edges, which at the bench's periods (2.0 and
  // 0.8889 ns, nine core cycles in four fabric cycles) meet the core clock at each of its
  // four phases. The count must grow by counted in each of the 40 trials.
  task automatic check_lost_at_core_reset(input real first_ns, input integer counted, input string what);
    reg [63:0] word;
    reg [3:0] phases_seen;
    integer count_before;
    integer edge_index;
    integer step;
    integer taken_cycle;
    integer misses;
    real offset_ns;
    begin
      misses = 0;
      for (step = 0; step < 8; step = step + 1) begin
        offset_ns = first_ns + 0.1 * step;
        phases_seen = 4'd0;
        for (edge_index = 0; edge_index < 5; edge_index = edge_index + 1) begin
          request_status(word);
          count_before = word[31:24];
          if (word[59] !== 1'b1 || word[58] !== 1'b0 || count_before == 255) begin
            error($sformatf("%s: status %s before the packet", what, describe(word)));
            finish_run();
          end

          // offer the packet so that it is taken at a fabric edge of index edge_index modulo 4
          while (((fabric_cycle + 1) % 4) != (edge_index % 4)) @(negedge fabric_clk);
          send_packet(64'h9000_0000_0000_0005);
          taken_cycle = fabric_cycle;
          phases_seen[taken_cycle % 4] = 1'b1;

          // the packet enters the FIFO at the next rising edge, half a cycle from here
          #(fabric_period / 2.0 + offset_ns);
          core_rst_n = 1'b0;
          #(6.0 * fabric_period);
          core_rst_n = 1'b1;
          @(negedge fabric_clk);
          wait_lock(what);
          request_status(word);
          if (word[31:24] != count_before + counted) begin
            misses = misses + 1;
            error($sformatf("%s: reset %0d ps after the write, packet taken at cycle %0d: lost packets %0d, expected %0d",
                            what, $rtoi(offset_ns * 1000.0 + 0.5), taken_cycle, word[31:24], count_before + counted));
          end
        end
        if (phases_seen != 4'hF) begin
          error($sformatf("%s: reset %0d ps after the write met only phases %b of four", what, $rtoi(offset_ns * 1000.0 + 0.5), phases_seen));
        end
      end
      note($sformatf("%s: %0d of 40 trials with a wrong count", what, misses));
    end
  endtask

  // Hold the reference for 300 ns, so that the first restart pulse comes while it is
  // missing, and poll the status for the pulses until lock returns.
  task automatic observe_restart_pulses;
    reg [63:0] word;
    reg previous;
    reg lost;
    integer start_cycle;
    integer pulses;
    integer first_seen [0:3];
    integer last_seen [0:3];
    integer polls;
    begin
      ref_extra_ns = 300.0;
      ref_extra_parity = -1;
      ref_extra_request = 1'b1;
      while (ref_extra_request) @(negedge fabric_clk);
      start_cycle = fabric_cycle;
      pulses = 0;
      previous = 1'b0;
      polls = 0;
      lost = 1'b0;
      word = 64'd0;
      while (!(lost && word[59] && !word[58]) && polls < 3000) begin
        request_status(word);
        polls = polls + 1;
        if (!word[59]) lost = 1'b1;
        if (word[57] && !previous && pulses < 4) begin
          first_seen[pulses] = fabric_cycle - start_cycle;
          pulses = pulses + 1;
        end
        if (word[57] && pulses > 0 && pulses <= 4) last_seen[pulses - 1] = fabric_cycle - start_cycle;
        previous = word[57];
      end
      if (!(lost && word[59] && !word[58])) begin
        error("no loss and return of lock after a 300 ns loss of the reference");
        finish_run();
      end
      note($sformatf("lock back %0d cycles after the reference stopped, %0d restart pulses seen", fabric_cycle - start_cycle, pulses));
      if (pulses != 2) begin
        error($sformatf("%0d restart pulses seen, expected one while the reference was missing and one 4096 cycles later", pulses));
      end
      else begin
        note($sformatf("pulses seen at cycles %0d to %0d and %0d to %0d", first_seen[0], last_seen[0], first_seen[1], last_seen[1]));
        if (first_seen[0] > 40) error("first restart pulse more than 40 cycles after the loss of lock");
        // polls come every few cycles, so the spacing is known to within one poll
        if (first_seen[1] - first_seen[0] < 4096 - 8 || first_seen[1] - first_seen[0] > 4096 + 8) begin
          error($sformatf("restart pulses start %0d cycles apart, expected every 4096 cycles", first_seen[1] - first_seen[0]));
        end
        if (last_seen[0] - first_seen[0] > 20 || last_seen[1] - first_seen[1] > 20) begin
          error("a restart pulse seen for more than 20 cycles, expected 16");
        end
        if (last_seen[0] - first_seen[0] < 8 || last_seen[1] - first_seen[1] < 8) begin
          error("a restart pulse seen for less than 8 cycles, expected 16");
        end
      end
    end
  endtask

  // Poll the status until the given fabric cycle while the PLL is out of lock,
  // with pll_reset and pll_enable as given (-1: any).
  task automatic poll_unlocked(input integer last_cycle, input integer pll_reset, input integer pll_enable, input string what);
    reg [63:0] word;
    integer errors_before;
    begin
      errors_before = errors;
      while (fabric_cycle < last_cycle && errors == errors_before) begin
        request_status(word);
        check_status(word, what, 0, 1, pll_reset, pll_enable, DIVIDER, 0, 20, 0);
      end
    end
  endtask

  // Stop the reference until after a PLL_CTRL write that comes the given number of
  // cycles after the first restart pulse. Variant 0 writes the settings the PLL
  // already has, variant 1 disables the PLL for 300 cycles and variant 2 holds it
  // in reset by command for 100 cycles. The restart goes on through the write, so
  // the next pulse comes 4,096 cycles after the first and lock returns after it.
  task automatic outage_with_pll_command(input integer variant, input integer delay, input integer words_before);
    reg [63:0] word;
    string what;
    integer polls;
    integer first_pulse;
    integer pulse_end;
    integer last_write;
    integer resumed;
    integer second_pulse;
    integer second_end;
    begin
      case (variant)
        0: what = "the same PLL_CTRL";
        1: what = "the PLL disabled";
        default: what = "the PLL held in reset by command";
      endcase
      note($sformatf("outage with %s %0d cycles after the first restart pulse", what, delay));

      // stop the reference and wait for the first restart pulse
      ref_stopped = 1'b1;
      first_pulse = -1;
      polls = 0;
      while (first_pulse < 0) begin
        request_status(word);
        polls = polls + 1;
        if (word[57]) first_pulse = fabric_cycle;
        if (polls == 40) begin
          error($sformatf("outage with %s: no restart pulse after the reference stopped, last %s", what, describe(word)));
          finish_run();
        end
      end
      check_status(word, "first restart pulse", 0, -1, 1, 1, DIVIDER, 0, 20, -1);

      // the pulse ends after 16 cycles, and none follows before the write
      pulse_end = -1;
      while (pulse_end < 0) begin
        request_status(word);
        if (!word[57]) pulse_end = fabric_cycle;
        if (fabric_cycle - first_pulse > 40) begin
          error($sformatf("outage with %s: restart pulse still on after 40 cycles", what));
          finish_run();
        end
      end
      if (pulse_end - first_pulse < 8 || pulse_end - first_pulse > 24) begin
        error($sformatf("outage with %s: first restart pulse seen for %0d cycles, expected 16", what, pulse_end - first_pulse));
      end
      poll_unlocked(first_pulse + delay, 0, 1, "between the restart pulses");

      // write during the outage
      case (variant)
        0: begin
          send_packet(pll_packet(24'd0, 1'b1, 1'b0, 1'b0));
        end
        1: begin
          send_packet(pll_packet(24'd0, 1'b0, 1'b0, 1'b0));
          poll_unlocked(fabric_cycle + 300, 0, 0, "PLL disabled during the outage");
          send_packet(pll_packet(24'd0, 1'b1, 1'b0, 1'b0));
        end
        default: begin
          send_packet(pll_packet(24'd0, 1'b1, 1'b1, 1'b0));
          poll_unlocked(fabric_cycle + 100, 1, 1, "PLL held in reset during the outage");
          send_packet(pll_packet(24'd0, 1'b1, 1'b0, 1'b0));
        end
      endcase
      last_write = fabric_cycle;

      // the reference returns before the next pulse
      poll_unlocked(last_write + 150, 0, 1, "after the write, reference still missing");
      ref_stopped = 1'b0;
      resumed = fabric_cycle;
      note($sformatf("reference back %0d cycles after the first restart pulse", resumed - first_pulse));

      // the next pulse comes on time, and lock returns after it
      second_pulse = -1;
      second_end = -1;
      word = 64'd0;
      while (!(word[59] && !word[58])) begin
        request_status(word);
        if (word[57] && second_end >= 0) begin
          error($sformatf("outage with %s: a third restart pulse at cycle %0d", what, fabric_cycle - first_pulse));
        end
        if (word[57] && second_pulse < 0) begin
          second_pulse = fabric_cycle;
          if (second_pulse - first_pulse < 4096 - 8 || second_pulse - first_pulse > 4096 + 8) begin
            error($sformatf("outage with %s: restart pulses %0d cycles apart, expected 4096", what, second_pulse - first_pulse));
          end
        end
        if (!word[57] && second_pulse >= 0 && second_end < 0) second_end = fabric_cycle;
        if (word[59] && second_pulse < 0) begin
          error($sformatf("outage with %s: lock back before the second restart pulse", what));
          finish_run();
        end
        if (second_pulse < 0 && fabric_cycle - first_pulse > 4096 + 40) begin
          error($sformatf("outage with %s: no restart pulse in the %0d cycles after the first, lock still 0, last %s",
                          what, fabric_cycle - first_pulse, describe(word)));
          finish_run();
        end
        if (fabric_cycle - first_pulse > 4096 + limit_cycles(800)) begin
          error($sformatf("outage with %s: lock not back %0d cycles after the first restart pulse, last %s",
                          what, fabric_cycle - first_pulse, describe(word)));
          finish_run();
        end
      end
      note($sformatf("outage with %s: second restart pulse at cycle %0d, lock back at cycle %0d",
                     what, second_pulse - first_pulse, fabric_cycle - first_pulse));
      check_status(word, "status after the outage", 1, 0, 0, 1, DIVIDER, 0, 20, 0);

      // the core works again
      configure(0, 0, 1);
      send_setting(3);
      start_capture();
      send_burst(1);
      wait_words(words_before + 2, 3000, {"window search after the outage with ", what});
    end
  endtask

  task automatic test_lock_loss;
    reg [63:0] word;
    real stopped;
    real restarted;
    begin
      power_on();
      start_pll();
      configure(0, 0, 1);
      send_setting(2);
      start_capture();
      send_burst(0);
      wait_words(2, 3000, "window search before the loss");
      observe_restart_pulses();

      // hold the reference for 5.5 periods
      ref_extra_ns = 4.5 * REF_PERIOD;
      ref_extra_parity = -1;
      ref_extra_request = 1'b1;
      while (ref_extra_request) @(negedge fabric_clk);
      stopped = ref_last_edge;
      while ($realtime < stopped + 31.0) @(negedge fabric_clk);

      // a core packet waits while the PLL restarts by itself; samples meanwhile are lost
      send_packet(search_packet(4'h1));
      send_gap(20);
      wait_words(4, 15000, "search that waited through the loss of lock");
      restarted = search_time[2];
      note($sformatf("core back %0.0f ns after the reference stopped", restarted - stopped));
      cycles(40);
      request_status(word);
      check_status(word, "status after the restart", 1, 0, 0, 1, DIVIDER, 0, 20, 0);

      // the core works again
      configure(0, 0, 1);
      send_setting(3);
      start_capture();
      send_burst(1);
      wait_words(6, 3000, "window search after the restart");

      // outages with a PLL_CTRL write before the reference returns
      watchdog_ns = 100000.0;
      outage_with_pll_command(0, 100, 6);
      outage_with_pll_command(1, 1500, 8);
      outage_with_pll_command(2, 3000, 10);
      final_checks();
    end
  endtask

  task automatic check_glitch_search(input integer index, input reg stored, input integer search_number,
                                     input integer slot_mask, input string what);
    begin
      if (stored) begin
        compare_word(search_words[index], with_sequence(expect_mem[2], search_number, slot_mask), {what, " timing"});
        compare_word(search_words[index + 1], with_sequence(expect_mem[3], search_number, slot_mask), {what, " frequency"});
      end
      else begin
        compare_word(search_words[index], with_sequence(expect_mem[4], search_number, -1), {what, " timing"});
        compare_word(search_words[index + 1], with_sequence(expect_mem[5], search_number, -1), {what, " frequency"});
      end
    end
  endtask

  task automatic test_lock_glitch;
    reg [63:0] word;
    reg stored;
    integer search_number;
    integer slot;
    integer next_slot;
    integer glitch;
    integer count;
    integer seen;
    integer resets;
    integer silent;
    begin
      power_on();
      start_pll();
      configure(0, 0, 1);
      send_setting(2);
      start_capture();
      send_burst(0);
      wait_words(2, 3000, "window search");
      auto_check = 1'b0;
      stored = 1'b1;
      search_number = 1;
      slot = 0;
      next_slot = 1;
      resets = 0;
      silent = 0;

      for (glitch = 0; glitch < 6; glitch = glitch + 1) begin
        // packets through the command FIFO before the dropout
        if (glitch < 4) begin
          count = search_count;
          send_packet(search_packet(4'h1));
          send_packet(search_packet(4'h1));
          wait_words(count + 4, 3000, "searches before a lock dropout");
          check_glitch_search(count, stored, search_number, 1 << slot, "search before a dropout");
          check_glitch_search(count + 2, stored, search_number + 1, 1 << slot, "search before a dropout");
          search_number = search_number + 2;
        end

        // one stretched reference period; even dropouts fall between rising fabric edges
        count = search_count;
        if (glitch >= 4) send_packet(search_packet(4'h1));
        ref_extra_ns = REF_PERIOD;
        ref_extra_parity = glitch % 2;
        ref_extra_request = 1'b1;
        while (ref_extra_request) @(negedge fabric_clk);
        while ($realtime < ref_extra_edge + 2.0) @(negedge fabric_clk);
        note($sformatf("lock dropout %0d from %0d ns", glitch, $rtoi($ceil(ref_extra_edge))));
        cycles(10);
        wait_lock("after a lock dropout");
        cycles(300);

        // nothing replayed: an in-flight search reports once or not at all
        seen = search_count - count;
        if (glitch < 4 && seen != 0) begin
          error($sformatf("%0d report words after a dropout with no search in flight", seen));
        end
        if (glitch >= 4) begin
          if (seen != 0 && seen != 2) begin
            error($sformatf("%0d report words from one search in flight across a dropout", seen));
          end
          if (seen == 0) silent = silent + 1;
          if (seen == 2) begin
            if (search_words[count][59:56] == search_number[3:0]) begin
              check_glitch_search(count, stored, search_number, 1 << slot, "search in flight");
              search_number = search_number + 1;
            end
            else begin
              error($sformatf("search in flight reported sequence %0d, expected %0d", search_words[count][59:56], search_number));
            end
          end
        end

        // whether the core was reset shows in the next sequence search_number
        count = search_count;
        send_packet(search_packet(4'h1));
        wait_words(count + 2, 3000, "search after a lock dropout");
        if (search_words[count][59:56] == search_number[3:0]) begin
          check_glitch_search(count, stored, search_number, 1 << slot, "search after a dropout");
          search_number = search_number + 1;
        end
        else if (search_words[count][59:56] == 4'd0) begin
          resets = resets + 1;
          stored = 1'b0;
          next_slot = 0;
          check_glitch_search(count, stored, 0, -1, "search after a dropout that reset the core");
          search_number = 1;
        end
        else begin
          error($sformatf("search after a dropout reported sequence %0d, expected %0d or 0", search_words[count][59:56], search_number));
          search_number = search_words[count][59:56] + 1;
        end
      end
      note($sformatf("%0d of 6 dropouts reset the core", resets));

      // the core works again
      count = search_count;
      configure(0, 0, 1);
      send_setting(2);
      start_capture();
      send_burst(0);
      wait_words(count + 2, 3000, "window search after the dropouts");
      compare_word(search_words[count], with_sequence(expect_mem[0], search_number, 1 << next_slot), "window search after the dropouts, timing");
      compare_word(search_words[count + 1], with_sequence(expect_mem[1], search_number, 1 << next_slot), "window search after the dropouts, frequency");
      request_status(word);
      check_status(word, "status after the dropouts", 1, 0, 0, 1, DIVIDER, -1, 0, 0);
      if (word[31:24] > silent) begin
        error($sformatf("%0d packets counted lost, but only %0d searches in flight went unreported", word[31:24], silent));
      end
      final_checks();
      if (search_count != count + 2) error("report words after the last search");
    end
  endtask

  task automatic test_saturation;
    begin
      power_on();
      start_pll();
      configure(0, 0, 1);
      send_setting(2);
      start_capture();
      repeat (4) send_burst(0);
      wait_words(2, 3000, "saturated window search");
      send_packet(search_packet(4'h1));
      wait_words(4, 3000, "search of one slot");

      // silence: every entry is 0, so the first entry and hypothesis win
      send_setting(3);
      start_capture();
      send_burst(1);
      wait_words(6, 3000, "window search of silence");
      final_checks();
    end
  endtask

  task automatic test_capture_busy;
    reg [63:0] word;
    real capture_end;
    real reference;
    real start_long;
    real first_sample;
    real last_sample;
    begin
      power_on();
      start_pll();
      configure(0, 0, 1);
      send_setting(2);
      start_capture();
      send_burst(0);
      send_gap(3);
      send_burst(1);
      wait_words(2, 3000, "window A search");

      // windows of five bursts and of none are rejected and counted
      send_setting(3);
      send_setting(4);
      cycles(40);
      request_status(word);
      check_status(word, "status after two rejected windows", 1, 0, 0, 1, DIVIDER, 0, 0, 2);

      // a search sent in the middle of a capture skips the slot being written
      start_capture();
      fork
        begin
          send_burst(2);
          send_gap(3);
          send_burst(3);
          capture_end = $realtime;
        end
        begin
          cycles(128);
          send_packet(search_packet(4'hF));
        end
      join
      wait_words(6, 3000, "window C search");
      reference = search_time[5] - ((search_time[3] > capture_end) ? search_time[3] : capture_end);
      note($sformatf("search of slots 2 and 3 took %0.0f ns", reference));

      // a queued search waits while a capture writes one of its slots
      send_packet(search_packet(4'hC));
      start_long = last_accept_time;
      send_packet(search_packet(4'h3));
      send_setting(5);
      start_capture();
      while ($realtime < start_long + reference - 128.0 * fabric_period) @(negedge fabric_clk);
      first_sample = $realtime;
      send_burst(4);
      last_sample = $realtime;
      wait_words(12, 3000, "searches around capture D");
      if (search_time[7] < first_sample + 16.0 * fabric_period || search_time[7] > last_sample - 16.0 * fabric_period) begin
        error($sformatf("case timing: the search of slots 2 and 3 ended at %0.0f ns, outside capture D (%0.0f to %0.0f ns)",
                        search_time[7], first_sample, last_sample));
      end

      // a burst arriving during the recompute of its slot is dropped
      send_packet(search_packet(4'h3));
      send_setting(6);
      send_packet(CAPTURE_PACKET);
      wait_words(13, 3000, "timing word of the search of slots 0 and 1");
      first_sample = $realtime;
      send_burst(5);
      send_gap(2);
      send_burst(6);
      wait_words(16, 3000, "window E search");
      if (search_time[13] < first_sample + 8.0 * fabric_period) begin
        error($sformatf("case timing: the frequency word came %0.0f ns after burst E0 started, not during the recompute",
                        search_time[13] - first_sample));
      end
      final_checks();
    end
  endtask

  task automatic test_replica_hold;
    begin
      power_on();
      start_pll();
      configure(0, 0, 1);
      send_setting(2);
      start_capture();
      send_burst(0);
      wait_words(2, 3000, "window search");

      // new replica, scale and threshold sent behind three searches, which fill the queue
      send_packet(search_packet(4'h1));
      send_packet(search_packet(4'h1));
      send_packet(search_packet(4'h1));
      send_replica(1);
      send_setting(3);
      send_setting(4);
      send_packet(search_packet(4'h1));
      wait_words(10, 8000, "searches around the new replica");
      final_checks();
    end
  endtask

  task automatic test_multi_slot;
    begin
      power_on();
      start_pll();
      configure(0, 0, 1);
      send_setting(2);

      // empty searches take the sequence number near its wrap
      repeat (14) send_packet(search_packet(4'h0));
      wait_words(28, 3000, "empty searches");

      // three slots on one beam, one on another, with long gaps
      start_capture();
      send_burst(0);
      send_gap(257);
      send_burst(1);
      send_gap(257);
      send_burst(2);
      send_gap(257);
      send_burst(3);
      wait_words(30, 3000, "window search");
      send_packet(search_packet(4'h3));
      wait_words(32, 3000, "search of two beams");
      send_packet(search_packet(4'h5));
      wait_words(34, 3000, "search of two slots on one beam");
      final_checks();
    end
  endtask

  task automatic test_sram_traffic;
    begin
      power_on();
      start_pll();
      configure(0, 0, 1);
      send_setting(2);
      start_capture();
      send_burst(0);
      send_burst(1);
      wait_words(2, 3000, "window A search");
      ready_random = 1'b1;

      // window B is written while slots 0 and 1 are correlated
      send_packet(search_packet(4'h3));
      start_capture();
      send_burst(2);
      send_burst(3);
      wait_words(6, 3000, "window B search");

      // slot 0 written a second time, with idle bus cycles
      send_setting(3);
      start_capture();
      send_sparse(4, 3);
      wait_words(8, 3000, "window C search");
      send_packet(search_packet(4'h3));
      wait_words(10, 3000, "search of the rewritten slot");
      ready_random = 1'b0;
      rpt_ready = 1'b1;
      final_checks();
    end
  endtask

  task automatic test_backpressure;
    reg [63:0] word;
    integer mark;
    begin
      power_on();
      start_pll();
      configure(0, 0, 1);

      // five empty searches fill the report path and stall the fifth
      rpt_ready = 1'b0;
      repeat (5) send_packet(search_packet(4'h0));
      cycles(100);
      mark = status_count;
      send_packet(STATUS_PACKET);

      // window B's search queues behind the stall and holds its slots
      send_setting(2);
      start_capture();
      send_burst(0);
      send_gap(1);
      send_burst(1);
      cycles(16);
      send_setting(3);
      start_capture();
      send_burst(2);
      send_gap(1);
      send_burst(3);
      send_gap(1);

      // Take the word on offer and the status reply, so that the stalled search ends
      // and window B's search runs into a full report FIFO at its timing word, then
      // release the port near the end of the dropped burst.
      fork
        send_burst(4);
        begin
          cycles(10);
          rpt_ready = 1'b1;
          cycles(2);
          rpt_ready = 1'b0;
          cycles(230);
          rpt_ready = 1'b1;
        end
      join

      // the status reply goes out right after the word on offer
      wait_status(mark, word);
      check_status(word, "status reply under backpressure", 1, 0, 0, 1, DIVIDER, 0, 0, 0);
      if (status_position[mark % 64] != 1) begin
        error($sformatf("status reply came after %0d report words, expected after the one on offer", status_position[mark % 64]));
      end
      wait_words(14, 4000, "searches after the backpressure");
      final_checks();
    end
  endtask

  // run

  integer i;

  initial begin
    for (i = 0; i < MAX_WORDS; i = i + 1) expect_mem[i] = MISSING;
    for (i = 0; i < 32; i = i + 1) packet_mem[i] = MISSING;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";

    // load the case
    $readmemh({"tests/cases/", test_name, "/samples.hex"}, sample_mem);
    $readmemh({"tests/cases/", test_name, "/replica.hex"}, replica_mem);
    $readmemh({"tests/cases/", test_name, "/packets.hex"}, packet_mem);
    $readmemh({"tests/cases/", test_name, "/expect.hex"}, expect_mem);
    expect_total = 0;
    while (expect_total < MAX_WORDS && expect_mem[expect_total] !== MISSING) expect_total = expect_total + 1;
    if (expect_total == 0) begin
      error({"no expected words for test ", test_name});
      finish_run();
    end
    $display("test %s: %0d expected report words, fabric period %0.3f ns", test_name, expect_total, fabric_period);

    case (test_name)
      "workload": test_workload();
      "fabric_reset": test_fabric_reset();
      "core_reset": test_core_reset();
      "lock_loss": test_lock_loss();
      "lock_glitch": test_lock_glitch();
      "power_on_order": test_power_on_order();
      "saturation": test_saturation();
      "capture_busy": test_capture_busy();
      "replica_hold": test_replica_hold();
      "multi_slot": test_multi_slot();
      "sram_traffic": test_sram_traffic();
      "backpressure": test_backpressure();
      default: error({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
