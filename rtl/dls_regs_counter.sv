// Wrapping 16-bit event counter, clocked only on its events
module dls_regs_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        count_event,
  output logic [15:0] count
);

  logic gated_clk;

  dls_clock_gate u_gate (
    .clk       (clk),
    .enable    (count_event | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 16'd1;
    end
  end

endmodule
