`timescale 1ns / 1ps

// Management side of the PHYs on the shared mdc and mdio pins, clause 22
// frames. Each PHY address in PRESENT answers with its own 32 registers, any
// other address leaves mdio to the board pull-up.
module mdio_phy #(
  parameter logic [31:0] PRESENT = 32'h0000_01FE
) (
  input  logic mdc,
  inout  wire  mdio,
  input  logic card_drives,
  input  logic check_enable
);

  localparam real HALF_PERIOD = 200.0;
  localparam real CHANGE_DELAY = 11.111;
  localparam real EDGE_TOLERANCE = 0.5;
  localparam real PHY_SETUP = 10.0;
  localparam real PHY_HOLD = 10.0;

  int errors = 0;
  int frames = 0;

  // read data timing: a bit is driven from valid_from to valid_to after the
  // rising edge that precedes it and inverted for the rest of its period
  real valid_from = 0.0;
  real valid_to = 400.0;

  logic [15:0] registers [32][32];

  // the last frame as seen on the wire
  bit          last_read = 1'b0;
  logic [4:0]  last_phy = '0;
  logic [4:0]  last_register = '0;
  logic [15:0] last_data = '0;
  realtime     frame_first_rise = 0.0;
  realtime     frame_last_fall = 0.0;

  logic phy_drive = 1'b0;
  logic phy_value = 1'b1;

  assign mdio = phy_drive ? phy_value : 1'bz;

  task automatic report(input string message);
    errors++;
    if (errors <= 20) $display("%t mdio phy: %s", $realtime, message);
  endtask

  task automatic reset_registers();
    for (int address = 0; address < 32; address++)
      for (int number = 0; number < 32; number++)
        registers[address][number] = '0;
    for (int address = 0; address < 32; address++) begin
      registers[address][1] = 16'h796D;
      registers[address][2] = 16'h0141;
      registers[address][3] = 16'h0DD0 | 16'(address);
    end
  endtask

  initial reset_registers();

  function automatic bit present(input logic [4:0] address);
    return PRESENT[address];
  endfunction

  // frame decoder on the rising edges of mdc

  int          bit_number = 0;
  bit          active = 1'b0;
  logic [63:0] frame_bits;
  realtime     last_rise = 0.0;
  realtime     last_fall = 0.0;
  realtime     drive_started = 0.0;
  bit          reading = 1'b0;
  logic [15:0] answer;

  always @(posedge mdc) begin
    realtime now;
    now = $realtime;
    if (!active) begin
      active = 1'b1;
      bit_number = 0;
      frame_first_rise = now;
      reading = 1'b0;
      if (check_enable && card_drives !== 1'b1)
        report("frame starts without the card driving mdio");
      else if (check_enable && (now - drive_started > HALF_PERIOD + 1.0 || now - drive_started < HALF_PERIOD - 1.0))
        report($sformatf("card drove mdio %.1f ns before the first rising edge of mdc", now - drive_started));
    end else if (check_enable && (now - last_fall > HALF_PERIOD + EDGE_TOLERANCE ||
                                  now - last_fall < HALF_PERIOD - EDGE_TOLERANCE)) begin
      report($sformatf("mdc low for %.2f ns", now - last_fall));
    end
    last_rise = now;

    frame_bits[63 - bit_number] = mdio;
    if (bit_number < 32 && mdio !== 1'b1) report($sformatf("preamble bit %0d is %b", bit_number, mdio));
    if (bit_number == 33 && frame_bits[31:30] !== 2'b01)
      report($sformatf("start bits %b", frame_bits[31:30]));
    if (bit_number == 35 && frame_bits[29:28] !== 2'b01 && frame_bits[29:28] !== 2'b10)
      report($sformatf("operation %b", frame_bits[29:28]));
    if (bit_number == 45) begin
      reading = frame_bits[29:28] == 2'b10;
      last_read = reading;
      last_phy = frame_bits[27:23];
      last_register = frame_bits[22:18];
      answer = registers[last_phy][last_register];
    end
    if (bit_number == 46 && reading) begin
      if (check_enable && card_drives !== 1'b0) report("card drives mdio in the turnaround of a read");
      if (present(last_phy)) begin
        phy_drive <= #(valid_from) 1'b1;
        drive_bit(1'b0);
      end
    end
    if (bit_number == 47 && !reading && frame_bits[17:16] !== 2'b10)
      report($sformatf("write turnaround %b", frame_bits[17:16]));
    if (bit_number >= 47 && bit_number < 63 && reading && present(last_phy))
      drive_bit(answer[62 - bit_number]);
    if (bit_number == 63) begin
      if (reading && present(last_phy)) phy_drive <= #(valid_from) 1'b0;
      last_data = reading ? (present(last_phy) ? answer : 16'hFFFF) : frame_bits[15:0];
      if (!reading && present(last_phy) && last_register > 3) registers[last_phy][last_register] = frame_bits[15:0];
    end
    bit_number++;
  end

  // one bit of read data, valid in its window and inverted around it
  task automatic drive_bit(input logic value);
    phy_value <= #(valid_from) value;
    if (valid_to < 400.0) phy_value <= #(valid_to) !value;
  endtask

  always @(negedge mdc) begin
    realtime now;
    now = $realtime;
    if (active && check_enable && (now - last_rise > HALF_PERIOD + EDGE_TOLERANCE ||
                                   now - last_rise < HALF_PERIOD - EDGE_TOLERANCE))
      report($sformatf("mdc high for %.2f ns", now - last_rise));
    last_fall = now;
    if (active && bit_number == 64) begin
      active = 1'b0;
      frame_last_fall = now;
      frames++;
      #1.0;
      if (check_enable && card_drives !== 1'b0) report("card still drives mdio after the frame");
    end
  end

  // data from the card changes one core cycle after mdc falls and is stable
  // around the rising edges
  always @(mdio) begin
    realtime now;
    now = $realtime;
    #0.05;
    if (check_enable && card_drives === 1'b1 && !phy_drive) begin
      if ($isunknown(mdio)) report($sformatf("card drives mdio %b", mdio));
      if (!active && mdio !== 1'b1) report("mdio changes between frames");
      if (active && (now - last_fall > CHANGE_DELAY + EDGE_TOLERANCE || now - last_fall < CHANGE_DELAY - EDGE_TOLERANCE))
        report($sformatf("mdio changes %.2f ns after mdc fell", now - last_fall));
      if (active && now - last_rise < PHY_HOLD) report("mdio hold after the rising edge of mdc violated");
      if (active && mdc === 1'b0 && now - last_fall > HALF_PERIOD - PHY_SETUP)
        report("mdio setup before the rising edge of mdc violated");
    end
  end

  always @(posedge card_drives) begin
    drive_started = $realtime;
    if (check_enable && active) report("card drives mdio again inside a frame");
  end

  always @(card_drives or phy_drive)
    if (check_enable && card_drives === 1'b1 && phy_drive) report("card and phy drive mdio together");

endmodule
