// RGMII receive at 1000 Mb/s on clk_rx.
// The input DDR registers give one byte a clock (low nibble from the rising
// edge) and RX_CTL from both edges. We strip preamble and SFD, check the FCS
// and pass the frame on without its FCS, flagging the first and last byte,
// and on the last byte whether the frame was good. The stream runs five
// bytes behind the line so that the last data byte can carry the verdict.
module eth_rx (
  input  logic       clk,
  input  logic       rst,

  input  logic [7:0] rgmii_rx_data,
  input  logic [1:0] rgmii_rx_ctl,

  output logic       rx_valid,
  input  logic       rx_ready,
  output logic [7:0] rx_data,
  output logic       rx_first,
  output logic       rx_last,
  output logic       rx_good
);

  localparam logic [7:0]  PREAMBLE     = 8'h55;
  localparam logic [7:0]  SFD          = 8'hD5;
  localparam logic [31:0] CRC_RESIDUE  = 32'hDEBB20E3;
  localparam int          MINIMUM_SIZE = 64;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++)
      next = (next >> 1) ^ (32'hEDB88320 & {32{next[0] ^ data[i]}});
    return next;
  endfunction

  // line sample
  logic [7:0] line_data;
  logic       line_valid, line_error;

  // not reset, so the first state after a reset sees the real line
  always_ff @(posedge clk) begin
    line_data  <= rgmii_rx_data;
    line_valid <= rgmii_rx_ctl[0];
    line_error <= rgmii_rx_ctl[0] ^ rgmii_rx_ctl[1];
  end

  // frame state
  typedef enum logic [1:0] {WAIT_IDLE, IDLE, PREAMBLE_BYTES, FRAME} state_t;

  state_t      state;
  logic [7:0]  delay [5];
  logic [6:0]  received;
  logic [31:0] crc;
  logic        errored;
  logic        frame_start, frame_byte, frame_end;

  assign frame_start = line_valid && line_data == SFD && (state == IDLE || state == PREAMBLE_BYTES);
  assign frame_byte  = state == FRAME && line_valid;
  assign frame_end   = state == FRAME && !line_valid;

  // The output registers reset on rst itself, and the frame state from
  // this copy a clock later, so that the reset passes no logic on its way
  // in.
  logic rst_local;

  always_ff @(posedge clk)
    rst_local <= rst;

  // A reset can fall inside a frame, so we wait for the line to go idle
  // before looking for the next SFD and never start on a frame's middle.
  always_ff @(posedge clk)
    if (rst_local)
      state <= WAIT_IDLE;
    else
      case (state)
        WAIT_IDLE:
          if (!line_valid)
            state <= IDLE;
        IDLE, PREAMBLE_BYTES:
          if (!line_valid)
            state <= IDLE;
          else if (line_data == SFD)
            state <= FRAME;
          else if (line_data == PREAMBLE)
            state <= PREAMBLE_BYTES;
          else
            state <= WAIT_IDLE;
        FRAME:
          if (!line_valid)
            state <= IDLE;
        default:
          state <= WAIT_IDLE;
      endcase

  always_ff @(posedge clk) begin
    if (frame_start) begin
      crc      <= '1;
      received <= '0;
      errored  <= 1'b0;
    end else if (frame_byte) begin
      crc      <= crc_byte(crc, line_data);
      received <= received == 7'h7F ? received : received + 7'd1;
      errored  <= errored || line_error;
    end
    if (frame_byte) begin
      delay[0] <= line_data;
      for (int i = 1; i < 5; i++)
        delay[i] <= delay[i-1];
    end
  end

  // output, the byte five behind the line
  always_ff @(posedge clk) begin
    rx_data  <= delay[4];
    rx_first <= received == 7'd5;
    rx_last  <= frame_end;
    rx_good  <= crc == CRC_RESIDUE && !errored && received >= 7'(MINIMUM_SIZE);
  end

  // The line cannot wait, so a word the FIFO refuses is lost together with
  // the rest of its frame. The reader discards the frame when the next one
  // starts without this one having ended. rx_valid is formed from the next
  // state of lost, so that it leaves a register, and the terms without
  // rx_ready are kept apart, so that it enters only the last gate.
  logic lost;
  (* keep *) logic lost_stays, refusal_counts, valid_unless_refused;

  assign lost_stays           = !frame_start && lost;
  assign refusal_counts       = !frame_start && rx_valid;
  assign valid_unless_refused = (frame_byte || frame_end) && received >= 7'd5 && !lost_stays;

  always_ff @(posedge clk)
    if (rst) begin
      lost     <= 1'b0;
      rx_valid <= 1'b0;
    end else begin
      lost     <= lost_stays || (refusal_counts && !rx_ready);
      rx_valid <= valid_unless_refused && !(refusal_counts && !rx_ready);
    end

endmodule
