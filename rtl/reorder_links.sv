// ===========================================================================
// reorder_links.sv -- chunk links, free list and release queue
// ===========================================================================

module reorder_links (
  input  logic       clk,
  input  logic       rst_n,

  // admission
  input  logic       admit,
  output logic       admit_ok,
  input  logic       stage_valid,
  input  logic       stage_sop,
  input  logic       stage_eop,

  // allocation by the writer
  input  logic       allocate,
  output logic [7:0] free_head,

  // command link operations: a release or a FREE_CURRENT
  input  logic       link_valid,
  input  logic       link_append,
  input  logic [7:0] link_first,
  input  logic [7:0] link_last,
  input  logic [5:0] link_chunks,
  input  logic       link_reth,

  // chunks freed by the reader
  input  logic       segment_valid,
  input  logic [7:0] segment_first,
  input  logic [7:0] segment_last,
  input  logic [8:0] segment_chunks,
  output logic       segment_taken,

  // release queue
  output logic       head_valid,
  output logic [7:0] head_first,
  output logic [7:0] head_last,
  output logic       head_reth,
  output logic       head_pending,
  input  logic       fetch_take,

  // link lookup for the reader, answered one cycle after its address
  input  logic [7:0] lookup_next,
  output logic [7:0] advance_next
);

  localparam logic [8:0] RESERVE = 9'd33;

  logic [7:0] link [0:255];
  logic [8:0] link_end [0:255];

  // ================================================================ free list
  logic [8:0] free_chunks;
  logic [7:0] free_tail;
  logic [8:0] init_index;
  logic       init_active;

  logic       drop_valid;
  logic       append_valid;
  logic       segment_ready;
  logic       use_segment;
  logic       use_init;
  logic       splice;
  logic [7:0] splice_first;
  logic [7:0] splice_last;
  logic [8:0] splice_chunks;
  logic [8:0] count_after_allocate;
  logic       tail_write;

  logic [7:0] rq_tail_last;
  logic       rq_tail_valid;

  // After reset the chunks join the free list one a cycle, at the lowest
  // priority, which saves a reset value on every link register.
  assign init_active  = !init_index[8];
  assign drop_valid   = link_valid && !link_append;
  assign append_valid = link_valid && link_append;

  // The reader's segment waits while it ends at the release queue's tail,
  // because the next released packet is linked from that chunk.
  assign segment_ready = segment_valid && !(rq_tail_valid && segment_last == rq_tail_last);

  // One write port: a command's link operation first, then the reader's
  // segment, then the chunks still to join after reset.
  assign use_segment   = !link_valid && segment_ready;
  assign use_init      = !link_valid && !segment_ready && init_active;
  assign splice        = drop_valid || use_segment || use_init;
  assign segment_taken = use_segment;

  always_comb begin
    splice_first  = init_index[7:0];
    splice_last   = init_index[7:0];
    splice_chunks = 9'd1;
    if (drop_valid) begin
      splice_first  = link_first;
      splice_last   = link_last;
      splice_chunks = {3'd0, link_chunks};
    end else if (segment_ready) begin
      splice_first  = segment_first;
      splice_last   = segment_last;
      splice_chunks = segment_chunks;
    end
  end

  assign count_after_allocate = free_chunks - {8'd0, allocate};
  assign tail_write           = splice && (count_after_allocate != 9'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_chunks <= 9'd0;
      init_index  <= 9'd0;
    end else begin
      free_chunks <= count_after_allocate + (splice ? splice_chunks : 9'd0);
      if (use_init)
        init_index <= init_index + 9'd1;
    end
  end

  logic [7:0] free_next;

  always_ff @(posedge clk) begin
    if (splice && count_after_allocate == 9'd0)
      free_head <= splice_first;
    else if (allocate)
      free_head <= free_next;
    if (splice)
      free_tail <= splice_last;
  end

  // ================================================================ admission
  // 33 chunks must be free beyond those that admitted packets have still
  // to take, so nothing stays reserved once a packet's last beat has left
  // the assembler. The beats not yet allocated are the writer's, the
  // staging beat and two that are not seen here: the assembler's output
  // and the beat it forms. These two are taken to continue the staging
  // packet, and start a chunk if either index would be a multiple of 4,
  // unless admit marks the first as a new packet's first beat.
  logic [1:0] seen_phase;
  logic       seen_open;
  logic [1:0] stage_phase;
  logic       stage_start;
  logic [1:0] last_phase;
  logic       last_open;
  logic       unseen_start;
  logic [1:0] owed;

  assign stage_phase  = stage_sop ? 2'd0 : seen_phase + 2'd1;
  assign stage_start  = stage_valid && (stage_phase == 2'd0);
  assign last_phase   = stage_valid ? stage_phase : seen_phase;
  assign last_open    = stage_valid ? !stage_eop : seen_open;
  assign unseen_start = admit || (last_open && last_phase[1]);
  assign owed         = {1'b0, allocate} + {1'b0, stage_start} + {1'b0, unseen_start};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_phase <= 2'd0;
      seen_open  <= 1'b0;
      admit_ok   <= 1'b0;
    end else begin
      seen_phase <= last_phase;
      seen_open  <= last_open;
      admit_ok   <= free_chunks >= RESERVE + {7'd0, owed};
    end
  end

  // ================================================================ release queue
  // The head is the oldest packet not yet fetched. Beside the link from a
  // queued packet's last chunk to the next packet's first chunk, link_end
  // holds the next packet's last chunk and RETH flag, so one lookup of the
  // head's last chunk finds both ends of the packet after it.
  logic [8:0] rq_count;
  logic [8:0] count_kept;
  logic [8:0] count_taken;
  logic       empty_after_take;
  logic       append_first;
  logic       walk_current;
  logic       walk_load;
  logic       head_load;
  logic [7:0] walk_first;
  logic [7:0] walk_last;
  logic       walk_reth;

  // fetch_take comes late through the bank grant, so it only selects
  // between counts and tests formed from the registers.
  assign count_kept       = rq_count + {8'd0, append_valid};
  assign count_taken      = count_kept - 9'd1;
  assign empty_after_take = (rq_count == 9'd0) || ((rq_count == 9'd1) && fetch_take);
  assign append_first     = append_valid && empty_after_take;
  assign head_pending     = (rq_count != 9'd0) && !head_valid;

  // The walk answer is for the head when the head has not moved since it
  // was named. It is taken as the head is fetched, or while the head waits
  // for it.
  assign walk_load = walk_current && !empty_after_take && (fetch_take || !head_valid);
  assign head_load = append_first || walk_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_count      <= 9'd0;
      rq_tail_valid <= 1'b0;
      head_valid    <= 1'b0;
    end else begin
      rq_count <= fetch_take ? count_taken : count_kept;
      if (append_valid)
        rq_tail_valid <= 1'b1;
      if (head_load)
        head_valid <= 1'b1;
      else if (fetch_take)
        head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (append_valid)
      rq_tail_last <= link_last;
    if (append_first) begin
      head_first <= link_first;
      head_last  <= link_last;
      head_reth  <= link_reth;
    end else if (walk_load) begin
      head_first <= walk_first;
      head_last  <= walk_last;
      head_reth  <= walk_reth;
    end
  end

  // ================================================================ links
  logic       link_write;
  logic [7:0] link_address;
  logic [7:0] link_data;

  assign link_data    = append_valid ? link_first : splice_first;
  assign link_write   = tail_write || (append_valid && rq_tail_valid);
  assign link_address = append_valid ? rq_tail_last : free_tail;

  // The write is registered and reaches its entry one cycle later, because
  // the segment compare behind it cannot also drive the 256 entries in one
  // cycle. Reads in that cycle take the registered write instead.
  // write_valid has no reset, so a write requested in a reset cycle lands
  // exactly as it would through an unregistered port.
  logic       write_valid;
  logic       write_append;
  logic [7:0] write_address;
  logic [7:0] write_data;
  logic [8:0] write_end;

  always_ff @(posedge clk) begin
    write_valid   <= link_write;
    write_append  <= append_valid && rq_tail_valid;
    write_address <= link_address;
    write_data    <= link_data;
    write_end     <= {link_reth, link_last};
  end

  // Write data per group of 16 entries
  // A copy loads whenever the address falls in its group, granted or not,
  // because an entry takes it at the next edge only. This keeps the late
  // grant off the entry enables, and the distinct enables keep synthesis
  // from merging the copies, so each drives 16 entries.
  logic [7:0] group_data [0:15];
  logic [8:0] group_end  [0:15];

  for (genvar group = 0; group < 16; group++) begin : g_group
    logic [7:0] data;
    logic [8:0] data_end;

    always_ff @(posedge clk) begin
      if (link_address[7:4] == 4'(group)) begin
        data     <= link_data;
        data_end <= {link_reth, link_last};
      end
    end

    assign group_data[group] = data;
    assign group_end[group]  = data_end;
  end

  // Each entry loads on its own enable. A clock gate per entry would put
  // 256 gated branches of eight flip-flops on the core_clk tree.
  // link_end is written only by appends to the release queue.
  for (genvar entry = 0; entry < 256; entry++) begin : g_link
    logic [7:0] value;
    logic [8:0] value_end;

    always_ff @(posedge clk) begin
      if (write_valid && write_address == 8'(entry))
        value <= group_data[entry / 16];
      if (write_append && write_address == 8'(entry))
        value_end <= group_end[entry / 16];
    end

    assign link[entry]     = value;
    assign link_end[entry] = value_end;
  end

  // ================================================================ reader lookup
  // The address is registered as two one-hot halves, so the 256-way select
  // is two AND-OR levels of 16 and no address bit fans out to every entry.
  // The answer is registered, which gives the reader a full cycle after it.
  logic [7:0]  lookup_chunk;
  logic [15:0] lookup_low;
  logic [15:0] lookup_high;
  logic [7:0]  lookup_value;
  logic [7:0]  lookup_data;
  logic        lookup_forward;

  always_ff @(posedge clk) begin
    lookup_chunk <= lookup_next;
    lookup_low   <= 16'd1 << lookup_next[3:0];
    lookup_high  <= 16'd1 << lookup_next[7:4];
  end

  always_comb begin
    logic [7:0] group_value [0:15];
    for (int group = 0; group < 16; group++) begin
      group_value[group] = 8'd0;
      for (int entry = 0; entry < 16; entry++)
        group_value[group] = group_value[group] | (link[16 * group + entry] & {8{lookup_low[entry]}});
    end
    lookup_value = 8'd0;
    for (int group = 0; group < 16; group++)
      lookup_value = lookup_value | (group_value[group] & {8{lookup_high[group]}});
  end

  // Writes are forwarded twice: the one in the write register as the entry
  // is read, and the one requested in the same cycle when the answer is
  // used, so the answer is the link as of the cycle that uses it.
  always_ff @(posedge clk) begin
    lookup_data    <= (write_valid && write_address == lookup_chunk) ? write_data : lookup_value;
    lookup_forward <= link_write && (link_address == lookup_chunk);
  end

  assign advance_next = lookup_forward ? write_data : lookup_data;

  // ================================================================ queue walk
  // The walk names the head's last chunk in every cycle, through a read
  // port of its own built like the reader's, and its answer is registered.
  // A link written in the naming cycle is forwarded when the answer is
  // used.
  logic [7:0]  walk_name;
  logic [7:0]  walk_chunk;
  logic [15:0] walk_low;
  logic [15:0] walk_high;
  logic [7:0]  walk_value;
  logic [8:0]  walk_value_end;
  logic [7:0]  walk_data;
  logic [8:0]  walk_data_end;
  logic        walk_forward;

  assign walk_name = append_first ? link_last : walk_load ? walk_last : head_last;

  always_ff @(posedge clk) begin
    walk_chunk <= walk_name;
    walk_low   <= 16'd1 << walk_name[3:0];
    walk_high  <= 16'd1 << walk_name[7:4];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      walk_current <= 1'b0;
    else
      walk_current <= !head_load;
  end

  always_comb begin
    logic [7:0] group_value [0:15];
    logic [8:0] group_value_end [0:15];
    for (int group = 0; group < 16; group++) begin
      group_value[group]     = 8'd0;
      group_value_end[group] = 9'd0;
      for (int entry = 0; entry < 16; entry++) begin
        group_value[group]     = group_value[group] | (link[16 * group + entry] & {8{walk_low[entry]}});
        group_value_end[group] = group_value_end[group] | (link_end[16 * group + entry] & {9{walk_low[entry]}});
      end
    end
    walk_value     = 8'd0;
    walk_value_end = 9'd0;
    for (int group = 0; group < 16; group++) begin
      walk_value     = walk_value | (group_value[group] & {8{walk_high[group]}});
      walk_value_end = walk_value_end | (group_value_end[group] & {9{walk_high[group]}});
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid && write_address == walk_chunk) begin
      walk_data     <= write_data;
      walk_data_end <= write_end;
    end else begin
      walk_data     <= walk_value;
      walk_data_end <= walk_value_end;
    end
    walk_forward <= link_write && (link_address == walk_chunk);
  end

  assign walk_first = walk_forward ? write_data : walk_data;
  assign walk_last  = walk_forward ? write_end[7:0] : walk_data_end[7:0];
  assign walk_reth  = walk_forward ? write_end[8] : walk_data_end[8];

  // ================================================================ allocation read
  assign free_next = (write_valid && write_address == free_head) ? write_data : link[free_head];

endmodule
