// Parabolic interpolation of the peak offset
//
// Every register, data registers included, takes the module reset, as in the frequency
// estimator, so that the final netlist started from unknown values gives known results.

module timing_interp (
  input  wire        clk,
  input  wire        reset,
  input  wire        start,
  input  wire [18:0] metric,
  input  wire [18:0] metric_minus,
  input  wire [18:0] metric_plus,
  input  wire [6:0]  offset,
  output reg  [8:0]  fraction,
  output reg         done
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] SETUP = 2'd1;
  localparam [1:0] DIVIDE = 2'd2;

  reg [1:0]  state;
  reg [20:0] partial;
  reg [20:0] difference;
  reg [20:0] denominator;
  reg [20:0] remainder;
  reg [6:0]  quotient;
  reg [3:0]  step;
  reg        negative;
  reg        edge_offset;

  // form 2 m0 - m- and m+ - m-
  wire [20:0] twice_metric = {1'b0, metric, 1'b0};

  // compare the remainder with D
  wire [21:0] trial = {1'b0, remainder} - {1'b0, denominator};
  wire fits = !trial[21];
  wire [20:0] kept = fits ? trial[20:0] : remainder;

  always @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      done <= 1'b0;
      fraction <= 9'd0;
      step <= 4'd0;
      partial <= 21'd0;
      difference <= 21'd0;
      denominator <= 21'd0;
      remainder <= 21'd0;
      quotient <= 7'd0;
      negative <= 1'b0;
      edge_offset <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            partial <= twice_metric - {2'b00, metric_minus};
            difference <= {2'b00, metric_plus} - {2'b00, metric_minus};
            denominator <= {2'b00, metric_plus};
            edge_offset <= (offset == 7'd0) | (offset == 7'd127);
            state <= SETUP;
          end
        end

        SETUP: begin
          denominator <= partial - denominator;
          negative <= difference[20];
          remainder <= difference[20] ? -difference : difference;
          quotient <= 7'd0;
          step <= 4'd0;
          state <= DIVIDE;
        end

        DIVIDE: begin
          if (edge_offset || denominator == 21'd0) begin
            fraction <= 9'd0;
            done <= 1'b1;
            state <= IDLE;
          end else begin
            remainder <= {kept[19:0], 1'b0};
            quotient <= {quotient[5:0], fits};
            step <= step + 4'd1;
            if (step == 4'd7) begin
              fraction <= negative ? -{1'b0, quotient[6:0], fits} : {1'b0, quotient[6:0], fits};
              done <= 1'b1;
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
