// Camera capture: clk_cam front end, crossing, frame checks and the mask writer.
// On clk_cam every beat of two pixels and the in-band markers (start of
// frame, end of line, end of frame) go into a dual-clock FIFO. On clk_sys a
// parser packs beats into 32-bit words in a block RAM ring and cuts them into
// segments of at most 64 words, and the writer asks the scheduler for a
// context at each start of frame, writes each line into the mask buffer
// through the arbiter's camera ports, checks line length and line count
// against the context, and reports every acknowledged line and the frame end.
module cam_capture
  import mr_pkg::*;
#(
  // clk_sys cycles without a PCLK edge seen (1.024 us)
  parameter int WATCHDOG_CYCLES = 128,
  // clk_sys cycles from the rise of clock_lost to the earliest close at a stop
  parameter int STOP_SETTLE = 10
) (
  // camera, registered in the I/O cells on clk_cam
  input  logic        clk_cam,
  input  logic        rst_cam,
  input  logic [15:0] cam_data,
  input  logic        cam_fv,
  input  logic        cam_lv,

  // clk_sys
  input  logic        clk,
  input  logic        rst,
  input  logic        capture_enable,
  output logic [15:0] next_frame,
  output logic        clock_lost,

  // scheduler
  output logic        frame_start,
  output logic [15:0] frame_number,
  input  logic        frame_accept,
  input  context_id_t accept_context,
  input  buffer_id_t  accept_buffer,
  input  logic        frame_drop,
  input  logic [11:0] context_width  [CONTEXTS],
  input  logic [11:0] context_height [CONTEXTS],
  output logic        line_done,
  output context_id_t line_done_context,
  output logic        frame_end,
  output context_id_t frame_end_context,
  output logic [8:0]  frame_end_flags,

  // memory arbiter, client 0, one port per channel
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

  // Two EBRs of 1024 x 18 hold 32.8 us of camera data at the peak rate.
  localparam int RING_WORDS    = 1024;
  localparam int RING_BITS     = 10;
  // Segments of two full 2048-pixel lines, nine a line, fit the queue
  // beside its margin, so the ring and not the queue limits the backlog.
  localparam int SEGMENT_DEPTH = 32;
  localparam int WATCHDOG_BITS = $clog2(WATCHDOG_CYCLES);

  // marker bits, with bit 16 set; a lost marker carries the stop count
  localparam int MARK_START    = 0;
  localparam int MARK_LINE     = 1;
  localparam int MARK_FRAME    = 2;
  localparam int MARK_OVERFLOW = 3;
  localparam int MARK_LOST     = 4;
  localparam int MARK_COUNT    = 5;

  // camera side on clk_cam

  // A stop of PCLK is marked in the FIFO by a lost marker. clk_sys steps a
  // gray stop count while PCLK is stopped, so its synchronizer takes the
  // step at the first edge after the restart, and the marker, which carries
  // the count, is written two edges later. Each event is written late
  // enough to land on its own side of that marker: a start two edges after
  // the edge at which the I/O cell samples FV, and a beat, line end or frame
  // end three edges after. Within one marker the order is line end, frame
  // end, lost, start. A beat that meets a marker is dropped, which only
  // happens to a frame cut by the stop or to one whose start was refused.
  logic [2:0]  frame_past;
  logic [1:0]  line_past;
  logic [15:0] data_past [2];
  logic        beat_past;
  logic        overflow_pending, start_pending, lost_pending, start_older;
  logic [1:0]  divider;

  logic        beat, start, start_offer, start_refused, frame_fall, line_close;
  logic        lost_change, lost_hold, lost_offer, marker_write;
  logic        cam_valid, cam_ready;
  logic [16:0] cam_word;
  logic [1:0]  stop_count, stop_first, stop_seen, stop_previous;

  sync_echo #(.WIDTH(2)) lost_sync (
    .clk   (clk_cam),
    .d     (stop_count),
    .first (stop_first),
    .q     (stop_seen)
  );

  // A start refused before the stop goes out ahead of the lost marker.
  assign lost_change   = stop_seen != stop_previous;
  assign lost_hold     = start_pending && (lost_change || start_older);
  assign lost_offer    = (lost_change || lost_pending) && !lost_hold;
  assign start         = frame_past[0] && !frame_past[1];
  assign start_offer   = start || start_pending;
  assign start_refused = start_offer && !cam_ready;
  assign beat          = frame_past[1] && line_past[1];
  assign frame_fall    = frame_past[2] && !frame_past[1];
  assign line_close    = beat_past && !beat;
  assign marker_write  = start_offer || frame_fall || line_close || lost_offer;
  assign cam_valid     = beat || marker_write;
  assign cam_word      = marker_write ? {1'b1, 9'd0, stop_seen, lost_offer, overflow_pending, frame_fall, line_close,
                                         start_offer}
                                      : {1'b0, data_past[1]};

  // The front end takes rst_cam through a register of its own, set at once
  // and released a clock after rst_cam, so the reset meets no logic on its
  // way in. In reset the newest FV and LV samples still shift in, so the
  // front end leaves reset in the state it would have had one clock earlier.
  logic front_rst;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk_cam or posedge rst_cam)
    if (rst_cam) front_rst <= 1'b1;
    else         front_rst <= 1'b0;
  /* verilator lint_on SYNCASYNCNET */

  // FV is followed through reset, so a frame already running is never
  // seen to start and one rising at the first edge after the release is.
  // A start or lost marker the FIFO refuses, as it does for a few clocks
  // after a reset of either side, is offered again, because it is the only
  // sign of its event. A stop seen during a reset is dropped with it.
  always_ff @(posedge clk_cam)
    if (front_rst) begin
      frame_past       <= {{2{frame_past[0]}}, cam_fv};
      line_past        <= {1'b0, cam_lv};
      beat_past        <= 1'b0;
      overflow_pending <= 1'b0;
      start_pending    <= 1'b0;
      start_older      <= 1'b0;
      lost_pending     <= 1'b0;
      divider          <= '0;
    end else begin
      frame_past    <= {frame_past[1:0], cam_fv};
      line_past     <= {line_past[0], cam_lv};
      beat_past     <= beat;
      start_pending <= start_refused;
      start_older   <= start_refused && lost_hold;
      divider       <= divider + 1'b1;
      if (cam_ready && !lost_hold)
        lost_pending <= 1'b0;
      else if (lost_change)
        lost_pending <= 1'b1;
      if (cam_valid && !cam_ready)
        overflow_pending <= 1'b1;
      else if (marker_write)
        overflow_pending <= 1'b0;
    end

  always_ff @(posedge clk_cam) begin
    data_past     <= '{cam_data, data_past[0]};
    stop_previous <= stop_seen;
  end

  // crossing into clk_sys

  // The clk_sys side takes its reset through a register of its own, so the
  // reset net meets no logic on its way in; this side enters and leaves
  // reset a clock after rst.
  logic sys_rst;

  always_ff @(posedge clk)
    sys_rst <= rst;

  logic        fifo_valid, fifo_ready;
  logic [16:0] fifo_word;

  // The write end closes as soon as this side's reset rises, so a start
  // marker taken later than that is never dropped by the clear that
  // follows; it is refused and offered again until the FIFO reopens.
  async_fifo #(.WIDTH(17), .DEPTH(16), .EARLY_WRITE_STOP(1'b1)) crossing (
    .wr_clk   (clk_cam),
    .wr_rst   (rst_cam),
    .wr_valid (cam_valid),
    .wr_ready (cam_ready),
    .wr_data  (cam_word),
    .rd_clk   (clk),
    .rd_rst   (sys_rst),
    .rd_valid (fifo_valid),
    .rd_ready (fifo_ready),
    .rd_data  (fifo_word)
  );

  // clock watchdog and camera reset
  logic                     camera_reset_seen;
  logic [1:0]               stop_echo;
  logic [WATCHDOG_BITS-1:0] watchdog;
  logic                     clock_lost_previous, lost_rise;

  sync_level camera_sync (
    .clk   (clk),
    .clear (sys_rst),
    .d     (rst_cam),
    .q     (camera_reset_seen)
  );

  // The front-end state and the stop count in clk_cam's first flop hold
  // still while PCLK is stopped, so they are exact here by the time the
  // watchdog fires. The state tells the parser which events of the samples
  // before the stop are still to be written, and its edge count moves at
  // every PCLK edge, so any change of it is an edge.
  typedef struct packed {
    logic [3:0] frame;
    logic [1:0] line;
    logic       beat;
    logic       start;
    logic       overflow;
    logic [1:0] edges;
  } front_t;

  front_t front_seen, front_late, front_used;

  sync_level #(.WIDTH($bits(front_t) + 2)) stop_sync (
    .clk   (clk),
    .clear (sys_rst),
    .d     ({frame_past, cam_fv, line_past, beat_past, start_pending, overflow_pending, divider, stop_first}),
    .q     ({front_seen, stop_echo})
  );

  // two more stages, so a word written at a restart is always in the FIFO
  // before the state shows its edge
  always_ff @(posedge clk) begin
    front_late <= front_seen;
    front_used <= front_late;
  end

  always_ff @(posedge clk)
    if (sys_rst) begin
      watchdog   <= '0;
      clock_lost <= 1'b0;
    end else if (front_late != front_used) begin
      watchdog   <= '0;
      clock_lost <= 1'b0;
    end else if (watchdog == WATCHDOG_BITS'(WATCHDOG_CYCLES - 1))
      clock_lost <= 1'b1;
    else
      watchdog <= watchdog + 1'b1;

  // The count steps only while clk_cam's first flop holds it, so it is at
  // most one step ahead of that flop, each later flop at most one step
  // behind the one before, and the four values from clk_cam's last one to
  // the count are all different. A step never cancels another, and the
  // newest lost marker is the only one that carries the count. Without a
  // step, the step still on its way marks this stop: no edge has come since
  // it was made. No reset reaches the count, so that it stays in step with
  // clk_cam, which a reset of this side does not reach either.
  initial stop_count = '0;

  assign lost_rise = clock_lost && !clock_lost_previous;

  always_ff @(posedge clk) begin
    clock_lost_previous <= clock_lost && !sys_rst;
    if (lost_rise && !sys_rst && stop_echo == stop_count)
      stop_count <= {stop_count[0], !stop_count[1]};
  end

  // parser

  // A segment is up to 64 ring words of one line, with the line and frame
  // events that follow them and the start of the next frame.
  typedef struct packed {
    logic [6:0] words;
    logic       line_end;
    logic       half;
    logic       frame_end;
    logic       start;
    logic       overflow;
    logic       lost;
    logic       reset;
  } segment_t;

  segment_t   segment_queue [SEGMENT_DEPTH];
  logic [4:0] segment_head, segment_tail;
  logic [5:0] segment_count;
  logic       segment_push, segment_pop, segments_waiting, segment_one;
  segment_t   segment_in;

  logic [RING_BITS:0]   ring_used;
  logic [RING_BITS-1:0] ring_write_address;
  logic                 ring_write;
  logic                 ring_pop;

  logic        in_frame;
  logic [16:0] word;
  logic        word_valid;
  logic [15:0] pending;
  logic        pending_valid;
  logic [5:0]  burst_words;
  logic        abort_reset, aborting;
  logic        room, inject, take, marker, parse;
  logic        discarding, word_own, stop_close, stop_second, second_close;
  logic        lost_word, lost_newest, target_taken, word_newest, word_target;
  logic [1:0]  stop_target;

  // A frame cut by a camera reset is closed by a segment of our own, held
  // until there is room for it. Words taken while the camera side is in
  // reset are dropped. At a clock stop the parser writes marker words of its
  // own in place of the events still in the front end, and then drops words
  // up to the lost marker that carries the count of that stop. Every lost
  // marker of clk_cam's marks a stop.
  assign inject       = aborting && room;
  assign fifo_ready   = !sys_rst && room && !aborting && !stop_second;
  assign take         = word_valid && !inject;
  assign marker       = word[16];
  assign lost_word    = take && marker && word[MARK_LOST] && !word_own;
  assign lost_newest  = lost_word && word_newest;
  assign target_taken = lost_word && word_target;
  assign parse        = take && !camera_reset_seen && (!discarding || target_taken || word_own);

  // The lost markers still to come carry counts from clk_cam's last flop
  // up to the count, four at most, so a count is placed by how many steps
  // it is behind. Words are dropped up to the first marker at or past the
  // target, which is the target's own unless markers were merged.
  function automatic logic [1:0] count_value(input logic [1:0] gray);
    return {gray[1], gray[1] ^ gray[0]};
  endfunction

  logic [1:0] fifo_behind, target_behind;

  assign fifo_behind   = count_value(stop_count) - count_value(fifo_word[MARK_COUNT +: 2]);
  assign target_behind = count_value(stop_count) - count_value(stop_target);

  logic [4:0] stop_marks, marks_held;

  always_ff @(posedge clk) begin
    word_valid  <= fifo_valid && fifo_ready || stop_close || second_close;
    word_own    <= stop_close || second_close;
    word        <= fifo_word;
    word_newest <= fifo_behind == '0;
    word_target <= fifo_behind <= target_behind;
    if (stop_close)
      word <= {1'b1, 11'd0, marks_held};
    if (second_close)
      word <= {1'b1, 11'd0, 5'(1) << MARK_LOST};
    if (sys_rst)
      word_valid <= 1'b0;
  end

  // One marker can end a line and a frame and start the next frame. A
  // start inside a frame also closes that frame, whose end marker was lost.
  always_comb begin
    segment_push = 1'b0;
    segment_in   = '0;
    ring_write   = 1'b0;

    if (inject) begin
      segment_push         = 1'b1;
      segment_in.words     = 7'(burst_words);
      segment_in.frame_end = 1'b1;
      segment_in.reset     = abort_reset;
    end else if (parse) begin
      if (!marker) begin
        ring_write       = in_frame && pending_valid;
        segment_push     = ring_write && burst_words == 6'd63;
        segment_in.words = 7'd64;
      end else begin
        // the odd last beat of a line goes out as a word of its own
        ring_write           = in_frame && pending_valid && word[MARK_LINE];
        segment_push         = in_frame || word[MARK_START];
        segment_in.words     = in_frame ? 7'(burst_words) + 7'(ring_write) : '0;
        segment_in.half      = ring_write;
        segment_in.line_end  = in_frame && word[MARK_LINE];
        segment_in.frame_end = in_frame && (word[MARK_FRAME] || word[MARK_START] || word[MARK_LOST]);
        segment_in.start     = word[MARK_START];
        segment_in.overflow  = in_frame && word[MARK_OVERFLOW];
        segment_in.lost      = in_frame && word[MARK_LOST] && !word[MARK_FRAME];
      end
    end
  end

  always_ff @(posedge clk)
    if (sys_rst || inject) begin
      abort_reset <= 1'b0;
      aborting    <= 1'b0;
    end else if (in_frame && camera_reset_seen) begin
      abort_reset <= 1'b1;
      aborting    <= 1'b1;
    end

  // Close at a clock stop

  // The clock may never return, so at the watchdog the parser writes the
  // events the front end still holds. From the front-end state it works
  // out the end of the open frame, exact when only its end-of-line and
  // end-of-frame are left and with the lost flag when beats are, and a
  // start still to come, which it opens and closes lost at once. Any
  // change of the state lowers clock_lost, which calls the close off, so
  // the state used is the one of the rise of clock_lost, before the step of
  // the count can reach clk_cam; the events of a restart arrive on their
  // own.
  //
  // The watchdog can fire just after PCLK has returned, and an edge taken
  // before the step reaches clk_cam still writes its events ahead of the
  // lost marker. The close therefore waits STOP_SETTLE clocks, by which
  // time any such edge has reached front_late and lowered clock_lost. A
  // state caught between two edges differs from both, so it never passes.
  logic       stop_held, close_ready, start_held;
  logic [1:0] close_edges;
  logic [3:0] stop_age;

  always_ff @(posedge clk)
    if (lost_rise)
      stop_age <= '0;
    else if (stop_age != 4'(STOP_SETTLE))
      stop_age <= stop_age + 4'd1;

  // samples before the stop, FV(S) in frame[0] and LV(S-1) in line[0]
  logic [3:0] fv;
  logic [2:1] beat_due;
  logic       fall_due, start_due, beats_due, end_exact, one_edge_since;

  // While words are still dropped after a close, fewer than three edges have
  // come since it, since the third writes the lost marker. With one, the
  // sample before the newest was the last of that close's stop, and a start
  // on it has been written already.
  assign one_edge_since = discarding && front_used.edges - close_edges == 2'd1;

  assign fv          = front_used.frame;
  assign beat_due[2] = fv[2] && front_used.line[1];
  assign beat_due[1] = fv[1] && front_used.line[0];
  assign fall_due    = fv[3] && !fv[2] || fv[2] && !fv[1] || fv[1] && !fv[0];
  assign start_due   = front_used.start || fv[1] && !fv[2] && !one_edge_since || fv[0] && !fv[1];
  assign beats_due   = beat_due[2] || beat_due[1] && !fv[0];
  assign end_exact   = fall_due && !beats_due;

  // end of line, end of frame, lost, start and overflow, as the front end orders them
  always_comb begin
    stop_marks                = '0;
    stop_marks[MARK_LINE]     = in_frame && end_exact && front_used.beat;
    stop_marks[MARK_FRAME]    = in_frame && end_exact;
    stop_marks[MARK_LOST]     = in_frame && !end_exact;
    stop_marks[MARK_START]    = start_due;
    stop_marks[MARK_OVERFLOW] = front_used.overflow;
  end

  // The close is judged a clock ahead from what no word or clock edge can
  // change in that clock, and the rest is checked as it goes out.
  always_ff @(posedge clk) begin
    close_ready <= !sys_rst && stop_held && clock_lost && stop_age == 4'(STOP_SETTLE) && (in_frame || start_due) &&
                   !word_valid && !aborting;
    marks_held  <= stop_marks;
    start_held  <= start_due;
  end

  assign stop_close   = close_ready && clock_lost && !fifo_valid && !word_valid && room && !aborting &&
                        !camera_reset_seen;
  assign second_close = stop_second && room;

  // A close while words are still dropped for an earlier stop moves the
  // target to this stop, since every word still to come from before it
  // belongs to samples the close has just accounted for.
  always_ff @(posedge clk)
    if (sys_rst || camera_reset_seen) begin
      stop_held   <= 1'b0;
      stop_second <= 1'b0;
      discarding  <= 1'b0;
    end else begin
      if (lost_rise)
        stop_held <= 1'b1;
      else if (!clock_lost || stop_close || lost_newest)
        stop_held <= 1'b0;
      if (stop_close)
        stop_second <= start_held;
      else if (room)
        stop_second <= 1'b0;
      if (stop_close)
        discarding <= 1'b1;
      else if (target_taken)
        discarding <= 1'b0;
    end

  always_ff @(posedge clk)
    if (sys_rst) begin
      stop_target <= '0;
      close_edges <= '0;
    end else if (stop_close) begin
      stop_target <= stop_count;
      close_edges <= front_used.edges;
    end

  always_ff @(posedge clk)
    if (sys_rst || inject) begin
      in_frame      <= 1'b0;
      pending_valid <= 1'b0;
      burst_words   <= '0;
    end else if (parse) begin
      if (!marker) begin
        pending_valid <= !pending_valid;
        if (pending_valid)
          burst_words <= burst_words + 6'd1;
      end else begin
        pending_valid <= 1'b0;
        burst_words   <= '0;
        if (word[MARK_START])
          in_frame <= 1'b1;
        else if (word[MARK_FRAME] || word[MARK_LOST])
          in_frame <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (take && !marker && !pending_valid)
      pending <= word[15:0];

  // The ring write and the segment push go out from registers, a clock
  // after the parser decides them.
  logic                 write_pending;
  logic [31:0]          write_word;
  logic                 push_pending;
  segment_t             push_segment;

  always_ff @(posedge clk) begin
    if (sys_rst) begin
      write_pending <= 1'b0;
      push_pending  <= 1'b0;
    end else begin
      write_pending <= ring_write;
      push_pending  <= segment_push;
    end
    write_word   <= {word[15:0], pending};
    push_segment <= segment_in;
  end

  // Room is decided three clocks ahead of the write it allows, so it keeps
  // places to spare for the writes and pushes already on their way.
  always_ff @(posedge clk)
    room <= ring_used < (RING_BITS + 1)'(RING_WORDS - 5) && segment_count < 6'(SEGMENT_DEPTH - 4);

  // segment queue
  always_ff @(posedge clk)
    if (push_pending)
      segment_queue[segment_tail] <= push_segment;

  // Whether segments wait is a register, with a flag for exactly one, as
  // for the ring, so the pop is not decoded from the count.
  always_ff @(posedge clk)
    if (sys_rst) begin
      segment_head     <= '0;
      segment_tail     <= '0;
      segment_count    <= '0;
      segments_waiting <= 1'b0;
      segment_one      <= 1'b0;
    end else begin
      if (push_pending)
        segment_tail <= segment_tail + 1'b1;
      if (segment_pop)
        segment_head <= segment_head + 1'b1;
      segment_count    <= segment_count + 6'(push_pending) - 6'(segment_pop);
      segment_one      <= push_pending == segment_pop ? segment_count == 6'd1 :
                          push_pending ? !segments_waiting : segment_count == 6'd2;
      segments_waiting <= push_pending || (segments_waiting && !(segment_pop && segment_one));
    end

`ifndef SYNTHESIS
  // checked once this side has been through a reset, since the flops start
  // at random values in simulation
  logic reset_passed;

  initial reset_passed = 1'b0;

  always_ff @(posedge clk) begin
    if (sys_rst)
      reset_passed <= 1'b1;
    if (reset_passed && !sys_rst)
      assert (segments_waiting == (segment_count != '0))
        else $error("segment queue: waiting flag differs from the count");
  end
`endif

  // ring

  // The ring is read through both stages of the EBR read port, the array
  // and the output register, one word a clock while the word queue has
  // room for it. A word lands in the queue two clocks after its read.
  // The words written and not yet read are counted, with flags for none
  // and one beside the count, so whether words wait is a register.
  logic [RING_BITS-1:0] ring_read_address;
  logic [31:0]          ring_word;
  logic                 unread, unread_one, fetch, word_room, head_valid, pop_seen;
  logic [RING_BITS:0]   unread_count;
  logic                 stream_pop, discard_pop;
  logic [1:0]           fetch_flight;
  logic [31:0]          head_word;
  logic [2:0]           word_count;

  assign fetch = unread && word_room;

`ifdef SYNTHESIS
  for (genvar half = 0; half < 2; half++) begin : g_ring
    logic [15:0] write_half;
    logic [17:0] read_half;

    assign write_half = write_word[16*half +: 16];
    assign ring_word[16*half +: 16] = read_half[15:0];

    // 1024 x 18, port A writes, port B reads through its output register
    DP16KD #(
      .DATA_WIDTH_A(18), .DATA_WIDTH_B(18),
      .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
      .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
      .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
      .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
      .GSR("DISABLED")
    ) ram (
      .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(write_pending), .RSTA(1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .ADA13(ring_write_address[9]), .ADA12(ring_write_address[8]), .ADA11(ring_write_address[7]),
      .ADA10(ring_write_address[6]), .ADA9(ring_write_address[5]), .ADA8(ring_write_address[4]),
      .ADA7(ring_write_address[3]), .ADA6(ring_write_address[2]), .ADA5(ring_write_address[1]),
      .ADA4(ring_write_address[0]), .ADA3(1'b0), .ADA2(1'b0), .ADA1(1'b1), .ADA0(1'b1),
      .DIA17(1'b0), .DIA16(1'b0), .DIA15(write_half[15]), .DIA14(write_half[14]),
      .DIA13(write_half[13]), .DIA12(write_half[12]), .DIA11(write_half[11]), .DIA10(write_half[10]),
      .DIA9(write_half[9]), .DIA8(write_half[8]), .DIA7(write_half[7]), .DIA6(write_half[6]),
      .DIA5(write_half[5]), .DIA4(write_half[4]), .DIA3(write_half[3]), .DIA2(write_half[2]),
      .DIA1(write_half[1]), .DIA0(write_half[0]),
      .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
      .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),
      .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .ADB13(ring_read_address[9]), .ADB12(ring_read_address[8]), .ADB11(ring_read_address[7]),
      .ADB10(ring_read_address[6]), .ADB9(ring_read_address[5]), .ADB8(ring_read_address[4]),
      .ADB7(ring_read_address[3]), .ADB6(ring_read_address[2]), .ADB5(ring_read_address[1]),
      .ADB4(ring_read_address[0]), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
      .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
      .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
      .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
      .DOB17(read_half[17]), .DOB16(read_half[16]), .DOB15(read_half[15]), .DOB14(read_half[14]),
      .DOB13(read_half[13]), .DOB12(read_half[12]), .DOB11(read_half[11]), .DOB10(read_half[10]),
      .DOB9(read_half[9]), .DOB8(read_half[8]), .DOB7(read_half[7]), .DOB6(read_half[6]),
      .DOB5(read_half[5]), .DOB4(read_half[4]), .DOB3(read_half[3]), .DOB2(read_half[2]),
      .DOB1(read_half[1]), .DOB0(read_half[0])
    );
  end
`else
  logic [31:0] ring [RING_WORDS];
  logic [31:0] array_word;

  always_ff @(posedge clk)
    if (write_pending)
      ring[ring_write_address] <= write_word;

  always_ff @(posedge clk) begin
    array_word <= ring[ring_read_address];
    ring_word  <= array_word;
  end
`endif

  always_ff @(posedge clk)
    if (sys_rst) begin
      ring_write_address <= '0;
      ring_read_address  <= '0;
      unread             <= 1'b0;
      unread_one         <= 1'b0;
      unread_count       <= '0;
      fetch_flight       <= '0;
      pop_seen           <= 1'b0;
      ring_used          <= '0;
    end else begin
      if (write_pending)
        ring_write_address <= ring_write_address + 1'b1;
      if (fetch)
        ring_read_address <= ring_read_address + 1'b1;
      unread_count <= unread_count + (RING_BITS + 1)'(write_pending) - (RING_BITS + 1)'(fetch);
      unread_one   <= write_pending == fetch ? unread_count == (RING_BITS + 1)'(1) :
                      write_pending ? !unread : unread_count == (RING_BITS + 1)'(2);
      unread       <= write_pending || (unread && !(fetch && unread_one));
      fetch_flight <= {fetch_flight[0], fetch};
      pop_seen     <= ring_pop;
      ring_used    <= ring_used + (RING_BITS + 1)'(write_pending) - (RING_BITS + 1)'(pop_seen);
    end

  // The words of the ring wait in a queue whose head is a register. A read
  // lands there three clocks after its place is freed, and five places
  // cover that, so a word waits at every wr_accept of a burst.
  localparam int WORDS = 5;

  (* keep_hierarchy *)
  word_queue #(.WIDTH(32), .DEPTH(WORDS)) ring_words (
    .clk        (clk),
    .rst        (sys_rst),
    .reserve    (fetch),
    .push       (fetch_flight[1]),
    .push_data  (ring_word),
    .room       (word_room),
    .pop        (stream_pop),
    .drop       (discard_pop),
    .head_valid (head_valid),
    .head       (head_word),
    .count      (word_count)
  );

  // writer

  typedef enum logic [3:0] {
    NEXT,
    ROUTE,
    REQUEST,
    STREAM,
    DISCARD,
    LINE,
    CLOSE,
    OPEN,
    ANSWER,
    SETTLE,
    SETTLE_MORE,
    SETTLE_LAST
  } writer_state_t;

  typedef enum logic [1:0] {
    FRAME_NONE,
    FRAME_SKIP,
    FRAME_WRITE
  } frame_mode_t;

  writer_state_t state;
  frame_mode_t   mode;
  segment_t      segment;
  context_id_t   frame_context;
  buffer_id_t    frame_buffer;
  logic [9:0]    line_words;
  logic [11:0]   frame_lines;
  logic [11:0]   line;
  logic [4:0]    block;
  logic [5:0]    write_last, write_count;
  logic [6:0]    segment_left;
  logic          channel;
  logic          length_error, overflow_seen, lost_seen, reset_seen;

  // acknowledges per channel and lines waiting for them
  logic [2:0] outstanding      [2];
  logic [2:0] outstanding_next [2];
  logic [2:0] remaining        [2];
  logic       waiting          [2];
  logic       granted          [2];
  logic       report_channel;

  logic       line_inside, block_inside, block_last, length_good;
  logic       line_fits;
  logic [3:0] line_blocks;
  logic [5:0] line_rest;
  logic       lines_clear;
  logic       burst_done, burst_to_line, at_last;
  logic       done_seen [2];

  // Segments start on 64-word blocks of the line, so the line position is
  // kept in blocks. A line of line_words words is line_blocks whole blocks
  // and line_rest words. The block flags are registers; the block and the
  // geometry change at least two clocks before a segment is routed. The
  // routing of a segment is worked out as it leaves the queue.
  logic [6:0] next_words;
  logic       route_request, route_line;

  assign line_blocks  = line_words[9:6];
  assign line_rest    = line_words[5:0];
  assign next_words   = segment_queue[segment_head].words;

  logic this_block, next_block, rest_zero;

  always_ff @(posedge clk) begin
    block_inside <= 5'(line_blocks) > block;
    block_last   <= 5'(line_blocks) == block && line_rest != '0;
    this_block   <= 5'(line_blocks) == block;
    next_block   <= 5'(line_blocks) == block + 5'd1;
    rest_zero    <= line_rest == '0;
    if (segment_pop) begin
      length_good   <= next_words[6] ? next_block && rest_zero
                                             : this_block && line_rest == next_words[5:0];
      route_line    <= next_words == '0;
      route_request <= next_words != '0 && line_inside && (block_inside || block_last);
    end
  end

  // A word of a burst is taken at wr_accept from the request on, so the
  // state can move to STREAM a clock after the handshake; the arbiter's
  // first wr_accept comes three clocks after it at the earliest.
  logic streaming;

  assign stream_pop  = streaming && wr_accept[channel];
  assign discard_pop = state == DISCARD && head_valid;
  assign ring_pop    = stream_pop || discard_pop;
  assign segment_pop = state == NEXT && segments_waiting;
  assign lines_clear = !waiting[0] && !waiting[1] && outstanding[0] == '0 && outstanding[1] == '0;

  // The scheduler's answer and the capture enable are taken into registers
  // first, so the writer answers a clock later than they change.
  logic        capture_seen, accept_seen, drop_seen;
  context_id_t accept_context_seen;
  buffer_id_t  accept_buffer_seen;

  always_ff @(posedge clk) begin
    capture_seen        <= capture_enable;
    accept_seen         <= frame_accept && !sys_rst;
    drop_seen           <= frame_drop && !sys_rst;
    accept_context_seen <= accept_context;
    accept_buffer_seen  <= accept_buffer;
  end

  // Geometry is read from the context table while the frame runs, so the
  // table entry must hold from the second clock after frame_accept on. The
  // entry is taken into registers before it is worked on, and the settle
  // states give the registers after it time to follow.
  logic [11:2] frame_width;
  logic [11:0] frame_height;

  always_ff @(posedge clk) begin
    frame_width  <= context_width[frame_context][11:2];
    frame_height <= context_height[frame_context];
    line_words   <= frame_width[11] ? 10'd512 : 10'(frame_width[10:2]);
    frame_lines  <= frame_height[11] ? 12'd2048 : frame_height;
    line_inside  <= mode == FRAME_WRITE && line < frame_lines;
  end

  always_ff @(posedge clk)
    if (sys_rst) begin
      state           <= NEXT;
      mode            <= FRAME_NONE;
      next_frame      <= '0;
      frame_number    <= '0;
      frame_context   <= '0;
      frame_end_flags <= '0;
      channel         <= 1'b0;
    end else begin
      case (state)
        NEXT:
          if (segment_pop) begin
            segment <= segment_queue[segment_head];
            state   <= ROUTE;
          end

        // burst words, written while inside the line and the frame
        ROUTE: begin
          channel      <= line[0];
          line_fits    <= length_good && !segment.half && line < frame_lines;
          write_last   <= block_last && (segment.words[6] || line_rest < segment.words[5:0]) ?
                          line_rest - 6'd1 : 6'(segment.words - 7'd1);
          if (route_line)
            state <= LINE;
          else if (route_request)
            state <= REQUEST;
          else
            state <= DISCARD;
        end

        REQUEST:
          if (granted[0] || granted[1])
            state <= STREAM;

        STREAM:
          if (burst_done)
            state <= burst_to_line ? LINE : DISCARD;

        DISCARD:
          if (discard_pop && segment_left == '0)
            state <= LINE;

        // line checks and the wait for its acknowledges
        LINE:
          if (!segment.line_end) begin
            if (block != 5'h1F)
              block <= block + 5'd1;
            state <= CLOSE;
          end else if (!(line_inside && waiting[line[0]])) begin
            if (!line_fits)
              length_error <= 1'b1;
            if (line != 12'hFFF)
              line <= line + 12'd1;
            block <= '0;
            state <= CLOSE;
          end

        CLOSE: begin
          if (segment.overflow)
            overflow_seen <= 1'b1;
          if (segment.lost)
            lost_seen <= 1'b1;
          if (segment.reset)
            reset_seen <= 1'b1;
          if (!segment.frame_end)
            state <= OPEN;
          else if (mode != FRAME_WRITE) begin
            mode  <= FRAME_NONE;
            state <= OPEN;
          end else if (lines_clear) begin
            frame_end_flags <= {overflow_seen || segment.overflow, 2'b00, reset_seen || segment.reset, 2'b00,
                                lost_seen || segment.lost, length_error, line < frame_lines};
            mode            <= FRAME_NONE;
            state           <= OPEN;
          end
        end

        OPEN:
          if (!segment.start)
            state <= NEXT;
          else if (capture_seen) begin
            frame_number <= next_frame;
            next_frame   <= next_frame + 16'd1;
            state        <= ANSWER;
          end else begin
            mode  <= FRAME_SKIP;
            state <= NEXT;
          end

        // geometry and line_inside settle before the first segment
        ANSWER:
          if (accept_seen) begin
            mode          <= FRAME_WRITE;
            frame_context <= accept_context_seen;
            frame_buffer  <= accept_buffer_seen;
            state         <= SETTLE;
          end else if (drop_seen) begin
            mode  <= FRAME_SKIP;
            state <= NEXT;
          end

        SETTLE:
          state <= SETTLE_MORE;

        SETTLE_MORE:
          state <= SETTLE_LAST;

        SETTLE_LAST:
          state <= NEXT;

        default:
          state <= NEXT;
      endcase

      // per-frame counts restart with every start
      if (state == OPEN && segment.start) begin
        line          <= '0;
        block         <= '0;
        length_error  <= 1'b0;
        overflow_seen <= 1'b0;
        lost_seen     <= 1'b0;
        reset_seen    <= 1'b0;
      end
    end

  // requests
  always_comb
    for (int port = 0; port < 2; port++) begin
      req_write[port]  = 1'b1;
      req_buffer[port] = frame_buffer;
      req_line[port]   = line[10:0];
      req_word[port]   = {block[2:0], 6'd0};
      req_last[port]   = write_last;
      wr_data[port]    = head_word;
      wr_enable[port]  = 4'hF;
      outstanding_next[port] = outstanding[port] + 3'(granted[port]) - 3'(done_seen[port]);
    end

  // A request goes out once the word queue is full or holds the whole
  // burst, so a word waits at every wr_accept. Its valid falls at the
  // handshake, and the handshake and acknowledges are counted a clock late.
  logic data_ready, request_raise;

  // The words are judged a clock late, and only from the second clock in
  // REQUEST, when write_last is the burst's; no word leaves the queue then.
  always_ff @(posedge clk)
    data_ready <= state == REQUEST && (word_count == 3'(WORDS) || 6'(word_count) > write_last);

  assign request_raise = state == REQUEST && !req_valid[0] && !req_valid[1] && !granted[0] && !granted[1] &&
                         data_ready;

  always_ff @(posedge clk)
    for (int port = 0; port < 2; port++)
      if (sys_rst) begin
        granted[port]   <= 1'b0;
        done_seen[port] <= 1'b0;
      end else begin
        granted[port]   <= req_valid[port] && req_ready[port];
        done_seen[port] <= wr_done[port];
      end

  // The burst counters move with wr_accept, prepared both ways and chosen
  // through late_select, so wr_accept meets two LUTs. Whether the next word
  // is the burst's last is a register, set in REQUEST and moved with each
  // word; no word is taken before the clock after REQUEST.
  typedef struct packed {
    logic [5:0] count;
    logic [6:0] left;
    logic       done;
    logic       to_line;
    logic       streaming;
    logic       at_last;
  } burst_next_t;

  burst_next_t accepted, unaccepted, burst_next;

  always_comb begin
    unaccepted.count     = state == ROUTE ? '0 : write_count;
    unaccepted.left      = state == ROUTE ? segment.words - 7'd1 :
                           discard_pop ? segment_left - 7'd1 : segment_left;
    unaccepted.done      = 1'b0;
    unaccepted.to_line   = burst_to_line;
    unaccepted.at_last   = state == REQUEST ? write_last == '0 : at_last;
    unaccepted.streaming = state == ROUTE ? route_request : streaming;
    accepted.count       = write_count + 6'd1;
    accepted.left        = segment_left - 7'd1;
    accepted.done        = at_last;
    accepted.to_line     = segment_left == '0;
    accepted.streaming   = !at_last;
    accepted.at_last     = write_count + 6'd1 == write_last;
  end

  (* keep_hierarchy *)
  late_select #(.WIDTH($bits(burst_next_t))) accept_select (
    .select    (stream_pop),
    .chosen    (accepted),
    .otherwise (unaccepted),
    .result    (burst_next)
  );

  always_ff @(posedge clk) begin
    if (sys_rst) begin
      streaming  <= 1'b0;
      burst_done <= 1'b0;
    end else begin
      streaming  <= burst_next.streaming;
      burst_done <= burst_next.done;
    end
    write_count   <= burst_next.count;
    segment_left  <= burst_next.left;
    burst_to_line <= burst_next.to_line;
    at_last       <= burst_next.at_last;
  end

  logic line_report;

  assign line_report = waiting[report_channel] && remaining[report_channel] == '0;

  // A line counts once every burst granted up to its end is acknowledged.
  // Lines are reported in order, so the scheduler's count never covers a
  // line of one channel that is still waiting behind the other channel.
  always_ff @(posedge clk)
    if (sys_rst) begin
      outstanding    <= '{default: '0};
      remaining      <= '{default: '0};
      waiting        <= '{default: 1'b0};
      report_channel <= 1'b0;
    end else begin
      for (int port = 0; port < 2; port++) begin
        outstanding[port] <= outstanding_next[port];
        if (done_seen[port] && remaining[port] != '0)
          remaining[port] <= remaining[port] - 3'd1;
      end

      if (state == LINE && segment.line_end && line_inside && !waiting[line[0]]) begin
        waiting[line[0]]   <= 1'b1;
        remaining[line[0]] <= outstanding_next[line[0]];
      end

      if (line_report) begin
        waiting[report_channel] <= 1'b0;
        report_channel          <= !report_channel;
      end

      if (state == ANSWER && accept_seen)
        report_channel <= 1'b0;
    end

  assign line_done_context = frame_context;
  assign frame_end_context = frame_context;

  // Port valids and pulses. They clear asynchronously on rst, so that they
  // are low in every clock rst is high, and through their next value while
  // this side's own copy of the reset is high.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      req_valid   <= '{default: 1'b0};
      frame_start <= 1'b0;
      frame_end   <= 1'b0;
      line_done   <= 1'b0;
    end else begin
      for (int port = 0; port < 2; port++)
        req_valid[port] <= !sys_rst && (req_valid[port] ? !req_ready[port] : request_raise && channel == 1'(port));
      frame_start <= !sys_rst && state == OPEN && segment.start && capture_seen;
      frame_end   <= !sys_rst && state == CLOSE && segment.frame_end && mode == FRAME_WRITE && lines_clear;
      line_done   <= !sys_rst && line_report;
    end
  /* verilator lint_on SYNCASYNCNET */

endmodule
