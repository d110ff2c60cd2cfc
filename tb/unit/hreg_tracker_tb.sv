// Unit testbench of the tracker and field store against the reference model's vectors.
module hreg_tracker_tb;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // STIMULUS
  logic               beat_valid = 1'b0;
  logic               beat_first = 1'b0;
  logic               row_first = 1'b0;
  logic [15:0]        row_index = '0;
  logic               run_start = 1'b0;
  logic               seg_meta_valid = 1'b0;
  logic               seg_resident = 1'b0;
  logic               meas_strobe = 1'b0;
  logic               meas_edge = 1'b0;
  logic signed [8:0]  meas_dx16 = '0;
  logic signed [5:0]  meas_dy16 = '0;
  logic [7:0]         meas_conf = '0;
  logic               meas_flat_h = 1'b0;
  logic               meas_flat_v = 1'b0;
  logic [7:0]         gain_left = '0;
  logic [7:0]         gain_drift = '0;
  logic [6:0]         proc_noise_x = '0;
  logic [6:0]         proc_noise_y = '0;
  logic [31:0]        meas_noise_x = '0;
  logic [31:0]        meas_noise_y = '0;
  logic [7:0]         conf_threshold = '0;
  logic [2:0]         recentre_rows = '0;
  logic signed [11:0] init_pos_x = '0;
  logic signed [11:0] init_pos_y = '0;
  logic signed [7:0]  init_drift_x = '0;
  logic signed [5:0]  init_drift_y = '0;
  logic [6:0]         init_var_x = '0;
  logic [6:0]         init_var_y = '0;
  logic [63:0]        inject_mask = '0;
  logic [5:0]         inject_segment = '0;
  logic               inject_armed = 1'b0;

  // DUT OUTPUTS
  logic signed [9:0]  pred_h;
  logic signed [9:0]  pred_v;
  logic               state_strobe;
  logic signed [11:0] state_pos_x;
  logic signed [11:0] state_pos_y;
  logic [4:0]         state_flags;
  logic [7:0]         state_conf;
  logic               retire_valid;
  logic [15:0]        retire_row;
  logic               count_corrected;
  logic               count_uncorrectable;
  logic               count_recentred;
  logic               inject_done;

  // TRACKER TO FIELD STORE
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
    .rst_n               (rst_n),
    .test_mode           (1'b0),
    .beat_valid          (beat_valid),
    .beat_first          (beat_first),
    .row_first           (row_first),
    .row_index           (row_index),
    .run_start           (run_start),
    .seg_meta_valid      (seg_meta_valid),
    .seg_resident        (seg_resident),
    .meas_strobe         (meas_strobe),
    .meas_edge           (meas_edge),
    .meas_dx16           (meas_dx16),
    .meas_dy16           (meas_dy16),
    .meas_conf           (meas_conf),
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
    .rst_n               (rst_n),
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

  // VECTORS
  int stimulus_file;
  int expected_file;
  int errors = 0;
  int checks = 0;

  int signed expect_h [64];
  int signed expect_v [64];
  int signed expect_x [64];
  int signed expect_y [64];
  int        expect_flags [64];
  int        expect_conf [64];
  int        expect_retire;

  int        meas_resident [64];
  int        meas_edge_bit [64];
  int signed meas_x [64];
  int signed meas_y [64];
  int        meas_confidence [64];
  int        meas_flat_h_bit [64];
  int        meas_flat_v_bit [64];

  int        injection_segment [4];
  longint    injection_mask [4];
  int        injection_count;
  int        injection_next;

  // CYCLE BOOKKEEPING
  int  row_cycle = -1;          // cycle within the current row, -1 before the first
  bit  in_first_row = 1'b0;
  int  strobes_seen = 0;
  int  retire_seen = 0;
  int  counted [3] = '{0, 0, 0};
  int  injections_done = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL row cycle %0d: %s", row_cycle, message);
    end
  endtask

  // Inputs are driven one time unit after the edge, so a value set in cycle
  // t is what a register loaded at edge t would hold.
  task automatic next_cycle();
    @(posedge clk);
    #1;
    if (row_cycle >= 0) begin
      row_cycle++;
    end
  endtask

  // OUTPUT CHECKS
  always @(posedge clk) begin
    #2;
    if (rst_n) begin
      if ((^{state_strobe, retire_valid, count_corrected, count_uncorrectable, count_recentred, inject_done,
             store_read, store_write, above_valid}) === 1'bx) begin
        fail($sformatf("unknown control output %b", {state_strobe, retire_valid, count_corrected, count_uncorrectable,
                       count_recentred, inject_done, store_read, store_write, above_valid}));
      end
      if (state_strobe) begin
        int segment;
        segment = (row_cycle - 33) / 8;
        checks++;
        if (row_cycle < 33 || (row_cycle - 33) % 8 != 0 || segment > 63) begin
          fail($sformatf("state strobe out of slot"));
        end else begin
          strobes_seen++;
          if (state_pos_x !== 12'(expect_x[segment]) || state_pos_y !== 12'(expect_y[segment]) ||
              state_flags !== 5'(expect_flags[segment]) || state_conf !== 8'(expect_conf[segment])) begin
            fail($sformatf("segment %0d state x %0d y %0d flags %b conf %0d, expected x %0d y %0d flags %b conf %0d",
                           segment, state_pos_x, state_pos_y, state_flags, state_conf, expect_x[segment],
                           expect_y[segment], 5'(expect_flags[segment]), expect_conf[segment]));
          end
        end
      end
      if (retire_valid) begin
        checks++;
        retire_seen++;
        if (row_cycle != 537) begin
          fail("retire_valid out of slot");
        end
        if (retire_row !== 16'(expect_retire)) begin
          fail($sformatf("retire row %0d, expected %0d", retire_row, expect_retire));
        end
      end
      if (count_corrected) counted[0]++;
      if (count_uncorrectable) counted[1]++;
      if (count_recentred) counted[2]++;
      if (u_field_store.memory_enable) begin
        if (u_field_store.memory_write && (row_cycle % 8) != 3) begin
          fail("field-store write out of slot");
        end
        if (!u_field_store.memory_write && (row_cycle % 8) != 4) begin
          fail("field-store read out of slot");
        end
        if (!u_field_store.memory_write && in_first_row && row_cycle < 512) begin
          fail("field-store read in a first row");
        end
      end
    end
  end

  // Beat 8s carries the prediction of segment s.
  always @(posedge clk) begin
    #2;
    if (beat_valid && row_cycle % 8 == 0) begin
      checks++;
      if (pred_h !== 10'(expect_h[row_cycle / 8]) || pred_v !== 10'(expect_v[row_cycle / 8])) begin
        fail($sformatf("segment %0d prediction %0d %0d, expected %0d %0d", row_cycle / 8, pred_h, pred_v,
                       expect_h[row_cycle / 8], expect_v[row_cycle / 8]));
      end
    end
  end

  // INJECTION ARMING
  always @(posedge clk) begin
    #1;
    if (inject_done) begin
      injections_done++;
      if (!inject_armed || !u_field_store.memory_write || u_field_store.memory_address != inject_segment ||
          u_field_store.memory_data != (u_field_store.write_code ^ inject_mask)) begin
        fail("inject_done without a matching injected write");
      end
      inject_armed = 1'b0;
      if (injection_next < injection_count) begin
        inject_armed = 1'b1;
        inject_segment = 6'(injection_segment[injection_next]);
        inject_mask = injection_mask[injection_next];
        injection_next++;
      end
    end
  end

  // MEASUREMENT DRIVER
  // Segment s: residency at 8s+1, measurement held from 8s+25 to 8s+32.
  task automatic drive_row_cycle();
    int segment;
    seg_meta_valid = 1'b0;
    meas_strobe = 1'b0;
    if (row_cycle < 512 && row_cycle % 8 == 1) begin
      seg_meta_valid = 1'b1;
      seg_resident = meas_resident[row_cycle / 8] != 0;
    end else begin
      seg_resident = $urandom;
    end
    if (row_cycle >= 25 && row_cycle < 537) begin
      segment = (row_cycle - 25) / 8;
      meas_strobe = (row_cycle - 25) % 8 == 0;
      meas_edge = meas_edge_bit[segment] != 0;
      meas_dx16 = 9'(meas_x[segment]);
      meas_dy16 = 6'(meas_y[segment]);
      meas_conf = 8'(meas_confidence[segment]);
      meas_flat_h = meas_flat_h_bit[segment] != 0;
      meas_flat_v = meas_flat_v_bit[segment] != 0;
    end else begin
      meas_edge = $urandom;
      meas_dx16 = $urandom;
      meas_dy16 = $urandom;
      meas_conf = $urandom;
      meas_flat_h = $urandom;
      meas_flat_v = $urandom;
    end
    beat_valid = row_cycle >= 0 && row_cycle < 512;
    beat_first = row_cycle == 0;
  endtask

  // MAIN SEQUENCE
  initial begin
    string tag;
    string stimulus_name;
    string expected_name;
    int    idle;
    int    code;
    int    gap;
    int    first;
    int    index;
    longint values [12];
    bit    after_row;
    int    rows = 0;
    int    pending_gap;
    int    totals [3];

    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("expected=%s", expected_name)) begin
      $display("FAIL missing +stimulus or +expected");
      $finish;
    end
    stimulus_file = $fopen(stimulus_name, "r");
    expected_file = $fopen(expected_name, "r");
    if (stimulus_file == 0 || expected_file == 0) begin
      $display("FAIL cannot open the vector files");
      $finish;
    end

    repeat (5) next_cycle();
    rst_n = 1'b1;
    repeat (3) next_cycle();
    pending_gap = 0;
    after_row = 1'b0;

    forever begin
      code = $fscanf(stimulus_file, "%s", tag);
      if (code != 1 || tag == "X") begin
        break;
      end

      if (tag == "R") begin
        // Run start after the idle time, then the initial registers change to
        // show that only the values at the run start count.
        code = $fscanf(stimulus_file, "%d %d %d %d %d %d %d", idle, values[0], values[1], values[2], values[3],
                       values[4], values[5]);
        repeat (idle) begin
          drive_row_cycle();
          next_cycle();
        end
        init_pos_x = 12'(values[0]);
        init_pos_y = 12'(values[1]);
        init_drift_x = 8'(values[2]);
        init_drift_y = 6'(values[3]);
        init_var_x = 7'(values[4]);
        init_var_y = 7'(values[5]);
        run_start = 1'b1;
        next_cycle();
        run_start = 1'b0;
        next_cycle();
        init_pos_x = $urandom;
        init_pos_y = $urandom;
        init_drift_x = $urandom;
        init_drift_y = $urandom;
        init_var_x = $urandom;
        init_var_y = $urandom;
        pending_gap = 40;
        after_row = 1'b0;
        continue;
      end

      // Row header: gap, first, k, parameters, injection count
      code = $fscanf(stimulus_file, "%d %d %d %d %d %d %d %d %d %d %d %d", gap, first, index, values[0], values[1],
                     values[2], values[3], values[4], values[5], values[6], values[7], injection_count);
      for (int i = 0; i < injection_count; i++) begin
        code = $fscanf(stimulus_file, "%s %d %d %d", tag, injection_segment[i], values[8], values[9]);
        injection_mask[i] = {32'(values[8]), 32'(values[9])};
      end
      for (int segment = 0; segment < 64; segment++) begin
        code = $fscanf(stimulus_file, "%s %d %d %d %d %d %d %d", tag, meas_resident[segment], meas_edge_bit[segment],
                       meas_x[segment], meas_y[segment], meas_confidence[segment], meas_flat_h_bit[segment],
                       meas_flat_v_bit[segment]);
      end

      // The row's parameters go in during the previous row's tail, so the
      // previous row shows that it sampled its own at beat 0.
      gain_left = 8'(values[0]);
      gain_drift = 8'(values[1]);
      proc_noise_x = 7'(values[2]);
      proc_noise_y = 7'(values[3]);
      meas_noise_x = 32'(values[4]);
      meas_noise_y = 32'(values[5]);
      conf_threshold = 8'(values[6]);
      recentre_rows = 3'(values[7]);
      injection_next = 0;
      if (injection_count > 0) begin
        inject_armed = 1'b1;
        inject_segment = 6'(injection_segment[0]);
        inject_mask = injection_mask[0];
        injection_next = 1;
      end

      repeat (after_row ? gap - 29 : pending_gap) begin
        drive_row_cycle();
        next_cycle();
      end

      // Expected results of this row
      for (int segment = 0; segment < 64; segment++) begin
        code = $fscanf(expected_file, "%s %d %d %d %d %d %d", tag, expect_h[segment], expect_v[segment],
                       expect_x[segment], expect_y[segment], expect_flags[segment], expect_conf[segment]);
      end
      code = $fscanf(expected_file, "%s %d", tag, expect_retire);

      // Beats
      row_cycle = 0;
      row_first = first != 0;
      row_index = 16'(index);
      in_first_row = first != 0;
      strobes_seen = 0;
      retire_seen = 0;
      while (row_cycle < 541) begin
        drive_row_cycle();
        next_cycle();
        if (row_cycle == 300) begin
          gain_left = $urandom;
          gain_drift = $urandom;
          proc_noise_x = $urandom;
          proc_noise_y = $urandom;
          meas_noise_x = $urandom;
          meas_noise_y = $urandom;
          conf_threshold = $urandom;
          recentre_rows = $urandom;
        end
      end
      if (strobes_seen != 64 || retire_seen != 1) begin
        fail($sformatf("row %0d: %0d state strobes, %0d retirements", rows, strobes_seen, retire_seen));
      end
      if (inject_armed) begin
        fail($sformatf("row %0d: injection still armed", rows));
      end
      rows++;
      after_row = 1'b1;
    end

    repeat (100) begin
      drive_row_cycle();
      next_cycle();
    end
    code = $fscanf(expected_file, "%s %d %d %d", tag, totals[0], totals[1], totals[2]);
    if (counted[0] != totals[0] || counted[1] != totals[1] || counted[2] != totals[2]) begin
      fail($sformatf("counts %0d %0d %0d, expected %0d %0d %0d", counted[0], counted[1], counted[2], totals[0],
                     totals[1], totals[2]));
    end
    $display("rows %0d, checks %0d, corrected %0d, uncorrectable %0d, recentred %0d, injections %0d", rows, checks,
             counted[0], counted[1], counted[2], injections_done);
    if (rows == 0) begin
      fail("no rows run");
    end
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
