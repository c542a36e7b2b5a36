// UDP and ARP endpoint of the accelerator on clk_sys.
// Received frames cross from clk_rx in a dual-clock FIFO, are parsed into a
// ring in the receive buffer with a queue of waiting packets, and are
// carried out one at a time by the executor, which drives the register bus,
// the marker port and the flash ports. Replies are built in a two-half
// reply buffer, and the transmitter interleaves them packet by packet with
// the result stream.
module udp_core (
  input  logic        clk,
  input  logic        rst,

  // received frames from the MAC, clk_rx
  input  logic        clk_rx,
  input  logic        rst_rx,
  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [7:0]  rx_data,
  input  logic        rx_first,
  input  logic        rx_last,
  input  logic        rx_good,

  // frames to the MAC
  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [7:0]  tx_data,
  output logic        tx_last,

  // identity from the register file
  input  logic [47:0] device_mac,
  input  logic [31:0] device_ip,
  input  logic [15:0] device_port,
  input  logic [47:0] host_mac,
  input  logic [31:0] host_ip,
  input  logic [15:0] host_port,
  output logic        host_learn,
  output logic [47:0] host_learn_mac,
  output logic [31:0] host_learn_ip,
  output logic [15:0] host_learn_port,

  // register bus
  output logic        reg_valid,
  output logic        reg_write,
  output logic [15:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_ready,
  input  logic [31:0] reg_read_data,
  input  logic        reg_error,

  // counter increments
  output logic        rx_packet,
  output logic        rx_error,
  output logic        tx_packet,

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

  // flash commands and replies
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

  // result and status packets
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

  // The identity is copied next to the parser and the transmitter. A
  // register write reaches them a clock later, long before any frame.
  logic [47:0] local_mac;
  logic [31:0] local_ip;
  logic [15:0] local_port;

  always_ff @(posedge clk) begin
    local_mac  <= device_mac;
    local_ip   <= device_ip;
    local_port <= device_port;
  end

  // The port registers of the executor and the transmitter clear on rst
  // itself, and everything else resets from this copy a clock later, so
  // that the reset passes no logic on its way in.
  logic rst_local;

  always_ff @(posedge clk)
    rst_local <= rst;

  // On clk_rx the MAC's bytes wait in a two-entry stage in front of the
  // crossing, so that rx_ready is a register. The stage and the crossing's
  // write end reset from a copy of rst_rx, set without RXC, because the PHY
  // drives no RXC while it is in reset. The terms without the port's
  // handshake are kept apart, so that it enters only the last gate in front
  // of each register.
  logic        rst_rx_local;
  (* ram_style = "logic" *)
  logic [10:0] rx_entry [2];
  logic [1:0]  rx_count;
  logic        rx_write_slot, rx_read_slot, rx_present, rx_take, rx_push, fifo_ready;
  (* keep *) logic rx_stays_full, rx_fills_on_take, rx_empties;
  (* keep *) logic [1:0] rx_count_take, rx_count_stay;

  always_ff @(posedge clk_rx or posedge rst_rx)
    if (rst_rx)
      rst_rx_local <= 1'b1;
    else
      rst_rx_local <= 1'b0;

  assign rx_take          = rx_valid && rx_ready;
  assign rx_push          = rx_present && fifo_ready;
  assign rx_count_take    = rx_count + 2'd1 - 2'(rx_push);
  assign rx_count_stay    = rx_count - 2'(rx_push);
  assign rx_stays_full    = rx_count[1] && !rx_push;
  assign rx_fills_on_take = rx_count == 2'd1 && !rx_push;
  assign rx_empties       = rx_count == 2'd0 || (rx_count == 2'd1 && rx_push);

  always_ff @(posedge clk_rx)
    if (rx_take)
      rx_entry[rx_write_slot] <= {rx_first, rx_last, rx_good, rx_data};

  always_ff @(posedge clk_rx)
    if (rst_rx_local) begin
      rx_count      <= '0;
      rx_present    <= 1'b0;
      rx_ready      <= 1'b0;
      rx_write_slot <= 1'b0;
      rx_read_slot  <= 1'b0;
    end else begin
      rx_count   <= rx_take ? rx_count_take : rx_count_stay;
      rx_present <= rx_take || !rx_empties;
      rx_ready   <= !(rx_stays_full || (rx_fills_on_take && rx_take));
      if (rx_take)
        rx_write_slot <= !rx_write_slot;
      if (rx_push)
        rx_read_slot <= !rx_read_slot;
    end

  // clk_rx to clk_sys, {first, last, good, byte}
  logic        fifo_valid;
  logic [10:0] fifo_word;

  async_fifo #(.WIDTH(11), .DEPTH(16)) receive_fifo (
    .wr_clk   (clk_rx),
    .wr_rst   (rst_rx_local),
    .wr_valid (rx_present),
    .wr_ready (fifo_ready),
    .wr_data  (rx_entry[rx_read_slot]),
    .rd_clk   (clk),
    .rd_rst   (rst_local),
    .rd_valid (fifo_valid),
    .rd_ready (1'b1),
    .rd_data  (fifo_word)
  );

  // The FIFO's valid is formed from its reset handshake, so it is
  // registered before it fans out into the parser.
  logic       in_valid;
  logic [7:0] in_data;
  logic       in_first, in_last, in_good;

  always_ff @(posedge clk) begin
    in_valid                              <= fifo_valid && !rst_local;
    {in_first, in_last, in_good, in_data} <= fifo_word;
  end

  // parser
  logic        buffer_write;
  logic [8:0]  buffer_write_address;
  logic [31:0] buffer_write_data;
  logic        packet_valid, packet_done;
  logic [1:0]  packet_kind;
  logic [2:0]  packet_error;
  logic [7:0]  packet_type;
  logic [15:0] packet_frame, packet_sequence, packet_line, packet_x;
  logic [10:0] packet_length;
  logic [8:0]  packet_base;
  logic [47:0] packet_mac;
  logic [31:0] packet_ip;
  logic [15:0] packet_port;

  udp_receive receive (
    .clk             (clk),
    .rst             (rst_local),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_first        (in_first),
    .in_last         (in_last),
    .in_good         (in_good),
    .device_mac      (local_mac),
    .device_ip       (local_ip),
    .device_port     (local_port),
    .buffer_write    (buffer_write),
    .buffer_address  (buffer_write_address),
    .buffer_data     (buffer_write_data),
    .packet_valid    (packet_valid),
    .packet_done     (packet_done),
    .packet_kind     (packet_kind),
    .packet_error    (packet_error),
    .packet_type     (packet_type),
    .packet_frame    (packet_frame),
    .packet_sequence (packet_sequence),
    .packet_line     (packet_line),
    .packet_x        (packet_x),
    .packet_length   (packet_length),
    .packet_base     (packet_base),
    .packet_mac      (packet_mac),
    .packet_ip       (packet_ip),
    .packet_port     (packet_port),
    .rx_packet       (rx_packet),
    .rx_error        (rx_error)
  );

  // receive buffer, a ring of 512 words
  logic        buffer_read, buffer_hold;
  logic [8:0]  buffer_read_address;
  logic [31:0] buffer_read_data;

  udp_buffer #(.ADDRESS_BITS(9)) receive_buffer (
    .clk           (clk),
    .write         (buffer_write),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read          (buffer_read),
    .hold          (buffer_hold),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data)
  );

  // executor
  logic        reply_write;
  logic [7:0]  reply_write_address;
  logic [31:0] reply_write_data;
  logic        reply_valid, reply_taken, reply_arp, reply_flash, reply_half;
  logic [47:0] reply_mac;
  logic [31:0] reply_ip;
  logic [15:0] reply_port, reply_sequence, reply_flags;
  logic [7:0]  reply_type;
  logic [9:0]  reply_length;

  udp_execute execute (
    .clk                 (clk),
    .rst                 (rst_local),
    .port_rst            (rst),
    .packet_valid        (packet_valid),
    .packet_done         (packet_done),
    .packet_kind         (packet_kind),
    .packet_error        (packet_error),
    .packet_type         (packet_type),
    .packet_frame        (packet_frame),
    .packet_sequence     (packet_sequence),
    .packet_line         (packet_line),
    .packet_x            (packet_x),
    .packet_length       (packet_length),
    .packet_base         (packet_base),
    .packet_mac          (packet_mac),
    .packet_ip           (packet_ip),
    .packet_port         (packet_port),
    .buffer_read         (buffer_read),
    .buffer_hold         (buffer_hold),
    .buffer_address      (buffer_read_address),
    .buffer_data         (buffer_read_data),
    .reply_write         (reply_write),
    .reply_address       (reply_write_address),
    .reply_data          (reply_write_data),
    .reply_valid         (reply_valid),
    .reply_taken         (reply_taken),
    .reply_arp           (reply_arp),
    .reply_flash         (reply_flash),
    .reply_mac           (reply_mac),
    .reply_ip            (reply_ip),
    .reply_port          (reply_port),
    .reply_type          (reply_type),
    .reply_sequence      (reply_sequence),
    .reply_flags         (reply_flags),
    .reply_length        (reply_length),
    .reply_half          (reply_half),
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
    .flash_reply_crc     (flash_reply_crc)
  );

  // reply buffer, two halves of 128 words
  logic        reply_read;
  logic [7:0]  reply_read_address;
  logic [31:0] reply_read_data;

  udp_buffer #(.ADDRESS_BITS(8)) reply_buffer (
    .clk           (clk),
    .write         (reply_write),
    .write_address (reply_write_address),
    .write_data    (reply_write_data),
    .read          (reply_read),
    .hold          (1'b0),
    .read_address  (reply_read_address),
    .read_data     (reply_read_data)
  );

  // transmitter
  udp_transmit transmit (
    .clk               (clk),
    .rst               (rst_local),
    .port_rst          (rst),
    .device_mac        (local_mac),
    .device_ip         (local_ip),
    .device_port       (local_port),
    .host_mac          (host_mac),
    .host_ip           (host_ip),
    .host_port         (host_port),
    .reply_valid       (reply_valid),
    .reply_taken       (reply_taken),
    .reply_arp         (reply_arp),
    .reply_flash       (reply_flash),
    .reply_mac         (reply_mac),
    .reply_ip          (reply_ip),
    .reply_port        (reply_port),
    .reply_type        (reply_type),
    .reply_sequence    (reply_sequence),
    .reply_flags       (reply_flags),
    .reply_length      (reply_length),
    .reply_half        (reply_half),
    .reply_read        (reply_read),
    .reply_address     (reply_read_address),
    .reply_data        (reply_read_data),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_type       (result_type),
    .result_frame      (result_frame),
    .result_sequence   (result_sequence),
    .result_line       (result_line),
    .result_x          (result_x),
    .result_length     (result_length),
    .result_flags      (result_flags),
    .result_data_valid (result_data_valid),
    .result_data_ready (result_data_ready),
    .result_data       (result_data),
    .tx_valid          (tx_valid),
    .tx_ready          (tx_ready),
    .tx_data           (tx_data),
    .tx_last           (tx_last),
    .tx_packet         (tx_packet),
    .flash_reply_sent  (flash_reply_sent)
  );

endmodule
