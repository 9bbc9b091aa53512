// Asynchronous FIFO with Gray pointers

module async_fifo #(
  parameter WIDTH = 64,
  parameter ADDRESS_BITS = 2,
  // 0: the write side sees each read as soon as it is made. 1: it sees a read only at the
  // next read edge, and only if read_confirm is 1 there, so that a read which the reader
  // then discards is never seen as taken.
  parameter CONFIRM_READS = 0
) (
  input  wire                    write_clk,
  input  wire                    write_clear,
  input  wire                    write_enable,
  input  wire [WIDTH-1:0]        write_data,
  output wire                    write_full,
  output wire [ADDRESS_BITS:0]   write_count,
  input  wire                    read_clk,
  input  wire                    read_clear,
  input  wire                    read_enable,
  input  wire                    read_confirm,
  output wire                    read_valid,
  output wire [WIDTH-1:0]        read_data
);

  localparam DEPTH = 1 << ADDRESS_BITS;
  localparam POINTER_BITS = ADDRESS_BITS + 1;

  // convert a Gray pointer
  function [POINTER_BITS-1:0] gray_to_binary;
    input [POINTER_BITS-1:0] gray;
    integer i;
    begin
      gray_to_binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
      for (i = POINTER_BITS - 2; i >= 0; i = i - 1) begin
        gray_to_binary[i] = gray_to_binary[i+1] ^ gray[i];
      end
    end
  endfunction

  reg [WIDTH-1:0] memory [0:DEPTH-1];

  reg [POINTER_BITS-1:0] write_binary;
  reg [POINTER_BITS-1:0] write_gray;
  reg [POINTER_BITS-1:0] read_binary;
  reg [POINTER_BITS-1:0] read_gray;

  wire [POINTER_BITS-1:0] write_binary_next = write_binary + 1'b1;
  wire [POINTER_BITS-1:0] read_binary_next = read_binary + 1'b1;

  wire [POINTER_BITS-1:0] read_gray_at_write;
  wire [POINTER_BITS-1:0] write_gray_at_read;

  // cross the pointers
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < POINTER_BITS; bit_index = bit_index + 1) begin : pointer_sync
      sync_2ff u_read_pointer_sync (
        .clk(write_clk),
        .d(read_gray[bit_index]),
        .q(read_gray_at_write[bit_index])
      );
      sync_2ff u_write_pointer_sync (
        .clk(read_clk),
        .d(write_gray[bit_index]),
        .q(write_gray_at_read[bit_index])
      );
    end
  endgenerate

  // advance the write pointer
  always @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= {POINTER_BITS{1'b0}};
      write_gray <= {POINTER_BITS{1'b0}};
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // store the word
  always @(posedge write_clk) begin
    if (write_enable && !write_clear) begin
      memory[write_binary[ADDRESS_BITS-1:0]] <= write_data;
    end
  end

  // compare against the read pointer
  assign write_full = (write_gray == {~read_gray_at_write[POINTER_BITS-1:POINTER_BITS-2], read_gray_at_write[POINTER_BITS-3:0]});
  assign write_count = write_binary - gray_to_binary(read_gray_at_write);

  // check pushes
  always @(posedge write_clk) begin
    if (write_enable && !write_clear) begin
      assert (!write_full);
    end
  end

  // advance the read pointer; read_gray is the pointer that crosses to the write side
  always @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= {POINTER_BITS{1'b0}};
    end else if (read_enable) begin
      read_binary <= read_binary_next;
    end
  end

  wire [POINTER_BITS-1:0] read_gray_now;

  generate
    if (CONFIRM_READS) begin : confirmed_reads
      // The read pointer as it stood before this edge, passed on while read_confirm is 1
      assign read_gray_now = read_binary ^ (read_binary >> 1);

      always @(posedge read_clk) begin
        if (read_clear) begin
          read_gray <= {POINTER_BITS{1'b0}};
        end else if (read_confirm) begin
          read_gray <= read_gray_now;
        end
      end
    end else begin : immediate_reads
      assign read_gray_now = read_gray;

      always @(posedge read_clk) begin
        if (read_clear) begin
          read_gray <= {POINTER_BITS{1'b0}};
        end else if (read_enable) begin
          read_gray <= read_binary_next ^ (read_binary_next >> 1);
        end
      end
    end
  endgenerate

  // The read data crosses without a synchronizer. A word is read only after its
  // write pointer has crossed two stages, so it is stable; bound the path with a
  // maximum delay rather than a false path.
  assign read_valid = !read_clear && (read_gray_now != write_gray_at_read);
  assign read_data = memory[read_binary[ADDRESS_BITS-1:0]];

  // check pops
  always @(posedge read_clk) begin
    if (read_enable && !read_clear) begin
      assert (read_valid);
    end
  end

endmodule
