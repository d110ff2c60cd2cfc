// Unit bench of the dewarp, the scan delay and the output stream against a model of the design plan.
module hreg_dewarp_tb;

  parameter int W = 9;
  parameter int ROWS = 48;
  localparam int H = (W - 1) / 2;
  localparam int NW = (W + 45) / 8;
  localparam int L = 44;
  localparam int HORIZON = ROWS * 700 + 2000;

  // CLOCK
  logic clk = 1'b0;

  always #5 clk = ~clk;

  // STIMULUS PER CYCLE
  typedef struct {
    bit              reset;
    bit              beat_valid;
    bit              beat_first;
    bit [8:0]        beat_index;
    bit [31:0]       beat_data;
    bit              meta_valid;
    bit [10:0]       meta_w0;
    bit [9:0]        meta_v;
    bit [2:0]        meta_slot;
    bit              state_strobe;
    bit [11:0]       state_pos_x;
    bit [11:0]       state_pos_y;
    bit [4:0]        state_flags;
    bit [7:0]        state_conf;
    bit              store_write;
    bit [2:0]        store_slot;
    bit [2:0]        store_word;
    bit [63:0]       store_rows [3];
  } drive_t;

  typedef struct {
    bit        align_valid;
    bit        align_sol;
    bit [63:0] align_data;
    bit        segment_valid;
    bit [31:0] segment_data;
  } expect_t;

  drive_t  drive [HORIZON];
  expect_t expected [HORIZON];

  // DUT SIGNALS
  logic               rst_n;
  logic               beat_valid;
  logic               beat_first;
  logic [8:0]         beat_index;
  logic [31:0]        beat_data;
  logic               seg_meta_valid;
  logic signed [10:0] seg_w0;
  logic signed [9:0]  seg_v;
  logic [2:0]         seg_slot;
  logic               state_strobe;
  logic signed [11:0] state_pos_x;
  logic signed [11:0] state_pos_y;
  logic [4:0]         state_flags;
  logic [7:0]         state_conf;
  logic [2:0]         dw_slot;
  logic [3:0]         dw_row;
  logic [23:0]        dw_col;
  logic [127:0]       dw_pix;
  logic               dewarp_valid;
  logic               dewarp_first;
  logic               dewarp_segment_start;
  logic [31:0]        dewarp_pixels;
  logic signed [11:0] segment_pos_x;
  logic signed [11:0] segment_pos_y;
  logic [4:0]         segment_flags;
  logic [2:0]         segment_conf;
  logic [31:0]        scan_pixels;
  logic               align_valid;
  logic               align_sol;
  logic [63:0]        align_data;
  logic               segment_valid;
  logic [31:0]        segment_data;

  // DUT
  hreg_dewarp #(.W(W)) u_dewarp (
    .clk                  (clk),
    .rst_n                (rst_n),
    .beat_valid           (beat_valid),
    .beat_first           (beat_first),
    .beat_index           (beat_index),
    .seg_meta_valid       (seg_meta_valid),
    .seg_w0               (seg_w0),
    .seg_v                (seg_v),
    .seg_slot             (seg_slot),
    .state_strobe         (state_strobe),
    .state_pos_x          (state_pos_x),
    .state_pos_y          (state_pos_y),
    .state_flags          (state_flags),
    .state_conf           (state_conf),
    .dw_slot              (dw_slot),
    .dw_row               (dw_row),
    .dw_col               (dw_col),
    .dw_pix               (dw_pix),
    .dewarp_valid         (dewarp_valid),
    .dewarp_first         (dewarp_first),
    .dewarp_segment_start (dewarp_segment_start),
    .dewarp_pixels        (dewarp_pixels),
    .segment_pos_x        (segment_pos_x),
    .segment_pos_y        (segment_pos_y),
    .segment_flags        (segment_flags),
    .segment_conf         (segment_conf)
  );

  hreg_scan_delay u_scan_delay (
    .clk         (clk),
    .rst_n       (rst_n),
    .beat_data   (beat_data),
    .scan_pixels (scan_pixels)
  );

  hreg_out_stream u_out_stream (
    .clk                  (clk),
    .rst_n                (rst_n),
    .dewarp_valid         (dewarp_valid),
    .dewarp_first         (dewarp_first),
    .dewarp_segment_start (dewarp_segment_start),
    .dewarp_pixels        (dewarp_pixels),
    .scan_pixels          (scan_pixels),
    .segment_pos_x        (segment_pos_x),
    .segment_pos_y        (segment_pos_y),
    .segment_flags        (segment_flags),
    .segment_conf         (segment_conf),
    .align_valid          (align_valid),
    .align_sol            (align_sol),
    .align_data           (align_data),
    .segment_valid        (segment_valid),
    .segment_data         (segment_data)
  );

  // WINDOW STORE MODEL
  // Six slots of three rows of NW words. A request in cycle t reads the slot
  // as it stands in cycle t+1 and returns the pixels in cycle t+2, so a word
  // written at edge t+1 is already seen. A column past the window returns a
  // poison byte.
  bit [63:0] store [6][3][NW];
  bit        store_write;
  bit [2:0]  store_slot;
  bit [2:0]  store_word;
  bit [63:0] store_rows [3];
  bit [2:0]  read_slot;
  bit [3:0]  read_row;
  bit [23:0] read_col;

  function automatic bit [7:0] store_pixel(int slot, int row, int column);
    if (slot > 5 || column > 8 * NW - 1) begin
      return 8'hA5;
    end
    return store[slot][row][column / 8][8 * (column % 8) +: 8];
  endfunction

  always @(posedge clk) begin
    read_slot <= dw_slot;
    read_row  <= dw_row;
    read_col  <= dw_col;
    for (int p = 0; p < 4; p++) begin
      int top;
      int column;
      top = int'(read_row[p]);
      column = int'(read_col[6*p +: 6]);
      dw_pix[32*p +: 8]      <= store_pixel(int'(read_slot), top, column);
      dw_pix[32*p + 8 +: 8]  <= store_pixel(int'(read_slot), top, column + 1);
      dw_pix[32*p + 16 +: 8] <= store_pixel(int'(read_slot), top + 1, column);
      dw_pix[32*p + 24 +: 8] <= store_pixel(int'(read_slot), top + 1, column + 1);
    end
    if (store_write) begin
      for (int r = 0; r < 3; r++) begin
        store[store_slot][r][store_word] <= store_rows[r];
      end
    end
  end

  // REFERENCE IMAGE
  function automatic bit [7:0] reference_pixel(int row, int column);
    bit [31:0] hash;
    if (row < 0 || column < 0 || column > 2047) begin
      return 8'd0;
    end
    hash = 32'(row) * 32'd2654435761 ^ 32'(column) * 32'd40503 ^ 32'h5bd1e995;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'd2246822519;
    hash = hash ^ (hash >> 13);
    return hash[7:0];
  endfunction

  function automatic bit [63:0] reference_word(int row, int word);
    bit [63:0] value;
    if (word < 0 || word > 255) begin
      return 64'd0;
    end
    for (int i = 0; i < 8; i++) begin
      value[8*i +: 8] = reference_pixel(row, 8 * word + i);
    end
    return value;
  endfunction

  // DESIGN PLAN MODEL
  int coverage_clamp_left;
  int coverage_clamp_right;
  int coverage_clamp_up;
  int coverage_clamp_down;
  int coverage_negative_x;
  int coverage_negative_y;
  int coverage_window_outside;
  int coverage_row_above_image;
  int coverage_not_resident;
  int coverage_fraction_both;

  function automatic int interpolate(int left, int middle, int right, int s, int u);
    if (u < 16) begin
      if (s == 0) begin
        return middle;
      end
      return left + (((middle - left) * (u + 16) + 16) >>> 5);
    end
    if (s == 63) begin
      return middle;
    end
    return middle + (((right - middle) * (u - 16) + 16) >>> 5);
  endfunction

  // Reference pixel of scan pixel 32 s + u from the new states of the row
  function automatic bit [7:0] model_pixel(int pos_x [64], int pos_y [64], int s, int u,
                                           int w0, int v, int k, bit resident);
    int x;
    int shift_x;
    int shift_y;
    int big_x;
    int dy;
    int column;
    int fraction_x;
    int top;
    int fraction_y;
    int p00;
    int p01;
    int p10;
    int p11;
    int r;

    x = 32 * s + u;
    shift_x = interpolate(s > 0 ? pos_x[s-1] : 0, pos_x[s], s < 63 ? pos_x[s+1] : 0, s, u);
    shift_y = interpolate(s > 0 ? pos_y[s-1] : 0, pos_y[s], s < 63 ? pos_y[s+1] : 0, s, u);
    if (shift_x < 0) coverage_negative_x++;
    if (shift_y < 0) coverage_negative_y++;

    big_x = 16 * x + shift_x;
    if (big_x < 128 * w0) begin
      big_x = 128 * w0;
      coverage_clamp_left++;
    end
    if (big_x > 128 * w0 + 16 * (8 * NW - 1) - 1) begin
      big_x = 128 * w0 + 16 * (8 * NW - 1) - 1;
      coverage_clamp_right++;
    end
    column = big_x >>> 4;
    fraction_x = big_x & 15;

    dy = shift_y - 16 * v;
    if (dy < -16) begin
      dy = -16;
      coverage_clamp_up++;
    end
    if (dy > 15) begin
      dy = 15;
      coverage_clamp_down++;
    end
    top = (dy >>> 4) + 1;
    fraction_y = dy & 15;
    if (fraction_x != 0 && fraction_y != 0) coverage_fraction_both++;

    r = k + v;
    if (!resident) begin
      coverage_not_resident++;
      return 8'd0;
    end
    if (column < 0 || column + 1 > 2047) coverage_window_outside++;
    if (r - 1 + top < 0) coverage_row_above_image++;
    p00 = int'(reference_pixel(r - 1 + top, column));
    p01 = int'(reference_pixel(r - 1 + top, column + 1));
    p10 = int'(reference_pixel(r + top, column));
    p11 = int'(reference_pixel(r + top, column + 1));
    return 8'((((16 - fraction_x) * p00 + fraction_x * p01) * (16 - fraction_y)
             + ((16 - fraction_x) * p10 + fraction_x * p11) * fraction_y + 128) >> 8);
  endfunction

  // RANDOM HELPERS
  function automatic int pick(int low, int high);
    return low + int'($urandom_range(32'(high - low)));
  endfunction

  function automatic int clip(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // ROW SCHEDULE
  // Every cycle gets random data on the buses whose qualifier is low.
  task automatic fill_idle();
    for (int t = 0; t < HORIZON; t++) begin
      drive[t].reset       = 1'b0;
      drive[t].beat_valid  = 1'b0;
      drive[t].beat_first  = 1'b0;
      drive[t].beat_index  = 9'($urandom);
      drive[t].beat_data   = $urandom;
      drive[t].meta_valid  = 1'b0;
      drive[t].meta_w0     = 11'($urandom);
      drive[t].meta_v      = 10'($urandom);
      drive[t].meta_slot   = 3'($urandom);
      drive[t].state_strobe = 1'b0;
      drive[t].state_pos_x = 12'($urandom);
      drive[t].state_pos_y = 12'($urandom);
      drive[t].state_flags = 5'($urandom);
      drive[t].state_conf  = 8'($urandom);
      drive[t].store_write = 1'b0;
      expected[t] = '{default: '0};
    end
  endtask

  task automatic plan_row(int start, int k, int style);
    int h [64];
    int v [64];
    int w0 [64];
    bit resident [64];
    int pos_x [64];
    int pos_y [64];
    bit [4:0] flags [64];
    bit [7:0] conf [64];
    bit [31:0] beats [512];
    int h_base;
    int v_base;

    // search centres
    h_base = pick(-20, 20);
    v_base = pick(-2, 4);
    if (style == 1) h_base = -128;
    if (style == 2) h_base = 128;
    if (style == 3) v_base = pick(-130, -100);
    if (style == 4) v_base = pick(100, 130);
    for (int s = 0; s < 64; s++) begin
      h[s] = clip(h_base + pick(-3, 3), -128, 128);
      v[s] = v_base + pick(-1, 1);
      w0[s] = (32 * s + h[s] - H) >>> 3;
      resident[s] = $urandom_range(19) != 0;
    end

    // new states around the centres, with outliers
    for (int s = 0; s < 64; s++) begin
      int kind;
      kind = pick(0, 99);
      pos_x[s] = 16 * h[s] + pick(-70, 70);
      pos_y[s] = 16 * v[s] + pick(-20, 20);
      if (kind >= 60 && kind < 72) pos_x[s] = 16 * h[s] + (pick(0, 1) ? 1 : -1) * pick(60, 300);
      if (kind >= 72 && kind < 84) pos_y[s] = 16 * v[s] + (pick(0, 1) ? 1 : -1) * pick(16, 120);
      if (kind >= 84 && kind < 94) begin
        pos_x[s] = pick(-2048, 2047);
        pos_y[s] = pick(-2048, 2047);
      end
      if (kind >= 94) begin
        pos_x[s] = pick(0, 1) ? 2047 : -2048;
        pos_y[s] = pick(0, 1) ? 2047 : -2048;
      end
      pos_x[s] = clip(pos_x[s], -2048, 2047);
      pos_y[s] = clip(pos_y[s], -2048, 2047);
      flags[s] = 5'($urandom);
      conf[s] = 8'($urandom);
    end

    // beats, with some zero beats
    for (int b = 0; b < 512; b++) begin
      beats[b] = $urandom_range(15) == 0 ? 32'd0 : $urandom;
      drive[start + b].beat_valid = 1'b1;
      drive[start + b].beat_first = b == 0;
      drive[start + b].beat_index = 9'(b);
      drive[start + b].beat_data  = beats[b];
    end

    for (int s = 0; s < 64; s++) begin
      // meta
      drive[start + 8 * s + 1].meta_valid = 1'b1;
      drive[start + 8 * s + 1].meta_w0    = 11'(w0[s]);
      drive[start + 8 * s + 1].meta_v     = 10'(v[s]);
      drive[start + 8 * s + 1].meta_slot  = 3'(s % 6);

      // window words, captured by the store at edge 8s+5+i
      for (int i = 0; i < NW; i++) begin
        drive_t slot_write;
        slot_write = drive[start + 8 * s + 4 + i];
        slot_write.store_write = 1'b1;
        slot_write.store_slot  = 3'(s % 6);
        slot_write.store_word  = 3'(i);
        for (int r = 0; r < 3; r++) begin
          slot_write.store_rows[r] = resident[s] ? reference_word(k + v[s] - 1 + r, w0[s] + i) : 64'd0;
        end
        drive[start + 8 * s + 4 + i] = slot_write;
      end

      // new state
      for (int t = 33; t <= 40; t++) begin
        drive[start + 8 * s + t].state_strobe = t == 33;
        drive[start + 8 * s + t].state_pos_x  = 12'(pos_x[s]);
        drive[start + 8 * s + t].state_pos_y  = 12'(pos_y[s]);
        drive[start + 8 * s + t].state_flags  = flags[s];
        drive[start + 8 * s + t].state_conf   = conf[s];
      end
    end

    // expected words
    for (int b = 0; b < 512; b++) begin
      int s;
      bit [31:0] reference;
      s = b / 8;
      for (int p = 0; p < 4; p++) begin
        reference[8*p +: 8] = model_pixel(pos_x, pos_y, s, 4 * (b % 8) + p, w0[s], v[s], k, resident[s]);
      end
      expected[start + b + L - 1].align_valid = 1'b1;
      expected[start + b + L - 1].align_sol   = b == 0;
      expected[start + b + L - 1].align_data  = {reference, beats[b]};
      if (b % 8 == 0) begin
        expected[start + b + L - 1].segment_valid = 1'b1;
        expected[start + b + L - 1].segment_data  = {conf[s][7:5], flags[s], 12'(pos_y[s]), 12'(pos_x[s])};
      end
    end
  endtask

  // A core reset in cycle start cancels everything planned from there on.
  task automatic plan_reset(int start, int length);
    for (int t = start; t < HORIZON; t++) begin
      drive[t].beat_valid   = 1'b0;
      drive[t].beat_first   = 1'b0;
      drive[t].meta_valid   = 1'b0;
      drive[t].state_strobe = 1'b0;
      drive[t].store_write  = 1'b0;
      expected[t] = '{default: '0};
    end
    for (int t = start; t < start + length; t++) begin
      drive[t].reset = 1'b1;
    end
  endtask

  // RUN
  int cycle;
  int checks;
  int failures;
  int last_cycle;

  task automatic apply(int t);
    rst_n          = !drive[t].reset;
    beat_valid     = drive[t].beat_valid;
    beat_first     = drive[t].beat_first;
    beat_index     = drive[t].beat_index;
    beat_data      = drive[t].beat_data;
    seg_meta_valid = drive[t].meta_valid;
    seg_w0         = drive[t].meta_w0;
    seg_v          = drive[t].meta_v;
    seg_slot       = drive[t].meta_slot;
    state_strobe   = drive[t].state_strobe;
    state_pos_x    = drive[t].state_pos_x;
    state_pos_y    = drive[t].state_pos_y;
    state_flags    = drive[t].state_flags;
    state_conf     = drive[t].state_conf;
    store_write    = drive[t].store_write;
    store_slot     = drive[t].store_slot;
    store_word     = drive[t].store_word;
    store_rows     = drive[t].store_rows;
  endtask

  task automatic check(int t);
    expect_t want;
    want = expected[t];
    checks++;
    if (align_valid !== want.align_valid || align_sol !== want.align_sol || align_data !== want.align_data
        || segment_valid !== want.segment_valid || segment_data !== want.segment_data) begin
      failures++;
      if (failures <= 10) begin
        $display("cycle %0d: align %b %b %h segment %b %h, expected align %b %b %h segment %b %h", t,
                 align_valid, align_sol, align_data, segment_valid, segment_data,
                 want.align_valid, want.align_sol, want.align_data, want.segment_valid, want.segment_data);
      end
    end
  endtask

  initial begin
    int start;
    int row;
    int gaps [6];

    fill_idle();
    gaps = '{32, 33, 39, 40, 95, 300};

    // rows with the shortest and longer line gaps, a mid-row reset in row 20
    start = 20;
    row = 0;
    for (int n = 0; n < ROWS; n++) begin
      int style;
      style = n < 6 ? n % 5 : pick(0, 9);
      if (n == 0) style = 0;
      plan_row(start, row, style > 4 ? 0 : style);
      row = row + 1;
      if (n == 20) begin
        plan_reset(start + 300, 4);
        start = start + 300 + 4 + 50;
      end else begin
        start = start + 512 + gaps[n % 6];
      end
    end
    last_cycle = start + 600;
    if (last_cycle > HORIZON) $fatal(1, "schedule runs past the horizon");

    // first cycles in reset
    for (int t = 0; t < 4; t++) drive[t].reset = 1'b1;

    // inputs change 1 ns after the edge that starts their cycle, as from a register
    rst_n = 1'b0;
    for (cycle = 0; cycle < last_cycle; cycle++) begin
      @(posedge clk);
      #1;
      apply(cycle);
      #1;
      check(cycle);
    end

    $display("coverage: clamp left %0d right %0d up %0d down %0d, negative x %0d y %0d, outside image %0d, above image %0d, not resident %0d, two fractions %0d",
             coverage_clamp_left, coverage_clamp_right, coverage_clamp_up, coverage_clamp_down,
             coverage_negative_x, coverage_negative_y, coverage_window_outside, coverage_row_above_image,
             coverage_not_resident, coverage_fraction_both);
    if (coverage_clamp_left == 0 || coverage_clamp_right == 0 || coverage_clamp_up == 0 || coverage_clamp_down == 0
        || coverage_negative_x == 0 || coverage_negative_y == 0 || coverage_window_outside == 0
        || coverage_row_above_image == 0 || coverage_not_resident == 0 || coverage_fraction_both == 0) begin
      failures++;
      $display("a coverage case was not reached");
    end
    $display("W=%0d: %0d cycles checked", W, checks);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
