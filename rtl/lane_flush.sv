// ===========================================================================
// lane_flush.sv -- core side of the lane flush handshake
// ===========================================================================

module lane_flush (
  input  logic clk,
  input  logic rst_n,
  input  logic lane0_ack,
  input  logic lane0_armed,
  input  logic lane1_ack,
  input  logic lane1_armed,
  output logic flush_request,
  output logic read_hold,
  output logic flush_busy
);

  // States, as (flush_request, read_hold, flush_busy):
  //   idle     0 0 0   lanes running
  //   request  1 1 1   write sides cleared on request, read sides held empty
  //   release  0 0 1   request withdrawn, reading again, waiting for acks to fall
  //   wait     0 1 1   a lane reset arrived during release
  // Each output is its own flop, because flush_request crosses into both
  // lane clocks and must not glitch. flush_busy lasts until both lanes
  // write again, and the assembler drops every word until then.
  logic       lane_reset_seen;
  logic       acks_high;
  logic       acks_low;
  logic [1:0] settle;

  assign lane_reset_seen = !lane0_armed || !lane1_armed;
  assign acks_high       = lane0_ack && lane1_ack;
  assign acks_low        = !lane0_ack && !lane1_ack;

  // The ack rises on the lane edge that clears write_code, whose jump is
  // several bits at once. read_hold is kept for two more cycles after both
  // acks are seen, so that a code bit that reaches its synchronizer up to
  // two edges after the ack still settles before the read side compares.
  always_ff @(posedge clk) begin
    if (!rst_n || !flush_request || !acks_high || lane_reset_seen)
      settle <= '0;
    else if (settle != 2'd2)
      settle <= settle + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_request <= 1'b1;
      read_hold     <= 1'b1;
      flush_busy    <= 1'b1;
    end else if (flush_request) begin
      if (acks_high && !lane_reset_seen && settle == 2'd2) begin
        flush_request <= 1'b0;
        read_hold     <= 1'b0;
      end
    end else if (read_hold) begin
      if (acks_low) begin
        flush_request <= 1'b1;
      end
    end else if (flush_busy) begin
      if (lane_reset_seen) begin
        read_hold <= 1'b1;
      end else if (acks_low) begin
        flush_busy <= 1'b0;
      end
    end else if (lane_reset_seen) begin
      flush_request <= 1'b1;
      read_hold     <= 1'b1;
      flush_busy    <= 1'b1;
    end
  end

endmodule
