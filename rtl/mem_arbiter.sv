// Memory arbiter: one fixed-priority arbiter in front of each sdram_ctrl.
// Each client's request is taken into a register of its own, mapped from
// image buffer, line and word to bank, row and column, and each channel then
// grants one burst at a time into a holding register, lowest client number
// first (0 camera, 1 host marker, 2 result, 3 tile DMA), and passes it on in
// grant order. The client number travels in the tag, so read data and
// write acknowledges are routed back by tag. The words of granted writes are
// pulled from their clients in grant order into a queue whose head register
// feeds the controller.
//
// sdram_ctrl has no write valid: once a write is granted, its client must
// present the next word of that burst at every wr_accept, starting with the
// first, from the clock it raises req_valid on. A client therefore raises a
// write request only when every word of the burst is buffered, and presents
// its words first-word fall-through from a register. Every port of the
// arbiter leaves a register.
module mem_arbiter
  import mr_pkg::*;
#(
  parameter int CLIENTS  = 4,
  parameter int CHANNELS = 2,
  // clients that write; the others' write ports are not looked at
  parameter logic [CLIENTS-1:0] WRITERS = 4'b1011
) (
  input  logic           clk,
  input  logic           rst,

  // client ports, one per client and channel
  input  logic           req_valid  [CLIENTS][CHANNELS],
  output logic           req_ready  [CLIENTS][CHANNELS],
  input  logic           req_write  [CLIENTS][CHANNELS],
  input  buffer_id_t     req_buffer [CLIENTS][CHANNELS],
  input  logic [10:0]    req_line   [CLIENTS][CHANNELS],
  input  logic [8:0]     req_word   [CLIENTS][CHANNELS],
  input  logic [5:0]     req_last   [CLIENTS][CHANNELS],
  input  logic [31:0]    wr_data    [CLIENTS][CHANNELS],
  input  logic [3:0]     wr_enable  [CLIENTS][CHANNELS],
  output logic           wr_accept  [CLIENTS][CHANNELS],
  output logic           rd_valid   [CLIENTS][CHANNELS],
  output logic [31:0]    rd_data    [CLIENTS][CHANNELS],
  output logic           rd_last    [CLIENTS][CHANNELS],
  output logic           wr_done    [CLIENTS][CHANNELS],

  // controller ports, one per channel
  output logic           controller_request_valid [CHANNELS],
  input  logic           controller_request_ready [CHANNELS],
  output sdram_request_t controller_request       [CHANNELS],
  output logic [31:0]    controller_wr_data       [CHANNELS],
  output logic [3:0]     controller_wr_enable     [CHANNELS],
  input  logic           controller_wr_accept     [CHANNELS],
  input  logic           controller_wr_done       [CHANNELS],
  input  logic [3:0]     controller_wr_done_tag   [CHANNELS],
  input  logic           controller_rd_valid      [CHANNELS],
  input  logic [31:0]    controller_rd_data       [CHANNELS],
  input  logic [3:0]     controller_rd_tag        [CHANNELS],
  input  logic           controller_rd_last       [CHANNELS]
);

  localparam int CLIENT_BITS = $clog2(CLIENTS);

  // Granted writes whose pull has not started. The holding register, the
  // controller's two queue entries and its running burst bound them to
  // three, since the pull is always working on the oldest of those four.
  localparam int PULL_DEPTH = 4;

  // Words pulled and not yet taken by the controller, the head register
  // included. A word is ready two clocks after its pull and the controller
  // takes one a clock, so eight keep at least five ready while pulls wait
  // for room.
  localparam int WORDS = 8;
  localparam int WORD_BITS = $clog2(WORDS + 1);

  if (CLIENTS > 16) begin : g_client_check
    $error("the client number must fit the 4-bit tag");
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : channels

    // One request register per client. req_ready says that register will
    // be empty, so no client waits on another in its clock.
    logic                   slot_valid [CLIENTS];
    sdram_request_t         slot       [CLIENTS];

    // Grant, lowest client number first. The choice is made from registers
    // alone, and the controller's ready only says whether it is taken.
    logic                   hold_valid;
    sdram_request_t         hold;
    logic                   hold_new;
    logic                   take;
    logic [CLIENTS-1:0]     first;
    logic                   chosen;
    logic [CLIENT_BITS-1:0] grant_client;

    always_comb begin
      first = '0;
      grant_client = '0;
      for (int client = CLIENTS - 1; client >= 0; client--)
        if (slot_valid[client]) begin
          first = '0;
          first[client] = 1'b1;
          grant_client = CLIENT_BITS'(client);
        end
      chosen = |first;
    end

    assign take = !hold_valid || controller_request_ready[channel];

    // A request register and its ready depend on the client's req_valid
    // and on the controller's ready. Each next value is prepared for all
    // four cases and chosen in two steps of their own, first by req_valid,
    // then by ready. keep_hierarchy stops synthesis from folding those
    // steps into the logic ahead of them, which would put either signal
    // behind several LUTs.
    typedef struct packed {
      logic [CLIENTS-1:0] slot_valid;
      logic [CLIENTS-1:0] ready;
      logic               hold_valid;
      logic               granted;
    } take_t;

    take_t taken, held, take_next;

    for (genvar client = 0; client < CLIENTS; client++) begin : g_request
      logic [3:0] asking, quiet, request_next;

      // {slot if taken, slot if held, ready if taken, ready if held}
      assign asking = {slot_valid[client] ? !first[client] : req_ready[client][channel],
                       slot_valid[client] || req_ready[client][channel],
                       slot_valid[client] ? first[client] : !req_ready[client][channel],
                       !slot_valid[client] && !req_ready[client][channel]};
      assign quiet  = {slot_valid[client] && !first[client],
                       slot_valid[client],
                       !slot_valid[client] || first[client],
                       !slot_valid[client]};

      (* keep_hierarchy *)
      late_select #(.WIDTH(4)) request_select (
        .select    (req_valid[client][channel]),
        .chosen    (asking),
        .otherwise (quiet),
        .result    (request_next)
      );

      assign taken.slot_valid[client] = request_next[3];
      assign held.slot_valid[client]  = request_next[2];
      assign taken.ready[client]      = request_next[1];
      assign held.ready[client]       = request_next[0];
    end

    assign taken.hold_valid = chosen;
    assign held.hold_valid  = hold_valid;
    assign taken.granted    = chosen;
    assign held.granted     = 1'b0;

    (* keep_hierarchy *)
    late_select #(.WIDTH($bits(take_t))) take_select (
      .select    (take),
      .chosen    (taken),
      .otherwise (held),
      .result    (take_next)
    );

    // request registers, with the address mapping
    always_ff @(posedge clk)
      for (int client = 0; client < CLIENTS; client++) begin
        if (rst)
          slot_valid[client] <= 1'b0;
        else
          slot_valid[client] <= take_next.slot_valid[client];
        if (req_valid[client][channel] && req_ready[client][channel]) begin
          slot[client].write  <= req_write[client][channel];
          slot[client].bank   <= req_line[client][channel][2:1];
          slot[client].row    <= {req_buffer[client][channel], req_line[client][channel][10:3]};
          slot[client].column <= req_word[client][channel];
          slot[client].last   <= req_last[client][channel];
          slot[client].tag    <= 4'(client);
        end
      end

    // holding register in front of the controller
    always_ff @(posedge clk) begin
      if (rst)
        hold_new <= 1'b0;
      else
        hold_new <= take_next.granted;
      if (take_next.granted)
        hold <= slot[grant_client];
    end

    assign controller_request_valid[channel] = hold_valid;
    assign controller_request[channel]       = hold;

    // Pull of the words, one a clock from the client that owns the burst.
    // wr_accept is the pull itself, so a word is taken from its client in
    // the clock wr_accept is high. A write starts its pull in the clock
    // after its grant, from the holding register, or joins a queue behind
    // the bursts still to pull. Its first word is then in the head register
    // three clocks after the grant. The controller takes the first word at
    // the earliest four clocks after it sees the request (a clock to
    // enter its queue, one to compare the row, the column command, the
    // issue stage), which is five after the grant, so the head is a clock
    // ahead.
    typedef struct packed {
      logic [CLIENT_BITS-1:0] owner;
      logic [5:0]             last;
    } pull_t;

    pull_t                         pull_queue [PULL_DEPTH];
    logic [$clog2(PULL_DEPTH)-1:0] pull_head, pull_tail;
    logic                          pull_waiting;

    // pull_left counts the words of the open burst still to pull, this
    // clock's pull included
    logic [CLIENTS-1:0]     pulling;
    logic                   pull_now;
    logic                   pull_open;
    logic [CLIENT_BITS-1:0] pull_owner;
    logic [6:0]             pull_left;
    logic                   left_one;
    logic                   pull_more, pull_room, incoming;
    logic [CLIENT_BITS-1:0] next_owner;
    logic [5:0]             next_last;
    logic [WORD_BITS-1:0]   claimed;

    assign pull_more    = pull_open && !(pull_now && left_one);
    assign pull_waiting = pull_head != pull_tail;
    assign pull_room    = claimed <= WORD_BITS'(WORDS - 2);
    assign incoming     = hold_new && hold.write;
    assign next_owner   = pull_waiting ? pull_queue[pull_head].owner : CLIENT_BITS'(hold.tag);
    assign next_last    = pull_waiting ? pull_queue[pull_head].last : hold.last;

    always_ff @(posedge clk) begin
      if (rst) begin
        pull_open <= 1'b0;
        pull_now  <= 1'b0;
        pull_head <= '0;
        pull_tail <= '0;
      end else begin
        pull_open <= pull_more || pull_waiting || incoming;
        pull_now  <= pull_room && (pull_more || pull_waiting || incoming);
        if (incoming && (pull_more || pull_waiting))
          pull_tail <= pull_tail + 1'b1;
        if (!pull_more && pull_waiting)
          pull_head <= pull_head + 1'b1;
      end
      if (pull_more) begin
        pull_left <= pull_left - 7'(pull_now);
        left_one  <= pull_now ? pull_left == 7'd2 : left_one;
      end else begin
        pull_owner <= next_owner;
        pull_left  <= 7'(next_last) + 7'd1;
        left_one   <= next_last == '0;
      end
      if (incoming && (pull_more || pull_waiting))
        pull_queue[pull_tail] <= '{owner: CLIENT_BITS'(hold.tag), last: hold.last};
    end

    for (genvar client = 0; client < CLIENTS; client++) begin : g_accept
      assign wr_accept[client][channel] = pulling[client];
    end

    // The pulled word is taken into a register first, so the clients'
    // words reach only the choice between them.
    logic        pulled_valid;
    logic [35:0] pulled;

    always_ff @(posedge clk) begin
      if (rst)
        pulled_valid <= 1'b0;
      else
        pulled_valid <= pull_now;
      pulled <= '0;
      for (int client = 0; client < CLIENTS; client++)
        if (WRITERS[client] && pulling[client])
          pulled <= {wr_enable[client][channel], wr_data[client][channel]};
    end

    // Word queue towards the controller. The head is a register that the
    // controller's wr_accept replaces with the next word, from the queue or
    // straight from the pulled register. What wr_accept decides is
    // prepared both ways, as for the grant above.
    (* ram_style = "distributed" *)
    logic [35:0]          words [WORDS];
    logic [2:0]           word_head, word_tail;
    logic [WORD_BITS-1:0] stored;
    logic                 head_valid;
    logic [35:0]          head;
    logic                 from_store;
    logic [35:0]          head_next;

    assign from_store = stored != '0;
    assign head_next  = from_store ? words[word_head] : pulled;

    typedef struct packed {
      logic                 head_valid;
      logic [2:0]           word_head;
      logic                 push;
      logic [WORD_BITS-1:0] stored;
      logic [WORD_BITS-1:0] claimed;
    } accept_t;

    accept_t accepted, waiting, accept_next;

    always_comb begin
      accepted.head_valid = from_store || pulled_valid;
      waiting.head_valid  = head_valid || pulled_valid;
      accepted.word_head  = word_head + 3'(from_store);
      waiting.word_head   = word_head + 3'(from_store && !head_valid);
      accepted.push       = pulled_valid && from_store;
      waiting.push        = pulled_valid && (head_valid || from_store);
      accepted.stored     = stored + WORD_BITS'(pulled_valid && from_store) - WORD_BITS'(from_store);
      waiting.stored      = stored + WORD_BITS'(pulled_valid && (head_valid || from_store)) -
                            WORD_BITS'(from_store && !head_valid);
      accepted.claimed    = claimed + WORD_BITS'(pull_now) - 1'b1;
      waiting.claimed     = claimed + WORD_BITS'(pull_now);
    end

    (* keep_hierarchy *)
    late_select #(.WIDTH($bits(accept_t))) accept_select (
      .select    (controller_wr_accept[channel]),
      .chosen    (accepted),
      .otherwise (waiting),
      .result    (accept_next)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        head_valid <= 1'b0;
        word_head  <= '0;
        word_tail  <= '0;
        stored     <= '0;
        claimed    <= '0;
      end else begin
        head_valid <= accept_next.head_valid;
        word_head  <= accept_next.word_head;
        stored     <= accept_next.stored;
        claimed    <= accept_next.claimed;
        if (accept_next.push)
          word_tail <= word_tail + 1'b1;
      end
      // the head loads through its clock enable, one LUT from wr_accept
      if (controller_wr_accept[channel] || !head_valid)
        head <= head_next;
      if (accept_next.push)
        words[word_tail] <= pulled;
    end

    assign controller_wr_enable[channel] = head[35:32];
    assign controller_wr_data[channel]   = head[31:0];

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      if (!rst) begin
        assert (!controller_wr_accept[channel] || head_valid)
          else $error("channel %0d: controller took a write word before it was pulled", channel);
        assert (!(incoming && (pull_more || pull_waiting) && pull_tail + 1'b1 == pull_head))
          else $error("channel %0d: pull queue overrun", channel);
      end
`endif

    // read data and write acknowledges, registered once and routed by tag
    logic [31:0] read_data;
    logic        read_last;

    always_ff @(posedge clk) begin
      read_data <= controller_rd_data[channel];
      read_last <= controller_rd_last[channel];
    end

    // Port handshakes and pulses. These registers clear asynchronously, so
    // that no port offers or accepts a transfer in any clock of a reset,
    // while the logic behind them resets synchronously.
    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        hold_valid <= 1'b0;
        pulling    <= '0;
        for (int client = 0; client < CLIENTS; client++) begin
          req_ready[client][channel] <= 1'b0;
          rd_valid[client][channel]  <= 1'b0;
          wr_done[client][channel]   <= 1'b0;
        end
      end else begin
        hold_valid <= take_next.hold_valid;
        for (int client = 0; client < CLIENTS; client++) begin
          req_ready[client][channel] <= take_next.ready[client];
          pulling[client]            <= WRITERS[client] && pull_room &&
                                        (pull_more ? pull_owner == CLIENT_BITS'(client) :
                                         (pull_waiting || incoming) && next_owner == CLIENT_BITS'(client));
          rd_valid[client][channel]  <= controller_rd_valid[channel] && controller_rd_tag[channel] == 4'(client);
          wr_done[client][channel]   <= controller_wr_done[channel] && controller_wr_done_tag[channel] == 4'(client);
        end
      end
    /* verilator lint_on SYNCASYNCNET */

    always_comb
      for (int client = 0; client < CLIENTS; client++) begin
        rd_data[client][channel] = read_data;
        rd_last[client][channel] = read_last;
      end

    // Line y lives in channel y mod 2, so bit 0 of the line only says which
    // port the client used, and a client that never writes has no words.
    logic unused_bits;
    always_comb begin
      unused_bits = 1'b0;
      for (int client = 0; client < CLIENTS; client++) begin
        unused_bits = unused_bits ^ req_line[client][channel][0];
        if (!WRITERS[client])
          unused_bits = unused_bits ^ (^wr_data[client][channel]) ^ (^wr_enable[client][channel]);
      end
    end
  end

endmodule
