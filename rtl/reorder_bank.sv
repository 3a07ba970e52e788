// ===========================================================================
// reorder_bank.sv -- one reorder bank with its skid buffer
// ===========================================================================

module reorder_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         op_read,
  input  logic         op_write,
  input  logic         from_skid,
  input  logic [7:0]   address,
  input  logic         write_valid,
  input  logic         load_entry,
  input  logic         drain_entry,
  input  logic [255:0] new_data,

  output logic [255:0] read_data
);

  // ---------------------------------------------------------------- skid data
  // The arbiter keeps the occupancy, the row of each entry and which entry
  // is older, so the two data registers need no valid bits. Every write to
  // the bank loads the entry that the arbiter names, whether or not it is
  // queued there.
  logic [255:0] skid_head;
  logic [255:0] skid_tail;
  logic         head_clk;
  logic         tail_clk;

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (write_valid && !load_entry),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (write_valid && load_entry),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge head_clk)
    skid_head <= new_data;

  always_ff @(posedge tail_clk)
    skid_tail <= new_data;

  // ---------------------------------------------------------------- macro inputs
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_address;
  logic [255:0] macro_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
    end else begin
      macro_ce <= op_read || op_write;
      macro_we <= op_write;
    end
  end

  always_ff @(posedge clk) begin
    macro_address <= address;
    if (!from_skid)
      macro_wdata <= new_data;
    else if (drain_entry)
      macro_wdata <= skid_tail;
    else
      macro_wdata <= skid_head;
  end

  // ---------------------------------------------------------------- macros
  logic [127:0] lo_rdata;
  logic [127:0] hi_rdata;

  sram_256x128 u_lo (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_address),
    .wdata (macro_wdata[127:0]),
    .rdata (lo_rdata)
  );

  sram_256x128 u_hi (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_address),
    .wdata (macro_wdata[255:128]),
    .rdata (hi_rdata)
  );

  // ---------------------------------------------------------------- macro outputs
  always_ff @(posedge clk)
    read_data <= {hi_rdata, lo_rdata};

endmodule
