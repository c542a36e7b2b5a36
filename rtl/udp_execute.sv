// Request executor of udp_core on clk_sys.
// It takes one packet at a time from the parser and carries it out: register
// writes and reads over the register bus, marker lines to the marker port
// and flash commands to the flash controller. Marker words stream from the
// receive buffer a beat a clock into a two-entry stage in front of the port,
// and a beat the stage cannot take stalls the buffer's read pipeline. A
// reply's payload is built in one half of the reply buffer and its header
// is posted to the transmitter, and a new reply is started only once the
// previous one has been taken, so the half being built is never the half
// being sent. A flash reply arrives later from the flash controller, is
// held here, and goes back to the requester kept here. Every valid and
// ready at the ports is a register, and each handshake seen at a port is
// registered before the state machine acts on it.
module udp_execute (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,

  // packet from the parser
  input  logic        packet_valid,
  output logic        packet_done,
  input  logic [1:0]  packet_kind,
  input  logic [2:0]  packet_error,
  input  logic [7:0]  packet_type,
  input  logic [15:0] packet_frame,
  input  logic [15:0] packet_sequence,
  input  logic [15:0] packet_line,
  input  logic [15:0] packet_x,
  input  logic [10:0] packet_length,
  input  logic [8:0]  packet_base,
  input  logic [47:0] packet_mac,
  input  logic [31:0] packet_ip,
  input  logic [15:0] packet_port,

  // receive buffer
  output logic        buffer_read,
  output logic        buffer_hold,
  output logic [8:0]  buffer_address,
  input  logic [31:0] buffer_data,

  // reply buffer
  output logic        reply_write,
  output logic [7:0]  reply_address,
  output logic [31:0] reply_data,

  // reply header to the transmitter
  output logic        reply_valid,
  input  logic        reply_taken,
  output logic        reply_arp,
  output logic        reply_flash,
  output logic [47:0] reply_mac,
  output logic [31:0] reply_ip,
  output logic [15:0] reply_port,
  output logic [7:0]  reply_type,
  output logic [15:0] reply_sequence,
  output logic [15:0] reply_flags,
  output logic [9:0]  reply_length,
  output logic        reply_half,

  // host of the latest accepted register write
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
  input  logic [31:0] flash_reply_crc
);

  localparam logic [1:0] KIND_ARP   = 2'd0;
  localparam logic [1:0] KIND_ERROR = 2'd2;

  localparam logic [7:0] REGISTER_WRITE = 8'h01;
  localparam logic [7:0] REGISTER_READ  = 8'h02;
  localparam logic [7:0] MARKER_LINE    = 8'h10;
  localparam logic [7:0] ERROR_REPLY    = 8'hFF;

  localparam logic [1:0]  FLASH_PROGRAM = 2'd1;
  localparam logic [1:0]  FLASH_CHECK   = 2'd2;
  localparam logic [1:0]  FLASH_REBOOT  = 2'd3;
  localparam logic [31:0] REBOOT_KEY    = 32'h5245_424F;

  localparam logic [31:0] ERROR_ADDRESS = 32'd2;
  localparam logic [31:0] ERROR_LENGTH  = 32'd3;
  localparam logic [31:0] ERROR_REFUSED = 32'd4;

  // Buffer words hold the first byte on the wire in bits 7:0, and fields
  // are big-endian, so a field value is the word with its bytes reversed.
  function automatic logic [31:0] swap(input logic [31:0] word);
    return {word[7:0], word[15:8], word[23:16], word[31:24]};
  endfunction

  typedef enum logic [4:0] {
    IDLE,
    ARP_POST, ERROR_POST,
    WRITE_FETCH_ADDRESS, WRITE_FETCH_DATA, WRITE_CAPTURE, WRITE_ISSUE, WRITE_BUS, WRITE_POST,
    READ_FETCH, READ_WAIT, READ_CAPTURE, READ_ISSUE, READ_BUS, READ_VALUE, READ_POST,
    MARKER_FETCH, MARKER_WAIT, MARKER_BEAT, MARKER_DRAIN,
    FLASH_FETCH, FLASH_ISSUE, FLASH_COMMAND, FLASH_DATA_FETCH, FLASH_DATA_WAIT, FLASH_DATA_LOAD,
    FLASH_DATA, FLASH_REPLY, FLASH_REPLY_POST
  } state_t;

  state_t      state;
  logic [8:0]  word;
  logic [7:0]  index, last_index, last_less_one, last_less_two;
  logic        failed;
  logic [2:0]  error_code;
  logic [31:0] buffer_value, bus_value, echo_word;
  logic [15:0] bus_address;
  logic        bus_outside;
  logic        build_half;

  // flash command in flight and who asked for it
  logic        flash_outstanding;
  logic [1:0]  flash_type;
  logic [47:0] flash_mac;
  logic [31:0] flash_ip;
  logic [15:0] flash_port;
  logic [15:0] flash_sequence;

  logic       flash_reply_first, starting, bus_skip, issuing, key_wrong;
  logic       final_entry, before_final, final_page_word, advance, posting;
  logic       stream_read, command_fetch;

  // port handshakes, registered
  logic bus_done, bus_error, command_taken, data_taken;

  // flash reply, held until it is posted
  logic        port_open, flash_reply_held, flash_reply_take, held_refused;
  logic [31:0] held_status, held_crc;

  // marker stage
  logic        marker_room;
  logic [1:0]  stage_count;

  assign flash_reply_first = flash_reply_held && !reply_valid;
  assign starting          = state == IDLE && packet_valid && !packet_done && !flash_reply_first;
  assign buffer_value      = swap(buffer_data);

  // The address test on a buffer word is built as two fixed levels of
  // gates, because it already sits behind the block RAM and synthesis
  // takes the RAM output as early. The reboot key is compared in bytes from
  // the flash address register, a clock before the verdict is needed.
  (* keep *) logic [3:0] upper_part_set;
  logic       upper_set;
  logic [3:0] key_byte;

  for (genvar i = 0; i < 4; i++) begin : upper_parts
    assign upper_part_set[i] = buffer_value[16 + 4 * i +: 4] != '0;
  end

  assign upper_set = upper_part_set != '0;

  for (genvar i = 0; i < 4; i++) begin : key_bytes
    assign key_byte[i] = flash_address[8 * i +: 8] == REBOOT_KEY[8 * i +: 8];
  end

  // Marker words are read two ahead of the beat pushed into the stage. Each
  // beat pushed reads the next word and moves the buffer's output register,
  // and a beat the stage has no room for holds both.
  always_comb begin
    stream_read = 1'b0;
    case (state)
      MARKER_FETCH, MARKER_WAIT:
        stream_read = 1'b1;
      MARKER_BEAT:
        if (marker_room) begin
          stream_read = 1'b1;
        end
      default: ;
    endcase
  end

  // receive buffer reads, the word is on buffer_data two clocks later
  assign buffer_read = state == WRITE_FETCH_ADDRESS || state == WRITE_FETCH_DATA || state == READ_FETCH ||
                       stream_read || state == FLASH_DATA_FETCH || (state == FLASH_FETCH && command_fetch);
  assign buffer_hold    = state == MARKER_BEAT && !stream_read;
  assign buffer_address = word;

  // Register bus. An access is issued from the clock after its address is
  // captured, reg_valid falls on reg_ready itself, and the end of the
  // access reaches the state machine a clock later. An address outside
  // the map is skipped without an access.
  assign reg_address = bus_address;
  assign bus_skip    = bus_outside;
  assign issuing     = state == WRITE_ISSUE || state == READ_ISSUE;

  always_ff @(posedge clk) begin
    if (issuing)
      reg_write <= state == WRITE_ISSUE;
    if (state == WRITE_ISSUE)
      reg_write_data <= buffer_value;
    if (reg_valid && reg_ready)
      bus_value <= reg_read_data;
    else if (issuing)
      bus_value <= '0;
  end

  // Marker stage of two entries. The port side is the head entry, and
  // marker_room says the stage will not be full after this clock, so a beat
  // is pushed only on it. Packet fields come straight from the parser,
  // because a packet ends only once its last beat has left the stage.
  logic        stage_push, stage_pop, stage_last;
  logic [31:0] stage_data;

  assign stage_push = state == MARKER_BEAT && marker_room;
  assign stage_pop  = marker_valid && marker_ready;

  // The terms without a port's handshake are kept apart, so that the
  // handshake enters only the last gate in front of each register.
  (* keep *) logic head_from_tail, head_now, head_on_pop, stage_stays_empty, stage_empties_on_pop;
  (* keep *) logic stage_full_unless_pop, issue_now, reply_stays;
  (* keep *) logic [1:0] stage_count_pop, stage_count_stay;

  assign stage_count_pop       = stage_count + 2'(stage_push) - 2'd1;
  assign stage_count_stay      = stage_count + 2'(stage_push);

  assign head_from_tail        = stage_count[1];
  assign head_now              = stage_push && stage_count == 2'd0;
  assign head_on_pop           = stage_push && stage_count == 2'd1;
  assign stage_stays_empty     = stage_count == 2'd0 && !stage_push;
  assign stage_empties_on_pop  = stage_count == 2'd1 && !stage_push;
  assign stage_full_unless_pop = stage_count[1] || head_on_pop;

  always_ff @(posedge clk) begin
    if (head_now || ((head_from_tail || head_on_pop) && stage_pop))
      {marker_last, marker_data} <= head_from_tail ? {stage_last, stage_data} : {final_entry, buffer_data};
    if (head_on_pop && !stage_pop)
      {stage_last, stage_data} <= {final_entry, buffer_data};
  end

  assign marker_tag      = packet_frame;
  assign marker_line     = packet_line;
  assign marker_x        = packet_x;
  assign marker_sequence = packet_sequence;
  assign marker_length   = packet_length;

  // flash command and page words
  assign flash_command       = packet_type[1:0];

  always_ff @(posedge clk)
    if (state == FLASH_DATA_LOAD) begin
      flash_data      <= buffer_data;
      flash_data_last <= final_page_word;
    end

  // The flash reply is taken into a register as soon as it is offered, and
  // the register is free again once the reply has been posted.
  assign flash_reply_take = flash_reply_valid && flash_reply_ready;
  assign flash_reply_held = port_open && !flash_reply_ready;
  assign reply_stays      = flash_reply_held && state != FLASH_REPLY_POST;
  assign issue_now        = issuing && !bus_skip;

  always_ff @(posedge clk)
    if (flash_reply_take) begin
      held_refused <= flash_reply_refused;
      held_status  <= flash_reply_status;
      held_crc     <= flash_reply_crc;
    end

  // Port handshakes. A valid falls on its own ready, and a ready is the
  // room of the register behind it. These registers clear asynchronously,
  // so that no port offers or accepts a transfer in any part of a reset.
  // port_open rises in the first clock after a reset, so that
  // flash_reply_ready held low by the reset does not read as a reply held.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or posedge port_rst)
    if (port_rst) begin
      port_open           <= 1'b0;
      reg_valid           <= 1'b0;
      stage_count         <= '0;
      marker_valid        <= 1'b0;
      marker_room         <= 1'b0;
      flash_command_valid <= 1'b0;
      flash_data_valid    <= 1'b0;
      flash_reply_ready   <= 1'b0;
    end else begin
      port_open           <= 1'b1;
      reg_valid           <= issue_now || (reg_valid && !reg_ready);
      stage_count         <= stage_pop ? stage_count_pop : stage_count_stay;
      marker_valid        <= !(stage_stays_empty || (stage_empties_on_pop && stage_pop));
      marker_room         <= !(stage_full_unless_pop && !stage_pop);
      flash_command_valid <= state == FLASH_ISSUE || (flash_command_valid && !flash_command_ready);
      flash_data_valid    <= state == FLASH_DATA_LOAD || (flash_data_valid && !flash_data_ready);
      flash_reply_ready   <= !(reply_stays || flash_reply_take);
    end
  /* verilator lint_on SYNCASYNCNET */

  // what each handshake ended with, for the state machine
  always_ff @(posedge clk)
    if (rst) begin
      bus_done      <= 1'b0;
      bus_error     <= 1'b0;
      command_taken <= 1'b0;
      data_taken    <= 1'b0;
    end else begin
      bus_done      <= (reg_valid && reg_ready) || (issuing && bus_skip);
      bus_error     <= (reg_valid && reg_error) || (issuing && bus_skip);
      command_taken <= flash_command_valid && flash_command_ready;
      data_taken    <= flash_data_valid && flash_data_ready;
    end

  assign host_learn_mac  = packet_mac;
  assign host_learn_ip   = packet_ip;
  assign host_learn_port = packet_port;

  // Buffer word and entry index. The index tests are registered a clock
  // ahead. Marker beats can advance the index every clock, so the test for
  // the entry after the current one is kept as well and taken on a beat.
  assign advance = (state == WRITE_BUS && bus_done) || state == READ_VALUE || state == FLASH_FETCH ||
                   (state == MARKER_BEAT && stream_read) || (state == FLASH_DATA && data_taken);

  always_ff @(posedge clk) begin
    if (state == IDLE)
      word <= packet_base;
    else if (state == FLASH_COMMAND)
      word <= packet_base + 9'd1;
    else if (buffer_read)
      word <= word + 9'd1;

    if (state == IDLE)
      index <= '0;
    else if (state == FLASH_COMMAND)
      index <= 8'd1;
    else if (advance)
      index <= index + 8'd1;

    last_less_one <= last_index - 8'd1;
    last_less_two <= last_index - 8'd2;
    if (advance) begin
      final_entry  <= before_final;
      before_final <= index == last_less_two;
    end else begin
      final_entry  <= index == last_index;
      before_final <= index == last_less_one;
    end
    final_page_word <= index == 8'd64;

    // FLASH_FETCH reads words 0 to 2. Its index steps every clock, so the
    // test is made on the index a clock earlier.
    command_fetch <= state == IDLE || index[7:1] == '0;
  end

  // Reply buffer writes: the word and its place follow from the state alone,
  // and the enable from the state and the handshake it waits on.
  always_ff @(posedge clk) begin
    case (state)
      READ_BUS:    reply_address <= {build_half, index[5:0], 1'b0};
      READ_VALUE:  reply_address <= {build_half, index[5:0], 1'b1};
      FLASH_REPLY: reply_address <= {build_half, 7'd1};
      default:     reply_address <= {build_half, 7'd0};
    endcase
    case (state)
      IDLE:        reply_data <= swap(held_refused ? ERROR_REFUSED : held_status);
      ERROR_POST:  reply_data <= swap(32'(error_code));
      WRITE_POST:  reply_data <= swap(failed ? ERROR_ADDRESS : '0);
      READ_BUS:    reply_data <= echo_word;
      READ_VALUE:  reply_data <= swap(bus_value);
      default:     reply_data <= swap(held_crc);
    endcase
  end

  always_ff @(posedge clk)
    if (rst)
      reply_write <= 1'b0;
    else
      reply_write <= (state == IDLE && flash_reply_first) || state == ERROR_POST || state == WRITE_POST ||
                     (state == READ_BUS && bus_done) || state == READ_VALUE || state == FLASH_REPLY;

  // Reply header, loaded in the posting states only. They are entered only
  // while no reply is pending, so the fields stay still until taken.
  // posting is set with every move into one of them, so that it is a
  // register where it fans out.
  always_ff @(posedge clk)
    if (posting) begin
      reply_arp      <= state == ARP_POST;
      reply_flash    <= state == FLASH_REPLY_POST;
      reply_mac      <= state == FLASH_REPLY_POST ? flash_mac : packet_mac;
      reply_ip       <= state == FLASH_REPLY_POST ? flash_ip : packet_ip;
      reply_port     <= state == FLASH_REPLY_POST ? flash_port : packet_port;
      reply_sequence <= state == FLASH_REPLY_POST ? flash_sequence : packet_sequence;
      reply_half     <= build_half;
      case (state)
        ERROR_POST: begin
          reply_type   <= ERROR_REPLY;
          reply_flags  <= 16'(error_code);
          reply_length <= 10'd4;
        end
        WRITE_POST: begin
          reply_type   <= packet_type | 8'h80;
          reply_flags  <= failed ? 16'(ERROR_ADDRESS) : '0;
          reply_length <= 10'd4;
        end
        READ_POST: begin
          reply_type   <= packet_type | 8'h80;
          reply_flags  <= failed ? 16'(ERROR_ADDRESS) : '0;
          reply_length <= {packet_length[8:0], 1'b0};
        end
        FLASH_REPLY_POST: begin
          reply_type   <= held_refused ? ERROR_REPLY : {6'b1011_00, flash_type};
          reply_flags  <= held_refused ? 16'(ERROR_REFUSED) : '0;
          reply_length <= !held_refused && flash_type == FLASH_CHECK ? 10'd8 : 10'd4;
        end
        default:
          reply_length <= '0;
      endcase
    end

  always_ff @(posedge clk)
    if (rst) begin
      state             <= IDLE;
      packet_done       <= 1'b0;
      posting           <= 1'b0;
      reply_valid       <= 1'b0;
      build_half        <= 1'b0;
      host_learn        <= 1'b0;
      flash_outstanding <= 1'b0;
    end else begin
      packet_done <= 1'b0;
      host_learn  <= 1'b0;
      posting     <= 1'b0;
      if (posting) begin
        reply_valid <= 1'b1;
        build_half  <= !build_half;
        packet_done <= state != FLASH_REPLY_POST;
      end else if (reply_taken)
        reply_valid <= 1'b0;

      case (state)
        // Loop settings are loaded every clock here, since only the packet
        // that is taken uses them. A reply from the flash controller goes
        // first, so its command slot is free before the next packet is seen.
        IDLE: begin
          failed     <= 1'b0;
          error_code <= packet_kind == KIND_ERROR ? packet_error : 3'(ERROR_REFUSED);
          case (packet_type)
            REGISTER_WRITE: last_index <= 8'(packet_length[9:3]) - 8'd1;
            REGISTER_READ:  last_index <= 8'(packet_length[8:2]) - 8'd1;
            default:        last_index <= packet_length[9:2] - 8'd1;
          endcase

          if (flash_reply_first)
            state <= FLASH_REPLY;
          else if (starting) begin
            if (packet_kind == KIND_ARP) begin
              if (!reply_valid) begin
                state   <= ARP_POST;
                posting <= 1'b1;
              end
            end else if (packet_kind == KIND_ERROR) begin
              if (!reply_valid) begin
                state   <= ERROR_POST;
                posting <= 1'b1;
              end
            end else
              case (packet_type)
                REGISTER_WRITE:
                  if (!reply_valid) begin
                    host_learn <= 1'b1;
                    state      <= WRITE_FETCH_ADDRESS;
                  end
                REGISTER_READ:
                  if (!reply_valid)
                    state <= READ_FETCH;
                MARKER_LINE:
                  state <= MARKER_FETCH;
                default:
                  if (!reply_valid) begin
                    state   <= flash_outstanding ? ERROR_POST : FLASH_FETCH;
                    posting <= flash_outstanding;
                  end
              endcase
          end
        end

        ARP_POST, ERROR_POST, WRITE_POST, READ_POST:
          state <= IDLE;

        // register writes, {address, data} pairs
        WRITE_FETCH_ADDRESS:
          state <= WRITE_FETCH_DATA;

        WRITE_FETCH_DATA:
          state <= WRITE_CAPTURE;

        WRITE_CAPTURE: begin
          bus_address <= buffer_value[15:0];
          bus_outside <= upper_set;
          state       <= WRITE_ISSUE;
        end

        WRITE_ISSUE:
          state <= WRITE_BUS;

        WRITE_BUS:
          if (bus_done) begin
            failed  <= failed || bus_error;
            state   <= final_entry ? WRITE_POST : WRITE_FETCH_ADDRESS;
            posting <= final_entry;
          end

        // register reads, the address word is echoed as received
        READ_FETCH:
          state <= READ_WAIT;

        READ_WAIT:
          state <= READ_CAPTURE;

        READ_CAPTURE: begin
          bus_address <= buffer_value[15:0];
          bus_outside <= upper_set;
          echo_word   <= buffer_data;
          state       <= READ_ISSUE;
        end

        READ_ISSUE:
          state <= READ_BUS;

        READ_BUS:
          if (bus_done) begin
            failed <= failed || bus_error;
            state  <= READ_VALUE;
          end

        READ_VALUE: begin
          state   <= final_entry ? READ_POST : READ_FETCH;
          posting <= final_entry;
        end

        // marker beats
        MARKER_FETCH:
          state <= MARKER_WAIT;

        MARKER_WAIT:
          state <= MARKER_BEAT;

        MARKER_BEAT:
          if (marker_room && final_entry)
            state <= MARKER_DRAIN;

        MARKER_DRAIN:
          if (stage_count == '0) begin
            packet_done <= 1'b1;
            state       <= IDLE;
          end

        // flash command words 0 to 2, then the command, then the page
        FLASH_FETCH: begin
          case (index)
            8'd2:    flash_address <= buffer_value;
            8'd3:    flash_length  <= buffer_value;
            default: flash_crc     <= buffer_value;
          endcase
          if (index == 8'd3)
            key_wrong <= packet_type[1:0] == FLASH_REBOOT && key_byte != '1;
          if (index == 8'd4) begin
            if (key_wrong) begin
              error_code <= 3'(ERROR_LENGTH);
              state      <= ERROR_POST;
              posting    <= 1'b1;
            end else
              state <= FLASH_ISSUE;
          end
        end

        FLASH_ISSUE:
          state <= FLASH_COMMAND;

        FLASH_COMMAND:
          if (command_taken) begin
            flash_outstanding <= 1'b1;
            flash_type        <= packet_type[1:0];
            flash_mac         <= packet_mac;
            flash_ip          <= packet_ip;
            flash_port        <= packet_port;
            flash_sequence    <= packet_sequence;
            if (packet_type[1:0] == FLASH_PROGRAM)
              state <= FLASH_DATA_FETCH;
            else begin
              packet_done <= 1'b1;
              state       <= IDLE;
            end
          end

        FLASH_DATA_FETCH:
          state <= FLASH_DATA_WAIT;

        FLASH_DATA_WAIT:
          state <= FLASH_DATA_LOAD;

        FLASH_DATA_LOAD:
          state <= FLASH_DATA;

        FLASH_DATA:
          if (data_taken) begin
            if (flash_data_last) begin
              packet_done <= 1'b1;
              state       <= IDLE;
            end else
              state <= FLASH_DATA_FETCH;
          end

        // flash reply, status then the computed CRC
        FLASH_REPLY: begin
          state   <= FLASH_REPLY_POST;
          posting <= 1'b1;
        end

        FLASH_REPLY_POST: begin
          flash_outstanding <= 1'b0;
          state             <= IDLE;
        end

        default:
          state <= IDLE;
      endcase
    end

endmodule
