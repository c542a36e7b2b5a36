// Configuration flash controller on clk_sys, single-bit SPI in mode 0.
// It carries out one FLASH_ERASE, FLASH_PROGRAM, FLASH_CHECK or FLASH_REBOOT
// command at a time and answers each with one reply. Erase and program are
// preceded by a write enable and followed by polling the status register,
// a check reads the range back through a bit-serial CRC-32, and a reboot
// drives PROGRAM_N low once its reply has left the transmitter. After every
// reset we wait for the flash to finish any operation a reset has cut and
// clear its write enable latch before taking commands. A command and each
// page word are taken into registers at the port, and a command is checked
// there over three clocks before the controller acts on it.
module flash_ctrl #(
  // clk_sys clocks per SPI clock, even and at least 4 (31.25 MHz at 4)
  parameter int CLOCK_DIVIDE = 4,
  // status polls before an erase or program is given up (about 5.6 s at 4)
  parameter int POLL_LIMIT = 1 << 23,
  // clk_sys clocks from the reboot reply leaving to PROGRAM_N (8.2 us)
  parameter int REBOOT_DELAY = 1024
) (
  input  logic        clk,
  input  logic        rst,

  // commands from udp_core
  input  logic        command_valid,
  output logic        command_ready,
  input  logic [1:0]  command,
  input  logic [31:0] command_address,
  input  logic [31:0] command_length,
  input  logic [31:0] command_crc,

  // FLASH_PROGRAM page, 64 beats, first byte in bits 7:0
  input  logic        page_valid,
  output logic        page_ready,
  input  logic [31:0] page_data,
  input  logic        page_last,

  // reply to udp_core, and the pulse when it has been sent
  output logic        reply_valid,
  input  logic        reply_ready,
  output logic        reply_refused,
  output logic [31:0] reply_status,
  output logic [31:0] reply_crc,
  input  logic        reply_sent,

  // FLASH_STATUS: bit 0 busy, bit 1 last check passed, bit 2 last command refused
  output logic [2:0]  status,

  // pins; flash_clk goes to USRMCLK
  output logic        flash_cs_n,
  output logic        flash_clk,
  output logic [3:0]  flash_d_out,
  output logic [3:0]  flash_d_oe,
  input  logic [3:0]  flash_d_in,
  output logic        reconfigure
);

  localparam int PHASE_BITS  = $clog2(CLOCK_DIVIDE);
  localparam int GAP_CYCLES  = 16;
  localparam int POLL_BITS   = $clog2(POLL_LIMIT);
  localparam int DELAY_BITS  = $clog2(REBOOT_DELAY);

  if (CLOCK_DIVIDE < 4 || CLOCK_DIVIDE % 4 != 0 || CLOCK_DIVIDE != 2 ** PHASE_BITS) begin : g_divide_check
    $error("CLOCK_DIVIDE must be a power of two, at least 4");
  end

  localparam logic [1:0] COMMAND_ERASE   = 2'd0;
  localparam logic [1:0] COMMAND_PROGRAM = 2'd1;
  localparam logic [1:0] COMMAND_CHECK   = 2'd2;
  localparam logic [1:0] COMMAND_REBOOT  = 2'd3;

  localparam logic [31:0] REBOOT_KEY      = 32'h5245_424F;
  localparam logic [31:0] CRC_POLYNOMIAL  = 32'hEDB8_8320;

  localparam logic [7:0] OPCODE_WRITE_ENABLE  = 8'h06;
  localparam logic [7:0] OPCODE_WRITE_DISABLE = 8'h04;
  localparam logic [7:0] OPCODE_READ_STATUS   = 8'h05;
  localparam logic [7:0] OPCODE_SECTOR_ERASE  = 8'hD8;
  localparam logic [7:0] OPCODE_PAGE_PROGRAM  = 8'h02;
  localparam logic [7:0] OPCODE_READ          = 8'h03;

  // reply status codes
  localparam logic [1:0] STATUS_DONE     = 2'd0;
  localparam logic [1:0] STATUS_MISMATCH = 2'd1;
  localparam logic [1:0] STATUS_TIMEOUT  = 2'd2;

  typedef enum logic [3:0] {
    INIT_POLL,
    INIT_DISABLE,
    IDLE,
    PAGE,
    ENABLE,
    ERASE,
    PROGRAM,
    POLL,
    READ,
    CRC_WAIT,
    SETTLE,
    REPLY,
    REPLY_WAIT,
    REBOOT_WAIT
  } state_t;

  typedef enum logic [1:0] {
    SPI_IDLE,
    SPI_SHIFT,
    SPI_TAIL,
    SPI_GAP
  } spi_state_t;

  state_t      state;
  spi_state_t  spi_state;
  logic [1:0]  operation;
  logic [23:0] operation_address;
  logic [24:0] operation_length;
  logic [31:0] operation_crc;
  logic        operation_refused;
  logic [1:0]  result;
  logic [POLL_BITS-1:0]  poll_count;
  logic                  poll_expired;
  logic [DELAY_BITS-1:0] delay_count;

  // command at the port
  logic        command_held, command_take, command_use, command_refuse, command_checked;
  logic [1:0]  held_command;
  logic        reply_taken;

  // The port registers clear on rst itself, and everything else resets
  // from this copy a clock later, so that the reset passes no logic on its
  // way in.
  logic rst_local;

  always_ff @(posedge clk)
    rst_local <= rst;

  // SPI transaction requested by the state
  logic        spi_start, spi_done;
  logic [7:0]  spi_opcode;
  logic        spi_address, spi_page;
  logic [24:0] spi_payload;

  always_comb begin
    spi_opcode  = OPCODE_READ_STATUS;
    spi_address = 1'b0;
    spi_page    = 1'b0;
    spi_payload = 25'd1;
    case (state)
      INIT_DISABLE: begin
        spi_opcode  = OPCODE_WRITE_DISABLE;
        spi_payload = '0;
      end
      ENABLE: begin
        spi_opcode  = OPCODE_WRITE_ENABLE;
        spi_payload = '0;
      end
      ERASE: begin
        spi_opcode  = OPCODE_SECTOR_ERASE;
        spi_address = 1'b1;
        spi_payload = '0;
      end
      PROGRAM: begin
        spi_opcode  = OPCODE_PAGE_PROGRAM;
        spi_address = 1'b1;
        spi_page    = 1'b1;
        spi_payload = 25'd256;
      end
      READ: begin
        spi_opcode  = OPCODE_READ;
        spi_address = 1'b1;
        spi_payload = operation_length;
      end
      default: ;
    endcase
  end

  // Every state that talks to the flash raises spi_request as it is entered.
  logic spi_request;

  assign spi_start = spi_request && spi_state == SPI_IDLE;

  // SPI engine

  // One bit takes CLOCK_DIVIDE clocks: the clock falls as the bit starts,
  // D0 changes a quarter in, the clock rises halfway, and D1 is sampled
  // at the very end, as late as the flash output allows.
  localparam int DRIVE_PHASE = CLOCK_DIVIDE / 4 - 1;
  localparam int RISE_PHASE  = CLOCK_DIVIDE / 2 - 1;
  localparam int LAST_PHASE  = CLOCK_DIVIDE - 1;

  logic [PHASE_BITS-1:0] phase;
  logic [2:0]            bit_index;
  logic [7:0]            shift_out, shift_in;
  logic [23:0]           address_shift;
  logic [1:0]            address_left;
  logic [24:0]           payload_left;
  logic                  payload_now, page_now;
  logic                  received, transaction, clock_recent;
  logic [5:0]            wait_count;
  logic                  waited;
  logic [7:0]            page_pointer;
  logic [15:0]           page_half;
  logic [7:0]            page_byte, next_byte;
  logic                  more_bytes, bit_end, byte_end;

  // The wait counter runs down to -1, so its sign bit ends a wait.
  assign waited    = wait_count[5];
  assign page_byte = page_pointer[0] ? page_half[15:8] : page_half[7:0];

  // Byte decisions come once in 8 x CLOCK_DIVIDE clocks, so what they need
  // is registered a clock ahead. The next byte follows the page pointer
  // through the page buffer's two clocks and settles well before its turn.
  always_ff @(posedge clk) begin
    more_bytes <= address_left != '0 || payload_left != '0;
    bit_end    <= spi_state == SPI_SHIFT && phase == PHASE_BITS'(LAST_PHASE - 1);
    byte_end   <= spi_state == SPI_SHIFT && phase == PHASE_BITS'(LAST_PHASE - 1) && bit_index == 3'd7;
    next_byte  <= address_left != '0 ? address_shift[23:16] : page_now ? page_byte : 8'h00;
  end

  // A reset brings the clock down first and raises chip select two clocks
  // later, so a command cut by it still ends in SPI mode 0 at the pins.
  always_ff @(posedge clk)
    clock_recent <= flash_clk;

  always_ff @(posedge clk)
    if (rst_local) begin
      spi_state   <= SPI_GAP;
      wait_count  <= 6'(GAP_CYCLES - 2);
      flash_clk   <= 1'b0;
      if (!flash_clk && !clock_recent)
        flash_cs_n <= 1'b1;
      spi_done    <= 1'b0;
      received    <= 1'b0;
      transaction <= 1'b0;
    end else begin
      spi_done <= 1'b0;
      received <= 1'b0;

      case (spi_state)
        SPI_IDLE:
          if (spi_start) begin
            transaction   <= 1'b1;
            flash_cs_n    <= 1'b0;
            shift_out     <= spi_opcode;
            address_shift <= operation_address;
            address_left  <= spi_address ? 2'd3 : 2'd0;
            payload_left  <= spi_payload;
            payload_now   <= 1'b0;
            page_now      <= spi_page;
            page_pointer  <= '0;
            bit_index     <= '0;
            phase         <= '0;
            spi_state     <= SPI_SHIFT;
          end

        SPI_SHIFT: begin
          phase <= phase + 1'b1;
          if (phase == PHASE_BITS'(RISE_PHASE))
            flash_clk <= 1'b1;
          if (bit_end) begin
            flash_clk <= 1'b0;
            shift_in  <= {shift_in[6:0], flash_d_in[1]};
            bit_index <= bit_index + 3'd1;
            shift_out <= {shift_out[6:0], 1'b0};
            if (byte_end) begin
              received <= payload_now;
              if (!more_bytes) begin
                wait_count <= 6'(CLOCK_DIVIDE / 2 - 2);
                spi_state  <= SPI_TAIL;
              end else begin
                shift_out <= next_byte;
                if (address_left != '0) begin
                  address_left  <= address_left - 2'd1;
                  address_shift <= {address_shift[15:0], 8'h00};
                end else begin
                  payload_left <= payload_left - 25'd1;
                  payload_now  <= 1'b1;
                  if (page_now)
                    page_pointer <= page_pointer + 8'd1;
                end
              end
            end
          end
        end

        // chip select stays low for half a bit after the last clock
        SPI_TAIL:
          if (waited) begin
            flash_cs_n <= 1'b1;
            wait_count <= 6'(GAP_CYCLES - 2);
            spi_state  <= SPI_GAP;
          end else
            wait_count <= wait_count - 6'd1;

        SPI_GAP: begin
          flash_cs_n <= 1'b1;
          if (waited) begin
            spi_done    <= transaction;
            transaction <= 1'b0;
            spi_state   <= SPI_IDLE;
          end else
            wait_count <= wait_count - 6'd1;
        end

        default:
          spi_state <= SPI_IDLE;
      endcase
    end

  // D0 carries commands, D2 (WP_N) and D3 (HOLD_N) are held high
  always_ff @(posedge clk)
    if (rst_local)
      flash_d_out <= 4'b1100;
    else if (spi_state == SPI_SHIFT && phase == PHASE_BITS'(DRIVE_PHASE))
      flash_d_out[0] <= shift_out[7];

  assign flash_d_oe = 4'b1101;

  // only D1 is read in single-bit mode
  logic unused_inputs;
  assign unused_inputs = ^{flash_d_in[3:2], flash_d_in[0]};

  // page buffer

  // The page is kept as 128 half words in one EBR, read through its output
  // register. A beat waits in a register at the port and is written in two
  // clocks, and a byte is picked from the half word addressed by the byte
  // about to be sent, which settles long before the next byte starts.
  logic        page_half_select;
  logic [5:0]  page_beat;
  logic        page_write, page_take, page_discard, page_done;
  logic [6:0]  page_write_address;
  logic [15:0] page_write_data;
  logic        beat_held, beat_last, beat_use;
  logic [31:0] beat_data;

  assign page_take          = page_valid && page_ready;
  assign page_write         = state == PAGE && beat_held && !operation_refused;
  assign page_write_address = {page_beat, page_half_select};
  assign page_write_data    = page_half_select ? beat_data[31:16] : beat_data[15:0];
  assign beat_use           = beat_held && (page_discard || (state == PAGE && (page_half_select || operation_refused)));

  always_ff @(posedge clk)
    if (page_take) begin
      beat_data <= page_data;
      beat_last <= page_last;
    end

`ifdef SYNTHESIS
  logic [17:0] page_read_data;

  assign page_half = page_read_data[15:0];

  // 1024 x 18, port A writes, port B reads through its output register
  DP16KD #(
    .DATA_WIDTH_A(18), .DATA_WIDTH_B(18),
    .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
    .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
    .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
    .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
    .GSR("DISABLED")
  ) page_ram (
    .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(page_write), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .ADA13(1'b0), .ADA12(1'b0), .ADA11(1'b0), .ADA10(page_write_address[6]),
    .ADA9(page_write_address[5]), .ADA8(page_write_address[4]), .ADA7(page_write_address[3]),
    .ADA6(page_write_address[2]), .ADA5(page_write_address[1]), .ADA4(page_write_address[0]),
    .ADA3(1'b0), .ADA2(1'b0), .ADA1(1'b1), .ADA0(1'b1),
    .DIA17(1'b0), .DIA16(1'b0), .DIA15(page_write_data[15]), .DIA14(page_write_data[14]),
    .DIA13(page_write_data[13]), .DIA12(page_write_data[12]), .DIA11(page_write_data[11]),
    .DIA10(page_write_data[10]), .DIA9(page_write_data[9]), .DIA8(page_write_data[8]),
    .DIA7(page_write_data[7]), .DIA6(page_write_data[6]), .DIA5(page_write_data[5]),
    .DIA4(page_write_data[4]), .DIA3(page_write_data[3]), .DIA2(page_write_data[2]),
    .DIA1(page_write_data[1]), .DIA0(page_write_data[0]),
    .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
    .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),
    .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .ADB13(1'b0), .ADB12(1'b0), .ADB11(1'b0), .ADB10(page_pointer[7]),
    .ADB9(page_pointer[6]), .ADB8(page_pointer[5]), .ADB7(page_pointer[4]), .ADB6(page_pointer[3]),
    .ADB5(page_pointer[2]), .ADB4(page_pointer[1]),
    .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
    .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
    .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
    .DOB17(page_read_data[17]), .DOB16(page_read_data[16]), .DOB15(page_read_data[15]),
    .DOB14(page_read_data[14]), .DOB13(page_read_data[13]), .DOB12(page_read_data[12]),
    .DOB11(page_read_data[11]), .DOB10(page_read_data[10]), .DOB9(page_read_data[9]),
    .DOB8(page_read_data[8]), .DOB7(page_read_data[7]), .DOB6(page_read_data[6]),
    .DOB5(page_read_data[5]), .DOB4(page_read_data[4]), .DOB3(page_read_data[3]),
    .DOB2(page_read_data[2]), .DOB1(page_read_data[1]), .DOB0(page_read_data[0])
  );
`else
  logic [15:0] page_memory [128];
  logic [15:0] page_array;

  always_ff @(posedge clk) begin
    if (page_write)
      page_memory[page_write_address] <= page_write_data;
    page_array <= page_memory[page_pointer[7:1]];
    page_half  <= page_array;
  end
`endif

  always_ff @(posedge clk)
    if (rst_local) begin
      page_half_select <= 1'b0;
      page_beat        <= '0;
      page_discard     <= 1'b0;
      page_done        <= 1'b0;
    end else begin
      page_done <= state == PAGE && beat_use && beat_last;
      if (page_write)
        page_half_select <= !page_half_select;
      if (beat_use)
        page_beat <= beat_last ? '0 : page_beat + 6'd1;
      if (page_discard && beat_use && beat_last)
        page_discard <= 1'b0;
      if (command_refuse && held_command == COMMAND_PROGRAM)
        page_discard <= 1'b1;
    end

  // check CRC

  // CRC-32 of IEEE 802.3, reflected, one bit a clock from the low bit of
  // each byte read; a byte takes 8 clocks of the 8 x CLOCK_DIVIDE it
  // needs on the wire.
  logic [31:0] crc;
  logic [7:0]  crc_byte;
  logic [3:0]  crc_bits;

  always_ff @(posedge clk)
    if (rst_local)
      crc_bits <= '0;
    else if (received && state == READ) begin
      crc_byte <= shift_in;
      crc_bits <= 4'd8;
    end else if (crc_bits != '0) begin
      crc      <= (crc >> 1) ^ (crc[0] ^ crc_byte[0] ? CRC_POLYNOMIAL : '0);
      crc_byte <= crc_byte >> 1;
      crc_bits <= crc_bits - 4'd1;
    end else if (state == IDLE)
      crc <= '1;

  // commands

  // A command waits in these registers until the controller uses it. Its
  // checks settle over three clocks behind the registers, and checking
  // follows the take by the same three clocks.
  logic [31:0] held_address, held_length, held_crc;
  logic [2:0]  checking;

  assign command_take = command_valid && command_ready;

  always_ff @(posedge clk)
    if (command_take) begin
      held_command <= command;
      held_address <= command_address;
      held_length  <= command_length;
      held_crc     <= command_crc;
    end

  logic [25:0] range_end;
  logic        high_clear, protected_range, key_match, length_zero, range_past_end, held_refused;

  always_ff @(posedge clk) begin
    range_end       <= 26'(held_address[23:0]) + 26'(held_length[24:0]);
    high_clear      <= held_address[31:24] == '0 && held_length[31:25] == '0;
    protected_range <= held_address[31:23] != '0;
    key_match       <= held_address == REBOOT_KEY;
    length_zero     <= held_length == '0;
    range_past_end  <= !high_clear || range_end > 26'h100_0000;
    case (held_command)
      COMMAND_ERASE, COMMAND_PROGRAM: held_refused <= protected_range;
      COMMAND_CHECK:                  held_refused <= range_past_end;
      default:                        held_refused <= !key_match;
    endcase
  end

  always_ff @(posedge clk)
    if (rst_local) begin
      checking        <= '0;
      command_checked <= 1'b0;
    end else begin
      checking        <= {checking[1:0], command_take};
      command_checked <= (command_checked && !command_use) || checking[2];
    end

  // A command that arrives while another runs is answered with a refusal
  // of its own, in the reply slot the running command is not using.
  logic refuse_pending;

  assign command_use    = command_checked && !refuse_pending && !page_discard;
  assign command_refuse = command_use && state != IDLE;

  always_ff @(posedge clk)
    if (rst_local) begin
      state             <= INIT_POLL;
      spi_request       <= 1'b1;
      poll_count        <= '0;
      operation_refused <= 1'b0;
    end else begin
      if (spi_start)
        spi_request <= 1'b0;

      case (state)
        // a cut erase or program is let finish, then the write enable is cleared
        INIT_POLL:
          if (spi_done) begin
            poll_count  <= poll_count + 1'b1;
            spi_request <= 1'b1;
            if (!shift_in[0] || poll_expired)
              state <= INIT_DISABLE;
          end

        INIT_DISABLE:
          if (spi_done)
            state <= IDLE;

        IDLE:
          if (command_use) begin
            operation         <= held_command;
            operation_length  <= held_length[24:0];
            operation_crc     <= held_crc;
            operation_refused <= held_refused;
            result            <= STATUS_DONE;
            poll_count        <= '0;
            case (held_command)
              COMMAND_ERASE:   operation_address <= {held_address[23:16], 16'h0000};
              COMMAND_PROGRAM: operation_address <= {held_address[23:8], 8'h00};
              default:         operation_address <= held_address[23:0];
            endcase
            if (held_command == COMMAND_PROGRAM)
              state <= PAGE;
            else if (held_refused || held_command == COMMAND_REBOOT)
              state <= REPLY;
            else if (held_command == COMMAND_CHECK && length_zero)
              state <= CRC_WAIT;
            else begin
              spi_request <= 1'b1;
              state       <= held_command == COMMAND_CHECK ? READ : ENABLE;
            end
          end

        PAGE:
          if (page_done) begin
            spi_request <= !operation_refused;
            state       <= operation_refused ? REPLY : ENABLE;
          end

        ENABLE:
          if (spi_done) begin
            spi_request <= 1'b1;
            state       <= operation == COMMAND_ERASE ? ERASE : PROGRAM;
          end

        ERASE, PROGRAM:
          if (spi_done) begin
            spi_request <= 1'b1;
            state       <= POLL;
          end

        POLL:
          if (spi_done) begin
            poll_count <= poll_count + 1'b1;
            if (!shift_in[0])
              state <= REPLY;
            else if (poll_expired) begin
              result <= STATUS_TIMEOUT;
              state  <= REPLY;
            end else
              spi_request <= 1'b1;
          end

        READ:
          if (spi_done)
            state <= CRC_WAIT;

        // crc_match follows the CRC a clock late
        CRC_WAIT:
          if (crc_bits == '0)
            state <= SETTLE;

        SETTLE:
          state <= REPLY;

        REPLY:
          if (!reply_valid)
            state <= REPLY_WAIT;

        // the reply taken at the port reaches here a clock later
        REPLY_WAIT:
          if (reply_taken)
            state <= operation == COMMAND_REBOOT && !operation_refused ? REBOOT_WAIT : IDLE;

        default: ;
      endcase
    end

  // a poll takes far more than the clock this compare is late by
  always_ff @(posedge clk)
    poll_expired <= poll_count == POLL_BITS'(POLL_LIMIT - 1);

  // A check of no bytes compares the CRC of nothing, 0x00000000.
  logic       crc_match, reply_main, reply_load, reply_check;
  logic [1:0] reply_code;

  always_ff @(posedge clk)
    crc_match <= ~crc == operation_crc;

  assign reply_main  = state == REPLY;
  assign reply_load  = !reply_valid && (reply_main || refuse_pending);
  assign reply_check = reply_main && operation == COMMAND_CHECK && !operation_refused;
  assign reply_code  = !reply_main || operation_refused ? STATUS_DONE :
                       operation == COMMAND_CHECK ? (crc_match ? STATUS_DONE : STATUS_MISMATCH) : result;

  always_ff @(posedge clk)
    if (reply_load) begin
      reply_refused <= !reply_main || operation_refused;
      reply_status  <= 32'(reply_code);
      reply_crc     <= reply_check ? ~crc : '0;
    end

  always_ff @(posedge clk)
    if (rst_local) begin
      reply_taken    <= 1'b0;
      refuse_pending <= 1'b0;
      status         <= '0;
    end else begin
      reply_taken <= reply_valid && reply_ready;
      status[0]   <= state != IDLE || command_held;
      if (command_refuse)
        refuse_pending <= 1'b1;

      if (reply_load) begin
        status[2] <= !reply_main || operation_refused;
        if (!reply_main)
          refuse_pending <= 1'b0;
        else if (operation == COMMAND_CHECK && !operation_refused)
          status[1] <= crc_match;
      end
    end

  // Port handshakes. A ready is the room of the register behind it, and
  // reply_valid falls on its own ready. These registers clear
  // asynchronously, so that no port offers or accepts a transfer in any
  // part of a reset.
  // port_open rises in the first clock after a reset, so that a ready held
  // low by the reset does not read as a command or a page word held. The
  // terms without the port's handshake are kept apart, so that the
  // handshake enters only the last gate in front of each register.
  logic port_open;
  (* keep *) logic command_stays, beat_stays;

  assign command_held  = port_open && !command_ready;
  assign beat_held     = port_open && !page_ready;
  assign command_stays = command_held && !command_use;
  assign beat_stays    = beat_held && !beat_use;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      port_open     <= 1'b0;
      command_ready <= 1'b0;
      page_ready    <= 1'b0;
      reply_valid   <= 1'b0;
    end else begin
      port_open     <= 1'b1;
      command_ready <= !(command_stays || command_take);
      page_ready    <= !(beat_stays || page_take);
      reply_valid   <= reply_load || (reply_valid && !reply_ready);
    end
  /* verilator lint_on SYNCASYNCNET */

  // reboot
  always_ff @(posedge clk)
    if (rst_local) begin
      reconfigure <= 1'b0;
      delay_count <= '0;
    end else if (state == REBOOT_WAIT) begin
      if (reply_sent || delay_count != '0)
        delay_count <= delay_count + 1'b1;
      if (delay_count == DELAY_BITS'(REBOOT_DELAY - 1))
        reconfigure <= 1'b1;
    end

endmodule
