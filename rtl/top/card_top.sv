module card_top #(
  // sram_clk_pll lag behind core_clk in eighths of a PLL A VCO period (0.278 ns)
  parameter int    SRAM_PHASE         = 9,
  // receive input delay in taps after configuration and every core reset
  parameter int    RX_DELAY_VALUE     = 39,
  parameter int    PHY_RESET_CYCLES   = 262144,
  parameter int    LOCK_SETTLE_CYCLES = 1024,
  parameter int    LED_STRETCH_BITS   = 22
) (
    input  logic        osc_clk,
    input  logic        osc_tx_clk,
    input  logic        reset_n,

    input  logic [3:0]  access_rxc,
    input  logic [3:0]  access_rx_ctl,
    input  logic [15:0] access_rxd,
    output logic [3:0]  access_txc,
    output logic [3:0]  access_tx_ctl,
    output logic [15:0] access_txd,

    input  logic [3:0]  worker_rxc,
    input  logic [3:0]  worker_rx_ctl,
    input  logic [15:0] worker_rxd,
    output logic [3:0]  worker_txc,
    output logic [3:0]  worker_tx_ctl,
    output logic [15:0] worker_txd,

    output logic        mdc,
    inout  wire         mdio,
    output logic        access_phy_reset_n,
    output logic        worker_phy_reset_n,

    output logic        sram_clk,
    output logic        sram_ce_n,
    output logic        sram_we_n,
    output logic        sram_adv_ld,
    output logic [18:0] sram_addr,
    inout  wire  [35:0] sram_dq,

    input  logic        qspi_sck,
    input  logic        qspi_cs_n,
    inout  wire  [3:0]  qspi_io,
    output logic        host_irq_n,

    output logic [1:0]  access_led,
    output logic [1:0]  worker_led
);

  // pll a: core and sram clocks
  logic core_clk;
  logic sram_clk_pll;
  logic pll_core_feedback;
  logic pll_core_locked;

  (* BEL = "X125/Y4/EHXPLL_UR" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV       (1),
    .FEEDBK_PATH    ("INT_OS2"),
    .CLKFB_DIV      (1),
    .CLKOP_ENABLE   ("ENABLED"),
    .CLKOP_DIV      (5),
    .CLKOP_CPHASE   (4),
    .CLKOP_FPHASE   (0),
    .CLKOS_ENABLE   ("ENABLED"),
    .CLKOS_DIV      (5),
    .CLKOS_CPHASE   (4 + SRAM_PHASE / 8),
    .CLKOS_FPHASE   (SRAM_PHASE % 8),
    .CLKOS2_ENABLE  ("ENABLED"),
    .CLKOS2_DIV     (18),
    .CLKOS2_CPHASE  (17),
    .CLKOS2_FPHASE  (0),
    .CLKOS3_ENABLE  ("DISABLED")
  ) pll_core (
    .CLKI         (osc_clk),
    .CLKFB        (pll_core_feedback),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (core_clk),
    .CLKOS        (sram_clk_pll),
    /* verilator lint_off PINCONNECTEMPTY */
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll_core_locked),
    .INTLOCK      (),
    .REFCLK       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .CLKINTFB     (pll_core_feedback)
  );

  // pll b: transmit clocks
  logic tx_clk;
  logic tx_clk_90;
  logic pll_tx_feedback;
  logic pll_tx_locked;

  (* BEL = "X124/Y94/EHXPLL_LR" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV       (1),
    .FEEDBK_PATH    ("INT_OP"),
    .CLKFB_DIV      (5),
    .CLKOP_ENABLE   ("ENABLED"),
    .CLKOP_DIV      (4),
    .CLKOP_CPHASE   (3),
    .CLKOP_FPHASE   (0),
    .CLKOS_ENABLE   ("ENABLED"),
    .CLKOS_DIV      (4),
    .CLKOS_CPHASE   (4),
    .CLKOS_FPHASE   (0),
    .CLKOS2_ENABLE  ("DISABLED"),
    .CLKOS3_ENABLE  ("DISABLED")
  ) pll_tx (
    .CLKI         (osc_tx_clk),
    .CLKFB        (pll_tx_feedback),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (tx_clk),
    .CLKOS        (tx_clk_90),
    /* verilator lint_off PINCONNECTEMPTY */
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll_tx_locked),
    .INTLOCK      (),
    .REFCLK       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .CLKINTFB     (pll_tx_feedback)
  );

  // reset sequencer in osc_clk
  logic osc_reset;
  logic core_locked_seen;
  logic tx_locked_seen;

  reset_sync osc_reset_sync (
    .clk       (osc_clk),
    .reset_in  (!reset_n),
    .reset_out (osc_reset)
  );

  sync_bit #(.WIDTH(2)) lock_sync (
    .clk   (osc_clk),
    .reset (osc_reset),
    .d     ({pll_core_locked, pll_tx_locked}),
    .q     ({core_locked_seen, tx_locked_seen})
  );

  // a lock counts once it has held for LOCK_SETTLE_CYCLES
  localparam int SETTLE_BITS = $clog2(LOCK_SETTLE_CYCLES + 1);

  logic [SETTLE_BITS-1:0] core_settle;
  logic [SETTLE_BITS-1:0] tx_settle;
  logic                   core_hold;
  logic                   tx_hold;
  logic                   board_hold;
  logic                   plls_locked;

  always_ff @(posedge osc_clk or posedge osc_reset) begin
    if (osc_reset) begin
      core_settle <= '0;
      tx_settle   <= '0;
      core_hold   <= 1'b1;
      tx_hold     <= 1'b1;
      board_hold  <= 1'b1;
      plls_locked <= 1'b0;
    end else begin
      if (!core_locked_seen)
        core_settle <= '0;
      else if (core_settle != SETTLE_BITS'(LOCK_SETTLE_CYCLES))
        core_settle <= core_settle + 1'b1;
      if (!tx_locked_seen)
        tx_settle <= '0;
      else if (tx_settle != SETTLE_BITS'(LOCK_SETTLE_CYCLES))
        tx_settle <= tx_settle + 1'b1;
      core_hold   <= core_settle != SETTLE_BITS'(LOCK_SETTLE_CYCLES) || !core_locked_seen;
      tx_hold     <= tx_settle != SETTLE_BITS'(LOCK_SETTLE_CYCLES) || !tx_locked_seen;
      board_hold  <= 1'b0;
      plls_locked <= core_locked_seen && tx_locked_seen;
    end
  end

  logic core_reset;
  logic tx_reset;

  reset_sync core_reset_sync (
    .clk       (core_clk),
    .reset_in  (core_hold),
    .reset_out (core_reset)
  );

  reset_sync tx_reset_sync (
    .clk       (tx_clk),
    .reset_in  (tx_hold),
    .reset_out (tx_reset)
  );

  // phy resets stay low for PHY_RESET_CYCLES of osc_clk after the card reset
  localparam int PHY_BITS = $clog2(PHY_RESET_CYCLES + 1);

  logic [PHY_BITS-1:0] phy_count;
  logic                phy_release;

  always_ff @(posedge osc_clk or posedge osc_reset) begin
    if (osc_reset) begin
      phy_count   <= '0;
      phy_release <= 1'b0;
    end else begin
      if (phy_count != PHY_BITS'(PHY_RESET_CYCLES))
        phy_count <= phy_count + 1'b1;
      phy_release <= phy_count == PHY_BITS'(PHY_RESET_CYCLES);
    end
  end

  assign access_phy_reset_n = phy_release;
  assign worker_phy_reset_n = phy_release;

  // rgmii receive: data delayed against the clock insertion, then captured on both edges
  logic [7:0]      rx_delay_loadn;
  logic [7:0]      rx_delay_move;
  logic [7:0]      rx_delay_direction;
  logic [7:0]      rx_delay_flag;
  logic [3:0][3:0] access_rx_data_rise;
  logic [3:0][3:0] access_rx_data_fall;
  logic [3:0]      access_rx_ctl_rise;
  logic [3:0]      access_rx_ctl_fall;
  logic [3:0][3:0] worker_rx_data_rise;
  logic [3:0][3:0] worker_rx_data_fall;
  logic [3:0]      worker_rx_ctl_rise;
  logic [3:0]      worker_rx_ctl_fall;

  for (genvar p = 0; p < 4; p++) begin : rx_port
    logic [4:0] access_pin;
    logic [4:0] access_delayed;
    logic [4:0] access_rise;
    logic [4:0] access_fall;
    logic [4:0] worker_pin;
    logic [4:0] worker_delayed;
    logic [4:0] worker_rise;
    logic [4:0] worker_fall;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [4:0] access_flag;
    logic [4:0] worker_flag;
    /* verilator lint_on UNUSEDSIGNAL */

    assign access_pin = {access_rx_ctl[p], access_rxd[4*p +: 4]};
    assign worker_pin = {worker_rx_ctl[p], worker_rxd[4*p +: 4]};

    for (genvar b = 0; b < 5; b++) begin : rx_bit
      // The value is written as USER_DEFINED, because nextpnr writes the
      // DEL_VALUE parameter over the value of any other mode.
      DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_VALUE)) access_delay (
        .A         (access_pin[b]),
        .LOADN     (rx_delay_loadn[p]),
        .MOVE      (rx_delay_move[p]),
        .DIRECTION (rx_delay_direction[p]),
        .Z         (access_delayed[b]),
        .CFLAG     (access_flag[b])
      );
      IDDRX1F access_capture (
        .D    (access_delayed[b]),
        .SCLK (access_rxc[p]),
        .RST  (1'b0),
        .Q0   (access_rise[b]),
        .Q1   (access_fall[b])
      );
      DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_VALUE)) worker_delay (
        .A         (worker_pin[b]),
        .LOADN     (rx_delay_loadn[4 + p]),
        .MOVE      (rx_delay_move[4 + p]),
        .DIRECTION (rx_delay_direction[4 + p]),
        .Z         (worker_delayed[b]),
        .CFLAG     (worker_flag[b])
      );
      IDDRX1F worker_capture (
        .D    (worker_delayed[b]),
        .SCLK (worker_rxc[p]),
        .RST  (1'b0),
        .Q0   (worker_rise[b]),
        .Q1   (worker_fall[b])
      );
    end

    assign access_rx_data_rise[p] = access_rise[3:0];
    assign access_rx_data_fall[p] = access_fall[3:0];
    assign access_rx_ctl_rise[p]  = access_rise[4];
    assign access_rx_ctl_fall[p]  = access_fall[4];
    assign worker_rx_data_rise[p] = worker_rise[3:0];
    assign worker_rx_data_fall[p] = worker_fall[3:0];
    assign worker_rx_ctl_rise[p]  = worker_rise[4];
    assign worker_rx_ctl_fall[p]  = worker_fall[4];

    // the five cells of a port move together, so RX_CTL speaks for them
    assign rx_delay_flag[p]     = access_flag[4];
    assign rx_delay_flag[4 + p] = worker_flag[4];
  end

  // rgmii transmit: data and TX_CTL on tx_clk, TXC from tx_clk_90
  logic [3:0][3:0] access_tx_data_rise;
  logic [3:0][3:0] access_tx_data_fall;
  logic [3:0]      access_tx_ctl_rise;
  logic [3:0]      access_tx_ctl_fall;
  logic [3:0][3:0] worker_tx_data_rise;
  logic [3:0][3:0] worker_tx_data_fall;
  logic [3:0]      worker_tx_ctl_rise;
  logic [3:0]      worker_tx_ctl_fall;

  for (genvar p = 0; p < 4; p++) begin : tx_port
    logic [4:0] access_rise;
    logic [4:0] access_fall;
    logic [4:0] access_pin;
    logic [4:0] worker_rise;
    logic [4:0] worker_fall;
    logic [4:0] worker_pin;

    assign access_rise = {access_tx_ctl_rise[p], access_tx_data_rise[p]};
    assign access_fall = {access_tx_ctl_fall[p], access_tx_data_fall[p]};
    assign worker_rise = {worker_tx_ctl_rise[p], worker_tx_data_rise[p]};
    assign worker_fall = {worker_tx_ctl_fall[p], worker_tx_data_fall[p]};

    for (genvar b = 0; b < 5; b++) begin : tx_bit
      ODDRX1F access_launch (
        .SCLK (tx_clk),
        .RST  (1'b0),
        .D0   (access_rise[b]),
        .D1   (access_fall[b]),
        .Q    (access_pin[b])
      );
      ODDRX1F worker_launch (
        .SCLK (tx_clk),
        .RST  (1'b0),
        .D0   (worker_rise[b]),
        .D1   (worker_fall[b]),
        .Q    (worker_pin[b])
      );
    end

    assign access_txd[4*p +: 4] = access_pin[3:0];
    assign access_tx_ctl[p]     = access_pin[4];
    assign worker_txd[4*p +: 4] = worker_pin[3:0];
    assign worker_tx_ctl[p]     = worker_pin[4];

    ODDRX1F access_clock (
      .SCLK (tx_clk_90),
      .RST  (1'b0),
      .D0   (1'b1),
      .D1   (1'b0),
      .Q    (access_txc[p])
    );
    ODDRX1F worker_clock (
      .SCLK (tx_clk_90),
      .RST  (1'b0),
      .D0   (1'b1),
      .D1   (1'b0),
      .Q    (worker_txc[p])
    );
  end

  // sram
  logic [18:0] core_sram_addr;
  logic        core_sram_ce_n;
  logic        core_sram_we_n;
  logic        core_sram_adv_ld;
  logic [35:0] sram_dq_out;
  logic        sram_dq_oe;
  logic [35:0] sram_dq_in;

  sram_io sram (
    .core_clk   (core_clk),
    .sram_clk   (sram_clk_pll),
    .addr       (core_sram_addr),
    .ce_n       (core_sram_ce_n),
    .we_n       (core_sram_we_n),
    .adv_ld     (core_sram_adv_ld),
    .dq_out     (sram_dq_out),
    .dq_oe      (sram_dq_oe),
    .dq_in      (sram_dq_in),
    .pin_clk    (sram_clk),
    .pin_addr   (sram_addr),
    .pin_ce_n   (sram_ce_n),
    .pin_we_n   (sram_we_n),
    .pin_adv_ld (sram_adv_ld),
    .pin_dq     (sram_dq)
  );

  // host data and mdio
  logic [3:0] qspi_io_in;
  logic [3:0] qspi_io_out;
  logic [3:0] qspi_io_oe;
  logic       mdio_in;
  logic       mdio_out;
  logic       mdio_oe;

  // Read data and its drive leave I/O registers on the rising edge of
  // qspi_sck. Chip select high turns the drive off at once through the shared
  // set/reset line of each I/O cell.
  for (genvar i = 0; i < 4; i++) begin : qspi_pad
    logic pad_out;
    logic pad_tristate;

    OFS1P3DX out_register (.SCLK(qspi_sck), .SP(1'b1), .CD(qspi_cs_n), .D(qspi_io_out[i]), .Q(pad_out));
    OFS1P3BX tristate_register (.SCLK(qspi_sck), .SP(1'b1), .PD(qspi_cs_n), .D(!qspi_io_oe[i]), .Q(pad_tristate));
    BB pad (.I(pad_out), .T(pad_tristate), .O(qspi_io_in[i]), .B(qspi_io[i]));
  end

  BB mdio_pad (.I(mdio_out), .T(!mdio_oe), .O(mdio_in), .B(mdio));

  // core
  logic       host_irq;
  logic [3:0] access_activity;
  logic [3:0] worker_activity;
  logic       error_seen;

  card_core #(.RX_DELAY_VALUE(RX_DELAY_VALUE)) core (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .tx_clk              (tx_clk),
    .tx_reset            (tx_reset),
    .board_reset         (board_hold),
    .access_rx_clk       (access_rxc),
    .access_rx_data_rise (access_rx_data_rise),
    .access_rx_data_fall (access_rx_data_fall),
    .access_rx_ctl_rise  (access_rx_ctl_rise),
    .access_rx_ctl_fall  (access_rx_ctl_fall),
    .access_tx_data_rise (access_tx_data_rise),
    .access_tx_data_fall (access_tx_data_fall),
    .access_tx_ctl_rise  (access_tx_ctl_rise),
    .access_tx_ctl_fall  (access_tx_ctl_fall),
    .worker_rx_clk       (worker_rxc),
    .worker_rx_data_rise (worker_rx_data_rise),
    .worker_rx_data_fall (worker_rx_data_fall),
    .worker_rx_ctl_rise  (worker_rx_ctl_rise),
    .worker_rx_ctl_fall  (worker_rx_ctl_fall),
    .rx_delay_loadn      (rx_delay_loadn),
    .rx_delay_move       (rx_delay_move),
    .rx_delay_direction  (rx_delay_direction),
    .rx_delay_flag       (rx_delay_flag),
    .worker_tx_data_rise (worker_tx_data_rise),
    .worker_tx_data_fall (worker_tx_data_fall),
    .worker_tx_ctl_rise  (worker_tx_ctl_rise),
    .worker_tx_ctl_fall  (worker_tx_ctl_fall),
    .sram_addr           (core_sram_addr),
    .sram_ce_n           (core_sram_ce_n),
    .sram_we_n           (core_sram_we_n),
    .sram_adv_ld         (core_sram_adv_ld),
    .sram_dq_out         (sram_dq_out),
    .sram_dq_oe          (sram_dq_oe),
    .sram_dq_in          (sram_dq_in),
    .qspi_sck            (qspi_sck),
    .qspi_cs_n           (qspi_cs_n),
    .qspi_io_in          (qspi_io_in),
    .qspi_io_out         (qspi_io_out),
    .qspi_io_oe          (qspi_io_oe),
    .host_irq            (host_irq),
    .mdc                 (mdc),
    .mdio_out            (mdio_out),
    .mdio_oe             (mdio_oe),
    .mdio_in             (mdio_in),
    .pll_core_locked     (pll_core_locked),
    .pll_tx_locked       (pll_tx_locked),
    .access_activity     (access_activity),
    .worker_activity     (worker_activity),
    .error_seen          (error_seen)
  );

  assign host_irq_n = !host_irq;

  // status lights, stretched to about 47 ms so single frames show
  logic [LED_STRETCH_BITS-1:0] access_stretch;
  logic [LED_STRETCH_BITS-1:0] error_stretch;
  logic [LED_STRETCH_BITS-1:0] worker_stretch;
  logic                        access_light;
  logic                        error_light;
  logic                        worker_light;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      access_stretch <= '0;
      error_stretch  <= '0;
      worker_stretch <= '0;
      access_light   <= 1'b0;
      error_light    <= 1'b0;
      worker_light   <= 1'b0;
    end else begin
      if (|access_activity)
        access_stretch <= '1;
      else if (access_stretch != '0)
        access_stretch <= access_stretch - 1'b1;
      if (error_seen)
        error_stretch <= '1;
      else if (error_stretch != '0)
        error_stretch <= error_stretch - 1'b1;
      if (|worker_activity)
        worker_stretch <= '1;
      else if (worker_stretch != '0)
        worker_stretch <= worker_stretch - 1'b1;
      access_light <= access_stretch != '0;
      error_light  <= error_stretch != '0;
      worker_light <= worker_stretch != '0;
    end
  end

  assign access_led = {error_light, access_light};
  assign worker_led = {plls_locked, worker_light};

endmodule
