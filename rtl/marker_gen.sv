// Initial marker of a frame context from the mask, several pixels a clock, one register stage
module marker_gen
  import mr_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,

  input  logic [1:0]            mode,
  input  logic [7:0]            offset,
  input  logic [LANES-1:0][7:0] mask,
  input  logic [LANES-1:0][7:0] host,
  input  logic [LANES-1:0]      border,

  output logic [LANES-1:0][7:0] marker
);

  // Mode 3 is not defined by the register map and gives a zero marker.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      case (mode)
        MARKER_SUBTRACT: marker[lane] <= mask[lane] > offset ? mask[lane] - offset : 8'd0;
        MARKER_BORDER:   marker[lane] <= border[lane] ? mask[lane] : 8'd0;
        MARKER_HOST:     marker[lane] <= host[lane] < mask[lane] ? host[lane] : mask[lane];
        default:         marker[lane] <= 8'd0;
      endcase
    end
  end

endmodule
