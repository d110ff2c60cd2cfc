`timescale 1ns/10ps

module scan_shift_tb;

  localparam integer CHAINS = 8;
  localparam real HALF_PERIOD = 20.0;  // 25 MHz shift clock

  reg         clk = 1'b0;
  reg         reg_clk = 1'b0;
  reg  [7:0]  scan_in = 8'd0;
  wire [7:0]  scan_out;
  wire        ref_ready;
  wire        align_valid;
  wire        align_sol;
  wire [63:0] align_data;
  wire        segment_valid;
  wire [31:0] segment_data;
  wire        reg_ack;
  wire [31:0] reg_rdata;

  huallaga_reg dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .reg_clk       (reg_clk),
    .reg_rst_n     (1'b1),
    .cam_valid     (1'b0),
    .cam_sol       (1'b0),
    .cam_sof       (1'b0),
    .cam_data      (32'd0),
    .ref_valid     (1'b0),
    .ref_sol       (1'b0),
    .ref_sof       (1'b0),
    .ref_data      (64'd0),
    .ref_ready     (ref_ready),
    .align_valid   (align_valid),
    .align_sol     (align_sol),
    .align_data    (align_data),
    .segment_valid (segment_valid),
    .segment_data  (segment_data),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (8'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHAINS FROM THE NETLIST TRACE
  integer length [0:CHAINS-1];
  integer invert [0:CHAINS-1];
  integer domain [0:CHAINS-1];   // 0 clk, 1 reg_clk
  integer pulses [0:1];

  // PATTERN
  // Each chain gets its own 32-bit LFSR. The check copy starts from the same
  // seed once the first bit can have reached scan_out.
  reg [31:0] source [0:CHAINS-1];
  reg [31:0] check  [0:CHAINS-1];
  integer    compared   [0:CHAINS-1];
  integer    mismatches [0:CHAINS-1];
  integer    first_miss [0:CHAINS-1];

  function [31:0] next_state(input [31:0] state);
    next_state = state[0] ? (state >> 1) ^ 32'h80200003 : state >> 1;
  endfunction

  integer chain;
  integer pulse;
  integer clock;
  integer longest;
  integer value;
  reg     expected;

  task shift_pulse(input integer which);
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        if (domain[chain] == which)
          scan_in[chain] = source[chain][0];
      #(HALF_PERIOD / 2);
      if (which == 0)
        clk = 1'b1;
      else
        reg_clk = 1'b1;
      #(HALF_PERIOD);
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        if (domain[chain] == which) begin
          if (pulse >= length[chain] - 1) begin
            expected = check[chain][0] ^ invert[chain][0];
            if (scan_out[chain] !== expected) begin
              if (mismatches[chain] == 0)
                first_miss[chain] = pulse;
              mismatches[chain] = mismatches[chain] + 1;
            end
            compared[chain] = compared[chain] + 1;
            check[chain] = next_state(check[chain]);
          end
          source[chain] = next_state(source[chain]);
        end
      if (which == 0)
        clk = 1'b0;
      else
        reg_clk = 1'b0;
      #(HALF_PERIOD / 2);
    end
  endtask

  initial begin
    pulses[0] = 0;
    pulses[1] = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = 0;
      if ($value$plusargs($sformatf("length%0d=%%d", chain), value))
        length[chain] = value;
      invert[chain] = 0;
      if ($value$plusargs($sformatf("invert%0d=%%d", chain), value))
        invert[chain] = value;
      domain[chain] = -1;
      if ($value$plusargs($sformatf("domain%0d=%%d", chain), value))
        domain[chain] = value;
      if (length[chain] < 1 || domain[chain] < 0 || domain[chain] > 1) begin
        $display("chain %0d: no length or clock given", chain);
        $finish;
      end
      source[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
      check[chain] = source[chain];
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_miss[chain] = -1;
      // Twice the longest chain of the clock, so every flip-flop passes a
      // pseudo-random sequence longer than the chain.
      if (2 * length[chain] + 16 > pulses[domain[chain]])
        pulses[domain[chain]] = 2 * length[chain] + 16;
    end

    #(4 * HALF_PERIOD);
    longest = pulses[0] > pulses[1] ? pulses[0] : pulses[1];
    for (pulse = 0; pulse < longest; pulse = pulse + 1)
      for (clock = 0; clock < 2; clock = clock + 1)
        if (pulse < pulses[clock])
          shift_pulse(clock);

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (mismatches[chain] == 0)
        $display("chain %0d: %0d pulses, %0d bits compared, %0d mismatches", chain,
                 pulses[domain[chain]], compared[chain], mismatches[chain]);
      else
        $display("chain %0d: %0d pulses, %0d bits compared, %0d mismatches, the first after pulse %0d", chain,
                 pulses[domain[chain]], compared[chain], mismatches[chain], first_miss[chain] + 1);
    end
    $finish;
  end

endmodule
