// Huallaga-REG scan-to-reference registration engine, top level.
module huallaga_reg #(
  parameter int W = 7                    // horizontal search positions, odd, 7 to 13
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

  // RESETS
  logic core_rst_n;
  logic port_rst_n;

  hreg_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  hreg_reset_sync u_port_reset (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (port_rst_n)
  );

  // REGISTER PORT
  logic        transfer_request;
  logic        transfer_write;
  logic [7:0]  transfer_address;
  logic [31:0] transfer_write_data;
  logic        transfer_acknowledge;
  logic [31:0] transfer_read_data;

  hreg_reg_port u_reg_port (
    .reg_clk              (reg_clk),
    .rst_n                (port_rst_n),
    .test_mode            (test_mode),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .transfer_request     (transfer_request),
    .transfer_write       (transfer_write),
    .transfer_address     (transfer_address),
    .transfer_write_data  (transfer_write_data),
    .transfer_acknowledge (transfer_acknowledge),
    .transfer_read_data   (transfer_read_data)
  );

  // REGISTER FILE
  logic [7:0]  gain_left;
  logic [7:0]  gain_drift;
  logic [6:0]  proc_noise_x;
  logic [6:0]  proc_noise_y;
  logic [31:0] meas_noise_x;
  logic [31:0] meas_noise_y;
  logic [7:0]  conf_threshold;
  logic [2:0]  recentre_rows;
  logic [11:0] init_pos_x;
  logic [11:0] init_pos_y;
  logic [7:0]  init_drift_x;
  logic [5:0]  init_drift_y;
  logic [6:0]  init_var_x;
  logic [6:0]  init_var_y;
  logic [63:0] inject_mask;
  logic [5:0]  inject_segment;
  logic        inject_armed;
  logic        inject_done;
  logic        run_start_request;
  logic [7:0]  run_number;
  logic        run_start;
  logic        run_active;
  logic        run_pending;
  logic        wait_ref_sof;
  logic        wait_cam_sof;
  logic [15:0] row_count;
  logic [15:0] ref_row_count;
  logic        count_corrected;
  logic        count_uncorrectable;
  logic        count_rows_dropped;
  logic        count_cam_framing;
  logic        count_ref_framing;
  logic        count_not_resident;
  logic        count_recentred;

  hreg_regs #(.W(W)) u_regs (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_mode            (test_mode),
    .transfer_request     (transfer_request),
    .transfer_write       (transfer_write),
    .transfer_address     (transfer_address),
    .transfer_write_data  (transfer_write_data),
    .transfer_acknowledge (transfer_acknowledge),
    .transfer_read_data   (transfer_read_data),
    .gain_left            (gain_left),
    .gain_drift           (gain_drift),
    .proc_noise_x         (proc_noise_x),
    .proc_noise_y         (proc_noise_y),
    .meas_noise_x         (meas_noise_x),
    .meas_noise_y         (meas_noise_y),
    .conf_threshold       (conf_threshold),
    .recentre_rows        (recentre_rows),
    .init_pos_x           (init_pos_x),
    .init_pos_y           (init_pos_y),
    .init_drift_x         (init_drift_x),
    .init_drift_y         (init_drift_y),
    .init_var_x           (init_var_x),
    .init_var_y           (init_var_y),
    .inject_mask          (inject_mask),
    .inject_segment       (inject_segment),
    .inject_armed         (inject_armed),
    .inject_done          (inject_done),
    .run_start_request    (run_start_request),
    .run_number           (run_number),
    .run_active           (run_active),
    .run_pending          (run_pending),
    .wait_ref_sof         (wait_ref_sof),
    .wait_cam_sof         (wait_cam_sof),
    .row_count            (row_count),
    .ref_row_count        (ref_row_count),
    .count_corrected      (count_corrected),
    .count_uncorrectable  (count_uncorrectable),
    .count_rows_dropped   (count_rows_dropped),
    .count_cam_framing    (count_cam_framing),
    .count_ref_framing    (count_ref_framing),
    .count_not_resident   (count_not_resident),
    .count_recentred      (count_recentred)
  );

  // CAMERA INPUT
  logic        beat_valid;
  logic        beat_first;
  logic [8:0]  beat_index;
  logic [31:0] beat_data;
  logic        row_first;
  logic [15:0] row_index;

  hreg_cam_in u_cam_in (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .cam_valid          (cam_valid),
    .cam_sol            (cam_sol),
    .cam_sof            (cam_sof),
    .cam_data           (cam_data),
    .run_start_request  (run_start_request),
    .beat_valid         (beat_valid),
    .beat_first         (beat_first),
    .beat_index         (beat_index),
    .beat_data          (beat_data),
    .row_first          (row_first),
    .row_index          (row_index),
    .run_start          (run_start),
    .run_active         (run_active),
    .run_pending        (run_pending),
    .wait_cam_sof       (wait_cam_sof),
    .count_rows_dropped (count_rows_dropped),
    .count_cam_framing  (count_cam_framing),
    .row_count          (row_count)
  );

  // REFERENCE FILL
  logic        retire_valid;
  logic [15:0] retire_row;
  logic        fill_write;
  logic [2:0]  fill_bank;
  logic [7:0]  fill_address;
  logic [63:0] fill_data;
  logic [15:0] stripe_base;
  logic [15:0] stripe_rows;

  hreg_ref_fill u_ref_fill (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ref_valid         (ref_valid),
    .ref_sol           (ref_sol),
    .ref_sof           (ref_sof),
    .ref_data          (ref_data),
    .ref_ready         (ref_ready),
    .run_start         (run_start),
    .retire_valid      (retire_valid),
    .retire_row        (retire_row),
    .fill_write        (fill_write),
    .fill_bank         (fill_bank),
    .fill_address      (fill_address),
    .fill_data         (fill_data),
    .stripe_base       (stripe_base),
    .stripe_rows       (stripe_rows),
    .count_ref_framing (count_ref_framing),
    .wait_ref_sof      (wait_ref_sof),
    .ref_row_count     (ref_row_count)
  );

  // WINDOW FETCH
  logic signed [9:0]  pred_h;
  logic signed [9:0]  pred_v;
  logic [7:0]         read_enable;
  logic [7:0]         read_address;
  logic [1:0]         read_residue;
  logic               seg_meta_valid;
  logic               seg_resident;
  logic               seg_top_in_image;
  logic               seg_in_row;
  logic signed [10:0] seg_w0;
  logic signed [9:0]  seg_v;
  logic [2:0]         seg_slot;
  logic               win_valid;
  logic               win_first;
  logic [2:0]         win_index;
  logic [2:0]         win_align;
  logic [2:0]         win_slot;
  logic [63:0]        win_row0;
  logic [63:0]        win_row1;
  logic [63:0]        win_row2;

  hreg_window_fetch #(.W(W)) u_window_fetch (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .beat_valid         (beat_valid),
    .beat_index         (beat_index),
    .run_start          (run_start),
    .pred_h             (pred_h),
    .pred_v             (pred_v),
    .stripe_base        (stripe_base),
    .stripe_rows        (stripe_rows),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_residue       (read_residue),
    .seg_meta_valid     (seg_meta_valid),
    .seg_resident       (seg_resident),
    .seg_top_in_image   (seg_top_in_image),
    .seg_in_row         (seg_in_row),
    .seg_w0             (seg_w0),
    .seg_v              (seg_v),
    .seg_slot           (seg_slot),
    .count_not_resident (count_not_resident),
    .win_valid          (win_valid),
    .win_first          (win_first),
    .win_index          (win_index),
    .win_align          (win_align),
    .win_slot           (win_slot)
  );

  // BANK ARRAY
  hreg_bank_array u_bank_array (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .fill_write   (fill_write),
    .fill_bank    (fill_bank),
    .fill_address (fill_address),
    .fill_data    (fill_data),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_residue (read_residue),
    .win_row0     (win_row0),
    .win_row1     (win_row1),
    .win_row2     (win_row2)
  );

  // WINDOW STORE
  logic [2:0]   dw_slot;
  logic [3:0]   dw_row;
  logic [23:0]  dw_col;
  logic [127:0] dw_pix;

  hreg_window_store #(.W(W)) u_window_store (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .win_valid (win_valid),
    .win_slot  (win_slot),
    .win_row0  (win_row0),
    .win_row1  (win_row1),
    .win_row2  (win_row2),
    .dw_slot   (dw_slot),
    .dw_row    (dw_row),
    .dw_col    (dw_col),
    .dw_pix    (dw_pix)
  );

  // SAD ARRAY AND PEAK FIT
  logic              sad_valid;
  logic [39*W-1:0]   sad_values;
  logic              meas_strobe;
  logic              meas_edge;
  logic signed [8:0] meas_dx16;
  logic signed [5:0] meas_dy16;
  logic [7:0]        meas_conf;
  logic [7:0]        meas_conf_xy;
  logic [7:0]        meas_conf_v;
  logic              meas_flat_h;
  logic              meas_flat_v;

  hreg_sad_array #(.W(W)) u_sad_array (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .beat_data  (beat_data),
    .win_valid  (win_valid),
    .win_first  (win_first),
    .win_index  (win_index),
    .win_row0   (win_row0),
    .win_row1   (win_row1),
    .win_row2   (win_row2),
    .win_align  (win_align),
    .sad_valid  (sad_valid),
    .sad_values (sad_values)
  );

  hreg_peak_fit #(.W(W)) u_peak_fit (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .sad_valid   (sad_valid),
    .sad_values  (sad_values),
    .meas_strobe (meas_strobe),
    .meas_edge   (meas_edge),
    .meas_dx16   (meas_dx16),
    .meas_dy16   (meas_dy16),
    .meas_conf   (meas_conf),
    .meas_conf_xy (meas_conf_xy),
    .meas_conf_v  (meas_conf_v),
    .meas_flat_h (meas_flat_h),
    .meas_flat_v (meas_flat_v)
  );

  // TRACKER AND FIELD STORE
  logic               state_strobe;
  logic signed [11:0] state_pos_x;
  logic signed [11:0] state_pos_y;
  logic [4:0]         state_flags;
  logic [7:0]         state_conf;
  logic               store_read;
  logic [5:0]         store_read_segment;
  logic               store_write;
  logic [5:0]         store_write_segment;
  logic [56:0]        store_write_word;
  logic [6:0]         initial_var_x;
  logic [6:0]         initial_var_y;
  logic               above_valid;
  logic [5:0]         above_segment;
  logic [56:0]        above_word;
  logic               above_corrected;
  logic               above_uncorrectable;

  hreg_tracker u_tracker (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .beat_valid          (beat_valid),
    .beat_first          (beat_first),
    .row_first           (row_first),
    .row_index           (row_index),
    .run_start           (run_start),
    .seg_meta_valid      (seg_meta_valid),
    .seg_resident        (seg_resident),
    .seg_top_in_image    (seg_top_in_image),
    .seg_in_row          (seg_in_row),
    .meas_strobe         (meas_strobe),
    .meas_edge           (meas_edge),
    .meas_dx16           (meas_dx16),
    .meas_dy16           (meas_dy16),
    .meas_conf           (meas_conf),
    .meas_conf_xy        (meas_conf_xy),
    .meas_conf_v         (meas_conf_v),
    .meas_flat_h         (meas_flat_h),
    .meas_flat_v         (meas_flat_v),
    .gain_left           (gain_left),
    .gain_drift          (gain_drift),
    .proc_noise_x        (proc_noise_x),
    .proc_noise_y        (proc_noise_y),
    .meas_noise_x        (meas_noise_x),
    .meas_noise_y        (meas_noise_y),
    .conf_threshold      (conf_threshold),
    .recentre_rows       (recentre_rows),
    .init_pos_x          (init_pos_x),
    .init_pos_y          (init_pos_y),
    .init_drift_x        (init_drift_x),
    .init_drift_y        (init_drift_y),
    .init_var_x          (init_var_x),
    .init_var_y          (init_var_y),
    .pred_h              (pred_h),
    .pred_v              (pred_v),
    .state_strobe        (state_strobe),
    .state_pos_x         (state_pos_x),
    .state_pos_y         (state_pos_y),
    .state_flags         (state_flags),
    .state_conf          (state_conf),
    .retire_valid        (retire_valid),
    .retire_row          (retire_row),
    .count_corrected     (count_corrected),
    .count_uncorrectable (count_uncorrectable),
    .count_recentred     (count_recentred),
    .store_read          (store_read),
    .store_read_segment  (store_read_segment),
    .store_write         (store_write),
    .store_write_segment (store_write_segment),
    .store_write_word    (store_write_word),
    .initial_var_x       (initial_var_x),
    .initial_var_y       (initial_var_y),
    .above_valid         (above_valid),
    .above_segment       (above_segment),
    .above_word          (above_word),
    .above_corrected     (above_corrected),
    .above_uncorrectable (above_uncorrectable)
  );

  hreg_field_store u_field_store (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .read_request        (store_read),
    .read_segment        (store_read_segment),
    .write_request       (store_write),
    .write_segment       (store_write_segment),
    .write_word          (store_write_word),
    .inject_mask         (inject_mask),
    .inject_segment      (inject_segment),
    .inject_armed        (inject_armed),
    .inject_done         (inject_done),
    .initial_var_x       (initial_var_x),
    .initial_var_y       (initial_var_y),
    .above_valid         (above_valid),
    .above_segment       (above_segment),
    .above_word          (above_word),
    .above_corrected     (above_corrected),
    .above_uncorrectable (above_uncorrectable)
  );

  // DEWARP, SCAN DELAY AND OUTPUT
  logic               dewarp_valid;
  logic               dewarp_first;
  logic               dewarp_segment_start;
  logic [31:0]        dewarp_pixels;
  logic signed [11:0] segment_pos_x;
  logic signed [11:0] segment_pos_y;
  logic [4:0]         segment_flags;
  logic [2:0]         segment_conf;
  logic [31:0]        scan_pixels;

  hreg_dewarp #(.W(W)) u_dewarp (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .beat_valid           (beat_valid),
    .beat_first           (beat_first),
    .beat_index           (beat_index),
    .seg_meta_valid       (seg_meta_valid),
    .seg_w0               (seg_w0),
    .seg_v                (seg_v),
    .seg_slot             (seg_slot),
    .state_strobe         (state_strobe),
    .state_pos_x          (state_pos_x),
    .state_pos_y          (state_pos_y),
    .state_flags          (state_flags),
    .state_conf           (state_conf),
    .dw_slot              (dw_slot),
    .dw_row               (dw_row),
    .dw_col               (dw_col),
    .dw_pix               (dw_pix),
    .dewarp_valid         (dewarp_valid),
    .dewarp_first         (dewarp_first),
    .dewarp_segment_start (dewarp_segment_start),
    .dewarp_pixels        (dewarp_pixels),
    .segment_pos_x        (segment_pos_x),
    .segment_pos_y        (segment_pos_y),
    .segment_flags        (segment_flags),
    .segment_conf         (segment_conf)
  );

  hreg_scan_delay u_scan_delay (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .beat_data   (beat_data),
    .scan_pixels (scan_pixels)
  );

  hreg_out_stream u_out_stream (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .dewarp_valid         (dewarp_valid),
    .dewarp_first         (dewarp_first),
    .dewarp_segment_start (dewarp_segment_start),
    .dewarp_pixels        (dewarp_pixels),
    .scan_pixels          (scan_pixels),
    .segment_pos_x        (segment_pos_x),
    .segment_pos_y        (segment_pos_y),
    .segment_flags        (segment_flags),
    .segment_conf         (segment_conf),
    .align_valid          (align_valid),
    .align_sol            (align_sol),
    .align_data           (align_data),
    .segment_valid        (segment_valid),
    .segment_data         (segment_data)
  );

  // TEST
  // The flow stitches the scan chains and rewires these outputs.
  assign scan_out = 8'd0;

endmodule
