// Delay line that holds the scan pixels until their reference pixels are resampled.
module hreg_scan_delay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] beat_data,
  output logic [31:0] scan_pixels
);

  // Beat b is written with the address held in cycle b+1 and read back with
  // the same address held in cycle b+40, which puts it in scan_pixels during
  // cycle b+42, next to its resampled reference pixels.
  localparam logic [7:0] READ_LAG = 8'd39;

  // PIN REGISTERS
  logic        memory_enable;
  logic [7:0]  write_address;
  logic [7:0]  read_address;
  logic [31:0] write_data;
  logic [31:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      write_address <= '0;
      read_address  <= -READ_LAG;
    end else begin
      memory_enable <= 1'b1;
      write_address <= write_address + 8'd1;
      read_address  <= read_address + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= beat_data;
  end

  hreg_sram_delay u_sram (
    .clk           (clk),
    .write_enable  (memory_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (memory_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  always_ff @(posedge clk) begin
    scan_pixels <= read_data;
  end

endmodule
