// Bench top of sdram_ctrl with the request fields as separate ports
module tb_sdram_top #(
  parameter int READ_CAPTURE_DELAY = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        request_valid,
  output logic        request_ready,
  input  logic        request_write,
  input  logic [1:0]  request_bank,
  input  logic [12:0] request_row,
  input  logic [8:0]  request_column,
  input  logic [5:0]  request_last,
  input  logic [3:0]  request_tag,

  input  logic [31:0] wr_data,
  input  logic [3:0]  wr_enable,
  output logic        wr_accept,

  output logic        rd_valid,
  output logic [31:0] rd_data,
  output logic [3:0]  rd_tag,
  output logic        rd_last,

  output logic        wr_done,
  output logic [3:0]  wr_done_tag,

  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_ba,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic        sdram_cke,
  output logic [3:0]  sdram_dqm,
  output logic [31:0] sdram_dq_out,
  output logic        sdram_dq_oe,
  input  logic [31:0] sdram_dq_in
);

  mr_pkg::sdram_request_t request;
  logic [31:0]            sdram_dq_oe_n;

  assign request.write  = request_write;
  assign request.bank   = request_bank;
  assign request.row    = request_row;
  assign request.column = request_column;
  assign request.last   = request_last;
  assign request.tag    = request_tag;

  sdram_ctrl #(
    .READ_CAPTURE_DELAY(READ_CAPTURE_DELAY)
  ) controller (
    .clk,
    .rst,
    .request_valid,
    .request_ready,
    .request,
    .wr_data,
    .wr_enable,
    .wr_accept,
    .rd_valid,
    .rd_data,
    .rd_tag,
    .rd_last,
    .wr_done,
    .wr_done_tag,
    .sdram_a,
    .sdram_ba,
    .sdram_cs_n,
    .sdram_ras_n,
    .sdram_cas_n,
    .sdram_we_n,
    .sdram_cke,
    .sdram_dqm,
    .sdram_dq_out,
    .sdram_dq_oe_n,
    .sdram_dq_in
  );

  // The controller releases each DQ pin with its own register. Any copy
  // driving counts as driving, so a copy out of step shows as a bus
  // conflict in the part model.
  assign sdram_dq_oe = !(&sdram_dq_oe_n);

endmodule
