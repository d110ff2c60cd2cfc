// Window store: six gated window slots and the dewarp read port.
module hreg_window_store #(
  parameter int W = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // WINDOW WORD STREAM
  input  logic         win_valid,
  input  logic [2:0]   win_slot,
  input  logic [63:0]  win_row0,
  input  logic [63:0]  win_row1,
  input  logic [63:0]  win_row2,

  // DEWARP READ PORT
  input  logic [2:0]   dw_slot,
  input  logic [3:0]   dw_row,      // per pixel, 1 takes window rows 1 and 2
  input  logic [23:0]  dw_col,      // per pixel, left column
  output logic [127:0] dw_pix       // per pixel {P11, P10, P01, P00}
);

  localparam int NW = (W + 45) / 8;
  localparam int ROW_BITS = 64 * NW;

  logic [ROW_BITS-1:0] slot_row [6][3];   // word i in bits 64i+63:64i, no reset
  logic [ROW_BITS-1:0] read_row [3];
  logic [127:0]        pix_next;

  // SLOTS
  // Each slot is a shift register of NW words per row. Its clock runs for
  // the NW edges that bring in a window, so word 0 ends at the low end.
  for (genvar s = 0; s < 6; s++) begin : g_slot
    logic                gated_clk;
    logic [ROW_BITS-1:0] row [3];

    hreg_clock_gate u_gate (
      .clk         (clk),
      .enable      (win_valid & (win_slot == 3'(s))),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      row[0] <= {win_row0, row[0][ROW_BITS-1:64]};
      row[1] <= {win_row1, row[1][ROW_BITS-1:64]};
      row[2] <= {win_row2, row[2][ROW_BITS-1:64]};
    end

    assign slot_row[s][0] = row[0];
    assign slot_row[s][1] = row[1];
    assign slot_row[s][2] = row[2];
  end

  // SLOT SELECT
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      read_row[r] = '0;
      for (int s = 0; s < 6; s++)
        read_row[r] |= slot_row[s][r] & {ROW_BITS{dw_slot == 3'(s)}};
    end
  end

  // PIXEL SELECT
  // Both columns are taken from each of the three rows before the row
  // choice, first a nine-byte span by word and then the byte pair within it.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [5:0]  column;
      logic [71:0] span;
      logic [15:0] pair [3];
      column = dw_col[6*p +: 6];
      for (int r = 0; r < 3; r++) begin
        span = 72'({8'h00, read_row[r]} >> {column[5:3], 6'b000000});
        pair[r] = 16'(span >> {column[2:0], 3'b000});
      end
      if (dw_row[p])
        pix_next[32*p +: 32] = {pair[2], pair[1]};
      else
        pix_next[32*p +: 32] = {pair[1], pair[0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dw_pix <= '0;
    else
      dw_pix <= pix_next;
  end

endmodule
