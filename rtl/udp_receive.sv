// Receive parser of udp_core on clk_sys.
// Frames come from the MAC a byte a clock with their FCS verdict on the last
// byte. We keep the last eight bytes in a shift register, capture each
// header field as its last byte goes by and check it a byte or two later,
// and write the payload behind our 16-byte header into the free half of the
// receive buffer. A good ARP request for DEVICE_IP or UDP packet to
// DEVICE_PORT is parked at its end and handed to the executor once that is
// free. While a packet is parked the next frame is dropped, since its fields
// would overwrite the parked ones.
module udp_receive (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic [7:0]  in_data,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_good,

  input  logic [47:0] device_mac,
  input  logic [31:0] device_ip,
  input  logic [15:0] device_port,

  output logic        buffer_write,
  output logic [8:0]  buffer_address,
  output logic [31:0] buffer_data,

  output logic        packet_valid,
  input  logic        packet_done,
  output logic [1:0]  packet_kind,
  output logic [2:0]  packet_error,
  output logic [7:0]  packet_type,
  output logic [15:0] packet_frame,
  output logic [15:0] packet_sequence,
  output logic [15:0] packet_line,
  output logic [15:0] packet_x,
  output logic [10:0] packet_length,
  output logic        packet_half,
  output logic [47:0] packet_mac,
  output logic [31:0] packet_ip,
  output logic [15:0] packet_port,

  output logic        rx_packet,
  output logic        rx_error
);

  localparam logic [1:0] KIND_ARP     = 2'd0;
  localparam logic [1:0] KIND_REQUEST = 2'd1;
  localparam logic [1:0] KIND_ERROR   = 2'd2;

  localparam logic [2:0] ERROR_MAGIC  = 3'd1;
  localparam logic [2:0] ERROR_TYPE   = 3'd2;
  localparam logic [2:0] ERROR_LENGTH = 3'd3;

  localparam logic [7:0] REGISTER_WRITE = 8'h01;
  localparam logic [7:0] REGISTER_READ  = 8'h02;
  localparam logic [7:0] MARKER_LINE    = 8'h10;
  localparam logic [7:0] FLASH_ERASE    = 8'h30;
  localparam logic [7:0] FLASH_PROGRAM  = 8'h31;
  localparam logic [7:0] FLASH_CHECK    = 8'h32;
  localparam logic [7:0] FLASH_REBOOT   = 8'h33;

  // position in the frame
  logic        receiving;
  logic [10:0] position;
  logic [7:0]  history [8];
  logic        frame_byte;
  logic [15:0] word16;
  logic [31:0] word32;

  assign frame_byte = in_valid && receiving && !in_first;
  assign word16     = {history[0], in_data};
  assign word32     = {history[2], history[1], history[0], in_data};

  // The header offset of the next byte is also kept one-hot, and "armed"
  // is a copy of receiving and in_header a clock late, which is exact from
  // byte 2 on. Each field strobe is then a single gate.
  logic [63:0] slot;
  logic        in_header, armed, capture_armed;
  logic        parked, transfer, dropping;

  function automatic logic at(input logic [5:0] offset);
    return in_valid && !in_first && armed && slot[offset];
  endfunction

  function automatic logic capture_at(input logic [5:0] offset);
    return in_valid && !in_first && capture_armed && slot[offset];
  endfunction

  always_ff @(posedge clk)
    if (rst) begin
      receiving <= 1'b0;
      position  <= '0;
      in_header <= 1'b0;
    end else if (in_valid && (in_first || receiving)) begin
      receiving <= !in_last;
      position  <= in_first ? 11'd1 : position + 11'(position != '1);
      in_header <= in_first || (in_header && !slot[63]);
    end

  always_ff @(posedge clk)
    if (in_valid && (in_first || receiving))
      slot <= in_first ? 64'd2 : {slot[62:0], 1'b0};

  always_ff @(posedge clk) begin
    armed         <= receiving && in_header;
    capture_armed <= receiving && in_header && !dropping;
  end

  always_ff @(posedge clk)
    if (in_valid) begin
      history[0] <= in_data;
      for (int i = 1; i < 8; i++)
        history[i] <= history[i-1];
    end

  // A frame is dropped when a packet is still parked after its fifth byte.
  // Captures start at byte 11, so a packet handed on by then frees them.
  assign transfer = parked && !packet_valid;

  always_ff @(posedge clk)
    if (rst)
      dropping <= 1'b0;
    else if (in_valid && (in_first || (receiving && in_header && slot[4:0] != '0)))
      dropping <= parked && !transfer;

  // Ethernet, the destination compared in halves
  logic        mac_match, is_arp, is_ipv4;
  logic        high_device, high_broadcast, low_device, low_broadcast;
  logic [23:0] last_half_mac;
  logic [15:0] last_word16;

  assign last_half_mac = {history[3], history[2], history[1]};
  assign last_word16   = {history[1], history[0]};

  always_ff @(posedge clk) begin
    if (at(4)) begin
      high_device    <= last_half_mac == device_mac[47:24];
      high_broadcast <= last_half_mac == '1;
    end
    if (at(7)) begin
      low_device    <= last_half_mac == device_mac[23:0];
      low_broadcast <= last_half_mac == '1;
    end
    if (at(8))
      mac_match <= (high_device && low_device) || (high_broadcast && low_broadcast);
    if (at(14)) begin
      is_arp  <= last_word16 == 16'h0806;
      is_ipv4 <= last_word16 == 16'h0800;
    end
  end

  // ARP and IPv4 headers
  logic        arp_header_ok, ip_version_ok, fragment_ok, ip_udp, ip_high, ip_low, ip_match, port_match;
  logic [15:0] ip_total, ip_payload, udp_length, request_size;
  logic        ip_total_ok;
  logic [19:0] checksum_sum;
  logic [16:0] checksum_fold;
  logic        checksum_ok, udp_size_ok, payload_short;
  logic [16:0] frame_needed;
  logic        checksum_word;

  assign checksum_word = frame_byte && in_header && |{slot[33], slot[31], slot[29], slot[27], slot[25], slot[23],
                                                      slot[21], slot[19], slot[17], slot[15]};

  always_ff @(posedge clk) begin
    if (at(22)) begin
      arp_header_ok <= {history[7], history[6], history[5], history[4], history[3], history[2], history[1],
                        history[0]} == 64'h0001_0800_0604_0001;
      ip_version_ok <= history[7] == 8'h45;
      ip_total      <= {history[5], history[4]};
      fragment_ok   <= !history[1][5] && {history[1][4:0], history[0]} == '0;
    end
    if (at(24)) begin
      ip_udp      <= history[0] == 8'd17;
      ip_payload  <= ip_total - 16'd20;
      ip_total_ok <= ip_total >= 16'd28;
    end

    // header checksum, ones' complement sum of the ten words
    if (checksum_word)
      checksum_sum <= (slot[15] ? 20'd0 : checksum_sum) + 20'(word16);
    if (at(34))
      checksum_fold <= 17'(checksum_sum[15:0]) + 17'(checksum_sum[19:16]);
    if (at(35))
      checksum_ok <= checksum_fold[15:0] + 16'(checksum_fold[16]) == 16'hFFFF;

    // destination IP at 30 for IPv4, target IP at 38 for ARP, in halves
    if ((at(32) && is_ipv4) || (at(40) && is_arp))
      ip_high <= last_word16 == device_ip[31:16];
    if ((at(34) && is_ipv4) || (at(42) && is_arp))
      ip_low <= last_word16 == device_ip[15:0];
    if ((at(35) && is_ipv4) || (at(43) && is_arp))
      ip_match <= ip_high && ip_low;
    if (at(38))
      port_match <= last_word16 == device_port;
    if (at(40)) begin
      udp_length   <= last_word16;
      frame_needed <= 17'(ip_total) + 17'd13;
    end
    if (at(41)) begin
      udp_size_ok   <= ip_total_ok && udp_length == ip_payload;
      payload_short <= udp_length < 16'd24;
      request_size  <= udp_length - 16'd24;
    end
  end

  // our header
  logic        magic_ok, length_match, type_known, length_ok;
  logic        size_write, size_read, size_marker, size_4, size_12, size_260;
  logic [7:0]  request_type;
  logic [15:0] request_length;

  always_ff @(posedge clk) begin
    if (at(46)) begin
      magic_ok     <= {history[3], history[2], history[1]} == 24'h4D52_01;
      request_type <= history[0];
    end
    if (at(56)) begin
      request_length <= last_word16;
      length_match   <= last_word16 == request_size;
    end
    // length rules, the sizes first and the choice by type a byte later
    if (at(57)) begin
      size_write  <= request_length[2:0] == '0 && request_length >= 16'd8 && request_length <= 16'd512;
      size_read   <= request_length[1:0] == '0 && request_length >= 16'd4 && request_length <= 16'd256;
      size_marker <= request_length[1:0] == '0 && request_length >= 16'd4 && request_length <= 16'd1024;
      size_4      <= request_length == 16'd4;
      size_12     <= request_length == 16'd12;
      size_260    <= request_length == 16'd260;
    end
    if (at(58)) begin
      type_known <= 1'b1;
      case (request_type)
        REGISTER_WRITE: length_ok <= size_write;
        REGISTER_READ:  length_ok <= size_read;
        MARKER_LINE:    length_ok <= size_marker;
        FLASH_ERASE,
        FLASH_REBOOT:   length_ok <= size_4;
        FLASH_PROGRAM:  length_ok <= size_260;
        FLASH_CHECK:    length_ok <= size_12;
        default: begin
          type_known <= 1'b0;
          length_ok  <= 1'b0;
        end
      endcase
    end
  end

  // fields for the executor, held while a packet is parked
  logic [47:0] capture_mac;
  logic [31:0] capture_ip;
  logic [15:0] capture_port, capture_frame, capture_sequence, capture_line, capture_x;
  logic [7:0]  capture_type;
  logic [10:0] capture_length;

  always_ff @(posedge clk) begin
    if (capture_at(11))
      capture_mac <= {history[4], history[3], history[2], history[1], history[0], in_data};
    // source IP at 26 for IPv4, sender IP at 28 for ARP
    if ((capture_at(29) && is_ipv4) || (capture_at(31) && is_arp))
      capture_ip <= word32;
    if (capture_at(35))
      capture_port <= word16;
    if (capture_at(45))
      capture_type <= in_data;
    if (capture_at(47))
      capture_frame <= word16;
    if (capture_at(49))
      capture_sequence <= word16;
    if (capture_at(51))
      capture_line <= word16;
    if (capture_at(53))
      capture_x <= word16;
    if (capture_at(55))
      capture_length <= word16[10:0];
  end

  // payload words, first byte in bits 7:0
  logic       in_payload;
  logic [8:0] word_index;
  logic       fill_half;

  always_ff @(posedge clk)
    if (rst)
      in_payload <= 1'b0;
    else if (in_valid && in_first)
      in_payload <= 1'b0;
    else if (at(57))
      in_payload <= 1'b1;

  always_ff @(posedge clk)
    if (at(57))
      word_index <= '0;
    else if (frame_byte && in_payload && position[1:0] == 2'b01 && !word_index[8])
      word_index <= word_index + 9'd1;

  always_ff @(posedge clk)
    if (rst)
      buffer_write <= 1'b0;
    else
      buffer_write <= frame_byte && in_payload && position[1:0] == 2'b01 && !word_index[8] && !dropping;

  always_ff @(posedge clk) begin
    buffer_address <= {fill_half, word_index[7:0]};
    buffer_data    <= {in_data, history[0], history[1], history[2]};
  end

  // end of frame, classified a clock later
  logic ending, end_good, long_arp, long_udp, long_ip;

  always_ff @(posedge clk)
    if (rst)
      ending <= 1'b0;
    else
      ending <= in_valid && in_last && (in_first || receiving);

  always_ff @(posedge clk)
    if (in_valid && in_last) begin
      end_good <= in_good;
      long_arp <= position >= 11'd41;
      long_udp <= position >= 11'd37;
      long_ip  <= 17'(position) >= frame_needed;
    end

  logic       arp_for_us, udp_for_us, ip_ok;
  logic [1:0] kind;
  logic [2:0] error_code;

  always_comb begin
    arp_for_us = is_arp && arp_header_ok && ip_match && mac_match && long_arp;
    udp_for_us = is_ipv4 && mac_match && ip_match && ip_udp && port_match && long_udp;
    ip_ok      = ip_version_ok && fragment_ok && checksum_ok && udp_size_ok && long_ip;

    kind       = KIND_ERROR;
    error_code = '0;
    if (arp_for_us)
      kind = KIND_ARP;
    else if (payload_short)
      error_code = ERROR_LENGTH;
    else if (!magic_ok)
      error_code = ERROR_MAGIC;
    else if (!type_known)
      error_code = ERROR_TYPE;
    else if (!length_match || !length_ok)
      error_code = ERROR_LENGTH;
    else
      kind = KIND_REQUEST;
  end

  // The verdict is registered, then acted on a clock later. The next
  // frame's drop decision waits until its fifth byte, well after both.
  logic       judged, judged_good, judged_dropping, judged_arp, judged_udp, judged_ip;
  logic [1:0] judged_kind;
  logic [2:0] judged_error;

  always_ff @(posedge clk)
    if (rst)
      judged <= 1'b0;
    else
      judged <= ending;

  always_ff @(posedge clk)
    if (ending) begin
      judged_good     <= end_good;
      judged_dropping <= dropping;
      judged_arp      <= arp_for_us;
      judged_udp      <= udp_for_us;
      judged_ip       <= ip_ok;
      judged_kind     <= kind;
      judged_error    <= error_code;
    end

  // A packet cut by a reset of clk_rx never ends, and the next frame
  // starts while it is still being received. It is counted and forgotten.
  logic park, cut;

  assign park = judged && judged_good && !judged_dropping && (judged_arp || (judged_udp && judged_ip));
  assign cut  = in_valid && in_first && receiving;

  always_ff @(posedge clk)
    if (rst) begin
      rx_packet <= 1'b0;
      rx_error  <= 1'b0;
    end else begin
      rx_packet <= park && judged_kind != KIND_ERROR;
      rx_error  <= cut || (judged && (!judged_good || (judged_udp && !judged_ip) ||
                                      (judged_dropping && (judged_arp || judged_udp)) ||
                                      (park && judged_kind == KIND_ERROR)));
    end

  logic [1:0] parked_kind;
  logic [2:0] parked_error;

  always_ff @(posedge clk)
    if (rst)
      parked <= 1'b0;
    else if (park)
      parked <= 1'b1;
    else if (transfer)
      parked <= 1'b0;

  always_ff @(posedge clk)
    if (park) begin
      parked_kind  <= judged_kind;
      parked_error <= judged_error;
    end

  // hand-over to the executor
  always_ff @(posedge clk)
    if (rst) begin
      packet_valid <= 1'b0;
      fill_half    <= 1'b0;
    end else if (transfer) begin
      packet_valid <= 1'b1;
      fill_half    <= !fill_half;
    end else if (packet_done)
      packet_valid <= 1'b0;

  always_ff @(posedge clk)
    if (transfer) begin
      packet_kind     <= parked_kind;
      packet_error    <= parked_error;
      packet_type     <= capture_type;
      packet_frame    <= capture_frame;
      packet_sequence <= capture_sequence;
      packet_line     <= capture_line;
      packet_x        <= capture_x;
      packet_length   <= capture_length;
      packet_half     <= fill_half;
      packet_mac      <= capture_mac;
      packet_ip       <= capture_ip;
      packet_port     <= capture_port;
    end

endmodule
