// ===========================================================================
// rx_stream.sv -- MAC side of the two RX lanes
// ===========================================================================

`timescale 1ns/1ps

module rx_stream (
  input  logic         rx_fclk0,
  input  logic         rx_fclk1,
  output logic [127:0] rx0_data,
  output logic [7:0]   rx0_ctrl,
  output logic         rx0_valid,
  output logic [127:0] rx1_data,
  output logic [7:0]   rx1_ctrl,
  output logic         rx1_valid
);

  import zlarin_tb_pkg::*;

  lane_streams stream = new();

  realtime fall_time[2];
  realtime lane_period[2];

  initial begin
    rx0_valid      = 1'b0;
    rx1_valid      = 1'b0;
    rx0_data       = '0;
    rx1_data       = '0;
    rx0_ctrl       = '0;
    rx1_ctrl       = '0;
    fall_time      = '{0.0, 0.0};
    lane_period    = '{0.0, 0.0};
  end

  // The MAC launches the two words of a pair on the closest pair of edges,
  // one slot per pair. A lane 0 word waits while the word before it left in
  // the same slot or has yet to leave. A lane 1 word waits while its partner
  // has yet to leave and the next lane 0 edge is more than half a period
  // away. Holds happen only where the stream starts again after idle.
  function automatic bit hold_word(int lane, realtime now);
    lane_word_t head;
    longint     previous;
    int         other = 1 - lane;
    realtime    half;
    if (stream.lane_queue[lane].size() == 0 || stream.lane_queue[lane][0].idle || lane_period[other] == 0.0)
      return 1'b0;
    head = stream.lane_queue[lane][0];
    half = lane_period[other] / 2.0;
    previous = head.index - 1;
    if (lane == 0) begin
      if (stream.slot_time.exists(previous))
        return now - stream.slot_time[previous] <= half;
      return stream.lane_queue[other].size() > 0 && !stream.lane_queue[other][0].idle &&
             stream.lane_queue[other][0].index <= previous;
    end
    if (stream.slot_time.exists(previous) || stream.lane_queue[other].size() == 0 ||
        stream.lane_queue[other][0].idle || stream.lane_queue[other][0].index > previous)
      return 1'b0;
    return stream.lane_queue[other][0].index != previous ||
           fall_time[other] + lane_period[other] - now > half;
  endfunction

  // Data changes on the falling edge, so it is centred on the rising edge
  // at which the block captures it. Idle and lost words carry noise.
  task automatic launch(int lane, output logic [127:0] data, output logic [7:0] ctrl, output logic valid);
    lane_word_t word;
    realtime    now = $realtime;
    word.idle  = 1'b1;
    word.lost  = 1'b0;
    word.mark  = 1'b0;
    word.index = -1;
    if (!hold_word(lane, now) && stream.lane_queue[lane].size() > 0)
      word = stream.lane_queue[lane].pop_front();
    if (fall_time[lane] > 0.0)
      lane_period[lane] = now - fall_time[lane];
    fall_time[lane] = now;
    if (!word.idle)
      stream.slot_time[word.index] = now;
    word = stream.delay(lane, word);
    if (!word.idle && !word.lost)
      stream.launch_time[longint'(word.index)] = now;
    valid = !word.idle && !word.lost;
    data  = (word.idle || word.lost) ? lane_streams::noise() : word.data;
    ctrl  = (word.idle || word.lost) ? 8'($urandom) : word.ctrl;
    if (word.mark)
      stream.mark_times.push_back(now);
  endtask

  always @(negedge rx_fclk0) begin
    logic [127:0] data;
    logic [7:0]   ctrl;
    logic         valid;
    launch(0, data, ctrl, valid);
    rx0_valid <= valid;
    rx0_data  <= data;
    rx0_ctrl  <= ctrl;
  end

  always @(negedge rx_fclk1) begin
    logic [127:0] data;
    logic [7:0]   ctrl;
    logic         valid;
    launch(1, data, ctrl, valid);
    rx1_valid <= valid;
    rx1_data  <= data;
    rx1_ctrl  <= ctrl;
  end

endmodule
