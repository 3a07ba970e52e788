// ===========================================================================
// zlarin_rmt.sv -- Zlarin-RMT remote memory access target
// ===========================================================================

module zlarin_rmt
  import zlarin_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         rx_fclk0,
  input  logic [127:0] rx0_data,
  input  logic [7:0]   rx0_ctrl,
  input  logic         rx0_valid,
  input  logic         rx0_rst_n,

  input  logic         rx_fclk1,
  input  logic [127:0] rx1_data,
  input  logic [7:0]   rx1_ctrl,
  input  logic         rx1_valid,
  input  logic         rx1_rst_n,

  output logic         tx_fclk,
  output logic [63:0]  tx_data,
  output logic [7:0]   tx_ctrl,
  output logic         tx_valid,

  output logic [63:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Scan chains, stitched by the flow
  assign scan_out = 8'h00;

  // =========================================================================
  // Core reset
  // =========================================================================

  logic core_sync_rst_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_sync_rst_n)
  );

  // =========================================================================
  // RX lanes and beat assembly
  // =========================================================================

  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_sop;
  logic         beat_eop;
  logic [5:0]   beat_bytes;
  logic         beat_error;
  logic         admit;
  logic         admit_ok;
  logic [EVENTS-1:0] events;

  rx_front u_front (
    .core_clk           (core_clk),
    .core_rst_n         (core_sync_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .rx_fclk0           (rx_fclk0),
    .rx0_rst_n          (rx0_rst_n),
    .rx0_data           (rx0_data),
    .rx0_ctrl           (rx0_ctrl),
    .rx0_valid          (rx0_valid),
    .rx_fclk1           (rx_fclk1),
    .rx1_rst_n          (rx1_rst_n),
    .rx1_data           (rx1_data),
    .rx1_ctrl           (rx1_ctrl),
    .rx1_valid          (rx1_valid),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_sop           (beat_sop),
    .beat_eop           (beat_eop),
    .beat_bytes         (beat_bytes),
    .beat_error         (beat_error),
    .admit              (admit),
    .admit_ok           (admit_ok),
    .ev_rx_packets      (events[EV_RX_PACKETS]),
    .ev_staging_drops   (events[EV_STAGING_DROPS]),
    .ev_lane0_overflows (events[EV_LANE0_OVERFLOWS]),
    .ev_lane1_overflows (events[EV_LANE1_OVERFLOWS]),
    .ev_lane_resyncs    (events[EV_LANE_RESYNCS])
  );

  // =========================================================================
  // Parser
  // =========================================================================

  logic                 stage_valid;
  logic [255:0]         stage_data;
  logic                 stage_sop;
  logic                 stage_eop;
  logic                 hdr_valid;
  logic [CONN_W-1:0]    hdr_conn;
  logic [PSN_W-1:0]     hdr_qpn;
  logic [PSN_W-1:0]     hdr_psn;
  logic [7:0]           hdr_opcode;
  logic                 hdr_error;
  logic                 end_valid;
  logic                 end_frame_error;
  logic                 end_header_error;
  logic                 end_unsupported;
  logic                 end_icrc_error;
  logic [63:0]          end_va;
  logic [31:0]          end_rkey;
  logic                 end_dma_nonzero;
  logic [LEN_W-1:0]     end_payload_len;
  logic [7:0]           end_beats;

  parser u_parser (
    .clk                (core_clk),
    .rst_n              (core_sync_rst_n),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_sop           (beat_sop),
    .beat_eop           (beat_eop),
    .beat_bytes         (beat_bytes),
    .beat_error         (beat_error),
    .stage_valid        (stage_valid),
    .stage_data         (stage_data),
    .stage_sop          (stage_sop),
    .stage_eop          (stage_eop),
    .stage_bytes        (),
    .hdr_valid          (hdr_valid),
    .hdr_conn           (hdr_conn),
    .hdr_qpn            (hdr_qpn),
    .hdr_psn            (hdr_psn),
    .hdr_opcode         (hdr_opcode),
    .hdr_error          (hdr_error),
    .end_valid          (end_valid),
    .end_frame_error    (end_frame_error),
    .end_header_error   (end_header_error),
    .end_unsupported    (end_unsupported),
    .end_icrc_error     (end_icrc_error),
    .end_va             (end_va),
    .end_rkey           (end_rkey),
    .end_dma_nonzero    (end_dma_nonzero),
    .end_payload_len    (end_payload_len),
    .end_beats          (end_beats),
    .ev_header_errors   (events[EV_HEADER_ERRORS]),
    .ev_opcode_drops    (events[EV_OPCODE_DROPS]),
    .ev_icrc_errors     (events[EV_ICRC_ERRORS]),
    .ev_frame_errors    (events[EV_FRAME_ERRORS])
  );

  // =========================================================================
  // Sequence unit
  // =========================================================================

  logic                   cmd_valid;
  reorder_cmd_t           cmd_op;
  packet_meta_t           cmd_meta;
  logic [8:0]             wait_chunks;
  logic                   done_valid;
  logic [CONN_W-1:0]      done_conn;
  logic [PSN_W-1:0]       done_psn;
  done_status_t           done_status;
  logic                   replay_valid;
  logic [CONN_W-1:0]      replay_conn;
  logic                   nak_valid;
  logic [CONN_W-1:0]      nak_conn;
  logic [PSN_W-1:0]       nak_psn;
  logic                   epsn_load_valid;
  logic [CONN_W-1:0]      epsn_load_conn;
  logic [PSN_W-1:0]       epsn_load_psn;
  logic [CONNECTIONS-1:0] conn_valid;
  logic [CONNECTIONS-1:0] conn_failed;
  logic [31:0]            timeout_cycles;
  logic [6:0]             ooo_max_packets;
  logic [8:0]             ooo_max_chunks;
  logic                   tbl_write;
  logic [1:0]             tbl_table;
  logic [CONN_W-1:0]      tbl_conn;
  logic [63:0]            tbl_wdata;
  logic                   sequence_tbl_req;
  logic                   sequence_tbl_ack;
  logic [63:0]            sequence_tbl_rdata;
  logic                   commit_tbl_req;
  logic                   commit_tbl_ack;
  logic [63:0]            commit_tbl_rdata;
  logic                   ack_tbl_req;
  logic                   ack_tbl_ack;
  logic [63:0]            ack_tbl_rdata;

  sequence_unit u_sequence (
    .clk              (core_clk),
    .rst_n            (core_sync_rst_n),
    .hdr_valid        (hdr_valid),
    .hdr_conn         (hdr_conn),
    .hdr_qpn          (hdr_qpn),
    .hdr_psn          (hdr_psn),
    .hdr_opcode       (hdr_opcode),
    .hdr_error        (hdr_error),
    .end_valid        (end_valid),
    .end_frame_error  (end_frame_error),
    .end_header_error (end_header_error),
    .end_unsupported  (end_unsupported),
    .end_icrc_error   (end_icrc_error),
    .end_va           (end_va),
    .end_rkey         (end_rkey),
    .end_dma_nonzero  (end_dma_nonzero),
    .end_payload_len  (end_payload_len),
    .end_beats        (end_beats),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_meta         (cmd_meta),
    .wait_chunks      (wait_chunks),
    .done_valid       (done_valid),
    .done_conn        (done_conn),
    .done_status      (done_status),
    .replay_valid     (replay_valid),
    .replay_conn      (replay_conn),
    .nak_valid        (nak_valid),
    .nak_conn         (nak_conn),
    .nak_psn          (nak_psn),
    .epsn_load_valid  (epsn_load_valid),
    .epsn_load_conn   (epsn_load_conn),
    .epsn_load_psn    (epsn_load_psn),
    .conn_valid       (conn_valid),
    .conn_failed      (conn_failed),
    .timeout_cycles   (timeout_cycles),
    .ooo_max_packets  (ooo_max_packets),
    .ooo_max_chunks   (ooo_max_chunks),
    .tbl_req          (sequence_tbl_req),
    .tbl_write        (tbl_write),
    .tbl_table        (tbl_table),
    .tbl_conn         (tbl_conn),
    .tbl_wdata        (tbl_wdata),
    .tbl_ack          (sequence_tbl_ack),
    .tbl_rdata        (sequence_tbl_rdata),
    .ev_conn_drops    (events[EV_CONN_DROPS]),
    .ev_failed_drops  (events[EV_FAILED_DROPS]),
    .ev_duplicates    (events[EV_DUPLICATES]),
    .ev_window_drops  (events[EV_WINDOW_DROPS]),
    .ev_ooo_stored    (events[EV_OOO_STORED]),
    .ev_ooo_drops     (events[EV_OOO_DROPS])
  );

  // =========================================================================
  // Reorder buffer
  // =========================================================================

  logic         fetch_allow_meta;
  logic         fetch_allow_beat;
  logic         fetch_issue;
  logic         fetch_issue_meta;
  logic         fetch_valid;
  logic         fetch_meta;
  logic [255:0] fetch_data;
  packet_meta_t fetch_packet;

  reorder_buffer u_reorder (
    .clk              (core_clk),
    .rst_n            (core_sync_rst_n),
    .scan_en          (scan_en),
    .admit            (admit),
    .admit_ok         (admit_ok),
    .stage_valid      (stage_valid),
    .stage_data       (stage_data),
    .stage_sop        (stage_sop),
    .stage_eop        (stage_eop),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_meta         (cmd_meta),
    .wait_chunks      (wait_chunks),
    .fetch_allow_meta (fetch_allow_meta),
    .fetch_allow_beat (fetch_allow_beat),
    .fetch_issue      (fetch_issue),
    .fetch_issue_meta (fetch_issue_meta),
    .fetch_valid      (fetch_valid),
    .fetch_meta       (fetch_meta),
    .fetch_data       (fetch_data),
    .fetch_packet     (fetch_packet)
  );

  // =========================================================================
  // Commit unit
  // =========================================================================

  logic commit_failed_drop;

  commit_unit u_commit (
    .clk              (core_clk),
    .rst_n            (core_sync_rst_n),
    .scan_en          (scan_en),
    .fetch_issue      (fetch_issue),
    .fetch_issue_meta (fetch_issue_meta),
    .fetch_valid      (fetch_valid),
    .fetch_meta       (fetch_meta),
    .fetch_data       (fetch_data),
    .fetch_packet     (fetch_packet),
    .fetch_allow_meta (fetch_allow_meta),
    .fetch_allow_beat (fetch_allow_beat),
    .conn_failed      (conn_failed),
    .tbl_req          (commit_tbl_req),
    .tbl_write        (tbl_write),
    .tbl_conn         (tbl_conn),
    .tbl_wdata        (tbl_wdata),
    .tbl_ack          (commit_tbl_ack),
    .tbl_rdata        (commit_tbl_rdata),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awsize       (axi_awsize),
    .axi_awburst      (axi_awburst),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .done_valid       (done_valid),
    .done_conn        (done_conn),
    .done_psn         (done_psn),
    .done_status      (done_status),
    .ev_packets_done  (events[EV_PACKETS_DONE]),
    .ev_access_errors (events[EV_ACCESS_ERRORS]),
    .ev_axi_errors    (events[EV_AXI_ERRORS]),
    .ev_axi_bursts    (events[EV_AXI_BURSTS]),
    .ev_failed_drops  (commit_failed_drop)
  );

  // =========================================================================
  // Ack unit and TX lane
  // =========================================================================

  logic        word_valid;
  logic [63:0] word_data;
  logic [7:0]  word_ctrl;
  logic        word_ready;

  ack_unit u_ack (
    .clk             (core_clk),
    .rst_n           (core_sync_rst_n),
    .done_valid      (done_valid),
    .done_conn       (done_conn),
    .done_psn        (done_psn),
    .done_status     (done_status),
    .replay_valid    (replay_valid),
    .replay_conn     (replay_conn),
    .nak_valid       (nak_valid),
    .nak_conn        (nak_conn),
    .nak_psn         (nak_psn),
    .epsn_load_valid (epsn_load_valid),
    .epsn_load_conn  (epsn_load_conn),
    .epsn_load_psn   (epsn_load_psn),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_ctrl       (word_ctrl),
    .word_ready      (word_ready),
    .tbl_req         (ack_tbl_req),
    .tbl_write       (tbl_write),
    .tbl_conn        (tbl_conn),
    .tbl_wdata       (tbl_wdata),
    .tbl_ack         (ack_tbl_ack),
    .tbl_rdata       (ack_tbl_rdata),
    .ev_acks_sent    (events[EV_ACKS_SENT]),
    .ev_naks_sent    (events[EV_NAKS_SENT]),
    .ev_replays_sent (events[EV_REPLAYS_SENT])
  );

  tx_lane u_tx (
    .clk        (core_clk),
    .rst_n      (core_sync_rst_n),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_ctrl  (word_ctrl),
    .word_ready (word_ready),
    .tx_fclk    (tx_fclk),
    .tx_data    (tx_data),
    .tx_ctrl    (tx_ctrl),
    .tx_valid   (tx_valid)
  );

  // =========================================================================
  // Register ring and registers
  // =========================================================================

  logic        reg_valid;
  logic        reg_write;
  logic [15:2] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ready;
  logic [31:0] reg_rdata;

  ring_node u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .core_clk       (core_clk),
    .core_rst_n     (core_sync_rst_n),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ready      (reg_ready),
    .reg_rdata      (reg_rdata)
  );

  register_block u_registers (
    .clk                (core_clk),
    .rst_n              (core_sync_rst_n),
    .scan_en            (scan_en),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ready          (reg_ready),
    .reg_rdata          (reg_rdata),
    .conn_valid         (conn_valid),
    .conn_failed        (conn_failed),
    .timeout_cycles     (timeout_cycles),
    .ooo_max_packets    (ooo_max_packets),
    .ooo_max_chunks     (ooo_max_chunks),
    .done_valid         (done_valid),
    .done_conn          (done_conn),
    .done_status        (done_status),
    .tbl_write          (tbl_write),
    .tbl_table          (tbl_table),
    .tbl_conn           (tbl_conn),
    .tbl_wdata          (tbl_wdata),
    .sequence_tbl_req   (sequence_tbl_req),
    .sequence_tbl_ack   (sequence_tbl_ack),
    .sequence_tbl_rdata (sequence_tbl_rdata),
    .commit_tbl_req     (commit_tbl_req),
    .commit_tbl_ack     (commit_tbl_ack),
    .commit_tbl_rdata   (commit_tbl_rdata),
    .ack_tbl_req        (ack_tbl_req),
    .ack_tbl_ack        (ack_tbl_ack),
    .ack_tbl_rdata      (ack_tbl_rdata),
    .events             (events),
    .commit_failed_drop (commit_failed_drop)
  );

endmodule
