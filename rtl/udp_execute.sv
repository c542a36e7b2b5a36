// Request executor of udp_core on clk_sys.
// It takes one packet at a time from the parser and carries it out: register
// writes and reads over the register bus, marker lines to the marker port
// and flash commands to the flash controller. Marker words stream from the
// receive buffer a beat a clock, and a beat the port does not take stalls
// the buffer's read pipeline. A reply's payload is built in
// one half of the reply buffer and its header is posted to the transmitter,
// and a new reply is started only once the previous one has been taken, so
// the half being built is never the half being sent. A flash reply arrives
// later from the flash controller and goes back to the requester kept here.
module udp_execute (
  input  logic        clk,
  input  logic        rst,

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
    WRITE_FETCH_ADDRESS, WRITE_FETCH_DATA, WRITE_CAPTURE, WRITE_BUS, WRITE_POST,
    READ_FETCH, READ_WAIT, READ_CAPTURE, READ_BUS, READ_VALUE, READ_POST,
    MARKER_FETCH, MARKER_WAIT, MARKER_BEAT,
    FLASH_FETCH, FLASH_COMMAND, FLASH_DATA_FETCH, FLASH_DATA_WAIT, FLASH_DATA,
    FLASH_REPLY, FLASH_REPLY_POST
  } state_t;

  state_t      state;
  logic [8:0]  word;
  logic [7:0]  index, last_index, last_less_one, last_less_two;
  logic        failed;
  logic [2:0]  error_code;
  logic [31:0] buffer_value, bus_value;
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

  logic flash_reply_first, starting, bus_skip, entry_done, entry_failed;
  logic final_entry, before_final, final_page_word, advance, key_good, posting;
  logic stream_read, command_fetch;

  assign flash_reply_first = flash_reply_valid && !reply_valid;
  assign starting          = state == IDLE && packet_valid && !packet_done && !flash_reply_first;
  assign buffer_value      = swap(buffer_data);

  // Marker words are read two ahead of the beat on the port. Each beat
  // taken reads the next word and moves the buffer's output register, and
  // a beat left waiting holds both.
  always_comb begin
    stream_read = 1'b0;
    case (state)
      MARKER_FETCH, MARKER_WAIT:
        stream_read = 1'b1;
      MARKER_BEAT:
        if (marker_ready) begin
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

  // handshakes
  assign reg_write      = state == WRITE_BUS;
  assign reg_address    = bus_address;
  assign reg_write_data = buffer_value;
  assign bus_skip       = bus_outside;
  assign reg_valid      = (state == WRITE_BUS || state == READ_BUS) && !bus_skip && !rst;
  assign entry_done     = bus_skip || reg_ready;
  assign entry_failed   = bus_skip || reg_error;

  assign marker_valid    = state == MARKER_BEAT && !rst;
  assign marker_tag      = packet_frame;
  assign marker_line     = packet_line;
  assign marker_x        = packet_x;
  assign marker_sequence = packet_sequence;
  assign marker_length   = packet_length;
  assign marker_data     = buffer_data;
  assign marker_last     = final_entry;

  assign flash_command_valid = state == FLASH_COMMAND && !rst;
  assign flash_command       = packet_type[1:0];
  assign flash_data_valid    = state == FLASH_DATA && !rst;
  assign flash_data          = buffer_data;
  assign flash_data_last     = final_page_word;
  assign flash_reply_ready   = state == FLASH_REPLY_POST && !rst;

  assign host_learn_mac  = packet_mac;
  assign host_learn_ip   = packet_ip;
  assign host_learn_port = packet_port;

  // Buffer word and entry index. The index tests are registered a clock
  // ahead. Marker beats can advance the index every clock, so the test for
  // the entry after the current one is kept as well and taken on a beat.
  assign advance = (state == WRITE_BUS && entry_done) || state == READ_VALUE || state == FLASH_FETCH ||
                   (state == MARKER_BEAT && stream_read) || (state == FLASH_DATA && flash_data_ready);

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
      IDLE:        reply_data <= swap(flash_reply_refused ? ERROR_REFUSED : flash_reply_status);
      ERROR_POST:  reply_data <= swap(32'(error_code));
      WRITE_POST:  reply_data <= swap(failed ? ERROR_ADDRESS : '0);
      READ_BUS:    reply_data <= buffer_data;
      READ_VALUE:  reply_data <= swap(bus_value);
      default:     reply_data <= swap(flash_reply_crc);
    endcase
  end

  always_ff @(posedge clk)
    if (rst)
      reply_write <= 1'b0;
    else
      reply_write <= (state == IDLE && flash_reply_first) || state == ERROR_POST || state == WRITE_POST ||
                     (state == READ_BUS && entry_done) || state == READ_VALUE || state == FLASH_REPLY;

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
          reply_type   <= flash_reply_refused ? ERROR_REPLY : {6'b1011_00, flash_type};
          reply_flags  <= flash_reply_refused ? 16'(ERROR_REFUSED) : '0;
          reply_length <= !flash_reply_refused && flash_type == FLASH_CHECK ? 10'd8 : 10'd4;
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
          bus_outside <= buffer_value[31:16] != '0;
          state       <= WRITE_BUS;
        end

        WRITE_BUS:
          if (entry_done) begin
            failed  <= failed || entry_failed;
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
          bus_outside <= buffer_value[31:16] != '0;
          state       <= READ_BUS;
        end

        // The value follows the bus while the access waits, so what stays
        // is the value of the clock that ends it.
        READ_BUS: begin
          bus_value <= bus_skip ? '0 : reg_read_data;
          if (entry_done) begin
            failed <= failed || entry_failed;
            state  <= READ_VALUE;
          end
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
          if (marker_ready && marker_last) begin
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
          if (index == 8'd2)
            key_good <= buffer_value == REBOOT_KEY;
          if (index == 8'd4) begin
            if (packet_type[1:0] == FLASH_REBOOT && !key_good) begin
              error_code <= 3'(ERROR_LENGTH);
              state      <= ERROR_POST;
              posting    <= 1'b1;
            end else
              state <= FLASH_COMMAND;
          end
        end

        FLASH_COMMAND:
          if (flash_command_ready) begin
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
          state <= FLASH_DATA;

        FLASH_DATA:
          if (flash_data_ready) begin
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
