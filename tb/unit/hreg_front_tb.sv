// Unit testbench of the camera input, reference fill, window fetch, bank array and window store.
`timescale 1ns / 1ps

module hreg_front_tb;

  parameter int W = 9;
  localparam int H = (W - 1) / 2;
  localparam int NW = (W + 45) / 8;
  localparam int ROWS_PER_RUN = 64;
  localparam int NEVER = 32'h3fffffff;

  // CLOCK, RESET AND CYCLE COUNT
  // During cycle t the count reads t, and edge t starts cycle t.
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cyc = 0;

  always #5 clk = ~clk;

  always @(posedge clk)
    cyc <= cyc + 1;

  // DEVICE SIGNALS
  logic               cam_valid = 1'b0;
  logic               cam_sol = 1'b0;
  logic               cam_sof = 1'b0;
  logic [31:0]        cam_data = '0;
  logic               run_start_request = 1'b0;

  logic               beat_valid;
  logic               beat_first;
  logic [8:0]         beat_index;
  logic [31:0]        beat_data;
  logic               row_first;
  logic [15:0]        row_index;
  logic               run_start;
  logic               run_active;
  logic               run_pending;
  logic               wait_cam_sof;
  logic               count_rows_dropped;
  logic               count_cam_framing;
  logic [15:0]        row_count;

  logic               ref_valid = 1'b0;
  logic               ref_sol = 1'b0;
  logic               ref_sof = 1'b0;
  logic [63:0]        ref_data = '0;
  logic               ref_ready;
  logic               retire_valid = 1'b0;
  logic [15:0]        retire_row = '0;

  logic               fill_write;
  logic [2:0]         fill_bank;
  logic [7:0]         fill_address;
  logic [63:0]        fill_data;
  logic [15:0]        stripe_base;
  logic [15:0]        stripe_rows;
  logic               count_ref_framing;
  logic               wait_ref_sof;
  logic [15:0]        ref_row_count;

  logic signed [9:0]  pred_h;
  logic signed [9:0]  pred_v;
  logic [7:0]         read_enable;
  logic [7:0]         read_address;
  logic [1:0]         read_residue;
  logic               seg_meta_valid;
  logic               seg_resident;
  logic signed [10:0] seg_w0;
  logic signed [9:0]  seg_v;
  logic [2:0]         seg_slot;
  logic               count_not_resident;
  logic               win_valid;
  logic               win_first;
  logic [2:0]         win_index;
  logic [2:0]         win_align;
  logic [2:0]         win_slot;
  logic [63:0]        win_row0;
  logic [63:0]        win_row1;
  logic [63:0]        win_row2;

  logic [2:0]         dw_slot = '0;
  logic [3:0]         dw_row = '0;
  logic [23:0]        dw_col = '0;
  logic [127:0]       dw_pix;

  // DEVICES
  hreg_cam_in u_cam_in (
    .clk                (clk),
    .rst_n              (rst_n),
    .cam_valid          (cam_valid),
    .cam_sol            (cam_sol),
    .cam_sof            (cam_sof),
    .cam_data           (cam_data),
    .run_start_request  (run_start_request),
    .beat_valid         (beat_valid),
    .beat_first         (beat_first),
    .beat_index         (beat_index),
    .beat_data          (beat_data),
    .row_first          (row_first),
    .row_index          (row_index),
    .run_start          (run_start),
    .run_active         (run_active),
    .run_pending        (run_pending),
    .wait_cam_sof       (wait_cam_sof),
    .count_rows_dropped (count_rows_dropped),
    .count_cam_framing  (count_cam_framing),
    .row_count          (row_count)
  );

  hreg_ref_fill u_ref_fill (
    .clk               (clk),
    .rst_n             (rst_n),
    .ref_valid         (ref_valid),
    .ref_sol           (ref_sol),
    .ref_sof           (ref_sof),
    .ref_data          (ref_data),
    .ref_ready         (ref_ready),
    .run_start         (run_start),
    .retire_valid      (retire_valid),
    .retire_row        (retire_row),
    .fill_write        (fill_write),
    .fill_bank         (fill_bank),
    .fill_address      (fill_address),
    .fill_data         (fill_data),
    .stripe_base       (stripe_base),
    .stripe_rows       (stripe_rows),
    .count_ref_framing (count_ref_framing),
    .wait_ref_sof      (wait_ref_sof),
    .ref_row_count     (ref_row_count)
  );

  hreg_window_fetch #(.W(W)) u_window_fetch (
    .clk                (clk),
    .rst_n              (rst_n),
    .beat_valid         (beat_valid),
    .beat_index         (beat_index),
    .run_start          (run_start),
    .pred_h             (pred_h),
    .pred_v             (pred_v),
    .stripe_base        (stripe_base),
    .stripe_rows        (stripe_rows),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_residue       (read_residue),
    .seg_meta_valid     (seg_meta_valid),
    .seg_resident       (seg_resident),
    .seg_w0             (seg_w0),
    .seg_v              (seg_v),
    .seg_slot           (seg_slot),
    .count_not_resident (count_not_resident),
    .win_valid          (win_valid),
    .win_first          (win_first),
    .win_index          (win_index),
    .win_align          (win_align),
    .win_slot           (win_slot)
  );

  hreg_bank_array u_bank_array (
    .clk          (clk),
    .rst_n        (rst_n),
    .fill_write   (fill_write),
    .fill_bank    (fill_bank),
    .fill_address (fill_address),
    .fill_data    (fill_data),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_residue (read_residue),
    .win_row0     (win_row0),
    .win_row1     (win_row1),
    .win_row2     (win_row2)
  );

  hreg_window_store #(.W(W)) u_window_store (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .win_valid (win_valid),
    .win_slot  (win_slot),
    .win_row0  (win_row0),
    .win_row1  (win_row1),
    .win_row2  (win_row2),
    .dw_slot   (dw_slot),
    .dw_row    (dw_row),
    .dw_col    (dw_col),
    .dw_pix    (dw_pix)
  );

  // RESULT BOOKKEEPING
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 25)
        $display("FAIL cycle %0d: %s", cyc, message);
    end
  endfunction

  // PREDICTIONS
  // The tracker is stood in for by tables per run, row and segment. Rows
  // marked as outliers do not hold back the retirement, as for segments
  // without a confident state.
  logic signed [9:0] table_h [3][ROWS_PER_RUN][64];
  logic signed [9:0] table_v [3][ROWS_PER_RUN][64];
  bit                table_outlier [3][ROWS_PER_RUN][64];
  int                model_run = 0;

  assign pred_h = table_h[model_run % 3][row_index % ROWS_PER_RUN][beat_index[8:3]];
  assign pred_v = table_v[model_run % 3][row_index % ROWS_PER_RUN][beat_index[8:3]];

  function automatic int floor_div(int value, int divisor);
    return (value >= 0) ? value / divisor : -((-value + divisor - 1) / divisor);
  endfunction

  task automatic fill_tables();
    for (int run = 0; run < 3; run++) begin
      for (int k = 0; k < ROWS_PER_RUN; k++) begin
        for (int s = 0; s < 64; s++) begin
          int v;
          int h;
          int pick;
          bit outlier;
          h = int'($urandom_range(0, 240)) - 120;
          pick = int'($urandom_range(0, 99));
          if (pick < 4)
            h = 511;
          else if (pick < 8)
            h = -512;
          else if (pick < 12)
            h = int'($urandom_range(0, 7)) - 4;
          v = floor_div(k * 2, 5) + int'($urandom_range(0, 2)) - 1;
          outlier = 1'b0;
          pick = int'($urandom_range(0, 99));
          if (k > 0 && pick < 3) begin
            v = 15 + int'($urandom_range(0, 20));
            outlier = 1'b1;
          end else if (k > 0 && pick < 6) begin
            v = -40;
            outlier = 1'b1;
          end else if (k > 0 && pick < 9) begin
            v = -k - int'($urandom_range(0, 2));
            outlier = 1'b1;
          end else if (k > 0 && pick < 12) begin
            v = floor_div(k * 2, 5) - 2;
            outlier = 1'b1;
          end
          if (k == 0)
            v = 1;
          table_h[run][k][s] = 10'(h);
          table_v[run][k][s] = 10'(v);
          table_outlier[run][k][s] = outlier;
        end
      end
    end
  endtask

  // REFERENCE SOURCE
  typedef struct {
    logic [63:0] data;
    bit          sol;
    bit          sof;
    int          not_before;
  } ref_word_t;

  ref_word_t source_queue [$];
  bit        source_taken = 1'b0;
  int        source_idle_percent = 0;
  int        source_serial = 0;

  always @(posedge clk)
    if (ref_valid && ref_ready)
      source_taken = 1'b1;

  always @(negedge clk) begin
    if (source_taken || !ref_valid) begin
      source_taken = 1'b0;
      if (source_queue.size() > 0 && cyc + 1 >= source_queue[0].not_before
          && int'($urandom_range(0, 99)) >= source_idle_percent) begin
        ref_word_t word;
        word = source_queue.pop_front();
        ref_valid = 1'b1;
        ref_data = word.data;
        ref_sol = word.sol;
        ref_sof = word.sof;
      end else begin
        ref_valid = 1'b0;
        ref_data = {$urandom, $urandom};
        ref_sol = $urandom_range(0, 1);
        ref_sof = $urandom_range(0, 1);
      end
    end
  end

  function automatic logic [63:0] next_pattern();
    source_serial++;
    return {$urandom, 32'(source_serial)};
  endfunction

  task automatic queue_word(bit sol, bit sof, int not_before = 0);
    ref_word_t word;
    word.data = next_pattern();
    word.sol = sol;
    word.sof = sof;
    word.not_before = not_before;
    source_queue.push_back(word);
  endtask

  // Row words from first_word to last_word; wrong_sol flips ref_sol of one word.
  task automatic queue_row(int first_word = 0, int last_word = 255, int wrong_sol = -1);
    for (int w = first_word; w <= last_word; w++)
      queue_word((w == 0) ^ (w == wrong_sol), 1'b0);
  endtask

  // CAMERA MODEL
  bit          cam_active = 1'b0;
  bit          cam_pending = 1'b0;
  bit          cam_first = 1'b0;
  int          row_start_edge = -NEVER;
  int          row_last_edge = -NEVER;
  bit          row_kept = 1'b0;
  int          kept_start_edge = -NEVER;
  int          kept_last_edge = -NEVER;
  int          kept_k = 0;
  int          kept_count = 0;
  bit          start_previous = 1'b0;

  bit          expect_run_start;
  bit          expect_drop;
  bit          expect_framing;
  bit          expect_beat_valid;
  int          expect_beat_index;
  logic [31:0] expect_beat_data;

  int          drops_no_run = 0;
  int          drops_pending = 0;
  int          drops_gap = 0;
  int          drops_no_sof = 0;
  int          framing_events = 0;

  // FILL MODEL
  bit          fill_active = 1'b0;
  bit          fill_seeking = 1'b0;
  bit          fill_holding = 1'b0;
  logic [63:0] held_data;
  bit          held_sol;
  int          next_row = 0;
  int          next_word = 0;
  int          base = 0;
  int          rows_completed = 0;
  int          complete_edge [int];
  logic [63:0] image [int];
  int          ref_framing_expected = 0;
  int          ref_framing_seen = 0;
  bit          expect_ready;

  int          discards = 0;
  int          holds = 0;
  int          ready_full = 0;

  // WINDOW MODEL
  typedef struct {
    bit          valid;
    bit          first;
    int          index;
    int          align;
    int          slot;
    logic [63:0] row [3];
  } window_word_t;

  typedef struct {
    int          check;
    int          first_cycle;
    logic [63:0] word [3][NW];
  } window_t;

  window_word_t expect_window [int];
  int           meta_cycle = -1;
  bit           meta_resident;
  int           meta_w0;
  int           meta_v;
  int           meta_slot;
  window_t      slot_window [6];
  window_t      window_by_check [int];
  int           window_slot_by_check [int];

  int           cover_resident = 0;
  int           cover_not_resident = 0;
  int           cover_rows_above = 0;
  int           cover_straddle = 0;
  int           cover_words_below = 0;
  int           cover_words_beyond = 0;
  int           cover_last_word_edge_1 = 0;
  int           cover_last_word_edge_2 = 0;
  int           cover_retired = 0;
  int           cover_below_base = 0;
  int           cover_residue [8] = '{default: 0};
  int           cover_align [8] = '{default: 0};
  int           dewarp_checks = 0;

  function automatic void take_word(int row, int word, logic [63:0] data, bit sol, int edge_number);
    image[row * 256 + word] = data;
    if ((word == 0) != sol)
      ref_framing_expected++;
    if (word == 255) begin
      complete_edge[row] = edge_number;
      rows_completed++;
    end
  endfunction

  function automatic bit row_resident(int row, int t);
    if (row < 0)
      return 1'b1;
    return complete_edge.exists(row) && complete_edge[row] <= t - 2 && row >= base;
  endfunction

  task automatic expect_fetch(int t, int k, int s);
    int          h;
    int          v;
    int          r;
    int          p0;
    int          w0;
    bit          resident;
    int          slot;
    window_t     window;

    h = table_h[model_run % 3][k % ROWS_PER_RUN][s];
    v = table_v[model_run % 3][k % ROWS_PER_RUN][s];
    r = k + v;
    p0 = 32 * s + h - H;
    w0 = floor_div(p0, 8);
    slot = s % 6;

    resident = 1'b1;
    for (int d = -1; d <= 1; d++)
      resident &= row_resident(r + d, t);

    if (resident) cover_resident++; else cover_not_resident++;
    if (resident && r + 1 < 0) cover_rows_above++;
    if (resident && r - 1 < 0 && r + 1 >= 0) cover_straddle++;
    if (resident && w0 < 0) cover_words_below++;
    if (resident && w0 + NW - 1 > 255) cover_words_beyond++;
    if (resident) cover_residue[r & 7]++;
    cover_align[p0 - 8 * w0]++;
    for (int d = -1; d <= 1; d++) begin
      if (complete_edge.exists(r + d) && complete_edge[r + d] == t - 1 && r + d >= base)
        cover_last_word_edge_1++;
      if (complete_edge.exists(r + d) && complete_edge[r + d] == t - 2 && r + d >= base && resident)
        cover_last_word_edge_2++;
      if (r + d >= 0 && r + d < base && complete_edge.exists(r + d))
        cover_retired++;
      if (d == -1 && r + d == base - 1 && row_resident(r, t) && row_resident(r + 1, t))
        cover_below_base++;
    end

    meta_cycle = t + 1;
    meta_resident = resident;
    meta_w0 = w0;
    meta_v = v;
    meta_slot = slot;

    for (int i = 0; i < NW; i++) begin
      window_word_t word;
      word.valid = 1'b1;
      word.first = i == 0;
      word.index = i;
      word.align = p0 - 8 * w0;
      word.slot = slot;
      for (int d = 0; d < 3; d++) begin
        int row;
        int index;
        row = r + d - 1;
        index = row * 256 + w0 + i;
        if (!resident || row < 0 || w0 + i < 0 || w0 + i > 255) begin
          word.row[d] = '0;
        end else if (!image.exists(index)) begin
          check(1'b0, $sformatf("model has no word %0d of row %0d", w0 + i, row));
          word.row[d] = 'x;
        end else begin
          word.row[d] = image[index];
        end
        window.word[d][i] = word.row[d];
      end
      expect_window[t + 4 + i] = word;
    end

    // The previous window of this slot must have been stable through 8s+52.
    if (slot_window[slot].first_cycle != NEVER)
      check(t + 5 >= slot_window[slot].check + 53, "slot rewritten before its window's cycle 52");
    window.check = t;
    window.first_cycle = t + 4 + NW;
    slot_window[slot] = window;
    window_by_check[t] = window;
    window_slot_by_check[t] = slot;
  endtask

  // MODEL STEP AT EACH EDGE
  always @(posedge clk) begin
    int  t;
    bit  busy;
    bit  starts;
    bit  transfer;

    t = cyc + 1;
    transfer = ref_valid && ref_ready;

    // Fill, with a run start seen at the edge after its pulse
    if (start_previous) begin
      fill_active = 1'b1;
      base = 0;
      rows_completed = 0;
      complete_edge.delete();
      image.delete();
      next_row = 0;
      if (fill_holding || (transfer && ref_sof)) begin
        take_word(0, 0, fill_holding ? held_data : ref_data, fill_holding ? held_sol : ref_sol, t);
        fill_seeking = 1'b0;
        next_word = 1;
      end else begin
        fill_seeking = 1'b1;
        next_word = 0;
        if (transfer)
          discards++;
      end
      fill_holding = 1'b0;
    end else begin
      if (transfer) begin
        if (fill_seeking) begin
          if (ref_sof) begin
            take_word(0, 0, ref_data, ref_sol, t);
            fill_seeking = 1'b0;
            next_word = 1;
          end else begin
            discards++;
          end
        end else if (ref_sof) begin
          fill_holding = 1'b1;
          held_data = ref_data;
          held_sol = ref_sol;
          holds++;
        end else begin
          take_word(next_row, next_word, ref_data, ref_sol, t);
          if (next_word == 255) begin
            next_row++;
            next_word = 0;
          end else begin
            next_word++;
          end
        end
      end
      if (retire_valid && int'(retire_row) > base)
        base = int'(retire_row);
    end
    expect_ready = fill_active && (fill_seeking || (!fill_holding && next_row < base + 8));
    if (fill_active && !fill_seeking && !fill_holding && !expect_ready)
      ready_full++;

    // Camera rows and run start
    if (row_kept && row_last_edge == t - 1)
      cam_first = 1'b0;
    busy = t <= row_last_edge;
    starts = !busy && cam_valid && cam_sol;
    expect_drop = 1'b0;
    expect_framing = 1'b0;
    if (starts) begin
      bit gap_ok;
      gap_ok = t - kept_last_edge >= 33;
      row_start_edge = t;
      row_last_edge = t + 511;
      row_kept = cam_active && !cam_pending && gap_ok && (!cam_first || cam_sof);
      if (row_kept) begin
        kept_start_edge = t;
        kept_last_edge = t + 511;
        kept_k = kept_count;
        kept_count++;
        expect_framing = cam_sof && !cam_first;
      end else begin
        expect_drop = 1'b1;
        if (!cam_active) drops_no_run++;
        else if (cam_pending) drops_pending++;
        else if (!gap_ok) drops_gap++;
        else drops_no_sof++;
      end
    end else if (row_kept && t > row_start_edge && t <= row_last_edge) begin
      expect_framing = !cam_valid || cam_sol;
    end
    if (expect_framing)
      framing_events++;

    expect_run_start = cam_pending && !busy && !starts && t - kept_last_edge >= 64;
    if (expect_run_start) begin
      cam_active = 1'b1;
      cam_first = 1'b1;
      kept_count = 0;
      model_run++;
    end
    cam_pending = (cam_pending && !expect_run_start) || run_start_request;
    start_previous = expect_run_start;

    expect_beat_valid = row_kept && t >= row_start_edge && t <= row_last_edge;
    expect_beat_index = t - row_start_edge;
    expect_beat_data = (expect_beat_valid && cam_valid) ? cam_data : '0;

    // Window fetch at the first beat of each segment
    if (expect_beat_valid && expect_beat_index % 8 == 0)
      expect_fetch(t, kept_k, expect_beat_index / 8);

    if (count_ref_framing)
      ref_framing_seen++;
  end

  // CHECKS DURING EACH CYCLE
  always @(negedge clk) begin
    int t;
    t = cyc;
    if (rst_n) begin
      check(beat_valid == expect_beat_valid, $sformatf("beat_valid %0b, expected %0b", beat_valid, expect_beat_valid));
      if (expect_beat_valid) begin
        check(beat_index == 9'(expect_beat_index), $sformatf("beat_index %0d, expected %0d", beat_index, expect_beat_index));
        check(beat_first == (expect_beat_index == 0), "beat_first");
        check(row_index == 16'(kept_k), $sformatf("row_index %0d, expected %0d", row_index, kept_k));
      end
      check(beat_data == expect_beat_data, "beat_data");
      check(row_first == cam_first, $sformatf("row_first %0b, expected %0b", row_first, cam_first));
      check(run_start == expect_run_start, "run_start");
      check(run_active == cam_active, "run_active");
      check(run_pending == cam_pending, "run_pending");
      check(wait_cam_sof == (cam_first && !expect_beat_valid), "wait_cam_sof");
      check(count_rows_dropped == expect_drop, "count_rows_dropped");
      check(count_cam_framing == expect_framing, "count_cam_framing");
      check(row_count == 16'(kept_count), $sformatf("row_count %0d, expected %0d", row_count, kept_count));

      check(ref_ready == expect_ready, $sformatf("ref_ready %0b, expected %0b (seeking %0b holding %0b next_row %0d base %0d)",
                                                 ref_ready, expect_ready, fill_seeking, fill_holding, next_row, base));
      check(wait_ref_sof == fill_seeking, "wait_ref_sof");
      check(stripe_base == 16'(base), $sformatf("stripe_base %0d, expected %0d", stripe_base, base));

      check(seg_meta_valid == (meta_cycle == t), "seg_meta_valid");
      check(count_not_resident == (meta_cycle == t && !meta_resident), "count_not_resident");
      if (meta_cycle == t) begin
        check(seg_resident == meta_resident, $sformatf("seg_resident %0b, expected %0b", seg_resident, meta_resident));
        check(seg_w0 == 11'(meta_w0), $sformatf("seg_w0 %0d, expected %0d", seg_w0, meta_w0));
        check(seg_v == 10'(meta_v), "seg_v");
        check(seg_slot == 3'(meta_slot), "seg_slot");
      end

      if (expect_window.exists(t)) begin
        window_word_t word;
        word = expect_window[t];
        expect_window.delete(t);
        check(win_valid, "win_valid low during a window word");
        check(win_first == word.first, "win_first");
        check(win_index == 3'(word.index), "win_index");
        check(win_slot == 3'(word.slot), "win_slot");
        if (word.first)
          check(win_align == 3'(word.align), $sformatf("win_align %0d, expected %0d", win_align, word.align));
        check(win_row0 === word.row[0], $sformatf("win_row0 word %0d: %h, expected %h", word.index, win_row0, word.row[0]));
        check(win_row1 === word.row[1], $sformatf("win_row1 word %0d: %h, expected %h", word.index, win_row1, word.row[1]));
        check(win_row2 === word.row[2], $sformatf("win_row2 word %0d: %h, expected %h", word.index, win_row2, word.row[2]));
      end else begin
        check(!win_valid, "win_valid high outside a window");
      end
    end
  end

  // RETIREMENT, AS THE TRACKER DRIVES IT
  always @(negedge clk) begin
    retire_valid = 1'b0;
    if (kept_start_edge != -NEVER && cyc == kept_start_edge + 537) begin
      int need;
      int k;
      need = NEVER;
      k = kept_k + 1;
      for (int s = 0; s < 64; s++)
        if (!table_outlier[model_run % 3][k % ROWS_PER_RUN][s])
          need = (k + int'(table_v[model_run % 3][k % ROWS_PER_RUN][s]) - 1 < need)
               ? k + int'(table_v[model_run % 3][k % ROWS_PER_RUN][s]) - 1 : need;
      retire_valid = 1'b1;
      retire_row = 16'((need < 0) ? 0 : need);
    end
  end

  // DEWARP PORT
  // A request in cycle t is read in cycle t+1 and returns the pixels in
  // cycle t+2. The window checked in cycle c is read in cycles c+40 to c+47,
  // whatever the request's slot.
  localparam int DEWARP_LATENCY = 2;
  localparam int DEWARP_FIRST = 40;

  typedef struct {
    int          cycle;
    logic [3:0]  row;
    logic [23:0] col;
  } dewarp_request_t;

  dewarp_request_t dewarp_pending [DEWARP_LATENCY];

  // Check cycle of the window read in cycle t, or -1
  function automatic int window_read_at(int t);
    for (int c = t - DEWARP_FIRST - 7; c <= t - DEWARP_FIRST; c++)
      if (window_by_check.exists(c))
        return c;
    return -1;
  endfunction

  initial
    for (int d = 0; d < DEWARP_LATENCY; d++)
      dewarp_pending[d] = '{cycle: -1, row: 0, col: 0};

  always @(negedge clk) begin
    int t;
    int c;
    dewarp_request_t request;
    t = cyc;

    request = dewarp_pending[DEWARP_LATENCY-1];
    if (rst_n && request.cycle == t - DEWARP_LATENCY) begin
      c = window_read_at(request.cycle + 1);
      if (c >= 0) begin
        logic [127:0] expected;
        for (int p = 0; p < 4; p++) begin
          int column;
          int top;
          logic [64*NW-1:0] row_bytes [3];
          column = request.col[6*p +: 6];
          top = request.row[p];
          for (int d = 0; d < 3; d++)
            for (int i = 0; i < NW; i++)
              row_bytes[d][64*i +: 64] = window_by_check[c].word[d][i];
          expected[32*p +: 8] = row_bytes[top][8*column +: 8];
          expected[32*p + 8 +: 8] = row_bytes[top][8*(column+1) +: 8];
          expected[32*p + 16 +: 8] = row_bytes[top + 1][8*column +: 8];
          expected[32*p + 24 +: 8] = row_bytes[top + 1][8*(column+1) +: 8];
        end
        dewarp_checks++;
        check(dw_pix === expected, $sformatf("dw_pix of the window checked in cycle %0d: %h, expected %h", c, dw_pix, expected));
      end
    end

    // New request, with the slot of the window it reads
    c = window_read_at(t + 1);
    dw_slot = (c >= 0) ? 3'(window_slot_by_check[c]) : 3'($urandom_range(0, 5));
    dw_row = 4'($urandom);
    for (int p = 0; p < 4; p++)
      dw_col[6*p +: 6] = 6'($urandom_range(0, 8 * NW - 2));
    for (int d = DEWARP_LATENCY - 1; d > 0; d--)
      dewarp_pending[d] = dewarp_pending[d-1];
    dewarp_pending[0] = '{cycle: t, row: dw_row, col: dw_col};
  end

  // CAMERA STIMULUS
  task automatic drive_idle();
    cam_valid = 1'b0;
    cam_sol = 1'b0;
    cam_sof = 1'b0;
    cam_data = $urandom;
  endtask

  // kind 1 adds missing cam_valid beats, a late cam_sol and a late cam_sof,
  // which is not a framing error away from the cam_sol beat.
  task automatic drive_beat(int b, bit sof, int kind);
    cam_valid = 1'b1;
    cam_sol = b == 0;
    cam_sof = sof && b == 0;
    cam_data = $urandom;
    if (kind == 1 && (b == 100 || b == 101))
      cam_valid = 1'b0;
    if (kind == 1 && b == 200)
      cam_sol = 1'b1;
    if (kind == 1 && b == 300)
      cam_sof = 1'b1;
    if (kind == 1 && b == 400) begin
      cam_valid = 1'b0;
      cam_sol = 1'b1;
    end
  endtask

  // Beat 0 is sampled at edge t0.
  task automatic cam_row_at(int t0, bit sof = 1'b0, int kind = 0);
    forever begin
      @(negedge clk);
      if (cyc >= t0 - 1)
        break;
      drive_idle();
    end
    check(cyc == t0 - 1, "camera row scheduled in the past");
    for (int b = 0; b < 512; b++) begin
      if (b > 0)
        @(negedge clk);
      drive_beat(b, sof, kind);
    end
  endtask

  // gap idle cycles between the last beat and the next cam_sol beat
  task automatic cam_row_after(int gap, bit sof = 1'b0, int kind = 0);
    cam_row_at(cyc + gap + 2, sof, kind);
  endtask

  task automatic cam_idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      drive_idle();
    end
  endtask

  // Pending from edge t on
  task automatic run_request_at(int t);
    while (cyc < t - 1)
      @(negedge clk);
    run_start_request = 1'b1;
    @(negedge clk);
    run_start_request = 1'b0;
  endtask

  task automatic wait_run_start(output int t);
    do @(negedge clk); while (!run_start);
    t = cyc;
  endtask

  // SCENARIO
  initial begin
    int started;
    int first_row;

    void'($urandom(7));
    fill_tables();
    for (int s = 0; s < 6; s++) begin
      slot_window[s].first_cycle = NEVER;
    end

    // Reset, then a row without a run
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    cam_row_after(20);
    cam_idle(40);

    // First run. Row 2 completes at the edge before segment 5's check.
    fork
      run_request_at(cyc + 5);
    join_none
    wait_run_start(started);
    first_row = started + 1000;
    source_idle_percent = 0;
    queue_word(1'b1, 1'b0);
    repeat (4) queue_word(1'b0, 1'b0);
    queue_word(1'b1, 1'b1);
    queue_row(1);
    queue_row(0, 255, 0);
    queue_row(0, 254);
    queue_word(1'b0, 1'b0, first_row + 39);
    queue_row(0, 255, 17);
    for (int q = 4; q < 24; q++)
      queue_row();

    cam_row_at(started + 300);
    cam_row_at(first_row, 1'b1);
    source_idle_percent = 10;
    cam_row_after(32);
    cam_row_after(31);
    cam_row_after(32, 1'b0, 1);
    cam_row_after(33, 1'b1);
    for (int n = 0; n < 8; n++)
      cam_row_after(32 + $urandom_range(0, 8));
    cam_row_after(200);
    cam_row_after(32, 1'b0, 1);

    // The next run's first word arrives while filling and is held
    queue_word(1'b1, 1'b1);
    queue_row(1);
    queue_row();
    queue_row(0, 254);
    for (int n = 0; n < 3; n++)
      cam_row_after(32 + $urandom_range(0, 40));

    // Run request during a row; a row arriving while pending is dropped
    fork
      run_request_at(cyc + 100);
    join_none
    cam_row_after(32);
    cam_row_after(40);
    wait_run_start(started);
    check(started >= kept_last_edge + 64, "run start less than 64 cycles after the last processed beat");

    // Second run. Row 2 completes two edges before segment 5's check.
    first_row = started + 1000;
    source_idle_percent = 0;
    queue_word(1'b0, 1'b0, first_row + 38);
    for (int q = 3; q < 20; q++)
      queue_row();
    cam_row_at(first_row, 1'b1);
    source_idle_percent = 10;
    for (int n = 0; n < 6; n++)
      cam_row_after(32 + $urandom_range(0, 4));

    // Third run requested during the second run's last row, so it starts 64
    // cycles after that row's last beat
    fork
      run_request_at(cyc + 100);
    join_none
    cam_row_after(32);
    wait_run_start(started);
    check(started == kept_last_edge + 64, "run start not at the 64th cycle after the last processed beat");
    source_queue.delete();
    repeat (100) queue_word(1'b0, 1'b0);
    queue_word(1'b1, 1'b1);
    queue_row(1);
    for (int q = 1; q < 20; q++)
      queue_row();
    cam_row_at(started + 1400, 1'b1);
    for (int n = 0; n < 10; n++)
      cam_row_after(32 + $urandom_range(0, 60));
    cam_idle(200);

    // SUMMARY
    check(ref_framing_seen == ref_framing_expected,
          $sformatf("REF_FRAMING pulses %0d, expected %0d", ref_framing_seen, ref_framing_expected));
    check(ref_row_count == 16'(rows_completed), "ref_row_count");
    check(drops_no_run > 0 && drops_pending > 0 && drops_gap > 0 && drops_no_sof > 0, "a drop reason was not exercised");
    check(framing_events >= 9, "camera framing cases not exercised");
    check(discards > 0 && holds > 0 && ready_full > 0, "fill seeking, holding or stripe limit not exercised");
    check(cover_resident > 200 && cover_not_resident > 20, "residency cases not exercised");
    check(cover_rows_above > 0 && cover_straddle > 0, "rows above the image not exercised");
    check(cover_words_below > 0 && cover_words_beyond > 0, "word indices outside 0 to 255 not exercised");
    check(cover_last_word_edge_1 > 0 && cover_last_word_edge_2 > 0, "residency edge timing not exercised");
    check(cover_retired > 0 && cover_below_base > 0, "retired rows not exercised");
    for (int b = 0; b < 8; b++)
      check(cover_residue[b] > 0, $sformatf("centre row residue %0d not exercised", b));
    for (int a = 0; a < 8; a++)
      check(cover_align[a] > 0, $sformatf("alignment %0d not exercised", a));
    check(dewarp_checks > 1000, "too few dewarp reads checked");

    $display("windows: %0d resident, %0d not resident; rows above image %0d, straddling %0d; words below 0 %0d, beyond 255 %0d",
             cover_resident, cover_not_resident, cover_rows_above, cover_straddle, cover_words_below, cover_words_beyond);
    $display("residency at e+1: %0d, at e+2: %0d; retired rows met: %0d, top row just below base: %0d; dewarp reads checked: %0d",
             cover_last_word_edge_1, cover_last_word_edge_2, cover_retired, cover_below_base, dewarp_checks);
    $display("drops: no run %0d, pending %0d, gap %0d, no cam_sof %0d; camera framing %0d; fill discards %0d, holds %0d, stripe-full cycles %0d",
             drops_no_run, drops_pending, drops_gap, drops_no_sof, framing_events, discards, holds, ready_full);
    $display("hreg_front_tb W=%0d: %0d passed, %0d failed", W, passed, failed);
    if (failed != 0)
      $fatal(1, "hreg_front_tb failed");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "hreg_front_tb timed out");
  end

endmodule
