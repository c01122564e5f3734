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
