// ===========================================================================
// rx_front.sv -- RX lanes, flush control and beat assembler
// ===========================================================================

module rx_front #(
  parameter int LANE_DEPTH = 10
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         rx_fclk0,
  input  logic         rx0_rst_n,
  input  logic [127:0] rx0_data,
  input  logic [7:0]   rx0_ctrl,
  input  logic         rx0_valid,

  input  logic         rx_fclk1,
  input  logic         rx1_rst_n,
  input  logic [127:0] rx1_data,
  input  logic [7:0]   rx1_ctrl,
  input  logic         rx1_valid,

  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         beat_sop,
  output logic         beat_eop,
  output logic [5:0]   beat_bytes,
  output logic         beat_error,
  output logic         admit,
  input  logic         admit_ok,

  output logic         ev_rx_packets,
  output logic         ev_staging_drops,
  output logic         ev_lane0_overflows,
  output logic         ev_lane1_overflows,
  output logic         ev_lane_resyncs
);

  // ---------------------------------------------------------------- flush control
  logic flush_request;
  logic read_hold;
  logic flush_busy;
  logic lane0_ack;
  logic lane0_armed;
  logic lane1_ack;
  logic lane1_armed;

  lane_flush u_flush (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .lane0_ack     (lane0_ack),
    .lane0_armed   (lane0_armed),
    .lane1_ack     (lane1_ack),
    .lane1_armed   (lane1_armed),
    .flush_request (flush_request),
    .read_hold     (read_hold),
    .flush_busy    (flush_busy)
  );

  // ---------------------------------------------------------------- lanes
  logic         lane0_valid;
  logic         lane0_more;
  logic [127:0] lane0_data;
  logic [7:0]   lane0_ctrl;
  logic         lane0_gap;
  logic [3:0]   lane0_lost;
  logic         lane0_pop;
  logic         lane1_valid;
  logic         lane1_more;
  logic [127:0] lane1_data;
  logic [7:0]   lane1_ctrl;
  logic         lane1_gap;
  logic [3:0]   lane1_lost;
  logic         lane1_pop;

  rx_lane #(
    .DEPTH (LANE_DEPTH)
  ) u_lane0 (
    .lane_clk      (rx_fclk0),
    .lane_rst_n    (rx0_rst_n),
    .lane_data     (rx0_data),
    .lane_ctrl     (rx0_ctrl),
    .lane_valid    (rx0_valid),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .flush_request (flush_request),
    .read_hold     (read_hold),
    .overflow_mask (flush_busy),
    .flush_ack     (lane0_ack),
    .lane_armed    (lane0_armed),
    .head_valid    (lane0_valid),
    .head_more     (lane0_more),
    .head_data     (lane0_data),
    .head_ctrl     (lane0_ctrl),
    .head_gap      (lane0_gap),
    .head_lost     (lane0_lost),
    .head_pop      (lane0_pop),
    .overflow      (ev_lane0_overflows)
  );

  rx_lane #(
    .DEPTH (LANE_DEPTH)
  ) u_lane1 (
    .lane_clk      (rx_fclk1),
    .lane_rst_n    (rx1_rst_n),
    .lane_data     (rx1_data),
    .lane_ctrl     (rx1_ctrl),
    .lane_valid    (rx1_valid),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .flush_request (flush_request),
    .read_hold     (read_hold),
    .overflow_mask (flush_busy),
    .flush_ack     (lane1_ack),
    .lane_armed    (lane1_armed),
    .head_valid    (lane1_valid),
    .head_more     (lane1_more),
    .head_data     (lane1_data),
    .head_ctrl     (lane1_ctrl),
    .head_gap      (lane1_gap),
    .head_lost     (lane1_lost),
    .head_pop      (lane1_pop),
    .overflow      (ev_lane1_overflows)
  );

  // ---------------------------------------------------------------- assembler
  beat_assembler u_assembler (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .flush            (flush_busy),
    .lane0_valid      (lane0_valid),
    .lane0_more       (lane0_more),
    .lane0_data       (lane0_data),
    .lane0_ctrl       (lane0_ctrl),
    .lane0_gap        (lane0_gap),
    .lane0_lost       (lane0_lost),
    .lane0_pop        (lane0_pop),
    .lane1_valid      (lane1_valid),
    .lane1_more       (lane1_more),
    .lane1_data       (lane1_data),
    .lane1_ctrl       (lane1_ctrl),
    .lane1_gap        (lane1_gap),
    .lane1_lost       (lane1_lost),
    .lane1_pop        (lane1_pop),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_sop         (beat_sop),
    .beat_eop         (beat_eop),
    .beat_bytes       (beat_bytes),
    .beat_error       (beat_error),
    .admit            (admit),
    .admit_ok         (admit_ok),
    .ev_rx_packets    (ev_rx_packets),
    .ev_staging_drops (ev_staging_drops),
    .ev_lane_resyncs  (ev_lane_resyncs)
  );

endmodule
