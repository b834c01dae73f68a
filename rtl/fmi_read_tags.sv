module fmi_read_tags #(
  parameter int READ_TAGS = 64
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 fill,

  // read staging queue head
  input  logic                 head_valid,
  input  logic [15:0]          head_host_tag,
  input  logic [5:0]           head_target,
  input  logic [1:0]           head_vc,
  input  logic [47:6]          head_line,
  output logic                 pop,

  // payload
  output logic                 rdpay_write,
  output logic [5:0]           rdpay_addr,
  output logic [27:0]          rdpay_wdata,
  input  logic [15:0]          rdpay_host_tag,

  // header queue to the packer
  output logic                 hdr_valid,
  output logic [5:0]           hdr_tag,
  output logic [5:0]           hdr_target,
  output logic [1:0]           hdr_vc,
  output logic [47:6]          hdr_line,
  input  logic                 hdr_pop,

  // lines from the unpacker, written into the read buffer in the same cycle
  input  logic                 line_valid,
  input  logic [5:0]           line_tag,
  input  logic                 line_error,

  // read buffer drain
  output logic                 rdbuf_read,
  output logic [5:0]           rdbuf_addr,

  // response path
  input  logic [1:0]           rsp_room,
  output logic                 buffer_push,
  output logic [5:0]           buffer_tag,
  output logic [15:0]          buffer_host_tag,
  output logic                 buffer_error,
  output logic                 straight_push,
  input  logic                 retire_offer,
  input  logic [5:0]           retire_tag,
  input  logic                 retire_now,
  output logic                 retired_valid,
  output logic [READ_TAGS-1:0] retired,

  // match of a back-invalidate
  input  logic [5:0]           match_target,
  input  logic [47:6]          match_line,
  output logic [READ_TAGS-1:0] match_hit
);

  localparam int TAGS = READ_TAGS;
  localparam int VCS = 4;
  localparam int HEADER = 6 + 6 + 2 + 42;
  localparam logic [3:0] OPCODE_READ = 4'd1;

  logic [TAGS-1:0] valid_q;
  logic [TAGS-1:0] buffered_q;
  logic [TAGS-1:0] error_q;
  logic [5:0]      target_q [TAGS];
  logic [47:6]     line_q [TAGS];
  logic [5:0]      next_q [TAGS];
  logic [15:0]     host_tag_q [TAGS];
  logic            go_q;
  logic [TAGS-1:0] link_q;
  logic            retire_valid_q;
  logic [5:0]      retire_tag_q;
  logic [TAGS-1:0] retire_q;
  logic            free_found_q;
  logic [5:0]      free_tag_q;
  logic [VCS-1:0]  order_found_q;
  logic [5:0]      order_head_q [VCS];
  logic [5:0]      order_tail_q [VCS];
  logic            pending_q;
  logic [5:0]      pending_tag_q;
  logic            pending_error_q;
  logic [1:0]      turn_q;
  logic [1:0]      hdr_count;

  // retire, applied one cycle after the response is accepted
  always_ff @(posedge clk) begin
    if (reset) begin
      retire_valid_q <= 1'b0;
    end else begin
      retire_valid_q <= retire_now;
    end
  end

  always_ff @(posedge clk) begin
    retire_tag_q <= retire_tag;
  end

  // retire_now is low in reset
  for (genvar i = 0; i < TAGS; i++) begin : g_retire
    always_ff @(posedge clk) begin
      retire_q[i] <= retire_now && (retire_tag == 6'(i));
    end
  end

  assign retired_valid = retire_valid_q;
  assign retired = retire_q;

  // allocation, decided in a drain cycle and done in the next fill cycle
  // The decision counts on the response offered to the host. Its tag is free in the fill cycle
  // if the host accepts it, otherwise the allocation is dropped and decided again.
  logic       go;
  logic       allocate;
  logic [5:0] allocate_tag;

  assign go = !fill && head_valid && (free_found_q || retire_valid_q || retire_offer) && (hdr_count < 2'd2);
  assign allocate = go_q && (free_found_q || retire_valid_q);
  assign allocate_tag = free_found_q ? free_tag_q : retire_tag_q;
  assign pop = allocate;

  // buffered line at the head of a VC, read out in a drain cycle
  logic [VCS-1:0] candidate;
  logic [VCS-1:0] rotated;
  logic           rotated_found;
  logic [1:0]     rotated_first;
  logic [1:0]     launch_vc;
  logic           launch;
  logic [5:0]     launch_tag;

  for (genvar v = 0; v < VCS; v++) begin : g_candidate
    assign candidate[v] = order_found_q[v] && buffered_q[order_head_q[v]];
  end

  assign rotated = (candidate >> turn_q) | (candidate << (3'd4 - {1'b0, turn_q}));

  fmi_first_set #(.WIDTH(VCS)) u_launch_first (
    .bits  (rotated),
    .found (rotated_found),
    .index (rotated_first)
  );

  assign launch_vc = rotated_first + turn_q;
  assign launch = !fill && !pending_q && rotated_found;
  assign launch_tag = order_head_q[launch_vc];
  assign rdbuf_read = launch;
  assign rdbuf_addr = launch_tag;

  // the buffered line goes first, a line that heads its VC follows if there is room for both
  logic [VCS-1:0] heads_line;
  logic           line_heads;

  for (genvar v = 0; v < VCS; v++) begin : g_heads
    assign heads_line[v] = order_found_q[v] && (order_head_q[v] == line_tag);
  end

  assign line_heads = (heads_line != '0);
  assign buffer_push = pending_q && (rsp_room != 2'd0);
  assign straight_push = line_valid && line_heads && (rsp_room > {1'b0, buffer_push});
  assign buffer_tag = pending_tag_q;
  // the host tag is read from the tag, which holds it until it retires, in the cycle of the push
  assign buffer_host_tag = host_tag_q[pending_tag_q];
  assign buffer_error = pending_error_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q <= 1'b0;
      turn_q <= '0;
    end else begin
      if (launch) begin
        pending_q <= 1'b1;
        turn_q <= launch_vc + 2'd1;
      end else if (buffer_push) begin
        pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      pending_tag_q <= launch_tag;
      pending_error_q <= error_q[launch_tag];
    end
  end

  // per-VC order, a tag leaves it when its line moves toward the host response register
  logic [VCS-1:0] issue;
  logic [VCS-1:0] append;
  logic [VCS-1:0] remaining;

  for (genvar v = 0; v < VCS; v++) begin : g_order
    assign issue[v] = (launch && (launch_vc == 2'(v))) || (straight_push && heads_line[v]);
    assign append[v] = allocate && (head_vc == 2'(v));
    assign remaining[v] = order_found_q[v] && !(issue[v] && (order_head_q[v] == order_tail_q[v]));

    always_ff @(posedge clk) begin
      if (reset) begin
        order_found_q[v] <= 1'b0;
      end else if (append[v]) begin
        order_found_q[v] <= 1'b1;
      end else if (issue[v]) begin
        order_found_q[v] <= remaining[v];
      end
    end

    always_ff @(posedge clk) begin
      if (append[v] && !remaining[v]) begin
        order_head_q[v] <= allocate_tag;
      end else if (issue[v]) begin
        order_head_q[v] <= next_q[order_head_q[v]];
      end
      if (append[v]) begin
        order_tail_q[v] <= allocate_tag;
      end
    end
  end

  // tag table
  // The tail's next pointer is written in every allocation cycle of a VC that is not empty, from enables
  // decoded in the cycle before. Without an allocation, or with the tail leaving its VC in the same cycle,
  // the value written is never read.
  logic [5:0] link_tail;

  assign link_tail = order_tail_q[head_vc];

  for (genvar i = 0; i < TAGS; i++) begin : g_tag
    logic taken;
    logic park;

    assign taken = go_q && (free_found_q ? (free_tag_q == 6'(i)) : retire_q[i]);
    assign park = line_valid && !straight_push && (line_tag == 6'(i));

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_q[i] <= 1'b0;
        buffered_q[i] <= 1'b0;
      end else begin
        valid_q[i] <= (valid_q[i] && !retire_q[i]) || taken;
        if (park) begin
          buffered_q[i] <= 1'b1;
        end else if (launch && (launch_tag == 6'(i))) begin
          buffered_q[i] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (taken) begin
        target_q[i] <= head_target;
        line_q[i] <= head_line;
      end
      if (link_q[i]) begin
        next_q[i] <= allocate_tag;
      end
      if (park) begin
        host_tag_q[i] <= rdpay_host_tag;
        error_q[i] <= line_error;
      end
    end

    always_ff @(posedge clk) begin
      link_q[i] <= go && order_found_q[head_vc] && (link_tail == 6'(i));
    end

    assign match_hit[i] = valid_q[i] && (target_q[i] == match_target) && (line_q[i] == match_line);
  end

  // free-list head, which takes a retired tag that the allocation has not used
  logic [63:0] free_bits;
  logic        free_found;
  logic [5:0]  free_first;
  logic        retire_spare;

  always_comb begin
    free_bits = '0;
    for (int i = 0; i < TAGS; i++) begin
      free_bits[i] = !valid_q[i] && !(go_q && free_found_q && (free_tag_q == 6'(i)));
    end
  end

  fmi_first_set #(.WIDTH(64)) u_free_first (
    .bits  (free_bits),
    .found (free_found),
    .index (free_first)
  );

  assign retire_spare = retire_valid_q && (free_found_q || !go_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      go_q <= 1'b0;
      free_found_q <= 1'b0;
      free_tag_q <= '0;
    end else begin
      go_q <= go;
      if (allocate || !free_found_q) begin
        if (retire_spare) begin
          free_found_q <= 1'b1;
          free_tag_q <= retire_tag_q;
        end else begin
          free_found_q <= free_found;
          free_tag_q <= free_first;
        end
      end
    end
  end

  // payload and header
  logic              hdr_head_valid;
  logic [HEADER-1:0] hdr_head;

  assign rdpay_write = allocate;
  assign rdpay_addr = allocate_tag;
  assign rdpay_wdata = {OPCODE_READ, head_target, head_vc, head_host_tag};

  fmi_fifo #(
    .WIDTH (HEADER),
    .DEPTH (2)
  ) u_header_queue (
    .clk        (clk),
    .reset      (reset),
    .push       (allocate),
    .push_data  ({allocate_tag, head_target, head_vc, head_line}),
    .pop        (hdr_pop),
    .head_valid (hdr_head_valid),
    .head_data  (hdr_head),
    .count      (hdr_count)
  );

  assign hdr_valid = hdr_head_valid;
  assign hdr_tag = hdr_head[55:50];
  assign hdr_target = hdr_head[49:44];
  assign hdr_vc = hdr_head[43:42];
  assign hdr_line = hdr_head[41:0];

endmodule
