// Reference bank array: eight single-port banks with pin registers and the row select.
module hreg_bank_array (
  input  logic        clk,
  input  logic        rst_n,

  // FILL WRITE, ONE CYCLE AHEAD OF THE PINS
  input  logic        fill_write,
  input  logic [2:0]  fill_bank,
  input  logic [7:0]  fill_address,
  input  logic [63:0] fill_data,

  // WINDOW READ, ONE CYCLE AHEAD OF THE PINS
  input  logic [7:0]  read_enable,
  input  logic [7:0]  read_address,
  input  logic [1:0]  read_residue,   // r mod 4, selects the pair of each row

  // ROW WORDS, THREE CYCLES AFTER THE PINS
  output logic [63:0] win_row0,       // row r-1
  output logic [63:0] win_row1,       // row r
  output logic [63:0] win_row2        // row r+1
);

  logic [63:0] write_data;            // shared by the eight banks, no reset
  logic [7:0]  pin_enable;
  logic [7:0]  pin_write;
  logic [1:0]  pin_residue;
  logic [7:0]  data_valid [2];        // read flags of the SRAM output and of the data registers
  logic [1:0]  residue [2];
  logic [63:0] bank_word [8];         // the banks' data registers, as wires
  logic [63:0] pair_word [4];
  logic [1:0]  pair_row0;
  logic [1:0]  pair_row2;

  // WRITE DATA
  always_ff @(posedge clk) begin
    write_data <= fill_data;
  end

  // BANKS
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic        fill_here;
    logic [7:0]  address;
    logic [63:0] read_data;
    logic [63:0] bank_data;           // data register at the SRAM output, no reset

    assign fill_here = fill_write & (fill_bank == 3'(b));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pin_enable[b] <= 1'b0;
        pin_write[b] <= 1'b0;
      end else begin
        pin_enable[b] <= fill_here | read_enable[b];
        pin_write[b] <= fill_here;
      end
    end

    always_ff @(posedge clk) begin
      address <= fill_here ? fill_address : read_address;
    end

    hreg_sram_bank u_bank (
      .clk        (clk),
      .enable     (pin_enable[b]),
      .write      (pin_write[b]),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data)
    );

    // One register per bank, so that synthesis keeps it a register and its name.
    always_ff @(posedge clk) begin
      bank_data <= read_data;
    end
    assign bank_word[b] = bank_data;

    // The fill writes only rows that no fetch can read.
    assert property (@(posedge clk) disable iff (!rst_n) !(fill_here && read_enable[b]));
  end

  // READ FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_residue <= '0;
      for (int n = 0; n < 2; n++) begin
        data_valid[n] <= '0;
        residue[n] <= '0;
      end
    end else begin
      pin_residue <= read_residue;
      data_valid[0] <= pin_enable & ~pin_write;
      data_valid[1] <= data_valid[0];
      residue[0] <= pin_residue;
      residue[1] <= residue[0];
    end
  end

  // FACING PAIRS
  // Banks b and b+4 hold rows four apart, so a pair never delivers two words
  // in one cycle and an AND-OR merges them.
  always_comb begin
    for (int p = 0; p < 4; p++)
      pair_word[p] = (bank_word[p] & {64{data_valid[1][p]}})
                   | (bank_word[p + 4] & {64{data_valid[1][p + 4]}});
  end

  // ROW SELECT
  assign pair_row0 = residue[1] - 2'd1;
  assign pair_row2 = residue[1] + 2'd1;

  always_ff @(posedge clk) begin
    win_row0 <= pair_word[pair_row0];
    win_row1 <= pair_word[residue[1]];
    win_row2 <= pair_word[pair_row2];
  end

endmodule
