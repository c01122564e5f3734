module reassembly_unit
  import steer_pkg::*;
#(
  parameter int TIMEOUT_TICKS = 36,
  parameter int TICK_CYCLES   = 256
) (
  input  logic                    core_clk,
  input  logic                    core_reset,
  input  logic [10:0]             max_frame_length,

  input  fragment_request_t [3:0] request,
  input  logic [3:0]              request_valid,
  output logic [3:0]              request_ready,
  output fragment_answer_t        answer,
  output logic [3:0]              answer_valid,

  input  segment_report_t [3:0]   segment,
  input  logic [3:0]              segment_valid,
  output logic [3:0]              segment_ready,
  output handoff_t                handoff,
  output logic                    handoff_complete,
  output logic [3:0]              segment_answer_valid,

  input  logic [3:0]              result_valid,
  input  logic [3:0]              result_refused,
  output logic [3:0][7:0]         held_cells,

  output cell_t                   link_cell,
  output cell_t                   link_next,
  output logic                    link_valid,
  input  logic                    link_ready,
  output free_request_t           free_request,
  output logic                    free_valid,
  input  logic                    free_ready,

  output logic [3:0][6:0]         events
);

  localparam int ENTRIES  = REASSEMBLY_ENTRIES;
  localparam int SEGMENTS = REASSEMBLY_SEGMENTS;
  localparam int OWN      = REASSEMBLY_OWN_ENTRIES;

  typedef enum logic [1:0] {
    FREE,
    OPEN,
    DROPPED
  } entry_state_t;

  // start and stop in 8-byte units of the IP payload, stop rounded up
  typedef struct packed {
    logic [12:0]  start;
    logic [13:0]  stop;
    logic         pending;
    port_t        port;
    cell_t        first_cell;
    cell_t        last_cell;
    chain_cells_t cells;
  } segment_record_t;

  typedef segment_record_t [SEGMENTS-1:0] segment_list_t;

  typedef struct packed {
    segment_list_t                  segment;
    logic [SEGMENTS-1:0][2:0]       order;
    logic [3:0]    slots;
    logic          have_first;
    logic          have_last;
    logic          covered;
    logic          expired;
    port_t         opener;
    logic          session;
    start_offset_t start_offset;
    logic [6:0]    header_bytes;
    logic [16:0]   total;
    logic [16:0]   answered;
    logic [13:0]   max_stop;
  } entry_record_t;

  typedef enum logic [3:0] {
    IDLE,
    MATCH,
    SELECT,
    READ,
    CHECK,
    COMMIT,
    REPORT,
    EXPIRE,
    WALK,
    FINISH,
    PUSH
  } step_t;

  typedef enum logic [1:0] {
    JOB_REQUEST,
    JOB_REPORT,
    JOB_EXPIRY
  } job_t;

  function automatic logic [4:0] lowest(input logic [31:0] bits);
    logic seen;
    seen   = 1'b0;
    lowest = '0;
    for (int i = 0; i < 32; i++) begin
      if (bits[i] && !seen)
        lowest = lowest | 5'(i);
      seen = seen || bits[i];
    end
  endfunction

  // input registers
  fragment_request_t [3:0] request_held;
  logic [3:0]              request_full;
  segment_report_t [3:0]   segment_held;
  logic [3:0]              segment_full;
  logic [3:0]              result_pending;
  logic [3:0]              result_drop;

  // entry flops
  logic [80:0]  key [ENTRIES];
  entry_state_t state [ENTRIES];
  logic [3:0]   pending_count [ENTRIES];
  logic [5:0]   timer [ENTRIES];
  logic [ENTRIES-1:0] timer_done;

  // entry memories
  entry_record_t records [ENTRIES];
  tag_request_t  tags [ENTRIES];

  // job
  step_t             step;
  job_t              job;
  port_t             job_port;
  entry_t            job_entry;
  fragment_request_t job_request;
  segment_report_t   job_report;
  logic              job_hit;
  logic              job_found;
  logic              job_first;
  logic              job_last;
  logic [13:0]       job_stop;
  logic [16:0]       job_end;
  logic              job_self_bad;
  logic [ENTRIES-1:0] match;
  logic              candidate_found;
  entry_t            candidate_entry;
  entry_state_t      entry_state;
  logic [3:0]        entry_pending;
  logic              entry_done;
  entry_record_t     work;

  // checks
  logic              order_bad;
  logic [SEGMENTS+3:0] order_cause;
  logic              limit_bad;

  // The compares of the order check are registered in CHECK and ORed in COMMIT, so that their
  // carry chains and the OR of twelve causes do not share a cycle.
  assign order_bad = |order_cause;

  // walk
  logic              walk_complete;
  logic [2:0]        walk_position;
  logic              walk_started;
  cell_t             walk_first;
  cell_t             walk_last;
  chain_cells_t      walk_total;
  logic [2:0]        walk_links;

  // arbitration
  logic [2:0]        turn;
  logic [2:0]        expiry_wait;
  logic [ENTRIES-1:0] due;
  logic              due_found;
  entry_t            due_entry;

  // free queue
  free_request_t     free_memory [64];
  logic [5:0]        free_write;
  logic [5:0]        free_read;
  logic [6:0]        free_count;
  logic              free_push;
  logic              free_full;
  logic              free_push_held;
  free_request_t     free_data_held;
  free_request_t     free_data;

  logic [$clog2(TICK_CYCLES)-1:0] tick_count;
  logic              tick;

  // engine outputs of this cycle
  logic [3:0][6:0]   job_events;
  logic [3:0]        job_drop;
  logic [3:0][6:0]   held_add;
  logic [3:0][6:0]   held_subtract;
  logic [3:0][6:0]   held_subtract_held;
  logic              state_write;
  entry_state_t      state_value;
  logic              pending_up;
  logic              pending_down;
  logic              opening;
  logic              record_write;
  logic              tag_write;
  logic              record_write_held;
  logic              tag_write_held;
  logic              update_state_write;
  entry_state_t      update_state;
  logic              update_up;
  logic              update_down;
  logic              update_open;
  entry_t            update_entry;

  // pick
  logic [7:0]        sources;
  logic              source_found;
  logic [2:0]        source_pick;
  logic              pick_valid;
  logic [2:0]        pick;
  logic [1:0]        expiry_quiet;
  logic              expiry_ready;
  logic              take_expiry;
  logic              take_source;
  logic [3:0]        take_request;
  logic [3:0]        take_segment;

  // The next source is picked a cycle ahead from the full flags, less the one that may be taken
  // in this cycle, so a pick is always still waiting when it is taken.
  logic [7:0] sources_ahead;

  always_comb begin
    sources       = {segment_full, request_full} & ~({7'd0, step == IDLE && pick_valid} << pick);
    sources_ahead = sources & ~((8'd1 << turn) - 8'd1);
    source_found  = sources != '0;
    source_pick   = 3'(lowest(sources_ahead != '0 ? 32'(sources_ahead) : 32'(sources)));
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      pick_valid <= 1'b0;
      pick       <= '0;
    end else begin
      pick_valid <= source_found;
      pick       <= source_pick;
    end
  end

  // An expiry is revalidated in EXPIRE, and the pick waits three cycles after one so that the
  // registered due flags have seen its change. Parser jobs taken in those cycles still count
  // toward the four that a due expiry lets go first.
  assign expiry_ready = due_found && expiry_quiet == '0;
  assign take_expiry  = step == IDLE && expiry_ready && (!pick_valid || expiry_wait == 3'd4);
  assign take_source  = step == IDLE && pick_valid && !take_expiry;

  always_comb
    for (int p = 0; p < 4; p++) begin
      take_request[p] = take_source && pick == 3'(p);
      take_segment[p] = take_source && pick == 3'(p + 4);
    end

  // input registers
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      request_full   <= '0;
      request_ready  <= '0;
      segment_full   <= '0;
      segment_ready  <= '0;
      result_pending <= '0;
      result_drop    <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (request_valid[p] && request_ready[p])
          request_full[p] <= 1'b1;
        else if (take_request[p])
          request_full[p] <= 1'b0;
        request_ready[p] <= !(request_valid[p] && request_ready[p]) && !(request_full[p] && !take_request[p]);

        if (segment_valid[p] && segment_ready[p])
          segment_full[p] <= 1'b1;
        else if (take_segment[p])
          segment_full[p] <= 1'b0;
        segment_ready[p] <= !(segment_valid[p] && segment_ready[p]) && !(segment_full[p] && !take_segment[p]);

        if (result_valid[p]) begin
          result_pending[p] <= 1'b1;
          result_drop[p]    <= result_refused[p];
        end else if (result_pending[p] && !(result_drop[p] && job_drop[p])) begin
          result_pending[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk)
    for (int p = 0; p < 4; p++) begin
      if (request_valid[p] && request_ready[p])
        request_held[p] <= request[p];
      if (segment_valid[p] && segment_ready[p])
        segment_held[p] <= segment[p];
    end

  // timer ticks
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      tick_count <= '0;
      tick       <= 1'b0;
    end else begin
      tick_count <= tick_count + 1'b1;
      tick       <= tick_count == '1;
    end
  end

  // expiries due
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      due       <= '0;
      due_found <= 1'b0;
      due_entry <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++)
        due[e] <= timer_done[e] && (state[e] == OPEN || state[e] == DROPPED && pending_count[e] == 4'd0);
      due_found <= |due;
      due_entry <= lowest(due);
    end
  end

  entry_t match_entry;

  always_comb begin
    match_entry = '0;
    for (int e = 0; e < ENTRIES; e++)
      if (match[e])
        match_entry = match_entry | entry_t'(e);
  end

  // Icarus selects no field or element of a struct member, nor a bit of a packed element, by
  // a variable index, so the segments and order of work are read through whole copies.
  segment_list_t            work_segment;
  logic [SEGMENTS-1:0][2:0] work_order;

  assign work_segment = work.segment;
  assign work_order   = work.order;

  // entry checks of a request
  logic [SEGMENTS-1:0] overlap;
  logic [SEGMENTS-1:0] slot_below;
  logic signed [18:0]  first_room;
  logic signed [18:0]  last_room;
  logic                own_long;
  logic                open_hit;

  always_comb begin
    for (int i = 0; i < SEGMENTS; i++) begin
      overlap[i]    = 4'(i) < work.slots && {1'b0, job_request.offset} < work_segment[i].stop
                   && {1'b0, work_segment[i].start} < job_stop;
      slot_below[i] = work_segment[i].start < job_request.offset;
    end
  end

  // Record after a store, loaded into work in CHECK, and its order in COMMIT from the
  // registered compares. A ninth fragment leaves both as they were.
  entry_record_t       stored;
  logic [SEGMENTS-1:0] below;
  logic [SEGMENTS-1:0][2:0] inserted;
  logic [2:0]          new_slot;
  logic                ninth;
  logic [2:0]          insert_slot;
  logic                insert;
  segment_record_t     new_segment;
  segment_record_t     cleared;
  segment_list_t       stored_segment;

  always_comb begin
    for (int r = 0; r < SEGMENTS; r++)
      inserted[r] = below[r] ? work_order[r] : r == 0 || below[r-1] ? insert_slot : work_order[r-1];

    new_segment.start      = job_request.offset;
    new_segment.stop       = job_stop;
    new_segment.pending    = 1'b1;
    new_segment.port       = job_port;
    new_segment.first_cell = '0;
    new_segment.last_cell  = '0;
    new_segment.cells      = '0;

    // pending flags are cleared at an opening
    for (int i = 0; i < SEGMENTS; i++) begin
      cleared           = work_segment[i];
      cleared.pending   = work_segment[i].pending && open_hit;
      stored_segment[i] = cleared;
    end

    stored = work;
    if (!open_hit) begin
      stored.slots      = 4'd0;
      stored.have_first = 1'b0;
      stored.have_last  = 1'b0;
      stored.expired    = 1'b0;
      stored.opener     = job_port;
      stored.order      = '0;
      stored.answered   = '0;
      stored.total      = '0;
      stored.max_stop   = '0;
    end
    if (!ninth) begin
      stored_segment[new_slot] = new_segment;
      stored.slots      = 4'(new_slot) + 4'd1;
      stored.have_first = stored.have_first || job_first;
      stored.have_last  = stored.have_last || job_last;
      stored.answered   = stored.answered + 17'(job_request.payload_length);
      if (job_last)
        stored.total = job_end;
      else if (stored.max_stop < job_stop)
        stored.max_stop = job_stop;
      if (job_first) begin
        stored.session      = job_request.session;
        stored.start_offset = job_request.start_offset;
        stored.header_bytes = job_request.header_bytes;
      end
    end
    stored.segment = stored_segment;
  end

  // Record after a segment report, its cells in the port's oldest pending segment. The port's
  // pending segments are registered in READ from the memory output and the oldest is picked in
  // REPORT. Pending flags are cleared at an opening, so no flag beyond the entry's slots is set.
  // A bad segment is kept with no cells, so that no walk links or counts it, and is freed by a
  // request of its own.
  entry_record_t       record_read;
  entry_record_t       reported;
  logic [SEGMENTS-1:0] mine;
  logic [SEGMENTS-1:0] mine_next;
  logic [SEGMENTS-1:0] mine_first;
  segment_list_t       read_segment;
  segment_record_t     filled;
  segment_list_t       reported_segment;

  assign record_read  = records[job_entry];
  assign read_segment = record_read.segment;

  always_comb begin
    for (int i = 0; i < SEGMENTS; i++) begin
      mine_next[i]  = read_segment[i].pending && read_segment[i].port == job_port;
      mine_first[i] = mine[i] && (mine & SEGMENTS'((1 << i) - 1)) == '0;
    end

    for (int i = 0; i < SEGMENTS; i++) begin
      filled              = work_segment[i];
      filled.pending      = 1'b0;
      filled.first_cell   = job_report.first_cell;
      filled.last_cell    = job_report.last_cell;
      filled.cells        = job_report.bad ? '0 : job_report.count;
      reported_segment[i] = mine_first[i] ? filled : work_segment[i];
    end

    reported         = work;
    reported.segment = reported_segment;
  end

  // walk step
  logic [2:0]      walk_slot;
  logic [SEGMENTS-1:0][2:0] walk_order;
  logic            walk_pending;
  port_t           walk_port;
  cell_t           walk_first_cell;
  cell_t           walk_last_cell;
  chain_cells_t    walk_cells;
  logic            walk_use;
  logic            walk_stall;
  logic            walk_end;

  assign walk_slot       = walk_order[0];
  assign walk_pending    = work_segment[walk_slot].pending;
  assign walk_port       = work_segment[walk_slot].port;
  assign walk_first_cell = work_segment[walk_slot].first_cell;
  assign walk_last_cell  = work_segment[walk_slot].last_cell;
  assign walk_cells      = work_segment[walk_slot].cells;
  assign walk_use        = !walk_pending && walk_cells != '0;
  assign walk_stall      = link_valid && !link_ready;
  assign walk_end        = 4'(walk_position) + 4'd1 == work.slots;

  // The events of a job go to one port, the opener's for an expiry and the job's own otherwise.
  // They are set in one vector and placed at the end, because Icarus writes no bit of a packed
  // element chosen by a variable index.
  port_t      event_port;
  logic [6:0] job_event;

  // decisions of the engine
  always_comb begin
    event_port    = job_port;
    job_event     = '0;
    held_add      = '0;
    held_subtract = '0;
    state_write   = 1'b0;
    state_value   = FREE;
    pending_up    = 1'b0;
    pending_down  = 1'b0;
    opening       = 1'b0;
    record_write  = 1'b0;
    tag_write     = 1'b0;
    free_push     = 1'b0;
    free_data     = '0;

    case (step)
      COMMIT:
        if (job_hit && entry_state == DROPPED) begin
          job_event[RE_FRAGMENT] = 1'b1;
        end else if (open_hit && (order_bad || limit_bad)) begin
          job_event[RE_FRAGMENT] = 1'b1;
          job_event[RE_DROP]     = 1'b1;
          job_event[order_bad ? RE_ORDER : RE_LIMIT] = 1'b1;
          state_write = 1'b1;
          state_value = DROPPED;
        end else if (open_hit) begin
          job_event[RE_FRAGMENT] = 1'b1;
          pending_up   = 1'b1;
          record_write = 1'b1;
          tag_write    = job_first;
        end else if (job_found) begin
          job_event[RE_FRAGMENT] = 1'b1;
          opening      = 1'b1;
          state_write  = 1'b1;
          record_write = 1'b1;
          if (order_bad || limit_bad) begin
            job_event[RE_DROP]  = 1'b1;
            job_event[order_bad ? RE_ORDER : RE_LIMIT] = 1'b1;
            state_value = DROPPED;
          end else begin
            state_value = OPEN;
            pending_up  = 1'b1;
            tag_write   = job_first;
          end
        end

      REPORT: begin
        record_write = 1'b1;
        pending_down = 1'b1;
        if (entry_state == OPEN && job_report.bad) begin
          job_event[RE_DROP]  = 1'b1;
          job_event[RE_LIMIT] = job_report.limit;
          state_write = 1'b1;
          state_value = DROPPED;
        end else if (entry_state == OPEN) begin
          held_add[job_port] = 7'(job_report.count);
        end else begin
          job_event[RE_EXPIRED] = work.expired;
          state_write = entry_done && entry_pending == 4'd1;
          state_value = FREE;
        end
      end

      EXPIRE:
        if (entry_state == OPEN && entry_done) begin
          event_port            = work.opener;
          job_event[RE_DROP]    = 1'b1;
          job_event[RE_TIMEOUT] = 1'b1;
          state_write  = 1'b1;
          if (entry_pending == 4'd0)
            state_value = FREE;
          else
            state_value = DROPPED;
          record_write = 1'b1;
        end else if (entry_state == DROPPED && entry_done && entry_pending == 4'd0) begin
          state_write = 1'b1;
          state_value = FREE;
        end

      WALK:
        if (!walk_stall && walk_use)
          held_subtract[walk_port] = 7'(walk_cells);

      FINISH:
        if (walk_complete) begin
          if (!walk_stall) begin
            state_write = 1'b1;
            state_value = FREE;
          end
        end else if (walk_total != '0 && !walk_stall && !free_full) begin
          free_push = 1'b1;
          begin
            free_data.count      = walk_total;
            free_data.first_cell = walk_first;
          end
        end

      PUSH:
        if (!free_full) begin
          free_push = 1'b1;
          begin
            free_data.count      = job_report.count;
            free_data.first_cell = job_report.first_cell;
          end
        end

      default: ;
    endcase

    job_events             = '0;
    job_events[event_port] = job_event;
  end

  // engine
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      step                 <= IDLE;
      job                  <= JOB_REQUEST;
      job_port             <= '0;
      job_entry            <= '0;
      turn                 <= '0;
      expiry_wait          <= '0;
      expiry_quiet         <= '0;
      answer               <= '0;
      answer_valid         <= '0;
      segment_answer_valid <= '0;
      handoff_complete     <= 1'b0;
      link_valid           <= 1'b0;
      link_cell            <= '0;
      link_next            <= '0;
      walk_complete        <= 1'b0;
      walk_order           <= '0;
      walk_position        <= '0;
      walk_started         <= 1'b0;
      walk_first           <= '0;
      walk_last            <= '0;
      walk_total           <= '0;
      walk_links           <= '0;
    end else begin
      answer_valid         <= '0;
      segment_answer_valid <= '0;
      if (expiry_quiet != '0)
        expiry_quiet <= expiry_quiet - 2'd1;
      if (link_ready)
        link_valid <= 1'b0;

      case (step)
        IDLE:
          if (take_expiry) begin
            job         <= JOB_EXPIRY;
            job_entry   <= due_entry;
            expiry_wait <= '0;
            step        <= READ;
          end else if (take_source) begin
            job_port    <= pick[1:0];
            turn        <= pick + 3'd1;
            expiry_wait <= due_found ? expiry_wait + 3'(expiry_wait != 3'd4) : 3'd0;
            if (pick[2]) begin
              job       <= JOB_REPORT;
              job_entry <= segment_held[pick[1:0]].entry;
              step      <= READ;
            end else begin
              job  <= JOB_REQUEST;
              step <= MATCH;
            end
          end

        MATCH:
          step <= SELECT;

        // at most one entry matches, so its number is the OR of the matching numbers
        SELECT: begin
          job_entry <= match != '0 ? match_entry : candidate_entry;
          step      <= READ;
        end

        READ:
          case (job)
            JOB_REQUEST: step <= CHECK;
            JOB_REPORT:  step <= REPORT;
            default:     step <= EXPIRE;
          endcase

        CHECK:
          step <= COMMIT;

        COMMIT: begin
          answer.entry <= job_entry;
          answer_valid <= 4'b0001 << job_port;
          step         <= IDLE;
          if (job_hit && entry_state == DROPPED) begin
            answer.action <= FRAGMENT_DISCARD;
          end else if (open_hit && (order_bad || limit_bad)) begin
            answer.action <= FRAGMENT_DISCARD;
            walk_complete <= 1'b0;
            step          <= WALK;
          end else if (open_hit || job_found && !order_bad && !limit_bad) begin
            answer.action <= FRAGMENT_STORE;
          end else if (job_found) begin
            answer.action <= FRAGMENT_DISCARD;
          end else begin
            answer.action <= FRAGMENT_WHOLE;
            answer.entry  <= '0;
          end
        end

        REPORT: begin
          step <= IDLE;
          if (entry_state == OPEN && !job_report.bad && work.covered && entry_pending == 4'd1) begin
            walk_complete <= 1'b1;
            step          <= WALK;
          end else begin
            segment_answer_valid <= 4'b0001 << job_port;
            handoff_complete     <= 1'b0;
            if (entry_state == OPEN && job_report.bad) begin
              walk_complete <= 1'b0;
              step          <= WALK;
            end else if (entry_state != OPEN && job_report.count != '0) begin
              step <= PUSH;
            end
          end
        end

        EXPIRE: begin
          expiry_quiet <= 2'd3;
          if (entry_state == OPEN && entry_done) begin
            walk_complete <= 1'b0;
            step          <= WALK;
          end else begin
            step <= IDLE;
          end
        end

        WALK:
          if (!walk_stall) begin
            if (walk_use) begin
              walk_started <= 1'b1;
              walk_last    <= walk_last_cell;
              walk_total   <= walk_total + walk_cells;
              if (walk_started) begin
                link_valid <= 1'b1;
                link_cell  <= walk_last;
                link_next  <= walk_first_cell;
                walk_links <= walk_links + 3'd1;
              end else begin
                walk_first <= walk_first_cell;
              end
            end
            walk_position <= walk_position + 3'd1;
            if (walk_end)
              step <= FINISH;
          end

        // a bad report pushes the free request of its own segment after that of the chain
        FINISH:
          if (walk_complete) begin
            if (!walk_stall) begin
              segment_answer_valid <= 4'b0001 << job_port;
              handoff_complete     <= 1'b1;
              step                 <= IDLE;
            end
          end else if (!walk_stall && (walk_total == '0 || !free_full)) begin
            if (job == JOB_REPORT && job_report.count != '0)
              step <= PUSH;
            else
              step <= IDLE;
          end

        PUSH:
          if (!free_full)
            step <= IDLE;

        default:
          step <= IDLE;
      endcase

      if (step == WALK && !walk_stall)
        walk_order <= walk_order >> 3;
      if (step != WALK && step != FINISH) begin
        walk_order    <= step == COMMIT && insert ? inserted : work.order;
        walk_position <= '0;
        walk_started  <= 1'b0;
        walk_total    <= '0;
        walk_links    <= '0;
      end
    end
  end

  // free entries and dropped ones without a pending segment, loaded with the entry flops
  logic [ENTRIES-1:0] free_entries;
  logic [ENTRIES-1:0] idle_entries;
  logic [ENTRIES-1:0] open_entries;
  logic               match_open;
  logic [OWN-1:0]     own_free;
  logic [OWN-1:0]     own_idle;
  logic [15:0]        shared_free;
  logic [15:0]        shared_idle;

  assign own_free    = free_entries[OWN * job_port +: OWN];
  assign own_idle    = idle_entries[OWN * job_port +: OWN];
  assign shared_free = free_entries[ENTRIES-1:ACCESS_PORTS*OWN];
  assign shared_idle = idle_entries[ENTRIES-1:ACCESS_PORTS*OWN];

  // job registers
  always_ff @(posedge core_clk) begin
    if (step == IDLE) begin
      job_request <= request_held[pick[1:0]];
      job_report  <= segment_held[pick[1:0]];
    end

    // match and the entry a new datagram would open
    if (step == MATCH) begin
      for (int e = 0; e < ENTRIES; e++)
        match[e] <= state[e] != FREE && key[e] == job_request.key;
      candidate_found <= own_free != '0 || shared_free != '0 || own_idle != '0 || shared_idle != '0;
      if (own_free != '0)
        candidate_entry <= {1'b0, job_port, 2'(lowest(32'(own_free)))};
      else if (shared_free != '0)
        candidate_entry <= {1'b1, 4'(lowest(32'(shared_free)))};
      else if (own_idle != '0)
        candidate_entry <= {1'b0, job_port, 2'(lowest(32'(own_idle)))};
      else
        candidate_entry <= {1'b1, 4'(lowest(32'(shared_idle)))};

      job_first    <= job_request.offset == '0;
      job_last     <= !job_request.more;
      job_stop     <= 14'(job_request.offset) + 14'((17'(job_request.payload_length) + 17'd7) >> 3);
      job_end      <= {1'b0, job_request.offset, 3'b000} + 17'(job_request.payload_length);
      job_self_bad <= job_request.more && job_request.payload_length[2:0] != 3'd0
                   || job_request.payload_length == '0 && job_request.offset != '0;
    end

    // The unfragmented length check, header bytes + end + 4 > max_frame_length, is made at every
    // request with the fragment's own end and the first fragment's header bytes, or 34 while the
    // first fragment is unknown, and by the first fragment also with the furthest end stored. It
    // is rearranged so that CHECK compares an entry field with a bound of the request alone. The
    // ends stored before were checked against the same headers or fewer, so no other pair needs it.
    // A request's entry is open only when it matched, so its state is taken from the match and
    // not from the 32-way state mux behind the new job_entry.
    if (step == SELECT) begin
      job_hit    <= |match;
      match_open <= |(match & open_entries);
      job_found  <= |match || candidate_found;
      first_room <= $signed(19'(max_frame_length)) - 19'sd4 - $signed(19'(job_request.header_bytes));
      last_room  <= $signed(19'(max_frame_length)) - 19'sd4 - $signed({2'b00, job_end});
    end

    if (step == READ) begin
      work          <= record_read;
      mine          <= mine_next;
      entry_state   <= state[job_entry];
      open_hit      <= match_open;
      new_slot      <= match_open ? record_read.slots[2:0] : 3'd0;
      ninth         <= match_open && record_read.slots[3];
      entry_pending <= pending_count[job_entry];
      entry_done    <= timer_done[job_entry];
      own_long      <= $signed(19'(job_first ? job_request.header_bytes : 7'd34)) > last_room;
    end

    if (step == CHECK) begin
      order_cause <= {job_self_bad,
                      open_hit && (job_first && work.have_first || job_last && work.have_last || ninth),
                      open_hit && work.have_last && job_end > work.total,
                      open_hit && job_last && {work.max_stop, 3'b000} > job_end,
                      open_hit ? overlap : '0};
      limit_bad <= (open_hit && !job_first && work.have_first ? $signed(19'(work.header_bytes)) > last_room
                                                                 : own_long)
                || open_hit && job_first
                   && $signed({2'b00, work.have_last ? work.total : {work.max_stop, 3'b000}}) > first_room;
      work <= stored;
      for (int r = 0; r < SEGMENTS; r++)
        below[r] <= 4'(r) < work.slots && slot_below[work_order[r]] && open_hit;
      insert      <= !ninth;
      insert_slot <= new_slot;
    end

    if (step == COMMIT) begin
      work.covered <= work.have_last && work.answered == work.total;
      if (insert)
        work.order <= inserted;
    end
    if (step == REPORT)
      work <= reported;
    if (step == EXPIRE)
      work.expired <= 1'b1;

    // The memories, keys and entry flops are written a cycle after the decision, from work and
    // the job registers, which hold until the next job is loaded at the end of IDLE. No job reads
    // them earlier.
    record_write_held <= record_write;
    tag_write_held    <= tag_write;
    if (record_write_held)
      records[job_entry] <= work;
    if (tag_write_held)
      tags[job_entry] <= job_request.tag;
    if (update_open)
      key[update_entry] <= job_request.key;
  end

  // entry state, pending segments and timers
  entry_state_t state_after [ENTRIES];
  logic [3:0]   pending_after [ENTRIES];

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      update_state_write <= 1'b0;
      update_state       <= FREE;
      update_up          <= 1'b0;
      update_down        <= 1'b0;
      update_open        <= 1'b0;
      update_entry       <= '0;
    end else begin
      update_state_write <= state_write;
      update_state       <= state_value;
      update_up          <= pending_up;
      update_down        <= pending_down;
      update_open        <= opening;
      update_entry       <= job_entry;
    end
  end

  always_comb
    for (int e = 0; e < ENTRIES; e++) begin
      if (update_state_write && update_entry == entry_t'(e))
        state_after[e] = update_state;
      else
        state_after[e] = state[e];
      pending_after[e] = pending_count[e] + 4'(update_up && update_entry == entry_t'(e))
                       - 4'(update_down && update_entry == entry_t'(e));
    end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      for (int e = 0; e < ENTRIES; e++) begin
        state[e]         <= FREE;
        pending_count[e] <= '0;
        timer[e]         <= '0;
      end
      timer_done   <= '0;
      free_entries <= '1;
      idle_entries <= '0;
      open_entries <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        state[e]         <= state_after[e];
        pending_count[e] <= pending_after[e];
        free_entries[e]  <= state_after[e] == FREE;
        open_entries[e]  <= state_after[e] == OPEN;
        idle_entries[e]  <= state_after[e] == DROPPED && pending_after[e] == 4'd0;
        if (update_open && update_entry == entry_t'(e)) begin
          timer[e]      <= '0;
          timer_done[e] <= 1'b0;
        end else if (tick && state[e] != FREE && !timer_done[e]) begin
          timer[e]      <= timer[e] + 6'd1;
          timer_done[e] <= timer[e] == 6'(TIMEOUT_TICKS - 1);
        end
      end
    end
  end

  // hand-off
  always_ff @(posedge core_clk)
    if (step == FINISH) begin
      handoff.tag          <= tags[job_entry];
      handoff.session      <= work.session;
      handoff.start_offset <= work.start_offset;
      handoff.chain_cells  <= walk_total;
      handoff.first_cell   <= walk_first;
      handoff.length       <= work.session ? length_t'(work.total + 17'd8 - 17'(work.start_offset))
                                           : length_t'(work.total + 17'd8 + 17'(work.header_bytes));
    end

  // free queue
  // A push is written a cycle late and full is taken from the count of the cycle before, so
  // the queue reports full at 60 of its 64 rows. 52 are needed: the chain of every entry
  // dropped at once and a segment of each of the 20 fragments that the parsers can hold
  // answered Store and not yet reported.
  always_ff @(posedge core_clk) begin
    free_data_held <= free_data;
    if (free_push_held)
      free_memory[free_write] <= free_data_held;
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      free_push_held <= 1'b0;
      free_write     <= '0;
      free_read      <= '0;
      free_count     <= '0;
      free_full      <= 1'b0;
      free_valid     <= 1'b0;
      free_request   <= '0;
    end else begin
      free_push_held <= free_push;
      free_full      <= free_count >= 7'd60;
      if (free_push_held)
        free_write <= free_write + 6'd1;
      if ((!free_valid || free_ready) && free_count != '0) begin
        free_valid   <= 1'b1;
        free_request <= free_memory[free_read];
        free_read    <= free_read + 6'd1;
        free_count   <= free_count + 7'(free_push_held) - 7'd1;
      end else begin
        if (free_ready)
          free_valid <= 1'b0;
        free_count <= free_count + 7'(free_push_held);
      end
    end
  end

  // datagram results
  logic [3:0][6:0] result_events;

  for (genvar p = 0; p < 4; p++) begin : port_drop
    assign job_drop[p] = job_events[p][RE_DROP];
  end

  always_comb
    for (int p = 0; p < 4; p++) begin
      logic [6:0] result;
      result                 = '0;
      result[RE_REASSEMBLED] = result_pending[p] && !result_drop[p];
      result[RE_DROP]        = result_pending[p] && result_drop[p] && !job_drop[p];
      result_events[p]       = result;
    end

  // Cells held per port. A report's cells are added in the cycle that the segment answer is
  // registered, so the parser never sees the answer before the count. Cells leave a cycle late,
  // which only delays a release.
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      held_cells         <= '0;
      held_subtract_held <= '0;
      events             <= '0;
    end else begin
      held_subtract_held <= held_subtract;
      for (int p = 0; p < 4; p++) begin
        held_cells[p] <= held_cells[p] + 8'(held_add[p]) - 8'(held_subtract_held[p]);
        events[p]     <= job_events[p] | result_events[p];
      end
    end
  end

`ifndef SYNTHESIS
  // parser jobs taken while an expiry is due, since the last expiry
  logic [2:0] due_jobs;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset)
      due_jobs <= '0;
    else if (take_expiry || take_source && !due_found)
      due_jobs <= '0;
    else if (take_source && due_jobs != 3'd7)
      due_jobs <= due_jobs + 3'd1;

  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      if (step == REPORT)
        assert (entry_state != FREE && mine_first != '0 && entry_pending != 4'd0 && job_report.entry == job_entry)
          else $error("reassembly unit: segment report of port %0d for entry %0d without a pending segment", job_port, job_entry);
      if (step == REPORT)
        for (int i = 0; i < SEGMENTS; i++)
          assert (!(work_segment[i].pending && 4'(i) >= work.slots))
            else $error("reassembly unit: entry %0d has a pending flag beyond its segments", job_entry);
      if (update_state_write && update_state == FREE)
        assert (pending_after[update_entry] == 4'd0)
          else $error("reassembly unit: entry %0d freed with %0d segments unreported", update_entry, pending_after[update_entry]);
      if (update_open)
        assert (pending_count[update_entry] == 4'd0)
          else $error("reassembly unit: entry %0d opened with %0d segments unreported", update_entry, pending_count[update_entry]);
      if (step == FINISH && !walk_complete && free_push)
        assert (!walk_stall)
          else $error("reassembly unit: free request of entry %0d pushed before its last link write was taken", job_entry);
      if (take_source && due_found)
        assert (due_jobs < 3'd4)
          else $error("reassembly unit: expiry of entry %0d due behind more than four parser jobs", due_entry);
      if (segment_answer_valid != '0 && handoff_complete)
        assert (!link_valid && 4'(walk_links) + 4'd1 == work.slots)
          else $error("reassembly unit: hand-off of entry %0d before its last link write was taken", job_entry);
      for (int p = 0; p < 4; p++)
        assert (9'(held_cells[p]) + 9'(held_add[p]) >= 9'(held_subtract_held[p])
             && 9'(held_cells[p]) + 9'(held_add[p]) - 9'(held_subtract_held[p]) < 9'd256)
          else $error("reassembly unit: held cells of port %0d out of range", p);
      for (int p = 0; p < 4; p++)
        assert (!(result_valid[p] && result_pending[p] && result_drop[p] && job_drop[p]))
          else $error("reassembly unit: datagram result of port %0d lost", p);
      assert (!(free_push_held && free_count == 7'd64)) else $error("reassembly unit: free queue overflow");
      if (step == READ || step == MATCH)
        assert (!record_write_held && !tag_write_held && !update_state_write && !update_up && !update_down && !update_open)
          else $error("reassembly unit: entry %0d read in the cycle of its late write", job_entry);
      if (step == MATCH)
        for (int e = 0; e < ENTRIES; e++)
          assert (free_entries[e] == (state[e] == FREE) && open_entries[e] == (state[e] == OPEN)
                  && idle_entries[e] == (state[e] == DROPPED && pending_count[e] == 4'd0))
            else $error("reassembly unit: registered free, open and idle flags of entry %0d stale in MATCH", e);
      for (int a = 0; a < ENTRIES; a++)
        for (int b = a + 1; b < ENTRIES; b++)
          assert (!(state[a] != FREE && state[b] != FREE && key[a] == key[b]))
            else $error("reassembly unit: entries %0d and %0d open with one key", a, b);
    end
  end
`endif

endmodule
