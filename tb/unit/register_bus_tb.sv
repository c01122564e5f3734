`timescale 1ps/1ps

module register_bus_tb;
  import steer_pkg::*;

  localparam int CORE_HALF = 5556;
  localparam int SCK_HALF  = 10000;
  localparam int CS_GAP    = 10000;

  localparam logic [15:0] IDENT            = 16'h0000;
  localparam logic [15:0] VERSION          = 16'h0001;
  localparam logic [15:0] CONTROL          = 16'h0002;
  localparam logic [15:0] STATUS           = 16'h0003;
  localparam logic [15:0] INTERRUPT_STATUS = 16'h0004;
  localparam logic [15:0] INTERRUPT_ENABLE = 16'h0005;
  localparam logic [15:0] BUS_DUMMY_CYCLES = 16'h0006;
  localparam logic [15:0] QUEUE_MAP_PENDING = 16'h0008;
  localparam logic [15:0] MAX_FRAME_LENGTH = 16'h0010;
  localparam logic [15:0] L2TP_PORT        = 16'h0011;
  localparam logic [15:0] EXCEPTION_QUEUE  = 16'h0012;
  localparam logic [15:0] HASH_SEED        = 16'h0013;
  localparam logic [15:0] HOLE_TIMEOUT     = 16'h0014;
  localparam logic [15:0] STEER_ETHERTYPE  = 16'h0015;
  localparam logic [15:0] PORT_SHARE       = 16'h0016;
  localparam logic [15:0] REASSEMBLY_CELL_LIMIT = 16'h0017;
  localparam logic [15:0] L2TPV3_SESSION_PREFIX = 16'h0018;
  localparam logic [15:0] L2TPV3_CONTROL   = 16'h001C;
  localparam logic [15:0] WORKER           = 16'h0020;
  localparam logic [15:0] QUEUE_MAP        = 16'h0100;
  localparam logic [15:0] CTX_INDEX        = 16'h0200;
  localparam logic [15:0] CTX_COMMAND      = 16'h0201;
  localparam logic [15:0] CTX_DATA         = 16'h0204;
  localparam logic [15:0] INJECT_CONTROL   = 16'h0300;
  localparam logic [15:0] INJECT_BIT_A     = 16'h0301;
  localparam logic [15:0] INJECT_BIT_B     = 16'h0302;
  localparam logic [15:0] INJECT_RATE      = 16'h0303;
  localparam logic [15:0] INJECT_SEED      = 16'h0304;
  localparam logic [15:0] SCRUB_STATUS     = 16'h0310;
  localparam logic [15:0] SCRUB_PROGRESS   = 16'h0311;
  localparam logic [15:0] MDIO_COMMAND     = 16'h0400;
  localparam logic [15:0] COUNTER          = 16'h1000;

  localparam logic [15:0] UNMAPPED [16] = '{16'h0007, 16'h000F, 16'h0019, 16'h001A, 16'h001B, 16'h0038,
                                             16'h00FF, 16'h0202, 16'h0203, 16'h0209, 16'h0305, 16'h0312,
                                             16'h0401, 16'h1080, 16'h2000, 16'hFFFF};

  // status byte
  localparam int IN_RESET   = 0;
  localparam int BUSY       = 1;
  localparam int NOT_READY  = 2;
  localparam int INTERRUPT  = 3;
  localparam int RESET_SEEN = 4;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t ps: %s", $time, what);
    end
  endtask

  // clocks and resets
  logic core_clk = 1'b0;
  logic core_reset = 1'b1;

  always #(CORE_HALF) core_clk = !core_clk;

  // dut
  logic        qspi_sck = 1'b0;
  logic        qspi_cs_n = 1'b1;
  logic [3:0]  host_io = 4'h0;
  logic        host_oe = 1'b0;
  logic [3:0]  qspi_io_out;
  logic [3:0]  qspi_io_oe;
  logic [3:0]  qspi_line;

  // I/O registers as card_top places them
  logic [3:0] pad_out;
  logic [3:0] pad_tristate;

  for (genvar i = 0; i < 4; i++) begin : pad
    OFS1P3DX out_register (.SCLK(qspi_sck), .SP(1'b1), .CD(qspi_cs_n), .D(qspi_io_out[i]), .Q(pad_out[i]));
    OFS1P3BX tristate_register (.SCLK(qspi_sck), .SP(1'b1), .PD(qspi_cs_n), .D(!qspi_io_oe[i]), .Q(pad_tristate[i]));
  end

  // The card's output reaches the host from 4.5 to 7.5 ns after the rising
  // edge at the host, board flight both ways included. Transfers alternate
  // between the two ends.
  int         card_delay_min = 4500;
  int         card_delay_max = 7500;
  int         card_delay = 4500;
  logic [3:0] host_sees_out = 4'h0;
  logic       host_sees_drive = 1'b0;

  initial begin
    void'($value$plusargs("card_delay_min=%d", card_delay_min));
    void'($value$plusargs("card_delay_max=%d", card_delay_max));
    card_delay = card_delay_min;
  end

  always @(pad_out)
    host_sees_out <= #(card_delay) pad_out;
  always @(pad_tristate)
    host_sees_drive <= #(card_delay) pad_tristate == 4'h0;

  assign qspi_line = host_oe ? host_io : host_sees_drive ? host_sees_out : 4'hF;

  // host input setup 2.0 ns and hold 1.0 ns around every rising edge
  localparam int HOST_SETUP = 2000;
  localparam int HOST_HOLD  = 1000;

  realtime sck_rise_last = -1.0e9;
  realtime card_change_last = -1.0e9;
  int      host_window_errors = 0;

  always @(posedge qspi_sck) begin
    if (!qspi_cs_n && $realtime - card_change_last < HOST_SETUP) begin
      host_window_errors++;
      $display("host setup violated at %0t ps, card output changed %0t ps before", $time,
               $realtime - card_change_last);
    end
    sck_rise_last = $realtime;
  end

  always @(host_sees_out or host_sees_drive) begin
    if (!qspi_cs_n && $realtime - sck_rise_last < HOST_HOLD) begin
      host_window_errors++;
      $display("host hold violated at %0t ps, card output changed %0t ps after the edge", $time,
               $realtime - sck_rise_last);
    end
    card_change_last = $realtime;
  end

  config_t          cfg;
  injector_config_t injector;
  logic             injector_arm;
  logic             map_write_valid;
  queue_t           map_queue;
  port_t            map_port;
  logic             ctx_command_valid;
  logic             ctx_command_ready = 1'b0;
  logic             ctx_write;
  logic [15:0]      ctx_index;
  logic [134:0]     ctx_write_data;
  logic             ctx_response_valid = 1'b0;
  logic [134:0]     ctx_read_data = '0;
  logic             ctx_corrected = 1'b0;
  logic             ctx_uncorrectable = 1'b0;
  logic             scrub_done = 1'b0;
  logic             scrub_bad_seen = 1'b0;
  logic [15:0]      scrub_first_bad = 16'h0;
  logic             scrub_clear = 1'b0;
  logic [16:0]      scrub_progress = '0;
  logic             pll_core_locked = 1'b1;
  logic             pll_tx_locked = 1'b1;
  logic             windows_empty = 1'b1;
  logic [8:0]       map_pending_count = '0;
  logic [11:0]      free_cells = 12'd2048;
  logic [3:0]       access_clock_lost = 4'h0;
  logic [3:0]       access_flush = 4'h0;
  logic [3:0]       worker_clock_lost = 4'h0;
  logic [3:0]       worker_clock_held = 4'h0;
  logic [COUNTERS-1:0] count_events = '0;
  logic             mdc;
  logic             mdio_out;
  logic             mdio_oe;
  logic             mdio_in;
  logic             host_irq;

  register_bus dut (
    .qspi_sck          (qspi_sck),
    .qspi_cs_n         (qspi_cs_n),
    .qspi_io_in        (qspi_line),
    .qspi_io_out       (qspi_io_out),
    .qspi_io_oe        (qspi_io_oe),
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .cfg               (cfg),
    .injector          (injector),
    .injector_arm      (injector_arm),
    .map_write_valid   (map_write_valid),
    .map_queue         (map_queue),
    .map_port          (map_port),
    .map_pending_count (map_pending_count),
    .ctx_command_valid (ctx_command_valid),
    .ctx_command_ready (ctx_command_ready),
    .ctx_write         (ctx_write),
    .ctx_index         (ctx_index),
    .ctx_write_data    (ctx_write_data),
    .ctx_response_valid(ctx_response_valid),
    .ctx_read_data     (ctx_read_data),
    .ctx_corrected     (ctx_corrected),
    .ctx_uncorrectable (ctx_uncorrectable),
    .scrub_done        (scrub_done),
    .scrub_bad_seen    (scrub_bad_seen),
    .scrub_first_bad   (scrub_first_bad),
    .scrub_clear       (scrub_clear),
    .scrub_progress    (scrub_progress),
    .pll_core_locked   (pll_core_locked),
    .pll_tx_locked     (pll_tx_locked),
    .windows_empty     (windows_empty),
    .free_cells        (free_cells),
    .access_clock_lost (access_clock_lost),
    .count_events      (count_events),
    .mdc               (mdc),
    .mdio_out          (mdio_out),
    .mdio_oe           (mdio_oe),
    .mdio_in           (mdio_in),
    .host_irq          (host_irq),
    .access_flush      (access_flush),
    .worker_clock_lost (worker_clock_lost),
    .worker_clock_held (worker_clock_held)
  );

  // bus monitors
  int contention = 0;
  int idle_drive = 0;
  logic monitor_clk = 1'b0;

  always #500 monitor_clk = !monitor_clk;

  always @(posedge monitor_clk) begin
    if (host_oe && pad_tristate != 4'hF)
      contention++;
    if (qspi_cs_n && pad_tristate != 4'hF)
      idle_drive++;
    if (pad_tristate != 4'h0 && pad_tristate != 4'hF)
      idle_drive++;
  end

  // qspi host
  int dummy = 8;
  int transfer_number = 0;

  task automatic transfer(input bit write, input logic [15:0] addr, input logic [31:0] data,
                          input int dummy_cycles, input int stop_edge, input int cs_hold,
                          input logic [7:0] command_override,
                          output logic [7:0] status, output logic [31:0] value);
    logic [3:0] nibbles [14];
    logic [7:0] command;
    int host_nibbles;
    int total;
    int status_edge;

    command = command_override != 8'h00 ? command_override : write ? 8'h02 : 8'h0B;
    host_nibbles = write ? 14 : 6;
    total = write ? 17 : 16 + dummy_cycles;
    status_edge = write ? 16 : 7 + dummy_cycles;
    if (stop_edge != 0)
      total = stop_edge;

    nibbles[0] = command[7:4];
    nibbles[1] = command[3:0];
    for (int k = 0; k < 4; k++)
      nibbles[2 + k] = addr[15 - 4*k -: 4];
    for (int k = 0; k < 8; k++)
      nibbles[6 + k] = data[31 - 4*k -: 4];

    status = 8'h00;
    value  = 32'h0;
    card_delay = transfer_number % 2 == 0 ? card_delay_min : card_delay_max;
    transfer_number++;
    qspi_cs_n = 1'b0;
    for (int k = 1; k <= total; k++) begin
      if (k <= host_nibbles) begin
        host_oe = 1'b1;
        host_io = nibbles[k - 1];
      end else begin
        host_oe = 1'b0;
      end
      #(SCK_HALF);
      qspi_sck = 1'b1;
      if (k == status_edge || k == status_edge + 1)
        status = {status[3:0], qspi_line};
      if (!write && k >= status_edge + 2 && k < status_edge + 10)
        value = {value[27:0], qspi_line};
      if (k < total) begin
        #(SCK_HALF);
        qspi_sck = 1'b0;
      end
    end
    if (cs_hold < SCK_HALF) begin
      #(cs_hold);
      qspi_cs_n = 1'b1;
      #(SCK_HALF - cs_hold);
      qspi_sck = 1'b0;
    end else begin
      #(SCK_HALF);
      qspi_sck = 1'b0;
      #(cs_hold - SCK_HALF);
      qspi_cs_n = 1'b1;
    end
    host_oe = 1'b0;
    #(CS_GAP);
  endtask

  task automatic qspi_write(input logic [15:0] addr, input logic [31:0] data, output logic [7:0] status);
    logic [31:0] unused;
    transfer(1'b1, addr, data, dummy, 0, SCK_HALF, 8'h00, status, unused);
  endtask

  task automatic qspi_read(input logic [15:0] addr, output logic [31:0] value, output logic [7:0] status);
    transfer(1'b0, addr, 32'h0, dummy, 0, SCK_HALF, 8'h00, status, value);
  endtask

  task automatic write_ok(input logic [15:0] addr, input logic [31:0] data);
    logic [7:0] status;
    qspi_write(addr, data, status);
    check(status[7:5] == 3'b010 && status[2:0] == 3'b000,
          $sformatf("write 0x%04h status 0x%02h", addr, status));
  endtask

  task automatic read_ok(input logic [15:0] addr, output logic [31:0] value);
    logic [7:0] status;
    qspi_read(addr, value, status);
    check(status[7:5] == 3'b010 && status[2:0] == 3'b000,
          $sformatf("read 0x%04h status 0x%02h", addr, status));
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_ok(addr, value);
    check(value == expected, $sformatf("%s at 0x%04h read 0x%08h, expected 0x%08h",
                                       name, addr, value, expected));
  endtask

  // expected counts
  longint unsigned expected_count [COUNTERS];

  always @(posedge core_clk)
    for (int n = 0; n < COUNTERS; n++)
      if (core_reset)
        expected_count[n] = 0;
      else if (count_events[n])
        expected_count[n] = expected_count[n] + 1;

  // pre-counter bound, also asserted inside the unit
  int fold_late = 0;

  always @(posedge core_clk)
    for (int n = 0; n < COUNTERS; n++)
      if (dut.counters.since_fold[n] > 200)
        fold_late++;

  // strobes
  int arm_count = 0;
  int map_writes = 0;
  int last_map_queue = -1;
  int last_map_port = -1;

  always @(posedge core_clk) begin
    if (injector_arm)
      arm_count++;
    if (map_write_valid) begin
      map_writes++;
      last_map_queue = int'(map_queue);
      last_map_port  = int'(map_port);
    end
  end

  // context port of the lookup
  logic [134:0] ctx_memory [int];
  int  ctx_delay = 4;
  bit  ctx_flag_corrected = 1'b0;
  bit  ctx_flag_uncorrectable = 1'b0;
  int  ctx_commands = 0;
  int  ctx_protocol_errors = 0;

  initial begin : context_model
    bit          accepted;
    bit          pending_response;
    bit          command_write;
    logic [15:0] command_index;
    logic [134:0] command_data;
    int          wait_cycles;
    bit          valid_last;
    logic [15:0] index_last;

    pending_response = 1'b0;
    valid_last = 1'b0;
    index_last = '0;
    forever begin
      @(posedge core_clk);
      accepted = ctx_command_valid && ctx_command_ready;
      if (valid_last && !core_reset && (!ctx_command_valid || ctx_index != index_last))
        ctx_protocol_errors++;
      valid_last = ctx_command_valid && !ctx_command_ready;
      index_last = ctx_index;
      if (accepted) begin
        command_write = ctx_write;
        command_index = ctx_index;
        command_data  = ctx_write_data;
      end
      #1;
      ctx_response_valid = 1'b0;
      if (core_reset) begin
        pending_response = 1'b0;
      end else if (accepted) begin
        pending_response = 1'b1;
        wait_cycles = ctx_delay;
        ctx_commands++;
      end else if (pending_response) begin
        if (wait_cycles == 0) begin
          if (command_write) begin
            ctx_memory[int'(command_index)] = command_data;
            ctx_read_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
          end else begin
            ctx_read_data = ctx_memory.exists(int'(command_index)) ? ctx_memory[int'(command_index)] : '0;
          end
          ctx_corrected      = ctx_flag_corrected;
          ctx_uncorrectable  = ctx_flag_uncorrectable;
          ctx_response_valid = 1'b1;
          pending_response   = 1'b0;
        end else begin
          wait_cycles--;
        end
      end
      ctx_command_ready = !pending_response && $urandom_range(0, 2) == 0;
    end
  end

  // clause 22 phy
  logic [15:0] phy_registers [32][32];
  logic        phy_oe = 1'b0;
  logic        phy_out = 1'b1;
  int          mdio_frames = 0;
  int          phy_delay = 100000;
  int          mdio_bad_frames = 0;
  realtime     mdc_rise_last = 0;
  int          mdc_timing_errors = 0;

  assign mdio_in = mdio_oe ? mdio_out : phy_oe ? phy_out : 1'b1;

  // mdio is held 150 ns around each rising edge of mdc
  realtime mdio_change_last = 0;

  always @(mdio_out or mdio_oe)
    if (mdc_rise_last != 0 && $realtime - mdc_rise_last < 150000.0 && !core_reset)
      mdc_timing_errors++;
    else
      mdio_change_last = $realtime;

  always @(posedge mdc) begin
    if (mdio_oe && $realtime - mdio_change_last < 150000.0)
      mdc_timing_errors++;
    if (mdc_rise_last != 0 && $realtime - mdc_rise_last != 72.0 * CORE_HALF
        && $realtime - mdc_rise_last < 1000000.0)
      mdc_timing_errors++;
    mdc_rise_last = $realtime;
  end

  initial begin : phy_model
    int ones;
    logic [13:0] header;
    logic [15:0] data;
    logic [4:0]  phy;
    logic [4:0]  register;
    forever begin
      ones = 0;
      while (1) begin
        @(posedge mdc);
        if (mdio_in) ones++;
        else if (ones >= 32) break;
        else ones = 0;
      end
      @(posedge mdc);
      if (mdio_in != 1'b1) begin
        mdio_bad_frames++;
        continue;
      end
      for (int k = 0; k < 12; k++) begin
        @(posedge mdc);
        header[13 - k] = mdio_in;
      end
      phy = header[11:7];
      register = header[6:2];
      if (header[13:12] == 2'b10) begin
        @(posedge mdc);
        if (mdio_oe) mdio_bad_frames++;
        #(phy_delay);
        phy_oe = 1'b1;
        phy_out = 1'b0;
        data = phy_registers[phy][register];
        for (int k = 0; k < 16; k++) begin
          @(posedge mdc);
          if (k == 0 && mdio_oe) mdio_bad_frames++;
          #(phy_delay);
          phy_out = data[15 - k];
        end
        @(posedge mdc);
        #(phy_delay);
        phy_oe = 1'b0;
        mdio_frames++;
      end else if (header[13:12] == 2'b01) begin
        for (int k = 0; k < 2; k++) begin
          @(posedge mdc);
          data[1 - k] = mdio_in;
        end
        if (data[1:0] != 2'b10) mdio_bad_frames++;
        for (int k = 0; k < 16; k++) begin
          @(posedge mdc);
          data[15 - k] = mdio_in;
        end
        phy_registers[phy][register] = data;
        mdio_frames++;
      end else begin
        mdio_bad_frames++;
      end
    end
  end

  // helpers
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #1;
  endtask

  task automatic apply_reset(input int cycles);
    @(posedge core_clk);
    #1;
    core_reset = 1'b1;
    core_cycles(cycles);
    core_reset = 1'b0;
    dummy = 8;
  endtask

  task automatic wait_ctx_idle();
    logic [31:0] value;
    for (int tries = 0; tries < 200; tries++) begin
      read_ok(CTX_COMMAND, value);
      if (!value[0]) return;
    end
    check(1'b0, "context command stays busy");
  endtask

  task automatic wait_mdio_idle(output logic [31:0] value);
    for (int tries = 0; tries < 400; tries++) begin
      read_ok(MDIO_COMMAND, value);
      if (!value[31]) return;
    end
    check(1'b0, "mdio stays busy");
  endtask

  function automatic logic [31:0] worker_default(input int w, input int k);
    case (k)
      0: return 32'h0000_0266;
      1: return 32'h6200_0000 | 32'(w);
      2: return 32'h0000_0266;
      default: return 32'h6200_0100 | 32'(w);
    endcase
  endfunction

  task automatic check_defaults(input string when);
    expect_read(IDENT, 32'h4642_4E47, {when, " IDENT"});
    expect_read(VERSION, 32'h0001_0002, {when, " VERSION"});
    expect_read(CONTROL, 32'h0000_0FF0, {when, " CONTROL"});
    expect_read(INTERRUPT_STATUS, 32'h0, {when, " INTERRUPT_STATUS"});
    expect_read(INTERRUPT_ENABLE, 32'h0, {when, " INTERRUPT_ENABLE"});
    expect_read(BUS_DUMMY_CYCLES, 32'd8, {when, " BUS_DUMMY_CYCLES"});
    expect_read(MAX_FRAME_LENGTH, 32'd1600, {when, " MAX_FRAME_LENGTH"});
    expect_read(L2TP_PORT, 32'd1701, {when, " L2TP_PORT"});
    expect_read(EXCEPTION_QUEUE, 32'd255, {when, " EXCEPTION_QUEUE"});
    expect_read(HASH_SEED, 32'd0, {when, " HASH_SEED"});
    expect_read(HOLE_TIMEOUT, 32'd112, {when, " HOLE_TIMEOUT"});
    expect_read(STEER_ETHERTYPE, 32'h88B5, {when, " STEER_ETHERTYPE"});
    expect_read(PORT_SHARE, 32'd294, {when, " PORT_SHARE"});
    expect_read(REASSEMBLY_CELL_LIMIT, 32'd128, {when, " REASSEMBLY_CELL_LIMIT"});
    expect_read(L2TPV3_SESSION_PREFIX, 32'h0, {when, " L2TPV3_SESSION_PREFIX"});
    for (int p = 0; p < 4; p++)
      expect_read(L2TPV3_CONTROL + 16'(p), 32'h0, {when, " L2TPV3_CONTROL"});
    for (int w = 0; w < 4; w++)
      for (int k = 0; k < 4; k++)
        expect_read(WORKER + 16'(4*w + k), worker_default(w, k), {when, " worker address"});
    expect_read(CTX_INDEX, 32'h0, {when, " CTX_INDEX"});
    expect_read(CTX_COMMAND, 32'h0, {when, " CTX_COMMAND"});
    for (int k = 0; k < 5; k++)
      expect_read(CTX_DATA + 16'(k), 32'h0, {when, " CTX_DATA"});
    expect_read(INJECT_CONTROL, 32'h0, {when, " INJECT_CONTROL"});
    expect_read(INJECT_BIT_A, 32'h0, {when, " INJECT_BIT_A"});
    expect_read(INJECT_BIT_B, 32'h0, {when, " INJECT_BIT_B"});
    expect_read(INJECT_RATE, 32'h0, {when, " INJECT_RATE"});
    expect_read(INJECT_SEED, 32'h1, {when, " INJECT_SEED"});
    expect_read(MDIO_COMMAND, 32'h0, {when, " MDIO_COMMAND"});
    check(cfg.tagger_pause == 1'b0 && cfg.access_enable == 4'hF && cfg.worker_enable == 4'hF
          && cfg.max_frame_length == 11'd1600 && cfg.l2tp_port == 16'd1701
          && cfg.exception_queue == 8'd255 && cfg.hash_seed == 16'd0
          && cfg.hole_timeout == 8'd112 && cfg.steer_ethertype == 16'h88B5
          && cfg.port_share == 11'd294 && cfg.reassembly_cell_limit == 8'd128
          && cfg.l2tpv3_prefix == 16'd0 && cfg.l2tpv3_enable == 4'd0 && cfg.l2tpv3_cookie_length == 8'd0
          && cfg.l2tpv3_sublayer == 4'd0, {when, " cfg defaults"});
    for (int w = 0; w < 4; w++)
      check(cfg.worker_destination[w] == {40'h02_6662_0000, 8'(w)}
            && cfg.worker_source[w] == {40'h02_6662_0001, 8'(w)}, {when, " cfg worker addresses"});
    check(injector.mode == INJECT_OFF && injector.seed == 32'd1, {when, " injector defaults"});
    check(host_irq == 1'b0, {when, " interrupt low"});
    check(mdc == 1'b0 && mdio_oe == 1'b0, {when, " mdio idle"});
  endtask

  task automatic check_queue_map_defaults(input string when);
    for (int q = 0; q < 256; q++)
      expect_read(QUEUE_MAP + 16'(q), 32'(q % 4), {when, " QUEUE_MAP"});
  endtask

  task automatic check_counters_exact(input string when);
    logic [31:0] value;
    for (int n = 0; n < COUNTERS; n++) begin
      read_ok(COUNTER + 16'(n), value);
      check(value == 32'(expected_count[n]),
            $sformatf("%s counter %0d read %0d, expected %0d", when, n, value, expected_count[n]));
    end
  endtask

  // event generators
  bit events_random = 1'b0;
  bit events_full = 1'b0;

  initial begin : event_driver
    forever begin
      @(posedge core_clk);
      #1;
      if (events_full)
        count_events = '1;
      else if (events_random)
        count_events = {$urandom, $urandom, $urandom, $urandom} & {$urandom, $urandom, $urandom, $urandom};
      else
        count_events = '0;
    end
  end

  // tests
  realtime     reset_start;
  realtime     reset_end;
  realtime     issue_time [8];
  logic [7:0]  write_status [8];
  logic [7:0]  traffic_status;
  bit          ambiguous;
  logic [31:0] expected_seed;
  logic [7:0]  status;
  logic [31:0] value;
  logic [31:0] other;

  // core reset at a set time while the main thread keeps transferring
  event reset_trigger;
  int   reset_delay;
  int   reset_cycles;
  bit   reset_stops_events;
  bit   reset_done = 1'b1;

  task automatic schedule_reset(input int delay, input int cycles, input bit stop_events);
    reset_delay = delay;
    reset_cycles = cycles;
    reset_stops_events = stop_events;
    reset_done = 1'b0;
    -> reset_trigger;
  endtask

  initial begin : reset_scheduler
    forever begin
      @(reset_trigger);
      #(reset_delay);
      if (reset_stops_events)
        events_random = 1'b0;
      @(posedge core_clk);
      #1;
      reset_start = $realtime;
      core_reset = 1'b1;
      repeat (reset_cycles) @(posedge core_clk);
      #1;
      core_reset = 1'b0;
      dummy = 8;
      reset_end = $realtime;
      reset_done = 1'b1;
    end
  end

  task automatic test_power_up();
    // power-up with the core in reset
    #(20 * CORE_HALF);
    qspi_read(IDENT, value, status);
    check(status[7:5] == 3'b010, "status marker");
    check(status[IN_RESET] && status[NOT_READY] && status[RESET_SEEN] && value == 32'h0,
          $sformatf("read during core reset, status 0x%02h data 0x%08h", status, value));
    qspi_write(CONTROL, 32'h0000_0001, status);
    check(status[IN_RESET] && !status[BUSY], $sformatf("write during core reset, status 0x%02h", status));
    qspi_write(INJECT_CONTROL, 32'h1, status);
    check(status[IN_RESET], "arming write during core reset is ignored");
    check(cfg.tagger_pause == 1'b0 && arm_count == 0, "write during core reset has no effect");
  endtask

  task automatic test_first_after_power_up();
    // first transfer in the first cycle after the reset ends
    @(posedge core_clk);
    #1;
    core_reset = 1'b0;
    qspi_read(IDENT, value, status);
    check(status[2:0] == 3'b000 && status[RESET_SEEN] && value == 32'h4642_4E47,
          $sformatf("first read after reset, status 0x%02h data 0x%08h", status, value));
    qspi_read(IDENT, value, status);
    check(status[2:0] == 3'b000 && !status[RESET_SEEN], "reset seen clears after one status byte");
    check(arm_count == 0, "no arm replayed after reset");

    check_defaults("reset");
    check_queue_map_defaults("reset");
    check_counters_exact("reset");
  endtask

  task automatic test_unmapped();
    // unmapped addresses and read-only registers
    for (int i = 0; i < 16; i++) begin
      write_ok(UNMAPPED[i], 32'hFFFF_FFFF);
      expect_read(UNMAPPED[i], 32'h0, "unmapped");
    end
    write_ok(IDENT, 32'h1234_5678);
    write_ok(VERSION, 32'h1234_5678);
    write_ok(COUNTER + 16'd3, 32'h1234_5678);
    write_ok(SCRUB_STATUS, 32'hFFFF_FFFF);
    write_ok(QUEUE_MAP_PENDING, 32'hFFFF_FFFF);
    expect_read(QUEUE_MAP_PENDING, 32'h0, "QUEUE_MAP_PENDING after write");
    expect_read(IDENT, 32'h4642_4E47, "IDENT after write");
    expect_read(VERSION, 32'h0001_0002, "VERSION after write");
    expect_read(COUNTER + 16'd3, 32'h0, "counter after write");
    check_defaults("after unmapped writes");
  endtask

  task automatic test_read_write();
    // read and write every register
    write_ok(CONTROL, 32'hFFFF_FFF1);
    expect_read(CONTROL, 32'h0000_0FF1, "CONTROL");
    check(cfg.tagger_pause && cfg.access_enable == 4'hF && cfg.worker_enable == 4'hF, "cfg control");
    write_ok(CONTROL, 32'h0000_0A50);
    expect_read(CONTROL, 32'h0000_0A50, "CONTROL");
    check(!cfg.tagger_pause && cfg.access_enable == 4'h5 && cfg.worker_enable == 4'hA, "cfg control");
    write_ok(INTERRUPT_ENABLE, 32'hFFFF_FFFA);
    expect_read(INTERRUPT_ENABLE, 32'h0000_001A, "INTERRUPT_ENABLE");
    write_ok(INTERRUPT_ENABLE, 32'h0);

    // a count below seven cannot answer in time, so its status byte position shows it
    begin
      int written_value [6] = '{0, 1, 7, 15, 16, 32'h8000_0003};
      int read_value [6]    = '{1, 1, 7, 15, 15, 15};
      for (int i = 0; i < 6; i++) begin
        write_ok(BUS_DUMMY_CYCLES, 32'(written_value[i]));
        dummy = read_value[i];
        if (dummy >= 7) begin
          expect_read(BUS_DUMMY_CYCLES, 32'(read_value[i]), "BUS_DUMMY_CYCLES clamp");
        end else begin
          qspi_read(BUS_DUMMY_CYCLES, value, status);
          check(status[7:5] == 3'b010 && status[NOT_READY], "BUS_DUMMY_CYCLES clamp to one");
        end
      end
      write_ok(BUS_DUMMY_CYCLES, 32'd8);
      dummy = 8;
    end

    begin
      int written_value [6] = '{1600, 1601, 32'h0001_0000, 1599, 64, 0};
      int read_value [6]    = '{1600, 1600, 1600, 1599, 64, 0};
      for (int i = 0; i < 6; i++) begin
        write_ok(MAX_FRAME_LENGTH, 32'(written_value[i]));
        expect_read(MAX_FRAME_LENGTH, 32'(read_value[i]), "MAX_FRAME_LENGTH clamp");
        check(cfg.max_frame_length == 11'(read_value[i]), "cfg max_frame_length");
      end
    end

    begin
      int written_value [8] = '{0, 84, 85, 112, 126, 127, 255, 32'h0100_0064};
      int read_value [8]    = '{85, 85, 85, 112, 126, 126, 126, 126};
      for (int i = 0; i < 8; i++) begin
        write_ok(HOLE_TIMEOUT, 32'(written_value[i]));
        expect_read(HOLE_TIMEOUT, 32'(read_value[i]), "HOLE_TIMEOUT clamp");
        check(cfg.hole_timeout == 8'(read_value[i]), "cfg hole_timeout");
      end
    end

    write_ok(L2TP_PORT, 32'hABCD_1234);
    expect_read(L2TP_PORT, 32'h1234, "L2TP_PORT");
    check(cfg.l2tp_port == 16'h1234, "cfg l2tp_port");
    write_ok(EXCEPTION_QUEUE, 32'h1234_56A5);
    expect_read(EXCEPTION_QUEUE, 32'hA5, "EXCEPTION_QUEUE");
    check(cfg.exception_queue == 8'hA5, "cfg exception_queue");
    write_ok(HASH_SEED, 32'h5555_BEEF);
    expect_read(HASH_SEED, 32'hBEEF, "HASH_SEED");
    check(cfg.hash_seed == 16'hBEEF, "cfg hash_seed");
    write_ok(STEER_ETHERTYPE, 32'h0001_88B6);
    expect_read(STEER_ETHERTYPE, 32'h88B6, "STEER_ETHERTYPE");
    check(cfg.steer_ethertype == 16'h88B6, "cfg steer_ethertype");
    write_ok(PORT_SHARE, 32'hFFFF_FFFF);
    expect_read(PORT_SHARE, 32'h7FF, "PORT_SHARE");
    check(cfg.port_share == 11'h7FF, "cfg port_share");

    begin
      int written_value [7] = '{0, 40, 127, 128, 129, 255, 32'h0001_0032};
      int read_value [7]    = '{0, 40, 127, 128, 128, 128, 128};
      for (int i = 0; i < 7; i++) begin
        write_ok(REASSEMBLY_CELL_LIMIT, 32'(written_value[i]));
        expect_read(REASSEMBLY_CELL_LIMIT, 32'(read_value[i]), "REASSEMBLY_CELL_LIMIT clamp");
        check(cfg.reassembly_cell_limit == 8'(read_value[i]), "cfg reassembly_cell_limit");
      end
    end

    write_ok(L2TPV3_SESSION_PREFIX, 32'hFFFF_0000);
    expect_read(L2TPV3_SESSION_PREFIX, 32'h0, "L2TPV3_SESSION_PREFIX reserved bits");
    write_ok(L2TPV3_SESSION_PREFIX, 32'h5A5A_C3E1);
    expect_read(L2TPV3_SESSION_PREFIX, 32'hC3E1, "L2TPV3_SESSION_PREFIX");
    check(cfg.l2tpv3_prefix == 16'hC3E1, "cfg l2tpv3_prefix");

    // every field value on each port, the others kept; a cookie length of 3 reads as 2
    begin
      logic [31:0] held [4] = '{32'h0, 32'h0, 32'h0, 32'h0};
      int written_value [8] = '{32'hFFFF_FFF0, 1, 2, 4, 6, 32'h8000_0008, 32'h0000_000F, 32'hFFFF_FFFF};
      int read_value [8]    = '{0, 1, 2, 4, 4, 8, 13, 13};
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 8; i++) begin
          int k = (i + 3 * p) % 8;
          write_ok(L2TPV3_CONTROL + 16'(p), 32'(written_value[k]));
          held[p] = 32'(read_value[k]);
          for (int q = 0; q < 4; q++) begin
            expect_read(L2TPV3_CONTROL + 16'(q), held[q], $sformatf("L2TPV3_CONTROL[%0d] after a write of port %0d", q, p));
            check(cfg.l2tpv3_enable[q] == held[q][0] && cfg.l2tpv3_cookie_length[q] == held[q][2:1]
                  && cfg.l2tpv3_sublayer[q] == held[q][3],
                  $sformatf("cfg l2tpv3 fields of port %0d after a write of port %0d", q, p));
          end
        end
      write_ok(L2TPV3_CONTROL + 16'd0, 32'h0000_000B);
      write_ok(L2TPV3_CONTROL + 16'd1, 32'h0000_0003);
      write_ok(L2TPV3_CONTROL + 16'd2, 32'h0000_0001);
      write_ok(L2TPV3_CONTROL + 16'd3, 32'h0000_000D);
      check(cfg.l2tpv3_enable == 4'b1111 && cfg.l2tpv3_sublayer == 4'b1001
            && cfg.l2tpv3_cookie_length == {2'd2, 2'd0, 2'd1, 2'd1}, "cfg l2tpv3 fields of four ports");
      expect_read(L2TPV3_SESSION_PREFIX, 32'hC3E1, "L2TPV3_SESSION_PREFIX after L2TPV3_CONTROL writes");
    end

    for (int w = 0; w < 4; w++) begin
      write_ok(WORKER + 16'(4*w),     32'hFFFF_0A00 | 32'(w));
      write_ok(WORKER + 16'(4*w + 1), 32'h1122_3340 | 32'(w));
      write_ok(WORKER + 16'(4*w + 2), 32'hFFFF_0B00 | 32'(w));
      write_ok(WORKER + 16'(4*w + 3), 32'h5566_7780 | 32'(w));
    end
    for (int w = 0; w < 4; w++) begin
      expect_read(WORKER + 16'(4*w),     32'h0000_0A00 | 32'(w), "WORKER_DESTINATION_HIGH");
      expect_read(WORKER + 16'(4*w + 1), 32'h1122_3340 | 32'(w), "WORKER_DESTINATION_LOW");
      expect_read(WORKER + 16'(4*w + 2), 32'h0000_0B00 | 32'(w), "WORKER_SOURCE_HIGH");
      expect_read(WORKER + 16'(4*w + 3), 32'h5566_7780 | 32'(w), "WORKER_SOURCE_LOW");
      check(cfg.worker_destination[w] == {8'h0A, 8'(w), 32'h1122_3340 | 32'(w)}, "cfg worker destination");
      check(cfg.worker_source[w] == {8'h0B, 8'(w), 32'h5566_7780 | 32'(w)}, "cfg worker source");
    end
  endtask

  task automatic test_injector();
    // injector
    write_ok(INJECT_BIT_A, 32'hFFFF_FF8F);
    expect_read(INJECT_BIT_A, 32'h8F, "INJECT_BIT_A");
    write_ok(INJECT_BIT_B, 32'h0000_0123);
    expect_read(INJECT_BIT_B, 32'h23, "INJECT_BIT_B");
    write_ok(INJECT_RATE, 32'hDEAD_BEEF);
    expect_read(INJECT_RATE, 32'hDEAD_BEEF, "INJECT_RATE");
    write_ok(INJECT_SEED, 32'hCAFE_F00D);
    expect_read(INJECT_SEED, 32'hCAFE_F00D, "INJECT_SEED");
    check(injector.bit_a == 8'h8F && injector.bit_b == 8'h23 && injector.rate == 32'hDEAD_BEEF
          && injector.seed == 32'hCAFE_F00D, "injector fields");
    arm_count = 0;
    write_ok(INJECT_CONTROL, 32'h0000_0005);
    expect_read(INJECT_CONTROL, 32'h5, "INJECT_CONTROL");
    check(arm_count == 1 && injector.mode == INJECT_ONE && injector.target_write && !injector.continuous,
          "one shot armed once");
    write_ok(INJECT_CONTROL, 32'h0000_0002);
    check(arm_count == 2 && injector.mode == INJECT_TWO, "second one shot armed");
    write_ok(INJECT_CONTROL, 32'h0000_000B);
    check(arm_count == 2 && injector.mode == INJECT_RANDOM && injector.continuous, "continuous does not arm");
    write_ok(INJECT_CONTROL, 32'h0000_0004);
    check(arm_count == 2 && injector.mode == INJECT_OFF, "mode off does not arm");
    expect_read(INJECT_CONTROL, 32'h4, "INJECT_CONTROL");
  endtask

  task automatic test_queue_map();
    // queue map
    map_writes = 0;
    for (int i = 0; i < 16; i++) begin
      int q;
      q = (i * 37 + 5) % 256;
      write_ok(QUEUE_MAP + 16'(q), 32'hFFFF_FFFC | 32'((q + 1) % 4));
      check(map_writes == i + 1 && last_map_queue == q && last_map_port == (q + 1) % 4, "map write strobe");
    end
    for (int q = 0; q < 256; q++) begin
      bit changed;
      changed = 1'b0;
      for (int i = 0; i < 16; i++)
        if ((i * 37 + 5) % 256 == q) changed = 1'b1;
      expect_read(QUEUE_MAP + 16'(q), 32'(changed ? (q + 1) % 4 : q % 4), "QUEUE_MAP");
    end
  endtask

  task automatic test_status();
    // status inputs
    pll_core_locked = 1'b1;
    pll_tx_locked = 1'b0;
    scrub_done = 1'b0;
    windows_empty = 1'b1;
    free_cells = 12'd1234;
    access_flush = 4'b0101;
    worker_clock_held = 4'b1100;
    core_cycles(4);
    expect_read(STATUS, {4'd0, 12'd1234, 4'd0, 4'b0011, 4'b1010, 4'b1001}, "STATUS");
    pll_core_locked = 1'b0;
    pll_tx_locked = 1'b1;
    windows_empty = 1'b0;
    free_cells = 12'd2048;
    access_flush = 4'b0000;
    worker_clock_held = 4'b0000;
    core_cycles(4);
    expect_read(STATUS, {4'd0, 12'd2048, 4'd0, 4'b1111, 4'b1111, 4'b0010}, "STATUS");
    pll_core_locked = 1'b1;
    windows_empty = 1'b1;
    scrub_first_bad = 16'hBEEF;
    scrub_bad_seen = 1'b1;
    scrub_done = 1'b1;
    core_cycles(4);
    expect_read(SCRUB_STATUS, 32'hBEEF_0003, "SCRUB_STATUS");
    scrub_clear = 1'b1;
    scrub_progress = 17'h10000;
    core_cycles(4);
    expect_read(SCRUB_STATUS, 32'hBEEF_0007, "SCRUB_STATUS clear bit");
    expect_read(SCRUB_PROGRESS, 32'h0001_0000, "SCRUB_PROGRESS at the end of a pass");
    scrub_progress = 17'h0A5C3;
    core_cycles(4);
    expect_read(SCRUB_PROGRESS, 32'h0000_A5C3, "SCRUB_PROGRESS");
    map_pending_count = 9'd256;
    core_cycles(4);
    expect_read(QUEUE_MAP_PENDING, 32'd256, "QUEUE_MAP_PENDING all queues");
    map_pending_count = 9'd37;
    core_cycles(4);
    expect_read(QUEUE_MAP_PENDING, 32'd37, "QUEUE_MAP_PENDING");
    map_pending_count = 9'd0;
    expect_read(STATUS, {4'd0, 12'd2048, 4'd0, 4'b1111, 4'b1111, 4'b1111}, "STATUS");
  endtask

  task automatic test_interrupts();
    // interrupts
    expect_read(INTERRUPT_STATUS, 32'hA, "scrub done and scrub bad set their bits");
    check(!host_irq, "interrupt disabled");
    write_ok(INTERRUPT_ENABLE, 32'h2);
    core_cycles(3);
    check(host_irq, "interrupt on enable of a pending bit");
    qspi_read(IDENT, value, status);
    check(status[INTERRUPT], "status byte interrupt bit");
    write_ok(INTERRUPT_STATUS, 32'h2);
    core_cycles(3);
    check(!host_irq, "interrupt cleared by W1C");
    expect_read(INTERRUPT_STATUS, 32'h8, "W1C clears only the bits written");
    write_ok(INTERRUPT_STATUS, 32'hF);
    expect_read(INTERRUPT_STATUS, 32'h0, "W1C all");
    write_ok(INTERRUPT_ENABLE, 32'h1F);
    @(posedge core_clk);
    #1;
    access_clock_lost = 4'b0100;
    @(posedge core_clk);
    #1;
    access_clock_lost = 4'b0000;
    core_cycles(3);
    check(host_irq, "clock loss interrupt");
    expect_read(INTERRUPT_STATUS, 32'h4, "clock loss bit");
    write_ok(INTERRUPT_STATUS, 32'h4);
    core_cycles(3);
    check(!host_irq, "clock loss interrupt cleared");
    @(posedge core_clk);
    #1;
    worker_clock_lost = 4'b0010;
    @(posedge core_clk);
    #1;
    worker_clock_lost = 4'b0000;
    core_cycles(3);
    check(host_irq, "worker clock loss interrupt");
    expect_read(INTERRUPT_STATUS, 32'h10, "worker clock loss bit");
    write_ok(INTERRUPT_STATUS, 32'h10);
    @(posedge core_clk);
    #1;
    count_events[CNT_LOOKUP_BASE + CNT_UNCORRECTABLE] = 1'b1;
    @(posedge core_clk);
    #1;
    count_events = '0;
    expect_read(INTERRUPT_STATUS, 32'h1, "uncorrectable lookup bit");
    write_ok(INTERRUPT_STATUS, 32'h1);
    scrub_done = 1'b0;
    scrub_bad_seen = 1'b0;
    core_cycles(3);
    expect_read(INTERRUPT_STATUS, 32'h0, "falling scrub inputs set nothing");
    check(!host_irq, "interrupt low");
    write_ok(INTERRUPT_ENABLE, 32'h0);
  endtask

  task automatic test_context();
    // context access
    ctx_delay = 4;
    write_ok(CTX_INDEX, 32'hFFFF_1234);
    expect_read(CTX_INDEX, 32'h1234, "CTX_INDEX");
    for (int k = 0; k < 5; k++)
      write_ok(CTX_DATA + 16'(k), 32'h1111_1111 * (k + 1));
    for (int k = 0; k < 5; k++)
      expect_read(CTX_DATA + 16'(k), k == 4 ? 32'h55 & 32'h7F : 32'h1111_1111 * (k + 1), "CTX_DATA");
    write_ok(CTX_COMMAND, 32'h2);
    wait_ctx_idle();
    check(ctx_memory.exists(16'h1234)
          && ctx_memory[16'h1234] == {7'h55, 32'h4444_4444, 32'h3333_3333, 32'h2222_2222, 32'h1111_1111},
          "context written");
    expect_read(CTX_COMMAND, 32'h0, "write leaves no flags");
    for (int k = 0; k < 5; k++)
      expect_read(CTX_DATA + 16'(k), k == 4 ? 32'h55 : 32'h1111_1111 * (k + 1), "CTX_DATA kept after write");
    ctx_memory[16'h0777] = {7'h3C, 32'hA0A0_A0A0, 32'hB1B1_B1B1, 32'hC2C2_C2C2, 32'hD3D3_D3D3};
    write_ok(CTX_INDEX, 32'h0777);
    ctx_flag_corrected = 1'b1;
    write_ok(CTX_COMMAND, 32'h1);
    wait_ctx_idle();
    expect_read(CTX_COMMAND, 32'h2, "read with a corrected error");
    expect_read(CTX_DATA + 16'd0, 32'hD3D3_D3D3, "CTX_DATA0 read");
    expect_read(CTX_DATA + 16'd1, 32'hC2C2_C2C2, "CTX_DATA1 read");
    expect_read(CTX_DATA + 16'd2, 32'hB1B1_B1B1, "CTX_DATA2 read");
    expect_read(CTX_DATA + 16'd3, 32'hA0A0_A0A0, "CTX_DATA3 read");
    expect_read(CTX_DATA + 16'd4, 32'h3C, "CTX_DATA4 read");
    ctx_flag_corrected = 1'b0;
    ctx_flag_uncorrectable = 1'b1;
    write_ok(CTX_COMMAND, 32'h1);
    wait_ctx_idle();
    expect_read(CTX_COMMAND, 32'h4, "read with an uncorrectable error");
    ctx_flag_uncorrectable = 1'b0;

    // commands and data writes while busy are ignored
    ctx_delay = 3000;
    ctx_commands = 0;
    write_ok(CTX_INDEX, 32'h0042);
    write_ok(CTX_COMMAND, 32'h1);
    expect_read(CTX_COMMAND, 32'h1, "busy while reading");
    write_ok(CTX_COMMAND, 32'h2);
    write_ok(CTX_INDEX, 32'h0043);
    write_ok(CTX_DATA, 32'hFFFF_FFFF);
    expect_read(CTX_INDEX, 32'h0042, "CTX_INDEX write while busy ignored");
    wait_ctx_idle();
    check(ctx_commands == 1, "command while busy ignored");
    expect_read(CTX_DATA, 32'h0, "read of an empty context");
    write_ok(CTX_COMMAND, 32'h3);
    write_ok(CTX_COMMAND, 32'h0);
    write_ok(CTX_COMMAND, 32'h5);
    core_cycles(10);
    check(ctx_commands == 1, "invalid commands ignored");
    ctx_delay = 4;
    check(ctx_protocol_errors == 0, "context command held until accepted");
  endtask

  task automatic test_mdio();
    // mdio
    mdio_frames = 0;
    write_ok(MDIO_COMMAND, {4'd0, 2'd1, 5'd3, 5'd5, 16'hA5C3});
    read_ok(MDIO_COMMAND, value);
    check(value[31], "mdio busy during a frame");
    write_ok(MDIO_COMMAND, {4'd0, 2'd1, 5'd3, 5'd6, 16'h1111});
    wait_mdio_idle(value);
    check(mdio_frames == 1 && phy_registers[3][5] == 16'hA5C3, "mdio write frame");
    phy_registers[17][30] = 16'h3C5A;
    write_ok(MDIO_COMMAND, {4'd0, 2'd2, 5'd17, 5'd30, 16'h0000});
    wait_mdio_idle(value);
    check(mdio_frames == 2 && value == 32'h0000_3C5A, $sformatf("mdio read frame 0x%08h", value));

    // phy output delay at both ends of its clause 22 range
    phy_registers[2][1] = 16'h9A6C;
    phy_delay = 300000;
    write_ok(MDIO_COMMAND, {4'd0, 2'd2, 5'd2, 5'd1, 16'h0000});
    wait_mdio_idle(value);
    check(value == 32'h0000_9A6C, $sformatf("mdio read, phy delay 300 ns, 0x%08h", value));
    phy_delay = 1000;
    write_ok(MDIO_COMMAND, {4'd0, 2'd2, 5'd2, 5'd1, 16'h0000});
    wait_mdio_idle(value);
    check(value == 32'h0000_9A6C, $sformatf("mdio read, phy delay 1 ns, 0x%08h", value));
    phy_delay = 100000;
    write_ok(MDIO_COMMAND, {4'd0, 2'd3, 5'd1, 5'd1, 16'h0000});
    write_ok(MDIO_COMMAND, {4'd0, 2'd0, 5'd1, 5'd1, 16'h0000});
    core_cycles(100);
    check(mdc == 1'b0 && mdio_oe == 1'b0, "invalid mdio operations ignored");
    check(mdio_bad_frames == 0 && mdc_timing_errors == 0, "mdio frames well formed, mdc 400 ns");
  endtask

  task automatic test_chip_select();
    // write taken when chip select rises right after the last data edge
    transfer(1'b1, L2TP_PORT, 32'h0000_1111, dummy, 14, 10000, 8'h00, status, value);
    expect_read(L2TP_PORT, 32'h1111, "write cut 10 ns after edge 14");
    transfer(1'b1, L2TP_PORT, 32'h0000_2222, dummy, 17, 10000, 8'h00, status, value);
    expect_read(L2TP_PORT, 32'h2222, "write with chip select 10 ns after the status");
    transfer(1'b1, L2TP_PORT, 32'h0000_3333, dummy, 14, 5000, 8'h00, status, value);
    expect_read(L2TP_PORT, 32'h3333, "write cut 5 ns after edge 14");
    transfer(1'b1, L2TP_PORT, 32'h0000_4444, dummy, 13, 5000, 8'h00, status, value);
    expect_read(L2TP_PORT, 32'h3333, "write cut before edge 14 has no effect");

    // reads cut short and unknown commands
    transfer(1'b0, IDENT, 32'h0, dummy, 6, 5000, 8'h00, status, value);
    transfer(1'b0, IDENT, 32'h0, dummy, 3, 5000, 8'h00, status, value);
    idle_drive = 0;
    transfer(1'b0, IDENT, 32'h0, dummy, 0, SCK_HALF, 8'h03, status, value);
    check(status == 8'hFF && value == 32'hFFFF_FFFF, "unknown command leaves the bus undriven");
    transfer(1'b1, L2TP_PORT, 32'h0000_5555, dummy, 0, SCK_HALF, 8'h82, status, value);
    expect_read(L2TP_PORT, 32'h3333, "unknown command has no effect");
  endtask

  task automatic test_back_to_back();
    // back-to-back writes with the shortest chip select gap
    for (int i = 0; i < 16; i++)
      write_ok(WORKER + 16'(i), 32'h0101_0101 * (i + 1));
    for (int i = 0; i < 16; i++)
      expect_read(WORKER + 16'(i), (i % 2 == 0) ? (32'h0101_0101 * (i + 1)) & 32'hFFFF : 32'h0101_0101 * (i + 1),
                  "back-to-back write");
  endtask

  task automatic test_dummy_cycles();
    // dummy cycles too few
    write_ok(BUS_DUMMY_CYCLES, 32'd2);
    dummy = 2;
    qspi_read(COUNTER + 16'd7, value, status);
    check(status[NOT_READY] && value == 32'h0, $sformatf("two dummy cycles: status 0x%02h", status));
    qspi_write(INTERRUPT_ENABLE, 32'h0, status);
    check(status[2:0] == 3'b000 || status[1:0] == 2'b10, "write after a late answer");
    write_ok(BUS_DUMMY_CYCLES, 32'd1);
    dummy = 1;
    qspi_read(IDENT, value, status);
    check(status[NOT_READY] && value == 32'h0, "one dummy cycle");
    begin
      logic [7:0] write_status;
      do begin
        qspi_write(BUS_DUMMY_CYCLES, 32'd7, write_status);
      end while (write_status[BUSY]);
      check(write_status[2:0] == 3'b000, "dummy cycles restored");
    end
    dummy = 7;

    // seven dummy cycles are enough at 50 MHz, the counter path being the longest
    for (int i = 0; i < 40; i++) begin
      #($urandom_range(0, 11111));
      qspi_read(COUNTER + 16'(i % 4), value, status);
      check(status[2:0] == 3'b000, $sformatf("seven dummy cycles ready, status 0x%02h", status));
    end
    write_ok(BUS_DUMMY_CYCLES, 32'd8);
    dummy = 8;
  endtask

  task automatic test_counters();
    // counters under bursts
    check_counters_exact("idle");
    events_random = 1'b1;
    for (int i = 0; i < 60; i++) begin
      longint unsigned low;
      int n;
      n = $urandom_range(0, COUNTERS - 1);
      low = expected_count[n];
      read_ok(COUNTER + 16'(n), value);
      check(value >= 32'(low) && value <= 32'(expected_count[n]),
            $sformatf("counter %0d read %0d during random events, window %0d to %0d",
                      n, value, low, expected_count[n]));
    end
    events_random = 1'b0;
    core_cycles(20);
    check_counters_exact("after random bursts");

    events_full = 1'b1;
    for (int i = 0; i < 80; i++) begin
      longint unsigned low;
      int n;
      n = $urandom_range(0, COUNTERS - 1);
      low = expected_count[n];
      read_ok(COUNTER + 16'(n), value);
      check(value >= 32'(low) && value <= 32'(expected_count[n]),
            $sformatf("counter %0d read %0d at full rate, window %0d to %0d",
                      n, value, low, expected_count[n]));
    end
    events_full = 1'b0;
    core_cycles(20);
    check_counters_exact("after full-rate burst");
    check(fold_late == 0, "no counter waits more than 200 events for its fold");
  endtask

  task automatic test_reset_in_traffic();
    // core reset in the middle of traffic
    write_ok(CONTROL, 32'h1);
    write_ok(QUEUE_MAP + 16'd9, 32'h3);
    events_random = 1'b1;
    begin
      schedule_reset(1500000 + $urandom_range(0, 40000), 30, 1'b1);
      for (int i = 0; i < 8; i++) begin
        issue_time[i] = $realtime + 14.0 * 2 * SCK_HALF;
        qspi_write(HASH_SEED, 32'(i + 1), traffic_status);
        write_status[i] = traffic_status;
      end
      wait (reset_done);

      // a write handed over before the reset is lost to it, one handed over after it counts
      ambiguous = 1'b0;
      expected_seed = 32'd0;
      for (int i = 0; i < 8; i++) begin
        if (issue_time[i] > reset_start - 30000 && issue_time[i] < reset_start + 30000)
          ambiguous = 1'b1;
        else if (issue_time[i] > reset_start && write_status[i][1:0] == 2'b00)
          expected_seed = 32'(i + 1);
        if (issue_time[i] > reset_start + 30000 && issue_time[i] < reset_end)
          check(write_status[i][IN_RESET], "write during the reset reports it");
      end
      read_ok(HASH_SEED, value);
      check(ambiguous || value == expected_seed,
            $sformatf("hash seed after a reset in traffic 0x%08h, expected 0x%08h", value, expected_seed));
      write_ok(HASH_SEED, 32'd0);
    end
    core_cycles(20);
    qspi_read(IDENT, value, status);
    check(status[2:0] == 3'b000, "transfer after a reset in mid-traffic");
    check_defaults("reset in traffic");
    check_queue_map_defaults("reset in traffic");
    check_counters_exact("reset in traffic");
  endtask

  task automatic test_one_shot_reset();
    // one-shot commands around core resets act at most once, and exactly once after it
    for (int i = 0; i < 24; i++) begin
      int arms_before;
      arms_before = arm_count;
      schedule_reset(200000 + i * 10000, 3 + i % 5, 1'b0);
      qspi_write(INJECT_CONTROL, 32'h1, status);
      wait (reset_done);
      core_cycles(50);
      check(arm_count - arms_before <= 1, "one shot across a core reset acts at most once");
      if (status[IN_RESET] || status[BUSY])
        check(arm_count == arms_before, "ignored one shot has no effect");
      arms_before = arm_count;
      write_ok(INJECT_CONTROL, 32'h1);
      core_cycles(50);
      check(arm_count - arms_before == 1, "one shot after a core reset acts exactly once");
    end
  endtask

  task automatic test_first_after_reset();
    // first transfer after each reset, started in the cycle the reset ends
    for (int i = 0; i < 8; i++) begin
      apply_reset(5);
      #(i * 1389);
      write_ok(PORT_SHARE, 32'd100 + 32'(i));
      expect_read(PORT_SHARE, 32'd100 + 32'(i), "write in the first cycle after reset");
    end
  endtask

  initial begin
    $display("register bus testbench");

    test_power_up();
    test_first_after_power_up();
    test_unmapped();
    test_read_write();
    test_injector();
    test_queue_map();
    test_status();
    test_interrupts();
    test_context();
    test_mdio();
    test_chip_select();
    test_back_to_back();
    test_dummy_cycles();
    test_counters();
    test_reset_in_traffic();
    test_one_shot_reset();
    test_first_after_reset();

    check(contention == 0, $sformatf("bus contention in %0d samples", contention));
    check(idle_drive == 0, $sformatf("card drove the bus outside its phases in %0d samples", idle_drive));
    check(host_window_errors == 0, $sformatf("card output changed inside the host's sampling window %0d times",
                                             host_window_errors));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "register bus testbench failed");
    $finish;
  end

endmodule
