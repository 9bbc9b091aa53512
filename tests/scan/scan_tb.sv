// Scan shift testbench

`timescale 1ns / 1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam CHAINS = 16;
`else
  localparam CHAINS = 4;
`endif

  // 200 MHz scan clock
  localparam real HALF_PERIOD = 2.5;

  logic clock = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(HALF_PERIOD) clock = !clock;

  // Functional inputs carry random data during the shift, which the scan enable must block
`ifdef SCAN_TOP
  logic fabric_rst_n;
  logic core_rst_n;
  logic smp_valid;
  logic [127:0] smp_data;
  logic cmd_valid;
  logic [63:0] cmd_data;
  logic rpt_ready;

  fte_top dut (
    .ref_clk(1'b0),
    .scan_clk(clock),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fabric_clk(1'b0),
    .fabric_rst_n(fabric_rst_n),
    .core_rst_n(core_rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(),
    .rpt_valid(),
    .rpt_data(),
    .rpt_ready(rpt_ready)
  );

  task automatic randomize_inputs();
    fabric_rst_n = 1'($urandom);
    core_rst_n = 1'($urandom);
    smp_valid = 1'($urandom);
    smp_data = {$urandom, $urandom, $urandom, $urandom};
    cmd_valid = 1'($urandom);
    cmd_data = {$urandom, $urandom};
    rpt_ready = 1'($urandom);
  endtask
`else
  logic rst_n;
  logic smp_valid;
  logic [9:0] smp_addr;
  logic [15:0] smp_data;
  logic ctl_valid;
  logic [1:0] ctl_op;
  logic [1:0] ctl_slot;
  logic [2:0] ctl_beam;
  logic [6:0] ctl_offset;
  logic ctl_clear;
  logic cfg_valid;
  logic [4:0] cfg_addr;
  logic [31:0] cfg_data;
  logic acc_rd_valid;
  logic [2:0] acc_rd_beam;
  logic [6:0] acc_rd_offset;

  fte_stream dut (
    .clk(clock),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .smp_valid(smp_valid),
    .smp_addr(smp_addr),
    .smp_data(smp_data),
    .ctl_valid(ctl_valid),
    .ctl_op(ctl_op),
    .ctl_slot(ctl_slot),
    .ctl_beam(ctl_beam),
    .ctl_offset(ctl_offset),
    .ctl_clear(ctl_clear),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .acc_rd_valid(acc_rd_valid),
    .acc_rd_beam(acc_rd_beam),
    .acc_rd_offset(acc_rd_offset),
    .res_valid(),
    .res_data(),
    .sts_busy()
  );

  task automatic randomize_inputs();
    {rst_n, smp_valid, ctl_valid, ctl_clear, cfg_valid, acc_rd_valid} = 6'($urandom);
    {smp_addr, smp_data} = 26'($urandom);
    {ctl_op, ctl_slot, ctl_beam, ctl_offset} = 14'($urandom);
    {cfg_addr, cfg_data} = {5'($urandom), $urandom};
    {acc_rd_beam, acc_rd_offset} = 10'($urandom);
  endtask
`endif

  // PLL control pins: they must hold their clamped values for the whole shift
`ifdef SCAN_TOP
  wire [26:0] pll_pins = {dut.u_pll.ref_in, dut.u_pll.pll_reset, dut.u_pll.pll_enable, dut.u_pll.div_word};
  localparam [26:0] PLL_CLAMPED = {1'b0, 1'b1, 1'b0, 24'd0};
`endif
  logic [26:0] pll_first;
  integer pll_changes = 0;
  integer pll_samples = 0;

  task automatic check_pll();
`ifdef SCAN_TOP
    pll_samples = pll_samples + 1;
    if (pll_pins !== pll_first) begin
      if (pll_changes < 5) begin
        $display("scan: PLL pins changed at %0t ns: %h, first %h", $time, pll_pins, pll_first);
      end
      pll_changes = pll_changes + 1;
    end
`endif
  endtask

  // Sample the outputs in the low phase, set the next inputs, sample again and clock them in
  logic [CHAINS-1:0] through;

  task automatic step(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] sampled);
    @(negedge clock);
    #(HALF_PERIOD / 4);
    check_pll();
    sampled = scan_out;
    scan_in = bits;
    randomize_inputs();
    #(HALF_PERIOD / 2);
    through = scan_out;
    @(posedge clock);
    #(HALF_PERIOD / 2);
    check_pll();
  endtask

  integer bound;
  integer length [CHAINS];
  logic [CHAINS-1:0] parity;
  logic [CHAINS-1:0] flushed;
  logic [CHAINS-1:0] sampled;
  logic [CHAINS-1:0] pattern [];
  integer mismatches [CHAINS];
  integer compared [CHAINS];
  integer failures = 0;
  integer found;
  integer cycles;
  integer longest;

  initial begin
    if (!$value$plusargs("bound=%d", bound) || bound < 1) begin
      $display("scan: FAIL no +bound=N given");
      $finish;
    end
    randomize_inputs();
`ifdef SCAN_TOP
    #(HALF_PERIOD / 2);
    pll_first = pll_pins;
    $display("scan: PLL pins at the start of the shift: ref_in %b, pll_reset %b, pll_enable %b, div_word %h",
      pll_first[26], pll_first[25], pll_first[24], pll_first[23:0]);
    if (pll_first !== PLL_CLAMPED) begin
      $display("scan: FAIL the PLL pins are not at their clamped values in test mode");
      failures = failures + 1;
    end
`endif

    // Flush every chain with zeros
    $display("scan: flushing %0d chains with zeros for %0d cycles", CHAINS, bound);
    for (integer cycle = 0; cycle < bound; cycle++) begin
      step('0, sampled);
    end
    step('1, flushed);

    // Measure each length: the cycles until the ones reach scan_out
    for (integer chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      if (through[chain] !== flushed[chain]) begin
        length[chain] = 0;
      end
    end
    found = 0;
    for (cycles = 1; cycles <= bound && found < CHAINS; cycles++) begin
      step('1, sampled);
      found = 0;
      for (integer chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 && sampled[chain] !== flushed[chain]) begin
          length[chain] = cycles;
        end
        if (length[chain] >= 0) begin
          found = found + 1;
        end
      end
    end
    longest = 0;
    for (integer chain = 0; chain < CHAINS; chain++) begin
      parity[chain] = length[chain][0];
      if (length[chain] < 1) begin
        if (length[chain] == 0) begin
          $display("scan: FAIL chain %0d length 0: scan_in reaches scan_out without a flop", chain);
        end else begin
          $display("scan: FAIL chain %0d: no change at scan_out within %0d cycles", chain, bound);
        end
        failures = failures + 1;
      end else begin
        $display("scan: chain %0d length %0d inverting %0d", chain, length[chain], parity[chain]);
        if (flushed[chain] !== parity[chain]) begin
          $display("scan: FAIL chain %0d gave %b after the zero flush, expected %b", chain, flushed[chain], parity[chain]);
          failures = failures + 1;
        end
        if (length[chain] > longest) begin
          longest = length[chain];
        end
      end
    end

    // Shift a random pattern through twice the longest chain and compare scan_out with it
    if (failures == 0) begin
      cycles = 2 * longest + 16;
      pattern = new[cycles + 1];
      for (integer chain = 0; chain < CHAINS; chain++) begin
        mismatches[chain] = 0;
        compared[chain] = 0;
      end
      $display("scan: shifting a random pattern for %0d cycles", cycles);
      for (integer cycle = 0; cycle <= cycles; cycle++) begin
        pattern[cycle] = CHAINS'({$urandom, $urandom});
        step(pattern[cycle], sampled);
        for (integer chain = 0; chain < CHAINS; chain++) begin
          if (cycle >= length[chain]) begin
            compared[chain] = compared[chain] + 1;
            if (sampled[chain] !== (pattern[cycle - length[chain]][chain] ^ parity[chain])) begin
              if (mismatches[chain] < 3) begin
                $display("scan: chain %0d bit %0d is %b, expected %b", chain, cycle - length[chain],
                  sampled[chain], pattern[cycle - length[chain]][chain] ^ parity[chain]);
              end
              mismatches[chain] = mismatches[chain] + 1;
            end
          end
        end
      end
      for (integer chain = 0; chain < CHAINS; chain++) begin
        $display("scan: chain %0d pattern %0d bits compared, %0d mismatches", chain, compared[chain], mismatches[chain]);
        if (mismatches[chain] != 0 || compared[chain] < length[chain]) begin
          failures = failures + 1;
        end
      end
    end

`ifdef SCAN_TOP
    $display("scan: PLL pins sampled %0d times, %0d changes", pll_samples, pll_changes);
    if (pll_changes != 0 || pll_samples == 0) begin
      failures = failures + 1;
    end
`endif
    if (failures != 0) begin
      $fatal(1, "scan: FAIL %0d failures", failures);
    end
    $display("scan: PASS");
    $finish;
  end

endmodule
