module fmi_reverse_decoder (
  input  logic         clk,
  input  logic         reset,
  input  logic         in_valid,
  input  logic [5:0]   in_target,
  input  logic [47:6]  in_line,
  input  logic [4:0]   in_id,
  input  logic [15:0]  win_enable,
  input  logic [383:0] win_delta,
  input  logic [319:0] win_dpa_base,
  input  logic [383:0] win_span,
  input  logic [15:0]  win_span_valid,
  input  logic [95:0]  win_target,
  output logic         out_valid,
  output logic [4:0]   out_id,
  output logic         out_hit,
  output logic [51:6]  out_addr
);

  logic [19:0] device_unit;
  logic [15:0] match;
  logic [31:4] node_hit;
  logic [24:0] node_window [31:4];

  logic        request_valid;
  logic [4:0]  request_id;
  logic [47:6] request_line;
  logic [3:0]  group_hit;
  logic [24:0] group_window [4];
  logic [23:0] group_unit [4];
  logic [3:1]  final_hit;
  logic [23:0] final_unit [3:1];
  logic [23:0] host_unit;

  // range check on the device side
  // The offset o = (d - dpa_base) mod 2^20 must not exceed the span limit - base, which the table
  // forms at commit. A span of 2^20 or more takes every offset. Otherwise the test is made on
  // room = span - d + dpa_base, against 2^20 where d - dpa_base wraps, so that no difference has to be
  // formed ahead of a compare. One carry-save row reduces the three operands to two ahead of a single
  // carry chain, and its carry-in of 1 completes the subtraction.
  assign device_unit = in_line[47:28];

  for (genvar n = 0; n < 16; n++) begin : compare
    logic [21:0]        span_term;
    logic [21:0]        device_term;
    logic [21:0]        dpa_term;
    logic [21:0]        partial_sum;
    logic [21:0]        partial_carry;
    logic signed [21:0] room;
    logic               wide;
    logic               wraps;
    logic               fits;

    assign span_term = {2'd0, win_span[n*24 +: 20]};
    assign device_term = ~{2'd0, device_unit};
    assign dpa_term = {2'd0, win_dpa_base[n*20 +: 20]};
    assign partial_sum = span_term ^ device_term ^ dpa_term;
    assign partial_carry = {(span_term[20:0] & device_term[20:0]) | (span_term[20:0] & dpa_term[20:0]) | (device_term[20:0] & dpa_term[20:0]), 1'b1};
    assign room = $signed(partial_sum + partial_carry);
    assign wide = |win_span[n*24 + 20 +: 4];
    assign wraps = device_unit < win_dpa_base[n*20 +: 20];
    assign fits = win_span_valid[n] & (wide | (wraps ? (room >= 22'sd1048576) : (room >= 22'sd0)));
    assign match[n] = win_enable[n] & (win_target[n*6 +: 6] == in_target) & fits;
    assign node_hit[16 + n] = match[n];
    assign node_window[16 + n] = {win_delta[n*24 +: 24], wraps};
  end

  // lowest window of each group of four
  for (genvar node = 4; node < 16; node++) begin : select
    assign node_hit[node] = node_hit[2*node] | node_hit[2*node + 1];
    assign node_window[node] = node_hit[2*node] ? node_window[2*node] : node_window[2*node + 1];
  end

  // first stage
  // The window's fields are taken here with the match, so that a commit between the two stages cannot
  // mix two tables in one translation. The last two levels of the select go to the second stage.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_id <= in_id;
    request_line <= in_line;
    for (int group = 0; group < 4; group++) begin
      group_hit[group] <= node_hit[4 + group];
      group_window[group] <= node_window[4 + group];
    end
  end

  // host unit of each group
  // base + ((d - dpa_base) mod 2^20) is formed as delta + d, with 2^20 added where d - dpa_base wraps.
  // Each group adds from its own flops, and the lowest group's sum is chosen behind the carry chains.
  for (genvar group = 0; group < 4; group++) begin : sum
    assign group_unit[group] = group_window[group][24:1] + {3'd0, group_window[group][0], request_line[47:28]};
  end

  // lowest group wins
  assign final_hit[2] = group_hit[0] | group_hit[1];
  assign final_hit[3] = group_hit[2] | group_hit[3];
  assign final_hit[1] = final_hit[2] | final_hit[3];
  assign final_unit[2] = group_hit[0] ? group_unit[0] : group_unit[1];
  assign final_unit[3] = group_hit[2] ? group_unit[2] : group_unit[3];
  assign final_unit[1] = final_hit[2] ? final_unit[2] : final_unit[3];
  assign host_unit = final_unit[1];

  // second stage
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_id <= request_id;
    out_hit <= final_hit[1];
    out_addr <= {host_unit, request_line[27:6]};
  end

endmodule
