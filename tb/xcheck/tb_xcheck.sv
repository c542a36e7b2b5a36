// Four-state run of mr_top: clocks running, inputs idle, one register read, control outputs watched after reset
`timescale 1ps / 1ps

module tb_xcheck;

  localparam integer REF_PERIOD    = 40000;
  localparam integer CAMERA_PERIOD = 16001;
  localparam integer RX_PERIOD     = 7999;
  localparam integer RESET_HOLD    = 2000000;
  localparam integer RUN_AFTER     = 8000000;
  localparam integer SAMPLE        = 1000;

  // board
  reg         clk_ref = 1'b0;
  reg         reset_n = 1'b0;
  reg         cam_pclk = 1'b0;
  reg  [15:0] cam_d = 16'd0;
  reg         cam_fv = 1'b0;
  reg         cam_lv = 1'b0;
  reg         rgmii_rxc = 1'b0;
  reg  [3:0]  rgmii_rxd = 4'd0;
  reg         rgmii_rx_ctl = 1'b0;

  wire        sdram_a_clk, sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n;
  wire [1:0]  sdram_a_ba;
  wire [12:0] sdram_a_a;
  wire [3:0]  sdram_a_dqm;
  wire [31:0] sdram_a_dq;
  wire        sdram_b_clk, sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n;
  wire [1:0]  sdram_b_ba;
  wire [12:0] sdram_b_a;
  wire [3:0]  sdram_b_dqm;
  wire [31:0] sdram_b_dq;
  wire        rgmii_txc, rgmii_tx_ctl, mdc, mdio, phy_rst_n;
  wire [3:0]  rgmii_txd;
  wire        flash_cs_n;
  wire [3:0]  flash_d;
  wire        program_n;
  wire [2:0]  led;

  // MDIO, the flash lines and PROGRAM_N have pull-ups on the board; DQ
  // floats, since no SDRAM part is fitted here
  pullup (mdio);
  pullup (flash_d[0]);
  pullup (flash_d[1]);
  pullup (flash_d[2]);
  pullup (flash_d[3]);
  pullup (program_n);

  mr_top dut (
    .clk_ref(clk_ref), .reset_n(reset_n),
    .sdram_a_clk(sdram_a_clk), .sdram_a_cke(sdram_a_cke), .sdram_a_cs_n(sdram_a_cs_n),
    .sdram_a_ras_n(sdram_a_ras_n), .sdram_a_cas_n(sdram_a_cas_n), .sdram_a_we_n(sdram_a_we_n),
    .sdram_a_ba(sdram_a_ba), .sdram_a_a(sdram_a_a), .sdram_a_dqm(sdram_a_dqm), .sdram_a_dq(sdram_a_dq),
    .sdram_b_clk(sdram_b_clk), .sdram_b_cke(sdram_b_cke), .sdram_b_cs_n(sdram_b_cs_n),
    .sdram_b_ras_n(sdram_b_ras_n), .sdram_b_cas_n(sdram_b_cas_n), .sdram_b_we_n(sdram_b_we_n),
    .sdram_b_ba(sdram_b_ba), .sdram_b_a(sdram_b_a), .sdram_b_dqm(sdram_b_dqm), .sdram_b_dq(sdram_b_dq),
    .rgmii_txc(rgmii_txc), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_rxc(rgmii_rxc), .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
    .mdc(mdc), .mdio(mdio), .phy_rst_n(phy_rst_n),
    .cam_pclk(cam_pclk), .cam_d(cam_d), .cam_fv(cam_fv), .cam_lv(cam_lv),
    .flash_cs_n(flash_cs_n), .flash_d(flash_d),
    .program_n(program_n), .led(led)
  );

  // clocks
  always #(REF_PERIOD / 2) clk_ref = !clk_ref;
  always #(CAMERA_PERIOD / 2) cam_pclk = !cam_pclk;
  always #(RX_PERIOD / 2) rgmii_rxc = !rgmii_rxc;

  // Control outputs, one entry each; a bus counts as one entry through its
  // XOR reduction, which is unknown when any of its bits is.
  localparam integer CONTROLS = 29;
  wire [CONTROLS-1:0] control = {
    sdram_a_clk, sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n, ^sdram_a_dqm,
    sdram_b_clk, sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n, ^sdram_b_dqm,
    rgmii_txc, rgmii_tx_ctl, mdc, phy_rst_n, flash_cs_n, dut.flash_clk, program_n, led,
    ^dut.sdram_a_dq_oe_n, ^dut.sdram_b_dq_oe_n, dut.mdio_oe, ^dut.flash_d_oe, dut.reconfigure
  };

  function automatic [8*24-1:0] control_name(input integer index);
    case (index)
      28: control_name = "sdram_a_clk";      27: control_name = "sdram_a_cke";
      26: control_name = "sdram_a_cs_n";     25: control_name = "sdram_a_ras_n";
      24: control_name = "sdram_a_cas_n";    23: control_name = "sdram_a_we_n";
      22: control_name = "sdram_a_dqm";      21: control_name = "sdram_b_clk";
      20: control_name = "sdram_b_cke";      19: control_name = "sdram_b_cs_n";
      18: control_name = "sdram_b_ras_n";    17: control_name = "sdram_b_cas_n";
      16: control_name = "sdram_b_we_n";     15: control_name = "sdram_b_dqm";
      14: control_name = "rgmii_txc";        13: control_name = "rgmii_tx_ctl";
      12: control_name = "mdc";              11: control_name = "phy_rst_n";
      10: control_name = "flash_cs_n";       9:  control_name = "flash_clk";
      8:  control_name = "program_n";        7:  control_name = "led[2]";
      6:  control_name = "led[1]";           5:  control_name = "led[0]";
      4:  control_name = "sdram_a_dq_oe_n";  3:  control_name = "sdram_b_dq_oe_n";
      2:  control_name = "mdio_oe";          1:  control_name = "flash_d_oe";
      0:  control_name = "reconfigure";
      default: control_name = "?";
    endcase
  endfunction

  // data outputs, reported only
  wire [33:0] data_out = {sdram_a_a, sdram_a_ba, sdram_b_a, sdram_b_ba, rgmii_txd};

  // reset end: every domain reset released after RESET_N rose
  wire    domains_in_reset = dut.rst_sys !== 1'b0 || dut.rst_eng !== 1'b0 || dut.rst_cam !== 1'b0 ||
                             dut.rst_rx !== 1'b0;
  time    reset_end = 0;
  integer bad_samples = 0;
  integer samples = 0;
  integer data_unknown = 0;
  time    first_bad [0:CONTROLS-1];
  time    first_known [0:CONTROLS-1];
  integer index;

  initial
    for (index = 0; index < CONTROLS; index = index + 1) begin
      first_bad[index] = 0;
      first_known[index] = 0;
    end

  always @(negedge domains_in_reset)
    if (reset_n && reset_end == 0)
      reset_end = $time;

  // every control output sampled on a 1 ns grid from the end of reset
  always #(SAMPLE) begin
    for (index = 0; index < CONTROLS; index = index + 1)
      if (first_known[index] == 0 && (control[index] === 1'b0 || control[index] === 1'b1))
        first_known[index] = $time;
    if (reset_end != 0) begin
      samples = samples + 1;
      for (index = 0; index < CONTROLS; index = index + 1)
        if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
          if (first_bad[index] == 0) begin
            first_bad[index] = $time;
            $display("FAIL xcheck.%0s: %b at %0t ps, %0t ps after reset", control_name(index), control[index],
                     $time, $time - reset_end);
          end
          bad_samples = bad_samples + 1;
        end
      if ((^data_out) !== 1'b0 && (^data_out) !== 1'b1)
        data_unknown = data_unknown + 1;
    end
  end

  // host request
  reg [7:0] request [0:127];
  integer   request_length;

  function automatic [31:0] crc_step(input [31:0] crc, input [7:0] data);
    integer bit_index;
    crc_step = crc ^ data;
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
      crc_step = crc_step[0] ? (crc_step >> 1) ^ 32'hEDB88320 : crc_step >> 1;
  endfunction

  task automatic put16(input integer at, input [15:0] value);
    begin
      request[at] = value[15:8];
      request[at + 1] = value[7:0];
    end
  endtask

  task automatic put32(input integer at, input [31:0] value);
    begin
      put16(at, value[31:16]);
      put16(at + 2, value[15:0]);
    end
  endtask

  // REGISTER_READ of ID from the host of the interface tables to the
  // device's reset address
  task automatic build_request;
    integer at;
    reg [31:0] sum;
    reg [31:0] crc;
    begin
      for (at = 0; at < 128; at = at + 1)
        request[at] = 8'd0;
      put32(0, 32'h0200_0000);  put16(4, 16'h4D52);           // destination MAC
      put32(6, 32'h0200_0000);  put16(10, 16'h0A01);          // source MAC
      put16(12, 16'h0800);
      put16(14, 16'h4500);      put16(16, 16'd48);             // IPv4, total length
      put16(18, 16'h0000);      put16(20, 16'h4000);           // identification, DF
      put16(22, 16'h4011);      put16(24, 16'h0000);           // TTL 64, UDP, checksum below
      put32(26, 32'h0A00_000A); put32(30, 32'h0A00_0002);
      sum = 0;
      for (at = 14; at < 34; at = at + 2)
        sum = sum + {request[at], request[at + 1]};
      sum = (sum & 32'hFFFF) + (sum >> 16);
      sum = (sum & 32'hFFFF) + (sum >> 16);
      put16(24, ~sum[15:0]);
      put16(34, 16'd50000);     put16(36, 16'h4D52);           // ports
      put16(38, 16'd28);        put16(40, 16'h0000);           // UDP length, no checksum
      put16(42, 16'h4D52);      put16(44, 16'h0102);           // magic, version 1, REGISTER_READ
      put16(46, 16'h0000);      put16(48, 16'h0001);           // frame, sequence
      put16(50, 16'h0000);      put16(52, 16'h0000);           // line, x
      put16(54, 16'h0004);      put16(56, 16'h0000);           // payload length, flags
      put32(58, 32'h0000_0000);                                // ID
      crc = 32'hFFFFFFFF;
      for (at = 0; at < 62; at = at + 1)
        crc = crc_step(crc, request[at]);
      crc = ~crc;
      request[62] = crc[7:0];
      request[63] = crc[15:8];
      request[64] = crc[23:16];
      request[65] = crc[31:24];
      request_length = 66;
    end
  endtask

  // One byte on RGMII, low nibble for the rising edge and high nibble for
  // the falling edge, each set up a quarter period ahead, as a PHY with its
  // receive delay presents them.
  task automatic send_byte(input [7:0] value, input valid);
    begin
      @(negedge rgmii_rxc);
      #(RX_PERIOD / 4);
      rgmii_rxd = value[3:0];
      rgmii_rx_ctl = valid;
      @(posedge rgmii_rxc);
      #(RX_PERIOD / 4);
      rgmii_rxd = value[7:4];
      rgmii_rx_ctl = valid;
    end
  endtask

  task automatic send_request;
    integer at;
    begin
      for (at = 0; at < 7; at = at + 1)
        send_byte(8'h55, 1'b1);
      send_byte(8'hD5, 1'b1);
      for (at = 0; at < request_length; at = at + 1)
        send_byte(request[at], 1'b1);
      for (at = 0; at < 12; at = at + 1)
        send_byte(8'h00, 1'b0);
    end
  endtask

  // reply, taken from the pins a quarter of a clk_sys period into each half
  reg [7:0] reply [0:255];
  integer   reply_length = 0;
  reg       in_frame = 1'b0;
  reg       seen_start = 1'b0;
  reg [3:0] low_nibble;
  time      request_time = 0;
  time      reply_time = 0;

  always @(posedge dut.clk_sys) begin
    #2000;
    low_nibble = rgmii_txd;
    in_frame = rgmii_tx_ctl === 1'b1;
    #2000;
    #2000;
    if (in_frame) begin
      if (!seen_start) begin
        if ({rgmii_txd, low_nibble} === 8'hD5)
          seen_start = 1'b1;
      end else if (reply_length < 256) begin
        reply[reply_length] = {rgmii_txd, low_nibble};
        reply_length = reply_length + 1;
        if (reply_time == 0)
          reply_time = $time;
      end
    end
  end

  integer failures = 0;
  integer position;
  reg [8*256-1:0] dump_file;

  // +dump=FILE writes a VCD of the design from just before the end of reset,
  // for tracing an unknown value back with trace.py
  initial
    if ($value$plusargs("dump=%s", dump_file)) begin
      wait (dut.pll_locked === 1'b1);
      #(RESET_HOLD - 800000);
      $dumpfile(dump_file);
      $dumpvars(0, dut);
    end

  initial begin
    build_request;
    #(RESET_HOLD);
    reset_n = 1'b1;
    wait (reset_end != 0);
    $display("reset ends at %0t ps", reset_end);
    #2000000;
    request_time = $time;
    send_request;
    #(RUN_AFTER - 2000000 - ($time - request_time));

    // register read
    if (reply_length < 70) begin
      $display("FAIL xcheck.read: no reply to the ID read (%0d bytes seen)", reply_length);
      failures = failures + 1;
    end else begin
      $display("reply of %0d bytes, first byte %0t ps after the request started", reply_length,
               reply_time - request_time);
      if ({reply[42], reply[43], reply[45], reply[48], reply[49]} !== 40'h4D52_82_0001 ||
          {reply[62], reply[63], reply[64], reply[65]} !== 32'h4D52_0001) begin
        $write("FAIL xcheck.read: reply");
        for (position = 42; position < 66; position = position + 1)
          $write(" %h", reply[position]);
        $display("");
        failures = failures + 1;
      end else
        $display("PASS xcheck.read: ID read back as 4d520001");
    end

    // control outputs
    for (index = 0; index < CONTROLS; index = index + 1)
      $display("  %0s: known from %0t ps%0s", control_name(index), first_known[index],
               first_bad[index] != 0 ? ", unknown after reset" : "");
    if (data_unknown != 0)
      $display("note: data outputs (address, bank, TXD, DQ) unknown in %0d of %0d samples after reset",
               data_unknown, samples);
    if (bad_samples != 0) begin
      $display("FAIL xcheck.controls: %0d unknown control samples after reset", bad_samples);
      failures = failures + 1;
    end else
      $display("PASS xcheck.controls: %0d control outputs known in all %0d samples from %0t ps to %0t ps",
               CONTROLS, samples, reset_end, $time);
    $display("%0d passed, %0d failed", 2 - failures, failures);
    $finish;
  end

endmodule
