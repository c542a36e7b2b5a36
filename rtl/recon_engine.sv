// Reconstruction engine. Two tile buffers take turns: one is loaded and later
// stored while the other is processed by a raster pass, an anti-raster pass with
// the queue test and a drain, the anti-raster pass and drain again for as long as
// a push was dropped since the anti-raster pass began, and the ring test. The
// passes, the drain and the ring test all read 3 x 3 windows through the
// drain's window stages. Jobs, loads, processing, stores and completions all run
// in job order, so each stage follows its own buffer pointer.
module recon_engine
  import mr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        job_valid,
  output logic        job_ready,
  input  job_t        job,
  input  logic        load_valid,
  output logic        load_ready,
  input  logic [35:0] load_data,
  output logic        store_valid,
  input  logic        store_ready,
  output logic [31:0] store_data,
  output logic        done_valid,
  input  logic        done_ready,
  output completion_t done
);

  typedef enum logic [2:0] {
    BUFFER_FREE, BUFFER_LOAD, BUFFER_READY, BUFFER_PROCESS, BUFFER_STORE
  } buffer_state_t;

  typedef enum logic [2:0] {
    PHASE_IDLE, PHASE_RASTER, PHASE_ANTI, PHASE_DRAIN, PHASE_RING
  } phase_t;

  buffer_state_t [1:0] buffer_state;
  logic [1:0]          loading, processing;
  job_t [1:0]          buffer_job;
  logic [1:0][7:0]     buffer_flags, buffer_passes;
  logic [1:0][15:0]    buffer_overflows;
  logic                job_pointer, load_pointer, process_pointer, store_pointer;
  phase_t              phase;
  logic                draining;

  // unit connections
  logic                 load_finished, load_write_buffer;
  logic [8:0][9:0]      load_write_address;
  logic [8:0][17:0]     load_write_data;
  logic [8:0]           load_write_enable;

  logic                 store_start, store_busy, store_finished;
  logic [8:0][9:0]      store_read_address;

  logic                 scan_start, scan_mirror, scan_last_write, scan_sweep_valid;
  logic [13:0]          scan_sweep_location;
  logic [9:0]           scan_write_address;
  logic [8:0]           scan_write_low;
  logic [8:0]           scan_write_enable;
  logic                 scan_push;
  logic [2:0]           scan_subqueue;
  logic [13:0]          scan_pass_location;

  logic                 queue_restart, queue_pop_enable, queue_popped, queue_empty;
  logic [13:0]          queue_location;
  logic [7:0]           queue_push, queue_dropped;

  logic [8:0][9:0]      drain_read_address, drain_write_address;
  logic [8:0]           window_center, window_below;
  logic [7:0]           window_center_j, window_reach;
  logic                 window_center_raised;
  logic [8:0][8:0]      drain_write_low;
  logic [8:0]           drain_write_enable;
  logic [7:0]           drain_push;
  logic [7:0][13:0]     drain_push_location;
  logic                 drain_busy, drain_clear_next, drain_end, queue_empty_next;

  logic                 ring_start, ring_finished, ring_sweep_valid;
  logic [7:0]           ring_flags;
  logic [13:0]          ring_sweep_location;

  logic [8:0][9:0]      process_write_address;
  logic [8:0][8:0]      process_write_low;
  logic [8:0]           process_write_enable;
  logic [1:0][8:0][17:0] window_data, store_words;
  logic [8:0][17:0]     process_read_data;

  // Tile buffers. Port A carries the windows of the processing unit and the
  // load's writes, port B the processing unit's writes and the store's reads,
  // so each address has two sources and each write port one writer.
  for (genvar buffer = 0; buffer < 2; buffer++) begin : buffers
    logic [8:0][9:0] a_address, b_address;
    logic [8:0]      a_write, b_write;

    always_comb
      for (int bank = 0; bank < 9; bank++) begin
        a_address[bank] = processing[buffer] ? drain_read_address[bank] : load_write_address[bank];
        b_address[bank] = processing[buffer] ? process_write_address[bank] : store_read_address[bank];
        a_write[bank] = load_write_enable[bank] && load_write_buffer == 1'(buffer);
        b_write[bank] = process_write_enable[bank] && processing[buffer];
      end

    tile_buffer banks (
      .clk          (clk),
      .a_address    (a_address),
      .a_write_data (load_write_data),
      .a_write      (a_write),
      .a_read_data  (window_data[buffer]),
      .b_address    (b_address),
      .b_write_low  (process_write_low),
      .b_write      (b_write),
      .b_read_data  (store_words[buffer])
    );
  end

  // the EBR output register, after the choice of buffer
  always_ff @(posedge clk)
    process_read_data <= window_data[process_pointer];

  // processing unit port sharing by phase
  always_comb begin
    if (draining) begin
      process_write_address = drain_write_address;
      process_write_low = drain_write_low;
      process_write_enable = drain_write_enable;
    end else begin
      process_write_address = {9{scan_write_address}};
      process_write_low = {9{scan_write_low}};
      process_write_enable = scan_write_enable;
    end
  end

  // jobs and buffers
  logic job_accept, process_begin, process_end;
  logic [1:0] completions;

  assign job_ready = buffer_state[job_pointer] == BUFFER_FREE && !rst;
  assign job_accept = job_valid && job_ready;
  assign process_begin = phase == PHASE_IDLE && buffer_state[process_pointer] == BUFFER_READY;
  assign process_end = phase == PHASE_RING && ring_finished;
  assign store_start = !store_busy && buffer_state[store_pointer] == BUFFER_STORE && completions != 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_state <= {BUFFER_FREE, BUFFER_FREE};
      loading <= '0;
      processing <= '0;
      job_pointer <= 1'b0;
      load_pointer <= 1'b0;
      process_pointer <= 1'b0;
      store_pointer <= 1'b0;
    end else begin
      if (job_accept) begin
        buffer_state[job_pointer] <= BUFFER_LOAD;
        loading[job_pointer] <= 1'b1;
        buffer_job[job_pointer] <= job;
        job_pointer <= !job_pointer;
      end
      if (load_finished) begin
        buffer_state[load_pointer] <= BUFFER_READY;
        loading[load_pointer] <= 1'b0;
        load_pointer <= !load_pointer;
      end
      if (process_begin) begin
        buffer_state[process_pointer] <= BUFFER_PROCESS;
        processing[process_pointer] <= 1'b1;
      end
      if (process_end) begin
        buffer_state[process_pointer] <= BUFFER_STORE;
        processing[process_pointer] <= 1'b0;
        process_pointer <= !process_pointer;
      end
      if (store_finished) begin
        buffer_state[store_pointer] <= BUFFER_FREE;
        store_pointer <= !store_pointer;
      end
    end
  end

  // processing sequence
  logic [7:0]  passes;
  logic [15:0] overflows;
  logic        dropped;
  logic [3:0]  drop_count;

  // The drain ends in the first cycle in which D0 finds every sub-queue empty
  // and no pop is in D1 to D4. We decide it a cycle ahead, so that the next
  // pass can start from a register.
  logic drain_over;

  always_ff @(posedge clk) begin
    if (rst)
      drain_over <= 1'b0;
    else
      drain_over <= ((phase == PHASE_ANTI && scan_last_write) || (draining && !drain_over)) &&
                    queue_empty_next && drain_clear_next;
  end

  assign drain_end = draining && drain_over;
  assign scan_start = process_begin || (phase == PHASE_RASTER && scan_last_write) || (drain_end && dropped);
  assign scan_mirror = !process_begin;
  assign ring_start = drain_end && !dropped;
  assign queue_restart = phase == PHASE_ANTI && scan_last_write;
  assign queue_pop_enable = draining;
  assign draining = phase == PHASE_DRAIN;

  always_ff @(posedge clk) begin
    logic [16:0] total;

    if (rst) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE:
          if (process_begin)
            phase <= PHASE_RASTER;
        PHASE_RASTER:
          if (scan_last_write)
            phase <= PHASE_ANTI;
        PHASE_ANTI:
          if (scan_last_write)
            phase <= PHASE_DRAIN;
        PHASE_DRAIN:
          if (drain_end)
            phase <= dropped ? PHASE_ANTI : PHASE_RING;
        PHASE_RING:
          if (ring_finished)
            phase <= PHASE_IDLE;
        default:
          phase <= PHASE_IDLE;
      endcase
    end

    if (process_begin)
      passes <= 8'd1;
    else if (scan_start && passes != 8'hFF)
      passes <= passes + 8'd1;

    if (scan_start)
      dropped <= 1'b0;
    else if (queue_dropped != 8'd0)
      dropped <= 1'b1;

    // overflow count, one cycle behind the drops
    drop_count <= 4'($countones(queue_dropped));
    total = 17'(overflows) + 17'(drop_count);
    if (process_begin)
      overflows <= '0;
    else
      overflows <= total[16] ? 16'hFFFF : total[15:0];

    if (process_end) begin
      buffer_flags[process_pointer] <= ring_flags;
      buffer_passes[process_pointer] <= passes;
      buffer_overflows[process_pointer] <= overflows;
    end
  end

  // Completion records, two deep so that a finished job frees its buffer at its
  // last store beat. Stores and completions keep job order, so entry b always
  // holds the record of buffer b and is written from it without a choice.
  completion_t [1:0] completion;
  logic              completion_read;

  assign done_valid = completions != 2'd0 && !rst;
  assign done = completion[completion_read];

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++)
      if (store_finished && store_pointer == 1'(buffer))
        completion[buffer] <= {buffer_job[buffer], buffer_flags[buffer],
                               buffer_passes[buffer], buffer_overflows[buffer]};
    if (rst) begin
      completions <= '0;
      completion_read <= 1'b0;
    end else begin
      completions <= completions + 2'(store_finished) - 2'(done_valid && done_ready);
      if (done_valid && done_ready)
        completion_read <= !completion_read;
    end
  end

  // units
  engine_load load_unit (
    .clk           (clk),
    .rst           (rst),
    .active        (loading[load_pointer]),
    .buffer        (load_pointer),
    .load_valid    (load_valid),
    .load_ready    (load_ready),
    .load_data     (load_data),
    .finished      (load_finished),
    .write_buffer  (load_write_buffer),
    .write_address (load_write_address),
    .write_data    (load_write_data),
    .write_enable  (load_write_enable)
  );

  engine_store store_unit (
    .clk          (clk),
    .rst          (rst),
    .start        (store_start),
    .buffer       (store_pointer),
    .busy         (store_busy),
    .finished     (store_finished),
    .read_address (store_read_address),
    .read_data    (store_words),
    .store_valid  (store_valid),
    .store_ready  (store_ready),
    .store_data   (store_data)
  );

  engine_scan scan_unit (
    .clk            (clk),
    .rst            (rst),
    .start          (scan_start),
    .mirror         (scan_mirror),
    .last_write     (scan_last_write),
    .sweep_valid    (scan_sweep_valid),
    .sweep_location (scan_sweep_location),
    .read_data      (process_read_data),
    .center         (window_center),
    .center_j       (window_center_j),
    .center_raised  (window_center_raised),
    .below          (window_below),
    .write_address  (scan_write_address),
    .write_low      (scan_write_low),
    .write_enable   (scan_write_enable),
    .push_valid     (scan_push),
    .push_subqueue  (scan_subqueue),
    .pass_location  (scan_pass_location)
  );

  always_comb
    for (int sub = 0; sub < 8; sub++)
      queue_push[sub] = drain_push[sub] || (scan_push && scan_subqueue == 3'(sub));

  engine_queue queue_unit (
    .clk             (clk),
    .rst             (rst),
    .restart         (queue_restart),
    .pop_enable      (queue_pop_enable),
    .sweep_valid     (scan_sweep_valid || ring_sweep_valid),
    .sweep_location  (scan_sweep_valid ? scan_sweep_location : ring_sweep_location),
    .popped_valid    (queue_popped),
    .popped_location (queue_location),
    .empty           (queue_empty),
    .empty_next      (queue_empty_next),
    .push_valid      (queue_push),
    .push_location   (drain_push_location),
    .push_dropped    (queue_dropped)
  );

  engine_drain drain_unit (
    .clk             (clk),
    .rst             (rst),
    .draining        (draining),
    .pop_valid       (queue_popped),
    .pop_location    (queue_location),
    .pass_location   (scan_pass_location),
    .read_address    (drain_read_address),
    .read_data       (process_read_data),
    .center          (window_center),
    .center_j        (window_center_j),
    .center_raised   (window_center_raised),
    .below           (window_below),
    .direction_reach (window_reach),
    .write_address   (drain_write_address),
    .write_low       (drain_write_low),
    .write_enable    (drain_write_enable),
    .push_valid      (drain_push),
    .push_location   (drain_push_location),
    .busy            (drain_busy),
    .clear_next      (drain_clear_next)
  );

  engine_ring ring_unit (
    .clk             (clk),
    .rst             (rst),
    .start           (ring_start),
    .finished        (ring_finished),
    .flags           (ring_flags),
    .sweep_valid     (ring_sweep_valid),
    .sweep_location  (ring_sweep_location),
    .center_raised   (window_center_raised),
    .direction_reach (window_reach)
  );

`ifndef SYNTHESIS
  // owner flags and the early drain end against what they stand for
  always_ff @(posedge clk)
    for (int buffer = 0; buffer < 2; buffer++)
      assert (rst || (loading[buffer] == (buffer_state[buffer] == BUFFER_LOAD) &&
                      processing[buffer] == (buffer_state[buffer] == BUFFER_PROCESS)))
        else $error("buffer %0d: owner flags differ from its state", buffer);

  always_ff @(posedge clk)
    if (!rst && draining)
      assert (drain_over == (queue_empty && !drain_busy))
        else $error("drain end decided a cycle ahead differs from the queue and pipeline state");
`endif

endmodule
