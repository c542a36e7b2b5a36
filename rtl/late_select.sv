// Choice between two prepared values by a signal that arrives late from another unit
module late_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] chosen,
  input  logic [WIDTH-1:0] otherwise,
  output logic [WIDTH-1:0] result
);

  assign result = select ? chosen : otherwise;

endmodule
