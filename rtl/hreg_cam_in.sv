// Camera input registers, row framing and run start control.
module hreg_cam_in (
  input  logic        clk,
  input  logic        rst_n,

  // CAMERA
  input  logic        cam_valid,
  input  logic        cam_sol,
  input  logic        cam_sof,
  input  logic [31:0] cam_data,

  input  logic        run_start_request,

  // BEAT STREAM
  output logic        beat_valid,
  output logic        beat_first,
  output logic [8:0]  beat_index,
  output logic [31:0] beat_data,
  output logic        row_first,
  output logic [15:0] row_index,

  // RUN CONTROL
  output logic        run_start,
  output logic        run_active,
  output logic        run_pending,
  output logic        wait_cam_sof,

  // STATUS
  output logic        count_rows_dropped,
  output logic        count_cam_framing,
  output logic [15:0] row_count
);

  logic       dropping;         // a dropped row is passing
  logic [8:0] drop_beat;
  logic [6:0] idle_count;       // cycles since the last processed beat, saturating

  logic kept_end;
  logic dropped_end;
  logic row_continues;
  logic row_starts;
  logic gap_ok;
  logic accept;
  logic drop;
  logic start;
  logic beat_next;
  logic framing;
  logic first_next;

  // ROW FRAMING
  assign kept_end = beat_valid & (beat_index == 9'd511);
  assign dropped_end = dropping & (drop_beat == 9'd511);
  assign row_continues = (beat_valid & ~kept_end) | (dropping & ~dropped_end);
  assign row_starts = ~row_continues & cam_valid & cam_sol;

  assign gap_ok = idle_count >= 7'd32;
  assign accept = row_starts & run_active & ~run_pending & gap_ok & (cam_sof | ~row_first);
  assign drop = row_starts & ~accept;

  assign beat_next = accept | (beat_valid & ~kept_end);

  // cam_sof counts only on the cam_sol beat, where it is an error on any
  // row but the run's first. Later beats count a missing cam_valid or a
  // repeated cam_sol.
  assign framing = accept ? (cam_sof & ~row_first)
                          : (beat_valid & ~kept_end & (~cam_valid | cam_sol));

  // RUN START
  // A row that starts in the same cycle takes precedence, so a pending run
  // start waits for the next gap.
  assign start = run_pending & ~row_continues & ~row_starts & (idle_count >= 7'd63);

  assign first_next = start | (row_first & ~kept_end);

  // BEAT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_index <= '0;
      beat_data <= '0;
    end else begin
      beat_valid <= beat_next;
      beat_first <= accept;
      if (accept)
        beat_index <= '0;
      else if (beat_valid & ~kept_end)
        beat_index <= beat_index + 9'd1;
      beat_data <= (beat_next & cam_valid) ? cam_data : '0;
    end
  end

  // DROPPED ROWS AND GAP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b0;
      drop_beat <= '0;
      idle_count <= 7'd127;
    end else begin
      dropping <= drop | (dropping & ~dropped_end);
      if (drop)
        drop_beat <= '0;
      else if (dropping)
        drop_beat <= drop_beat + 9'd1;
      if (beat_next)
        idle_count <= '0;
      else if (idle_count != 7'd127)
        idle_count <= idle_count + 7'd1;
    end
  end

  // RUN STATE AND ROW NUMBER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_start <= 1'b0;
      run_active <= 1'b0;
      run_pending <= 1'b0;
      row_first <= 1'b0;
      wait_cam_sof <= 1'b0;
      row_index <= '0;
      row_count <= '0;
    end else begin
      run_start <= start;
      run_active <= run_active | start;
      run_pending <= (run_pending & ~start) | run_start_request;
      row_first <= first_next;
      wait_cam_sof <= first_next & ~beat_next;
      if (start) begin
        row_count <= '0;
      end else if (accept) begin
        row_index <= row_count;
        row_count <= row_count + 16'd1;
      end
    end
  end

  // EVENT PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_rows_dropped <= 1'b0;
      count_cam_framing <= 1'b0;
    end else begin
      count_rows_dropped <= drop;
      count_cam_framing <= framing;
    end
  end

endmodule
