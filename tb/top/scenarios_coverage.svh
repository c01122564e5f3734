  // scenarios for functions that no other run reaches

  function automatic bit coverage_scenario(input string name);
    return name == "registers";
  endfunction

  task automatic run_coverage_scenario(input string name);
    wait_done();
    scenario_registers();
  endtask

  // Registers that no case writes are written outside and inside their range
  // once traffic has ended, read back, and set to their old value again, so
  // the checks at the end of the run see the card as the case left it. With one
  // dummy cycle the reads go unanswered at 50 MHz, so BUS_DUMMY_CYCLES is only
  // taken above its reset value of 8 and its lower clamp is not read back.
  localparam logic [15:0] REG_VERSION = 16'h0001;
  localparam int          TRIALS = 3;

  task automatic scenario_registers();
    logic [15:0] address;
    logic [31:0] saved;
    logic [31:0] value;
    logic [31:0] trial [TRIALS];

    read_register(REG_VERSION, value);
    if (value == 32'h0001_0002) pass();
    else fail($sformatf("VERSION reads %h", value));

    // the smoke case leaves L2TPv3 at its reset values
    for (int offset = 0; offset < 5; offset++) begin
      address = offset == 0 ? 16'h0018 : 16'h001B + 16'(offset);
      read_register(address, value);
      if (value == 32'h0) pass();
      else fail($sformatf("register %h reads %h after reset, expected 0", address, value));
    end

    for (int register = 0; register < 7; register++) begin
      case (register)
        0: begin address = 16'h0006; trial = '{32'd20, 32'd12, 32'd9}; end
        1: begin address = 16'h0010; trial = '{32'd10, 32'd2000, 32'd1000}; end
        2: begin address = 16'h0011; trial = '{32'h0001_06A6, 32'd0, 32'd1702}; end
        3: begin address = 16'h0014; trial = '{32'd10, 32'd200, 32'd100}; end
        4: begin address = 16'h0018; trial = '{32'hFFFF_FFFF, 32'h0001_0B5E, 32'h8000}; end
        5: begin address = 16'h001D; trial = '{32'h0000_0007, 32'hFFFF_FFFF, 32'h0000_0003}; end
        default: begin address = 16'h001F; trial = '{32'h0000_000E, 32'hFFFF_FFF9, 32'h0000_0008}; end
      endcase
      read_register(address, saved);
      for (int step = 0; step < TRIALS; step++) begin
        write_register(address, trial[step]);
        check_register(address, trial[step], "register range");
      end
      write_register(address, saved);
      check_register(address, saved, "register restored");
    end
    note({"registers: VERSION, BUS_DUMMY_CYCLES, MAX_FRAME_LENGTH, L2TP_PORT, HOLE_TIMEOUT, L2TPV3_SESSION_PREFIX ",
          "and L2TPV3_CONTROL[1] and [3] written and read back"});
  endtask
