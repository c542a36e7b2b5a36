// Receive parser of udp_core on clk_sys.
// Frames come from the MAC a byte a clock with their FCS verdict on the last
// byte. We keep the last eight bytes in a shift register, check each header
// field a byte or two after it goes by, write the payload behind our 16-byte
// header into a 512-word ring in the receive buffer, and write the header
// words the executor needs into a slot of a packet queue in a second block
// RAM. A good ARP request for DEVICE_IP or UDP packet to DEVICE_PORT is
// parked at its end, queued, and loaded into the executor's fields in
// arrival order. A frame is dropped when its payload finds the ring full,
// or when a packet is still parked because the queue is full.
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
  output logic [8:0]  packet_base,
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

  assign frame_byte = in_valid && receiving && !in_first;
  assign word16     = {history[0], in_data};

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
  // Its header words start at byte 9, so a packet queued by then frees them.
  logic queue_full;

  assign transfer = parked && !queue_full;

  always_ff @(posedge clk)
    if (rst)
      dropping <= 1'b0;
    else if (in_valid && (in_first || (receiving && in_header && slot[4:0] != '0)))
      dropping <= parked && !transfer;

  // Ethernet, the destination compared in halves, a byte at a time
  logic        mac_match, is_arp, is_ipv4;
  logic [2:0]  high_device, high_broadcast, low_device, low_broadcast;
  logic [15:0] last_word16;

  assign last_word16 = {history[1], history[0]};

  always_ff @(posedge clk) begin
    if (at(4)) begin
      high_device    <= {history[3] == device_mac[47:40], history[2] == device_mac[39:32],
                         history[1] == device_mac[31:24]};
      high_broadcast <= {&history[3], &history[2], &history[1]};
    end
    if (at(7)) begin
      low_device    <= {history[3] == device_mac[23:16], history[2] == device_mac[15:8],
                        history[1] == device_mac[7:0]};
      low_broadcast <= {&history[3], &history[2], &history[1]};
    end
    if (at(8))
      mac_match <= (&high_device && &low_device) || (&high_broadcast && &low_broadcast);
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
  logic        type_write, type_read, type_marker, type_4, type_12, type_260;
  logic [7:0]  request_type;
  logic [15:0] request_length;

  always_ff @(posedge clk) begin
    if (at(46)) begin
      magic_ok     <= {history[3], history[2], history[1]} == 24'h4D52_01;
      request_type <= history[0];
    end
    // the type decoded well ahead of the length rules
    if (at(47)) begin
      type_write  <= request_type == REGISTER_WRITE;
      type_read   <= request_type == REGISTER_READ;
      type_marker <= request_type == MARKER_LINE;
      type_4      <= request_type == FLASH_ERASE || request_type == FLASH_REBOOT;
      type_12     <= request_type == FLASH_CHECK;
      type_260    <= request_type == FLASH_PROGRAM;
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
      type_known <= type_write || type_read || type_marker || type_4 || type_12 || type_260;
      length_ok  <= (type_write && size_write) || (type_read && size_read) || (type_marker && size_marker) ||
                    (type_4 && size_4) || (type_12 && size_12) || (type_260 && size_260);
    end
  end

  // Payload words, first byte in bits 7:0. The frame writes from
  // frame_base on, into the words the executor has freed. A word that does
  // not fit marks the frame overflowed, and it is dropped at its end. The
  // room test is registered twice, which is safe because words come at
  // most every fourth clock and the room only grows while a frame writes.
  // Marker packets back to back at line rate need at most 307 words: a
  // 256-word packet is held about 285 clocks after its last byte, and the
  // next frame writes at most 51 words in that time.
  logic       in_payload;
  logic [8:0] word_index;
  logic [9:0] frame_base, free_base, room;
  logic       fits, overflowed, payload_word;

  assign payload_word = frame_byte && in_payload && position[1:0] == 2'b01 && !word_index[8];

  always_ff @(posedge clk) begin
    room <= free_base + 10'd512 - frame_base;
    fits <= 10'(word_index) < room;
  end

  always_ff @(posedge clk)
    if (rst)
      overflowed <= 1'b0;
    else if (in_valid && in_first)
      overflowed <= 1'b0;
    else if (payload_word && !fits)
      overflowed <= 1'b1;

  always_ff @(posedge clk)
    if (rst)
      in_payload <= 1'b0;
    else if (in_valid && in_first)
      in_payload <= 1'b0;
    else if (at(57))
      in_payload <= 1'b1;

  always_ff @(posedge clk)
    if ((in_valid && in_first) || at(57))
      word_index <= '0;
    else if (payload_word)
      word_index <= word_index + 9'd1;

  always_ff @(posedge clk)
    if (rst)
      buffer_write <= 1'b0;
    else
      buffer_write <= payload_word && fits && !dropping;

  always_ff @(posedge clk) begin
    buffer_address <= frame_base[8:0] + word_index;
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
  logic [8:0] judged_span;

  always_ff @(posedge clk)
    if (rst)
      judged <= 1'b0;
    else
      judged <= ending;

  always_ff @(posedge clk)
    if (ending) begin
      judged_good     <= end_good;
      judged_dropping <= dropping || overflowed;
      judged_span     <= word_index;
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
  logic [8:0] parked_span;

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
      parked_span  <= judged_span;
    end

  // Packet queue, 32 slots of 16 words. A frame writes its header words
  // into the tail slot as they pass, four bytes a word with the first byte
  // in bits 7:0, and the word at the slot's start is written when the
  // packet is queued: {kind, error, ring base, ring span}. The queue holds
  // 31 packets at most, so the tail slot is always free for the frame
  // being received. Back-to-back markers leave at most three waiting.
  //   word 1  bytes 6..9    source MAC, high part
  //   word 2  bytes 8..11   source MAC, low part in the upper half
  //   word 3  bytes 26..29  source IP (bytes 28..31 for ARP)
  //   word 4  bytes 32..35  source port in the upper half
  //   word 5  bytes 42..45  message type in the top byte
  //   word 6  bytes 46..49  frame, sequence
  //   word 7  bytes 50..53  line, x
  //   word 8  bytes 52..55  length in the upper half
  logic [4:0]  queue_head, queue_tail;
  logic [4:0]  queue_count;
  logic        slot_write, slot_read, handing, queue_write;
  logic [8:0]  slot_write_address, slot_read_address;
  logic [31:0] slot_write_data, slot_read_data;
  logic [3:0]  header_word;
  logic        header_write;

  // Transfers come at most once a frame, so the full flag may be a clock
  // late.
  always_ff @(posedge clk)
    queue_full <= &queue_count;

  always_comb begin
    header_write = capture_at(9) || capture_at(11) || (capture_at(29) && is_ipv4) || (capture_at(31) && is_arp) ||
                   capture_at(35) || capture_at(45) || capture_at(49) || capture_at(53) || capture_at(55);
    header_word  = {slot[55], slot[35] | slot[45] | slot[49] | slot[53],
                    slot[11] | slot[29] | slot[31] | slot[49] | slot[53],
                    slot[9] | slot[29] | slot[31] | slot[45] | slot[53]};
  end

  always_ff @(posedge clk) begin
    queue_write        <= !rst && transfer;
    slot_write         <= !rst && (queue_write || header_write);
    slot_write_address <= {queue_tail, queue_write ? 4'd0 : header_word};
    slot_write_data    <= queue_write ? 32'({parked_kind, parked_error, frame_base[8:0], parked_span})
                                      : {in_data, history[0], history[1], history[2]};
  end

  udp_buffer #(.ADDRESS_BITS(9)) packet_slots (
    .clk           (clk),
    .write         (slot_write),
    .write_address (slot_write_address),
    .write_data    (slot_write_data),
    .read          (slot_read),
    .hold          (1'b0),
    .read_address  (slot_read_address),
    .read_data     (slot_read_data)
  );

  // ring pointers, frame_base moves on as a packet is queued and free_base
  // as the executor finishes one
  logic [8:0] packet_span;
  logic       loaded;

  always_ff @(posedge clk)
    if (rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      frame_base  <= '0;
      free_base   <= '0;
    end else begin
      if (queue_write) begin
        queue_tail <= queue_tail + 5'd1;
        frame_base <= frame_base + 10'(parked_span);
      end
      if (loaded)
        queue_head <= queue_head + 5'd1;
      queue_count <= queue_count + 5'(queue_write) - 5'(loaded);
      if (packet_done)
        free_base <= free_base + 10'(packet_span);
    end

  // The head slot is read a word a clock while the executor has no packet,
  // and each word lands in its fields two clocks later. The slot is freed
  // once its last word has landed.
  logic       loading, arriving;
  logic [3:0] load_word, flight_word, arrive_word;
  logic       in_flight;

  assign handing           = !packet_valid && !loading && queue_count != '0;
  assign slot_read_address = {queue_head, load_word};
  assign loaded            = arriving && arrive_word == 4'd8;

  always_ff @(posedge clk) begin
    if (rst) begin
      loading   <= 1'b0;
      slot_read <= 1'b0;
      in_flight <= 1'b0;
      arriving  <= 1'b0;
    end else begin
      if (handing)
        loading <= 1'b1;
      else if (loaded)
        loading <= 1'b0;
      if (handing)
        slot_read <= 1'b1;
      else if (load_word == 4'd8)
        slot_read <= 1'b0;
      in_flight <= slot_read;
      arriving  <= in_flight;
    end
    if (handing)
      load_word <= '0;
    else if (slot_read)
      load_word <= load_word + 4'd1;
    flight_word <= load_word;
    arrive_word <= flight_word;
  end

  // hand-over to the executor
  always_ff @(posedge clk)
    if (rst) begin
      packet_valid <= 1'b0;
    end else if (loaded) begin
      packet_valid <= 1'b1;
    end else if (packet_done)
      packet_valid <= 1'b0;

  // fields from the slot words, bytes as in the frame
  logic [7:0] byte0, byte1, byte2, byte3;

  assign {byte3, byte2, byte1, byte0} = slot_read_data;

  always_ff @(posedge clk)
    if (arriving)
      case (arrive_word)
        4'd0: {packet_kind, packet_error, packet_base, packet_span} <= slot_read_data[22:0];
        4'd1: packet_mac[47:16] <= {byte0, byte1, byte2, byte3};
        4'd2: packet_mac[15:0] <= {byte2, byte3};
        4'd3: packet_ip <= {byte0, byte1, byte2, byte3};
        4'd4: packet_port <= {byte2, byte3};
        4'd5: packet_type <= byte3;
        4'd6: {packet_frame, packet_sequence} <= {byte0, byte1, byte2, byte3};
        4'd7: {packet_line, packet_x} <= {byte0, byte1, byte2, byte3};
        default: packet_length <= {byte2[2:0], byte3};
      endcase

endmodule
