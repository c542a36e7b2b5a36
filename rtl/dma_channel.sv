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
  input  logic [9:0]  context_words              [CONTEXTS],
  input  logic [3:0]  context_last_lanes         [CONTEXTS],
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


  // The flush clear and the reset are taken through a register of their
  // own here, to keep their fan-out off the paths of the other units, so
  // the channel enters and leaves reset a clock after the rest of the DMA.
  logic clear_seen;

  always_ff @(posedge clk)
    clear_seen <= clear || rst;

  localparam int LINES       = 33;
  localparam int RETURN_DEPTH = 4;
  localparam int BURST_DEPTH  = 4;
  localparam int OWNER_DEPTH  = 8;

  localparam logic [1:0] SOURCE_NONE   = 2'd0;
  localparam logic [1:0] SOURCE_RESULT = 2'd1;
  localparam logic [1:0] SOURCE_HOST   = 2'd2;

  typedef enum logic [3:0] {
    UNIT_IDLE,
    UNIT_CHOOSE,
    UNIT_CONFIRM,
    UNIT_SETUP,
    UNIT_CONTEXT,
    UNIT_GEOMETRY,
    UNIT_LIMITS,
    UNIT_SPANS,
    UNIT_PLAN,
    UNIT_FETCH,
    UNIT_WRITE_PLAN,
    UNIT_WRITE_SETTLE,
    UNIT_WRITE_WAIT,
    UNIT_WRITE,
    UNIT_SKIP,
    UNIT_REST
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

  // The wanted flags are registered. A unit changes its engine's counts
  // at least a clock before the sequencer is idle again, so a flag is never
  // stale when it is used. Whether any engine wants work is registered too.
  logic [ENGINES-1:0] fetch_wanted_next, write_wanted_next;
  logic               any_wanted;

  always_comb
    for (int engine = 0; engine < ENGINES; engine++) begin
      fetch_wanted_next[engine] = load_running[engine] && !load_start[engine] &&
                                  fetch_line[engine] != 6'(LINES) && load_used[engine] != 2'd2;
      write_wanted_next[engine] = store_full[engine] != store_queued[engine] && !store_start[engine] && !burst_full;
    end

  always_ff @(posedge clk)
    if (clear_seen) begin
      fetch_wanted <= '0;
      write_wanted <= '0;
      any_wanted   <= 1'b0;
    end else begin
      fetch_wanted <= fetch_wanted_next;
      write_wanted <= write_wanted_next;
      any_wanted   <= fetch_wanted_next != '0 || write_wanted_next != '0;
    end

  always_comb
    for (int engine = 0; engine < ENGINES; engine++) begin
      line_ready[engine]  = load_filled[engine] != 2'd0;
      store_space[engine] = store_full[engine] != 2'd2;
    end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (clear_seen || load_start[engine]) begin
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

      if (clear_seen || store_start[engine]) begin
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
  logic        fetch_found, write_found;
  logic [2:0]  fetch_pick, write_pick;
  logic        choose_write;
  logic [2:0]  chosen_engine;
  logic        chosen;
  logic [ENGINES-1:0] fetch_grant, write_grant;

  dma_round_robin #(.WIDTH(ENGINES)) fetch_arbiter (
    .clk     (clk),
    .rst     (clear_seen),
    .request (fetch_wanted),
    .advance (state == UNIT_IDLE && !(write_found && (prefer_write || !fetch_found))),
    .found   (fetch_found),
    .grant   (fetch_grant),
    .index   (fetch_pick)
  );

  dma_round_robin #(.WIDTH(ENGINES)) write_arbiter (
    .clk     (clk),
    .rst     (clear_seen),
    .request (write_wanted),
    .advance (state == UNIT_IDLE && write_found && (prefer_write || !fetch_found)),
    .found   (write_found),
    .grant   (write_grant),
    .index   (write_pick)
  );

  // The picks are registered in the idle clock, one-hot and as numbers, and
  // the unit is chosen in the next one, if its engine still wants it.
  logic               fetch_found_q, write_found_q;
  logic [2:0]         fetch_pick_q, write_pick_q;
  logic [ENGINES-1:0] fetch_grant_q, write_grant_q;

  always_ff @(posedge clk) begin
    fetch_found_q <= fetch_found && state == UNIT_IDLE && !halt && !clear_seen;
    write_found_q <= write_found && state == UNIT_IDLE && !halt && !clear_seen;
    fetch_pick_q  <= fetch_pick;
    write_pick_q  <= write_pick;
    fetch_grant_q <= fetch_grant;
    write_grant_q <= write_grant;
  end

  always_comb begin
    choose_write  = write_found_q && (prefer_write || !fetch_found_q);
    chosen_engine = choose_write ? write_pick_q : fetch_pick_q;
    chosen        = state == UNIT_CHOOSE && (choose_write ? |(write_wanted & write_grant_q) : |(fetch_wanted & fetch_grant_q)) &&
                    (fetch_found_q || write_found_q) && !clear_seen;
  end

  // Unit set-up, one step a clock: the engine's fields, its context's
  // fields and the frame line, the line's place in the frame, then the
  // request spans and segment sources.
  logic        unit_write;
  logic [2:0]  unit_engine;
  context_id_t unit_context;
  logic [3:0]  unit_slot;
  logic [8:0]  unit_slot_base;
  logic [5:0]  unit_line;
  tile_id_t    unit_tile;
  logic [8:0]  unit_from_result;
  logic [9:0]  unit_words;
  logic [3:0]  unit_last_lanes;
  logic [11:0] unit_height;
  logic        unit_host_mode;
  buffer_id_t  unit_mask_buffer, unit_result_buffer, unit_host_buffer;
  logic [12:0] unit_frame_line;
  logic [9:0]  available;
  logic        available_ge32, available_ge33;
  logic [1:0]  row_segment;
  logic        line_in_frame;
  logic        first_column;

  // Slot s of engine e starts at (2e + s) * 34 in the load slot RAMs and at
  // (2e + s) * 32 in the store slot RAM.
  function automatic logic [8:0] load_slot_base(input logic [3:0] slot);
    return {slot, 5'd0} + {4'd0, slot, 1'b0};
  endfunction

  // A fetch covers region row 2n + 1 in channel 0 and 2n in channel 1, that
  // is frame line 64r + 2n - CHANNEL, and a write tile line 2n + CHANNEL.
  // The engine's fields are picked by a one-hot copy of the choice, an OR
  // of the chosen engine's fields.
  logic [ENGINES-1:0] unit_selected;
  context_id_t        selected_context;
  logic               selected_slot, selected_fetch_slot;
  logic [5:0]         selected_line;
  tile_id_t           selected_tile;
  logic [8:0]         selected_from_result;

  always_comb begin
    selected_context     = '0;
    selected_slot        = 1'b0;
    selected_fetch_slot  = 1'b0;
    selected_line        = '0;
    selected_tile        = '0;
    selected_from_result = '0;
    for (int engine = 0; engine < ENGINES; engine++)
      if (unit_selected[engine]) begin
        selected_context     = selected_context | (unit_write ? store_context[engine] : load_context[engine]);
        selected_slot        = selected_slot | (unit_write ? write_slot[engine] : fetch_slot[engine]);
        selected_fetch_slot  = selected_fetch_slot | fetch_slot[engine];
        selected_line        = selected_line | (unit_write ? 6'(write_line[engine]) : fetch_line[engine]);
        selected_tile        = selected_tile | (unit_write ? store_tile[engine] : load_tile[engine]);
        selected_from_result = selected_from_result | load_from_result[engine];
      end
  end

  logic chosen_seen;

  always_ff @(posedge clk) begin
    chosen_seen <= chosen;
    if (chosen) begin
      unit_write    <= choose_write;
      unit_engine   <= chosen_engine;
      unit_selected <= choose_write ? write_grant_q : fetch_grant_q;
    end
    if (state == UNIT_SETUP) begin
      unit_context     <= selected_context;
      unit_slot        <= {unit_engine, selected_slot};
      unit_slot_base   <= load_slot_base({unit_engine, selected_fetch_slot});
      unit_line        <= selected_line;
      unit_tile        <= selected_tile;
      unit_from_result <= selected_from_result;
    end
    if (state == UNIT_CONTEXT) begin
      unit_words         <= context_words[unit_context];
      unit_last_lanes    <= context_last_lanes[unit_context];
      unit_height        <= context_height[unit_context];
      unit_host_mode     <= context_marker_mode[unit_context] == MARKER_HOST;
      unit_mask_buffer   <= context_mask_buffer[unit_context];
      unit_result_buffer <= context_result_buffer[unit_context];
      unit_host_buffer   <= context_host_marker_buffer[unit_context];
      unit_frame_line    <= unit_write ? {2'b00, unit_tile.row, 6'd0} + 13'({unit_line, 1'b0}) + 13'(CHANNEL)
                                       : {2'b00, unit_tile.row, 6'd0} + 13'({unit_line, 1'b0}) - 13'(CHANNEL);
    end
    if (state == UNIT_GEOMETRY)
      available <= unit_words - {unit_tile.column, 5'd0};
    if (state == UNIT_LIMITS) begin
      available_ge32 <= available >= 10'd32;
      available_ge33 <= available >= 10'd33;
      line_in_frame <= !unit_frame_line[12] && unit_frame_line[11:0] < unit_height;
      first_column  <= unit_tile.column == '0;
      row_segment   <= unit_write ? 2'd1 :
                       CHANNEL == 1 && unit_line == '0 ? 2'd0 :
                       CHANNEL == 0 && unit_line == 6'(LINES - 1) ? 2'd2 : 2'd1;
    end
  end

  // Region word k is frame word 32c - 1 + k, and "available" counts the
  // frame words from 32c on.
  logic [2:0]  segment_in_frame;
  logic [1:0]  segment_source [3];

  always_comb begin
    segment_in_frame = {available_ge33, 1'b1, !first_column};
    for (int segment = 0; segment < 3; segment++) begin
      if (!segment_in_frame[segment])
        segment_source[segment] = SOURCE_NONE;
      else if (visited_bit(unit_from_result, row_segment, 2'(segment)))
        segment_source[segment] = SOURCE_RESULT;
      else if (unit_host_mode)
        segment_source[segment] = SOURCE_HOST;
      else
        segment_source[segment] = SOURCE_NONE;
    end
  end

  function automatic logic visited_bit(input logic [8:0] from_result, input logic [1:0] row, input logic [1:0] column);
    logic [2:0] row_bits;
    case (row)
      2'd0:    row_bits = from_result[2:0];
      2'd1:    row_bits = from_result[5:3];
      default: row_bits = from_result[8:6];
    endcase
    return row_bits[column];
  endfunction

  logic [10:0] line_register;
  logic [5:0]  span_last;
  logic [4:0]  middle_last;
  logic [3:0]  final_lanes;
  logic [1:0]  source [3];

  assign line_register = unit_frame_line[10:0];

  always_ff @(posedge clk) begin
    if (state == UNIT_SPANS) begin
      middle_last <= available_ge32 ? 5'd31 : 5'(available) - 5'd1;
      final_lanes <= !available_ge33 ? unit_last_lanes : 4'hF;
      source      <= segment_source;
      if (unit_write)
        span_last <= available_ge32 ? 6'd31 : 6'(available) - 6'd1;
      else
        span_last <= (available_ge33 ? 6'd33 : 6'(available)) - 6'(first_column);
    end
  end

  // Fetch plan: the mask span, then up to three runs of neighbouring
  // segments (left word, middle, right word) that share a source. A run is
  // kept as its first and last segment.
  logic [3:0] plan_valid;
  logic [1:0] run_first [4];
  logic [1:0] run_final [4];
  logic       run_host  [4];
  logic [2:0] plan_index;
  logic       plan_issued;
  logic       plan_later;

  always_ff @(posedge clk) begin
    if (state == UNIT_PLAN) begin
      plan_valid[0] <= line_in_frame;
      case ({source[0] != source[1], source[1] != source[2]})
        2'b00: begin
          run_first[1] <= 2'd0; run_final[1] <= 2'd2;
          plan_valid[3:1] <= {2'b00, source[0] != SOURCE_NONE};
        end
        2'b01: begin
          run_first[1] <= 2'd0; run_final[1] <= 2'd1;
          run_first[2] <= 2'd2; run_final[2] <= 2'd2;
          plan_valid[3:1] <= {1'b0, source[2] != SOURCE_NONE, source[0] != SOURCE_NONE};
        end
        2'b10: begin
          run_first[1] <= 2'd0; run_final[1] <= 2'd0;
          run_first[2] <= 2'd1; run_final[2] <= 2'd2;
          plan_valid[3:1] <= {1'b0, source[1] != SOURCE_NONE, source[0] != SOURCE_NONE};
        end
        default: begin
          run_first[1] <= 2'd0; run_final[1] <= 2'd0;
          run_first[2] <= 2'd1; run_final[2] <= 2'd1;
          run_first[3] <= 2'd2; run_final[3] <= 2'd2;
          plan_valid[3:1] <= {source[2] != SOURCE_NONE, source[1] != SOURCE_NONE, source[0] != SOURCE_NONE};
        end
      endcase
      run_host[1] <= source[0] == SOURCE_HOST;
      run_host[2] <= source[0] != source[1] ? source[1] == SOURCE_HOST : source[2] == SOURCE_HOST;
      run_host[3] <= source[2] == SOURCE_HOST;
      // no result or host-marker run for a line outside the frame
      if (!line_in_frame)
        plan_valid[3:1] <= 3'b000;
    end
  end

  // Request of plan entry plan_index, worked out a clock ahead into the
  // entry registers; "entry_index" says which entry they hold.
  logic [1:0] entry_first, entry_final;
  logic [5:0] word_offset;
  logic [5:0] word_last;
  logic [8:0] column_base;
  logic [2:0] entry_index;
  logic [5:0] entry_word_offset, entry_last;
  logic       entry_later, entry_host;

  assign column_base = {unit_tile.column, 5'd0};
  assign plan_later  = plan_index < 3'd3 && |(plan_valid >> (plan_index + 3'd1));

  always_comb begin
    entry_first = run_first[plan_index[1:0]];
    entry_final = run_final[plan_index[1:0]];
    if (plan_index == '0) begin
      word_offset = 6'(first_column);
      word_last   = span_last;
    end else begin
      word_offset = entry_first == 2'd0 ? 6'd0 : entry_first == 2'd1 ? 6'd1 : 6'd33;
      case ({entry_first, entry_final})
        {2'd0, 2'd0}: word_last = 6'd0;
        {2'd0, 2'd1}: word_last = 6'(middle_last) + 6'd1;
        {2'd0, 2'd2}: word_last = 6'd33;
        {2'd1, 2'd1}: word_last = 6'(middle_last);
        {2'd1, 2'd2}: word_last = 6'd32;
        default:      word_last = 6'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    entry_index       <= plan_index;
    entry_word_offset <= word_offset;
    entry_last        <= word_last;
    entry_later       <= plan_later;
    entry_host        <= run_host[plan_index[1:0]];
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
  logic       return_done;
  logic       return_push, return_pop;
  logic       return_full;

  // The queues are entered a clock after the handshake, and a return
  // leaves the count a clock after it leaves the queue, so one place is
  // spare.
  assign return_full = return_count >= 3'(RETURN_DEPTH - 1);

  // write bursts whose words are still to be read from the store slots
  typedef struct packed {
    logic [3:0] slot;
    logic [4:0] last;
    logic [3:0] final_lanes;
  } burst_t;

  burst_t     burst_queue [BURST_DEPTH];
  logic [2:0] burst_count;
  logic       burst_push, burst_pop;

  assign burst_full = burst_count == 3'(BURST_DEPTH);

  // engines of the writes awaiting their acknowledge
  logic [2:0] owner_queue [OWNER_DEPTH];
  logic [2:0] owner_head, owner_tail;
  logic [3:0] owner_count;
  logic       owner_push, owner_pop;
  logic       owner_full;


  // unit sequencer
  logic write_data_ready;
  logic empty_line;
  logic request_area, request_line_end;
  logic skip_release;
  logic [2:0] push_engine;
  logic [8:0] request_address;

  assign skip_release = state == UNIT_SKIP && burst_count == '0;

  always_comb begin
    fetch_begin   = '0;
    write_begin   = '0;
    if (state == UNIT_PLAN)
      fetch_begin[unit_engine] = 1'b1;
    if (state == UNIT_WRITE_PLAN)
      write_begin[unit_engine] = 1'b1;

  end

  // A line with no request at all lies outside the frame. It is filled once
  // it is the engine's only line in progress, so lines fill in order.
  logic unit_alone;

  // Registered, so a clock late: the unit's own line was counted four
  // clocks before plan_index reaches 4.
  always_ff @(posedge clk)
    unit_alone <= load_used[unit_engine] - load_filled[unit_engine] == 2'd1;

  // The plan entry that plan_index points to is looked at from registers,
  // taken in the clock after plan_index last moved, the clock in which the
  // entry registers hold that entry too.
  logic plan_moved, plan_at_end, plan_entry_valid;

  always_ff @(posedge clk) begin
    plan_at_end      <= plan_index == 3'd4;
    plan_entry_valid <= plan_valid[plan_index[1:0]];
  end

  assign empty_line = state == UNIT_FETCH && !req_valid && !plan_moved && plan_at_end && !plan_issued && unit_alone;

  // The handshake is seen by the sequencer a clock late, from the push
  // registers, so the arbiter's req_ready reaches only the request valid
  // and those registers, one LUT each.
  logic sent, raise;

  assign sent = return_push || owner_push;

  // The request valid clears asynchronously on rst, so that it is low in
  // every clock of a reset, and synchronously on the channel's own copy.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or posedge rst)
    if (rst)
      req_valid <= 1'b0;
    else
      req_valid <= !clear_seen && (req_valid ? !req_ready : raise);
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge clk) begin
    if (clear_seen) begin
      state        <= UNIT_IDLE;
      prefer_write <= 1'b0;
      // past the last plan entry, so no fetch can match one before it is planned
      plan_index   <= 3'd4;
      plan_moved   <= 1'b0;
      return_push  <= 1'b0;
      owner_push   <= 1'b0;
    end else begin
      return_push <= req_valid && req_ready && !unit_write;
      owner_push  <= req_valid && req_ready && unit_write;
      plan_moved  <= 1'b0;

      case (state)
        UNIT_IDLE:
          if (any_wanted && !halt)
            state <= UNIT_CHOOSE;

        UNIT_CHOOSE:
          state <= UNIT_CONFIRM;

        // the choice made in the clock before, from registers
        UNIT_CONFIRM: begin
          state <= chosen_seen ? UNIT_SETUP : UNIT_IDLE;
          if (chosen_seen)
            prefer_write <= !unit_write;
        end

        UNIT_SETUP:
          state <= UNIT_CONTEXT;

        UNIT_CONTEXT:
          state <= UNIT_GEOMETRY;

        UNIT_GEOMETRY:
          state <= UNIT_LIMITS;

        UNIT_LIMITS:
          state <= UNIT_SPANS;

        UNIT_SPANS:
          state <= unit_write ? UNIT_WRITE_PLAN : UNIT_PLAN;

        UNIT_PLAN: begin
          state       <= UNIT_FETCH;
          plan_index  <= '0;
          plan_moved  <= 1'b1;
          plan_issued <= 1'b0;
        end

        // one plan entry a handshake, skipping empty entries
        UNIT_FETCH:
          if (sent) begin
            plan_index <= plan_index + 1'b1;
            plan_moved <= 1'b1;
          end else if (!req_valid && !plan_moved) begin
            if (plan_at_end) begin
              if (plan_issued || empty_line)
                state <= UNIT_IDLE;
            end else if (!plan_entry_valid) begin
              plan_index <= plan_index + 1'b1;
              plan_moved <= 1'b1;
            end else if (!return_full)
              plan_issued <= 1'b1;
          end

        UNIT_WRITE_PLAN:
          state <= line_in_frame ? UNIT_WRITE_SETTLE : UNIT_SKIP;

        // A line outside the frame frees its slot only after every queued
        // burst has been read, so slots are freed in the order they filled.
        UNIT_SKIP:
          if (skip_release)
            state <= UNIT_REST;

        // one clock for the registered data-ready flag to see the new burst
        UNIT_WRITE_SETTLE:
          state <= UNIT_WRITE_WAIT;

        UNIT_WRITE_WAIT:
          if (write_data_ready && !owner_full)
            state <= UNIT_WRITE;

        UNIT_WRITE:
          if (sent)
            state <= UNIT_IDLE;

        // UNIT_REST: one clock for the wanted flags to see the skipped line
        default:
          state <= UNIT_IDLE;
      endcase
    end
  end

  // a request is raised from registers, in the clock its entry is ready
  assign raise = (state == UNIT_FETCH && !sent && !req_valid && !plan_moved && !plan_at_end && plan_entry_valid &&
                  !return_full) ||
                 (state == UNIT_WRITE_WAIT && write_data_ready && !owner_full);

  // request registers
  always_ff @(posedge clk) begin
    if (state == UNIT_WRITE_PLAN) begin
      req_buffer <= unit_result_buffer;
      req_word   <= column_base;
      req_last   <= span_last;
    end else if (state == UNIT_FETCH && !req_valid) begin
      req_buffer       <= entry_index == '0 ? unit_mask_buffer : entry_host ? unit_host_buffer : unit_result_buffer;
      req_word         <= column_base + 9'(entry_word_offset) - 9'd1;
      req_last         <= entry_last;
      request_address  <= unit_slot_base + 9'(entry_word_offset);
      request_area     <= entry_index != '0;
      request_line_end <= !entry_later;
    end
  end

  assign req_write = unit_write;
  assign req_line  = line_register;

  always_ff @(posedge clk)
    push_engine <= unit_engine;

  assign burst_push  = state == UNIT_WRITE_PLAN && line_in_frame;

  always_ff @(posedge clk) begin
    if (return_push)
      return_queue[return_tail] <= '{address: request_address, source_area: request_area,
                                     engine: push_engine, line_end: request_line_end};
    if (owner_push)
      owner_queue[owner_tail] <= push_engine;
  end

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
    word_valid <= rd_valid && !clear_seen;
    word_data  <= rd_data;
    if (rd_valid) begin
      word_address <= burst_started ? next_address : return_front.address;
      word_area    <= return_front.source_area;
      next_address <= (burst_started ? next_address : return_front.address) + 9'd1;
    end
    if (clear_seen)
      burst_started <= 1'b0;
    else if (rd_valid)
      burst_started <= !rd_last;
  end

  // The filled count moves a clock after the last word is written, so the
  // stream never reads a slot word that is still on its way in.
  always_ff @(posedge clk) begin
    if (clear_seen) begin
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
    if (clear_seen) begin
      return_head  <= '0;
      return_tail  <= '0;
      return_count <= '0;
      return_done  <= 1'b0;
    end else begin
      if (return_push)
        return_tail <= return_tail + 1'b1;
      if (return_pop)
        return_head <= return_head + 1'b1;
      return_done  <= return_pop;
      return_count <= return_count + 3'(return_push) - 3'(return_done);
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

  // The queue reads one word a clock while the word queue has room for
  // every word in flight. A write is requested only with the word queue
  // full or with every queued word in it. A read lands in the word queue
  // three clocks after its place is freed, and the five places cover that,
  // so from the first wr_accept on a word is always waiting.
  localparam int WORDS = 5;

  burst_t      burst_front;
  logic [4:0]  read_word;
  logic        read_issue;
  logic [1:0]  read_flight;
  logic [3:0]  flight_lanes [2];
  logic        word_room, write_head_valid;
  logic [35:0] write_head;
  logic [2:0]  word_count;

  // The burst queue shifts towards entry 0, so the front is a register. The
  // burst count is kept one-hot beside it, so the place of a new burst is
  // one LUT from the push and the pop.
  logic [BURST_DEPTH:0] count_at;

  assign burst_front  = burst_queue[0];

  always_ff @(posedge clk)
    for (int entry = 0; entry < BURST_DEPTH; entry++) begin
      if (burst_push && (burst_pop ? count_at[entry + 1] : count_at[entry]))
        burst_queue[entry] <= '{slot: unit_slot, last: span_last[4:0], final_lanes: final_lanes};
      else if (burst_pop && entry < BURST_DEPTH - 1)
        burst_queue[entry] <= burst_queue[entry + 1];
    end

  always_ff @(posedge clk)
    if (clear_seen)
      count_at <= (BURST_DEPTH + 1)'(1);
    else if (burst_push && !burst_pop)
      count_at <= count_at << 1;
    else if (burst_pop && !burst_push)
      count_at <= count_at >> 1;

  // whether the next read is the last word of the front burst, in a register
  logic       read_at_last;
  logic [4:0] entering_last;

  logic queue_ready;

  assign read_issue    = queue_ready && word_room;
  assign burst_pop     = read_issue && read_at_last;
  assign entering_last = burst_count - 3'(burst_pop) == '0 ? span_last[4:0] : burst_queue[1].last;

  always_ff @(posedge clk)
    if (clear_seen) begin
      queue_ready  <= 1'b0;
      read_at_last <= 1'b0;
    end else begin
      queue_ready <= burst_count + 3'(burst_push) - 3'(burst_pop) != '0;
      if (burst_pop)
        read_at_last <= (burst_count != 3'd1 || burst_push) && entering_last == '0;
      else if (read_issue)
        read_at_last <= read_word + 1'b1 == burst_front.last;
      else if (burst_count == '0 && burst_push)
        read_at_last <= span_last[4:0] == '0;
    end
  assign store_read_address = {burst_front.slot, read_word};

  // Registered: a burst's words stay ready once they are, because the
  // queue keeps reading while earlier bursts are taken.
  always_ff @(posedge clk)
    write_data_ready <= !(clear_seen) && (word_count == 3'(WORDS) ||
                                            (burst_count == '0 && read_flight == '0 && word_count != '0));

  // a slot read out is counted a clock later, which only delays its reuse
  always_ff @(posedge clk)
    for (int engine = 0; engine < ENGINES; engine++)
      slot_read_out[engine] <= !(clear_seen) &&
                               ((burst_pop && burst_front.slot[3:1] == 3'(engine)) ||
                                (skip_release && unit_engine == 3'(engine)));

  always_ff @(posedge clk) begin
    if (clear_seen) begin
      burst_count <= '0;
      read_word   <= '0;
      read_flight <= '0;
    end else begin
      burst_count <= burst_count + 3'(burst_push) - 3'(burst_pop);
      if (burst_pop)
        read_word <= '0;
      else if (read_issue)
        read_word <= read_word + 1'b1;
      read_flight <= {read_flight[0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    flight_lanes[0] <= burst_pop ? burst_front.final_lanes : 4'hF;
    flight_lanes[1] <= flight_lanes[0];
  end

  (* keep_hierarchy *)
  word_queue #(.WIDTH(36), .DEPTH(WORDS)) write_words (
    .clk        (clk),
    .rst        (clear_seen),
    .reserve    (read_issue),
    .push       (read_flight[1]),
    .push_data  ({flight_lanes[1], store_read_data[34:27], store_read_data[25:18],
                  store_read_data[16:9], store_read_data[7:0]}),
    .room       (word_room),
    .pop        (wr_accept),
    .drop       (1'b0),
    .head_valid (write_head_valid),
    .head       (write_head),
    .count      (word_count)
  );

  assign wr_data   = write_head[31:0];
  assign wr_enable = write_head[35:32];

  // acknowledges
  // A skipped line counts as done only once its slot is free, so the job
  // cannot retire while its slot count is still to fall.
  always_ff @(posedge clk)
    for (int engine = 0; engine < ENGINES; engine++)
      store_skipped[engine] <= skip_release && unit_engine == 3'(engine) && !(clear_seen);

  // acknowledges are taken a clock late and passed on registered
  logic done_seen;

  always_ff @(posedge clk) begin
    done_seen <= wr_done && !(clear_seen);
    for (int engine = 0; engine < ENGINES; engine++)
      store_acked[engine] <= done_seen && owner_queue[owner_head] == 3'(engine) && !(clear_seen);
  end

  assign owner_pop = done_seen;

  always_ff @(posedge clk) begin
    if (clear_seen) begin
      owner_head  <= '0;
      owner_tail  <= '0;
      owner_count <= '0;
      owner_full  <= 1'b0;
    end else begin
      if (owner_push)
        owner_tail <= owner_tail + 1'b1;
      if (owner_pop)
        owner_head <= owner_head + 1'b1;
      owner_count <= owner_count + 4'(owner_push) - 4'(owner_pop);
      owner_full  <= owner_count + 4'(owner_push) - 4'(owner_pop) >= 4'(OWNER_DEPTH - 1);
    end
  end

  // registered: once idle while halted, a unit stays idle
  always_ff @(posedge clk)
    idle <= state == UNIT_IDLE && !return_push && !owner_push && return_count == '0 && burst_count == '0 && read_flight == '0 &&
                word_count == '0 && owner_count == '0 && !filled_valid && !filled_now && !empty_filled &&
                !done_seen;

  // The store slot RAM never holds the spare bits, and a write goes out only
  // with its words in the queue, so the head's valid flag is not looked at.
  logic unused_bits;
  assign unused_bits = ^{store_read_data[35], store_read_data[26], store_read_data[17], store_read_data[8],
                         write_head_valid};

endmodule
