# Pins and clocks of mr_top, LFE5U-85F-7 in CABGA554

# Reference clock and reset, bank 7
LOCATE COMP "clk_ref" SITE "C2";
IOBUF PORT "clk_ref" IO_TYPE=LVCMOS33;
LOCATE COMP "reset_n" SITE "C1";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
FREQUENCY PORT "clk_ref" 25 MHz;

# PLL outputs
FREQUENCY NET "clk_sys" 125 MHz;
FREQUENCY NET "clk_eng" 75 MHz;
FREQUENCY NET "clk_sdram" 125 MHz;

# SDRAM channel A, banks 7 and 6, left
LOCATE COMP "sdram_a_clk" SITE "N3";
IOBUF PORT "sdram_a_clk" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_cs_n" SITE "F4";
IOBUF PORT "sdram_a_cs_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_ras_n" SITE "H6";
IOBUF PORT "sdram_a_ras_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_cas_n" SITE "J6";
IOBUF PORT "sdram_a_cas_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_we_n" SITE "K6";
IOBUF PORT "sdram_a_we_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_cke" SITE "H4";
IOBUF PORT "sdram_a_cke" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_ba[0]" SITE "F3";
IOBUF PORT "sdram_a_ba[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_ba[1]" SITE "F5";
IOBUF PORT "sdram_a_ba[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_a[0]" SITE "C4";
IOBUF PORT "sdram_a_a[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_a[1]" SITE "C3";
IOBUF PORT "sdram_a_a[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_a[2]" SITE "D4";
IOBUF PORT "sdram_a_a[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_a[3]" SITE "D3";
IOBUF PORT "sdram_a_a[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_a[4]" SITE "B1";
IOBUF PORT "sdram_a_a[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_a[5]" SITE "B3";
IOBUF PORT "sdram_a_a[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_a[6]" SITE "D2";
IOBUF PORT "sdram_a_a[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_a[7]" SITE "E1";
IOBUF PORT "sdram_a_a[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_a[8]" SITE "E3";
IOBUF PORT "sdram_a_a[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_a[9]" SITE "D1";
IOBUF PORT "sdram_a_a[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_a[10]" SITE "F2";
IOBUF PORT "sdram_a_a[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_a[11]" SITE "F1";
IOBUF PORT "sdram_a_a[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_a[12]" SITE "E4";
IOBUF PORT "sdram_a_a[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
# byte lane 0
LOCATE COMP "sdram_a_dq[0]" SITE "L5";
IOBUF PORT "sdram_a_dq[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_dq[1]" SITE "K5";
IOBUF PORT "sdram_a_dq[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_dq[2]" SITE "J4";
IOBUF PORT "sdram_a_dq[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_dq[3]" SITE "M6";
IOBUF PORT "sdram_a_dq[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_dq[4]" SITE "M4";
IOBUF PORT "sdram_a_dq[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_dq[5]" SITE "K4";
IOBUF PORT "sdram_a_dq[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_dq[6]" SITE "L4";
IOBUF PORT "sdram_a_dq[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_dq[7]" SITE "N6";
IOBUF PORT "sdram_a_dq[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_dqm[0]" SITE "N5";
IOBUF PORT "sdram_a_dqm[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
# byte lane 1
LOCATE COMP "sdram_a_dq[8]" SITE "K2";
IOBUF PORT "sdram_a_dq[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_dq[9]" SITE "J1";
IOBUF PORT "sdram_a_dq[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_dq[10]" SITE "K3";
IOBUF PORT "sdram_a_dq[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_dq[11]" SITE "L3";
IOBUF PORT "sdram_a_dq[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_dq[12]" SITE "L2";
IOBUF PORT "sdram_a_dq[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_dq[13]" SITE "M1";
IOBUF PORT "sdram_a_dq[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_dq[14]" SITE "K1";
IOBUF PORT "sdram_a_dq[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_dq[15]" SITE "L1";
IOBUF PORT "sdram_a_dq[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_dqm[1]" SITE "N1";
IOBUF PORT "sdram_a_dqm[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
# byte lane 2
LOCATE COMP "sdram_a_dq[16]" SITE "P4";
IOBUF PORT "sdram_a_dq[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_dq[17]" SITE "P5";
IOBUF PORT "sdram_a_dq[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_dq[18]" SITE "P6";
IOBUF PORT "sdram_a_dq[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_dq[19]" SITE "N4";
IOBUF PORT "sdram_a_dq[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_dq[20]" SITE "R4";
IOBUF PORT "sdram_a_dq[20]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_dq[21]" SITE "T5";
IOBUF PORT "sdram_a_dq[21]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_dq[22]" SITE "R6";
IOBUF PORT "sdram_a_dq[22]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_dq[23]" SITE "T4";
IOBUF PORT "sdram_a_dq[23]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_dqm[2]" SITE "U6";
IOBUF PORT "sdram_a_dqm[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
# byte lane 3
LOCATE COMP "sdram_a_dq[24]" SITE "T3";
IOBUF PORT "sdram_a_dq[24]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_dq[25]" SITE "U3";
IOBUF PORT "sdram_a_dq[25]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_dq[26]" SITE "R3";
IOBUF PORT "sdram_a_dq[26]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_dq[27]" SITE "P3";
IOBUF PORT "sdram_a_dq[27]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_dq[28]" SITE "P2";
IOBUF PORT "sdram_a_dq[28]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_dq[29]" SITE "P1";
IOBUF PORT "sdram_a_dq[29]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_dq[30]" SITE "T2";
IOBUF PORT "sdram_a_dq[30]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_dq[31]" SITE "R1";
IOBUF PORT "sdram_a_dq[31]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_a_dqm[3]" SITE "U1";
IOBUF PORT "sdram_a_dqm[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;

