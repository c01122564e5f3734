module async_fifo #(
  parameter int WIDTH     = 36,
  parameter int ADDR_BITS = 9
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
  // The block RAM output has a long clock-to-output and the RAM may be placed
  // far from the reader. Two fabric registers follow it, and the RAM is read
  // whenever the three stages hold at most two words, so neither read_ready nor
  // read_data has a combinational path to or from the RAM.
  logic [WIDTH-1:0] memory [DEPTH];
  logic [WIDTH-1:0] memory_data;
  logic [WIDTH-1:0] second_data;
  logic [P-1:0]     write_pointer;
  logic [P-1:0]     write_gray;
  logic [P-1:0]     read_pointer;
  logic [P-1:0]     read_gray;
  logic             write_accept;
  logic             fetch;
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
  logic         empty;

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

  assign empty       = read_gray == write_gray_seen;
  assign fetch       = !read_hold && !empty && 2'(memory_valid) + held_words <= 2'd2;
  assign consume     = read_valid && read_ready;
  assign remaining   = held_words - 2'(consume);
  assign advance     = memory_valid && remaining != 2'd2;
  // held_words clears a cycle after the hold rises, so the hold masks it
  assign read_valid  = held_words != 2'd0 && !read_hold;

  always_ff @(posedge read_clk or posedge read_reset) begin
    if (read_reset) begin
      read_pointer    <= '0;
      read_gray       <= '0;
      memory_valid    <= 1'b0;
      held_words      <= '0;
      read_mark_count <= '0;
      read_mark_gray  <= '0;
      read_marked     <= 1'b0;
    end else if (read_hold) begin
      read_pointer    <= '0;
      read_gray       <= '0;
      memory_valid    <= 1'b0;
      held_words      <= '0;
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
      if (fetch)
        memory_valid <= 1'b1;
      else if (advance)
        memory_valid <= 1'b0;
      held_words <= remaining + 2'(advance);
      if (consume && read_mark) begin
        read_mark_count <= read_mark_count + 1'b1;
        read_mark_gray  <= to_gray(read_mark_count + 1'b1);
      end
    end
  end

endmodule
