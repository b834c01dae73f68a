module fmi_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1_q;
  logic stage2_q;

  // assertion and release both synchronized
  always_ff @(posedge clk) begin
    stage1_q <= ~rst_n;
    stage2_q <= stage1_q;
  end

  // scan test drives the reset straight from the pin
  assign reset = test_mode ? ~rst_n : stage2_q;

endmodule
