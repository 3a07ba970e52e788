// ===========================================================================
// sequence_unit_tb.sv -- sequence unit against a cycle-order reference
// ===========================================================================

`timescale 1ns/1ps

module sequence_unit_tb;

  import zlarin_pkg::*;

  // =========================================================================
  // Settings
  // =========================================================================

  string test_name;
  int    seed;
  int    end_lag;
  int    packets_to_send;
  int    busy_percent;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("lag=%d", end_lag))
      end_lag = 1;
    if (!$value$plusargs("packets=%d", packets_to_send))
      packets_to_send = 3000;
    if (!$value$plusargs("busy=%d", busy_percent))
      busy_percent = 90;
    void'($urandom(seed));
  end

  // =========================================================================
  // Device
  // =========================================================================

  logic                   clk = 1'b0;
  logic                   rst_n;

  logic                   hdr_valid;
  logic [CONN_W-1:0]      hdr_conn;
  logic [PSN_W-1:0]       hdr_qpn;
  logic [PSN_W-1:0]       hdr_psn;
  logic [7:0]             hdr_opcode;
  logic                   hdr_error;
  logic                   end_valid;
  logic                   end_frame_error;
  logic                   end_header_error;
  logic                   end_unsupported;
  logic                   end_icrc_error;
  logic [63:0]            end_va;
  logic [31:0]            end_rkey;
  logic                   end_dma_nonzero;
  logic [LEN_W-1:0]       end_payload_len;
  logic [7:0]             end_beats;
  logic                   cmd_valid;
  reorder_cmd_t           cmd_op;
  packet_meta_t           cmd_meta;
  logic [8:0]             wait_chunks;
  logic                   done_valid;
  logic [CONN_W-1:0]      done_conn;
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
  logic                   tbl_req;
  logic                   tbl_write;
  logic [1:0]             tbl_table;
  logic [CONN_W-1:0]      tbl_conn;
  logic [63:0]            tbl_wdata;
  logic                   tbl_ack;
  logic [63:0]            tbl_rdata;
  logic                   ev_conn_drops;
  logic                   ev_failed_drops;
  logic                   ev_duplicates;
  logic                   ev_window_drops;
  logic                   ev_ooo_stored;
  logic                   ev_ooo_drops;

  always #0.5 clk = ~clk;

  sequence_unit dut (.*);

  // =========================================================================
  // Reference state
  // =========================================================================

  typedef struct {
    int        id;
    int        conn;
    bit [23:0] qpn;
    bit [23:0] psn;
    bit [7:0]  opcode;
    bit [1:0]  kind;
    bit        hdr_error;
    bit        end_error;
    bit [63:0] va;
    bit [31:0] rkey;
    bit        dma_nonzero;
    int        payload_len;
    int        beats;
    bit        header_done;
    bit        mark_duplicate;
    bit        mark_beyond;
    bit        qpn_match;
    bit [31:0] context_rkey;
    bit [3:0]  context_size;
  } packet_t;

  typedef struct {
    bit [23:0] epsn;
    bit [63:0] bitmap;
    bit        head;
    int        waiting;
    bit        nak_sent;
    bit        stalled;
  } state_t;

  typedef struct {
    bit [23:0] qpn;
    bit [31:0] rkey;
    bit [3:0]  size;
  } context_t;

  typedef struct {
    bit        valid;
    bit [1:0]  op;
    packet_meta_t meta;
    bit        replay;
    int        replay_conn;
    bit        nak;
    int        nak_conn;
    bit [23:0] nak_psn;
    bit [5:0]  events;
    bit        tbl_ack;
    bit        tbl_read;
    bit [63:0] tbl_rdata;
    bit        epsn_load;
    int        epsn_load_conn;
    bit [23:0] epsn_load_psn;
    int        chunks;
  } expect_t;

  state_t    state [CONNECTIONS];
  context_t  context_table [CONNECTIONS];
  bit [23:0] send_next [CONNECTIONS];
  int        owner_conn [256];
  bit [23:0] owner_psn [256];
  int        owner_chunks [256];
  int        chunks_waiting;
  bit [23:0] released_next [CONNECTIONS];
  bit        released_started [CONNECTIONS];

  packet_t   header_queue [$];
  packet_t   end_queue [$];
  packet_t   classified [int];
  int        next_id;
  expect_t   expected;
  int        errors;
  int        scan_expected;
  longint    cycle;

  int        count_release;
  int        count_wait;
  int        count_free;
  int        count_drain;
  int        count_replay;
  int        count_nak;
  int        count_visit;
  int        count_table;
  int        count_skip;
  int        count_failed_flush;

  // event bits: conn, failed, duplicate, window, stored, ooo drop
  localparam int EV_CONN   = 0;
  localparam int EV_FAILED = 1;
  localparam int EV_DUP    = 2;
  localparam int EV_WINDOW = 3;
  localparam int EV_STORED = 4;
  localparam int EV_DROP   = 5;

  function automatic int entry_of(int conn, bit [23:0] psn);
    bit [6:0] c = 7'(conn);
    return int'(psn[7:0] ^ {c, c[6]});
  endfunction

  function automatic int chunks_of(int beats);
    return (beats + 3) / 4;
  endfunction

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

  // =========================================================================
  // Reference step, one loop op per cycle
  // =========================================================================

  // advance of ePSN, with the bit shifted out marking the new head
  function automatic void advance(int c);
    state[c].head     = state[c].bitmap[0];
    state[c].bitmap   = state[c].bitmap >> 1;
    state[c].epsn     = state[c].epsn + 24'd1;
    state[c].nak_sent = 1'b0;
    state[c].stalled  = 1'b0;
  endfunction

  function automatic void request_nak(int c);
    if (!state[c].nak_sent) begin
      expected.nak      = 1'b1;
      expected.nak_conn = c;
      expected.nak_psn  = state[c].epsn;
      count_nak++;
    end
    state[c].nak_sent = 1'b1;
  endfunction

  function automatic void request_replay(int c);
    expected.replay      = 1'b1;
    expected.replay_conn = c;
    count_replay++;
  endfunction

  // classes: 0 in order, 1 duplicate, 2 out of order, 3 beyond
  function automatic int classify(int c, bit [23:0] psn);
    bit [23:0] d = psn - state[c].epsn;
    if (d == 0)
      return state[c].head ? 1 : 0;
    if (d[23])
      return 1;
    if (d <= 64)
      return state[c].bitmap[d - 1] ? 1 : 2;
    return 3;
  endfunction

  function automatic void meta_of(const ref packet_t packet);
    expected.meta.conn        = 7'(packet.conn);
    expected.meta.psn         = packet.psn;
    expected.meta.kind        = kind_t'(packet.kind);
    expected.meta.payload_len = 13'(packet.payload_len);
    expected.meta.va          = packet.va;
    expected.meta.rkey_error  = (packet.kind == KIND_FIRST
                                 || (packet.kind == KIND_ONLY && (packet.dma_nonzero || packet.payload_len != 0)))
                             && packet.rkey != packet.context_rkey;
    expected.meta.size_log2   = packet.context_size;
  endfunction

  function automatic void end_step(packet_t packet);
    int c = packet.conn;
    int cls;
    if (classified.exists(packet.id)) begin
      packet = classified[packet.id];
      classified.delete(packet.id);
    end
    expected.valid = 1'b1;
    expected.op    = CMD_FREE_CURRENT;
    meta_of(packet);
    count_free++;
    if (packet.hdr_error || packet.end_error)
      return;
    if (!packet.header_done) begin
      fail("end of a packet whose header never reached the loop");
      return;
    end
    if (!valid_before[c] || !packet.qpn_match) begin
      expected.events[EV_CONN] = 1'b1;
      return;
    end
    if (failed_before[c]) begin
      expected.events[EV_FAILED] = 1'b1;
      request_replay(c);
      return;
    end
    if (packet.mark_duplicate) begin
      expected.events[EV_DUP] = 1'b1;
      request_replay(c);
      return;
    end
    if (packet.mark_beyond) begin
      expected.events[EV_WINDOW] = 1'b1;
      request_nak(c);
      return;
    end
    cls = classify(c, packet.psn);
    if (cls == 0) begin
      count_free--;
      count_release++;
      expected.op = CMD_RELEASE_CURRENT;
      check_release(c, packet.psn);
      advance(c);
    end else if (cls == 1) begin
      expected.events[EV_DUP] = 1'b1;
      request_replay(c);
    end else if (cls == 2) begin
      int entry = entry_of(c, packet.psn);
      int need  = chunks_of(packet.beats);
      bit [23:0] d = packet.psn - state[c].epsn;
      request_nak(c);
      if (state[c].waiting < int'(ooo_max_packets)
          && int'(wait_chunks) + need <= int'(ooo_max_chunks)
          && owner_conn[entry] < 0) begin
        count_free--;
        count_wait++;
        expected.op = CMD_WAIT_CURRENT;
        expected.chunks = need;
        expected.events[EV_STORED] = 1'b1;
        state[c].bitmap[d - 1] = 1'b1;
        state[c].waiting++;
      end else begin
        expected.events[EV_DROP] = 1'b1;
      end
    end else begin
      expected.events[EV_WINDOW] = 1'b1;
      request_nak(c);
    end
  endfunction

  function automatic void check_release(int c, bit [23:0] psn);
    if (released_started[c] && psn != released_next[c])
      fail($sformatf("connection %0d released PSN %0d, expected %0d", c, psn, released_next[c]));
    released_started[c] = 1'b1;
    released_next[c]    = psn + 24'd1;
  endfunction

  function automatic void drain_step(int c);
    if (state[c].head) begin
      expected.valid    = 1'b1;
      expected.op       = CMD_RELEASE_WAITING;
      expected.meta.conn = 7'(c);
      expected.meta.psn  = state[c].epsn;
      if (!failed_before[c])
        check_release(c, state[c].epsn);
      state[c].waiting--;
      count_drain++;
      advance(c);
    end else if (failed_before[c] && state[c].waiting != 0) begin
      count_skip++;
      advance(c);
    end
  endfunction

  // =========================================================================
  // Command port: reorder buffer stand-in
  // =========================================================================

  // The reorder buffer's wait_chunks counts commands given before this
  // cycle, so a release in this cycle still counts.
  function automatic void take_command();
    int entry;
    if (!cmd_valid)
      return;
    if (cmd_op == CMD_WAIT_CURRENT) begin
      entry = entry_of(cmd_meta.conn, cmd_meta.psn);
      if (owner_conn[entry] >= 0)
        fail($sformatf("WAIT_CURRENT finds entry %0d occupied", entry));
      owner_conn[entry]   = cmd_meta.conn;
      owner_psn[entry]    = cmd_meta.psn;
      owner_chunks[entry] = expected.chunks;
      chunks_waiting     += expected.chunks;
      if (chunks_waiting > int'(ooo_max_chunks))
        fail("waiting chunks above OOO_LIMIT.CHUNKS");
    end
    if (cmd_op == CMD_RELEASE_WAITING) begin
      entry = entry_of(cmd_meta.conn, cmd_meta.psn);
      if (owner_conn[entry] != int'(cmd_meta.conn) || owner_psn[entry] != cmd_meta.psn)
        fail($sformatf("RELEASE_WAITING finds no packet %0d:%0d", cmd_meta.conn, cmd_meta.psn));
      released_chunks[0] += owner_chunks[entry];
      owner_conn[entry]  = -1;
    end
  endfunction

  // Released chunks leave the count three cycles after their command, as
  // the descriptor read in the reorder buffer takes them out.
  int released_chunks [3];

  always @(posedge clk) begin
    chunks_waiting -= released_chunks[2];
    released_chunks[2] = released_chunks[1];
    released_chunks[1] = released_chunks[0];
    released_chunks[0] = 0;
    if (!rst_n)
      wait_chunks <= '0;
    else
      wait_chunks <= 9'(chunks_waiting);
  end

  // =========================================================================
  // Checker: compare last cycle's expectation, then step the loop op
  // =========================================================================

  bit checking;
  bit [CONNECTIONS-1:0] valid_before;
  bit [CONNECTIONS-1:0] failed_before;

  task automatic compare_outputs();
    if (cmd_valid !== expected.valid)
      fail($sformatf("cmd_valid %b, expected %b", cmd_valid, expected.valid));
    else if (expected.valid) begin
      if (cmd_op !== expected.op)
        fail($sformatf("cmd_op %0d, expected %0d (conn %0d psn %0d)", cmd_op, expected.op,
                       expected.meta.conn, expected.meta.psn));
      if (expected.op != CMD_FREE_CURRENT && (cmd_meta.conn !== expected.meta.conn || cmd_meta.psn !== expected.meta.psn))
        fail($sformatf("command for %0d:%0d, expected %0d:%0d", cmd_meta.conn, cmd_meta.psn,
                       expected.meta.conn, expected.meta.psn));
      if ((expected.op == CMD_RELEASE_CURRENT || expected.op == CMD_WAIT_CURRENT) && cmd_meta !== expected.meta)
        fail("command metadata differs");
    end
    if (replay_valid !== expected.replay || (expected.replay && replay_conn !== 7'(expected.replay_conn)))
      fail($sformatf("replay %b:%0d, expected %b:%0d", replay_valid, replay_conn, expected.replay, expected.replay_conn));
    if (nak_valid !== expected.nak
        || (expected.nak && (nak_conn !== 7'(expected.nak_conn) || nak_psn !== expected.nak_psn)))
      fail($sformatf("NAK %b:%0d:%0d, expected %b:%0d:%0d", nak_valid, nak_conn, nak_psn,
                     expected.nak, expected.nak_conn, expected.nak_psn));
    if ({ev_ooo_drops, ev_ooo_stored, ev_window_drops, ev_duplicates, ev_failed_drops, ev_conn_drops} !== expected.events)
      fail($sformatf("events %b, expected %b",
                     {ev_ooo_drops, ev_ooo_stored, ev_window_drops, ev_duplicates, ev_failed_drops, ev_conn_drops},
                     expected.events));
    if (epsn_load_valid !== expected.epsn_load
        || (expected.epsn_load && (epsn_load_conn !== 7'(expected.epsn_load_conn) || epsn_load_psn !== expected.epsn_load_psn)))
      fail("ePSN load to the ack unit differs");
    if (tbl_ack !== expected.tbl_ack || (expected.tbl_read && tbl_rdata !== expected.tbl_rdata))
      fail($sformatf("table ack %b data %h, expected %b %h", tbl_ack, tbl_rdata, expected.tbl_ack, expected.tbl_rdata));
  endtask

  // table request being served
  bit        table_active;
  bit        table_is_write;
  int        table_id;
  int        table_conn;
  bit [63:0] table_data;

  task automatic loop_step();
    int        kind = int'(dut.op_loop.kind);
    int        c    = int'(dut.op_loop.conn);
    packet_t   packet;
    expected = '{default: 0};
    case (kind)
      1: begin
        if (header_queue.size() == 0) begin
          fail("header in the loop with none sent");
        end else begin
          packet = header_queue.pop_front();
          if (c != packet.conn || dut.op_loop.psn != packet.psn)
            fail("header in the loop is not the next one sent");
          packet.header_done    = 1'b1;
          packet.mark_duplicate = classify(packet.conn, packet.psn) == 1;
          packet.mark_beyond    = classify(packet.conn, packet.psn) == 3;
          packet.qpn_match      = context_table[packet.conn].qpn == packet.qpn;
          packet.context_rkey   = context_table[packet.conn].rkey;
          packet.context_size   = context_table[packet.conn].size;
          classified[packet.id] = packet;
        end
      end
      2: begin
        if (end_queue.size() == 0)
          fail("end in the loop with none sent");
        else
          end_step(end_queue.pop_front());
      end
      3: drain_step(c);
      4: begin
        count_visit++;
        if (c != scan_expected)
          fail($sformatf("timeout visit to %0d, expected %0d", c, scan_expected));
        scan_expected = (scan_expected + 1) % CONNECTIONS;
        if (valid_before[c] && state[c].waiting != 0) begin
          if (state[c].stalled)
            request_replay(c);
          state[c].stalled = 1'b1;
        end
      end
      5: begin
        count_table++;
        if (!table_active || c != table_conn)
          fail("table access in the loop with none requested");
        expected.tbl_ack = 1'b1;
        if (table_is_write) begin
          if (table_id == 0) begin
            expected.epsn_load      = 1'b1;
            expected.epsn_load_conn = c;
            expected.epsn_load_psn  = table_data[23:0];
            state[c].epsn     = table_data[23:0];
            state[c].waiting  = int'(table_data[30:24]);
            state[c].nak_sent = table_data[31];
            state[c].stalled  = table_data[32];
            state[c].head     = 1'b0;
          end else if (table_id == 1) begin
            state[c].bitmap = table_data;
          end else begin
            context_table[c].qpn  = table_data[23:0];
            context_table[c].rkey = table_data[55:24];
            context_table[c].size = table_data[59:56];
          end
        end else begin
          expected.tbl_read = 1'b1;
          if (table_id == 0)
            expected.tbl_rdata = {31'd0, state[c].stalled, state[c].nak_sent, 7'(state[c].waiting), state[c].epsn};
          else if (table_id == 1)
            expected.tbl_rdata = state[c].bitmap;
          else
            expected.tbl_rdata = {4'd0, context_table[c].size, context_table[c].rkey, context_table[c].qpn};
        end
      end
      default: ;
    endcase
  endtask

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      compare_outputs();
      if (tbl_ack)
        table_active = 1'b0;
      take_command();
      loop_step();
    end
    // the unit samples valid and failed bits one cycle before the loop
    valid_before  = conn_valid;
    failed_before = conn_failed;
    if (checking) begin
      if (dut.end_count > 3'd4 || dut.header_count > 2'd2)
        fail("event queue overflow");
    end
  end

  // =========================================================================
  // Stimulus
  // =========================================================================

  task automatic idle_inputs();
    hdr_valid        <= 1'b0;
    end_valid        <= 1'b0;
    done_valid       <= 1'b0;
    hdr_conn         <= '0;
    hdr_qpn          <= '0;
    hdr_psn          <= '0;
    hdr_opcode       <= '0;
    hdr_error        <= 1'b0;
    end_frame_error  <= 1'b0;
    end_header_error <= 1'b0;
    end_unsupported  <= 1'b0;
    end_icrc_error   <= 1'b0;
    end_va           <= '0;
    end_rkey         <= '0;
    end_payload_len  <= '0;
    end_beats        <= '0;
    done_conn        <= '0;
    done_status      <= DONE_OK;
  endtask

  task automatic table_access(input bit write, input int id, input int c, input bit [63:0] data,
                              output bit [63:0] rdata);
    next_cycle();
    table_active   = 1'b1;
    table_is_write = write;
    table_id       = id;
    table_conn     = c;
    table_data     = data;
    tbl_req   <= 1'b1;
    tbl_write <= write;
    tbl_table <= 2'(id);
    tbl_conn  <= 7'(c);
    tbl_wdata <= data;
    do
      next_cycle();
    while (!tbl_ack);
    rdata = tbl_rdata;
    tbl_req <= 1'b0;
  endtask

  // Register outputs change a little after the edge, so that the unit
  // and the checker see every change in the same cycle.
  task automatic set_valid(input int c, input bit value);
    next_cycle();
    conn_valid[c] = value;
  endtask

  task automatic set_failed(input int c, input bit value);
    next_cycle();
    conn_failed[c] = value;
  endtask

  task automatic set_limits(input bit [6:0] packets, input bit [8:0] chunks);
    next_cycle();
    ooo_max_packets = packets;
    ooo_max_chunks  = chunks;
  endtask

  task automatic set_timeout(input bit [31:0] cycles);
    next_cycle();
    timeout_cycles = cycles;
  endtask

  // connection set-up through the tables, as software does it
  task automatic set_up(input int c, input bit [23:0] epsn);
    bit [63:0] unused;
    context_table[c].qpn  = 24'h100000 + 24'(c * 977);
    context_table[c].rkey = $urandom;
    context_table[c].size = 4'($urandom_range(0, 15));
    table_access(1'b1, 0, c, {40'd0, epsn}, unused);
    table_access(1'b1, 1, c, 64'd0, unused);
    table_access(1'b1, 2, c, {4'd0, context_table[c].size, context_table[c].rkey, context_table[c].qpn}, unused);
    send_next[c]        = epsn;
    released_started[c] = 1'b0;
  endtask

  // ---------------------------------------------------------------- packet choice
  int active_conns [$];

  function automatic packet_t make_packet(int mode);
    packet_t   packet;
    int        c;
    int        choice;
    packet = '{default: 0};
    packet.id = next_id++;
    c = active_conns[$urandom_range(0, active_conns.size() - 1)];
    if (mode == 1) begin
      foreach (active_conns[i])
        if (state[active_conns[i]].waiting != 0 && !state[active_conns[i]].head)
          c = active_conns[i];
    end else if ($urandom_range(0, 99) < 2) begin
      c = $urandom_range(0, CONNECTIONS - 1);
    end
    packet.conn   = c;
    packet.qpn    = context_table[c].qpn;
    if (mode != 1 && $urandom_range(0, 99) < 2)
      packet.qpn = packet.qpn ^ 24'h800000;
    choice = $urandom_range(0, 99);
    // go back to ePSN when the sender runs far ahead, as a requester does
    if (24'(send_next[c] - state[c].epsn) > 24'd40)
      send_next[c] = state[c].epsn;
    if (mode == 1) begin
      // the packet at ePSN, which fills the gap in front of the waiting ones
      packet.psn = state[c].epsn;
    end else if (choice < 50) begin
      packet.psn = send_next[c];
      send_next[c] = send_next[c] + 24'd1;
    end else if (choice < 62) begin
      send_next[c] = send_next[c] + 24'($urandom_range(1, 3));
      packet.psn = send_next[c];
      send_next[c] = send_next[c] + 24'd1;
    end else if (choice < 85) begin
      packet.psn = state[c].epsn + 24'($urandom_range(0, 2));
    end else if (choice < 92) begin
      packet.psn = state[c].epsn - 24'($urandom_range(1, 6));
    end else if (choice < 96) begin
      packet.psn = state[c].epsn + 24'($urandom_range(60, 80));
    end else begin
      packet.psn = state[c].epsn + 24'h800000 + 24'($urandom_range(0, 3));
    end
    case ($urandom_range(0, 3))
      0: packet.opcode = OP_WRITE_FIRST;
      1: packet.opcode = OP_WRITE_MIDDLE;
      2: packet.opcode = OP_WRITE_LAST;
      default: packet.opcode = OP_WRITE_ONLY;
    endcase
    case (packet.opcode)
      OP_WRITE_FIRST: packet.kind = KIND_FIRST;
      OP_WRITE_LAST:  packet.kind = KIND_LAST;
      OP_WRITE_ONLY:  packet.kind = KIND_ONLY;
      default:        packet.kind = KIND_MIDDLE;
    endcase
    packet.va          = {$urandom, $urandom};
    packet.rkey        = ($urandom_range(0, 9) == 0) ? $urandom : context_table[c].rkey;
    packet.payload_len = ($urandom_range(0, 4) == 0) ? 0 : $urandom_range(0, 4096);
    packet.dma_nonzero = $urandom_range(0, 1);
    packet.beats       = ($urandom_range(0, 9) == 0) ? $urandom_range(2, 131) : $urandom_range(2, 8);
    if (mode != 1) begin
      if ($urandom_range(0, 99) < 3) begin
        packet.hdr_error = 1'b1;
        packet.end_error = 1'b1;
        packet.beats     = 1;
      end else if ($urandom_range(0, 99) < 4) begin
        packet.end_error = 1'b1;
      end
    end
    return packet;
  endfunction

  // ---------------------------------------------------------------- event timing
  // Headers leave the parser two cycles after beat 1 and ends end_lag
  // cycles later than that after the last beat, each at most once a cycle,
  // and an end never after the next packet's header.
  longint next_start;
  longint last_header_time;
  longint last_end_time;

  typedef struct {
    longint  header_time;
    longint  end_time;
    packet_t packet;
  } timed_t;

  timed_t timeline [$];

  task automatic schedule_packet(input packet_t packet);
    timed_t item;
    longint start = (next_start > cycle + 2) ? next_start : cycle + 2;
    int     span  = (packet.beats > 8) ? 8 : packet.beats;
    forever begin
      item.end_time    = start + span - 1 + 2 + end_lag;
      item.header_time = (packet.beats == 1) ? item.end_time : start + 1 + 2;
      if (item.header_time > last_header_time && item.end_time > last_end_time
          && item.header_time >= last_end_time)
        break;
      start++;
    end
    item.packet      = packet;
    last_header_time = item.header_time;
    last_end_time    = item.end_time;
    next_start       = start + span;
    if ($urandom_range(0, 99) >= busy_percent)
      next_start += $urandom_range(1, 12);
    timeline.push_back(item);
  endtask

  // drives one cycle of the timeline
  task automatic drive_cycle();
    longint now;
    next_cycle();
    now = cycle;
    hdr_valid <= 1'b0;
    end_valid <= 1'b0;
    foreach (timeline[i]) begin
      if (timeline[i].header_time == now) begin
        packet_t packet = timeline[i].packet;
        hdr_valid  <= 1'b1;
        hdr_conn   <= 7'(packet.conn);
        hdr_qpn    <= packet.qpn;
        hdr_psn    <= packet.psn;
        hdr_opcode <= packet.opcode;
        hdr_error  <= packet.hdr_error;
        if (!packet.hdr_error)
          header_queue.push_back(packet);
        timeline[i].header_time = -1;
      end
    end
    foreach (timeline[i]) begin
      if (timeline[i].end_time == now) begin
        packet_t packet = timeline[i].packet;
        end_valid        <= 1'b1;
        end_frame_error  <= packet.end_error && packet.hdr_error;
        end_header_error <= packet.hdr_error;
        end_unsupported  <= 1'b0;
        end_icrc_error   <= packet.end_error && !packet.hdr_error;
        end_va           <= packet.va;
        end_rkey         <= packet.rkey;
        end_dma_nonzero  <= packet.dma_nonzero;
        end_payload_len  <= 13'(packet.payload_len);
        end_beats        <= 8'(packet.beats);
        end_queue.push_back(packet);
        timeline.delete(i);
        break;
      end
    end
  endtask

  task automatic drive_until_empty();
    while (timeline.size() != 0)
      drive_cycle();
    next_cycle();
    hdr_valid <= 1'b0;
    end_valid <= 1'b0;
  endtask

  task automatic send_packets(input int count, input int mode);
    next_start       = cycle + 2;
    last_header_time = cycle;
    last_end_time    = cycle;
    for (int i = 0; i < count; i++) begin
      schedule_packet(make_packet(mode));
      while (timeline.size() > 16)
        drive_cycle();
    end
    drive_until_empty();
  endtask

  // ---------------------------------------------------------------- quiet period
  task automatic settle(input int cycles);
    repeat (cycles) next_cycle();
  endtask

  // fills every gap, then checks that nothing waits
  task automatic drain_everything();
    packet_t packet;
    for (int round = 0; round < 20; round++) begin
      bit any = 1'b0;
      next_start       = cycle + 2;
      last_header_time = cycle;
      last_end_time    = cycle;
      foreach (active_conns[i]) begin
        int c = active_conns[i];
        if (state[c].waiting != 0 && conn_valid[c] && !conn_failed[c]) begin
          any = 1'b1;
          for (int bit_index = -1; bit_index < 63; bit_index++) begin
            if (bit_index < 0 ? !state[c].head : !state[c].bitmap[bit_index]) begin
              packet = make_packet(1);
              packet.conn = c;
              packet.qpn  = context_table[c].qpn;
              packet.psn  = state[c].epsn + 24'(bit_index + 1);
              schedule_packet(packet);
            end
            if ((state[c].bitmap >> (bit_index + 1)) == 64'd0)
              break;
          end
        end
      end
      if (!any)
        break;
      drive_until_empty();
      settle(200);
    end
    settle(100);
    foreach (active_conns[i]) begin
      int c = active_conns[i];
      if (conn_valid[c] && (state[c].waiting != 0 || state[c].head || state[c].bitmap != 0))
        fail($sformatf("connection %0d still holds waiting packets: epsn %0d head %b bitmap %h waiting %0d",
                       c, state[c].epsn, state[c].head, state[c].bitmap, state[c].waiting));
    end
    if (chunks_waiting != 0)
      fail($sformatf("%0d chunks still waiting", chunks_waiting));
    if (dut.occupancy != '0)
      fail("descriptor occupancy left set");
    if (dut.drain_pending != '0 || dut.drain_active)
      fail("drain still pending");
  endtask

  // ---------------------------------------------------------------- reset
  task automatic apply_reset(input int cycles);
    rst_n <= 1'b0;
    checking = 1'b0;
    idle_inputs();
    tbl_req <= 1'b0;
    table_active = 1'b0;
    conn_valid  = '0;
    conn_failed = '0;
    repeat (cycles) next_cycle();
    header_queue.delete();
    end_queue.delete();
    timeline.delete();
    classified.delete();
    for (int i = 0; i < 256; i++)
      owner_conn[i] = -1;
    chunks_waiting = 0;
    released_chunks = '{default: 0};
    scan_expected  = 0;
    for (int c = 0; c < CONNECTIONS; c++)
      state[c].head = 1'b0;
    rst_n <= 1'b1;
    @(negedge clk);
    expected = '{default: 0};
    checking = 1'b1;
  endtask

  task automatic open_connections(input int count);
    active_conns.delete();
    for (int i = 0; i < count; i++) begin
      int c = (i * 37 + 5) % CONNECTIONS;
      active_conns.push_back(c);
      set_up(c, 24'($urandom) | ((i == 0) ? 24'hFFFFF0 : 24'h0));
      set_valid(c, 1'b1);
    end
    next_cycle();
  endtask

  // =========================================================================
  // Tests
  // =========================================================================

  task automatic test_random();
    open_connections(6);
    send_packets(packets_to_send, 0);
    settle(50);
    drain_everything();
  endtask

  // Long drains with the next packets ending during them
  task automatic test_drain();
    set_limits(7'd64, 9'd256);
    open_connections(2);
    for (int round = 0; round < 30; round++) begin
      int c = active_conns[round % 2];
      packet_t packet;
      // hold back ePSN, send the next 20 out of order
      for (int i = 1; i <= 20; i++) begin
        packet = make_packet(0);
        packet.conn = c;
        packet.qpn = context_table[c].qpn;
        packet.psn = state[c].epsn + 24'(i);
        packet.hdr_error = 1'b0;
        packet.end_error = 1'b0;
        packet.beats = 2;
        schedule_packet(packet);
      end
      drive_until_empty();
      // gap filler and then in-order packets back to back
      for (int i = 0; i < 4; i++) begin
        packet = make_packet(0);
        packet.conn = c;
        packet.qpn = context_table[c].qpn;
        packet.psn = state[c].epsn + ((i == 0) ? 24'd0 : 24'(20 + i));
        packet.hdr_error = 1'b0;
        packet.end_error = 1'b0;
        packet.beats = 2;
        schedule_packet(packet);
      end
      drive_until_empty();
      settle(40);
    end
    drain_everything();
  endtask

  // Out-of-order limits and descriptor collisions
  task automatic test_limits();
    set_limits(7'd3, 9'd12);
    open_connections(8);
    send_packets(packets_to_send, 0);
    set_limits(7'd16, 9'd190);
    settle(50);
    drain_everything();
  endtask

  // Timeout scan with stalled connections
  task automatic test_timeout();
    set_timeout(32'd3);
    open_connections(8);
    send_packets(packets_to_send, 0);
    settle(2000);
    if (count_visit < 100)
      fail("too few timeout visits");
    set_timeout(32'd0);
    settle(20);
    drain_everything();
  endtask

  // Table accesses mid-traffic, and a failed connection flushed
  task automatic test_table();
    bit [63:0] data;
    open_connections(6);
    fork
      send_packets(packets_to_send, 0);
      begin
        for (int i = 0; i < 100; i++) begin
          int c = active_conns[$urandom_range(0, active_conns.size() - 1)];
          table_access(1'b0, $urandom_range(0, 2), c, 64'd0, data);
          settle($urandom_range(0, 20));
          if (i == 50) begin
            // fail one connection, as the commit unit and register block do
            next_cycle();
            done_valid  <= 1'b1;
            done_conn   <= 7'(active_conns[1]);
            done_status <= DONE_AXI;
            next_cycle();
            done_valid  <= 1'b0;
            set_failed(active_conns[1], 1'b1);
            count_failed_flush++;
          end
        end
      end
    join
    settle(300);
    if (state[active_conns[1]].waiting != 0)
      fail("failed connection still holds waiting packets");
    set_valid(active_conns[1], 1'b0);
    settle(20);
    drain_everything();
  endtask

  // Core reset in mid-traffic, then set-up and traffic again
  task automatic test_reset();
    open_connections(4);
    fork
      send_packets(packets_to_send / 2, 0);
      begin
        settle($urandom_range(200, 600));
      end
    join_any
    disable fork;
    apply_reset(16);
    open_connections(4);
    send_packets(packets_to_send / 2, 0);
    settle(50);
    drain_everything();
  endtask

  // ---------------------------------------------------------------- directed cases
  // The protocol model counterexamples that meet in this unit, with every
  // spacing between the packets that matters.
  task automatic send_one(input int c, input bit [23:0] psn, input int gap);
    packet_t packet;
    packet = make_packet(1);
    packet.conn   = c;
    packet.qpn    = context_table[c].qpn;
    packet.psn    = psn;
    packet.opcode = OP_WRITE_ONLY;
    packet.kind   = KIND_ONLY;
    packet.rkey   = context_table[c].rkey;
    packet.beats  = 3;
    next_start = cycle + 2 + gap;
    schedule_packet(packet);
  endtask

  task automatic send_sized(input int c, input bit [23:0] psn, input int beats);
    packet_t packet;
    packet = make_packet(1);
    packet.conn   = c;
    packet.qpn    = context_table[c].qpn;
    packet.psn    = psn;
    packet.opcode = OP_WRITE_ONLY;
    packet.kind   = KIND_ONLY;
    packet.rkey   = context_table[c].rkey;
    packet.beats  = beats;
    schedule_packet(packet);
  endtask

  // ooo_stored and ooo_drops pulses seen at the ports
  int port_stored;
  int port_dropped;

  always @(posedge clk) begin
    if (rst_n && ev_ooo_stored)
      port_stored++;
    if (rst_n && ev_ooo_drops)
      port_dropped++;
  end

  // cycles between the last two ends in the loop
  longint last_end_cycle;
  longint end_spacing;

  always @(negedge clk) begin
    if (rst_n && dut.op_loop.kind == 3'd2) begin
      end_spacing    = cycle - last_end_cycle;
      last_end_cycle = cycle;
    end
  end

  task automatic expect_ooo(input int stored, input int dropped, input string name);
    if (port_stored != stored || port_dropped != dropped)
      fail($sformatf("%s: %0d stored and %0d dropped out of order, expected %0d and %0d",
                     name, port_stored, port_dropped, stored, dropped));
    port_stored  = 0;
    port_dropped = 0;
  endtask

  task automatic expect_state(input int c, input bit [23:0] epsn, input int waiting, input string name);
    bit [63:0] data;
    table_access(1'b0, 0, c, 64'd0, data);
    if (data[23:0] != epsn || int'(data[30:24]) != waiting)
      fail($sformatf("%s: table 0 of %0d reads ePSN %h waiting %0d", name, c, data[23:0], data[30:24]));
  endtask

  task automatic test_cases();
    bit [63:0] unused;
    int        busy_saved;
    active_conns.delete();
    for (int i = 0; i < 3; i++) begin
      int c = (i == 0) ? 0 : (i == 1) ? 64 : 5;
      active_conns.push_back(c);
      set_up(c, (c == 64) ? 24'd128 : (c == 5) ? 24'd100 : 24'd0);
      set_valid(c, 1'b1);
    end

    // gap fillers of two connections need no descriptor entry
    send_one(0, 24'd1, 0);
    send_one(64, 24'd129, 0);
    send_one(0, 24'd0, 0);
    send_one(64, 24'd128, 0);
    drive_until_empty();
    settle(30);
    expect_state(0, 24'd2, 0, "gap fillers");
    expect_state(64, 24'd130, 0, "gap fillers");

    // two waiting packets that collide: the second is dropped
    set_up(0, 24'd0);
    set_up(64, 24'd127);
    send_one(0, 24'd1, 0);
    send_one(64, 24'd128, 0);
    send_one(0, 24'd0, 0);
    send_one(64, 24'd127, 0);
    send_one(64, 24'd128, 0);
    drive_until_empty();
    settle(30);
    expect_state(0, 24'd2, 0, "collision");
    expect_state(64, 24'd129, 0, "collision");

    for (int gap = 0; gap <= 6; gap++) begin
      // a duplicate right behind its original
      set_up(5, 24'd100);
      send_one(5, 24'd100, 0);
      send_one(5, 24'd100, gap);
      drive_until_empty();
      settle(20);
      expect_state(5, 24'd101, 0, "copy behind the original");

      // a copy of the waiting packet during its drain
      set_up(5, 24'd100);
      send_one(5, 24'd101, 0);
      send_one(5, 24'd100, 0);
      send_one(5, 24'd101, gap);
      drive_until_empty();
      settle(20);
      expect_state(5, 24'd102, 0, "copy during the drain");

      // a packet that arrives during a drain
      set_up(5, 24'd10);
      send_one(5, 24'd11, 0);
      send_one(5, 24'd12, 0);
      send_one(5, 24'd10, 0);
      send_one(5, 24'd13, gap);
      drive_until_empty();
      settle(20);
      expect_state(5, 24'd14, 0, "packet during a drain");
    end

    // OOO_LIMIT.CHUNKS with 4 KB packets of 131 beats (33 chunks). The
    // expected counts are fixed here, so they do not rest on the stand-in's
    // wait_chunks alone.
    settle(10);
    port_stored  = 0;
    port_dropped = 0;
    set_up(5, 24'd200);
    next_start = cycle + 2;
    for (int i = 1; i <= 5; i++)
      send_sized(5, 24'd200 + 24'(i), 131);
    send_sized(5, 24'd206, 131);
    send_sized(5, 24'd207, 100);
    send_sized(5, 24'd208, 101);
    drive_until_empty();
    settle(20);
    expect_ooo(6, 2, "165 chunks waiting, then 33, 25 and 26 more");
    expect_state(5, 24'd200, 6, "five 4 KB packets and one of 25 chunks waiting");

    // The gap filler drains all five, and the resent packets end after
    // the drain, so each is in order or drains the one behind it.
    next_start = cycle + 2;
    send_sized(5, 24'd200, 131);
    drive_until_empty();
    settle(20);
    expect_state(5, 24'd206, 1, "drain of the full share");
    next_start = cycle + 2;
    send_sized(5, 24'd206, 131);
    drive_until_empty();
    settle(20);
    next_start = cycle + 2;
    send_sized(5, 24'd208, 101);
    drive_until_empty();
    settle(20);
    expect_ooo(0, 0, "gap filler and resent packets");
    expect_state(5, 24'd209, 0, "resent packets");

    // The limit met by the packet right behind the one that reached it.
    // With no idle cycles its end reaches the loop two cycles after the
    // fifth packet's end.
    set_limits(7'd16, 9'd165);
    set_up(5, 24'd300);
    busy_saved   = busy_percent;
    busy_percent = 100;
    next_start = cycle + 2;
    for (int i = 1; i <= 5; i++)
      send_sized(5, 24'd300 + 24'(i), 131);
    send_sized(5, 24'd306, 2);
    drive_until_empty();
    busy_percent = busy_saved;
    settle(20);
    if (end_spacing != 2)
      fail($sformatf("last two ends reached the loop %0d cycles apart", end_spacing));
    expect_ooo(5, 1, "one chunk over the limit right behind the fifth");
    next_start = cycle + 2;
    send_sized(5, 24'd300, 2);
    drive_until_empty();
    settle(20);
    expect_state(5, 24'd306, 0, "drain after the limit");
    set_limits(7'd16, 9'd190);

    // back-to-back writers with timeout steps in the free slots
    set_timeout(32'd1);
    set_up(5, 24'd100);
    send_one(5, 24'd104, 0);
    send_one(5, 24'd100, 0);
    send_one(5, 24'd101, 0);
    send_one(5, 24'd102, 0);
    send_one(5, 24'd102, 0);
    send_one(5, 24'd103, 0);
    drive_until_empty();
    settle(30);
    set_timeout(32'd0);
    settle(4);
    expect_state(5, 24'd105, 0, "back-to-back writers");
    drain_everything();
  endtask

  initial begin
    rst_n           = 1'b0;
    errors          = 0;
    cycle           = 0;
    checking        = 1'b0;
    tbl_req         = 1'b0;
    tbl_write       = 1'b0;
    tbl_table       = '0;
    tbl_conn        = '0;
    tbl_wdata       = '0;
    timeout_cycles  = 32'd0;
    ooo_max_packets = 7'd16;
    ooo_max_chunks  = 9'd190;
    conn_valid      = '0;
    conn_failed     = '0;
    idle_inputs();
    for (int c = 0; c < CONNECTIONS; c++) begin
      state[c] = '{default: 0};
      context_table[c] = '{default: 0};
    end
    #0.1;
    apply_reset(16);
    case (test_name)
      "random":  test_random();
      "drain":   test_drain();
      "limits":  test_limits();
      "timeout": test_timeout();
      "table":   test_table();
      "reset":   test_reset();
      "cases":   test_cases();
      default:   fail({"unknown test ", test_name});
    endcase
    $display("releases %0d waits %0d frees %0d drains %0d replays %0d naks %0d visits %0d tables %0d",
             count_release, count_wait, count_free, count_drain, count_replay, count_nak, count_visit, count_table);
    if (count_release < 20 && test_name != "cases")
      fail("too few packets released");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
