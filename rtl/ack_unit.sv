// ===========================================================================
// ack_unit.sv -- ACK coalescing, NAKs, replays and last responses
// ===========================================================================

module ack_unit
  import zlarin_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   done_valid,
  input  logic [CONN_W-1:0]      done_conn,
  input  logic [PSN_W-1:0]       done_psn,
  input  done_status_t           done_status,

  input  logic                   replay_valid,
  input  logic [CONN_W-1:0]      replay_conn,
  input  logic                   nak_valid,
  input  logic [CONN_W-1:0]      nak_conn,
  input  logic [PSN_W-1:0]       nak_psn,
  input  logic                   epsn_load_valid,
  input  logic [CONN_W-1:0]      epsn_load_conn,
  input  logic [PSN_W-1:0]       epsn_load_psn,

  output logic                   word_valid,
  output logic [63:0]            word_data,
  output logic [7:0]             word_ctrl,
  input  logic                   word_ready,

  input  logic                   tbl_req,
  input  logic                   tbl_write,
  input  logic [CONN_W-1:0]      tbl_conn,
  input  logic [63:0]            tbl_wdata,
  output logic                   tbl_ack,
  output logic [63:0]            tbl_rdata,

  output logic                   ev_acks_sent,
  output logic                   ev_naks_sent,
  output logic                   ev_replays_sent
);

  // =========================================================================
  // Types
  // =========================================================================

  typedef enum logic [2:0] {
    SEND_NONE   = 3'd0,
    SEND_FATAL  = 3'd1,
    SEND_NAK    = 3'd2,
    SEND_REPLAY = 3'd3,
    SEND_ACK    = 3'd4,
    SEND_TABLE  = 3'd5,
    SEND_CHECK  = 3'd6
  } send_kind_t;

  // A NAK 0x60 keeps only the low bits of its PSN. At its request it is at
  // most 256 packets (one per chunk) ahead of the connection's next
  // completion, and once ready it is sent long before the completions move
  // 512 past it, so a 10-bit signed distance tells the two apart.
  localparam int NAK_LOW_W = 10;
  localparam int OUT_DEPTH = 4;

  // =========================================================================
  // Per-connection state
  // =========================================================================

  logic [CONNECTIONS-1:0] ack_pending;
  logic [CONNECTIONS-1:0] nak_pending;
  logic [CONNECTIONS-1:0] nak_ready;
  logic [CONNECTIONS-1:0] replay_pending;
  logic [CONNECTIONS-1:0] fatal_pending;
  logic [1:0]             fatal_status [CONNECTIONS];
  logic [PSN_W-1:0]       done_last [CONNECTIONS];
  logic [NAK_LOW_W-1:0]   nak_low [CONNECTIONS];

  logic done_ok;
  logic done_failed;

  assign done_ok     = done_valid && (done_status == DONE_OK);
  assign done_failed = done_valid && (done_status != DONE_OK);

  // ---------------------------------------------------------------- connection start
  // A table 0 write starts the connection afresh. It waits for a cycle
  // without a completion, because both write the same registers.
  logic              load_held;
  logic [CONN_W-1:0] load_conn;
  logic [PSN_W-1:0]  load_psn;
  logic              load_apply;

  assign load_apply = load_held && !done_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      load_held <= 1'b0;
    else if (epsn_load_valid)
      load_held <= 1'b1;
    else if (load_apply)
      load_held <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (epsn_load_valid) begin
      load_conn <= epsn_load_conn;
      load_psn  <= epsn_load_psn;
    end
  end

  // ---------------------------------------------------------------- last completed PSN
  // done_last + 1 is the connection's next PSN to complete. It is loaded
  // with ePSN - 1 when the connection starts, set by every completion, and
  // held at the failed PSN - 1 by a failure, so that the failure NAK
  // carries done_last + 1.
  logic [PSN_W-1:0] done_last_data;

  always_comb begin
    if (load_apply)
      done_last_data = load_psn - PSN_W'(1);
    else if (done_ok)
      done_last_data = done_psn;
    else
      done_last_data = done_psn - PSN_W'(1);
  end

  // ---------------------------------------------------------------- update stage
  // Completions and connection starts are registered once before they
  // reach the per-connection state, so that the 128-way decode and the
  // fan-out of the new value to every connection have a cycle of their
  // own. The failed bit in the register block is therefore set a cycle
  // before the failure NAK is taken here.
  logic              update_valid;
  logic              update_load;
  logic              update_ok;
  logic              update_failed;
  logic [CONN_W-1:0] update_conn;
  logic [PSN_W-1:0]  update_last;
  logic [1:0]        update_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid  <= 1'b0;
      update_load   <= 1'b0;
      update_ok     <= 1'b0;
      update_failed <= 1'b0;
    end else begin
      update_valid  <= done_valid || load_apply;
      update_load   <= load_apply;
      update_ok     <= done_ok;
      update_failed <= done_failed;
    end
  end

  always_ff @(posedge clk) begin
    update_conn   <= load_apply ? load_conn : done_conn;
    update_last   <= done_last_data;
    update_status <= done_status;
  end

  // A sequence NAK decided just before a failure reaches this unit after
  // it, and is dropped: the failure NAK answers for the connection.
  logic nak_accept;

  assign nak_accept = nak_valid
                   && !fatal_pending[nak_conn]
                   && !(done_failed && done_conn == nak_conn)
                   && !(update_failed && update_conn == nak_conn);

  // Each connection's registers load on their own enable. A clock gate per
  // connection would put 256 small gated branches on the core_clk tree.
  // nak_low loads on every NAK request, accepted or not, to keep the
  // failure checks off its 1,280 enables. A refused NAK finds no NAK
  // pending for its connection, or one that its failure withdraws before
  // the word reads nak_low.
  for (genvar conn = 0; conn < CONNECTIONS; conn++) begin : g_conn
    logic                 done_last_enable;
    logic                 nak_low_enable;
    logic [PSN_W-1:0]     done_last_value;
    logic [NAK_LOW_W-1:0] nak_low_value;

    assign done_last_enable = update_valid && update_conn == CONN_W'(conn);
    assign nak_low_enable   = nak_valid && nak_conn == CONN_W'(conn);

    always_ff @(posedge clk) begin
      if (done_last_enable)
        done_last_value <= update_last;
    end

    always_ff @(posedge clk) begin
      if (nak_low_enable)
        nak_low_value <= nak_psn[NAK_LOW_W-1:0];
    end

    assign done_last[conn] = done_last_value;
    assign nak_low[conn]   = nak_low_value;
  end

  // =========================================================================
  // Send selection
  // =========================================================================

  // Lowest set bit, by a tree of pairs seven muxes deep
  function automatic logic [CONN_W-1:0] first_set(input logic [CONNECTIONS-1:0] bits);
    logic [CONNECTIONS-1:0] found;
    logic [CONN_W-1:0]      index [CONNECTIONS];
    found = bits;
    for (int conn = 0; conn < CONNECTIONS; conn++)
      index[conn] = CONN_W'(conn);
    for (int level = 0; level < CONN_W; level++) begin
      for (int pair = 0; pair < (CONNECTIONS >> (level + 1)); pair++) begin
        index[pair] = found[2 * pair] ? index[2 * pair] : index[2 * pair + 1];
        found[pair] = found[2 * pair] || found[2 * pair + 1];
      end
    end
    return index[0];
  endfunction

  // lowest set bit above the last one served, else the lowest
  function automatic logic [CONN_W-1:0] next_set(input logic [CONNECTIONS-1:0] bits,
                                                 input logic [CONN_W-1:0]      last);
    logic [CONNECTIONS-1:0] above;
    for (int conn = 0; conn < CONNECTIONS; conn++)
      above[conn] = bits[conn] && (CONN_W'(conn) > last);
    if (|above)
      next_set = first_set(above);
    else
      next_set = first_set(bits);
  endfunction

  logic [CONNECTIONS-1:0] nak_candidates;
  logic                   selected;
  logic [CONN_W-1:0]      nak_last;
  logic [CONN_W-1:0]      replay_last;
  logic [CONN_W-1:0]      ack_last;
  logic                   select_allowed;
  logic                   select_phase;
  logic [2:0]             outstanding;
  logic                   queue_room;
  logic                   table_busy;
  send_kind_t             select_kind;
  logic [CONN_W-1:0]      select_conn;

  assign nak_candidates = nak_pending & nak_ready;
  assign select_allowed = !select_phase && queue_room;

  // A NAK becomes ready when a check finds that the completions have
  // reached its PSN. Checks take the per-connection read port in the cycles
  // that no word or table access needs it, in turn over the waiting NAKs.
  logic [CONNECTIONS-1:0] nak_waiting;
  logic [CONN_W-1:0]      check_last;

  assign nak_waiting = nak_pending & ~nak_ready;

  // The class is chosen first, and one round-robin search then runs on its
  // pending bits. Failure NAKs are taken lowest first.
  logic                   send_ready;
  send_kind_t             class_kind;
  logic [CONNECTIONS-1:0] class_bits;
  logic [CONN_W-1:0]      class_last;

  // The class flags are registered from the next state of the pending
  // bits, so each equals the OR of its bits in every cycle without putting
  // a 128-input tree in front of the selection.
  logic fatal_any;
  logic nak_any;
  logic replay_any;
  logic ack_any;
  logic waiting_any;

  assign send_ready = select_allowed && (fatal_any || nak_any || replay_any || ack_any);

  always_comb begin
    if (send_ready && fatal_any) begin
      class_kind = SEND_FATAL;
      class_bits = fatal_pending;
      class_last = '1;
    end else if (send_ready && nak_any) begin
      class_kind = SEND_NAK;
      class_bits = nak_candidates;
      class_last = nak_last;
    end else if (send_ready && replay_any) begin
      class_kind = SEND_REPLAY;
      class_bits = replay_pending;
      class_last = replay_last;
    end else if (send_ready) begin
      class_kind = SEND_ACK;
      class_bits = ack_pending;
      class_last = ack_last;
    end else begin
      class_kind = SEND_CHECK;
      class_bits = nak_waiting;
      class_last = check_last;
    end
  end

  always_comb begin
    select_kind = SEND_NONE;
    select_conn = tbl_conn;
    if (tbl_req && !table_busy && !send_ready) begin
      select_kind = SEND_TABLE;
    end else if (send_ready || waiting_any) begin
      select_kind = class_kind;
      select_conn = next_set(class_bits, class_last);
    end
  end

  // ---------------------------------------------------------------- selection register
  send_kind_t        stage_kind;
  logic [CONN_W-1:0] stage_conn;
  logic              stage_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_kind   <= SEND_NONE;
      select_phase <= 1'b0;
      nak_last     <= '0;
      replay_last  <= '0;
      ack_last     <= '0;
      check_last   <= '0;
      table_busy   <= 1'b0;
    end else begin
      stage_kind   <= select_kind;
      select_phase <= selected;
      if (select_kind == SEND_CHECK)
        check_last <= select_conn;
      if (select_kind == SEND_NAK)
        nak_last <= select_conn;
      if (select_kind == SEND_REPLAY)
        replay_last <= select_conn;
      if (select_kind == SEND_ACK)
        ack_last <= select_conn;
      if (select_kind == SEND_TABLE)
        table_busy <= 1'b1;
      else if (tbl_ack)
        table_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    stage_conn  <= select_conn;
    stage_write <= tbl_write;
  end

  // =========================================================================
  // Word assembly
  // =========================================================================

  // The selection is checked again here, because a failure or a newer
  // request in the selection cycle may have withdrawn it. The one read of
  // the per-connection registers is also here, and is registered before
  // the word is worked out.
  logic                 stage_live;
  logic                 stage_request;
  send_kind_t           word_kind;
  logic [CONN_W-1:0]    word_conn;
  logic                 word_write;
  logic                 word_request;
  logic                 word_nak_pending;
  logic [PSN_W-1:0]     word_done_last;
  logic [NAK_LOW_W-1:0] word_nak_low;
  logic [1:0]           word_status;

  // A failure or a start still in the update stage withdraws the words
  // that it will clear.
  logic stage_update;
  logic stage_failing;
  logic stage_loading;

  assign stage_update  = update_conn == stage_conn;
  assign stage_failing = stage_update && update_failed;
  assign stage_loading = stage_update && update_load;

  always_comb begin
    unique case (stage_kind)
      SEND_FATAL:  stage_live = fatal_pending[stage_conn] && !stage_loading;
      SEND_NAK:    stage_live = nak_pending[stage_conn] && nak_ready[stage_conn]
                             && !stage_failing && !stage_loading;
      SEND_REPLAY: stage_live = replay_pending[stage_conn] && !stage_loading;
      SEND_ACK:    stage_live = ack_pending[stage_conn] && !stage_failing && !stage_loading;
      SEND_TABLE:  stage_live = 1'b1;
      SEND_CHECK:  stage_live = 1'b1;
      default:     stage_live = 1'b0;
    endcase
  end

  assign stage_request = nak_accept && (nak_conn == stage_conn);

  always_ff @(posedge clk) begin
    if (!rst_n || !stage_live)
      word_kind <= SEND_NONE;
    else
      word_kind <= stage_kind;
  end

  always_ff @(posedge clk) begin
    word_conn        <= stage_conn;
    word_write       <= stage_write;
    word_request     <= stage_request;
    word_nak_pending <= nak_pending[stage_conn];
    word_done_last   <= done_last[stage_conn];
    word_nak_low     <= nak_low[stage_conn];
    word_status      <= fatal_status[stage_conn];
  end

  // ---------------------------------------------------------------- word
  // nak_distance is the next completion minus the NAK's PSN, negative
  // while the NAK waits. A check is void if a newer request for the same
  // connection came after its read.
  logic [PSN_W-1:0]     word_psn;
  logic [7:0]           word_syndrome;
  logic [NAK_LOW_W-1:0] nak_distance;
  logic                 check_ready;

  assign nak_distance = word_done_last[NAK_LOW_W-1:0] + NAK_LOW_W'(1) - word_nak_low;
  assign check_ready  = (word_kind == SEND_CHECK) && !nak_distance[NAK_LOW_W-1] && !word_request;

  // ---------------------------------------------------------------- ACK behind a ready NAK
  // A NAK 0x60 is marked ready only by its check, so an ACK of the same
  // connection can be selected while the NAK is already due. Such an ACK
  // is cancelled here before it reaches the macro, the NAK is marked ready
  // and the ACK is left pending, so the NAK class sends the NAK first and
  // the ACK follows. Sent the other way round, an ACK for q or later would
  // be overwritten as the last response by the NAK for q.
  logic ack_deferred;

  assign ack_deferred = (word_kind == SEND_ACK) && word_nak_pending && !word_request
                     && !nak_distance[NAK_LOW_W-1];

  always_comb begin
    word_psn      = word_done_last;
    word_syndrome = SYN_ACK;
    unique case (word_kind)
      SEND_FATAL: begin
        word_psn = word_done_last + PSN_W'(1);
        unique case (word_status)
          DONE_INVALID: word_syndrome = SYN_NAK_INVALID;
          DONE_ACCESS:  word_syndrome = SYN_NAK_ACCESS;
          default:      word_syndrome = SYN_NAK_OPERATION;
        endcase
      end
      SEND_NAK: begin
        word_psn      = word_done_last + PSN_W'(1) - PSN_W'(nak_distance);
        word_syndrome = SYN_NAK_SEQUENCE;
      end
      default: ;
    endcase
  end

  // ---------------------------------------------------------------- pending bits
  // Each bit is cleared when its word is assembled, unless a new request
  // for the same connection arrives in that cycle.
  logic stage_clear_fatal;
  logic stage_clear_nak;
  logic stage_clear_replay;
  logic stage_clear_ack;

  assign stage_clear_fatal  = stage_live && stage_kind == SEND_FATAL;
  assign stage_clear_nak    = stage_live && stage_kind == SEND_NAK;
  assign stage_clear_replay = stage_live && stage_kind == SEND_REPLAY;
  assign stage_clear_ack    = stage_live && stage_kind == SEND_ACK;

  // The pending bits take NAK requests through a per-connection accept,
  // which checks each connection's own fatal bit instead of the 128-way
  // select of nak_accept.
  logic [CONNECTIONS-1:0] nak_accepted;

  always_comb begin
    for (int conn = 0; conn < CONNECTIONS; conn++) begin
      nak_accepted[conn] = nak_valid && nak_conn == CONN_W'(conn)
                        && !fatal_pending[conn]
                        && !(done_failed && done_conn == CONN_W'(conn))
                        && !(update_failed && update_conn == CONN_W'(conn));
    end
  end

  logic [CONNECTIONS-1:0] ack_next;
  logic [CONNECTIONS-1:0] nak_next;
  logic [CONNECTIONS-1:0] ready_next;
  logic [CONNECTIONS-1:0] replay_next;
  logic [CONNECTIONS-1:0] fatal_next;

  always_comb begin
    ack_next    = ack_pending;
    nak_next    = nak_pending;
    ready_next  = nak_ready;
    replay_next = replay_pending;
    fatal_next  = fatal_pending;

    // words assembled
    if (stage_clear_fatal)
      fatal_next[stage_conn] = 1'b0;
    if (stage_clear_nak)
      nak_next[stage_conn] = 1'b0;
    if (stage_clear_replay)
      replay_next[stage_conn] = 1'b0;
    if (stage_clear_ack)
      ack_next[stage_conn] = 1'b0;

    // ACK deferred behind its NAK
    if (ack_deferred) begin
      ack_next[word_conn]   = 1'b1;
      ready_next[word_conn] = 1'b1;
    end

    // requests from the sequence unit
    if (replay_valid)
      replay_next[replay_conn] = 1'b1;
    if (check_ready)
      ready_next[word_conn] = 1'b1;
    nak_next   = nak_next | nak_accepted;
    ready_next = ready_next & ~nak_accepted;

    // completions
    if (update_ok)
      ack_next[update_conn] = 1'b1;
    if (update_failed) begin
      fatal_next[update_conn] = 1'b1;
      ack_next[update_conn]   = 1'b0;
      nak_next[update_conn]   = 1'b0;
    end

    if (update_load) begin
      ack_next[update_conn]    = 1'b0;
      nak_next[update_conn]    = 1'b0;
      replay_next[update_conn] = 1'b0;
      fatal_next[update_conn]  = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_pending    <= '0;
      nak_pending    <= '0;
      nak_ready      <= '0;
      replay_pending <= '0;
      fatal_pending  <= '0;
      fatal_any      <= 1'b0;
      nak_any        <= 1'b0;
      replay_any     <= 1'b0;
      ack_any        <= 1'b0;
      waiting_any    <= 1'b0;
    end else begin
      ack_pending    <= ack_next;
      nak_pending    <= nak_next;
      nak_ready      <= ready_next;
      replay_pending <= replay_next;
      fatal_pending  <= fatal_next;
      fatal_any      <= |fatal_next;
      nak_any        <= |(nak_next & ready_next);
      replay_any     <= |replay_next;
      ack_any        <= |ack_next;
      waiting_any    <= |(nak_next & ~ready_next);
    end
  end

  always_ff @(posedge clk) begin
    if (update_failed)
      fatal_status[update_conn] <= update_status;
  end

  // =========================================================================
  // Last response memory
  // =========================================================================

  // Every word but a replay is written as the connection's last response.
  // A replay reads it back.
  logic              retry_enable;
  logic              retry_write;
  logic [CONN_W-1:0] retry_addr;
  logic [63:0]       retry_wdata;
  logic [63:0]       retry_rdata;
  logic [63:0]       retry_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_enable <= 1'b0;
      retry_write  <= 1'b0;
    end else begin
      retry_enable <= (word_kind != SEND_NONE) && (word_kind != SEND_CHECK) && !ack_deferred;
      retry_write  <= (word_kind == SEND_TABLE) ? word_write
                    : (word_kind == SEND_FATAL || word_kind == SEND_NAK || word_kind == SEND_ACK);
    end
  end

  always_ff @(posedge clk) begin
    retry_addr  <= word_conn;
    retry_wdata <= (word_kind == SEND_TABLE) ? tbl_wdata : {31'd0, 1'b1, word_syndrome, word_psn};
  end

  sram_128x64 u_ack_retry (
    .clk   (clk),
    .ce    (retry_enable),
    .we    (retry_write),
    .addr  (retry_addr),
    .wdata (retry_wdata),
    .rdata (retry_rdata)
  );

  always_ff @(posedge clk) begin
    retry_word <= retry_rdata;
  end

  // ---------------------------------------------------------------- word pipeline
  // The selection is followed through the macro access and its read data,
  // so every word reaches the queue six cycles after its selection.
  send_kind_t        access_kind;
  send_kind_t        read_kind;
  send_kind_t        push_kind;
  logic [CONN_W-1:0] read_conn;
  logic [CONN_W-1:0] push_conn;
  logic [32:0]       read_response;
  logic [32:0]       push_stored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_kind <= SEND_NONE;
      read_kind   <= SEND_NONE;
      push_kind   <= SEND_NONE;
    end else begin
      if (word_kind == SEND_CHECK || ack_deferred)
        access_kind <= SEND_NONE;
      else
        access_kind <= word_kind;
      read_kind   <= access_kind;
      push_kind   <= read_kind;
    end
  end

  always_ff @(posedge clk) begin
    read_conn     <= retry_addr;
    read_response <= retry_wdata[32:0];
    push_conn     <= read_conn;
    push_stored   <= read_response;
  end

  // Response word layout: PSN, syndrome, zero, connection, zero
  logic        push;
  logic [32:0] push_response;
  logic        push_replay;

  assign push_replay   = (push_kind == SEND_REPLAY);
  assign push_response = push_replay ? retry_word[32:0] : push_stored;
  assign push          = (push_kind == SEND_FATAL || push_kind == SEND_NAK || push_kind == SEND_ACK)
                      || (push_replay && retry_word[32]);

  // ---------------------------------------------------------------- table acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n)
      tbl_ack <= 1'b0;
    else
      tbl_ack <= (push_kind == SEND_TABLE);
  end

  always_ff @(posedge clk) begin
    if (push_kind == SEND_TABLE)
      tbl_rdata <= {31'd0, retry_word[32:0]};
  end

  // =========================================================================
  // Output queue
  // =========================================================================

  logic [41:0]              out_queue [OUT_DEPTH];
  logic [$clog2(OUT_DEPTH)-1:0] out_read;
  logic [$clog2(OUT_DEPTH)-1:0] out_write;
  logic [2:0]               out_count;
  logic                     pop;
  logic                     push_nak;
  logic                     push_failed;

  assign push_nak    = push_response[31:24] != SYN_ACK;
  assign push_failed = push_response[31:24] == SYN_NAK_INVALID
                    || push_response[31:24] == SYN_NAK_ACCESS
                    || push_response[31:24] == SYN_NAK_OPERATION;

  always_ff @(posedge clk) begin
    if (push) begin
      out_queue[out_write] <= {push_failed, push_replay, push_nak, push_conn, push_response[31:0]};
    end
  end

  assign pop        = word_valid && word_ready;
  assign word_valid = (out_count != 3'd0);
  // Only the variable fields are stored, because constant bits in these
  // unreset registers would differ between the RTL and the netlist.
  assign word_data  = {1'b0, out_queue[out_read][38:32], 24'd0, out_queue[out_read][31:0]};
  assign word_ctrl  = {5'd0, out_queue[out_read][41:39]};

  // Words selected and not yet taken by the lane, so the queue never fills.
  // A withdrawn selection, a deferred ACK and a replay with no last
  // response free their places. queue_room is registered from the next
  // count, to keep the count's compare off the search.
  logic       withdrawn;
  logic       empty_replay;
  logic [2:0] outstanding_next;

  assign selected     = (select_kind == SEND_FATAL) || (select_kind == SEND_NAK)
                     || (select_kind == SEND_REPLAY) || (select_kind == SEND_ACK);
  assign withdrawn    = ((stage_kind == SEND_FATAL) || (stage_kind == SEND_NAK)
                      || (stage_kind == SEND_REPLAY) || (stage_kind == SEND_ACK)) && !stage_live;
  assign empty_replay = push_replay && !retry_word[32];

  assign outstanding_next = outstanding + 3'(selected) - 3'(pop) - 3'(withdrawn) - 3'(ack_deferred)
                          - 3'(empty_replay);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_read       <= '0;
      out_write      <= '0;
      out_count      <= '0;
      outstanding    <= '0;
      queue_room     <= 1'b1;
    end else begin
      if (push)
        out_write <= out_write + 1'b1;
      if (pop)
        out_read <= out_read + 1'b1;
      out_count      <= out_count + 3'(push) - 3'(pop);
      outstanding    <= outstanding_next;
      queue_room     <= (outstanding_next < 3'(OUT_DEPTH));
    end
  end

  // ---------------------------------------------------------------- events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_acks_sent    <= 1'b0;
      ev_naks_sent    <= 1'b0;
      ev_replays_sent <= 1'b0;
    end else begin
      ev_acks_sent    <= pop && !word_ctrl[0] && !word_ctrl[1];
      ev_naks_sent    <= pop && word_ctrl[0] && !word_ctrl[1];
      ev_replays_sent <= pop && word_ctrl[1];
    end
  end

endmodule
