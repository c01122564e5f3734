module clock_monitor #(
  parameter int LOSS_CYCLES    = 90,
  parameter int RESTART_CYCLES = 9000
) (
  input  logic monitored_clk,
  input  logic clk,
  input  logic reset,
  output logic hold,
  output logic lost
);

  // A heartbeat edge every 32 monitored cycles is 256 ns apart at 125 MHz and
  // 1.28 us at 25 MHz, so a 100 Mb/s receive clock exceeds LOSS_CYCLES as well.
  /* verilator lint_off PROCASSINIT */
  logic [5:0] divider = '0;
  /* verilator lint_on PROCASSINIT */
  logic       heartbeat;
  logic       heartbeat_last;
  logic       edge_seen;

  always_ff @(posedge monitored_clk) begin
    divider <= divider + 1'b1;
  end

  sync_bit heartbeat_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (divider[5]),
    .q     (heartbeat)
  );

  always_ff @(posedge clk) begin
    heartbeat_last <= heartbeat;
  end

  assign edge_seen = heartbeat != heartbeat_last;

  // gap since the last heartbeat edge
  localparam int GAP_BITS = $clog2(LOSS_CYCLES + 1);
  localparam int RUN_BITS = $clog2(RESTART_CYCLES + 1);

  logic [GAP_BITS-1:0] gap;
  logic                stalled;
  logic [RUN_BITS-1:0] running;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      gap     <= '0;
      stalled <= 1'b0;
    end else begin
      if (edge_seen)
        gap <= '0;
      else if (!stalled)
        gap <= gap + 1'b1;
      stalled <= !edge_seen && (stalled || gap == GAP_BITS'(LOSS_CYCLES - 1));
    end
  end

  // check after reset, run, held until the clock has run again for RESTART_CYCLES
  // A clock that is missing after reset holds the port without counting a loss.
  typedef enum logic [1:0] {
    CHECK,
    RUN,
    HELD
  } state_t;

  state_t state;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state   <= CHECK;
      hold    <= 1'b0;
      lost    <= 1'b0;
      running <= '0;
    end else begin
      lost <= 1'b0;
      if (stalled)
        running <= '0;
      else if (running != RUN_BITS'(RESTART_CYCLES))
        running <= running + 1'b1;

      case (state)
        CHECK: begin
          if (edge_seen) begin
            state <= RUN;
          end else if (stalled) begin
            state <= HELD;
            hold  <= 1'b1;
          end
        end

        RUN: begin
          if (stalled) begin
            state <= HELD;
            hold  <= 1'b1;
            lost  <= 1'b1;
          end
        end

        HELD: begin
          if (running == RUN_BITS'(RESTART_CYCLES)) begin
            state <= RUN;
            hold  <= 1'b0;
          end
        end

        default: state <= CHECK;
      endcase
    end
  end

endmodule
