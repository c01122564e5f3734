module reorder_tb;
  import steer_pkg::*;

  localparam int MAX_FRAMES   = 262144;
  localparam int WAIT_LIMIT   = 2700;   // guard of the directed waits, above every bound
  localparam int DRAIN_LIMIT  = 180;    // 2 us of core_clk
  localparam int NOT_YET      = -1;
  localparam int INIT_CYCLES  = 256;
  localparam int MAP_SPACING  = 25;     // fastest host register writes
  localparam int TIMEOUT_MIN  = 85;     // hole timeout clamp, ticks
  localparam int TIMEOUT_MAX  = 126;
  localparam int BUSY_ENTRIES = 48;     // six such windows are tagged within an expiry at the ceiling

  // wait bound of an expired head, cycles after its expiry
  localparam int BOUND_STEPS       = 54;   // sweep 32, pick 16, two looks and output 6
  localparam int BOUND_RUN_THIRDS  = 13;   // an urgent run ahead costs 4.33 cycles
  localparam int BOUND_ENTRY       = 2;    // each further expired entry of such a run
  localparam int BOUND_OWN_WRITE   = 33;
  localparam int BOUND_OTHER_WRITE = 6;
  localparam int HOST_QUEUE_SPACING = 900; // 10 us between writes of one map entry
  localparam int WRITE_LEAD        = 12;   // a write presented this long before a push can still hold its queue after it
  localparam int STAGED_HOLES      = 1200; // drives the backlog to 83 of the 87 runs of the hole-burst limit

  localparam int FATE_RANDOM  = 0;    // marks drawn by the stimulus controls
  localparam int FATE_LOST    = 1;    // verdict lost, end report held
  localparam int FATE_READY   = 2;    // verdict and end report at once

  localparam int KIND_READY   = 0;
  localparam int KIND_DROPPED = 1;
  localparam int KIND_HOLE    = 2;

  logic core_clk = 1'b0;
  logic core_reset = 1'b1;
  always #5.555 core_clk = !core_clk;

  // dut
  logic               tagger_pause;
  logic [15:0]        hash_seed;
  queue_t             exception_queue;
  logic [7:0]         hole_timeout;
  tag_request_t [3:0] tag_request;
  logic [3:0]         tag_request_valid;
  logic [3:0]         tag_request_ready;
  grant_t             grant;
  logic [3:0]         grant_valid;
  lookup_request_t    lookup_request;
  logic               lookup_valid;
  logic               lookup_ready;
  verdict_t           verdict;
  logic               verdict_valid;
  end_report_t [3:0]  end_report;
  logic [3:0]         end_valid;
  logic [3:0]         end_ready;
  logic [3:0]         end_answer_valid;
  logic               end_accepted;
  descriptor_t        descriptor;
  logic [3:0]         descriptor_valid;
  free_request_t      free_request;
  logic               free_valid;
  logic               free_ready;
  logic               map_write_valid;
  queue_t             map_queue;
  port_t              map_port;
  logic [8:0]         map_pending_count;
  logic               epoch_write_valid;
  queue_t             epoch_queue;
  epoch_t             epoch_value;
  logic [3:0][15:0]   accepted_count;
  logic [3:0][15:0]   checked_count;
  logic [3:0][15:0]   passed_count;
  logic [3:0][15:0]   sent_count;
  logic               windows_empty;
  logic [3:0]         refused_events;
  logic [3:0]         stale_end_events;
  logic [3:0]         fence_discard_events;
  logic [7:0]         window_events;

  reorder dut (.*);

  // frames
  int          frame_count;
  int          f_parser     [MAX_FRAMES];
  int          f_queue      [MAX_FRAMES];
  int          f_seq        [MAX_FRAMES];
  bit          f_exception  [MAX_FRAMES];
  int          f_verdict    [MAX_FRAMES];  // 1 good, 2 corrected, 3 drop, 0 lost
  bit          f_end_bad    [MAX_FRAMES];
  int          f_first      [MAX_FRAMES];
  int          f_length     [MAX_FRAMES];
  int          f_offset     [MAX_FRAMES];
  int          f_cells      [MAX_FRAMES];
  longint      f_grant      [MAX_FRAMES];
  longint      f_verdict_due[MAX_FRAMES];
  longint      f_end_due    [MAX_FRAMES];
  longint      f_verdict_at [MAX_FRAMES];
  longint      f_end_at     [MAX_FRAMES];
  longint      f_release_at [MAX_FRAMES];
  int          f_kind       [MAX_FRAMES];
  bit          f_accepted   [MAX_FRAMES];
  bit          f_answered   [MAX_FRAMES];
  bit          f_fenced     [MAX_FRAMES];
  bit          f_resolved   [MAX_FRAMES];
  int          live_frame   [int];

  int          f_index      [MAX_FRAMES];
  int          queue_frames [256][$];
  int          pending_first [4];
  int          verdict_frame;
  int          ready_release_frame [$];
  longint      ready_release_cycle [$];
  int          map_history [256][$];
  int          pending_remaps [$];

  function automatic int key(input int queue, input int seq);
    return queue * 65536 + seq;
  endfunction

  // cells
  int          first_free [$];
  int          cells_free;
  int          cell_waits;
  bit          plain_chains;
  int          chain_owner [CELLS];
  int          chain_count [CELLS];

  // counters and bookkeeping
  longint      cycle;
  int          errors;
  int          error_limit = 20;
  bit          draining;
  int          tb_refused;
  int          tb_stale;
  int          tb_late;
  int          tb_descriptors;
  int          tb_fence_discards;
  int          tb_released [3];
  int          dut_refused;
  int          dut_stale;
  int          dut_fence;
  int          dut_fence_port [4];
  int          dut_events [8];
  int          expected_head [256];
  int          last_sent [256];
  bit          sent_any [256];
  int          tb_epoch [256];
  int          tb_epoch_port [256];
  int          tb_map [256];
  int          expected_epochs [$];
  int          max_wait;
  int          case_longest;
  int          case_longest_bound;
  string       case_longest_detail;
  int          case_runs;
  int          case_margin;
  longint      write_cycles [256][$];
  longint      all_write_cycles [$];
  int          all_write_queues [$];
  longint      last_write_any;
  bit          host_rule_waived;
  int          hole_age_min;
  int          hole_age_max;
  int          tb_outstanding;
  int          tb_drop_verdicts;
  int          tb_late_drops;
  int          since_reset;
  int          first_descriptor;
  int          first_epoch_write;
  int          init_map_writes;
  longint      last_descriptor_cycle;
  longint      last_free_cycle;
  longint      empty_rise_cycle;
  int          window_owed;

  task automatic fail(input string message);
    errors++;
    if (errors <= error_limit)
      $display("error at cycle %0d: %s", cycle, message);
  endtask

  // stimulus controls
  bit          traffic;
  int          request_percent;
  int          exception_percent;
  int          drop_percent;
  int          lost_percent;
  int          bad_percent;
  int          late_end_percent;
  int          index_span;
  int          index_base;
  int          remap_percent;
  int          map_spacing;
  longint      next_map_cycle;
  int          pause_percent;
  int          free_ready_percent;
  int          lookup_ready_percent;
  bit          hold_marks;

  // hole bursts: a stream of frames at the tagger's rate on parsers 0 to 2,
  // each entry queue * 4 + fate; parser 3 carries the studied frames
  int          stream [$];
  bit          stream_paused;
  bit          marks_paused;
  bit          rewake;
  bit          in_burst [256];

  // parser models
  typedef struct {
    int   frame_class;
    int   index;
    int   length;
    int   fate;
  } order_t;

  order_t      orders [4][$];
  bit          requesting [4];
  order_t      current [4];
  int          end_list [4][$];
  int          end_presented [4];
  int          answer_wait [4][$];
  int          granted_frames [$];

  // lookup model
  int          lookups [$];

  // framer and mac models
  int          port_queue [4][$];
  int          port_epoch [4][$];
  int          mac_queue [4][$];
  int          mac_left [4];
  bit          mac_paused [4];
  bit          check_stalled [4];
  int          check_hold [4];
  int          accepted [4];
  int          checked [4];
  int          passed [4];
  int          sent [4];

  function automatic int cells_of(input int length);
    return (length + 63) / 64;
  endfunction

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  // A frame takes its cells when its tag is requested, so a grant never waits.
  // Some chains hold more cells than their length needs and start at an offset,
  // as a reassembled datagram does. Both follow from the first cell, so the
  // random sequence of the cases is unchanged.
  function automatic int take_chain(input int length);
    int first;
    int count;
    first = first_free.pop_front();
    count = cells_of(length);
    if (length != 0 && first % 4 == 3 && !plain_chains)
      count += 1 + first % 3;
    cells_free -= count;
    chain_count[first] = count;
    return first;
  endfunction

  function automatic int offset_of(input int first);
    return first % 2 == 1 ? (first * 7) % 64 : 0;
  endfunction

  task automatic free_chain(input int first, input int count, input string who);
    if (chain_owner[first] == NOT_YET) begin
      fail($sformatf("%s frees chain %0d that nobody holds", who, first));
      return;
    end
    if (chain_count[first] != count)
      fail($sformatf("%s frees chain %0d with %0d cells, it has %0d", who, first, count, chain_count[first]));
    chain_owner[first] = NOT_YET;
    cells_free += chain_count[first];
    first_free.push_back(first);
  endtask

  task automatic resolve(input int frame, input string how);
    if (f_resolved[frame])
      fail($sformatf("frame %0d (queue %0d seq %0d) resolved twice, now by %s",
                     frame, f_queue[frame], f_seq[frame], how));
    f_resolved[frame] = 1'b1;
  endtask

  // place an order on a parser
  task automatic order_frame(input int parser, input int frame_class, input int index, input int length,
                             input int fate = FATE_RANDOM);
    order_t order;
    order.frame_class = frame_class;
    order.index       = index;
    order.length      = length;
    order.fate        = fate;
    orders[parser].push_back(order);
  endtask

  // session index that hashes to a queue under hash seed 0; index 0 is never valid
  function automatic int index_of(input int queue);
    return queue == 0 ? 16'h0101 : queue;
  endfunction

  // engine, evaluated on every rising edge with the values of the ending cycle
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (!core_reset) begin
      observe();
      drive();
      since_reset <= since_reset + 1;
    end else
      since_reset <= 0;
  end

  task automatic observe();
    int frame;
    int port_count;

    // nothing leaves and nothing is taken during the initialisation
    if (since_reset < INIT_CYCLES) begin
      if (descriptor_valid != '0 || epoch_write_valid || grant_valid != '0 || tag_request_ready != '0
          || end_ready != '0 || free_valid || windows_empty)
        fail($sformatf("output in cycle %0d of the initialisation", since_reset));
    end
    if (descriptor_valid != '0 && first_descriptor == NOT_YET)
      first_descriptor = since_reset;
    if (epoch_write_valid && first_epoch_write == NOT_YET)
      first_epoch_write = since_reset;
    if (map_write_valid && since_reset < INIT_CYCLES)
      init_map_writes++;

    // windows_empty: no entry outstanding, no request in the tagger, the last descriptor gone
    if (windows_empty) begin
      if (descriptor_valid != '0)
        fail("windows_empty together with a descriptor");
      if (tb_outstanding != 0)
        fail($sformatf("windows_empty with %0d entries outstanding", tb_outstanding));
      for (int p = 0; p < 4; p++)
        if (requesting[p])
          fail($sformatf("windows_empty while the tagger holds the request of parser %0d", p));
      if (window_owed != 0)
        fail($sformatf("windows_empty while %0d chains wait for the free list", window_owed));
      if (empty_rise_cycle == NOT_YET)
        empty_rise_cycle = cycle;
    end else
      empty_rise_cycle = NOT_YET;
    if (descriptor_valid != '0)
      last_descriptor_cycle = cycle;

    // counter events
    for (int p = 0; p < 4; p++) begin
      dut_refused += int'(refused_events[p]);
      dut_stale   += int'(stale_end_events[p]);
      dut_fence   += int'(fence_discard_events[p]);
      dut_fence_port[p] += int'(fence_discard_events[p]);
    end
    for (int e = 0; e < 8; e++)
      dut_events[e] += int'(window_events[e]);

    // epoch broadcasts come before descriptors of the same cycle
    if (epoch_write_valid) begin
      if (expected_epochs.size() == 0 || expected_epochs[0] != int'(epoch_queue))
        fail($sformatf("unexpected epoch write for queue %0d", epoch_queue));
      else begin
        void'(expected_epochs.pop_front());
        if (int'(epoch_value) != (tb_epoch[epoch_queue] + 1) % 16)
          fail($sformatf("epoch of queue %0d goes to %0d from %0d", epoch_queue, epoch_value, tb_epoch[epoch_queue]));
        tb_epoch[epoch_queue] = int'(epoch_value);
        tb_epoch_port[epoch_queue] = map_history[epoch_queue].pop_front();
      end
    end

    // an end report timed from a pick of its queue, and the collisions it aims at
    if (trigger_frame != NOT_YET && dut.windows.p4_valid && int'(dut.windows.p4_queue) == trigger_queue
        && cycle >= trigger_after) begin
      f_end_due[trigger_frame] = cycle + trigger_delay;
      trigger_frame = NOT_YET;
    end
    if (dut.windows.write_end && dut.windows.a_read && dut.windows.a_check_now
        && dut.windows.m3_address == dut.windows.read_address && int'(dut.windows.m3_address) == watch_address)
      second_look_hits++;
    if (dut.windows.write_end && dut.windows.end_run_valid && int'(dut.windows.m3_address) == watch_address
        && dut.windows.end_run_queue == dut.windows.m3_address[13:6])
      run_end_hits++;
    if (dut.windows.urgent_valid && (dut.windows.busy & dut.windows.urgent_onehot) != '0)
      staged_busy_hits++;

    watch_map_values();
    if (dut.windows.sequencer == 2'd0 && !dut.windows.map_take)
      sequencer_idle_at = cycle;
    watch_episodes();
    watch_trials();
    watch_unchanged();
    watch_model();
    if (dut.windows.park)
      park_events++;

    // releases, seen at the output stage of the scheduler
    if (dut.windows.out_valid && $test$plusargs("trace"))
      $display("%0d release q%0d s%0d kind %0d map port %0d epoch %0d fence %0d fport %0d target %0d sent %0d passed %0d", cycle,
        dut.windows.out_queue, dut.windows.out_seq, dut.windows.out_kind, dut.windows.out_map.port, dut.windows.out_map.epoch,
        dut.windows.out_map.fence_active, dut.windows.out_map.fence_port, dut.windows.out_map.target, sent_count[dut.windows.out_map.fence_port], passed_count[dut.windows.out_map.fence_port]);
    if (dut.windows.out_valid)
      check_release(int'(dut.windows.out_queue), int'(dut.windows.out_seq), int'(dut.windows.out_kind));

    // descriptors
    port_count = $countones(descriptor_valid);
    if (port_count > 1)
      fail("descriptor on more than one port");
    for (int w = 0; w < 4; w++)
      if (descriptor_valid[w]) begin
        if (!live_frame.exists(key(descriptor.queue, descriptor.seq))) begin
          fail($sformatf("descriptor for unknown queue %0d seq %0d", descriptor.queue, descriptor.seq));
          continue;
        end
        frame = live_frame[key(descriptor.queue, descriptor.seq)];
        tb_descriptors++;
        if (f_kind[frame] != KIND_READY || f_release_at[frame] != cycle - 1)
          fail($sformatf("descriptor for queue %0d seq %0d without a ready release", descriptor.queue, descriptor.seq));
        if (int'(descriptor.first_cell) != f_first[frame] || int'(descriptor.length) != f_length[frame]
            || int'(descriptor.start_offset) != f_offset[frame] || int'(descriptor.chain_cells) != f_cells[frame])
          fail($sformatf("descriptor for queue %0d seq %0d carries the wrong chain", descriptor.queue, descriptor.seq));
        if (descriptor.corrected != (f_verdict[frame] == 2))
          fail("corrected flag wrong");
        if (int'(descriptor.epoch) != tb_epoch[descriptor.queue] || w != tb_epoch_port[descriptor.queue])
          fail($sformatf("descriptor of queue %0d on port %0d epoch %0d, map says port %0d epoch %0d",
                         descriptor.queue, w, descriptor.epoch, tb_epoch_port[descriptor.queue], tb_epoch[descriptor.queue]));
        check_wait(frame, int'(cycle - f_grant[frame] + 1));
        port_queue[w].push_back(frame);
        port_epoch[w].push_back(int'(descriptor.epoch));
        accepted[w]++;
      end

    // ready releases without a descriptor are fence discards
    check_fence_discard();

    // window frees
    if (free_valid && free_ready) begin
      frame = chain_owner[free_request.first_cell];
      if (frame == NOT_YET)
        fail($sformatf("window frees chain %0d that nobody holds", free_request.first_cell));
      else begin
        if (!f_accepted[frame])
          fail($sformatf("window frees chain of queue %0d seq %0d it does not own", f_queue[frame], f_seq[frame]));
        if (f_kind[frame] == KIND_READY && !f_fenced[frame])
          fail($sformatf("window frees chain of released queue %0d seq %0d", f_queue[frame], f_seq[frame]));
        free_chain(int'(free_request.first_cell), int'(free_request.count), "window");
        window_owed--;
      end
      last_free_cycle = cycle;
    end

    // grants
    for (int p = 0; p < 4; p++)
      if (grant_valid[p]) begin
        if (!requesting[p] || tag_request_valid[p])
          fail($sformatf("grant to parser %0d without a taken request", p));
        requesting[p] = 1'b0;
        if (grant.refused) begin
          tb_refused++;
          cells_free += chain_count[pending_first[p]];
          first_free.push_back(pending_first[p]);
          chain_owner[pending_first[p]] = NOT_YET;
        end else
          new_frame(p);
      end

    // lookup requests
    if (lookup_valid && lookup_ready) begin
      if (!live_frame.exists(key(lookup_request.queue, lookup_request.seq)))
        fail("lookup request for an unknown entry");
      else begin
        frame = live_frame[key(lookup_request.queue, lookup_request.seq)];
        if (f_exception[frame] || int'(lookup_request.port) != f_parser[frame]
            || int'(lookup_request.index) != f_index[frame])
          fail("lookup request fields wrong");
        lookups.push_back(frame);
        if (!hold_marks && f_verdict[frame] != 0)
          f_verdict_due[frame] = cycle + $urandom_range(4, 60);
      end
    end

    // verdict taken in the ending cycle; one after the release is late
    if (verdict_valid) begin
      f_verdict_at[verdict_frame] = cycle;
      if (f_verdict[verdict_frame] == 3)
        tb_drop_verdicts++;
      if (f_release_at[verdict_frame] != NOT_YET)
        count_late(verdict_frame);
    end

    // end reports
    for (int p = 0; p < 4; p++) begin
      if (end_valid[p] && end_ready[p]) begin
        frame = end_presented[p];
        f_end_at[frame] = cycle;
        answer_wait[p].push_back(frame);
        end_presented[p] = NOT_YET;
      end
      if (end_answer_valid[p]) begin
        if (answer_wait[p].size() == 0)
          fail("end answer without an end report");
        else begin
          frame = answer_wait[p].pop_front();
          check_answer(frame, end_accepted);
        end
      end
    end

    // framers, epoch check when a frame starts
    for (int w = 0; w < 4; w++) begin
      if (port_queue[w].size() != 0 && !check_stalled[w] && port_queue[w][0] != check_hold[w] && chance(40)) begin
        frame = port_queue[w].pop_front();
        checked[w]++;
        if (port_epoch[w].pop_front() != tb_epoch[f_queue[frame]]) begin
          resolve(frame, "stale epoch");
          free_chain(f_first[frame], f_cells[frame], "framer");
        end else begin
          passed[w]++;
          mac_queue[w].push_back(frame);
        end
      end

      if (mac_queue[w].size() != 0 && !mac_paused[w]) begin
        if (mac_left[w] > 0)
          mac_left[w]--;
        else begin
          frame = mac_queue[w].pop_front();
          sent[w]++;
          if (sent_any[f_queue[frame]] && 16'(f_seq[frame] - last_sent[f_queue[frame]]) >= 16'h8000)
            fail($sformatf("queue %0d sent seq %0d after seq %0d", f_queue[frame], f_seq[frame], last_sent[f_queue[frame]]));
          sent_any[f_queue[frame]] = 1'b1;
          last_sent[f_queue[frame]] = f_seq[frame];
          resolve(frame, "sent");
          free_chain(f_first[frame], f_cells[frame], "framer");
          mac_left[w] = $urandom_range(2, 12);
        end
      end
    end
  endtask

  task automatic new_frame(input int parser);
    int frame;
    frame = frame_count++;
    f_parser[frame]     = parser;
    f_queue[frame]      = int'(grant.queue);
    f_seq[frame]        = int'(grant.seq);
    f_exception[frame]  = !(current[parser].frame_class inside {0, 1});
    f_index[frame]      = current[parser].index;
    f_first[frame]      = pending_first[parser];
    f_length[frame]     = current[parser].length;
    f_offset[frame]     = offset_of(pending_first[parser]);
    f_cells[frame]      = chain_count[pending_first[parser]];
    f_grant[frame]      = cycle;
    f_verdict_at[frame] = f_exception[frame] ? cycle - 10 : NOT_YET;
    f_end_at[frame]     = NOT_YET;
    f_release_at[frame] = NOT_YET;
    f_kind[frame]       = NOT_YET;
    f_accepted[frame]   = 1'b0;
    f_answered[frame]   = 1'b0;
    f_fenced[frame]     = 1'b0;
    f_resolved[frame]   = 1'b0;
    f_verdict_due[frame] = NOT_YET;
    f_end_due[frame]    = NOT_YET;
    chain_owner[pending_first[parser]] = frame;

    if (f_exception[frame])
      f_verdict[frame] = 1;
    else if (chance(lost_percent))
      f_verdict[frame] = 0;
    else if (chance(drop_percent))
      f_verdict[frame] = 3;
    else
      f_verdict[frame] = chance(5) ? 2 : 1;
    f_end_bad[frame] = chance(bad_percent);

    if (f_exception[frame] && int'(grant.queue) != int'(exception_queue))
      fail("exception frame outside the exception queue");
    if (!f_exception[frame] && grant.queue != queue_hash(16'(f_index[frame]), hash_seed))
      fail("session frame in the wrong queue");
    if (live_frame.exists(key(f_queue[frame], f_seq[frame])))
      fail($sformatf("queue %0d seq %0d granted twice", f_queue[frame], f_seq[frame]));
    live_frame[key(f_queue[frame], f_seq[frame])] = frame;
    tb_outstanding++;

    if (!hold_marks)
      f_end_due[frame] = cycle + (chance(late_end_percent) ? $urandom_range(1500, 3500) : $urandom_range(8, 120));
    if (current[parser].fate == FATE_LOST) begin
      f_verdict[frame] = 0;
      f_end_bad[frame] = 1'b0;
      f_end_due[frame] = draining ? cycle : NOT_YET;
    end else if (current[parser].fate == FATE_READY) begin
      f_verdict[frame] = 1;
      f_end_bad[frame] = 1'b0;
      f_end_due[frame] = cycle;
      f_verdict_due[frame] = cycle;
    end
    end_list[parser].push_back(frame);
    granted_frames.push_back(frame);
    queue_frames[f_queue[frame]].push_back(frame);
    trial_granted(frame);
  endtask

  // release order, kind and the collision rules
  task automatic check_release(input int queue, input int seq, input int kind);
    int  frame;
    bit  verdict_seen;
    bit  end_seen;
    bit  ready;
    bit  dropped;
    int  expected;
    if (!live_frame.exists(key(queue, seq))) begin
      fail($sformatf("release of unknown queue %0d seq %0d", queue, seq));
      return;
    end
    frame = live_frame[key(queue, seq)];
    episode_release_seen(frame);
    if (seq != expected_head[queue])
      fail($sformatf("queue %0d released seq %0d, expected %0d", queue, seq, expected_head[queue]));
    expected_head[queue] = (seq + 1) % 65536;
    if (f_release_at[frame] != NOT_YET)
      fail($sformatf("queue %0d seq %0d released twice", queue, seq));

    // a mark is seen by a release whose decision follows its write
    verdict_seen = f_verdict_at[frame] != NOT_YET && f_verdict_at[frame] + 7 <= cycle;
    end_seen     = f_end_at[frame] != NOT_YET && f_end_at[frame] + 6 <= cycle;
    ready   = verdict_seen && f_verdict[frame] inside {1, 2} && end_seen && !f_end_bad[frame];
    dropped = (verdict_seen && f_verdict[frame] == 3) || (end_seen && f_end_bad[frame]);
    expected = ready ? KIND_READY : dropped ? KIND_DROPPED : KIND_HOLE;
    if (kind != expected)
      fail($sformatf("queue %0d seq %0d released as kind %0d, expected %0d", queue, seq, kind, expected));
    if (kind == KIND_HOLE) begin
      if (int'(cycle - f_grant[frame]) < hole_age_min)
        hole_age_min = int'(cycle - f_grant[frame]);
      if (int'(cycle - f_grant[frame]) > hole_age_max)
        hole_age_max = int'(cycle - f_grant[frame]);
      if (cycle - f_grant[frame] < longint'(16 * clamped_timeout()))
        fail($sformatf("queue %0d seq %0d hole released after %0d cycles", queue, seq, cycle - f_grant[frame]));
    end
    // the wait of a dropped frame ends at this stage, that of a ready frame
    // with its descriptor in the next cycle, which is checked there
    if (kind != KIND_READY)
      check_wait(frame, int'(cycle - f_grant[frame] + 1));

    f_release_at[frame] = cycle;
    f_kind[frame] = kind;
    tb_released[kind]++;
    if (queue_frames[queue].size() != 0 && queue_frames[queue][0] == frame)
      void'(queue_frames[queue].pop_front());

    // a hole of a burst queue wakes the queue again through the end report of its next frame
    if (rewake && in_burst[queue] && kind == KIND_HOLE && queue_frames[queue].size() != 0
        && f_end_due[queue_frames[queue][0]] == NOT_YET)
      f_end_due[queue_frames[queue][0]] = cycle + 1;
    if (kind == KIND_READY) begin
      ready_release_frame.push_back(frame);
      ready_release_cycle.push_back(cycle);
    end else begin
      resolve(frame, "dropped release");
      if (f_accepted[frame])
        owe_chain(frame);
    end
    if (f_verdict_at[frame] != NOT_YET && !verdict_seen && !f_exception[frame])
      count_late(frame);
    tb_outstanding--;
  endtask

  // a late verdict is counted as late whatever its drop bit, and never as a drop
  task automatic count_late(input int frame);
    tb_late++;
    if (f_verdict[frame] == 3)
      tb_late_drops++;
  endtask

  // a ready release is a descriptor in the next cycle or a fence discard
  task automatic check_fence_discard();
    int frame;
    while (ready_release_cycle.size() != 0 && ready_release_cycle[0] < cycle) begin
      frame = ready_release_frame.pop_front();
      void'(ready_release_cycle.pop_front());
      if (!port_has_tail(frame)) begin
        check_wait(frame, int'(f_release_at[frame] - f_grant[frame] + 1));
        f_fenced[frame] = 1'b1;
        tb_fence_discards++;
        resolve(frame, "fence discard");
        owe_chain(frame);
      end
    end
  endtask

  // the window passes a chain of cells to the free list; a chain of no cells
  // is freed at once
  task automatic owe_chain(input int frame);
    if (f_cells[frame] == 0)
      free_chain(f_first[frame], 0, "window");
    else
      window_owed++;
  endtask

  function automatic bit port_has_tail(input int frame);
    for (int w = 0; w < 4; w++)
      if (port_queue[w].size() != 0 && port_queue[w][port_queue[w].size() - 1] == frame)
        return 1'b1;
    return 1'b0;
  endfunction

  // Wait bound of the specification for the conditions of a frame: the clamped
  // timeout, the urgent runs of other queues B and their further expired
  // entries K counted for the urgent episode of its queue, and the map writes
  // of its own queue after the push and of other queues after its expiry.
  function automatic int wait_bound(input int timeout, input int runs, input int entries,
                                    input int own_writes, input int other_writes);
    return 16 * (timeout + 1) + BOUND_STEPS + (BOUND_RUN_THIRDS * runs + 2) / 3 + BOUND_ENTRY * entries
         + BOUND_OWN_WRITE * own_writes + BOUND_OTHER_WRITE * other_writes;
  endfunction

  function automatic int applications_of(input int queue, input longint from, input longint last);
    int count;
    count = 0;
    foreach (apply_cycles[queue][i])
      if (apply_cycles[queue][i] >= from && apply_cycles[queue][i] <= last)
        count++;
    return count;
  endfunction

  // A lowered HOLE_TIMEOUT expires at once every hole older than the new
  // value, so a frame is held to the largest timeout in force during its wait,
  // and map writes are counted from its earliest expiry under the smallest.
  longint timeout_changed [$];
  int     timeout_value [$];

  always @(posedge core_clk)
    if (timeout_value.size() == 0 || timeout_value[$] != clamped_timeout()) begin
      timeout_changed.push_back(cycle);
      timeout_value.push_back(clamped_timeout());
    end

  function automatic int timeout_during(input longint from, input bit largest);
    int result;
    result = clamped_timeout();
    for (int i = timeout_value.size() - 1; i >= 0; i--) begin
      if (largest ? timeout_value[i] > result : timeout_value[i] < result)
        result = timeout_value[i];
      if (timeout_changed[i] <= from)
        break;
    end
    return result;
  endfunction

  task automatic check_wait(input int frame, input int waited);
    int     queue;
    int     runs;
    int     entries;
    int     own;
    int     other;
    int     bound;
    int     longest;
    int     shortest;
    longint reserved;
    longint released;
    queue    = f_queue[frame];
    reserved = f_grant[frame] - 1;
    released = reserved + waited - 1;
    runs     = 0;
    entries  = 0;
    own      = 0;

    // the episode of its queue applies to the head and to every frame that its run can release
    if (episode_push[queue] != NOT_YET && episode_push[queue] <= released
        && (episode_open[queue] || reserved <= episode_release[queue])) begin
      runs    = episode_runs[queue];
      entries = episode_entries[queue];
      own     = applications_of(queue, episode_push[queue] - WRITE_LEAD, released);
    end
    longest  = timeout_during(reserved, 1'b1);
    shortest = timeout_during(reserved, 1'b0);
    other = 0;
    for (int i = all_apply_cycles.size() - 1; i >= 0; i--) begin
      if (all_apply_cycles[i] < reserved + 16 * (shortest + 1) - 15 - WRITE_LEAD)
        break;
      if (all_apply_cycles[i] <= released && all_apply_queues[i] != queue)
        other++;
    end
    bound = wait_bound(longest, runs, entries, own, other);

    if (waited > max_wait)
      max_wait = waited;
    if (waited > case_longest) begin
      case_longest        = waited;
      case_longest_bound  = bound;
      case_longest_detail = $sformatf("B %0d, K %0d, %0d own and %0d other applications", runs, entries, own, other);
    end
    if (bound - waited < case_margin)
      case_margin = bound - waited;
    if (runs > case_runs)
      case_runs = runs;
    if (waited > bound) begin
      fail($sformatf("queue %0d seq %0d waited %0d cycles, bound %0d (timeout %0d, B %0d, K %0d, %0d own and %0d other applications)",
                     queue, f_seq[frame], waited, bound, longest, runs, entries, own, other));
    end
  endtask

  // Urgent episodes: a queue is pushed when its URGENT bit rises with no
  // episode open, and the episode closes with the release of the head it was
  // pushed with. Every urgent pick of a queue pushed no later counts as a run
  // ahead of each open episode, and every expired entry that such runs release
  // beyond their heads counts as a further entry.
  int          episode_open_list [$];
  bit          episode_open [256];
  longint      episode_push [256];
  longint      episode_release [256];
  int          episode_head [256];
  int          episode_runs [256];
  int          episode_entries [256];
  logic [255:0] urgent_seen;
  int          served_pushes;

  // An urgent run that a map write of its queue ends sets URGENT again, and
  // its retry resumes at the head the run had reached, which need not have
  // expired. The write charge covers that run, so only URGENT bits that the
  // sweeper sets are held to the push check.
  int retry_age [256];

  task automatic watch_episodes();
    logic [255:0] rising;
    rising = dut.windows.urgent & ~urgent_seen;
    urgent_seen = dut.windows.urgent;
    for (int q = 0; q < 256; q++)
      if (retry_age[q] > 0)
        retry_age[q]--;
    if (dut.windows.end_run_valid && dut.windows.end_run_urgent)
      retry_age[int'(dut.windows.end_run_queue)] = 3;
    // a push finds the head of its queue reserved and expired, so no served entry is reported
    if (rising != '0)
      for (int q = 0; q < 256; q++)
        if (rising[q] && !episode_open[q] && retry_age[q] == 0
            && !(live_frame.exists(key(q, expected_head[q])) && f_release_at[live_frame[key(q, expected_head[q])]] == NOT_YET
                 && cycle - f_grant[live_frame[key(q, expected_head[q])]] + 1 >= 16 * (clamped_timeout() + 1) - 15)) begin
          served_pushes++;
          fail($sformatf("queue %0d pushed as urgent with head %0d %0s", q, expected_head[q],
                         !live_frame.exists(key(q, expected_head[q])) ? "not reserved"
                         : $sformatf("reserved %0d cycles before", cycle - f_grant[live_frame[key(q, expected_head[q])]] + 1)));
          if (live_frame.exists(key(q, (expected_head[q] + 65535) % 65536)))
            $display("  the entry before it was released %0d cycles before the push as kind %0d, %0d cycles after its reservation",
                     cycle - f_release_at[live_frame[key(q, (expected_head[q] + 65535) % 65536)]],
                     f_kind[live_frame[key(q, (expected_head[q] + 65535) % 65536)]],
                     f_release_at[live_frame[key(q, (expected_head[q] + 65535) % 65536)]]
                     - f_grant[live_frame[key(q, (expected_head[q] + 65535) % 65536)]] + 1);
        end
    if (rising != '0)
      for (int q = 0; q < 256; q++)
        if (rising[q] && !episode_open[q] && live_frame.exists(key(q, expected_head[q]))) begin
          episode_open[q]    = 1'b1;
          episode_push[q]    = cycle;
          episode_release[q] = NOT_YET;
          episode_head[q]    = live_frame[key(q, expected_head[q])];
          episode_runs[q]    = 0;
          episode_entries[q] = 0;
          episode_open_list.push_back(q);
        end
    if (dut.windows.p4_valid && dut.windows.p4_urgent)
      foreach (episode_open_list[i])
        if (episode_open_list[i] != int'(dut.windows.p4_queue)
            && episode_push[dut.windows.p4_queue] <= episode_push[episode_open_list[i]])
          episode_runs[episode_open_list[i]]++;
  endtask

  // called at every release, before the frame's own wait is checked
  task automatic episode_release_seen(input int frame);
    int queue;
    queue = f_queue[frame];
    if (episode_open[queue] && episode_head[queue] == frame) begin
      episode_open[queue]    = 1'b0;
      episode_release[queue] = cycle;
      foreach (episode_open_list[i])
        if (episode_open_list[i] == queue) begin
          episode_open_list.delete(i);
          break;
        end
    end else if (cycle - f_grant[frame] + 1 >= 16 * (clamped_timeout() + 1) - 15)
      foreach (episode_open_list[i])
        if (episode_open_list[i] != queue)
          episode_entries[episode_open_list[i]]++;
  endtask

  function automatic int clamped_timeout();
    return hole_timeout < TIMEOUT_MIN ? TIMEOUT_MIN : hole_timeout > TIMEOUT_MAX ? TIMEOUT_MAX : int'(hole_timeout);
  endfunction

  task automatic check_answer(input int frame, input bit accepted);
    bit expected;
    // stale when the release decision came no later than the write of the report
    expected = !(f_release_at[frame] != NOT_YET && f_release_at[frame] <= f_end_at[frame] + 5);
    if (accepted != expected)
      fail($sformatf("end report of queue %0d seq %0d answered %0s", f_queue[frame], f_seq[frame],
                     accepted ? "accepted" : "stale"));
    f_answered[frame] = 1'b1;
    f_accepted[frame] = accepted;
    if (!accepted) begin
      tb_stale++;
      free_chain(f_first[frame], f_cells[frame], "parser");
    end
  endtask

  // drive the inputs for the next cycle
  task automatic drive();
    int pick;
    int frame;
    longint best;

    drive_trials();

    // parser requests
    for (int p = 0; p < 4; p++) begin
      if (tag_request_valid[p] && tag_request_ready[p]) begin
        tag_request_valid[p] <= 1'b0;
        requesting[p] = 1'b1;
      end else if (!tag_request_valid[p] && !requesting[p]) begin
        if (orders[p].size() == 0 && traffic && chance(request_percent))
          order_frame(p, chance(exception_percent) ? $urandom_range(2, 6) : $urandom_range(0, 1),
                      index_base + $urandom_range(0, index_span - 1),
                      chance(10) ? $urandom_range(200, 1600) : $urandom_range(46, 200));
        if (p < 3 && orders[p].size() == 0 && !stream_paused && stream.size() != 0) begin
          pick = stream.pop_front();
          order_frame(p, 0, index_of(pick / 4), 64, pick % 4);
        end
        present_order(p);
      end
    end

    // end reports, the earliest due first
    for (int p = 0; p < 4; p++) begin
      if (end_valid[p] && end_ready[p])
        end_valid[p] <= 1'b0;
      if (end_presented[p] == NOT_YET && !marks_paused) begin
        pick = -1;
        best = 64'h7FFF_FFFF_FFFF_FFFF;
        foreach (end_list[p][i]) begin
          frame = end_list[p][i];
          if (f_end_due[frame] != NOT_YET && f_end_due[frame] <= cycle && f_end_due[frame] < best) begin
            best = f_end_due[frame];
            pick = i;
          end
        end
        if (pick >= 0) begin
          frame = end_list[p][pick];
          end_list[p].delete(pick);
          end_presented[p] = frame;
          end_report[p].bad        <= f_end_bad[frame];
          end_report[p].length     <= 11'(f_length[frame]);
          end_report[p].start_offset <= 6'(f_offset[frame]);
          end_report[p].chain_cells  <= 6'(f_cells[frame]);
          end_report[p].first_cell <= 11'(f_first[frame]);
          end_report[p].queue      <= 8'(f_queue[frame]);
          end_report[p].seq        <= 16'(f_seq[frame]);
          end_valid[p]             <= 1'b1;
        end
      end
    end

    // verdicts, one per cycle
    verdict_valid <= 1'b0;
    pick = -1;
    best = 64'h7FFF_FFFF_FFFF_FFFF;
    foreach (lookups[i]) begin
      frame = lookups[i];
      if (f_verdict_due[frame] != NOT_YET && f_verdict_due[frame] <= cycle && f_verdict_due[frame] < best) begin
        best = f_verdict_due[frame];
        pick = i;
      end
    end
    if (pick >= 0) begin
      frame = lookups[pick];
      lookups.delete(pick);
      verdict_frame = frame;
      verdict.drop      <= f_verdict[frame] == 3;
      verdict.corrected <= f_verdict[frame] == 2;
      verdict.queue     <= 8'(f_queue[frame]);
      verdict.seq       <= 16'(f_seq[frame]);
      verdict_valid     <= 1'b1;
    end

    lookup_ready <= chance(lookup_ready_percent);
    free_ready   <= chance(free_ready_percent);

    // remaps, directed ones every map_spacing cycles, random ones at most one every 16
    map_write_valid <= 1'b0;
    if (aim_staged) begin
      if (cycle + 1 - last_write_any >= MAP_SPACING)
        aim_write();
    end else if (unchanged_queue.size() != 0)
      drive_unchanged();
    else if (model_queue != NOT_YET)
      drive_model();
    else if (scheduled_at.size() != 0)
      drive_scheduled();
    else if (pending_remaps.size() != 0) begin
      if (cycle >= next_map_cycle && cycle + 1 - last_write_any >= MAP_SPACING) begin
        pick = pending_remaps.pop_front();
        remap(pick / 4, pick % 4);
        next_map_cycle = cycle + map_spacing;
      end
    end else if (cycle % 16 == 0 && traffic && chance(remap_percent) && cycle + 1 - last_write_any >= MAP_SPACING) begin
      pick = int'(queue_hash(16'($urandom_range(index_base, index_base + index_span - 1)), hash_seed));
      if (write_cycles[pick].size() == 0 || cycle + 1 - write_cycles[pick][$] >= HOST_QUEUE_SPACING)
        remap(pick, $urandom_range(0, 3));
    end
    if (bound_writes && last_write_any != cycle + 1 && cycle + 1 - last_write_any >= MAP_SPACING)
      studied_write();

    for (int w = 0; w < 4; w++)
      if (traffic && chance(pause_percent))
        mac_paused[w] = !mac_paused[w];

    for (int w = 0; w < 4; w++) begin
      accepted_count[w] <= 16'(accepted[w]);
      checked_count[w]  <= 16'(checked[w]);
      passed_count[w] <= 16'(passed[w]);
      sent_count[w]   <= 16'(sent[w]);
    end
  endtask

  // the next order of a parser becomes its tag request
  task automatic present_order(input int p);
    if (orders[p].size() == 0)
      return;
    if (cells_free < cells_of(orders[p][0].length) + 64 || first_free.size() <= 64)
      cell_waits++;
    else begin
      current[p] = orders[p].pop_front();
      pending_first[p] = take_chain(current[p].length);
      chain_owner[pending_first[p]] = MAX_FRAMES;
      tag_request[p].frame_class <= frame_class_t'(current[p].frame_class);
      tag_request[p].index       <= 16'(current[p].index);
      tag_request[p].encap       <= current[p].frame_class inside {0, 1} ? ENCAP_PPPOE : ENCAP_NONE;
      tag_request[p].protocol    <= PROTO_IPV4;
      tag_request[p].key         <= {$urandom, $urandom, $urandom};
      tag_request_valid[p]       <= 1'b1;
    end
  endtask

  // the write is presented in the next cycle
  task automatic remap(input int queue, input int port);
    if (last_write_any != NOT_YET && cycle + 1 - last_write_any < MAP_SPACING)
      fail($sformatf("map writes %0d cycles apart, faster than the register bus", cycle + 1 - last_write_any));
    if (!host_rule_waived && !bound_writes) begin
      if (last_write_any != NOT_YET && cycle + 1 - last_write_any < MAP_SPACING)
        fail($sformatf("host rule: map writes %0d cycles apart", cycle + 1 - last_write_any));
      if (write_cycles[queue].size() != 0 && cycle + 1 - write_cycles[queue][$] < HOST_QUEUE_SPACING)
        fail($sformatf("host rule: writes of the map entry of queue %0d %0d cycles apart", queue,
                       cycle + 1 - write_cycles[queue][$]));
    end
    write_cycles[queue].push_back(cycle + 1);
    all_write_cycles.push_back(cycle + 1);
    all_write_queues.push_back(queue);
    last_write_any = cycle + 1;
    map_write_valid <= 1'b1;
    map_queue       <= 8'(queue);
    map_port        <= 2'(port);
    tb_map[queue] = port;
  endtask


  // +bound_writes: every write slot at the fastest host rate that the case
  // leaves free writes a studied queue, the staged urgent queue first, then a
  // queue whose expired head waits, then one with reserved entries. Half of
  // the writes change the port. The card holds each value for the 900 cycles
  // after its queue's last application, so no host rule limits them.
  bit bound_writes;
  bit studied_unchanged;
  int studied_writes;

  task automatic studied_write();
    int target;
    int pick;
    int candidates [$];
    target = NOT_YET;
    if (dut.windows.urgent_valid)
      target = int'(dut.windows.urgent_queue);
    else if (episode_open_list.size() != 0)
      target = episode_open_list[$urandom_range(episode_open_list.size() - 1)];
    else begin
      for (int q = 0; q < 256; q++)
        if (queue_frames[q].size() != 0)
          candidates.push_back(q);
      if (candidates.size() != 0)
        target = candidates[$urandom_range(candidates.size() - 1)];
    end
    if (target == NOT_YET)
      return;
    pick = studied_unchanged || chance(50) ? tb_map[target] : (tb_map[target] + $urandom_range(1, 3)) % 4;
    remap(target, pick);
    studied_writes++;
  endtask

  // test sequencing
  int passed_tests;
  int failed_tests;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic quiet();
    traffic = 1'b0;
    hold_marks = 1'b0;
    for (int w = 0; w < 4; w++) begin
      mac_paused[w]    = 1'b0;
      check_stalled[w] = 1'b0;
      check_hold[w]    = NOT_YET;
    end
  endtask

  // let everything finish: marks held back are released, and holes expire
  task automatic drain(input string name);
    int  guard;
    quiet();
    foreach (granted_frames[i]) begin
      if (f_end_due[granted_frames[i]] == NOT_YET)
        f_end_due[granted_frames[i]] = cycle;
    end
    foreach (lookups[i])
      if (f_verdict_due[lookups[i]] == NOT_YET && f_verdict[lookups[i]] != 0)
        f_verdict_due[lookups[i]] = cycle;
    guard = 0;
    draining = 1'b1;
    while (guard < 20000 && !(windows_empty && idle_models() && map_settled())) begin
      @(posedge core_clk);
      guard++;
    end
    wait_cycles(40);
    draining = 1'b0;
    if (!(windows_empty && idle_models() && map_settled())) begin
      fail($sformatf("%s does not drain, %0d map values pending", name, mv_count));
      for (int p = 0; p < 4; p++) begin
        $display("%s: parser %0d holds %0d orders, requesting %0d, %0d end reports, presented %0d, %0d answers owed",
                 name, p, orders[p].size(), requesting[p], end_list[p].size(), end_presented[p], answer_wait[p].size());
        foreach (end_list[p][i])
          $display("  frame %0d due %0d at cycle %0d", end_list[p][i], f_end_due[end_list[p][i]], cycle);
      end
    end

    // lost verdicts of released entries never come, so they leave the lookup model
    for (int i = lookups.size() - 1; i >= 0; i--)
      if (f_verdict[lookups[i]] == 0 && f_release_at[lookups[i]] != NOT_YET)
        lookups.delete(i);
  endtask

  function automatic bit idle_models();
    for (int p = 0; p < 4; p++)
      if (orders[p].size() != 0 || requesting[p] || tag_request_valid[p] || end_list[p].size() != 0
          || end_presented[p] != NOT_YET || answer_wait[p].size() != 0)
        return 1'b0;
    for (int w = 0; w < 4; w++)
      if (port_queue[w].size() != 0 || mac_queue[w].size() != 0)
        return 1'b0;
    return !free_valid;
  endfunction

  // every frame resolved once, every chain home, counters agree
  task automatic audit(input string name);
    int unresolved;
    unresolved = 0;
    foreach (granted_frames[i])
      if (!f_resolved[granted_frames[i]] || !f_answered[granted_frames[i]]) begin
        if (unresolved < 4)
          $display("%s: queue %0d seq %0d unresolved, released %0d as kind %0d, end report answered %0d",
                   name, f_queue[granted_frames[i]], f_seq[granted_frames[i]], f_release_at[granted_frames[i]],
                   f_kind[granted_frames[i]], f_answered[granted_frames[i]]);
        unresolved++;
      end
    if (unresolved != 0)
      fail($sformatf("%s leaves %0d frames unresolved", name, unresolved));
    granted_frames.delete();
    if (cells_free != CELLS || first_free.size() != CELLS)
      fail($sformatf("%s leaves %0d cells in use", name, CELLS - cells_free));
    if (dut_refused != tb_refused)
      fail($sformatf("refused events %0d, refusals %0d", dut_refused, tb_refused));
    if (dut_stale != tb_stale)
      fail($sformatf("stale end events %0d, stale answers %0d", dut_stale, tb_stale));
    if (dut_fence != tb_fence_discards)
      fail($sformatf("fence discard events %0d, discards %0d", dut_fence, tb_fence_discards));
    if (dut_events[CNT_RELEASED] != tb_descriptors)
      fail($sformatf("released events %0d, descriptors %0d", dut_events[CNT_RELEASED], tb_descriptors));
    if (dut_events[CNT_DROPPED_RELEASES] != tb_released[KIND_DROPPED])
      fail("dropped release events disagree");
    if (dut_events[CNT_HOLE_TIMEOUTS] != tb_released[KIND_HOLE])
      fail("hole timeout events disagree");
    if (dut_events[CNT_LATE_VERDICTS] != tb_late)
      fail($sformatf("late verdict events %0d, late verdicts %0d", dut_events[CNT_LATE_VERDICTS], tb_late));
    if (dut_events[CNT_VERDICT_DROPS] != tb_drop_verdicts - tb_late_drops)
      fail($sformatf("verdict drop events %0d, drop verdicts %0d of which %0d late",
                     dut_events[CNT_VERDICT_DROPS], tb_drop_verdicts, tb_late_drops));
    if (expected_epochs.size() != 0)
      fail($sformatf("%s leaves %0d epoch broadcasts missing", name, expected_epochs.size()));
  endtask

  task automatic finish_test(input string name, input int errors_before);
    audit(name);
    if (case_longest > 0)
      $display("%s: longest wait %0d cycles against a bound of %0d (%s), least margin %0d cycles, at most %0d runs ahead",
               name, case_longest, case_longest_bound, case_longest_detail, case_margin, case_runs);
    if (studied_writes > 0)
      $display("%s: %0d writes of studied queues", name, studied_writes);
    studied_writes = 0;
    if (case_apply_count > 0)
      $display("%s: %0d map values applied, longest from write to application %0d cycles, at most %0d pending",
               name, case_apply_count, case_apply_wait, case_apply_backlog);
    case_longest = 0;
    case_margin  = 1 << 30;
    case_runs    = 0;
    case_apply_count   = 0;
    case_apply_wait    = 0;
    case_apply_backlog = 0;
    if (errors == errors_before) begin
      passed_tests++;
      $display("pass %s", name);
    end else begin
      failed_tests++;
      $display("FAIL %s", name);
    end
  endtask

  // Pending map values, from the writes on map_write_valid and the rule of
  // the interface alone. A write presented in cycle w is registered in w + 2
  // and applied at the earliest in w + 3. It falls due at its registration or
  // 900 cycles after the last application of its queue, whichever is later,
  // and values are applied in due order, a value due through its write ahead
  // of one due through the spacing in the same cycle, 25 cycles apart.
  localparam int  APPLY_SPACING     = 25;
  localparam int  APPLY_QUEUE       = 900;
  localparam int  APPLY_WAIT_BUS    = 1829;  // write to application with writes 25 cycles apart
  localparam int  APPLY_WAIT_ANY    = 7303;  // with all 256 queues pending
  localparam int  WRITE_TO_TAKE     = 3;     // write presented to its earliest application
  localparam longint NEVER          = -(64'sd1 << 40);

  bit          mv_pending [256];
  int          mv_port [256];
  longint      mv_due [256];
  bit          mv_by_spacing [256];
  longint      mv_first [256];
  longint      mv_last_apply [256];
  longint      mv_last_apply_any;
  longint      mv_last_write;
  bit          mv_bus_rate;
  int          mv_count;
  int          mv_applied_port [256];
  bit          mv_arrival;
  int          mv_arrival_queue;
  int          mv_arrival_port;
  bit          mv_stage;
  int          mv_stage_queue;
  int          mv_stage_port;
  bit          mv_taken_before;
  longint      apply_cycles [256][$];
  longint      all_apply_cycles [$];
  int          all_apply_queues [$];
  int          case_apply_wait;
  int          case_apply_count;
  int          case_apply_backlog;
  int          case_arrival_at_take;

  task automatic map_values_reset();
    for (int q = 0; q < 256; q++) begin
      mv_pending[q]      = 1'b0;
      mv_last_apply[q]   = NEVER;
      mv_applied_port[q] = q % 4;
      apply_cycles[q].delete();
    end
    mv_last_apply_any = NEVER;
    mv_last_write     = NEVER;
    mv_bus_rate       = 1'b1;
    mv_count          = 0;
    mv_arrival        = 1'b0;
    mv_stage          = 1'b0;
    mv_taken_before   = 1'b0;
    all_apply_cycles.delete();
    all_apply_queues.delete();
  endtask

  function automatic bit map_settled();
    return mv_count == 0 && !mv_arrival && !mv_stage && !map_write_valid && pending_remaps.size() == 0;
  endfunction

  // in observe, with the values of the ending cycle: the take first, then the
  // write registered in this cycle, which a take of its queue does not apply
  task automatic watch_map_values();
    int     queue;
    int     port;
    bit     added;
    bit     taken;
    int     taken_queue;
    longint waited;
    added = 1'b0;
    taken = 1'b0;

    if (dut.windows.map_take) begin
      queue = int'(dut.windows.map_pending_queue);
      port  = int'(dut.windows.map_pending_port);
      taken_queue = queue;
      if (!mv_pending[queue])
        fail($sformatf("map value of queue %0d applied with none pending", queue));
      else begin
        if (port != mv_port[queue])
          fail($sformatf("map value of queue %0d applied as port %0d, last written %0d", queue, port, mv_port[queue]));
        if (cycle - mv_last_apply_any < APPLY_SPACING)
          fail($sformatf("map values applied %0d cycles apart", cycle - mv_last_apply_any));
        if (cycle - mv_last_apply[queue] < APPLY_QUEUE)
          fail($sformatf("map values of queue %0d applied %0d cycles apart", queue, cycle - mv_last_apply[queue]));
        if (cycle < mv_due[queue])
          fail($sformatf("map value of queue %0d applied in cycle %0d, due in %0d", queue, cycle, mv_due[queue]));
        for (int q = 0; q < 256; q++)
          if (q != queue && mv_pending[q] && (mv_due[q] < mv_due[queue]
              || mv_due[q] == mv_due[queue] && !mv_by_spacing[q] && mv_by_spacing[queue])) begin
            fail($sformatf("map value of queue %0d due in cycle %0d applied ahead of queue %0d due in %0d",
                           queue, mv_due[queue], q, mv_due[q]));
            break;
          end
        waited = cycle - mv_first[queue];
        if ($test$plusargs("map_trace"))
          $display("%0d take q%0d written %0d, idle rhythm at %0d", cycle, queue, mv_first[queue], sequencer_idle_at);
        if (waited > (mv_bus_rate ? APPLY_WAIT_BUS : APPLY_WAIT_ANY))
          fail($sformatf("map value of queue %0d applied %0d cycles after its write, bound %0d", queue, waited,
                         mv_bus_rate ? APPLY_WAIT_BUS : APPLY_WAIT_ANY));
        if (int'(waited) > case_apply_wait)
          case_apply_wait = int'(waited);
        if (mv_count > case_apply_backlog)
          case_apply_backlog = mv_count;
        case_apply_count++;
        mv_pending[queue] = 1'b0;
        mv_count--;
        taken = 1'b1;
      end
      mv_last_apply[queue] = cycle;
      mv_last_apply_any    = cycle;
      apply_cycles[queue].push_back(cycle);
      all_apply_cycles.push_back(cycle);
      all_apply_queues.push_back(queue);
      if (port != mv_applied_port[queue]) begin
        expected_epochs.push_back(queue);
        map_history[queue].push_back(port);
      end
      mv_applied_port[queue] = port;
    end

    if (mv_arrival) begin
      queue = mv_arrival_queue;
      if (dut.windows.map_take && int'(dut.windows.map_pending_queue) == queue)
        case_arrival_at_take++;
      if (!mv_pending[queue]) begin
        mv_pending[queue]    = 1'b1;
        mv_count++;
        mv_first[queue]      = cycle - 2;
        mv_by_spacing[queue] = cycle <= mv_last_apply[queue] + APPLY_QUEUE;
        mv_due[queue]        = mv_by_spacing[queue] ? mv_last_apply[queue] + APPLY_QUEUE : cycle;
        added = 1'b1;
      end
      mv_port[queue] = mv_arrival_port;
    end
    // The count shows a new value from the cycle after its registration and a
    // take from the second cycle after it. A take and a new value of the same
    // queue in one cycle leave it alone.
    if (added && taken && queue == taken_queue) begin
      added = 1'b0;
      taken = 1'b0;
    end
    if (int'(map_pending_count) != mv_count - int'(added) + int'(taken) + int'(mv_taken_before))
      fail($sformatf("map_pending_count %0d, expected %0d", map_pending_count,
                     mv_count - int'(added) + int'(taken) + int'(mv_taken_before)));
    mv_taken_before = taken;

    mv_arrival       = mv_stage;
    mv_arrival_queue = mv_stage_queue;
    mv_arrival_port  = mv_stage_port;
    mv_stage = map_write_valid;
    if (map_write_valid) begin
      if (cycle - mv_last_write < APPLY_SPACING)
        mv_bus_rate = 1'b0;
      mv_last_write  = cycle;
      mv_stage_queue = int'(map_queue);
      mv_stage_port  = int'(map_port);
    end
  endtask

  // directed case tasks
  int directed_frames [$];
  int     trigger_queue;
  int     trigger_frame = NOT_YET;
  int     trigger_delay;
  longint trigger_after;
  int     watch_address = NOT_YET;
  int     second_look_hits;
  int     run_end_hits;
  int     staged_busy_hits;

  task automatic clean_fates(input bit clean);
    drop_percent     = clean ? 0 : 8;
    lost_percent     = clean ? 0 : 2;
    bad_percent      = clean ? 0 : 4;
    late_end_percent = clean ? 0 : 2;
  endtask

  // order frames of one queue and wait until all are granted, marks held
  task automatic fill_queue(input int queue, input int count, input int length = 64, input int frame_class = 0);
    int start;
    start = frame_count;
    hold_marks = 1'b1;
    for (int i = 0; i < count; i++)
      order_frame(i % 4, frame_class, queue, length);
    while (frame_count < start + count)
      @(posedge core_clk);
    directed_frames.delete();
    for (int i = start; i < start + count; i++)
      directed_frames.push_back(i);
    wait_cycles(10);
  endtask

  task automatic deliver_verdict(input int frame);
    f_verdict_due[frame] = cycle;
  endtask

  task automatic deliver_end(input int frame);
    f_end_due[frame] = cycle;
  endtask

  function automatic int frame_of_seq(input int position);
    foreach (directed_frames[i])
      if (f_seq[directed_frames[i]] == f_seq[directed_frames[0]] + position)
        return directed_frames[i];
    return directed_frames[0];
  endfunction

  // R6: the next entry completes in every cycle around the read-back
  task automatic test_readback();
    int errors_before;
    int first;
    int second;
    int latency;
    int worst;
    errors_before = errors;
    worst = 0;
    for (int variant = 0; variant < 2; variant++)
      for (int offset = 0; offset < 24; offset++) begin
        fill_queue(16 + variant * 32 + offset, 2);
        first  = frame_of_seq(0);
        second = frame_of_seq(1);
        f_verdict[first]  = 1;
        f_verdict[second] = 1;
        f_end_bad[first]  = 1'b0;
        f_end_bad[second] = 1'b0;
        // everything but the completing mark of each entry arrives early
        deliver_end(first);
        if (variant == 0) deliver_end(second); else deliver_verdict(second);
        wait_cycles(30);
        deliver_verdict(first);
        wait_cycles(offset);
        if (variant == 0) deliver_verdict(second); else deliver_end(second);
        wait_cycles(60);
        if (f_kind[second] != KIND_READY)
          fail($sformatf("read-back case %0d/%0d: second entry not released ready", variant, offset));
        else begin
          latency = int'(f_release_at[second] - (variant == 0 ? f_verdict_at[second] : f_end_at[second]));
          if (latency > worst)
            worst = latency;
          if (latency > 40)
            fail($sformatf("read-back case %0d/%0d: second entry released %0d cycles after completing",
                           variant, offset, latency));
        end
      end
    drain("read-back");
    $display("read-back: completing mark to release at most %0d cycles", worst);
    finish_test("readback_r6", errors_before);
  endtask

  // a full window drains within 2 us once its head completes
  task automatic test_drain();
    int     errors_before;
    int     head;
    longint start;
    longint last;
    errors_before = errors;
    fill_queue(200, 64);
    // a 65th frame is refused
    order_frame(0, 0, 200, 64);
    wait_cycles(20);
    if (tb_refused == 0)
      fail("65th frame of a window not refused");
    foreach (directed_frames[i]) begin
      f_verdict[directed_frames[i]] = 1;
      f_end_bad[directed_frames[i]] = 1'b0;
      deliver_end(directed_frames[i]);
    end
    wait_cycles(150);
    head = frame_of_seq(0);
    foreach (directed_frames[i])
      if (directed_frames[i] != head)
        deliver_verdict(directed_frames[i]);
    wait_cycles(100);
    deliver_verdict(head);
    wait_cycles(DRAIN_LIMIT + 100);
    start = f_verdict_at[head];
    last = 0;
    foreach (directed_frames[i]) begin
      if (f_kind[directed_frames[i]] != KIND_READY)
        fail("drain: entry not released ready");
      else if (f_release_at[directed_frames[i]] > last)
        last = f_release_at[directed_frames[i]];
    end
    // the descriptor leaves one cycle after the output stage
    $display("drain: 64 entries out %0d cycles (%0.2f us) after the head verdict",
             last + 1 - start, real'(last + 1 - start) / 90.0);
    if (last + 1 - start > DRAIN_LIMIT)
      fail($sformatf("drain took %0d cycles", last + 1 - start));
    drain("drain");
    finish_test("full_window_drain", errors_before);
  endtask

  // a full window behind an expired hole, at the longest timeout
  task automatic test_hole_window();
    int errors_before;
    int head;
    errors_before = errors;
    hole_timeout = 8'd255;
    wait_cycles(4);
    fill_queue(77, 64);
    head = frame_of_seq(0);
    foreach (directed_frames[i]) begin
      f_verdict[directed_frames[i]] = directed_frames[i] == head ? 0 : 1;
      f_end_bad[directed_frames[i]] = 1'b0;
      deliver_end(directed_frames[i]);
      if (directed_frames[i] != head)
        deliver_verdict(directed_frames[i]);
    end
    wait_cycles(WAIT_LIMIT + 200);
    if (f_kind[head] != KIND_HOLE)
      fail("hole window: head not released by the hole timer");
    foreach (directed_frames[i])
      if (directed_frames[i] != head && f_kind[directed_frames[i]] != KIND_READY)
        fail("hole window: entry behind the hole not released ready");
    // with no other urgent work only the sweep, the pick and the looks follow the expiry
    if (!bound_writes && f_release_at[head] - f_grant[head] + 1 > 16 * (clamped_timeout() + 1) + 87)
      fail($sformatf("hole window: hole released %0d cycles after tagging at a timeout of %0d ticks",
                     f_release_at[head] - f_grant[head] + 1, clamped_timeout()));
    $display("hole window: hole released %0d cycles after tagging, longest wait %0d cycles",
             f_release_at[head] - f_grant[head], max_wait);
    drain("hole window");
    hole_timeout = 8'd0;
    finish_test("hole_full_window", errors_before);
  endtask

  // a queue whose head is lost and whose other 63 entries are complete, at the
  // longest timeout; returns its head
  task automatic fill_hole_queue(input int queue, output int head, output int hole_frames [$]);
    fill_queue(queue, 64);
    head = frame_of_seq(0);
    hole_frames = directed_frames;
    foreach (hole_frames[i]) begin
      f_verdict[hole_frames[i]] = hole_frames[i] == head ? 0 : 1;
      f_end_bad[hole_frames[i]] = 1'b0;
      deliver_end(hole_frames[i]);
      if (hole_frames[i] != head)
        deliver_verdict(hole_frames[i]);
    end
  endtask

  // six windows of BUSY_ENTRIES entries become releasable shortly before the hole
  // expires, so both threads hold runs of a whole window and the pick fifo
  // holds the other four
  task automatic test_bound_busy();
    int errors_before;
    int head;
    int hole_frames [$];
    int busy_frames [$];
    longint expiry;
    longint start;
    longint due;
    int busy_at_expiry;
    errors_before = errors;
    clean_fates(1'b1);
    hole_timeout = 8'd255;
    max_wait = 0;
    wait_cycles(4);
    fill_hole_queue(80, head, hole_frames);

    // exception frames, which need no verdict, so the marks leave the tagger room
    for (int k = 0; k < 6; k++) begin
      wait_cycles(4);
      exception_queue = 8'(81 + 17 * k);
      fill_queue(81 + 17 * k, BUSY_ENTRIES, 64, 2);
      foreach (directed_frames[i]) begin
        f_end_bad[directed_frames[i]] = 1'b0;
        if (i != 0)
          deliver_end(directed_frames[i]);
        busy_frames.push_back(directed_frames[i]);
      end
    end
    exception_queue = 8'd255;
    expiry = f_grant[head] - 1 + 16 * (clamped_timeout() + 1);
    start = expiry - 30;
    if (cycle >= start - 80)
      fail($sformatf("bound busy: windows tagged only %0d cycles before the expiry", expiry - cycle));
    while (cycle < start - 80)
      @(posedge core_clk);
    for (int i = 0; i < 6; i++) begin
      due = start + i;
      f_end_due[busy_frames[BUSY_ENTRIES * i]] = due;
    end

    // both threads continue runs of other queues, in two successive read
    // cycles, when the sweeper finds the head expired
    busy_at_expiry = NOT_YET;
    while (f_kind[head] == NOT_YET && cycle < expiry + WAIT_LIMIT) begin
      @(posedge core_clk);
      if (busy_at_expiry == NOT_YET && dut.windows.hole_expired[0] && dut.windows.hole_index == 5'd10) begin
        busy_at_expiry = int'(dut.windows.a_live && dut.windows.a_queue != 8'd80);
        @(posedge core_clk);
        busy_at_expiry += int'(dut.windows.a_live && dut.windows.a_queue != 8'd80);

        // map writes of idle queues at the fastest host rate hold the
        // scheduler while the hole waits for its release
        for (int q = 0; q < 12; q++)
          pending_remaps.push_back((200 + q) * 4 + (tb_map[200 + q] + 1) % 4);
        map_spacing    = MAP_SPACING;
        next_map_cycle = cycle;
      end
    end
    if (busy_at_expiry != 2)
      fail($sformatf("bound busy: %0d threads in runs of other queues when the head expired", busy_at_expiry));
    wait_cycles(WAIT_LIMIT);
    if (f_kind[head] != KIND_HOLE)
      fail("bound busy: head not released by the hole timer");
    foreach (hole_frames[i])
      if (hole_frames[i] != head && f_kind[hole_frames[i]] != KIND_READY)
        fail("bound busy: entry behind the hole not released ready");
    foreach (busy_frames[i])
      if (f_kind[busy_frames[i]] != KIND_READY)
        fail("bound busy: entry of a busy queue not released ready");
    $display("bound busy: hole released %0d cycles after its reservation, longest wait %0d cycles (%0.2f us)",
             f_release_at[head] - f_grant[head] + 1, max_wait, real'(max_wait) / 90.0);
    drain("bound busy");
    map_spacing = 16;
    hole_timeout = 8'd0;
    finish_test("bound_busy_threads", errors_before);
  endtask

  // A burst of holes at the longest timeout, about one every 4.25 cycles,
  // expires in 30 queues of the 15 other groups and in queues 80 to 87 of
  // group 5. Most runs meet the young hole behind their head, so they take
  // four reads. Queue 87 comes last in the member order of its group, so a
  // round robin among urgent queues serves it one group rotation after each
  // of the other seven, behind about a hundred runs of queues that expired
  // after it.
  task automatic test_bound_urgent_order();
    int     errors_before;
    int     stream [$];
    int     studied;
    int     marker;
    int     first;
    int     spacing;
    int     writes;
    int     lead;
    longint start;
    errors_before = errors;
    clean_fates(1'b1);
    hole_timeout = 8'd255;
    max_wait = 0;
    hold_marks = 1'b1;
    if (!$value$plusargs("urgent_spacing=%d", spacing))
      spacing = 17;

    for (int round = 0; round < 16; round++) begin
      for (int g = 0; g < 16; g++)
        if (g != 5)
          stream.push_back(16 * g + 8 + round % 2);
      if (round == 6)
        for (int m = 80; m < 88; m++)
          stream.push_back(m);
      if (round == 7)
        stream.push_back(90);
    end

    // orders on a fixed schedule
    start = cycle;
    first = frame_count;
    foreach (stream[i]) begin
      while (cycle < start + (i * spacing) / 4)
        @(posedge core_clk);
      order_frame(i % 4, 0, stream[i], 64);
    end
    while (frame_count < first + stream.size())
      @(posedge core_clk);

    studied = NOT_YET;
    marker = NOT_YET;
    for (int frame = first; frame < frame_count; frame++) begin
      f_end_bad[frame] = 1'b0;
      if (f_queue[frame] == 90) begin
        marker = frame;
        deliver_end(frame);
        deliver_verdict(frame);
      end else
        f_verdict[frame] = 0;
      if (f_queue[frame] == 87)
        studied = frame;
    end

    // map writes of idle queues at the fastest host rate hold the scheduler
    // while the burst expires, so urgent work backs up ahead of the studied head
    if (!$value$plusargs("urgent_writes=%d", writes))
      writes = 12;
    if (!$value$plusargs("urgent_lead=%d", lead))
      lead = 150;
    while (cycle < f_grant[studied] + 16 * (clamped_timeout() + 1) - lead)
      @(posedge core_clk);
    for (int q = 0; q < writes; q++)
      pending_remaps.push_back((16 * q + 2) * 4 + (tb_map[16 * q + 2] + 1) % 4);
    map_spacing    = MAP_SPACING;
    next_map_cycle = cycle;
    wait_cycles(lead + WAIT_LIMIT);
    if (studied == NOT_YET || f_kind[studied] != KIND_HOLE)
      fail("urgent order: studied head not released by the hole timer");
    else
      $display("urgent order: %0d holes, queue 87 released %0d cycles after its reservation, longest wait %0d cycles (%0.2f us)",
               stream.size() - 1, f_release_at[studied] - f_grant[studied] + 1, max_wait, real'(max_wait) / 90.0);
    drain("urgent order");
    map_spacing = 16;
    hole_timeout = 8'd0;
    finish_test("bound_urgent_order", errors_before);
  endtask

  // the free list takes nothing for more than 60 us while 40 dropped chains
  // wait for it, a hole expires at the longest timeout and traffic goes on
  task automatic test_bound_stall();
    int errors_before;
    int head;
    int hole_frames [$];
    int released_before;
    longint stall_end;
    errors_before = errors;
    clean_fates(1'b1);
    hole_timeout = 8'd255;
    max_wait = 0;
    wait_cycles(4);
    free_ready_percent = 0;
    stall_end = cycle + 2 * WAIT_LIMIT + 500;

    fill_queue(60, 40);
    foreach (directed_frames[i]) begin
      f_verdict[directed_frames[i]] = 3;
      f_end_bad[directed_frames[i]] = 1'b0;
      deliver_end(directed_frames[i]);
    end
    wait_cycles(100);
    foreach (directed_frames[i])
      deliver_verdict(directed_frames[i]);
    fill_hole_queue(61, head, hole_frames);

    released_before = tb_released[KIND_READY];
    hold_marks = 1'b0;
    traffic = 1'b1;
    index_span = 65535;
    index_base = 1;
    while (cycle < stall_end)
      @(posedge core_clk);
    if (window_owed < 40 || free_valid == 1'b0 || windows_empty)
      fail($sformatf("bound stall: %0d chains wait for the stalled free list", window_owed));
    if (f_kind[head] != KIND_HOLE)
      fail("bound stall: head not released by the hole timer during the stall");
    if (tb_released[KIND_READY] - released_before < 500)
      fail($sformatf("bound stall: only %0d ready releases during the stall", tb_released[KIND_READY] - released_before));
    $display("bound stall: %0d chains held, %0d ready releases, hole released %0d cycles after its reservation, longest wait %0d cycles (%0.2f us)",
             window_owed, tb_released[KIND_READY] - released_before, f_release_at[head] - f_grant[head] + 1,
             max_wait, real'(max_wait) / 90.0);
    free_ready_percent = 70;
    drain("bound stall");
    hole_timeout = 8'd0;
    finish_test("bound_free_stall", errors_before);
  endtask

  // Map writes run across the urgent release of a studied hole, and every
  // release of the trial is compared with that of the same trial without
  // writes. Writes of idle queues must delay nothing. Writes of the urgent
  // queues ahead of the studied one may delay a frame of another queue by the
  // 6 cycles a write that the bound charges, and the one write of the studied
  // queue may delay its frames by 33 cycles.
  localparam int CHARGE_QUIET = 0;
  localparam int CHARGE_IDLE  = 1;
  localparam int CHARGE_AHEAD = 2;
  localparam int CHARGE_OWN   = 3;

  int     now_history [4096];
  int     studied_stamp = NOT_YET;
  longint studied_expiry;

  always @(posedge core_clk)
    if (!core_reset) begin
      now_history[cycle % 4096] = int'(dut.windows.now);
      if (studied_stamp != NOT_YET && studied_expiry == NOT_YET
          && 8'(dut.windows.now - 8'(studied_stamp)) > dut.windows.timeout)
        studied_expiry = cycle;
    end

  typedef struct {
    string name;
    int    timeout;
    int    base;
    int    ahead;
    int    behind;
    int    spacing;
    bit    young;
    int    busy;
  } charge_case_t;

  // Holes of queues from base onwards are tagged spacing cycles apart around
  // the studied one, whose bank index sets the delay from its expiry to its
  // sweep read. A young lost entry behind every head makes each urgent run
  // read on past its release, and windows of exception frames become
  // releasable just before the first expiry, so both threads are in ordinary
  // runs then. The releases of the trial's frames are returned relative to
  // its start, the studied frame first.
  task automatic charge_trial(input charge_case_t setup, input int offset, input int mode,
                              output longint releases [$], output int frames [$]);
    int     busy_frames [$];
    int     studied;
    int     first;
    int     count;
    longint start;
    longint expiry;
    hold_marks = 1'b1;
    hole_timeout = 8'(setup.timeout);

    // tagging on a fixed schedule from a fixed phase of the tick and the sweep
    while (cycle % 32 != 0)
      @(posedge core_clk);
    start = cycle;
    first = frame_count;
    count = setup.ahead + setup.behind + 1;
    for (int i = 0; i < count; i++) begin
      while (cycle < start + i * setup.spacing)
        @(posedge core_clk);
      order_frame(i % 4, 0, setup.base + i, 64);
    end
    while (frame_count < first + count)
      @(posedge core_clk);
    if (setup.young) begin
      wait_cycles(200);
      for (int i = 0; i < count; i++)
        order_frame(i % 4, 0, setup.base + i, 64);
      while (frame_count < first + 2 * count)
        @(posedge core_clk);
    end

    studied = NOT_YET;
    for (int frame = first; frame < frame_count; frame++) begin
      f_verdict[frame] = 0;
      f_end_bad[frame] = 1'b0;
      deliver_end(frame);
      if (f_queue[frame] == setup.base + setup.ahead && studied == NOT_YET)
        studied = frame;
    end
    studied_stamp  = now_history[(f_grant[studied] - 1) % 4096];
    studied_expiry = NOT_YET;

    for (int k = 0; k < setup.busy; k++) begin
      exception_queue = 8'(160 + 17 * k);
      fill_queue(160 + 17 * k, BUSY_ENTRIES, 64, 2);
      foreach (directed_frames[i]) begin
        f_end_bad[directed_frames[i]] = 1'b0;
        if (i != 0)
          deliver_end(directed_frames[i]);
        busy_frames.push_back(directed_frames[i]);
      end
    end
    exception_queue = 8'd255;

    expiry = f_grant[first] + 16 * (clamped_timeout() + 1);
    if (cycle >= expiry - 60)
      fail($sformatf("map charge, %s: tagged only %0d cycles before the first expiry", setup.name, expiry - cycle));
    while (cycle < expiry - 60)
      @(posedge core_clk);
    for (int k = 0; k < setup.busy; k++)
      f_end_due[busy_frames[BUSY_ENTRIES * k]] = expiry - 30 + k;

    map_spacing = MAP_SPACING;
    case (mode)
      CHARGE_IDLE: begin
        next_map_cycle = cycle + offset;
        for (int q = 0; q < 12; q++)
          pending_remaps.push_back((232 + q) * 4 + (tb_map[232 + q] + 1) % 4);
      end
      CHARGE_AHEAD: begin
        next_map_cycle = cycle + offset;
        for (int q = 0; q < setup.ahead && q < 12; q++)
          pending_remaps.push_back((setup.base + q) * 4 + (tb_map[setup.base + q] + 1) % 4);
      end
      CHARGE_OWN: begin
        next_map_cycle = f_grant[studied] + 16 * (clamped_timeout() + 1) - 30 + 6 * offset;
        pending_remaps.push_back((setup.base + setup.ahead) * 4 + tb_map[setup.base + setup.ahead]);
      end
      default: ;
    endcase
    while (f_kind[studied] == NOT_YET && cycle < expiry + WAIT_LIMIT)
      @(posedge core_clk);
    if (f_kind[studied] != KIND_HOLE || studied_expiry == NOT_YET)
      fail($sformatf("map charge, %s: studied head not released by the hole timer", setup.name));
    studied_stamp = NOT_YET;
    while (pending_remaps.size() != 0)
      @(posedge core_clk);
    drain("map charge");
    for (int k = 0; k < setup.busy; k++)
      if (f_kind[busy_frames[BUSY_ENTRIES * k]] != KIND_READY)
        fail($sformatf("map charge, %s: head of window %0d released as kind %0d", setup.name, k,
                       f_kind[busy_frames[BUSY_ENTRIES * k]]));

    releases.delete();
    frames.delete();
    releases.push_back(f_release_at[studied] - start);
    frames.push_back(studied);
    for (int frame = first; frame < frame_count; frame++)
      if (frame != studied) begin
        releases.push_back(f_release_at[frame] - start);
        frames.push_back(frame);
      end
    map_spacing = 16;
  endtask

  // The ordinary windows of a trial give way to the urgent work and leave
  // after it, in an order that the end of that work sets, so a write of an
  // urgent queue moves them by more than its charge to the urgent work. The
  // bound holds them through their own expiry, and their shift is reported;
  // +ordinary_strict holds them to the charges as well.
  bit ordinary_strict;

  task automatic ordinary_shift_of(input int frames [$], input longint quiet [$], input longint loaded [$],
                                   inout int shift);
    foreach (frames[i])
      if (f_exception[frames[i]] && int'(loaded[i] - quiet[i]) > shift)
        shift = int'(loaded[i] - quiet[i]);
  endtask

  // delay that the spec allows the writes of a trial to add to one frame
  function automatic int charge_allowed(input int frame, input int mode, input int own_charge, input int other_charge);
    int own;
    int other;
    if (mode == CHARGE_IDLE)
      return 0;
    own   = applications_of(f_queue[frame], f_grant[frame] - 1 - WRITE_LEAD, f_release_at[frame]);
    other = 0;
    foreach (all_apply_cycles[i])
      if (all_apply_queues[i] != f_queue[frame] && all_apply_cycles[i] >= f_grant[frame] - 1 - WRITE_LEAD
          && all_apply_cycles[i] <= f_release_at[frame])
        other++;
    return own_charge * own + other_charge * other;
  endfunction

  task automatic test_map_charge();
    int           errors_before;
    int           own_charge;
    int           other_charge;
    int           delay;
    int           writes;
    int           allowed;
    int           worst [4];
    int           ordinary_shift;
    string        worst_case [4];
    longint       quiet [$];
    longint       again [$];
    longint       loaded [$];
    int           frames [$];
    charge_case_t cases [$];
    string        mode_name [4];
    errors_before = errors;
    clean_fates(1'b1);
    lookup_ready_percent = 100;
    if (!$value$plusargs("own_charge=%d", own_charge))
      own_charge = BOUND_OWN_WRITE;
    if (!$value$plusargs("other_charge=%d", other_charge))
      other_charge = BOUND_OTHER_WRITE;
    mode_name = '{"none", "idle queues", "queues ahead", "studied queue"};
    ordinary_strict = $test$plusargs("ordinary_strict");
    ordinary_shift = 0;

    cases.push_back('{"alone", TIMEOUT_MIN, 8, 0, 0, 4, 1'b0, 0});
    cases.push_back('{"behind_one", TIMEOUT_MIN, 0, 1, 0, 4, 1'b0, 0});
    cases.push_back('{"behind_one_longest", TIMEOUT_MAX, 128, 1, 0, 4, 1'b0, 0});
    cases.push_back('{"cluster", TIMEOUT_MIN, 128, 16, 3, 4, 1'b1, 0});
    cases.push_back('{"cluster_spaced", TIMEOUT_MIN, 120, 12, 12, 5, 1'b1, 0});
    cases.push_back('{"cluster_spaced_longest", TIMEOUT_MAX, 0, 12, 12, 5, 1'b1, 0});
    cases.push_back('{"cluster_busy_longest", TIMEOUT_MAX, 120, 12, 12, 5, 1'b1, 4});
    cases.push_back('{"spread_busy_longest", TIMEOUT_MAX, 80, 16, 6, 8, 1'b1, 4});

    foreach (worst[m]) begin
      worst[m] = 0;
      worst_case[m] = "none";
    end
    foreach (cases[c]) begin
      charge_trial(cases[c], 0, CHARGE_QUIET, quiet, frames);
      for (int mode = CHARGE_IDLE; mode <= CHARGE_OWN; mode++) begin
        if (mode == CHARGE_AHEAD && cases[c].ahead == 0)
          continue;
        for (int offset = 0; offset < MAP_SPACING; offset++) begin
          charge_trial(cases[c], offset, mode, loaded, frames);
          if (mode != CHARGE_IDLE)
            ordinary_shift_of(frames, quiet, loaded, ordinary_shift);
          foreach (frames[i]) begin
            delay   = int'(loaded[i] - quiet[i]);
            allowed = charge_allowed(frames[i], mode, own_charge, other_charge);
            if (f_exception[frames[i]] && mode != CHARGE_IDLE && !ordinary_strict)
              continue;
            if (delay > allowed)
              fail($sformatf("map charge, %s, writes of %s at offset %0d: queue %0d seq %0d released %0d cycles later than without writes, %0d allowed",
                             cases[c].name, mode_name[mode], offset, f_queue[frames[i]], f_seq[frames[i]], delay, allowed));
            if (i == 0 && delay > worst[mode]) begin
              worst[mode] = delay;
              worst_case[mode] = $sformatf("%s, offset %0d", cases[c].name, offset);
            end
          end
        end
      end
      charge_trial(cases[c], 0, CHARGE_QUIET, again, frames);
      foreach (again[i])
        if (again[i] != quiet[i]) begin
          fail($sformatf("map charge, %s: release without writes moved from %0d to %0d cycles",
                         cases[c].name, quiet[i], again[i]));
          break;
        end
      $display("map charge, %s: studied release %0d cycles after the first tag without writes", cases[c].name, quiet[0]);
    end
    for (int mode = CHARGE_IDLE; mode <= CHARGE_OWN; mode++)
      $display("map charge: writes of %s delay the studied head by at most %0d cycles (%s)", mode_name[mode],
               worst[mode], worst_case[mode]);
    $display("map charge: frames of ordinary windows leave up to %0d cycles later under writes of urgent queues",
             ordinary_shift);
    if (worst[CHARGE_OWN] == 0)
      fail("map charge: no write of the studied queue delayed its release");
    lookup_ready_percent = 90;
    hole_timeout = 8'd0;
    finish_test("map_write_charge", errors_before);
  endtask

  // the next write of a queue's map entry keeps the host rule
  task automatic wait_host_rule(input int queue);
    while (write_cycles[queue].size() != 0 && cycle - write_cycles[queue][$] < HOST_QUEUE_SPACING)
      @(posedge core_clk);
  endtask

  // A queue remapped seventeen times at the host rule's limit while its first
  // old port is paused, so the fence of the first remap stays live through
  // every later one and the 4-bit epoch wraps. Every write lands in a run of
  // the queue that releases a window of ready frames.
  task automatic test_remap_fences_wrap();
    int errors_before;
    int queue;
    int first_port;
    int first;
    int discards_before;
    int released_fenced;
    int guard;
    errors_before = errors;
    discards_before = tb_fence_discards;
    clean_fates(1'b1);
    queue = 75;
    first_port = tb_map[queue];
    mac_paused[first_port] = 1'b1;
    for (int i = 0; i < 3; i++)
      order_frame(i, 0, queue, 100);
    wait_cycles(300);

    first = frame_count;
    for (int remap_count = 0; remap_count < 17; remap_count++) begin
      wait_host_rule(queue);
      hold_marks = 1'b1;
      for (int i = 0; i < 24; i++)
        order_frame(i % 4, 0, queue, 100);
      while (frame_count < first + 24 * (remap_count + 1))
        @(posedge core_clk);
      for (int frame = first + 24 * remap_count; frame < frame_count; frame++) begin
        deliver_verdict(frame);
        deliver_end(frame);
      end
      guard = 0;
      while (f_kind[first + 24 * remap_count + 4] == NOT_YET && guard < 500) begin
        @(posedge core_clk);
        guard++;
      end
      pending_remaps.push_back(queue * 4 + (tb_map[queue] + 1) % 4);
      wait_cycles(200);
      if (f_kind[first + 24 * remap_count + 23] == NOT_YET)
        fail($sformatf("remap fences wrap: remap %0d, the window of the queue not released", remap_count));
    end
    hold_marks = 1'b0;

    // every ready release since the first remap was discarded by its fence
    released_fenced = 0;
    for (int frame = first + 24; frame < frame_count; frame++)
      if (f_kind[frame] == KIND_READY) begin
        if (f_fenced[frame])
          released_fenced++;
        else
          fail($sformatf("remap fences wrap: seq %0d of the queue not discarded under the first fence", f_seq[frame]));
      end
    mac_paused[first_port] = 1'b0;
    wait_cycles(600);
    for (int i = 0; i < 8; i++)
      order_frame(i % 4, 0, queue, 100);
    drain("remap fences wrap");
    for (int frame = frame_count - 8; frame < frame_count; frame++)
      if (f_fenced[frame] || f_kind[frame] != KIND_READY)
        fail("remap fences wrap: a frame after the fence ended was not delivered");
    clean_fates(1'b0);
    $display("remap fences wrap: 17 remaps %0d cycles apart, %0d fence discards, epoch %0d", HOST_QUEUE_SPACING,
             tb_fence_discards - discards_before, tb_epoch[queue]);
    finish_test("remap_fences_wrap", errors_before);
  endtask

  // remap under pause: no frame of the queue overtakes the old port
  task automatic test_remap_fence();
    int errors_before;
    int queue;
    int old_port;
    int discards_before;
    errors_before = errors;
    discards_before = tb_fence_discards;
    clean_fates(1'b1);
    queue = 90;
    old_port = tb_map[queue];
    mac_paused[old_port] = 1'b1;
    repeat (3) begin
      for (int i = 0; i < 6; i++)
        order_frame(i % 4, 0, queue, 100);
      wait_cycles(400);
      wait_host_rule(queue);
      pending_remaps.push_back(queue * 4 + (tb_map[queue] + 1) % 4);
      wait_cycles(50);
    end
    for (int i = 0; i < 6; i++)
      order_frame(i % 4, 0, queue, 100);
    wait_cycles(400);
    if (tb_fence_discards - discards_before < 6)
      fail($sformatf("remap: only %0d fence discards while the old port was paused",
                     tb_fence_discards - discards_before));
    mac_paused[old_port] = 1'b0;
    wait_cycles(600);
    for (int i = 0; i < 6; i++)
      order_frame(i % 4, 0, queue, 100);
    drain("remap");
    clean_fates(1'b0);
    $display("remap: %0d fence discards", tb_fence_discards - discards_before);
    finish_test("remap_fence", errors_before);
  endtask

  // sixteen remaps while a descriptor waits unchecked at the old port behind
  // descriptors of another queue, so the epoch it carries is current again when
  // the old port checks it
  task automatic test_remap_wrap();
    int errors_before;
    int queue;
    int other;
    int old_port;
    int new_port;
    int waiting;
    int passed_at_remap;
    int guard;
    int discards_before;
    errors_before = errors;
    discards_before = tb_fence_discards;
    clean_fates(1'b1);
    queue = int'(queue_hash(16'd70, hash_seed));
    old_port = tb_map[queue];
    new_port = (old_port + 1) % 4;
    other = NOT_YET;
    for (int q = 180; q < 200; q++)
      if (other == NOT_YET && q != queue && tb_map[q] == old_port)
        other = q;

    // frames of another queue have passed the old port and wait under pause
    mac_paused[old_port] = 1'b1;
    for (int i = 0; i < 3; i++)
      order_frame(i, 0, other, 100);
    guard = 0;
    while (mac_queue[old_port].size() < 3 && guard < 2000) begin
      @(posedge core_clk);
      guard++;
    end
    check_stalled[old_port] = 1'b1;
    for (int i = 0; i < 3; i++)
      order_frame(i, 0, other, 100);
    guard = 0;
    while (port_queue[old_port].size() < 3 && guard < 2000) begin
      @(posedge core_clk);
      guard++;
    end
    waiting = frame_count;
    order_frame(0, 0, 70, 100);
    guard = 0;
    while (port_queue[old_port].size() < 4 && guard < 2000) begin
      @(posedge core_clk);
      guard++;
    end
    if (mac_queue[old_port].size() != 3 || port_queue[old_port].size() != 4 || port_queue[old_port][3] != waiting)
      fail("remap wrap: frame n not waiting unchecked behind frames of another queue");
    passed_at_remap = passed[old_port];

    pending_remaps.push_back(queue * 4 + new_port);
    wait_cycles(100);

    // the old port sends what had passed, passes the frames ahead of n and
    // stops again before the check of n
    mac_paused[old_port] = 1'b0;
    guard = 0;
    while (sent[old_port] < passed_at_remap && guard < 2000) begin
      @(posedge core_clk);
      guard++;
    end
    mac_paused[old_port] = 1'b1;
    check_hold[old_port] = waiting;
    check_stalled[old_port] = 1'b0;
    guard = 0;
    while (port_queue[old_port][0] != waiting && guard < 2000) begin
      @(posedge core_clk);
      guard++;
    end
    if (port_queue[old_port].size() != 1 || passed[old_port] != passed_at_remap + 3)
      fail("remap wrap: frames ahead of n not passed at the old port");

    order_frame(1, 0, 70, 100);
    wait_cycles(400);
    for (int i = 1; i < 16; i++) begin
      wait_host_rule(queue);
      pending_remaps.push_back(queue * 4 + (i % 2 == 0 ? new_port : old_port));
      wait_cycles(100);
    end
    if (tb_epoch[queue] != int'(port_epoch[old_port][0]) || tb_map[queue] != old_port)
      fail("remap wrap: the waiting descriptor does not carry the current epoch");

    mac_paused[old_port] = 1'b0;
    check_hold[old_port] = NOT_YET;
    wait_cycles(400);
    for (int i = 0; i < 4; i++)
      order_frame(i, 0, 70, 100);
    drain("remap_wrap");
    clean_fates(1'b0);
    $display("remap_wrap: %0d fence discards", tb_fence_discards - discards_before);
    finish_test("remap_epoch_wrap", errors_before);
  endtask

  // a remap while frame n of the queue waits under pause at the old port
  task automatic test_remap_unfenced();
    int errors_before;
    int queue;
    int old_port;
    int new_port;
    int first;
    int second;
    int guard;
    int discards_before;
    errors_before = errors;
    clean_fates(1'b1);
    queue = int'(queue_hash(16'd102, hash_seed));
    old_port = tb_map[queue];
    new_port = (old_port + 1) % 4;
    discards_before = dut_fence_port[new_port];

    mac_paused[old_port] = 1'b1;
    first = frame_count;
    order_frame(0, 0, 102, 100);
    guard = 0;
    while (!(mac_queue[old_port].size() == 1 && mac_queue[old_port][0] == first) && guard < 2000) begin
      @(posedge core_clk);
      guard++;
    end
    if (guard >= 2000)
      fail("remap unfenced: frame n did not pass the check of the old port");

    pending_remaps.push_back(queue * 4 + new_port);
    guard = 0;
    while ((expected_epochs.size() != 0 || !map_settled()) && guard < 200) begin
      @(posedge core_clk);
      guard++;
    end
    wait_cycles(10);

    second = frame_count;
    order_frame(1, 0, 102, 100);
    guard = 0;
    while ((second >= frame_count || f_kind[second] == NOT_YET) && guard < 2000) begin
      @(posedge core_clk);
      guard++;
    end
    wait_cycles(5);
    if (!f_fenced[second] || dut_fence_port[new_port] - discards_before != 1)
      fail("remap unfenced: frame n + 1 not discarded and counted on the new port");
    if (f_resolved[first])
      fail("remap unfenced: frame n left the paused port");

    mac_paused[old_port] = 1'b0;
    guard = 0;
    while (!f_resolved[first] && guard < 2000) begin
      @(posedge core_clk);
      guard++;
    end
    wait_cycles(20);
    for (int i = 0; i < 3; i++)
      order_frame(i, 0, 102, 100);
    drain("remap unfenced");
    for (int frame = second + 1; frame < frame_count; frame++)
      if (f_fenced[frame] || f_kind[frame] != KIND_READY)
        fail("remap unfenced: a frame after the fence lifted was not delivered");
    finish_test("remap_unfenced", errors_before);
  endtask

  // a drop verdict held back until the slot of its frame holds frame n + 64,
  // after a bad end report and after a hole release with a stale end report
  task automatic test_late_verdict_slot();
    int errors_before;
    int frame;
    int newer;
    int start;
    int guard;
    int late_before;
    int drops_before;
    int descriptors_before;
    errors_before = errors;
    clean_fates(1'b1);
    hole_timeout = 8'd0;
    for (int variant = 0; variant < 2; variant++) begin
      hold_marks = 1'b1;
      frame = frame_count;
      order_frame(1, 0, int'(exception_queue), 100);
      while (frame_count == frame)
        @(posedge core_clk);
      f_verdict[frame] = 3;
      f_end_bad[frame] = variant == 0;
      if (variant == 0) begin
        deliver_end(frame);
        wait_cycles(40);
        if (f_kind[frame] != KIND_DROPPED || !f_accepted[frame])
          fail("late verdict: bad end report did not release n as dropped with its chain");
      end else begin
        guard = 0;
        while (f_kind[frame] == NOT_YET && guard < WAIT_LIMIT) begin
          @(posedge core_clk);
          guard++;
        end
        if (f_kind[frame] != KIND_HOLE)
          fail("late verdict: n not released by the hole timer");
        deliver_end(frame);
        wait_cycles(20);
        if (!f_answered[frame] || f_accepted[frame])
          fail("late verdict: end report after the hole release not answered stale");
      end

      // 63 exception frames leave, frame n + 64 stays with its end report held
      hold_marks = 1'b0;
      start = frame_count;
      for (int i = 0; i < 63; i++)
        order_frame(i % 4, 2, 0, 64);
      while (frame_count < start + 63)
        @(posedge core_clk);
      wait_cycles(200);
      hold_marks = 1'b1;
      newer = frame_count;
      order_frame(2, 2, 0, 64);
      while (frame_count == newer)
        @(posedge core_clk);
      if (f_queue[newer] != f_queue[frame] || f_seq[newer] != (f_seq[frame] + 64) % 65536)
        fail("late verdict: frame n + 64 not granted in the slot of n");
      wait_cycles(20);

      late_before  = dut_events[CNT_LATE_VERDICTS];
      drops_before = dut_events[CNT_VERDICT_DROPS];
      descriptors_before = tb_descriptors;
      deliver_verdict(frame);
      wait_cycles(40);
      if (f_verdict_at[frame] == NOT_YET)
        fail("late verdict: held verdict not delivered");
      if (dut_events[CNT_LATE_VERDICTS] - late_before != 1 || dut_events[CNT_VERDICT_DROPS] - drops_before != 0)
        fail("late verdict: not counted as exactly one late verdict and no verdict drop");
      deliver_end(newer);
      wait_cycles(60);
      if (f_kind[newer] != KIND_READY || tb_descriptors - descriptors_before != 1)
        fail("late verdict: frame n + 64 not delivered");
      drain("late verdict");
    end
    finish_test("late_verdict_reused_slot", errors_before);
  endtask

  // an end report written in the cycle of the second look at an expired head,
  // bad and then good
  task automatic test_second_look_mark();
    int errors_before;
    int frame;
    int guard;
    int hits_before;
    int holes_before;
    errors_before = errors;
    clean_fates(1'b1);
    hole_timeout = 8'd0;
    for (int variant = 0; variant < 2; variant++) begin
      fill_queue(160 + variant, 1);
      frame = directed_frames[0];
      f_verdict[frame] = 1;
      f_end_bad[frame] = variant == 0;
      deliver_verdict(frame);
      wait_cycles(60);

      // the sweeper wakes the queue once the head has expired; the end report
      // is taken in the cycle before the first look of that pick
      hits_before   = second_look_hits;
      holes_before  = dut_events[CNT_HOLE_TIMEOUTS];
      watch_address = f_queue[frame] * 64 + f_seq[frame] % 64;
      trigger_queue = f_queue[frame];
      trigger_delay = 0;
      trigger_after = f_grant[frame] - 1 + 16 * (clamped_timeout() + 1) - 15;
      trigger_frame = frame;
      guard = 0;
      while (f_kind[frame] == NOT_YET && guard < WAIT_LIMIT) begin
        @(posedge core_clk);
        guard++;
      end
      wait_cycles(20);
      if (second_look_hits - hits_before != 1)
        fail("second look: the end report was not written in the cycle of the second-look read");
      if (f_kind[frame] != (variant == 0 ? KIND_DROPPED : KIND_READY) || !f_accepted[frame])
        fail($sformatf("second look: %0s end report gave kind %0d, accepted %0d",
                       variant == 0 ? "bad" : "good", f_kind[frame], f_accepted[frame]));
      if (dut_events[CNT_HOLE_TIMEOUTS] != holes_before)
        fail("second look: hole timeout counted");
      watch_address = NOT_YET;
      drain("second look");
    end
    finish_test("second_look_mark", errors_before);
  endtask

  // a bad end report written in the cycle in which a run ends at the head; the
  // head is an exception frame, whose good verdict is written by its reservation
  task automatic test_mark_at_run_end();
    int errors_before;
    int frame;
    int guard;
    int hits_before;
    int holes_before;
    errors_before = errors;
    clean_fates(1'b1);
    hole_timeout = 8'd0;
    hold_marks = 1'b1;

    // the reservation wakes the queue; the end report is taken one cycle after
    // the first look of that pick
    frame         = frame_count;
    hits_before   = run_end_hits;
    holes_before  = dut_events[CNT_HOLE_TIMEOUTS];
    trigger_queue = int'(exception_queue);
    trigger_delay = 2;
    trigger_after = cycle;
    trigger_frame = frame;
    order_frame(3, 2, 0, 64);
    guard = 0;
    while (frame_count == frame && guard < 200) begin
      @(posedge core_clk);
      guard++;
    end
    f_end_bad[frame] = 1'b1;
    watch_address = f_queue[frame] * 64 + f_seq[frame] % 64;
    guard = 0;
    while (f_kind[frame] == NOT_YET && guard < WAIT_LIMIT) begin
      @(posedge core_clk);
      guard++;
    end
    wait_cycles(20);
    if (run_end_hits - hits_before != 1)
      fail("run end: the end report was not written in the cycle in which the run ended");
    if (f_kind[frame] != KIND_DROPPED || !f_accepted[frame])
      fail($sformatf("run end: kind %0d, accepted %0d", f_kind[frame], f_accepted[frame]));
    else if (f_release_at[frame] - f_end_at[frame] > 40)
      fail($sformatf("run end: released %0d cycles after the end report", f_release_at[frame] - f_end_at[frame]));
    if (dut_events[CNT_HOLE_TIMEOUTS] != holes_before)
      fail("run end: hole timeout counted");
    watch_address = NOT_YET;
    drain("run end");
    finish_test("mark_at_run_end", errors_before);
  endtask

  // The head of a queue expires while an ordinary run of the queue releases
  // it and the ready entries behind, so the sweeper reports a BUSY queue,
  // which must not be picked as urgent before that run has ended. The P3
  // assertion of the windows reports such a pick. Each trial wakes its queue
  // later after the expiry, and at least one trial must stage a BUSY queue.
  task automatic test_urgent_pick_busy();
    int errors_before;
    int head;
    int last;
    int hits_before;
    int collisions;
    int trials;
    errors_before = errors;
    clean_fates(1'b1);
    hole_timeout = 8'd0;
    collisions = 0;
    trials = 0;
    for (int delay = 0; delay < 32; delay += 2) begin
      fill_queue(120 + delay / 2, 40);
      head = frame_of_seq(0);
      last = frame_of_seq(39);
      foreach (directed_frames[i]) begin
        f_end_bad[directed_frames[i]] = 1'b0;
        f_verdict[directed_frames[i]] = directed_frames[i] == head ? 0 : 1;
        deliver_end(directed_frames[i]);
        if (directed_frames[i] != head && directed_frames[i] != last)
          deliver_verdict(directed_frames[i]);
      end

      // the head has expired 16 x 86 cycles after its reservation
      while (cycle < f_grant[head] + 16 * 86 + delay)
        @(posedge core_clk);
      hits_before = staged_busy_hits;
      deliver_verdict(last);
      wait_cycles(300);
      trials++;
      if (staged_busy_hits != hits_before)
        collisions++;
      if (f_kind[head] != KIND_HOLE)
        fail($sformatf("urgent busy, delay %0d: head not released as a hole", delay));
      foreach (directed_frames[i])
        if (directed_frames[i] != head && f_kind[directed_frames[i]] != KIND_READY)
          fail($sformatf("urgent busy, delay %0d: entry behind the head not released ready", delay));
    end
    $display("urgent busy: staged urgent queue BUSY in %0d of %0d trials", collisions, trials);
    if (collisions == 0)
      fail("urgent busy: no trial staged a BUSY queue");
    drain("urgent busy");
    hole_timeout = 8'd0;
    finish_test("urgent_pick_busy", errors_before);
  endtask

  // hole bursts

  // Lost frames at the tagger's rate over the burst queues. A queue's next
  // frame is young behind its head, so every urgent run takes four reads and
  // the backlog grows while the stream lasts, and a hole release brings the
  // end report of the queue's next frame, so every burst queue stays woken.
  task automatic burst_queues(input int queues [$]);
    for (int q = 0; q < 256; q++)
      in_burst[q] = 1'b0;
    foreach (queues[i])
      in_burst[queues[i]] = 1'b1;
    rewake = 1'b1;
  endtask

  task automatic begin_burst();
    clean_fates(1'b1);
    hold_marks = 1'b1;
    hole_timeout = 8'd0;
    lookup_ready_percent = 100;
    max_wait = 0;
    wait_cycles(4);
  endtask

  task automatic end_burst(input string name);
    guard_cycles(stream.size() * 4 + 2 * WAIT_LIMIT);
    rewake = 1'b0;
    stream_paused = 1'b0;
    marks_paused = 1'b0;
    drain(name);
    for (int q = 0; q < 256; q++)
      in_burst[q] = 1'b0;
    lookup_ready_percent = 90;
  endtask

  // wait until the stream is used up and every studied frame has left
  task automatic guard_cycles(input int limit);
    longint start;
    start = cycle;
    while ((stream.size() != 0 || study_pending()) && cycle < start + limit)
      @(posedge core_clk);
  endtask

  function automatic bit study_pending();
    foreach (trial_frame[i])
      if (trial_frame[i] == NOT_YET || f_kind[trial_frame[i]] == NOT_YET)
        return 1'b1;
    return 1'b0;
  endfunction

  // Studied reservations, on parser 3. A trial waits for a pick of its queue
  // in P4 (urgent or ordinary, as the case asks), then for the pop of that
  // pick, and orders its lost frame a set number of cycles after the pick or
  // the pop. The stream and the marks stop meanwhile, so the tagger takes the
  // request at once and no mark holds up the reservation.
  localparam int TRIAL_AT_POP     = 0;  // request after the pop of an urgent pick
  localparam int TRIAL_FIFO       = 1;  // request when an ordinary pick reaches P4
  localparam int TRIAL_FRESH      = 2;  // request at a set cycle, into an empty queue

  int     trial_queue [$];
  int     trial_kind [$];
  int     trial_delay [$];
  int     trial_state [$];
  longint trial_pick [$];
  longint trial_pop [$];
  longint trial_request [$];
  int     trial_frame [$];
  int     trial_head [$];
  bit     trial_ordered [$];

  task automatic add_trial(input int queue, input int kind, input int delay);
    trial_queue.push_back(queue);
    trial_kind.push_back(kind);
    trial_delay.push_back(delay);
    trial_state.push_back(0);
    trial_pick.push_back(NOT_YET);
    trial_pop.push_back(NOT_YET);
    trial_request.push_back(kind == TRIAL_FRESH ? delay : NOT_YET);
    trial_frame.push_back(NOT_YET);
    trial_head.push_back(NOT_YET);
    trial_ordered.push_back(1'b0);
  endtask

  task automatic clear_trials();
    trial_queue.delete();
    trial_kind.delete();
    trial_delay.delete();
    trial_state.delete();
    trial_pick.delete();
    trial_pop.delete();
    trial_request.delete();
    trial_frame.delete();
    trial_head.delete();
    trial_ordered.delete();
  endtask

  // in observe, with the values of the ending cycle
  task automatic watch_trials();
    int  queue;
    bit  p4_urgent_pick;
    bit  p4_ordinary_pick;
    bit  popped;
    foreach (trial_queue[i]) begin
      queue = trial_queue[i];
      p4_urgent_pick   = dut.windows.p4_valid && dut.windows.p4_urgent && int'(dut.windows.p4_queue) == queue;
      p4_ordinary_pick = dut.windows.p4_valid && !dut.windows.p4_urgent && int'(dut.windows.p4_queue) == queue;
      popped           = dut.windows.pick_pop && int'(dut.windows.pick_head.number) == queue;
      case (trial_kind[i])
        TRIAL_AT_POP:
          if (trial_state[i] == 0 && p4_urgent_pick) begin
            trial_state[i] = 1;
            trial_pick[i]  = cycle;
            stream_paused  = 1'b1;
            marks_paused   = 1'b1;
          end else if (trial_state[i] == 1 && popped) begin
            trial_state[i]   = 2;
            trial_pop[i]     = cycle;
            trial_request[i] = cycle + trial_delay[i];
          end
        TRIAL_FIFO:
          // the end report of the head wakes the queue during its urgent run,
          // so an ordinary pick of the emptied queue follows
          if (trial_state[i] == 0 && p4_urgent_pick && queue_frames[queue].size() != 0) begin
            trial_state[i] = 1;
            trial_head[i]  = queue_frames[queue][0];
            f_end_due[trial_head[i]] = cycle;
          end else if (trial_state[i] == 1 && f_kind[trial_head[i]] != NOT_YET) begin
            trial_state[i] = 2;
          end else if (trial_state[i] == 2 && p4_ordinary_pick) begin
            trial_state[i]   = 3;
            trial_pick[i]    = cycle;
            trial_request[i] = cycle;
            stream_paused    = 1'b1;
            marks_paused     = 1'b1;
          end else if (trial_state[i] == 3 && popped)
            trial_pop[i] = cycle;
        default: ;
      endcase
    end
  endtask

  // in drive, before the parser requests
  task automatic drive_trials();
    foreach (trial_queue[i])
      if (!trial_ordered[i] && trial_request[i] != NOT_YET && cycle >= trial_request[i]) begin
        trial_ordered[i] = 1'b1;
        order_frame(3, 0, index_of(trial_queue[i]), 64, FATE_LOST);
        trial_waiting.push_back(i);
      end
  endtask

  // in new_frame: the studied frame gets its end report, and the stream goes on
  int trial_waiting [$];

  task automatic trial_granted(input int frame);
    int i;
    if (f_parser[frame] != 3 || trial_waiting.size() == 0)
      return;
    i = trial_waiting.pop_front();
    trial_frame[i] = frame;
    f_end_due[frame] = cycle + 30;
    stream_paused = 1'b0;
    marks_paused = 1'b0;
  endtask

  // Reservations at every cycle offset of the last release of an urgent run.
  // The studied queue holds an expired hole followed by three ready entries
  // of the same age, which its urgent run releases two cycles apart; the lost
  // frame is reserved from five cycles before to five after the decision that
  // releases the last of them, during a burst that keeps ordinary picks rare.
  task automatic test_arming_offsets();
    int errors_before;
    int queues [$];
    int studied [$];
    int slot;
    int trial;
    int offset;
    int last_ready;
    int head;
    int run_ok;
    bit covered [int];
    string seen;
    errors_before = errors;
    begin_burst();
    for (int q = 0; q < 256; q++)
      if (q % 16 >= 13)
        studied.push_back(q);
      else
        queues.push_back(q);
    burst_queues(queues);
    clear_trials();

    // 33 trials, delays 0 to 10 after the pop, spaced 24 tagger slots apart
    trial = 0;
    for (slot = 0; slot < 1300; slot++) begin
      if (slot >= 110 && (slot - 110) % 24 == 0 && trial < 33) begin
        stream.push_back(studied[trial] * 4 + FATE_LOST);
        repeat (3) stream.push_back(studied[trial] * 4 + FATE_READY);
        add_trial(studied[trial], TRIAL_AT_POP, trial % 11);
        trial++;
      end
      stream.push_back(queues[slot % queues.size()] * 4 + FATE_LOST);
    end
    end_burst("arming offsets");

    // offset of the reservation from the decision that released the last ready entry
    run_ok = 0;
    seen = "";
    foreach (trial_queue[i]) begin
      if (trial_frame[i] == NOT_YET) begin
        fail($sformatf("arming offsets: trial %0d of queue %0d ordered no frame", i, trial_queue[i]));
        continue;
      end
      head = NOT_YET;
      last_ready = NOT_YET;
      for (int frame = trial_frame[i] - 1; frame >= 0 && frame >= trial_frame[i] - 4000; frame--)
        if (f_queue[frame] == trial_queue[i] && f_seq[frame] == f_seq[trial_frame[i]] - 1) begin
          last_ready = frame;
          break;
        end
      if (last_ready != NOT_YET)
        for (int frame = last_ready - 1; frame >= 0 && frame >= last_ready - 4000; frame--)
          if (f_queue[frame] == trial_queue[i] && f_seq[frame] == f_seq[last_ready] - 3) begin
            head = frame;
            break;
          end
      if (head == NOT_YET || f_kind[head] != KIND_HOLE || f_kind[last_ready] != KIND_READY
          || f_release_at[last_ready] - f_release_at[head] != 6) begin
        $display("arming offsets: trial %0d of queue %0d, the urgent run did not release the hole and three ready entries in a row", i, trial_queue[i]);
        continue;
      end
      run_ok++;
      offset = int'(f_grant[trial_frame[i]] - 1 - (f_release_at[last_ready] - 2));
      covered[offset] = 1'b1;
      seen = {seen, $sformatf(" %0d", offset)};
      if (f_kind[trial_frame[i]] != KIND_HOLE)
        fail($sformatf("arming offsets: lost frame of queue %0d released as kind %0d", trial_queue[i], f_kind[trial_frame[i]]));
    end
    $display("arming offsets: %0d of %0d trials with the intended run, offsets%s", run_ok, trial_queue.size(), seen);
    for (int o = -4; o <= 4; o++)
      if (!covered.exists(o))
        fail($sformatf("arming offsets: no trial reserved at offset %0d", o));
    clear_trials();
    finish_test("arming_release_offsets", errors_before);
  endtask

  // A pick of an emptied queue waits in the pick FIFO while the queue's next
  // frame is reserved. The end report of the queue's expired head arrives
  // during its urgent run, so WAKE stays set when the run has emptied the
  // queue, and the studied frame is ordered when the ordinary pick that
  // follows reaches P4.
  task automatic test_arming_fifo();
    int errors_before;
    int queues [$];
    int studied [$];
    int trial;
    int waited_in_fifo;
    errors_before = errors;
    begin_burst();
    for (int q = 0; q < 256; q++)
      if (q % 16 == 13)
        studied.push_back(q);
      else
        queues.push_back(q);
    burst_queues(queues);
    clear_trials();

    trial = 0;
    for (int slot = 0; slot < 900; slot++) begin
      if (slot >= 60 && (slot - 60) % 12 == 0 && trial < 16) begin
        stream.push_back(studied[trial] * 4 + FATE_LOST);
        add_trial(studied[trial], TRIAL_FIFO, 0);
        trial++;
      end
      stream.push_back(queues[slot % queues.size()] * 4 + FATE_LOST);
    end
    end_burst("arming fifo");

    waited_in_fifo = 0;
    foreach (trial_queue[i])
      if (trial_frame[i] != NOT_YET && trial_pop[i] != NOT_YET && f_grant[trial_frame[i]] - 1 < trial_pop[i])
        waited_in_fifo++;
    $display("arming fifo: %0d of %0d trials reserved while the pick of the emptied queue waited in the pick FIFO",
             waited_in_fifo, trial_queue.size());
    if (waited_in_fifo < 3)
      fail($sformatf("arming fifo: only %0d trials reserved while the pick waited", waited_in_fifo));
    clear_trials();
    finish_test("arming_pick_fifo", errors_before);
  endtask

  // A burst of about 800 holes that wakes all 256 queues: 192 queues carry
  // the burst and 64 empty queues each get one lost frame while the urgent
  // backlog keeps ordinary picks rare, so their heads are armed only by their
  // reservations.
  task automatic test_burst_all_queues();
    int     errors_before;
    int     queues [$];
    int     fresh [$];
    longint start;
    errors_before = errors;
    begin_burst();
    for (int q = 0; q < 256; q++)
      if (q % 16 >= 12)
        fresh.push_back(q);
      else
        queues.push_back(q);
    burst_queues(queues);
    clear_trials();
    for (int slot = 0; slot < 800; slot++)
      stream.push_back(queues[slot % queues.size()] * 4 + FATE_LOST);

    // fresh heads from 100 cycles after the first expiry, one every 20 cycles
    start = cycle + 16 * 86 + 100;
    foreach (fresh[i])
      add_trial(fresh[i], TRIAL_FRESH, int'(start) + 20 * i);
    end_burst("burst all queues");
    foreach (trial_queue[i])
      if (trial_frame[i] == NOT_YET || f_kind[trial_frame[i]] != KIND_HOLE)
        fail($sformatf("burst all queues: fresh head of queue %0d not released as a hole", trial_queue[i]));
    clear_trials();
    finish_test("burst_all_queues", errors_before);
  endtask

  // Map writes at the fastest host rate, each aimed at the staged urgent
  // queue when the host rule allows one more write of it, otherwise at an
  // urgent queue waiting in the FIFO, otherwise at an idle queue, during a
  // burst that drives the urgent backlog to the hole-burst limit at the
  // ceiling. Every queue is written at most once, as the host rule demands.
  bit aim_staged;
  int idle_writes;
  int park_events;

  task automatic aim_write();
    int target;
    target = NOT_YET;
    if (dut.windows.urgent_valid && (bound_writes || write_cycles[int'(dut.windows.urgent_queue)].size() == 0))
      target = int'(dut.windows.urgent_queue);
    for (int q = 0; q < 256 && target == NOT_YET; q++)
      if (dut.windows.urgent[q] && (bound_writes || write_cycles[q].size() == 0))
        target = q;
    for (int q = 0; q < 256 && target == NOT_YET; q++)
      if (!in_burst[q] && (write_cycles[q].size() == 0 || cycle + 1 - write_cycles[q][$] >= HOST_QUEUE_SPACING))
        target = q;
    if (target != NOT_YET) begin
      if (!in_burst[target])
        idle_writes++;
      remap(target, (tb_map[target] + 1) % 4);
    end
  endtask

  task automatic test_staged_writes();
    int errors_before;
    int queues [$];
    int writes_before;
    errors_before = errors;
    begin_burst();
    hole_timeout = 8'd255;
    for (int q = 0; q < 256; q++)
      if (q % 16 != 15)
        queues.push_back(q);
    burst_queues(queues);
    for (int slot = 0; slot < STAGED_HOLES; slot++)
      stream.push_back(queues[slot % queues.size()] * 4 + FATE_LOST);

    // writes from shortly before the first expiry until the burst has drained
    wait_cycles(16 * 127 - 100);
    writes_before = all_write_cycles.size();
    idle_writes = 0;
    park_events = 0;
    aim_staged = 1'b1;
    while (stream.size() != 0 || dut.windows.urgent != '0 || urgent_in_flight())
      @(posedge core_clk);
    aim_staged = 1'b0;
    end_burst("staged writes");
    $display("staged writes: %0d holes, %0d writes (%0d of idle queues), %0d passed over while staged, at most %0d urgent runs ahead of a head",
             STAGED_HOLES, all_write_cycles.size() - writes_before, idle_writes, park_events, case_runs);
    if (park_events == 0)
      fail("staged writes: no write found its queue staged");
    finish_test("staged_urgent_writes", errors_before);
  endtask

  function automatic bit urgent_in_flight();
    return dut.windows.p2_urgent || dut.windows.p3_urgent || dut.windows.p4_urgent;
  endfunction

  // Writes of one queue's map entry with its current value, one at the host
  // rule's limit after the other, across urgent runs of that queue. Each
  // studied queue holds, twice, an expired hole followed by six ready entries
  // of the same age, so its urgent runs are long enough to be cut; its first
  // write is made a set number of cycles after its urgent pick reaches P4 and
  // its second exactly 900 cycles later.
  int     unchanged_queue [$];
  int     unchanged_delay [$];
  longint unchanged_first [$];
  longint unchanged_due [$];
  int     unchanged_done [$];

  task automatic watch_unchanged();
    foreach (unchanged_queue[i])
      if (unchanged_first[i] == NOT_YET && dut.windows.p4_valid && dut.windows.p4_urgent
          && int'(dut.windows.p4_queue) == unchanged_queue[i]) begin
        unchanged_first[i] = cycle;
        unchanged_due[i]   = cycle + unchanged_delay[i];
      end
  endtask

  task automatic drive_unchanged();
    foreach (unchanged_queue[i])
      if (unchanged_done[i] < 2 && unchanged_due[i] != NOT_YET && cycle >= unchanged_due[i]
          && cycle + 1 - last_write_any >= MAP_SPACING) begin
        remap(unchanged_queue[i], tb_map[unchanged_queue[i]]);
        unchanged_done[i]++;
        unchanged_due[i] = unchanged_done[i] == 2 ? NOT_YET : cycle + HOST_QUEUE_SPACING;
        break;
      end
  endtask

  task automatic test_unchanged_writes();
    int errors_before;
    int queues [$];
    int studied [$];
    int placed;
    int epochs_before;
    int cut;
    errors_before = errors;
    begin_burst();
    for (int q = 0; q < 256; q++)
      if (q % 16 == 7)
        studied.push_back(q);
      else
        queues.push_back(q);
    burst_queues(queues);
    unchanged_queue.delete();
    unchanged_delay.delete();
    unchanged_first.delete();
    unchanged_due.delete();
    unchanged_done.delete();

    // two blocks of each studied queue, 232 tagger slots apart
    placed = 0;
    for (int slot = 0; slot < 900; slot++) begin
      if (slot >= 60 && (slot - 60) % 10 == 0 && placed < 2 * studied.size() && (slot - 60) / 10 % 32 < 16) begin
        stream.push_back(studied[placed % 16] * 4 + FATE_LOST);
        repeat (6) stream.push_back(studied[placed % 16] * 4 + FATE_READY);
        placed++;
      end
      stream.push_back(queues[slot % queues.size()] * 4 + FATE_LOST);
    end
    foreach (studied[i]) begin
      unchanged_queue.push_back(studied[i]);
      unchanged_delay.push_back(i);
      unchanged_first.push_back(NOT_YET);
      unchanged_due.push_back(NOT_YET);
      unchanged_done.push_back(0);
    end
    epochs_before = expected_epochs.size();
    studied_unchanged = 1'b1;
    end_burst("unchanged writes");
    studied_unchanged = 1'b0;

    cut = 0;
    foreach (unchanged_queue[i]) begin
      if (unchanged_done[i] != 2)
        fail($sformatf("unchanged writes: queue %0d written %0d times", unchanged_queue[i], unchanged_done[i]));
      else if (write_cycles[unchanged_queue[i]][$] - write_cycles[unchanged_queue[i]][$ - 1] == HOST_QUEUE_SPACING)
        cut++;
    end
    if (expected_epochs.size() != epochs_before)
      fail("unchanged writes: a write of the current value changed the epoch");
    $display("unchanged writes: %0d queues written twice at the rule's limit, first writes 0 to 15 cycles after the urgent pick",
             cut);
    unchanged_queue.delete();
    finish_test("unchanged_writes", errors_before);
  endtask

  // Release 1.2 counterexamples of the release model, one case each, in a
  // quiet unit. Each trial ends with a write of its queue's own map entry,
  // unchanged, whose hold keeps the next ordinary pick of the queue away for
  // eight cycles, so a head left unarmed meets the armed-head assertion of
  // the windows and, through its expiry, the wait bound.
  int     model_queue = NOT_YET;
  longint model_request;
  longint model_write;
  longint model_p4 [$];
  longint model_pop [$];
  longint model_staged;

  task automatic watch_model();
    if (model_queue == NOT_YET)
      return;
    if (dut.windows.p4_valid && int'(dut.windows.p4_queue) == model_queue)
      model_p4.push_back(cycle);
    if (dut.windows.pick_pop && int'(dut.windows.pick_head.number) == model_queue)
      model_pop.push_back(cycle);
    if (model_staged == NOT_YET && dut.windows.urgent_valid && int'(dut.windows.urgent_queue) == model_queue)
      model_staged = cycle;
  endtask

  task automatic drive_model();
    if (model_queue == NOT_YET)
      return;
    if (model_request != NOT_YET && cycle >= model_request) begin
      order_frame(3, 0, index_of(model_queue), 64, FATE_LOST);
      model_request = NOT_YET;
    end
    if (model_write != NOT_YET && cycle >= model_write && cycle + 1 - last_write_any >= MAP_SPACING) begin
      remap(model_queue, tb_map[model_queue]);
      model_write = NOT_YET;
    end
  endtask

  task automatic model_begin(input int queue);
    model_queue   = queue;
    model_request = NOT_YET;
    model_write   = NOT_YET;
    model_staged  = NOT_YET;
    model_p4.delete();
    model_pop.delete();
  endtask

  task automatic model_wait(input int cycles);
    longint start;
    start = cycle;
    while (cycle < start + cycles)
      @(posedge core_clk);
  endtask


  // With no value pending the sequencer runs fence sweep steps of four cycles
  // behind an idle cycle, and a value ready in a sweep step waits for its end.
  // sequencer_idle_at is an idle cycle of that rhythm, set in observe, whose
  // count runs one ahead of the cycle that the case tasks read.
  longint sequencer_idle_at;

  function automatic bit sequencer_idle_in(input longint at);
    return (at + 1 - sequencer_idle_at) % 5 == 0;
  endfunction

  // the lost frame of a trial leaves as a hole, within the bound
  task automatic model_end(input string name);
    int frame;
    frame = frame_count - 1;
    guard_release(frame);
    if (f_queue[frame] != model_queue || f_kind[frame] != KIND_HOLE)
      fail($sformatf("%s: the lost frame of queue %0d not released as a hole", name, model_queue));
    model_queue = NOT_YET;
  endtask

  task automatic guard_release(input int frame);
    longint start;
    start = cycle;
    while (f_kind[frame] == NOT_YET && cycle < start + WAIT_LIMIT)
      @(posedge core_clk);
  endtask

  // arm_at_reservation: a reservation into an idle empty queue, with the
  // write's hold starting two cycles before to four cycles after it
  task automatic test_arm_at_reservation();
    int errors_before;
    errors_before = errors;
    clean_fates(1'b1);
    hold_marks = 1'b1;
    for (int offset = -2; offset <= 4; offset++) begin
      model_begin(32 + offset + 2);
      wait_cycles(2);
      // request taken in the next cycle, reserved three cycles later; the
      // write is taken three cycles after it is presented when no sweep step
      // runs then, and step 0 is the cycle after the take
      while (!sequencer_idle_in(cycle + 6 + offset))
        @(posedge core_clk);
      model_request = cycle + 3;
      model_write   = cycle + 6 + offset - WRITE_TO_TAKE;
      model_wait(40);
      if (f_grant[frame_count - 1] - 1 - (apply_cycles[model_queue][$] + 1) != -offset)
        fail($sformatf("arm at reservation: reservation %0d cycles after step 0, planned %0d",
                       f_grant[frame_count - 1] - 1 - (apply_cycles[model_queue][$] + 1), -offset));
      model_end("arm at reservation");
      drain("arm at reservation");
    end
    finish_test("arm_at_reservation", errors_before);
  endtask

  // arm_last_release and arm_write_same_cycle: an ordinary run releases the
  // one reserved entry E - 1 of its queue, and E is reserved from the cycle of
  // the pick's table read to two cycles after the decision that releases
  // E - 1; step 0 of the write comes two cycles after that decision, so the
  // read of E is made under the hold and no pick of the queue follows until
  // step 9
  task automatic test_arm_last_release();
    int errors_before;
    int previous;
    int offset;
    bit covered [int];
    string seen;
    errors_before = errors;
    clean_fates(1'b1);
    hold_marks = 1'b1;
    seen = "";
    for (int delay = 0; delay < 14; delay++) begin
      model_begin(40 + delay);
      fill_queue(40 + delay, 1, 64, 2);
      previous = directed_frames[0];
      f_end_bad[previous] = 1'b0;

      // the end report completes E - 1 and wakes the queue; the pick follows
      // at a fixed latency in a quiet unit
      model_p4.delete();
      model_pop.delete();
      // the write is presented in cycle + 11 and taken three cycles later when
      // no sweep step runs then
      while (!sequencer_idle_in(cycle + 13))
        @(posedge core_clk);
      deliver_end(previous);
      model_request = cycle + delay;
      model_write   = cycle + 12 - WRITE_TO_TAKE;
      model_wait(60);
      if (model_pop.size() == 0 || apply_cycles[model_queue][$] + 1 - (f_release_at[previous] - 2) != 2)
        fail($sformatf("arm last release: step 0 of the write %0d cycles after the decision that releases E - 1, not 2",
                       apply_cycles[model_queue][$] + 1 - (f_release_at[previous] - 2)));
      offset = int'(f_grant[frame_count - 1] - 1 - (f_release_at[previous] - 2));
      covered[offset] = 1'b1;
      seen = {seen, $sformatf(" %0d", offset)};
      if (f_kind[previous] != KIND_READY)
        fail("arm last release: E - 1 not released ready");
      model_end("arm last release");
      drain("arm last release");
    end
    $display("arm last release: reservations at%s cycles from the decision that releases E - 1", seen);
    for (int o = -4; o <= 2; o++)
      if (!covered.exists(o))
        fail($sformatf("arm last release: no reservation at offset %0d", o));
    finish_test("arm_last_release", errors_before);
  endtask

  // arm_pick_in_fifo: the end report of E - 1 is written in the cycle of its
  // second look, so WAKE stays set when the run releases it, and the pick of
  // the emptied queue that follows meets the reservation of E from before its
  // table read to its pop
  task automatic test_arm_pick_in_fifo();
    int errors_before;
    int previous;
    int offset;
    bit covered [int];
    string seen;
    errors_before = errors;
    clean_fates(1'b1);
    hold_marks = 1'b1;
    seen = "";
    for (int delay = 4; delay < 18; delay++) begin
      model_begin(60 + delay);
      fill_queue(60 + delay, 1);
      previous = directed_frames[0];
      f_verdict[previous] = 1;
      f_end_bad[previous] = 1'b0;
      model_p4.delete();
      model_pop.delete();
      deliver_verdict(previous);
      while (model_p4.size() == 0 && cycle < f_grant[previous] + 200)
        @(posedge core_clk);
      deliver_end(previous);
      model_request = cycle + delay;
      while (model_pop.size() < 2 && cycle < f_grant[previous] + 400)
        @(posedge core_clk);
      model_write = cycle;
      model_wait(60);
      if (model_p4.size() < 2)
        fail("arm pick in fifo: no pick of the emptied queue");
      else begin
        offset = int'(f_grant[frame_count - 1] - 1 - (model_p4[1] - 4));
        covered[offset] = 1'b1;
        seen = {seen, $sformatf(" %0d", offset)};
      end
      model_end("arm pick in fifo");
      drain("arm pick in fifo");
    end
    $display("arm pick in fifo: reservations at t +%s, t the P0 cycle of the pick of the emptied queue", seen);
    for (int o = 3; o <= 5; o++)
      if (!covered.exists(o))
        fail($sformatf("arm pick in fifo: no reservation at t + %0d", o));
    finish_test("arm_pick_in_fifo", errors_before);
  endtask

  // stage_passes_held: A and B are tagged in one tick and expire in one
  // sweeper read, so A is staged with B behind it in the urgent FIFO; the
  // write of A is presented from the sweeper read of their index on, so that
  // its step 0 falls from before A's staging to two cycles after it. In every
  // trial in which A is still staged at step 0, B must be picked during A's
  // hold and A released after it.
  task automatic test_stage_passes_held();
    int     errors_before;
    int     first;
    int     queue_a;
    int     queue_b;
    int     held_trials;
    int     at_staging;
    longint expiry;
    longint step0;
    longint b_pick;
    int     offset;
    bit     covered [int];
    errors_before = errors;
    clean_fates(1'b1);
    hold_marks = 1'b1;
    hole_timeout = 8'd0;
    held_trials = 0;
    at_staging = 0;
    for (int trial = 0; trial < 48 && covered.size() < 7; trial++) begin
      queue_a = 8 * (8 + trial % 24);
      queue_b = queue_a + 1;
      while (dut.windows.prescale != 4'd0)
        @(posedge core_clk);
      first = frame_count;
      order_frame(0, 0, index_of(queue_a), 64, FATE_LOST);
      order_frame(1, 0, index_of(queue_b), 64, FATE_LOST);
      while (frame_count < first + 2)
        @(posedge core_clk);
      model_begin(queue_a);

      // the cycle before the first read of their index after the expiry
      expiry = f_grant[first] - 1 + 16 * (clamped_timeout() + 1);
      while (!(cycle >= expiry - 17 && int'(dut.windows.sweep_index) == queue_a / 8 - 1))
        @(posedge core_clk);
      // step 0 from 2 cycles before A's staging to 4 after, each at least
      // once; a write is taken three cycles after it is presented only when
      // no sweep step of the sequencer runs then
      offset = NOT_YET;
      for (int k = 1; k < 8 && offset == NOT_YET; k++)
        if (!covered.exists(k) && sequencer_idle_in(cycle + k + 2))
          offset = k;
      if (offset == NOT_YET)
        offset = 1;
      model_write = cycle + offset + 2 - WRITE_TO_TAKE;
      while (model_write != NOT_YET)
        @(posedge core_clk);
      while (apply_cycles[queue_a].size() == 0 || apply_cycles[queue_a][$] < write_cycles[queue_a][$])
        @(posedge core_clk);
      step0 = apply_cycles[queue_a][$] + 1;
      b_pick = NOT_YET;
      while ((f_kind[first] == NOT_YET || f_kind[first + 1] == NOT_YET) && cycle < step0 + 300) begin
        @(posedge core_clk);
        if (b_pick == NOT_YET && dut.windows.p4_valid && dut.windows.p4_urgent && int'(dut.windows.p4_queue) == queue_b)
          b_pick = cycle;
      end
      if (f_kind[first] != KIND_HOLE || f_kind[first + 1] != KIND_HOLE)
        fail($sformatf("stage passes held: A and B not released as holes (queues %0d and %0d, kinds %0d and %0d)",
                       f_queue[first], f_queue[first + 1], f_kind[first], f_kind[first + 1]));
      else if (model_staged == NOT_YET || f_release_at[first] - 2 < step0 || model_staged - step0 > 7)
        $display("stage passes held: write presented %0d cycles after the read, A not staged during the hold", offset);
      else begin
        held_trials++;
        if (step0 == model_staged)
          at_staging++;
        if (step0 - model_staged == offset - 3)
          covered[offset] = 1'b1;
        $display("stage passes held: write presented %0d cycles after the read, step 0 %0d cycles after A is staged, B picked in step %0d, A released in step %0d",
                 offset, step0 - model_staged, b_pick - 4 - step0, f_release_at[first] - 2 - step0);
        if (b_pick == NOT_YET || b_pick - 4 - step0 > 8)
          fail("stage passes held: B not picked during the hold of A");
        if (f_release_at[first] - 2 - step0 <= 8)
          fail("stage passes held: A released during its hold");
      end
      model_queue = NOT_YET;
      drain("stage passes held");
    end
    if (at_staging == 0 || covered.size() < 7)
      fail($sformatf("stage passes held: %0d of 7 offsets of step 0 from A's staging reached, %0d at the staging (%0d held)",
                     covered.size(), at_staging, held_trials));

    // A alone: nothing waits behind it, so the stage holds no other queue
    // while A is parked, and A must leave the park register after its hold
    held_trials = 0;
    for (int trial = 0; trial < 16 && held_trials < 3; trial++) begin
      queue_a = 8 * (8 + trial);
      while (dut.windows.prescale != 4'd0)
        @(posedge core_clk);
      first = frame_count;
      order_frame(0, 0, index_of(queue_a), 64, FATE_LOST);
      while (frame_count < first + 1)
        @(posedge core_clk);
      model_begin(queue_a);
      expiry = f_grant[first] - 1 + 16 * (clamped_timeout() + 1);
      while (!(cycle >= expiry - 17 && int'(dut.windows.sweep_index) == queue_a / 8 - 1))
        @(posedge core_clk);
      offset = 4;
      for (int k = 3; k < 8; k++)
        if (sequencer_idle_in(cycle + k + 2)) begin
          offset = k;
          break;
        end
      model_write = cycle + offset + 2 - WRITE_TO_TAKE;
      while (model_write != NOT_YET)
        @(posedge core_clk);
      while (apply_cycles[queue_a].size() == 0 || apply_cycles[queue_a][$] < write_cycles[queue_a][$])
        @(posedge core_clk);
      step0 = apply_cycles[queue_a][$] + 1;
      guard_release(first);
      if (f_kind[first] != KIND_HOLE)
        fail($sformatf("stage passes held: A alone not released as a hole (queue %0d, kind %0d)", queue_a, f_kind[first]));
      else if (model_staged != NOT_YET && f_release_at[first] - 2 >= step0 && model_staged <= step0) begin
        held_trials++;
        $display("stage passes held: A alone staged %0d cycles before step 0, released in step %0d",
                 step0 - model_staged, f_release_at[first] - 2 - step0);
        if (f_release_at[first] - 2 - step0 <= 8)
          fail("stage passes held: A alone released during its hold");
      end
      model_queue = NOT_YET;
      drain("stage passes held");
    end
    if (held_trials == 0)
      fail("stage passes held: A alone never staged at step 0");
    finish_test("stage_passes_held", errors_before);
  endtask

  // sweep_served_entry: an armed head becomes ready close to its expiry and
  // is released by an ordinary run. The release model's counterexample is the
  // decision that releases the head in the cycle before the sweeper's first
  // check that finds the head's word expired. Each trial places that decision
  // from 64 cycles before that check to 31 after it, from the first check of
  // the queue's index with the word old and from the latency from the end
  // report to the decision that the trials before it measured, so every seed
  // reaches the counterexample. No push may find a served or young head.
  longint now_tick_at;
  longint held_index_at;
  int     held_index_value;
  longint served_checks [$];
  longint served_decisions [$];

  always @(posedge core_clk)
    if (!core_reset) begin
      if (int'(dut.windows.now) != now_history[(cycle + 4095) % 4096])
        now_tick_at = cycle;
      held_index_at    = cycle;
      held_index_value = int'(dut.windows.hole_held_index);
      if (model_queue != NOT_YET) begin
        if (int'(dut.windows.hole_held_index) == model_queue / 8 && dut.windows.hole_old[model_queue % 8])
          served_checks.push_back(cycle);
        if (dut.windows.rel_valid && int'(dut.windows.rel_queue) == model_queue)
          served_decisions.push_back(cycle - 1);
      end
    end

  task automatic test_sweep_served_entry();
    int     errors_before;
    int     frame;
    int     pushes_before;
    int     stamp;
    int     latency;
    int     offset;
    int     reached;
    int     near;
    longint old_at;
    longint check;
    longint delivered;
    errors_before = errors;
    clean_fates(1'b1);
    hold_marks = 1'b1;
    hole_timeout = 8'd0;
    pushes_before = served_pushes;
    latency = 20;
    reached = 0;
    near = 0;
    for (int trial = 0; trial < 96; trial++) begin
      model_begin(160 + trial % 64);
      served_checks.delete();
      served_decisions.delete();
      fill_queue(160 + trial % 64, 1);
      frame = directed_frames[0];
      f_verdict[frame] = 1;
      f_end_bad[frame] = 1'b0;
      deliver_verdict(frame);

      // the word is old in a check of cycle n when now of n + 1 exceeds the
      // stamp by more than the timeout; the queue's index is checked every 32 cycles
      stamp  = now_history[(f_grant[frame] - 1) % 4096];
      old_at = now_tick_at + 16 * int'(8'(stamp + clamped_timeout() + 1 - now_history[now_tick_at % 4096])) - 1;
      check  = held_index_at + (model_queue / 8 - held_index_value + 32) % 32;
      while (check < old_at)
        check += 32;
      delivered = check - 1 - latency + trial - 64;
      while (cycle < delivered)
        @(posedge core_clk);
      delivered = cycle;
      deliver_end(frame);
      guard_release(frame);
      if (trial < 60 && f_kind[frame] == KIND_READY)
        latency = int'(f_release_at[frame] - 2 - delivered);

      // the decision against the checks that found the word old
      foreach (served_checks[i]) begin
        offset = int'(served_checks[i] - (f_release_at[frame] - 2));
        if (offset == 1)
          reached++;
        if (offset >= -1 && offset <= 4)
          near++;
      end
      model_queue = NOT_YET;
      drain("sweep served entry");
    end
    $display("sweep served entry: %0d trials decide the release in the cycle before a check that finds the word old, %0d within four cycles of one, %0d pushes of a served head",
             reached, near, served_pushes - pushes_before);
    if (reached == 0)
      fail("sweep served entry: no release decided in the cycle before a check that finds the word old");
    finish_test("sweep_served_entry", errors_before);
  endtask

  // Map writes on a schedule of their own: cycle, queue and port of each,
  // presented in the cycle named.
  longint scheduled_at [$];
  int     scheduled_queue [$];
  int     scheduled_port [$];

  task automatic schedule_write(input longint at, input int queue, input int port);
    scheduled_at.push_back(at);
    scheduled_queue.push_back(queue);
    scheduled_port.push_back(port);
  endtask

  task automatic drive_scheduled();
    if (cycle + 1 >= scheduled_at[0]) begin
      if (cycle + 1 - last_write_any < MAP_SPACING)
        fail($sformatf("scheduled map write of queue %0d %0d cycles after the last", scheduled_queue[0],
                       cycle + 1 - last_write_any));
      remap(scheduled_queue[0], scheduled_port[0]);
      void'(scheduled_at.pop_front());
      void'(scheduled_queue.pop_front());
      void'(scheduled_port.pop_front());
    end
  endtask

  // every written value is applied or replaced, and the map ends at the last
  // written port of every queue
  task automatic settle_map(input string name, input int queues [$], input int limit);
    longint start;
    start = cycle;
    while ((scheduled_at.size() != 0 || !map_settled()) && cycle < start + limit)
      @(posedge core_clk);
    // the MAP word is written in step 7 of the last application
    wait_cycles(10);
    if (mv_count != 0 || map_pending_count != 0)
      fail($sformatf("%s: %0d map values still pending, map_pending_count %0d, %0d cycles after the last write",
                     name, mv_count, map_pending_count, cycle - last_write_any));
    foreach (queues[i])
      if (mv_applied_port[queues[i]] != tb_map[queues[i]] || int'(dut.windows.map_cells[queues[i]].port) != tb_map[queues[i]])
        fail($sformatf("%s: queue %0d last written port %0d, applied %0d, MAP word holds %0d", name, queues[i],
                       tb_map[queues[i]], mv_applied_port[queues[i]], dut.windows.map_cells[queues[i]].port));
  endtask

  // Queues 0 to 16 are written 25 cycles apart and then again, so the second
  // values wait for the 900 cycles after the first and fall due from cycle 902
  // on, and from cycle 871 forty writes of new queues come at the fastest host
  // rate. Traffic runs on queues 1 to 63 meanwhile.
  task automatic test_held_map_writes();
    int     errors_before;
    int     queues [$];
    int     applied_before;
    longint start;
    errors_before = errors;
    clean_fates(1'b1);
    host_rule_waived = 1'b1;
    index_base = 1;
    index_span = 63;
    traffic    = 1'b1;
    remap_percent = 0;
    applied_before = all_apply_cycles.size();
    start = cycle + 10;
    for (int q = 0; q < 17; q++) begin
      schedule_write(start + 25 * q, q, (tb_map[q] + 1) % 4);
      queues.push_back(q);
    end
    for (int q = 0; q < 17; q++)
      schedule_write(start + 425 + 25 * q, q, (tb_map[q] + 2) % 4);
    for (int k = 0; k < 40; k++) begin
      schedule_write(start + 871 + 25 * k, 17 + k, (tb_map[17 + k] + 1 + k % 3) % 4);
      queues.push_back(17 + k);
    end
    settle_map("held map writes", queues, 4000);
    traffic = 1'b0;
    if (all_apply_cycles.size() - applied_before != 74)
      fail($sformatf("held map writes: %0d of 74 values applied", all_apply_cycles.size() - applied_before));
    foreach (queues[i])
      if (queues[i] < 17 && apply_cycles[queues[i]].size() < 2)
        fail($sformatf("held map writes: queue %0d applied %0d times", queues[i], apply_cycles[queues[i]].size()));
    if (case_apply_backlog < 10)
      fail($sformatf("held map writes: at most %0d values pending at a take", case_apply_backlog));
    drain("held map writes");
    host_rule_waived = 1'b0;
    remap_percent = 3;
    finish_test("held_map_writes", errors_before);
  endtask

  // A value held for the 900 cycles after its queue's last application is
  // followed by a later write of the queue, presented from 4 cycles before to
  // 8 after the earliest cycle of the held value's application, and once 400
  // cycles before it. The newer value must replace the held one or follow it
  // 900 cycles later; in even trials it equals the port in use.
  task automatic test_replaced_map_writes();
    int     errors_before;
    int     queue;
    int     queues [$];
    int     first_port;
    int     newer_port;
    longint first_apply;
    longint newer_write;
    longint held_apply;
    int     offsets [$];
    int     earlier;
    int     replaced;
    int     followed;
    string  seen;
    errors_before = errors;
    clean_fates(1'b1);
    host_rule_waived = 1'b1;
    index_base = 100;
    index_span = 16;
    traffic    = 1'b1;
    remap_percent = 0;
    case_arrival_at_take = 0;
    replaced = 0;
    followed = 0;
    seen = "";
    offsets.push_back(-400);
    for (int offset = -4; offset <= 8; offset++)
      offsets.push_back(offset);
    foreach (offsets[i]) begin
      queue = 100 + i;
      queues.push_back(queue);
      first_port = (tb_map[queue] + 1) % 4;
      earlier = apply_cycles[queue].size();
      schedule_write(cycle + 2 > last_write_any + MAP_SPACING ? cycle + 2 : last_write_any + MAP_SPACING, queue, first_port);
      while (apply_cycles[queue].size() == earlier)
        @(posedge core_clk);
      first_apply = apply_cycles[queue][$];
      schedule_write(first_apply + 100, queue, (first_port + 1) % 4);
      newer_port = i % 2 == 0 ? first_port : (first_port + 2) % 4;
      newer_write = first_apply + APPLY_QUEUE + offsets[i];
      schedule_write(newer_write, queue, newer_port);
      settle_map("replaced map writes", queues, 3000);
      if (apply_cycles[queue].size() - earlier < 2) begin
        fail($sformatf("replaced map writes: queue %0d applied %0d times", queue, apply_cycles[queue].size() - earlier));
        continue;
      end
      held_apply = apply_cycles[queue][earlier + 1];
      if (apply_cycles[queue].size() - earlier == 2) begin
        replaced++;
        if (newer_write + WRITE_TO_TAKE - 1 >= held_apply)
          fail($sformatf("replaced map writes: queue %0d written in cycle %0d, registered no earlier than its application in %0d, and not applied again",
                         queue, newer_write, held_apply));
      end else begin
        followed++;
        if (newer_write + WRITE_TO_TAKE - 1 < held_apply)
          fail($sformatf("replaced map writes: queue %0d applied %0d times with its newer value written before the held one was applied",
                         queue, apply_cycles[queue].size() - earlier));
      end
      seen = {seen, $sformatf(" %0d", newer_write + WRITE_TO_TAKE - 1 - held_apply)};
    end
    traffic = 1'b0;
    $display("replaced map writes: newer value registered at%s cycles from the application of the held one, %0d replaced it, %0d followed it, %0d in the cycle of the take",
             seen, replaced, followed, case_arrival_at_take);
    if (case_arrival_at_take == 0 || replaced == 0 || followed == 0)
      fail("replaced map writes: no newer value registered in the cycle of the take, or none on either side of it");
    drain("replaced map writes");
    host_rule_waived = 1'b0;
    remap_percent = 3;
    finish_test("replaced_map_writes", errors_before);
  endtask

  // The hole-burst limit without map writes: a burst at the ceiling drives the
  // urgent backlog ahead of a head towards the 131 runs at which the bound
  // reaches 2,655 cycles (29.50 us). No map write is made.
  // The backlog grows only while holes are tagged at the tagger's limit. Every
  // lost frame keeps its chain until the drain and a request leaves 64 cells
  // spare, so the stream takes one-cell chains and stops at 1,984 holes, the
  // most that the 2,048 cells hold.
  localparam int LIMIT_HOLES = CELLS - 64;

  task automatic test_burst_limit();
    int errors_before;
    int holes;
    int writes_before;
    int waits_before;
    int queues [$];
    errors_before = errors;
    writes_before = all_write_cycles.size();
    begin_burst();
    hole_timeout = 8'd255;
    remap_percent = 0;
    plain_chains = 1'b1;
    waits_before = cell_waits;
    if (!$value$plusargs("limit_holes=%d", holes))
      holes = LIMIT_HOLES;
    for (int q = 0; q < 256; q++)
      if (q % 16 != 15)
        queues.push_back(q);
    burst_queues(queues);
    // no end report follows a hole, so no mark holds the tagger and the holes
    // are tagged four cycles apart, faster than urgent runs of four reads
    rewake = 1'b0;
    for (int slot = 0; slot < holes; slot++)
      stream.push_back(queues[slot % queues.size()] * 4 + FATE_LOST);
    end_burst("burst limit");
    $display("burst limit: %0d holes, at most %0d urgent runs ahead of a head, longest wait %0d cycles (%0.2f us) against a bound of %0d",
             holes, case_runs, case_longest, real'(case_longest) / 90.0, case_longest_bound);
    if (all_write_cycles.size() != writes_before)
      fail("burst limit: a map write was made");
    if (cell_waits != waits_before)
      fail($sformatf("burst limit: tag requests waited %0d parser cycles for cells, so the holes were not tagged at the tagger's limit",
                     cell_waits - waits_before));
    if (case_runs < 110)
      fail($sformatf("burst limit: at most %0d urgent runs ahead of a head, short of the limit", case_runs));
    if (case_longest > 2655 && case_runs <= 131)
      fail($sformatf("burst limit: longest wait %0d cycles within the limit of 131 runs", case_longest));
    plain_chains = 1'b0;
    remap_percent = 3;
    finish_test("burst_limit_no_writes", errors_before);
  endtask

  // HOLE_TIMEOUT lowered from the ceiling to the floor while 480 holes wait:
  // every hole older than 85 ticks expires at once, and those holes count as
  // urgent runs ahead of the others. Each frame is held to the bound of the
  // ceiling, which was in force during its wait.
  task automatic test_lowered_timeout();
    int     errors_before;
    int     queues [$];
    int     first;
    int     at_once;
    longint lowered;
    errors_before = errors;
    begin_burst();
    hole_timeout = 8'd255;
    remap_percent = 0;
    for (int q = 0; q < 256; q++)
      if (q % 16 != 15)
        queues.push_back(q);
    burst_queues(queues);
    first = frame_count;
    for (int slot = 0; slot < 480; slot++)
      stream.push_back(queues[slot % queues.size()] * 4 + FATE_LOST);

    // lowered when the first hole is 116 ticks old
    while (frame_count == first)
      @(posedge core_clk);
    while (cycle < f_grant[first] + 16 * 116)
      @(posedge core_clk);
    hole_timeout = 8'd85;
    lowered = cycle;
    at_once = 0;
    for (int frame = first; frame < frame_count; frame++)
      if (f_kind[frame] == NOT_YET && cycle - f_grant[frame] > 16 * 86)
        at_once++;
    end_burst("lowered timeout");
    $display("lowered timeout: %0d holes older than the new timeout when it was lowered, at most %0d urgent runs ahead of a head, longest wait %0d cycles against a bound of %0d (%s)",
             at_once, case_runs, case_longest, case_longest_bound, case_longest_detail);
    if (at_once < 100)
      fail($sformatf("lowered timeout: only %0d holes expired at once", at_once));
    remap_percent = 3;
    hole_timeout = 8'd0;
    finish_test("lowered_timeout", errors_before);
  endtask

  // random traffic
  task automatic test_random(input string name, input int cycles, input int timeout_register,
                             input int span, input int base);
    int errors_before;
    errors_before = errors;
    hole_timeout         = 8'(timeout_register);
    clean_fates(1'b0);
    traffic              = 1'b1;
    hold_marks           = 1'b0;
    index_span           = span;
    index_base           = base;
    hole_age_min         = 1 << 30;
    hole_age_max         = 0;
    wait_cycles(cycles);
    drain(name);
    $display("%s: %0d frames, %0d released, %0d dropped, %0d holes (age %0d to %0d cycles), %0d refused, %0d stale, %0d fence discards, longest wait %0d cycles",
             name, frame_count, tb_released[KIND_READY], tb_released[KIND_DROPPED], tb_released[KIND_HOLE],
             hole_age_min, hole_age_max, tb_refused, tb_stale, tb_fence_discards, max_wait);
    finish_test(name, errors_before);
  endtask

  // exception frames, tagger pause and the empty flag
  task automatic test_pause();
    int errors_before;
    int granted;
    errors_before = errors;
    tagger_pause = 1'b1;
    wait_cycles(4);
    if (!windows_empty)
      fail("windows not empty before the pause test");
    granted = frame_count;
    for (int p = 0; p < 4; p++)
      order_frame(p, 2 + p, 1000 + p, 80);
    wait_cycles(50);
    if (frame_count != granted)
      fail("grant while the tagger is paused");
    if (!windows_empty)
      fail("windows not empty while paused with requests waiting");
    tagger_pause = 1'b0;
    wait_cycles(3);
    tagger_pause = 1'b1;
    wait_cycles(20);
    if (frame_count == granted)
      fail("no grant after the pause was cleared");
    tagger_pause = 1'b0;
    drain("pause");
    if (!windows_empty)
      fail("windows not empty after exception frames");
    finish_test("exception_and_pause", errors_before);
  endtask

  // windows_empty falls when a request is taken and rises two cycles after the
  // descriptor of the last entry, one cycle earlier for an entry without one,
  // and two cycles after the free list takes the last chain the window frees
  task automatic test_empty_flag();
    int errors_before;
    int frame;
    int expected;
    errors_before = errors;
    clean_fates(1'b1);
    for (int variant = 0; variant < 3; variant++) begin
      wait_cycles(4);
      if (!windows_empty)
        fail("windows not empty before the empty flag case");
      frame = frame_count;
      if (variant == 0)
        order_frame(1, 4, 0, 80);
      else begin
        fill_queue(150 + variant, 1);
        f_verdict[frame] = 3;
        if (variant == 2) begin
          deliver_end(frame);
          wait_cycles(40);
          free_ready_percent = 0;
        end
        deliver_verdict(frame);
        wait_cycles(40);
        if (variant == 2) begin
          wait_cycles(1000);
          if (windows_empty || window_owed != 1)
            fail("empty flag: the chain of a dropped entry is not waiting for the free list");
          free_ready_percent = 70;
        end
      end
      drain("empty flag");
      expected = variant == 0 ? f_release_at[frame] + 3 : variant == 1 ? f_release_at[frame] + 2 : last_free_cycle + 2;
      if (frame >= frame_count)
        fail("empty flag: no frame granted");
      else if (f_kind[frame] != (variant == 0 ? KIND_READY : KIND_DROPPED) || f_accepted[frame] != (variant != 1))
        fail($sformatf("empty flag: frame released as kind %0d, accepted %0d", f_kind[frame], f_accepted[frame]));
      else if (empty_rise_cycle != expected)
        fail($sformatf("empty flag: rises %0d cycles after the release, the descriptor was %0d and the free request %0d cycles after it",
                       empty_rise_cycle - f_release_at[frame], last_descriptor_cycle - f_release_at[frame],
                       last_free_cycle - f_release_at[frame]));
    end
    finish_test("empty_flag", errors_before);
  endtask

  // every stale answer counts, also of a report of length 0, and a late drop
  // verdict counts as late and not as a verdict drop
  task automatic test_counting();
    int errors_before;
    int frame;
    int stale_before;
    int late_before;
    int drops_before;
    errors_before = errors;
    clean_fates(1'b1);

    // drop verdict for a live entry, then a stale end report of length 0
    stale_before = dut_stale;
    late_before  = dut_events[CNT_LATE_VERDICTS];
    drops_before = dut_events[CNT_VERDICT_DROPS];
    fill_queue(130, 1, 0);
    frame = directed_frames[0];
    f_verdict[frame] = 3;
    deliver_verdict(frame);
    wait_cycles(40);
    if (f_kind[frame] != KIND_DROPPED)
      fail("counting: a drop verdict did not release its entry as dropped");
    deliver_end(frame);
    wait_cycles(40);
    if (!f_answered[frame] || f_accepted[frame])
      fail("counting: an end report of length 0 after the release was not answered stale");
    if (dut_stale - stale_before != 1)
      fail($sformatf("counting: %0d stale events for one stale end report of length 0", dut_stale - stale_before));
    if (dut_events[CNT_VERDICT_DROPS] - drops_before != 1 || dut_events[CNT_LATE_VERDICTS] - late_before != 0)
      fail("counting: a drop verdict for a live entry not counted as exactly one verdict drop");

    // bad end report first, then a late drop verdict
    late_before  = dut_events[CNT_LATE_VERDICTS];
    drops_before = dut_events[CNT_VERDICT_DROPS];
    fill_queue(131, 1);
    frame = directed_frames[0];
    f_verdict[frame] = 3;
    f_end_bad[frame] = 1'b1;
    deliver_end(frame);
    wait_cycles(40);
    if (f_kind[frame] != KIND_DROPPED || !f_accepted[frame])
      fail("counting: a bad end report did not release its entry as dropped");
    deliver_verdict(frame);
    wait_cycles(40);
    if (dut_events[CNT_LATE_VERDICTS] - late_before != 1 || dut_events[CNT_VERDICT_DROPS] - drops_before != 0)
      fail("counting: a late drop verdict not counted as exactly one late verdict");

    // accepted end report of length 0, then a drop verdict; the window frees no cell
    drops_before = dut_events[CNT_VERDICT_DROPS];
    fill_queue(132, 1, 0);
    frame = directed_frames[0];
    f_verdict[frame] = 3;
    deliver_end(frame);
    wait_cycles(40);
    deliver_verdict(frame);
    wait_cycles(40);
    if (f_kind[frame] != KIND_DROPPED || !f_accepted[frame])
      fail("counting: an accepted report of length 0 and a drop verdict did not give a dropped release");
    if (dut_events[CNT_VERDICT_DROPS] - drops_before != 1)
      fail("counting: a drop verdict after an accepted end report not counted");

    drain("counting");
    finish_test("counting", errors_before);
  endtask

  // The models forget every frame, request, mark and chain at a core reset in
  // mid-traffic, because the unit forgets them, and the counts of the models
  // restart from the unit's counters.
  task automatic forget_traffic();
    stream.delete();
    stream_paused = 1'b0;
    marks_paused  = 1'b0;
    rewake        = 1'b0;
    clear_trials();
    trial_waiting.delete();
    pending_remaps.delete();
    scheduled_at.delete();
    scheduled_queue.delete();
    scheduled_port.delete();
    for (int q = 0; q < 256; q++)
      in_burst[q] = 1'b0;
    for (int p = 0; p < 4; p++) begin
      orders[p].delete();
      requesting[p] = 1'b0;
      end_list[p].delete();
      end_presented[p] = NOT_YET;
      answer_wait[p].delete();
    end
    lookups.delete();
    granted_frames.delete();
    ready_release_frame.delete();
    ready_release_cycle.delete();
    for (int w = 0; w < 4; w++) begin
      port_queue[w].delete();
      port_epoch[w].delete();
      mac_queue[w].delete();
    end
    first_free.delete();
    for (int c = 0; c < CELLS; c++) begin
      first_free.push_back(c);
      chain_owner[c] = NOT_YET;
    end
    cells_free  = CELLS;
    window_owed = 0;
    expected_epochs.delete();
    tb_refused        = dut_refused;
    tb_stale          = dut_stale;
    tb_fence_discards = dut_fence;
    tb_descriptors    = dut_events[CNT_RELEASED];
    tb_released[KIND_DROPPED] = dut_events[CNT_DROPPED_RELEASES];
    tb_released[KIND_HOLE]    = dut_events[CNT_HOLE_TIMEOUTS];
    tb_late           = dut_events[CNT_LATE_VERDICTS];
    tb_late_drops     = 0;
    tb_drop_verdicts  = dut_events[CNT_VERDICT_DROPS];
    tag_request_valid <= '0;
    end_valid         <= '0;
    verdict_valid     <= 1'b0;
    map_write_valid   <= 1'b0;
  endtask

  // A core reset while urgent runs wait, picks are in flight and held map
  // values are pending, then tag requests and a map write from the first
  // cycle after it and a second burst. Nothing of before the reset may come
  // out, no value written before it may be applied, and every wait after it
  // keeps its bound.
  task automatic test_reset_mid_traffic();
    int     errors_before;
    int     queues [$];
    int     writes;
    int     guard;
    longint start;
    errors_before = errors;
    begin_burst();
    remap_percent = 0;
    host_rule_waived = 1'b1;
    for (int q = 0; q < 256; q++)
      if (q % 16 != 14)
        queues.push_back(q);
    burst_queues(queues);
    for (int slot = 0; slot < 900; slot++)
      stream.push_back(queues[slot % queues.size()] * 4 + FATE_LOST);

    // the sixteen idle queues written in turn every 25 cycles, so their later values wait
    start = cycle + 10;
    for (int k = 0; k < 72; k++)
      schedule_write(start + 25 * k, 16 * (k % 16) + 14, (k + 1) % 4);
    guard = 0;
    while (!(dut.windows.urgent_count > 9'd1 && dut.windows.urgent != '0 && urgent_in_flight() && mv_count > 2)
           && guard < 20000) begin
      @(posedge core_clk);
      guard++;
    end
    if (guard >= 20000)
      fail("reset mid traffic: no cycle with urgent work, a pick in flight and pending map values");
    $display("reset mid traffic: core reset in cycle %0d with %0d urgent FIFO entries, %0d map values pending, %0d frames outstanding",
             cycle, dut.windows.urgent_count, mv_count, tb_outstanding);
    writes = all_write_cycles.size();

    core_reset <= 1'b1;
    wait_cycles(3);
    forget_traffic();
    reset_models();
    for (int p = 0; p < 4; p++) begin
      order_frame(p, p == 0 ? 2 : 0, 150 + p, 100);
      present_order(p);
    end
    pending_remaps.push_back(151 * 4 + 0);
    map_spacing    = MAP_SPACING;
    next_map_cycle = 0;
    core_reset <= 1'b0;
    while (since_reset < INIT_CYCLES)
      @(posedge core_clk);
    if (map_pending_count != 9'd1)
      fail($sformatf("reset mid traffic: %0d map values pending at the end of the initialisation, the write of its first cycle only expected",
                     map_pending_count));

    // a second burst over the same queues
    burst_queues(queues);
    for (int slot = 0; slot < 300; slot++)
      stream.push_back(queues[slot % queues.size()] * 4 + FATE_LOST);
    end_burst("reset mid traffic");
    map_spacing = 16;
    host_rule_waived = 1'b0;
    remap_percent = 3;
    if (first_descriptor == NOT_YET || first_epoch_write == NOT_YET)
      fail("reset mid traffic: no descriptor or no epoch broadcast after the reset");
    finish_test("reset_mid_traffic", errors_before);
  endtask

  // model state after a core reset
  task automatic reset_models();
    if (expected_epochs.size() != 0)
      fail("epoch broadcasts outstanding at the reset");
    expected_epochs.delete();
    live_frame.delete();
    last_write_any = NOT_YET;
    all_write_cycles.delete();
    all_write_queues.delete();
    map_values_reset();
    episode_open_list.delete();
    urgent_seen = '0;
    for (int q = 0; q < 256; q++) begin
      episode_open[q] = 1'b0;
      episode_push[q] = NOT_YET;
      write_cycles[q].delete();
      queue_frames[q].delete();
    end
    tb_outstanding    = 0;
    first_descriptor  = NOT_YET;
    first_epoch_write = NOT_YET;
    init_map_writes   = 0;
    for (int q = 0; q < 256; q++) begin
      expected_head[q] = 0;
      tb_epoch[q]      = 0;
      tb_map[q]        = q % 4;
      tb_epoch_port[q] = q % 4;
      sent_any[q]      = 1'b0;
      map_history[q].delete();
    end
    for (int w = 0; w < 4; w++) begin
      accepted[w] = 0;
      checked[w]  = 0;
      passed[w]   = 0;
      sent[w]     = 0;
      mac_left[w] = 0;
    end
  endtask

  // a core reset after traffic, tag requests from the first cycle after it and
  // queue map writes at the fastest host rate through the initialisation
  task automatic test_initialisation();
    int errors_before;
    errors_before = errors;
    clean_fates(1'b1);
    quiet();
    core_reset <= 1'b1;
    wait_cycles(3);
    reset_models();
    for (int p = 0; p < 4; p++) begin
      order_frame(p, p == 0 ? 2 : 0, 140 + p, 100);
      present_order(p);
    end
    for (int q = 100; q < 112; q++)
      pending_remaps.push_back(q * 4 + (q + 1) % 4);
    pending_remaps.push_back(114 * 4 + 1);
    pending_remaps.push_back(113 * 4 + 1);
    map_spacing    = MAP_SPACING;
    next_map_cycle = 0;
    core_reset <= 1'b0;

    // the card applies the backlog one write every 25 cycles from the end of
    // the initialisation, so the last of the 14 about 13 x 25 cycles later
    while (pending_remaps.size() != 0 || since_reset < INIT_CYCLES)
      @(posedge core_clk);
    wait_cycles(14 * MAP_SPACING + 20);
    if (init_map_writes < (INIT_CYCLES - 1) / MAP_SPACING + 1)
      fail($sformatf("initialisation: only %0d map writes during the initialisation", init_map_writes));
    if (expected_epochs.size() != 0 || mv_count != 0)
      fail($sformatf("initialisation: %0d map values pending, %0d epoch broadcasts missing", mv_count,
                     expected_epochs.size()));

    // every remapped queue sends on its new port with its new epoch
    for (int q = 100; q < 115; q++)
      order_frame(q % 4, 0, q, 100);
    drain("initialisation");
    map_spacing = 16;
    $display("initialisation: %0d map writes during it, first epoch write in cycle %0d, first descriptor in cycle %0d after the reset",
             init_map_writes, first_epoch_write, first_descriptor);
    if (first_epoch_write < INIT_CYCLES || first_descriptor < INIT_CYCLES)
      fail("initialisation: output before the initialisation ended");
    finish_test("initialisation", errors_before);
  endtask

  initial begin
    string test;
    int    seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test))
      test = "all";
    void'($value$plusargs("errors=%d", error_limit));
    bound_writes = $test$plusargs("bound_writes");

    cycle = 0;
    errors = 0;
    frame_count = 0;
    max_wait = 0;
    cells_free = CELLS;
    for (int c = 0; c < CELLS; c++) begin
      first_free.push_back(c);
      chain_owner[c] = NOT_YET;
    end
    for (int q = 0; q < 256; q++) begin
      expected_head[q] = 0;
      tb_epoch[q] = 0;
      tb_map[q] = q % 4;
      tb_epoch_port[q] = q % 4;
    end
    for (int p = 0; p < 4; p++) begin
      end_presented[p] = NOT_YET;
      check_hold[p]    = NOT_YET;
    end

    tagger_pause      = 1'b0;
    hash_seed         = 16'h0000;
    exception_queue   = 8'd255;
    hole_timeout      = 8'd0;
    tag_request       = '0;
    tag_request_valid = '0;
    lookup_ready      = 1'b1;
    verdict           = '0;
    verdict_valid     = 1'b0;
    end_report        = '0;
    end_valid         = '0;
    free_ready        = 1'b1;
    map_write_valid   = 1'b0;
    map_queue         = '0;
    map_port          = '0;
    accepted_count    = '0;
    checked_count     = '0;
    passed_count      = '0;
    sent_count        = '0;

    tb_outstanding        = 0;
    tb_drop_verdicts      = 0;
    tb_late_drops         = 0;
    first_descriptor      = NOT_YET;
    first_epoch_write     = NOT_YET;
    init_map_writes       = 0;
    last_descriptor_cycle = NOT_YET;
    last_free_cycle       = NOT_YET;
    empty_rise_cycle      = NOT_YET;
    window_owed           = 0;
    last_write_any        = NOT_YET;
    case_longest          = 0;
    case_margin           = 1 << 30;
    case_runs             = 0;
    urgent_seen           = '0;
    for (int q = 0; q < 256; q++) begin
      episode_open[q]    = 1'b0;
      episode_push[q]    = NOT_YET;
      episode_release[q] = NOT_YET;
    end
    map_spacing           = 16;
    next_map_cycle        = 0;
    map_values_reset();

    request_percent      = 30;
    exception_percent    = 5;
    clean_fates(1'b0);
    remap_percent        = 3;
    pause_percent        = 1;
    free_ready_percent   = 70;
    lookup_ready_percent = 90;
    index_span           = 65535;
    index_base           = 1;
    traffic              = 1'b0;
    hold_marks           = 1'b0;

    wait_cycles(5);
    core_reset <= 1'b0;
    wait_cycles(300);
    if (!windows_empty)
      fail("windows not empty after reset");

    if (test == "all" || test == "readback") test_readback();
    if (test == "all" || test == "drain") test_drain();
    if (test inside {"all", "bound_rerun", "hole"}) test_hole_window();
    if (test inside {"all", "bound_rerun", "bound_busy"}) test_bound_busy();
    if (test inside {"all", "bound_rerun", "bound_urgent"}) test_bound_urgent_order();
    if (test inside {"all", "bound_rerun", "bound_stall"}) test_bound_stall();
    if (test == "all" || test == "map_charge") test_map_charge();
    if (test inside {"all", "bound_rerun", "arming", "arming_offsets"}) test_arming_offsets();
    if (test inside {"all", "bound_rerun", "arming", "arming_fifo"}) test_arming_fifo();
    if (test inside {"all", "bound_rerun", "arming", "burst_all"}) test_burst_all_queues();
    if (test inside {"all", "bound_rerun", "staged_writes"}) test_staged_writes();
    if (test inside {"all", "bound_rerun", "unchanged_writes"}) test_unchanged_writes();
    if (test == "all" || test == "pause") test_pause();
    if (test == "all" || test == "remap") test_remap_fence();
    if (test == "all" || test == "remap_wrap") test_remap_wrap();
    if (test == "all" || test == "remap_unfenced") test_remap_unfenced();
    if (test == "all" || test == "remap_fences_wrap") test_remap_fences_wrap();
    if (test inside {"all", "model", "arm_at_reservation"}) test_arm_at_reservation();
    if (test inside {"all", "model", "arm_last_release"}) test_arm_last_release();
    if (test inside {"all", "model", "arm_pick_in_fifo"}) test_arm_pick_in_fifo();
    if (test inside {"all", "model", "stage_passes_held"}) test_stage_passes_held();
    if (test inside {"all", "model", "sweep_served_entry"}) test_sweep_served_entry();
    if (test inside {"all", "map_values", "held_map_writes"}) test_held_map_writes();
    if (test inside {"all", "map_values", "replaced_map_writes"}) test_replaced_map_writes();
    if (test inside {"all", "limit", "burst_limit"}) test_burst_limit();
    if (test inside {"all", "bound_rerun", "limit", "lowered_timeout"}) test_lowered_timeout();
    if (test == "all" || test == "late_verdict") test_late_verdict_slot();
    if (test == "all" || test == "second_look") test_second_look_mark();
    if (test == "all" || test == "run_end") test_mark_at_run_end();
    if (test == "all" || test == "urgent_busy") test_urgent_pick_busy();
    if (test inside {"all", "bound_rerun", "random"}) begin
      test_random("random_spread", 60000, 0, 65535, 1);
      test_random("random_crowded", 60000, 255, 24, 1);
    end
    if (test == "all" || test == "empty") test_empty_flag();
    if (test == "all" || test == "counting") test_counting();
    if (test == "all" || test == "initialisation") test_initialisation();
    if (test inside {"all", "reset_mid_traffic"}) test_reset_mid_traffic();

    $display("%0d passed, %0d failed", passed_tests, failed_tests);
    if (failed_tests != 0 || passed_tests == 0)
      $fatal(1, "reorder unit test failed");
    $finish;
  end

endmodule
