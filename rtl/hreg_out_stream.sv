// Port registers of the aligned-word and segment-word streams.
module hreg_out_stream (
  input  logic               clk,
  input  logic               rst_n,

  // FROM THE DEWARP AND THE SCAN DELAY
  input  logic               dewarp_valid,
  input  logic               dewarp_first,
  input  logic               dewarp_segment_start,
  input  logic [31:0]        dewarp_pixels,
  input  logic [31:0]        scan_pixels,
  input  logic signed [11:0] segment_pos_x,
  input  logic signed [11:0] segment_pos_y,
  input  logic [4:0]         segment_flags,   // {corrected, uncorrectable, recentred, low_conf, not_resident}
  input  logic [2:0]         segment_conf,    // conf[7:5]

  // ALIGNED WORDS
  output logic               align_valid,
  output logic               align_sol,
  output logic [63:0]        align_data,

  // SEGMENT WORDS
  output logic               segment_valid,
  output logic [31:0]        segment_data
);

  logic segment_now;

  assign segment_now = dewarp_valid && dewarp_segment_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid   <= 1'b0;
      align_sol     <= 1'b0;
      align_data    <= '0;
      segment_valid <= 1'b0;
      segment_data  <= '0;
    end else begin
      align_valid   <= dewarp_valid;
      align_sol     <= dewarp_valid && dewarp_first;
      align_data    <= dewarp_valid ? {dewarp_pixels, scan_pixels} : '0;
      segment_valid <= segment_now;
      segment_data  <= segment_now ? {segment_conf, segment_flags, segment_pos_y, segment_pos_x} : '0;
    end
  end

endmodule
