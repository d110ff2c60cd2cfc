`timescale 1ns/1ps
// Unit bench of the register port, the register file and the reset synchronizers.
module hreg_regs_tb;

  localparam int W = 9;
  localparam real CLK_PERIOD = 7.407;
  localparam real REG_CLK_PERIOD = 20.0;
  localparam real CORE_RESET_LENGTH = 6 * CLK_PERIOD;
  localparam real PORT_RESET_LENGTH = 4 * REG_CLK_PERIOD;
  localparam real SWEEP_FIRST = -100.0;
  localparam real SWEEP_STEP = 1.9;
  localparam int SWEEP_STEPS = 200;
  localparam int ACK_TIMEOUT = 300;

  // CLOCKS
  // A stall lengthens one low phase, which moves the clocks' relative phase
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  real clk_stall = 0.0;
  real reg_clk_stall = 0.0;
  real reg_clk_period = REG_CLK_PERIOD;

  always begin
    #(CLK_PERIOD / 2) clk = 1'b1;
    #(CLK_PERIOD / 2) clk = 1'b0;
    if (clk_stall > 0.0) begin
      #(clk_stall);
      clk_stall = 0.0;
    end
  end

  always begin
    #(reg_clk_period / 2) reg_clk = 1'b1;
    #(reg_clk_period / 2) reg_clk = 1'b0;
    if (reg_clk_stall > 0.0) begin
      #(reg_clk_stall);
      reg_clk_stall = 0.0;
    end
  end

  // PINS AND DESIGN
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        core_rst_n_sync;
  logic        port_rst_n_sync;
  logic        transfer_request;
  logic        transfer_write;
  logic [7:0]  transfer_address;
  logic [31:0] transfer_write_data;
  logic        transfer_acknowledge;
  logic [31:0] transfer_read_data;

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
  logic        inject_done = 1'b0;
  logic        run_start_request;
  logic [7:0]  run_number;
  logic        run_active = 1'b0;
  logic        run_pending = 1'b0;
  logic        wait_ref_sof = 1'b0;
  logic        wait_cam_sof = 1'b0;
  logic [15:0] row_count = '0;
  logic [15:0] ref_row_count = '0;
  logic [6:0]  counts = '0;              // corrected first, recentred last

  hreg_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  hreg_reset_sync u_port_reset (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (port_rst_n_sync)
  );

  hreg_reg_port u_port (
    .reg_clk              (reg_clk),
    .rst_n                (port_rst_n_sync),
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

  hreg_regs #(
    .W (W)
  ) u_regs (
    .clk                  (clk),
    .rst_n                (core_rst_n_sync),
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
    .count_corrected      (counts[0]),
    .count_uncorrectable  (counts[1]),
    .count_rows_dropped   (counts[2]),
    .count_cam_framing    (counts[3]),
    .count_ref_framing    (counts[4]),
    .count_not_resident   (counts[5]),
    .count_recentred      (counts[6])
  );

  // ERRORS
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ns ERROR %s", $time, message);
  endtask

  // CORE-SIDE STIMULUS
  // Driven like flip-flops on clk. The run unit raises run_pending in the
  // cycle after run_start_request and starts the run some cycles later.
  int  count_rate [7];                  // events per 64 cycles
  bit  run_end_allowed = 1'b1;
  int  pending_timer = 0;

  always @(posedge clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      run_active <= 1'b0;
      run_pending <= 1'b0;
      pending_timer <= 0;
    end else if (run_start_request) begin
      run_pending <= 1'b1;
      pending_timer <= 2 + $urandom % 20;
    end else if (run_pending && pending_timer == 0) begin
      run_pending <= 1'b0;
      run_active <= 1'b1;
    end else if (run_pending) begin
      pending_timer <= pending_timer - 1;
    end else if (run_active && run_end_allowed && $urandom % 400 == 0) begin
      run_active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    for (int index = 0; index < 7; index++)
      counts[index] <= ($urandom % 64) < count_rate[index];
    if ($urandom % 8 == 0) begin
      wait_ref_sof <= $urandom;
      wait_cam_sof <= $urandom;
      row_count <= $urandom;
      ref_row_count <= $urandom;
    end
  end

  // FIELD STORE
  // One segment is written every eighth cycle in turn, and inject_done
  // follows a write of the armed segment by one cycle. For the meeting
  // tests, the cycling stops and one write of meeting_segment is placed at
  // meeting_offset cycles from the next INJECT_CTRL write that the core
  // performs (-1 is the cycle of its accept).
  bit          store_cycling = 1'b1;
  int          store_phase = 0;
  logic [5:0]  cycle_segment = '0;
  bit          meeting_wanted = 1'b0;
  int          meeting_offset = 0;
  logic [5:0]  meeting_segment = '0;
  int          meetings = 0;
  logic        control_accept;
  logic        control_perform;
  logic [1:0]  control_after = '0;
  logic        meeting_write;
  logic        store_write;
  logic [5:0]  store_segment;

  assign control_accept = u_regs.accept && transfer_write && transfer_address == 8'h0C;
  assign control_perform = u_regs.write_strobe[8'h0C];
  assign meeting_write = meeting_wanted && (meeting_offset == -1 ? control_accept
                                          : meeting_offset == 0 ? control_perform
                                          : control_after[meeting_offset - 1]);
  assign store_write = meeting_write || (store_cycling && store_phase == 0);
  assign store_segment = meeting_write ? meeting_segment : cycle_segment;

  always @(posedge clk) begin
    store_phase <= (store_phase + 1) % 8;
    if (store_phase == 0)
      cycle_segment <= cycle_segment + 6'd1;
    control_after <= {control_after[0], control_perform};
    if (meeting_write)
      meetings++;
    inject_done <= core_rst_n_sync && store_write && inject_armed && inject_segment == store_segment;
  end

  // REFERENCE MODEL
  // Follows every access that the core performs, with the values of the
  // register map table, and predicts outputs and read data.
  logic [31:0] model_word [16];
  logic [5:0]  model_segment;
  logic        model_armed;
  logic        model_injected = 1'b0;    // the previous cycle's store write was injected
  logic [7:0]  model_run_number;
  logic        model_start;
  logic [15:0] model_counter [7];
  logic [31:0] model_read_data;
  int          cover_clear_with_increment = 0;
  int          cover_read_with_increment = 0;
  int          cover_saturated = 0;

  function automatic logic [31:0] word_mask(input int address);
    case (address)
      2: return 32'h0000_FFFF;
      3: return 32'h0000_7F7F;
      4: return 32'hFFFF_FFFF;
      5: return 32'hFFFF_FFFF;
      6: return 32'h0000_07FF;
      7: return 32'h0FFF_0FFF;
      8: return 32'h003F_00FF;
      9: return 32'h0000_7F7F;
      10: return 32'hFFFF_FFFF;
      11: return 32'hFFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] model_read(input logic [7:0] address);
    if (address == 8'h00)
      return {16'h4852, 8'h01, 8'(W)};
    if (address == 8'h01)
      return {20'd0, wait_cam_sof, wait_ref_sof, run_pending, run_active, model_run_number};
    if (address >= 8'h02 && address <= 8'h0B)
      return model_word[address];
    if (address == 8'h0C)
      return {23'd0, model_armed, 2'd0, model_segment};
    if (address >= 8'h10 && address <= 8'h16)
      return {16'd0, model_counter[address - 8'h10]};
    if (address == 8'h17)
      return {ref_row_count, row_count};
    return 32'h0;
  endfunction

  task automatic model_reset();
    for (int address = 0; address < 16; address++)
      model_word[address] = 32'h0;
    model_word[2] = 32'h0000_4040;
    model_word[3] = 32'h0000_0202;
    model_word[4] = 32'h0204_0810;
    model_word[5] = 32'h0204_0810;
    model_word[6] = 32'h0000_0310;
    model_word[9] = 32'h0000_4040;
    model_segment = '0;
    model_armed = 1'b0;
    model_run_number = '0;
    model_start = 1'b0;
    for (int index = 0; index < 7; index++)
      model_counter[index] = '0;
  endtask

  always @(posedge clk or negedge core_rst_n_sync) begin : model_update
    logic        perform;
    logic        write;
    logic [7:0]  address;
    logic [31:0] data;
    logic        start;
    logic        clear;
    logic        inject;

    if (!core_rst_n_sync) begin
      model_reset();
      model_injected <= 1'b0;
    end else begin
      perform = u_regs.execute;
      write = perform & u_regs.command_write;
      address = u_regs.command_address;
      data = u_regs.command_write_data;

      // Read data is selected one cycle after the access
      if (u_regs.read_stage) begin
        model_read_data <= model_read(address);
        if (address >= 8'h10 && address <= 8'h16 && counts[address - 8'h10])
          cover_read_with_increment++;
      end

      if (write && address >= 8'h02 && address <= 8'h0B)
        model_word[address] <= data & word_mask(address);

      // A store write takes the arm in place in its cycle, and a write of
      // INJECT_CTRL in the same cycle replaces it.
      inject = store_write && model_armed && model_segment == store_segment;
      model_injected <= inject;
      if (write && address == 8'h0C) begin
        model_segment <= data[5:0];
        model_armed <= data[8];
      end else if (inject) begin
        model_armed <= 1'b0;
      end

      start = write && address == 8'h01 && ((!run_active && !run_pending) || data[7:0] != model_run_number);
      model_start <= start;
      if (start)
        model_run_number <= data[7:0];

      for (int index = 0; index < 7; index++) begin
        clear = write && address == 8'h10 + index;
        if (clear && counts[index])
          cover_clear_with_increment++;
        if (clear)
          model_counter[index] <= {15'd0, counts[index]};
        else if (counts[index] && model_counter[index] != 16'hFFFF)
          model_counter[index] <= model_counter[index] + 16'd1;
        if (model_counter[index] == 16'hFFFF && counts[index])
          cover_saturated++;
      end
    end
  end

  // OUTPUT CHECKS
  always @(negedge clk) begin
    if (gain_left !== model_word[2][7:0] || gain_drift !== model_word[2][15:8])
      fail("GAIN outputs differ from the model");
    if (proc_noise_x !== model_word[3][6:0] || proc_noise_y !== model_word[3][14:8])
      fail("PROC_NOISE outputs differ from the model");
    if (meas_noise_x !== model_word[4] || meas_noise_y !== model_word[5])
      fail("MEAS_NOISE outputs differ from the model");
    if (conf_threshold !== model_word[6][7:0] || recentre_rows !== model_word[6][10:8])
      fail("CONF outputs differ from the model");
    if (init_pos_x !== model_word[7][11:0] || init_pos_y !== model_word[7][27:16])
      fail("INIT_POS outputs differ from the model");
    if (init_drift_x !== model_word[8][7:0] || init_drift_y !== model_word[8][21:16])
      fail("INIT_DRIFT outputs differ from the model");
    if (init_var_x !== model_word[9][6:0] || init_var_y !== model_word[9][14:8])
      fail("INIT_VAR outputs differ from the model");
    if (inject_mask !== {model_word[11], model_word[10]})
      fail("inject_mask differs from the model");
    if (core_rst_n_sync === 1'b1 && inject_done !== model_injected)
      fail("injected store write differs from the model");
    // inject_armed falls one cycle after the injected write, with inject_done
    if (inject_segment !== model_segment || (inject_armed !== model_armed && !model_injected))
      fail("injection control differs from the model");
    if (run_number !== model_run_number || run_start_request !== model_start)
      fail("run control differs from the model");
  end

  // ACCESS SCOREBOARD
  // Every access that the core performs must be the one under way at the
  // requester, and none may follow the requester seeing reg_ack.
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;
  bit          access_open = 1'b0;
  bit          access_acked = 1'b0;
  bit          access_core_reset = 1'b0;
  bit          access_port_reset = 1'b0;
  int          access_performs = 0;
  int          access_starts = 0;
  int          accesses = 0;
  int          repeated_accesses = 0;

  always @(posedge clk) begin
    if (u_regs.execute) begin
      if (!access_open)
        fail("access performed while none is under way");
      else if (u_regs.command_write !== access_write || u_regs.command_address !== access_address)
        fail("performed access differs from the one under way");
      else if (access_write && u_regs.command_write_data !== access_data)
        fail("performed write data differs from the one under way");
      else if (access_acked)
        fail("access performed again after reg_ack");
      else
        access_performs++;
    end
    if (run_start_request && access_open)
      access_starts++;
  end

  always @(negedge rst_n) begin
    if (access_open)
      access_core_reset = 1'b1;
  end

  always @(negedge reg_rst_n) begin
    if (access_open)
      access_port_reset = 1'b1;
  end

  // PORT PROTOCOL AND RESET CHECKS
  logic previous_req = 1'b0;
  logic previous_ack = 1'b0;
  bit   port_reset_between = 1'b0;

  always @(negedge port_rst_n_sync) begin
    port_reset_between = 1'b1;
  end

  always @(posedge reg_clk) begin
    if (previous_ack && !reg_ack && previous_req && !port_reset_between)
      fail("reg_ack fell while reg_req was high");
    if (!previous_ack && reg_ack && !previous_req)
      fail("reg_ack rose without reg_req");
    if (!port_rst_n_sync && (reg_ack !== 1'b0 || transfer_request !== 1'b0 || u_port.request_sampled !== 1'b0))
      fail("register port active in reset");
    previous_req = reg_req;
    previous_ack = reg_ack;
    port_reset_between = !port_rst_n_sync;
  end

  always @(posedge clk) begin
    if (!core_rst_n_sync && (transfer_acknowledge !== 1'b0 || u_regs.execute !== 1'b0))
      fail("core side active in reset");
  end

  // REQUESTER
  logic        last_write = 1'b0;
  logic [7:0]  last_address = 8'hFF;
  logic [31:0] last_data = '0;

  task automatic scramble_bus();
    reg_write = $urandom;
    reg_addr = $urandom;
    reg_wdata = $urandom;
  endtask

  // One access, with reg_req held through a port reset or dropped and
  // raised again after it.
  task automatic transfer(input logic write, input logic [7:0] address, input logic [31:0] data, input bit hold);
    int timeout;

    @(negedge reg_clk);
    access_write = write;
    access_address = address;
    access_data = data;
    access_acked = 1'b0;
    access_core_reset = 1'b0;
    access_port_reset = 1'b0;
    access_performs = 0;
    access_starts = 0;
    access_open = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    timeout = 0;
    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n && !hold) begin
        reg_req = 1'b0;
        scramble_bus();
        wait (reg_rst_n);
        @(negedge reg_clk);
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
      end else if (reg_ack) begin
        break;
      end
      timeout++;
      if (timeout > ACK_TIMEOUT) begin
        fail($sformatf("no reg_ack for access %0h", address));
        break;
      end
    end

    access_acked = 1'b1;
    if (!write && reg_rdata !== model_read_data)
      fail($sformatf("read of %02h returned %08h, model %08h", address, reg_rdata, model_read_data));

    repeat ($urandom % 3) @(negedge reg_clk);
    reg_req = 1'b0;
    scramble_bus();
    timeout = 0;
    while (reg_ack) begin
      @(negedge reg_clk);
      timeout++;
      if (timeout > ACK_TIMEOUT) begin
        fail("reg_ack stuck high");
        break;
      end
    end

    if (access_performs == 0)
      fail($sformatf("access to %02h acknowledged but not performed", address));
    if (!access_core_reset && !access_port_reset && access_performs != 1)
      fail($sformatf("access to %02h performed %0d times without a reset", address, access_performs));
    if (access_performs > 2)
      fail($sformatf("access to %02h performed %0d times", address, access_performs));
    if (!access_core_reset && access_starts > 1)
      fail("RUN write started the run twice");
    if (access_performs > 1)
      repeated_accesses++;
    accesses++;
    access_open = 1'b0;
    last_write = write;
    last_address = address;
    last_data = data;
  endtask

  // Accesses that repeat the previous one are split by an ID read, so that
  // every performed access can be told from the one before it.
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data, input bit hold = 1'b1);
    if (write == last_write && address == last_address && (!write || data == last_data))
      transfer(1'b0, address == 8'h00 ? 8'h01 : 8'h00, '0, 1'b1);
    transfer(write, address, data, hold);
  endtask

  task automatic read_check(input logic [7:0] address, input logic [31:0] expected);
    access(1'b0, address, '0);
    if (reg_rdata !== expected)
      fail($sformatf("read of %02h returned %08h, expected %08h", address, reg_rdata, expected));
  endtask

  function automatic logic [7:0] random_address();
    case ($urandom % 8)
      0: return $urandom;
      1: return 8'h01;
      default: return $urandom % 8'h18;
    endcase
  endfunction

  task automatic random_access(input bit hold = 1'b1);
    logic [7:0] address;
    logic [31:0] data;

    address = random_address();
    data = $urandom;
    if (address == 8'h01)
      data[7:0] = $urandom % 4;
    access($urandom, address, data, hold);
  endtask

  // RESETS
  task automatic pulse_reset(input int kind);
    fork
      if (kind != 1) begin
        rst_n = 1'b0;
        #(CORE_RESET_LENGTH);
        rst_n = 1'b1;
      end
      if (kind != 0) begin
        reg_rst_n = 1'b0;
        #(PORT_RESET_LENGTH);
        reg_rst_n = 1'b1;
      end
    join
  endtask

  task automatic shift_phase();
    clk_stall = CLK_PERIOD * ($urandom % 1000) / 1000.0;
    reg_clk_stall = reg_clk_period * ($urandom % 1000) / 1000.0;
  endtask

  // One access under way while a reset of minimum length is asserted at
  // every offset from 100 ns before reg_req to the end of the handshake.
  // The access after it is raised in the first cycle after the reset ends.
  task automatic reset_sweep(input int kind, input bit hold);
    real offset;
    logic [7:0] address;
    logic [31:0] data;

    for (int step = 0; step < SWEEP_STEPS; step++) begin
      offset = SWEEP_FIRST + step * SWEEP_STEP;
      shift_phase();
      repeat (1 + $urandom % 3) random_access();
      address = random_address();
      data = $urandom;
      if (address == 8'h01)
        data[7:0] = model_run_number + 1;
      fork
        begin
          if (offset > 0.0)
            #(offset);
          pulse_reset(kind);
        end
        begin
          if (offset < 0.0)
            #(-offset);
          access($urandom, address, data, hold);
        end
      join
      wait (rst_n && reg_rst_n);
      random_access();
      if (address == 8'h01) begin
        access(1'b1, address, data, hold);
        access(1'b0, address, '0);
      end
    end
  endtask

  // A core reset of minimum length asserted up to one reg_clk cycle after
  // the core raised its acknowledge, where the port may have caught it
  task automatic acknowledge_reset_sweep();
    real delay;

    for (int step = 0; step < 240; step++) begin
      delay = (step % 80) * 0.3;
      shift_phase();
      random_access();
      fork
        begin
          @(posedge transfer_acknowledge);
          #(delay);
          pulse_reset(0);
        end
        access(1'b1, 8'h0A, $urandom);
      join
      wait (rst_n);
    end
  endtask

  // SEQUENCE
  logic [31:0] value;

  initial begin
    for (int index = 0; index < 7; index++)
      count_rate[index] = 0;
    scramble_bus();
    reg_req = 1'b0;

    // Reset from power-up, then no control output may be unknown
    #(PORT_RESET_LENGTH);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    if ($isunknown({reg_ack, reg_rdata, transfer_request, transfer_acknowledge, gain_left, gain_drift,
                    proc_noise_x, proc_noise_y, meas_noise_x, meas_noise_y, conf_threshold, recentre_rows,
                    init_pos_x, init_pos_y, init_drift_x, init_drift_y, init_var_x, init_var_y,
                    inject_mask, inject_segment, inject_armed, run_start_request, run_number}))
      fail("unknown output after reset");

    // Reset values, ID and unmapped addresses
    read_check(8'h00, 32'h4852_0109);
    read_check(8'h02, 32'h0000_4040);
    read_check(8'h03, 32'h0000_0202);
    read_check(8'h04, 32'h0204_0810);
    read_check(8'h05, 32'h0204_0810);
    read_check(8'h06, 32'h0000_0310);
    read_check(8'h09, 32'h0000_4040);
    for (int address = 0; address < 256; address++)
      access(1'b0, address, '0);

    // Every register written and read back, then written where it is read-only
    for (int round = 0; round < 4; round++) begin
      for (int address = 0; address < 32; address++) begin
        value = round == 0 ? 32'hFFFF_FFFF : round == 1 ? 32'h0 : $urandom;
        access(1'b1, address, value);
        access(1'b0, address, '0);
      end
      for (int address = 0; address < 32; address++)
        access(1'b0, address, '0);
    end
    access(1'b1, 8'hFF, 32'hFFFF_FFFF);
    access(1'b1, 8'h80, 32'hFFFF_FFFF);
    for (int address = 0; address < 32; address++)
      access(1'b0, address, '0);

    // Counters cleared against increments in every cycle, then saturated
    for (int index = 0; index < 7; index++)
      count_rate[index] = 64;
    for (int index = 0; index < 7; index++) begin
      access(1'b1, 8'h10 + index, $urandom);
      access(1'b0, 8'h10 + index, '0);
    end
    repeat (66000) @(posedge clk);
    for (int index = 0; index < 7; index++)
      read_check(8'h10 + index, 32'h0000_FFFF);
    for (int index = 0; index < 7; index++)
      count_rate[index] = 0;
    access(1'b1, 8'h12, 32'h0);
    read_check(8'h12, 32'h0);

    // RUN rule: repeats of the current number are ignored while a run is
    // active or pending, and start a run once it has ended
    run_end_allowed = 1'b0;
    access(1'b1, 8'h01, 32'h0000_0007);
    access(1'b0, 8'h01, '0);
    access(1'b1, 8'h01, 32'h0000_0007);
    repeat (40) @(posedge clk);
    access(1'b1, 8'h01, 32'h0000_0107);
    access(1'b1, 8'h01, 32'h0000_0008);
    access(1'b0, 8'h01, '0);
    @(posedge clk);
    force run_active = 1'b0;
    access(1'b1, 8'h01, 32'h0000_0008);
    release run_active;
    run_end_allowed = 1'b1;

    // Injection control, with inject_done from the field store
    access(1'b1, 8'h0A, 32'h0000_0003);
    access(1'b1, 8'h0B, 32'h8000_0000);
    access(1'b1, 8'h0C, 32'h0000_0125);
    access(1'b0, 8'h0C, '0);
    repeat (400) @(posedge clk);
    access(1'b0, 8'h0C, '0);

    // INJECT_CTRL write performed around the armed segment's store write.
    // The new segment must stay armed and be injected at its own write.
    store_cycling = 1'b0;
    for (int offset = -1; offset <= 2; offset++) begin
      access(1'b1, 8'h0C, 32'h0000_0105);
      meetings = 0;
      meeting_segment = 6'd5;
      meeting_offset = offset;
      meeting_wanted = 1'b1;
      access(1'b1, 8'h0C, 32'h0000_013C);
      repeat (4) @(posedge clk);
      meeting_wanted = 1'b0;
      if (meetings != 1)
        fail($sformatf("store write at offset %0d placed %0d times", offset, meetings));
      read_check(8'h0C, 32'h0000_013C);
      store_cycling = 1'b1;
      repeat (520) @(posedge clk);
      store_cycling = 1'b0;
      read_check(8'h0C, 32'h0000_003C);
    end
    store_cycling = 1'b1;

    // Random traffic with events and status changing
    for (int index = 0; index < 7; index++)
      count_rate[index] = 1 + $urandom % 32;
    repeat (400) begin
      shift_phase();
      random_access();
    end

    // A register clock faster than the core clock, where the port must wait
    // for the core's acknowledge to fall before it starts the next transfer
    reg_clk_period = 3.0;
    repeat (300) begin
      shift_phase();
      random_access();
    end
    reg_clk_period = REG_CLK_PERIOD;

    // Each reset alone and both together, in every phase of a transfer
    run_end_allowed = 1'b0;
    for (int kind = 0; kind < 3; kind++) begin
      reset_sweep(kind, 1'b1);
      reset_sweep(kind, 1'b0);
    end
    acknowledge_reset_sweep();
    run_end_allowed = 1'b1;

    // Reset synchronizers pass the pin in test mode
    test_mode = 1'b1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #1;
    if (core_rst_n_sync !== 1'b0 || port_rst_n_sync !== 1'b0)
      fail("test mode reset not asserted at once");
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #1;
    if (core_rst_n_sync !== 1'b1 || port_rst_n_sync !== 1'b1)
      fail("test mode reset not released at once");
    test_mode = 1'b0;
    pulse_reset(2);
    repeat (4) @(posedge reg_clk);
    access(1'b0, 8'h00, '0);

    if (cover_clear_with_increment == 0)
      fail("no clear met an increment");
    if (cover_read_with_increment == 0)
      fail("no counter read met an increment");
    if (cover_saturated == 0)
      fail("no counter saturated");
    if (repeated_accesses == 0)
      fail("no access was repeated after a reset");

    $display("accesses %0d, repeated after a reset %0d, clears with increment %0d, reads with increment %0d",
             accesses, repeated_accesses, cover_clear_with_increment, cover_read_with_increment);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
