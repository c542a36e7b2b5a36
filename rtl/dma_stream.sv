// Load stream of the tile DMA: region words from the line slots to the engines.
// Each clock one engine is picked round robin among those with a filled line
// and a free place in their output queue, and one step of its line goes down
// a six-stage pipeline: slot read, frame and source flags, initial marker or
// result conversion, and the beat. A line takes 66 steps, a first one that
// keeps only the lane 3 pixel of slot word 0 and then one beat a step, each
// reading the slot word its right pixel lies in.
module dma_stream
  import mr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        halt,
  input  logic        queue_halt [ENGINES],
  input  logic        clear,

  // context table
  input  logic [9:0]  context_words         [CONTEXTS],
  input  logic [3:0]  context_last_lanes    [CONTEXTS],
  input  logic [11:0] context_height        [CONTEXTS],
  input  logic [1:0]  context_marker_mode   [CONTEXTS],
  input  logic [7:0]  context_marker_offset [CONTEXTS],
  input  logic        context_output_mode   [CONTEXTS],

  // per-engine load jobs
  input  logic        load_start       [ENGINES],
  input  context_id_t load_context     [ENGINES],
  input  tile_id_t    load_tile        [ENGINES],
  input  logic [8:0]  load_from_result [ENGINES],
  output logic        load_finished    [ENGINES],

  // line slots of both channels
  input  logic        line_ready   [2][ENGINES],
  output logic        line_release [2][ENGINES],
  output logic [8:0]  slot_read_address,
  input  logic [35:0] slot_mask    [2],
  input  logic [35:0] slot_source  [2],

  // engine load ports
  output logic        engine_load_valid [ENGINES],
  input  logic        engine_load_ready [ENGINES],
  output logic [35:0] engine_load_data  [ENGINES],

  output logic        idle
);


  // The flush clear and the reset are taken through a register of their
  // own here, to keep their fan-out off the paths of the other units, so
  // the stream enters and leaves reset a clock after the rest of the DMA.
  logic clear_seen;

  always_ff @(posedge clk)
    clear_seen <= clear || rst;

  localparam int CREDITS     = 8;
  localparam int STEPS       = 66;
  localparam int LAST_ROW    = REGION_HEIGHT - 1;

  // Slot s of engine e starts at (2e + s) * 34 in the slot RAMs of a channel.
  function automatic logic [8:0] slot_base(input int engine, input logic slot);
    return slot ? 9'((2 * engine + 1) * 34) : 9'(2 * engine * 34);
  endfunction

  // Per-engine position, with flags for step 0, step 65 and row 65, and the
  // slot address of the word the next step reads: step s reads slot word
  // (s + 1) / 2.
  logic [8:0] read_address [ENGINES];
  logic       active     [ENGINES];
  logic [6:0] row        [ENGINES];
  logic [6:0] step       [ENGINES];
  logic       step_zero  [ENGINES];
  logic       step_end   [ENGINES];
  logic       row_end    [ENGINES];
  logic       read_slot  [ENGINES][2];
  logic [3:0] credit     [ENGINES];
  logic [ENGINES-1:0] eligible;

  // The filled-line flags are registered here. A copy one clock late is
  // safe: a line released in one channel is followed by a line in the other.
  logic ready_seen [2][ENGINES];

  always_ff @(posedge clk)
    for (int engine = 0; engine < ENGINES; engine++) begin
      ready_seen[0][engine] <= line_ready[0][engine];
      ready_seen[1][engine] <= line_ready[1][engine];
    end

  // A pick is registered and applied to its engine's position a clock
  // later. Eligibility is registered too and judged from positions that do
  // not yet hold up to two picks, the one being applied and the one made
  // now, so an engine with picks pending stays eligible only if they cannot
  // end its line or spend its last credits. New lines are seen a clock
  // late and returned credits two, since a beat taken by the engine is
  // counted from a register. Region row r lives in channel 0 when r is odd
  // and in channel 1 when even.
  logic [ENGINES-1:0] eligible_next;
  logic               picked;
  logic [2:0]         pick;
  logic [ENGINES-1:0] pick_grant, pick_held;
  logic               step_near_end [ENGINES];

  // the terms for no, one and two picks pending are formed from registers
  // alone, so only the final choice waits for this clock's grant
  always_comb
    for (int engine = 0; engine < ENGINES; engine++) begin
      logic open, none_pending, one_pending, two_pending;
      open         = active[engine] && !load_start[engine] && !halt && ready_seen[!row[engine][0]][engine];
      none_pending = open && (step_zero[engine] || credit[engine] >= 4'd2);
      one_pending  = open && !step_end[engine] && credit[engine] >= 4'd3;
      two_pending  = open && !step_end[engine] && !step_near_end[engine] && credit[engine] >= 4'd4;
      if (pick_grant[engine])
        eligible_next[engine] = pick_held[engine] ? two_pending : one_pending;
      else
        eligible_next[engine] = pick_held[engine] ? one_pending : none_pending;
    end

  always_ff @(posedge clk)
    eligible <= clear_seen ? '0 : eligible_next;

  dma_round_robin #(.WIDTH(ENGINES)) arbiter (
    .clk     (clk),
    .rst     (clear_seen),
    .request (eligible),
    .advance (1'b1),
    .found   (picked),
    .grant   (pick_grant),
    .index   (pick)
  );

  logic [ENGINES-1:0] beat_out, beat_returned;

  always_ff @(posedge clk)
    beat_returned <= clear_seen ? '0 : beat_out;

  always_ff @(posedge clk)
    pick_held <= clear_seen ? '0 : pick_grant;

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      load_finished[engine] <= 1'b0;
      line_release[0][engine] <= 1'b0;
      line_release[1][engine] <= 1'b0;
    end
    if (clear_seen) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        active[engine]       <= 1'b0;
        credit[engine]       <= 4'(CREDITS);
        read_slot[engine][0] <= 1'b0;
        read_slot[engine][1] <= 1'b0;
      end
    end else begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (load_start[engine]) begin
          active[engine]       <= 1'b1;
          row[engine]          <= '0;
          step[engine]         <= '0;
          step_zero[engine]    <= 1'b1;
          step_end[engine]     <= 1'b0;
          step_near_end[engine] <= 1'b0;
          row_end[engine]      <= 1'b0;
          read_slot[engine][0] <= 1'b0;
          read_slot[engine][1] <= 1'b0;
          read_address[engine] <= slot_base(engine, 1'b0);
        end else if (pick_held[engine]) begin
          step_zero[engine]     <= step_end[engine];
          step_end[engine]      <= step[engine] == 7'(STEPS - 2);
          step_near_end[engine] <= step[engine] == 7'(STEPS - 3);
          if (step_end[engine]) begin
            step[engine]    <= '0;
            row[engine]     <= row[engine] + 1'b1;
            row_end[engine] <= row[engine] == 7'(LAST_ROW - 1);
            line_release[!row[engine][0]][engine] <= 1'b1;
            read_slot[engine][!row[engine][0]] <= !read_slot[engine][!row[engine][0]];
            read_address[engine] <= slot_base(engine, read_slot[engine][row[engine][0]]);
            if (row_end[engine]) begin
              active[engine]        <= 1'b0;
              load_finished[engine] <= 1'b1;
            end
          end else begin
            step[engine] <= step[engine] + 1'b1;
            if (!step[engine][0])
              read_address[engine] <= read_address[engine] + 1'b1;
          end
        end
        credit[engine] <= credit[engine] - 4'(pick_held[engine] && !step_zero[engine]) + 4'(beat_returned[engine]);
      end
    end
  end

  // stage 1: slot address
  logic       stage1_valid;
  logic [2:0] stage1_engine;
  logic [6:0] stage1_row, stage1_step;
  logic       stage1_channel;
  logic [8:0] stage1_address;

  // The position of the pick being applied, an OR over the one-hot pick.
  logic       pick_valid;
  logic [2:0] pick_engine;
  logic [6:0] picked_row, picked_step;
  logic [8:0] picked_address;

  always_ff @(posedge clk) begin
    pick_valid  <= picked && !clear_seen;
    pick_engine <= pick;
  end

  always_comb begin
    picked_row     = '0;
    picked_step    = '0;
    picked_address = '0;
    for (int engine = 0; engine < ENGINES; engine++)
      if (pick_held[engine]) begin
        picked_row     = picked_row | row[engine];
        picked_step    = picked_step | step[engine];
        picked_address = picked_address | read_address[engine];
      end
  end

  always_ff @(posedge clk) begin
    stage1_valid   <= pick_valid && !clear_seen;
    stage1_engine  <= pick_engine;
    stage1_row     <= picked_row;
    stage1_step    <= picked_step;
    stage1_channel <= !picked_row[0];
    stage1_address <= picked_address;
  end

  logic [5:0] stage1_word;

  assign stage1_word       = 6'((stage1_step + 7'd1) >> 1);
  assign slot_read_address = stage1_address;

  // stage 2: job and context fields of the engine
  logic        stage2_valid;
  logic [2:0]  stage2_engine;
  logic [6:0]  stage2_row, stage2_step;
  logic [5:0]  stage2_word;
  logic        stage2_channel;
  tile_id_t    stage2_tile;
  logic [8:0]  stage2_from_result;
  context_id_t stage2_context;
  logic [9:0]  stage2_words;
  logic [3:0]  stage2_last_lanes;
  logic [11:0] stage2_height;

  always_ff @(posedge clk) begin
    stage2_valid       <= stage1_valid && !clear_seen;
    stage2_engine      <= stage1_engine;
    stage2_row         <= stage1_row;
    stage2_step        <= stage1_step;
    stage2_word        <= stage1_word;
    stage2_channel     <= stage1_channel;
    stage2_tile        <= load_tile[stage1_engine];
    stage2_from_result <= load_from_result[stage1_engine];
    stage2_context     <= load_context[stage1_engine];
    stage2_words       <= context_words[load_context[stage1_engine]];
    stage2_last_lanes  <= context_last_lanes[load_context[stage1_engine]];
    stage2_height      <= context_height[load_context[stage1_engine]];
  end

  // Stage 2b: the frame lines and words from the tile on. A tile lies
  // inside its frame, so neither count is below one.
  logic        stage2b_valid;
  logic [2:0]  stage2b_engine;
  logic [6:0]  stage2b_row, stage2b_step;
  logic [5:0]  stage2b_word;
  logic        stage2b_channel;
  tile_id_t    stage2b_tile;
  logic [8:0]  stage2b_from_result;
  context_id_t stage2b_context;
  logic [9:0]  stage2b_words_left;
  logic [3:0]  stage2b_last_lanes;
  logic [11:0] stage2b_lines_left;

  always_ff @(posedge clk) begin
    stage2b_valid       <= stage2_valid && !clear_seen;
    stage2b_engine      <= stage2_engine;
    stage2b_row         <= stage2_row;
    stage2b_step        <= stage2_step;
    stage2b_word        <= stage2_word;
    stage2b_channel     <= stage2_channel;
    stage2b_tile        <= stage2_tile;
    stage2b_from_result <= stage2_from_result;
    stage2b_context     <= stage2_context;
    stage2b_words_left  <= stage2_words - {stage2_tile.column, 5'd0};
    stage2b_last_lanes  <= stage2_last_lanes;
    stage2b_lines_left  <= stage2_height - {stage2_tile.row, 6'd0};
  end

  // the slot RAMs never hold the spare bits
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] slot_bytes(input logic [35:0] word);
    return {word[34:27], word[25:18], word[16:9], word[7:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Stage 3 geometry and stage 4 flags. Region word k is frame word
  // 32c - 1 + k, so it is inside the frame when k is at most the words from
  // 32c on, and it is the frame's last word when equal. Region row r of
  // tile row t is frame line 64t + r - 1, inside when r is at most the
  // lines from 64t on, and the last line when equal. The compares are made
  // before stage 3, so stage 4 only combines flags.
  logic [1:0]  row_segment, column_segment;
  logic [2:0]  visited_row;

  always_comb begin
    row_segment    = stage2b_row == 7'd0 ? 2'd0 : stage2b_row == 7'(LAST_ROW) ? 2'd2 : 2'd1;
    column_segment = stage2b_word == 6'd0 ? 2'd0 : stage2b_word == 6'd33 ? 2'd2 : 2'd1;
    case (row_segment)
      2'd0:    visited_row = stage2b_from_result[2:0];
      2'd1:    visited_row = stage2b_from_result[5:3];
      default: visited_row = stage2b_from_result[8:6];
    endcase
  end

  logic        stage3_valid;
  logic [2:0]  stage3_engine;
  logic [6:0]  stage3_step;
  logic [5:0]  stage3_word;
  logic        stage3_line_inside, stage3_line_last, stage3_word_inside, stage3_word_last;
  logic        stage3_top, stage3_first_column, stage3_visited;
  logic [3:0]  stage3_last_lanes;
  context_id_t stage3_context;
  logic [31:0] stage3_mask, stage3_source;

  always_ff @(posedge clk) begin
    stage3_valid        <= stage2b_valid && !clear_seen;
    stage3_engine       <= stage2b_engine;
    stage3_step         <= stage2b_step;
    stage3_word         <= stage2b_word;
    stage3_line_inside  <= !(stage2b_tile.row == '0 && stage2b_row == '0) &&
                           !(stage2b_lines_left[11:7] == '0 && stage2b_lines_left[6:0] < stage2b_row);
    stage3_line_last    <= stage2b_lines_left[11:7] == '0 && stage2b_lines_left[6:0] == stage2b_row;
    stage3_top          <= stage2b_tile.row == '0 && stage2b_row == 7'd1;
    stage3_word_inside  <= (stage2b_word != '0 || stage2b_tile.column != '0) &&
                           !(stage2b_words_left[9:6] == '0 && stage2b_words_left[5:0] < stage2b_word);
    stage3_word_last    <= stage2b_words_left[9:6] == '0 && stage2b_words_left[5:0] == stage2b_word;
    stage3_first_column <= stage2b_tile.column == '0;
    stage3_visited      <= visited_row[column_segment];
    stage3_last_lanes   <= stage2b_last_lanes;
    stage3_context      <= stage2b_context;
    stage3_mask         <= slot_bytes(slot_mask[stage2b_channel]);
    stage3_source       <= slot_bytes(slot_source[stage2b_channel]);
  end

  logic [3:0] lanes_in_frame, border_lanes;

  always_comb begin
    lanes_in_frame = '0;
    if (stage3_line_inside && stage3_word_inside)
      lanes_in_frame = stage3_word_last ? stage3_last_lanes : 4'hF;

    // the last lane inside the frame is the frame's right border
    border_lanes = '0;
    if (stage3_top || stage3_line_last)
      border_lanes = 4'hF;
    if (stage3_word == 6'd1 && stage3_first_column)
      border_lanes[0] = 1'b1;
    if (stage3_word_last)
      border_lanes = border_lanes | (stage3_last_lanes ^ {1'b0, stage3_last_lanes[3:1]});
  end

  // stage 4: slot words of the channel
  logic        stage4_valid;
  logic [2:0]  stage4_engine;
  logic [6:0]  stage4_step;
  logic [3:0]  stage4_lanes, stage4_border;
  logic        stage4_visited;
  logic [31:0] stage4_mask, stage4_source;
  logic [1:0]  stage4_mode;
  logic [7:0]  stage4_offset;
  logic        stage4_residue;

  always_ff @(posedge clk) begin
    stage4_valid   <= stage3_valid && !clear_seen;
    stage4_engine  <= stage3_engine;
    stage4_step    <= stage3_step;
    stage4_lanes   <= lanes_in_frame;
    stage4_border  <= border_lanes & lanes_in_frame;
    stage4_visited <= stage3_visited;
    stage4_mask    <= stage3_mask;
    stage4_source  <= stage3_source;
    stage4_mode    <= context_marker_mode[stage3_context];
    stage4_offset  <= context_marker_offset[stage3_context];
    stage4_residue <= context_output_mode[stage3_context];
  end

  // stage 5: initial marker, or J back from the result buffer
  logic [3:0][7:0] marker;

  marker_gen #(.LANES(4)) marker_unit (
    .clk    (clk),
    .mode   (stage4_mode),
    .offset (stage4_offset),
    .mask   (stage4_mask),
    .host   (stage4_source),
    .border (stage4_border),
    .marker (marker)
  );

  logic            stage5_valid;
  logic [2:0]      stage5_engine;
  logic            stage5_odd;
  logic [3:0]      stage5_lanes;
  logic            stage5_visited;
  logic [3:0][7:0] stage5_mask, stage5_result;

  always_ff @(posedge clk) begin
    stage5_valid   <= stage4_valid && !clear_seen;
    stage5_engine  <= stage4_engine;
    stage5_odd     <= stage4_step[0];
    stage5_lanes   <= stage4_lanes;
    stage5_visited <= stage4_visited;
    stage5_mask    <= stage4_mask;
    for (int lane = 0; lane < 4; lane++)
      stage5_result[lane] <= stage4_residue ? stage4_mask[8*lane +: 8] - stage4_source[8*lane +: 8]
                                            : stage4_source[8*lane +: 8];
  end

  // stage 6: tile words and the beat
  logic [3:0][17:0] tile_word;
  logic [17:0]      leftover [ENGINES];
  logic [35:0]      beat;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      tile_word[lane] = '0;
      if (stage5_lanes[lane])
        tile_word[lane] = {1'b0, stage5_mask[lane], 1'b0, stage5_visited ? stage5_result[lane] : marker[lane]};
    end
    beat = stage5_odd ? {tile_word[0], leftover[stage5_engine]} : {tile_word[2], tile_word[1]};
  end

  always_ff @(posedge clk)
    if (stage5_valid && !stage5_odd)
      leftover[stage5_engine] <= tile_word[3];

  // stage 7: the beat is registered before it goes to the queues, which sit
  // next to their engines' FIFOs, so the route across the die starts at a
  // register. Queue room was taken at the pick, so the write a clock later
  // cannot overflow.
  logic        beat_due [ENGINES];
  logic        beat_write [ENGINES];
  logic [35:0] beat_word;

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      beat_due[engine]   <= stage4_valid && stage4_engine == 3'(engine) && stage4_step != '0 && !clear_seen;
      beat_write[engine] <= beat_due[engine] && !clear_seen;
    end
    beat_word <= beat;
  end

  logic [ENGINES-1:0] beat_due_any, beat_write_any;

  always_comb
    for (int engine = 0; engine < ENGINES; engine++) begin
      beat_due_any[engine]   = beat_due[engine];
      beat_write_any[engine] = beat_write[engine];
    end

  // output queues, one per engine

  // The load port is a register: valid, with the word taken from the queue
  // when the port is free or taken. The engine's ready is applied through
  // late_select, so it meets one LUT here. A halt closes the port from the
  // next clock, and the word it held is dropped with the rest of the flush.
  for (genvar engine = 0; engine < ENGINES; engine++) begin : queues
    logic [35:0] entries [CREDITS];
    logic [2:0]  write_pointer, read_pointer;
    logic [3:0]  count;
    logic        stored;
    typedef struct packed {
      logic       move;
      logic       valid;
      logic       beat_out;
      logic [3:0] count;
      logic       filled;
    } port_t;

    port_t taken, waited, next;
    logic  move;

    logic        filled;
    logic [3:0]  count_kept, count_moved;

    assign stored      = filled && !queue_halt[engine];
    assign count_kept  = count + 4'(beat_write[engine]);
    assign count_moved = count + 4'(beat_write[engine]) - 4'd1;

    // the engine's ready high and low
    always_comb begin
      taken.move      = stored;
      taken.valid     = stored && !clear_seen;
      taken.beat_out  = engine_load_valid[engine];
      taken.count     = stored ? count_moved : count_kept;
      taken.filled    = stored ? count_moved != '0 : count_kept != '0;
      waited.move     = stored && !engine_load_valid[engine];
      waited.valid    = !queue_halt[engine] && !clear_seen && (engine_load_valid[engine] || filled);
      waited.beat_out = 1'b0;
      waited.count    = stored && !engine_load_valid[engine] ? count_moved : count_kept;
      waited.filled   = stored && !engine_load_valid[engine] ? count_moved != '0 : count_kept != '0;
    end

    (* keep_hierarchy *)
    late_select #(.WIDTH($bits(port_t))) ready_select (
      .select    (engine_load_ready[engine]),
      .chosen    (taken),
      .otherwise (waited),
      .result    (next)
    );

    assign move             = next.move;
    assign beat_out[engine] = next.beat_out;

    always_ff @(posedge clk)
      if (beat_write[engine])
        entries[write_pointer] <= beat_word;

    always_ff @(posedge clk) begin
      if (clear_seen) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        count         <= '0;
        filled        <= 1'b0;
      end else begin
        if (beat_write[engine])
          write_pointer <= write_pointer + 1'b1;
        if (move)
          read_pointer <= read_pointer + 1'b1;
        count  <= next.count;
        filled <= next.filled;
      end
    end

    // The port valid clears asynchronously on rst, so that it is low in
    // every clock of a reset, and through its next value on the stream's
    // own copy.
    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge clk or posedge rst)
      if (rst)
        engine_load_valid[engine] <= 1'b0;
      else
        engine_load_valid[engine] <= next.valid;
    /* verilator lint_on SYNCASYNCNET */

    always_ff @(posedge clk)
      if (move)
        engine_load_data[engine] <= entries[read_pointer];
  end

  // registered: once idle while halted, a unit stays idle
  always_ff @(posedge clk)
    idle <= !pick_valid && !stage1_valid && !stage2_valid && !stage2b_valid && !stage3_valid && !stage4_valid &&
            !stage5_valid && !(|beat_due_any) && !(|beat_write_any);

endmodule
