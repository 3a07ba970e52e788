// ===========================================================================
// reorder_writer.sv -- staging stream into chunks and bank writes
// ===========================================================================

module reorder_writer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         stage_valid,
  input  logic [255:0] stage_data,
  input  logic         stage_sop,
  input  logic         stage_eop,

  // chunk allocation
  input  logic [7:0]   free_head,
  output logic         allocate,

  // bank write
  output logic [3:0]   write_valid,
  output logic [7:0]   write_chunk,
  output logic [255:0] write_data,

  // packet end
  output logic         packet_end,
  output logic [7:0]   end_first,
  output logic [7:0]   end_last,
  output logic [5:0]   end_chunks
);

  // ---------------------------------------------------------------- input register
  logic beat_valid;
  logic beat_sop;
  logic beat_eop;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= stage_valid;
  end

  always_ff @(posedge clk) begin
    beat_sop   <= stage_sop;
    beat_eop   <= stage_eop;
    write_data <= stage_data;
  end

  // ---------------------------------------------------------------- packet state
  logic       overlong;
  logic [7:0] beat_index;
  logic [7:0] chunk;
  logic [7:0] first;
  logic [5:0] chunks;

  logic [7:0] index_now;
  logic       overlong_now;
  logic       new_chunk;
  logic [7:0] chunk_now;
  logic [7:0] first_now;
  logic [5:0] chunks_now;

  // Beats beyond the 33 reserved chunks are not stored. Such a frame fails
  // its length check and is freed, and storing it would overrun the
  // reservation.
  assign index_now    = beat_sop ? 8'd0 : beat_index + 8'd1;
  assign overlong_now = !beat_sop && (overlong || beat_index == 8'd131);
  assign new_chunk    = !overlong_now && (index_now[1:0] == 2'd0);
  assign chunk_now    = new_chunk ? free_head : chunk;
  assign first_now    = beat_sop ? free_head : first;
  assign chunks_now   = beat_sop ? 6'd1 : chunks + {5'd0, new_chunk};

  assign allocate = beat_valid && new_chunk;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      overlong   <= overlong_now;
      beat_index <= index_now;
      chunk      <= chunk_now;
      first      <= first_now;
      chunks     <= chunks_now;
    end
  end

  // ---------------------------------------------------------------- bank write
  // Beat 0 holds only the Ethernet and IP header, which nothing reads back,
  // so it is not written. The write of each bank is decided from the
  // staging beat and registered with it, because it enables the skid clock
  // gates of banks up to 300 um away.
  logic [7:0] index_after;
  logic       overlong_after;
  logic [7:0] index_next;
  logic       overlong_next;

  assign index_after    = beat_valid ? index_now : beat_index;
  assign overlong_after = beat_valid ? overlong_now : overlong;
  assign index_next     = stage_sop ? 8'd0 : index_after + 8'd1;
  assign overlong_next  = !stage_sop && (overlong_after || index_after == 8'd131);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 4'd0;
    end else begin
      for (int bank = 0; bank < 4; bank++)
        write_valid[bank] <= stage_valid && !overlong_next && (index_next != 8'd0)
                          && (index_next[1:0] == 2'(bank));
    end
  end

  assign write_chunk = chunk_now;

  // ---------------------------------------------------------------- packet end
  assign packet_end = beat_valid && beat_eop;
  assign end_first  = first_now;
  assign end_last   = chunk_now;
  assign end_chunks = chunks_now;

endmodule
