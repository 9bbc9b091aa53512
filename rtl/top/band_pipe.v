// Band registers between the centre and the partitions

module band_pipe #(
  parameter NUM_HYP = 8
) (
  input  wire                      clk,
  input  wire                      reset,
  input  wire                      smp_valid,
  input  wire [9:0]                smp_addr,
  input  wire [127:0]              smp_data,
  input  wire                      ctl_valid,
  input  wire [1:0]                ctl_op,
  input  wire [1:0]                ctl_slot,
  input  wire [2:0]                ctl_beam,
  input  wire [6:0]                ctl_offset,
  input  wire                      ctl_clear,
  input  wire                      cfg_valid,
  input  wire [4:0]                cfg_addr,
  input  wire [31:0]               cfg_data,
  input  wire                      acc_rd_valid,
  input  wire [2:0]                acc_rd_beam,
  input  wire [6:0]                acc_rd_offset,
  output wire [7:0]                stream_rst_n,
  output wire [7:0]                stream_smp_valid,
  output wire [79:0]               stream_smp_addr,
  output wire [127:0]              stream_smp_data,
  output wire [7:0]                stream_ctl_valid,
  output wire [15:0]               stream_ctl_op,
  output wire [15:0]               stream_ctl_slot,
  output wire [23:0]               stream_ctl_beam,
  output wire [55:0]               stream_ctl_offset,
  output wire [7:0]                stream_ctl_clear,
  output wire [7:0]                stream_cfg_valid,
  output wire [39:0]               stream_cfg_addr,
  output wire [255:0]              stream_cfg_data,
  output wire [7:0]                stream_acc_rd_valid,
  output wire [23:0]               stream_acc_rd_beam,
  output wire [55:0]               stream_acc_rd_offset,
  input  wire [7:0]                stream_res_valid,
  input  wire [128*NUM_HYP-1:0]    stream_res_data,
  input  wire [7:0]                stream_sts_busy,
  output reg  [7:0]                band_res_valid,
  output reg  [128*NUM_HYP-1:0]    band_res_data,
  output reg                       partitions_busy
);

  // register requests under each column
  genvar column;

  generate
    for (column = 0; column < 4; column = column + 1) begin : outbound
      reg        rst_n;
      reg        smp_valid_column;
      reg [9:0]  smp_addr_column;
      reg [15:0] smp_data_north;
      reg [15:0] smp_data_south;
      reg        ctl_valid_column;
      reg [1:0]  ctl_op_column;
      reg [1:0]  ctl_slot_column;
      reg [2:0]  ctl_beam_column;
      reg [6:0]  ctl_offset_column;
      reg        ctl_clear_column;
      reg        cfg_valid_column;
      reg [4:0]  cfg_addr_column;
      reg [31:0] cfg_data_column;
      reg        acc_rd_valid_column;
      reg [2:0]  acc_rd_beam_column;
      reg [6:0]  acc_rd_offset_column;

      // Keep each column's registers apart: synthesis would merge the four copies into one
      // register that drives every column across the band. Pass the partition reset.
      (* keep *) always @(posedge clk) begin
        rst_n <= !reset;
      end

      // register valid flags
      (* keep *) always @(posedge clk) begin
        if (reset) begin
          smp_valid_column <= 1'b0;
          ctl_valid_column <= 1'b0;
          cfg_valid_column <= 1'b0;
          acc_rd_valid_column <= 1'b0;
        end else begin
          smp_valid_column <= smp_valid;
          ctl_valid_column <= ctl_valid;
          cfg_valid_column <= cfg_valid;
          acc_rd_valid_column <= acc_rd_valid;
        end
      end

      // register request fields
      (* keep *) always @(posedge clk) begin
        if (reset) begin
          ctl_op_column <= 2'd0;
          ctl_slot_column <= 2'd0;
          ctl_beam_column <= 3'd0;
          ctl_offset_column <= 7'd0;
          ctl_clear_column <= 1'b0;
          acc_rd_beam_column <= 3'd0;
          acc_rd_offset_column <= 7'd0;
          cfg_addr_column <= 5'd0;
          smp_addr_column <= 10'd0;
        end else begin
          ctl_op_column <= ctl_op;
          ctl_slot_column <= ctl_slot;
          ctl_beam_column <= ctl_beam;
          ctl_offset_column <= ctl_offset;
          ctl_clear_column <= ctl_clear;
          acc_rd_beam_column <= acc_rd_beam;
          acc_rd_offset_column <= acc_rd_offset;
          cfg_addr_column <= cfg_addr;
          smp_addr_column <= smp_addr;
        end
      end

      // register data fields
      (* keep *) always @(posedge clk) begin
        smp_data_north <= smp_data[16*column +: 16];
        smp_data_south <= smp_data[16*(column+4) +: 16];
        cfg_data_column <= cfg_data;
      end

      // drive both column partitions
      assign stream_rst_n[column] = rst_n;
      assign stream_rst_n[column+4] = rst_n;
      assign stream_smp_valid[column] = smp_valid_column;
      assign stream_smp_valid[column+4] = smp_valid_column;
      assign stream_smp_addr[10*column +: 10] = smp_addr_column;
      assign stream_smp_addr[10*(column+4) +: 10] = smp_addr_column;
      assign stream_smp_data[16*column +: 16] = smp_data_north;
      assign stream_smp_data[16*(column+4) +: 16] = smp_data_south;
      assign stream_ctl_valid[column] = ctl_valid_column;
      assign stream_ctl_valid[column+4] = ctl_valid_column;
      assign stream_ctl_op[2*column +: 2] = ctl_op_column;
      assign stream_ctl_op[2*(column+4) +: 2] = ctl_op_column;
      assign stream_ctl_slot[2*column +: 2] = ctl_slot_column;
      assign stream_ctl_slot[2*(column+4) +: 2] = ctl_slot_column;
      assign stream_ctl_beam[3*column +: 3] = ctl_beam_column;
      assign stream_ctl_beam[3*(column+4) +: 3] = ctl_beam_column;
      assign stream_ctl_offset[7*column +: 7] = ctl_offset_column;
      assign stream_ctl_offset[7*(column+4) +: 7] = ctl_offset_column;
      assign stream_ctl_clear[column] = ctl_clear_column;
      assign stream_ctl_clear[column+4] = ctl_clear_column;
      assign stream_cfg_valid[column] = cfg_valid_column;
      assign stream_cfg_valid[column+4] = cfg_valid_column;
      assign stream_cfg_addr[5*column +: 5] = cfg_addr_column;
      assign stream_cfg_addr[5*(column+4) +: 5] = cfg_addr_column;
      assign stream_cfg_data[32*column +: 32] = cfg_data_column;
      assign stream_cfg_data[32*(column+4) +: 32] = cfg_data_column;
      assign stream_acc_rd_valid[column] = acc_rd_valid_column;
      assign stream_acc_rd_valid[column+4] = acc_rd_valid_column;
      assign stream_acc_rd_beam[3*column +: 3] = acc_rd_beam_column;
      assign stream_acc_rd_beam[3*(column+4) +: 3] = acc_rd_beam_column;
      assign stream_acc_rd_offset[7*column +: 7] = acc_rd_offset_column;
      assign stream_acc_rd_offset[7*(column+4) +: 7] = acc_rd_offset_column;
    end
  endgenerate

  // capture partition results
  reg [7:0] band_sts_busy;

  always @(posedge clk) begin
    if (reset) begin
      band_res_valid <= 8'd0;
      band_sts_busy <= 8'd0;
      partitions_busy <= 1'b0;
    end else begin
      band_res_valid <= stream_res_valid;
      band_sts_busy <= stream_sts_busy;
      partitions_busy <= |band_sts_busy;
    end
  end

  always @(posedge clk) begin
    band_res_data <= stream_res_data;
  end

endmodule
