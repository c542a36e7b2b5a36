// Store collection of the tile DMA: engine store beats into the line slots of both channels.
// One engine is granted a clock ahead, round robin among those with a beat
// waiting and room for it, so store_ready leaves a register. Each beat is
// turned into the stored form (J, or I - J in residue mode) and written as
// one half of a slot word, and a finished line is handed to its channel.
module dma_collect
  import mr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        halt,
  input  logic        clear,

  // per-engine store jobs
  input  logic        store_active  [ENGINES],
  input  logic        store_start   [ENGINES],
  input  logic        store_residue [ENGINES],

  // line slots of both channels
  input  logic        store_space         [2][ENGINES],
  output logic        store_line_done     [2][ENGINES],
  output logic [8:0]  store_write_address [2],
  output logic [3:0]  store_write_lanes   [2],
  output logic [35:0] store_write_data    [2],

  // engine store ports
  input  logic        engine_store_valid [ENGINES],
  output logic        engine_store_ready [ENGINES],
  input  logic [31:0] engine_store_data  [ENGINES],

  output logic        idle
);


  // The flush clear and the reset are taken through a register of their
  // own here, to keep their fan-out off the paths of the other units, so
  // the collector enters and leaves reset a clock after the rest of the DMA.
  logic clear_seen;

  always_ff @(posedge clk)
    clear_seen <= clear || rst;

  localparam int BEATS = STORE_BEATS;

  logic [12:0] beats        [ENGINES];
  logic        beats_full   [ENGINES];
  logic        beats_last   [ENGINES];
  logic        line_last    [ENGINES];
  logic        collect_slot [ENGINES][2];
  logic [ENGINES-1:0] take, wanted;
  logic        next_channel [ENGINES];

  // Grant for the next clock. The beat granted now may or may not be taken,
  // so the room for the next beat is judged as if it were: this keeps the
  // engine's valid out of everything but the request itself.
  // The job-level part of the condition is registered. A clock late it is
  // still safe: a store restarts only after all beats of the old one, when
  // the full flag already holds the grant back.
  logic job_open [ENGINES];

  always_ff @(posedge clk)
    for (int engine = 0; engine < ENGINES; engine++)
      job_open[engine] <= store_active[engine] && !store_start[engine] && !halt && !clear_seen;

  // The engines' valid flags are looked at a clock late here, so that they
  // reach no more than the take. A flag that has just fallen makes a grant
  // that takes nothing.
  logic [ENGINES-1:0] valid_seen;

  always_ff @(posedge clk)
    for (int engine = 0; engine < ENGINES; engine++)
      valid_seen[engine] <= engine_store_valid[engine] && !clear_seen;

  always_comb
    for (int engine = 0; engine < ENGINES; engine++) begin
      take[engine]         = engine_store_ready[engine] && engine_store_valid[engine];
      next_channel[engine] = beats[engine][6] ^ (engine_store_ready[engine] && line_last[engine]);
      wanted[engine]       = job_open[engine] && valid_seen[engine] &&
                             !beats_full[engine] && !(beats_last[engine] && engine_store_ready[engine]) &&
                             store_space[next_channel[engine]][engine];
    end

  logic [ENGINES-1:0] pick_grant;

  /* verilator lint_off PINCONNECTEMPTY */
  dma_round_robin #(.WIDTH(ENGINES)) arbiter (
    .clk     (clk),
    .rst     (clear_seen),
    .request (wanted),
    .advance (1'b1),
    .found   (),
    .grant   (pick_grant),
    .index   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The port readies clear asynchronously on rst, so that they are low in
  // every clock of a reset.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int engine = 0; engine < ENGINES; engine++)
        engine_store_ready[engine] <= 1'b0;
    end else begin
      for (int engine = 0; engine < ENGINES; engine++)
        engine_store_ready[engine] <= pick_grant[engine] && !clear_seen;
    end
  /* verilator lint_on SYNCASYNCNET */

  // beat positions
  always_ff @(posedge clk)
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (clear_seen || store_start[engine]) begin
        beats[engine]           <= '0;
        beats_full[engine]      <= 1'b0;
        beats_last[engine]      <= 1'b0;
        line_last[engine]       <= 1'b0;
        collect_slot[engine][0] <= 1'b0;
        collect_slot[engine][1] <= 1'b0;
      end else if (take[engine]) begin
        beats[engine]      <= beats[engine] + 1'b1;
        beats_full[engine] <= beats_last[engine];
        beats_last[engine] <= beats[engine] == 13'(BEATS - 2);
        line_last[engine]  <= beats[engine][5:0] == 6'd62;
        if (line_last[engine])
          collect_slot[engine][beats[engine][6]] <= !collect_slot[engine][beats[engine][6]];
      end
    end

  // Stage 1: the taken beat. The grant is one-hot and registered, so the
  // beat and its place are ORs of the granted engine's fields.
  logic [2:0]  granted_engine;
  logic [31:0] granted_data;
  logic [6:0]  granted_beat;
  logic        granted_slot;

  always_comb begin
    granted_engine = '0;
    granted_data   = '0;
    granted_beat   = '0;
    granted_slot   = 1'b0;
    for (int engine = 0; engine < ENGINES; engine++)
      if (engine_store_ready[engine]) begin
        granted_engine = granted_engine | 3'(engine);
        granted_data   = granted_data | engine_store_data[engine];
        granted_beat   = granted_beat | beats[engine][6:0];
        granted_slot   = granted_slot | collect_slot[engine][beats[engine][6]];
      end
  end

  // the taken beat is kept per engine, so each engine's valid meets one LUT
  logic [ENGINES-1:0] stage1_take;
  logic        stage1_valid;
  logic [2:0]  stage1_engine;
  logic [31:0] stage1_data;
  logic [6:0]  stage1_beat;
  logic        stage1_slot;

  always_ff @(posedge clk) begin
    stage1_take   <= clear_seen ? '0 : take;
    stage1_engine <= granted_engine;
    stage1_data   <= granted_data;
    stage1_beat   <= granted_beat;
    stage1_slot   <= granted_slot;
  end

  assign stage1_valid = |stage1_take;

  // stage 2: stored form, placed in its half of the slot word
  logic        stage2_valid;
  logic [2:0]  stage2_engine;
  logic        stage2_channel;
  logic        stage2_line_end;
  logic [8:0]  stage2_address;
  logic [3:0]  stage2_lanes;
  logic [15:0] stage2_pixels;

  always_ff @(posedge clk) begin
    stage2_valid    <= stage1_valid && !clear_seen;
    stage2_engine   <= stage1_engine;
    stage2_channel  <= stage1_beat[6];
    stage2_line_end <= stage1_beat[5:0] == 6'd63;
    stage2_address  <= {stage1_engine, stage1_slot, stage1_beat[5:1]};
    stage2_lanes    <= stage1_beat[0] ? 4'b1100 : 4'b0011;
    if (store_residue[stage1_engine])
      stage2_pixels <= {stage1_data[31:24] - stage1_data[15:8], stage1_data[23:16] - stage1_data[7:0]};
    else
      stage2_pixels <= stage1_data[15:0];
  end

  always_comb
    for (int channel = 0; channel < 2; channel++) begin
      store_write_address[channel] = stage2_address;
      store_write_lanes[channel]   = stage2_valid && stage2_channel == 1'(channel) ? stage2_lanes : 4'b0000;
      store_write_data[channel]    = {1'b0, stage2_pixels[15:8], 1'b0, stage2_pixels[7:0],
                                      1'b0, stage2_pixels[15:8], 1'b0, stage2_pixels[7:0]};
      for (int engine = 0; engine < ENGINES; engine++)
        store_line_done[channel][engine] = stage2_valid && stage2_line_end &&
                                           stage2_channel == 1'(channel) && stage2_engine == 3'(engine);
    end

  // registered: once idle while halted, a unit stays idle
  always_ff @(posedge clk)
    idle <= !stage1_valid && !stage2_valid;

endmodule
