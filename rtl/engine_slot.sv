// One reconstruction engine with its crossing FIFOs.
// Jobs and load beats cross from clk_sys to clk_eng, store beats and
// completions cross back, each through its own async_fifo placed next to
// the engine. The FIFOs take the reset of both domains, so a reset of
// either one empties all four and closes every port until both are out.
// Every clk_sys port leaves a register of its FIFO.
module engine_slot
  import mr_pkg::*;
#(
  parameter int JOB_DEPTH   = 16,
  parameter int LOAD_DEPTH  = 32,
  parameter int STORE_DEPTH = 32,
  parameter int DONE_DEPTH  = 16
) (
  input  logic        clk_sys,
  input  logic        rst_sys,
  input  logic        clk_eng,
  input  logic        rst_eng,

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

  // Local copies of both resets keep the wide reset nets off the ready
  // paths. The whole slot, engine included, takes the copies, and a clk_sys
  // port register clears asynchronously on its copy, so it is low in every
  // clock the copy is high.
  logic slot_rst_sys, slot_rst_eng;

  always_ff @(posedge clk_sys)
    slot_rst_sys <= rst_sys;

  always_ff @(posedge clk_eng)
    slot_rst_eng <= rst_eng;

  job_t        engine_job;
  logic        engine_job_valid, engine_job_ready;
  logic [35:0] engine_load_data;
  logic        engine_load_valid, engine_load_ready;
  logic [31:0] engine_store_data;
  logic        engine_store_valid, engine_store_ready;
  completion_t engine_done;
  logic        engine_done_valid, engine_done_ready;

  // clk_sys to clk_eng. Each FIFO keeps its own hierarchy, so synthesis
  // maps its clk_sys end apart from the engine's deeper logic.
  (* keep_hierarchy *)
  async_fifo #(.WIDTH($bits(job_t)), .DEPTH(JOB_DEPTH), .REGISTERED_WRITE(1'b1)) job_fifo (
    .wr_clk   (clk_sys),
    .wr_rst   (slot_rst_sys),
    .wr_valid (job_valid),
    .wr_ready (job_ready),
    .wr_data  (job),
    .rd_clk   (clk_eng),
    .rd_rst   (slot_rst_eng),
    .rd_valid (engine_job_valid),
    .rd_ready (engine_job_ready),
    .rd_data  (engine_job)
  );

  (* keep_hierarchy *)
  async_fifo #(.WIDTH(36), .DEPTH(LOAD_DEPTH), .REGISTERED_WRITE(1'b1)) load_fifo (
    .wr_clk   (clk_sys),
    .wr_rst   (slot_rst_sys),
    .wr_valid (load_valid),
    .wr_ready (load_ready),
    .wr_data  (load_data),
    .rd_clk   (clk_eng),
    .rd_rst   (slot_rst_eng),
    .rd_valid (engine_load_valid),
    .rd_ready (engine_load_ready),
    .rd_data  (engine_load_data)
  );

  // engine
  recon_engine engine (
    .clk         (clk_eng),
    .rst         (slot_rst_eng),
    .job_valid   (engine_job_valid),
    .job_ready   (engine_job_ready),
    .job         (engine_job),
    .load_valid  (engine_load_valid),
    .load_ready  (engine_load_ready),
    .load_data   (engine_load_data),
    .store_valid (engine_store_valid),
    .store_ready (engine_store_ready),
    .store_data  (engine_store_data),
    .done_valid  (engine_done_valid),
    .done_ready  (engine_done_ready),
    .done        (engine_done)
  );

  // clk_eng to clk_sys
  (* keep_hierarchy *)
  async_fifo #(.WIDTH(32), .DEPTH(STORE_DEPTH), .REGISTERED_READ(1'b1)) store_fifo (
    .wr_clk   (clk_eng),
    .wr_rst   (slot_rst_eng),
    .wr_valid (engine_store_valid),
    .wr_ready (engine_store_ready),
    .wr_data  (engine_store_data),
    .rd_clk   (clk_sys),
    .rd_rst   (slot_rst_sys),
    .rd_valid (store_valid),
    .rd_ready (store_ready),
    .rd_data  (store_data)
  );

  (* keep_hierarchy *)
  async_fifo #(.WIDTH($bits(completion_t)), .DEPTH(DONE_DEPTH), .REGISTERED_READ(1'b1)) done_fifo (
    .wr_clk   (clk_eng),
    .wr_rst   (slot_rst_eng),
    .wr_valid (engine_done_valid),
    .wr_ready (engine_done_ready),
    .wr_data  (engine_done),
    .rd_clk   (clk_sys),
    .rd_rst   (slot_rst_sys),
    .rd_valid (done_valid),
    .rd_ready (done_ready),
    .rd_data  (done)
  );

endmodule
