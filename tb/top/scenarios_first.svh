  // core edges after the end of the core reset

  // The n-th rising edge of core_clk after core_reset fell is the edge that
  // ends core cycle n, so edge 1 ends the first cycle out of reset.
  realtime first_reset_start = 0.0;
  realtime first_reset_end = 0.0;
  int      first_edge_number;
  int      first_meta_edge = 0;
  int      first_capture_edge = 0;
  logic    first_meta_before = 1'b0;

  always @(posedge dut.core_reset) first_reset_start = $realtime;

  always @(negedge dut.core_reset) begin
    first_reset_end = $realtime;
    first_meta_edge = 0;
    first_capture_edge = 0;
    first_meta_before = dut.core.registers.registers.request_meta;
  end

  always @(posedge dut.core_clk)
    if (first_reset_end > 0.0 && dut.core_reset === 1'b0) begin
      #0.01;

      // The cast rounds to the nearest. Edges lie a whole number of periods
      // after the fall, give or take a picosecond, so half a period added
      // before the cast would count every edge that lands late as the next.
      first_edge_number = int'(($realtime - 0.01 - first_reset_end) / core_edge_period);
      if (first_meta_edge == 0 && dut.core.registers.registers.request_meta !== first_meta_before)
        first_meta_edge = first_edge_number;
      if (first_capture_edge == 0 && dut.core.registers.registers.capture === 1'b1)
        first_capture_edge = first_edge_number;
    end

  // Host access at the earliest crossing. The bus hands nothing over before
  // the third rising edge of qspi_sck after the end of the core reset, and at
  // 50 MHz that edge lies at least 40 ns, 3.6 core cycles, after the end. The
  // request toggle therefore reaches the first synchronizer flop of the core
  // at edge 4 at the earliest, and is captured at edge 6.
  localparam int FIRST_META_EDGE = 4;
  localparam int FIRST_CAPTURE_EDGE = 6;

  // Loses the core PLL lock until the end of the reset can be predicted
  // without a core edge on the osc_clk edge that ends core_hold, and returns
  // the predicted end.
  task automatic first_lock_loss(input string what, output realtime reset_end);
    bit ambiguous = 1'b1;
    for (int attempt = 0; attempt < 4 && ambiguous; attempt++) begin
      #(40.0 * attempt);
      core_lock_loss(what);
      predict_core_reset_end(reset_end, ambiguous);
      if (ambiguous) begin
        note($sformatf("%s: a core edge falls on the end of core_hold, lock lost again", what));
        wait (dut.core_reset === 1'b0);
        #2000;
      end
    end
    if (ambiguous) fail($sformatf("%s: the end of the core reset was ambiguous four times", what));
  endtask

  // A transfer whose hand-over edge is the third rising edge of qspi_sck
  // after the end of the core reset, the first of its edges 0.5 ns after the
  // end. +first_shift_ns= moves it, to show that the cycle check fails.
  task automatic first_transfer(input string what, input bit write_transfer, input logic [15:0] address,
                                input logic [31:0] data_in, output logic [31:0] data_out, output logic [7:0] status);
    realtime reset_end;
    realtime handover;
    real     shift = 0.0;
    int      handover_edge = write_transfer ? 14 : 6;
    int      placed;
    void'($value$plusargs("first_shift_ns=%f", shift));
    first_lock_loss(what, reset_end);
    handover = reset_end + 2 * SCK_PERIOD + 0.5 + shift;
    #(handover - $realtime - host.select_setup - (handover_edge - 1) * SCK_PERIOD);
    if (write_transfer) host.write(address, data_in, status);
    else host.read(address, data_out, status);
    placed = edges_since_reset(handover);
    note($sformatf("%s: core_reset fell at %t, predicted %t, hand-over at edge %0d after it, request synchronized at core edge %0d, captured at core edge %0d",
                   what, first_reset_end, reset_end, placed, first_meta_edge, first_capture_edge));
    if (first_reset_end < reset_end - 0.01 || first_reset_end > reset_end + 0.01)
      fail($sformatf("%s: core_reset fell at %t, predicted %t", what, first_reset_end, reset_end));
    if (first_meta_edge == FIRST_META_EDGE && first_capture_edge == FIRST_CAPTURE_EDGE) pass();
    else fail($sformatf("%s: request reached the core synchronizer at core edge %0d and was captured at edge %0d after the core reset, expected %0d and %0d",
                        what, first_meta_edge, first_capture_edge, FIRST_META_EDGE, FIRST_CAPTURE_EDGE));
  endtask

  // The second phase of the restart case, as after any core reset. Runs
  // that skip the scrub wait do not read the scrub report.
  int first_started_disturbed [PORTS];
  int first_started_ready [PORTS];

  task automatic first_second_phase(input string what);
    wait_ready(what);
    configure(1'b0);
    check_idle({what, ", before the second phase"});
    if (!skip_scrub_wait) check_scrub(what);
    for (int port = 0; port < PORTS; port++) first_started_ready[port] = access_started[port];
    #20000;
    access_filler = '0;
    wait (access_busy == '0);

    // fillers after the card was ready are all counted, those before it at most
    #5000;
    for (int port = 0; port < PORTS; port++) begin
      mark_frame_counts(port, what, access_started[port] - first_started_ready[port],
                        access_started[port] - first_started_disturbed[port]);
      add_filler_counts(port);
    end
    disturbed = 1'b0;
    disturbance_end = $realtime + 20000.0;
    for (int port = 0; port < PORTS; port++)
      for (int queue = 0; queue < QUEUES; queue++)
        if (list_next[port][queue] < list_boundary[port][queue]) begin
          lost_frames += list_boundary[port][queue] - list_next[port][queue];
          list_next[port][queue] = list_boundary[port][queue];
        end
    note("second phase starts");
    start_traffic(1'b1);
    wait_done();
  endtask

  // The core PLL loses lock twice in mid-traffic. A read and then a write
  // reach the core at the earliest crossing after the core reset, and both
  // must be carried out with the reset-seen bit.
  task automatic scenario_first_host();
    logic [31:0] data;
    logic [31:0] value;
    logic [7:0]  status;
    if (!phases_present || !phase_restart) begin
      fail("first-cycle scenario on a case whose second phase is not modelled from reset");
      return;
    end
    #(event_time);
    note("core PLL loses lock in mid-traffic");
    disturbed = 1'b1;
    access_running = '0;
    access_filler = '1;
    for (int port = 0; port < PORTS; port++) access_skip_to(port, phase_start[port]);

    // read at the earliest crossing
    first_transfer("read after the first lock loss", 1'b0, REG_IDENT, 32'h0, data, status);
    if (status[2:0] == 3'b000 && status[4] && data === 32'h46424E47) pass();
    else fail($sformatf("read at the earliest crossing after the core reset: status %h, IDENT %h", status, data));
    #2000;

    // write at the earliest crossing
    for (int port = 0; port < PORTS; port++) first_started_disturbed[port] = access_started[port];
    first_transfer("write after the second lock loss", 1'b1, REG_INTERRUPT_ENABLE, 32'h9, data, status);
    if (status[1:0] == 2'b00 && status[4]) begin
      pass();
      read_register(REG_INTERRUPT_ENABLE, value);
      if (value == 32'h9) pass();
      else fail($sformatf("write at the earliest crossing after the core reset: INTERRUPT_ENABLE %h", value));
    end else begin
      fail($sformatf("write at the earliest crossing after the core reset: status %h", status));
    end
    write_register(REG_INTERRUPT_ENABLE, 32'h0);
    first_second_phase("second lock loss");
  endtask

  // worker receive side at the end of its reset

  localparam int PROBE_WORKER = 2;

  logic    worker_probe_armed = 1'b0;
  int      worker_probe_result = 0;
  realtime worker_probe_reset_end = 0.0;
  realtime worker_rxc_last = 0.0;
  realtime worker_rxc_period = 8.0;
  logic    worker_reset_before = 1'b1;
  logic    worker_dv_before = 1'b0;
  int      worker_restart_count;
  logic    worker_rx_hold;
  logic    worker_in_dv;

  assign worker_restart_count = int'(dut.core.worker[PROBE_WORKER].mac.monitor.running);
  assign worker_rx_hold = dut.core.worker[PROBE_WORKER].mac.monitor.hold;
  assign worker_in_dv = dut.core.worker[PROBE_WORKER].mac.receive.in_dv;

  // The receiver's first cycle out of reset is the first edge at which it
  // sees its reset low. The probe is placed when the first RX_DV byte of the
  // PAUSE frame is what the receiver sees in that cycle, and not before.
  always @(posedge worker_rxc[PROBE_WORKER]) begin
    if (worker_rxc_last > 0.0 && $realtime - worker_rxc_last < 9.0) worker_rxc_period = $realtime - worker_rxc_last;
    worker_rxc_last = $realtime;
    if (worker_probe_armed && worker_reset_before === 1'b1 && worker_rx_reset[PROBE_WORKER] === 1'b0) begin
      worker_probe_reset_end = $realtime;
      worker_probe_result = worker_in_dv !== 1'b1 ? -2 : worker_dv_before !== 1'b0 ? -1 : 1;
      worker_probe_armed = 1'b0;
    end
    worker_reset_before = worker_rx_reset[PROBE_WORKER];
    worker_dv_before = worker_in_dv;
  end

  // the eight counters of a worker port
  logic [31:0] worker_counts [2][8];

  task automatic read_worker_counters(input int port, input int slot);
    logic [31:0] value;
    for (int number = 0; number < 8; number++) begin
      read_register(REG_COUNTER + 16'(64 + 8 * port + number), value);
      worker_counts[slot][number] = value;
    end
  endtask

  // The hold of the clock monitor ends one core edge after its restart count
  // is reached, and the receive reset two receive edges after that. The PAUSE
  // frame is queued 1 ns before the PHY edge whose RX_DV the receiver's input
  // registers take one receive edge ahead of the first edge out of reset.
  // +probe_shift_ns= moves it, to show that a missed placement fails.
  task automatic place_worker_probe(input int quanta);
    realtime hold_end;
    realtime first_edge;
    realtime request_time;
    real     probe_shift = 0.0;
    string   reason = "reset end not seen";
    int      count;
    void'($value$plusargs("probe_shift_ns=%f", probe_shift));
    worker_probe_result = 0;
    do begin
      @(posedge dut.core_clk);
      #0.01;
      count = worker_restart_count;
    end while (count < RESTART_CYCLES - 40);
    hold_end = core_edge_last + (RESTART_CYCLES - count + 1) * core_edge_period;
    first_edge = edge_after(worker_rxc_last, worker_rxc_period, hold_end);
    request_time = first_edge - worker_rxc_period - RXC_DELAY - 1.0 + probe_shift;
    if (edge_at(worker_rxc_last, worker_rxc_period, hold_end))
      note($sformatf("worker %0d: a receive edge falls on the end of the hold", PROBE_WORKER));
    worker_probe_armed = 1'b1;
    #(request_time - $realtime);
    worker[PROBE_WORKER].phy.add_pause(quanta, 0, 1'b0);
    for (int step = 0; step < 200 && worker_probe_result == 0; step++) #10;
    if (worker_probe_result == 1) begin
      pass();
      note($sformatf("worker %0d: PAUSE frame starts in the first receive cycle after the receive reset, %t",
                     PROBE_WORKER, worker_probe_reset_end));
    end else begin
      if (worker_probe_result == -1) reason = "one cycle early";
      else if (worker_probe_result == -2) reason = "late";
      fail($sformatf("worker %0d: PAUSE frame not placed in the first receive cycle after the receive reset (%s)",
                     PROBE_WORKER, reason));
    end
  endtask

  // Worker port 2 loses its receive clock in the middle of a PAUSE frame of 0
  // quanta. A PAUSE frame of 65,535 quanta then starts in the first receive
  // cycle after the receive reset. The receiver waits for a gap after its
  // reset, so that frame must not hold the port and must change none of the
  // port's counters. A PAUSE frame of 0 quanta after it must count.
  task automatic scenario_worker_first_cycle();
    int          frame;
    logic [31:0] value;
    int          sent_before;
    #15000;
    frame = worker[PROBE_WORKER].phy.frames_queued;
    worker[PROBE_WORKER].phy.set_stop(frame, 10, 1500.0);
    worker_add_pause(PROBE_WORKER, 0, 1'b0);
    wait (worker[PROBE_WORKER].phy.stop_started > 0.0);
    note($sformatf("worker %0d receive clock stopped in frame %0d", PROBE_WORKER, frame));
    for (int step = 0; step < 500 && worker_rx_hold !== 1'b1; step++) #10;
    if (worker_rx_hold !== 1'b1) begin
      fail($sformatf("worker %0d: no receive hold within 5 us of the clock stop", PROBE_WORKER));
      return;
    end
    #20000;
    read_worker_counters(PROBE_WORKER, 0);

    place_worker_probe(16'hFFFF);
    while (worker[PROBE_WORKER].busy || worker[PROBE_WORKER].phy.frames_sent < worker[PROBE_WORKER].phy.frames_queued)
      #100;
    #3000;
    read_worker_counters(PROBE_WORKER, 1);
    for (int number = 0; number < 8; number++)
      if (worker_counts[1][number] == worker_counts[0][number] || number == 0) pass();
      else fail($sformatf("worker %0d: COUNTER[%0d] moved from %0d to %0d with the PAUSE frame at the receive reset end",
                          PROBE_WORKER, 64 + 8 * PROBE_WORKER + number, worker_counts[0][number],
                          worker_counts[1][number]));

    // a held port would send nothing for 33.6 ms
    sent_before = worker_received[PROBE_WORKER];
    for (int step = 0; step < 100 && worker_received[PROBE_WORKER] == sent_before && outstanding() > 0; step++) #1000;
    if (worker_received[PROBE_WORKER] > sent_before || outstanding() == 0) pass();
    else fail($sformatf("worker %0d sent no frame for 100 us after the PAUSE frame at the receive reset end",
                        PROBE_WORKER));

    worker_add_pause(PROBE_WORKER, 0, 1'b0);

    // the PAUSE frame after the probe is the only one the port counts
    counter_listed[64 + 8 * PROBE_WORKER + 4] = 1'b1;
    counter_expected[64 + 8 * PROBE_WORKER + 4] = 1;
    counter_listed[64 + 8 * PROBE_WORKER + 7] = 1'b1;
    counter_expected[64 + 8 * PROBE_WORKER + 7] = 1;
    counter_listed[64 + 8 * PROBE_WORKER + 5] = 1'b0;
    wait_done();
  endtask

  // core PLL lock loss in the lookup pipeline

  // As lookup_reset, with the core reset of a core PLL lock loss requested at
  // +event_ns into the first phase. The PLL drops LOCK at its next reference
  // edge, and the reset sequencer raises core_hold on a later osc_clk edge,
  // so the reset meets the lookups on the 40 ns grid of osc_clk.
  task automatic scenario_lookup_lock_loss();
    realtime request_time;
    realtime reset_time;
    int      taken;
    if (!phases_present || !phase_restart) begin
      fail("lookup lock loss scenario on a case whose second phase is not modelled from reset");
      return;
    end
    snapshot_image();
    sram_trace = 1'b1;
    #(event_time);

    request_time = $realtime;
    for (int port = 0; port < PORTS; port++) first_started_disturbed[port] = access_started[port];
    disturbed = 1'b1;
    access_running = '0;
    access_filler = '1;
    taken = pll_unlock_taken;
    pll_unlock_request = "pll_core";
    for (int step = 0; step < 2000 && dut.core_reset !== 1'b1; step++) #1;
    if (dut.core_reset !== 1'b1) begin
      fail("no core reset within 2 us of the core PLL lock loss");
      return;
    end
    reset_time = first_reset_start;
    if (pll_unlock_taken == taken + 1) pass();
    else fail("the core PLL did not take the lock loss");
    note($sformatf("core PLL lock loss requested at %.3f ns, core reset at %.3f ns", request_time, reset_time));
    #300;
    for (int read = 0; read < sram_read_time.size(); read++) begin
      int cycle;
      cycle = pipeline_cycle(reset_time, sram_read_time[read]);
      if (cycle >= -4 && cycle <= 24)
        note($sformatf("lookup of index %0d, read of word 0 at %.3f ns: reset in cycle %0d", sram_read_index[read],
                       sram_read_time[read], cycle));
    end
    sram_trace = 1'b0;
    #1700;
    check_image("2 us into the core reset");

    for (int port = 0; port < PORTS; port++) access_skip_to(port, phase_start[port]);
    wait_core("core PLL lock loss", 1'b1);
    first_second_phase("core PLL lock loss");
    check_image("after the second phase");
  endtask

  // remaps that wrap the map epoch

  int          wrap_queue = -1;
  int          wrap_epochs = 0;
  int          wrap_epoch_first = -1;
  int          wrap_epoch_last = -1;
  int          wrap_released = -1;

  always @(posedge dut.core_clk)
    if (wrap_queue >= 0 && dut.core_reset === 1'b0) begin
      if (dut.core.epoch_write_valid === 1'b1 && int'(dut.core.epoch_queue) == wrap_queue) begin
        if (wrap_epochs == 0) wrap_epoch_first = int'(dut.core.epoch_value);
        wrap_epoch_last = int'(dut.core.epoch_value);
        wrap_epochs++;
      end
      if (dut.core.windows.head_write === 1'b1 && int'(dut.core.windows.head_write_queue) == wrap_queue)
        wrap_released = int'(16'(dut.core.windows.head_write_value - 16'd1));
    end

  // One queue of the held port is remapped sixteen times while the port is
  // held by PAUSE and descriptors of the queue wait in its descriptor queue:
  // to a second port, then back and forth between that port and a third. The
  // interface asks the host to remap a queue only after its old port has sent
  // the frames of the last remap, so every remap after the first meets a live
  // fence, which the specification keeps. After the sixteenth the epoch is
  // the one the waiting descriptors carry, and the queue is on the third port.
  // The remaps keep the 10 us between writes of one entry, so the PAUSE of 400
  // quanta (204.8 us) outlasts them. +map_burst writes them back to back.
  localparam int  WRAP_REMAPS = 16;
  localparam int  WRAP_PAUSE_QUANTA = 400;
  localparam real WRAP_SPACING = 10100.0;

  task automatic scenario_remap_wrap();
    int          held = -1;
    int          source = -1;
    int          via = -1;
    int          last = -1;
    int          frames = 0;
    int          port;
    int          released_total;
    int          released_before;
    int          waiting;
    realtime     first_remap;
    realtime     last_remap;
    realtime     pause_end;
    int          count;
    int          reversed;
    int          old_late;
    int          sent;
    int          fenced;
    int          discarded;
    logic [31:0] value;

    load_host_lines();
    foreach (host_lines[line]) begin
      if (line_key(host_lines[line]) == "held") void'($sscanf(host_lines[line], "held %d", held));
      if (line_key(host_lines[line]) == "wrap")
        void'($sscanf(host_lines[line], "wrap %d %d %d %d %d", wrap_queue, source, via, last, frames));
    end
    if (held < 0 || wrap_queue < 0 || source != held || frames == 0) begin
      fail("remap wrap scenario without a held port and a wrap line in host.txt");
      return;
    end

    // any frame of the queue may be discarded, none reordered
    for (int worker_port = 0; worker_port < PORTS; worker_port++) begin
      list_boundary[worker_port][wrap_queue] = list_count[worker_port][wrap_queue];
      if (worker_port != source) uncount_list(worker_port, wrap_queue);
    end
    released_total = counter_expected[112];
    counter_listed[112] = 1'b0;

    // the PAUSE, and the remaps once the transmit FIFO of the held port is full
    #30000;
    worker_add_pause(held, WRAP_PAUSE_QUANTA, 1'b0);
    pause_end = $realtime + WRAP_PAUSE_QUANTA * 512.0;
    #28000;
    released_before = wrap_released;
    waiting = int'(16'(dut.core.accepted_count[held] - dut.core.checked_count[held]));
    first_remap = $realtime;
    for (int remap = 1; remap <= WRAP_REMAPS; remap++) begin
      port = remap == 1 || remap % 2 == 1 ? via : last;
      if (remap > 1 && !$test$plusargs("map_burst")) #(first_remap + (remap - 1) * WRAP_SPACING - $realtime);
      write_register(REG_QUEUE_MAP + 16'(wrap_queue), 32'(port));
    end
    last_remap = $realtime;
    if (last_remap < pause_end) pass();
    else fail($sformatf("the remaps of queue %0d ended %.1f us after the PAUSE of worker %0d", wrap_queue,
                        (last_remap - pause_end) / 1000.0, held));
    check_register(REG_QUEUE_MAP + 16'(wrap_queue), 32'(last), "queue map after the wrap");
    note($sformatf("queue %0d of worker %0d remapped %0d times in %.1f us under PAUSE, now on worker %0d; %0d descriptors waited unchecked at worker %0d, the last release before the remaps was sequence %0d",
                   wrap_queue, held, WRAP_REMAPS, (last_remap - first_remap) / 1000.0, last, waiting, held,
                   released_before));
    if (waiting > 0) pass();
    else fail($sformatf("no descriptor waited unchecked at worker %0d when the remaps began", held));
    #2000;
    if (wrap_epochs == WRAP_REMAPS + (host_fault ? 1 : 0) &&
        wrap_epoch_last == (wrap_epoch_first + WRAP_REMAPS - 1) % 16) pass();
    else fail($sformatf("queue %0d: %0d epoch broadcasts for %0d remaps, first epoch %0d, last %0d", wrap_queue,
                        wrap_epochs, WRAP_REMAPS, wrap_epoch_first, wrap_epoch_last));

    // the held port sends nothing until its PAUSE ends, which the quiet time of the run's end would not wait for
    if (pause_end > $realtime) #(pause_end - $realtime);
    wait_done();

    counter_listed[64 + 8 * held + 4] = 1'b1;
    counter_expected[64 + 8 * held + 4] = 1;

    // in order of the start on the wire, sequence numbers of the queue only rise
    count = 0;
    reversed = 0;
    old_late = 0;
    for (int first = 0; first < output_queue.size(); first++) begin
      if (output_queue[first] != wrap_queue) continue;
      count++;
      if (output_port[first] == held && output_start[first] > last_remap) old_late++;
      for (int second = 0; second < output_queue.size(); second++)
        if (output_queue[second] == wrap_queue && output_start[second] > output_start[first] &&
            output_sequence[second] <= output_sequence[first]) begin
          reversed++;
          if (reversed <= 10)
            fail($sformatf("queue %0d: sequence %0d started on worker %0d at %.3f us, after sequence %0d on worker %0d at %.3f us",
                           wrap_queue, output_sequence[second], output_port[second], output_start[second] / 1000.0,
                           output_sequence[first], output_port[first], output_start[first] / 1000.0));
        end
    end
    if (reversed == 0 && count > 1) pass();
    note($sformatf("queue %0d: %0d of %0d frames sent, %0d of them by worker %0d after the last remap", wrap_queue,
                   count, frames, old_late, held));

    // frames that had waited at the held port leave it with the epoch current again
    if (old_late > 0) pass();
    else fail($sformatf("no frame of queue %0d left worker %0d after the sixteenth remap", wrap_queue, held));

    // every frame that did not come out was discarded and counted
    discarded = 0;
    fenced = 0;
    for (int worker_port = 0; worker_port < PORTS; worker_port++) begin
      sent = 0;
      read_register(REG_COUNTER + 16'(64 + 8 * worker_port + 1), value);
      note($sformatf("worker %0d: %0d stale epoch discards", worker_port, value));
      discarded += value;
      read_register(REG_COUNTER + 16'(64 + 8 * worker_port + 3), value);
      note($sformatf("worker %0d: %0d fence discards", worker_port, value));
      discarded += value;
      fenced += value;
      for (int entry = 0; entry < output_port.size(); entry++) if (output_port[entry] == worker_port) sent++;
      read_register(REG_COUNTER + 16'(64 + 8 * worker_port), value);
      if (value == sent) pass();
      else fail($sformatf("worker %0d sent %0d frames, TX_FRAMES reads %0d", worker_port, sent, value));
    end
    if (discarded == frames - count + (host_fault ? 1 : 0)) pass();
    else fail($sformatf("%0d frames of queue %0d missing, %0d counted as stale epoch or fence discards",
                        frames - count, wrap_queue, discarded));
    read_register(REG_COUNTER + 16'd112, value);
    if (value == released_total - fenced) pass();
    else fail($sformatf("COUNTER[112] reads %0d, expected %0d released less %0d fence discards", value,
                        released_total - fenced, fenced));
  endtask

  // power-up clear of the context table

  localparam logic [15:0] REG_SCRUB_PROGRESS = 16'h0311;
  localparam int          CONTEXTS = 65536;

  int           load_index[$];
  logic [143:0] load_code[$];

  // contexts.txt of the case, one code word for each context
  task automatic read_case_contexts();
    int           file;
    string        address_text;
    string        word_text;
    int           address;
    logic [35:0]  word;
    logic [143:0] code;
    bit           found;
    file = open_case_file("contexts.txt");
    if (file == 0) begin
      fail($sformatf("cannot open %s/contexts.txt", case_dir));
      return;
    end
    forever begin
      next_token(file, address_text, found);
      if (!found) break;
      next_token(file, word_text, found);
      if (!found || $sscanf(address_text, "%h", address) != 1 || $sscanf(word_text, "%h", word) != 1) begin
        fail("contexts.txt: bad line");
        break;
      end
      code[36 * address[1:0] +: 36] = word;
      if (address[1:0] == 2'b11) begin
        load_index.push_back(address >> 2);
        load_code.push_back(code);
      end
    end
    $fclose(file);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value === expected) pass();
    else fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  // The pass after the power-up core reset must be the clear, which reports
  // nothing and leaves every context zero. The host then loads the contexts
  // of the case before any frame starts.
  task automatic check_clear_and_load();
    logic [143:0] loaded;
    int           dirty = 0;
    int           wrong = 0;
    int           started = 0;

    // the clear
    expect_register(REG_SCRUB_STATUS, 32'h00000005, "power-up clear");
    expect_register(REG_SCRUB_PROGRESS, 32'(CONTEXTS), "power-up clear");
    expect_register(REG_INTERRUPT_STATUS, 32'h00000002, "power-up clear");
    for (int number = 100; number <= 103; number++) expect_register(REG_COUNTER + 16'(number), 32'h0, "power-up clear");
    for (int index = 0; index < CONTEXTS; index++)
      if (sram.context_code(index) !== '0) begin
        dirty++;
        if (dirty <= 5) fail($sformatf("context %0d after the power-up clear: %h", index, sram.context_code(index)));
      end
    if (dirty == 0) pass();
    note($sformatf("power-up clear: %0d of %0d contexts not zero", dirty, CONTEXTS));

    // the host loads the case's contexts before traffic
    read_case_contexts();
    // Icarus 13 takes no part select of a queue element, hence the copy
    foreach (load_index[entry]) begin
      loaded = load_code[entry];
      context_write(load_index[entry], loaded[134:0]);
    end
    foreach (load_index[entry])
      if (sram.context_code(load_index[entry]) !== load_code[entry]) begin
        wrong++;
        if (wrong <= 5)
          fail($sformatf("context %0d written by the host: %h, expected %h", load_index[entry],
                         sram.context_code(load_index[entry]), load_code[entry]));
      end
    if (wrong == 0 && load_index.size() > 0) pass();
    for (int port = 0; port < PORTS; port++) started += access_started[port];
    if (started == 0) pass();
    else fail($sformatf("%0d frames started before the host had loaded the contexts", started));
    note($sformatf("%0d contexts loaded by the host", load_index.size()));
    snapshot_contexts(1'b0);
  endtask

  // The SRAM starts with arbitrary words (+sram_random) and the card starts
  // as after configuration (+power_up_clear). After the clear and the load of
  // the case's contexts, traffic starts 400 us into the run. After traffic a
  // single-bit and a double-bit error are planted and PLL A loses lock. The
  // pass after that must be a scrub that keeps the contexts and reports the
  // double-bit error.
  task automatic scenario_power_up();
    logic [31:0]  value;
    logic [143:0] code;
    logic [143:0] corrected_code;
    logic [143:0] bad_code;
    logic [143:0] loaded;
    int           wrong = 0;
    int           corrected_index;
    int           bad_index;

    check_clear_and_load();
    wait_done();
    check_counters("before the lock loss");
    check_frame_counts();
    for (int number = 0; number < COUNTERS; number++) counter_listed[number] = 1'b0;

    // a single-bit error in a session of the run, a double-bit error in a cleared context
    corrected_index = context_index[0];
    bad_index = -1;
    for (int index = 1; index < CONTEXTS && bad_index < 0; index++)
      if (context_slot[index] < 0 && sram.context_code(index) === '0) bad_index = index;
    corrected_code = sram.context_code(corrected_index);
    bad_code = sram.context_code(bad_index) ^ (144'(1) << 3) ^ (144'(1) << 120);
    sram.memory[4 * corrected_index + 2] = sram.memory[4 * corrected_index + 2] ^ (36'(1) << 5);
    sram.memory[4 * bad_index] = sram.memory[4 * bad_index] ^ (36'(1) << 3);
    sram.memory[4 * bad_index + 3] = sram.memory[4 * bad_index + 3] ^ (36'(1) << 12);
    note($sformatf("bit 77 of context %0d and bits 3 and 120 of context %0d flipped", corrected_index, bad_index));

    core_lock_loss("PLL A lock loss");
    wait_core("PLL A lock loss", 1'b1);
    wait_ready("PLL A lock loss");
    for (int port = 0; port < PORTS; port++) mark_frame_counts(port, "PLL A lock loss", 0, 0);

    // the scrub
    expect_register(REG_SCRUB_STATUS, {16'(bad_index), 16'h0003}, "scrub after the relock");
    expect_register(REG_SCRUB_PROGRESS, 32'(CONTEXTS), "scrub after the relock");
    expect_register(REG_INTERRUPT_STATUS, 32'h0000000A, "scrub after the relock");
    expect_register(REG_COUNTER + 16'd102, 32'h1, "scrub after the relock");
    expect_register(REG_COUNTER + 16'd103, 32'h1, "scrub after the relock");
    if (sram.context_code(corrected_index) === corrected_code) pass();
    else fail($sformatf("context %0d after the scrub: %h, expected %h", corrected_index,
                        sram.context_code(corrected_index), corrected_code));
    if (sram.context_code(bad_index) === bad_code) pass();
    else fail($sformatf("context %0d changed by the scrub: %h, planted %h", bad_index, sram.context_code(bad_index),
                        bad_code));

    // the loaded contexts are kept, with the frame counts of the traffic
    wrong = 0;
    foreach (load_index[entry]) begin
      code = sram.context_code(load_index[entry]);
      loaded = load_code[entry];
      if (code[107:0] !== loaded[107:0] || code_state(code) != 0) begin
        wrong++;
        if (wrong <= 5) fail($sformatf("context %0d after the scrub: %h, loaded %h", load_index[entry], code,
                                       load_code[entry]));
      end
    end
    if (wrong == 0) pass();

    // every other counter restarted from zero
    for (int number = 0; number < COUNTERS; number++) begin
      counter_listed[number] = 1'b1;
      counter_expected[number] = number == 102 || number == 103 ? 1 : 0;
    end
  endtask

  // resets during the power-up clear

  // The lookup unit takes core_reset through two registers of its own, so the
  // last write group that it loads is the one loaded at the second core edge
  // after core_reset rises. That group is completed: its four words take the
  // next four edges to leave the command registers and one more to leave the
  // output registers of sram_io, so the part may take a command at the
  // sram_clk edges that follow core edges 1 to 7 of the reset and at none
  // after that until core_reset falls.
  localparam int RESET_COMMAND_EDGES = 7;

  bit          reset_watch = 1'b0;
  realtime     reset_rise = 0.0;
  int          reset_core_edges = 0;
  int          reset_edges_checked = 0;
  int          reset_commands_allowed = 0;
  int          reset_last_allowed_edge = 0;
  int          reset_commands = 0;
  int          reset_writes = 0;
  logic [18:0] reset_lowest_address;
  logic [18:0] reset_highest_address;

  always @(posedge dut.core_reset) begin
    reset_rise = $realtime;
    reset_core_edges = 0;
  end

  // an edge in the time step of the rise may have sampled the reset low
  always @(posedge dut.core_clk)
    if (dut.core_reset === 1'b1 && $realtime > reset_rise) reset_core_edges++;

  // sram_clk lags core_clk, so each of its edges follows the core edge counted
  always @(posedge sram_clk)
    if (reset_watch && dut.core_reset === 1'b1) begin
      if (reset_core_edges <= RESET_COMMAND_EDGES) begin
        if (sram_ce_n !== 1'b1) begin
          reset_commands_allowed++;
          reset_last_allowed_edge = reset_core_edges;
        end
      end else begin
        reset_edges_checked++;
        if (sram_ce_n !== 1'b1) begin
          if (reset_commands == 0 || sram_addr < reset_lowest_address) reset_lowest_address = sram_addr;
          if (reset_commands == 0 || sram_addr > reset_highest_address) reset_highest_address = sram_addr;
          reset_commands++;
          if (sram_we_n !== 1'b1) reset_writes++;
        end
      end
    end

  // The clear has written contexts 0 up to its progress, one every four core
  // cycles at most, since the core reset fell.
  task automatic expect_clear_running(input string what);
    logic [31:0] value;
    logic [31:0] progress;
    int          most;
    read_register(REG_SCRUB_STATUS, value);
    read_register(REG_SCRUB_PROGRESS, progress);
    most = int'(($realtime - core_reset_end) / (4.0 * core_edge_period)) + 2;
    note($sformatf("%s: SCRUB_STATUS %h, SCRUB_PROGRESS %0d, %.1f us after the core reset", what, value, progress,
                   ($realtime - core_reset_end) / 1000.0));
    if (value == 32'h00000004) pass();
    else fail($sformatf("%s: SCRUB_STATUS %h, expected 4 (clear, not done)", what, value));
    if (progress >= 1 && progress <= most) pass();
    else fail($sformatf("%s: SCRUB_PROGRESS %0d, expected 1 to %0d for a clear from context 0", what, progress, most));
  endtask

  // 20 us after the core reset has ended the clear is cut short by a board
  // reset or a PLL A lock loss, with no traffic and no host transfer until
  // the core has left reset again.
  task automatic cut_clear(input string what, input bit board);
    realtime reset_time;
    if (core_reset_end + 15000.0 > $realtime) #(core_reset_end + 15000.0 - $realtime);
    expect_clear_running({what, ", before it"});
    if (core_reset_end + 20000.0 > $realtime) #(core_reset_end + 20000.0 - $realtime);
    reset_edges_checked = 0;
    reset_commands_allowed = 0;
    reset_last_allowed_edge = 0;
    reset_commands = 0;
    reset_writes = 0;
    reset_watch = 1'b1;
    note(what);
    if (board) begin
      control_check = 1'b0;
      model_checks = 1'b0;
      reset_n = 1'b0;
      #3500;
      reset_n = 1'b1;
      #1000;
      control_check = 1'b1;
      model_checks = 1'b1;
    end else begin
      core_lock_loss(what);
    end
    reset_time = reset_rise;
    wait (dut.core_reset === 1'b0);
    reset_watch = 1'b0;

    note($sformatf("%s: core reset for %.1f us, %0d SRAM commands up to core edge %0d of the reset (the last after edge %0d), %0d at the %0d sram_clk edges after it",
                   what, ($realtime - reset_time) / 1000.0, reset_commands_allowed, RESET_COMMAND_EDGES,
                   reset_last_allowed_edge, reset_commands, reset_edges_checked));
    if (reset_edges_checked >= 100) pass();
    else fail($sformatf("%s: sram_clk ran for only %0d edges of the core reset", what, reset_edges_checked));
    if (reset_commands == 0) pass();
    else fail($sformatf("%s: %0d SRAM commands, %0d of them writes, to addresses %05x to %05x in the core reset after its core edge %0d",
                        what, reset_commands, reset_writes, reset_lowest_address, reset_highest_address,
                        RESET_COMMAND_EDGES));
    wait_core(what, 1'b0);
    expect_clear_running({what, ", after it"});
  endtask

  // Run with +power_up_clear and +sram_random=7, as power_up. The clear
  // after the power-up reset is cut short by a board reset and then, once it
  // has started again, by a PLL A lock loss. The clear that follows must run
  // from context 0 to its end, and the host then loads the case's contexts.
  task automatic interrupt_clear();
    cut_clear("board reset during the clear", 1'b1);
    cut_clear("PLL A lock loss during the clear", 1'b0);
  endtask

  task automatic scenario_clear_resets();
    check_clear_and_load();
    wait_done();
  endtask

  // RGMII receive delay registers

  localparam logic [15:0] REG_RX_DELAY = 16'h0030;
  localparam int          DELAY_PORTS = 8;
  localparam int          DELAY_DEFAULT = 39;
  localparam int          DELAY_LAST = 127;
  localparam int          DELAY_FULL_PORT = 1;

  // reads RX_DELAY[n] until busy is clear
  task automatic read_delay(input int port, output logic [31:0] value);
    int reads = 0;
    do begin
      read_register(REG_RX_DELAY + 16'(port), value);
      reads++;
    end while (value[15] && reads < 10);
    if (value[15]) fail($sformatf("RX_DELAY[%0d] busy in %0d reads", port, reads));
  endtask

  // taps, at_limit and decrease as given, cell_flag equal to at_limit, reserved bits zero
  task automatic expect_delay(input int port, input int taps, input bit at_limit, input bit decrease,
                              input string what);
    logic [31:0] value;
    logic [31:0] expected;
    read_delay(port, value);
    expected = {16'h0, 1'b0, 4'h0, decrease, at_limit, at_limit, 1'b0, 7'(taps)};
    if (value === expected) pass();
    else fail($sformatf("%s: RX_DELAY[%0d] reads %h, expected %h", what, port, value, expected));
  endtask

  task automatic write_delay(input int port, input logic [31:0] value);
    write_register(REG_RX_DELAY + 16'(port), value);
  endtask

  // Before traffic every port reads the build value after the core reset, is
  // stepped both ways and loaded again, and ignores a write without load or
  // step. Port 1 is stepped through its whole range both ways. Traffic then
  // starts at the build value on every port and must come out exactly.
  task automatic scenario_rx_delay();
    int started = 0;
    for (int port = 0; port < DELAY_PORTS; port++) expect_delay(port, DELAY_DEFAULT, 1'b0, 1'b0, "after the core reset");

    // one step each way, a write without load or step, a load with a step
    for (int port = 0; port < DELAY_PORTS; port++) begin
      write_delay(port, 32'h2);
      expect_delay(port, DELAY_DEFAULT + 1, 1'b0, 1'b0, "step up");
      write_delay(port, 32'h6);
      expect_delay(port, DELAY_DEFAULT, 1'b0, 1'b1, "step down");
      write_delay(port, 32'h6);
      expect_delay(port, DELAY_DEFAULT - 1, 1'b0, 1'b1, "second step down");
      write_delay(port, 32'h4);
      expect_delay(port, DELAY_DEFAULT - 1, 1'b0, 1'b1, "write without load or step");
      write_delay(port, 32'h3);
      expect_delay(port, DELAY_DEFAULT, 1'b0, 1'b0, "load with the step bit");
      if (port > 0) expect_delay(port - 1, DELAY_DEFAULT, 1'b0, 1'b0, "neighbour port after the steps");
    end

    // the whole range of one port
    for (int taps = DELAY_DEFAULT + 1; taps <= DELAY_LAST; taps++) begin
      write_delay(DELAY_FULL_PORT, 32'h2);
      expect_delay(DELAY_FULL_PORT, taps, taps == DELAY_LAST, 1'b0, "step up through the range");
    end
    write_delay(DELAY_FULL_PORT, 32'h2);
    expect_delay(DELAY_FULL_PORT, DELAY_LAST, 1'b1, 1'b0, "step up at the end of the range");
    for (int taps = DELAY_LAST - 1; taps >= 0; taps--) begin
      write_delay(DELAY_FULL_PORT, 32'h6);
      expect_delay(DELAY_FULL_PORT, taps, taps == 0, 1'b1, "step down through the range");
    end
    write_delay(DELAY_FULL_PORT, 32'h6);
    expect_delay(DELAY_FULL_PORT, 0, 1'b1, 1'b1, "step down at the end of the range");
    write_delay(DELAY_FULL_PORT, 32'h1);
    expect_delay(DELAY_FULL_PORT, DELAY_DEFAULT, 1'b0, 1'b0, "load after the range");
    for (int port = 0; port < DELAY_PORTS; port++) expect_delay(port, DELAY_DEFAULT, 1'b0, 1'b0, "before traffic");

    for (int port = 0; port < PORTS; port++) started += access_started[port];
    if (started == 0) pass();
    else fail($sformatf("%0d frames started before the receive delays were loaded", started));
    wait_done();
  endtask

  // verdicts removed before the windows, so their entries wait as holes

  int lose_queue[$];
  int lose_sequence[$];
  bit lose_taken[$];
  int lost_verdicts = 0;

  always @(negedge dut.core_clk)
    if (lose_queue.size() != 0 && dut.core.verdict_valid === 1'b1)
      for (int entry = 0; entry < lose_queue.size(); entry++)
        if (!lose_taken[entry] && int'(dut.core.verdict.queue) == lose_queue[entry] &&
            int'(dut.core.verdict.seq) == lose_sequence[entry]) begin
          lose_taken[entry] = 1'b1;
          lost_verdicts++;
          force dut.core.verdict_valid = 1'b0;
          @(negedge dut.core_clk);
          release dut.core.verdict_valid;
        end

  // Map writes at the host's fastest rate within its rule: every listed entry
  // is written with the value it holds once a round, the round takes what the
  // bus allows, and each round starts 10.1 us after the one before, so one
  // entry is written every 10.1 us. Writes of an unchanged value hold their
  // queue and change nothing else, so every frame is still expected exactly.
  localparam real MAP_ROUND = 10100.0;

  // Icarus 13 crashes on queues declared inside a task, so these are static
  int map_queue[$];
  int map_port[$];

  task automatic scenario_map_hold();
    int      queue_value;
    int      sequence_value;
    int      port_value;
    int      rounds;
    realtime round_start;
    load_host_lines();
    foreach (host_lines[line]) begin
      if (line_key(host_lines[line]) == "lose" &&
          $sscanf(host_lines[line], "lose %d %d", queue_value, sequence_value) == 2) begin
        lose_queue.push_back(queue_value);
        lose_sequence.push_back(sequence_value);
        lose_taken.push_back(1'b0);
      end
      if (line_key(host_lines[line]) == "map" && $sscanf(host_lines[line], "map %d %d", queue_value, port_value) == 2) begin
        map_queue.push_back(queue_value);
        map_port.push_back(port_value);
      end
    end
    if (lose_queue.size() == 0 || map_queue.size() == 0) begin
      fail("map hold scenario without lose and map lines in host.txt");
      return;
    end

    rounds = 0;
    while (!stimulus_done()) begin
      round_start = $realtime;
      foreach (map_queue[entry]) write_register(REG_QUEUE_MAP + 16'(map_queue[entry]), 32'(map_port[entry]));
      if ($realtime - round_start > MAP_ROUND) fail($sformatf("a round of %0d map writes took %.1f ns", map_queue.size(),
                                                               $realtime - round_start));
      rounds++;
      #(round_start + MAP_ROUND - $realtime);
    end
    note($sformatf("%0d rounds of %0d map writes, %0d verdicts removed", rounds, map_queue.size(), lost_verdicts));
    wait_done();
    if (lost_verdicts == lose_queue.size()) pass();
    else fail($sformatf("%0d of %0d chosen verdicts removed", lost_verdicts, lose_queue.size()));
    foreach (map_queue[entry]) check_register(REG_QUEUE_MAP + 16'(map_queue[entry]), 32'(map_port[entry]),
                                              "queue map after the writes");
  endtask

  function automatic bit first_scenario(input string name);
    return name == "first_host" || name == "worker_first_cycle" || name == "lookup_lock_loss" ||
           name == "remap_wrap" || name == "power_up" || name == "rx_delay" || name == "map_hold" ||
           name == "clear_resets";
  endfunction

  task automatic run_first_scenario(input string name);
    if (name == "map_hold") scenario_map_hold();
    else if (name == "first_host") scenario_first_host();
    else if (name == "worker_first_cycle") scenario_worker_first_cycle();
    else if (name == "lookup_lock_loss") scenario_lookup_lock_loss();
    else if (name == "power_up") scenario_power_up();
    else if (name == "clear_resets") scenario_clear_resets();
    else if (name == "rx_delay") scenario_rx_delay();
    else scenario_remap_wrap();
  endtask
