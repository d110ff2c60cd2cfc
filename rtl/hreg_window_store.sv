// Window store: a chain of gated window stages and the dewarp read port.
module hreg_window_store #(
  parameter int W = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // WINDOW WORD STREAM
  input  logic         win_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   win_slot,    // unused, every window enters the fill stage
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]  win_row0,
  input  logic [63:0]  win_row1,
  input  logic [63:0]  win_row2,

  // DEWARP READ PORT
  // A request in cycle t reads the last stage in cycle t+1 and returns its
  // pixels registered in cycle t+2. The last stage holds the window of
  // segment s during cycles 8s+40 to 8s+47, so the slot number is not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   dw_slot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   dw_row,      // per pixel, 1 takes window rows 1 and 2
  input  logic [23:0]  dw_col,      // per pixel, left column
  output logic [127:0] dw_pix       // per pixel {P11, P10, P01, P00}
);

  localparam int NW = (W + 45) / 8;
  localparam int ROW_BITS = 64 * NW;

  // STAGE TIMING
  // A window's words arrive in NW consecutive cycles from 8s+4, and the next
  // window starts eight cycles later, so a rise of win_valid marks word 0.
  logic       valid_previous;
  logic [5:0] age;                  // cycles since the last word 0, held at 63
  logic       copy;
  logic       advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_previous <= 1'b0;
      age            <= 6'd63;
    end else begin
      valid_previous <= win_valid;
      if (win_valid && !valid_previous)
        age <= 6'd1;
      else if (age != 6'd63)
        age <= age + 6'd1;
    end
  end

  // The hold stage takes window s at edge 8s+12, after its last word and
  // before the next window's first. The chain advances at ages 3, 11, 19, 27
  // and 35, so window s enters stage 1 at edge 8s+16 and stage 4 at edge
  // 8s+40, also at the end of a row.
  assign copy    = age == 6'd7;
  assign advance = age[2:0] == 3'd3 && age <= 6'd35;

  // FILL STAGE
  // A shift register of NW words per row, so word 0 ends at the low end.
  logic                  fill_clk;
  logic [3*ROW_BITS-1:0] fill;                // row r at ROW_BITS r, no reset

  hreg_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (win_valid),
    .test_enable (test_mode),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill[0 +: ROW_BITS]          <= {win_row0, fill[64 +: ROW_BITS-64]};
    fill[ROW_BITS +: ROW_BITS]   <= {win_row1, fill[ROW_BITS+64 +: ROW_BITS-64]};
    fill[2*ROW_BITS +: ROW_BITS] <= {win_row2, fill[2*ROW_BITS+64 +: ROW_BITS-64]};
  end

  // HOLD AND CHAIN STAGES
  // Stage 0 is the hold stage and stage 4 the one that is read.
  logic                  hold_clk;
  logic [3*ROW_BITS-1:0] hold;
  logic [3*ROW_BITS-1:0] stage [5];

  hreg_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk)
    hold <= fill;

  assign stage[0] = hold;

  for (genvar n = 1; n < 5; n++) begin : g_chain
    logic                  gated_clk;
    logic [3*ROW_BITS-1:0] window;

    hreg_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk)
      window <= stage[n-1];

    assign stage[n] = window;
  end

  // REQUEST REGISTERS
  // Each pixel's request is registered for its top and its bottom row, with
  // row and word decoded together, so that synthesis finds no row select to
  // move into the column select. Every select line is kept in three copies,
  // one per third of the 72-bit span, so that it loads 24 gates. Without the
  // keep attribute synthesis would merge the copies.
  localparam int LINES = 2 * NW;    // one-hot by row choice and word

  logic [24*LINES-1:0] read_line;   // pixel p, half h, third k at LINES (3 (2p+h) + k)
  logic [23:0]         read_byte;   // pixel p, half h at 3 (2p+h), column in the word

  (* keep *) always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int h = 0; h < 2; h++) begin
        for (int k = 0; k < 3; k++)
          for (int d = 0; d < 2; d++)
            for (int w = 0; w < NW; w++)
              read_line[LINES*(3*(2*p+h)+k) + NW*d + w] <= dw_row[p] == 1'(d) && dw_col[6*p+3 +: 3] == 3'(w);
        read_byte[3*(2*p+h) +: 3] <= dw_col[6*p +: 3];
      end
    end
  end

  // PIXEL SELECT
  // Half h of pixel p (0 top, 1 bottom) reads window row h + d, where d is
  // the pixel's row choice, and takes the two bytes at its left column.
  logic [ROW_BITS+7:0] read_row [3];          // with a zero byte above the window
  logic [127:0]        pixel_next;

  always_comb begin
    for (int r = 0; r < 3; r++)
      read_row[r] = {8'h00, stage[4][ROW_BITS*r +: ROW_BITS]};
    for (int p = 0; p < 4; p++) begin
      for (int h = 0; h < 2; h++) begin
        logic [71:0] span;
        span = '0;
        for (int k = 0; k < 3; k++)
          for (int d = 0; d < 2; d++)
            for (int w = 0; w < NW; w++)
              span[24*k +: 24] |= read_row[h+d][64*w + 24*k +: 24]
                                  & {24{read_line[LINES*(3*(2*p+h)+k) + NW*d + w]}};
        pixel_next[32*p + 16*h +: 16] = 16'(span >> {read_byte[3*(2*p+h) +: 3], 3'b000});
      end
    end
  end

  always_ff @(posedge clk) begin
    dw_pix <= pixel_next;
  end

  // CHECKS
  /* verilator lint_off SYNCASYNCNET */
  windows_apart : assert property (@(posedge clk) disable iff (!rst_n)
    !(win_valid && !valid_previous) || age >= 6'd8);
  /* verilator lint_on SYNCASYNCNET */

endmodule
