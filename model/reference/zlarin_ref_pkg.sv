// ===========================================================================
// zlarin_ref_pkg.sv -- reference model of Zlarin-RMT packet handling
// ===========================================================================

package zlarin_ref_pkg;

  import roce_pkg::*;

  // ---------------------------------------------------------------- registers
  localparam bit [15:0] REG_ID            = 16'h000;
  localparam bit [15:0] REG_TIMEOUT       = 16'h008;
  localparam bit [15:0] REG_OOO_LIMIT     = 16'h00C;
  localparam bit [15:0] REG_TABLE_ADDR    = 16'h020;
  localparam bit [15:0] REG_TABLE_CMD     = 16'h024;
  localparam bit [15:0] REG_TABLE_DATA_LO = 16'h028;
  localparam bit [15:0] REG_TABLE_DATA_HI = 16'h02C;
  localparam bit [15:0] REG_CONN_VALID    = 16'h040;
  localparam bit [15:0] REG_CONN_FAILED   = 16'h050;
  localparam bit [15:0] REG_COUNTERS      = 16'h100;

  localparam bit [31:0] ID_VALUE          = 32'h5A4C0001;
  localparam bit [31:0] TIMEOUT_RESET     = 32'h00001000;
  localparam bit [31:0] OOO_LIMIT_RESET   = 32'h00BE0010;

  localparam int        TABLE_PSN_STATE   = 0;
  localparam int        TABLE_WINDOW      = 1;
  localparam int        TABLE_CONTEXT0    = 2;
  localparam int        TABLE_CONTEXT1    = 3;
  localparam int        TABLE_RESPONSE    = 4;

  localparam bit [7:0]  SYN_ACK           = 8'h1F;
  localparam bit [7:0]  SYN_SEQUENCE      = 8'h60;
  localparam bit [7:0]  SYN_INVALID       = 8'h61;
  localparam bit [7:0]  SYN_ACCESS        = 8'h62;
  localparam bit [7:0]  SYN_OPERATION     = 8'h63;

  localparam int        CONNECTIONS       = 128;
  localparam int        WINDOW            = 64;
  localparam int        MAX_BEATS         = 131;

  // ---------------------------------------------------------------- counters
  typedef enum int {
    CNT_RX_PACKETS,      CNT_STAGING_DROPS,  CNT_LANE0_OVERFLOWS, CNT_LANE1_OVERFLOWS,
    CNT_LANE_RESYNCS,    CNT_HEADER_ERRORS,  CNT_OPCODE_DROPS,    CNT_CONN_DROPS,
    CNT_ICRC_ERRORS,     CNT_FRAME_ERRORS,   CNT_DUPLICATES,      CNT_WINDOW_DROPS,
    CNT_OOO_STORED,      CNT_OOO_DROPS,      CNT_PACKETS_DONE,    CNT_ACCESS_ERRORS,
    CNT_AXI_ERRORS,      CNT_FAILED_DROPS,   CNT_ACKS_SENT,       CNT_NAKS_SENT,
    CNT_REPLAYS_SENT,    CNT_AXI_BURSTS,     COUNTERS
  } counter_t;

  function automatic string counter_name(int index);
    case (index)
      CNT_RX_PACKETS:      return "RX_PACKETS";
      CNT_STAGING_DROPS:   return "STAGING_DROPS";
      CNT_LANE0_OVERFLOWS: return "LANE0_OVERFLOWS";
      CNT_LANE1_OVERFLOWS: return "LANE1_OVERFLOWS";
      CNT_LANE_RESYNCS:    return "LANE_RESYNCS";
      CNT_HEADER_ERRORS:   return "HEADER_ERRORS";
      CNT_OPCODE_DROPS:    return "OPCODE_DROPS";
      CNT_CONN_DROPS:      return "CONN_DROPS";
      CNT_ICRC_ERRORS:     return "ICRC_ERRORS";
      CNT_FRAME_ERRORS:    return "FRAME_ERRORS";
      CNT_DUPLICATES:      return "DUPLICATES";
      CNT_WINDOW_DROPS:    return "WINDOW_DROPS";
      CNT_OOO_STORED:      return "OOO_STORED";
      CNT_OOO_DROPS:       return "OOO_DROPS";
      CNT_PACKETS_DONE:    return "PACKETS_DONE";
      CNT_ACCESS_ERRORS:   return "ACCESS_ERRORS";
      CNT_AXI_ERRORS:      return "AXI_ERRORS";
      CNT_FAILED_DROPS:    return "FAILED_DROPS";
      CNT_ACKS_SENT:       return "ACKS_SENT";
      CNT_NAKS_SENT:       return "NAKS_SENT";
      CNT_REPLAYS_SENT:    return "REPLAYS_SENT";
      CNT_AXI_BURSTS:      return "AXI_BURSTS";
      default:             return "?";
    endcase
  endfunction

  // Counters that only lose packets; the workload holds them at zero
  function automatic bit is_drop_counter(int index);
    case (index)
      CNT_STAGING_DROPS, CNT_LANE0_OVERFLOWS, CNT_LANE1_OVERFLOWS, CNT_LANE_RESYNCS,
      CNT_HEADER_ERRORS, CNT_OPCODE_DROPS, CNT_CONN_DROPS, CNT_ICRC_ERRORS,
      CNT_FRAME_ERRORS, CNT_DUPLICATES, CNT_WINDOW_DROPS, CNT_OOO_DROPS,
      CNT_ACCESS_ERRORS, CNT_AXI_ERRORS, CNT_FAILED_DROPS:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  // ---------------------------------------------------------------- outcomes
  typedef enum int {
    RESULT_IN_ORDER,    RESULT_OOO_STORED,  RESULT_FRAME_ERROR, RESULT_HEADER_ERROR,
    RESULT_OPCODE,      RESULT_ICRC,        RESULT_CONN,        RESULT_FAILED,
    RESULT_DUPLICATE,   RESULT_WINDOW,      RESULT_OOO_DROP,    RESULT_STAGING,
    RESULT_UNDECIDED
  } result_t;

  function automatic string result_name(result_t result);
    case (result)
      RESULT_IN_ORDER:     return "in order";
      RESULT_OOO_STORED:   return "out of order, stored";
      RESULT_FRAME_ERROR:  return "frame error";
      RESULT_HEADER_ERROR: return "header error";
      RESULT_OPCODE:       return "unsupported opcode";
      RESULT_ICRC:         return "ICRC error";
      RESULT_CONN:         return "connection drop";
      RESULT_FAILED:       return "failed connection";
      RESULT_DUPLICATE:    return "duplicate";
      RESULT_WINDOW:       return "beyond the window";
      RESULT_OOO_DROP:     return "out of order, dropped";
      RESULT_STAGING:      return "staging drop";
      RESULT_UNDECIDED:    return "stored or dropped";
      default:             return "?";
    endcase
  endfunction

  // An optional response may or may not be sent
  typedef struct {
    bit [7:0]  syndrome;
    bit [23:0] psn;
    bit        optional;
  } response_t;

  // A packet held by the model: waiting, or completed and not yet acknowledged
  class held_packet;
    frame_t    frame;
    parsed_t   fields;
    bit [63:0] address;
    function new(frame_t frame_bytes, parsed_t parsed);
      frame   = frame_bytes;
      fields  = parsed;
      address = 64'h0;
    endfunction
  endclass

  typedef struct {
    bit        valid;
    bit        failed;
    bit        failure_in_flight;
    bit        failure_by_axi;
    bit [23:0] qpn;
    bit [31:0] rkey;
    bit [3:0]  size;
    bit [47:0] base;
    bit [23:0] epsn;
    bit [63:0] bitmap;
    int        waiting;
    bit        message_open;
    bit [26:0] next_offset;
  } conn_state_t;

  // An ePSN value that a connection passes on its way to the model's state.
  // A packet at that PSN that waited, or may have, keeps its chunks and
  // descriptor entry until the block is known to be past the step.
  typedef struct {
    bit [23:0] psn;
    int        chunks;
    int        descriptor;
  } step_t;

  // ==========================================================================
  // One reading of a connection's drain timing
  // ==========================================================================

  // pos is the earliest step that the next packet can be classified at, and
  // nak_sent tells whether a NAK 0x60 was requested at that step. naks holds
  // the NAKs still to be seen, and stored the out-of-order stores that the
  // reading adds to those the model is sure of.
  class world;
    int        pos;
    bit        nak_sent;
    response_t naks[$];
    int        stored_low;
    int        stored_high;

    function new(int position = 0, bit sent = 1'b0);
      pos         = position;
      nak_sent    = sent;
      stored_low  = 0;
      stored_high = 0;
    endfunction

    function world copy();
      world other = new(pos, nak_sent);
      other.naks        = naks;
      other.stored_low  = stored_low;
      other.stored_high = stored_high;
      return other;
    endfunction

    function int required();
      int total = 0;
      foreach (naks[i])
        if (!naks[i].optional)
          total++;
      return total;
    endfunction

    function bit same(world other);
      if (pos != other.pos || nak_sent != other.nak_sent || naks.size() != other.naks.size())
        return 1'b0;
      foreach (naks[i])
        if (naks[i].syndrome != other.naks[i].syndrome || naks[i].psn != other.naks[i].psn ||
            naks[i].optional != other.naks[i].optional)
          return 1'b0;
      return 1'b1;
    endfunction

    // A failure drops every NAK 0x60 that has not left yet
    function void fail(bit [7:0] syndrome, bit [23:0] psn);
      foreach (naks[i])
        if (naks[i].syndrome == SYN_SEQUENCE)
          naks[i].optional = 1'b1;
      naks.push_back('{syndrome: syndrome, psn: psn, optional: 1'b0});
    endfunction

    function void drop_optional();
      response_t left[$];
      foreach (naks[i])
        if (!naks[i].optional)
          left.push_back(naks[i]);
      naks = left;
    endfunction
  endclass

  // ==========================================================================
  // Model
  // ==========================================================================

  localparam int MAX_WORLDS = 96;

  class zlarin_ref;

    conn_state_t     conn[CONNECTIONS];
    held_packet      waiting[CONNECTIONS][bit [23:0]];
    int              descriptor_owner[256];
    int              waiting_chunks;
    int              loose_chunks;
    int unsigned     ooo_max_packets;
    int unsigned     ooo_max_chunks;

    step_t           steps[CONNECTIONS][$];
    world            worlds[CONNECTIONS][$];
    string           faults[$];

    longint unsigned count[COUNTERS];
    held_packet      completions[CONNECTIONS][$];
    int unsigned     replay_requests[CONNECTIONS];

    longint unsigned axi_error_bytes[$];

    // Memory expectation by 32-byte line
    bit [255:0]      expect_data[longint unsigned];
    bit [31:0]       expect_required[longint unsigned];
    bit [31:0]       expect_allowed[longint unsigned];

    function new();
      for (int c = 0; c < CONNECTIONS; c++)
        conn[c] = '{default: 0};
      core_reset();
    endfunction

    // ------------------------------------------------------------ software
    // Tables are memories and survive; registers, counters and the
    // chunk and descriptor state do not.
    function void core_reset();
      for (int c = 0; c < CONNECTIONS; c++) begin
        conn[c].valid             = 1'b0;
        conn[c].failed            = 1'b0;
        conn[c].failure_in_flight = 1'b0;
        conn[c].waiting           = 0;
        conn[c].bitmap            = 64'h0;
        waiting[c].delete();
        completions[c].delete();
        replay_requests[c] = 0;
        restart(c, 1'b0);
      end
      for (int i = 0; i < 256; i++)
        descriptor_owner[i] = -1;
      waiting_chunks  = 0;
      loose_chunks    = 0;
      ooo_max_packets = OOO_LIMIT_RESET[6:0];
      ooo_max_chunks  = OOO_LIMIT_RESET[24:16];
      foreach (count[i])
        count[i] = 0;
    endfunction

    // Waiting packets of a connection retired without failing keep their
    // chunks and descriptor entries until a core reset.
    function void configure(int c, bit [23:0] qpn, bit [31:0] rkey, bit [3:0] size,
                            bit [47:0] base, bit [23:0] epsn);
      bit [23:0] psn;
      if (waiting[c].first(psn))
        do begin
          int index = descriptor_index(c, psn);
          if (descriptor_owner[index] == c)
            descriptor_owner[index] = CONNECTIONS + c;
        end while (waiting[c].next(psn));
      waiting[c].delete();
      conn[c].qpn               = qpn;
      conn[c].rkey              = rkey;
      conn[c].size              = size;
      conn[c].base              = base;
      conn[c].epsn              = epsn;
      conn[c].bitmap            = 64'h0;
      conn[c].waiting           = 0;
      conn[c].message_open      = 1'b0;
      conn[c].next_offset       = 27'h0;
      conn[c].failure_in_flight = 1'b0;
      restart(c, 1'b1);
    endfunction

    function void set_valid(int c, bit value);
      conn[c].valid = value;
    endfunction

    function void clear_failed(int c);
      conn[c].failed            = 1'b0;
      conn[c].failure_in_flight = 1'b0;
    endfunction

    function void set_message(int c, bit open, bit [26:0] offset);
      conn[c].message_open = open;
      conn[c].next_offset  = offset;
    endfunction

    function void set_ooo_limit(int unsigned packets, int unsigned chunks);
      ooo_max_packets = packets;
      ooo_max_chunks  = chunks;
    endfunction

    function void add_axi_error_byte(longint unsigned address);
      axi_error_bytes.push_back(address);
    endfunction

    function void failure_seen(int c);
      conn[c].failure_in_flight = 1'b0;
    endfunction

    // ------------------------------------------------------------ table words
    function bit [63:0] psn_state_word(int c);
      return {31'h0, 1'b0, worlds[c][0].nak_sent, 7'(conn[c].waiting), conn[c].epsn};
    endfunction

    // The NAK-sent bit is whatever some reading of the drains leaves
    function bit psn_state_matches(int c, bit [63:0] value);
      int last = steps[c].size() - 1;
      if (value[63:32] != 32'h0 || value[30:0] != {7'(conn[c].waiting), conn[c].epsn})
        return 1'b0;
      foreach (worlds[c][w])
        if (worlds[c][w].pos < last || worlds[c][w].nak_sent == value[31])
          return 1'b1;
      return 1'b0;
    endfunction

    function bit [63:0] window_word(int c);
      return conn[c].bitmap;
    endfunction

    function bit [63:0] context0_word(int c);
      return {4'h0, conn[c].size, conn[c].rkey, conn[c].qpn};
    endfunction

    function bit [63:0] context1_word(int c);
      return {conn[c].message_open, conn[c].next_offset, conn[c].base[47:12]};
    endfunction

    // ------------------------------------------------------------ PSN order
    static function bit psn_before(bit [23:0] first, bit [23:0] second);
      bit [23:0] gap = second - first;
      return gap != 24'h0 && gap < 24'h800000;
    endfunction

    function int descriptor_index(int c, bit [23:0] psn);
      bit [6:0] index_conn = 7'(c);
      return int'(psn[7:0] ^ {index_conn, index_conn[6]});
    endfunction

    function void release_descriptor(int c, bit [23:0] psn);
      int index = descriptor_index(c, psn);
      if (descriptor_owner[index] == c)
        descriptor_owner[index] = -1;
    endfunction

    // ------------------------------------------------------------ drain readings
    // The connection's state is known again: one step, and the readings keep
    // only the NAKs that they still expect.
    function void restart(int c, bit keep_naks);
      world kept[$];
      world fresh;
      foreach (steps[c][k])
        loose_chunks -= steps[c][k].chunks;
      steps[c].delete();
      steps[c].push_back('{psn: conn[c].epsn, chunks: 0, descriptor: -1});
      if (keep_naks && worlds[c].size() > 0)
        foreach (worlds[c][w]) begin
          world one = worlds[c][w];
          one.pos      = 0;
          one.nak_sent = 1'b0;
          kept.push_back(one);
        end
      else begin
        fresh = new();
        kept.push_back(fresh);
      end
      worlds[c] = kept;
      merge(c);
    endfunction

    function void merge(int c);
      world kept[$];
      foreach (worlds[c][w]) begin
        bit found = 1'b0;
        foreach (kept[k])
          if (!found && kept[k].same(worlds[c][w])) begin
            if (worlds[c][w].stored_low < kept[k].stored_low)
              kept[k].stored_low = worlds[c][w].stored_low;
            if (worlds[c][w].stored_high > kept[k].stored_high)
              kept[k].stored_high = worlds[c][w].stored_high;
            found = 1'b1;
          end
        if (!found)
          kept.push_back(worlds[c][w]);
      end
      if (kept.size() > MAX_WORLDS) begin
        faults.push_back($sformatf("connection %0d has more than %0d readings of its drains; the run must wait for responses",
                                   c, MAX_WORLDS));
        while (kept.size() > MAX_WORLDS)
          void'(kept.pop_back());
      end
      worlds[c] = kept;
    endfunction

    // The block has passed every step up to psn: a packet sent from now on
    // meets a later one, and the released packets no longer count.
    function void note_progress(int c, bit [23:0] psn);
      int past = 0;
      int last = steps[c].size() - 1;
      while (past < last && !psn_before(psn, steps[c][past].psn))
        past++;
      if (past == 0)
        return;
      foreach (worlds[c][w]) begin
        if (worlds[c][w].pos < past) begin
          worlds[c][w].pos      = past;
          worlds[c][w].nak_sent = 1'b0;
        end
        worlds[c][w].pos -= past;
      end
      for (int k = 0; k < past; k++)
        loose_chunks -= steps[c][k].chunks;
      repeat (past)
        void'(steps[c].pop_front());
      merge(c);
    endfunction

    // The block is quiet: every drain is over and every NAK has left
    function void settle();
      for (int c = 0; c < CONNECTIONS; c++) begin
        world kept[$];
        int   last = steps[c].size() - 1;
        foreach (worlds[c][w])
          if (worlds[c][w].required() == 0)
            kept.push_back(worlds[c][w]);
        if (kept.size() == 0)
          kept = worlds[c];
        foreach (kept[w]) begin
          kept[w].drop_optional();
          if (kept[w].pos < last) begin
            kept[w].pos      = last;
            kept[w].nak_sent = 1'b0;
          end
          kept[w].pos -= last;
        end
        worlds[c] = kept;
        repeat (last)
          void'(steps[c].pop_front());
        merge(c);
      end
      loose_chunks = 0;
    endfunction

    // ------------------------------------------------------------ NAKs
    // A NAK 0x60 still waiting for the completions before its PSN may be
    // replaced by a newer one.
    function bit completions_before(int c, bit [23:0] psn);
      foreach (completions[c][i])
        if (psn_before(completions[c][i].fields.psn, psn))
          return 1'b1;
      return 1'b0;
    endfunction

    function void request_sequence_nak(int c, world one, bit [23:0] psn);
      foreach (one.naks[i])
        if (one.naks[i].syndrome == SYN_SEQUENCE && completions_before(c, one.naks[i].psn))
          one.naks[i].optional = 1'b1;
      one.naks.push_back('{syndrome: SYN_SEQUENCE, psn: psn, optional: 1'b0});
      one.nak_sent = 1'b1;
    endfunction

    function int naks_required(int c);
      int fewest = worlds[c][0].required();
      foreach (worlds[c][w])
        if (worlds[c][w].required() < fewest)
          fewest = worlds[c][w].required();
      return fewest;
    endfunction

    function bit first_required(int c, output response_t nak);
      nak = '{default: 0};
      foreach (worlds[c][0].naks[i])
        if (!worlds[c][0].naks[i].optional) begin
          nak = worlds[c][0].naks[i];
          return 1'b1;
        end
      return 1'b0;
    endfunction

    // Every reading still expects a NAK that has not come
    function bit nak_missing(int c, output response_t nak);
      void'(first_required(c, nak));
      return naks_required(c) > 0;
    endfunction

    // Keeps the readings that a NAK seen on the TX lane agrees with. When none
    // does, each reading drops its next NAK, so that one fault is reported once.
    function string observe_nak(int c, bit [7:0] syndrome, bit [23:0] psn);
      world      kept[$];
      world      skipped[$];
      response_t expected;
      string     message;
      foreach (worlds[c][w]) begin
        world one = worlds[c][w].copy();
        while (one.naks.size() > 0 && one.naks[0].optional &&
               (one.naks[0].syndrome != syndrome || one.naks[0].psn != psn))
          void'(one.naks.pop_front());
        if (one.naks.size() > 0 && one.naks[0].syndrome == syndrome && one.naks[0].psn == psn) begin
          void'(one.naks.pop_front());
          kept.push_back(one);
        end else begin
          if (one.naks.size() > 0)
            void'(one.naks.pop_front());
          skipped.push_back(one);
        end
      end
      if (kept.size() == 0) begin
        if (first_required(c, expected))
          message = $sformatf("connection %0d NAK %h PSN %h, expected %h PSN %h",
                              c, syndrome, psn, expected.syndrome, expected.psn);
        else
          message = $sformatf("unexpected NAK %h PSN %h on connection %0d", syndrome, psn, c);
        worlds[c] = skipped;
      end else begin
        message = "";
        worlds[c] = kept;
      end
      merge(c);
      if (syndrome == SYN_SEQUENCE)
        note_progress(c, psn - 24'd1);
      return message;
    endfunction

    function void stored_range(output longint unsigned low, output longint unsigned high);
      low  = count[CNT_OOO_STORED];
      high = count[CNT_OOO_STORED];
      for (int c = 0; c < CONNECTIONS; c++) begin
        int fewest = worlds[c][0].stored_low;
        int most   = worlds[c][0].stored_high;
        foreach (worlds[c][w]) begin
          if (worlds[c][w].stored_low < fewest)
            fewest = worlds[c][w].stored_low;
          if (worlds[c][w].stored_high > most)
            most = worlds[c][w].stored_high;
        end
        low  += longint'(fewest);
        high += longint'(most);
      end
    endfunction

    function void request_replay(int c);
      replay_requests[c]++;
    endfunction

    // ------------------------------------------------------------ packets
    // A packet not admitted by the assembler for lack of chunks
    function void staging_drop();
      count[CNT_RX_PACKETS]++;
      count[CNT_STAGING_DROPS]++;
    endfunction

    function result_t receive(frame_t frame, bit frame_error);
      parsed_t    fields = roce::parse_frame(frame);
      int         c = int'(fields.conn);
      held_packet packet;

      // A frame with no eop by its 131st beat is cut there with an error
      count[CNT_RX_PACKETS]++;
      if (frame_error || roce::frame_beats(frame.size()) > MAX_BEATS) begin
        count[CNT_FRAME_ERRORS]++;
        return RESULT_FRAME_ERROR;
      end
      if (fields.header_error) begin
        count[CNT_HEADER_ERRORS]++;
        return RESULT_HEADER_ERROR;
      end
      if (fields.unsupported) begin
        count[CNT_OPCODE_DROPS]++;
        return RESULT_OPCODE;
      end
      if (fields.icrc_error) begin
        count[CNT_ICRC_ERRORS]++;
        return RESULT_ICRC;
      end
      if (!conn[c].valid || fields.dest_qp != conn[c].qpn) begin
        count[CNT_CONN_DROPS]++;
        return RESULT_CONN;
      end

      packet = new(frame, fields);
      if (conn[c].failed) begin
        count[CNT_FAILED_DROPS]++;
        request_replay(c);
        if (conn[c].failure_in_flight && conn[c].failure_by_axi)
          allow_unwritten(c, packet);
        return RESULT_FAILED;
      end
      return classify(c, packet);
    endfunction

    // 1 when the entry is surely taken at step i, 2 when another connection's
    // drain may still hold it
    function int descriptor_held(int c, int index, int i);
      if (descriptor_owner[index] >= 0)
        return 1;
      for (int k = i; k < steps[c].size() - 1; k++)
        if (steps[c][k].descriptor == index)
          return 1;
      for (int other = 0; other < CONNECTIONS; other++)
        if (other != c)
          foreach (steps[other][k])
            if (steps[other][k].descriptor == index)
              return 2;
      return 0;
    endfunction

    // Class of a packet met at step i. Packets of steps i onward have not
    // drained yet; released ones may still count as chunks.
    function result_t class_at(int c, bit [23:0] psn, int i, int chunks, int index);
      int        last     = steps[c].size() - 1;
      bit [23:0] distance = psn - steps[c][i].psn;
      int        surely   = waiting_chunks;
      int        held;

      if (distance >= 24'h800000 || waiting[c].exists(psn))
        return RESULT_DUPLICATE;
      for (int k = i; k < last; k++)
        if (steps[c][k].psn == psn)
          return RESULT_DUPLICATE;
      if (distance == 0)
        return RESULT_IN_ORDER;
      if (distance > WINDOW)
        return RESULT_WINDOW;
      if (conn[c].waiting + last - i >= int'(ooo_max_packets))
        return RESULT_OOO_DROP;
      for (int k = i; k < last; k++)
        surely += steps[c][k].chunks;
      held = descriptor_held(c, index, i);
      if (surely + chunks > int'(ooo_max_chunks) || held == 1)
        return RESULT_OOO_DROP;
      if (waiting_chunks + loose_chunks + chunks > int'(ooo_max_chunks) || held == 2)
        return RESULT_UNDECIDED;
      return RESULT_OOO_STORED;
    endfunction

    // Every reading takes its packet at a step from its own onward. A store
    // that ends the drain, or a NAK-requesting drop, keeps the reading at that
    // step; a packet taken in order at the last step moves past it. Returns
    // whether some reading stored a packet that the drain then releases.
    function bit branch(int c, bit commits);
      int   last   = steps[c].size() - 1;
      bit   waited = 1'b0;
      world grown[$];
      foreach (worlds[c][w]) begin
        world base = worlds[c][w];
        for (int i = base.pos; i <= last; i++) begin
          world next = base.copy();
          if (commits && i == last) begin
            next.pos      = last + 1;
            next.nak_sent = 1'b0;
          end else begin
            next.pos = i;
            if (i > base.pos)
              next.nak_sent = 1'b0;
            if (!next.nak_sent)
              request_sequence_nak(c, next, steps[c][i].psn);
            if (commits) begin
              next.stored_low++;
              next.stored_high++;
              waited = 1'b1;
            end
          end
          grown.push_back(next);
        end
      end
      worlds[c] = grown;
      merge(c);
      return waited;
    endfunction

    function result_t classify(int c, held_packet packet);
      bit [23:0] psn    = packet.fields.psn;
      int        chunks = roce::frame_chunks(packet.frame.size());
      int        index  = descriptor_index(c, psn);
      int        last   = steps[c].size() - 1;
      int        low    = last;
      result_t   effect;
      result_t   other;
      int        other_step;

      foreach (worlds[c][w])
        if (worlds[c][w].pos < low)
          low = worlds[c][w].pos;

      // A store that completes the drain has the effect of one in order
      effect     = class_at(c, psn, last, chunks, index);
      other      = effect;
      other_step = last;
      for (int i = low; i < last; i++) begin
        result_t seen = class_at(c, psn, i, chunks, index);
        if (seen == RESULT_OOO_STORED && effect == RESULT_IN_ORDER)
          seen = RESULT_IN_ORDER;
        if (seen != effect && other == effect) begin
          other      = seen;
          other_step = i;
        end
      end
      if (other != effect || effect == RESULT_UNDECIDED)
        faults.push_back($sformatf("connection %0d PSN %h is %s at ePSN %h and %s at ePSN %h, so its outcome depends on drain timing",
                                   c, psn, result_name(other), steps[c][other_step].psn,
                                   result_name(effect), steps[c][last].psn));

      case (effect)
        RESULT_DUPLICATE: begin
          count[CNT_DUPLICATES]++;
          request_replay(c);
        end
        RESULT_WINDOW: begin
          count[CNT_WINDOW_DROPS]++;
          void'(branch(c, 1'b0));
        end
        RESULT_OOO_DROP: begin
          count[CNT_OOO_DROPS]++;
          void'(branch(c, 1'b0));
        end
        RESULT_OOO_STORED, RESULT_UNDECIDED: begin
          bit [23:0] distance = psn - conn[c].epsn;
          conn[c].bitmap[distance - 1] = 1'b1;
          conn[c].waiting++;
          waiting_chunks += chunks;
          descriptor_owner[index] = c;
          waiting[c][psn] = packet;
          count[CNT_OOO_STORED]++;
          void'(branch(c, 1'b0));
          effect = RESULT_OOO_STORED;
        end
        default: begin
          if (branch(c, 1'b1)) begin
            steps[c][last].chunks     = chunks;
            steps[c][last].descriptor = index;
            loose_chunks += chunks;
          end
          commit(c, packet);
          drain(c);
        end
      endcase
      return effect;
    endfunction

    // ePSN moves past the packet just committed, then past every waiting
    // packet that follows it, each one a step of its own
    function void drain(int c);
      forever begin
        bit         shifted = conn[c].bitmap[0];
        int         last;
        int         chunks;
        held_packet packet;
        conn[c].bitmap = conn[c].bitmap >> 1;
        conn[c].epsn   = conn[c].epsn + 24'd1;
        steps[c].push_back('{psn: conn[c].epsn, chunks: 0, descriptor: -1});
        if (!shifted)
          break;
        last   = steps[c].size() - 1;
        packet = waiting[c][conn[c].epsn];
        chunks = roce::frame_chunks(packet.frame.size());
        waiting[c].delete(conn[c].epsn);
        conn[c].waiting--;
        waiting_chunks -= chunks;
        loose_chunks   += chunks;
        steps[c][last].chunks     = chunks;
        steps[c][last].descriptor = descriptor_index(c, conn[c].epsn);
        release_descriptor(c, conn[c].epsn);
        commit(c, packet);
      end
    endfunction

    // ------------------------------------------------------------ commit
    function bit [63:0] next_address(int c, held_packet packet);
      if (packet.fields.has_reth)
        return packet.fields.va;
      return {16'h0, conn[c].base} + 64'(conn[c].next_offset);
    endfunction

    function void advance_message(int c, held_packet packet);
      bit [63:0] end_address = packet.address + 64'(packet.fields.payload_length);
      // An empty ONLY keeps the next offset, since its address is unchecked
      if (packet.fields.opcode != OP_WRITE_ONLY || packet.fields.payload_length != 0)
        conn[c].next_offset = 27'(end_address - {16'h0, conn[c].base});
      case (packet.fields.opcode)
        OP_WRITE_FIRST:  conn[c].message_open = 1'b1;
        OP_WRITE_LAST:   conn[c].message_open = 1'b0;
        default:         ;
      endcase
    endfunction

    function bit in_region(int c, bit [63:0] address, int length);
      bit [64:0] first = {1'b0, address};
      bit [64:0] last  = first + 65'(length);
      bit [64:0] low   = {17'h0, conn[c].base};
      bit [64:0] high  = low + (65'd4096 << conn[c].size);
      return first >= low && last <= high;
    endfunction

    function bit touches_axi_error(bit [63:0] address, int length);
      foreach (axi_error_bytes[i])
        if (axi_error_bytes[i] >= address && axi_error_bytes[i] < address + 64'(length))
          return 1'b1;
      return 1'b0;
    endfunction

    // The failing packet's NAK follows any NAK 0x60 still pending, which may
    // be dropped. Waiting packets are released and discarded at once.
    function void fail(int c, held_packet packet, bit [7:0] syndrome);
      bit [23:0] psn;
      foreach (worlds[c][w])
        worlds[c][w].fail(syndrome, packet.fields.psn);
      merge(c);
      conn[c].failed            = 1'b1;
      conn[c].failure_in_flight = 1'b1;
      conn[c].failure_by_axi    = syndrome == SYN_OPERATION;
      if (syndrome == SYN_OPERATION)
        count[CNT_AXI_ERRORS]++;
      else
        count[CNT_ACCESS_ERRORS]++;
      if (waiting[c].first(psn))
        do begin
          int chunks = roce::frame_chunks(waiting[c][psn].frame.size());
          waiting_chunks -= chunks;
          loose_chunks   += chunks;
          release_descriptor(c, psn);
          count[CNT_FAILED_DROPS]++;
        end while (waiting[c].next(psn));
      waiting[c].delete();
      conn[c].bitmap  = 64'h0;
      conn[c].waiting = 0;
    endfunction

    // After an AXI error, bursts of later packets that were issued before
    // the error response may still place their own data.
    function void allow_unwritten(int c, held_packet packet);
      if (!packet.fields.has_reth && !conn[c].message_open)
        return;
      packet.address = next_address(c, packet);
      if (!in_region(c, packet.address, packet.fields.payload_length))
        return;
      expect_packet_bytes(packet, 1'b0);
      advance_message(c, packet);
    endfunction

    function void commit(int c, held_packet packet);
      bit first = packet.fields.has_reth;
      int length = packet.fields.payload_length;
      bit exempt;

      if (conn[c].failed) begin
        count[CNT_FAILED_DROPS]++;
        if (conn[c].failure_in_flight && conn[c].failure_by_axi)
          allow_unwritten(c, packet);
        return;
      end
      if (first == conn[c].message_open) begin
        fail(c, packet, SYN_INVALID);
        return;
      end
      // An empty ONLY, MIDDLE or LAST needs no valid address. An empty ONLY
      // skips the rkey check only when its DMA length is 0, which makes it a
      // zero-length RDMA WRITE (InfiniBand compliance statement C9-88). A
      // FIRST is checked at every length, because its message is written
      // from its address under its rkey.
      exempt = length == 0 && packet.fields.opcode != OP_WRITE_FIRST;
      if (first && !(exempt && packet.fields.dma_length == 32'h0) && packet.fields.rkey != conn[c].rkey) begin
        fail(c, packet, SYN_ACCESS);
        return;
      end
      packet.address = next_address(c, packet);
      if (!exempt && !in_region(c, packet.address, length)) begin
        fail(c, packet, SYN_ACCESS);
        return;
      end
      if (touches_axi_error(packet.address, length)) begin
        fail(c, packet, SYN_OPERATION);
        expect_packet_bytes(packet, 1'b0);
        advance_message(c, packet);
        return;
      end
      advance_message(c, packet);
      expect_packet_bytes(packet, 1'b1);
      completions[c].push_back(packet);
      count[CNT_PACKETS_DONE]++;
    endfunction

    // ------------------------------------------------------------ memory
    function void expect_byte(longint unsigned address, byte unsigned value, bit required);
      longint unsigned line = address >> 5;
      int              lane = int'(address & 31);
      if (!expect_allowed.exists(line)) begin
        expect_data[line]     = '0;
        expect_required[line] = '0;
        expect_allowed[line]  = '0;
      end
      expect_data[line][8*lane +: 8] = value;
      expect_allowed[line][lane]     = 1'b1;
      if (required)
        expect_required[line][lane] = 1'b1;
    endfunction

    function void expect_packet_bytes(held_packet packet, bit required);
      for (int i = 0; i < packet.fields.payload_length; i++)
        expect_byte(packet.address + 64'(i), packet.frame[packet.fields.payload_offset + i], required);
    endfunction

  endclass

endpackage
