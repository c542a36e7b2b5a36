// Bench top of the network side: MAC with its RGMII registers, UDP core, register file and MDIO master
module tb_network_top #(
  parameter int MDIO_HALF_PERIOD   = 32,
  parameter int MDIO_RESET_CYCLES  = 200,
  parameter int MDIO_SETTLE_CYCLES = 200,
  parameter int MDIO_POLL_CYCLES   = 20000
) (
  // clocks and resets
  input  logic        clk_sys,
  input  logic        reset_n,
  input  logic        pll_locked,
  input  logic        force_sys_reset,
  input  logic        force_rx_reset,
  output logic        rst_sys,
  output logic        rst_rx,

  // RGMII and management pins
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in,
  output logic        phy_rst_n,
  output logic        link_up,

  // register file inputs and outputs
  input  logic [3:0]  context_busy,
  input  logic [3:0]  context_overdue,
  input  logic [15:0] next_frame,
  input  logic [2:0]  flash_status,
  input  logic        frame_started,
  input  logic        frame_sent,
  input  logic        frame_flagged,
  input  logic        frame_dropped,
  input  logic        marker_error,
  output logic [3:0]  soft_reset,
  output logic        capture_enable,
  output logic [11:0] frame_width,
  output logic [11:0] frame_height,
  output logic [1:0]  marker_mode,
  output logic [7:0]  marker_offset,
  output logic        output_mode,
  output logic [31:0] marker_timeout,
  output logic [31:0] overdue_bound,

  // both ends of the receive crossing, seen from the bench
  output logic        rx_write,
  output logic [10:0] rx_write_word,
  output logic        rx_read,
  output logic [10:0] rx_read_word,

  // register bus, seen from the bench
  output logic        reg_valid,
  output logic        reg_write,
  output logic [15:0] reg_address,
  output logic [31:0] reg_write_data,
  output logic        reg_ready,

  // marker lines
  output logic        marker_valid,
  input  logic        marker_ready,
  output logic [15:0] marker_tag,
  output logic [15:0] marker_line,
  output logic [15:0] marker_x,
  output logic [15:0] marker_sequence,
  output logic [10:0] marker_length,
  output logic [31:0] marker_data,
  output logic        marker_last,

  // flash controller stand-in
  output logic        flash_command_valid,
  input  logic        flash_command_ready,
  output logic [1:0]  flash_command,
  output logic [31:0] flash_address,
  output logic [31:0] flash_length,
  output logic [31:0] flash_crc,
  output logic        flash_data_valid,
  input  logic        flash_data_ready,
  output logic [31:0] flash_data,
  output logic        flash_data_last,
  input  logic        flash_reply_valid,
  output logic        flash_reply_ready,
  input  logic        flash_reply_refused,
  input  logic [31:0] flash_reply_status,
  input  logic [31:0] flash_reply_crc,
  output logic        flash_reply_sent,

  // result formatter stand-in
  input  logic        result_valid,
  output logic        result_ready,
  input  logic [7:0]  result_type,
  input  logic [15:0] result_frame,
  input  logic [15:0] result_sequence,
  input  logic [15:0] result_line,
  input  logic [15:0] result_x,
  input  logic [10:0] result_length,
  input  logic [15:0] result_flags,
  input  logic        result_data_valid,
  output logic        result_data_ready,
  input  logic [31:0] result_data
);

  logic clk_rx;

  assign clk_rx = rgmii_rxc;

  // domain resets, as at the top level
  logic hard_reset, pll_locked_sys;

  assign hard_reset = !reset_n || !pll_locked;

  reset_sync sys_reset (.clk(clk_sys), .reset_in(hard_reset || soft_reset[0] || force_sys_reset), .reset_out(rst_sys));
  reset_sync rx_reset  (.clk(clk_rx),  .reset_in(hard_reset || soft_reset[3] || force_rx_reset),  .reset_out(rst_rx));

  sync_level pll_lock_sync (.clk(clk_sys), .clear(1'b0), .d(pll_locked), .q(pll_locked_sys));

  // RGMII transmit, low nibble on the rising edge
  logic [7:0] rgmii_tx_data;
  logic [1:0] rgmii_tx_ctl_edges;

  ODDRX1F tx_clock   (.SCLK(clk_sys), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));
  ODDRX1F tx_control (.SCLK(clk_sys), .RST(1'b0), .D0(rgmii_tx_ctl_edges[0]), .D1(rgmii_tx_ctl_edges[1]),
                      .Q(rgmii_tx_ctl));

  for (genvar i = 0; i < 4; i++) begin : tx_data
    ODDRX1F ddr (.SCLK(clk_sys), .RST(1'b0), .D0(rgmii_tx_data[i]), .D1(rgmii_tx_data[i+4]), .Q(rgmii_txd[i]));
  end

  // RGMII receive
  logic [7:0] rgmii_rx_data;
  logic [1:0] rgmii_rx_ctl_edges;

  IDDRX1F rx_control (.D(rgmii_rx_ctl), .SCLK(clk_rx), .RST(1'b0), .Q0(rgmii_rx_ctl_edges[0]),
                      .Q1(rgmii_rx_ctl_edges[1]));

  for (genvar i = 0; i < 4; i++) begin : rx_data
    IDDRX1F ddr (.D(rgmii_rxd[i]), .SCLK(clk_rx), .RST(1'b0), .Q0(rgmii_rx_data[i]), .Q1(rgmii_rx_data[i+4]));
  end

  // MAC
  logic       mac_rx_valid, mac_rx_ready, mac_rx_first, mac_rx_last, mac_rx_good;
  logic [7:0] mac_rx_data;
  logic       mac_tx_valid, mac_tx_ready, mac_tx_last;
  logic [7:0] mac_tx_data;

  eth_mac mac (
    .clk_rx        (clk_rx),
    .rst_rx        (rst_rx),
    .rgmii_rx_data (rgmii_rx_data),
    .rgmii_rx_ctl  (rgmii_rx_ctl_edges),
    .rx_valid      (mac_rx_valid),
    .rx_ready      (mac_rx_ready),
    .rx_data       (mac_rx_data),
    .rx_first      (mac_rx_first),
    .rx_last       (mac_rx_last),
    .rx_good       (mac_rx_good),
    .clk_sys       (clk_sys),
    .rst_sys       (rst_sys),
    .tx_valid      (mac_tx_valid),
    .tx_ready      (mac_tx_ready),
    .tx_data       (mac_tx_data),
    .tx_last       (mac_tx_last),
    .rgmii_tx_data (rgmii_tx_data),
    .rgmii_tx_ctl  (rgmii_tx_ctl_edges)
  );

  // The read end is inside udp_core, so it is reached by name.
  assign rx_write      = mac_rx_valid && mac_rx_ready;
  assign rx_write_word = {mac_rx_first, mac_rx_last, mac_rx_good, mac_rx_data};
  assign rx_read       = udp.in_valid;
  assign rx_read_word  = {udp.in_first, udp.in_last, udp.in_good, udp.in_data};

  // register file
  logic [47:0] device_mac, host_mac, host_learn_mac;
  logic [31:0] device_ip, host_ip, host_learn_ip;
  logic [15:0] device_port, host_port, host_learn_port;
  logic        host_learn;
  logic [31:0] reg_read_data;
  logic        reg_error;
  logic        rx_packet, rx_error, tx_packet;

  reg_bus registers (
    .clk             (clk_sys),
    .rst             (rst_sys),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_ready       (reg_ready),
    .reg_read_data   (reg_read_data),
    .reg_error       (reg_error),
    .pll_locked      (pll_locked_sys),
    .context_busy    (context_busy),
    .context_overdue (context_overdue),
    .next_frame      (next_frame),
    .flash_status    (flash_status),
    .soft_reset      (soft_reset),
    .capture_enable  (capture_enable),
    .frame_width     (frame_width),
    .frame_height    (frame_height),
    .marker_mode     (marker_mode),
    .marker_offset   (marker_offset),
    .output_mode     (output_mode),
    .marker_timeout  (marker_timeout),
    .overdue_bound   (overdue_bound),
    .device_mac      (device_mac),
    .device_ip       (device_ip),
    .device_port     (device_port),
    .host_mac        (host_mac),
    .host_ip         (host_ip),
    .host_port       (host_port),
    .host_learn      (host_learn),
    .host_learn_mac  (host_learn_mac),
    .host_learn_ip   (host_learn_ip),
    .host_learn_port (host_learn_port),
    .frame_started   (frame_started),
    .frame_sent      (frame_sent),
    .frame_flagged   (frame_flagged),
    .frame_dropped   (frame_dropped),
    .rx_packet       (rx_packet),
    .rx_error        (rx_error),
    .marker_error    (marker_error),
    .tx_packet       (tx_packet)
  );

  // UDP core, with the receive crossing inside
  udp_core udp (
    .clk                 (clk_sys),
    .rst                 (rst_sys),
    .clk_rx              (clk_rx),
    .rst_rx              (rst_rx),
    .rx_valid            (mac_rx_valid),
    .rx_ready            (mac_rx_ready),
    .rx_data             (mac_rx_data),
    .rx_first            (mac_rx_first),
    .rx_last             (mac_rx_last),
    .rx_good             (mac_rx_good),
    .tx_valid            (mac_tx_valid),
    .tx_ready            (mac_tx_ready),
    .tx_data             (mac_tx_data),
    .tx_last             (mac_tx_last),
    .device_mac          (device_mac),
    .device_ip           (device_ip),
    .device_port         (device_port),
    .host_mac            (host_mac),
    .host_ip             (host_ip),
    .host_port           (host_port),
    .host_learn          (host_learn),
    .host_learn_mac      (host_learn_mac),
    .host_learn_ip       (host_learn_ip),
    .host_learn_port     (host_learn_port),
    .reg_valid           (reg_valid),
    .reg_write           (reg_write),
    .reg_address         (reg_address),
    .reg_write_data      (reg_write_data),
    .reg_ready           (reg_ready),
    .reg_read_data       (reg_read_data),
    .reg_error           (reg_error),
    .rx_packet           (rx_packet),
    .rx_error            (rx_error),
    .tx_packet           (tx_packet),
    .marker_valid        (marker_valid),
    .marker_ready        (marker_ready),
    .marker_tag          (marker_tag),
    .marker_line         (marker_line),
    .marker_x            (marker_x),
    .marker_sequence     (marker_sequence),
    .marker_length       (marker_length),
    .marker_data         (marker_data),
    .marker_last         (marker_last),
    .flash_command_valid (flash_command_valid),
    .flash_command_ready (flash_command_ready),
    .flash_command       (flash_command),
    .flash_address       (flash_address),
    .flash_length        (flash_length),
    .flash_crc           (flash_crc),
    .flash_data_valid    (flash_data_valid),
    .flash_data_ready    (flash_data_ready),
    .flash_data          (flash_data),
    .flash_data_last     (flash_data_last),
    .flash_reply_valid   (flash_reply_valid),
    .flash_reply_ready   (flash_reply_ready),
    .flash_reply_refused (flash_reply_refused),
    .flash_reply_status  (flash_reply_status),
    .flash_reply_crc     (flash_reply_crc),
    .flash_reply_sent    (flash_reply_sent),
    .result_valid        (result_valid),
    .result_ready        (result_ready),
    .result_type         (result_type),
    .result_frame        (result_frame),
    .result_sequence     (result_sequence),
    .result_line         (result_line),
    .result_x            (result_x),
    .result_length       (result_length),
    .result_flags        (result_flags),
    .result_data_valid   (result_data_valid),
    .result_data_ready   (result_data_ready),
    .result_data         (result_data)
  );

  // PHY management
  mdio_master #(
    .HALF_PERIOD   (MDIO_HALF_PERIOD),
    .RESET_CYCLES  (MDIO_RESET_CYCLES),
    .SETTLE_CYCLES (MDIO_SETTLE_CYCLES),
    .POLL_CYCLES   (MDIO_POLL_CYCLES)
  ) management (
    .clk       (clk_sys),
    .rst       (rst_sys),
    .mdc       (mdc),
    .mdio_out  (mdio_out),
    .mdio_oe   (mdio_oe),
    .mdio_in   (mdio_in),
    .phy_rst_n (phy_rst_n),
    .link_up   (link_up)
  );

endmodule
