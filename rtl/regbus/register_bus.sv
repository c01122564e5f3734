module register_bus
  import steer_pkg::*;
#(
  parameter int RX_DELAY_VALUE = 39
) (
  input  logic                qspi_sck,
  input  logic                qspi_cs_n,
  input  logic [3:0]          qspi_io_in,
  output logic [3:0]          qspi_io_out,
  output logic [3:0]          qspi_io_oe,

  input  logic                core_clk,
  input  logic                core_reset,

  output config_t             cfg,
  output injector_config_t    injector,
  output logic                injector_arm,

  output logic                map_write_valid,
  output queue_t              map_queue,
  output port_t               map_port,
  input  logic [8:0]          map_pending_count,

  output logic                ctx_command_valid,
  input  logic                ctx_command_ready,
  output logic                ctx_write,
  output logic [15:0]         ctx_index,
  output logic [134:0]        ctx_write_data,
  input  logic                ctx_response_valid,
  input  logic [134:0]        ctx_read_data,
  input  logic                ctx_corrected,
  input  logic                ctx_uncorrectable,

  input  logic                scrub_done,
  input  logic                scrub_bad_seen,
  input  logic [15:0]         scrub_first_bad,
  input  logic                scrub_clear,
  input  logic [16:0]         scrub_progress,
  input  logic                pll_core_locked,
  input  logic                pll_tx_locked,
  input  logic                windows_empty,
  input  logic [11:0]         free_cells,
  input  logic [3:0]          access_clock_lost,
  input  logic [COUNTERS-1:0] count_events,

  output logic                mdc,
  output logic                mdio_out,
  output logic                mdio_oe,
  input  logic                mdio_in,

  output logic                host_irq,

  // receive side of each access port held in reset after a clock loss
  input  logic [3:0]          access_flush = 4'b0000,
  input  logic [3:0]          worker_clock_lost,
  input  logic [3:0]          worker_clock_held,

  output logic [7:0]          rx_delay_loadn,
  output logic [7:0]          rx_delay_move,
  output logic [7:0]          rx_delay_direction,
  input  logic [7:0]          rx_delay_flag = 8'h00
);

  logic        request_toggle;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_data;
  logic        done_toggle;
  logic [31:0] read_data;
  logic [3:0]  dummy_cycles;

  logic        counter_request;
  logic [6:0]  counter_index;
  logic        counter_valid;
  logic [31:0] counter_value;

  logic        mdio_start;
  logic        mdio_read;
  logic [4:0]  mdio_phy;
  logic [4:0]  mdio_register;
  logic [15:0] mdio_write_data;
  logic        mdio_busy;
  logic [15:0] mdio_read_data;

  qspi_front front (
    .qspi_sck       (qspi_sck),
    .qspi_cs_n      (qspi_cs_n),
    .qspi_io_in     (qspi_io_in),
    .qspi_io_out    (qspi_io_out),
    .qspi_io_oe     (qspi_io_oe),
    .core_reset     (core_reset),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_data   (request_data),
    .done_toggle    (done_toggle),
    .read_data      (read_data),
    .dummy_cycles   (dummy_cycles),
    .interrupt      (host_irq)
  );

  register_file #(.RX_DELAY_VALUE(RX_DELAY_VALUE)) registers (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_addr       (request_addr),
    .request_data       (request_data),
    .done_toggle        (done_toggle),
    .read_data          (read_data),
    .dummy_cycles       (dummy_cycles),
    .cfg                (cfg),
    .injector           (injector),
    .injector_arm       (injector_arm),
    .map_write_valid    (map_write_valid),
    .map_queue          (map_queue),
    .map_port           (map_port),
    .map_pending_count  (map_pending_count),
    .ctx_command_valid  (ctx_command_valid),
    .ctx_command_ready  (ctx_command_ready),
    .ctx_write          (ctx_write),
    .ctx_index          (ctx_index),
    .ctx_write_data     (ctx_write_data),
    .ctx_response_valid (ctx_response_valid),
    .ctx_read_data      (ctx_read_data),
    .ctx_corrected      (ctx_corrected),
    .ctx_uncorrectable  (ctx_uncorrectable),
    .scrub_done         (scrub_done),
    .scrub_bad_seen     (scrub_bad_seen),
    .scrub_first_bad    (scrub_first_bad),
    .scrub_clear        (scrub_clear),
    .scrub_progress     (scrub_progress),
    .pll_core_locked    (pll_core_locked),
    .pll_tx_locked      (pll_tx_locked),
    .windows_empty      (windows_empty),
    .free_cells         (free_cells),
    .access_clock_lost  (access_clock_lost),
    .access_flush       (access_flush),
    .worker_clock_lost  (worker_clock_lost),
    .worker_clock_held  (worker_clock_held),
    .uncorrectable_event(count_events[CNT_LOOKUP_BASE + CNT_UNCORRECTABLE]),
    .counter_request    (counter_request),
    .counter_index      (counter_index),
    .counter_valid      (counter_valid),
    .counter_value      (counter_value),
    .mdio_start         (mdio_start),
    .mdio_read          (mdio_read),
    .mdio_phy           (mdio_phy),
    .mdio_register      (mdio_register),
    .mdio_write_data    (mdio_write_data),
    .mdio_busy          (mdio_busy),
    .mdio_read_data     (mdio_read_data),
    .rx_delay_loadn     (rx_delay_loadn),
    .rx_delay_move      (rx_delay_move),
    .rx_delay_direction (rx_delay_direction),
    .rx_delay_flag      (rx_delay_flag),
    .host_irq           (host_irq)
  );

  statistics #(.COUNTERS(COUNTERS)) counters (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .events       (count_events),
    .host_request (counter_request),
    .host_index   (counter_index),
    .host_valid   (counter_valid),
    .host_value   (counter_value)
  );

  mdio_master management (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .start      (mdio_start),
    .read       (mdio_read),
    .phy        (mdio_phy),
    .register   (mdio_register),
    .write_data (mdio_write_data),
    .busy       (mdio_busy),
    .read_data  (mdio_read_data),
    .mdc        (mdc),
    .mdio_out   (mdio_out),
    .mdio_oe    (mdio_oe),
    .mdio_in    (mdio_in)
  );

endmodule