# SDRAM channel B, banks 2 and 3, right
LOCATE COMP "sdram_b_clk" SITE "N24";
IOBUF PORT "sdram_b_clk" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_cs_n" SITE "F23";
IOBUF PORT "sdram_b_cs_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_ras_n" SITE "H21";
IOBUF PORT "sdram_b_ras_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_cas_n" SITE "J21";
IOBUF PORT "sdram_b_cas_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_we_n" SITE "K21";
IOBUF PORT "sdram_b_we_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_cke" SITE "H23";
IOBUF PORT "sdram_b_cke" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_ba[0]" SITE "F24";
IOBUF PORT "sdram_b_ba[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_ba[1]" SITE "F22";
IOBUF PORT "sdram_b_ba[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_a[0]" SITE "C23";
IOBUF PORT "sdram_b_a[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_a[1]" SITE "C24";
IOBUF PORT "sdram_b_a[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_a[2]" SITE "D23";
IOBUF PORT "sdram_b_a[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_a[3]" SITE "D24";
IOBUF PORT "sdram_b_a[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_a[4]" SITE "B26";
IOBUF PORT "sdram_b_a[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_a[5]" SITE "B24";
IOBUF PORT "sdram_b_a[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_a[6]" SITE "D25";
IOBUF PORT "sdram_b_a[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_a[7]" SITE "E26";
IOBUF PORT "sdram_b_a[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_a[8]" SITE "E24";
IOBUF PORT "sdram_b_a[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_a[9]" SITE "D26";
IOBUF PORT "sdram_b_a[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_a[10]" SITE "F25";
IOBUF PORT "sdram_b_a[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_a[11]" SITE "F26";
IOBUF PORT "sdram_b_a[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_a[12]" SITE "E23";
IOBUF PORT "sdram_b_a[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
# byte lane 0
LOCATE COMP "sdram_b_dq[0]" SITE "L22";
IOBUF PORT "sdram_b_dq[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_dq[1]" SITE "K22";
IOBUF PORT "sdram_b_dq[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_dq[2]" SITE "J23";
IOBUF PORT "sdram_b_dq[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_dq[3]" SITE "M21";
IOBUF PORT "sdram_b_dq[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_dq[4]" SITE "M23";
IOBUF PORT "sdram_b_dq[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_dq[5]" SITE "K23";
IOBUF PORT "sdram_b_dq[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_dq[6]" SITE "L23";
IOBUF PORT "sdram_b_dq[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_dq[7]" SITE "N21";
IOBUF PORT "sdram_b_dq[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_dqm[0]" SITE "N22";
IOBUF PORT "sdram_b_dqm[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
# byte lane 1
LOCATE COMP "sdram_b_dq[8]" SITE "K25";
IOBUF PORT "sdram_b_dq[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_dq[9]" SITE "J26";
IOBUF PORT "sdram_b_dq[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_dq[10]" SITE "K24";
IOBUF PORT "sdram_b_dq[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_dq[11]" SITE "L24";
IOBUF PORT "sdram_b_dq[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_dq[12]" SITE "L25";
IOBUF PORT "sdram_b_dq[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_dq[13]" SITE "M26";
IOBUF PORT "sdram_b_dq[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_dq[14]" SITE "K26";
IOBUF PORT "sdram_b_dq[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_dq[15]" SITE "L26";
IOBUF PORT "sdram_b_dq[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_dqm[1]" SITE "N26";
IOBUF PORT "sdram_b_dqm[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
# byte lane 2
LOCATE COMP "sdram_b_dq[16]" SITE "P23";
IOBUF PORT "sdram_b_dq[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_dq[17]" SITE "P22";
IOBUF PORT "sdram_b_dq[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_dq[18]" SITE "P21";
IOBUF PORT "sdram_b_dq[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_dq[19]" SITE "N23";
IOBUF PORT "sdram_b_dq[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_dq[20]" SITE "R23";
IOBUF PORT "sdram_b_dq[20]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_dq[21]" SITE "T22";
IOBUF PORT "sdram_b_dq[21]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_dq[22]" SITE "R21";
IOBUF PORT "sdram_b_dq[22]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_dq[23]" SITE "T23";
IOBUF PORT "sdram_b_dq[23]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_dqm[2]" SITE "U21";
IOBUF PORT "sdram_b_dqm[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
# byte lane 3
LOCATE COMP "sdram_b_dq[24]" SITE "T24";
IOBUF PORT "sdram_b_dq[24]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_dq[25]" SITE "U24";
IOBUF PORT "sdram_b_dq[25]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_dq[26]" SITE "R24";
IOBUF PORT "sdram_b_dq[26]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_dq[27]" SITE "P24";
IOBUF PORT "sdram_b_dq[27]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_dq[28]" SITE "P25";
IOBUF PORT "sdram_b_dq[28]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_dq[29]" SITE "P26";
IOBUF PORT "sdram_b_dq[29]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_dq[30]" SITE "T25";
IOBUF PORT "sdram_b_dq[30]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_dq[31]" SITE "R26";
IOBUF PORT "sdram_b_dq[31]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram_b_dqm[3]" SITE "U26";
IOBUF PORT "sdram_b_dqm[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;

