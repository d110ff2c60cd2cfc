// Argmin, parabolic sub-pixel fit on both axes and confidence of one segment's SAD surface.
module hreg_peak_fit #(
  parameter int W = 9                        // horizontal search positions, odd, 7 to 13
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // SEGMENT SUMS
  input  logic              sad_valid,
  input  logic [39*W-1:0]   sad_values,      // candidate c in bits 13c+12:13c

  // MEASUREMENT
  output logic              meas_strobe,
  output logic              meas_edge,
  output logic signed [8:0] meas_dx16,
  output logic signed [5:0] meas_dy16,
  output logic [7:0]        meas_conf,       // horizontal axis
  output logic [7:0]        meas_conf_xy,    // lower of the two axes
  output logic [7:0]        meas_conf_v,     // vertical axis
  output logic              meas_flat_h,     // no horizontal measurement
  output logic              meas_flat_v      // no vertical measurement
);

  localparam int H = (W - 1) / 2;
  localparam int COUNT = 3 * W;
  localparam int LEVELS = $clog2(COUNT);
  localparam int LEAVES = 2 ** LEVELS;
  localparam int AFTER_TWO = LEAVES / 4;
  localparam int AFTER_FOUR = LEAVES / 16;

  typedef struct packed {
    logic [12:0] value;
    logic [1:0]  row;
    logic [3:0]  column;
  } candidate_t;

  // The right-hand candidate carries the higher index, so it wins only when
  // strictly lower.
  function automatic candidate_t pick(input candidate_t left, input candidate_t right);
    return (right.value < left.value) ? right : left;
  endfunction

  // VALID PIPELINE
  logic [6:0] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:0], sad_valid};
    end
  end

  // SAD COPY
  logic        copy_clk;
  logic [12:0] sad_copy [COUNT];

  hreg_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (sad_valid),
    .test_enable (test_mode),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    for (int candidate = 0; candidate < COUNT; candidate++) begin
      sad_copy[candidate] <= sad_values[13*candidate +: 13];
    end
  end

  // ARGMIN, LEVELS 1 AND 2
  // Unused leaves hold 8191, above any SAD (at most 8160), and never win.
  candidate_t leaf [LEAVES];
  candidate_t level1 [LEAVES/2];
  candidate_t level2 [AFTER_TWO];
  candidate_t best_two [AFTER_TWO];

  always_comb begin
    for (int index = 0; index < LEAVES; index++) begin
      if (index < COUNT) begin
        leaf[index].value  = sad_values[13*index +: 13];
        leaf[index].row    = 2'(index / W);
        leaf[index].column = 4'(index % W);
      end else begin
        leaf[index] = '{value: 13'h1fff, row: 2'd0, column: 4'd0};
      end
    end
    for (int index = 0; index < LEAVES/2; index++) begin
      level1[index] = pick(leaf[2*index], leaf[2*index+1]);
    end
    for (int index = 0; index < AFTER_TWO; index++) begin
      level2[index] = pick(level1[2*index], level1[2*index+1]);
    end
  end

  always_ff @(posedge clk) begin
    best_two <= level2;
  end

  // ARGMIN, LEVELS 3 AND 4
  candidate_t level3 [AFTER_TWO/2];
  candidate_t level4 [AFTER_FOUR];
  candidate_t best_four [AFTER_FOUR];

  always_comb begin
    for (int index = 0; index < AFTER_TWO/2; index++) begin
      level3[index] = pick(best_two[2*index], best_two[2*index+1]);
    end
    for (int index = 0; index < AFTER_FOUR; index++) begin
      level4[index] = pick(level3[2*index], level3[2*index+1]);
    end
  end

  always_ff @(posedge clk) begin
    best_four <= level4;
  end

  // ARGMIN, LAST LEVELS AND WINNER DECODE
  candidate_t remaining [AFTER_FOUR];
  candidate_t winner;
  logic [2:0]   winner_row_hot;
  logic [W-1:0] winner_column_hot;

  always_comb begin
    remaining = best_four;
    for (int width = AFTER_FOUR / 2; width >= 1; width = width / 2) begin
      for (int index = 0; index < width; index++) begin
        remaining[index] = pick(remaining[2*index], remaining[2*index+1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    winner <= remaining[0];
    for (int row = 0; row < 3; row++) begin
      winner_row_hot[row] <= remaining[0].row == 2'(row);
    end
    for (int column = 0; column < W; column++) begin
      winner_column_hot[column] <= remaining[0].column == 4'(column);
    end
  end

  // NEIGHBOUR SELECT
  logic [12:0] row_value [W];
  logic [12:0] left_value;
  logic [12:0] right_value;
  logic [12:0] column_value [3];
  logic        rise_right;

  always_comb begin
    for (int column = 0; column < W; column++) begin
      row_value[column] = '0;
      for (int row = 0; row < 3; row++) begin
        row_value[column] |= {13{winner_row_hot[row]}} & sad_copy[row*W + column];
      end
    end

    left_value  = '0;
    right_value = '0;
    for (int column = 1; column < W; column++) begin
      left_value |= {13{winner_column_hot[column]}} & row_value[column-1];
    end
    for (int column = 0; column < W-1; column++) begin
      right_value |= {13{winner_column_hot[column]}} & row_value[column+1];
    end

    for (int row = 0; row < 3; row++) begin
      column_value[row] = '0;
      for (int column = 0; column < W; column++) begin
        column_value[row] |= {13{winner_column_hot[column]}} & sad_copy[row*W + column];
      end
    end
  end

  // A row that stays at the winner's sum all the way to its right has no
  // horizontal structure, whatever the fit gives.
  always_comb begin
    logic right_of_winner;
    right_of_winner = 1'b0;
    rise_right = 1'b0;
    for (int column = 1; column < W; column++) begin
      right_of_winner |= winner_column_hot[column-1];
      rise_right |= right_of_winner && row_value[column] != winner.value;
    end
  end

  logic              near_edge;
  logic              near_rise;
  logic signed [3:0] near_dx;
  logic signed [1:0] near_dy;
  logic [12:0]       near_left;
  logic [12:0]       near_centre;
  logic [12:0]       near_right;
  logic [12:0]       near_top;
  logic [12:0]       near_middle;
  logic [12:0]       near_bottom;

  always_ff @(posedge clk) begin
    near_edge   <= winner_column_hot[0] || winner_column_hot[W-1];
    near_rise   <= rise_right;
    near_dx     <= 4'(winner.column) - 4'(H);
    near_dy     <= 2'(winner.row) - 2'd1;
    near_left   <= left_value;
    near_centre <= winner.value;
    near_right  <= right_value;
    near_top    <= column_value[0];
    near_middle <= column_value[1];
    near_bottom <= column_value[2];
  end

  // CURVATURE AND SLOPE
  logic signed [14:0] curvature_h;
  logic signed [14:0] slope_h;
  logic signed [14:0] reverse_h;
  logic signed [14:0] curvature_v;
  logic signed [14:0] slope_v;
  logic signed [14:0] reverse_v;

  always_comb begin
    curvature_h = 15'(near_left) + 15'(near_right) - {1'b0, near_centre, 1'b0};
    slope_h     = 15'(near_left) - 15'(near_right);
    reverse_h   = 15'(near_right) - 15'(near_left);
    curvature_v = 15'(near_top) + 15'(near_bottom) - {1'b0, near_middle, 1'b0};
    slope_v     = 15'(near_top) - 15'(near_bottom);
    reverse_v   = 15'(near_bottom) - 15'(near_top);
  end

  // Away from the edges the horizontal curvature is at least the slope
  // magnitude and never zero. The centre is the global minimum, and a left
  // neighbour with an equal sum would have won on its lower index. At an edge
  // the horizontal fit is dropped, so the division needs no zero-divisor case.
  logic              fit_edge;
  logic              fit_flat_h;
  logic              fit_flat_v;
  logic signed [3:0] fit_dx;
  logic signed [1:0] fit_dy;
  logic [13:0]       fit_den_h;
  logic [12:0]       fit_magnitude_h;
  logic              fit_negative_h;
  logic              fit_positive_v;
  logic [13:0]       fit_den_v;
  logic [12:0]       fit_magnitude_v;
  logic              fit_negative_v;

  always_ff @(posedge clk) begin
    fit_edge        <= near_edge;
    fit_flat_h      <= !near_rise;
    fit_flat_v      <= near_top == near_centre && near_bottom == near_centre;
    fit_dx          <= near_dx;
    fit_dy          <= near_dy;
    fit_den_h       <= curvature_h[13:0];
    fit_magnitude_h <= slope_h[14] ? reverse_h[12:0] : slope_h[12:0];
    fit_negative_h  <= slope_h[14];
    fit_positive_v  <= !curvature_v[14] && curvature_v != '0;
    fit_den_v       <= curvature_v[13:0];
    fit_magnitude_v <= slope_v[14] ? reverse_v[12:0] : slope_v[12:0];
    fit_negative_v  <= slope_v[14];
  end

  // DIVISION
  // Each axis forms Q = floor(16 x / den) by restoring division and rounds
  // with (Q + 1) >> 1, which equals floor((16 x + den) / (2 den)). Bit 4 takes
  // one radix-2 step, bits 3:2 and 1:0 one radix-4 step each, against den,
  // 2 den and 3 den in parallel.
  function automatic logic [15:0] radix2_step(input logic [15:0] remainder, input logic [13:0] divisor,
                                              output logic quotient_bit);
    logic [15:0] difference;
    difference   = remainder - 16'(divisor);
    quotient_bit = !difference[15];
    return quotient_bit ? {difference[14:0], 1'b0} : {remainder[14:0], 1'b0};
  endfunction

  function automatic logic [15:0] radix4_step(input logic [15:0] remainder, input logic [13:0] divisor,
                                              input logic [15:0] triple, output logic [1:0] digit);
    logic [16:0] scaled;
    logic [16:0] less_one;
    logic [16:0] less_two;
    logic [16:0] less_three;
    logic [16:0] rest;
    scaled     = {remainder, 1'b0};
    less_one   = scaled - 17'(divisor);
    less_two   = scaled - {2'b00, divisor, 1'b0};
    less_three = scaled - 17'(triple);
    if (!less_three[16]) begin
      digit = 2'd3;
      rest  = less_three;
    end else if (!less_two[16]) begin
      digit = 2'd2;
      rest  = less_two;
    end else if (!less_one[16]) begin
      digit = 2'd1;
      rest  = less_one;
    end else begin
      digit = 2'd0;
      rest  = scaled;
    end
    return {rest[14:0], 1'b0};
  endfunction

  typedef struct packed {
    logic              edge_hit;
    logic              flat_h;
    logic              flat_v;
    logic signed [3:0] dx;
    logic signed [1:0] dy;
    logic [7:0]        conf;
    logic [7:0]        conf_v;
    logic              negative_h;
    logic              positive_v;
    logic              overflow_v;
    logic              negative_v;
  } carry_t;

  carry_t      divide_carry [2];
  logic [13:0] divide_den_h [2];
  logic [13:0] divide_den_v [2];
  logic [15:0] divide_triple_h [2];
  logic [15:0] divide_triple_v [2];
  logic [15:0] divide_remainder_h [2];
  logic [15:0] divide_remainder_v [2];
  logic [2:0]  divide_quotient_h [2];
  logic [2:0]  divide_quotient_v [2];

  // Bit 4, with the vertical overflow check, the confidences and the triple
  // divisors beside it. The vertical axis is rated by its curvature, or by
  // its slope where that is larger (a vertex beyond the centre row or no
  // vertex at all), on the same scale as the horizontal curvature.
  logic [13:0] strength_v;

  assign strength_v = (fit_positive_v && fit_den_v > {1'b0, fit_magnitude_v}) ? fit_den_v : {1'b0, fit_magnitude_v};

  always_ff @(posedge clk) begin
    logic bit_h;
    logic bit_v;
    divide_carry[0].edge_hit   <= fit_edge;
    divide_carry[0].flat_h     <= fit_flat_h;
    divide_carry[0].flat_v     <= fit_flat_v;
    divide_carry[0].dx         <= fit_dx;
    divide_carry[0].dy         <= fit_dy;
    divide_carry[0].conf       <= (fit_den_h[13:10] != '0) ? 8'd255 : fit_den_h[9:2];
    divide_carry[0].conf_v     <= fit_flat_v ? 8'd0 : (strength_v[13:10] != '0) ? 8'd255 : strength_v[9:2];
    divide_carry[0].negative_h <= fit_negative_h;
    divide_carry[0].positive_v <= fit_positive_v;
    divide_carry[0].overflow_v <= {2'b00, fit_magnitude_v} >= {fit_den_v, 1'b0};
    divide_carry[0].negative_v <= fit_negative_v;
    divide_den_h[0]            <= fit_den_h;
    divide_den_v[0]            <= fit_den_v;
    divide_triple_h[0]         <= 16'(fit_den_h) + {1'b0, fit_den_h, 1'b0};
    divide_triple_v[0]         <= 16'(fit_den_v) + {1'b0, fit_den_v, 1'b0};
    divide_remainder_h[0]      <= radix2_step(16'(fit_magnitude_h), fit_den_h, bit_h);
    divide_remainder_v[0]      <= radix2_step(16'(fit_magnitude_v), fit_den_v, bit_v);
    divide_quotient_h[0]       <= {bit_h, 2'b00};
    divide_quotient_v[0]       <= {bit_v, 2'b00};
  end

  // Bits 3:2
  always_ff @(posedge clk) begin
    logic [1:0] digit_h;
    logic [1:0] digit_v;
    divide_remainder_h[1] <= radix4_step(divide_remainder_h[0], divide_den_h[0], divide_triple_h[0], digit_h);
    divide_remainder_v[1] <= radix4_step(divide_remainder_v[0], divide_den_v[0], divide_triple_v[0], digit_v);
    divide_quotient_h[1]  <= {divide_quotient_h[0][2], digit_h};
    divide_quotient_v[1]  <= {divide_quotient_v[0][2], digit_v};
    divide_carry[1]       <= divide_carry[0];
    divide_den_h[1]       <= divide_den_h[0];
    divide_den_v[1]       <= divide_den_v[0];
    divide_triple_h[1]    <= divide_triple_h[0];
    divide_triple_v[1]    <= divide_triple_v[0];
  end

  // BITS 1:0, ROUNDING AND OUTPUT
  // Both results are formed for each of the four last digits while the digit
  // itself is still being resolved, and the digit only selects among them.
  function automatic logic signed [5:0] rounded_fraction(input logic [4:0] quotient, input logic negative);
    logic [4:0] rounded;
    rounded = 5'((6'(quotient) + 6'd1) >> 1);
    return negative ? -6'(rounded) : 6'(rounded);
  endfunction

  carry_t            result_carry;
  logic [7:0]        conf_h;
  logic [1:0]        digit_h;
  logic [1:0]        digit_v;
  logic signed [8:0] dx16_option [4];
  logic signed [5:0] dy16_option [4];
  logic signed [8:0] dx16;
  logic signed [5:0] dy16;

  always_comb begin
    logic [4:0] quotient_h;
    logic [4:0] quotient_v;
    result_carry = divide_carry[1];
    void'(radix4_step(divide_remainder_h[1], divide_den_h[1], divide_triple_h[1], digit_h));
    void'(radix4_step(divide_remainder_v[1], divide_den_v[1], divide_triple_v[1], digit_v));

    for (int digit = 0; digit < 4; digit++) begin
      quotient_h = {divide_quotient_h[1], 2'(digit)};
      quotient_v = result_carry.overflow_v ? 5'd31 : {divide_quotient_v[1], 2'(digit)};
      dx16_option[digit] = 9'(result_carry.dx) <<< 4;
      if (!result_carry.edge_hit) begin
        dx16_option[digit] = dx16_option[digit] + 9'(rounded_fraction(quotient_h, result_carry.negative_h));
      end
      dy16_option[digit] = result_carry.positive_v ? rounded_fraction(quotient_v, result_carry.negative_v)
                                                   : 6'(result_carry.dy) <<< 4;
    end

    dx16 = dx16_option[digit_h];
    dy16 = dy16_option[digit_v];
    conf_h = (result_carry.edge_hit || result_carry.flat_h) ? 8'd0 : result_carry.conf;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_strobe <= 1'b0;
      meas_edge   <= 1'b0;
      meas_dx16   <= '0;
      meas_dy16   <= '0;
      meas_conf   <= '0;
      meas_conf_xy <= '0;
      meas_conf_v <= '0;
      meas_flat_h <= 1'b0;
      meas_flat_v <= 1'b0;
    end else begin
      meas_strobe <= stage_valid[6];
      if (stage_valid[6]) begin
        meas_edge <= result_carry.edge_hit;
        meas_dx16 <= dx16;
        meas_dy16 <= dy16;
        meas_conf <= conf_h;
        meas_conf_xy <= (result_carry.conf_v < conf_h) ? result_carry.conf_v : conf_h;
        meas_conf_v <= result_carry.conf_v;
        meas_flat_h <= result_carry.flat_h;
        meas_flat_v <= result_carry.flat_v;
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !stage_valid[4] || fit_edge
                  || (14'(fit_magnitude_h) <= fit_den_h && fit_den_h != '0));

endmodule
