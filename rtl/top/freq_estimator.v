// Phase slope accumulation and CORDIC angle
//
// Every register, data registers included, takes the module reset. With the data
// registers left unreset, the final netlist simulated from an unknown start gave unknown
// frequency fields (gate-level four-state pessimism where a register's load reconverges
// on its own unknown bits); see the record "Four-state check on the final netlists".

module freq_estimator #(
  parameter NUM_HYP = 8
) (
  input  wire                   clk,
  input  wire                   reset,
  input  wire                   clear,
  input  wire                   enable,
  input  wire                   in_valid,
  input  wire [19*NUM_HYP-1:0]  in_data,
  input  wire                   start,
  output wire                   busy,
  output reg                    done,
  output reg  [15:0]            angle,
  output reg  [19:0]            frequency
);

  localparam BEATS = (256 + 16 * NUM_HYP - 1) / (16 * NUM_HYP);

  wire accept = in_valid & enable;

  // sequence the segment pairs
  reg       mac_active;
  reg [2:0] pair;
  reg       phase;
  reg [2:0] step;

  wire load_step = mac_active & (step == 3'd0);
  wire last_step = mac_active & (step == 3'd7);
  wire pair_done = last_step & phase;

  // Store sixteen 14-bit parts (re, im of segments 0 to 7). The store shifts
  // down one segment after each pair, and the pair in work is always in
  // segments 0 and 1.
  reg [16*14-1:0] parts;
  reg [1:0]       beat;
  integer part;

  always @(posedge clk) begin
    if (reset) begin
      parts <= {16*14{1'b0}};
    end else if (pair_done) begin
      parts <= {28'd0, parts[16*14-1:28]};
    end else begin
      for (part = 0; part < 16; part = part + 1) begin
        if (accept && beat == part / NUM_HYP) begin
          parts[14*part +: 14] <= in_data[19*(part % NUM_HYP) +: 14];
        end
      end
    end
  end

  always @(posedge clk) begin
    if (reset | clear) begin
      beat <= 2'd0;
    end else if (accept) begin
      beat <= (beat == BEATS - 1) ? 2'd0 : beat + 2'd1;
    end
  end

  wire [13:0] this_re = parts[13:0];
  wire [13:0] this_im = parts[27:14];
  wire [13:0] next_re = parts[41:28];
  wire [13:0] next_im = parts[55:42];

  // Each pair takes two phases of a load and seven radix-4 Booth steps.
  // Phase 0 multiplies by S[m].re, phase 1 by S[m].im:
  //   real part  next_re * this_re, then next_im * this_im
  //   imag part  next_im * this_re, then -(next_re * this_im)
  always @(posedge clk) begin
    if (reset | clear) begin
      mac_active <= 1'b0;
      pair <= 3'd0;
      phase <= 1'b0;
      step <= 3'd0;
    end else if (accept && beat == 2'd0) begin
      mac_active <= 1'b1;
      pair <= 3'd0;
      phase <= 1'b0;
      step <= 3'd0;
    end else if (mac_active) begin
      step <= step + 3'd1;
      if (last_step) begin
        phase <= !phase;
        if (phase) begin
          pair <= pair + 3'd1;
          if (pair == 3'd6) begin
            mac_active <= 1'b0;
          end
        end
      end
    end
  end

  // Booth multipliers. The digit of the next step is decoded a cycle ahead.
  reg signed [13:0] multiplicand_re;
  reg signed [13:0] multiplicand_im;
  reg        [13:0] multiplier;
  reg               digit_one;
  reg               digit_two;
  reg               digit_negative;
  reg               negate_im;
  reg signed [15:0] partial_re;
  reg signed [15:0] partial_im;
  reg        [13:0] low_re;
  reg        [13:0] low_im;

  wire [13:0] first_multiplier = phase ? this_im : this_re;
  wire [2:0]  first_digit = {first_multiplier[1:0], 1'b0};
  wire [2:0]  next_digit = multiplier[3:1];

  wire [15:0] single_re = {{2{multiplicand_re[13]}}, multiplicand_re};
  wire [15:0] single_im = {{2{multiplicand_im[13]}}, multiplicand_im};
  wire [15:0] digit_re = digit_two ? {single_re[14:0], 1'b0} : (digit_one ? single_re : 16'd0);
  wire [15:0] digit_im = digit_two ? {single_im[14:0], 1'b0} : (digit_one ? single_im : 16'd0);
  wire        negative_re = digit_negative;
  wire        negative_im = digit_negative ^ negate_im;
  wire signed [15:0] addend_re = negative_re ? ~digit_re : digit_re;
  wire signed [15:0] addend_im = negative_im ? ~digit_im : digit_im;
  wire signed [1:0]  carry_re = {1'b0, negative_re};
  wire signed [1:0]  carry_im = {1'b0, negative_im};
  wire signed [16:0] step_re = partial_re + addend_re + carry_re;
  wire signed [16:0] step_im = partial_im + addend_im + carry_im;

  always @(posedge clk) begin
    if (reset) begin
      multiplicand_re <= 14'sd0;
      multiplicand_im <= 14'sd0;
      multiplier <= 14'd0;
      digit_one <= 1'b0;
      digit_two <= 1'b0;
      digit_negative <= 1'b0;
      negate_im <= 1'b0;
      partial_re <= 16'sd0;
      partial_im <= 16'sd0;
      low_re <= 14'd0;
      low_im <= 14'd0;
    end else if (load_step) begin
      multiplicand_re <= phase ? next_im : next_re;
      multiplicand_im <= phase ? next_re : next_im;
      multiplier <= first_multiplier;
      digit_one <= first_digit[1] ^ first_digit[0];
      digit_two <= (first_digit == 3'b011) | (first_digit == 3'b100);
      digit_negative <= first_digit[2];
      negate_im <= phase;
      partial_re <= 16'sd0;
      partial_im <= 16'sd0;
    end else if (mac_active) begin
      multiplier <= {2'b00, multiplier[13:2]};
      digit_one <= next_digit[1] ^ next_digit[0];
      digit_two <= (next_digit == 3'b011) | (next_digit == 3'b100);
      digit_negative <= next_digit[2];
      partial_re <= step_re >>> 2;
      partial_im <= step_im >>> 2;
      low_re <= {step_re[1:0], low_re[13:2]};
      low_im <= {step_im[1:0], low_im[13:2]};
    end
  end

  // Accumulate P, one product pair after each phase. The 36-bit sums are
  // added in two halves on consecutive cycles to keep each add short.
  reg               product_ready;
  reg               upper_ready;
  reg        [17:0] sum_re_low;
  reg        [17:0] sum_im_low;
  reg signed [17:0] sum_re_high;
  reg signed [17:0] sum_im_high;
  reg               carry_re_low;
  reg               carry_im_low;
  reg signed [11:0] product_re_high;
  reg signed [11:0] product_im_high;

  wire [29:0] product_re = {partial_re, low_re};
  wire [29:0] product_im = {partial_im, low_im};
  wire [18:0] lower_re = {1'b0, sum_re_low} + {1'b0, product_re[17:0]};
  wire [18:0] lower_im = {1'b0, sum_im_low} + {1'b0, product_im[17:0]};
  wire signed [1:0] upper_carry_re = {1'b0, carry_re_low};
  wire signed [1:0] upper_carry_im = {1'b0, carry_im_low};

  always @(posedge clk) begin
    if (reset | clear) begin
      product_ready <= 1'b0;
      upper_ready <= 1'b0;
    end else begin
      product_ready <= last_step;
      upper_ready <= product_ready;
    end
  end

  always @(posedge clk) begin
    if (reset | clear) begin
      sum_re_low <= 18'd0;
      sum_im_low <= 18'd0;
      sum_re_high <= 18'sd0;
      sum_im_high <= 18'sd0;
      carry_re_low <= 1'b0;
      carry_im_low <= 1'b0;
      product_re_high <= 12'sd0;
      product_im_high <= 12'sd0;
    end else if (product_ready) begin
      sum_re_low <= lower_re[17:0];
      sum_im_low <= lower_im[17:0];
      carry_re_low <= lower_re[18];
      carry_im_low <= lower_im[18];
      product_re_high <= product_re[29:18];
      product_im_high <= product_im[29:18];
    end else if (upper_ready) begin
      sum_re_high <= sum_re_high + product_re_high + upper_carry_re;
      sum_im_high <= sum_im_high + product_im_high + upper_carry_im;
    end
  end

  wire signed [35:0] sum_re = {sum_re_high, sum_re_low};
  wire signed [35:0] sum_im = {sum_im_high, sum_im_low};

  assign busy = mac_active | product_ready | upper_ready;

  // find the angle of P
  localparam [3:0] IDLE = 4'd0;
  localparam [3:0] LENGTH = 4'd1;
  localparam [3:0] EXCESS = 4'd2;
  localparam [3:0] NORMALIZE = 4'd3;
  localparam [3:0] HALF_PLANE = 4'd4;
  localparam [3:0] STEP_SHIFT = 4'd5;
  localparam [3:0] ADD_LOW = 4'd6;
  localparam [3:0] ADD_HIGH = 4'd7;
  localparam [3:0] SCALE = 4'd8;
  localparam [3:0] HERTZ_LOW = 4'd9;
  localparam [3:0] HERTZ_HIGH = 4'd10;
  localparam [3:0] FINISH = 4'd11;

  // scale 1024 angle units to 15000 Hz
  localparam [13:0] HERTZ_FACTOR = 14'd15000;

  reg [3:0]         state;
  reg [14:0]        above;
  reg [3:0]         shift;
  reg               zero;
  reg signed [25:0] x;
  reg signed [25:0] y;
  reg [15:0]        z;
  reg [25:0]        x_operand;
  reg [25:0]        y_operand;
  reg               subtract_x;
  reg               subtract_y;
  reg               carry_x;
  reg               carry_y;
  reg               negating;
  reg [15:0]        z_step;
  reg [3:0]         iteration;
  reg [13:0]        hertz_factor;
  reg [29:0]        hertz_term;
  reg [29:0]        hertz_sum;
  reg               hertz_carry;

  function reaches;
    input [35:0] value;
    input integer m;
    reg [35:0] upper_ones;
    reg [35:0] lower_bits;
    begin
      upper_ones = value | ~(36'hFFFFFFFFF << m);
      lower_bits = value & ~(36'hFFFFFFFFF << m);
      if (value[35]) begin
        reaches = !(&upper_ones) | !(|lower_bits);
      end else begin
        reaches = |(value >> m);
      end
    end
  endfunction

  // Shift to 22 bits: one step for each bit position m above 21 where
  // |P.re| or |P.im| reaches 2^m. A negative value reaches 2^m unless bits 35
  // to m are all ones with a nonzero remainder, which avoids a negation.
  reg [13:0] reached;
  reg [3:0]  excess;
  integer k;

  always @(*) begin
    reached = 14'd0;
    for (k = 1; k <= 13; k = k + 1) begin
      reached[k] = reaches(sum_re, 21 + k) | reaches(sum_im, 21 + k);
    end
    excess = 4'd0;
    for (k = 1; k <= 13; k = k + 1) begin
      if (above[k] & !above[k+1]) begin
        excess = excess | k[3:0];
      end
    end
  end

  wire signed [35:0] normal_re = sum_re >>> shift;
  wire signed [35:0] normal_im = sum_im >>> shift;

  // look up atan(2^-i) in pi/32768
  reg [15:0] arctangent;

  always @(*) begin
    case (iteration)
      4'd0: arctangent = 16'd8192;
      4'd1: arctangent = 16'd4836;
      4'd2: arctangent = 16'd2555;
      4'd3: arctangent = 16'd1297;
      4'd4: arctangent = 16'd651;
      4'd5: arctangent = 16'd326;
      4'd6: arctangent = 16'd163;
      4'd7: arctangent = 16'd81;
      4'd8: arctangent = 16'd41;
      4'd9: arctangent = 16'd20;
      4'd10: arctangent = 16'd10;
      4'd11: arctangent = 16'd5;
      4'd12: arctangent = 16'd3;
      4'd13: arctangent = 16'd1;
      4'd14: arctangent = 16'd1;
      default: arctangent = 16'd0;
    endcase
  end

  // rotate in two 13-bit halves
  wire [12:0] x_addend_low = subtract_x ? ~x_operand[12:0] : x_operand[12:0];
  wire [12:0] y_addend_low = subtract_y ? ~y_operand[12:0] : y_operand[12:0];
  wire [12:0] x_addend_high = subtract_x ? ~x_operand[25:13] : x_operand[25:13];
  wire [12:0] y_addend_high = subtract_y ? ~y_operand[25:13] : y_operand[25:13];
  wire [13:0] x_low = {1'b0, x[12:0]} + {1'b0, x_addend_low} + {13'd0, subtract_x};
  wire [13:0] y_low = {1'b0, y[12:0]} + {1'b0, y_addend_low} + {13'd0, subtract_y};
  wire [12:0] x_high = x[25:13] + x_addend_high + {12'd0, carry_x};
  wire [12:0] y_high = y[25:13] + y_addend_high + {12'd0, carry_y};

  // add one factor bit in two halves
  wire [15:0] hertz_low = {1'b0, hertz_sum[14:0]} + {1'b0, hertz_term[14:0]};
  wire [14:0] hertz_high = hertz_sum[29:15] + hertz_term[29:15] + {14'd0, hertz_carry};

  always @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      done <= 1'b0;
      angle <= 16'd0;
      frequency <= 20'd0;
      above <= 15'd0;
      shift <= 4'd0;
      zero <= 1'b0;
      x <= 26'sd0;
      y <= 26'sd0;
      z <= 16'd0;
      x_operand <= 26'd0;
      y_operand <= 26'd0;
      subtract_x <= 1'b0;
      subtract_y <= 1'b0;
      carry_x <= 1'b0;
      carry_y <= 1'b0;
      negating <= 1'b0;
      z_step <= 16'd0;
      iteration <= 4'd0;
      hertz_factor <= 14'd0;
      hertz_term <= 30'd0;
      hertz_sum <= 30'd0;
      hertz_carry <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= LENGTH;
          end
        end

        LENGTH: begin
          above <= {1'b0, reached};
          zero <= (sum_re == 36'sd0) & (sum_im == 36'sd0);
          state <= EXCESS;
        end

        EXCESS: begin
          shift <= excess;
          state <= NORMALIZE;
        end

        NORMALIZE: begin
          x <= normal_re[25:0];
          y <= normal_im[25:0];
          state <= HALF_PLANE;
        end

        // negate through the rotation adders
        HALF_PLANE: begin
          iteration <= 4'd0;
          if (x < 0) begin
            x <= 26'sd0;
            y <= 26'sd0;
            x_operand <= x;
            y_operand <= y;
            subtract_x <= 1'b1;
            subtract_y <= 1'b1;
            z_step <= 16'd0;
            z <= 16'h8000;
            negating <= 1'b1;
            state <= ADD_LOW;
          end else begin
            z <= 16'h0000;
            negating <= 1'b0;
            state <= STEP_SHIFT;
          end
        end

        STEP_SHIFT: begin
          x_operand <= y >>> iteration;
          y_operand <= x >>> iteration;
          subtract_x <= y[25];
          subtract_y <= !y[25];
          z_step <= y[25] ? -arctangent : arctangent;
          state <= ADD_LOW;
        end

        ADD_LOW: begin
          x[12:0] <= x_low[12:0];
          y[12:0] <= y_low[12:0];
          carry_x <= x_low[13];
          carry_y <= y_low[13];
          z <= z + z_step;
          state <= ADD_HIGH;
        end

        ADD_HIGH: begin
          x[25:13] <= x_high;
          y[25:13] <= y_high;
          if (negating) begin
            negating <= 1'b0;
            state <= STEP_SHIFT;
          end else if (iteration == 4'd15) begin
            state <= SCALE;
          end else begin
            iteration <= iteration + 4'd1;
            state <= STEP_SHIFT;
          end
        end

        SCALE: begin
          angle <= zero ? 16'd0 : z;
          hertz_term <= zero ? 30'd0 : {{14{z[15]}}, z};
          hertz_factor <= HERTZ_FACTOR;
          hertz_sum <= 30'd0;
          state <= HERTZ_LOW;
        end

        HERTZ_LOW: begin
          if (hertz_factor[0]) begin
            hertz_sum[14:0] <= hertz_low[14:0];
            hertz_carry <= hertz_low[15];
          end else begin
            hertz_carry <= 1'b0;
          end
          state <= HERTZ_HIGH;
        end

        HERTZ_HIGH: begin
          if (hertz_factor[0]) begin
            hertz_sum[29:15] <= hertz_high;
          end
          hertz_term <= {hertz_term[28:0], 1'b0};
          hertz_factor <= hertz_factor >> 1;
          state <= (hertz_factor == 14'd1) ? FINISH : HERTZ_LOW;
        end

        FINISH: begin
          frequency <= hertz_sum[29:10];
          done <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
