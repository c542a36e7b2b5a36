// Logic of the accelerator between the pin buffers of mr_top.
// mr_core only connects the units. The tile scheduler holds the frame
// contexts that the camera, the DMA and the host-marker writer read, and the
// memory arbiter serves the camera, the host-marker writer, the result
// formatter and the frame DMA on both SDRAM channels. Each unit takes its own
// registered copy of its domain reset and keeps its hierarchy, so synthesis
// counts it apart.
module mr_core
  import mr_pkg::*;
(
  // clocks and resets
  input  logic        clk_sys,
  input  logic        clk_eng,
  input  logic        clk_cam,
  input  logic        clk_rx,
  input  logic        rst_sys,
  input  logic        rst_eng,
  input  logic        rst_cam,
  input  logic        rst_rx,
  input  logic        pll_locked,
  output logic [3:0]  soft_reset,

  // SDRAM channel A (clk_sys)
  output logic [12:0] sdram_a_a,
  output logic [1:0]  sdram_a_ba,
  output logic        sdram_a_cs_n,
  output logic        sdram_a_ras_n,
  output logic        sdram_a_cas_n,
  output logic        sdram_a_we_n,
  output logic        sdram_a_cke,
  output logic [3:0]  sdram_a_dqm,
  output logic [31:0] sdram_a_dq_out,
  output logic [31:0] sdram_a_dq_oe_n,
  input  logic [31:0] sdram_a_dq_in,

  // SDRAM channel B (clk_sys)
  output logic [12:0] sdram_b_a,
  output logic [1:0]  sdram_b_ba,
  output logic        sdram_b_cs_n,
  output logic        sdram_b_ras_n,
  output logic        sdram_b_cas_n,
  output logic        sdram_b_we_n,
  output logic        sdram_b_cke,
  output logic [3:0]  sdram_b_dqm,
  output logic [31:0] sdram_b_dq_out,
  output logic [31:0] sdram_b_dq_oe_n,
  input  logic [31:0] sdram_b_dq_in,

  // RGMII transmit (clk_sys) and receive (clk_rx), both edges of a clock
  output logic [7:0]  rgmii_tx_data,
  output logic [1:0]  rgmii_tx_ctl,
  input  logic [7:0]  rgmii_rx_data,
  input  logic [1:0]  rgmii_rx_ctl,

  // PHY management (clk_sys)
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in,
  output logic        phy_rst_n,

  // camera (clk_cam)
  input  logic [15:0] cam_data,
  input  logic        cam_fv,
  input  logic        cam_lv,

  // configuration flash (clk_sys)
  output logic        flash_cs_n,
  output logic        flash_clk,
  output logic [3:0]  flash_d_out,
  output logic [3:0]  flash_d_oe,
  input  logic [3:0]  flash_d_in,

  // board
  output logic        reconfigure,
  output logic [2:0]  led
);

  localparam int CLIENTS = 4;
  localparam int CLIENT_CAMERA = 0;
  localparam int CLIENT_MARKER = 1;
  localparam int CLIENT_RESULT = 2;
  localparam int CLIENT_DMA    = 3;

  // Local reset copies, one flop per unit and domain. Placement puts each
  // next to its unit, so only these few flops load the wide domain nets.
  // keep stops synthesis from merging the copies back into one.
  logic scheduler_rst, dma_rst, arbiter_rst;
  logic camera_rst, camera_front_rst, marker_rst, result_rst;
  logic udp_rst, udp_receive_rst, mac_transmit_rst, mac_receive_rst;
  logic registers_rst, mdio_rst, flash_rst;

  (* keep *) always_ff @(posedge clk_sys) scheduler_rst    <= rst_sys;
  (* keep *) always_ff @(posedge clk_sys) dma_rst          <= rst_sys;
  (* keep *) always_ff @(posedge clk_sys) arbiter_rst      <= rst_sys;
  (* keep *) always_ff @(posedge clk_sys) camera_rst       <= rst_sys;
  (* keep *) always_ff @(posedge clk_sys) marker_rst       <= rst_sys;
  (* keep *) always_ff @(posedge clk_sys) result_rst       <= rst_sys;
  (* keep *) always_ff @(posedge clk_sys) udp_rst          <= rst_sys;
  (* keep *) always_ff @(posedge clk_sys) mac_transmit_rst <= rst_sys;
  (* keep *) always_ff @(posedge clk_sys) registers_rst    <= rst_sys;
  (* keep *) always_ff @(posedge clk_sys) mdio_rst         <= rst_sys;
  (* keep *) always_ff @(posedge clk_sys) flash_rst        <= rst_sys;

  // PCLK and RXC can be stopped while their domain is in reset, so these
  // copies are set without their clock and released by it.
  (* keep *) always_ff @(posedge clk_cam or posedge rst_cam)
    if (rst_cam) camera_front_rst <= 1'b1;
    else         camera_front_rst <= 1'b0;

  (* keep *) always_ff @(posedge clk_rx or posedge rst_rx)
    if (rst_rx) udp_receive_rst <= 1'b1;
    else        udp_receive_rst <= 1'b0;

  (* keep *) always_ff @(posedge clk_rx or posedge rst_rx)
    if (rst_rx) mac_receive_rst <= 1'b1;
    else        mac_receive_rst <= 1'b0;

  // The scheduler and the DMA see the other domains' resets as clk_sys levels.
  logic engine_reset, camera_reset, receive_reset;

  sync_level #(.WIDTH(3)) domain_reset_sync (
    .clk   (clk_sys),
    .clear (1'b0),
    .d     ({rst_eng, rst_cam, rst_rx}),
    .q     ({engine_reset, camera_reset, receive_reset})
  );

  // register file
  logic        capture_enable;
  logic [11:0] frame_width, frame_height;
  logic [1:0]  marker_mode;
  logic [7:0]  marker_offset;
  logic        output_mode;
  logic [31:0] marker_timeout, overdue_bound;
  logic [47:0] device_mac, host_mac, host_learn_mac;
  logic [31:0] device_ip, host_ip, host_learn_ip;
  logic [15:0] device_port, host_port, host_learn_port;
  logic        host_learn;
  logic        reg_valid, reg_write, reg_ready, reg_error;
  logic [15:0] reg_address;
  logic [31:0] reg_write_data, reg_read_data;
  logic [3:0]  context_busy, context_overdue;
  logic        frame_started, frame_dropped, frame_sent, frame_flagged;
  logic        rx_packet, rx_error, marker_error, tx_packet;
  logic [15:0] next_frame;
  logic [2:0]  flash_status;

  (* keep_hierarchy *)
  reg_bus registers (
    .clk             (clk_sys),
    .rst             (registers_rst),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_ready       (reg_ready),
    .reg_read_data   (reg_read_data),
    .reg_error       (reg_error),
    .pll_locked      (pll_locked),
    .context_busy    (context_busy),
    .context_overdue (context_overdue),
    .next_frame      (next_frame),
    .flash_status    (flash_status),
    .soft_reset      (soft_reset),
    .capture_enable  (capture_enable),
    .frame_width     (frame_width),
    .frame_height    (frame_height),
    .marker_mode     (marker_mode),
    .marker_offset   (marker_offset),
    .output_mode     (output_mode),
    .marker_timeout  (marker_timeout),
    .overdue_bound   (overdue_bound),
    .device_mac      (device_mac),
    .device_ip       (device_ip),
    .device_port     (device_port),
    .host_mac        (host_mac),
    .host_ip         (host_ip),
    .host_port       (host_port),
    .host_learn      (host_learn),
    .host_learn_mac  (host_learn_mac),
    .host_learn_ip   (host_learn_ip),
    .host_learn_port (host_learn_port),
    .frame_started   (frame_started),
    .frame_sent      (frame_sent),
    .frame_flagged   (frame_flagged),
    .frame_dropped   (frame_dropped),
    .rx_packet       (rx_packet),
    .rx_error        (rx_error),
    .marker_error    (marker_error),
    .tx_packet       (tx_packet)
  );

  // frame contexts, shared by the scheduler's clients
  logic [11:0] context_width              [CONTEXTS];
  logic [11:0] context_height             [CONTEXTS];
  logic [1:0]  context_marker_mode        [CONTEXTS];
  logic [7:0]  context_marker_offset      [CONTEXTS];
  logic        context_output_mode        [CONTEXTS];
  buffer_id_t  context_mask_buffer        [CONTEXTS];
  buffer_id_t  context_result_buffer      [CONTEXTS];
  buffer_id_t  context_host_marker_buffer [CONTEXTS];
  logic [15:0] context_frame              [CONTEXTS];
  logic        context_marker_open        [CONTEXTS];
  logic [3:0]  context_transfers          [CONTEXTS];
  logic [11:0] marker_lines               [CONTEXTS];
  logic        marker_gap                 [CONTEXTS];
  logic        marker_busy                [CONTEXTS];
  logic        next_marker_open, next_marker_hand, next_marker_discard, next_marker_gap, next_marker_busy;
  logic [15:0] next_marker_frame;
  logic [11:0] next_marker_width, next_marker_height;
  buffer_id_t  next_marker_buffer;
  context_id_t next_marker_context;

  // camera to scheduler
  logic        frame_start, frame_accept, frame_drop, line_done, frame_end;
  logic [15:0] frame_number;
  context_id_t accept_context, line_done_context, frame_end_context;
  buffer_id_t  accept_buffer;
  logic [8:0]  frame_end_flags;

  // scheduler and DMA
  logic               dma_job_valid, dma_job_ready;
  logic [2:0]         dma_job_engine;
  context_id_t        dma_job_context;
  tile_id_t           dma_job_tile;
  logic [8:0]         dma_job_from_result;
  logic [ENGINES-1:0] engine_available;
  logic               dma_commit_valid, dma_commit_ready;
  completion_t        dma_commit;
  logic [2:0]         dma_commit_engine;

  // scheduler to result formatter
  logic        report_valid, report_ready;
  logic [15:0] report_number;
  buffer_id_t  report_buffer;
  logic [11:0] report_width, report_height;
  logic        report_residue, report_status_only, report_status_last;
  logic [31:0] report_last_pixel_time, report_status_word;
  logic        buffer_release;
  buffer_id_t  buffer_release_id;
  logic [31:0] time_us;

  (* keep_hierarchy *)
  tile_scheduler scheduler (
    .clk                        (clk_sys),
    .rst                        (scheduler_rst),
    .engine_reset               (engine_reset),
    .camera_reset               (camera_reset),
    .receive_reset              (receive_reset),
    .frame_width                (frame_width),
    .frame_height               (frame_height),
    .marker_mode                (marker_mode),
    .marker_offset              (marker_offset),
    .output_mode                (output_mode),
    .marker_timeout             (marker_timeout),
    .overdue_bound              (overdue_bound),
    .context_busy               (context_busy),
    .context_overdue            (context_overdue),
    .frame_started              (frame_started),
    .frame_dropped              (frame_dropped),
    .time_us                    (time_us),
    .frame_start                (frame_start),
    .frame_number               (frame_number),
    .next_frame                 (next_frame),
    .frame_accept               (frame_accept),
    .accept_context             (accept_context),
    .accept_buffer              (accept_buffer),
    .frame_drop                 (frame_drop),
    .line_done                  (line_done),
    .line_done_context          (line_done_context),
    .frame_end                  (frame_end),
    .frame_end_context          (frame_end_context),
    .frame_end_flags            (frame_end_flags),
    .context_width              (context_width),
    .context_height             (context_height),
    .context_marker_mode        (context_marker_mode),
    .context_marker_offset      (context_marker_offset),
    .context_output_mode        (context_output_mode),
    .context_mask_buffer        (context_mask_buffer),
    .context_result_buffer      (context_result_buffer),
    .context_host_marker_buffer (context_host_marker_buffer),
    .context_frame              (context_frame),
    .context_marker_open        (context_marker_open),
    .marker_lines               (marker_lines),
    .marker_gap                 (marker_gap),
    .marker_busy                (marker_busy),
    .next_marker_open           (next_marker_open),
    .next_marker_frame          (next_marker_frame),
    .next_marker_width          (next_marker_width),
    .next_marker_height         (next_marker_height),
    .next_marker_buffer         (next_marker_buffer),
    .next_marker_hand           (next_marker_hand),
    .next_marker_context        (next_marker_context),
    .next_marker_discard        (next_marker_discard),
    .next_marker_gap            (next_marker_gap),
    .next_marker_busy           (next_marker_busy),
    .dma_job_valid              (dma_job_valid),
    .dma_job_ready              (dma_job_ready),
    .dma_job_engine             (dma_job_engine),
    .dma_job_context            (dma_job_context),
    .dma_job_tile               (dma_job_tile),
    .dma_job_from_result        (dma_job_from_result),
    .engine_available           (engine_available),
    .dma_commit_valid           (dma_commit_valid),
    .dma_commit_ready           (dma_commit_ready),
    .dma_commit                 (dma_commit),
    .dma_commit_engine          (dma_commit_engine),
    .context_transfers          (context_transfers),
    .report_valid               (report_valid),
    .report_ready               (report_ready),
    .report_number              (report_number),
    .report_buffer              (report_buffer),
    .report_width               (report_width),
    .report_height              (report_height),
    .report_residue             (report_residue),
    .report_status_only         (report_status_only),
    .report_last_pixel_time     (report_last_pixel_time),
    .report_status_word         (report_status_word),
    .report_status_last         (report_status_last),
    .buffer_release             (buffer_release),
    .buffer_release_id          (buffer_release_id)
  );

  // Memory arbiter clients, [client][channel]. Verilator sees a loop from
  // ready back to valid, because the camera forms both in one block; valid
  // never depends on ready, so the warning is switched off here.
  /* verilator lint_off UNOPTFLAT */
  logic        client_req_valid  [CLIENTS][2];
  logic        client_req_ready  [CLIENTS][2];
  /* verilator lint_on UNOPTFLAT */
  logic        client_req_write  [CLIENTS][2];
  buffer_id_t  client_req_buffer [CLIENTS][2];
  logic [10:0] client_req_line   [CLIENTS][2];
  logic [8:0]  client_req_word   [CLIENTS][2];
  logic [5:0]  client_req_last   [CLIENTS][2];
  logic [31:0] client_wr_data    [CLIENTS][2];
  logic [3:0]  client_wr_enable  [CLIENTS][2];
  logic        client_wr_accept  [CLIENTS][2];
  logic        client_wr_done    [CLIENTS][2];

  // The camera and the host-marker writer only write, so their read
  // returns go nowhere.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        client_rd_valid   [CLIENTS][2];
  logic [31:0] client_rd_data    [CLIENTS][2];
  logic        client_rd_last    [CLIENTS][2];
  /* verilator lint_on UNUSEDSIGNAL */

  // camera, client 0
  /* verilator lint_off UNUSEDSIGNAL */
  logic clock_lost;
  /* verilator lint_on UNUSEDSIGNAL */

  (* keep_hierarchy *)
  cam_capture camera (
    .clk_cam           (clk_cam),
    .rst_cam           (camera_front_rst),
    .cam_data          (cam_data),
    .cam_fv            (cam_fv),
    .cam_lv            (cam_lv),
    .clk               (clk_sys),
    .rst               (camera_rst),
    .capture_enable    (capture_enable),
    .next_frame        (next_frame),
    .clock_lost        (clock_lost),
    .frame_start       (frame_start),
    .frame_number      (frame_number),
    .frame_accept      (frame_accept),
    .accept_context    (accept_context),
    .accept_buffer     (accept_buffer),
    .frame_drop        (frame_drop),
    .context_width     (context_width),
    .context_height    (context_height),
    .line_done         (line_done),
    .line_done_context (line_done_context),
    .frame_end         (frame_end),
    .frame_end_context (frame_end_context),
    .frame_end_flags   (frame_end_flags),
    .req_valid         (client_req_valid[CLIENT_CAMERA]),
    .req_ready         (client_req_ready[CLIENT_CAMERA]),
    .req_write         (client_req_write[CLIENT_CAMERA]),
    .req_buffer        (client_req_buffer[CLIENT_CAMERA]),
    .req_line          (client_req_line[CLIENT_CAMERA]),
    .req_word          (client_req_word[CLIENT_CAMERA]),
    .req_last          (client_req_last[CLIENT_CAMERA]),
    .wr_data           (client_wr_data[CLIENT_CAMERA]),
    .wr_enable         (client_wr_enable[CLIENT_CAMERA]),
    .wr_accept         (client_wr_accept[CLIENT_CAMERA]),
    .wr_done           (client_wr_done[CLIENT_CAMERA])
  );

  // host markers, client 1
  logic        marker_valid, marker_ready, marker_last;
  logic [15:0] marker_tag, marker_line, marker_x, marker_sequence;
  logic [31:0] marker_data;

  (* keep_hierarchy *)
  marker_writer markers (
    .clk                        (clk_sys),
    .rst                        (marker_rst),
    .marker_valid               (marker_valid),
    .marker_ready               (marker_ready),
    .marker_tag                 (marker_tag),
    .marker_line                (marker_line),
    .marker_x                   (marker_x),
    .marker_sequence            (marker_sequence),
    .marker_data                (marker_data),
    .marker_last                (marker_last),
    .context_marker_open        (context_marker_open),
    .context_frame              (context_frame),
    .context_width              (context_width),
    .context_height             (context_height),
    .context_host_marker_buffer (context_host_marker_buffer),
    .marker_lines               (marker_lines),
    .marker_gap                 (marker_gap),
    .marker_busy                (marker_busy),
    .next_marker_open           (next_marker_open),
    .next_marker_frame          (next_marker_frame),
    .next_marker_width          (next_marker_width),
    .next_marker_height         (next_marker_height),
    .next_marker_buffer         (next_marker_buffer),
    .next_marker_hand           (next_marker_hand),
    .next_marker_context        (next_marker_context),
    .next_marker_discard        (next_marker_discard),
    .next_frame                 (next_frame),
    .next_marker_gap            (next_marker_gap),
    .next_marker_busy           (next_marker_busy),
    .marker_error               (marker_error),
    .req_valid                  (client_req_valid[CLIENT_MARKER]),
    .req_ready                  (client_req_ready[CLIENT_MARKER]),
    .req_write                  (client_req_write[CLIENT_MARKER]),
    .req_buffer                 (client_req_buffer[CLIENT_MARKER]),
    .req_line                   (client_req_line[CLIENT_MARKER]),
    .req_word                   (client_req_word[CLIENT_MARKER]),
    .req_last                   (client_req_last[CLIENT_MARKER]),
    .wr_data                    (client_wr_data[CLIENT_MARKER]),
    .wr_enable                  (client_wr_enable[CLIENT_MARKER]),
    .wr_accept                  (client_wr_accept[CLIENT_MARKER]),
    .wr_done                    (client_wr_done[CLIENT_MARKER])
  );

  // results and status, client 2
  logic        result_valid, result_ready, result_data_valid, result_data_ready;
  logic [7:0]  result_type;
  logic [15:0] result_frame, result_sequence, result_line, result_x, result_flags;
  logic [10:0] result_length;
  logic [31:0] result_data;

  (* keep_hierarchy *)
  result_fmt results (
    .clk                   (clk_sys),
    .rst                   (result_rst),
    .time_us               (time_us),
    .overdue_bound         (overdue_bound),
    .frame_valid           (report_valid),
    .frame_ready           (report_ready),
    .frame_number          (report_number),
    .frame_buffer          (report_buffer),
    .frame_width           (report_width),
    .frame_height          (report_height),
    .frame_residue         (report_residue),
    .frame_status_only     (report_status_only),
    .frame_last_pixel_time (report_last_pixel_time),
    .frame_status_word     (report_status_word),
    .frame_status_last     (report_status_last),
    .buffer_release        (buffer_release),
    .buffer_release_id     (buffer_release_id),
    .frame_sent            (frame_sent),
    .frame_flagged         (frame_flagged),
    .req_valid             (client_req_valid[CLIENT_RESULT]),
    .req_ready             (client_req_ready[CLIENT_RESULT]),
    .req_write             (client_req_write[CLIENT_RESULT]),
    .req_buffer            (client_req_buffer[CLIENT_RESULT]),
    .req_line              (client_req_line[CLIENT_RESULT]),
    .req_word              (client_req_word[CLIENT_RESULT]),
    .req_last              (client_req_last[CLIENT_RESULT]),
    .wr_data               (client_wr_data[CLIENT_RESULT]),
    .wr_enable             (client_wr_enable[CLIENT_RESULT]),
    .wr_accept             (client_wr_accept[CLIENT_RESULT]),
    .rd_valid              (client_rd_valid[CLIENT_RESULT]),
    .rd_data               (client_rd_data[CLIENT_RESULT]),
    .rd_last               (client_rd_last[CLIENT_RESULT]),
    .wr_done               (client_wr_done[CLIENT_RESULT]),
    .result_valid          (result_valid),
    .result_ready          (result_ready),
    .result_type           (result_type),
    .result_frame          (result_frame),
    .result_sequence       (result_sequence),
    .result_line           (result_line),
    .result_x              (result_x),
    .result_length         (result_length),
    .result_flags          (result_flags),
    .result_data_valid     (result_data_valid),
    .result_data_ready     (result_data_ready),
    .result_data           (result_data)
  );

  // tile DMA, client 3, and the engine slots
  logic        slot_job_valid   [ENGINES];
  logic        slot_job_ready   [ENGINES];
  job_t        slot_job         [ENGINES];
  logic        slot_load_valid  [ENGINES];
  logic        slot_load_ready  [ENGINES];
  logic [35:0] slot_load_data   [ENGINES];
  logic        slot_store_valid [ENGINES];
  logic        slot_store_ready [ENGINES];
  logic [31:0] slot_store_data  [ENGINES];
  logic        slot_done_valid  [ENGINES];
  logic        slot_done_ready  [ENGINES];
  completion_t slot_done        [ENGINES];

  (* keep_hierarchy *)
  frame_dma dma (
    .clk                        (clk_sys),
    .rst                        (dma_rst),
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
    .dma_commit                 (dma_commit),
    .dma_commit_engine          (dma_commit_engine),
    .context_transfers          (context_transfers),
    .context_width              (context_width),
    .context_height             (context_height),
    .context_marker_mode        (context_marker_mode),
    .context_marker_offset      (context_marker_offset),
    .context_output_mode        (context_output_mode),
    .context_mask_buffer        (context_mask_buffer),
    .context_result_buffer      (context_result_buffer),
    .context_host_marker_buffer (context_host_marker_buffer),
    .engine_job_valid           (slot_job_valid),
    .engine_job_ready           (slot_job_ready),
    .engine_job                 (slot_job),
    .engine_load_valid          (slot_load_valid),
    .engine_load_ready          (slot_load_ready),
    .engine_load_data           (slot_load_data),
    .engine_store_valid         (slot_store_valid),
    .engine_store_ready         (slot_store_ready),
    .engine_store_data          (slot_store_data),
    .engine_done_valid          (slot_done_valid),
    .engine_done_ready          (slot_done_ready),
    .engine_done                (slot_done),
    .req_valid                  (client_req_valid[CLIENT_DMA]),
    .req_ready                  (client_req_ready[CLIENT_DMA]),
    .req_write                  (client_req_write[CLIENT_DMA]),
    .req_buffer                 (client_req_buffer[CLIENT_DMA]),
    .req_line                   (client_req_line[CLIENT_DMA]),
    .req_word                   (client_req_word[CLIENT_DMA]),
    .req_last                   (client_req_last[CLIENT_DMA]),
    .wr_data                    (client_wr_data[CLIENT_DMA]),
    .wr_enable                  (client_wr_enable[CLIENT_DMA]),
    .wr_accept                  (client_wr_accept[CLIENT_DMA]),
    .rd_valid                   (client_rd_valid[CLIENT_DMA]),
    .rd_data                    (client_rd_data[CLIENT_DMA]),
    .rd_last                    (client_rd_last[CLIENT_DMA]),
    .wr_done                    (client_wr_done[CLIENT_DMA])
  );

  // Each slot copies both resets itself, next to its engine.
  for (genvar e = 0; e < ENGINES; e++) begin : engines
    (* keep_hierarchy *)
    engine_slot slot (
      .clk_sys     (clk_sys),
      .rst_sys     (rst_sys),
      .clk_eng     (clk_eng),
      .rst_eng     (rst_eng),
      .job_valid   (slot_job_valid[e]),
      .job_ready   (slot_job_ready[e]),
      .job         (slot_job[e]),
      .load_valid  (slot_load_valid[e]),
      .load_ready  (slot_load_ready[e]),
      .load_data   (slot_load_data[e]),
      .store_valid (slot_store_valid[e]),
      .store_ready (slot_store_ready[e]),
      .store_data  (slot_store_data[e]),
      .done_valid  (slot_done_valid[e]),
      .done_ready  (slot_done_ready[e]),
      .done        (slot_done[e])
    );
  end

  // memory arbiter and the two SDRAM controllers; channel A holds even
  // lines and channel B odd lines
  logic           sdram_request_valid [2];
  logic           sdram_request_ready [2];
  sdram_request_t sdram_request       [2];
  logic [31:0]    sdram_wr_data       [2];
  logic [3:0]     sdram_wr_enable     [2];
  logic           sdram_wr_accept     [2];
  logic           sdram_wr_done       [2];
  logic [3:0]     sdram_wr_done_tag   [2];
  logic           sdram_rd_valid      [2];
  logic [31:0]    sdram_rd_data       [2];
  logic [3:0]     sdram_rd_tag        [2];
  logic           sdram_rd_last       [2];

  (* keep_hierarchy *)
  mem_arbiter arbiter (
    .clk                      (clk_sys),
    .rst                      (arbiter_rst),
    .req_valid                (client_req_valid),
    .req_ready                (client_req_ready),
    .req_write                (client_req_write),
    .req_buffer               (client_req_buffer),
    .req_line                 (client_req_line),
    .req_word                 (client_req_word),
    .req_last                 (client_req_last),
    .wr_data                  (client_wr_data),
    .wr_enable                (client_wr_enable),
    .wr_accept                (client_wr_accept),
    .rd_valid                 (client_rd_valid),
    .rd_data                  (client_rd_data),
    .rd_last                  (client_rd_last),
    .wr_done                  (client_wr_done),
    .controller_request_valid (sdram_request_valid),
    .controller_request_ready (sdram_request_ready),
    .controller_request       (sdram_request),
    .controller_wr_data       (sdram_wr_data),
    .controller_wr_enable     (sdram_wr_enable),
    .controller_wr_accept     (sdram_wr_accept),
    .controller_wr_done       (sdram_wr_done),
    .controller_wr_done_tag   (sdram_wr_done_tag),
    .controller_rd_valid      (sdram_rd_valid),
    .controller_rd_data       (sdram_rd_data),
    .controller_rd_tag        (sdram_rd_tag),
    .controller_rd_last       (sdram_rd_last)
  );

  // Each controller copies the domain reset itself, so that the reset can
  // clear its staged command before the command reaches the pins.
  (* keep_hierarchy *)
  sdram_ctrl sdram_a_controller (
    .clk           (clk_sys),
    .rst           (rst_sys),
    .request_valid (sdram_request_valid[0]),
    .request_ready (sdram_request_ready[0]),
    .request       (sdram_request[0]),
    .wr_data       (sdram_wr_data[0]),
    .wr_enable     (sdram_wr_enable[0]),
    .wr_accept     (sdram_wr_accept[0]),
    .wr_done       (sdram_wr_done[0]),
    .wr_done_tag   (sdram_wr_done_tag[0]),
    .rd_valid      (sdram_rd_valid[0]),
    .rd_data       (sdram_rd_data[0]),
    .rd_tag        (sdram_rd_tag[0]),
    .rd_last       (sdram_rd_last[0]),
    .sdram_a       (sdram_a_a),
    .sdram_ba      (sdram_a_ba),
    .sdram_cs_n    (sdram_a_cs_n),
    .sdram_ras_n   (sdram_a_ras_n),
    .sdram_cas_n   (sdram_a_cas_n),
    .sdram_we_n    (sdram_a_we_n),
    .sdram_cke     (sdram_a_cke),
    .sdram_dqm     (sdram_a_dqm),
    .sdram_dq_out  (sdram_a_dq_out),
    .sdram_dq_oe_n (sdram_a_dq_oe_n),
    .sdram_dq_in   (sdram_a_dq_in)
  );

  (* keep_hierarchy *)
  sdram_ctrl sdram_b_controller (
    .clk           (clk_sys),
    .rst           (rst_sys),
    .request_valid (sdram_request_valid[1]),
    .request_ready (sdram_request_ready[1]),
    .request       (sdram_request[1]),
    .wr_data       (sdram_wr_data[1]),
    .wr_enable     (sdram_wr_enable[1]),
    .wr_accept     (sdram_wr_accept[1]),
    .wr_done       (sdram_wr_done[1]),
    .wr_done_tag   (sdram_wr_done_tag[1]),
    .rd_valid      (sdram_rd_valid[1]),
    .rd_data       (sdram_rd_data[1]),
    .rd_tag        (sdram_rd_tag[1]),
    .rd_last       (sdram_rd_last[1]),
    .sdram_a       (sdram_b_a),
    .sdram_ba      (sdram_b_ba),
    .sdram_cs_n    (sdram_b_cs_n),
    .sdram_ras_n   (sdram_b_ras_n),
    .sdram_cas_n   (sdram_b_cas_n),
    .sdram_we_n    (sdram_b_we_n),
    .sdram_cke     (sdram_b_cke),
    .sdram_dqm     (sdram_b_dqm),
    .sdram_dq_out  (sdram_b_dq_out),
    .sdram_dq_oe_n (sdram_b_dq_oe_n),
    .sdram_dq_in   (sdram_b_dq_in)
  );

  // network
  logic       mac_rx_valid, mac_rx_ready, mac_rx_first, mac_rx_last, mac_rx_good;
  logic [7:0] mac_rx_data;
  logic       mac_tx_valid, mac_tx_ready, mac_tx_last;
  logic [7:0] mac_tx_data;

  (* keep_hierarchy *)
  eth_mac mac (
    .clk_rx        (clk_rx),
    .rst_rx        (mac_receive_rst),
    .rgmii_rx_data (rgmii_rx_data),
    .rgmii_rx_ctl  (rgmii_rx_ctl),
    .rx_valid      (mac_rx_valid),
    .rx_ready      (mac_rx_ready),
    .rx_data       (mac_rx_data),
    .rx_first      (mac_rx_first),
    .rx_last       (mac_rx_last),
    .rx_good       (mac_rx_good),
    .clk_sys       (clk_sys),
    .rst_sys       (mac_transmit_rst),
    .tx_valid      (mac_tx_valid),
    .tx_ready      (mac_tx_ready),
    .tx_data       (mac_tx_data),
    .tx_last       (mac_tx_last),
    .rgmii_tx_data (rgmii_tx_data),
    .rgmii_tx_ctl  (rgmii_tx_ctl)
  );

  logic        flash_command_valid, flash_command_ready;
  logic [1:0]  flash_command;
  logic [31:0] flash_address, flash_length, flash_crc;
  logic        flash_data_valid, flash_data_ready, flash_data_last;
  logic [31:0] flash_data;
  logic        flash_reply_valid, flash_reply_ready, flash_reply_refused, flash_reply_sent;
  logic [31:0] flash_reply_status, flash_reply_crc;

  // The marker writer takes the line length from the context, not the packet.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] marker_length;
  /* verilator lint_on UNUSEDSIGNAL */

  (* keep_hierarchy *)
  udp_core udp (
    .clk                 (clk_sys),
    .rst                 (udp_rst),
    .clk_rx              (clk_rx),
    .rst_rx              (udp_receive_rst),
    .rx_valid            (mac_rx_valid),
    .rx_ready            (mac_rx_ready),
    .rx_data             (mac_rx_data),
    .rx_first            (mac_rx_first),
    .rx_last             (mac_rx_last),
    .rx_good             (mac_rx_good),
    .tx_valid            (mac_tx_valid),
    .tx_ready            (mac_tx_ready),
    .tx_data             (mac_tx_data),
    .tx_last             (mac_tx_last),
    .device_mac          (device_mac),
    .device_ip           (device_ip),
    .device_port         (device_port),
    .host_mac            (host_mac),
    .host_ip             (host_ip),
    .host_port           (host_port),
    .host_learn          (host_learn),
    .host_learn_mac      (host_learn_mac),
    .host_learn_ip       (host_learn_ip),
    .host_learn_port     (host_learn_port),
    .reg_valid           (reg_valid),
    .reg_write           (reg_write),
    .reg_address         (reg_address),
    .reg_write_data      (reg_write_data),
    .reg_ready           (reg_ready),
    .reg_read_data       (reg_read_data),
    .reg_error           (reg_error),
    .rx_packet           (rx_packet),
    .rx_error            (rx_error),
    .tx_packet           (tx_packet),
    .marker_valid        (marker_valid),
    .marker_ready        (marker_ready),
    .marker_tag          (marker_tag),
    .marker_line         (marker_line),
    .marker_x            (marker_x),
    .marker_sequence     (marker_sequence),
    .marker_length       (marker_length),
    .marker_data         (marker_data),
    .marker_last         (marker_last),
    .flash_command_valid (flash_command_valid),
    .flash_command_ready (flash_command_ready),
    .flash_command       (flash_command),
    .flash_address       (flash_address),
    .flash_length        (flash_length),
    .flash_crc           (flash_crc),
    .flash_data_valid    (flash_data_valid),
    .flash_data_ready    (flash_data_ready),
    .flash_data          (flash_data),
    .flash_data_last     (flash_data_last),
    .flash_reply_valid   (flash_reply_valid),
    .flash_reply_ready   (flash_reply_ready),
    .flash_reply_refused (flash_reply_refused),
    .flash_reply_status  (flash_reply_status),
    .flash_reply_crc     (flash_reply_crc),
    .flash_reply_sent    (flash_reply_sent),
    .result_valid        (result_valid),
    .result_ready        (result_ready),
    .result_type         (result_type),
    .result_frame        (result_frame),
    .result_sequence     (result_sequence),
    .result_line         (result_line),
    .result_x            (result_x),
    .result_length       (result_length),
    .result_flags        (result_flags),
    .result_data_valid   (result_data_valid),
    .result_data_ready   (result_data_ready),
    .result_data         (result_data)
  );

  logic link_up;

  (* keep_hierarchy *)
  mdio_master management (
    .clk       (clk_sys),
    .rst       (mdio_rst),
    .mdc       (mdc),
    .mdio_out  (mdio_out),
    .mdio_oe   (mdio_oe),
    .mdio_in   (mdio_in),
    .phy_rst_n (phy_rst_n),
    .link_up   (link_up)
  );

  // configuration flash
  (* keep_hierarchy *)
  flash_ctrl flash (
    .clk             (clk_sys),
    .rst             (flash_rst),
    .command_valid   (flash_command_valid),
    .command_ready   (flash_command_ready),
    .command         (flash_command),
    .command_address (flash_address),
    .command_length  (flash_length),
    .command_crc     (flash_crc),
    .page_valid      (flash_data_valid),
    .page_ready      (flash_data_ready),
    .page_data       (flash_data),
    .page_last       (flash_data_last),
    .reply_valid     (flash_reply_valid),
    .reply_ready     (flash_reply_ready),
    .reply_refused   (flash_reply_refused),
    .reply_status    (flash_reply_status),
    .reply_crc       (flash_reply_crc),
    .reply_sent      (flash_reply_sent),
    .status          (flash_status),
    .flash_cs_n      (flash_cs_n),
    .flash_clk       (flash_clk),
    .flash_d_out     (flash_d_out),
    .flash_d_oe      (flash_d_oe),
    .flash_d_in      (flash_d_in),
    .reconfigure     (reconfigure)
  );

  // LEDs: PHY link, capture enabled, a frame in progress
  always_ff @(posedge clk_sys)
    led <= {|context_busy, capture_enable, link_up};

endmodule
