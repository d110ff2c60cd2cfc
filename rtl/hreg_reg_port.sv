// Register-port handshake on reg_clk and the request side of the crossing into clk.
module hreg_reg_port (
  input  logic        reg_clk,
  input  logic        rst_n,                  // reg_rst_n after its synchronizer
  input  logic        test_mode,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CROSSING TO THE CORE
  output logic        transfer_request,
  output logic        transfer_write,         // holding register, no reset
  output logic [7:0]  transfer_address,       // holding register, no reset
  output logic [31:0] transfer_write_data,    // holding register, no reset
  input  logic        transfer_acknowledge,
  input  logic [31:0] transfer_read_data
);

  logic request_sampled;
  logic acknowledge_synced;
  logic start;
  logic finish;
  logic read_finish;
  logic hold_clk;
  logic read_clk;

  // REQUEST INPUT
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n)
      request_sampled <= 1'b0;
    else
      request_sampled <= reg_req;
  end

  hreg_sync u_sync_acknowledge (
    .clk      (reg_clk),
    .rst_n    (rst_n),
    .data_in  (transfer_acknowledge),
    .data_out (acknowledge_synced)
  );

  // HANDSHAKE
  // A new transfer also waits for the core's acknowledge of the previous one
  // to fall, so the core always sees the request low between two transfers.
  assign start = request_sampled & ~reg_ack & ~transfer_request & ~acknowledge_synced;
  assign finish = transfer_request & acknowledge_synced;
  assign read_finish = finish & ~transfer_write;

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer_request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start)
        transfer_request <= 1'b1;
      else if (finish)
        transfer_request <= 1'b0;

      if (finish)
        reg_ack <= 1'b1;
      else if (!request_sampled)
        reg_ack <= 1'b0;
    end
  end

  // HOLDING REGISTERS
  // No reset, so a register-port reset cannot disturb an access that the
  // core is taking. The pins are sampled straight into these flops.
  hreg_clock_gate u_gate_hold (
    .clk         (reg_clk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    transfer_write <= reg_write;
    transfer_address <= reg_addr;
    transfer_write_data <= reg_wdata;
  end

  // READ DATA
  hreg_clock_gate u_gate_read (
    .clk         (reg_clk),
    .enable      (read_finish | ~rst_n),   // also in reset, see hreg_regs
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n)
      reg_rdata <= '0;
    else
      reg_rdata <= transfer_read_data;
  end

endmodule
