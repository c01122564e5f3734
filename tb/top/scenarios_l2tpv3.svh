  // scenarios of L2TPv3 over IP

  function automatic bit l2tpv3_scenario(input string name);
    return name == "l2tpv3_registers" || name == "l2tpv3_resets";
  endfunction

  task automatic run_l2tpv3_scenario(input string name);
    if (name == "l2tpv3_registers") scenario_l2tpv3_registers();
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

  // A core reset in the first phase, as in core_pll, and a receive clock loss
  // with a frame at the end of the receive reset in the second, as in
  // receive_reset. The second phase is modelled from the core reset.
  task automatic scenario_l2tpv3_resets();
    string pll;
    pll = "pll_core";
    void'($value$plusargs("core_pll=%s", pll));
    if (cut_port < 0 || cut_frame < phase_start[cut_port]) begin
      fail("L2TPv3 reset scenario without a cut line in the second phase");
      return;
    end
    restart_second_phase("core PLL lock loss", 1'b0, pll);
    receive_reset_cut();
    wait_done();
  endtask
