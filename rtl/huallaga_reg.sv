// Huallaga-REG scan-to-reference registration engine, top level.
module huallaga_reg #(
  parameter int W = 9                    // horizontal search positions, odd, 7 to 13
) (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // CAMERA
  input  logic        cam_valid,
  input  logic        cam_sol,
  input  logic        cam_sof,
  input  logic [31:0] cam_data,

  // REFERENCE FILL
  input  logic        ref_valid,
  input  logic        ref_sol,
  input  logic        ref_sof,
  input  logic [63:0] ref_data,
  output logic        ref_ready,

  // ALIGNED WORDS
  output logic        align_valid,
  output logic        align_sol,
  output logic [63:0] align_data,

  // SEGMENT WORDS
  output logic        segment_valid,
  output logic [31:0] segment_data,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
