// ===========================================================================
// reorder_descriptors.sv -- waiting packet table and packet records
// ===========================================================================

module reorder_descriptors
  import zlarin_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // command on the current packet
  input  logic         current_drop,
  input  logic         current_release,
  input  logic         wait_valid,
  input  logic [7:0]   wait_index,
  input  logic [7:0]   current_first,
  input  logic [7:0]   current_last,
  input  logic [5:0]   current_chunks,
  input  packet_meta_t current_meta,

  // RELEASE_WAITING
  input  logic         waiting_release,
  input  logic [7:0]   waiting_index,

  // link operations, in command order: a release joins the queue, a
  // dropped packet's chunks join the free list
  output logic         link_valid,
  output logic         link_append,
  output logic [7:0]   link_first,
  output logic [7:0]   link_last,
  output logic [5:0]   link_chunks,
  output logic         link_reth,

  // packet record lookup by the reader
  output logic         record_busy,
  input  logic         record_read,
  input  logic [7:0]   record_chunk,
  output logic [56:0]  record,

  output logic [8:0]   wait_chunks
);

  // ================================================================ descriptor table
  // One entry per waiting packet at its hash index: its first and last
  // chunk, its chunk count and whether it has a RETH.
  logic        table_ce;
  logic        table_we;
  logic [7:0]  table_address;
  logic [63:0] table_wdata;
  logic [63:0] table_rdata;
  logic [22:0] entry;
  logic        current_reth;

  assign current_reth = (current_meta.kind == KIND_FIRST) || (current_meta.kind == KIND_ONLY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_ce <= 1'b0;
      table_we <= 1'b0;
    end else begin
      table_ce <= wait_valid || waiting_release;
      table_we <= wait_valid;
    end
  end

  always_ff @(posedge clk) begin
    table_address <= wait_valid ? wait_index : waiting_index;
    table_wdata   <= {41'd0, current_reth, current_chunks, current_last, current_first};
  end

  sram_256x64 u_desc_lo (
    .clk   (clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_address),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  always_ff @(posedge clk)
    entry <= table_rdata[22:0];

  // ================================================================ packet records
  // One record per queued or waiting packet at the index of its first
  // chunk: PSN, connection, chunk count, region SIZE, rkey check, kind and
  // payload length. Only the RETH address is left to beat 1.
  logic        record_ce;
  logic        record_we;
  logic [7:0]  record_address;
  logic [63:0] record_wdata;
  logic [63:0] record_rdata;
  logic        record_write;
  logic [7:0]  record_write_chunk;
  logic [56:0] record_write_data;

  // The record write is held for a cycle, so that the reader's fetch,
  // which yields to it, decides on a local register instead of the
  // sequence unit's command. The packet cannot be fetched before its link
  // operation, two cycles after the write.
  always_ff @(posedge clk) begin
    if (!rst_n)
      record_write <= 1'b0;
    else
      record_write <= current_release || wait_valid;
  end

  always_ff @(posedge clk) begin
    record_write_chunk <= current_first;
    record_write_data  <= {current_meta.psn, current_meta.conn, current_chunks, current_meta.size_log2,
                           current_meta.rkey_error, current_meta.kind, current_meta.payload_len};
  end

  assign record_busy = record_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_ce <= 1'b0;
      record_we <= 1'b0;
    end else begin
      record_ce <= record_write || record_read;
      record_we <= record_write;
    end
  end

  always_ff @(posedge clk) begin
    record_address <= record_write ? record_write_chunk : record_chunk;
    record_wdata   <= {7'd0, record_write_data};
  end

  sram_256x64 u_desc_hi (
    .clk   (clk),
    .ce    (record_ce),
    .we    (record_we),
    .addr  (record_address),
    .wdata (record_wdata),
    .rdata (record_rdata)
  );

  always_ff @(posedge clk)
    record <= record_rdata[56:0];

  // ================================================================ command order
  // Every command that links chunks does so three cycles after it is
  // given, the read latency of the table, so releases of current and
  // waiting packets join the queue in command order and the link registers
  // need one write port for all commands.
  logic [2:0]      stage_valid;
  logic [2:0]      stage_waiting;
  logic [2:0]      stage_drop;
  logic [2:0]      stage_reth;
  logic [2:0][7:0] stage_first;
  logic [2:0][7:0] stage_last;
  logic [2:0][5:0] stage_chunks;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= 3'd0;
    else
      stage_valid <= {stage_valid[1:0], current_drop || current_release || waiting_release};
  end

  always_ff @(posedge clk) begin
    stage_waiting <= {stage_waiting[1:0], waiting_release};
    stage_drop    <= {stage_drop[1:0], current_drop};
    stage_reth    <= {stage_reth[1:0], current_reth};
    stage_first   <= {stage_first[1:0], current_first};
    stage_last    <= {stage_last[1:0], current_last};
    stage_chunks  <= {stage_chunks[1:0], current_chunks};
  end

  assign link_valid  = stage_valid[2];
  assign link_append = !stage_drop[2];
  assign link_first  = stage_waiting[2] ? entry[7:0]  : stage_first[2];
  assign link_last   = stage_waiting[2] ? entry[15:8] : stage_last[2];
  assign link_chunks = stage_chunks[2];
  assign link_reth   = stage_waiting[2] ? entry[22] : stage_reth[2];

  // ================================================================ waiting chunks
  // Released chunks leave the count when the entry has been read, three
  // cycles after the command, so the count errs high meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n)
      wait_chunks <= 9'd0;
    else
      wait_chunks <= wait_chunks
                   + (wait_valid ? {3'd0, current_chunks} : 9'd0)
                   - ((stage_valid[2] && stage_waiting[2]) ? {3'd0, entry[21:16]} : 9'd0);
  end

endmodule
