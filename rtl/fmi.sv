module fmi #(
  parameter int READ_TAGS = 40
) (
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,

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

  // host back-invalidate
  output logic         host_bisnp_valid,
  input  logic         host_bisnp_ready,
  output logic [51:6]  host_bisnp_addr,
  output logic [4:0]   host_bisnp_bitag,
  input  logic         host_birsp_valid,
  output logic         host_birsp_ready,
  input  logic [4:0]   host_birsp_bitag,
  input  logic [3:0]   host_birsp_opcode,

  // fabric transmit
  output logic         fab_tx_valid,
  input  logic         fab_tx_ready,
  output logic [1:0]   fab_tx_hdr_valid,
  output logic [127:0] fab_tx_hdr,
  output logic         fab_tx_data_valid,
  output logic [255:0] fab_tx_data,

  // fabric receive
  input  logic         fab_rx_valid,
  output logic         fab_rx_ready,
  input  logic [1:0]   fab_rx_hdr_valid,
  input  logic [127:0] fab_rx_hdr,
  input  logic         fab_rx_data_valid,
  input  logic [255:0] fab_rx_data,

  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [63:0]  reg_wdata,
  output logic         reg_ack,
  output logic [63:0]  reg_rdata,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // scan chains are stitched in the flow
  assign scan_out = '0;

  // resets
  logic core_reset;
  logic reg_reset;

  fmi_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  fmi_reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_n     (rst_reg_n),
    .test_mode (test_mode),
    .reset     (reg_reset)
  );

  // two-cycle slot of the data and payload macros, fill side when high
  logic fill_q;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      fill_q <= 1'b0;
    end else begin
      fill_q <= !fill_q;
    end
  end

  // register port and window table
  logic         access_valid;
  logic         access_write;
  logic [7:0]   access_addr;
  logic [63:0]  access_wdata;
  logic [63:0]  access_rdata;
  logic         committed;
  logic         link_up;
  logic         link_waiting;
  logic         reg_reset_seen;
  logic         decode_error;
  logic         bi_unmapped;
  logic [15:0]  win_enable;
  logic [383:0] win_base;
  logic [383:0] win_limit;
  logic [15:0]  win_map_enable;
  logic [383:0] win_delta;
  logic [319:0] win_dpa_base;
  logic [383:0] win_span;
  logic [15:0]  win_span_valid;
  logic [95:0]  win_target;
  logic [31:0]  win_vc;

  fmi_reg_port u_reg_port (
    .clk_core          (clk_core),
    .clk_reg           (clk_reg),
    .core_reset        (core_reset),
    .reg_reset         (reg_reset),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .core_access_valid (access_valid),
    .core_access_write (access_write),
    .core_access_addr  (access_addr),
    .core_access_wdata (access_wdata),
    .core_access_rdata (access_rdata),
    .reg_reset_seen    (reg_reset_seen)
  );

  fmi_window_table u_window_table (
    .clk               (clk_core),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .core_access_valid (access_valid),
    .core_access_write (access_write),
    .core_access_addr  (access_addr),
    .core_access_wdata (access_wdata),
    .core_access_rdata (access_rdata),
    .link_up           (link_up),
    .decode_error      (decode_error),
    .bi_unmapped       (bi_unmapped),
    .commit            (),
    .committed         (committed),
    .win_enable        (win_enable),
    .win_base          (win_base),
    .win_limit         (win_limit),
    .win_map_enable    (win_map_enable),
    .win_delta         (win_delta),
    .win_dpa_base      (win_dpa_base),
    .win_span          (win_span),
    .win_span_valid    (win_span_valid),
    .win_target        (win_target),
    .win_vc            (win_vc)
  );

  // link sequence after a core reset
  logic       reset_request;
  logic       reset_sent;
  logic       reset_ack;
  logic [1:0] link_epoch;
  logic [1:0] reset_epoch;

  fmi_link u_link (
    .clk            (clk_core),
    .reset          (core_reset),
    .reg_reset_seen (reg_reset_seen),
    .committed      (committed),
    .reset_sent     (reset_sent),
    .reset_ack      (reset_ack),
    .link_up        (link_up),
    .link_waiting   (link_waiting),
    .reset_request  (reset_request),
    .epoch          (link_epoch),
    .next_epoch     (reset_epoch)
  );

  // host interface
  logic [7:0]   writes_accepted;
  logic         read_valid;
  logic [15:0]  read_host_tag;
  logic [5:0]   read_target;
  logic [1:0]   read_vc;
  logic [47:6]  read_line;
  logic         read_pop;
  logic         write_valid;
  logic         write_error;
  logic [15:0]  write_host_tag;
  logic [5:0]   write_target;
  logic [1:0]   write_vc;
  logic [47:6]  write_line;
  logic         write_go;
  logic         write_pop;
  logic         wdata_valid;
  logic [511:0] wdata_line;
  logic [1:0]   rsp_room;
  logic         buffer_push;
  logic [5:0]   buffer_tag;
  logic [15:0]  buffer_host_tag;
  logic         buffer_error;
  logic         straight_push;
  logic         retire_offer;
  logic [5:0]   retire_tag;
  logic         retire_now;
  logic         cmp_offer;
  logic [15:0]  cmp_host_tag;
  logic [1:0]   cmp_status;
  logic         cmp_accept;

  // unpacker outputs
  logic         rdpay_read;
  logic [5:0]   rdpay_read_addr;
  logic         line_valid;
  logic [5:0]   line_tag;
  logic         line_error;
  logic [511:0] line_data;
  logic [1:0]   done_valid;
  logic [11:0]  done_tag;
  logic [1:0]   done_error;
  logic         bi_valid;
  logic [4:0]   bi_id;
  logic [5:0]   bi_target;
  logic [47:6]  bi_line;

  // macro data
  logic [255:0] rdbuf_lo_rdata;
  logic [255:0] rdbuf_hi_rdata;
  logic [255:0] wrbuf_lo_rdata;
  logic [255:0] wrbuf_hi_rdata;
  logic [27:0]  rdpay_rdata;
  logic [27:0]  wrpay_rdata;
  logic [45:0]  snpq_rdata;

  fmi_host_if u_host_if (
    .clk                 (clk_core),
    .reset               (core_reset),
    .link_up             (link_up),
    .host_req_valid      (host_req_valid),
    .host_req_ready      (host_req_ready),
    .host_req_opcode     (host_req_opcode),
    .host_req_addr       (host_req_addr),
    .host_req_tag        (host_req_tag),
    .host_wdata_valid    (host_wdata_valid),
    .host_wdata_ready    (host_wdata_ready),
    .host_wdata_data     (host_wdata_data),
    .host_rsp_ready      (host_rsp_ready),
    .host_rsp_valid      (host_rsp_valid),
    .host_rsp_tag        (host_rsp_tag),
    .host_rsp_status     (host_rsp_status),
    .host_rsp_data       (host_rsp_data),
    .host_rsp_cmp_valid  (host_rsp_cmp_valid),
    .host_rsp_cmp_tag    (host_rsp_cmp_tag),
    .host_rsp_cmp_status (host_rsp_cmp_status),
    .win_enable          (win_enable),
    .win_base            (win_base),
    .win_limit           (win_limit),
    .win_delta           (win_delta),
    .win_target          (win_target),
    .win_vc              (win_vc),
    .decode_error        (decode_error),
    .writes_accepted     (writes_accepted),
    .read_valid          (read_valid),
    .read_host_tag       (read_host_tag),
    .read_target         (read_target),
    .read_vc             (read_vc),
    .read_line           (read_line),
    .read_pop            (read_pop),
    .write_valid         (write_valid),
    .write_error         (write_error),
    .write_host_tag      (write_host_tag),
    .write_target        (write_target),
    .write_vc            (write_vc),
    .write_line          (write_line),
    .write_go            (write_go),
    .write_pop           (write_pop),
    .wdata_valid         (wdata_valid),
    .wdata_line          (wdata_line),
    .rsp_room            (rsp_room),
    .buffer_push         (buffer_push),
    .buffer_tag          (buffer_tag),
    .buffer_host_tag     (buffer_host_tag),
    .buffer_error        (buffer_error),
    .buffer_data         ({rdbuf_hi_rdata, rdbuf_lo_rdata}),
    .straight_push       (straight_push),
    .straight_tag        (line_tag),
    .straight_host_tag   (rdpay_rdata[15:0]),
    .straight_error      (line_error),
    .straight_data       (line_data),
    .retire_offer        (retire_offer),
    .retire_tag          (retire_tag),
    .retire_now          (retire_now),
    .cmp_offer           (cmp_offer),
    .cmp_host_tag        (cmp_host_tag),
    .cmp_status          (cmp_status),
    .cmp_accept          (cmp_accept)
  );

  // read tags
  logic             rdpay_write;
  logic [5:0]       rdpay_write_addr;
  logic [27:0]      rdpay_wdata;
  logic             read_hdr_valid;
  logic [5:0]       read_hdr_tag;
  logic [5:0]       read_hdr_target;
  logic [1:0]       read_hdr_vc;
  logic [47:6]      read_hdr_line;
  logic             read_hdr_pop;
  logic             rdbuf_read;
  logic [5:0]       rdbuf_read_addr;
  logic [5:0]       match_target;
  logic [47:6]      match_line;
  logic [READ_TAGS-1:0] match_hit;
  logic                 retired_valid;
  logic [READ_TAGS-1:0] retired;

  fmi_read_tags #(
    .READ_TAGS (READ_TAGS)
  ) u_read_tags (
    .clk            (clk_core),
    .reset          (core_reset),
    .fill           (fill_q),
    .head_valid     (read_valid),
    .head_host_tag  (read_host_tag),
    .head_target    (read_target),
    .head_vc        (read_vc),
    .head_line      (read_line),
    .pop            (read_pop),
    .rdpay_write    (rdpay_write),
    .rdpay_addr     (rdpay_write_addr),
    .rdpay_wdata    (rdpay_wdata),
    .rdpay_host_tag (rdpay_rdata[15:0]),
    .hdr_valid      (read_hdr_valid),
    .hdr_tag        (read_hdr_tag),
    .hdr_target     (read_hdr_target),
    .hdr_vc         (read_hdr_vc),
    .hdr_line       (read_hdr_line),
    .hdr_pop        (read_hdr_pop),
    .line_valid     (line_valid),
    .line_tag       (line_tag),
    .line_error     (line_error),
    .rdbuf_read     (rdbuf_read),
    .rdbuf_addr     (rdbuf_read_addr),
    .rsp_room       (rsp_room),
    .buffer_push    (buffer_push),
    .buffer_tag     (buffer_tag),
    .buffer_host_tag(buffer_host_tag),
    .buffer_error   (buffer_error),
    .straight_push  (straight_push),
    .retire_offer   (retire_offer),
    .retire_tag     (retire_tag),
    .retire_now     (retire_now),
    .retired_valid  (retired_valid),
    .retired        (retired),
    .match_target   (match_target),
    .match_line     (match_line),
    .match_hit      (match_hit)
  );

  // write tags
  logic         wrbuf_write;
  logic [5:0]   wrbuf_write_addr;
  logic         wrpay_ce;
  logic         wrpay_we;
  logic [5:0]   wrpay_addr;
  logic [27:0]  wrpay_wdata;
  logic         write_hdr_valid;
  logic         write_hdr_marker;
  logic [5:0]   write_hdr_tag;
  logic [5:0]   write_hdr_target;
  logic [1:0]   write_hdr_vc;
  logic [47:6]  write_hdr_line;
  logic         write_hdr_pop;

  fmi_write_tags u_write_tags (
    .clk            (clk_core),
    .reset          (core_reset),
    .fill           (fill_q),
    .head_valid     (write_valid),
    .head_error     (write_error),
    .head_host_tag  (write_host_tag),
    .head_target    (write_target),
    .head_vc        (write_vc),
    .head_line      (write_line),
    .wdata_valid    (wdata_valid),
    .go             (write_go),
    .pop            (write_pop),
    .wrbuf_write    (wrbuf_write),
    .wrbuf_addr     (wrbuf_write_addr),
    .wrpay_ce       (wrpay_ce),
    .wrpay_we       (wrpay_we),
    .wrpay_addr     (wrpay_addr),
    .wrpay_wdata    (wrpay_wdata),
    .wrpay_host_tag (wrpay_rdata[15:0]),
    .hdr_valid      (write_hdr_valid),
    .hdr_marker     (write_hdr_marker),
    .hdr_tag        (write_hdr_tag),
    .hdr_target     (write_hdr_target),
    .hdr_vc         (write_hdr_vc),
    .hdr_line       (write_hdr_line),
    .hdr_pop        (write_hdr_pop),
    .done_valid     (done_valid),
    .done_tag       (done_tag),
    .done_error     (done_error),
    .cmp_offer      (cmp_offer),
    .cmp_host_tag   (cmp_host_tag),
    .cmp_status     (cmp_status),
    .cmp_accept     (cmp_accept)
  );

  // fabric transmit
  logic         wrbuf_read;
  logic [5:0]   wrbuf_read_addr;
  logic [7:0]   writes_finished;
  logic         birsp_valid;
  logic [4:0]   birsp_id;
  logic [3:0]   birsp_code;
  logic         birsp_pop;
  logic         unmapped_valid;
  logic [4:0]   unmapped_id;
  logic         unmapped_pop;

  fmi_packer u_packer (
    .clk               (clk_core),
    .reset             (core_reset),
    .fill              (fill_q),
    .fab_tx_valid      (fab_tx_valid),
    .fab_tx_ready      (fab_tx_ready),
    .fab_tx_hdr_valid  (fab_tx_hdr_valid),
    .fab_tx_hdr        (fab_tx_hdr),
    .fab_tx_data_valid (fab_tx_data_valid),
    .fab_tx_data       (fab_tx_data),
    .read_valid        (read_hdr_valid),
    .read_tag          (read_hdr_tag),
    .read_target       (read_hdr_target),
    .read_vc           (read_hdr_vc),
    .read_line         (read_hdr_line),
    .read_pop          (read_hdr_pop),
    .write_valid       (write_hdr_valid),
    .write_marker      (write_hdr_marker),
    .write_tag         (write_hdr_tag),
    .write_target      (write_hdr_target),
    .write_vc          (write_hdr_vc),
    .write_line        (write_hdr_line),
    .write_pop         (write_hdr_pop),
    .wrbuf_read        (wrbuf_read),
    .wrbuf_addr        (wrbuf_read_addr),
    .wrbuf_lo          (wrbuf_lo_rdata),
    .wrbuf_hi          (wrbuf_hi_rdata),
    .writes_finished   (writes_finished),
    .birsp_valid       (birsp_valid),
    .birsp_id          (birsp_id),
    .birsp_code        (birsp_code),
    .birsp_pop         (birsp_pop),
    .unmapped_valid    (unmapped_valid),
    .unmapped_id       (unmapped_id),
    .unmapped_pop      (unmapped_pop),
    .reset_request     (reset_request),
    .reset_epoch       (reset_epoch),
    .reset_sent        (reset_sent)
  );

  // fabric receive
  fmi_unpacker u_unpacker (
    .clk               (clk_core),
    .reset             (core_reset),
    .fill              (fill_q),
    .fab_rx_valid      (fab_rx_valid),
    .fab_rx_ready      (fab_rx_ready),
    .fab_rx_hdr_valid  (fab_rx_hdr_valid),
    .fab_rx_hdr        (fab_rx_hdr),
    .fab_rx_data_valid (fab_rx_data_valid),
    .fab_rx_data       (fab_rx_data),
    .link_up           (link_up),
    .link_waiting      (link_waiting),
    .epoch             (link_epoch),
    .reset_ack         (reset_ack),
    .rdpay_read        (rdpay_read),
    .rdpay_addr        (rdpay_read_addr),
    .line_valid        (line_valid),
    .line_tag          (line_tag),
    .line_error        (line_error),
    .line_data         (line_data),
    .done_valid        (done_valid),
    .done_tag          (done_tag),
    .done_error        (done_error),
    .bi_valid          (bi_valid),
    .bi_id             (bi_id),
    .bi_target         (bi_target),
    .bi_line           (bi_line)
  );

  // snoop engine
  logic         snpq_ce;
  logic         snpq_we;
  logic [4:0]   snpq_addr;
  logic [45:0]  snpq_wdata;

  fmi_snoop #(
    .READ_TAGS (READ_TAGS)
  ) u_snoop (
    .clk               (clk_core),
    .reset             (core_reset),
    .link_up           (link_up),
    .bi_valid          (bi_valid),
    .bi_id             (bi_id),
    .bi_target         (bi_target),
    .bi_line           (bi_line),
    .match_target      (match_target),
    .match_line        (match_line),
    .match_hit         (match_hit),
    .retire_offer      (retire_offer),
    .retire_tag        (retire_tag),
    .retired_valid     (retired_valid),
    .retired           (retired),
    .win_enable        (win_map_enable),
    .win_delta         (win_delta),
    .win_dpa_base      (win_dpa_base),
    .win_span          (win_span),
    .win_span_valid    (win_span_valid),
    .win_target        (win_target),
    .bi_unmapped       (bi_unmapped),
    .snpq_ce           (snpq_ce),
    .snpq_we           (snpq_we),
    .snpq_addr         (snpq_addr),
    .snpq_wdata        (snpq_wdata),
    .snpq_rdata        (snpq_rdata),
    .host_bisnp_valid  (host_bisnp_valid),
    .host_bisnp_ready  (host_bisnp_ready),
    .host_bisnp_addr   (host_bisnp_addr),
    .host_bisnp_bitag  (host_bisnp_bitag),
    .host_birsp_valid  (host_birsp_valid),
    .host_birsp_ready  (host_birsp_ready),
    .host_birsp_bitag  (host_birsp_bitag),
    .host_birsp_opcode (host_birsp_opcode),
    .writes_accepted   (writes_accepted),
    .writes_finished   (writes_finished),
    .birsp_valid       (birsp_valid),
    .birsp_id          (birsp_id),
    .birsp_code        (birsp_code),
    .birsp_pop         (birsp_pop),
    .unmapped_valid    (unmapped_valid),
    .unmapped_id       (unmapped_id),
    .unmapped_pop      (unmapped_pop)
  );

  // read data buffer, filled by the unpacker and drained by the retire scheduler
  fmi_sram_64x256 u_rdbuf_lo (
    .clk   (clk_core),
    .ce    (line_valid || rdbuf_read),
    .we    (line_valid),
    .addr  (line_valid ? line_tag : rdbuf_read_addr),
    .wdata (line_data[255:0]),
    .rdata (rdbuf_lo_rdata)
  );

  fmi_sram_64x256 u_rdbuf_hi (
    .clk   (clk_core),
    .ce    (line_valid || rdbuf_read),
    .we    (line_valid),
    .addr  (line_valid ? line_tag : rdbuf_read_addr),
    .wdata (line_data[511:256]),
    .rdata (rdbuf_hi_rdata)
  );

  // write data buffer, filled at allocation and drained by the packer
  fmi_sram_64x256 u_wrbuf_lo (
    .clk   (clk_core),
    .ce    (wrbuf_write || wrbuf_read),
    .we    (wrbuf_write),
    .addr  (wrbuf_write ? wrbuf_write_addr : wrbuf_read_addr),
    .wdata (wdata_line[255:0]),
    .rdata (wrbuf_lo_rdata)
  );

  fmi_sram_64x256 u_wrbuf_hi (
    .clk   (clk_core),
    .ce    (wrbuf_write || wrbuf_read),
    .we    (wrbuf_write),
    .addr  (wrbuf_write ? wrbuf_write_addr : wrbuf_read_addr),
    .wdata (wdata_line[511:256]),
    .rdata (wrbuf_hi_rdata)
  );

  // payloads
  fmi_sram_64x28 u_rdpay (
    .clk   (clk_core),
    .ce    (rdpay_write || rdpay_read),
    .we    (rdpay_write),
    .addr  (rdpay_write ? rdpay_write_addr : rdpay_read_addr),
    .wdata (rdpay_wdata),
    .rdata (rdpay_rdata)
  );

  fmi_sram_64x28 u_wrpay (
    .clk   (clk_core),
    .ce    (wrpay_ce),
    .we    (wrpay_we),
    .addr  (wrpay_addr),
    .wdata (wrpay_wdata),
    .rdata (wrpay_rdata)
  );

  // held snoop addresses
  fmi_sram_32x46 u_snpq (
    .clk   (clk_core),
    .ce    (snpq_ce),
    .we    (snpq_we),
    .addr  (snpq_addr),
    .wdata (snpq_wdata),
    .rdata (snpq_rdata)
  );

endmodule
