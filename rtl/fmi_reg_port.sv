module fmi_reg_port (
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        core_reset,
  input  logic        reg_reset,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [63:0] reg_wdata,
  output logic        reg_ack,
  output logic [63:0] reg_rdata,
  output logic        core_access_valid,
  output logic        core_access_write,
  output logic [7:0]  core_access_addr,
  output logic [63:0] core_access_wdata,
  input  logic [63:0] core_access_rdata,
  output logic        reg_reset_seen
);

  logic        request_q;
  logic        ack_q;
  logic        request_write_q;
  logic [7:0]  request_addr_q;
  logic [63:0] request_wdata_q;
  logic        acknowledge_seen;
  logic        core_reset_seen;
  logic        start;
  logic        finish;
  logic        rdata_load;
  logic        request_clock;
  logic        rdata_clock;

  logic        acknowledge_q;
  logic [63:0] response_q;
  logic        request_seen;
  logic        start_access;
  logic        response_load;
  logic        access_clock;
  logic        response_clock;

  // core state seen from the register side
  // Both reset to 1, so that after a reset of this side no request starts and no acknowledge is taken
  // until the core has been seen out of reset and with its acknowledge low.
  fmi_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (clk_reg),
    .reset (reg_reset),
    .in    (acknowledge_q),
    .out   (acknowledge_seen)
  );

  fmi_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (clk_reg),
    .reset (reg_reset),
    .in    (core_reset),
    .out   (core_reset_seen)
  );

  // register side handshake
  assign start = reg_req & ~request_q & ~ack_q & ~acknowledge_seen;
  assign finish = request_q & acknowledge_seen & ~core_reset_seen;

  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      request_q <= 1'b0;
    end else if (start) begin
      request_q <= 1'b1;
    end else if (finish) begin
      request_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      ack_q <= 1'b0;
    end else if (finish) begin
      ack_q <= 1'b1;
    end else if (!reg_req) begin
      ack_q <= 1'b0;
    end
  end

  assign reg_ack = ack_q & ~reg_reset;

  // request capture
  fmi_clock_gate u_request_gate (
    .clk         (clk_reg),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_write_q <= reg_write;
    request_addr_q <= reg_addr;
    request_wdata_q <= reg_wdata;
  end

  // read data
  assign rdata_load = (finish & ~request_write_q) | reg_reset;

  fmi_clock_gate u_rdata_gate (
    .clk         (clk_reg),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    reg_rdata <= response_q & {64{~reg_reset}};
  end

  // register side seen from the core
  fmi_sync u_request_sync (
    .clk   (clk_core),
    .reset (core_reset),
    .in    (request_q),
    .out   (request_seen)
  );

  // not cleared by the core reset, so that the link can tell both resets from the core reset alone
  fmi_sync u_reg_reset_sync (
    .clk   (clk_core),
    .reset (1'b0),
    .in    (reg_reset),
    .out   (reg_reset_seen)
  );

  // core side handshake
  assign start_access = request_seen & ~acknowledge_q & ~core_access_valid & ~reg_reset_seen;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      core_access_valid <= 1'b0;
    end else begin
      core_access_valid <= start_access;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      acknowledge_q <= 1'b0;
    end else if (core_access_valid) begin
      acknowledge_q <= 1'b1;
    end else if (!request_seen) begin
      acknowledge_q <= 1'b0;
    end
  end

  // request copy in the core
  fmi_clock_gate u_access_gate (
    .clk         (clk_core),
    .enable      (start_access),
    .test_enable (scan_en),
    .gated_clk   (access_clock)
  );

  always_ff @(posedge access_clock) begin
    core_access_write <= request_write_q;
    core_access_addr <= request_addr_q;
    core_access_wdata <= request_wdata_q;
  end

  // read response held until the register side takes it
  assign response_load = core_access_valid & ~core_access_write;

  fmi_clock_gate u_response_gate (
    .clk         (clk_core),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_q <= core_access_rdata;
  end

endmodule
