// ===========================================================================
// parser.sv -- header fields, header checks and ICRC
// ===========================================================================

module parser
  import zlarin_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               beat_valid,
  input  logic [BEAT_W-1:0]  beat_data,
  input  logic               beat_sop,
  input  logic               beat_eop,
  input  logic [5:0]         beat_bytes,
  input  logic               beat_error,

  output logic               stage_valid,
  output logic [BEAT_W-1:0]  stage_data,
  output logic               stage_sop,
  output logic               stage_eop,
  output logic [5:0]         stage_bytes,

  output logic               hdr_valid,
  output logic [CONN_W-1:0]  hdr_conn,
  output logic [PSN_W-1:0]   hdr_qpn,
  output logic [PSN_W-1:0]   hdr_psn,
  output logic [7:0]         hdr_opcode,
  output logic               hdr_error,

  output logic               end_valid,
  output logic               end_frame_error,
  output logic               end_header_error,
  output logic               end_unsupported,
  output logic               end_icrc_error,
  output logic [63:0]        end_va,
  output logic [31:0]        end_rkey,
  output logic               end_dma_nonzero,
  output logic [LEN_W-1:0]   end_payload_len,
  output logic [7:0]         end_beats,

  output logic               ev_header_errors,
  output logic               ev_opcode_drops,
  output logic               ev_icrc_errors,
  output logic               ev_frame_errors
);

  // ---------------------------------------------------------------- header values
  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [7:0]  IPV4_VERSION   = 8'h45;
  localparam logic [7:0]  IPV4_UDP       = 8'd17;
  localparam logic [15:0] ROCE_PORT      = 16'd4791;
  localparam logic [16:0] MAX_PAYLOAD_17 = 17'(MAX_PAYLOAD);

  // ---------------------------------------------------------------- ICRC constants
  // Reflected CRC-32 of IEEE 802.3. A good frame, with its ICRC included,
  // leaves the register at CRC_RESIDUE before the final inversion.
  localparam logic [31:0] CRC_POLY    = 32'hEDB88320;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  function automatic logic [31:0] crc_shift(input logic [31:0] state);
    return state[0] ? ((state >> 1) ^ CRC_POLY) : (state >> 1);
  endfunction

  // Bit j of the register after a 32-byte block, from a zero register,
  // as a mask over the block's bits. Beat bit k enters the register as
  // CRC_POLY and is then shifted by the 255 - k bits that follow it.
  function automatic logic [BEAT_W-1:0] crc_row(input int j);
    logic [31:0]       column;
    logic [BEAT_W-1:0] row;
    column = CRC_POLY;
    for (int k = BEAT_W - 1; k >= 0; k--) begin
      row[k] = column[j];
      column = crc_shift(column);
    end
    return row;
  endfunction

  // The last beat is processed with its missing bytes as zeros, which
  // shifts a good register on by 8 bits per missing byte. The residue is
  // compared after the same shift instead of undoing it.
  function automatic logic [31:0] crc_residue(input int valid_bytes);
    logic [31:0] state;
    state = CRC_RESIDUE;
    for (int b = 0; b < 8 * (32 - valid_bytes); b++)
      state = crc_shift(state);
    return state;
  endfunction

  // =========================================================================
  // Beat position
  // =========================================================================

  logic [7:0] beat_number;
  logic [7:0] beat_index;
  logic       in_beat0;
  logic       in_beat1;
  logic       in_beat2;

  assign beat_index = beat_sop ? 8'd0 : beat_number;
  assign in_beat0   = beat_valid && beat_sop;
  assign in_beat1   = beat_valid && !beat_sop && (beat_number == 8'd1);
  assign in_beat2   = beat_valid && !beat_sop && (beat_number == 8'd2);

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_number <= '0;
    else if (beat_valid)
      beat_number <= (beat_index == 8'hFF) ? 8'hFF : beat_index + 8'd1;
  end

  // bytes of the incoming beat
  logic [31:0][7:0] in_byte;

  assign in_byte = beat_data;

  // =========================================================================
  // Beat 0: Ethernet and IPv4
  // =========================================================================

  logic        base_ok;
  logic [15:0] total_length;

  always_ff @(posedge clk) begin
    if (in_beat0) begin
      base_ok      <= ({in_byte[12], in_byte[13]} == ETHERTYPE_IPV4)
                   && (in_byte[14] == IPV4_VERSION)
                   && (in_byte[23] == IPV4_UDP);
      total_length <= {in_byte[16], in_byte[17]};
    end
  end

  // =========================================================================
  // Beat 1: UDP and BTH, header event
  // =========================================================================

  // bytes 32 to 63 of the frame, offsets within beat 1
  logic [15:0] udp_port;
  logic [15:0] udp_length;
  logic [7:0]  opcode;
  logic [5:0]  bth_flags;
  logic        supported;
  logic        reth;
  logic        short_beat1;
  logic        check_fail;
  logic [16:0] payload_base;
  logic [16:0] payload_next;

  assign udp_port    = {in_byte[4], in_byte[5]};
  assign udp_length  = {in_byte[6], in_byte[7]};
  assign opcode      = in_byte[10];
  assign bth_flags   = in_byte[11][5:0];
  assign supported   = (opcode == OP_WRITE_FIRST) || (opcode == OP_WRITE_MIDDLE)
                    || (opcode == OP_WRITE_LAST)  || (opcode == OP_WRITE_ONLY);
  assign reth        = (opcode == OP_WRITE_FIRST) || (opcode == OP_WRITE_ONLY);
  // the PSN ends at frame byte 53
  assign short_beat1 = beat_eop && (beat_bytes < 6'd22);
  assign check_fail  = !base_ok
                    || (udp_port != ROCE_PORT)
                    || (udp_length != total_length - 16'd20)
                    || (bth_flags[3:0] != 4'd0)
                    || short_beat1;

  // Payload: IPv4 total length less IPv4, UDP and BTH headers and the ICRC
  // (44 bytes), the RETH and the pad. Negative means shorter than the headers.
  assign payload_base = {1'b0, total_length} - 17'd44;
  assign payload_next = payload_base - (reth ? 17'd16 : 17'd0) - 17'(bth_flags[5:4]);

  logic        packet_check_fail;
  logic        packet_supported;
  logic [16:0] packet_payload;
  logic [63:0] packet_va;
  logic [31:0] packet_rkey;
  logic        packet_dma_nonzero;

  always_ff @(posedge clk) begin
    if (in_beat1) begin
      packet_check_fail <= check_fail;
      // a frame that ends before its opcode is a header error only
      packet_supported  <= supported || (beat_eop && beat_bytes < 6'd11);
      packet_payload    <= payload_next;
      packet_va         <= {in_byte[22], in_byte[23], in_byte[24], in_byte[25],
                            in_byte[26], in_byte[27], in_byte[28], in_byte[29]};
      packet_rkey[31:16] <= {in_byte[30], in_byte[31]};
    end
    if (in_beat2) begin
      packet_rkey[15:0]  <= {in_byte[0], in_byte[1]};
      packet_dma_nonzero <= ({in_byte[2], in_byte[3], in_byte[4], in_byte[5]} != 32'd0);
    end
  end

  // A one-beat packet has no BTH, so its header event follows its only
  // beat and carries hdr_error.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
      hdr_error <= 1'b0;
    end else begin
      hdr_valid <= in_beat1 || (in_beat0 && beat_eop);
      hdr_error <= !in_beat1 || check_fail || !supported;
    end
  end

  always_ff @(posedge clk) begin
    hdr_opcode <= opcode;
    hdr_qpn    <= {in_byte[15], in_byte[16], in_byte[17]};
    hdr_conn   <= in_byte[17][CONN_W-1:0];
    hdr_psn    <= {in_byte[19], in_byte[20], in_byte[21]};
  end

  // =========================================================================
  // ICRC
  // =========================================================================

  // Masked beat. The CRC register starts at zero, so the inverted initial
  // value becomes four zero bytes ahead of the message, and leading zeros
  // change nothing: beat 0 carries zeros in bytes 0 to 9, then the last
  // four of the eight 0xFF bytes in bytes 10 to 13, then the frame from
  // byte 14 with the variant fields forced to 0xFF.
  logic [BEAT_W-1:0] crc_input;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic keep;
      logic force_ones;
      logic force_zero;
      keep       = (6'(i) < beat_bytes);
      force_ones = (beat_sop && (i inside {10, 11, 12, 13, 15, 22, 24, 25}))
                || (!beat_sop && beat_number == 8'd1 && (i inside {8, 9, 14}));
      force_zero = beat_sop && (i < 10);
      crc_input[8*i +: 8] = !keep       ? 8'h00
                          : force_ones  ? 8'hFF
                          : force_zero  ? 8'h00
                          :               in_byte[i];
    end
  end

  // stage 1: the block's own contribution
  logic [31:0] block_crc;
  logic [31:0] block_crc_next;
  logic        block_valid;
  logic        block_first;
  logic        block_last;
  logic [4:0]  block_last_bytes;

  // stage 2: the running register
  logic [31:0] crc_state;
  logic [31:0] crc_carry;
  logic [31:0] crc_next;

  for (genvar j = 0; j < 32; j++) begin : g_crc
    localparam logic [BEAT_W-1:0] ROW = crc_row(j);
    assign block_crc_next[j] = ^(crc_input & ROW);
    // The register's 32 bits enter exactly as the block's first 32 bits do
    assign crc_carry[j] = ^(crc_state & ROW[31:0]);
  end

  assign crc_next = (block_first ? 32'd0 : crc_carry) ^ block_crc;

  logic [31:0] residue_table [32];

  for (genvar n = 0; n < 32; n++) begin : g_residue
    localparam logic [31:0] RESIDUE = crc_residue(n + 1);
    assign residue_table[n] = RESIDUE;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    block_crc        <= block_crc_next;
    block_first      <= beat_sop;
    block_last       <= beat_eop;
    block_last_bytes <= 5'(beat_bytes - 6'd1);
    if (block_valid)
      crc_state <= crc_next;
  end

  // =========================================================================
  // End of packet
  // =========================================================================

  // The end is assembled one cycle after the eop beat, beside the final
  // ICRC step. The next packet overwrites the per-packet registers no
  // earlier than its beat 1, one cycle after that.
  logic        eop_frame_error;
  logic [7:0]  eop_index;
  logic [16:0] frame_end;
  logic        length_ok;
  logic        short_packet;
  logic        payload_negative;
  logic        payload_too_long;
  logic        header_error_now;
  logic        unsupported_now;
  logic        icrc_error_now;

  always_ff @(posedge clk) begin
    if (beat_valid && beat_eop) begin
      eop_frame_error <= beat_error;
      eop_index       <= beat_index;
    end
  end

  // frame length is 32 * index + bytes and must equal total length + 14
  assign frame_end        = {1'b0, total_length} + 17'd13;
  assign length_ok        = (frame_end == {4'd0, eop_index, block_last_bytes});
  assign short_packet     = (eop_index == 8'd0);
  assign payload_negative = packet_payload[16];
  assign payload_too_long = !packet_payload[16] && (packet_payload > MAX_PAYLOAD_17);
  assign header_error_now = short_packet || packet_check_fail || !length_ok
                         || payload_negative || payload_too_long;
  assign unsupported_now  = !short_packet && !packet_supported;
  assign icrc_error_now   = (crc_next != residue_table[block_last_bytes]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid        <= 1'b0;
      end_frame_error  <= 1'b0;
      end_header_error <= 1'b0;
      end_unsupported  <= 1'b0;
      end_icrc_error   <= 1'b0;
      ev_frame_errors  <= 1'b0;
      ev_header_errors <= 1'b0;
      ev_opcode_drops  <= 1'b0;
      ev_icrc_errors   <= 1'b0;
    end else begin
      end_valid        <= block_valid && block_last;
      end_frame_error  <= eop_frame_error;
      end_header_error <= header_error_now;
      end_unsupported  <= unsupported_now;
      end_icrc_error   <= icrc_error_now;

      // one count per packet, for the first reason in the drop order
      ev_frame_errors  <= block_valid && block_last && eop_frame_error;
      ev_header_errors <= block_valid && block_last && !eop_frame_error && header_error_now;
      ev_opcode_drops  <= block_valid && block_last && !eop_frame_error && !header_error_now
                       && unsupported_now;
      ev_icrc_errors   <= block_valid && block_last && !eop_frame_error && !header_error_now
                       && !unsupported_now && icrc_error_now;
    end
  end

  always_ff @(posedge clk) begin
    end_va          <= packet_va;
    end_rkey        <= packet_rkey;
    end_dma_nonzero <= packet_dma_nonzero;
    end_payload_len <= packet_payload[LEN_W-1:0];
    end_beats       <= (eop_index == 8'hFF) ? 8'hFF : eop_index + 8'd1;
  end

  // =========================================================================
  // Staging stream
  // =========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= beat_valid;
  end

  always_ff @(posedge clk) begin
    stage_data  <= beat_data;
    stage_sop   <= beat_sop;
    stage_eop   <= beat_eop;
    stage_bytes <= beat_bytes;
  end

endmodule
