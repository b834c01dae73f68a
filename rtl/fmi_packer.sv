module fmi_packer (
  input  logic         clk,
  input  logic         reset,
  input  logic         fill,

  // fabric transmit
  output logic         fab_tx_valid,
  input  logic         fab_tx_ready,
  output logic [1:0]   fab_tx_hdr_valid,
  output logic [127:0] fab_tx_hdr,
  output logic         fab_tx_data_valid,
  output logic [255:0] fab_tx_data,

  // read headers
  input  logic         read_valid,
  input  logic [5:0]   read_tag,
  input  logic [5:0]   read_target,
  input  logic [1:0]   read_vc,
  input  logic [47:6]  read_line,
  output logic         read_pop,

  // write headers and data
  input  logic         write_valid,
  input  logic         write_marker,
  input  logic [5:0]   write_tag,
  input  logic [5:0]   write_target,
  input  logic [1:0]   write_vc,
  input  logic [47:6]  write_line,
  output logic         write_pop,
  output logic         wrbuf_read,
  output logic [5:0]   wrbuf_addr,
  input  logic [255:0] wrbuf_lo,
  input  logic [255:0] wrbuf_hi,
  output logic [7:0]   writes_finished,

  // BI responses, answered by the host or by the block
  input  logic         birsp_valid,
  input  logic [4:0]   birsp_id,
  input  logic [3:0]   birsp_code,
  output logic         birsp_pop,
  input  logic         unmapped_valid,
  input  logic [4:0]   unmapped_id,
  output logic         unmapped_pop,

  // link sequence
  input  logic         reset_request,
  input  logic [1:0]   reset_epoch,
  output logic         reset_sent
);

  localparam logic [3:0] OPCODE_READ = 4'd1;
  localparam logic [3:0] OPCODE_WRITE = 4'd2;
  localparam logic [3:0] OPCODE_BI_RSP = 4'd3;
  localparam logic [3:0] OPCODE_RESET = 4'd4;

  logic         tx_valid_q;
  logic [1:0]   tx_hdr_valid_q;
  logic [127:0] tx_hdr_q;
  logic         tx_data_valid_q;
  logic [255:0] tx_data_q;
  logic         staged_q;
  logic         beat2_q;
  logic [255:0] high_half_q;
  logic [7:0]   finished_q;
  logic         tx_reset_q;

  // headers
  logic [63:0] read_header;
  logic [63:0] write_header;
  logic [63:0] birsp_header;
  logic [63:0] unmapped_header;
  logic [63:0] reset_header;

  assign read_header = {read_line, 4'd0, read_tag, read_target, read_vc, OPCODE_READ};
  assign write_header = {write_line, 4'd0, write_tag, write_target, write_vc, OPCODE_WRITE};
  assign birsp_header = {42'd0, birsp_code, 1'b0, birsp_id, 6'd0, 2'd0, OPCODE_BI_RSP};
  assign unmapped_header = {42'd0, 4'd0, 1'b1, unmapped_id, 6'd0, 2'd0, OPCODE_BI_RSP};
  assign reset_header = {46'd0, 4'd0, reset_epoch, 6'd0, 2'd0, OPCODE_RESET};

  // the write line is read in a drain cycle and waits in the macro outputs
  logic marker;

  assign marker = write_valid && write_marker;
  assign wrbuf_read = !fill && write_valid && !write_marker && !staged_q;
  assign wrbuf_addr = write_tag;

  // candidates in priority order, two header slots
  logic         send_reset;
  logic         send_read;
  logic         send_write;
  logic         send_birsp;
  logic         send_unmapped;
  logic         beat_valid;
  logic [1:0]   beat_hdr_valid;
  logic [63:0]  slot0;
  logic [63:0]  slot1;
  logic         load;
  logic         transfer;

  // the RESET is loaded once and blocks every other header until it is accepted
  assign send_reset = reset_request && !tx_reset_q;
  assign send_read = read_valid && !reset_request;
  assign send_write = write_valid && !write_marker && staged_q && !beat2_q && !reset_request;
  // With a READ or a WRITE in the beat, one slot is left for BI_RSPs. A host BI_RSP takes it unless
  // the block's own BI_RSP has the turn: the turn passes to the block's own answer when a host BI_RSP
  // leaves while one waits, and back when it leaves, so neither kind waits while the other refills.
  logic         own_turn_q;
  logic         one_slot;
  logic         own_first;

  assign one_slot = send_read ^ send_write;
  assign own_first = own_turn_q && unmapped_valid;
  assign send_birsp = birsp_valid && !reset_request && !(send_read && send_write) && !(one_slot && own_first);
  assign send_unmapped = unmapped_valid && !reset_request && !(send_read && send_write)
                         && !(one_slot && birsp_valid && !own_first);

  always_comb begin
    if (reset_request) begin
      slot0 = reset_header;
    end else if (send_read) begin
      slot0 = read_header;
    end else if (send_write) begin
      slot0 = write_header;
    end else if (send_birsp) begin
      slot0 = birsp_header;
    end else begin
      slot0 = unmapped_header;
    end
  end

  always_comb begin
    if (send_read && send_write) begin
      slot1 = write_header;
    end else if ((send_read || send_write) && send_birsp) begin
      slot1 = birsp_header;
    end else begin
      slot1 = unmapped_header;
    end
  end

  assign beat_hdr_valid[0] = send_reset || send_read || send_write || send_birsp || send_unmapped;
  assign beat_hdr_valid[1] = ({1'b0, send_read} + {1'b0, send_write} + {1'b0, send_birsp} + {1'b0, send_unmapped}) == 2'd2;
  assign beat_valid = beat_hdr_valid[0] || beat2_q;

  assign fab_tx_valid = tx_valid_q && !reset;
  assign transfer = fab_tx_valid && fab_tx_ready;
  assign load = !tx_valid_q || transfer;

  assign read_pop = load && send_read;
  assign write_pop = (load && send_write) || marker;
  assign birsp_pop = load && send_birsp;
  assign unmapped_pop = load && send_unmapped;
  assign reset_sent = transfer && tx_reset_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_valid_q <= 1'b0;
      staged_q <= 1'b0;
      beat2_q <= 1'b0;
      finished_q <= '0;
      tx_reset_q <= 1'b0;
      own_turn_q <= 1'b0;
    end else begin
      if (load) begin
        tx_valid_q <= beat_valid;
        tx_reset_q <= send_reset;
      end
      if (load && send_unmapped) begin
        own_turn_q <= 1'b0;
      end else if (load && send_birsp && unmapped_valid) begin
        own_turn_q <= 1'b1;
      end
      if (wrbuf_read) begin
        staged_q <= 1'b1;
      end else if (load && send_write) begin
        staged_q <= 1'b0;
      end
      if (load && send_write) begin
        beat2_q <= 1'b1;
      end else if (load) begin
        beat2_q <= 1'b0;
      end
      if (write_pop) begin
        finished_q <= finished_q + 8'd1;
      end
    end
  end

  // lane valids are outputs, so they are cleared in reset like the beat's own valid
  always_ff @(posedge clk) begin
    if (reset) begin
      tx_hdr_valid_q <= 2'b00;
      tx_data_valid_q <= 1'b0;
    end else if (load && beat_valid) begin
      tx_hdr_valid_q <= beat_hdr_valid;
      tx_data_valid_q <= beat2_q || send_write;
    end
  end

  always_ff @(posedge clk) begin
    if (load && beat_valid) begin
      tx_hdr_q <= {slot1, slot0};
      tx_data_q <= beat2_q ? high_half_q : wrbuf_lo;
    end
  end

  // second half of the line, taken before the next read changes the macro outputs
  always_ff @(posedge clk) begin
    if (staged_q && !beat2_q) begin
      high_half_q <= wrbuf_hi;
    end
  end

  assign fab_tx_hdr_valid = tx_hdr_valid_q & {2{!reset}};
  assign fab_tx_hdr = tx_hdr_q;
  assign fab_tx_data_valid = tx_data_valid_q && !reset;
  assign fab_tx_data = tx_data_q;
  assign writes_finished = finished_q;

endmodule
