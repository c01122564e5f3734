module register_file
  import steer_pkg::*;
#(
  parameter int RX_DELAY_VALUE = 39
) (
  input  logic         core_clk,
  input  logic         core_reset,

  input  logic         request_toggle,
  input  logic         request_write,
  input  logic [15:0]  request_addr,
  input  logic [31:0]  request_data,
  output logic         done_toggle,
  output logic [31:0]  read_data,
  output logic [3:0]   dummy_cycles,

  output config_t          cfg,
  output injector_config_t injector,
  output logic             injector_arm,

  output logic         map_write_valid,
  output queue_t       map_queue,
  output port_t        map_port,
  input  logic [8:0]   map_pending_count,

  output logic         ctx_command_valid,
  input  logic         ctx_command_ready,
  output logic         ctx_write,
  output logic [15:0]  ctx_index,
  output logic [134:0] ctx_write_data,
  input  logic         ctx_response_valid,
  input  logic [134:0] ctx_read_data,
  input  logic         ctx_corrected,
  input  logic         ctx_uncorrectable,

  input  logic         scrub_done,
  input  logic         scrub_bad_seen,
  input  logic [15:0]  scrub_first_bad,
  input  logic         scrub_clear,
  input  logic [16:0]  scrub_progress,
  input  logic         pll_core_locked,
  input  logic         pll_tx_locked,
  input  logic         windows_empty,
  input  logic [11:0]  free_cells,
  input  logic [3:0]   access_clock_lost,
  input  logic [3:0]   access_flush,
  input  logic [3:0]   worker_clock_lost,
  input  logic [3:0]   worker_clock_held,
  input  logic         uncorrectable_event,

  output logic         counter_request,
  output logic [6:0]   counter_index,
  input  logic         counter_valid,
  input  logic [31:0]  counter_value,

  output logic         mdio_start,
  output logic         mdio_read,
  output logic [4:0]   mdio_phy,
  output logic [4:0]   mdio_register,
  output logic [15:0]  mdio_write_data,
  input  logic         mdio_busy,
  input  logic [15:0]  mdio_read_data,

  // receive input delay cells, access ports 0 to 3 and worker ports 4 to 7
  output logic [7:0]   rx_delay_loadn,
  output logic [7:0]   rx_delay_move,
  output logic [7:0]   rx_delay_direction,
  input  logic [7:0]   rx_delay_flag,

  output logic         host_irq
);

  localparam logic [31:0] IDENT_VALUE   = 32'h4642_4E47;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0002;

  localparam logic [15:0] ADDR_IDENT            = 16'h0000;
  localparam logic [15:0] ADDR_VERSION          = 16'h0001;
  localparam logic [15:0] ADDR_CONTROL          = 16'h0002;
  localparam logic [15:0] ADDR_STATUS           = 16'h0003;
  localparam logic [15:0] ADDR_INTERRUPT_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_INTERRUPT_ENABLE = 16'h0005;
  localparam logic [15:0] ADDR_DUMMY_CYCLES     = 16'h0006;
  localparam logic [15:0] ADDR_MAP_PENDING      = 16'h0008;
  localparam logic [15:0] ADDR_MAX_FRAME_LENGTH = 16'h0010;
  localparam logic [15:0] ADDR_L2TP_PORT        = 16'h0011;
  localparam logic [15:0] ADDR_EXCEPTION_QUEUE  = 16'h0012;
  localparam logic [15:0] ADDR_HASH_SEED        = 16'h0013;
  localparam logic [15:0] ADDR_HOLE_TIMEOUT     = 16'h0014;
  localparam logic [15:0] ADDR_STEER_ETHERTYPE  = 16'h0015;
  localparam logic [15:0] ADDR_PORT_SHARE       = 16'h0016;
  localparam logic [15:0] ADDR_REASSEMBLY_CELL_LIMIT = 16'h0017;
  localparam logic [15:0] ADDR_L2TPV3_SESSION_PREFIX = 16'h0018;
  localparam logic [15:0] ADDR_L2TPV3_CONTROL   = 16'h001C;
  localparam logic [15:0] ADDR_WORKER           = 16'h0020;
  localparam logic [15:0] ADDR_RX_DELAY         = 16'h0030;
  localparam logic [15:0] ADDR_QUEUE_MAP        = 16'h0100;
  localparam logic [15:0] ADDR_CTX_INDEX        = 16'h0200;
  localparam logic [15:0] ADDR_CTX_COMMAND      = 16'h0201;
  localparam logic [15:0] ADDR_CTX_DATA         = 16'h0204;
  localparam logic [15:0] ADDR_INJECT_CONTROL   = 16'h0300;
  localparam logic [15:0] ADDR_INJECT_BIT_A     = 16'h0301;
  localparam logic [15:0] ADDR_INJECT_BIT_B     = 16'h0302;
  localparam logic [15:0] ADDR_INJECT_RATE      = 16'h0303;
  localparam logic [15:0] ADDR_INJECT_SEED      = 16'h0304;
  localparam logic [15:0] ADDR_SCRUB_STATUS     = 16'h0310;
  localparam logic [15:0] ADDR_SCRUB_PROGRESS   = 16'h0311;
  localparam logic [15:0] ADDR_MDIO_COMMAND     = 16'h0400;
  localparam logic [15:0] ADDR_COUNTER          = 16'h1000;

  localparam int FRAME_LENGTH_LIMIT = 1600;
  localparam int HOLE_TIMEOUT_MIN   = 85;
  localparam int HOLE_TIMEOUT_MAX   = 126;

  // request crossing from the bus clock
  // The core reset also holds the bus side's request toggle low, so the
  // synchronizer is cleared with it and holds no stale toggle afterwards.
  logic       request_meta;
  logic       request_sync;
  logic       request_seen;
  logic       units_ready;
  logic [7:0] rx_delay_busy;
  logic       capture;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) {request_sync, request_meta} <= 2'b00;
    else            {request_sync, request_meta} <= {request_meta, request_toggle};

  // A request is held, neither taken nor answered, until the receive delay
  // controllers have ended the load that the core reset starts, because a
  // command that meets that load is dropped.
  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      units_ready  <= 1'b0;
      request_seen <= 1'b0;
      capture      <= 1'b0;
    end else begin
      capture <= 1'b0;
      if (!units_ready) begin
        units_ready <= rx_delay_busy == '0;
      end else if (request_sync != request_seen) begin
        request_seen <= request_sync;
        capture      <= 1'b1;
      end
    end

  // capture, decode, apply, answer
  logic        capture_write;
  logic [15:0] capture_addr;
  logic [31:0] capture_data;

  always_ff @(posedge core_clk)
    if (request_sync != request_seen) begin
      capture_write <= request_write;
      capture_addr  <= request_addr;
      capture_data  <= request_data;
    end

  logic        decode_valid;
  logic        decode_write;
  logic [7:0]  decode_addr;
  logic [31:0] decode_data;
  logic        apply_valid;
  logic        merge_valid;
  logic        result_valid;
  logic        answer_counter;
  logic        merge_counter;
  logic        result_counter;
  logic        apply_write;
  logic        merge_write;
  logic        result_write;
  logic        counter_wait;
  logic        answer;

  assign answer = result_valid && !(result_counter && !result_write) || counter_wait && counter_valid;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      decode_valid <= 1'b0;
      apply_valid  <= 1'b0;
      merge_valid  <= 1'b0;
      result_valid <= 1'b0;
      counter_wait <= 1'b0;
      done_toggle  <= 1'b0;
    end else begin
      decode_valid <= capture;
      apply_valid  <= decode_valid;
      merge_valid  <= apply_valid;
      result_valid <= merge_valid;
      if (merge_valid && merge_counter && !merge_write)
        counter_wait <= 1'b1;
      else if (counter_valid)
        counter_wait <= 1'b0;
      if (answer)
        done_toggle <= request_seen;
    end

  logic is_counter;
  logic is_worker;
  logic is_queue_map;
  logic is_ctx_data;
  logic is_rx_delay;
  logic is_l2tpv3_control;

  assign is_counter   = capture_addr[15:7] == ADDR_COUNTER[15:7];
  assign is_worker    = capture_addr[15:4] == ADDR_WORKER[15:4];
  assign is_rx_delay  = capture_addr[15:3] == ADDR_RX_DELAY[15:3];
  assign is_l2tpv3_control = capture_addr[15:2] == ADDR_L2TPV3_CONTROL[15:2];
  assign is_queue_map = capture_addr[15:8] == ADDR_QUEUE_MAP[15:8];
  assign is_ctx_data  = capture_addr[15:3] == ADDR_CTX_DATA[15:3] && capture_addr[2:0] >= 3'd4
                     || capture_addr == ADDR_CTX_DATA + 16'd4;

  // The statistics block takes the request straight from the held bus
  // fields, in the cycle of the capture, to save a cycle of read latency.
  assign counter_request = units_ready && request_sync != request_seen && !request_write
                        && request_addr[15:7] == ADDR_COUNTER[15:7];
  assign counter_index   = request_addr[6:0];

  // written values, clamped where the register says so
  logic [10:0] clamped_frame_length;
  logic [7:0]  clamped_hole_timeout;
  logic [3:0]  clamped_dummy_cycles;
  logic [7:0]  clamped_cell_limit;
  logic [3:0]  clamped_l2tpv3_control;

  always_ff @(posedge core_clk) begin
    decode_write <= capture_write;
    decode_addr  <= capture_addr[7:0];
    decode_data  <= capture_data;
    clamped_frame_length <= capture_data > 32'(FRAME_LENGTH_LIMIT) ? 11'(FRAME_LENGTH_LIMIT)
                                                                  : capture_data[10:0];
    clamped_hole_timeout <= capture_data < 32'(HOLE_TIMEOUT_MIN) ? 8'(HOLE_TIMEOUT_MIN)
                          : capture_data > 32'(HOLE_TIMEOUT_MAX) ? 8'(HOLE_TIMEOUT_MAX)
                          : capture_data[7:0];
    clamped_dummy_cycles <= capture_data == 32'd0 ? 4'd1
                          : capture_data > 32'd15 ? 4'd15
                          : capture_data[3:0];
    clamped_cell_limit   <= capture_data > 32'(REASSEMBLY_CELL_LIMIT_MAX) ? 8'(REASSEMBLY_CELL_LIMIT_MAX)
                                                                         : capture_data[7:0];
    clamped_l2tpv3_control <= {capture_data[3], capture_data[2:1] == 2'd3 ? COOKIE_EIGHT : capture_data[2:1],
                               capture_data[0]};
  end

  // read select, one bit per register group
  typedef enum int {
    SELECT_IDENT, SELECT_VERSION, SELECT_CONTROL, SELECT_STATUS,
    SELECT_INTERRUPT_STATUS, SELECT_INTERRUPT_ENABLE, SELECT_DUMMY_CYCLES, SELECT_MAP_PENDING,
    SELECT_MAX_FRAME_LENGTH, SELECT_L2TP_PORT, SELECT_EXCEPTION_QUEUE,
    SELECT_HASH_SEED, SELECT_HOLE_TIMEOUT, SELECT_STEER_ETHERTYPE,
    SELECT_REASSEMBLY_CELL_LIMIT, SELECT_L2TPV3_SESSION_PREFIX, SELECT_L2TPV3_CONTROL,
    SELECT_PORT_SHARE, SELECT_WORKER, SELECT_RX_DELAY, SELECT_QUEUE_MAP, SELECT_CTX_INDEX,
    SELECT_CTX_COMMAND, SELECT_CTX_DATA, SELECT_INJECT_CONTROL,
    SELECT_INJECT_BIT_A, SELECT_INJECT_BIT_B, SELECT_INJECT_RATE,
    SELECT_INJECT_SEED, SELECT_SCRUB_STATUS, SELECT_SCRUB_PROGRESS, SELECT_MDIO_COMMAND,
    SELECT_COUNTER, SELECTS
  } select_t;

  logic [SELECTS-1:0] select;

  always_ff @(posedge core_clk) begin
    select <= '0;
    select[SELECT_IDENT]            <= capture_addr == ADDR_IDENT;
    select[SELECT_VERSION]          <= capture_addr == ADDR_VERSION;
    select[SELECT_CONTROL]          <= capture_addr == ADDR_CONTROL;
    select[SELECT_STATUS]           <= capture_addr == ADDR_STATUS;
    select[SELECT_INTERRUPT_STATUS] <= capture_addr == ADDR_INTERRUPT_STATUS;
    select[SELECT_INTERRUPT_ENABLE] <= capture_addr == ADDR_INTERRUPT_ENABLE;
    select[SELECT_DUMMY_CYCLES]     <= capture_addr == ADDR_DUMMY_CYCLES;
    select[SELECT_MAP_PENDING]      <= capture_addr == ADDR_MAP_PENDING;
    select[SELECT_MAX_FRAME_LENGTH] <= capture_addr == ADDR_MAX_FRAME_LENGTH;
    select[SELECT_L2TP_PORT]        <= capture_addr == ADDR_L2TP_PORT;
    select[SELECT_EXCEPTION_QUEUE]  <= capture_addr == ADDR_EXCEPTION_QUEUE;
    select[SELECT_HASH_SEED]        <= capture_addr == ADDR_HASH_SEED;
    select[SELECT_HOLE_TIMEOUT]     <= capture_addr == ADDR_HOLE_TIMEOUT;
    select[SELECT_STEER_ETHERTYPE]  <= capture_addr == ADDR_STEER_ETHERTYPE;
    select[SELECT_PORT_SHARE]       <= capture_addr == ADDR_PORT_SHARE;
    select[SELECT_REASSEMBLY_CELL_LIMIT] <= capture_addr == ADDR_REASSEMBLY_CELL_LIMIT;
    select[SELECT_L2TPV3_SESSION_PREFIX] <= capture_addr == ADDR_L2TPV3_SESSION_PREFIX;
    select[SELECT_L2TPV3_CONTROL]   <= is_l2tpv3_control;
    select[SELECT_WORKER]           <= is_worker;
    select[SELECT_RX_DELAY]         <= is_rx_delay;
    select[SELECT_QUEUE_MAP]        <= is_queue_map;
    select[SELECT_CTX_INDEX]        <= capture_addr == ADDR_CTX_INDEX;
    select[SELECT_CTX_COMMAND]      <= capture_addr == ADDR_CTX_COMMAND;
    select[SELECT_CTX_DATA]         <= is_ctx_data;
    select[SELECT_INJECT_CONTROL]   <= capture_addr == ADDR_INJECT_CONTROL;
    select[SELECT_INJECT_BIT_A]     <= capture_addr == ADDR_INJECT_BIT_A;
    select[SELECT_INJECT_BIT_B]     <= capture_addr == ADDR_INJECT_BIT_B;
    select[SELECT_INJECT_RATE]      <= capture_addr == ADDR_INJECT_RATE;
    select[SELECT_INJECT_SEED]      <= capture_addr == ADDR_INJECT_SEED;
    select[SELECT_SCRUB_STATUS]     <= capture_addr == ADDR_SCRUB_STATUS;
    select[SELECT_SCRUB_PROGRESS]   <= capture_addr == ADDR_SCRUB_PROGRESS;
    select[SELECT_MDIO_COMMAND]     <= capture_addr == ADDR_MDIO_COMMAND;
    select[SELECT_COUNTER]          <= is_counter;
  end

  logic write_enable;
  assign write_enable = decode_valid && decode_write;

  // inputs
  logic [1:0] pll_core_meta;
  logic [1:0] pll_tx_meta;
  logic       pll_core_sync;
  logic       pll_tx_sync;

  always_ff @(posedge core_clk) begin
    pll_core_meta <= {pll_core_meta[0], pll_core_locked};
    pll_tx_meta   <= {pll_tx_meta[0], pll_tx_locked};
  end
  assign pll_core_sync = pll_core_meta[1];
  assign pll_tx_sync   = pll_tx_meta[1];

  logic [31:0] status_word;
  logic [31:0] scrub_word;
  logic [31:0] progress_word;

  always_ff @(posedge core_clk) begin
    status_word <= {4'd0, free_cells, 4'd0, ~worker_clock_held, ~access_flush, windows_empty, scrub_done,
                    pll_tx_sync, pll_core_sync};
    scrub_word    <= {scrub_first_bad, 13'd0, scrub_clear, scrub_bad_seen, scrub_done};
    progress_word <= {15'd0, scrub_progress};
  end

  // interrupt
  logic [4:0] interrupt_status;
  logic [4:0] interrupt_enable;
  logic [4:0] interrupt_set;
  logic       scrub_done_last;
  logic       scrub_bad_last;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      interrupt_set   <= '0;
      scrub_done_last <= 1'b0;
      scrub_bad_last  <= 1'b0;
    end else begin
      scrub_done_last <= scrub_done;
      scrub_bad_last  <= scrub_bad_seen;
      interrupt_set   <= {|worker_clock_lost, scrub_bad_seen && !scrub_bad_last, |access_clock_lost,
                          scrub_done && !scrub_done_last, uncorrectable_event};
    end

  // configuration registers
  logic        tagger_pause;
  logic [3:0]  access_enable;
  logic [3:0]  worker_enable;
  logic [10:0] max_frame_length;
  logic [15:0] l2tp_port;
  logic [7:0]  exception_queue;
  logic [15:0] hash_seed;
  logic [7:0]  hole_timeout;
  logic [15:0] steer_ethertype;
  logic [10:0] port_share;
  logic [7:0]  reassembly_cell_limit;
  logic [15:0] l2tpv3_prefix;
  logic [3:0]  l2tpv3_enable;
  logic [3:0][1:0] l2tpv3_cookie_length;
  logic [3:0]  l2tpv3_sublayer;
  logic [47:0] destination [4];
  logic [47:0] source [4];

  always_comb begin
    cfg                  = '0;
    cfg.tagger_pause     = tagger_pause;
    cfg.access_enable    = access_enable;
    cfg.worker_enable    = worker_enable;
    cfg.max_frame_length = max_frame_length;
    cfg.l2tp_port        = l2tp_port;
    cfg.exception_queue  = exception_queue;
    cfg.hash_seed        = hash_seed;
    cfg.hole_timeout     = hole_timeout;
    cfg.steer_ethertype  = steer_ethertype;
    cfg.port_share       = port_share;
    cfg.reassembly_cell_limit = reassembly_cell_limit;
    cfg.l2tpv3_prefix    = l2tpv3_prefix;
    cfg.l2tpv3_enable    = l2tpv3_enable;
    cfg.l2tpv3_cookie_length = l2tpv3_cookie_length;
    cfg.l2tpv3_sublayer  = l2tpv3_sublayer;
    cfg.worker_destination[0] = destination[0];
    cfg.worker_destination[1] = destination[1];
    cfg.worker_destination[2] = destination[2];
    cfg.worker_destination[3] = destination[3];
    cfg.worker_source[0]      = source[0];
    cfg.worker_source[1]      = source[1];
    cfg.worker_source[2]      = source[2];
    cfg.worker_source[3]      = source[3];
  end

  logic [3:0]  worker_select;
  assign worker_select = 4'b0001 << decode_addr[3:2];

  logic        ctx_busy;
  logic        ctx_reading;
  logic        ctx_corrected_seen;
  logic        ctx_uncorrectable_seen;
  logic [1:0]  queue_map [256];

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      tagger_pause     <= 1'b0;
      access_enable    <= 4'hF;
      worker_enable    <= 4'hF;
      max_frame_length <= 11'(FRAME_LENGTH_LIMIT);
      l2tp_port        <= 16'd1701;
      exception_queue  <= 8'd255;
      hash_seed        <= 16'd0;
      hole_timeout     <= 8'd112;
      steer_ethertype  <= 16'h88B5;
      port_share       <= 11'(PORT_SHARE_RESET);
      reassembly_cell_limit <= 8'(REASSEMBLY_CELL_LIMIT_MAX);
      l2tpv3_prefix    <= 16'd0;
      l2tpv3_enable    <= '0;
      l2tpv3_cookie_length <= '0;
      l2tpv3_sublayer  <= '0;
      for (int w = 0; w < 4; w++) begin
        destination[w] <= {40'h02_6662_0000, 8'(w)};
        source[w]      <= {40'h02_6662_0001, 8'(w)};
      end
      interrupt_status <= '0;
      interrupt_enable <= '0;
      dummy_cycles     <= 4'd8;
      injector.mode         <= INJECT_OFF;
      injector.target_write <= 1'b0;
      injector.continuous   <= 1'b0;
      injector.bit_a        <= 8'd0;
      injector.bit_b        <= 8'd0;
      injector.rate         <= 32'd0;
      injector.seed         <= 32'd1;
      injector_arm     <= 1'b0;
      map_write_valid  <= 1'b0;
      map_queue        <= '0;
      map_port         <= '0;
      mdio_start       <= 1'b0;
      host_irq         <= 1'b0;
    end else begin
      injector_arm    <= 1'b0;
      map_write_valid <= 1'b0;
      mdio_start      <= 1'b0;

      interrupt_status <= interrupt_status | interrupt_set;

      if (write_enable) begin
        if (select[SELECT_CONTROL]) begin
          tagger_pause  <= decode_data[0];
          access_enable <= decode_data[7:4];
          worker_enable <= decode_data[11:8];
        end
        if (select[SELECT_INTERRUPT_STATUS])
          interrupt_status <= (interrupt_status & ~decode_data[4:0]) | interrupt_set;
        if (select[SELECT_INTERRUPT_ENABLE])
          interrupt_enable <= decode_data[4:0];
        if (select[SELECT_DUMMY_CYCLES])
          dummy_cycles <= clamped_dummy_cycles;
        if (select[SELECT_MAX_FRAME_LENGTH])
          max_frame_length <= clamped_frame_length;
        if (select[SELECT_L2TP_PORT])
          l2tp_port <= decode_data[15:0];
        if (select[SELECT_EXCEPTION_QUEUE])
          exception_queue <= decode_data[7:0];
        if (select[SELECT_HASH_SEED])
          hash_seed <= decode_data[15:0];
        if (select[SELECT_HOLE_TIMEOUT])
          hole_timeout <= clamped_hole_timeout;
        if (select[SELECT_STEER_ETHERTYPE])
          steer_ethertype <= decode_data[15:0];
        if (select[SELECT_PORT_SHARE])
          port_share <= decode_data[10:0];
        if (select[SELECT_REASSEMBLY_CELL_LIMIT])
          reassembly_cell_limit <= clamped_cell_limit;
        if (select[SELECT_L2TPV3_SESSION_PREFIX])
          l2tpv3_prefix <= decode_data[15:0];
        if (select[SELECT_L2TPV3_CONTROL]) begin
          l2tpv3_enable[decode_addr[1:0]]        <= clamped_l2tpv3_control[0];
          l2tpv3_cookie_length[decode_addr[1:0]] <= clamped_l2tpv3_control[2:1];
          l2tpv3_sublayer[decode_addr[1:0]]      <= clamped_l2tpv3_control[3];
        end
        if (select[SELECT_WORKER])
          for (int w = 0; w < 4; w++)
            if (worker_select[w])
              case (decode_addr[1:0])
                2'd0: destination[w][47:32] <= decode_data[15:0];
                2'd1: destination[w][31:0]  <= decode_data;
                2'd2: source[w][47:32]      <= decode_data[15:0];
                2'd3: source[w][31:0]       <= decode_data;
              endcase
        if (select[SELECT_QUEUE_MAP]) begin
          map_write_valid <= 1'b1;
          map_queue       <= decode_addr[7:0];
          map_port        <= decode_data[1:0];
        end
        if (select[SELECT_INJECT_CONTROL]) begin
          injector.mode         <= decode_data[1:0];
          injector.target_write <= decode_data[2];
          injector.continuous   <= decode_data[3];
          injector_arm          <= decode_data[1:0] != INJECT_OFF && !decode_data[3];
        end
        if (select[SELECT_INJECT_BIT_A])
          injector.bit_a <= decode_data[7:0];
        if (select[SELECT_INJECT_BIT_B])
          injector.bit_b <= decode_data[7:0];
        if (select[SELECT_INJECT_RATE])
          injector.rate <= decode_data;
        if (select[SELECT_INJECT_SEED])
          injector.seed <= decode_data;
        if (select[SELECT_MDIO_COMMAND] && !mdio_busy
            && (decode_data[27:26] == 2'd1 || decode_data[27:26] == 2'd2))
          mdio_start <= 1'b1;
      end

      host_irq <= |(interrupt_status & interrupt_enable);
    end

  always_ff @(posedge core_clk) begin
    mdio_read       <= decode_data[27:26] == 2'd2;
    mdio_phy        <= decode_data[25:21];
    mdio_register   <= decode_data[20:16];
    mdio_write_data <= decode_data[15:0];
  end

  // queue map shadow, reset to q mod 4 like the windows' own map
  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      for (int q = 0; q < 256; q++)
        queue_map[q] <= 2'(q);
    end else if (write_enable && select[SELECT_QUEUE_MAP]) begin
      queue_map[decode_addr[7:0]] <= decode_data[1:0];
    end

  // receive delay control
  // The command is registered once more, because the eight controllers sit
  // next to their pins on both sides of the device.
  logic [15:0] rx_delay_status [8];
  logic [2:0]  rx_delay_bits;

  always_ff @(posedge core_clk)
    rx_delay_bits <= decode_data[2:0];

  for (genvar n = 0; n < 8; n++) begin : rx_delay
    logic command_valid;

    always_ff @(posedge core_clk or posedge core_reset)
      if (core_reset)
        command_valid <= 1'b0;
      else
        command_valid <= write_enable && select[SELECT_RX_DELAY] && decode_addr[2:0] == 3'(n);

    rx_delay_control #(.INITIAL_TAPS(RX_DELAY_VALUE)) control (
      .core_clk         (core_clk),
      .core_reset       (core_reset),
      .command_valid    (command_valid),
      .command_load     (rx_delay_bits[0]),
      .command_step     (rx_delay_bits[1]),
      .command_decrease (rx_delay_bits[2]),
      .status           (rx_delay_status[n]),
      .cell_loadn       (rx_delay_loadn[n]),
      .cell_move        (rx_delay_move[n]),
      .cell_direction   (rx_delay_direction[n]),
      .cell_flag        (rx_delay_flag[n])
    );

    assign rx_delay_busy[n] = rx_delay_status[n][15];
  end

  // context access
  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      ctx_busy               <= 1'b0;
      ctx_command_valid      <= 1'b0;
      ctx_write              <= 1'b0;
      ctx_reading            <= 1'b0;
      ctx_corrected_seen     <= 1'b0;
      ctx_uncorrectable_seen <= 1'b0;
      ctx_index              <= '0;
      ctx_write_data         <= '0;
    end else if (!ctx_busy) begin
      if (write_enable) begin
        if (select[SELECT_CTX_INDEX])
          ctx_index <= decode_data[15:0];
        if (select[SELECT_CTX_DATA])
          case (decode_addr[2:0])
            3'd4: ctx_write_data[31:0]    <= decode_data;
            3'd5: ctx_write_data[63:32]   <= decode_data;
            3'd6: ctx_write_data[95:64]   <= decode_data;
            3'd7: ctx_write_data[127:96]  <= decode_data;
            default: ctx_write_data[134:128] <= decode_data[6:0];
          endcase
        if (select[SELECT_CTX_COMMAND]
            && (decode_data[1:0] == 2'd1 || decode_data[1:0] == 2'd2) && decode_data[31:2] == '0) begin
          ctx_busy               <= 1'b1;
          ctx_command_valid      <= 1'b1;
          ctx_write              <= decode_data[1];
          ctx_reading            <= decode_data[0];
          ctx_corrected_seen     <= 1'b0;
          ctx_uncorrectable_seen <= 1'b0;
        end
      end
    end else begin
      if (ctx_command_ready)
        ctx_command_valid <= 1'b0;
      if (ctx_response_valid && (!ctx_command_valid || ctx_command_ready)) begin
        ctx_busy <= 1'b0;
        if (ctx_reading) begin
          ctx_write_data         <= ctx_read_data;
          ctx_corrected_seen     <= ctx_corrected;
          ctx_uncorrectable_seen <= ctx_uncorrectable;
        end
      end
    end

  // read, group index copies
  // Each group that is indexed by the low address bits loads its own copy,
  // and only for an address inside the group, so synthesis keeps the copies
  // apart and each can be placed next to the registers that it selects.
  logic [3:0] worker_index;
  logic [2:0] rx_delay_index;
  logic [1:0] l2tpv3_index;
  logic [2:0] context_index;
  logic [7:0] map_index;

  always_ff @(posedge core_clk) begin
    if (is_worker)
      worker_index <= capture_addr[3:0];
    if (is_rx_delay)
      rx_delay_index <= capture_addr[2:0];
    if (is_l2tpv3_control)
      l2tpv3_index <= capture_addr[1:0];
    if (is_ctx_data)
      context_index <= capture_addr[2:0];
    if (is_queue_map)
      map_index <= capture_addr[7:0];
  end

  // read, first level
  logic [31:0] plain_value;
  logic [31:0] worker_words [16];

  always_comb begin
    plain_value = '0;
    if (select[SELECT_IDENT])            plain_value |= IDENT_VALUE;
    if (select[SELECT_VERSION])          plain_value |= VERSION_VALUE;
    if (select[SELECT_CONTROL])          plain_value |= {20'd0, worker_enable, access_enable, 3'd0, tagger_pause};
    if (select[SELECT_STATUS])           plain_value |= status_word;
    if (select[SELECT_INTERRUPT_STATUS]) plain_value |= {27'd0, interrupt_status};
    if (select[SELECT_INTERRUPT_ENABLE]) plain_value |= {27'd0, interrupt_enable};
    if (select[SELECT_DUMMY_CYCLES])     plain_value |= {28'd0, dummy_cycles};
    if (select[SELECT_MAP_PENDING])      plain_value |= {23'd0, map_pending_count};
    if (select[SELECT_MAX_FRAME_LENGTH]) plain_value |= {21'd0, max_frame_length};
    if (select[SELECT_L2TP_PORT])        plain_value |= {16'd0, l2tp_port};
    if (select[SELECT_EXCEPTION_QUEUE])  plain_value |= {24'd0, exception_queue};
    if (select[SELECT_HASH_SEED])        plain_value |= {16'd0, hash_seed};
    if (select[SELECT_HOLE_TIMEOUT])     plain_value |= {24'd0, hole_timeout};
    if (select[SELECT_STEER_ETHERTYPE])  plain_value |= {16'd0, steer_ethertype};
    if (select[SELECT_PORT_SHARE])       plain_value |= {21'd0, port_share};
    if (select[SELECT_REASSEMBLY_CELL_LIMIT]) plain_value |= {24'd0, reassembly_cell_limit};
    if (select[SELECT_L2TPV3_SESSION_PREFIX]) plain_value |= {16'd0, l2tpv3_prefix};
    if (select[SELECT_L2TPV3_CONTROL])   plain_value |= {28'd0, l2tpv3_sublayer[l2tpv3_index],
                                                         l2tpv3_cookie_length[l2tpv3_index],
                                                         l2tpv3_enable[l2tpv3_index]};
    if (select[SELECT_CTX_INDEX])        plain_value |= {16'd0, ctx_index};
    if (select[SELECT_CTX_COMMAND])      plain_value |= {29'd0, ctx_uncorrectable_seen, ctx_corrected_seen, ctx_busy};
    if (select[SELECT_INJECT_CONTROL])   plain_value |= {28'd0, injector.continuous, injector.target_write,
                                                         injector.mode};
    if (select[SELECT_INJECT_BIT_A])     plain_value |= {24'd0, injector.bit_a};
    if (select[SELECT_INJECT_BIT_B])     plain_value |= {24'd0, injector.bit_b};
    if (select[SELECT_INJECT_RATE])      plain_value |= injector.rate;
    if (select[SELECT_INJECT_SEED])      plain_value |= injector.seed;
    if (select[SELECT_SCRUB_STATUS])     plain_value |= scrub_word;
    if (select[SELECT_SCRUB_PROGRESS])   plain_value |= progress_word;
    if (select[SELECT_MDIO_COMMAND])     plain_value |= {mdio_busy, 15'd0, mdio_read_data};
  end

  always_comb
    for (int w = 0; w < 4; w++) begin
      worker_words[4*w]     = {16'd0, destination[w][47:32]};
      worker_words[4*w + 1] = destination[w][31:0];
      worker_words[4*w + 2] = {16'd0, source[w][47:32]};
      worker_words[4*w + 3] = source[w][31:0];
    end

  logic [31:0] plain_read;
  logic [31:0] worker_read;
  logic [15:0] rx_delay_read;
  logic [31:0] context_read;
  logic [1:0]  map_partial [16];
  logic [3:0]  map_group;
  logic        worker_selected;
  logic        rx_delay_selected;
  logic        context_selected;
  logic        map_selected;

  always_ff @(posedge core_clk) begin
    plain_read  <= plain_value;
    worker_read   <= worker_words[worker_index];
    rx_delay_read <= rx_delay_status[rx_delay_index];
    case (context_index)
      3'd4:    context_read <= ctx_write_data[31:0];
      3'd5:    context_read <= ctx_write_data[63:32];
      3'd6:    context_read <= ctx_write_data[95:64];
      3'd7:    context_read <= ctx_write_data[127:96];
      default: context_read <= {25'd0, ctx_write_data[134:128]};
    endcase
    for (int g = 0; g < 16; g++)
      map_partial[g] <= queue_map[{4'(g), map_index[3:0]}];
    map_group        <= map_index[7:4];
    worker_selected   <= select[SELECT_WORKER];
    rx_delay_selected <= select[SELECT_RX_DELAY];
    context_selected <= select[SELECT_CTX_DATA];
    map_selected     <= select[SELECT_QUEUE_MAP];
    answer_counter   <= select[SELECT_COUNTER];
    apply_write      <= decode_write;
  end

  // read, second level
  logic [31:0] group_read;
  logic [1:0]  map_read;

  always_ff @(posedge core_clk) begin
    group_read    <= plain_read | {32{worker_selected}} & worker_read | {32{context_selected}} & context_read
                   | {16'd0, {16{rx_delay_selected}} & rx_delay_read};
    map_read      <= map_selected ? map_partial[map_group] : 2'd0;
    merge_counter <= answer_counter;
    merge_write   <= apply_write;
  end

  // read, third level and answer
  logic [31:0] register_read;

  always_ff @(posedge core_clk) begin
    register_read  <= group_read | {30'd0, map_read};
    result_counter <= merge_counter;
    result_write   <= merge_write;
  end

  always_ff @(posedge core_clk)
    if (answer)
      read_data <= counter_wait ? counter_value : register_read;

`ifndef SYNTHESIS
  // the bus side clears its request toggle with the core reset
  always @(posedge core_clk)
    if (core_reset)
      assert (request_toggle !== 1'b1) else $error("request toggle high during a core reset");

  // the counter answer arrives two cycles after the merge
  always @(posedge core_clk)
    if (counter_valid)
      assert (counter_wait) else $error("counter answer without a read");
`endif

endmodule
