  // bound reset checks, reported as they fire

  int reset_checks_reported = 0;

  initial begin
    #1000;
`ifdef FOUR_STATE
    note("reset checks are not bound in this simulator");
`else
    if (reset_check::bound == 0) fail("no reset check is bound to the design");
    else note($sformatf("%0d reset checks bound", reset_check::bound));
`endif
  end

  always @(posedge osc_clk)
    while (reset_checks_reported < reset_check::names.size()) begin
      fail($sformatf("reset assertion %s: %s", reset_check::names[reset_checks_reported],
                     reset_check::messages[reset_checks_reported]));
      reset_checks_reported++;
    end

  // Where a reset ends cannot be told from the pins to the cycle, so these
  // scenarios watch the reset synchronizers and the logic right behind them.

  localparam int RESTART_CYCLES = 9000;
  localparam int LOCK_SETTLE_CYCLES = 1024;
  localparam real RXC_DELAY = 2.0;
  localparam real SCK_PERIOD = 20.0;

  // core clock edges, the period averaged since the clock last paused
  realtime core_edge_first = 0.0;
  realtime core_edge_last = 0.0;
  realtime core_edge_period = 11.111;
  int      core_edge_count = 0;

  always @(posedge dut.core_clk) begin
    if (core_edge_count == 0 || $realtime - core_edge_last > 12.0) begin
      core_edge_first = $realtime;
      core_edge_count = 0;
    end
    core_edge_count++;
    core_edge_last = $realtime;
    if (core_edge_count > 100) core_edge_period = (core_edge_last - core_edge_first) / (core_edge_count - 1);
  end

  // first edge of a grid (last, period) strictly after a time, and whether an edge falls on that time
  function automatic realtime edge_after(input realtime last, input realtime period, input realtime after);
    realtime edge_time = last;
    while (edge_time <= after + 0.001) edge_time += period;
    return edge_time;
  endfunction

  function automatic bit edge_at(input realtime last, input realtime period, input realtime at);
    realtime edge_time = last;
    while (edge_time < at - 0.05) edge_time += period;
    return edge_time < at + 0.05;
  endfunction

  // access receive side

  logic [PORTS-1:0] access_rx_reset;
  logic [PORTS-1:0] access_rx_hold;
  logic [PORTS-1:0] access_in_dv;
  logic [PORTS-1:0] access_fifo_write;
  realtime          access_rxc_last [PORTS];
  realtime          access_rxc_period [PORTS];
  logic [PORTS-1:0] probe_armed = '0;
  int               probe_result [PORTS];
  realtime          probe_reset_end [PORTS];
  int               probe_writes [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : receive_view
    logic reset_before = 1'b1;
    logic dv_before = 1'b0;

    assign access_rx_reset[p] = dut.core.access[p].mac.rx_reset;
    assign access_rx_hold[p] = dut.core.access[p].mac.monitor.hold;
    assign access_in_dv[p] = dut.core.access[p].mac.receive.in_dv;
    assign access_fifo_write[p] = dut.core.access[p].mac.write_valid;
    int restart_count;
    assign restart_count = int'(dut.core.access[p].mac.monitor.running);

    // frames whose SFD the receiver took, sampled away from the receive edge
    always @(negedge access_rxc[p])
      if (dut.core.access[p].mac.receive.data_first === 1'b1) frames_seen[p]++;

    always @(access_started[p])
      if (access_rx_reset[p] === 1'b1) starts_in_reset[p]++;

    always @(posedge access_rx_reset[p]) receive_resets[p]++;

    // The receiver's first cycle out of reset is the first edge at which it
    // sees its reset low. The probe is placed when the first RX_DV byte of a
    // frame is what the receiver sees in that cycle, and not the cycle before.
    always @(posedge access_rxc[p]) begin
      if (access_rxc_last[p] > 0.0 && $realtime - access_rxc_last[p] < 9.0)
        access_rxc_period[p] = $realtime - access_rxc_last[p];
      access_rxc_last[p] = $realtime;
      if (probe_armed[p] && reset_before === 1'b1 && access_rx_reset[p] === 1'b0) begin
        probe_reset_end[p] = $realtime;
        probe_result[p] = access_in_dv[p] !== 1'b1 ? -2 : dv_before !== 1'b0 ? -1 : 1;
        probe_armed[p] = 1'b0;
      end
      if (access_fifo_write[p] === 1'b1) probe_writes[p]++;
      reset_before = access_rx_reset[p];
      dv_before = access_in_dv[p];
    end
  end

  function automatic int access_restart_count(input int port);
    case (port)
      0: return receive_view[0].restart_count;
      1: return receive_view[1].restart_count;
      2: return receive_view[2].restart_count;
      default: return receive_view[3].restart_count;
    endcase
  endfunction

  // The restart count of the clock monitor gives the core edge at which the
  // hold ends, and the receive reset ends two receive edges after it. The
  // filler is requested 1 ns before the PHY edge whose RX_DV is sampled one
  // receive edge ahead of the first synchronizer edge.
  task automatic place_receive_probe(input int port);
    realtime hold_end;
    realtime first_edge;
    realtime request_time;
    real     probe_shift = 0.0;
    string   reason = "reset end not seen";
    int      count;

    // +probe_shift_ns= moves the probe, to show that a missed placement fails
    void'($value$plusargs("probe_shift_ns=%f", probe_shift));
    probe_result[port] = 0;
    do begin
      @(posedge dut.core_clk);
      #0.01;
      count = access_restart_count(port);
    end while (count < RESTART_CYCLES - 40);
    hold_end = core_edge_last + (RESTART_CYCLES - count + 1) * core_edge_period;
    first_edge = edge_after(access_rxc_last[port], access_rxc_period[port], hold_end);
    request_time = first_edge - access_rxc_period[port] - RXC_DELAY - 1.0 + probe_shift;
    if (edge_at(access_rxc_last[port], access_rxc_period[port], hold_end))
      note($sformatf("access %0d: a receive edge falls on the end of the hold", port));
    probe_armed[port] = 1'b1;
    #(request_time - $realtime);
    access_filler[port] = 1'b1;
    while (!access_busy[port]) #0.5;
    access_filler[port] = 1'b0;
    probe_writes[port] = 0;
    for (int step = 0; step < 200 && probe_result[port] == 0; step++) #10;
    if (probe_result[port] == 1) begin
      pass();
      note($sformatf("access %0d: frame starts in the first receive cycle after the receive reset, %t", port,
                     probe_reset_end[port]));
    end else begin
      if (probe_result[port] == -1) reason = "one cycle early";
      else if (probe_result[port] == -2) reason = "late";
      fail($sformatf("access %0d: probe frame not placed in the first receive cycle after the receive reset (%s)",
                     port, reason));
    end
  endtask

  // the 16 counters of an access port, read before (0) and after (1) a probe
  logic [31:0] port_counts [2][16];

  task automatic read_port_counters(input int port, input int slot);
    logic [31:0] value;
    for (int number = 0; number < 16; number++) begin
      read_register(REG_COUNTER + 16'(16 * port + number), value);
      port_counts[slot][number] = value;
    end
  endtask

  // A receive clock loss in the middle of a frame, as in clock_stop, and a
  // filler that starts in the first receive cycle after the receive reset. The
  // receiver waits for a gap after its reset, so the filler must leave no word
  // in the FIFO and no count. Frames of both phases must come out exactly.
  task automatic scenario_receive_reset();
    receive_reset_cut();
    wait_done();
  endtask

  // The frame counts are compared from the last mark, which a core reset
  // before the clock loss has set.
  task automatic receive_reset_cut();
    int port;
    int started_before;
    if (cut_port < 0) begin
      fail("receive reset scenario without a cut line in phases.txt");
      return;
    end
    port = cut_port;
    access_set_cut(port, cut_frame, cut_offset, 1500.0);
    while (access_sent[port] <= cut_frame) #100;
    started_before = access_started[port];
    access_paused[port] = 1'b1;
    note($sformatf("access %0d receive clock stopped in frame %0d", port, cut_frame));
    for (int step = 0; step < 500 && access_rx_hold[port] !== 1'b1; step++) #10;
    if (access_rx_hold[port] !== 1'b1) begin
      fail($sformatf("access %0d: no receive hold within 5 us of the clock stop", port));
      return;
    end
    #20000;
    read_port_counters(port, 0);

    place_receive_probe(port);
    while (access_busy[port]) #100;
    #3000;
    if (probe_writes[port] == 0) pass();
    else fail($sformatf("access %0d: %0d FIFO writes from the frame that started with the receive reset end", port,
                        probe_writes[port]));
    read_port_counters(port, 1);
    for (int number = 0; number < 16; number++)
      if (port_counts[1][number] == port_counts[0][number]) pass();
      else fail($sformatf("access %0d: COUNTER[%0d] moved from %0d to %0d with the frame at the receive reset end",
                          port, 16 * port + number, port_counts[0][number], port_counts[1][number]));
    access_paused[port] = 1'b0;

    // The model counts the cut frame as received with RX_ER. It leaves the MAC
    // without a status word, so the card counts it as received (the parser
    // closes it after its tag decision) but not as a PHY error.
    counter_expected[16 * port + 4]--;
    counter_listed[16 * port + 5] = 1'b1;
    counter_expected[16 * port + 5] = 1;
  endtask

  // worker receive side

  logic [PORTS-1:0] worker_rx_reset;

  for (genvar w = 0; w < PORTS; w++) begin : worker_view
    assign worker_rx_reset[w] = dut.core.worker[w].mac.rx_reset;
  end

  // The clock plan holds a worker receive domain in reset after a clock loss,
  // as for an access port. Worker port 2 loses its receive clock for 1.5 us in
  // the middle of a PAUSE frame of quanta 0, and a second such frame follows
  // once the port has rejoined.
  localparam int STOP_WORKER = 2;

  task automatic scenario_worker_clock_stop();
    int          frame;
    realtime     reset_end;
    logic [31:0] value;
    #15000;
    frame = worker[2].phy.frames_queued;
    worker[2].phy.set_stop(frame, 10, 1500.0);
    worker_add_pause(STOP_WORKER, 0, 1'b0);
    wait (worker[2].phy.stop_started > 0.0);
    note($sformatf("worker %0d receive clock stopped in frame %0d", STOP_WORKER, frame));
    for (int step = 0; step < 500 && worker_rx_reset[STOP_WORKER] !== 1'b1; step++) #10;
    if (worker_rx_reset[STOP_WORKER] === 1'b1) begin
      pass();
      read_register(REG_STATUS, value);
      if (!value[8 + STOP_WORKER]) pass();
      else fail($sformatf("STATUS %h shows worker %0d present while its receive side is held", value, STOP_WORKER));
      read_register(REG_INTERRUPT_STATUS, value);
      if (value[4]) pass();
      else fail($sformatf("INTERRUPT_STATUS %h without the worker clock loss bit", value));
      wait (worker_rx_reset[STOP_WORKER] === 1'b0);
      reset_end = $realtime;
      note($sformatf("worker %0d receive reset ended %.1f us after the clock returned", STOP_WORKER,
                     (reset_end - worker[2].phy.stop_ended) / 1000.0));
      read_register(REG_STATUS, value);
      if (value[8 + STOP_WORKER]) pass();
      else fail($sformatf("STATUS %h does not show worker %0d present after it rejoined", value, STOP_WORKER));
    end else begin
      fail($sformatf("worker %0d: receive domain not in reset within 5 us of a receive clock loss", STOP_WORKER));
      #120000;
    end
    worker_add_pause(STOP_WORKER, 0, 1'b0);

    // the second PAUSE frame counts, the cut one does not
    counter_listed[64 + 8 * STOP_WORKER + 4] = 1'b1;
    counter_expected[64 + 8 * STOP_WORKER + 4] = 1;
    counter_listed[64 + 8 * STOP_WORKER + 7] = 1'b1;
    counter_expected[64 + 8 * STOP_WORKER + 7] = 1;
    counter_listed[64 + 8 * STOP_WORKER + 5] = 1'b0;
    wait_done();
  endtask

  // QSPI front end

  // Each transfer below follows the rise of CS_N after the previous one by
  // 10 ns and has its first rising edge 10 ns after CS_N falls, the minimum of
  // the interface. The front end's reset is CS_N high, so each transfer
  // starts in the first edge after that reset ends.
  task automatic scenario_qspi_front_reset();
    logic [31:0] value;
    logic [7:0]  status;
    #10000;
    note("QSPI transfers at the minimum chip select high time in mid-traffic");
    host.select_high = 10.0;

    // a write cut after edge 9, then a read
    host.write_partial(REG_INTERRUPT_ENABLE, 32'h5, 9, 5.0);
    host.read(REG_INTERRUPT_ENABLE, value, status);
    if (status[2:0] == 3'b000 && value == 32'h0) pass();
    else fail($sformatf("read after a write cut at edge 9: status %h, INTERRUPT_ENABLE %h", status, value));

    // a write, then a read
    host.write(REG_INTERRUPT_ENABLE, 32'h6, status);
    if (status[1:0] == 2'b00) pass();
    else fail($sformatf("write right after a transfer: status %h", status));
    host.read(REG_INTERRUPT_ENABLE, value, status);
    if (status[2:0] == 3'b000 && value == 32'h6) pass();
    else fail($sformatf("read after a write: status %h, INTERRUPT_ENABLE %h, expected 6", status, value));

    // a write cut after edge 4, then a write cut right after edge 14, then a read
    host.write_partial(REG_IDENT, 32'h0, 4, 5.0);
    host.write_cut(REG_INTERRUPT_ENABLE, 32'h0, 5.0);
    host.read(REG_INTERRUPT_ENABLE, value, status);
    if (status[2:0] == 3'b000 && value == 32'h0) pass();
    else fail($sformatf("read after a write cut at edge 14: status %h, INTERRUPT_ENABLE %h, expected 0", status,
                        value));

    host.select_high = 20.0;
    wait_done();
  endtask

  // core reset and the host bus

  // time of the last fall of core_reset and the rising edges of qspi_sck after it
  realtime core_reset_end = 0.0;
  realtime sck_edges[$];

  always @(negedge dut.core_reset) begin
    core_reset_end = $realtime;
    sck_edges.delete();
  end

  always @(posedge qspi_sck)
    if (core_reset_end > 0.0) sck_edges.push_back($realtime);

  // Waits for the core PLL to relock and returns the predicted time at which
  // core_reset falls. core_hold falls one osc_clk edge after the settle count
  // is reached, and core_reset two core edges later. When a core edge falls on
  // the osc_clk edge, the first synchronizer flop can take either value, and
  // the later time is returned with ambiguous set.
  task automatic predict_core_reset_end(output realtime reset_end, output bit ambiguous);
    realtime hold_end;
    realtime first_edge;
    int      settle;
    do begin
      @(posedge osc_clk);
      #0.01;
      settle = int'(dut.core_settle);
    end while (!(dut.core_locked_seen === 1'b1 && settle >= LOCK_SETTLE_CYCLES - 12 && settle < LOCK_SETTLE_CYCLES));
    hold_end = $realtime - 0.01 + (LOCK_SETTLE_CYCLES - settle + 1) * 40.0;
    ambiguous = edge_at(core_edge_last, core_edge_period, hold_end);
    first_edge = ambiguous ? edge_after(core_edge_last, core_edge_period, hold_end)
                           : edge_after(core_edge_last, core_edge_period, hold_end - 0.1);
    reset_end = first_edge + core_edge_period;
  endtask

  // rising edges of qspi_sck after the end of the core reset up to and including one at a time
  function automatic int edges_since_reset(input realtime at);
    int count = 0;
    foreach (sck_edges[index])
      if (sck_edges[index] <= at + 0.001) count++;
    return count;
  endfunction

  task automatic core_lock_loss(input string what);
    int taken = pll_unlock_taken;
    pll_unlock_request = "pll_core";
    #1000;
    if (pll_unlock_taken == taken + 1) pass();
    else fail($sformatf("%s: the core PLL did not take the lock loss", what));
    wait (dut.core_reset === 1'b1);
  endtask

  // A transfer whose hand-over edge is a chosen rising edge of qspi_sck after
  // the end of the core reset, placed from the predicted end and counted
  // against the measured one afterwards.
  task automatic handover_at(input int edge_number, input bit write_transfer, input logic [15:0] address,
                             input logic [31:0] data_in, output logic [31:0] data_out, output logic [7:0] status,
                             output int placed);
    realtime reset_end;
    realtime handover;
    bit      ambiguous;
    int      handover_edge = write_transfer ? 14 : 6;
    predict_core_reset_end(reset_end, ambiguous);

    // half an SCK period into the window, or 4.5 ns in when the end is ambiguous by a core cycle
    handover = reset_end + (edge_number - 1) * SCK_PERIOD + (ambiguous ? 4.5 : 10.0);
    #(handover - $realtime - host.select_setup - (handover_edge - 1) * SCK_PERIOD);
    if (write_transfer) host.write(address, data_in, status);
    else host.read(address, data_out, status);
    placed = edges_since_reset(handover);
    if (core_reset_end < handover - (handover_edge - 1) * SCK_PERIOD - 200.0 || core_reset_end > handover)
      placed = 0;
    note($sformatf("core_reset fell at %t, predicted %t, hand-over edge %0d after it", core_reset_end, reset_end,
                   placed));
    if (ambiguous) note("a core edge fell on the osc_clk edge at which core_hold fell");
  endtask

  // The core PLL loses lock three times. A read handed over at the second
  // rising edge of qspi_sck after the core reset ends must be ignored with
  // the in-reset bit. A read whose first edge is the first after the reset
  // ends, and a write handed over at the third edge, must be carried out, and
  // their status bytes must report the reset. The second phase then runs from
  // reset as in core_pll.
  task automatic scenario_core_reset_host();
    logic [31:0] data;
    logic [31:0] value;
    logic [7:0]  status;
    int          placed;
    int          started_disturbed [PORTS];
    int          started_ready [PORTS];
    if (!phases_present || !phase_restart) begin
      fail("core reset scenario on a case whose second phase is not modelled from reset");
      return;
    end
    #(event_time);
    note("core PLL loses lock in mid-traffic");
    disturbed = 1'b1;
    access_running = '0;
    access_filler = '1;
    for (int port = 0; port < PORTS; port++) access_skip_to(port, phase_start[port]);

    // hand-over at the second edge
    core_lock_loss("first lock loss");
    handover_at(2, 1'b0, REG_IDENT, 32'h0, data, status, placed);
    if (placed != 2) fail($sformatf("read not handed over at the second edge after the core reset, edge %0d", placed));
    else if (status[0] && status[2]) pass();
    else fail($sformatf("read handed over at the second edge after the core reset: status %h, expected bit 0", status));
    #2000;

    // first edge of the transfer right after the end
    core_lock_loss("second lock loss");
    wait (dut.core_reset === 1'b0);
    host.read(REG_IDENT, data, status);
    if (sck_edges.size() == 0 || sck_edges[0] > core_reset_end + host.select_setup + 0.01)
      fail("read does not start with the first edge after the core reset");
    else if (status[2:0] == 3'b000 && status[4] && data === 32'h46424E47) pass();
    else fail($sformatf("read starting at the end of the core reset: status %h, IDENT %h", status, data));
    #2000;

    // write handed over at the third edge
    for (int port = 0; port < PORTS; port++) started_disturbed[port] = access_started[port];
    core_lock_loss("third lock loss");
    handover_at(3, 1'b1, REG_INTERRUPT_ENABLE, 32'h9, data, status, placed);
    if (placed != 3) begin
      fail($sformatf("write not handed over at the third edge after the core reset, edge %0d", placed));
    end else if (status[1:0] == 2'b00 && status[4]) begin
      pass();
      read_register(REG_INTERRUPT_ENABLE, value);
      if (value == 32'h9) pass();
      else fail($sformatf("write handed over at the third edge after the core reset: INTERRUPT_ENABLE %h", value));
    end else begin
      fail($sformatf("write handed over at the third edge after the core reset: status %h", status));
    end
    write_register(REG_INTERRUPT_ENABLE, 32'h0);

    // second phase from reset
    wait_ready("third lock loss");
    configure(1'b0);
    check_idle("core reset, before the second phase");
    check_scrub("core reset");
    for (int port = 0; port < PORTS; port++) started_ready[port] = access_started[port];
    #20000;
    access_filler = '0;
    wait (access_busy == '0);

    // fillers after the card was ready are all counted, those before it at most
    #5000;
    for (int port = 0; port < PORTS; port++) begin
      mark_frame_counts(port, "core reset", access_started[port] - started_ready[port],
                        access_started[port] - started_disturbed[port]);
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

  // transmit reset

  // frames whose start word entered a transmit FIFO after the pair reset, by
  // worker port, queue and sequence
  bit          offer_watch = 1'b0;
  int          offer_port[$];
  int          offer_queue[$];
  int          offer_sequence[$];

  for (genvar w = 0; w < PORTS; w++) begin : transmit_view
    int word_number = -1;
    int queue;

    always @(posedge dut.core_clk)
      if (offer_watch && dut.core.tx_valid[w] === 1'b1 && dut.core.tx_ready[w] === 1'b1) begin
        if (dut.core.tx_word[w].start) begin
          word_number = 0;
        end else if (word_number >= 0) begin
          word_number++;
        end
        if (word_number == 3) queue = int'(dut.core.tx_word[w].data[31:24]);
        if (word_number == 4) begin
          offer_port.push_back(w);
          offer_queue.push_back(queue);
          offer_sequence.push_back(int'({dut.core.tx_word[w].data[7:0], dut.core.tx_word[w].data[15:8]}));
          word_number = -1;
        end
      end
  end

  function automatic bit worker_sent_frame(input int port, input int queue, input int sequence_number);
    case (port)
      0: for (int frame = 0; frame < worker[0].phy.frames_received; frame++)
           if (worker_frame_is(worker[0].phy.received_good[frame], worker[0].phy.received_length[frame],
                               worker[0].phy.received_byte(frame, TAG_OFFSET + 1),
                               {worker[0].phy.received_byte(frame, TAG_OFFSET + 2),
                                worker[0].phy.received_byte(frame, TAG_OFFSET + 3)}, queue, sequence_number)) return 1'b1;
      1: for (int frame = 0; frame < worker[1].phy.frames_received; frame++)
           if (worker_frame_is(worker[1].phy.received_good[frame], worker[1].phy.received_length[frame],
                               worker[1].phy.received_byte(frame, TAG_OFFSET + 1),
                               {worker[1].phy.received_byte(frame, TAG_OFFSET + 2),
                                worker[1].phy.received_byte(frame, TAG_OFFSET + 3)}, queue, sequence_number)) return 1'b1;
      2: for (int frame = 0; frame < worker[2].phy.frames_received; frame++)
           if (worker_frame_is(worker[2].phy.received_good[frame], worker[2].phy.received_length[frame],
                               worker[2].phy.received_byte(frame, TAG_OFFSET + 1),
                               {worker[2].phy.received_byte(frame, TAG_OFFSET + 2),
                                worker[2].phy.received_byte(frame, TAG_OFFSET + 3)}, queue, sequence_number)) return 1'b1;
      default: for (int frame = 0; frame < worker[3].phy.frames_received; frame++)
           if (worker_frame_is(worker[3].phy.received_good[frame], worker[3].phy.received_length[frame],
                               worker[3].phy.received_byte(frame, TAG_OFFSET + 1),
                               {worker[3].phy.received_byte(frame, TAG_OFFSET + 2),
                                worker[3].phy.received_byte(frame, TAG_OFFSET + 3)}, queue, sequence_number)) return 1'b1;
    endcase
    return 1'b0;
  endfunction

  function automatic bit worker_frame_is(input bit good, input int length, input byte unsigned frame_queue,
                                         input logic [15:0] frame_sequence, input int queue, input int sequence_number);
    return good && length >= TAG_OFFSET + 8 && frame_queue == queue && frame_sequence == sequence_number;
  endfunction

  // The transmit PLL loses lock in mid-traffic while frames wait at the
  // framers. In the first core cycle after tx_reset falls a framer must offer
  // a word to its transmit FIFO, which may take it only once the pair reset
  // has been acknowledged. Every frame whose start word the FIFOs take after
  // the transmit reset must come out, and so must the second phase.
  task automatic scenario_tx_reset_offer();
    logic [PORTS-1:0] offered;
    logic [PORTS-1:0] starts;
    logic [PORTS-1:0] held;
    int               missing = 0;
    if (!phases_present || phase_restart) begin
      fail("transmit reset scenario on a case without a continued second phase");
      return;
    end
    #(event_time);
    note("transmit PLL loses lock in mid-traffic");
    disturbed = 1'b1;
    pll_unlock_request = "pll_tx";
    #1000;
    if (pll_unlock_taken == 1) pass();
    else fail("the transmit PLL did not take the lock loss");
    wait (dut.tx_reset === 1'b1);
    wait (dut.tx_reset === 1'b0);
    offer_watch = 1'b1;

    // first core cycle after the transmit reset, sampled ahead of its edge
    @(posedge dut.core_clk);
    #(core_edge_period - 0.5);
    for (int port = 0; port < PORTS; port++) begin
      offered[port] = dut.core.tx_valid[port];
      starts[port] = dut.core.tx_word[port].start;
      held[port] = !dut.core.tx_ready[port];
    end
    note($sformatf("first core cycle after the transmit reset: framers offer %b, start words %b, FIFOs not ready %b",
                   offered, starts, held));
    if (offered != '0) pass();
    else fail("no framer offers a word in the first core cycle after the transmit reset");
    if ((offered & ~held) == '0) pass();
    else fail($sformatf("transmit FIFOs ready %b in the first core cycle after the transmit reset",
                        offered & ~held));

    #30000;
    disturbed = 1'b0;
    disturbance_end = $realtime + 20000.0;
    for (int port = 0; port < PORTS; port++) begin
      counter_listed[64 + 8 * port + 0] = 1'b0;
      counter_listed[64 + 8 * port + 6] = 1'b0;
    end
    wait_done();

    offer_watch = 1'b0;
    foreach (offer_port[index])
      if (!worker_sent_frame(offer_port[index], offer_queue[index], offer_sequence[index])) begin
        missing++;
        fail($sformatf("worker %0d queue %0d sequence %0d entered its FIFO after the transmit reset and was not sent",
                       offer_port[index], offer_queue[index], offer_sequence[index]));
      end
    if (missing == 0 && offer_port.size() > 0) pass();
    note($sformatf("%0d frames entered the transmit FIFOs after the transmit reset, %0d not sent", offer_port.size(),
                   missing));
  endtask
