module fmi_window_table (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         core_access_valid,
  input  logic         core_access_write,
  input  logic [7:0]   core_access_addr,
  input  logic [63:0]  core_access_wdata,
  output logic [63:0]  core_access_rdata,
  input  logic         link_up,
  input  logic         decode_error,
  input  logic         bi_unmapped,
  output logic         commit,
  output logic         committed,
  output logic [15:0]  win_enable,
  output logic [383:0] win_base,
  output logic [383:0] win_limit,
  output logic [15:0]  win_map_enable,
  output logic [383:0] win_delta,
  output logic [319:0] win_dpa_base,
  output logic [383:0] win_span,
  output logic [15:0]  win_span_valid,
  output logic [95:0]  win_target,
  output logic [31:0]  win_vc
);

  localparam logic [63:0] ID = 64'h0000_464d_4900_0001;

  logic        write_strobe;
  logic        window_register;
  logic [3:0]  window_index;
  logic        commit_load;
  logic [63:0] range_value [16];
  logic [63:0] map_value [16];
  logic [31:0] decode_error_count;
  logic [31:0] bi_unmapped_count;

  // register decode
  assign write_strobe = core_access_valid & core_access_write;
  assign window_register = core_access_addr[7:5] == 3'd0;
  assign window_index = core_access_addr[4:1];
  assign commit_load = write_strobe & (core_access_addr == 8'h20) & core_access_wdata[0];

  for (genvar n = 0; n < 16; n++) begin : window
    logic        range_write;
    logic        map_write;
    logic        range_clock;
    logic        map_clock;
    logic        active_clock;
    logic        mapping_clock;
    logic [23:0] staged_base;
    logic [23:0] staged_limit;
    logic [19:0] staged_dpa_base;
    logic [5:0]  staged_target;
    logic [1:0]  staged_vc;
    logic        staged_enable;
    logic [23:0] active_base;
    logic [23:0] active_limit;
    logic        active_enable;
    logic        active_map_enable;
    logic [23:0] active_delta;
    logic [19:0] active_dpa_base;
    logic [23:0] active_span;
    logic        active_span_valid;
    logic [5:0]  active_target;
    logic [1:0]  active_vc;

    // staged copy, cleared by clocking in zeros during a reset
    assign range_write = write_strobe & window_register & (window_index == n) & ~core_access_addr[0];
    assign map_write = write_strobe & window_register & (window_index == n) & core_access_addr[0];

    fmi_clock_gate u_range_gate (
      .clk         (clk),
      .enable      (range_write | reset),
      .test_enable (scan_en),
      .gated_clk   (range_clock)
    );

    always_ff @(posedge range_clock) begin
      staged_base <= reset ? 24'd0 : core_access_wdata[23:0];
      staged_limit <= reset ? 24'd0 : core_access_wdata[55:32];
    end

    fmi_clock_gate u_map_gate (
      .clk         (clk),
      .enable      (map_write | reset),
      .test_enable (scan_en),
      .gated_clk   (map_clock)
    );

    always_ff @(posedge map_clock) begin
      staged_dpa_base <= reset ? 20'd0 : core_access_wdata[19:0];
      staged_target <= reset ? 6'd0 : core_access_wdata[37:32];
      staged_vc <= reset ? 2'd0 : core_access_wdata[41:40];
      staged_enable <= reset ? 1'b0 : core_access_wdata[63];
    end

    assign range_value[n] = {8'd0, staged_limit, 8'd0, staged_base};
    assign map_value[n] = {staged_enable, 21'd0, staged_vc, 2'd0, staged_target, 12'd0, staged_dpa_base};

    // active copy, ranges
    // It has no reset of its own. During a reset it loads the staged copy, which is zero from the
    // first reset cycle on, so the table is clear after two cycles of reset.
    fmi_clock_gate u_active_gate (
      .clk         (clk),
      .enable      (commit_load | reset),
      .test_enable (scan_en),
      .gated_clk   (active_clock)
    );

    always_ff @(posedge active_clock) begin
      active_base <= staged_base;
      active_limit <= staged_limit;
      active_enable <= staged_enable;
    end

    // active copy, mapping
    // These fields load one cycle after the ranges. The forward decoder matches the ranges in its first
    // stage and takes the fields in its second, so a request that straddles a commit still sees one
    // table. The reverse decoder reads only this copy, with its own enable. The span, its valid bit and
    // the host-minus-device delta are formed here from the staged window, so that neither decoder
    // subtracts two table fields on its own path.
    fmi_clock_gate u_mapping_gate (
      .clk         (clk),
      .enable      (commit | reset),
      .test_enable (scan_en),
      .gated_clk   (mapping_clock)
    );

    always_ff @(posedge mapping_clock) begin
      active_map_enable <= staged_enable;
      active_delta <= staged_base - {4'd0, staged_dpa_base};
      active_dpa_base <= staged_dpa_base;
      active_span <= staged_limit - staged_base;
      active_span_valid <= staged_limit >= staged_base;
      active_target <= staged_target;
      active_vc <= staged_vc;
    end

    assign win_base[n*24 +: 24] = active_base;
    assign win_limit[n*24 +: 24] = active_limit;
    assign win_map_enable[n] = active_map_enable;
    assign win_delta[n*24 +: 24] = active_delta;
    assign win_dpa_base[n*20 +: 20] = active_dpa_base;
    assign win_span[n*24 +: 24] = active_span;
    assign win_span_valid[n] = active_span_valid;
    assign win_target[n*6 +: 6] = active_target;
    assign win_vc[n*2 +: 2] = active_vc;
    assign win_enable[n] = active_enable;
  end

  // commit and status
  always_ff @(posedge clk) begin
    if (reset) begin
      commit <= 1'b0;
    end else begin
      commit <= commit_load;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      committed <= 1'b0;
    end else if (commit_load) begin
      committed <= 1'b1;
    end
  end

  // saturating counters
  always_ff @(posedge clk) begin
    if (reset) begin
      decode_error_count <= 32'd0;
    end else if (decode_error && !(&decode_error_count)) begin
      decode_error_count <= decode_error_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bi_unmapped_count <= 32'd0;
    end else if (bi_unmapped && !(&bi_unmapped_count)) begin
      bi_unmapped_count <= bi_unmapped_count + 32'd1;
    end
  end

  // read back
  always_comb begin
    if (window_register) begin
      core_access_rdata = core_access_addr[0] ? map_value[window_index] : range_value[window_index];
    end else begin
      case (core_access_addr)
        8'h21: core_access_rdata = {62'd0, link_up, committed};
        8'h22: core_access_rdata = {32'd0, decode_error_count};
        8'h23: core_access_rdata = {32'd0, bi_unmapped_count};
        8'h24: core_access_rdata = ID;
        default: core_access_rdata = 64'd0;
      endcase
    end
  end

endmodule
