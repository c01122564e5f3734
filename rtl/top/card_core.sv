module card_core
  import steer_pkg::*;
#(
  parameter int SRAM_PHASE     = 9,
  parameter int RX_DELAY_VALUE = 39
) (
  input  logic        core_clk,
  // the sram controller samples this reset at a clock edge on purpose, the
  // rest of the core uses it asynchronously
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_reset,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        tx_clk,
  input  logic        tx_reset,
  input  logic        board_reset,

  // access rgmii after the i/o cells
  input  logic [3:0]       access_rx_clk,
  input  logic [3:0][3:0]  access_rx_data_rise,
  input  logic [3:0][3:0]  access_rx_data_fall,
  input  logic [3:0]       access_rx_ctl_rise,
  input  logic [3:0]       access_rx_ctl_fall,
  output logic [3:0][3:0]  access_tx_data_rise,
  output logic [3:0][3:0]  access_tx_data_fall,
  output logic [3:0]       access_tx_ctl_rise,
  output logic [3:0]       access_tx_ctl_fall,

  // worker rgmii after the i/o cells
  input  logic [3:0]       worker_rx_clk,
  input  logic [3:0][3:0]  worker_rx_data_rise,
  input  logic [3:0][3:0]  worker_rx_data_fall,
  input  logic [3:0]       worker_rx_ctl_rise,
  input  logic [3:0]       worker_rx_ctl_fall,

  // receive input delay cells of access ports 0 to 3 and worker ports 4 to 7
  output logic [7:0]       rx_delay_loadn,
  output logic [7:0]       rx_delay_move,
  output logic [7:0]       rx_delay_direction,
  input  logic [7:0]       rx_delay_flag,
  output logic [3:0][3:0]  worker_tx_data_rise,
  output logic [3:0][3:0]  worker_tx_data_fall,
  output logic [3:0]       worker_tx_ctl_rise,
  output logic [3:0]       worker_tx_ctl_fall,

  // sram after the i/o registers
  output logic [18:0] sram_addr,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld,
  output logic [35:0] sram_dq_out,
  output logic        sram_dq_oe,
  input  logic [35:0] sram_dq_in,

  // host
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  input  logic [3:0]  qspi_io_in,
  output logic [3:0]  qspi_io_out,
  output logic [3:0]  qspi_io_oe,
  output logic        host_irq,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in,

  input  logic        pll_core_locked,
  input  logic        pll_tx_locked,
  output logic [3:0]  access_activity,
  output logic [3:0]  worker_activity,
  output logic        error_seen
);

  config_t          cfg;
  injector_config_t injector;
  logic             injector_arm;

  logic [COUNTERS-1:0] count_events;

  // access side
  fifo_word_t [3:0] rx_word;
  logic [3:0]       rx_valid;
  logic [3:0]       rx_ready;
  logic [3:0]       rx_flush;
  logic [3:0]       rx_clock_lost;
  logic [3:0]       worker_clock_lost;
  logic [3:0]       worker_clock_held;
  logic [3:0]       mac_discard;
  logic [3:0]       discard_event;

  tag_request_t [3:0] tag_request;
  logic [3:0]         tag_request_valid;
  logic [3:0]         tag_request_ready;
  grant_t             grant;
  logic [3:0]         grant_valid;

  end_report_t [3:0] end_report;
  logic [3:0]        end_valid;
  logic [3:0]        end_ready;
  logic [3:0]        end_answer_valid;
  logic              end_accepted;

  buffer_write_t [3:0] buffer_write;
  logic [3:0]          buffer_write_valid;
  logic [3:0]          buffer_write_ready;
  cell_t [3:0]         alloc_cell;
  logic [3:0]          alloc_valid;
  logic [3:0]          alloc_take;
  cell_t [3:0]         link_cell;
  cell_t [3:0]         link_next;
  logic [3:0]          link_valid;
  cell_t               reassembly_link_cell;
  cell_t               reassembly_link_next;
  logic                reassembly_link_valid;
  logic                reassembly_link_ready;

  // free requests: parsers 0 to 3, framers 4 to 7, windows 8, reassembly 9
  free_request_t [9:0] free_request;
  logic [9:0]          free_valid;
  logic [9:0]          free_ready;

  // reassembly
  fragment_request_t [3:0] fragment_request;
  logic [3:0]              fragment_request_valid;
  logic [3:0]              fragment_request_ready;
  fragment_answer_t        fragment_answer;
  logic [3:0]              fragment_answer_valid;
  segment_report_t [3:0]   segment_report;
  logic [3:0]              segment_report_valid;
  logic [3:0]              segment_report_ready;
  handoff_t                handoff;
  logic                    handoff_complete;
  logic [3:0]              segment_answer_valid;
  logic [3:0]              result_valid;
  logic [3:0]              result_refused;
  logic [3:0][7:0]         held_cells;

  logic [3:0][15:0] access_events;

  lookup_request_t lookup_request;
  logic            lookup_valid;
  logic            lookup_ready;
  verdict_t        verdict;
  logic            verdict_valid;

  // worker side
  descriptor_t      descriptor;
  logic [3:0]       descriptor_valid;
  logic             epoch_write_valid;
  queue_t           epoch_queue;
  epoch_t           epoch_value;

  logic [3:0][13:0] read_addr;
  logic [3:0]       read_valid;
  logic [3:0]       read_ready;
  logic [71:0]      read_data;
  cell_t            read_link;
  logic [3:0]       read_data_valid;

  fifo_word_t [3:0] tx_word;
  logic [3:0]       tx_valid;
  logic [3:0]       tx_ready;
  logic [3:0][15:0] accepted_count;
  logic [3:0][15:0] checked_count;
  logic [3:0][15:0] passed_count;
  logic [3:0][15:0] sent_count;
  logic [3:0]       framer_idle;
  logic             steering_empty;

  logic [3:0][7:0]  worker_events;
  logic [3:0][7:0]  mac_events;
  logic [3:0]       fence_discard_events;
  logic [3:0]       refused_events;
  logic [3:0][6:0]  reassembly_events;
  logic [3:0]       reassembly_request;
  logic [6:0]       port_reassembly;
  logic [3:0]       stale_end_events;
  logic [7:0]       window_events;
  logic [7:0]       lookup_events;

  logic             map_write_valid;
  queue_t           map_queue;
  port_t            map_port;
  logic [8:0]       map_pending_count;
  logic             windows_empty;
  logic [11:0]      free_cells;

  logic             ctx_command_valid;
  logic             ctx_command_ready;
  logic             ctx_write;
  logic [15:0]      ctx_index;
  logic [134:0]     ctx_write_data;
  logic             ctx_response_valid;
  logic [134:0]     ctx_read_data;
  logic             ctx_corrected;
  logic             ctx_uncorrectable;
  logic             scrub_done;
  logic             scrub_bad_seen;
  logic [15:0]      scrub_first_bad;
  logic             scrub_clear;
  logic [16:0]      scrub_progress;

  // access ports
  for (genvar p = 0; p < 4; p++) begin : access
    access_mac #(.PORT(p)) mac (
      .rx_clk         (access_rx_clk[p]),
      .board_reset    (board_reset),
      .rx_data_rise   (access_rx_data_rise[p]),
      .rx_data_fall   (access_rx_data_fall[p]),
      .rx_ctl_rise    (access_rx_ctl_rise[p]),
      .rx_ctl_fall    (access_rx_ctl_fall[p]),
      .tx_clk         (tx_clk),
      .tx_reset       (tx_reset),
      .tx_data_rise   (access_tx_data_rise[p]),
      .tx_data_fall   (access_tx_data_fall[p]),
      .tx_ctl_rise    (access_tx_ctl_rise[p]),
      .tx_ctl_fall    (access_tx_ctl_fall[p]),
      .core_clk       (core_clk),
      .core_reset     (core_reset),
      .max_frame_length(cfg.max_frame_length),
      .enable         (cfg.access_enable[p]),
      .word           (rx_word[p]),
      .word_valid     (rx_valid[p]),
      .word_ready     (rx_ready[p]),
      .flush          (rx_flush[p]),
      .clock_lost     (rx_clock_lost[p]),
      .discard        (mac_discard[p])
    );

    parser #(.PORT(p)) parse (
      .core_clk          (core_clk),
      .core_reset        (core_reset),
      .l2tp_port         (cfg.l2tp_port),
      .enable            (cfg.access_enable[p]),
      .max_frame_length  (cfg.max_frame_length),
      .reassembly_cell_limit(cfg.reassembly_cell_limit),
      .l2tpv3_enable     (cfg.l2tpv3_enable[p]),
      .l2tpv3_cookie_length(cfg.l2tpv3_cookie_length[p]),
      .l2tpv3_sublayer   (cfg.l2tpv3_sublayer[p]),
      .l2tpv3_prefix     (cfg.l2tpv3_prefix),
      .rx_word           (rx_word[p]),
      .rx_valid          (rx_valid[p]),
      .rx_ready          (rx_ready[p]),
      .rx_flush          (rx_flush[p]),
      .tag_request       (tag_request[p]),
      .tag_request_valid (tag_request_valid[p]),
      .tag_request_ready (tag_request_ready[p]),
      .grant             (grant),
      .grant_valid       (grant_valid[p]),
      .notice            (verdict),
      .notice_valid      (verdict_valid),
      .end_report        (end_report[p]),
      .end_valid         (end_valid[p]),
      .end_ready         (end_ready[p]),
      .end_answer_valid  (end_answer_valid[p]),
      .end_accepted      (end_accepted),
      .write             (buffer_write[p]),
      .write_valid       (buffer_write_valid[p]),
      .write_ready       (buffer_write_ready[p]),
      .alloc_cell        (alloc_cell[p]),
      .alloc_valid       (alloc_valid[p]),
      .alloc_take        (alloc_take[p]),
      .link_cell         (link_cell[p]),
      .link_next         (link_next[p]),
      .link_valid        (link_valid[p]),
      .free_request      (free_request[p]),
      .free_valid        (free_valid[p]),
      .free_ready        (free_ready[p]),
      .fragment_request  (fragment_request[p]),
      .fragment_request_valid(fragment_request_valid[p]),
      .fragment_request_ready(fragment_request_ready[p]),
      .fragment_answer   (fragment_answer),
      .fragment_answer_valid(fragment_answer_valid[p]),
      .segment           (segment_report[p]),
      .segment_valid     (segment_report_valid[p]),
      .segment_ready     (segment_report_ready[p]),
      .handoff           (handoff),
      .handoff_complete  (handoff_complete),
      .segment_answer_valid(segment_answer_valid[p]),
      .result_valid      (result_valid[p]),
      .result_refused    (result_refused[p]),
      .held_cells        (held_cells[p]),
      .events            (access_events[p]),
      .reassembly_request(reassembly_request[p])
    );

    // receive discards of the mac and the parser
    // A pulse of both in one cycle would count once, so the second is held over.
    logic       parser_discard;
    logic [1:0] discard_pending;

    assign parser_discard   = access_events[p][CNT_RX_DISCARDS];
    // a discard that the mac reports during the core reset is lost with the counters
    assign discard_event[p] = !core_reset && (mac_discard[p] || parser_discard || discard_pending != 2'd0);

    always_ff @(posedge core_clk or posedge core_reset) begin
      if (core_reset)
        discard_pending <= '0;
      else
        discard_pending <= discard_pending + 2'(mac_discard[p]) + 2'(parser_discard) - 2'(discard_event[p]);
    end

`ifndef SYNTHESIS
    always_ff @(posedge core_clk) begin
      if (!core_reset)
        assert (discard_pending != 2'd3) else $error("access %0d: receive discards pile up", p);
    end
`endif
  end

  // outer fragment reassembly
  reassembly_unit reassembly (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .max_frame_length    (cfg.max_frame_length),
    .request             (fragment_request),
    .request_valid       (fragment_request_valid),
    .request_ready       (fragment_request_ready),
    .answer              (fragment_answer),
    .answer_valid        (fragment_answer_valid),
    .segment             (segment_report),
    .segment_valid       (segment_report_valid),
    .segment_ready       (segment_report_ready),
    .handoff             (handoff),
    .handoff_complete    (handoff_complete),
    .segment_answer_valid(segment_answer_valid),
    .result_valid        (result_valid),
    .result_refused      (result_refused),
    .held_cells          (held_cells),
    .link_cell           (reassembly_link_cell),
    .link_next           (reassembly_link_next),
    .link_valid          (reassembly_link_valid),
    .link_ready          (reassembly_link_ready),
    .free_request        (free_request[9]),
    .free_valid          (free_valid[9]),
    .free_ready          (free_ready[9]),
    .events              (reassembly_events)
  );

  // tagger, windows and release
  reorder windows (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .tagger_pause      (cfg.tagger_pause),
    .hash_seed         (cfg.hash_seed),
    .exception_queue   (cfg.exception_queue),
    .hole_timeout      (cfg.hole_timeout),
    .tag_request       (tag_request),
    .tag_request_valid (tag_request_valid),
    .tag_request_ready (tag_request_ready),
    .grant             (grant),
    .grant_valid       (grant_valid),
    .lookup_request    (lookup_request),
    .lookup_valid      (lookup_valid),
    .lookup_ready      (lookup_ready),
    .verdict           (verdict),
    .verdict_valid     (verdict_valid),
    .end_report        (end_report),
    .end_valid         (end_valid),
    .end_ready         (end_ready),
    .end_answer_valid  (end_answer_valid),
    .end_accepted      (end_accepted),
    .descriptor        (descriptor),
    .descriptor_valid  (descriptor_valid),
    .free_request      (free_request[8]),
    .free_valid        (free_valid[8]),
    .free_ready        (free_ready[8]),
    .map_write_valid   (map_write_valid),
    .map_queue         (map_queue),
    .map_port          (map_port),
    .map_pending_count (map_pending_count),
    .epoch_write_valid (epoch_write_valid),
    .epoch_queue       (epoch_queue),
    .epoch_value       (epoch_value),
    .accepted_count    (accepted_count),
    .checked_count     (checked_count),
    .passed_count      (passed_count),
    .sent_count        (sent_count),
    .windows_empty     (windows_empty),
    .refused_events    (refused_events),
    .stale_end_events  (stale_end_events),
    .fence_discard_events(fence_discard_events),
    .window_events     (window_events)
  );

  // session lookup and sram
  session_lookup #(.SRAM_PHASE(SRAM_PHASE)) lookup (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .request           (lookup_request),
    .request_valid     (lookup_valid),
    .request_ready     (lookup_ready),
    .verdict           (verdict),
    .verdict_valid     (verdict_valid),
    .ctx_command_valid (ctx_command_valid),
    .ctx_command_ready (ctx_command_ready),
    .ctx_write         (ctx_write),
    .ctx_index         (ctx_index),
    .ctx_write_data    (ctx_write_data),
    .ctx_response_valid(ctx_response_valid),
    .ctx_read_data     (ctx_read_data),
    .ctx_corrected     (ctx_corrected),
    .ctx_uncorrectable (ctx_uncorrectable),
    .injector          (injector),
    .injector_arm      (injector_arm),
    .scrub_done        (scrub_done),
    .scrub_bad_seen    (scrub_bad_seen),
    .scrub_first_bad   (scrub_first_bad),
    .scrub_clear       (scrub_clear),
    .scrub_progress    (scrub_progress),
    .sram_addr         (sram_addr),
    .sram_ce_n         (sram_ce_n),
    .sram_we_n         (sram_we_n),
    .sram_adv_ld       (sram_adv_ld),
    .sram_dq_out       (sram_dq_out),
    .sram_dq_oe        (sram_dq_oe),
    .sram_dq_in        (sram_dq_in),
    .events            (lookup_events)
  );

  // packet buffer and free list
  packet_buffer buffer (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .write           (buffer_write),
    .write_valid     (buffer_write_valid),
    .write_ready     (buffer_write_ready),
    .alloc_cell      (alloc_cell),
    .alloc_valid     (alloc_valid),
    .alloc_take      (alloc_take),
    .link_cell       (link_cell),
    .link_next       (link_next),
    .link_valid      (link_valid),
    .reassembly_link_cell (reassembly_link_cell),
    .reassembly_link_next (reassembly_link_next),
    .reassembly_link_valid(reassembly_link_valid),
    .reassembly_link_ready(reassembly_link_ready),
    .read_addr       (read_addr),
    .read_valid      (read_valid),
    .read_ready      (read_ready),
    .read_data       (read_data),
    .read_link       (read_link),
    .read_data_valid (read_data_valid),
    .free_request    (free_request),
    .free_valid      (free_valid),
    .free_ready      (free_ready),
    .free_cells      (free_cells)
  );

  // worker ports
  for (genvar w = 0; w < 4; w++) begin : worker
    framer #(.PORT(w)) framing (
      .core_clk          (core_clk),
      .core_reset        (core_reset),
      .enable            (cfg.worker_enable[w]),
      .port_share        (cfg.port_share),
      .steer_ethertype   (cfg.steer_ethertype),
      .destination       (cfg.worker_destination[w]),
      .source            (cfg.worker_source[w]),
      .descriptor        (descriptor),
      .descriptor_valid  (descriptor_valid[w]),
      .epoch_write_valid (epoch_write_valid),
      .epoch_queue       (epoch_queue),
      .epoch_value       (epoch_value),
      .read_addr         (read_addr[w]),
      .read_valid        (read_valid[w]),
      .read_ready        (read_ready[w]),
      .read_data         (read_data),
      .read_link         (read_link),
      .read_data_valid   (read_data_valid[w]),
      .free_request      (free_request[4 + w]),
      .free_valid        (free_valid[4 + w]),
      .free_ready        (free_ready[4 + w]),
      .tx_word           (tx_word[w]),
      .tx_valid          (tx_valid[w]),
      .tx_ready          (tx_ready[w]),
      .accepted_count    (accepted_count[w]),
      .checked_count     (checked_count[w]),
      .passed_count      (passed_count[w]),
      .idle              (framer_idle[w]),
      .events            (worker_events[w])
    );

    worker_mac #(.PORT(w)) mac (
      .rx_clk         (worker_rx_clk[w]),
      .board_reset    (board_reset),
      .rx_data_rise   (worker_rx_data_rise[w]),
      .rx_data_fall   (worker_rx_data_fall[w]),
      .rx_ctl_rise    (worker_rx_ctl_rise[w]),
      .rx_ctl_fall    (worker_rx_ctl_fall[w]),
      .tx_clk         (tx_clk),
      .tx_reset       (tx_reset),
      .tx_data_rise   (worker_tx_data_rise[w]),
      .tx_data_fall   (worker_tx_data_fall[w]),
      .tx_ctl_rise    (worker_tx_ctl_rise[w]),
      .tx_ctl_fall    (worker_tx_ctl_fall[w]),
      .core_clk       (core_clk),
      .core_reset     (core_reset),
      .station_address(cfg.worker_source[w]),
      .word           (tx_word[w]),
      .word_valid     (tx_valid[w]),
      .word_ready     (tx_ready[w]),
      .sent_count     (sent_count[w]),
      .clock_lost     (worker_clock_lost[w]),
      .clock_held     (worker_clock_held[w]),
      .events         (mac_events[w])
    );
  end

  // register bus, statistics, host context port
  register_bus #(.RX_DELAY_VALUE(RX_DELAY_VALUE)) registers (
    .qspi_sck          (qspi_sck),
    .qspi_cs_n         (qspi_cs_n),
    .qspi_io_in        (qspi_io_in),
    .qspi_io_out       (qspi_io_out),
    .qspi_io_oe        (qspi_io_oe),
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .cfg               (cfg),
    .injector          (injector),
    .injector_arm      (injector_arm),
    .map_write_valid   (map_write_valid),
    .map_queue         (map_queue),
    .map_port          (map_port),
    .map_pending_count (map_pending_count),
    .ctx_command_valid (ctx_command_valid),
    .ctx_command_ready (ctx_command_ready),
    .ctx_write         (ctx_write),
    .ctx_index         (ctx_index),
    .ctx_write_data    (ctx_write_data),
    .ctx_response_valid(ctx_response_valid),
    .ctx_read_data     (ctx_read_data),
    .ctx_corrected     (ctx_corrected),
    .ctx_uncorrectable (ctx_uncorrectable),
    .scrub_done        (scrub_done),
    .scrub_bad_seen    (scrub_bad_seen),
    .scrub_first_bad   (scrub_first_bad),
    .scrub_clear       (scrub_clear),
    .scrub_progress    (scrub_progress),
    .pll_core_locked   (pll_core_locked),
    .pll_tx_locked     (pll_tx_locked),
    .windows_empty     (steering_empty),
    .free_cells        (free_cells),
    .access_clock_lost (rx_clock_lost),
    .access_flush      (rx_flush),
    .worker_clock_lost (worker_clock_lost),
    .worker_clock_held (worker_clock_held),
    .count_events      (count_events),
    .mdc               (mdc),
    .mdio_out          (mdio_out),
    .mdio_oe           (mdio_oe),
    .mdio_in           (mdio_in),
    .host_irq          (host_irq),
    .rx_delay_loadn    (rx_delay_loadn),
    .rx_delay_move     (rx_delay_move),
    .rx_delay_direction(rx_delay_direction),
    .rx_delay_flag     (rx_delay_flag)
  );

  // the hash seed may change once no frame is left in a window, a descriptor queue or a transmit path
  always_ff @(posedge core_clk) begin
    steering_empty <= windows_empty && (&framer_idle) &&
                      passed_count[0] == sent_count[0] && passed_count[1] == sent_count[1] &&
                      passed_count[2] == sent_count[2] && passed_count[3] == sent_count[3];
  end

  // counter events
  always_comb begin
    count_events = '0;
    for (int p = 0; p < 4; p++) begin
      count_events[CNT_ACCESS_BASE + p*CNT_ACCESS_STRIDE +: 16] = access_events[p];
      count_events[CNT_ACCESS_BASE + p*CNT_ACCESS_STRIDE + CNT_REFUSED] = refused_events[p] && !reassembly_request[p];
      port_reassembly = reassembly_events[p];
      count_events[CNT_REASSEMBLY_FRAGMENTS + p] = port_reassembly[RE_FRAGMENT];
      count_events[CNT_REASSEMBLED + p]          = port_reassembly[RE_REASSEMBLED];
      count_events[CNT_REASSEMBLY_DROPS + p]     = port_reassembly[RE_DROP];
      count_events[CNT_ACCESS_BASE + p*CNT_ACCESS_STRIDE + CNT_STALE_END_REPORTS] = stale_end_events[p];
      count_events[CNT_ACCESS_BASE + p*CNT_ACCESS_STRIDE + CNT_RX_CLOCK_LOSSES] = rx_clock_lost[p];
      count_events[CNT_ACCESS_BASE + p*CNT_ACCESS_STRIDE + CNT_RX_DISCARDS] = discard_event[p];
    end
    for (int w = 0; w < 4; w++) begin
      count_events[CNT_WORKER_BASE + w*CNT_WORKER_STRIDE +: 8] = worker_events[w] | mac_events[w];
      count_events[CNT_WORKER_BASE + w*CNT_WORKER_STRIDE + CNT_FENCE_DISCARDS] = fence_discard_events[w];
    end
    count_events[CNT_LOOKUP_BASE +: 8] = lookup_events;
    count_events[CNT_WINDOW_BASE +: 8] = window_events;
    // the window's bits 5 to 7 are unused, and the unit raises each of these
    // four on one port at most in a cycle
    for (int p = 0; p < 4; p++) begin
      port_reassembly = reassembly_events[p];
      count_events[CNT_REASSEMBLY_TIMEOUTS]    |= port_reassembly[RE_TIMEOUT];
      count_events[CNT_REASSEMBLY_ORDER_DROPS] |= port_reassembly[RE_ORDER];
      count_events[CNT_REASSEMBLY_LIMIT_DROPS] |= port_reassembly[RE_LIMIT];
      count_events[CNT_REASSEMBLY_EXPIRED_FRAGMENTS] |= port_reassembly[RE_EXPIRED];
    end

    // Pipeline registers without a reset can still show an event in the cycle
    // the core reset is asserted, which the cleared counters must not take.
    if (core_reset) count_events = '0;
  end

`ifndef SYNTHESIS
  always_ff @(posedge core_clk)
    if (!core_reset)
      for (int b = RE_TIMEOUT; b <= RE_EXPIRED; b++)
        assert ($onehot0({reassembly_events[3][b], reassembly_events[2][b], reassembly_events[1][b], reassembly_events[0][b]}))
          else $error("reassembly event %0d on two ports in one cycle", b);
`endif

  // status lights
  always_ff @(posedge core_clk) begin
    access_activity <= rx_valid & rx_ready;
    worker_activity <= tx_valid & tx_ready;
    error_seen      <= lookup_events[CNT_UNCORRECTABLE] | (|rx_clock_lost);
  end

endmodule
