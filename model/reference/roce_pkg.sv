// ===========================================================================
// roce_pkg.sv -- RoCE v2 frame builder, parser and ICRC
// ===========================================================================

package roce_pkg;

  typedef byte unsigned frame_t[$];

  // ---------------------------------------------------------------- constants
  localparam bit [7:0]  OP_WRITE_FIRST  = 8'h06;
  localparam bit [7:0]  OP_WRITE_MIDDLE = 8'h07;
  localparam bit [7:0]  OP_WRITE_LAST   = 8'h08;
  localparam bit [7:0]  OP_WRITE_ONLY   = 8'h0A;
  localparam bit [7:0]  OP_SEND_ONLY    = 8'h04;
  localparam bit [7:0]  OP_READ_REQUEST = 8'h0C;

  localparam int        HEADER_BYTES    = 54;      // Ethernet, IPv4, UDP, BTH
  localparam int        RETH_BYTES      = 16;
  localparam int        ICRC_BYTES      = 4;
  localparam int        MAX_PAYLOAD     = 4096;
  localparam int        MIN_FRAME       = HEADER_BYTES + ICRC_BYTES;
  localparam bit [15:0] ROCE_UDP_PORT   = 16'd4791;

  // ---------------------------------------------------------------- packet description
  typedef struct {
    bit [7:0]  opcode;
    bit [23:0] dest_qp;
    bit [23:0] psn;
    bit [63:0] va;
    bit [31:0] rkey;
    bit [31:0] dma_length;
    int        payload_length;
    bit [31:0] payload_seed;
    int        pad;              // -1 pads the payload to a multiple of 4
    bit [7:0]  tos;
    bit [7:0]  ttl;
    bit [15:0] udp_source;
    bit [7:0]  bth_reserved;
    bit        ack_request;
  } packet_t;

  typedef struct {
    bit        header_error;
    bit        unsupported;
    bit        icrc_error;
    bit [7:0]  opcode;
    bit [23:0] dest_qp;
    bit [6:0]  conn;
    bit [23:0] psn;
    bit [63:0] va;
    bit [31:0] rkey;
    bit [31:0] dma_length;
    bit        has_reth;
    int        payload_offset;
    int        payload_length;
  } parsed_t;

  // Static methods, so that each is compiled once however often it is called
  class roce;

    static function bit has_reth(bit [7:0] opcode);
      return opcode == OP_WRITE_FIRST || opcode == OP_WRITE_ONLY;
    endfunction

    static function bit is_write(bit [7:0] opcode);
      return opcode == OP_WRITE_FIRST || opcode == OP_WRITE_MIDDLE ||
             opcode == OP_WRITE_LAST  || opcode == OP_WRITE_ONLY;
    endfunction

    static function packet_t default_packet();
      packet_t p;
      p.opcode         = OP_WRITE_ONLY;
      p.dest_qp        = 24'h0;
      p.psn            = 24'h0;
      p.va             = 64'h0;
      p.rkey           = 32'h0;
      p.dma_length     = 32'h0;
      p.payload_length = 0;
      p.payload_seed   = 32'h0;
      p.pad            = -1;
      p.tos            = 8'h00;
      p.ttl            = 8'd64;
      p.udp_source     = 16'hC000;
      p.bth_reserved   = 8'h00;
      p.ack_request    = 1'b1;
      return p;
    endfunction

    // ------------------------------------------------------------ payload pattern
    static function byte unsigned payload_byte(bit [31:0] seed, int index);
      bit [31:0] x;
      x = seed ^ (32'(index) * 32'h9E3779B1);
      x = x ^ (x >> 15);
      x = x * 32'h2C1B3C6D;
      x = x ^ (x >> 12);
      x = x * 32'h297A2D39;
      x = x ^ (x >> 15);
      return x[7:0];
    endfunction

    // ------------------------------------------------------------ CRC-32
    static function bit [31:0] crc32_byte(bit [31:0] crc, byte unsigned data);
      crc = crc ^ 32'(data);
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
      return crc;
    endfunction

    static function bit [31:0] crc32(const ref frame_t data);
      bit [31:0] crc = 32'hFFFFFFFF;
      foreach (data[i])
        crc = crc32_byte(crc, data[i]);
      return ~crc;
    endfunction

    // Masked bytes enter the CRC as 0xFF, after eight 0xFF bytes for the LRH
    static function bit icrc_masked(int index);
      return index == 15 || index == 22 || index == 24 || index == 25 ||
             index == 40 || index == 41 || index == 46;
    endfunction

    static function bit [31:0] icrc(const ref frame_t frame);
      bit [31:0] crc = 32'hFFFFFFFF;
      for (int i = 0; i < 8; i++)
        crc = crc32_byte(crc, 8'hFF);
      for (int i = 14; i < frame.size() - ICRC_BYTES; i++)
        crc = crc32_byte(crc, icrc_masked(i) ? 8'hFF : frame[i]);
      return ~crc;
    endfunction

    static function void put16(ref frame_t frame, input int offset, input bit [15:0] value);
      frame[offset]     = value[15:8];
      frame[offset + 1] = value[7:0];
    endfunction

    static function void put24(ref frame_t frame, input int offset, input bit [23:0] value);
      frame[offset]     = value[23:16];
      frame[offset + 1] = value[15:8];
      frame[offset + 2] = value[7:0];
    endfunction

    static function void put32(ref frame_t frame, input int offset, input bit [31:0] value);
      put16(frame, offset, value[31:16]);
      put16(frame, offset + 2, value[15:0]);
    endfunction

    static function bit [15:0] get16(const ref frame_t frame, input int offset);
      return {frame[offset], frame[offset + 1]};
    endfunction

    static function bit [23:0] get24(const ref frame_t frame, input int offset);
      return {frame[offset], frame[offset + 1], frame[offset + 2]};
    endfunction

    static function bit [31:0] get32(const ref frame_t frame, input int offset);
      return {get16(frame, offset), get16(frame, offset + 2)};
    endfunction

    // Writes the ICRC over the frame's last four bytes
    static function void seal(ref frame_t frame);
      bit [31:0] crc = icrc(frame);
      int last = frame.size() - ICRC_BYTES;
      for (int i = 0; i < 4; i++)
        frame[last + i] = crc[8*i +: 8];
    endfunction

    static function int pad_of(packet_t p);
      if (p.pad >= 0)
        return p.pad;
      return (4 - (p.payload_length % 4)) % 4;
    endfunction

    // ------------------------------------------------------------ builder
    static function frame_t build_frame(packet_t p);
      frame_t    frame;
      int        reth   = has_reth(p.opcode) ? RETH_BYTES : 0;
      int        pad    = pad_of(p);
      int        length = HEADER_BYTES + reth + p.payload_length + pad + ICRC_BYTES;
      int        ip_length = length - 14;
      bit [31:0] checksum;
      int        offset;

      for (int i = 0; i < length; i++)
        frame.push_back(8'h00);

      // Ethernet
      put24(frame, 0, 24'h02_00_00);
      put24(frame, 3, 24'h00_00_01);
      put24(frame, 6, 24'h02_00_00);
      put24(frame, 9, 24'h00_00_02);
      put16(frame, 12, 16'h0800);

      // IPv4
      frame[14] = 8'h45;
      frame[15] = p.tos;
      put16(frame, 16, 16'(ip_length));
      put16(frame, 18, p.psn[15:0]);
      put16(frame, 20, 16'h4000);
      frame[22] = p.ttl;
      frame[23] = 8'd17;
      put32(frame, 26, 32'h0A00_0002);
      put32(frame, 30, 32'h0A00_0001);
      checksum = 0;
      for (int i = 14; i < 34; i += 2)
        checksum += 32'(get16(frame, i));
      checksum = (checksum & 32'hFFFF) + (checksum >> 16);
      checksum = (checksum & 32'hFFFF) + (checksum >> 16);
      put16(frame, 24, ~checksum[15:0]);

      // UDP
      put16(frame, 34, p.udp_source);
      put16(frame, 36, ROCE_UDP_PORT);
      put16(frame, 38, 16'(ip_length - 20));
      put16(frame, 40, 16'h0000);

      // BTH
      frame[42] = p.opcode;
      frame[43] = 8'(pad << 4);
      put16(frame, 44, 16'hFFFF);
      frame[46] = p.bth_reserved;
      put24(frame, 47, p.dest_qp);
      frame[50] = {p.ack_request, 7'b0};
      put24(frame, 51, p.psn);

      // RETH
      offset = HEADER_BYTES;
      if (reth != 0) begin
        put32(frame, 54, p.va[63:32]);
        put32(frame, 58, p.va[31:0]);
        put32(frame, 62, p.rkey);
        put32(frame, 66, p.dma_length);
        offset += RETH_BYTES;
      end

      for (int i = 0; i < p.payload_length; i++)
        frame[offset + i] = payload_byte(p.payload_seed, i);

      seal(frame);
      return frame;
    endfunction

    // ------------------------------------------------------------ parser
    static function parsed_t parse_frame(const ref frame_t frame);
      parsed_t r;
      int      length = frame.size();
      int      ip_length;
      int      pad;
      bit [31:0] crc;

      r = '{default: 0};
      if (length < MIN_FRAME) begin
        r.header_error = 1'b1;
        return r;
      end

      r.opcode   = frame[42];
      r.dest_qp  = get24(frame, 47);
      r.conn     = frame[49][6:0];
      r.psn      = get24(frame, 51);
      r.has_reth = has_reth(r.opcode);

      ip_length = int'(get16(frame, 16));
      pad       = int'(frame[43][5:4]);
      if (get16(frame, 12) != 16'h0800 || frame[14] != 8'h45 ||
          ip_length != length - 14 || frame[23] != 8'd17 ||
          get16(frame, 36) != ROCE_UDP_PORT || int'(get16(frame, 38)) != ip_length - 20 ||
          frame[43][3:0] != 4'h0)
        r.header_error = 1'b1;

      r.unsupported = !is_write(r.opcode);
      if (!r.unsupported) begin
        r.payload_offset = HEADER_BYTES + (r.has_reth ? RETH_BYTES : 0);
        r.payload_length = length - r.payload_offset - pad - ICRC_BYTES;
        if (r.payload_length < 0 || r.payload_length > MAX_PAYLOAD)
          r.header_error = 1'b1;
        if (r.has_reth && length >= HEADER_BYTES + RETH_BYTES) begin
          r.va   = {get32(frame, 54), get32(frame, 58)};
          r.rkey       = get32(frame, 62);
          r.dma_length = get32(frame, 66);
        end
      end

      crc = icrc(frame);
      r.icrc_error = crc != {frame[length - 1], frame[length - 2], frame[length - 3], frame[length - 4]};
      return r;
    endfunction

    // Beats of a frame as the assembler delivers them
    static function int frame_beats(int length);
      return (length + 31) / 32;
    endfunction

    static function int frame_chunks(int length);
      return (frame_beats(length) + 3) / 4;
    endfunction

  endclass

endpackage
