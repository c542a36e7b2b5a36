// PHY reset and clause 22 management on clk_sys.
// After a clk_sys reset the PHY is held in reset, given time to start, and
// then written three registers so that it negotiates 1000BASE-T full duplex
// only: 1000BASE-T control (9) = 0x0200, advertisement (4) = 0x0001 and
// control (0) = 0x1340, which restarts negotiation. After that the status
// register (1) is read every poll period and its link bit is shown on
// link_up. MDIO changes while MDC is low and is sampled as MDC rises.
module mdio_master #(
  parameter int PHY_ADDRESS   = 0,
  parameter int HALF_PERIOD   = 32,          // MDC 1.95 MHz from 125 MHz
  parameter int RESET_CYCLES  = 1_250_000,   // 10 ms
  parameter int SETTLE_CYCLES = 6_250_000,   // 50 ms
  parameter int POLL_CYCLES   = 12_500_000   // 100 ms
) (
  input  logic clk,
  input  logic rst,

  output logic mdc,
  output logic mdio_out,
  output logic mdio_oe,
  input  logic mdio_in,

  output logic phy_rst_n,
  output logic link_up
);

  localparam int WAIT_BITS  = $clog2(RESET_CYCLES + SETTLE_CYCLES + POLL_CYCLES + 1) + 1;
  localparam int PHASE_BITS = $clog2(HALF_PERIOD) + 1;

  // set-up writes, {register, data}, then the status read
  localparam int SETUP_WRITES = 3;
  localparam logic [20:0] SETUP [SETUP_WRITES] = '{
    {5'd9, 16'h0200},
    {5'd4, 16'h0001},
    {5'd0, 16'h1340}
  };
  localparam logic [4:0] STATUS_REGISTER = 5'd1;
  localparam int         LINK_BIT        = 2;

  typedef enum logic [2:0] {RESET, SETTLE, START, FRAME, PAUSE} state_t;

  state_t state;

  // a copy of the reset, so that it passes no logic on its way in
  logic rst_local;

  always_ff @(posedge clk)
    rst_local <= rst;

  // Counters run down to -1, so their sign bits end them without a compare.
  logic [WAIT_BITS-1:0]  wait_count;
  logic [PHASE_BITS-1:0] phase;
  logic                  waited, tick;

  assign waited = wait_count[WAIT_BITS-1];
  assign tick   = phase[PHASE_BITS-1];

  always_ff @(posedge clk)
    if (rst_local)
      wait_count <= WAIT_BITS'(RESET_CYCLES - 2);
    else if (state == RESET && waited)
      wait_count <= WAIT_BITS'(SETTLE_CYCLES - 2);
    else if (state == START)
      wait_count <= WAIT_BITS'(POLL_CYCLES - 2);
    else if (!waited)
      wait_count <= wait_count - 1'b1;

  // one tick each half of an MDC period
  always_ff @(posedge clk)
    if (rst_local || tick)
      phase <= PHASE_BITS'(HALF_PERIOD - 2);
    else
      phase <= phase - 1'b1;

  // A frame is 32 preamble ones, then start, opcode, PHY and register
  // address, turnaround and 16 data bits, most significant first. For a
  // read the PHY drives the turnaround and data bits.
  logic [1:0]  step;
  logic        reading, rising, last_bit;
  logic [5:0]  bit_index;
  logic [31:0] shift;
  logic [15:0] read_data;
  logic        mdio_sampled;

  sync_level mdio_sync (.clk(clk), .clear(1'b0), .d(mdio_in), .q(mdio_sampled));

  always_ff @(posedge clk)
    if (rst_local) begin
      state     <= RESET;
      step      <= '0;
      reading   <= 1'b0;
      rising    <= 1'b0;
      last_bit  <= 1'b0;
      bit_index <= '0;
      mdc       <= 1'b0;
      mdio_out  <= 1'b1;
      mdio_oe   <= 1'b0;
      phy_rst_n <= 1'b0;
      link_up   <= 1'b0;
    end else
      case (state)
        RESET:
          if (waited) begin
            state     <= SETTLE;
            phy_rst_n <= 1'b1;
          end

        SETTLE:
          if (waited)
            state <= START;

        START:
          if (tick) begin
            state     <= FRAME;
            rising    <= 1'b0;
            last_bit  <= 1'b0;
            bit_index <= '0;
            reading   <= step == 2'(SETUP_WRITES);
            if (step == 2'(SETUP_WRITES))
              shift <= {4'b0110, 5'(PHY_ADDRESS), STATUS_REGISTER, 2'b10, 16'h0000};
            else
              shift <= {4'b0101, 5'(PHY_ADDRESS), SETUP[step][20:16], 2'b10, SETUP[step][15:0]};
          end

        FRAME:
          if (tick) begin
            rising <= !rising;
            if (!rising) begin
              mdc      <= 1'b0;
              mdio_oe  <= !(reading && bit_index >= 6'd46);
              mdio_out <= bit_index < 6'd32 ? 1'b1 : shift[31];
              if (bit_index >= 6'd32)
                shift <= shift << 1;
            end else begin
              mdc <= 1'b1;
              if (bit_index >= 6'd48)
                read_data <= {read_data[14:0], mdio_sampled};
              bit_index <= bit_index + 6'd1;
              last_bit  <= bit_index == 6'd62;
              if (last_bit)
                state <= PAUSE;
            end
          end

        PAUSE:
          if (tick) begin
            mdc     <= 1'b0;
            mdio_oe <= 1'b0;
            if (reading)
              link_up <= read_data[LINK_BIT];
            if (!reading) begin
              step  <= step + 2'd1;
              state <= START;
            end else if (waited)
              state <= START;
          end

        default:
          state <= RESET;
      endcase

endmodule
