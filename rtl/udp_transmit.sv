// Transmit side of udp_core on clk_sys.
// One arbiter takes whole packets from the executor's replies and from the
// result stream, alternating when both wait. The packet's fields are latched
// together with the device identity of that moment, the IPv4 header checksum
// is formed in a short pipeline while the first header bytes go out, and the
// frame is produced a byte a clock from the header fields and a four-word
// payload queue filled from the reply buffer or the result stream. The
// result header and result words are taken into registers of their own at
// the port, so every ready and valid at the ports leaves a register.
module udp_transmit (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,

  // identity
  input  logic [47:0] device_mac,
  input  logic [31:0] device_ip,
  input  logic [15:0] device_port,
  input  logic [47:0] host_mac,
  input  logic [31:0] host_ip,
  input  logic [15:0] host_port,

  // replies from the executor
  input  logic        reply_valid,
  output logic        reply_taken,
  input  logic        reply_arp,
  input  logic        reply_flash,
  input  logic [47:0] reply_mac,
  input  logic [31:0] reply_ip,
  input  logic [15:0] reply_port,
  input  logic [7:0]  reply_type,
  input  logic [15:0] reply_sequence,
  input  logic [15:0] reply_flags,
  input  logic [9:0]  reply_length,
  input  logic        reply_half,
  output logic        reply_read,
  output logic [7:0]  reply_address,
  input  logic [31:0] reply_data,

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
  input  logic [31:0] result_data,

  // MAC
  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [7:0]  tx_data,
  output logic        tx_last,

  // events
  output logic        tx_packet,
  output logic        flash_reply_sent
);

  localparam int IP_HEADER_END  = 57;
  localparam int ARP_HEADER_END = 41;

  // Result header, held until the arbiter takes it. result_ready says the
  // holding register is empty, so a header is taken up to a packet ahead.
  // port_open rises in the first clock after a reset, so that a ready held
  // low by the reset does not read as a header held.
  logic        port_open, result_held, result_take;
  logic [7:0]  held_type;
  logic [15:0] held_frame, held_sequence, held_line, held_x, held_flags;
  logic [10:0] held_length;

  assign result_take = result_valid && result_ready;
  assign result_held = port_open && !result_ready;

  always_ff @(posedge clk)
    if (result_take) begin
      held_type     <= result_type;
      held_frame    <= result_frame;
      held_sequence <= result_sequence;
      held_line     <= result_line;
      held_x        <= result_x;
      held_length   <= result_length;
      held_flags    <= result_flags;
    end

  // arbiter
  logic sending, prefer_result;
  logic take_reply, take_result;

  assign take_reply   = !sending && reply_valid && (!result_held || !prefer_result);
  assign take_result  = !sending && result_held && !take_reply;
  assign reply_taken  = take_reply;

  // packet fields
  logic        arp, from_result, flash, half;
  logic [47:0] destination_mac, source_mac;
  logic [31:0] destination_ip, source_ip;
  logic [15:0] destination_port, source_port;
  logic [7:0]  packet_type;
  logic [15:0] frame, sequence_number, line, x, flags;
  logic [10:0] length, last_position;

  always_ff @(posedge clk)
    if (take_reply || take_result) begin
      arp              <= take_reply && reply_arp;
      from_result      <= take_result;
      flash            <= take_reply && reply_flash;
      half             <= reply_half;
      destination_mac  <= take_reply ? reply_mac : host_mac;
      destination_ip   <= take_reply ? reply_ip : host_ip;
      destination_port <= take_reply ? reply_port : host_port;
      source_mac       <= device_mac;
      source_ip        <= device_ip;
      source_port      <= device_port;
      packet_type      <= take_reply ? reply_type : held_type;
      frame            <= take_reply ? '0 : held_frame;
      sequence_number  <= take_reply ? reply_sequence : held_sequence;
      line             <= take_reply ? '0 : held_line;
      x                <= take_reply ? '0 : held_x;
      flags            <= take_reply ? reply_flags : held_flags;
      length           <= take_reply ? 11'(reply_length) : held_length;
    end

  // formed from the latched fields, long before the first load needs them
  always_ff @(posedge clk)
    last_position <= arp ? 11'(ARP_HEADER_END) : 11'(IP_HEADER_END) + length;

  // Lengths and header checksum, settled four clocks after the fields.
  // The checksum bytes are taken into a group long after that.
  logic [15:0] ip_length, udp_length, checksum;
  logic [16:0] source_sum, destination_sum, checksum_fold;
  logic [18:0] checksum_sum;

  always_ff @(posedge clk) begin
    ip_length       <= 16'(length) + 16'd44;
    udp_length      <= 16'(length) + 16'd24;
    source_sum      <= 17'(source_ip[31:16]) + 17'(source_ip[15:0]);
    destination_sum <= 17'(destination_ip[31:16]) + 17'(destination_ip[15:0]);
    checksum_sum    <= 19'(source_sum) + 19'(destination_sum) + 19'(ip_length) + 19'h0C511;
    checksum_fold   <= 17'(checksum_sum[15:0]) + 17'(checksum_sum[18:16]);
    checksum        <= ~(checksum_fold[15:0] + 16'(checksum_fold[16]));
  end

  // Header bytes go out of an eight-byte group register that shifts a byte
  // each load. The next group is prepared a register ahead, so the deep
  // choice among the header fields never sits in front of tx_data.
  function automatic logic [7:0] header_byte(input logic [5:0] offset, input logic arp_frame);
    logic [7:0] byte_value;
    byte_value = 8'h00;
    case (offset)
      6'd0:  byte_value = destination_mac[47:40];
      6'd1:  byte_value = destination_mac[39:32];
      6'd2:  byte_value = destination_mac[31:24];
      6'd3:  byte_value = destination_mac[23:16];
      6'd4:  byte_value = destination_mac[15:8];
      6'd5:  byte_value = destination_mac[7:0];
      6'd6:  byte_value = source_mac[47:40];
      6'd7:  byte_value = source_mac[39:32];
      6'd8:  byte_value = source_mac[31:24];
      6'd9:  byte_value = source_mac[23:16];
      6'd10: byte_value = source_mac[15:8];
      6'd11: byte_value = source_mac[7:0];
      6'd12: byte_value = 8'h08;
      6'd13: byte_value = arp_frame ? 8'h06 : 8'h00;
      6'd14: byte_value = arp_frame ? 8'h00 : 8'h45;
      6'd15: byte_value = arp_frame ? 8'h01 : 8'h00;
      6'd16: byte_value = arp_frame ? 8'h08 : ip_length[15:8];
      6'd17: byte_value = arp_frame ? 8'h00 : ip_length[7:0];
      6'd18: byte_value = arp_frame ? 8'h06 : 8'h00;
      6'd19: byte_value = arp_frame ? 8'h04 : 8'h00;
      6'd20: byte_value = arp_frame ? 8'h00 : 8'h40;
      6'd21: byte_value = arp_frame ? 8'h02 : 8'h00;
      6'd22: byte_value = arp_frame ? source_mac[47:40] : 8'd64;
      6'd23: byte_value = arp_frame ? source_mac[39:32] : 8'd17;
      6'd24: byte_value = arp_frame ? source_mac[31:24] : checksum[15:8];
      6'd25: byte_value = arp_frame ? source_mac[23:16] : checksum[7:0];
      6'd26: byte_value = arp_frame ? source_mac[15:8] : source_ip[31:24];
      6'd27: byte_value = arp_frame ? source_mac[7:0] : source_ip[23:16];
      6'd28: byte_value = arp_frame ? source_ip[31:24] : source_ip[15:8];
      6'd29: byte_value = arp_frame ? source_ip[23:16] : source_ip[7:0];
      6'd30: byte_value = arp_frame ? source_ip[15:8] : destination_ip[31:24];
      6'd31: byte_value = arp_frame ? source_ip[7:0] : destination_ip[23:16];
      6'd32: byte_value = arp_frame ? destination_mac[47:40] : destination_ip[15:8];
      6'd33: byte_value = arp_frame ? destination_mac[39:32] : destination_ip[7:0];
      6'd34: byte_value = arp_frame ? destination_mac[31:24] : source_port[15:8];
      6'd35: byte_value = arp_frame ? destination_mac[23:16] : source_port[7:0];
      6'd36: byte_value = arp_frame ? destination_mac[15:8] : destination_port[15:8];
      6'd37: byte_value = arp_frame ? destination_mac[7:0] : destination_port[7:0];
      6'd38: byte_value = arp_frame ? destination_ip[31:24] : udp_length[15:8];
      6'd39: byte_value = arp_frame ? destination_ip[23:16] : udp_length[7:0];
      6'd40: byte_value = arp_frame ? destination_ip[15:8] : 8'h00;
      6'd41: byte_value = arp_frame ? destination_ip[7:0] : 8'h00;
      6'd42: byte_value = 8'h4D;
      6'd43: byte_value = 8'h52;
      6'd44: byte_value = 8'h01;
      6'd45: byte_value = packet_type;
      6'd46: byte_value = frame[15:8];
      6'd47: byte_value = frame[7:0];
      6'd48: byte_value = sequence_number[15:8];
      6'd49: byte_value = sequence_number[7:0];
      6'd50: byte_value = line[15:8];
      6'd51: byte_value = line[7:0];
      6'd52: byte_value = x[15:8];
      6'd53: byte_value = x[7:0];
      6'd54: byte_value = 8'(length[10:8]);
      6'd55: byte_value = length[7:0];
      6'd56: byte_value = flags[15:8];
      6'd57: byte_value = flags[7:0];
      default: ;
    endcase
    return byte_value;
  endfunction

  logic [10:0] position;
  logic [2:0]  group_index;
  logic [63:0] group_even, group_odd, group_next, group_current;
  logic [63:0] pair_even, pair_odd;
  logic [3:0]  pair_ip, pair_arp;
  logic        odd_group;
  logic [4:0]  prime;

  // The next group is formed in three steps: one-hot selects of the group
  // pair for each kind of frame, the even and odd group of that pair as an
  // AND-OR of the selects, then the choice between the two. A group is
  // needed at most every eight bytes, so the extra clocks cost nothing.
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_ip[pair]  <= group_index[2:1] == 2'(pair) && !arp;
      pair_arp[pair] <= group_index[2:1] == 2'(pair) && arp;
    end
    odd_group <= group_index[0];

    group_even <= pair_even;
    group_odd  <= pair_odd;
    group_next <= odd_group ? group_odd : group_even;
  end

  always_comb begin
    pair_even = '0;
    pair_odd  = '0;
    for (int pair = 0; pair < 4; pair++)
      for (int i = 0; i < 8; i++) begin
        pair_even[8 * i +: 8] |= {8{pair_ip[pair]}} & header_byte({2'(pair), 1'b0, 3'(i)}, 1'b0) |
                                 {8{pair_arp[pair]}} & header_byte({2'(pair), 1'b0, 3'(i)}, 1'b1);
        pair_odd[8 * i +: 8]  |= {8{pair_ip[pair]}} & header_byte({2'(pair), 1'b1, 3'(i)}, 1'b0) |
                                 {8{pair_arp[pair]}} & header_byte({2'(pair), 1'b1, 3'(i)}, 1'b1);
      end
  end

  // Result words, two entries at the port. result_data_ready says the pair
  // will not be full after this clock, so a word taken behind a registered
  // ready always has a place.
  (* ram_style = "logic" *)
  logic [31:0] data_entry [2];
  logic [1:0]  data_count;
  logic        data_write_slot, data_read_slot, data_present;
  logic        data_take, data_use;

  assign data_take = result_data_valid && result_data_ready;

  always_ff @(posedge clk)
    if (data_take)
      data_entry[data_write_slot] <= result_data;

  always_ff @(posedge clk)
    if (rst) begin
      data_write_slot <= 1'b0;
      data_read_slot  <= 1'b0;
    end else begin
      if (data_take)
        data_write_slot <= !data_write_slot;
      if (data_use)
        data_read_slot <= !data_read_slot;
    end

  // Payload queue, four words in a ring. Room is judged from the count a
  // clock late, which can be one word short, hence the spare slots.
  logic [31:0] queue_word [4];
  logic [1:0]  write_slot, read_slot;
  logic [31:0] head;
  logic [2:0]  queue_count;
  logic        room;
  logic [8:0]  fetch_remaining;
  logic        fetch_more;
  logic [6:0]  fetch_address;
  logic [1:0]  fetch_pending;
  logic        push, pop, in_payload, final_byte, boundary, load;
  logic        streaming, queue_filled;
  logic [1:0]  out_count;
  logic [31:0] push_word;
  logic [1:0]  lane;

  // fetch_more is set only while a packet is being sent
  assign reply_read    = !from_result && fetch_more && room && !fetch_pending[0];
  assign reply_address = {half, fetch_address};
  assign data_use      = from_result && fetch_more && room && data_present;

  // a reply buffer word arrives two clocks after its read
  assign push      = fetch_pending[1] || data_use;
  assign push_word = fetch_pending[1] ? reply_data : data_entry[data_read_slot];
  assign head      = queue_word[read_slot];

  // payload byte k is position 58 + k, so its lane is position + 2
  assign lane = position[1:0] + 2'd2;
  // every term of load is a register, so it is a single gate
  assign load = streaming && !out_count[1] && (!in_payload || queue_filled);
  assign pop  = load && in_payload && (lane == 2'd3 || final_byte);

  always_ff @(posedge clk)
    if (rst || prime[0]) begin
      queue_count   <= '0;
      queue_filled  <= 1'b0;
      fetch_pending <= '0;
      write_slot    <= '0;
      read_slot     <= '0;
      room          <= 1'b0;
    end else begin
      queue_count   <= queue_count + 3'(push) - 3'(pop);
      queue_filled  <= queue_count + 3'(push) - 3'(pop) != '0;
      fetch_pending <= {fetch_pending[0], reply_read};
      room          <= queue_count + 3'(fetch_pending[0]) + 3'(fetch_pending[1]) <= 3'd1;
      if (push)
        write_slot <= write_slot + 2'd1;
      if (pop)
        read_slot <= read_slot + 2'd1;
    end

  logic [8:0] words;

  assign words = arp ? '0 : 9'((length + 11'd3) >> 2);

  always_ff @(posedge clk)
    if (rst)
      fetch_more <= 1'b0;
    else if (prime[0]) begin
      fetch_remaining <= words;
      fetch_more      <= !arp && length != '0;
    end else if (reply_read || data_use) begin
      fetch_remaining <= fetch_remaining - 9'd1;
      fetch_more      <= fetch_remaining != 9'd1;
    end

  always_ff @(posedge clk)
    if (prime[0])
      fetch_address <= '0;
    else if (reply_read)
      fetch_address <= fetch_address + 7'd1;

  always_ff @(posedge clk)
    if (push)
      queue_word[write_slot] <= push_word;

  // packet in progress, and bytes flowing once primed
  always_ff @(posedge clk)
    if (rst) begin
      sending       <= 1'b0;
      streaming     <= 1'b0;
      prefer_result <= 1'b0;
    end else if (take_reply || take_result) begin
      sending       <= 1'b1;
      prefer_result <= take_reply;
    end else if (prime[4])
      streaming <= 1'b1;
    else if (load && final_byte) begin
      sending   <= 1'b0;
      streaming <= 1'b0;
    end

  // Priming after the fields are latched: the packet's counters are
  // cleared, group 0 is formed in three clocks, then it is loaded and bytes
  // may flow.
  always_ff @(posedge clk)
    if (rst)
      prime <= '0;
    else
      prime <= {prime[3:0], take_reply || take_result};

  // where the next byte lies, kept as flags so that load stays shallow
  always_ff @(posedge clk)
    if (prime[0]) begin
      position    <= '0;
      group_index <= '0;
      in_payload  <= 1'b0;
      final_byte  <= 1'b0;
      boundary    <= 1'b0;
    end else begin
      if (load) begin
        position   <= position + 11'd1;
        in_payload <= in_payload || position == 11'(IP_HEADER_END);
        final_byte <= position + 11'd1 == last_position;
        boundary   <= position[2:0] == 3'd6;
      end
      if (prime[4] || (load && boundary)) begin
        group_current <= group_next;
        group_index   <= group_index + 3'd1;
      end else if (load)
        group_current <= group_current >> 8;
    end

  // Two-byte buffer in front of the MAC. A byte is loaded only while the
  // buffer is not full by its registered count, so the MAC's tx_ready never
  // reaches the loading logic, and one byte a clock still flows.
  logic [9:0] out_entry [2];
  logic       out_pop, out_flash;
  logic [9:0] load_entry;

  assign load_entry = {flash, final_byte, in_payload ? head[8 * lane +: 8] : group_current[7:0]};
  assign out_pop    = tx_valid && tx_ready;

  // The terms without a port's handshake are kept apart, so that the
  // handshake enters only the last gate in front of each register.
  (* keep *) logic result_stays, data_stays_full, data_fills_on_take, data_empties;
  (* keep *) logic out_stays_empty, out_empties_on_pop, front_now, front_on_pop, out_front;
  (* keep *) logic [1:0] data_count_take, data_count_stay, out_count_pop, out_count_stay;

  assign result_stays       = result_held && !take_result;
  assign data_count_take    = data_count + 2'd1 - 2'(data_use);
  assign data_count_stay    = data_count - 2'(data_use);
  assign data_stays_full    = data_count[1] && !data_use;
  assign data_fills_on_take = data_count == 2'd1 && !data_use;
  assign data_empties       = data_count == 2'd0 || (data_count == 2'd1 && data_use);
  assign out_count_pop      = out_count + 2'(load) - 2'd1;
  assign out_count_stay     = out_count + 2'(load);
  assign out_stays_empty    = out_count == 2'd0 && !load;
  assign out_empties_on_pop = out_count == 2'd1 && !load;
  assign front_now          = load && out_count == 2'd0;
  assign front_on_pop       = load && out_count == 2'd1;
  assign out_front          = front_now || (front_on_pop && out_pop);

  // Port handshakes. A ready is the room of the register behind it, and
  // tx_valid the count of the output buffer. These registers clear
  // asynchronously, so that no port offers or accepts a transfer in any
  // part of a reset.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or posedge port_rst)
    if (port_rst) begin
      port_open         <= 1'b0;
      result_ready      <= 1'b0;
      data_count        <= '0;
      data_present      <= 1'b0;
      result_data_ready <= 1'b0;
      out_count         <= '0;
      tx_valid          <= 1'b0;
    end else begin
      port_open         <= 1'b1;
      result_ready      <= !(result_stays || result_take);
      data_count        <= data_take ? data_count_take : data_count_stay;
      data_present      <= data_take || !data_empties;
      result_data_ready <= !(data_stays_full || (data_fills_on_take && data_take));
      out_count         <= out_pop ? out_count_pop : out_count_stay;
      tx_valid          <= !(out_stays_empty || (out_empties_on_pop && out_pop));
    end
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge clk) begin
    if (out_front)
      out_entry[0] <= load_entry;
    else if (out_pop)
      out_entry[0] <= out_entry[1];
    if (load && !out_front)
      out_entry[1] <= load_entry;
  end

  assign {out_flash, tx_last, tx_data} = out_entry[0];

  always_ff @(posedge clk)
    if (rst) begin
      tx_packet        <= 1'b0;
      flash_reply_sent <= 1'b0;
    end else begin
      tx_packet        <= tx_valid && tx_ready && tx_last;
      flash_reply_sent <= tx_valid && tx_ready && tx_last && out_flash;
    end

endmodule
