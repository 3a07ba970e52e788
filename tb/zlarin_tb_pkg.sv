// ===========================================================================
// zlarin_tb_pkg.sv -- testbench classes: stream, memory, requester, checker
// ===========================================================================

// Module tasks and package functions are inlined at every call site by the
// simulator, so the bench keeps its untimed work in class methods, which are
// compiled once.

package zlarin_tb_pkg;

  import roce_pkg::*;
  import zlarin_ref_pkg::*;

  // ==========================================================================
  // Mismatch log
  // ==========================================================================

  class bench_log;
    static int errors = 0;

    static function void mismatch(string message);
      errors++;
      if (errors <= 40)
        $display("MISMATCH: %0t %s", $realtime, message);
    endfunction

    // Cases that the reference model cannot judge are faults of the run
    static function void model_faults(zlarin_ref model);
      while (model.faults.size() > 0)
        mismatch({"reference model: ", model.faults.pop_front()});
    endfunction
  endclass

  // ==========================================================================
  // Stream words of the two RX lanes
  // ==========================================================================

  typedef struct {
    logic [127:0] data;
    logic [7:0]   ctrl;
    bit           idle;
    bit           lost;
    bit           mark;
    longint       index;
  } lane_word_t;

  class lane_streams;
    lane_word_t      lane_queue[2][$];
    lane_word_t      delay_line[2][$];
    int              delay_cycles[2];
    longint unsigned next_word;
    realtime         mark_times[$];
    realtime         launch_time[longint unsigned];
    realtime         slot_time[longint];

    function new();
      next_word    = 0;
      delay_cycles = '{0, 0};
    endfunction

    static function logic [127:0] noise();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function int pending();
      int words = lane_queue[0].size() + lane_queue[1].size();
      foreach (delay_line[lane, i])
        if (!delay_line[lane][i].idle)
          words++;
      return words;
    endfunction

    // Whole cycles of lane skew. A word leaves its lane delay_cycles edges
    // after the MAC sent it. A shorter delay is taken up by dropping idle
    // words, so it is changed only while the stream is idle.
    function lane_word_t delay(int lane, lane_word_t word);
      lane_word_t idle_word;
      idle_word.data  = '0;
      idle_word.ctrl  = '0;
      idle_word.idle  = 1'b1;
      idle_word.lost  = 1'b0;
      idle_word.mark  = 1'b0;
      idle_word.index = -1;
      delay_line[lane].push_back(word);
      while (delay_line[lane].size() > delay_cycles[lane] + 1 && delay_line[lane][0].idle)
        void'(delay_line[lane].pop_front());
      if (delay_line[lane].size() > delay_cycles[lane])
        return delay_line[lane].pop_front();
      return idle_word;
    endfunction

    // Lane that the next stream word goes to
    function int next_lane();
      return int'(next_word % 2);
    endfunction

    // Time between the launches of the two words of the pair that holds
    // stream word index; -1 when one of them never left
    function real pair_skew(longint unsigned index);
      longint unsigned first = index & ~longint'(1);
      real             skew;
      if (!launch_time.exists(first) || !launch_time.exists(first + 1))
        return -1.0;
      skew = launch_time[first + 1] - launch_time[first];
      return skew < 0.0 ? -skew : skew;
    endfunction

    // Arrival of the lane 1 word of a pair after its lane 0 word
    function bit pair_offset(longint unsigned index, output real offset);
      longint unsigned first = index & ~longint'(1);
      offset = 0.0;
      if (!launch_time.exists(first) || !launch_time.exists(first + 1))
        return 1'b0;
      offset = launch_time[first + 1] - launch_time[first];
      return 1'b1;
    endfunction

    // Words from lose_first on, lose_count of them, are spent as idle cycles
    // on their lanes, as a MAC that dropped them would leave them.
    function void push_frame(frame_t frame, bit frame_error, bit mark,
                             int lose_first = -1, int lose_count = 0);
      int words = (frame.size() + 15) / 16;
      for (int w = 0; w < words; w++) begin
        lane_word_t word;
        int         valid_bytes = frame.size() - 16 * w;
        if (valid_bytes > 16)
          valid_bytes = 16;
        word.data = noise();
        for (int b = 0; b < valid_bytes; b++)
          word.data[8*b +: 8] = frame[16 * w + b];
        word.ctrl    = 8'h00;
        word.ctrl[0] = w == 0;
        word.ctrl[1] = w == words - 1;
        if (w == words - 1) begin
          word.ctrl[5:2] = 4'(valid_bytes - 1);
          word.ctrl[6]   = frame_error;
        end
        word.ctrl[7] = next_word[1];
        word.idle    = 1'b0;
        word.lost    = w >= lose_first && w < lose_first + lose_count;
        word.mark    = mark && w == 0;
        word.index   = longint'(next_word);
        lane_queue[next_word % 2].push_back(word);
        next_word++;
      end
    endfunction

    // The first words of a frame with no eop, as a MAC that cut it short
    // would send them; without the sop they belong to no packet
    function void push_part(frame_t frame, int words, bit with_sop);
      for (int w = 0; w < words; w++) begin
        lane_word_t word;
        word.data = noise();
        for (int b = 0; b < 16 && 16 * w + b < frame.size(); b++)
          word.data[8*b +: 8] = frame[16 * w + b];
        word.ctrl    = 8'h00;
        word.ctrl[0] = with_sop && w == 0;
        word.ctrl[7] = next_word[1];
        word.idle    = 1'b0;
        word.lost    = 1'b0;
        word.mark    = 1'b0;
        word.index   = longint'(next_word);
        lane_queue[next_word % 2].push_back(word);
        next_word++;
      end
    endfunction

    // Idle cycles on both lanes; they take no stream index
    function void push_idle(int cycles);
      lane_word_t word;
      word.data = '0;
      word.ctrl = '0;
      word.idle = 1'b1;
      word.lost  = 1'b0;
      word.mark  = 1'b0;
      word.index = -1;
      for (int i = 0; i < cycles; i++) begin
        lane_queue[0].push_back(word);
        lane_queue[1].push_back(word);
      end
    endfunction

    // The MAC stops in mid-packet
    function void flush();
      lane_queue[0].delete();
      lane_queue[1].delete();
      delay_line[0].delete();
      delay_line[1].delete();
    endfunction
  endclass

  // ==========================================================================
  // Memory behind the AXI port
  // ==========================================================================

  // Bytes written by W beats, and the bytes whose bursts returned a response
  class memory_image;
    logic [255:0] written_data[longint unsigned];
    logic [31:0]  written_mask[longint unsigned];
    logic [255:0] durable_data[longint unsigned];
    logic [31:0]  durable_mask[longint unsigned];

    function void write_line(longint unsigned line, logic [255:0] data, logic [31:0] mask, bit durable);
      if (durable) begin
        if (!durable_mask.exists(line)) begin
          durable_data[line] = '0;
          durable_mask[line] = '0;
        end
      end else if (!written_mask.exists(line)) begin
        written_data[line] = '0;
        written_mask[line] = '0;
      end
      for (int lane = 0; lane < 32; lane++)
        if (mask[lane]) begin
          if (durable) begin
            durable_data[line][8*lane +: 8] = data[8*lane +: 8];
            durable_mask[line][lane]        = 1'b1;
          end else begin
            written_data[line][8*lane +: 8] = data[8*lane +: 8];
            written_mask[line][lane]        = 1'b1;
          end
        end
    endfunction

    function bit durable_byte(longint unsigned address, output byte unsigned value);
      longint unsigned line = address >> 5;
      int              lane = int'(address & 31);
      value = 8'h00;
      if (!durable_mask.exists(line) || !durable_mask[line][lane])
        return 1'b0;
      value = durable_data[line][8*lane +: 8];
      return 1'b1;
    endfunction

    function int written_in_range(longint unsigned low, longint unsigned high);
      int found = 0;
      for (longint unsigned line = low >> 5; line <= (high - 1) >> 5; line++)
        if (written_mask.exists(line))
          for (int lane = 0; lane < 32; lane++)
            if (written_mask[line][lane] && (line << 5) + lane >= low && (line << 5) + lane < high)
              found++;
      return found;
    endfunction

    // Every byte ever written must be one the model allows, with its data,
    // and every byte it requires must have been acknowledged with OKAY. The
    // first few faults of each kind are listed, the rest only counted.
    function void compare(zlarin_ref model);
      longint unsigned line;
      int              stray = 0;
      int              wrong = 0;
      int              missing = 0;
      if (written_mask.first(line))
        do begin
          for (int lane = 0; lane < 32; lane++)
            if (written_mask[line][lane]) begin
              longint unsigned address = (line << 5) + longint'(lane);
              if (!model.expect_allowed.exists(line) || !model.expect_allowed[line][lane]) begin
                if (stray++ < 4)
                  bench_log::mismatch($sformatf("memory: stray write to %h", address));
              end else if (written_data[line][8*lane +: 8] != model.expect_data[line][8*lane +: 8]) begin
                if (wrong++ < 4)
                  bench_log::mismatch($sformatf("memory: byte %h written as %h, expected %h", address,
                                                written_data[line][8*lane +: 8],
                                                model.expect_data[line][8*lane +: 8]));
              end
            end
        end while (written_mask.next(line));
      if (model.expect_required.first(line))
        do begin
          for (int lane = 0; lane < 32; lane++)
            if (model.expect_required[line][lane]) begin
              longint unsigned address = (line << 5) + longint'(lane);
              if (!durable_mask.exists(line) || !durable_mask[line][lane] ||
                  durable_data[line][8*lane +: 8] != model.expect_data[line][8*lane +: 8])
                if (missing++ < 4)
                  bench_log::mismatch($sformatf("memory: byte %h not written with OKAY and the expected data",
                                                address));
            end
        end while (model.expect_required.next(line));
      if (stray + wrong + missing > 0)
        bench_log::mismatch($sformatf("memory: %0d stray, %0d wrong and %0d missing bytes", stray, wrong, missing));
    endfunction
  endclass

  // ==========================================================================
  // Requester side
  // ==========================================================================

  localparam bit [3:0] CONN_SIZE   = 4'd8;
  localparam longint   REGION_SIZE = 64'h0010_0000;

  class requester;
    zlarin_ref   model;
    lane_streams stream;
    bit [23:0]   next_psn[CONNECTIONS];
    bit [63:0]   cursor[CONNECTIONS];
    int          message_left[CONNECTIONS];
    frame_t      sent_log[int unsigned];

    function new(zlarin_ref reference_model, lane_streams lanes);
      model  = reference_model;
      stream = lanes;
      for (int c = 0; c < CONNECTIONS; c++) begin
        next_psn[c]     = 24'h0;
        cursor[c]       = {16'h0, conn_base(c)};
        message_left[c] = 0;
      end
    endfunction

    // ------------------------------------------------------------ connections
    static function bit [23:0] conn_qpn(int c);
      return {17'(32'h1B2C + c * 37), 7'(c)};
    endfunction

    static function bit [31:0] conn_rkey(int c);
      return 32'h7E00_5A5A ^ (32'(c) * 32'h0001_0203);
    endfunction

    static function bit [47:0] conn_base(int c);
      return 48'h0010_0000_0000 + 48'(c) * 48'h0010_0000;
    endfunction

    static function int unsigned packet_key(int c, bit [23:0] psn);
      return (32'(c) << 24) | 32'(psn);
    endfunction

    static function bit [23:0] frame_psn(frame_t frame);
      return {frame[51], frame[52], frame[53]};
    endfunction

    // ------------------------------------------------------------ packets
    function packet_t packet_for(int c, bit [7:0] opcode, int length);
      packet_t p = roce::default_packet();
      p.opcode         = opcode;
      p.dest_qp        = conn_qpn(c);
      p.psn            = next_psn[c];
      p.payload_length = length;
      p.payload_seed   = $urandom;
      p.tos            = 8'($urandom);
      p.ttl            = 8'($urandom_range(255, 1));
      p.udp_source     = 16'($urandom);
      p.bth_reserved   = 8'($urandom);
      p.ack_request    = 1'($urandom);
      if (roce::has_reth(opcode)) begin
        p.va         = cursor[c];
        p.rkey       = conn_rkey(c);
        p.dma_length = 32'(length);
      end
      return p;
    endfunction

    function frame_t build(packet_t p);
      return roce::build_frame(p);
    endfunction

    // The next packet of a connection, logged for retransmission
    function frame_t make_packet(int c, bit [7:0] opcode, int length);
      packet_t p     = packet_for(c, opcode, length);
      frame_t  frame = roce::build_frame(p);
      sent_log[packet_key(c, p.psn)] = frame;
      next_psn[c]++;
      cursor[c] += 64'(length);
      return frame;
    endfunction

    function frame_t make_only(int c, int length);
      return make_packet(c, OP_WRITE_ONLY, length);
    endfunction

    // A packet at any PSN, with an address range of its own
    function frame_t frame_at(int c, bit [23:0] psn, int length);
      packet_t p = packet_for(c, OP_WRITE_ONLY, length);
      p.psn = psn;
      cursor[c] += 64'(length);
      return roce::build_frame(p);
    endfunction

    function frame_t logged(int c, bit [23:0] psn);
      return sent_log[packet_key(c, psn)];
    endfunction

    // Whole messages and single packets, 0 to 4096 bytes
    function frame_t workload_packet(int c);
      int choice;
      if (message_left[c] > 1) begin
        message_left[c]--;
        return make_packet(c, OP_WRITE_MIDDLE, 4096);
      end
      if (message_left[c] == 1) begin
        message_left[c] = 0;
        return make_packet(c, OP_WRITE_LAST, $urandom_range(4096, 1));
      end
      choice = $urandom_range(99);
      if (choice < 45)
        return make_only(c, 4096);
      if (choice < 65)
        return make_only(c, $urandom_range(4096, 1));
      if (choice < 75)
        return make_only(c, $urandom_range(64, 0));
      message_left[c] = $urandom_range(3, 1);
      return make_packet(c, OP_WRITE_FIRST, 4096);
    endfunction

    // ------------------------------------------------------------ sending
    function result_t send(frame_t frame, bit frame_error = 1'b0, bit mark = 1'b0);
      result_t result = model.receive(frame, frame_error);
      bench_log::model_faults(model);
      stream.push_frame(frame, frame_error, mark);
      return result;
    endfunction

    function void send_expect(frame_t frame, result_t expected, string what, bit frame_error = 1'b0);
      result_t result = send(frame, frame_error);
      if (result != expected)
        bench_log::mismatch($sformatf("%s: model classifies it as %s, not %s",
                                      what, result_name(result), result_name(expected)));
    endfunction

    // Resends, in order, every PSN from the model's ePSN up to the next PSN;
    // each one drains whatever waits behind it.
    function void fill_gaps(int c);
      while (model.conn[c].epsn != next_psn[c]) begin
        result_t result = send(logged(c, model.conn[c].epsn));
        if (result != RESULT_IN_ORDER) begin
          bench_log::mismatch($sformatf("connection %0d: resend of PSN %h classified as %s",
                                        c, model.conn[c].epsn, result_name(result)));
          break;
        end
      end
    endfunction
  endclass

  // ==========================================================================
  // TX responses against the model
  // ==========================================================================

  typedef struct {
    bit        valid;
    bit [7:0]  syndrome;
    bit [23:0] psn;
  } last_response_t;

  class response_checker;
    zlarin_ref      model;
    memory_image    memory;
    last_response_t last_response[CONNECTIONS];
    int unsigned    replays_seen[CONNECTIONS];
    int unsigned    words_seen[CONNECTIONS];
    int unsigned    naks_seen[CONNECTIONS];
    bit             last_ack_valid[CONNECTIONS];
    bit [23:0]      last_ack_psn[CONNECTIONS];
    bit             probe[CONNECTIONS];
    bit [23:0]      probe_acks[CONNECTIONS][$];
    realtime        acked_time[int unsigned];
    bit             timeout_scan;
    int unsigned    tx_acks;
    int unsigned    tx_naks;
    int unsigned    tx_replays;

    function new(zlarin_ref reference_model, memory_image image);
      model        = reference_model;
      memory       = image;
      timeout_scan = 1'b0;
      for (int c = 0; c < CONNECTIONS; c++) begin
        last_response[c]  = '{default: 0};
        last_ack_valid[c] = 1'b0;
        last_ack_psn[c]   = 24'h0;
        words_seen[c]     = 0;
        naks_seen[c]      = 0;
        probe[c]          = 1'b0;
      end
      core_reset();
    endfunction

    // Counters of the block and the model's replay requests restart
    function void core_reset();
      tx_acks    = 0;
      tx_naks    = 0;
      tx_replays = 0;
      for (int c = 0; c < CONNECTIONS; c++) begin
        replays_seen[c] = 0;
        probe[c]        = 1'b0;
        probe_acks[c].delete();
      end
    endfunction

    function bit acked(int c, bit [23:0] psn);
      return acked_time.exists(requester::packet_key(c, psn));
    endfunction

    function bit packet_durable(held_packet packet);
      for (int i = 0; i < packet.fields.payload_length; i++) begin
        byte unsigned value;
        if (!memory.durable_byte(packet.address + 64'(i), value) ||
            value != packet.frame[packet.fields.payload_offset + i])
          return 1'b0;
      end
      return 1'b1;
    endfunction

    // An ACK covers every completed packet of its connection up to its PSN,
    // and each of them must already be in memory with OKAY responses.
    function void check_ack(int c, bit [23:0] psn);
      int position = -1;
      for (int i = 0; i < model.completions[c].size(); i++)
        if (position < 0 && model.completions[c][i].fields.psn == psn)
          position = i;
      if (position < 0) begin
        bench_log::mismatch($sformatf("ACK for connection %0d PSN %h, which has not completed", c, psn));
        return;
      end
      for (int i = 0; i <= position; i++) begin
        held_packet packet = model.completions[c].pop_front();
        if (!packet_durable(packet))
          bench_log::mismatch($sformatf("ACK for connection %0d PSN %h before its data was written with OKAY",
                                        c, packet.fields.psn));
        acked_time[requester::packet_key(c, packet.fields.psn)] = $realtime;
      end
      model.note_progress(c, psn);
      bench_log::model_faults(model);
    endfunction

    // A NAK 0x60 for PSN q leaves only once every packet before q is complete
    function void check_sequence_nak(int c, bit [23:0] psn);
      foreach (model.completions[c][i])
        if (zlarin_ref::psn_before(model.completions[c][i].fields.psn, psn) &&
            !packet_durable(model.completions[c][i])) begin
          bench_log::mismatch($sformatf("NAK 60 for connection %0d PSN %h before PSN %h was written with OKAY",
                                        c, psn, model.completions[c][i].fields.psn));
          return;
        end
    endfunction

    function void receive(logic [63:0] data, logic [7:0] control);
      int        c        = int'(data[62:56]);
      bit [23:0] psn      = data[23:0];
      bit [7:0]  syndrome = data[31:24];
      bit        nak      = control[0];
      bit        replay   = control[1];
      bit        failed   = control[2];

      if ($isunknown(data) || $isunknown(control)) begin
        bench_log::mismatch($sformatf("TX: unknown word %h control %h", data, control));
        return;
      end
      words_seen[c]++;
      if (data[55:32] != 0 || data[63] || control[7:3] != 0)
        bench_log::mismatch($sformatf("TX: word %h control %h has reserved bits set", data, control));
      if (!(syndrome inside {SYN_ACK, SYN_SEQUENCE, SYN_INVALID, SYN_ACCESS, SYN_OPERATION}))
        bench_log::mismatch($sformatf("TX: word %h carries syndrome %h", data, syndrome));
      if (nak != (syndrome != SYN_ACK))
        bench_log::mismatch($sformatf("TX: word %h has NAK flag %b", data, nak));

      if (replay) begin
        tx_replays++;
        replays_seen[c]++;
        if (timeout_scan)
          model.replay_requests[c]++;
        if (!last_response[c].valid)
          bench_log::mismatch($sformatf("replay on connection %0d, which has sent no response", c));
        else if (last_response[c].syndrome != syndrome || last_response[c].psn != psn)
          bench_log::mismatch($sformatf("replay on connection %0d of %h/%h, last response %h/%h",
                                        c, syndrome, psn, last_response[c].syndrome, last_response[c].psn));
        if ((syndrome == SYN_ACK || syndrome == SYN_SEQUENCE) && failed)
          bench_log::mismatch($sformatf("replay of %h on connection %0d flags a failed connection", syndrome, c));
        if (replays_seen[c] > model.replay_requests[c])
          bench_log::mismatch($sformatf("connection %0d: %0d replays for %0d requests",
                                        c, replays_seen[c], model.replay_requests[c]));
        return;
      end

      last_response[c] = '{valid: 1'b1, syndrome: syndrome, psn: psn};
      if (syndrome == SYN_ACK) begin
        tx_acks++;
        last_ack_valid[c] = 1'b1;
        last_ack_psn[c]   = psn;
        if (failed)
          bench_log::mismatch($sformatf("ACK on connection %0d flags a failed connection", c));
        if (probe[c])
          probe_acks[c].push_back(psn);
        else
          check_ack(c, psn);
      end else begin
        tx_naks++;
        naks_seen[c]++;
        if (failed != (syndrome != SYN_SEQUENCE))
          bench_log::mismatch($sformatf("NAK %h on connection %0d has failed flag %b", syndrome, c, failed));
        if (syndrome == SYN_SEQUENCE && !probe[c])
          check_sequence_nak(c, psn);
        begin
          string message = model.observe_nak(c, syndrome, psn);
          if (message != "")
            bench_log::mismatch(message);
        end
        bench_log::model_faults(model);
        if (syndrome != SYN_SEQUENCE)
          model.failure_seen(c);
      end
    endfunction

    // Expectations left at the end of a run
    function void finish();
      for (int c = 0; c < CONNECTIONS; c++) begin
        response_t missing;
        if (model.nak_missing(c, missing))
          bench_log::mismatch($sformatf("connection %0d: NAK %h PSN %h never sent", c,
                                        missing.syndrome, missing.psn));
        if (!probe[c] && model.completions[c].size() > 0)
          bench_log::mismatch($sformatf("connection %0d: PSN %h completed and never acknowledged", c,
                                        model.completions[c][0].fields.psn));
      end
    endfunction
  endclass

endpackage
