// ===========================================================================
// ack_unit_tb.sv -- ack unit and TX lane: word order, content, coalescing
// ===========================================================================

`timescale 1ns/1ps

module ack_unit_tb;

  import zlarin_pkg::*;

  string test_name;
  int    seed;
  int    cycles_to_run;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles_to_run))
      cycles_to_run = 20000;
    void'($urandom(seed));
  end

  // =========================================================================
  // Device: ack unit feeding the TX lane
  // =========================================================================

  logic              clk = 1'b0;
  logic              rst_n;
  logic              scan_en = 1'b0;
  logic              done_valid;
  logic [CONN_W-1:0] done_conn;
  logic [PSN_W-1:0]  done_psn;
  done_status_t      done_status;
  logic              replay_valid;
  logic [CONN_W-1:0] replay_conn;
  logic              nak_valid;
  logic [CONN_W-1:0] nak_conn;
  logic [PSN_W-1:0]  nak_psn;
  logic              epsn_load_valid;
  logic [CONN_W-1:0] epsn_load_conn;
  logic [PSN_W-1:0]  epsn_load_psn;
  logic              word_valid;
  logic [63:0]       word_data;
  logic [7:0]        word_ctrl;
  logic              word_ready;
  logic              tbl_req;
  logic              tbl_write;
  logic [CONN_W-1:0] tbl_conn;
  logic [63:0]       tbl_wdata;
  logic              tbl_ack;
  logic [63:0]       tbl_rdata;
  logic              ev_acks_sent;
  logic              ev_naks_sent;
  logic              ev_replays_sent;
  logic              tx_fclk;
  logic [63:0]       tx_data;
  logic [7:0]        tx_ctrl;
  logic              tx_valid;

  always #0.5 clk = ~clk;

  ack_unit dut (.*);

  tx_lane u_tx (
    .clk        (clk),
    .rst_n      (rst_n),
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
  // Reference
  // =========================================================================

  localparam int CONNS_USED = 12;

  typedef struct {
    bit [23:0] done_next;
    bit [23:0] completion_next;
    bit [23:0] start_psn;
    bit [23:0] released_next;
    bit        failed;
    bit        ack;
    bit        nak;
    bit [23:0] nak_psn;
    bit        replay;
    bit        fatal;
    bit [1:0]  fatal_status;
    bit        last_valid;
    bit [7:0]  last_syndrome;
    bit [23:0] last_psn;
    bit        ack_sent;
    bit [23:0] ack_sent_psn;
  } conn_t;

  conn_t     conn [CONNECTIONS];
  bit [71:0] expected_words [$];
  bit [71:0] sent_words [$];
  int        errors;
  longint    cycle;
  int        count_ack;
  int        count_nak;
  int        count_replay;
  int        count_fatal;
  int        count_acks_event;
  int        count_naks_event;
  int        count_replays_event;
  bit [6:0]  ack_last;

  // An ACK assembled while its connection's NAK 0x60 is due is cancelled
  // the next cycle and left pending behind the NAK, unless a NAK request
  // of the connection comes in its assembly cycle.
  bit        defer_held;
  int        defer_conn;
  bit        deferred;
  int        deferred_conn;

  function automatic void fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Inputs change a little after the edge, away from the sampling edge
  task automatic next_cycle();
    @(posedge clk);
    #0.2;
  endtask

  function automatic bit [71:0] word_of(int c, bit [7:0] syndrome, bit [23:0] psn, bit replay);
    bit nak    = syndrome != SYN_ACK;
    bit failed = syndrome == SYN_NAK_INVALID || syndrome == SYN_NAK_ACCESS || syndrome == SYN_NAK_OPERATION;
    return {5'd0, failed, replay, nak, 1'b0, 7'(c), 24'd0, syndrome, psn};
  endfunction

  // NAK readiness: every packet before its PSN has completed
  function automatic bit nak_is_ready(int c);
    bit [23:0] d = conn[c].done_next - conn[c].nak_psn;
    return !d[23];
  endfunction

  // =========================================================================
  // Checker, each cycle at the falling edge
  // =========================================================================

  bit checking;

  // completion captured last cycle, as in the unit's update stage
  bit           staged_valid;
  int           staged_conn;
  bit [23:0]    staged_psn;
  done_status_t staged_status;

  task automatic check_cycle();
    int        kind   = int'(dut.select_kind);
    int        c_sel  = int'(dut.select_conn);
    int        stage  = int'(dut.stage_kind);
    int        c      = int'(dut.stage_conn);
    bit        live   = dut.stage_live;
    bit [CONNECTIONS-1:0] fatal_set;
    bit [CONNECTIONS-1:0] nak_set;
    bit [CONNECTIONS-1:0] replay_set;
    bit [CONNECTIONS-1:0] ack_set;
    bit [CONNECTIONS-1:0] nak_pending_set;

    // pending sets as the reference sees them
    for (int i = 0; i < CONNECTIONS; i++) begin
      fatal_set[i]  = conn[i].fatal;
      nak_set[i]    = conn[i].nak && nak_is_ready(i);
      nak_pending_set[i] = conn[i].nak;
      replay_set[i] = conn[i].replay;
      ack_set[i]    = conn[i].ack;
    end
    if (dut.fatal_pending !== fatal_set)
      fail("fatal NAKs pending differ");
    // NAK readiness is found by a background check, so the unit may see it
    // later than the reference, never earlier
    if (((dut.nak_pending & dut.nak_ready) & ~nak_set) != '0)
      fail($sformatf("NAK ready before its completions: %h", (dut.nak_pending & dut.nak_ready) & ~nak_set));
    if (dut.nak_pending !== nak_pending_set)
      fail("NAKs pending differ");
    nak_set = dut.nak_pending & dut.nak_ready;
    if (dut.replay_pending !== replay_set)
      fail("replays pending differ");
    if (dut.ack_pending !== ack_set)
      fail("ACKs pending differ");

    // selection order: failure NAKs, sequence NAKs, replays, ACKs in turn
    if (kind == 1 && !fatal_set[c_sel])
      fail("failure NAK selected with none pending");
    if (kind == 2 && (fatal_set != 0 || !nak_set[c_sel]))
      fail("sequence NAK selected out of order");
    if (kind == 3 && (fatal_set != 0 || nak_set != 0 || !replay_set[c_sel]))
      fail("replay selected out of order");
    if (kind == 4) begin
      bit [6:0] want = ack_last;
      if (fatal_set != 0 || nak_set != 0 || replay_set != 0 || !ack_set[c_sel])
        fail("ACK selected out of order");
      for (int step = 1; step <= CONNECTIONS; step++) begin
        if (ack_set[7'(ack_last + step)]) begin
          want = 7'(ack_last + step);
          break;
        end
      end
      if (c_sel != want)
        fail($sformatf("ACK for %0d selected, expected %0d in turn", c_sel, want));
      ack_last = 7'(c_sel);
    end
    if (kind == 6 && !(dut.nak_pending[c_sel] && !dut.nak_ready[c_sel]))
      fail("check of a NAK that is not waiting");
    if (kind >= 1 && kind <= 4 && (dut.select_phase || dut.outstanding >= 3'd4))
      fail("selection while the lane has no room");

    // no ACK or NAK 0x60 of a connection whose failure is in the update stage
    if (live && (stage == 2 || stage == 4) && staged_valid && staged_status != DONE_OK && staged_conn == c)
      fail($sformatf("word of kind %0d assembled for %0d after its failure", stage, c));

    // words assembled in this cycle, in order
    if (stage >= 1 && stage <= 4 && live) begin
      case (stage)
        1: begin
          bit [7:0] syndrome = (conn[c].fatal_status == 2'd1) ? SYN_NAK_INVALID
                             : (conn[c].fatal_status == 2'd2) ? SYN_NAK_ACCESS : SYN_NAK_OPERATION;
          expected_words.push_back(word_of(c, syndrome, conn[c].done_next, 1'b0));
          conn[c].last_valid    = 1'b1;
          conn[c].last_syndrome = syndrome;
          conn[c].last_psn      = conn[c].done_next;
          conn[c].fatal         = 1'b0;
          count_fatal++;
        end
        2: begin
          bit [23:0] ahead = conn[c].ack_sent_psn - conn[c].nak_psn;
          if (conn[c].ack_sent && !ahead[23])
            fail($sformatf("NAK 0x60 for %0h of %0d after an ACK for %0h", conn[c].nak_psn, c,
                           conn[c].ack_sent_psn));
          expected_words.push_back(word_of(c, SYN_NAK_SEQUENCE, conn[c].nak_psn, 1'b0));
          conn[c].last_valid    = 1'b1;
          conn[c].last_syndrome = SYN_NAK_SEQUENCE;
          conn[c].last_psn      = conn[c].nak_psn;
          conn[c].nak           = 1'b0;
          count_nak++;
        end
        3: begin
          if (conn[c].last_valid)
            expected_words.push_back(word_of(c, conn[c].last_syndrome, conn[c].last_psn, 1'b1));
          conn[c].replay = 1'b0;
          count_replay++;
        end
        4: begin
          conn[c].ack = 1'b0;
          if (conn[c].nak && nak_is_ready(c)) begin
            defer_held = 1'b1;
            defer_conn = c;
          end else begin
            send_ack(c);
          end
        end
        default: ;
      endcase
    end

    // lane handshake
    if (word_valid && word_ready) begin
      if (expected_words.size() == 0)
        fail("word sent with none expected");
      else if ({word_ctrl, word_data} !== expected_words[0])
        fail($sformatf("word %h, expected %h", {word_ctrl, word_data}, expected_words[0]));
      if (expected_words.size() != 0)
        sent_words.push_back(expected_words.pop_front());
    end
    if (ev_acks_sent)    count_acks_event++;
    if (ev_naks_sent)    count_naks_event++;
    if (ev_replays_sent) count_replays_event++;
  endtask

  function automatic void send_ack(int c);
    expected_words.push_back(word_of(c, SYN_ACK, conn[c].done_next - 24'd1, 1'b0));
    conn[c].last_valid    = 1'b1;
    conn[c].last_syndrome = SYN_ACK;
    conn[c].last_psn      = conn[c].done_next - 24'd1;
    conn[c].ack_sent      = 1'b1;
    conn[c].ack_sent_psn  = conn[c].done_next - 24'd1;
    count_ack++;
  endfunction

  // Requests of this cycle take effect at its end, after the words above.
  // Completions and connection starts pass the unit's update stage first,
  // so they take effect at the end of the next cycle.
  task automatic apply_requests();
    bit staged_failed = staged_valid && staged_status != DONE_OK;
    bit nak_taken     = nak_valid && !conn[nak_conn].fatal
                     && !(done_valid && done_status != DONE_OK && done_conn == nak_conn)
                     && !(staged_failed && staged_conn == int'(nak_conn));

    // ACK behind a due NAK
    if (deferred)
      conn[deferred_conn].ack = 1'b1;
    deferred = 1'b0;
    if (defer_held) begin
      if (nak_taken && int'(nak_conn) == defer_conn) begin
        send_ack(defer_conn);
      end else begin
        deferred      = 1'b1;
        deferred_conn = defer_conn;
      end
      defer_held = 1'b0;
    end

    if (replay_valid)
      conn[replay_conn].replay = 1'b1;
    if (nak_taken) begin
      conn[nak_conn].nak     = 1'b1;
      conn[nak_conn].nak_psn = nak_psn;
    end
    if (staged_valid) begin
      int c = staged_conn;
      if (staged_status == DONE_OK) begin
        conn[c].done_next = staged_psn + 24'd1;
        conn[c].ack       = 1'b1;
      end else begin
        conn[c].fatal        = 1'b1;
        conn[c].fatal_status = staged_status;
        conn[c].ack          = 1'b0;
        conn[c].nak          = 1'b0;
      end
    end
    if (dut.update_load) begin
      int c = int'(dut.update_conn);
      conn[c].done_next = conn[c].start_psn;
      conn[c].ack       = 1'b0;
      conn[c].ack_sent  = 1'b0;
      conn[c].nak       = 1'b0;
      conn[c].replay    = 1'b0;
      conn[c].fatal     = 1'b0;
    end
    staged_valid = done_valid;
    if (done_valid) begin
      if (done_psn != conn[done_conn].completion_next)
        fail("stimulus completes out of order");
      staged_conn   = int'(done_conn);
      staged_psn    = done_psn;
      staged_status = done_status;
      conn[done_conn].completion_next = done_psn + 24'd1;
      if (done_status != DONE_OK)
        conn[done_conn].failed = 1'b1;
    end
  endtask

  // ---------------------------------------------------------------- TX pins
  bit [71:0] pin_words [$];

  always @(posedge tx_fclk) begin
    #0.2;
    if (checking && tx_valid === 1'b1)
      pin_words.push_back({tx_ctrl, tx_data});
  end

  // ---------------------------------------------------------------- table 4
  bit        table_active;
  bit        table_is_write;
  int        table_conn;
  bit [63:0] table_data;

  bit [63:0] table_expected;

  // The table access takes the macro in its selection order, so a write
  // is seen by every replay selected after it.
  task automatic check_table();
    if (int'(dut.stage_kind) == 5) begin
      if (!table_active)
        fail("table access with no request");
      else if (table_is_write) begin
        conn[table_conn].last_valid    = table_data[32];
        conn[table_conn].last_syndrome = table_data[31:24];
        conn[table_conn].last_psn      = table_data[23:0];
      end else begin
        table_expected = {31'd0, conn[table_conn].last_valid, conn[table_conn].last_syndrome,
                          conn[table_conn].last_psn};
      end
    end
    if (tbl_ack) begin
      if (!table_active)
        fail("table acknowledge with no request");
      else if (!table_is_write && tbl_rdata !== table_expected)
        fail($sformatf("table 4 read %h, expected %h", tbl_rdata, table_expected));
      table_active = 1'b0;
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      check_table();
      check_cycle();
      apply_requests();
    end
  end

  // =========================================================================
  // Stimulus
  // =========================================================================

  task automatic idle();
    done_valid      <= 1'b0;
    replay_valid    <= 1'b0;
    nak_valid       <= 1'b0;
    epsn_load_valid <= 1'b0;
  endtask

  task automatic table_access(input bit write, input int c, input bit [63:0] data);
    next_cycle();
    idle();
    table_active   = 1'b1;
    table_is_write = write;
    table_conn     = c;
    table_data     = data;
    tbl_req   <= 1'b1;
    tbl_write <= write;
    tbl_conn  <= 7'(c);
    tbl_wdata <= data;
    do begin
      next_cycle();
      idle();
    end while (!tbl_ack);
    tbl_req <= 1'b0;
  endtask

  function automatic int pick_conn();
    return ($urandom_range(0, CONNS_USED - 1) * 11) % CONNECTIONS;
  endfunction

  int just_failed = -1;
  int failing     = -1;

  // one cycle of random traffic
  task automatic traffic_cycle(input int done_percent, input int nak_percent,
                               input int replay_percent, input int fail_percent);
    int c;
    next_cycle();
    idle();

    // the sequence unit releases packets in order
    c = pick_conn();
    if (!conn[c].failed && $urandom_range(0, 99) < 40)
      conn[c].released_next = conn[c].released_next + 24'd1;

    // completions in PSN order per connection
    c = pick_conn();
    failing = -1;
    if ($urandom_range(0, 99) < done_percent && !conn[c].failed
        && conn[c].completion_next != conn[c].released_next && !pending_load(c)) begin
      done_valid  <= 1'b1;
      done_conn   <= 7'(c);
      done_psn    <= conn[c].completion_next;
      done_status <= DONE_OK;
      if ($urandom_range(0, 999) < fail_percent) begin
        done_status <= done_status_t'($urandom_range(1, 3));
        failing = c;
      end
    end

    // A sequence NAK for ePSN. The sequence unit asks for none on a failed
    // connection, but one decided just before a failure arrives the cycle
    // after it, and must be dropped.
    c = pick_conn();
    if (just_failed >= 0 && $urandom_range(0, 1)) begin
      nak_valid <= 1'b1;
      nak_conn  <= 7'(just_failed);
      nak_psn   <= conn[just_failed].released_next;
    end else if ($urandom_range(0, 99) < nak_percent && !conn[c].failed) begin
      nak_valid <= 1'b1;
      nak_conn  <= 7'(c);
      nak_psn   <= conn[c].released_next;
    end
    just_failed = -1;

    c = pick_conn();
    if ($urandom_range(0, 99) < replay_percent) begin
      replay_valid <= 1'b1;
      replay_conn  <= 7'(c);
    end
    just_failed = failing;
  endtask

  function automatic bit pending_load(int c);
    return dut.load_held && int'(dut.load_conn) == c;
  endfunction

  // a connection set up again, as a table 0 write does
  task automatic restart(input int c);
    next_cycle();
    idle();
    epsn_load_valid <= 1'b1;
    epsn_load_conn  <= 7'(c);
    epsn_load_psn   <= $urandom;
    conn[c].failed  = 1'b0;
    next_cycle();
    conn[c].released_next   = epsn_load_psn;
    conn[c].completion_next = epsn_load_psn;
    conn[c].start_psn       = epsn_load_psn;
    idle();
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) begin
      next_cycle();
      idle();
    end
  endtask

  task automatic finish_traffic();
    // every owed completion, then quiet
    for (int round = 0; round < 4000; round++) begin
      bit any = 1'b0;
      next_cycle();
      idle();
      for (int i = 0; i < CONNS_USED; i++) begin
        int c = (i * 11) % CONNECTIONS;
        if (!conn[c].failed && conn[c].completion_next != conn[c].released_next) begin
          done_valid  <= 1'b1;
          done_conn   <= 7'(c);
          done_psn    <= conn[c].completion_next;
          done_status <= DONE_OK;
          any = 1'b1;
          break;
        end
      end
      if (!any)
        break;
    end
    settle(400);
    for (int c = 0; c < CONNECTIONS; c++)
      if (conn[c].ack || conn[c].replay || conn[c].fatal || (conn[c].nak && nak_is_ready(c)))
        fail($sformatf("connection %0d still has a response pending", c));
    if (expected_words.size() != 0)
      fail("words still queued");
  endtask

  // =========================================================================
  // Tests
  // =========================================================================

  task automatic reset_unit();
    rst_n <= 1'b0;
    checking = 1'b0;
    idle();
    tbl_req <= 1'b0;
    repeat (16) next_cycle();
    rst_n <= 1'b1;
    expected_words.delete();
    staged_valid = 1'b0;
    for (int c = 0; c < CONNECTIONS; c++) begin
      conn[c].ack      = 1'b0;
      conn[c].nak      = 1'b0;
      conn[c].replay   = 1'b0;
      conn[c].fatal    = 1'b0;
      conn[c].failed   = 1'b0;
      conn[c].ack_sent = 1'b0;
    end
    ack_last   = '0;
    defer_held = 1'b0;
    deferred   = 1'b0;
    @(negedge clk);
    checking = 1'b1;
    for (int i = 0; i < CONNS_USED; i++)
      restart((i * 11) % CONNECTIONS);
  endtask

  // mixed traffic with failures and restarts
  task automatic test_random();
    for (int step = 0; step < cycles_to_run; step++) begin
      traffic_cycle(45, 8, 8, 4);
      if ($urandom_range(0, 999) == 0)
        restart(pick_conn());
    end
    finish_traffic();
  endtask

  // more requests than the lane carries: coalescing and order under load
  task automatic test_load();
    for (int step = 0; step < cycles_to_run; step++)
      traffic_cycle(90, 30, 30, 1);
    finish_traffic();
  endtask

  // last responses through table 4, and replays of them
  task automatic test_table();
    for (int round = 0; round < 200; round++) begin
      int c = pick_conn();
      if ($urandom_range(0, 1))
        table_access(1'b1, c, {31'd0, 1'($urandom_range(0, 1)), 8'($urandom), 24'($urandom)});
      else
        table_access(1'b0, c, 64'd0);
      repeat ($urandom_range(1, 20))
        traffic_cycle(30, 5, 20, 2);
    end
    finish_traffic();
  endtask

  // One connection's hole fills while its NAK 0x60 waits behind the
  // checks of the other connections' waiting NAKs, so its ACK is selected
  // while the NAK is due. A duplicate then asks for the last response.
  task automatic test_order();
    for (int round = 0; round < 24; round++) begin
      int        filler = ((round % CONNS_USED) * 11) % CONNECTIONS;
      bit [23:0] hole;

      // waiting NAKs of the other connections
      for (int i = 0; i < CONNS_USED; i++) begin
        int c = (i * 11) % CONNECTIONS;
        if (c == filler)
          continue;
        next_cycle();
        idle();
        conn[c].released_next = conn[c].completion_next + 24'd2;
        nak_valid <= 1'b1;
        nak_conn  <= 7'(c);
        nak_psn   <= conn[c].completion_next + 24'd2;
      end

      // q - 1 released, NAK for q, then q and q + 1 fill the hole
      hole = conn[filler].completion_next + 24'd1;
      next_cycle();
      idle();
      nak_valid <= 1'b1;
      nak_conn  <= 7'(filler);
      nak_psn   <= hole;
      conn[filler].released_next = hole + 24'd2;
      settle($urandom_range(0, 6));
      for (int step = 0; step < 3; step++) begin
        next_cycle();
        idle();
        done_valid  <= 1'b1;
        done_conn   <= 7'(filler);
        done_psn    <= conn[filler].completion_next;
        done_status <= DONE_OK;
      end
      settle($urandom_range(10, 40));

      // duplicate of q + 1
      next_cycle();
      idle();
      replay_valid <= 1'b1;
      replay_conn  <= 7'(filler);
      finish_traffic();
    end
  endtask

  initial begin
    rst_n        = 1'b0;
    errors       = 0;
    cycle        = 0;
    checking     = 1'b0;
    tbl_req      = 1'b0;
    tbl_write    = 1'b0;
    tbl_conn     = '0;
    tbl_wdata    = '0;
    done_conn    = '0;
    done_psn     = '0;
    done_status  = DONE_OK;
    replay_conn  = '0;
    nak_conn     = '0;
    nak_psn      = '0;
    epsn_load_conn = '0;
    epsn_load_psn  = '0;
    idle();
    for (int c = 0; c < CONNECTIONS; c++)
      conn[c] = '{default: 0};
    reset_unit();
    case (test_name)
      "random": test_random();
      "load":   test_load();
      "table":  test_table();
      "order":  test_order();
      default:  fail({"unknown test ", test_name});
    endcase

    // the pins carried every word the unit gave the lane, in order
    settle(10);
    if (pin_words.size() != sent_words.size())
      fail($sformatf("%0d words at the pins, %0d given to the lane", pin_words.size(), sent_words.size()));
    foreach (pin_words[i])
      if (i < sent_words.size() && pin_words[i] !== sent_words[i])
        fail("word at the pins differs");
    if (count_acks_event + count_naks_event + count_replays_event != sent_words.size())
      fail("sent-word events do not match the words");
    $display("acks %0d naks %0d replays %0d failure naks %0d words %0d",
             count_ack, count_nak, count_replay, count_fatal, sent_words.size());
    if (count_ack < 50 || count_nak < 10 || count_replay < 10)
      fail("too few words of some kind");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #1000000;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
