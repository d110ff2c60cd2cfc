// Field store: segment state words in a 64x64 SRAM with (64,57) Hsiao SEC-DED.
module hreg_field_store (
  input  logic        clk,
  input  logic        rst_n,

  // ACCESS REQUESTS
  input  logic        read_request,
  input  logic [5:0]  read_segment,
  input  logic        write_request,
  input  logic [5:0]  write_segment,
  input  logic [56:0] write_word,

  // ERROR INJECTION
  input  logic [63:0] inject_mask,
  input  logic [5:0]  inject_segment,
  input  logic        inject_armed,
  output logic        inject_done,

  // REPLACEMENT VARIANCE
  input  logic [6:0]  initial_var_x,
  input  logic [6:0]  initial_var_y,

  // ROW-ABOVE WORDS
  output logic        above_valid,
  output logic [5:0]  above_segment,
  output logic [56:0] above_word,
  output logic        above_corrected,
  output logic        above_uncorrectable
);

  // WORD LAYOUT
  localparam int VAR_X_LSB = 20;
  localparam int VAR_Y_LSB = 45;

  // HSIAO CODE
  // The data columns are all 57 odd-weight 7-bit vectors of weight 3 or more:
  // the 35 of weight 3 in ascending order on bits 0 to 34, the 21 of weight 5
  // on bits 35 to 55 and the all-ones column on bit 56. With seven check bits
  // no other choice of odd columns exists, so the total weight is the minimum
  // and every check bit covers exactly 31 data bits. Bit 56 is always written
  // as zero, which leaves 30 inputs per check bit in the encoder.
  function automatic logic [6:0] hsiao_column(input int position);
    int next;
    int weight;
    next = 0;
    for (int target = 3; target <= 7; target += 2) begin
      for (int value = 1; value < 128; value++) begin
        weight = 0;
        for (int bit_index = 0; bit_index < 7; bit_index++) begin
          weight += (value >> bit_index) & 1;
        end
        if (weight == target) begin
          if (next == position) begin
            return 7'(value);
          end
          next++;
        end
      end
    end
    return 7'd0;
  endfunction

  logic [56:0][6:0] column_code;
  logic [6:0][56:0] row_mask;     // data bits covered by each check bit

  for (genvar position = 0; position < 57; position++) begin : code_column
    localparam logic [6:0] COLUMN = hsiao_column(position);

    for (genvar check = 0; check < 7; check++) begin : row_bit
      assign row_mask[check][position] = COLUMN[check];
    end

    assign column_code[position] = COLUMN;
  end

  // ENCODER
  logic [6:0]  write_check;
  logic [63:0] write_code;
  logic        inject;

  for (genvar check = 0; check < 7; check++) begin : encode
    assign write_check[check] = ^(write_word & row_mask[check]);
  end

  assign write_code = {write_check, write_word};
  assign inject = inject_armed && inject_segment == write_segment;

  // SRAM PINS
  logic        memory_enable;
  logic        memory_write;
  logic [5:0]  memory_address;
  logic [63:0] memory_data;
  logic [63:0] read_data;
  logic [63:0] read_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      inject_done <= 1'b0;
    end else begin
      memory_enable <= read_request || write_request;
      memory_write <= write_request;
      inject_done <= write_request && inject;
    end
  end

  always_ff @(posedge clk) begin
    if (write_request) begin
      memory_address <= write_segment;
      memory_data <= write_code ^ (inject ? inject_mask : 64'd0);
    end else if (read_request) begin
      memory_address <= read_segment;
    end
  end

  hreg_sram_field u_sram (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_data),
    .read_data  (read_data)
  );

  // The output keeps the last word read, so it is registered every cycle.
  always_ff @(posedge clk) begin
    read_data_q <= read_data;
  end

  // READ RETURN
  logic       returning;
  logic [5:0] returning_segment;
  logic       checking;
  logic       data_valid;
  logic [5:0] data_segment;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returning <= 1'b0;
      checking <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      returning <= memory_enable && !memory_write;
      checking <= returning;
      data_valid <= checking;
    end
  end

  always_ff @(posedge clk) begin
    if (memory_enable && !memory_write) begin
      returning_segment <= memory_address;
    end
    if (returning) begin
      data_segment <= returning_segment;
    end
  end

  // DECODER
  // The syndrome is registered and the correction is applied a cycle later
  // to the same word. The pins' register still holds it then, because no
  // access follows a read for six cycles.
  logic [6:0]  syndrome;
  logic [6:0]  syndrome_q;
  logic [56:0] decoded;
  logic        single_error;
  logic        double_error;

  for (genvar check = 0; check < 7; check++) begin : syndrome_bit
    assign syndrome[check] = ^(read_data_q[56:0] & row_mask[check]) ^ read_data_q[57 + check];
  end

  always_ff @(posedge clk) begin
    syndrome_q <= syndrome;
    single_error <= ^syndrome;
    double_error <= syndrome != 7'd0 && !(^syndrome);
  end

  for (genvar position = 0; position < 57; position++) begin : correct
    assign decoded[position] = read_data_q[position] ^ (syndrome_q == column_code[position]);
  end

  // REPLACEMENT
  // Segment 0 is replaced from segment 1, which is read after it, so segment
  // 0 is held and both leave together once segment 1 is decoded: segment 0
  // first, then segment 1 while its word is still at the pins' register.
  logic [56:0] left_decoded;
  logic        zero_corrected;
  logic        zero_uncorrectable;
  logic        second_pending;

  function automatic logic [56:0] with_initial_var(input logic [56:0] word, input logic [6:0] var_x,
                                                   input logic [6:0] var_y);
    logic [56:0] result;
    result = word;
    result[VAR_X_LSB +: 7] = var_x;
    result[VAR_Y_LSB +: 7] = var_y;
    return result;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_valid <= 1'b0;
      second_pending <= 1'b0;
    end else begin
      above_valid <= (data_valid && data_segment != 6'd0) || second_pending;
      second_pending <= data_valid && data_segment == 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (second_pending) begin
      above_segment <= 6'd1;
      above_word <= double_error ? with_initial_var(left_decoded, initial_var_x, initial_var_y) : decoded;
      above_corrected <= single_error;
      above_uncorrectable <= double_error;
      left_decoded <= decoded;
    end else if (data_valid && data_segment == 6'd0) begin
      left_decoded <= decoded;
      zero_corrected <= single_error;
      zero_uncorrectable <= double_error;
    end else if (data_valid && data_segment == 6'd1) begin
      above_segment <= 6'd0;
      above_word <= zero_uncorrectable ? with_initial_var(decoded, initial_var_x, initial_var_y) : left_decoded;
      above_corrected <= zero_corrected;
      above_uncorrectable <= zero_uncorrectable;
    end else if (data_valid) begin
      above_segment <= data_segment;
      above_word <= double_error ? with_initial_var(left_decoded, initial_var_x, initial_var_y) : decoded;
      above_corrected <= single_error;
      above_uncorrectable <= double_error;
      left_decoded <= decoded;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(memory_enable && (returning || checking)));

endmodule
