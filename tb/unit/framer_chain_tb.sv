`timescale 1ns/1ps

module framer_chain_tb;
  import steer_pkg::*;

  logic core_clk = 0;
  logic core_reset = 1;
  always #5.555 core_clk = ~core_clk;

  buffer_write_t [3:0] write;
  logic [3:0]          write_valid;
  logic [3:0]          write_ready;
  cell_t [3:0]         alloc_cell;
  logic [3:0]          alloc_valid;
  logic [3:0]          alloc_take;
  cell_t [3:0]         link_cell;
  cell_t [3:0]         link_next;
  logic [3:0]          link_valid;
  logic [3:0][13:0]    read_addr;
  logic [3:0]          read_valid;
  logic [3:0]          read_ready;
  logic [71:0]         read_data;
  cell_t               read_link;
  logic [3:0]          read_data_valid;
  free_request_t [9:0] free_request;
  logic [9:0]          free_valid;
  logic [9:0]          free_ready;
  logic [11:0]         free_cells;

  descriptor_t descriptor;
  logic        descriptor_valid;
  fifo_word_t  tx_word;
  logic        tx_valid;
  logic        tx_ready;
  logic [15:0] accepted_count;
  logic [15:0] checked_count;
  logic [15:0] passed_count;
  logic [7:0]  events;
  logic        epoch_write_valid;
  logic [10:0] port_share = 11'd2047;
  logic        idle;
  logic        other_readers;
  queue_t      epoch_queue;
  epoch_t      epoch_value;

  packet_buffer buffer (
    .core_clk, .core_reset, .write, .write_valid, .write_ready, .alloc_cell, .alloc_valid,
    .alloc_take, .link_cell, .link_next, .link_valid,
    .reassembly_link_cell(cell_t'(0)), .reassembly_link_next(cell_t'(0)), .reassembly_link_valid(1'b0),
    .reassembly_link_ready(), .read_addr, .read_valid, .read_ready,
    .read_data, .read_link, .read_data_valid, .free_request, .free_valid, .free_ready, .free_cells
  );

  framer #(.PORT(0)) dut (
    .core_clk, .core_reset,
    .enable(1'b1), .port_share(port_share), .steer_ethertype(16'h88B5),
    .destination(48'h026662000000), .source(48'h026662000100),
    .descriptor, .descriptor_valid, .epoch_write_valid, .epoch_queue, .epoch_value,
    .read_addr(read_addr[0]), .read_valid(read_valid[0]), .read_ready(read_ready[0]),
    .read_data, .read_link, .read_data_valid(read_data_valid[0]),
    .free_request(free_request[4]), .free_valid(free_valid[4]), .free_ready(free_ready[4]),
    .tx_word, .tx_valid, .tx_ready, .accepted_count, .checked_count, .passed_count, .idle, .events
  );

  // The other three read ports keep the read port busy when asked to. They read
  // a one-cell chain of their own, taken after reset and freed at the end, since
  // a reader may only read cells of its own chain.
  cell_t reader_cell;
  logic  reader_free;

  assign read_valid[3:1] = {3{other_readers}};
  assign read_addr[3:1]  = {3{reader_cell, 3'd0}};
  assign write[3:1]       = '0;
  assign write_valid[3:1] = '0;
  assign alloc_take[3:1]  = '0;
  assign link_valid[3:1]  = '0;
  assign link_cell[3:1]   = '0;
  assign link_next[3:1]   = '0;

  always_comb begin
    free_valid = '0;
    free_request = '0;
    free_valid[0] = reader_free;
    free_request[0] = '{count: 6'd1, first_cell: reader_cell};
    free_valid[4] = dut.free_valid;
    free_request[4] = dut.free_request;
  end

  int passed = 0;
  int failed = 0;
  byte expected [$][$];
  byte received [$];
  int  random_state = 7;
  int  tail_drops = 0;
  int  stale = 0;
  longint cycle = 0;
  longint frame_end_cycle = 0;
  longint descriptor_cycle = 0;
  longint start_cycles [$];

  always @(posedge core_clk) cycle++;

  function automatic int next_random();
    random_state = random_state * 1103515245 + 12345;
    return (random_state >>> 8) & 32'h7fffff;
  endfunction

  always @(posedge core_clk) begin
    if (events[CNT_TAIL_DROPS]) tail_drops++;
    if (events[CNT_STALE_EPOCH]) stale++;
  end

  task automatic take_cell(output cell_t taken);
    while (!alloc_valid[0]) @(posedge core_clk);
    taken = alloc_cell[0];
    alloc_take[0] <= 1'b1;
    @(posedge core_clk);
    alloc_take[0] <= 1'b0;
  endtask

  // one link write, spaced so that the link port of writer 0 is served before the next
  task automatic put_link(input cell_t from, input cell_t to);
    link_cell[0] <= from;
    link_next[0] <= to;
    link_valid[0] <= 1'b1;
    @(posedge core_clk);
    link_valid[0] <= 1'b0;
    repeat (4) @(posedge core_clk);
  endtask

  task automatic put_word(input cell_t target, input int word, input logic [71:0] data);
    write[0].addr <= {target, 3'(word)};
    write[0].data <= data;
    write_valid[0] <= 1'b1;
    do @(posedge core_clk); while (!write_ready[0]);
    write_valid[0] <= 1'b0;
  endtask

  // Stores the tag word and the stream as segments of the given byte sizes: the first
  // from word 1 of its first cell, the others from word 0 of a cell of their own, each
  // segment's last cell linked to the next segment's first cell.
  task automatic store_chain(input byte tag [$], input byte stream [$], input int sizes [$],
                             output cell_t first, output int cells);
    cell_t current;
    cell_t previous;
    int    word;
    int    position;
    logic [71:0] data;
    cells = 0;
    position = 0;
    foreach (sizes[segment]) begin
      int words;
      previous = current;
      take_cell(current);
      cells++;
      if (segment == 0) begin
        first = current;
        for (int lane = 0; lane < 8; lane++) data[8*lane +: 8] = tag[lane];
        data[71:64] = '0;
        put_word(current, 0, data);
        word = 1;
      end else begin
        put_link(previous, current);
        word = 0;
      end
      words = (sizes[segment] + 7) / 8;
      for (int index = 0; index < words; index++) begin
        if (word == 8) begin
          previous = current;
          take_cell(current);
          cells++;
          put_link(previous, current);
          word = 0;
        end
        data = '0;
        for (int lane = 0; lane < 8; lane++)
          data[8*lane +: 8] = (8*index + lane < sizes[segment]) ? stream[position + 8*index + lane] : 8'h00;
        if (index == words - 1) begin
          if (segment == sizes.size() - 1) begin
            data[WORD_FRAME_END] = 1'b1;
            data[WORD_COUNT +: 3] = 3'(sizes[segment] - 8*index - 1);
          end else begin
            data[WORD_SEGMENT_END] = 1'b1;
          end
        end
        put_word(current, word, data);
        word++;
      end
      position += sizes[segment];
    end
  endtask

  task automatic send(input byte stream [$], input int sizes [$], input int offset,
                      input logic corrected, input queue_t queue, input logic sent);
    byte   tag [$];
    byte   want [$];
    cell_t first;
    int    cells;
    int    length;
    tag = {};
    for (int lane = 0; lane < 8; lane++) tag.push_back(byte'(next_random()));
    store_chain(tag, stream, sizes, first, cells);
    length = 8 + stream.size() - offset;
    if (sent) begin
      want = {8'h02, 8'h66, 8'h62, 8'h00, 8'h00, 8'h00, 8'h02, 8'h66, 8'h62, 8'h00, 8'h01, 8'h00, 8'h88, 8'hB5};
      foreach (tag[lane]) want.push_back(tag[lane]);
      for (int index = offset; index < stream.size(); index++) want.push_back(stream[index]);
      want[14][0] = corrected;
      expected.push_back(want);
    end
    descriptor <= '{epoch: '0, corrected: corrected, start_offset: 6'(offset), chain_cells: 6'(cells),
                    length: 11'(length), first_cell: first, queue: queue, seq: '0};
    descriptor_valid <= 1'b1;
    descriptor_cycle = cycle;
    @(posedge core_clk);
    descriptor_valid <= 1'b0;
  endtask

  function automatic void random_stream(output byte stream [$], input int size);
    stream = {};
    for (int index = 0; index < size; index++) stream.push_back(byte'(next_random()));
  endfunction

  // collect transmitted frames
  always @(posedge core_clk) begin
    if (tx_valid && tx_ready) begin
      int bytes;
      bytes = tx_word.last ? int'(tx_word.count) + 1 : 4;
      if (tx_word.start) begin
        received = {};
        start_cycles.push_back(cycle);
      end
      for (int lane = 0; lane < bytes; lane++)
        received.push_back(tx_word.data[8*lane +: 8]);
      if (tx_word.last) begin
        frame_end_cycle = cycle;
        if (expected.size() == 0) begin
          failed++;
          $display("unexpected frame of %0d bytes", received.size());
        end else begin
          byte want [$];
          want = expected.pop_front();
          if (want == received) passed++;
          else begin
            int shown;
            shown = 0;
            failed++;
            $display("frame mismatch: %0d bytes expected, %0d received", want.size(), received.size());
            for (int index = 0; index < want.size() && index < received.size() && shown < 8; index++)
              if (want[index] != received[index]) begin
                $display("  byte %0d: expected %02x received %02x", index, want[index], received[index]);
                shown++;
              end
          end
        end
      end
    end
  end

  task automatic drain();
    int waited;
    waited = 0;
    while ((expected.size() != 0 || !idle) && waited < 200000) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (50) @(posedge core_clk);
  endtask

  task automatic check(input string name, input logic ok);
    if (ok) passed++;
    else begin
      failed++;
      $display("fail: %s", name);
    end
  endtask

  // cycles from the descriptor to the last output word, the port otherwise idle
  task automatic timed(input byte stream [$], input int sizes [$], input int offset, output longint cycles);
    drain();
    send(stream, sizes, offset, 1'b0, 8'd3, 1'b1);
    drain();
    cycles = frame_end_cycle - descriptor_cycle;
  endtask

  initial begin
    byte stream [$];
    int  sizes [$];
    longint plain_cycles;
    longint split_cycles;
    longint word7_cycles;

    write_valid[0] = 0;
    alloc_take[0] = 0;
    link_valid[0] = 0;
    link_cell[0] = 0;
    link_next[0] = 0;
    write[0] = '0;
    descriptor_valid = 0;
    descriptor = '0;
    epoch_write_valid = 0;
    epoch_queue = '0;
    epoch_value = '0;
    other_readers = 0;
    reader_cell = '0;
    reader_free = 0;
    tx_ready = 1;
    repeat (5) @(posedge core_clk);
    core_reset <= 0;
    repeat (300) @(posedge core_clk);
    take_cell(reader_cell);

    // chains of one segment at every offset of the first word and of the cell boundary
    for (int offset = 0; offset < 64; offset++) begin
      random_stream(stream, offset + 1 + next_random() % 200);
      send(stream, '{stream.size()}, offset, offset % 2 == 1, 8'd1, 1'b1);
      tx_ready <= (next_random() % 3) != 0;
    end
    drain();

    // segments that end in word 7, in word 0, of one word, and a first segment of headers only
    random_stream(stream, 56 + 64 + 8 + 100);
    send(stream, '{56, 64, 8, 100}, 5, 1'b0, 8'd2, 1'b1);
    random_stream(stream, 64 + 8 + 8 + 8 + 13);
    send(stream, '{64, 8, 8, 8, 13}, 63, 1'b1, 8'd2, 1'b1);
    random_stream(stream, 24 + 8 + 300);
    send(stream, '{24, 8, 300}, 24, 1'b0, 8'd2, 1'b1);
    random_stream(stream, 48 + 1);
    send(stream, '{48, 1}, 48, 1'b0, 8'd2, 1'b1);
    random_stream(stream, 16 + 16 + 7);
    send(stream, '{16, 16, 7}, 15, 1'b0, 8'd2, 1'b1);
    drain();

    // random datagrams of up to eight segments, with stalls on both sides
    for (int frame = 0; frame < 300; frame++) begin
      int segments;
      int total;
      int offset;
      other_readers <= frame % 4 == 1;
      segments = 1 + next_random() % 8;
      sizes = {};
      total = 0;
      for (int segment = 0; segment < segments; segment++) begin
        int size;
        if (segment == segments - 1) size = 1 + next_random() % 200;
        else size = 8 * (1 + next_random() % (segment == 0 ? 24 : 25));
        sizes.push_back(size);
        total += size;
      end
      offset = next_random() % 64;
      if (offset > sizes[0]) offset = sizes[0];
      if (offset == total) offset = total - 1;
      random_stream(stream, total);
      send(stream, sizes, offset, frame % 5 == 0, 8'(frame), 1'b1);
      tx_ready <= (next_random() % 4) != 0;
    end
    other_readers <= 1'b0;
    tx_ready <= 1'b1;
    drain();
    check("every chain freed after the random datagrams", free_cells == 12'd2047);

    // a stale epoch frees chain_cells cells, more than its length needs
    epoch_write_valid <= 1'b1;
    epoch_queue <= 8'd200;
    epoch_value <= 4'd1;
    @(posedge core_clk);
    epoch_write_valid <= 1'b0;
    random_stream(stream, 8 * 4 + 30);
    send(stream, '{8, 8, 8, 8, 30}, 3, 1'b0, 8'd200, 1'b0);
    drain();
    check("stale epoch discarded", stale == 1);
    check("stale epoch chain freed", free_cells == 12'd2047);

    // the share counts chain_cells: two chains of five cells and 50 bytes in a share of 8
    port_share <= 11'd8;
    tx_ready <= 1'b0;
    random_stream(stream, 40);
    send(stream, '{8, 8, 8, 8, 8}, 0, 1'b0, 8'd4, 1'b1);
    random_stream(stream, 40);
    send(stream, '{8, 8, 8, 8, 8}, 0, 1'b0, 8'd4, 1'b0);
    repeat (20) @(posedge core_clk);
    check("tail drop on chain cells", tail_drops == 1);
    tx_ready <= 1'b1;
    drain();
    check("tail-dropped chain freed", free_cells == 12'd2047);

    // a chain that fills the share exactly is taken, one cell more is not, nor a chain larger than the share
    port_share <= 11'd10;
    tx_ready <= 1'b0;
    random_stream(stream, 40);
    send(stream, '{8, 8, 8, 8, 8}, 0, 1'b0, 8'd4, 1'b1);
    random_stream(stream, 40);
    send(stream, '{8, 8, 8, 8, 8}, 0, 1'b0, 8'd4, 1'b1);
    random_stream(stream, 8);
    send(stream, '{8}, 0, 1'b0, 8'd4, 1'b0);
    repeat (20) @(posedge core_clk);
    check("share filled exactly", tail_drops == 2 && accepted_count - checked_count <= 16'd2);
    tx_ready <= 1'b1;
    drain();
    random_stream(stream, 88);
    send(stream, '{8, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8}, 0, 1'b0, 8'd4, 1'b0);
    drain();
    check("chain larger than the share", tail_drops == 3);
    check("chains freed after the share cases", free_cells == 12'd2047);
    port_share <= 11'd2047;

    // cost of a segment end, port alone and with three other readers
    for (int load = 0; load < 2; load++) begin
      other_readers <= load == 1;
      random_stream(stream, 7 * 24 + 100);
      timed(stream, '{7 * 24 + 100}, 20, plain_cycles);
      timed(stream, '{24, 24, 24, 24, 24, 24, 24, 100}, 20, split_cycles);
      random_stream(stream, 7 * 64 + 8 + 100);
      timed(stream, '{56, 64, 64, 64, 64, 64, 64, 116}, 20, word7_cycles);
      begin
        longint reference;
        byte same [$];
        same = stream;
        timed(same, '{7 * 64 + 8 + 100}, 20, reference);
        $display("%s: 268 bytes in one segment %0d cycles, in eight %0d cycles (%.1f a segment end); 564 bytes in one %0d, in eight ending in word 7 %0d",
                 load ? "three other readers" : "port alone", plain_cycles, split_cycles,
                 real'(split_cycles - plain_cycles) / 7.0, reference, word7_cycles);
        check("segments ending in word 7 cost nothing", word7_cycles == reference);
      end
    end
    // Back to back with three other readers, the port must start frames no further apart
    // than their time on the wire: 60 bytes and 1,622 bytes, each with FCS, preamble and
    // gap, at 8 ns a byte and 90 MHz.
    tx_ready <= 1'b0;
    for (int frame = 0; frame < 20; frame++) begin
      random_stream(stream, 38);
      send(stream, '{38}, 0, 1'b0, 8'd5, 1'b1);
    end
    for (int frame = 0; frame < 4; frame++) begin
      random_stream(stream, 63 + 1600);
      send(stream, '{208, 208, 208, 208, 208, 208, 208, 207}, 63, 1'b0, 8'd6, 1'b1);
    end
    start_cycles = {};
    tx_ready <= 1'b1;
    drain();
    begin
      real minimum;
      real full;
      minimum = real'(start_cycles[19] - start_cycles[1]) / 18.0;
      full = real'(start_cycles[23] - start_cycles[21]) / 2.0;
      $display("back to back with three other readers: %.2f cycles a minimum-size frame (wire %.2f), %.1f cycles a datagram of 1,608 bytes in eight segments at offset 63 (wire %.1f)",
               minimum, 84 * 0.72, full, 1646 * 0.72);
      check("minimum-size frames at line rate", minimum <= 84 * 0.72);
      check("full-size datagrams at line rate", full <= 1646 * 0.72);
    end
    other_readers <= 1'b0;
    drain();

    check("all frames sent", expected.size() == 0);
    while (!free_ready[0]) @(posedge core_clk);
    reader_free <= 1'b1;
    @(posedge core_clk);
    reader_free <= 1'b0;
    repeat (10) @(posedge core_clk);
    check("free list full", free_cells == 12'd2048);
    check("every descriptor checked", accepted_count == checked_count);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "framer_chain_tb failed");
    $finish;
  end

endmodule
