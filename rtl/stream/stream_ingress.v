// Sample ingress

module stream_ingress (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        reset_n,
  input  wire        smp_valid,
  input  wire [9:0]  smp_addr,
  input  wire [15:0] smp_data,
  input  wire [1:0]  phase,
  input  wire        read_enable,
  input  wire [7:0]  read_address,
  output wire        mem_ce,
  output wire        mem_we,
  output wire [7:0]  mem_addr,
  output wire [63:0] mem_wdata
);

  // input registers
  reg        smp_valid_q;
  reg [9:0]  smp_addr_q;
  reg [15:0] smp_data_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      smp_valid_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
    end
  end

  always @(posedge clk) begin
    smp_addr_q <= smp_addr;
    smp_data_q <= smp_data;
  end

  // pack four samples
  reg [47:0] pack;

  wire [1:0] lane = smp_addr_q[1:0];
  wire       word_done = smp_valid_q & (lane == 2'd3);

  always @(posedge clk) begin
    if (smp_valid_q & (lane == 2'd0)) begin
      pack[15:0] <= smp_data_q;
    end
    if (smp_valid_q & (lane == 2'd1)) begin
      pack[31:16] <= smp_data_q;
    end
    if (smp_valid_q & (lane == 2'd2)) begin
      pack[47:32] <= smp_data_q;
    end
  end

  // hold the word for a cycle that the correlator leaves free
  reg        write_pending;
  reg [7:0]  write_address;
  reg [63:0] write_data;

  wire write_now = write_pending & phase[0];

  always @(posedge clk) begin
    if (!reset_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= word_done | (write_pending & ~write_now);
    end
  end

  always @(posedge clk) begin
    if (word_done) begin
      write_address <= {smp_addr_q[9:8], smp_addr_q[7:2]};
      write_data <= {smp_data_q, pack};
    end
  end

  // correlator reads only in even phases, checked once a reset has been applied
  reg checks_armed;
  initial checks_armed = 1'b0;
  always @(posedge clk) begin
    if (!reset_n) checks_armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (reset_n && checks_armed) begin
      assert (!(read_enable && phase[0]));
    end
  end

  assign mem_ce = write_now | read_enable;
  assign mem_we = write_now;
  assign mem_addr = write_now ? write_address : read_address;
  assign mem_wdata = write_data;

endmodule
