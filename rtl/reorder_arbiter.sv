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
  output logic [3:0]      push,
  output logic [3:0]      push_slot,
  output logic [3:0]      pop,
  output logic [3:0]      skid_full,
  output logic [3:0][7:0] address,

  output logic            skids_empty,
  output logic            skids_below_full
);

  logic [3:0][1:0] skid_count;
  logic [3:0][7:0] skid_head_chunk;
  logic [3:0][7:0] skid_tail_chunk;
  logic [3:0]      grant;

  // ---------------------------------------------------------------- per bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic requested;
    logic skid_is_full;
    logic hold;
    logic [1:0] count_after_pop;

    assign requested = read_valid && (read_bank == bank);
    assign skid_is_full = (skid_count[bank] == 2'd2);

    // A read of a row with a write still queued for it waits, because the
    // macro would return the old word.
    assign hold = (skid_count[bank] != 2'd0 && skid_head_chunk[bank] == read_chunk)
               || (skid_is_full && skid_tail_chunk[bank] == read_chunk)
               || (write_valid[bank] && write_chunk[bank] == read_chunk);

    // A full skid gives the bank to the write, so the skid never overflows.
    assign grant[bank] = requested && !hold && !(skid_is_full && write_valid[bank]);

    logic       bank_read;
    logic       bank_write;
    logic       bank_pop;
    logic [7:0] bank_address;

    always_comb begin
      bank_read    = 1'b0;
      bank_write   = 1'b0;
      bank_pop     = 1'b0;
      bank_address = write_chunk[bank];
      if (grant[bank]) begin
        bank_read    = 1'b1;
        bank_address = read_chunk;
      end else if (skid_count[bank] != 2'd0) begin
        bank_write   = 1'b1;
        bank_pop     = 1'b1;
        bank_address = skid_head_chunk[bank];
      end else if (write_valid[bank]) begin
        bank_write = 1'b1;
      end
    end

    assign op_read[bank]   = bank_read;
    assign op_write[bank]  = bank_write;
    // The data selects of a bank see only the registered count, so that the
    // late grant reaches no more than the bank's enables. A bank with a
    // queued write writes from its skid whenever it writes, and a full skid
    // is never pushed without a pop.
    assign from_skid[bank] = (skid_count[bank] != 2'd0);
    assign skid_full[bank] = skid_is_full;
    assign pop[bank]       = bank_pop;
    assign address[bank]   = bank_address;
    assign push[bank]      = write_valid[bank] && (grant[bank] || skid_count[bank] != 2'd0);

    assign count_after_pop = skid_count[bank] - {1'b0, pop[bank]};
    assign push_slot[bank] = count_after_pop[0];

    // ---------------------------------------------------------------- skid rows
    logic [1:0] count;
    logic [7:0] head_chunk;
    logic [7:0] tail_chunk;

    always_ff @(posedge clk) begin
      if (!rst_n)
        count <= 2'd0;
      else
        count <= count_after_pop + {1'b0, push[bank]};
    end

    always_ff @(posedge clk) begin
      if (push[bank] && !push_slot[bank])
        head_chunk <= write_chunk[bank];
      else if (pop[bank])
        head_chunk <= tail_chunk;
      if (push[bank] && push_slot[bank])
        tail_chunk <= write_chunk[bank];
    end

    assign skid_count[bank]      = count;
    assign skid_head_chunk[bank] = head_chunk;
    assign skid_tail_chunk[bank] = tail_chunk;
  end

  assign read_grant = |grant;

  // ---------------------------------------------------------------- run start state
  assign skids_empty      = (skid_count == 8'd0);
  assign skids_below_full = !(skid_count[0][1] || skid_count[1][1] || skid_count[2][1] || skid_count[3][1]);

endmodule
