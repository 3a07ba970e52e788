// ===========================================================================
// axi_memory.sv -- AXI4 write slave memory with protocol checks
// ===========================================================================

`timescale 1ns/1ps

module axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  // ---------------------------------------------------------------- settings
  int unsigned     aw_ready_percent;
  int unsigned     w_ready_percent;
  longint unsigned stall_until;
  int unsigned     stall_after_aw;
  longint unsigned aw_stall_until;
  int unsigned     aw_stall_after;
  bit              b_hold;
  int unsigned     b_latency;
  int unsigned     b_latency_spread;
  int unsigned     trigger_beat;
  logic [1:0]      error_bytes[longint unsigned];

  // Regions that must see no new burst once one of their bursts has failed.
  // An AW first offered within WATCH_SLACK cycles of the error response is
  // allowed, because it was decided before the response could be seen.
  localparam int   WATCH_SLACK = 2;
  longint unsigned watch_low[$];
  longint unsigned watch_high[$];
  longint unsigned watch_closed[$];

  // ---------------------------------------------------------------- state
  typedef struct {
    bit [63:0]       address;
    int              beats;
    int              matched;
    bit [1:0]        resp;
    longint unsigned offered;
  } burst_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strb;
    logic         last;
  } beat_t;

  typedef struct {
    longint unsigned id;
    longint unsigned line;
    logic [255:0]    data;
    logic [31:0]     mask;
  } line_write_t;

  typedef struct {
    longint unsigned id;
    bit [1:0]        resp;
    longint unsigned due;
    bit [63:0]       low;
    bit [63:0]       high;
  } response_t;

  burst_t          bursts[$];
  beat_t           beats[$];
  line_write_t     unacknowledged[$];
  response_t       responses[$];
  longint unsigned next_burst_id;

  zlarin_tb_pkg::memory_image image = new();

  longint unsigned cycle;
  longint unsigned aw_count;
  longint unsigned w_count;
  longint unsigned b_error_count;
  int              outstanding;
  int              max_outstanding;
  bit              triggered;

  logic            last_awvalid;
  logic            last_awready;
  logic [63:0]     last_awaddr;
  logic [7:0]      last_awlen;
  logic            last_wvalid;
  logic            last_wready;
  logic [255:0]    last_wdata;
  logic [31:0]     last_wstrb;
  logic            last_wlast;
  bit              in_burst;
  longint unsigned aw_offered;


  initial begin
    aw_ready_percent = 100;
    w_ready_percent  = 100;
    stall_until      = 0;
    stall_after_aw   = 0;
    aw_stall_until   = 0;
    aw_stall_after   = 0;
    b_hold           = 1'b0;
    b_latency        = 20;
    b_latency_spread = 0;
    trigger_beat     = 0;
    next_burst_id    = 0;
    cycle            = 0;
    aw_count         = 0;
    w_count          = 0;
    b_error_count    = 0;
    outstanding      = 0;
    max_outstanding  = 0;
    triggered        = 1'b0;
    last_awvalid     = 1'b0;
    last_awready     = 1'b0;
    last_awaddr      = '0;
    last_awlen       = '0;
    last_wvalid      = 1'b0;
    last_wready      = 1'b0;
    last_wdata       = '0;
    last_wstrb       = '0;
    last_wlast       = 1'b0;
    in_burst         = 1'b0;
    aw_offered       = 0;
    awready          = 1'b0;
    wready           = 1'b0;
    bvalid           = 1'b0;
    bresp            = 2'b00;
  end

  function automatic void violation(string message);
    zlarin_tb_pkg::bench_log::mismatch({"AXI: ", message});
  endfunction

  // ---------------------------------------------------------------- watches
  function automatic void add_watch(longint unsigned low, longint unsigned high);
    watch_low.push_back(low);
    watch_high.push_back(high);
    watch_closed.push_back(0);
  endfunction

  function automatic void clear_watches();
    watch_low.delete();
    watch_high.delete();
    watch_closed.delete();
  endfunction

  function automatic bit idle();
    return bursts.size() == 0 && responses.size() == 0 && beats.size() == 0 && !bvalid;
  endfunction

  // ---------------------------------------------------------------- checks on a new burst
  function automatic void accept_address();
    bit [63:0] start = awaddr;
    bit [63:0] stop  = {awaddr[63:5], 5'b0} + 64'((int'(awlen) + 1) * 32);
    burst_t    burst;

    if (awsize != 3'd5)
      violation($sformatf("awsize %0d, expected 5", awsize));
    if (awburst != 2'b01)
      violation($sformatf("awburst %0d, expected INCR", awburst));
    if (awlen > 8'd15)
      violation($sformatf("awlen %0d over 16 beats", awlen));
    if ((start >> 12) != ((stop - 1) >> 12))
      violation($sformatf("burst at %h of %0d beats crosses a 4 KB boundary", awaddr, awlen + 1));

    foreach (watch_low[i])
      if (watch_closed[i] != 0 && aw_offered > watch_closed[i] + WATCH_SLACK &&
          start < 64'(watch_high[i]) && stop > 64'(watch_low[i]))
        violation($sformatf("burst at %h issued after a failed burst of its connection", awaddr));

    burst.address = awaddr;
    burst.beats   = int'(awlen) + 1;
    burst.matched = 0;
    burst.resp    = 2'b00;
    burst.offered = aw_offered;
    bursts.push_back(burst);
    aw_count++;
    outstanding++;
    if (outstanding > max_outstanding)
      max_outstanding = outstanding;
    if (outstanding > 16)
      violation($sformatf("%0d bursts wait for a write response", outstanding));
    if (stall_after_aw != 0) begin
      stall_until    = cycle + stall_after_aw;
      stall_after_aw = 0;
    end
    if (aw_stall_after != 0) begin
      aw_stall_until = cycle + aw_stall_after;
      aw_stall_after = 0;
    end
  endfunction

  // ---------------------------------------------------------------- beat placement
  function automatic bit contiguous(logic [31:0] strb);
    logic [32:0] run;
    if (strb == 0)
      return 1'b0;
    run = {1'b0, strb};
    while (!run[0])
      run = run >> 1;
    return (run & (run + 33'd1)) == 0;
  endfunction

  function automatic void place_beat(beat_t beat);
    burst_t          burst = bursts[0];
    bit [63:0]       beat_address;
    longint unsigned line;
    line_write_t     write;
    int              index = burst.matched;
    bit              first = index == 0;
    bit              last  = index == burst.beats - 1;

    beat_address = first ? burst.address : {burst.address[63:5], 5'b0} + 64'(32 * index);
    line = beat_address >> 5;

    if (beat.last != last)
      violation($sformatf("wlast %0d on beat %0d of %0d", beat.last, index + 1, burst.beats));
    if (!contiguous(beat.strb))
      violation($sformatf("beat %0d of burst at %h has strobes %h", index + 1, burst.address, beat.strb));
    if (first && (beat.strb & ((32'h1 << burst.address[4:0]) - 1)) != 0)
      violation($sformatf("first beat strobes %h below address %h", beat.strb, burst.address));
    if (!first && !beat.strb[0])
      violation($sformatf("beat %0d of burst at %h does not start at lane 0", index + 1, burst.address));
    if (!last && !beat.strb[31])
      violation($sformatf("beat %0d of burst at %h does not reach lane 31", index + 1, burst.address));

    image.write_line(line, beat.data, beat.strb, 1'b0);
    for (int lane = 0; lane < 32; lane++)
      if (beat.strb[lane] && error_bytes.exists((line << 5) + longint'(lane)))
        burst.resp = error_bytes[(line << 5) + longint'(lane)];

    write.id   = next_burst_id;
    write.line = line;
    write.data = beat.data;
    write.mask = beat.strb;
    unacknowledged.push_back(write);

    burst.matched++;
    bursts[0] = burst;
    if (burst.matched == burst.beats) begin
      response_t response;
      response.id   = next_burst_id;
      response.resp = burst.resp;
      response.due  = cycle + b_latency + (b_latency_spread == 0 ? 0 : $urandom_range(b_latency_spread));
      response.low  = burst.address;
      response.high = {burst.address[63:5], 5'b0} + 64'(32 * burst.beats);
      responses.push_back(response);
      next_burst_id++;
      void'(bursts.pop_front());
    end
  endfunction

  function automatic void make_durable(longint unsigned id);
    while (unacknowledged.size() > 0 && unacknowledged[0].id == id) begin
      line_write_t write = unacknowledged.pop_front();
      image.write_line(write.line, write.data, write.mask, 1'b1);
    end
  endfunction

  // ---------------------------------------------------------------- channel handling
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      bursts.delete();
      beats.delete();
      unacknowledged.delete();
      responses.delete();
      outstanding  = 0;
      in_burst     = 1'b0;
      last_awvalid = 1'b0;
      last_wvalid  = 1'b0;
      awready      <= 1'b0;
      wready       <= 1'b0;
      bvalid       <= 1'b0;
      bresp        <= 2'b00;
    end else begin
      // valid and payload held until ready
      if (last_awvalid && !last_awready && (!awvalid || awaddr != last_awaddr || awlen != last_awlen))
        violation("AW changed or withdrawn before awready");
      if (last_wvalid && !last_wready && (!wvalid || wdata != last_wdata || wstrb != last_wstrb || wlast != last_wlast))
        violation("W changed or withdrawn before wready");
      if (in_burst && !wvalid)
        violation("gap between W beats of one burst");
      if (wvalid && !in_burst && !awvalid && bursts.size() == 0)
        violation("W beat offered before its AW");

      if (bvalid && bready) begin
        response_t response;
        response = responses.pop_front();
        make_durable(response.id);
        outstanding--;
        if (response.resp != 2'b00) begin
          b_error_count++;
          foreach (watch_low[i])
            if (watch_closed[i] == 0 && response.low < 64'(watch_high[i]) && response.high > 64'(watch_low[i]))
              watch_closed[i] = cycle;
        end
      end

      if (awvalid && (!last_awvalid || last_awready))
        aw_offered = cycle;
      if (awvalid && awready)
        accept_address();

      if (wvalid && wready) begin
        beat_t beat;
        beat.data = wdata;
        beat.strb = wstrb;
        beat.last = wlast;
        beats.push_back(beat);
        w_count++;
        in_burst = !wlast;
      end
      while (beats.size() > 0 && bursts.size() > 0) begin
        if (trigger_beat != 0 && bursts[0].matched + 1 == int'(trigger_beat) &&
            bursts[0].beats > int'(trigger_beat)) begin
          triggered    = 1'b1;
          trigger_beat = 0;
        end
        place_beat(beats.pop_front());
      end

      last_awvalid = awvalid;
      last_awready = awready;
      last_awaddr  = awaddr;
      last_awlen   = awlen;
      last_wvalid  = wvalid;
      last_wready  = wready;
      last_wdata   = wdata;
      last_wstrb   = wstrb;
      last_wlast   = wlast;

      awready <= cycle + 1 >= stall_until && cycle + 1 >= aw_stall_until &&
                 $urandom_range(99) < aw_ready_percent;
      wready  <= cycle + 1 >= stall_until && $urandom_range(99) < w_ready_percent;
      if (!(bvalid && !bready)) begin
        bit next_valid;
        next_valid = responses.size() > 0 && !b_hold && responses[0].due <= cycle + 1;
        bvalid <= next_valid;
        bresp  <= next_valid ? responses[0].resp : 2'b00;
      end
    end
  end

endmodule
