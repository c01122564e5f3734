`timescale 1ns / 1ps

// Host side of the register bus, SPI mode 0 with four data lines. The host
// changes qspi_io after falling edges of qspi_sck and samples on rising edges.
// The card changes qspi_io right after the rising edge at which the host
// samples, from I/O registers. The host reads io in the same time step as it
// raises sck, before those zero-delay registers update, which stands for the
// card's clock-to-output delay. The board pulls qspi_io up, so an undriven bus
// reads as all ones.
module qspi_host #(
  parameter real PERIOD = 20.0
) (
  output logic      sck,
  output logic      cs_n,
  inout  wire [3:0] io
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h0B;
  localparam logic [15:0] DUMMY_REGISTER = 16'h0006;

  real period = PERIOD;
  real select_setup = 10.0;
  real select_high = 20.0;
  int  dummy_cycles = 8;

  int errors = 0;
  int transfers = 0;

  // The interface asks for 10 us between two writes of one QUEUE_MAP entry,
  // because every write holds the queue. A write takes effect at rising edge 14.
  localparam logic [15:0] QUEUE_MAP_BASE = 16'h0100;
  real     map_write_spacing = 10000.0;
  realtime map_written [256];
  int      map_writes = 0;
  realtime write_edge = 0.0;

  initial
    for (int queue = 0; queue < 256; queue++) map_written[queue] = -1.0e9;

  logic       drive_enable = 1'b0;
  logic [3:0] drive_value = 4'h0;

  assign io = drive_enable ? drive_value : 4'bz;

  initial begin
    sck = 1'b0;
    cs_n = 1'b1;
  end

  task automatic report(input string message);
    errors++;
    $display("%t qspi host: %s", $realtime, message);
  endtask

  // One transfer. The host drives the first host_edges nibbles, the card the
  // nibbles from card_first to card_last. qspi_cs_n rises select_after ns after
  // rising edge last_edge, and qspi_sck falls before it.
  task automatic transfer(input logic [63:0] host_nibbles, input int host_edges, input int card_first,
                          input int card_last, input int last_edge, input real select_after,
                          output logic [39:0] card_nibbles);
    real low_time;
    card_nibbles = '0;
    transfers++;

    drive_value = host_nibbles[63:60];
    drive_enable = 1'b1;
    cs_n = 1'b0;
    #(select_setup);

    for (int edge_number = 1; edge_number <= last_edge; edge_number++) begin
      sck = 1'b1;
      if (edge_number <= host_edges && io !== drive_value)
        report($sformatf("edge %0d: bus reads %b while the host drives %b", edge_number, io, drive_value));
      if (edge_number > host_edges && edge_number < card_first && io !== 4'b1111)
        report($sformatf("edge %0d: bus reads %b during turnaround or dummy cycles", edge_number, io));
      if (edge_number >= card_first && edge_number <= card_last) begin
        if ($isunknown(io)) report($sformatf("edge %0d: card drives %b", edge_number, io));
        card_nibbles = {card_nibbles[35:0], io};
      end

      if (edge_number == 14) write_edge = $realtime;
      if (edge_number == last_edge) break;
      #(period / 2.0);
      sck = 1'b0;
      if (edge_number < host_edges) drive_value = host_nibbles[63 - 4 * edge_number -: 4];
      else drive_enable = 1'b0;
      #(period / 2.0);
    end

    low_time = select_after < period / 2.0 ? select_after : period / 2.0;
    #(low_time);
    sck = 1'b0;
    #(select_after - low_time);
    drive_enable = 1'b0;
    cs_n = 1'b1;

    #1.0;
    if (io !== 4'b1111) report($sformatf("card drives qspi_io (%b) after qspi_cs_n rose", io));
    #(select_high - 1.0);
  endtask

  task automatic map_write(input logic [15:0] address);
    int queue;
    if (address < QUEUE_MAP_BASE || address >= QUEUE_MAP_BASE + 16'd256) return;
    queue = int'(address - QUEUE_MAP_BASE);
    map_writes++;
    if (write_edge - map_written[queue] < map_write_spacing)
      report($sformatf("QUEUE_MAP[%0d] written %.1f ns after its previous write, the interface asks for %.0f ns",
                       queue, write_edge - map_written[queue], map_write_spacing));
    map_written[queue] = write_edge;
  endtask

  task automatic check_status(input logic [7:0] status);
    if (status[7:6] !== 2'b01 || status[5] !== 1'b0)
      report($sformatf("status byte %h has no card marker", status));
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, output logic [7:0] status);
    logic [39:0] card;
    transfer({COMMAND_WRITE, address, data, 8'h00}, 14, 16, 17, 17, period / 2.0 + 5.0, card);
    status = card[7:0];
    check_status(status);
    if (status[1:0] == 2'b00) map_write(address);
    if (address == DUMMY_REGISTER && status[1:0] == 2'b00)
      dummy_cycles = data > 32'd15 ? 15 : data == 32'd0 ? 1 : int'(data);
  endtask

  // a write that ends after rising edge last_edge, before its status byte
  task automatic write_partial(input logic [15:0] address, input logic [31:0] data, input int last_edge,
                               input real select_after);
    logic [39:0] card;
    transfer({COMMAND_WRITE, address, data, 8'h00}, last_edge, 99, 99, last_edge, select_after, card);
    if (last_edge >= 14) map_write(address);
  endtask

  task automatic write_cut(input logic [15:0] address, input logic [31:0] data, input real select_after);
    write_partial(address, data, 14, select_after);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [7:0] status);
    logic [39:0] card;
    transfer({COMMAND_READ, address, 40'h0}, 6, 7 + dummy_cycles, 16 + dummy_cycles, 16 + dummy_cycles,
             period / 2.0 + 5.0, card);
    status = card[39:32];
    data = card[31:0];
    check_status(status);
    if (status[2] && data !== 32'h0) report($sformatf("read of %h not ready but data %h", address, data));
  endtask

  // ignored transfers are repeated, as the host procedure says
  task automatic write_retry(input logic [15:0] address, input logic [31:0] data, input int tries,
                             output logic [7:0] status);
    for (int attempt = 0; attempt < tries; attempt++) begin
      write(address, data, status);
      if (status[1:0] == 2'b00) return;
      #200;
    end
    report($sformatf("write of %h to %h ignored %0d times, status %h", data, address, tries, status));
  endtask

  task automatic read_retry(input logic [15:0] address, input int tries, output logic [31:0] data,
                            output logic [7:0] status);
    for (int attempt = 0; attempt < tries; attempt++) begin
      read(address, data, status);
      if (status[2:0] == 3'b000) return;
      #200;
    end
    report($sformatf("read of %h not answered in %0d tries, status %h", address, tries, status));
  endtask

endmodule
