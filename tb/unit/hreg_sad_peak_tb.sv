// Unit testbench for the SAD array and the peak fit against a model of the measurement rules.
module hreg_sad_peak_tb;

  parameter int W = 9;
  parameter int ROWS = 64;

  localparam int H = (W - 1) / 2;
  localparam int NW = (W + 45) / 8;
  localparam int COUNT = 3 * W;
  localparam int SEGMENTS = 64 * ROWS;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.7035 clk = !clk;

  // DEVICE UNDER TEST
  logic              test_mode = 1'b0;
  logic [31:0]       beat_data = '0;
  logic              win_valid = 1'b0;
  logic              win_first = 1'b0;
  logic [2:0]        win_index = '0;
  logic [63:0]       win_row0 = '0;
  logic [63:0]       win_row1 = '0;
  logic [63:0]       win_row2 = '0;
  logic [2:0]        win_align = '0;
  logic              sad_valid;
  logic [39*W-1:0]   sad_values;
  logic              meas_strobe;
  logic              meas_edge;
  logic signed [8:0] meas_dx16;
  logic signed [5:0] meas_dy16;
  logic [7:0]        meas_conf;
  logic              meas_flat_h;
  logic              meas_flat_v;

  hreg_sad_array #(.W(W)) u_sad_array (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .beat_data  (beat_data),
    .win_valid  (win_valid),
    .win_first  (win_first),
    .win_index  (win_index),
    .win_row0   (win_row0),
    .win_row1   (win_row1),
    .win_row2   (win_row2),
    .win_align  (win_align),
    .sad_valid  (sad_valid),
    .sad_values (sad_values)
  );

  hreg_peak_fit #(.W(W)) u_peak_fit (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .sad_valid   (sad_valid),
    .sad_values  (sad_values),
    .meas_strobe (meas_strobe),
    .meas_edge   (meas_edge),
    .meas_dx16   (meas_dx16),
    .meas_dy16   (meas_dy16),
    .meas_conf   (meas_conf),
    .meas_flat_h (meas_flat_h),
    .meas_flat_v (meas_flat_v)
  );

  // STIMULUS STORE
  byte unsigned scan_pixel [SEGMENTS][32];
  byte unsigned window_pixel [SEGMENTS][3][64];
  int           alignment [SEGMENTS];
  int           row_start [ROWS];

  // EXPECTED RESULTS
  int expected_sad [SEGMENTS][COUNT];
  bit expected_edge [SEGMENTS];
  int expected_dx16 [SEGMENTS];
  int expected_dy16 [SEGMENTS];
  int expected_conf [SEGMENTS];
  bit expected_flat_h [SEGMENTS];
  bit expected_flat_v [SEGMENTS];

  // COVERAGE
  int cover_tie;
  int cover_edge_left;
  int cover_edge_right;
  int cover_row [3];
  int cover_den_v_zero;
  int cover_den_v_negative;
  int cover_fy_clamped;
  int cover_fy_overflow;
  int cover_fy_inside;
  int cover_fx_negative;
  int cover_fx_positive;
  int cover_fx_full;
  int cover_conf_full;
  int cover_conf_partial;
  int cover_flat_h;
  int cover_flat_v;
  int cover_flat_both;
  int cover_alignment [8];

  // MEASUREMENT MODEL
  function automatic int sign_of(input int value);
    return (value > 0) ? 1 : (value < 0) ? -1 : 0;
  endfunction

  function automatic int magnitude_of(input int value);
    return (value < 0) ? -value : value;
  endfunction

  task automatic model_segment(input int segment);
    int sad [3][W];
    int best;
    int win_row;
    int win_column;
    int wy;
    int wx;
    int ties;
    int a_h, b_h, c_h, den_h, fx;
    int a_v, b_v, c_v, den_v, fy, quotient_v;

    for (int dy = 0; dy < 3; dy++) begin
      for (int column = 0; column < W; column++) begin
        sad[dy][column] = 0;
        for (int u = 0; u < 32; u++) begin
          sad[dy][column] += magnitude_of(int'(scan_pixel[segment][u])
                                          - int'(window_pixel[segment][dy][alignment[segment] + u + column]));
        end
        expected_sad[segment][dy*W + column] = sad[dy][column];
      end
    end

    // Argmin, lowest candidate index on equal sums
    best = sad[0][0];
    win_row = 0;
    win_column = 0;
    for (int dy = 0; dy < 3; dy++) begin
      for (int column = 0; column < W; column++) begin
        if (sad[dy][column] < best) begin
          best = sad[dy][column];
          win_row = dy;
          win_column = column;
        end
      end
    end
    ties = 0;
    for (int dy = 0; dy < 3; dy++) begin
      for (int column = 0; column < W; column++) begin
        ties += (sad[dy][column] == best) ? 1 : 0;
      end
    end
    wy = win_row - 1;
    wx = win_column - H;

    // Horizontal fit on the winner's row
    expected_edge[segment] = (wx == -H) || (wx == H);
    fx = 0;
    den_h = 0;
    if (!expected_edge[segment]) begin
      a_h = sad[win_row][win_column-1];
      b_h = sad[win_row][win_column];
      c_h = sad[win_row][win_column+1];
      den_h = a_h + c_h - 2 * b_h;
      if (den_h != 0) begin
        fx = sign_of(a_h - c_h) * ((16 * magnitude_of(a_h - c_h) + den_h) / (2 * den_h));
      end
    end

    // Vertical fit through all three rows at the winner's column
    a_v = sad[0][win_column];
    b_v = sad[1][win_column];
    c_v = sad[2][win_column];
    den_v = a_v + c_v - 2 * b_v;
    quotient_v = 0;
    if (den_v <= 0) begin
      fy = 16 * wy;
    end else begin
      quotient_v = (16 * magnitude_of(a_v - c_v) + den_v) / (2 * den_v);
      fy = sign_of(a_v - c_v) * ((quotient_v < 16) ? quotient_v : 16);
    end

    // An axis without structure: the row stays at the best sum right of the
    // winner, or the top and bottom rows both reach it
    expected_flat_h[segment] = 1'b1;
    for (int column = win_column + 1; column < W; column++) begin
      if (sad[win_row][column] != best) expected_flat_h[segment] = 1'b0;
    end
    expected_flat_v[segment] = a_v == best && c_v == best;

    expected_dx16[segment] = 16 * wx + fx;
    expected_dy16[segment] = fy;
    expected_conf[segment] = (expected_edge[segment] || expected_flat_h[segment]) ? 0
                           : ((den_h >> 2) > 255 ? 255 : (den_h >> 2));

    cover_tie            += (ties > 1) ? 1 : 0;
    cover_edge_left      += (wx == -H) ? 1 : 0;
    cover_edge_right     += (wx == H) ? 1 : 0;
    cover_row[win_row]   += 1;
    cover_den_v_zero     += (den_v == 0) ? 1 : 0;
    cover_den_v_negative += (den_v < 0) ? 1 : 0;
    cover_fy_clamped     += (den_v > 0 && quotient_v > 16) ? 1 : 0;
    cover_fy_inside      += (den_v > 0 && quotient_v > 0 && quotient_v < 16) ? 1 : 0;
    cover_fy_overflow    += (den_v > 0 && magnitude_of(a_v - c_v) >= 2 * den_v) ? 1 : 0;
    cover_fx_negative    += (fx < 0) ? 1 : 0;
    cover_fx_positive    += (fx > 0) ? 1 : 0;
    cover_fx_full        += (fx == 8 || fx == -8) ? 1 : 0;
    cover_conf_full      += (expected_conf[segment] == 255) ? 1 : 0;
    cover_conf_partial   += (expected_conf[segment] > 0 && expected_conf[segment] < 255) ? 1 : 0;
    cover_flat_h         += (!expected_edge[segment] && expected_flat_h[segment]) ? 1 : 0;
    cover_flat_v         += (!expected_edge[segment] && expected_flat_v[segment]) ? 1 : 0;
    cover_flat_both      += (!expected_edge[segment] && expected_flat_h[segment] && expected_flat_v[segment]) ? 1 : 0;
    cover_alignment[alignment[segment]] += 1;
  endtask

  // SEGMENT GENERATORS
  function automatic byte unsigned clip_pixel(input real value);
    if (value < 0.0) return 8'd0;
    if (value > 255.0) return 8'd255;
    return 8'($rtoi(value + 0.5));
  endfunction

  // Smooth texture shifted by a random sub-pixel amount, so that the winner
  // lands anywhere in the window, including its edges and outer rows.
  task automatic make_textured(input int segment);
    real amplitude [3];
    real frequency [3];
    real phase [3];
    real tilt [3];
    real shift_x;
    real shift_y;
    real value;
    int  noise;
    shift_x = ($urandom_range(0, 2000) / 1000.0 - 1.0) * (H + 1.5);
    shift_y = ($urandom_range(0, 2000) / 1000.0 - 1.0) * 1.6;
    noise = $urandom_range(0, 6);
    for (int k = 0; k < 3; k++) begin
      amplitude[k] = $urandom_range(5, 40);
      frequency[k] = $urandom_range(50, 900) / 1000.0;
      phase[k]     = $urandom_range(0, 6283) / 1000.0;
      tilt[k]      = $urandom_range(0, 3000) / 1000.0 - 1.5;
    end
    for (int u = 0; u < 32; u++) begin
      value = 128.0;
      for (int k = 0; k < 3; k++) value += amplitude[k] * $sin(frequency[k] * u + phase[k]);
      scan_pixel[segment][u] = clip_pixel(value + $urandom_range(0, noise));
    end
    for (int row = 0; row < 3; row++) begin
      for (int pixel = 0; pixel < 8 * NW; pixel++) begin
        real x;
        real y;
        x = pixel - alignment[segment] - H - shift_x;
        y = (row - 1) - shift_y;
        value = 128.0;
        for (int k = 0; k < 3; k++) value += amplitude[k] * $sin(frequency[k] * x + phase[k] + tilt[k] * y);
        window_pixel[segment][row][pixel] = clip_pixel(value + $urandom_range(0, noise));
      end
    end
  endtask

  // Pixels from a narrow range, which gives equal sums and flat surfaces
  task automatic make_narrow(input int segment);
    int base;
    int spread;
    base = $urandom_range(0, 250);
    spread = $urandom_range(0, 2);
    for (int u = 0; u < 32; u++) scan_pixel[segment][u] = 8'(base + $urandom_range(0, spread));
    for (int row = 0; row < 3; row++) begin
      for (int pixel = 0; pixel < 8 * NW; pixel++) begin
        window_pixel[segment][row][pixel] = 8'(base + $urandom_range(0, spread));
      end
    end
  endtask

  // Rows that repeat each other, so the vertical curvature is zero or negative
  task automatic make_repeated(input int segment);
    int source;
    for (int u = 0; u < 32; u++) scan_pixel[segment][u] = 8'($urandom);
    for (int pixel = 0; pixel < 8 * NW; pixel++) window_pixel[segment][1][pixel] = 8'($urandom);
    for (int row = 0; row < 3; row += 2) begin
      source = $urandom_range(0, 2);
      for (int pixel = 0; pixel < 8 * NW; pixel++) begin
        window_pixel[segment][row][pixel] = (source == 0) ? window_pixel[segment][1][pixel] : 8'($urandom);
      end
    end
  endtask

  // A window written as zeros, as for a segment that is not resident
  task automatic make_zero_window(input int segment);
    for (int u = 0; u < 32; u++) scan_pixel[segment][u] = 8'($urandom);
    for (int row = 0; row < 3; row++) begin
      for (int pixel = 0; pixel < 64; pixel++) window_pixel[segment][row][pixel] = 8'd0;
    end
  endtask

  // Extreme pixel values, which reach the largest sums
  task automatic make_extreme(input int segment);
    for (int u = 0; u < 32; u++) scan_pixel[segment][u] = ($urandom_range(0, 1) == 1) ? 8'd255 : 8'd0;
    for (int row = 0; row < 3; row++) begin
      for (int pixel = 0; pixel < 64; pixel++) begin
        window_pixel[segment][row][pixel] = ($urandom_range(0, 1) == 1) ? 8'd255 : 8'd0;
      end
    end
  endtask

  // Outer rows far apart with a middle row just below their mean, which
  // gives a vertical curvature of a few units against a slope of thousands
  task automatic make_steep(input int segment);
    int high;
    int target;
    int level;
    int rest;
    int top;
    high = $urandom_range(100, 255);
    target = 16 * high - $urandom_range(1, 3);
    level = target / 32;
    rest = target - 32 * level;
    top = 2 * $urandom_range(0, 1);
    for (int u = 0; u < 32; u++) scan_pixel[segment][u] = 8'd0;
    for (int pixel = 0; pixel < 64; pixel++) begin
      window_pixel[segment][top][pixel] = 8'(high);
      window_pixel[segment][2 - top][pixel] = 8'd0;
      window_pixel[segment][1][pixel] = 8'(level);
    end
    for (int u = 0; u < rest; u++) window_pixel[segment][1][alignment[segment] + u] = 8'(level + 1);
  endtask

  // A flat margin at the image's left edge, with zero words left of it, and
  // rows that repeat each other, as on lines running down the web
  task automatic make_margin(input int segment);
    int level;
    int edge_pixel;
    level = $urandom_range(20, 255);
    edge_pixel = alignment[segment] + $urandom_range(1, W - 2);
    for (int u = 0; u < 32; u++) scan_pixel[segment][u] = 8'(level);
    for (int pixel = 0; pixel < 64; pixel++) begin
      window_pixel[segment][1][pixel] = (pixel < edge_pixel) ? 8'd0 : 8'(level);
    end
    if ($urandom_range(0, 1) == 1) begin
      for (int pixel = edge_pixel; pixel < 64; pixel++) window_pixel[segment][1][pixel] = 8'($urandom);
      for (int u = 0; u < 32; u++) scan_pixel[segment][u] = window_pixel[segment][1][edge_pixel + u];
    end
    for (int row = 0; row < 3; row += 2) begin
      for (int pixel = 0; pixel < 64; pixel++) window_pixel[segment][row][pixel] = window_pixel[segment][1][pixel];
    end
  endtask

  task automatic make_random(input int segment);
    for (int u = 0; u < 32; u++) scan_pixel[segment][u] = 8'($urandom);
    for (int row = 0; row < 3; row++) begin
      for (int pixel = 0; pixel < 64; pixel++) window_pixel[segment][row][pixel] = 8'($urandom);
    end
  endtask

  // DRIVERS
  // Inputs change right after a clock edge, as they would from the registers
  // of the camera input and the window fetch.
  int cycle = 0;
  int checked = 0;
  int failed = 0;
  int sad_checked = 0;
  int next_sad = 0;
  int next_meas = 0;

  function automatic int row_of(input int at_cycle);
    for (int row = ROWS - 1; row >= 0; row--) begin
      if (at_cycle >= row_start[row]) return row;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    int row;
    int offset;
    int segment;
    int word;
    logic [63:0] word_value [3];
    cycle <= cycle + 1;

    row = row_of(cycle + 1);
    offset = (row >= 0) ? cycle + 1 - row_start[row] : -1;

    beat_data <= '0;
    if (offset >= 0 && offset < 512) begin
      segment = 64 * row + offset / 8;
      for (int pixel = 0; pixel < 4; pixel++) begin
        beat_data[8*pixel +: 8] <= scan_pixel[segment][4 * (offset % 8) + pixel];
      end
    end

    win_valid <= 1'b0;
    win_first <= 1'b0;
    win_index <= 3'($urandom);
    win_align <= 3'($urandom);
    win_row0 <= {$urandom, $urandom};
    win_row1 <= {$urandom, $urandom};
    win_row2 <= {$urandom, $urandom};
    if (offset >= 4 && offset < 512 + 4 + 8) begin
      segment = (offset - 4) / 8;
      word = (offset - 4) % 8;
      if (segment < 64 && word < NW) begin
        segment = 64 * row + segment;
        for (int line = 0; line < 3; line++) begin
          for (int pixel = 0; pixel < 8; pixel++) begin
            word_value[line][8*pixel +: 8] = window_pixel[segment][line][8 * word + pixel];
          end
        end
        win_valid <= 1'b1;
        win_first <= word == 0;
        win_index <= 3'(word);
        win_align <= (word == 0) ? 3'(alignment[segment]) : 3'($urandom);
        win_row0 <= word_value[0];
        win_row1 <= word_value[1];
        win_row2 <= word_value[2];
      end
    end
  end

  // CHECKERS
  // Every output is compared at the cycle the unit contract gives for it:
  // sums at 8s+17, the measurement at 8s+25 and held through 8s+32.
  logic              held_edge;
  logic signed [8:0] held_dx16;
  logic signed [5:0] held_dy16;
  logic [7:0]        held_conf;
  logic              held_flat_h;
  logic              held_flat_v;

  always @(posedge clk) begin
    check_outputs();
  end

  task automatic check_outputs();
    int row;
    int offset;
    int segment;
    bit due_sad;
    bit due_meas;
    if (!rst_n) return;
    row = row_of(cycle);
    offset = (row >= 0) ? cycle - row_start[row] : -1;
    due_sad  = offset >= 17 && (offset - 17) % 8 == 0 && (offset - 17) / 8 < 64;
    due_meas = offset >= 25 && (offset - 25) % 8 == 0 && (offset - 25) / 8 < 64;

    if (sad_valid !== due_sad) begin
      $display("ERROR cycle %0d: sad_valid %b, expected %b", cycle, sad_valid, due_sad);
      failed++;
    end
    if (due_sad) begin
      segment = 64 * row + (offset - 17) / 8;
      for (int candidate = 0; candidate < COUNT; candidate++) begin
        if (int'(sad_values[13*candidate +: 13]) != expected_sad[segment][candidate]) begin
          $display("ERROR segment %0d: SAD of candidate %0d is %0d, expected %0d", segment, candidate,
                   sad_values[13*candidate +: 13], expected_sad[segment][candidate]);
          failed++;
        end
      end
      sad_checked++;
    end

    if (meas_strobe !== due_meas) begin
      $display("ERROR cycle %0d: meas_strobe %b, expected %b", cycle, meas_strobe, due_meas);
      failed++;
    end
    if (due_meas) begin
      segment = 64 * row + (offset - 25) / 8;
      if (meas_edge !== expected_edge[segment] || int'(meas_dx16) != expected_dx16[segment]
          || int'(meas_dy16) != expected_dy16[segment] || int'(meas_conf) != expected_conf[segment]
          || meas_flat_h !== expected_flat_h[segment] || meas_flat_v !== expected_flat_v[segment]) begin
        $display("ERROR segment %0d: edge %b dx16 %0d dy16 %0d conf %0d flat %b%b, expected %b %0d %0d %0d %b%b",
                 segment, meas_edge, meas_dx16, meas_dy16, meas_conf, meas_flat_h, meas_flat_v,
                 expected_edge[segment], expected_dx16[segment], expected_dy16[segment], expected_conf[segment],
                 expected_flat_h[segment], expected_flat_v[segment]);
        failed++;
      end
      checked++;
    end else if (held_edge !== meas_edge || held_dx16 !== meas_dx16 || held_dy16 !== meas_dy16
                 || held_conf !== meas_conf || held_flat_h !== meas_flat_h || held_flat_v !== meas_flat_v) begin
      $display("ERROR cycle %0d: measurement changed without a strobe", cycle);
      failed++;
    end
    held_edge = meas_edge;
    held_dx16 = meas_dx16;
    held_dy16 = meas_dy16;
    held_conf = meas_conf;
    held_flat_h = meas_flat_h;
    held_flat_v = meas_flat_v;
  endtask

  // SEQUENCE
  initial begin
    int mode;
    int start;

    if (!$value$plusargs("seed=%d", start)) start = 1;
    void'($urandom(start));

    for (int segment = 0; segment < SEGMENTS; segment++) begin
      alignment[segment] = $urandom_range(0, 7);
      mode = $urandom_range(0, 99);
      if (mode < 45)      make_textured(segment);
      else if (mode < 60) make_narrow(segment);
      else if (mode < 70) make_repeated(segment);
      else if (mode < 75) make_zero_window(segment);
      else if (mode < 80) make_extreme(segment);
      else if (mode < 83) make_steep(segment);
      else if (mode < 90) make_margin(segment);
      else                make_random(segment);
      model_segment(segment);
    end

    // Rows at the shortest line gap and at longer ones
    start = 40;
    for (int row = 0; row < ROWS; row++) begin
      row_start[row] = start;
      start += 512 + ((row % 3 == 0) ? 32 : $urandom_range(33, 200));
    end

    repeat (6) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    wait (cycle > start + 64);

    $display("segments %0d, sums checked %0d, measurements checked %0d", SEGMENTS, sad_checked, checked);
    $display("coverage: ties %0d, left edge %0d, right edge %0d, rows %0d/%0d/%0d", cover_tie, cover_edge_left,
             cover_edge_right, cover_row[0], cover_row[1], cover_row[2]);
    $display("coverage: vertical den zero %0d, negative %0d, clamped %0d, inside %0d, slope over twice den %0d",
             cover_den_v_zero, cover_den_v_negative, cover_fy_clamped, cover_fy_inside, cover_fy_overflow);
    $display("coverage: fx negative %0d, positive %0d, full %0d, conf 255 %0d, conf partial %0d",
             cover_fx_negative, cover_fx_positive, cover_fx_full, cover_conf_full, cover_conf_partial);
    $display("coverage: no horizontal measurement %0d, no vertical %0d, neither %0d", cover_flat_h, cover_flat_v,
             cover_flat_both);

    if (checked != SEGMENTS || sad_checked != SEGMENTS) begin
      $display("ERROR: %0d of %0d segments measured", checked, SEGMENTS);
      failed++;
    end
    if (cover_tie == 0 || cover_edge_left == 0 || cover_edge_right == 0 || cover_row[0] == 0 || cover_row[2] == 0
        || cover_den_v_zero == 0 || cover_den_v_negative == 0 || cover_fy_clamped == 0 || cover_fy_inside == 0
        || cover_fy_overflow == 0
        || cover_fx_negative == 0 || cover_fx_positive == 0 || cover_conf_full == 0 || cover_conf_partial == 0
        || cover_flat_h == 0 || cover_flat_v == 0 || cover_flat_both == 0) begin
      $display("ERROR: a coverage bin is empty");
      failed++;
    end
    for (int value = 0; value < 8; value++) begin
      if (cover_alignment[value] == 0) begin
        $display("ERROR: alignment %0d never driven", value);
        failed++;
      end
    end

    $display("%0d passed, %0d failed", (failed == 0) ? checked : 0, failed);
    if (failed != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
