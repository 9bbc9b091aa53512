// Hypothesis magnitude

module magnitude #(
  parameter NUM_HYP = 8
) (
  input  wire                    clk,
  input  wire                    reset_n,
  input  wire [2:0]              scale,
  input  wire [12:0]             tag_in,
  input  wire [34*NUM_HYP-1:0]   hypotheses,
  output wire [12:0]             tag_lead,
  output wire [12:0]             tag_out,
  output wire [16*NUM_HYP-1:0]   magnitudes
);

  genvar h;

  generate
    for (h = 0; h < NUM_HYP; h = h + 1) begin : unit
      wire signed [16:0] re = hypotheses[34*h+16:34*h];
      wire signed [16:0] im = hypotheses[34*h+33:34*h+17];

      // absolute values, at most 46,341
      wire [16:0] magnitude_re = re[16] ? -re : re;
      wire [16:0] magnitude_im = im[16] ? -im : im;
      reg  [15:0] abs_re;
      reg  [15:0] abs_im;

      always @(posedge clk) begin
        abs_re <= magnitude_re[15:0];
        abs_im <= magnitude_im[15:0];
      end

      // larger part, smaller fraction
      wire [14:0] fraction_re = {1'b0, abs_re[15:2]} + {2'd0, abs_re[15:3]};
      wire [14:0] fraction_im = {1'b0, abs_im[15:2]} + {2'd0, abs_im[15:3]};
      reg  [15:0] larger;
      reg  [14:0] fraction;

      always @(posedge clk) begin
        if (abs_re >= abs_im) begin
          larger <= abs_re;
          fraction <= fraction_im;
        end else begin
          larger <= abs_im;
          fraction <= fraction_re;
        end
      end

      // larger + smaller/4 + smaller/8
      reg [16:0] estimate;

      always @(posedge clk) begin
        estimate <= {1'b0, larger} + {2'd0, fraction};
      end

      // scale and saturate
      wire [16:0] shifted = estimate >> scale;
      reg  [15:0] result;

      always @(posedge clk) begin
        result <= shifted[16] ? 16'hffff : shifted[15:0];
      end

      assign magnitudes[16*h+15:16*h] = result;
    end
  endgenerate

  // tag pipeline, four stages
  reg [3:0]  valid_delay;
  reg [47:0] field_delay;

  always @(posedge clk) begin
    if (!reset_n) begin
      valid_delay <= 4'd0;
    end else begin
      valid_delay <= {valid_delay[2:0], tag_in[12]};
    end
  end

  always @(posedge clk) begin
    field_delay <= {field_delay[35:0], tag_in[11:0]};
  end

  assign tag_lead = {valid_delay[1], field_delay[23:12]};
  assign tag_out = {valid_delay[3], field_delay[47:36]};

endmodule
