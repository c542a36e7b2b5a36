// Bench top of the memory side: arbiter, tile DMA, host-marker writer, two SDRAM controllers, six engine slots
module tb_memory_top
  import mr_pkg::*;
#(
  parameter int POWER_UP_CYCLES = 25000
) (
  input  logic          clk_sys,
  input  logic          clk_eng,
  input  logic          rst_sys,
  input  logic          rst_eng,
  output logic          engine_reset,

  // scheduler side of the DMA
  input  logic          dma_job_valid,
  output logic          dma_job_ready,
  input  logic [2:0]    dma_job_engine,
  input  logic [1:0]    dma_job_context,
  input  logic [4:0]    dma_job_row,
  input  logic [3:0]    dma_job_column,
  input  logic [8:0]    dma_job_from_result,
  output logic [5:0]    engine_available,
  output logic          dma_commit_valid,
  input  logic          dma_commit_ready,
  output logic [42:0]   dma_commit,
  output logic [2:0]    dma_commit_engine,
  output logic [15:0]   context_transfers,

  // context table, four entries packed
  input  logic [47:0]   context_width,
  input  logic [47:0]   context_height,
  input  logic [7:0]    context_marker_mode,
  input  logic [31:0]   context_marker_offset,
  input  logic [3:0]    context_output_mode,
  input  logic [19:0]   context_mask_buffer,
  input  logic [19:0]   context_result_buffer,
  input  logic [19:0]   context_host_marker_buffer,
  input  logic [3:0]    context_marker_open,
  input  logic [63:0]   context_frame,

  // host-marker packets
  input  logic          marker_valid,
  output logic          marker_ready,
  input  logic [15:0]   marker_tag,
  input  logic [15:0]   marker_line,
  input  logic [15:0]   marker_x,
  input  logic [15:0]   marker_sequence,
  input  logic [31:0]   marker_data,
  input  logic          marker_last,
  output logic [47:0]   marker_lines,
  output logic [3:0]    marker_gap,
  output logic [3:0]    marker_busy,

  // bench clients: port 2k + channel, k = 0 camera (client 0), k = 1 result reader (client 2)
  input  logic [3:0]    port_req_valid,
  output logic [3:0]    port_req_ready,
  input  logic [3:0]    port_req_write,
  input  logic [19:0]   port_req_buffer,
  input  logic [43:0]   port_req_line,
  input  logic [35:0]   port_req_word,
  input  logic [23:0]   port_req_last,
  input  logic [127:0]  port_wr_data,
  input  logic [15:0]   port_wr_enable,
  output logic [3:0]    port_wr_accept,
  output logic [3:0]    port_rd_valid,
  output logic [127:0]  port_rd_data,
  output logic [3:0]    port_rd_last,
  output logic [3:0]    port_wr_done,

  // arbiter taps: client c, channel h at bit 2c + h
  output logic [7:0]    client_req_valid,
  output logic [7:0]    client_req_ready,
  output logic [7:0]    client_req_write,
  output logic [39:0]   client_req_buffer,
  output logic [87:0]   client_req_line,
  output logic [71:0]   client_req_word,
  output logic [47:0]   client_req_last,
  output logic [1:0]    controller_request_valid,
  output logic [1:0]    controller_request_ready,
  output logic [69:0]   controller_request,
  output logic [1:0]    controller_wr_accept,
  output logic [1:0]    controller_wr_done,
  output logic [7:0]    controller_wr_done_tag,
  output logic [1:0]    controller_rd_valid,
  output logic [7:0]    controller_rd_tag,

  // engine taps, clk_sys side of the slots
  output logic [5:0]    slot_job_valid,
  output logic [5:0]    slot_job_ready,
  output logic [65:0]   slot_job,
  output logic [5:0]    slot_load_valid,
  output logic [5:0]    slot_load_ready,
  output logic [5:0]    slot_store_valid,
  output logic [5:0]    slot_store_ready,
  output logic [191:0]  slot_store_data,
  output logic [5:0]    slot_done_valid,
  output logic [5:0]    slot_done_ready,
  output logic [257:0]  slot_done,

  // engine taps, clk_eng side
  output logic [5:0]    core_job_valid,
  output logic [5:0]    core_job_ready,
  output logic [65:0]   core_job,
  output logic [5:0]    core_load_valid,
  output logic [5:0]    core_load_ready,
  output logic [215:0]  core_load_data,

  // SDRAM pins, channel h in slice h
  output logic [25:0]   sdram_a,
  output logic [3:0]    sdram_ba,
  output logic [1:0]    sdram_cs_n,
  output logic [1:0]    sdram_ras_n,
  output logic [1:0]    sdram_cas_n,
  output logic [1:0]    sdram_we_n,
  output logic [1:0]    sdram_cke,
  output logic [7:0]    sdram_dqm,
  output logic [63:0]   sdram_dq_out,
  output logic [63:0]   sdram_dq_oe_n,
  input  logic [63:0]   sdram_dq_in
);

  localparam int CLIENTS = 4;

  // Engine reset as clk_sys sees it: asserted at once, released three
  // clk_sys edges after rst_eng.
  reset_sync #(.STAGES(3)) engine_reset_sync (.clk(clk_sys), .reset_in(rst_eng), .reset_out(engine_reset));

  // context table
  logic [11:0] width       [CONTEXTS];
  logic [11:0] height      [CONTEXTS];
  logic [1:0]  mode        [CONTEXTS];
  logic [7:0]  offset      [CONTEXTS];
  logic        output_mode [CONTEXTS];
  buffer_id_t  mask_buffer [CONTEXTS];
  buffer_id_t  result_buffer [CONTEXTS];
  buffer_id_t  host_buffer [CONTEXTS];
  logic        marker_open [CONTEXTS];
  logic [15:0] frame       [CONTEXTS];
  logic [3:0]  transfers   [CONTEXTS];
  logic [11:0] lines       [CONTEXTS];
  logic        gap         [CONTEXTS];
  logic        busy        [CONTEXTS];

  for (genvar c = 0; c < CONTEXTS; c++) begin : contexts
    assign width[c]         = context_width[12*c +: 12];
    assign height[c]        = context_height[12*c +: 12];
    assign mode[c]          = context_marker_mode[2*c +: 2];
    assign offset[c]        = context_marker_offset[8*c +: 8];
    assign output_mode[c]   = context_output_mode[c];
    assign mask_buffer[c]   = context_mask_buffer[5*c +: 5];
    assign result_buffer[c] = context_result_buffer[5*c +: 5];
    assign host_buffer[c]   = context_host_marker_buffer[5*c +: 5];
    assign marker_open[c]   = context_marker_open[c];
    assign frame[c]         = context_frame[16*c +: 16];
    assign context_transfers[4*c +: 4] = transfers[c];
    assign marker_lines[12*c +: 12]    = lines[c];
    assign marker_gap[c]               = gap[c];
    assign marker_busy[c]              = busy[c];
  end

  // arbiter client ports
  logic        req_valid  [CLIENTS][2];
  logic        req_ready  [CLIENTS][2];
  logic        req_write  [CLIENTS][2];
  buffer_id_t  req_buffer [CLIENTS][2];
  logic [10:0] req_line   [CLIENTS][2];
  logic [8:0]  req_word   [CLIENTS][2];
  logic [5:0]  req_last   [CLIENTS][2];
  logic [31:0] wr_data    [CLIENTS][2];
  logic [3:0]  wr_enable  [CLIENTS][2];
  logic        wr_accept  [CLIENTS][2];
  logic        rd_valid   [CLIENTS][2];
  logic [31:0] rd_data    [CLIENTS][2];
  logic        rd_last    [CLIENTS][2];
  logic        wr_done    [CLIENTS][2];

  // bench clients 0 and 2
  for (genvar k = 0; k < 2; k++) begin : bench_clients
    for (genvar h = 0; h < 2; h++) begin : channels
      localparam int P = 2 * k + h;
      localparam int C = 2 * k;
      assign req_valid[C][h]  = port_req_valid[P];
      assign req_write[C][h]  = port_req_write[P];
      assign req_buffer[C][h] = port_req_buffer[5*P +: 5];
      assign req_line[C][h]   = port_req_line[11*P +: 11];
      assign req_word[C][h]   = port_req_word[9*P +: 9];
      assign req_last[C][h]   = port_req_last[6*P +: 6];
      assign wr_data[C][h]    = port_wr_data[32*P +: 32];
      assign wr_enable[C][h]  = port_wr_enable[4*P +: 4];
      assign port_req_ready[P]        = req_ready[C][h];
      assign port_wr_accept[P]        = wr_accept[C][h];
      assign port_rd_valid[P]         = rd_valid[C][h];
      assign port_rd_data[32*P +: 32] = rd_data[C][h];
      assign port_rd_last[P]          = rd_last[C][h];
      assign port_wr_done[P]          = wr_done[C][h];
    end
  end

  for (genvar c = 0; c < CLIENTS; c++) begin : taps
    for (genvar h = 0; h < 2; h++) begin : channels
      assign client_req_valid[2*c + h]          = req_valid[c][h];
      assign client_req_ready[2*c + h]          = req_ready[c][h];
      assign client_req_write[2*c + h]          = req_write[c][h];
      assign client_req_buffer[5*(2*c + h) +: 5]  = req_buffer[c][h];
      assign client_req_line[11*(2*c + h) +: 11]  = req_line[c][h];
      assign client_req_word[9*(2*c + h) +: 9]    = req_word[c][h];
      assign client_req_last[6*(2*c + h) +: 6]    = req_last[c][h];
    end
  end

  // host-marker writer, client 1
  logic unused_marker_reads;
  assign unused_marker_reads = ^{rd_valid[1][0], rd_valid[1][1], rd_data[1][0], rd_data[1][1],
                                 rd_last[1][0], rd_last[1][1]};

  // The scheduler opens a context with a hand of the next frame's marker
  // slot, one context a clock. The bench opens contexts through the table,
  // so each open flag that rises is handed here in turn, the first in the
  // clock it rises. The next frame's slot itself stays closed.
  logic [CONTEXTS-1:0] open_seen, hand_wait, hand_pending;
  logic                marker_hand;
  context_id_t         marker_hand_context;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++)
      hand_pending[c] = hand_wait[c] || (marker_open[c] && !open_seen[c]);
    marker_hand         = !rst_sys && hand_pending != '0;
    marker_hand_context = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--)
      if (hand_pending[c])
        marker_hand_context = 2'(c);
  end

  always_ff @(posedge clk_sys)
    for (int c = 0; c < CONTEXTS; c++) begin
      open_seen[c] <= !rst_sys && marker_open[c];
      hand_wait[c] <= !rst_sys && hand_pending[c] && !(marker_hand && marker_hand_context == 2'(c));
    end

  logic unused_next_marker;

  marker_writer writer (
    .clk                        (clk_sys),
    .rst                        (rst_sys),
    .marker_valid               (marker_valid),
    .marker_ready               (marker_ready),
    .marker_tag                 (marker_tag),
    .marker_line                (marker_line),
    .marker_x                   (marker_x),
    .marker_sequence            (marker_sequence),
    .marker_data                (marker_data),
    .marker_last                (marker_last),
    .context_marker_open        (marker_open),
    .context_frame              (frame),
    .context_width              (width),
    .context_height             (height),
    .context_host_marker_buffer (host_buffer),
    .marker_lines               (lines),
    .marker_gap                 (gap),
    .marker_busy                (busy),
    .next_marker_open           (1'b0),
    .next_marker_frame          (16'd0),
    .next_marker_width          (12'd0),
    .next_marker_height         (12'd0),
    .next_marker_buffer         ('0),
    .next_marker_hand           (marker_hand),
    .next_marker_context        (marker_hand_context),
    .next_marker_discard        (1'b0),
    .next_frame                 (16'hFFFF),
    .next_marker_gap            (unused_next_marker),
    .next_marker_busy           (),
    .req_valid                  (req_valid[1]),
    .req_ready                  (req_ready[1]),
    .req_write                  (req_write[1]),
    .req_buffer                 (req_buffer[1]),
    .req_line                   (req_line[1]),
    .req_word                   (req_word[1]),
    .req_last                   (req_last[1]),
    .wr_data                    (wr_data[1]),
    .wr_enable                  (wr_enable[1]),
    .wr_accept                  (wr_accept[1]),
    .wr_done                    (wr_done[1])
  );

  // tile DMA, client 3, and the engine slots
  logic        job_valid   [ENGINES];
  logic        job_ready   [ENGINES];
  job_t        job         [ENGINES];
  logic        load_valid  [ENGINES];
  logic        load_ready  [ENGINES];
  logic [35:0] load_data   [ENGINES];
  logic        store_valid [ENGINES];
  logic        store_ready [ENGINES];
  logic [31:0] store_data  [ENGINES];
  logic        done_valid  [ENGINES];
  logic        done_ready  [ENGINES];
  completion_t done        [ENGINES];
  completion_t commit;

  tile_id_t dma_job_tile;
  assign dma_job_tile = '{row: dma_job_row, column: dma_job_column};
  assign dma_commit   = commit;

  frame_dma dma (
    .clk                        (clk_sys),
    .rst                        (rst_sys),
    .engine_reset               (engine_reset),
    .dma_job_valid              (dma_job_valid),
    .dma_job_ready              (dma_job_ready),
    .dma_job_engine             (dma_job_engine),
    .dma_job_context            (dma_job_context),
    .dma_job_tile               (dma_job_tile),
    .dma_job_from_result        (dma_job_from_result),
    .engine_available           (engine_available),
    .dma_commit_valid           (dma_commit_valid),
    .dma_commit_ready           (dma_commit_ready),
    .dma_commit                 (commit),
    .dma_commit_engine          (dma_commit_engine),
    .context_transfers          (transfers),
    .context_width              (width),
    .context_height             (height),
    .context_marker_mode        (mode),
    .context_marker_offset      (offset),
    .context_output_mode        (output_mode),
    .context_mask_buffer        (mask_buffer),
    .context_result_buffer      (result_buffer),
    .context_host_marker_buffer (host_buffer),
    .engine_job_valid           (job_valid),
    .engine_job_ready           (job_ready),
    .engine_job                 (job),
    .engine_load_valid          (load_valid),
    .engine_load_ready          (load_ready),
    .engine_load_data           (load_data),
    .engine_store_valid         (store_valid),
    .engine_store_ready         (store_ready),
    .engine_store_data          (store_data),
    .engine_done_valid          (done_valid),
    .engine_done_ready          (done_ready),
    .engine_done                (done),
    .req_valid                  (req_valid[3]),
    .req_ready                  (req_ready[3]),
    .req_write                  (req_write[3]),
    .req_buffer                 (req_buffer[3]),
    .req_line                   (req_line[3]),
    .req_word                   (req_word[3]),
    .req_last                   (req_last[3]),
    .wr_data                    (wr_data[3]),
    .wr_enable                  (wr_enable[3]),
    .wr_accept                  (wr_accept[3]),
    .rd_valid                   (rd_valid[3]),
    .rd_data                    (rd_data[3]),
    .rd_last                    (rd_last[3]),
    .wr_done                    (wr_done[3])
  );

  for (genvar e = 0; e < ENGINES; e++) begin : engines
    engine_slot slot (
      .clk_sys     (clk_sys),
      .rst_sys     (rst_sys),
      .clk_eng     (clk_eng),
      .rst_eng     (rst_eng),
      .job_valid   (job_valid[e]),
      .job_ready   (job_ready[e]),
      .job         (job[e]),
      .load_valid  (load_valid[e]),
      .load_ready  (load_ready[e]),
      .load_data   (load_data[e]),
      .store_valid (store_valid[e]),
      .store_ready (store_ready[e]),
      .store_data  (store_data[e]),
      .done_valid  (done_valid[e]),
      .done_ready  (done_ready[e]),
      .done        (done[e])
    );

    assign slot_job_valid[e]            = job_valid[e];
    assign slot_job_ready[e]            = job_ready[e];
    assign slot_job[11*e +: 11]         = job[e];
    assign slot_load_valid[e]           = load_valid[e];
    assign slot_load_ready[e]           = load_ready[e];
    assign slot_store_valid[e]          = store_valid[e];
    assign slot_store_ready[e]          = store_ready[e];
    assign slot_store_data[32*e +: 32]  = store_data[e];
    assign slot_done_valid[e]           = done_valid[e];
    assign slot_done_ready[e]           = done_ready[e];
    assign slot_done[43*e +: 43]        = done[e];

    assign core_job_valid[e]            = slot.engine_job_valid;
    assign core_job_ready[e]            = slot.engine_job_ready;
    assign core_job[11*e +: 11]         = slot.engine_job;
    assign core_load_valid[e]           = slot.engine_load_valid;
    assign core_load_ready[e]           = slot.engine_load_ready;
    assign core_load_data[36*e +: 36]   = slot.engine_load_data;
  end

  // arbiter and controllers
  logic           request_valid [2];
  logic           request_ready [2];
  sdram_request_t request       [2];
  logic [31:0]    ctrl_wr_data  [2];
  logic [3:0]     ctrl_wr_enable [2];
  logic           ctrl_wr_accept [2];
  logic           ctrl_wr_done  [2];
  logic [3:0]     ctrl_wr_done_tag [2];
  logic           ctrl_rd_valid [2];
  logic [31:0]    ctrl_rd_data  [2];
  logic [3:0]     ctrl_rd_tag   [2];
  logic           ctrl_rd_last  [2];

  mem_arbiter #(.CLIENTS(CLIENTS), .CHANNELS(2)) arbiter (
    .clk                      (clk_sys),
    .rst                      (rst_sys),
    .req_valid                (req_valid),
    .req_ready                (req_ready),
    .req_write                (req_write),
    .req_buffer               (req_buffer),
    .req_line                 (req_line),
    .req_word                 (req_word),
    .req_last                 (req_last),
    .wr_data                  (wr_data),
    .wr_enable                (wr_enable),
    .wr_accept                (wr_accept),
    .rd_valid                 (rd_valid),
    .rd_data                  (rd_data),
    .rd_last                  (rd_last),
    .wr_done                  (wr_done),
    .controller_request_valid (request_valid),
    .controller_request_ready (request_ready),
    .controller_request       (request),
    .controller_wr_data       (ctrl_wr_data),
    .controller_wr_enable     (ctrl_wr_enable),
    .controller_wr_accept     (ctrl_wr_accept),
    .controller_wr_done       (ctrl_wr_done),
    .controller_wr_done_tag   (ctrl_wr_done_tag),
    .controller_rd_valid      (ctrl_rd_valid),
    .controller_rd_data       (ctrl_rd_data),
    .controller_rd_tag        (ctrl_rd_tag),
    .controller_rd_last       (ctrl_rd_last)
  );

  // The controller either drives one output enable or one active-low
  // release per DQ pin; the bench sees the per-pin form.
  logic dq_oe [2];

  for (genvar h = 0; h < 2; h++) begin : channels
`ifndef SDRAM_DQ_OE_N
    assign sdram_dq_oe_n[32*h +: 32] = {32{!dq_oe[h]}};
`else
    assign dq_oe[h] = 1'b0;
`endif

    sdram_ctrl #(.POWER_UP_CYCLES(POWER_UP_CYCLES)) controller (
      .clk           (clk_sys),
      .rst           (rst_sys),
      .request_valid (request_valid[h]),
      .request_ready (request_ready[h]),
      .request       (request[h]),
      .wr_data       (ctrl_wr_data[h]),
      .wr_enable     (ctrl_wr_enable[h]),
      .wr_accept     (ctrl_wr_accept[h]),
      .wr_done       (ctrl_wr_done[h]),
      .wr_done_tag   (ctrl_wr_done_tag[h]),
      .rd_valid      (ctrl_rd_valid[h]),
      .rd_data       (ctrl_rd_data[h]),
      .rd_tag        (ctrl_rd_tag[h]),
      .rd_last       (ctrl_rd_last[h]),
      .sdram_a       (sdram_a[13*h +: 13]),
      .sdram_ba      (sdram_ba[2*h +: 2]),
      .sdram_cs_n    (sdram_cs_n[h]),
      .sdram_ras_n   (sdram_ras_n[h]),
      .sdram_cas_n   (sdram_cas_n[h]),
      .sdram_we_n    (sdram_we_n[h]),
      .sdram_cke     (sdram_cke[h]),
      .sdram_dqm     (sdram_dqm[4*h +: 4]),
      .sdram_dq_out  (sdram_dq_out[32*h +: 32]),
`ifdef SDRAM_DQ_OE_N
      .sdram_dq_oe_n (sdram_dq_oe_n[32*h +: 32]),
`else
      .sdram_dq_oe   (dq_oe[h]),
`endif
      .sdram_dq_in   (sdram_dq_in[32*h +: 32])
    );

    assign controller_request_valid[h]    = request_valid[h];
    assign controller_request_ready[h]    = request_ready[h];
    assign controller_request[35*h +: 35] = request[h];
    assign controller_wr_accept[h]        = ctrl_wr_accept[h];
    assign controller_wr_done[h]          = ctrl_wr_done[h];
    assign controller_wr_done_tag[4*h +: 4] = ctrl_wr_done_tag[h];
    assign controller_rd_valid[h]         = ctrl_rd_valid[h];
    assign controller_rd_tag[4*h +: 4]    = ctrl_rd_tag[h];
  end

endmodule
