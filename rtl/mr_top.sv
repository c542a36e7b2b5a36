// Top level of the accelerator: pins, PLL, I/O registers and domain resets.
// Everything behind the pin buffers is in mr_core. The PLL makes clk_sys,
// clk_eng and the shifted SDRAM clock from clk_ref, the camera and PHY
// clocks enter on their own pins, and each of the four logic domains gets
// its reset from RESET_N, PLL lock and its soft reset bit.
module mr_top #(
  // clk_sdram shift against clk_sys, in VCO periods (1.333 ns) and eighths
  // of one, 4.67 ns as set
  parameter int SDRAM_PHASE_STEPS = 3,
  parameter int SDRAM_PHASE_FINE  = 4
) (
  // clock and reset
  input  logic        clk_ref,
  input  logic        reset_n,

  // SDRAM channel A
  output logic        sdram_a_clk,
  output logic        sdram_a_cke,
  output logic        sdram_a_cs_n,
  output logic        sdram_a_ras_n,
  output logic        sdram_a_cas_n,
  output logic        sdram_a_we_n,
  output logic [1:0]  sdram_a_ba,
  output logic [12:0] sdram_a_a,
  output logic [3:0]  sdram_a_dqm,
  inout  wire  [31:0] sdram_a_dq,

  // SDRAM channel B
  output logic        sdram_b_clk,
  output logic        sdram_b_cke,
  output logic        sdram_b_cs_n,
  output logic        sdram_b_ras_n,
  output logic        sdram_b_cas_n,
  output logic        sdram_b_we_n,
  output logic [1:0]  sdram_b_ba,
  output logic [12:0] sdram_b_a,
  output logic [3:0]  sdram_b_dqm,
  inout  wire  [31:0] sdram_b_dq,

  // RGMII and PHY management
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_rst_n,

  // camera
  input  logic        cam_pclk,
  input  logic [15:0] cam_d,
  input  logic        cam_fv,
  input  logic        cam_lv,

  // configuration flash, clocked through USRMCLK
  output logic        flash_cs_n,
  inout  wire  [3:0]  flash_d,

  // board
  output tri          program_n,
  output logic [2:0]  led
);

  localparam int VCO_DIVIDE_SYS   = 6;
  localparam int VCO_DIVIDE_ENG   = 10;
  localparam int VCO_DIVIDE_SDRAM = 6;

  // DELAYG setting of the RGMII receive inputs, in delay steps
  localparam int RX_DELAY_STEPS = 72;

  // clocks
  logic clk_sys, clk_eng, clk_sdram, clk_cam, clk_rx;
  logic pll_locked;

  // CPHASE = DIV - 1 puts an output in phase with CLKOP, so the SDRAM
  // shift is counted from there.
  /* verilator lint_off PINCONNECTEMPTY */
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "75",
     FREQUENCY_PIN_CLKOS2 = "125" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (5),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (VCO_DIVIDE_SYS),
    .CLKOP_CPHASE  (VCO_DIVIDE_SYS - 1),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (VCO_DIVIDE_ENG),
    .CLKOS_CPHASE  (VCO_DIVIDE_ENG - 1),
    .CLKOS_FPHASE  (0),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV    (VCO_DIVIDE_SDRAM),
    .CLKOS2_CPHASE (VCO_DIVIDE_SDRAM - 1 + SDRAM_PHASE_STEPS),
    .CLKOS2_FPHASE (SDRAM_PHASE_FINE)
  ) pll (
    .CLKI         (clk_ref),
    .CLKFB        (clk_sys),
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
    .CLKOP        (clk_sys),
    .CLKOS        (clk_eng),
    .CLKOS2       (clk_sdram),
    .CLKOS3       (),
    .LOCK         (pll_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign clk_cam = cam_pclk;
  assign clk_rx  = rgmii_rxc;

  // domain resets
  // rst_sys is a synchronous reset in most units and the asynchronous input
  // of the local reset copies that mr_core places next to its units.
  /* verilator lint_off SYNCASYNCNET */
  logic       rst_sys;
  /* verilator lint_on SYNCASYNCNET */
  logic       rst_eng, rst_cam, rst_rx;
  logic [3:0] soft_reset;
  logic       hard_reset;
  logic       pll_locked_sys;

  assign hard_reset = !reset_n || !pll_locked;

  reset_sync sys_reset (.clk(clk_sys), .reset_in(hard_reset || soft_reset[0]), .reset_out(rst_sys));

  // A clk_sys reset also resets the engines, so no engine keeps a job
  // that the scheduler has forgotten.
  reset_sync eng_reset (.clk(clk_eng), .reset_in(hard_reset || soft_reset[1] || rst_sys), .reset_out(rst_eng));

  reset_sync cam_reset (.clk(clk_cam), .reset_in(hard_reset || soft_reset[2]), .reset_out(rst_cam));
  reset_sync rx_reset  (.clk(clk_rx),  .reset_in(hard_reset || soft_reset[3]), .reset_out(rst_rx));

  sync_level pll_lock_sync (.clk(clk_sys), .clear(1'b0), .d(pll_locked), .q(pll_locked_sys));

  // core
  logic [31:0] sdram_a_dq_out, sdram_a_dq_in;
  logic [31:0] sdram_b_dq_out, sdram_b_dq_in;
  logic [31:0] sdram_a_dq_oe_n, sdram_b_dq_oe_n;
  logic [7:0]  rgmii_tx_data, rgmii_rx_data;
  logic [1:0]  rgmii_tx_ctl_edges, rgmii_rx_ctl_edges;
  logic        mdio_out, mdio_oe, mdio_in;
  logic [15:0] cam_data;
  logic        cam_fv_in, cam_lv_in;
  logic        flash_clk;
  logic [3:0]  flash_d_out, flash_d_oe, flash_d_in;
  logic        reconfigure;

  mr_core core (
    .clk_sys        (clk_sys),
    .clk_eng        (clk_eng),
    .clk_cam        (clk_cam),
    .clk_rx         (clk_rx),
    .rst_sys        (rst_sys),
    .rst_eng        (rst_eng),
    .rst_cam        (rst_cam),
    .rst_rx         (rst_rx),
    .pll_locked     (pll_locked_sys),
    .soft_reset     (soft_reset),
    .sdram_a_a      (sdram_a_a),
    .sdram_a_ba     (sdram_a_ba),
    .sdram_a_cs_n   (sdram_a_cs_n),
    .sdram_a_ras_n  (sdram_a_ras_n),
    .sdram_a_cas_n  (sdram_a_cas_n),
    .sdram_a_we_n   (sdram_a_we_n),
    .sdram_a_cke    (sdram_a_cke),
    .sdram_a_dqm    (sdram_a_dqm),
    .sdram_a_dq_out (sdram_a_dq_out),
    .sdram_a_dq_oe_n(sdram_a_dq_oe_n),
    .sdram_a_dq_in  (sdram_a_dq_in),
    .sdram_b_a      (sdram_b_a),
    .sdram_b_ba     (sdram_b_ba),
    .sdram_b_cs_n   (sdram_b_cs_n),
    .sdram_b_ras_n  (sdram_b_ras_n),
    .sdram_b_cas_n  (sdram_b_cas_n),
    .sdram_b_we_n   (sdram_b_we_n),
    .sdram_b_cke    (sdram_b_cke),
    .sdram_b_dqm    (sdram_b_dqm),
    .sdram_b_dq_out (sdram_b_dq_out),
    .sdram_b_dq_oe_n(sdram_b_dq_oe_n),
    .sdram_b_dq_in  (sdram_b_dq_in),
    .rgmii_tx_data  (rgmii_tx_data),
    .rgmii_tx_ctl   (rgmii_tx_ctl_edges),
    .rgmii_rx_data  (rgmii_rx_data),
    .rgmii_rx_ctl   (rgmii_rx_ctl_edges),
    .mdc            (mdc),
    .mdio_out       (mdio_out),
    .mdio_oe        (mdio_oe),
    .mdio_in        (mdio_in),
    .phy_rst_n      (phy_rst_n),
    .cam_data       (cam_data),
    .cam_fv         (cam_fv_in),
    .cam_lv         (cam_lv_in),
    .flash_cs_n     (flash_cs_n),
    .flash_clk      (flash_clk),
    .flash_d_out    (flash_d_out),
    .flash_d_oe     (flash_d_oe),
    .flash_d_in     (flash_d_in),
    .reconfigure    (reconfigure),
    .led            (led)
  );

  // SDRAM clocks
  ODDRX1F sdram_a_clock (.SCLK(clk_sdram), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_a_clk));
  ODDRX1F sdram_b_clock (.SCLK(clk_sdram), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_b_clk));

  // SDRAM data; output, tristate and input registers sit in the I/O cells
  for (genvar i = 0; i < 32; i++) begin : sdram_dq
    BB a_buffer (.I(sdram_a_dq_out[i]), .T(sdram_a_dq_oe_n[i]), .O(sdram_a_dq_in[i]), .B(sdram_a_dq[i]));
    BB b_buffer (.I(sdram_b_dq_out[i]), .T(sdram_b_dq_oe_n[i]), .O(sdram_b_dq_in[i]), .B(sdram_b_dq[i]));
  end

  // RGMII transmit, low nibble on the rising edge
  ODDRX1F tx_clock   (.SCLK(clk_sys), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));
  ODDRX1F tx_control (.SCLK(clk_sys), .RST(1'b0), .D0(rgmii_tx_ctl_edges[0]), .D1(rgmii_tx_ctl_edges[1]),
                      .Q(rgmii_tx_ctl));

  for (genvar i = 0; i < 4; i++) begin : tx_data
    ODDRX1F ddr (.SCLK(clk_sys), .RST(1'b0), .D0(rgmii_tx_data[i]), .D1(rgmii_tx_data[i+4]), .Q(rgmii_txd[i]));
  end

  // RGMII receive; Q0 holds the rising-edge sample, Q1 the falling edge after it.
  // RXC reaches the IDDRX1F through the primary clock network, so each data
  // input is delayed by about the same insertion delay, and the PHY's own
  // receive delay then still places the sampling edges mid-nibble.
  logic       rgmii_rx_ctl_delayed;
  logic [3:0] rgmii_rxd_delayed;

  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_STEPS)) rx_control_delay (
    .A(rgmii_rx_ctl), .Z(rgmii_rx_ctl_delayed));
  IDDRX1F rx_control (.D(rgmii_rx_ctl_delayed), .SCLK(clk_rx), .RST(1'b0), .Q0(rgmii_rx_ctl_edges[0]),
                      .Q1(rgmii_rx_ctl_edges[1]));

  for (genvar i = 0; i < 4; i++) begin : rx_data
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_STEPS)) delay (
      .A(rgmii_rxd[i]), .Z(rgmii_rxd_delayed[i]));
    IDDRX1F ddr (.D(rgmii_rxd_delayed[i]), .SCLK(clk_rx), .RST(1'b0), .Q0(rgmii_rx_data[i]),
                 .Q1(rgmii_rx_data[i+4]));
  end

  // PHY management
  BB mdio_buffer (.I(mdio_out), .T(!mdio_oe), .O(mdio_in), .B(mdio));

  // camera input registers, placed in the I/O cells
  (* syn_useioff, ioff_dir = "input" *) logic [15:0] cam_d_sampled;
  (* syn_useioff, ioff_dir = "input" *) logic        cam_fv_sampled;
  (* syn_useioff, ioff_dir = "input" *) logic        cam_lv_sampled;

  always_ff @(posedge clk_cam) begin
    cam_d_sampled  <= cam_d;
    cam_fv_sampled <= cam_fv;
    cam_lv_sampled <= cam_lv;
  end

  assign cam_data  = cam_d_sampled;
  assign cam_fv_in = cam_fv_sampled;
  assign cam_lv_in = cam_lv_sampled;

  // configuration flash; the clock pin is reached only through USRMCLK
  USRMCLK flash_clock (.USRMCLKI(flash_clk), .USRMCLKTS(1'b0));

  for (genvar i = 0; i < 4; i++) begin : flash_data
    BB buffer (.I(flash_d_out[i]), .T(!flash_d_oe[i]), .O(flash_d_in[i]), .B(flash_d[i]));
  end

  // PROGRAM_N is pulled up on the board and only ever driven low
  assign program_n = reconfigure ? 1'b0 : 1'bz;

endmodule
