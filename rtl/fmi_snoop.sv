module fmi_snoop #(
  parameter int READ_TAGS = 64
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 link_up,

  // back-invalidate request in the receive register
  input  logic                 bi_valid,
  input  logic [4:0]           bi_id,
  input  logic [5:0]           bi_target,
  input  logic [47:6]          bi_line,

  // match against the read tags
  output logic [5:0]           match_target,
  output logic [47:6]          match_line,
  input  logic [READ_TAGS-1:0] match_hit,
  input  logic                 retire_offer,
  input  logic [5:0]           retire_tag,
  input  logic                 retired_valid,
  input  logic [READ_TAGS-1:0] retired,

  // active window table
  input  logic [15:0]          win_enable,
  input  logic [383:0]         win_delta,
  input  logic [319:0]         win_dpa_base,
  input  logic [383:0]         win_span,
  input  logic [15:0]          win_span_valid,
  input  logic [95:0]          win_target,
  output logic                 bi_unmapped,

  // held snoop addresses
  output logic                 snpq_ce,
  output logic                 snpq_we,
  output logic [4:0]           snpq_addr,
  output logic [45:0]          snpq_wdata,
  input  logic [45:0]          snpq_rdata,

  // host back-invalidate
  output logic                 host_bisnp_valid,
  input  logic                 host_bisnp_ready,
  output logic [51:6]          host_bisnp_addr,
  output logic [4:0]           host_bisnp_bitag,
  input  logic                 host_birsp_valid,
  output logic                 host_birsp_ready,
  input  logic [4:0]           host_birsp_bitag,
  input  logic [3:0]           host_birsp_opcode,

  // BI responses to the pool
  input  logic [7:0]           writes_accepted,
  input  logic [7:0]           writes_finished,
  output logic                 birsp_valid,
  output logic [4:0]           birsp_id,
  output logic [3:0]           birsp_code,
  input  logic                 birsp_pop,
  output logic                 unmapped_valid,
  output logic [4:0]           unmapped_id,
  input  logic                 unmapped_pop
);

  localparam int TAGS = READ_TAGS;
  localparam int IDS = 32;
  localparam int RESPONSE = 5 + 4 + 8;
  localparam int RESPONSE_DEPTH = 4;

  // reverse decode starts from the receive register, the match one cycle later
  logic        decoded_valid;
  logic [4:0]  decoded_id;
  logic        decoded_mapped;
  logic [51:6] decoded_addr;

  fmi_reverse_decoder u_reverse_decoder (
    .clk            (clk),
    .reset          (reset),
    .in_valid       (bi_valid),
    .in_target      (bi_target),
    .in_line        (bi_line),
    .in_id          (bi_id),
    .win_enable     (win_enable),
    .win_delta      (win_delta),
    .win_dpa_base   (win_dpa_base),
    .win_span       (win_span),
    .win_span_valid (win_span_valid),
    .win_target     (win_target),
    .out_valid      (decoded_valid),
    .out_id         (decoded_id),
    .out_hit        (decoded_mapped),
    .out_addr       (decoded_addr)
  );

  logic        match_valid_q;
  logic [4:0]  match_id_q;
  logic [5:0]  match_target_q;
  logic [47:6] match_line_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      match_valid_q <= 1'b0;
    end else begin
      match_valid_q <= bi_valid;
    end
  end

  always_ff @(posedge clk) begin
    match_id_q <= bi_id;
    match_target_q <= bi_target;
    match_line_q <= bi_line;
  end

  assign match_target = match_target_q;
  assign match_line = match_line_q;

  // match and wait masks in one cycle
  // A read is retired one cycle after its response is accepted, so the match leaves out the retired
  // read. The read offered to the host now is left out one cycle later, from hit_q, if the host accepts
  // it. Its mask bit is then cleared by the retire.
  logic [TAGS-1:0] offered;
  logic [TAGS-1:0] hit;
  logic [TAGS-1:0] mask_q [IDS];
  logic            hit_q;
  logic            offered_hit_q;
  logic            found;

  for (genvar i = 0; i < TAGS; i++) begin : g_offered
    assign offered[i] = retire_offer && (retire_tag == 6'(i));
  end

  assign hit = match_hit & ~retired;

  for (genvar e = 0; e < IDS; e++) begin : g_mask
    logic write;

    assign write = match_valid_q && (match_id_q == 5'(e));

    always_ff @(posedge clk) begin
      if (write) begin
        mask_q[e] <= hit;
      end else begin
        mask_q[e] <= mask_q[e] & ~retired;
      end
    end
  end

  always_ff @(posedge clk) begin
    hit_q <= ((hit & ~offered) != '0);
    offered_hit_q <= ((hit & offered) != '0);
  end

  assign found = hit_q || (offered_hit_q && !retired_valid);

  // outcome of a BI, two cycles after the receive register
  logic mapped_miss;
  logic mapped_hit;
  logic unmapped;

  assign mapped_miss = decoded_valid && decoded_mapped && !found;
  assign mapped_hit = decoded_valid && decoded_mapped && found;
  assign unmapped = decoded_valid && !decoded_mapped;
  assign bi_unmapped = unmapped;

  // a hit, or a miss that found host_bisnp taken, is stored in u_snpq one cycle later
  logic        store_valid_q;
  logic        store_miss_q;
  logic [4:0]  store_id_q;
  logic [51:6] store_addr_q;

  // miss queue of BI ids whose line address waits in u_snpq
  logic       miss_push;
  logic       miss_head_valid;
  logic [4:0] miss_head;
  logic       miss_pop;

  assign miss_push = store_valid_q && store_miss_q;

  fmi_fifo #(
    .WIDTH (5),
    .DEPTH (IDS)
  ) u_miss_queue (
    .clk        (clk),
    .reset      (reset),
    .push       (miss_push),
    .push_data  (store_id_q),
    .pop        (miss_pop),
    .head_valid (miss_head_valid),
    .head_data  (miss_head),
    .count      ()
  );

  // held entries, released once their mask is empty
  logic [IDS-1:0] held_q;
  logic [IDS-1:0] ready_q;
  logic [IDS-1:0] snooped_q;
  logic [4:0]     last_release_q;
  logic [IDS-1:0] ready_above;
  logic           above_found;
  logic [4:0]     above_first;
  logic           ready_found;
  logic [4:0]     ready_first;
  logic [4:0]     release_pick;

  // round robin from the entry after the last release
  assign ready_above = ready_q & ({IDS{1'b1}} << ({1'b0, last_release_q} + 6'd1));

  fmi_first_set #(.WIDTH(IDS)) u_above_first (
    .bits  (ready_above),
    .found (above_found),
    .index (above_first)
  );

  fmi_first_set #(.WIDTH(IDS)) u_ready_first (
    .bits  (ready_q),
    .found (ready_found),
    .index (ready_first)
  );

  assign release_pick = above_found ? above_first : ready_first;

  // u_snpq output, the macro's read data and one register ahead of it
  logic        older_valid_q;
  logic        older_miss_q;
  logic [4:0]  older_id_q;
  logic [51:6] older_addr_q;
  logic        newer_valid_q;
  logic        newer_miss_q;
  logic [4:0]  newer_id_q;
  logic        last_read_miss_q;
  logic        read;
  logic        read_miss;
  logic [4:0]  read_id;

  // queued misses and releases take turns on u_snpq, in cycles without a write
  assign read = !store_valid_q && !(older_valid_q && newer_valid_q) && (miss_head_valid || ready_found);
  assign read_miss = miss_head_valid && (!ready_found || !last_read_miss_q);
  assign read_id = read_miss ? miss_head : release_pick;
  assign miss_pop = read && read_miss;

  assign snpq_ce = store_valid_q || read;
  assign snpq_we = store_valid_q;
  assign snpq_addr = store_valid_q ? store_id_q : read_id;
  assign snpq_wdata = store_addr_q;

  // host_bisnp register
  logic        out_valid_q;
  logic        out_miss_q;
  logic [51:6] out_addr_q;
  logic [4:0]  out_id_q;
  logic        backlog_q;
  logic        last_grant_miss_q;
  logic        transfer;
  logic        out_free;
  logic        queued_miss;
  logic        fresh;
  logic        queued;
  logic        queued_miss_head;
  logic [4:0]  queued_id;
  logic [51:6] queued_addr;
  logic        grant_fresh;
  logic        grant_queued;

  assign host_bisnp_valid = out_valid_q && !reset;
  assign transfer = host_bisnp_valid && host_bisnp_ready;
  assign out_free = !out_valid_q || transfer;

  assign queued_miss = miss_head_valid || (store_valid_q && store_miss_q)
                       || (older_valid_q && older_miss_q) || (newer_valid_q && newer_miss_q);
  assign fresh = mapped_miss && !queued_miss;
  assign queued = older_valid_q || newer_valid_q;
  assign queued_miss_head = older_valid_q ? older_miss_q : newer_miss_q;
  assign queued_id = older_valid_q ? older_id_q : newer_id_q;
  assign queued_addr = older_valid_q ? older_addr_q : snpq_rdata;

  // a miss that has not waited goes first, except that a release takes its turn during a backlog
  assign grant_fresh = out_free && fresh && !(queued && backlog_q && last_grant_miss_q);
  assign grant_queued = out_free && queued && !grant_fresh;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
      last_grant_miss_q <= 1'b0;
    end else begin
      if (grant_fresh || grant_queued) begin
        out_valid_q <= 1'b1;
        last_grant_miss_q <= grant_fresh || queued_miss_head;
      end else if (transfer) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_fresh) begin
      out_miss_q <= 1'b1;
      out_addr_q <= decoded_addr;
      out_id_q <= decoded_id;
    end else if (grant_queued) begin
      out_miss_q <= queued_miss_head;
      out_addr_q <= queued_addr;
      out_id_q <= queued_id;
    end
  end

  assign host_bisnp_addr = out_addr_q;
  assign host_bisnp_bitag = out_id_q;

  // backlog from a stall with a miss waiting until no miss waits
  logic miss_waits;
  logic miss_shown;

  assign miss_waits = queued_miss || (mapped_miss && !grant_fresh);
  assign miss_shown = (out_valid_q && out_miss_q && !transfer) || grant_fresh || (grant_queued && queued_miss_head);

  always_ff @(posedge clk) begin
    if (reset) begin
      backlog_q <= 1'b0;
    end else begin
      backlog_q <= (out_valid_q && !host_bisnp_ready && miss_waits) || (backlog_q && (miss_waits || miss_shown));
    end
  end

  // store stage
  always_ff @(posedge clk) begin
    if (reset) begin
      store_valid_q <= 1'b0;
    end else begin
      store_valid_q <= mapped_hit || (mapped_miss && !grant_fresh);
    end
  end

  always_ff @(posedge clk) begin
    store_miss_q <= !found;
    store_id_q <= decoded_id;
    store_addr_q <= decoded_addr;
  end

  // the u_snpq output holds two entries, the older in flops and the newer in the macro
  logic newer_leaves;

  assign newer_leaves = newer_valid_q && (grant_queued || (!older_valid_q && read));

  always_ff @(posedge clk) begin
    if (reset) begin
      older_valid_q <= 1'b0;
      newer_valid_q <= 1'b0;
      last_read_miss_q <= 1'b0;
    end else begin
      if (older_valid_q) begin
        older_valid_q <= !grant_queued || newer_valid_q;
      end else begin
        older_valid_q <= newer_valid_q && !grant_queued && read;
      end
      newer_valid_q <= read || (newer_valid_q && !newer_leaves);
      if (read) begin
        last_read_miss_q <= read_miss;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((older_valid_q && grant_queued) || (!older_valid_q && newer_valid_q && !grant_queued && read)) begin
      older_miss_q <= newer_miss_q;
      older_id_q <= newer_id_q;
      older_addr_q <= snpq_rdata;
    end
    if (read) begin
      newer_miss_q <= read_miss;
      newer_id_q <= read_id;
    end
  end

  // entry states by BI id
  for (genvar e = 0; e < IDS; e++) begin : g_entry
    logic released;

    assign released = read && !read_miss && (release_pick == 5'(e));

    always_ff @(posedge clk) begin
      if (reset) begin
        held_q[e] <= 1'b0;
        ready_q[e] <= 1'b0;
      end else begin
        if (store_valid_q && !store_miss_q && (store_id_q == 5'(e))) begin
          held_q[e] <= 1'b1;
        end else if (released) begin
          held_q[e] <= 1'b0;
        end
        ready_q[e] <= held_q[e] && (mask_q[e] == '0) && !released;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_release_q <= '0;
    end else if (read && !read_miss) begin
      last_release_q <= release_pick;
    end
  end

  // BIs that no window maps, answered by the block
  logic [IDS-1:0] unmapped_q;
  logic [4:0]     last_unmapped_q;
  logic [IDS-1:0] unmapped_above;
  logic           unmapped_above_found;
  logic [4:0]     unmapped_above_first;
  logic           unmapped_found;
  logic [4:0]     unmapped_lowest;
  logic [4:0]     unmapped_first;

  // round robin from the id after the last answer, since the pool may reuse an answered id at once
  assign unmapped_above = unmapped_q & ({IDS{1'b1}} << ({1'b0, last_unmapped_q} + 6'd1));

  fmi_first_set #(.WIDTH(IDS)) u_unmapped_above_first (
    .bits  (unmapped_above),
    .found (unmapped_above_found),
    .index (unmapped_above_first)
  );

  fmi_first_set #(.WIDTH(IDS)) u_unmapped_first (
    .bits  (unmapped_q),
    .found (unmapped_found),
    .index (unmapped_lowest)
  );

  assign unmapped_first = unmapped_above_found ? unmapped_above_first : unmapped_lowest;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_unmapped_q <= '0;
    end else if (unmapped_pop) begin
      last_unmapped_q <= unmapped_first;
    end
  end

  for (genvar e = 0; e < IDS; e++) begin : g_unmapped
    always_ff @(posedge clk) begin
      if (reset) begin
        unmapped_q[e] <= 1'b0;
      end else if (unmapped && (decoded_id == 5'(e))) begin
        unmapped_q[e] <= 1'b1;
      end else if (unmapped_pop && (unmapped_first == 5'(e))) begin
        unmapped_q[e] <= 1'b0;
      end
    end
  end

  assign unmapped_valid = unmapped_found;
  assign unmapped_id = unmapped_first;

  // host responses, each held until the writes accepted before it have finished
  logic        birsp_ready_q;
  logic        answer_valid_q;
  logic [4:0]  answer_id_q;
  logic [3:0]  answer_code_q;
  logic        answer_accept;
  logic        answer_push;
  logic        response_valid;
  logic [RESPONSE-1:0] response;
  logic [2:0]  response_count;
  logic [7:0]  writes_pending;
  logic [3:0]  occupancy;

  assign host_birsp_ready = birsp_ready_q && !reset;
  assign answer_accept = host_birsp_valid && host_birsp_ready;
  assign answer_push = answer_valid_q && snooped_q[answer_id_q];

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_valid_q <= 1'b0;
    end else begin
      answer_valid_q <= answer_accept;
    end
  end

  always_ff @(posedge clk) begin
    answer_id_q <= host_birsp_bitag;
    answer_code_q <= host_birsp_opcode;
  end

  for (genvar e = 0; e < IDS; e++) begin : g_snooped
    always_ff @(posedge clk) begin
      if (reset) begin
        snooped_q[e] <= 1'b0;
      end else if (transfer && (out_id_q == 5'(e))) begin
        snooped_q[e] <= 1'b1;
      end else if (answer_push && (answer_id_q == 5'(e))) begin
        snooped_q[e] <= 1'b0;
      end
    end
  end

  // The response is stored one cycle after its handshake, and the count of accepted writes is also one
  // cycle late, so the stored count holds exactly the writes accepted before the response.
  fmi_fifo #(
    .WIDTH (RESPONSE),
    .DEPTH (RESPONSE_DEPTH)
  ) u_response_queue (
    .clk        (clk),
    .reset      (reset),
    .push       (answer_push),
    .push_data  ({answer_id_q, answer_code_q, writes_accepted}),
    .pop        (birsp_pop),
    .head_valid (response_valid),
    .head_data  (response),
    .count      (response_count)
  );

  assign writes_pending = response[7:0] - writes_finished;
  assign birsp_valid = response_valid && (writes_pending[7] || (writes_pending == 8'd0));
  assign birsp_id = response[16:12];
  assign birsp_code = response[11:8];

  assign occupancy = {1'b0, response_count} + {3'd0, answer_valid_q} - {3'd0, birsp_pop} + {3'd0, answer_accept};

  // Ready is decided a cycle ahead, so it must leave room for the answer that the next cycle may accept.
  always_ff @(posedge clk) begin
    if (reset) begin
      birsp_ready_q <= 1'b0;
    end else begin
      birsp_ready_q <= link_up && (occupancy < 4'(RESPONSE_DEPTH));
    end
  end

endmodule
