// ===========================================================================
// reorder_reader.sv -- release queue reads for the commit unit
// ===========================================================================

module reorder_reader
  import zlarin_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // release queue
  input  logic         head_valid,
  input  logic [7:0]   head_first,
  input  logic [7:0]   head_last,
  input  logic         head_reth,
  input  logic         head_pending,
  output logic         fetch_take,

  // chunk links
  output logic [7:0]   lookup_next,
  input  logic [7:0]   advance_next,

  // chunks already read
  output logic         segment_valid,
  output logic [7:0]   segment_first,
  output logic [7:0]   segment_last,
  output logic [8:0]   segment_chunks,
  input  logic         segment_taken,

  // bank reads
  output logic         read_valid,
  output logic [1:0]   read_bank,
  output logic [7:0]   read_chunk,
  input  logic         read_grant,
  input  logic         skids_empty,
  input  logic         skids_below_full,
  input  logic [255:0] bank0_data,
  input  logic [255:0] bank1_data,
  input  logic [255:0] bank2_data,
  input  logic [255:0] bank3_data,

  // packet records
  input  logic         record_busy,
  output logic         record_read,
  input  logic [56:0]  record,

  // to the commit unit
  input  logic         fetch_allow_meta,
  input  logic         fetch_allow_beat,
  output logic         fetch_issue,
  output logic         fetch_issue_meta,
  output logic         fetch_valid,
  output logic         fetch_meta,
  output logic [255:0] fetch_data,
  output packet_meta_t fetch_packet
);

  // ================================================================ fetched packets
  // Fetched packets in order, oldest first: the packet being read or next
  // to read, and those whose metadata is fetched ahead. The release queue
  // gives both ends of a packet, so fetches need not wait for records.
  localparam int SLOTS = 4;

  logic [SLOTS-1:0]      slot_valid;
  logic [SLOTS-1:0]      slot_known;
  logic [SLOTS-1:0]      slot_landed;
  logic [SLOTS-1:0]      slot_has_run;
  logic [SLOTS-1:0][7:0] slot_first;
  logic [SLOTS-1:0][7:0] slot_last;
  logic [SLOTS-1:0][5:0] slot_chunks;
  logic [SLOTS-1:0][1:0] slot_first_beat;
  logic [SLOTS-1:0][7:0] slot_last_beat;
  logic [SLOTS-1:0]      slot_single;
  logic [SLOTS-1:0]      slot_crosses;

  // ================================================================ reads in flight
  logic [2:0]      tag_valid;
  logic [2:0]      tag_meta;
  logic [2:0][1:0] tag_bank;

  // ================================================================ run state
  logic       running;
  logic       run_at_last;
  logic       run_final;
  logic [7:0] run_beat;
  logic [7:0] run_chunk;
  logic [5:0] run_chunk_index;

  // ================================================================ decisions
  logic newest_is_current;
  logic current_ready;
  logic fetch_meta_now;
  logic start_run;
  logic finish_empty;
  logic beat_read;
  logic beat_granted;
  logic meta_granted;
  logic run_done;
  logic crossing;
  logic pop_slot;
  logic push_slot;
  logic lookup_ready;

  // A packet's last chunk must stay linked until the release queue has
  // found the packet after it, so the newest fetched packet is not
  // finished while that lookup is pending.
  assign newest_is_current = !slot_valid[1];
  assign current_ready     = slot_valid[0] && slot_known[0] && !(newest_is_current && head_pending);

  // A fetch reads the packet record, and beat 1 of the first chunk only
  // for the RETH address of a FIRST or ONLY. A MIDDLE or LAST leaves bank
  // 1 to its run, whose payload starts in that beat.
  assign fetch_meta_now = !running && head_valid && !slot_valid[SLOTS-1]
                       && !record_busy && fetch_allow_meta;

  // A run starts only once every write of its packet has left the skid
  // buffers and no skid is full, which keeps the run free of stalls. A run
  // that leaves its first chunk also needs the link of that chunk looked up
  // in the cycle before, because its first crossing can come one read later.
  assign start_run    = !running && !fetch_meta_now && current_ready && slot_has_run[0]
                     && slot_landed[0] && skids_below_full && lookup_ready;
  assign finish_empty = !running && !fetch_meta_now && current_ready && !slot_has_run[0];

  assign beat_read = (running || start_run) && fetch_allow_beat;

  always_comb begin
    read_valid = (fetch_meta_now && head_reth) || beat_read;
    read_bank  = 2'd1;
    read_chunk = head_first;
    if (!fetch_meta_now) begin
      read_bank  = running ? run_beat[1:0] : slot_first_beat[0];
      read_chunk = running ? run_chunk : slot_first[0];
    end
  end

  assign meta_granted = fetch_meta_now && (read_grant || !head_reth);
  assign beat_granted = read_grant && beat_read;
  assign fetch_take   = meta_granted;
  assign record_read  = meta_granted;

  // ---------------------------------------------------------------- run progress
  logic [7:0] beat_now;
  logic [7:0] chunk_now;
  logic [5:0] chunk_index_now;
  logic [7:0] beat_next;

  assign beat_now        = running ? run_beat : {6'd0, slot_first_beat[0]};
  assign chunk_now       = running ? run_chunk : slot_first[0];
  assign chunk_index_now = running ? run_chunk_index : 6'd0;
  assign beat_next       = beat_now + 8'd1;
  assign run_done        = beat_granted && (running ? run_at_last : slot_single[0]);
  assign crossing        = beat_granted && !run_done && (beat_next[1:0] == 2'd0);

  logic       running_next;
  logic [7:0] run_chunk_next;

  assign running_next   = beat_granted ? !run_done : running;
  assign run_chunk_next = beat_granted ? (crossing ? advance_next : chunk_now) : run_chunk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      running <= 1'b0;
    else
      running <= running_next;
  end

  always_ff @(posedge clk) begin
    if (beat_granted) begin
      run_beat        <= beat_next;
      run_at_last     <= (beat_next == slot_last_beat[0]);
      run_final       <= (beat_next[7:2] == slot_last_beat[0][7:2]);
      run_chunk       <= run_chunk_next;
      run_chunk_index <= chunk_index_now + {5'd0, crossing};
    end
  end

  // ---------------------------------------------------------------- slots
  assign pop_slot  = run_done || finish_empty;
  assign push_slot = meta_granted;

  logic       meta_return;
  logic [5:0] meta_chunks;
  logic       meta_has_run;
  logic [1:0] meta_first_beat;
  logic [7:0] meta_last_beat;
  kind_t      meta_kind;
  logic [12:0] meta_length;
  logic [12:0] meta_end;

  logic [56:0] fetch_record;

  assign meta_return = fetch_valid && fetch_meta;
  assign meta_length = fetch_record[12:0];
  assign meta_kind   = kind_t'(fetch_record[14:13]);
  assign meta_chunks = fetch_record[25:20];

  // Payload starts at byte 70 after a RETH and at byte 54 without one.
  assign meta_has_run    = (meta_length != 13'd0);
  assign meta_first_beat = (meta_kind == KIND_FIRST || meta_kind == KIND_ONLY) ? 2'd2 : 2'd1;
  assign meta_end        = ((meta_kind == KIND_FIRST || meta_kind == KIND_ONLY) ? 13'd69 : 13'd53)
                         + meta_length;
  assign meta_last_beat  = meta_end[12:5];

  logic [SLOTS-1:0]      next_valid;
  logic [SLOTS-1:0]      next_known;
  logic [SLOTS-1:0]      next_landed;
  logic [SLOTS-1:0]      next_has_run;
  logic [SLOTS-1:0][7:0] next_first;
  logic [SLOTS-1:0][7:0] next_last;
  logic [SLOTS-1:0][5:0] next_chunks;
  logic [SLOTS-1:0][1:0] next_first_beat;
  logic [SLOTS-1:0][7:0] next_last_beat;
  logic [SLOTS-1:0]      next_single;
  logic [SLOTS-1:0]      next_crosses;

  // Metadata returns in fetch order, to the oldest slot not yet known.
  always_comb begin
    logic found;
    next_valid      = slot_valid;
    next_known      = slot_known;
    next_landed     = slot_landed;
    next_has_run    = slot_has_run;
    next_first      = slot_first;
    next_last       = slot_last;
    next_chunks     = slot_chunks;
    next_first_beat = slot_first_beat;
    next_last_beat  = slot_last_beat;
    next_single     = slot_single;
    next_crosses    = slot_crosses;

    // finished packet leaves
    if (pop_slot) begin
      for (int slot = 0; slot < SLOTS - 1; slot++) begin
        next_valid[slot]      = slot_valid[slot + 1];
        next_known[slot]      = slot_known[slot + 1];
        next_landed[slot]     = slot_landed[slot + 1];
        next_has_run[slot]    = slot_has_run[slot + 1];
        next_first[slot]      = slot_first[slot + 1];
        next_last[slot]       = slot_last[slot + 1];
        next_chunks[slot]     = slot_chunks[slot + 1];
        next_first_beat[slot] = slot_first_beat[slot + 1];
        next_last_beat[slot]  = slot_last_beat[slot + 1];
        next_single[slot]     = slot_single[slot + 1];
        next_crosses[slot]    = slot_crosses[slot + 1];
      end
      next_valid[SLOTS-1] = 1'b0;
      next_known[SLOTS-1] = 1'b0;
    end

    // its metadata returns
    found = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (meta_return && !found && next_valid[slot] && !next_known[slot]) begin
        found                 = 1'b1;
        next_known[slot]      = 1'b1;
        next_has_run[slot]    = meta_has_run;
        next_chunks[slot]     = meta_chunks;
        next_first_beat[slot] = meta_first_beat;
        next_last_beat[slot]  = meta_last_beat;
        next_single[slot]     = (meta_last_beat == {6'd0, meta_first_beat});
        next_crosses[slot]    = meta_has_run && (meta_last_beat[7:2] != 6'd0);
      end
    end

    // fetched packet enters
    found = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (push_slot && !found && !next_valid[slot]) begin
        found             = 1'b1;
        next_valid[slot]  = 1'b1;
        next_known[slot]  = 1'b0;
        next_landed[slot] = 1'b0;
        next_first[slot]  = head_first;
        next_last[slot]   = head_last;
      end
    end

    // Every write of a fetched packet was issued before its fetch, so empty
    // skids after the fetch mean that they have all reached the macros.
    if (skids_empty)
      next_landed = '1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_known <= '0;
    end else begin
      slot_valid <= next_valid;
      slot_known <= next_known;
    end
  end

  always_ff @(posedge clk) begin
    slot_landed     <= next_landed;
    slot_has_run    <= next_has_run;
    slot_first      <= next_first;
    slot_last       <= next_last;
    slot_chunks     <= next_chunks;
    slot_first_beat <= next_first_beat;
    slot_last_beat  <= next_last_beat;
    slot_single     <= next_single;
    slot_crosses    <= next_crosses;
  end

  // ================================================================ link lookups
  // The links answer a lookup one cycle after its address, so the address
  // is chosen a cycle ahead and from registers only. A run keeps its chunk
  // looked up until it reaches the last chunk it reads, since crossings are
  // at least four reads apart. In that last chunk, and between runs, the
  // lookup names the first chunk of the packet to run next.
  always_comb begin
    if (running && !run_final)
      lookup_next = run_chunk;
    else if (running)
      lookup_next = slot_first[1];
    else
      lookup_next = slot_first[0];
  end

  // Worked out for the next cycle's first slot and registered, because the
  // start of a run heads the long path through the bank grant.
  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_ready <= 1'b0;
    else
      lookup_ready <= !next_crosses[0]
                   || (pop_slot ? (running && run_final && slot_valid[1]) : (!running && slot_valid[0]));
  end

  // ================================================================ chunks to free
  logic       extend;
  logic [7:0] extend_first;
  logic [7:0] extend_last;
  logic [8:0] extend_chunks;

  always_comb begin
    extend        = crossing || run_done || finish_empty;
    extend_first  = chunk_now;
    extend_last   = chunk_now;
    extend_chunks = 9'd1;
    if (run_done) begin
      extend_last   = slot_last[0];
      extend_chunks = {3'd0, slot_chunks[0] - chunk_index_now};
    end else if (finish_empty) begin
      extend_first  = slot_first[0];
      extend_last   = slot_last[0];
      extend_chunks = {3'd0, slot_chunks[0]};
    end
  end

  // Chunks freed one after another are consecutive on the links, through
  // the release queue, so they gather into one segment. Each extension is
  // registered first and joins the segment a cycle later.
  logic       held_extend;
  logic [7:0] held_first;
  logic [7:0] held_last;
  logic [8:0] held_chunks;

  always_ff @(posedge clk) begin
    if (!rst_n)
      held_extend <= 1'b0;
    else
      held_extend <= extend;
  end

  always_ff @(posedge clk) begin
    held_first  <= extend_first;
    held_last   <= extend_last;
    held_chunks <= extend_chunks;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_valid <= 1'b0;
    end else if (held_extend) begin
      segment_valid <= 1'b1;
    end else if (segment_taken) begin
      segment_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (held_extend) begin
      if (segment_valid && !segment_taken) begin
        segment_last   <= held_last;
        segment_chunks <= segment_chunks + held_chunks;
      end else begin
        segment_first  <= held_first;
        segment_last   <= held_last;
        segment_chunks <= held_chunks;
      end
    end
  end

  // ================================================================ read data
  assign fetch_issue      = meta_granted || beat_granted;
  assign fetch_issue_meta = meta_granted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid   <= 3'd0;
      fetch_valid <= 1'b0;
    end else begin
      tag_valid   <= {tag_valid[1:0], fetch_issue};
      fetch_valid <= tag_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    tag_meta   <= {tag_meta[1:0], meta_granted};
    tag_bank   <= {tag_bank[1:0], read_bank};
    fetch_meta   <= tag_meta[2];
    fetch_record <= record;
    case (tag_bank[2])
      2'd0:    fetch_data <= bank0_data;
      2'd1:    fetch_data <= bank1_data;
      2'd2:    fetch_data <= bank2_data;
      default: fetch_data <= bank3_data;
    endcase
  end

  // ---------------------------------------------------------------- packet metadata
  // Beat 1 holds packet bytes 32 to 63, the RETH address big-endian from
  // byte 54. It is read for a FIRST or ONLY only.
  assign fetch_packet.conn        = fetch_record[32:26];
  assign fetch_packet.psn         = fetch_record[56:33];
  assign fetch_packet.va          = {fetch_data[183:176], fetch_data[191:184], fetch_data[199:192],
                                     fetch_data[207:200], fetch_data[215:208], fetch_data[223:216],
                                     fetch_data[231:224], fetch_data[239:232]};
  assign fetch_packet.kind        = meta_kind;
  assign fetch_packet.payload_len = meta_length;
  assign fetch_packet.rkey_error  = fetch_record[15];
  assign fetch_packet.size_log2   = fetch_record[19:16];

endmodule
