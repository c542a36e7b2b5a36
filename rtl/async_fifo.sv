// Dual-clock FIFO in distributed RAM.
// Pointers cross between the clocks as gray code through two-flop
// synchronizers, and the read end presents its head word from a register.
// A reset of either end stops both ports, both ends clear their pointers,
// and the end that was not reset restarts only after the one that was
// (see sync_reset_handshake). Each end's reset also holds the other end's
// echo cleared, so a port never opens before the far end has been clocked
// after the reset, even if the far clock is stopped.
module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16,
  // wr_ready, or rd_valid, from a register of its own
  parameter bit REGISTERED_WRITE = 1'b0,
  parameter bit REGISTERED_READ  = 1'b0,
  // the write end closes as the read end's reset rises
  parameter bit EARLY_WRITE_STOP = 1'b0
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);

  typedef logic [ADDRESS_BITS:0] pointer_t;

  if (DEPTH < 4 || DEPTH != 2 ** ADDRESS_BITS) begin : depth_check
    $error("async_fifo DEPTH must be a power of two, at least 4");
  end

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  // joint reset
  logic [1:0] wr_phase, wr_echo, rd_phase, rd_echo;
  logic       wr_stop, wr_clear, rd_stop, rd_clear;

  sync_reset_handshake wr_reset (
    .clk       (wr_clk),
    .reset     (wr_rst),
    .far_reset (rd_rst),
    .phase     (wr_phase),
    .echo      (wr_echo),
    .far_phase (rd_phase),
    .far_echo  (rd_echo),
    .stop      (wr_stop),
    .clear     (wr_clear)
  );

  sync_reset_handshake rd_reset (
    .clk       (rd_clk),
    .reset     (rd_rst),
    .far_reset (wr_rst),
    .phase     (rd_phase),
    .echo      (rd_echo),
    .far_phase (wr_phase),
    .far_echo  (wr_echo),
    .stop      (rd_stop),
    .clear     (rd_clear)
  );

  (* ram_style = "distributed" *)
  logic [WIDTH-1:0] memory [DEPTH];

  pointer_t wr_binary, wr_gray, wr_gray_seen;
  pointer_t rd_binary, rd_gray, rd_gray_seen;

  // write end
  logic full;
  logic write;

  // Without EARLY_WRITE_STOP the write end closes only when the read end's
  // request has crossed, and the words it takes meanwhile are cleared with
  // the rest. With it, a flag set asynchronously by rd_rst closes the port
  // at once and holds it until the joint reset has reached this end, so no
  // word is taken that the clear would drop. The flag leaves its set while
  // wr_clear is high or its next value equals it, so its release needs no
  // timing.
  logic far_reset, write_stop;

  if (EARLY_WRITE_STOP) begin : g_early_stop
    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge wr_clk or posedge rd_rst)
      if (rd_rst)
        far_reset <= 1'b1;
      else if (wr_clear)
        far_reset <= 1'b0;
    /* verilator lint_on SYNCASYNCNET */
  end else begin : g_late_stop
    assign far_reset = 1'b0;
  end

  assign write_stop = wr_stop || far_reset;

  sync_level #(.WIDTH(ADDRESS_BITS + 1)) rd_pointer_sync (
    .clk   (wr_clk),
    .clear (wr_stop),
    .d     (rd_gray),
    .q     (rd_gray_seen)
  );

  assign full = wr_gray == {~rd_gray_seen[ADDRESS_BITS -: 2], rd_gray_seen[ADDRESS_BITS-2:0]};

  if (REGISTERED_WRITE) begin : g_write_register
    // The register sees a stop and a freed place a clock late. A word
    // offered in the clock a stop begins is dropped, as the words taken
    // while the far end's reset crosses are.
    logic open, full_after, ready_next;
    logic [1:0] next;

    assign open       = wr_ready && !write_stop;
    assign full_after = to_gray(wr_binary + 1'b1) ==
                        {~rd_gray_seen[ADDRESS_BITS -: 2], rd_gray_seen[ADDRESS_BITS-2:0]};

    // {ready if a word is offered, ready if not}; keep_hierarchy keeps
    // wr_valid at the last step
    (* keep_hierarchy *)
    late_select #(.WIDTH(2)) offer_select (
      .select    (wr_valid),
      .chosen    ({!write_stop && (wr_ready ? !full_after : !full), open}),
      .otherwise ({!write_stop && !full, 1'b0}),
      .result    (next)
    );

    assign ready_next = next[1];
    assign write      = next[0];

    // The port register clears asynchronously, so that it is low in every
    // clock of a reset.
    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge wr_clk or posedge wr_rst)
      if (wr_rst)
        wr_ready <= 1'b0;
      else
        wr_ready <= ready_next;
    /* verilator lint_on SYNCASYNCNET */
  end else begin : g_write_direct
    assign wr_ready = !write_stop && !full;
    assign write    = wr_valid && wr_ready;
  end

  always_ff @(posedge wr_clk)
    if (write)
      memory[wr_binary[ADDRESS_BITS-1:0]] <= wr_data;

  always_ff @(posedge wr_clk)
    if (wr_clear) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (write) begin
      wr_binary <= wr_binary + 1'b1;
      wr_gray   <= to_gray(wr_binary + 1'b1);
    end

  // read end
  logic stored;
  logic holding;
  logic take;

  sync_level #(.WIDTH(ADDRESS_BITS + 1)) wr_pointer_sync (
    .clk   (rd_clk),
    .clear (rd_stop),
    .d     (wr_gray),
    .q     (wr_gray_seen)
  );

  assign stored = rd_gray != wr_gray_seen;

  // the held word after this clock, and whether a word is taken from the RAM
  logic holding_next;

  if (REGISTERED_READ) begin : g_read_register
    // rd_valid is the held flag of the next clock, so it sees a stop a
    // clock late. A word taken in the clock a stop begins is the one a
    // clear drops. keep_hierarchy keeps rd_ready at the last step.
    logic [1:0] next;

    (* keep_hierarchy *)
    late_select #(.WIDTH(2)) drain_select (
      .select    (rd_ready),
      .chosen    ({stored, !rd_stop && stored}),
      .otherwise ({holding || stored, !rd_stop && !holding && stored}),
      .result    (next)
    );

    assign holding_next = next[1];
    assign take         = next[0];

    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge rd_clk or posedge rd_rst)
      if (rd_rst)
        rd_valid <= 1'b0;
      else
        rd_valid <= !rd_stop && holding_next;
    /* verilator lint_on SYNCASYNCNET */
  end else begin : g_read_direct
    assign take         = !rd_stop && stored && (!holding || rd_ready);
    assign holding_next = take || (holding && !rd_ready);
    assign rd_valid     = holding && !rd_stop;
  end

  always_ff @(posedge rd_clk)
    if (rd_clear) begin
      rd_binary <= '0;
      rd_gray   <= '0;
      holding   <= 1'b0;
    end else if (!rd_stop) begin
      if (take) begin
        rd_binary <= rd_binary + 1'b1;
        rd_gray   <= to_gray(rd_binary + 1'b1);
      end
      holding <= holding_next;
    end

  // The word is read from the RAM only after its pointer has crossed, so
  // the path from the write clock into this register is bounded by the
  // synchronizer latency rather than by either clock period.
  always_ff @(posedge rd_clk)
    if (take)
      rd_data <= memory[rd_binary[ADDRESS_BITS-1:0]];

endmodule
