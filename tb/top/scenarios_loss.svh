  // runs that lose frames to a receive clock loss or to the packet buffer budget

  // The tagger is paused by registers.txt while access port 0 fills its
  // parser and receive FIFO, and its receive clock stops inside the frame
  // after them. The frames of the FIFO are receive discards, so the frame
  // count check holds through the loss. The frames held then may be lost, and
  // the counts that they decide are not compared.
  task automatic scenario_overflow_stop();
    longint resume_ns;
    require_setting("resume_ns", resume_ns);
    if (cut_port < 0) begin
      fail("overflow stop scenario without a cut line in phases.txt");
      return;
    end
    access_set_cut(cut_port, cut_frame, cut_offset, 1500.0);
    wait (access_sent[cut_port] > cut_frame);
    note($sformatf("access %0d receive clock stopped in frame %0d with the tagger paused", cut_port, cut_frame));
    #(real'(resume_ns) - $realtime);
    if (access_rx_hold[cut_port] === 1'b0 && access_rx_reset[cut_port] === 1'b0) pass();
    else fail($sformatf("access %0d has not rejoined when the tagger resumes", cut_port));
    write_register(REG_CONTROL, CONTROL_DEFAULT);
    note("tagger resumed");
    foreach (counter_listed[number])
      if (number < 16 || number == 96 || number == 112 || number == 113 || number == 116 ||
          (number >= 64 && number < 96 && number % 8 == 0)) counter_listed[number] = 1'b0;
    expect_counter(16 * cut_port + 5, 1);
    wait_done();
  endtask

  // Datagrams and long PPPoE frames beyond the packet buffer budget, with the
  // worker ports disabled until enable_ns. Frames of the first phase may be
  // missing, and each missing one was cut for want of a cell: a PPPoE frame
  // after its tag, so its entry is a dropped release, and a datagram in its
  // reassembly, which then takes no tag and no lookup. The second phase comes
  // after the buffer has drained and must come out exactly. +host_fault takes
  // every missing frame for the other kind.
  task automatic scenario_reassembly_exhaust();
    longint      enable_ns;
    logic [31:0] status_value;
    int          entry;
    int          port;
    int          index;
    int          frames_lost [PORTS];
    int          datagrams_lost [PORTS];
    int          datagrams;
    require_setting("enable_ns", enable_ns);
    #(real'(enable_ns));
    read_register(REG_STATUS, status_value);
    note($sformatf("%0d cells free before the worker ports are enabled", status_value[27:16]));
    write_register(REG_CONTROL, CONTROL_DEFAULT);
    wait_done();

    datagrams = 0;
    for (port = 0; port < PORTS; port++) begin
      frames_lost[port] = 0;
      datagrams_lost[port] = 0;
    end
    for (int worker_port = 0; worker_port < PORTS; worker_port++)
      for (int queue = 0; queue < QUEUES; queue++)
        for (int position = 0; position < list_boundary[worker_port][queue]; position++) begin
          entry = list_first[worker_port][queue] + position;
          if (expected_seen[entry]) continue;
          port = expected_data[expected_offset[entry] + TAG_OFFSET + 6] >> 6;
          counter_expected[64 + 8 * worker_port]--;
          counter_expected[112]--;
          counter_expected[16 * port + 14]++;
          if ((((expected_data[expected_offset[entry] + TAG_OFFSET] >> 1) & 3) == 1) != host_fault) begin
            frames_lost[port]++;
            counter_expected[113]++;
          end else begin
            datagrams_lost[port]++;
            datagrams++;
            counter_expected[96]--;
            counter_expected[108 + port]--;
            counter_expected[120 + port]++;
            index = {expected_data[expected_offset[entry] + TAG_OFFSET + 4],
                     expected_data[expected_offset[entry] + TAG_OFFSET + 5]};
            if (context_slot[index] >= 0) context_outputs[context_slot[index]]--;
          end
        end
    for (port = 0; port < PORTS; port++) counter_listed[16 * port + 13] = 1'b0;
    counter_listed[116] = 1'b0;
    note($sformatf("first phase: PPPoE frames cut %0d %0d %0d %0d, datagrams dropped %0d %0d %0d %0d", frames_lost[0],
                   frames_lost[1], frames_lost[2], frames_lost[3], datagrams_lost[0], datagrams_lost[1],
                   datagrams_lost[2], datagrams_lost[3]));
    if (datagrams > 0) pass();
    else fail("no reassembly found the packet buffer without a free cell");
  endtask

  // receive clock of a PHY fallen back to 100 Mb/s

  localparam real SLOW_PERIOD = 40.0;
  localparam real SLOW_TIME = 60000.0;
  localparam real RESTART_TIME = RESTART_CYCLES * 11.111;
  localparam int  SLOW_ACCESS = 1;
  localparam int  SLOW_WORKER = 2;

  task automatic set_receive_period(input bit worker_side, input int port, input real period);
    if (worker_side)
      case (port)
        0: worker[0].phy.period = period;
        1: worker[1].phy.period = period;
        2: worker[2].phy.period = period;
        default: worker[3].phy.period = period;
      endcase
    else
      case (port)
        0: access[0].phy.period = period;
        1: access[1].phy.period = period;
        2: access[2].phy.period = period;
        default: access[3].phy.period = period;
      endcase
  endtask

  // The receive clock of one port runs at 25 MHz for 60 us and then at
  // 125 MHz again, with no frame on its wire. The port must read as lost
  // within 5 us and stay lost while its clock is slow, count the loss once,
  // raise the interrupt of its kind, and rejoin RESTART_CYCLES after its clock
  // has returned. The rejoin may come up to one slow heartbeat early, because
  // the running count can start in the last gap before the return, and the
  // STATUS reads are 2 us apart, hence 2 us below and 4 us above.
  task automatic slow_receive_clock(input bit worker_side, input int port);
    string       what;
    int          present;
    int          interrupt;
    int          counter;
    logic [31:0] value;
    realtime     slow_start;
    realtime     returned;
    realtime     rejoined = 0.0;
    int          present_reads = 0;
    int          reads = 0;

    what = $sformatf("%s %0d at 25 MHz", worker_side ? "worker" : "access", port);
    present = worker_side ? 8 + port : 4 + port;
    interrupt = worker_side ? 4 : 2;
    counter = worker_side ? 64 + 8 * port + 7 : 16 * port + 5;

    // only the interrupt of this loss enabled
    read_register(REG_STATUS, value);
    if (value[present]) pass();
    else fail($sformatf("%s: STATUS %h without bit %0d before the clock changes", what, value, present));
    read_register(REG_INTERRUPT_STATUS, value);
    if (!value[interrupt]) pass();
    else fail($sformatf("%s: INTERRUPT_STATUS %h with bit %0d before the clock changes", what, value, interrupt));
    write_register(REG_INTERRUPT_ENABLE, 32'(1) << interrupt);
    #1000;
    if (host_irq_n === 1'b1) pass();
    else fail($sformatf("%s: host_irq_n low before the clock changes", what));

    slow_start = $realtime;
    set_receive_period(worker_side, port, SLOW_PERIOD);
    note($sformatf("receive clock of %s %0d at 25 MHz", worker_side ? "worker" : "access", port));

    // the loss
    #5000;
    read_register(REG_STATUS, value);
    if (!value[present]) pass();
    else fail($sformatf("%s: STATUS %h still shows the clock present (bit %0d) 5 us after the change", what, value,
                        present));
    read_register(REG_INTERRUPT_STATUS, value);
    if (value[interrupt]) pass();
    else fail($sformatf("%s: INTERRUPT_STATUS %h without the clock loss bit %0d", what, value, interrupt));
    if (host_irq_n === 1'b0) pass();
    else fail($sformatf("%s: host_irq_n high with INTERRUPT_ENABLE bit %0d enabled", what, interrupt));
    if (!worker_side) begin
      if (access_led[1] === 1'b1) pass();
      else fail($sformatf("%s: access_led[1] dark", what));
    end
    read_register(REG_COUNTER + 16'(counter), value);
    if (value == 1) pass();
    else fail($sformatf("%s: COUNTER[%0d] reads %0d, expected one clock loss", what, counter, value));
    write_register(REG_INTERRUPT_STATUS, 32'(1) << interrupt);
    #1000;
    if (host_irq_n === 1'b1) pass();
    else fail($sformatf("%s: host_irq_n still low after INTERRUPT_STATUS bit %0d was cleared", what, interrupt));

    // held while the clock is slow
    while ($realtime + 3000.0 < slow_start + SLOW_TIME) begin
      read_register(REG_STATUS, value);
      reads++;
      if (value[present]) present_reads++;
      #1000;
    end
    if (present_reads == 0) pass();
    else fail($sformatf("%s: STATUS showed the clock present in %0d of %0d reads while it ran at 25 MHz", what,
                        present_reads, reads));
    #(slow_start + SLOW_TIME - $realtime);
    set_receive_period(worker_side, port, 8.0);
    returned = $realtime;

    // the rejoin
    do begin
      read_register(REG_STATUS, value);
      if (value[present]) rejoined = $realtime;
      else #1000;
    end while (rejoined == 0.0 && $realtime < returned + RESTART_TIME + 50000.0);
    if (rejoined == 0.0) begin
      fail($sformatf("%s: STATUS bit %0d still clear %.1f us after the clock returned to 125 MHz", what, present,
                     ($realtime - returned) / 1000.0));
    end else begin
      note($sformatf("%s: rejoined %.1f us after the clock returned to 125 MHz", what, (rejoined - returned) / 1000.0));
      if (rejoined - returned >= RESTART_TIME - 2000.0 && rejoined - returned <= RESTART_TIME + 4000.0) pass();
      else fail($sformatf("%s: rejoined %.1f us after the clock returned, expected %.1f us (RESTART_CYCLES)", what,
                          (rejoined - returned) / 1000.0, RESTART_TIME / 1000.0));
    end
    read_register(REG_INTERRUPT_STATUS, value);
    if (!value[interrupt]) pass();
    else fail($sformatf("%s: INTERRUPT_STATUS %h, bit %0d set again after it was cleared", what, value, interrupt));
    read_register(REG_COUNTER + 16'(counter), value);
    if (value == 1) pass();
    else fail($sformatf("%s: COUNTER[%0d] reads %0d after the rejoin, expected one clock loss", what, counter, value));
    write_register(REG_INTERRUPT_ENABLE, 32'h0);
    counter_listed[counter] = 1'b1;
    counter_expected[counter] = 1;
  endtask

  // Access port 1 runs at 25 MHz in the gap between the phases of the case,
  // and worker port 2 during the second phase, while the other ports carry
  // traffic. The access port must start no frame while it is held, and every
  // frame of both phases must come out exactly. A PAUSE frame of 0 quanta
  // after the worker port has rejoined must count.
  task automatic scenario_slow_clock();
    int started_before;
    if (!phases_present || phase_restart) begin
      fail("slow clock scenario on a case without a continued second phase");
      return;
    end
    wait (access_sent[SLOW_ACCESS] >= phase_start[SLOW_ACCESS]);
    #2000;
    started_before = access_started[SLOW_ACCESS];
    slow_receive_clock(1'b0, SLOW_ACCESS);
    if (access_started[SLOW_ACCESS] == started_before) pass();
    else fail($sformatf("access %0d started %0d frames before it rejoined", SLOW_ACCESS,
                        access_started[SLOW_ACCESS] - started_before));

    slow_receive_clock(1'b1, SLOW_WORKER);
    worker_add_pause(SLOW_WORKER, 0, 1'b0);
    counter_listed[64 + 8 * SLOW_WORKER + 4] = 1'b1;
    counter_expected[64 + 8 * SLOW_WORKER + 4] = 1;
    wait_done();
  endtask

  function automatic bit loss_scenario(input string name);
    return name == "slow_clock";
  endfunction

  task automatic run_loss_scenario(input string name);
    scenario_slow_clock();
  endtask
