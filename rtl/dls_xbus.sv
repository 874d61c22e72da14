// Two fab_clk pipeline stages of the neighbour's frame-buffer write bus
module dls_xbus (
  input  logic         clk,
  input  logic [575:0] bus_in,
  output logic [575:0] bus_out
);

  logic [575:0] stage1;
  logic [575:0] stage2;

  // No reset on either stage, so the neighbour's data pass through a fabric
  // reset. The floorplan places each stage by the register names.
  always_ff @(posedge clk) begin : stage1_flops
    stage1 <= bus_in;
  end

  always_ff @(posedge clk) begin : stage2_flops
    stage2 <= stage1;
  end

  assign bus_out = stage2;

endmodule
