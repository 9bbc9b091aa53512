// Frequency hypothesis transform

module hyp_transform #(
  parameter NUM_HYP = 8
) (
  input  wire                    clk,
  input  wire                    reset_n,
  input  wire [12:0]             tag_in,
  input  wire [223:0]            segment_sums,
  output wire [12:0]             tag_out,
  output wire [34*NUM_HYP-1:0]   hypotheses
);

  genvar m;
  genvar h;
  genvar v;

  // segment sums
  wire signed [13:0] s_re [0:7];
  wire signed [13:0] s_im [0:7];

  generate
    for (m = 0; m < 8; m = m + 1) begin : segment
      assign s_re[m] = segment_sums[28*m+13:28*m];
      assign s_im[m] = segment_sums[28*m+27:28*m+14];
    end
  endgenerate

  // Stage 1 pairs segment m with m+4. The odd terms of u = (-1)^m S are kept
  // negated (a1 and a3 hold -a[1] and -a[3]) and the later stages swap their
  // add and subtract, so no negation is needed.
  reg signed [14:0] a0_re;
  reg signed [14:0] a0_im;
  reg signed [14:0] a1_re;
  reg signed [14:0] a1_im;
  reg signed [14:0] a2_re;
  reg signed [14:0] a2_im;
  reg signed [14:0] a3_re;
  reg signed [14:0] a3_im;
  reg signed [14:0] b0_re;
  reg signed [14:0] b0_im;
  reg signed [14:0] b1_re;
  reg signed [14:0] b1_im;
  reg signed [14:0] b2_re;
  reg signed [14:0] b2_im;
  reg signed [14:0] b3_re;
  reg signed [14:0] b3_im;
  reg signed [14:0] b3_re_negated;

  always @(posedge clk) begin
    a0_re <= s_re[0] + s_re[4];
    a0_im <= s_im[0] + s_im[4];
    a1_re <= s_re[1] + s_re[5];
    a1_im <= s_im[1] + s_im[5];
    a2_re <= s_re[2] + s_re[6];
    a2_im <= s_im[2] + s_im[6];
    a3_re <= s_re[3] + s_re[7];
    a3_im <= s_im[3] + s_im[7];
    b0_re <= s_re[0] - s_re[4];
    b0_im <= s_im[0] - s_im[4];
    b1_re <= s_re[5] - s_re[1];
    b1_im <= s_im[5] - s_im[1];
    b2_re <= s_re[2] - s_re[6];
    b2_im <= s_im[2] - s_im[6];
    b3_re <= s_re[7] - s_re[3];
    b3_im <= s_im[7] - s_im[3];
    b3_re_negated <= s_re[3] - s_re[7];
  end

  // twiddle inputs of W1 and W3
  reg signed [15:0] w1_re;
  reg signed [15:0] w1_im;
  reg signed [15:0] w3_re;
  reg signed [15:0] w3_im;

  always @(posedge clk) begin
    w1_re <= b1_re + b1_im;
    w1_im <= b1_im - b1_re;
    w3_re <= b3_im - b3_re;
    w3_im <= b3_re_negated - b3_im;
  end

  // K(v) = (181 v) >> 8 takes two stages. The partial products of
  // 181 = 128 + 32 + 16 + 4 + 1 are reduced to two rows, and the carry out of
  // their low byte is added to the high bytes in the second stage.
  wire [63:0] twiddle_in = {w3_im, w3_re, w1_im, w1_re};
  wire [63:0] twiddle_out;

  generate
    for (v = 0; v < 4; v = v + 1) begin : root_half
      wire [23:0] x = {{8{twiddle_in[16*v+15]}}, twiddle_in[16*v+15:16*v]};
      wire [23:0] p0 = x << 7;
      wire [23:0] p1 = x << 5;
      wire [23:0] p2 = x << 4;
      wire [23:0] p3 = x << 2;
      wire [23:0] sum1 = p0 ^ p1 ^ p2;
      wire [23:0] carry1 = {(p0[22:0] & p1[22:0]) | (p0[22:0] & p2[22:0]) | (p1[22:0] & p2[22:0]), 1'b0};
      wire [23:0] sum2 = sum1 ^ carry1 ^ p3;
      wire [23:0] carry2 = {(sum1[22:0] & carry1[22:0]) | (sum1[22:0] & p3[22:0]) | (carry1[22:0] & p3[22:0]), 1'b0};
      wire [23:0] sum3 = sum2 ^ carry2 ^ x;
      wire [23:0] carry3 = {(sum2[22:0] & carry2[22:0]) | (sum2[22:0] & x[22:0]) | (carry2[22:0] & x[22:0]), 1'b0};
      wire [8:0]  low = {1'b0, sum3[7:0]} + {1'b0, carry3[7:0]};
      reg  [15:0] high_sum;
      reg  [15:0] high_carry;
      reg         low_carry;

      always @(posedge clk) begin
        high_sum <= sum3[23:8];
        high_carry <= carry3[23:8];
        low_carry <= low[8];
      end

      assign twiddle_out[16*v+15:16*v] = high_sum + high_carry + {15'd0, low_carry};
    end
  endgenerate

  reg signed [15:0] t1_re;
  reg signed [15:0] t1_im;
  reg signed [15:0] t3_re;
  reg signed [15:0] t3_im;

  always @(posedge clk) begin
    t1_re <= twiddle_out[15:0];
    t1_im <= twiddle_out[31:16];
    t3_re <= twiddle_out[47:32];
    t3_im <= twiddle_out[63:48];
  end

  // delay the stage 1 terms that skip the twiddles
  reg [179:0] early_delay;
  reg [179:0] middle_delay;
  reg [179:0] late_delay;

  always @(posedge clk) begin
    early_delay <= {a0_re, a0_im, a1_re, a1_im, a2_re, a2_im, a3_re, a3_im, b0_re, b0_im, b2_re, b2_im};
    middle_delay <= early_delay;
    late_delay <= middle_delay;
  end

  wire signed [14:0] a0_re_late = late_delay[179:165];
  wire signed [14:0] a0_im_late = late_delay[164:150];
  wire signed [14:0] a1_re_late = late_delay[149:135];
  wire signed [14:0] a1_im_late = late_delay[134:120];
  wire signed [14:0] a2_re_late = late_delay[119:105];
  wire signed [14:0] a2_im_late = late_delay[104:90];
  wire signed [14:0] a3_re_late = late_delay[89:75];
  wire signed [14:0] a3_im_late = late_delay[74:60];
  wire signed [14:0] b0_re_late = late_delay[59:45];
  wire signed [14:0] b0_im_late = late_delay[44:30];
  wire signed [14:0] b2_re_late = late_delay[29:15];
  wire signed [14:0] b2_im_late = late_delay[14:0];

  // stage 2
  reg signed [15:0] c0_re;
  reg signed [15:0] c0_im;
  reg signed [15:0] c1_re;
  reg signed [15:0] c1_im;
  reg signed [15:0] c2_re;
  reg signed [15:0] c2_im;
  reg signed [15:0] e_re;
  reg signed [15:0] e_im;
  reg signed [15:0] d0_re;
  reg signed [15:0] d0_im;
  reg signed [15:0] d2_re;
  reg signed [15:0] d2_im;
  reg signed [16:0] d1_re;
  reg signed [16:0] d1_im;
  reg signed [16:0] f_re;
  reg signed [16:0] f_im;

  always @(posedge clk) begin
    c0_re <= a0_re_late + a2_re_late;
    c0_im <= a0_im_late + a2_im_late;
    c1_re <= a1_re_late + a3_re_late;
    c1_im <= a1_im_late + a3_im_late;
    c2_re <= a0_re_late - a2_re_late;
    c2_im <= a0_im_late - a2_im_late;
    e_re <= a1_re_late - a3_re_late;
    e_im <= a1_im_late - a3_im_late;
    d0_re <= b0_re_late + b2_im_late;
    d0_im <= b0_im_late - b2_re_late;
    d2_re <= b0_re_late - b2_im_late;
    d2_im <= b0_im_late + b2_re_late;
    d1_re <= t1_re + t3_re;
    d1_im <= t1_im + t3_im;
    f_re <= t1_re - t3_re;
    f_im <= t1_im - t3_im;
  end

  // stage 3, bins in natural order
  reg signed [16:0] bin_re [0:7];
  reg signed [16:0] bin_im [0:7];

  always @(posedge clk) begin
    bin_re[0] <= c0_re - c1_re;
    bin_im[0] <= c0_im - c1_im;
    bin_re[4] <= c0_re + c1_re;
    bin_im[4] <= c0_im + c1_im;
    bin_re[2] <= c2_re - e_im;
    bin_im[2] <= c2_im + e_re;
    bin_re[6] <= c2_re + e_im;
    bin_im[6] <= c2_im - e_re;
    bin_re[1] <= d0_re + d1_re;
    bin_im[1] <= d0_im + d1_im;
    bin_re[5] <= d0_re - d1_re;
    bin_im[5] <= d0_im - d1_im;
    bin_re[3] <= d2_re + f_im;
    bin_im[3] <= d2_im - f_re;
    bin_re[7] <= d2_re - f_im;
    bin_im[7] <= d2_im + f_re;
  end

  // hypotheses from the middle bins
  generate
    for (h = 0; h < NUM_HYP; h = h + 1) begin : hypothesis
      assign hypotheses[34*h+16:34*h] = bin_re[h+(8-NUM_HYP)/2];
      assign hypotheses[34*h+33:34*h+17] = bin_im[h+(8-NUM_HYP)/2];
    end
  endgenerate

  // tag pipeline, six stages
  reg [5:0]  valid_delay;
  reg [71:0] field_delay;

  always @(posedge clk) begin
    if (!reset_n) begin
      valid_delay <= 6'd0;
    end else begin
      valid_delay <= {valid_delay[4:0], tag_in[12]};
    end
  end

  always @(posedge clk) begin
    field_delay <= {field_delay[59:0], tag_in[11:0]};
  end

  assign tag_out = {valid_delay[5], field_delay[71:60]};

endmodule
