// ===========================================================================
// reorder_arbiter_tb.sv -- bank arbitration, skids and read data
// ===========================================================================

module reorder_arbiter_tb;

  // ================================================================ clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #1 clk = ~clk;

  int unsigned seed;
  int unsigned cycle;
  int          errors;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors > 10)
      $fatal(1, "too many errors");
  endfunction

  initial begin
    #100000;
    fail("watchdog");
    $finish;
  end

  // ================================================================ device
  logic [3:0]        write_valid;
  logic [3:0][7:0]   write_chunk;
  logic [255:0]      write_data;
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
  logic [3:0][255:0] read_data;

  reorder_arbiter u_arbiter (.*);

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    reorder_bank u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .op_read     (op_read[bank]),
      .op_write    (op_write[bank]),
      .from_skid   (from_skid[bank]),
      .address     (address[bank]),
      .write_valid (write_valid[bank]),
      .load_entry  (load_entry[bank]),
      .drain_entry (drain_entry[bank]),
      .new_data    (write_data),
      .read_data   (read_data[bank])
    );
  end

  // ================================================================ stimulus
  // Nine rows per bank make reads meet queued writes often. They are a
  // random base row and the eight rows one bit away from it, so every row
  // bit is compared. Rows and data change in every cycle, also without a
  // request, so nothing may be taken from an idle request.
  localparam int ROWS = 9;

  typedef enum { IDLE, FILL, TRAFFIC, SWEEP } mode_t;

  logic [7:0] rows [ROWS];
  mode_t      mode;
  int         hammer;
  int         read_rate;
  int         write_rate;
  int         fill_index;
  int         sweep_index;

  always @(negedge clk) begin
    write_valid = '0;
    read_valid  = 1'b0;
    read_bank   = 2'($urandom_range(0, 3));
    read_chunk  = rows[$urandom_range(0, ROWS - 1)];
    for (int bank = 0; bank < 4; bank++)
      write_chunk[bank] = rows[$urandom_range(0, ROWS - 1)];
    for (int i = 0; i < 8; i++)
      write_data[32 * i +: 32] = $urandom;

    if (rst_n && mode == FILL && fill_index < 4 * ROWS) begin
      write_valid[fill_index / ROWS] = 1'b1;
      write_chunk[fill_index / ROWS] = rows[fill_index % ROWS];
      fill_index++;
    end

    if (rst_n && mode == TRAFFIC) begin
      if ($urandom_range(1, 100) <= write_rate)
        write_valid[$urandom_range(0, 3)] = 1'b1;
      if ($urandom_range(1, 100) <= read_rate) begin
        read_valid = 1'b1;
        if (hammer >= 0)
          read_bank = 2'(hammer);
      end
    end

    if (rst_n && mode == SWEEP && sweep_index < 4 * ROWS) begin
      read_valid = 1'b1;
      read_bank  = 2'(sweep_index / ROWS);
      read_chunk = rows[sweep_index % ROWS];
    end
  end

  // ================================================================ reference model
  // Each skid is a queue of rows, oldest first, worked by the arbitration
  // rules in their order of precedence. Data is checked against the last
  // write issued to the row.
  int           skid [4][$];
  logic [255:0] contents [4][256];
  bit           known [4][256];

  int grants;
  int checked;
  int held_queued;
  int held_written;
  int refused;
  int full_cycles;

  typedef struct { int bank; int row; logic [255:0] data; bit check; } pending_t;
  pending_t returns [$];

  always @(posedge clk) begin
    bit       expect_grant;
    bit       any_entry;
    bit       any_full;
    pending_t entry;

    if (rst_n) begin

      // skid state at the ports
      any_entry = 1'b0;
      any_full  = 1'b0;
      for (int bank = 0; bank < 4; bank++) begin
        if (skid[bank].size() != 0)
          any_entry = 1'b1;
        if (skid[bank].size() == 2)
          any_full = 1'b1;
      end
      if (skids_empty !== !any_entry)
        fail($sformatf("skids_empty %b with %0d, %0d, %0d and %0d entries queued", skids_empty,
                       skid[0].size(), skid[1].size(), skid[2].size(), skid[3].size()));
      if (skids_below_full !== !any_full)
        fail($sformatf("skids_below_full %b with %0d, %0d, %0d and %0d entries queued", skids_below_full,
                       skid[0].size(), skid[1].size(), skid[2].size(), skid[3].size()));

      // arbitration
      expect_grant = 1'b0;
      for (int bank = 0; bank < 4; bank++) begin
        bit read;
        bit write;
        bit full;
        bit row_queued;
        bit row_written;
        bit drain;
        bit grant;

        read        = read_valid && read_bank == bank;
        write       = write_valid[bank];
        full        = skid[bank].size() == 2;
        row_queued  = 1'b0;
        foreach (skid[bank][i])
          if (skid[bank][i] == int'(read_chunk))
            row_queued = 1'b1;
        row_written = write && write_chunk[bank] == read_chunk;

        grant = 1'b0;
        if (read && (row_queued || row_written)) begin
          drain = skid[bank].size() != 0;
          if (row_queued)
            held_queued++;
          else
            held_written++;
        end else if (read && full && write) begin
          drain = 1'b1;
          refused++;
        end else if (read) begin
          drain = 1'b0;
          grant = 1'b1;
        end else begin
          drain = skid[bank].size() != 0;
        end

        if (full)
          full_cycles++;
        if (drain)
          void'(skid[bank].pop_front());
        if (write && (drain || grant))
          skid[bank].push_back(int'(write_chunk[bank]));
        if (skid[bank].size() > 2)
          fail($sformatf("bank %0d skid over two entries", bank));
        if (grant)
          expect_grant = 1'b1;
      end

      if (read_grant !== expect_grant) begin
        if (expect_grant)
          fail($sformatf("read of bank %0d row %0d refused without a hold", read_bank, read_chunk));
        else if (read_valid)
          fail($sformatf("read of bank %0d row %0d granted against a queued write or a full skid",
                         read_bank, read_chunk));
        else
          fail("read_grant without a read");
      end

      // read data, three edges after the grant
      entry.check = 1'b0;
      if (read_valid && read_grant) begin
        grants++;
        entry.bank  = read_bank;
        entry.row   = read_chunk;
        entry.data  = contents[read_bank][read_chunk];
        entry.check = known[read_bank][read_chunk];
      end
      returns.push_back(entry);
      if (returns.size() > 3) begin
        entry = returns.pop_front();
        if (entry.check) begin
          checked++;
          if (read_data[entry.bank] !== entry.data)
            fail($sformatf("bank %0d row %0d read old or wrong data", entry.bank, entry.row));
        end
      end

      for (int bank = 0; bank < 4; bank++)
        if (write_valid[bank]) begin
          contents[bank][write_chunk[bank]] = write_data;
          known[bank][write_chunk[bank]]    = 1'b1;
        end

      if (mode == SWEEP && read_valid && read_grant)
        sweep_index++;
    end
  end

  // ================================================================ test sequence
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    mode        = IDLE;
    hammer      = -1;
    read_rate   = 0;
    write_rate  = 0;
    fill_index  = 0;
    sweep_index = 0;
    rows[0]     = 8'($urandom_range(0, 255));
    for (int bit_index = 0; bit_index < 8; bit_index++)
      rows[bit_index + 1] = rows[0] ^ 8'(1 << bit_index);
    repeat (10) @(negedge clk);
    rst_n = 1'b1;

    // every row written once, then random writes alone
    mode = FILL;
    repeat (4 * ROWS + 4) @(negedge clk);
    mode       = TRAFFIC;
    write_rate = 100;
    repeat (200) @(negedge clk);

    // hammered and wandering reads against random write rates
    for (int phase = 0; phase < 12; phase++) begin
      hammer     = (phase % 3 == 2) ? -1 : $urandom_range(0, 3);
      read_rate  = (phase % 2 == 0) ? 100 : 70;
      write_rate = $urandom_range(40, 100);
      repeat (2000) @(negedge clk);
    end

    // drain
    mode = IDLE;
    repeat (4) @(negedge clk);
    if (!skids_empty)
      fail("skids not empty after the writes stopped");

    // every row holds its last write
    mode = SWEEP;
    repeat (4 * ROWS + 4) @(negedge clk);
    if (sweep_index != 4 * ROWS)
      fail($sformatf("sweep stopped after %0d of %0d reads", sweep_index, 4 * ROWS));
    mode = IDLE;
    repeat (6) @(negedge clk);

    $display("grants %0d, data checked %0d, held by a queued write %0d, held by a write of the cycle %0d",
             grants, checked, held_queued, held_written);
    $display("full-skid cycles %0d, reads refused by a full skid %0d", full_cycles, refused);
    if (checked != grants)
      fail($sformatf("%0d of %0d granted reads checked", checked, grants));
    if (refused < 100)
      fail("full skids too rare to test the write-wins rule");
    if (held_queued < 100)
      fail("reads of queued rows too rare to test the hold");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
