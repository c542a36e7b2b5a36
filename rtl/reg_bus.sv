// Register file of the interface specification on clk_sys.
// An access is taken when reg_valid is high and answered four clocks later
// with a one-clock reg_ready, and reg_valid must stay high until then.
// Unmapped addresses read 0 and answer with reg_error, and writes to
// read-only registers are ignored without error.
module reg_bus (
  input  logic        clk,
  input  logic        rst,

  // access
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_ready,
  output logic [31:0] reg_read_data,
  output logic        reg_error,

  // status
  input  logic        pll_locked,
  input  logic [3:0]  context_busy,
  input  logic [3:0]  context_overdue,
  input  logic [15:0] next_frame,
  input  logic [2:0]  flash_status,

  // soft resets, one-clock pulses: sys, eng, cam, rx
  output logic [3:0]  soft_reset,

  // frame shaping
  output logic        capture_enable,
  output logic [11:0] frame_width,
  output logic [11:0] frame_height,
  output logic [1:0]  marker_mode,
  output logic [7:0]  marker_offset,
  output logic        output_mode,
  output logic [31:0] marker_timeout,
  output logic [31:0] overdue_bound,

  // network identity
  output logic [47:0] device_mac,
  output logic [31:0] device_ip,
  output logic [15:0] device_port,
  output logic [47:0] host_mac,
  output logic [31:0] host_ip,
  output logic [15:0] host_port,
  input  logic        host_learn,
  input  logic [47:0] host_learn_mac,
  input  logic [31:0] host_learn_ip,
  input  logic [15:0] host_learn_port,

  // counter increments
  input  logic        frame_started,
  input  logic        frame_sent,
  input  logic        frame_flagged,
  input  logic        frame_dropped,
  input  logic        rx_packet,
  input  logic        rx_error,
  input  logic        marker_error,
  input  logic        tx_packet
);

  localparam logic [31:0] DESIGN_ID = 32'h4D52_0001;

  // register order in the select vector
  typedef enum int {
    ID, STATUS, SOFT_RESET, CONTROL, FRAME_WIDTH, FRAME_HEIGHT, MARKER_MODE, MARKER_OFFSET,
    OUTPUT_MODE, NEXT_FRAME, MARKER_TIMEOUT, OVERDUE_BOUND, DEVICE_MAC_HIGH, DEVICE_MAC_LOW,
    DEVICE_IP, DEVICE_PORT, HOST_IP, HOST_PORT, HOST_MAC_HIGH, HOST_MAC_LOW, FRAMES_STARTED,
    FRAMES_SENT, FRAMES_FLAGGED, FRAMES_DROPPED, RX_PACKETS, RX_ERRORS, TX_PACKETS, FLASH_STATUS,
    REGISTERS
  } register_t;

  localparam logic [15:0] ADDRESS [REGISTERS] = '{
    16'h000, 16'h004, 16'h008, 16'h00C, 16'h010, 16'h014, 16'h018, 16'h01C,
    16'h020, 16'h024, 16'h028, 16'h02C, 16'h040, 16'h044,
    16'h048, 16'h04C, 16'h050, 16'h054, 16'h058, 16'h05C, 16'h100,
    16'h104, 16'h108, 16'h10C, 16'h110, 16'h114, 16'h118, 16'h200
  };

  // An access is taken, decoded to a one-hot select, carried out, then
  // answered with the eight parts of the read value merged.
  logic                 take, decoding, answering, merging, access_write;
  logic [15:0]          address;
  logic [31:0]          write_data;
  logic [REGISTERS-1:0] select;
  logic                 write;

  assign take  = reg_valid && !decoding && !answering && !merging && !reg_ready && !rst;
  assign write = answering && access_write;

  always_ff @(posedge clk)
    if (rst) begin
      decoding  <= 1'b0;
      answering <= 1'b0;
      merging   <= 1'b0;
    end else begin
      decoding  <= take;
      answering <= decoding;
      merging   <= answering;
    end

  always_ff @(posedge clk) begin
    if (take) begin
      address      <= reg_address;
      access_write <= reg_write;
      write_data   <= reg_write_data;
    end
    if (decoding)
      for (int i = 0; i < REGISTERS; i++)
        select[i] <= address == ADDRESS[i];
  end

  // writable registers
  always_ff @(posedge clk)
    if (rst) begin
      soft_reset     <= '0;
      capture_enable <= 1'b0;
      frame_width    <= 12'd2048;
      frame_height   <= 12'd2048;
      marker_mode    <= 2'd0;
      marker_offset  <= 8'd0;
      output_mode    <= 1'b0;
      marker_timeout <= 32'd20000;
      overdue_bound  <= 32'd80000;
      device_mac     <= 48'h0200_0000_4D52;
      device_ip      <= 32'h0A00_0002;
      device_port    <= 16'h4D52;
    end else begin
      soft_reset <= write && select[SOFT_RESET] ? write_data[3:0] : '0;
      if (write) begin
        if (select[CONTROL])         capture_enable    <= write_data[0];
        if (select[FRAME_WIDTH])     frame_width       <= write_data[11:0];
        if (select[FRAME_HEIGHT])    frame_height      <= write_data[11:0];
        if (select[MARKER_MODE])     marker_mode       <= write_data[1:0];
        if (select[MARKER_OFFSET])   marker_offset     <= write_data[7:0];
        if (select[OUTPUT_MODE])     output_mode       <= write_data[0];
        if (select[MARKER_TIMEOUT])  marker_timeout    <= write_data;
        if (select[OVERDUE_BOUND])   overdue_bound     <= write_data;
        if (select[DEVICE_MAC_HIGH]) device_mac[47:32] <= write_data[15:0];
        if (select[DEVICE_MAC_LOW])  device_mac[31:0]  <= write_data;
        if (select[DEVICE_IP])       device_ip         <= write_data;
        if (select[DEVICE_PORT])     device_port       <= write_data[15:0];
      end
    end

  // host of the latest accepted register write
  always_ff @(posedge clk)
    if (rst) begin
      host_mac  <= '0;
      host_ip   <= '0;
      host_port <= '0;
    end else if (host_learn) begin
      host_mac  <= host_learn_mac;
      host_ip   <= host_learn_ip;
      host_port <= host_learn_port;
    end

  // counters
  logic [31:0] frames_started, frames_sent, frames_flagged, frames_dropped;
  logic [31:0] rx_packets, rx_errors, tx_packets;

  always_ff @(posedge clk)
    if (rst) begin
      frames_started <= '0;
      frames_sent    <= '0;
      frames_flagged <= '0;
      frames_dropped <= '0;
      rx_packets     <= '0;
      rx_errors      <= '0;
      tx_packets     <= '0;
    end else begin
      frames_started <= frames_started + 32'(frame_started);
      frames_sent    <= frames_sent + 32'(frame_sent);
      frames_flagged <= frames_flagged + 32'(frame_flagged);
      frames_dropped <= frames_dropped + 32'(frame_dropped);
      rx_packets     <= rx_packets + 32'(rx_packet);
      rx_errors      <= rx_errors + 32'(rx_error) + 32'(marker_error);
      tx_packets     <= tx_packets + 32'(tx_packet);
    end

  // read, SOFT_RESET reads as 0
  logic [31:0] value [REGISTERS];
  logic [31:0] read_part [8];
  logic [31:0] part [8];

  always_comb begin
    value                  = '{default: '0};
    value[ID]              = DESIGN_ID;
    value[STATUS]          = {20'd0, context_overdue, context_busy, 2'd0, capture_enable, pll_locked};
    value[CONTROL]         = {31'd0, capture_enable};
    value[FRAME_WIDTH]     = {20'd0, frame_width};
    value[FRAME_HEIGHT]    = {20'd0, frame_height};
    value[MARKER_MODE]     = {30'd0, marker_mode};
    value[MARKER_OFFSET]   = {24'd0, marker_offset};
    value[OUTPUT_MODE]     = {31'd0, output_mode};
    value[NEXT_FRAME]      = {16'd0, next_frame};
    value[MARKER_TIMEOUT]  = marker_timeout;
    value[OVERDUE_BOUND]   = overdue_bound;
    value[DEVICE_MAC_HIGH] = {16'd0, device_mac[47:32]};
    value[DEVICE_MAC_LOW]  = device_mac[31:0];
    value[DEVICE_IP]       = device_ip;
    value[DEVICE_PORT]     = {16'd0, device_port};
    value[HOST_IP]         = host_ip;
    value[HOST_PORT]       = {16'd0, host_port};
    value[HOST_MAC_HIGH]   = {16'd0, host_mac[47:32]};
    value[HOST_MAC_LOW]    = host_mac[31:0];
    value[FRAMES_STARTED]  = frames_started;
    value[FRAMES_SENT]     = frames_sent;
    value[FRAMES_FLAGGED]  = frames_flagged;
    value[FRAMES_DROPPED]  = frames_dropped;
    value[RX_PACKETS]      = rx_packets;
    value[RX_ERRORS]       = rx_errors;
    value[TX_PACKETS]      = tx_packets;
    value[FLASH_STATUS]    = {29'd0, flash_status};

    read_part = '{default: '0};
    for (int i = 0; i < REGISTERS; i++)
      read_part[i % 8] |= select[i] ? value[i] : '0;
  end

  always_ff @(posedge clk)
    part <= read_part;

  always_ff @(posedge clk)
    if (rst) begin
      reg_ready     <= 1'b0;
      reg_error     <= 1'b0;
      reg_read_data <= '0;
    end else begin
      reg_ready     <= merging;
      reg_error     <= merging && select == '0;
      reg_read_data <= part[0] | part[1] | part[2] | part[3] | part[4] | part[5] | part[6] | part[7];
    end

endmodule
