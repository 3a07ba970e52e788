.. ===========================================================================
.. parser.rst -- parser unit description
.. ===========================================================================

======
Parser
======

The parser (``u_parser``, module ``parser``) takes the beats of admitted
packets from the RX front, passes them on to the reorder buffer one cycle
later, extracts the header fields, makes the header and length checks of
section 2.3 of the Zlarin-RMT interface specification and checks the ICRC
of section 2.4. It sends one header event and one end event per packet to
the sequence unit, as section 6.3 of the Zlarin-RMT specification
describes. It runs on core_clk and never stalls.

1. Ports
========

The ports are listed below. The beat inputs have the meanings of section
6.1 of the Zlarin-RMT specification.

=================  =====  =====  ==================================================
Port               Width  Dir    Function
=================  =====  =====  ==================================================
clk, rst_n         1      in     core clock and synchronized core reset
beat_*             --     in     beat from the RX front
stage_valid        1      out    the beat, one cycle later
stage_data         256    out
stage_sop          1      out
stage_eop          1      out
stage_bytes        6      out
hdr_valid          1      out    header event
hdr_conn           7      out    destination QP bits 6:0
hdr_qpn            24     out    destination QP
hdr_psn            24     out    PSN
hdr_opcode         8      out    BTH opcode
hdr_error          1      out    a header check or the opcode check failed, or the
                                 packet ends before its PSN
end_valid          1      out    end event
end_frame_error    1      out    beat_error of the eop beat
end_header_error   1      out    any header error, lengths included
end_unsupported    1      out    the opcode is present and not served
end_icrc_error     1      out    ICRC failed
end_va             64     out    RETH virtual address
end_rkey           32     out    RETH rkey
end_dma_nonzero    1      out    RETH DMA length is not 0
end_payload_len    13     out    payload bytes, valid without a header error
end_beats          8      out    beats of the packet, 1 to 131
ev_header_errors   1      out    packet dropped for a header error
ev_opcode_drops    1      out    packet dropped for its opcode
ev_icrc_errors     1      out    packet dropped for its ICRC
ev_frame_errors    1      out    packet dropped for its frame error or abandonment
=================  =====  =====  ==================================================

2. Timing
=========

The cycles of a packet are given below, counted from the cycle in which a
beat is at the parser's inputs.

=====================  ==========================================================
Output                 Cycle
=====================  ==========================================================
stage beat             one cycle after the beat
header event           one cycle after beat 1, or after the only beat of a
                       one-beat packet
end event and counter  two cycles after the eop beat
event
=====================  ==========================================================

The header event thus leaves within the 7-cycle decision budget from the
FIFO head to the sequence unit's decision register. Header events and end
events each keep stream order, and at most one of each leaves per cycle. A
header event of one packet can leave in the same cycle as the end event of
an earlier packet.

3. Checks
=========

Beat 0 gives the EtherType, IPv4 version and IHL, protocol and total
length. The first three are reduced to one flag and stored with the total
length. Beat 1 gives the UDP port and length, the BTH opcode, flags,
destination QP and PSN, the RETH address and the upper half of the rkey.
Beat 2 gives the lower half of the rkey and the DMA length, of which only
a flag for a nonzero value is kept. The results that the end event
needs are kept until the eop beat. The next packet's beats overwrite them
only after the end event has been registered.

A header error is any of the conditions listed below.

* A check of the table in section 2.3 of the interface specification fails
  (the opcode aside), including TVer not zero.
* The packet ends in beat 0, or beat 1 ends before frame byte 54.
* The frame length, 32 x (beats - 1) + bytes of the eop beat, is not the
  IPv4 total length plus 14.
* The payload, total length - 44 - 16 (with RETH) - pad, is negative or
  over 4096.

end_unsupported is set for an opcode other than 0x06, 0x07, 0x08 and 0x0A
if the frame reaches byte 42. hdr_error also carries the opcode check, so
that the sequence unit does not look up a packet that will be dropped.
end_va, end_rkey and end_payload_len are meaningful only for packets
without a header error, and end_va, end_rkey and end_dma_nonzero only for
WRITE FIRST and WRITE ONLY.

The counter events follow the drop order of section 3.6 of the interface
specification: a packet is counted once, for the first of frame error,
header error, unsupported opcode and ICRC error that holds.

4. ICRC
=======

The CRC register starts at zero for each packet. An initial value of
0xFFFFFFFF is the same as inverting the first four bytes with a zero
register, and leading zero bytes leave a zero register unchanged, so beat 0
is processed with bytes 0 to 9 as 0x00 and bytes 10 to 13 as 0xFF. This
stands for the eight 0xFF bytes and aligns the covered bytes to the beats.
The variant fields (frame bytes 15, 22, 24, 25, 40, 41 and 46) are forced
to 0xFF, and bytes past beat_bytes to 0x00. The ICRC bytes are processed
too.

The pipeline is listed below.

=====  ======================================================================
Cycle  Work
=====  ======================================================================
0      mask the beat, XOR tree of the 256 bits into 32 (``block_crc``)
1      fold the register into the new block: the register's 32 bits enter as
       the block's first 32 bits do, so the same rows serve
       (``crc_state``); at an eop, compare and register the end event
=====  ======================================================================

A good frame leaves the register at the residue 0xDEBB20E3. Because the
eop beat is processed as a full block with zero bytes after its end, the
register of a good frame is the residue shifted on by 8 bits per missing
byte. The 32 shifted residues are constants (``g_residue``), so the check
is one compare. The XOR rows and residues are computed at elaboration by
constant functions from the polynomial.

5. Resets
=========

The core reset clears the valid outputs, the event outputs, the beat
counter and the CRC pipeline's valid flag. The data paths, the CRC register
and the per-packet registers have no reset; each is loaded before it is
used.
