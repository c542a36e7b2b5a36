// Logic of the accelerator between the pin buffers of mr_top
module mr_core
  import mr_pkg::*;
(
  // clocks and resets
  input  logic        clk_sys,
  input  logic        clk_eng,
  input  logic        clk_cam,
  input  logic        clk_rx,
  input  logic        rst_sys,
  input  logic        rst_eng,
  input  logic        rst_cam,
  input  logic        rst_rx,
  input  logic        pll_locked,
  output logic [3:0]  soft_reset,

  // SDRAM channel A (clk_sys)
  output logic [12:0] sdram_a_a,
  output logic [1:0]  sdram_a_ba,
  output logic        sdram_a_cs_n,
  output logic        sdram_a_ras_n,
  output logic        sdram_a_cas_n,
  output logic        sdram_a_we_n,
  output logic        sdram_a_cke,
  output logic [3:0]  sdram_a_dqm,
  output logic [31:0] sdram_a_dq_out,
  output logic [31:0] sdram_a_dq_oe_n,
  input  logic [31:0] sdram_a_dq_in,

  // SDRAM channel B (clk_sys)
  output logic [12:0] sdram_b_a,
  output logic [1:0]  sdram_b_ba,
  output logic        sdram_b_cs_n,
  output logic        sdram_b_ras_n,
  output logic        sdram_b_cas_n,
  output logic        sdram_b_we_n,
  output logic        sdram_b_cke,
  output logic [3:0]  sdram_b_dqm,
  output logic [31:0] sdram_b_dq_out,
  output logic [31:0] sdram_b_dq_oe_n,
  input  logic [31:0] sdram_b_dq_in,

  // RGMII transmit (clk_sys) and receive (clk_rx), both edges of a clock
  output logic [7:0]  rgmii_tx_data,
  output logic [1:0]  rgmii_tx_ctl,
  input  logic [7:0]  rgmii_rx_data,
  input  logic [1:0]  rgmii_rx_ctl,

  // PHY management (clk_sys)
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in,
  output logic        phy_rst_n,

  // camera (clk_cam)
  input  logic [15:0] cam_data,
  input  logic        cam_fv,
  input  logic        cam_lv,

  // configuration flash (clk_sys)
  output logic        flash_cs_n,
  output logic        flash_clk,
  output logic [3:0]  flash_d_out,
  output logic [3:0]  flash_d_oe,
  input  logic [3:0]  flash_d_in,

  // board
  output logic        reconfigure,
  output logic [2:0]  led
);

  // engine slots
  logic        job_valid   [ENGINES];
  job_t        job         [ENGINES];
  logic        load_valid  [ENGINES];
  logic [35:0] load_data   [ENGINES];
  logic        store_ready [ENGINES];
  logic        done_ready  [ENGINES];

  /* verilator lint_off UNUSEDSIGNAL */
  logic        job_ready   [ENGINES];
  logic        load_ready  [ENGINES];
  logic        store_valid [ENGINES];
  logic [31:0] store_data  [ENGINES];
  logic        done_valid  [ENGINES];
  completion_t done        [ENGINES];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar e = 0; e < ENGINES; e++) begin : engines
    (* keep_hierarchy *)
    engine_slot slot (
      .clk_sys     (clk_sys),
      .rst_sys     (rst_sys),
      .clk_eng     (clk_eng),
      .rst_eng     (rst_eng),
      .job_valid   (job_valid[e]),
      .job_ready   (job_ready[e]),
      .job         (job[e]),
      .load_valid  (load_valid[e]),
      .load_ready  (load_ready[e]),
      .load_data   (load_data[e]),
      .store_valid (store_valid[e]),
      .store_ready (store_ready[e]),
      .store_data  (store_data[e]),
      .done_valid  (done_valid[e]),
      .done_ready  (done_ready[e]),
      .done        (done[e])
    );

    // Held idle until the scheduler and frame DMA are connected. The kept
    // hierarchy stops synthesis from pushing these constants into the slot.
    assign job_valid[e]   = 1'b0;
    assign job[e]         = '0;
    assign load_valid[e]  = 1'b0;
    assign load_data[e]   = '0;
    assign store_ready[e] = 1'b0;
    assign done_ready[e]  = 1'b0;
  end

  // SDRAM controllers, channel A holds even lines and channel B odd lines.
  // Each unit takes its own copy of rst_sys, released next to it, because
  // one reset net across the die costs more than a clk_sys period. The kept
  // hierarchy stops synthesis from merging the copies again.
  logic sdram_a_rst, sdram_b_rst;

  (* keep_hierarchy *)
  reset_sync #(.STAGES(2)) sdram_a_reset (.clk(clk_sys), .reset_in(rst_sys), .reset_out(sdram_a_rst));

  (* keep_hierarchy *)
  reset_sync #(.STAGES(2)) sdram_b_reset (.clk(clk_sys), .reset_in(rst_sys), .reset_out(sdram_b_rst));

  sdram_request_t sdram_request       [2];
  logic           sdram_request_valid [2];
  logic [31:0]    sdram_wr_data       [2];
  logic [3:0]     sdram_wr_enable     [2];

  /* verilator lint_off UNUSEDSIGNAL */
  logic           sdram_request_ready [2];
  logic           sdram_wr_accept     [2];
  logic           sdram_wr_done       [2];
  logic [3:0]     sdram_wr_done_tag   [2];
  logic           sdram_rd_valid      [2];
  logic [31:0]    sdram_rd_data       [2];
  logic [3:0]     sdram_rd_tag        [2];
  logic           sdram_rd_last       [2];
  /* verilator lint_on UNUSEDSIGNAL */

  (* keep_hierarchy *)
  sdram_ctrl sdram_a_controller (
    .clk           (clk_sys),
    .rst           (sdram_a_rst),
    .request_valid (sdram_request_valid[0]),
    .request_ready (sdram_request_ready[0]),
    .request       (sdram_request[0]),
    .wr_data       (sdram_wr_data[0]),
    .wr_enable     (sdram_wr_enable[0]),
    .wr_accept     (sdram_wr_accept[0]),
    .wr_done       (sdram_wr_done[0]),
    .wr_done_tag   (sdram_wr_done_tag[0]),
    .rd_valid      (sdram_rd_valid[0]),
    .rd_data       (sdram_rd_data[0]),
    .rd_tag        (sdram_rd_tag[0]),
    .rd_last       (sdram_rd_last[0]),
    .sdram_a       (sdram_a_a),
    .sdram_ba      (sdram_a_ba),
    .sdram_cs_n    (sdram_a_cs_n),
    .sdram_ras_n   (sdram_a_ras_n),
    .sdram_cas_n   (sdram_a_cas_n),
    .sdram_we_n    (sdram_a_we_n),
    .sdram_cke     (sdram_a_cke),
    .sdram_dqm     (sdram_a_dqm),
    .sdram_dq_out  (sdram_a_dq_out),
    .sdram_dq_oe_n (sdram_a_dq_oe_n),
    .sdram_dq_in   (sdram_a_dq_in)
  );

  (* keep_hierarchy *)
  sdram_ctrl sdram_b_controller (
    .clk           (clk_sys),
    .rst           (sdram_b_rst),
    .request_valid (sdram_request_valid[1]),
    .request_ready (sdram_request_ready[1]),
    .request       (sdram_request[1]),
    .wr_data       (sdram_wr_data[1]),
    .wr_enable     (sdram_wr_enable[1]),
    .wr_accept     (sdram_wr_accept[1]),
    .wr_done       (sdram_wr_done[1]),
    .wr_done_tag   (sdram_wr_done_tag[1]),
    .rd_valid      (sdram_rd_valid[1]),
    .rd_data       (sdram_rd_data[1]),
    .rd_tag        (sdram_rd_tag[1]),
    .rd_last       (sdram_rd_last[1]),
    .sdram_a       (sdram_b_a),
    .sdram_ba      (sdram_b_ba),
    .sdram_cs_n    (sdram_b_cs_n),
    .sdram_ras_n   (sdram_b_ras_n),
    .sdram_cas_n   (sdram_b_cas_n),
    .sdram_we_n    (sdram_b_we_n),
    .sdram_cke     (sdram_b_cke),
    .sdram_dqm     (sdram_b_dqm),
    .sdram_dq_out  (sdram_b_dq_out),
    .sdram_dq_oe_n (sdram_b_dq_oe_n),
    .sdram_dq_in   (sdram_b_dq_in)
  );

  // Held idle until the memory arbiter is connected
  for (genvar c = 0; c < 2; c++) begin : sdram_requests
    assign sdram_request_valid[c] = 1'b0;
    assign sdram_request[c]       = '0;
    assign sdram_wr_data[c]       = '0;
    assign sdram_wr_enable[c]     = '0;
  end

  // pins of units not yet connected, held inactive
  assign soft_reset = '0;

  assign rgmii_tx_data = '0;
  assign rgmii_tx_ctl  = '0;
  assign mdc           = 1'b0;
  assign mdio_out      = 1'b0;
  assign mdio_oe       = 1'b0;
  assign phy_rst_n     = 1'b0;

  assign flash_cs_n  = 1'b1;
  assign flash_clk   = 1'b0;
  assign flash_d_out = '0;
  assign flash_d_oe  = '0;

  assign reconfigure = 1'b0;
  assign led         = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unconnected_inputs;
  assign unconnected_inputs = ^{clk_cam, clk_rx, rst_cam, rst_rx, pll_locked, rgmii_rx_data, rgmii_rx_ctl,
                                mdio_in, cam_data, cam_fv, cam_lv, flash_d_in};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
