// RGMII transmit at 1000 Mb/s on clk_sys.
// A frame is taken from the byte stream without its FCS and sent with
// preamble, SFD, zero padding to 60 bytes, FCS and a 12-byte inter-frame
// gap. Once the first byte is taken the stream must deliver one byte a
// clock up to its last. A clock without a byte is sent as a transmit error
// (TX_ER), so the receiver drops the frame rather than take a wrong one.
// The stream is taken into a register a clock before it goes on the line,
// and tx_ready is a register raised in the last clock of the preamble.
module eth_tx (
  input  logic       clk,
  input  logic       rst,

  input  logic       tx_valid,
  output logic       tx_ready,
  input  logic [7:0] tx_data,
  input  logic       tx_last,

  output logic [7:0] rgmii_tx_data,
  output logic [1:0] rgmii_tx_ctl
);

  localparam int PREAMBLE_BYTES = 8;
  localparam int MINIMUM_DATA   = 60;
  localparam int GAP_BYTES      = 12;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++)
      next = (next >> 1) ^ (32'hEDB88320 & {32{next[0] ^ data[i]}});
    return next;
  endfunction

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, PAD, FCS, GAP} state_t;

  state_t      state;
  logic [3:0]  count;
  logic [5:0]  length;
  logic [31:0] crc;
  logic        waiting;

  // tx_ready clears on rst itself, so that it is low in every part of a
  // reset. Everything else resets from this copy a clock later, so that
  // the reset passes no logic on its way in.
  logic rst_local;

  always_ff @(posedge clk)
    rst_local <= rst;

  // stream register, one byte ahead of the line
  logic       take, take_last;
  logic [7:0] take_data;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or posedge rst)
    if (rst)
      tx_ready <= 1'b0;
    else
      tx_ready <= (state == PREAMBLE && count == 4'(PREAMBLE_BYTES - 2)) || (tx_ready && !(tx_valid && tx_last));
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge clk) begin
    take      <= tx_valid && tx_ready;
    take_last <= tx_valid && tx_last;
    take_data <= tx_data;
    waiting   <= tx_valid;
  end

  // frame sequence
  always_ff @(posedge clk)
    if (rst_local) begin
      state <= IDLE;
      count <= '0;
    end else
      case (state)
        IDLE:
          if (waiting) begin
            state <= PREAMBLE;
            count <= '0;
          end
        PREAMBLE:
          if (count == 4'(PREAMBLE_BYTES - 1)) begin
            state <= DATA;
            count <= '0;
          end else
            count <= count + 4'd1;
        DATA:
          if (take && take_last)
            state <= length >= 6'(MINIMUM_DATA - 1) ? FCS : PAD;
        PAD:
          if (length == 6'(MINIMUM_DATA - 1))
            state <= FCS;
        FCS:
          if (count == 4'd3) begin
            state <= GAP;
            count <= '0;
          end else
            count <= count + 4'd1;
        GAP:
          if (count == 4'(GAP_BYTES - 1)) begin
            state <= waiting ? PREAMBLE : IDLE;
            count <= '0;
          end else
            count <= count + 4'd1;
        default:
          state <= IDLE;
      endcase

  // bytes counted up to the padded size, then the CRC
  always_ff @(posedge clk)
    case (state)
      PREAMBLE: begin
        crc    <= '1;
        length <= '0;
      end
      DATA:
        if (take) begin
          crc    <= crc_byte(crc, take_data);
          length <= length == 6'(MINIMUM_DATA) ? length : length + 6'd1;
        end
      PAD: begin
        crc    <= crc_byte(crc, 8'h00);
        length <= length + 6'd1;
      end
      FCS:
        crc <= crc >> 8;
      default: ;
    endcase

  // pins, TX_CTL carries TX_EN on the rising edge and TX_EN xor TX_ER after
  logic [7:0] line_data;
  logic       line_enable, line_error;

  always_comb begin
    line_data   = 8'h00;
    line_enable = 1'b0;
    line_error  = 1'b0;
    case (state)
      PREAMBLE: begin
        line_data   = count == 4'(PREAMBLE_BYTES - 1) ? 8'hD5 : 8'h55;
        line_enable = 1'b1;
      end
      DATA: begin
        line_data   = take_data;
        line_enable = 1'b1;
        line_error  = !take;
      end
      PAD:
        line_enable = 1'b1;
      FCS: begin
        line_data   = ~crc[7:0];
        line_enable = 1'b1;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk)
    if (rst_local) begin
      rgmii_tx_data <= '0;
      rgmii_tx_ctl  <= '0;
    end else begin
      rgmii_tx_data <= line_data;
      rgmii_tx_ctl  <= {line_enable ^ line_error, line_enable};
    end

endmodule
