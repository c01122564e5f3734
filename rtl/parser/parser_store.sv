module parser_store
  import steer_pkg::*;
#(
  parameter int PORT       = 0,
  parameter int ALLOC_WAIT = 32
) (
  input  logic          core_clk,
  input  logic          core_reset,
  input  logic [7:0]    cell_limit,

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
  input  reassembly_action_t start_action,
  input  logic [1:0]    start_entry,
  input  logic          start_limit,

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

  output logic [15:0]   events,

  output logic [3:0]    store_drop,
  output logic          record_done,
  output logic [1:0]    record_entry,
  input  logic [3:0]    expire_request,
  output logic          expire_ack,
  output logic [1:0]    expire_entry,
  output logic [5:0]    reassembly_events,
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
    PREPARE
  } store_state_t;

  typedef enum logic [1:0] {
    THEN_RETIRE,
    THEN_DISCARD,
    THEN_IDLE
  } free_next_t;

  // stored part of an open reassembly; word 0 of the first cell is left for the tag
  typedef struct packed {
    cell_t        first_cell;
    cell_t        last_cell;
    logic [10:0]  stored;
    logic [5:0]   cells;
    logic [55:0]  partial;
  } chain_state_t;

  // tag request fields of the first fragment, written once and read at the last fragment
  typedef struct packed {
    frame_class_t frame_class;
    encap_t       encap;
    logic [5:0]   protocol;
    logic [15:0]  index;
    logic [95:0]  key;
  } first_fields_t;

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

  // reassembly
  chain_state_t  chain [4];
  logic [3:0]    chain_open;
  // each view uses only the fields of its own step
  /* verilator lint_off UNUSEDSIGNAL */
  chain_state_t  start_chain;
  chain_state_t  expire_chain;
  /* verilator lint_on UNUSEDSIGNAL */
  chain_state_t  saved_chain;
  first_fields_t first_fields [4];
  first_fields_t entry_fields;
  reassembly_action_t record_action;
  logic [1:0]    entry;
  logic          reassembly;
  logic          datagram;
  logic          chain_empty;
  logic          rewrite;
  logic [2:0]    prefix;
  logic [2:0]    start_prefix;
  logic [1:0]    start_offset_held;
  logic [55:0]   partial;
  logic [5:0]    chain_cells;
  logic [6:0]    cells_held;
  logic [6:0]    held_after_release;
  logic          cell_take;
  logic [7:0]    limit;
  logic          limit_reached;
  logic [5:0]    released;
  logic          cell_blocked;
  logic          limit_hit;
  logic          fragment_bad;
  logic          release_held;
  logic [5:0]    release_cells;
  free_next_t    free_next;
  logic          expire_start;
  logic [1:0]    expire_pick;
  logic [3:0]    expire_seen;
  logic          reassembly_start;
  logic          tag_written;
  logic          tag_write;

  // notices
  logic          notice_hit;
  queue_t        notice_queue;
  seq_t          notice_seq;

  logic          notice_match;
  logic          complete;
  logic          retire;

  // whole entries are read and written, because Icarus cannot select a field of an indexed entry
  assign start_chain  = chain[start_entry];
  assign expire_chain = chain[expire_pick];
  assign entry_fields = first_fields[entry];

  assign saved_chain  = {first_cell, current_cell, stored_length, chain_cells, partial};
  assign start_prefix = (start_action == ACT_OPEN) ? 3'd0 : start_chain.stored[2:0];
  // An appended fragment is read from prefix bytes before its payload, which the saved partial
  // word replaces. Its first ring word is found in PREPARE.
  assign reassembly_start = start_pop && (start_action == ACT_OPEN
                         || ((start_action == ACT_APPEND || start_action == ACT_LAST) && chain_open[start_entry]));

  // The table's expiry requests are copied into flops of the store side, so that the IDLE
  // decision does not wait on the table. The copy drops a request from the cycle in which it is
  // taken until the table has seen the acknowledge. A record of the entry reaches the store side
  // at least three cycles after the expiry, one after the copy, so the expiry still goes first.
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset)
      expire_seen <= '0;
    else
      for (int e = 0; e < 4; e++)
        expire_seen[e] <= expire_request[e] && !(expire_start && expire_pick == 2'(e))
                       && !(expire_ack && expire_entry == 2'(e));
  end

  always_comb begin
    expire_start = 1'b0;
    expire_pick  = '0;
    for (int e = 3; e >= 0; e--)
      if (expire_seen[e]) begin
        expire_start = state == IDLE;
        expire_pick  = 2'(e);
      end
  end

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
  assign need_cell    = (word_index[2:0] == 3'd0 || chain_empty) && !rewrite;
  assign staging_open = staging_count != 3'd4;
  assign emit_ready   = state == STORE && !stopped && !done && !end_new && !end_settle && plan.more
                     && data_ready && staging_open;
  assign cell_blocked = reassembly && limit_reached;
  assign emit         = emit_ready && (!need_cell || (alloc_valid && !cell_blocked));
  assign alloc_take   = emit && need_cell;

  assign slot_window = slot_half ? {slot_word[0], slot_word[3], slot_word[2]}
                                 : {slot_word[2], slot_word[1], slot_word[0]};
  assign aligned     = 64'(slot_window >> {offset, 3'b000});

  always_comb begin
    word_data = tag_pending ? tag_word : aligned;
    for (int k = 0; k < 8; k++) begin
      if (4'(k) >= word_bytes)
        word_data[8*k +: 8] = 8'd0;
      if (rewrite && 3'(k) < prefix)
        word_data[8*k +: 8] = partial[8*k +: 8];
    end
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

  always_comb begin
    if (state == TAG_WORD) begin
      staged.addr = {first_cell, 3'd0};
      staged.data = {4'd0, 3'd7, 1'b0, tag_word};
    end else begin
      staged.addr = {word_cell, word_index[2:0]};
      staged.data = {4'd0, 3'(word_bytes - 4'd1), final_word && (!reassembly || record_action == ACT_LAST),
                     word_data};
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

  assign notice_match = ((state == STORE && !reassembly) || state == TAG_WORD)
                     && notice_hit && notice_queue == queue && notice_seq == seq;

  // every frame whose storage ended waits until its words have left the staging fifo
  assign complete = state == STORE && end_seen && !end_new && !end_settle
                 && (done || stopped || !plan.more)
                 && staging_count == 3'd0;

  assign retire = (state == ANSWER && end_answer_valid && (end_accepted || stored_length == 11'd0))
               || (state == FREE && free_ready && free_next == THEN_RETIRE)
               || (state == DISCARD && finish_valid);

  assign start_pop  = state == IDLE && start_valid && !(|expire_seen);
  assign finish_pop = retire;

  assign fragment_bad = finish_bad || no_cell || limit_hit || !done;
  assign reassembly_request = reassembly;

  // The count of reassembly cells is compared with the limit on its way into the flop, both with
  // and without a take, so the take only selects the result and the next take sees one flag.
  // The limit register is sampled here first.
  assign held_after_release = cells_held - 7'(released);
  assign cell_take          = emit && need_cell && reassembly;

  always_ff @(posedge core_clk)
    limit <= cell_limit;

  // cells of open reassemblies leave the port's count when freed or handed to the window
  always_comb begin
    release_held  = 1'b0;
    release_cells = chain_cells;
    if (expire_start) begin
      release_held  = chain_open[expire_pick];
      release_cells = expire_chain.cells;
    end else if (start_pop && start_action == ACT_DROP) begin
      release_held  = chain_open[start_entry];
      release_cells = start_chain.cells;
    end else if (complete && reassembly && fragment_bad) begin
      release_held = 1'b1;
    end else if (state == GRANT && grant_valid && datagram && grant.refused) begin
      release_held = 1'b1;
    end else if (state == ANSWER && end_answer_valid && datagram) begin
      release_held = 1'b1;
    end
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      state             <= IDLE;
      tag_request_valid <= 1'b0;
      end_valid         <= 1'b0;
      free_valid        <= 1'b0;
      link_valid        <= 1'b0;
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
      reassembly        <= 1'b0;
      datagram          <= 1'b0;
      chain_empty       <= 1'b0;
      rewrite           <= 1'b0;
      prefix            <= '0;
      limit_hit         <= 1'b0;
      cells_held        <= '0;
      limit_reached     <= 1'b0;
      released          <= '0;
      tag_written       <= 1'b0;
      free_next         <= THEN_RETIRE;
      record_action     <= ACT_NONE;
      entry             <= '0;
      store_drop        <= '0;
      record_done       <= 1'b0;
      expire_ack        <= 1'b0;
      reassembly_events <= '0;
      chain_open        <= '0;
      chain_cells       <= '0;
      current_cell      <= '0;
      first_cell        <= '0;
      partial           <= '0;
      expire_entry      <= '0;
      record_entry      <= '0;
    end else begin
      events     <= '0;
      link_valid <= 1'b0;
      store_drop        <= '0;
      record_done       <= 1'b0;
      expire_ack        <= 1'b0;
      reassembly_events <= '0;

      // a release reaches the count a cycle late, which is never in the cycle of a take
      released      <= release_held ? release_cells : 6'd0;
      cells_held    <= held_after_release + 7'(cell_take);
      limit_reached <= cell_take ? 8'(held_after_release) + 8'd1 >= limit : 8'(held_after_release) >= limit;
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
        if (final_word)
          partial <= word_data[55:0];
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
          if (expire_start) begin
            expire_ack   <= 1'b1;
            expire_entry <= expire_pick;
            if (chain_open[expire_pick]) begin
              chain_open[expire_pick]       <= 1'b0;
              reassembly_events[RE_DROP]    <= 1'b1;
              reassembly_events[RE_TIMEOUT] <= 1'b1;
              if (expire_chain.cells != 6'd0) begin
                state      <= FREE;
                free_valid <= 1'b1;
                free_next  <= THEN_IDLE;
              end
            end
          end else if (start_pop) begin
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
            record_action  <= start_action;
            entry          <= start_entry;
            reassembly     <= start_action != ACT_NONE;
            datagram       <= 1'b0;

            if (start_action == ACT_NONE) begin
              state             <= REQUEST;
              tag_request_valid <= 1'b1;
              finite            <= start_session;
              remaining         <= start_expected;
              stored_length     <= '0;
              word_index        <= '0;
              tag_pending       <= 1'b1;
              chain_empty       <= 1'b1;
              chain_cells       <= '0;
              rewrite           <= 1'b0;
              prefix            <= '0;
            end else if (reassembly_start) begin
              state        <= PREPARE;
              finite       <= 1'b1;
              remaining    <= start_expected + 11'(start_prefix);
              // a first fragment that ends with its PPP protocol has no word to store
              done         <= start_expected == 11'd0;
              tag_pending  <= 1'b0;
              prefix       <= start_prefix;
              rewrite      <= start_prefix != 3'd0;
              partial      <= start_chain.partial;
              if (start_action == ACT_OPEN) begin
                chain_open[start_entry] <= 1'b1;
                word_index    <= 8'd1;
                stored_length <= 11'd8;
                chain_empty   <= 1'b1;
                chain_cells   <= '0;
              end else begin
                word_index    <= start_chain.stored[10:3];
                stored_length <= {start_chain.stored[10:3], 3'b000};
                chain_empty   <= start_chain.cells == 6'd0;
                chain_cells   <= start_chain.cells;
                current_cell  <= start_chain.last_cell;
                first_cell    <= start_chain.first_cell;
              end
            end else if ((start_action == ACT_DROP && chain_open[start_entry]) || start_action == ACT_DROP_NEW) begin
              chain_open[start_entry]    <= 1'b0;
              reassembly_events[RE_DROP] <= 1'b1;
              reassembly_events[start_limit ? RE_LIMIT : RE_ORDER] <= 1'b1;
              if (start_action == ACT_DROP && start_chain.cells != 6'd0) begin
                state      <= FREE;
                free_valid <= 1'b1;
                free_next  <= THEN_DISCARD;
              end else begin
                state <= DISCARD;
              end
            end else begin
              state <= DISCARD;
            end
          end
        end

        // the plan of the first word of a fragment starts from registers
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
            if (grant.refused && datagram) begin
              reassembly_events[RE_DROP] <= 1'b1;
              state      <= FREE;
              free_valid <= 1'b1;
              free_next  <= THEN_RETIRE;
            end else if (grant.refused) begin
              state <= DISCARD;
            end else if (datagram) begin
              state <= TAG_WORD;
              reassembly_events[RE_REASSEMBLED] <= 1'b1;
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
          if (complete && !reassembly) begin
            state     <= REPORT;
            end_valid <= 1'b1;
          end else if (complete && fragment_bad) begin
            chain_open[entry]          <= 1'b0;
            store_drop[entry]          <= 1'b1;
            reassembly_events[RE_DROP] <= 1'b1;
            reassembly_events[RE_LIMIT] <= limit_hit;
            if (chain_cells != 6'd0) begin
              state      <= FREE;
              free_valid <= 1'b1;
              free_next  <= THEN_RETIRE;
            end else begin
              state <= DISCARD;
            end
          end else if (complete && record_action == ACT_LAST) begin
            chain_open[entry] <= 1'b0;
            datagram          <= 1'b1;
            state             <= REQUEST;
            tag_request_valid <= 1'b1;
          end else if (complete) begin
            state <= DISCARD;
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
          if (end_answer_valid) begin
            if (!end_accepted && stored_length != 11'd0) begin
              state      <= FREE;
              free_valid <= 1'b1;
              free_next  <= THEN_RETIRE;
            end
          end
        end

        FREE: begin
          if (free_ready) begin
            free_valid <= 1'b0;
            if (free_next == THEN_DISCARD)
              state <= DISCARD;
            else if (free_next == THEN_IDLE)
              state <= IDLE;
          end
        end

        default: ;
      endcase

      if (retire) begin
        state     <= IDLE;
        ring_free <= finish_word;
        if (reassembly) begin
          record_done  <= 1'b1;
          record_entry <= entry;
        end
      end
    end
  end

  // request, tag word, report and free contents
  always_ff @(posedge core_clk) begin
    if (start_pop) begin
      frame_class             <= start_class;
      encap                   <= start_encap;
      protocol                <= start_protocol;
      index                   <= start_index;
      offset                  <= reassembly_start ? start_offset - start_prefix[1:0] : start_offset;
      start_offset_held       <= start_offset;
      tag_request.key         <= start_key;
      tag_request.index       <= start_index;
      tag_request.protocol    <= start_protocol;
      tag_request.encap       <= start_encap;
      tag_request.frame_class <= start_class;
    end

    // the tag request of a datagram carries the fields of its first fragment
    if (complete && reassembly && !fragment_bad && record_action == ACT_LAST) begin
      frame_class             <= entry_fields.frame_class;
      encap                   <= entry_fields.encap;
      protocol                <= entry_fields.protocol;
      index                   <= entry_fields.index;
      tag_request.key         <= entry_fields.key;
      tag_request.index       <= entry_fields.index;
      tag_request.protocol    <= entry_fields.protocol;
      tag_request.encap       <= entry_fields.encap;
      tag_request.frame_class <= entry_fields.frame_class;
    end

    if (state == GRANT && grant_valid) begin
      queue    <= grant.queue;
      seq      <= grant.seq;
      tag_word <= pack_tag(frame_class, encap, 1'b0, grant.queue, grant.seq, index,
                           port_t'(PORT), protocol);
    end

    if (complete) begin
      end_report.queue      <= queue;
      end_report.seq        <= seq;
      end_report.first_cell <= (stored_length == 11'd0) ? cell_t'(0) : first_cell;
      end_report.length     <= stored_length;
      end_report.start_offset <= '0;
      end_report.chain_cells  <= cell_count(stored_length);
      end_report.bad        <= finish_bad || noticed || notice_match || no_cell || !done;
    end

    if (state == TAG_WORD) begin
      end_report.queue      <= queue;
      end_report.seq        <= seq;
      end_report.first_cell <= first_cell;
      end_report.length     <= stored_length;
      end_report.start_offset <= '0;
      end_report.chain_cells  <= cell_count(stored_length);
      end_report.bad        <= noticed || notice_match;
    end

    // chain frees
    if (expire_start) begin
      free_request.first_cell <= expire_chain.first_cell;
      free_request.count      <= expire_chain.cells;
    end else if (start_pop && start_action == ACT_DROP) begin
      free_request.first_cell <= start_chain.first_cell;
      free_request.count      <= start_chain.cells;
    end else if ((complete && reassembly) || (state == GRANT && grant_valid && datagram)) begin
      free_request.first_cell <= first_cell;
      free_request.count      <= chain_cells;
    end else if (state == ANSWER && end_answer_valid) begin
      free_request.first_cell <= first_cell;
      free_request.count      <= datagram ? chain_cells : cell_count(stored_length);
    end

    if (emit && need_cell && !chain_empty) begin
      link_cell <= current_cell;
      link_next <= alloc_cell;
    end

    // open reassemblies
    if (start_pop && start_action == ACT_OPEN)
      first_fields[start_entry] <= {start_class, start_encap, start_protocol, start_index, start_key};
    if (complete && reassembly && !fragment_bad)
      chain[entry] <= saved_chain;
  end

endmodule
