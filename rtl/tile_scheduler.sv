// Tile scheduler: frame contexts, the tile bits of every frame, dispatch, commit and hand-off of finished frames.
// One sequencer does every task that touches the two block RAMs, one at a time, so each task is atomic to the
// others: a start of frame clears the context's tile rows, a commit sets visited, marks the flagged neighbours
// dirty and clears busy, and a dispatch round scans the tile rows of each live frame (timely frames oldest first,
// then overdue ones) for the first visit the wavefront allows, else a dirty tile away from busy ones. Domain
// resets, host-marker errors and ages are looked at by a check pass over the contexts.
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
  // to the contexts, slot 4 to the latest dropped frame.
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
  localparam logic [2:0] DROP_SLOT        = 3'd4;

  typedef enum logic [2:0] {
    FREE,
    RESERVED,
    ACTIVE,
    CONVERGED,
    ABANDONED
  } context_state_t;

  // microsecond time, and a tick every 8 us for the check pass

  logic [6:0] prescale;
  logic       tick;

  always_ff @(posedge clk)
    if (rst) begin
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
  // values of the cycle before its start. A reservation takes it as well,
  // with the number of the next frame.
  logic        start_request;
  logic [15:0] start_number;
  logic [11:0] start_width, start_height;
  logic [1:0]  start_marker_mode;
  logic [7:0]  start_offset;
  logic        start_output_mode;

  always_ff @(posedge clk) begin
    if (frame_start)
      start_number <= frame_number;
    else if (!start_request)
      start_number <= next_frame;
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
    case (columns)
      5'd0:    mask = 16'h0000;
      5'd1:    mask = 16'h0001;
      5'd2:    mask = 16'h0003;
      5'd3:    mask = 16'h0007;
      5'd4:    mask = 16'h000F;
      5'd5:    mask = 16'h001F;
      5'd6:    mask = 16'h003F;
      5'd7:    mask = 16'h007F;
      5'd8:    mask = 16'h00FF;
      5'd9:    mask = 16'h01FF;
      5'd10:   mask = 16'h03FF;
      5'd11:   mask = 16'h07FF;
      5'd12:   mask = 16'h0FFF;
      5'd13:   mask = 16'h1FFF;
      5'd14:   mask = 16'h3FFF;
      5'd15:   mask = 16'h7FFF;
      default: mask = 16'hFFFF;
    endcase
    return mask;
  endfunction

  // Derived a clock after the copy, which holds for the whole start of
  // frame. The mask marks the tile columns inside the frame.
  always_ff @(posedge clk) begin
    start_columns <= start_width[11:7] + 5'(start_width[6:0] != '0);
    start_rows    <= 6'({1'b0, start_height[11:6]} + 7'(start_height[5:0] != '0));
    start_column_mask <= column_mask(start_width[11:7] + 5'(start_width[6:0] != '0));
    start_geometry_bad <= start_width[1:0] != '0 || start_width[11:3] == '0 ||
                          (start_width[11] && start_width[10:0] != '0) || start_height[11:1] == '0 ||
                          (start_height[11] && start_height[10:0] != '0);
  end

  // context registers

  // Packed, so that synthesis keeps them as registers and does not infer
  // small memories with a write port for every context.
  context_state_t [CONTEXTS-1:0]      state;
  logic [CONTEXTS-1:0][8:0]           flags;
  logic [CONTEXTS-1:0]                overdue, silent, started;
  logic [CONTEXTS-1:0][3:0]           busy_count;
  logic [CONTEXTS-1:0][5:0]           tile_rows;
  logic [CONTEXTS-1:0][4:0]           tile_columns;
  logic [CONTEXTS-1:0][CONTEXTS-1:0]  older;
  logic [CONTEXTS-1:0][1:0]           open_age;

  // the one frame being captured
  logic        capture_active;
  context_id_t capture_context;
  logic [11:0] capture_lines, capture_height;

  logic [CONTEXTS-1:0] host, settled, capturing, marker_complete, retire_ready, overdue_held;
  logic [CONTEXTS-1:0] marker_seen, receive_cut, check_cut;
  logic [CONTEXTS-1:0][1:0] busy_run;

  // Commands of the sequencer, all for command_context. They are issued
  // combinationally and take effect a clock later, from registers.
  logic        command_table, command_reserve, command_allocate, command_cancel, command_converge;
  logic        command_overdue, command_abandon, command_end, command_free;
  logic        command_busy_up, command_busy_down, command_flush_end;
  context_id_t command_context;
  logic [8:0]  command_flags;
  logic        issue_table, issue_reserve, issue_allocate, issue_cancel, issue_converge;
  logic        issue_overdue, issue_abandon, issue_end, issue_free;
  logic        issue_busy_up, issue_busy_down, issue_flush_end;
  context_id_t issue_context;
  logic [8:0]  issue_flags;

  always_ff @(posedge clk) begin
    command_table     <= !rst && issue_table;
    command_reserve   <= !rst && issue_reserve;
    command_allocate  <= !rst && issue_allocate;
    command_cancel    <= !rst && issue_cancel;
    command_converge  <= !rst && issue_converge;
    command_overdue   <= !rst && issue_overdue;
    command_abandon   <= !rst && issue_abandon;
    command_end       <= !rst && issue_end;
    command_free      <= !rst && issue_free;
    command_busy_up   <= !rst && issue_busy_up;
    command_busy_down <= !rst && issue_busy_down;
    command_flush_end <= !rst && issue_flush_end;
    command_context   <= issue_context;
    command_flags     <= issue_flags;
  end

  logic        start_reserved;
  buffer_id_t  start_mask, start_result, start_marker;

  logic [3:0]  busy_next;
  logic        flushing;
  logic [2:0]  flush_wait;
  logic        transfers_zero;

  assign busy_next = busy_count[command_context] + (command_busy_up ? 4'd1 : 4'hF);

  always_comb
    for (int c = 0; c < CONTEXTS; c++) begin
      host[c]         = context_marker_mode[c] == MARKER_HOST;
      settled[c]      = context_marker_open[c] && open_age[c] == 2'b11;
      capturing[c]    = capture_active && capture_context == 2'(c);
      overdue_held[c] = overdue[c] && (state[c] == ACTIVE || state[c] == CONVERGED);
    end

  // A context leaves once nothing can still write into its buffers: no job
  // or transfer, no camera line, no host-marker burst. The host-marker
  // writer needs a clock after open falls to show a packet it matched.
  always_ff @(posedge clk) begin
    transfers_zero <= 1'b1;
    for (int c = 0; c < CONTEXTS; c++) begin
      open_age[c]        <= context_marker_open[c] ? {open_age[c][0], 1'b1} : 2'b00;
      marker_complete[c] <= !host[c] || (settled[c] && marker_lines[c] == context_height[c]);
      if (context_transfers[c] != '0)
        transfers_zero <= 1'b0;
      retire_ready[c] <= !rst && !context_marker_open[c] && !marker_busy[c] &&
                         (state[c] == CONVERGED ||
                          (state[c] == ABANDONED && busy_count[c] == '0 && context_transfers[c] == '0 &&
                           !capturing[c]));
    end
  end

  always_ff @(posedge clk)
    for (int c = 0; c < CONTEXTS; c++) begin
      context_state_t next;
      next = state[c];

      // A reservation follows the frame registers until its first marker
      // packet, so the packets are checked against the geometry the host
      // set for that frame, not the one of the frame it was made behind.
      if (state[c] == RESERVED && !marker_seen[c] && !marker_busy[c] && !start_request) begin
        context_width[c]  <= start_width;
        context_height[c] <= start_height;
      end

      if (rst) begin
        next                   = FREE;
        flags[c]               <= '0;
        overdue[c]             <= 1'b0;
        silent[c]              <= 1'b0;
        started[c]             <= 1'b0;
        busy_count[c]          <= '0;
        context_marker_mode[c] <= MARKER_SUBTRACT;
        context_marker_open[c] <= 1'b0;
      end else if (command_context == 2'(c)) begin
        if (command_table) begin
          context_frame[c]              <= start_number;
          context_width[c]              <= start_width;
          context_height[c]             <= start_height;
          context_marker_mode[c]        <= start_marker_mode;
          context_marker_offset[c]      <= start_offset;
          context_output_mode[c]        <= start_output_mode;
          context_mask_buffer[c]        <= start_mask;
          context_result_buffer[c]      <= start_result;
          context_host_marker_buffer[c] <= start_marker;
          tile_rows[c]                  <= start_rows;
          tile_columns[c]               <= start_columns;
          overdue[c]                    <= 1'b0;
          busy_count[c]                 <= '0;
        end
        if (command_reserve) begin
          next                   = RESERVED;
          flags[c]               <= '0;
          silent[c]              <= 1'b0;
          started[c]             <= 1'b0;
          context_marker_open[c] <= 1'b1;
        end
        // a reservation flagged before its frame started is abandoned at once
        if (command_allocate) begin
          next                   = start_reserved && flags[c] != '0 ? ABANDONED : ACTIVE;
          started[c]             <= 1'b1;
          context_marker_open[c] <= start_marker_mode == MARKER_HOST && !(start_reserved && flags[c] != '0);
          if (!start_reserved) begin
            flags[c]  <= '0;
            silent[c] <= 1'b0;
          end
        end
        if (command_cancel) begin
          next                   = ABANDONED;
          silent[c]              <= 1'b1;
          context_marker_open[c] <= 1'b0;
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
          busy_count[c] <= busy_next;
      end
      if (!rst && command_flush_end)
        busy_count[c] <= '0;

      state[c] <= next;
    end

  // Tile row r may be first visited once its last halo line, 64r + 64, is
  // in, so capture_rows counts (lines - 1) / 64.
  logic [5:0] capture_rows;
  logic       capture_complete;

  always_ff @(posedge clk)
    if (rst) begin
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
    end else if (line_done) begin
      capture_lines <= capture_lines + 12'd1;
      if (capture_lines[5:0] == '0)
        capture_rows <= capture_lines[11:6];
    end
    capture_complete <= capture_lines == capture_height;
  end

  // allocation order, for oldest-first picks
  always_ff @(posedge clk)
    if (rst) begin
      older <= '0;
    end else if (command_reserve || (command_allocate && !start_reserved)) begin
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

  function automatic context_id_t index_of(input logic [CONTEXTS-1:0] one_hot);
    context_id_t index;
    index = '0;
    for (int c = 0; c < CONTEXTS; c++)
      if (one_hot[c])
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

  always_comb
    for (int c = 0; c < CONTEXTS; c++) begin
      context_busy[c]    = state[c] != FREE;
      context_overdue[c] = overdue[c] && state[c] != FREE;
    end

  // Image buffer free list: a ring of buffer ids in the dirty RAM, filled
  // with every id after reset. A release of the result formatter waits in
  // a register for a clock in which the sequencer does not write that RAM.
  logic [5:0]  free_head, free_tail, free_count;
  logic        buffer_take, buffer_give, release_pending, release_push;
  buffer_id_t  buffer_give_id, release_id;

  // a clock late, which no take or give can overtake
  always_ff @(posedge clk)
    free_count <= free_tail - free_head;

  // engine jobs held: fewest first, then the lowest engine

  logic [ENGINES-1:0][1:0] held;
  logic       engine_found;
  logic [2:0] engine_pick;
  logic       job_taken, commit_taken;

  always_comb begin
    engine_found = 1'b0;
    engine_pick  = '0;
    for (int e = ENGINES - 1; e >= 0; e--)
      if (engine_available[e] && held[e] == 2'd1) begin
        engine_found = 1'b1;
        engine_pick  = 3'(e);
      end
    for (int e = ENGINES - 1; e >= 0; e--)
      if (engine_available[e] && held[e] == 2'd0) begin
        engine_found = 1'b1;
        engine_pick  = 3'(e);
      end
    if (flushing)
      engine_found = 1'b0;
  end

  // the commit handshake counts a clock later, in time for any dispatch
  logic       commit_was_taken;
  logic [2:0] commit_engine;

  always_ff @(posedge clk) begin
    commit_was_taken <= !rst && commit_taken;
    commit_engine    <= dma_commit_engine;
  end

  always_ff @(posedge clk)
    for (int e = 0; e < ENGINES; e++)
      if (rst || command_flush_end)
        held[e] <= '0;
      else
        held[e] <= held[e] + 2'(job_taken && dma_job_engine == 3'(e)) -
                   2'(commit_was_taken && commit_engine == 3'(e));

  // Domain resets are seen as they rise and handled by the check pass.
  // After an engine reset every job the DMA drops is lost, so the counts
  // are cleared once its transfers are gone.
  logic engine_reset_seen, camera_reset_seen, receive_reset_seen;
  logic engine_pending, camera_pending, receive_pending;
  logic check_engine, check_camera, check_receive;
  logic check_start;

  // A receive reset cuts only markers that had begun to arrive. The
  // contexts are taken as the reset rises, because by the check pass a
  // marker sent after the release may have begun, and a reservation that
  // had nothing yet must keep the marker it is about to get. The writer's
  // busy flag still names the context of the last packet (or a power-up
  // value) for the two lookup clocks of the next one, so a context counts
  // as receiving only once it has been busy for three clocks in a row.
  always_ff @(posedge clk)
    for (int c = 0; c < CONTEXTS; c++) begin
      busy_run[c]    <= rst ? 2'b00 : {busy_run[c][0], marker_busy[c]};
      marker_seen[c] <= !rst && context_marker_open[c] &&
                        (marker_seen[c] || (marker_busy[c] && busy_run[c] == 2'b11));
      if (rst || check_start || ((command_reserve || command_free) && command_context == 2'(c)))
        receive_cut[c] <= 1'b0;
      if (!rst && receive_reset && !receive_reset_seen && marker_seen[c])
        receive_cut[c] <= 1'b1;
    end

  always_ff @(posedge clk) begin
    engine_reset_seen  <= engine_reset;
    camera_reset_seen  <= camera_reset;
    receive_reset_seen <= receive_reset;
    if (rst) begin
      flushing        <= 1'b0;
      flush_wait      <= '0;
      engine_pending  <= 1'b0;
      camera_pending  <= 1'b0;
      receive_pending <= 1'b0;
    end else begin
      if (engine_reset) begin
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
      if (engine_reset && !engine_reset_seen)
        engine_pending <= 1'b1;
      if (camera_reset && !camera_reset_seen)
        camera_pending <= 1'b1;
      if (receive_reset && !receive_reset_seen)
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
  logic [31:0] tile_write_data, tile_row_data;
  logic [35:0] tile_read_word;
  logic [31:0] tile_data;
  logic        dirty_write, sequencer_dirty_write;
  logic [8:0]  dirty_write_address, dirty_read_address, sequencer_dirty_address;
  logic [15:0] dirty_write_data, sequencer_dirty_data;
  buffer_id_t  dirty_write_id, sequencer_dirty_id, dirty_id;
  logic [35:0] dirty_read_word;
  logic [15:0] dirty_data;
  logic        row_write, field_write;

  // Both write ports are registered, so a write lands a clock after it is
  // issued; no task reads a word in the clock after writing it.
  logic        tile_write_held, dirty_write_held;
  logic [8:0]  tile_write_address_held, dirty_write_address_held;
  logic [31:0] tile_write_data_held;
  logic [15:0] dirty_write_data_held;
  buffer_id_t  dirty_write_id_held;

  always_ff @(posedge clk) begin
    tile_write_held          <= !rst && tile_write;
    tile_write_address_held  <= tile_write_address;
    tile_write_data_held     <= tile_write_data;
    dirty_write_held         <= !rst && dirty_write;
    dirty_write_address_held <= dirty_write_address;
    dirty_write_data_held    <= dirty_write_data;
    dirty_write_id_held      <= dirty_write_id;
  end

  scheduler_ram tile_ram (
    .clk           (clk),
    .write         (tile_write_held),
    .write_address (tile_write_address_held),
    .write_data    ({4'd0, tile_write_data_held}),
    .read_address  (tile_read_address),
    .read_data     (tile_read_word)
  );

  scheduler_ram dirty_ram (
    .clk           (clk),
    .write         (dirty_write_held),
    .write_address (dirty_write_address_held),
    .write_data    ({15'd0, dirty_write_id_held, dirty_write_data_held}),
    .read_address  (dirty_read_address),
    .read_data     (dirty_read_word)
  );

  assign tile_data  = tile_read_word[31:0];
  assign dirty_data = dirty_read_word[15:0];
  assign dirty_id   = dirty_read_word[20:16];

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

  typedef enum logic [4:0] {
    INIT,
    IDLE,
    END_TIME,
    CANCEL,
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

  sequencer_t  sequencer, record_return;
  logic [5:0]  step;
  context_id_t work_context;
  logic [4:0]  work_row;
  logic [3:0]  work_column;
  logic [5:0]  work_rows;
  logic [2:0]  record_slot;
  logic [3:0]  record_last;
  logic [8:0]  record_flags;
  logic [9:0]  record_tiles;
  logic [5:0]  rows_left;
  logic        work_changed, check_pending;
  logic [CONTEXTS-1:0] scanned;
  logic        drop_pending, start_dropping, start_bad, hand_drop, hand_silent;
  logic [1:0]  buffers_needed;
  logic [2:0]  buffers_last;
  logic        start_refused;
  logic        end_pending;
  context_id_t end_context;
  logic [8:0]  end_flags;
  logic        reservation_stale;
  buffer_id_t  hand_mask, hand_marker;
  logic        give_mask, give_marker;

  // A release waits for a state that does not write the dirty RAM.
  assign release_push        = release_pending && sequencer != INIT && sequencer != START_ROWS &&
                               sequencer != COMMIT && sequencer != DISPATCH && sequencer != HAND_FREE;
  assign dirty_write         = sequencer_dirty_write || release_push;
  assign dirty_write_address = release_push ? free_address(free_tail[4:0]) : sequencer_dirty_address;
  assign dirty_write_data    = sequencer_dirty_data;
  assign dirty_write_id      = release_push ? release_id : sequencer_dirty_id;

  always_ff @(posedge clk)
    if (rst) begin
      free_head       <= '0;
      free_tail       <= 6'd32;
      release_pending <= 1'b0;
    end else begin
      if (buffer_take)
        free_head <= free_head + 6'd1;
      if (buffer_give || release_push)
        free_tail <= free_tail + 6'd1;
      if (buffer_release) begin
        release_pending <= 1'b1;
        release_id      <= buffer_release_id;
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
  // (time - tile data) and otherwise the time, for a frame end.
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
      value <= (alu_sum_now ? tile_data : time_us) + (alu_sum_now ? 32'(addend) : alu_age_now ? ~tile_data : '0) +
               32'(alu_age_now);
    over_bound   <= value >= overdue_bound;
    over_timeout <= value >= marker_timeout;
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

  // tile bit masks of the work column
  logic [15:0] column_bit, west_bit, east_bit;
  logic        row_above, row_below;

  // The one-hot follows work_column a clock later, before its first use.
  // Only the column east of it can lie outside the frame.
  logic east_exists;

  always_ff @(posedge clk) begin
    column_bit  <= 16'd1 << work_column;
    east_exists <= 5'(work_column) + 5'd1 < tile_columns[work_context];
    row_above   <= work_row != '0;
    row_below   <= 6'(work_row) + 6'd1 < work_rows;
  end

  always_comb begin
    west_bit = column_bit >> 1;
    east_bit = east_exists ? column_bit << 1 : '0;
  end

  // Visited bit of the row read at column work_column - 1 + neighbour_index,
  // 0 outside the frame. A dispatch takes one bit a clock.
  logic [1:0]  neighbour_index;
  logic [4:0]  extract_index;
  logic        row_neighbour;
  logic [17:0] row_padded;

  // the row word is registered first, so a bit of row k is picked at step k + 4
  logic [15:0] row_visited;

  always_ff @(posedge clk)
    row_visited <= tile_data[15:0];

  always_comb begin
    row_padded    = {1'b0, row_visited, 1'b0};
    row_neighbour = row_padded[extract_index] && (neighbour_index != 2'd2 || east_exists);
  end

  // Scan window: the rows above, at and below the row under test, each
  // with its busy bits spread to the neighbouring columns.
  logic [15:0] above_visited, above_near;
  logic [15:0] here_visited, here_busy, here_dirty, here_near;
  logic [15:0] below_visited, below_busy, below_dirty, below_near;
  logic [4:0]  here_row, below_row;
  logic        below_real, testing, below_gated, here_gated;
  logic [1:0]  tag_valid, tag_outside;
  logic [1:0][4:0] tag_row;
  logic        issue, arrive, scan_outside;
  logic [5:0]  gated_rows, mask_rows, marker_rows;
  logic        scan_all_in;

  // Best candidate so far: 3 first visit (ends the scan), 2 dirty tile with
  // no busy neighbour, 1 dirty tile next to a busy one. A tested row's
  // masks and class are registered, then the lowest column of each mask,
  // and the best candidate takes the one of its class a clock later again.
  logic [1:0]  found_class, row_class, tested_class, encoded_class;
  logic [4:0]  found_row, tested_row, encoded_row;
  logic [3:0]  found_column, encoded_column, encoded_first, encoded_free, encoded_dirty;
  logic        unvisited_seen, tested, tested_last, tested_unvisited;
  logic        encoded, encoded_last, encoded_unvisited;
  logic [15:0] first_mask, dirty_mask, free_mask, tested_first, tested_free, tested_dirty;

  function automatic logic [3:0] lowest(input logic [15:0] bits);
    logic [3:0] index;
    index = '0;
    for (int column = 15; column >= 0; column--)
      if (bits[column])
        index = 4'(column);
    return index;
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
    free_mask  = dirty_mask & ~(above_near | here_near | below_near);
    if (first_mask != '0)
      row_class = 2'd3;
    else if (free_mask != '0)
      row_class = 2'd2;
    else
      row_class = dirty_mask != '0 ? 2'd1 : 2'd0;
    encoded_column = encoded_class == 2'd3 ? encoded_first : encoded_class == 2'd2 ? encoded_free : encoded_dirty;
  end

  // Reads go out for the outside row, rows 0 to rows - 1, and the outside row again.
  logic scan_issuing;

  assign issue  = sequencer == SCAN_ROWS && scan_issuing;
  assign arrive = sequencer == SCAN_ROWS && tag_valid[1];

  // picks of the idle sequencer
  logic [CONTEXTS-1:0] free_contexts, reserved_contexts, live_contexts, scan_pick, hand_pick, leaving, leaving_now;
  logic                reserve_wanted, cancel_wanted;

  // The formatter forms report_ready from its read returns, so the picks
  // take it a clock late, like every other condition they act on. The beats
  // of a hand-off still wait for report_ready itself.
  logic report_ready_held;

  always_ff @(posedge clk)
    report_ready_held <= report_ready;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      free_contexts[c]     = state[c] == FREE;
      reserved_contexts[c] = state[c] == RESERVED;
      live_contexts[c]     = state[c] == ACTIVE && !scanned[c];
    end
    scan_pick = oldest((live_contexts & ~overdue_held) != '0 ? live_contexts & ~overdue_held :
                                                               live_contexts & overdue_held, older);
    for (int c = 0; c < CONTEXTS; c++)
      leaving_now[c] = leaving[c] && (state[c] == CONVERGED || state[c] == ABANDONED);
    hand_pick = oldest(leaving_now & (silent | {CONTEXTS{report_ready_held}}), older);
    cancel_wanted  = reserved_contexts != '0 && (start_marker_mode != MARKER_HOST || reservation_stale);
    reserve_wanted = start_marker_mode == MARKER_HOST && reserved_contexts == '0 && free_contexts != '0 &&
                     free_count != '0;
  end

  // task of the idle sequencer, in priority order
  typedef enum logic [3:0] {
    TASK_NONE,
    TASK_FLUSH_END,
    TASK_END,
    TASK_START,
    TASK_COMMIT,
    TASK_DROP_REPORT,
    TASK_RETIRE,
    TASK_CANCEL,
    TASK_RESERVE,
    TASK_CHECK,
    TASK_SCAN
  } task_t;

  // The wider conditions, the choice and the contexts it names are
  // registered, and the idle sequencer acts from its fourth clock, so every
  // choice sees the commands of the task before (they take effect a clock
  // late).
  task_t       task_choice, idle_task;
  logic [1:0]  idle_count;
  logic        idle_act;
  context_id_t hand_index, free_index, reserved_index;
  logic        hand_silent_next;
  logic [8:0]  hand_flags;

  logic flush_ready, hand_any, cancel_due, reserve_due, check_due;

  // Each condition is registered with the context it names, and the
  // names are registered again with the choice, so an act uses the names
  // its choice was made with.
  context_id_t hand_named, free_named, reserved_named;
  logic        silent_named;
  logic [8:0]  flags_named;

  always_ff @(posedge clk) begin
    flush_ready    <= flushing && !engine_reset && flush_wait == '0 && transfers_zero && !engine_pending;
    hand_any       <= hand_pick != '0;
    hand_named     <= index_of(hand_pick);
    silent_named   <= silent[index_of(hand_pick)];
    flags_named    <= flags[index_of(hand_pick)];
    cancel_due     <= cancel_wanted;
    reserved_named <= index_of(reserved_contexts);
    reserve_due    <= reserve_wanted;
    free_named     <= index_of(oldest(free_contexts, older));
    check_due      <= check_pending || engine_pending || camera_pending || receive_pending;
  end

  always_comb
    if (flush_ready && !dma_commit_valid)
      task_choice = TASK_FLUSH_END;
    else if (end_pending)
      task_choice = TASK_END;
    else if (start_request)
      task_choice = TASK_START;
    else if (dma_commit_valid)
      task_choice = TASK_COMMIT;
    else if (drop_pending && report_ready_held)
      task_choice = TASK_DROP_REPORT;
    else if (hand_any)
      task_choice = TASK_RETIRE;
    else if (cancel_due)
      task_choice = TASK_CANCEL;
    else if (reserve_due)
      task_choice = TASK_RESERVE;
    else if (check_due)
      task_choice = TASK_CHECK;
    else if (work_changed)
      task_choice = TASK_SCAN;
    else
      task_choice = TASK_NONE;

  always_ff @(posedge clk)
    idle_act <= !rst && sequencer == IDLE && !idle_act && idle_count == 2'd2 && task_choice != TASK_NONE;

  logic [CONTEXTS-1:0] scan_choice;

  // retire_ready and leaving are clocks late, so a context freed since is
  // masked by its state, here and in the pick
  always_ff @(posedge clk)
    for (int c = 0; c < CONTEXTS; c++)
      leaving[c] <= !rst && retire_ready[c] && (state[c] == CONVERGED || state[c] == ABANDONED);

  always_ff @(posedge clk) begin
    scan_choice      <= scan_pick;
    idle_task        <= task_choice;
    hand_index       <= hand_named;
    hand_silent_next <= silent_named;
    hand_flags       <= flags_named;
    reserved_index   <= reserved_named;
    free_index       <= free_named;
    idle_count       <= rst || sequencer != IDLE || idle_act ? 2'd0 : idle_count == 2'd2 ? 2'd2 : idle_count + 2'd1;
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
    if ((state[work_context] == ACTIVE || state[work_context] == CONVERGED) && !capturing[work_context] &&
        over_bound && !overdue[work_context]) begin
      check_overrun = state[work_context] == ACTIVE && two_others(overdue_held, work_context);
      check_late    = !check_overrun;
    end
    if (check_overrun)
      check_flags[FLAG_OVERRUN] = 1'b1;
    if (state[work_context] == ACTIVE || state[work_context] == RESERVED) begin
      if (host[work_context] && settled[work_context] && marker_gap[work_context])
        check_flags[FLAG_MARKER] = 1'b1;
      if (state[work_context] == ACTIVE && host[work_context] && !capturing[work_context] &&
          !marker_complete[work_context] && over_timeout)
        check_flags[FLAG_MARKER] = 1'b1;
      if (check_receive && check_cut[work_context] && host[work_context] && !marker_complete[work_context])
        check_flags[FLAG_RESET] = 1'b1;
    end
    if (state[work_context] == ACTIVE) begin
      if (check_engine && busy_count[work_context] != '0)
        check_flags[FLAG_RESET] = 1'b1;
      if (check_camera && capturing[work_context])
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
  // convergence write three steps after they read.
  logic [3:0] hand_word;
  logic [2:0] mark_flags;

  // flags west, at and east for the row written at the next step
  always_ff @(posedge clk)
    case (step)
      6'd2:    mark_flags <= {commit_flags[FLAG_NE], commit_flags[FLAG_N], commit_flags[FLAG_NW]};
      6'd3:    mark_flags <= {commit_flags[FLAG_E], 1'b0, commit_flags[FLAG_W]};
      default: mark_flags <= {commit_flags[FLAG_SE], commit_flags[FLAG_S], commit_flags[FLAG_SW]};
    endcase

  logic [4:0] read_row, write_row;
  logic       tile_row_read, dirty_row_read, record_write_late;

  // Rows as counters: loaded at the step before their first use, then
  // counting up a row a clock (in a dispatch a row every three clocks).
  always_ff @(posedge clk) begin
    if (step == '0)
      read_row <= sequencer == SCAN_ROWS ? 5'd0 : work_row - 5'd1;
    else if (sequencer != DISPATCH || step == 6'd3 || step == 6'd6)
      read_row <= read_row + 5'd1;
    if (sequencer == DISPATCH)
      write_row <= work_row;
    else if (step == 6'd2)
      write_row <= sequencer == START_ROWS ? 5'd0 : work_row - 5'd1;
    else
      write_row <= write_row + 5'd1;
  end

  always_comb begin
    tile_row_read     = sequencer == SCAN_ROWS || sequencer == DISPATCH || (sequencer == COMMIT && step < 6'd4);
    dirty_row_read    = sequencer == SCAN_ROWS || sequencer == DISPATCH || sequencer == COMMIT;
    record_write_late = sequencer == COMMIT || sequencer == CONVERGE;

    tile_read_address  = tile_row_read ? row_address(work_context, read_row) :
                         record_address(record_slot, sequencer != HAND_STREAM ? step[3:0] :
                                                     hand_word == STATUS_LAST ? WORD_PROCESSING : hand_word);
    dirty_read_address = dirty_row_read ? row_address(work_context, read_row) : free_address(free_head[4:0]);
    if (sequencer == SCAN_ROWS && scan_outside) begin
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
    issue_cancel    = 1'b0;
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

    buffer_take      = 1'b0;
    buffer_give      = 1'b0;
    dma_commit_ready = 1'b0;
    check_start      = 1'b0;

    case (sequencer)
      // free list, outside rows (record slot 7 at reset)
      INIT: begin
        sequencer_dirty_write   = 1'b1;
        sequencer_dirty_address = step == 6'd32 ? DIRTY_OUTSIDE : free_address(step[4:0]);
        sequencer_dirty_id      = step[4:0];
        field_write             = 1'b1;
        tile_write              = step == 6'(TILE_OUTSIDE_WORD);
      end

      // a commit may have become valid during the flush since the choice
      IDLE:
        if (idle_act)
          case (idle_task)
            TASK_FLUSH_END: issue_flush_end = !dma_commit_valid;
            TASK_COMMIT:    dma_commit_ready = 1'b1;
            TASK_CHECK:     check_start = 1'b1;
            default: ;
          endcase

      CANCEL:
        issue_cancel = 1'b1;

      // value holds the time of the clock before
      END_TIME: begin
        issue_end     = 1'b1;
        issue_abandon = end_flags != '0;
        issue_flags   = end_flags;
        tile_write    = 1'b1;
      end

      START_BUFFERS:
        buffer_take = step < 6'(buffers_needed);

      START_ROWS: begin
        row_write             = step >= 6'd3;
        tile_write            = step >= 6'd3;
        sequencer_dirty_write = step >= 6'd3;
      end

      RECORD: begin
        field_write = 1'b1;
        tile_write  = 1'b1;
      end

      ANSWER:
        if (!start_dropping && step == '0) begin
          issue_table    = 1'b1;
          issue_allocate = 1'b1;
        end

      RESERVE: begin
        buffer_take = step == 6'd9;
        if (step == 6'(WORD_FRAME)) begin
          issue_table   = 1'b1;
          issue_reserve = 1'b1;
          field_write   = 1'b1;
          tile_write    = 1'b1;
        end
      end

      COMMIT:
        if (!commit_live) begin
          issue_busy_down = 1'b1;
        end else begin
          // marks west of, at and east of the column in rows r - 1, r, r + 1
          case (step)
            6'd3: sequencer_dirty_write = row_above;
            6'd4: begin
              sequencer_dirty_write = 1'b1;
              row_write             = 1'b1;
              tile_write            = 1'b1;
            end
            6'd5: sequencer_dirty_write = row_below;
            default: ;
          endcase
          // words 5 to 9 (passes, tiles, visits, revisits, overflows) with
          // their addends
          tile_write      = tile_write || step >= 6'(WORD_PASSES) + 6'd3;
          alu_sum         = 1'b1;
          issue_busy_down = step == 6'd12;
        end

      DISPATCH:
        if (step == 6'd7) begin
          row_write             = 1'b1;
          tile_write            = 1'b1;
          sequencer_dirty_write = 1'b1;
          issue_busy_up         = 1'b1;
        end

      // age = time - last pixel from step 13, held for its write at 14
      CONVERGE: begin
        alu_age  = 1'b1;
        alu_hold = step == 6'd12;
        if (step == 6'd14) begin
          tile_write     = 1'b1;
          issue_converge = 1'b1;
          issue_overdue  = over_bound && !overdue[work_context];
        end
      end

      // the decision of step 14 is applied at 15
      CHECK: begin
        alu_age = 1'b1;
        if (step == 6'd15) begin
          issue_overdue = check_late_held;
          issue_abandon = check_flags_held != '0;
          issue_flags   = check_flags_held;
        end
      end

      HAND_FREE:
        if (!hand_drop)
          case (step)
            6'd0: begin
              buffer_give    = give_mask;
              buffer_give_id = hand_mask;
            end
            6'd1: begin
              buffer_give    = give_mask && report_status_only;
              buffer_give_id = report_buffer;
            end
            6'd2: begin
              buffer_give    = give_marker;
              buffer_give_id = hand_marker;
            end
            6'd3: issue_free = 1'b1;
            default: ;
          endcase

      default: ;
    endcase

    if (buffer_give) begin
      sequencer_dirty_write   = 1'b1;
      sequencer_dirty_address = free_address(free_tail[4:0]);
      sequencer_dirty_id      = buffer_give_id;
    end
    tile_write_address = row_write ? row_address(work_context, write_row) :
                         record_address(record_slot, record_write_late ? step[3:0] - 4'd3 : step[3:0]);
  end

  // row data: start of frame, commit, dispatch; dirty data: start of frame (0), commit, dispatch
  always_comb begin
    tile_row_data   = sequencer == COMMIT   ? {tile_data[31:16] & ~column_bit, tile_data[15:0] | column_bit} :
                      sequencer == DISPATCH ? {tile_data[31:16] | column_bit, tile_data[15:0]} :
                                              {16'd0, ~start_column_mask};
    tile_write_data = row_write ? tile_row_data : field_write ? record_field : value;
    sequencer_dirty_data = sequencer == DISPATCH ? dirty_data & ~column_bit :
                           sequencer == COMMIT   ? dirty_data | (mark_flags[0] ? west_bit : '0) |
                                                   (mark_flags[1] ? column_bit : '0) | (mark_flags[2] ? east_bit : '0) :
                                                   '0;
  end

  assign commit_taken = dma_commit_valid && dma_commit_ready;
  assign job_taken    = dma_job_valid && dma_job_ready;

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
      here_near     <= below_near;
      here_row      <= below_row;
      here_gated    <= below_gated;
      below_gated   <= 6'(tag_row[1]) < gated_rows;
      below_row     <= tag_row[1];
      below_real    <= !tag_outside[1];
      below_visited <= tile_data[15:0];
      below_busy    <= tile_data[31:16];
      below_dirty   <= dirty_data;
      below_near    <= spread(tile_data[31:16]);
    end

    tested           <= sequencer == SCAN_ROWS && testing;
    tested_last      <= 6'(here_row) + 6'd1 == work_rows;
    tested_row       <= here_row;
    tested_class     <= row_class;
    tested_first     <= first_mask;
    tested_free      <= free_mask;
    tested_dirty     <= dirty_mask;
    tested_unvisited <= ~here_visited != '0;

    encoded           <= sequencer == SCAN_ROWS && tested;
    encoded_last      <= tested_last;
    encoded_row       <= tested_row;
    encoded_class     <= tested_class;
    encoded_first     <= lowest(tested_first);
    encoded_free      <= lowest(tested_free);
    encoded_dirty     <= lowest(tested_dirty);
    encoded_unvisited <= tested_unvisited;

    // the outside row is read at step 0 and at step rows + 1, the last read
    scan_outside <= sequencer == SCAN_SETUP || step == work_rows;
    if (sequencer == SCAN_SETUP)
      scan_issuing <= 1'b1;
    else if (scan_outside && step != '0)
      scan_issuing <= 1'b0;

    if (sequencer == SCAN_SETUP) begin
      below_real     <= 1'b0;
      found_class    <= '0;
      unvisited_seen <= 1'b0;
    end else if (sequencer == SCAN_ROWS && encoded) begin
      if (encoded_class > found_class) begin
        found_class  <= encoded_class;
        found_row    <= encoded_row;
        found_column <= encoded_column;
      end
      if (encoded_unvisited)
        unvisited_seen <= 1'b1;
    end
  end

  // sequencer steps
  always_ff @(posedge clk) begin
    frame_accept  <= 1'b0;
    frame_drop    <= 1'b0;
    frame_started <= frame_start && !rst;
    frame_dropped <= 1'b0;

    if (frame_start)
      start_request <= 1'b1;
    if (frame_end) begin
      end_pending <= 1'b1;
      end_context <= frame_end_context;
      end_flags   <= frame_end_flags;
    end
    if (tick)
      check_pending <= 1'b1;
    if (tick || line_done || command_flush_end)
      work_changed <= 1'b1;

    if (rst) begin
      sequencer         <= INIT;
      step              <= '0;
      record_slot       <= 3'd7;
      start_request     <= 1'b0;
      end_pending       <= 1'b0;
      check_pending     <= 1'b0;
      work_changed      <= 1'b0;
      drop_pending      <= 1'b0;
      reservation_stale <= 1'b0;
      dma_job_valid     <= 1'b0;
      report_valid      <= 1'b0;
    end else begin
      step <= step + 6'd1;

      case (sequencer)
        INIT:
          if (step == 6'd32)
            sequencer <= IDLE;

        IDLE: begin
          step <= '0;
          if (idle_act)
            case (idle_task)
              TASK_END: begin
                work_context <= end_context;
                record_slot  <= {1'b0, end_context};
                step         <= 6'(WORD_LAST_PIXEL);
                sequencer    <= END_TIME;
              end
              TASK_START: begin
                record_slot <= {1'b0, reserved_index};
                step        <= 6'(WORD_FRAME);
                sequencer   <= START_CONTEXT;
              end
              TASK_COMMIT: begin
                record_slot      <= {1'b0, dma_commit.context_id};
                work_context     <= dma_commit.context_id;
                work_row         <= dma_commit.tile.row;
                work_column      <= dma_commit.tile.column;
                commit_flags     <= dma_commit.flags;
                commit_passes    <= dma_commit.passes;
                commit_overflows <= dma_commit.overflows;
                commit_live      <= state[dma_commit.context_id] == ACTIVE;
                work_rows        <= tile_rows[dma_commit.context_id];
                sequencer        <= COMMIT;
              end
              TASK_DROP_REPORT: begin
                hand_drop   <= 1'b1;
                hand_silent <= 1'b0;
                record_slot <= DROP_SLOT;
                step        <= 6'd1;
                sequencer   <= HAND_FIELDS;
              end
              // a cancelled reservation leaves without a report
              TASK_RETIRE: begin
                hand_drop     <= 1'b0;
                hand_silent   <= hand_silent_next;
                work_context  <= hand_index;
                record_slot   <= {1'b0, hand_index};
                record_flags  <= hand_flags;
                record_last   <= WORD_FLAGS;
                record_return <= HAND_FIELDS;
                step          <= 6'(hand_silent_next);
                sequencer     <= hand_silent_next ? HAND_FIELDS : RECORD;
              end
              TASK_CANCEL: begin
                work_context <= reserved_index;
                sequencer    <= CANCEL;
              end
              TASK_RESERVE: begin
                record_slot  <= {1'b0, free_index};
                work_context <= free_index;
                step         <= 6'd9;
                sequencer    <= RESERVE;
              end
              TASK_CHECK: begin
                check_pending <= 1'b0;
                check_engine  <= engine_pending;
                check_camera  <= camera_pending;
                check_receive <= receive_pending;
                check_cut     <= receive_cut;
                record_slot   <= '0;
                work_context  <= '0;
                step          <= 6'(WORD_LAST_PIXEL);
                sequencer     <= CHECK;
              end
              TASK_SCAN: begin
                work_changed <= 1'b0;
                scanned      <= '0;
                sequencer    <= SCAN_PICK;
              end
              default: ;
            endcase
        end

        END_TIME: begin
          if (!frame_end)
            end_pending <= 1'b0;
          sequencer <= IDLE;
        end

        CANCEL: begin
          reservation_stale <= 1'b0;
          sequencer         <= IDLE;
        end

        // Start of frame: context, buffers, tile rows and record, then the
        // answer, so the copy of the registers holds for all of it. The
        // context is chosen at step 12 and taken at 13.
        START_CONTEXT:
          if (step == 6'(WORD_FRAME)) begin
            start_reserved <= reserved_contexts != '0 && start_marker_mode == MARKER_HOST;
            buffers_needed <= start_marker_mode == MARKER_HOST && reserved_contexts == '0 ? 2'd3 : 2'd2;
            buffers_last   <= start_marker_mode == MARKER_HOST && reserved_contexts == '0 ? 3'd4 : 3'd3;
            start_bad      <= start_geometry_bad;
            // the flags of a dropped frame; a started frame's flags word is
            // written again at its hand-off
            record_flags   <= start_geometry_bad ? 9'(1 << FLAG_GEOMETRY) : 9'(1 << FLAG_DROPPED);
            start_refused  <= start_geometry_bad ||
                              (free_contexts == '0 && !(reserved_contexts != '0 && start_marker_mode == MARKER_HOST)) ||
                              free_count < (start_marker_mode == MARKER_HOST && reserved_contexts == '0 ? 6'd3 : 6'd2);
            work_context   <= reserved_contexts != '0 && start_marker_mode == MARKER_HOST ? reserved_index : free_index;
            if (reserved_contexts != '0 && start_marker_mode != MARKER_HOST)
              reservation_stale <= 1'b1;
          end else begin
            step      <= '0;
            sequencer <= start_refused ? DROP : START_BUFFERS;
          end

        // buffer ids arrive two clocks after their reads
        START_BUFFERS: begin
          if (step == 6'd0 && start_reserved)
            start_marker <= tile_data[30:26];
          case (step)
            6'd2:    start_mask   <= dirty_id;
            6'd3:    start_result <= dirty_id;
            6'd4:    start_marker <= dirty_id;
            default: ;
          endcase
          if (step == 6'(buffers_last)) begin
            record_tiles <= '0;
            rows_left    <= start_rows;
            step         <= '0;
            sequencer    <= START_ROWS;
          end
        end

        START_ROWS: begin
          if (step[5:2] != '0 || step[1:0] == 2'd3) begin
            if (rows_left != '0)
              record_tiles <= record_tiles + 10'(start_columns);
            rows_left <= rows_left - 6'(rows_left != '0);
          end
          if (step == 6'd34) begin
            record_slot    <= {1'b0, work_context};
            record_last    <= WORD_FRAME;
            record_return  <= ANSWER;
            start_dropping <= 1'b0;
            step           <= '0;
            sequencer      <= RECORD;
          end
        end

        // A frame without a context, buffers or a valid geometry. A
        // reservation it does not take is stale.
        DROP: begin
          start_dropping <= 1'b1;
          step           <= '0;
          if (reserved_contexts != '0)
            reservation_stale <= 1'b1;
          if (drop_pending) begin
            sequencer <= ANSWER;
          end else begin
            drop_pending  <= 1'b1;
            record_slot   <= DROP_SLOT;
            record_tiles  <= '0;
            record_last   <= WORD_FRAME;
            record_return <= ANSWER;
            sequencer     <= RECORD;
          end
        end

        RECORD:
          if (step == 6'(record_last)) begin
            step      <= 6'(record_return == HAND_FIELDS);
            sequencer <= record_return;
          end

        // The copy of the registers is released a clock after the answer,
        // when the context table takes it.
        ANSWER:
          if (step == '0) begin
            frame_accept   <= !start_dropping;
            frame_drop     <= start_dropping;
            frame_dropped  <= start_dropping && !start_bad;
            accept_context <= work_context;
            accept_buffer  <= start_mask;
          end else begin
            start_request <= 1'b0;
            work_changed  <= 1'b1;
            sequencer     <= IDLE;
          end

        RESERVE: begin
          if (step == 6'd11)
            start_marker <= dirty_id;
          if (step == 6'(WORD_FRAME))
            sequencer <= IDLE;
        end

        // commit: visited, dirty marks and busy in the rows, then the sums
        COMMIT: begin
          if (step == 6'd4)
            was_visited <= tile_data[{1'b0, work_column}];
          case (step)
            6'd6:    addend <= 16'(commit_passes);
            6'd7:    addend <= '0;
            6'd8:    addend <= 16'd1;
            6'd9:    addend <= 16'(was_visited);
            default: addend <= commit_overflows;
          endcase
          if (!commit_live || step == 6'd12) begin
            work_changed <= 1'b1;
            sequencer    <= IDLE;
          end
        end

        // Dispatch round, one context at a time, timely frames first. The
        // pick is registered, so it is taken at the second clock.
        SCAN_PICK:
          if (step != '0) begin
            step <= '0;
            if (scan_choice == '0) begin
              sequencer <= IDLE;
            end else begin
              record_slot  <= {1'b0, index_of(scan_choice)};
              work_context <= index_of(scan_choice);
              scanned      <= scanned | scan_choice;
              sequencer    <= SCAN_SETUP;
            end
          end

        // Tile rows whose lines are in: all once captured, else the mask
        // lines, and in host-marker mode no more than the marker lines.
        SCAN_SETUP:
          if (step == 6'd0) begin
            logic [11:0] lines;
            lines            = marker_lines[work_context];
            work_rows        <= tile_rows[work_context];
            scan_all_in      <= marker_complete[work_context];
            mask_rows        <= !capturing[work_context] || capture_complete ? 6'd63 : capture_rows;
            marker_rows      <= marker_complete[work_context] ? 6'd63 : !settled[work_context] || lines == '0 ? 6'd0 :
                                lines[11:6] - 6'(lines[5:0] == '0);
          end else begin
            gated_rows <= mask_rows < marker_rows ? mask_rows : marker_rows;
            step       <= '0;
            sequencer  <= SCAN_ROWS;
          end

        SCAN_ROWS:
          if (encoded && (encoded_last || encoded_class == 2'd3))
            sequencer <= SCAN_END;

        // A frame with nothing left to do has converged: every tile
        // visited, none dirty (a dirty tile is a candidate) or busy.
        SCAN_END: begin
          step <= '0;
          if (engine_found && found_class != '0) begin
            dma_job_engine <= engine_pick;
            work_row       <= found_row;
            work_column    <= found_column;
            sequencer      <= DISPATCH;
          end else if (found_class == '0 && !unvisited_seen && scan_all_in && state[work_context] == ACTIVE &&
                       !capturing[work_context] && busy_count[work_context] == '0) begin
            step      <= 6'(WORD_LAST_PIXEL);
            sequencer <= CONVERGE;
          end else begin
            sequencer <= SCAN_PICK;
          end
        end

        // halo sources from the visited bits, NW first
        DISPATCH: begin
          // rows r - 1, r and r + 1 picked in turn, from step 4
          neighbour_index <= neighbour_index == 2'd2 || step < 6'd4 ? 2'd0 : neighbour_index + 2'd1;
          extract_index   <= neighbour_index == 2'd2 || step < 6'd4 ? 5'(work_column) : extract_index + 5'd1;
          if (step >= 6'd4)
            dma_job_from_result <= {row_neighbour && !(step < 6'd7 && !row_above) && !(step >= 6'd10 && !row_below),
                                    dma_job_from_result[8:1]};
          if (step == 6'd12) begin
            dma_job_valid   <= 1'b1;
            dma_job_context <= work_context;
            dma_job_tile    <= '{row: work_row, column: work_column};
            sequencer       <= OFFER;
          end
        end

        // A job still offered when the engines are reset is withdrawn. Its
        // frame has a busy tile, so the check pass abandons it, and the
        // flush clears its count.
        OFFER:
          if (job_taken || flushing) begin
            dma_job_valid <= 1'b0;
            work_changed  <= 1'b1;
            sequencer     <= IDLE;
          end

        CONVERGE:
          if (step == 6'd14) begin
            work_changed <= 1'b1;
            sequencer    <= IDLE;
          end

        CHECK: begin
          check_flags_held <= check_flags;
          check_late_held  <= check_late;
          if (step == 6'd15) begin
            step         <= 6'(WORD_LAST_PIXEL);
            record_slot  <= {1'b0, work_context + 2'd1};
            work_context <= work_context + 2'd1;
            if (work_context == 2'(CONTEXTS - 1)) begin
              work_changed <= 1'b1;
              sequencer    <= IDLE;
            end
          end
        end

        // Hand-off fields: words 1 to 12, then word 0 at step 16, each seen
        // two clocks after its read. Word 0 comes last because the flags may
        // have been written just before.
        HAND_FIELDS: begin
          case (step)
            6'd18: report_status_only     <= (tile_data[8:0] & ~9'(1 << FLAG_OVERDUE)) != '0;
            6'd3:  report_width           <= tile_data[11:0];
            6'd4:  report_height          <= tile_data[11:0];
            6'd6:  report_residue         <= tile_data[0];
            6'd12: report_last_pixel_time <= tile_data;
            6'd14: begin
              report_number <= tile_data[15:0];
              report_buffer <= tile_data[20:16];
              hand_mask     <= tile_data[25:21];
              hand_marker   <= tile_data[30:26];
            end
            default: ;
          endcase
          hand_word   <= '0;
          give_mask   <= started[work_context];
          give_marker <= host[work_context];
          if (step == 6'd18) begin
            step      <= '0;
            sequencer <= hand_silent ? HAND_FREE : HAND_STREAM;
          end
        end

        // a word read, then offered until taken
        HAND_STREAM:
          if (step == 6'd2) begin
            report_valid       <= 1'b1;
            report_status_word <= tile_data;
            report_status_last <= hand_word == STATUS_LAST;
          end else if (step == 6'd3) begin
            step <= step;
            if (report_valid && report_ready) begin
              report_valid <= 1'b0;
              step         <= '0;
              hand_word    <= hand_word + 4'd1;
              if (hand_word == STATUS_LAST)
                sequencer <= HAND_FREE;
            end
          end

        HAND_FREE:
          if (hand_drop) begin
            drop_pending <= 1'b0;
            sequencer    <= IDLE;
          end else if (step == 6'd3) begin
            work_changed <= 1'b1;
            sequencer    <= IDLE;
          end

        default:
          sequencer <= IDLE;
      endcase
    end
  end

`ifndef SYNTHESIS
  // simulation checks
  always_ff @(posedge clk)
    if (!rst) begin
      for (int c = 0; c < CONTEXTS; c++)
        assert (!(command_busy_down && command_context == 2'(c) && busy_count[c] == '0))
          else $error("busy count of context %0d below zero", c);
      for (int e = 0; e < ENGINES; e++)
        assert (!(commit_taken && dma_commit_engine == 3'(e) && held[e] == '0))
          else $error("commit from engine %0d, which holds no job", e);
      assert (!(dma_job_valid && held[dma_job_engine] == 2'd2))
        else $error("job offered to an engine that holds two");
      assert (!(buffer_take && free_count == '0)) else $error("buffer taken from an empty free list");
      assert (!((buffer_give || release_push) && free_count == 6'd32)) else $error("free list overfull");
      assert (!(buffer_release && release_pending && !release_push))
        else $error("buffer release lost behind another");
      assert (!(frame_start && start_request)) else $error("frame start before the last one was answered");
      assert (!(line_done && !(capture_active && capture_context == line_done_context)))
        else $error("line of a context that is not being captured");
      assert (!(sequencer == COMMIT && commit_live && step == 6'd4 && !tile_data[16 + {1'b0, work_column}]))
        else $error("commit of a tile that is not busy");
    end
`endif

endmodule
