module fmi_write_tags (
  input  logic         clk,
  input  logic         reset,
  input  logic         fill,

  // write staging queue head
  input  logic         head_valid,
  input  logic         head_error,
  input  logic [15:0]  head_host_tag,
  input  logic [5:0]   head_target,
  input  logic [1:0]   head_vc,
  input  logic [47:6]  head_line,
  input  logic         wdata_valid,
  output logic         go,
  output logic         pop,

  // data buffer write and payload
  output logic         wrbuf_write,
  output logic [5:0]   wrbuf_addr,
  output logic         wrpay_ce,
  output logic         wrpay_we,
  output logic [5:0]   wrpay_addr,
  output logic [27:0]  wrpay_wdata,
  input  logic [15:0]  wrpay_host_tag,

  // header queue to the packer
  output logic         hdr_valid,
  output logic         hdr_marker,
  output logic [5:0]   hdr_tag,
  output logic [5:0]   hdr_target,
  output logic [1:0]   hdr_vc,
  output logic [47:6]  hdr_line,
  input  logic         hdr_pop,

  // completions from the pool
  input  logic [1:0]   done_valid,
  input  logic [11:0]  done_tag,
  input  logic [1:0]   done_error,

  // completion slot
  output logic         cmp_offer,
  output logic [15:0]  cmp_host_tag,
  output logic [1:0]   cmp_status,
  input  logic         cmp_accept
);

  localparam int TAGS = 64;
  localparam int HEADER = 1 + 6 + 6 + 2 + 42;
  localparam logic [3:0] OPCODE_WRITE = 4'd2;

  logic            go_q;
  logic [TAGS-1:0] free_q;
  logic            head_found_q;
  logic [5:0]      head_tag_q;
  logic [TAGS-1:0] done_q;
  logic [1:0]      done_status_q [TAGS];
  logic            pending_q;
  logic [1:0]      pending_status_q;
  logic [1:0]      hdr_count;

  // completion pick, a drain cycle whose payload read frees the tag
  logic            done_found;
  logic [5:0]      done_first;
  logic [5:0]      last_pick_q;
  logic [TAGS-1:0] done_above;
  logic            above_found;
  logic [5:0]      above_first;
  logic            lowest_found;
  logic [5:0]      lowest_first;
  logic            pick;
  logic            pick_bypass;
  logic            pick_slot;
  logic [5:0]      pick_tag;
  logic [1:0]      pick_status;
  logic [1:0]      incoming_status [2];

  // round robin from the tag after the last pick, because a tag returns to allocation as soon as
  // its completion is picked and a fixed priority lets low tags hold off a completed high one
  assign done_above = done_q & ({TAGS{1'b1}} << ({1'b0, last_pick_q} + 7'd1));

  fmi_first_set #(.WIDTH(TAGS)) u_above_first (
    .bits  (done_above),
    .found (above_found),
    .index (above_first)
  );

  fmi_first_set #(.WIDTH(TAGS)) u_done_first (
    .bits  (done_q),
    .found (lowest_found),
    .index (lowest_first)
  );

  assign done_found = lowest_found;
  assign done_first = above_found ? above_first : lowest_first;

  assign incoming_status[0] = {done_error[0], 1'b0};
  assign incoming_status[1] = {done_error[1], 1'b0};
  assign pick_bypass = !done_found && (done_valid[0] || done_valid[1]);
  assign pick_slot = !done_valid[0];
  assign pick = !fill && !pending_q && (done_found || pick_bypass);
  assign pick_tag = done_found ? done_first : done_tag[6*pick_slot +: 6];
  assign pick_status = done_found ? done_status_q[done_first] : incoming_status[pick_slot];

  // allocation, decided in a drain cycle and done in the next fill cycle
  logic [TAGS-1:0] alloc_mask;
  logic            free_found;
  logic [5:0]      free_first;

  assign go = !fill && head_valid && wdata_valid && (head_found_q || pick) && (hdr_count < 2'd2);
  assign pop = go_q;
  assign alloc_mask = go_q ? (TAGS'(1) << head_tag_q) : '0;

  fmi_first_set #(.WIDTH(TAGS)) u_free_first (
    .bits  (free_q & ~alloc_mask),
    .found (free_found),
    .index (free_first)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      go_q <= 1'b0;
      free_q <= '1;
      head_found_q <= 1'b0;
      head_tag_q <= '0;
      last_pick_q <= '0;
    end else begin
      go_q <= go;
      if (pick) begin
        last_pick_q <= pick_tag;
      end
      free_q <= (free_q & ~alloc_mask) | (pick ? (TAGS'(1) << pick_tag) : '0);
      if (pick) begin
        head_found_q <= 1'b1;
        head_tag_q <= pick_tag;
      end else if (go_q || !head_found_q) begin
        head_found_q <= free_found;
        head_tag_q <= free_first;
      end
    end
  end

  // completion tracking
  for (genvar i = 0; i < TAGS; i++) begin : g_done
    logic set_error;
    logic set_slot0;
    logic set_slot1;
    logic clear;

    assign set_error = go_q && head_error && (head_tag_q == 6'(i));
    assign set_slot0 = done_valid[0] && (done_tag[5:0] == 6'(i)) && !(pick && pick_bypass && !pick_slot);
    assign set_slot1 = done_valid[1] && (done_tag[11:6] == 6'(i)) && !(pick && pick_bypass && pick_slot);
    assign clear = pick && (pick_tag == 6'(i));

    always_ff @(posedge clk) begin
      if (reset) begin
        done_q[i] <= 1'b0;
      end else begin
        done_q[i] <= (done_q[i] && !clear) || set_error || set_slot0 || set_slot1;
      end
    end

    always_ff @(posedge clk) begin
      if (set_error) begin
        done_status_q[i] <= 2'd1;
      end else if (set_slot0) begin
        done_status_q[i] <= incoming_status[0];
      end else if (set_slot1) begin
        done_status_q[i] <= incoming_status[1];
      end
    end
  end

  // payload read data waits in the macro until the completion slot takes it
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q <= 1'b0;
    end else if (pick) begin
      pending_q <= 1'b1;
    end else if (cmp_accept) begin
      pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      pending_status_q <= pick_status;
    end
  end

  assign cmp_offer = pending_q;
  assign cmp_host_tag = wrpay_host_tag;
  assign cmp_status = pending_status_q;

  // buffer and payload ports
  assign wrbuf_write = go_q && !head_error;
  assign wrbuf_addr = head_tag_q;
  assign wrpay_ce = go_q || pick;
  assign wrpay_we = go_q;
  assign wrpay_addr = go_q ? head_tag_q : pick_tag;
  assign wrpay_wdata = {OPCODE_WRITE, head_target, head_vc, head_host_tag};

  // header queue, a decode error passes as a marker so that writes finish in order
  logic              hdr_head_valid;
  logic [HEADER-1:0] hdr_head;

  fmi_fifo #(
    .WIDTH (HEADER),
    .DEPTH (2)
  ) u_header_queue (
    .clk        (clk),
    .reset      (reset),
    .push       (go_q),
    .push_data  ({head_error, head_tag_q, head_target, head_vc, head_line}),
    .pop        (hdr_pop),
    .head_valid (hdr_head_valid),
    .head_data  (hdr_head),
    .count      (hdr_count)
  );

  assign hdr_valid = hdr_head_valid;
  assign hdr_marker = hdr_head[56];
  assign hdr_tag = hdr_head[55:50];
  assign hdr_target = hdr_head[49:44];
  assign hdr_vc = hdr_head[43:42];
  assign hdr_line = hdr_head[41:0];

endmodule
