// Power-up of async_fifo from an unknown state with one clock stopped
`timescale 1ns/1ps
module stopped_tb;

  localparam int WIDTH = 32;
  localparam int WORDS = 400;

  // half periods in ps, and which end's clock is held at first
  int wr_half_ps = 4000;
  int rd_half_ps = 6667;
  int stop_read = 0;

  logic wr_clk = 0, rd_clk = 0;
  logic wr_run = 0, rd_run = 0;
  logic wr_rst = 0, rd_rst = 0;
  logic wr_valid = 0, wr_ready;
  logic rd_valid, rd_ready = 0;
  logic [WIDTH-1:0] wr_data = 0, rd_data;

  always #(wr_half_ps / 1000.0) if (wr_run) wr_clk = ~wr_clk;
  always #(rd_half_ps / 1000.0) if (rd_run) rd_clk = ~rd_clk;

  async_fifo #(.WIDTH(WIDTH), .DEPTH(16)) dut (.*);

  int next_tag = 1, expected = 1, writes = 0, reads = 0, errors = 0;
  logic far_stopped = 1, started = 0;

  task automatic error(string text);
    if (errors < 10)
      $display("ERROR %s at %t", text, $realtime);
    errors++;
  endtask

  // The writer offers a word from the start, so an open port would take it.
  always @(posedge wr_clk) if (started) begin
    if (wr_valid && wr_ready === 1'b1) begin
      writes++;
      next_tag++;
    end
    if (wr_ready !== 1'b0 && wr_ready !== 1'b1)
      error("wr_ready unknown");
    if ((wr_rst || rd_rst) && wr_ready !== 1'b0)
      error("wr_ready during a reset");
    if (far_stopped && (wr_ready !== 1'b0 || dut.wr_stop !== 1'b1))
      error("write end open while a clock is stopped");
  end

  always @(negedge wr_clk) begin
    if (!(wr_valid && wr_ready !== 1'b1))
      wr_valid <= (next_tag <= WORDS) && $urandom_range(0, 99) < 70;
    wr_data <= next_tag;
  end

  always @(posedge rd_clk) if (started) begin
    if (rd_valid !== 1'b0 && rd_valid !== 1'b1)
      error("rd_valid unknown");
    if ((wr_rst || rd_rst) && rd_valid !== 1'b0)
      error("rd_valid during a reset");
    if (far_stopped && (rd_valid !== 1'b0 || dut.rd_stop !== 1'b1))
      error("read end open while a clock is stopped");
    if (rd_valid === 1'b1 && rd_ready) begin
      if (rd_data !== expected)
        error($sformatf("read %0h, expected %0h", rd_data, expected));
      expected++;
      reads++;
    end
  end

  always @(negedge rd_clk) rd_ready <= $urandom_range(0, 99) < 70;

  // A domain reset is held while its clock is stopped and released three
  // clocks after the clock starts, as reset_sync does. The running end's
  // reset is 1 to 10 of its clocks long.
  int near_cycles;

  initial begin
    void'($value$plusargs("wr_half_ps=%d", wr_half_ps));
    void'($value$plusargs("rd_half_ps=%d", rd_half_ps));
    void'($value$plusargs("stop_read=%d", stop_read));
    near_cycles = $urandom_range(1, 10);

    #1;
    wr_rst = 1;
    rd_rst = 1;
    #1;
    started = 1;

    if (stop_read) begin
      wr_run = 1;
      repeat (near_cycles) @(negedge wr_clk);
      wr_rst = 0;
      repeat (300) @(negedge wr_clk);
      far_stopped = 0;
      rd_run = 1;
      repeat (3) @(negedge rd_clk);
      rd_rst = 0;
    end else begin
      rd_run = 1;
      repeat (near_cycles) @(negedge rd_clk);
      rd_rst = 0;
      repeat (300) @(negedge rd_clk);
      far_stopped = 0;
      wr_run = 1;
      repeat (3) @(negedge wr_clk);
      wr_rst = 0;
    end

    // every word written comes out once, in order
    #((wr_half_ps + rd_half_ps) * WORDS * 8 / 1000.0);
    if (writes != WORDS || reads != WORDS)
      error($sformatf("%0d words written and %0d read of %0d", writes, reads, WORDS));

    $display("stopped_tb %0d/%0d ps, %0s clock stopped: %0d writes, %0d reads, %0d errors", wr_half_ps, rd_half_ps,
             stop_read ? "read" : "write", writes, reads, errors);
    $finish;
  end

endmodule
