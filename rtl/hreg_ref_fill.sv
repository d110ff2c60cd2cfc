// Reference fill: input buffer, row and word counters, stripe base and completed rows.
module hreg_ref_fill (
  input  logic        clk,
  input  logic        rst_n,

  // REFERENCE FILL PORT
  input  logic        ref_valid,
  input  logic        ref_sol,
  input  logic        ref_sof,
  input  logic [63:0] ref_data,
  output logic        ref_ready,

  // RUN AND RETIREMENT
  input  logic        run_start,
  input  logic        retire_valid,
  input  logic [15:0] retire_row,

  // BANK WRITE, ONE CYCLE AHEAD OF THE PINS
  output logic        fill_write,
  output logic [2:0]  fill_bank,
  output logic [7:0]  fill_address,
  output logic [63:0] fill_data,

  // STRIPE
  output logic [15:0] stripe_base,
  output logic [15:0] stripe_rows,      // completed rows, their last write at the pins

  // STATUS
  output logic        count_ref_framing,
  output logic        wait_ref_sof,
  output logic [15:0] ref_row_count
);

  logic        fill_active;
  (* keep *)
  logic        accepting;         // copy of ref_ready for the fill's own logic
  logic        seeking;
  logic        holding;
  logic [15:0] next_row;          // without the word in fill_write
  logic [7:0]  next_word;         // without the word in fill_write
  logic [15:0] row_now;
  logic [7:0]  word_now;
  logic        buffer_sol;
  logic        fill_last;

  logic        transfer;
  logic        advance;
  logic        row_done;
  logic        restart_first;
  logic        word_last;
  logic        retire_above;
  logic [16:0] room;
  logic [16:0] room_retire;
  logic        below_limit;
  logic        below_limit_after;
  logic        limit_taken;
  logic        ready_idle;        // ready_next without a word offered
  logic        ready_word;        // with a word offered, not a ref_sof word
  logic        ready_sof;         // with a ref_sof word offered
  logic        ready_next;

  assign transfer = ref_valid & accepting;

  // WORD CLASSIFICATION
  // After a run start the fill discards words up to the ref_sof word. A
  // ref_sof word that arrives while filling belongs to the next run, so it
  // stays in the buffer and the port closes until that run starts.
  // While seeking, the counters are zero, so the ref_sof word is written
  // like any other word and advances the same counter.
  assign advance = transfer & (seeking ~^ ref_sof);

  // COUNTERS
  // The counters add the previous edge's word one cycle late, which keeps
  // their carry chains out of the ref_valid path. The position of the next
  // word is the counter plus that word.
  assign word_now = next_word + 8'(fill_write);
  assign row_now = next_row + 16'(fill_last);
  assign word_last = word_now == 8'd255;
  assign row_done = transfer & ~ref_sof & ~seeking & word_last;

  // At a run start a held word, or a ref_sof word arriving at that edge,
  // becomes word 0 of row 0.
  assign restart_first = holding | (transfer & ref_sof);

  // READY
  // ref_ready is computed from the state after this edge. The limit
  // next_row < max(base, retire_row) + 8 is taken as two comparisons side by
  // side, so the retirement does not pass a maximum before the subtraction.
  assign retire_above = retire_valid & (retire_row > stripe_base);
  assign room = {1'b0, row_now} - {1'b0, stripe_base};
  assign room_retire = {1'b0, row_now} - {1'b0, retire_row};

  assign below_limit = (room[16] | (room[15:3] == '0))
                     | (retire_valid & (room_retire[16] | (room_retire[15:3] == '0)));
  assign below_limit_after = (room[16] | (room[15:0] < 16'd7))
                           | (retire_valid & (room_retire[16] | (room_retire[15:0] < 16'd7)));
  assign limit_taken = word_last ? below_limit_after : below_limit;

  // The outcomes for each value of ref_valid and ref_sof are prepared from
  // the state, and the two ports only select among them, in a kit
  // multiplexer that synthesis cannot merge into the limit comparisons.
  // The ports arrive late in the cycle, and the comparisons' inputs come
  // from the band.
  assign ready_idle = run_start | (fill_active & (seeking | (~holding & below_limit)));
  assign ready_word = run_start | (accepting ? fill_active & (seeking | (~holding & limit_taken))
                                             : fill_active & (seeking | (~holding & below_limit)));
  assign ready_sof = run_start | (accepting ? fill_active & seeking & ~holding & below_limit
                                            : fill_active & (seeking | (~holding & below_limit)));

  sg13g2_mux4_1 u_ready_select (
    .A0 (ready_idle),
    .A1 (ready_idle),
    .A2 (ready_word),
    .A3 (ready_sof),
    .S0 (ref_sof),
    .S1 (ref_valid),
    .X  (ready_next)
  );

  // FILL STATE
  // ref_ready drives only its port and the copy carries the internal load.
  // The copy is kept so that synthesis does not merge the two flip-flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_ready <= 1'b0;
      accepting <= 1'b0;
      fill_active <= 1'b0;
      seeking <= 1'b0;
      holding <= 1'b0;
      next_row <= '0;
      next_word <= '0;
    end else begin
      ref_ready <= ready_next;
      accepting <= ready_next;
      if (run_start) begin
        fill_active <= 1'b1;
        seeking <= ~restart_first;
        holding <= 1'b0;
        next_row <= '0;
        next_word <= '0;
      end else begin
        seeking <= seeking & ~(transfer & ref_sof);
        holding <= holding | (transfer & ~seeking & ref_sof);
        next_word <= word_now;
        next_row <= row_now;
      end
    end
  end

  // INPUT BUFFER
  // The buffer loads in every cycle with ref_ready high, so its data input
  // sees no logic from ref_valid. The banks take their write data from it.
  always_ff @(posedge clk) begin
    if (accepting) begin
      fill_data <= ref_data;
      buffer_sol <= ref_sol;
    end
  end

  // BANK WRITE REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_write <= 1'b0;
      fill_bank <= '0;
      fill_address <= '0;
      fill_last <= 1'b0;
    end else begin
      if (run_start) begin
        fill_write <= restart_first;
        fill_bank <= '0;
        fill_address <= '0;
        fill_last <= 1'b0;
      end else begin
        fill_write <= advance;
        fill_bank <= row_now[2:0];
        fill_address <= word_now;
        fill_last <= row_done;
      end
    end
  end

  // STRIPE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe_base <= '0;
      stripe_rows <= '0;
    end else if (run_start) begin
      stripe_base <= '0;
      stripe_rows <= '0;
    end else begin
      if (retire_above)
        stripe_base <= retire_row;
      if (fill_write & fill_last)
        stripe_rows <= stripe_rows + 16'd1;
    end
  end

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      count_ref_framing <= 1'b0;
    else
      count_ref_framing <= fill_write & ((fill_address == 8'd0) ^ buffer_sol);
  end

  assign wait_ref_sof = seeking;
  assign ref_row_count = stripe_rows;

endmodule
