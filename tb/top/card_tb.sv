`timescale 1ns / 1ps

module card_tb;
  import ecp5_sim_control::*;

  localparam int PORTS = 4;
  localparam int QUEUES = 256;
  localparam int CELLS = 2048;
  localparam int COUNTERS = 128;
  localparam int TAG_OFFSET = 14;

  // pins

  logic        osc_clk = 1'b0;
  logic        reset_n = 1'b0;

  wire  [3:0]  access_rxc;
  wire  [3:0]  access_rx_ctl;
  wire  [15:0] access_rxd;
  wire  [3:0]  access_txc;
  wire  [3:0]  access_tx_ctl;
  wire  [15:0] access_txd;

  wire  [3:0]  worker_rxc;
  wire  [3:0]  worker_rx_ctl;
  wire  [15:0] worker_rxd;
  wire  [3:0]  worker_txc;
  wire  [3:0]  worker_tx_ctl;
  wire  [15:0] worker_txd;

  wire         mdc;
  wire         mdio;
  wire         access_phy_reset_n;
  wire         worker_phy_reset_n;

`ifdef NETLIST
  // the netlist keeps its PHY reset hold of 10.5 ms, which the PHY models do not wait for
  wire         access_phy_enable = 1'b1;
  wire         worker_phy_enable = 1'b1;
