module rgmii_tx
  import steer_pkg::*;
(
  input  logic       clk,
  input  logic       reset,

  input  fifo_word_t word,
  input  logic       word_valid,
  output logic       word_ready,
  input  logic       word_arrived,
  output logic       word_mark,
  input  logic       frame_ready,
  input  logic       fifo_held,
  input  logic       pause,

  output logic [3:0] data_rise,
  output logic [3:0] data_fall,
  output logic       ctl_rise,
  output logic       ctl_fall,
  output logic       sent,
  output logic       aborted,
  output logic       discarded
);

  localparam int MIN_PAYLOAD = 60;
  localparam int GAP_BYTES   = 12;

  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    DATA,
    PAD,
    FCS,
    ABORT,
    GAP
  } state_t;

  state_t      state;
  logic [3:0]  counter;
  logic [10:0] length;
  logic [31:0] shift;
  logic [2:0]  bytes_left;
  logic        last_word;
  logic [31:0] crc;
  logic [7:0]  out_data;
  logic        out_enable;
  logic        out_error;

  logic        start_frame;
  logic        discard_word;
  logic        load_word;
  logic        word_end;
  logic        short_frame;
  logic        held;
  fifo_word_t  next_word;
  logic        next_valid;
  logic        pending;
  logic        landed;

  // next word
  // One word is taken from the fifo whenever this register is empty and no word
  // is on its way. It arrives three cycles after the last one was used, just in
  // time for a word that lasts four. The register loads on word_arrived alone,
  // a flop in the fifo, because the block RAM that drives it may be placed
  // anywhere.
  assign word_ready = !next_valid && !pending && !held;
  assign word_mark  = landed && next_word.last;

  always_ff @(posedge clk) begin
    if (word_arrived)
      next_word <= word;
  end

  // A word without a start flag outside a frame is left over from a pair reset.
  // The fifo hold reaches this side a cycle late from a register, so it ends a
  // frame and empties the next word then. frame_ready still counts a tail that
  // was discarded in the cycle before, so no frame starts in that cycle.
  assign start_frame  = state == IDLE && frame_ready && !discarded && next_valid && next_word.start && !pause;
  assign discard_word = state == IDLE && next_valid && !next_word.start;
  assign word_end     = state == DATA && bytes_left == 3'd1;
  assign load_word    = next_valid && ((state == PREAMBLE && counter == 4'd7) || (word_end && !last_word));
  assign short_frame  = length < 11'(MIN_PAYLOAD - 1);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state      <= IDLE;
      counter    <= '0;
      length     <= '0;
      bytes_left <= '0;
      last_word  <= 1'b0;
      out_data   <= '0;
      out_enable <= 1'b0;
      out_error  <= 1'b0;
      sent       <= 1'b0;
      aborted    <= 1'b0;
      discarded  <= 1'b0;
      held       <= 1'b0;
      next_valid <= 1'b0;
      pending    <= 1'b0;
      landed     <= 1'b0;
    end else begin
      held       <= fifo_held;
      if (held || discard_word || load_word)
        next_valid <= 1'b0;
      else if (word_arrived)
        next_valid <= 1'b1;
      if (held || word_arrived)
        pending <= 1'b0;
      else if (word_valid && word_ready)
        pending <= 1'b1;
      landed     <= word_arrived;
      sent       <= 1'b0;
      aborted    <= 1'b0;
      discarded  <= discard_word && next_word.last;
      out_data   <= 8'h00;
      out_enable <= 1'b0;
      out_error  <= 1'b0;

      case (state)
        IDLE: begin
          if (start_frame) begin
            state      <= PREAMBLE;
            counter    <= 4'd1;
            out_data   <= mac_pkg::PREAMBLE_BYTE;
            out_enable <= 1'b1;
          end
        end

        PREAMBLE: begin
          out_enable <= 1'b1;
          if (counter != 4'd7) begin
            counter  <= counter + 4'd1;
            out_data <= mac_pkg::PREAMBLE_BYTE;
          end else begin
            out_data <= mac_pkg::SFD_BYTE;
            length   <= '0;
            if (load_word) begin
              state      <= DATA;
              bytes_left <= next_word.last ? 3'(next_word.count) + 3'd1 : 3'd4;
              last_word  <= next_word.last;
            end else begin
              state <= ABORT;
            end
          end
        end

        DATA: begin
          out_data   <= shift[7:0];
          out_enable <= 1'b1;
          length     <= length + 11'd1;
          bytes_left <= bytes_left - 3'd1;
          if (held) begin
            state <= ABORT;
          end else if (word_end) begin
            if (last_word) begin
              counter <= '0;
              if (short_frame)
                state <= PAD;
              else
                state <= FCS;
            end else if (load_word) begin
              bytes_left <= next_word.last ? 3'(next_word.count) + 3'd1 : 3'd4;
              last_word  <= next_word.last;
            end else begin
              state <= ABORT;
            end
          end
        end

        PAD: begin
          out_enable <= 1'b1;
          length     <= length + 11'd1;
          if (!short_frame)
            state <= FCS;
        end

        FCS: begin
          out_data   <= ~crc[7:0];
          out_enable <= 1'b1;
          counter    <= counter + 4'd1;
          if (counter == 4'd3) begin
            state   <= GAP;
            counter <= '0;
            sent    <= 1'b1;
          end
        end

        ABORT: begin
          // one byte with TX_ER, so the partner discards what was sent
          out_enable <= 1'b1;
          out_error  <= 1'b1;
          aborted    <= 1'b1;
          state      <= GAP;
          counter    <= '0;
        end

        GAP: begin
          counter <= counter + 4'd1;
          if (counter == 4'(GAP_BYTES - 1))
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // byte shifter and fcs
  always_ff @(posedge clk) begin
    if (load_word)
      shift <= next_word.data;
    else if (state == DATA)
      shift <= shift >> 8;

    if (state == PREAMBLE)
      crc <= '1;
    else if (state == DATA)
      crc <= mac_pkg::crc32_byte(crc, shift[7:0]);
    else if (state == PAD)
      crc <= mac_pkg::crc32_byte(crc, 8'h00);
    else if (state == FCS)
      crc <= {8'hFF, crc[31:8]};
  end

  // rgmii nibbles, TX_CTL carries TX_EN on the rising edge and TX_EN xor TX_ER on the falling edge
  assign data_rise = out_data[3:0];
  assign data_fall = out_data[7:4];
  assign ctl_rise  = out_enable;
  assign ctl_fall  = out_enable ^ out_error;

endmodule
