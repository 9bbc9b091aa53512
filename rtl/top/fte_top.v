// Zaruma-FTE top

module fte_top (
  input  wire         ref_clk,
  input  wire         scan_clk,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out,
  input  wire         fabric_clk,
  input  wire         fabric_rst_n,
  input  wire         core_rst_n,
  input  wire         smp_valid,
  input  wire [127:0] smp_data,
  input  wire         cmd_valid,
  input  wire [63:0]  cmd_data,
  output wire         cmd_ready,
  output wire         rpt_valid,
  output wire [63:0]  rpt_data,
  input  wire         rpt_ready
);

  // The partitions are hardened with their default NUM_HYP, and the top must
  // use the same value.
  localparam NUM_HYP = 8;
  localparam RESULT_BITS = 16 * NUM_HYP;

  // select clocks and clamp the PLL
  wire        pll_clk;
  wire        pll_lock;
  wire        core_clk;
  wire        fabric_clk_int;
  wire [23:0] pll_div_word;
  wire        pll_enable;
  wire        pll_reset;
  wire [23:0] pll_div_word_pin;
  wire        pll_enable_pin;
  wire        pll_reset_pin;

  fte_pll u_pll (
    .ref_in(ref_clk),
    .clk_out(pll_clk),
    .lock(pll_lock),
    .div_word(pll_div_word_pin),
    .pll_enable(pll_enable_pin),
    .pll_reset(pll_reset_pin)
  );

  pll_clamp u_pll_clamp (
    .test_mode(test_mode),
    .div_in(pll_div_word),
    .enable_in(pll_enable),
    .reset_in(pll_reset),
    .div_out(pll_div_word_pin),
    .enable_out(pll_enable_pin),
    .reset_out(pll_reset_pin)
  );

  clock_mux u_core_clk_mux (
    .clk0(pll_clk),
    .clk1(scan_clk),
    .select(test_mode),
    .clk_out(core_clk)
  );

  clock_mux u_fabric_clk_mux (
    .clk0(fabric_clk),
    .clk1(scan_clk),
    .select(test_mode),
    .clk_out(fabric_clk_int)
  );

  // synchronize resets
  wire fabric_reset;
  wire fabric_reset_clocked;
  wire power_on_reset;
  wire core_reset;
  wire core_reset_clocked;
  wire core_fifo_clear;
  wire core_in_reset_fabric;
  wire fabric_reset_core;
  wire lock_fabric;

  reset_ctrl u_reset_ctrl (
    .fabric_clk(fabric_clk_int),
    .core_clk(core_clk),
    .fabric_rst_n_pin(fabric_rst_n),
    .core_rst_n_pin(core_rst_n),
    .lock_pin(pll_lock),
    .test_mode(test_mode),
    .fabric_reset(fabric_reset),
    .fabric_reset_clocked(fabric_reset_clocked),
    .power_on_reset(power_on_reset),
    .core_reset(core_reset),
    .core_reset_clocked(core_reset_clocked),
    .core_fifo_clear(core_fifo_clear),
    .core_in_reset_fabric(core_in_reset_fabric),
    .fabric_reset_core(fabric_reset_core),
    .lock_fabric(lock_fabric)
  );

  // cross to and from the fabric
  wire         cmd_fifo_valid;
  wire [63:0]  cmd_fifo_data;
  wire         cmd_fifo_pop;
  wire [15:0]  lost_samples;
  wire [7:0]   rejected_windows_gray;
  wire         status_valid;
  wire [63:0]  status_data;
  wire         status_ready;
  wire         smp_fifo_valid;
  wire [127:0] smp_fifo_data;
  wire         smp_fifo_pop;
  wire         rpt_fifo_push;
  wire [63:0]  rpt_fifo_data;
  wire         rpt_fifo_ready;

  cmd_frontend u_cmd_frontend (
    .clk(fabric_clk_int),
    .fabric_reset(fabric_reset),
    .fabric_reset_clocked(fabric_reset_clocked),
    .power_on_reset(power_on_reset),
    .core_in_reset(core_in_reset_fabric),
    .lock_fabric(lock_fabric),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .pll_div_word(pll_div_word),
    .pll_enable(pll_enable),
    .pll_reset(pll_reset),
    .lost_samples(lost_samples),
    .rejected_windows_gray(rejected_windows_gray),
    .status_valid(status_valid),
    .status_data(status_data),
    .status_ready(status_ready),
    .core_clk(core_clk),
    .core_fifo_clear(core_fifo_clear),
    .cmd_fifo_valid(cmd_fifo_valid),
    .cmd_fifo_data(cmd_fifo_data),
    .cmd_fifo_pop(cmd_fifo_pop),
    .cmd_fifo_confirm(!core_reset_clocked)
  );

  sample_fifo u_sample_fifo (
    .clk(fabric_clk_int),
    .fabric_reset(fabric_reset),
    .fabric_reset_clocked(fabric_reset_clocked),
    .core_in_reset(core_in_reset_fabric),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .lost_samples(lost_samples),
    .core_clk(core_clk),
    .core_fifo_clear(core_fifo_clear),
    .smp_fifo_valid(smp_fifo_valid),
    .smp_fifo_data(smp_fifo_data),
    .smp_fifo_pop(smp_fifo_pop)
  );

  report_backend u_report_backend (
    .core_clk(core_clk),
    .core_fifo_clear(core_fifo_clear),
    .rpt_fifo_push(rpt_fifo_push),
    .rpt_fifo_data(rpt_fifo_data),
    .rpt_fifo_ready(rpt_fifo_ready),
    .clk(fabric_clk_int),
    .fabric_reset(fabric_reset),
    .fabric_reset_clocked(fabric_reset_clocked),
    .core_in_reset(core_in_reset_fabric),
    .status_valid(status_valid),
    .status_data(status_data),
    .status_ready(status_ready),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(rpt_ready)
  );

  // decode core packets
  wire        search_pending;
  wire [1:0]  queue_count;
  wire        capture_active;
  wire [3:0]  tag_valid;
  wire [11:0] tag_beam;
  wire        cfg_valid;
  wire [4:0]  cfg_addr;
  wire [31:0] cfg_data;
  wire [18:0] threshold;
  wire [15:0] window_gap;
  wire [2:0]  window_count;
  wire [11:0] window_beams;
  wire        capture_start;
  wire        search_push;
  wire [3:0]  search_mask;

  config_regs u_config_regs (
    .clk(core_clk),
    .reset(core_reset),
    .reset_clocked(core_reset_clocked),
    .cmd_fifo_valid(cmd_fifo_valid),
    .cmd_fifo_data(cmd_fifo_data),
    .cmd_fifo_pop(cmd_fifo_pop),
    .search_pending(search_pending),
    .queue_count(queue_count),
    .capture_active(capture_active),
    .tag_valid(tag_valid),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .threshold(threshold),
    .window_gap(window_gap),
    .window_count(window_count),
    .window_beams(window_beams),
    .capture_start(capture_start),
    .search_push(search_push),
    .search_mask(search_mask),
    .rejected_windows_gray(rejected_windows_gray)
  );

  // capture windows
  wire [3:0]   busy_slots;
  wire [3:0]   claim_slots;
  wire         core_smp_valid;
  wire [9:0]   core_smp_addr;
  wire [127:0] core_smp_data;
  wire [3:0]   writing_slots;
  wire         window_done;
  wire [3:0]   window_mask;
  wire         window_dropped;

  capture_seq u_capture_seq (
    .clk(core_clk),
    .reset(core_reset),
    .reset_clocked(core_reset_clocked),
    .smp_fifo_valid(smp_fifo_valid),
    .smp_fifo_data(smp_fifo_data),
    .smp_fifo_pop(smp_fifo_pop),
    .capture_start(capture_start),
    .window_gap(window_gap),
    .window_count(window_count),
    .window_beams(window_beams),
    .fabric_reset_core(fabric_reset_core),
    .busy_slots(busy_slots),
    .claim_slots(claim_slots),
    .smp_valid(core_smp_valid),
    .smp_addr(core_smp_addr),
    .smp_data(core_smp_data),
    .capture_active(capture_active),
    .writing_slots(writing_slots),
    .tag_valid(tag_valid),
    .tag_beam(tag_beam),
    .window_done(window_done),
    .window_mask(window_mask),
    .window_dropped(window_dropped)
  );

  // run searches
  wire        ctl_valid;
  wire [1:0]  ctl_op;
  wire [1:0]  ctl_slot;
  wire [2:0]  ctl_beam;
  wire [6:0]  ctl_offset;
  wire        ctl_clear;
  wire        acc_rd_valid;
  wire [2:0]  acc_rd_beam;
  wire [6:0]  acc_rd_offset;
  wire [7:0]  reduce_mask;
  wire        partitions_busy;
  wire        peak_clear;
  wire        peak_enable;
  wire [7:0]  beam_mask;
  wire [2:0]  peak_beam;
  wire [6:0]  peak_offset;
  wire [2:0]  peak_hypothesis;
  wire [18:0] peak_metric;
  wire [18:0] metric_minus;
  wire [18:0] metric_plus;
  wire        peak_saturated;
  wire        interp_start;
  wire        interp_done;
  wire [8:0]  fraction;
  wire        estimate_clear;
  wire        estimate_enable;
  wire        estimate_busy;
  wire        angle_start;
  wire        angle_done;
  wire [15:0] angle;
  wire [19:0] frequency;
  wire        write_timing;
  wire        write_frequency;
  wire [3:0]  search_number;
  wire [3:0]  search_slots;
  wire [3:0]  frequency_slots;
  wire        search_empty;
  wire        search_commanded;
  wire        search_dropped;

  search_seq #(
    .NUM_HYP(NUM_HYP)
  ) u_search_seq (
    .clk(core_clk),
    .reset(core_reset),
    .window_done(window_done),
    .window_mask(window_mask),
    .window_dropped(window_dropped),
    .search_push(search_push),
    .search_mask(search_mask),
    .tag_valid(tag_valid),
    .tag_beam(tag_beam),
    .writing_slots(writing_slots),
    .busy_slots(busy_slots),
    .claim_slots(claim_slots),
    .search_pending(search_pending),
    .queue_count(queue_count),
    .ctl_valid(ctl_valid),
    .ctl_op(ctl_op),
    .ctl_slot(ctl_slot),
    .ctl_beam(ctl_beam),
    .ctl_offset(ctl_offset),
    .ctl_clear(ctl_clear),
    .acc_rd_valid(acc_rd_valid),
    .acc_rd_beam(acc_rd_beam),
    .acc_rd_offset(acc_rd_offset),
    .reduce_mask(reduce_mask),
    .partitions_busy(partitions_busy),
    .peak_clear(peak_clear),
    .peak_enable(peak_enable),
    .beam_mask(beam_mask),
    .peak_beam(peak_beam),
    .peak_offset(peak_offset),
    .interp_start(interp_start),
    .interp_done(interp_done),
    .estimate_clear(estimate_clear),
    .estimate_enable(estimate_enable),
    .estimate_busy(estimate_busy),
    .angle_start(angle_start),
    .angle_done(angle_done),
    .rpt_fifo_ready(rpt_fifo_ready),
    .write_timing(write_timing),
    .write_frequency(write_frequency),
    .search_number(search_number),
    .search_slots(search_slots),
    .frequency_slots(frequency_slots),
    .search_empty(search_empty),
    .search_commanded(search_commanded),
    .search_dropped(search_dropped)
  );

  // register the band
  wire [7:0]               stream_rst_n;
  wire [7:0]               stream_smp_valid;
  wire [79:0]              stream_smp_addr;
  wire [127:0]             stream_smp_data;
  wire [7:0]               stream_ctl_valid;
  wire [15:0]              stream_ctl_op;
  wire [15:0]              stream_ctl_slot;
  wire [23:0]              stream_ctl_beam;
  wire [55:0]              stream_ctl_offset;
  wire [7:0]               stream_ctl_clear;
  wire [7:0]               stream_cfg_valid;
  wire [39:0]              stream_cfg_addr;
  wire [255:0]             stream_cfg_data;
  wire [7:0]               stream_acc_rd_valid;
  wire [23:0]              stream_acc_rd_beam;
  wire [55:0]              stream_acc_rd_offset;
  wire [7:0]               stream_res_valid;
  wire [8*RESULT_BITS-1:0] stream_res_data;
  wire [7:0]               stream_sts_busy;
  wire [7:0]               band_res_valid;
  wire [8*RESULT_BITS-1:0] band_res_data;

  band_pipe #(
    .NUM_HYP(NUM_HYP)
  ) u_band_pipe (
    .clk(core_clk),
    .reset(core_reset),
    .smp_valid(core_smp_valid),
    .smp_addr(core_smp_addr),
    .smp_data(core_smp_data),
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
    .stream_rst_n(stream_rst_n),
    .stream_smp_valid(stream_smp_valid),
    .stream_smp_addr(stream_smp_addr),
    .stream_smp_data(stream_smp_data),
    .stream_ctl_valid(stream_ctl_valid),
    .stream_ctl_op(stream_ctl_op),
    .stream_ctl_slot(stream_ctl_slot),
    .stream_ctl_beam(stream_ctl_beam),
    .stream_ctl_offset(stream_ctl_offset),
    .stream_ctl_clear(stream_ctl_clear),
    .stream_cfg_valid(stream_cfg_valid),
    .stream_cfg_addr(stream_cfg_addr),
    .stream_cfg_data(stream_cfg_data),
    .stream_acc_rd_valid(stream_acc_rd_valid),
    .stream_acc_rd_beam(stream_acc_rd_beam),
    .stream_acc_rd_offset(stream_acc_rd_offset),
    .stream_res_valid(stream_res_valid),
    .stream_res_data(stream_res_data),
    .stream_sts_busy(stream_sts_busy),
    .band_res_valid(band_res_valid),
    .band_res_data(band_res_data),
    .partitions_busy(partitions_busy)
  );

  // reduce, track and estimate
  wire                   sum_valid;
  wire [19*NUM_HYP-1:0]  sum_data;
  wire                   sum_saturated;

  reduce_tree #(
    .NUM_HYP(NUM_HYP)
  ) u_reduce_tree (
    .clk(core_clk),
    .reset(core_reset),
    .mask(reduce_mask),
    .res_valid(band_res_valid),
    .res_data(band_res_data),
    .sum_valid(sum_valid),
    .sum_data(sum_data),
    .sum_saturated(sum_saturated)
  );

  peak_tracker #(
    .NUM_HYP(NUM_HYP)
  ) u_peak_tracker (
    .clk(core_clk),
    .reset(core_reset),
    .clear(peak_clear),
    .enable(peak_enable),
    .beam_mask(beam_mask),
    .in_valid(sum_valid),
    .in_data(sum_data),
    .in_saturated(sum_saturated),
    .peak_beam(peak_beam),
    .peak_offset(peak_offset),
    .peak_hypothesis(peak_hypothesis),
    .peak_metric(peak_metric),
    .metric_minus(metric_minus),
    .metric_plus(metric_plus),
    .saturated(peak_saturated)
  );

  timing_interp u_timing_interp (
    .clk(core_clk),
    .reset(core_reset),
    .start(interp_start),
    .metric(peak_metric),
    .metric_minus(metric_minus),
    .metric_plus(metric_plus),
    .offset(peak_offset),
    .fraction(fraction),
    .done(interp_done)
  );

  freq_estimator #(
    .NUM_HYP(NUM_HYP)
  ) u_freq_estimator (
    .clk(core_clk),
    .reset(core_reset),
    .clear(estimate_clear),
    .enable(estimate_enable),
    .in_valid(sum_valid),
    .in_data(sum_data),
    .start(angle_start),
    .busy(estimate_busy),
    .done(angle_done),
    .angle(angle),
    .frequency(frequency)
  );

  report_format u_report_format (
    .clk(core_clk),
    .reset(core_reset),
    .write_timing(write_timing),
    .write_frequency(write_frequency),
    .search_number(search_number),
    .search_slots(search_slots),
    .frequency_slots(frequency_slots),
    .search_empty(search_empty),
    .search_commanded(search_commanded),
    .search_dropped(search_dropped),
    .saturated(peak_saturated),
    .peak_beam(peak_beam),
    .peak_offset(peak_offset),
    .peak_hypothesis(peak_hypothesis),
    .peak_metric(peak_metric),
    .threshold(threshold),
    .fraction(fraction),
    .frequency(frequency),
    .angle(angle),
    .rpt_fifo_push(rpt_fifo_push),
    .rpt_fifo_data(rpt_fifo_data)
  );

  // Partitions. Top chain c runs through chains 2(c mod 2) and 2(c mod 2) + 1
  // of partition c/2.
  wire [15:0] stream_scan_link;

  // connect stream 0
  fte_stream u_stream0 (
    .clk(core_clk),
    .rst_n(stream_rst_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({stream_scan_link[1], scan_in[1], stream_scan_link[0], scan_in[0]}),
    .scan_out({scan_out[1], stream_scan_link[1], scan_out[0], stream_scan_link[0]}),
    .smp_valid(stream_smp_valid[0]),
    .smp_addr(stream_smp_addr[9:0]),
    .smp_data(stream_smp_data[15:0]),
    .ctl_valid(stream_ctl_valid[0]),
    .ctl_op(stream_ctl_op[1:0]),
    .ctl_slot(stream_ctl_slot[1:0]),
    .ctl_beam(stream_ctl_beam[2:0]),
    .ctl_offset(stream_ctl_offset[6:0]),
    .ctl_clear(stream_ctl_clear[0]),
    .cfg_valid(stream_cfg_valid[0]),
    .cfg_addr(stream_cfg_addr[4:0]),
    .cfg_data(stream_cfg_data[31:0]),
    .acc_rd_valid(stream_acc_rd_valid[0]),
    .acc_rd_beam(stream_acc_rd_beam[2:0]),
    .acc_rd_offset(stream_acc_rd_offset[6:0]),
    .res_valid(stream_res_valid[0]),
    .res_data(stream_res_data[RESULT_BITS*1-1:RESULT_BITS*0]),
    .sts_busy(stream_sts_busy[0])
  );

  // connect stream 1
  fte_stream u_stream1 (
    .clk(core_clk),
    .rst_n(stream_rst_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({stream_scan_link[3], scan_in[3], stream_scan_link[2], scan_in[2]}),
    .scan_out({scan_out[3], stream_scan_link[3], scan_out[2], stream_scan_link[2]}),
    .smp_valid(stream_smp_valid[1]),
    .smp_addr(stream_smp_addr[19:10]),
    .smp_data(stream_smp_data[31:16]),
    .ctl_valid(stream_ctl_valid[1]),
    .ctl_op(stream_ctl_op[3:2]),
    .ctl_slot(stream_ctl_slot[3:2]),
    .ctl_beam(stream_ctl_beam[5:3]),
    .ctl_offset(stream_ctl_offset[13:7]),
    .ctl_clear(stream_ctl_clear[1]),
    .cfg_valid(stream_cfg_valid[1]),
    .cfg_addr(stream_cfg_addr[9:5]),
    .cfg_data(stream_cfg_data[63:32]),
    .acc_rd_valid(stream_acc_rd_valid[1]),
    .acc_rd_beam(stream_acc_rd_beam[5:3]),
    .acc_rd_offset(stream_acc_rd_offset[13:7]),
    .res_valid(stream_res_valid[1]),
    .res_data(stream_res_data[RESULT_BITS*2-1:RESULT_BITS*1]),
    .sts_busy(stream_sts_busy[1])
  );

  // connect stream 2
  fte_stream u_stream2 (
    .clk(core_clk),
    .rst_n(stream_rst_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({stream_scan_link[5], scan_in[5], stream_scan_link[4], scan_in[4]}),
    .scan_out({scan_out[5], stream_scan_link[5], scan_out[4], stream_scan_link[4]}),
    .smp_valid(stream_smp_valid[2]),
    .smp_addr(stream_smp_addr[29:20]),
    .smp_data(stream_smp_data[47:32]),
    .ctl_valid(stream_ctl_valid[2]),
    .ctl_op(stream_ctl_op[5:4]),
    .ctl_slot(stream_ctl_slot[5:4]),
    .ctl_beam(stream_ctl_beam[8:6]),
    .ctl_offset(stream_ctl_offset[20:14]),
    .ctl_clear(stream_ctl_clear[2]),
    .cfg_valid(stream_cfg_valid[2]),
    .cfg_addr(stream_cfg_addr[14:10]),
    .cfg_data(stream_cfg_data[95:64]),
    .acc_rd_valid(stream_acc_rd_valid[2]),
    .acc_rd_beam(stream_acc_rd_beam[8:6]),
    .acc_rd_offset(stream_acc_rd_offset[20:14]),
    .res_valid(stream_res_valid[2]),
    .res_data(stream_res_data[RESULT_BITS*3-1:RESULT_BITS*2]),
    .sts_busy(stream_sts_busy[2])
  );

  // connect stream 3
  fte_stream u_stream3 (
    .clk(core_clk),
    .rst_n(stream_rst_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({stream_scan_link[7], scan_in[7], stream_scan_link[6], scan_in[6]}),
    .scan_out({scan_out[7], stream_scan_link[7], scan_out[6], stream_scan_link[6]}),
    .smp_valid(stream_smp_valid[3]),
    .smp_addr(stream_smp_addr[39:30]),
    .smp_data(stream_smp_data[63:48]),
    .ctl_valid(stream_ctl_valid[3]),
    .ctl_op(stream_ctl_op[7:6]),
    .ctl_slot(stream_ctl_slot[7:6]),
    .ctl_beam(stream_ctl_beam[11:9]),
    .ctl_offset(stream_ctl_offset[27:21]),
    .ctl_clear(stream_ctl_clear[3]),
    .cfg_valid(stream_cfg_valid[3]),
    .cfg_addr(stream_cfg_addr[19:15]),
    .cfg_data(stream_cfg_data[127:96]),
    .acc_rd_valid(stream_acc_rd_valid[3]),
    .acc_rd_beam(stream_acc_rd_beam[11:9]),
    .acc_rd_offset(stream_acc_rd_offset[27:21]),
    .res_valid(stream_res_valid[3]),
    .res_data(stream_res_data[RESULT_BITS*4-1:RESULT_BITS*3]),
    .sts_busy(stream_sts_busy[3])
  );

  // connect stream 4
  fte_stream u_stream4 (
    .clk(core_clk),
    .rst_n(stream_rst_n[4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({stream_scan_link[9], scan_in[9], stream_scan_link[8], scan_in[8]}),
    .scan_out({scan_out[9], stream_scan_link[9], scan_out[8], stream_scan_link[8]}),
    .smp_valid(stream_smp_valid[4]),
    .smp_addr(stream_smp_addr[49:40]),
    .smp_data(stream_smp_data[79:64]),
    .ctl_valid(stream_ctl_valid[4]),
    .ctl_op(stream_ctl_op[9:8]),
    .ctl_slot(stream_ctl_slot[9:8]),
    .ctl_beam(stream_ctl_beam[14:12]),
    .ctl_offset(stream_ctl_offset[34:28]),
    .ctl_clear(stream_ctl_clear[4]),
    .cfg_valid(stream_cfg_valid[4]),
    .cfg_addr(stream_cfg_addr[24:20]),
    .cfg_data(stream_cfg_data[159:128]),
    .acc_rd_valid(stream_acc_rd_valid[4]),
    .acc_rd_beam(stream_acc_rd_beam[14:12]),
    .acc_rd_offset(stream_acc_rd_offset[34:28]),
    .res_valid(stream_res_valid[4]),
    .res_data(stream_res_data[RESULT_BITS*5-1:RESULT_BITS*4]),
    .sts_busy(stream_sts_busy[4])
  );

  // connect stream 5
  fte_stream u_stream5 (
    .clk(core_clk),
    .rst_n(stream_rst_n[5]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({stream_scan_link[11], scan_in[11], stream_scan_link[10], scan_in[10]}),
    .scan_out({scan_out[11], stream_scan_link[11], scan_out[10], stream_scan_link[10]}),
    .smp_valid(stream_smp_valid[5]),
    .smp_addr(stream_smp_addr[59:50]),
    .smp_data(stream_smp_data[95:80]),
    .ctl_valid(stream_ctl_valid[5]),
    .ctl_op(stream_ctl_op[11:10]),
    .ctl_slot(stream_ctl_slot[11:10]),
    .ctl_beam(stream_ctl_beam[17:15]),
    .ctl_offset(stream_ctl_offset[41:35]),
    .ctl_clear(stream_ctl_clear[5]),
    .cfg_valid(stream_cfg_valid[5]),
    .cfg_addr(stream_cfg_addr[29:25]),
    .cfg_data(stream_cfg_data[191:160]),
    .acc_rd_valid(stream_acc_rd_valid[5]),
    .acc_rd_beam(stream_acc_rd_beam[17:15]),
    .acc_rd_offset(stream_acc_rd_offset[41:35]),
    .res_valid(stream_res_valid[5]),
    .res_data(stream_res_data[RESULT_BITS*6-1:RESULT_BITS*5]),
    .sts_busy(stream_sts_busy[5])
  );

  // connect stream 6
  fte_stream u_stream6 (
    .clk(core_clk),
    .rst_n(stream_rst_n[6]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({stream_scan_link[13], scan_in[13], stream_scan_link[12], scan_in[12]}),
    .scan_out({scan_out[13], stream_scan_link[13], scan_out[12], stream_scan_link[12]}),
    .smp_valid(stream_smp_valid[6]),
    .smp_addr(stream_smp_addr[69:60]),
    .smp_data(stream_smp_data[111:96]),
    .ctl_valid(stream_ctl_valid[6]),
    .ctl_op(stream_ctl_op[13:12]),
    .ctl_slot(stream_ctl_slot[13:12]),
    .ctl_beam(stream_ctl_beam[20:18]),
    .ctl_offset(stream_ctl_offset[48:42]),
    .ctl_clear(stream_ctl_clear[6]),
    .cfg_valid(stream_cfg_valid[6]),
    .cfg_addr(stream_cfg_addr[34:30]),
    .cfg_data(stream_cfg_data[223:192]),
    .acc_rd_valid(stream_acc_rd_valid[6]),
    .acc_rd_beam(stream_acc_rd_beam[20:18]),
    .acc_rd_offset(stream_acc_rd_offset[48:42]),
    .res_valid(stream_res_valid[6]),
    .res_data(stream_res_data[RESULT_BITS*7-1:RESULT_BITS*6]),
    .sts_busy(stream_sts_busy[6])
  );

  // connect stream 7
  fte_stream u_stream7 (
    .clk(core_clk),
    .rst_n(stream_rst_n[7]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({stream_scan_link[15], scan_in[15], stream_scan_link[14], scan_in[14]}),
    .scan_out({scan_out[15], stream_scan_link[15], scan_out[14], stream_scan_link[14]}),
    .smp_valid(stream_smp_valid[7]),
    .smp_addr(stream_smp_addr[79:70]),
    .smp_data(stream_smp_data[127:112]),
    .ctl_valid(stream_ctl_valid[7]),
    .ctl_op(stream_ctl_op[15:14]),
    .ctl_slot(stream_ctl_slot[15:14]),
    .ctl_beam(stream_ctl_beam[23:21]),
    .ctl_offset(stream_ctl_offset[55:49]),
    .ctl_clear(stream_ctl_clear[7]),
    .cfg_valid(stream_cfg_valid[7]),
    .cfg_addr(stream_cfg_addr[39:35]),
    .cfg_data(stream_cfg_data[255:224]),
    .acc_rd_valid(stream_acc_rd_valid[7]),
    .acc_rd_beam(stream_acc_rd_beam[23:21]),
    .acc_rd_offset(stream_acc_rd_offset[55:49]),
    .res_valid(stream_res_valid[7]),
    .res_data(stream_res_data[RESULT_BITS*8-1:RESULT_BITS*7]),
    .sts_busy(stream_sts_busy[7])
  );

endmodule
