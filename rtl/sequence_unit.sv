// ===========================================================================
// sequence_unit.sv -- PSN state loop, drop decisions, reorder commands
// ===========================================================================

module sequence_unit
  import zlarin_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   hdr_valid,
  input  logic [CONN_W-1:0]      hdr_conn,
  input  logic [PSN_W-1:0]       hdr_qpn,
  input  logic [PSN_W-1:0]       hdr_psn,
  input  logic [7:0]             hdr_opcode,
  input  logic                   hdr_error,

  input  logic                   end_valid,
  input  logic                   end_frame_error,
  input  logic                   end_header_error,
  input  logic                   end_unsupported,
  input  logic                   end_icrc_error,
  input  logic [63:0]            end_va,
  input  logic [31:0]            end_rkey,
  input  logic                   end_dma_nonzero,
  input  logic [LEN_W-1:0]       end_payload_len,
  input  logic [7:0]             end_beats,

  output logic                   cmd_valid,
  output reorder_cmd_t           cmd_op,
  output packet_meta_t           cmd_meta,
  input  logic [8:0]             wait_chunks,

  input  logic                   done_valid,
  input  logic [CONN_W-1:0]      done_conn,
  input  done_status_t           done_status,

  output logic                   replay_valid,
  output logic [CONN_W-1:0]      replay_conn,
  output logic                   nak_valid,
  output logic [CONN_W-1:0]      nak_conn,
  output logic [PSN_W-1:0]       nak_psn,
  output logic                   epsn_load_valid,
  output logic [CONN_W-1:0]      epsn_load_conn,
  output logic [PSN_W-1:0]       epsn_load_psn,

  input  logic [CONNECTIONS-1:0] conn_valid,
  input  logic [CONNECTIONS-1:0] conn_failed,
  input  logic [31:0]            timeout_cycles,
  input  logic [6:0]             ooo_max_packets,
  input  logic [8:0]             ooo_max_chunks,

  input  logic                   tbl_req,
  input  logic                   tbl_write,
  input  logic [1:0]             tbl_table,
  input  logic [CONN_W-1:0]      tbl_conn,
  input  logic [63:0]            tbl_wdata,
  output logic                   tbl_ack,
  output logic [63:0]            tbl_rdata,

  output logic                   ev_conn_drops,
  output logic                   ev_failed_drops,
  output logic                   ev_duplicates,
  output logic                   ev_window_drops,
  output logic                   ev_ooo_stored,
  output logic                   ev_ooo_drops
);

  // =========================================================================
  // Types
  // =========================================================================

  typedef enum logic [2:0] {
    OP_NONE   = 3'd0,
    OP_HEADER = 3'd1,
    OP_END    = 3'd2,
    OP_DRAIN  = 3'd3,
    OP_VISIT  = 3'd4,
    OP_TABLE  = 3'd5
  } op_kind_t;

  // PSN state word as stored. Bit 33 (head_waiting) marks a waiting packet
  // at ePSN itself, left by an advance until its drain step releases it.
  // Table reads hide it.
  typedef struct packed {
    logic              head_waiting;
    logic              stalled;
    logic              nak_sent;
    logic [6:0]        waiting;
    logic [PSN_W-1:0]  epsn;
  } psn_state_t;

  typedef struct packed {
    op_kind_t          kind;
    logic [CONN_W-1:0] conn;
    logic [PSN_W-1:0]  psn;
    kind_t             packet_kind;
    logic [PSN_W-1:0]  qpn;
    logic              has_header;
    logic              error;
    logic [63:0]       data;
    logic [31:0]       rkey;
    logic              dma_nonzero;
    logic [LEN_W-1:0]  payload_len;
    logic [5:0]        chunks;
    logic [1:0]        table_id;
    logic              table_write;
  } op_t;

  typedef struct packed {
    logic              valid;
    logic [CONN_W-1:0] conn;
    psn_state_t        state;
    logic [WINDOW-1:0] bitmap;
  } result_t;

  typedef struct packed {
    logic [CONN_W-1:0] conn;
    logic [PSN_W-1:0]  qpn;
    logic [PSN_W-1:0]  psn;
    kind_t             packet_kind;
    logic [2:0]        number;
  } header_entry_t;

  typedef struct packed {
    logic              error;
    logic [63:0]       va;
    logic [31:0]       rkey;
    logic              dma_nonzero;
    logic [LEN_W-1:0]  payload_len;
    logic [5:0]        chunks;
  } end_entry_t;

  localparam int HEADER_DEPTH = 2;
  localparam int END_DEPTH    = 4;

  // =========================================================================
  // Event intake
  // =========================================================================

  // Headers are numbered by arrival and ends by issue, so the number of
  // the end at the head of its queue is ends_issued. A queued header goes
  // ahead of the end with its own number and behind any older end, so
  // events issue in stream order whichever cycle they arrive in.
  logic [2:0] header_number;
  logic [2:0] ends_issued;
  logic       header_pop;
  logic       end_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_number <= '0;
      ends_issued   <= '0;
    end else begin
      if (hdr_valid)
        header_number <= header_number + 3'd1;
      if (end_pop)
        ends_issued <= ends_issued + 3'd1;
    end
  end

  // ---------------------------------------------------------------- header queue
  // Headers that already failed a check need no lookup and are not queued
  header_entry_t             header_queue [HEADER_DEPTH];
  header_entry_t             header_arrival;
  header_entry_t             header_head;
  logic                      header_push;
  logic                      header_head_valid;
  logic                      header_read;
  logic                      header_write;
  logic [1:0]                header_count;

  always_comb begin
    header_arrival.conn   = hdr_conn;
    header_arrival.qpn    = hdr_qpn;
    header_arrival.psn    = hdr_psn;
    header_arrival.number = header_number;
    unique case (hdr_opcode)
      OP_WRITE_FIRST: header_arrival.packet_kind = KIND_FIRST;
      OP_WRITE_LAST:  header_arrival.packet_kind = KIND_LAST;
      OP_WRITE_ONLY:  header_arrival.packet_kind = KIND_ONLY;
      default:        header_arrival.packet_kind = KIND_MIDDLE;
    endcase
  end

  // An arriving event is written to the queue even when it issues in the
  // same cycle, so the write enables never wait for the issue decision.
  assign header_push       = hdr_valid && !hdr_error;
  assign header_head_valid = (header_count != 2'd0) || header_push;
  assign header_head       = (header_count == 2'd0) ? header_arrival : header_queue[header_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_count <= '0;
      header_read  <= 1'b0;
      header_write <= 1'b0;
    end else begin
      if (header_push) begin
        header_queue[header_write] <= header_arrival;
        header_write <= ~header_write;
      end
      if (header_pop)
        header_read <= ~header_read;
      header_count <= header_count + 2'(header_push) - 2'(header_pop);
    end
  end

  // ---------------------------------------------------------------- end queue
  end_entry_t                end_queue [END_DEPTH];
  end_entry_t                end_arrival;
  end_entry_t                end_head;
  logic                      end_head_valid;
  logic [1:0]                end_read;
  logic [1:0]                end_write;
  logic [2:0]                end_count;

  always_comb begin
    end_arrival.error       = end_frame_error || end_header_error || end_unsupported || end_icrc_error;
    end_arrival.va          = end_va;
    end_arrival.rkey        = end_rkey;
    end_arrival.dma_nonzero = end_dma_nonzero;
    end_arrival.payload_len = end_payload_len;
    end_arrival.chunks      = 6'((end_beats + 8'd3) >> 2);
  end

  assign end_head_valid = (end_count != 3'd0) || end_valid;
  assign end_head       = (end_count == 3'd0) ? end_arrival : end_queue[end_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_count <= '0;
      end_read  <= '0;
      end_write <= '0;
    end else begin
      if (end_valid) begin
        end_queue[end_write] <= end_arrival;
        end_write <= end_write + 2'd1;
      end
      if (end_pop)
        end_read <= end_read + 2'd1;
      end_count <= end_count + 3'(end_valid) - 3'(end_pop);
    end
  end

  // =========================================================================
  // Background requests
  // =========================================================================

  // ---------------------------------------------------------------- drain scheduler
  logic [CONNECTIONS-1:0] drain_pending;
  logic                   drain_active;
  logic [CONN_W-1:0]      drain_conn;
  logic [CONN_W-1:0]      drain_first;
  logic                   drain_stop;

  // Lowest pending connection, found by a tree of pairs so that the
  // depth is seven muxes rather than a chain of 128.
  always_comb begin
    logic [CONNECTIONS-1:0] found;
    logic [CONN_W-1:0]      index [CONNECTIONS];
    found = drain_pending;
    for (int conn = 0; conn < CONNECTIONS; conn++)
      index[conn] = CONN_W'(conn);
    for (int level = 0; level < CONN_W; level++) begin
      for (int pair = 0; pair < (CONNECTIONS >> (level + 1)); pair++) begin
        index[pair] = found[2 * pair] ? index[2 * pair] : index[2 * pair + 1];
        found[pair] = found[2 * pair] || found[2 * pair + 1];
      end
    end
    drain_first = index[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_conn   <= '0;
    end else if (drain_active) begin
      if (drain_stop)
        drain_active <= 1'b0;
    end else if (|drain_pending) begin
      drain_active <= 1'b1;
      drain_conn   <= drain_first;
    end
  end

  // ---------------------------------------------------------------- timeout scan
  logic [31:0]       timeout_count;
  logic              visit_pending;
  logic [CONN_W-1:0] scan_conn;
  logic              issue_visit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_count <= '0;
      visit_pending <= 1'b0;
      scan_conn     <= '0;
    end else begin
      if (issue_visit) begin
        visit_pending <= 1'b0;
        scan_conn     <= scan_conn + CONN_W'(1);
      end
      if (timeout_cycles == 32'd0) begin
        timeout_count <= '0;
      end else if (timeout_count == 32'd0) begin
        timeout_count <= timeout_cycles - 32'd1;
        visit_pending <= 1'b1;
      end else begin
        timeout_count <= timeout_count - 32'd1;
      end
    end
  end

  // ---------------------------------------------------------------- table requests
  logic tbl_busy;
  logic issue_table;

  always_ff @(posedge clk) begin
    if (!rst_n)
      tbl_busy <= 1'b0;
    else if (issue_table)
      tbl_busy <= 1'b1;
    else if (tbl_ack)
      tbl_busy <= 1'b0;
  end

  // =========================================================================
  // Issue
  // =========================================================================

  // Priority: events in stream order, then table accesses, drain steps and
  // timeout visits. Table accesses go ahead of drains so that a command
  // completes within 64 cycles while a long drain runs.
  logic              header_first;
  logic              open_valid;
  logic [CONN_W-1:0] open_conn;
  logic [PSN_W-1:0]  open_psn;
  kind_t             open_kind;
  op_t               issue_op;

  assign header_first = header_head_valid && (!end_head_valid || ends_issued == header_head.number);
  assign header_pop   = header_first;
  assign end_pop      = !header_first && end_head_valid;
  assign issue_table  = !header_head_valid && !end_head_valid && tbl_req && !tbl_busy;
  assign issue_visit  = !header_head_valid && !end_head_valid && !issue_table && !drain_active && visit_pending;

  always_comb begin
    issue_op             = '0;
    issue_op.kind        = OP_NONE;
    issue_op.conn        = header_head.conn;
    issue_op.psn         = header_head.psn;
    issue_op.packet_kind = header_head.packet_kind;
    issue_op.qpn         = header_head.qpn;
    issue_op.data        = end_head.va;
    issue_op.rkey        = end_head.rkey;
    issue_op.dma_nonzero = end_head.dma_nonzero;
    issue_op.payload_len = end_head.payload_len;
    issue_op.chunks      = end_head.chunks;
    issue_op.error       = end_head.error;
    issue_op.has_header  = open_valid;
    issue_op.table_id    = tbl_table;
    issue_op.table_write = tbl_write;
    if (header_first) begin
      issue_op.kind = OP_HEADER;
    end else if (end_head_valid) begin
      issue_op.kind        = OP_END;
      issue_op.conn        = open_conn;
      issue_op.psn         = open_psn;
      issue_op.packet_kind = open_kind;
    end else if (issue_table) begin
      issue_op.kind = OP_TABLE;
      issue_op.conn = tbl_conn;
      issue_op.data = tbl_wdata;
    end else if (drain_active) begin
      issue_op.kind = OP_DRAIN;
      issue_op.conn = drain_conn;
    end else if (issue_visit) begin
      issue_op.kind = OP_VISIT;
      issue_op.conn = scan_conn;
    end
  end

  // The end of a packet takes the connection and PSN of its own header
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
    end else if (header_first) begin
      open_valid <= 1'b1;
    end else if (end_head_valid) begin
      open_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_first) begin
      open_conn <= header_head.conn;
      open_psn  <= header_head.psn;
      open_kind <= header_head.packet_kind;
    end
  end

  // =========================================================================
  // Memories
  // =========================================================================

  logic issue_state_read;
  logic issue_context;
  logic issue_context_write;

  assign issue_state_read    = (issue_op.kind == OP_HEADER) || (issue_op.kind == OP_END)
                            || (issue_op.kind == OP_DRAIN) || (issue_op.kind == OP_VISIT)
                            || (issue_op.kind == OP_TABLE && issue_op.table_id != 2'd2);
  assign issue_context       = (issue_op.kind == OP_HEADER)
                            || (issue_op.kind == OP_TABLE && issue_op.table_id == 2'd2);
  assign issue_context_write = (issue_op.kind == OP_TABLE && issue_op.table_id == 2'd2 && issue_op.table_write);

  // ---------------------------------------------------------------- macro input registers
  logic                   state_read_enable;
  logic [CONN_W-1:0]      state_read_addr;
  logic                   bitmap_read_enable;
  logic [CONN_W-1:0]      bitmap_read_addr;
  logic                   state_write_enable;
  logic [CONN_W-1:0]      state_write_addr;
  logic [63:0]            state_write_data;
  logic                   bitmap_write_enable;
  logic [CONN_W-1:0]      bitmap_write_addr;
  logic [63:0]            bitmap_write_data;
  logic                   context_enable;
  logic                   context_write;
  logic [CONN_W-1:0]      context_addr;
  logic [63:0]            context_write_data;
  result_t                result1;
  logic                   result1_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_read_enable   <= 1'b0;
      bitmap_read_enable  <= 1'b0;
      state_write_enable  <= 1'b0;
      bitmap_write_enable <= 1'b0;
      context_enable      <= 1'b0;
      context_write       <= 1'b0;
    end else begin
      state_read_enable   <= issue_state_read;
      bitmap_read_enable  <= issue_state_read;
      state_write_enable  <= result1_write;
      bitmap_write_enable <= result1_write;
      context_enable      <= issue_context;
      context_write       <= issue_context_write;
    end
  end

  always_ff @(posedge clk) begin
    state_read_addr    <= issue_op.conn;
    bitmap_read_addr   <= issue_op.conn;
    context_addr       <= issue_op.conn;
    context_write_data <= issue_op.data;
    state_write_addr   <= result1.conn;
    bitmap_write_addr  <= result1.conn;
    state_write_data   <= 64'(result1.state);
    bitmap_write_data  <= result1.bitmap;
  end

  // ---------------------------------------------------------------- macros
  logic [63:0] state_rdata;
  logic [63:0] bitmap_rdata;
  logic [63:0] context_rdata;

  regfile_128x64 u_psn_state (
    .clk          (clk),
    .read_enable  (state_read_enable),
    .read_addr    (state_read_addr),
    .rdata        (state_rdata),
    .write_enable (state_write_enable),
    .write_addr   (state_write_addr),
    .wdata        (state_write_data),
    .wmask        ({64{1'b1}})
  );

  regfile_128x64 u_window_bitmap (
    .clk          (clk),
    .read_enable  (bitmap_read_enable),
    .read_addr    (bitmap_read_addr),
    .rdata        (bitmap_rdata),
    .write_enable (bitmap_write_enable),
    .write_addr   (bitmap_write_addr),
    .wdata        (bitmap_write_data),
    .wmask        ({64{1'b1}})
  );

  sram_128x64 u_ctx0 (
    .clk   (clk),
    .ce    (context_enable),
    .we    (context_write),
    .addr  (context_addr),
    .wdata (context_write_data),
    .rdata (context_rdata)
  );

  // ---------------------------------------------------------------- macro output registers
  psn_state_t        memory_state;
  logic [WINDOW-1:0] memory_bitmap;
  logic [63:0]       context_word;

  always_ff @(posedge clk) begin
    memory_state  <= psn_state_t'(state_rdata[33:0]);
    memory_bitmap <= bitmap_rdata;
    context_word  <= context_rdata;
  end

  // =========================================================================
  // Pipeline
  // =========================================================================

  op_t op_macro;
  op_t op_read;
  op_t op_loop;

  always_ff @(posedge clk) begin
    op_macro <= issue_op;
    op_read  <= op_macro;
    op_loop  <= op_read;
    if (!rst_n) begin
      op_macro.kind <= OP_NONE;
      op_read.kind  <= OP_NONE;
      op_loop.kind  <= OP_NONE;
    end
  end

  // ---------------------------------------------------------------- forwarding select
  // An op in the loop must see every result of the four ops before it,
  // because the last of those is written to the register files on the edge
  // that reads for this op. The youngest match wins, and the select is
  // registered one cycle ahead so that the loop starts from a one-hot mux.
  result_t           result2;
  result_t           result3;
  psn_state_t        result4_state;
  logic [WINDOW-1:0] result4_bitmap;
  logic              loop_reads_state;
  logic [4:0]        forward_next;
  logic [4:0]        forward_select;

  assign loop_reads_state = (op_loop.kind == OP_HEADER) || (op_loop.kind == OP_END)
                         || (op_loop.kind == OP_DRAIN) || (op_loop.kind == OP_VISIT)
                         || (op_loop.kind == OP_TABLE && op_loop.table_id != 2'd2);

  always_comb begin
    forward_next = 5'b00001;
    if (loop_reads_state && op_loop.conn == op_read.conn)
      forward_next = 5'b00010;
    else if (result1.valid && result1.conn == op_read.conn)
      forward_next = 5'b00100;
    else if (result2.valid && result2.conn == op_read.conn)
      forward_next = 5'b01000;
    else if (result3.valid && result3.conn == op_read.conn)
      forward_next = 5'b10000;
  end

  always_ff @(posedge clk) begin
    forward_select <= forward_next;
  end

  // The connection's valid and failed bits are looked up a cycle ahead,
  // to keep the 128-way selects out of the loop.
  logic loop_valid;
  logic loop_failed;

  always_ff @(posedge clk) begin
    loop_valid  <= conn_valid[op_read.conn];
    loop_failed <= conn_failed[op_read.conn];
  end

  // =========================================================================
  // State loop
  // =========================================================================

  psn_state_t        state;
  logic [WINDOW-1:0] bitmap;

  always_comb begin
    state  = ({$bits(psn_state_t){forward_select[0]}} & memory_state)
           | ({$bits(psn_state_t){forward_select[1]}} & result1.state)
           | ({$bits(psn_state_t){forward_select[2]}} & result2.state)
           | ({$bits(psn_state_t){forward_select[3]}} & result3.state)
           | ({$bits(psn_state_t){forward_select[4]}} & result4_state);
    bitmap = ({WINDOW{forward_select[0]}} & memory_bitmap)
           | ({WINDOW{forward_select[1]}} & result1.bitmap)
           | ({WINDOW{forward_select[2]}} & result2.bitmap)
           | ({WINDOW{forward_select[3]}} & result3.bitmap)
           | ({WINDOW{forward_select[4]}} & result4_bitmap);
  end

  // ---------------------------------------------------------------- classification
  // The offset psn + ~ePSN is d - 1, so the bitmap bit of the packet is
  // bitmap[offset]. The offset is never summed. Its window test and the
  // decode of its low six bits compare each bit with the carry it needs,
  // because a bit of a sum equals a given value exactly when its carry in
  // is the half sum XOR that value, and the carry out of such a bit then
  // follows from its own operands (OR for a 0, AND for a 1). The carry out
  // of the low six bits is psn > ePSN in those bits.
  function automatic logic [WINDOW-1:0] offset_decode(input logic [5:0] psn_low,
                                                      input logic [5:0] epsn_low);
    logic [5:0] half;
    logic [5:0] any;
    logic [5:0] all;
    half = psn_low ^ ~epsn_low;
    any  = psn_low | ~epsn_low;
    all  = psn_low & ~epsn_low;
    for (int index = 0; index < WINDOW; index++) begin
      offset_decode[index] = (half[0] == index[0]);
      for (int position = 1; position < 6; position++)
        offset_decode[index] = offset_decode[index]
                            && ((index[position - 1] ? all[position - 1] : any[position - 1])
                                == (half[position] ^ index[position]));
    end
  endfunction

  logic [PSN_W-1:0]  distance;
  logic [PSN_W-7:0]  window_half;
  logic [PSN_W-7:0]  window_carry;
  logic              low_carry;
  logic [WINDOW-1:0] offset_select;
  logic [4:0]        candidate_hit;
  logic              psn_equal;
  logic              psn_behind;
  logic              psn_in_window;
  logic              bitmap_hit;
  logic              class_in_order;
  logic              class_duplicate;
  logic              class_beyond;

  assign distance      = op_loop.psn - state.epsn;
  assign low_carry     = (op_loop.psn[5:0] > state.epsn[5:0]);
  assign window_half   = op_loop.psn[PSN_W-1:6] ^ ~state.epsn[PSN_W-1:6];
  assign window_carry  = {op_loop.psn[PSN_W-2:6] | ~state.epsn[PSN_W-2:6], low_carry};
  assign offset_select = offset_decode(op_loop.psn[5:0], state.epsn[5:0]);

  // The bitmap bit is picked from each forwarding candidate before the
  // select, because it is the deepest test of the loop and the select would
  // add two levels in front of it.
  assign candidate_hit[0] = |(memory_bitmap & offset_decode(op_loop.psn[5:0], memory_state.epsn[5:0]));
  assign candidate_hit[1] = |(result1.bitmap & offset_decode(op_loop.psn[5:0], result1.state.epsn[5:0]));
  assign candidate_hit[2] = |(result2.bitmap & offset_decode(op_loop.psn[5:0], result2.state.epsn[5:0]));
  assign candidate_hit[3] = |(result3.bitmap & offset_decode(op_loop.psn[5:0], result3.state.epsn[5:0]));
  assign candidate_hit[4] = |(result4_bitmap & offset_decode(op_loop.psn[5:0], result4_state.epsn[5:0]));

  assign psn_equal          = (op_loop.psn == state.epsn);
  assign psn_behind         = distance[PSN_W-1];
  assign psn_in_window      = (window_half == window_carry);
  assign bitmap_hit         = |(forward_select & candidate_hit);
  assign class_in_order     = psn_equal && !state.head_waiting;
  assign class_duplicate    = (psn_equal && state.head_waiting) || psn_behind || (psn_in_window && bitmap_hit);
  assign class_beyond       = !psn_equal && !psn_behind && !psn_in_window;

  // ---------------------------------------------------------------- out-of-order limits
  // wait_chunks counts every WAIT_CURRENT given before this cycle. That
  // covers the previous one, because the header of this packet took the
  // loop between the two.
  logic [7:0]        descriptor_entry;
  logic [7:0]        release_entry;
  logic [9:0]        chunks_total;
  logic              store_allowed;
  logic [CHUNKS-1:0] occupancy;
  logic              entry_occupied;

  assign descriptor_entry = op_loop.psn[7:0] ^ {op_loop.conn, op_loop.conn[6]};
  assign release_entry    = state.epsn[7:0] ^ {op_loop.conn, op_loop.conn[6]};
  assign chunks_total     = 10'(wait_chunks) + 10'(op_loop.chunks);
  assign store_allowed    = (state.waiting < ooo_max_packets)
                         && (chunks_total <= 10'(ooo_max_chunks))
                         && !entry_occupied;

  // ---------------------------------------------------------------- header record
  // Written by the header and read by the end of the same packet, which is
  // always the next event of the stream to reach the loop.
  logic        record_duplicate;
  logic        record_beyond;
  logic        record_qpn_match;
  logic [31:0] record_rkey;
  logic [3:0]  record_size;

  always_ff @(posedge clk) begin
    if (op_loop.kind == OP_HEADER) begin
      record_duplicate <= class_duplicate;
      record_beyond    <= class_beyond;
      record_qpn_match <= (context_word[23:0] == op_loop.qpn);
      record_rkey      <= context_word[55:24];
      record_size      <= context_word[59:56];
    end
  end

  // ---------------------------------------------------------------- window store
  // Inside the window a packet is either a copy or out of order, so an end
  // that passed its header checks is stored when its bitmap bit is clear
  // and the limits allow. The bitmap bit is set without waiting for
  // bitmap_hit, because setting a bit that is already set changes nothing.
  logic end_checked;
  logic store_checked;

  assign end_checked   = (op_loop.kind == OP_END) && !op_loop.error && op_loop.has_header
                      && loop_valid && record_qpn_match && !loop_failed
                      && !record_duplicate && !record_beyond;
  assign store_checked = end_checked && psn_in_window && store_allowed;

  // ---------------------------------------------------------------- rkey check
  // A WRITE ONLY with DMA length 0 and no payload is exempt, because a
  // zero-length RDMA WRITE need not carry a valid rkey (InfiniBand
  // compliance statement C9-88).
  logic rkey_checked;

  assign rkey_checked = (op_loop.packet_kind == KIND_FIRST)
                     || ((op_loop.packet_kind == KIND_ONLY)
                         && (op_loop.dma_nonzero || (op_loop.payload_len != '0)));

  // ---------------------------------------------------------------- decisions
  psn_state_t        next_state;
  logic [WINDOW-1:0] next_bitmap;
  logic              next_write;
  logic              next_cmd_valid;
  reorder_cmd_t      next_cmd_op;
  packet_meta_t      next_meta;
  logic              next_replay;
  logic              next_nak;
  logic              next_conn_drop;
  logic              next_failed_drop;
  logic              next_duplicate;
  logic              next_window_drop;
  logic              next_ooo_stored;
  logic              next_ooo_drop;
  logic              occupancy_set;
  logic              occupancy_clear;
  logic              advance;
  logic              request_nak;

  always_comb begin
    next_state       = state;
    next_bitmap      = bitmap;
    next_write       = 1'b0;
    next_cmd_valid   = 1'b0;
    next_cmd_op      = CMD_FREE_CURRENT;
    next_replay      = 1'b0;
    next_conn_drop   = 1'b0;
    next_failed_drop = 1'b0;
    next_duplicate   = 1'b0;
    next_window_drop = 1'b0;
    next_ooo_stored  = 1'b0;
    next_ooo_drop    = 1'b0;
    occupancy_set    = 1'b0;
    occupancy_clear  = 1'b0;
    advance          = 1'b0;
    request_nak      = 1'b0;

    next_meta.conn        = op_loop.conn;
    next_meta.psn         = op_loop.psn;
    next_meta.kind        = op_loop.packet_kind;
    next_meta.payload_len = op_loop.payload_len;
    next_meta.va          = op_loop.data;
    next_meta.rkey_error  = rkey_checked && (op_loop.rkey != record_rkey);
    next_meta.size_log2   = record_size;

    unique case (op_loop.kind)

      // drop order of the end of a packet
      OP_END: begin
        next_cmd_valid = 1'b1;
        if (op_loop.error || !op_loop.has_header) begin
          next_cmd_op = CMD_FREE_CURRENT;
        end else if (!loop_valid || !record_qpn_match) begin
          next_conn_drop = 1'b1;
        end else if (loop_failed) begin
          next_failed_drop = 1'b1;
          next_replay      = 1'b1;
        end else if (record_duplicate) begin
          next_duplicate = 1'b1;
          next_replay    = 1'b1;
        end else if (record_beyond) begin
          next_window_drop = 1'b1;
          request_nak      = 1'b1;
        end else if (psn_in_window && bitmap_hit) begin
          next_duplicate = 1'b1;
          next_replay    = 1'b1;
        end else if (psn_in_window) begin
          request_nak = 1'b1;
          if (store_allowed) begin
            next_cmd_op     = CMD_WAIT_CURRENT;
            next_ooo_stored = 1'b1;
            occupancy_set   = 1'b1;
          end else begin
            next_ooo_drop = 1'b1;
          end
        end else if (class_in_order) begin
          next_cmd_op = CMD_RELEASE_CURRENT;
          advance     = 1'b1;
        end else if (class_duplicate) begin
          next_duplicate = 1'b1;
          next_replay    = 1'b1;
        end else begin
          next_window_drop = 1'b1;
          request_nak      = 1'b1;
        end
      end

      // Release of the waiting packet at ePSN. A failed connection also
      // steps over its gaps, so that every waiting packet is released and
      // discarded by the commit unit.
      OP_DRAIN: begin
        if (state.head_waiting) begin
          next_cmd_valid  = 1'b1;
          next_cmd_op     = CMD_RELEASE_WAITING;
          next_meta.psn   = state.epsn;
          occupancy_clear = 1'b1;
          advance         = 1'b1;
        end else if (loop_failed && state.waiting != 7'd0) begin
          advance = 1'b1;
        end
      end

      OP_VISIT: begin
        if (loop_valid && state.waiting != 7'd0) begin
          next_replay        = state.stalled;
          next_state.stalled = 1'b1;
          next_write         = 1'b1;
        end
      end

      OP_TABLE: begin
        if (op_loop.table_write && op_loop.table_id == 2'd0) begin
          next_state = psn_state_t'({1'b0, op_loop.data[32:0]});
          next_write = 1'b1;
        end
        if (op_loop.table_write && op_loop.table_id == 2'd1) begin
          next_bitmap = op_loop.data;
          next_write  = 1'b1;
        end
      end

      default: ;
    endcase

    // ePSN moves: the bit shifted out marks a waiting packet at the new ePSN
    if (advance) begin
      next_state.epsn         = state.epsn + PSN_W'(1);
      next_state.head_waiting = bitmap[0];
      next_state.nak_sent     = 1'b0;
      next_state.stalled      = 1'b0;
      next_bitmap             = bitmap >> 1;
      next_write              = 1'b1;
      if (occupancy_clear)
        next_state.waiting = state.waiting - 7'd1;
    end

    if (occupancy_set)
      next_state.waiting = state.waiting + 7'd1;
    next_bitmap = next_bitmap | ({WINDOW{store_checked}} & offset_select);

    // one sequence NAK per ePSN
    next_nak = request_nak && !state.nak_sent;
    if (request_nak) begin
      next_state.nak_sent = 1'b1;
      next_write          = 1'b1;
    end
  end

  // =========================================================================
  // Results
  // =========================================================================

  always_ff @(posedge clk) begin
    result1.conn   <= op_loop.conn;
    result1.state  <= next_state;
    result1.bitmap <= next_bitmap;
    result2.conn   <= result1.conn;
    result2.state  <= result1.state;
    result2.bitmap <= result1.bitmap;
    result3.conn   <= result2.conn;
    result3.state  <= result2.state;
    result3.bitmap <= result2.bitmap;
    result4_state  <= result3.state;
    result4_bitmap <= result3.bitmap;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result1.valid <= 1'b0;
      result2.valid <= 1'b0;
      result3.valid <= 1'b0;
      result1_write <= 1'b0;
    end else begin
      result1.valid <= loop_reads_state;
      result2.valid <= result1.valid;
      result3.valid <= result2.valid;
      result1_write <= next_write;
    end
  end

  // ---------------------------------------------------------------- descriptor occupancy
  // The loop's set or clear is registered and reaches its bit a cycle
  // later, which keeps the store decision off the 256 bit enables. The bit
  // for the op after the loop is looked up a cycle ahead, with the loop's
  // own update and the registered one taken before the stored bits.
  logic       occupancy_write;
  logic       occupancy_value;
  logic [7:0] occupancy_index;
  logic [7:0] loop_entry;
  logic [7:0] read_entry;
  logic       loop_entry_write;

  assign loop_entry       = (op_loop.kind == OP_DRAIN) ? release_entry : descriptor_entry;
  assign loop_entry_write = occupancy_set || occupancy_clear;
  assign read_entry       = op_read.psn[7:0] ^ {op_read.conn, op_read.conn[6]};

  always_ff @(posedge clk) begin
    if (!rst_n)
      occupancy_write <= 1'b0;
    else
      occupancy_write <= loop_entry_write;
    occupancy_value <= occupancy_set;
    occupancy_index <= loop_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      occupancy <= '0;
    else if (occupancy_write)
      occupancy[occupancy_index] <= occupancy_value;
  end

  always_ff @(posedge clk) begin
    if (loop_entry_write && loop_entry == read_entry)
      entry_occupied <= occupancy_set;
    else if (occupancy_write && occupancy_index == read_entry)
      entry_occupied <= occupancy_value;
    else
      entry_occupied <= occupancy[read_entry];
  end

  // ---------------------------------------------------------------- drain tracking
  // A connection needs drain steps while a packet waits at its ePSN, or
  // while it has failed with packets still waiting. A failure reported by
  // the commit unit starts the steps. Rows of connections that are not
  // valid may hold anything, so they never start a drain.
  // Worked out from the registered result a cycle later, off the loop path
  logic drain_needed;

  assign drain_needed = conn_valid[result1.conn]
                     && (result1.state.head_waiting
                         || (conn_failed[result1.conn] && result1.state.waiting != 7'd0));
  assign drain_stop   = result1.valid && (result1.conn == drain_conn) && !drain_needed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_pending <= '0;
    end else begin
      if (result1.valid)
        drain_pending[result1.conn] <= drain_needed;
      if (done_valid && done_status != DONE_OK)
        drain_pending[done_conn] <= 1'b1;
    end
  end

  // =========================================================================
  // Outputs
  // =========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid       <= 1'b0;
      replay_valid    <= 1'b0;
      nak_valid       <= 1'b0;
      tbl_ack         <= 1'b0;
      epsn_load_valid <= 1'b0;
      ev_conn_drops   <= 1'b0;
      ev_failed_drops <= 1'b0;
      ev_duplicates   <= 1'b0;
      ev_window_drops <= 1'b0;
      ev_ooo_stored   <= 1'b0;
      ev_ooo_drops    <= 1'b0;
    end else begin
      cmd_valid       <= next_cmd_valid;
      replay_valid    <= next_replay;
      nak_valid       <= next_nak;
      tbl_ack         <= (op_loop.kind == OP_TABLE);
      epsn_load_valid <= (op_loop.kind == OP_TABLE) && op_loop.table_write && (op_loop.table_id == 2'd0);
      ev_conn_drops   <= next_conn_drop;
      ev_failed_drops <= next_failed_drop;
      ev_duplicates   <= next_duplicate;
      ev_window_drops <= next_window_drop;
      ev_ooo_stored   <= next_ooo_stored;
      ev_ooo_drops    <= next_ooo_drop;
    end
  end

  always_ff @(posedge clk) begin
    cmd_op         <= next_cmd_op;
    cmd_meta       <= next_meta;
    replay_conn    <= op_loop.conn;
    nak_conn       <= op_loop.conn;
    nak_psn        <= state.epsn;
    epsn_load_conn <= op_loop.conn;
    epsn_load_psn  <= op_loop.data[PSN_W-1:0];
  end

  // ---------------------------------------------------------------- table read data
  always_ff @(posedge clk) begin
    if (op_loop.kind == OP_TABLE) begin
      unique case (op_loop.table_id)
        2'd0:    tbl_rdata <= {31'd0, state.stalled, state.nak_sent, state.waiting, state.epsn};
        2'd1:    tbl_rdata <= bitmap;
        default: tbl_rdata <= context_word;
      endcase
    end
  end

endmodule
