// ===========================================================================
// lane_fifo.sv -- dual-clock lane FIFO with Gray pointers
// ===========================================================================

module lane_fifo #(
  parameter int WIDTH = 136,
  parameter int DEPTH = 8
) (
  input  logic             write_clk,
  input  logic             write_clear,
  input  logic             write_open,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_lost,
  input  logic             scan_en,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_hold,
  input  logic             overflow_mask,
  output logic             head_valid,
  output logic             head_more,
  output logic [WIDTH-1:0] head_word,
  input  logic             head_pop,
  output logic             overflow
);

  // =========================================================================
  // Pointer code
  // =========================================================================

  function automatic int ceil_log2(input int value);
    int result;
    result = 0;
    for (int i = 0; i < 31; i++) begin
      if ((1 << i) < value)
        result = i + 1;
    end
    return result;
  endfunction

  localparam int ADDR_W = ceil_log2(DEPTH);
  localparam int PTR_W  = ceil_log2(2 * DEPTH);

  // A pointer runs over 2*DEPTH positions, from FIRST to LAST. They are the
  // middle of the reflected Gray sequence, whose two ends differ in the top
  // bit only, so the code stays cyclic for any depth. XOR with the code of
  // FIRST makes position FIRST encode as zero, the synchronizers' reset value.
  localparam logic [PTR_W-1:0] FIRST     = PTR_W'((1 << (PTR_W - 1)) - DEPTH);
  localparam logic [PTR_W-1:0] LAST      = PTR_W'((1 << (PTR_W - 1)) + DEPTH - 1);
  localparam logic [PTR_W-1:0] CODE_BASE = FIRST ^ (FIRST >> 1);
  localparam logic [ADDR_W-1:0] LAST_ADDR = ADDR_W'(DEPTH - 1);

  function automatic logic [PTR_W-1:0] to_code(input logic [PTR_W-1:0] position);
    return position ^ (position >> 1) ^ CODE_BASE;
  endfunction

  function automatic logic [PTR_W-1:0] to_position(input logic [PTR_W-1:0] code);
    logic [PTR_W-1:0] gray;
    logic [PTR_W-1:0] position;
    gray = code ^ CODE_BASE;
    position[PTR_W-1] = gray[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--)
      position[i] = position[i+1] ^ gray[i];
    return position;
  endfunction

  function automatic logic [PTR_W-1:0] next_position(input logic [PTR_W-1:0] position);
    return (position == LAST) ? FIRST : position + PTR_W'(1);
  endfunction

  function automatic logic [ADDR_W-1:0] next_addr(input logic [ADDR_W-1:0] addr);
    return (addr == LAST_ADDR) ? '0 : addr + ADDR_W'(1);
  endfunction

  // =========================================================================
  // Write side (write_clk)
  // =========================================================================

  logic [ADDR_W-1:0] write_addr;
  logic [PTR_W-1:0]  write_position;
  logic [PTR_W-1:0]  write_code;
  logic              full;
  logic              overflow_toggle;
  logic [PTR_W-1:0]  read_code_sync;

  logic              write_now;
  logic [PTR_W-1:0]  write_position_next;
  logic [PTR_W-1:0]  read_position_seen;
  logic [PTR_W:0]    write_distance;
  logic              full_next;

  assign write_now  = write_valid && write_open && !full;
  assign write_lost = write_valid && write_open && full;

  assign write_position_next = write_now ? next_position(write_position) : write_position;
  assign read_position_seen  = to_position(read_code_sync);
  assign write_distance      = {1'b0, write_position_next} - {1'b0, read_position_seen};
  assign full_next           = (write_distance == (PTR_W+1)'(DEPTH))
                            || (write_distance == (PTR_W+1)'(-DEPTH));

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_addr      <= '0;
      write_position  <= FIRST;
      write_code      <= '0;
      full            <= 1'b0;
      overflow_toggle <= 1'b0;
    end else begin
      if (write_now) begin
        write_addr     <= next_addr(write_addr);
        write_position <= write_position_next;
        write_code     <= to_code(write_position_next);
      end
      full            <= full_next;
      overflow_toggle <= overflow_toggle ^ write_lost;
    end
  end

  // =========================================================================
  // Storage
  // =========================================================================

  // Each entry is written on its own gated clock, so its flops need no
  // enable mux. The read side reads an entry only after its pointer has
  // passed the synchronizers, when the word is stable.
  logic [DEPTH-1:0][WIDTH-1:0] entry_words;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk       (write_clk),
      .enable    (write_now && (write_addr == ADDR_W'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      word <= write_data;

    assign entry_words[i] = word;
  end

  // =========================================================================
  // Read side (read_clk)
  // =========================================================================

  logic [ADDR_W-1:0] read_addr;
  logic [PTR_W-1:0]  read_position;
  logic [PTR_W-1:0]  read_code;
  logic              empty;
  logic [PTR_W-1:0]  write_code_sync;

  logic              load;
  logic [PTR_W-1:0]  read_position_step;
  logic [PTR_W-1:0]  read_code_step;
  logic              empty_after_step;
  logic              empty_after_stay;

  // Both outcomes are prepared before the pop arrives, which comes late
  // from the beat assembler.
  assign read_position_step = next_position(read_position);
  assign read_code_step     = to_code(read_position_step);
  assign empty_after_step   = (read_code_step == write_code_sync);
  assign empty_after_stay   = (read_code == write_code_sync);
  assign load               = !empty && (!head_valid || head_pop);

  always_ff @(posedge read_clk) begin
    if (!read_rst_n || read_hold) begin
      read_addr     <= '0;
      read_position <= FIRST;
      read_code     <= '0;
      empty         <= 1'b1;
      head_valid    <= 1'b0;
    end else begin
      if (load) begin
        read_addr     <= next_addr(read_addr);
        read_position <= read_position_step;
        read_code     <= read_code_step;
      end
      empty      <= load ? empty_after_step : empty_after_stay;
      head_valid <= load || (head_valid && !head_pop);
    end
  end

  always_ff @(posedge read_clk) begin
    if (load)
      head_word <= entry_words[read_addr];
  end

  assign head_more = !empty;

  // =========================================================================
  // Pointer synchronizers
  // =========================================================================

  for (genvar b = 0; b < PTR_W; b++) begin : g_write_code_sync
    sync_bit u_sync (
      .clk      (read_clk),
      .rst_n    (read_rst_n),
      .async_in (write_code[b]),
      .sync_out (write_code_sync[b])
    );
  end

  // cleared with the write side, while the read side is held at zero
  for (genvar b = 0; b < PTR_W; b++) begin : g_read_code_sync
    sync_bit u_sync (
      .clk      (write_clk),
      .rst_n    (!write_clear),
      .async_in (read_code[b]),
      .sync_out (read_code_sync[b])
    );
  end

  // =========================================================================
  // Overflow pulse
  // =========================================================================

  logic overflow_toggle_sync;
  logic overflow_toggle_seen;

  sync_bit u_overflow_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .async_in (overflow_toggle),
    .sync_out (overflow_toggle_sync)
  );

  // The write side clears its toggle during a flush, which would look like
  // one more lost word, so changes are not counted while overflow_mask is set.
  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      overflow_toggle_seen <= 1'b0;
      overflow             <= 1'b0;
    end else begin
      overflow_toggle_seen <= overflow_toggle_sync;
      overflow             <= (overflow_toggle_sync != overflow_toggle_seen) && !overflow_mask;
    end
  end

endmodule
