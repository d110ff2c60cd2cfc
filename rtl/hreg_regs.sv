// Core side of the register crossing, register file, event counters and status.
module hreg_regs #(
  parameter int W = 9                         // search positions, shown in ID
) (
  input  logic        clk,
  input  logic        rst_n,                  // rst_n after its synchronizer
  input  logic        test_mode,

  // CROSSING FROM THE REGISTER PORT
  input  logic        transfer_request,
  input  logic        transfer_write,
  input  logic [7:0]  transfer_address,
  input  logic [31:0] transfer_write_data,
  output logic        transfer_acknowledge,
  output logic [31:0] transfer_read_data,     // holding register, no reset

  // TRACKER PARAMETERS
  output logic [7:0]  gain_left,
  output logic [7:0]  gain_drift,
  output logic [6:0]  proc_noise_x,
  output logic [6:0]  proc_noise_y,
  output logic [31:0] meas_noise_x,
  output logic [31:0] meas_noise_y,
  output logic [7:0]  conf_threshold,
  output logic [2:0]  recentre_rows,

  // INITIAL STATE
  output logic [11:0] init_pos_x,
  output logic [11:0] init_pos_y,
  output logic [7:0]  init_drift_x,
  output logic [5:0]  init_drift_y,
  output logic [6:0]  init_var_x,
  output logic [6:0]  init_var_y,

  // ERROR INJECTION
  output logic [63:0] inject_mask,
  output logic [5:0]  inject_segment,
  output logic        inject_armed,
  input  logic        inject_done,

  // RUN CONTROL AND STATUS
  output logic        run_start_request,
  output logic [7:0]  run_number,
  input  logic        run_active,
  input  logic        run_pending,
  input  logic        wait_ref_sof,
  input  logic        wait_cam_sof,
  input  logic [15:0] row_count,
  input  logic [15:0] ref_row_count,

  // EVENT COUNTS
  input  logic        count_corrected,
  input  logic        count_uncorrectable,
  input  logic        count_rows_dropped,
  input  logic        count_cam_framing,
  input  logic        count_ref_framing,
  input  logic        count_not_resident,
  input  logic        count_recentred
);

  // REGISTER MAP
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_RUN = 8'h01;
  localparam logic [7:0] ADDRESS_GAIN = 8'h02;
  localparam logic [7:0] ADDRESS_PROC_NOISE = 8'h03;
  localparam logic [7:0] ADDRESS_MEAS_NOISE_X = 8'h04;
  localparam logic [7:0] ADDRESS_MEAS_NOISE_Y = 8'h05;
  localparam logic [7:0] ADDRESS_CONF = 8'h06;
  localparam logic [7:0] ADDRESS_INIT_POS = 8'h07;
  localparam logic [7:0] ADDRESS_INIT_DRIFT = 8'h08;
  localparam logic [7:0] ADDRESS_INIT_VAR = 8'h09;
  localparam logic [7:0] ADDRESS_INJECT_LO = 8'h0A;
  localparam logic [7:0] ADDRESS_INJECT_HI = 8'h0B;
  localparam logic [7:0] ADDRESS_INJECT_CTRL = 8'h0C;
  localparam logic [7:0] ADDRESS_ECC_CORRECTED = 8'h10;
  localparam logic [7:0] ADDRESS_ECC_UNCORRECTABLE = 8'h11;
  localparam logic [7:0] ADDRESS_ROWS_DROPPED = 8'h12;
  localparam logic [7:0] ADDRESS_CAM_FRAMING = 8'h13;
  localparam logic [7:0] ADDRESS_REF_FRAMING = 8'h14;
  localparam logic [7:0] ADDRESS_NOT_RESIDENT = 8'h15;
  localparam logic [7:0] ADDRESS_RECENTRED = 8'h16;
  localparam logic [7:0] ADDRESS_ROW_COUNT = 8'h17;
  localparam int COUNTERS = 7;
  localparam int DECODED = 24;

  function automatic logic [31:0] parameter_mask(logic [7:0] address);
    case (address)
      ADDRESS_GAIN: return 32'h0000_FFFF;
      ADDRESS_PROC_NOISE: return 32'h0000_7F7F;
      ADDRESS_CONF: return 32'h0000_07FF;
      ADDRESS_INIT_POS: return 32'h0FFF_0FFF;
      ADDRESS_INIT_DRIFT: return 32'h003F_00FF;
      ADDRESS_INIT_VAR: return 32'h0000_7F7F;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] parameter_reset(logic [7:0] address);
    case (address)
      ADDRESS_GAIN: return 32'h0000_4040;
      ADDRESS_PROC_NOISE: return 32'h0000_0202;
      ADDRESS_MEAS_NOISE_X: return 32'h0204_0810;
      ADDRESS_MEAS_NOISE_Y: return 32'h0204_0810;
      ADDRESS_CONF: return 32'h0000_0310;
      ADDRESS_INIT_VAR: return 32'h0000_4040;
      default: return 32'h0000_0000;
    endcase
  endfunction

  logic                request_synced;
  logic                request_seen;
  logic                accept;
  logic                execute;
  logic                command_clk;
  logic                command_write;
  logic [7:0]          command_address;
  logic [31:0]         command_write_data;
  logic                write_command;
  logic [DECODED-1:0]  write_strobe;
  logic                read_stage;
  logic [DECODED-1:0]  read_select;
  logic [31:0]         read_value;
  logic                read_clk;
  logic [ADDRESS_INJECT_HI:ADDRESS_GAIN][31:0] parameter_word;
  logic                run_start;
  logic                run_clk;
  logic                segment_clk;
  logic [COUNTERS-1:0] counter_increment;
  logic [COUNTERS-1:0][15:0] counter;

  // REQUEST DETECTION
  // rst_n must stay low for at least 6 clk cycles. The request is then first
  // sampled 8 clk cycles (59 ns) or more after the reset asserted, well after
  // the port takes back a request whose acknowledge it caught just before the
  // reset (two reg_clk cycles plus a clock-to-output), so that access is not
  // repeated.
  hreg_sync u_sync_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (transfer_request),
    .data_out (request_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      request_seen <= 1'b0;
    else
      request_seen <= request_synced;
  end

  assign accept = request_synced & ~request_seen;

  // COMMAND CAPTURE
  // The holding registers of the port are stable while the request is high,
  // so they are copied once, qualified by the synchronized request.
  hreg_clock_gate u_gate_command (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= transfer_write;
    command_address <= transfer_address;
    command_write_data <= transfer_write_data;
  end

  // ACCESS AND ACKNOWLEDGE
  // The acknowledge rises with the read data and is held until the request
  // is seen low. A request that falls before the access gets no acknowledge.
  // A read is acknowledged one cycle after a write, because its data is
  // selected over two cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      execute <= 1'b0;
      read_stage <= 1'b0;
      transfer_acknowledge <= 1'b0;
    end else begin
      execute <= accept;
      read_stage <= execute & ~command_write;
      transfer_acknowledge <= request_synced & ((execute & command_write) | read_stage | transfer_acknowledge);
    end
  end

  assign write_command = execute & command_write;

  always_comb begin
    for (int address = 0; address < DECODED; address++)
      write_strobe[address] = write_command & (command_address == 8'(address));
  end

  // PARAMETER REGISTERS
  // Each gate also opens during reset. A reset synchronizer that powers up low
  // gives no falling edge, and the gated registers would then never take
  // their reset values.
  for (genvar address = int'(ADDRESS_GAIN); address <= int'(ADDRESS_INJECT_HI); address++) begin : g_parameter
    logic parameter_clk;
    logic [31:0] word;

    hreg_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_strobe[address] | ~rst_n),
      .test_enable (test_mode),
      .gated_clk   (parameter_clk)
    );

    always_ff @(posedge parameter_clk or negedge rst_n) begin
      if (!rst_n)
        word <= parameter_reset(8'(address));
      else
        word <= command_write_data & parameter_mask(8'(address));
    end

    assign parameter_word[address] = word;
  end

  assign gain_left = parameter_word[ADDRESS_GAIN][7:0];
  assign gain_drift = parameter_word[ADDRESS_GAIN][15:8];
  assign proc_noise_x = parameter_word[ADDRESS_PROC_NOISE][6:0];
  assign proc_noise_y = parameter_word[ADDRESS_PROC_NOISE][14:8];
  assign meas_noise_x = parameter_word[ADDRESS_MEAS_NOISE_X];
  assign meas_noise_y = parameter_word[ADDRESS_MEAS_NOISE_Y];
  assign conf_threshold = parameter_word[ADDRESS_CONF][7:0];
  assign recentre_rows = parameter_word[ADDRESS_CONF][10:8];
  assign init_pos_x = parameter_word[ADDRESS_INIT_POS][11:0];
  assign init_pos_y = parameter_word[ADDRESS_INIT_POS][27:16];
  assign init_drift_x = parameter_word[ADDRESS_INIT_DRIFT][7:0];
  assign init_drift_y = parameter_word[ADDRESS_INIT_DRIFT][21:16];
  assign init_var_x = parameter_word[ADDRESS_INIT_VAR][6:0];
  assign init_var_y = parameter_word[ADDRESS_INIT_VAR][14:8];
  assign inject_mask = {parameter_word[ADDRESS_INJECT_HI], parameter_word[ADDRESS_INJECT_LO]};

  // INJECTION CONTROL
  hreg_clock_gate u_gate_segment (
    .clk         (clk),
    .enable      (write_strobe[int'(ADDRESS_INJECT_CTRL)] | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (segment_clk)
  );

  always_ff @(posedge segment_clk or negedge rst_n) begin
    if (!rst_n)
      inject_segment <= '0;
    else
      inject_segment <= command_write_data[5:0];
  end

  // inject_done arrives one cycle after the injected store write. It is
  // ignored in the cycle after an INJECT_CTRL write, because it then belongs
  // to the arm that the write has already replaced.
  logic inject_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_written <= 1'b0;
      inject_armed <= 1'b0;
    end else begin
      inject_written <= write_strobe[int'(ADDRESS_INJECT_CTRL)];
      if (write_strobe[int'(ADDRESS_INJECT_CTRL)])
        inject_armed <= command_write_data[8];
      else if (inject_done && !inject_written)
        inject_armed <= 1'b0;
    end
  end

  // RUN START
  // Repeating the current run number while a run is active or pending is
  // ignored, so a requester may repeat a run-start write after a port reset.
  assign run_start = write_strobe[int'(ADDRESS_RUN)] & ((~run_active & ~run_pending) | (command_write_data[7:0] != run_number));

  hreg_clock_gate u_gate_run (
    .clk         (clk),
    .enable      (run_start | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n)
      run_number <= '0;
    else
      run_number <= command_write_data[7:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      run_start_request <= 1'b0;
    else
      run_start_request <= run_start;
  end

  // EVENT COUNTERS
  assign counter_increment = {
    count_recentred,
    count_not_resident,
    count_ref_framing,
    count_cam_framing,
    count_rows_dropped,
    count_uncorrectable,
    count_corrected
  };

  // A clear in the cycle of an increment leaves 1, so no event is lost
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic clear;
    logic counter_clk;
    logic [15:0] count;

    assign clear = write_strobe[int'(ADDRESS_ECC_CORRECTED) + index];

    hreg_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear | counter_increment[index] | ~rst_n),
      .test_enable (test_mode),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n)
        count <= '0;
      else if (clear)
        count <= {15'd0, counter_increment[index]};
      else if (counter_increment[index] && count != 16'hFFFF)
        count <= count + 16'd1;
    end

    assign counter[index] = count;
  end

  // READ DATA
  // The address is decoded into one select per register in the cycle of the
  // access, and the data is selected and held in the next one. Status and
  // counters are therefore sampled one cycle after the access.
  always_ff @(posedge clk) begin
    for (int address = 0; address < DECODED; address++)
      read_select[address] <= command_address == 8'(address);
  end

  always_comb begin
    read_value = ({32{read_select[ADDRESS_ID]}} & {16'h4852, 8'h01, 8'(W)})
               | ({32{read_select[ADDRESS_RUN]}} & {20'd0, wait_cam_sof, wait_ref_sof, run_pending, run_active, run_number})
               | ({32{read_select[ADDRESS_INJECT_CTRL]}} & {23'd0, inject_armed, 2'd0, inject_segment})
               | ({32{read_select[ADDRESS_ROW_COUNT]}} & {ref_row_count, row_count});
    for (int address = int'(ADDRESS_GAIN); address <= int'(ADDRESS_INJECT_HI); address++)
      read_value |= {32{read_select[address]}} & parameter_word[address];
    for (int index = 0; index < COUNTERS; index++)
      read_value |= {32{read_select[int'(ADDRESS_ECC_CORRECTED) + index]}} & {16'd0, counter[index]};
  end

  hreg_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_stage),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    transfer_read_data <= read_value;
  end

endmodule
