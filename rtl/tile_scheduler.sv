// Tile scheduler: frame contexts, the tile bits of every frame, dispatch, commit and hand-off of finished frames.
// One sequencer does every task that touches the two block RAMs, one at a time, so each task is atomic to the
// others: a start of frame clears the context's tile rows, a commit sets visited, marks the flagged neighbours
// dirty and clears busy, and a dispatch round scans the tile rows of each live frame (timely frames oldest first,
// then overdue ones) for the first visit the wavefront allows, else a dirty tile away from busy ones. Finished
// frames go to the result formatter timely ones first, and it is given one overdue frame with results at a time.
// Domain resets, host-marker errors and ages are looked at by a check pass over the contexts. For clk_sys timing every
// input is registered or met by one gate, the sequencer state and step are one-hot, picks over the contexts
// are made from registered candidates, and a RAM write is formed a clock after it is issued.
module tile_scheduler
  import mr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // domain resets, clk_sys levels
  input  logic        engine_reset,
  input  logic        camera_reset,
  input  logic        receive_reset,

  // register file
  input  logic [11:0] frame_width,
  input  logic [11:0] frame_height,
  input  logic [1:0]  marker_mode,
  input  logic [7:0]  marker_offset,
  input  logic        output_mode,
  input  logic [31:0] marker_timeout,
  input  logic [31:0] overdue_bound,
  output logic [3:0]  context_busy,
  output logic [3:0]  context_overdue,
  output logic        frame_started,
  output logic        frame_dropped,
  output logic [31:0] time_us,

  // camera
  input  logic        frame_start,
  input  logic [15:0] frame_number,
  input  logic [15:0] next_frame,
  output logic        frame_accept,
  output context_id_t accept_context,
  output buffer_id_t  accept_buffer,
  output logic        frame_drop,
  input  logic        line_done,
  input  context_id_t line_done_context,
  input  logic        frame_end,
  input  context_id_t frame_end_context,
  input  logic [8:0]  frame_end_flags,

  // context table
  output logic [11:0] context_width              [CONTEXTS],
  output logic [11:0] context_height             [CONTEXTS],
  output logic [1:0]  context_marker_mode        [CONTEXTS],
  output logic [7:0]  context_marker_offset      [CONTEXTS],
  output logic        context_output_mode        [CONTEXTS],
  output buffer_id_t  context_mask_buffer        [CONTEXTS],
  output buffer_id_t  context_result_buffer      [CONTEXTS],
  output buffer_id_t  context_host_marker_buffer [CONTEXTS],
  output logic [15:0] context_frame              [CONTEXTS],
  output logic        context_marker_open        [CONTEXTS],

  // host markers
  input  logic [11:0] marker_lines [CONTEXTS],
  input  logic        marker_gap   [CONTEXTS],
  input  logic        marker_busy  [CONTEXTS],

  // the next frame's host marker
  output logic        next_marker_open,
  output logic [15:0] next_marker_frame,
  output logic [11:0] next_marker_width,
  output logic [11:0] next_marker_height,
  output buffer_id_t  next_marker_buffer,
  output logic        next_marker_hand,
  output context_id_t next_marker_context,
  output logic        next_marker_discard,
  input  logic        next_marker_gap,
  input  logic        next_marker_busy,

  // frame DMA
  output logic        dma_job_valid,
  input  logic        dma_job_ready,
  output logic [2:0]  dma_job_engine,
  output context_id_t dma_job_context,
  output tile_id_t    dma_job_tile,
  output logic [8:0]  dma_job_from_result,
  input  logic [ENGINES-1:0] engine_available,
  input  logic        dma_commit_valid,
  output logic        dma_commit_ready,
  input  completion_t dma_commit,
  input  logic [2:0]  dma_commit_engine,
  input  logic [3:0]  context_transfers [CONTEXTS],

  // result formatter: eleven beats, status words 0 to 10, fields held for all of them
  output logic        report_valid,
  input  logic        report_ready,
  output logic [15:0] report_number,
  output buffer_id_t  report_buffer,
  output logic [11:0] report_width,
  output logic [11:0] report_height,
  output logic        report_residue,
  output logic        report_status_only,
  output logic [31:0] report_last_pixel_time,
  output logic [31:0] report_status_word,
  output logic        report_status_last,
  input  logic        buffer_release,
  input  buffer_id_t  buffer_release_id
);

  // status flag bits
  localparam int FLAG_GEOMETRY = 1;
  localparam int FLAG_MARKER   = 3;
  localparam int FLAG_DROPPED  = 4;
  localparam int FLAG_RESET    = 5;
  localparam int FLAG_OVERDUE  = 6;
  localparam int FLAG_OVERRUN  = 7;

  // Record of a frame in the tile RAM, in the order of the status words
  // except the last two: word 10 holds the last pixel time and word 11 the
  // processing time, which is sent as status word 10. Slots 0 to 3 belong
  // to the contexts, slots 4 to 7 hold the reports of dropped frames in
  // turn (slot 7 keeps the outside row in word 15, which a record never
  // reaches).
  localparam logic [3:0] WORD_FLAGS       = 4'd0;
  localparam logic [3:0] WORD_WIDTH       = 4'd1;
  localparam logic [3:0] WORD_HEIGHT      = 4'd2;
  localparam logic [3:0] WORD_MARKER_MODE = 4'd3;
  localparam logic [3:0] WORD_OUTPUT_MODE = 4'd4;
  localparam logic [3:0] WORD_PASSES      = 4'd5;
  localparam logic [3:0] WORD_TILES       = 4'd6;
  localparam logic [3:0] WORD_LAST_PIXEL  = 4'd10;
  localparam logic [3:0] WORD_PROCESSING  = 4'd11;
  localparam logic [3:0] WORD_FRAME       = 4'd12;
  localparam logic [3:0] STATUS_LAST      = 4'd10;
  localparam int         DROP_REPORTS     = 4;

  typedef enum logic [2:0] {
    FREE,
    ACTIVE,
    CONVERGED,
    ABANDONED
  } context_state_t;

  // The reset is taken into a register of its own first, so the logic
  // behind every port enters and leaves reset a clock after rst. The
  // registers that drive valid, ready and pulse ports take rst as well, so
  // they are low from the clock after rst rises to the clock after the
  // logic leaves reset.
  logic reset;

  always_ff @(posedge clk)
    reset <= rst;

  // inputs from other units

  // Every input from another unit is taken into a register before any
  // decision looks at it, so the scheduler sees the other units a clock
  // late and uniformly so. The handshakes are the exceptions, below.
  logic [CONTEXTS-1:0][11:0] host_lines;
  logic [CONTEXTS-1:0]       host_gap, host_busy, transfers_idle;
  logic [ENGINES-1:0]        engines_open;
  logic                      engine_reset_in, camera_reset_in, receive_reset_in;
  logic [31:0]               bound_us, timeout_us;
  logic                      frame_start_in, line_done_in, frame_end_in, buffer_release_in;
  logic [15:0]               frame_number_in, next_frame_in;
  context_id_t               line_done_context_in, frame_end_context_in;
  logic [8:0]                frame_end_flags_in;
  buffer_id_t                buffer_release_id_in;

  // A start of frame is taken from the first clock after rst falls, while
  // the logic is still in reset for a clock, and waits in start_request.
  always_ff @(posedge clk) begin
    frame_start_in <= !rst && frame_start;
    if (reset) begin
      line_done_in      <= 1'b0;
      frame_end_in      <= 1'b0;
      buffer_release_in <= 1'b0;
    end else begin
      line_done_in      <= line_done;
      frame_end_in      <= frame_end;
      buffer_release_in <= buffer_release;
    end
    frame_number_in      <= frame_number;
    next_frame_in        <= next_frame;
    line_done_context_in <= line_done_context;
    frame_end_context_in <= frame_end_context;
    frame_end_flags_in   <= frame_end_flags;
    buffer_release_id_in <= buffer_release_id;
    for (int c = 0; c < CONTEXTS; c++) begin
      host_lines[c]     <= marker_lines[c];
      host_gap[c]       <= marker_gap[c];
      host_busy[c]      <= marker_busy[c];
      transfers_idle[c] <= context_transfers[c] == '0;
    end
    engines_open     <= engine_available;
    engine_reset_in  <= engine_reset;
    camera_reset_in  <= camera_reset;
    receive_reset_in <= receive_reset;
    bound_us         <= overdue_bound;
    timeout_us       <= marker_timeout;
  end

  // microsecond time, and a tick every 8 us for the check pass

  logic [6:0] prescale;
  logic       tick;

  always_ff @(posedge clk)
    if (reset) begin
      prescale <= '0;
      time_us  <= '0;
      tick     <= 1'b0;
    end else begin
      tick <= 1'b0;
      if (prescale == 7'd124) begin
        prescale <= '0;
        time_us  <= time_us + 32'd1;
        tick     <= time_us[2:0] == 3'd7;
      end else begin
        prescale <= prescale + 7'd1;
      end
    end

  // Copy of the frame-shaping registers. It follows the registers and
  // freezes from frame_start to the answer, so the answered frame gets the
  // values of the cycle before its start. Between starts it holds the
  // number of the next frame.
  logic        start_request;
  logic [15:0] start_number;
  logic [11:0] start_width, start_height;
  logic [1:0]  start_marker_mode;
  logic [7:0]  start_offset;
  logic        start_output_mode;

  always_ff @(posedge clk) begin
    if (frame_start_in)
      start_number <= frame_number_in;
    else if (!start_request)
      start_number <= next_frame_in;
    if (!start_request) begin
      start_width       <= frame_width;
      start_height      <= frame_height;
      start_marker_mode <= marker_mode;
      start_offset      <= marker_offset;
      start_output_mode <= output_mode;
    end
  end

  logic [4:0]  start_columns;
  logic [5:0]  start_rows;
  logic [15:0] start_column_mask;
  logic        start_geometry_bad;

  function automatic logic [15:0] column_mask(input logic [4:0] columns);
    logic [15:0] mask;
    for (int column = 0; column < 16; column++)
      mask[column] = 5'(column) < columns;
    return mask;
  endfunction

  // Derived a clock after the copy, the mask a clock after the count; the
  // copy holds for the whole start of frame. The mask marks the tile
  // columns inside the frame.
  always_ff @(posedge clk) begin
    start_columns      <= start_width[11:7] + 5'(start_width[6:0] != '0);
    start_rows         <= 6'({1'b0, start_height[11:6]} + 7'(start_height[5:0] != '0));
    start_column_mask  <= column_mask(start_columns);
    start_geometry_bad <= start_width[1:0] != '0 || start_width[11:3] == '0 ||
                          (start_width[11] && start_width[10:0] != '0) || start_height[11:1] == '0 ||
                          (start_height[11] && start_height[10:0] != '0);
  end

  // context registers

  // Packed, so that synthesis keeps them as registers and does not infer
  // small memories with a write port for every context.
  context_state_t [CONTEXTS-1:0]      state;
  logic [CONTEXTS-1:0][8:0]           flags;
  logic [CONTEXTS-1:0]                overdue;
  logic [CONTEXTS-1:0][3:0]           busy_count;
  logic [CONTEXTS-1:0][5:0]           tile_rows;
  logic [CONTEXTS-1:0][4:0]           tile_columns;
  logic [CONTEXTS-1:0][CONTEXTS-1:0]  older;
  logic [CONTEXTS-1:0][1:0]           open_age;
  logic [CONTEXTS-1:0][3:0]           closed_age;

  // the one frame being captured
  logic        capture_active;
  context_id_t capture_context;
  logic [11:0] capture_lines, capture_height;

  logic [CONTEXTS-1:0] host, settled, capturing, marker_complete, lines_match, retire_ready, overdue_held;
  logic [CONTEXTS-1:0] marker_seen, receive_cut, check_cut;
  logic [CONTEXTS-1:0][1:0] busy_run;

  // Commands of the sequencer, all for the work context. They are issued
  // combinationally and take effect a clock later, from registers, with the
  // context decoded into command_target.
  logic        command_table, command_reserve, command_allocate, command_converge;
  logic        command_overdue, command_abandon, command_end, command_free;
  logic        command_busy_up, command_busy_down, command_flush_end;
  context_id_t command_context;
  logic [CONTEXTS-1:0] command_target;
  logic [8:0]  command_flags;
  logic        issue_table, issue_reserve, issue_allocate, issue_converge;
  logic        issue_overdue, issue_abandon, issue_end, issue_free;
  logic        issue_busy_up, issue_busy_down, issue_flush_end;
  context_id_t issue_context;
  logic [8:0]  issue_flags;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_table     <= 1'b0;
      command_reserve   <= 1'b0;
      command_allocate  <= 1'b0;
      command_converge  <= 1'b0;
      command_overdue   <= 1'b0;
      command_abandon   <= 1'b0;
      command_end       <= 1'b0;
      command_free      <= 1'b0;
      command_busy_up   <= 1'b0;
      command_busy_down <= 1'b0;
      command_flush_end <= 1'b0;
    end else begin
      command_table     <= issue_table;
      command_reserve   <= issue_reserve;
      command_allocate  <= issue_allocate;
      command_converge  <= issue_converge;
      command_overdue   <= issue_overdue;
      command_abandon   <= issue_abandon;
      command_end       <= issue_end;
      command_free      <= issue_free;
      command_busy_up   <= issue_busy_up;
      command_busy_down <= issue_busy_down;
      command_flush_end <= issue_flush_end;
    end
    command_context   <= issue_context;
    command_flags     <= issue_flags;
    for (int c = 0; c < CONTEXTS; c++)
      command_target[c] <= issue_context == 2'(c);
  end

  logic        start_handed;
  buffer_id_t  start_mask, start_result, start_marker;
  logic [8:0]  next_flags;
  logic        next_seen;

  logic        flushing;
  logic [2:0]  flush_wait;
  logic        transfers_zero;

  always_comb
    for (int c = 0; c < CONTEXTS; c++) begin
      settled[c]      = context_marker_open[c] && open_age[c] == 2'b11;
      capturing[c]    = capture_active && capture_context == 2'(c);
    end

  // A context leaves once nothing can still write into its buffers: no job
  // or transfer, no camera line, no host-marker burst. The host-marker
  // writer shows a packet it matched up to three clocks after open falls, so
  // its busy flag counts only once open has been low for five clocks.
  always_ff @(posedge clk) begin
    transfers_zero <= &transfers_idle;
    for (int c = 0; c < CONTEXTS; c++) begin
      open_age[c]        <= context_marker_open[c] ? {open_age[c][0], 1'b1} : 2'b00;
      closed_age[c]      <= {closed_age[c][2:0], context_marker_open[c]};
      lines_match[c]     <= host_lines[c] == context_height[c];
      marker_complete[c] <= !host[c] || (settled[c] && lines_match[c]);
      retire_ready[c]    <= !context_marker_open[c] && closed_age[c] == '0 && !host_busy[c] &&
                            (state[c] == CONVERGED ||
                             (state[c] == ABANDONED && busy_count[c] == '0 && transfers_idle[c] && !capturing[c]));
    end
  end

  // The status bits, the host-marker mode and the overdue frames that still
  // count follow the contexts a clock late.
  always_ff @(posedge clk)
    for (int c = 0; c < CONTEXTS; c++) begin
      host[c]         <= context_marker_mode[c] == MARKER_HOST;
      overdue_held[c] <= overdue[c] && (state[c] == ACTIVE || state[c] == CONVERGED);
      if (rst || reset) begin
        context_busy[c]    <= 1'b0;
        context_overdue[c] <= 1'b0;
      end else begin
        context_busy[c]    <= state[c] != FREE;
        context_overdue[c] <= overdue[c] && state[c] != FREE;
      end
    end

  always_ff @(posedge clk)
    for (int c = 0; c < CONTEXTS; c++) begin
      context_state_t next;
      next = state[c];

      // the table copy, which no reset clears
      if (command_target[c] && command_table) begin
        context_frame[c]              <= start_number;
        context_width[c]              <= start_width;
        context_height[c]             <= start_height;
        context_marker_offset[c]      <= start_offset;
        context_output_mode[c]        <= start_output_mode;
        context_mask_buffer[c]        <= start_mask;
        context_result_buffer[c]      <= start_result;
        context_host_marker_buffer[c] <= start_marker;
        tile_rows[c]                  <= start_rows;
        tile_columns[c]               <= start_columns;
      end

      if (reset) begin
        next                   = FREE;
        flags[c]               <= '0;
        overdue[c]             <= 1'b0;
        busy_count[c]          <= '0;
        context_marker_mode[c] <= MARKER_SUBTRACT;
        context_marker_open[c] <= 1'b0;
      end else if (command_target[c]) begin
        if (command_table) begin
          context_marker_mode[c] <= start_marker_mode;
          overdue[c]             <= 1'b0;
          busy_count[c]          <= '0;
        end
        // a frame whose marker was flagged before it started is abandoned at once
        if (command_allocate) begin
          next                   = start_handed && next_flags != '0 ? ABANDONED : ACTIVE;
          context_marker_open[c] <= start_marker_mode == MARKER_HOST && !(start_handed && next_flags != '0);
          flags[c]               <= start_handed ? next_flags : '0;
        end
        if (command_converge && state[c] == ACTIVE) begin
          next                   = CONVERGED;
          context_marker_open[c] <= 1'b0;
        end
        if (command_overdue) begin
          overdue[c]             <= 1'b1;
          flags[c][FLAG_OVERDUE] <= 1'b1;
        end
        // abandonment, and the camera's flags of a frame already abandoned
        if (command_abandon && state[c] != FREE && state[c] != CONVERGED) begin
          flags[c]               <= flags[c] | command_flags | (command_overdue ? 9'(1 << FLAG_OVERDUE) : '0);
          context_marker_open[c] <= 1'b0;
          if (state[c] == ACTIVE)
            next = ABANDONED;
        end
        if (command_free) begin
          next                   = FREE;
          context_marker_open[c] <= 1'b0;
          overdue[c]             <= 1'b0;
        end
        if (command_busy_up || command_busy_down)
          busy_count[c] <= busy_count[c] + (command_busy_up ? 4'd1 : 4'hF);
      end
      if (command_flush_end)
        busy_count[c] <= '0;

      state[c] <= next;
    end

  // Tile row r may be first visited once its last halo line, 64r + 64, is
  // in, so capture_rows counts (lines - 1) / 64.
  logic [5:0] capture_rows;
  logic       capture_complete;

  always_ff @(posedge clk)
    if (reset) begin
      capture_active <= 1'b0;
    end else begin
      if (command_allocate) begin
        capture_active  <= 1'b1;
        capture_context <= command_context;
        capture_height  <= start_height;
      end
      if (command_end)
        capture_active <= 1'b0;
    end

  always_ff @(posedge clk) begin
    if (command_allocate) begin
      capture_lines <= '0;
      capture_rows  <= '0;
    end else if (line_done_in) begin
      capture_lines <= capture_lines + 12'd1;
      if (capture_lines[5:0] == '0)
        capture_rows <= capture_lines[11:6];
    end
    capture_complete <= capture_lines == capture_height;
  end

  // allocation order, for oldest-first picks
  always_ff @(posedge clk)
    if (reset) begin
      older <= '0;
    end else if (command_allocate) begin
      for (int c = 0; c < CONTEXTS; c++)
        if (2'(c) != command_context) begin
          older[command_context][c] <= 1'b0;
          older[c][command_context] <= 1'b1;
        end
    end

  function automatic logic [CONTEXTS-1:0] oldest(input logic [CONTEXTS-1:0] candidates,
                                                 input logic [CONTEXTS-1:0][CONTEXTS-1:0] older_table);
    logic [CONTEXTS-1:0] pick;
    for (int c = 0; c < CONTEXTS; c++) begin
      pick[c] = candidates[c];
      for (int other = 0; other < CONTEXTS; other++)
        if (other != c && candidates[other] && older_table[other][c])
          pick[c] = 1'b0;
    end
    return pick;
  endfunction

  // the highest of the set bits, as a pick may hold contexts never ordered
  function automatic context_id_t index_of(input logic [CONTEXTS-1:0] picks);
    context_id_t index;
    index = '0;
    for (int c = 0; c < CONTEXTS; c++)
      if (picks[c])
        index = 2'(c);
    return index;
  endfunction

  function automatic logic two_others(input logic [CONTEXTS-1:0] holding, input context_id_t self);
    logic [1:0] count;
    count = '0;
    for (int c = 0; c < CONTEXTS; c++)
      if (2'(c) != self && holding[c])
        count = count + 2'd1;
    return count >= 2'd2;
  endfunction

  // Image buffer free list: a ring of buffer ids in the dirty RAM, filled
  // with every id after reset. A release of the result formatter waits in
  // a register for a clock in which the sequencer does not write that RAM.
  logic [5:0]  free_head, free_tail, free_count;
  logic        free_any, free_two, free_three;
  logic        buffer_take, buffer_give, release_pending, release_push;
  buffer_id_t  buffer_give_id, release_id;

  // The count is a clock late and its thresholds two, which no take or
  // give can overtake.
  always_ff @(posedge clk) begin
    free_count <= free_tail - free_head;
    free_any   <= free_count != '0;
    free_two   <= free_count >= 6'd2;
    free_three <= free_count >= 6'd3;
  end

  // engine jobs held: fewest first, then the lowest engine

  logic [ENGINES-1:0][1:0] held;
  logic [ENGINES-1:0]      engine_idle, engine_half;
  logic       engine_found;
  logic [2:0] engine_pick;
  logic       job_taken, job_was_taken;

  function automatic logic [2:0] lowest_engine(input logic [ENGINES-1:0] engines);
    logic [2:0] index;
    index = '0;
    for (int e = ENGINES - 1; e >= 0; e--)
      if (engines[e])
        index = 3'(e);
    return index;
  endfunction

  // The pick is made every clock from the registered availability. A job
  // counts a clock after its handshake and a completion when its commit is
  // applied, both long before the next dispatch.
  always_comb
    for (int e = 0; e < ENGINES; e++) begin
      engine_idle[e] = engines_open[e] && held[e] == 2'd0;
      engine_half[e] = engines_open[e] && held[e] == 2'd1;
    end

  always_ff @(posedge clk) begin
    engine_found <= !flushing && (engine_idle != '0 || engine_half != '0);
    engine_pick  <= engine_idle != '0 ? lowest_engine(engine_idle) : lowest_engine(engine_half);
  end

  // Commits are taken into a holding register whenever it is empty, and
  // dma_commit_ready is a register that says so.
  logic        commit_taken, commit_held, commit_used, commit_offered;
  completion_t commit_record;
  logic [2:0]  commit_engine;

  assign commit_taken = dma_commit_valid && dma_commit_ready;

  always_ff @(posedge clk) begin
    if (rst || reset) begin
      commit_held      <= 1'b0;
      dma_commit_ready <= 1'b0;
    end else begin
      commit_held      <= commit_taken || (commit_held && !commit_used);
      dma_commit_ready <= !commit_taken && !(commit_held && !commit_used);
    end
    if (dma_commit_ready) begin
      commit_record <= dma_commit;
      commit_engine <= dma_commit_engine;
    end
    commit_offered <= dma_commit_valid;
  end

  assign job_taken = dma_job_valid && dma_job_ready;

  always_ff @(posedge clk)
    job_was_taken <= job_taken;

  always_ff @(posedge clk)
    for (int e = 0; e < ENGINES; e++)
      if (reset || command_flush_end)
        held[e] <= '0;
      else
        held[e] <= held[e] + 2'(job_was_taken && dma_job_engine == 3'(e)) -
                   2'(commit_used && commit_engine == 3'(e));

  // Domain resets are seen as they rise and handled by the check pass.
  // After an engine reset every job the DMA drops is lost, so the counts
  // are cleared once its transfers are gone.
  logic engine_reset_seen, camera_reset_seen, receive_reset_seen;
  logic engine_pending, camera_pending, receive_pending;
  logic check_engine, check_camera, check_receive;
  logic check_start;

  // A receive reset cuts only markers that had begun to arrive. The
  // contexts are taken as the reset rises, because by the check pass a
  // marker sent after the release may have begun, and a next frame's
  // marker that had nothing yet must keep the packets it is about to get.
  // The writer's busy flag still names the slot of the last packet (or a
  // power-up value) for the two lookup clocks of the next one, so a marker
  // counts as receiving only once it has been busy for three clocks in a row.
  always_ff @(posedge clk)
    for (int c = 0; c < CONTEXTS; c++) begin
      busy_run[c]    <= {busy_run[c][0], host_busy[c]};
      marker_seen[c] <= context_marker_open[c] && (marker_seen[c] || (host_busy[c] && busy_run[c] == 2'b11));
      if (command_allocate && command_target[c])
        marker_seen[c] <= start_handed && next_seen;
      if (reset) begin
        receive_cut[c] <= 1'b0;
      end else begin
        if (check_start || (command_free && command_target[c]))
          receive_cut[c] <= 1'b0;
        if (receive_reset_in && !receive_reset_seen && marker_seen[c])
          receive_cut[c] <= 1'b1;
      end
    end

  always_ff @(posedge clk) begin
    engine_reset_seen  <= engine_reset_in;
    camera_reset_seen  <= camera_reset_in;
    receive_reset_seen <= receive_reset_in;
    if (reset) begin
      flushing        <= 1'b0;
      flush_wait      <= '0;
      engine_pending  <= 1'b0;
      camera_pending  <= 1'b0;
      receive_pending <= 1'b0;
    end else begin
      if (engine_reset_in) begin
        flushing   <= 1'b1;
        flush_wait <= 3'd4;
      end else begin
        if (flush_wait != '0)
          flush_wait <= flush_wait - 3'd1;
        if (command_flush_end)
          flushing <= 1'b0;
      end
      if (check_start) begin
        engine_pending  <= 1'b0;
        camera_pending  <= 1'b0;
        receive_pending <= 1'b0;
      end
      if (engine_reset_in && !engine_reset_seen)
        engine_pending <= 1'b1;
      if (camera_reset_in && !camera_reset_seen)
        camera_pending <= 1'b1;
      if (receive_reset_in && !receive_reset_seen)
        receive_pending <= 1'b1;
    end
  end

  // Block RAMs. The tile RAM holds the rows {busy, visited} at {00, context,
  // row} and the records at {10, slot, word}; the dirty RAM holds the dirty
  // rows at {00, context, row} and the free list at {1000, index}, the ids
  // in bits 20:16 apart from the dirty bits. Each has a constant row
  // outside every frame: visited, idle and clean.
  localparam logic [3:0] TILE_OUTSIDE_WORD = 4'd15;
  localparam logic [8:0] TILE_OUTSIDE      = {2'b10, 3'd7, TILE_OUTSIDE_WORD};
  localparam logic [8:0] DIRTY_OUTSIDE     = 9'h1FF;

  logic        tile_write;
  logic [8:0]  tile_write_address, tile_read_address;
  logic [35:0] tile_read_word;
  logic [31:0] tile_data, tile_data_held;
  logic        dirty_write, sequencer_dirty_write;
  logic [8:0]  dirty_write_address, dirty_read_address, sequencer_dirty_address;
  buffer_id_t  dirty_write_id, sequencer_dirty_id, dirty_id;
  logic [35:0] dirty_read_word;
  logic [15:0] dirty_data, dirty_data_held;
  logic        row_write, field_write;

  // A write is issued into registers, its row data is formed a clock later
  // from the RAM words read before it, and the result drives the RAM port
  // from registers again, so a write lands two clocks after it is issued.
  // No task reads a word in the two clocks after writing it.
  logic        tile_write_issued, dirty_write_issued, row_write_issued, field_write_issued;
  logic [8:0]  tile_address_issued, dirty_address_issued;
  logic [31:0] field_issued, value_issued;
  buffer_id_t  dirty_id_issued;
  logic        commit_issued, dispatch_issued;

  logic        tile_write_port, dirty_write_port;
  logic [8:0]  tile_address_port, dirty_address_port;
  logic [31:0] tile_data_port;
  logic [15:0] dirty_data_port;
  buffer_id_t  dirty_id_port;

  scheduler_ram tile_ram (
    .clk           (clk),
    .write         (tile_write_port),
    .write_address (tile_address_port),
    .write_data    ({4'd0, tile_data_port}),
    .read_address  (tile_read_address),
    .read_data     (tile_read_word)
  );

  scheduler_ram dirty_ram (
    .clk           (clk),
    .write         (dirty_write_port),
    .write_address (dirty_address_port),
    .write_data    ({15'd0, dirty_id_port, dirty_data_port}),
    .read_address  (dirty_read_address),
    .read_data     (dirty_read_word)
  );

  assign tile_data  = tile_read_word[31:0];
  assign dirty_data = dirty_read_word[15:0];
  assign dirty_id   = dirty_read_word[20:16];

  // the RAM words a clock after they arrive
  always_ff @(posedge clk) begin
    tile_data_held  <= tile_data;
    dirty_data_held <= dirty_data;
  end

  // the spare bits of both RAMs are written as 0
  logic unused_bits;
  assign unused_bits = ^{tile_read_word[35:32], dirty_read_word[35:21]};

  function automatic logic [8:0] row_address(input context_id_t c, input logic [4:0] row);
    return {2'b00, c, row};
  endfunction

  function automatic logic [8:0] record_address(input logic [2:0] slot, input logic [3:0] word);
    return {2'b10, slot, word};
  endfunction

  function automatic logic [8:0] free_address(input logic [4:0] index);
    return {4'b1000, index};
  endfunction

  // sequencer

  // The sequencer state and its step are each kept one-hot, in at and
  // step_at, so that a task's action at a step is a single gate. The step
  // is also kept as a number, which every assignment sets alongside.
  typedef enum logic [4:0] {
    INIT,
    IDLE,
    END_TIME,
    START_CONTEXT,
    START_BUFFERS,
    START_ROWS,
    DROP,
    RECORD,
    ANSWER,
    RESERVE,
    COMMIT,
    SCAN_PICK,
    SCAN_SETUP,
    SCAN_ROWS,
    SCAN_END,
    DISPATCH,
    OFFER,
    CONVERGE,
    CHECK,
    HAND_FIELDS,
    HAND_STREAM,
    HAND_FREE
  } sequencer_t;

  localparam int STATES = 22;
  localparam int STEPS  = 35;

  function automatic logic [STATES-1:0] state_bit(input sequencer_t target);
    return STATES'(1) << target;
  endfunction

  function automatic logic [STEPS-1:0] step_bit(input int number);
    return STEPS'(1) << number;
  endfunction

  logic [STATES-1:0] at;
  logic [5:0]        step;
  logic [STEPS-1:0]  step_at;
  context_id_t work_context;
  logic [4:0]  work_row;
  logic [3:0]  work_column;
  logic [5:0]  work_rows;
  logic [2:0]  record_slot;
  logic [3:0]  record_last;
  logic        record_to_hand;
  logic [8:0]  record_flags;
  logic [9:0]  record_tiles;
  logic [5:0]  rows_left;
  logic        work_changed, check_pending;
  logic [CONTEXTS-1:0] scanned;
  logic        start_dropping, start_bad, hand_drop, hand_late;
  logic [2:0]  drop_count;
  logic [1:0]  drop_head, drop_tail;
  logic        three_buffers;
  logic        start_refused;
  logic        end_pending;
  context_id_t end_context;
  logic [8:0]  end_flags;
  buffer_id_t  hand_mask, hand_marker;
  logic        give_marker;

  // A release waits for a state that does not write the dirty RAM.
  assign release_push        = release_pending &&
                               !(at[INIT] || at[START_ROWS] || at[COMMIT] || at[DISPATCH] || at[HAND_FREE]);
  assign dirty_write         = sequencer_dirty_write || release_push;
  assign dirty_write_address = release_push ? free_address(free_tail[4:0]) : sequencer_dirty_address;
  assign dirty_write_id      = release_push ? release_id : sequencer_dirty_id;

  always_ff @(posedge clk)
    if (reset) begin
      free_head       <= '0;
      free_tail       <= 6'd32;
      release_pending <= 1'b0;
    end else begin
      if (buffer_take)
        free_head <= free_head + 6'd1;
      if (buffer_give || release_push)
        free_tail <= free_tail + 6'd1;
      if (buffer_release_in) begin
        release_pending <= 1'b1;
        release_id      <= buffer_release_id_in;
      end else if (release_push) begin
        release_pending <= 1'b0;
      end
    end

  // commit fields
  logic [7:0]  commit_flags;
  logic [7:0]  commit_passes;
  logic [15:0] commit_overflows;
  logic        commit_live, was_visited;

  // One adder makes value: the sums of a commit (tile data + addend), ages
  // (time - tile data) and otherwise the time, for a frame end. It takes
  // the RAM word a clock after its arrival, so a word read at step k gives
  // its value at step k + 4.
  logic [31:0] value;
  logic [15:0] addend;
  logic        alu_sum, alu_age, alu_hold;
  logic        over_bound, over_timeout;

  // the modes are set a clock ahead of the data they take
  logic alu_sum_now, alu_age_now, alu_hold_now;

  always_ff @(posedge clk) begin
    alu_sum_now  <= alu_sum;
    alu_age_now  <= alu_age;
    alu_hold_now <= alu_hold;
    if (!alu_hold_now)
      value <= (alu_sum_now ? tile_data_held : time_us) +
               (alu_sum_now ? 32'(addend) : alu_age_now ? ~tile_data_held : '0) + 32'(alu_age_now);
    over_bound   <= value >= bound_us;
    over_timeout <= value >= timeout_us;
  end

  // Record fields, written directly. Word 12 carries the frame number and
  // the three buffers, so the hand-off can free them; word 15 of slot 7 is
  // the outside row of the tile RAM.
  logic [31:0] record_field;

  always_comb
    case (step[3:0])
      WORD_FLAGS:       record_field = 32'(record_flags);
      WORD_WIDTH:       record_field = 32'(start_width);
      WORD_HEIGHT:      record_field = 32'(start_height);
      WORD_MARKER_MODE: record_field = 32'(start_marker_mode);
      WORD_OUTPUT_MODE: record_field = 32'(start_output_mode);
      WORD_TILES:       record_field = 32'(record_tiles);
      WORD_FRAME:       record_field = {1'b0, start_marker, start_mask, start_result, start_number};
      TILE_OUTSIDE_WORD: record_field = 32'h0000_FFFF;
      default:          record_field = '0;
    endcase

  // values of the work context, a clock after it is set
  context_state_t work_state;
  logic        work_overdue, work_capturing, work_busy_zero, work_complete, work_settled, work_gap;
  logic        work_host, work_cut, work_two_overdue;
  logic [11:0] work_lines;
  logic [5:0]  work_tile_rows;
  logic [4:0]  work_columns;
  logic [CONTEXTS-1:0] two_overdue;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++)
      two_overdue[c] <= two_others(overdue_held, 2'(c));
    work_state       <= state[work_context];
    work_overdue     <= overdue[work_context];
    work_capturing   <= capturing[work_context];
    work_busy_zero   <= busy_count[work_context] == '0;
    work_complete    <= marker_complete[work_context];
    work_settled     <= settled[work_context];
    work_gap         <= host_gap[work_context];
    work_host        <= host[work_context];
    work_cut         <= check_cut[work_context];
    work_two_overdue <= two_overdue[work_context];
    work_lines       <= host_lines[work_context];
    work_tile_rows   <= tile_rows[work_context];
    work_columns     <= tile_columns[work_context];
  end

  // tile bit masks of the work column
  logic [15:0] column_bit, west_bit, east_bit;
  logic        row_above, row_below;

  // The one-hot follows work_column a clock later, before its first use.
  // Only the column east of it can lie outside the frame.
  logic east_exists;

  always_ff @(posedge clk) begin
    column_bit  <= 16'd1 << work_column;
    east_exists <= 5'(work_column) + 5'd1 < work_columns;
    row_above   <= work_row != '0;
    row_below   <= 6'(work_row) + 6'd1 < work_rows;
  end

  always_comb begin
    west_bit = column_bit >> 1;
    east_bit = east_exists ? column_bit << 1 : '0;
  end

  // Visited bit of the row held a clock after its arrival, at the column
  // west of, at or east of the work column, one a clock, taken into a
  // register at step 5 on (a bit of row k at step k + 5). The mask is 0
  // outside the frame.
  logic [15:0] neighbour_mask;
  logic        row_neighbour;

  always_ff @(posedge clk) begin
    neighbour_mask <= step_at[3] || step_at[6] || step_at[9]  ? west_bit :
                      step_at[4] || step_at[7] || step_at[10] ? column_bit : east_bit;
    row_neighbour  <= (tile_data_held[15:0] & neighbour_mask) != '0;
  end

  // Scan window: the rows above, at and below the row under test, each
  // with its busy bits spread to the neighbouring columns.
  logic [15:0] above_visited, above_near;
  logic [15:0] here_visited, here_busy, here_dirty, here_near;
  logic [15:0] below_visited, below_busy, below_dirty;
  logic [4:0]  here_row, below_row;
  logic        below_real, testing, below_gated, here_gated;
  logic [1:0]  tag_valid, tag_outside;
  logic [1:0][4:0] tag_row;
  logic        issue, arrive, scan_outside;
  logic [5:0]  gated_rows, mask_rows, marker_rows;
  logic        scan_all_in;

  // Best candidate so far: 3 first visit (ends the scan), 2 dirty tile with
  // no busy neighbour, 1 dirty tile next to a busy one. A tested row's
  // masks are registered as nibbles, whether each holds a bit and the
  // lowest one it holds, then its class and the lowest column of each
  // mask, and the best candidate takes the one of its class a clock later
  // again.
  typedef struct packed {
    logic [3:0]      any;
    logic [3:0][1:0] place;
  } nibbles_t;

  logic [1:0]  found_class, encoded_class;
  logic [4:0]  found_row, tested_row, encoded_row;
  logic [3:0]  found_column, encoded_column, encoded_first, encoded_free, encoded_dirty;
  logic        unvisited_seen, tested, tested_last, tested_unvisited;
  logic        encoded, encoded_last, encoded_unvisited;
  logic [15:0] first_mask, dirty_mask, free_mask;
  nibbles_t    tested_first, tested_free, tested_dirty;

  function automatic nibbles_t nibbles(input logic [15:0] bits);
    nibbles_t result;
    for (int n = 0; n < 4; n++) begin
      result.any[n]   = bits[4 * n +: 4] != '0;
      result.place[n] = bits[4 * n] ? 2'd0 : bits[4 * n + 1] ? 2'd1 : bits[4 * n + 2] ? 2'd2 : 2'd3;
    end
    return result;
  endfunction

  // lowest set bit of the 16, from its nibbles
  function automatic logic [3:0] lowest(input nibbles_t bits);
    logic [1:0] nibble;
    nibble = bits.any[0] ? 2'd0 : bits.any[1] ? 2'd1 : bits.any[2] ? 2'd2 : 2'd3;
    return {nibble, bits.place[nibble]};
  endfunction

  function automatic logic [15:0] spread(input logic [15:0] bits);
    return bits | {bits[14:0], 1'b0} | {1'b0, bits[15:1]};
  endfunction

  always_comb begin
    first_mask = ~here_visited & ~here_busy & {here_visited[14:0], 1'b1} &
                 {above_visited[14:0], 1'b1} & above_visited & {1'b1, above_visited[15:1]};
    if (!here_gated)
      first_mask = '0;
    dirty_mask = here_visited & here_dirty & ~here_busy;
    free_mask  = dirty_mask & ~(above_near | here_near | spread(below_busy));
    encoded_column = encoded_class == 2'd3 ? encoded_first : encoded_class == 2'd2 ? encoded_free : encoded_dirty;
  end

  // Reads go out for the outside row, rows 0 to rows - 1, and the outside row again.
  logic scan_issuing;

  assign issue  = at[SCAN_ROWS] && scan_issuing;
  assign arrive = at[SCAN_ROWS] && tag_valid[1];

  // picks of the idle sequencer
  logic [CONTEXTS-1:0] free_contexts, live_contexts, live_timely, leaving;
  logic [CONTEXTS-1:0] scan_candidates, scan_choice, hand_candidates, hand_pick;
  context_id_t         scan_index, start_index;
  logic                reserve_wanted, free_context_any;

  // The formatter's ready is taken a clock late into the picks, like every
  // other condition they act on. The beats of a hand-off wait for the
  // handshake itself.
  logic report_ready_held;

  always_ff @(posedge clk)
    report_ready_held <= report_ready;

  // Overdue frames with results go to the formatter one at a time, and
  // only while no timely frame waits for it, so the formatter always keeps
  // slots for timely frames. The one handed off is known by its result
  // buffer until the formatter releases that buffer. Whether a context is
  // late is taken from its state directly, like the rest of the pick, so
  // the pick and the names registered with it agree.
  logic [CONTEXTS-1:0] late_context;
  logic                timely_waiting, late_held, late_handed;
  buffer_id_t          late_buffer;

  assign late_handed = at[HAND_FIELDS] && step_at[14] && hand_late;

  always_ff @(posedge clk) begin
    if (reset)
      late_held <= 1'b0;
    else if (late_handed)
      late_held <= 1'b1;
    else if (buffer_release_in && buffer_release_id_in == late_buffer)
      late_held <= 1'b0;
    if (late_handed)
      late_buffer <= tile_data[20:16];
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      free_contexts[c]     = state[c] == FREE;
      live_contexts[c]     = state[c] == ACTIVE && !scanned[c];
    end
    live_timely    = live_contexts & ~overdue_held;
    reserve_wanted = !next_marker_open && !start_request && free_any;
  end

  // Candidates are registered a clock before the oldest-first picks, and
  // the picks are registered again. retire_ready and leaving are clocks
  // late, so a context freed since is masked by its state.
  always_ff @(posedge clk) begin
    scan_candidates <= live_timely != '0 ? live_timely : live_contexts & overdue_held;
    scan_choice     <= oldest(scan_candidates, older);
    scan_index      <= index_of(oldest(scan_candidates, older));
    for (int c = 0; c < CONTEXTS; c++) begin
      leaving[c]         <= retire_ready[c] && (state[c] == CONVERGED || state[c] == ABANDONED);
      hand_candidates[c] <= leaving[c] && (state[c] == CONVERGED || state[c] == ABANDONED) &&
                            report_ready_held && !(late_context[c] && (late_held || timely_waiting));
    end
    timely_waiting <= (leaving & ~late_context) != '0;
    free_context_any <= free_contexts != '0;
  end

  always_comb
    for (int c = 0; c < CONTEXTS; c++)
      late_context[c] = state[c] == CONVERGED && overdue[c];

  assign hand_pick = oldest(hand_candidates, older);

  // The check pass takes the contexts oldest first. Frames are captured one
  // at a time, so that is also their deadline order, and of two frames that
  // pass the bound between two passes the later one is the one overrun.
  logic [CONTEXTS-1:0] checked;
  context_id_t         check_next;

  always_ff @(posedge clk) begin
    if (!at[CHECK])
      checked <= '0;
    else if (step_at[int'(WORD_LAST_PIXEL)])
      checked[work_context] <= 1'b1;
    check_next <= index_of(oldest(~checked, older));
  end

  // task of the idle sequencer, one bit each, in priority order
  typedef enum logic [3:0] {
    TASK_FLUSH_END,
    TASK_END,
    TASK_START,
    TASK_RESERVE,
    TASK_COMMIT,
    TASK_DROP_REPORT,
    TASK_RETIRE,
    TASK_CHECK,
    TASK_SCAN
  } task_t;

  localparam int TASKS = 9;

  // The wider conditions, the choice and the contexts it names are
  // registered, and the idle sequencer acts from its fifth clock, so every
  // choice sees the commands of the task before (they take effect a clock
  // late) through the two registers of the picks.
  logic [TASKS-1:0] task_wanted, task_choice, idle_task;
  logic [1:0]  idle_count;
  logic        idle_act;
  context_id_t free_index;
  logic        hand_late_next;
  logic [8:0]  hand_flags;

  logic flush_ready, start_due, drop_due, hand_any, reserve_due, check_due;

  // Each condition is registered with the context it names, and the
  // names are registered again with the choice, so an act uses the names
  // its choice was made with.
  context_id_t hand_named, free_named;
  logic        late_named;
  logic [8:0]  flags_named;

  always_ff @(posedge clk) begin
    flush_ready    <= flushing && !engine_reset_in && flush_wait == '0 && transfers_zero && !engine_pending &&
                      !commit_offered && !commit_held;
    start_due      <= start_request && drop_count != 3'(DROP_REPORTS);
    drop_due       <= drop_count != '0 && report_ready_held;
    hand_any       <= hand_pick != '0;
    hand_named     <= index_of(hand_pick);
    late_named     <= (hand_pick & late_context) != '0;
    flags_named    <= (hand_pick[0] ? flags[0] : '0) | (hand_pick[1] ? flags[1] : '0) |
                      (hand_pick[2] ? flags[2] : '0) | (hand_pick[3] ? flags[3] : '0);
    reserve_due    <= reserve_wanted;
    free_named     <= index_of(oldest(free_contexts, older));
    check_due      <= check_pending || engine_pending || camera_pending || receive_pending;
  end

  // A commit offered or held keeps the flush from ending, at the choice and
  // again at the act. The DMA offers none in a flush once its retiring job
  // has left, so the registered offer is enough.
  always_comb begin
    task_wanted                   = '0;
    task_wanted[TASK_FLUSH_END]   = flush_ready;
    task_wanted[TASK_END]         = end_pending;
    task_wanted[TASK_START]       = start_due;
    task_wanted[TASK_RESERVE]     = reserve_due;
    task_wanted[TASK_COMMIT]      = commit_held;
    task_wanted[TASK_DROP_REPORT] = drop_due;
    task_wanted[TASK_RETIRE]      = hand_any;
    task_wanted[TASK_CHECK]       = check_due;
    task_wanted[TASK_SCAN]        = work_changed;
    for (int k = 0; k < TASKS; k++) begin
      task_choice[k] = task_wanted[k];
      for (int earlier = 0; earlier < k; earlier++)
        if (task_wanted[earlier])
          task_choice[k] = 1'b0;
    end
  end

  // commit_used is idle_act with the commit task, kept in a register of its own
  always_ff @(posedge clk)
    if (reset) begin
      idle_act    <= 1'b0;
      commit_used <= 1'b0;
    end else begin
      idle_act    <= at[IDLE] && !idle_act && idle_count == 2'd3 && task_wanted != '0;
      commit_used <= at[IDLE] && !idle_act && idle_count == 2'd3 && task_choice[TASK_COMMIT];
    end

  // The work context and record slot of the act are chosen with the task.
  // A frame end names its context from the frame_end pulse, which cannot
  // come again within a clock.
  context_id_t act_context, act_context_choice;
  logic [2:0]  act_slot;
  logic        act_live;
  logic [5:0]  act_rows;

  always_comb
    unique case (1'b1)
      task_choice[TASK_END]:     act_context_choice = end_context;
      task_choice[TASK_COMMIT]:  act_context_choice = commit_record.context_id;
      task_choice[TASK_RETIRE]:  act_context_choice = hand_named;
      task_choice[TASK_CHECK]:   act_context_choice = check_next;
      default:                   act_context_choice = '0;
    endcase

  always_ff @(posedge clk) begin
    idle_task        <= task_choice;
    hand_late_next   <= late_named;
    hand_flags       <= flags_named;
    free_index       <= free_named;
    start_index      <= free_index;
    idle_count       <= reset || !at[IDLE] || idle_act ? 2'd0 : idle_count == 2'd3 ? 2'd3 : idle_count + 2'd1;

    act_context      <= act_context_choice;
    act_live         <= state[commit_record.context_id] == ACTIVE;
    act_rows         <= tile_rows[commit_record.context_id];
    unique case (1'b1)
      task_choice[TASK_DROP_REPORT]: act_slot <= {1'b1, drop_head};
      default:                       act_slot <= {1'b0, act_context_choice};
    endcase
  end

  // Check of one context: age against the bounds (a frame becoming overdue
  // while two others are, is overrun), host-marker gap and time-out, and
  // the domain resets that rose since the last pass.
  logic [8:0] check_flags, check_flags_held;
  logic       check_late, check_overrun, check_late_held;

  always_comb begin
    check_flags   = '0;
    check_late    = 1'b0;
    check_overrun = 1'b0;
    if ((work_state == ACTIVE || work_state == CONVERGED) && !work_capturing && over_bound && !work_overdue) begin
      check_overrun = work_state == ACTIVE && work_two_overdue;
      check_late    = !check_overrun;
    end
    if (check_overrun)
      check_flags[FLAG_OVERRUN] = 1'b1;
    if (work_state == ACTIVE) begin
      if (work_host && work_settled && work_gap)
        check_flags[FLAG_MARKER] = 1'b1;
      if (work_host && !work_capturing && !work_complete && over_timeout)
        check_flags[FLAG_MARKER] = 1'b1;
      if (check_receive && work_cut && work_host && !work_complete)
        check_flags[FLAG_RESET] = 1'b1;
      if (check_engine && !work_busy_zero)
        check_flags[FLAG_RESET] = 1'b1;
      if (check_camera && work_capturing)
        check_flags[FLAG_RESET] = 1'b1;
    end
  end

  // sequencer outputs

  // Both RAMs share one read row and one write row. A commit reads rows
  // r - 1 to r + 1 at steps 1 to 3 and writes them at 3 to 5, a dispatch
  // reads each for three clocks from step 1 and writes row r at step 7, a
  // scan reads row k at step k + 1, and the clearing at start of frame
  // writes row k at step k + 3. Record words are addressed by the step, so
  // each task enters at the step of the word it touches. A commit and a
  // convergence write a value four steps after they read its word.
  logic [3:0] hand_word, hand_read_word;
  logic [2:0] mark_flags;

  // flags west, at and east for the row whose write is formed at this step
  always_ff @(posedge clk)
    if (step_at[3])
      mark_flags <= {commit_flags[FLAG_NE], commit_flags[FLAG_N], commit_flags[FLAG_NW]};
    else if (step_at[4])
      mark_flags <= {commit_flags[FLAG_E], 1'b0, commit_flags[FLAG_W]};
    else
      mark_flags <= {commit_flags[FLAG_SE], commit_flags[FLAG_S], commit_flags[FLAG_SW]};

  logic [4:0] read_row, write_row;
  logic       tile_row_read, dirty_row_read, record_write_late, commit_rows;

  // a commit reads its rows at steps 0 to 3
  always_ff @(posedge clk)
    commit_rows <= commit_used || (at[COMMIT] && step_at[2:0] != '0);

  // Rows as counters: loaded at the step before their first use, then
  // counting up a row a clock (in a dispatch a row every three clocks).
  always_ff @(posedge clk) begin
    if (step == '0)
      read_row <= at[SCAN_ROWS] ? 5'd0 : work_row - 5'd1;
    else if (!at[DISPATCH] || step_at[3] || step_at[6])
      read_row <= read_row + 5'd1;
    if (at[DISPATCH])
      write_row <= work_row;
    else if (step_at[2])
      write_row <= at[START_ROWS] ? 5'd0 : work_row - 5'd1;
    else
      write_row <= write_row + 5'd1;
  end

  // the last status word sent is the processing time
  assign hand_read_word = hand_word == STATUS_LAST ? WORD_PROCESSING : hand_word;

  always_comb begin
    tile_row_read     = at[SCAN_ROWS] || at[DISPATCH] || commit_rows;
    dirty_row_read    = at[SCAN_ROWS] || at[DISPATCH] || at[COMMIT];
    record_write_late = at[COMMIT] || at[CONVERGE];

    tile_read_address  = tile_row_read ? row_address(work_context, read_row) :
                         record_address(record_slot, at[HAND_STREAM] ? hand_read_word : step[3:0]);
    dirty_read_address = dirty_row_read ? row_address(work_context, read_row) : free_address(free_head[4:0]);
    if (scan_outside) begin
      tile_read_address  = TILE_OUTSIDE;
      dirty_read_address = DIRTY_OUTSIDE;
    end
  end

  always_comb begin
    tile_write              = 1'b0;
    buffer_give_id          = hand_mask;
    sequencer_dirty_write   = 1'b0;
    sequencer_dirty_address = row_address(work_context, write_row);
    sequencer_dirty_id      = hand_mask;
    row_write               = 1'b0;
    field_write             = 1'b0;
    alu_sum                 = 1'b0;
    alu_age                 = 1'b0;
    alu_hold                = 1'b0;

    issue_table     = 1'b0;
    issue_reserve   = 1'b0;
    issue_allocate  = 1'b0;
    issue_converge  = 1'b0;
    issue_overdue   = 1'b0;
    issue_abandon   = 1'b0;
    issue_end       = 1'b0;
    issue_free      = 1'b0;
    issue_busy_up   = 1'b0;
    issue_busy_down = 1'b0;
    issue_flush_end = 1'b0;
    issue_context   = work_context;
    issue_flags     = '0;

    buffer_take = 1'b0;
    buffer_give = 1'b0;
    check_start = 1'b0;

    unique case (1'b1)
      // free list, outside rows (record slot 7 at reset)
      at[INIT]: begin
        sequencer_dirty_write   = 1'b1;
        sequencer_dirty_address = step_at[32] ? DIRTY_OUTSIDE : free_address(step[4:0]);
        sequencer_dirty_id      = step[4:0];
        field_write             = 1'b1;
        tile_write              = step_at[int'(TILE_OUTSIDE_WORD)];
      end

      at[IDLE]:
        if (idle_act) begin
          issue_flush_end = idle_task[TASK_FLUSH_END] && !commit_offered && !commit_held;
          check_start     = idle_task[TASK_CHECK];
        end

      // value holds the time of the clock before
      at[END_TIME]: begin
        issue_end     = 1'b1;
        issue_abandon = end_flags != '0;
        issue_flags   = end_flags;
        tile_write    = 1'b1;
      end

      at[START_BUFFERS]:
        buffer_take = step_at[0] || step_at[1] || (step_at[2] && three_buffers);

      at[START_ROWS]: begin
        row_write             = step_at[2:0] == '0;
        tile_write            = step_at[2:0] == '0;
        sequencer_dirty_write = step_at[2:0] == '0;
      end

      at[RECORD]: begin
        field_write = 1'b1;
        tile_write  = 1'b1;
      end

      at[ANSWER]: begin
        issue_table    = !start_dropping && step_at[0];
        issue_allocate = !start_dropping && step_at[0];
      end

      at[RESERVE]: begin
        buffer_take   = step_at[9];
        issue_reserve = step_at[12];
      end

      at[COMMIT]:
        if (!commit_live) begin
          issue_busy_down = 1'b1;
        end else begin
          // marks west of, at and east of the column in rows r - 1, r, r + 1
          sequencer_dirty_write = (step_at[3] && row_above) || step_at[4] || (step_at[5] && row_below);
          row_write             = step_at[4];
          // words 5 to 9 (passes, tiles, visits, revisits, overflows) with
          // their addends
          tile_write            = step_at[4] || step_at[13:WORD_PASSES + 4] != '0;
          alu_sum               = 1'b1;
          issue_busy_down       = step_at[13];
        end

      at[DISPATCH]: begin
        row_write             = step_at[7];
        tile_write            = step_at[7];
        sequencer_dirty_write = step_at[7];
        issue_busy_up         = step_at[7];
      end

      // age = time - last pixel at step 14, held for its write at 15
      at[CONVERGE]: begin
        alu_age        = 1'b1;
        alu_hold       = step_at[13];
        tile_write     = step_at[15];
        issue_converge = step_at[15];
        issue_overdue  = step_at[15] && over_bound && !work_overdue;
      end

      // the decision of step 15 is applied at 16
      at[CHECK]: begin
        alu_age = 1'b1;
        if (step_at[16]) begin
          issue_overdue = check_late_held;
          issue_abandon = check_flags_held != '0;
          issue_flags   = check_flags_held;
        end
      end

      at[HAND_FREE]:
        if (!hand_drop) begin
          unique case (1'b1)
            step_at[0]: begin
              buffer_give    = 1'b1;
              buffer_give_id = hand_mask;
            end
            step_at[1]: begin
              buffer_give    = report_status_only;
              buffer_give_id = report_buffer;
            end
            step_at[2]: begin
              buffer_give    = give_marker;
              buffer_give_id = hand_marker;
            end
            default: ;
          endcase
          issue_free = step_at[3];
        end

      default: ;
    endcase

    if (buffer_give) begin
      sequencer_dirty_write   = 1'b1;
      sequencer_dirty_address = free_address(free_tail[4:0]);
      sequencer_dirty_id      = buffer_give_id;
    end
    tile_write_address = row_write ? row_address(work_context, write_row) :
                         record_address(record_slot, record_write_late ? step[3:0] - 4'd4 : step[3:0]);
  end

  // write requests, registered as issued
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_write_issued  <= 1'b0;
      dirty_write_issued <= 1'b0;
    end else begin
      tile_write_issued  <= tile_write;
      dirty_write_issued <= dirty_write;
    end
    tile_address_issued  <= tile_write_address;
    row_write_issued     <= row_write;
    field_write_issued   <= field_write;
    field_issued         <= record_field;
    value_issued         <= value;
    dirty_address_issued <= dirty_write_address;
    dirty_id_issued      <= dirty_write_id;
    commit_issued        <= at[COMMIT];
    dispatch_issued      <= at[DISPATCH];
  end

  // Row data of start of frame, commit and dispatch, from the rows read
  // before, and the dirty rows: 0 at start of frame, marks at a commit,
  // the dispatched bit cleared at a dispatch.
  logic [31:0] tile_row_data;
  logic [15:0] dirty_row_data;

  always_comb begin
    tile_row_data  = commit_issued   ? {tile_data_held[31:16] & ~column_bit, tile_data_held[15:0] | column_bit} :
                     dispatch_issued ? {tile_data_held[31:16] | column_bit, tile_data_held[15:0]} :
                                       {16'd0, ~start_column_mask};
    dirty_row_data = dispatch_issued ? dirty_data_held & ~column_bit :
                     commit_issued   ? dirty_data_held | (mark_flags[0] ? west_bit : '0) |
                                       (mark_flags[1] ? column_bit : '0) | (mark_flags[2] ? east_bit : '0) :
                                       '0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_write_port  <= 1'b0;
      dirty_write_port <= 1'b0;
    end else begin
      tile_write_port  <= tile_write_issued;
      dirty_write_port <= dirty_write_issued;
    end
    tile_address_port  <= tile_address_issued;
    tile_data_port     <= row_write_issued ? tile_row_data : field_write_issued ? field_issued : value_issued;
    dirty_address_port <= dirty_address_issued;
    dirty_data_port    <= dirty_row_data;
    dirty_id_port      <= dirty_id_issued;
  end

  // scan window and findings
  always_ff @(posedge clk) begin
    tag_valid   <= {tag_valid[0], issue};
    tag_outside <= {tag_outside[0], scan_outside};
    tag_row     <= {tag_row[0], step[4:0] - 5'd1};
    testing     <= arrive && below_real;

    if (arrive) begin
      above_visited <= here_visited;
      above_near    <= here_near;
      here_visited  <= below_visited;
      here_busy     <= below_busy;
      here_dirty    <= below_dirty;
      here_near     <= spread(below_busy);
      here_row      <= below_row;
      here_gated    <= below_gated;
      below_gated   <= 6'(tag_row[1]) < gated_rows;
      below_row     <= tag_row[1];
      below_real    <= !tag_outside[1];
      below_visited <= tile_data[15:0];
      below_busy    <= tile_data[31:16];
      below_dirty   <= dirty_data;
    end

    tested           <= at[SCAN_ROWS] && testing;
    tested_last      <= 6'(here_row) + 6'd1 == work_rows;
    tested_row       <= here_row;
    tested_first     <= nibbles(first_mask);
    tested_free      <= nibbles(free_mask);
    tested_dirty     <= nibbles(dirty_mask);
    tested_unvisited <= ~here_visited != '0;

    encoded           <= at[SCAN_ROWS] && tested;
    encoded_last      <= tested_last;
    encoded_row       <= tested_row;
    encoded_class     <= tested_first.any != '0 ? 2'd3 : tested_free.any != '0 ? 2'd2 :
                         tested_dirty.any != '0 ? 2'd1 : 2'd0;
    encoded_first     <= lowest(tested_first);
    encoded_free      <= lowest(tested_free);
    encoded_dirty     <= lowest(tested_dirty);
    encoded_unvisited <= tested_unvisited;

    // the outside row is read at step 0 and at step rows + 1, the last read
    scan_outside <= at[SCAN_SETUP] || (at[SCAN_ROWS] && step == work_rows);
    if (at[SCAN_SETUP])
      scan_issuing <= 1'b1;
    else if (scan_outside && step != '0)
      scan_issuing <= 1'b0;

    if (at[SCAN_SETUP]) begin
      below_real     <= 1'b0;
      found_class    <= '0;
      unvisited_seen <= 1'b0;
    end else if (at[SCAN_ROWS] && encoded) begin
      if (encoded_class > found_class) begin
        found_class  <= encoded_class;
        found_row    <= encoded_row;
        found_column <= encoded_column;
      end
      if (encoded_unvisited)
        unvisited_seen <= 1'b1;
    end
  end

  // Next sequencer state, written out as the exit of the present state
  // and the entries into each, so that every bit is a short sum of terms.
  logic [STATES-1:0] at_next, leave, enter;
  logic              record_done, scan_found, scan_dispatch, scan_converge, stream_done;
  logic              act_end, act_start, act_commit, act_hand, act_record, act_reserve, act_check, act_scan;

  always_comb begin
    record_done   = step[3:0] == record_last;
    scan_found    = encoded && (encoded_last || encoded_class == 2'd3);
    scan_dispatch = engine_found && found_class != '0;
    scan_converge = found_class == '0 && !unvisited_seen && scan_all_in && work_state == ACTIVE && !work_capturing &&
                    work_busy_zero;
    stream_done   = step_at[3] && !report_valid && hand_word == STATUS_LAST;

    act_end     = idle_act && idle_task[TASK_END];
    act_start   = idle_act && idle_task[TASK_START];
    act_commit  = idle_act && idle_task[TASK_COMMIT];
    act_hand    = idle_act && idle_task[TASK_DROP_REPORT];
    act_record  = idle_act && idle_task[TASK_RETIRE];
    act_reserve = idle_act && idle_task[TASK_RESERVE];
    act_check   = idle_act && idle_task[TASK_CHECK];
    act_scan    = idle_act && idle_task[TASK_SCAN];

    leave                = '0;
    leave[INIT]          = step_at[32];
    leave[IDLE]          = act_end || act_start || act_commit || act_hand || act_record || act_reserve ||
                           act_check || act_scan;
    leave[END_TIME]      = 1'b1;
    leave[START_CONTEXT] = !step_at[int'(WORD_FRAME)];
    leave[START_BUFFERS] = three_buffers ? step_at[4] : step_at[3];
    leave[START_ROWS]    = step_at[34];
    leave[DROP]          = 1'b1;
    leave[RECORD]        = record_done;
    leave[ANSWER]        = !step_at[0];
    leave[RESERVE]       = step_at[int'(WORD_FRAME)];
    leave[COMMIT]        = !commit_live || step_at[13];
    leave[SCAN_PICK]     = step_at[2];
    leave[SCAN_SETUP]    = step_at[2];
    leave[SCAN_ROWS]     = scan_found;
    leave[SCAN_END]      = 1'b1;
    leave[DISPATCH]      = step_at[13];
    leave[OFFER]         = !dma_job_valid;
    leave[CONVERGE]      = step_at[15];
    leave[CHECK]         = step_at[16] && checked == '1;
    leave[HAND_FIELDS]   = step_at[19];
    leave[HAND_STREAM]   = stream_done;
    leave[HAND_FREE]     = hand_drop || step_at[3];
    leave                = leave & at;

    enter                = '0;
    enter[IDLE]          = leave[INIT] || leave[END_TIME] || leave[ANSWER] || leave[RESERVE] ||
                           leave[COMMIT] || (leave[SCAN_PICK] && scan_choice == '0) || leave[OFFER] ||
                           leave[CONVERGE] || leave[CHECK] || leave[HAND_FREE];
    enter[END_TIME]      = act_end;
    enter[START_CONTEXT] = act_start;
    enter[START_BUFFERS] = leave[START_CONTEXT] && !start_refused;
    enter[START_ROWS]    = leave[START_BUFFERS];
    enter[DROP]          = leave[START_CONTEXT] && start_refused;
    enter[RECORD]        = act_record || leave[START_ROWS] || leave[DROP];
    enter[ANSWER]        = leave[RECORD] && !record_to_hand;
    enter[RESERVE]       = act_reserve;
    enter[COMMIT]        = act_commit;
    enter[SCAN_PICK]     = act_scan || (leave[SCAN_END] && !scan_dispatch && !scan_converge);
    enter[SCAN_SETUP]    = leave[SCAN_PICK] && scan_choice != '0;
    enter[SCAN_ROWS]     = leave[SCAN_SETUP];
    enter[SCAN_END]      = leave[SCAN_ROWS];
    enter[DISPATCH]      = leave[SCAN_END] && scan_dispatch;
    enter[OFFER]         = leave[DISPATCH];
    enter[CONVERGE]      = leave[SCAN_END] && !scan_dispatch && scan_converge;
    enter[CHECK]         = act_check;
    enter[HAND_FIELDS]   = act_hand || (leave[RECORD] && record_to_hand);
    enter[HAND_STREAM]   = leave[HAND_FIELDS];
    enter[HAND_FREE]     = leave[HAND_STREAM];

    at_next = (at & ~leave) | enter;
  end

  // Next frame's host marker. Its slot holds a buffer from the free list,
  // the tag NEXT_FRAME and the flags found for it. At an accepted start in
  // host-marker mode the writer hands the slot to the frame's context in
  // the clock in which command_allocate changes the context table. When
  // NEXT_FRAME moves on without a hand (a dropped frame, another marker
  // mode, a camera reset), the slot is discarded in place, in the clock in
  // which the tag changes, and keeps its buffer. The writer takes both
  // pulses into registers first, so they leave here a clock early. The
  // geometry follows the registers until the first packet, as the frame's
  // own copy will.
  logic [1:0] next_busy_run, next_age;
  logic       next_gap_in, next_busy_in, next_restart, hand_now, discard_now;
  logic       geometry_moved;

  assign next_restart = hand_now || discard_now;

  always_ff @(posedge clk) begin
    next_gap_in         <= next_marker_gap;
    next_busy_in        <= next_marker_busy;
    next_busy_run       <= {next_busy_run[0], next_busy_in};
    next_marker_context <= work_context;
    next_seen <= next_marker_open && !next_restart && (next_seen || (next_busy_in && next_busy_run == 2'b11));
    next_age  <= next_marker_open && !next_restart ? {next_age[0], 1'b1} : 2'b00;
    if (!next_seen && !next_busy_in && !start_request) begin
      next_marker_width  <= start_width;
      next_marker_height <= start_height;
    end
    if (reset || discard_now)
      next_marker_frame <= start_number;

    // the hand a clock ahead of the answer's allocate
    if (reset) begin
      next_marker_open    <= 1'b0;
      next_marker_hand    <= 1'b0;
      next_marker_discard <= 1'b0;
      hand_now            <= 1'b0;
      discard_now         <= 1'b0;
      next_flags          <= '0;
    end else begin
      next_marker_hand    <= at[RECORD] && record_done && !record_to_hand && !start_dropping &&
                             start_marker_mode == MARKER_HOST;
      next_marker_discard <= !next_marker_discard && !discard_now && !start_request &&
                             start_number != next_marker_frame;
      hand_now            <= next_marker_hand;
      discard_now         <= next_marker_discard;
      if (command_reserve)
        next_marker_open <= 1'b1;
      if (hand_now)
        next_marker_open <= 1'b0;
      if (next_restart || !next_marker_open) begin
        next_flags <= '0;
      end else begin
        if (next_age == 2'b11 && next_gap_in)
          next_flags[FLAG_MARKER] <= 1'b1;
        if (receive_reset_in && !receive_reset_seen && next_seen)
          next_flags[FLAG_RESET] <= 1'b1;
        if (start_request && geometry_moved)
          next_flags[FLAG_MARKER] <= 1'b1;
      end
    end
  end

  // Packets taken ahead were checked against the geometry of their first
  // packet, so a frame that starts with another one has a bad marker.
  always_ff @(posedge clk)
    geometry_moved <= next_seen && (start_width != next_marker_width || start_height != next_marker_height);

  // Tiles of a frame for its record, a row a clock while the rows are
  // cleared, and 0 for a dropped frame. The sum starts from 0 through the
  // adder rather than a clear of the register, which keeps the clear out of
  // the register's reset input.
  logic rows_counting;

  assign rows_counting = at[START_ROWS] && rows_left != '0;

  always_ff @(posedge clk) begin
    if (at[START_BUFFERS])
      rows_left <= start_rows;
    else if (rows_counting)
      rows_left <= rows_left - 6'd1;
    if (at[START_BUFFERS] || at[DROP] || rows_counting)
      record_tiles <= (at[START_ROWS] ? record_tiles : '0) + (rows_counting ? 10'(start_columns) : '0);
  end

  // sequencer steps
  always_ff @(posedge clk) begin
    frame_accept  <= 1'b0;
    frame_drop    <= 1'b0;
    frame_started <= frame_start_in;
    frame_dropped <= 1'b0;
    dma_job_valid <= dma_job_valid && !dma_job_ready && !flushing;
    report_valid  <= report_valid && !report_ready;

    if (frame_start_in)
      start_request <= 1'b1;
    if (frame_end_in) begin
      end_pending <= 1'b1;
      end_context <= frame_end_context_in;
      end_flags   <= frame_end_flags_in;
    end
    if (tick)
      check_pending <= 1'b1;
    if (tick || line_done_in || command_flush_end)
      work_changed <= 1'b1;

    if (reset) begin
      at                <= state_bit(INIT);
      step              <= '0;
      step_at           <= step_bit(0);
      record_slot       <= 3'd7;
      start_request     <= 1'b0;
      end_pending       <= 1'b0;
      check_pending     <= 1'b0;
      work_changed      <= 1'b0;
      drop_count        <= '0;
      drop_head         <= '0;
      drop_tail         <= '0;
      dma_job_valid     <= 1'b0;
      report_valid      <= 1'b0;
    end else begin
      at      <= at_next;
      step    <= step + 6'd1;
      step_at <= step_at << 1;

      unique case (1'b1)
        at[IDLE]: begin
          step    <= '0;
          step_at <= step_bit(0);
          if (idle_act) begin
            work_context <= act_context;
            record_slot  <= act_slot;
          end
          if (idle_act)
            unique case (1'b1)
              idle_task[TASK_END]: begin
                step         <= 6'(WORD_LAST_PIXEL);
                step_at      <= step_bit(int'(WORD_LAST_PIXEL));
              end
              idle_task[TASK_START]: begin
                step        <= 6'(WORD_FRAME);
                step_at     <= step_bit(int'(WORD_FRAME));
              end
              idle_task[TASK_COMMIT]: begin
                work_row         <= commit_record.tile.row;
                work_column      <= commit_record.tile.column;
                commit_flags     <= commit_record.flags;
                commit_passes    <= commit_record.passes;
                commit_overflows <= commit_record.overflows;
                commit_live      <= act_live;
                work_rows        <= act_rows;
              end
              idle_task[TASK_DROP_REPORT]: begin
                hand_drop   <= 1'b1;
                hand_late   <= 1'b0;
                step        <= 6'd1;
                step_at     <= step_bit(1);
              end
              idle_task[TASK_RETIRE]: begin
                hand_drop      <= 1'b0;
                hand_late      <= hand_late_next;
                record_flags   <= hand_flags;
                record_last    <= WORD_FLAGS;
                record_to_hand <= 1'b1;
              end
              idle_task[TASK_RESERVE]: begin
                step         <= 6'd9;
                step_at      <= step_bit(9);
              end
              idle_task[TASK_CHECK]: begin
                check_pending <= 1'b0;
                check_engine  <= engine_pending;
                check_camera  <= camera_pending;
                check_receive <= receive_pending;
                check_cut     <= receive_cut;
                step          <= 6'(WORD_LAST_PIXEL);
                step_at       <= step_bit(int'(WORD_LAST_PIXEL));
              end
              idle_task[TASK_SCAN]: begin
                work_changed <= 1'b0;
                scanned      <= '0;
              end
              default: ;
            endcase
        end

        at[END_TIME]: begin
          if (!frame_end_in)
            end_pending <= 1'b0;
        end

        // Start of frame: context, buffers, tile rows and record, then the
        // answer, so the copy of the registers holds for all of it. The
        // context is chosen at step 12 and taken at 13.
        at[START_CONTEXT]:
          if (step_at[int'(WORD_FRAME)]) begin
            start_handed   <= start_marker_mode == MARKER_HOST && next_marker_open;
            three_buffers  <= start_marker_mode == MARKER_HOST && !next_marker_open;
            start_marker   <= next_marker_buffer;
            start_bad      <= start_geometry_bad;
            // the flags of a dropped frame; a started frame's flags word is
            // written again at its hand-off
            record_flags   <= start_geometry_bad ? 9'(1 << FLAG_GEOMETRY) : 9'(1 << FLAG_DROPPED);
            start_refused  <= start_geometry_bad || !free_context_any ||
                              !(start_marker_mode == MARKER_HOST && !next_marker_open ? free_three : free_two);
            work_context   <= start_index;
          end else begin
            step    <= '0;
            step_at <= step_bit(0);
          end

        // buffer ids arrive two clocks after their reads
        at[START_BUFFERS]: begin
          if (step_at[2])
            start_mask <= dirty_id;
          if (step_at[3])
            start_result <= dirty_id;
          if (step_at[4])
            start_marker <= dirty_id;
          if (leave[START_BUFFERS]) begin
            step         <= '0;
            step_at      <= step_bit(0);
          end
        end

        at[START_ROWS]:
          if (step_at[34]) begin
            record_slot    <= {1'b0, work_context};
            record_last    <= WORD_FRAME;
            record_to_hand <= 1'b0;
            start_dropping <= 1'b0;
            step           <= '0;
            step_at        <= step_bit(0);
          end

        // A frame without a context, buffers or a valid geometry. Its
        // report takes the next drop slot, which the start waited for.
        at[DROP]: begin
          start_dropping <= 1'b1;
          step           <= '0;
          step_at        <= step_bit(0);
          record_slot    <= {1'b1, drop_tail};
          record_last    <= WORD_FRAME;
          record_to_hand <= 1'b0;
          drop_tail      <= drop_tail + 2'd1;
          drop_count     <= drop_count + 3'd1;
        end

        at[RECORD]:
          if (record_done) begin
            step    <= 6'(record_to_hand);
            step_at <= step_bit(record_to_hand ? 1 : 0);
          end

        // The copy of the registers is released a clock after the answer,
        // when the context table takes it.
        at[ANSWER]:
          if (step_at[0]) begin
            frame_accept   <= !start_dropping;
            frame_drop     <= start_dropping;
            frame_dropped  <= start_dropping && !start_bad;
            accept_context <= work_context;
            accept_buffer  <= start_mask;
          end else begin
            start_request <= 1'b0;
            work_changed  <= 1'b1;
          end

        at[RESERVE]:
          if (step_at[11])
            next_marker_buffer <= dirty_id;

        // commit: visited, dirty marks and busy in the rows, then the sums
        at[COMMIT]: begin
          if (step_at[5])
            was_visited <= (tile_data_held[15:0] & column_bit) != '0;
          unique case (1'b1)
            step_at[7]:  addend <= 16'(commit_passes);
            step_at[8]:  addend <= '0;
            step_at[9]:  addend <= 16'd1;
            step_at[10]: addend <= 16'(was_visited);
            default:     addend <= commit_overflows;
          endcase
          if (!commit_live || step_at[13]) begin
            work_changed <= 1'b1;
          end
        end

        // Dispatch round, one context at a time, timely frames first. The
        // candidates and the pick are registered, so the pick is taken at
        // the third clock.
        at[SCAN_PICK]:
          if (step_at[2]) begin
            step    <= '0;
            step_at <= step_bit(0);
            if (scan_choice != '0) begin
              record_slot  <= {1'b0, scan_index};
              work_context <= scan_index;
              scanned      <= scanned | scan_choice;
            end
          end

        // Tile rows whose lines are in: all once captured, else the mask
        // lines, and in host-marker mode no more than the marker lines. The
        // work context's values are there from step 1.
        at[SCAN_SETUP]: begin
          if (step_at[1]) begin
            work_rows   <= work_tile_rows;
            scan_all_in <= work_complete;
            mask_rows   <= !work_capturing || capture_complete ? 6'd63 : capture_rows;
            marker_rows <= work_complete ? 6'd63 : !work_settled || work_lines == '0 ? 6'd0 :
                           work_lines[11:6] - 6'(work_lines[5:0] == '0);
          end
          if (step_at[2]) begin
            gated_rows <= mask_rows < marker_rows ? mask_rows : marker_rows;
            step       <= '0;
            step_at    <= step_bit(0);
          end
        end

        // A frame with nothing left to do has converged: every tile
        // visited, none dirty (a dirty tile is a candidate) or busy.
        at[SCAN_END]: begin
          step    <= '0;
          step_at <= step_bit(0);
          if (scan_dispatch) begin
            dma_job_engine <= engine_pick;
            work_row       <= found_row;
            work_column    <= found_column;
          end else if (scan_converge) begin
            step    <= 6'(WORD_LAST_PIXEL);
            step_at <= step_bit(int'(WORD_LAST_PIXEL));
          end
        end

        // halo sources from the visited bits, NW first
        at[DISPATCH]: begin
          // rows r - 1, r and r + 1 in turn, from step 5
          if (step_at[13:5] != '0)
            dma_job_from_result <= {row_neighbour && !(step_at[7:5] != '0 && !row_above) &&
                                    !(step_at[13:11] != '0 && !row_below), dma_job_from_result[8:1]};
          if (step_at[13]) begin
            dma_job_valid   <= !flushing;
            dma_job_context <= work_context;
            dma_job_tile    <= '{row: work_row, column: work_column};
          end
        end

        // A job is not offered, or is withdrawn, while the engines are
        // flushed. Its frame has a busy tile, so the check pass abandons it,
        // and the flush clears its count.
        at[OFFER]: begin
          step    <= 6'd14;
          step_at <= step_bit(14);
          if (!dma_job_valid) begin
            work_changed <= 1'b1;
          end
        end

        at[CONVERGE]:
          if (step_at[15]) begin
            work_changed <= 1'b1;
          end

        at[CHECK]: begin
          check_flags_held <= check_flags;
          check_late_held  <= check_late;
          if (step_at[16]) begin
            step         <= 6'(WORD_LAST_PIXEL);
            step_at      <= step_bit(int'(WORD_LAST_PIXEL));
            record_slot  <= {1'b0, check_next};
            work_context <= check_next;
            if (checked == '1) begin
              work_changed <= 1'b1;
            end
          end
        end

        // Hand-off fields: words 1 to 12, then word 0 at step 16, each seen
        // two clocks after its read (word 0 three). Word 0 comes last
        // because the flags may have been written just before.
        at[HAND_FIELDS]: begin
          if (step_at[19])
            report_status_only <= (tile_data_held[8:0] & ~9'(1 << FLAG_OVERDUE)) != '0;
          if (step_at[3])
            report_width <= tile_data[11:0];
          if (step_at[4])
            report_height <= tile_data[11:0];
          if (step_at[6])
            report_residue <= tile_data[0];
          if (step_at[12])
            report_last_pixel_time <= tile_data;
          if (step_at[14]) begin
            report_number <= tile_data[15:0];
            report_buffer <= tile_data[20:16];
            hand_mask     <= tile_data[25:21];
            hand_marker   <= tile_data[30:26];
          end
          hand_word   <= '0;
          give_marker <= host[work_context];
          if (step_at[19]) begin
            step    <= '0;
            step_at <= step_bit(0);
          end
        end

        // a word read, then offered until taken
        at[HAND_STREAM]:
          if (step_at[2]) begin
            report_valid       <= 1'b1;
            report_status_word <= tile_data;
            report_status_last <= hand_word == STATUS_LAST;
          end else if (step_at[3]) begin
            step    <= 6'd3;
            step_at <= step_bit(3);
            if (!report_valid) begin
              step      <= '0;
              step_at   <= step_bit(0);
              hand_word <= hand_word + 4'd1;
            end
          end

        at[HAND_FREE]:
          if (hand_drop) begin
            drop_head  <= drop_head + 2'd1;
            drop_count <= drop_count - 3'd1;
          end else if (step_at[3]) begin
            work_changed <= 1'b1;
          end

        default: ;
      endcase
    end

    if (rst) begin
      frame_accept  <= 1'b0;
      frame_drop    <= 1'b0;
      frame_started <= 1'b0;
      frame_dropped <= 1'b0;
      dma_job_valid <= 1'b0;
      report_valid  <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // The unique cases on the sequencer state are checked from the first
  // clock, before the reset has reached it, so simulation starts it one-hot.
  initial at = state_bit(INIT);

  // simulation checks
  always_ff @(posedge clk)
    if (!rst && !reset) begin
      assert ($onehot(at)) else $error("sequencer state not one-hot");
      assert (step > 6'(STEPS - 1) || step_at == step_bit(int'(step)))
        else $error("one-hot step %0d differs from step %0d", step_at, step);
      for (int c = 0; c < CONTEXTS; c++)
        assert (!(command_busy_down && command_context == 2'(c) && busy_count[c] == '0))
          else $error("busy count of context %0d below zero", c);
      for (int e = 0; e < ENGINES; e++)
        assert (!(commit_used && commit_engine == 3'(e) && held[e] == '0))
          else $error("commit from engine %0d, which holds no job", e);
      assert (!(dma_job_valid && held[dma_job_engine] == 2'd2))
        else $error("job offered to an engine that holds two");
      assert (!(buffer_take && free_count == '0)) else $error("buffer taken from an empty free list");
      assert (!(at[DROP] && drop_count == 3'(DROP_REPORTS))) else $error("drop report with every drop slot taken");
      assert (!(late_handed && late_held)) else $error("second overdue frame handed to the formatter");
      assert (!((buffer_give || release_push) && free_count == 6'd32)) else $error("free list overfull");
      assert (!(buffer_release_in && release_pending && !release_push))
        else $error("buffer release lost behind another");
      assert (!(frame_start_in && start_request)) else $error("frame start before the last one was answered");
      assert (!(line_done_in && !(capture_active && capture_context == line_done_context_in)))
        else $error("line of a context that is not being captured");
      assert (!(at[COMMIT] && commit_live && step_at[4] && !tile_data[16 + {1'b0, work_column}]))
        else $error("commit of a tile that is not busy");
    end
`endif

endmodule
