// ===========================================================================
// rx_lane.sv -- RX lane capture, flush handshake and FIFO
// ===========================================================================

module rx_lane #(
  parameter int DEPTH = 8
) (
  input  logic         lane_clk,
  input  logic         lane_rst_n,
  input  logic [127:0] lane_data,
  input  logic [7:0]   lane_ctrl,
  input  logic         lane_valid,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         flush_request,
  input  logic         read_hold,
  input  logic         overflow_mask,
  output logic         flush_ack,
  output logic         lane_armed,

  output logic         head_valid,
  output logic         head_more,
  output logic [127:0] head_data,
  output logic [7:0]   head_ctrl,
  output logic         head_gap,
  output logic [3:0]   head_lost,
  input  logic         head_pop,
  output logic         overflow
);

  // =========================================================================
  // Capture register
  // =========================================================================

  // No reset and no enable: the pins reach D through buffers only, which
  // keeps the capture skew budget.
  logic [127:0] capture_data;
  logic [7:0]   capture_ctrl;
  logic         capture_valid;

  always_ff @(posedge lane_clk) begin
    capture_data  <= lane_data;
    capture_ctrl  <= lane_ctrl;
    capture_valid <= lane_valid;
  end

  // =========================================================================
  // Lane reset and flush handshake (lane_clk)
  // =========================================================================

  logic lane_reset_n;
  logic request_seen;
  logic ack_flag;
  logic armed_flag;

  reset_sync u_reset_sync (
    .clk       (lane_clk),
    .rst_n_in  (lane_rst_n),
    .test_mode (test_mode),
    .rst_n_out (lane_reset_n)
  );

  sync_bit u_request_sync (
    .clk      (lane_clk),
    .rst_n    (lane_reset_n),
    .async_in (flush_request),
    .sync_out (request_seen)
  );

  // A lane reset stops writes and drops armed, but leaves the pointers
  // alone, so the core never sees the write pointer jump while it reads.
  // The pointers are cleared only by the core's flush request, and writes
  // resume once that request has been seen and released.
  always_ff @(posedge lane_clk) begin
    if (!lane_reset_n) begin
      ack_flag   <= 1'b0;
      armed_flag <= 1'b0;
    end else begin
      ack_flag <= request_seen;
      if (request_seen)
        armed_flag <= 1'b1;
    end
  end

  // status into core_clk
  sync_bit u_ack_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (ack_flag),
    .sync_out (flush_ack)
  );

  sync_bit u_armed_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (armed_flag),
    .sync_out (lane_armed)
  );

  // =========================================================================
  // Word marks (lane_clk)
  // =========================================================================

  // A word that follows an idle lane cycle is marked as the first after a
  // gap, where the assembler can pair the lanes by the tags alone. Words
  // lost on a full FIFO are counted into the next word written, so the
  // assembler knows how many positions of this lane are missing.
  logic       write_open;
  logic       write_lost;
  logic       word_gap;
  logic [3:0] lost_count;

  assign write_open = armed_flag && !request_seen;

  always_ff @(posedge lane_clk) begin
    if (!lane_reset_n)
      word_gap <= 1'b0;
    else
      word_gap <= !capture_valid;
  end

  // saturates at 15, which stands for fifteen or more
  always_ff @(posedge lane_clk) begin
    if (request_seen)
      lost_count <= '0;
    else if (write_lost)
      lost_count <= (lost_count == 4'd15) ? 4'd15 : lost_count + 4'd1;
    else if (capture_valid && write_open)
      lost_count <= '0;
  end

  // =========================================================================
  // FIFO
  // =========================================================================

  logic [140:0] head_word;

  lane_fifo #(
    .WIDTH (141),
    .DEPTH (DEPTH)
  ) u_fifo (
    .write_clk     (lane_clk),
    .write_clear   (request_seen),
    .write_open    (write_open),
    .write_valid   (capture_valid),
    .write_data    ({lost_count, word_gap, capture_ctrl, capture_data}),
    .write_lost    (write_lost),
    .scan_en       (scan_en),
    .read_clk      (core_clk),
    .read_rst_n    (core_rst_n),
    .read_hold     (read_hold),
    .overflow_mask (overflow_mask),
    .head_valid    (head_valid),
    .head_more     (head_more),
    .head_word     (head_word),
    .head_pop      (head_pop),
    .overflow      (overflow)
  );

  assign head_data = head_word[127:0];
  assign head_ctrl = head_word[135:128];
  assign head_gap  = head_word[136];
  assign head_lost = head_word[140:137];

endmodule
