// Memory arbiter: one fixed-priority arbiter in front of each sdram_ctrl.
// Each client's request is taken into a register of its own, mapped from
// image buffer, line and word to bank, row and column, and each channel then
// grants one burst at a time into a holding register, lowest client number
// first (0 camera, 1 host marker, 2 result, 3 tile DMA), and passes it on in
// grant order. The client number travels in the tag, so read data and
// write acknowledges are routed back by tag, and a small queue of granted
// writes tells whose words the controller takes next.
//
// sdram_ctrl has no write valid: once a write is granted, its client must
// present the next word of that burst at every wr_accept, starting with the
// first, from the clock it raises req_valid on. A client therefore raises a
// write request only when every word of the burst is buffered, and presents
// its words first-word fall-through.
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

  // Writes granted whose words are not all taken: the holding register, the
  // two queue entries of the controller and its running burst, with room to
  // spare because a grant enters the queue a clock late.
  localparam int WRITE_QUEUE_DEPTH = 8;

  if (CLIENTS > 16) begin : g_client_check
    $error("the client number must fit the 4-bit tag");
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : channels

    // One request register per client. A client's req_ready is just that
    // register being empty, so no client waits on another in its clock.
    logic                   slot_valid [CLIENTS];
    sdram_request_t         slot       [CLIENTS];

    always_comb
      for (int client = 0; client < CLIENTS; client++)
        req_ready[client][channel] = !slot_valid[client] && !rst;

    // grant, lowest client number first
    logic                   hold_valid;
    sdram_request_t         hold;
    logic                   take;
    logic                   write_queue_full;
    logic [CLIENTS-1:0]     grant;
    logic [CLIENT_BITS-1:0] grant_client;
    logic                   granted;

    assign take = !hold_valid || controller_request_ready[channel];

    always_comb begin
      grant = '0;
      grant_client = '0;
      for (int client = CLIENTS - 1; client >= 0; client--)
        if (slot_valid[client]) begin
          grant = '0;
          grant[client] = 1'b1;
          grant_client = CLIENT_BITS'(client);
        end
      if (!take || write_queue_full)
        grant = '0;
      granted = |grant;
    end

    // address mapping into the request registers
    always_ff @(posedge clk)
      for (int client = 0; client < CLIENTS; client++) begin
        if (rst)
          slot_valid[client] <= 1'b0;
        else if (req_valid[client][channel] && req_ready[client][channel])
          slot_valid[client] <= 1'b1;
        else if (grant[client])
          slot_valid[client] <= 1'b0;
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
        hold_valid <= 1'b0;
      else if (take)
        hold_valid <= granted;
      if (take && granted)
        hold <= slot[grant_client];
    end

    assign controller_request_valid[channel] = hold_valid;
    assign controller_request[channel]       = hold;

    // owners of the write words, in grant order
    logic [CLIENT_BITS-1:0] write_owner [WRITE_QUEUE_DEPTH];
    logic [5:0]             write_length [WRITE_QUEUE_DEPTH];
    logic                   write_single [WRITE_QUEUE_DEPTH];
    logic [2:0]             write_head, write_tail;
    logic [3:0]             write_count;
    logic [5:0]             words_taken;
    logic                   push_write, pop_write;
    logic [CLIENT_BITS-1:0] owner;

    // A write enters the queue from the holding register a clock after its
    // grant, long before the controller can take its first word.
    always_ff @(posedge clk)
      push_write <= !rst && take && granted && slot[grant_client].write;

    // whether the next word taken is the last of the oldest write, kept in
    // a register so that the pop is one gate from wr_accept
    logic taking_last;

    // the owner of the oldest write, in a register like the flag above
    always_ff @(posedge clk)
      if (pop_write)
        owner <= write_count == 4'd1 ? CLIENT_BITS'(hold.tag) : write_owner[write_head + 1'b1];
      else if (write_count == '0 && push_write)
        owner <= CLIENT_BITS'(hold.tag);

    assign pop_write = controller_wr_accept[channel] && taking_last;

    always_ff @(posedge clk)
      if (rst)
        taking_last <= 1'b0;
      else if (pop_write)
        taking_last <= write_count == 4'd1 ? push_write && hold.last == '0
                                           : write_single[write_head + 1'b1];
      else if (controller_wr_accept[channel])
        taking_last <= words_taken + 1'b1 == write_length[write_head];
      else if (write_count == '0 && push_write)
        taking_last <= hold.last == '0;

    always_ff @(posedge clk) begin
      if (push_write) begin
        write_owner[write_tail]  <= CLIENT_BITS'(hold.tag);
        write_length[write_tail] <= hold.last;
        write_single[write_tail] <= hold.last == '0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_head  <= '0;
        write_tail  <= '0;
        write_count <= '0;
        write_queue_full <= 1'b0;
        words_taken <= '0;
      end else begin
        if (push_write)
          write_tail <= write_tail + 1'b1;
        if (pop_write)
          write_head <= write_head + 1'b1;
        write_count <= write_count + 4'(push_write) - 4'(pop_write);
        write_queue_full <= write_count + 4'(push_write) - 4'(pop_write) >= 4'(WRITE_QUEUE_DEPTH - 2);
        if (pop_write)
          words_taken <= '0;
        else if (controller_wr_accept[channel])
          words_taken <= words_taken + 1'b1;
      end
    end

    // write words, from the writing clients only
    always_comb begin
      controller_wr_data[channel]   = '0;
      controller_wr_enable[channel] = '0;
      for (int client = 0; client < CLIENTS; client++)
        if (WRITERS[client] && owner == CLIENT_BITS'(client)) begin
          controller_wr_data[channel]   = controller_wr_data[channel] | wr_data[client][channel];
          controller_wr_enable[channel] = controller_wr_enable[channel] | wr_enable[client][channel];
        end
    end

    always_comb
      for (int client = 0; client < CLIENTS; client++)
        wr_accept[client][channel] = controller_wr_accept[channel] && owner == CLIENT_BITS'(client);

    // read data and write acknowledges, registered once and routed by tag
    logic        read_valid, read_last, write_done;
    logic [31:0] read_data;
    logic [3:0]  read_tag, write_done_tag;

    always_ff @(posedge clk) begin
      if (rst) begin
        read_valid <= 1'b0;
        write_done <= 1'b0;
      end else begin
        read_valid <= controller_rd_valid[channel];
        write_done <= controller_wr_done[channel];
      end
    end

    always_ff @(posedge clk) begin
      read_data      <= controller_rd_data[channel];
      read_last      <= controller_rd_last[channel];
      read_tag       <= controller_rd_tag[channel];
      write_done_tag <= controller_wr_done_tag[channel];
    end

    always_comb
      for (int client = 0; client < CLIENTS; client++) begin
        rd_valid[client][channel] = read_valid && read_tag == 4'(client);
        rd_data[client][channel]  = read_data;
        rd_last[client][channel]  = read_last;
        wr_done[client][channel]  = write_done && write_done_tag == 4'(client);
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
