// ===========================================================================
// commit_unit_tb.sv -- checks, writes, bursts and completion order
// ===========================================================================

module commit_unit_tb;
  import zlarin_pkg::*;

  // ================================================================ clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #1 clk = ~clk;

  int unsigned seed;
  int unsigned cycle;
  int          errors;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors > 10)
      $fatal(1, "too many errors");
  endfunction

  // ================================================================ device
  logic           fetch_issue;
  logic           fetch_issue_meta;
  logic           fetch_valid;
  logic           fetch_meta;
  logic [255:0]   fetch_data;
  packet_meta_t   fetch_packet;
  logic           fetch_allow_meta;
  logic           fetch_allow_beat;
  logic [127:0]   conn_failed;
  logic           tbl_req;
  logic           tbl_write;
  logic [6:0]     tbl_conn;
  logic [63:0]    tbl_wdata;
  logic           tbl_ack;
  logic [63:0]    tbl_rdata;
  logic [63:0]    axi_awaddr;
  logic [7:0]     axi_awlen;
  logic [2:0]     axi_awsize;
  logic [1:0]     axi_awburst;
  logic           axi_awvalid;
  logic           axi_awready;
  logic [255:0]   axi_wdata;
  logic [31:0]    axi_wstrb;
  logic           axi_wlast;
  logic           axi_wvalid;
  logic           axi_wready;
  logic [1:0]     axi_bresp;
  logic           axi_bvalid;
  logic           axi_bready;
  logic           done_valid;
  logic [6:0]     done_conn;
  logic [23:0]    done_psn;
  done_status_t   done_status;
  logic           ev_packets_done;
  logic           ev_access_errors;
  logic           ev_axi_errors;
  logic           ev_axi_bursts;
  logic           ev_failed_drops;

  logic scan_en = 1'b0;

  commit_unit dut (.*);

  // ================================================================ connections
  // Every connection owns a region of 4 KB << SIZE at a BASE of its own, far
  // from the others, so that every address maps back to one packet.
  localparam int CONNS = 7;
  localparam int TRAFFIC_CONNS = 6;

  logic [35:0] conn_base   [CONNS];
  logic [3:0]  conn_size   [CONNS];
  logic [26:0] conn_offset [CONNS];
  bit          conn_open   [CONNS];
  bit          conn_dead   [CONNS];
  int          conn_psn    [CONNS];
  int          conn_cursor [CONNS];

  // ================================================================ packets
  typedef struct {
    int           id;
    packet_meta_t meta;
    done_status_t status;
    logic [63:0]  address;
    logic [7:0]   payload [];
    logic [255:0] beats [$];
    bit           axi_error;
  } packet_t;

  packet_t packets [int];
  int      next_id;
  int      queue_ids [$];
  byte     expected_memory [logic [63:0]];
  bit      written [logic [63:0]];
  int      owner [logic [63:0]];

  function automatic int payload_start(kind_t kind);
    return (kind == KIND_FIRST || kind == KIND_ONLY) ? 70 : 54;
  endfunction

  // Reference of the completion rule for one packet, in queue order.
  function automatic void reference(ref packet_t p);
    int           c = p.meta.conn;
    logic [63:0]  base = {conn_base[c], 12'd0};
    logic [63:0]  region = 64'd4096 << conn_size[c];
    logic [63:0]  offset;
    bit           first_kind = (p.meta.kind == KIND_FIRST || p.meta.kind == KIND_ONLY);
    if (first_kind ? conn_open[c] : !conn_open[c]) begin
      p.status = DONE_INVALID;
      return;
    end
    // no payload, not FIRST: no rkey or bounds check; ONLY keeps the offset
    if (p.meta.payload_len == 0 && p.meta.kind != KIND_FIRST) begin
      if (p.meta.kind == KIND_ONLY && p.meta.rkey_error) begin
        p.status = DONE_ACCESS;
        return;
      end
      p.status  = DONE_OK;
      p.address = 64'd0;
      if (p.meta.kind != KIND_ONLY)
        conn_open[c] = (p.meta.kind == KIND_MIDDLE);
      return;
    end
    if (first_kind) begin
      if (p.meta.rkey_error || p.meta.va < base) begin
        p.status = DONE_ACCESS;
        return;
      end
      offset = p.meta.va - base;
    end else begin
      offset = 64'(conn_offset[c]);
    end
    if (offset + 64'(p.meta.payload_len) > region) begin
      p.status = DONE_ACCESS;
      return;
    end
    p.status    = DONE_OK;
    p.address   = base + offset;
    conn_offset[c] = 27'(offset + 64'(p.meta.payload_len));
    conn_open[c]   = (p.meta.kind == KIND_FIRST || p.meta.kind == KIND_MIDDLE);
  endfunction

  // Builds the next packet of a connection: messages of one to four packets
  // placed one after another in the region, with errors now and then.
  function automatic int make_packet(int c, int error_rate);
    return make_exact(c, error_rate, -1, KIND_ONLY, 0);
  endfunction

  // With length at or above zero, the packet's kind, offset from BASE and
  // length are given, and no error is added at random.
  function automatic int make_exact(int c, int error_rate, int exact_length, kind_t exact_kind,
                                    longint exact_offset);
    packet_t     p;
    int          length;
    int          bytes;
    int          start;
    logic [7:0]  frame [];
    int          pick = $urandom_range(1, 100);
    p.id = next_id++;
    p.meta.conn      = 7'(c + 16);
    p.meta.psn       = conn_psn[c][23:0];
    conn_psn[c]++;
    p.meta.size_log2 = conn_size[c];
    p.meta.rkey_error = 1'b0;
    if (!conn_open[c]) begin
      p.meta.kind = ($urandom_range(0, 2) == 0) ? KIND_ONLY : KIND_FIRST;
      if (pick <= error_rate)
        p.meta.kind = KIND_MIDDLE;
    end else begin
      p.meta.kind = ($urandom_range(0, 2) == 0) ? KIND_LAST : KIND_MIDDLE;
      if (pick <= error_rate)
        p.meta.kind = KIND_ONLY;
    end
    length = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 64) : $urandom_range(0, 4096);
    if (pick > 95 && error_rate > 0)
      length = 4096;
    p.meta.payload_len = length[12:0];
    p.meta.va = {conn_base[c], 12'd0} + 64'(conn_cursor[c]) + 64'($urandom_range(0, 31));
    if (error_rate > 0 && $urandom_range(1, 100) <= error_rate)
      p.meta.rkey_error = 1'b1;
    if (error_rate > 0 && $urandom_range(1, 100) <= error_rate)
      p.meta.va = {conn_base[c], 12'd0} + (64'd4096 << conn_size[c]) - 64'($urandom_range(0, 40));
    if (error_rate > 0 && $urandom_range(1, 200) <= error_rate)
      p.meta.va = {conn_base[c], 12'd0} - 64'($urandom_range(1, 8));
    if (exact_length >= 0) begin
      p.meta.kind        = exact_kind;
      p.meta.rkey_error  = 1'b0;
      length             = exact_length;
      p.meta.payload_len = length[12:0];
      p.meta.va          = {conn_base[c], 12'd0} + 64'(exact_offset);
    end

    // The cursor does not wrap with the offset, so that a message that ends
    // at the end of a SIZE 15 region is never followed by a packet that
    // writes over one still in flight.
    reference(p);
    if (p.status == DONE_OK && (p.meta.kind == KIND_LAST || p.meta.kind == KIND_ONLY))
      conn_cursor[c] = (length > 0 ? int'(p.address - {conn_base[c], 12'd0}) + length : int'(conn_offset[c]))
                     + 64 + $urandom_range(0, 200);

    // the frame: payload at its start byte, beats numbered from 0
    start = payload_start(p.meta.kind);
    bytes = start + length + 4;
    frame = new[bytes];
    foreach (frame[i])
      frame[i] = 8'($urandom);
    p.payload = new[length];
    for (int i = 0; i < length; i++)
      p.payload[i] = frame[start + i];
    if (length > 0)
      for (int beat = start / 32; beat <= (start + length - 1) / 32; beat++) begin
        logic [255:0] word = '0;
        for (int i = 0; i < 32; i++)
          if (32 * beat + i < bytes)
            word[8 * i +: 8] = frame[32 * beat + i];
        p.beats.push_back(word);
      end

    if (p.status == DONE_OK)
      for (int i = 0; i < length; i++) begin
        expected_memory[p.address + 64'(i)] = p.payload[i];
        owner[p.address + 64'(i)] = p.id;
      end
    packets[p.id] = p;
    queue_ids.push_back(p.id);
    return p.id;
  endfunction

  function automatic int make_zero(int c, kind_t kind, logic [63:0] va, bit rkey_error);
    packet_t p;
    p.id = next_id++;
    p.meta.conn        = 7'(c + 16);
    p.meta.psn         = conn_psn[c][23:0];
    conn_psn[c]++;
    p.meta.size_log2   = conn_size[c];
    p.meta.kind        = kind;
    p.meta.payload_len = '0;
    p.meta.va          = va;
    p.meta.rkey_error  = rkey_error;
    reference(p);
    p.payload = new[0];
    packets[p.id] = p;
    queue_ids.push_back(p.id);
    return p.id;
  endfunction

  // ================================================================ reorder buffer model
  // Metadata may run meta_lead packets ahead of the beats, as far as the
  // credit allows, and every read returns four cycles after it is issued.
  int           meta_next;
  int           beat_packet;
  int           beat_index;
  int           fetch_rate;
  int           meta_lead;
  bit           flight_valid [4];
  bit           flight_meta  [4];
  int           flight_id    [4];
  int           flight_beat  [4];

  // Between runs the model may fetch the next packet's metadata; a run
  // then issues its beats on every cycle with credit, as the reader does.
  bit running;

  // Driven on the falling edge, so that an issue sees the credit of its
  // own cycle, as in the reader.
  always @(negedge clk) begin
    bit issue_meta;
    bit issue_beat;
    issue_meta = 0;
    issue_beat = 0;
    if (running && beat_index == packets[queue_ids[beat_packet]].beats.size()) begin
      running = 0;
      beat_packet++;
      beat_index = 0;
    end
    if (!rst_n) begin
      running = 0;
    end else if (running) begin
      issue_beat = fetch_allow_beat;
    end else if (beat_packet < meta_next && packets[queue_ids[beat_packet]].beats.size() == 0) begin
      beat_packet++;
    end else if ($urandom_range(1, 100) <= fetch_rate) begin
      if (fetch_allow_meta && meta_next < queue_ids.size() && meta_next <= beat_packet + meta_lead)
        issue_meta = 1;
      else if (fetch_allow_beat && beat_packet < meta_next) begin
        running = 1;
        issue_beat = 1;
      end
    end
    fetch_valid = flight_valid[3] && rst_n;
    fetch_meta  = flight_meta[3];
    if (flight_valid[3]) begin
      if (flight_meta[3])
        fetch_packet = packets[flight_id[3]].meta;
      else
        fetch_data = packets[flight_id[3]].beats[flight_beat[3]];
    end
    for (int i = 3; i > 0; i--) begin
      flight_valid[i] = flight_valid[i - 1];
      flight_meta[i]  = flight_meta[i - 1];
      flight_id[i]    = flight_id[i - 1];
      flight_beat[i]  = flight_beat[i - 1];
    end
    flight_valid[0] = issue_meta || issue_beat;
    flight_meta[0]  = issue_meta;
    flight_id[0]    = issue_meta ? queue_ids[meta_next] : (issue_beat ? queue_ids[beat_packet] : -1);
    flight_beat[0]  = beat_index;
    if (issue_meta)
      meta_next++;
    if (issue_beat)
      beat_index++;
    fetch_issue      = issue_meta || issue_beat;
    fetch_issue_meta = issue_meta;
  end

  // ================================================================ AXI slave
  int           aw_rate;
  int           w_rate;
  int           b_error_rate;
  int           b_latency;
  int           aw_accepted;
  int           outstanding;
  int           max_outstanding;
  int           w_beats;
  int           axi_error_count;
  bit           in_burst;
  logic [63:0]  burst_address [$];
  int           burst_beats   [$];
  int           burst_owner   [$];
  int           current_owner;
  longint       error_seen [CONNS];
  logic [63:0]  current_address;
  int           current_left;
  typedef struct { int due; bit error; int packet; } response_t;
  response_t    responses [$];
  int           last_b_cycle [int];
  int           done_cycle [int];
  int           responses_due [$];

  // Ready signals change only after a clock edge, as from a register.
  always @(posedge clk) begin
    axi_awready <= rst_n && ($urandom_range(1, 100) <= aw_rate);
    axi_wready  <= rst_n && ($urandom_range(1, 100) <= w_rate);
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      in_burst = 0;
      burst_address.delete();
      burst_beats.delete();
      burst_owner.delete();
      responses.delete();
      outstanding = 0;
    end else begin
      // address channel
      if (axi_awvalid && axi_awready) begin
        if (axi_awsize != 3'd5 || axi_awburst != 2'b01)
          fail("burst is not INCR of 32-byte beats");
        if (axi_awlen > 8'd15)
          fail("burst over 16 beats");
        if ((axi_awaddr >> 12) != (((axi_awaddr & ~64'd31) + 64'(axi_awlen) * 32) >> 12))
          fail($sformatf("burst at %h of %0d beats crosses 4 KB", axi_awaddr, axi_awlen + 1));
        burst_address.push_back(axi_awaddr);
        burst_beats.push_back(axi_awlen + 1);
        burst_owner.push_back(owner.exists(axi_awaddr) ? owner[axi_awaddr] : -1);
        // no burst of a connection is offered after its error response
        if (owner.exists(axi_awaddr)) begin
          automatic int c = packets[owner[axi_awaddr]].meta.conn - 16;
          if (error_seen[c] != 0 && aw_offered_at > error_seen[c] + 4)
            fail($sformatf("burst at %h of connection %0d offered after its error response",
                           axi_awaddr, c + 16));
        end
        aw_accepted++;
        outstanding++;
        if (outstanding > 16)
          fail("more than 16 bursts wait for a response");
        if (outstanding > max_outstanding)
          max_outstanding = outstanding;
      end

      // data channel
      if (in_burst && !axi_wvalid)
        fail("gap inside a W burst");
      if (axi_wvalid && axi_wready) begin
        if (!in_burst) begin
          if (burst_address.size() == 0) begin
            fail("W beat before its burst address");
          end else begin
            current_address = burst_address.pop_front() & ~64'd31;
            current_left    = burst_beats.pop_front();
            current_owner   = burst_owner.pop_front();
          end
        end
        w_beats++;
        for (int lane = 0; lane < 32; lane++)
          if (axi_wstrb[lane])
            check_byte(current_address + 64'(lane), axi_wdata[8 * lane +: 8]);
        current_left--;
        current_address += 32;
        in_burst = (current_left != 0);
        if (axi_wlast != (current_left == 0))
          fail("wlast does not match the burst length");
        if (current_left == 0)
          queue_response(current_owner);
      end
    end
  end

  function automatic void check_byte(logic [63:0] address, logic [7:0] value);
    if (!expected_memory.exists(address))
      fail($sformatf("write to %h, which no passing packet covers", address));
    else if (expected_memory[address] !== value)
      fail($sformatf("byte at %h is %h, expected %h (packet %0d at %h, %0d bytes)", address, value,
                     expected_memory[address], owner[address], packets[owner[address]].address,
                     packets[owner[address]].meta.payload_len));
    else
      written[address] = 1;
  endfunction

  function automatic void queue_response(int packet);
    response_t r;
    r.due    = cycle + b_latency + $urandom_range(0, 8);
    r.error  = ($urandom_range(1, 1000) <= b_error_rate);
    r.packet = packet;
    if (r.error && r.packet >= 0)
      packets[r.packet].axi_error = 1;
    responses.push_back(r);
  endfunction

  // The cycle in which the current AW was first offered.
  longint aw_offered_at;
  bit     aw_waiting;

  always @(posedge clk) begin
    if (!rst_n) begin
      aw_waiting = 0;
    end else begin
      if (axi_awvalid && !aw_waiting)
        aw_offered_at = cycle;
      aw_waiting = axi_awvalid && !axi_awready;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      axi_bvalid <= 1'b0;
    end else begin
      if (axi_bvalid && axi_bready) begin
        if (axi_bresp != 2'b00 && responses[0].packet >= 0)
          if (error_seen[packets[responses[0].packet].meta.conn - 16] == 0)
            error_seen[packets[responses[0].packet].meta.conn - 16] = cycle;
        if (responses[0].packet >= 0)
          last_b_cycle[responses[0].packet] = cycle;
        void'(responses.pop_front());
        outstanding--;
        axi_bvalid <= 1'b0;
      end
      if ((!axi_bvalid || axi_bready) && responses.size() > 0) begin
        if (responses[0].due <= cycle && $urandom_range(0, 3) != 0) begin
          axi_bvalid <= 1'b1;
          axi_bresp  <= responses[0].error ? 2'b10 : 2'b00;
          if (responses[0].error)
            axi_error_count++;
        end
      end
    end
  end

  // ================================================================ completions and register block model
  int  done_next;
  int  done_ok;
  int  done_access;
  int  drops_expected;
  int  counted_done;
  int  counted_access;
  int  counted_axi;
  int  counted_bursts;
  int  counted_drops;

  always @(posedge clk) begin
    counted_done   += ev_packets_done;
    counted_access += ev_access_errors;
    counted_axi    += ev_axi_errors;
    counted_bursts += ev_axi_bursts;
    counted_drops  += ev_failed_drops;
    if (done_valid)
      check_done();
    if (!rst_n)
      conn_failed <= '0;
    else if (done_valid && done_status != DONE_OK)
      conn_failed[done_conn] <= 1'b1;
  end

  // Takes the next completion in queue order. Packets of a connection
  // that failed earlier in the queue are skipped: they must have no
  // completion of their own.
  task automatic check_done();
    int id;
    forever begin
      if (done_next >= queue_ids.size()) begin
        fail("completion with no packet left");
        return;
      end
      id = queue_ids[done_next++];
      if (conn_dead[packets[id].meta.conn - 16]) begin
        drops_expected++;
        continue;
      end
      break;
    end
    done_cycle[id] = cycle;
    if (done_conn !== packets[id].meta.conn || done_psn !== packets[id].meta.psn)
      fail($sformatf("completion for %0d/%h, expected packet %0d: %0d/%h", done_conn, done_psn,
                     id, packets[id].meta.conn, packets[id].meta.psn));
    if (packets[id].axi_error) begin
      if (done_status !== DONE_AXI)
        fail($sformatf("packet %0d had a response error, completed with %0d", id, done_status));
    end else if (done_status !== packets[id].status) begin
      fail($sformatf("packet %0d completed with %0d, expected %0d", id, done_status, packets[id].status));
    end
    if (done_status == DONE_OK) begin
      done_ok++;
      for (int i = 0; i < packets[id].meta.payload_len; i++)
        if (!written.exists(packets[id].address + 64'(i)))
          fail($sformatf("packet %0d completed with byte %0d not written", id, i));
    end else begin
      conn_dead[packets[id].meta.conn - 16] = 1;
      if (done_status != DONE_AXI)
        done_access++;
    end
  endtask

  // ================================================================ table access
  task automatic table_access(input bit write, input int conn, input logic [63:0] data,
                              output logic [63:0] result);
    @(posedge clk);
    tbl_req   <= 1'b1;
    tbl_write <= write;
    tbl_conn  <= 7'(conn);
    tbl_wdata <= data;
    do @(posedge clk); while (!tbl_ack);
    result = tbl_rdata;
    tbl_req <= 1'b0;
  endtask

  task automatic set_context(input int c);
    logic [63:0] word;
    logic [63:0] back;
    word = {1'b0, 27'd0, conn_base[c]};
    table_access(1, c + 16, word, back);
    table_access(0, c + 16, '0, back);
    if (back !== word)
      fail($sformatf("context of connection %0d reads %h after writing %h", c + 16, back, word));
    conn_offset[c] = '0;
    conn_open[c]   = 0;
    conn_cursor[c] = 0;
  endtask

  // ================================================================ traffic
  task automatic traffic(input int count, input int error_rate);
    repeat (count) begin
      int c = $urandom_range(0, TRAFFIC_CONNS - 1);
      if (!conn_dead[c])
        void'(make_packet(c, error_rate));
      while (queue_ids.size() - done_next > 40)
        @(posedge clk);
      @(posedge clk);
    end
  endtask

  task automatic drain();
    int last_done;
    last_done = -1;
    while (meta_next != queue_ids.size() || beat_packet != queue_ids.size())
      @(posedge clk);
    while (last_done != done_next || responses.size() != 0) begin
      last_done = done_next;
      repeat (400) @(posedge clk);
    end
    while (done_next < queue_ids.size()) begin
      if (!conn_dead[packets[queue_ids[done_next]].meta.conn - 16])
        fail($sformatf("packet %0d never completed", queue_ids[done_next]));
      else
        drops_expected++;
      done_next++;
    end
  endtask

  // Software clears a failed connection after its packets have left and
  // writes its context again.
  task automatic revive();
    for (int c = 0; c < CONNS; c++) begin
      if (conn_dead[c]) begin
        conn_failed[c + 16] <= 1'b0;
        conn_dead[c] = 0;
        error_seen[c] = 0;
        conn_base[c] = conn_base[c] + 36'h100;
        set_context(c);
      end
    end
  endtask

  // ================================================================ region bounds
  // Connection 22 has SIZE 0, a 4 KB region: packets that end exactly at
  // its end, one byte past it, or start one byte below BASE.
  task automatic bounds_cases();
    localparam int C = CONNS - 1;
    void'(make_exact(C, 0, 4096, KIND_ONLY, 0));
    void'(make_exact(C, 0, 4096, KIND_ONLY, 1));
    repeat (600) @(posedge clk);
    drain();
    revive();
    void'(make_exact(C, 0, 1, KIND_ONLY, -1));
    repeat (200) @(posedge clk);
    drain();
    revive();
    void'(make_exact(C, 0, 1, KIND_ONLY, 4095));
    void'(make_exact(C, 0, 0, KIND_ONLY, 4096));
    repeat (200) @(posedge clk);
    drain();
    void'(make_exact(C, 0, 2048, KIND_FIRST, 0));
    void'(make_exact(C, 0, 2048, KIND_MIDDLE, 0));
    void'(make_exact(C, 0, 1, KIND_LAST, 0));
    repeat (600) @(posedge clk);
    drain();
    revive();
  endtask

  // ================================================================ zero-length writes
  task automatic expect_status(int id, done_status_t status, string what);
    if (packets[id].status != status)
      fail($sformatf("reference gives %0d for %s", packets[id].status, what));
    if (!done_cycle.exists(id))
      fail($sformatf("%s never completed", what));
    else
      $display("zero: %s completed with %0d", what, packets[id].status);
  endtask

  task automatic expect_context(int c, logic open, logic [26:0] offset, string what);
    logic [63:0] back;
    table_access(0, c + 16, '0, back);
    if (back !== {open, offset, conn_base[c]})
      fail($sformatf("%s: context reads %h, expected open %0d offset %0d", what, back, open, offset));
    else
      $display("zero: %s: context open %0d offset %0d", what, open, offset);
  endtask

  task automatic zero_cases();
    localparam int C = CONNS - 1;
    logic [63:0] base;
    int          earlier;
    int          id;
    int          forms [$];
    string       names [5] = '{"VA 0", "BASE - 1", "region end + 1", "wrong rkey", "VA 0 and rkey 0"};
    base = {conn_base[C], 12'd0};

    // the five forms behind a burst whose response is late
    b_latency = 150;
    earlier = make_exact(C, 0, 1024, KIND_ONLY, 64);
    forms.push_back(make_zero(C, KIND_ONLY, 64'd0, 1'b0));
    forms.push_back(make_zero(C, KIND_ONLY, base - 64'd1, 1'b0));
    forms.push_back(make_zero(C, KIND_ONLY, base + 64'd4097, 1'b0));
    forms.push_back(make_zero(C, KIND_ONLY, base + 64'd100, 1'b0));
    forms.push_back(make_zero(C, KIND_ONLY, 64'd0, 1'b0));
    drain();
    foreach (forms[i]) begin
      expect_status(forms[i], DONE_OK, names[i]);
      if (done_cycle.exists(forms[i]) && last_b_cycle.exists(earlier)) begin
        if (done_cycle[forms[i]] <= last_b_cycle[earlier])
          fail($sformatf("%s completed at %0d, before the earlier burst returned at %0d",
                         names[i], done_cycle[forms[i]], last_b_cycle[earlier]));
        else
          $display("zero: %s completed at cycle %0d, earlier response at %0d", names[i],
                   done_cycle[forms[i]], last_b_cycle[earlier]);
      end
    end
    expect_context(C, 1'b0, 27'd1088, "five forms after a 1024-byte ONLY at offset 64");
    revive();
    base = {conn_base[C], 12'd0};
    b_latency = 20;

    // ONLY without payload, nonzero DMA length
    id = make_zero(C, KIND_ONLY, base + 64'd100, 1'b1);
    drain();
    expect_status(id, DONE_ACCESS, "ONLY without payload with an rkey error");
    revive();
    base = {conn_base[C], 12'd0};

    // 0x61 still applies
    void'(make_exact(C, 0, 64, KIND_FIRST, 0));
    id = make_zero(C, KIND_ONLY, 64'd0, 1'b1);
    drain();
    expect_status(id, DONE_INVALID, "ONLY without payload inside a message");
    revive();
    base = {conn_base[C], 12'd0};

    // FIRST without payload is checked
    id = make_zero(C, KIND_FIRST, base + 64'd100, 1'b1);
    drain();
    expect_status(id, DONE_ACCESS, "FIRST without payload, wrong rkey");
    revive();
    base = {conn_base[C], 12'd0};
    id = make_zero(C, KIND_FIRST, 64'd0, 1'b0);
    drain();
    expect_status(id, DONE_ACCESS, "FIRST without payload at VA 0");
    revive();
    base = {conn_base[C], 12'd0};
    id = make_zero(C, KIND_FIRST, base + 64'd4097, 1'b0);
    drain();
    expect_status(id, DONE_ACCESS, "FIRST without payload past the region's end");
    revive();
    base = {conn_base[C], 12'd0};

    // FIRST, MIDDLE and LAST without payload, then a LAST with payload
    id = make_zero(C, KIND_FIRST, base + 64'd512, 1'b0);
    drain();
    expect_status(id, DONE_OK, "FIRST without payload inside the region");
    expect_context(C, 1'b1, 27'd512, "FIRST without payload at offset 512");
    id = make_zero(C, KIND_MIDDLE, 64'd0, 1'b1);
    drain();
    expect_status(id, DONE_OK, "MIDDLE without payload");
    void'(make_exact(C, 0, 100, KIND_LAST, 0));
    drain();
    expect_context(C, 1'b0, 27'd612, "LAST of 100 bytes after it");
    id = make_zero(C, KIND_FIRST, base + 64'd4096, 1'b0);
    id = make_zero(C, KIND_LAST, 64'd0, 1'b0);
    drain();
    expect_status(id, DONE_OK, "LAST without payload after a FIRST at the region's end");
    expect_context(C, 1'b0, 27'd4096, "empty message at the region's end");
    id = make_zero(C, KIND_ONLY, base + 64'd200, 1'b0);
    drain();
    expect_status(id, DONE_OK, "ONLY without payload inside the region");
    expect_context(C, 1'b0, 27'd4096, "ONLY without payload keeps the offset");
    revive();
    base = {conn_base[C], 12'd0};
  endtask

  // ================================================================ forwarding
  // Counts the two forwarding cases that only packets close behind each
  // other reach: a read that missed the update kept two packets back, and
  // a failed check in the job register with its connection's next packet
  // in the first check cycle.
  int forward_count [2];

  always @(posedge clk) begin
    if (rst_n) begin
      automatic logic [6:0] conn = dut.u_context.read_meta[0].conn;
      if (dut.u_context.to_check && !dut.u_context.step_forward && !dut.u_context.job_forward
          && !(dut.u_context.last_valid[0] && dut.u_context.last_conn[0] == conn)
          && dut.u_context.last_valid[1] && dut.u_context.last_conn[1] == conn
          && dut.u_context.read_context[0][63:36] != {dut.u_context.last_open[1], dut.u_context.last_offset[1]})
        forward_count[1]++;
      if (dut.u_context.check_valid && dut.u_context.check_step == 2'd0 && dut.u_context.step_on
          && dut.u_context.job_valid && dut.u_context.job_conn == dut.u_context.check_meta.conn
          && dut.u_context.final_status != DONE_OK && !dut.u_context.job_discard
          && !dut.u_context.check_failed[dut.u_context.check_meta.conn])
        forward_count[0]++;
    end
  end

  // Short packets of three connections with the metadata several packets
  // ahead, so that the checks run back to back and a context read is
  // issued before the updates of up to three packets ahead are written.
  function automatic int next_short(int c, int length);
    kind_t kind;
    if (conn_open[c])
      kind = ($urandom_range(0, 2) == 0) ? KIND_LAST : KIND_MIDDLE;
    else
      kind = ($urandom_range(0, 2) == 0) ? KIND_ONLY : KIND_FIRST;
    return make_exact(c, 0, length, kind, longint'(conn_cursor[c]) + longint'($urandom_range(0, 31)));
  endfunction

  task automatic forwarding_cases();
    int forwarded_before = forward_count[1];

    // back to back on one connection, then interleaved
    repeat (4) begin
      repeat (40)
        void'(next_short(0, $urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 80)));
      drain();
      repeat (120)
        void'(next_short($urandom_range(0, 2), $urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 80)));
      drain();
    end
    if (forward_count[1] == forwarded_before)
      fail("no packet took the update kept two packets back");
    $display("forwarding: %0d reads took the update kept two packets back", forward_count[1] - forwarded_before);
    forwarded_before = forward_count[0];

    // A failed check, with a packet of its connection right behind it and
    // another connection's packets around, fails the packet behind.
    for (int round = 0; round < 12; round++) begin
      int c = round % 3;
      void'(next_short((c + 1) % 3, $urandom_range(1, 64)));
      void'(make_exact(c, 0, $urandom_range(1, 64), KIND_ONLY, -1));
      void'(make_exact(c, 0, $urandom_range(1, 64), KIND_ONLY, longint'(conn_cursor[c])));
      if (round % 2 == 1)
        void'(make_exact(c, 0, 0, KIND_ONLY, longint'(conn_cursor[c])));
      void'(next_short((c + 2) % 3, $urandom_range(1, 64)));
      drain();
      revive();
    end
    if (forward_count[0] == forwarded_before)
      fail("no failed check met the next packet of its connection");
    $display("forwarding: %0d failed checks met the next packet of their connection", forward_count[0] - forwarded_before);
  endtask

  // ================================================================ sequence
  int throughput_start;
  int throughput_beats;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    tbl_req = 1'b0;
    fetch_rate = 100;
    meta_lead = 1;
    aw_rate = 100;
    w_rate = 100;
    b_error_rate = 0;
    b_latency = 20;
    for (int c = 0; c < CONNS; c++) begin
      conn_base[c] = 36'h1_0000 * (c + 1) + 36'($urandom_range(0, 255));
      conn_size[c] = 4'($urandom_range(9, 14));
      conn_psn[c]  = $urandom;
    end
    conn_size[0] = 4'd15;
    conn_size[CONNS - 1] = 4'd0;

    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    for (int c = 0; c < CONNS; c++)
      set_context(c);

    // clean traffic at full rate
    throughput_start = cycle;
    throughput_beats = w_beats;
    traffic(300, 0);
    drain();
    $display("W beats per cycle at full rate: %0.3f",
             real'(w_beats - throughput_beats) / real'(cycle - throughput_start));

    bounds_cases();
    zero_cases();

    // metadata ahead of the beats, short packets at full rate
    meta_lead = 6;
    forwarding_cases();
    meta_lead = 1;

    // random back-pressure everywhere, long response latency
    fetch_rate = 70;
    aw_rate = 60;
    w_rate = 70;
    b_latency = 120;
    traffic(300, 0);
    drain();

    // check failures and response errors
    fetch_rate = 100;
    aw_rate = 80;
    w_rate = 90;
    b_latency = 30;
    b_error_rate = 20;
    repeat (8) begin
      traffic(50, 8);
      drain();
      revive();
    end
    b_error_rate = 0;
    traffic(200, 0);
    drain();

    // reset in mid-traffic: the slave is reset with the block
    traffic(60, 0);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    queue_ids.delete();
    packets.delete();
    expected_memory.delete();
    written.delete();
    owner.delete();
    meta_next = 0;
    beat_packet = 0;
    beat_index = 0;
    done_next = 0;
    rst_n = 1'b1;
    for (int c = 0; c < CONNS; c++) begin
      conn_dead[c] = 0;
      error_seen[c] = 0;
      set_context(c);
    end
    traffic(200, 0);
    drain();

    $display("packets %0d, completed OK %0d, access errors %0d, response errors %0d, dropped %0d",
             next_id, done_ok, done_access, axi_error_count, drops_expected);
    $display("bursts %0d, W beats %0d, deepest outstanding %0d", aw_accepted, w_beats, max_outstanding);
    if (counted_done != done_ok)
      fail($sformatf("ev_packets_done %0d, expected %0d", counted_done, done_ok));
    if (counted_access != done_access)
      fail($sformatf("ev_access_errors %0d, expected %0d", counted_access, done_access));
    if (counted_axi != axi_error_count)
      fail($sformatf("ev_axi_errors %0d, expected %0d", counted_axi, axi_error_count));
    if (counted_bursts != aw_accepted)
      fail($sformatf("ev_axi_bursts %0d, expected %0d", counted_bursts, aw_accepted));
    if (counted_drops != drops_expected)
      fail($sformatf("ev_failed_drops %0d, expected %0d", counted_drops, drops_expected));
    if (done_ok < 500 || done_access < 5 || axi_error_count < 3)
      fail("too little traffic of some kind");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #4000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
