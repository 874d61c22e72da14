// Four-state model of the kit's fakeram_32x46
module fakeram_32x46 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [4:0]   addr_in,
  input  logic [45:0]  wd_in,
  output logic [45:0]  rd_out
);

  sram_model #(
    .WORDS     (32),
    .BITS      (46),
    .ADDR_BITS (5)
  ) u_memory (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
