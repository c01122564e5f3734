module worker_mac
  import steer_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int PORT           = 0,
  /* verilator lint_on UNUSEDPARAM */
  parameter int LOSS_CYCLES    = 90,
  parameter int RESTART_CYCLES = 9000
) (
  input  logic        rx_clk,
  input  logic        board_reset,
  input  logic [3:0]  rx_data_rise,
  input  logic [3:0]  rx_data_fall,
  input  logic        rx_ctl_rise,
  input  logic        rx_ctl_fall,

  input  logic        tx_clk,
  input  logic        tx_reset,
  output logic [3:0]  tx_data_rise,
  output logic [3:0]  tx_data_fall,
  output logic        tx_ctl_rise,
  output logic        tx_ctl_fall,

  input  logic        core_clk,
  input  logic        core_reset,
  input  logic [47:0] station_address,
  input  fifo_word_t  word,
  input  logic        word_valid,
  output logic        word_ready,
  output logic [15:0] sent_count,
  output logic        clock_lost,
  output logic        clock_held,
  output logic [7:0]  events
);

  localparam int ADDR_BITS = 9;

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

  assign clock_held = rx_hold;

  // receive domain reset
  logic rx_reset;

  reset_sync rx_reset_sync (
    .clk       (rx_clk),
    .reset_in  (board_reset || rx_hold),
    .reset_out (rx_reset)
  );

  // station address into the receive domain
  logic [47:0] rx_station;

  handshake_sync #(
    .WIDTH (48)
  ) station_sync (
    .source_clk         (core_clk),
    .source_data        (station_address),
    .destination_clk    (rx_clk),
    .destination_reset  (rx_reset),
    .destination_data   (rx_station),
    /* verilator lint_off PINCONNECTEMPTY */
    .destination_update ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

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

  // pause frame check
  // The header fields are compared byte by byte as they arrive, against bytes
  // looked up a cycle ahead for the position of the next byte. Every other
  // frame, and a pause frame with any error, is a receive discard.
  localparam logic [47:0] PAUSE_ADDRESS = 48'h0180C2000001;

  logic [4:0]  position;
  logic [4:0]  next_position;
  logic [6:0]  received;
  logic        long_enough;
  logic        control_match;
  logic        station_match;
  logic        type_match;
  logic        opcode_match;
  logic        frame_bad;
  logic [15:0] quanta;
  logic [15:0] pause_quanta;
  logic        pause_seen;
  logic        discard_seen;
  logic [7:0]  control_byte;
  logic [7:0]  station_byte;
  logic [7:0]  field_byte;

  always_comb begin
    if (rx_end)
      next_position = '0;
    else if (rx_byte_valid && position != 5'd18)
      next_position = position + 5'd1;
    else
      next_position = position;
  end

  always_ff @(posedge rx_clk) begin
    if (next_position < 5'd6) begin
      control_byte <= PAUSE_ADDRESS[8*(5 - next_position[2:0]) +: 8];
      station_byte <= rx_station[8*(5 - next_position[2:0]) +: 8];
    end
    case (next_position)
      5'd12:   field_byte <= 8'h88;
      5'd13:   field_byte <= 8'h08;
      5'd14:   field_byte <= 8'h00;
      default: field_byte <= 8'h01;
    endcase
  end

  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) begin
      position      <= '0;
      received      <= '0;
      long_enough   <= 1'b0;
      control_match <= 1'b0;
      station_match <= 1'b0;
      type_match    <= 1'b0;
      opcode_match  <= 1'b0;
      frame_bad     <= 1'b0;
      quanta        <= '0;
      pause_quanta  <= '0;
      pause_seen    <= 1'b0;
      discard_seen  <= 1'b0;
    end else begin
      pause_seen   <= 1'b0;
      discard_seen <= 1'b0;
      position     <= next_position;

      // a frame always starts at position zero, after the end of the last one
      if (rx_byte_valid) begin
        if (rx_first) begin
          received      <= 7'd1;
          long_enough   <= 1'b0;
          control_match <= rx_byte == control_byte;
          station_match <= rx_byte == station_byte;
          type_match    <= 1'b1;
          opcode_match  <= 1'b1;
          frame_bad     <= rx_error || rx_misaligned;
        end else begin
          if (!long_enough)
            received <= received + 7'd1;
          long_enough <= long_enough || received == 7'd63;
          frame_bad   <= frame_bad || rx_error;
          if (position < 5'd6) begin
            control_match <= control_match && rx_byte == control_byte;
            station_match <= station_match && rx_byte == station_byte;
          end
          if (position == 5'd12 || position == 5'd13)
            type_match <= type_match && rx_byte == field_byte;
          if (position == 5'd14 || position == 5'd15)
            opcode_match <= opcode_match && rx_byte == field_byte;
          if (position == 5'd16)
            quanta[15:8] <= rx_byte;
          if (position == 5'd17)
            quanta[7:0] <= rx_byte;
        end
      end

      if (rx_end) begin
        if (rx_fcs_ok && !frame_bad && long_enough && (control_match || station_match) &&
            type_match && opcode_match) begin
          pause_seen   <= 1'b1;
          pause_quanta <= quanta;
        end else begin
          discard_seen <= 1'b1;
        end
      end
    end
  end

  // pause into the transmit domain
  // pause_quanta stays put for at least a minimum frame after the toggle.
  logic        pause_apply;
  logic [21:0] pause_timer;
  logic        pause_active;

  toggle_sync pause_sync (
    .source_clk        (rx_clk),
    .source_pulse      (pause_seen),
    .destination_clk   (tx_clk),
    .destination_reset (tx_reset),
    .destination_pulse (pause_apply)
  );

  // one quantum is 512 bit times, 64 cycles of tx_clk
  always_ff @(posedge tx_clk or posedge tx_reset) begin
    if (tx_reset) begin
      pause_timer  <= '0;
      pause_active <= 1'b0;
    end else begin
      if (pause_apply)
        pause_timer <= {pause_quanta, 6'd0};
      else if (pause_active)
        pause_timer <= pause_timer - 22'd1;
      pause_active <= pause_apply ? pause_quanta != 16'd0 : pause_timer > 22'd1;
    end
  end

  // transmit fifo write side
  logic        write_held;
  logic [15:0] accepted_count;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset)
      accepted_count <= '0;
    else if (word_valid && word_ready && word.last)
      accepted_count <= accepted_count + 16'd1;
  end

  // fifo
  fifo_word_t tx_word;
  logic       tx_word_valid;
  logic       tx_word_ready;
  logic       tx_word_arrived;
  logic       tx_word_mark;
  logic       tx_frame_ready;
  logic       tx_held;

  async_fifo #(
    .WIDTH         ($bits(fifo_word_t)),
    .ADDR_BITS     (ADDR_BITS),
    .FIXED_LATENCY (1'b1)
  ) fifo (
    .write_clk       (core_clk),
    .write_reset     (core_reset),
    .write_data      (word),
    .write_valid     (word_valid),
    .write_ready     (word_ready),
    .write_mark      (word.last),
    .write_held      (write_held),
    /* verilator lint_off PINCONNECTEMPTY */
    .write_used      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .read_clk        (tx_clk),
    .read_reset      (tx_reset),
    .read_data       (tx_word),
    .read_valid      (tx_word_valid),
    .read_ready      (tx_word_ready),
    .read_data_valid (tx_word_arrived),
    .read_mark       (tx_word_mark),
    .read_marked     (tx_frame_ready),
    .read_held       (tx_held)
  );

  // transmit
  logic tx_sent;
  logic tx_aborted;
  logic tx_discarded;

  rgmii_tx transmit (
    .clk          (tx_clk),
    .reset        (tx_reset),
    .word         (tx_word),
    .word_valid   (tx_word_valid),
    .word_ready   (tx_word_ready),
    .word_arrived (tx_word_arrived),
    .word_mark    (tx_word_mark),
    .frame_ready  (tx_frame_ready),
    .fifo_held    (tx_held),
    .pause        (pause_active),
    .data_rise    (tx_data_rise),
    .data_fall    (tx_data_fall),
    .ctl_rise     (tx_ctl_rise),
    .ctl_fall     (tx_ctl_fall),
    .sent         (tx_sent),
    .aborted      (tx_aborted),
    .discarded    (tx_discarded)
  );

  // frames that left the fifo, gray coded into core_clk
  // A frame cut by a pair reset leaves either with the fifo contents or as a tail
  // that the transmitter discards. Both count, so sent_count catches up with the
  // framer's passed count once the frames ahead of a reset are gone.
  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] value;
    value[15] = gray[15];
    for (int i = 14; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  logic [15:0] sent_total;
  logic [15:0] sent_gray;
  logic [15:0] sent_gray_seen;
  logic [15:0] sent_seen;
  logic [15:0] seen_previous;

  always_ff @(posedge tx_clk or posedge tx_reset) begin
    if (tx_reset) begin
      sent_total <= '0;
      sent_gray  <= '0;
    end else if (tx_held) begin
      sent_total <= '0;
      sent_gray  <= '0;
    end else if (tx_sent || tx_discarded) begin
      sent_total <= sent_total + 16'd1;
      sent_gray  <= (sent_total + 16'd1) ^ ((sent_total + 16'd1) >> 1);
    end
  end

  sync_bit #(.WIDTH(16)) sent_sync (
    .clk   (core_clk),
    .reset (1'b0),
    .d     (sent_gray),
    .q     (sent_gray_seen)
  );

  always_ff @(posedge core_clk) begin
    sent_seen <= gray_to_binary(sent_gray_seen);
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      sent_count    <= '0;
      seen_previous <= '0;
    end else if (write_held) begin
      sent_count    <= accepted_count;
      seen_previous <= '0;
    end else begin
      sent_count    <= sent_count + (sent_seen - seen_previous);
      seen_previous <= sent_seen;
    end
  end

  // counter events
  logic tx_frame_event;
  logic underrun_event;
  logic pause_event;
  logic discard_event;

  toggle_sync sent_event_sync (
    .source_clk        (tx_clk),
    .source_pulse      (tx_sent),
    .destination_clk   (core_clk),
    .destination_reset (core_reset),
    .destination_pulse (tx_frame_event)
  );

  toggle_sync abort_event_sync (
    .source_clk        (tx_clk),
    .source_pulse      (tx_aborted),
    .destination_clk   (core_clk),
    .destination_reset (core_reset),
    .destination_pulse (underrun_event)
  );

  toggle_sync pause_event_sync (
    .source_clk        (rx_clk),
    .source_pulse      (pause_seen),
    .destination_clk   (core_clk),
    .destination_reset (core_reset),
    .destination_pulse (pause_event)
  );

  // receive discards, gray coded into core_clk
  // Discards can follow each other every few rx_clk cycles, closer than a toggle
  // can carry them. The count has no reset, so that a receive reset never moves
  // it, and the core side takes up the synchronized value during its own reset.
  function automatic logic [2:0] discard_to_binary(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  /* verilator lint_off PROCASSINIT */
  logic [2:0] discard_total = '0;
  logic [2:0] discard_gray  = '0;
  /* verilator lint_on PROCASSINIT */
  logic [2:0] discard_gray_seen;
  logic [2:0] discard_seen_count;
  logic [2:0] discard_taken;

  always_ff @(posedge rx_clk) begin
    if (discard_seen) begin
      discard_total <= discard_total + 3'd1;
      discard_gray  <= (discard_total + 3'd1) ^ ((discard_total + 3'd1) >> 1);
    end
  end

  sync_bit #(.WIDTH(3)) discard_sync (
    .clk   (core_clk),
    .reset (1'b0),
    .d     (discard_gray),
    .q     (discard_gray_seen)
  );

  always_ff @(posedge core_clk) begin
    discard_seen_count <= discard_to_binary(discard_gray_seen);
    if (core_reset)
      discard_taken <= discard_seen_count;
    else if (discard_taken != discard_seen_count)
      discard_taken <= discard_taken + 3'd1;
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset)
      discard_event <= 1'b0;
    else
      discard_event <= discard_taken != discard_seen_count;
  end

  always_comb begin
    events = '0;
    events[CNT_TX_FRAMES]          = tx_frame_event;
    events[CNT_PAUSE_FRAMES]       = pause_event;
    events[CNT_WORKER_RX_DISCARDS] = discard_event;
    events[CNT_TX_UNDERRUNS]       = underrun_event;
    events[CNT_WORKER_RX_CLOCK_LOSSES] = clock_lost;
  end

endmodule
