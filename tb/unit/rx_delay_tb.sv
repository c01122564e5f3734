`timescale 1ns/1ps

module rx_delay_tb;
  import steer_pkg::*;

  localparam int          INITIAL   = 39;
  localparam logic [15:0] RX_DELAY  = 16'h0030;
  localparam int          LOAD      = 1;
  localparam int          STEP_UP   = 2;
  localparam int          STEP_DOWN = 6;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t ns: %s", $time, what);
    end
  endtask

  logic core_clk = 1'b0;
  logic core_reset = 1'b1;

  always #5.556 core_clk = !core_clk;

  // register file with the bus side driven directly
  logic         request_toggle = 1'b0;
  logic         request_write = 1'b0;
  logic [15:0]  request_addr = '0;
  logic [31:0]  request_data = '0;
  logic         done_toggle;
  logic [31:0]  read_data;
  logic [7:0]   loadn;
  logic [7:0]   move;
  logic [7:0]   direction;
  logic [7:0]   flag;

  /* verilator lint_off PINCONNECTEMPTY */
  register_file #(.RX_DELAY_VALUE(INITIAL)) registers (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_addr       (request_addr),
    .request_data       (request_data),
    .done_toggle        (done_toggle),
    .read_data          (read_data),
    .dummy_cycles       (),
    .cfg                (),
    .injector           (),
    .injector_arm       (),
    .map_write_valid    (),
    .map_queue          (),
    .map_port           (),
    .ctx_command_valid  (),
    .ctx_command_ready  (1'b1),
    .ctx_write          (),
    .ctx_index          (),
    .ctx_write_data     (),
    .ctx_response_valid (1'b0),
    .ctx_read_data      ('0),
    .ctx_corrected      (1'b0),
    .ctx_uncorrectable  (1'b0),
    .scrub_done         (1'b0),
    .scrub_bad_seen     (1'b0),
    .scrub_first_bad    ('0),
    .pll_core_locked    (1'b1),
    .pll_tx_locked      (1'b1),
    .windows_empty      (1'b1),
    .map_pending_count  ('0),
    .free_cells         ('0),
    .access_clock_lost  ('0),
    .access_flush       ('0),
    .worker_clock_lost  ('0),
    .worker_clock_held  ('0),
    .uncorrectable_event(1'b0),
    .counter_request    (),
    .counter_index      (),
    .counter_valid      (1'b0),
    .counter_value      ('0),
    .mdio_start         (),
    .mdio_read          (),
    .mdio_phy           (),
    .mdio_register      (),
    .mdio_write_data    (),
    .mdio_busy          (1'b0),
    .mdio_read_data     ('0),
    .rx_delay_loadn     (loadn),
    .rx_delay_move      (move),
    .rx_delay_direction (direction),
    .rx_delay_flag      (flag),
    .host_irq           ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // five cells per port as in card_top, the RX_CTL cell gives the flag
  logic [7:0][4:0] cell_flag;
  logic [7:0][4:0] cell_out;

  for (genvar n = 0; n < 8; n++) begin : port
    for (genvar b = 0; b < 5; b++) begin : bit_cell
      DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(INITIAL)) delay (
        .A         (1'b0),
        .LOADN     (loadn[n]),
        .MOVE      (move[n]),
        .DIRECTION (direction[n]),
        .Z         (cell_out[n][b]),
        .CFLAG     (cell_flag[n][b])
      );
    end
    assign flag[n] = cell_flag[n][4];
  end

  /* verilator lint_off PINCONNECTEMPTY */
  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(INITIAL)) unloaded (
    .A (1'b0), .LOADN (1'b1), .MOVE (1'b0), .DIRECTION (1'b0), .Z (), .CFLAG ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  function automatic int cell_taps(input int n, input int b);
    case (n)
      0: case (b) 0: return port[0].bit_cell[0].delay.taps; 1: return port[0].bit_cell[1].delay.taps;
                  2: return port[0].bit_cell[2].delay.taps; 3: return port[0].bit_cell[3].delay.taps;
                  default: return port[0].bit_cell[4].delay.taps; endcase
      1: case (b) 0: return port[1].bit_cell[0].delay.taps; 1: return port[1].bit_cell[1].delay.taps;
                  2: return port[1].bit_cell[2].delay.taps; 3: return port[1].bit_cell[3].delay.taps;
                  default: return port[1].bit_cell[4].delay.taps; endcase
      2: case (b) 0: return port[2].bit_cell[0].delay.taps; 1: return port[2].bit_cell[1].delay.taps;
                  2: return port[2].bit_cell[2].delay.taps; 3: return port[2].bit_cell[3].delay.taps;
                  default: return port[2].bit_cell[4].delay.taps; endcase
      3: case (b) 0: return port[3].bit_cell[0].delay.taps; 1: return port[3].bit_cell[1].delay.taps;
                  2: return port[3].bit_cell[2].delay.taps; 3: return port[3].bit_cell[3].delay.taps;
                  default: return port[3].bit_cell[4].delay.taps; endcase
      4: case (b) 0: return port[4].bit_cell[0].delay.taps; 1: return port[4].bit_cell[1].delay.taps;
                  2: return port[4].bit_cell[2].delay.taps; 3: return port[4].bit_cell[3].delay.taps;
                  default: return port[4].bit_cell[4].delay.taps; endcase
      5: case (b) 0: return port[5].bit_cell[0].delay.taps; 1: return port[5].bit_cell[1].delay.taps;
                  2: return port[5].bit_cell[2].delay.taps; 3: return port[5].bit_cell[3].delay.taps;
                  default: return port[5].bit_cell[4].delay.taps; endcase
      6: case (b) 0: return port[6].bit_cell[0].delay.taps; 1: return port[6].bit_cell[1].delay.taps;
                  2: return port[6].bit_cell[2].delay.taps; 3: return port[6].bit_cell[3].delay.taps;
                  default: return port[6].bit_cell[4].delay.taps; endcase
      default: case (b) 0: return port[7].bit_cell[0].delay.taps; 1: return port[7].bit_cell[1].delay.taps;
                  2: return port[7].bit_cell[2].delay.taps; 3: return port[7].bit_cell[3].delay.taps;
                  default: return port[7].bit_cell[4].delay.taps; endcase
    endcase
  endfunction

  // bus transfers, one at a time, each waits for its answer
  task automatic transfer(input bit write, input logic [15:0] addr, input logic [31:0] data,
                          output logic [31:0] value);
    @(negedge core_clk);
    request_write  = write;
    request_addr   = addr;
    request_data   = data;
    request_toggle = !request_toggle;
    fork
      wait (done_toggle == request_toggle);
      begin
        repeat (200) @(posedge core_clk);
        check(1'b0, $sformatf("no answer to a transfer at %h", addr));
      end
    join_any
    disable fork;
    value = read_data;
    repeat (2) @(posedge core_clk);
  endtask

  task automatic write_register(input int n, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b1, RX_DELAY + 16'(n), data, unused);
  endtask

  task automatic read_register(input int n, output logic [31:0] value);
    transfer(1'b0, RX_DELAY + 16'(n), 32'd0, value);
  endtask

  // the card's count, kept here for every port
  int expected_taps [8];
  bit expected_decrease [8];

  function automatic bit expected_limit(input int n);
    return expected_decrease[n] ? expected_taps[n] == 0 : expected_taps[n] == 127;
  endfunction

  task automatic command(input int n, input logic [31:0] data);
    write_register(n, data);
    if (data[0]) begin
      expected_taps[n] = INITIAL;
      expected_decrease[n] = 1'b0;
    end else if (data[1]) begin
      expected_decrease[n] = data[2];
      if (data[2] && expected_taps[n] > 0) expected_taps[n]--;
      else if (!data[2] && expected_taps[n] < 127) expected_taps[n]++;
    end
  endtask

  task automatic check_port(input int n, input string what);
    logic [31:0] value;
    read_register(n, value);
    check(value[6:0] == 7'(expected_taps[n]),
          $sformatf("%s: port %0d reads %0d taps, expected %0d", what, n, value[6:0], expected_taps[n]));
    check(value[8] == expected_limit(n), $sformatf("%s: port %0d at_limit %b", what, n, value[8]));
    check(value[9] == expected_limit(n), $sformatf("%s: port %0d cell_flag %b", what, n, value[9]));
    check(value[10] == expected_decrease[n], $sformatf("%s: port %0d decrease %b", what, n, value[10]));
    check(value[15] == 1'b0, $sformatf("%s: port %0d busy when read back", what, n));
    check({value[31:16], value[14:11], value[7]} == '0, $sformatf("%s: port %0d reserved bits %h", what, n, value));
    for (int b = 0; b < 5; b++)
      check(cell_taps(n, b) == expected_taps[n],
            $sformatf("%s: port %0d cell %0d holds %0d taps, expected %0d", what, n, b, cell_taps(n, b),
                      expected_taps[n]));
  endtask

  task automatic check_all(input string what);
    for (int n = 0; n < 8; n++) check_port(n, what);
  endtask

  // the cell protocol of each port, cycle by cycle
  int move_high [8];
  int loadn_low [8];
  int since_move [8];
  logic [7:0] move_last;
  logic [7:0] loadn_last;
  logic [7:0] direction_last;
  bit protocol_checks = 1'b0;

  always @(posedge core_clk) begin
    for (int n = 0; n < 8; n++) begin
      if (protocol_checks) begin
        if (move[n] && !move_last[n])
          check(direction[n] == direction_last[n], $sformatf("port %0d: MOVE rises with DIRECTION", n));
        if (!move[n] && move_last[n])
          check(move_high[n] == 2, $sformatf("port %0d: MOVE high for %0d cycles", n, move_high[n]));
        if (loadn[n] && !loadn_last[n])
          check(loadn_low[n] == 2, $sformatf("port %0d: LOADN low for %0d cycles", n, loadn_low[n]));
        if (direction[n] != direction_last[n])
          check(!move[n] && !move_last[n] && since_move[n] >= 2,
                $sformatf("port %0d: DIRECTION changes %0d cycles after MOVE fell", n, since_move[n]));
      end
      move_high[n]  = move[n] ? move_high[n] + 1 : (move_last[n] ? 0 : move_high[n]);
      loadn_low[n]  = !loadn[n] ? loadn_low[n] + 1 : 0;
      since_move[n] = move[n] ? 0 : since_move[n] + 1;
    end
    move_last      = move;
    loadn_last     = loadn;
    direction_last = direction;
  end

  // a second controller driven every cycle, for busy and back-to-back commands
  logic        solo_valid = 1'b0;
  logic        solo_load = 1'b0;
  logic        solo_step = 1'b0;
  logic        solo_decrease = 1'b0;
  logic [15:0] solo_status;
  logic        solo_loadn;
  logic        solo_move;
  logic        solo_direction;

  rx_delay_control #(.INITIAL_TAPS(INITIAL)) solo (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .command_valid    (solo_valid),
    .command_load     (solo_load),
    .command_step     (solo_step),
    .command_decrease (solo_decrease),
    .status           (solo_status),
    .cell_loadn       (solo_loadn),
    .cell_move        (solo_move),
    .cell_direction   (solo_direction),
    .cell_flag        (1'b0)
  );

  task automatic solo_command(input bit load, input bit step, input bit decrease);
    @(negedge core_clk);
    solo_valid = 1'b1;
    solo_load = load;
    solo_step = step;
    solo_decrease = decrease;
    @(negedge core_clk);
    solo_valid = 1'b0;
  endtask

  task automatic solo_busy_cycles(output int cycles);
    cycles = 0;
    while (solo_status[15]) begin
      cycles++;
      @(negedge core_clk);
    end
  endtask

  task automatic test_solo();
    int cycles;
    int taps;

    taps = int'(solo_status[6:0]);
    solo_command(1'b0, 1'b1, 1'b0);
    check(solo_status[15], "busy after a step command");
    solo_busy_cycles(cycles);
    check(cycles == 5, $sformatf("step busy for %0d cycles, expected 5", cycles));
    check(int'(solo_status[6:0]) == taps + 1, "solo step up");

    solo_command(1'b1, 1'b0, 1'b0);
    solo_busy_cycles(cycles);
    check(cycles == 3, $sformatf("load busy for %0d cycles, expected 3", cycles));
    check(int'(solo_status[6:0]) == INITIAL, "solo load");

    // a command in every cycle: only those that find the controller idle count
    for (int i = 0; i < 12; i++) begin
      @(negedge core_clk);
      solo_valid = 1'b1;
      solo_load = 1'b0;
      solo_step = 1'b1;
      solo_decrease = 1'b1;
    end
    @(negedge core_clk);
    solo_valid = 1'b0;
    solo_busy_cycles(cycles);
    check(int'(solo_status[6:0]) == INITIAL - 2,
          $sformatf("12 back-to-back steps made %0d, expected 2", INITIAL - int'(solo_status[6:0])));

    // load and step together load
    solo_command(1'b1, 1'b1, 1'b1);
    solo_busy_cycles(cycles);
    check(int'(solo_status[6:0]) == INITIAL && !solo_status[10], "load with step set");
  endtask

  // core reset in every cycle of a step
  task automatic test_reset_in_step();
    for (int at = 0; at < 6; at++) begin
      // the reset takes the unanswered request and clears the toggle, as qspi_front does
      @(negedge core_clk);
      request_write  = 1'b1;
      request_addr   = RX_DELAY + 16'd3;
      request_data   = STEP_UP;
      request_toggle = !request_toggle;
      wait (registers.rx_delay[3].control.busy);
      repeat (at) @(posedge core_clk);
      expected_taps[3] = INITIAL;
      expected_decrease[3] = 1'b0;
      @(negedge core_clk);
      core_reset = 1'b1;
      request_toggle = 1'b0;
      repeat (2) @(negedge core_clk);
      core_reset = 1'b0;
      for (int n = 0; n < 8; n++) begin
        expected_taps[n] = INITIAL;
        expected_decrease[n] = 1'b0;
      end
      repeat (8) @(posedge core_clk);
      check_all($sformatf("core reset %0d cycles into a step", at));
      check(move == '0 && loadn == '1 && direction == '0, "cell controls after the reset");
    end
  endtask

  initial begin
    logic [31:0] value;

    for (int n = 0; n < 8; n++) begin
      expected_taps[n] = INITIAL;
      expected_decrease[n] = 1'b0;
    end

    // a cell that is never loaded stays away from DEL_VALUE, so only the reset load passes the checks below
    #1;
    check(unloaded.taps != INITIAL, "the cell model starts at DEL_VALUE, so the reset load is not tested");
    repeat (5) @(posedge core_clk);
    @(negedge core_clk);
    core_reset = 1'b0;
    repeat (8) @(posedge core_clk);
    protocol_checks = 1'b1;
    check_all("after reset");

    // steps on two ports, the others keep their setting
    for (int i = 0; i < 5; i++) command(2, STEP_UP);
    for (int i = 0; i < 3; i++) command(5, STEP_DOWN);
    check_all("steps on ports 2 and 5");

    // up to the end of the range and past it
    while (expected_taps[0] < 127) command(0, STEP_UP);
    check_port(0, "port 0 at 127");
    command(0, STEP_UP);
    check_port(0, "port 0 past 127");

    // down to zero and past it
    while (expected_taps[0] > 0) command(0, STEP_DOWN);
    check_port(0, "port 0 at 0");
    command(0, STEP_DOWN);
    check_port(0, "port 0 past 0");

    // the flag follows the last direction
    command(0, STEP_UP);
    check_port(0, "port 0 one up from 0");

    // load, a write without load or step, load with step
    command(0, LOAD);
    check_port(0, "port 0 after a load");
    command(7, STEP_UP);
    command(7, 32'h0000_0004);
    command(7, 32'hFFFF_FFF8);
    check_port(7, "writes without load or step");
    command(7, 32'h0000_0007);
    check_port(7, "load with step set");

    // random commands on every port
    for (int i = 0; i < 600; i++) begin
      int n;
      int kind;
      n = $urandom_range(7);
      kind = $urandom_range(99);
      command(n, kind < 3 ? LOAD : kind < 55 ? STEP_UP : STEP_DOWN);
    end
    check_all("random commands");

    test_solo();

    protocol_checks = 1'b0;
    test_reset_in_step();

    check(ecp5_sim_control::delay_protocol_errors == 0,
          $sformatf("%0d DELAYF protocol errors", ecp5_sim_control::delay_protocol_errors));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "rx_delay_tb failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "rx_delay_tb timed out");
  end

endmodule
