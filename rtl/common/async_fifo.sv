module async_fifo #(
  parameter int WIDTH         = 36,
  parameter int ADDR_BITS     = 9,
  parameter bit FIXED_LATENCY = 1'b0
) (
  input  logic                 write_clk,
  input  logic                 write_reset,
  input  logic [WIDTH-1:0]     write_data,
  input  logic                 write_valid,
  output logic                 write_ready,
  input  logic                 write_mark,
  output logic                 write_held,
  output logic [ADDR_BITS:0]   write_used,

  input  logic                 read_clk,
  input  logic                 read_reset,
  output logic [WIDTH-1:0]     read_data,
  output logic                 read_valid,
  input  logic                 read_ready,
  output logic                 read_data_valid,
  input  logic                 read_mark,
  output logic                 read_marked,
  output logic                 read_held
);

  localparam int DEPTH  = 1 << ADDR_BITS;
  localparam int P      = ADDR_BITS + 1;
  localparam int SETTLE = 3;

  function automatic logic [P-1:0] to_gray(input logic [P-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [P-1:0] to_binary(input logic [P-1:0] gray);
    logic [P-1:0] value;
    value[P-1] = gray[P-1];
    for (int i = P - 2; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // pair reset
  // A side in reset is busy and holds the other side through a two-flop
  // synchronizer. Pointers cross through three flops, so a pointer that jumped
  // to zero is seen no earlier than the hold. After its own reset the busy side
  // toggles its token. The held side echoes it once it has been held for two
  // cycles, and the busy side stays busy for SETTLE cycles after the echo, so
  // each side has seen the other's zero pointers before either runs. A stopped
  // clock on either side keeps both sides held.
  logic       write_busy;
  logic       write_pending;
  logic       write_toggle;
  logic [1:0] write_settle;
  logic       write_peer_seen;
  logic       write_hold;
  logic [1:0] write_hold_delay;
  logic       read_busy;
  logic       read_pending;
  logic       read_toggle;
  logic [1:0] read_settle;
  logic       read_peer_seen;
  logic       read_hold;
  logic [1:0] read_hold_delay;

  // tokens and echoes have no reset: a reset would read as a new request
  /* verilator lint_off PROCASSINIT */
  logic       write_token = 1'b0;
  logic       read_token  = 1'b0;
  logic       write_echo  = 1'b0;
  logic       read_echo   = 1'b0;
  logic [1:0] read_token_chain  = '0;
  logic [1:0] read_echo_chain   = '0;
  logic [1:0] write_token_chain = '0;
  logic [1:0] write_echo_chain  = '0;
  /* verilator lint_on PROCASSINIT */

  // write side of the handshake
  sync_bit read_busy_sync (
    .clk   (write_clk),
    .reset (1'b0),
    .d     (read_busy),
    .q     (write_peer_seen)
  );

  // The hold is registered, a cycle after busy or the peer's busy, so that the
  // ready and valid of both sides come from flops.
  always_ff @(posedge write_clk or posedge write_reset)
    if (write_reset) write_hold <= 1'b1;
    else write_hold <= write_busy || write_peer_seen;

  assign write_held = write_hold;

  always_ff @(posedge write_clk) begin
    read_token_chain <= {read_token_chain[0], read_token};
    read_echo_chain  <= {read_echo_chain[0], read_echo};
    if (write_toggle)
      write_token <= !write_token;
    if (write_hold_delay[1])
      write_echo <= read_token_chain[1];
  end

  always_ff @(posedge write_clk or posedge write_reset) begin
    if (write_reset) begin
      write_busy       <= 1'b1;
      write_pending    <= 1'b1;
      write_toggle     <= 1'b0;
      write_settle     <= '0;
      write_hold_delay <= '1;
    end else begin
      write_hold_delay <= {write_hold_delay[0], write_hold};
      write_toggle     <= 1'b0;
      if (write_busy && read_echo_chain[1] == write_token && !write_toggle) begin
        if (write_pending) begin
          write_pending <= 1'b0;
          write_toggle  <= 1'b1;
        end else if (write_settle == 2'(SETTLE)) begin
          write_busy <= 1'b0;
        end else begin
          write_settle <= write_settle + 1'b1;
        end
      end
    end
  end

  // read side of the handshake
  sync_bit write_busy_sync (
    .clk   (read_clk),
    .reset (1'b0),
    .d     (write_busy),
    .q     (read_peer_seen)
  );

  always_ff @(posedge read_clk or posedge read_reset)
    if (read_reset) read_hold <= 1'b1;
    else read_hold <= read_busy || read_peer_seen;

  assign read_held = read_hold;

  always_ff @(posedge read_clk) begin
    write_token_chain <= {write_token_chain[0], write_token};
    write_echo_chain  <= {write_echo_chain[0], write_echo};
    if (read_toggle)
      read_token <= !read_token;
    if (read_hold_delay[1])
      read_echo <= write_token_chain[1];
  end

  always_ff @(posedge read_clk or posedge read_reset) begin
    if (read_reset) begin
      read_busy       <= 1'b1;
      read_pending    <= 1'b1;
      read_toggle     <= 1'b0;
      read_settle     <= '0;
      read_hold_delay <= '1;
    end else begin
      read_hold_delay <= {read_hold_delay[0], read_hold};
      read_toggle     <= 1'b0;
      if (read_busy && write_echo_chain[1] == read_token && !read_toggle) begin
        if (read_pending) begin
          read_pending <= 1'b0;
          read_toggle  <= 1'b1;
        end else if (read_settle == 2'(SETTLE)) begin
          read_busy <= 1'b0;
        end else begin
          read_settle <= read_settle + 1'b1;
        end
      end
    end
  end

  // storage
  logic [P-1:0] write_pointer;
  logic [P-1:0] write_gray;
  logic [P-1:0] read_pointer;
  logic [P-1:0] read_gray;
  logic         write_accept;
  logic         empty;
  logic         fetch;
  logic         mark_taken;

  if (FIXED_LATENCY) begin : fixed_read
    // A word taken with read_valid and read_ready is on read_data two cycles
    // later, for one cycle with read_data_valid, straight from the output
    // register of the block RAM. The RAM reads every cycle and read_data_valid
    // is a flop, so a reader that loads read_data with it has no logic between
    // the RAM and its register, wherever the RAM is placed. A read of the word
    // being written, while the fifo is empty, is never taken, because a word is
    // taken only after its pointer has crossed.
    logic [1:0] taken;

    if (WIDTH != 36 || ADDR_BITS != 9) begin : size_check
      $error("a fixed-latency fifo is one 512 x 36 block RAM");
    end

    assign read_valid      = !read_hold && !empty;
    assign fetch           = read_valid && read_ready;
    assign read_data_valid = taken[1];
    assign mark_taken      = read_mark;

    // Words in flight are dropped on the input of the hold register, so that
    // read_data_valid is never high while read_held is.
    always_ff @(posedge read_clk or posedge read_reset) begin
      if (read_reset)
        taken <= '0;
      else if (read_busy || read_peer_seen)
        taken <= '0;
      else
        taken <= {taken[0], fetch};
    end

`ifdef SYNTHESIS
    // 512 x 36 pseudo dual port with its output register
    PDPW16KD #(
      .DATA_WIDTH_W (36),
      .DATA_WIDTH_R (36),
      .REGMODE      ("OUTREG")
    ) memory (
      .CLKW (write_clk),
      .CEW  (write_accept),
      .CSW0 (1'b0), .CSW1 (1'b0), .CSW2 (1'b0),
      .BE0  (1'b1), .BE1  (1'b1), .BE2  (1'b1), .BE3  (1'b1),
      .ADW0 (write_pointer[0]), .ADW1 (write_pointer[1]), .ADW2 (write_pointer[2]),
      .ADW3 (write_pointer[3]), .ADW4 (write_pointer[4]), .ADW5 (write_pointer[5]),
      .ADW6 (write_pointer[6]), .ADW7 (write_pointer[7]), .ADW8 (write_pointer[8]),
      .DI0  (write_data[0]), .DI1  (write_data[1]), .DI2  (write_data[2]), .DI3  (write_data[3]),
      .DI4  (write_data[4]), .DI5  (write_data[5]), .DI6  (write_data[6]), .DI7  (write_data[7]),
      .DI8  (write_data[8]), .DI9  (write_data[9]), .DI10 (write_data[10]), .DI11 (write_data[11]),
      .DI12 (write_data[12]), .DI13 (write_data[13]), .DI14 (write_data[14]), .DI15 (write_data[15]),
      .DI16 (write_data[16]), .DI17 (write_data[17]), .DI18 (write_data[18]), .DI19 (write_data[19]),
      .DI20 (write_data[20]), .DI21 (write_data[21]), .DI22 (write_data[22]), .DI23 (write_data[23]),
      .DI24 (write_data[24]), .DI25 (write_data[25]), .DI26 (write_data[26]), .DI27 (write_data[27]),
      .DI28 (write_data[28]), .DI29 (write_data[29]), .DI30 (write_data[30]), .DI31 (write_data[31]),
      .DI32 (write_data[32]), .DI33 (write_data[33]), .DI34 (write_data[34]), .DI35 (write_data[35]),
      .CLKR (read_clk),
      .CER  (1'b1),
      .OCER (1'b1),
      .RST  (1'b0),
      .CSR0 (1'b0), .CSR1 (1'b0), .CSR2 (1'b0),
      .ADR0 (1'b0), .ADR1 (1'b0), .ADR2 (1'b0), .ADR3 (1'b0), .ADR4 (1'b0),
      .ADR5 (read_pointer[0]), .ADR6 (read_pointer[1]), .ADR7 (read_pointer[2]),
      .ADR8 (read_pointer[3]), .ADR9 (read_pointer[4]), .ADR10 (read_pointer[5]),
      .ADR11 (read_pointer[6]), .ADR12 (read_pointer[7]), .ADR13 (read_pointer[8]),
      .DO0  (read_data[0]), .DO1  (read_data[1]), .DO2  (read_data[2]), .DO3  (read_data[3]),
      .DO4  (read_data[4]), .DO5  (read_data[5]), .DO6  (read_data[6]), .DO7  (read_data[7]),
      .DO8  (read_data[8]), .DO9  (read_data[9]), .DO10 (read_data[10]), .DO11 (read_data[11]),
      .DO12 (read_data[12]), .DO13 (read_data[13]), .DO14 (read_data[14]), .DO15 (read_data[15]),
      .DO16 (read_data[16]), .DO17 (read_data[17]), .DO18 (read_data[18]), .DO19 (read_data[19]),
      .DO20 (read_data[20]), .DO21 (read_data[21]), .DO22 (read_data[22]), .DO23 (read_data[23]),
      .DO24 (read_data[24]), .DO25 (read_data[25]), .DO26 (read_data[26]), .DO27 (read_data[27]),
      .DO28 (read_data[28]), .DO29 (read_data[29]), .DO30 (read_data[30]), .DO31 (read_data[31]),
      .DO32 (read_data[32]), .DO33 (read_data[33]), .DO34 (read_data[34]), .DO35 (read_data[35])
    );
`else
    logic [WIDTH-1:0] memory [DEPTH];
    logic [WIDTH-1:0] memory_data;

    always_ff @(posedge write_clk) begin
      if (write_accept)
        memory[write_pointer[ADDR_BITS-1:0]] <= write_data;
    end

    always_ff @(posedge read_clk) begin
      memory_data <= memory[read_pointer[ADDR_BITS-1:0]];
      read_data   <= memory_data;
    end
`endif
  end else begin : fall_through_read
    // The block RAM output has a long clock-to-output and the RAM may be placed
    // far from the reader. Two fabric registers follow it, and the RAM is read
    // whenever the three stages hold at most two words, so neither read_ready nor
    // read_data has a combinational path to or from the RAM.
    logic [WIDTH-1:0] memory [DEPTH];
    logic [WIDTH-1:0] memory_data;
    logic [WIDTH-1:0] second_data;
    logic             memory_valid;
    logic [1:0]       held_words;
    logic             consume;
    logic [1:0]       remaining;
    logic             advance;

    always_ff @(posedge write_clk) begin
      if (write_accept)
        memory[write_pointer[ADDR_BITS-1:0]] <= write_data;
    end

    always_ff @(posedge read_clk) begin
      if (fetch)
        memory_data <= memory[read_pointer[ADDR_BITS-1:0]];
      if (consume)
        read_data <= second_data;
      if (advance && remaining == 2'd0)
        read_data <= memory_data;
      if (advance && remaining == 2'd1)
        second_data <= memory_data;
    end

    assign fetch           = !read_hold && !empty && 2'(memory_valid) + held_words <= 2'd2;
    assign consume         = read_valid && read_ready;
    assign remaining       = held_words - 2'(consume);
    assign advance         = memory_valid && remaining != 2'd2;
    assign read_data_valid = read_valid;
    assign mark_taken      = consume && read_mark;
    // held_words clears a cycle after the hold rises, so the hold masks it
    assign read_valid      = held_words != 2'd0 && !read_hold;

    always_ff @(posedge read_clk or posedge read_reset) begin
      if (read_reset) begin
        memory_valid <= 1'b0;
        held_words   <= '0;
      end else if (read_hold) begin
        memory_valid <= 1'b0;
        held_words   <= '0;
      end else begin
        if (fetch)
          memory_valid <= 1'b1;
        else if (advance)
          memory_valid <= 1'b0;
        held_words <= remaining + 2'(advance);
      end
    end
  end

  // write pointer
  logic [P-1:0] read_gray_seen;
  logic [P-1:0] read_binary_seen;
  logic         full;

  sync_bit #(.WIDTH(P), .STAGES(3)) read_gray_sync (
    .clk   (write_clk),
    .reset (1'b0),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  // Full is registered, so write_ready is a flop and the writer's logic does not
  // run through the pointer compare. It is found from the read pointer seen one
  // cycle earlier, which can only hold it one cycle longer, never shorter.
  logic [P-1:0] full_pattern;
  logic         full_after_write;
  logic         full_after_idle;

  assign full_pattern     = {~read_gray_seen[P-1:P-2], read_gray_seen[P-3:0]};
  assign full_after_write = to_gray(write_pointer + 1'b1) == full_pattern;
  assign full_after_idle  = write_gray == full_pattern;
  assign write_ready      = !write_hold && !full;
  assign write_accept     = write_valid && write_ready;

  always_ff @(posedge write_clk or posedge write_reset) begin
    if (write_reset)
      full <= 1'b0;
    else if (write_hold)
      full <= 1'b0;
    else
      full <= write_accept ? full_after_write : full_after_idle;
  end

  always_ff @(posedge write_clk or posedge write_reset) begin
    if (write_reset) begin
      write_pointer    <= '0;
      write_gray       <= '0;
      read_binary_seen <= '0;
      write_used       <= '0;
    end else if (write_hold) begin
      write_pointer    <= '0;
      write_gray       <= '0;
      read_binary_seen <= '0;
      write_used       <= '0;
    end else begin
      if (write_accept) begin
        write_pointer <= write_pointer + 1'b1;
        write_gray    <= to_gray(write_pointer + 1'b1);
      end
      read_binary_seen <= to_binary(read_gray_seen);
      write_used       <= write_pointer - read_binary_seen;
    end
  end

  // marks count one cycle behind the pointer, so the reader sees the marked
  // word before it sees the mark
  logic         mark_step;
  logic [P-1:0] mark_count;
  logic [P-1:0] mark_gray;

  always_ff @(posedge write_clk or posedge write_reset) begin
    if (write_reset) begin
      mark_step  <= 1'b0;
      mark_count <= '0;
      mark_gray  <= '0;
    end else if (write_hold) begin
      mark_step  <= 1'b0;
      mark_count <= '0;
      mark_gray  <= '0;
    end else begin
      mark_step <= write_accept && write_mark;
      if (mark_step) begin
        mark_count <= mark_count + 1'b1;
        mark_gray  <= to_gray(mark_count + 1'b1);
      end
    end
  end

  // read pointer
  logic [P-1:0] write_gray_seen;
  logic [P-1:0] mark_gray_seen;
  logic [P-1:0] read_mark_count;
  logic [P-1:0] read_mark_gray;

  sync_bit #(.WIDTH(P), .STAGES(3)) write_gray_sync (
    .clk   (read_clk),
    .reset (1'b0),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  sync_bit #(.WIDTH(P), .STAGES(3)) mark_gray_sync (
    .clk   (read_clk),
    .reset (1'b0),
    .d     (mark_gray),
    .q     (mark_gray_seen)
  );

  assign empty = read_gray == write_gray_seen;

  always_ff @(posedge read_clk or posedge read_reset) begin
    if (read_reset) begin
      read_pointer    <= '0;
      read_gray       <= '0;
      read_mark_count <= '0;
      read_mark_gray  <= '0;
      read_marked     <= 1'b0;
    end else if (read_hold) begin
      read_pointer    <= '0;
      read_gray       <= '0;
      read_mark_count <= '0;
      read_mark_gray  <= '0;
      read_marked     <= 1'b0;
    end else begin
      // a mark read in this cycle still shows in the next
      read_marked <= mark_gray_seen != read_mark_gray;
      if (fetch) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray    <= to_gray(read_pointer + 1'b1);
      end
      if (mark_taken) begin
        read_mark_count <= read_mark_count + 1'b1;
        read_mark_gray  <= to_gray(read_mark_count + 1'b1);
      end
    end
  end

endmodule
