// Magnitude accumulator

module accumulator #(
  parameter NUM_HYP = 8
) (
  input  wire                    clk,
  input  wire                    reset_n,
  input  wire [12:0]             tag_lead,
  input  wire [12:0]             tag_out,
  input  wire [16*NUM_HYP-1:0]   magnitudes,
  input  wire                    readout_enable,
  input  wire [2:0]              readout_beam,
  input  wire [6:0]              readout_offset,
  output wire [64*NUM_HYP-1:0]   bank_rdata,
  output wire                    correlate_done
);

  localparam BANKS = NUM_HYP / 2;

  genvar b;
  genvar k;

  // tag fields
  wire       lead_valid = tag_lead[12];
  wire       lead_clear = tag_lead[10];
  wire [2:0] lead_beam = tag_lead[9:7];
  wire [6:0] lead_offset = tag_lead[6:0];
  wire       out_valid = tag_out[12];
  wire       out_last = tag_out[11];
  wire [2:0] out_beam = tag_out[9:7];
  wire [6:0] out_offset = tag_out[6:0];
  wire [1:0] lane = out_offset[1:0];

  // Read each word two cycles ahead of its first sum, so that it is in the
  // word register when lane 0 arrives. A first slot of a beam clears the word
  // register instead. The finished word is written from the write register
  // four cycles after the first sum, so a bank's read and write never fall
  // in one cycle.
  wire read_request = lead_valid & (lead_offset[1:0] == 2'd0) & ~lead_clear;
  wire clear_request = lead_valid & (lead_offset[1:0] == 2'd0) & lead_clear;
  wire group_done = out_valid & (lane == 2'd3);

  reg       read_pending;
  reg       clear_pending;
  reg       write_pending;
  reg       last_pending;
  reg [7:0] write_address;

  always @(posedge clk) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
      clear_pending <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      read_pending <= read_request;
      clear_pending <= clear_request;
      write_pending <= group_done;
    end
  end

  always @(posedge clk) begin
    last_pending <= out_last;
    write_address <= {out_beam, out_offset[6:2]};
  end

  wire [7:0] read_address = {lead_beam, lead_offset[6:2]};
  wire [7:0] readout_address = {readout_beam, readout_offset[6:2]};

  assign correlate_done = write_pending & last_pending;

  // bank requests, common to every bank
  wire       mem_ce = read_request | write_pending | readout_enable;
  wire       mem_we = write_pending;
  wire [7:0] mem_addr = write_pending ? write_address : (read_request ? read_address : readout_address);

  // Arm the checks once a reset has been applied: in a simulation that starts every
  // register at random, nothing holds before that
  reg checks_armed;
  initial checks_armed = 1'b0;
  always @(posedge clk) begin
    if (!reset_n) checks_armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (reset_n && checks_armed) begin
      assert (!(read_request && write_pending));
      assert (!(readout_enable && (read_request || write_pending)));
    end
  end

  // read-add-write of each bank
  wire [64*NUM_HYP-1:0] bank_wdata;

  generate
    for (b = 0; b < BANKS; b = b + 1) begin : bank
      wire [127:0] rdata = bank_rdata[128*b+127:128*b];
      reg  [127:0] word;
      reg  [127:0] result;

      // Lane 0 of the word register is always the one being summed: each sum
      // enters at the top and the word shifts down one lane, so after four
      // sums the lanes are back in order.
      wire [31:0] lane_sum;

      for (k = 0; k < 2; k = k + 1) begin : hypothesis
        wire [15:0] value = magnitudes[16*(2*b+k)+15:16*(2*b+k)];
        wire [16:0] total = {1'b0, word[16*k+15:16*k]} + {1'b0, value};

        assign lane_sum[16*k+15:16*k] = total[15:0] | {16{total[16]}};
      end

      always @(posedge clk) begin
        if (read_pending) begin
          word <= rdata;
        end else if (clear_pending) begin
          word <= 128'd0;
        end else if (out_valid) begin
          word <= {lane_sum, word[127:32]};
        end
      end

      // write register
      always @(posedge clk) begin
        if (group_done) begin
          result <= {lane_sum, word[127:32]};
        end
      end

      assign bank_wdata[128*b+127:128*b] = result;
    end
  endgenerate

  // banks
  accum_ram u_bank0 (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (bank_wdata[127:0]),
    .rdata (bank_rdata[127:0])
  );

  accum_ram u_bank1 (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (bank_wdata[255:128]),
    .rdata (bank_rdata[255:128])
  );

  accum_ram u_bank2 (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (bank_wdata[383:256]),
    .rdata (bank_rdata[383:256])
  );

  // Verilog places a conditional instance in a scope of its own, so the
  // fourth bank of NUM_HYP = 8 is fourth_bank.u_bank3.
  generate
    if (BANKS == 4) begin : fourth_bank
      accum_ram u_bank3 (
        .clk   (clk),
        .ce    (mem_ce),
        .we    (mem_we),
        .addr  (mem_addr),
        .wdata (bank_wdata[511:384]),
        .rdata (bank_rdata[511:384])
      );
    end
  endgenerate

endmodule
