module huallaga_reg_tb;

  localparam int RowBeats     = 512;
  localparam int SegmentBeats = 8;
  localparam int RowPeriod    = 544;     // 512 beats and the shortest line gap
  localparam int MessageLimit = 20;
  localparam int CoreResetMinimum = 6;   // clk cycles
  localparam int PortResetMinimum = 4;   // reg_clk cycles

  // CLOCKS AND RESETS
  logic clk;
  logic rst_n;
  logic reg_clk;
  logic reg_rst_n;
  real  period_ns = 7.407;

  // CAMERA
  logic        cam_valid;
  logic        cam_sol;
  logic        cam_sof;
  logic [31:0] cam_data;

  // REFERENCE FILL
  logic        ref_valid;
  logic        ref_sol;
  logic        ref_sof;
  logic [63:0] ref_data;
  logic        ref_ready;

  // OUTPUT STREAMS
  logic        align_valid;
  logic        align_sol;
  logic [63:0] align_data;
  logic        segment_valid;
  logic [31:0] segment_data;

  // REGISTER PORT
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // TEST
  logic       scan_en;
  logic       test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  huallaga_reg dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .cam_valid     (cam_valid),
    .cam_sol       (cam_sol),
    .cam_sof       (cam_sof),
    .cam_data      (cam_data),
    .ref_valid     (ref_valid),
    .ref_sol       (ref_sol),
    .ref_sof       (ref_sof),
    .ref_data      (ref_data),
    .ref_ready     (ref_ready),
    .align_valid   (align_valid),
    .align_sol     (align_sol),
    .align_data    (align_data),
    .segment_valid (segment_valid),
    .segment_data  (segment_data),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CASE DATA
  string case_name;
  string case_dir;
  bit    case_loaded = 0;
  int    end_edge = -1;

  logic [34:0] camera_lines[$];          // valid, sol, sof, data
  int          camera_row_edges[$];

  int          ref_earliest[$];
  logic [65:0] ref_words[$];             // sol, sof, data
  int          ref_expected[$];

  int          align_edges[$];
  logic [64:0] align_words[$];           // sol, data
  int          segment_edges[$];
  logic [31:0] segment_words[$];

  int          access_edges[$];
  bit          access_is_write[$];
  logic [7:0]  access_addresses[$];
  logic [31:0] access_data[$];
  logic [31:0] access_masks[$];

  int          core_reset_edges[$];
  int          core_reset_lengths[$];
  int          reg_reset_edges[$];
  int          reg_reset_lengths[$];

  // RUN STATE
  int error_count = 0;
  bit run_finished = 0;
  int edge_now = -1000000;               // last clk edge counted
  int message_edge = -1000000;           // edge named in messages
  bit checks_enabled = 0;

  int ref_index = 0;
  int ref_last_transfer = -1;
  int align_index = 0;
  int segment_index = 0;
  int align_beat = 0;

  int          aligned_row_edges[$];
  logic [31:0] aligned_row_pixels[$];

  int core_reset_count = 0;
  int core_release_edge = -1;
  int core_reset_next = 0;
  int reg_reset_next = 0;
  int reg_release_cycles = 0;

  bit run_possible = 0;
  bit run_write_pending = 0;
  int accesses_done = 0;

  // MESSAGES
  function automatic void report_error(string message);
    error_count++;
    if (error_count > MessageLimit + 1)
      return;
    if (error_count > MessageLimit)
      $display("ERROR further messages suppressed");
    else if (message_edge < 0)
      $display("ERROR at start-up: %s", message);
    else
      $display("ERROR edge %0d: %s", message_edge, message);
  endfunction

  // The simulation stops only at the end of the time step, so the verdict
  // is printed once and the caller returns.
  function automatic void finish_run();
    if (run_finished)
      return;
    run_finished = 1'b1;
    $display("errors %0d", error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // CASE FILES
  function automatic int open_case_file(string file_name);
    int handle;
    handle = $fopen({case_dir, "/", file_name}, "r");
    if (handle == 0)
      report_error($sformatf("cannot open %s/%s", case_dir, file_name));
    return handle;
  endfunction

  // Blank lines and lines that start with '#' carry nothing.
  function automatic bit has_content(string line);
    byte character;
    for (int i = 0; i < line.len(); i++) begin
      character = line[i];
      if (character == "#")
        return 0;
      if (character != " " && character != "\t" && character != "\n" && character != "\r")
        return 1;
    end
    return 0;
  endfunction

  task automatic read_camera();
    int          handle;
    int          number;
    int          valid;
    int          sol;
    int          sof;
    logic [31:0] data;
    string       line;
    handle = open_case_file("cam.txt");
    if (handle == 0)
      return;
    number = 0;
    while ($fgets(line, handle) > 0) begin
      number++;
      if (!has_content(line))
        continue;
      if ($sscanf(line, "%d %d %d %h", valid, sol, sof, data) != 4) begin
        report_error($sformatf("cam.txt line %0d can't be read", number));
        continue;
      end
      camera_lines.push_back({valid[0], sol[0], sof[0], data});
    end
    $fclose(handle);
  endtask

  task automatic read_reference();
    int          handle;
    int          number;
    int          earliest;
    int          sol;
    int          sof;
    int          transfer;
    logic [63:0] data;
    string       line;
    handle = open_case_file("ref.txt");
    if (handle != 0) begin
      number = 0;
      while ($fgets(line, handle) > 0) begin
        number++;
        if (!has_content(line))
          continue;
        if ($sscanf(line, "%d %d %d %h", earliest, sol, sof, data) != 4) begin
          report_error($sformatf("ref.txt line %0d can't be read", number));
          continue;
        end
        ref_earliest.push_back(earliest);
        ref_words.push_back({sol[0], sof[0], data});
      end
      $fclose(handle);
    end

    handle = open_case_file("expect_ref.txt");
    if (handle != 0) begin
      number = 0;
      while ($fgets(line, handle) > 0) begin
        number++;
        if (!has_content(line))
          continue;
        if ($sscanf(line, "%d", transfer) != 1) begin
          report_error($sformatf("expect_ref.txt line %0d can't be read", number));
          continue;
        end
        ref_expected.push_back(transfer);
      end
      $fclose(handle);
    end
  endtask

  task automatic read_expected_words();
    int          handle;
    int          number;
    int          edge_number;
    int          sol;
    logic [63:0] data;
    logic [31:0] word;
    string       line;
    handle = open_case_file("expect_align.txt");
    if (handle != 0) begin
      number = 0;
      while ($fgets(line, handle) > 0) begin
        number++;
        if (!has_content(line))
          continue;
        if ($sscanf(line, "%d %d %h", edge_number, sol, data) != 3) begin
          report_error($sformatf("expect_align.txt line %0d can't be read", number));
          continue;
        end
        align_edges.push_back(edge_number);
        align_words.push_back({sol[0], data});
      end
      $fclose(handle);
    end

    handle = open_case_file("expect_segment.txt");
    if (handle != 0) begin
      number = 0;
      while ($fgets(line, handle) > 0) begin
        number++;
        if (!has_content(line))
          continue;
        if ($sscanf(line, "%d %h", edge_number, word) != 2) begin
          report_error($sformatf("expect_segment.txt line %0d can't be read", number));
          continue;
        end
        segment_edges.push_back(edge_number);
        segment_words.push_back(word);
      end
      $fclose(handle);
    end
  endtask

  task automatic read_events();
    int          handle;
    int          number;
    int          edge_number;
    int          previous_edge;
    int          length;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    string       command;
    string       line;
    handle = open_case_file("events.txt");
    if (handle == 0)
      return;
    number = 0;
    previous_edge = 0;
    while ($fgets(line, handle) > 0) begin
      number++;
      if (!has_content(line))
        continue;
      if ($sscanf(line, "%d %s", edge_number, command) != 2 || edge_number < 0) begin
        report_error($sformatf("events.txt line %0d can't be read", number));
        continue;
      end
      if (edge_number < previous_edge)
        report_error($sformatf("events.txt line %0d is out of edge order", number));
      previous_edge = edge_number;

      if (command == "write" && $sscanf(line, "%d %s %h %h", edge_number, command, address, data) == 4) begin
        access_edges.push_back(edge_number);
        access_is_write.push_back(1'b1);
        access_addresses.push_back(address[7:0]);
        access_data.push_back(data);
        access_masks.push_back('0);
      end else if (command == "read" && $sscanf(line, "%d %s %h %h %h", edge_number, command, address, data, mask) == 5) begin
        access_edges.push_back(edge_number);
        access_is_write.push_back(1'b0);
        access_addresses.push_back(address[7:0]);
        access_data.push_back(data);
        access_masks.push_back(mask);
      end else if (command == "core_reset" && $sscanf(line, "%d %s %d", edge_number, command, length) == 3 && length > 0) begin
        core_reset_edges.push_back(edge_number);
        core_reset_lengths.push_back(length);
      end else if (command == "reg_reset" && $sscanf(line, "%d %s %d", edge_number, command, length) == 3 && length > 0) begin
        reg_reset_edges.push_back(edge_number);
        reg_reset_lengths.push_back(length);
      end else if (command == "end" && end_edge < 0) begin
        end_edge = edge_number;
      end else begin
        report_error($sformatf("events.txt line %0d is not a known command", number));
      end
    end
    $fclose(handle);
  endtask

  // Row starts follow the block's rule: a cam_sol beat with no row in progress.
  function automatic void find_camera_rows();
    int          beats_left;
    logic [34:0] line_bits;
    beats_left = 0;
    for (int e = 0; e < camera_lines.size(); e++) begin
      line_bits = camera_lines[e];
      if (beats_left == 0 && line_bits[34] && line_bits[33]) begin
        camera_row_edges.push_back(e);
        beats_left = RowBeats;
      end
      if (beats_left > 0)
        beats_left--;
    end
  endfunction

  function automatic void validate_case();
    if (end_edge < 0) begin
      report_error("events.txt has no end command");
      return;
    end

    if (ref_expected.size() != ref_words.size())
      report_error($sformatf("expect_ref.txt has %0d lines for %0d reference words", ref_expected.size(), ref_words.size()));
    for (int i = 0; i < ref_expected.size(); i++) begin
      if (ref_expected[i] > end_edge || ref_expected[i] < -1)
        report_error($sformatf("expect_ref.txt line %0d is out of range", i + 1));
      if (i > 0 && ref_expected[i] >= 0 && ref_expected[i] <= ref_expected[i - 1])
        report_error($sformatf("expect_ref.txt line %0d is out of order", i + 1));
    end

    for (int i = 0; i < align_edges.size(); i++)
      if (align_edges[i] > end_edge || align_edges[i] < 0 || (i > 0 && align_edges[i] <= align_edges[i - 1]))
        report_error($sformatf("expect_align.txt line %0d is out of order or range", i + 1));
    for (int i = 0; i < segment_edges.size(); i++)
      if (segment_edges[i] > end_edge || segment_edges[i] < 0 || (i > 0 && segment_edges[i] <= segment_edges[i - 1]))
        report_error($sformatf("expect_segment.txt line %0d is out of order or range", i + 1));
    for (int i = 0; i < access_edges.size(); i++)
      if (access_edges[i] >= end_edge)
        report_error($sformatf("register access %0d starts after the end", i));
    foreach (core_reset_lengths[i])
      if (core_reset_lengths[i] < CoreResetMinimum)
        report_error($sformatf("core reset at edge %0d is shorter than the minimum", core_reset_edges[i]));
    foreach (reg_reset_lengths[i])
      if (reg_reset_lengths[i] < PortResetMinimum)
        report_error($sformatf("register-port reset at edge %0d is shorter than the minimum", reg_reset_edges[i]));
  endfunction

  // INPUT DRIVE
  function automatic void drive_inputs(int next_edge);
    if (next_edge >= 0 && next_edge < camera_lines.size())
      {cam_valid, cam_sol, cam_sof, cam_data} = camera_lines[next_edge];
    else
      {cam_valid, cam_sol, cam_sof, cam_data} = '0;

    // A word stays up from its first edge until it transfers.
    if (ref_index < ref_words.size() && next_edge >= ref_earliest[ref_index] && next_edge > ref_last_transfer) begin
      ref_valid = 1'b1;
      {ref_sol, ref_sof, ref_data} = ref_words[ref_index];
    end else begin
      ref_valid = 1'b0;
      {ref_sol, ref_sof, ref_data} = '0;
    end
  endfunction

  function automatic void apply_events(int current_edge);
    if (current_edge == core_release_edge)
      rst_n = 1'b1;

    while (core_reset_next < core_reset_edges.size() && core_reset_edges[core_reset_next] == current_edge) begin
      rst_n = 1'b0;
      core_release_edge = current_edge + core_reset_lengths[core_reset_next];
      core_reset_count++;
      run_possible = 1'b0;
      core_reset_next++;
    end

    while (reg_reset_next < reg_reset_edges.size() && reg_reset_edges[reg_reset_next] == current_edge) begin
      reg_rst_n = 1'b0;
      reg_release_cycles = reg_reset_lengths[reg_reset_next];
      reg_reset_next++;
    end
  endfunction

  // CORE PORT CHECKS
  // Outputs are judged at the falling edge of clk, which holds the values
  // that the next rising edge samples, including an asynchronous reset
  // driven one time unit after the previous rising edge.
  function automatic void check_core_outputs(int sample_edge);
    logic        transfer;
    logic [64:0] expected_word;
    message_edge = sample_edge;

    if ((^{ref_ready, align_valid, align_sol, align_data, segment_valid, segment_data, scan_out}) === 1'bx)
      report_error($sformatf("unknown value on a clk output: ref_ready %b align %b %b %h segment %b %h scan_out %h",
                             ref_ready, align_valid, align_sol, align_data, segment_valid, segment_data, scan_out));

    // idle values
    if (!align_valid && (align_sol || align_data != '0))
      report_error($sformatf("align_sol %0b align_data %016h while align_valid is low", align_sol, align_data));
    if (!segment_valid && segment_data != '0)
      report_error($sformatf("segment_data %08h while segment_valid is low", segment_data));
    if (!rst_n && (ref_ready || align_valid || segment_valid))
      report_error("output active while rst_n is low");
    if (ref_ready && !run_possible)
      report_error("ref_ready high with no run started since reset");

    // row pattern
    if (align_valid) begin
      if (align_beat == 0 && !align_sol)
        report_error("aligned row starts without align_sol");
      if (align_beat != 0 && align_sol)
        report_error($sformatf("align_sol on word %0d of an aligned row", align_beat));
      if (align_beat == RowBeats)
        report_error("aligned row longer than 512 words");
      if (segment_valid != (align_beat % SegmentBeats == 0))
        report_error($sformatf("segment_valid %0b on word %0d of an aligned row", segment_valid, align_beat));
      align_beat++;
    end else begin
      if (align_beat != 0 && align_beat != RowBeats && rst_n)
        report_error($sformatf("aligned row of %0d words", align_beat));
      if (segment_valid)
        report_error("segment_valid without align_valid");
      align_beat = 0;
    end

    if (sample_edge < 0) begin
      if (align_valid || segment_valid)
        report_error("output word before the first edge of the case");
      return;
    end

    // aligned words
    if (align_index < align_edges.size() && align_edges[align_index] == sample_edge) begin
      expected_word = align_words[align_index];
      if (!align_valid)
        report_error($sformatf("aligned word %0d missing", align_index));
      else if ({align_sol, align_data} != expected_word)
        report_error($sformatf("aligned word %0d: sol %0b data %016h, expected sol %0b data %016h",
                               align_index, align_sol, align_data, expected_word[64], expected_word[63:0]));
      align_index++;
    end else if (align_valid) begin
      report_error($sformatf("aligned word not expected: sol %0b data %016h", align_sol, align_data));
    end
    if (align_valid && align_sol) begin
      aligned_row_edges.push_back(sample_edge);
      aligned_row_pixels.push_back(align_data[31:0]);
    end

    // segment words
    if (segment_index < segment_edges.size() && segment_edges[segment_index] == sample_edge) begin
      if (!segment_valid)
        report_error($sformatf("segment word %0d missing", segment_index));
      else if (segment_data != segment_words[segment_index])
        report_error($sformatf("segment word %0d: %08h, expected %08h", segment_index, segment_data, segment_words[segment_index]));
      segment_index++;
    end else if (segment_valid) begin
      report_error($sformatf("segment word not expected: %08h", segment_data));
    end

    // reference transfers
    transfer = ref_valid && ref_ready;
    if (transfer) begin
      if (ref_expected[ref_index] != sample_edge)
        report_error($sformatf("reference word %0d transferred, expected at edge %0d", ref_index, ref_expected[ref_index]));
      ref_index++;
      ref_last_transfer = sample_edge;
    end else if (ref_index < ref_expected.size() && ref_expected[ref_index] == sample_edge) begin
      report_error($sformatf("reference word %0d not taken (ref_valid %0b ref_ready %0b)", ref_index, ref_valid, ref_ready));
    end
  endfunction

  // FIGURES
  function automatic void report_figures();
    int camera_row;
    int latency;
    int latency_low;
    int latency_high;
    int row_cycles;
    int sustained_pairs;
    int camera_rows[$];
    bit sustained;
    logic [34:0] first_beat;

    latency_low = 1 << 30;
    latency_high = -1;
    camera_row = 0;
    foreach (aligned_row_edges[i]) begin
      while (camera_row + 1 < camera_row_edges.size() && camera_row_edges[camera_row + 1] <= aligned_row_edges[i])
        camera_row++;
      if (camera_row_edges.size() == 0 || camera_row_edges[camera_row] > aligned_row_edges[i]) begin
        report_error($sformatf("aligned row at edge %0d follows no camera row", aligned_row_edges[i]));
        return;
      end
      first_beat = camera_lines[camera_row_edges[camera_row]];
      if (first_beat[31:0] != aligned_row_pixels[i]) begin
        report_error($sformatf("aligned row at edge %0d does not carry the pixels of its camera row", aligned_row_edges[i]));
        return;
      end
      camera_rows.push_back(camera_row);
      latency = aligned_row_edges[i] - camera_row_edges[camera_row];
      if (latency < latency_low)
        latency_low = latency;
      if (latency > latency_high)
        latency_high = latency;
    end

    // The sustained part is where the camera sends rows at full rate, so a
    // row that the block drops there doubles the spacing that is reported.
    row_cycles = 0;
    sustained_pairs = 0;
    for (int i = 0; i + 1 < aligned_row_edges.size(); i++) begin
      sustained = 1'b1;
      for (int k = camera_rows[i] + 1; k <= camera_rows[i + 1]; k++)
        if (camera_row_edges[k] - camera_row_edges[k - 1] > RowPeriod)
          sustained = 1'b0;
      if (sustained) begin
        sustained_pairs++;
        if (aligned_row_edges[i + 1] - aligned_row_edges[i] > row_cycles)
          row_cycles = aligned_row_edges[i + 1] - aligned_row_edges[i];
      end
    end

    if (latency_high < 0 || sustained_pairs == 0) begin
      report_error("no sustained aligned rows to measure");
      return;
    end
    $display("aligned rows %0d, sustained pairs %0d, latency %0d to %0d",
             aligned_row_edges.size(), sustained_pairs, latency_low, latency_high);
    $display("FIGURE row_cycles %0d", row_cycles);
    $display("FIGURE latency_cycles %0d", latency_high);
  endfunction

  // CLOCKS
  initial begin
    int period_ps;
    int high_ps;
    clk = 1'b0;
    wait (case_loaded);
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // The register clock starts off the core clock's grid so that the two
  // drift through every phase relation.
  initial begin
    reg_clk = 1'b0;
    wait (case_loaded);
    #4.9ns;
    forever begin
      reg_clk = 1'b1;
      #10ns;
      reg_clk = 1'b0;
      #10ns;
    end
  end

  // CORE SIDE
  task automatic run_case();
    {cam_valid, cam_sol, cam_sof, cam_data} = '0;
    {ref_valid, ref_sol, ref_sof, ref_data} = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    if (!$value$plusargs("case=%s", case_name)) begin
      report_error("no +case=NAME given");
      return;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns < 3.0 || period_ns > 100.0) begin
      report_error("+period_ns out of range");
      return;
    end
    case_dir = {"tests/cases/", case_name};

    read_events();
    read_camera();
    read_reference();
    read_expected_words();
    validate_case();
    find_camera_rows();
    if (error_count != 0)
      return;
    $display("case %s: %0d camera edges, %0d reference words, %0d aligned words, %0d segment words, %0d register accesses, end at edge %0d",
             case_name, camera_lines.size(), ref_words.size(), align_edges.size(), segment_edges.size(), access_edges.size(), end_edge);
    case_loaded = 1'b1;

    // start-up resets
    #1ns;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    checks_enabled = 1'b1;
    fork
      begin
        repeat (8) @(posedge clk);
        #1ns;
        rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge reg_clk);
        #1ns;
        reg_rst_n = 1'b1;
      end
    join
    repeat (16) @(posedge clk);
    edge_now = -1;
    #1ns;
    drive_inputs(0);

    // edge loop
    for (int e = 0; e <= end_edge; e++) begin
      @(posedge clk);
      edge_now = e;
      if (e == end_edge)
        break;
      #1ns;
      apply_events(e);
      drive_inputs(e + 1);
    end

    // final account
    message_edge = end_edge;
    if (align_index < align_edges.size())
      report_error($sformatf("%0d aligned words not seen", align_edges.size() - align_index));
    if (segment_index < segment_edges.size())
      report_error($sformatf("%0d segment words not seen", segment_edges.size() - segment_index));
    if (ref_index < ref_expected.size() && ref_expected[ref_index] >= 0)
      report_error($sformatf("reference word %0d never transferred", ref_index));
    if (accesses_done < access_edges.size())
      report_error($sformatf("register access %0d not completed", accesses_done));
    if (case_name.len() >= 8 && case_name.substr(0, 7) == "workload")
      report_figures();
  endtask

  initial begin
    run_case();
    finish_run();
  end

  always @(negedge clk) begin
    if (checks_enabled) begin
      if (run_write_pending && rst_n)
        run_possible = 1'b1;
      check_core_outputs(edge_now + 1);
    end
  end

  // REGISTER SIDE
  initial begin
    int cycles;
    wait (case_loaded);
    forever begin
      wait (reg_release_cycles > 0);
      cycles = reg_release_cycles;
      reg_release_cycles = 0;
      repeat (cycles) @(posedge reg_clk);
      #1ns;
      reg_rst_n = 1'b1;
    end
  end

  // Four-phase requester. It keeps reg_req and its data up through a reset
  // of either side until it sees reg_ack, as a real requester would.
  initial begin
    int reset_mark;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    wait (case_loaded);
    for (int i = 0; i < access_edges.size(); i++) begin
      wait (edge_now >= access_edges[i]);
      @(posedge reg_clk);
      #1ns;
      reg_write = access_is_write[i];
      reg_addr = access_addresses[i];
      reg_wdata = access_is_write[i] ? access_data[i] : '0;
      reg_req = 1'b1;
      reset_mark = rst_n ? -1 : core_reset_count;
      if (access_is_write[i] && access_addresses[i] == 8'h01)
        run_write_pending = 1'b1;

      do
        @(negedge reg_clk);
      while (reg_ack !== 1'b1);
      run_write_pending = 1'b0;
      message_edge = edge_now;
      if (!rst_n && reset_mark == core_reset_count)
        report_error($sformatf("register access %0d acknowledged while rst_n is low", i));
      if (!access_is_write[i] && (reg_rdata & access_masks[i]) !== access_data[i])
        report_error($sformatf("register read %0d at %02h: %08h, expected %08h under mask %08h",
                               i, access_addresses[i], reg_rdata, access_data[i], access_masks[i]));

      // A varied hold after the acknowledge shows a reg_ack that falls early.
      repeat (1 + i % 3) @(posedge reg_clk);
      #1ns;
      reg_req = 1'b0;
      do
        @(negedge reg_clk);
      while (reg_ack !== 1'b0);
      accesses_done++;
    end
  end

  // Register outputs are judged at the falling edge of reg_clk. A reset
  // edge may share that instant, so reg_ack is held to a reset that was
  // already low at the previous falling edge.
  initial begin
    logic ack_before;
    logic reset_before;
    ack_before = 1'b0;
    reset_before = 1'b0;
    wait (checks_enabled);
    forever begin
      @(negedge reg_clk);
      message_edge = edge_now;
      if (reg_ack === 1'bx || (reg_ack && !reg_write && (^reg_rdata) === 1'bx))
        report_error($sformatf("unknown value on a reg_clk output: reg_ack %b reg_rdata %h", reg_ack, reg_rdata));
      if (reset_before && !reg_rst_n && reg_ack)
        report_error("reg_ack high while reg_rst_n is low");
      if (!ack_before && reg_ack && !reg_req)
        report_error("reg_ack rose without reg_req");
      if (ack_before && !reg_ack && reg_req && reg_rst_n && !reset_before)
        report_error("reg_ack fell while reg_req is still high");
      ack_before = reg_ack;
      reset_before = !reg_rst_n;
    end
  end

  // WATCHDOG
  initial begin
    real limit_ns;
    wait (case_loaded);
    limit_ns = 1000.0 + (end_edge + 4000) * period_ns;
    #(limit_ns * 1ns);
    message_edge = edge_now;
    report_error("watchdog: the run did not reach its end edge");
    finish_run();
  end

endmodule
