`timescale 1ns / 1ps

// RGMII PHY seen from the card. The receive side sends frames from a queue on
// its own 125 MHz clock, offset and drifting in ppm, with RXC delayed inside
// the PHY. The transmit side takes the card's frames apart and checks them.
module rgmii_phy #(
  parameter string ROLE = "phy",
  parameter int    PORT = 0
) (
  output logic       rxc = 1'b0,
  output logic       rx_ctl = 1'b0,
  output logic [3:0] rxd = 4'h0,
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd,

  input  logic       running,
  input  logic       paused,
  input  logic       filler,
  input  logic       reset_n,
  input  logic       check_enable,
  output int         frames_sent = 0,
  output int         frames_started = 0,
  output int         frames_received = 0,
  output logic       in_frame = 1'b0
);

  localparam real NOMINAL_PERIOD = 8.0;
  localparam int  PREAMBLE_BYTES = 8;
  localparam int  MIN_FRAME = 64;
  localparam int  MIN_GAP = 12;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  string name;

  // settings, written by the testbench before traffic
  real ppm = 0.0;
  real drift_ppm = 0.0;
  real drift_period = 200000.0;
  real rxc_delay = 2.0;
  real clock_phase = 0.0;
  bit  transmit_allowed = 1'b1;

  // Receive clock period, which the testbench may change at any time, such as
  // 40 ns for a PHY that has fallen back to 100 Mb/s. Each cycle counts as
  // period / 8 ns of idle, so the frames keep their place in the schedule.
  real period = NOMINAL_PERIOD;
  int  cycle_bytes = 1;

  int errors = 0;

  initial name = $sformatf("%s%0d", ROLE, PORT);

  task automatic report(input string message);
    errors++;
    $display("%t %s: %s", $realtime, name, message);
  endtask

  task automatic configure(input real offset_ppm, input real drift, input real period, input real phase,
                           input bit transmits);
    ppm = offset_ppm;
    drift_ppm = drift;
    drift_period = period;
    clock_phase = phase;
    transmit_allowed = transmits;
  endtask

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next = crc ^ {24'h0, data};
    for (int bit_number = 0; bit_number < 8; bit_number++)
      next = next[0] ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
    return next;
  endfunction

  // receive stimulus queue

  byte unsigned stimulus_data[$];
  int           stimulus_offset[$];
  int           stimulus_length[$];
  int           stimulus_idle[$];
  int           stimulus_error[$];
  realtime      stimulus_sent[$];

  int  frames_queued = 0;
  int  fillers_sent = 0;

  // byte sequencer state
  typedef enum int {SEND_IDLE, SEND_PREAMBLE, SEND_DATA} send_state_t;

  send_state_t send_state = SEND_IDLE;
  int          idle_left = 0;
  bit          idle_loaded = 1'b0;
  int          byte_index = 0;
  logic [7:0]  send_byte = 8'h00;
  logic        send_dv = 1'b0;
  logic        send_er = 1'b0;
  bit          sending_filler = 1'b0;
  int          gap_left = 0;
  int          stop_credit = 0;

  // clock stop in the middle of a frame: frame number, byte offset after the SFD, ns
  int  stop_frame = -1;
  int  stop_byte = 0;
  real stop_time = 0.0;
  bit  stop_request = 1'b0;
  realtime stop_started = 0.0;
  realtime stop_ended = 0.0;

  task automatic set_stop(input int frame, input int offset, input real duration);
    stop_frame = frame;
    stop_byte = offset;
    stop_time = duration;
  endtask

  // frames after the current one are not sent; the queue continues at frame
  task automatic skip_to(input int frame);
    wait (!in_frame);
    if (frame > frames_sent) begin
      frames_sent = frame;
      idle_loaded = 1'b0;
    end
  endtask

  function automatic void clear_error(input int frame);
    stimulus_error[frame] = -1;
  endfunction

  function automatic int hex_digit(input byte character);
    if (character >= "0" && character <= "9") return character - "0";
    if (character >= "a" && character <= "f") return character - "a" + 10;
    if (character >= "A" && character <= "F") return character - "A" + 10;
    return -1;
  endfunction

  task automatic add_hex(input string text, input int idle, input int error_at);
    int high;
    int low;
    if (text.len() % 2 != 0) report($sformatf("odd number of hex digits in frame %0d", frames_queued));
    stimulus_offset.push_back(stimulus_data.size());
    stimulus_length.push_back(text.len() / 2);
    stimulus_idle.push_back(idle);
    stimulus_error.push_back(error_at);
    stimulus_sent.push_back(0.0);
    for (int position = 0; position + 1 < text.len(); position += 2) begin
      high = hex_digit(text[position]);
      low = hex_digit(text[position + 1]);
      if (high < 0 || low < 0) report($sformatf("bad hex digit in frame %0d", frames_queued));
      stimulus_data.push_back(byte'(high * 16 + low));
    end
    frames_queued++;
  endtask

  // access file: idle byte times, frame bytes with FCS, '-' or E<offset of RX_ER>
  task automatic load(input string path, input int limit, output int frames);
    int    file;
    int    character;
    int    idle;
    int    error_at;
    string idle_text;
    string frame_text;
    string flag_text;
    frames = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      report($sformatf("cannot open %s", path));
      return;
    end
    while (frames < limit && $fscanf(file, "%s", idle_text) == 1) begin
      if (idle_text.substr(0, 0) == "#") begin
        do character = $fgetc(file); while (character != 10 && character != -1);
        continue;
      end
      if ($fscanf(file, "%s %s", frame_text, flag_text) != 2 || $sscanf(idle_text, "%d", idle) != 1) begin
        report($sformatf("%s: bad line after frame %0d", path, frames));
        break;
      end
      error_at = -1;
      if (flag_text != "-" && (flag_text.substr(0, 0) != "E" ||
                               $sscanf(flag_text.substr(1, flag_text.len() - 1), "%d", error_at) != 1))
        report($sformatf("%s: bad flag %s", path, flag_text));
      add_hex(frame_text, idle, error_at);
      frames++;
    end
    $fclose(file);
  endtask

  // a frame given without its FCS, padded to the minimum, FCS appended
  task automatic add_frame(input string text, input int idle, input bit bad_fcs);
    logic [31:0] crc = 32'hFFFFFFFF;
    int          length = text.len() / 2;
    byte unsigned data;
    string       full = text;
    for (int position = 0; position < length; position++) begin
      data = byte'(hex_digit(text[2 * position]) * 16 + hex_digit(text[2 * position + 1]));
      crc = crc_byte(crc, data);
    end
    for (int position = length; position < 60; position++) begin
      crc = crc_byte(crc, 8'h00);
      full = {full, "00"};
    end
    crc = ~crc;
    if (bad_fcs) crc = crc ^ 32'h00000001;
    for (int position = 0; position < 4; position++) full = {full, $sformatf("%02x", crc[8 * position +: 8])};
    add_hex(full, idle, -1);
  endtask

  // 802.3x PAUSE from the server, pause time in quanta of 512 bit times
  task automatic add_pause(input int quanta, input int idle, input bit bad_fcs);
    add_frame($sformatf("0180c20000010200000a000188080001%04x", quanta & 16'hFFFF), idle, bad_fcs);
  endtask

  // A PPPoE session frame with version and type 0x12 is dropped by the parser
  // without a tag, so it can run through resets without changing any output.
  byte unsigned filler_data[64];

  initial begin
    logic [31:0] crc;
    logic [175:0] header;
    crc = 32'hFFFFFFFF;
    header = {48'h0200000C0001, 48'h0200000D00F0, 16'h8864, 16'h1200, 16'h0001, 16'h0028, 16'h0021};
    for (int position = 0; position < 60; position++)
      filler_data[position] = position < 22 ? header[175 - 8 * position -: 8] : 8'h00;
    for (int position = 0; position < 60; position++) crc = crc_byte(crc, filler_data[position]);
    crc = ~crc;
    for (int position = 0; position < 4; position++) filler_data[60 + position] = crc[8 * position +: 8];
  end

  // receive clock, absolute edge times so that rounding does not accumulate
  logic phy_clk = 1'b0;


  function automatic real current_ppm();
    real phase;
    real value;
    phase = $realtime / drift_period;
    phase = phase - $floor(phase);
    value = ppm + drift_ppm * (phase < 0.5 ? 4.0 * phase - 1.0 : 3.0 - 4.0 * phase);
    if (value > 100.0) value = 100.0;
    if (value < -100.0) value = -100.0;
    return value;
  endfunction

  // The data changes at the internal clock edges and RXC follows rxc_delay
  // later. One process drives both, which keeps the simulator's event count low.
  initial begin
    real edge_time;
    real half;
    #(1.0 + clock_phase);
    edge_time = $realtime;
    forever begin
      cycle_bytes = int'(period / NOMINAL_PERIOD);
      if (cycle_bytes < 1) cycle_bytes = 1;
      half = period / (1.0 + current_ppm() * 1.0e-6) / 2.0;

      edge_time = edge_time + half;
      if (edge_time > $realtime) #(edge_time - $realtime);
      phy_clk = 1'b1;
      next_byte();
      rxd = send_byte[3:0];
      rx_ctl = send_dv;
      #(rxc_delay);
      rxc = 1'b1;

      edge_time = edge_time + half;
      #(edge_time - $realtime);
      phy_clk = 1'b0;
      rxd = send_byte[7:4];
      rx_ctl = send_dv ^ send_er;
      #(rxc_delay);
      rxc = 1'b0;

      if (stop_request) begin
        stop_started = $realtime;
        #(stop_time);
        stop_ended = $realtime;
        stop_request = 1'b0;
        edge_time = $realtime;
      end
    end
  end

  // byte sequencer on the internal clock, the rising edge carries the low
  // nibble and RX_DV, the falling edge the high nibble and RX_DV xor RX_ER



  // The idle count of the next queued frame runs while the PHY is running,
  // also while it is paused or sends fillers, so a pause does not move the
  // frame's place in the schedule. A frame waits for the minimum gap after
  // a filler.
  task automatic next_byte();
    bit due;
    send_dv = 1'b0;
    send_er = 1'b0;
    send_byte = 8'h00;

    // idle count of the next queued frame, also while a filler is on the wire
    due = 1'b0;
    if ((send_state == SEND_IDLE || sending_filler) && running && frames_sent < frames_queued) begin
      // the stop took the place of idle time, the unsent rest of the frame did not
      if (!idle_loaded) begin
        idle_left = stimulus_idle[frames_sent] - stop_credit;
        if (idle_left < 0) idle_left = 0;
        stop_credit = 0;
        idle_loaded = 1'b1;
      end
      due = idle_left <= 0;
      if (!due) idle_left -= cycle_bytes;
    end

    // The PHY sends nothing while its reset is asserted. Its receive clock
    // keeps running, so the card sees no clock loss.
    if (send_state == SEND_IDLE && reset_n !== 1'b1) begin
      gap_left = MIN_GAP;
    end else if (send_state == SEND_IDLE) begin
      if (gap_left > 0) begin
        gap_left--;
      end else if (due && !paused) begin
        send_state = SEND_PREAMBLE;
        sending_filler = 1'b0;
        byte_index = 0;
        stimulus_sent[frames_sent] = $realtime;
        in_frame = 1'b1;
      end else if (filler && !due) begin
        send_state = SEND_PREAMBLE;
        sending_filler = 1'b1;
        byte_index = 0;
        in_frame = 1'b1;
      end
    end

    // frames_started counts every SFD, fillers included, for the frame count check
    if (send_state == SEND_PREAMBLE) begin
      send_dv = 1'b1;
      send_byte = byte_index == PREAMBLE_BYTES - 1 ? 8'hD5 : 8'h55;
      if (byte_index == PREAMBLE_BYTES - 1) frames_started++;
      byte_index++;
      if (byte_index == PREAMBLE_BYTES) begin
        send_state = SEND_DATA;
        byte_index = 0;
      end
    end else if (send_state == SEND_DATA && sending_filler) begin
      send_dv = 1'b1;
      send_byte = filler_data[byte_index];
      byte_index++;
      if (byte_index == 64) begin
        send_state = SEND_IDLE;
        sending_filler = 1'b0;
        gap_left = MIN_GAP;
        fillers_sent++;
        in_frame = 1'b0;
      end
    end else if (send_state == SEND_DATA) begin
      send_dv = 1'b1;
      send_byte = stimulus_data[stimulus_offset[frames_sent] + byte_index];
      send_er = stimulus_error[frames_sent] == byte_index;

      // the rest of a frame cut by a clock stop is not sent
      if (frames_sent == stop_frame && byte_index == stop_byte) begin
        stop_request = 1'b1;
        stop_credit = int'(stop_time / NOMINAL_PERIOD) - (stimulus_length[frames_sent] - byte_index - 1);
        byte_index = stimulus_length[frames_sent];
      end else begin
        byte_index++;
      end
      if (byte_index >= stimulus_length[frames_sent]) begin
        send_state = SEND_IDLE;
        gap_left = 0;
        idle_loaded = 1'b0;
        frames_sent++;
        in_frame = 1'b0;
      end
    end
  endtask

  // transmit side

  byte unsigned received_data[$];
  int           received_offset[$];
  int           received_length[$];
  bit           received_good[$];
  realtime      received_start[$];
  int           bad_frames = 0;

  logic [3:0]  rise_nibble;
  logic        rise_ctl;
  realtime     last_txc_rise = 0.0;
  int          gap_bytes = 1000;
  bit          collecting = 1'b0;
  byte unsigned frame_bytes[$];
  bit          frame_error = 1'b0;
  realtime     frame_start = 0.0;

  always @(posedge txc) begin
    if (check_enable && ($isunknown(tx_ctl) || (tx_ctl === 1'b1 && $isunknown(txd))))
      report($sformatf("unknown transmit control %b or data %b at TXC rising", tx_ctl, txd));
    if (check_enable && last_txc_rise > 0.0 &&
        ($realtime - last_txc_rise > NOMINAL_PERIOD * 1.01 || $realtime - last_txc_rise < NOMINAL_PERIOD * 0.99))
      report($sformatf("TXC period %.3f ns", $realtime - last_txc_rise));
    last_txc_rise = $realtime;
    rise_nibble = txd;
    rise_ctl = tx_ctl;
  end

  always @(negedge txc) begin
    logic [7:0] wire_byte;
    logic       transmit_error;
    wire_byte = {txd, rise_nibble};
    transmit_error = rise_ctl ^ tx_ctl;

    if (check_enable && $isunknown(tx_ctl))
      report($sformatf("unknown TX_CTL %b at TXC falling", tx_ctl));

    if (rise_ctl === 1'b1) begin
      if (!collecting) begin
        collecting = 1'b1;
        frame_bytes.delete();
        frame_error = 1'b0;
        frame_start = $realtime;
        if (gap_bytes < MIN_GAP) report($sformatf("inter-frame gap of %0d bytes", gap_bytes));
        if (!transmit_allowed) report("frame transmitted on a port that sends only idle");
      end
      frame_bytes.push_back(wire_byte);
      if (transmit_error) frame_error = 1'b1;
    end else begin
      if (transmit_error === 1'b1 && check_enable) report("TX_ER without TX_EN");
      if (collecting) begin
        collecting = 1'b0;
        finish_frame();
        gap_bytes = 0;
      end
      gap_bytes++;
    end
  end

  // A frame with a defect is handed on marked bad. Whether a bad frame is an
  // error is for the checker to decide, since a reset may cut a frame.
  task automatic finish_frame();
    logic [31:0] crc = 32'hFFFFFFFF;
    bit good = 1'b1;
    int length = frame_bytes.size() - PREAMBLE_BYTES;
    string defects = "";

    for (int position = 0; position < PREAMBLE_BYTES && position < frame_bytes.size(); position++)
      if (frame_bytes[position] != (position == PREAMBLE_BYTES - 1 ? 8'hD5 : 8'h55)) good = 1'b0;
    if (!good) defects = {defects, " bad preamble or SFD,"};
    if (frame_error) begin
      good = 1'b0;
      defects = {defects, " TX_ER,"};
    end
    if (length < MIN_FRAME) begin
      good = 1'b0;
      defects = {defects, $sformatf(" %0d bytes,", length)};
    end
    for (int position = PREAMBLE_BYTES; position < frame_bytes.size(); position++)
      crc = crc_byte(crc, frame_bytes[position]);
    if (length >= 4 && crc != CRC_RESIDUE) begin
      good = 1'b0;
      defects = {defects, " FCS error,"};
    end
    if (!good) $display("%t %s: frame %0d:%s", $realtime, name, frames_received, defects);

    received_offset.push_back(received_data.size());
    received_length.push_back(length < 0 ? 0 : length);
    received_good.push_back(good);
    received_start.push_back(frame_start);
    for (int position = PREAMBLE_BYTES; position < frame_bytes.size(); position++)
      received_data.push_back(frame_bytes[position]);
    if (!good) bad_frames++;
    frames_received++;
  endtask

  function automatic byte unsigned received_byte(input int frame, input int position);
    return received_data[received_offset[frame] + position];
  endfunction

endmodule
