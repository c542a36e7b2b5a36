// Result formatter: converged frames from the scheduler to RESULT_LINE and FRAME_STATUS packets.
// Three frame slots hold what the packets need. A reader picks the frame of
// each next packet (a flagged frame's status first, then timely before
// overdue, then the older frame), queues the packet and reads its words from
// the result buffer into a block RAM ring through the arbiter's result
// ports, so packets are read well ahead of the link. A sender hands each
// queued packet to udp_core once all its words are in the ring, and the
// FRAME_STATUS packet follows a frame's last result packet, or goes alone
// for a flagged frame. Every port is driven by a register and every input
// reaches one within two gates, so requests, read words, beats and payload
// words are each taken a clock after they arrive.
module result_fmt
  import mr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // microsecond time and the overdue bound from the register file
  input  logic [31:0] time_us,
  input  logic [31:0] overdue_bound,

  // converged frames: eleven beats carrying the values of status payload
  // words 0 to 10, with the frame fields held for all of them
  input  logic        frame_valid,
  output logic        frame_ready,
  input  logic [15:0] frame_number,
  input  buffer_id_t  frame_buffer,
  input  logic [11:0] frame_width,
  input  logic [11:0] frame_height,
  input  logic        frame_residue,
  input  logic        frame_status_only,
  input  logic [31:0] frame_last_pixel_time,
  input  logic [31:0] frame_status_word,
  input  logic        frame_status_last,

  // frame results
  output logic        buffer_release,
  output buffer_id_t  buffer_release_id,
  output logic        frame_sent,
  output logic        frame_flagged,

  // memory arbiter, client 2, one port per channel
  output logic        req_valid  [2],
  input  logic        req_ready  [2],
  output logic        req_write  [2],
  output buffer_id_t  req_buffer [2],
  output logic [10:0] req_line   [2],
  output logic [8:0]  req_word   [2],
  output logic [5:0]  req_last   [2],
  output logic [31:0] wr_data    [2],
  output logic [3:0]  wr_enable  [2],
  input  logic        wr_accept  [2],
  input  logic        rd_valid   [2],
  input  logic [31:0] rd_data    [2],
  input  logic        rd_last    [2],
  input  logic        wr_done    [2],

  // packets to udp_core
  output logic        result_valid,
  input  logic        result_ready,
  output logic [7:0]  result_type,
  output logic [15:0] result_frame,
  output logic [15:0] result_sequence,
  output logic [15:0] result_line,
  output logic [15:0] result_x,
  output logic [10:0] result_length,
  output logic [15:0] result_flags,
  output logic        result_data_valid,
  input  logic        result_data_ready,
  output logic [31:0] result_data
);

  // The ring takes words 0 to 447 of the EBR, 1.75 packets of 1024 pixels,
  // and each slot keeps its status words in 16 of words 448 to 495.
  localparam int SLOTS        = 3;
  localparam int RING_WORDS   = 448;
  localparam int PACKET_DEPTH = 16;
  localparam int STATUS_WORDS = 12;

  typedef logic [1:0] slot_t;

  function automatic logic [8:0] status_address(input slot_t slot, input logic [3:0] word);
    return {3'b111, slot, word};
  endfunction

  localparam logic [7:0] RESULT_LINE  = 8'h20;
  localparam logic [7:0] FRAME_STATUS = 8'h21;

  // status payload fields are big-endian u32
  function automatic logic [31:0] swap(input logic [31:0] word);
    return {word[7:0], word[15:8], word[23:16], word[31:24]};
  endfunction

  // The reset is taken into a register of its own first, so the logic
  // behind every port leaves reset a clock after rst. The registers that
  // drive the ports take rst as well, so they are low from the clock after
  // rst rises to the clock after the logic leaves reset.
  logic reset;

  always_ff @(posedge clk)
    reset <= rst;

  // Time, bound and read returns are registered before any logic uses
  // them. Only one channel returns words at a time.
  logic [31:0] time_held, bound_held;
  logic        land_valid, land_last;
  logic [31:0] land_data;

  always_ff @(posedge clk) begin
    time_held  <= time_us;
    bound_held <= overdue_bound;
    land_valid <= !reset && (rd_valid[0] || rd_valid[1]);
    land_last  <= (rd_valid[0] && rd_last[0]) || (rd_valid[1] && rd_last[1]);
    land_data  <= rd_valid[1] ? rd_data[1] : rd_data[0];
  end

  // Frame slots, kept in flip-flops. slot_late says the frame was already
  // overdue when the scheduler handed it over (flag 6 in its first beat).
  (* ram_style = "logic" *) logic [15:0] slot_number     [SLOTS];
  (* ram_style = "logic" *) logic [31:0] slot_last_pixel [SLOTS];
  (* ram_style = "logic" *) buffer_id_t  slot_buffer     [SLOTS];
  (* ram_style = "logic" *) logic [9:0]  slot_words      [SLOTS];
  (* ram_style = "logic" *) logic [11:0] slot_height     [SLOTS];
  logic [10:0] slot_line       [SLOTS];
  logic        slot_valid       [SLOTS];
  logic        slot_ready       [SLOTS];
  logic        slot_residue     [SLOTS];
  logic        slot_status_only [SLOTS];
  logic        slot_split       [SLOTS];
  logic        slot_late        [SLOTS];
  logic        slot_half        [SLOTS];
  logic        slot_reads_done  [SLOTS];
  logic        slot_queued      [SLOTS];
  logic        slot_overdue     [SLOTS];

  // packet queue, in the order the reader issued the packets
  typedef struct packed {
    logic        status;
    slot_t       slot;
    logic        last;
    logic [10:0] line;
    logic        half;
    logic [8:0]  words;
  } packet_t;

  packet_t    queue [PACKET_DEPTH];
  logic [3:0] queue_head, queue_tail;
  logic [4:0] queue_count;
  logic       queue_push, queue_pop;
  packet_t    queue_in;

  // ring accounting
  logic [8:0] free_words, landed_words;
  logic [2:0] outstanding_bursts;
  logic       outstanding_channel;
  logic [8:0] land_address;
  logic       sender_ring_read;

  // sender handshakes
  slot_t      sending_slot;
  logic       sending_status;
  logic       slot_done;

  // Frame intake, into the free slot chosen while no frame is loading. A
  // beat's status word waits in a register for a clock without a landing
  // read word, and frame_ready is low in the clock after a beat and while
  // the word waits, so a beat is taken at most every other clock.
  logic        loading;
  slot_t       loading_slot, free_slot, beat_slot, opened_slot;
  logic [3:0]  beat_index;
  logic        beat, opening, room_for_frame, first_late;
  logic        beat_waiting, opened, finished;
  logic [3:0]  beat_position;
  logic [31:0] beat_word;

  // Kept as a net of its own, so that synthesis cannot fold the slot logic
  // in behind frame_valid, which then meets two gates on its way to
  // frame_ready.
  (* keep *) logic frame_blocked;

  assign beat           = frame_valid && frame_ready;
  assign opening        = beat && !loading;
  assign free_slot      = !slot_valid[0] ? 2'd0 : !slot_valid[1] ? 2'd1 : 2'd2;
  assign room_for_frame = loading || !slot_valid[loading_slot];
  assign frame_blocked  = !room_for_frame || (beat_waiting && land_valid);

  always_ff @(posedge clk) begin
    if (beat) begin
      beat_word     <= swap(frame_status_word);
      beat_slot     <= loading_slot;
      beat_position <= beat_index;
    end
    if (opening)
      first_late <= frame_status_word[6];
    opened      <= opening;
    opened_slot <= loading_slot;
    finished    <= beat && frame_status_last;
    if (reset) begin
      frame_ready  <= 1'b0;
      beat_waiting <= 1'b0;
      loading      <= 1'b0;
      loading_slot <= 2'd0;
      beat_index   <= '0;
      slot_valid   <= '{default: 1'b0};
      slot_ready   <= '{default: 1'b0};
    end else begin
      frame_ready  <= !beat && !frame_blocked;
      beat_waiting <= beat || (beat_waiting && land_valid);
      if (!loading && !beat)
        loading_slot <= free_slot;
      if (beat) begin
        beat_index <= frame_status_last ? '0 : beat_index + 4'd1;
        loading    <= !frame_status_last;
      end
      // a clock after the beat, while loading says enough
      if (opened)
        slot_valid[opened_slot] <= 1'b1;
      if (finished)
        slot_ready[beat_slot] <= 1'b1;
      if (slot_done) begin
        slot_valid[sending_slot] <= 1'b0;
        slot_ready[sending_slot] <= 1'b0;
      end
    end
    if (rst)
      frame_ready <= 1'b0;
  end

  // The frame fields hold for all eleven beats, so a slot takes them a
  // clock after its first. A line of more than 256 words goes out in two
  // packets, and slot_split, a clock after the words, says so.
  always_ff @(posedge clk) begin
    if (opened) begin
      slot_number[opened_slot]      <= frame_number;
      slot_buffer[opened_slot]      <= frame_buffer;
      slot_words[opened_slot]       <= frame_width[11] ? 10'd512 : 10'(frame_width[10:2]);
      slot_height[opened_slot]      <= frame_height;
      slot_residue[opened_slot]     <= frame_residue;
      slot_status_only[opened_slot] <= frame_status_only;
      slot_last_pixel[opened_slot]  <= frame_last_pixel_time;
      slot_late[opened_slot]        <= first_late;
    end
    for (int slot = 0; slot < SLOTS; slot++)
      slot_split[slot] <= slot_words[slot] > 10'd256;
  end

  // Age of each slot's frame, one slot a clock: overdue once the age
  // reaches the bound, and the latency taken when the frame asks for it.
  slot_t       age_slot, age_slot_late, latency_slot;
  logic [31:0] age;
  logic        latency_wanted;
  logic [31:0] latency;

  always_ff @(posedge clk) begin
    age_slot      <= age_slot == 2'(SLOTS - 1) ? 2'd0 : age_slot + 2'd1;
    age_slot_late <= age_slot;
    age           <= time_held - slot_last_pixel[age_slot];
    if (reset) begin
      age_slot     <= 2'd0;
      slot_overdue <= '{default: 1'b0};
    end else if (slot_ready[age_slot_late])
      slot_overdue[age_slot_late] <= age >= bound_held;
    else
      slot_overdue[age_slot_late] <= 1'b0;
  end

  // reader
  typedef enum logic [2:0] {
    PICK,
    LOAD,
    PLAN,
    PUSH,
    ISSUE
  } reader_state_t;

  // A packet is read as 64-word bursts and a shorter tail, from its first
  // word at x = 0 or 1024, so no burst crosses the end of the line.
  reader_state_t reader_state;
  slot_t         reader_slot;
  packet_t       plan;
  logic          candidate [SLOTS];
  logic [SLOTS-1:0] pick;
  slot_t         choose;
  logic [10:0]   issue_line;
  logic          issue_half;
  logic [1:0]    issue_block;
  logic [2:0]    issue_blocks;
  logic [5:0]    issue_tail;
  logic          issue_last;
  logic          room, launch, granted, issue_done;
  logic [11:0]   line_next;

  // the chosen slot's fields, taken into registers before the packet is planned
  logic [10:0]   work_line;
  logic          work_half, work_status, work_status_only;
  logic [9:0]    line_words;
  logic [11:0]   work_height;
  logic          line_split;

  // The first packet of a split line has 256 words, so the second has
  // line_words - 256 words, at most 256.
  assign line_split = line_words > 10'd256;

  // Order of the slots for the next packet, registered every clock: a
  // status-only frame first, because its one packet frees a slot at once,
  // then timely frames, then frames that became overdue in the formatter,
  // then frames that came overdue, and in each class the older frame.
  // Frame numbers only change at intake, and the queue levels the two
  // sides look at are registered as well.
  // ahead[i][j] is kept for i < j only, and the other order is its inverse.
  logic [SLOTS-1:0][SLOTS-1:0] ahead;
  logic [1:0] rank [SLOTS];
  logic queue_room, queue_filled;

  always_comb
    for (int i = 0; i < SLOTS; i++)
      rank[i] = slot_status_only[i] ? 2'd0 : !slot_overdue[i] ? 2'd1 : slot_late[i] ? 2'd3 : 2'd2;

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++)
      for (int j = i + 1; j < SLOTS; j++)
        ahead[i][j] <= rank[i] < rank[j] || (rank[i] == rank[j] && 16'(slot_number[i] - slot_number[j]) >= 16'h8000);
    queue_room   <= queue_count < 5'(PACKET_DEPTH - 2);
    queue_filled <= queue_count != '0;
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++)
      candidate[i] = slot_ready[i] && !slot_queued[i];
    for (int i = 0; i < SLOTS; i++) begin
      pick[i] = candidate[i];
      for (int j = 0; j < SLOTS; j++)
        if (j != i && candidate[j] && !(i < j ? ahead[i][j] : !ahead[j][i]))
          pick[i] = 1'b0;
    end
    choose = pick[0] ? 2'd0 : pick[1] ? 2'd1 : 2'd2;
  end

  // A request is raised from registers and held until its handshake. The
  // grant is counted a clock later, and the next request waits for that,
  // so a burst is requested at most every third clock. Two bursts of room
  // are asked for, so the room seen a clock late is still enough.
  assign room       = free_words[8:7] != '0;
  assign launch     = reader_state == ISSUE && !req_valid[0] && !req_valid[1] && !granted && room &&
                      (outstanding_bursts == '0 || outstanding_channel == issue_line[0]);
  assign issue_done = issue_blocks == '0 || (issue_blocks == 3'd1 && issue_tail == '0);
  assign line_next  = 12'(work_line) + 12'd1;

  assign queue_push = reader_state == PUSH;

  always_comb begin
    queue_in   = '0;
    queue_in.slot = reader_slot;
    if (work_status) begin
      queue_in.status = 1'b1;
      queue_in.line   = work_status_only ? '0 : work_height[10:0];
      queue_in.words  = 9'(STATUS_WORDS);
    end else begin
      queue_in.line  = work_line;
      queue_in.half  = work_half;
      queue_in.words = !line_split ? line_words[8:0] : work_half ? {line_words[9], line_words[7:0]} : 9'd256;
      queue_in.last  = line_next == work_height && (work_half || !line_split);
    end
  end

  always_ff @(posedge clk)
    if (reset) begin
      reader_state    <= PICK;
      slot_queued     <= '{default: 1'b0};
      slot_line       <= '{default: '0};
      slot_half       <= '{default: 1'b0};
      slot_reads_done <= '{default: 1'b0};
    end else begin
      case (reader_state)
        // room for a result packet and the status packet behind it
        PICK:
          if (pick != '0 && queue_room) begin
            reader_slot  <= choose;
            reader_state <= LOAD;
          end

        LOAD: begin
          work_line        <= slot_line[reader_slot];
          work_half        <= slot_half[reader_slot];
          work_status      <= slot_status_only[reader_slot] || slot_reads_done[reader_slot];
          work_status_only <= slot_status_only[reader_slot];
          line_words       <= slot_words[reader_slot];
          work_height      <= slot_height[reader_slot];
          reader_state     <= PLAN;
        end

        PLAN: begin
          plan         <= queue_in;
          reader_state <= PUSH;
        end

        // the status packet ends the slot's reads and clears its progress
        PUSH: begin
          if (plan.status) begin
            slot_queued[reader_slot]     <= 1'b1;
            slot_line[reader_slot]       <= '0;
            slot_half[reader_slot]       <= 1'b0;
            slot_reads_done[reader_slot] <= 1'b0;
          end else begin
            if (plan.last)
              slot_reads_done[reader_slot] <= 1'b1;
            if (line_split && !plan.half)
              slot_half[reader_slot] <= 1'b1;
            else begin
              slot_half[reader_slot] <= 1'b0;
              slot_line[reader_slot] <= line_next[10:0];
            end
          end
          issue_line   <= plan.line;
          issue_half   <= plan.half;
          issue_block  <= '0;
          issue_blocks <= plan.words[8:6];
          issue_tail   <= plan.words[5:0];
          issue_last   <= plan.last;
          reader_state <= plan.status ? PICK : ISSUE;
        end

        // The status packet follows the last result packet directly.
        ISSUE:
          if (granted) begin
            issue_block <= issue_block + 2'd1;
            if (issue_blocks != '0)
              issue_blocks <= issue_blocks - 3'd1;
            if (issue_done)
              reader_state <= issue_last ? LOAD : PICK;
          end

        default:
          reader_state <= PICK;
      endcase

      if (opened)
        slot_queued[opened_slot] <= 1'b0;
    end

  // Request registers, one valid per channel and the fields shared. The
  // result client only reads, and widths are whole words.
  buffer_id_t  request_buffer;
  logic [10:0] request_line;
  logic [8:0]  request_word;
  logic [5:0]  request_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid <= '{default: 1'b0};
      granted   <= 1'b0;
    end else begin
      for (int port = 0; port < 2; port++)
        req_valid[port] <= (req_valid[port] && !req_ready[port]) || (launch && issue_line[0] == 1'(port));
      granted <= (req_valid[0] && req_ready[0]) || (req_valid[1] && req_ready[1]);
    end
    if (launch) begin
      request_buffer <= slot_buffer[reader_slot];
      request_line   <= issue_line;
      request_word   <= {issue_half, issue_block, 6'd0};
      request_last   <= issue_blocks != '0 ? 6'd63 : issue_tail - 6'd1;
    end
    if (rst)
      req_valid <= '{default: 1'b0};
  end

  always_comb
    for (int port = 0; port < 2; port++) begin
      req_write[port]  = 1'b0;
      req_buffer[port] = request_buffer;
      req_line[port]   = request_line;
      req_word[port]   = request_word;
      req_last[port]   = request_last;
      wr_data[port]    = '0;
      wr_enable[port]  = '0;
    end

  // Read words of one channel come back in request order, and a request
  // on the other channel waits until they have landed, so the ring fills
  // strictly in the order the packets were queued.
  logic [6:0] burst;

  assign burst = issue_blocks != '0 ? 7'd64 : 7'(issue_tail);

  always_ff @(posedge clk)
    if (reset) begin
      free_words          <= 9'(RING_WORDS);
      landed_words        <= '0;
      outstanding_bursts  <= '0;
      outstanding_channel <= 1'b0;
      land_address        <= '0;
    end else begin
      free_words         <= free_words - (granted ? 9'(burst) : '0) + 9'(sender_ring_read);
      landed_words       <= landed_words + 9'(land_valid) - 9'(sender_ring_read);
      outstanding_bursts <= outstanding_bursts + 3'(granted) - 3'(land_valid && land_last);
      if (granted)
        outstanding_channel <= request_line[0];
      if (land_valid)
        land_address <= land_address == 9'(RING_WORDS - 1) ? '0 : land_address + 9'd1;
    end

  // ring and status words
  logic        ram_write;
  logic [8:0]  ram_write_address, ram_read_address;
  logic [31:0] ram_write_data, ram_read_data;

  assign ram_write         = land_valid || beat_waiting;
  assign ram_write_address = land_valid ? land_address : status_address(beat_slot, beat_position);
  assign ram_write_data    = land_valid ? land_data : beat_word;


`ifdef SYNTHESIS
  logic [35:0] ram_write_word, ram_read_word;

  assign ram_write_word = {4'd0, ram_write_data};
  assign ram_read_data  = ram_read_word[31:0];

  // 512 x 36, port A writes with its byte lanes on AD[3:0], port B reads
  // through its output register, and the word is split over both ports
  DP16KD #(
    .DATA_WIDTH_A(36), .DATA_WIDTH_B(36),
    .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
    .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
    .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
    .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
    .GSR("DISABLED")
  ) ram (
    .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .ADA13(ram_write_address[8]), .ADA12(ram_write_address[7]), .ADA11(ram_write_address[6]),
    .ADA10(ram_write_address[5]), .ADA9(ram_write_address[4]), .ADA8(ram_write_address[3]),
    .ADA7(ram_write_address[2]), .ADA6(ram_write_address[1]), .ADA5(ram_write_address[0]),
    .ADA4(1'b0), .ADA3(ram_write), .ADA2(ram_write), .ADA1(ram_write), .ADA0(ram_write),
    .DIA17(ram_write_word[17]), .DIA16(ram_write_word[16]), .DIA15(ram_write_word[15]),
    .DIA14(ram_write_word[14]), .DIA13(ram_write_word[13]), .DIA12(ram_write_word[12]),
    .DIA11(ram_write_word[11]), .DIA10(ram_write_word[10]), .DIA9(ram_write_word[9]),
    .DIA8(ram_write_word[8]), .DIA7(ram_write_word[7]), .DIA6(ram_write_word[6]),
    .DIA5(ram_write_word[5]), .DIA4(ram_write_word[4]), .DIA3(ram_write_word[3]),
    .DIA2(ram_write_word[2]), .DIA1(ram_write_word[1]), .DIA0(ram_write_word[0]),
    .DOA17(ram_read_word[17]), .DOA16(ram_read_word[16]), .DOA15(ram_read_word[15]),
    .DOA14(ram_read_word[14]), .DOA13(ram_read_word[13]), .DOA12(ram_read_word[12]),
    .DOA11(ram_read_word[11]), .DOA10(ram_read_word[10]), .DOA9(ram_read_word[9]),
    .DOA8(ram_read_word[8]), .DOA7(ram_read_word[7]), .DOA6(ram_read_word[6]),
    .DOA5(ram_read_word[5]), .DOA4(ram_read_word[4]), .DOA3(ram_read_word[3]),
    .DOA2(ram_read_word[2]), .DOA1(ram_read_word[1]), .DOA0(ram_read_word[0]),
    .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .ADB13(ram_read_address[8]), .ADB12(ram_read_address[7]), .ADB11(ram_read_address[6]),
    .ADB10(ram_read_address[5]), .ADB9(ram_read_address[4]), .ADB8(ram_read_address[3]),
    .ADB7(ram_read_address[2]), .ADB6(ram_read_address[1]), .ADB5(ram_read_address[0]),
    .ADB4(1'b0), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
    .DIB17(ram_write_word[35]), .DIB16(ram_write_word[34]), .DIB15(ram_write_word[33]),
    .DIB14(ram_write_word[32]), .DIB13(ram_write_word[31]), .DIB12(ram_write_word[30]),
    .DIB11(ram_write_word[29]), .DIB10(ram_write_word[28]), .DIB9(ram_write_word[27]),
    .DIB8(ram_write_word[26]), .DIB7(ram_write_word[25]), .DIB6(ram_write_word[24]),
    .DIB5(ram_write_word[23]), .DIB4(ram_write_word[22]), .DIB3(ram_write_word[21]),
    .DIB2(ram_write_word[20]), .DIB1(ram_write_word[19]), .DIB0(ram_write_word[18]),
    .DOB17(ram_read_word[35]), .DOB16(ram_read_word[34]), .DOB15(ram_read_word[33]),
    .DOB14(ram_read_word[32]), .DOB13(ram_read_word[31]), .DOB12(ram_read_word[30]),
    .DOB11(ram_read_word[29]), .DOB10(ram_read_word[28]), .DOB9(ram_read_word[27]),
    .DOB8(ram_read_word[26]), .DOB7(ram_read_word[25]), .DOB6(ram_read_word[24]),
    .DOB5(ram_read_word[23]), .DOB4(ram_read_word[22]), .DOB3(ram_read_word[21]),
    .DOB2(ram_read_word[20]), .DOB1(ram_read_word[19]), .DOB0(ram_read_word[18])
  );
`else
  logic [31:0] ram [512];
  logic [31:0] ram_array;

  always_ff @(posedge clk) begin
    if (ram_write)
      ram[ram_write_address] <= ram_write_data;
    ram_array     <= ram[ram_read_address];
    ram_read_data <= ram_array;
  end
`endif

  // sender
  typedef enum logic [1:0] {
    WAIT,
    CHECK,
    HEADER,
    PAYLOAD
  } sender_state_t;

  sender_state_t sender_state;
  packet_t       head;
  logic [8:0]    ring_read_address, ring_next;
  logic [8:0]    words_left;
  logic [1:0]    settling;
  logic          fetch, payload, data_taken, last_word;

  // The head packet is taken from the queue into a register, and it is
  // presented once every word of it has landed, or for a status packet
  // once the last status word is written.
  logic head_complete;

  assign queue_pop = sender_state == WAIT && queue_filled;
  assign ring_next = ring_read_address == 9'(RING_WORDS - 1) ? '0 : ring_read_address + 9'd1;

  always_ff @(posedge clk)
    head_complete <= sender_state == CHECK && (head.status ? !beat_waiting : landed_words >= head.words);

  // Payload words are fetched into the result_data register once the RAM
  // output has settled on them, two clocks after the read address moved,
  // and each is offered until taken. The next is fetched only once the
  // take is counted, so the packet's count says whether one is left. The
  // status word at index 11 is the latency. A word leaves the ring a clock
  // after it is fetched.
  assign fetch            = payload && !result_data_valid && !data_taken && settling[1];
  assign slot_done        = data_taken && sending_status && last_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      sender_state      <= WAIT;
      result_valid      <= 1'b0;
      result_data_valid <= 1'b0;
      data_taken        <= 1'b0;
      sender_ring_read  <= 1'b0;
      payload           <= 1'b0;
      ring_read_address <= '0;
      latency_wanted    <= 1'b0;
      buffer_release    <= 1'b0;
      frame_sent        <= 1'b0;
      frame_flagged     <= 1'b0;
    end else begin
      buffer_release    <= 1'b0;
      frame_sent        <= 1'b0;
      frame_flagged     <= 1'b0;
      result_valid      <= result_valid && !result_ready;
      result_data_valid <= (result_data_valid && !result_data_ready) || fetch;
      data_taken        <= result_data_valid && result_data_ready;
      sender_ring_read  <= fetch && !sending_status;
      settling          <= {settling[0], 1'b1};

      if (fetch) begin
        result_data <= sending_status && ram_read_address[3:0] == 4'd11 ? swap(latency) : ram_read_data;
        settling    <= '0;
        if (sending_status) begin
          ram_read_address[3:0] <= ram_read_address[3:0] + 4'd1;
        end else begin
          ram_read_address  <= ring_next;
          ring_read_address <= ring_next;
        end
      end

      case (sender_state)
        WAIT:
          if (queue_pop) begin
            head         <= queue[queue_head];
            sender_state <= CHECK;
          end

        CHECK:
          if (head_complete) begin
            result_valid    <= 1'b1;
            result_type     <= head.status ? FRAME_STATUS : RESULT_LINE;
            result_frame    <= slot_number[head.slot];
            result_sequence <= 16'(slot_split[head.slot] ? {head.line, head.half} : {1'b0, head.line});
            result_line     <= head.status ? '0 : 16'(head.line);
            result_x        <= {5'd0, head.half, 10'd0};
            result_length   <= {head.words, 2'b00};
            result_flags    <= head.status ? '0 : {14'd0, head.last, slot_residue[head.slot]};
            sending_slot    <= head.slot;
            sending_status  <= head.status;
            words_left      <= head.words;
            last_word       <= head.words == 9'd1;
            sender_state    <= HEADER;

            // the first word is read while the header waits
            ram_read_address <= head.status ? status_address(head.slot, 4'd0) : ring_read_address;
            settling         <= '0;
          end

        // the latency is taken as the frame's last packet is handed over
        HEADER:
          if (!result_valid) begin
            sender_state <= PAYLOAD;
            payload      <= 1'b1;
            if (result_flags[1] || (sending_status && slot_status_only[sending_slot])) begin
              latency_wanted <= 1'b1;
              latency_slot   <= sending_slot;
            end
          end

        PAYLOAD:
          if (data_taken) begin
            words_left <= words_left - 9'd1;
            last_word  <= words_left == 9'd2;
            if (last_word) begin
              sender_state <= WAIT;
              payload      <= 1'b0;
              if (slot_done) begin
                buffer_release    <= !slot_status_only[sending_slot];
                buffer_release_id <= slot_buffer[sending_slot];
                frame_sent        <= !slot_status_only[sending_slot];
                frame_flagged     <= slot_status_only[sending_slot];
              end
            end
          end

        default:
          sender_state <= WAIT;
      endcase

      if (latency_wanted && age_slot_late == latency_slot) begin
        latency        <= age;
        latency_wanted <= 1'b0;
      end
    end

    if (rst) begin
      result_valid      <= 1'b0;
      result_data_valid <= 1'b0;
      buffer_release    <= 1'b0;
      frame_sent        <= 1'b0;
      frame_flagged     <= 1'b0;
    end
  end

  // packet queue
  always_ff @(posedge clk)
    if (queue_push)
      queue[queue_tail] <= plan;

  always_ff @(posedge clk)
    if (reset) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push)
        queue_tail <= queue_tail + 1'b1;
      if (queue_pop)
        queue_head <= queue_head + 1'b1;
      queue_count <= queue_count + 5'(queue_push) - 5'(queue_pop);
    end

  // the result client only reads, and widths are whole words
  logic unused_inputs;
  assign unused_inputs = ^{wr_accept[0], wr_accept[1], wr_done[0], wr_done[1], frame_width[1:0]};

endmodule
