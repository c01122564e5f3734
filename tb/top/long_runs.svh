  // window wait, from the reservation of a sequence number to the release of its entry

  // entries of a queue are kept in a ring deeper than the 64-entry window
  localparam int RING = 128;

  real     window_limit_ns = 30000.0;
  realtime window_reserved [QUEUES][RING];
  int      window_sequence [QUEUES][RING];
  bit      window_verdict_seen [QUEUES][RING];
  bit      window_end_seen [QUEUES][RING];
  int      window_head [QUEUES];
  int      window_count [QUEUES];
  bit      window_head_reported [QUEUES];
  longint  window_reserves = 0;
  longint  window_releases = 0;
  int      window_overdue = 0;
  int      window_order_errors = 0;
  realtime window_wait_most = 0.0;
  int      window_wait_queue = 0;
  int      window_occupancy_most = 0;
  int      window_occupancy_queue = 0;
  longint  window_verdicts = 0;
  longint  window_verdicts_early = 0;
  int      window_last_released [QUEUES];
  realtime window_last_release_time [QUEUES];
  int      window_verdicts_late = 0;
  realtime window_late_least = 0.0;
  longint  window_ends = 0;
  longint  window_ends_early = 0;

  // full windows and their drains
  localparam int FULL_ENTRIES = 48;

  real     drain_limit_ns = 1500.0;
  bit      drain_check = 1'b0;
  int      window_fills = 0;
  bit      drain_active [QUEUES];
  realtime drain_start [QUEUES];
  int      drain_released [QUEUES];
  int      drains = 0;
  int      drains_late = 0;
  realtime drain_time_total = 0.0;
  realtime drain_longest = 0.0;
  int      drain_longest_queue = 0;

  task automatic window_fail(input string message);
    if (window_overdue + window_order_errors <= 10) fail(message);
    else checks_failed++;
  endtask

  task automatic window_reserve(input int queue, input int sequence_number);
    int slot;
    window_reserves++;
    if (window_count[queue] == RING) begin
      window_order_errors++;
      window_fail($sformatf("window: queue %0d holds more than %0d reserved entries", queue, RING));
      return;
    end
    slot = (window_head[queue] + window_count[queue]) % RING;
    window_reserved[queue][slot] = $realtime;
    window_sequence[queue][slot] = sequence_number;
    window_verdict_seen[queue][slot] = 1'b0;
    window_end_seen[queue][slot] = 1'b0;
    window_count[queue]++;
    if (window_count[queue] == FULL_ENTRIES) window_fills++;
    if (window_count[queue] > window_occupancy_most) begin
      window_occupancy_most = window_count[queue];
      window_occupancy_queue = queue;
    end
  endtask

  // releases leave a queue in sequence order, so the entry is always the oldest one
  task automatic window_release(input int queue, input int sequence_number);
    realtime waited;
    int      head;
    window_releases++;
    head = window_head[queue];
    if (window_count[queue] == 0 || window_sequence[queue][head] != sequence_number) begin
      window_order_errors++;
      if (window_count[queue] == 0)
        window_fail($sformatf("window: queue %0d released sequence %0d, none reserved", queue, sequence_number));
      else
        window_fail($sformatf("window: queue %0d released sequence %0d, oldest reserved is %0d", queue, sequence_number,
                              window_sequence[queue][head]));
      return;
    end
    waited = $realtime - window_reserved[queue][head];
    if (waited > window_wait_most) begin
      window_wait_most = waited;
      window_wait_queue = queue;
    end
    if (waited > window_limit_ns && !window_head_reported[queue]) begin
      window_overdue++;
      window_fail($sformatf("window: queue %0d sequence %0d waited %.3f us, limit %.3f us", queue, sequence_number,
                            waited / 1000.0, window_limit_ns / 1000.0));
    end
    window_head_reported[queue] = 1'b0;
    window_last_released[queue] = sequence_number;
    window_last_release_time[queue] = $realtime;
    window_head[queue] = (head + 1) % RING;
    window_drain(queue);
    window_count[queue]--;
  endtask

  // A drain starts at a release from a window of at least 48 entries and is
  // timed over its first 48 releases, which the specification's 2 us for 64
  // entries allows 1.5 us.
  task automatic window_drain(input int queue);
    realtime span;
    if (!drain_active[queue] && window_count[queue] >= FULL_ENTRIES) begin
      drain_active[queue] = 1'b1;
      drain_start[queue] = $realtime;
      drain_released[queue] = 0;
    end
    if (!drain_active[queue]) return;
    drain_released[queue]++;
    if (drain_released[queue] < FULL_ENTRIES) return;
    drain_active[queue] = 1'b0;
    span = $realtime - drain_start[queue];
    drains++;
    drain_time_total += span;
    if (span > drain_longest) begin
      drain_longest = span;
      drain_longest_queue = queue;
    end
    if (drain_check && span > drain_limit_ns) begin
      drains_late++;
      if (drains_late <= 10)
        fail($sformatf("window: queue %0d released %0d entries of a full window in %.3f us, limit %.3f us", queue,
                       FULL_ENTRIES, span / 1000.0, drain_limit_ns / 1000.0));
      else
        checks_failed++;
    end
  endtask

  // marks that arrive while an older entry of the queue still lacks the same mark
  function automatic bit window_mark(input int queue, input int sequence_number, input bit is_end);
    int position;
    int slot;
    bit early;
    early = 1'b0;
    if (window_count[queue] == 0) return 1'b0;
    position = 16'(sequence_number - window_sequence[queue][window_head[queue]]);
    if (position >= window_count[queue]) return 1'b0;
    for (int older = 0; older < position; older++) begin
      slot = (window_head[queue] + older) % RING;
      if (!(is_end ? window_end_seen[queue][slot] : window_verdict_seen[queue][slot])) early = 1'b1;
    end
    slot = (window_head[queue] + position) % RING;
    if (is_end) window_end_seen[queue][slot] = 1'b1;
    else window_verdict_seen[queue][slot] = 1'b1;
    return early;
  endfunction

  initial void'($value$plusargs("window_limit_ns=%f", window_limit_ns));

  // expectations of a window case, from case.txt
  int window_occupancy_expected = -1;
  int window_fills_expected = -1;
  bit access_clocks_nominal = 1'b0;

  task automatic load_window_expectations();
    int    file;
    string key;
    string value_text;
    bit    found;
    file = open_case_file("case.txt");
    if (file == 0) return;
    forever begin
      next_token(file, key, found);
      if (!found) break;
      if (key == "window_occupancy" || key == "window_fills" || key == "access_clocks") begin
        next_token(file, value_text, found);
        if (key == "window_occupancy") void'($sscanf(value_text, "%d", window_occupancy_expected));
        else if (key == "window_fills") void'($sscanf(value_text, "%d", window_fills_expected));
        else access_clocks_nominal = value_text == "nominal";
      end
    end
    $fclose(file);
  endtask

  // A window case whose tags of one queue from different ports are only a few
  // hundred ns apart runs the access clocks at their nominal frequency, because
  // 100 ppm would move two ports' tags by 0.2 us every millisecond.
  initial begin
    #1;
    void'($value$plusargs("drain_limit_ns=%f", drain_limit_ns));
    load_window_expectations();
    drain_check = $test$plusargs("long") || window_occupancy_expected >= 0;
    if (access_clocks_nominal) begin
      for (int port = 0; port < PORTS; port++) access_configure(port, 0.0, 0.0, 200000.0, 0.0);
      note("access receive clocks at 125 MHz without offset or drift, as the case asks");
    end
  end

  always @(posedge dut.core.core_clk or posedge dut.core.core_reset)
    if (dut.core.core_reset) begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        window_head[queue] = 0;
        window_count[queue] = 0;
        window_head_reported[queue] = 1'b0;
        window_last_released[queue] = -1;
        drain_active[queue] = 1'b0;
      end
    end else begin
      if (dut.core.windows.verdict_valid) begin
        window_verdicts++;
        window_late(dut.core.windows.verdict.queue, dut.core.windows.verdict.seq);
        if (window_mark(dut.core.windows.verdict.queue, dut.core.windows.verdict.seq, 1'b0)) window_verdicts_early++;
      end
      for (int parser = 0; parser < PORTS; parser++)
        if (dut.core.windows.end_valid[parser] && dut.core.windows.end_ready[parser]) begin
          window_ends++;
          if (window_mark(dut.core.windows.end_report[parser].queue, dut.core.windows.end_report[parser].seq, 1'b1))
            window_ends_early++;
        end
      if (dut.core.windows.head_write)
        window_release(dut.core.windows.head_write_queue, 16'(dut.core.windows.head_write_value - 16'd1));
      if (dut.core.windows.reserve_valid)
        window_reserve(dut.core.windows.reserve_queue, dut.core.windows.reserve_seq);
    end

  // verdicts for the entry that its queue released last, and how long after
  // the release the earliest of them came
  task automatic window_late(input int queue, input int sequence_number);
    realtime lateness;
    if (window_count[queue] != 0 && 16'(sequence_number - window_sequence[queue][window_head[queue]]) < 16'h8000)
      return;
    if (window_last_released[queue] != sequence_number) return;
    lateness = $realtime - window_last_release_time[queue];
    if (window_verdicts_late == 0 || lateness < window_late_least) window_late_least = lateness;
    window_verdicts_late++;
  endtask

  // an entry that is never released fails within 1 us of becoming overdue
  initial forever begin
    #1000;
    for (int queue = 0; queue < QUEUES; queue++)
      if (window_count[queue] != 0 && !window_head_reported[queue] &&
          $realtime - window_reserved[queue][window_head[queue]] > window_limit_ns) begin
        window_head_reported[queue] = 1'b1;
        window_overdue++;
        window_fail($sformatf("window: queue %0d sequence %0d still waiting after %.3f us", queue,
                              window_sequence[queue][window_head[queue]], window_limit_ns / 1000.0));
      end
  end

  task automatic check_window();
    if (window_overdue == 0 && window_order_errors == 0) pass();
    note($sformatf("window: %0d reserved, %0d released, longest wait %.3f us (queue %0d), limit %.3f us, %0d overdue",
                   window_reserves, window_releases, window_wait_most / 1000.0, window_wait_queue,
                   window_limit_ns / 1000.0, window_overdue));
    if (window_verdicts_late > 0)
      note($sformatf("window: %0d verdicts after the release of their entry, the earliest %.1f ns after it",
                     window_verdicts_late, window_late_least));
    if (drains > 0)
      note($sformatf("window: %0d windows reached %0d entries, largest %0d (queue %0d); %0d drains of %0d entries, mean %.3f us (%.1f M/s), longest %.3f us (queue %0d), limit %.3f us",
                     window_fills, FULL_ENTRIES, window_occupancy_most, window_occupancy_queue, drains, FULL_ENTRIES,
                     drain_time_total / drains / 1000.0, real'(FULL_ENTRIES * drains) / drain_time_total * 1000.0,
                     drain_longest / 1000.0, drain_longest_queue, drain_limit_ns / 1000.0));
    if (drain_check && drains_late == 0) pass();
    if (window_occupancy_expected >= 0) begin
      if (window_occupancy_most == window_occupancy_expected) pass();
      else fail($sformatf("window: largest occupancy %0d (queue %0d), the case expects %0d", window_occupancy_most,
                          window_occupancy_queue, window_occupancy_expected));
    end
    if (window_fills_expected >= 0) begin
      if (window_fills == window_fills_expected && drains == window_fills_expected) pass();
      else fail($sformatf("window: %0d windows reached %0d entries and %0d drained, the case expects %0d",
                          window_fills, FULL_ENTRIES, drains, window_fills_expected));
    end
  endtask

  // full-length measurements, with +long

`ifndef FOUR_STATE

  bit      long_run = 1'b0;
  bit      measuring = 1'b0;
  realtime measure_start = 0.0;
  realtime measure_end = 0.0;
  longint  sram_reads = 0;
  longint  sram_writes = 0;
  longint  core_cycles = 0;
  int      access_sent_at_start [PORTS];

  // a backlog that rises by more than this over the measured traffic fails
  localparam int BACKLOG_DESCRIPTORS = 8;
  localparam int BACKLOG_FRAMES = 4;

  initial begin
    long_run = $test$plusargs("long");
    wait (access_running != '0);
    for (int port = 0; port < PORTS; port++) access_sent_at_start[port] = access_sent[port];
    measure_start = $realtime;
    measuring = long_run;
    while (!stimulus_done()) #100;
    measure_end = $realtime;
    measuring = 1'b0;
  end

  always @(posedge dut.core.core_clk)
    if (measuring) begin
      core_cycles++;
      if (!dut.core.sram_ce_n) begin
        if (dut.core.sram_we_n) sram_reads++;
        else sram_writes++;
      end
    end

  // PAUSE frames that take 5 % of worker link 0, to show the backlog check failing
  initial if ($test$plusargs("backlog_fault")) begin
    wait (measuring);
    while (measuring) begin
      worker_add_pause(0, 2, 1'b0);
      #20000;
    end
  end

  for (genvar w = 0; w < PORTS; w++) begin : link_probe
    longint enabled = 0;
    longint frames = 0;
    logic   previous = 1'b0;
    int     descriptors[$];
    int     cells[$];
    int     fifo_frames[$];

    always @(posedge dut.core.tx_clk) begin
      if (measuring) begin
        enabled += dut.core.worker[w].mac.tx_ctl_rise;
        if (dut.core.worker[w].mac.tx_ctl_rise && !previous) frames++;
      end
      previous = dut.core.worker[w].mac.tx_ctl_rise;
    end

    initial forever begin
      #1000;
      if (measuring) begin
        descriptors.push_back(dut.core.worker[w].framing.queue_count);
        cells.push_back(dut.core.worker[w].framing.held_cells);
        fifo_frames.push_back(16'(dut.core.worker[w].mac.accepted_count - dut.core.worker[w].mac.sent_count));
      end
    end
  end

  // rise of the least-squares line through the samples after the first tenth
  function automatic real backlog_rise(input int samples[$]);
    int  first = samples.size() / 10;
    int  count = samples.size() - first;
    real mean_time = 0.0;
    real mean_value = 0.0;
    real covariance = 0.0;
    real variance = 0.0;
    if (count < 10) return 0.0;
    for (int index = first; index < samples.size(); index++) begin
      mean_time += real'(index);
      mean_value += real'(samples[index]);
    end
    mean_time /= real'(count);
    mean_value /= real'(count);
    for (int index = first; index < samples.size(); index++) begin
      covariance += (real'(index) - mean_time) * (real'(samples[index]) - mean_value);
      variance += (real'(index) - mean_time) * (real'(index) - mean_time);
    end
    return covariance / variance * real'(count - 1);
  endfunction

  function automatic string backlog_summary(input int samples[$]);
    int  most = 0;
    real sum = 0.0;
    foreach (samples[index]) begin
      if (samples[index] > most) most = samples[index];
      sum += real'(samples[index]);
    end
    return $sformatf("mean %.2f, largest %0d, rise %.2f", samples.size() ? sum / real'(samples.size()) : 0.0, most,
                     backlog_rise(samples));
  endfunction

  task automatic link_figures(input int port, output longint enabled, output longint frames, output string backlog,
                              output real descriptor_rise, output real fifo_rise);
    case (port)
      0: begin
        enabled = link_probe[0].enabled; frames = link_probe[0].frames;
        backlog = $sformatf("descriptors %s; cells %s; transmit fifo frames %s", backlog_summary(link_probe[0].descriptors),
                            backlog_summary(link_probe[0].cells), backlog_summary(link_probe[0].fifo_frames));
        descriptor_rise = backlog_rise(link_probe[0].descriptors); fifo_rise = backlog_rise(link_probe[0].fifo_frames);
      end
      1: begin
        enabled = link_probe[1].enabled; frames = link_probe[1].frames;
        backlog = $sformatf("descriptors %s; cells %s; transmit fifo frames %s", backlog_summary(link_probe[1].descriptors),
                            backlog_summary(link_probe[1].cells), backlog_summary(link_probe[1].fifo_frames));
        descriptor_rise = backlog_rise(link_probe[1].descriptors); fifo_rise = backlog_rise(link_probe[1].fifo_frames);
      end
      2: begin
        enabled = link_probe[2].enabled; frames = link_probe[2].frames;
        backlog = $sformatf("descriptors %s; cells %s; transmit fifo frames %s", backlog_summary(link_probe[2].descriptors),
                            backlog_summary(link_probe[2].cells), backlog_summary(link_probe[2].fifo_frames));
        descriptor_rise = backlog_rise(link_probe[2].descriptors); fifo_rise = backlog_rise(link_probe[2].fifo_frames);
      end
      default: begin
        enabled = link_probe[3].enabled; frames = link_probe[3].frames;
        backlog = $sformatf("descriptors %s; cells %s; transmit fifo frames %s", backlog_summary(link_probe[3].descriptors),
                            backlog_summary(link_probe[3].cells), backlog_summary(link_probe[3].fifo_frames));
        descriptor_rise = backlog_rise(link_probe[3].descriptors); fifo_rise = backlog_rise(link_probe[3].fifo_frames);
      end
    endcase
  endtask

  // host context writes at the highest rate of the register bus

  int           host_context_index[$];
  logic [134:0] host_context_data[$];
  logic [143:0] host_context_code[$];
  int           host_contexts_written = 0;
  int           host_polls = 0;
  realtime      host_writes_start = 0.0;
  realtime      host_writes_end = 0.0;


  task automatic load_host_contexts();
    int           file;
    string        index_text;
    string        data_text;
    string        code_text;
    int           index;
    logic [134:0] data;
    logic [143:0] code;
    bit           found;
    file = open_case_file("host_contexts.txt");
    if (file == 0) begin
      fail($sformatf("cannot open %s/host_contexts.txt", case_dir));
      return;
    end
    forever begin
      next_token(file, index_text, found);
      if (!found) break;
      next_token(file, data_text, found);
      if (found) next_token(file, code_text, found);
      if (!found || $sscanf(index_text, "%d", index) != 1 || $sscanf(data_text, "%h", data) != 1 ||
          $sscanf(code_text, "%h", code) != 1) begin
        fail("host_contexts.txt: bad line");
        break;
      end
      host_context_index.push_back(index);
      host_context_data.push_back(data);
      host_context_code.push_back(code);
    end
    $fclose(file);
    if (host_context_index.size() == 0) fail("host_contexts.txt: no contexts");
  endtask

  // Seven writes cut after their last data edge, then CTX_COMMAND is read
  // until busy clears, because index and data writes are ignored while busy.
  task automatic host_context_writer();
    logic [31:0] value;
    logic [7:0]  status;
    host.select_high = 10.0;
    host_writes_start = $realtime;
    for (int entry = 0; entry < host_context_index.size() && !stimulus_done(); entry++) begin
      host.write_cut(REG_CTX_INDEX, 32'(host_context_index[entry]), 5.0);
      for (int word = 0; word < 5; word++)
        host.write_cut(REG_CTX_DATA + 16'(word), 32'(host_context_data[entry] >> (32 * word)), 5.0);
      host.write_cut(REG_CTX_COMMAND, 32'd2, 5.0);
      do begin
        host.read(REG_CTX_COMMAND, value, status);
        host_polls++;
      end while (status[2:0] != 3'b000 || value[0]);
      host_contexts_written++;
    end
    host_writes_end = $realtime;
    host.select_high = 20.0;
    if (!stimulus_done()) fail($sformatf("host context writes ran out after %0d contexts", host_contexts_written));
  endtask

  task automatic check_host_contexts();
    int wrong = 0;
    for (int entry = 0; entry < host_contexts_written; entry++)
      if (sram.context_code(host_context_index[entry]) !== host_context_code[entry]) begin
        wrong++;
        if (wrong <= 5) fail($sformatf("host context %0d: SRAM holds %h, written %h", host_context_index[entry],
                                       sram.context_code(host_context_index[entry]), host_context_code[entry]));
      end
    if (wrong == 0 && host_contexts_written > 0) pass();
    else if (wrong > 5) checks_failed += wrong - 5;
  endtask

  task automatic scenario_host_writes();
    bit writer_done = 1'b0;
    load_host_contexts();
    fork
      begin
        host_context_writer();
        writer_done = 1'b1;
      end
    join_none
    wait_done();
    wait (writer_done);
    check_host_contexts();
  endtask

  // bytes of the access frames first to last - 1 as sent, FCS included
  function automatic longint stimulus_bytes(input int offsets[$], input int total, input int first, input int last);
    longint from = first < offsets.size() ? offsets[first] : total;
    longint to = last < offsets.size() ? offsets[last] : total;
    return to - from;
  endfunction

  function automatic longint access_bytes(input int port, input int first, input int last);
    case (port)
      0: return stimulus_bytes(access[0].phy.stimulus_offset, access[0].phy.stimulus_data.size(), first, last);
      1: return stimulus_bytes(access[1].phy.stimulus_offset, access[1].phy.stimulus_data.size(), first, last);
      2: return stimulus_bytes(access[2].phy.stimulus_offset, access[2].phy.stimulus_data.size(), first, last);
      default: return stimulus_bytes(access[3].phy.stimulus_offset, access[3].phy.stimulus_data.size(), first, last);
    endcase
  endfunction

  // drops that a case plans, each compared exactly by counters.txt or held below a bound
  bit     drop_planned [COUNTERS];
  longint drop_bound [COUNTERS];

  task automatic load_planned_drops();
    int     file;
    string  key;
    string  number_text;
    string  bound_text;
    int     number;
    bit     found;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      drop_planned[counter] = 1'b0;
      drop_bound[counter] = -1;
    end
    file = open_case_file("case.txt");
    if (file == 0) return;
    forever begin
      next_token(file, key, found);
      if (!found) break;
      if (key != "planned_drop") continue;
      next_token(file, number_text, found);
      if (found) next_token(file, bound_text, found);
      if (!found || $sscanf(number_text, "%d", number) != 1 || number < 0 || number >= COUNTERS) begin
        fail("case.txt: bad planned_drop line");
        break;
      end
      drop_planned[number] = 1'b1;
      if (bound_text != "exact" && $sscanf(bound_text, "%d", drop_bound[number]) != 1) begin
        fail($sformatf("case.txt: bad bound %s of planned drop %0d", bound_text, number));
        break;
      end
      if (bound_text == "exact" && !counter_listed[number])
        fail($sformatf("case.txt: planned drop %0d is exact, but counters.txt does not list it", number));
    end
    $fclose(file);
  endtask

  // report of a full-length run

  task automatic long_report();
    real         interval;
    logic [31:0] value;
    longint      enabled;
    longint      frames;
    string       backlog;
    real         descriptor_rise;
    real         fifo_rise;
    int          drops;
    int          planned;
    string       causes [COUNTERS];
    if (!long_run) return;
    load_planned_drops();
    interval = measure_end - measure_start;
    note($sformatf("long: traffic measured over %.1f us", interval / 1000.0));

    for (int port = 0; port < PORTS; port++) begin
      longint sent_frames;
      longint sent_bytes;
      sent_frames = access_sent[port] - access_sent_at_start[port];
      sent_bytes = access_bytes(port, access_sent_at_start[port], access_sent[port]);
      read_register(REG_COUNTER + 16'(steer_pkg::CNT_ACCESS_BASE + port * steer_pkg::CNT_ACCESS_STRIDE), value);
      note($sformatf("long: access %0d frames in %0d (%.4f Mpps offered), RX_FRAMES %0d, link occupancy %.2f %% (%.2f %% with gaps)",
                     port, sent_frames, real'(sent_frames) / interval * 1000.0, value,
                     real'(sent_bytes + 8 * sent_frames) * 8.0 / interval * 100.0,
                     real'(sent_bytes + 20 * sent_frames) * 8.0 / interval * 100.0));
    end
    for (int port = 0; port < PORTS; port++) begin
      link_figures(port, enabled, frames, backlog, descriptor_rise, fifo_rise);
      read_register(REG_COUNTER + 16'(steer_pkg::CNT_WORKER_BASE + port * steer_pkg::CNT_WORKER_STRIDE), value);
      note($sformatf("long: worker %0d frames out %0d, TX_FRAMES %0d, link occupancy %.2f %% (%.2f %% with gaps)", port,
                     worker_received[port], value, real'(enabled) * 8.0 / interval * 100.0,
                     real'(enabled + 12 * frames) * 8.0 / interval * 100.0));
      note($sformatf("long: worker %0d backlog %s", port, backlog));
      if (descriptor_rise <= BACKLOG_DESCRIPTORS && fifo_rise <= BACKLOG_FRAMES) pass();
      else fail($sformatf("worker %0d backlog grows, descriptor queue by %.2f (limit %0d), transmit fifo by %.2f frames (limit %0d)",
                          port, descriptor_rise, BACKLOG_DESCRIPTORS, fifo_rise, BACKLOG_FRAMES));
    end

    // drop counters by cause
    for (int port = 0; port < PORTS; port++) begin
      int base = steer_pkg::CNT_ACCESS_BASE + port * steer_pkg::CNT_ACCESS_STRIDE;
      causes[base + 1] = $sformatf("access%0d_rx_fcs_errors", port);
      causes[base + 2] = $sformatf("access%0d_rx_length_errors", port);
      causes[base + 3] = $sformatf("access%0d_rx_overflows", port);
      causes[base + 4] = $sformatf("access%0d_rx_phy_errors", port);
      causes[base + 10] = $sformatf("access%0d_pfc_drops", port);
      causes[base + 11] = $sformatf("access%0d_malformed_drops", port);
      causes[base + 12] = $sformatf("access%0d_refused", port);
      causes[base + 14] = $sformatf("access%0d_no_cell_drops", port);
      base = steer_pkg::CNT_WORKER_BASE + port * steer_pkg::CNT_WORKER_STRIDE;
      causes[base + 1] = $sformatf("worker%0d_stale_epoch", port);
      causes[base + 2] = $sformatf("worker%0d_tail_drops", port);
      causes[base + 3] = $sformatf("worker%0d_fence_discards", port);
      causes[base + 6] = $sformatf("worker%0d_tx_underruns", port);
    end
    causes[steer_pkg::CNT_LOOKUP_BASE + 2] = "lookup_uncorrectable";
    causes[steer_pkg::CNT_LOOKUP_BASE + 3] = "lookup_key_mismatches";
    causes[steer_pkg::CNT_LOOKUP_BASE + 4] = "lookup_invalid_contexts";
    causes[steer_pkg::CNT_WINDOW_BASE + 1] = "window_dropped_releases";
    causes[steer_pkg::CNT_WINDOW_BASE + 2] = "window_hole_timeouts";
    causes[steer_pkg::CNT_WINDOW_BASE + 3] = "window_verdict_drops";
    causes[steer_pkg::CNT_WINDOW_BASE + 4] = "window_late_verdicts";
    causes[117] = "reassembly_timeouts";
    causes[118] = "reassembly_overlap_drops";
    causes[119] = "reassembly_limit_drops";
    for (int port = 0; port < PORTS; port++) causes[120 + port] = $sformatf("access%0d_reassembly_drops", port);
    drops = 0;
    planned = 0;
    for (int number = 0; number < COUNTERS; number++) begin
      if (causes[number] == "") continue;
      read_register(REG_COUNTER + 16'(number), value);
      if (drop_planned[number]) begin
        planned++;
        note($sformatf("long: planned drop counter %s reads %0d, %s", causes[number], value,
                       drop_bound[number] < 0 ? $sformatf("expected %0d", counter_expected[number]) :
                                                $sformatf("at most %0d", drop_bound[number])));
        if (drop_bound[number] >= 0 && longint'(value) > drop_bound[number]) begin
          drops++;
          fail($sformatf("long: planned drop counter %s reads %0d, above its bound %0d", causes[number], value,
                         drop_bound[number]));
        end
      end else if (value != 0) begin
        drops++;
        fail($sformatf("long: drop counter %s reads %0d at balanced line rate", causes[number], value));
      end
    end
    for (int number = 0; number < COUNTERS; number++)
      if (drop_planned[number] && causes[number] == "") begin
        drops++;
        fail($sformatf("long: planned drop %0d is not a drop counter", number));
      end
    if (drops == 0) begin
      pass();
      note(planned == 0 ? "long: drops 0 in every cause" :
                          $sformatf("long: drops 0 in every unplanned cause, %0d planned causes within their counts", planned));
    end
    for (int port = 0; port < PORTS; port++) begin
      logic [31:0] fragments;
      logic [31:0] reassembled;
      logic [31:0] reassembly_drops;
      read_register(REG_COUNTER + 16'(104 + port), fragments);
      read_register(REG_COUNTER + 16'(108 + port), reassembled);
      read_register(REG_COUNTER + 16'(120 + port), reassembly_drops);
      if (fragments != 0 || reassembled != 0 || reassembly_drops != 0)
        note($sformatf("long: access %0d reassembly, %0d fragments taken, REASSEMBLED %0d, REASSEMBLY_DROPS %0d", port,
                       fragments, reassembled, reassembly_drops));
    end
    read_register(REG_COUNTER + 16'(steer_pkg::CNT_LOOKUP_BASE + 1), value);
    note($sformatf("long: lookups corrected %0d", value));

    note($sformatf("long: window occupancy largest %0d (queue %0d), wait largest %.3f us (queue %0d)",
                   window_occupancy_most, window_occupancy_queue, window_wait_most / 1000.0, window_wait_queue));
    note($sformatf("long: full windows, %0d reached %0d entries; drains of %0d entries %0d, mean %.3f us (%.1f M releases/s), longest %.3f us",
                   window_fills, FULL_ENTRIES, FULL_ENTRIES, drains, drains ? drain_time_total / drains / 1000.0 : 0.0,
                   drains ? real'(FULL_ENTRIES * drains) / drain_time_total * 1000.0 : 0.0, drain_longest / 1000.0));
    note($sformatf("long: out of order, %0d of %0d verdicts and %0d of %0d end reports came before an older entry's",
                   window_verdicts_early, window_verdicts, window_ends_early, window_ends));
    note($sformatf("long: SRAM %0d reads and %0d writes, %.2f M words/s, %.1f %% of %0d core cycles",
                   sram_reads, sram_writes, real'(sram_reads + sram_writes) / interval * 1000.0,
                   real'(sram_reads + sram_writes) * 100.0 / real'(core_cycles), core_cycles));
    if (host_contexts_written > 0)
      note($sformatf("long: host context writes %0d in %.1f us, %.1f k/s, %0d CTX_COMMAND reads", host_contexts_written,
                     (host_writes_end - host_writes_start) / 1000.0,
                     real'(host_contexts_written) / (host_writes_end - host_writes_start) * 1.0e6, host_polls));
  endtask

`else
  // Icarus passes no queue to a function, so the measurements are Verilator only
  task automatic long_report();
    if ($test$plusargs("long")) fail("full-length measurements are not built in the four-state simulation");
  endtask

  task automatic scenario_host_writes();
    fail("host context writes are not built in the four-state simulation");
  endtask
`endif
