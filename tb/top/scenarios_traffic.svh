  localparam real         CORE_PERIOD = 1000.0 / 90.0;
  localparam real         SRAM_CLOCK_LAG = 2.500;

  // settings of traffic.txt
  string  setting_key[$];
  longint setting_value[$];

  task automatic load_settings();
    int     file;
    string  key;
    string  value_text;
    longint value;
    bit     found;
    file = open_case_file("traffic.txt");
    if (file == 0) return;
    forever begin
      next_token(file, key, found);
      if (!found) break;
      next_token(file, value_text, found);
      if (!found || $sscanf(value_text, "%d", value) != 1) begin
        fail("traffic.txt: bad line");
        break;
      end
      setting_key.push_back(key);
      setting_value.push_back(value);
    end
    $fclose(file);
  endtask

  function automatic longint setting(input string key);
    for (int entry = 0; entry < setting_key.size(); entry++)
      if (setting_key[entry] == key) return setting_value[entry];
    return -1;
  endfunction

  task automatic require_setting(input string key, output longint value);
    if (setting_key.size() == 0) load_settings();
    value = setting(key);
    if (value < 0) fail($sformatf("traffic.txt of %s has no %s", case_dir, key));
  endtask

  // losses that a scenario allows, each of which a counter must account for

  int lost_worker [PORTS];
  int lost_access [PORTS];

  task automatic allow_losses();
    for (int port = 0; port < PORTS; port++)
      for (int queue = 0; queue < QUEUES; queue++)
        list_boundary[port][queue] = list_count[port][queue];
  endtask

  task automatic count_losses();
    int entry;
    int total;
    for (int port = 0; port < PORTS; port++) begin
      lost_worker[port] = 0;
      lost_access[port] = 0;
    end
    total = 0;
    for (int port = 0; port < PORTS; port++)
      for (int queue = 0; queue < QUEUES; queue++)
        for (int position = 0; position < list_count[port][queue]; position++) begin
          entry = list_first[port][queue] + position;
          if (!expected_seen[entry]) begin
            lost_worker[port]++;
            lost_access[expected_data[expected_offset[entry] + TAG_OFFSET + 6] >> 6]++;
            total++;
          end
        end
    note($sformatf("frames missing by worker port %0d %0d %0d %0d, by access port %0d %0d %0d %0d", lost_worker[0],
                   lost_worker[1], lost_worker[2], lost_worker[3], lost_access[0], lost_access[1], lost_access[2],
                   lost_access[3]));
    if (total > 0) pass();
    else fail("no frame was dropped, so the limit was never reached");
  endtask

  // With losses allowed no frame is outstanding, so the run waits until the
  // card has drained or no frame has come for 60 us.
  task automatic wait_drained();
    logic [31:0] status_value;
    int          count;
    int          last_count = -1;
    realtime     quiet_since = $realtime;
    while (!stimulus_done()) #1000;
    note("stimulus sent");
    forever begin
      count = worker_received[0] + worker_received[1] + worker_received[2] + worker_received[3];
      if (count != last_count) begin
        last_count = count;
        quiet_since = $realtime;
      end
      read_register(REG_STATUS, status_value);
      if (status_value[3] && status_value[27:16] == CELLS) break;
      if ($realtime - quiet_since > 60000.0) break;
      #5000;
    end
    #40000;
  endtask

  task automatic expect_counter(input int number, input longint value);
    counter_listed[number] = 1'b1;
    counter_expected[number] = value;
  endtask

  // Tail drops: every frame missing from worker port w is one event of its
  // TAIL_DROPS counter, and the port sent the rest.
  task automatic account_tail_drops();
    count_losses();
    for (int port = 0; port < PORTS; port++) begin
      expect_counter(64 + 8 * port + 2, lost_worker[port]);
      expect_counter(64 + 8 * port + 0, counter_expected[64 + 8 * port + 0] - lost_worker[port]);
    end
  endtask

  // No-cell drops: every missing frame is one NO_CELL_DROPS event of the
  // access port that received it, and its entry is a dropped release.
  task automatic account_no_cell_drops();
    int total;
    count_losses();
    total = 0;
    for (int port = 0; port < PORTS; port++) begin
      expect_counter(16 * port + 14, lost_access[port]);
      expect_counter(64 + 8 * port + 0, counter_expected[64 + 8 * port + 0] - lost_worker[port]);
      counter_listed[16 * port + 13] = 1'b0;
      total += lost_access[port];
    end
    expect_counter(112, counter_expected[112] - total);
    expect_counter(113, counter_expected[113] + total);
    counter_listed[116] = 1'b0;
  endtask

  // pause on each worker port in turn
  localparam real PAUSE_HOLD = 20000.0;
  localparam real PAUSE_SPACING = 30000.0;
  localparam real PAUSE_WIRE = 72 * 8.0;

  task automatic scenario_pause_each(input bit tail_drops);
    if (tail_drops) allow_losses();
    #15000;
    for (int port = 0; port < PORTS; port++) begin
      worker_add_pause(port, 16'hFFFF, 1'b0);
      #(PAUSE_HOLD);
      worker_add_pause(port, 0, 1'b0);
      #(PAUSE_SPACING - PAUSE_HOLD);
    end
    for (int port = 0; port < PORTS; port++) begin
      expect_counter(64 + 8 * port + 4, 2);
      expect_counter(64 + 8 * port + 5, 0);
    end
    if (tail_drops) wait_drained();
    else wait_done();

    for (int port = 0; port < PORTS; port++) begin
      realtime held_from;
      realtime held_to;
      int      early;
      int      resumed;
      held_from = worker_sent_time(port, 0) + PAUSE_WIRE + 1000.0;
      held_to = worker_sent_time(port, 1) + PAUSE_WIRE;
      early = 0;
      resumed = 0;
      for (int frame = 0; frame < start_time.size(); frame++) begin
        if (start_port[frame] != port) continue;
        if (start_time[frame] > held_from && start_time[frame] < held_to) early++;
        if (start_time[frame] >= held_to && start_time[frame] < held_to + 3000.0) resumed++;
      end
      if (early == 0) pass();
      else fail($sformatf("worker %0d started %0d frames while held by PAUSE from %.1f us to %.1f us", port, early,
                          held_from / 1000.0, held_to / 1000.0));
      if (resumed > 0) pass();
      else fail($sformatf("worker %0d started no frame within 3 us after its PAUSE ended at %.1f us", port,
                          held_to / 1000.0));
    end
    if (tail_drops) account_tail_drops();
  endtask

  // tagger paused by registers.txt
  task automatic scenario_overflow();
    longint resume_ns;
    require_setting("resume_ns", resume_ns);
    #(real'(resume_ns));
    write_register(REG_CONTROL, CONTROL_DEFAULT);
    note("tagger resumed");
    wait_done();
  endtask

  // Worker ports are disabled by registers.txt. Every frame that came out was
  // held at a framer when they were enabled, so the free cells then are
  // exactly the cells that those frames did not take.
  task automatic scenario_exhaust();
    longint      enable_ns;
    logic [31:0] status_value;
    int          held;
    allow_losses();
    require_setting("enable_ns", enable_ns);
    #(real'(enable_ns));
    read_register(REG_STATUS, status_value);
    note($sformatf("%0d cells free before the worker ports are enabled", status_value[27:16]));
    write_register(REG_CONTROL, CONTROL_DEFAULT);
    wait_drained();
    account_no_cell_drops();

    held = 0;
    for (int entry = 0; entry < expected_seen.size(); entry++)
      if (expected_seen[entry]) held += (expected_length[entry] - 18 + 63) / 64;
    if (status_value[27:16] == CELLS - held) pass();
    else fail($sformatf("%0d cells free with every worker port disabled, the %0d frames sent later hold %0d",
                        status_value[27:16], worker_received[0] + worker_received[1] + worker_received[2] +
                        worker_received[3], held));
  endtask

  // Hole expiry of a long frame in mid-write (R4). No frame stays on the wire
  // for the 15.1 us at which HOLE_TIMEOUT is clamped, so the window's clamped
  // timeout is forced below it for the run. The force is on the D input of
  // the timeout register, because the hole sweeper compares against it.
  logic [7:0] forced_timeout;

  task automatic scenario_hole_expiry();
    longint ticks;
    require_setting("hole_ticks", ticks);
    forced_timeout = 8'(ticks);
    force dut.core.windows.windows.timeout_next = forced_timeout;
    note($sformatf("hole timeout forced to %0d ticks", ticks));
    wait_done();
    release dut.core.windows.windows.timeout_next;
  endtask

  // board reset in mid-lookup (R11)

  realtime     sram_read_time[$];
  int          sram_read_index[$];
  bit          sram_trace = 1'b0;
  bit          image_member [65536];

  // The SRAM takes the read of word 0 at the start of pipeline cycle 3 plus
  // the lag of sram_clk behind core_clk. Only contexts of the case are traced,
  // whose indices the scrub does not reach during the run.
  always @(posedge sram_clk)
    if (sram_trace && sram_ce_n === 1'b0 && sram_we_n === 1'b1 && sram_addr[1:0] === 2'b00 &&
        image_member[sram_addr[17:2]]) begin
      sram_read_time.push_back($realtime);
      sram_read_index.push_back(int'(sram_addr[17:2]));
    end

  function automatic int pipeline_cycle(input realtime reset_time, input realtime read_time);
    realtime cycle_start;
    cycle_start = read_time - SRAM_CLOCK_LAG - 3 * CORE_PERIOD;
    return int'($floor((reset_time - cycle_start) / CORE_PERIOD));
  endfunction

  int          image_index[$];
  logic [143:0] image_code[$];

  task automatic snapshot_image();
    int    file;
    string address_text;
    string data_text;
    int    address;
    bit    found;
    image_index.delete();
    image_code.delete();
    file = open_case_file("contexts.txt");
    if (file == 0) begin
      fail($sformatf("cannot open %s/contexts.txt", case_dir));
      return;
    end
    forever begin
      next_token(file, address_text, found);
      if (!found) break;
      next_token(file, data_text, found);
      if (!found || $sscanf(address_text, "%h", address) != 1) begin
        fail("contexts.txt: bad line");
        break;
      end
      if (address[1:0] == 2'b11) begin
        image_member[address >> 2] = 1'b1;
        image_index.push_back(address >> 2);
        image_code.push_back(sram.context_code(address >> 2));
      end
    end
    $fclose(file);
  endtask

  // every context clean, host fields unchanged
  task automatic check_image(input string what);
    logic [143:0] code;
    logic [143:0] original;
    int           bad = 0;
    for (int entry = 0; entry < image_index.size(); entry++) begin
      code = sram.context_code(image_index[entry]);
      original = image_code[entry];
      if (code_state(code) != 0 || code[107:0] !== original[107:0]) begin
        bad++;
        if (bad <= 10)
          fail($sformatf("%s: context %0d reads %h, was %h", what, image_index[entry], code, original));
        else
          checks_failed++;
      end
    end
    if (bad == 0) pass();
    note($sformatf("%s: %0d contexts checked, %0d changed or uncorrectable", what, image_index.size(), bad));
  endtask

  task automatic scenario_lookup_reset();
    int      target_cycle = -1;
    realtime reset_time;
    int      first_read;
    int      started_disturbed [PORTS];
    int      started_ready [PORTS];
    if (!phases_present || !phase_restart) begin
      fail("lookup reset scenario on a case whose second phase is not modelled from reset");
      return;
    end
    snapshot_image();
    sram_trace = 1'b1;
    void'($value$plusargs("reset_cycle=%d", target_cycle));
    #(event_time);

    // with reset_cycle, the reset is placed in that cycle of the next lookup
    // whose read of word 0 reaches the SRAM pins
    if (target_cycle >= 0) begin
      if (target_cycle < 4) begin
        fail($sformatf("reset_cycle %0d: the read of word 0 reaches the pins in cycle 3", target_cycle));
        return;
      end
      first_read = sram_read_time.size();
      wait (sram_read_time.size() > first_read);
      reset_time = sram_read_time[first_read] - SRAM_CLOCK_LAG + (target_cycle - 3) * CORE_PERIOD +
                   CORE_PERIOD / 2.0;
      #(reset_time - $realtime);
    end

    reset_time = $realtime;
    for (int port = 0; port < PORTS; port++) started_disturbed[port] = access_started[port];
    disturbed = 1'b1;
    access_running = '0;
    access_filler = '1;
    control_check = 1'b0;
    model_checks = 1'b0;
    reset_n = 1'b0;
    note($sformatf("board reset at %.3f ns", reset_time));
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
    check_image("2 us into the board reset");
    if (access_phy_reset_n !== 1'b0 || worker_phy_reset_n !== 1'b0) fail("PHY resets not asserted during the board reset");
    else pass();
    reset_n = 1'b1;
    #1000;
    control_check = 1'b1;
    model_checks = 1'b1;

    for (int port = 0; port < PORTS; port++) access_skip_to(port, phase_start[port]);
    wait_core("board reset", 1'b0);
    wait_ready("board reset");
    configure(1'b0);
    check_idle("board reset, before the second phase");
    if (!skip_scrub_wait) check_scrub("board reset");
    for (int port = 0; port < PORTS; port++) started_ready[port] = access_started[port];
    #20000;
    access_filler = '0;
    wait (access_busy == '0);

    // fillers after the card was ready are all counted, those before it at most
    #5000;
    for (int port = 0; port < PORTS; port++) begin
      mark_frame_counts(port, "board reset", access_started[port] - started_ready[port],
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
    check_image("after the second phase");
  endtask

  function automatic bit traffic_scenario(input string name);
    return name == "pause_each" || name == "tail_drop" || name == "overflow" || name == "exhaust" ||
           name == "hole_expiry" || name == "lookup_reset" || name == "reassembly_exhaust" ||
           name == "overflow_stop";
  endfunction

  task automatic run_traffic_scenario(input string name);
    if (name == "pause_each") scenario_pause_each(1'b0);
    else if (name == "tail_drop") scenario_pause_each(1'b1);
    else if (name == "overflow") scenario_overflow();
    else if (name == "exhaust") scenario_exhaust();
    else if (name == "hole_expiry") scenario_hole_expiry();
    else if (name == "reassembly_exhaust") scenario_reassembly_exhaust();
    else if (name == "overflow_stop") scenario_overflow_stop();
    else scenario_lookup_reset();
  endtask
