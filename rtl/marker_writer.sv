// Host-marker writer: MARKER_LINE packets into the host-marker buffer of their frame context.
// A packet is looked up by its tag among the open contexts and the next frame's slot, and checked
// against what that marker expects next (sequence number, line and first
// pixel in raster order), then its words go into a block RAM queue and out
// to the memory arbiter in bursts of up to 64 words. A marker counts a line
// when the last burst of the line is acknowledged, in order per channel, and
// flags a gap on any packet that does not continue it. The progress of the
// five markers is kept in five physical slots, and a map names the slot of
// each context and of the next frame. At the next frame's start the slot
// changes owner by a swap in the map, so nothing in flight has to move.
module marker_writer
  import mr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // MARKER_LINE packets; the header fields hold from the first beat shown
  input  logic        marker_valid,
  output logic        marker_ready,
  input  logic [15:0] marker_tag,
  input  logic [15:0] marker_line,
  input  logic [15:0] marker_x,
  input  logic [15:0] marker_sequence,
  input  logic [31:0] marker_data,
  input  logic        marker_last,

  // frame contexts
  input  logic        context_marker_open        [CONTEXTS],
  input  logic [15:0] context_frame              [CONTEXTS],
  input  logic [11:0] context_width              [CONTEXTS],
  input  logic [11:0] context_height             [CONTEXTS],
  input  buffer_id_t  context_host_marker_buffer [CONTEXTS],

  output logic [11:0] marker_lines [CONTEXTS],
  output logic        marker_gap   [CONTEXTS],
  output logic        marker_busy  [CONTEXTS],

  // the next frame's marker, taken ahead of its start
  input  logic        next_marker_open,
  input  logic [15:0] next_marker_frame,
  input  logic [11:0] next_marker_width,
  input  logic [11:0] next_marker_height,
  input  buffer_id_t  next_marker_buffer,
  input  logic        next_marker_hand,
  input  context_id_t next_marker_context,
  input  logic        next_marker_discard,
  output logic        next_marker_gap,
  output logic        next_marker_busy,

  // the number the camera gives its next start of frame
  input  logic [15:0] next_frame,

  // a packet whose tag matches no open context, one pulse a packet
  output logic        marker_error,

  // memory arbiter, client 1, one port per channel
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
  input  logic        wr_done    [2]
);

  localparam int QUEUE_WORDS = 512;
  localparam int QUEUE_LIMIT = QUEUE_WORDS - 8;
  localparam int BURST_DEPTH = 8;
  localparam int ACK_DEPTH   = 8;
  localparam int SLOTS       = CONTEXTS + 1;

  // logical index of the next frame's marker, after the four contexts
  localparam logic [2:0] NEXT = 3'(CONTEXTS);

  typedef logic [2:0] slot_t;

  // The writer takes its reset through a register of its own, so the reset
  // net meets no logic on its way in; the writer enters and leaves reset a
  // clock after rst. The port handshakes and the error pulse clear on rst
  // itself as well, so that they are low in every clock rst is high.
  logic writer_rst;

  always_ff @(posedge clk)
    writer_rst <= rst;

  typedef enum logic [3:0] {
    PACKET_IDLE,
    PACKET_LOOKUP,
    PACKET_MATCH,
    PACKET_SELECT,
    PACKET_FIELDS,
    PACKET_WORDS,
    PACKET_CHECK,
    PACKET_VERDICT,
    PACKET_DATA
  } packet_state_t;

  // per-slot progress
  logic [15:0] expected_sequence [SLOTS];
  logic [10:0] expected_line     [SLOTS];
  logic [9:0]  expected_word     [SLOTS];
  logic [10:0] acked_lines       [2][SLOTS];
  logic [5:0]  outstanding       [SLOTS];
  logic        slot_gap          [SLOTS];
  logic        slot_busy         [SLOTS];
  logic        slot_receiving    [SLOTS];

  // tables of the four contexts and the next frame
  logic        table_open   [SLOTS];
  logic [15:0] table_frame  [SLOTS];
  logic [11:0] table_width  [SLOTS];
  logic [11:0] table_height [SLOTS];
  buffer_id_t  table_buffer [SLOTS];

  always_comb begin
    for (int index = 0; index < CONTEXTS; index++) begin
      table_open[index]   = context_marker_open[index];
      table_frame[index]  = context_frame[index];
      table_width[index]  = context_width[index];
      table_height[index] = context_height[index];
      table_buffer[index] = context_host_marker_buffer[index];
    end
    table_open[NEXT]   = next_marker_open;
    table_frame[NEXT]  = next_marker_frame;
    table_width[NEXT]  = next_marker_width;
    table_height[NEXT] = next_marker_height;
    table_buffer[NEXT] = next_marker_buffer;
  end

  // Slot map and epochs. A hand gives the next frame's slot to the context
  // and the context's idle slot to the next frame; a discard restarts the
  // next frame's slot where it is. A restarted slot flips its epoch, and
  // bursts and packet ends of the old epoch still in flight no longer
  // count, because its buffer is taken up again at once. The pulses come a
  // clock ahead of the table changes they match and are registered here,
  // so the map changes in the same clock as the tables. The restarted
  // slot's progress is cleared a clock later, for timing. Nothing of the
  // new epoch can reach it before then, and the outputs read from it in
  // that clock are masked.
  slot_t            slot_of [SLOTS];
  slot_t            hand_logical;
  logic             hand, discard;
  logic [SLOTS-1:0] epoch, restart, changed, restart_held, changed_held, masked;

  always_ff @(posedge clk) begin
    hand         <= !writer_rst && next_marker_hand;
    discard      <= !writer_rst && next_marker_discard;
    hand_logical <= {1'b0, next_marker_context};
  end

  always_comb begin
    restart = '0;
    changed = '0;
    if (hand) begin
      restart[slot_of[hand_logical]] = 1'b1;
      changed[hand_logical]          = 1'b1;
      changed[NEXT]                  = 1'b1;
    end else if (discard) begin
      restart[slot_of[NEXT]] = 1'b1;
      changed[NEXT]          = 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (writer_rst) begin
      for (int index = 0; index < SLOTS; index++)
        slot_of[index] <= slot_t'(index);
      epoch <= '0;
    end else begin
      if (hand) begin
        slot_of[hand_logical] <= slot_of[NEXT];
        slot_of[NEXT]              <= slot_of[hand_logical];
      end
      epoch <= epoch ^ restart;
    end

  always_ff @(posedge clk) begin
    restart_held <= restart;
    changed_held <= changed;
  end

  assign masked = changed | changed_held;

  // packet
  packet_state_t packet_state;
  logic          packet_match;
  slot_t         packet_logical, packet_slot;
  logic          packet_epoch;
  logic          packet_ok;
  logic [9:0]    packet_word;
  logic [10:0]   packet_line;
  buffer_id_t    packet_buffer;
  logic [6:0]    burst_words;
  logic          burst_empty;
  logic [8:0]    burst_first;

  logic beat;
  logic queue_room;
  logic burst_room;
  logic [9:0] write_pointer, read_pointer, closed_pointer;

  // Input skid of two beats, so marker_ready leaves a register. The header
  // of a packet is copied when its first beat shows and the lookup starts,
  // while marker_ready is low, and no beat is taken before the packet is
  // checked.
  logic [15:0] header_tag, header_line, header_x, header_sequence;
  logic        processing;

  // A packet tagged NEXT_FRAME that finds no slot came while the slot was
  // changing over at a start of frame, so it is looked up again rather than
  // dropped. The tries are bounded, so a slot that never reopens cannot
  // hold up the receive path.
  logic [15:0] next_frame_seen;
  logic        tag_is_next, retry;
  logic [7:0]  retries;

  assign retry = !packet_match && tag_is_next && retries != '1;
  logic        word_beat, word_last;
  logic [31:0] word_data;
  logic [32:0] input_entry [2];
  logic        input_head, input_tail;
  logic [1:0]  input_count;
  logic        accepting;
  logic        input_push, input_valid, input_last;
  logic [31:0] input_data;

  assign input_push  = marker_valid && marker_ready;
  assign input_valid = input_count != '0;
  assign {input_last, input_data} = input_entry[input_head];
  assign beat = input_valid && processing;

  // The skid's next state is prepared with a beat offered and without, and
  // marker_valid chooses through late_select, so it meets one LUT here.
  typedef struct packed {
    logic [1:0] count;
    logic       accepting;
    logic       ready;
  } input_next_t;

  input_next_t offered_last, offered_more, offered, quiet, input_next;

  // the verdict step follows the check step, so it is known a clock ahead
  logic in_verdict;

  always_ff @(posedge clk)
    in_verdict <= !writer_rst && packet_state == PACKET_CHECK;

  function automatic input_next_t input_step(input logic push, input logic last);
    input_next_t next;
    next.count     = input_count + 2'(push) - 2'(beat);
    next.accepting = in_verdict && !retry ? 1'b1 : accepting && !(push && last);
    next.ready     = next.accepting && !writer_rst &&
                     !((input_count == 2'd2 && !beat) || (input_count == 2'd1 && push && !beat));
    return next;
  endfunction

  always_comb begin
    offered_last = input_step(marker_ready, 1'b1);
    offered_more = input_step(marker_ready, 1'b0);
    quiet        = input_step(1'b0, 1'b0);
  end

  // marker_last first, then marker_valid
  (* keep_hierarchy *)
  late_select #(.WIDTH($bits(input_next_t))) last_select (
    .select    (marker_last),
    .chosen    (offered_last),
    .otherwise (offered_more),
    .result    (offered)
  );

  (* keep_hierarchy *)
  late_select #(.WIDTH($bits(input_next_t))) offer_select (
    .select    (marker_valid),
    .chosen    (offered),
    .otherwise (quiet),
    .result    (input_next)
  );

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or posedge rst)
    if (rst)
      marker_ready <= 1'b0;
    else
      marker_ready <= input_next.ready;
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge clk) begin
    if (writer_rst) begin
      input_head   <= 1'b0;
      input_tail   <= 1'b0;
      input_count  <= '0;
      accepting    <= 1'b0;
    end else begin
      if (input_push)
        input_tail <= !input_tail;
      if (beat)
        input_head <= !input_head;
      input_count  <= input_next.count;
      accepting    <= input_next.accepting;
    end
    if (input_push)
      input_entry[input_tail] <= {marker_last, marker_data};
    if (packet_state == PACKET_IDLE) begin
      header_tag      <= marker_tag;
      header_line     <= marker_line;
      header_x        <= marker_x;
      header_sequence <= marker_sequence;
    end
  end

  // Lookup and checks of the first beat, a step a clock: the context whose
  // frame number is the tag, its fields, then the header against them. The
  // context table is sampled into registers in the lookup and fields steps
  // and worked on in the steps after, so it meets no logic on its way in.
  logic        match_found;
  slot_t       match_logical;
  logic        lookup_open  [SLOTS];
  logic [15:0] lookup_frame [SLOTS];
  slot_t       lookup_slot  [SLOTS];
  logic        lookup_epoch [SLOTS];
  logic [11:0] frame_width;
  logic [9:0]  frame_words;
  logic [11:0] frame_height;
  logic [15:0] field_sequence;
  logic [10:0] field_line;
  logic [9:0]  field_word;
  logic        header_ok;
  logic [5:0]  header_checks;
  logic [10:0] words_ahead;
  logic [15:0] next_sequence;

  logic [SLOTS-1:0] match_bits, match_first;

  // which slot each entry names, registered with the match
  logic [SLOTS-1:0][SLOTS-1:0] slot_is;

  always_comb begin
    match_found   = 1'b0;
    match_logical = '0;
    for (int index = SLOTS - 1; index >= 0; index--)
      if (match_bits[index]) begin
        match_found   = 1'b1;
        match_logical = slot_t'(index);
      end

    header_ok = &header_checks;
  end

  // Burst closing. The count of words left in the line and the flags next
  // to it stand in for compares on the input path; a closed burst is queued
  // a clock later.
  logic        word_write;
  logic        burst_close;
  logic        line_complete;
  logic [9:0]  words_left;
  logic        line_full, one_left, burst_at_limit;

  always_comb begin
    word_write    = word_beat && packet_ok && !line_full;
    burst_close   = word_beat && (word_write ? burst_at_limit || word_last : word_last && !burst_empty);
    line_complete = packet_ok && (word_write ? one_left : line_full);
  end

  typedef struct packed {
    logic        channel;
    buffer_id_t  buffer;
    logic [10:0] line;
    logic [8:0]  word;
    logic [5:0]  last;
    slot_t       slot;
    logic        epoch;
    logic        line_end;
  } burst_t;

  burst_t     burst_queue [BURST_DEPTH];
  logic [2:0] burst_head, burst_tail;
  logic [3:0] burst_count;
  logic       burst_push, burst_pop;
  burst_t     closed;
  logic [9:0] closed_end;

  // The room flag is a clock late and a burst goes in a clock after it
  // closes, so the flag keeps half of the queue free.
  always_ff @(posedge clk)
    burst_room <= !writer_rst && burst_count < 4'(BURST_DEPTH / 2);

  always_ff @(posedge clk) begin
    burst_push <= burst_close && !writer_rst;
    if (burst_close) begin
      closed     <= '{channel: packet_line[0], buffer: packet_buffer, line: packet_line, word: burst_first,
                      last: word_write ? burst_words[5:0] : burst_words[5:0] - 6'd1,
                      slot: packet_slot, epoch: packet_epoch, line_end: word_last && line_complete};
      closed_end <= write_pointer + 10'(word_write);
    end
    if (burst_push)
      burst_queue[burst_tail] <= closed;
  end

  // Beats are taken while the packet is in its data phase and both queues
  // have room; the flag is registered from the room flags, which keep a
  // margin for it.
  always_ff @(posedge clk)
    processing <= !writer_rst && queue_room && burst_room &&
                  ((packet_state == PACKET_VERDICT && !retry) ||
                   (packet_state == PACKET_DATA && !(beat && input_last)));

  always_ff @(posedge clk)
    next_frame_seen <= next_frame;

  // packet sequencer
  always_ff @(posedge clk) begin
    if (writer_rst) begin
      packet_state <= PACKET_IDLE;
    end else begin
      case (packet_state)
        PACKET_IDLE: begin
          // no stale context shows busy while the next packet is looked up
          packet_match <= 1'b0;
          retries      <= '0;
          if (marker_valid && !accepting)
            packet_state <= PACKET_LOOKUP;
        end
        PACKET_LOOKUP: begin
          packet_state <= PACKET_MATCH;
          lookup_open  <= table_open;
          lookup_frame <= table_frame;
          lookup_slot  <= slot_of;
          for (int index = 0; index < SLOTS; index++)
            lookup_epoch[index] <= epoch[slot_of[index]];
        end
        PACKET_MATCH: begin
          packet_state <= PACKET_SELECT;
          for (int index = 0; index < SLOTS; index++) begin
            match_bits[index] <= lookup_open[index] && lookup_frame[index] == header_tag;
            for (int slot = 0; slot < SLOTS; slot++)
              slot_is[index][slot] <= lookup_slot[index] == slot_t'(slot);
          end
        end
        PACKET_SELECT: begin
          packet_state   <= PACKET_FIELDS;
          packet_match   <= match_found;
          packet_logical <= match_logical;
          packet_slot    <= lookup_slot[match_logical];
          packet_epoch   <= lookup_epoch[match_logical];
        end
        PACKET_FIELDS: begin
          packet_state   <= PACKET_WORDS;
          frame_width    <= table_width[packet_logical];
          frame_height   <= table_height[packet_logical];
          field_sequence <= expected_sequence[packet_slot];
          field_line     <= expected_line[packet_slot];
          field_word     <= expected_word[packet_slot];
          packet_buffer  <= table_buffer[packet_logical];
        end
        PACKET_WORDS: begin
          packet_state <= PACKET_CHECK;
          frame_words  <= frame_width[11:2] + 10'(frame_width[1:0] != 2'd0);
        end
        PACKET_CHECK: begin
          packet_state     <= PACKET_VERDICT;
          header_checks[0] <= header_x[1:0] == 2'd0 && header_x[15:12] == '0;
          header_checks[1] <= header_x[15:2] < 14'(frame_words);
          header_checks[2] <= header_line < 16'(frame_height);
          header_checks[3] <= header_line[10:0] == field_line;
          header_checks[4] <= header_x[11:2] == field_word;
          header_checks[5] <= header_sequence == field_sequence;
          words_ahead      <= {1'b0, frame_words} - {1'b0, header_x[11:2]};
          next_sequence    <= header_sequence + 1'b1;
          tag_is_next      <= header_tag == next_frame_seen;
        end
        PACKET_VERDICT: begin
          packet_state       <= retry ? PACKET_LOOKUP : PACKET_DATA;
          retries            <= retries + 1'b1;
          packet_ok          <= packet_match && header_ok;
          words_left         <= words_ahead[9:0];
          line_full          <= words_ahead[10] || words_ahead == '0;
          one_left           <= words_ahead == 11'd1;
          burst_at_limit     <= 1'b0;
          packet_word        <= header_x[11:2];
          packet_line        <= header_line[10:0];
          burst_words        <= '0;
          burst_empty        <= 1'b1;
          burst_first        <= header_x[10:2];
        end
        default:
          if (beat && input_last)
            packet_state <= PACKET_IDLE;
      endcase

      // Beats are handled a clock after they leave the skid, so the last
      // one of a packet can be handled in the idle clock after it.
      if (word_beat) begin
        if (word_write) begin
          packet_word <= packet_word + 1'b1;
          words_left  <= words_left - 1'b1;
          line_full   <= one_left;
          one_left    <= words_left == 10'd2;
        end
        if (burst_close) begin
          burst_words    <= '0;
          burst_empty    <= 1'b1;
          burst_at_limit <= 1'b0;
          burst_first    <= 9'(packet_word + 10'(word_write));
        end else if (word_write) begin
          burst_words    <= burst_words + 1'b1;
          burst_empty    <= 1'b0;
          burst_at_limit <= burst_words == 7'd62;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    word_beat <= beat && !writer_rst;
    word_last <= input_last;
    word_data <= input_data;
  end

  // per-slot state
  logic [SLOTS-1:0] packet_end, packet_bad;
  logic             ack_valid [2];
  logic             ack_hit   [2][SLOTS];
  logic             ack_line_end [2];
  slot_t            ack_slot [2];
  logic             ack_epoch [2];

  always_comb
    for (int index = 0; index < SLOTS; index++) begin
      packet_end[index] = word_beat && word_last && packet_match && packet_slot == slot_t'(index);
      packet_bad[index] = packet_end[index] && (!packet_ok || line_full);
    end

  // A packet whose tag matched no open context is discarded whole and
  // reported at its last beat.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or posedge rst)
    if (rst)
      marker_error <= 1'b0;
    else
      marker_error <= word_beat && word_last && !packet_match;
  /* verilator lint_on SYNCASYNCNET */

  // The end of a packet reaches its context's progress a clock later, from
  // registers; the next packet's checks read that progress four clocks
  // after its first beat at the earliest.
  logic [SLOTS-1:0]    ended, ended_bad;
  logic                ended_line, ended_ok, ended_epoch;
  logic [10:0]         ended_next_line;
  logic [9:0]          ended_next_word;
  logic [15:0]         ended_sequence;

  always_ff @(posedge clk) begin
    ended           <= writer_rst ? '0 : packet_end;
    ended_bad       <= writer_rst ? '0 : packet_bad;
    ended_line      <= packet_ok && line_complete;
    ended_ok        <= packet_ok;
    ended_next_line <= packet_line + 1'b1;
    ended_next_word <= packet_word + 10'(word_write);
    ended_sequence  <= next_sequence;
    ended_epoch     <= packet_epoch;
  end

  // A slot starts afresh when it is restarted; the end of a packet and an
  // acknowledge count only in the epoch they were matched in.
  always_ff @(posedge clk)
    for (int index = 0; index < SLOTS; index++) begin
      if (writer_rst || restart_held[index]) begin
        expected_sequence[index] <= '0;
        expected_line[index]     <= '0;
        expected_word[index]     <= '0;
        acked_lines[0][index]    <= '0;
        acked_lines[1][index]    <= '0;
        slot_gap[index]          <= 1'b0;
      end else begin
        if (ended[index] && ended_epoch == epoch[index]) begin
          expected_sequence[index] <= ended_sequence;
          if (ended_line) begin
            expected_line[index] <= ended_next_line;
            expected_word[index] <= '0;
          end else if (ended_ok) begin
            expected_word[index] <= ended_next_word;
          end
        end
        if (ended_bad[index] && ended_epoch == epoch[index])
          slot_gap[index] <= 1'b1;
        for (int channel = 0; channel < 2; channel++)
          if (ack_valid[channel] && ack_line_end[channel] && ack_slot[channel] == slot_t'(index) &&
              ack_epoch[channel] == epoch[index])
            acked_lines[channel][index] <= acked_lines[channel][index] + 1'b1;
      end
    end

  // Gap and busy of each context and of the next frame, from its slot. A
  // value read in the clock its slot changes is stale and is cleared.
  logic [11:0] lines_out [CONTEXTS];
  logic        gap_out   [SLOTS];
  logic        busy_out  [SLOTS];

  always_ff @(posedge clk)
    for (int index = 0; index < SLOTS; index++) begin
      gap_out[index]  <= !writer_rst && !masked[index] && slot_gap[slot_of[index]];
      busy_out[index] <= !writer_rst && (slot_busy[slot_of[index]] || slot_receiving[slot_of[index]]);
    end

  // Lines 0 to n - 1 are complete when both channels have acknowledged
  // their share of them, in order: channel 0 holds the even lines.
  // One context a clock, in turn, in two register steps.
  context_id_t report_index, report_target;
  logic [11:0] even_cover, odd_cover;
  logic        report_valid;

  always_ff @(posedge clk) begin
    report_index  <= writer_rst ? '0 : report_index + 1'b1;
    report_target <= report_index;
    report_valid  <= !masked[{1'b0, report_index}];
    even_cover    <= {acked_lines[0][slot_of[{1'b0, report_index}]], 1'b0};
    odd_cover     <= {acked_lines[1][slot_of[{1'b0, report_index}]], 1'b1};
    if (report_valid)
      lines_out[report_target] <= even_cover < odd_cover ? even_cover : odd_cover;
    for (int index = 0; index < CONTEXTS; index++)
      if (writer_rst || changed[index])
        lines_out[index] <= '0;
  end

  always_comb begin
    for (int index = 0; index < CONTEXTS; index++) begin
      marker_lines[index] = lines_out[index];
      marker_gap[index]   = gap_out[index];
      marker_busy[index]  = busy_out[index];
    end
    next_marker_gap   = gap_out[NEXT];
    next_marker_busy  = busy_out[NEXT];
  end

  // word queue in block RAM
  logic [35:0] queue_read_data;
  logic        read_issue;
  logic [1:0]  read_flight;
  logic        word_taken, word_room, head_valid;
  logic [31:0] head_word;
  logic [2:0]  word_count;

  // Whether closed words wait to be read is a register, worked out from the
  // pointers of the next clock.
  logic unread;

  assign word_taken = wr_accept[0] || wr_accept[1];
  assign read_issue = unread && word_room;

  logic [9:0] closed_next, read_next;

  assign closed_next = burst_push ? closed_end : closed_pointer;
  assign read_next   = read_pointer + 1'b1;

  always_ff @(posedge clk)
    unread <= !writer_rst && (read_issue ? read_next != closed_next : read_pointer != closed_next);

  always_ff @(posedge clk)
    queue_room <= !writer_rst && 10'(write_pointer - read_pointer) < 10'(QUEUE_LIMIT);

  dma_ram queue (
    .clk           (clk),
    .write_address (write_pointer[8:0]),
    .write_lanes   ({4{word_write}}),
    .write_data    ({1'b0, word_data[31:24], 1'b0, word_data[23:16],
                     1'b0, word_data[15:8], 1'b0, word_data[7:0]}),
    .read_address  (read_pointer[8:0]),
    .read_data     (queue_read_data)
  );

  always_ff @(posedge clk) begin
    if (writer_rst) begin
      write_pointer  <= '0;
      read_pointer   <= '0;
      closed_pointer <= '0;
      read_flight    <= '0;
    end else begin
      if (word_write)
        write_pointer <= write_pointer + 1'b1;
      if (burst_push)
        closed_pointer <= closed_end;
      if (read_issue)
        read_pointer <= read_pointer + 1'b1;
      read_flight <= {read_flight[0], read_issue};
    end
  end

  // The words to write wait in a queue whose head is a register. A read
  // lands there three clocks after its place is freed, and five places
  // cover that, so a word waits at every wr_accept of a burst.
  localparam int WORDS = 5;

  (* keep_hierarchy *)
  word_queue #(.WIDTH(32), .DEPTH(WORDS)) write_words (
    .clk        (clk),
    .rst        (writer_rst),
    .reserve    (read_issue),
    .push       (read_flight[1]),
    .push_data  ({queue_read_data[34:27], queue_read_data[25:18], queue_read_data[16:9], queue_read_data[7:0]}),
    .room       (word_room),
    .pop        (word_taken),
    .drop       (1'b0),
    .head_valid (head_valid),
    .head       (head_word),
    .count      (word_count)
  );

  always_comb
    for (int channel = 0; channel < 2; channel++) begin
      wr_data[channel]   = head_word;
      wr_enable[channel] = 4'hF;
    end

  // The queue RAM never holds the spare bits, and a request goes out only
  // with its words in the queue, so the head's valid flag is not looked at.
  logic unused_bits;
  assign unused_bits = ^{queue_read_data[35], queue_read_data[26], queue_read_data[17], queue_read_data[8],
                         head_valid};

  // Requests go in burst order. The queue has one read port, so a burst is
  // requested on one channel only while no word of the other channel is
  // still to be taken, and only with the word queue full or holding every
  // closed word, which keeps a word waiting at every wr_accept.
  burst_t     burst_front;
  burst_t     request;
  logic       request_start;
  logic [9:0] requested_words, taken_words, taken_after;
  logic [9:0] request_words;
  logic       taken_seen;

  // The words still to be taken are the words requested less the words
  // taken, both counted from registers: the difference is never low, and
  // at worst a clock late to reach zero. No word is pending from a
  // handshake on, so the zero flag needs only the handshake of its clock.
  always_ff @(posedge clk)
    taken_seen <= word_taken && !writer_rst;
  logic       pending_channel;
  logic       request_open;
  logic       data_ready;
  logic       handshake;
  logic [3:0] ack_count [2];
  logic       ack_full [2];

  // The oldest burst is held in a register in front of the queue RAM.
  logic       front_valid;
  logic       front_load;
  logic [3:0] stored_count;

  assign front_load = stored_count != '0 && (!front_valid || request_start);

  always_ff @(posedge clk) begin
    if (writer_rst)
      front_valid <= 1'b0;
    else if (front_load)
      front_valid <= 1'b1;
    else if (request_start)
      front_valid <= 1'b0;
    if (front_load)
      burst_front <= burst_queue[burst_head];
  end
  // Registered: a burst's words stay ready once they are, because the
  // queue keeps reading while earlier bursts are taken.
  always_ff @(posedge clk)
    data_ready <= !writer_rst && (word_count == 3'(WORDS) ||
                           (!unread && read_flight == '0 && word_count != '0));

  // The request port leaves registers, one valid a channel. What the
  // arbiter's ready decides is prepared for a handshake and for none and
  // chosen through late_select.
  assign request_open = req_valid[0] || req_valid[1];
  assign handshake    = (req_valid[0] && req_ready[0]) || (req_valid[1] && req_ready[1]);

  typedef struct packed {
    logic [1:0] valid;
    logic [9:0] requested;
    logic       pending_zero;
  } request_next_t;

  request_next_t sent, unsent, request_next;
  logic          pending_zero, taken_up;

  always_comb begin
    sent.valid       = '0;
    sent.requested   = requested_words + request_words;
    unsent.valid     = {!writer_rst && (req_valid[1] || (request_start && burst_front.channel)),
                        !writer_rst && (req_valid[0] || (request_start && !burst_front.channel))};
    unsent.requested = requested_words;
    taken_up         = taken_seen ? requested_words == taken_after : requested_words == taken_words;
    sent.pending_zero   = 1'b0;
    unsent.pending_zero = taken_up;
  end

  (* keep_hierarchy *)
  late_select #(.WIDTH($bits(request_next_t))) handshake_select (
    .select    (handshake),
    .chosen    (sent),
    .otherwise (unsent),
    .result    (request_next)
  );

  // the request is copied out of the queue when it opens

  assign request_start = !request_open && front_valid && data_ready && !ack_full[burst_front.channel] &&
                         (pending_zero || pending_channel == burst_front.channel);
  assign burst_pop = front_load;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      req_valid[0] <= 1'b0;
      req_valid[1] <= 1'b0;
    end else begin
      req_valid[0] <= request_next.valid[0];
      req_valid[1] <= request_next.valid[1];
    end
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge clk) begin
    if (request_start) begin
      request       <= burst_front;
      request_words <= 10'(burst_front.last) + 10'd1;
    end
  end

  always_comb
    for (int channel = 0; channel < 2; channel++) begin
      req_write[channel]  = 1'b1;
      req_buffer[channel] = request.buffer;
      req_line[channel]   = request.line;
      req_word[channel]   = request.word;
      req_last[channel]   = request.last;
    end

  always_ff @(posedge clk) begin
    if (writer_rst) begin
      burst_head    <= '0;
      burst_tail    <= '0;
      burst_count   <= '0;
      stored_count  <= '0;
      requested_words <= '0;
      taken_words     <= '0;
      taken_after     <= 10'd1;
      pending_zero    <= 1'b1;
    end else begin
      if (burst_push)
        burst_tail <= burst_tail + 1'b1;
      if (burst_pop)
        burst_head <= burst_head + 1'b1;
      burst_count   <= burst_count + 4'(burst_push) - 4'(request_start);
      stored_count  <= stored_count + 4'(burst_push) - 4'(front_load);
      requested_words <= request_next.requested;
      taken_words     <= taken_words + 10'(taken_seen);
      taken_after     <= taken_after + 10'(taken_seen);
      pending_zero    <= request_next.pending_zero;
    end
    if (handshake)
      pending_channel <= request.channel;
  end

  // acknowledges, in request order per channel, taken a clock late
  logic done_seen [2];

  always_ff @(posedge clk)
    for (int channel = 0; channel < 2; channel++)
      done_seen[channel] <= wr_done[channel] && !writer_rst;

  logic        ack_line_queue    [2][ACK_DEPTH];
  slot_t       ack_slot_queue    [2][ACK_DEPTH];
  logic        ack_epoch_queue   [2][ACK_DEPTH];
  logic [2:0]  ack_head [2], ack_tail [2];

  // an acknowledge is counted a clock after it pops its entry
  always_ff @(posedge clk)
    for (int channel = 0; channel < 2; channel++) begin
      ack_valid[channel]    <= done_seen[channel] && !writer_rst;
      ack_line_end[channel] <= ack_line_queue[channel][ack_head[channel]];
      ack_slot[channel]     <= ack_slot_queue[channel][ack_head[channel]];
      ack_epoch[channel]    <= ack_epoch_queue[channel][ack_head[channel]];
      for (int index = 0; index < SLOTS; index++)
        ack_hit[channel][index] <= done_seen[channel] && !writer_rst &&
                                   ack_slot_queue[channel][ack_head[channel]] == slot_t'(index);
    end

  // a granted request is entered a clock later, long before its acknowledge
  logic granted;

  always_ff @(posedge clk)
    granted <= handshake && !writer_rst;

  always_ff @(posedge clk)
    for (int channel = 0; channel < 2; channel++) begin
      if (granted && request.channel == 1'(channel)) begin
        ack_line_queue[channel][ack_tail[channel]]    <= request.line_end;
        ack_slot_queue[channel][ack_tail[channel]]    <= request.slot;
        ack_epoch_queue[channel][ack_tail[channel]]   <= request.epoch;
      end
      if (writer_rst) begin
        ack_head[channel]  <= '0;
        ack_tail[channel]  <= '0;
        ack_count[channel] <= '0;
        ack_full[channel]  <= 1'b0;
      end else begin
        if (granted && request.channel == 1'(channel))
          ack_tail[channel] <= ack_tail[channel] + 1'b1;
        if (done_seen[channel])
          ack_head[channel] <= ack_head[channel] + 1'b1;
        ack_count[channel] <= ack_count[channel] + 4'(granted && request.channel == 1'(channel)) -
                              4'(done_seen[channel]);
        ack_full[channel]  <= ack_count[channel] + 4'(granted && request.channel == 1'(channel)) -
                              4'(done_seen[channel]) >= 4'(ACK_DEPTH - 1);
      end
    end

  // Work in hand per slot: closed bursts not yet acknowledged, and the
  // packet being received. slot_busy and slot_receiving hold what these
  // say in the next clock, so they show the same as a flag formed from them
  // would. Whether the count of closed bursts is 0, 1 or 2 is kept in
  // registers beside it, so the next count's zero test is short.
  logic        out_zero [SLOTS];
  logic        out_one  [SLOTS];
  logic        out_two  [SLOTS];
  logic        packet_next [SLOTS];
  logic        select_hit  [SLOTS];

  // the slot of the first match, as a one-hot from registered terms
  always_comb begin
    for (int index = 0; index < SLOTS; index++) begin
      match_first[index] = match_bits[index];
      for (int lower = 0; lower < index; lower++)
        if (match_bits[lower])
          match_first[index] = 1'b0;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      select_hit[slot] = 1'b0;
      for (int index = 0; index < SLOTS; index++)
        if (match_first[index] && slot_is[index][slot])
          select_hit[slot] = 1'b1;
    end
  end

  always_comb
    for (int index = 0; index < SLOTS; index++)
      case (packet_state)
        PACKET_IDLE:   packet_next[index] = 1'b0;
        PACKET_SELECT: packet_next[index] = select_hit[index];
        PACKET_DATA:   packet_next[index] = packet_match && packet_slot == slot_t'(index) && !(beat && input_last);
        default:       packet_next[index] = packet_match && packet_slot == slot_t'(index);
      endcase

  // The burst pushed and the acknowledges are decoded per context into
  // registers of their own, a clock ahead, so the counts start from flops.
  logic push_hit [SLOTS];

  always_ff @(posedge clk)
    for (int index = 0; index < SLOTS; index++)
      push_hit[index] <= burst_close && !writer_rst && packet_slot == slot_t'(index);

  always_ff @(posedge clk)
    for (int index = 0; index < SLOTS; index++) begin
      logic       push, first_ack, second_ack;
      logic [5:0] next;
      push       = push_hit[index];
      first_ack  = ack_hit[0][index];
      second_ack = ack_hit[1][index];
      next       = outstanding[index] + 6'(push) - 6'(first_ack) - 6'(second_ack);
      if (writer_rst) begin
        outstanding[index] <= '0;
        out_zero[index]    <= 1'b1;
        out_one[index]     <= 1'b0;
        out_two[index]     <= 1'b0;
        slot_busy[index]   <= 1'b0;
        slot_receiving[index] <= 1'b0;
      end else begin
        outstanding[index] <= next;
        out_zero[index]    <= next == 6'd0;
        out_one[index]     <= next == 6'd1;
        out_two[index]     <= next == 6'd2;
        slot_busy[index]   <= !((out_zero[index] && !push && !first_ack && !second_ack) ||
                                (out_one[index] && 2'(first_ack) + 2'(second_ack) == 2'(push) + 2'd1) ||
                                (out_two[index] && first_ack && second_ack && !push)) ||
                              (burst_close && packet_slot == slot_t'(index));
        slot_receiving[index] <= (beat && packet_slot == slot_t'(index)) || packet_next[index];
      end
    end

endmodule
