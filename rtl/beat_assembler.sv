// ===========================================================================
// beat_assembler.sv -- lane words to packet-aligned 256-bit beats
// ===========================================================================

module beat_assembler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,

  input  logic         lane0_valid,
  input  logic         lane0_more,
  input  logic [127:0] lane0_data,
  input  logic [7:0]   lane0_ctrl,
  input  logic         lane0_gap,
  input  logic [3:0]   lane0_lost,
  output logic         lane0_pop,

  input  logic         lane1_valid,
  input  logic         lane1_more,
  input  logic [127:0] lane1_data,
  input  logic [7:0]   lane1_ctrl,
  input  logic         lane1_gap,
  input  logic [3:0]   lane1_lost,
  output logic         lane1_pop,

  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         beat_sop,
  output logic         beat_eop,
  output logic [5:0]   beat_bytes,
  output logic         beat_error,
  output logic         admit,
  input  logic         admit_ok,

  output logic         ev_rx_packets,
  output logic         ev_staging_drops,
  output logic         ev_lane_resyncs
);

  // ---------------------------------------------------------------- word control bits
  localparam int CTRL_SOP       = 0;
  localparam int CTRL_EOP       = 1;
  localparam int CTRL_LAST_LOW  = 2;
  localparam int CTRL_FRAME_ERR = 6;
  localparam int CTRL_PAIR_TAG  = 7;

  // A packet that reaches this many beats without an eop is cut, so that
  // it never outgrows the 33 chunks reserved at its admission.
  localparam logic [7:0] MAX_BEATS = 8'd131;

  // At any skew of the specification the partner of an anchor reaches its
  // head within four cycles.
  localparam logic [2:0] ANCHOR_WAIT = 3'd5;

  // drain: head words are discarded up to a cycle common to both lanes, or
  //        up to the first word of each lane after a gap
  // pair:  the next word to reach each head gives the stream order
  // hunt:  in stream order, words are discarded up to a sop that can be trusted
  // run:   inside the stream; every word is checked against its position
  typedef enum logic [1:0] {
    MODE_DRAIN = 2'd0,
    MODE_PAIR  = 2'd1,
    MODE_HUNT  = 2'd2,
    MODE_RUN   = 2'd3
  } mode_t;

  // pending: the held word is a sop whose first beat is not formed yet
  typedef enum logic [1:0] {
    PACKET_IDLE    = 2'd0,
    PACKET_PENDING = 2'd1,
    PACKET_OPEN    = 2'd2,
    PACKET_DROP    = 2'd3
  } packet_t;

  // Skew band assumed when the lanes are paired in a running stream
  // middle: lane 1 words arrive from 0.34 ns early to 1.28 ns late
  // late:   lane 1 words arrive more than 1.28 ns late
  // early:  lane 1 words arrive more than 0.34 ns early
  typedef enum logic [1:0] {
    BAND_MIDDLE = 2'd0,
    BAND_LATE   = 2'd1,
    BAND_EARLY  = 2'd2
  } band_t;

  // =========================================================================
  // State
  // =========================================================================

  mode_t        mode;
  packet_t      packet;
  logic         expect_lane;
  logic         expect_tag;
  logic         held_valid;
  logic [127:0] held_data;
  logic [7:0]   beat_count;

  // restart bookkeeping
  logic         dry0;
  logic         dry1;
  logic         cut;
  logic         quiet;
  logic         gap;
  logic         lane0_first;
  logic         fresh;
  logic         after_eop;
  logic         settled;
  logic         skipped;
  logic [1:0]   hunt_wait;
  logic [2:0]   pair_wait;
  logic [2:0]   stall_wait;
  band_t        band;
  logic         unproven;
  logic         faulted;
  logic         failed;
  logic [2:0]   anchor_wait;
  logic         excused0;
  logic         excused1;
  logic         flushed;

  // a stall drain that left a proven order
  logic         kept;

  // a restart order taken without a sop at either anchor
  logic         doubt;
  logic         doubt_lane;
  logic [1:0]   realign;
  logic         flipped;

  // words lost on a full FIFO, being stepped over on each lane
  logic         loss_active0;
  logic         loss_active1;
  logic [3:0]   loss_left0;
  logic [3:0]   loss_left1;

  // words of the packet taken in order since its sop, and whether the
  // last word taken closed a packet of at least five words
  logic [2:0]   packet_words;
  logic         long_eop;

  // =========================================================================
  // Words in stream order
  // =========================================================================

  // A is the word at the expected position, B the one after it.
  logic         a_valid;
  logic [7:0]   a_ctrl;
  logic [127:0] a_data;
  logic         b_valid;
  logic [7:0]   b_ctrl;
  logic [127:0] b_data;

  assign a_valid = expect_lane ? lane1_valid : lane0_valid;
  assign a_ctrl  = expect_lane ? lane1_ctrl  : lane0_ctrl;
  assign a_data  = expect_lane ? lane1_data  : lane0_data;
  assign b_valid = expect_lane ? lane0_valid : lane1_valid;
  assign b_ctrl  = expect_lane ? lane0_ctrl  : lane1_ctrl;
  assign b_data  = expect_lane ? lane0_data  : lane1_data;

  logic a_sop;
  logic a_eop;
  logic a_tag_ok;
  logic b_sop;
  logic b_eop;
  logic b_tag_ok;

  assign a_sop    = a_ctrl[CTRL_SOP];
  assign a_eop    = a_ctrl[CTRL_EOP];
  assign a_tag_ok = (a_ctrl[CTRL_PAIR_TAG] == expect_tag);
  assign b_sop    = b_ctrl[CTRL_SOP];
  assign b_eop    = b_ctrl[CTRL_EOP];
  // B follows A in the same pair on lane 1, or opens the next pair on lane 0
  assign b_tag_ok = (b_ctrl[CTRL_PAIR_TAG] == (expect_tag ^ expect_lane));

  // ---------------------------------------------------------------- lane marks
  // A head with words lost before it stays marked until that many
  // positions of its lane have been stepped over. An anchor is the first
  // word of its lane after an idle lane cycle, and a loss before the gap
  // does not matter to a pairing at the anchors. A word that follows a
  // word lost on the lane is idle on that lane only, and is no anchor.
  logic       mark0;
  logic       mark1;
  logic       anchor0;
  logic       anchor1;
  logic       anchors;
  logic       a_mark;
  logic       b_mark;
  logic       a_anchor;
  logic       b_anchor;
  logic [3:0] a_lost;
  logic       a_loss_active;
  logic [3:0] rest0;
  logic [3:0] rest1;
  logic [3:0] a_rest;
  logic [3:0] b_rest;
  logic [3:0] both_rest;

  assign mark0    = lane0_valid && (lane0_lost != 4'd0) && !(loss_active0 && loss_left0 == 4'd0);
  assign mark1    = lane1_valid && (lane1_lost != 4'd0) && !(loss_active1 && loss_left1 == 4'd0);
  assign anchor0  = lane0_valid && lane0_gap && !excused0 && !flushed;
  assign anchor1  = lane1_valid && lane1_gap && !excused1 && !flushed;
  assign anchors  = anchor0 && anchor1;
  assign a_mark   = expect_lane ? mark1   : mark0;
  assign b_mark   = expect_lane ? mark0   : mark1;
  assign a_anchor = expect_lane ? anchor1 : anchor0;
  assign b_anchor = expect_lane ? anchor0 : anchor1;
  assign a_lost   = expect_lane ? lane1_lost : lane0_lost;

  assign a_loss_active = expect_lane ? loss_active1 : loss_active0;

  // positions of each lane still to step over
  assign rest0     = loss_active0 ? loss_left0 : lane0_lost;
  assign rest1     = loss_active1 ? loss_left1 : lane1_lost;
  assign a_rest    = expect_lane ? rest1 : rest0;
  assign b_rest    = expect_lane ? rest0 : rest1;
  assign both_rest = (a_rest < b_rest) ? a_rest : b_rest;

  // ---------------------------------------------------------------- pairing
  // A drain cuts both lanes at one core cycle: once neither FIFO holds more
  // than one word behind its head, the heads are popped for one more cycle
  // (cut), and every later word is kept. The first word to reach each head
  // after the cut is taken as the other's neighbour. Equal tags put the
  // lane 0 word first (2k, 2k+1), unequal tags the lane 1 word (2k+1,
  // 2k+2). Without a gap in the stream the heads can be a whole pair
  // further apart, which the tags cannot show, so one word is dropped
  // first as the skew band says. In the middle band, unequal tags and a
  // lane 0 word that arrived first mean 2k and 2k+3, so the lane 0 word is
  // dropped. In the early band unequal tags always mean 2k and 2k+3, so
  // the lane 0 word is dropped. In the late band equal tags mean 2k and
  // 2k-3, so the lane 1 word is dropped.
  logic heads_empty;
  logic head_alone;
  logic tags_differ;
  logic pair_stale0;
  logic pair_stale1;

  assign heads_empty = !lane0_valid && !lane1_valid;
  assign head_alone  = lane0_valid != lane1_valid;
  assign tags_differ = (lane0_ctrl[CTRL_PAIR_TAG] != lane1_ctrl[CTRL_PAIR_TAG]);
  assign pair_stale0 = tags_differ && !gap && (band == BAND_EARLY || (band == BAND_MIDDLE && lane0_first));
  assign pair_stale1 = !tags_differ && !gap && (band == BAND_LATE);

  // ---------------------------------------------------------------- pairing at anchors
  // The tags put two anchors next to each other, but if the first word of
  // one lane after the gap was lost they are three positions apart the
  // other way round. A sop at the second anchor by the tags after a first
  // anchor without eop is a framing fault in the one order and a lost word
  // in the other, so that lane is taken first (behind). With no sop at
  // either anchor, the gap lies inside a packet or the sop was lost, and
  // the order is kept in doubt up to the first packet boundary that the
  // hunt meets. A stall in a proven order means that a word was lost
  // before the stop, which spends the one lost word of a running stream.
  // The anchors of its restart are then taken as neighbours, so that a
  // framing fault of the sender at an anchor or at the first boundary
  // moves no order.
  logic first_eop;
  logic first_sop;
  logic second_sop;
  logic behind;
  logic in_doubt;

  assign first_sop  = tags_differ ? lane1_ctrl[CTRL_SOP] : lane0_ctrl[CTRL_SOP];
  assign first_eop  = tags_differ ? lane1_ctrl[CTRL_EOP] : lane0_ctrl[CTRL_EOP];
  assign second_sop = tags_differ ? lane0_ctrl[CTRL_SOP] : lane1_ctrl[CTRL_SOP];
  assign behind     = anchors && second_sop && !first_eop && !kept;
  assign in_doubt   = anchors && !first_sop && !second_sop && !kept;

  // ---------------------------------------------------------------- admission
  // admit_ok counts an admission from the cycle after the admit pulse, so a
  // sop beat is never formed while admit is high; it waits one cycle.
  logic cut_due;
  logic sop_wait;

  assign cut_due  = (beat_count == MAX_BEATS - 8'd1);
  assign sop_wait = admit && (packet == PACKET_PENDING || a_sop);

  // =========================================================================
  // Word handling
  // =========================================================================

  logic    drain0;
  logic    drain1;
  logic    pair;
  logic    take_a;
  logic    take_b;
  logic    skip;
  logic    slip;
  logic    abandon;
  logic    violation;
  logic    trusted;
  logic    doubt_hunt;
  logic    flip_eop;
  logic    flip_sop;
  logic    flip;
  logic    regap;
  logic    strike;
  logic    reanchor;
  logic    anchor_hold;
  logic    stalled;
  logic    jump;
  logic    skip_b;
  logic    excuse;
  logic    jump_odd;
  logic [3:0] step0;
  logic [3:0] step1;
  logic    overrun;
  logic    b_usable;
  logic    form;
  logic    form_pair;
  logic    form_sop;
  logic    form_eop;
  logic    form_cut;
  logic    hold_a;
  logic    hold_b;
  logic    held_next;
  logic [7:0] last_ctrl;
  packet_t packet_next;
  mode_t   mode_next;

  always_comb begin
    drain0      = 1'b0;
    drain1      = 1'b0;
    pair        = 1'b0;
    take_a      = 1'b0;
    take_b      = 1'b0;
    skip        = 1'b0;
    slip        = 1'b0;
    abandon     = 1'b0;
    strike      = 1'b0;
    flip        = 1'b0;
    stalled     = 1'b0;
    jump        = 1'b0;
    skip_b      = 1'b0;
    excuse      = 1'b0;
    jump_odd    = 1'b0;
    step0       = 4'd0;
    step1       = 4'd0;
    overrun     = 1'b0;
    form        = 1'b0;
    form_pair   = 1'b0;
    form_sop    = 1'b0;
    form_eop    = 1'b0;
    form_cut    = 1'b0;
    hold_a      = 1'b0;
    hold_b      = 1'b0;
    held_next   = held_valid;
    last_ctrl   = a_ctrl;
    packet_next = packet;
    mode_next   = mode;

    // After an eop the next word must be a sop, and a sop may not arrive
    // inside a packet. With correct pair tags this is a framing fault of the
    // stream, or the lanes are off by a whole pair, which the tags cannot
    // show.
    violation = (a_sop && (packet == PACKET_PENDING || packet == PACKET_OPEN))
             || (!a_sop && packet == PACKET_IDLE);

    // A sop found while hunting is trusted if the order is proven, if it
    // is the first word since the lanes were paired, if the word before it
    // was an eop, or if the hunt began inside a running order (a lost word,
    // words lost on a full FIFO or a framing fault).
    trusted = fresh || after_eop || settled || !unproven || flipped;

    // In doubt, the other pairing of the anchors puts doubt_lane two words
    // earlier. The first packet boundary shows which one holds: an eop
    // followed by a word without sop on doubt_lane, or a sop on the other
    // lane after a word without eop. doubt_lane then drops two words, and
    // the new order waits for a proof.
    doubt_hunt = doubt && !settled && (mode == MODE_HUNT);
    flip_eop   = doubt_hunt && after_eop && !a_sop && (expect_lane == doubt_lane);
    flip_sop   = doubt_hunt && a_sop && !after_eop && !fresh && (expect_lane != doubt_lane);

    // In an order that is not proven, the first word of a lane after a gap
    // at a packet boundary starts a pairing by the tags alone.
    regap = unproven && a_anchor && (mode == MODE_HUNT || packet == PACKET_IDLE || packet == PACKET_DROP);

    // Words that an anchor counts as lost were lost before the gap, so the
    // positions after the gap are not stepped by them. The lanes are paired
    // again at their anchors, and the words still queued from before the
    // gap on the other lane are dropped. A gap on one lane alone (a pause
    // of that lane that moves the skew) leaves B a word without the mark,
    // and the count is stepped over as any other, so the order is kept.
    // While B is empty, A waits for it as long as any skew can keep the
    // partner away. An anchor whose partner does not come within that wait
    // follows a pause of its own lane at the end of a burst, so its count
    // is stepped over as any other, and the lanes meet again after the gap.
    reanchor    = a_anchor && a_mark && b_valid && b_anchor;
    anchor_hold = (mode == MODE_HUNT || mode == MODE_RUN) && !flush && a_anchor && a_mark && !b_valid
               && anchor_wait != ANCHOR_WAIT;

    // B is left for the next cycle when it carries a mark or an anchor
    b_usable = b_valid && b_tag_ok && !b_mark && !(unproven && b_anchor);

    if (flush) begin
      // Lanes write again at different times, so their words are dropped
      // until the flush is over.
      abandon     = (packet == PACKET_OPEN);
      drain0      = lane0_valid;
      drain1      = lane1_valid;
      held_next   = 1'b0;
      packet_next = PACKET_IDLE;
      mode_next   = MODE_DRAIN;

    end else if (realign != 2'd0) begin
      drain0 = !doubt_lane && lane0_valid;
      drain1 = doubt_lane && lane1_valid;

    end else if (mode == MODE_DRAIN) begin
      // An anchor is kept while the other lane drains up to its own anchor,
      // and the two pair by the tags. An anchor whose partner does not come
      // (lost in a flush, or idle words on one lane only) is discarded, and
      // the cut waits for both lanes to run dry again, because words queued
      // behind the anchor.
      if (anchors) begin
        mode_next = MODE_PAIR;
      end else if ((anchor0 || anchor1) && anchor_wait != ANCHOR_WAIT) begin
        drain0 = lane0_valid && !anchor0;
        drain1 = lane1_valid && !anchor1;
      end else begin
        drain0 = lane0_valid;
        drain1 = lane1_valid;
        if (cut)
          mode_next = MODE_PAIR;
      end

    end else if (mode == MODE_PAIR) begin
      if ((mark0 && !anchor0) || (mark1 && !anchor1)) begin
        slip      = 1'b1;
        mode_next = MODE_DRAIN;
      end else if (anchors) begin
        // A count on an anchor is a loss from before the gap. It moves no
        // position after the gap, but the overflow is still counted once,
        // at the stall if a stall in a proven order led here.
        slip      = ((anchor0 && lane0_lost != 4'd0) || (anchor1 && lane1_lost != 4'd0)) && !kept;
        pair      = 1'b1;
        mode_next = MODE_HUNT;
      end else if (anchor0 || anchor1) begin
        // Beside an anchor, the other lane holds words from before the gap.
        // An anchor left alone is dropped, and the lanes are cut again.
        if (anchor_wait == ANCHOR_WAIT) begin
          drain0    = anchor0;
          drain1    = anchor1;
          mode_next = MODE_DRAIN;
        end else begin
          drain0 = lane0_valid && !anchor0;
          drain1 = lane1_valid && !anchor1;
        end
      end else if (lane0_valid && lane1_valid) begin
        if (pair_stale0) begin
          drain0 = 1'b1;
        end else if (pair_stale1) begin
          drain1 = 1'b1;
        end else begin
          pair      = 1'b1;
          mode_next = MODE_HUNT;
        end
      end else if (pair_wait == 3'd7) begin
        // A word left alone at its head when the stream stopped would pair
        // with the first word after the gap. No skew keeps a partner away
        // for eight cycles, so the lone word is dropped and the gap is seen.
        drain0 = lane0_valid;
        drain1 = lane1_valid;
      end

    end else if (!a_valid) begin
      // An unconfirmed order is checked again when both lanes run dry, and
      // given up when one lane waits longer than any skew allows, which
      // happens when the order is a whole pair off across a gap.
      if (mode == MODE_HUNT && !settled && unproven && !doubt) begin
        if (!b_valid)
          mode_next = MODE_PAIR;
        else if (hunt_wait == 2'd3)
          mode_next = MODE_DRAIN;
      end else if (stall_wait == 3'd7) begin
        // A's word reaches its head within the lane skew and one lost word
        // after B. Eight cycles without it mean that the stream stopped
        // behind words lost on A's lane, whose count comes only with the
        // lane's next word after the gap, or that the order is a pair off.
        // The lanes are drained now, so that no word from before the gap
        // waits at a head or holds a FIFO entry that the restart needs,
        // and the restart is paired at its anchors. In a proven order the
        // stall shows a lost word, which is counted here unless a tag fault
        // of the same loss was counted with no word taken since.
        stalled     = 1'b1;
        slip        = !unproven && !doubt && !skipped;
        abandon     = (packet == PACKET_OPEN);
        held_next   = 1'b0;
        packet_next = PACKET_IDLE;
        mode_next   = MODE_DRAIN;
      end

    end else if (anchor_hold) begin
      // partner word of the anchor still on its way

    end else if (reanchor) begin
      abandon     = (packet == PACKET_OPEN);
      held_next   = 1'b0;
      packet_next = PACKET_IDLE;
      mode_next   = MODE_DRAIN;

    end else if (regap) begin
      held_next   = 1'b0;
      packet_next = PACKET_IDLE;
      mode_next   = MODE_DRAIN;

    end else if (a_mark) begin
      // Words of this lane were lost on a full FIFO, so A lies a_lost lane
      // words further on. The position steps over the missing words without
      // a pop, and the loss counts once. Where B is missing too, both lanes
      // step together, and a B word that is no sop is discarded in the same
      // cycle, so that stepping outruns the stream. A saturated count cannot
      // be stepped over, and the order is found again.
      slip        = !loss_active0 && !loss_active1;
      abandon     = (packet == PACKET_OPEN);
      held_next   = 1'b0;
      packet_next = PACKET_IDLE;
      mode_next   = MODE_HUNT;
      if (!a_loss_active && a_lost == 4'd15) begin
        overrun   = 1'b1;
        mode_next = MODE_DRAIN;
      end else if (b_mark) begin
        jump      = 1'b1;
        jump_odd  = both_rest[0];
        step0     = both_rest;
        step1     = both_rest;
      end else if (b_valid && !b_sop) begin
        jump      = 1'b1;
        jump_odd  = 1'b1;
        drain0    = expect_lane;
        drain1    = !expect_lane;
        step0     = expect_lane ? 4'd0 : 4'd1;
        step1     = expect_lane ? 4'd1 : 4'd0;
      end else begin
        skip      = 1'b1;
        step0     = expect_lane ? 4'd0 : 4'd1;
        step1     = expect_lane ? 4'd1 : 4'd0;
      end

    end else if (!a_tag_ok) begin
      // The word at this position was lost, and A is the one two places
      // on. The position moves past the gap and nothing is popped, so
      // neither lane waits while the stream is found again. A lost pair
      // fails the tag twice with no word taken between, and counts once.
      slip        = !skipped;
      skip        = 1'b1;
      excuse      = 1'b1;
      abandon     = (packet == PACKET_OPEN);
      held_next   = 1'b0;
      packet_next = PACKET_IDLE;
      mode_next   = MODE_HUNT;

    end else if (mode == MODE_RUN && violation) begin
      // A framing fault keeps the order, and words are discarded up to the
      // next sop. An unproven order broken twice before a proof is a whole
      // pair off and is paired again. A proven order is kept through any
      // number of faults, because they are the sender's.
      slip        = 1'b1;
      abandon     = (packet == PACKET_OPEN);
      held_next   = 1'b0;
      packet_next = PACKET_IDLE;
      if (unproven && faulted) begin
        mode_next = MODE_DRAIN;
      end else begin
        strike    = 1'b1;
        mode_next = MODE_HUNT;
      end

    end else if (flip_eop || flip_sop) begin
      flip = 1'b1;
      slip = 1'b1;

    end else if (mode == MODE_HUNT && a_sop && !trusted) begin
      mode_next = MODE_DRAIN;

    end else if (sop_wait) begin
      // admission in flight

    end else begin
      take_a = 1'b1;

      // ---------------------------------------------------------- word A
      if (mode == MODE_HUNT) begin
        if (a_sop) begin
          mode_next = MODE_RUN;
          if (a_eop) begin
            form        = 1'b1;
            form_sop    = 1'b1;
            form_eop    = 1'b1;
            packet_next = PACKET_IDLE;
          end else begin
            hold_a      = 1'b1;
            held_next   = 1'b1;
            packet_next = PACKET_PENDING;
          end
        end
      end else begin
        unique case (packet)
          PACKET_IDLE,
          PACKET_DROP: begin
            if (a_sop && a_eop) begin
              form        = 1'b1;
              form_sop    = 1'b1;
              form_eop    = 1'b1;
              packet_next = PACKET_IDLE;
            end else if (a_sop) begin
              hold_a      = 1'b1;
              held_next   = 1'b1;
              packet_next = PACKET_PENDING;
            end
          end
          PACKET_PENDING: begin
            form        = 1'b1;
            form_pair   = 1'b1;
            form_sop    = 1'b1;
            form_eop    = a_eop;
            held_next   = 1'b0;
            packet_next = a_eop    ? PACKET_IDLE
                        : admit_ok ? PACKET_OPEN
                        :            PACKET_DROP;
          end
          PACKET_OPEN: begin
            if (held_valid) begin
              form        = 1'b1;
              form_pair   = 1'b1;
              form_eop    = a_eop || cut_due;
              form_cut    = !a_eop && cut_due;
              held_next   = 1'b0;
              packet_next = a_eop   ? PACKET_IDLE
                          : cut_due ? PACKET_DROP
                          :           PACKET_OPEN;
            end else if (a_eop) begin
              form        = 1'b1;
              form_eop    = 1'b1;
              packet_next = PACKET_IDLE;
            end else begin
              hold_a    = 1'b1;
              held_next = 1'b1;
            end
          end
        endcase
      end

      // ---------------------------------------------------------- word B
      // B is taken only where it needs no second beat; otherwise it waits
      // a cycle and is handled as A.
      if (mode == MODE_HUNT && mode_next == MODE_HUNT && b_mark) begin
        // A was discarded and B's lane lost words: step over B's position
        skip_b = 1'b1;
        slip   = !loss_active0 && !loss_active1;
        step0  = expect_lane ? 4'd1 : 4'd0;
        step1  = expect_lane ? 4'd0 : 4'd1;
      end else if (b_usable) begin
        if (mode_next == MODE_HUNT) begin
          // in doubt, the word after an eop and a sop after a word without
          // eop are left for the boundary check
          if (!b_sop) begin
            take_b = !(doubt_hunt && a_eop);
          end else if (doubt_hunt && !a_eop) begin
            // sop left for the boundary check
          end else if (!a_eop && !settled && unproven) begin
            mode_next = MODE_DRAIN;
          end else if (!b_eop) begin
            take_b      = 1'b1;
            hold_b      = 1'b1;
            held_next   = 1'b1;
            packet_next = PACKET_PENDING;
            mode_next   = MODE_RUN;
          end
        end else begin
          unique case (packet_next)
            PACKET_IDLE,
            PACKET_DROP: begin
              if (b_sop && !b_eop) begin
                take_b      = 1'b1;
                hold_b      = 1'b1;
                held_next   = 1'b1;
                packet_next = PACKET_PENDING;
              end else if (!b_sop && packet_next == PACKET_DROP) begin
                take_b = 1'b1;
              end
            end
            PACKET_PENDING: begin
              if (!b_sop) begin
                take_b      = 1'b1;
                form        = 1'b1;
                form_pair   = 1'b1;
                form_sop    = 1'b1;
                form_eop    = b_eop;
                last_ctrl   = b_ctrl;
                held_next   = 1'b0;
                packet_next = b_eop    ? PACKET_IDLE
                            : admit_ok ? PACKET_OPEN
                            :            PACKET_DROP;
              end
            end
            PACKET_OPEN: begin
              if (!b_sop && held_next) begin
                take_b      = 1'b1;
                form        = 1'b1;
                form_pair   = 1'b1;
                form_eop    = b_eop || cut_due;
                form_cut    = !b_eop && cut_due;
                last_ctrl   = b_ctrl;
                held_next   = 1'b0;
                packet_next = b_eop   ? PACKET_IDLE
                            : cut_due ? PACKET_DROP
                            :           PACKET_OPEN;
              end else if (!b_sop && !b_eop) begin
                take_b    = 1'b1;
                hold_b    = 1'b1;
                held_next = 1'b1;
              end
            end
          endcase
        end
      end
    end
  end

  // =========================================================================
  // Registers
  // =========================================================================

  logic       emit;
  logic [5:0] bytes_next;
  logic       error_next;
  logic       pair_start;
  logic       retry;
  logic       proof;

  assign emit       = abandon || (form && (!form_sop || admit_ok));
  assign pair_start = (mode_next == MODE_PAIR) && (mode != MODE_PAIR);

  // ---------------------------------------------------------------- packet length
  // Words of the packet taken in order since its sop, in stream order with
  // A before B, counted up to five. Zero stands for no packet in order:
  // hunting, or the position was lost since the sop.
  logic [2:0] words_next;
  logic       long_a;
  logic       long_next;

  always_comb begin
    words_next = packet_words;
    long_a     = 1'b0;

    if (take_a) begin
      if (a_sop)
        words_next = 3'd1;
      else if (mode == MODE_HUNT)
        words_next = 3'd0;
      else if (words_next != 3'd0 && words_next != 3'd5)
        words_next = words_next + 3'd1;
      long_a = a_eop && (words_next == 3'd5);
    end

    if (take_b) begin
      if (b_sop)
        words_next = 3'd1;
      else if (words_next != 3'd0 && words_next != 3'd5)
        words_next = words_next + 3'd1;
    end

    long_next = take_b ? (b_eop && words_next == 3'd5)
              : take_a ? long_a
              :          long_eop;

    if (flush || pair || slip || skip || jump || skip_b || mode_next == MODE_DRAIN) begin
      words_next = 3'd0;
      long_next  = 1'b0;
    end
  end

  // An order that no packet boundary has confirmed yet, given up by the
  // hunt or broken twice, was a whole pair off. The next pairing then
  // assumes the next skew band. A drain with no unproven order (flush,
  // uncounted overflow) returns to the middle band.
  assign retry = unproven && !flush && !regap && !reanchor && !stalled && !overrun
              && (mode == MODE_HUNT || mode == MODE_RUN) && (mode_next == MODE_DRAIN);

  // An order a pair off shows a sop right after an eop only where a real
  // packet boundary lies three or four positions back, inside the packet
  // just closed, so a packet of five words or more proves the order.
  assign proof = (take_a && a_sop && long_eop) || (take_b && b_sop && a_eop && long_a);

  // An abandoned packet ends with one word, whatever it holds
  assign bytes_next = abandon                ? 6'd16
                    : (form_eop && !form_cut) ? {1'b0, form_pair, last_ctrl[CTRL_LAST_LOW +: 4]} + 6'd1
                    :                           6'd32;
  assign error_next = abandon || form_cut || (form_eop && last_ctrl[CTRL_FRAME_ERR]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode             <= MODE_DRAIN;
      packet           <= PACKET_IDLE;
      expect_lane      <= 1'b0;
      expect_tag       <= 1'b0;
      held_valid       <= 1'b0;
      dry0             <= 1'b0;
      dry1             <= 1'b0;
      cut              <= 1'b0;
      quiet            <= 1'b0;
      gap              <= 1'b0;
      lane0_first      <= 1'b0;
      fresh            <= 1'b0;
      after_eop        <= 1'b0;
      settled          <= 1'b0;
      skipped          <= 1'b0;
      hunt_wait        <= '0;
      pair_wait        <= '0;
      stall_wait       <= '0;
      band             <= BAND_MIDDLE;
      failed           <= 1'b0;
      unproven         <= 1'b0;
      faulted          <= 1'b0;
      packet_words     <= '0;
      long_eop         <= 1'b0;
      anchor_wait      <= '0;
      excused0         <= 1'b0;
      excused1         <= 1'b0;
      flushed          <= 1'b1;
      kept             <= 1'b0;
      doubt            <= 1'b0;
      doubt_lane       <= 1'b0;
      realign          <= '0;
      flipped          <= 1'b0;
      loss_active0     <= 1'b0;
      loss_active1     <= 1'b0;
      loss_left0       <= '0;
      loss_left1       <= '0;
      beat_count       <= '0;
      beat_valid       <= 1'b0;
      beat_sop         <= 1'b0;
      beat_eop         <= 1'b0;
      beat_bytes       <= '0;
      beat_error       <= 1'b0;
      admit            <= 1'b0;
      ev_rx_packets    <= 1'b0;
      ev_staging_drops <= 1'b0;
      ev_lane_resyncs  <= 1'b0;
    end else begin
      mode       <= mode_next;
      packet     <= packet_next;
      held_valid <= held_next;

      // stream position
      if (pair) begin
        expect_lane <= tags_differ ^ behind;
        expect_tag  <= behind ? lane0_ctrl[CTRL_PAIR_TAG] : lane1_ctrl[CTRL_PAIR_TAG];
      end else if (take_b) begin
        expect_tag <= !expect_tag;
      end else if (jump) begin
        expect_tag <= expect_tag ^ jump_odd;
      end else if (skip_b) begin
        expect_tag <= !expect_tag;
      end else if (take_a || skip) begin
        expect_lane <= !expect_lane;
        expect_tag  <= expect_tag ^ expect_lane;
      end

      if (mode != MODE_DRAIN || flush || anchor0 || anchor1) begin
        dry0 <= 1'b0;
        dry1 <= 1'b0;
      end else begin
        dry0 <= dry0 || !lane0_more;
        dry1 <= dry1 || !lane1_more;
      end
      cut <= (mode == MODE_DRAIN) && !cut && !flush && dry0 && dry1;

      // A gap is both heads empty in two cycles running, which a stream at
      // line rate never shows.
      quiet <= heads_empty;
      if (pair_start) begin
        gap         <= 1'b0;
        lane0_first <= 1'b0;
      end else if (mode == MODE_PAIR) begin
        gap         <= gap || (quiet && heads_empty);
        lane0_first <= !drain0 && (lane0_first || (lane0_valid && !lane1_valid));
      end

      // what the hunt has seen since pairing
      if (pair)
        fresh <= 1'b1;
      else if (take_a || skip || jump)
        fresh <= 1'b0;
      if (pair || skip || jump || skip_b)
        after_eop <= 1'b0;
      else if (take_b)
        after_eop <= b_eop;
      else if (take_a)
        after_eop <= a_eop;
      if (mode_next == MODE_DRAIN || mode_next == MODE_PAIR)
        settled <= 1'b0;
      else if (mode_next == MODE_RUN)
        settled <= 1'b1;
      if (skip)
        skipped <= 1'b1;
      else if (take_a || take_b || mode_next == MODE_DRAIN)
        skipped <= 1'b0;
      if (mode == MODE_HUNT && !settled && !a_valid && b_valid)
        hunt_wait <= hunt_wait + 2'd1;
      else
        hunt_wait <= '0;
      if ((mode == MODE_HUNT || mode == MODE_RUN) && !flush && !a_valid && b_valid)
        stall_wait <= stall_wait + 3'd1;
      else
        stall_wait <= '0;
      if (mode == MODE_PAIR && head_alone && !drain0 && !drain1)
        pair_wait <= pair_wait + 3'd1;
      else
        pair_wait <= '0;
      if (anchor_hold || ((mode == MODE_DRAIN || mode == MODE_PAIR) && !flush && (anchor0 != anchor1) && !(drain0 && anchor0) && !(drain1 && anchor1)))
        anchor_wait <= anchor_wait + 3'd1;
      else
        anchor_wait <= '0;

      // the word after a lost word, until it is popped
      // and the anchors of a pairing, which must not start another
      if ((excuse && !expect_lane) || (pair && anchor0))
        excused0 <= 1'b1;
      else if (lane0_pop)
        excused0 <= 1'b0;
      if ((excuse && expect_lane) || (pair && anchor1))
        excused1 <= 1'b1;
      else if (lane1_pop)
        excused1 <= 1'b0;

      // After a flush the lanes write again at different times, so the
      // first word of each can follow a different idle cycle. Gap marks are
      // ignored until the lanes have been cut at one core cycle.
      if (flush)
        flushed <= 1'b1;
      else if (cut)
        flushed <= 1'b0;

      // Lost words being stepped over, until the marked head is popped. A
      // pairing at an anchor spends the anchor's count, which was lost
      // before the gap.
      if (step0 != 4'd0) begin
        loss_active0 <= 1'b1;
        loss_left0   <= rest0 - step0;
      end else if (pair && anchor0 && lane0_lost != 4'd0) begin
        loss_active0 <= 1'b1;
        loss_left0   <= '0;
      end else if (lane0_pop) begin
        loss_active0 <= 1'b0;
      end
      if (step1 != 4'd0) begin
        loss_active1 <= 1'b1;
        loss_left1   <= rest1 - step1;
      end else if (pair && anchor1 && lane1_lost != 4'd0) begin
        loss_active1 <= 1'b1;
        loss_left1   <= '0;
      end else if (lane1_pop) begin
        loss_active1 <= 1'b0;
      end

      // skew band of the next pairing
      // The band moves in the first drain cycle, from a registered retry,
      // so that mode_next does not reach it. A drain that ends at a cut
      // lasts at least three cycles, so the next pairing still sees the new
      // band, and a pairing at anchors uses no band.
      failed <= retry;
      if (failed)
        band <= (band == BAND_MIDDLE) ? BAND_LATE
              : (band == BAND_LATE)   ? BAND_EARLY
              :                         BAND_MIDDLE;
      else if (mode == MODE_DRAIN && !unproven)
        band <= BAND_MIDDLE;
      // A pairing at a gap or at anchors needs no proof
      if (pair)
        unproven <= !(gap || anchors);
      else if (flip)
        unproven <= 1'b1;
      else if (proof || flush)
        unproven <= 1'b0;

      if (pair || flush)
        kept <= 1'b0;
      else if (stalled)
        kept <= !unproven && !doubt;

      // restart order in doubt, and its realignment
      if (pair) begin
        doubt      <= in_doubt;
        doubt_lane <= !(tags_differ ^ behind);
      end else if (flip || proof || flush || mode_next == MODE_DRAIN) begin
        doubt <= 1'b0;
      end
      if (flush)
        realign <= '0;
      else if (flip)
        realign <= 2'd2;
      else if (drain0 || drain1)
        realign <= (realign == 2'd0) ? 2'd0 : realign - 2'd1;
      if (flip)
        flipped <= 1'b1;
      else if (pair || flush || take_a || mode_next == MODE_DRAIN)
        flipped <= 1'b0;
      if (pair || proof || flush)
        faulted <= 1'b0;
      else if (strike)
        faulted <= 1'b1;

      packet_words <= words_next;
      long_eop     <= long_next;

      if (emit)
        beat_count <= form_sop ? 8'd1 : beat_count + 8'd1;

      beat_valid       <= emit;
      beat_sop         <= form_sop && !abandon;
      beat_eop         <= abandon || form_eop;
      beat_bytes       <= bytes_next;
      beat_error       <= error_next;
      admit            <= form && form_sop && admit_ok;
      ev_rx_packets    <= form && form_sop;
      ev_staging_drops <= form && form_sop && !admit_ok;
      ev_lane_resyncs  <= slip;
    end
  end

  // ---------------------------------------------------------------- data
  always_ff @(posedge clk) begin
    beat_data[127:0]   <= held_valid ? held_data : a_data;
    beat_data[255:128] <= held_valid ? a_data    : b_data;
    if (hold_a || hold_b)
      held_data <= hold_b ? b_data : a_data;
  end

  assign lane0_pop = drain0 || (take_a && !expect_lane) || (take_b && expect_lane);
  assign lane1_pop = drain1 || (take_a && expect_lane)  || (take_b && !expect_lane);

endmodule
