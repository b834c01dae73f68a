module fmi_link (
  input  logic clk,
  input  logic reset,
  input  logic committed,
  input  logic reset_loaded,
  input  logic reset_ack,
  output logic link_up,
  output logic link_waiting,
  output logic reset_request
);

  typedef enum logic [1:0] {
    WAIT_COMMIT,
    SEND_RESET,
    WAIT_ACK,
    UP
  } state_t;

  state_t state_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= WAIT_COMMIT;
    end else begin
      case (state_q)
        WAIT_COMMIT: begin
          if (committed) begin
            state_q <= SEND_RESET;
          end
        end
        SEND_RESET: begin
          if (reset_loaded) begin
            state_q <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (reset_ack) begin
            state_q <= UP;
          end
        end
        default: begin
          state_q <= UP;
        end
      endcase
    end
  end

  assign reset_request = (state_q == SEND_RESET);
  assign link_waiting = (state_q == WAIT_ACK);
  assign link_up = (state_q == UP);

endmodule
