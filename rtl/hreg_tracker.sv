// Segment tracker: prediction, two-axis Kalman update, drift and stripe retirement.
module hreg_tracker (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // ROW CONTROL
  input  logic               beat_valid,
  input  logic               beat_first,
  input  logic               row_first,
  input  logic [15:0]        row_index,
  input  logic               run_start,

  // WINDOW AND MEASUREMENT
  input  logic               seg_meta_valid,
  input  logic               seg_resident,
  input  logic               seg_top_in_image,
  input  logic               seg_in_row,
  input  logic               meas_strobe,
  input  logic               meas_edge,
  input  logic signed [8:0]  meas_dx16,
  input  logic signed [5:0]  meas_dy16,
  input  logic [7:0]         meas_conf,
  input  logic [7:0]         meas_conf_xy,
  input  logic [7:0]         meas_conf_v,
  input  logic               meas_flat_h,
  input  logic               meas_flat_v,

  // ROW PARAMETERS
  input  logic [7:0]         gain_left,
  input  logic [7:0]         gain_drift,
  input  logic [6:0]         proc_noise_x,
  input  logic [6:0]         proc_noise_y,
  input  logic [31:0]        meas_noise_x,
  input  logic [31:0]        meas_noise_y,
  input  logic [7:0]         conf_threshold,
  input  logic [2:0]         recentre_rows,

  // RUN PARAMETERS
  input  logic signed [11:0] init_pos_x,
  input  logic signed [11:0] init_pos_y,
  input  logic signed [7:0]  init_drift_x,
  input  logic signed [5:0]  init_drift_y,
  input  logic [6:0]         init_var_x,
  input  logic [6:0]         init_var_y,

  // PREDICTION
  output logic signed [9:0]  pred_h,
  output logic signed [9:0]  pred_v,

  // NEW STATE
  output logic               state_strobe,
  output logic signed [11:0] state_pos_x,
  output logic signed [11:0] state_pos_y,
  output logic [4:0]         state_flags,
  output logic [7:0]         state_conf,

  // RETIREMENT AND COUNTS
  output logic               retire_valid,
  output logic [15:0]        retire_row,
  output logic               count_corrected,
  output logic               count_uncorrectable,
  output logic               count_recentred,

  // FIELD STORE
  output logic               store_read,
  output logic [5:0]         store_read_segment,
  output logic               store_write,
  output logic [5:0]         store_write_segment,
  output logic [56:0]        store_write_word,
  output logic [6:0]         initial_var_x,
  output logic [6:0]         initial_var_y,
  input  logic               above_valid,
  input  logic [5:0]         above_segment,
  input  logic [56:0]        above_word,
  input  logic               above_corrected,
  input  logic               above_uncorrectable
);

  // STATE WORD LAYOUT
  localparam int LOW_LSB       = 52;
  localparam int ENTRY_BITS    = 57;   // 55 state bits, corrected, uncorrectable
  localparam int CORRECTED_BIT = 55;
  localparam int UNCORRECTABLE_BIT = 56;

  // ROW CYCLES
  localparam logic [9:0] LAST_CYCLE = 10'd543;
  localparam logic [9:0] TAIL_READ_0 = 10'd514;
  localparam logic [9:0] TAIL_READ_1 = 10'd522;

  // UPDATE STEPS
  // The y axis runs one step ahead of the x axis, so both share the three
  // multipliers and the reciprocal table. Cycles are for the y axis.
  localparam int STEP_ABOVE    = 0;   // row-above state               8s+22
  localparam int STEP_VAR_DIFF = 1;   // left variance difference      8s+23
  localparam int STEP_VAR_MUL  = 2;   // prior variance product        8s+24
  localparam int STEP_RECIP    = 3;   // measurement, reciprocal       8s+25
  localparam int STEP_GAIN_MUL = 4;   // prior variance x reciprocal   8s+26
  localparam int STEP_GAIN     = 5;   // gain, prior, innovation       8s+27
  localparam int STEP_APPLY    = 6;   // gain products                 8s+28
  localparam int STEP_STATE    = 7;   // new position and variance     8s+29
                                      // step 8 is the drift product    8s+30
  localparam int STEP_DRIFT    = 9;   // new drift, retirement centre  8s+31
  localparam int STEP_OUTPUT   = 10;  // state outputs, retirement     8s+32
  localparam int STEP_WRITE    = 11;  // field store write request     8s+33
  localparam int STEPS         = 12;

  // RECIPROCAL TABLE
  // RECIP(S) = min(65535, 65536 / S), with entry 0 unused because S >= 1.
  logic [15:0] reciprocal [256];

  for (genvar index = 0; index < 256; index++) begin : reciprocal_entry
    localparam int QUOTIENT = 65536 / ((index < 2) ? 1 : index);

    assign reciprocal[index] = (QUOTIENT > 65535) ? 16'hFFFF : 16'(QUOTIENT);
  end

  // ARITHMETIC HELPERS
  function automatic logic signed [11:0] saturate_position(input logic signed [23:0] value);
    if (value > 24'sd2047) begin
      return 12'sd2047;
    end else if (value < -24'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  function automatic logic signed [7:0] saturate_drift(input logic signed [14:0] value, input int limit);
    if (value > limit) begin
      return 8'(limit);
    end else if (value < -limit - 1) begin
      return 8'(-limit - 1);
    end
    return value[7:0];
  endfunction

  // Rounded search centre of a position plus drift, in whole pixels or rows.
  function automatic logic signed [9:0] search_centre(input logic signed [12:0] sum);
    logic signed [13:0] rounded;
    rounded = ($signed({sum[12], sum}) + 14'sd8) >>> 4;
    if (rounded > 14'sd128) begin
      return 10'sd128;
    end else if (rounded < -14'sd128) begin
      return -10'sd128;
    end
    return rounded[9:0];
  endfunction

  function automatic logic signed [12:0] position_sum(input logic [56:0] word, input int pos_lsb,
                                                      input int drift_lsb, input int drift_bits);
    logic signed [11:0] position;
    logic signed [7:0]  drift;
    position = word[pos_lsb +: 12];
    if (drift_bits == 8) begin
      drift = word[drift_lsb +: 8];
    end else begin
      drift = {{2{word[drift_lsb + 5]}}, word[drift_lsb +: 6]};
    end
    return 13'(position) + 13'(drift);
  endfunction

  // ROW COUNTER
  logic [9:0] row_cycle;     // cycle within the row, 0 when idle
  logic       row_start;
  logic       row_is_first;

  assign row_start = beat_valid && beat_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_cycle <= '0;
      row_is_first <= 1'b0;
    end else begin
      if (row_start) begin
        row_cycle <= 10'd1;
        row_is_first <= row_first;
      end else if (row_cycle != '0 && row_cycle != LAST_CYCLE) begin
        row_cycle <= row_cycle + 10'd1;
      end else begin
        row_cycle <= '0;
      end
    end
  end

  // PARAMETERS
  logic        run_clk;
  logic        row_clk;
  logic [54:0] initial_word;
  logic [54:0] initial_state;
  logic [7:0]  left_gain;
  logic [7:0]  drift_gain;
  logic [6:0]  process_noise [2];
  logic [31:0] measurement_noise [2];
  logic [7:0]  threshold;
  logic [2:0]  recentre_limit;

  hreg_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run_start),
    .test_enable (test_mode),
    .gated_clk   (run_clk)
  );

  hreg_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_start),
    .test_enable (test_mode),
    .gated_clk   (row_clk)
  );

  assign initial_word = {3'd0, init_var_y, init_drift_y, init_pos_y, init_var_x, init_drift_x, init_pos_x};

  always_ff @(posedge run_clk) begin
    initial_state <= initial_word;
  end

  always_ff @(posedge row_clk) begin
    left_gain <= gain_left;
    drift_gain <= gain_drift;
    process_noise[0] <= proc_noise_x;
    process_noise[1] <= proc_noise_y;
    measurement_noise[0] <= meas_noise_x;
    measurement_noise[1] <= meas_noise_y;
    threshold <= conf_threshold;
    recentre_limit <= recentre_rows;
  end

  assign initial_var_x = initial_state[26:20];
  assign initial_var_y = initial_state[51:45];

  // FIELD STORE READS
  // Requested one cycle ahead of the pins: segment s at 8s-12, segments 0
  // and 1 of the next row at 516 and 524. A first row reads nothing.
  logic       read_in_row;
  logic       read_in_tail;

  assign read_in_row = row_cycle[2:0] == 3'd2 && row_cycle <= 10'd490 && !row_is_first;
  assign read_in_tail = row_cycle == TAIL_READ_0 || row_cycle == TAIL_READ_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_read <= 1'b0;
      store_read_segment <= '0;
    end else begin
      store_read <= read_in_row || read_in_tail;
      if (read_in_tail) begin
        store_read_segment <= {5'd0, row_cycle[3]};
      end else begin
        store_read_segment <= row_cycle[8:3] + 6'd2;
      end
    end
  end

  // ROW-ABOVE RING
  // Four entries suffice: the word of segment s+4 lands at edge 8s+25, after
  // both axes have taken segment s in cycles 8s+22 and 8s+23.
  logic [3:0][ENTRY_BITS-1:0] ring;

  for (genvar slot = 0; slot < 4; slot++) begin : ring_entry
    logic                  load;
    logic                  gated_clk;
    logic [ENTRY_BITS-1:0] value;

    assign load = above_valid && above_segment[1:0] == slot;

    hreg_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= {above_uncorrectable, above_corrected, above_word[54:0]};
    end

    assign ring[slot] = value;
  end

  // PREDICTION
  logic signed [9:0] staged_h;
  logic signed [9:0] staged_v;
  logic              pred_advance;
  logic              pred_shift;

  assign pred_advance = row_cycle[2:0] == 3'd1 && row_cycle <= 10'd497;
  assign pred_shift = pred_advance || (above_valid && above_segment == 6'd1);

  logic [56:0] centre_word;
  logic signed [9:0] centre_h;
  logic signed [9:0] centre_v;

  // A run's first row may start in the cycle after run_start and check
  // segment 0 in that cycle, so the initial prediction is loaded at the run
  // start itself, from the INIT inputs rather than from initial_state.
  assign centre_word = run_start ? {2'b0, initial_word} : above_word;
  assign centre_h = search_centre(position_sum(centre_word, 0, 12, 8));
  assign centre_v = search_centre(position_sum(centre_word, 27, 39, 6));

  // Segments 0 and 1 arrive together in the row's tail: segment 0 goes to
  // the output as segment 1 is staged, and segment 1 follows after beat 0.
  always_ff @(posedge clk) begin
    if (run_start || above_valid) begin
      staged_h <= centre_h;
      staged_v <= centre_v;
    end
    if (run_start) begin
      pred_h <= centre_h;
      pred_v <= centre_v;
    end else if (pred_shift) begin
      pred_h <= staged_h;
      pred_v <= staged_v;
    end
  end

  // RESIDENCY
  logic [3:0] resident;
  logic [3:0] top_in_image;
  logic [3:0] in_row;

  always_ff @(posedge clk) begin
    if (seg_meta_valid) begin
      resident[row_cycle[4:3]] <= seg_resident;
      top_in_image[row_cycle[4:3]] <= seg_top_in_image;
      in_row[row_cycle[4:3]] <= seg_in_row;
    end
  end

  // STEP SEQUENCE
  logic               update_start;
  logic [5:0]         update_segment;
  logic [STEPS-1:0]   step;
  logic [STEPS-1:0]   step_clk;

  assign update_start = row_cycle[2:0] == 3'd5 && row_cycle >= 10'd21 && row_cycle <= 10'd525;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[STEPS-2:0], update_start};
    end
  end

  always_ff @(posedge clk) begin
    if (update_start) begin
      update_segment <= 6'(row_cycle[9:3] - 7'd2);
    end
  end

  // Steps 2, 5, 6 and 11 load no register of their own.
  localparam logic [STEPS-1:0] GATED_STEPS = 12'b0111_1001_1011;

  for (genvar index = 0; index < STEPS; index++) begin : step_gate
    if (GATED_STEPS[index]) begin : gate
      hreg_clock_gate u_gate (
        .clk         (clk),
        .enable      (step[index]),
        .test_enable (test_mode),
        .gated_clk   (step_clk[index])
      );
    end else begin : no_gate
      assign step_clk[index] = 1'b0;
    end
  end

  // ROW-ABOVE STATE OF THE SEGMENT
  // Segment 0 re-centres on entry 1 as late as cycle 30, and segment 5
  // replaces that entry only at edge 33.
  logic [ENTRY_BITS-1:0] above_state;
  logic [ENTRY_BITS-1:0] segment_one_state;

  // The entry is picked by a one-hot register of its own rather than by
  // update_segment, whose wide fan-out made the select the longest path into
  // the row-above registers.
  logic [3:0] ring_pick;
  logic       initial_pick;

  always_ff @(posedge clk) begin
    if (update_start) begin
      ring_pick <= row_is_first ? 4'b0000 : 4'b0001 << 2'(row_cycle[4:3] - 2'd2);
      initial_pick <= row_is_first;
    end
  end

  always_comb begin
    above_state = initial_pick ? {2'b00, initial_state} : '0;
    for (int entry = 0; entry < 4; entry++) begin
      if (ring_pick[entry]) begin
        above_state = above_state | ring[entry];
      end
    end
  end

  assign segment_one_state = row_is_first ? {2'b00, initial_state} : ring[1];

  logic [5:0] a_segment;
  logic       a_zero;
  logic [2:0] a_low_count;
  logic       a_corrected;
  logic       a_uncorrectable;

  always_ff @(posedge step_clk[STEP_ABOVE]) begin
    a_segment <= update_segment;
    a_zero <= update_segment == 6'd0;
    a_low_count <= above_state[LOW_LSB +: 3];
    a_corrected <= above_state[CORRECTED_BIT];
    a_uncorrectable <= above_state[UNCORRECTABLE_BIT];
  end

  // MEASUREMENT FLAGS
  logic       sample_resident;
  logic       sample_valid;
  logic [1:0] sample_measured;    // per axis, index 1 is y
  logic [7:0] sample_conf;
  logic       sample_low;
  logic [2:0] sample_low_count;
  logic       m_resident;
  logic [1:0] m_gain;             // per axis, the measurement is taken
  logic [7:0] m_conf;
  logic       m_low;
  logic [2:0] m_low_count;
  logic       m_recentre;
  logic       m_in_row;

  assign sample_resident = resident[a_segment[1:0]];
  assign sample_valid = sample_resident && !meas_edge;
  // A window whose top row lies above the image gives no vertical
  // measurement, and the segment's confidence is then 0.
  assign sample_measured = {sample_valid && !meas_flat_v && top_in_image[a_segment[1:0]],
                            sample_valid && !meas_flat_h};
  assign sample_conf = sample_measured[1] ? meas_conf_xy : 8'd0;
  assign sample_low = !sample_measured[1] || sample_conf < threshold;
  assign sample_low_count = !sample_low ? 3'd0 : (a_low_count == 3'd7) ? 3'd7 : a_low_count + 3'd1;

  always_ff @(posedge step_clk[STEP_RECIP]) begin
    m_resident <= sample_resident;
    // The vertical axis takes its measurement only when its own confidence
    // reaches the threshold; otherwise it coasts on prediction and prior.
    m_gain <= {sample_measured[1] && meas_conf_v >= threshold, sample_measured[0]};
    m_conf <= sample_conf;
    m_low <= sample_low;
    m_low_count <= sample_low_count;
    m_recentre <= !sample_resident || (recentre_limit != 3'd0 && sample_low_count >= recentre_limit);
    m_in_row <= in_row[a_segment[1:0]];
  end

  // AXIS STATE
  // Index 0 is the x axis, index 1 the y axis.
  logic signed [12:0] above_sum [2];     // row-above position plus drift
  logic signed [11:0] above_pred [2];
  logic [6:0]         above_pv [2];
  logic signed [7:0]  above_drift [2];
  logic signed [12:0] measured [2];
  logic [6:0]         prior_var [2];
  logic signed [11:0] n_pos [2];
  logic [6:0]         n_var [2];
  logic signed [7:0]  n_drift [2];
  logic signed [7:0]  one_drift [2];     // segment 1's row-above drift
  logic signed [12:0] one_sum [2];

  // SHARED DATAPATH CLOCKS
  logic blend_operand_clk;
  logic blend_result_clk;
  logic gain_operand_clk;
  logic gain_result_clk;
  logic apply_operand_clk;
  logic apply_result_clk;

  hreg_clock_gate u_blend_operand_gate (
    .clk         (clk),
    .enable      (|step[STEP_VAR_DIFF +: 4]),
    .test_enable (test_mode),
    .gated_clk   (blend_operand_clk)
  );

  hreg_clock_gate u_blend_result_gate (
    .clk         (clk),
    .enable      (|step[STEP_VAR_MUL +: 4]),
    .test_enable (test_mode),
    .gated_clk   (blend_result_clk)
  );

  hreg_clock_gate u_gain_operand_gate (
    .clk         (clk),
    .enable      (|step[STEP_RECIP +: 4]),
    .test_enable (test_mode),
    .gated_clk   (gain_operand_clk)
  );

  hreg_clock_gate u_gain_result_gate (
    .clk         (clk),
    .enable      (|step[STEP_GAIN_MUL +: 4]),
    .test_enable (test_mode),
    .gated_clk   (gain_result_clk)
  );

  hreg_clock_gate u_apply_operand_gate (
    .clk         (clk),
    .enable      (|step[STEP_GAIN +: 4]),
    .test_enable (test_mode),
    .gated_clk   (apply_operand_clk)
  );

  hreg_clock_gate u_apply_result_gate (
    .clk         (clk),
    .enable      (|step[STEP_APPLY +: 4]),
    .test_enable (test_mode),
    .gated_clk   (apply_result_clk)
  );

  // PRIOR BLEND
  // Computes (base << 8 + g d) >>> 8 for the variance, then the position,
  // of y and x in turn. Segment 0 has no left neighbour, so d is zero.
  logic signed [12:0] blend_difference;
  logic signed [20:0] blend_base;
  logic signed [21:0] blend_result;
  logic signed [12:0] next_difference;
  logic signed [20:0] next_base;

  always_comb begin
    if (step[STEP_VAR_DIFF]) begin
      next_difference = 13'(n_var[1]) - 13'(above_pv[1]);
      next_base = 21'(above_pv[1]) <<< 8;
    end else if (step[STEP_VAR_DIFF + 1]) begin
      next_difference = 13'(n_var[0]) - 13'(above_pv[0]);
      next_base = 21'(above_pv[0]) <<< 8;
    end else if (step[STEP_RECIP]) begin
      next_difference = 13'(n_pos[1]) - 13'(above_pred[1]);
      next_base = 21'(above_pred[1]) <<< 8;
    end else begin
      next_difference = 13'(n_pos[0]) - 13'(above_pred[0]);
      next_base = 21'(above_pred[0]) <<< 8;
    end
    if (a_zero) begin
      next_difference = '0;
    end
  end

  always_ff @(posedge blend_operand_clk) begin
    blend_difference <= next_difference;
    blend_base <= next_base;
  end

  always_ff @(posedge blend_result_clk) begin
    blend_result <= blend_base + $signed({1'b0, left_gain}) * blend_difference;
  end

  // RECIPROCAL
  logic [7:0] noise;
  logic [8:0] noise_sum;
  logic [7:0] innovation_var;

  // An axis without a measurement takes no gain, so the entries need no gating.
  assign noise = step[STEP_RECIP] ? measurement_noise[1][8 * meas_conf_xy[7:6] +: 8]
                                  : measurement_noise[0][8 * meas_conf[7:6] +: 8];
  assign noise_sum = blend_result[14:8] + noise;

  always_comb begin
    if (noise_sum == 9'd0) begin
      innovation_var = 8'd1;
    end else if (noise_sum[8]) begin
      innovation_var = 8'd255;
    end else begin
      innovation_var = noise_sum[7:0];
    end
  end

  // GAIN
  // Multiplies the prior variance by RECIP(S), then the gain by the
  // innovation, of y and x in turn.
  logic [8:0]         gain_factor;
  logic signed [16:0] gain_multiplicand;
  logic signed [25:0] gain_result;
  logic [15:0]        rounded_gain;
  logic [8:0]         kalman_gain;
  logic signed [11:0] next_prior;
  logic signed [13:0] innovation;

  assign rounded_gain = 16'((gain_result[23:0] + 24'd128) >> 8);
  assign kalman_gain = !m_gain[step[STEP_GAIN] ? 1 : 0] ? 9'd0
                     : (rounded_gain > 16'd256) ? 9'd256 : rounded_gain[8:0];
  assign next_prior = saturate_position(24'($signed(blend_result[21:8])));
  assign innovation = 14'(step[STEP_GAIN] ? measured[1] : measured[0]) - 14'(next_prior);

  always_ff @(posedge gain_operand_clk) begin
    if (step[STEP_RECIP] || step[STEP_RECIP + 1]) begin
      gain_factor <= {2'b00, blend_result[14:8]};
      gain_multiplicand <= $signed({1'b0, reciprocal[innovation_var]});
    end else begin
      gain_factor <= kalman_gain;
      gain_multiplicand <= 17'(innovation);
    end
  end

  always_ff @(posedge gain_result_clk) begin
    gain_result <= $signed({1'b0, gain_factor}) * gain_multiplicand;
  end

  // STATE AND DRIFT
  // Multiplies the gain by the prior variance, then the drift gain by the
  // position error plus the row-above drift, of y and x in turn. A
  // re-centred segment zeroes the drift gain and takes the drift it copies
  // as the base.
  logic [8:0]         apply_factor;
  logic signed [13:0] apply_multiplicand;
  logic signed [15:0] apply_base;
  logic signed [22:0] apply_result;
  logic               state_axis;         // 1 while the y axis is in STEP_STATE
  logic signed [11:0] kalman_pos;
  logic signed [11:0] recentre_pos;
  logic signed [7:0]  recentre_drift;
  logic               nearest_valid;      // a confident segment so far in the row
  logic               last_valid;         // the row above had a confident segment
  logic signed [11:0] nearest_pos [2];
  logic signed [7:0]  nearest_drift [2];
  logic signed [11:0] last_pos [2];
  logic signed [7:0]  last_drift [2];
  logic signed [11:0] next_pos;
  logic [6:0]         next_var;
  logic signed [13:0] position_error;
  logic signed [14:0] kalman_sum;
  logic signed [15:0] error_sum;

  // POSITION OPERANDS OF THE STATE STEP
  // The priors pass through two registers, so the second one holds the prior
  // of the axis in STEP_STATE. It and the row-above sum beside it need no
  // axis select in front of the position sums, which are the longest path
  // of the update.
  logic signed [11:0] prior_next;
  logic signed [11:0] prior_now;
  logic signed [12:0] above_now;

  always_ff @(posedge gain_result_clk) begin
    prior_next <= next_prior;
  end

  always_ff @(posedge apply_result_clk) begin
    prior_now <= prior_next;
    above_now <= above_sum[step[STEP_APPLY] ? 1 : 0];
  end

  assign state_axis = step[STEP_STATE];
  assign kalman_sum = 15'(prior_now) + 15'($signed(gain_result[22:8]));
  assign kalman_pos = saturate_position(24'(kalman_sum));
  // A re-centred segment takes the nearest source to its left in this row,
  // else the row above's last source, predicted; else its left neighbour,
  // or for segment 0 segment 1's prediction. A source is a confident
  // segment whose window lies within the row.
  always_comb begin
    if (nearest_valid) begin
      recentre_pos = nearest_pos[state_axis];
      recentre_drift = nearest_drift[state_axis];
    end else if (last_valid) begin
      recentre_pos = last_pos[state_axis];
      recentre_drift = last_drift[state_axis];
    end else if (a_zero) begin
      recentre_pos = saturate_position(24'(one_sum[state_axis]));
      recentre_drift = one_drift[state_axis];
    end else begin
      recentre_pos = n_pos[state_axis];
      recentre_drift = n_drift[state_axis];
    end
  end
  assign next_pos = m_recentre ? recentre_pos : kalman_pos;
  assign next_var = m_recentre ? (state_axis ? initial_state[45 +: 7] : initial_state[20 +: 7])
                               : prior_var[state_axis] - apply_result[14:8];
  // The error is summed beside the saturation rather than after it, to keep
  // this step within the cycle.
  assign error_sum = 16'(prior_now) + 16'($signed(gain_result[22:8])) - 16'(above_now);

  always_comb begin
    if (kalman_sum > 15'sd2047) begin
      position_error = 14'sd2047 - 14'(above_now);
    end else if (kalman_sum < -15'sd2048) begin
      position_error = -14'sd2048 - 14'(above_now);
    end else begin
      position_error = error_sum[13:0];
    end
  end

  always_ff @(posedge apply_operand_clk) begin
    if (step[STEP_GAIN] || step[STEP_GAIN + 1]) begin
      apply_factor <= kalman_gain;
      apply_multiplicand <= 14'(prior_var[step[STEP_GAIN] ? 1 : 0]);
      apply_base <= '0;
    end else begin
      apply_factor <= m_recentre ? 9'd0 : {1'b0, drift_gain};
      apply_multiplicand <= position_error;
      // Half an LSB rounds the drift step, so that a small drift of either
      // sign decays once the position stays.
      apply_base <= {m_recentre ? recentre_drift : above_drift[state_axis], 8'h80};
    end
  end

  always_ff @(posedge apply_result_clk) begin
    apply_result <= apply_base + $signed({1'b0, apply_factor}) * apply_multiplicand;
  end

  // NEW SEGMENT FLAGS
  logic [5:0] n_segment;
  logic       n_zero;
  logic [2:0] n_low_count;
  logic       n_confident;
  logic       n_source;           // confident, with its whole window within the row
  logic [4:0] n_flags;
  logic [7:0] n_conf;

  always_ff @(posedge step_clk[STEP_STATE]) begin
    n_segment <= a_segment;
    n_zero <= a_zero;
    n_low_count <= m_recentre ? 3'd0 : m_low_count;
    n_confident <= !m_low && !m_recentre;
    n_source <= !m_low && !m_recentre && m_in_row;
    n_flags <= {a_corrected, a_uncorrectable, m_recentre, m_low, !m_resident};
    n_conf <= m_conf;
  end

  // AXIS REGISTERS
  for (genvar axis = 0; axis < 2; axis++) begin : axis_state
    localparam int LAG        = (axis == 0) ? 1 : 0;
    localparam int POS_LSB    = (axis == 0) ? 0 : 27;
    localparam int DRIFT_LSB  = (axis == 0) ? 12 : 39;
    localparam int DRIFT_BITS = (axis == 0) ? 8 : 6;
    localparam int VAR_LSB    = (axis == 0) ? 20 : 45;

    logic signed [12:0] sum;
    logic [7:0]         noisy_var;
    logic signed [12:0] above_sum_q;
    logic signed [11:0] above_pred_q;
    logic [6:0]         above_pv_q;
    logic signed [7:0]  above_drift_q;
    logic signed [12:0] measured_q;
    logic [6:0]         prior_var_q;
    logic signed [11:0] n_pos_q;
    logic [6:0]         n_var_q;
    logic signed [7:0]  n_drift_q;

    assign sum = position_sum(above_state, POS_LSB, DRIFT_LSB, DRIFT_BITS);
    assign noisy_var = above_state[VAR_LSB +: 7] + process_noise[axis];
    assign one_sum[axis] = position_sum(segment_one_state, POS_LSB, DRIFT_LSB, DRIFT_BITS);
    assign one_drift[axis] = 8'(signed'(segment_one_state[DRIFT_LSB +: DRIFT_BITS]));

    always_ff @(posedge step_clk[STEP_ABOVE + LAG]) begin
      above_sum_q <= sum;
      above_pred_q <= saturate_position(24'(sum));
      above_pv_q <= noisy_var[7] ? 7'd127 : noisy_var[6:0];
      above_drift_q <= 8'(signed'(above_state[DRIFT_LSB +: DRIFT_BITS]));
    end

    always_ff @(posedge step_clk[STEP_RECIP + LAG]) begin
      if (axis == 0) begin
        measured_q <= 13'($signed({search_centre(above_sum_q), 4'd0}) + 14'(meas_dx16));
      end else begin
        measured_q <= 13'($signed({search_centre(above_sum_q), 4'd0}) + 14'(meas_dy16));
      end
      prior_var_q <= blend_result[14:8];
    end

    always_ff @(posedge step_clk[STEP_STATE + LAG]) begin
      n_pos_q <= next_pos;
      n_var_q <= next_var;
    end

    always_ff @(posedge step_clk[STEP_DRIFT + LAG]) begin
      if (DRIFT_BITS == 8) begin
        n_drift_q <= saturate_drift($signed(apply_result[22:8]), 127);
      end else begin
        n_drift_q <= saturate_drift($signed(apply_result[22:8]), 31);
      end
    end

    assign above_sum[axis] = above_sum_q;
    assign above_pred[axis] = above_pred_q;
    assign above_pv[axis] = above_pv_q;
    assign above_drift[axis] = above_drift_q;
    assign measured[axis] = measured_q;
    assign prior_var[axis] = prior_var_q;
    assign n_pos[axis] = n_pos_q;
    assign n_var[axis] = n_var_q;
    assign n_drift[axis] = n_drift_q;
  end

  // STATE OUTPUTS
  always_ff @(posedge step_clk[STEP_OUTPUT]) begin
    state_pos_x <= n_pos[0];
    state_pos_y <= n_pos[1];
    state_flags <= n_flags;
    state_conf <= n_conf;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_strobe <= 1'b0;
      count_corrected <= 1'b0;
      count_uncorrectable <= 1'b0;
      count_recentred <= 1'b0;
    end else begin
      state_strobe <= step[STEP_OUTPUT];
      count_corrected <= step[STEP_OUTPUT] && n_flags[4];
      count_uncorrectable <= step[STEP_OUTPUT] && n_flags[3];
      count_recentred <= step[STEP_OUTPUT] && n_flags[2];
    end
  end

  // FIELD STORE WRITE
  assign store_write_segment = n_segment;
  assign store_write_word = {1'b0, n_confident, n_low_count,
                             n_var[1], n_drift[1][5:0], n_pos[1],
                             n_var[0], n_drift[0], n_pos[0]};

  // RE-CENTRING SOURCES
  // The state word of the nearest confident segment so far in the row is
  // taken at its write request, eight cycles before the next segment's
  // state step. At a row's start it becomes the row above's last confident
  // segment, whose prediction is formed then; a run's first row has none.
  // A segment whose window reaches past the row's first or last word reads
  // zero words there and may be confident while wrong, so it is no source.
  logic        nearest_load;
  logic        nearest_clk;
  logic [54:0] nearest_word;

  assign nearest_load = step[STEP_WRITE] && n_source;

  hreg_clock_gate u_nearest_gate (
    .clk         (clk),
    .enable      (nearest_load),
    .test_enable (test_mode),
    .gated_clk   (nearest_clk)
  );

  always_ff @(posedge nearest_clk) begin
    nearest_word <= store_write_word[54:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nearest_valid <= 1'b0;
      last_valid <= 1'b0;
    end else if (row_start) begin
      nearest_valid <= 1'b0;
      last_valid <= nearest_valid && !row_first;
    end else if (nearest_load) begin
      nearest_valid <= 1'b1;
    end
  end

  always_ff @(posedge row_clk) begin
    last_pos[0] <= saturate_position(24'(position_sum({2'b00, nearest_word}, 0, 12, 8)));
    last_pos[1] <= saturate_position(24'(position_sum({2'b00, nearest_word}, 27, 39, 6)));
    last_drift[0] <= nearest_drift[0];
    last_drift[1] <= nearest_drift[1];
  end

  assign nearest_pos[0] = nearest_word[0 +: 12];
  assign nearest_pos[1] = nearest_word[27 +: 12];
  assign nearest_drift[0] = nearest_word[12 +: 8];
  assign nearest_drift[1] = 8'(signed'(nearest_word[39 +: 6]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_write <= 1'b0;
    end else begin
      store_write <= step[STEP_WRITE];
    end
  end

  // RETIREMENT
  // The centre is taken from the y drift product beside its saturation.
  // Segment 63's places are stored at the end of cycle 536, its retirement
  // is ready at cycle 538 and base moves at 539.
  logic signed [7:0] retire_drift;
  logic signed [9:0] retire_centre;

  assign retire_drift = saturate_drift($signed(apply_result[22:8]), 31);

  always_ff @(posedge step_clk[STEP_DRIFT]) begin
    retire_centre <= search_centre(13'(n_pos[1]) + 13'(retire_drift));
  end

  // The lowest centre over all segments, and the four lowest in ascending
  // order, with their count (up to four), over the segments that have not
  // been low confidence for three rows or more. The anchor is the fourth of
  // those, so that up to three segments cannot hold the stripe back, and
  // any segment holds it one row below the anchor. With fewer than four
  // such segments the stripe keeps the lowest centre of all.
  logic signed [9:0]  least_all;
  logic signed [9:0]  least [4];
  logic [2:0]         least_count;
  logic signed [9:0]  next_all;
  logic signed [9:0]  next_least [4];
  logic [2:0]         count_before;
  logic [2:0]         next_count;
  logic               eligible;
  logic [3:0]         below;

  always_comb begin
    if (n_zero || retire_centre < least_all) begin
      next_all = retire_centre;
    end else begin
      next_all = least_all;
    end
    eligible = n_low_count < 3'd3;
    count_before = n_zero ? 3'd0 : least_count;
    // below[i]: the new centre goes at or before place i (an empty place counts)
    for (int i = 0; i < 4; i++) begin
      below[i] = (count_before <= 3'(i)) || (retire_centre < least[i]);
    end
    next_least = least;
    next_count = count_before;
    if (eligible) begin
      for (int i = 0; i < 4; i++) begin
        if (i > 0 && below[i - 1]) begin
          next_least[i] = least[i - 1];
        end else if (below[i]) begin
          next_least[i] = retire_centre;
        end
      end
      next_count = (count_before == 3'd4) ? 3'd4 : count_before + 3'd1;
    end
  end

  always_ff @(posedge step_clk[STEP_OUTPUT]) begin
    least_all <= next_all;
    least <= next_least;
    least_count <= next_count;
  end

  // The row that the stripe keeps is formed in the cycle after segment 63's
  // places are stored, from those registers: the row index plus least_all
  // with fewer than four places filled, else plus the fourth place, one row
  // less when least_all lies below it.
  logic               retire_step;        // the cycle after segment 63's output step
  logic signed [9:0]  need_offset;
  logic signed [17:0] need;

  always_comb begin
    if (least_count != 3'd4) begin
      need_offset = least_all;
    end else if (least_all < least[3]) begin
      need_offset = least[3] - 10'sd1;
    end else begin
      need_offset = least[3];
    end
    need = $signed({2'b00, row_index}) + 18'(need_offset);
  end

  always_ff @(posedge clk) begin
    if (retire_step) begin
      retire_row <= need[17] ? 16'd0 : need[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_step <= 1'b0;
      retire_valid <= 1'b0;
    end else begin
      retire_step <= step[STEP_OUTPUT] && n_segment == 6'd63;
      retire_valid <= retire_step;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) (!step[STEP_RECIP] || meas_strobe));

endmodule
