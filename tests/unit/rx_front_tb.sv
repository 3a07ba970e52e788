// ===========================================================================
// rx_front_tb.sv -- checks lanes, flush and beat assembly against sent packets
// ===========================================================================

`timescale 1ns/1ps

module rx_front_tb;

  parameter int LANE_DEPTH = 10;

  // =========================================================================
  // Clocks and DUT
  // =========================================================================

  logic core_clk = 1'b0;
  logic rx_fclk0 = 1'b0;
  logic rx_fclk1 = 1'b0;

  logic         core_rst_n;
  logic         rx0_rst_n;
  logic         rx1_rst_n;
  logic [127:0] rx0_data;
  logic [7:0]   rx0_ctrl;
  logic         rx0_valid;
  logic [127:0] rx1_data;
  logic [7:0]   rx1_ctrl;
  logic         rx1_valid;
  logic         admit_ok;

  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_sop;
  logic         beat_eop;
  logic [5:0]   beat_bytes;
  logic         beat_error;
  logic         admit;
  logic         ev_rx_packets;
  logic         ev_staging_drops;
  logic         ev_lane0_overflows;
  logic         ev_lane1_overflows;
  logic         ev_lane_resyncs;

  rx_front #(
    .LANE_DEPTH (LANE_DEPTH)
  ) dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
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
    .ev_rx_packets      (ev_rx_packets),
    .ev_staging_drops   (ev_staging_drops),
    .ev_lane0_overflows (ev_lane0_overflows),
    .ev_lane1_overflows (ev_lane1_overflows),
    .ev_lane_resyncs    (ev_lane_resyncs)
  );

  localparam realtime CORE_HALF = 0.4706ns;
  localparam realtime LANE_HALF = 0.64ns;
  localparam realtime LANE_PERIOD = 1.28ns;
  localparam realtime CORE_PERIOD = 0.9412ns;

  string   test_name;
  int      seed;
  int      lane1_skew_ps;
  realtime lane0_start;
  realtime lane1_start;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "stream";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    // Lane 1 launches its word of a pair this long after the lane 0 word.
    // Runs that restart in mid-stream draw it from the range that pairs
    // right at once (-0.34 to 1.28 ns), the others over three word periods.
    if (!$value$plusargs("skew_ps=%d", lane1_skew_ps)) begin
      if (test_name inside {"lane0_reset", "lane1_reset", "core_reset", "all_reset", "overflow"})
        lane1_skew_ps = int'($urandom_range(0, 1500)) - 300;
      else
        lane1_skew_ps = int'($urandom_range(0, 3839)) - 1280;
    end
    lane0_start = 0.2ns + 1ps * $urandom_range(0, 1279);
    lane1_start = lane0_start + 1ps * (((lane1_skew_ps % 1280) + 1280) % 1280);
    $display("lane 1 skew %0d ps", lane1_skew_ps);
  end

  initial forever #(CORE_HALF) core_clk = ~core_clk;
  initial begin
    #(0.1ns);
    #(lane0_start);
    forever #(LANE_HALF) rx_fclk0 = ~rx_fclk0;
  end
  initial begin
    #(0.1ns);
    #(lane1_start);
    forever #(LANE_HALF) rx_fclk1 = ~rx_fclk1;
  end

  // =========================================================================
  // Stream model
  // =========================================================================

  typedef struct {
    int first_word;
    int words;
    int bytes;
    bit frame_err;
  } packet_t;

  packet_t      packets[$];
  logic [127:0] word_data[$];
  logic [7:0]   word_ctrl[$];
  int           word_packet[$];
  realtime      word_time[$];
  bit           word_dropped[$];

  // slots of the MAC: pair k of the stream, or an idle slot (-1)
  int           slot_pair[$];

  function automatic void add_packet(int bytes, bit frame_err, bit no_eop);
    packet_t p;
    int      n;
    p.first_word = word_data.size();
    p.words      = (bytes + 15) / 16;
    p.bytes      = bytes;
    p.frame_err  = frame_err;
    for (int w = 0; w < p.words; w++) begin
      logic [127:0] data;
      logic [7:0]   ctrl;
      n = word_data.size();
      for (int i = 0; i < 4; i++)
        data[32*i +: 32] = $urandom();
      ctrl = '0;
      ctrl[0] = (w == 0);
      ctrl[1] = (w == p.words - 1) && !no_eop;
      if (w == p.words - 1 && !no_eop) begin
        ctrl[5:2] = 4'((bytes - 1) % 16);
        ctrl[6]   = frame_err;
      end
      ctrl[7] = (n / 2) % 2;
      word_data.push_back(data);
      word_ctrl.push_back(ctrl);
      word_packet.push_back(packets.size());
      word_time.push_back(0);
      word_dropped.push_back(1'b0);
    end
    packets.push_back(p);
  endfunction

  function automatic int random_length();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 30)
      return $urandom_range(58, 80);
    else if (pick < 85)
      return $urandom_range(81, 700);
    else
      return $urandom_range(701, 4170);
  endfunction

  function automatic void add_traffic(int count, int frame_err_percent);
    for (int i = 0; i < count; i++)
      add_packet(random_length(), ($urandom_range(0, 99) < frame_err_percent), 1'b0);
  endfunction

  int slot_pairs_done = 0;
  int gap_slots[$];

  function automatic void schedule(int idle_percent);
    int pairs;
    pairs = (word_data.size() + 1) / 2;
    for (int k = slot_pairs_done; k < pairs; k++) begin
      while ($urandom_range(0, 99) < idle_percent)
        slot_pair.push_back(-1);
      slot_pair.push_back(k);
    end
    slot_pairs_done = pairs;
  endfunction

  // ---------------------------------------------------------------- lane drivers
  int      lane0_slot = 0;
  int      lane1_slot = 0;
  int      slot_base  = 0;

  // Slot k of a lane is its edge nearest k periods after the first lane 0
  // edge, shifted by the skew on lane 1.

  task automatic drive_lane(input int lane);
    int      slot;
    int      n;
    realtime lane_edge0;
    lane_edge0 = 0.1ns + lane0_start + LANE_HALF + ((lane == 1) ? 1ps * lane1_skew_ps : 0ps);
    forever begin
      if (lane == 0)
        @(posedge rx_fclk0);
      else
        @(posedge rx_fclk1);
      slot = int'(($realtime - lane_edge0) / LANE_PERIOD) - slot_base;
      #(0.15ns);
      n    = -1;
      if (slot >= 0 && slot < slot_pair.size() && slot_pair[slot] >= 0)
        n = 2 * slot_pair[slot] + lane;
      if (n >= 0 && n < word_data.size() && !word_dropped[n]) begin
        word_time[n] = $realtime;
        if (lane == 0) begin
          rx0_data  = word_data[n];
          rx0_ctrl  = word_ctrl[n];
          rx0_valid = 1'b1;
        end else begin
          rx1_data  = word_data[n];
          rx1_ctrl  = word_ctrl[n];
          rx1_valid = 1'b1;
        end
      end else begin
        if (lane == 0) begin
          rx0_data  = 'x;
          rx0_ctrl  = 'x;
          rx0_valid = 1'b0;
        end else begin
          rx1_data  = 'x;
          rx1_ctrl  = 'x;
          rx1_valid = 1'b0;
        end
      end
      if (lane == 0)
        lane0_slot = slot + 1;
      else
        lane1_slot = slot + 1;
    end
  endtask

  // =========================================================================
  // Monitor
  // =========================================================================

  typedef struct {
    int      first_beat;
    int      beats;
    bit      error;
    realtime time_end;
  } received_t;

  logic [255:0] beat_log_data[$];
  int           beat_log_bytes[$];
  received_t    received[$];
  bit           in_packet = 1'b0;
  int           current_first;
  int           count_rx_packets = 0;
  int           count_staging = 0;
  int           count_overflow0 = 0;
  int           count_overflow1 = 0;
  int           count_resyncs = 0;
  int           count_admits = 0;
  int           count_sop_beats = 0;
  int           errors = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      if (beat_valid === 1'b1) begin
        if (beat_sop) begin
          if (in_packet) begin
            $display("BENCH FAIL: sop beat inside a packet at %t", $realtime);
            errors++;
          end
          in_packet     = 1'b1;
          current_first = beat_log_data.size();
          count_sop_beats++;
          if (admit !== 1'b1) begin
            $display("BENCH FAIL: sop beat without admit at %t", $realtime);
            errors++;
          end
        end else if (!in_packet) begin
          $display("BENCH FAIL: beat outside a packet at %t", $realtime);
          errors++;
        end
        if (beat_bytes == 0 || beat_bytes > 32 || (!beat_eop && beat_bytes != 32)) begin
          $display("BENCH FAIL: beat_bytes %0d at %t", beat_bytes, $realtime);
          errors++;
        end
        beat_log_data.push_back(beat_data);
        beat_log_bytes.push_back(beat_bytes);
        if (beat_eop && in_packet) begin
          received_t r;
          r.first_beat = current_first;
          r.beats      = beat_log_data.size() - current_first;
          r.error      = beat_error;
          r.time_end   = $realtime;
          received.push_back(r);
          in_packet = 1'b0;
        end
      end else if (admit === 1'b1) begin
        $display("BENCH FAIL: admit without a beat at %t", $realtime);
        errors++;
      end
      count_rx_packets += ev_rx_packets;
      count_staging    += ev_staging_drops;
      count_overflow0  += ev_lane0_overflows;
      count_overflow1  += ev_lane1_overflows;
      count_resyncs    += ev_lane_resyncs;
      count_admits     += (admit === 1'b1);
    end else begin
      in_packet = 1'b0;
    end
  end

  // =========================================================================
  // Checker
  // =========================================================================

  typedef struct {
    realtime from_time;
    realtime to_time;
  } window_t;

  window_t windows[$];

  function automatic bit packet_disturbed(int p);
    packet_t pk;
    pk = packets[p];
    for (int w = pk.first_word; w < pk.first_word + pk.words; w++) begin
      if (word_dropped[w])
        return 1'b1;
      foreach (windows[i])
        if (word_time[w] >= windows[i].from_time && word_time[w] <= windows[i].to_time)
          return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit packet_matches(received_t r, int p);
    packet_t pk;
    int      beats;
    pk    = packets[p];
    beats = (pk.words + 1) / 2;
    if (r.beats != beats || r.error != pk.frame_err)
      return 1'b0;
    for (int b = 0; b < beats; b++) begin
      int expected_bytes;
      int w0;
      logic [255:0] expected;
      w0 = pk.first_word + 2 * b;
      expected[127:0] = word_data[w0];
      expected[255:128] = (w0 + 1 < pk.first_word + pk.words) ? word_data[w0 + 1] : '0;
      expected_bytes = (b == beats - 1) ? pk.bytes - 32 * b : 32;
      if (beat_log_bytes[r.first_beat + b] != expected_bytes)
        return 1'b0;
      for (int i = 0; i < expected_bytes; i++)
        if (beat_log_data[r.first_beat + b][8*i +: 8] !== expected[8*i +: 8])
          return 1'b0;
    end
    return 1'b1;
  endfunction

  // Packets must arrive whole and in order. A packet may be missing, or
  // end early with an error, only if one of its words met a disturbance
  // window or was dropped, or if the staging buffer refused it.
  int words_sent_before_end = 0;
  bit any_dropped = 1'b0;

  task automatic check_stream(input bit admit_drops);
    int next = 0;
    int skipped_undisturbed = 0;
    int abandoned = 0;
    foreach (received[i]) begin
      int found;
      found = -1;
      for (int p = next; p < packets.size(); p++) begin
        if (packet_matches(received[i], p)) begin
          found = p;
          break;
        end
        // never search past a packet that had to arrive
        if (!packet_disturbed(p) && !admit_drops)
          break;
      end
      if (found < 0) begin
        bit elsewhere;
        // After a loss of two words on one lane, which the pair tag cannot
        // see, words of disturbed packets can arrive out of order.
        elsewhere = 1'b0;
        for (int p = 0; p < packets.size() && !received[i].error; p++)
          if (packet_disturbed(p) && packet_matches(received[i], p))
            elsewhere = 1'b1;
        if (received[i].error) begin
          abandoned++;
        end else if (!elsewhere) begin
          if (errors < 5)
            $display("BENCH FAIL: received packet %0d (%0d beats) matches no sent packet after %0d",
                     i, received[i].beats, next);
          errors++;
        end
      end else begin
        for (int p = next; p < found; p++)
          if (!packet_disturbed(p))
            skipped_undisturbed++;
        next = found + 1;
      end
    end
    for (int p = next; p < packets.size(); p++)
      if (!packet_disturbed(p) && packets[p].first_word + packets[p].words <= words_sent_before_end)
        skipped_undisturbed++;
    if (admit_drops) begin
      if (skipped_undisturbed != count_staging) begin
        $display("BENCH FAIL: %0d packets missing, %0d staging drops", skipped_undisturbed, count_staging);
        errors++;
      end
    end else if (skipped_undisturbed != 0) begin
      $display("BENCH FAIL: %0d undisturbed packets missing", skipped_undisturbed);
      errors++;
    end
    if (abandoned != 0 && windows.size() == 0 && !any_dropped) begin
      $display("BENCH FAIL: %0d packets ended by the assembler without a disturbance", abandoned);
      errors++;
    end
    if (count_admits != count_sop_beats) begin
      $display("BENCH FAIL: %0d admits for %0d sop beats", count_admits, count_sop_beats);
      errors++;
    end
    if (count_rx_packets != count_sop_beats + count_staging) begin
      $display("BENCH FAIL: RX_PACKETS %0d, sop beats %0d, staging drops %0d",
               count_rx_packets, count_sop_beats, count_staging);
      errors++;
    end
    $display("received %0d packets (%0d abandoned) of %0d sent, staging drops %0d, resyncs %0d, overflows %0d/%0d",
             received.size(), abandoned, packets.size(), count_staging, count_resyncs,
             count_overflow0, count_overflow1);
  endtask

  // =========================================================================
  // Lane order a pair off
  // =========================================================================

  // +test=pair_shift sends bursts of packets of at least five words, each
  // behind a gap in which the lanes are flushed. Right behind the gap,
  // either the first lane 1 word is lost (the lane 1 anchor is then three
  // positions after the lane 0 anchor, with unequal tags) or the first two
  // lane 0 words are lost (three positions before it, equal tags). Paired
  // by the tags alone, the anchors would give an order a whole pair off.
  // Only the first packet of a burst loses words, and every later one must
  // arrive, also behind the stop without a flush halfway through.
  typedef struct {
    int first_packet;
    int last_packet;
    int lead_word;
    int follow_word;
    int stop_packet;
  } burst_t;

  burst_t bursts[$];
  bit     required[$];

  // Every required packet must arrive whole and in order. Between them
  // only packets that are not required may be missing, cut or mangled.
  task automatic check_required();
    int next = 0;
    bit got[$];
    foreach (packets[p])
      got.push_back(1'b0);
    foreach (received[i]) begin
      int found;
      found = -1;
      for (int p = next; p < packets.size(); p++)
        if (packet_matches(received[i], p)) begin
          found = p;
          break;
        end
      if (found < 0) begin
        if (next < packets.size() && required[next]) begin
          if (errors < 8)
            $display("BENCH FAIL: received packet %0d (%0d beats, error %0d) where packet %0d is due",
                     i, received[i].beats, received[i].error, next);
          errors++;
        end
      end else begin
        got[found] = 1'b1;
        next = found + 1;
      end
    end
    foreach (packets[p])
      if (required[p] && !got[p]) begin
        if (errors < 8)
          $display("BENCH FAIL: packet %0d (%0d words) not received", p, packets[p].words);
        errors++;
      end
    foreach (bursts[g]) begin
      int lost;
      lost = 0;
      for (int p = bursts[g].first_packet; p <= bursts[g].last_packet; p++)
        lost += !got[p];
      $display("burst %0d: packets %0d to %0d, lead word %0d, follow word %0d, stop before %0d, lost %0d",
               g, bursts[g].first_packet, bursts[g].last_packet, bursts[g].lead_word,
               bursts[g].follow_word, bursts[g].stop_packet, lost);
    end
    $display("received %0d packets of %0d sent, resyncs %0d, overflows %0d/%0d",
             received.size(), packets.size(), count_resyncs, count_overflow0, count_overflow1);
  endtask

  // =========================================================================
  // Fault chains in a right order
  // =========================================================================

  // +test=fault_chain puts chains of three to six framing faults into a
  // stream whose order is proven at its start. A link is a packet without
  // an eop, or a packet followed by one to six words without a sop. In
  // every other chain each link is a packet followed by exactly four such
  // words, which an order a pair off would also show at its boundaries.
  int chain_faults = 0;

  function automatic void add_strays(int count);
    for (int s = 0; s < count; s++) begin
      logic [127:0] data;
      logic [7:0]   ctrl;
      for (int i = 0; i < 4; i++)
        data[32*i +: 32] = $urandom();
      ctrl    = '0;
      ctrl[7] = (word_data.size() / 2) % 2;
      word_data.push_back(data);
      word_ctrl.push_back(ctrl);
      word_packet.push_back(packets.size() - 1);
      word_time.push_back(0);
      word_dropped.push_back(1'b0);
    end
  endfunction

  function automatic void add_chain(input bit four_strays);
    int links;
    links = $urandom_range(3, 6);
    for (int c = 0; c < links; c++) begin
      if (!four_strays && $urandom_range(0, 1) == 0) begin
        add_packet($urandom_range(20, 700), 1'b0, 1'b1);
        required.push_back(1'b0);
      end else begin
        add_packet(random_length(), 1'b0, 1'b0);
        required.push_back(1'b1);
        add_strays(four_strays ? 4 : $urandom_range(1, 6));
      end
      chain_faults++;
    end
  endfunction

  // =========================================================================
  // Late pointer crossing
  // =========================================================================

  // +test=flush_lag holds the first stage of each lane's write code
  // synchronizer at its old value for +lag_edges core edges (2 by default)
  // after the flush clears the code, as a code bit that crosses that many
  // edges after the lane's ack would. After each flush the words read must
  // be the words written since, from the first one on.
  localparam int CODE_W = $clog2(2 * LANE_DEPTH);

  int lag_edges = 2;
  int lag_flushes = 0;
  int lag_words_checked = 0;

  initial
    void'($value$plusargs("lag_edges=%d", lag_edges));

  typedef logic [255:0] lane_entry_t;

  lane_entry_t written_since[2][$];
  int          read_since[2];
  bit          flush_seen[2];

  task automatic check_read(input int lane, input lane_entry_t word);
    if (!flush_seen[lane] || read_since[lane] >= 4)
      return;
    if (read_since[lane] >= written_since[lane].size()) begin
      $display("BENCH FAIL: lane %0d read a stale entry after a flush at %t", lane, $realtime);
      errors++;
    end else if (word !== written_since[lane][read_since[lane]]) begin
      $display("BENCH FAIL: lane %0d read word %0d after a flush out of place at %t", lane,
               read_since[lane], $realtime);
      errors++;
    end else begin
      lag_words_checked++;
    end
    read_since[lane]++;
  endtask

  function automatic void flush_start(input int lane);
    written_since[lane].delete();
    read_since[lane] = 0;
    flush_seen[lane] = 1'b1;
  endfunction

  // Words written and read on each side, sampled before the edge
  always @(posedge rx_fclk0)
    if (test_name == "flush_lag") begin
      if (dut.u_lane0.u_fifo.write_clear)
        flush_start(0);
      else if (dut.u_lane0.u_fifo.write_now)
        written_since[0].push_back(lane_entry_t'(dut.u_lane0.u_fifo.write_data));
    end

  always @(posedge rx_fclk1)
    if (test_name == "flush_lag") begin
      if (dut.u_lane1.u_fifo.write_clear)
        flush_start(1);
      else if (dut.u_lane1.u_fifo.write_now)
        written_since[1].push_back(lane_entry_t'(dut.u_lane1.u_fifo.write_data));
    end

  always @(posedge core_clk)
    if (test_name == "flush_lag" && core_rst_n === 1'b1) begin
      if (dut.u_lane0.u_fifo.load)
        check_read(0, lane_entry_t'(dut.u_lane0.u_fifo.entry_words[dut.u_lane0.u_fifo.read_addr]));
      if (dut.u_lane1.u_fifo.load)
        check_read(1, lane_entry_t'(dut.u_lane1.u_fifo.entry_words[dut.u_lane1.u_fifo.read_addr]));
    end

  // The first stage is forced from just after the first core edge that
  // follows the clear, and released just after the lag_edges-th, so the
  // cleared code enters it lag_edges edges late.
  for (genvar b = 0; b < CODE_W; b++) begin : g_lag
    initial begin
      wait (test_name.len() > 0);
      if (test_name == "flush_lag")
        forever begin
          logic stale;
          @(posedge dut.u_lane0.u_fifo.write_clear);
          stale = dut.u_lane0.u_fifo.write_code[b];
          @(posedge rx_fclk0);
          @(posedge core_clk);
          #(0.05ns);
          force dut.u_lane0.u_fifo.g_write_code_sync[b].u_sync.sync_stage1 = stale;
          repeat (lag_edges - 1) @(posedge core_clk);
          #(0.05ns);
          release dut.u_lane0.u_fifo.g_write_code_sync[b].u_sync.sync_stage1;
        end
    end

    initial begin
      wait (test_name.len() > 0);
      if (test_name == "flush_lag")
        forever begin
          logic stale;
          @(posedge dut.u_lane1.u_fifo.write_clear);
          stale = dut.u_lane1.u_fifo.write_code[b];
          @(posedge rx_fclk1);
          @(posedge core_clk);
          #(0.05ns);
          force dut.u_lane1.u_fifo.g_write_code_sync[b].u_sync.sync_stage1 = stale;
          repeat (lag_edges - 1) @(posedge core_clk);
          #(0.05ns);
          release dut.u_lane1.u_fifo.g_write_code_sync[b].u_sync.sync_stage1;
        end
    end
  end

  // =========================================================================
  // Sequences
  // =========================================================================

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_slots_done();
    wait (lane0_slot >= slot_pair.size() && lane1_slot >= slot_pair.size());
    core_cycles(200);
  endtask

  // a reset of 16 cycles of every clock it must clear
  task automatic pulse_lane_reset(input int lane, input realtime extra, input bit excused = 1'b1);
    window_t w;
    w.from_time = $realtime - 40ns;
    if (lane == 0) begin
      @(posedge rx_fclk0);
      rx0_rst_n = 1'b0;
      repeat (16) @(posedge rx_fclk0);
      #(extra);
      rx0_rst_n = 1'b1;
    end else begin
      @(posedge rx_fclk1);
      rx1_rst_n = 1'b0;
      repeat (16) @(posedge rx_fclk1);
      #(extra);
      rx1_rst_n = 1'b1;
    end
    w.to_time = $realtime + 64 * CORE_PERIOD + 2 * LANE_PERIOD;
    if (excused)
      windows.push_back(w);
  endtask

  task automatic pulse_core_reset(input bit excused = 1'b1);
    window_t w;
    w.from_time = $realtime - 40ns;
    @(posedge core_clk);
    core_rst_n = 1'b0;
    // 16 core cycles and 16 cycles of each lane clock
    repeat (23) @(posedge core_clk);
    core_rst_n = 1'b1;
    w.to_time = $realtime + 64 * CORE_PERIOD + 2 * LANE_PERIOD;
    if (excused)
      windows.push_back(w);
  endtask

  initial begin
    int admit_mode;
    core_rst_n = 1'b0;
    rx0_rst_n  = 1'b0;
    rx1_rst_n  = 1'b0;
    rx0_valid  = 1'b0;
    rx1_valid  = 1'b0;
    admit_ok   = 1'b1;
    admit_mode = 0;

    // ---------------------------------------------------------------- traffic
    case (test_name)
      "stream": begin
        add_traffic(300, 5);
        schedule(0);
      end
      "gaps": begin
        add_traffic(200, 5);
        schedule(30);
      end
      "small": begin
        // minimum and five-word packets at line rate, the densest beat load
        for (int i = 0; i < 600; i++)
          add_packet((i % 3 == 0) ? 58 : $urandom_range(65, 80), 1'b0, 1'b0);
        schedule(0);
      end
      "admit": begin
        add_traffic(300, 0);
        schedule(10);
        admit_mode = 1;
      end
      "slip": begin
        add_traffic(300, 0);
        schedule(0);
        for (int i = 0; i < 6; i++) begin
          int n;
          n = 400 * (i + 1) + $urandom_range(0, 300);
          word_dropped[n] = 1'b1;
        end
        any_dropped = 1'b1;
      end
      "overflow": begin
        add_traffic(40, 0);
        for (int i = 0; i < 300; i++)
          add_packet($urandom_range(1, 16), 1'b0, 1'b0);
        add_traffic(80, 0);
        schedule(0);
      end
      "long": begin
        add_traffic(20, 0);
        add_packet(140 * 32, 1'b0, 1'b1);
        add_traffic(40, 0);
        schedule(0);
      end
      "short": begin
        // one-beat packets, so that sop beats meet admissions in flight
        for (int i = 0; i < 400; i++)
          add_packet($urandom_range(1, 32), 1'b0, 1'b0);
        schedule(75);
      end
      "idle_reset", "flush_lag": begin
        // bursts at line rate, each ending on lane 1 and followed by a gap
        // in which a reset falls
        for (int g = 0; g < 8; g++) begin
          add_traffic(12, 0);
          if (word_data.size() % 2 == 1)
            add_packet($urandom_range(65, 80), 1'b0, 1'b0);
          schedule(0);
          gap_slots.push_back(slot_pair.size());
          repeat (300)
            slot_pair.push_back(-1);
        end
      end
      "pair_shift": begin
        for (int g = 0; g < 4; g++) begin
          burst_t b;
          int     first_word;
          bit     lane0_behind;
          b.first_packet = packets.size();
          first_word = word_data.size();
          for (int i = 0; i < 8; i++)
            add_packet($urandom_range(65, 400), 1'b0, 1'b0);
          if (word_data.size() % 2 == 1)
            add_packet($urandom_range(65, 80), 1'b0, 1'b0);

          // The lane that loses words is chosen so that the anchors arrive
          // at most 2.56 ns apart, inside the five cycles that an anchor
          // waits for its partner.
          if (lane1_skew_ps > 1280)
            lane0_behind = 1'b0;
          else if (lane1_skew_ps < 0)
            lane0_behind = 1'b1;
          else
            lane0_behind = (g % 2 == 0);
          if (lane0_behind) begin
            word_dropped[first_word + 1] = 1'b1;
            b.lead_word   = first_word + 3;
            b.follow_word = first_word;
          end else begin
            word_dropped[first_word] = 1'b1;
            word_dropped[first_word + 2] = 1'b1;
            b.lead_word   = first_word + 4;
            b.follow_word = first_word + 1;
          end
          schedule(0);

          // stop without a flush, twelve idle slots
          repeat (12)
            slot_pair.push_back(-1);
          b.stop_packet = packets.size();
          for (int i = 0; i < 8; i++)
            add_packet($urandom_range(65, 400), 1'b0, 1'b0);
          if (word_data.size() % 2 == 1)
            add_packet($urandom_range(65, 80), 1'b0, 1'b0);
          b.last_packet = packets.size() - 1;
          bursts.push_back(b);
          for (int p = b.first_packet; p <= b.last_packet; p++)
            required.push_back(p > b.first_packet);

          schedule(0);
          gap_slots.push_back(slot_pair.size());
          repeat (300)
            slot_pair.push_back(-1);
        end
      end
      "fault_chain": begin
        for (int g = 0; g < 6; g++) begin
          for (int i = 0; i < 12; i++) begin
            add_packet(random_length(), ($urandom_range(0, 99) < 5), 1'b0);
            required.push_back(1'b1);
          end
          add_chain(g % 2 == 1);
        end
        for (int i = 0; i < 12; i++) begin
          add_packet(random_length(), 1'b0, 1'b0);
          required.push_back(1'b1);
        end
        schedule(0);
      end
      default: begin
        // resets in mid-traffic: lane0, lane1, core, together
        add_traffic(400, 0);
        schedule(5);
      end
    endcase

    // ---------------------------------------------------------------- reset
    core_cycles(30);
    core_rst_n = 1'b1;
    rx0_rst_n  = 1'b1;
    rx1_rst_n  = 1'b1;
    core_cycles(80);

    slot_base = int'($ceil(($realtime - (0.1ns + lane0_start + LANE_HALF)) / LANE_PERIOD)) + 3;
    fork
      drive_lane(0);
      drive_lane(1);
      if (admit_mode == 1) begin
        forever begin
          @(posedge core_clk);
          #(0.1ns);
          admit_ok = ($urandom_range(0, 99) < 70);
        end
      end
    join_none

    case (test_name)
      "lane0_reset", "lane1_reset", "core_reset", "all_reset": begin
        for (int i = 0; i < 4; i++) begin
          core_cycles($urandom_range(600, 1500));
          if (test_name == "lane0_reset")
            pulse_lane_reset(0, 1ps * $urandom_range(0, 1279));
          else if (test_name == "lane1_reset")
            pulse_lane_reset(1, 1ps * $urandom_range(0, 1279));
          else if (test_name == "core_reset")
            pulse_core_reset();
          else begin
            fork
              pulse_lane_reset(0, 1ps * $urandom_range(0, 1279));
              pulse_lane_reset(1, 1ps * $urandom_range(0, 1279));
              pulse_core_reset();
            join
          end
        end
      end
      "overflow": begin
        // the flood of one-word packets is the disturbance
        wait (lane0_slot > 0);
      end
      "flush_lag": begin
        // lane resets alone and together in the gaps, with nothing in flight
        foreach (gap_slots[g]) begin
          wait (lane0_slot > gap_slots[g] + 10 && lane1_slot > gap_slots[g] + 10);
          case (g % 3)
            0: pulse_lane_reset(0, 1ps * $urandom_range(0, 1279), 1'b0);
            1: pulse_lane_reset(1, 1ps * $urandom_range(0, 1279), 1'b0);
            default: fork
              pulse_lane_reset(0, 1ps * $urandom_range(0, 1279), 1'b0);
              pulse_lane_reset(1, 1ps * $urandom_range(0, 1279), 1'b0);
            join
          endcase
          lag_flushes++;
        end
      end
      "pair_shift": begin
        // a flush in each gap, so that the next burst is paired at anchors
        for (int g = 0; g + 1 < gap_slots.size(); g++) begin
          wait (lane0_slot > gap_slots[g] + 10 && lane1_slot > gap_slots[g] + 10);
          case (g % 3)
            0: pulse_lane_reset(0, 1ps * $urandom_range(0, 1279), 1'b0);
            1: pulse_core_reset(1'b0);
            default: pulse_lane_reset(1, 1ps * $urandom_range(0, 1279), 1'b0);
          endcase
        end
      end
      "idle_reset": begin
        // Nothing is in flight, so no packet may be lost, cut or counted.
        foreach (gap_slots[g]) begin
          wait (lane0_slot > gap_slots[g] + 10 && lane1_slot > gap_slots[g] + 10);
          case (g % 4)
            0: pulse_lane_reset(0, 1ps * $urandom_range(0, 1279), 1'b0);
            1: pulse_lane_reset(1, 1ps * $urandom_range(0, 1279), 1'b0);
            2: pulse_core_reset(1'b0);
            default: fork
              pulse_lane_reset(0, 1ps * $urandom_range(0, 1279), 1'b0);
              pulse_lane_reset(1, 1ps * $urandom_range(0, 1279), 1'b0);
              pulse_core_reset(1'b0);
            join
          endcase
        end
      end
      default: ;
    endcase

    wait_slots_done();
    words_sent_before_end = word_data.size();

    if (test_name == "overflow") begin
      window_t w;
      int first;
      int last;
      first = packets[40].first_word;
      last  = packets[339].first_word;
      w.from_time = word_time[first] - 40ns;
      w.to_time   = word_time[last] + 200ns;
      windows.push_back(w);
      if (count_overflow0 + count_overflow1 == 0) begin
        $display("BENCH FAIL: no lane overflow during the flood");
        errors++;
      end
    end else if (count_overflow0 + count_overflow1 != 0) begin
      $display("BENCH FAIL: lane overflows %0d/%0d", count_overflow0, count_overflow1);
      errors++;
    end

    if (test_name == "slip" && count_resyncs != 6) begin
      $display("BENCH FAIL: %0d resyncs for 6 lost words", count_resyncs);
      errors++;
    end
    if (test_name inside {"stream", "gaps", "small", "admit", "long", "short", "idle_reset", "flush_lag"} &&
        count_resyncs != 0) begin
      $display("BENCH FAIL: %0d resyncs on a clean stream", count_resyncs);
      errors++;
    end

    if (test_name == "long") begin
      // the overlong packet ends in an error at beat 131
      bit seen;
      seen = 1'b0;
      foreach (received[i])
        if (received[i].error && received[i].beats == 131)
          seen = 1'b1;
      if (!seen) begin
        $display("BENCH FAIL: overlong packet not cut at 131 beats");
        errors++;
      end
      // it is not counted as a missing packet
      w_long: begin
        window_t w;
        w.from_time = word_time[packets[20].first_word];
        w.to_time   = word_time[packets[20].first_word + packets[20].words - 1];
        windows.push_back(w);
      end
    end

    if (test_name == "flush_lag") begin
      $display("%0d flushes with the write code %0d core edges late, %0d words checked after them",
               lag_flushes, lag_edges, lag_words_checked);
      if (lag_words_checked < 4 * lag_flushes) begin
        $display("BENCH FAIL: %0d words checked after %0d flushes", lag_words_checked, lag_flushes);
        errors++;
      end
    end

    if (test_name == "fault_chain" && count_resyncs != chain_faults) begin
      $display("BENCH FAIL: %0d resyncs for %0d framing faults", count_resyncs, chain_faults);
      errors++;
    end

    if (test_name inside {"pair_shift", "fault_chain"})
      check_required();
    else
      check_stream(admit_mode == 1);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(2ms);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
