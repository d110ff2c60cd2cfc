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
  logic        seeking;
  logic        holding;
  logic [15:0] next_row;
  logic [7:0]  next_word;
  logic        buffer_sol;
  logic        fill_last;

  logic        transfer;
  logic        take_first;
  logic        take_next;
  logic        hold;
  logic        row_done;
  logic        restart_first;
  logic        seeking_next;
  logic        holding_next;
  logic        retire_above;
  logic [16:0] room;
  logic [16:0] room_retire;
  logic        below_limit;
  logic        below_limit_after;
  logic        ready_next;

  assign transfer = ref_valid & ref_ready;

  // WORD CLASSIFICATION
  // After a run start the fill discards words up to the ref_sof word. A
  // ref_sof word that arrives while filling belongs to the next run, so it
  // stays in the buffer and the port closes until that run starts.
  assign take_first = transfer & seeking & ref_sof;
  assign take_next = transfer & ~seeking & ~ref_sof;
  assign hold = transfer & ~seeking & ref_sof;
  assign row_done = take_next & (next_word == 8'd255);

  // At a run start a held word, or a ref_sof word arriving at that edge,
  // becomes word 0 of row 0.
  assign restart_first = holding | (transfer & ref_sof);

  assign seeking_next = seeking & ~take_first;
  assign holding_next = holding | hold;

  // READY
  // ref_ready is computed from the state after this edge. The limit
  // next_row < max(base, retire_row) + 8 is taken as two comparisons side by
  // side, so the retirement does not pass a maximum before the subtraction.
  assign retire_above = retire_valid & (retire_row > stripe_base);
  assign room = {1'b0, next_row} - {1'b0, stripe_base};
  assign room_retire = {1'b0, next_row} - {1'b0, retire_row};

  assign below_limit = (room[16] | (room[15:3] == '0))
                     | (retire_valid & (room_retire[16] | (room_retire[15:3] == '0)));
  assign below_limit_after = (room[16] | (room[15:0] < 16'd7))
                           | (retire_valid & (room_retire[16] | (room_retire[15:0] < 16'd7)));

  always_comb begin
    if (run_start)
      ready_next = 1'b1;
    else if (!fill_active)
      ready_next = 1'b0;
    else if (seeking_next)
      ready_next = 1'b1;
    else if (holding_next)
      ready_next = 1'b0;
    else if (row_done)
      ready_next = below_limit_after;
    else
      ready_next = below_limit;
  end

  // FILL STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_ready <= 1'b0;
      fill_active <= 1'b0;
      seeking <= 1'b0;
      holding <= 1'b0;
      next_row <= '0;
      next_word <= '0;
    end else begin
      ref_ready <= ready_next;
      if (run_start) begin
        fill_active <= 1'b1;
        seeking <= ~restart_first;
        holding <= 1'b0;
        next_row <= '0;
        next_word <= restart_first ? 8'd1 : 8'd0;
      end else begin
        seeking <= seeking_next;
        holding <= holding_next;
        if (take_first) begin
          next_row <= '0;
          next_word <= 8'd1;
        end else if (take_next) begin
          next_word <= next_word + 8'd1;
          if (row_done)
            next_row <= next_row + 16'd1;
        end
      end
    end
  end

  // INPUT BUFFER
  // The buffer loads in every cycle with ref_ready high, so its data input
  // sees no logic from ref_valid. The banks take their write data from it.
  always_ff @(posedge clk) begin
    if (ref_ready) begin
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
        fill_write <= take_first | take_next;
        fill_bank <= take_first ? 3'd0 : next_row[2:0];
        fill_address <= take_first ? 8'd0 : next_word;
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
