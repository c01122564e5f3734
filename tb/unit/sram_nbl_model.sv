module sram_nbl_model #(
  parameter int      ADDRESS_BITS    = 19,
  // tKQ, tKQX, tKQLZ minimum and tKQHZ maximum of the part, in ns
  parameter realtime CLOCK_TO_OUTPUT = 3.2,
  parameter realtime OUTPUT_HOLD     = 1.0,
  parameter realtime TURN_ON         = 1.0,
  parameter realtime TURN_OFF        = 3.0,
  // The simulation has no pad delays, and the I/O registers and the part see
  // their clocks as they leave the PLL. Read data reaches the input registers
  // later by the clock-to-pad delay of sram_clk and both flights, less the
  // capture window of the input registers, by RETURN_EARLY to RETURN_LATE. The
  // forwarded clock leaves 0.28 ns to 0.38 ns ahead of an output register.
  parameter realtime RETURN_EARLY    = 0.42,
  parameter realtime RETURN_LATE     = 4.92,
  // The controller's drive edges reach the part earlier or later than its clock
  // edges by this skew.
  parameter realtime DRIVE_SKEW      = 0.5,
  // compare controller_drive with the bus owner at every edge
  parameter bit      CHECK_DRIVE     = 1'b1,
  parameter int      FILL_SEED       = 1
) (
  input  logic                    clk,
  input  logic [ADDRESS_BITS-1:0] addr,
  input  logic                    ce_n,
  input  logic                    we_n,
  input  logic                    adv_ld,
  inout  wire  [35:0]             dq,
  // watched for its edges and sampled at the clock edges of the part
  /* verilator lint_off SYNCASYNCNET */
  input  logic                    controller_drive
  /* verilator lint_on SYNCASYNCNET */
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [35:0] INVALID = 36'hBAD_5A5_A5;

  // The model keeps its memory and counters with blocking assignments.
  /* verilator lint_off BLKSEQ */

  typedef struct packed {
    logic                    valid;
    logic                    write;
    logic [ADDRESS_BITS-1:0] addr;
  } command_t;

  logic [35:0] memory [1 << ADDRESS_BITS];
  command_t    stage_1;
  command_t    stage_2;
  logic [35:0] drive_data;
  logic        drive_enable;
  logic [35:0] output_word;
  logic        output_read;

  int errors;
  int overlaps;
  int reads;
  int writes;

  // bus drivers at the pins of the part
  bit      part_driving;
  realtime part_on;
  realtime part_off;
  bit      controller_driving;
  realtime controller_off;

  assign dq = drive_enable ? drive_data : 'z;

  initial begin
    errors = 0;
    overlaps = 0;
    reads = 0;
    writes = 0;
    void'($urandom(FILL_SEED));
    for (int i = 0; i < (1 << ADDRESS_BITS); i++) memory[i] = {4'($urandom()), $urandom()};
    stage_1 = '0;
    stage_2 = '0;
    drive_enable = 1'b0;
    drive_data = '0;
    output_read = 1'b0;
    output_word = '0;
    part_driving = 1'b0;
    part_on = 0.0;
    part_off = 0.0;
    controller_driving = 1'b0;
    controller_off = 0.0;
  end

  function automatic logic [35:0] peek(input logic [ADDRESS_BITS-1:0] address);
    return memory[address];
  endfunction

  function automatic void poke(input logic [ADDRESS_BITS-1:0] address, input logic [35:0] value);
    memory[address] = value;
  endfunction

  function automatic void error(input string text);
    errors++;
    if (errors <= 20) $display("%t sram model: %s", $realtime, text);
  endfunction

  always @(posedge clk) begin
    automatic command_t current = '{valid: !ce_n, write: !we_n, addr: addr};

    if (current.valid && adv_ld) error("burst command, the model loads every cycle");

    // bus owner of the cycle that ends here
    if (CHECK_DRIVE) begin
      if (stage_2.valid && stage_2.write && controller_drive !== 1'b1)
        error($sformatf("write data of %h not driven", stage_2.addr));
      if (!(stage_2.valid && stage_2.write) && controller_drive !== 1'b0)
        error("controller drives outside a write data cycle");
    end

    // write data two edges after the command
    if (stage_2.valid && stage_2.write) begin
      memory[stage_2.addr] = dq;
      writes++;
    end

    // reads must not depend on a write whose data has not arrived
    output_read <= current.valid && !current.write;
    output_word <= memory[current.addr];
    if (current.valid && !current.write) begin
      reads++;
      if ((stage_1.valid && stage_1.write && stage_1.addr == current.addr) ||
          (stage_2.valid && stage_2.write && stage_2.addr == current.addr))
        error($sformatf("read of %h with its write in flight", current.addr));
    end

    stage_2 <= stage_1;
    stage_1 <= current;
  end

  function automatic void overlap(input string text);
    overlaps++;
    error(text);
  endfunction

  // The part drives from TURN_ON after the edge that follows a read command
  // until TURN_OFF after the first edge that follows no read command. The
  // controller drives from its tristate register edge, moved by DRIVE_SKEW.
  always @(posedge clk) begin
    if (output_read && !part_driving) begin
      part_driving = 1'b1;
      part_on = $realtime + TURN_ON;
      fork
        begin
          #(TURN_ON);
          if (controller_driving || controller_off > $realtime)
            overlap($sformatf("part turns on while the controller drives until %0.2f ns",
                              controller_driving ? $realtime : controller_off));
        end
      join_none
    end else if (!output_read && part_driving) begin
      part_driving = 1'b0;
      part_off = $realtime + TURN_OFF;
    end
  end

  always @(controller_drive) begin
    if (controller_drive === 1'b1 && !controller_driving) begin
      controller_driving = 1'b1;
      if ((part_driving && part_on <= $realtime) || (!part_driving && part_off > $realtime - DRIVE_SKEW))
        overlap($sformatf("controller turns on while the part drives until %0.2f ns",
                          part_driving ? $realtime : part_off));
    end else if (controller_drive !== 1'b1 && controller_driving) begin
      controller_driving = 1'b0;
      controller_off = $realtime + DRIVE_SKEW;
    end
  end

  // read data as the input registers see it, from the edge after the command
  always @(posedge clk) begin
    automatic logic        read = output_read;
    automatic logic [35:0] word = output_word;
    fork
      begin
        #(OUTPUT_HOLD + RETURN_EARLY);
        drive_enable = read;
        drive_data = INVALID;
      end
      begin
        #(CLOCK_TO_OUTPUT + RETURN_LATE);
        if (read) drive_data = word;
      end
    join_none
  end

endmodule
