module fmi_unpacker (
  input  logic         clk,
  input  logic         reset,
  input  logic         fill,

  // fabric receive
  input  logic         fab_rx_valid,
  output logic         fab_rx_ready,
  input  logic [1:0]   fab_rx_hdr_valid,
  input  logic [127:0] fab_rx_hdr,
  input  logic         fab_rx_data_valid,
  input  logic [255:0] fab_rx_data,

  // link sequence
  input  logic         link_up,
  input  logic         link_waiting,
  input  logic [1:0]   epoch,
  output logic         reset_ack,

  // read lines
  output logic         rdpay_read,
  output logic [5:0]   rdpay_addr,
  output logic         line_valid,
  output logic [5:0]   line_tag,
  output logic         line_error,
  output logic [511:0] line_data,

  // write completions
  output logic [1:0]   done_valid,
  output logic [11:0]  done_tag,
  output logic [1:0]   done_error,

  // back-invalidate requests
  output logic         bi_valid,
  output logic [4:0]   bi_id,
  output logic [5:0]   bi_target,
  output logic [47:6]  bi_line
);

  localparam logic [3:0] OPCODE_READ_DATA = 4'd8;
  localparam logic [3:0] OPCODE_WRITE_CMP = 4'd9;
  localparam logic [3:0] OPCODE_BI_REQ = 4'd10;
  localparam logic [3:0] OPCODE_RESET_ACK = 4'd11;

  // receive register
  logic         rx_valid_q;
  logic [1:0]   rx_hdr_valid_q;
  logic [127:0] rx_hdr_q;
  logic         rx_data_valid_q;
  logic [255:0] rx_data_q;
  logic [4:0]   rx_bi_id_q;
  logic [5:0]   rx_bi_target_q;
  logic [47:6]  rx_bi_line_q;

  assign fab_rx_ready = !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_valid_q <= 1'b0;
    end else begin
      rx_valid_q <= fab_rx_valid && fab_rx_ready;
    end
  end

  always_ff @(posedge clk) begin
    rx_hdr_valid_q <= fab_rx_hdr_valid;
    rx_hdr_q <= fab_rx_hdr;
    rx_data_valid_q <= fab_rx_data_valid;
    rx_data_q <= fab_rx_data;
  end

  // back-invalidate fields, taken from the slot that holds the BI_REQ so that the reverse decode starts
  // from flops
  logic rx_bi_slot;

  assign rx_bi_slot = !(fab_rx_hdr_valid[0] && (fab_rx_hdr[3:0] == OPCODE_BI_REQ));

  always_ff @(posedge clk) begin
    rx_bi_id_q <= fab_rx_hdr[64*rx_bi_slot + 12 +: 5];
    rx_bi_target_q <= fab_rx_hdr[64*rx_bi_slot + 6 +: 6];
    rx_bi_line_q <= fab_rx_hdr[64*rx_bi_slot + 22 +: 42];
  end

  // header slots, discarded until the link is up except after a RESET_ACK of the epoch in the same beat
  logic [1:0]  present;
  logic [1:0]  taken;
  logic [1:0]  is_read_data;
  logic [1:0]  is_write_cmp;
  logic [1:0]  is_bi_req;
  logic [1:0]  is_reset_ack;
  logic [63:0] header [2];

  assign header[0] = rx_hdr_q[63:0];
  assign header[1] = rx_hdr_q[127:64];

  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign present[s] = rx_valid_q && rx_hdr_valid_q[s];
    assign is_read_data[s] = present[s] && taken[s] && (header[s][3:0] == OPCODE_READ_DATA);
    assign is_write_cmp[s] = present[s] && taken[s] && (header[s][3:0] == OPCODE_WRITE_CMP);
    assign is_bi_req[s] = present[s] && taken[s] && (header[s][3:0] == OPCODE_BI_REQ);
    assign is_reset_ack[s] = present[s] && (header[s][3:0] == OPCODE_RESET_ACK) && (header[s][13:12] == epoch);
    assign done_valid[s] = is_write_cmp[s];
    assign done_tag[6*s +: 6] = header[s][17:12];
    assign done_error[s] = (header[s][21:18] != 4'd0);
  end

  assign taken[0] = link_up;
  assign taken[1] = link_up || (link_waiting && is_reset_ack[0]);
  assign reset_ack = link_waiting && (is_reset_ack[0] || is_reset_ack[1]);

  // back-invalidate request, at most one a beat
  assign bi_valid = is_bi_req[0] || is_bi_req[1];
  assign bi_id = rx_bi_id_q;
  assign bi_target = rx_bi_target_q;
  assign bi_line = rx_bi_line_q;

  // line assembly
  logic         start;
  logic         start_slot;
  logic [5:0]   start_tag;
  logic         second;
  logic         have_low_q;
  logic         payload_done_q;
  logic         complete_q;
  logic [5:0]   tag_q;
  logic         error_q;
  logic [255:0] low_q;
  logic [255:0] high_q;

  assign start = is_read_data[0] || is_read_data[1];
  assign start_slot = !is_read_data[0];
  assign start_tag = header[start_slot][17:12];
  assign second = rx_valid_q && rx_data_valid_q && have_low_q && !start;

  // the payload is read in the first drain cycle of the line, from the header or from the tag register
  assign rdpay_read = !fill && (start || (have_low_q && !payload_done_q));
  assign rdpay_addr = start ? start_tag : tag_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      have_low_q <= 1'b0;
      payload_done_q <= 1'b0;
      complete_q <= 1'b0;
    end else begin
      if (start) begin
        have_low_q <= 1'b1;
      end else if (second) begin
        have_low_q <= 1'b0;
      end
      if (start) begin
        payload_done_q <= !fill;
      end else if (rdpay_read) begin
        payload_done_q <= 1'b1;
      end
      complete_q <= second && !fill;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      tag_q <= start_tag;
      error_q <= (header[start_slot][21:18] != 4'd0);
      low_q <= rx_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (second && !fill) begin
      high_q <= rx_data_q;
    end
  end

  // a line leaves in a fill cycle, from the receive register or one cycle later from high_q
  assign line_valid = (second && fill) || complete_q;
  assign line_tag = tag_q;
  assign line_error = error_q;
  // a line with an error status is returned as zeros, also through the buffer
  assign line_data = error_q ? '0 : (complete_q ? {high_q, low_q} : {rx_data_q, low_q});

endmodule
