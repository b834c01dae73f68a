`timescale 1ns/1ps

module fmi_four_state_tb;

  localparam real CORE_HALF_NS = 0.5555;
  localparam real REG_HALF_NS = 5.0;
  localparam real RESET_NS = 40.0;
  localparam int QUIET_CYCLES = 300;
  localparam int LINK_CYCLES = 300;
  localparam int REG_TIMEOUT = 40;
  localparam int TX_TIMEOUT = 400;
  localparam int ACK_DELAY = 8;
  localparam logic [3:0] OPCODE_RESET = 4'd4;
  localparam logic [3:0] OPCODE_RESET_ACK = 4'd11;
  localparam logic [7:0] WIN_COMMIT = 8'h20;
  localparam int CONTROLS = 12;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  logic         host_req_valid = 1'b0;
  logic         host_req_ready;
  logic [3:0]   host_req_opcode = '0;
  logic [51:6]  host_req_addr = '0;
  logic [15:0]  host_req_tag = '0;
  logic         host_wdata_valid = 1'b0;
  logic         host_wdata_ready;
  logic [511:0] host_wdata_data = '0;
  logic         host_rsp_ready = 1'b1;
  logic         host_rsp_valid;
  logic [15:0]  host_rsp_tag;
  logic [1:0]   host_rsp_status;
  logic [511:0] host_rsp_data;
  logic         host_rsp_cmp_valid;
  logic [15:0]  host_rsp_cmp_tag;
  logic [1:0]   host_rsp_cmp_status;
  logic         host_bisnp_valid;
  logic         host_bisnp_ready = 1'b1;
  logic [51:6]  host_bisnp_addr;
  logic [4:0]   host_bisnp_bitag;
  logic         host_birsp_valid = 1'b0;
  logic         host_birsp_ready;
  logic [4:0]   host_birsp_bitag = '0;
  logic [3:0]   host_birsp_opcode = '0;
  logic         fab_tx_valid;
  logic         fab_tx_ready = 1'b1;
  logic [1:0]   fab_tx_hdr_valid;
  logic [127:0] fab_tx_hdr;
  logic         fab_tx_data_valid;
  logic [255:0] fab_tx_data;
  logic         fab_rx_valid = 1'b0;
  logic         fab_rx_ready;
  logic [1:0]   fab_rx_hdr_valid = '0;
  logic [127:0] fab_rx_hdr = '0;
  logic         fab_rx_data_valid = 1'b0;
  logic [255:0] fab_rx_data = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [63:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [63:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  fmi u_fmi (.*);

  // the two clocks start apart, since they are asynchronous
  initial begin
    #0.3;
    forever #(CORE_HALF_NS) clk_core = ~clk_core;
  end

  initial begin
    #2.7;
    forever #(REG_HALF_NS) clk_reg = ~clk_reg;
  end

  // every valid, ready and acknowledge that the block drives
  wire [CONTROLS-1:0] controls = {host_req_ready, host_wdata_ready, host_rsp_valid, host_rsp_cmp_valid,
                                  host_bisnp_valid, host_birsp_ready, fab_tx_valid, fab_tx_hdr_valid,
                                  fab_tx_data_valid, fab_rx_ready, reg_ack};
  string names [CONTROLS] = '{"reg_ack", "fab_rx_ready", "fab_tx_data_valid", "fab_tx_hdr_valid[0]",
                              "fab_tx_hdr_valid[1]", "fab_tx_valid", "host_birsp_ready", "host_bisnp_valid",
                              "host_rsp_cmp_valid", "host_rsp_valid", "host_wdata_ready", "host_req_ready"};

  int faults = 0;
  int core_edges = 0;
  int reg_edges = 0;
  int cycle = 0;
  string phase = "during reset";
  int unknown_count [CONTROLS];
  int first_unknown [CONTROLS];
  logic [CONTROLS-1:0] first_value;
  string unknown_phase [CONTROLS];
  logic checking = 1'b0;
  logic [1:0] epoch_seen = 'x;

  task automatic fail(input string text);
    $display("four_state: FAIL %s", text);
    faults++;
  endtask

  always @(posedge clk_core) begin
    core_edges++;
    cycle++;
  end

  always @(posedge clk_reg) begin
    reg_edges++;
  end

  // the logic behind each reset is in reset from the second edge of its clock, so its ports are low
  always @(negedge clk_core) begin
    if (!rst_core_n && core_edges >= 2) begin
      for (int index = 1; index < CONTROLS; index++) begin
        if (controls[index] !== 1'b0 && unknown_count[index] == 0) begin
          fail($sformatf("%s is %b during reset, %0d clk_core edges after the resets fell",
                         names[index], controls[index], core_edges));
          unknown_count[index]++;
        end
      end
    end
    if (!rst_reg_n && reg_edges >= 2 && controls[0] !== 1'b0 && unknown_count[0] == 0) begin
      fail($sformatf("reg_ack is %b during reset, %0d clk_reg edges after the resets fell", controls[0], reg_edges));
      unknown_count[0]++;
    end
  end

  // after release every control output is 0 or 1; the first unknown sample of each output in a phase is kept
  always @(negedge clk_core) begin
    if (checking) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown_count[index] == 0) begin
            first_unknown[index] = cycle;
            first_value[index] = controls[index];
            unknown_phase[index] = phase;
          end
          unknown_count[index]++;
        end
      end
    end
  end

  task automatic report_phase();
    for (int index = CONTROLS - 1; index >= 0; index--) begin
      if (unknown_count[index] > 0) begin
        fail($sformatf("%s is %b %s, first at clk_core cycle %0d, unknown in %0d sampled cycles",
                       names[index], first_value[index], unknown_phase[index], first_unknown[index],
                       unknown_count[index]));
      end
      unknown_count[index] = 0;
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // one four-phase register write; the acknowledge is sampled between clk_reg edges
  task automatic register_write(input logic [7:0] addr, input logic [63:0] data);
    int count;
    @(posedge clk_reg);
    reg_write <= 1'b1;
    reg_addr <= addr;
    reg_wdata <= data;
    reg_req <= 1'b1;
    count = 0;
    do begin
      @(negedge clk_reg);
      count++;
    end while (reg_ack !== 1'b1 && count < REG_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("reg_ack is %b %0d clk_reg cycles after reg_req rose for register 0x%h", reg_ack, count, addr));
    end
    @(posedge clk_reg);
    reg_req <= 1'b0;
    count = 0;
    do begin
      @(negedge clk_reg);
      count++;
    end while (reg_ack !== 1'b0 && count < REG_TIMEOUT);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack is %b %0d clk_reg cycles after reg_req fell for register 0x%h", reg_ack, count, addr));
    end
  endtask

  // the pool's side of the link sequence: take the RESET header and answer it with its epoch;
  // ports are sampled between clk_core edges, and a beat transfers at the next edge
  logic reset_offered = 1'b0;
  int reset_cycle = 0;

  always @(negedge clk_core) begin
    if (checking && !reset_offered && fab_tx_valid === 1'b1 && fab_tx_hdr_valid[0] === 1'b1 &&
        fab_tx_hdr[3:0] === OPCODE_RESET) begin
      reset_offered = 1'b1;
      reset_cycle = cycle + 1;
      epoch_seen = fab_tx_hdr[13:12];
    end
  end

  task automatic pool_link();
    int count;
    logic ready;
    count = 0;
    while (!reset_offered && count < TX_TIMEOUT) begin
      @(posedge clk_core);
      count++;
    end
    if (!reset_offered) begin
      fail($sformatf("no RESET header was offered on fab_tx within %0d clk_core cycles of the commit", TX_TIMEOUT));
      return;
    end
    @(posedge clk_core);
    $display("four_state: RESET header accepted on fab_tx at clk_core cycle %0d, epoch %b", reset_cycle, epoch_seen);

    core_cycles(ACK_DELAY);
    fab_rx_valid <= 1'b1;
    fab_rx_hdr_valid <= 2'b01;
    fab_rx_hdr <= {64'd0, 42'd0, 4'd0, {4'd0, epoch_seen}, 6'd0, 2'd0, OPCODE_RESET_ACK};
    count = 0;
    do begin
      @(negedge clk_core);
      ready = fab_rx_ready;
      @(posedge clk_core);
      count++;
    end while (ready !== 1'b1 && count < TX_TIMEOUT);
    fab_rx_valid <= 1'b0;
    fab_rx_hdr_valid <= 2'b00;
    fab_rx_hdr <= '0;
    if (ready !== 1'b1) begin
      fail($sformatf("fab_rx_ready is %b, so the RESET_ACK was not accepted", ready));
      return;
    end
    $display("four_state: RESET_ACK accepted on fab_rx at clk_core cycle %0d", cycle);
  endtask

  initial begin
    int release_cycle;
    $display("four_state: every flop and memory starts unknown, both resets low for %0.1f ns with both clocks running",
             RESET_NS);
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;

    @(posedge clk_core);
    release_cycle = cycle;
    checking = 1'b1;
    phase = "after reset release";
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_count[index] = 0;
    end
    $display("four_state: resets released, checking from clk_core cycle %0d", cycle);
    core_cycles(QUIET_CYCLES);

    register_write(WIN_COMMIT, 64'd1);
    $display("four_state: WIN_COMMIT written, reg_ack low again at clk_core cycle %0d", cycle);
    pool_link();
    report_phase();

    phase = "after the RESET_ACK";
    core_cycles(LINK_CYCLES);
    checking = 1'b0;
    report_phase();

    // an unknown compare in the RTL takes the else branch, so a link that never comes up is the
    // RTL's sign of an unknown epoch
    if (reset_offered && host_req_ready !== 1'b1) begin
      fail($sformatf("host_req_ready is %b %0d clk_core cycles after the RESET_ACK, so the link is not up",
                     host_req_ready, LINK_CYCLES));
    end
    $display("four_state: link state at the end: host_req_ready %b, host_wdata_ready %b, host_birsp_ready %b",
             host_req_ready, host_wdata_ready, host_birsp_ready);

    if (faults == 0) begin
      $display("four_state: PASS, %0d control outputs 0 or 1 in clk_core cycles %0d to %0d", CONTROLS, release_cycle, cycle);
    end else begin
      $display("four_state: FAIL, %0d faults", faults);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("four_state: FAIL time-out at %0t", $time);
    $finish;
  end

endmodule
