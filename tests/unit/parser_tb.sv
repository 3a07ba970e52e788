// ===========================================================================
// parser_tb.sv -- checks parser events and ICRC against a frame model
// ===========================================================================

`timescale 1ns/1ps

module parser_tb;

  import zlarin_pkg::*;

  // =========================================================================
  // Clock and DUT
  // =========================================================================

  logic clk = 1'b0;
  logic rst_n;

  logic               beat_valid;
  logic [BEAT_W-1:0]  beat_data;
  logic               beat_sop;
  logic               beat_eop;
  logic [5:0]         beat_bytes;
  logic               beat_error;

  logic               stage_valid;
  logic [BEAT_W-1:0]  stage_data;
  logic               stage_sop;
  logic               stage_eop;
  logic [5:0]         stage_bytes;
  logic               hdr_valid;
  logic [CONN_W-1:0]  hdr_conn;
  logic [PSN_W-1:0]   hdr_qpn;
  logic [PSN_W-1:0]   hdr_psn;
  logic [7:0]         hdr_opcode;
  logic               hdr_error;
  logic               end_valid;
  logic               end_frame_error;
  logic               end_header_error;
  logic               end_unsupported;
  logic               end_icrc_error;
  logic [63:0]        end_va;
  logic [31:0]        end_rkey;
  logic               end_dma_nonzero;
  logic [LEN_W-1:0]   end_payload_len;
  logic [7:0]         end_beats;
  logic               ev_header_errors;
  logic               ev_opcode_drops;
  logic               ev_icrc_errors;
  logic               ev_frame_errors;

  parser dut (.*);

  initial forever #0.4706ns clk = ~clk;

  string test_name;
  int    seed;
  int    errors = 0;
  int    cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // =========================================================================
  // Frame model
  // =========================================================================

  typedef struct {
    byte unsigned bytes[$];
    bit           frame_err;
    // expected results
    bit           hdr_error;
    bit           header_error;
    bit           unsupported;
    bit           icrc_error;
    bit           reth;
    int           payload;
    logic [23:0]  qpn;
    logic [23:0]  psn;
    logic [7:0]   opcode;
    logic [63:0]  va;
    logic [31:0]  rkey;
    bit           dma_nonzero;
    int           beats;
  } frame_t;

  function automatic logic [31:0] crc_byte(logic [31:0] crc, byte unsigned value);
    for (int k = 0; k < 8; k++) begin
      logic feedback;
      feedback = crc[0] ^ value[k];
      crc = crc >> 1;
      if (feedback)
        crc ^= 32'hEDB88320;
    end
    return crc;
  endfunction

  // ICRC as defined: eight 0xFF bytes, then frame bytes 14 up to the ICRC
  // with the variant fields replaced by 0xFF
  function automatic logic [31:0] icrc_of(ref byte unsigned bytes[$]);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < 8; i++)
      crc = crc_byte(crc, 8'hFF);
    for (int i = 14; i < bytes.size() - 4; i++)
      crc = crc_byte(crc, (i inside {15, 22, 24, 25, 40, 41, 46}) ? 8'hFF : bytes[i]);
    return ~crc;
  endfunction

  function automatic int field(ref byte unsigned bytes[$], input int at, input int width);
    int value;
    value = 0;
    for (int i = 0; i < width; i++)
      value = (value << 8) | ((at + i < bytes.size()) ? int'(bytes[at + i]) : 0);
    return value;
  endfunction

  // The reference classification, from the interface specification only
  function automatic void classify(ref frame_t f);
    int  length;
    int  total;
    int  pad;
    bit  check_fail;
    length = f.bytes.size();
    total  = field(f.bytes, 16, 2);
    f.opcode = field(f.bytes, 42, 1);
    pad      = (field(f.bytes, 43, 1) >> 4) & 3;
    f.reth   = (f.opcode == 8'h06) || (f.opcode == 8'h0A);
    f.qpn    = field(f.bytes, 47, 3);
    f.psn    = field(f.bytes, 51, 3);
    f.va     = {32'(field(f.bytes, 54, 4)), 32'(field(f.bytes, 58, 4))};
    f.rkey   = field(f.bytes, 62, 4);
    f.dma_nonzero = field(f.bytes, 66, 4) != 0;
    f.beats  = (length + 31) / 32;
    f.payload = total - 20 - 8 - 12 - (f.reth ? 16 : 0) - pad - 4;
    check_fail = (field(f.bytes, 12, 2) != 16'h0800)
              || (field(f.bytes, 14, 1) != 8'h45)
              || (field(f.bytes, 23, 1) != 17)
              || (field(f.bytes, 36, 2) != 4791)
              || (field(f.bytes, 38, 2) != ((total - 20) & 16'hFFFF))
              || ((field(f.bytes, 43, 1) & 8'h0F) != 0)
              || (length < 54);
    f.unsupported  = (length > 42) && !(f.opcode inside {8'h06, 8'h07, 8'h08, 8'h0A});
    f.hdr_error    = check_fail || f.unsupported || (length <= 32);
    f.header_error = check_fail || (total != length - 14) || (f.payload < 0)
                  || (f.payload > 4096) || (length <= 32);
    if (length >= 18)
      f.icrc_error = (icrc_of(f.bytes) != {8'(field(f.bytes, length - 1, 1)), 8'(field(f.bytes, length - 2, 1)),
                                            8'(field(f.bytes, length - 3, 1)), 8'(field(f.bytes, length - 4, 1))});
  endfunction

  // A correct frame of the given opcode, payload and pad
  function automatic void build(ref frame_t f, input logic [7:0] opcode, input int payload, input int pad);
    int  total;
    bit  with_reth;
    logic [31:0] icrc;
    with_reth = (opcode == 8'h06) || (opcode == 8'h0A);
    total = 20 + 8 + 12 + (with_reth ? 16 : 0) + payload + pad + 4;
    f.bytes.delete();
    for (int i = 0; i < 12; i++)
      f.bytes.push_back($urandom());
    f.bytes.push_back(8'h08);
    f.bytes.push_back(8'h00);
    // IPv4
    f.bytes.push_back(8'h45);
    f.bytes.push_back($urandom());
    f.bytes.push_back(8'(total >> 8));
    f.bytes.push_back(8'(total));
    for (int i = 0; i < 4; i++)
      f.bytes.push_back($urandom());
    f.bytes.push_back($urandom());
    f.bytes.push_back(8'd17);
    for (int i = 0; i < 10; i++)
      f.bytes.push_back($urandom());
    // UDP
    f.bytes.push_back($urandom());
    f.bytes.push_back($urandom());
    f.bytes.push_back(8'h12);
    f.bytes.push_back(8'hB7);
    f.bytes.push_back(8'((total - 20) >> 8));
    f.bytes.push_back(8'(total - 20));
    f.bytes.push_back($urandom());
    f.bytes.push_back($urandom());
    // BTH
    f.bytes.push_back(opcode);
    f.bytes.push_back(8'(pad << 4) | 8'($urandom_range(0, 3) << 6));
    for (int i = 0; i < 10; i++)
      f.bytes.push_back($urandom());
    // RETH and payload
    if (with_reth) begin
      int dma_mode;
      int only_byte;
      dma_mode  = $urandom_range(0, 2);
      only_byte = $urandom_range(12, 15);
      for (int i = 0; i < 16; i++)
        f.bytes.push_back((i < 12) ? 8'($urandom())
                        : (dma_mode == 0) ? 8'h00
                        : (dma_mode == 1) ? ((i == only_byte) ? 8'($urandom_range(1, 255)) : 8'h00)
                        : 8'($urandom()));
    end
    for (int i = 0; i < payload + pad; i++)
      f.bytes.push_back($urandom());
    for (int i = 0; i < 4; i++)
      f.bytes.push_back(8'h00);
    icrc = icrc_of(f.bytes);
    for (int i = 0; i < 4; i++)
      f.bytes[f.bytes.size() - 4 + i] = icrc[8*i +: 8];
    f.frame_err = 1'b0;
  endfunction

  // One fault of the kinds the parser must find
  function automatic void spoil(ref frame_t f, input int kind);
    int length;
    length = f.bytes.size();
    case (kind)
      0:  f.bytes[12] ^= 8'h01;                          // EtherType
      1:  f.bytes[14] = 8'h46;                           // IHL
      2:  f.bytes[23] = 8'd6;                            // protocol
      3:  f.bytes[37] ^= 8'h01;                          // UDP port
      4:  f.bytes[39] ^= 8'h04;                          // UDP length
      5:  f.bytes[43] |= 8'h01;                          // TVer
      6:  begin                                          // total length, UDP kept consistent
            f.bytes[17] += 8'd1;
            f.bytes[39] += 8'd1;
          end
      7:  f.bytes[42] = 8'h04;                           // opcode
      8:  f.bytes[$urandom_range(47, length - 1)] ^= 8'h10;  // ICRC
      9:  f.frame_err = 1'b1;
      10: begin                                          // variant fields change, ICRC holds
            f.bytes[15] ^= 8'hA5;
            f.bytes[22] ^= 8'h5A;
            f.bytes[24] ^= 8'h33;
            f.bytes[25] ^= 8'hCC;
            f.bytes[40] ^= 8'h0F;
            f.bytes[41] ^= 8'hF0;
            f.bytes[46] ^= 8'h81;
          end
      11: while (f.bytes.size() > $urandom_range(1, 53))  // truncated
            void'(f.bytes.pop_back());
      default: ;
    endcase
  endfunction

  // =========================================================================
  // Stimulus and expectations
  // =========================================================================

  typedef struct {
    int     at_cycle;
    int     frame;
  } event_t;

  frame_t frames[$];
  event_t expect_hdr[$];
  event_t expect_end[$];
  logic [BEAT_W-1:0] sent_data[$];
  logic [8:0]        sent_ctrl[$];
  int                sent_cycle[$];
  int                gap_percent;

  // Beats are driven at the falling edge, so a beat driven while cycle is N
  // enters the parser at the edge that ends cycle N.
  task automatic send(input int index);
    frame_t f;
    int     length;
    int     beats;
    f      = frames[index];
    length = f.bytes.size();
    beats  = (length + 31) / 32;
    for (int b = 0; b < beats; b++) begin
      int                valid_bytes;
      logic [BEAT_W-1:0] data;
      while ($urandom_range(0, 99) < gap_percent) begin
        @(negedge clk);
        beat_valid = 1'b0;
      end
      valid_bytes = (b == beats - 1) ? length - 32 * b : 32;
      for (int i = 0; i < 32; i++)
        data[8*i +: 8] = (i < valid_bytes) ? f.bytes[32 * b + i] : 8'($urandom());
      @(negedge clk);
      beat_valid = 1'b1;
      beat_data  = data;
      beat_sop   = (b == 0);
      beat_eop   = (b == beats - 1);
      beat_bytes = 6'(valid_bytes);
      beat_error = (b == beats - 1) && f.frame_err;
      sent_data.push_back(data);
      sent_ctrl.push_back({(b == 0), (b == beats - 1), 1'b0, 6'(valid_bytes)});
      sent_cycle.push_back(cycle);
      if (b == 1 || beats == 1)
        expect_hdr.push_back('{cycle + 1, index});
      if (b == beats - 1)
        expect_end.push_back('{cycle + 2, index});
    end
    @(negedge clk);
    beat_valid = 1'b0;
  endtask

  // =========================================================================
  // Monitors
  // =========================================================================

  int stage_seen = 0;
  int count_header = 0;
  int count_opcode = 0;
  int count_icrc = 0;
  int count_frame = 0;
  int ends_seen = 0;

  task automatic fail(input string message);
    if (errors < 10)
      $display("BENCH FAIL: %s at cycle %0d", message, cycle);
    errors++;
  endtask

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      // staging stream: every beat, one cycle later
      if (stage_valid === 1'b1) begin
        if (stage_seen >= sent_data.size())
          fail("stage beat that was never sent");
        else begin
          if (cycle != sent_cycle[stage_seen] + 1)
            fail("stage beat late");
          if (stage_data !== sent_data[stage_seen] || {stage_sop, stage_eop, 1'b0, stage_bytes} !== sent_ctrl[stage_seen])
            fail("stage beat differs");
        end
        stage_seen++;
      end

      if (hdr_valid === 1'b1) begin
        if (expect_hdr.size() == 0)
          fail("unexpected header event");
        else begin
          event_t e;
          frame_t f;
          e = expect_hdr.pop_front();
          f = frames[e.frame];
          if (cycle != e.at_cycle)
            fail($sformatf("header event of frame %0d in cycle %0d, expected %0d", e.frame, cycle, e.at_cycle));
          if (hdr_error !== f.hdr_error)
            fail($sformatf("frame %0d hdr_error %0d, expected %0d", e.frame, hdr_error, f.hdr_error));
          if (!f.hdr_error && (hdr_qpn !== f.qpn || hdr_conn !== f.qpn[6:0] || hdr_psn !== f.psn
                               || hdr_opcode !== f.opcode))
            fail($sformatf("frame %0d header fields", e.frame));
        end
      end

      if (end_valid === 1'b1) begin
        if (expect_end.size() == 0)
          fail("unexpected end event");
        else begin
          event_t e;
          frame_t f;
          e = expect_end.pop_front();
          f = frames[e.frame];
          ends_seen++;
          if (cycle != e.at_cycle)
            fail($sformatf("end event of frame %0d in cycle %0d, expected %0d", e.frame, cycle, e.at_cycle));
          if (end_frame_error !== f.frame_err || end_header_error !== f.header_error
              || end_unsupported !== f.unsupported || end_beats !== 8'(f.beats))
            fail($sformatf("frame %0d end flags %0d%0d%0d beats %0d, expected %0d%0d%0d beats %0d", e.frame,
                           end_frame_error, end_header_error, end_unsupported, end_beats,
                           f.frame_err, f.header_error, f.unsupported, f.beats));
          if (f.bytes.size() >= 18 && end_icrc_error !== f.icrc_error)
            fail($sformatf("frame %0d end_icrc_error %0d, expected %0d", e.frame, end_icrc_error, f.icrc_error));
          if (!f.header_error && end_payload_len !== LEN_W'(f.payload))
            fail($sformatf("frame %0d payload %0d, expected %0d", e.frame, end_payload_len, f.payload));
          if (!f.header_error && f.reth && (end_va !== f.va || end_rkey !== f.rkey || end_dma_nonzero !== f.dma_nonzero))
            fail($sformatf("frame %0d RETH fields", e.frame));
          // drop order: frame, header, opcode, ICRC
          if (ev_frame_errors !== f.frame_err
              || ev_header_errors !== (!f.frame_err && f.header_error)
              || ev_opcode_drops !== (!f.frame_err && !f.header_error && f.unsupported)
              || ev_icrc_errors !== (!f.frame_err && !f.header_error && !f.unsupported && f.icrc_error))
            fail($sformatf("frame %0d events %0d%0d%0d%0d", e.frame,
                           ev_frame_errors, ev_header_errors, ev_opcode_drops, ev_icrc_errors));
        end
      end else if (ev_frame_errors || ev_header_errors || ev_opcode_drops || ev_icrc_errors) begin
        fail("event pulse without an end event");
      end
      count_frame  += ev_frame_errors;
      count_header += ev_header_errors;
      count_opcode += ev_opcode_drops;
      count_icrc   += ev_icrc_errors;
    end
  end

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    int count;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "good";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    rst_n      = 1'b0;
    beat_valid = 1'b0;
    beat_sop   = 1'b0;
    beat_eop   = 1'b0;
    beat_bytes = '0;
    beat_error = 1'b0;
    gap_percent = 0;

    count = 300;
    for (int i = 0; i < count; i++) begin
      frame_t f;
      logic [7:0] opcode;
      int payload;
      int pick;
      opcode = 8'h06 + 8'($urandom_range(0, 3));
      if (opcode == 8'h09)
        opcode = 8'h0A;
      pick = $urandom_range(0, 99);
      payload = (pick < 40) ? $urandom_range(0, 40)
              : (pick < 90) ? $urandom_range(41, 1500)
              :               $urandom_range(1501, 4096);
      build(f, opcode, payload, $urandom_range(0, 3));
      case (test_name)
        "good":  ;
        "faults": if ($urandom_range(0, 99) < 60) begin
                   spoil(f, $urandom_range(0, 11));
                   if ($urandom_range(0, 99) < 20)
                     spoil(f, $urandom_range(0, 11));
                 end
        "short": if ($urandom_range(0, 99) < 60)
                   spoil(f, 11);
        default: ;
      endcase
      classify(f);
      frames.push_back(f);
    end
    if (test_name == "faults")
      gap_percent = 20;

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    for (int i = 0; i < frames.size(); i++)
      send(i);
    repeat (10) @(posedge clk);

    if (ends_seen != frames.size())
      fail($sformatf("%0d end events for %0d frames", ends_seen, frames.size()));
    if (expect_hdr.size() != 0)
      fail($sformatf("%0d header events missing", expect_hdr.size()));
    if (stage_seen != sent_data.size())
      fail($sformatf("%0d stage beats for %0d sent", stage_seen, sent_data.size()));
    $display("frames %0d: header errors %0d, opcode drops %0d, ICRC errors %0d, frame errors %0d",
             frames.size(), count_header, count_opcode, count_icrc, count_frame);
    if (test_name == "good" && count_header + count_opcode + count_icrc + count_frame != 0)
      fail("drops on good frames");
    if (test_name == "faults" && (count_header == 0 || count_opcode == 0 || count_icrc == 0 || count_frame == 0))
      fail("a drop reason was never exercised");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(1ms);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