# RGMII and PHY management, banks 0 and 1, top, 2.5 V
LOCATE COMP "rgmii_rxc" SITE "A12";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rgmii_rxc" 125 MHz;
LOCATE COMP "rgmii_rxd[0]" SITE "A10";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[1]" SITE "A11";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[2]" SITE "B10";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[3]" SITE "C10";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl" SITE "C11";
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc" SITE "B13";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[0]" SITE "A14";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[1]" SITE "A15";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[2]" SITE "D16";
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[3]" SITE "E16";
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl" SITE "B14";
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "mdc" SITE "B16";
IOBUF PORT "mdc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "mdio" SITE "C16";
IOBUF PORT "mdio" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "phy_rst_n" SITE "A16";
IOBUF PORT "phy_rst_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# Camera, banks 4 and 8, bottom, clock on bank 6
LOCATE COMP "cam_pclk" SITE "H2";
IOBUF PORT "cam_pclk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "cam_pclk" 62.5 MHz;
LOCATE COMP "cam_d[0]" SITE "AA22";
IOBUF PORT "cam_d[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "cam_d[1]" SITE "AA23";
IOBUF PORT "cam_d[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "cam_d[2]" SITE "AB24";
IOBUF PORT "cam_d[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "cam_d[3]" SITE "AA24";
IOBUF PORT "cam_d[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "cam_d[4]" SITE "AB25";
IOBUF PORT "cam_d[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "cam_d[5]" SITE "AA25";
IOBUF PORT "cam_d[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "cam_d[6]" SITE "AE25";
IOBUF PORT "cam_d[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "cam_d[7]" SITE "AD25";
IOBUF PORT "cam_d[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "cam_d[8]" SITE "AF25";
IOBUF PORT "cam_d[8]" IO_TYPE=LVCMOS33;
LOCATE COMP "cam_d[9]" SITE "AE26";
IOBUF PORT "cam_d[9]" IO_TYPE=LVCMOS33;
LOCATE COMP "cam_d[10]" SITE "AD26";
IOBUF PORT "cam_d[10]" IO_TYPE=LVCMOS33;
LOCATE COMP "cam_d[11]" SITE "AC26";
IOBUF PORT "cam_d[11]" IO_TYPE=LVCMOS33;
LOCATE COMP "cam_d[12]" SITE "AD1";
IOBUF PORT "cam_d[12]" IO_TYPE=LVCMOS33;
LOCATE COMP "cam_d[13]" SITE "AC1";
IOBUF PORT "cam_d[13]" IO_TYPE=LVCMOS33;
LOCATE COMP "cam_d[14]" SITE "AB1";
IOBUF PORT "cam_d[14]" IO_TYPE=LVCMOS33;
LOCATE COMP "cam_d[15]" SITE "AA1";
IOBUF PORT "cam_d[15]" IO_TYPE=LVCMOS33;
LOCATE COMP "cam_fv" SITE "AB26";
IOBUF PORT "cam_fv" IO_TYPE=LVCMOS33;
LOCATE COMP "cam_lv" SITE "AA26";
IOBUF PORT "cam_lv" IO_TYPE=LVCMOS33;

# Configuration flash, bank 8
LOCATE COMP "flash_cs_n" SITE "AB2";
IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "flash_d[0]" SITE "AE2";
IOBUF PORT "flash_d[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8 PULLMODE=UP;
LOCATE COMP "flash_d[1]" SITE "AD2";
IOBUF PORT "flash_d[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8 PULLMODE=UP;
LOCATE COMP "flash_d[2]" SITE "AF2";
IOBUF PORT "flash_d[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8 PULLMODE=UP;
LOCATE COMP "flash_d[3]" SITE "AE1";
IOBUF PORT "flash_d[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8 PULLMODE=UP;

# Board, banks 2 and 3
LOCATE COMP "program_n" SITE "H26";
IOBUF PORT "program_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "led[0]" SITE "H24";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "led[1]" SITE "J24";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "led[2]" SITE "H25";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33 DRIVE=8;
