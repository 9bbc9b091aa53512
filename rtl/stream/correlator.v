// Sample correlator

module correlator (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         test_enable,
  input  wire [255:0] replica,
  input  wire         job_valid,
  input  wire         job_recompute,
  input  wire [1:0]   job_slot,
  input  wire [2:0]   job_beam,
  input  wire [6:0]   job_offset,
  input  wire         job_clear,
  output wire         job_take,
  output wire [1:0]   phase,
  output reg          read_enable,
  output reg  [7:0]   read_address,
  input  wire [63:0]  read_data,
  output reg          sum_valid,
  output reg          sum_recompute,
  output reg          sum_last,
  output reg          sum_clear,
  output reg  [2:0]   sum_beam,
  output reg  [6:0]   sum_offset,
  output wire [223:0] segment_sums
);

  genvar m;
  genvar g;
  genvar n;
  genvar t;
  genvar k;
  genvar level;
  integer i;
  integer j;

  // read period phase
  reg [1:0] phase_count;

  always @(posedge clk) begin
    if (!reset_n) begin
      phase_count <= 2'd0;
    end else begin
      phase_count <= phase_count + 2'd1;
    end
  end

  assign phase = phase_count;

  wire period_end = (phase_count == 2'd3);
  wire shadow_slot = (phase_count == 2'd1);

  // committed and running jobs
  reg       next_valid;
  reg       next_recompute;
  reg [1:0] next_slot;
  reg [1:0] next_shift;
  reg [2:0] next_beam;
  reg       next_clear;

  reg       run_valid;
  reg       run_recompute;
  reg [4:0] run_period;
  reg [1:0] run_slot;
  reg [1:0] run_shift;
  reg [2:0] run_beam;
  reg       run_clear;

  reg [5:0] fill_count;

  // job in the main line during the coming period
  wire       run_continues = run_valid & ~run_recompute & (run_period != 5'd31);
  wire       coming_valid = next_valid | run_continues;
  wire       coming_recompute = next_valid ? next_recompute : run_recompute;
  wire [4:0] coming_period = next_valid ? 5'd0 : run_period + 5'd1;
  wire [1:0] coming_slot = next_valid ? next_slot : run_slot;
  wire [1:0] coming_shift = next_valid ? next_shift : run_shift;
  wire [2:0] coming_beam = next_valid ? next_beam : run_beam;
  wire       coming_clear = next_valid ? next_clear : run_clear;
  wire       coming_needs_tail = coming_valid & ~coming_recompute & (coming_period != 5'd31);
  wire [4:0] tail_word = coming_period + 5'd1;

  // Reads use phases 0 and 2, and a write from the ingress takes 1 or 3.
  // Phase 0 reads the next tail word of the running job. In a job's last
  // period it reads the first tail word of the queue head instead, if the
  // head's shadow line is full, and that commits the boundary at the end of
  // the period. Otherwise phase 0 helps phase 2 fill the shadow line. A read
  // lands in the shadow line three cycles after it is issued, so every fill
  // read counted before a commit lands before the boundary, and every fill
  // read for the following job lands after it.
  wire [4:0] head_base = job_recompute ? job_offset[6:2] : 5'd0;
  wire       head_filled = job_valid & fill_count[5];
  wire       head_filling = job_valid & ~fill_count[5];
  wire       tail_read = period_end & coming_needs_tail;
  wire       commit = period_end & ~coming_needs_tail & head_filled;
  wire       fill_read = (period_end & ~coming_needs_tail & head_filling) | (shadow_slot & head_filling);
  wire [5:0] fill_word = {1'b0, head_base} + fill_count;

  assign job_take = commit;

  // commit and advance the jobs
  always @(posedge clk) begin
    if (!reset_n) begin
      next_valid <= 1'b0;
      run_valid <= 1'b0;
      fill_count <= 6'd0;
    end else begin
      if (commit) begin
        next_valid <= 1'b1;
      end else if (period_end) begin
        next_valid <= 1'b0;
      end
      if (period_end) begin
        run_valid <= coming_valid;
      end
      if (commit) begin
        fill_count <= 6'd0;
      end else if (fill_read) begin
        fill_count <= fill_count + 6'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (commit) begin
      next_recompute <= job_recompute;
      next_slot <= job_slot;
      next_shift <= job_offset[1:0];
      next_beam <= job_beam;
      next_clear <= job_clear;
    end
    if (period_end) begin
      run_recompute <= coming_recompute;
      run_period <= coming_period;
      run_slot <= coming_slot;
      run_shift <= coming_shift;
      run_beam <= coming_beam;
      run_clear <= coming_clear;
    end
  end

  // sample memory read requests
  reg       read_to_tail;
  reg [4:0] read_group;

  always @(posedge clk) begin
    if (!reset_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= tail_read | commit | fill_read;
    end
  end

  always @(posedge clk) begin
    if (tail_read) begin
      read_address <= {coming_slot, 1'b1, tail_word};
    end else if (commit) begin
      read_address <= {job_slot, 1'b1, head_base};
    end else begin
      read_address <= {job_slot, fill_word};
    end
    read_to_tail <= tail_read | commit;
    read_group <= fill_count[4:0];
  end

  // read data, registered in the cycle after the read
  reg        data_pending;
  reg        data_to_tail;
  reg [4:0]  data_group;
  reg        raw_valid;
  reg        raw_to_tail;
  reg [4:0]  raw_group;
  reg [63:0] raw_word;

  always @(posedge clk) begin
    if (!reset_n) begin
      data_pending <= 1'b0;
      raw_valid <= 1'b0;
    end else begin
      data_pending <= read_enable;
      raw_valid <= data_pending;
    end
  end

  always @(posedge clk) begin
    data_to_tail <= read_to_tail;
    data_group <= read_group;
    raw_to_tail <= data_to_tail;
    raw_group <= data_group;
    if (data_pending) begin
      raw_word <= read_data;
    end
  end

  // convert each sample to I+Q and I-Q
  reg        word_valid;
  reg        word_to_tail;
  reg [4:0]  word_group;
  reg [71:0] word;

  always @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= raw_valid;
    end
  end

  generate
    for (n = 0; n < 4; n = n + 1) begin : convert
      wire signed [8:0] in_phase = {raw_word[16*n+15], raw_word[16*n+15:16*n+8]};
      wire signed [8:0] quadrature = {raw_word[16*n+7], raw_word[16*n+7:16*n]};
      wire signed [8:0] sum = in_phase + quadrature;
      wire signed [8:0] difference = in_phase - quadrature;

      always @(posedge clk) begin
        if (raw_valid) begin
          word[18*n+17:18*n] <= {difference, sum};
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    word_to_tail <= raw_to_tail;
    word_group <= raw_group;
  end

  // tail word, one sample a cycle
  wire        tail_clock;
  reg  [71:0] tail;

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (word_valid & word_to_tail),
    .test_enable (test_enable),
    .gclk        (tail_clock)
  );

  always @(posedge tail_clock) begin
    tail <= word;
  end

  reg [17:0] tail_sample;

  always @(*) begin
    case (phase_count)
      2'd0: tail_sample = tail[17:0];
      2'd1: tail_sample = tail[35:18];
      2'd2: tail_sample = tail[53:36];
      default: tail_sample = tail[71:54];
    endcase
  end

  // shadow line, written one word group at a time
  wire [2303:0] shadow;

  generate
    for (g = 0; g < 32; g = g + 1) begin : shadow_group
      wire        group_clock;
      reg  [71:0] group;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (word_valid & ~word_to_tail & (word_group == g)),
        .test_enable (test_enable),
        .gclk        (group_clock)
      );

      always @(posedge group_clock) begin
        group <= word;
      end

      assign shadow[72*g+71:72*g] = group;
    end
  endgenerate

  // main line, shifted or loaded from the shadow line
  reg boundary;

  always @(posedge clk) begin
    if (!reset_n) begin
      boundary <= 1'b0;
    end else begin
      boundary <= next_valid & (phase_count == 2'd2);
    end
  end

  wire          line_enable = run_valid | boundary;
  wire [2303:0] main_line;
  wire [2303:0] shifted = {tail_sample, main_line[2303:18]};

  generate
    for (m = 0; m < 8; m = m + 1) begin : line_segment
      wire         segment_clock;
      reg  [287:0] segment;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (line_enable),
        .test_enable (test_enable),
        .gclk        (segment_clock)
      );

      always @(posedge segment_clock) begin
        if (boundary) begin
          segment <= shadow[288*m+287:288*m];
        end else begin
          segment <= shifted[288*m+287:288*m];
        end
      end

      assign main_line[288*m+287:288*m] = segment;
    end
  endgenerate

  // line state tag
  wire       line_valid = run_valid & (~run_recompute | (phase_count == run_shift));
  wire       line_last = run_recompute | ((run_period == 5'd31) & period_end);
  wire [6:0] line_offset = {run_period, phase_count};

  // Every tap enters the tree offset by 256 (its sign bit inverted), so each
  // carry-save row is non-negative and 13 bits hold the sum of 16 taps. A
  // constant row per tree then removes the offset (-4096) and adds the +1 of
  // every ones' complement negation, modulo 2^14.
  localparam ROW = 14;

  function integer reduced_rows;
    input integer rows;
    input integer levels;
    integer step;
    begin
      reduced_rows = rows;
      for (step = 0; step < levels; step = step + 1) begin
        reduced_rows = 2 * (reduced_rows / 3) + reduced_rows % 3;
      end
    end
  endfunction

  // negated taps per tree, tree 2m real and 2m+1 imaginary of segment m
  reg [79:0] count;
  reg [79:0] negate_count;

  always @(*) begin
    count = 80'd0;
    for (i = 0; i < 8; i = i + 1) begin
      for (j = 0; j < 16; j = j + 1) begin
        count[10*i+:5] = count[10*i+:5] + {4'd0, replica[32*i+2*j]};
        count[10*i+5+:5] = count[10*i+5+:5] + {4'd0, ~replica[32*i+2*j+1]};
      end
    end
  end

  always @(posedge clk) begin
    negate_count <= count;
  end

  // tap products, a select and a ones' complement
  wire [1151:0] tap_re;
  wire [1151:0] tap_im;

  generate
    for (n = 0; n < 128; n = n + 1) begin : tap
      wire [8:0] sum = main_line[18*n+8:18*n];
      wire [8:0] difference = main_line[18*n+17:18*n+9];
      wire       chip_re = replica[2*n];
      wire       chip_im = replica[2*n+1];
      wire       equal = ~(chip_re ^ chip_im);

      assign tap_re[9*n+8:9*n] = (equal ? sum : difference) ^ {~chip_re, {8{chip_re}}};
      assign tap_im[9*n+8:9*n] = (equal ? difference : sum) ^ {chip_im, {8{~chip_im}}};
    end
  endgenerate

  // carry-save trees in three stages
  reg [223:0] segment_reg;

  generate
    for (t = 0; t < 16; t = t + 1) begin : tree
      wire [16*ROW-1:0] first [0:4];
      wire [5*ROW-1:0]  second [0:3];
      reg  [4*ROW-1:0]  first_rows;
      reg  [2*ROW-1:0]  second_rows;

      for (k = 0; k < 16; k = k + 1) begin : input_row
        if (t % 2 == 0) begin : real_part
          assign first[0][ROW*k+:ROW] = {5'd0, tap_re[9*(16*(t/2)+k)+:9]};
        end else begin : imaginary_part
          assign first[0][ROW*k+:ROW] = {5'd0, tap_im[9*(16*(t/2)+k)+:9]};
        end
      end

      for (level = 0; level < 4; level = level + 1) begin : first_level
        localparam integer COUNT = reduced_rows(16, level);
        localparam integer GROUPS = COUNT / 3;
        localparam integer NEXT = reduced_rows(16, level + 1);

        for (k = 0; k < GROUPS; k = k + 1) begin : adder
          wire [ROW-1:0] a = first[level][ROW*(3*k)+:ROW];
          wire [ROW-1:0] b = first[level][ROW*(3*k+1)+:ROW];
          wire [ROW-1:0] c = first[level][ROW*(3*k+2)+:ROW];

          assign first[level+1][ROW*(2*k)+:ROW] = a ^ b ^ c;
          assign first[level+1][ROW*(2*k+1)+:ROW] = {(a[ROW-2:0] & b[ROW-2:0]) | (a[ROW-2:0] & c[ROW-2:0]) | (b[ROW-2:0] & c[ROW-2:0]), 1'b0};
        end

        for (k = 3 * GROUPS; k < COUNT; k = k + 1) begin : pass
          assign first[level+1][ROW*(k-GROUPS)+:ROW] = first[level][ROW*k+:ROW];
        end

        for (k = NEXT; k < 16; k = k + 1) begin : unused
          assign first[level+1][ROW*k+:ROW] = {ROW{1'b0}};
        end
      end

      always @(posedge clk) begin
        first_rows <= first[4][4*ROW-1:0];
      end

      assign second[0] = {2'b11, 7'd0, negate_count[5*t+:5], first_rows};

      for (level = 0; level < 3; level = level + 1) begin : second_level
        localparam integer COUNT = reduced_rows(5, level);
        localparam integer GROUPS = COUNT / 3;
        localparam integer NEXT = reduced_rows(5, level + 1);

        for (k = 0; k < GROUPS; k = k + 1) begin : adder
          wire [ROW-1:0] a = second[level][ROW*(3*k)+:ROW];
          wire [ROW-1:0] b = second[level][ROW*(3*k+1)+:ROW];
          wire [ROW-1:0] c = second[level][ROW*(3*k+2)+:ROW];

          assign second[level+1][ROW*(2*k)+:ROW] = a ^ b ^ c;
          assign second[level+1][ROW*(2*k+1)+:ROW] = {(a[ROW-2:0] & b[ROW-2:0]) | (a[ROW-2:0] & c[ROW-2:0]) | (b[ROW-2:0] & c[ROW-2:0]), 1'b0};
        end

        for (k = 3 * GROUPS; k < COUNT; k = k + 1) begin : pass
          assign second[level+1][ROW*(k-GROUPS)+:ROW] = second[level][ROW*k+:ROW];
        end

        for (k = NEXT; k < 5; k = k + 1) begin : unused
          assign second[level+1][ROW*k+:ROW] = {ROW{1'b0}};
        end
      end

      always @(posedge clk) begin
        second_rows <= second[3][2*ROW-1:0];
        segment_reg[14*t+13:14*t] <= second_rows[ROW-1:0] + second_rows[2*ROW-1:ROW];
      end
    end
  endgenerate

  assign segment_sums = segment_reg;

  // tag pipeline beside the adder trees
  reg       first_valid;
  reg       first_recompute;
  reg       first_last;
  reg       first_clear;
  reg [2:0] first_beam;
  reg [6:0] first_offset;
  reg       second_valid;
  reg       second_recompute;
  reg       second_last;
  reg       second_clear;
  reg [2:0] second_beam;
  reg [6:0] second_offset;

  always @(posedge clk) begin
    if (!reset_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      first_valid <= line_valid;
      second_valid <= first_valid;
      sum_valid <= second_valid;
    end
  end

  always @(posedge clk) begin
    first_recompute <= run_recompute;
    first_last <= line_last;
    first_clear <= run_clear;
    first_beam <= run_beam;
    first_offset <= line_offset;
    second_recompute <= first_recompute;
    second_last <= first_last;
    second_clear <= first_clear;
    second_beam <= first_beam;
    second_offset <= first_offset;
    sum_recompute <= second_recompute;
    sum_last <= second_last;
    sum_clear <= second_clear;
    sum_beam <= second_beam;
    sum_offset <= second_offset;
  end

endmodule
