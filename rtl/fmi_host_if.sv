module fmi_host_if (
  input  logic         clk,
  input  logic         reset,
  input  logic         link_up,

  // host request and write data
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [3:0]   host_req_opcode,
  input  logic [51:6]  host_req_addr,
  input  logic [15:0]  host_req_tag,
  input  logic         host_wdata_valid,
  output logic         host_wdata_ready,
  input  logic [511:0] host_wdata_data,

  // host response
  input  logic         host_rsp_ready,
  output logic         host_rsp_valid,
  output logic [15:0]  host_rsp_tag,
  output logic [1:0]   host_rsp_status,
  output logic [511:0] host_rsp_data,
  output logic         host_rsp_cmp_valid,
  output logic [15:0]  host_rsp_cmp_tag,
  output logic [1:0]   host_rsp_cmp_status,

  // active window table
  input  logic [15:0]  win_enable,
  input  logic [383:0] win_base,
  input  logic [383:0] win_limit,
  input  logic [383:0] win_delta,
  input  logic [95:0]  win_target,
  input  logic [31:0]  win_vc,
  output logic         decode_error,
  output logic [7:0]   writes_accepted,

  // read staging queue head
  output logic         read_valid,
  output logic [15:0]  read_host_tag,
  output logic [5:0]   read_target,
  output logic [1:0]   read_vc,
  output logic [47:6]  read_line,
  input  logic         read_pop,

  // write staging queue head and write data
  output logic         write_valid,
  output logic         write_error,
  output logic [15:0]  write_host_tag,
  output logic [5:0]   write_target,
  output logic [1:0]   write_vc,
  output logic [47:6]  write_line,
  input  logic         write_go,
  input  logic         write_pop,
  output logic         wdata_valid,
  output logic [511:0] wdata_line,

  // response path
  output logic [1:0]   rsp_room,
  input  logic         buffer_push,
  input  logic [5:0]   buffer_tag,
  input  logic [15:0]  buffer_host_tag,
  input  logic         buffer_error,
  input  logic [511:0] buffer_data,
  input  logic         straight_push,
  input  logic [5:0]   straight_tag,
  input  logic [15:0]  straight_host_tag,
  input  logic         straight_error,
  input  logic [511:0] straight_data,
  output logic         retire_offer,
  output logic [5:0]   retire_tag,
  output logic         retire_now,

  // completion slot
  input  logic         cmp_offer,
  input  logic [15:0]  cmp_host_tag,
  input  logic [1:0]   cmp_status,
  output logic         cmp_accept
);

  localparam int QUEUE_DEPTH = 7;
  localparam logic [3:0] OPCODE_READ = 4'd1;
  localparam logic [3:0] OPCODE_WRITE = 4'd2;
  localparam int READ_ENTRY = 68;
  localparam int WRITE_ENTRY = 67;

  // request register
  logic         req_ready_q;
  logic         req_valid_q;
  logic [3:0]   req_opcode_q;
  logic [51:6]  req_addr_q;
  logic [15:0]  req_tag_q;
  logic         req_accept;
  logic         req_accept_write;
  logic         req_accept_read;

  assign host_req_ready = req_ready_q && !reset;
  assign req_accept = host_req_valid && host_req_ready;
  assign req_accept_write = req_accept && (host_req_opcode == OPCODE_WRITE);
  assign req_accept_read = req_accept && (host_req_opcode != OPCODE_WRITE);

  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid_q <= 1'b0;
    end else begin
      req_valid_q <= req_accept;
    end
  end

  always_ff @(posedge clk) begin
    req_opcode_q <= host_req_opcode;
    req_addr_q <= host_req_addr;
    req_tag_q <= host_req_tag;
  end

  // accepted writes, counted one cycle after the handshake
  logic [7:0] writes_accepted_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      writes_accepted_q <= '0;
    end else if (req_valid_q && (req_opcode_q == OPCODE_WRITE)) begin
      writes_accepted_q <= writes_accepted_q + 8'd1;
    end
  end

  assign writes_accepted = writes_accepted_q;

  // forward decode
  logic         decoded_valid;
  logic [3:0]   decoded_opcode;
  logic [15:0]  decoded_tag;
  logic         decoded_hit;
  logic [5:0]   decoded_target;
  logic [1:0]   decoded_vc;
  logic [47:6]  decoded_line;

  fmi_decoder u_decoder (
    .clk          (clk),
    .reset        (reset),
    .in_valid     (req_valid_q),
    .in_opcode    (req_opcode_q),
    .in_addr      (req_addr_q),
    .in_tag       (req_tag_q),
    .win_enable   (win_enable),
    .win_base     (win_base),
    .win_limit    (win_limit),
    .win_delta    (win_delta),
    .win_target   (win_target),
    .win_vc       (win_vc),
    .out_valid    (decoded_valid),
    .out_opcode   (decoded_opcode),
    .out_addr     (),
    .out_tag      (decoded_tag),
    .out_hit      (decoded_hit),
    .out_target   (decoded_target),
    .out_vc       (decoded_vc),
    .out_line     (decoded_line)
  );

  logic decoded_read;
  logic decoded_write;
  logic [1:0] decoded_status;

  assign decoded_read = (decoded_opcode == OPCODE_READ);
  assign decoded_write = (decoded_opcode == OPCODE_WRITE);
  assign decoded_status = decoded_read ? {1'b0, !decoded_hit} : 2'd3;
  assign decode_error = decoded_valid && (decoded_read || decoded_write) && !decoded_hit;

  // staging queues
  logic                   read_push;
  logic [READ_ENTRY-1:0]  read_push_data;
  logic                   read_head_valid;
  logic [READ_ENTRY-1:0]  read_head;
  logic                   read_queue_pop;
  logic                   write_push;
  logic [WRITE_ENTRY-1:0] write_push_data;
  logic                   write_head_valid;
  logic [WRITE_ENTRY-1:0] write_head;
  logic                   error_push;
  logic [1:0]             read_head_status;

  assign read_push = decoded_valid && !decoded_write;
  assign read_push_data = {decoded_status, decoded_tag, decoded_target, decoded_vc, decoded_line};
  assign write_push = decoded_valid && decoded_write;
  assign write_push_data = {!decoded_hit, decoded_tag, decoded_target, decoded_vc, decoded_line};
  assign read_queue_pop = read_pop || error_push;

  fmi_fifo #(
    .WIDTH (READ_ENTRY),
    .DEPTH (QUEUE_DEPTH)
  ) u_read_queue (
    .clk        (clk),
    .reset      (reset),
    .push       (read_push),
    .push_data  (read_push_data),
    .pop        (read_queue_pop),
    .head_valid (read_head_valid),
    .head_data  (read_head),
    .count      ()
  );

  fmi_fifo #(
    .WIDTH (WRITE_ENTRY),
    .DEPTH (QUEUE_DEPTH)
  ) u_write_queue (
    .clk        (clk),
    .reset      (reset),
    .push       (write_push),
    .push_data  (write_push_data),
    .pop        (write_pop),
    .head_valid (write_head_valid),
    .head_data  (write_head),
    .count      ()
  );

  assign read_head_status = read_head[67:66];
  assign read_valid = read_head_valid && (read_head_status == 2'd0);
  assign read_host_tag = read_head[65:50];
  assign read_target = read_head[49:44];
  assign read_vc = read_head[43:42];
  assign read_line = read_head[41:0];

  assign write_valid = write_head_valid;
  assign write_error = write_head[66];
  assign write_host_tag = write_head[65:50];
  assign write_target = write_head[49:44];
  assign write_vc = write_head[43:42];
  assign write_line = write_head[41:0];

  // request credits count the request register, both decode stages and the queue
  // An error response returns its credit one cycle late, which keeps the receive path out of
  // host_req_ready.
  logic [2:0] read_credit_q;
  logic [2:0] write_credit_q;
  logic       error_popped_q;
  logic [2:0] read_credit_left;
  logic [2:0] write_credit_left;
  logic       read_fits;
  logic       write_fits;

  assign read_credit_left = read_credit_q - {2'b00, read_pop} - {2'b00, error_popped_q};
  assign write_credit_left = write_credit_q - {2'b00, write_pop};
  assign read_fits = req_accept_read ? (read_credit_left < 3'd6) : (read_credit_left < 3'd7);
  assign write_fits = req_accept_write ? (write_credit_left < 3'd6) : (write_credit_left < 3'd7);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_credit_q <= '0;
      write_credit_q <= '0;
      error_popped_q <= 1'b0;
      req_ready_q <= 1'b0;
    end else begin
      error_popped_q <= error_push;
      read_credit_q <= read_credit_left + {2'b00, req_accept_read};
      write_credit_q <= write_credit_left + {2'b00, req_accept_write};
      req_ready_q <= link_up && read_fits && write_fits;
    end
  end

  // write data register, freed by the allocation in the cycle after write_go
  logic         wdata_ready_q;
  logic         wdata_full_q;
  logic [511:0] wdata_q;
  logic         wdata_accept;
  logic         wdata_full_next;

  assign host_wdata_ready = wdata_ready_q && !reset;
  assign wdata_accept = host_wdata_valid && host_wdata_ready;
  assign wdata_full_next = (wdata_full_q && !write_pop) || wdata_accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      wdata_full_q <= 1'b0;
      wdata_ready_q <= 1'b0;
    end else begin
      wdata_full_q <= wdata_full_next;
      wdata_ready_q <= link_up && (!wdata_full_next || write_go);
    end
  end

  always_ff @(posedge clk) begin
    if (wdata_accept) begin
      wdata_q <= host_wdata_data;
    end
  end

  assign wdata_valid = wdata_full_q;
  assign wdata_line = wdata_q;

  // response path, host response register and holding register
  logic         rsp_valid_q;
  logic         rsp_tagged_q;
  logic [5:0]   rsp_read_tag_q;
  logic [15:0]  rsp_host_tag_q;
  logic [1:0]   rsp_status_q;
  logic [511:0] rsp_data_q;
  logic         hold_valid_q;
  logic         hold_tagged_q;
  logic [5:0]   hold_read_tag_q;
  logic [15:0]  hold_host_tag_q;
  logic [1:0]   hold_status_q;
  logic [511:0] hold_data_q;
  logic         rsp_transfer;
  logic         rsp_keep;
  logic [1:0]   pushes;

  assign host_rsp_valid = rsp_valid_q && !reset;
  assign rsp_transfer = host_rsp_valid && host_rsp_ready;
  assign rsp_keep = rsp_valid_q && !rsp_transfer;
  assign rsp_room = rsp_valid_q ? {1'b0, !hold_valid_q} : 2'd2;
  assign pushes = {1'b0, buffer_push} + {1'b0, straight_push};
  assign error_push = read_head_valid && (read_head_status != 2'd0) && (rsp_room > pushes);

  // pushes in order: buffer, straight, error
  logic         first_valid;
  logic         first_tagged;
  logic [5:0]   first_read_tag;
  logic [15:0]  first_host_tag;
  logic [1:0]   first_status;
  logic [511:0] first_data;
  logic         second_valid;
  logic         second_tagged;
  logic [5:0]   second_read_tag;
  logic [15:0]  second_host_tag;
  logic [1:0]   second_status;
  logic [511:0] second_data;
  assign first_valid = buffer_push || straight_push || error_push;
  assign first_tagged = buffer_push || straight_push;
  assign first_read_tag = buffer_push ? buffer_tag : straight_tag;
  assign first_host_tag = buffer_push ? buffer_host_tag : (straight_push ? straight_host_tag : read_host_tag);
  assign first_status = buffer_push ? {buffer_error, 1'b0} : (straight_push ? {straight_error, 1'b0} : read_head_status);
  assign first_data = buffer_push ? buffer_data : (straight_push ? straight_data : '0);

  assign second_valid = (buffer_push && straight_push) || ((buffer_push || straight_push) && error_push);
  assign second_tagged = buffer_push && straight_push;
  assign second_read_tag = straight_tag;
  assign second_host_tag = second_tagged ? straight_host_tag : read_host_tag;
  assign second_status = second_tagged ? {straight_error, 1'b0} : read_head_status;
  assign second_data = second_tagged ? straight_data : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid_q <= 1'b0;
      hold_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= rsp_keep || hold_valid_q || first_valid;
      if (rsp_valid_q) begin
        hold_valid_q <= hold_valid_q ? rsp_keep : (rsp_keep && first_valid);
      end else begin
        hold_valid_q <= second_valid;
      end
    end
  end

  // the holding register loads from registered state only, and host_rsp_ready
  // enables the response register alone
  always_ff @(posedge clk) begin
    if (!hold_valid_q) begin
      hold_tagged_q <= rsp_valid_q ? first_tagged : second_tagged;
      hold_read_tag_q <= rsp_valid_q ? first_read_tag : second_read_tag;
      hold_host_tag_q <= rsp_valid_q ? first_host_tag : second_host_tag;
      hold_status_q <= rsp_valid_q ? first_status : second_status;
      hold_data_q <= rsp_valid_q ? first_data : second_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rsp_keep && (hold_valid_q || first_valid)) begin
      rsp_tagged_q <= hold_valid_q ? hold_tagged_q : first_tagged;
      rsp_read_tag_q <= hold_valid_q ? hold_read_tag_q : first_read_tag;
      rsp_host_tag_q <= hold_valid_q ? hold_host_tag_q : first_host_tag;
      rsp_status_q <= hold_valid_q ? hold_status_q : first_status;
      rsp_data_q <= hold_valid_q ? hold_data_q : first_data;
    end
  end

  assign host_rsp_tag = rsp_host_tag_q;
  assign host_rsp_status = rsp_status_q;
  assign host_rsp_data = rsp_data_q;

  // a read retires at the transfer of its response
  assign retire_offer = rsp_valid_q && rsp_tagged_q;
  assign retire_tag = rsp_read_tag_q;
  assign retire_now = rsp_transfer && rsp_tagged_q;

  // completion slot
  logic        cmp_valid_q;
  logic [15:0] cmp_tag_q;
  logic [1:0]  cmp_status_q;
  logic        cmp_transfer;

  assign host_rsp_cmp_valid = cmp_valid_q && !reset;
  assign cmp_transfer = host_rsp_cmp_valid && host_rsp_ready;
  assign cmp_accept = cmp_offer && (!cmp_valid_q || cmp_transfer);

  always_ff @(posedge clk) begin
    if (reset) begin
      cmp_valid_q <= 1'b0;
    end else begin
      cmp_valid_q <= (cmp_valid_q && !cmp_transfer) || cmp_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (cmp_accept) begin
      cmp_tag_q <= cmp_host_tag;
      cmp_status_q <= cmp_status;
    end
  end

  assign host_rsp_cmp_tag = cmp_tag_q;
  assign host_rsp_cmp_status = cmp_status_q;

endmodule
