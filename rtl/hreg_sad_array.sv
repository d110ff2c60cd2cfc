// Sums of absolute differences of one segment against its 3 x W candidate shifts.
module hreg_sad_array #(
  parameter int W = 9                        // horizontal search positions, odd, 7 to 13
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // BEAT STREAM
  input  logic [31:0]       beat_data,

  // WINDOW STREAM
  input  logic              win_valid,
  input  logic              win_first,
  input  logic [2:0]        win_index,
  input  logic [63:0]       win_row0,
  input  logic [63:0]       win_row1,
  input  logic [63:0]       win_row2,
  input  logic [2:0]        win_align,

  // SEGMENT SUMS
  output logic              sad_valid,
  output logic [39*W-1:0]   sad_values       // candidate c in bits 13c+12:13c
);

  localparam int NW = (W + 45) / 8;
  localparam int SPAN = W + 3;               // window pixels one beat meets per row
  localparam int REACH = SPAN + 31;          // buffer pixels any beat of a segment can reach
  localparam int COUNT = 3 * W;

  // SEGMENT CONTROL
  logic       first_delay1;
  logic       first_delay2;
  logic [2:0] next_align;
  logic       select_active;
  logic [2:0] select_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_delay1  <= 1'b0;
      first_delay2  <= 1'b0;
      next_align    <= '0;
      select_active <= 1'b0;
      select_beat   <= '0;
    end else begin
      first_delay1 <= win_valid && win_first;
      first_delay2 <= first_delay1;
      if (win_valid && win_first) begin
        next_align <= win_align;
      end

      if (first_delay2) begin
        select_active <= 1'b1;
        select_beat   <= '0;
      end else if (select_active) begin
        select_active <= select_beat != 3'd7;
        select_beat   <= select_beat + 3'd1;
      end
    end
  end

  // READ OFFSET COPIES
  // Each shifter stage of each window row takes its select bit from one copy
  // per GROUP bytes. After mapping a select takes about two gate inputs, and
  // the kit limits fanout to 8, so a copy of 16 selects drives them through
  // one level of buffers beside its bytes. The copies and the counter that
  // they follow all load the same next offset, so keep stops synthesis from
  // merging them back into one broadcast.
  localparam int GROUP = 2;                  // shifter bytes served by one select copy

  logic [4:0]       read_offset;             // a[1:0] + 4j
  logic [4:0]       read_offset_next;
  logic [REACH-1:0] byte_select [3][5];

  always_comb begin
    read_offset_next = read_offset;
    if (first_delay2) begin
      read_offset_next = {3'b000, next_align[1:0]};
    end else if (select_active) begin
      read_offset_next = read_offset + 5'd4;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_offset <= '0;
    else
      read_offset <= read_offset_next;
  end

  for (genvar row = 0; row < 3; row++) begin : g_select_row
    for (genvar step = 0; step < 5; step++) begin : g_select_stage
      localparam int USED = SPAN + (1 << step) - 1;       // stage output bytes that reach the slice
      localparam int COPIES = (USED + GROUP - 1) / GROUP;

      for (genvar copy = 0; copy < COPIES; copy++) begin : g_select_copy
        localparam int FIRST = GROUP * copy;
        localparam int LAST = (copy == COPIES - 1) ? REACH - 1 : FIRST + GROUP - 1;

        logic offset;

        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n)
            offset <= 1'b0;
          else
            offset <= read_offset_next[step];
        end

        for (genvar index = FIRST; index <= LAST; index++) begin : g_byte
          assign byte_select[row][step][index] = offset;
        end
      end
    end
  end

  // WINDOW BUFFER
  // Buffer quad q holds window quad q + a[2], so the read offset a[1:0] + 4j
  // stays below 32. An even quad q takes half a[2] of word q/2 and an odd
  // quad the other half of word (q-1)/2 + a[2], so two shared half-word
  // selects serve the whole buffer.
  logic        shift_quad;
  logic [31:0] even_source [3];
  logic [31:0] odd_source [3];
  logic [32*2*NW-1:0] window_row [3];

  assign shift_quad = win_first ? win_align[2] : next_align[2];

  always_comb begin
    even_source[0] = shift_quad ? win_row0[63:32] : win_row0[31:0];
    even_source[1] = shift_quad ? win_row1[63:32] : win_row1[31:0];
    even_source[2] = shift_quad ? win_row2[63:32] : win_row2[31:0];
    odd_source[0]  = shift_quad ? win_row0[31:0] : win_row0[63:32];
    odd_source[1]  = shift_quad ? win_row1[31:0] : win_row1[63:32];
    odd_source[2]  = shift_quad ? win_row2[31:0] : win_row2[63:32];
  end

  for (genvar quad = 0; quad < 2*NW; quad++) begin : g_quad
    logic        quad_clk;
    logic        quad_enable;
    logic [31:0] quad_row0;
    logic [31:0] quad_row1;
    logic [31:0] quad_row2;

    if (quad % 2 == 0) begin : g_even
      assign quad_enable = win_valid && win_index == 3'(quad / 2);
    end else begin : g_odd
      assign quad_enable = win_valid && win_index == 3'(quad / 2) + 3'(shift_quad);
    end

    hreg_clock_gate u_quad_gate (
      .clk         (clk),
      .enable      (quad_enable),
      .test_enable (test_mode),
      .gated_clk   (quad_clk)
    );

    always_ff @(posedge quad_clk) begin
      quad_row0 <= (quad % 2 == 0) ? even_source[0] : odd_source[0];
      quad_row1 <= (quad % 2 == 0) ? even_source[1] : odd_source[1];
      quad_row2 <= (quad % 2 == 0) ? even_source[2] : odd_source[2];
    end

    assign window_row[0][32*quad +: 32] = quad_row0;
    assign window_row[1][32*quad +: 32] = quad_row1;
    assign window_row[2][32*quad +: 32] = quad_row2;
  end

  // STAGE 1: WINDOW SLICES
  // Byte shifter with the largest step first, which keeps the inner stages narrow.
  logic [8*REACH-1:0] shift_stage [3][6];
  logic [8*SPAN-1:0]  slice [3];
  logic [8*REACH-1:0] shifted;

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      shift_stage[row][5] = window_row[row][8*REACH-1:0];
      for (int step = 4; step >= 0; step--) begin
        shifted = shift_stage[row][step+1] >> (8 << step);
        for (int index = 0; index < REACH; index++) begin
          shift_stage[row][step][8*index +: 8] = byte_select[row][step][index] ? shifted[8*index +: 8]
                                                                                : shift_stage[row][step+1][8*index +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 3; row++) begin
      slice[row] <= shift_stage[row][0][8*SPAN-1:0];
    end
  end

  // BEAT DELAY
  // Beat j of a segment arrives at 8s+j and meets its slice at 8s+8+j. The
  // last stage is held once per window row, so each copy drives W candidates
  // instead of 3W. Each copy has its own clock gate, open while a slice is
  // formed, which also keeps synthesis from merging the copies. Outside those
  // cycles the pair sums are not accumulated.
  logic [31:0] beat_delay [7];
  logic [31:0] beat_row [3];

  always_ff @(posedge clk) begin
    beat_delay[0] <= beat_data;
    for (int stage = 1; stage < 7; stage++) begin
      beat_delay[stage] <= beat_delay[stage-1];
    end
  end

  for (genvar row = 0; row < 3; row++) begin : g_beat_row
    logic        beat_clk;
    logic [31:0] beat;

    hreg_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (select_active),
      .test_enable (test_mode),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat <= beat_delay[6];
    end

    assign beat_row[row] = beat;
  end

  // STAGE 2: FOUR DIFFERENCES PER CANDIDATE
  // The magnitude is formed as the ones' complement of a negative difference
  // plus its sign bit. The four magnitudes leave this stage as two pair sums,
  // which keeps the subtract, the pair adder and the accumulator adder in
  // separate cycles.
  function automatic logic [8:0] pair_sum(input logic [15:0] scan, input logic [15:0] reference);
    logic [8:0] difference [2];
    for (int pixel = 0; pixel < 2; pixel++) begin
      difference[pixel] = {1'b0, scan[8*pixel +: 8]} - {1'b0, reference[8*pixel +: 8]};
    end
    return 9'(difference[0][7:0] ^ {8{difference[0][8]}})
         + 9'(difference[1][7:0] ^ {8{difference[1][8]}})
         + 9'(difference[0][8]) + 9'(difference[1][8]);
  endfunction

  logic [8:0] partial_low [COUNT];
  logic [8:0] partial_high [COUNT];

  always_ff @(posedge clk) begin
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < W; column++) begin
        partial_low[row*W + column]  <= pair_sum(beat_row[row][15:0], slice[row][8*column +: 16]);
        partial_high[row*W + column] <= pair_sum(beat_row[row][31:16], slice[row][8*column + 16 +: 16]);
      end
    end
  end

  // STAGE 3: ACCUMULATORS
  logic diff_active;
  logic diff_first;
  logic diff_last;
  logic accumulate_active;
  logic accumulate_first;
  logic accumulate_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_active       <= 1'b0;
      diff_first        <= 1'b0;
      diff_last         <= 1'b0;
      accumulate_active <= 1'b0;
      accumulate_first  <= 1'b0;
      accumulate_last   <= 1'b0;
      sad_valid         <= 1'b0;
    end else begin
      diff_active       <= select_active;
      diff_first        <= select_active && select_beat == 3'd0;
      diff_last         <= select_active && select_beat == 3'd7;
      accumulate_active <= diff_active;
      accumulate_first  <= diff_first;
      accumulate_last   <= diff_last;
      sad_valid         <= accumulate_last;
    end
  end

  logic        accumulate_clk;
  logic [12:0] sad [COUNT];

  hreg_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate_active),
    .test_enable (test_mode),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    for (int candidate = 0; candidate < COUNT; candidate++) begin
      sad[candidate] <= (accumulate_first ? 13'd0 : sad[candidate])
                        + 13'(partial_low[candidate]) + 13'(partial_high[candidate]);
    end
  end

  always_comb begin
    for (int candidate = 0; candidate < COUNT; candidate++) begin
      sad_values[13*candidate +: 13] = sad[candidate];
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(win_valid && win_first) || win_index == 3'd0);

endmodule
