// ===========================================================================
// zlarin_tests.svh -- runs of the Zlarin-RMT testbench
// ===========================================================================

  // ==========================================================================
  // Shared steps
  // ==========================================================================

  // Runs that do not measure rates see a port that is ready only at times.
  // The first packet after power-on is a probe, because a restart of the
  // assembler may pair it wrongly.
  task automatic start_run(bit timeout_off = 1'b1, bit back_pressure = 1'b0);
    restart_probe();
    reg_expect(REG_ID, ID_VALUE);
    if (timeout_off)
      reg_write(REG_TIMEOUT, 32'h0);
    if (back_pressure) begin
      u_memory.aw_ready_percent = 60;
      u_memory.w_ready_percent  = 75;
      u_memory.b_latency        = 12 + $urandom_range(40);
    end
  endtask

  task automatic pace(int ahead_words = 160);
    while (u_stream.stream.pending() > ahead_words)
      @(posedge core_clk);
  endtask

  // Every word sent has passed the lane FIFOs and the assembler
  task automatic clear_stream();
    wait_stream_empty();
    wait_core(40);
  endtask

  // A packet that no configured connection owns; its outcome is judged
  // once it has left, from the launch times of its first pair
  function automatic void push_probe_frame(frame_t frame, probe_kind_t kind);
    probe_frames.push_back(frame);
    probe_words.push_back(u_stream.stream.next_word);
    probe_kinds.push_back(kind);
    u_stream.stream.push_frame(frame, 1'b0, 1'b0);
  endfunction

  function automatic void push_probe(int length, probe_kind_t kind);
    packet_t p = roce::default_packet();
    p.dest_qp        = {17'h1CAFE, 7'(INVALID_CONN)};
    p.payload_length = length;
    p.payload_seed   = $urandom;
    push_probe_frame(roce::build_frame(p), kind);
  endfunction

  // First packet after a flush or a slip. A pair that opens on lane 1 has
  // its lane 0 word far behind it, so there a one-word runt goes first and
  // takes the risk, and the probe opens a pair on lane 0.
  function automatic void restart_probe();
    frame_t runt;
    if (u_stream.stream.next_word % 2 == 1) begin
      for (int i = 0; i < 16; i++)
        runt.push_back(8'($urandom));
      push_probe_frame(runt, PROBE_RESTART);
    end
    push_probe(64, PROBE_RESTART);
  endfunction

  // Packets of a connection at line rate until told to stop
  bit producing;

  task automatic produce(int first_conn, int conn_count, int length);
    int turn = 0;
    while (producing) begin
      pace();
      if (producing)
        void'(send(make_only(first_conn + turn % conn_count, length)));
      turn++;
    end
  endtask

  // Packet X of a connection that is not valid opens the stream after a
  // gap, and its word 1, the first word of the other lane, never leaves.
  // Six packets of that connection (Y1 to Y6) and three of connection c
  // (Z1 to Z3) follow at line rate with no idle word. X ends with an error
  // and one resync, each Y is a connection drop, and every Z must be
  // acknowledged within 2 us of the last word sent. X forms no beat when
  // its sop word is dropped with the slip, so it counts in RX_PACKETS and
  // FRAME_ERRORS together or in neither.
  // With sop_lost set, X loses its words 0 and 2 instead, the sop and the
  // next word of its lane. X is then never seen, and the boundary behind
  // it counts the one resync.
  int first_lost_cases;
  int first_lost_losses;
  int first_lost_open;
  int sop_lost_cases;
  int sop_lost_losses;

  task automatic first_word_lost(int c, string what, bit sop_lost = 1'b0);
    packet_t         p = roce::default_packet();
    frame_t          frame;
    longint unsigned start = u_stream.stream.next_word;
    bit [23:0]       first_psn;
    bit [23:0]       last_psn;
    realtime         limit;
    string           missing = "";

    p.dest_qp        = {17'h1CAFE, 7'(INVALID_CONN)};
    p.payload_length = $urandom_range(600, 60);
    p.payload_seed   = $urandom;
    frame = roce::build_frame(p);
    model.count[CNT_LANE_RESYNCS]++;
    if (sop_lost) begin
      int lane = int'(start % 2);
      int found = 0;
      u_stream.stream.push_frame(frame, 1'b0, 1'b0, 0, 1);
      foreach (u_stream.stream.lane_queue[lane][i])
        if (u_stream.stream.lane_queue[lane][i].index == longint'(start + 2)) begin
          u_stream.stream.lane_queue[lane][i].lost = 1'b1;
          found++;
        end
      if (found != 1)
        mismatch($sformatf("%s: word 2 of X found %0d times on lane %0d", what, found, lane));
    end
    else begin
      u_stream.stream.push_frame(frame, 1'b0, 1'b0, 1, 1);
      count_slack[CNT_RX_PACKETS]++;
      count_slack[CNT_FRAME_ERRORS]++;
      first_lost_open++;
    end
    for (int i = 0; i < 6; i++) begin
      p.payload_length = $urandom_range(400, 10);
      p.payload_seed   = $urandom;
      send_expect(roce::build_frame(p), RESULT_CONN, $sformatf("packet Y%0d behind X, %s", i + 1, what));
    end
    first_psn = req.next_psn[c];
    for (int i = 0; i < 3; i++)
      send_expect(make_only(c, 4 * $urandom_range(600, 1)), RESULT_IN_ORDER,
                  $sformatf("packet Z%0d behind X, %s", i + 1, what));
    last_psn = req.next_psn[c] - 24'd1;

    wait_stream_empty();
    limit = $realtime + 2000.0;
    while (!check.acked(c, last_psn) && $realtime < limit)
      @(posedge core_clk);
    for (bit [23:0] psn = first_psn; psn != last_psn + 24'd1; psn++)
      if (!check.acked(c, psn)) begin
        mismatch($sformatf("%s, packet Z%0d: no ACK of connection %0d PSN %h within 2000 ns", what,
                           psn - first_psn + 1, c, psn));
        missing = $sformatf("%s Z%0d", missing, psn - first_psn + 1);
      end
    if (sop_lost)
      sop_lost_cases++;
    else
      first_lost_cases++;
    if (missing != "") begin
      if (sop_lost)
        sop_lost_losses++;
      else
        first_lost_losses++;
      $display("zlarin_tb: %s: packets%s not acknowledged", what, missing);
    end
    resend_lost(c, first_psn, last_psn);
  endtask

  // Counters that X and the packets behind it move, read around a group
  // of cases and compared with the model
  localparam int RESTART_COUNTERS[8] = '{CNT_RX_PACKETS, CNT_FRAME_ERRORS, CNT_HEADER_ERRORS, CNT_ICRC_ERRORS,
                                         CNT_CONN_DROPS, CNT_LANE_RESYNCS, CNT_LANE0_OVERFLOWS,
                                         CNT_LANE1_OVERFLOWS};

  task automatic restart_counters(ref bit [31:0] block[8], ref int unsigned expected[8], input string what);
    longint extra[2];

    foreach (RESTART_COUNTERS[i]) begin
      bit [31:0] value;
      longint    rise;
      reg_read(REG_COUNTERS + 16'(4 * RESTART_COUNTERS[i]), value);
      rise = longint'(value - block[i]) - longint'(model.count[RESTART_COUNTERS[i]] - expected[i]);
      if (i < 2)
        extra[i] = rise;
      else if (what != "" && rise != 0)
        mismatch($sformatf("%s: %s rose by %0d, expected %0d", what, counter_name(RESTART_COUNTERS[i]),
                           value - block[i], model.count[RESTART_COUNTERS[i]] - expected[i]));
      block[i]    = value;
      expected[i] = model.count[RESTART_COUNTERS[i]];
    end

    // packets X seen
    if (what != "" && (extra[0] != extra[1] || extra[0] < 0 || extra[0] > first_lost_open))
      mismatch($sformatf("%s: RX_PACKETS and FRAME_ERRORS rose by %0d and %0d beyond the model, expected equal, 0 to %0d",
                         what, extra[0], extra[1], first_lost_open));
    first_lost_open = 0;
  endtask

  // A one-word frame on an idle stream, so that the next packet opens on
  // the other lane
  task automatic shift_lane();
    frame_t runt;
    for (int i = 0; i < 16; i++)
      runt.push_back(8'($urandom));
    send_expect(runt, RESULT_HEADER_ERROR, "frame of one word ahead of a restart");
    clear_stream();
  endtask

  // Software brings a connection back after a core reset: the requester
  // resumes after the last ACK it saw, and the last response is kept.
  task automatic reenable(int c);
    bit [23:0] resume = req.next_psn[c];
    bit [23:0] epsn   = check.last_ack_valid[c] ? check.last_ack_psn[c] + 24'd1 : first_psn[c];
    configure_conn(c, epsn, 1'b1);
    req.next_psn[c] = resume;
    fill_gaps(c);
  endtask

  // ==========================================================================
  // workload: line rate on both lanes, four connections, 0 to 4096 bytes
  // ==========================================================================

  task automatic test_workload();
    int         conns[4] = '{3, 44, 85, 126};
    localparam int WARM_WORDS   = 1600;
    localparam int WINDOW_WORDS = 9400;
    localparam int TAIL_WORDS   = 1200;
    int         phase = 0;
    int         turn = 0;
    int         phase_words = 0;
    int         window_words = 0;
    int         counted_words = 0;
    int         window_conn[$];
    bit [23:0]  window_psn[$];
    int         window_size[$];
    realtime    window_start;
    realtime    window_end;
    real        gbps;

    start_run(1'b0);
    foreach (conns[i])
      configure_conn(conns[i], 24'($urandom));

    while (phase < 3) begin
      int      c = conns[turn % 4];
      frame_t  frame = req.workload_packet(c);
      int      words = (frame.size() + 15) / 16;
      bit      mark = 1'b0;
      result_t result;
      turn++;
      if (phase == 0 && phase_words >= WARM_WORDS && u_stream.stream.next_lane() == 0) begin
        phase       = 1;
        phase_words = 0;
        mark        = 1'b1;
      end else if (phase == 1 && phase_words >= WINDOW_WORDS && u_stream.stream.next_lane() == 0) begin
        phase       = 2;
        phase_words = 0;
        mark        = 1'b1;
      end else if (phase == 2 && phase_words >= TAIL_WORDS) begin
        phase = 3;
      end
      pace();
      result = send(frame, 1'b0, mark);
      if (result != RESULT_IN_ORDER)
        mismatch($sformatf("workload packet classified as %s", result_name(result)));
      phase_words += words;
      if (phase == 1) begin
        window_conn.push_back(c);
        window_psn.push_back(frame_psn(frame));
        window_size.push_back(words);
        window_words += words;
      end
    end
    wait_stream_empty();

    // Throughput of the window: words of packets written with OKAY and
    // acknowledged within 2 us of the window's end
    if (u_stream.stream.mark_times.size() != 2) begin
      mismatch("window marks not seen");
    end else begin
      window_start = u_stream.stream.mark_times[0];
      window_end   = u_stream.stream.mark_times[1];
      while ($realtime < window_end + 2000.0)
        @(posedge core_clk);
      foreach (window_conn[i]) begin
        int unsigned key = requester::packet_key(window_conn[i], window_psn[i]);
        if (check.acked_time.exists(key) && check.acked_time[key] <= window_end + 2000.0)
          counted_words += window_size[i];
      end
      gbps = 128.0 * real'(counted_words) / (window_end - window_start);
      $display("zlarin_tb: window %0.1f ns, %0d of %0d words completed", window_end - window_start,
               counted_words, window_words);
      $display("FIGURE gbps %0.2f", gbps);
    end

    finish_run();
  endtask

  // ==========================================================================
  // ooo: drain meeting new headers, descriptor collisions, the OOO share
  // ==========================================================================

  function automatic int hash_key(int c);
    bit [6:0] conn_bits = 7'(c);
    return int'({conn_bits, conn_bits[6]});
  endfunction

  task automatic test_ooo();
    int        drain_conn = 5;
    int        conn_a = 1;
    int        conn_b = 66;
    int        share_conn = 9;
    int        sizes[2] = '{1, 3};
    int        gaps[4]  = '{0, 1, 3, 6};
    bit [7:0]  psn_a = 0;
    bit [7:0]  psn_b = 0;
    bit        found = 1'b0;
    frame_t    frames[$];
    frame_t    others[$];
    int        d_a = 0;
    int        d_b = 0;
    int        holder = 20;
    bit [7:0]  held_entry;
    int        candidate;
    int        neighbours[$];

    start_run(1'b1, 1'b1);

    // waiting packets that sit on each other's gap fillers' descriptor entries
    for (int a = int'($urandom_range(255)); !found; a = (a + 1) % 256) begin
      int b = ((a + 1) % 256) ^ hash_key(conn_a) ^ hash_key(conn_b);
      if ((((b + 1) % 256) ^ hash_key(conn_b)) == (a ^ hash_key(conn_a))) begin
        psn_a = 8'(a);
        psn_b = 8'(b);
        found = 1'b1;
      end
    end

    configure_conn(drain_conn, 24'($urandom));
    configure_conn(conn_a, {16'($urandom), psn_a});
    configure_conn(conn_b, {16'($urandom), psn_b});
    configure_conn(share_conn, 24'($urandom));

    // gap filler, then a new packet whose header meets the drain. Each case
    // waits for its ACK, so that the NAKs sort out the step it met.
    foreach (sizes[k])
      foreach (gaps[g]) begin
        frames.delete();
        for (int i = 0; i <= sizes[k] + 1; i++)
          frames.push_back(make_only(drain_conn, 64));
        for (int i = 1; i <= sizes[k]; i++)
          send_expect(frames[i], RESULT_OOO_STORED, "waiting packet before the gap filler");
        send_expect(frames[0], RESULT_IN_ORDER, "gap filler");
        u_stream.stream.push_idle(gaps[g]);
        send_expect(frames[sizes[k] + 1], RESULT_IN_ORDER, "packet arriving during the drain");
        wait_acked(drain_conn, frame_psn(frames[sizes[k] + 1]), 3000.0, "drain followed by a new packet");
      end

    // crossed descriptor entries: both gap fillers must still be accepted
    frames.delete();
    others.delete();
    for (int i = 0; i < 2; i++) begin
      frames.push_back(make_only(conn_a, 256));
      others.push_back(make_only(conn_b, 256));
    end
    if (model.descriptor_index(conn_a, frame_psn(frames[1])) != model.descriptor_index(conn_b, frame_psn(others[0])) ||
        model.descriptor_index(conn_b, frame_psn(others[1])) != model.descriptor_index(conn_a, frame_psn(frames[0])))
      mismatch("descriptor entries of the crossed case do not meet");
    send_expect(frames[1], RESULT_OOO_STORED, "waiting packet on the other filler's entry");
    send_expect(others[1], RESULT_OOO_STORED, "waiting packet on the other filler's entry");
    send_expect(frames[0], RESULT_IN_ORDER, "gap filler whose entry is taken");
    send_expect(others[0], RESULT_IN_ORDER, "gap filler whose entry is taken");
    wait_acked(conn_a, frame_psn(frames[1]), 3000.0, "crossed entries");
    wait_acked(conn_b, frame_psn(others[1]), 3000.0, "crossed entries");

    // an out-of-order packet whose entry is held by another connection is dropped
    found = 1'b0;
    for (int d = 2; d <= 64 && !found; d++) begin
      bit [23:0] y = model.conn[conn_a].epsn + 24'(d);
      for (int e = 2; e <= 64 && !found; e++) begin
        bit [23:0] x = model.conn[conn_b].epsn + 24'(e);
        if (model.descriptor_index(conn_b, x) == model.descriptor_index(conn_a, y)) begin
          d_a   = d;
          d_b   = e;
          found = 1'b1;
        end
      end
    end
    if (!found) begin
      mismatch("no colliding PSN pair found");
    end else begin
      frames.delete();
      others.delete();
      for (int i = 0; i <= d_a; i++)
        frames.push_back(make_only(conn_a, 128));
      for (int i = 0; i <= d_b; i++)
        others.push_back(make_only(conn_b, 128));
      send_expect(frames[d_a], RESULT_OOO_STORED, "holder of the descriptor entry");
      send_expect(others[d_b], RESULT_OOO_DROP, "descriptor entry taken by another connection");
      fill_gaps(conn_a);
      fill_gaps(conn_b);
    end

    // The held entry and the eight entries one bit away from it, each met
    // by a packet whose PSN has that index bit set. A lookup that leaves a
    // PSN bit out of the index then sees the wrong entry, so the taken one
    // stores a packet or a free one drops it.
    configure_conn(holder, 24'($urandom));
    frames.delete();
    for (int i = 0; i < 3; i++)
      frames.push_back(make_only(holder, 128));
    held_entry = 8'(model.descriptor_index(holder, frame_psn(frames[2])));
    send_expect(frames[2], RESULT_OOO_STORED, "holder of the descriptor entry");
    neighbours.delete();
    for (int k = 8; k >= 0; k--) begin
      bit [7:0] entry     = (k == 8) ? held_entry : held_entry ^ (8'd1 << k);
      int       index_bit = (k == 8) ? 7 : k;
      bit [7:0] psn_low   = 8'h0;
      found = 1'b0;
      for (candidate = 24; candidate < 128; candidate++) begin
        psn_low = entry ^ 8'(hash_key(candidate));
        if (candidate != conn_b && psn_low[index_bit] && !(candidate inside {neighbours})) begin
          found = 1'b1;
          break;
        end
      end
      if (!found) begin
        mismatch($sformatf("no connection whose PSN sets bit %0d of entry %h", index_bit, entry));
        break;
      end
      neighbours.push_back(candidate);
      configure_conn(candidate, {16'($urandom), psn_low} - 24'd2);
      others.delete();
      for (int i = 0; i < 3; i++)
        others.push_back(make_only(candidate, 128));
      if (model.descriptor_index(candidate, frame_psn(others[2])) != int'(entry))
        mismatch($sformatf("connection %0d misses descriptor entry %h", candidate, entry));
      if (k == 8)
        send_expect(others[2], RESULT_OOO_DROP, "held descriptor entry, PSN bit 7 set");
      else
        send_expect(others[2], RESULT_OOO_STORED,
                    $sformatf("entry one bit from a held one, PSN bit %0d set", k));
    end
    fill_gaps(holder);
    wait_acked(holder, frame_psn(frames[2]), 3000.0, "holder of the descriptor entry");
    foreach (neighbours[i]) begin
      fill_gaps(neighbours[i]);
      wait_acked(neighbours[i], model.conn[neighbours[i]].epsn - 24'd1, 3000.0,
                 "entries one bit from a held one");
    end

    // the out-of-order share fills before the gap filler arrives
    frames.delete();
    for (int i = 0; i < 7; i++)
      frames.push_back(make_only(share_conn, 4096));
    for (int i = 1; i <= 5; i++)
      send_expect(frames[i], RESULT_OOO_STORED, "waiting 4 KB packet");
    send_expect(frames[6], RESULT_OOO_DROP, "waiting packet over OOO_LIMIT.CHUNKS");
    others.delete();
    others.push_back(make_only(drain_conn, 4096));
    others.push_back(make_only(drain_conn, 4096));
    send_expect(others[1], RESULT_OOO_DROP, "other connection's packet against the full share");
    quiesce();
    psn_state_expect(share_conn, "five packets waiting");
    table_expect(share_conn, TABLE_WINDOW, model.window_word(share_conn), "five packets waiting");
    send_expect(frames[0], RESULT_IN_ORDER, "gap filler with the share full");

    // The resent sixth packet would meet a share that may still be full
    // during the drain, and be stored or dropped by timing alone.
    wait_acked(share_conn, frame_psn(frames[5]), 4000.0, "share released by the gap filler");
    fill_gaps(share_conn);
    fill_gaps(drain_conn);
    wait_acked(share_conn, frame_psn(frames[6]), 4000.0, "packet resent after the share was released");

    // the per-connection packet limit
    reg_write(REG_OOO_LIMIT, {7'h0, 9'd190, 9'h0, 7'd3});
    model.set_ooo_limit(3, 190);
    frames.delete();
    for (int i = 0; i < 5; i++)
      frames.push_back(make_only(share_conn, 100));
    for (int i = 1; i <= 3; i++)
      send_expect(frames[i], RESULT_OOO_STORED, "waiting packet within OOO_LIMIT.PACKETS");
    send_expect(frames[4], RESULT_OOO_DROP, "waiting packet over OOO_LIMIT.PACKETS");
    send_expect(frames[0], RESULT_IN_ORDER, "gap filler with OOO_LIMIT.PACKETS reached");
    wait_acked(share_conn, frame_psn(frames[3]), 3000.0, "drain up to OOO_LIMIT.PACKETS");
    fill_gaps(share_conn);
    quiesce();
    reg_write(REG_OOO_LIMIT, OOO_LIMIT_RESET);
    model.set_ooo_limit(OOO_LIMIT_RESET[6:0], OOO_LIMIT_RESET[24:16]);
    psn_state_expect(share_conn, "after the drains");
    table_expect(share_conn, TABLE_WINDOW, 64'h0, "after the drains");

    finish_run();
  endtask

  // ==========================================================================
  // lossy: one lossy connection among nine clean ones at line rate
  // ==========================================================================

  task automatic test_lossy();
    localparam int FIRST_CLEAN = 40;
    localparam int CLEAN       = 9;
    localparam int ROUNDS      = 6;
    int        lossy = FIRST_CLEAN + CLEAN;
    frame_t    lost;
    bit        holding = 1'b0;

    start_run();
    configure_conn(lossy, 24'($urandom));
    for (int i = 0; i < CLEAN; i++)
      configure_conn(FIRST_CLEAN + i, 24'($urandom));

    for (int round = 0; round < ROUNDS; round++)
      for (int i = 0; i <= CLEAN; i++) begin
        int     c = FIRST_CLEAN + i;
        frame_t frame;
        pace();
        if (c != lossy) begin
          void'(send(make_only(c, 4096)));
          continue;
        end
        if (holding && round % 3 == 0) begin
          bit [23:0] last_waiting = req.next_psn[lossy] - 24'd1;
          send_expect(lost, RESULT_IN_ORDER, "retransmitted packet of the lossy connection");
          holding = 1'b0;
          fork
            begin
              automatic bit [23:0] target = last_waiting;
              wait_acked(lossy, target, 2500.0, "drain of the lossy connection at line rate");
            end
          join_none
        end
        frame = make_only(lossy, 4096);
        if (round % 3 == 1) begin
          lost    = frame;
          holding = 1'b1;
        end else begin
          void'(send(frame));
        end
      end
    if (holding)
      void'(send(lost));

    finish_run();
  endtask

  // ==========================================================================
  // duplicates: replays, the window, NAK once per gap, timeouts
  // ==========================================================================

  // Connection 90 fills a gap while other connections' NAKs 0x60 wait for
  // slow write responses. Its NAK 0x60 for q must leave before its ACK for q
  // or later, and a copy of q + 1 must then replay the ACK.
  int nak_order_configured;

  task automatic nak_order_rounds();
    localparam int ROUNDS = 24;
    localparam int FIRST_OTHER = 70;
    localparam int OTHERS = 14;
    int          hole = 90;
    int unsigned saved_latency = u_memory.b_latency;
    int unsigned saved_spread = u_memory.b_latency_spread;
    int unsigned saved_aw = u_memory.aw_ready_percent;
    int unsigned saved_w = u_memory.w_ready_percent;
    int unsigned late_before = late_naks;
    int          wrong_replays = 0;

    // The first rounds use the connections set up so far, so that the ring
    // traffic of the set-up overlaps them.
    configure_conn(hole, 24'($urandom));
    nak_order_configured = 0;
    fork
      for (int i = 0; i < OTHERS; i++) begin
        configure_conn(FIRST_OTHER + i, 24'($urandom));
        nak_order_configured++;
      end
    join_none
    wait (nak_order_configured >= 6);
    quiesce();
    u_memory.b_latency        = 300;
    u_memory.b_latency_spread = 0;
    u_memory.aw_ready_percent = 100;
    u_memory.w_ready_percent  = 100;

    for (int round = 0; round < ROUNDS; round++) begin
      int        others = $urandom_range(OTHERS, 6);
      frame_t    frames[3];
      bit [23:0] q;
      int        hole_entry;
      bit        seen = 1'b0;
      realtime   limit;

      if (others > nak_order_configured)
        others = nak_order_configured;
      foreach (frames[i])
        frames[i] = make_only(hole, $urandom_range(1) == 0 ? 0 : $urandom_range(31, 1));
      q          = frame_psn(frames[1]);
      hole_entry = model.descriptor_index(hole, q + 24'd1);

      // in-order packet, then one beyond a gap, on each other connection
      for (int i = 0; i < others; i++) begin
        int     c = FIRST_OTHER + i;
        frame_t ahead;
        void'(send(make_only(c, $urandom_range(512, 64))));
        void'(make_only(c, 0));
        ahead = make_only(c, 0);
        if (model.descriptor_index(c, frame_psn(ahead)) == hole_entry)
          ahead = make_only(c, 0);
        void'(send(ahead));
      end

      // q - 1, then q + 1, then q
      send_expect(frames[0], RESULT_IN_ORDER, "q - 1 before the gap");
      send_expect(frames[2], RESULT_OOO_STORED, "q + 1 beyond the gap");
      u_stream.stream.push_idle($urandom_range(4));
      send_expect(frames[1], RESULT_IN_ORDER, "q filling the gap");
      wait_acked(hole, q + 24'd1, 3000.0, "gap filled behind slow write responses");
      wait_naks_sent(hole, 3000.0, "NAK 0x60 for q");

      for (int i = 0; i < others; i++)
        fill_gaps(FIRST_OTHER + i);
      quiesce();

      // a copy of q + 1 replays the ACK that covers it
      send_expect(frames[2], RESULT_DUPLICATE, "copy of q + 1");
      limit = $realtime + 2000.0;
      while (!seen && $realtime < limit) begin
        @(negedge tx_fclk);
        seen = tx_valid === 1'b1 && tx_ctrl[1] === 1'b1 && int'(tx_data[62:56]) == hole;
      end
      if (!seen) begin
        mismatch($sformatf("round %0d: no replay for the copy of PSN %h", round, q + 24'd1));
      end else if (tx_data[31:24] != SYN_ACK || tx_data[23:0] != q + 24'd1) begin
        wrong_replays++;
        mismatch($sformatf("round %0d: copy of PSN %h replayed syndrome %h PSN %h, not the ACK for it",
                           round, q + 24'd1, tx_data[31:24], tx_data[23:0]));
      end
    end

    $display("zlarin_tb: NAK 0x60 order, %0d late NAKs and %0d wrong replays in %0d rounds",
             late_naks - late_before, wrong_replays, ROUNDS);
    wait (nak_order_configured == OTHERS);
    quiesce();
    u_memory.b_latency        = saved_latency;
    u_memory.b_latency_spread = saved_spread;
    u_memory.aw_ready_percent = saved_aw;
    u_memory.w_ready_percent  = saved_w;
  endtask

  task automatic test_duplicates();
    int          c = 103;
    int          fresh = 8;
    int          stalled = 63;
    frame_t      frames[$];
    frame_t      gap[$];
    int unsigned replays_before;
    longint unsigned start_cycle;
    longint unsigned visits;
    int unsigned replays;

    start_run(1'b1, 1'b1);
    configure_conn(c, 24'($urandom));
    configure_conn(fresh, 24'($urandom));
    configure_conn(stalled, 24'($urandom));

    // a duplicate replays the last ACK
    for (int i = 0; i < 4; i++)
      frames.push_back(make_only(c, 512));
    foreach (frames[i])
      void'(send(frames[i]));
    wait_acked(c, frame_psn(frames[3]), 3000.0, "in-order packets");
    wait_core(100);
    replays_before = check.replays_seen[c];
    send_expect(frames[1], RESULT_DUPLICATE, "old PSN");
    wait_replays(c, replays_before + 1, 1000.0, "duplicate");
    send_expect(frame_at(c, req.next_psn[c] - 24'h400000, 64), RESULT_DUPLICATE, "PSN half the space behind");
    wait_replays(c, replays_before + 2, 1000.0, "duplicate far behind");

    // two duplicates in flight: one replay or two
    send_expect(frames[2], RESULT_DUPLICATE, "first of two duplicates");
    send_expect(frames[3], RESULT_DUPLICATE, "second of two duplicates");
    wait_replays(c, replays_before + 3, 1000.0, "two duplicates");
    wait_core(500);
    if (check.replays_seen[c] > replays_before + 4)
      mismatch("two duplicates gave more than two replays");

    // A copy right behind its original, in order and out of order. The
    // copy must see the original's effect on the PSN state and bitmap.
    gap.delete();
    for (int i = 0; i < 3; i++)
      gap.push_back(make_only(c, 0));
    send_expect(gap[0], RESULT_IN_ORDER, "packet followed by its copy");
    send_expect(gap[0], RESULT_DUPLICATE, "copy right behind an in-order packet");
    send_expect(gap[2], RESULT_OOO_STORED, "waiting packet followed by its copy");
    send_expect(gap[2], RESULT_DUPLICATE, "copy right behind a waiting packet");
    send_expect(gap[1], RESULT_IN_ORDER, "gap filler");
    wait_acked(c, frame_psn(gap[2]), 1000.0, "copies right behind their originals");
    wait_core(300);

    // a copy of a waiting packet replays the NAK of its gap
    gap.delete();
    for (int i = 0; i < 3; i++)
      gap.push_back(make_only(c, 256));
    send_expect(gap[1], RESULT_OOO_STORED, "packet after a gap");
    wait_naks_sent(c, 1000.0, "NAK for the gap");
    replays_before = check.replays_seen[c];
    send_expect(gap[1], RESULT_DUPLICATE, "copy of a waiting packet");
    wait_replays(c, replays_before + 1, 1000.0, "copy of a waiting packet");

    // beyond the window, with one NAK per gap
    send_expect(frame_at(c, model.conn[c].epsn + 24'd70, 64), RESULT_WINDOW, "PSN beyond the window");
    send_expect(gap[0], RESULT_IN_ORDER, "gap filler");
    wait_naks_sent(c, 1000.0, "single NAK for the gap");
    send_expect(frame_at(c, model.conn[c].epsn + 24'd65, 64), RESULT_WINDOW, "beyond the window of a new gap");
    wait_naks_sent(c, 1000.0, "NAK for the new gap");
    send_expect(frame_at(c, model.conn[c].epsn + 24'd66, 64), RESULT_WINDOW, "second packet beyond the same gap");
    fill_gaps(c);

    // both edges of the window, measured from a settled ePSN
    quiesce();
    frames.delete();
    for (int i = 0; i <= 64; i++)
      frames.push_back(make_only(c, 32));
    send_expect(frames[64], RESULT_OOO_STORED, "last PSN inside the window");
    send_expect(frame_at(c, frame_psn(frames[64]) + 24'd1, 32), RESULT_WINDOW, "first PSN beyond the window");
    fill_gaps(c);
    wait_acked(c, frame_psn(frames[64]), 3000.0, "window edges");

    // nothing to replay on a connection that never answered
    send_expect(frame_at(fresh, model.conn[fresh].epsn - 24'd1, 64), RESULT_DUPLICATE, "duplicate before any response");
    wait_core(800);
    if (check.words_seen[fresh] != 0)
      mismatch("connection that never answered sent a response");

    // the timeout scan replays the last response of a stalled connection
    gap.delete();
    for (int i = 0; i < 2; i++)
      gap.push_back(make_only(stalled, 256));
    send_expect(gap[1], RESULT_OOO_STORED, "packet left waiting");
    wait_naks_sent(stalled, 1000.0, "NAK of the stalled connection");
    quiesce();
    check.timeout_scan = 1'b1;
    replays_before = check.replays_seen[c];
    replays        = check.replays_seen[stalled];
    reg_write(REG_TIMEOUT, 32'd4);
    start_cycle = core_cycle;
    wait_core(6000);
    reg_write(REG_TIMEOUT, 32'd0);
    visits  = (core_cycle - start_cycle) / 512;
    replays = check.replays_seen[stalled] - replays;
    if (longint'(replays) + 2 < longint'(visits) || longint'(replays) > longint'(visits) + 1)
      mismatch($sformatf("%0d timeout replays in about %0d scan visits", replays, visits));
    if (check.replays_seen[c] != replays_before)
      mismatch("timeout replay on a connection with nothing waiting");
    wait_core(300);
    replays = check.replays_seen[stalled];
    wait_core(3000);
    if (check.replays_seen[stalled] != replays)
      mismatch("timeout replays continue with TIMEOUT 0");
    check.timeout_scan = 1'b0;
    send_expect(gap[0], RESULT_IN_ORDER, "late gap filler");

    nak_order_rounds();

    finish_run();
  endtask

  // ==========================================================================
  // errors: drop reasons, their order, access errors, the corrupted RETH
  // ==========================================================================

  function automatic frame_t resealed(frame_t frame);
    frame_t copy = frame;
    roce::seal(copy);
    return copy;
  endfunction

  // Fails the connection with the packet given, checks the NAK, the failed
  // bit and the replay to a later packet, then lets software recover it.
  task automatic access_error(int c, frame_t frame, string what);
    int unsigned replays_before;
    bit [31:0]   failed;
    send_expect(frame, RESULT_IN_ORDER, what);
    wait_naks_sent(c, 2000.0, what);
    reg_read(REG_CONN_FAILED + 16'(4 * (c / 32)), failed);
    if (!failed[c % 32])
      mismatch($sformatf("%s: failed bit of connection %0d not set", what, c));
    replays_before = check.replays_seen[c];
    send_expect(make_only(c, 64), RESULT_FAILED, "packet of a failed connection");
    wait_replays(c, replays_before + 1, 1000.0, "packet of a failed connection");
    quiesce();
    table_write(c, TABLE_CONTEXT1, {1'b0, 27'h0, conn_base(c)[47:12]});
    model.set_message(c, 1'b0, 27'h0);
    clear_failed(c);
    reg_expect(REG_CONN_FAILED + 16'(4 * (c / 32)), 32'h0, 32'h1 << (c % 32));
    fill_gaps(c);
  endtask

  // WRITE ONLY with an empty payload and a DMA length of 0, whose address
  // and rkey need not be valid. Each form must complete behind a packet
  // whose bursts are still out, with no write, no NAK and no failure. With
  // a DMA length of 4096 a wrong rkey fails the connection.
  task automatic zero_length_writes();
    int              c = 15;
    bit [47:0]       base = conn_base(c);
    bit [63:0]       region_end = {16'h0, base} + (64'd4096 << 10);
    string           forms[5] = '{"address 0", "address BASE - 1", "address one past the region's end",
                                  "wrong rkey", "address 0 and rkey 0"};
    longint unsigned bursts_before;
    bit [31:0]       failed;
    packet_t         p;

    region_size[c] = 4'd10;
    configure_conn(c, 24'($urandom));
    foreach (forms[i]) begin
      send_expect(make_only(c, 2048), RESULT_IN_ORDER, "packet ahead of a zero-length write");
      p = packet_for(c, OP_WRITE_ONLY, 0);
      case (i)
        0: p.va = 64'h0;
        1: p.va = {16'h0, base} - 64'd1;
        2: p.va = region_end + 64'd1;
        3: p.rkey = ~p.rkey;
        default: begin
          p.va   = 64'h0;
          p.rkey = 32'h0;
        end
      endcase
      p.dma_length = 32'h0;
      req.next_psn[c]++;
      send_expect(roce::build_frame(p), RESULT_IN_ORDER, {"zero-length write, ", forms[i]});
      wait_acked(c, p.psn, 2000.0, {"zero-length write, ", forms[i]});
    end
    quiesce();

    // nothing written for them, and the connection still serves
    reg_read(REG_CONN_FAILED + 16'(4 * (c / 32)), failed);
    if (failed[c % 32])
      mismatch("zero-length writes left their connection failed");
    bursts_before = u_memory.aw_count;
    foreach (forms[i]) begin
      p = packet_for(c, OP_WRITE_ONLY, 0);
      p.va         = i % 2 == 0 ? 64'h0 : region_end + 64'd64;
      p.rkey       = i < 2 ? 32'h0 : p.rkey;
      p.dma_length = 32'h0;
      req.next_psn[c]++;
      send_expect(roce::build_frame(p), RESULT_IN_ORDER, "zero-length write on an idle port");
    end
    quiesce();
    if (u_memory.aw_count != bursts_before)
      mismatch($sformatf("%0d bursts issued for zero-length writes", u_memory.aw_count - bursts_before));
    send_expect(make_only(c, 512), RESULT_IN_ORDER, "packet after zero-length writes");
    wait_acked(c, req.next_psn[c] - 24'd1, 2000.0, "packet after zero-length writes");

    // An empty ONLY with a nonzero DMA length is no zero-length RDMA WRITE,
    // so its rkey is checked.
    p = packet_for(c, OP_WRITE_ONLY, 0);
    p.va         = 64'h0;
    p.rkey       = ~p.rkey;
    p.dma_length = 32'd4096;
    req.next_psn[c]++;
    access_error(c, roce::build_frame(p), "empty WRITE ONLY with DMA length 4096 and a wrong rkey");
    send_expect(make_only(c, 512), RESULT_IN_ORDER, "packet after an empty WRITE ONLY with a wrong rkey");
    wait_acked(c, req.next_psn[c] - 24'd1, 2000.0, "packet after an empty WRITE ONLY with a wrong rkey");
  endtask

  logic [7:0] vectors[0:32767];

  task automatic test_errors();
    int        c = 12;
    int        l5 = 13;
    frame_t    good;
    frame_t    bad;
    frame_t    held[$];
    packet_t   p;
    bit [47:0] base;
    int        position;
    int        cases;

    start_run(1'b1, 1'b1);
    configure_conn(c, 24'($urandom));
    configure_conn(l5, 24'($urandom));

    // frames of one beat, each followed by a short packet
    good = roce::build_frame(packet_for(c, OP_WRITE_ONLY, 64));
    send_expect(good[0:15], RESULT_HEADER_ERROR, "frame of one word");
    send_expect(make_only(c, 0), RESULT_IN_ORDER, "packet behind a one-beat frame");
    send_expect(good[0:31], RESULT_HEADER_ERROR, "frame of one beat");
    send_expect(make_only(c, 32), RESULT_IN_ORDER, "packet behind a one-beat frame");

    // ICRC, and the masked fields that the ICRC ignores
    good = make_only(c, 512);
    bad  = good;
    bad[200] ^= 8'h10;
    send_expect(bad, RESULT_ICRC, "payload bit flipped");
    bad = good;
    position = bad.size() - 1;
    bad[position] ^= 8'h80;
    send_expect(bad, RESULT_ICRC, "ICRC bit flipped");
    send_expect(good, RESULT_IN_ORDER, "retransmission after ICRC errors");
    good = make_only(c, 300);
    good[15] ^= 8'hFF;
    good[22] ^= 8'h5A;
    good[24] ^= 8'h01;
    good[25] ^= 8'h02;
    good[40]  = 8'h12;
    good[41]  = 8'h34;
    good[46] ^= 8'h80;
    send_expect(good, RESULT_IN_ORDER, "masked fields changed after the ICRC");

    // frame error bit
    good = make_only(c, 700);
    send_expect(good, RESULT_FRAME_ERROR, "frame error bit", 1'b1);
    send_expect(good, RESULT_IN_ORDER, "retransmission after a frame error");

    // unsupported opcodes
    send_expect(roce::build_frame(packet_for(c, OP_SEND_ONLY, 64)), RESULT_OPCODE, "SEND ONLY");
    send_expect(roce::build_frame(packet_for(c, OP_READ_REQUEST, 16)), RESULT_OPCODE, "READ REQUEST");
    send_expect(roce::build_frame(packet_for(c, 8'h11, 4)), RESULT_OPCODE, "ACKNOWLEDGE");

    // header errors, each with a correct ICRC
    good = roce::build_frame(packet_for(c, OP_WRITE_ONLY, 96));
    bad = good; bad[12] = 8'h86; bad[13] = 8'hDD;
    send_expect(resealed(bad), RESULT_HEADER_ERROR, "EtherType");
    bad = good; bad[14] = 8'h46;
    send_expect(resealed(bad), RESULT_HEADER_ERROR, "IPv4 header length");
    bad = good; roce::put16(bad, 16, roce::get16(bad, 16) + 16'd4);
    send_expect(resealed(bad), RESULT_HEADER_ERROR, "IPv4 total length");
    bad = good; bad[23] = 8'd6;
    send_expect(resealed(bad), RESULT_HEADER_ERROR, "IPv4 protocol");
    bad = good; roce::put16(bad, 36, 16'd4792);
    send_expect(resealed(bad), RESULT_HEADER_ERROR, "UDP port");
    bad = good; roce::put16(bad, 38, roce::get16(bad, 38) - 16'd2);
    send_expect(resealed(bad), RESULT_HEADER_ERROR, "UDP length");
    bad = good; bad[43] = bad[43] | 8'h01;
    send_expect(resealed(bad), RESULT_HEADER_ERROR, "transport version");
    send_expect(roce::build_frame(packet_for(c, OP_WRITE_ONLY, 4100)), RESULT_HEADER_ERROR, "payload over 4096 bytes");
    for (int lane = 0; lane < 2; lane++) begin
      if (u_stream.stream.next_lane() != lane)
        send_expect(good[0:15], RESULT_HEADER_ERROR, "frame of one word before a long frame");
      send_expect(roce::build_frame(packet_for(c, OP_WRITE_ONLY, 4400)), RESULT_FRAME_ERROR,
                  "no eop by the 131st beat");
    end
    bad = good;
    bad = bad[0:39];
    send_expect(bad, RESULT_HEADER_ERROR, "frame shorter than its headers");
    p = packet_for(c, OP_WRITE_FIRST, 0);
    bad = roce::build_frame(p);
    bad = bad[0:61];
    roce::put16(bad, 16, 16'd48);
    roce::put16(bad, 38, 16'd28);
    send_expect(resealed(bad), RESULT_HEADER_ERROR, "WRITE FIRST ending inside its RETH");

    // drop order
    bad = good; bad[23] = 8'd6;
    send_expect(bad, RESULT_HEADER_ERROR, "header error with a bad ICRC");
    send_expect(resealed(bad), RESULT_FRAME_ERROR, "header error with the frame error bit", 1'b1);
    bad = roce::build_frame(packet_for(c, OP_SEND_ONLY, 64));
    bad[70] ^= 8'h01;
    send_expect(bad, RESULT_OPCODE, "unsupported opcode with a bad ICRC");
    p = packet_for(100, OP_WRITE_ONLY, 64);
    bad = roce::build_frame(p);
    bad[80] ^= 8'h01;
    send_expect(bad, RESULT_ICRC, "invalid connection with a bad ICRC");

    // invalid connection and QP number mismatch
    send_expect(roce::build_frame(packet_for(100, OP_WRITE_ONLY, 64)), RESULT_CONN, "invalid connection");
    p = packet_for(c, OP_WRITE_ONLY, 64);
    p.dest_qp[20] = ~p.dest_qp[20];
    send_expect(roce::build_frame(p), RESULT_CONN, "QP number mismatch");
    quiesce();

    // access errors fail the connection
    base = conn_base(c);
    p = packet_for(c, OP_WRITE_ONLY, 200);
    p.va = {16'h0, base} + REGION_SIZE - 64'd100;
    req.next_psn[c]++;
    access_error(c, roce::build_frame(p), "payload crossing the region's end");
    p = packet_for(c, OP_WRITE_ONLY, 64);
    p.va = {16'h0, base} - 64'd64;
    req.next_psn[c]++;
    access_error(c, roce::build_frame(p), "payload below the region");
    p = packet_for(c, OP_WRITE_ONLY, 64);
    p.rkey = ~p.rkey;
    req.next_psn[c]++;
    access_error(c, roce::build_frame(p), "wrong rkey");
    access_error(c, make_packet(c, OP_WRITE_MIDDLE, 64), "WRITE MIDDLE with no message open");
    send_expect(make_packet(c, OP_WRITE_FIRST, 256), RESULT_IN_ORDER, "WRITE FIRST");
    access_error(c, make_packet(c, OP_WRITE_ONLY, 64), "WRITE ONLY inside an open message");
    p = packet_for(c, OP_WRITE_ONLY, 256);
    p.va = {16'h0, base} + REGION_SIZE - 64'd256;
    req.next_psn[c]++;
    send_expect(roce::build_frame(p), RESULT_IN_ORDER, "payload ending at the region's end");

    // an out-of-bounds WRITE FIRST with its MIDDLE right behind: neither is
    // written, and software sets the connection up again
    p = packet_for(c, OP_WRITE_FIRST, 4096);
    p.va = {16'h0, base} + REGION_SIZE - 64'd2048;
    good = roce::build_frame(p);
    req.next_psn[c]++;
    p = packet_for(c, OP_WRITE_MIDDLE, 4096);
    bad = roce::build_frame(p);
    req.next_psn[c]++;
    send_expect(good, RESULT_IN_ORDER, "WRITE FIRST crossing the region's end");
    send_expect(bad, RESULT_FAILED, "WRITE MIDDLE behind a failed WRITE FIRST");
    wait_naks_sent(c, 2000.0, "WRITE FIRST crossing the region's end");
    quiesce();
    clear_failed(c);
    configure_conn(c, req.next_psn[c]);

    // A gap filler with a wrong rkey fails the connection, which releases
    // and discards the two packets waiting behind the next gap. Software
    // then retires the connection, and table 0 must show none waiting.
    p = packet_for(c, OP_WRITE_ONLY, 256);
    p.rkey = ~p.rkey;
    good = roce::build_frame(p);
    req.next_psn[c]++;
    held.delete();
    for (int i = 0; i < 3; i++)
      held.push_back(make_only(c, 256));
    send_expect(held[1], RESULT_OOO_STORED, "packet waiting on a connection about to fail");
    send_expect(held[2], RESULT_OOO_STORED, "packet waiting on a connection about to fail");
    wait_naks_sent(c, 2000.0, "NAK for the gap before the wrong rkey");
    send_expect(good, RESULT_IN_ORDER, "gap filler with a wrong rkey");
    wait_naks_sent(c, 2000.0, "gap filler with a wrong rkey");
    quiesce();
    clear_failed(c);
    configure_conn(c, req.next_psn[c]);

    // a RETH address corrupted on the wire writes nowhere
    base = conn_base(l5);
    req.cursor[l5] = {16'h0, base} + 64'h2000;
    good = make_only(l5, 4096);
    bad  = good;
    bad[59] ^= 8'h01;
    send_expect(bad, RESULT_ICRC, "RETH address bit flipped");
    quiesce();
    if (u_memory.image.written_in_range({16'h0, base} + 64'h2000, {16'h0, base} + 64'h3000) != 0 ||
        u_memory.image.written_in_range({16'h0, base} + 64'h12000, {16'h0, base} + 64'h13000) != 0)
      mismatch("a packet that failed its ICRC wrote memory");
    send_expect(good, RESULT_IN_ORDER, "retransmission of the corrupted packet");

    zero_length_writes();

    // known-answer frames from the committed generator
    for (int i = 0; i < 32768; i++)
      vectors[i] = 8'h00;
    $readmemh("tests/cases/icrc_cases.hex", vectors);
    cases = int'({vectors[0], vectors[1]});
    if (cases == 0)
      mismatch("no known-answer frames read");
    else begin
      int kc = int'(vectors[2]);
      configure_conn(kc, {vectors[3], vectors[4], vectors[5]});
      position = 6;
      for (int i = 0; i < cases; i++) begin
        int        length = int'({vectors[position], vectors[position + 1]});
        frame_t    frame;
        bit [31:0] expected;
        position += 2;
        for (int b = 0; b < length; b++)
          frame.push_back(vectors[position + b]);
        position += length;
        expected = {frame[length - 1], frame[length - 2], frame[length - 3], frame[length - 4]};
        if (roce::icrc(frame) != expected)
          mismatch($sformatf("known-answer frame %0d: model ICRC %h, generator %h", i, roce::icrc(frame), expected));
        send_expect(frame, RESULT_IN_ORDER, "known-answer frame");
        req.next_psn[kc]++;
      end
    end

    finish_run();
  endtask

  // ==========================================================================
  // backpressure: staging full, short packets behind a stall, drain rate
  // ==========================================================================

  // Packets with no payload at line rate, AXI always ready and write
  // responses after 10 to 40 cycles. Round robin over conn_count
  // connections from first_conn, as WRITE ONLY (74 bytes, 5 words), or
  // with middle set as WRITE MIDDLE of one open message (58 bytes, 4
  // words). With payload_max set, each MIDDLE carries 1 to payload_max
  // bytes, which keeps it at four words up to 6. The rate is that of the
  // workload over a window of its own, after warm_words of warm-up, so a
  // release queue that grows slowly has time to show.
  task automatic minimum_packets(int first_conn, int conn_count, bit middle, string what,
                                 int payload_max = 0, int warm_words = 1200);
    localparam int WINDOW_WORDS = 2400;
    localparam int TAIL_WORDS   = 200;
    int          phase = 0;
    int          turn = 0;
    int          phase_words = 0;
    int          window_words = 0;
    int          counted_words = 0;
    int          marks = u_stream.stream.mark_times.size();
    int          window_conn[$];
    bit [23:0]   window_psn[$];
    int          window_size[$];
    realtime     window_start;
    realtime     window_end;
    realtime     limit;
    real         gbps;

    if (middle)
      for (int i = 0; i < conn_count; i++)
        send_expect(make_packet(first_conn + i, OP_WRITE_FIRST, 0), RESULT_IN_ORDER, "message start");
    while (phase < 3) begin
      int      c = first_conn + turn % conn_count;
      int      payload = (middle && payload_max > 0) ? $urandom_range(payload_max, 1) : 0;
      frame_t  frame = make_packet(c, middle ? OP_WRITE_MIDDLE : OP_WRITE_ONLY, payload);
      int      words = (frame.size() + 15) / 16;
      bit      mark = 1'b0;
      turn++;
      if (phase == 0 && phase_words >= warm_words && u_stream.stream.next_lane() == 0) begin
        phase       = 1;
        phase_words = 0;
        mark        = 1'b1;
      end else if (phase == 1 && phase_words >= WINDOW_WORDS && u_stream.stream.next_lane() == 0) begin
        phase       = 2;
        phase_words = 0;
        mark        = 1'b1;
      end else if (phase == 2 && phase_words >= TAIL_WORDS) begin
        phase = 3;
      end
      pace();
      if (send(frame, 1'b0, mark) != RESULT_IN_ORDER)
        mismatch({what, ": packet not in order in the model"});
      phase_words += words;
      if (phase == 1) begin
        window_conn.push_back(c);
        window_psn.push_back(frame_psn(frame));
        window_size.push_back(words);
        window_words += words;
      end
    end
    if (middle)
      for (int i = 0; i < conn_count; i++)
        send_expect(make_packet(first_conn + i, OP_WRITE_LAST, 0), RESULT_IN_ORDER, "message end");
    wait_stream_empty();

    if (u_stream.stream.mark_times.size() != marks + 2) begin
      mismatch({what, ": window marks not seen"});
    end else begin
      window_start = u_stream.stream.mark_times[marks];
      window_end   = u_stream.stream.mark_times[marks + 1];
      while ($realtime < window_end + 2000.0)
        @(posedge core_clk);
      foreach (window_conn[i]) begin
        int unsigned key = requester::packet_key(window_conn[i], window_psn[i]);
        if (check.acked_time.exists(key) && check.acked_time[key] <= window_end + 2000.0)
          counted_words += window_size[i];
      end
      gbps = 128.0 * real'(counted_words) / (window_end - window_start);
      $display("zlarin_tb: %s: window %0.1f ns, %0d of %0d words completed, %0.2f Gb/s", what,
               window_end - window_start, counted_words, window_words, gbps);
      if (gbps < 199.995)
        mismatch($sformatf("%s: %0.2f Gb/s, below 200", what, gbps));
    end
    limit = $realtime + 2000.0;
    for (int i = 0; i < conn_count; i++) begin
      int c = first_conn + i;
      while (!check.acked(c, req.next_psn[c] - 24'd1) && $realtime < limit)
        @(posedge core_clk);
      if (!check.acked(c, req.next_psn[c] - 24'd1))
        mismatch($sformatf("%s: no ACK of connection %0d PSN %h within 2 us of the last packet", what, c,
                           req.next_psn[c] - 24'd1));
    end
  endtask

  // H chunks held by packets queued behind a stalled port, then 20
  // back-to-back packets of 58 bytes for an invalid connection, each of
  // which frees its chunk at its end. Packet k sees at least 256 - H - k
  // chunks free beyond what the packets before it hold, so every packet
  // with k <= 223 - H must be admitted.
  task automatic held_chunks(int first_conn, int conn_count, int held);
    localparam int SHORT = 20;
    int        must = 224 - held < SHORT ? 224 - held : SHORT;
    int        refused;
    int        turn = 0;
    bit [31:0] drops_before;
    bit [31:0] drops_after;
    packet_t   p = roce::default_packet();

    reg_read(REG_COUNTERS + 16'(4 * CNT_STAGING_DROPS), drops_before);
    u_memory.stall_until = u_memory.cycle + 64'd1000000;
    for (int left = held; left > 0; turn++) begin
      int chunks = left >= 33 ? 33 : left;
      send_expect(make_only(first_conn + turn % conn_count, chunks == 33 ? 4096 : 128 * chunks - 138),
                  RESULT_IN_ORDER, "packet queued behind a stalled port");
      left -= chunks;
    end
    clear_stream();

    p.opcode  = OP_WRITE_MIDDLE;
    p.dest_qp = {17'h1CAFE, 7'(INVALID_CONN)};
    for (int i = 0; i < SHORT; i++) begin
      p.psn = 24'(i);
      send_expect(roce::build_frame(p), RESULT_CONN, "short packet with chunks held");
    end
    clear_stream();
    reg_read(REG_COUNTERS + 16'(4 * CNT_STAGING_DROPS), drops_after);
    refused = int'(drops_after - drops_before);
    $display("zlarin_tb: %0d chunks held: %0d of %0d short packets refused", held, refused, SHORT);
    if (refused > SHORT - must)
      mismatch($sformatf("%0d chunks held: %0d of %0d short packets refused, at most %0d may be",
                         held, refused, SHORT, SHORT - must));
    model.count[CNT_CONN_DROPS]    -= refused;
    model.count[CNT_STAGING_DROPS] += refused;

    u_memory.stall_until = 0;
    for (int i = 0; i < conn_count; i++)
      wait_acked(first_conn + i, req.next_psn[first_conn + i] - 24'd1, 3000.0,
                 $sformatf("packets queued with %0d chunks held", held));
    quiesce();
  endtask

  task automatic test_backpressure();
    localparam int FIRST = 24;
    localparam int CONNS = 4;
    localparam int ROUND_ROBIN = 40;
    localparam int ROUND_ROBIN_CONNS = 64;
    localparam bit [7:0] MESSAGE[4] = '{OP_WRITE_FIRST, OP_WRITE_MIDDLE, OP_WRITE_MIDDLE, OP_WRITE_LAST};
    packet_t   bad;
    int        held_sizes[3] = '{190, 205, 223};
    bit        round_robin_ready;
    bit [31:0] drops_before[COUNTERS];
    int        arrival_conn[$];
    frame_t    arrival_frame[$];
    int        completed[CONNS];
    bit [23:0] start_psn[CONNS];
    int        admitted = 0;
    longint unsigned w_start;
    real       rate;

    start_run();
    for (int i = 0; i < CONNS; i++)
      configure_conn(FIRST + i, 24'($urandom));
    round_robin_ready = 1'b0;
    fork
      begin
        for (int i = 0; i < ROUND_ROBIN_CONNS; i++)
          configure_conn(ROUND_ROBIN + i, 24'($urandom));
        round_robin_ready = 1'b1;
      end
    join_none

    // 12 packets of 4 KB against a stalled port; admission is decided
    // inside the block, so the responses tell which were admitted
    u_memory.stall_until = u_memory.cycle + 64'd1000000;
    for (int i = 0; i < CONNS; i++) begin
      check.probe[FIRST + i] = 1'b1;
      start_psn[i]     = req.next_psn[FIRST + i];
    end
    for (int round = 0; round < 3; round++)
      for (int i = 0; i < CONNS; i++) begin
        frame_t frame = make_only(FIRST + i, 4096);
        pace();
        u_stream.stream.push_frame(frame, 1'b0, 1'b0);
        arrival_conn.push_back(FIRST + i);
        arrival_frame.push_back(frame);
      end
    wait_stream_empty();
    wait_core(500);
    u_memory.b_hold      = 1'b1;
    u_memory.stall_until = 0;
    wait_core(400);
    u_memory.b_hold = 1'b0;
    quiesce();
    $display("zlarin_tb: up to %0d bursts waited for a response", u_memory.max_outstanding);

    for (int i = 0; i < CONNS; i++) begin
      int c = FIRST + i;
      completed[i] = 0;
      if (check.probe_acks[c].size() > 0)
        completed[i] = int'(check.probe_acks[c][check.probe_acks[c].size() - 1] - start_psn[i]) + 1;
      admitted += completed[i];
    end
    if (admitted != 7)
      mismatch($sformatf("%0d of 12 packets admitted to a staging buffer for 7", admitted));
    foreach (arrival_frame[i]) begin
      int c     = arrival_conn[i];
      int index = int'(frame_psn(arrival_frame[i]) - start_psn[c - FIRST]);
      if (index < completed[c - FIRST]) begin
        if (i >= admitted)
          mismatch("a packet was admitted after an earlier one was refused");
        void'(model.receive(arrival_frame[i], 1'b0));
      end else begin
        if (i < admitted)
          mismatch("a packet was refused before the staging buffer was full");
        model.staging_drop();
      end
    end
    for (int i = 0; i < CONNS; i++) begin
      int c = FIRST + i;
      check.probe[c] = 1'b0;
      while (check.probe_acks[c].size() > 0)
        check.check_ack(c, check.probe_acks[c].pop_front());
      fill_gaps(c);
    end
    quiesce();

    // 16-byte packets queued behind a 100-cycle stall that hits a 4 KB release
    u_memory.stall_after_aw = 100;
    void'(send(make_only(FIRST, 4096)));
    for (int i = 0; i < 40; i++) begin
      pace();
      void'(send(make_only(FIRST + i % CONNS, 16)));
    end
    quiesce();

    // 16-byte packets behind an address stall while W stays ready, so that
    // addresses are decided while the AW register is held
    u_memory.aw_stall_after = 100;
    for (int i = 0; i < 24; i++) begin
      pace();
      void'(send(make_only(FIRST + i % CONNS, 16)));
    end
    quiesce();

    // Messages on three connections in turn, queued behind a 100-cycle
    // stall, with no payload but in the LAST. Released, they reach the
    // commit checks back to back, so a packet's context read can miss the
    // update of its own connection's packet three ahead.
    u_memory.stall_after_aw = 100;
    void'(send(make_only(FIRST, 4096)));
    for (int round = 0; round < 3; round++)
      foreach (MESSAGE[k])
        for (int i = 1; i < CONNS; i++) begin
          pace();
          send_expect(make_packet(FIRST + i, MESSAGE[k], MESSAGE[k] == OP_WRITE_LAST ? 16 * $urandom_range(4, 1) : 0),
                      RESULT_IN_ORDER, "message packet behind a stall");
        end
    quiesce();

    // A wrong rkey with packets of its connection right behind it, queued
    // behind a stall: none of them is written, and each packet behind is a
    // failed drop. Software then sets the connection up again after the
    // last PSN sent, since the drops may or may not have moved its ePSN.
    u_memory.stall_after_aw = 100;
    void'(send(make_only(FIRST, 4096)));
    bad = packet_for(FIRST + 1, OP_WRITE_ONLY, 64);
    bad.rkey = ~bad.rkey;
    req.next_psn[FIRST + 1]++;
    send_expect(roce::build_frame(bad), RESULT_IN_ORDER, "wrong rkey behind a stall");
    for (int k = 0; k < 4; k++) begin
      send_expect(make_only(FIRST + 1, 16 * $urandom_range(4, 1)), RESULT_FAILED,
                  "packet right behind a wrong rkey");
      void'(send(make_only(FIRST + 2 + k % 2, 16)));
    end
    wait_naks_sent(FIRST + 1, 2000.0, "wrong rkey behind a stall");
    quiesce();
    clear_failed(FIRST + 1);
    configure_conn(FIRST + 1, req.next_psn[FIRST + 1]);

    // staging reservations with chunks held behind a stalled port
    foreach (held_sizes[i])
      held_chunks(FIRST, CONNS, held_sizes[i]);

    // packets with no payload at line rate, with no drop counter moving
    wait (round_robin_ready);
    foreach (drops_before[i])
      if (is_drop_counter(i))
        reg_read(REG_COUNTERS + 16'(4 * i), drops_before[i]);
    u_memory.b_latency        = 10;
    u_memory.b_latency_spread = 30;
    minimum_packets(ROUND_ROBIN, ROUND_ROBIN_CONNS, 1'b0,
                    $sformatf("WRITE ONLY with no payload over %0d connections", ROUND_ROBIN_CONNS));
    minimum_packets(FIRST, 1, 1'b0, "WRITE ONLY with no payload on one connection");
    minimum_packets(FIRST + 1, 1, 1'b1, "WRITE MIDDLE with no payload on one connection");
    minimum_packets(ROUND_ROBIN, ROUND_ROBIN_CONNS, 1'b1,
                    $sformatf("WRITE MIDDLE of 1 to 6 bytes over %0d connections", ROUND_ROBIN_CONNS),
                    6, 24000);
    minimum_packets(FIRST + 2, 1, 1'b1, "WRITE MIDDLE of 1 to 6 bytes on one connection", 6, 6000);
    u_memory.b_latency        = 20;
    u_memory.b_latency_spread = 0;
    quiesce();
    foreach (drops_before[i])
      if (is_drop_counter(i)) begin
        bit [31:0] value;
        reg_read(REG_COUNTERS + 16'(4 * i), value);
        if (value != drops_before[i])
          mismatch($sformatf("%s rose by %0d during packets with no payload at line rate", counter_name(i),
                             value - drops_before[i]));
      end

    // a backlog drains at one beat a cycle while packets keep arriving
    u_memory.stall_until = u_memory.cycle + 64'd1000;
    producing = 1'b1;
    fork
      produce(FIRST, CONNS, 4096);
    join_none
    while (u_memory.cycle < u_memory.stall_until)
      @(posedge core_clk);
    w_start = u_memory.w_count;
    wait_core(1500);
    producing = 1'b0;
    rate = real'(u_memory.w_count - w_start) / 1500.0;
    $display("zlarin_tb: %0.3f W beats a cycle while the backlog drains", rate);
    if (rate < 0.90)
      mismatch($sformatf("backlog drains at %0.3f beats a cycle", rate));

    finish_run();
  endtask

  // ==========================================================================
  // lanes: word loss, pair-tag resynchronization, lane resets
  // ==========================================================================

  // Index inside a frame, near offset, whose stream word lands on lane
  function automatic int word_on_lane(int offset, int lane);
    return ((u_stream.stream.next_word + longint'(offset)) % 2 == longint'(lane)) ? offset : offset + 1;
  endfunction

  // A burst of runts at line rate. The counters it moves are read before
  // and after, and the model takes their changes once they are consistent.
  // +runt_fault=slow spaces the runts and +runt_fault=stray adds a packet
  // that the model does not know, and each must fail the run.
  task automatic overflow_runts();
    localparam int RUNTS = 120;
    int        moved[5] = '{CNT_RX_PACKETS, CNT_HEADER_ERRORS, CNT_LANE0_OVERFLOWS,
                            CNT_LANE1_OVERFLOWS, CNT_LANE_RESYNCS};
    bit [31:0] count_before[5];
    bit [31:0] count_after[5];
    bit [31:0] change[5];
    frame_t    runt;
    string     fault;
    packet_t   stray;

    if (!$value$plusargs("runt_fault=%s", fault))
      fault = "";
    foreach (moved[i])
      reg_read(REG_COUNTERS + 16'(4 * moved[i]), count_before[i]);
    for (int i = 0; i < RUNTS; i++) begin
      runt.delete();
      repeat (16 * (1 + $urandom_range(1)))
        runt.push_back(8'($urandom));
      u_stream.stream.push_frame(runt, 1'b0, 1'b0);
      if (fault == "slow")
        u_stream.stream.push_idle(2);
    end
    if (fault == "stray") begin
      stray         = roce::default_packet();
      stray.dest_qp = {17'h1CAFE, 7'(INVALID_CONN)};
      u_stream.stream.push_idle(20);
      u_stream.stream.push_frame(roce::build_frame(stray), 1'b0, 1'b0);
    end
    clear_stream();
    foreach (moved[i]) begin
      reg_read(REG_COUNTERS + 16'(4 * moved[i]), count_after[i]);
      change[i] = count_after[i] - count_before[i];
    end

    $display("zlarin_tb: %0d runts, %0d seen, %0d and %0d words lost, %0d resyncs", RUNTS, change[0],
             change[2], change[3], change[4]);
    if (change[0] != change[1] || change[0] > RUNTS)
      mismatch($sformatf("%0d runts seen and %0d header errors of %0d sent", change[0], change[1], RUNTS));
    if (change[0] == RUNTS || change[2] == 0 || change[3] == 0 || change[4] == 0)
      mismatch("runts at line rate left a lane without an overflow, or no resync");
    foreach (moved[i])
      model.count[moved[i]] += change[i];
  endtask

  // A flood of runts at line rate that overflows the lane FIFOs, an idle
  // gap and three packets of connection c. The gap is long enough for both
  // FIFOs to empty, so the restart behind it is a restart after a gap and
  // all three packets must be acknowledged within 2 us of the last word.
  // With pause_from_end set, the lane that leads pauses for two cycles from
  // that many words before the end of the flood, so that the other lane is
  // fuller as the flood ends. The skew stays inside its range.
  int gap_cases;
  int gap_losses;

  // Lost packets sent again outside the model, which RX_PACKETS counts
  int resent_frames;

  task automatic flood_gap(int c, int runts, int longest, int idle_cycles, int pause_from_end, real skew_ns);
    packet_t         p = roce::default_packet();
    frame_t          header;
    frame_t          runt;
    int              leader = skew_ns > 0.8 ? 0 : 1;
    longint unsigned pause_index;
    bit [23:0]       first_psn;
    bit [23:0]       last_psn;
    realtime         limit;
    string           what = $sformatf("%0d runts of 1 to %0d words and %0d idle cycles at skew %0.3f ns", runts,
                                      longest, idle_cycles, skew_ns);
    string           missing = "";

    // runts shorter than the headers
    p.dest_qp      = {17'h1CAFE, 7'(INVALID_CONN)};
    p.payload_seed = $urandom;
    header = roce::build_frame(p);
    for (int i = 0; i < runts; i++) begin
      runt = header[0 : 16 * $urandom_range(longest, 1) - 1];
      u_stream.stream.push_frame(runt, 1'b0, 1'b0);
    end
    pause_index = u_stream.stream.next_word - longint'(pause_from_end);
    u_stream.stream.push_idle(idle_cycles);

    first_psn = req.next_psn[c];
    for (int i = 0; i < 3; i++)
      send_expect(make_only(c, 4 * $urandom_range(64, 1)), RESULT_IN_ORDER, {"packet behind ", what});
    last_psn = req.next_psn[c] - 24'd1;

    if (pause_from_end > 0) begin
      what = $sformatf("%s, lane %0d paused %0d words before the end", what, leader, pause_from_end);
      while (!u_stream.stream.slot_time.exists(pause_index))
        @(posedge rx_fclk0);
      u_stream.stream.delay_cycles[leader] += 2;
    end

    wait_stream_empty();
    limit = $realtime + 2000.0;
    while (!check.acked(c, last_psn) && $realtime < limit)
      @(posedge core_clk);
    for (bit [23:0] psn = first_psn; psn != last_psn + 24'd1; psn++)
      if (!check.acked(c, psn)) begin
        mismatch($sformatf("%s, packet %0d behind them: no ACK of connection %0d PSN %h within 2000 ns", what,
                           psn - first_psn + 1, c, psn));
        missing = $sformatf("%s %0d", missing, psn - first_psn + 1);
        resent_frames++;
      end
    if (pause_from_end > 0)
      set_lane_skew(skew_ns);
    gap_cases++;
    if (missing != "") begin
      gap_losses++;
      $display("zlarin_tb: %s: packets%s not acknowledged", what, missing);
    end
    resend_lost(c, first_psn, last_psn);
  endtask

  // Floods of 20 to 160 runts with 40 to 80 idle cycles behind them, at
  // each skew. Runts of one to three words alternate with runts of one or
  // two, and every other flood pauses the leading lane. The runts are not
  // in the model, so the counters that they move are read around each
  // skew. Every runt seen must be a header error or a frame error, and a
  // skew whose floods lost words must count from one resync up to one per
  // word lost.
  localparam int FLOOD_COUNTERS[7] = '{CNT_RX_PACKETS, CNT_HEADER_ERRORS, CNT_FRAME_ERRORS, CNT_LANE0_OVERFLOWS,
                                       CNT_LANE1_OVERFLOWS, CNT_LANE_RESYNCS, CNT_CONN_DROPS};

  task automatic flood_gaps(real skews[], int floods, int c);
    gap_cases  = 0;
    gap_losses = 0;
    foreach (skews[i]) begin
      bit [31:0]   count_before[7];
      bit [31:0]   count_after[7];
      int unsigned model_start[7];
      longint      change[7];
      longint      seen;
      longint      words_lost;
      int          sent = 0;
      int          resent_start = resent_frames;
      string       what = $sformatf("floods of runts at skew %0.3f ns", skews[i]);

      set_lane_skew(skews[i]);
      foreach (FLOOD_COUNTERS[k]) begin
        reg_read(REG_COUNTERS + 16'(4 * FLOOD_COUNTERS[k]), count_before[k]);
        model_start[k] = model.count[FLOOD_COUNTERS[k]];
      end
      for (int flood = 0; flood < floods; flood++) begin
        int runts = $urandom_range(160, 20);
        flood_gap(c, runts, flood % 4 < 2 ? 2 : 3, $urandom_range(80, 40), flood % 2 == 1 ? flood / 2 % 4 + 1 : 0,
                  skews[i]);
        sent += runts;
      end
      clear_stream();
      foreach (FLOOD_COUNTERS[k]) begin
        reg_read(REG_COUNTERS + 16'(4 * FLOOD_COUNTERS[k]), count_after[k]);
        change[k] = longint'(count_after[k] - count_before[k]) - longint'(model.count[FLOOD_COUNTERS[k]] - model_start[k]);
      end

      seen       = change[0] - (resent_frames - resent_start);
      words_lost = change[3] + change[4];
      $display("zlarin_tb: %s: %0d runts, %0d seen, %0d and %0d words lost, %0d resyncs", what, sent, seen,
               change[3], change[4], change[5]);
      if (seen != change[1] + change[2] || seen > sent || seen < 0)
        mismatch($sformatf("%s: %0d of %0d runts seen, with %0d header errors and %0d frame errors", what, seen,
                           sent, change[1], change[2]));
      if (change[6] != 0)
        mismatch($sformatf("%s: CONN_DROPS off the model's by %0d", what, change[6]));
      if (words_lost == 0)
        mismatch($sformatf("%s: no word lost on a full FIFO", what));
      if (change[5] < 1 || change[5] > words_lost)
        mismatch($sformatf("%s: %0d resyncs for %0d words lost", what, change[5], words_lost));
      foreach (FLOOD_COUNTERS[k])
        model.count[FLOOD_COUNTERS[k]] += int'(change[k]);
    end
    $display("zlarin_tb: packets lost behind %0d of %0d floods with a gap", gap_losses, gap_cases);
  endtask

  // Words lost on the full FIFO of one lane, with no gap before the next
  // packet. A few one-word runts fill both FIFOs, and packet S of 2 KB for
  // a connection that is not valid follows at line rate. The lane that
  // leads pauses for three cycles from S's word pause_word on, which moves
  // the skew from one end of the range to the other, so the other lane can
  // lose words of S while the core waits. The FIFOs have emptied long
  // before S ends, and reception resumes at the next sop, so the two
  // packets of connection c right behind S must be acknowledged within
  // 2 us of the last word.
  int one_lane_cases[2];

  task automatic one_lane_loss(int c, int runts, int pause_word, real skew_ns, ref int lost_words[2]);
    packet_t         p = roce::default_packet();
    frame_t          header;
    longint unsigned pause_index;
    int              leader = skew_ns > 0.0 ? 0 : 1;
    bit [31:0]       overflow_before[2];
    bit [23:0]       first_psn;
    bit [23:0]       last_psn;
    realtime         limit;
    string           what = $sformatf("%0d runts, lane %0d paused at word %0d of a 2 KB packet, skew %0.2f ns",
                                      runts, leader, pause_word, skew_ns);
    string           missing = "";
    int              lost[2];

    foreach (overflow_before[k])
      reg_read(REG_COUNTERS + 16'(4 * (CNT_LANE0_OVERFLOWS + k)), overflow_before[k]);
    p.dest_qp        = {17'h1CAFE, 7'(INVALID_CONN)};
    p.payload_length = 2048;
    p.payload_seed   = $urandom;
    header = roce::build_frame(p);
    for (int i = 0; i < runts; i++)
      u_stream.stream.push_frame(header[0:15], 1'b0, 1'b0);
    pause_index = u_stream.stream.next_word + longint'(pause_word);
    u_stream.stream.push_frame(header, 1'b0, 1'b0);
    first_psn = req.next_psn[c];
    send_expect(make_only(c, 16 * $urandom_range(40, 1)), RESULT_IN_ORDER, {"packet behind ", what});
    send_expect(make_only(c, 16 * $urandom_range(40, 1)), RESULT_IN_ORDER, {"packet behind ", what});
    last_psn = req.next_psn[c] - 24'd1;

    // pause of the leading lane, once the MAC has sent the chosen word
    while (!u_stream.stream.slot_time.exists(pause_index))
      @(posedge rx_fclk0);
    u_stream.stream.delay_cycles[leader] += 3;

    wait_stream_empty();
    limit = $realtime + 2000.0;
    while (!check.acked(c, last_psn) && $realtime < limit)
      @(posedge core_clk);
    for (bit [23:0] psn = first_psn; psn != last_psn + 24'd1; psn++)
      if (!check.acked(c, psn)) begin
        mismatch($sformatf("%s, packet %0d behind it: no ACK of connection %0d PSN %h within 2000 ns", what,
                           psn - first_psn + 1, c, psn));
        missing = $sformatf("%s %0d", missing, psn - first_psn + 1);
        resent_frames++;
      end

    clear_stream();
    foreach (lost[k]) begin
      bit [31:0] value;
      reg_read(REG_COUNTERS + 16'(4 * (CNT_LANE0_OVERFLOWS + k)), value);
      lost[k] = int'(value - overflow_before[k]);
      lost_words[k] += lost[k];
    end
    if ((lost[0] == 0) != (lost[1] == 0))
      one_lane_cases[lost[0] > 0 ? 0 : 1]++;
    if (missing != "")
      $display("zlarin_tb: %s: %0d and %0d words lost, packets%s not acknowledged", what, lost[0], lost[1],
               missing);
    resend_lost(c, first_psn, last_psn);
    set_lane_skew(skew_ns);
  endtask

  // Losses on one lane at -1.28 and +2.56 ns, with the pause swept over
  // six words so that the first word lost takes both pair tags. The runts
  // and S are not in the model, so the counters that they move are read
  // around each skew. Every one seen must be dropped as a header error,
  // frame error or connection drop, and the resyncs must number from one
  // per case that lost words up to one per word lost.
  localparam int LOSS_COUNTERS[5] = '{CNT_RX_PACKETS, CNT_HEADER_ERRORS, CNT_FRAME_ERRORS, CNT_CONN_DROPS,
                                      CNT_LANE_RESYNCS};

  task automatic one_lane_losses(int c);
    real skews[2] = '{-1.28, 2.56};

    one_lane_cases = '{0, 0};
    foreach (skews[i]) begin
      bit [31:0]   count_before[5];
      int unsigned model_start[5];
      longint      change[5];
      longint      seen;
      int          lost_words[2] = '{0, 0};
      int          frames = 0;
      int          cases_lost = 0;
      int          resent_start = resent_frames;
      string       what = $sformatf("losses on one lane at skew %0.2f ns", skews[i]);

      set_lane_skew(skews[i]);
      foreach (LOSS_COUNTERS[k]) begin
        reg_read(REG_COUNTERS + 16'(4 * LOSS_COUNTERS[k]), count_before[k]);
        model_start[k] = model.count[LOSS_COUNTERS[k]];
      end
      for (int runts = 4; runts <= 6; runts++)
        for (int pause_word = 18; pause_word <= 23; pause_word++) begin
          int before_case = lost_words[0] + lost_words[1];
          one_lane_loss(c, runts, pause_word, skews[i], lost_words);
          frames += runts + 1;
          if (lost_words[0] + lost_words[1] > before_case)
            cases_lost++;
        end
      foreach (LOSS_COUNTERS[k]) begin
        bit [31:0] value;
        reg_read(REG_COUNTERS + 16'(4 * LOSS_COUNTERS[k]), value);
        change[k] = longint'(value - count_before[k]) - longint'(model.count[LOSS_COUNTERS[k]] - model_start[k]);
      end
      seen = change[0] - (resent_frames - resent_start);
      $display("zlarin_tb: %s: %0d of %0d frames seen, %0d and %0d words lost in %0d cases, %0d resyncs", what,
               seen, frames, lost_words[0], lost_words[1], cases_lost, change[4]);
      if (seen != change[1] + change[2] + change[3] || seen > frames || seen < 0)
        mismatch($sformatf("%s: %0d frames seen, %0d header errors, %0d frame errors, %0d connection drops", what,
                           seen, change[1], change[2], change[3]));
      if (change[4] < cases_lost || change[4] > lost_words[0] + lost_words[1])
        mismatch($sformatf("%s: %0d resyncs for %0d words lost in %0d cases", what, change[4],
                           lost_words[0] + lost_words[1], cases_lost));
      foreach (LOSS_COUNTERS[k])
        model.count[LOSS_COUNTERS[k]] += int'(change[k]);
      model.count[CNT_LANE0_OVERFLOWS] += lost_words[0];
      model.count[CNT_LANE1_OVERFLOWS] += lost_words[1];
    end
    $display("zlarin_tb: words lost on lane 0 alone in %0d cases, on lane 1 alone in %0d", one_lane_cases[0],
             one_lane_cases[1]);
    if (one_lane_cases[0] + one_lane_cases[1] == 0)
      mismatch("no case lost words on one lane alone");
  endtask

  // Floods with an idle gap behind them, at skews where a lane can hold a
  // stale word through the gap. +lanes_gaps runs them alone, +gap_ns=X at
  // one skew and +gap_floods=N with N floods at each skew.
  task automatic lanes_gaps();
    real skews[] = '{2.5, -0.47, 1.7};
    real only;
    int  floods = 24;

    if ($value$plusargs("gap_ns=%f", only))
      skews = '{only};
    void'($value$plusargs("gap_floods=%d", floods));
    configure_conn(20, 24'($urandom));
    flood_gaps(skews, floods, 20);
  endtask

  // Two neighbouring words lost in a running stream. Words lost from lane 0
  // are a whole pair and put the second tag fault on lane 1, and words
  // lost from lane 1 put it on lane 0. Where that lane is late, its word
  // reaches the head some core cycles after the first fault. The loss is
  // still one resync, and the next packet and the retransmission arrive.
  task automatic neighbour_loss(int c, int other, int first_lane, real skew_ns);
    frame_t          frame = make_only(c, 2048);
    int              first = word_on_lane(40, first_lane);
    longint unsigned middle = u_stream.stream.next_word + 80;
    bit [31:0]       resyncs_before;
    bit [31:0]       resyncs_after;
    string           what = $sformatf("two words lost from lane %0d at skew %0.2f ns", first_lane, skew_ns);

    reg_read(REG_COUNTERS + 16'(4 * CNT_LANE_RESYNCS), resyncs_before);
    u_stream.stream.push_frame(frame, 1'b0, 1'b0, first, 2);
    void'(model.receive(frame, 1'b1));
    model.count[CNT_LANE_RESYNCS]++;
    send_expect(make_only(other, 16 * $urandom_range(64, 1)), RESULT_IN_ORDER, {"packet after ", what});
    send_expect(frame, RESULT_IN_ORDER, {"retransmission after ", what});
    clear_stream();
    skew_seen(middle, skew_ns, what);

    reg_read(REG_COUNTERS + 16'(4 * CNT_LANE_RESYNCS), resyncs_after);
    if (resyncs_after - resyncs_before != 32'd1)
      mismatch($sformatf("%s counted as %0d resyncs", what, resyncs_after - resyncs_before));
  endtask

  // Lane 1 late at the positive skews, lane 0 at the negative ones
  task automatic neighbour_losses(int c, int other);
    real skews[6] = '{1.1, 1.28, 2.4, 2.56, -1.1, -1.28};

    foreach (skews[i]) begin
      set_lane_skew(skews[i]);
      neighbour_loss(c, other, 0, skews[i]);
      neighbour_loss(c, other, 1, skews[i]);
    end
    wait_acked(c, req.next_psn[c] - 24'd1, 3000.0, "packets after the neighbouring losses");
  endtask

  task automatic test_lanes();
    int        c = 17;
    int        other = 18;
    int        first;
    int        words;
    frame_t    frame;
    frame_t    cut;
    bit [31:0] resyncs_before;
    bit [31:0] resyncs_after;

    start_run();
    if ($test$plusargs("lanes_gaps")) begin
      lanes_gaps();
      finish_run();
      return;
    end
    if ($test$plusargs("lanes_one")) begin
      configure_conn(21, 24'($urandom));
      one_lane_losses(21);
      finish_run();
      return;
    end
    configure_conn(c, 24'($urandom));
    configure_conn(other, 24'($urandom));
    if ($test$plusargs("lanes_neighbours")) begin
      neighbour_losses(c, other);
      finish_run();
      return;
    end

    // One word lost on lane 0, one on lane 1, then a whole pair. The slip
    // ends the packet with an error, and the assembler restarts at the
    // probe that follows.
    for (int loss = 0; loss < 3; loss++) begin
      frame = make_only(c, 4096);
      first = word_on_lane(100, loss == 1 ? 1 : 0);
      u_stream.stream.push_frame(frame, 1'b0, 1'b0, first, loss == 2 ? 2 : 1);
      void'(model.receive(frame, 1'b1));
      model.count[CNT_LANE_RESYNCS]++;
      restart_probe();
      send_expect(make_only(other, 1024), RESULT_IN_ORDER, "packet after a lost word");
      send_expect(frame, RESULT_IN_ORDER, "retransmission after a lost word");
    end

    // two whole pairs lost keep the tags in step, so the frame arrives short
    frame = make_only(c, 4096);
    first = word_on_lane(100, 0);
    u_stream.stream.push_frame(frame, 1'b0, 1'b0, first, 4);
    cut = frame;
    for (int i = 0; i < 64; i++)
      cut.delete(16 * first);
    if (model.receive(cut, 1'b0) != RESULT_HEADER_ERROR)
      mismatch("short frame not a header error in the model");
    send_expect(frame, RESULT_IN_ORDER, "retransmission after two lost pairs");
    quiesce();

    // Two neighbouring words of different pairs lost just before a packet's
    // last word, which ends it on lane 1, then a gap. The loss is one slip
    // however long the gap holds the second tag fault back, and the next
    // packet is received.
    reg_read(REG_COUNTERS + 16'(4 * CNT_LANE_RESYNCS), resyncs_before);
    frame = make_only(c, u_stream.stream.next_word % 2 == 0 ? 272 : 256);
    words = (frame.size() + 15) / 16;
    if ((u_stream.stream.next_word + longint'(words)) % 2 != 0)
      mismatch("packet before the gap does not end on lane 1");
    u_stream.stream.push_frame(frame, 1'b0, 1'b0, words - 3, 2);
    void'(model.receive(frame, 1'b1));
    model.count[CNT_LANE_RESYNCS]++;
    u_stream.stream.push_idle(12);
    send_expect(make_only(other, 512), RESULT_IN_ORDER, "packet after two words lost before a gap");
    send_expect(frame, RESULT_IN_ORDER, "retransmission after two words lost before a gap");
    quiesce();
    reg_read(REG_COUNTERS + 16'(4 * CNT_LANE_RESYNCS), resyncs_after);
    if (resyncs_after - resyncs_before != 32'd1)
      mismatch($sformatf("two neighbouring lost words counted as %0d resyncs", resyncs_after - resyncs_before));

    // Framing faults with correct tags: a sop inside an open packet, a sop
    // behind a lone sop word, and a word with no sop after an eop. Each is
    // one slip, and the packet that meets it is lost in the drain.
    frame = make_only(c, 1024);
    u_stream.stream.push_part(frame, 24, 1'b1);
    void'(model.receive(frame, 1'b1));
    model.count[CNT_LANE_RESYNCS]++;
    push_probe(1024, PROBE_CUT);
    restart_probe();
    send_expect(frame, RESULT_IN_ORDER, "retransmission after a sop inside the packet");

    // the lone sop opens a pair, so that the next sop arrives beside it
    if (u_stream.stream.next_lane() != 0)
      send_expect(frame[0:15], RESULT_HEADER_ERROR, "frame of one word before a lone sop");
    frame = make_only(c, 1024);
    u_stream.stream.push_part(frame, 1, 1'b1);
    count_slack[CNT_RX_PACKETS]++;
    count_slack[CNT_FRAME_ERRORS]++;
    model.count[CNT_LANE_RESYNCS]++;
    push_probe(1024, PROBE_CUT);
    restart_probe();
    send_expect(frame, RESULT_IN_ORDER, "retransmission after a lone sop word");

    cut.delete();
    for (int i = 0; i < 16; i++)
      cut.push_back(8'($urandom));
    u_stream.stream.push_part(cut, 1, 1'b0);
    model.count[CNT_LANE_RESYNCS]++;
    push_probe(1024, PROBE_CUT);
    restart_probe();
    send_expect(make_only(other, 512), RESULT_IN_ORDER, "packet after a word with no sop");
    quiesce();

    // Runts of one and two words at line rate arrive faster than packets
    // can be formed, so both FIFOs overflow. Every runt that is seen is a
    // header error, and reception resumes at a probe.
    overflow_runts();
    restart_probe();
    send_expect(make_only(c, 2048), RESULT_IN_ORDER, "packet after lane overflows");
    send_expect(make_only(other, 64), RESULT_IN_ORDER, "packet after lane overflows");

    // Lane resets in mid-packet, more times than the buffer has packets.
    // The packet to be cut starts on an empty stream, so that the reset
    // cannot fall on the retransmission still queued ahead of it.
    for (int i = 0; i < 10; i++) begin
      frame = make_only(c, 4096);
      clear_stream();
      u_stream.stream.push_frame(frame, 1'b0, 1'b0);
      void'(model.receive(frame, 1'b1));
      repeat (40) @(posedge rx_fclk0);
      pulse_lane_reset(i % 2);
      wait_stream_empty();
      wait_flush();
      restart_probe();
      send_expect(frame, RESULT_IN_ORDER, "retransmission after a lane reset");
    end
    wait_acked(c, req.next_psn[c] - 24'd1, 3000.0, "packets after ten lane resets");

    // More floods, each with its own runt mix, and a packet of each
    // connection behind every one
    for (int flood = 0; flood < 3; flood++) begin
      clear_stream();
      overflow_runts();
      restart_probe();
      send_expect(make_only(c, 2048), RESULT_IN_ORDER, "packet after a later flood");
      send_expect(make_only(other, 64), RESULT_IN_ORDER, "packet after a later flood");
    end
    wait_acked(c, req.next_psn[c] - 24'd1, 3000.0, "packets after the later floods");

    lanes_gaps();

    // Words lost on one lane with no gap behind them
    configure_conn(21, 24'($urandom));
    one_lane_losses(21);

    // Neighbouring words lost with one lane late
    neighbour_losses(c, other);

    finish_run();
  endtask

  // ==========================================================================
  // axi_errors: error responses, failed connections, recovery
  // ==========================================================================

  task automatic test_axi_errors();
    int          c = 19;
    int          queued = 20;
    int          nak_conn = 9;
    frame_t      frames[$];
    int unsigned replays_before;
    bit [31:0]   failed;
    bit [63:0]   address;

    start_run();
    configure_conn(c, 24'($urandom));
    configure_conn(queued, 24'($urandom));
    configure_conn(nak_conn, 24'($urandom));

    // A new gap's NAK request swept over the send of the previous gap's NAK,
    // which leaves once the write response of the packet before that gap
    // has returned. The lane words reach the core clock at set phases, so
    // the sweep is repeated with the response one and two cycles later.
    // Each step waits for its last ACK.
    for (int step = 0; step < 15; step++) begin
      int              delay = 5 + step % 5 + step / 5;
      longint unsigned bursts = u_memory.aw_count;
      u_memory.b_latency = 20 + step / 5;
      frames.delete();
      for (int i = 0; i < 5; i++)
        frames.push_back(make_only(nak_conn, 64));
      send_expect(frames[0], RESULT_IN_ORDER, "packet before the first gap");
      send_expect(frames[2], RESULT_OOO_STORED, "packet after the first gap");
      send_expect(frames[1], RESULT_IN_ORDER, "first gap filler");
      while (u_memory.aw_count == bursts)
        @(posedge core_clk);
      wait_core(delay);
      send_expect(frames[4], RESULT_OOO_STORED, "packet after the second gap");
      send_expect(frames[3], RESULT_IN_ORDER, "second gap filler");
      wait_acked(nak_conn, frame_psn(frames[4]), 2000.0, "NAK request meeting a NAK send");
    end
    u_memory.b_latency = 20;
    frames.delete();

    u_memory.add_watch(conn_base(c), conn_base(c) + REGION_SIZE);
    u_memory.add_watch(conn_base(queued), conn_base(queued) + REGION_SIZE);

    // SLVERR inside the third packet: the earlier two keep their ACKs
    for (int i = 0; i < 4; i++)
      frames.push_back(make_only(c, 1024));
    address = req.cursor[c] - 64'd2048 + 64'd500;
    u_memory.error_bytes[address] = 2'b10;
    model.add_axi_error_byte(address);
    for (int i = 0; i < 3; i++)
      void'(send(frames[i]));
    wait_naks_sent(c, 3000.0, "NAK 0x63");
    wait_acked(c, frame_psn(frames[1]), 1000.0, "packet before the failing one");
    reg_read(REG_CONN_FAILED, failed);
    if (!failed[c])
      mismatch("AXI error did not fail the connection");
    replays_before = check.replays_seen[c];
    send_expect(frames[3], RESULT_FAILED, "packet after the AXI error");
    wait_replays(c, replays_before + 1, 1000.0, "packet of a connection failed by AXI");
    quiesce();

    // software recovers the connection
    clear_failed(c);
    configure_conn(c, req.next_psn[c]);
    u_memory.clear_watches();
    u_memory.add_watch(conn_base(queued), conn_base(queued) + REGION_SIZE);
    for (int i = 0; i < 3; i++)
      void'(send(make_only(c, 2048)));

    // DECERR on the first burst with three packets queued behind it
    u_memory.b_latency = 60;
    frames.delete();
    for (int i = 0; i < 4; i++)
      frames.push_back(make_only(queued, 4096));
    address = req.cursor[queued] - 64'd16384 + 64'd40;
    u_memory.error_bytes[address] = 2'b11;
    model.add_axi_error_byte(address);
    foreach (frames[i])
      void'(send(frames[i]));
    wait_naks_sent(queued, 4000.0, "NAK 0x63 with packets queued");
    quiesce();
    u_memory.b_latency = 20;

    // an error on the last burst of a packet after its earlier bursts passed
    u_memory.add_watch(conn_base(c), conn_base(c) + REGION_SIZE);
    frames.delete();
    for (int i = 0; i < 2; i++)
      frames.push_back(make_only(c, 4096));
    address = req.cursor[c] - 64'd40;
    u_memory.error_bytes[address] = 2'b10;
    model.add_axi_error_byte(address);
    foreach (frames[i])
      void'(send(frames[i]));
    wait_naks_sent(c, 3000.0, "NAK 0x63 on a last burst");
    wait_acked(c, frame_psn(frames[0]), 1000.0, "packet before the one failed on its last burst");

    // an error on a packet's last burst, answered after one cycle, with a
    // short packet of the connection right behind it
    u_memory.b_latency = 1;
    u_memory.add_watch(conn_base(nak_conn), conn_base(nak_conn) + REGION_SIZE);
    frames.delete();
    frames.push_back(make_only(nak_conn, 1024));
    frames.push_back(make_only(nak_conn, 64));
    address = req.cursor[nak_conn] - 64'd104;
    u_memory.error_bytes[address] = 2'b10;
    model.add_axi_error_byte(address);
    foreach (frames[i])
      void'(send(frames[i]));
    wait_naks_sent(nak_conn, 3000.0, "NAK 0x63 with a packet right behind");

    finish_run();
  endtask

  // ==========================================================================
  // ring: registers, tables, hop counts, ring and core resets
  // ==========================================================================

  task automatic ring_expect_frame(bit [63:0] expected, string what, int delay = -1,
                                   longint unsigned sent_first = 0);
    bit found = 1'b0;
    repeat (40) @(posedge ring_clk);
    foreach (u_ring.received[i])
      if (!found && u_ring.received[i].bytes == expected) begin
        found = 1'b1;
        if (delay >= 0 && u_ring.received[i].cycle - sent_first != longint'(delay))
          mismatch($sformatf("%s: passed in %0d ring cycles", what,
                             u_ring.received[i].cycle - sent_first));
      end
    if (!found)
      mismatch($sformatf("%s: frame %h did not pass", what, expected));
    if (u_ring.received.size() != 1)
      mismatch($sformatf("%s: %0d frames on ring_out", what, u_ring.received.size()));
    u_ring.clear_received();
  endtask

  task automatic test_ring();
    bit [63:0]   words[5];
    bit [7:0]    reply;
    bit [31:0]   value;
    bit [63:0]   bytes;
    bit          found;
    int          conns[3] = '{0, 77, 127};
    int          idle_conn = 77;
    bit [23:0]   idle_qpn;
    packet_t     p;

    // reset values
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_TIMEOUT, TIMEOUT_RESET);
    reg_expect(REG_OOO_LIMIT, OOO_LIMIT_RESET);
    reg_expect(REG_TABLE_ADDR, 32'h0);
    reg_expect(REG_TABLE_CMD, 32'h0);
    reg_expect(REG_TABLE_DATA_LO, 32'h0);
    reg_expect(REG_TABLE_DATA_HI, 32'h0);
    for (int i = 0; i < 4; i++) begin
      reg_expect(REG_CONN_VALID + 16'(4 * i), 32'h0);
      reg_expect(REG_CONN_FAILED + 16'(4 * i), 32'h0);
    end
    for (int i = 0; i < COUNTERS; i++)
      reg_expect(REG_COUNTERS + 16'(4 * i), 32'h0);

    // read and write
    reg_write(REG_TIMEOUT, 32'hA5A5_5A5A);
    reg_expect(REG_TIMEOUT, 32'hA5A5_5A5A);
    reg_write(REG_TIMEOUT, 32'h0);
    reg_expect(REG_TIMEOUT, 32'h0);
    reg_write(REG_OOO_LIMIT, 32'hFFFF_FFFF);
    reg_expect(REG_OOO_LIMIT, 32'h01FF_007F, 32'h01FF_007F);
    reg_write(REG_OOO_LIMIT, 32'h0123_0045);
    reg_expect(REG_OOO_LIMIT, 32'h0123_0045, 32'h01FF_007F);
    reg_write(REG_OOO_LIMIT, OOO_LIMIT_RESET);
    reg_write(REG_TABLE_ADDR, 32'h0000_7F04);
    reg_expect(REG_TABLE_ADDR, 32'h0000_7F04, 32'h0000_7F07);
    reg_write(REG_TABLE_ADDR, 32'h0000_0103);
    reg_expect(REG_TABLE_ADDR, 32'h0000_0103, 32'h0000_7F07);
    reg_write(REG_TABLE_DATA_LO, 32'h1357_9BDF);
    reg_write(REG_TABLE_DATA_HI, 32'h2468_ACE0);
    reg_expect(REG_TABLE_DATA_LO, 32'h1357_9BDF);
    reg_expect(REG_TABLE_DATA_HI, 32'h2468_ACE0);
    table_lo_shadow = 32'h1357_9BDF;
    table_hi_shadow = 32'h2468_ACE0;
    for (int i = 0; i < 4; i++)
      reg_write(REG_CONN_VALID + 16'(4 * i), 32'h8001_0000 ^ (32'h0F0F_1234 << i));
    for (int i = 0; i < 4; i++)
      reg_expect(REG_CONN_VALID + 16'(4 * i), 32'h8001_0000 ^ (32'h0F0F_1234 << i));
    for (int i = 0; i < 4; i++)
      reg_write(REG_CONN_VALID + 16'(4 * i), 32'h0);
    reg_write(REG_CONN_FAILED + 16'd4, 32'hFFFF_FFFF);
    reg_expect(REG_CONN_FAILED + 16'd4, 32'h0);
    reg_write(REG_COUNTERS + 16'h10, 32'h0000_1234);
    reg_expect(REG_COUNTERS + 16'h10, 32'h0);

    // every table of three connections
    foreach (conns[k]) begin
      int c = conns[k];
      words[0] = {31'h0, 1'b1, 1'b1, 7'(c % 97), 24'($urandom)};
      words[1] = {$urandom, $urandom};
      words[2] = {4'h0, 4'($urandom), $urandom, 17'($urandom), 7'(c)};
      words[3] = {1'b1, 27'($urandom), 4'($urandom), $urandom};
      words[4] = {31'h0, 1'b1, SYN_SEQUENCE, 24'($urandom)};
      for (int t = 0; t < 5; t++)
        table_write(c, t, words[t]);
      for (int t = 0; t < 5; t++)
        table_expect(c, t, words[t], "written pattern");
      if (c == idle_conn)
        idle_qpn = words[2][23:0];
    end
    reg_expect(REG_TABLE_ADDR, {17'h0, 7'(conns[2]), 5'h0, 3'd4}, 32'h0000_7F07);

    // passing frames: hop counts, responses, the 2-cycle delay
    u_ring.clear_received();
    u_ring.send({8'h01, 8'h03, 16'h0000, 32'h0});
    ring_expect_frame({8'h01, 8'h02, 16'h0000, 32'h0}, "read with hop count 3", 2, u_ring.frame_end - 7);
    u_ring.send({8'h02, 8'h01, REG_TIMEOUT, 32'h0000_4321});
    ring_expect_frame({8'h02, 8'h00, REG_TIMEOUT, 32'h0000_4321}, "write with hop count 1", 2, u_ring.frame_end - 7);
    u_ring.send({8'h81, 8'h00, REG_ID, 32'hCAFE_F00D});
    ring_expect_frame({8'h81, 8'h00, REG_ID, 32'hCAFE_F00D}, "read reply from upstream", 2, u_ring.frame_end - 7);
    u_ring.send({8'hC2, 8'h05, 16'h0024, 32'h0});
    ring_expect_frame({8'hC2, 8'h05, 16'h0024, 32'h0}, "error reply from upstream", 2, u_ring.frame_end - 7);
    reg_expect(REG_TIMEOUT, 32'h0);

    // a passing frame arrives while the node sends its reply
    for (int gap = 8; gap <= 30; gap += 2) begin
      bit [63:0] passing = {8'h02, 8'h02, 16'(gap), $urandom};
      u_ring.clear_received();
      fork
        reg_expect(REG_ID, ID_VALUE);
        begin
          @(negedge ring_in_frame);
          repeat (gap) @(posedge ring_clk);
          u_ring.send(passing);
        end
      join
      passing[55:48] = 8'h01;
      ring_expect_frame(passing, "frame passing during a reply");
    end

    // ring reset in mid-request: no reply, and the write may or may not land
    u_ring.clear_received();
    fork
      u_ring.send({8'h02, 8'h00, REG_TIMEOUT, 32'h0000_0077});
      begin
        @(posedge ring_in_frame);
        repeat (3) @(posedge ring_clk);
        pulse_ring_reset();
      end
    join
    repeat (80) @(posedge ring_clk);
    if (u_ring.received.size() != 0)
      mismatch("reply to a request cut by a ring reset");
    reg_read(REG_TIMEOUT, value);
    if (value != 32'h0 && value != 32'h77)
      mismatch($sformatf("TIMEOUT %h after a cut write", value));

    // ring reset while a reply is due
    u_ring.clear_received();
    u_ring.send({8'h01, 8'h00, REG_ID, 32'h0});
    pulse_ring_reset();
    repeat (80) @(posedge ring_clk);
    if (u_ring.received.size() != 0)
      mismatch("reply sent across a ring reset");
    reg_expect(REG_ID, ID_VALUE);

    // requests during a core reset get an error reply and change nothing
    table_write(0, TABLE_WINDOW, 64'h0123_4567_89AB_CDEF);
    @(posedge core_clk);
    core_rst_n = 1'b0;
    core_reset_seen();
    wait_core(20);
    reg_access(8'h02, REG_TABLE_CMD, 32'd2, reply, value);
    if (reply != 8'hC2)
      mismatch($sformatf("table command during core reset answered %h", reply));
    reg_access(8'h01, REG_ID, 32'h0, reply, value);
    if (reply != 8'hC1)
      mismatch($sformatf("read during core reset answered %h", reply));
    reg_access(8'h02, REG_TIMEOUT, 32'd5, reply, value);
    if (reply != 8'hC2)
      mismatch($sformatf("write during core reset answered %h", reply));
    core_rst_n = 1'b1;
    wait_flush();
    reg_expect(REG_TIMEOUT, TIMEOUT_RESET);
    table_expect(0, TABLE_WINDOW, 64'h0123_4567_89AB_CDEF, "table across a core reset");

    // counters after a little traffic, the first packet after the core reset
    // being a probe
    restart_probe();
    reg_write(REG_TIMEOUT, 32'h0);
    configure_conn(60, 24'($urandom));
    for (int i = 0; i < 3; i++)
      void'(send(make_only(60, 333)));
    send_expect(roce::build_frame(packet_for(100, OP_WRITE_ONLY, 64)), RESULT_CONN, "invalid connection");

    // The context of a connection that is not valid may hold the packet's
    // QP number, and the packet is still a connection drop
    p = packet_for(idle_conn, OP_WRITE_ONLY, 64);
    p.dest_qp = idle_qpn;
    send_expect(roce::build_frame(p), RESULT_CONN, "connection not valid, QP number matching");

    finish_run();
  endtask

  // ==========================================================================
  // resets: lane and ring resets alone, at minimum length, swept
  // ==========================================================================

  // Lane reset in mid-packet; a probe starts in the first cycle after it
  task automatic lane_reset_with_probe(int lane);
    if (lane == 0) begin
      @(negedge rx_fclk0);
      rx0_rst_n = 1'b0;
      u_stream.stream.flush();
      clock_edges(17, 1'b1, 1'b1, 1'b0, 1'b0);
      @(posedge rx_fclk0);
      push_probe(64, PROBE_EARLY);
      @(negedge rx_fclk0);
      rx0_rst_n = 1'b1;
    end else begin
      @(negedge rx_fclk1);
      rx1_rst_n = 1'b0;
      u_stream.stream.flush();
      clock_edges(17, 1'b1, 1'b0, 1'b1, 1'b0);
      @(posedge rx_fclk1);
      push_probe(64, PROBE_EARLY);
      @(negedge rx_fclk1);
      rx1_rst_n = 1'b1;
    end
  endtask

  task automatic test_resets();
    int        c = 21;
    frame_t    frame;
    bit [31:0] value;
    bit [63:0] bytes;
    bit        answered;

    start_run();
    configure_conn(c, 24'($urandom));

    // each lane reset alone in mid-packet, at minimum length
    for (int lane = 0; lane < 2; lane++) begin
      frame = make_only(c, 4096);
      clear_stream();
      u_stream.stream.push_frame(frame, 1'b0, 1'b0);
      void'(model.receive(frame, 1'b1));
      repeat (40) @(posedge rx_fclk0);
      lane_reset_with_probe(lane);
      wait_stream_empty();
      wait_flush();
      restart_probe();
      send_expect(frame, RESULT_IN_ORDER, "retransmission after a lane reset");
    end

    // lane reset start swept across the crossing of a short packet
    for (int step = 0; step < 10; step++) begin
      realtime start;
      clear_stream();
      push_probe(48, PROBE_CUT);
      start = $realtime;
      while (rx0_valid !== 1'b1 && rx1_valid !== 1'b1 && $realtime < start + 20.0)
        @(rx0_valid or rx1_valid);
      #(0.45 * real'(step));
      if (step % 2 == 0)
        rx0_rst_n = 1'b0;
      else
        rx1_rst_n = 1'b0;
      clock_edges(17, 1'b1, 1'b1, 1'b1, 1'b0);
      rx0_rst_n = 1'b1;
      rx1_rst_n = 1'b1;
      wait_stream_empty();
      wait_flush();
      restart_probe();
      send_expect(make_only(c, 256), RESULT_IN_ORDER, "packet after a swept lane reset");
    end
    wait_acked(c, req.next_psn[c] - 24'd1, 2000.0, "packets after lane resets");

    // A reset of the other lane swept in one-cycle steps over the end of
    // the flush handshake that a first lane reset started
    for (int step = 0; step < 16; step++) begin
      clear_stream();
      pulse_lane_reset(step % 2);
      wait_core(step);
      pulse_lane_reset(1 - step % 2);
      wait_flush();
      restart_probe();
      send_expect(make_only(c, 64), RESULT_IN_ORDER, "packet after overlapping lane resets");
    end
    wait_acked(c, req.next_psn[c] - 24'd1, 2000.0, "packets after overlapping lane resets");

    // ring reset alone in mid-access, then a request in its first cycle
    u_ring.clear_received();
    fork
      u_ring.send({8'h02, 8'h00, REG_TIMEOUT, 32'h0000_0055});
      begin
        @(posedge ring_in_frame);
        repeat (4) @(posedge ring_clk);
        pulse_ring_reset();
      end
    join
    repeat (80) @(posedge ring_clk);
    if (u_ring.received.size() != 0)
      mismatch("reply to a request cut by a ring reset");
    reg_read(REG_TIMEOUT, value);
    if (value != 32'h0 && value != 32'h55)
      mismatch($sformatf("TIMEOUT %h after a cut write", value));
    reg_write(REG_TIMEOUT, 32'h0);
    repeat (10) @(posedge ring_clk);
    u_ring.clear_received();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (16) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    u_ring.send_now({8'h02, 8'h00, REG_TIMEOUT, 32'h0000_0066});
    u_ring.take_response(200, bytes, answered);
    reg_read(REG_TIMEOUT, value);
    if (answered && (bytes[63:56] != 8'h82 || value != 32'h66))
      mismatch($sformatf("request in the first cycle after a ring reset: reply %h, TIMEOUT %h",
                         bytes[63:56], value));
    if (!answered && value != 32'h0)
      mismatch($sformatf("unanswered request after a ring reset changed TIMEOUT to %h", value));

    // ring reset start swept across a register write
    for (int step = 0; step < 20; step++) begin
      bit [31:0] written = 32'h200 + 32'(step);
      reg_write(REG_TIMEOUT, 32'h0);
      repeat (10) @(posedge ring_clk);
      u_ring.clear_received();
      fork
        u_ring.send({8'h02, 8'h00, REG_TIMEOUT, written});
        begin
          @(posedge ring_in_frame);
          repeat (step + 1) @(posedge ring_clk);
          pulse_ring_reset();
        end
      join
      repeat (60) @(posedge ring_clk);
      answered = u_ring.received.size() != 0;
      if (u_ring.received.size() > 1 ||
          (answered && u_ring.received[0].bytes[63:32] != {8'h82, 8'h00, REG_TIMEOUT}))
        mismatch($sformatf("step %0d of the ring reset sweep: unexpected frames on ring_out", step));
      u_ring.clear_received();
      reg_read(REG_TIMEOUT, value);
      if (value != 32'h0 && value != written)
        mismatch($sformatf("step %0d of the ring reset sweep: TIMEOUT %h", step, value));
      if (answered && value != written)
        mismatch($sformatf("step %0d of the ring reset sweep: write acknowledged, TIMEOUT %h", step, value));
    end
    reg_write(REG_TIMEOUT, 32'h0);

    finish_run();
  endtask

  // ==========================================================================
  // core_reset: mid-burst with the NoC port, queued packets, all resets
  // ==========================================================================

  // Core reset held to its minimum length; a probe packet starts in the
  // first lane cycle after it, and a ring request in the first ring cycle
  task automatic core_reset_with_access(bit ring_access);
    bit [63:0] bytes;
    bit        answered;
    bit [31:0] value;
    core_rst_n = 1'b0;
    u_stream.stream.flush();
    core_reset_seen();
    clock_edges(17, 1'b1, 1'b1, 1'b1, 1'b0);
    if (ring_access) begin
      @(negedge ring_clk);
      core_rst_n = 1'b1;
      u_ring.clear_received();
      u_ring.send_now({8'h02, 8'h00, REG_TIMEOUT, 32'h0});
      u_ring.take_response(200, bytes, answered);
      if (!answered || (bytes[63:56] != 8'h82 && bytes[63:56] != 8'hC2))
        mismatch("request in the first ring cycle after a core reset not answered");
      reg_read(REG_TIMEOUT, value);
      if (answered && bytes[63:56] == 8'hC2 && value != TIMEOUT_RESET)
        mismatch("request refused during reset changed TIMEOUT");
      if (answered && bytes[63:56] == 8'h82 && value != 32'h0)
        mismatch("request accepted after a core reset did not change TIMEOUT");
    end else begin
      @(posedge rx_fclk0);
      push_probe(64, PROBE_EARLY);
      @(negedge rx_fclk0);
      core_rst_n = 1'b1;
    end
    wait_flush();
    restart_probe();
  endtask

  // Core reset on an idle stream, then set-up of connection c, and the
  // first packet X opens on lane x_lane and loses its word 1
  task automatic core_reset_first_lost(int c, int x_lane, real skew_ns);
    bit [31:0]   block[8];
    int unsigned expected[8];
    string       what = $sformatf("core reset at skew %0.3f ns, X on lane %0d", skew_ns, x_lane);

    set_lane_skew(skew_ns);
    if (u_stream.stream.next_lane() != x_lane)
      shift_lane();
    core_rst_n = 1'b0;
    core_reset_seen();
    clock_edges(17, 1'b1, 1'b1, 1'b1, 1'b0);
    core_rst_n = 1'b1;
    wait_flush();
    reg_write(REG_TIMEOUT, 32'h0);
    reenable(c);
    restart_counters(block, expected, "");
    first_word_lost(c, what);
    clear_stream();
    restart_counters(block, expected, what);
  endtask

  task automatic test_core_reset();
    int        c = 21;
    int        other = 22;
    frame_t    frames[$];
    bit [31:0] value;
    bit [7:0]  reply;
    longint unsigned limit;
    real       lost_skews[] = '{-1.23, -1.06, -0.35, 0.10, 0.33, 0.60, 1.79, 2.48};

    // +core_first_lost runs the first packets that lose a word alone
    start_run();
    configure_conn(c, 24'($urandom));
    configure_conn(other, 24'($urandom));
    if (!$test$plusargs("core_first_lost")) begin

      // core reset in mid-burst, with the NoC port reset alongside
      producing = 1'b1;
      fork
        produce(c, 2, 4096);
      join_none
      wait_core(600);
      u_memory.triggered    = 1'b0;
      u_memory.trigger_beat = 6;
      limit = core_cycle + 4000;
      while (!u_memory.triggered && core_cycle < limit)
        @(posedge core_clk);
      if (!u_memory.triggered)
        mismatch("no burst reached its sixth beat");
      producing = 1'b0;
      #0.1;
      core_reset_with_access(1'b0);
      reg_write(REG_TIMEOUT, 32'h0);
      reenable(c);
      reenable(other);
      wait_acked(c, req.next_psn[c] - 24'd1, 4000.0, "resent packets after a core reset");
      wait_acked(other, req.next_psn[other] - 24'd1, 4000.0, "resent packets after a core reset");

      // packets queued behind a stalled port when the core resets
      u_memory.stall_until = u_memory.cycle + 64'd1000000;
      for (int i = 0; i < 3; i++)
        void'(send(make_only(c, 1024)));
      wait_stream_empty();
      wait_core(300);
      core_reset_with_access(1'b1);
      u_memory.stall_until = 0;
      reg_write(REG_TIMEOUT, 32'h0);
      table_expect(c, TABLE_RESPONSE, {31'h0, 1'b1, check.last_response[c].syndrome, check.last_response[c].psn},
                   "last response across a core reset");
      table_expect(c, TABLE_CONTEXT0, model.context0_word(c), "context across a core reset");
      reenable(c);
      wait_acked(c, req.next_psn[c] - 24'd1, 4000.0, "queued packets resent after a core reset");

      // every reset together from mid-traffic, each at its minimum length
      producing = 1'b1;
      fork
        produce(c, 1, 2048);
      join_none
      wait_core(700);
      producing = 1'b0;
      @(negedge ring_clk);
      core_rst_n = 1'b0;
      rx0_rst_n  = 1'b0;
      rx1_rst_n  = 1'b0;
      ring_rst_n = 1'b0;
      u_stream.stream.flush();
      core_reset_seen();
      clock_edges(17, 1'b1, 1'b1, 1'b1, 1'b1);
      @(negedge ring_clk);
      core_rst_n = 1'b1;
      rx0_rst_n  = 1'b1;
      rx1_rst_n  = 1'b1;
      ring_rst_n = 1'b1;
      wait_flush();
      restart_probe();
      repeat (4) @(posedge ring_clk);
      reg_write(REG_TIMEOUT, 32'h0);
      reenable(c);
      wait_acked(c, req.next_psn[c] - 24'd1, 4000.0, "packets resent after all resets");

      // core reset start swept across a register write
      for (int step = 0; step < 24; step++) begin
        bit [31:0] written = 32'h300 + 32'(step);
        fork
          reg_access(8'h02, REG_TIMEOUT, written, reply, value);
          begin
            @(negedge ring_in_frame);
            wait_core(step);
            core_rst_n = 1'b0;
            core_reset_seen();
            clock_edges(17, 1'b1, 1'b1, 1'b1, 1'b0);
            core_rst_n = 1'b1;
          end
        join
        wait_flush();
        if (reply != 8'h82 && reply != 8'hC2)
          mismatch($sformatf("step %0d of the core reset sweep: reply %h", step, reply));
        reg_read(REG_TIMEOUT, value);
        if (value != TIMEOUT_RESET && value != written)
          mismatch($sformatf("step %0d of the core reset sweep: TIMEOUT %h", step, value));
        if (reply == 8'hC2 && value != TIMEOUT_RESET)
          mismatch($sformatf("step %0d of the core reset sweep: refused write landed", step));
        restart_probe();
      end
      reg_write(REG_TIMEOUT, 32'h0);
    end

    // the first packet after a core reset and set-up loses its word 1
    first_lost_cases  = 0;
    first_lost_losses = 0;
    foreach (lost_skews[i])
      core_reset_first_lost(c, i % 2, lost_skews[i]);
    $display("zlarin_tb: packets behind X lost in %0d of %0d core resets", first_lost_losses, first_lost_cases);

    finish_run();
  endtask

  // ==========================================================================
  // skew: lane skew over its whole range, restarts in mid-stream
  // ==========================================================================

  // Lane 1 words arrive skew_ns after their lane 0 partners. Whole cycles
  // come from the MAC's delay line and the rest from one stretched half
  // cycle of rx_fclk1, so the stream must be idle.
  task automatic set_lane_skew(real skew_ns);
    int      cycles   = int'($floor(skew_ns / rx_period_ns + 0.5));
    real     fraction = skew_ns - real'(cycles) * rx_period_ns;
    real     offset;
    real     stretch;
    realtime rise;

    clear_stream();
    @(posedge rx_fclk0);
    rise = $realtime;
    @(posedge rx_fclk1);
    offset = $realtime - rise;
    if (offset > rx_period_ns / 2.0)
      offset -= rx_period_ns;
    stretch = fraction - offset;
    stretch -= rx_period_ns * $floor(stretch / rx_period_ns);
    if (stretch > rx_period_ns - 0.0005)
      stretch = 0.0;
    rx1_stretch_ns = stretch;
    u_stream.stream.delay_cycles[0] = cycles < 0 ? -cycles : 0;
    u_stream.stream.delay_cycles[1] = cycles > 0 ? cycles : 0;
    repeat (6) @(posedge rx_fclk1);
  endtask

  // The skew that the lanes showed for the pair of one stream word
  function automatic void skew_seen(longint unsigned word, real skew_ns, string what);
    real offset;
    if (!u_stream.stream.pair_offset(word, offset))
      mismatch($sformatf("%s: pair of word %0d never left", what, word));
    else if (offset < skew_ns - 0.002 || offset > skew_ns + 0.002)
      mismatch($sformatf("%s: lane 1 word %0.3f ns after lane 0, set %0.3f", what, offset, skew_ns));
  endfunction

  // One word lost in a running stream costs its packet and one resync,
  // and the next packet is received.
  task automatic skew_lost_word(int c, int other, int lane, real skew_ns);
    frame_t          frame = make_only(c, 2048);
    int              first = word_on_lane(40, lane);
    longint unsigned middle = u_stream.stream.next_word + 80;

    u_stream.stream.push_frame(frame, 1'b0, 1'b0, first, 1);
    void'(model.receive(frame, 1'b1));
    model.count[CNT_LANE_RESYNCS]++;
    send_expect(make_only(other, 16 * $urandom_range(64, 1)), RESULT_IN_ORDER, "packet after a lost word");
    send_expect(frame, RESULT_IN_ORDER, "retransmission after a lost word");
    clear_stream();
    skew_seen(middle, skew_ns, "lost word");
  endtask

  // A lane reset in mid-packet while the MAC goes on sending, with gap
  // idle cycles behind the cut packet. Inside the first-sop skews the next
  // packet must arrive whole. Outside them the probes may be lost, and the
  // packets behind them must arrive whole.
  localparam int SKEW_PROBES = 4;

  task automatic skew_restart(int c, int other, int lane, real skew_ns, int gap);
    bit              first_sop = skew_ns >= -0.34 && skew_ns <= 1.28;
    frame_t          frame = make_only(c, 4096);
    longint unsigned middle;
    bit [31:0]       resyncs_before;
    bit [31:0]       resyncs_after;

    clear_stream();
    reg_read(REG_COUNTERS + 16'(4 * CNT_LANE_RESYNCS), resyncs_before);
    middle = u_stream.stream.next_word + 64;
    u_stream.stream.push_frame(frame, 1'b0, 1'b0);
    void'(model.receive(frame, 1'b1));
    u_stream.stream.push_idle(gap);
    if (!first_sop)
      for (int i = 0; i < SKEW_PROBES; i++)
        push_probe(16 * $urandom_range(64, 1), PROBE_SKEWED);
    send_expect(make_only(other, 16 * $urandom_range(64, 1)), RESULT_IN_ORDER,
                "first packet after a restart");
    send_expect(make_only(other, 16 * $urandom_range(64, 1)), RESULT_IN_ORDER,
                "second packet after a restart");
    repeat (40) @(posedge rx_fclk0);
    pulse_lane_reset(lane);
    wait_acked(other, req.next_psn[other] - 24'd1, 2000.0,
               $sformatf("restart in mid-stream at skew %0.2f ns, lane %0d reset, gap %0d", skew_ns, lane, gap));
    clear_stream();
    skew_seen(middle, skew_ns, "restart in mid-stream");

    // Slips after a restart outside the first-sop skews are not bounded
    reg_read(REG_COUNTERS + 16'(4 * CNT_LANE_RESYNCS), resyncs_after);
    if (first_sop && resyncs_after != resyncs_before)
      mismatch($sformatf("restart at skew %0.2f ns counted %0d resyncs", skew_ns, resyncs_after - resyncs_before));
    model.count[CNT_LANE_RESYNCS] += resyncs_after - resyncs_before;
    $display("zlarin_tb: skew %0.2f ns, lane %0d reset, gap %0d: %0d resyncs", skew_ns, lane, gap,
             resyncs_after - resyncs_before);
    send_expect(frame, RESULT_IN_ORDER, "retransmission after a restart");
    wait_acked(c, requester::frame_psn(frame), 2000.0,
               $sformatf("first packet after the stream fell idle, skew %0.2f ns", skew_ns));
  endtask

  // A lane reset on an idle stream. The first packet after the flush
  // opens on lane first_lane and must arrive whole.
  task automatic skew_idle_restart(int c, int lane, int first_lane);
    frame_t runt;
    if (u_stream.stream.next_lane() != first_lane) begin
      for (int i = 0; i < 16; i++)
        runt.push_back(8'($urandom));
      send_expect(runt, RESULT_HEADER_ERROR, "frame of one word before an idle restart");
    end
    clear_stream();
    pulse_lane_reset(lane);
    wait_flush();
    send_expect(make_only(c, 16 * $urandom_range(64, 1)), RESULT_IN_ORDER,
                "first packet after a restart on an idle stream");
  endtask

  // A lane reset in mid-packet, and the MAC stops a few words after the
  // flush, while the assembler may still be pairing or hunting on a wrong
  // order. Sweeping the cut probe's length moves the stop through those
  // stages. The packet behind the stop leaves after the flush bound, so
  // the gap before it is far longer than two words, and it must arrive.
  // With pause_at set, the lane that leads pauses for three cycles that
  // many lane 0 cycles after the reset, while the other lane runs on. This
  // moves the skew from one end of the range to the other, so every pair
  // stays inside it.
  int stop_serial;

  task automatic skew_stop(int other, int lane, real skew_ns, int tail, bit short_probe, int pause_at = -1);
    packet_t p = roce::default_packet();
    frame_t  frame;
    string   cut = $sformatf("%0d words", tail);
    int      serial;
    int      leader = skew_ns > 0.0 ? 0 : 1;
    real     paused_ns = skew_ns + (leader == 0 ? -3.0 : 3.0) * rx_period_ns;

    clear_stream();
    p.dest_qp        = {17'h1CAFE, 7'(INVALID_CONN)};
    p.payload_length = 16 * tail - 76;
    p.payload_seed   = $urandom;
    push_probe_frame(roce::build_frame(p), PROBE_CUT);
    if (short_probe) begin
      push_probe(16, PROBE_SKEWED);
      cut = {cut, " and a short probe"};
    end
    repeat (10) @(posedge rx_fclk0);
    stop_serial++;
    serial = stop_serial;
    if (pause_at >= 0) begin
      if (paused_ns < -1.282 || paused_ns > 2.562)
        mismatch($sformatf("a pause at skew %0.2f ns leaves the skew range", skew_ns));
      cut = $sformatf("%s, lane %0d paused at cycle %0d", cut, leader, pause_at);
      fork
        begin
          repeat (pause_at) @(posedge rx_fclk0);
          if (serial == stop_serial)
            u_stream.stream.delay_cycles[leader] += 3;
        end
      join_none
    end
    pulse_lane_reset(lane);
    wait_flush();

    u_stream.stream.push_idle(2);
    frame = make_only(other, 16 * $urandom_range(16, 1));
    send_expect(frame, RESULT_IN_ORDER, "first packet after the stream stopped");
    wait_acked(other, requester::frame_psn(frame), 2000.0,
               $sformatf("stop after a restart at skew %0.2f ns, lane %0d reset, %s", skew_ns, lane, cut));

    // back to the skew of the stop
    if (pause_at >= 0) begin
      stop_serial++;
      set_lane_skew(skew_ns);
    end
  endtask

  // Words with no sop, which belong to no packet
  function automatic void push_strays(int words);
    frame_t noise;
    for (int i = 0; i < 16 * words; i++)
      noise.push_back(8'($urandom));
    u_stream.stream.push_part(noise, words, 1'b0);
  endfunction

  // A packet of the valid connection whose word count makes the next
  // packet open on lane
  function automatic void lead_in(int c, int lane, int length);
    frame_t frame = make_only(c, length);
    if ((u_stream.stream.next_word + longint'((frame.size() + 15) / 16)) % 2 != longint'(lane)) begin
      req.next_psn[c]--;
      req.cursor[c] -= 64'(length);
      frame = make_only(c, length + 16);
    end
    send_expect(frame, RESULT_IN_ORDER, "packet ahead of a framing fault");
  endfunction

  // cases and losses of the framing faults, the restarts with words with
  // no sop before the stop, and the restarts without
  int framing_cases[3];
  int framing_losses[3];

  // A framing fault with the lane order proven, in a stream that carries
  // a word on both lanes in every cycle. Packet X of 28 words opens on
  // lane 1 and is followed by one or three words with no sop (cut false),
  // or is cut short with no eop (cut true). Packet Y opens on lane 0 right
  // behind, and three packets of connection c follow. Reception resumes at
  // Y, so all five are seen, with one resync.
  task automatic framing_fault(int c, bit cut, real skew_ns);
    packet_t p = roce::default_packet();
    frame_t  fault;
    frame_t  last;
    string   what;

    clear_stream();
    lead_in(c, 0, 16 * $urandom_range(40, 8));
    lead_in(c, 1, 16 * $urandom_range(40, 8));
    p.dest_qp        = {17'h1CAFE, 7'(INVALID_CONN)};
    p.payload_length = 366;
    p.payload_seed   = $urandom;
    fault = roce::build_frame(p);
    if (cut) begin
      u_stream.stream.push_part(fault, 2 * $urandom_range(13, 1) + 1, 1'b1);
      void'(model.receive(fault, 1'b1));
      what = $sformatf("packet cut with no eop at skew %0.3f ns", skew_ns);
    end else begin
      send_expect(fault, RESULT_CONN, "packet ahead of words with no sop");
      push_strays($urandom_range(1) == 0 ? 1 : 3);
      what = $sformatf("words with no sop at skew %0.3f ns", skew_ns);
    end
    if (u_stream.stream.next_lane() != 0)
      mismatch("framing fault: the packet behind it does not open on lane 0");
    model.count[CNT_LANE_RESYNCS]++;
    p.payload_length = 83;
    p.payload_seed   = $urandom;
    send_expect(roce::build_frame(p), RESULT_CONN, {"first packet behind a ", what});
    send_expect(make_only(c, 2500), RESULT_IN_ORDER, "packet behind a framing fault");
    send_expect(make_only(c, 29), RESULT_IN_ORDER, "packet behind a framing fault");
    last = make_only(c, 4042);
    send_expect(last, RESULT_IN_ORDER, "packet behind a framing fault");
    wait_acked(c, frame_psn(last), 2000.0, what);
    framing_cases[0]++;
    if (!check.acked(c, frame_psn(last)))
      framing_losses[0]++;
    resend_lost(c, frame_psn(last) - 24'd2, frame_psn(last));
  endtask

  // A lane reset on an idle stream, then packet A, words with no sop
  // (strays, 0 to 3), a stop of idle cycles and packet B, which opens on
  // lane b_lane. The gap holds at least two idle words, so A and B must
  // both arrive.
  task automatic gap_restart(int c, int reset_lane, int strays, int idle_cycles, int b_lane, real skew_ns);
    int     length = 4 * $urandom_range(150, 15);
    frame_t first_frame = make_only(c, length);
    frame_t second_frame;
    string  what = $sformatf("restart at skew %0.3f ns, lane %0d reset, %0d words with no sop, %0d idle cycles",
                             skew_ns, reset_lane, strays, idle_cycles);

    clear_stream();
    pulse_lane_reset(reset_lane);
    wait_core(90);
    if ((u_stream.stream.next_word + longint'((first_frame.size() + 15) / 16 + strays)) % 2 != longint'(b_lane)) begin
      req.next_psn[c]--;
      req.cursor[c] -= 64'(length);
      first_frame = make_only(c, length + 16);
    end
    send_expect(first_frame, RESULT_IN_ORDER, "first packet after a lane reset");
    if (strays > 0) begin
      push_strays(strays);
      model.count[CNT_LANE_RESYNCS]++;
    end
    u_stream.stream.push_idle(idle_cycles);
    second_frame = make_only(c, 16 * $urandom_range(30, 1));
    send_expect(second_frame, RESULT_IN_ORDER, "packet after a stop");
    wait_acked(c, frame_psn(first_frame), 2000.0, {what, ", packet A"});
    wait_acked(c, frame_psn(second_frame), 2000.0, {what, ", packet B"});
    framing_cases[strays > 0 ? 1 : 2]++;
    if (!check.acked(c, frame_psn(first_frame)) || !check.acked(c, frame_psn(second_frame)))
      framing_losses[strays > 0 ? 1 : 2]++;
    resend_lost(c, frame_psn(first_frame), frame_psn(second_frame));
  endtask

  // After a loss, the packets not acknowledged are sent again past the
  // model, so that the next case starts from a connection that is in step.
  task automatic resend_lost(int c, bit [23:0] first_psn, bit [23:0] last_psn);
    for (bit [23:0] psn = first_psn; psn != last_psn + 24'd1; psn++)
      if (!check.acked(c, psn)) begin
        realtime limit = $realtime + 1500.0;
        u_stream.stream.push_frame(req.logged(c, psn), 1'b0, 1'b0);
        while (!check.acked(c, psn) && $realtime < limit)
          @(posedge core_clk);
      end
  endtask

  // Counters that the framing faults move, read around each skew step
  localparam int FRAMING_COUNTERS[4] = '{CNT_RX_PACKETS, CNT_FRAME_ERRORS, CNT_CONN_DROPS, CNT_LANE_RESYNCS};

  task automatic framing_counters(ref bit [31:0] block[4], ref int unsigned expected[4], input string what);
    foreach (FRAMING_COUNTERS[i]) begin
      bit [31:0] value;
      reg_read(REG_COUNTERS + 16'(4 * FRAMING_COUNTERS[i]), value);
      if (what != "" && value - block[i] != 32'(model.count[FRAMING_COUNTERS[i]] - expected[i]))
        mismatch($sformatf("%s: %s rose by %0d, expected %0d", what, counter_name(FRAMING_COUNTERS[i]),
                           value - block[i], model.count[FRAMING_COUNTERS[i]] - expected[i]));
      block[i]    = value;
      expected[i] = model.count[FRAMING_COUNTERS[i]];
    end
  endtask

  // Framing faults and restarts after a short gap at each skew. Case A
  // runs twice per skew, once for each kind of fault, and the restarts
  // alternate the lane reset, open packet B on lane 0 and then lane 1,
  // and take gaps of one to four idle cycles.
  task automatic skew_framing(real skews[], int c, int restart_conn);
    bit [31:0]   block[4];
    int unsigned expected[4];

    framing_cases  = '{0, 0, 0};
    framing_losses = '{0, 0, 0};
    clear_stream();
    framing_counters(block, expected, "");
    foreach (skews[i]) begin
      set_lane_skew(skews[i]);
      framing_fault(c, 1'b0, skews[i]);
      framing_fault(c, 1'b1, skews[i]);
      for (int k = 0; k < 4; k++)
        gap_restart(restart_conn, (i + k) % 2, k < 2 ? 0 : $urandom_range(3, 1), k < 2 ? 1 : $urandom_range(4, 1),
                    k % 2, skews[i]);
      clear_stream();
      framing_counters(block, expected, $sformatf("framing faults at skew %0.3f ns", skews[i]));
    end
    $display("zlarin_tb: packets lost in %0d of %0d framing faults, %0d of %0d restarts with words with no sop, %0d of %0d without",
             framing_losses[0], framing_cases[0], framing_losses[1], framing_cases[1], framing_losses[2],
             framing_cases[2]);
  endtask

  // Framing faults back to back in a proven order, with no packet boundary
  // between them that proves the order again. Each fault is a frame of a
  // connection that is not valid, cut one word before its end with no eop
  // (cut true), or sent whole and followed by one word with no sop. The sop
  // behind fault f opens on lane (first_lane + f) mod 2. Reception resumes
  // at the sop behind the last fault, so the six packets of connection c
  // that follow must all be acknowledged within 2 us of the last word sent.
  task automatic framing_chain(int c, int faults, bit cut, int first_lane, real skew_ns);
    packet_t   p = roce::default_packet();
    frame_t    frame;
    bit [23:0] first_psn;
    bit [23:0] last_psn;
    realtime   limit;
    string     kind = cut ? "frames with no eop" : "frames each followed by a word with no sop";
    string     what = $sformatf("%0d %s in a row at skew %0.3f ns", faults, kind, skew_ns);
    string     missing = "";

    clear_stream();
    lead_in(c, 0, 16 * $urandom_range(40, 8));
    lead_in(c, 1, 16 * $urandom_range(40, 8));
    p.dest_qp = {17'h1CAFE, 7'(INVALID_CONN)};
    for (int f = 0; f < faults; f++) begin
      int words = 2 * $urandom_range(9, 3);
      if ((u_stream.stream.next_word + longint'(words + 1)) % 2 != longint'((first_lane + f) % 2))
        words++;
      p.payload_length = 16 * words - 76;
      p.payload_seed   = $urandom;
      frame = roce::build_frame(p);
      if (cut) begin
        u_stream.stream.push_part(frame, words - 1, 1'b1);
        void'(model.receive(frame, 1'b1));
      end else begin
        send_expect(frame, RESULT_CONN, "packet ahead of a word with no sop");
        push_strays(1);
      end
      model.count[CNT_LANE_RESYNCS]++;
    end

    first_psn = req.next_psn[c];
    for (int i = 0; i < 6; i++)
      send_expect(make_only(c, 4 * $urandom_range(1000, 1)), RESULT_IN_ORDER, {"packet behind ", what});
    last_psn = req.next_psn[c] - 24'd1;

    // ACKs are cumulative, so the last packet's ACK covers all six
    wait_stream_empty();
    limit = $realtime + 2000.0;
    while (!check.acked(c, last_psn) && $realtime < limit)
      @(posedge core_clk);
    for (bit [23:0] psn = first_psn; psn != last_psn + 24'd1; psn++)
      if (!check.acked(c, psn)) begin
        mismatch($sformatf("%s, packet %0d behind them: no ACK of connection %0d PSN %h within 2000 ns", what,
                           psn - first_psn + 1, c, psn));
        missing = $sformatf("%s %0d", missing, psn - first_psn + 1);
      end
    framing_cases[0]++;
    if (missing != "") begin
      framing_losses[0]++;
      $display("zlarin_tb: %s, first packet behind them on lane %0d: packets%s not acknowledged", what,
               (first_lane + faults - 1) % 2, missing);
    end
    resend_lost(c, first_psn, last_psn);
  endtask

  // Chains of three and four faults of each kind at each skew, with the
  // counters read around each skew
  task automatic skew_chains(real skews[], int c);
    bit [31:0]   block[4];
    int unsigned expected[4];

    framing_cases  = '{0, 0, 0};
    framing_losses = '{0, 0, 0};
    clear_stream();
    framing_counters(block, expected, "");
    foreach (skews[i]) begin
      set_lane_skew(skews[i]);
      for (int k = 0; k < 4; k++)
        framing_chain(c, 3 + k / 2, k % 2 == 0, (i + k) % 2, skews[i]);
      clear_stream();
      framing_counters(block, expected, $sformatf("chains of framing faults at skew %0.3f ns", skews[i]));
    end
    $display("zlarin_tb: packets lost behind %0d of %0d chains of framing faults", framing_losses[0],
             framing_cases[0]);
  endtask

  // Framing faults back to back in a proven order at line rate: packets of
  // a connection that is not valid, each followed at once by strays[i]
  // words with no sop, then three packets of connection c, the first at its
  // expected PSN. Every packet behind a fault starts at its sop, so each
  // fault is one connection drop and one resync, and the three packets must
  // be acknowledged within 2 us of the last word sent. With same_lane set,
  // every faulty packet opens on the lane of the first.
  localparam int ROUND_COUNTERS[5] = '{CNT_RX_PACKETS, CNT_HEADER_ERRORS, CNT_FRAME_ERRORS, CNT_CONN_DROPS,
                                       CNT_LANE_RESYNCS};

  int round_cases;
  int round_losses;

  task automatic fault_round(int c, int strays[], int payloads[], bit same_lane, int first_lane, real skew_ns);
    packet_t     p = roce::default_packet();
    frame_t      frame;
    bit [31:0]   block[5];
    int unsigned expected[5];
    bit [23:0]   first_psn;
    bit [23:0]   last_psn;
    realtime     limit;
    string       what = "";
    string       missing = "";

    foreach (strays[i])
      what = {what, i == 0 ? "" : ", ", $sformatf("%0d", strays[i])};
    what = $sformatf("%0d packets followed by %s words with no sop at skew %0.3f ns", strays.size(), what, skew_ns);

    clear_stream();
    foreach (ROUND_COUNTERS[i]) begin
      reg_read(REG_COUNTERS + 16'(4 * ROUND_COUNTERS[i]), block[i]);
      expected[i] = model.count[ROUND_COUNTERS[i]];
    end
    lead_in(c, 1 - first_lane, 16 * $urandom_range(40, 8));
    lead_in(c, first_lane, 16 * $urandom_range(40, 8));

    // faulty packets
    p.dest_qp = {17'h1CAFE, 7'(INVALID_CONN)};
    foreach (strays[i]) begin
      p.payload_length = payloads[i];
      p.payload_seed   = $urandom;
      frame = roce::build_frame(p);
      if (same_lane && ((frame.size() + 15) / 16 + strays[i]) % 2 != 0) begin
        p.payload_length += 16;
        frame = roce::build_frame(p);
      end
      send_expect(frame, RESULT_CONN, {"packet ahead of words with no sop, ", what});
      push_strays(strays[i]);
      model.count[CNT_LANE_RESYNCS]++;
    end

    // packets of the valid connection
    first_psn = req.next_psn[c];
    for (int i = 0; i < 3; i++)
      send_expect(make_only(c, 4 * $urandom_range(600, 1)), RESULT_IN_ORDER, {"packet behind ", what});
    last_psn = req.next_psn[c] - 24'd1;

    wait_stream_empty();
    limit = $realtime + 2000.0;
    while (!check.acked(c, last_psn) && $realtime < limit)
      @(posedge core_clk);
    for (bit [23:0] psn = first_psn; psn != last_psn + 24'd1; psn++)
      if (!check.acked(c, psn)) begin
        mismatch($sformatf("%s, packet %0d behind them: no ACK of connection %0d PSN %h within 2000 ns", what,
                           psn - first_psn + 1, c, psn));
        missing = $sformatf("%s %0d", missing, psn - first_psn + 1);
      end
    clear_stream();
    foreach (ROUND_COUNTERS[i]) begin
      bit [31:0] value;
      reg_read(REG_COUNTERS + 16'(4 * ROUND_COUNTERS[i]), value);
      if (value - block[i] != 32'(model.count[ROUND_COUNTERS[i]] - expected[i]))
        mismatch($sformatf("%s: %s rose by %0d, expected %0d", what, counter_name(ROUND_COUNTERS[i]),
                           value - block[i], model.count[ROUND_COUNTERS[i]] - expected[i]));
    end
    round_cases++;
    if (missing != "") begin
      round_losses++;
      $display("zlarin_tb: %s: packets%s not acknowledged", what, missing);
    end
    resend_lost(c, first_psn, last_psn);
  endtask

  // Payloads of the faulty packets, one in four of them short
  function automatic void round_payloads(int count, output int payloads[]);
    payloads = new[count];
    foreach (payloads[i])
      payloads[i] = $urandom_range(3) == 0 ? $urandom_range(40) : $urandom_range(600, 60);
  endfunction

  // Five rounds at each skew: four faults of four words on one lane, four
  // words after each of two to six faults, the two mixes of the fault
  // report, and a random mix
  task automatic fault_rounds(real skews[], int c);
    int mix_long[]  = '{2, 4, 3, 4, 4, 3};
    int mix_short[] = '{2, 2, 3};
    int strays[];
    int payloads[];

    round_cases  = 0;
    round_losses = 0;
    foreach (skews[i]) begin
      set_lane_skew(skews[i]);

      strays = '{4, 4, 4, 4};
      payloads = new[4];
      foreach (payloads[j])
        payloads[j] = $urandom_range(580, 60);
      fault_round(c, strays, payloads, 1'b1, i % 2, skews[i]);

      strays = new[$urandom_range(6, 2)];
      foreach (strays[j])
        strays[j] = 4;
      round_payloads(strays.size(), payloads);
      fault_round(c, strays, payloads, 1'b0, 1 - i % 2, skews[i]);

      round_payloads(mix_long.size(), payloads);
      fault_round(c, mix_long, payloads, 1'b0, i % 2, skews[i]);

      payloads = new[mix_short.size()];
      foreach (payloads[j])
        payloads[j] = $urandom_range(40);
      fault_round(c, mix_short, payloads, 1'b0, 1 - i % 2, skews[i]);

      strays = new[$urandom_range(6, 2)];
      foreach (strays[j])
        strays[j] = $urandom_range(4, 2);
      round_payloads(strays.size(), payloads);
      fault_round(c, strays, payloads, 1'b0, i % 2, skews[i]);
    end
    $display("zlarin_tb: packets lost behind %0d of %0d rounds of framing faults", round_losses, round_cases);
  endtask

  int short_stops;
  int short_stop_losses;

  // As a stop above, but the cut probe runs past the flush bound and the
  // packet follows the stop after one idle cycle, a gap of two words.
  task automatic skew_short_stop(int c, int lane, real skew_ns, int tail);
    packet_t p = roce::default_packet();
    frame_t  frame;
    int      idle_cycles = 1;

    void'($value$plusargs("stop_idle=%d", idle_cycles));

    clear_stream();
    p.dest_qp        = {17'h1CAFE, 7'(INVALID_CONN)};
    p.payload_length = 16 * tail - 76;
    p.payload_seed   = $urandom;
    push_probe_frame(roce::build_frame(p), PROBE_CUT);
    repeat (10) @(posedge rx_fclk0);
    pulse_lane_reset(lane);
    wait_flush();
    if (u_stream.stream.pending() == 0)
      mismatch($sformatf("short stop at skew %0.2f ns: the cut probe of %0d words ended inside the flush",
                         skew_ns, tail));
    u_stream.stream.push_idle(idle_cycles);
    frame = make_only(c, 16 * $urandom_range(16, 1));
    send_expect(frame, RESULT_IN_ORDER, "packet two idle words after a stop");
    wait_acked(c, frame_psn(frame), 2000.0,
               $sformatf("stop and two idle words after a restart at skew %0.2f ns, lane %0d reset, %0d words",
                         skew_ns, lane, tail));
    short_stops++;
    if (!check.acked(c, frame_psn(frame)))
      short_stop_losses++;
    resend_lost(c, frame_psn(frame), frame_psn(frame));
  endtask

  // A restart in mid-stream as above, inside the first-sop skews, with the
  // lane reset reset_at cycles into a cut packet of 136 cycles. The first
  // packet after it, for a connection that is not valid, loses a lane 0
  // word from_end words before its eop. Near +1.28 ns that packet can open
  // before a packet boundary has proven the lane order. The word behind the lost one
  // follows an idle slot of its lane only, which is no gap in the stream.
  // Reception resumes at the next sop, so the packet behind must arrive
  // whole, with one resync.
  task automatic restart_lost_word(int c, int other, int lane, real skew_ns, int reset_at, int from_end);
    packet_t   p = roce::default_packet();
    frame_t    frame = make_only(c, 4096);
    frame_t    broken;
    frame_t    behind;
    int        lost;
    bit [31:0] resyncs_before;
    bit [31:0] resyncs_after;
    string     what = $sformatf("restart at skew %0.2f ns, lane %0d reset at cycle %0d, lane 0 word lost %0d words before the eop",
                                skew_ns, lane, reset_at, from_end);

    clear_stream();
    reg_read(REG_COUNTERS + 16'(4 * CNT_LANE_RESYNCS), resyncs_before);
    u_stream.stream.push_frame(frame, 1'b0, 1'b0);
    void'(model.receive(frame, 1'b1));
    p.dest_qp        = {17'h1CAFE, 7'(INVALID_CONN)};
    p.payload_length = 16 * $urandom_range(40, 20);
    p.payload_seed   = $urandom;
    broken = roce::build_frame(p);
    lost = (broken.size() + 15) / 16 - from_end;
    if ((u_stream.stream.next_word + longint'(lost)) % 2 != 0)
      lost--;
    u_stream.stream.push_frame(broken, 1'b0, 1'b0, lost, 1);
    void'(model.receive(broken, 1'b1));
    behind = make_only(other, 16 * $urandom_range(64, 1));
    send_expect(behind, RESULT_IN_ORDER, "packet behind a lost word after a restart");
    repeat (reset_at) @(posedge rx_fclk0);
    pulse_lane_reset(lane);
    wait_acked(other, frame_psn(behind), 2000.0, what);
    clear_stream();

    reg_read(REG_COUNTERS + 16'(4 * CNT_LANE_RESYNCS), resyncs_after);
    if (resyncs_after - resyncs_before != 32'd1)
      mismatch($sformatf("%s: %0d resyncs, expected 1", what, resyncs_after - resyncs_before));
    model.count[CNT_LANE_RESYNCS] += resyncs_after - resyncs_before;
    send_expect(frame, RESULT_IN_ORDER, "retransmission after a restart and a lost word");
    wait_acked(c, frame_psn(frame), 2000.0, {what, ", retransmission"});
  endtask

  // A lane reset on an idle stream, 90 core cycles, then X on lane x_lane
  task automatic idle_reset_first_lost(int c, int reset_lane, int x_lane, real skew_ns, bit sop_lost = 1'b0);
    clear_stream();
    if (u_stream.stream.next_lane() != x_lane)
      shift_lane();
    pulse_lane_reset(reset_lane);
    wait_core(90);
    first_word_lost(c, $sformatf("lane %0d reset on an idle stream at skew %0.3f ns, X on lane %0d%s",
                                 reset_lane, skew_ns, x_lane, sop_lost ? " without words 0 and 2" : ""),
                    sop_lost);
  endtask

  // Packets of connection c at line rate, a stop of 8 to 16 lane cycles,
  // then X on lane x_lane
  task automatic stop_first_lost(int c, int x_lane, real skew_ns);
    int idle_cycles = $urandom_range(16, 8);

    clear_stream();
    lead_in(c, 1 - x_lane, 16 * $urandom_range(40, 8));
    lead_in(c, x_lane, 16 * $urandom_range(40, 8));
    u_stream.stream.push_idle(idle_cycles);
    first_word_lost(c, $sformatf("stop of %0d cycles in traffic at skew %0.3f ns, X on lane %0d",
                                 idle_cycles, skew_ns, x_lane));
  endtask

  // Per skew, both lane resets with X on each lane, two lane resets whose
  // X loses its words 0 and 2, and two stops. The counters are read
  // around each group.
  task automatic skew_first_lost(real skews[], int c);
    bit [31:0]   block[8];
    int unsigned expected[8];

    first_lost_cases  = 0;
    first_lost_losses = 0;
    sop_lost_cases    = 0;
    sop_lost_losses   = 0;
    clear_stream();
    restart_counters(block, expected, "");
    foreach (skews[i]) begin
      set_lane_skew(skews[i]);
      for (int k = 0; k < 4; k++)
        idle_reset_first_lost(c, k / 2, (i + k) % 2, skews[i]);
      clear_stream();
      restart_counters(block, expected, $sformatf("lane resets and X with its word 1 lost at skew %0.3f ns",
                                                  skews[i]));

      for (int k = 0; k < 2; k++)
        idle_reset_first_lost(c, k, (i + k) % 2, skews[i], 1'b1);
      clear_stream();
      restart_counters(block, expected, $sformatf("lane resets and X with its words 0 and 2 lost at skew %0.3f ns",
                                                  skews[i]));

      for (int k = 0; k < 2; k++)
        stop_first_lost(c, (i + k) % 2, skews[i]);
      clear_stream();
      restart_counters(block, expected, $sformatf("stops in traffic and X with its word 1 lost at skew %0.3f ns",
                                                  skews[i]));
    end
    $display("zlarin_tb: packets behind X lost in %0d of %0d restarts", first_lost_losses, first_lost_cases);
    $display("zlarin_tb: packets behind X without words 0 and 2 lost in %0d of %0d restarts", sop_lost_losses,
             sop_lost_cases);
  endtask

  // Rounds of a lost word
  localparam int FAULT_CONN = 40;

  int slip_cases;
  int slip_losses;

  // A frame of exactly words stream words
  function automatic frame_t frame_of_words(packet_t p, int words, string what);
    frame_t frame;
    int     room = (16 * words - (roce::has_reth(p.opcode) ? 74 : 58)) / 4 * 4;
    p.payload_length = room - 4 * $urandom_range(room / 4 < 3 ? room / 4 : 3);
    p.payload_seed   = $urandom;
    frame = roce::build_frame(p);
    if ((frame.size() + 15) / 16 != words)
      mismatch($sformatf("%s: frame of %0d bytes is not %0d words", what, frame.size(), words));
    return frame;
  endfunction

  // Idle cycles on both lanes in front of stream word index
  function automatic void insert_idle(longint unsigned index, int cycles, string what);
    lane_word_t idle_word = '{data: '0, ctrl: '0, idle: 1'b1, lost: 1'b0, mark: 1'b0, index: -1};
    for (int lane = 0; lane < 2; lane++) begin
      int position = -1;
      foreach (u_stream.stream.lane_queue[lane][i])
        if (position < 0 && !u_stream.stream.lane_queue[lane][i].idle &&
            u_stream.stream.lane_queue[lane][i].index >= longint'(index))
          position = i;
      if (position < 0)
        mismatch($sformatf("%s: no word from %0d on lane %0d", what, index, lane));
      else
        for (int k = 0; k < cycles; k++)
          u_stream.stream.lane_queue[lane].insert(position, idle_word);
    end
  endfunction

  // Counters that a round moves, compared with the model around it. A
  // framing fault among the words discarded after the slip may count one
  // more resync (resync_slack), which the model then takes. unseen is the
  // number of connection drops that the block did not count.
  task automatic slip_counters(ref bit [31:0] block[8], ref int unsigned expected[8], input string what,
                               input int resync_slack, output longint unseen);
    unseen = 0;
    foreach (RESTART_COUNTERS[i]) begin
      bit [31:0] value;
      longint    rise;
      longint    low;
      string     note = "";
      reg_read(REG_COUNTERS + 16'(4 * RESTART_COUNTERS[i]), value);
      rise = longint'(value - block[i]);
      low  = longint'(model.count[RESTART_COUNTERS[i]] - expected[i]);
      if (RESTART_COUNTERS[i] == CNT_CONN_DROPS && rise < low) begin
        unseen = low - rise;
        note   = $sformatf(", so %0d of Y1 to Y6 were not seen", unseen);
      end
      if (RESTART_COUNTERS[i] == CNT_LANE_RESYNCS && rise > low && rise <= low + resync_slack)
        model.count[CNT_LANE_RESYNCS] += int'(rise - low);
      else if (what != "" && rise != low) begin
        if (RESTART_COUNTERS[i] == CNT_LANE_RESYNCS && resync_slack > 0)
          note = $sformatf(" to %0d", low + resync_slack);
        mismatch($sformatf("%s: %s rose by %0d, expected %0d%s", what, counter_name(RESTART_COUNTERS[i]),
                           rise, low, note));
      end
      block[i]    = value;
      expected[i] = model.count[RESTART_COUNTERS[i]];
    end
  endtask

  // A word lost in a running stream with framing faults before the next
  // sop. Packets W (8 words) and P (17 words) of connection F carry the
  // frame error bit and open on lane 0 after an idle gap. P loses its word
  // 8, and both lanes pause for 30 to 60 cycles behind its word 9. Its
  // words 10 to 16 follow, then as many words with no sop as strays gives.
  // With cut set, P ends without its eop one or two words early and a
  // four-word packet of F opens right behind it. Six packets of a
  // connection that is not valid (Y1 to Y6) and three of connection c (Z1
  // to Z3) follow at line rate. Reception resumes at the first sop after
  // the slip, so every Y is a connection drop and every Z must be
  // acknowledged within 2 us of the last word sent. The slip counts one
  // resync.
  task automatic slip_round(int c, int round, int strays, bit cut, real skew_ns, ref bit [31:0] block[8],
                            ref int unsigned expected[8]);
    packet_t         p = roce::default_packet();
    packet_t         short_packet;
    frame_t          frame;
    longint unsigned start;
    longint unsigned middle;
    int              idle_slots = $urandom_range(60, 30);
    int              cut_words = 15 + round % 2;
    int unsigned     naks_before = check.naks_seen[c];
    bit [23:0]       first_psn;
    bit [23:0]       last_psn;
    longint          unseen;
    realtime         limit;
    string           what;
    string           missing = "";

    if (cut)
      what = $sformatf("P cut after %0d words and a four-word packet", cut_words);
    else if (strays == 0)
      what = "Y1 right behind the eop of P";
    else if (strays == 1)
      what = "one word with no sop behind the eop of P";
    else
      what = $sformatf("%0d words with no sop behind the eop of P", strays);
    what = $sformatf("lost word round %0d at skew %0.3f ns, %s", round, skew_ns, what);

    // earlier traffic and an idle gap
    clear_stream();
    lead_in(c, 1, 16 * $urandom_range(40, 8));
    lead_in(c, 0, 16 * $urandom_range(40, 8));
    u_stream.stream.push_idle(int'(real'($urandom_range(120, 20)) * core_period_ns / rx_period_ns));

    // W and P
    p.dest_qp = {17'h1CAFE, 7'(FAULT_CONN)};
    send_expect(frame_of_words(p, 8, what), RESULT_FRAME_ERROR, {"packet W, ", what}, 1'b1);
    start = u_stream.stream.next_word;
    frame = frame_of_words(p, 17, what);
    void'(model.receive(frame, 1'b1));
    if (cut)
      u_stream.stream.push_part(frame, cut_words, 1'b1);
    else
      u_stream.stream.push_frame(frame, 1'b1, 1'b0);
    model.count[CNT_LANE_RESYNCS]++;
    begin
      int found = 0;
      foreach (u_stream.stream.lane_queue[0][i])
        if (u_stream.stream.lane_queue[0][i].index == longint'(start + 8)) begin
          u_stream.stream.lane_queue[0][i].lost = 1'b1;
          found++;
        end
      if (start % 2 != 0)
        mismatch($sformatf("%s: P opens on lane 1", what));
      if (found != 1)
        mismatch($sformatf("%s: word 8 of P found %0d times on lane 0", what, found));
    end
    insert_idle(start + 10, idle_slots, what);

    // framing fault of the sender
    if (cut) begin
      short_packet = p;
      short_packet.opcode = OP_WRITE_MIDDLE;
      send_expect(frame_of_words(short_packet, 4, what), RESULT_FRAME_ERROR, {"four-word packet, ", what},
                  1'b1);
    end
    else
      push_strays(strays);

    // Y1 to Y6, then Z1 to Z3
    p.dest_qp = {17'h1CAFE, 7'(INVALID_CONN)};
    for (int i = 0; i < 6; i++) begin
      p.payload_length = $urandom_range(400, 10);
      p.payload_seed   = $urandom;
      send_expect(roce::build_frame(p), RESULT_CONN, $sformatf("packet Y%0d, %s", i + 1, what));
    end
    first_psn = req.next_psn[c];
    middle    = u_stream.stream.next_word + 2;
    for (int i = 0; i < 3; i++)
      send_expect(make_only(c, 4 * $urandom_range(150, 1)), RESULT_IN_ORDER,
                  $sformatf("packet Z%0d, %s", i + 1, what));
    last_psn = req.next_psn[c] - 24'd1;

    wait_stream_empty();
    limit = $realtime + 2000.0;
    while (!check.acked(c, last_psn) && $realtime < limit)
      @(posedge core_clk);
    for (bit [23:0] psn = first_psn; psn != last_psn + 24'd1; psn++)
      if (!check.acked(c, psn)) begin
        mismatch($sformatf("%s, packet Z%0d: no ACK of connection %0d PSN %h within 2000 ns", what,
                           psn - first_psn + 1, c, psn));
        missing = $sformatf("%s Z%0d", missing, psn - first_psn + 1);
      end
    if (check.naks_seen[c] != naks_before)
      mismatch($sformatf("%s: connection %0d sent %0d NAKs, expected none", what, c,
                         check.naks_seen[c] - naks_before));
    clear_stream();
    skew_seen(middle, skew_ns, what);
    slip_counters(block, expected, what, cut || strays > 0, unseen);

    slip_cases++;
    if (missing != "" || unseen != 0) begin
      slip_losses++;
      if (missing == "")
        missing = " none";
      $display("zlarin_tb: %s: %0d of Y1 to Y6 not seen, Z not acknowledged:%s", what, unseen, missing);
      resend_lost(c, first_psn, last_psn);
      clear_stream();
      slip_counters(block, expected, "", 0, unseen);
    end
  endtask

  // One round per skew. strays of -1 stands for the cut P, and the round
  // with none is the control, with Y1 right behind the eop of P.
  task automatic slip_rounds(real skews[], int c);
    int          strays[12] = '{3, 1, -1, 4, 2, 0, 3, -1, 1, 4, 2, -1};
    bit [31:0]   block[8];
    int unsigned expected[8];
    longint      unseen;

    slip_cases  = 0;
    slip_losses = 0;
    clear_stream();
    slip_counters(block, expected, "", 0, unseen);
    foreach (strays[i]) begin
      real skew_ns = skews[i % skews.size()];
      set_lane_skew(skew_ns);
      slip_round(c, i + 1, strays[i] < 0 ? 0 : strays[i], strays[i] < 0, skew_ns, block, expected);
    end
    $display("zlarin_tb: packets lost behind %0d of %0d rounds of a lost word", slip_losses, slip_cases);
  endtask

  task automatic test_skew();
    int        c = 33;
    int        other = 34;
    real       skews[] = '{0.0, 1.28, -0.34, 1.5, -0.5, 1.78, 0.4, -1.1, -0.9, 2.1, -1.28, 2.56, 2.4};
    int        gaps[4] = '{0, 1, 2, 5};
    real       stops[] = '{2.56, -1.28};
    real       lost_skews[] = '{1.1, 1.28};
    real       framing[];
    real       chains[] = '{-1.0, 2.0, 2.5, 0.6};
    real       rounds[] = '{1.76, -1.28, 0.5, 2.56, -0.6};
    real       first_lost[] = '{-1.23, -1.06, -0.35, 0.10, 0.33, 0.60, 1.79, 2.48};
    real       slips[] = '{-1.28, 2.56, -1.0, 2.1, -0.6, 1.6, -0.2, 1.2, 0.3, 0.8, -1.25, 2.4};
    int        tail_first = 60;
    int        tail_last = 100;
    int        pause_at = -1;
    int        first = 0;
    real       only;
    bit [31:0] resyncs_before;
    bit [31:0] resyncs_after;

    // +skew_ns=X +skew_step=N repeats step N of the sweep at skew X.
    // +skew_stop runs the stops alone, and +stop_ns, +tail_first and
    // +tail_last narrow them, and +stop_pause=N pauses the leading lane N
    // cycles after each reset. +skew_framing runs the framing faults
    // alone, and +framing_ns=X at one skew. +skew_chains runs chains of
    // three and four faults in a row alone. +skew_rounds runs the rounds
    // of faults behind packets alone, and +rounds_ns=X at one skew.
    // +skew_first_lost runs the restarts that lose the first word of a
    // lane alone, and +first_lost_ns=X at one skew. +skew_slips runs the
    // rounds of a lost word alone, and +slips_ns=X at one skew.
    framing = new[skews.size() + 2];
    foreach (skews[i])
      framing[i] = skews[i];
    framing[skews.size()]     = 0.189;
    framing[skews.size() + 1] = 0.6;
    if ($value$plusargs("skew_ns=%f", only)) begin
      void'($value$plusargs("skew_step=%d", first));
      skews      = '{only};
      stops      = '{};
      framing    = '{};
      chains     = '{};
      rounds     = '{};
      first_lost = '{};
      slips      = '{};
    end
    if ($test$plusargs("skew_stop")) begin
      skews      = '{};
      framing    = '{};
      chains     = '{};
      rounds     = '{};
      first_lost = '{};
      slips      = '{};
    end
    if ($test$plusargs("skew_framing")) begin
      skews      = '{};
      stops      = '{};
      chains     = '{};
      rounds     = '{};
      first_lost = '{};
      slips      = '{};
    end
    if ($test$plusargs("skew_chains")) begin
      skews      = '{};
      stops      = '{};
      framing    = '{};
      rounds     = '{};
      first_lost = '{};
      slips      = '{};
    end
    if ($test$plusargs("skew_rounds")) begin
      skews      = '{};
      stops      = '{};
      framing    = '{};
      chains     = '{};
      first_lost = '{};
      slips      = '{};
    end
    if ($test$plusargs("skew_lost")) begin
      skews      = '{};
      stops      = '{};
      framing    = '{};
      chains     = '{};
      rounds     = '{};
      first_lost = '{};
      slips      = '{};
    end
    if ($test$plusargs("skew_first_lost")) begin
      skews      = '{};
      stops      = '{};
      framing    = '{};
      chains     = '{};
      rounds     = '{};
      slips      = '{};
    end
    if ($test$plusargs("skew_slips")) begin
      skews      = '{};
      stops      = '{};
      framing    = '{};
      chains     = '{};
      rounds     = '{};
      first_lost = '{};
    end
    if (slips.size() > 0 && $value$plusargs("slips_ns=%f", only))
      slips = '{only};
    if (first_lost.size() > 0 && $value$plusargs("first_lost_ns=%f", only))
      first_lost = '{only};
    if (rounds.size() > 0 && $value$plusargs("rounds_ns=%f", only))
      rounds = '{only};
    if ($value$plusargs("framing_ns=%f", only)) begin
      framing = '{only};
      if (chains.size() > 0)
        chains = '{only};
    end
    if ($value$plusargs("stop_ns=%f", only))
      stops = '{only};
    void'($value$plusargs("tail_first=%d", tail_first));
    void'($value$plusargs("tail_last=%d", tail_last));
    void'($value$plusargs("stop_pause=%d", pause_at));

    start_run();
    configure_conn(c, 24'($urandom));
    configure_conn(other, 24'($urandom));

    foreach (skews[i]) begin
      int step = first + i;
      set_lane_skew(skews[i]);
      skew_lost_word(c, other, step % 2, skews[i]);
      skew_restart(c, other, step % 2, skews[i], gaps[step % 4]);
      skew_idle_restart(c, 1 - step % 2, step % 2);
    end

    // lost words in the first packet after a restart
    if (skews.size() > 1 || $test$plusargs("skew_lost"))
      foreach (lost_skews[i]) begin
        set_lane_skew(lost_skews[i]);
        for (int reset_at = 58; reset_at <= 70; reset_at += 3)
          for (int from_end = 2; from_end <= 6; from_end += 2)
            restart_lost_word(c, other, (i + reset_at) % 2, lost_skews[i], reset_at, from_end);
      end

    if (first_lost.size() > 0)
      skew_first_lost(first_lost, c);

    if (framing.size() > 0) begin
      configure_conn(35, 24'($urandom));
      configure_conn(36, 24'($urandom));
      skew_framing(framing, 35, 36);
    end
    if (chains.size() > 0) begin
      configure_conn(38, 24'($urandom));
      skew_chains(chains, 38);
    end
    if (rounds.size() > 0) begin
      configure_conn(39, 24'($urandom));
      fault_rounds(rounds, 39);
    end

    // Stops after a restart, at both ends. Slips there are not bounded.
    reg_read(REG_COUNTERS + 16'(4 * CNT_LANE_RESYNCS), resyncs_before);
    foreach (stops[i]) begin
      set_lane_skew(stops[i]);
      for (int tail = tail_first; tail <= tail_last; tail += 2)
        skew_stop(other, (tail / 2 + i) % 2, stops[i], tail, tail % 4 == 0, pause_at);
    end
    // Stops with the leading lane paused for three cycles while the hunt
    // may hold a wrong order, which moves the skew across its range
    if (skews.size() > 1)
      foreach (stops[i]) begin
        set_lane_skew(stops[i]);
        for (int tail = 70; tail <= 140; tail += 2)
          skew_stop(other, (tail / 2 + i) % 2, stops[i], tail, tail % 4 == 0, 30);
      end
    short_stops       = 0;
    short_stop_losses = 0;
    if (stops.size() > 0)
      configure_conn(37, 24'($urandom));
    foreach (stops[i]) begin
      set_lane_skew(stops[i]);
      for (int tail = 190; tail <= 230; tail += 4)
        skew_short_stop(37, (tail / 4 + i) % 2, stops[i], tail);
    end
    if (short_stops > 0)
      $display("zlarin_tb: short stops lost the packet behind them in %0d of %0d cases", short_stop_losses,
               short_stops);
    clear_stream();
    reg_read(REG_COUNTERS + 16'(4 * CNT_LANE_RESYNCS), resyncs_after);
    model.count[CNT_LANE_RESYNCS] += resyncs_after - resyncs_before;
    if (skews.size() > 0)
      wait_acked(c, req.next_psn[c] - 24'd1, 3000.0, "packets after the skew steps");

    if (slips.size() > 0) begin
      configure_conn(41, 24'($urandom));
      slip_rounds(slips, 41);
    end

    finish_run();
  endtask
