module access_mac
  import steer_pkg::*;
#(
  parameter int PORT           = 0,
  parameter int LOSS_CYCLES    = 90,
  parameter int RESTART_CYCLES = 9000
) (
  input  logic        rx_clk,
  input  logic        board_reset,
  input  logic [3:0]  rx_data_rise,
  input  logic [3:0]  rx_data_fall,
  input  logic        rx_ctl_rise,
  input  logic        rx_ctl_fall,

  // access ports send idle only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        tx_clk,
  input  logic        tx_reset,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  tx_data_rise,
  output logic [3:0]  tx_data_fall,
  output logic        tx_ctl_rise,
  output logic        tx_ctl_fall,

  input  logic        core_clk,
  input  logic        core_reset,
  input  logic [10:0] max_frame_length,
  input  logic        enable,
  output fifo_word_t  word,
  output logic        word_valid,
  input  logic        word_ready,
  output logic        flush,
  output logic        clock_lost,
  output logic        discard
);

  localparam int ADDR_BITS = 9;
  localparam int DEPTH     = 1 << ADDR_BITS;
  localparam int MIN_FRAME = 64;

  // room for this word, an overflow last word and the status word, with the
  // three cycles by which write_used and room lag the writes
  localparam int ROOM_LIMIT = DEPTH - 8;

  assign tx_data_rise = 4'h0;
  assign tx_data_fall = 4'h0;
  assign tx_ctl_rise  = 1'b0;
  assign tx_ctl_fall  = 1'b0;

  // clock loss
  logic rx_hold;

  clock_monitor #(
    .LOSS_CYCLES    (LOSS_CYCLES),
    .RESTART_CYCLES (RESTART_CYCLES)
  ) monitor (
    .monitored_clk (rx_clk),
    .clk           (core_clk),
    .reset         (core_reset),
    .hold          (rx_hold),
    .lost          (clock_lost)
  );

  // receive domain reset
  logic rx_reset;

  reset_sync rx_reset_sync (
    .clk       (rx_clk),
    .reset_in  (board_reset || rx_hold),
    .reset_out (rx_reset)
  );

  // configuration into the receive domain
  logic [10:0] core_limit;
  logic        core_enable;
  logic [10:0] rx_limit;
  logic        rx_enable;
  logic        config_update;
  logic        config_valid;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      core_limit  <= 11'(FRAME_LIMIT);
      core_enable <= 1'b0;
    end else begin
      core_enable <= enable;
      if (max_frame_length > 11'(FRAME_LIMIT))
        core_limit <= 11'(FRAME_LIMIT);
      else if (max_frame_length < 11'(MIN_FRAME))
        core_limit <= 11'(MIN_FRAME);
      else
        core_limit <= max_frame_length;
    end
  end

  handshake_sync #(
    .WIDTH       (12),
    .RESET_VALUE ({1'b0, 11'(FRAME_LIMIT)})
  ) config_sync (
    .source_clk         (core_clk),
    .source_data        ({core_enable, core_limit}),
    .destination_clk    (rx_clk),
    .destination_reset  (rx_reset),
    .destination_data   ({rx_enable, rx_limit}),
    .destination_update (config_update)
  );

  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset)
      config_valid <= 1'b0;
    else if (config_update)
      config_valid <= 1'b1;
  end

  // rgmii receive
  logic [7:0] rx_byte;
  logic       rx_byte_valid;
  logic       rx_first;
  logic       rx_error;
  logic       rx_misaligned;
  logic       rx_end;
  logic       rx_fcs_ok;

  rgmii_rx receive (
    .clk        (rx_clk),
    .reset      (rx_reset),
    .data_rise  (rx_data_rise),
    .data_fall  (rx_data_fall),
    .ctl_rise   (rx_ctl_rise),
    .ctl_fall   (rx_ctl_fall),
    .data       (rx_byte),
    .data_valid (rx_byte_valid),
    .data_first (rx_first),
    .data_error (rx_error),
    .misaligned (rx_misaligned),
    .frame_end  (rx_end),
    .fcs_ok     (rx_fcs_ok)
  );

  // fifo write side
  fifo_word_t      write_word;
  logic            write_valid;
  logic            write_ready;
  logic            write_held;
  logic [ADDR_BITS:0] write_used;
  logic            room;

  always_ff @(posedge rx_clk) begin
    room <= write_used <= (ADDR_BITS+1)'(ROOM_LIMIT);
  end

  // frame store
  // STORE writes words, SKIP counts the bytes of an overflowed frame for its
  // status word, DROP ignores the rest of a frame.
  typedef enum logic [1:0] {
    IDLE,
    STORE,
    SKIP,
    DROP
  } mode_t;

  mode_t       mode;
  logic [10:0] limit;
  logic [10:0] received;
  logic [10:0] delivered;
  logic [2:0]  delay_fill;
  logic [7:0]  delay [4];
  logic [31:0] packed_data;
  logic [2:0]  fill;
  logic        started;
  logic        phy_error;
  logic        alignment_error;
  logic        overflow;
  logic        status_pending;
  logic        dropped;
  rx_status_t  status;

  logic [7:0]  out_byte;
  logic        at_limit;

  assign out_byte = delay[3];

  always_ff @(posedge rx_clk) begin
    if (rx_byte_valid) begin
      delay[0] <= rx_byte;
      for (int i = 1; i < 4; i++)
        delay[i] <= delay[i-1];
    end
  end

  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) begin
      mode            <= IDLE;
      limit           <= 11'(FRAME_LIMIT);
      received        <= '0;
      delivered       <= '0;
      delay_fill      <= '0;
      packed_data     <= '0;
      fill            <= '0;
      started         <= 1'b0;
      phy_error       <= 1'b0;
      alignment_error <= 1'b0;
      overflow        <= 1'b0;
      status_pending  <= 1'b0;
      dropped         <= 1'b0;
      status          <= '0;
      write_valid     <= 1'b0;
      write_word      <= '0;
      at_limit        <= 1'b0;
    end else begin
      write_valid <= 1'b0;
      dropped     <= 1'b0;

      // status word in the cycle after the last data word
      if (status_pending) begin
        status_pending   <= 1'b0;
        write_valid      <= 1'b1;
        write_word       <= '0;
        write_word.start <= 1'b1;
        write_word.last  <= 1'b1;
        write_word.data  <= status;
      end

      if (rx_byte_valid && rx_first) begin
        // frame start
        limit           <= rx_limit;
        received        <= 11'd1;
        at_limit        <= 1'b0;
        delivered       <= '0;
        delay_fill      <= 3'd1;
        fill            <= '0;
        started         <= 1'b0;
        phy_error       <= rx_error;
        alignment_error <= rx_misaligned;
        overflow        <= 1'b0;
        if (rx_enable && config_valid && !write_held) begin
          mode <= STORE;
        end else begin
          mode    <= DROP;
          dropped <= 1'b1;
        end
      end else if (rx_byte_valid && (mode == STORE || mode == SKIP)) begin
        // at_limit says that received has reached the limit, so this byte is beyond it
        received  <= received + 11'd1;
        at_limit  <= received + 11'd1 == limit;
        phy_error <= phy_error || rx_error;

        if (at_limit) begin
          // cut at the first byte beyond the limit, the fcs delay line is lost
          mode                   <= DROP;
          status                 <= '0;
          status.length          <= delivered;
          status.too_long        <= 1'b1;
          status.overflow        <= overflow;
          status.phy_error       <= phy_error || rx_error;
          status.alignment_error <= alignment_error;
          if (mode == STORE && started) begin
            write_valid      <= 1'b1;
            write_word       <= '0;
            write_word.data  <= packed_data;
            write_word.last  <= 1'b1;
            write_word.count <= 2'(fill - 3'd1);
          end
          status_pending <= mode == SKIP || started;
        end else if (mode == STORE) begin
          if (delay_fill != 3'd4)
            delay_fill <= delay_fill + 3'd1;
          if (delay_fill == 3'd4) begin
            if (fill != 3'd4) begin
              packed_data[8*fill[1:0] +: 8] <= out_byte;
              fill      <= fill + 3'd1;
              delivered <= delivered + 11'd1;
            end else if (room) begin
              write_valid      <= 1'b1;
              write_word       <= '0;
              write_word.data  <= packed_data;
              write_word.start <= !started;
              started          <= 1'b1;
              packed_data      <= {24'h0, out_byte};
              fill             <= 3'd1;
              delivered        <= delivered + 11'd1;
            end else if (started) begin
              // overflow: this word ends the frame and the rest is counted only
              write_valid      <= 1'b1;
              write_word       <= '0;
              write_word.data  <= packed_data;
              write_word.last  <= 1'b1;
              write_word.count <= 2'd3;
              overflow         <= 1'b1;
              mode             <= SKIP;
            end else begin
              // no room for a start word, so the frame leaves no word
              mode    <= DROP;
              dropped <= 1'b1;
            end
          end
        end
      end

      if (rx_end) begin
        if (mode == STORE && started) begin
          write_valid      <= 1'b1;
          write_word       <= '0;
          write_word.data  <= packed_data;
          write_word.last  <= 1'b1;
          write_word.count <= 2'(fill - 3'd1);
        end
        status                 <= '0;
        status.length          <= delivered;
        status.fcs_error       <= !rx_fcs_ok;
        status.too_short       <= received < 11'(MIN_FRAME);
        status.overflow        <= overflow;
        status.phy_error       <= phy_error;
        status.alignment_error <= alignment_error;
        status_pending         <= (mode == STORE && started) || mode == SKIP;
        mode                   <= IDLE;

        // four bytes or fewer after the fcs, or none after the sfd
        dropped <= (mode == STORE && !started) || mode == IDLE;
      end
    end
  end

  // frames dropped whole, gray coded into core_clk
  // The count has no reset, so that a receive reset never moves it, and the core
  // side takes up the synchronized value during its own reset.
  function automatic logic [2:0] gray_to_binary(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function automatic logic [7:0] gray_to_binary_8(input logic [7:0] gray);
    logic [7:0] value;
    value[7] = gray[7];
    for (int i = 6; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  /* verilator lint_off PROCASSINIT */
  logic [2:0] drop_total = '0;
  logic [2:0] drop_gray  = '0;
  /* verilator lint_on PROCASSINIT */
  logic [2:0] drop_gray_seen;
  logic [2:0] drop_seen;
  logic [2:0] drop_taken;

  always_ff @(posedge rx_clk) begin
    if (dropped) begin
      drop_total <= drop_total + 3'd1;
      drop_gray  <= (drop_total + 3'd1) ^ ((drop_total + 3'd1) >> 1);
    end
  end

  sync_bit #(.WIDTH(3)) drop_sync (
    .clk   (core_clk),
    .reset (1'b0),
    .d     (drop_gray),
    .q     (drop_gray_seen)
  );

  always_ff @(posedge core_clk) begin
    drop_seen <= gray_to_binary(drop_gray_seen);
    if (core_reset)
      drop_taken <= drop_seen;
    else if (drop_taken != drop_seen)
      drop_taken <= drop_taken + 3'd1;
  end

  // fifo
  fifo_word_t read_word;
  logic       read_valid;
  logic       read_ready;
  logic       read_held;

  async_fifo #(
    .WIDTH     ($bits(fifo_word_t)),
    .ADDR_BITS (ADDR_BITS)
  ) fifo (
    .write_clk   (rx_clk),
    .write_reset (rx_reset),
    .write_data  (write_word),
    .write_valid (write_valid),
    .write_ready (write_ready),
    .write_mark  (1'b0),
    .write_held  (write_held),
    .write_used  (write_used),
    .read_clk    (core_clk),
    .read_reset  (core_reset),
    .read_data   (read_word),
    .read_valid  (read_valid),
    .read_ready  (read_ready),
    .read_mark   (1'b0),
    /* verilator lint_off PINCONNECTEMPTY */
    .read_data_valid (),
    .read_marked (),
    /* verilator lint_on PINCONNECTEMPTY */
    .read_held   (read_held)
  );

  // words up to the next start flag are discarded after a pair reset
  logic discarding;
  logic drop_head;
  logic head_starts;

  assign head_starts = read_word.start && !read_word.last;
  assign drop_head   = read_valid && discarding && !head_starts;
  assign word        = read_word;
  assign word_valid  = read_valid && !drop_head;
  assign read_ready  = word_ready || drop_head;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      discarding <= 1'b1;
      flush      <= 1'b0;
    end else begin
      if (read_held)
        discarding <= 1'b1;
      else if (read_valid && head_starts)
        discarding <= 1'b0;
      flush <= read_held;
    end
  end

  // Frames whose first word is in the FIFO when a receive reset empties it. First words are
  // counted as they enter, without a reset, and the core side steps its own count towards that
  // one only while the read side is held, so each step is a frame that the parser never saw.
  /* verilator lint_off PROCASSINIT */
  logic [7:0] first_total = '0;
  logic [7:0] first_gray  = '0;
  /* verilator lint_on PROCASSINIT */
  logic [7:0] first_gray_seen;
  logic [7:0] first_seen;
  logic [7:0] first_taken;
  logic       drop_step;
  logic       lost_step;

  always_ff @(posedge rx_clk) begin
    if (write_valid && write_ready && write_word.start && !write_word.last) begin
      first_total <= first_total + 8'd1;
      first_gray  <= (first_total + 8'd1) ^ ((first_total + 8'd1) >> 1);
    end
  end

  sync_bit #(.WIDTH(8)) first_sync (
    .clk   (core_clk),
    .reset (1'b0),
    .d     (first_gray),
    .q     (first_gray_seen)
  );

  assign drop_step = drop_taken != drop_seen;
  assign lost_step = read_held && first_taken != first_seen && !drop_step && !discard;

  always_ff @(posedge core_clk) begin
    first_seen <= gray_to_binary_8(first_gray_seen);
    if (core_reset)
      first_taken <= first_seen;
    else if (lost_step || (read_valid && read_ready && head_starts))
      first_taken <= first_taken + 8'd1;
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset)
      discard <= 1'b0;
    else
      discard <= drop_step || lost_step;
  end

`ifndef SYNTHESIS
  logic read_held_before;

  always_ff @(posedge core_clk) begin
    read_held_before <= read_held;
    if (!core_reset && read_held_before && !read_held)
      assert (first_taken == first_seen) else $error("access_mac %0d: lost frames left uncounted at the end of a hold", PORT);
  end

  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (!rx_reset && write_valid && !write_held)
      assert (write_ready) else $error("access_mac %0d: fifo write while full", PORT);
  end
`endif

endmodule
