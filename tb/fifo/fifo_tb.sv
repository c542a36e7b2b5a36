// Random traffic and resets through async_fifo at one clock ratio
`timescale 1ns/1ps
module fifo_tb;

  localparam int WIDTH = 32;
  localparam int ROUNDS = 400;

  // half periods in ps, set by +wr_half_ps= and +rd_half_ps=
  int wr_half_ps = 4000;
  int rd_half_ps = 6667;
  int seed = 1;

  logic wr_clk = 0, rd_clk = 0;
  logic wr_rst = 1, rd_rst = 1;
  logic wr_valid = 0, wr_ready;
  logic rd_valid, rd_ready = 0;
  logic [WIDTH-1:0] wr_data = 0, rd_data;

  always #(wr_half_ps * 1ps) wr_clk = ~wr_clk;
  always #(rd_half_ps * 1ps) rd_clk = ~rd_clk;

  async_fifo #(.WIDTH(WIDTH), .DEPTH(16)) dut (.*);

  // Every word is a new tag, so the read side can tell order, loss and
  // stale words left over from before a clear.
  realtime write_time [int];
  realtime last_wr_clear = -1;
  int next_tag = 1, last_read = 0, last_written_after_clear = 0;
  int reads = 0, writes = 0, errors = 0;
  int wr_busy_percent = 70, rd_busy_percent = 70;
  int kind = 0;

  // write side
  always @(posedge wr_clk) begin
    if (dut.wr_clear) begin
      last_wr_clear = $realtime;
      last_written_after_clear = 0;
    end
    if (wr_valid && wr_ready) begin
      last_written_after_clear = wr_data;
      write_time[wr_data] = $realtime;
      writes++;
      next_tag++;
    end
    if (wr_rst && wr_ready) begin
      $display("ERROR wr_ready during wr_rst at %t", $realtime);
      errors++;
    end
  end

  always @(negedge wr_clk) begin
    if (!(wr_valid && !wr_ready))
      wr_valid <= $urandom_range(0, 99) < wr_busy_percent;
    wr_data <= next_tag;
  end

  // read side
  always @(posedge rd_clk) begin
    if (rd_rst && rd_valid) begin
      $display("ERROR rd_valid during rd_rst at %t", $realtime);
      errors++;
    end
    if (rd_valid && rd_ready) begin
      reads++;
      if (!write_time.exists(rd_data)) begin
        $display("ERROR word %0d never written", rd_data);
        errors++;
      end else if (write_time[rd_data] < last_wr_clear) begin
        $display("ERROR stale word %0d written %t, clear at %t, read %t", rd_data, write_time[rd_data],
                 last_wr_clear, $realtime);
        errors++;
      end
      if (rd_data <= last_read) begin
        $display("ERROR order: %0d after %0d", rd_data, last_read);
        errors++;
      end
      last_read = rd_data;
    end
  end

  always @(negedge rd_clk) rd_ready <= $urandom_range(0, 99) < rd_busy_percent;

  // An end stopped only by the other end's reset may restart only after
  // the other end has restarted.
  realtime wr_stop_start = 0, rd_stop_start = 0, wr_release = 0, rd_release = 0;
  logic wr_was_reset = 0, rd_was_reset = 0;

  always @(posedge dut.wr_stop) begin
    wr_stop_start = $realtime;
    wr_was_reset = wr_rst;
  end

  always @(posedge dut.rd_stop) begin
    rd_stop_start = $realtime;
    rd_was_reset = rd_rst;
  end

  always @(posedge wr_clk) if (wr_rst) wr_was_reset = 1;
  always @(posedge rd_clk) if (rd_rst) rd_was_reset = 1;

  always @(negedge dut.wr_stop) begin
    wr_release = $realtime;
    if (!wr_was_reset && rd_release < wr_stop_start) begin
      $display("ERROR wr end released before rd end at %t, episode kind %0d", $realtime, kind);
      errors++;
    end
  end

  always @(negedge dut.rd_stop) begin
    rd_release = $realtime;
    if (!rd_was_reset && wr_release < rd_stop_start) begin
      $display("ERROR rd end released before wr end at %t, episode kind %0d", $realtime, kind);
      errors++;
    end
  end

  // The far end must close within one cycle of the reset end's clock plus
  // four of its own.
  int rd_reset_age = 0, wr_reset_age = 0;

  always @(posedge wr_clk) begin
    rd_reset_age = rd_rst ? rd_reset_age + 1 : 0;
    if (rd_reset_age * wr_half_ps > rd_half_ps * 2 + wr_half_ps * 8 && wr_ready) begin
      $display("ERROR wr_ready %0d cycles into rd reset", rd_reset_age);
      errors++;
    end
  end

  always @(posedge rd_clk) begin
    wr_reset_age = wr_rst ? wr_reset_age + 1 : 0;
    if (wr_reset_age * rd_half_ps > wr_half_ps * 2 + rd_half_ps * 8 && rd_valid) begin
      $display("ERROR rd_valid %0d cycles into wr reset", wr_reset_age);
      errors++;
    end
  end

  task automatic pulse_wr(int cycles);
    @(negedge wr_clk) wr_rst = 1;
    repeat (cycles) @(negedge wr_clk);
    wr_rst = 0;
  endtask

  task automatic pulse_rd(int cycles);
    @(negedge rd_clk) rd_rst = 1;
    repeat (cycles) @(negedge rd_clk);
    rd_rst = 0;
  endtask

  // episodes: traffic at random loads, then one kind of reset
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("wr_half_ps=%d", wr_half_ps));
    void'($value$plusargs("rd_half_ps=%d", rd_half_ps));
    void'($urandom(seed));

    repeat (10) @(negedge wr_clk);
    wr_rst = 0;
    repeat (3) @(negedge rd_clk);
    rd_rst = 0;

    for (int round = 0; round < ROUNDS; round++) begin
      wr_busy_percent = $urandom_range(10, 100);
      rd_busy_percent = $urandom_range(10, 100);
      repeat ($urandom_range(1, 200)) @(negedge wr_clk);
      kind = $urandom_range(0, 5);
      case (kind)
        0: pulse_wr($urandom_range(1, 6));
        1: pulse_rd($urandom_range(1, 6));
        2: fork
             pulse_wr($urandom_range(1, 10));
             pulse_rd($urandom_range(1, 10));
           join
        3: begin
             pulse_wr(1);
             repeat ($urandom_range(0, 8)) @(negedge wr_clk);
             pulse_wr(1);
           end
        4: fork
             pulse_rd(2);
             begin
               repeat ($urandom_range(0, 6)) @(negedge wr_clk);
               pulse_wr(2);
             end
           join
        default: ;
      endcase
    end

    // drain: the last word written after the last clear must come out
    wr_busy_percent = 0;
    rd_busy_percent = 100;
    repeat (200) @(negedge rd_clk);
    if (reads < 1000) begin
      $display("ERROR too few reads %0d", reads);
      errors++;
    end
    if (last_written_after_clear != 0 && last_read != last_written_after_clear) begin
      $display("ERROR drain: last read %0d, last written %0d", last_read, last_written_after_clear);
      errors++;
    end

    $display("fifo_tb %0d/%0d ps seed %0d: %0d writes, %0d reads, %0d errors", wr_half_ps, rd_half_ps, seed,
             writes, reads, errors);
    $finish;
  end

endmodule
