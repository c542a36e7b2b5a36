// Host-marker writer: MARKER_LINE packets into the host-marker buffer of their frame context.
// A packet is looked up by its tag among the open contexts and checked
// against what that context expects next (sequence number, line and first
// pixel in raster order), then its words go into a block RAM queue and out
// to the memory arbiter in bursts of up to 64 words. A context counts a line
// when the last burst of the line is acknowledged, in order per channel, and
// flags a gap on any packet that does not continue its marker.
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
  localparam int SKID_DEPTH  = 4;

  typedef enum logic [2:0] {
    PACKET_IDLE,
    PACKET_LOOKUP,
    PACKET_SELECT,
    PACKET_FIELDS,
    PACKET_CHECK,
    PACKET_VERDICT,
    PACKET_DATA
  } packet_state_t;

  // per-context progress
  logic [15:0] expected_sequence [CONTEXTS];
  logic [10:0] expected_line     [CONTEXTS];
  logic [9:0]  expected_word     [CONTEXTS];
  logic [10:0] acked_lines       [2][CONTEXTS];
  logic [5:0]  outstanding       [CONTEXTS];
  logic        open_seen         [CONTEXTS];

  // packet
  packet_state_t packet_state;
  logic          packet_match;
  context_id_t   packet_context;
  logic          packet_ok;
  logic [9:0]    packet_word;
  logic [10:0]   packet_line;
  buffer_id_t    packet_buffer;
  logic [6:0]    burst_words;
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
  logic        word_beat, word_last;
  logic [31:0] word_data;
  logic [32:0] input_entry [2];
  logic        input_head, input_tail;
  logic [1:0]  input_count, input_count_next;
  logic        accepting, accepting_next;
  logic        input_push, input_valid, input_last;
  logic [31:0] input_data;

  assign input_push  = marker_valid && marker_ready;
  assign input_valid = input_count != '0;
  assign {input_last, input_data} = input_entry[input_head];
  assign beat = input_valid && processing;

  always_comb begin
    input_count_next = input_count + 2'(input_push) - 2'(beat);
    accepting_next   = accepting;
    if (packet_state == PACKET_VERDICT)
      accepting_next = 1'b1;
    else if (input_push && marker_last)
      accepting_next = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_head   <= 1'b0;
      input_tail   <= 1'b0;
      input_count  <= '0;
      accepting    <= 1'b0;
      marker_ready <= 1'b0;
    end else begin
      if (input_push)
        input_tail <= !input_tail;
      if (beat)
        input_head <= !input_head;
      input_count  <= input_count_next;
      accepting    <= accepting_next;
      marker_ready <= accepting_next && input_count_next != 2'd2;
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
  // frame number is the tag, its fields, then the header against them.
  logic        match_found;
  context_id_t match_context;
  logic [9:0]  frame_words;
  logic [11:0] frame_height;
  logic [15:0] field_sequence;
  logic [10:0] field_line;
  logic [9:0]  field_word;
  logic        header_ok;
  logic [5:0]  header_checks;
  logic [10:0] words_ahead;
  logic [15:0] next_sequence;

  logic [CONTEXTS-1:0] match_bits;

  always_comb begin
    match_found   = 1'b0;
    match_context = '0;
    for (int index = CONTEXTS - 1; index >= 0; index--)
      if (match_bits[index]) begin
        match_found   = 1'b1;
        match_context = 2'(index);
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
    burst_close   = word_beat && (word_write ? burst_at_limit || word_last : word_last && burst_words != '0);
    line_complete = packet_ok && (word_write ? one_left : line_full);
  end

  typedef struct packed {
    logic        channel;
    buffer_id_t  buffer;
    logic [10:0] line;
    logic [8:0]  word;
    logic [5:0]  last;
    context_id_t context_id;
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
    burst_room <= !rst && burst_count < 4'(BURST_DEPTH / 2);

  always_ff @(posedge clk) begin
    burst_push <= burst_close && !rst;
    if (burst_close) begin
      closed     <= '{channel: packet_line[0], buffer: packet_buffer, line: packet_line, word: burst_first,
                      last: word_write ? burst_words[5:0] : burst_words[5:0] - 6'd1,
                      context_id: packet_context, line_end: word_last && line_complete};
      closed_end <= write_pointer + 10'(word_write);
    end
    if (burst_push)
      burst_queue[burst_tail] <= closed;
  end

  // Beats are taken while the packet is in its data phase and both queues
  // have room; the flag is registered from the room flags, which keep a
  // margin for it.
  always_ff @(posedge clk)
    processing <= !rst && queue_room && burst_room &&
                  (packet_state == PACKET_VERDICT || (packet_state == PACKET_DATA && !(beat && input_last)));

  // packet sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_state <= PACKET_IDLE;
    end else begin
      case (packet_state)
        PACKET_IDLE:
          if (marker_valid && !accepting)
            packet_state <= PACKET_LOOKUP;
        PACKET_LOOKUP: begin
          packet_state <= PACKET_SELECT;
          for (int index = 0; index < CONTEXTS; index++)
            match_bits[index] <= context_marker_open[index] && context_frame[index] == header_tag;
        end
        PACKET_SELECT: begin
          packet_state   <= PACKET_FIELDS;
          packet_match   <= match_found;
          packet_context <= match_context;
        end
        PACKET_FIELDS: begin
          packet_state   <= PACKET_CHECK;
          frame_words    <= context_width[packet_context][11:2] + 10'(context_width[packet_context][1:0] != 2'd0);
          frame_height   <= context_height[packet_context];
          field_sequence <= expected_sequence[packet_context];
          field_line     <= expected_line[packet_context];
          field_word     <= expected_word[packet_context];
          packet_buffer  <= context_host_marker_buffer[packet_context];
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
        end
        PACKET_VERDICT: begin
          packet_state       <= PACKET_DATA;
          packet_ok          <= packet_match && header_ok;
          words_left         <= words_ahead[9:0];
          line_full          <= words_ahead[10] || words_ahead == '0;
          one_left           <= words_ahead == 11'd1;
          burst_at_limit     <= 1'b0;
          packet_word        <= header_x[11:2];
          packet_line        <= header_line[10:0];
          burst_words        <= '0;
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
          burst_at_limit <= 1'b0;
          burst_first    <= 9'(packet_word + 10'(word_write));
        end else if (word_write) begin
          burst_words    <= burst_words + 1'b1;
          burst_at_limit <= burst_words == 7'd62;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    word_beat <= beat && !rst;
    word_last <= input_last;
    word_data <= input_data;
  end

  // per-context state
  logic [CONTEXTS-1:0] packet_end, packet_bad;
  logic                ack_valid [2];
  logic                ack_line_end [2];
  context_id_t         ack_context [2];

  always_comb
    for (int index = 0; index < CONTEXTS; index++) begin
      packet_end[index] = word_beat && word_last && packet_match && packet_context == 2'(index);
      packet_bad[index] = packet_end[index] && (!packet_ok || line_full);
    end

  always_ff @(posedge clk)
    for (int index = 0; index < CONTEXTS; index++) begin
      open_seen[index] <= !rst && context_marker_open[index];
      if (rst || (context_marker_open[index] && !open_seen[index])) begin
        expected_sequence[index] <= '0;
        expected_line[index]     <= '0;
        expected_word[index]     <= '0;
        acked_lines[0][index]    <= '0;
        acked_lines[1][index]    <= '0;
        marker_gap[index]        <= 1'b0;
      end else begin
        if (packet_end[index]) begin
          expected_sequence[index] <= next_sequence;
          if (packet_ok && line_complete) begin
            expected_line[index] <= packet_line + 1'b1;
            expected_word[index] <= '0;
          end else if (packet_ok) begin
            expected_word[index] <= packet_word + 10'(word_write);
          end
        end
        if (packet_bad[index])
          marker_gap[index] <= 1'b1;
        for (int channel = 0; channel < 2; channel++)
          if (ack_valid[channel] && ack_line_end[channel] && ack_context[channel] == 2'(index))
            acked_lines[channel][index] <= acked_lines[channel][index] + 1'b1;
      end
    end

  // Lines 0 to n - 1 are complete when both channels have acknowledged
  // their share of them, in order: channel 0 holds the even lines.
  // One context a clock, in turn, in two register steps.
  context_id_t report_index, report_target;
  logic [11:0] even_cover, odd_cover;

  // A count read in the clock its context is opened again is stale and is
  // not written.
  logic report_valid;

  always_ff @(posedge clk) begin
    report_index  <= rst ? '0 : report_index + 1'b1;
    report_target <= report_index;
    report_valid  <= !(context_marker_open[report_index] && !open_seen[report_index]);
    even_cover    <= {acked_lines[0][report_index], 1'b0};
    odd_cover     <= {acked_lines[1][report_index], 1'b1};
    if (report_valid)
      marker_lines[report_target] <= even_cover < odd_cover ? even_cover : odd_cover;
    for (int index = 0; index < CONTEXTS; index++)
      if (rst || (context_marker_open[index] && !open_seen[index]))
        marker_lines[index] <= '0;
  end

  // word queue in block RAM
  logic [35:0] queue_read_data;
  logic        read_issue;
  logic [1:0]  read_flight;
  logic [35:0] skid [SKID_DEPTH];
  logic [1:0]  skid_head, skid_tail;
  logic [2:0]  skid_count, skid_claimed;
  logic        word_taken;

  assign word_taken   = wr_accept[0] || wr_accept[1];
  assign skid_claimed = skid_count + 3'(read_flight[0]) + 3'(read_flight[1]);
  assign read_issue   = read_pointer != closed_pointer && skid_claimed < 3'(SKID_DEPTH);

  always_ff @(posedge clk)
    queue_room <= !rst && 10'(write_pointer - read_pointer) < 10'(QUEUE_LIMIT);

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
    if (rst) begin
      write_pointer  <= '0;
      read_pointer   <= '0;
      closed_pointer <= '0;
      read_flight    <= '0;
      skid_head      <= '0;
      skid_tail      <= '0;
      skid_count     <= '0;
    end else begin
      if (word_write)
        write_pointer <= write_pointer + 1'b1;
      if (burst_push)
        closed_pointer <= closed_end;
      if (read_issue)
        read_pointer <= read_pointer + 1'b1;
      read_flight <= {read_flight[0], read_issue};
      if (read_flight[1])
        skid_tail <= skid_tail + 1'b1;
      if (word_taken)
        skid_head <= skid_head + 1'b1;
      skid_count <= skid_count + 3'(read_flight[1]) - 3'(word_taken);
    end
  end

  always_ff @(posedge clk)
    if (read_flight[1])
      skid[skid_tail] <= queue_read_data;

  always_comb
    for (int channel = 0; channel < 2; channel++) begin
      wr_data[channel]   = {skid[skid_head][34:27], skid[skid_head][25:18], skid[skid_head][16:9],
                            skid[skid_head][7:0]};
      wr_enable[channel] = 4'hF;
    end

  // Requests go in burst order. The queue has one read port, so a burst is
  // requested on one channel only while no word of the other channel is
  // still to be taken, and only with the skid full or holding every closed
  // word, which keeps a word waiting at every wr_accept.
  burst_t     burst_front;
  burst_t     request;
  logic       request_start;
  logic [9:0] pending_words;
  logic [9:0] request_words;
  logic       taken_seen;

  // The words still to be taken are counted from registered copies: the
  // count is never low, and at worst a clock late to reach zero.
  always_ff @(posedge clk)
    taken_seen <= word_taken && !rst;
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
    if (rst)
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
    data_ready <= !rst && (skid_count == 3'(SKID_DEPTH) ||
                           (read_pointer == closed_pointer && read_flight == '0 && skid_count != '0));
  assign handshake   = request_open && req_ready[request.channel];

  // the request is copied out of the queue when it opens

  assign request_start = !request_open && front_valid && data_ready && !ack_full[burst_front.channel] &&
                         (pending_words == '0 || pending_channel == burst_front.channel);
  assign burst_pop = front_load;

  always_ff @(posedge clk) begin
    if (rst)
      request_open <= 1'b0;
    else if (handshake)
      request_open <= 1'b0;
    else if (request_start)
      request_open <= 1'b1;
    if (request_start) begin
      request       <= burst_front;
      request_words <= 10'(burst_front.last) + 10'd1;
    end
  end

  always_comb
    for (int channel = 0; channel < 2; channel++) begin
      req_valid[channel]  = request_open && request.channel == 1'(channel);
      req_write[channel]  = 1'b1;
      req_buffer[channel] = request.buffer;
      req_line[channel]   = request.line;
      req_word[channel]   = request.word;
      req_last[channel]   = request.last;
    end

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_head    <= '0;
      burst_tail    <= '0;
      burst_count   <= '0;
      stored_count  <= '0;
      pending_words <= '0;
    end else begin
      if (burst_push)
        burst_tail <= burst_tail + 1'b1;
      if (burst_pop)
        burst_head <= burst_head + 1'b1;
      burst_count   <= burst_count + 4'(burst_push) - 4'(request_start);
      stored_count  <= stored_count + 4'(burst_push) - 4'(front_load);
      pending_words <= handshake ? pending_words + request_words - 10'(taken_seen)
                                 : pending_words - 10'(taken_seen);
    end
    if (handshake)
      pending_channel <= request.channel;
  end

  // acknowledges, in request order per channel, taken a clock late
  logic done_seen [2];

  always_ff @(posedge clk)
    for (int channel = 0; channel < 2; channel++)
      done_seen[channel] <= wr_done[channel] && !rst;

  logic        ack_line_queue    [2][ACK_DEPTH];
  context_id_t ack_context_queue [2][ACK_DEPTH];
  logic [2:0]  ack_head [2], ack_tail [2];

  // an acknowledge is counted a clock after it pops its entry
  always_ff @(posedge clk)
    for (int channel = 0; channel < 2; channel++) begin
      ack_valid[channel]    <= done_seen[channel] && !rst;
      ack_line_end[channel] <= ack_line_queue[channel][ack_head[channel]];
      ack_context[channel]  <= ack_context_queue[channel][ack_head[channel]];
    end

  // a granted request is entered a clock later, long before its acknowledge
  logic granted;

  always_ff @(posedge clk)
    granted <= handshake && !rst;

  always_ff @(posedge clk)
    for (int channel = 0; channel < 2; channel++) begin
      if (granted && request.channel == 1'(channel)) begin
        ack_line_queue[channel][ack_tail[channel]]    <= request.line_end;
        ack_context_queue[channel][ack_tail[channel]] <= request.context_id;
      end
      if (rst) begin
        ack_head[channel]  <= '0;
        ack_tail[channel]  <= '0;
        ack_count[channel] <= '0;
      end else begin
        if (granted && request.channel == 1'(channel))
          ack_tail[channel] <= ack_tail[channel] + 1'b1;
        if (done_seen[channel])
          ack_head[channel] <= ack_head[channel] + 1'b1;
        ack_count[channel] <= ack_count[channel] + 4'(granted && request.channel == 1'(channel)) -
                              4'(done_seen[channel]);
      end
    end

  always_comb
    for (int channel = 0; channel < 2; channel++) begin
      ack_full[channel]     = ack_count[channel] >= 4'(ACK_DEPTH - 1);
    end

  // work in hand per context: closed bursts not yet acknowledged, and the
  // packet being received
  always_ff @(posedge clk)
    for (int index = 0; index < CONTEXTS; index++)
      if (rst)
        outstanding[index] <= '0;
      else
        outstanding[index] <= outstanding[index] + 6'(burst_push && closed.context_id == 2'(index)) -
                              6'(ack_valid[0] && ack_context[0] == 2'(index)) -
                              6'(ack_valid[1] && ack_context[1] == 2'(index));

  always_comb
    for (int index = 0; index < CONTEXTS; index++)
      marker_busy[index] = outstanding[index] != '0 || (burst_push && closed.context_id == 2'(index)) ||
                           (word_beat && packet_context == 2'(index)) ||
                           (packet_state != PACKET_IDLE && packet_match && packet_context == 2'(index));

endmodule
