// Gigabit MAC, 1000 Mb/s full duplex only: receive on clk_rx, transmit on clk_sys
module eth_mac (
  // receive, clk_rx
  input  logic       clk_rx,
  input  logic       rst_rx,
  input  logic [7:0] rgmii_rx_data,
  input  logic [1:0] rgmii_rx_ctl,
  output logic       rx_valid,
  input  logic       rx_ready,
  output logic [7:0] rx_data,
  output logic       rx_first,
  output logic       rx_last,
  output logic       rx_good,

  // transmit, clk_sys
  input  logic       clk_sys,
  input  logic       rst_sys,
  input  logic       tx_valid,
  output logic       tx_ready,
  input  logic [7:0] tx_data,
  input  logic       tx_last,
  output logic [7:0] rgmii_tx_data,
  output logic [1:0] rgmii_tx_ctl
);

  eth_rx receive (
    .clk           (clk_rx),
    .rst           (rst_rx),
    .rgmii_rx_data (rgmii_rx_data),
    .rgmii_rx_ctl  (rgmii_rx_ctl),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready),
    .rx_data       (rx_data),
    .rx_first      (rx_first),
    .rx_last       (rx_last),
    .rx_good       (rx_good)
  );

  eth_tx transmit (
    .clk           (clk_sys),
    .rst           (rst_sys),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_data       (tx_data),
    .tx_last       (tx_last),
    .rgmii_tx_data (rgmii_tx_data),
    .rgmii_tx_ctl  (rgmii_tx_ctl)
  );

endmodule
