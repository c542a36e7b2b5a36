// Controller for one 32-bit SDR SDRAM channel on clk_sys.
//
// The part runs in full-page burst mode, so a request of any length costs
// one READ or WRITE, and the burst is cut at its end by the next request's
// column command or by BURST TERMINATE. Requests wait in a two-entry queue
// and take their column slot strictly in order, while the free command slots
// of a running burst precharge and activate the rows of both queued requests
// in other banks. Each command is planned a clock before it is issued and
// reaches the pins two clocks after, through a staging register and the pin
// register in the I/O cell. wr_data is taken into the staging register at
// wr_accept. rst is the domain reset itself, and the controller makes its
// own copy for its logic, so that a reset can clear the staging register
// before the command in it reaches the pins.
module sdram_ctrl
  import mr_pkg::*;
#(
  parameter int POWER_UP_CYCLES    = 25000,
  parameter int REFRESH_EARLY      = 600,
  parameter int REFRESH_LATE       = 880,
  parameter int READ_CAPTURE_DELAY = 0
) (
  input  logic           clk,
  input  logic           rst,

  input  logic           request_valid,
  output logic           request_ready,
  input  sdram_request_t request,

  input  logic [31:0]    wr_data,
  input  logic [3:0]     wr_enable,
  output logic           wr_accept,
  output logic           wr_done,
  output logic [3:0]     wr_done_tag,

  output logic           rd_valid,
  output logic [31:0]    rd_data,
  output logic [3:0]     rd_tag,
  output logic           rd_last,

  // Every pin register carries syn_useioff, so nextpnr packs it into the
  // I/O cell of its pin or stops with an error.
  (* syn_useioff *) output logic [12:0] sdram_a,
  (* syn_useioff *) output logic [1:0]  sdram_ba,
  (* syn_useioff *) output logic        sdram_cs_n,
  (* syn_useioff *) output logic        sdram_ras_n,
  (* syn_useioff *) output logic        sdram_cas_n,
  (* syn_useioff *) output logic        sdram_we_n,
  (* syn_useioff *) output logic        sdram_cke,
  (* syn_useioff *) output logic [3:0]  sdram_dqm,
  (* syn_useioff *) output logic [31:0] sdram_dq_out,
  (* syn_useioff *) output logic [31:0] sdram_dq_oe_n = '1,
  input  logic [31:0]    sdram_dq_in
);

  // part timing in clk_sys clocks of 8 ns
  localparam int CAS_LATENCY = 3;
  localparam int T_RCD       = 3;
  localparam int T_RP        = 3;
  localparam int T_RAS       = 6;
  localparam int T_RC        = 8;
  localparam int T_WR        = 2;
  localparam int T_RFC       = 9;
  localparam int T_MRD       = 2;
  localparam int T_RRD       = 2;
  localparam int T_REFI      = 975;

  // The part drives a read word until shortly after the clock that follows
  // it, so a WRITE keeps one idle clock after the last read word on the bus.
  localparam int READ_TO_WRITE = CAS_LATENCY + 2 + READ_CAPTURE_DELAY;

  // full page, sequential, CAS latency 3, write bursts as programmed
  localparam logic [12:0] MODE_WORD = 13'h037;

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] COMMAND_INHIBIT   = 4'b1111;
  localparam logic [3:0] COMMAND_NOP       = 4'b0111;
  localparam logic [3:0] COMMAND_ACTIVE    = 4'b0011;
  localparam logic [3:0] COMMAND_READ      = 4'b0101;
  localparam logic [3:0] COMMAND_WRITE     = 4'b0100;
  localparam logic [3:0] COMMAND_TERMINATE = 4'b0110;
  localparam logic [3:0] COMMAND_PRECHARGE = 4'b0010;
  localparam logic [3:0] COMMAND_REFRESH   = 4'b0001;
  localparam logic [3:0] COMMAND_MODE      = 4'b0000;

  localparam int CAPTURE_STAGE = 1 + CAS_LATENCY + READ_CAPTURE_DELAY;
  localparam int POWER_UP_BITS = $clog2(POWER_UP_CYCLES + 1);

  // A burst's bank is never precharged before the clock after its end
  // clock, which is exactly tWR after the last write word, and no ACTIVE
  // follows another in the next clock. Longer tWR or tRRD would need
  // counters of their own.
  if (T_WR > 2 || T_RRD > 2) begin : g_spacing_check
    $error("tWR or tRRD above two clocks is not covered");
  end

  // A forced refresh waits for the flag, a 64-word burst planned just
  // before it, the end clock, PRECHARGE ALL and tRP.
  if (REFRESH_LATE + 1 + 64 + 2 + T_RP > T_REFI || REFRESH_EARLY > REFRESH_LATE) begin : g_refresh_check
    $error("refresh thresholds leave no room for the longest burst");
  end
  if (READ_CAPTURE_DELAY < 0 || READ_TO_WRITE > 8) begin : g_capture_check
    $error("READ_CAPTURE_DELAY must be 0 to 3");
  end

  // The logic resets from this copy, a clock after rst, so the domain
  // reset net meets no logic. The port registers and the staged command
  // clear asynchronously on rst itself: no port takes or offers a transfer
  // in any clock of the reset, and the pins show INHIBIT from the first
  // edge after rst rises. Only a command already in the pin registers when
  // rst rises can still reach the part.
  logic rst_local;

  always_ff @(posedge clk)
    rst_local <= rst;

  typedef enum logic [2:0] {
    POWER_UP,
    PRECHARGE_ALL,
    REFRESH,
    MODE,
    RUN
  } sequence_state_t;

  sequence_state_t state;
  logic            initialized;
  logic            second_refresh;
  logic [POWER_UP_BITS-1:0] power_up_count;

  // bank state
  logic [3:0]  bank_open;
  logic [12:0] bank_row [4];
  logic [2:0]  activate_wait [4];
  logic [2:0]  precharge_wait [4];
  logic [1:0]  column_wait [4];
  logic [3:0]  activate_ok;
  logic [3:0]  precharge_ok;
  logic [3:0]  activate_soon;
  logic [3:0]  precharge_soon;
  logic [3:0]  column_soon;
  logic [3:0]  gap_wait;
  logic        gap_ok;
  logic        gap_soon;

  // plan for this clock, made in the previous one
  logic        column_ready;
  logic        prepare_valid;
  logic        prepare_activate;
  logic        prepare_from_next;
  logic [1:0]  prepare_bank;

  // request queue, entry 0 is the next to issue
  sdram_request_t entry [2];
  logic [1:0]     entry_valid;
  logic [1:0]     entry_known;
  logic [3:0]     entry_match [2];

  // running burst
  logic       burst_open;
  logic       burst_final;
  logic [5:0] burst_count;
  logic [1:0] burst_bank;
  logic       burst_write;
  logic [3:0] burst_tag;
  logic [2:0] turnaround_wait;
  logic       write_soon;

  // refresh timing
  logic [9:0] refresh_timer;
  logic       refresh_early;
  logic       refresh_late;

  // issue stage, two clocks ahead of the pins
  logic [3:0]  issue_command;
  logic [12:0] issue_address;
  logic [1:0]  issue_bank;
  logic        issue_cke;
  logic        issue_mask;
  logic        issue_write_beat;
  logic        issue_read_beat;
  logic        issue_last;
  logic [3:0]  issue_tag;

  // Staging registers between the issue stage and the pin registers. The pin
  // registers sit in the I/O cells at the die edge, and the write word comes
  // through the arbiter's choice of owner, so a flop in front of the long
  // wires to the edge keeps that choice and the wires in separate clocks.
  logic [3:0]  staged_command;
  logic [12:0] staged_address;
  logic [1:0]  staged_bank;
  logic        staged_cke;
  logic [3:0]  staged_dqm;
  logic        staged_write_beat;
  logic [3:0]  staged_release = '1;
  logic        staged_read_beat;
  logic        staged_last;
  logic [3:0]  staged_tag;
  logic [31:0] staged_data;

  // read return
  (* syn_useioff *) logic [31:0] dq_capture;
  logic        read_valid [CAPTURE_STAGE];
  logic        read_last [CAPTURE_STAGE+1];
  logic [3:0]  read_tag [CAPTURE_STAGE+1];

  // entry status against the open rows
  logic head_hit, head_miss, head_closed;
  logic next_hit, next_miss, next_closed;

  always_comb begin
    head_hit    = entry_valid[0] && entry_known[0] && bank_open[entry[0].bank] &&
                  entry_match[0][entry[0].bank];
    head_miss   = entry_valid[0] && entry_known[0] && bank_open[entry[0].bank] &&
                  !entry_match[0][entry[0].bank];
    head_closed = entry_valid[0] && entry_known[0] && !bank_open[entry[0].bank];
    next_hit    = entry_valid[1] && entry_known[1] && bank_open[entry[1].bank] &&
                  entry_match[1][entry[1].bank];
    next_miss   = entry_valid[1] && entry_known[1] && bank_open[entry[1].bank] &&
                  !entry_match[1][entry[1].bank];
    next_closed = entry_valid[1] && entry_known[1] && !bank_open[entry[1].bank];
  end

  // commands of this clock
  logic end_clock;
  logic issue_column;
  logic issue_terminate;
  logic issue_prepare;
  logic issue_precharge_all, issue_refresh, issue_mode;

  always_comb begin
    end_clock       = burst_open && burst_final;
    issue_column    = column_ready && (!burst_open || burst_final);
    issue_terminate = end_clock && !column_ready;
    issue_prepare   = prepare_valid && !issue_column && !end_clock;

    issue_precharge_all = state == PRECHARGE_ALL && gap_ok && !burst_open && &precharge_ok;
    issue_refresh       = state == REFRESH && gap_ok && &activate_ok;
    issue_mode          = state == MODE && gap_ok;
  end

  // Plan for the next clock. The head of the next clock is entry 1 if this
  // clock pops entry 0. A PRECHARGE or ACTIVE is never planned right after
  // one was issued, so the plan never rests on a bank that this clock
  // changes, and ACTIVEs stay tRRD apart.
  logic idle;
  logic running_next;
  logic burst_continues;
  logic stay_write_ok, shift_write_ok;
  logic stay_column, shift_column;
  logic stay_head_precharge, stay_head_activate, stay_head_prepare;
  logic stay_next_precharge, stay_next_activate;
  logic shift_head_precharge, shift_head_activate;
  logic column_ready_next;
  logic prepare_valid_next;
  logic prepare_activate_next;
  logic prepare_from_next_next;
  logic [1:0] prepare_bank_next;

  // The idle test sees a request a clock late, so that request_valid reaches
  // no further than the queue. An early refresh can therefore start in the
  // clock a request first shows, and that request waits for it as it would
  // behind a forced refresh.
  logic request_seen;

  always_ff @(posedge clk)
    request_seen <= request_valid && !rst_local;

  always_comb begin
    idle            = !entry_valid[0] && !burst_open && !request_seen;
    running_next    = state == RUN && !(refresh_late || (refresh_early && idle));
    burst_continues = burst_open && !burst_final;

    stay_write_ok  = write_soon && !(burst_continues && !burst_write);
    shift_write_ok = write_soon && entry[0].write;
    stay_column    = head_hit && column_soon[entry[0].bank] && (!entry[0].write || stay_write_ok);
    shift_column   = next_hit && column_soon[entry[1].bank] && (!entry[1].write || shift_write_ok);

    stay_head_precharge = head_miss && precharge_soon[entry[0].bank] &&
                          !(burst_continues && burst_bank == entry[0].bank);
    stay_head_activate  = head_closed && activate_soon[entry[0].bank];
    stay_head_prepare   = stay_head_precharge || stay_head_activate;
    stay_next_precharge = next_miss && precharge_soon[entry[1].bank] &&
                          entry[1].bank != entry[0].bank &&
                          !(burst_continues && burst_bank == entry[1].bank);
    stay_next_activate  = next_closed && activate_soon[entry[1].bank] &&
                          entry[1].bank != entry[0].bank;
    shift_head_precharge = next_miss && precharge_soon[entry[1].bank] &&
                           entry[1].bank != entry[0].bank;
    shift_head_activate  = next_closed && activate_soon[entry[1].bank];

    column_ready_next = running_next && gap_soon && (issue_column ? shift_column : stay_column);

    prepare_valid_next = running_next && gap_soon && !issue_prepare &&
                         (issue_column ? shift_head_precharge || shift_head_activate
                                       : stay_head_prepare || stay_next_precharge ||
                                         stay_next_activate);
    prepare_activate_next  = issue_column      ? shift_head_activate :
                             stay_head_prepare ? stay_head_activate : stay_next_activate;
    prepare_from_next_next = !issue_column && !stay_head_prepare;
    prepare_bank_next      = (issue_column || !stay_head_prepare) ? entry[1].bank : entry[0].bank;
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      column_ready  <= 1'b0;
      prepare_valid <= 1'b0;
    end else begin
      column_ready  <= column_ready_next;
      prepare_valid <= prepare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    prepare_activate  <= prepare_activate_next;
    prepare_from_next <= prepare_from_next_next;
    prepare_bank      <= prepare_bank_next;
  end

  // bank events of this clock
  logic [3:0]  activate_bank;
  logic [3:0]  precharge_bank;
  logic [12:0] activate_row;

  always_comb begin
    activate_row = prepare_from_next ? entry[1].row : entry[0].row;
    for (int b = 0; b < 4; b++) begin
      activate_bank[b]  = issue_prepare && prepare_activate && prepare_bank == 2'(b);
      precharge_bank[b] = (issue_prepare && !prepare_activate && prepare_bank == 2'(b)) ||
                          issue_precharge_all;
    end
  end

  // command and address for the issue stage
  logic [3:0]  command;
  logic [12:0] address;
  logic [1:0]  bank_select;

  always_comb begin
    command = COMMAND_NOP;
    if (issue_column)
      command = entry[0].write ? COMMAND_WRITE : COMMAND_READ;
    else if (issue_terminate)
      command = COMMAND_TERMINATE;
    else if (issue_prepare)
      command = prepare_activate ? COMMAND_ACTIVE : COMMAND_PRECHARGE;
    else if (issue_precharge_all)
      command = COMMAND_PRECHARGE;
    else if (issue_refresh)
      command = COMMAND_REFRESH;
    else if (issue_mode)
      command = COMMAND_MODE;

    // A10 stays low for column commands (no auto precharge) and single-bank
    // precharges, and is high only in the PRECHARGE_ALL state.
    if (issue_prepare && prepare_activate)
      address = activate_row;
    else if (state == MODE)
      address = MODE_WORD;
    else
      address = {2'b00, state == PRECHARGE_ALL, 1'b0, entry[0].column};

    if (issue_prepare)
      bank_select = prepare_bank;
    else if (state == MODE)
      bank_select = 2'b00;
    else
      bank_select = entry[0].bank;
  end

  // data beats of this clock
  logic       beat;
  logic       beat_write;
  logic       beat_last;
  logic [3:0] beat_tag;

  always_comb begin
    beat       = issue_column || (burst_open && !burst_final);
    beat_write = issue_column ? entry[0].write : burst_write;
    beat_last  = issue_column ? entry[0].last == '0 : burst_count == 6'd1;
    beat_tag   = issue_column ? entry[0].tag : burst_tag;
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (rst_local) begin
      state          <= POWER_UP;
      initialized    <= 1'b0;
      second_refresh <= 1'b0;
      power_up_count <= POWER_UP_BITS'(POWER_UP_CYCLES - 1);
    end else begin
      case (state)
        POWER_UP: begin
          if (power_up_count == '0)
            state <= PRECHARGE_ALL;
          else
            power_up_count <= power_up_count - 1'b1;
        end
        PRECHARGE_ALL: begin
          if (issue_precharge_all)
            state <= REFRESH;
        end
        REFRESH: begin
          if (issue_refresh) begin
            if (initialized) begin
              state <= RUN;
            end else if (!second_refresh) begin
              second_refresh <= 1'b1;
            end else begin
              state <= MODE;
            end
          end
        end
        MODE: begin
          if (issue_mode) begin
            state       <= RUN;
            initialized <= 1'b1;
          end
        end
        default: begin
          if (refresh_late || (refresh_early && idle))
            state <= PRECHARGE_ALL;
        end
      endcase
    end
  end

  // refresh interval, counted from the latest REFRESH
  always_ff @(posedge clk) begin
    if (rst_local || issue_refresh) begin
      refresh_timer <= '0;
      refresh_early <= 1'b0;
      refresh_late  <= 1'b0;
    end else begin
      if (refresh_timer != '1)
        refresh_timer <= refresh_timer + 1'b1;
      refresh_early <= refresh_timer >= 10'(REFRESH_EARLY);
      refresh_late  <= refresh_timer >= 10'(REFRESH_LATE);
    end
  end

  // Bank timers count the clocks until a command is allowed. The ok flags
  // say it is allowed in this clock, the soon flags that it will be in the
  // next one unless a new command to the bank restarts the count.
  logic [2:0] activate_wait_next [4];
  logic [2:0] precharge_wait_next [4];
  logic [1:0] column_wait_next [4];
  logic [3:0] gap_wait_next;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (activate_bank[b])
        activate_wait_next[b] = 3'(T_RC - 1);
      else if (precharge_bank[b])
        activate_wait_next[b] = 3'(T_RP - 1);
      else
        activate_wait_next[b] = activate_wait[b] - 3'(activate_wait[b] != '0);

      if (activate_bank[b])
        precharge_wait_next[b] = 3'(T_RAS - 1);
      else
        precharge_wait_next[b] = precharge_wait[b] - 3'(precharge_wait[b] != '0);

      if (activate_bank[b])
        column_wait_next[b] = 2'(T_RCD - 1);
      else
        column_wait_next[b] = column_wait[b] - 2'(column_wait[b] != '0);
    end

    if (issue_refresh)
      gap_wait_next = 4'(T_RFC - 1);
    else if (issue_mode)
      gap_wait_next = 4'(T_MRD - 1);
    else
      gap_wait_next = gap_wait - 4'(gap_wait != '0);
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      bank_open      <= '0;
      activate_ok    <= '1;
      precharge_ok   <= '1;
      activate_soon  <= '1;
      precharge_soon <= '1;
      column_soon    <= '1;
      gap_wait       <= '0;
      gap_ok         <= 1'b1;
      gap_soon       <= 1'b1;
      for (int b = 0; b < 4; b++) begin
        activate_wait[b]  <= '0;
        precharge_wait[b] <= '0;
        column_wait[b]    <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (activate_bank[b])
          bank_open[b] <= 1'b1;
        else if (precharge_bank[b])
          bank_open[b] <= 1'b0;
        activate_wait[b]  <= activate_wait_next[b];
        precharge_wait[b] <= precharge_wait_next[b];
        column_wait[b]    <= column_wait_next[b];
        activate_ok[b]    <= activate_wait_next[b] == '0;
        precharge_ok[b]   <= precharge_wait_next[b] == '0;
        activate_soon[b]  <= activate_wait_next[b] <= 3'd1;
        precharge_soon[b] <= precharge_wait_next[b] <= 3'd1;
        column_soon[b]    <= column_wait_next[b] <= 2'd1;
      end
      gap_wait <= gap_wait_next;
      gap_ok   <= gap_wait_next == '0;
      gap_soon <= gap_wait_next <= 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++)
      if (activate_bank[b])
        bank_row[b] <= activate_row;
  end

  // Queue. entry_match is the row compare of the previous clock, so an entry
  // whose bank was activated or precharged in the previous clock is not
  // known for one clock. tRCD and tRP hide that clock.
  logic pop;
  logic [3:0] match_now [2];

  always_comb begin
    pop  = issue_column;
    for (int e = 0; e < 2; e++)
      for (int b = 0; b < 4; b++)
        match_now[e][b] = bank_row[b] == entry[e].row;
  end

  // request_ready is a register holding what the queue's next state allows
  // (a free entry 1), so it leaves a flop and the arbiter sees it early.
  // The queue opens with queue_open, which follows initialized a clock
  // late and is low while rst or its copy is high, so request_ready rises
  // two clocks after initialized.
  // The queue's next state is prepared with a request pushed and without,
  // and request_valid chooses through late_select, so it meets one LUT.
  typedef struct packed {
    logic [1:0] valid;
    logic       ready;
  } queue_next_t;

  queue_next_t pushed, unpushed, queue_next;
  logic [1:0]  entry_valid_next;
  logic        queue_open;

  always_comb begin
    if (pop) begin
      pushed.valid   = {entry_valid[1] && request_ready, entry_valid[1] || request_ready};
      unpushed.valid = {1'b0, entry_valid[1]};
    end else begin
      pushed.valid   = {entry_valid[1] || (entry_valid[0] && request_ready), entry_valid[0] || request_ready};
      unpushed.valid = entry_valid;
    end
    pushed.ready   = queue_open && (pop || (request_ready ? !entry_valid[0] : !entry_valid[1]));
    unpushed.ready = queue_open && (pop || (request_ready || !entry_valid[1]));
  end

  (* keep_hierarchy *)
  late_select #(.WIDTH($bits(queue_next_t))) push_select (
    .select    (request_valid),
    .chosen    (pushed),
    .otherwise (unpushed),
    .result    (queue_next)
  );

  assign entry_valid_next = queue_next.valid;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      entry_valid <= '0;
      entry_known <= '0;
    end else begin
      entry_valid <= entry_valid_next;
      if (pop) begin
        entry_known[0] <= entry_valid[1];
        entry_known[1] <= 1'b0;
      end else begin
        entry_known[0] <= entry_valid[0] && !(activate_bank[entry[0].bank] ||
                                              precharge_bank[entry[0].bank]);
        entry_known[1] <= entry_valid[1] && !(activate_bank[entry[1].bank] ||
                                              precharge_bank[entry[1].bank]);
      end
    end
  end

  // An empty entry follows the request port, so that loading it needs no
  // handshake term; it counts only once entry_valid says so.
  always_ff @(posedge clk) begin
    if (pop) begin
      entry[0]       <= entry_valid[1] ? entry[1] : request;
      entry_match[0] <= match_now[1];
    end else begin
      if (!entry_valid[0])
        entry[0] <= request;
      entry_match[0] <= match_now[0];
    end
    if (pop || !entry_valid[1])
      entry[1] <= request;
    entry_match[1] <= match_now[1];
  end

  // burst in progress
  always_ff @(posedge clk) begin
    if (rst_local) begin
      burst_open      <= 1'b0;
      burst_final     <= 1'b0;
      turnaround_wait <= '0;
      write_soon      <= 1'b1;
    end else begin
      if (issue_column) begin
        burst_open  <= 1'b1;
        burst_final <= entry[0].last == '0;
      end else if (burst_open) begin
        if (burst_final)
          burst_open <= 1'b0;
        else
          burst_final <= burst_count == 6'd1;
      end

      // write_soon leaves out a read word issued in the clock it is used
      if (beat && !beat_write) begin
        turnaround_wait <= 3'(READ_TO_WRITE - 1);
        write_soon      <= 1'b0;
      end else if (turnaround_wait != '0) begin
        turnaround_wait <= turnaround_wait - 1'b1;
        write_soon      <= turnaround_wait <= 3'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_column) begin
      burst_count <= entry[0].last;
      burst_bank  <= entry[0].bank;
      burst_write <= entry[0].write;
      burst_tag   <= entry[0].tag;
    end else if (burst_open && !burst_final) begin
      burst_count <= burst_count - 1'b1;
    end
  end

  // issue stage
  always_ff @(posedge clk) begin
    if (rst_local) begin
      issue_command    <= COMMAND_INHIBIT;
      issue_cke        <= 1'b0;
      issue_mask       <= 1'b1;
      issue_read_beat  <= 1'b0;
    end else begin
      issue_command    <= command;
      issue_cke        <= 1'b1;
      issue_mask       <= !initialized;
      issue_read_beat  <= beat && !beat_write;
    end
  end

  always_ff @(posedge clk) begin
    issue_address <= address;
    issue_bank    <= bank_select;
    issue_last    <= beat_last;
    issue_tag     <= beat_tag;
  end

  assign wr_accept = issue_write_beat;

  // Port handshakes and pulses, and the staged command, CKE and DQM. They
  // clear asynchronously on rst, and the ports stay closed while the copy
  // is high, so that they open only with the logic behind them.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_open       <= 1'b0;
      request_ready    <= 1'b0;
      issue_write_beat <= 1'b0;
      wr_done          <= 1'b0;
      rd_valid         <= 1'b0;
      staged_command   <= COMMAND_INHIBIT;
      staged_cke       <= 1'b0;
      staged_dqm       <= 4'hF;
    end else begin
      queue_open       <= !rst_local && initialized;
      request_ready    <= queue_next.ready;
      issue_write_beat <= !rst_local && beat && beat_write;
      wr_done          <= !rst_local && staged_write_beat && staged_last;
      rd_valid         <= !rst_local && read_valid[CAPTURE_STAGE-1];
      staged_command   <= issue_command;
      staged_cke       <= issue_cke;
      staged_dqm       <= issue_mask ? 4'hF : issue_write_beat ? ~wr_enable : 4'h0;
    end
  /* verilator lint_on SYNCASYNCNET */

  // staging stage
  always_ff @(posedge clk) begin
    if (rst_local) begin
      staged_write_beat <= 1'b0;
      staged_read_beat  <= 1'b0;
    end else begin
      staged_write_beat <= issue_write_beat;
      staged_read_beat  <= issue_read_beat;
    end
  end

  always_ff @(posedge clk) begin
    staged_address <= issue_address;
    staged_bank    <= issue_bank;
    staged_last    <= issue_last;
    staged_tag     <= issue_tag;
    staged_data    <= wr_data;
  end

  // pin registers, meant for the I/O cells
  always_ff @(posedge clk) begin
    if (rst_local) begin
      {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_INHIBIT;
      sdram_cke <= 1'b0;
      sdram_dqm <= 4'hF;
    end else begin
      {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= staged_command;
      sdram_cke <= staged_cke;
      sdram_dqm <= staged_dqm;
    end
  end

  always_ff @(posedge clk) begin
    sdram_a     <= staged_address;
    sdram_ba    <= staged_bank;
    wr_done_tag <= staged_tag;
  end

  // The output, tristate and input registers of one DQ pin share the clock
  // enable and reset of their I/O cell, so none of the three has a reset or
  // an enable. Synthesis folds a reset to 1 into the data input, which would
  // leave the tristate register with a reset net of its own. READ is on the
  // pins in read stage 0 and the part takes it at the end of that clock, so
  // its first word reaches dq_capture CAS latency clocks later, plus
  // READ_CAPTURE_DELAY.
  always_ff @(posedge clk) begin
    sdram_dq_out <= staged_data;
    dq_capture   <= sdram_dq_in;
  end

  // A tristate register goes into the I/O cell only if it drives the buffer
  // of its one pin directly, so each pin has its own copy, high while the
  // pin is released. Each byte lane takes its copies from its own staging
  // register, because the 32 pins of a channel span about 50 rows of the
  // die edge. Those registers are high from the first edge after rst rises,
  // so every pin is released from the second, and the power-up values
  // release them before the first clock. keep stops synthesis from merging
  // the copies.
  for (genvar lane = 0; lane < 4; lane++) begin : dq_lane
    (* keep *)
    always_ff @(posedge clk)
      staged_release[lane] <= !issue_write_beat;
  end

  for (genvar pin = 0; pin < 32; pin++) begin : dq_release
    (* keep *)
    always_ff @(posedge clk)
      sdram_dq_oe_n[pin] <= staged_release[pin / 8];
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      for (int s = 0; s < CAPTURE_STAGE; s++)
        read_valid[s] <= 1'b0;
    end else begin
      read_valid[0] <= staged_read_beat;
      for (int s = 1; s < CAPTURE_STAGE; s++)
        read_valid[s] <= read_valid[s-1];
    end
  end

  always_ff @(posedge clk) begin
    read_last[0] <= staged_last;
    read_tag[0]  <= staged_tag;
    for (int s = 1; s <= CAPTURE_STAGE; s++) begin
      read_last[s] <= read_last[s-1];
      read_tag[s]  <= read_tag[s-1];
    end
  end

  assign rd_data  = dq_capture;
  assign rd_last  = read_last[CAPTURE_STAGE];
  assign rd_tag   = read_tag[CAPTURE_STAGE];

endmodule
