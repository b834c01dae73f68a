module fmi_sync #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  // the first stage has no reset, so nothing but the wire sits ahead of it
  always_ff @(posedge clk) begin
    stage1_q <= in;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_q <= RESET_VALUE;
    end else begin
      stage2_q <= stage1_q;
    end
  end

  assign out = stage2_q;

endmodule
