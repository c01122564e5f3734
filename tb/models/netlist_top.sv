`timescale 1ns / 1ps

// Stands in for card_top around the synthesized netlist (card_top_netlist).
// The netlist was built with the default parameters, so the overrides of the
// testbench cannot reach it and are reported instead.
module card_top #(
  parameter int    SRAM_PHASE         = 9,
  parameter RX_DELAY_MODE      = "SCLK_CENTERED",
  parameter int    RX_DELAY_VALUE     = 0,
  parameter int    PHY_RESET_CYCLES   = 262144,
  parameter int    LOCK_SETTLE_CYCLES = 1024,
  parameter int    LED_STRETCH_BITS   = 22
) (
    input  wire         osc_clk,
    input  wire         osc_tx_clk,
    input  wire         reset_n,

    input  wire  [3:0]  access_rxc,
    input  wire  [3:0]  access_rx_ctl,
    input  wire  [15:0] access_rxd,
    output wire  [3:0]  access_txc,
    output wire  [3:0]  access_tx_ctl,
    output wire  [15:0] access_txd,

    input  wire  [3:0]  worker_rxc,
    input  wire  [3:0]  worker_rx_ctl,
    input  wire  [15:0] worker_rxd,
    output wire  [3:0]  worker_txc,
    output wire  [3:0]  worker_tx_ctl,
    output wire  [15:0] worker_txd,

    output wire         mdc,
    inout  wire         mdio,
    output wire         access_phy_reset_n,
    output wire         worker_phy_reset_n,

    output wire         sram_clk,
    output wire         sram_ce_n,
    output wire         sram_we_n,
    output wire         sram_adv_ld,
    output wire  [18:0] sram_addr,
    inout  wire  [35:0] sram_dq,

    input  wire         qspi_sck,
    input  wire         qspi_cs_n,
    inout  wire  [3:0]  qspi_io,
    output wire         host_irq_n,

    output wire  [1:0]  access_led,
    output wire  [1:0]  worker_led
);

  initial
    if (SRAM_PHASE != 9 || RX_DELAY_MODE != "SCLK_CENTERED" || RX_DELAY_VALUE != 0 || PHY_RESET_CYCLES != 262144 ||
        LOCK_SETTLE_CYCLES != 1024 || LED_STRETCH_BITS != 22)
      $display("netlist: built with the default parameters of card_top, the testbench's overrides are not applied");

  card_top_netlist gates (.*);

endmodule
