module fmi_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [WIDTH-1:0]         entry_q [DEPTH];
  logic [COUNT_WIDTH-1:0]   count_q;
  logic [POINTER_WIDTH-1:0] write_q;
  logic [POINTER_WIDTH-1:0] read_q;
  logic [POINTER_WIDTH-1:0] write_next;
  logic [POINTER_WIDTH-1:0] read_next;

  assign write_next = (write_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_q + 1'b1;
  assign read_next = (read_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_q + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= '0;
      write_q <= '0;
      read_q <= '0;
    end else begin
      count_q <= count_q + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
      if (push) begin
        write_q <= write_next;
      end
      if (pop) begin
        read_q <= read_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_q] <= push_data;
    end
  end

  assign head_valid = (count_q != '0);
  assign head_data = entry_q[read_q];
  assign count = count_q;

endmodule
