// ===========================================================================
// zlarin_tb.sv -- self-checking top-level testbench of Zlarin-RMT
// ===========================================================================

`timescale 1ns/1ps

module zlarin_tb;

  import roce_pkg::*;
  import zlarin_ref_pkg::*;
  import zlarin_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real   core_period_ns;
  real   rx_period_ns;
  real   ring_period_ns;
  real   rx0_phase_ns;
  real   rx1_phase_ns;
  real   rx1_stretch_ns;
  real   ring_phase_ns;
  string test_name;
  int    seed;
  real   watchdog_us;

  logic  core_clk;
  logic  rx_fclk0;
  logic  rx_fclk1;
  logic  ring_clk;
  logic  core_rst_n;
  logic  rx0_rst_n;
  logic  rx1_rst_n;
  logic  ring_rst_n;

  initial begin
    core_clk   = 1'b0;
    rx_fclk0   = 1'b0;
    rx_fclk1   = 1'b0;
    ring_clk   = 1'b0;
    core_rst_n = 1'b0;
    rx0_rst_n  = 1'b0;
    rx1_rst_n  = 1'b0;
    ring_rst_n = 1'b0;

    core_period_ns = 0.9412;
    rx_period_ns   = 1.28;
    rx1_stretch_ns = 0.0;
    ring_period_ns = 5.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($urandom(seed * 7919 + test_name.len() * 104729 + int'(test_name[0]) * 31));

    // Lane phases differ from each other, from core_clk and from run to run.
    // The runs that restart the assembler most keep the lanes within 0.12 ns,
    // so that the MAC can launch every pair within the 0.3 ns that lets the
    // first packet after a restart be paired correctly.
    rx0_phase_ns  = 0.05 + real'($urandom_range(1200)) / 1000.0;
    rx1_phase_ns  = 0.05 + real'($urandom_range(1200)) / 1000.0;
    if (test_name == "lanes" || test_name == "resets")
      rx1_phase_ns = rx0_phase_ns + real'($urandom_range(240)) / 1000.0 - 0.12;
    if (rx1_phase_ns < 0.05)
      rx1_phase_ns += rx_period_ns;
    ring_phase_ns = 0.10 + real'($urandom_range(4000)) / 1000.0;

    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(rx0_phase_ns);
        forever #(rx_period_ns / 2.0) rx_fclk0 = ~rx_fclk0;
      end
      // a stretched half cycle moves lane 1's phase while the lanes idle
      begin
        real stretch;
        #(rx1_phase_ns);
        forever begin
          stretch        = rx1_stretch_ns;
          rx1_stretch_ns = 0.0;
          #(rx_period_ns / 2.0 + stretch);
          rx_fclk1 = ~rx_fclk1;
        end
      end
      begin
        #(ring_phase_ns);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  // ==========================================================================
  // Design and environment
  // ==========================================================================

  logic [127:0] rx0_data;
  logic [7:0]   rx0_ctrl;
  logic         rx0_valid;
  logic [127:0] rx1_data;
  logic [7:0]   rx1_ctrl;
  logic         rx1_valid;
  logic         tx_fclk;
  logic [63:0]  tx_data;
  logic [7:0]   tx_ctrl;
  logic         tx_valid;
  logic [63:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  assign test_mode = 1'b0;
  assign scan_en   = 1'b0;
  assign scan_in   = 8'h00;

  zlarin_rmt dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_fclk0       (rx_fclk0),
    .rx0_data       (rx0_data),
    .rx0_ctrl       (rx0_ctrl),
    .rx0_valid      (rx0_valid),
    .rx0_rst_n      (rx0_rst_n),
    .rx_fclk1       (rx_fclk1),
    .rx1_data       (rx1_data),
    .rx1_ctrl       (rx1_ctrl),
    .rx1_valid      (rx1_valid),
    .rx1_rst_n      (rx1_rst_n),
    .tx_fclk        (tx_fclk),
    .tx_data        (tx_data),
    .tx_ctrl        (tx_ctrl),
    .tx_valid       (tx_valid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  rx_stream u_stream (
    .rx_fclk0  (rx_fclk0),
    .rx_fclk1  (rx_fclk1),
    .rx0_data  (rx0_data),
    .rx0_ctrl  (rx0_ctrl),
    .rx0_valid (rx0_valid),
    .rx1_data  (rx1_data),
    .rx1_ctrl  (rx1_ctrl),
    .rx1_valid (rx1_valid)
  );

  // The NoC port is reset with the core, as the integration requires
  axi_memory u_memory (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready)
  );

  ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  zlarin_ref       model;
  requester        req;
  response_checker check;
  bit [23:0]       first_psn[CONNECTIONS];
  longint unsigned aw_base;
  longint unsigned b_error_base;
  int unsigned     count_slack[COUNTERS];
  int unsigned     unassigned_drops;
  longint unsigned core_cycle;
  int unsigned     reset_low_cycles;
  int unsigned     reset_high_cycles;
  bit [31:0]       valid_shadow[4];
  bit [31:0]       table_lo_shadow;
  bit [31:0]       table_hi_shadow;
  bit [3:0]        region_size[CONNECTIONS];

  initial begin
    model             = new();
    req               = new(model, u_stream.stream);
    check             = new(model, u_memory.image);
    aw_base           = 0;
    b_error_base      = 0;
    core_cycle        = 0;
    reset_low_cycles  = 0;
    reset_high_cycles = 0;
    table_lo_shadow   = 32'h0;
    table_hi_shadow   = 32'h0;
    foreach (valid_shadow[i])
      valid_shadow[i] = 32'h0;
    foreach (count_slack[i])
      count_slack[i] = 0;
    unassigned_drops = 0;
    foreach (first_psn[c])
      first_psn[c] = 24'h0;
    foreach (region_size[c])
      region_size[c] = CONN_SIZE;
  end

  function automatic void mismatch(string message);
    bench_log::mismatch(message);
  endfunction

  // Probe packets of a connection that no test configures, sent where a
  // reset or a restart of the assembler may cost them
  typedef enum int {
    PROBE_CUT,        // a lane reset may cut it or hide it
    PROBE_EARLY,      // presented in the first lane cycle after a reset
    PROBE_RESTART,    // the first packet after a reset or a slip
    PROBE_SKEWED      // behind a restart in mid-stream, outside the first-sop skews
  } probe_kind_t;

  localparam int INVALID_CONN   = 23;
  localparam int PROBE_DROPS[5] = '{CNT_FRAME_ERRORS, CNT_HEADER_ERRORS, CNT_OPCODE_DROPS,
                                    CNT_ICRC_ERRORS, CNT_CONN_DROPS};

  frame_t          probe_frames[$];
  longint unsigned probe_words[$];
  probe_kind_t     probe_kinds[$];

  // ==========================================================================
  // Output checks
  // ==========================================================================

  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_n) begin
      reset_low_cycles++;
      reset_high_cycles = 0;
    end else begin
      reset_high_cycles++;
      reset_low_cycles = 0;
    end

    // Outputs idle once the reset has passed its synchronizer
    if (reset_low_cycles >= 4 &&
        (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_bready !== 1'b0 || tx_valid !== 1'b0))
      mismatch($sformatf("core in reset with awvalid %b wvalid %b bready %b tx_valid %b",
                         axi_awvalid, axi_wvalid, axi_bready, tx_valid));
    if (reset_high_cycles >= 6 && core_cycle > 64) begin
      if (axi_bready !== 1'b1)
        mismatch($sformatf("axi_bready %b outside reset", axi_bready));
      if ($isunknown({axi_awvalid, axi_wvalid, tx_valid}))
        mismatch("unknown AXI or TX valid outside reset");
      if (axi_awvalid && $isunknown({axi_awaddr, axi_awlen, axi_awsize, axi_awburst}))
        mismatch("unknown AW fields");
      if (axi_wvalid && $isunknown({axi_wstrb, axi_wlast}))
        mismatch("unknown W strobes");
    end
  end

  // TX pins change only at tx_fclk rising edges, and tx_fclk is core_clk / 2
  realtime tx_rise_time;
  realtime tx_fall_time;
  realtime tx_change_time;
  realtime core_rise_time;
  realtime core_measured_period;

  initial begin
    tx_rise_time         = 0;
    tx_fall_time         = 0;
    tx_change_time       = 0;
    core_rise_time       = 0;
    core_measured_period = 0;
  end

  always @(posedge core_clk) begin
    if (core_rise_time > 0)
      core_measured_period = $realtime - core_rise_time;
    core_rise_time = $realtime;
  end

  always @(tx_data or tx_ctrl or tx_valid)
    tx_change_time = $realtime;

  // +trace prints the responses and bursts
  bit trace;

  initial
    trace = $test$plusargs("trace");

  always @(posedge core_clk)
    if (trace) begin
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1)
        $display("%t AW %h len %0d", $realtime, axi_awaddr, axi_awlen);
      if (axi_wvalid === 1'b1 && axi_wready === 1'b1)
        $display("%t W strobes %h last %b", $realtime, axi_wstrb, axi_wlast);
      if (axi_bvalid === 1'b1 && axi_bready === 1'b1)
        $display("%t B %0d", $realtime, axi_bresp);
    end

  always @(negedge tx_fclk)
    if (trace && tx_valid === 1'b1)
      $display("%t TX conn %0d syndrome %h PSN %h flags %b", $realtime, tx_data[62:56], tx_data[31:24],
               tx_data[23:0], tx_ctrl[2:0]);

  always @(posedge tx_fclk) begin
    if (reset_high_cycles > 8 && tx_rise_time > 0) begin
      if ($realtime - tx_rise_time > 2.0 * core_measured_period + 0.002 ||
          $realtime - tx_rise_time < 2.0 * core_measured_period - 0.002)
        mismatch($sformatf("tx_fclk period %0.4f ns", $realtime - tx_rise_time));
      if (tx_change_time > tx_fall_time && tx_change_time < $realtime)
        mismatch("TX pins changed between tx_fclk edges");
    end
    tx_rise_time = $realtime;
  end

  // NAK 0x60 order against the ACKs already sent
  int unsigned late_naks;

  initial
    late_naks = 0;

  // A NAK 0x60 for PSN q says that every packet before q is done, so it must
  // not follow an ACK of its connection for q or later. It is judged before
  // the checker takes the word as the connection's last response.
  function automatic void check_nak_order(logic [63:0] data, logic [7:0] control);
    int        c   = int'(data[62:56]);
    bit [23:0] psn = data[23:0];
    if ($isunknown({data, control}) || control[1] || data[31:24] != SYN_SEQUENCE || check.probe[c])
      return;
    if (check.last_ack_valid[c] && !zlarin_ref::psn_before(check.last_ack_psn[c], psn)) begin
      late_naks++;
      mismatch($sformatf("NAK 60 for connection %0d PSN %h after its ACK for PSN %h",
                         c, psn, check.last_ack_psn[c]));
    end
  endfunction

  always @(negedge tx_fclk) begin
    tx_fall_time = $realtime;
    if (reset_high_cycles > 8) begin
      if (tx_change_time > tx_rise_time)
        mismatch("TX pins changed after the tx_fclk rising edge");
      if (tx_valid === 1'b1) begin
        check_nak_order(tx_data, tx_ctrl);
        check.receive(tx_data, tx_ctrl);
      end else if (tx_valid !== 1'b0)
        mismatch("tx_valid unknown");
    end
  end

  // ==========================================================================
  // Connection parameters
  // ==========================================================================

  function automatic bit [23:0] conn_qpn(int c);
    return requester::conn_qpn(c);
  endfunction

  function automatic bit [31:0] conn_rkey(int c);
    return requester::conn_rkey(c);
  endfunction

  function automatic bit [47:0] conn_base(int c);
    return requester::conn_base(c);
  endfunction

  // ==========================================================================
  // Software on the register ring
  // ==========================================================================

  // Register work runs in one process that serves requests in order. Every
  // caller only queues a request and waits, so the ring code is compiled
  // once rather than at each of several hundred call sites.
  typedef enum int {
    SW_ACCESS, SW_TABLE_WRITE, SW_TABLE_READ, SW_CONFIGURE
  } sw_kind_t;

  typedef struct {
    sw_kind_t  kind;
    bit [7:0]  command;
    bit [15:0] address;
    bit [63:0] value;
    int        conn;
    int        table_index;
    bit        keep;
  } sw_request_t;

  sw_request_t sw_queue[$];
  bit [7:0]    sw_replies[int unsigned];
  bit [63:0]   sw_results[int unsigned];
  int unsigned sw_issued;
  int unsigned sw_done;

  initial begin
    sw_issued = 0;
    sw_done   = 0;
  end

  function automatic sw_request_t sw_make(sw_kind_t kind, int c = 0, int table_index = 0,
                                          bit [63:0] value = 64'h0, bit [7:0] command = 8'h00,
                                          bit [15:0] address = 16'h0, bit keep = 1'b0);
    sw_request_t request;
    request.kind        = kind;
    request.command     = command;
    request.address     = address;
    request.value       = value;
    request.conn        = c;
    request.table_index = table_index;
    request.keep        = keep;
    return request;
  endfunction

  task automatic software(sw_request_t request, output bit [7:0] reply, output bit [63:0] result);
    int unsigned ticket;
    sw_issued++;
    ticket = sw_issued;
    sw_queue.push_back(request);
    while (sw_done < ticket)
      @(posedge ring_clk);
    reply  = sw_replies[ticket];
    result = sw_results[ticket];
    sw_replies.delete(ticket);
    sw_results.delete(ticket);
  endtask

  task automatic reg_access(bit [7:0] command, bit [15:0] address, bit [31:0] value,
                            output bit [7:0] reply, output bit [31:0] reply_data);
    bit [63:0] result;
    software(sw_make(SW_ACCESS, 0, 0, {32'h0, value}, command, address), reply, result);
    reply_data = result[31:0];
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] value);
    bit [7:0]  reply;
    bit [31:0] reply_data;
    reg_access(8'h02, address, value, reply, reply_data);
    if (reply != 8'h82)
      mismatch($sformatf("write to %h answered %h", address, reply));
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] value);
    bit [7:0] reply;
    reg_access(8'h01, address, 32'h0, reply, value);
    if (reply != 8'h81)
      mismatch($sformatf("read of %h answered %h", address, reply));
  endtask

  task automatic reg_expect(bit [15:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFFFFFF);
    bit [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      mismatch($sformatf("register %h reads %h, expected %h", address, value & mask, expected & mask));
  endtask

  task automatic table_write(int c, int table_index, bit [63:0] value);
    bit [7:0]  reply;
    bit [63:0] result;
    software(sw_make(SW_TABLE_WRITE, c, table_index, value), reply, result);
  endtask

  task automatic table_read(int c, int table_index, output bit [63:0] value);
    bit [7:0] reply;
    software(sw_make(SW_TABLE_READ, c, table_index), reply, value);
  endtask

  task automatic table_expect(int c, int table_index, bit [63:0] expected, string what);
    bit [63:0] value;
    table_read(c, table_index, value);
    if (value != expected)
      mismatch($sformatf("connection %0d table %0d (%s) reads %h, expected %h",
                         c, table_index, what, value, expected));
  endtask

  task automatic psn_state_expect(int c, string what);
    bit [63:0] value;
    table_read(c, TABLE_PSN_STATE, value);
    if (!model.psn_state_matches(c, value))
      mismatch($sformatf("connection %0d table 0 (%s) reads %h, expected %h", c, what, value,
                         model.psn_state_word(c)));
  endtask

  // Software set-up of a connection: valid bit off and table 0 read if the
  // bit was on, tables 4, 1, 0, 2 and 3, then the valid bit on. With keep,
  // table 4 gets the last response seen.
  task automatic configure_conn(int c, bit [23:0] epsn, bit keep_last_response = 1'b0);
    bit [7:0]  reply;
    bit [63:0] result;
    software(sw_make(SW_CONFIGURE, c, 0, {40'h0, epsn}, 8'h00, 16'h0, keep_last_response), reply, result);
  endtask

  // ---------------------------------------------------------------- server
  task automatic serve_access(bit [7:0] command, bit [15:0] address, bit [31:0] value,
                              output bit [7:0] reply, output bit [31:0] reply_data);
    bit answered;
    u_ring.access(command, address, value, reply, reply_data, answered);
    if (!answered)
      mismatch($sformatf("no reply to ring command %h at %h", command, address));
  endtask

  task automatic serve_write(bit [15:0] address, bit [31:0] value);
    bit [7:0]  reply;
    bit [31:0] reply_data;
    serve_access(8'h02, address, value, reply, reply_data);
    if (reply != 8'h82)
      mismatch($sformatf("write to %h answered %h", address, reply));
  endtask

  task automatic serve_read(bit [15:0] address, output bit [31:0] value);
    bit [7:0] reply;
    serve_access(8'h01, address, 32'h0, reply, value);
    if (reply != 8'h81)
      mismatch($sformatf("read of %h answered %h", address, reply));
  endtask

  task automatic serve_table(bit write, int c, int table_index, input bit [63:0] value,
                             output bit [63:0] result);
    bit [31:0] word;
    serve_write(REG_TABLE_ADDR, {17'h0, 7'(c), 5'h0, 3'(table_index)});
    if (write) begin
      if (value[31:0] != table_lo_shadow) begin
        serve_write(REG_TABLE_DATA_LO, value[31:0]);
        table_lo_shadow = value[31:0];
      end
      if (value[63:32] != table_hi_shadow) begin
        serve_write(REG_TABLE_DATA_HI, value[63:32]);
        table_hi_shadow = value[63:32];
      end
    end
    serve_write(REG_TABLE_CMD, write ? 32'd2 : 32'd1);
    for (int poll = 0; poll < 4; poll++) begin
      serve_read(REG_TABLE_CMD, word);
      if (!word[0])
        break;
      if (poll == 3)
        mismatch("TABLE_CMD still busy after four polls");
    end
    result = value;
    if (!write) begin
      serve_read(REG_TABLE_DATA_LO, result[31:0]);
      serve_read(REG_TABLE_DATA_HI, result[63:32]);
      table_lo_shadow = result[31:0];
      table_hi_shadow = result[63:32];
    end
  endtask

  task automatic serve_configure(int c, bit [23:0] epsn, bit keep);
    bit [63:0] words[5];
    int        order[5] = '{TABLE_RESPONSE, TABLE_WINDOW, TABLE_PSN_STATE, TABLE_CONTEXT0, TABLE_CONTEXT1};
    bit [63:0] result;

    // A connection is retired only with nothing waiting, or after failing
    if (valid_shadow[c / 32][c % 32]) begin
      valid_shadow[c / 32][c % 32] = 1'b0;
      serve_write(REG_CONN_VALID + 16'(4 * (c / 32)), valid_shadow[c / 32]);
      model.set_valid(c, 1'b0);
      repeat (256) @(posedge core_clk);
      if (model.conn[c].waiting != 0)
        mismatch($sformatf("testbench retires connection %0d with %0d packets waiting", c, model.conn[c].waiting));
      serve_table(1'b0, c, TABLE_PSN_STATE, 64'h0, result);
      if (result[30:24] != 7'd0)
        mismatch($sformatf("connection %0d retired with a waiting count of %0d in table 0", c, result[30:24]));
    end
    words[TABLE_RESPONSE] = 64'h0;
    if (keep && check.last_response[c].valid)
      words[TABLE_RESPONSE] = {31'h0, 1'b1, check.last_response[c].syndrome, check.last_response[c].psn};
    words[TABLE_WINDOW]    = 64'h0;
    words[TABLE_PSN_STATE] = {40'h0, epsn};
    words[TABLE_CONTEXT0]  = {4'h0, region_size[c], conn_rkey(c), conn_qpn(c)};
    words[TABLE_CONTEXT1]  = {1'b0, 27'h0, conn_base(c)[47:12]};
    for (int i = 0; i < 5; i++)
      serve_table(1'b1, c, order[i], words[order[i]], result);

    model.configure(c, conn_qpn(c), conn_rkey(c), region_size[c], conn_base(c), epsn);
    if (!keep)
      check.last_response[c] = '{default: 0};
    req.next_psn[c]         = epsn;
    first_psn[c]            = epsn;
    check.last_ack_valid[c] = 1'b0;

    valid_shadow[c / 32][c % 32] = 1'b1;
    serve_write(REG_CONN_VALID + 16'(4 * (c / 32)), valid_shadow[c / 32]);
    model.set_valid(c, 1'b1);
  endtask

  initial begin : software_process
    sw_request_t request;
    bit [7:0]    reply;
    bit [63:0]   result;
    bit [31:0]   data;
    forever begin
      while (sw_queue.size() == 0)
        @(posedge ring_clk);
      request = sw_queue.pop_front();
      reply   = 8'h00;
      result  = 64'h0;
      case (request.kind)
        SW_ACCESS: begin
          serve_access(request.command, request.address, request.value[31:0], reply, data);
          result = {32'h0, data};
        end
        SW_TABLE_WRITE: serve_table(1'b1, request.conn, request.table_index, request.value, result);
        SW_TABLE_READ:  serve_table(1'b0, request.conn, request.table_index, request.value, result);
        SW_CONFIGURE:   serve_configure(request.conn, request.value[23:0], request.keep);
        default:        ;
      endcase
      sw_replies[sw_done + 1] = reply;
      sw_results[sw_done + 1] = result;
      sw_done++;
    end
  end

  // ==========================================================================
  // Connections
  // ==========================================================================

  task automatic set_valid(int c, bit value);
    valid_shadow[c / 32][c % 32] = value;
    reg_write(REG_CONN_VALID + 16'(4 * (c / 32)), valid_shadow[c / 32]);
    model.set_valid(c, value);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic clear_failed(int c);
    reg_write(REG_CONN_FAILED + 16'(4 * (c / 32)), 32'h1 << (c % 32));
    model.clear_failed(c);
  endtask

  // ==========================================================================
  // Requester
  // ==========================================================================

  function automatic packet_t packet_for(int c, bit [7:0] opcode, int length);
    return req.packet_for(c, opcode, length);
  endfunction

  function automatic frame_t make_packet(int c, bit [7:0] opcode, int length);
    return req.make_packet(c, opcode, length);
  endfunction

  function automatic frame_t make_only(int c, int length);
    return req.make_only(c, length);
  endfunction

  function automatic frame_t frame_at(int c, bit [23:0] psn, int length);
    return req.frame_at(c, psn, length);
  endfunction

  function automatic frame_t logged(int c, bit [23:0] psn);
    return req.logged(c, psn);
  endfunction

  function automatic bit [23:0] frame_psn(frame_t frame);
    return requester::frame_psn(frame);
  endfunction

  function automatic result_t send(frame_t frame, bit frame_error = 1'b0, bit mark = 1'b0);
    return req.send(frame, frame_error, mark);
  endfunction

  function automatic void send_expect(frame_t frame, result_t expected, string what,
                                      bit frame_error = 1'b0);
    req.send_expect(frame, expected, what, frame_error);
  endfunction

  function automatic void fill_gaps(int c);
    req.fill_gaps(c);
  endfunction

  // ==========================================================================
  // Waits
  // ==========================================================================

  task automatic wait_stream_empty();
    while (u_stream.stream.pending() > 0)
      @(posedge core_clk);
  endtask

  task automatic wait_acked(int c, bit [23:0] psn, real timeout_ns, string what);
    realtime limit = $realtime + timeout_ns;
    while (!check.acked(c, psn) && $realtime < limit)
      @(posedge core_clk);
    if (!check.acked(c, psn))
      mismatch($sformatf("%s: no ACK of connection %0d PSN %h within %0.0f ns", what, c, psn, timeout_ns));
  endtask

  task automatic wait_naks_sent(int c, real timeout_ns, string what);
    realtime   limit = $realtime + timeout_ns;
    response_t missing;
    while (model.naks_required(c) > 0 && $realtime < limit)
      @(posedge core_clk);
    if (model.nak_missing(c, missing))
      mismatch($sformatf("%s: connection %0d NAK %h PSN %h not sent within %0.0f ns", what, c,
                         missing.syndrome, missing.psn, timeout_ns));
  endtask

  task automatic wait_replays(int c, int unsigned count, real timeout_ns, string what);
    realtime limit = $realtime + timeout_ns;
    while (check.replays_seen[c] < count && $realtime < limit)
      @(posedge core_clk);
    if (check.replays_seen[c] < count)
      mismatch($sformatf("%s: connection %0d sent %0d replays, expected %0d",
                         what, c, check.replays_seen[c], count));
  endtask

  // Stream sent, AXI and TX quiet for a while
  task automatic quiesce(int quiet_cycles = 300, real timeout_ns = 30000.0);
    realtime limit = $realtime + timeout_ns;
    int      quiet = 0;
    wait_stream_empty();
    while (quiet < quiet_cycles && $realtime < limit) begin
      @(posedge core_clk);
      if (u_memory.idle() && axi_awvalid !== 1'b1 && axi_wvalid !== 1'b1 && tx_valid !== 1'b1)
        quiet++;
      else
        quiet = 0;
    end
    if (quiet < quiet_cycles) begin
      mismatch($sformatf("block did not go quiet: %0d stream words, AXI idle %b, awvalid %b, wvalid %b, tx_valid %b",
                         u_stream.stream.pending(), u_memory.idle(), axi_awvalid, axi_wvalid, tx_valid));
      $display("zlarin_tb: AXI holds %0d bursts, %0d beats, %0d responses, bvalid %b, %0d bursts waiting",
               u_memory.bursts.size(), u_memory.beats.size(), u_memory.responses.size(), axi_bvalid,
               u_memory.outstanding);
    end else begin
      model.settle();
      bench_log::model_faults(model);
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Waits until every selected clock has had count rising edges
  task automatic clock_edges(int count, bit core, bit lane0, bit lane1, bit ring);
    fork
      if (core)  repeat (count) @(posedge core_clk);
      if (lane0) repeat (count) @(posedge rx_fclk0);
      if (lane1) repeat (count) @(posedge rx_fclk1);
      if (ring)  repeat (count) @(posedge ring_clk);
    join
  endtask

  // Everything that a core reset clears in the bench's view
  function automatic void core_reset_seen();
    model.core_reset();
    check.core_reset();
    foreach (valid_shadow[i])
      valid_shadow[i] = 32'h0;
    table_lo_shadow = 32'h0;
    table_hi_shadow = 32'h0;
    aw_base         = u_memory.aw_count;
    b_error_base    = u_memory.b_error_count;
    foreach (count_slack[i])
      count_slack[i] = 0;
    unassigned_drops = 0;
    probe_frames.delete();
    probe_words.delete();
    probe_kinds.delete();
  endfunction

  task automatic pulse_lane_reset(int lane);
    if (lane == 0) begin
      @(negedge rx_fclk0);
      rx0_rst_n = 1'b0;
      clock_edges(17, 1'b1, 1'b1, 1'b0, 1'b0);
      @(negedge rx_fclk0);
      rx0_rst_n = 1'b1;
    end else begin
      @(negedge rx_fclk1);
      rx1_rst_n = 1'b0;
      clock_edges(17, 1'b1, 1'b0, 1'b1, 1'b0);
      @(negedge rx_fclk1);
      rx1_rst_n = 1'b1;
    end
  endtask

  task automatic pulse_ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    clock_edges(16, 1'b0, 1'b0, 1'b0, 1'b1);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // Reception restarts within 64 core cycles of the last reset
  task automatic wait_flush();
    wait_core(80);
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  // A probe whose first word opens a pair launched within 0.3 ns, after the
  // flush, must arrive whole. Any other first packet after a restart may be
  // paired wrongly and dropped by one of the first four reasons of the drop
  // order, with one more resync. The counts those choices leave open become
  // slack, and every probe seen must still be counted as one drop.
  function automatic void account_probes();
    int paired = 0;
    foreach (probe_frames[i]) begin
      real skew  = u_stream.stream.pair_skew(probe_words[i]);
      bit  whole = probe_words[i] % 2 == 0 && skew >= 0.0 && skew <= 0.3;
      if (whole)
        paired++;
      case (probe_kinds[i])
        PROBE_CUT: begin
          count_slack[CNT_RX_PACKETS]++;
          count_slack[CNT_CONN_DROPS]++;
          count_slack[CNT_FRAME_ERRORS]++;
        end
        PROBE_SKEWED: begin
          count_slack[CNT_RX_PACKETS]++;
          foreach (PROBE_DROPS[d])
            count_slack[PROBE_DROPS[d]]++;
        end
        PROBE_EARLY: begin
          count_slack[CNT_RX_PACKETS]++;
          if (whole) begin
            count_slack[CNT_CONN_DROPS]++;
          end else begin
            foreach (PROBE_DROPS[d])
              count_slack[PROBE_DROPS[d]]++;
            count_slack[CNT_LANE_RESYNCS]++;
          end
        end
        default: begin
          if (whole) begin
            void'(model.receive(probe_frames[i], 1'b0));
          end else begin
            model.count[CNT_RX_PACKETS]++;
            unassigned_drops++;
            foreach (PROBE_DROPS[d])
              count_slack[PROBE_DROPS[d]]++;
            count_slack[CNT_LANE_RESYNCS]++;
          end
        end
      endcase
    end
    if (probe_frames.size() > 0)
      $display("zlarin_tb: %0d probe packets, %0d opened by a pair launched within 0.3 ns",
               probe_frames.size(), paired);
    probe_frames.delete();
    probe_words.delete();
    probe_kinds.delete();
  endfunction

  task automatic check_counters();
    bit [31:0]       value[COUNTERS];
    longint unsigned stored_low;
    longint unsigned stored_high;
    longint          extra_packets;
    longint          extra_drops;
    account_probes();
    model.stored_range(stored_low, stored_high);
    for (int i = 0; i < COUNTERS; i++) begin
      longint unsigned low;
      longint unsigned high;
      reg_read(REG_COUNTERS + 16'(4 * i), value[i]);
      case (i)
        CNT_ACKS_SENT:    low = check.tx_acks;
        CNT_NAKS_SENT:    low = check.tx_naks;
        CNT_REPLAYS_SENT: low = check.tx_replays;
        CNT_AXI_BURSTS:   low = u_memory.aw_count - aw_base;
        CNT_AXI_ERRORS:   low = u_memory.b_error_count - b_error_base;
        CNT_OOO_STORED:   low = stored_low;
        default:          low = model.count[i];
      endcase
      high = low + count_slack[i];
      if (i == CNT_OOO_STORED)
        high = stored_high;
      if (longint'(value[i]) < (low & 32'hFFFFFFFF) || longint'(value[i]) > (high & 32'hFFFFFFFF))
        mismatch($sformatf("counter %s reads %0d, expected %0d%s", counter_name(i), value[i], low,
                           high != low ? $sformatf(" to %0d", high) : ""));
    end
    extra_packets = longint'(value[CNT_RX_PACKETS]) - longint'(model.count[CNT_RX_PACKETS]);
    extra_drops   = longint'(value[CNT_FRAME_ERRORS]) - longint'(model.count[CNT_FRAME_ERRORS]) +
                    longint'(value[CNT_HEADER_ERRORS]) - longint'(model.count[CNT_HEADER_ERRORS]) +
                    longint'(value[CNT_OPCODE_DROPS]) - longint'(model.count[CNT_OPCODE_DROPS]) +
                    longint'(value[CNT_ICRC_ERRORS]) - longint'(model.count[CNT_ICRC_ERRORS]) +
                    longint'(value[CNT_CONN_DROPS]) - longint'(model.count[CNT_CONN_DROPS]);
    if (extra_drops != extra_packets + longint'(unassigned_drops))
      mismatch($sformatf("probe packets: %0d more packets and %0d more drops than the model's, expected %0d drops",
                         extra_packets, extra_drops, extra_packets + longint'(unassigned_drops)));
    if (model.count[CNT_AXI_ERRORS] != u_memory.b_error_count - b_error_base)
      mismatch($sformatf("%0d error responses returned, the model expects %0d",
                         u_memory.b_error_count - b_error_base, model.count[CNT_AXI_ERRORS]));
  endtask

  task automatic finish_run();
    quiesce();
    u_memory.image.compare(model);
    check.finish();
    check_counters();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  `include "zlarin_tests.svh"

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    bit [31:0] crc_check;
    frame_t    check_bytes;
    string     check_text;

    #0;
    check_text = "123456789";
    $timeformat(-9, 2, " ns", 0);
    watchdog_us = 500.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    $display("zlarin_tb: test %s seed %0d core %0.4f ns rx phases %0.3f %0.3f ns",
             test_name, seed, core_period_ns, rx0_phase_ns, rx1_phase_ns);

    // reference CRC against the IEEE 802.3 check value
    foreach (check_text[i])
      check_bytes.push_back(check_text[i]);
    crc_check = roce::crc32(check_bytes);
    if (crc_check != 32'hCBF43926)
      mismatch($sformatf("CRC-32 of 123456789 is %h", crc_check));

    // power-on reset, each port well past its minimum length
    #100;
    ring_rst_n = 1'b1;
    #3.3;
    rx0_rst_n  = 1'b1;
    #1.7;
    rx1_rst_n  = 1'b1;
    #2.1;
    core_rst_n = 1'b1;
    wait_flush();
    repeat (4) @(posedge ring_clk);

    case (test_name)
      "workload":     test_workload();
      "ooo":          test_ooo();
      "lossy":        test_lossy();
      "duplicates":   test_duplicates();
      "errors":       test_errors();
      "backpressure": test_backpressure();
      "lanes":        test_lanes();
      "axi_errors":   test_axi_errors();
      "ring":         test_ring();
      "resets":       test_resets();
      "core_reset":   test_core_reset();
      "skew":         test_skew();
      default:        mismatch($sformatf("unknown test %s", test_name));
    endcase

    $display("zlarin_tb: %s done at %0.1f us, %0d ring accesses", test_name,
             $realtime / 1000.0, u_ring.accesses);
    if (bench_log::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("zlarin_tb: %0d mismatches", bench_log::errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    $display("zlarin_tb: watchdog expired at %0.1f us in test %s", $realtime / 1000.0, test_name);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
