module parser_store
  import steer_pkg::*;
#(
  parameter int PORT       = 0,
  parameter int ALLOC_WAIT = 32
) (
  input  logic          core_clk,
  input  logic          core_reset,
  input  logic [7:0]    cell_limit,
  input  logic [7:0]    held_cells,

  input  logic          start_valid,
  output logic          start_pop,
  input  frame_class_t  start_class,
  input  encap_t        start_encap,
  input  logic [5:0]    start_protocol,
  input  logic [15:0]   start_index,
  input  logic [95:0]   start_key,
  input  logic [9:0]    start_word,
  input  logic [1:0]    start_offset,
  input  logic          start_session,
  input  logic [10:0]   start_expected,
  input  logic          start_segment,
  input  logic          start_discard,
  input  entry_t        start_entry,
  input  logic          start_first,
  input  logic          start_more,
  input  logic [2:0]    start_pad,

  input  logic          finish_valid,
  output logic          finish_pop,
  input  logic [10:0]   finish_length,
  input  logic          finish_bad,
  input  logic [9:0]    finish_word,

  output logic [8:0]    ring_addr,
  input  logic [31:0]   ring_data,
  input  logic [9:0]    ring_visible,
  output logic [9:0]    ring_free,

  output tag_request_t  tag_request,
  output logic          tag_request_valid,
  input  logic          tag_request_ready,
  input  grant_t        grant,
  input  logic          grant_valid,
  // the corrected flag of a verdict is of no use here
  /* verilator lint_off UNUSEDSIGNAL */
  input  verdict_t      notice,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          notice_valid,

  output end_report_t   end_report,
  output logic          end_valid,
  input  logic          end_ready,
  input  logic          end_answer_valid,
  input  logic          end_accepted,

  output buffer_write_t write,
  output logic          write_valid,
  input  logic          write_ready,
  input  cell_t         alloc_cell,
  input  logic          alloc_valid,
  output logic          alloc_take,
  output cell_t         link_cell,
  output cell_t         link_next,
  output logic          link_valid,

  output free_request_t free_request,
  output logic          free_valid,
  input  logic          free_ready,

  output segment_report_t segment,
  output logic          segment_valid,
  input  logic          segment_ready,
  input  handoff_t      handoff,
  input  logic          handoff_complete,
  input  logic          segment_answer_valid,
  output logic          result_valid,
  output logic          result_refused,

  output logic [15:0]   events,
  output logic          reassembly_request
);

  typedef enum logic [3:0] {
    IDLE,
    REQUEST,
    GRANT,
    STORE,
    REPORT,
    ANSWER,
    FREE,
    DISCARD,
    TAG_WORD,
    PREPARE,
    SEGMENT,
    HANDOFF
  } store_state_t;

  typedef enum logic [1:0] {
    THEN_RETIRE,
    THEN_DISCARD,
    THEN_IDLE
  } free_next_t;

  // what the next emitted word needs, kept in flops so that emission starts from registers
  typedef struct packed {
    logic       more;
    logic       last;
    logic [3:0] bytes;
    logic [2:0] slots;
  } plan_t;

  function automatic plan_t make_plan(logic tag, logic bounded, logic [10:0] left, logic [1:0] shift);
    plan_t next;
    next.more  = tag || !bounded || left != 11'd0;
    next.last  = bounded && (tag ? left == 11'd0 : left <= 11'd8);
    next.bytes = (!tag && next.last) ? left[3:0] : 4'd8;
    if (tag)
      next.slots = 3'd0;
    else if (next.last)
      next.slots = 3'(4'({2'b00, shift} + left[3:0] - 4'd1) >> 2) + 3'd1;
    else
      next.slots = (shift == 2'd0) ? 3'd2 : 3'd3;
    return next;
  endfunction

  store_state_t state;

  // frame
  frame_class_t frame_class;
  encap_t       encap;
  logic [5:0]   protocol;
  logic [15:0]  index;
  logic [1:0]   offset;
  queue_t       queue;
  seq_t         seq;
  logic [63:0]  tag_word;

  // progress
  logic         end_seen;
  logic         end_new;
  logic         end_settle;
  logic [10:0]  end_left;
  logic         finite;
  logic [10:0]  remaining;
  logic [10:0]  payload_stored;
  logic [10:0]  stored_length;
  logic [7:0]   word_index;
  logic         tag_pending;
  logic         done;
  logic         stopped;
  logic         noticed;
  logic         no_cell;
  cell_t        current_cell;
  cell_t        first_cell;
  logic [$clog2(ALLOC_WAIT)-1:0] alloc_wait;

  // ring fetch
  logic [9:0]   fetch_word;
  logic [9:0]   fetched;
  logic [9:0]   words_needed;
  logic         fetch;
  logic         fetch_pending;

  // word slots
  logic [31:0]  slot_word [4];
  logic [2:0]   slot_count;
  logic [1:0]   slot_tail;
  logic         slot_half;
  logic [2:0]   pop_count;
  logic [2:0]   slots_left;
  logic [95:0]  slot_window;
  logic [63:0]  aligned;

  // emission
  plan_t        plan;
  plan_t        plan_next;
  logic         final_word;
  logic         data_ready;
  logic         need_cell;
  logic         staging_open;
  logic         emit_ready;
  logic         emit;
  logic [3:0]   word_bytes;
  logic [63:0]  word_data;
  cell_t        word_cell;

  // staging
  buffer_write_t staging [4];
  buffer_write_t staged;
  logic [1:0]    staging_head;
  logic [1:0]    staging_tail;
  logic [2:0]    staging_count;
  logic          staging_pop;

  // segments and datagrams
  logic          segment_record;
  entry_t        entry;
  logic          more;
  logic          datagram;
  logic          chain_empty;
  logic          rewrite;
  logic [2:0]    prefix;
  logic [1:0]    start_offset_held;
  logic [5:0]    chain_cells;
  start_offset_t packet_offset;
  logic          cell_take;
  logic [7:0]    limit;
  logic [7:0]    held;
  logic          limit_reached;
  logic          cell_blocked;
  logic          limit_hit;
  logic          fragment_bad;
  logic          tag_written;
  logic          tag_write;
  handoff_t      handoff_held;
  logic          handoff_arrived;
  logic          handoff_whole;

  // notices
  logic          notice_hit;
  queue_t        notice_queue;
  seq_t          notice_seq;

  logic          notice_match;
  logic          complete;
  logic          retire;

  assign end_new = finish_valid && !end_seen && (state == REQUEST || state == GRANT || state == STORE);

  // fetch
  assign fetch = (state == REQUEST || state == GRANT || state == STORE)
              && !stopped && !done && !end_new && !end_settle
              && fetch_word != ring_visible
              && (!finite || fetched < words_needed)
              && slot_count + {2'b00, fetch_pending} <= 3'd3;

  assign ring_addr = fetch_word[8:0];

  // emission decision, with an end record applied the cycle after it is seen
  always_comb begin
    plan_next = plan;
    if (start_pop)
      plan_next = make_plan(1'b1, start_session, start_expected, start_offset);
    else if (end_settle)
      plan_next = make_plan(tag_pending, 1'b1, end_left, offset);
    else if ((emit && tag_pending) || state == PREPARE)
      plan_next = make_plan(1'b0, finite, remaining, offset);
    else if (emit)
      plan_next = make_plan(1'b0, finite, remaining - 11'd8, offset);
  end

  assign final_word   = plan.last;
  assign word_bytes   = plan.bytes;
  assign data_ready   = slot_count >= plan.slots;
  assign need_cell    = word_index[2:0] == 3'd0 || chain_empty;
  assign staging_open = staging_count != 3'd4;
  assign emit_ready   = state == STORE && !stopped && !done && !end_new && !end_settle && plan.more
                     && data_ready && staging_open;
  assign cell_blocked = segment_record && limit_reached;
  assign emit         = emit_ready && (!need_cell || (alloc_valid && !cell_blocked));
  assign alloc_take   = emit && need_cell;

  assign slot_window = slot_half ? {slot_word[0], slot_word[3], slot_word[2]}
                                 : {slot_word[2], slot_word[1], slot_word[0]};
  assign aligned     = 64'(slot_window >> {offset, 3'b000});

  // the pad in front of a first fragment kept whole is read from the ring and written as zeros
  always_comb begin
    word_data = tag_pending ? tag_word : aligned;
    for (int k = 0; k < 8; k++)
      if (4'(k) >= word_bytes || (rewrite && 3'(k) < prefix))
        word_data[8*k +: 8] = 8'd0;
    word_cell = need_cell ? alloc_cell : current_cell;
  end

  // slot bookkeeping
  always_comb begin
    pop_count = 3'd0;
    if (emit && !tag_pending)
      pop_count = final_word ? slot_count : 3'd2;
    slots_left = slot_count - pop_count;
  end

  // The slots are a ring of four words. A fetched word is written at slot_tail, so the enables of
  // the slots come from registers only; the emission moves slot_half, which selects the window.
  // Emission takes two words at a time and the last word of a frame empties the ring, so the
  // oldest word is always slot 0 or slot 2.
  always_ff @(posedge core_clk) begin
    if (fetch_pending)
      slot_word[slot_tail] <= ring_data;
  end

  // staging fifo to the shared write port
  assign write       = staging[staging_head];
  assign write_valid = staging_count != 3'd0;
  assign staging_pop = write_valid && write_ready;

  // The last word of a fragment with MF set ends a segment, not the frame. It is always full,
  // because the reassembly unit takes such a fragment only with a payload of whole words.
  always_comb begin
    if (state == TAG_WORD) begin
      staged.addr = {first_cell, 3'd0};
      staged.data = {4'd0, 3'd7, 1'b0, tag_word};
    end else begin
      staged.addr = {word_cell, word_index[2:0]};
      staged.data = {3'd0, final_word && segment_record && more, 3'(word_bytes - 4'd1),
                     final_word && !(segment_record && more), word_data};
    end
  end

  assign tag_write = state == TAG_WORD && !tag_written && staging_open;

  always_ff @(posedge core_clk) begin
    if (emit || tag_write)
      staging[staging_tail] <= staged;
  end

  // drop notices are compared a cycle late
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset)
      notice_hit <= 1'b0;
    else
      notice_hit <= notice_valid && notice.drop;
  end

  always_ff @(posedge core_clk) begin
    notice_queue <= notice.queue;
    notice_seq   <= notice.seq;
  end

  assign notice_match = ((state == STORE && !segment_record) || state == TAG_WORD)
                     && notice_hit && notice_queue == queue && notice_seq == seq;

  // every frame whose storage ended waits until its words have left the staging fifo
  assign complete = state == STORE && end_seen && !end_new && !end_settle
                 && (done || stopped || !plan.more)
                 && staging_count == 3'd0;

  assign retire = (state == ANSWER && end_answer_valid && (end_accepted || chain_cells == 6'd0))
               || (state == FREE && free_ready)
               || (state == HANDOFF && handoff_arrived && !handoff_whole)
               || (state == DISCARD && finish_valid);

  assign start_pop  = state == IDLE && start_valid;
  assign finish_pop = retire;

  assign fragment_bad = finish_bad || no_cell || limit_hit || !done;
  assign reassembly_request = datagram;

  // The hand-off is taken in every cycle and read in the cycle after its valid, so that the
  // shared payload from the reassembly unit ends at flops without an enable.
  always_ff @(posedge core_clk) begin
    handoff_held  <= handoff;
    handoff_whole <= handoff_complete;
  end

  // The cell limit counts the cells the unit holds for this port and those of the segment being
  // stored. The flag is formed on the way into its flop, with and without a take, so the take
  // only selects it. Both registers are sampled here first.
  assign cell_take = emit && need_cell && segment_record;

  always_ff @(posedge core_clk) begin
    limit <= cell_limit;
    held  <= held_cells;
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      state             <= IDLE;
      tag_request_valid <= 1'b0;
      end_valid         <= 1'b0;
      free_valid        <= 1'b0;
      link_valid        <= 1'b0;
      segment_valid     <= 1'b0;
      result_valid      <= 1'b0;
      result_refused    <= 1'b0;
      handoff_arrived   <= 1'b0;
      ring_free         <= '0;
      end_seen          <= 1'b0;
      end_settle        <= 1'b0;
      end_left          <= '0;
      finite            <= 1'b0;
      remaining         <= '0;
      plan              <= '0;
      payload_stored    <= '0;
      stored_length     <= '0;
      word_index        <= '0;
      tag_pending       <= 1'b0;
      done              <= 1'b0;
      stopped           <= 1'b0;
      noticed           <= 1'b0;
      no_cell           <= 1'b0;
      alloc_wait        <= '0;
      fetch_word        <= '0;
      fetched           <= '0;
      words_needed      <= '0;
      fetch_pending     <= 1'b0;
      slot_count        <= '0;
      slot_tail         <= '0;
      slot_half         <= 1'b0;
      staging_head      <= '0;
      staging_tail      <= '0;
      staging_count     <= '0;
      events            <= '0;
      segment_record    <= 1'b0;
      datagram          <= 1'b0;
      chain_empty       <= 1'b0;
      rewrite           <= 1'b0;
      prefix            <= '0;
      limit_hit         <= 1'b0;
      limit_reached     <= 1'b0;
      tag_written       <= 1'b0;
      chain_cells       <= '0;
      current_cell      <= '0;
      first_cell        <= '0;
    end else begin
      events          <= '0;
      link_valid      <= 1'b0;
      result_valid    <= 1'b0;
      result_refused  <= 1'b0;
      handoff_arrived <= segment_answer_valid;

      limit_reached <= cell_take ? 9'(held) + 9'(chain_cells) + 9'd2 > 9'(limit)
                                 : 9'(held) + 9'(chain_cells) + 9'd1 > 9'(limit);
      if (tag_write)
        tag_written <= 1'b1;

      plan <= plan_next;

      // ring fetch
      fetch_pending <= fetch;
      if (fetch) begin
        fetch_word <= fetch_word + 10'd1;
        fetched    <= fetched + 10'd1;
      end
      slot_count <= slots_left + {2'b00, fetch_pending && !stopped && !done};
      if (fetch_pending && !stopped && !done)
        slot_tail <= slot_tail + 2'd1;
      if (pop_count == 3'd2)
        slot_half <= !slot_half;
      if (emit && !tag_pending && final_word) begin
        slot_count <= '0;
        slot_tail  <= '0;
        slot_half  <= 1'b0;
      end

      // end record of the current frame
      end_settle <= end_new;
      if (end_new) begin
        end_seen     <= 1'b1;
        end_left     <= finish_length + 11'(prefix) - payload_stored;
        words_needed <= 10'(({9'd0, offset} + {1'b0, finish_length} + 12'(prefix) + 12'd3) >> 2);
        if (finish_bad)
          stopped <= 1'b1;
      end
      if (end_settle) begin
        finite    <= 1'b1;
        remaining <= end_left;
      end

      // emitted words
      if (emit) begin
        tag_pending   <= 1'b0;
        rewrite       <= 1'b0;
        word_index    <= word_index + 8'd1;
        stored_length <= stored_length + {7'd0, word_bytes};
        if (!tag_pending) begin
          payload_stored <= payload_stored + {7'd0, word_bytes};
          remaining      <= remaining - {7'd0, word_bytes};
        end
        if (final_word)
          done <= 1'b1;
        if (need_cell) begin
          current_cell <= alloc_cell;
          chain_empty  <= 1'b0;
          chain_cells  <= chain_cells + 6'd1;
          if (chain_empty)
            first_cell <= alloc_cell;
          else
            link_valid <= 1'b1;
        end
      end

      if (emit_ready && need_cell && cell_blocked) begin
        stopped   <= 1'b1;
        limit_hit <= 1'b1;
      end

      // a cell that does not come within the wait ends the frame
      if (emit_ready && need_cell && !alloc_valid && !cell_blocked) begin
        alloc_wait <= alloc_wait + 1'b1;
        if (alloc_wait == ($clog2(ALLOC_WAIT))'(ALLOC_WAIT - 1)) begin
          stopped <= 1'b1;
          no_cell <= 1'b1;
          events[CNT_NO_CELL_DROPS] <= 1'b1;
        end
      end else begin
        alloc_wait <= '0;
      end

      if (notice_match) begin
        stopped <= 1'b1;
        noticed <= 1'b1;
      end

      // staging
      if (emit || tag_write)
        staging_tail <= staging_tail + 2'd1;
      if (staging_pop)
        staging_head <= staging_head + 2'd1;
      staging_count <= staging_count + {2'b00, emit || tag_write} - {2'b00, staging_pop};

      case (state)
        IDLE: begin
          // the fetch registers are used only after IDLE, so they take the head record in every
          // IDLE cycle and their enables do not wait on the start decision
          fetch_word   <= start_word;
          words_needed <= 10'(({9'd0, start_offset} + {1'b0, start_expected} + 12'd3) >> 2);
          if (start_pop) begin
            fetched        <= '0;
            payload_stored <= '0;
            done           <= 1'b0;
            stopped        <= 1'b0;
            noticed        <= 1'b0;
            no_cell        <= 1'b0;
            limit_hit      <= 1'b0;
            end_seen       <= 1'b0;
            slot_count     <= '0;
            slot_tail      <= '0;
            slot_half      <= 1'b0;
            tag_written    <= 1'b0;
            segment_record <= start_segment;
            datagram       <= 1'b0;
            chain_empty    <= 1'b1;
            chain_cells    <= '0;
            tag_pending    <= 1'b0;
            prefix         <= start_pad;
            rewrite        <= start_pad != 3'd0;

            if (start_discard) begin
              state <= DISCARD;
            end else if (start_segment) begin
              // a first fragment leaves word 0 of its first cell for the tag
              state         <= PREPARE;
              finite        <= 1'b1;
              remaining     <= start_expected + 11'(start_pad);
              word_index    <= start_first ? 8'd1 : 8'd0;
              stored_length <= start_first ? 11'd8 : 11'd0;
            end else begin
              state             <= REQUEST;
              tag_request_valid <= 1'b1;
              finite            <= start_session;
              remaining         <= start_expected;
              stored_length     <= '0;
              word_index        <= '0;
              tag_pending       <= 1'b1;
            end
          end
        end

        // the plan of the first word of a segment starts from registers
        PREPARE: begin
          state        <= STORE;
          fetch_word   <= 10'(({fetch_word, start_offset_held} - {9'd0, prefix}) >> 2);
          words_needed <= 10'(({10'd0, offset} + {1'b0, remaining} + 12'd3) >> 2);
        end

        REQUEST: begin
          if (tag_request_ready) begin
            tag_request_valid <= 1'b0;
            state             <= GRANT;
          end
        end

        GRANT: begin
          if (grant_valid) begin
            if (datagram) begin
              result_valid   <= 1'b1;
              result_refused <= grant.refused;
            end
            if (grant.refused && datagram) begin
              state      <= FREE;
              free_valid <= 1'b1;
            end else if (grant.refused) begin
              state <= DISCARD;
            end else if (datagram) begin
              state <= TAG_WORD;
            end else begin
              state <= STORE;
              events[CNT_PPPOE_FRAMES]     <= encap == ENCAP_PPPOE;
              events[CNT_L2TP_FRAMES]      <= encap == ENCAP_L2TPV2 || encap == ENCAP_L2TPV3;
              events[CNT_EXCEPTION_FRAMES] <= encap == ENCAP_NONE;
              events[CNT_FRAGMENTS]        <= frame_class == CLASS_FRAGMENT;
            end
          end
        end

        STORE: begin
          if (complete && segment_record) begin
            state         <= SEGMENT;
            segment_valid <= 1'b1;
          end else if (complete) begin
            state     <= REPORT;
            end_valid <= 1'b1;
          end
        end

        SEGMENT: begin
          if (segment_ready) begin
            segment_valid <= 1'b0;
            state         <= HANDOFF;
          end
        end

        // a completed datagram becomes a frame of this store side
        HANDOFF: begin
          if (handoff_arrived && handoff_whole) begin
            state             <= REQUEST;
            tag_request_valid <= 1'b1;
            datagram          <= 1'b1;
            first_cell        <= handoff_held.first_cell;
            stored_length     <= handoff_held.length;
            chain_cells       <= handoff_held.chain_cells;
          end
        end

        TAG_WORD: begin
          if (tag_written && staging_count == 3'd0) begin
            state     <= REPORT;
            end_valid <= 1'b1;
          end
        end

        REPORT: begin
          if (end_ready) begin
            end_valid <= 1'b0;
            state     <= ANSWER;
          end
        end

        ANSWER: begin
          if (end_answer_valid && !end_accepted && chain_cells != 6'd0) begin
            state      <= FREE;
            free_valid <= 1'b1;
          end
        end

        FREE: begin
          if (free_ready)
            free_valid <= 1'b0;
        end

        default: ;
      endcase

      if (retire)
        state <= IDLE;
      if (retire)
        ring_free <= finish_word;
    end
  end

  // request, tag word, report and free contents
  always_ff @(posedge core_clk) begin
    if (start_pop) begin
      frame_class             <= start_class;
      encap                   <= start_encap;
      protocol                <= start_protocol;
      index                   <= start_index;
      offset                  <= start_offset - start_pad[1:0];
      start_offset_held       <= start_offset;
      entry                   <= start_entry;
      more                    <= start_more;
      tag_request.key         <= start_key;
      tag_request.index       <= start_index;
      tag_request.protocol    <= start_protocol;
      tag_request.encap       <= start_encap;
      tag_request.frame_class <= start_class;
      packet_offset           <= '0;
    end

    // a datagram that is not session data is a class 6 exception frame
    if (state == HANDOFF && handoff_arrived && handoff_whole) begin
      packet_offset <= handoff_held.start_offset;
      if (handoff_held.session) begin
        frame_class             <= handoff_held.tag.frame_class;
        encap                   <= handoff_held.tag.encap;
        protocol                <= handoff_held.tag.protocol;
        index                   <= handoff_held.tag.index;
        tag_request             <= handoff_held.tag;
      end else begin
        frame_class             <= CLASS_FRAGMENT;
        encap                   <= ENCAP_NONE;
        protocol                <= PROTO_NONE;
        index                   <= 16'd0;
        tag_request.frame_class <= CLASS_FRAGMENT;
        tag_request.encap       <= ENCAP_NONE;
        tag_request.protocol    <= PROTO_NONE;
        tag_request.index       <= 16'd0;
        tag_request.key         <= 96'd0;
      end
    end

    if (state == GRANT && grant_valid) begin
      queue    <= grant.queue;
      seq      <= grant.seq;
      tag_word <= pack_tag(frame_class, encap, 1'b0, grant.queue, grant.seq, index,
                           port_t'(PORT), protocol);
    end

    if (complete) begin
      end_report.queue        <= queue;
      end_report.seq          <= seq;
      end_report.first_cell   <= (chain_cells == 6'd0) ? cell_t'(0) : first_cell;
      end_report.length       <= stored_length;
      end_report.start_offset <= '0;
      end_report.chain_cells  <= chain_cells;
      end_report.bad          <= finish_bad || noticed || notice_match || no_cell || !done;

      segment.entry      <= entry;
      segment.first_cell <= (chain_cells == 6'd0) ? cell_t'(0) : first_cell;
      segment.last_cell  <= (chain_cells == 6'd0) ? cell_t'(0) : current_cell;
      segment.count      <= chain_cells;
      segment.bad        <= fragment_bad;
      segment.limit      <= limit_hit;
    end

    if (state == TAG_WORD) begin
      end_report.queue        <= queue;
      end_report.seq          <= seq;
      end_report.first_cell   <= first_cell;
      end_report.length       <= stored_length;
      end_report.start_offset <= packet_offset;
      end_report.chain_cells  <= chain_cells;
      end_report.bad          <= noticed || notice_match;
    end

    // every free is a whole chain with the count of its cells
    free_request.first_cell <= first_cell;
    free_request.count      <= chain_cells;

    if (emit && need_cell && !chain_empty) begin
      link_cell <= current_cell;
      link_next <= alloc_cell;
    end
  end

`ifndef SYNTHESIS
  // The counts check that a segment is stored only for a record of the unit's STORE answer, that
  // it is reported exactly once before the next record, and that every hand-off has one result.
  int segments_popped;
  int segments_reported;
  int handoffs;
  int results;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      segments_popped   <= 0;
      segments_reported <= 0;
      handoffs          <= 0;
      results           <= 0;
    end else begin
      if (start_pop) begin
        assert (segments_reported == segments_popped && results == handoffs)
          else $error("parser %0d: a record taken before the segment report or the datagram result of the last", PORT);
      end
      if (segment_valid && segment_ready)
        assert (segments_reported < segments_popped && state == SEGMENT)
          else $error("parser %0d: a second segment report for one segment", PORT);
      if (result_valid)
        assert (results < handoffs) else $error("parser %0d: a datagram result without a hand-off", PORT);
      if (result_refused)
        assert (result_valid) else $error("parser %0d: result_refused without result_valid", PORT);
      if (handoff_arrived)
        assert (state == HANDOFF) else $error("parser %0d: a segment answer without a segment report", PORT);
      if (cell_take)
        assert (9'(held) + 9'(chain_cells) + 9'd1 <= 9'(limit))
          else $error("parser %0d: a segment cell beyond the cell limit", PORT);
      if (write_valid && write.data[71:69] != 3'd0)
        assert (0) else $error("parser %0d: sideband bits 71:69 set", PORT);
      if (emit && segment_record && more && final_word)
        assert (word_bytes == 4'd8) else $error("parser %0d: a segment with MF set ends inside a word", PORT);

      segments_popped   <= segments_popped + int'(start_pop && start_segment);
      segments_reported <= segments_reported + int'(segment_valid && segment_ready);
      handoffs          <= handoffs + int'(state == HANDOFF && handoff_arrived && handoff_whole);
      results           <= results + int'(result_valid);
    end
  end
`endif

endmodule
