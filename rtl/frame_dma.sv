// Tile DMA between the memory arbiter and the six engine slots.
// Jobs from the scheduler wait in a two-entry table per engine. The oldest
// unloaded job of an engine is sent to its job port and loaded line by line:
// both channels fetch region lines into slots (dma_channel), and the stream
// turns slot words into region words for the engine (dma_stream). The engine's
// store beats are collected into line slots (dma_collect) and written back by
// the channels, and when every line of the tile is acknowledged the engine's
// completion record goes to the scheduler as the commit of its oldest job.
// An engine reset halts new work, lets every SDRAM transfer finish, and then
// drops every job.
module frame_dma
  import mr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        engine_reset,

  // jobs from the scheduler
  input  logic        dma_job_valid,
  output logic        dma_job_ready,
  input  logic [2:0]  dma_job_engine,
  input  context_id_t dma_job_context,
  input  tile_id_t    dma_job_tile,
  input  logic [8:0]  dma_job_from_result,
  output logic [ENGINES-1:0] engine_available,

  // commits to the scheduler
  output logic        dma_commit_valid,
  input  logic        dma_commit_ready,
  output completion_t dma_commit,
  output logic [2:0]  dma_commit_engine,
  output logic [3:0]  context_transfers [CONTEXTS],

  // context table
  input  logic [11:0] context_width              [CONTEXTS],
  input  logic [11:0] context_height             [CONTEXTS],
  input  logic [1:0]  context_marker_mode        [CONTEXTS],
  input  logic [7:0]  context_marker_offset      [CONTEXTS],
  input  logic        context_output_mode        [CONTEXTS],
  input  buffer_id_t  context_mask_buffer        [CONTEXTS],
  input  buffer_id_t  context_result_buffer      [CONTEXTS],
  input  buffer_id_t  context_host_marker_buffer [CONTEXTS],

  // engine slots
  output logic        engine_job_valid   [ENGINES],
  input  logic        engine_job_ready   [ENGINES],
  output job_t        engine_job         [ENGINES],
  output logic        engine_load_valid  [ENGINES],
  input  logic        engine_load_ready  [ENGINES],
  output logic [35:0] engine_load_data   [ENGINES],
  input  logic        engine_store_valid [ENGINES],
  output logic        engine_store_ready [ENGINES],
  input  logic [31:0] engine_store_data  [ENGINES],
  input  logic        engine_done_valid  [ENGINES],
  output logic        engine_done_ready  [ENGINES],
  input  completion_t engine_done        [ENGINES],

  // memory arbiter, client 3, one port per channel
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
  input  logic        wr_done    [2]
);

  localparam int TILE_LINES = TILE_HEIGHT;

  // job table, two entries per engine in acceptance order
  logic        entry_valid       [ENGINES][2];
  context_id_t entry_context     [ENGINES][2];
  tile_id_t    entry_tile        [ENGINES][2];
  logic [8:0]  entry_from_result [ENGINES][2];
  logic        head       [ENGINES];
  logic [1:0]  job_count  [ENGINES];
  logic [1:0]  load_index [ENGINES];
  logic        load_running [ENGINES];
  logic        load_start   [ENGINES];
  logic        store_start  [ENGINES];
  logic        job_pending  [ENGINES];
  logic [6:0]  lines_acked  [ENGINES];
  logic        lines_done   [ENGINES];

  // unit connections
  logic        load_finished [ENGINES];
  context_id_t load_context [ENGINES];
  tile_id_t    load_tile [ENGINES];
  logic [8:0]  load_from_result [ENGINES];
  logic        store_active [ENGINES];
  context_id_t store_context [ENGINES];
  tile_id_t    store_tile [ENGINES];
  logic        store_residue [ENGINES];
  logic        line_ready [2][ENGINES];
  logic        line_release [2][ENGINES];
  logic [8:0]  slot_read_address;
  logic [35:0] slot_mask [2];
  logic [35:0] slot_source [2];
  logic        store_space [2][ENGINES];
  logic        store_line_done [2][ENGINES];
  logic [8:0]  store_write_address [2];
  logic [3:0]  store_write_lanes [2];
  logic [35:0] store_write_data [2];
  logic        store_acked [2][ENGINES];
  logic        store_skipped [2][ENGINES];
  logic        channel_idle [2];
  logic        stream_idle, collect_idle;
  logic        stream_load_valid [ENGINES];

  // The context table is copied into registers here, so the scheduler's
  // table meets no logic on its way in. The copy is a clock behind, and a
  // context is set up long before its first job.
  logic [11:0] table_width              [CONTEXTS];
  logic [11:0] table_height             [CONTEXTS];
  logic [1:0]  table_marker_mode        [CONTEXTS];
  logic [7:0]  table_marker_offset      [CONTEXTS];
  logic        table_output_mode        [CONTEXTS];
  buffer_id_t  table_mask_buffer        [CONTEXTS];
  buffer_id_t  table_result_buffer      [CONTEXTS];
  buffer_id_t  table_host_marker_buffer [CONTEXTS];

  always_ff @(posedge clk) begin
    table_width              <= context_width;
    table_height             <= context_height;
    table_marker_mode        <= context_marker_mode;
    table_marker_offset      <= context_marker_offset;
    table_output_mode        <= context_output_mode;
    table_mask_buffer        <= context_mask_buffer;
    table_result_buffer      <= context_result_buffer;
    table_host_marker_buffer <= context_host_marker_buffer;
  end

  // Geometry of each context, derived once: words a line (the width rounded
  // up to whole words) and the byte lanes of the last word.
  logic [9:0]  context_words      [CONTEXTS];
  logic [3:0]  context_last_lanes [CONTEXTS];

  always_ff @(posedge clk)
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      context_words[context_index]      <= table_width[context_index][11:2] +
                                           10'(table_width[context_index][1:0] != 2'd0);
      context_last_lanes[context_index] <= table_width[context_index][1:0] == 2'd0 ? 4'hF :
                                           (4'd1 << table_width[context_index][1:0]) - 4'd1;
    end

  logic [ENGINES-1:0] retire;
  logic        hold_valid;
  logic [2:0]  hold_engine;
  context_id_t hold_context;
  tile_id_t    hold_tile;
  logic [8:0]  hold_from_result;

  // flush after an engine reset
  logic flushing, flushed, clear;
  logic commit_picking, commit_taking;

  // The units' idle flags are registered and their halt takes a clock, so
  // they are looked at only from the fourth clock of a flush on.
  logic [1:0] flush_age;

  always_ff @(posedge clk) begin
    if (rst) begin
      flushing  <= 1'b0;
      flushed   <= 1'b0;
      clear     <= 1'b0;
      flush_age <= '0;
    end else begin
      clear <= 1'b0;
      if (flushing && flush_age != 2'd3)
        flush_age <= flush_age + 1'b1;
      if (engine_reset && !flushing) begin
        flushing  <= 1'b1;
        flushed   <= 1'b0;
        flush_age <= '0;
      end else if (flushing && !flushed) begin
        if (flush_age == 2'd3 && channel_idle[0] && channel_idle[1] && stream_idle && collect_idle &&
            !commit_picking && !commit_taking && !clear) begin
          clear   <= 1'b1;
          flushed <= 1'b1;
        end
      end else if (flushing && flushed && !engine_reset) begin
        flushing <= 1'b0;
        flushed  <= 1'b0;
      end
    end
  end

  // A copy of flushing for each load queue of the stream, because the queues
  // sit by their engines across the die and one register's route to all six
  // took 4.7 ns. keep stops synthesis from merging the copies back into one.
  logic queue_halt [ENGINES];

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_queue_halt
    (* keep *) always_ff @(posedge clk)
      if (rst)
        queue_halt[engine] <= 1'b0;
      else if (engine_reset && !flushing)
        queue_halt[engine] <= 1'b1;
      else if (flushing && flushed && !engine_reset)
        queue_halt[engine] <= 1'b0;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    for (int engine = 0; engine < ENGINES; engine++)
      assert (queue_halt[engine] == flushing)
        else $error("queue %0d: halt copy differs from flushing", engine);
`endif

  // Job fields seen by the units, registered: they hold for a whole load or
  // store, and the units are placed apart from the job table.
  always_ff @(posedge clk)
    for (int engine = 0; engine < ENGINES; engine++) begin
      load_context[engine]     <= entry_context[engine][head[engine] ^ load_index[engine][0]];
      load_tile[engine]        <= entry_tile[engine][head[engine] ^ load_index[engine][0]];
      load_from_result[engine] <= entry_from_result[engine][head[engine] ^ load_index[engine][0]];
      store_context[engine]    <= entry_context[engine][head[engine]];
      store_tile[engine]       <= entry_tile[engine][head[engine]];
      store_residue[engine]    <= table_output_mode[entry_context[engine][head[engine]]];
    end

  always_ff @(posedge clk)
    for (int engine = 0; engine < ENGINES; engine++)
      if (rst)
        store_active[engine] <= 1'b0;
      else
        store_active[engine] <= !clear && job_count[engine] != '0 && load_index[engine] != '0 &&
                                !retire[engine];

  // A job is taken into a holding register and enters its engine's table
  // from the second clock on, when there is room; a job for an engine number
  // above five is dropped. Whether the held job fits is a register, which
  // has nothing to say in the clock after the handshake.
  logic        hold_move, hold_fits, hold_none;
  logic [ENGINES-1:0] accepted;

  // room per engine in the next clock, and the held job's engine decoded
  logic [ENGINES-1:0] room_next, hold_target;

  always_comb
    for (int engine = 0; engine < ENGINES; engine++)
      hold_target[engine] = hold_engine == 3'(engine);

  always_comb begin
    hold_move = hold_valid && !flushing && hold_fits;
    accepted  = hold_move ? hold_target : '0;
    for (int engine = 0; engine < ENGINES; engine++)
      room_next[engine] = 2'(job_count[engine]) + 2'(accepted[engine]) - 2'(retire[engine]) != 2'd2;
  end

  always_ff @(posedge clk) begin
    hold_fits <= !(dma_job_valid && dma_job_ready) && (hold_none || |(hold_target & room_next));
  end

  // dma_job_ready and engine_available are registers holding what the next
  // state of the holding register, the job counts and the flush allows.
  // What dma_job_valid and dma_job_engine decide is prepared for both cases
  // and chosen through late_select, and engine_reset is applied after it, so
  // each of them meets two LUTs at most.
  logic               open_next;
  logic [ENGINES-1:0] count_empty, count_single;
  logic               hold_stays;

  // A retirement never meets an empty count, so the next count is empty
  // only without an acceptance, from a count of 0, or of 1 with a
  // retirement.
  always_comb begin
    // no flush in the next clock, engine_reset aside
    open_next  = !flushing || flushed;
    hold_stays = !clear && hold_valid && !hold_move;
    for (int engine = 0; engine < ENGINES; engine++) begin
      count_empty[engine]  = !accepted[engine] && (job_count[engine] == 2'd0 ||
                                                   (job_count[engine] == 2'd1 && retire[engine]));
      count_single[engine] = accepted[engine] ? job_count[engine] == 2'(retire[engine])
                                              : job_count[engine] == 2'd1 + 2'(retire[engine]);
    end
  end

  logic [1:0] offer_next;

  // {empty holding register, hold valid}, with a job offered and without
  (* keep_hierarchy *)
  late_select #(.WIDTH(2)) job_select (
    .select    (dma_job_valid),
    .chosen    ({open_next && !(!clear && (dma_job_ready || hold_stays)), !clear && (dma_job_ready || hold_stays)}),
    .otherwise ({open_next && !hold_stays, hold_stays}),
    .result    (offer_next)
  );

  always_ff @(posedge clk)
    if (rst)
      hold_valid <= 1'b0;
    else
      hold_valid <= offer_next[0];

  // Port handshakes. These registers clear asynchronously, so that no port
  // offers or accepts a transfer in any clock of a reset, while the logic
  // behind them resets synchronously.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or posedge rst)
    if (rst)
      dma_job_ready <= 1'b0;
    else
      dma_job_ready <= offer_next[1] && !engine_reset;
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge clk)
    if (dma_job_valid && dma_job_ready) begin
      hold_none        <= dma_job_engine > 3'(ENGINES - 1);
      hold_engine      <= dma_job_engine;
      hold_context     <= dma_job_context;
      hold_tile        <= dma_job_tile;
      hold_from_result <= dma_job_from_result;
    end

  // An engine is available with no job, or with one and the holding
  // register not bound for it. It falls a clock after dma_job_ready when an
  // engine reset starts, when no job can be offered anyway.
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_available
    logic offered, held_here, available_next;

    assign offered   = dma_job_valid && dma_job_engine == 3'(engine);
    assign held_here = hold_stays && hold_target[engine];

    // With dma_job_ready high there is no flush and the holding register
    // is empty, so the choices are written with that in mind.
    logic room_kept;

    assign room_kept = count_empty[engine] || (count_single[engine] && !held_here);

    (* keep_hierarchy *)
    late_select offer_select (
      .select    (offered),
      .chosen    ((dma_job_ready && count_empty[engine]) || (!dma_job_ready && open_next && room_kept)),
      .otherwise (open_next && room_kept),
      .result    (available_next)
    );

    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge clk or posedge rst)
      if (rst)
        engine_available[engine] <= 1'b0;
      else
        engine_available[engine] <= available_next;
    /* verilator lint_on SYNCASYNCNET */
  end

  // commit: the oldest job of an engine is committed when every line of its
  // store is acknowledged and its completion record is there
  logic [ENGINES-1:0] commit_wanted;
  logic [2:0] commit_pick;
  logic       commit_found, commit_go;
  logic [2:0] commit_engine_q;

  // The pick is followed by a clock that pops the completion record into a
  // register, and the job retires in the clock after that if a record was
  // really there.
  completion_t taken_record;

  // The wanted flags are registered. A flag a clock late is harmless: a
  // pick holds the next one back until its record has left the register.
  always_ff @(posedge clk)
    for (int engine = 0; engine < ENGINES; engine++)
      if (rst)
        commit_wanted[engine] <= 1'b0;
      else
        commit_wanted[engine] <= store_active[engine] && lines_done[engine] && engine_done_valid[engine] &&
                                 !store_start[engine] && !retire[engine];

  always_comb begin
    commit_go = commit_found && !(flushing || commit_picking || commit_taking || dma_commit_valid);

  end

  /* verilator lint_off PINCONNECTEMPTY */
  dma_round_robin #(.WIDTH(ENGINES)) commit_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (commit_wanted),
    .advance (commit_go),
    .found   (commit_found),
    .grant   (),
    .index   (commit_pick)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_picking <= 1'b0;
      commit_taking  <= 1'b0;
    end else begin
      commit_picking <= commit_go;
      commit_taking  <= commit_picking;
    end
    if (commit_go)
      commit_engine_q <= commit_pick;
  end

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      dma_commit_valid <= 1'b0;
      for (int engine = 0; engine < ENGINES; engine++)
        engine_done_ready[engine] <= 1'b0;
    end else begin
      for (int engine = 0; engine < ENGINES; engine++)
        engine_done_ready[engine] <= commit_go && commit_pick == 3'(engine);
      if (|retire)
        dma_commit_valid <= 1'b1;
      else if (dma_commit_ready)
        dma_commit_valid <= 1'b0;
    end
  /* verilator lint_on SYNCASYNCNET */

  // the retiring engine, one-hot and registered like the record itself
  always_ff @(posedge clk)
    for (int engine = 0; engine < ENGINES; engine++)
      if (rst)
        retire[engine] <= 1'b0;
      else
        retire[engine] <= commit_picking && commit_engine_q == 3'(engine) && engine_done_valid[engine] && !flushing;

  // the record popped, chosen by the one-hot ready of the pop
  completion_t popped_record;

  always_comb begin
    popped_record = '0;
    for (int engine = 0; engine < ENGINES; engine++)
      if (engine_done_ready[engine])
        popped_record = popped_record | engine_done[engine];
  end

  always_ff @(posedge clk) begin
    taken_record <= popped_record;
    if (|retire) begin
      dma_commit        <= taken_record;
      dma_commit_engine <= commit_engine_q;
    end
  end

  // The job table takes the reset through a register of its own, so the
  // reset net meets no logic on its way in; the table leaves reset a clock
  // after the ports, before any job can reach it.
  logic table_rst;

  always_ff @(posedge clk)
    table_rst <= rst;

  // per-engine job state
  typedef struct packed {
    logic pending;
    logic valid;
  } job_port_t;

  // The start of a load is decided a clock ahead into a register, and
  // applied if no flush has begun meanwhile.
  logic [ENGINES-1:0] job_start, start_due;
  job_port_t          job_next [ENGINES];

  always_ff @(posedge clk)
    for (int engine = 0; engine < ENGINES; engine++)
      start_due[engine] <= !table_rst && !clear && !load_running[engine] && !flushing && !job_pending[engine] &&
                           !load_start[engine] && !job_start[engine] && load_index[engine] != job_count[engine];

  assign job_start = start_due & {ENGINES{!flushing}};

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      load_start[engine]  <= 1'b0;
      store_start[engine] <= 1'b0;

      if (table_rst || clear) begin
        head[engine]             <= 1'b0;
        job_count[engine]        <= '0;
        load_index[engine]       <= '0;
        load_running[engine]     <= 1'b0;
        job_pending[engine]      <= 1'b0;
        lines_acked[engine]      <= '0;
        lines_done[engine]       <= 1'b0;
        entry_valid[engine][0]   <= 1'b0;
        entry_valid[engine][1]   <= 1'b0;
      end else begin
        if (accepted[engine]) begin
          entry_valid[engine][head[engine] ^ job_count[engine][0]]       <= 1'b1;
          entry_context[engine][head[engine] ^ job_count[engine][0]]     <= hold_context;
          entry_tile[engine][head[engine] ^ job_count[engine][0]]        <= hold_tile;
          entry_from_result[engine][head[engine] ^ job_count[engine][0]] <= hold_from_result;
        end
        if (retire[engine])
          entry_valid[engine][head[engine]] <= 1'b0;
        job_count[engine] <= job_count[engine] + 2'(accepted[engine]) - 2'(retire[engine]);
        if (retire[engine])
          head[engine] <= !head[engine];

        // load of the oldest job not loaded yet
        if (job_start[engine]) begin
          load_running[engine] <= 1'b1;
          load_start[engine]   <= 1'b1;
          engine_job[engine]   <= '{context_id: entry_context[engine][head[engine] ^ load_index[engine][0]],
                                    tile: entry_tile[engine][head[engine] ^ load_index[engine][0]]};
        end
        job_pending[engine] <= job_next[engine].pending;
        if (load_finished[engine])
          load_running[engine] <= 1'b0;
        load_index[engine] <= load_index[engine] + 2'(load_finished[engine]) - 2'(retire[engine]);

        // Acknowledged lines of the oldest job. The all-done flag follows the
        // count a clock late, and is cleared with it at retirement.
        lines_done[engine] <= !retire[engine] && lines_acked[engine] == 7'(TILE_LINES);
        if (retire[engine]) begin
          lines_acked[engine] <= '0;
          store_start[engine] <= 1'b1;
        end else begin
          lines_acked[engine] <= lines_acked[engine] + 7'(store_acked[0][engine]) + 7'(store_acked[1][engine]) +
                                 7'(store_skipped[0][engine]) + 7'(store_skipped[1][engine]);
        end
      end
    end
  end

  // Engine ports are closed while flushing, so a load beat or job left in a
  // register never reaches an engine FIFO that has just come out of reset.
  // The job port is a register holding the pending job of the next clock
  // outside a flush, with the engine's ready applied through late_select.
  // The load port closes inside the stream.
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_job_port
    logic allowed;

    assign allowed = open_next && !clear;

    (* keep_hierarchy *)
    late_select #(.WIDTH($bits(job_port_t))) ready_select (
      .select    (engine_job_ready[engine]),
      .chosen    (job_port_t'{pending: job_start[engine] || (job_pending[engine] && !engine_job_valid[engine]),
                              valid: allowed && (job_start[engine] || (job_pending[engine] && !engine_job_valid[engine]))}),
      .otherwise (job_port_t'{pending: job_start[engine] || job_pending[engine],
                              valid: allowed && (job_start[engine] || job_pending[engine])}),
      .result    (job_next[engine])
    );

    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge clk or posedge rst)
      if (rst)
        engine_job_valid[engine] <= 1'b0;
      else
        engine_job_valid[engine] <= job_next[engine].valid && !engine_reset;
    /* verilator lint_on SYNCASYNCNET */
  end

  assign engine_load_valid = stream_load_valid;

  // Jobs held per context, counted in two registered steps: per engine,
  // then over the engines. No SDRAM transfer outlives its job's entry.
  logic [1:0] engine_held [CONTEXTS][ENGINES];
  logic       hold_held   [CONTEXTS];

  always_ff @(posedge clk)
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      hold_held[context_index] <= hold_valid && hold_context == 2'(context_index);
      for (int engine = 0; engine < ENGINES; engine++)
        engine_held[context_index][engine] <=
          2'(entry_valid[engine][0] && entry_context[engine][0] == 2'(context_index)) +
          2'(entry_valid[engine][1] && entry_context[engine][1] == 2'(context_index));
    end

  always_ff @(posedge clk)
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      logic [3:0] held;
      held = 4'(hold_held[context_index]);
      for (int engine = 0; engine < ENGINES; engine++)
        held = held + 4'(engine_held[context_index][engine]);
      if (rst)
        context_transfers[context_index] <= '0;
      else
        context_transfers[context_index] <= held;
    end

  // channels
  for (genvar channel = 0; channel < 2; channel++) begin : channels
    dma_channel #(.CHANNEL(channel)) unit (
      .clk                        (clk),
      .rst                        (rst),
      .halt                       (flushing),
      .clear                      (clear),
      .context_words              (context_words),
      .context_last_lanes         (context_last_lanes),
      .context_height             (table_height),
      .context_marker_mode        (table_marker_mode),
      .context_mask_buffer        (table_mask_buffer),
      .context_result_buffer      (table_result_buffer),
      .context_host_marker_buffer (table_host_marker_buffer),
      .load_start                 (load_start),
      .load_running               (load_running),
      .load_context               (load_context),
      .load_tile                  (load_tile),
      .load_from_result           (load_from_result),
      .store_start                (store_start),
      .store_context              (store_context),
      .store_tile                 (store_tile),
      .line_ready                 (line_ready[channel]),
      .line_release               (line_release[channel]),
      .slot_read_address          (slot_read_address),
      .slot_mask                  (slot_mask[channel]),
      .slot_source                (slot_source[channel]),
      .store_space                (store_space[channel]),
      .store_line_done            (store_line_done[channel]),
      .store_write_address        (store_write_address[channel]),
      .store_write_lanes          (store_write_lanes[channel]),
      .store_write_data           (store_write_data[channel]),
      .store_acked                (store_acked[channel]),
      .store_skipped              (store_skipped[channel]),
      .idle                       (channel_idle[channel]),
      .req_valid                  (req_valid[channel]),
      .req_ready                  (req_ready[channel]),
      .req_write                  (req_write[channel]),
      .req_buffer                 (req_buffer[channel]),
      .req_line                   (req_line[channel]),
      .req_word                   (req_word[channel]),
      .req_last                   (req_last[channel]),
      .wr_data                    (wr_data[channel]),
      .wr_enable                  (wr_enable[channel]),
      .wr_accept                  (wr_accept[channel]),
      .rd_valid                   (rd_valid[channel]),
      .rd_data                    (rd_data[channel]),
      .rd_last                    (rd_last[channel]),
      .wr_done                    (wr_done[channel])
    );
  end

  // load stream
  dma_stream stream (
    .clk                   (clk),
    .rst                   (rst),
    .halt                  (flushing),
    .queue_halt            (queue_halt),
    .clear                 (clear),
    .context_words         (context_words),
    .context_last_lanes    (context_last_lanes),
    .context_height        (table_height),
    .context_marker_mode   (table_marker_mode),
    .context_marker_offset (table_marker_offset),
    .context_output_mode   (table_output_mode),
    .load_start            (load_start),
    .load_context          (load_context),
    .load_tile             (load_tile),
    .load_from_result      (load_from_result),
    .load_finished         (load_finished),
    .line_ready            (line_ready),
    .line_release          (line_release),
    .slot_read_address     (slot_read_address),
    .slot_mask             (slot_mask),
    .slot_source           (slot_source),
    .engine_load_valid     (stream_load_valid),
    .engine_load_ready     (engine_load_ready),
    .engine_load_data      (engine_load_data),
    .idle                  (stream_idle)
  );

  // store collection
  dma_collect collect (
    .clk                 (clk),
    .rst                 (rst),
    .halt                (flushing),
    .clear               (clear),
    .store_active        (store_active),
    .store_start         (store_start),
    .store_residue       (store_residue),
    .store_space         (store_space),
    .store_line_done     (store_line_done),
    .store_write_address (store_write_address),
    .store_write_lanes   (store_write_lanes),
    .store_write_data    (store_write_data),
    .engine_store_valid  (engine_store_valid),
    .engine_store_ready  (engine_store_ready),
    .engine_store_data   (engine_store_data),
    .idle                (collect_idle)
  );

endmodule
