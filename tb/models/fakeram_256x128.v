// Write-replace model of fakeram_256x128

module fakeram_256x128 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    parameter BITS = 128;
    parameter WORD_DEPTH = 256;
    parameter ADDR_WIDTH = 8;

    output reg [BITS-1:0] rd_out;
    input [ADDR_WIDTH-1:0] addr_in;
    input we_in;
    input [BITS-1:0] wd_in;
    input clk;
    input ce_in;

    reg [BITS-1:0] mem [0:WORD_DEPTH-1];
    integer word;

    // A write replaces the word, where the kit's model ORs it in. A read returns the
    // word from before a write in the same cycle, and rd_out is unknown after any cycle
    // with ce_in low, so read data must be taken in the cycle after the read.
    always @(posedge clk) begin
        if (ce_in) begin
            // An unknown write enable or address spoils the whole array, as in the kit's model.
            if (^we_in === 1'bx || ^addr_in === 1'bx) begin
                for (word = 0; word < WORD_DEPTH; word = word + 1) begin
                    mem[word] <= {BITS{1'bx}};
                end
            end
            else if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end
        else begin
            rd_out <= {BITS{1'bx}};
        end
    end

endmodule