`else
  wire         access_phy_enable = access_phy_reset_n;
  wire         worker_phy_enable = worker_phy_reset_n;
`endif

  wire         sram_clk;
  wire         sram_ce_n;
  wire         sram_we_n;
  wire         sram_adv_ld;
  wire  [18:0] sram_addr;
  wire  [35:0] sram_dq;

  wire         qspi_sck;
  wire         qspi_cs_n;
  wire  [3:0]  qspi_io;
  wire         host_irq_n;

  wire  [1:0]  access_led;
  wire  [1:0]  worker_led;

  // board pull resistors
  pullup (mdio);
  pullup (qspi_io[0]);
  pullup (qspi_io[1]);
  pullup (qspi_io[2]);
  pullup (qspi_io[3]);

  // The PHY reset hold is cut from 10.5 ms to 10 us of simulated time.
  card_top #(
    .PHY_RESET_CYCLES (250)
  ) dut (
    .osc_clk            (osc_clk),
    .osc_tx_clk         (osc_clk),
    .reset_n            (reset_n),
    .access_rxc         (access_rxc),
    .access_rx_ctl      (access_rx_ctl),
    .access_rxd         (access_rxd),
    .access_txc         (access_txc),
    .access_tx_ctl      (access_tx_ctl),
    .access_txd         (access_txd),
    .worker_rxc         (worker_rxc),
    .worker_rx_ctl      (worker_rx_ctl),
    .worker_rxd         (worker_rxd),
    .worker_txc         (worker_txc),
    .worker_tx_ctl      (worker_tx_ctl),
    .worker_txd         (worker_txd),
    .mdc                (mdc),
    .mdio               (mdio),
    .access_phy_reset_n (access_phy_reset_n),
    .worker_phy_reset_n (worker_phy_reset_n),
    .sram_clk           (sram_clk),
    .sram_ce_n          (sram_ce_n),
    .sram_we_n          (sram_we_n),
    .sram_adv_ld        (sram_adv_ld),
    .sram_addr          (sram_addr),
    .sram_dq            (sram_dq),
    .qspi_sck           (qspi_sck),
    .qspi_cs_n          (qspi_cs_n),
    .qspi_io            (qspi_io),
    .host_irq_n         (host_irq_n),
    .access_led         (access_led),
    .worker_led         (worker_led)
  );

  // 25 MHz board oscillator
  always #20.0 osc_clk = ~osc_clk;

  logic model_checks = 1'b0;

  sram_model sram (
    .clk          (sram_clk),
    .ce_n         (sram_ce_n),
    .we_n         (sram_we_n),
    .adv_ld       (sram_adv_ld),
    .addr         (sram_addr),
    .dq           (sram_dq),
    .check_enable (model_checks)
  );

  qspi_host host (
    .sck  (qspi_sck),
    .cs_n (qspi_cs_n),
    .io   (qspi_io)
  );

  // run state

  string case_dir;
  string scenario;
  int    seed = 1;
  int    frame_limit = 1 << 30;
  bit    prefix_only = 1'b0;
  bit    skip_scrub_wait = 1'b0;
  real   event_time = 20000.0;

  int    checks_passed = 0;
  int    checks_failed = 0;
  bit    finished = 1'b0;

  task automatic pass();
    checks_passed++;
  endtask

  task automatic fail(input string message);
    checks_failed++;
    $display("%t FAIL %s", $realtime, message);
  endtask

  task automatic note(input string message);
    $display("%t %s", $realtime, message);
  endtask

  function automatic int hex_digit(input byte character);
    if (character >= "0" && character <= "9") return character - "0";
    if (character >= "a" && character <= "f") return character - "a" + 10;
    if (character >= "A" && character <= "F") return character - "A" + 10;
    return -1;
  endfunction

  // case files

  byte unsigned expected_data[$];
  int           expected_offset[$];
  int           expected_length[$];
  bit           expected_seen[$];
  int           list_first [PORTS][QUEUES];
  int           list_count [PORTS][QUEUES];
  int           list_next [PORTS][QUEUES];
  int           list_boundary [PORTS][QUEUES];
  int           lost_frames = 0;
  int           cut_frames = 0;

  longint       counter_expected [COUNTERS];
  bit           counter_listed [COUNTERS];

  int           register_address[$];
  logic [31:0]  register_value[$];

  bit           phases_present = 1'b0;
  bit           phase_restart = 1'b0;
  int           phase_start [PORTS];
  int           cut_port = -1;
  int           cut_frame = 0;
  int           cut_offset = 0;

  int           access_frames [PORTS];
  longint       traffic_ns = 0;

  function automatic int open_case_file(input string name);
    int file = $fopen({case_dir, "/", name}, "r");
    return file;
  endfunction

  // reads the next token, skipping comment lines
  task automatic next_token(input int file, output string token, output bit found);
    int character;
    found = 1'b0;
    while ($fscanf(file, "%s", token) == 1) begin
      if (token.substr(0, 0) != "#") begin
        found = 1'b1;
        return;
      end
      do character = $fgetc(file); while (character != 10 && character != -1);
    end
  endtask

  task automatic load_expected();
    int    file;
    string port_text;
    string queue_text;
    string frame_text;
    int    port;
    int    queue;
    int    entry = 0;
    int    last_port = -1;
    int    last_queue = -1;
    bit    found;

    for (int p = 0; p < PORTS; p++)
      for (int q = 0; q < QUEUES; q++) begin
        list_first[p][q] = 0;
        list_count[p][q] = 0;
        list_next[p][q] = 0;
        list_boundary[p][q] = 0;
      end

    file = open_case_file("expected.txt");
    if (file == 0) begin
      fail($sformatf("cannot open %s/expected.txt", case_dir));
      return;
    end
    forever begin
      next_token(file, port_text, found);
      if (!found) break;
      next_token(file, queue_text, found);
      if (found) next_token(file, frame_text, found);
      if (!found || $sscanf(port_text, "%d", port) != 1 || $sscanf(queue_text, "%d", queue) != 1 ||
          port < 0 || port >= PORTS || queue < 0 || queue >= QUEUES || frame_text.len() % 2 != 0) begin
        fail($sformatf("expected.txt: bad line after entry %0d", entry));
        break;
      end
      if (port != last_port || queue != last_queue) begin
        if (list_count[port][queue] != 0) fail($sformatf("expected.txt: port %0d queue %0d not contiguous", port, queue));
        list_first[port][queue] = entry;
        last_port = port;
        last_queue = queue;
      end
      list_count[port][queue]++;
      expected_offset.push_back(expected_data.size());
      expected_length.push_back(frame_text.len() / 2);
      expected_seen.push_back(1'b0);
      for (int position = 0; position + 1 < frame_text.len(); position += 2)
        expected_data.push_back(byte'(hex_digit(frame_text[position]) * 16 + hex_digit(frame_text[position + 1])));
      entry++;
    end
    $fclose(file);
    note($sformatf("expected.txt: %0d frames", entry));
  endtask

  task automatic load_counters();
    int    file;
    string number_text;
    string value_text;
    string name_text;
    int    number;
    longint value;
    bit    found;
    for (int n = 0; n < COUNTERS; n++) begin
      counter_listed[n] = 1'b0;
      counter_expected[n] = 0;
    end
    file = open_case_file("counters.txt");
    if (file == 0) begin
      fail($sformatf("cannot open %s/counters.txt", case_dir));
      return;
    end
    forever begin
      next_token(file, number_text, found);
      if (!found) break;
      next_token(file, value_text, found);
      if (found) next_token(file, name_text, found);
      if (!found || $sscanf(number_text, "%d", number) != 1 || $sscanf(value_text, "%d", value) != 1 ||
          number < 0 || number >= COUNTERS) begin
        fail("counters.txt: bad line");
        break;
      end
      counter_listed[number] = 1'b1;
      counter_expected[number] = value;
    end
    $fclose(file);
  endtask

  task automatic load_registers();
    int          file;
    string       address_text;
    string       value_text;
    int          address;
    logic [31:0] value;
    bit          found;
    file = open_case_file("registers.txt");
    if (file == 0) begin
      fail($sformatf("cannot open %s/registers.txt", case_dir));
      return;
    end
    forever begin
      next_token(file, address_text, found);
      if (!found) break;
      next_token(file, value_text, found);
      if (!found || address_text.len() != 4 || value_text.len() != 8 ||
          $sscanf(address_text, "%h", address) != 1 || $sscanf(value_text, "%h", value) != 1) begin
        fail("registers.txt: bad line");
        break;
      end
      register_address.push_back(address);
      register_value.push_back(value);
    end
    $fclose(file);
  endtask

  // phases.txt of a directed case: a first phase that a disturbance may cut
  // short, and a second phase that must come out exactly
  task automatic load_phases();
    int    file;
    string key;
    string first_text;
    string second_text;
    string third_text;
    int    first;
    int    second;
    int    third;
    bit    found;
    for (int p = 0; p < PORTS; p++) phase_start[p] = 0;
    file = open_case_file("phases.txt");
    if (file == 0) return;
    phases_present = 1'b1;
    forever begin
      next_token(file, key, found);
      if (!found) break;
      if (key == "restart") begin
        next_token(file, first_text, found);
        phase_restart = first_text == "1";
      end else if (key == "access") begin
        next_token(file, first_text, found);
        next_token(file, second_text, found);
        void'($sscanf(first_text, "%d", first));
        void'($sscanf(second_text, "%d", second));
        phase_start[first] = second;
      end else if (key == "list" || key == "cut") begin
        next_token(file, first_text, found);
        next_token(file, second_text, found);
        next_token(file, third_text, found);
        void'($sscanf(first_text, "%d", first));
        void'($sscanf(second_text, "%d", second));
        void'($sscanf(third_text, "%d", third));
        if (key == "list") begin
          list_boundary[first][second] = third;
        end else begin
          cut_port = first;
          cut_frame = second;
          cut_offset = third;
        end
      end else begin
        fail($sformatf("phases.txt: unknown key %s", key));
        break;
      end
    end
    $fclose(file);
  endtask

  task automatic load_summary();
    int    file;
    string key;
    string value_text;
    bit    found;
    file = open_case_file("case.txt");
    if (file == 0) return;
    forever begin
      next_token(file, key, found);
      if (!found) break;
      if (key == "traffic_ns") begin
        next_token(file, value_text, found);
        void'($sscanf(value_text, "%d", traffic_ns));
      end
    end
    $fclose(file);
  endtask

  // worker output checker

  byte unsigned received [PORTS][2048];
  realtime      start_time[$];
  int           start_port[$];
  bit           disturbed = 1'b0;
  realtime      disturbance_end = 0.0;

  function automatic int tag_sequence(input int port);
    return {received[port][TAG_OFFSET + 2], received[port][TAG_OFFSET + 3]};
  endfunction

  function automatic bit frame_matches(input int port, input int length, input int entry);
    if (expected_length[entry] != length) return 1'b0;
    for (int position = 0; position < length; position++)
      if (received[port][position] != expected_data[expected_offset[entry] + position]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic describe_difference(input int port, input int length, input int entry);
    int offset = expected_offset[entry];
    for (int position = 0; position < length && position < expected_length[entry]; position++)
      if (received[port][position] != expected_data[offset + position]) begin
        note($sformatf("  first difference at byte %0d: received %02x, expected %02x", position,
                       received[port][position], expected_data[offset + position]));
        break;
      end
    if (expected_length[entry] > TAG_OFFSET + 3)
      note($sformatf("  received %0d bytes with sequence %0d, expected %0d bytes with sequence %0d", length,
                     tag_sequence(port), expected_length[entry],
                     {expected_data[offset + TAG_OFFSET + 2], expected_data[offset + TAG_OFFSET + 3]}));
  endtask

  task automatic check_output(input int port, input int number, input int length, input bit good,
                              input realtime start);
    int queue;
    int position;
    int boundary;
    int found;

    start_time.push_back(start);
    start_port.push_back(port);
    if (!good) begin
      if (disturbed || $realtime < disturbance_end) begin
        cut_frames++;
        note($sformatf("worker %0d frame %0d cut by the disturbance", port, number));
      end else begin
        fail($sformatf("worker %0d frame %0d: bad frame on the wire", port, number));
      end
      return;
    end
    if (length < TAG_OFFSET + 8) begin
      fail($sformatf("worker %0d frame %0d: %0d bytes, no steering tag", port, number, length));
      return;
    end

    queue = received[port][TAG_OFFSET + 1];
    position = list_next[port][queue];
    boundary = prefix_only ? list_count[port][queue] : list_boundary[port][queue];
    if (list_count[port][queue] == 0) begin
      fail($sformatf("worker %0d frame %0d: queue %0d sequence %0d, no frame of this queue is expected on this port",
                     port, number, queue, tag_sequence(port)));
      return;
    end
    if (position >= list_count[port][queue]) begin
      fail($sformatf("worker %0d frame %0d: queue %0d sequence %0d, extra frame after all %0d expected", port,
                     number, queue, tag_sequence(port), list_count[port][queue]));
      return;
    end

    // frames of the first phase may be lost to the disturbance, never reordered
    found = -1;
    for (int candidate = position; candidate < list_count[port][queue]; candidate++) begin
      if (frame_matches(port, length, list_first[port][queue] + candidate)) begin
        found = candidate;
        break;
      end
      if (candidate >= boundary) break;
    end

    if (found == position) begin
      pass();
      expected_seen[list_first[port][queue] + found] = 1'b1;
      list_next[port][queue] = position + 1;
    end else if (found > position) begin
      pass();
      lost_frames += found - position;
      note($sformatf("worker %0d queue %0d: %0d first-phase frames lost before entry %0d", port, queue,
                     found - position, found));
      expected_seen[list_first[port][queue] + found] = 1'b1;
      list_next[port][queue] = found + 1;
    end else begin
      // a later entry that matches shows which entries went missing
      for (int candidate = position + 1; candidate < list_count[port][queue]; candidate++)
        if (frame_matches(port, length, list_first[port][queue] + candidate)) begin
          found = candidate;
          break;
        end
      if (found > position) begin
        for (int skipped = position; skipped < found; skipped++)
          fail($sformatf("worker %0d queue %0d entry %0d of %0d missing, entry %0d came in its place", port, queue,
                         skipped, list_count[port][queue], found));
        pass();
        list_next[port][queue] = found + 1;
      end else begin
        fail($sformatf("worker %0d frame %0d: queue %0d sequence %0d matches no expected frame, entry %0d of %0d is next",
                       port, number, queue, tag_sequence(port), position, list_count[port][queue]));
        describe_difference(port, length, list_first[port][queue] + position);
      end
    end
  endtask

  task automatic check_missing();
    int missing = 0;
    for (int port = 0; port < PORTS; port++)
      for (int queue = 0; queue < QUEUES; queue++)
        for (int position = list_next[port][queue]; position < list_count[port][queue]; position++) begin
          if (prefix_only) continue;
          if (position < list_boundary[port][queue]) begin
            lost_frames++;
            continue;
          end
          missing++;
          if (missing <= 20)
            fail($sformatf("worker %0d queue %0d entry %0d of %0d never sent", port, queue, position,
                           list_count[port][queue]));
          else
            checks_failed++;
        end
    if (missing > 20) note($sformatf("%0d missing frames in all", missing));
  endtask

  // frames still to come that may not be lost
  function automatic int outstanding();
    int count = 0;
    int from;
    for (int port = 0; port < PORTS; port++)
      for (int queue = 0; queue < QUEUES; queue++) begin
        from = list_next[port][queue] > list_boundary[port][queue] ? list_next[port][queue] :
               list_boundary[port][queue];
        count += list_count[port][queue] - from;
      end
    return count;
  endfunction

  // phys

  logic [PORTS-1:0] access_running = '0;
  logic [PORTS-1:0] access_paused = '0;
  logic [PORTS-1:0] access_filler = '0;
  int               access_sent [PORTS];
  int               access_started [PORTS];
  logic [PORTS-1:0] access_busy;
  int               worker_received [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : access

    rgmii_phy #(.ROLE("access"), .PORT(p)) phy (
      .rxc             (access_rxc[p]),
      .rx_ctl          (access_rx_ctl[p]),
      .rxd             (access_rxd[4*p +: 4]),
      .txc             (access_txc[p]),
      .tx_ctl          (access_tx_ctl[p]),
      .txd             (access_txd[4*p +: 4]),
      .running         (access_running[p]),
      .paused          (access_paused[p]),
      .filler          (access_filler[p]),
      .reset_n         (access_phy_enable),
      .check_enable    (model_checks),
      .frames_sent     (access_sent[p]),
      .frames_started  (access_started[p]),
      .frames_received (),
      .in_frame        (access_busy[p])
    );
  end

  for (genvar w = 0; w < PORTS; w++) begin : worker
    int   received_count;
    logic busy;

    rgmii_phy #(.ROLE("worker"), .PORT(w)) phy (
      .rxc             (worker_rxc[w]),
      .rx_ctl          (worker_rx_ctl[w]),
      .rxd             (worker_rxd[4*w +: 4]),
      .txc             (worker_txc[w]),
      .tx_ctl          (worker_tx_ctl[w]),
      .txd             (worker_txd[4*w +: 4]),
      .running         (1'b1),
      .paused          (1'b0),
      .filler          (1'b0),
      .reset_n         (worker_phy_enable),
      .check_enable    (model_checks),
      .frames_sent     (),
      .frames_started  (),
      .frames_received (received_count),
      .in_frame        (busy)
    );

    // hand every frame of the port to the checker as it ends
    initial begin
      int handled = 0;
      int length;
      forever begin
        wait (received_count > handled);
        length = phy.received_length[handled];
        if (length > 2048) length = 2048;
        for (int position = 0; position < length; position++)
          received[w][position] = phy.received_byte(handled, position);
        check_output(w, handled, length, phy.received_good[handled], phy.received_start[handled]);
        handled++;
        worker_received[w] = handled;
      end
    end
  end

  task automatic access_configure(input int port, input real ppm, input real drift, input real period,
                                  input real phase);
    case (port)
      0: access[0].phy.configure(ppm, drift, period, phase, 1'b0);
      1: access[1].phy.configure(ppm, drift, period, phase, 1'b0);
      2: access[2].phy.configure(ppm, drift, period, phase, 1'b0);
      default: access[3].phy.configure(ppm, drift, period, phase, 1'b0);
    endcase
  endtask

  task automatic worker_configure(input int port, input real ppm, input real drift, input real period,
                                  input real phase);
    case (port)
      0: worker[0].phy.configure(ppm, drift, period, phase, 1'b1);
      1: worker[1].phy.configure(ppm, drift, period, phase, 1'b1);
      2: worker[2].phy.configure(ppm, drift, period, phase, 1'b1);
      default: worker[3].phy.configure(ppm, drift, period, phase, 1'b1);
    endcase
  endtask

  task automatic access_load(input int port, input string path, output int frames);
    case (port)
      0: access[0].phy.load(path, frame_limit, frames);
      1: access[1].phy.load(path, frame_limit, frames);
      2: access[2].phy.load(path, frame_limit, frames);
      default: access[3].phy.load(path, frame_limit, frames);
    endcase
  endtask

  task automatic access_skip_to(input int port, input int frame);
    case (port)
      0: access[0].phy.skip_to(frame);
      1: access[1].phy.skip_to(frame);
      2: access[2].phy.skip_to(frame);
      default: access[3].phy.skip_to(frame);
    endcase
  endtask

  task automatic access_set_cut(input int port, input int frame, input int offset, input real duration);
    case (port)
      0: begin access[0].phy.clear_error(frame); access[0].phy.set_stop(frame, offset, duration); end
      1: begin access[1].phy.clear_error(frame); access[1].phy.set_stop(frame, offset, duration); end
      2: begin access[2].phy.clear_error(frame); access[2].phy.set_stop(frame, offset, duration); end
      default: begin access[3].phy.clear_error(frame); access[3].phy.set_stop(frame, offset, duration); end
    endcase
  endtask

  function automatic realtime access_stop_ended(input int port);
    case (port)
      0: return access[0].phy.stop_ended;
      1: return access[1].phy.stop_ended;
      2: return access[2].phy.stop_ended;
      default: return access[3].phy.stop_ended;
    endcase
  endfunction

  task automatic worker_add_pause(input int port, input int quanta, input bit bad_fcs);
    case (port)
      0: worker[0].phy.add_pause(quanta, 12, bad_fcs);
      1: worker[1].phy.add_pause(quanta, 12, bad_fcs);
      2: worker[2].phy.add_pause(quanta, 12, bad_fcs);
      default: worker[3].phy.add_pause(quanta, 12, bad_fcs);
    endcase
  endtask

  task automatic worker_add_frame(input int port, input string text);
    case (port)
      0: worker[0].phy.add_frame(text, 12, 1'b0);
      1: worker[1].phy.add_frame(text, 12, 1'b0);
      2: worker[2].phy.add_frame(text, 12, 1'b0);
      default: worker[3].phy.add_frame(text, 12, 1'b0);
    endcase
  endtask

  function automatic realtime worker_sent_time(input int port, input int frame);
    case (port)
      0: return worker[0].phy.stimulus_sent[frame];
      1: return worker[1].phy.stimulus_sent[frame];
      2: return worker[2].phy.stimulus_sent[frame];
      default: return worker[3].phy.stimulus_sent[frame];
    endcase
  endfunction

  // control outputs are never unknown once the card is out of reset

  logic control_check = 1'b0;
  bit   control_reported [16];

  task automatic check_control(input int number, input string name, input logic [3:0] value);
    if ($isunknown(value) && !control_reported[number]) begin
      control_reported[number] = 1'b1;
      fail($sformatf("control output %s is %b", name, value));
    end
  endtask

`ifdef FOUR_STATE
  always @(control_check or access_txc or access_tx_ctl or worker_txc or worker_tx_ctl or sram_clk or sram_ce_n or
           sram_we_n or sram_adv_ld or host_irq_n or mdc or mdio or access_led or worker_led or access_phy_reset_n or
           worker_phy_reset_n)
    if (control_check) begin
      check_control(0, "access_txc", access_txc);
      check_control(1, "access_tx_ctl", access_tx_ctl);
      check_control(2, "worker_txc", worker_txc);
      check_control(3, "worker_tx_ctl", worker_tx_ctl);
      check_control(4, "sram_clk", {3'b0, sram_clk});
      check_control(5, "sram_ce_n", {3'b0, sram_ce_n});
      check_control(6, "sram_we_n", {3'b0, sram_we_n});
      check_control(7, "sram_adv_ld", {3'b0, sram_adv_ld});
      check_control(8, "host_irq_n", {3'b0, host_irq_n});
      check_control(9, "mdc", {3'b0, mdc});
      check_control(10, "mdio", {3'b0, mdio});
      check_control(11, "access_led", {2'b0, access_led});
      check_control(12, "worker_led", {2'b0, worker_led});
      check_control(13, "access_phy_reset_n", {3'b0, access_phy_reset_n});
      check_control(14, "worker_phy_reset_n", {3'b0, worker_phy_reset_n});
    end
`endif

  // host procedures

  localparam logic [15:0] REG_IDENT = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0003;
  localparam logic [15:0] REG_INTERRUPT_STATUS = 16'h0004;
  localparam logic [15:0] REG_INTERRUPT_ENABLE = 16'h0005;
  localparam logic [15:0] REG_EXCEPTION_QUEUE = 16'h0012;
  localparam logic [15:0] REG_SCRUB_STATUS = 16'h0310;
  localparam logic [15:0] REG_COUNTER = 16'h1000;
  localparam logic [15:0] REG_CONTROL = 16'h0002;
  localparam logic [15:0] REG_CTX_INDEX = 16'h0200;
  localparam logic [15:0] REG_CTX_COMMAND = 16'h0201;
  localparam logic [15:0] REG_CTX_DATA = 16'h0204;
  localparam logic [31:0] CONTROL_DEFAULT = 32'h00000FF0;

  // the value a register reads back after a write, bit 32 set where it is known
  function automatic logic [32:0] readback_value(input int address, input logic [31:0] value);
    logic [31:0] expected;
    expected = value;
    if (address == 16'h0002) expected = value & 32'h00000FF1;
    else if (address == 16'h0005) expected = value & 32'h0000001F;
    else if (address == 16'h0006) expected = value > 15 ? 15 : value == 0 ? 1 : value;
    else if (address == 16'h0010) expected = value > 1600 ? 1600 : value;
    else if (address == 16'h0011 || address == 16'h0013 || address == 16'h0015) expected = value & 32'h0000FFFF;
    else if (address == 16'h0012) expected = value & 32'h000000FF;
    else if (address == 16'h0014) expected = value < 85 ? 85 : value > 126 ? 126 : value;
    else if (address == 16'h0016) expected = value & 32'h000007FF;
    else if (address == 16'h0017) expected = value > 100 ? 100 : value;
    else if (address == 16'h0018) expected = value & 32'h0000FFFF;
    else if (address >= 16'h001C && address < 16'h0020)
      expected = value[2:1] == 2'd3 ? value & 32'h0000000D : value & 32'h0000000F;
    else if (address >= 16'h0020 && address < 16'h0030) expected = address[0] ? value : value & 32'h0000FFFF;
    else if (address >= 16'h0100 && address < 16'h0200) expected = value & 32'h00000003;
    else if (address == 16'h0300) expected = value & 32'h0000000F;
    else if (address == 16'h0301 || address == 16'h0302) expected = value & 32'h000000FF;
    else if (address == 16'h0303 || address == 16'h0304) expected = value;
    else return {1'b0, value};
    return {1'b1, expected};
  endfunction

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic [7:0] status;
    host.read_retry(address, 40, value, status);
    if (status[2:0] != 3'b000) fail($sformatf("read of register %h not answered, status %h", address, status));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [7:0] status;
    host.write_retry(address, value, 40, status);
    if (status[1:0] != 2'b00) fail($sformatf("write of register %h ignored, status %h", address, status));
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [32:0] readback;
    logic [31:0] expected;
    logic [31:0] actual;
    readback = readback_value(address, value);
    if (!readback[32]) return;
    expected = readback[31:0];
    read_register(address, actual);
    if (actual === expected) pass();
    else fail($sformatf("%s: register %h reads %h, expected %h", what, address, actual, expected));
  endtask

  // Reads IDENT back to back until the core answers. Every ignored transfer
  // must say why, and the first one carried out must report the reset.
  task automatic wait_core(input string what, input bit expect_reset);
    logic [31:0] data;
    logic [7:0]  status;
    int          tries = 0;
    bit          reset_seen = !expect_reset;
    bit          first_checked = 1'b0;
    logic [7:0]  previous = 8'h00;
    forever begin
      previous = status;
      host.read(REG_IDENT, data, status);
      tries++;
      if (status[0]) reset_seen = 1'b1;

      // The first status byte after the reset has ended must report it. That is
      // this one, or the one before when that transfer was still ignored while
      // the reset ended. A read that reports not ready was carried out.
      if (reset_seen && !first_checked && status[1:0] == 2'b00) begin
        first_checked = 1'b1;
        if (status[4] || (previous[0] && previous[4])) pass();
        else fail($sformatf("%s: no reset-seen bit in the status bytes around the end of the reset, %h then %h", what,
                            previous, status));
      end
      if (status[2:0] == 3'b000 && reset_seen) break;
      if (!reset_seen && tries > 200) begin
        fail($sformatf("%s: no transfer reported the core in reset", what));
        return;
      end
      if (status[1:0] == 2'b00 && !status[2]) fail($sformatf("%s: ignored read with status %h", what, status));
      if (tries > 20000) begin
        fail($sformatf("%s: core never answered, last status %h", what, status));
        return;
      end
    end
    if (data === 32'h46424E47) pass();
    else fail($sformatf("%s: IDENT reads %h", what, data));
    note($sformatf("%s: core answered after %0d reads", what, tries));
  endtask

  // Without the scrub wait the windows must have finished their
  // initialisation, which the scrub otherwise outlasts.
  task automatic wait_ready(input string what);
    logic [31:0] status_value;
    realtime     started = $realtime;
    forever begin
      read_register(REG_STATUS, status_value);
      if (status_value[1:0] == 2'b11 && (skip_scrub_wait ? status_value[3] : status_value[2])) break;
      #5000;
    end
    note($sformatf("%s: plls locked after %.1f us, STATUS %h", what, ($realtime - started) / 1000.0, status_value));
  endtask

  task automatic check_idle(input string what);
    logic [31:0] status_value;
    read_register(REG_STATUS, status_value);
    if (status_value[27:16] == CELLS) pass();
    else fail($sformatf("%s: %0d of %0d packet buffer cells free", what, status_value[27:16], CELLS));
    if (status_value[3]) pass();
    else fail($sformatf("%s: reorder windows not empty, STATUS %h", what, status_value));
  endtask

  task automatic configure(input bit cut_writes);
    logic [31:0] value;
    logic [31:0] expected;
    for (int entry = 0; entry < register_address.size(); entry++) begin
      if (cut_writes) begin
        host.write_cut(16'(register_address[entry]), register_value[entry], 10.0);
        #200;
      end else begin
        write_register(16'(register_address[entry]), register_value[entry]);
      end
      check_register(16'(register_address[entry]), register_value[entry],
                     cut_writes ? "write cut after its last edge" : "register write");
    end
  endtask

  task automatic check_counters(input string what);
    logic [31:0] value;
    for (int number = 0; number < COUNTERS; number++) begin
      if (!counter_listed[number]) continue;
      read_register(REG_COUNTER + 16'(number), value);
      if (value == 32'(counter_expected[number])) pass();
      else fail($sformatf("%s: COUNTER[%0d] reads %0d, expected %0d", what, number, value,
                          counter_expected[number]));
    end
  endtask

  // Every frame that starts with an SFD on an access wire is counted once, as
  // received or as a receive discard, and every received frame has one outcome.
  // A reset of the receive domain or of the core loses the frames on the wire
  // and in the FIFO, so a scenario with one marks the counts at a quiet point
  // after it and the exact check runs from there.
  localparam int REASSEMBLY_FRAGMENTS = 104;

  // PPPOE_FRAMES, L2TP_FRAMES, EXCEPTION_FRAMES, PFC_DROPS, MALFORMED_DROPS, REFUSED and REASSEMBLY_FRAGMENTS
  function automatic int outcome_counter(input int port, input int number);
    case (number)
      0: return 16 * port + 6;
      1: return 16 * port + 7;
      2: return 16 * port + 8;
      3: return 16 * port + 10;
      4: return 16 * port + 11;
      5: return 16 * port + 12;
      default: return REASSEMBLY_FRAGMENTS + port;
    endcase
  endfunction

  int frames_counted_base [PORTS];
  int frames_started_base [PORTS];

  // A receive clock loss empties the receive FIFO, and its frames count as
  // receive discards. Frames that the receiver never took, because they
  // started while its domain was in reset or before its first gap after it,
  // count nowhere. The receive view counts the frames whose SFD the receiver
  // took, the SFDs on the wire while the domain was in reset, and its resets.
  int frames_seen [PORTS];
  int frames_seen_base [PORTS];
  int starts_in_reset [PORTS];
  int starts_in_reset_base [PORTS];
  int receive_resets [PORTS];
  int receive_resets_base [PORTS];

  initial
    for (int port = 0; port < PORTS; port++) begin
      frames_counted_base[port] = 0;
      frames_started_base[port] = 0;
      frames_seen[port] = 0;
      frames_seen_base[port] = 0;
      starts_in_reset[port] = 0;
      starts_in_reset_base[port] = 0;
      receive_resets[port] = 0;
      receive_resets_base[port] = 0;
    end

  task automatic read_frame_counts(input int port, output int received, output int discarded, output int decided);
    logic [31:0] value;
    read_register(REG_COUNTER + 16'(16 * port + 0), value);
    received = int'(value);
    read_register(REG_COUNTER + 16'(16 * port + 15), value);
    discarded = int'(value);
    decided = 0;
    for (int number = 0; number < 7; number++) begin
      read_register(REG_COUNTER + 16'(outcome_counter(port, number)), value);
      decided += int'(value);
    end
  endtask

  // counts from here on must be exact; those up to here lie between the bounds
  task automatic mark_frame_counts(input int port, input string what, input int lowest, input int highest);
    int received;
    int discarded;
    int decided;
    read_frame_counts(port, received, discarded, decided);
    if (received + discarded >= lowest && received + discarded <= highest) pass();
    else fail($sformatf("%s: access %0d counted %0d frames (RX_FRAMES %0d, RX_DISCARDS %0d), expected %0d to %0d",
                        what, port, received + discarded, received, discarded, lowest, highest));
    note($sformatf("%s: access %0d counted %0d frames, %0d to %0d started", what, port, received + discarded,
                   lowest, highest));
    frames_counted_base[port] = received + discarded;
    frames_started_base[port] = access_started[port];
    frames_seen_base[port] = frames_seen[port];
    starts_in_reset_base[port] = starts_in_reset[port];
    receive_resets_base[port] = receive_resets[port];
  endtask

  // The fillers around a core reset are received frames and malformed drops, or
  // receive discards, that the model does not see. The counts at the quiet point
  // are added to the expected values, so the second phase is compared exactly.
  task automatic add_filler_counts(input int port);
    logic [31:0] value;
    int          number;
    for (int offset = 0; offset < 16; offset++) begin
      if (offset != 0 && offset != 11 && offset != 15) continue;
      number = 16 * port + offset;
      read_register(REG_COUNTER + 16'(number), value);
      counter_expected[number] += longint'(value);
    end
  endtask

  task automatic check_frame_counts();
    int received;
    int discarded;
    int decided;
    int started;
    int unseen;
    for (int port = 0; port < PORTS; port++) begin
      read_frame_counts(port, received, discarded, decided);
      started = access_started[port] - frames_started_base[port];
`ifndef NETLIST
      // frames that the receiver never took started in a receive reset, or one
      // ran into its end
      unseen = started - (frames_seen[port] - frames_seen_base[port]);
      if (unseen != 0 || receive_resets[port] != receive_resets_base[port])
        note($sformatf("access %0d: %0d frames not taken by the receiver, %0d SFDs in %0d receive resets", port, unseen,
                       starts_in_reset[port] - starts_in_reset_base[port], receive_resets[port] - receive_resets_base[port]));
      if (unseen >= 0 && unseen <= starts_in_reset[port] - starts_in_reset_base[port] + receive_resets[port] -
                                   receive_resets_base[port]) pass();
      else fail($sformatf("access %0d: %0d frames not taken by the receiver, %0d SFDs in %0d receive resets", port,
                          unseen, starts_in_reset[port] - starts_in_reset_base[port],
                          receive_resets[port] - receive_resets_base[port]));
      started -= unseen;
`endif
      if (received + discarded - frames_counted_base[port] == started) pass();
      else fail($sformatf("access %0d: %0d frames started on the wire and taken by the receiver, RX_FRAMES %0d and RX_DISCARDS %0d less %0d before",
                          port, started, received, discarded, frames_counted_base[port]));
      if (received == decided) pass();
      else fail($sformatf("access %0d: RX_FRAMES %0d, the outcome counters add up to %0d", port, received, decided));
      note($sformatf("access %0d: %0d frames started, RX_FRAMES %0d, RX_DISCARDS %0d", port,
                     access_started[port], received, discarded));
    end
  endtask

  // session contexts

  logic [8:0] code_column [144];

  initial begin
    int column;
    column = 0;
    for (int value = 0; value < 512; value++)
      if ($countones(value) == 3) code_column[column++] = 9'(value);
    for (int value = 0; value < 512 && column < 135; value++)
      if ($countones(value) == 5) code_column[column++] = 9'(value);
    for (int check = 0; check < 9; check++) code_column[135 + check] = 9'(1 << check);
  end

  // 0 clean, 1 single-bit error, 2 uncorrectable
  function automatic int code_state(input logic [143:0] code);
    logic [8:0] syndrome = '0;
    for (int position = 0; position < 144; position++)
      if (code[position]) syndrome ^= code_column[position];
    if (syndrome == 0) return 0;
    for (int position = 0; position < 144; position++)
      if (code_column[position] == syndrome) return 1;
    return 2;
  endfunction

  int          context_index[$];
  bit          context_bad_before[$];
  logic [15:0] context_count_before[$];
  int          context_outputs[$];

  // contexts of every session in the expected output, with their frame counts
  int          context_slot [65536];

  task automatic snapshot_contexts(input bit second_phase);
    int index;
    int offset;
    int entry;
    logic [143:0] code;
    for (int slot = 0; slot < context_index.size(); slot++) context_slot[context_index[slot]] = -1;
    context_index.delete();
    context_bad_before.delete();
    context_count_before.delete();
    context_outputs.delete();
    for (int port = 0; port < PORTS; port++)
      for (int queue = 0; queue < QUEUES; queue++)
        for (int position = second_phase ? list_boundary[port][queue] : 0; position < list_count[port][queue];
             position++) begin
          entry = list_first[port][queue] + position;
          offset = expected_offset[entry];
          if (((expected_data[offset + TAG_OFFSET] >> 1) & 3) == 0) continue;
          index = {expected_data[offset + TAG_OFFSET + 4], expected_data[offset + TAG_OFFSET + 5]};
          if (context_slot[index] < 0) begin
            context_slot[index] = context_index.size();
            context_index.push_back(index);
            code = sram.context_code(index);
            context_bad_before.push_back(code_state(code) == 2);
            context_count_before.push_back(code[123:108]);
            context_outputs.push_back(0);
          end
          context_outputs[context_slot[index]]++;
        end
  endtask

  // The frame count of a context advances once per lookup. It must advance by
  // the session's output frames exactly when no lookup of the case can fail.
  task automatic check_contexts();
    bit          exact;
    logic [15:0] advanced;
    int          uncorrectable = 0;
    exact = counter_listed[98] && counter_expected[98] == 0 && counter_listed[99] && counter_expected[99] == 0 &&
            counter_listed[100] && counter_expected[100] == 0 && counter_listed[113] && counter_expected[113] == 0 &&
            counter_listed[114] && counter_expected[114] == 0;
    for (int entry = 0; entry < context_index.size(); entry++) begin
      logic [143:0] code = sram.context_code(context_index[entry]);
      if (code_state(code) == 2 && !context_bad_before[entry]) begin
        uncorrectable++;
        fail($sformatf("context %0d uncorrectable after the run", context_index[entry]));
        continue;
      end
      advanced = code[123:108] - context_count_before[entry];
      if (exact ? advanced == 16'(context_outputs[entry]) : advanced >= 16'(context_outputs[entry])) pass();
      else fail($sformatf("context %0d: frame count advanced by %0d for %0d output frames", context_index[entry],
                          advanced, context_outputs[entry]));
    end
    if (exact) note($sformatf("%0d session contexts checked, frame counts exact", context_index.size()));
    else note($sformatf("%0d session contexts checked, frame counts at least the output frames", context_index.size()));
  endtask

  task automatic check_scrub(input string what);
    logic [31:0] value;
    bit          bad_expected;
    read_register(REG_SCRUB_STATUS, value);
    bad_expected = counter_listed[103] && counter_expected[103] != 0;
    if (value[0] && value[1] == bad_expected) pass();
    else fail($sformatf("%s: SCRUB_STATUS %h", what, value));
  endtask

  // models

  task automatic check_models();
    int total = access[0].phy.errors + access[1].phy.errors + access[2].phy.errors + access[3].phy.errors +
                worker[0].phy.errors + worker[1].phy.errors + worker[2].phy.errors + worker[3].phy.errors;
    if (total == 0) pass();
    else fail($sformatf("%0d errors reported by the PHY models", total));
    if (sram.errors == 0) pass();
    else fail($sformatf("%0d errors reported by the SRAM model", sram.errors));
    if (host.errors == 0) pass();
    else fail($sformatf("%0d errors reported by the QSPI host model", host.errors));
    if (pad_conflicts == 0) pass();
    else fail($sformatf("%0d pad conflicts in the I/O buffers", pad_conflicts));
  endtask

  // run

  int draw_state;

  function automatic real draw(input real low, input real high);
    draw_state = draw_state * 1103515245 + 12345;
    return low + (high - low) * real'((draw_state >>> 8) & 32'hFFFF) / 65535.0;
  endfunction

  task automatic setup();
    int frames;
    if (!$value$plusargs("case=%s", case_dir)) begin
      fail("no +case=DIR given");
      return;
    end
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "plain";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames=%d", frame_limit));
    void'($value$plusargs("event_ns=%f", event_time));
    prefix_only = $test$plusargs("prefix");
    skip_scrub_wait = $test$plusargs("no_scrub_wait");
    note($sformatf("case %s, scenario %s, seed %0d", case_dir, scenario, seed));

    // every receive clock gets its own offset and a slow drift within 100 ppm
    draw_state = seed;
    for (int port = 0; port < PORTS; port++) begin
      real ppm;
      ppm = draw(-80.0, 80.0);
      access_configure(port, ppm, draw(5.0, 20.0), draw(50000.0, 200000.0), draw(0.0, 8.0));
      note($sformatf("access %0d receive clock %.1f ppm", port, ppm));
    end
    for (int port = 0; port < PORTS; port++)
      worker_configure(port, draw(-80.0, 80.0), draw(5.0, 20.0), draw(50000.0, 200000.0), draw(0.0, 8.0));

    sram.clear();
    sram.load({case_dir, "/contexts.txt"}, frames);
    note($sformatf("contexts.txt: %0d words", frames));
    load_expected();
    load_counters();
    load_registers();
    load_phases();
    load_summary();
    for (int port = 0; port < PORTS; port++) begin
      access_load(port, $sformatf("%s/access_%0d.txt", case_dir, port), frames);
      access_frames[port] = frames;
      if (phases_present && phase_start[port] == 0) phase_start[port] = access_frames[port];
    end
    note($sformatf("access frames %0d %0d %0d %0d", access_frames[0], access_frames[1], access_frames[2],
                   access_frames[3]));
  endtask

  task automatic power_up();
    reset_n = 1'b0;
    #2000;
    reset_n = 1'b1;
    #1000;
    control_check = 1'b1;
    model_checks = 1'b1;
    wait_core("power-up", 1'b0);
`ifndef NETLIST
    if (scenario == "clear_resets") interrupt_clear();
`endif
    wait_ready("power-up");
  endtask

  task automatic start_traffic(input bit second_phase);
    // the resets of the power-up hold no frame
    if (!second_phase)
      for (int port = 0; port < PORTS; port++) receive_resets_base[port] = receive_resets[port];
    snapshot_contexts(second_phase);
    note("traffic starts");
    access_running = '1;
  endtask

  function automatic bit stimulus_done();
    for (int port = 0; port < PORTS; port++)
      if (access_sent[port] < access_frames[port]) return 1'b0;
    return 1'b1;
  endfunction

  // waits for the stimulus and every expected frame, then for stragglers
  task automatic wait_done();
    int      last_count = -1;
    int      count;
    realtime quiet_since = $realtime;
    while (!stimulus_done()) #1000;
    note("stimulus sent");

    // Icarus 13 does not leave a loop by break when the loop body declares a
    // variable, so count is declared outside
    forever begin
      count = worker_received[0] + worker_received[1] + worker_received[2] + worker_received[3];
      if (count != last_count) begin
        last_count = count;
        quiet_since = $realtime;
      end
      if (outstanding() == 0 && !prefix_only) break;
      if ($realtime - quiet_since > (prefix_only ? 20000.0 : 60000.0)) break;
      #1000;
    end
    #(prefix_only ? 10000.0 : 40000.0);
  endtask

  task automatic summary();
    finished = 1'b1;
    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed != 0) $fatal(1, "case %s scenario %s failed", case_dir, scenario);
    $finish;
  endtask

  // scenarios

  task automatic scenario_stalls();
    int    pause_frame [PORTS];
    realtime held_from;
    realtime held_to;

    // PAUSE on ports 0 and 2, an ARP request on port 1, a PAUSE with a bad FCS on port 3
    #15000;
    worker_add_pause(0, 100, 1'b0);
    worker_add_pause(2, 300, 1'b0);
    worker_add_frame(1, "ffffffffffff0200000a0001080600010800060400010200000a0001c0a80001000000000000c0a80002");
    worker_add_pause(3, 200, 1'b1);
    #20000;
    worker_add_pause(2, 0, 1'b0);

    // PAUSE counters and discards of the worker receive paths
    counter_listed[64 + 4] = 1'b1;
    counter_expected[64 + 4] = 1;
    counter_listed[80 + 4] = 1'b1;
    counter_expected[80 + 4] = 2;
    counter_listed[72 + 5] = 1'b1;
    counter_expected[72 + 5] = 1;
    counter_listed[88 + 5] = 1'b1;
    counter_expected[88 + 5] = 1;
    counter_listed[88 + 4] = 1'b1;
    counter_expected[88 + 4] = 0;

    wait_done();

    // no frame may start on a held port once the frame in progress has ended
    for (int check = 0; check < 2; check++) begin
      int port = check == 0 ? 0 : 2;
      int resumed = 0;
      held_from = worker_sent_time(port, 0) + 72 * 8.0 + 14000.0;
      held_to = port == 0 ? worker_sent_time(0, 0) + 72 * 8.0 + 100 * 512.0 - 1000.0 : worker_sent_time(2, 1);
      for (int frame = 0; frame < start_time.size(); frame++) begin
        if (start_port[frame] != port) continue;
        if (start_time[frame] > held_from && start_time[frame] < held_to) begin
          fail($sformatf("worker %0d started a frame at %.1f us while held by PAUSE until %.1f us", port,
                         start_time[frame] / 1000.0, held_to / 1000.0));
          resumed = -1;
          break;
        end
        if (start_time[frame] >= held_to && start_time[frame] < held_to + 72 * 8.0 + 3000.0)
          resumed = 1;
      end
      if (resumed == 1) pass();
      else if (resumed == 0) fail($sformatf("worker %0d did not resume after its PAUSE ended", port));
    end
  endtask

  // A disturbance in the middle of the first phase. Frames of that phase may be
  // lost or cut, the second phase must come out exactly.
  task automatic disturb_and_restart(input string what, input bit board, input string pll);
    restart_second_phase(what, board, pll);
    wait_done();
  endtask

  task automatic restart_second_phase(input string what, input bit board, input string pll);
    int started_disturbed [PORTS];
    int started_ready [PORTS];
    if (!phases_present || !phase_restart) begin
      fail("reset scenario on a case whose second phase is not modelled from reset");
      return;
    end
    #(event_time);
    note($sformatf("%s in mid-traffic", what));
    for (int port = 0; port < PORTS; port++) started_disturbed[port] = access_started[port];
    disturbed = 1'b1;
    access_running = '0;
    access_filler = '1;
    if (board) begin
      control_check = 1'b0;
      model_checks = 1'b0;
      reset_n = 1'b0;
      #2000;
      if (access_phy_reset_n !== 1'b0 || worker_phy_reset_n !== 1'b0)
        fail("PHY resets not asserted during the board reset");
      else
        pass();
      reset_n = 1'b1;
      #1000;
      control_check = 1'b1;
      model_checks = 1'b1;
    end else begin
      pll_unlock_request = pll;
    end
    for (int port = 0; port < PORTS; port++) access_skip_to(port, phase_start[port]);
    if (!board) begin
      #1000;
      if (pll_unlock_taken == 1) pass();
      else fail($sformatf("no PLL instance named %s took the lock loss", pll));
    end

    wait_core(what, !board);
    wait_ready(what);
    configure(1'b0);
    check_idle({what, ", before the second phase"});
    if (!skip_scrub_wait) check_scrub(what);
    for (int port = 0; port < PORTS; port++) started_ready[port] = access_started[port];
    #20000;
    access_filler = '0;
    wait (access_busy == '0);

    // fillers after the card was ready are all counted, those before it at most
    #5000;
    for (int port = 0; port < PORTS; port++) begin
      mark_frame_counts(port, what, access_started[port] - started_ready[port],
                        access_started[port] - started_disturbed[port]);
      add_filler_counts(port);
    end
    disturbed = 1'b0;
    disturbance_end = $realtime + 20000.0;

    // after the reset no frame of the first phase may come out any more
    for (int port = 0; port < PORTS; port++)
      for (int queue = 0; queue < QUEUES; queue++)
        if (list_next[port][queue] < list_boundary[port][queue]) begin
          lost_frames += list_boundary[port][queue] - list_next[port][queue];
          list_next[port][queue] = list_boundary[port][queue];
        end
    note("second phase starts");
    start_traffic(1'b1);
  endtask

  task automatic disturb_transmit();
    string pll = "pll_tx";
    if (!phases_present || phase_restart) begin
      fail("transmit reset scenario on a case without a continued second phase");
      return;
    end
    void'($value$plusargs("tx_pll=%s", pll));
    #(event_time);
    note("transmit PLL loses lock in mid-traffic");
    disturbed = 1'b1;
    pll_unlock_request = pll;
    #1000;
    if (pll_unlock_taken == 1) pass();
    else fail($sformatf("no PLL instance named %s took the lock loss", pll));
    #30000;
    disturbed = 1'b0;
    disturbance_end = $realtime + 20000.0;
    for (int port = 0; port < PORTS; port++) begin
      counter_listed[64 + 8 * port + 0] = 1'b0;
      counter_listed[64 + 8 * port + 6] = 1'b0;
    end
    wait_done();
  endtask

  task automatic disturb_clock_stop();
    logic [31:0] status_value;
    int          started_before;
    if (cut_port < 0) begin
      fail("clock stop scenario without a cut line in phases.txt");
      return;
    end
    access_set_cut(cut_port, cut_frame, cut_offset, 1500.0);
    wait (access_sent[cut_port] > cut_frame);
    started_before = access_started[cut_port];
    note($sformatf("access %0d receive clock stopped in frame %0d", cut_port, cut_frame));
    access_paused[cut_port] = 1'b1;
    access_filler[cut_port] = 1'b1;

    // the port rejoins by itself, fillers run through the end of its reset
    while (access_stop_ended(cut_port) == 0.0) #100;
    do begin
      read_register(REG_STATUS, status_value);
      if ($realtime - access_stop_ended(cut_port) > 20000.0 && status_value[4 + cut_port]) begin
        fail($sformatf("access %0d clock loss never shown in STATUS", cut_port));
        break;
      end
    end while (status_value[4 + cut_port] != 1'b0);
    if (access_led[1] === 1'b1) pass();
    else fail("access_led[1] dark after a receive clock loss");
    read_register(REG_INTERRUPT_STATUS, status_value);
    if (status_value[2]) pass();
    else fail($sformatf("INTERRUPT_STATUS %h without the clock loss bit", status_value));
    do begin
      read_register(REG_STATUS, status_value);
      #2000;
    end while (status_value[4 + cut_port] != 1'b1);
    note($sformatf("access %0d rejoined %.1f us after its clock returned", cut_port,
                   ($realtime - access_stop_ended(cut_port)) / 1000.0));
    #5000;
    access_filler[cut_port] = 1'b0;
    wait (!access_busy[cut_port]);

    // the cut frame had its tag and counts, and the frame count check goes on
    // through the loss with the frames the receiver did not take
    #5000;
    access_paused[cut_port] = 1'b0;

    // the cut frame was counted as RX_ER in the model, the fillers as received,
    // and a filler at the end of the receive reset can be a receive discard
    counter_expected[16 * cut_port + 4]--;
    counter_listed[16 * cut_port + 5] = 1'b1;
    counter_expected[16 * cut_port + 5] = 1;
    counter_listed[16 * cut_port + 0] = 1'b0;
    counter_listed[16 * cut_port + 11] = 1'b0;
    counter_listed[16 * cut_port + 15] = 1'b0;
    wait_done();
  endtask

  task automatic check_interrupts();
    logic [31:0] value;
    logic [7:0]  status;
    read_register(REG_INTERRUPT_STATUS, value);
    if (value[0]) pass();
    else fail($sformatf("INTERRUPT_STATUS %h without the uncorrectable lookup bit", value));
    if (host_irq_n === 1'b1) pass();
    else fail("host_irq_n low with no interrupt enabled");
    write_register(REG_INTERRUPT_ENABLE, 32'h1);
    #1000;
    if (host_irq_n === 1'b0) pass();
    else fail("host_irq_n high with an enabled interrupt set");
    host.read(REG_IDENT, value, status);
    if (status[3]) pass();
    else fail($sformatf("status byte %h without the interrupt bit", status));
    write_register(REG_INTERRUPT_STATUS, 32'h1);
    #1000;
    if (host_irq_n === 1'b1) pass();
    else fail("host_irq_n still low after the interrupt bit was cleared");
  endtask

  task automatic check_partial_write();
    logic [31:0] old_value;
    logic [31:0] new_value;
    read_register(REG_EXCEPTION_QUEUE, old_value);
    host.write_partial(REG_EXCEPTION_QUEUE, old_value ^ 32'h55, 13, 10.0);
    #500;
    read_register(REG_EXCEPTION_QUEUE, new_value);
    if (new_value === old_value) pass();
    else fail($sformatf("write cut before its last data edge changed EXCEPTION_QUEUE from %h to %h", old_value,
                        new_value));
  endtask

`ifdef NETLIST
  `include "netlist.svh"
`else
  `include "scenarios_traffic.svh"
  `include "scenarios_reset.svh"
  `include "scenarios_host.svh"
  `include "scenarios_first.svh"
  `include "scenarios_counters.svh"
  `include "scenarios_coverage.svh"
  `include "scenarios_l2tpv3.svh"
  `include "scenarios_loss.svh"
`endif

  // watchdog

  initial begin
    longint limit_us;
    limit_us = 0;
    #1;
    if (!$value$plusargs("timeout_us=%d", limit_us)) limit_us = 8000 + 4 * traffic_ns / 1000;
    #(real'(limit_us) * 1000.0);
    if (!finished) begin
      fail($sformatf("watchdog: run not finished after %0d us", limit_us));
      note($sformatf("access frames sent %0d %0d %0d %0d, worker frames received %0d %0d %0d %0d, %0d outstanding",
                     access_sent[0], access_sent[1], access_sent[2], access_sent[3], worker_received[0],
                     worker_received[1], worker_received[2], worker_received[3], outstanding()));
      check_window();
      check_models();
      summary();
    end
  end

  initial begin
    $timeformat(-6, 3, " us", 12);
    for (int port = 0; port < PORTS; port++) begin
      worker_received[port] = 0;
      access_frames[port] = 0;
    end
    for (int number = 0; number < 16; number++) control_reported[number] = 1'b0;
    for (int index = 0; index < 65536; index++) context_slot[index] = -1;

    setup();
    if (checks_failed != 0) summary();
    power_up();

    if (scenario == "qspi_cut") begin
      configure(1'b1);
      check_partial_write();
    end else begin
      configure(1'b0);
    end
    check_idle("before traffic");
    if (!skip_scrub_wait) check_scrub("power-up");
    start_traffic(1'b0);

`ifdef NETLIST
    if (scenario == "plain") wait_done();
    else fail($sformatf("scenario %s does not run on the netlist", scenario));
`else
    if (scenario == "plain") begin
      wait_done();
    end else if (scenario == "qspi_cut") begin
      wait_done();
    end else if (scenario == "stalls") begin
      scenario_stalls();
    end else if (scenario == "interrupt") begin
      wait_done();
      check_interrupts();
    end else if (scenario == "board_reset") begin
      disturb_and_restart("board reset", 1'b1, "");
    end else if (scenario == "core_pll") begin
      string pll;
      pll = "pll_core";
      void'($value$plusargs("core_pll=%s", pll));
      disturb_and_restart("core PLL lock loss", 1'b0, pll);
    end else if (scenario == "tx_pll") begin
      disturb_transmit();
    end else if (scenario == "clock_stop") begin
      disturb_clock_stop();
    end else if (traffic_scenario(scenario)) begin
      run_traffic_scenario(scenario);
    end else if (counter_scenario(scenario)) begin
      run_counter_scenario(scenario);
    end else if (coverage_scenario(scenario)) begin
      run_coverage_scenario(scenario);
    end else if (l2tpv3_scenario(scenario)) begin
      run_l2tpv3_scenario(scenario);
    end else if (loss_scenario(scenario)) begin
      run_loss_scenario(scenario);
    end else if (scenario == "receive_reset") begin
      scenario_receive_reset();
    end else if (scenario == "worker_clock_stop") begin
      scenario_worker_clock_stop();
    end else if (scenario == "qspi_front_reset") begin
      scenario_qspi_front_reset();
    end else if (scenario == "core_reset_host") begin
      scenario_core_reset_host();
    end else if (scenario == "tx_reset_offer") begin
      scenario_tx_reset_offer();
    end else if (scenario == "host_writes") begin
      scenario_host_writes();
    end else if (scenario == "mdio") begin
      scenario_mdio();
    end else if (scenario == "scrub") begin
      scenario_scrub();
    end else if (scenario == "seed_change") begin
      scenario_seed();
    end else if (scenario == "remap") begin
      scenario_remap();
    end else if (scenario == "remap_fast") begin
      scenario_remap_fast();
    end else if (scenario == "context_write") begin
      scenario_context();
    end else if (scenario == "inject" || scenario == "inject_rate") begin
      scenario_inject(scenario == "inject_rate");
    end else if (first_scenario(scenario)) begin
      run_first_scenario(scenario);
    end else begin
      fail($sformatf("unknown scenario %s", scenario));
    end
`endif

    check_missing();
    if (lost_frames != 0 || cut_frames != 0)
      note($sformatf("first phase: %0d frames lost and %0d cut by the disturbance", lost_frames, cut_frames));
    check_idle("after traffic");
    if (prefix_only) begin
      if (worker_received[0] + worker_received[1] + worker_received[2] + worker_received[3] > 0) pass();
      else fail("no frame came out of the worker ports");
    end else begin
      check_counters("after traffic");
      check_frame_counts();
      check_contexts();
    end
    check_window();
    long_report();
    check_models();
    summary();
  end

`ifndef NETLIST
  `include "long_runs.svh"
`endif

endmodule
