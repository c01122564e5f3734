`timescale 1ns/1fs

module mac_tb;
  import steer_pkg::*;

  typedef logic [7:0] byte_t;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30)
        $display("%0.3f us: %s", $realtime / 1000.0, message);
    end
  endtask

  // reference fcs, bit by bit
  function automatic logic [31:0] reference_crc(input byte_t data [$]);
    logic [31:0] crc = 32'hFFFFFFFF;
    foreach (data[i]) begin
      for (int b = 0; b < 8; b++) begin
        if (crc[0] ^ data[i][b])
          crc = (crc >> 1) ^ 32'hEDB88320;
        else
          crc = crc >> 1;
      end
    end
    return ~crc;
  endfunction

  // clocks: core 90 MHz, access receive 125 MHz with adjustable drift, transmit
  // 125 MHz, worker receive 100 ppm slow
  real  access_half = 4.0;
  bit   access_run  = 1;
  bit   worker_run  = 1;
  logic core_clk = 0;
  logic access_rx_clk = 0;
  logic tx_clk = 0;
  logic worker_rx_clk = 0;

  always #5.5555 core_clk = !core_clk;
  always #4.0 tx_clk = !tx_clk;

  real worker_half = 4.0004;
  real discard_half [2] = '{4.0004, 2.0};

  always begin
    #(worker_half);
    if (worker_run)
      worker_rx_clk = !worker_rx_clk;
  end

  always begin
    #(access_half);
    if (access_run)
      access_rx_clk = !access_rx_clk;
  end

  // resets
  logic board_reset = 0;
  logic core_reset  = 0;
  logic tx_reset    = 0;

  // access dut
  logic [3:0]  access_rise = '0;
  logic [3:0]  access_fall = '0;
  logic        access_ctl_rise = 0;
  logic        access_ctl_fall = 0;
  logic [3:0]  access_tx_rise;
  logic [3:0]  access_tx_fall;
  logic        access_tx_ctl_rise;
  logic        access_tx_ctl_fall;
  logic [10:0] max_frame_length = 11'd1600;
  logic        access_enable = 1;
  fifo_word_t  rx_word;
  logic        rx_valid;
  logic        rx_ready = 0;
  logic        flush;
  logic        clock_lost;
  logic        discard;

  access_mac #(.PORT(0)) access (
    .rx_clk          (access_rx_clk),
    .board_reset     (board_reset),
    .rx_data_rise    (access_rise),
    .rx_data_fall    (access_fall),
    .rx_ctl_rise     (access_ctl_rise),
    .rx_ctl_fall     (access_ctl_fall),
    .tx_clk          (tx_clk),
    .tx_reset        (tx_reset),
    .tx_data_rise    (access_tx_rise),
    .tx_data_fall    (access_tx_fall),
    .tx_ctl_rise     (access_tx_ctl_rise),
    .tx_ctl_fall     (access_tx_ctl_fall),
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .max_frame_length(max_frame_length),
    .enable          (access_enable),
    .word            (rx_word),
    .word_valid      (rx_valid),
    .word_ready      (rx_ready),
    .flush           (flush),
    .clock_lost      (clock_lost),
    .discard         (discard)
  );

  // worker dut
  logic [3:0]  worker_rise = '0;
  logic [3:0]  worker_fall = '0;
  logic        worker_ctl_rise = 0;
  logic        worker_ctl_fall = 0;
  logic [3:0]  worker_tx_rise;
  logic [3:0]  worker_tx_fall;
  logic        worker_tx_ctl_rise;
  logic        worker_tx_ctl_fall;
  logic [47:0] station_address = 48'h026662000100;
  fifo_word_t  tx_word = '0;
  logic        tx_valid = 0;
  logic        tx_ready;
  logic [15:0] sent_count;
  logic [7:0]  events;
  logic        worker_clock_lost;
  logic        worker_clock_held;

  worker_mac #(.PORT(0)) worker (
    .rx_clk          (worker_rx_clk),
    .board_reset     (board_reset),
    .rx_data_rise    (worker_rise),
    .rx_data_fall    (worker_fall),
    .rx_ctl_rise     (worker_ctl_rise),
    .rx_ctl_fall     (worker_ctl_fall),
    .tx_clk          (tx_clk),
    .tx_reset        (tx_reset),
    .tx_data_rise    (worker_tx_rise),
    .tx_data_fall    (worker_tx_fall),
    .tx_ctl_rise     (worker_tx_ctl_rise),
    .tx_ctl_fall     (worker_tx_ctl_fall),
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .station_address (station_address),
    .word            (tx_word),
    .word_valid      (tx_valid),
    .word_ready      (tx_ready),
    .sent_count      (sent_count),
    .clock_lost      (worker_clock_lost),
    .clock_held      (worker_clock_held),
    .events          (events)
  );

  // frame contents: bytes 0 to 3 carry the frame number, the rest follows from it
  function automatic void make_data(input int id, input int length, output byte_t data [$]);
    logic [31:0] state;
    data = {};
    state = 32'h1234567 ^ (id * 32'h9E3779B9);
    for (int i = 0; i < length; i++) begin
      if (i < 4) begin
        data.push_back(byte_t'(id >> (8 * i)));
      end else begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        data.push_back(state[7:0]);
      end
    end
  endfunction

  // access frames as sent: total bytes include the fcs
  typedef struct {
    int  id;
    int  total;
    bit  bad_fcs;
    int  error_at;
    bit  misaligned;
    int  limit;
    bit  deliver;
    bit  may_lose;
  } access_expect_t;

  access_expect_t access_expected [$];
  bit access_lossy [int];
  int access_next_id = 1;
  int access_sent = 0;
  int access_delivered = 0;
  int access_discards = 0;
  int access_overflows = 0;
  int clock_losses = 0;
  int flushes = 0;
  bit stall = 0;

  // any disturbance lets frames in flight be lost, never duplicated or reordered
  logic access_disturbed;
  assign access_disturbed = core_reset || board_reset || access.rx_reset || access.write_held ||
                            access.read_held || !access.config_valid || stall || !access_run;

  always @(posedge core_clk) begin
    if (access_disturbed)
      foreach (access_expected[i])
        access_expected[i].may_lose = 1;
  end

  task automatic rgmii_byte(input byte_t value, input bit dv, input bit er);
    @(posedge access_rx_clk);
    access_rise     <= value[3:0];
    access_fall     <= value[7:4];
    access_ctl_rise <= dv;
    access_ctl_fall <= dv ^ er;
  endtask

  task automatic send_access(input int total, input bit bad_fcs = 0, input int error_at = -1,
                             input bit misaligned = 0, input int gap = 12, input int preamble = 7);
    byte_t frame [$];
    byte_t data [$];
    logic [31:0] fcs;
    access_expect_t entry;
    int length;
    length = total >= 4 ? total - 4 : total;
    make_data(access_next_id, length, data);
    frame = data;
    if (total >= 4) begin
      fcs = reference_crc(data);
      if (bad_fcs)
        fcs[5] = !fcs[5];
      for (int i = 0; i < 4; i++)
        frame.push_back(fcs[8*i +: 8]);
    end
    entry.id         = access_next_id;
    entry.total      = total;
    entry.bad_fcs    = bad_fcs;
    entry.error_at   = error_at;
    entry.misaligned = misaligned;
    entry.limit      = max_frame_length > 1600 ? 1600 : (max_frame_length < 64 ? 64 : int'(max_frame_length));
    entry.deliver    = access_enable && (total > entry.limit ? entry.limit : total) >= 9;
    entry.may_lose   = access_disturbed;
    access_expected.push_back(entry);
    access_next_id++;
    access_sent++;

    if (misaligned) begin
      // one nibble late: the sfd nibble arrives on a rising edge
      byte_t nibbles [$];
      for (int i = 0; i < 14; i++) nibbles.push_back(8'h5);
      nibbles.push_back(8'hD);
      foreach (frame[i]) begin
        nibbles.push_back(byte_t'(frame[i][3:0]));
        nibbles.push_back(byte_t'(frame[i][7:4]));
      end
      nibbles.push_back(8'h0);
      for (int i = 0; i < nibbles.size(); i += 2)
        rgmii_byte({nibbles[i+1][3:0], nibbles[i][3:0]}, 1, 0);
    end else begin
      for (int i = 0; i < preamble; i++)
        rgmii_byte(8'h55, 1, 0);
      rgmii_byte(8'hD5, 1, 0);
      foreach (frame[i]) begin
        rgmii_byte(frame[i], 1, i == error_at);
        if (access_disturbed)
          access_lossy[entry.id] = 1;
      end
    end
    for (int i = 0; i < gap; i++)
      rgmii_byte(8'h00, 0, 0);
  endtask

  // core side of the access port: a parser model that checks every frame
  byte_t received [$];
  bit    receiving = 0;
  bit    data_done = 0;
  int    ready_percent = 70;

  task automatic finish_access_frame(input rx_status_t status);
    int id;
    access_expect_t entry;
    byte_t data [$];
    int want_length;
    bit found;
    id = {received[3], received[2], received[1], received[0]};
    found = 0;
    while (access_expected.size() != 0) begin
      entry = access_expected.pop_front();
      if (status.alignment_error && entry.misaligned)
        id = entry.id;
      entry.may_lose = entry.may_lose || access_lossy.exists(entry.id);
      if (entry.id == id) begin
        found = 1;
        break;
      end
      check(!entry.deliver || entry.may_lose, $sformatf("access frame %0d lost", entry.id));
    end
    check(found, $sformatf("access frame %0d delivered out of order or twice", id));
    if (!found)
      return;
    access_delivered++;
    check(entry.deliver, $sformatf("access frame %0d delivered but should be dropped", id));
    check(!status.overflow || entry.may_lose, $sformatf("access frame %0d overflowed", id));
    if (status.overflow)
      access_overflows++;
    if (entry.total > entry.limit) begin
      want_length = entry.limit - 4;
      check(status.too_long && !status.fcs_error && !status.too_short,
            $sformatf("access frame %0d (%0d bytes) status %h, expected too_long", id, entry.total, status));
    end else begin
      want_length = entry.total - 4;
      check(!status.too_long, $sformatf("access frame %0d too_long", id));
      check(status.fcs_error == (entry.bad_fcs || entry.misaligned),
            $sformatf("access frame %0d fcs_error %0d", id, status.fcs_error));
      check(status.too_short == (entry.total < 64), $sformatf("access frame %0d too_short", id));
    end
    check(status.phy_error == (entry.error_at >= 0 && entry.error_at <= entry.limit),
          $sformatf("access frame %0d phy_error", id));
    check(status.alignment_error == entry.misaligned, $sformatf("access frame %0d alignment_error", id));
    check(status.reserved == '0, "reserved status bits set");
    if (status.overflow) begin
      check(status.length < 11'(want_length) && status.length == 11'(received.size()) &&
            status.length[1:0] == 2'b00,
            $sformatf("overflowed access frame %0d length %0d", id, status.length));
      want_length = received.size();
    end else begin
      check(int'(status.length) == want_length && received.size() == want_length,
            $sformatf("access frame %0d length %0d/%0d, expected %0d", id, status.length,
                      received.size(), want_length));
    end
    if (!entry.misaligned) begin
      make_data(id, entry.total - 4, data);
      for (int i = 0; i < want_length && i < received.size(); i++) begin
        if (received[i] != data[i]) begin
          check(0, $sformatf("access frame %0d byte %0d is %h, expected %h", id, i, received[i], data[i]));
          break;
        end
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (core_reset) begin
      check(!rx_valid, "access word_valid during core reset");
      receiving <= 0;
      data_done <= 0;
    end else begin
      if (flush) begin
        receiving = 0;
        data_done = 0;
      end
      if (rx_valid && rx_ready) begin
        if (rx_word.start && rx_word.last) begin
          check(receiving && data_done, "status word without a frame");
          if (receiving && data_done)
            finish_access_frame(rx_status_t'(rx_word.data));
          receiving = 0;
          data_done = 0;
        end else if (rx_word.start) begin
          check(!receiving, "start word inside a frame");
          received = {};
          for (int i = 0; i < 4; i++) received.push_back(rx_word.data[8*i +: 8]);
          receiving = 1;
          data_done = 0;
          check(!rx_word.last, "start word with last");
        end else begin
          check(receiving && !data_done, "data word outside a frame");
          for (int i = 0; i < (rx_word.last ? int'(rx_word.count) + 1 : 4); i++)
            received.push_back(rx_word.data[8*i +: 8]);
          if (rx_word.last)
            data_done = 1;
        end
      end
    end
    // ready stays high through a core reset, so the first cycle after it is an access
    rx_ready <= core_reset || (!stall && $urandom_range(99) < ready_percent);
  end

  always @(posedge core_clk) begin
    if (!core_reset && discard)
      access_discards++;
    if (!core_reset && clock_lost)
      clock_losses++;
    if (!core_reset && flush)
      flushes++;
  end

  // access transmit side sends idle
  always @(posedge tx_clk) begin
    check(access_tx_ctl_rise == 0 && access_tx_ctl_fall == 0 && access_tx_rise == 0 && access_tx_fall == 0,
          "access port transmits");
  end

  // worker transmit: framer model in core_clk
  typedef struct {
    int id;
    int length;
    bit may_lose;
  } worker_expect_t;

  worker_expect_t worker_expected [$];
  bit worker_lossy [int];
  int worker_next_id = 1;
  int worker_passed = 0;
  int valid_percent = 80;
  int worker_sent_frames = 0;
  int worker_aborted = 0;
  int worker_aborted_counted = 0;
  int minimum_gap = 1000;

  logic worker_disturbed;
  assign worker_disturbed = core_reset || tx_reset || worker.write_held || worker.tx_held;

  always @(posedge core_clk) begin
    if (worker_disturbed)
      foreach (worker_expected[i])
        worker_expected[i].may_lose = 1;
    if (core_reset)
      check(!tx_ready, "worker word_ready during core reset");
  end

  // hands over one frame, words at random times; a core reset abandons a frame
  // in progress as the framer would, and a frame not yet started waits with its
  // first word valid, so the first cycle after the reset is an access
  function automatic fifo_word_t worker_word(input byte_t data [$], input int w, input int words);
    fifo_word_t next;
    next = '0;
    for (int i = 0; i < 4; i++)
      if (4 * w + i < data.size())
        next.data[8*i +: 8] = data[4*w + i];
    next.start = w == 0;
    next.last  = w == words - 1;
    next.count = next.last ? 2'(data.size() - 1) : 2'd0;
    return next;
  endfunction

  task automatic write_worker(input int length, output bit done);
    byte_t data [$];
    worker_expect_t entry;
    int words;
    int w;
    bit take;
    make_data(worker_next_id, length, data);
    entry.id       = worker_next_id;
    entry.length   = length;
    entry.may_lose = worker_disturbed;
    worker_expected.push_back(entry);
    worker_next_id++;
    words = (length + 3) / 4;
    done = 0;
    w = 0;
    // driven and sampled on the falling edge, where the handshake is stable
    @(negedge core_clk);
    tx_word  = worker_word(data, 0, words);
    tx_valid = core_reset || $urandom_range(99) < valid_percent;
    while (1) begin
      take = tx_valid && tx_ready;
      @(negedge core_clk);
      if (worker_disturbed)
        worker_lossy[entry.id] = 1;
      if (core_reset) begin
        if (w != 0) begin
          tx_valid = 0;
          return;
        end
        tx_valid = 1;
        continue;
      end
      if (take) begin
        w++;
        if (w == words) begin
          tx_valid = 0;
          done = 1;
          worker_passed++;
          return;
        end
        tx_word = worker_word(data, w, words);
      end
      tx_valid = $urandom_range(99) < valid_percent;
    end
  endtask

  // transmit monitor on the ODDRX1F inputs
  byte_t tx_frame [$];
  bit    tx_in_frame = 0;
  bit    tx_error = 0;
  int    tx_gap = 0;
  bit    gap_valid = 0;
  realtime tx_starts [$];

  task automatic finish_worker_frame();
    byte_t data [$];
    byte_t payload [$];
    logic [31:0] fcs;
    worker_expect_t entry;
    int id;
    bit found;
    int want;
    check(tx_frame.size() >= 8 + 64, $sformatf("worker frame of %0d bytes on the wire", tx_frame.size()));
    if (tx_frame.size() < 12)
      return;
    for (int i = 0; i < 7; i++)
      check(tx_frame[i] == 8'h55, "worker preamble");
    check(tx_frame[7] == 8'hD5, "worker sfd");
    payload = tx_frame[8:tx_frame.size() - 5];
    fcs = {tx_frame[tx_frame.size() - 1], tx_frame[tx_frame.size() - 2],
           tx_frame[tx_frame.size() - 3], tx_frame[tx_frame.size() - 4]};
    check(fcs == reference_crc(payload), "worker fcs");
    id = {payload[3], payload[2], payload[1], payload[0]};
    found = 0;
    while (worker_expected.size() != 0) begin
      entry = worker_expected.pop_front();
      entry.may_lose = entry.may_lose || worker_lossy.exists(entry.id);
      if (entry.id == id) begin
        found = 1;
        break;
      end
      check(entry.may_lose, $sformatf("worker frame %0d lost", entry.id));
    end
    check(found, $sformatf("worker frame %0d sent out of order or twice", id));
    if (!found)
      return;
    worker_sent_frames++;
    make_data(id, entry.length, data);
    want = entry.length < 60 ? 60 : entry.length;
    check(payload.size() == want, $sformatf("worker frame %0d payload %0d, expected %0d", id, payload.size(), want));
    for (int i = 0; i < want && i < payload.size(); i++) begin
      if (payload[i] != (i < entry.length ? data[i] : 8'h00)) begin
        check(0, $sformatf("worker frame %0d byte %0d", id, i));
        break;
      end
    end
  endtask

  bit tx_frame_disturbed = 0;
  bit tx_frame_core_reset = 0;

  always @(posedge tx_clk) begin
    byte_t value;
    bit enable;
    bit error;
    value  = {worker_tx_fall, worker_tx_rise};
    enable = worker_tx_ctl_rise;
    error  = worker_tx_ctl_rise ^ worker_tx_ctl_fall;
    if (tx_reset) begin
      check(!enable, "worker transmits during tx reset");
      tx_in_frame = 0;
      gap_valid = 0;
    end else if (enable) begin
      if (!tx_in_frame) begin
        tx_frame = {};
        tx_error = 0;
        tx_frame_disturbed = 0;
        tx_frame_core_reset = 0;
        tx_starts.push_back($realtime);
        if (gap_valid) begin
          check(tx_gap >= 12, $sformatf("inter-frame gap of %0d", tx_gap));
          if (tx_gap < minimum_gap)
            minimum_gap = tx_gap;
        end
      end
      tx_in_frame = 1;
      tx_frame.push_back(value);
      tx_error = tx_error || error;
      tx_frame_disturbed = tx_frame_disturbed || worker_disturbed;
      tx_frame_core_reset = tx_frame_core_reset || core_reset;
      tx_gap = 0;
    end else begin
      if (tx_in_frame) begin
        if (tx_error) begin
          worker_aborted++;
          // the event of a frame cut by a core reset is lost with the reset
          if (!tx_frame_core_reset && !core_reset)
            worker_aborted_counted++;
          check(tx_frame_disturbed || worker_disturbed, "worker frame aborted outside a reset");
        end else begin
          finish_worker_frame();
        end
        gap_valid = 1;
      end
      tx_in_frame = 0;
      tx_gap++;
    end
  end

  // worker receive: pause and other frames
  task automatic worker_byte(input byte_t value, input bit dv);
    @(posedge worker_rx_clk);
    worker_rise     <= value[3:0];
    worker_fall     <= value[7:4];
    worker_ctl_rise <= dv;
    worker_ctl_fall <= dv;
  endtask

  task automatic send_worker_rx(input logic [47:0] destination, input logic [15:0] ethertype,
                                input logic [15:0] opcode, input logic [15:0] quanta, input bit bad_fcs = 0);
    byte_t data [$];
    logic [31:0] fcs;
    for (int i = 5; i >= 0; i--) data.push_back(destination[8*i +: 8]);
    for (int i = 0; i < 6; i++) data.push_back(8'h10 + 8'(i));
    data.push_back(ethertype[15:8]);
    data.push_back(ethertype[7:0]);
    data.push_back(opcode[15:8]);
    data.push_back(opcode[7:0]);
    data.push_back(quanta[15:8]);
    data.push_back(quanta[7:0]);
    while (data.size() < 60) data.push_back(8'h00);
    fcs = reference_crc(data);
    if (bad_fcs) fcs[0] = !fcs[0];
    for (int i = 0; i < 4; i++) data.push_back(fcs[8*i +: 8]);
    for (int i = 0; i < 7; i++) worker_byte(8'h55, 1);
    worker_byte(8'hD5, 1);
    foreach (data[i]) worker_byte(data[i], 1);
    for (int i = 0; i < 12; i++) worker_byte(8'h00, 0);
  endtask

  // tails of frames cut by a pair reset, discarded on the read side
  int access_tails = 0;
  int worker_tails = 0;

  always @(posedge core_clk)
    if (!core_reset && access.drop_head)
      access_tails++;

  always @(posedge tx_clk)
    if (!tx_reset && worker.tx_discarded)
      worker_tails++;

  // counter events
  int event_count [8];

  always @(posedge core_clk) begin
    if (!core_reset)
      for (int i = 0; i < 8; i++)
        if (events[i])
          event_count[i]++;
  end

  // worker traffic generator
  bit worker_traffic = 0;
  int worker_min_length = 20;
  int worker_max_length = 1622;

  initial begin
    bit done;
    forever begin
      @(posedge core_clk);
      if (worker_traffic)
        write_worker($urandom_range(worker_max_length, worker_min_length), done);
    end
  end

  // sequences
  task automatic access_mix(input int frames);
    for (int n = 0; n < frames; n++) begin
      case ($urandom_range(9))
        0: send_access(64);
        1: send_access(1600);
        2: send_access($urandom_range(1600, 64), 1);
        3: send_access($urandom_range(63, 9));
        4: send_access($urandom_range(1600, 64), 0, $urandom_range(60, 20));
        5: send_access(1601);
        default: send_access($urandom_range(1600, 64));
      endcase
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic drain();
    worker_traffic = 0;
    wait_core(30000);
  endtask

  task automatic release_core();
    @(posedge core_clk);
    core_reset <= 0;
  endtask

  task automatic release_tx();
    @(posedge tx_clk);
    tx_reset <= 0;
  endtask

  // every frame sent is delivered or counted as a discard, unless a reset or a
  // clock loss fell in the section
  int sent_mark;
  int delivered_mark;
  int discards_mark;

  task automatic mark_frames();
    sent_mark      = access_sent;
    delivered_mark = access_delivered;
    discards_mark  = access_discards;
  endtask

  task automatic check_frames(input string phase, input bit exact, input int discards_low, input int discards_high);
    int sent      = access_sent - sent_mark;
    int delivered = access_delivered - delivered_mark;
    int discards  = access_discards - discards_mark;
    if (exact)
      check(sent == delivered + discards,
            $sformatf("%s: %0d access frames sent, %0d delivered and %0d discarded", phase, sent, delivered, discards));
    else
      check(sent >= delivered + discards,
            $sformatf("%s: %0d access frames sent, %0d delivered and %0d discarded", phase, sent, delivered, discards));
    check(discards >= discards_low && discards <= discards_high,
          $sformatf("%s: %0d discards, expected %0d to %0d", phase, discards, discards_low, discards_high));
    $display("%s: %0d access frames sent, %0d delivered, %0d discarded", phase, sent, delivered, discards);
    mark_frames();
  endtask

  task automatic check_drained(input string phase);
    foreach (access_expected[i])
      check(!access_expected[i].deliver || access_expected[i].may_lose || access_lossy.exists(access_expected[i].id),
            $sformatf("%s: access frame %0d never delivered", phase, access_expected[i].id));
    access_expected = {};
    foreach (worker_expected[i])
      check(worker_expected[i].may_lose || worker_lossy.exists(worker_expected[i].id),
            $sformatf("%s: worker frame %0d never sent", phase, worker_expected[i].id));
    worker_expected = {};
    check(sent_count == 16'(worker_passed),
          $sformatf("%s: sent_count %0d, %0d frames handed over", phase, sent_count, worker_passed));
  endtask

  // cut points in receive cycles from the preamble, and the discards they leave
  int loss_cut [2]     = '{100, 12};
  int loss_counted [2] = '{5, 4};

  initial begin
    int sent_before;
    int losses_before;
    realtime pause_end;
    int starts_before;

    // self-check of the reference fcs ("123456789")
    begin
      byte_t text [$] = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
      check(reference_crc(text) == 32'hCBF43926, "reference crc");
    end

    #1;
    board_reset = 1;
    core_reset  = 1;
    tx_reset    = 1;
    #200;
    board_reset = 0;
    release_core();
    release_tx();
    wait_core(200);
    mark_frames();

    // receive clock 100 ppm fast, then 100 ppm slow, transmit traffic alongside
    access_half = 3.9996;
    worker_traffic = 1;
    for (int i = 0; i < 3; i++) send_access(64, 0, -1, 0, 12);
    send_access(1600);
    send_access(1601);
    send_access(60);
    send_access(40);
    send_access(8);
    send_access(6);
    send_access(5);
    send_access(3);
    send_access(1);
    send_access(0);
    send_access(9);
    send_access(200, 1);
    send_access(300, 0, 100);
    send_access(1601, 0, 1599);
    send_access(500, 0, -1, 1);
    access_mix(40);
    access_half = 4.0004;
    access_mix(40);
    for (int i = 0; i < 20; i++) send_access($urandom_range(100, 64));
    drain();
    check(access_delivered > 100, $sformatf("only %0d access frames delivered", access_delivered));
    check(minimum_gap == 12, $sformatf("smallest worker gap %0d", minimum_gap));
    check(event_count[CNT_TX_FRAMES] == worker_sent_frames,
          $sformatf("%0d TX_FRAMES events for %0d frames", event_count[CNT_TX_FRAMES], worker_sent_frames));
    check(event_count[CNT_TX_UNDERRUNS] == 0 && worker_aborted == 0, "transmit underrun");
    check(events[3:1] == 3'b000 && events[7] == 1'b0, "unused event bits");
    check_drained("traffic");
    check_frames("traffic, six frames of four bytes or fewer", 1, 6, 6);

    // short frames are padded, long ones pass
    worker_min_length = 20;
    worker_max_length = 70;
    worker_traffic = 1;
    wait_core(20000);
    worker_min_length = 1600;
    worker_max_length = 1622;
    wait_core(20000);
    drain();
    check_drained("padding");
    mark_frames();

    // maximum frame length and enable take effect at the next frame start
    max_frame_length = 11'd1000;
    wait_core(100);
    send_access(1000);
    send_access(1001);
    send_access(1200, 1);
    max_frame_length = 11'd2000;
    wait_core(100);
    send_access(1600);
    send_access(1601);
    max_frame_length = 11'd1600;
    access_enable = 0;
    wait_core(100);
    send_access(100);
    send_access(200);
    access_enable = 1;
    wait_core(100);
    send_access(100);
    drain();
    check_drained("limits");
    check_frames("limits, two frames on a disabled port", 1, 2, 2);

    // fifo overflow: the core stops reading while long frames arrive back to back
    stall = 1;
    for (int i = 0; i < 8; i++) send_access(1500);
    wait_core(100);
    stall = 0;
    wait_core(100);
    for (int i = 0; i < 10; i++) send_access($urandom_range(1600, 64));
    drain();
    check(access_overflows > 0, "no overflow seen");
    check_drained("overflow");
    check_frames("overflow, frames without room for the first word", 1, 1, 8);

    // receive clock stops in mid-frame and restarts
    losses_before = clock_losses;
    fork
      send_access(1500);
      begin
        repeat (300) @(posedge access_rx_clk);
        access_run = 0;
        #3000;
        check(access.read_held && flush, "no flush while the receive clock is stopped");
        access_run = 1;
      end
    join
    for (int i = 0; i < 10; i++) send_access($urandom_range(1600, 64));
    wait (!access.read_held);
    sent_before = access_delivered;
    for (int i = 0; i < 20; i++) send_access($urandom_range(1600, 64));
    drain();
    check(access_delivered >= sent_before + 20, "port does not rejoin after a clock loss");
    check(clock_losses == losses_before + 1, $sformatf("%0d clock losses counted", clock_losses - losses_before));
    check_drained("clock loss");
    check_frames("clock loss", 0, 0, 31);

    // receive clock stops between frames
    losses_before = clock_losses;
    send_access(500);
    access_run = 0;
    #2000;
    access_run = 1;
    for (int i = 0; i < 10; i++) send_access($urandom_range(300, 64));
    wait (!access.read_held);
    sent_before = access_delivered;
    for (int i = 0; i < 20; i++) send_access($urandom_range(300, 64));
    drain();
    check(access_delivered >= sent_before + 20, "port does not rejoin after a clock loss between frames");
    check(clock_losses == losses_before + 1, "clock loss between frames");
    check_drained("clock loss between frames");
    check_frames("clock loss between frames", 0, 0, 31);

    // receive clock stops while whole frames wait in the FIFO: every frame whose first word
    // entered the FIFO is a discard, the frame cut within its first eight bytes is not counted
    foreach (loss_cut[k]) begin
      stall = 1;
      for (int i = 0; i < 4; i++) send_access($urandom_range(300, 64));
      wait_core(200);
      fork
        send_access(1500);
        begin
          repeat (loss_cut[k]) @(posedge access_rx_clk);
          access_run = 0;
          #3000;
          check(access.read_held, "no hold while the receive clock is stopped");
          access_run = 1;
        end
      join
      wait (!access.read_held);
      wait_core(20);
      stall = 0;
      check(access_delivered == delivered_mark,
            $sformatf("%0d frames delivered from a stalled FIFO", access_delivered - delivered_mark));
      check_frames($sformatf("clock loss %0d cycles into a frame with four frames in the FIFO", loss_cut[k]),
                   0, loss_counted[k], loss_counted[k]);
      for (int i = 0; i < 10; i++) send_access($urandom_range(300, 64));
      drain();
      check_drained("clock loss with frames in the FIFO");
      check_frames("frames after a clock loss with frames in the FIFO", 1, 0, 0);
    end

    // core reset alone in mid-traffic, both sides accessed in the first cycle after it
    worker_traffic = 1;
    worker_min_length = 20;
    worker_max_length = 1622;
    fork
      for (int i = 0; i < 40; i++) send_access($urandom_range(1600, 64));
      begin
        // in the middle of a long frame, so the reader has a tail to discard
        wait_core(2000);
        wait (access.mode == 2'd1 && access.received > 11'd300 && access.received < 11'd400);
        @(negedge core_clk);
        core_reset = 1;
        wait_core(10);
        worker_passed = 0;
        release_core();
        wait_core(20000);
      end
    join
    drain();
    check(worker_passed > 10, "worker traffic does not resume after a core reset");
    check(access_tails > 0, "no tail discarded after the core reset");
    check_drained("core reset");
    check_frames("core reset", 0, 0, 40);

    // receive reset alone in mid-traffic, then a frame in the first cycle after it
    worker_traffic = 1;
    fork
      for (int i = 0; i < 30; i++) send_access($urandom_range(1600, 64));
      begin
        wait_core(15000);
        board_reset = 1;
        #100;
        board_reset = 0;
      end
    join
    board_reset = 1;
    #50;
    board_reset = 0;
    @(negedge access.rx_reset);
    check_frames("receive reset in mid-traffic", 0, 0, 30);

    // no preamble, so the sfd arrives before the configuration has crossed
    send_access(100, 0, -1, 0, 12, 0);
    for (int i = 0; i < 20; i++) send_access($urandom_range(200, 64));
    drain();
    check(flushes > 0, "no flush seen");
    check_drained("receive reset");
    check_frames("first frames after a receive reset", 1, 1, 21);

    // transmit reset alone in mid-traffic
    worker_traffic = 1;
    wait_core(20000);
    @(negedge tx_clk);
    tx_reset = 1;
    repeat (5) @(posedge tx_clk);
    release_tx();
    wait_core(20000);
    drain();
    check(worker_tails > 0, "no tail discarded after the transmit reset");
    check_drained("transmit reset");
    mark_frames();

    // core reset while the transmitter waits with the first word of an
    // incomplete frame: that word must not start a frame after the reset
    valid_percent = 3;
    worker_min_length = 200;
    worker_max_length = 300;
    worker_traffic = 1;
    wait (worker.transmit.state == 3'd0 && worker.transmit.next_valid && worker.transmit.next_word.start &&
          !worker.tx_frame_ready);
    @(negedge core_clk);
    core_reset = 1;
    wait_core(4);
    worker_passed = 0;
    release_core();
    valid_percent = 80;
    wait_core(20000);
    drain();
    check_drained("core reset with a waiting first word");

    // repeated resets of each domain at random points of the traffic
    worker_traffic = 1;
    worker_min_length = 20;
    worker_max_length = 300;
    fork
      for (int i = 0; i < 60; i++) send_access($urandom_range(600, 64));
      for (int n = 0; n < 12; n++) begin
        wait_core($urandom_range(3000, 300));
        case (n % 3)
          0: begin
            @(negedge core_clk);
            core_reset = 1;
            wait_core($urandom_range(12, 1));
            worker_passed = 0;
            release_core();
          end
          1: begin
            @(negedge tx_clk);
            tx_reset = 1;
            repeat ($urandom_range(12, 1)) @(posedge tx_clk);
            release_tx();
          end
          default: begin
            board_reset = 1;
            #($urandom_range(100, 10));
            board_reset = 0;
          end
        endcase
      end
    join
    wait_core(5000);
    drain();
    check_drained("repeated resets");
    check_frames("repeated resets", 0, 0, 60);

    // pause: quanta of 100 hold new frames for 6,400 transmit cycles
    sent_before = event_count[CNT_PAUSE_FRAMES];
    worker_min_length = 60;
    worker_max_length = 100;
    worker_traffic = 1;
    wait_core(2000);
    send_worker_rx(48'h0180C2000001, 16'h8808, 16'h0001, 16'd100);
    pause_end = $realtime;
    starts_before = tx_starts.size();
    #(6400 * 8.0 + 2000);
    for (int i = 0; i < tx_starts.size(); i++) begin
      if (tx_starts[i] > pause_end + 100 && tx_starts[i] < pause_end + 6400 * 8.0 - 100)
        check(0, $sformatf("frame started %0.0f ns into a pause", tx_starts[i] - pause_end));
    end
    check(tx_starts.size() > starts_before && tx_starts[tx_starts.size() - 1] > pause_end + 6400 * 8.0 - 100 &&
          tx_starts[starts_before] < pause_end + 6400 * 8.0 + 1000,
          "transmission does not resume after the pause");
    check(event_count[CNT_PAUSE_FRAMES] == sent_before + 1, "PAUSE_FRAMES event");

    // pause to the station address, then cancelled by quanta 0
    send_worker_rx(station_address, 16'h8808, 16'h0001, 16'd1000);
    pause_end = $realtime;
    #20000;
    starts_before = tx_starts.size();
    send_worker_rx(48'h0180C2000001, 16'h8808, 16'h0001, 16'd0);
    #3000;
    check(tx_starts.size() > starts_before, "quanta 0 does not resume");
    for (int i = 0; i < starts_before; i++)
      if (tx_starts[i] > pause_end + 100)
        check(0, "frame started during a station-address pause");

    // frames that are not pause are discarded and counted
    sent_before = event_count[CNT_WORKER_RX_DISCARDS];
    starts_before = tx_starts.size();
    send_worker_rx(48'h0180C2000001, 16'h8808, 16'h0001, 16'd1000, 1);
    send_worker_rx(48'h0180C2000001, 16'h8808, 16'h0101, 16'd1000);
    send_worker_rx(48'h0180C2000002, 16'h8808, 16'h0001, 16'd1000);
    send_worker_rx(48'h0180C2000001, 16'h0800, 16'h0001, 16'd1000);
    #5000;
    check(tx_starts.size() > starts_before + 2, "a frame that is not pause held the transmitter");
    wait_core(100);
    check(event_count[CNT_WORKER_RX_DISCARDS] == sent_before + 4,
          $sformatf("%0d WORKER_RX_DISCARDS events", event_count[CNT_WORKER_RX_DISCARDS] - sent_before));

    // worker receive clock stops in byte 10 of a pause frame
    losses_before = event_count[CNT_WORKER_RX_CLOCK_LOSSES];
    sent_before = event_count[CNT_PAUSE_FRAMES];
    fork
      send_worker_rx(48'h0180C2000001, 16'h8808, 16'h0001, 16'd1000);
      begin
        repeat (18) @(posedge worker_rx_clk);
        worker_run = 0;
        #1500;
        check(worker.rx_reset && worker_clock_held, "worker receive side not held while its clock is stopped");
        worker_run = 1;
      end
    join
    for (int i = 0; i < 300 && worker_clock_held; i++) wait_core(100);
    check(!worker_clock_held, "worker receive side held 30,000 core cycles after its clock returned");
    repeat (3) @(posedge worker_rx_clk);
    check(!worker.rx_reset, "worker receive reset outlasts the hold");
    check(event_count[CNT_WORKER_RX_CLOCK_LOSSES] == losses_before + 1,
          $sformatf("%0d worker clock loss events", event_count[CNT_WORKER_RX_CLOCK_LOSSES] - losses_before));
    check(event_count[CNT_PAUSE_FRAMES] == sent_before && !worker.pause_active, "a cut pause frame took effect");
    send_worker_rx(48'h0180C2000001, 16'h8808, 16'h0001, 16'd0);
    wait_core(100);
    check(event_count[CNT_PAUSE_FRAMES] == sent_before + 1, "no pause frame received after the worker rejoined");
    drain();
    check_drained("pause");
    check(worker_aborted > 0, "no frame was cut by a reset");
    // an abort near a short core reset may or may not reach the counter
    check(event_count[CNT_TX_UNDERRUNS] >= worker_aborted_counted &&
          event_count[CNT_TX_UNDERRUNS] <= worker_aborted,
          $sformatf("%0d TX_UNDERRUNS events for %0d aborted frames, %0d outside a core reset",
                    event_count[CNT_TX_UNDERRUNS], worker_aborted, worker_aborted_counted));

    // Receive discards back to back. An SFD without data is a frame, so a frame
    // ends every second rx_clk cycle, 16 ns apart. The burst at 250 MHz puts
    // them 8 ns apart, closer than a core cycle, which the receiver cannot do
    // at the RGMII rate but the crossing carries up to seven at a time.
    foreach (discard_half[k]) begin
      worker_half = discard_half[k];
      repeat (20) worker_byte(8'h00, 0);
      sent_before = event_count[CNT_WORKER_RX_DISCARDS];
      for (int i = 0; i < 20; i++) begin
        worker_byte(8'hD5, 1);
        worker_byte(8'h00, 0);
      end
      repeat (20) worker_byte(8'h00, 0);
      wait_core(100);
      check(event_count[CNT_WORKER_RX_DISCARDS] == sent_before + 20,
            $sformatf("%0d WORKER_RX_DISCARDS events for 20 frames ending %0.0f ns apart",
                      event_count[CNT_WORKER_RX_DISCARDS] - sent_before, 4 * discard_half[k]));
    end
    worker_half = 4.0004;

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "mac_tb failed");
    $finish;
  end

endmodule
