module fmi_decoder (
  input  logic         clk,
  input  logic         reset,
  input  logic         in_valid,
  input  logic [3:0]   in_opcode,
  input  logic [51:6]  in_addr,
  input  logic [15:0]  in_tag,
  input  logic [15:0]  win_enable,
  input  logic [383:0] win_base,
  input  logic [383:0] win_limit,
  input  logic [319:0] win_dpa_base,
  input  logic [95:0]  win_target,
  input  logic [31:0]  win_vc,
  output logic         out_valid,
  output logic [3:0]   out_opcode,
  output logic [51:6]  out_addr,
  output logic [15:0]  out_tag,
  output logic         out_hit,
  output logic [5:0]   out_target,
  output logic [1:0]   out_vc,
  output logic [47:6]  out_line
);

  logic [23:0] host_unit;
  logic [15:0] match;
  logic [31:1] node_hit;
  logic [47:0] node_window [31:1];

  logic        request_valid;
  logic [3:0]  request_opcode;
  logic [51:6] request_addr;
  logic [15:0] request_tag;
  logic        window_hit;
  logic [19:0] window_base;
  logic [19:0] window_dpa_base;
  logic [5:0]  window_target;
  logic [1:0]  window_vc;
  logic [19:0] device_unit;
  logic [19:0] out_device_unit;

  // range compare
  assign host_unit = in_addr[51:28];

  for (genvar n = 0; n < 16; n++) begin : compare
    assign match[n] = win_enable[n] & (host_unit >= win_base[n*24 +: 24]) & (host_unit <= win_limit[n*24 +: 24]);
    assign node_hit[16 + n] = match[n];
    assign node_window[16 + n] = {win_base[n*24 +: 20], win_dpa_base[n*20 +: 20], win_target[n*6 +: 6], win_vc[n*2 +: 2]};
  end

  // lowest window wins, pairwise in four levels
  for (genvar node = 1; node < 16; node++) begin : select
    assign node_hit[node] = node_hit[2*node] | node_hit[2*node + 1];
    assign node_window[node] = node_hit[2*node] ? node_window[2*node] : node_window[2*node + 1];
  end

  // first stage
  // The window's fields are taken here with the match, so that a commit between the two stages cannot
  // mix two tables in one translation.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_opcode <= in_opcode;
    request_addr <= in_addr;
    request_tag <= in_tag;
    window_hit <= node_hit[1];
    {window_base, window_dpa_base, window_target, window_vc} <= node_window[1];
  end

  // device address, modulo 2^20 units
  assign device_unit = request_addr[47:28] - window_base + window_dpa_base;

  // second stage
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_opcode <= request_opcode;
    out_addr <= request_addr;
    out_tag <= request_tag;
    out_hit <= window_hit;
    out_target <= window_target;
    out_vc <= window_vc;
    out_device_unit <= device_unit;
  end

  assign out_line = {out_device_unit, out_addr[27:6]};

endmodule
