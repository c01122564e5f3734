  // scenarios of L2TPv3 over IP

  function automatic bit l2tpv3_scenario(input string name);
    return name == "l2tpv3_registers" || name == "l2tpv3_resets" || name == "l2tpv3_decision";
  endfunction

  task automatic run_l2tpv3_scenario(input string name);
    if (name == "l2tpv3_registers") scenario_l2tpv3_registers();
    else if (name == "l2tpv3_decision") scenario_l2tpv3_decision();
    else scenario_l2tpv3_resets();
  endtask

  // The model takes a write as done 125 byte times after its time and leaves
  // frames that start up to 3 us after it out of the case, so a write that
  // ends more than 1 us late makes the comparison doubtful and fails.
  localparam real WRITE_LATE_NS = 1000.0;

  // timed_writes.txt: time in ns after the start of traffic, address, value.
  // +host_fault sends every write 2 us late.
  task automatic scenario_l2tpv3_registers();
    int          file;
    string       time_text;
    string       address_text;
    string       value_text;
    longint      time_ns;
    int          address;
    logic [31:0] value;
    bit          found;
    realtime     traffic_start;
    realtime     due;
    int          writes;
    traffic_start = $realtime;
    writes = 0;
    file = open_case_file("timed_writes.txt");
    if (file == 0) begin
      fail($sformatf("cannot open %s/timed_writes.txt", case_dir));
      return;
    end
    forever begin
      next_token(file, time_text, found);
      if (!found) break;
      next_token(file, address_text, found);
      if (found) next_token(file, value_text, found);
      if (!found || address_text.len() != 4 || value_text.len() != 8 || $sscanf(time_text, "%d", time_ns) != 1 ||
          $sscanf(address_text, "%h", address) != 1 || $sscanf(value_text, "%h", value) != 1) begin
        fail("timed_writes.txt: bad line");
        break;
      end
      due = traffic_start + real'(time_ns);
      if (due > $realtime) #(due - $realtime);
      if (host_fault) #(2.0 * WRITE_LATE_NS);
      write_register(16'(address), value);
      if ($realtime - due <= WRITE_LATE_NS) pass();
      else fail($sformatf("write of register %h due at %.3f us ended %.0f ns late", address, due / 1000.0,
                          $realtime - due));
      check_register(16'(address), value, "register written during traffic");
      writes++;
    end
    $fclose(file);
    note($sformatf("%0d register writes during traffic", writes));
    if (writes > 0) pass();
    else fail("timed_writes.txt holds no write");
    wait_done();
  endtask

  // frame starts and header decisions of each parser, and changes of the L2TPv3 settings

  localparam int WATCHED_FRAMES = 4096;

  int      parser_begins [PORTS];
  realtime parser_begin_time [PORTS][WATCHED_FRAMES];
  realtime parser_decision_time [PORTS][WATCHED_FRAMES];
  int      settings_changes = 0;
  realtime settings_change_time = 0.0;

  initial
    for (int port = 0; port < PORTS; port++) parser_begins[port] = 0;

  // A frame without a start record leaves its decision time at zero, and the
  // next start record belongs to the next frame.
  for (genvar p = 0; p < PORTS; p++) begin : parser_view
    bit awaiting = 1'b0;

    always @(posedge dut.core.core_clk) begin
      if (dut.core.access[p].parse.start_push && awaiting && parser_begins[p] <= WATCHED_FRAMES) begin
        parser_decision_time[p][parser_begins[p] - 1] = $realtime;
        awaiting = 1'b0;
      end
      if (dut.core.access[p].parse.begin_frame) begin
        if (parser_begins[p] < WATCHED_FRAMES) begin
          parser_begin_time[p][parser_begins[p]] = $realtime;
          parser_decision_time[p][parser_begins[p]] = 0.0;
        end
        parser_begins[p]++;
        awaiting = 1'b1;
      end
    end
  end

  logic [15:0] settings_seen;
  logic [15:0] settings_prefix_seen;

  always @(posedge dut.core.core_clk) begin
    settings_seen <= {dut.core.cfg.l2tpv3_enable, dut.core.cfg.l2tpv3_cookie_length, dut.core.cfg.l2tpv3_sublayer};
    settings_prefix_seen <= dut.core.cfg.l2tpv3_prefix;
    if (model_checks && (settings_seen !== {dut.core.cfg.l2tpv3_enable, dut.core.cfg.l2tpv3_cookie_length,
                                            dut.core.cfg.l2tpv3_sublayer} ||
                         settings_prefix_seen !== dut.core.cfg.l2tpv3_prefix)) begin
      settings_changes++;
      settings_change_time = $realtime;
    end
  end

  // frame_writes.txt: access port, frame number of the port, address, value.
  // Each write is issued as soon as the frame has started at the port's parser,
  // and must reach the core settings after that start and before the frame's
  // header decision. +host_fault issues it at the start of the frame before.
  task automatic scenario_l2tpv3_decision();
    int          file;
    string       port_text;
    string       frame_text;
    string       address_text;
    string       value_text;
    int          port;
    int          frame;
    int          trigger;
    int          address;
    logic [31:0] value;
    bit          found;
    int          changes_before;
    int          writes;
    realtime     began;
    realtime     changed;
    realtime     decided;
    writes = 0;
    file = open_case_file("frame_writes.txt");
    if (file == 0) begin
      fail($sformatf("cannot open %s/frame_writes.txt", case_dir));
      return;
    end
    forever begin
      next_token(file, port_text, found);
      if (!found) break;
      next_token(file, frame_text, found);
      if (found) next_token(file, address_text, found);
      if (found) next_token(file, value_text, found);
      if (!found || $sscanf(port_text, "%d", port) != 1 || $sscanf(frame_text, "%d", frame) != 1 ||
          port < 0 || port >= PORTS || frame < 1 || frame >= WATCHED_FRAMES || address_text.len() != 4 ||
          value_text.len() != 8 || $sscanf(address_text, "%h", address) != 1 ||
          $sscanf(value_text, "%h", value) != 1) begin
        fail("frame_writes.txt: bad line");
        break;
      end
      trigger = host_fault ? frame - 1 : frame;
      wait (parser_begins[port] > trigger);
      changes_before = settings_changes;
      write_register(16'(address), value);
      if (settings_changes == changes_before) begin
        fail($sformatf("write of register %h during frame %0d of access %0d changed no setting", address, frame,
                       port));
        continue;
      end
      changed = settings_change_time;
      wait (parser_begins[port] > frame + 1);
      began = parser_begin_time[port][frame];
      decided = parser_decision_time[port][frame];
      note($sformatf("access %0d frame %0d: started %.3f us, settings changed %.0f ns later, decided %.0f ns later",
                     port, frame, began / 1000.0, changed - began, decided - began));
      if (decided != 0.0 && began < changed && changed < decided) pass();
      else fail($sformatf("write of register %h did not land between the start and the decision of frame %0d of access %0d",
                          address, frame, port));
      check_register(16'(address), value, "register written inside a frame");
      writes++;
    end
    $fclose(file);
    if (writes > 0) pass();
    else fail("frame_writes.txt holds no write");
    wait_done();
  endtask

  // A core reset in the first phase, as in core_pll, and a receive clock loss
  // with a frame at the end of the receive reset in the second, as in
  // receive_reset. The second phase is modelled from the core reset.
  task automatic scenario_l2tpv3_resets();
    string       pll;
    int          progress;
    logic [31:0] status_value;
    progress = 0;
    pll = "pll_core";
    void'($value$plusargs("core_pll=%s", pll));
    if (cut_port < 0 || cut_frame < phase_start[cut_port]) begin
      fail("L2TPv3 reset scenario without a cut line in the second phase");
      return;
    end
    restart_second_phase("core PLL lock loss", 1'b0, pll);
    scrub_underway("after the core reset", progress);
    receive_reset_cut();
    wait_done();
    scrub_underway("after the second phase", progress);
    if ($test$plusargs("scrub_end")) begin
      do begin
        #20000;
        read_register(REG_STATUS, status_value);
      end while (!status_value[2]);
      check_scrub("scrub after the core reset");
      expect_register(REG_SCRUB_PROGRESS, 32'(CONTEXTS), "scrub after the core reset");
    end
  endtask

  // The run goes on without waiting for the scrub after the core reset, which
  // takes 2.9 ms. Until it ends the pass must be a scrub, not a clear, find no
  // uncorrectable context and advance.
  task automatic scrub_underway(input string what, inout int progress);
    logic [31:0] value;
    logic [31:0] reached;
    read_register(REG_SCRUB_STATUS, value);
    read_register(REG_SCRUB_PROGRESS, reached);
    note($sformatf("%s: SCRUB_STATUS %h, SCRUB_PROGRESS %0d", what, value, reached));
    if (value[2:1] == 2'b00 && value[31:16] == 16'h0000 && int'(reached) > progress) pass();
    else fail($sformatf("%s: SCRUB_STATUS %h and SCRUB_PROGRESS %0d, a scrub without an uncorrectable context past %0d expected",
                        what, value, reached, progress));
    progress = int'(reached);
  endtask
