// Stream partition

module fte_stream #(
  parameter NUM_HYP = 8
) (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire                    test_mode,
  input  wire                    scan_en,
  input  wire [3:0]              scan_in,
  output wire [3:0]              scan_out,
  input  wire                    smp_valid,
  input  wire [9:0]              smp_addr,
  input  wire [15:0]             smp_data,
  input  wire                    ctl_valid,
  input  wire [1:0]              ctl_op,
  input  wire [1:0]              ctl_slot,
  input  wire [2:0]              ctl_beam,
  input  wire [6:0]              ctl_offset,
  input  wire                    ctl_clear,
  input  wire                    cfg_valid,
  input  wire [4:0]              cfg_addr,
  input  wire [31:0]             cfg_data,
  input  wire                    acc_rd_valid,
  input  wire [2:0]              acc_rd_beam,
  input  wire [6:0]              acc_rd_offset,
  output wire                    res_valid,
  output wire [16*NUM_HYP-1:0]   res_data,
  output wire                    sts_busy
);

  // chains are stitched after synthesis
  assign scan_out = 4'd0;

  // control
  wire         reset_n;
  wire [255:0] replica;
  wire [2:0]   scale;
  wire         job_valid;
  wire         job_recompute;
  wire [1:0]   job_slot;
  wire [2:0]   job_beam;
  wire [6:0]   job_offset;
  wire         job_clear;
  wire         job_take;
  wire         correlate_done;
  wire         readout_enable;
  wire [2:0]   readout_beam;
  wire [6:0]   readout_offset;
  wire         send_enable;
  wire [1:0]   send_beat;
  wire         sum_valid;
  wire         sum_recompute;
  wire         sum_last;
  wire         sum_clear;
  wire [2:0]   sum_beam;
  wire [6:0]   sum_offset;
  wire [223:0] segment_sums;

  stream_control u_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .reset_n        (reset_n),
    .ctl_valid      (ctl_valid),
    .ctl_op         (ctl_op),
    .ctl_slot       (ctl_slot),
    .ctl_beam       (ctl_beam),
    .ctl_offset     (ctl_offset),
    .ctl_clear      (ctl_clear),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .acc_rd_valid   (acc_rd_valid),
    .acc_rd_beam    (acc_rd_beam),
    .acc_rd_offset  (acc_rd_offset),
    .sts_busy       (sts_busy),
    .replica        (replica),
    .scale          (scale),
    .job_valid      (job_valid),
    .job_recompute  (job_recompute),
    .job_slot       (job_slot),
    .job_beam       (job_beam),
    .job_offset     (job_offset),
    .job_clear      (job_clear),
    .job_take       (job_take),
    .correlate_done (correlate_done),
    .recompute_done (sum_valid & sum_recompute),
    .readout_enable (readout_enable),
    .readout_beam   (readout_beam),
    .readout_offset (readout_offset),
    .send_enable    (send_enable),
    .send_beat      (send_beat)
  );

  // sample memory
  wire [1:0]  phase;
  wire        read_enable;
  wire [7:0]  read_address;
  wire        mem_ce;
  wire        mem_we;
  wire [7:0]  mem_addr;
  wire [63:0] mem_wdata;
  wire [63:0] mem_rdata;

  stream_ingress u_ingress (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_n      (reset_n),
    .smp_valid    (smp_valid),
    .smp_addr     (smp_addr),
    .smp_data     (smp_data),
    .phase        (phase),
    .read_enable  (read_enable),
    .read_address (read_address),
    .mem_ce       (mem_ce),
    .mem_we       (mem_we),
    .mem_addr     (mem_addr),
    .mem_wdata    (mem_wdata)
  );

  sample_ram u_sample_ram (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  // correlation
  correlator u_correlator (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_enable   (scan_en),
    .replica       (replica),
    .job_valid     (job_valid),
    .job_recompute (job_recompute),
    .job_slot      (job_slot),
    .job_beam      (job_beam),
    .job_offset    (job_offset),
    .job_clear     (job_clear),
    .job_take      (job_take),
    .phase         (phase),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (mem_rdata),
    .sum_valid     (sum_valid),
    .sum_recompute (sum_recompute),
    .sum_last      (sum_last),
    .sum_clear     (sum_clear),
    .sum_beam      (sum_beam),
    .sum_offset    (sum_offset),
    .segment_sums  (segment_sums)
  );

  // hypotheses and magnitudes
  wire [12:0]             transform_tag;
  wire [34*NUM_HYP-1:0]   hypotheses;
  wire [12:0]             magnitude_lead;
  wire [12:0]             magnitude_tag;
  wire [16*NUM_HYP-1:0]   magnitudes;

  hyp_transform #(
    .NUM_HYP (NUM_HYP)
  ) u_transform (
    .clk          (clk),
    .reset_n      (reset_n),
    .tag_in       ({sum_valid & ~sum_recompute, sum_last, sum_clear, sum_beam, sum_offset}),
    .segment_sums (segment_sums),
    .tag_out      (transform_tag),
    .hypotheses   (hypotheses)
  );

  magnitude #(
    .NUM_HYP (NUM_HYP)
  ) u_magnitude (
    .clk        (clk),
    .reset_n    (reset_n),
    .scale      (scale),
    .tag_in     (transform_tag),
    .hypotheses (hypotheses),
    .tag_lead   (magnitude_lead),
    .tag_out    (magnitude_tag),
    .magnitudes (magnitudes)
  );

  // accumulation and results
  wire [64*NUM_HYP-1:0] bank_rdata;

  accumulator #(
    .NUM_HYP (NUM_HYP)
  ) u_accumulator (
    .clk            (clk),
    .reset_n        (reset_n),
    .tag_lead       (magnitude_lead),
    .tag_out        (magnitude_tag),
    .magnitudes     (magnitudes),
    .readout_enable (readout_enable),
    .readout_beam   (readout_beam),
    .readout_offset (readout_offset),
    .bank_rdata     (bank_rdata),
    .correlate_done (correlate_done)
  );

  result_port #(
    .NUM_HYP (NUM_HYP)
  ) u_result (
    .clk             (clk),
    .reset_n         (reset_n),
    .recompute_valid (sum_valid & sum_recompute),
    .segment_sums    (segment_sums),
    .readout_enable  (readout_enable),
    .readout_lane    (readout_offset[1:0]),
    .send_enable     (send_enable),
    .send_beat       (send_beat),
    .bank_rdata      (bank_rdata),
    .res_valid       (res_valid),
    .res_data        (res_data)
  );

endmodule
