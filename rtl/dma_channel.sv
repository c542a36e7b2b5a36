// One SDRAM channel of the tile DMA: line fetches for loads, line writes for stores.
// Work goes a line at a time, alternating between loads and stores and round
// robin over the engines within each. A fetch reads the mask span of a region
// line and then the result or host-marker runs that the tile's neighbours
// need, into two line slots per engine; a write sends one collected line of
// the result once its first words sit in the write queue, and the controller's
// acknowledge of it is passed back per engine.
module dma_channel
  import mr_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        halt,
  input  logic        clear,

  // context table
  input  logic [11:0] context_width              [CONTEXTS],
  input  logic [11:0] context_height             [CONTEXTS],
  input  logic [1:0]  context_marker_mode        [CONTEXTS],
  input  buffer_id_t  context_mask_buffer        [CONTEXTS],
  input  buffer_id_t  context_result_buffer      [CONTEXTS],
  input  buffer_id_t  context_host_marker_buffer [CONTEXTS],

  // per-engine jobs
  input  logic        load_start       [ENGINES],
  input  logic        load_running     [ENGINES],
  input  context_id_t load_context     [ENGINES],
  input  tile_id_t    load_tile        [ENGINES],
  input  logic [8:0]  load_from_result [ENGINES],
  input  logic        store_start      [ENGINES],
  input  context_id_t store_context    [ENGINES],
  input  tile_id_t    store_tile       [ENGINES],

  // load line slots
  output logic        line_ready       [ENGINES],
  input  logic        line_release     [ENGINES],
  input  logic [8:0]  slot_read_address,
  output logic [35:0] slot_mask,
  output logic [35:0] slot_source,

  // store line slots
  output logic        store_space      [ENGINES],
  input  logic        store_line_done  [ENGINES],
  input  logic [8:0]  store_write_address,
  input  logic [3:0]  store_write_lanes,
  input  logic [35:0] store_write_data,
  output logic        store_acked      [ENGINES],
  output logic        store_skipped    [ENGINES],

  output logic        idle,

  // memory arbiter port
  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output buffer_id_t  req_buffer,
  output logic [10:0] req_line,
  output logic [8:0]  req_word,
  output logic [5:0]  req_last,
  output logic [31:0] wr_data,
  output logic [3:0]  wr_enable,
  input  logic        wr_accept,
  input  logic        rd_valid,
  input  logic [31:0] rd_data,
  input  logic        rd_last,
  input  logic        wr_done
);

  localparam int LINES       = 33;
  localparam int RETURN_DEPTH = 4;
  localparam int BURST_DEPTH  = 4;
  localparam int OWNER_DEPTH  = 8;
  localparam int SKID_DEPTH   = 4;

  localparam logic [1:0] SOURCE_NONE   = 2'd0;
  localparam logic [1:0] SOURCE_RESULT = 2'd1;
  localparam logic [1:0] SOURCE_HOST   = 2'd2;

  typedef enum logic [2:0] {
    UNIT_IDLE,
    UNIT_SETUP,
    UNIT_PLAN,
    UNIT_FETCH,
    UNIT_WRITE_PLAN,
    UNIT_WRITE_WAIT,
    UNIT_WRITE
  } unit_state_t;

  // slot bookkeeping
  logic [5:0] fetch_line  [ENGINES];
  logic [1:0] load_used   [ENGINES];
  logic [1:0] load_filled [ENGINES];
  logic       fetch_slot  [ENGINES];
  logic [4:0] write_line  [ENGINES];
  logic [1:0] store_full  [ENGINES];
  logic [1:0] store_queued [ENGINES];
  logic       write_slot  [ENGINES];

  logic [ENGINES-1:0] fetch_wanted, write_wanted;
  logic               burst_full;
  logic [ENGINES-1:0] fetch_begin, write_begin, slot_read_out;
  logic [1:0]         line_filled [ENGINES];

  always_comb
    for (int engine = 0; engine < ENGINES; engine++) begin
      fetch_wanted[engine] = load_running[engine] && !load_start[engine] &&
                             fetch_line[engine] != 6'(LINES) && load_used[engine] != 2'd2;
      write_wanted[engine] = store_full[engine] != store_queued[engine] && !store_start[engine] && !burst_full;
      line_ready[engine]   = load_filled[engine] != 2'd0;
      store_space[engine]  = store_full[engine] != 2'd2;
    end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (rst || clear || load_start[engine]) begin
        fetch_line[engine]  <= '0;
        load_used[engine]   <= '0;
        load_filled[engine] <= '0;
        fetch_slot[engine]  <= 1'b0;
      end else begin
        if (fetch_begin[engine]) begin
          fetch_line[engine] <= fetch_line[engine] + 1'b1;
          fetch_slot[engine] <= !fetch_slot[engine];
        end
        load_used[engine]   <= load_used[engine] + 2'(fetch_begin[engine]) - 2'(line_release[engine]);
        load_filled[engine] <= load_filled[engine] + line_filled[engine] - 2'(line_release[engine]);
      end

      if (rst || clear || store_start[engine]) begin
        write_line[engine]   <= '0;
        store_full[engine]   <= '0;
        store_queued[engine] <= '0;
        write_slot[engine]   <= 1'b0;
      end else begin
        if (write_begin[engine]) begin
          write_line[engine] <= write_line[engine] + 1'b1;
          write_slot[engine] <= !write_slot[engine];
        end
        store_full[engine]   <= store_full[engine] + 2'(store_line_done[engine]) - 2'(slot_read_out[engine]);
        store_queued[engine] <= store_queued[engine] + 2'(write_begin[engine]) - 2'(slot_read_out[engine]);
      end
    end
  end

  // unit choice, round robin per kind, kinds alternating
  unit_state_t state;
  logic        prefer_write;
  logic [2:0]  fetch_last_engine, write_last_engine;
  logic        choose_write;
  logic [2:0]  chosen_engine;
  logic        chosen;

  function automatic logic [3:0] round_robin(input logic [ENGINES-1:0] wanted, input logic [2:0] last);
    logic [2:0] candidate;
    round_robin = '0;
    for (int step = ENGINES; step >= 1; step--) begin
      candidate = 3'((int'(last) + step) % ENGINES);
      if (wanted[candidate])
        round_robin = {1'b1, candidate};
    end
  endfunction

  logic [3:0] fetch_pick, write_pick;

  always_comb begin
    fetch_pick   = round_robin(fetch_wanted, fetch_last_engine);
    write_pick   = round_robin(write_wanted, write_last_engine);
    choose_write = write_pick[3] && (prefer_write || !fetch_pick[3]);
    chosen       = state == UNIT_IDLE && !halt && !clear && (fetch_pick[3] || write_pick[3]);
    chosen_engine = choose_write ? write_pick[2:0] : fetch_pick[2:0];
  end

  // unit registers
  logic        unit_write;
  logic [2:0]  unit_engine;
  logic [3:0]  unit_slot;
  logic [5:0]  unit_line;
  tile_id_t    unit_tile;
  logic [8:0]  unit_from_result;
  logic [11:0] unit_width, unit_height;
  logic [10:0] unit_frame_line;
  logic        unit_host_mode;
  buffer_id_t  unit_mask_buffer, unit_result_buffer, unit_host_buffer;

  always_ff @(posedge clk) begin
    if (chosen) begin
      unit_write  <= choose_write;
      unit_engine <= chosen_engine;
    end
    if (state == UNIT_SETUP) begin
      if (unit_write) begin
        unit_slot          <= {unit_engine, write_slot[unit_engine]};
        unit_line          <= 6'(write_line[unit_engine]);
        unit_tile          <= store_tile[unit_engine];
        unit_width         <= context_width[store_context[unit_engine]];
        unit_height        <= context_height[store_context[unit_engine]];
        unit_result_buffer <= context_result_buffer[store_context[unit_engine]];
      end else begin
        unit_slot          <= {unit_engine, fetch_slot[unit_engine]};
        unit_line          <= fetch_line[unit_engine];
        unit_tile          <= load_tile[unit_engine];
        unit_from_result   <= load_from_result[unit_engine];
        unit_width         <= context_width[load_context[unit_engine]];
        unit_height        <= context_height[load_context[unit_engine]];
        unit_host_mode     <= context_marker_mode[load_context[unit_engine]] == MARKER_HOST;
        unit_mask_buffer   <= context_mask_buffer[load_context[unit_engine]];
        unit_result_buffer <= context_result_buffer[load_context[unit_engine]];
        unit_host_buffer   <= context_host_marker_buffer[load_context[unit_engine]];
      end
    end
  end

  // Region line geometry. The region of tile column c starts at frame word
  // 32c - 1, so region word k is frame word 32c - 1 + k, and "available" is
  // the count of frame words from 32c on.
  logic [9:0]  frame_words;
  logic [9:0]  available;
  logic [6:0]  region_row;
  logic [12:0] frame_line;
  logic        line_in_frame;
  logic [5:0]  first_word, end_word, middle_end;
  logic [1:0]  row_segment;
  logic [1:0]  source [3];
  logic        segment_in_frame [3];
  logic [8:0]  column_base;

  always_comb begin
    frame_words = unit_width[11:2] + 10'(unit_width[1:0] != 2'd0);
    available   = frame_words - {unit_tile.column, 5'd0};
    column_base = {unit_tile.column, 5'd0};

    // region row 2n + 1 in channel 0, 2n in channel 1
    region_row = {unit_line, 1'b0} + 7'(CHANNEL == 0);
    frame_line = {2'b00, unit_tile.row, 6'd0} + 13'(region_row) - 13'd1;
    line_in_frame = !frame_line[12] && frame_line[11:0] < unit_height;

    first_word = unit_tile.column == '0 ? 6'd1 : 6'd0;
    end_word   = available >= 10'd33 ? 6'd34 : 6'(available) + 6'd1;
    middle_end = available >= 10'd33 ? 6'd33 : end_word;

    row_segment = region_row == 7'd0 ? 2'd0 : region_row == 7'd65 ? 2'd2 : 2'd1;
    segment_in_frame[0] = unit_tile.column != '0;
    segment_in_frame[1] = 1'b1;
    segment_in_frame[2] = available >= 10'd33;
    for (int segment = 0; segment < 3; segment++) begin
      if (!segment_in_frame[segment])
        source[segment] = SOURCE_NONE;
      else if (unit_from_result[3 * row_segment + 2'(segment)])
        source[segment] = SOURCE_RESULT;
      else if (unit_host_mode)
        source[segment] = SOURCE_HOST;
      else
        source[segment] = SOURCE_NONE;
    end
  end

  // Request plan of a fetch: the mask span, then up to three runs of
  // neighbouring segments (left word, middle, right word) that share a source.
  typedef struct packed {
    logic       valid;
    logic       source_area;
    buffer_id_t buffer;
    logic [5:0] first;
    logic [5:0] last;
  } plan_t;

  plan_t      plan [4];
  logic [1:0] plan_index;
  logic [3:0] plan_later;

  function automatic plan_t run(input logic [1:0] run_source, input logic [5:0] first, input logic [5:0] stop,
                                input buffer_id_t result_buffer, input buffer_id_t host_buffer);
    run.valid       = run_source != SOURCE_NONE;
    run.source_area = 1'b1;
    run.buffer      = run_source == SOURCE_RESULT ? result_buffer : host_buffer;
    run.first       = first;
    run.last        = stop - first - 6'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (state == UNIT_PLAN) begin
      plan[0].valid       <= line_in_frame;
      plan[0].source_area <= 1'b0;
      plan[0].buffer      <= unit_mask_buffer;
      plan[0].first       <= first_word;
      plan[0].last        <= end_word - first_word - 6'd1;

      case ({source[0] != source[1], source[1] != source[2]})
        2'b00: begin
          plan[1] <= run(source[0], 6'd0, end_word, unit_result_buffer, unit_host_buffer);
          plan[2] <= '0;
          plan[3] <= '0;
        end
        2'b01: begin
          plan[1] <= run(source[0], 6'd0, middle_end, unit_result_buffer, unit_host_buffer);
          plan[2] <= run(source[2], 6'd33, 6'd34, unit_result_buffer, unit_host_buffer);
          plan[3] <= '0;
        end
        2'b10: begin
          plan[1] <= run(source[0], 6'd0, 6'd1, unit_result_buffer, unit_host_buffer);
          plan[2] <= run(source[1], 6'd1, end_word, unit_result_buffer, unit_host_buffer);
          plan[3] <= '0;
        end
        default: begin
          plan[1] <= run(source[0], 6'd0, 6'd1, unit_result_buffer, unit_host_buffer);
          plan[2] <= run(source[1], 6'd1, middle_end, unit_result_buffer, unit_host_buffer);
          plan[3] <= run(source[2], 6'd33, 6'd34, unit_result_buffer, unit_host_buffer);
        end
      endcase

      // no host-marker or result run exists for a line outside the frame
      if (!line_in_frame) begin
        plan[1].valid <= 1'b0;
        plan[2].valid <= 1'b0;
        plan[3].valid <= 1'b0;
      end
      unit_frame_line <= frame_line[10:0];
    end
  end

  always_comb
    for (int index = 0; index < 4; index++) begin
      plan_later[index] = 1'b0;
      for (int later = index + 1; later < 4; later++)
        plan_later[index] = plan_later[index] || plan[later].valid;
    end

  // Store line geometry: line 2n + CHANNEL of the tile, words from 32c on,
  // and the byte lanes of the last word when the width is not a multiple of 4.
  logic [11:0] store_frame_line;
  logic        store_in_frame;
  logic [5:0]  store_last;
  logic [3:0]  store_final_lanes;

  always_comb begin
    store_frame_line = {1'b0, unit_tile.row, 6'd0} + 12'({unit_line[4:0], 1'b0}) + 12'(CHANNEL);
    store_in_frame   = store_frame_line < unit_height;
    store_last       = available >= 10'd32 ? 6'd31 : 6'(available) - 6'd1;
    if (available <= 10'd32 && unit_width[1:0] != 2'd0)
      store_final_lanes = (4'd1 << unit_width[1:0]) - 4'd1;
    else
      store_final_lanes = 4'hF;
  end

  // read returns, in request order
  typedef struct packed {
    logic [8:0] address;
    logic       source_area;
    logic [2:0] engine;
    logic       line_end;
  } return_t;

  return_t    return_queue [RETURN_DEPTH];
  logic [1:0] return_head, return_tail;
  logic [2:0] return_count;
  logic       return_push, return_pop;
  logic       return_full;

  assign return_full = return_count == 3'(RETURN_DEPTH);

  // write bursts whose words are still to be read from the store slots
  typedef struct packed {
    logic [3:0] slot;
    logic [4:0] last;
    logic [3:0] final_lanes;
  } burst_t;

  burst_t     burst_queue [BURST_DEPTH];
  logic [1:0] burst_head, burst_tail;
  logic [2:0] burst_count;
  logic       burst_push, burst_pop;

  assign burst_full = burst_count == 3'(BURST_DEPTH);

  // engines of the writes awaiting their acknowledge
  logic [2:0] owner_queue [OWNER_DEPTH];
  logic [2:0] owner_head, owner_tail;
  logic [3:0] owner_count;
  logic       owner_push, owner_pop;
  logic       owner_full;

  assign owner_full = owner_count == 4'(OWNER_DEPTH);

  // unit sequencer
  logic write_data_ready;
  logic handshake;

  assign handshake = req_valid && req_ready;

  always_comb begin
    fetch_begin   = '0;
    write_begin   = '0;
    store_skipped = '{default: 1'b0};
    if (state == UNIT_PLAN)
      fetch_begin[unit_engine] = 1'b1;
    if (state == UNIT_WRITE_PLAN) begin
      write_begin[unit_engine] = 1'b1;
      store_skipped[unit_engine] = !store_in_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      state             <= UNIT_IDLE;
      prefer_write      <= 1'b0;
      fetch_last_engine <= 3'(ENGINES - 1);
      write_last_engine <= 3'(ENGINES - 1);
      req_valid         <= 1'b0;
    end else begin
      case (state)
        UNIT_IDLE: begin
          if (chosen) begin
            state        <= UNIT_SETUP;
            prefer_write <= !choose_write;
            if (choose_write)
              write_last_engine <= chosen_engine;
            else
              fetch_last_engine <= chosen_engine;
          end
        end

        UNIT_SETUP:
          state <= unit_write ? UNIT_WRITE_PLAN : UNIT_PLAN;

        UNIT_PLAN: begin
          state      <= UNIT_FETCH;
          plan_index <= '0;
        end

        // one request of the plan a handshake; a line without any request
        // is filled at once
        UNIT_FETCH: begin
          if (handshake) begin
            req_valid <= 1'b0;
            if (!plan_later[plan_index])
              state <= UNIT_IDLE;
            else
              plan_index <= plan_index + 1'b1;
          end else if (!req_valid) begin
            if (!plan[plan_index].valid) begin
              if (!plan_later[plan_index])
                state <= UNIT_IDLE;
              else
                plan_index <= plan_index + 1'b1;
            end else if (!return_full) begin
              req_valid <= 1'b1;
            end
          end
        end

        UNIT_WRITE_PLAN:
          state <= store_in_frame ? UNIT_WRITE_WAIT : UNIT_IDLE;

        UNIT_WRITE_WAIT:
          if (write_data_ready && !owner_full) begin
            state     <= UNIT_WRITE;
            req_valid <= 1'b1;
          end

        UNIT_WRITE:
          if (handshake) begin
            state     <= UNIT_IDLE;
            req_valid <= 1'b0;
          end

        default:
          state <= UNIT_IDLE;
      endcase
    end
  end

  // request fields
  logic [5:0] fetch_first;

  assign fetch_first = plan[plan_index].first;
  assign req_write   = unit_write;
  assign req_buffer  = unit_write ? unit_result_buffer : plan[plan_index].buffer;
  assign req_line    = unit_write ? store_frame_line[10:0] : unit_frame_line;
  assign req_word    = unit_write ? column_base : column_base + 9'(fetch_first) - 9'd1;
  assign req_last    = unit_write ? store_last : plan[plan_index].last;

  // Slot base address of slot s of engine e is (2e + s) * 34 in the load
  // slot RAMs and (2e + s) * 32 in the store slot RAM.
  function automatic logic [8:0] load_slot_base(input logic [3:0] slot);
    return {slot, 5'd0} + {4'd0, slot, 1'b0};
  endfunction

  assign return_push = handshake && !unit_write;
  assign burst_push  = state == UNIT_WRITE_PLAN && store_in_frame;
  assign owner_push  = handshake && unit_write;

  always_ff @(posedge clk) begin
    if (return_push)
      return_queue[return_tail] <= '{address: load_slot_base(unit_slot) + 9'(fetch_first),
                                     source_area: plan[plan_index].source_area,
                                     engine: unit_engine,
                                     line_end: !plan_later[plan_index]};
    if (burst_push)
      burst_queue[burst_tail] <= '{slot: unit_slot, last: store_last[4:0], final_lanes: store_final_lanes};
    if (owner_push)
      owner_queue[owner_tail] <= unit_engine;
  end

  // Lines outside the frame have no request and are filled in the plan step.
  logic empty_line;
  assign empty_line = state == UNIT_FETCH && !req_valid && !plan[plan_index].valid && !plan_later[plan_index];

  // read returns into the load slots
  logic        word_valid;
  logic [31:0] word_data;
  logic [8:0]  word_address;
  logic        word_area;
  logic [8:0]  next_address;
  logic        burst_started;
  logic        filled_valid, filled_now, empty_filled;
  logic [2:0]  filled_engine, filled_now_engine, empty_engine;
  return_t     return_front;

  assign return_front = return_queue[return_head];
  assign return_pop   = rd_valid && rd_last;

  always_ff @(posedge clk) begin
    word_valid <= rd_valid && !rst;
    word_data  <= rd_data;
    if (rd_valid) begin
      word_address <= burst_started ? next_address : return_front.address;
      word_area    <= return_front.source_area;
      next_address <= (burst_started ? next_address : return_front.address) + 9'd1;
    end
    if (rst || clear)
      burst_started <= 1'b0;
    else if (rd_valid)
      burst_started <= !rd_last;
  end

  // The filled count moves a clock after the last word is written, so the
  // stream never reads a slot word that is still on its way in. A line
  // outside the frame is filled at once, possibly in the same clock.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      filled_valid <= 1'b0;
      filled_now   <= 1'b0;
      empty_filled <= 1'b0;
    end else begin
      filled_valid <= return_pop && return_front.line_end;
      filled_now   <= filled_valid;
      empty_filled <= empty_line;
    end
    filled_engine     <= return_front.engine;
    filled_now_engine <= filled_engine;
    empty_engine      <= unit_engine;
  end

  always_comb
    for (int engine = 0; engine < ENGINES; engine++)
      line_filled[engine] = 2'(filled_now && filled_now_engine == 3'(engine)) +
                            2'(empty_filled && empty_engine == 3'(engine));

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      return_head  <= '0;
      return_tail  <= '0;
      return_count <= '0;
    end else begin
      if (return_push)
        return_tail <= return_tail + 1'b1;
      if (return_pop)
        return_head <= return_head + 1'b1;
      return_count <= return_count + 3'(return_push) - 3'(return_pop);
    end
  end

  // load slot RAMs: mask words and the words J comes from
  logic [35:0] word_lanes;

  assign word_lanes = {1'b0, word_data[31:24], 1'b0, word_data[23:16], 1'b0, word_data[15:8], 1'b0, word_data[7:0]};

  dma_ram mask_slots (
    .clk           (clk),
    .write_address (word_address),
    .write_lanes   ({4{word_valid && !word_area}}),
    .write_data    (word_lanes),
    .read_address  (slot_read_address),
    .read_data     (slot_mask)
  );

  dma_ram source_slots (
    .clk           (clk),
    .write_address (word_address),
    .write_lanes   ({4{word_valid && word_area}}),
    .write_data    (word_lanes),
    .read_address  (slot_read_address),
    .read_data     (slot_source)
  );

  // store slot RAM and the write queue in front of the arbiter
  logic [8:0]  store_read_address;
  logic [35:0] store_read_data;

  dma_ram store_slots (
    .clk           (clk),
    .write_address (store_write_address),
    .write_lanes   (store_write_lanes),
    .write_data    (store_write_data),
    .read_address  (store_read_address),
    .read_data     (store_read_data)
  );

  // The queue reads one word a clock while its skid buffer has room for
  // every word in flight. A write is requested only with the skid full or
  // with every queued word in it, so from its first wr_accept on a word is
  // always waiting: a read lands in the skid two clocks after it is issued,
  // and the skid holds four.
  burst_t      burst_front;
  logic [4:0]  read_word;
  logic        read_issue;
  logic [1:0]  read_flight;
  logic [3:0]  flight_lanes [2];
  logic [35:0] skid [SKID_DEPTH];
  logic [3:0]  skid_lanes [SKID_DEPTH];
  logic [1:0]  skid_head, skid_tail;
  logic [2:0]  skid_count;
  logic [2:0]  skid_claimed;

  assign burst_front  = burst_queue[burst_head];
  assign skid_claimed = skid_count - 3'(wr_accept) + 3'(read_flight[0]) + 3'(read_flight[1]);
  assign read_issue   = burst_count != '0 && skid_claimed < 3'(SKID_DEPTH);
  assign burst_pop    = read_issue && read_word == burst_front.last;
  assign store_read_address = {burst_front.slot, read_word};

  assign write_data_ready = skid_count == 3'(SKID_DEPTH) ||
                            (burst_count == '0 && read_flight == '0 && skid_count != '0);

  always_comb begin
    slot_read_out = '0;
    if (burst_pop)
      slot_read_out[burst_front.slot[3:1]] = 1'b1;
    if (state == UNIT_WRITE_PLAN && !store_in_frame)
      slot_read_out[unit_engine] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      burst_head  <= '0;
      burst_tail  <= '0;
      burst_count <= '0;
      read_word   <= '0;
      read_flight <= '0;
      skid_head   <= '0;
      skid_tail   <= '0;
      skid_count  <= '0;
    end else begin
      if (burst_push)
        burst_tail <= burst_tail + 1'b1;
      if (burst_pop)
        burst_head <= burst_head + 1'b1;
      burst_count <= burst_count + 3'(burst_push) - 3'(burst_pop);
      if (burst_pop)
        read_word <= '0;
      else if (read_issue)
        read_word <= read_word + 1'b1;
      read_flight <= {read_flight[0], read_issue};

      if (read_flight[1])
        skid_tail <= skid_tail + 1'b1;
      if (wr_accept)
        skid_head <= skid_head + 1'b1;
      skid_count <= skid_count + 3'(read_flight[1]) - 3'(wr_accept);
    end
  end

  always_ff @(posedge clk) begin
    flight_lanes[0] <= burst_pop ? burst_front.final_lanes : 4'hF;
    flight_lanes[1] <= flight_lanes[0];
    if (read_flight[1]) begin
      skid[skid_tail]       <= store_read_data;
      skid_lanes[skid_tail] <= flight_lanes[1];
    end
  end

  assign wr_data   = {skid[skid_head][34:27], skid[skid_head][25:18], skid[skid_head][16:9], skid[skid_head][7:0]};
  assign wr_enable = skid_lanes[skid_head];

  // acknowledges
  assign owner_pop = wr_done;

  always_comb begin
    store_acked = '{default: 1'b0};
    if (owner_pop)
      store_acked[owner_queue[owner_head]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      owner_head  <= '0;
      owner_tail  <= '0;
      owner_count <= '0;
    end else begin
      if (owner_push)
        owner_tail <= owner_tail + 1'b1;
      if (owner_pop)
        owner_head <= owner_head + 1'b1;
      owner_count <= owner_count + 4'(owner_push) - 4'(owner_pop);
    end
  end

  assign idle = state == UNIT_IDLE && return_count == '0 && burst_count == '0 && read_flight == '0 &&
                skid_count == '0 && owner_count == '0 && !filled_valid && !filled_now && !empty_filled;

  // the store slot RAM never holds the spare bits
  logic unused_bits;
  assign unused_bits = ^{skid[skid_head][35], skid[skid_head][26], skid[skid_head][17], skid[skid_head][8]};

endmodule
