`timescale 1ns/10ps

module reset_xcheck_tb;

  localparam real    CLK_PERIOD = 7.407;
  localparam real    REG_CLK_PERIOD = 20.0;
  localparam integer CORE_RESET_CYCLES = 6;   // minimum rst_n length
  localparam integer PORT_RESET_CYCLES = 4;   // minimum reg_rst_n length
  localparam integer SIGNALS = 16;

  // CLOCKS AND RESETS
  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg rst_n = 1'b1;
  reg reg_rst_n = 1'b1;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #1.3;
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // OUTPUTS
  wire        ref_ready;
  wire        align_valid;
  wire        align_sol;
  wire [63:0] align_data;
  wire        segment_valid;
  wire [31:0] segment_data;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0]  scan_out;

  // Every input that a valid or request qualifies is unknown while that is low.
  huallaga_reg dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .cam_valid     (1'b0),
    .cam_sol       (1'bx),
    .cam_sof       (1'bx),
    .cam_data      ({32{1'bx}}),
    .ref_valid     (1'b0),
    .ref_sol       (1'bx),
    .ref_sof       (1'bx),
    .ref_data      ({64{1'bx}}),
    .ref_ready     (ref_ready),
    .align_valid   (align_valid),
    .align_sol     (align_sol),
    .align_data    (align_data),
    .segment_valid (segment_valid),
    .segment_data  (segment_data),
    .reg_req       (1'b0),
    .reg_write     (1'bx),
    .reg_addr      ({8{1'bx}}),
    .reg_wdata     ({32{1'bx}}),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ({8{1'bx}}),
    .scan_out      (scan_out)
  );

  // SAMPLES
  integer unknown [0:SIGNALS-1];
  integer first   [0:SIGNALS-1];
  integer cycle;
  integer index;
  integer idle_cycles;
  real    asserted;
  reg     checking = 1'b0;

  function [8*16-1:0] name(input integer which);
    case (which)
      0:  name = "ref_ready";
      1:  name = "align_valid";
      2:  name = "align_sol";
      3:  name = "segment_valid";
      4:  name = "reg_ack";
      5:  name = "scan_out[0]";
      6:  name = "scan_out[1]";
      7:  name = "scan_out[2]";
      8:  name = "scan_out[3]";
      9:  name = "scan_out[4]";
      10: name = "scan_out[5]";
      11: name = "scan_out[6]";
      12: name = "scan_out[7]";
      13: name = "align_data";
      14: name = "segment_data";
      default: name = "reg_rdata";
    endcase
  endfunction

  // A data bus counts only while its valid is high.
  function [63:0] value(input integer which);
    case (which)
      0:  value = ref_ready;
      1:  value = align_valid;
      2:  value = align_sol;
      3:  value = segment_valid;
      4:  value = reg_ack;
      13: value = align_valid === 1'b1 ? align_data : 64'd0;
      14: value = segment_valid === 1'b1 ? segment_data : 64'd0;
      15: value = reg_ack === 1'b1 ? reg_rdata : 64'd0;
      default: value = scan_out[which - 5];
    endcase
  endfunction

  always @(negedge clk)
    if (checking) begin
      for (index = 0; index < SIGNALS; index = index + 1)
        if (^value(index) === 1'bx) begin
          if (unknown[index] == 0)
            first[index] = cycle;
          unknown[index] = unknown[index] + 1;
        end
      cycle = cycle + 1;
    end

  // RESET AND IDLE
  // Both resets are asserted together between edges, each for exactly its
  // minimum length. Outputs are sampled in every clk cycle from then on, since
  // they must be known in reset as well.
  initial begin
    idle_cycles = 600;
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    for (index = 0; index < SIGNALS; index = index + 1) begin
      unknown[index] = 0;
      first[index] = -1;
    end
    cycle = 0;

    repeat (3) @(posedge clk);
    #1.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    asserted = $realtime;
    checking = 1'b1;
    fork
      #(CORE_RESET_CYCLES * CLK_PERIOD) rst_n = 1'b1;
      #(PORT_RESET_CYCLES * REG_CLK_PERIOD) reg_rst_n = 1'b1;
    join
    $display("resets asserted at %0.1f ns, rst_n for %0.1f ns and reg_rst_n for %0.1f ns", asserted,
             CORE_RESET_CYCLES * CLK_PERIOD, PORT_RESET_CYCLES * REG_CLK_PERIOD);

    repeat (idle_cycles) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    for (index = 0; index < SIGNALS; index = index + 1)
      if (unknown[index] == 0)
        $display("output %0s: %0d of %0d samples unknown", name(index), unknown[index], cycle);
      else
        $display("output %0s: %0d of %0d samples unknown, the first in clk cycle %0d after the resets asserted",
                 name(index), unknown[index], cycle, first[index]);
    $finish;
  end

endmodule
