module fmi_first_set #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0]         bits,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  // lowest set bit, as a tree of halves so the depth grows with log2(WIDTH)
  if (WIDTH == 2) begin : g_leaf
    assign found = bits[0] || bits[1];
    assign index = !bits[0];
  end else begin : g_split
    localparam int HALF = WIDTH / 2;
    logic                    low_found;
    logic [$clog2(HALF)-1:0] low_index;
    logic                    high_found;
    logic [$clog2(HALF)-1:0] high_index;

    fmi_first_set #(.WIDTH(HALF)) u_low (
      .bits  (bits[HALF-1:0]),
      .found (low_found),
      .index (low_index)
    );

    fmi_first_set #(.WIDTH(HALF)) u_high (
      .bits  (bits[WIDTH-1:HALF]),
      .found (high_found),
      .index (high_index)
    );

    assign found = low_found || high_found;
    assign index = low_found ? {1'b0, low_index} : {1'b1, high_index};
  end

endmodule
