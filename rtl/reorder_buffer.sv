// ===========================================================================
// reorder_buffer.sv -- staging banks, chunks and release queue
// ===========================================================================

module reorder_buffer
  import zlarin_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // admission
  input  logic         admit,
  output logic         admit_ok,

  // staging stream
  input  logic         stage_valid,
  input  logic [255:0] stage_data,
  input  logic         stage_sop,
  input  logic         stage_eop,

  // commands
  input  logic         cmd_valid,
  input  reorder_cmd_t cmd_op,
  input  packet_meta_t cmd_meta,
  output logic [8:0]   wait_chunks,

  // released packets to the commit unit
  input  logic         fetch_allow_meta,
  input  logic         fetch_allow_beat,
  output logic         fetch_issue,
  output logic         fetch_issue_meta,
  output logic         fetch_valid,
  output logic         fetch_meta,
  output logic [255:0] fetch_data,
  output packet_meta_t fetch_packet
);

  // ================================================================ writer
  logic         allocate;
  logic [7:0]   free_head;
  logic [3:0]   bank_write_valid;
  logic [7:0]   write_chunk;
  logic [255:0] write_data;
  logic         packet_end;
  logic [7:0]   end_first;
  logic [7:0]   end_last;
  logic [5:0]   end_chunks;

  reorder_writer u_writer (
    .clk              (clk),
    .rst_n            (rst_n),
    .stage_valid      (stage_valid),
    .stage_data       (stage_data),
    .stage_sop        (stage_sop),
    .stage_eop        (stage_eop),
    .free_head        (free_head),
    .allocate         (allocate),
    .write_valid      (bank_write_valid),
    .write_chunk      (write_chunk),
    .write_data       (write_data),
    .packet_end       (packet_end),
    .end_first        (end_first),
    .end_last         (end_last),
    .end_chunks       (end_chunks)
  );

  // ================================================================ ended packets
  // Packets that have ended on the staging stream and wait for their
  // command, oldest first. A command in the cycle after the end takes the
  // packet straight from the writer.
  localparam int ENDED_DEPTH = 8;

  logic [ENDED_DEPTH-1:0][7:0] ended_first;
  logic [ENDED_DEPTH-1:0][7:0] ended_last;
  logic [ENDED_DEPTH-1:0][5:0] ended_chunks;
  logic [2:0] ended_read;
  logic [2:0] ended_write;
  logic [3:0] ended_count;

  logic       current_command;
  logic       current_bypass;
  logic [7:0] current_first;
  logic [7:0] current_last;
  logic [5:0] current_chunks;

  assign current_command = cmd_valid && (cmd_op != CMD_RELEASE_WAITING);
  assign current_bypass  = (ended_count == 4'd0);

  always_comb begin
    current_first  = ended_first[ended_read];
    current_last   = ended_last[ended_read];
    current_chunks = ended_chunks[ended_read];
    if (current_bypass) begin
      current_first  = end_first;
      current_last   = end_last;
      current_chunks = end_chunks;
    end
  end

  logic ended_push;
  logic ended_pop;

  assign ended_push = packet_end && !(current_command && current_bypass);
  assign ended_pop  = current_command && !current_bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended_read  <= 3'd0;
      ended_write <= 3'd0;
      ended_count <= 4'd0;
    end else begin
      if (ended_push)
        ended_write <= ended_write + 3'd1;
      if (ended_pop)
        ended_read <= ended_read + 3'd1;
      ended_count <= ended_count + {3'd0, ended_push} - {3'd0, ended_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (ended_push) begin
      ended_first[ended_write]  <= end_first;
      ended_last[ended_write]   <= end_last;
      ended_chunks[ended_write] <= end_chunks;
    end
  end

  // ================================================================ commands
  logic       drop_valid;
  logic       wait_valid;
  logic       waiting_release;
  logic       current_release;
  logic [7:0] descriptor_index;

  assign drop_valid      = cmd_valid && (cmd_op == CMD_FREE_CURRENT);
  assign current_release = cmd_valid && (cmd_op == CMD_RELEASE_CURRENT);
  assign wait_valid      = cmd_valid && (cmd_op == CMD_WAIT_CURRENT);
  assign waiting_release = cmd_valid && (cmd_op == CMD_RELEASE_WAITING);

  assign descriptor_index = cmd_meta.psn[7:0] ^ {cmd_meta.conn, cmd_meta.conn[6]};

  // ================================================================ chunks and queue
  logic       segment_valid;
  logic [7:0] segment_first;
  logic [7:0] segment_last;
  logic [8:0] segment_chunks;
  logic       segment_taken;
  logic       link_valid;
  logic       link_append;
  logic [7:0] link_first;
  logic [7:0] link_last;
  logic [5:0] link_chunks;
  logic       link_reth;
  logic       head_valid;
  logic [7:0] head_first;
  logic [7:0] head_last;
  logic       head_reth;
  logic       head_pending;
  logic       fetch_take;
  logic [7:0] lookup_next;
  logic [7:0] advance_next;
  logic       record_busy;
  logic       record_read;
  logic [56:0] record;

  reorder_links u_links (
    .clk                (clk),
    .rst_n              (rst_n),
    .admit              (admit),
    .admit_ok           (admit_ok),
    .stage_valid        (stage_valid),
    .stage_sop          (stage_sop),
    .stage_eop          (stage_eop),
    .allocate           (allocate),
    .free_head          (free_head),
    .link_valid         (link_valid),
    .link_append        (link_append),
    .link_first         (link_first),
    .link_last          (link_last),
    .link_chunks        (link_chunks),
    .link_reth          (link_reth),
    .segment_valid      (segment_valid),
    .segment_first      (segment_first),
    .segment_last       (segment_last),
    .segment_chunks     (segment_chunks),
    .segment_taken      (segment_taken),
    .head_valid         (head_valid),
    .head_first         (head_first),
    .head_last          (head_last),
    .head_reth          (head_reth),
    .head_pending       (head_pending),
    .fetch_take         (fetch_take),
    .lookup_next        (lookup_next),
    .advance_next       (advance_next)
  );

  reorder_descriptors u_descriptors (
    .clk             (clk),
    .rst_n           (rst_n),
    .current_drop    (drop_valid),
    .current_release (current_release),
    .wait_valid      (wait_valid),
    .wait_index      (descriptor_index),
    .current_first   (current_first),
    .current_last    (current_last),
    .current_chunks  (current_chunks),
    .current_meta    (cmd_meta),
    .waiting_release (waiting_release),
    .waiting_index   (descriptor_index),
    .link_valid      (link_valid),
    .link_append     (link_append),
    .link_first      (link_first),
    .link_last       (link_last),
    .link_chunks     (link_chunks),
    .link_reth       (link_reth),
    .record_busy     (record_busy),
    .record_read     (record_read),
    .record_chunk    (head_first),
    .record          (record),
    .wait_chunks     (wait_chunks)
  );

  // ================================================================ bank access
  logic [3:0][7:0]   bank_write_chunk;
  logic              read_valid;
  logic [1:0]        read_bank;
  logic [7:0]        read_chunk;
  logic              read_grant;
  logic [3:0]        op_read;
  logic [3:0]        op_write;
  logic [3:0]        from_skid;
  logic [3:0]        load_entry;
  logic [3:0]        drain_entry;
  logic [3:0][7:0]   address;
  logic              skids_empty;
  logic              skids_below_full;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write_chunk[bank] = write_chunk;
    end
  end

  reorder_arbiter u_arbiter (
    .clk                (clk),
    .rst_n              (rst_n),
    .write_valid        (bank_write_valid),
    .write_chunk        (bank_write_chunk),
    .read_valid         (read_valid),
    .read_bank          (read_bank),
    .read_chunk         (read_chunk),
    .read_grant         (read_grant),
    .op_read            (op_read),
    .op_write           (op_write),
    .from_skid          (from_skid),
    .load_entry         (load_entry),
    .drain_entry        (drain_entry),
    .address            (address),
    .skids_empty        (skids_empty),
    .skids_below_full   (skids_below_full)
  );

  // ================================================================ banks
  logic [255:0] bank0_data;
  logic [255:0] bank1_data;
  logic [255:0] bank2_data;
  logic [255:0] bank3_data;

  reorder_bank u_bank0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .op_read     (op_read[0]),
    .op_write    (op_write[0]),
    .from_skid   (from_skid[0]),
    .address     (address[0]),
    .write_valid (bank_write_valid[0]),
    .load_entry  (load_entry[0]),
    .drain_entry (drain_entry[0]),
    .new_data    (write_data),
    .read_data   (bank0_data)
  );

  reorder_bank u_bank1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .op_read     (op_read[1]),
    .op_write    (op_write[1]),
    .from_skid   (from_skid[1]),
    .address     (address[1]),
    .write_valid (bank_write_valid[1]),
    .load_entry  (load_entry[1]),
    .drain_entry (drain_entry[1]),
    .new_data    (write_data),
    .read_data   (bank1_data)
  );

  reorder_bank u_bank2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .op_read     (op_read[2]),
    .op_write    (op_write[2]),
    .from_skid   (from_skid[2]),
    .address     (address[2]),
    .write_valid (bank_write_valid[2]),
    .load_entry  (load_entry[2]),
    .drain_entry (drain_entry[2]),
    .new_data    (write_data),
    .read_data   (bank2_data)
  );

  reorder_bank u_bank3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .op_read     (op_read[3]),
    .op_write    (op_write[3]),
    .from_skid   (from_skid[3]),
    .address     (address[3]),
    .write_valid (bank_write_valid[3]),
    .load_entry  (load_entry[3]),
    .drain_entry (drain_entry[3]),
    .new_data    (write_data),
    .read_data   (bank3_data)
  );

  // ================================================================ reader
  reorder_reader u_reader (
    .clk                (clk),
    .rst_n              (rst_n),
    .head_valid         (head_valid),
    .head_first         (head_first),
    .head_last          (head_last),
    .head_reth          (head_reth),
    .head_pending       (head_pending),
    .fetch_take         (fetch_take),
    .lookup_next        (lookup_next),
    .advance_next       (advance_next),
    .segment_valid      (segment_valid),
    .segment_first      (segment_first),
    .segment_last       (segment_last),
    .segment_chunks     (segment_chunks),
    .segment_taken      (segment_taken),
    .read_valid         (read_valid),
    .read_bank          (read_bank),
    .read_chunk         (read_chunk),
    .read_grant         (read_grant),
    .skids_empty        (skids_empty),
    .skids_below_full   (skids_below_full),
    .bank0_data         (bank0_data),
    .bank1_data         (bank1_data),
    .bank2_data         (bank2_data),
    .bank3_data         (bank3_data),
    .record_busy        (record_busy),
    .record_read        (record_read),
    .record             (record),
    .fetch_allow_meta   (fetch_allow_meta),
    .fetch_allow_beat   (fetch_allow_beat),
    .fetch_issue        (fetch_issue),
    .fetch_issue_meta   (fetch_issue_meta),
    .fetch_valid        (fetch_valid),
    .fetch_meta         (fetch_meta),
    .fetch_data         (fetch_data),
    .fetch_packet       (fetch_packet)
  );

endmodule
