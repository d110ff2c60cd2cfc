// Piecewise-linear shift per scan pixel and bilinear resampling of the reference window.
module hreg_dewarp #(
  parameter int W = 9                          // horizontal search positions
) (
  input  logic                clk,
  input  logic                rst_n,

  // BEAT STREAM
  input  logic                beat_valid,
  input  logic                beat_first,
  input  logic [8:0]          beat_index,

  // SEGMENT META
  input  logic                seg_meta_valid,
  input  logic signed [10:0]  seg_w0,
  input  logic signed [9:0]   seg_v,
  input  logic [2:0]          seg_slot,

  // NEW STATES
  input  logic                state_strobe,
  input  logic signed [11:0]  state_pos_x,
  input  logic signed [11:0]  state_pos_y,
  input  logic [4:0]          state_flags,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]          state_conf,        // only bits 7:5 reach the segment word
  /* verilator lint_on UNUSEDSIGNAL */

  // WINDOW STORE READ PORT
  output logic [2:0]          dw_slot,
  output logic [3:0]          dw_row,
  output logic [23:0]         dw_col,
  input  logic [127:0]        dw_pix,

  // TO THE OUTPUT STREAM
  output logic                dewarp_valid,
  output logic                dewarp_first,
  output logic                dewarp_segment_start,
  output logic [31:0]         dewarp_pixels,     // combinational, registered at the ports
  output logic signed [11:0]  segment_pos_x,
  output logic signed [11:0]  segment_pos_y,
  output logic [4:0]          segment_flags,
  output logic [2:0]          segment_conf
);

  localparam int NW = (W + 45) / 8;
  localparam logic signed [14:0] COLUMN_LIMIT = 15'(128 * NW - 17);

  // The aligned word of beat b is on the ports in cycle b+L-1. Counted back
  // over the vertical and horizontal blends, the store's read port, the
  // request and the position stage, the shift stage takes beat b in cycle
  // b+37. Beat 8s+4 is the first to need state s+1, which the tracker shows
  // from cycle 8s+41, so the read port can't take another cycle unless L
  // grows.
  localparam int L = 44;
  localparam int STORE_LATENCY = 2;            // dw_pix in cycle t+2 for a request in t
  localparam logic [5:0] START_DELAY = 6'(L - 6 - STORE_LATENCY);

  // BEAT COUNTER OF THE SHIFT STAGE
  // hold_end marks the beats that hold the end state of the row, the first
  // half of segment 0 and the second half of segment 63. It forces 62 bits
  // of the shift stage, so it is registered with the beat, in one copy per
  // axis that synthesis keeps.
  logic [5:0] start_count;
  logic       active;
  logic [8:0] beat;
  logic [1:0] hold_end;                        // x, y
  logic [2:0] slot;                            // s mod 6
  logic [8:0] beat_next;

  assign beat_next = beat + 9'd1;

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count <= '0;
      active      <= 1'b0;
      beat        <= '0;
      hold_end    <= 2'b11;
      slot        <= '0;
    end else begin
      if (beat_first) begin
        start_count <= START_DELAY;
      end else if (start_count != 6'd0) begin
        start_count <= start_count - 6'd1;
      end

      if (start_count == 6'd1) begin
        active   <= 1'b1;
        beat     <= '0;
        hold_end <= 2'b11;
        slot     <= '0;
      end else if (active) begin
        beat     <= beat_next;
        hold_end <= {2{beat_next[2] ? beat_next[8:3] == 6'd63 : beat_next[8:3] == 6'd0}};
        if (beat == 9'd511) begin
          active <= 1'b0;
        end
        if (beat[2:0] == 3'd7) begin
          slot <= (slot == 3'd5) ? 3'd0 : slot + 3'd1;
        end
      end
    end
  end

  // SEGMENT META BY SLOT
  // Only the window offset 4s - w0 is kept, clipped to six bits. Beyond that
  // range every pixel of the segment clamps to the same window edge anyway.
  logic signed [12:0] window_offset;
  logic signed [5:0]  offset_clipped;
  logic signed [5:0]  meta_offset [6];
  logic signed [9:0]  meta_v [6];

  always_comb begin
    window_offset = signed'({5'b00000, beat_index[8:3], 2'b00}) - 13'(seg_w0);
    if (window_offset > 13'sd31) begin
      offset_clipped = 6'sd31;
    end else if (window_offset < -13'sd32) begin
      offset_clipped = -6'sd32;
    end else begin
      offset_clipped = window_offset[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (seg_meta_valid) begin
      meta_offset[seg_slot] <= offset_clipped;
      meta_v[seg_slot]      <= seg_v;
    end
  end

  // The shift stage takes the meta of its segment from a register, loaded
  // with the slot at edge 8s+45 for segment s+1. Its meta is in the slot
  // from edge 8s+10, and segment s+7 overwrites it only at edge 8s+58.
  logic signed [5:0] offset_now;
  logic signed [9:0] v_now;

  always_ff @(posedge clk) begin
    if (start_count == 6'd1) begin
      offset_now <= meta_offset[0];
      v_now      <= meta_v[0];
    end else if (active && beat[2:0] == 3'd7) begin
      offset_now <= meta_offset[(slot == 3'd5) ? 3'd0 : slot + 3'd1];
      v_now      <= meta_v[(slot == 3'd5) ? 3'd0 : slot + 3'd1];
    end
  end

  // STATE HOLD
  // The previous state is taken from the tracker's registers in the cycle
  // before the first beat and at the middle of each segment. It also holds
  // the segment word for the output.
  logic signed [11:0] previous_x;
  logic signed [11:0] previous_y;
  logic [4:0]         previous_flags;
  logic [2:0]         previous_conf;

  always_ff @(posedge clk) begin
    if (start_count == 6'd1 || (active && beat[2:0] == 3'd3)) begin
      previous_x     <= state_pos_x;
      previous_y     <= state_pos_y;
      previous_flags <= state_flags;
      previous_conf  <= state_conf[7:5];
    end
  end

  assign segment_pos_x = previous_x;
  assign segment_pos_y = previous_y;
  assign segment_flags = previous_flags;
  assign segment_conf  = previous_conf;

  // SHIFT STAGE
  // First half of segment s: from state s-1 to state s, second half: from s
  // to s+1. Either way the step is the tracker's state minus the previous
  // state. Segment 0 starts and segment 63 ends on its own state, with the
  // step forced to zero.
  logic               first_half;
  logic signed [12:0] difference_x;
  logic signed [12:0] difference_y;
  logic [2:0]         ramp_factor;

  always_comb begin
    first_half   = ~beat[2];
    difference_x = 13'(state_pos_x) - 13'(previous_x);
    difference_y = 13'(state_pos_y) - 13'(previous_y);
    ramp_factor  = {first_half, beat[1:0]};
  end

  // 4 step (16 [first half] + 4 j) + 16, from three shifted copies of the step
  function automatic logic [17:0] ramp(input logic signed [12:0] step, input logic [2:0] factor);
    logic [17:0] sum;
    sum = 18'd16;
    for (int i = 0; i < 3; i++) begin
      sum = sum + (factor[i] ? 18'(step) << (i + 2) : 18'd0);
    end
    return sum;
  endfunction

  // Per beat: step, ramp, and base = previous + 128 (4s - w0) + 64 j, or
  // previous - 16 v vertically.
  // State s+1 reaches this stage only with beat 8s+4, whose ramp is 16 for
  // any step, so the ramp is built from the step registered one beat
  // earlier. That step is the current one for every other beat, and only a
  // subtraction is left behind the long way from the tracker.
  logic signed [12:0] step_x;
  logic signed [12:0] step_y;
  logic signed [17:0] ramp_x;
  logic signed [17:0] ramp_y;
  logic signed [13:0] base_x;
  logic signed [14:0] base_y;
  logic               shift_valid;
  logic               shift_first;
  logic               shift_segment_start;
  logic [2:0]         shift_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_valid         <= 1'b0;
      shift_first         <= 1'b0;
      shift_segment_start <= 1'b0;
    end else begin
      shift_valid         <= active;
      shift_first         <= active && beat == 9'd0;
      shift_segment_start <= active && beat[2:0] == 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    step_x     <= hold_end[0] ? 13'sd0 : difference_x;
    step_y     <= hold_end[1] ? 13'sd0 : difference_y;
    ramp_x     <= hold_end[0] ? 18'sd16 : ramp(step_x, ramp_factor);
    ramp_y     <= hold_end[1] ? 18'sd16 : ramp(step_y, ramp_factor);
    base_x     <= 14'(previous_x) + (14'(offset_now) <<< 7) + 14'({beat[2:0], 6'd0});
    base_y     <= 15'(previous_y) - (15'(v_now) <<< 4);
    shift_slot <= slot;
  end

  // WINDOW POSITION STAGE
  // Column sum of pixel p: 32 base + 512 p + ramp + p step, whose arithmetic
  // shift by five is the window-local X; likewise dy without the 512 p term.
  logic signed [19:0] column_sum [4];
  logic signed [20:0] row_sum [4];
  logic signed [14:0] column_fine [4];
  logic signed [15:0] row_fine [4];
  logic [9:0]         column_clamped [4];
  logic [4:0]         row_clamped [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      column_sum[p] = (20'(base_x) <<< 5) + 20'(512 * p) + 20'(ramp_x) + 20'(step_x) * 20'(p);
      row_sum[p]    = (21'(base_y) <<< 5) + 21'(ramp_y) + 21'(step_y) * 21'(p);
      column_fine[p] = column_sum[p][19:5];
      row_fine[p]    = row_sum[p][20:5];

      if (column_fine[p] < 15'sd0) begin
        column_clamped[p] = '0;
      end else if (column_fine[p] > COLUMN_LIMIT) begin
        column_clamped[p] = COLUMN_LIMIT[9:0];
      end else begin
        column_clamped[p] = column_fine[p][9:0];
      end

      if (row_fine[p] < -16'sd16) begin
        row_clamped[p] = 5'b10000;
      end else if (row_fine[p] > 16'sd15) begin
        row_clamped[p] = 5'b01111;
      end else begin
        row_clamped[p] = row_fine[p][4:0];
      end
    end
  end

  logic [15:0] fraction_x;
  logic [15:0] fraction_y;
  logic        locate_valid;
  logic        locate_first;
  logic        locate_segment_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locate_valid         <= 1'b0;
      locate_first         <= 1'b0;
      locate_segment_start <= 1'b0;
    end else begin
      locate_valid         <= shift_valid;
      locate_first         <= shift_first;
      locate_segment_start <= shift_segment_start;
    end
  end

  always_ff @(posedge clk) begin
    dw_slot <= shift_slot;
    for (int p = 0; p < 4; p++) begin
      dw_col[6*p +: 6]     <= column_clamped[p][9:4];
      dw_row[p]            <= ~row_clamped[p][4];
      fraction_x[4*p +: 4] <= column_clamped[p][3:0];
      fraction_y[4*p +: 4] <= row_clamped[p][3:0];
    end
  end

  // WINDOW READ
  // The fractions and flags wait for the two cycles of the store read port.
  logic [15:0] read_fraction_x;
  logic [15:0] read_fraction_y;
  logic        read_valid;
  logic        read_first;
  logic        read_segment_start;
  logic [15:0] fetch_fraction_x;
  logic [15:0] fetch_fraction_y;
  logic        fetch_valid;
  logic        fetch_first;
  logic        fetch_segment_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid          <= 1'b0;
      read_first          <= 1'b0;
      read_segment_start  <= 1'b0;
      fetch_valid         <= 1'b0;
      fetch_first         <= 1'b0;
      fetch_segment_start <= 1'b0;
    end else begin
      read_valid          <= locate_valid;
      read_first          <= locate_first;
      read_segment_start  <= locate_segment_start;
      fetch_valid         <= read_valid;
      fetch_first         <= read_first;
      fetch_segment_start <= read_segment_start;
    end
  end

  always_ff @(posedge clk) begin
    read_fraction_x  <= fraction_x;
    read_fraction_y  <= fraction_y;
    fetch_fraction_x <= read_fraction_x;
    fetch_fraction_y <= read_fraction_y;
  end

  // HORIZONTAL BLEND
  logic [11:0] upper_next [4];
  logic [11:0] lower_next [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      upper_next[p] = blend(dw_pix[32*p +: 8], dw_pix[32*p+8 +: 8], fetch_fraction_x[4*p +: 4]);
      lower_next[p] = blend(dw_pix[32*p+16 +: 8], dw_pix[32*p+24 +: 8], fetch_fraction_x[4*p +: 4]);
    end
  end

  // (16 - f) left + f right is built as left plus four shifted picks of
  // left or right, because 16 - f = ~f + 1. That needs no subtraction and
  // maps smaller than the difference form.
  function automatic logic [11:0] blend(input logic [7:0] left, input logic [7:0] right, input logic [3:0] fraction);
    logic [11:0] sum;
    sum = 12'(left);
    for (int i = 0; i < 4; i++) begin
      sum = sum + (12'(fraction[i] ? right : left) << i);
    end
    return sum;
  endfunction

  logic [11:0] upper [4];
  logic [11:0] lower [4];
  logic [15:0] blend_fraction_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dewarp_valid         <= 1'b0;
      dewarp_first         <= 1'b0;
      dewarp_segment_start <= 1'b0;
    end else begin
      dewarp_valid         <= fetch_valid;
      dewarp_first         <= fetch_first;
      dewarp_segment_start <= fetch_segment_start;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      upper[p] <= upper_next[p];
      lower[p] <= lower_next[p];
    end
    blend_fraction_y <= fetch_fraction_y;
  end

  // VERTICAL BLEND
  // The same picking form on the two horizontal sums, rounded by 128 and
  // shifted by eight, goes straight into the port registers.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      dewarp_pixels[8*p +: 8] = round_pixel(upper[p], lower[p], blend_fraction_y[4*p +: 4]);
    end
  end

  function automatic logic [7:0] round_pixel(input logic [11:0] top, input logic [11:0] bottom, input logic [3:0] fraction);
    logic [15:0] sum;
    sum = 16'(top) + 16'd128;
    for (int i = 0; i < 4; i++) begin
      sum = sum + (16'(fraction[i] ? bottom : top) << i);
    end
    return 8'(sum >> 8);
  endfunction

  // CHECKS
  /* verilator lint_off SYNCASYNCNET */
  meta_in_beat_one : assert property (@(posedge clk) disable iff (!rst_n)
    !seg_meta_valid || (beat_valid && beat_index[2:0] == 3'd1));

  state_in_step : assert property (@(posedge clk) disable iff (!rst_n)
    !active || state_strobe == (beat[2:0] == 3'd4 && beat[8:3] != 6'd63));
  /* verilator lint_on SYNCASYNCNET */

endmodule
