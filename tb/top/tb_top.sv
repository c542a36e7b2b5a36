// Bench top: mr_top at its pins, plus a few internal nets the bench watches
module tb_top (
  input  logic        clk_ref,
  input  logic        reset_n,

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

  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_rst_n,

  input  logic        cam_pclk,
  input  logic [15:0] cam_d,
  input  logic        cam_fv,
  input  logic        cam_lv,

  output logic        flash_cs_n,
  inout  wire  [3:0]  flash_d,
  output logic        flash_sck,

  inout  wire         program_n,
  output logic [2:0]  led,

  // internal nets, read only
  output logic        clk_sys,
  output logic        clk_eng,
  output logic        pll_locked,
  output logic        rst_sys,
  output logic        rst_eng,
  output logic        rst_cam,
  output logic        rst_rx,
  output logic [3:0]  soft_reset,
  output logic [3:0]  context_busy,
  output logic [15:0] context_jobs,
  output logic [63:0] context_frames,
  output logic [15:0] next_frame,
  output logic        rx_word,
  output logic        rx_first,
  output logic        rx_last
);

  mr_top dut (
    .clk_ref       (clk_ref),
    .reset_n       (reset_n),
    .sdram_a_clk   (sdram_a_clk),
    .sdram_a_cke   (sdram_a_cke),
    .sdram_a_cs_n  (sdram_a_cs_n),
    .sdram_a_ras_n (sdram_a_ras_n),
    .sdram_a_cas_n (sdram_a_cas_n),
    .sdram_a_we_n  (sdram_a_we_n),
    .sdram_a_ba    (sdram_a_ba),
    .sdram_a_a     (sdram_a_a),
    .sdram_a_dqm   (sdram_a_dqm),
    .sdram_a_dq    (sdram_a_dq),
    .sdram_b_clk   (sdram_b_clk),
    .sdram_b_cke   (sdram_b_cke),
    .sdram_b_cs_n  (sdram_b_cs_n),
    .sdram_b_ras_n (sdram_b_ras_n),
    .sdram_b_cas_n (sdram_b_cas_n),
    .sdram_b_we_n  (sdram_b_we_n),
    .sdram_b_ba    (sdram_b_ba),
    .sdram_b_a     (sdram_b_a),
    .sdram_b_dqm   (sdram_b_dqm),
    .sdram_b_dq    (sdram_b_dq),
    .rgmii_txc     (rgmii_txc),
    .rgmii_txd     (rgmii_txd),
    .rgmii_tx_ctl  (rgmii_tx_ctl),
    .rgmii_rxc     (rgmii_rxc),
    .rgmii_rxd     (rgmii_rxd),
    .rgmii_rx_ctl  (rgmii_rx_ctl),
    .mdc           (mdc),
    .mdio          (mdio),
    .phy_rst_n     (phy_rst_n),
    .cam_pclk      (cam_pclk),
    .cam_d         (cam_d),
    .cam_fv        (cam_fv),
    .cam_lv        (cam_lv),
    .flash_cs_n    (flash_cs_n),
    .flash_d       (flash_d),
    .program_n     (program_n),
    .led           (led)
  );

  // The flash clock pin has no port on mr_top; it leaves through USRMCLK.
  assign flash_sck  = dut.flash_clock.mclk;

  assign clk_sys    = dut.clk_sys;
  assign clk_eng    = dut.clk_eng;
  assign pll_locked = dut.pll_locked;
  assign rst_sys    = dut.rst_sys;
  assign rst_eng    = dut.rst_eng;
  assign rst_cam    = dut.rst_cam;
  assign rst_rx     = dut.rst_rx;
  assign soft_reset = dut.soft_reset;

  // scheduler contexts: held, jobs issued and not retired, frame number
  assign context_busy = dut.core.context_busy;
  assign context_jobs = dut.core.scheduler.busy_count;
  for (genvar c = 0; c < 4; c++) begin : frame_tap
    assign context_frames[16*c +: 16] = dut.core.context_frame[c];
  end

  // NEXT_FRAME as the register shows it
  assign next_frame = dut.core.next_frame;

  // receive FIFO words as udp_receive takes them, and the first and last word of each packet
  assign rx_word  = dut.core.udp.in_valid;
  assign rx_first = dut.core.udp.in_valid && dut.core.udp.in_first;
  assign rx_last  = dut.core.udp.in_valid && dut.core.udp.in_last;

endmodule
