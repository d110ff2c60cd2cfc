// Window fetch sequencer: residency check, bank read requests and segment metadata.
module hreg_window_fetch #(
  parameter int W = 9
) (
  input  logic               clk,
  input  logic               rst_n,

  // BEAT STREAM
  input  logic               beat_valid,
  input  logic [8:0]         beat_index,
  input  logic               run_start,

  // PREDICTION
  input  logic signed [9:0]  pred_h,
  input  logic signed [9:0]  pred_v,

  // STRIPE
  input  logic [15:0]        stripe_base,
  input  logic [15:0]        stripe_rows,

  // BANK READ, ONE CYCLE AHEAD OF THE PINS
  output logic [7:0]         read_enable,
  output logic [7:0]         read_address,
  output logic [1:0]         read_residue,

  // SEGMENT METADATA
  output logic               seg_meta_valid,
  output logic               seg_resident,
  output logic               seg_top_in_image, // the window's top row is not above the image
  output logic               seg_in_row,       // every word of the window lies within the row
  output logic signed [10:0] seg_w0,
  output logic signed [9:0]  seg_v,
  output logic [2:0]         seg_slot,
  output logic               count_not_resident,

  // WINDOW WORD STREAM
  output logic               win_valid,
  output logic               win_first,
  output logic [2:0]         win_index,
  output logic [2:0]         win_align,
  output logic [2:0]         win_slot
);

  localparam int H  = (W - 1) / 2;
  localparam int NW = (W + 45) / 8;

  function automatic logic signed [11:0] clamp_limit(input logic signed [18:0] value);
    if (value > 19'sd1023)
      return 12'sd1023;
    else if (value < -19'sd1024)
      return -12'sd1024;
    else
      return value[11:0];
  endfunction

  logic [15:0]        row_number;     // k of the row in progress, or of the next row between rows
  logic signed [18:0] row_complement; // -k - 1

  logic signed [11:0] limit_top;      // -k - 1, v below: all three rows above the image
  logic signed [11:0] limit_first;    // -k, v above: row r-1 inside the image
  logic signed [11:0] limit_base;     // base - k, v above: top row not retired
  logic signed [11:0] limit_rows;     // completed rows - k - 1, v below: bottom row complete
  logic               base_zero;

  logic               fetch_start;
  logic [5:0]         segment;
  logic signed [11:0] offset_v;
  logic               resident;
  logic [2:0]         rows_in_image;
  logic signed [10:0] offset_h;
  logic signed [10:0] first_word;
  logic [2:0]         top_bank;
  logic [2:0]         slot_now;

  logic               seq_active;
  logic [2:0]         seq_index;
  logic signed [10:0] seq_word;
  logic [2:0]         seq_rows;       // rows read, r-1 to r+1
  logic [2:0]         seq_top_bank;
  logic [1:0]         seq_residue;
  logic [2:0]         seq_align;
  logic [2:0]         seq_slot;

  logic               request;
  logic signed [10:0] request_word;
  logic [2:0]         request_rows;
  logic [2:0]         request_bank;

  logic [1:0]         pipe_valid;
  logic [2:0]         pipe_index [2];
  logic [2:0]         pipe_align [2];
  logic [2:0]         pipe_slot [2];

  // ROW LIMITS
  // The stripe bounds are kept relative to k as limits on v, so the check in
  // the fetch cycle is a few short comparisons. Each limit is one addition
  // away from k, and the check uses strict or inclusive comparisons to match.
  // The limits lag the stripe by one cycle, which the fill's completed-row
  // count allows for.
  assign row_complement = ~$signed({3'b000, row_number});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_number <= '0;
    end else if (run_start) begin
      row_number <= '0;
    end else if (beat_valid && beat_index == 9'd511) begin
      row_number <= row_number + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_top <= -12'sd1;
      limit_first <= 12'sd0;
      limit_base <= 12'sd0;
      limit_rows <= -12'sd1;
      base_zero <= 1'b1;
    end else if (run_start) begin
      limit_top <= -12'sd1;
      limit_first <= 12'sd0;
      limit_base <= 12'sd0;
      limit_rows <= -12'sd1;
      base_zero <= 1'b1;
    end else begin
      limit_top <= clamp_limit(row_complement);
      limit_first <= clamp_limit(row_complement + 19'sd1);
      limit_base <= clamp_limit($signed({3'b000, stripe_base}) - $signed({3'b000, row_number}));
      limit_rows <= clamp_limit($signed({3'b000, stripe_rows}) + row_complement);
      base_zero <= stripe_base == '0;
    end
  end

  // RESIDENCY CHECK
  // Rows above the image count as resident. The three rows are then resident
  // when all lie above the image, or all lie between base and the completed
  // rows; with base at zero the two ranges join.
  assign fetch_start = beat_valid & (beat_index[2:0] == 3'd0);
  assign segment = beat_index[8:3];
  assign offset_v = 12'(pred_v);

  assign resident = (offset_v < limit_top)
                  | (((offset_v > limit_base) | base_zero) & (offset_v < limit_rows));

  assign rows_in_image[0] = offset_v > limit_first;
  assign rows_in_image[1] = offset_v > limit_top;
  assign rows_in_image[2] = offset_v >= limit_top;

  // FIRST WORD AND BANKS
  assign offset_h = 11'(pred_h) - 11'(H);
  assign first_word = $signed({3'b000, segment, 2'b00}) + 11'(offset_h >>> 3);
  assign top_bank = row_number[2:0] + pred_v[2:0] - 3'd1;
  assign slot_now = (segment == '0 || seg_slot == 3'd5) ? 3'd0 : seg_slot + 3'd1;

  // READ REQUEST
  always_comb begin
    if (fetch_start) begin
      request = 1'b1;
      request_word = first_word;
      request_rows = resident ? rows_in_image : 3'b000;
      request_bank = top_bank;
    end else begin
      request = seq_active & (seq_index != 3'(NW - 1));
      request_word = seq_word + 11'sd1;
      request_rows = seq_rows;
      request_bank = seq_top_bank;
    end

    read_enable = '0;
    if (request && request_word[10:8] == 3'b000) begin
      for (int d = 0; d < 3; d++)
        if (request_rows[d])
          read_enable[request_bank + 3'(d)] = 1'b1;
    end
    read_address = request_word[7:0];
    read_residue = fetch_start ? row_number[1:0] + pred_v[1:0] : seq_residue;
  end

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_active <= 1'b0;
      seq_index <= '0;
      seq_word <= '0;
      seq_rows <= '0;
      seq_top_bank <= '0;
      seq_residue <= '0;
      seq_align <= '0;
      seq_slot <= '0;
    end else if (fetch_start) begin
      seq_active <= 1'b1;
      seq_index <= '0;
      seq_word <= first_word;
      seq_rows <= request_rows;
      seq_top_bank <= top_bank;
      seq_residue <= read_residue;
      seq_align <= offset_h[2:0];
      seq_slot <= slot_now;
    end else if (seq_active) begin
      seq_active <= seq_index != 3'(NW - 1);
      seq_index <= seq_index + 3'd1;
      seq_word <= request_word;
    end
  end

  // SEGMENT METADATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_meta_valid <= 1'b0;
      seg_resident <= 1'b0;
      seg_top_in_image <= 1'b0;
      seg_in_row <= 1'b0;
      seg_w0 <= '0;
      seg_v <= '0;
      seg_slot <= '0;
      count_not_resident <= 1'b0;
    end else begin
      seg_meta_valid <= fetch_start;
      count_not_resident <= fetch_start & ~resident;
      if (fetch_start) begin
        seg_resident <= resident;
        seg_top_in_image <= rows_in_image[0];
        seg_in_row <= (first_word >= 11'sd0) && (first_word <= $signed(11'(256 - NW)));
        seg_w0 <= first_word;
        seg_v <= pred_v;
        seg_slot <= slot_now;
      end
    end
  end

  // WORD STREAM
  // Words reach the row registers three cycles after their address was at
  // the pins, so the tags travel three stages alongside.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      for (int n = 0; n < 2; n++) begin
        pipe_index[n] <= '0;
        pipe_align[n] <= '0;
        pipe_slot[n] <= '0;
      end
      win_valid <= 1'b0;
      win_first <= 1'b0;
      win_index <= '0;
      win_align <= '0;
      win_slot <= '0;
    end else begin
      pipe_valid <= {pipe_valid[0], seq_active};
      pipe_index[0] <= seq_index;
      pipe_align[0] <= seq_align;
      pipe_slot[0] <= seq_slot;
      pipe_index[1] <= pipe_index[0];
      pipe_align[1] <= pipe_align[0];
      pipe_slot[1] <= pipe_slot[0];
      win_valid <= pipe_valid[1];
      win_first <= pipe_valid[1] & (pipe_index[1] == 3'd0);
      win_index <= pipe_index[1];
      win_align <= pipe_align[1];
      win_slot <= pipe_slot[1];
    end
  end

endmodule
