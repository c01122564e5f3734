module reorder_windows
  import steer_pkg::*;
#(
  parameter int FREE_DEPTH = CELLS
) (
  input  logic              clk,
  input  logic              reset,
  input  logic [7:0]        hole_timeout,

  input  verdict_t          verdict,
  input  logic              verdict_valid,
  input  end_report_t [3:0] end_report,
  input  logic [3:0]        end_valid,
  output logic [3:0]        end_ready,
  output logic [3:0]        end_answer_valid,
  output logic              end_accepted,

  output descriptor_t       descriptor,
  output logic [3:0]        descriptor_valid,
  output free_request_t     free_request,
  output logic              free_valid,
  input  logic              free_ready,

  input  logic              map_write_valid,
  input  queue_t            map_queue,
  input  port_t             map_port,
  output logic [8:0]        map_pending_count,
  output logic              epoch_write_valid,
  output queue_t            epoch_queue,
  output epoch_t            epoch_value,
  input  logic [3:0][15:0]  accepted_count,
  input  logic [3:0][15:0]  checked_count,
  input  logic [3:0][15:0]  passed_count,
  input  logic [3:0][15:0]  sent_count,

  output logic              init_active,
  output queue_t            init_queue,
  output logic              head_write,
  output queue_t            head_write_queue,
  output seq_t              head_write_value,
  output logic              reserve_block,
  input  logic              reserve_valid,
  input  queue_t            reserve_queue,
  input  seq_t              reserve_seq,
  input  logic              reserve_exception,
  input  logic              arm_valid,
  input  queue_t            arm_queue,
  input  logic              tagger_idle,

  output logic              windows_empty,
  output logic [3:0]        stale_end_events,
  output logic [3:0]        fence_discard_events,
  output logic [7:0]        window_events
);

  localparam logic [1:0] VERDICT_GOOD      = 2'd1;
  localparam logic [1:0] VERDICT_CORRECTED = 2'd2;
  localparam logic [1:0] VERDICT_DROP      = 2'd3;
  localparam logic [1:0] END_GOOD          = 2'd1;
  localparam logic [1:0] END_BAD           = 2'd2;

  localparam logic [1:0] KIND_READY   = 2'd0;
  localparam logic [1:0] KIND_DROPPED = 2'd1;
  localparam logic [1:0] KIND_HOLE    = 2'd2;

  // copies of the decision terms, one per next-state bit
  localparam int COPY_RELEASE = 0;
  localparam int COPY_STAY    = 1;
  localparam int COPY_LOOK    = 2;
  localparam int COPY_END     = 3;

  typedef struct packed {
    logic [15:0] target;
    port_t       fence_port;
    logic        fence_checking;
    logic        fence_active;
    epoch_t      epoch;
    port_t       port;
  } map_word_t;

  logic        hold;
  logic        map_busy;
  logic        map_busy_next;
  queue_t      held_queue;
  logic [255:0] pending_onehot;
  logic [15:0]  held_group;
  logic [255:0] held_onehot;
  logic [$clog2(FREE_DEPTH):0] free_count;
  logic        free_push_held;
  logic [16:0] free_data_held;

  logic [3:0]  prescale;
  logic [7:0]  now;
  logic [7:0]  now_next;
  logic [7:0]  timeout;
  logic [7:0]  timeout_next;

  logic [255:0] wake;
  logic [255:0] busy;
  logic [255:0] urgent;
  logic [255:0] candidate;
  logic         urgent_waiting;

  // release records, one and two cycles after the decision
  logic        rel_valid;
  queue_t      rel_queue;
  seq_t        rel_seq;
  logic [1:0]  rel_verdict_bits;
  logic [1:0]  rel_end_bits;
  logic        rel_use_verdict;
  logic        rel_use_end;
  logic        rel_verdict_good;
  logic        rel_end_good;
  logic        rel_forced_drop;
  cell_t       rel_first;
  length_t     rel_length;
  start_offset_t rel_start;
  chain_cells_t  rel_cells;
  logic        rel_corrected;
  logic        rel_owned;

  logic        out_valid;
  queue_t      out_queue;
  seq_t        out_seq;
  logic [1:0]  out_kind;
  cell_t       out_first;
  length_t     out_length;
  start_offset_t out_start;
  chain_cells_t  out_cells;
  logic        out_corrected;
  logic        out_owned;
  logic        out_chain;
  map_word_t   out_map;

  // end of a run
  logic        end_run_valid;
  queue_t      end_run_queue;
  logic        end_run_reserved;
  logic [7:0]  end_run_stamp;
  logic        end_run_hold;
  logic        end_run_urgent;
  logic        end_run_moved;

  // tick and timeout

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      prescale <= '0;
      now      <= '0;
    end else begin
      prescale <= prescale + 1'b1;
      if (prescale == 4'hF)
        now <= now + 1'b1;
    end

  // now_next holds the value that now takes at the next edge, as a counter of
  // its own one tick ahead, so the hole sweeper's age compare starts at a flop
  always_ff @(posedge clk or posedge reset)
    if (reset)
      now_next <= '0;
    else if (prescale == 4'hE)
      now_next <= now_next + 1'b1;

`ifndef SYNTHESIS
  always_ff @(posedge clk or posedge reset)
    if (!reset)
      assert (now_next == (prescale == 4'hF ? 8'(now + 1'b1) : now))
        else $error("reorder_windows: now_next %0d is not the next value of now %0d", now_next, now);
`endif

  // The timeout is clamped to 15.1 to 22.4 us. The clamp is registered once
  // more ahead of timeout, so the sweeper's compare against timeout_next starts
  // at a flop; a written timeout reaches the compares one cycle later.
  always_ff @(posedge clk) begin
    timeout_next <= hole_timeout < 8'd85 ? 8'd85 : hole_timeout > 8'd126 ? 8'd126 : hole_timeout;
    timeout      <= timeout_next;
  end

  // initialisation

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      init_active <= 1'b1;
      init_queue  <= '0;
    end else if (init_active) begin
      init_queue <= init_queue + 1'b1;
      if (init_queue == 8'hFF)
        init_active <= 1'b0;
    end

  // mark pipeline

  // v0, verdict input
  logic     verdict_pending;
  verdict_t verdict_held;

  always_ff @(posedge clk or posedge reset)
    if (reset)
      verdict_pending <= 1'b0;
    else
      verdict_pending <= verdict_valid;

  always_ff @(posedge clk)
    verdict_held <= verdict;

  // m0, source select
  logic [1:0] last_end_parser;
  logic [1:0] end_chosen;
  logic       end_take;

  always_comb begin
    end_chosen = last_end_parser;
    for (int step = 4; step >= 1; step--)
      if (end_valid[2'(last_end_parser + step)])
        end_chosen = 2'(last_end_parser + step);
  end

  assign end_take = !verdict_pending && !init_active && |end_valid;

  always_comb begin
    end_ready = '0;
    if (end_take)
      end_ready[end_chosen] = 1'b1;
  end

  // m1, liveness against the head
  logic        m1_valid;
  logic        m1_is_end;
  queue_t      m1_queue;
  seq_t        m1_seq;
  logic [1:0]  m1_code;
  cell_t       m1_first;
  length_t     m1_length;
  start_offset_t m1_start;
  chain_cells_t  m1_cells;
  logic [1:0]  m1_parser;
  seq_t        m1_head;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      m1_valid        <= 1'b0;
      last_end_parser <= 2'd3;
    end else begin
      m1_valid <= verdict_pending || end_take;
      if (end_take && !verdict_pending)
        last_end_parser <= end_chosen;
    end

  always_ff @(posedge clk) begin
    m1_is_end <= !verdict_pending;
    m1_parser <= end_chosen;
    if (verdict_pending) begin
      m1_queue  <= verdict_held.queue;
      m1_seq    <= verdict_held.seq;
      m1_code   <= verdict_held.drop ? VERDICT_DROP
                 : verdict_held.corrected ? VERDICT_CORRECTED : VERDICT_GOOD;
    end else begin
      m1_queue  <= end_report[end_chosen].queue;
      m1_seq    <= end_report[end_chosen].seq;
      m1_code   <= end_report[end_chosen].bad ? END_BAD : END_GOOD;
    end
    m1_first  <= end_report[end_chosen].first_cell;
    m1_length <= end_report[end_chosen].length;
    m1_start  <= end_report[end_chosen].start_offset;
    m1_cells  <= end_report[end_chosen].chain_cells;
  end

  reorder_table #(.WIDTH(16)) head_marks (
    .clk         (clk),
    .write       (init_active || rel_valid),
    .write_index (init_active ? init_queue : rel_queue),
    .write_data  (init_active ? 16'd0 : 16'(rel_seq + 1'b1)),
    .read_index  (m1_queue),
    .read_data   (m1_head)
  );

  // m2, liveness against the head and the two releases it does not show yet
  logic        m2_valid;
  logic        m2_is_end;
  queue_t      m2_queue;
  seq_t        m2_seq;
  logic [1:0]  m2_code;
  cell_t       m2_first;
  length_t     m2_length;
  start_offset_t m2_start;
  chain_cells_t  m2_cells;
  logic [1:0]  m2_parser;
  seq_t        m2_head;
  seq_t        m2_offset;
  logic [13:0] m2_address;
  logic        m2_live;

  always_ff @(posedge clk or posedge reset)
    if (reset)
      m2_valid <= 1'b0;
    else
      m2_valid <= m1_valid;

  always_ff @(posedge clk) begin
    m2_is_end <= m1_is_end;
    m2_queue  <= m1_queue;
    m2_seq    <= m1_seq;
    m2_code   <= m1_code;
    m2_first  <= m1_first;
    m2_length <= m1_length;
    m2_start  <= m1_start;
    m2_cells  <= m1_cells;
    m2_parser <= m1_parser;
    m2_head   <= m1_head;
  end

  assign m2_offset  = m2_seq - m2_head;
  assign m2_address = {m2_queue, m2_seq[5:0]};
  assign m2_live    = m2_offset < 16'd64 && !init_active
                   && !(rel_valid && {rel_queue, rel_seq[5:0]} == m2_address)
                   && !(out_valid && {out_queue, out_seq[5:0]} == m2_address);

  // m3, write
  logic        m3_valid;
  logic        m3_is_end;
  logic [13:0] m3_address;
  logic [1:0]  m3_code;
  cell_t       m3_first;
  length_t     m3_length;
  start_offset_t m3_start;
  chain_cells_t  m3_cells;
  logic [1:0]  m3_parser;
  logic        m3_live2;
  logic        m3_hit_release;
  logic        m3_live;

  always_ff @(posedge clk or posedge reset)
    if (reset)
      m3_valid <= 1'b0;
    else
      m3_valid <= m2_valid;

  always_ff @(posedge clk) begin
    m3_is_end  <= m2_is_end;
    m3_address <= m2_address;
    m3_code    <= m2_code;
    m3_first   <= m2_first;
    m3_length  <= m2_length;
    m3_start   <= m2_start;
    m3_cells   <= m2_cells;
    m3_parser  <= m2_parser;
    m3_live2   <= m2_live;
  end

  assign m3_live = m3_valid && m3_live2 && !(rel_valid && m3_hit_release);

  assign reserve_block = m3_valid;

  // m4, answer; a release in the cycle of the write wins
  logic        m4_valid;
  logic        m4_is_end;
  logic        m4_live;
  logic [1:0]  m4_code;
  logic [1:0]  m4_parser;
  logic [13:0] m4_address;
  logic        m4_accepted;

  always_ff @(posedge clk or posedge reset)
    if (reset)
      m4_valid <= 1'b0;
    else
      m4_valid <= m3_valid;

  always_ff @(posedge clk) begin
    m4_is_end  <= m3_is_end;
    m4_live    <= m3_live;
    m4_code    <= m3_code;
    m4_parser  <= m3_parser;
    m4_address <= m3_address;
  end

  assign m4_accepted = m4_live && !(rel_valid && {rel_queue, rel_seq[5:0]} == m4_address);

  logic late_verdict;
  logic verdict_drop;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      end_answer_valid <= '0;
      end_accepted     <= 1'b0;
      stale_end_events <= '0;
      late_verdict     <= 1'b0;
      verdict_drop     <= 1'b0;
    end else begin
      end_answer_valid <= '0;
      stale_end_events <= '0;
      if (m4_valid && m4_is_end) begin
        end_answer_valid[m4_parser] <= 1'b1;
        stale_end_events[m4_parser] <= !m4_accepted;
        end_accepted                <= m4_accepted;
      end
      late_verdict <= m4_valid && !m4_is_end && !m4_accepted;
      verdict_drop <= m4_valid && !m4_is_end && m4_accepted && m4_code == VERDICT_DROP;
    end

  // entry memories

  logic [13:0] read_address;
  logic [2:0]  ram_verdict;
  logic [1:0]  ram_end;
  logic [7:0]  ram_stamp;
  cell_t       ram_first;
  length_t     ram_length;
  start_offset_t ram_start;
  chain_cells_t  ram_cells;
  logic [13:0] reserve_address;
  logic        write_verdict;
  logic        write_end;

  assign reserve_address = {reserve_queue, reserve_seq[5:0]};
  assign write_verdict   = m3_live && !m3_is_end;
  assign write_end       = m3_live && m3_is_end;

  // verdict bits: good (with or without correction), drop, corrected;
  // end bits: good, bad
  logic [2:0] verdict_bits;
  logic [1:0] end_bits;

  assign verdict_bits = {m3_code == VERDICT_CORRECTED, m3_code == VERDICT_DROP,
                         m3_code == VERDICT_GOOD || m3_code == VERDICT_CORRECTED};
  assign end_bits     = {m3_code == END_BAD, m3_code == END_GOOD};

  reorder_entry_ram #(.WIDTH(3)) verdict_ram (
    .clk           (clk),
    .write         (reserve_valid || write_verdict),
    .write_address (reserve_valid ? reserve_address : m3_address),
    .write_data    (reserve_valid ? {2'b00, reserve_exception} : verdict_bits),
    .read_address  (read_address),
    .read_data     (ram_verdict)
  );

  reorder_entry_ram #(.WIDTH(2)) end_ram (
    .clk           (clk),
    .write         (reserve_valid || write_end),
    .write_address (reserve_valid ? reserve_address : m3_address),
    .write_data    (reserve_valid ? 2'b00 : end_bits),
    .read_address  (read_address),
    .read_data     (ram_end)
  );

  reorder_entry_ram #(.WIDTH(8)) stamp_ram (
    .clk           (clk),
    .write         (reserve_valid),
    .write_address (reserve_address),
    .write_data    (now),
    .read_address  (read_address),
    .read_data     (ram_stamp)
  );

  reorder_entry_ram #(.WIDTH(11)) first_ram (
    .clk           (clk),
    .write         (write_end),
    .write_address (m3_address),
    .write_data    (m3_first),
    .read_address  (read_address),
    .read_data     (ram_first)
  );

  reorder_entry_ram #(.WIDTH(11)) length_ram (
    .clk           (clk),
    .write         (write_end),
    .write_address (m3_address),
    .write_data    (m3_length),
    .read_address  (read_address),
    .read_data     (ram_length)
  );

  reorder_entry_ram #(.WIDTH(6)) start_ram (
    .clk           (clk),
    .write         (write_end),
    .write_address (m3_address),
    .write_data    (m3_start),
    .read_address  (read_address),
    .read_data     (ram_start)
  );

  reorder_entry_ram #(.WIDTH(6)) cells_ram (
    .clk           (clk),
    .write         (write_end),
    .write_address (m3_address),
    .write_data    (m3_cells),
    .read_address  (read_address),
    .read_data     (ram_cells)
  );

  // arbiter

  // first request at or after the start marked by a thermometer mask, one-hot;
  // the lowest set bit of the doubled vector is isolated on the carry chain
  function automatic logic [15:0] round_robin(input logic [15:0] request, input logic [15:0] from);
    logic [31:0] both;
    logic [31:0] first;
    both  = {request, request & from};
    first = both & (~both + 32'd1);
    return first[31:16] | first[15:0];
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++)
      index |= onehot[i] ? 4'(i) : 4'd0;
    return index;
  endfunction

  // thermometer mask of the positions above a one-hot grant
  function automatic logic [15:0] above(input logic [15:0] onehot);
    logic [15:0] mask;
    for (int i = 0; i < 16; i++)
      mask[i] = i == 0 ? 1'b0 : |(onehot & ((16'(1) << i) - 16'(1)));
    return mask;
  endfunction

  logic               p2_valid;
  logic               p2_urgent;
  logic               p3_urgent;
  logic               p4_urgent;
  logic [15:0]        p2_group;
  logic [15:0][3:0]   p2_choice;
  logic               p3_valid;
  queue_t             p3_queue;
  logic               p4_valid;
  queue_t             p4_queue;
  seq_t               p4_head;
  logic [6:0]         p4_tail;
  logic [255:0]       eligible;
  logic [15:0]        group_any;
  logic [15:0][3:0]   group_choice;
  logic [15:0]        group_any_held;
  logic [15:0][3:0]   group_choice_held;
  logic [15:0][15:0]  member_from;
  logic [15:0]        group_from;
  logic [15:0]        group_request;
  logic [15:0]        group_chosen;
  logic               pick;
  logic [2:0]         pick_count;
  logic               pick_space;
  queue_t             p2_queue;

  // p0, within groups; CANDIDATE already leaves out the queue now in P3
  logic [15:0] p3_group;

  assign eligible = candidate & ~held_onehot;

  for (genvar g = 0; g < 16; g++) begin : group
    assign group_any[g]    = |eligible[16*g +: 16];
    assign group_choice[g] = encode(round_robin(eligible[16*g +: 16], member_from[g]));
  end

  always_ff @(posedge clk) begin
    group_any_held    <= group_any;
    group_choice_held <= group_choice;
  end

  // p1, between groups; the choices of the groups picked in the last two
  // cycles were made before those picks reached the eligible mask, and the
  // group pointer follows the pick one cycle late
  assign group_request = group_any_held & ~p2_group & ~p3_group;

  assign group_chosen = round_robin(group_request, group_from);
  assign pick_space   = 4'(pick_count) + 4'(p2_valid) + 4'(p3_valid) + 4'(p4_valid) < 4'd4;

  // Urgent queues are taken from the urgent fifo in the order the sweeper
  // found them, ahead of the group arbiter. After three urgent picks in a row
  // an ordinary pick goes first, so heads are still armed during a hole burst.
  // A busy urgent head waits and blocks ordinary picks meanwhile, because its
  // ordinary run gives way within a few cycles. The next urgent queue is
  // staged in a register with its free flag, so an urgent pick needs no
  // decode, and urgent picks are at least three cycles apart.
  logic               urgent_present;
  queue_t             urgent_queue;
  logic               urgent_valid;
  logic               urgent_free;
  logic               ordinary_due;
  logic [1:0]         urgent_streak;
  logic               take_urgent;
  logic               staged_held;
  logic               take_ordinary;
  queue_t             p2_urgent_queue;

  assign ordinary_due   = urgent_streak == 2'd3 && group_request != '0;
  assign take_urgent    = urgent_valid && urgent_free && !staged_held && !(p2_valid && !p2_urgent) && !ordinary_due;
  assign take_ordinary  = group_request != '0 && (!urgent_present || ordinary_due);
  assign pick           = !hold && pick_space && (take_urgent || take_ordinary);

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      p2_valid      <= 1'b0;
      p2_urgent     <= 1'b0;
      p2_group      <= '0;
      group_from    <= '1;
      urgent_streak <= '0;
    end else begin
      p2_valid  <= pick;
      p2_urgent <= pick && take_urgent;
      p2_group  <= pick && take_ordinary ? group_chosen : '0;
      if (p2_valid && !p2_urgent)
        group_from <= above(p2_group);
      if (pick && take_ordinary)
        urgent_streak <= '0;
      else if (pick && urgent_streak != 2'd3)
        urgent_streak <= urgent_streak + 1'b1;
    end

  // both are read only in the cycle after a pick, so they load in every cycle
  always_ff @(posedge clk) begin
    p2_choice       <= group_choice_held;
    p2_urgent_queue <= urgent_queue;
  end

  // p2, queue number of the pick
  always_comb begin
    p2_queue = p2_urgent ? p2_urgent_queue : '0;
    for (int g = 0; g < 16; g++)
      p2_queue |= {4'(g), p2_choice[g]} & {8{p2_group[g]}};
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      p3_valid    <= 1'b0;
      p3_urgent   <= 1'b0;
      member_from <= '1;
    end else begin
      p3_valid  <= p2_valid;
      p3_urgent <= p2_urgent;
      for (int g = 0; g < 16; g++)
        if (p2_group[g])
          member_from[g] <= 16'hFFFF << (p2_choice[g] + 1'b1);
    end

  always_ff @(posedge clk)
    p3_queue <= p2_queue;

  always_ff @(posedge clk or posedge reset)
    if (reset)
      p3_group <= '0;
    else
      p3_group <= p2_valid ? p2_group : '0;

  // p3, table read; p4, push into the pick fifo
  seq_t       p3_head;
  logic [6:0] p3_tail;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      p4_valid  <= 1'b0;
      p4_urgent <= 1'b0;
    end else begin
      p4_valid  <= p3_valid;
      p4_urgent <= p3_urgent;
    end

  always_ff @(posedge clk) begin
    p4_queue <= p3_queue;
    p4_head  <= p3_head;
    p4_tail  <= p3_tail;
  end

  reorder_table #(.WIDTH(16)) head_pick (
    .clk         (clk),
    .write       (init_active || rel_valid),
    .write_index (init_active ? init_queue : rel_queue),
    .write_data  (init_active ? 16'd0 : 16'(rel_seq + 1'b1)),
    .read_index  (p3_queue),
    .read_data   (p3_head)
  );

  reorder_table #(.WIDTH(7)) tail_pick (
    .clk         (clk),
    .write       (init_active || reserve_valid),
    .write_index (init_active ? init_queue : reserve_queue),
    .write_data  (init_active ? 7'd0 : 7'(reserve_seq + 1'b1)),
    .read_index  (p3_queue),
    .read_data   (p3_tail)
  );

  typedef struct packed {
    queue_t number;
    seq_t   head;
    logic   reserved;
    logic   urgent;
  } pick_t;

  pick_t       pick_head;
  logic        pick_ready;
  logic        pick_pop;
  logic        reserve_wake;
  queue_t      reserve_wake_queue;

  // The pick fifo is built from registers, so that a reservation of the queue
  // of a waiting pick can set its reserved flag. A reservation reaches the
  // flags one cycle late, through the registered wake, so a pick popped in
  // cycle a has seen every reservation up to a - 2. The head is a register,
  // so the read stage starts from flip-flops.
  logic        p4_reserved;
  queue_t      slot_number [4];
  seq_t        slot_head [4];
  logic [3:0]  slot_reserved;
  logic [3:0]  slot_urgent;
  logic [1:0]  pick_write_pointer;
  logic [1:0]  pick_read_pointer;
  logic [2:0]  pick_stored;
  logic        pick_load;

  assign p4_reserved = p4_head[6:0] != p4_tail || (reserve_wake && reserve_wake_queue == p4_queue);
  assign pick_load  = pick_stored != '0 && (!pick_ready || pick_pop);
  assign pick_count = pick_stored + 3'(pick_ready);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++)
      if (p4_valid && pick_write_pointer == 2'(i)) begin
        slot_number[i]   <= p4_queue;
        slot_head[i]     <= p4_head;
        slot_reserved[i] <= p4_reserved;
        slot_urgent[i]   <= p4_urgent;
      end else if (reserve_wake && slot_number[i] == reserve_wake_queue)
        slot_reserved[i] <= 1'b1;

    if (pick_load)
      pick_head <= {slot_number[pick_read_pointer], slot_head[pick_read_pointer],
                    slot_reserved[pick_read_pointer]
                    || (reserve_wake && slot_number[pick_read_pointer] == reserve_wake_queue),
                    slot_urgent[pick_read_pointer]};
    else if (reserve_wake && pick_head.number == reserve_wake_queue)
      pick_head.reserved <= 1'b1;
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      pick_write_pointer <= '0;
      pick_read_pointer  <= '0;
      pick_stored        <= '0;
      pick_ready         <= 1'b0;
    end else begin
      if (p4_valid)
        pick_write_pointer <= pick_write_pointer + 1'b1;
      if (pick_load)
        pick_read_pointer <= pick_read_pointer + 1'b1;
      pick_stored <= pick_stored + 3'(p4_valid) - 3'(pick_load);
      if (pick_load)
        pick_ready <= 1'b1;
      else if (pick_pop)
        pick_ready <= 1'b0;
    end

  // threads

  // Two thread contexts circulate between read (a) and decision (b). The read
  // stage folds the forwarding, the gating and the expiry into registers, so
  // the decision is two levels of logic after the block RAM output, which is
  // the slowest output of the unit.
  //
  // Every next-state bit gets its own copy of the gating registers, cleared
  // where that bit does not depend on the marks. The copies differ, so the
  // mapper finds no shared term to chain the decision through, which it did
  // with one set because it does not see the block RAM clock to output time.
  logic        a_live;
  logic        a_check;
  logic        a_advance;
  logic [7:0]  a_stamp;
  queue_t      a_queue;
  seq_t        a_head;
  seq_t        a_head_next;
  logic        a_reserved_same;
  logic        a_reserved_next;
  logic        a_read;
  queue_t      a_queue_now;
  seq_t        a_head_now;
  logic        a_reserved;
  logic        a_check_now;
  logic        a_forward_verdict;
  logic        a_forward_end;
  logic        a_forced_drop;
  logic        a_gate;
  logic        a_urgent;
  logic        a_urgent_now;
  logic        a_expired;
  logic        a_held;
  logic        a_hold;
  logic        a_moved;

  logic        b_hold;
  logic        b_held_urgent;
  logic        b_urgent;
  queue_t      b_queue;
  seq_t        b_head;
  logic        b_reserved;
  logic        b_moved;
  logic [6:0]  b_tail;
  logic        b_force;
  logic        b_forced_drop;
  logic [3:0]  b_use_verdict;
  logic [3:0]  b_use_end;
  logic [3:0]  b_verdict_good;
  logic [3:0]  b_end_good;
  logic        b_look;
  logic        b_stay;
  logic        b_leave;
  logic        b_forward_verdict;
  logic        b_forward_end;
  logic        b_forward_corrected;
  cell_t       b_forward_first;
  length_t     b_forward_length;
  start_offset_t b_forward_start;
  chain_cells_t  b_forward_cells;

  // a, read
  assign pick_pop     = !a_live && pick_ready && !hold;
  assign a_read       = a_live || pick_pop;
  assign a_queue_now  = a_live ? a_queue : pick_head.number;
  assign a_head_now   = !a_live ? pick_head.head : a_advance ? a_head_next : a_head;
  assign a_reserved   = !a_live ? pick_head.reserved : a_advance ? a_reserved_next : a_reserved_same;
  assign a_check_now  = a_live && a_check;
  assign a_urgent_now = a_live ? a_urgent : pick_head.urgent;
  assign read_address = {a_queue_now, a_head_now[5:0]};

  // An ordinary run gives way while an expired queue waits, and an expired
  // queue's run stops behind the first entry it releases that has not expired
  // itself. Both end the run as a hold does, so the queue is woken again.
  assign a_expired = 8'(now - a_stamp) > timeout;
  assign a_held    = map_busy && (a_live ? a_queue == held_queue : pick_head.number == held_queue);
  assign a_hold    = hold || a_held || (a_urgent_now ? a_live && a_advance && !a_expired : urgent_waiting);

  // the write of m3 is compared with the three addresses a read can take
  logic same_continue;
  logic same_advance;
  logic same_pick;
  logic same_address;

  assign same_continue = m3_address == {a_queue, a_head[5:0]};
  assign same_advance  = m3_address == {a_queue, a_head_next[5:0]};
  assign same_pick     = m3_address == {pick_head.number, pick_head.head[5:0]};
  assign same_address  = !a_live ? same_pick : a_advance ? same_advance : same_continue;

  assign a_forward_verdict = write_verdict && same_address;
  assign a_forward_end     = write_end && same_address;
  assign a_forced_drop     = same_address && ((write_verdict && m3_code == VERDICT_DROP)
                                           || (write_end && m3_code == END_BAD));
  assign a_gate            = a_read && a_reserved && !a_hold;

  // the marks matter to release unless forced, to stay only in a second look
  // that has not expired, to a second look only in a first look
  logic [3:0] a_copy_gate;

  always_comb begin
    a_copy_gate               = '1;
    a_copy_gate[COPY_RELEASE] = !(a_forced_drop || (a_check_now && a_expired));
    a_copy_gate[COPY_STAY]    = a_check_now && !a_expired && !a_forced_drop;
    a_copy_gate[COPY_LOOK]    = !a_check_now && !a_forced_drop;
  end

  always_ff @(posedge clk) begin
    b_hold              <= a_hold;
    b_held_urgent       <= (hold || a_held) && a_urgent_now;
    b_urgent            <= a_urgent_now;
    b_queue             <= a_queue_now;
    b_head              <= a_head_now;
    b_reserved          <= a_reserved;
    b_moved             <= a_live && a_moved;
    b_force             <= a_gate && (a_forced_drop || (a_check_now && a_expired));
    b_forced_drop       <= a_gate && a_forced_drop;
    b_use_verdict       <= {4{a_gate && !a_forward_verdict}} & a_copy_gate;
    b_use_end           <= {4{a_gate && !a_forward_end}} & a_copy_gate;
    b_verdict_good      <= {4{a_gate && a_forward_verdict && (m3_code == VERDICT_GOOD || m3_code == VERDICT_CORRECTED)}}
                         & a_copy_gate;
    b_end_good          <= {4{a_gate && a_forward_end && m3_code == END_GOOD}} & a_copy_gate;
    b_look              <= a_gate && !a_check_now && !a_forced_drop;
    b_stay              <= a_gate && (a_forced_drop || !a_check_now || a_expired);
    b_leave             <= a_read && !(a_gate && (a_forced_drop || !a_check_now || a_expired));
    b_forward_verdict   <= a_forward_verdict;
    b_forward_end       <= a_forward_end;
    b_forward_corrected <= m3_code == VERDICT_CORRECTED;
    b_forward_first     <= m3_first;
    b_forward_length    <= m3_length;
    b_forward_start     <= m3_start;
    b_forward_cells     <= m3_cells;
  end

  // b, decision; the first-level terms and the next-state bits are kept, so
  // that every next-state bit is one lookup table behind its own first level
  (* keep *) logic [3:0] entry_dropped;
  (* keep *) logic [3:0] verdict_ready;
  (* keep *) logic [3:0] end_ready_mark;
  (* keep *) logic       release_entry;
  (* keep *) logic       second_look;
  (* keep *) logic       stay;
  (* keep *) logic       run_ends;

  for (genvar k = 0; k < 4; k++) begin : decision_terms
    assign entry_dropped[k]  = (b_use_verdict[k] && ram_verdict[1]) || (b_use_end[k] && ram_end[1]);
    assign verdict_ready[k]  = b_verdict_good[k] || (b_use_verdict[k] && ram_verdict[0]);
    assign end_ready_mark[k] = b_end_good[k] || (b_use_end[k] && ram_end[0]);
  end

  assign release_entry = b_force || entry_dropped[COPY_RELEASE]
                      || (verdict_ready[COPY_RELEASE] && end_ready_mark[COPY_RELEASE]);
  assign stay          = b_stay || entry_dropped[COPY_STAY]
                      || (verdict_ready[COPY_STAY] && end_ready_mark[COPY_STAY]);
  assign second_look   = b_look && !entry_dropped[COPY_LOOK]
                      && !(verdict_ready[COPY_LOOK] && end_ready_mark[COPY_LOOK]);
  assign run_ends      = b_leave && !entry_dropped[COPY_END]
                      && !(verdict_ready[COPY_END] && end_ready_mark[COPY_END]);

  // m2 against the release decided now, which is the release record seen by m3
  always_ff @(posedge clk)
    m3_hit_release <= {b_queue, b_head[5:0]} == m2_address;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      a_live        <= 1'b0;
      rel_valid     <= 1'b0;
      end_run_valid <= 1'b0;
    end else begin
      a_live        <= stay;
      rel_valid     <= release_entry;
      end_run_valid <= run_ends;
    end

  always_ff @(posedge clk) begin
    a_check         <= second_look;
    a_urgent        <= b_urgent;
    a_advance       <= release_entry;
    a_stamp         <= ram_stamp;
    a_queue         <= b_queue;
    a_head          <= b_head;
    a_head_next     <= b_head + 1'b1;
    a_reserved_same <= b_head[6:0] != b_tail;
    a_reserved_next <= 7'(b_head + 1'b1) != b_tail;
    a_moved         <= b_moved || release_entry;

    rel_queue        <= b_queue;
    rel_seq          <= b_head;
    rel_verdict_bits <= ram_verdict[1:0];
    rel_end_bits     <= ram_end;
    rel_use_verdict  <= b_use_verdict[COPY_END];
    rel_use_end      <= b_use_end[COPY_END];
    rel_verdict_good <= b_verdict_good[COPY_END];
    rel_end_good     <= b_end_good[COPY_END];
    rel_forced_drop  <= b_forced_drop;
    rel_first        <= b_forward_end ? b_forward_first : ram_first;
    rel_length       <= b_forward_end ? b_forward_length : ram_length;
    rel_start        <= b_forward_end ? b_forward_start : ram_start;
    rel_cells        <= b_forward_end ? b_forward_cells : ram_cells;
    rel_corrected    <= b_forward_verdict ? b_forward_corrected : ram_verdict[2];
    rel_owned        <= b_forward_end || ram_end != 2'b00;

    end_run_queue    <= b_queue;
    end_run_reserved <= b_reserved;
    end_run_stamp    <= ram_stamp;
    end_run_hold     <= b_hold;
    end_run_urgent   <= b_held_urgent;
    end_run_moved    <= b_moved;
  end

  // the tail is taken again in every decision, so a decision sees every
  // reservation made three cycles before it or earlier
  reorder_table #(.WIDTH(7)) tail_decision (
    .clk         (clk),
    .write       (init_active || reserve_valid),
    .write_index (init_active ? init_queue : reserve_queue),
    .write_data  (init_active ? 7'd0 : 7'(reserve_seq + 1'b1)),
    .read_index  (b_queue),
    .read_data   (b_tail)
  );

  // write-back

  assign head_write       = rel_valid;
  assign head_write_queue = rel_queue;
  assign head_write_value = rel_seq + 1'b1;

  logic [14:0] outstanding;

  // The flag rises only after the descriptor of the last release has left,
  // because a framer shows a descriptor as busy from the next cycle on.
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      outstanding   <= '0;
      windows_empty <= 1'b0;
    end else begin
      outstanding   <= outstanding + 15'(reserve_valid) - 15'(rel_valid);
      windows_empty <= outstanding == '0 && tagger_idle && !init_active && !reserve_valid
                    && !out_valid && descriptor_valid == '0
                    && !free_push_held && free_count == '0;
    end

  // wake, urgent and busy

  logic [4:0]        hole_index;
  logic [7:0]        hole_expired;
  logic [7:0]        hole_reported;
  logic [255:0]      wake_set;
  logic [255:0]      urgent_set;
  logic [255:0]      wake_next;
  logic [255:0]      urgent_next;
  logic [255:0]      busy_next;
  logic [255:0]      picked;
  logic [2:0]        urgent_queued;
  logic              mark_wake;
  queue_t            mark_wake_queue;

  // Reservations and marks set WAKE one cycle after their write, which keeps
  // the tagger and the mark liveness off the arbiter. The pick that follows
  // still reads the new tail and the new mark.
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      reserve_wake <= 1'b0;
      mark_wake    <= 1'b0;
    end else begin
      reserve_wake <= reserve_valid;
      mark_wake    <= m3_live;
    end

  always_ff @(posedge clk) begin
    reserve_wake_queue <= reserve_queue;
    mark_wake_queue    <= m3_address[13:6];
  end

  always_comb begin
    wake_set = '0;
    if (reserve_wake)
      wake_set[reserve_wake_queue] = 1'b1;
    if (mark_wake)
      wake_set[mark_wake_queue] = 1'b1;
    if (end_run_valid && end_run_hold && !end_run_urgent)
      wake_set[end_run_queue] = 1'b1;
    urgent_set = '0;
    if (end_run_valid && end_run_urgent)
      urgent_set[end_run_queue] = 1'b1;
    for (int b = 0; b < 8; b++)
      if (hole_reported[b])
        urgent_set[{hole_index, 3'(b)}] = 1'b1;
  end

  // only a pick made among the urgent queues clears URGENT; the queue in P2
  // is decoded from its group and member, not from the formed queue number
  always_comb
    for (int q = 0; q < 256; q++) begin
      picked[q]      = p2_group[q / 16] && p2_choice[q / 16] == 4'(q % 16);
      wake_next[q]   = wake_set[q] || (wake[q] && !(p3_valid && p3_queue == 8'(q)));
      urgent_next[q] = urgent_set[q] || (urgent[q] && !(p3_valid && p3_urgent && p3_queue == 8'(q)));
      busy_next[q]   = (p3_valid && p3_queue == 8'(q))
                    || (busy[q] && !(end_run_valid && end_run_queue == 8'(q)));
    end

  // The arbiter never picks an urgent queue as an ordinary one. Ordinary runs
  // give way while any queue is urgent, also one that an ordinary pick made
  // before it expired holds in the fifo.
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      wake             <= '0;
      urgent           <= '0;
      busy             <= '0;
      candidate        <= '0;
      urgent_queued    <= '0;
      urgent_waiting   <= 1'b0;
    end else begin
      wake             <= wake_next;
      urgent           <= urgent_next;
      busy             <= busy_next;
      candidate        <= wake_next & ~urgent_next & ~busy_next & ~picked;
      urgent_queued    <= urgent_queued + 3'(p4_valid && p4_urgent) - 3'(pick_pop && pick_head.urgent);
      urgent_waiting   <= urgent != '0 || p2_urgent || p3_urgent || p4_urgent || urgent_queued != '0;
    end

  // hole sweeper

  // The end of a run writes HOLE_RUN and the arming path HOLE_ARM, because the
  // two can write different queues of one bank in the same cycle. LAST names
  // the table written last; the arming write wins a tie, since an end of run in
  // its cycle was decided without seeing the reservation.
  logic             arm_write;
  queue_t           arm_write_queue;
  logic [7:0]       arm_write_stamp;
  logic [7:0]       stamp_delay [2];
  logic [255:0]     last_arm;
  logic [255:0]     last_next;
  logic [7:0]       last_select;
  logic [4:0]       sweep_index;
  logic [4:0]       sweep_ahead;
  logic [7:0][8:0]  hole_word;
  logic [7:0][7:0]  arm_word;
  logic [7:0][8:0]  run_read;
  logic [7:0][7:0]  arm_read;
  logic [7:0]       stale_ahead;
  logic [7:0][8:0]  hole_held;
  logic [4:0]       hole_held_index;

  // arming write three cycles after the reservation, with its tick
  always_ff @(posedge clk or posedge reset)
    if (reset)
      arm_write <= 1'b0;
    else
      arm_write <= arm_valid;

  always_ff @(posedge clk) begin
    stamp_delay[0]  <= now;
    stamp_delay[1]  <= stamp_delay[0];
    arm_write_stamp <= stamp_delay[1];
    arm_write_queue <= arm_queue;
  end

  always_comb
    for (int q = 0; q < 256; q++)
      last_next[q] = (arm_write && arm_write_queue == 8'(q))
                  || (last_arm[q] && !(end_run_valid && end_run_queue == 8'(q)));

  // Both tables and LAST are read one cycle ahead of the age compare, at the
  // next index, and registered, which takes the table read off the compare.
  // The words compared in cycle n then hold the writes up to n - 2, and a
  // served entry written in n - 1 is caught by stale_ahead.
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      last_arm    <= '0;
      sweep_ahead <= 5'd1;
    end else begin
      last_arm    <= last_next;
      sweep_ahead <= sweep_ahead + 1'b1;
    end

  always_ff @(posedge clk)
    for (int b = 0; b < 8; b++) begin
      last_select[b] <= last_arm[{sweep_ahead, 3'(b)}];
      run_read[b]    <= hole_word[b];
      arm_read[b]    <= arm_word[b];
      stale_ahead[b] <= (end_run_valid && end_run_moved && end_run_queue == {sweep_ahead, 3'(b)})
                     || (arm_write && arm_write_queue == {sweep_ahead, 3'(b)});
    end

  for (genvar b = 0; b < 8; b++) begin : hole_bank
    logic bank_write;
    logic arm_bank_write;
    assign bank_write     = init_active ? init_queue[2:0] == 3'(b)
                          : end_run_valid && end_run_queue[2:0] == 3'(b);
    assign arm_bank_write = arm_write && arm_write_queue[2:0] == 3'(b);

    reorder_table #(.WIDTH(9), .DEPTH(32)) run_table (
      .clk         (clk),
      .write       (bank_write),
      .write_index (init_active ? init_queue[7:3] : end_run_queue[7:3]),
      .write_data  (init_active ? 9'd0 : {end_run_reserved, end_run_stamp}),
      .read_index  (sweep_ahead),
      .read_data   (hole_word[b])
    );

    reorder_table #(.WIDTH(8), .DEPTH(32)) arm_table (
      .clk         (clk),
      .write       (arm_bank_write),
      .write_index (arm_write_queue[7:3]),
      .write_data  (arm_write_stamp),
      .read_index  (sweep_ahead),
      .read_data   (arm_word[b])
    );
  end

  // An entry read while its queue is urgent or in an urgent run is not
  // reported, nor one whose word is replaced by an arming write or by the end
  // of a run that released an entry, from the cycle before the compare to the
  // cycle after it. A run that released nothing rewrites the same head, so it
  // stops no report. A run that has released an entry has served the word's
  // entry before its end rewrites the word, so SERVED holds off the report
  // from the release record to the end of that run, and a release decided in
  // the cycle of the compare cancels the push.
  logic [7:0]   hole_expiring;
  logic [7:0]   hole_old;
  logic [7:0]   hole_old_next;
  logic [7:0]   hole_rewritten;
  logic [7:0]   hole_stale;
  logic [255:0] urgent_run;
  logic [255:0] served;
  logic [7:0]   release_match;
  logic         sweep_idle;

  // The check in the last cycle of the initialisation (index 31) read its
  // words before the writes of queues 254 and 255, so its result is dropped
  // like those of the earlier checks.
  always_ff @(posedge clk or posedge reset)
    if (reset)
      sweep_idle <= 1'b1;
    else
      sweep_idle <= init_active;

  // The age of the entry is compared one stage early, against the values that
  // now and timeout take when the word is held, which takes the subtract and
  // compare off the path into hole_expired without changing any cycle. Both
  // tables are compared and the result chosen afterwards.
  for (genvar b = 0; b < 8; b++) begin : expiry
    logic run_old;
    logic arm_old;
    logic moved_write;
    assign run_old          = run_read[b][8] && 8'(now_next - run_read[b][7:0]) > timeout_next;
    assign arm_old          = 8'(now_next - arm_read[b]) > timeout_next;
    assign hole_old_next[b] = last_select[b] ? arm_old : run_old;
    assign moved_write      = end_run_valid && end_run_moved && end_run_queue == {hole_held_index, 3'(b)};
    assign hole_expiring[b] = hole_old[b] && !sweep_idle && !hole_rewritten[b] && !moved_write
                           && !(arm_write && arm_write_queue == {hole_held_index, 3'(b)})
                           && !urgent_run[{hole_held_index, 3'(b)}] && !urgent[{hole_held_index, 3'(b)}]
                           && !served[{hole_held_index, 3'(b)}]
                           && !(rel_valid && rel_queue == {hole_held_index, 3'(b)});
    assign hole_reported[b] = hole_expired[b] && !(rel_valid && release_match[b]);
    assign hole_stale[b]    = stale_ahead[b]
                           || (end_run_valid && end_run_moved && end_run_queue == {sweep_index, 3'(b)})
                           || (arm_write && arm_write_queue == {sweep_index, 3'(b)});
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      sweep_index  <= '0;
      hole_expired <= '0;
      urgent_run   <= '0;
      served       <= '0;
    end else begin
      sweep_index  <= sweep_index + 1'b1;
      hole_expired <= hole_expiring;
      for (int q = 0; q < 256; q++)
        urgent_run[q] <= (p3_valid && p3_urgent && p3_queue == 8'(q))
                      || (urgent_run[q] && !(end_run_valid && end_run_queue == 8'(q)));
      for (int q = 0; q < 256; q++)
        served[q] <= (rel_valid && rel_queue == 8'(q))
                  || (served[q] && !(end_run_valid && end_run_queue == 8'(q)));
    end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++)
      hole_held[b] <= last_select[b] ? {1'b1, arm_read[b]} : run_read[b];
    hole_old        <= hole_old_next;
    hole_held_index <= sweep_index;
    hole_index      <= hole_held_index;
    hole_rewritten  <= hole_stale;
    // the release record of the next cycle is the decision now in B
    for (int b = 0; b < 8; b++)
      release_match[b] <= b_queue == {hole_held_index, 3'(b)};
  end

`ifndef SYNTHESIS
  // the early age flag against the compare it replaced, on the held word
  for (genvar b = 0; b < 8; b++) begin : age_check
    always_ff @(posedge clk or posedge reset)
      if (!reset)
        assert (hole_old[b] === (hole_held[b][8] && 8'(now - hole_held[b][7:0]) > timeout))
          else $error("reorder_windows: early age flag of bank %0d differs from the held compare", b);
  end
`endif

  // urgent fifo

  // The sweeper pushes the queues it finds expired in one read as one entry,
  // an index and a mask of eight. A queue is pushed only while its URGENT bit
  // is clear, so it is in the fifo at most once and 256 entries always fit.
  typedef struct packed {
    logic [4:0] index;
    logic [7:0] mask;
  } urgent_entry_t;

  urgent_entry_t urgent_head;
  logic          urgent_head_valid;
  logic          urgent_load;
  logic [4:0]    urgent_index;
  logic [7:0]    urgent_mask;
  logic [7:0]    urgent_lowest;
  logic [7:0]    urgent_rest;
  logic [8:0]    urgent_count;

  reorder_fifo #(.WIDTH($bits(urgent_entry_t)), .DEPTH(256)) urgent_fifo (
    .clk       (clk),
    .reset     (reset),
    .push      (hole_reported != '0),
    .push_data ({hole_index, hole_reported}),
    .out_valid (urgent_head_valid),
    .out_data  (urgent_head),
    .out_ready (urgent_load),
    .count     (urgent_count)
  );

  function automatic logic [7:0] lowest(input logic [7:0] mask);
    return mask & (~mask + 8'd1);
  endfunction

  assign urgent_rest = urgent_mask & ~urgent_lowest;

  // urgent runs ended by hold come back ahead of the fifo; at most one per
  // thread waits
  queue_t     retry_queue;
  logic       retry_valid;
  logic       retry_take;
  logic [2:0] retry_count;

  reorder_fifo #(.WIDTH(8), .DEPTH(4)) retry_fifo (
    .clk       (clk),
    .reset     (reset),
    .push      (end_run_valid && end_run_urgent),
    .push_data (end_run_queue),
    .out_valid (retry_valid),
    .out_data  (retry_queue),
    .out_ready (retry_take),
    .count     (retry_count)
  );

  // stage the next urgent queue
  logic   urgent_stage;
  logic   mask_take;
  queue_t urgent_source;
  logic   check_busy;
  logic [255:0] urgent_onehot;

  // A staged queue that a map write holds moves to the park register, and the
  // stage goes on with the next urgent queue. The park register gives its
  // queue back to the stage, ahead of everything else, once the hold has
  // ended. Both compares with the held queue are registered; a released
  // parked queue and a newly held staged queue are exchanged.
  logic   park;
  logic   park_valid;
  logic   park_held;
  logic   park_ready;
  queue_t park_queue;
  logic   staged_held_now;

  assign park_ready      = park_valid && !park_held;
  assign park            = urgent_valid && staged_held;
  assign staged_held_now = map_busy && urgent_queue == held_queue;

  assign urgent_stage = (!urgent_valid || park) && (park_ready || retry_valid || urgent_mask != '0);
  assign retry_take   = urgent_stage && !park_ready && retry_valid;
  assign mask_take    = urgent_stage && !park_ready && !retry_valid;
  assign urgent_load  = urgent_head_valid && (urgent_mask == '0 || (mask_take && urgent_rest == '0));

  // the lowest queue of the mask is kept one-hot in a register, so its number
  // is a plain OR and the source select stays two levels ahead of the decode
  always_comb begin
    urgent_source = {urgent_index, 3'd0};
    for (int b = 0; b < 8; b++)
      urgent_source[2:0] |= urgent_lowest[b] ? 3'(b) : 3'd0;
    if (retry_valid)
      urgent_source = retry_queue;
    if (park_ready)
      urgent_source = park_queue;
  end

  // The staged queue is checked against BUSY through a one-hot register, not
  // a 256-way multiplexer. A run that ends in the same cycle still counts as
  // busy, which costs a cycle.
  // The pick in P2 is matched by its group and member, not by the formed
  // queue number, which keeps the group OR off this compare.
  assign check_busy = (busy & urgent_onehot) != '0 || (p3_valid && p3_queue == urgent_queue)
                   || (p2_urgent && p2_urgent_queue == urgent_queue)
                   || (p2_group[urgent_queue[7:4]] && p2_choice[urgent_queue[7:4]] == urgent_queue[3:0]);

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      urgent_index  <= '0;
      urgent_mask   <= '0;
      urgent_lowest <= '0;
      urgent_valid  <= 1'b0;
      urgent_free  <= 1'b0;
      staged_held  <= 1'b0;
      park_valid   <= 1'b0;
      park_held    <= 1'b0;
    end else begin
      if (urgent_load) begin
        urgent_index  <= urgent_head.index;
        urgent_mask   <= urgent_head.mask;
        urgent_lowest <= lowest(urgent_head.mask);
      end else if (mask_take) begin
        urgent_mask   <= urgent_rest;
        urgent_lowest <= lowest(urgent_rest);
      end
      if (urgent_stage)
        urgent_valid <= 1'b1;
      else if (park || (pick && take_urgent))
        urgent_valid <= 1'b0;
      urgent_free <= !urgent_stage && !check_busy;
      staged_held <= !urgent_stage && staged_held_now;

      if (park)
        park_valid <= 1'b1;
      else if (urgent_stage && park_ready)
        park_valid <= 1'b0;
      park_held <= park || (map_busy && park_queue == held_queue);
    end

  always_ff @(posedge clk) begin
    if (urgent_stage) begin
      urgent_queue  <= urgent_source;
      urgent_onehot <= 256'(1) << urgent_source;
    end
    if (park)
      park_queue <= urgent_queue;
  end

  assign urgent_present = urgent_valid || retry_valid || urgent_mask != '0 || park_ready;

`ifndef SYNTHESIS
  always_ff @(posedge clk or posedge reset)
    if (!reset)
      assert (!(end_run_valid && end_run_urgent && retry_count == 3'd4 && !retry_take))
        else $error("reorder_windows: urgent retry fifo overflow");

  always_ff @(posedge clk or posedge reset)
    if (!reset)
      assert (!(hole_reported != '0 && urgent_count == 9'd256 && !urgent_load))
        else $error("reorder_windows: urgent fifo overflow");

  always_ff @(posedge clk or posedge reset)
    if (!reset)
      assert (!(p3_valid && busy[p3_queue]))
        else $error("reorder_windows: queue %0d picked while busy", p3_queue);
`endif

  // map and fences

  // port a: initialisation, map writes and the fence sweep; port b: output stage
  map_word_t  map_cells [256];
  logic       map_a_write;
  queue_t     map_a_index;
  map_word_t  map_a_data;
  map_word_t  map_a_read;
  map_word_t  map_b_read;

  always_ff @(posedge clk) begin
    if (map_a_write)
      map_cells[map_a_index] <= map_a_data;
    map_a_read <= map_cells[map_a_index];
  end

  always_ff @(posedge clk)
    map_b_read <= map_cells[b_queue];

  // pending map values
  logic        map_take;
  logic        map_done;
  logic        map_ready;
  logic        map_sweep_allowed;
  queue_t      map_pending_queue;
  logic [15:0] map_head_group;
  port_t       map_pending_port;

  reorder_map_writes map_writes (
    .clk           (clk),
    .reset         (reset),
    .write_valid   (map_write_valid),
    .write_queue   (map_queue),
    .write_port    (map_port),
    .take          (map_take),
    .done          (map_done),
    .head_queue    (map_pending_queue),
    .head_group    (map_head_group),
    .head_port     (map_pending_port),
    .ready         (map_ready),
    .sweep_allowed (map_sweep_allowed),
    .pending_count (map_pending_count)
  );

  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_MAP,
    SEQ_SWEEP
  } sequencer_t;

  sequencer_t  sequencer;
  logic [2:0]  step;
  queue_t      sequence_queue;
  port_t       sequence_port;
  queue_t      fence_sweep_queue;
  map_word_t   old_word;
  logic        port_changed;
  logic        old_fence_live;
  logic        old_fence_checked;
  port_t       count_port;
  logic [15:0] old_accepted;
  logic [15:0] old_passed;
  logic        old_all_checked;
  logic        recheck_valid;
  logic        recheck_turn;
  logic        sweep_recheck;
  queue_t      recheck_queue;

  assign map_done      = sequencer == SEQ_MAP && step == 3'd7;
  assign map_take      = sequencer == SEQ_IDLE && !init_active && map_ready;
  assign map_busy_next = map_take || (map_busy && !map_done);
  assign count_port = sequencer == SEQ_MAP ? old_word.port : old_word.fence_port;

  always_comb begin
    map_a_write = 1'b0;
    map_a_index = sequence_queue;
    map_a_data  = old_word;
    if (init_active) begin
      map_a_write = 1'b1;
      map_a_index = init_queue;
      map_a_data  = '0;
      map_a_data.port = init_queue[1:0];
    end else if (sequencer == SEQ_MAP && step == 3'd7 && port_changed) begin
      map_a_write = 1'b1;
      map_a_data.port  = sequence_port;
      map_a_data.epoch = old_word.epoch + 1'b1;
      // a fence that is still live stays, because no frame of the queue has
      // reached the port that is now left; an old port with no descriptor
      // waiting for its check starts the fence in its send phase
      if (!old_fence_live) begin
        map_a_data.fence_active   = 1'b1;
        map_a_data.fence_checking = !old_all_checked;
        map_a_data.fence_port     = old_word.port;
        map_a_data.target         = old_all_checked ? old_passed : old_accepted;
      end
    end else if (sequencer == SEQ_SWEEP && step == 3'd3 && old_word.fence_active) begin
      // the old port has checked every descriptor it took before the remap, so
      // the fence now waits for the frames that passed
      if (old_word.fence_checking && old_fence_checked) begin
        map_a_write = 1'b1;
        map_a_data.fence_checking = 1'b0;
        map_a_data.target         = old_passed;
      end else if (!old_fence_live) begin
        map_a_write = 1'b1;
        map_a_data.fence_active = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      sequencer         <= SEQ_IDLE;
      step              <= '0;
      map_busy          <= 1'b0;
      fence_sweep_queue <= '0;
      epoch_write_valid <= 1'b0;
      recheck_valid     <= 1'b0;
      recheck_turn      <= 1'b0;
      recheck_queue     <= '0;
      sweep_recheck     <= 1'b0;
    end else begin
      map_busy <= map_busy_next;

      epoch_write_valid <= sequencer == SEQ_MAP && step == 3'd3 && port_changed;

      // the queue of the last remap in its check phase takes every other
      // sweep step, so the check phase ends a few cycles after the last check;
      // no sweep step starts that could still run when a waiting value may be
      // taken
      case (sequencer)
        SEQ_IDLE:
          if (!init_active) begin
            step <= '0;
            if (map_ready) begin
              sequencer   <= SEQ_MAP;
            end else if (map_sweep_allowed) begin
              sequencer     <= SEQ_SWEEP;
              sweep_recheck <= recheck_valid && recheck_turn;
              recheck_turn  <= !recheck_turn;
            end
          end
        SEQ_MAP: begin
          step <= step + 1'b1;
          if (map_done) begin
            sequencer   <= SEQ_IDLE;
            if (port_changed && !old_fence_live && !old_all_checked) begin
              recheck_valid <= 1'b1;
              recheck_queue <= sequence_queue;
            end
          end
        end
        default: begin
          step <= step + 1'b1;
          if (step == 3'd3) begin
            sequencer <= SEQ_IDLE;
            if (!sweep_recheck)
              fence_sweep_queue <= fence_sweep_queue + 1'b1;
            else if (!(old_word.fence_active && old_word.fence_checking && !old_fence_checked))
              recheck_valid <= 1'b0;
          end
        end
      endcase
    end

  // The due head does not change from the start of a write to its step 7, so
  // its one-hot decode, loaded in every cycle, is the held queue while
  // map_busy is set. No enable reaches those 256 flip-flops. The mask of a
  // group is its own flop, the group decode masked by the next value of
  // map_busy, so each mask flop reaches the 16 queues of one group only.
  always_ff @(posedge clk)
    pending_onehot <= 256'(1) << map_pending_queue;

  always_ff @(posedge clk or posedge reset)
    if (reset)
      held_group <= '0;
    else
      held_group <= map_head_group & {16{map_busy_next}};

  for (genvar g = 0; g < 16; g++) begin : held_mask
    assign held_onehot[16*g +: 16] = pending_onehot[16*g +: 16] & {16{held_group[g]}};
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk or posedge reset)
    if (!reset) begin
      assert (held_onehot == (map_busy ? 256'(1) << held_queue : 256'(0)))
        else $error("reorder_windows: held one-hot %0h differs from held queue %0d", held_onehot, held_queue);
      assert (map_busy_next == (sequencer == SEQ_IDLE ? !init_active && map_ready : sequencer == SEQ_MAP && !map_done))
        else $error("reorder_windows: map_busy_next differs from the sequencer");
    end
`endif

  always_ff @(posedge clk) begin
    if (sequencer == SEQ_IDLE) begin
      held_queue     <= map_pending_queue;
      sequence_queue <= map_ready ? map_pending_queue
                      : recheck_valid && recheck_turn ? recheck_queue : fence_sweep_queue;
      sequence_port  <= map_pending_port;
    end
    if (step == 3'd1) begin
      old_word     <= map_a_read;
      port_changed <= map_a_read.port != sequence_port;
    end
    old_fence_live    <= old_word.fence_active && (old_word.fence_checking
                         || 16'(sent_count[old_word.fence_port] - old_word.target) >= 16'h8000);
    old_fence_checked <= 16'(checked_count[old_word.fence_port] - old_word.target) < 16'h8000;
    old_accepted      <= accepted_count[count_port];
    old_passed        <= passed_count[count_port];
    old_all_checked   <= checked_count[count_port] == accepted_count[count_port];
    if (step == 3'd3) begin
      epoch_queue <= sequence_queue;
      epoch_value <= old_word.epoch + 1'b1;
    end
  end

  // output

  logic        fence_live;
  logic        free_push;
  logic [16:0] free_data;

  // kind of the release, from the registered memory data and gating
  logic        rel_dropped;
  logic        rel_ready;

  assign rel_dropped = (rel_use_verdict && rel_verdict_bits[1]) || (rel_use_end && rel_end_bits[1]);
  assign rel_ready   = (rel_verdict_good || (rel_use_verdict && rel_verdict_bits[0]))
                    && (rel_end_good || (rel_use_end && rel_end_bits[0]));

  // a chain of no cells is not passed to the free list, so every request in
  // the free fifo holds a cell and the fifo cannot fill
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      out_valid <= 1'b0;
      out_chain <= 1'b0;
    end else begin
      out_valid <= rel_valid;
      out_chain <= rel_valid && rel_cells != '0;
    end

  always_ff @(posedge clk) begin
    out_queue     <= rel_queue;
    out_seq       <= rel_seq;
    out_kind      <= {!rel_ready && !rel_dropped && !rel_forced_drop,
                      !rel_ready && (rel_dropped || rel_forced_drop)};
    out_first     <= rel_first;
    out_length    <= rel_length;
    out_start     <= rel_start;
    out_cells     <= rel_cells;
    out_corrected <= rel_corrected;
    out_owned     <= rel_owned;
    out_map       <= map_b_read;
  end

  // compare every port and select afterwards, so the port select is not in
  // front of the carry chain on the way into the free fifo
  logic [3:0] port_short;

  always_comb
    for (int w = 0; w < 4; w++)
      port_short[w] = 16'(sent_count[w] - out_map.target) >= 16'h8000;

  assign fence_live = out_map.fence_active && (out_map.fence_checking || port_short[out_map.fence_port]);
  assign free_push  = out_chain && (out_kind == KIND_READY ? fence_live : out_owned);
  assign free_data  = {out_cells, out_first};

  // the push is registered, so the fence compare does not reach the block ram

  always_ff @(posedge clk or posedge reset)
    if (reset)
      free_push_held <= 1'b0;
    else
      free_push_held <= free_push;

  always_ff @(posedge clk)
    free_data_held <= free_data;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      descriptor_valid     <= '0;
      fence_discard_events <= '0;
      window_events        <= '0;
    end else begin
      descriptor_valid     <= '0;
      fence_discard_events <= '0;
      if (out_valid && out_kind == KIND_READY) begin
        if (fence_live)
          fence_discard_events[out_map.port] <= 1'b1;
        else
          descriptor_valid[out_map.port] <= 1'b1;
      end
      window_events <= '0;
      window_events[CNT_RELEASED]         <= out_valid && out_kind == KIND_READY && !fence_live;
      window_events[CNT_DROPPED_RELEASES] <= out_valid && out_kind == KIND_DROPPED;
      window_events[CNT_HOLE_TIMEOUTS]    <= out_valid && out_kind == KIND_HOLE;
      window_events[CNT_VERDICT_DROPS]    <= verdict_drop;
      window_events[CNT_LATE_VERDICTS]    <= late_verdict;
    end

  always_ff @(posedge clk) begin
    descriptor.epoch      <= out_map.epoch;
    descriptor.corrected  <= out_corrected;
    descriptor.length     <= out_length;
    descriptor.start_offset <= out_start;
    descriptor.chain_cells  <= out_cells;
    descriptor.first_cell <= out_first;
    descriptor.queue      <= out_queue;
    descriptor.seq        <= out_seq;
  end

  reorder_fifo #(.WIDTH(17), .DEPTH(FREE_DEPTH)) free_fifo (
    .clk       (clk),
    .reset     (reset),
    .push      (free_push_held),
    .push_data (free_data_held),
    .out_valid (free_valid),
    .out_data  (free_request),
    .out_ready (free_ready),
    .count     (free_count)
  );

`ifndef SYNTHESIS
  always_ff @(posedge clk or posedge reset)
    if (!reset)
      assert (free_count <= ($clog2(FREE_DEPTH)+1)'(FREE_DEPTH))
        else $error("reorder_windows: more free requests than cells");
`endif

`ifndef SYNTHESIS
  // The head of a queue that is neither BUSY nor in P2 or P3 is armed with its
  // own tagging time from the fourth cycle after its reservation or after the
  // end of the run that stopped at it.
  logic [7:0] stamp_model [16384];

  always_ff @(posedge clk)
    if (reserve_valid)
      stamp_model[reserve_address] <= now;

  for (genvar q = 0; q < 256; q++) begin : arm_check
    logic [1:0] unarmed;
    seq_t       head;
    logic [8:0] word;
    logic       waiting;

    assign head    = head_pick.cells[q];
    assign word    = last_arm[q] ? {1'b1, hole_bank[q % 8].arm_table.cells[q / 8]}
                                 : hole_bank[q % 8].run_table.cells[q / 8];
    assign waiting = !init_active && head[6:0] != tail_pick.cells[q] && !busy[q]
                  && !(p2_valid && p2_queue == 8'(q)) && !(p3_valid && p3_queue == 8'(q));

    always_ff @(posedge clk or posedge reset)
      if (reset)
        unarmed <= '0;
      else if (waiting && word != {1'b1, stamp_model[{8'(q), head[5:0]}]}) begin
        assert (unarmed != 2'd3)
          else $error("reorder_windows: head %0d of queue %0d not armed with its stamp", head, q);
        if (unarmed != 2'd3)
          unarmed <= unarmed + 1'b1;
      end else
        unarmed <= '0;
  end

  // no pick of the held queue passes P1 of steps 1 to 8, and no read of it in
  // steps 0 to 7 releases
  logic   held_valid_delay [2];
  queue_t held_queue_delay [2];

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      held_valid_delay[0] <= 1'b0;
      held_valid_delay[1] <= 1'b0;
    end else begin
      held_valid_delay[0] <= map_busy;
      held_valid_delay[1] <= held_valid_delay[0];
    end

  always_ff @(posedge clk) begin
    held_queue_delay[0] <= held_queue;
    held_queue_delay[1] <= held_queue_delay[0];
  end

  always_ff @(posedge clk or posedge reset)
    if (!reset) begin
      assert (!(p2_valid && held_valid_delay[1] && p2_queue == held_queue_delay[1]))
        else $error("reorder_windows: held queue %0d picked", p2_queue);
      assert (!(rel_valid && held_valid_delay[1] && rel_queue == held_queue_delay[1]))
        else $error("reorder_windows: held queue %0d released", rel_queue);
      assert (!(park && park_valid && !park_ready))
        else $error("reorder_windows: queue %0d parked over held queue %0d", urgent_queue, park_queue);
      assert (urgent_lowest == lowest(urgent_mask) && sweep_ahead == 5'(sweep_index + 1'b1))
        else $error("reorder_windows: registered lowest urgent queue or sweep index ahead is wrong");
    end
`endif

  assign hold = init_active;

endmodule
