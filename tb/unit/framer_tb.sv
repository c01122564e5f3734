`timescale 1ns/1ps

module framer_tb;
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
  int          tail_drops = 0;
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
    .tx_word, .tx_valid, .tx_ready, .accepted_count, .checked_count, .passed_count, .idle(), .events
  );

  assign read_addr[3:1]  = '0;
  assign read_valid[3:1] = '0;
  assign write[3:1]       = '0;
  assign write_valid[3:1] = '0;
  assign alloc_take[3:1]  = '0;
  assign link_valid[3:1]  = '0;
  assign link_cell[3:1]   = '0;
  assign link_next[3:1]   = '0;

  always_comb begin
    free_valid = '0;
    free_request = '0;
    free_valid[4] = dut.free_valid;
    free_request[4] = dut.free_request;
  end

  int passed = 0;
  int failed = 0;
  byte expected [$][$];
  byte received [$];
  int  random_state = 1;

  function automatic int next_random();
    random_state = random_state * 1103515245 + 12345;
    return (random_state >>> 8) & 32'h7fffff;
  endfunction

  // store one frame through writer 0 and return its first cell
  task automatic store_frame(input byte bytes [$], output cell_t first);
    int words;
    cell_t current;
    words = (bytes.size() + 7) / 8;
    for (int word = 0; word < words; word++) begin
      if (word % 8 == 0) begin
        cell_t previous;
        previous = current;
        while (!alloc_valid[0]) @(posedge core_clk);
        current = alloc_cell[0];
        alloc_take[0] <= 1'b1;
        if (word != 0) begin
          link_cell[0] <= previous;
          link_next[0] <= current;
          link_valid[0] <= 1'b1;
        end
        @(posedge core_clk);
        alloc_take[0] <= 1'b0;
        link_valid[0] <= 1'b0;
        if (word == 0)
          first = current;
      end
      write[0].addr <= {current, 3'(word % 8)};
      for (int lane = 0; lane < 8; lane++)
        write[0].data[8*lane +: 8] <= (8*word + lane < bytes.size()) ? bytes[8*word + lane] : 8'h00;
      write[0].data[71:64] <= '0;
      write_valid[0] <= 1'b1;
      do @(posedge core_clk); while (!write_ready[0]);
      write_valid[0] <= 1'b0;
    end
  endtask

  always @(posedge core_clk)
    if (events[CNT_TAIL_DROPS]) tail_drops++;

  // every check is counted with its outcome in the same cycle
  logic [15:0] last_checked = '0;
  logic [15:0] last_passed  = '0;
  int          count_errors = 0;

  always @(posedge core_clk) begin
    if (!core_reset) begin
      if (checked_count - last_checked != passed_count - last_passed + 16'(events[CNT_STALE_EPOCH])) begin
        count_errors++;
        $display("checked count %0d to %0d, passed count %0d to %0d, stale %0d", last_checked, checked_count,
                 last_passed, passed_count, events[CNT_STALE_EPOCH]);
      end
      if (16'(accepted_count - checked_count) >= 16'h8000) begin
        count_errors++;
        $display("checked count %0d above accepted count %0d", checked_count, accepted_count);
      end
    end
    last_checked <= checked_count;
    last_passed  <= passed_count;
  end

  // collect transmitted frames
  always @(posedge core_clk) begin
    if (tx_valid && tx_ready) begin
      int bytes;
      bytes = tx_word.last ? int'(tx_word.count) + 1 : 4;
      if (tx_word.start)
        received = {};
      for (int lane = 0; lane < bytes; lane++)
        received.push_back(tx_word.data[8*lane +: 8]);
      if (tx_word.last) begin
        if (expected.size() == 0) begin
          failed++;
          $display("unexpected frame of %0d bytes", received.size());
        end else begin
          byte want [$];
          want = expected.pop_front();
          if (want == received) passed++;
          else begin
            failed++;
            $display("frame mismatch: %0d bytes expected, %0d received", want.size(), received.size());
            for (int index = 0; index < want.size() && index < received.size(); index++)
              if (want[index] != received[index])
                $display("  byte %0d: expected %02x received %02x", index, want[index], received[index]);
          end
        end
      end
    end
  end


  // reassembled chains: each segment from word 0 of a cell of its own, the cells joined by links
  int chain_of [int];

  task automatic store_chain(input byte segments [$][$], output cell_t first, output int cells);
    cell_t current;
    bit    started;
    started = 0;
    cells = 0;
    foreach (segments[index]) begin
      int words;
      bit last_segment;
      last_segment = index == segments.size() - 1;
      words = (segments[index].size() + 7) / 8;
      for (int word = 0; word < words; word++) begin
        int valid;
        if (word % 8 == 0) begin
          cell_t previous;
          previous = current;
          while (!alloc_valid[0]) @(posedge core_clk);
          current = alloc_cell[0];
          alloc_take[0] <= 1'b1;
          if (started) begin
            link_cell[0] <= previous;
            link_next[0] <= current;
            link_valid[0] <= 1'b1;
          end
          @(posedge core_clk);
          alloc_take[0] <= 1'b0;
          link_valid[0] <= 1'b0;
          if (!started) first = current;
          started = 1;
          cells++;
          // one link of a writer at a time in the packet buffer
          repeat (4) @(posedge core_clk);
        end
        valid = segments[index].size() - 8 * word;
        if (valid > 8) valid = 8;
        write[0].addr <= {current, 3'(word % 8)};
        write[0].data <= '0;
        for (int lane = 0; lane < 8; lane++)
          write[0].data[8*lane +: 8] <= lane < valid ? segments[index][8*word + lane] : 8'h00;
        if (word == words - 1 && !last_segment) write[0].data[WORD_SEGMENT_END] <= 1'b1;
        if (word == words - 1 && last_segment) begin
          write[0].data[WORD_FRAME_END] <= 1'b1;
          write[0].data[WORD_COUNT +: 3] <= 3'(valid - 1);
        end
        write_valid[0] <= 1'b1;
        do @(posedge core_clk); while (!write_ready[0]);
        write_valid[0] <= 1'b0;
      end
    end
  endtask

  // a datagram of the given segment lengths (bytes after the tag in the first), its expected output pushed
  task automatic send_datagram(input int start_offset, input int lengths [$], input logic corrected, input int queue,
                               input bit expect_output);
    byte segments [$][$];
    byte packet [$];
    byte want [$];
    cell_t first;
    int cells;
    int length;
    segments = {};
    packet = {};
    foreach (lengths[index]) begin
      byte bytes [$];
      bytes = {};
      if (index == 0)
        for (int lane = 0; lane < 8; lane++) bytes.push_back(byte'(next_random()));
      for (int at = 0; at < lengths[index]; at++) begin
        byte value;
        value = byte'(next_random());
        bytes.push_back(value);
        if (index > 0 || at >= start_offset) packet.push_back(value);
      end
      segments.push_back(bytes);
    end
    length = 8 + packet.size();
    store_chain(segments, first, cells);
    want = {8'h02, 8'h66, 8'h62, 8'h00, 8'h00, 8'h00, 8'h02, 8'h66, 8'h62, 8'h00, 8'h01, 8'h00, 8'h88, 8'hB5};
    for (int lane = 0; lane < 8; lane++) want.push_back(segments[0][lane]);
    want[14][0] = corrected;
    foreach (packet[index]) want.push_back(packet[index]);
    if (expect_output) expected.push_back(want);
    chain_of[int'(first)] = cells;
    descriptor <= '{epoch: '0, corrected: corrected, start_offset: 6'(start_offset), chain_cells: 6'(cells),
                    length: 11'(length), first_cell: first, queue: 8'(queue), seq: 16'(next_random())};
    descriptor_valid <= 1'b1;
    @(posedge core_clk);
    descriptor_valid <= 1'b0;
  endtask

  // every free of the framer carries the chain cells of its descriptor
  int chain_free_errors = 0;
  int chain_frees = 0;

  always @(posedge core_clk)
    if (free_valid[4] && free_ready[4] && chain_of.exists(int'(free_request[4].first_cell))) begin
      chain_frees++;
      if (int'(free_request[4].count) != chain_of[int'(free_request[4].first_cell)]) begin
        chain_free_errors++;
        $display("free of chain %0d with %0d cells, its descriptor has %0d", free_request[4].first_cell,
                 free_request[4].count, chain_of[int'(free_request[4].first_cell)]);
      end
      chain_of.delete(int'(free_request[4].first_cell));
    end

  task automatic wait_sent(input int limit, input string what);
    int waited;
    waited = 0;
    while (expected.size() != 0 && waited < limit) begin
      @(posedge core_clk);
      tx_ready <= (next_random() % 4) != 0;
      waited++;
    end
    repeat (200) @(posedge core_clk);
    if (expected.size() != 0) begin
      failed++;
      $display("%s: %0d frames not transmitted", what, expected.size());
      expected = {};
    end
  endtask

  // segment lengths whose last words fall in the given word positions of their cells
  function automatic void segment_lengths(input int start_offset, input int segments, input int first_position,
                                          output int lengths [$]);
    lengths = {};
    for (int index = 0; index < segments; index++) begin
      int position;
      int words;
      position = (first_position + 3 * index) % 8;
      words = 8 * (next_random() % 3) + position + 1;
      if (index == 0) begin
        // word 0 holds the tag, and the packet starts within the segment
        if (words < 2) words += 8;
        while (8 * (words - 1) <= start_offset) words += 8;
        lengths.push_back(8 * (words - 1));
      end else if (index == segments - 1)
        lengths.push_back(8 * (words - 1) + 1 + next_random() % 8);
      else
        lengths.push_back(8 * words);
    end
  endfunction

  initial begin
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
    tx_ready = 1;
    repeat (5) @(posedge core_clk);
    core_reset <= 0;
    repeat (5) @(posedge core_clk);

    for (int frame = 0; frame < 60; frame++) begin
      byte stored [$];
      byte want [$];
      cell_t first;
      int length;
      logic corrected;
      length = 8 + (frame < 10 ? frame : next_random() % 1590);
      corrected = frame % 3 == 0;
      stored = {};
      for (int index = 0; index < length; index++)
        stored.push_back(byte'(next_random()));
      store_frame(stored, first);
      want = {8'h02, 8'h66, 8'h62, 8'h00, 8'h00, 8'h00, 8'h02, 8'h66, 8'h62, 8'h00, 8'h01, 8'h00, 8'h88, 8'hB5};
      foreach (stored[index]) want.push_back(stored[index]);
      want[14][0] = corrected;
      expected.push_back(want);
      descriptor <= '{epoch: '0, corrected: corrected, start_offset: '0, chain_cells: cell_count(11'(length)),
                      length: 11'(length), first_cell: first, queue: 8'(frame), seq: 16'(frame)};
      descriptor_valid <= 1'b1;
      @(posedge core_clk);
      descriptor_valid <= 1'b0;
      tx_ready <= (next_random() % 4) != 0;
    end

    // a stale epoch is discarded
    epoch_write_valid <= 1'b1;
    epoch_queue <= 8'd200;
    epoch_value <= 4'd1;
    @(posedge core_clk);
    epoch_write_valid <= 1'b0;
    begin
      byte stored [$];
      cell_t first;
      stored = {};
      for (int index = 0; index < 100; index++) stored.push_back(8'h55);
      store_frame(stored, first);
      descriptor <= '{epoch: '0, corrected: 1'b0, start_offset: '0, chain_cells: 6'd2, length: 11'd100,
                      first_cell: first, queue: 8'd200, seq: 16'd0};
      descriptor_valid <= 1'b1;
      @(posedge core_clk);
      descriptor_valid <= 1'b0;
    end

    repeat (20000) begin
      @(posedge core_clk);
      tx_ready <= (next_random() % 4) != 0;
    end

    // over the share the tail is dropped and its cells are freed
    port_share <= 11'd20;
    tx_ready <= 1'b0;
    for (int frame = 0; frame < 3; frame++) begin
      byte stored [$];
      byte want [$];
      cell_t first;
      stored = {};
      for (int index = 0; index < 600; index++) stored.push_back(byte'(frame));
      store_frame(stored, first);
      if (frame < 2) begin
        want = {8'h02, 8'h66, 8'h62, 8'h00, 8'h00, 8'h00, 8'h02, 8'h66, 8'h62, 8'h00, 8'h01, 8'h00, 8'h88, 8'hB5};
        foreach (stored[index]) want.push_back(stored[index]);
        want[14][0] = 1'b0;
        expected.push_back(want);
      end
      descriptor <= '{epoch: '0, corrected: 1'b0, start_offset: '0, chain_cells: 6'd10, length: 11'd600,
                      first_cell: first, queue: 8'd1, seq: 16'(frame)};
      descriptor_valid <= 1'b1;
      @(posedge core_clk);
      descriptor_valid <= 1'b0;
    end
    // the tail drop does not count the frame still waiting for its check
    repeat (10) @(posedge core_clk);
    if (tail_drops != 1 || accepted_count - checked_count != 16'd1) begin
      failed++;
      $display("with a frame waiting: %0d tail drops, accepted %0d, checked %0d", tail_drops,
               accepted_count, checked_count);
    end else passed++;
    repeat (20000) begin
      @(posedge core_clk);
      tx_ready <= (next_random() % 4) != 0;
    end
    if (tail_drops != 1) begin
      failed++;
      $display("%0d tail drops, expected 1", tail_drops);
    end else passed++;
    if (expected.size() != 0) begin
      failed++;
      $display("%0d frames not transmitted", expected.size());
    end
    if (free_cells != 12'd2048) begin
      failed++;
      $display("free cells %0d, expected 2048", free_cells);
    end else passed++;
    if (accepted_count != 16'd63 || checked_count != 16'd63 || count_errors != 0) begin
      failed++;
      $display("accepted count %0d, checked count %0d, expected 63, %0d count errors", accepted_count,
               checked_count, count_errors);
    end else passed++;
    if (passed_count != 16'd62) begin
      failed++;
      $display("passed count %0d, expected 62", passed_count);
    end else passed++;

    // reassembled datagrams: start offsets 0 to 63, up to eight segments, segment ends in every word of a cell
    port_share <= 11'd2047;
    tail_drops = 0;
    for (int offset = 0; offset < 64; offset++) begin
      int lengths [$];
      segment_lengths(offset, 1 + offset % 8, offset / 8, lengths);
      send_datagram(offset, lengths, offset % 5 == 0, offset, 1);
      if (offset % 4 == 3) wait_sent(20000, "start offsets");
    end
    wait_sent(20000, "start offsets");

    // random chains between unfragmented frames, with transmit stalls
    for (int frame = 0; frame < 150; frame++) begin
      int lengths [$];
      if (frame % 3 == 0) begin
        byte stored [$];
        byte want [$];
        cell_t first;
        int length;
        length = 8 + next_random() % 1500;
        stored = {};
        for (int index = 0; index < length; index++) stored.push_back(byte'(next_random()));
        store_frame(stored, first);
        want = {8'h02, 8'h66, 8'h62, 8'h00, 8'h00, 8'h00, 8'h02, 8'h66, 8'h62, 8'h00, 8'h01, 8'h00, 8'h88, 8'hB5};
        foreach (stored[index]) want.push_back(stored[index]);
        want[14][0] = 1'b0;
        expected.push_back(want);
        chain_of[int'(first)] = cell_count(11'(length));
        descriptor <= '{epoch: '0, corrected: 1'b0, start_offset: '0, chain_cells: cell_count(11'(length)),
                        length: 11'(length), first_cell: first, queue: 8'd3, seq: 16'(frame)};
        descriptor_valid <= 1'b1;
        @(posedge core_clk);
        descriptor_valid <= 1'b0;
      end else begin
        int offset;
        offset = next_random() % 64;
        segment_lengths(offset, 1 + next_random() % 8, next_random() % 8, lengths);
        send_datagram(offset, lengths, frame % 2 == 0, 4, 1);
      end
      if (frame % 6 == 5) wait_sent(40000, "random chains");
    end
    wait_sent(40000, "random chains");

    // PORT_SHARE counts chain cells: 8 and 8 fill a share of 16, one more cell is a tail drop
    port_share <= 11'd16;
    tx_ready <= 1'b0;
    begin
      int lengths [$];
      lengths = {16, 64, 64, 64, 64, 64, 64, 20};
      send_datagram(8, lengths, 1'b0, 9, 1);
      send_datagram(8, lengths, 1'b0, 9, 1);
      lengths = {8};
      send_datagram(0, lengths, 1'b0, 9, 0);
      repeat (50) @(posedge core_clk);
      tx_ready <= 1'b1;
      wait_sent(40000, "port share");
    end
    if (tail_drops != 1) begin
      failed++;
      $display("share of 16 with chains of 8, 8 and 1 cells: %0d tail drops, expected 1", tail_drops);
    end else passed++;
    port_share <= 11'd2047;

    if (chain_free_errors != 0 || chain_of.size() != 0) begin
      failed++;
      $display("%0d frees with other than the chain cells, %0d chains not freed", chain_free_errors, chain_of.size());
    end else passed++;
    if (free_cells != 12'd2048) begin
      failed++;
      $display("free cells %0d after the chains, expected 2048", free_cells);
    end else passed++;
    $display("%0d chains freed with their chain cells", chain_frees);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "framer_tb failed");
    $finish;
  end

endmodule
