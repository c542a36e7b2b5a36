// Hierarchy that tb_top.sv taps under dut.core, rebuilt over the nets the flattened netlist keeps

module gate_core_taps (
  input [3:0]  context_busy,
  input [63:0] context_frames,
  input [15:0] busy_count,
  input        receive_valid,
  input        receive_first,
  input        receive_last,
  input [15:0] next_frame
);

  // Yosys flattens an unpacked array with element 0 in the highest slice.
  wire [15:0] context_frame [0:3];

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : frame
      assign context_frame[c] = context_frames[16 * (3 - c) +: 16];
    end
  endgenerate

  gate_scheduler_taps scheduler (.busy_count(busy_count));
  gate_udp_taps udp (.in_valid(receive_valid), .in_first(receive_first), .in_last(receive_last));

endmodule

module gate_scheduler_taps (
  input [15:0] busy_count
);
endmodule

module gate_udp_taps (
  input in_valid,
  input in_first,
  input in_last
);
endmodule
