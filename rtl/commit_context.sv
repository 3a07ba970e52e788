// ===========================================================================
// commit_context.sv -- context 1, request checks and write address
// ===========================================================================

module commit_context
  import zlarin_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // metadata of released packets
  input  logic           fetch_issue,
  input  logic           fetch_issue_meta,
  input  logic           fetch_valid,
  input  logic           fetch_meta,
  input  packet_meta_t   fetch_packet,
  output logic           fetch_allow_meta,

  // table 3
  input  logic           tbl_req,
  input  logic           tbl_write,
  input  logic [6:0]     tbl_conn,
  input  logic [63:0]    tbl_wdata,
  output logic           tbl_ack,
  output logic [63:0]    tbl_rdata,

  // failed connections
  input  logic [127:0]   conn_failed,
  input  logic [127:0]   failed_mask,

  // checked packets, in queue order
  output logic           job_valid,
  input  logic           job_ready,
  output logic           job_discard,
  output done_status_t   job_status,
  output logic [6:0]     job_conn,
  output logic [23:0]    job_psn,
  output kind_t          job_kind,
  output logic [12:0]    job_length,
  output logic [63:0]    job_address
);

  // ================================================================ metadata queue
  // Three entries cover the credit loop at one fetch every other cycle:
  // the registered credit, four cycles in flight and the take.
  localparam int META_DEPTH = 3;

  logic [1:0]                    meta_count;
  logic [1:0]                    meta_flight;
  packet_meta_t [META_DEPTH-1:0] meta_queue;
  logic                          meta_arrive;
  logic                          meta_take;
  logic [1:0]                    count_after_take;
  logic [1:0]                    meta_count_next;
  logic [1:0]                    meta_flight_next;

  assign meta_arrive      = fetch_valid && fetch_meta;
  assign count_after_take = meta_count - {1'b0, meta_take};
  assign meta_count_next  = count_after_take + {1'b0, meta_arrive};
  assign meta_flight_next = meta_flight + {1'b0, fetch_issue && fetch_issue_meta} - {1'b0, meta_arrive};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_count       <= 2'd0;
      meta_flight      <= 2'd0;
      fetch_allow_meta <= 1'b0;
    end else begin
      meta_count       <= meta_count_next;
      meta_flight      <= meta_flight_next;
      fetch_allow_meta <= ({1'b0, meta_count_next} + {1'b0, meta_flight_next}) < 3'(META_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (meta_take)
      meta_queue[META_DEPTH-2:0] <= meta_queue[META_DEPTH-1:1];
    if (meta_arrive)
      meta_queue[count_after_take] <= fetch_packet;
  end

  // ================================================================ context memory
  // One port serves, in this order: the context update of the packet
  // leaving the checks, a table access, and the read of the next packet.
  logic        write_now;
  logic [6:0]  write_conn;
  logic [63:0] write_context;
  logic        table_busy;
  logic        table_issue;
  logic        read_issue;
  logic [6:0]  read_conn;

  logic        memory_ce;
  logic        memory_we;
  logic [6:0]  memory_address;
  logic [63:0] memory_wdata;
  logic [63:0] memory_rdata;

  assign table_issue = tbl_req && !table_busy && !write_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_ce <= 1'b0;
      memory_we <= 1'b0;
    end else begin
      memory_ce <= write_now || table_issue || read_issue;
      memory_we <= write_now || (table_issue && tbl_write);
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      memory_address <= write_conn;
      memory_wdata   <= write_context;
    end else if (table_issue) begin
      memory_address <= tbl_conn;
      memory_wdata   <= tbl_wdata;
    end else begin
      memory_address <= read_conn;
      memory_wdata   <= tbl_wdata;
    end
  end

  sram_128x64 u_ctx1 (
    .clk   (clk),
    .ce    (memory_ce),
    .we    (memory_we),
    .addr  (memory_address),
    .wdata (memory_wdata),
    .rdata (memory_rdata)
  );

  // ---------------------------------------------------------------- read returns
  logic [1:0] return_packet;
  logic [1:0] return_table;
  logic       write_acked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_packet <= 2'd0;
      return_table  <= 2'd0;
      write_acked   <= 1'b0;
      tbl_ack       <= 1'b0;
      table_busy    <= 1'b0;
    end else begin
      return_packet <= {return_packet[0], read_issue};
      return_table  <= {return_table[0], table_issue && !tbl_write};
      write_acked   <= table_issue && tbl_write;
      tbl_ack       <= write_acked || return_table[1];
      if (table_issue)
        table_busy <= 1'b1;
      else if (tbl_ack)
        table_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (return_table[1])
      tbl_rdata <= memory_rdata;
  end

  // ================================================================ read stage
  // Two packets, oldest in entry 0, so that the read of the second is
  // issued while the first waits for its word. Reads are issued and
  // return in entry order.
  logic [1:0]         read_valid;
  logic [1:0]         read_sent;
  logic [1:0]         read_ready;
  packet_meta_t [1:0] read_meta;
  logic [1:0][63:0]   read_context;
  logic               read_select;
  logic               return_select;
  logic               to_check;
  logic               check_accept;
  logic               check_valid;

  assign read_select   = read_sent[0];
  assign return_select = read_ready[0];
  assign read_conn     = read_meta[read_select].conn;
  assign read_issue    = read_valid[read_select] && !read_sent[read_select] && !write_now
                      && !(tbl_req && !table_busy);
  assign to_check      = read_valid[0] && read_ready[0] && check_accept;
  assign meta_take     = (meta_count != 2'd0) && (!read_valid[1] || to_check);

  logic [1:0] read_valid_next;
  logic [1:0] read_sent_next;
  logic [1:0] read_ready_next;
  logic       take_index;

  always_comb begin
    read_valid_next = read_valid;
    read_sent_next  = read_sent;
    read_ready_next = read_ready;
    if (read_issue)
      read_sent_next[read_select] = 1'b1;
    if (return_packet[1])
      read_ready_next[return_select] = 1'b1;
    if (to_check) begin
      read_valid_next = {1'b0, read_valid_next[1]};
      read_sent_next  = {1'b0, read_sent_next[1]};
      read_ready_next = {1'b0, read_ready_next[1]};
    end
    take_index = read_valid_next[0];
    if (meta_take) begin
      read_valid_next[take_index] = 1'b1;
      read_sent_next[take_index]  = 1'b0;
      read_ready_next[take_index] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 2'd0;
      read_sent  <= 2'd0;
      read_ready <= 2'd0;
    end else begin
      read_valid <= read_valid_next;
      read_sent  <= read_sent_next;
      read_ready <= read_ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (to_check) begin
      read_meta[0]    <= read_meta[1];
      read_context[0] <= read_context[1];
    end
    if (meta_take)
      read_meta[take_index] <= meta_queue[0];
    if (return_packet[1])
      read_context[to_check ? 1'b0 : return_select] <= memory_rdata;
  end

  // ================================================================ check stage
  // The updates of up to three packets checked before this one may have
  // missed this packet's read: the one leaving the checks as it enters,
  // or waiting in the job register, and the last two written. Their
  // offset and message state are forwarded, the newest first.
  logic [127:0]      check_failed;
  logic [1:0]        last_valid;
  logic [1:0][6:0]   last_conn;
  logic [1:0][26:0]  last_offset;
  logic [1:0]        last_open;

  logic [1:0]   check_step;
  logic         check_done;
  packet_meta_t check_meta;
  logic [35:0]  check_base;
  logic [26:0]  check_offset;
  logic         check_open;

  // The checks take three cycles: the distance from BASE and the page of
  // the next offset, then the end offset and the status, then the update
  // and the job from the job register. The carry chains of each cycle stay
  // within 22 bits. A packet leaves the first cycle only while the job
  // register is free or being freed, and the next packet enters as it
  // leaves the second, so the checks take a packet every other cycle.
  logic step_on;
  logic job_load;

  assign step_on      = !job_valid || check_done;
  assign job_load     = check_valid && (check_step == 2'd1);
  assign check_accept = !check_valid || job_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_step  <= 2'd0;
      job_valid   <= 1'b0;
    end else begin
      if (to_check) begin
        check_valid <= 1'b1;
        check_step  <= 2'd0;
      end else if (job_load) begin
        check_valid <= 1'b0;
      end else if (check_valid && step_on) begin
        check_step <= 2'd1;
      end
      if (job_load)
        job_valid <= 1'b1;
      else if (check_done)
        job_valid <= 1'b0;
    end
  end

  logic [26:0] step_offset;
  logic        step_open;
  logic        step_forward;
  logic        job_forward;

  assign step_forward = job_load && (check_meta.conn == read_meta[0].conn);
  assign job_forward  = job_valid && (job_conn == read_meta[0].conn);

  always_ff @(posedge clk) begin
    if (to_check) begin
      check_meta <= read_meta[0];
      check_base <= read_context[0][35:0];
      if (step_forward) begin
        check_offset <= step_offset;
        check_open   <= step_open;
      end else if (job_forward) begin
        check_offset <= final_end;
        check_open   <= open_after;
      end else if (last_valid[0] && last_conn[0] == read_meta[0].conn) begin
        check_offset <= last_offset[0];
        check_open   <= last_open[0];
      end else if (last_valid[1] && last_conn[1] == read_meta[0].conn) begin
        check_offset <= last_offset[1];
        check_open   <= last_open[1];
      end else begin
        check_offset <= read_context[0][62:36];
        check_open   <= read_context[0][63];
      end
    end
  end

  // ---------------------------------------------------------------- first cycle
  // A FIRST or ONLY address must lie in the 2^27 byte window above BASE,
  // and every packet must end at or below BASE + (4 KB << SIZE).
  // A packet without payload skips the bounds checks, because it writes
  // nothing, and its empty mask passes the end check. A FIRST is checked at
  // any length, because the rest of its message writes from its address
  // under its rkey. The rkey error arrives already cleared for a WRITE ONLY
  // that is exempt.
  logic        first_kind;
  logic        invalid;
  logic        unbounded;
  logic [15:0] low_distance;
  logic [22:0] high_distance;
  logic [15:0] page_low;
  logic [21:0] base_high_next;
  logic [4:0]  region_bits;
  logic [27:0] region_mask;

  assign first_kind     = (check_meta.kind == KIND_FIRST) || (check_meta.kind == KIND_ONLY);
  assign invalid        = first_kind ? check_open : !check_open;
  assign unbounded      = (check_meta.payload_len == 13'd0) && (check_meta.kind != KIND_FIRST);
  assign low_distance   = {1'b0, check_meta.va[26:12]} - {1'b0, check_base[14:0]};
  assign high_distance  = {1'b0, check_meta.va[48:27]} - {2'd0, check_base[35:15]};
  assign page_low       = {1'b0, check_base[14:0]} + {1'b0, check_offset[26:12]};
  assign base_high_next = {1'b0, check_base[35:15]} + 22'd1;
  assign region_bits    = 5'd12 + {1'b0, check_meta.size_log2};

  // bits at and above the region size
  always_comb begin
    for (int bit_index = 0; bit_index < 28; bit_index++)
      region_mask[bit_index] = (5'(bit_index) >= region_bits);
  end

  logic        held_invalid;
  logic        held_refused;
  logic        held_windowed;
  logic        held_keep;
  logic        held_high_zero;
  logic        held_borrow;
  logic [22:0] held_high_distance;
  logic [26:0] held_offset;
  logic [36:0] held_page;
  logic [27:0] held_limit;
  logic [27:0] held_mask;
  logic        held_failed;

  always_ff @(posedge clk) begin
    if (check_valid && check_step == 2'd0) begin
      held_invalid       <= invalid;
      held_refused       <= first_kind && check_meta.rkey_error;
      held_windowed      <= first_kind && !unbounded;
      held_keep          <= first_kind && unbounded;
      held_high_zero     <= (check_meta.va[63:49] == 15'd0);
      held_borrow        <= low_distance[15];
      held_high_distance <= high_distance;
      held_offset        <= first_kind ? {low_distance[14:0], check_meta.va[11:0]} : check_offset;
      held_page          <= {page_low[15] ? base_high_next : {1'b0, check_base[35:15]}, page_low[14:0]};
      held_limit         <= 28'd1 << region_bits;
      held_mask          <= unbounded ? 28'd0 : region_mask;
      held_failed        <= failed_mask[check_meta.conn] || check_failed[check_meta.conn]
                         || (job_valid && job_conn == check_meta.conn && final_status != DONE_OK);
    end
  end

  // ---------------------------------------------------------------- second cycle
  // The end offset adds the length to the low 13 bits and takes the
  // incremented upper bits, formed beside it, on a carry.
  logic [13:0]  end_low;
  logic [14:0]  offset_next;
  logic [27:0]  region_end;
  logic         in_window;
  logic         within_region;
  done_status_t status;

  assign end_low       = {1'b0, held_offset[12:0]} + {1'b0, check_meta.payload_len};
  assign offset_next   = {1'b0, held_offset[26:13]} + 15'd1;
  assign region_end    = {end_low[13] ? offset_next : {1'b0, held_offset[26:13]}, end_low[12:0]};
  assign in_window     = held_high_zero && (held_high_distance == {22'd0, held_borrow});
  assign within_region = ((region_end & held_mask) == 28'd0) || (region_end == held_limit);

  always_comb begin
    if (held_invalid)
      status = DONE_INVALID;
    else if (held_refused || !within_region || (held_windowed && !in_window))
      status = DONE_ACCESS;
    else
      status = DONE_OK;
  end

  done_status_t final_status;
  logic [26:0]  final_end;

  always_ff @(posedge clk) begin
    if (check_valid && check_step == 2'd1) begin
      final_status <= status;
      final_end    <= region_end[26:0];
    end
  end

  // ---------------------------------------------------------------- third cycle
  // The job register holds what the third cycle needs, so that the next
  // packet can be in its first cycle meanwhile.
  logic        open_after;
  logic [35:0] job_base;
  logic        job_keep;

  always_ff @(posedge clk) begin
    if (job_load) begin
      job_discard <= held_failed;
      job_keep    <= held_keep;
      job_conn    <= check_meta.conn;
      job_psn     <= check_meta.psn;
      job_kind    <= check_meta.kind;
      job_length  <= check_meta.payload_len;
      job_address <= first_kind ? check_meta.va : {15'd0, held_page, check_offset[11:0]};
      job_base    <= check_base;
    end
  end

  assign step_offset = region_end[26:0];
  assign step_open   = (check_meta.kind == KIND_FIRST) || (check_meta.kind == KIND_MIDDLE);
  assign open_after  = (job_kind == KIND_FIRST) || (job_kind == KIND_MIDDLE);
  assign check_done  = job_valid && job_ready;
  assign job_status  = final_status;

  // The offset is kept modulo 2^27: with SIZE 15 a message that ends
  // exactly at the region's end leaves offset 0. A WRITE ONLY without
  // payload leaves the context as it is, so that its unchecked address
  // never becomes the next offset.
  assign write_now     = check_done && !job_discard && (final_status == DONE_OK) && !job_keep;
  assign write_conn    = job_conn;
  assign write_context = {open_after, final_end, job_base};

  // A table write to that connection replaces the forwarded state, so
  // that a context written by software is not overridden by a stale update.
  logic [1:0] last_kept;

  always_comb begin
    for (int entry = 0; entry < 2; entry++)
      last_kept[entry] = last_valid[entry] && !(table_issue && tbl_write && tbl_conn == last_conn[entry]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_valid <= 2'd0;
    else
      last_valid <= check_done ? {last_kept[0], write_now} : last_kept;
  end

  always_ff @(posedge clk) begin
    if (check_done) begin
      last_conn   <= {last_conn[0], job_conn};
      last_offset <= {last_offset[0], final_end};
      last_open   <= {last_open[0], open_after};
    end
  end

  // ================================================================ failed checks
  // A packet that fails its checks fails its connection, so the packets of
  // that connection behind it are discarded here until the failed bit
  // from its completion arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_failed <= '0;
    end else begin
      check_failed <= check_failed & ~conn_failed;
      if (check_done && !job_discard && final_status != DONE_OK)
        check_failed[job_conn] <= 1'b1;
    end
  end

endmodule
