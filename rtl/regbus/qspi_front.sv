module qspi_front (
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  input  logic [3:0]  qspi_io_in,
  output logic [3:0]  qspi_io_out,
  output logic [3:0]  qspi_io_oe,
  input  logic        core_reset,

  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_data,
  input  logic        done_toggle,
  input  logic [31:0] read_data,
  input  logic [3:0]  dummy_cycles,
  input  logic        interrupt
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h0B;
  localparam logic [5:0] WRITE_ISSUE   = 6'd14;
  localparam logic [5:0] READ_ISSUE    = 6'd6;

  // counts at which the card loads its first nibble and turns its drive off,
  // one rising edge before the host samples
  localparam logic [5:0] WRITE_LAUNCH  = 6'd14;
  localparam logic [5:0] WRITE_RELEASE = 6'd16;

  // core reset bridged into the bus clock
  // The bridged reset is also sampled at the issue edge. A core reset that is
  // asserted right at that edge can go either way, and both outcomes leave the
  // registers at their reset values.
  logic reset_meta;
  /* verilator lint_off SYNCASYNCNET */
  logic bus_reset;
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge qspi_sck or posedge core_reset)
    if (core_reset) {bus_reset, reset_meta} <= 2'b11;
    else            {bus_reset, reset_meta} <= {reset_meta, 1'b0};

  logic       done_meta;
  logic       done_sync;
  logic [3:0] dummy_meta;
  logic [3:0] dummy_sync;
  logic       interrupt_meta;
  logic       interrupt_sync;
  logic       reset_seen;

  // transfer state, cleared by chip select high
  logic [5:0]  count;
  logic [3:0]  command_high;
  logic        write_command;
  logic        read_command;
  logic [5:0]  launch_at;
  logic [5:0]  release_at;
  logic        ignored_reset;
  logic        ignored_busy;
  logic        issued;
  logic [15:0] addr_shift;
  logic [27:0] data_shift;

  logic pending;
  logic issue_point;
  logic issue;

  assign pending     = request_toggle != done_sync;
  assign issue_point = (write_command && count == WRITE_ISSUE - 6'd1)
                    || (read_command && count == READ_ISSUE - 6'd1);
  assign issue       = issue_point && !bus_reset && !pending;

  always_ff @(posedge qspi_sck or posedge qspi_cs_n)
    if (qspi_cs_n) begin
      count         <= '0;
      command_high  <= '0;
      write_command <= 1'b0;
      read_command  <= 1'b0;
      launch_at     <= '0;
      release_at    <= '0;
      ignored_reset <= 1'b0;
      ignored_busy  <= 1'b0;
      issued        <= 1'b0;
    end else begin
      if (count != '1)
        count <= count + 6'd1;

      if (count == 6'd0)
        command_high <= qspi_io_in;

      if (count == 6'd1) begin
        write_command <= {command_high, qspi_io_in} == COMMAND_WRITE;
        read_command  <= {command_high, qspi_io_in} == COMMAND_READ;
        launch_at     <= WRITE_LAUNCH;
        release_at    <= WRITE_RELEASE;
      end

      if (read_command && count == READ_ISSUE - 6'd1) begin
        launch_at  <= READ_ISSUE - 6'd1 + 6'(dummy_sync);
        release_at <= READ_ISSUE + 6'd9 + 6'(dummy_sync);
      end

      if (issue_point) begin
        ignored_reset <= bus_reset;
        ignored_busy  <= !bus_reset && pending;
        issued        <= !bus_reset && !pending;
      end
    end

  // address and data shift
  always_ff @(posedge qspi_sck) begin
    if (count >= 6'd2 && count <= 6'd5)
      addr_shift <= {addr_shift[11:0], qspi_io_in};
    if (count >= 6'd6 && count <= 6'd12)
      data_shift <= {data_shift[23:0], qspi_io_in};
  end

  // request held for the core, outside the chip select reset
  always_ff @(posedge qspi_sck or posedge bus_reset)
    if (bus_reset) begin
      request_toggle <= 1'b0;
      done_meta      <= 1'b0;
      done_sync      <= 1'b0;
      dummy_meta     <= 4'd8;
      dummy_sync     <= 4'd8;
      interrupt_meta <= 1'b0;
      interrupt_sync <= 1'b0;
      reset_seen     <= 1'b1;
    end else begin
      done_meta      <= done_toggle;
      done_sync      <= done_meta;
      dummy_meta     <= dummy_cycles;
      dummy_sync     <= dummy_meta;
      interrupt_meta <= interrupt;
      interrupt_sync <= interrupt_meta;

      if (issue)
        request_toggle <= !request_toggle;

      if ((write_command || read_command) && count == launch_at)
        reset_seen <= 1'b0;
    end

  always_ff @(posedge qspi_sck)
    if (issue) begin
      request_write <= write_command;
      request_addr  <= write_command ? addr_shift : {addr_shift[11:0], qspi_io_in};
      request_data  <= {data_shift, qspi_io_in};
    end

  // output towards the I/O registers
  // qspi_io_out and qspi_io_oe are the values that the I/O registers take at
  // the next rising edge, so a nibble appears on the pins right after the edge
  // at which the host has sampled the one before it.
  logic [7:0]  status;
  logic        not_ready;
  logic        card_transfer;
  logic        send_status_high;
  logic        send_status_low;
  logic [31:0] read_shift;

  assign card_transfer    = write_command || read_command;
  assign send_status_high = card_transfer && count == launch_at;
  assign send_status_low  = card_transfer && count == launch_at + 6'd1;
  assign not_ready        = read_command && !(issued && !pending);
  assign status           = {2'b01, 1'b0, reset_seen, interrupt_sync, not_ready, ignored_busy, ignored_reset};

  always_ff @(posedge qspi_sck or posedge qspi_cs_n)
    if (qspi_cs_n)
      read_shift <= '0;
    else if (send_status_low)
      read_shift <= not_ready ? 32'd0 : read_data;
    else
      read_shift <= {read_shift[27:0], 4'd0};

  always_comb begin
    qspi_io_out = read_shift[31:28];
    if (send_status_high)
      qspi_io_out = status[7:4];
    if (send_status_low)
      qspi_io_out = status[3:0];
  end

  assign qspi_io_oe = {4{card_transfer && count >= launch_at && count < release_at}};

endmodule
