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
  input  logic [383:0] win_delta,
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
  logic [15:0] first;

  logic        request_valid;
  logic [3:0]  request_opcode;
  logic [51:6] request_addr;
  logic [15:0] request_tag;
  logic        request_hit;
  logic [15:0] request_first;
  logic [19:0] window_delta;
  logic [5:0]  window_target;
  logic [1:0]  window_vc;
  logic [19:0] device_unit;
  logic [19:0] out_device_unit;

  // range compare
  assign host_unit = in_addr[51:28];

  for (genvar n = 0; n < 16; n++) begin : compare
    assign match[n] = win_enable[n] & (host_unit >= win_base[n*24 +: 24]) & (host_unit <= win_limit[n*24 +: 24]);
  end

  // lowest window wins, one-hot
  assign first[0] = match[0];

  for (genvar n = 1; n < 16; n++) begin : lowest
    assign first[n] = match[n] & ~(|match[n-1:0]);
  end

  // first stage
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
    request_hit <= |match;
    request_first <= first;
  end

  // window fields
  // The table loads these one cycle after the ranges at a commit, so a request matched against the old
  // ranges still takes the old fields here, and no translation mixes two tables.
  always_comb begin
    window_delta = '0;
    window_target = '0;
    window_vc = '0;
    for (int n = 0; n < 16; n++) begin
      window_delta = window_delta | ({20{request_first[n]}} & win_delta[n*24 +: 20]);
      window_target = window_target | ({6{request_first[n]}} & win_target[n*6 +: 6]);
      window_vc = window_vc | ({2{request_first[n]}} & win_vc[n*2 +: 2]);
    end
  end

  // device address, modulo 2^20 units
  assign device_unit = request_addr[47:28] - window_delta;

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
    out_hit <= request_hit;
    out_target <= window_target;
    out_vc <= window_vc;
    out_device_unit <= device_unit;
  end

  assign out_line = {out_device_unit, out_addr[27:6]};

endmodule
