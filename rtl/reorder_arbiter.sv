// ===========================================================================
// reorder_arbiter.sv -- bank access arbitration and skid bookkeeping
// ===========================================================================

module reorder_arbiter (
  input  logic            clk,
  input  logic            rst_n,

  // writes, at most one per bank and cycle
  input  logic [3:0]      write_valid,
  input  logic [3:0][7:0] write_chunk,

  // one read per cycle
  input  logic            read_valid,
  input  logic [1:0]      read_bank,
  input  logic [7:0]      read_chunk,
  output logic            read_grant,

  // bank operations
  output logic [3:0]      op_read,
  output logic [3:0]      op_write,
  output logic [3:0]      from_skid,
  output logic [3:0]      load_entry,
  output logic [3:0]      drain_entry,
  output logic [3:0][7:0] address,

  output logic            skids_empty,
  output logic            skids_below_full
);

  logic [3:0][1:0] skid_count;
  logic [3:0]      grant;

  // ---------------------------------------------------------------- per bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [1:0]      count;
    logic            oldest;
    logic [1:0][7:0] entry_chunk;
    logic [1:0]      queued;
    logic            requested;
    logic            skid_is_full;
    logic            hold;

    // Entry states
    assign skid_is_full = (count == 2'd2);
    assign queued[0]    = skid_is_full || (count == 2'd1 && !oldest);
    assign queued[1]    = skid_is_full || (count == 2'd1 && oldest);

    // A read of a row with a write still queued for it waits, because the
    // macro would return the old word.
    assign requested = read_valid && (read_bank == bank);
    assign hold      = (queued[0] && entry_chunk[0] == read_chunk)
                    || (queued[1] && entry_chunk[1] == read_chunk)
                    || (write_valid[bank] && write_chunk[bank] == read_chunk);

    // A full skid gives the bank to the write, so the skid never overflows.
    assign grant[bank] = requested && !hold && !(skid_is_full && write_valid[bank]);

    logic       bank_read;
    logic       bank_write;
    logic       pop;
    logic       push;
    logic [7:0] bank_address;

    always_comb begin
      bank_read    = 1'b0;
      bank_write   = 1'b0;
      pop          = 1'b0;
      bank_address = write_chunk[bank];
      if (grant[bank]) begin
        bank_read    = 1'b1;
        bank_address = read_chunk;
      end else if (count != 2'd0) begin
        bank_write   = 1'b1;
        pop          = 1'b1;
        bank_address = entry_chunk[oldest];
      end else if (write_valid[bank]) begin
        bank_write = 1'b1;
      end
    end

    assign push = write_valid[bank] && (grant[bank] || count != 2'd0);

    assign op_read[bank]  = bank_read;
    assign op_write[bank] = bank_write;
    assign address[bank]  = bank_address;

    // Every write is copied into the entry that it would take if queued,
    // which is free or drained in the same cycle, so the entry's clock gate
    // is enabled from registers and the late grant only moves the count.
    // A bank with a queued write writes from its skid whenever it writes.
    assign load_entry[bank]  = oldest ^ count[0];
    assign drain_entry[bank] = oldest;
    assign from_skid[bank]   = (count != 2'd0);

    // ---------------------------------------------------------------- skid state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count  <= 2'd0;
        oldest <= 1'b0;
      end else begin
        count  <= count - {1'b0, pop} + {1'b0, push};
        oldest <= oldest ^ pop;
      end
    end

    always_ff @(posedge clk) begin
      if (write_valid[bank])
        entry_chunk[load_entry[bank]] <= write_chunk[bank];
    end

    assign skid_count[bank] = count;
  end

  assign read_grant = |grant;

  // ---------------------------------------------------------------- run start state
  assign skids_empty      = (skid_count == 8'd0);
  assign skids_below_full = !(skid_count[0][1] || skid_count[1][1] || skid_count[2][1] || skid_count[3][1]);

endmodule
