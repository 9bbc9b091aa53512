// Shadow line write timing

module shadow_write_check (
  input wire clk,
  input wire reset_n,
  input wire boundary,
  input wire word_valid,
  input wire word_to_tail
);

  reg started = 1'b0;

  // start in reset
  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!reset_n);
    end
  end

  // no shadow word group is written in a boundary cycle
  always @(*) begin
    if (started) begin
      assert (!(boundary && word_valid && !word_to_tail));
    end
  end

endmodule

bind correlator shadow_write_check u_shadow_write_check (
  .clk          (clk),
  .reset_n      (reset_n),
  .boundary     (boundary),
  .word_valid   (word_valid),
  .word_to_tail (word_to_tail)
);
