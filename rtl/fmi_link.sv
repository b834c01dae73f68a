module fmi_link (
  input  logic clk,
  input  logic reset,
  input  logic reg_reset_seen,
  input  logic committed,
  input  logic reset_sent,
  input  logic reset_ack,
  output logic link_up,
  output logic link_waiting,
  output logic reset_request,
  output logic [1:0] epoch,
  output logic [1:0] next_epoch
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
          if (reset_sent) begin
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

  // The epoch is set only while both resets are in effect, as at power-up, so that a core reset alone
  // keeps the count. It is set to 3, so the first RESET after both resets carries epoch 0. It advances
  // only when the pool accepts the RESET, which carries the advanced value, so a RESET that a core reset
  // cancels in the transmit register leaves no gap in the count.
  logic [1:0] epoch_q;

  always_ff @(posedge clk) begin
    if (reset && reg_reset_seen) begin
      epoch_q <= 2'd3;
    end else if (reset_sent) begin
      epoch_q <= next_epoch;
    end
  end

  assign epoch = epoch_q;
  assign next_epoch = epoch_q + 2'd1;
  assign reset_request = (state_q == SEND_RESET);
  assign link_waiting = (state_q == WAIT_ACK);
  assign link_up = (state_q == UP);

endmodule
