// Four-state single-port SRAM for the fakeram macros
module sram_model #(
  parameter int WORDS = 256,
  parameter int BITS = 128,
  parameter int ADDR_BITS = 8
) (
  input  logic                 clk,
  input  logic                 ce_in,
  input  logic                 we_in,
  input  logic [ADDR_BITS-1:0] addr_in,
  input  logic [BITS-1:0]      wd_in,
  output logic [BITS-1:0]      rd_out
);

  // Every word starts unknown, so a read of an unwritten word returns X.
  logic [BITS-1:0] memory [WORDS];

  logic write_possible;
  logic write_certain;
  logic read_certain;

  assign write_possible = (ce_in !== 1'b0) && (we_in !== 1'b0);
  assign write_certain = (ce_in === 1'b1) && (we_in === 1'b1);
  assign read_certain = (ce_in === 1'b1) && (we_in === 1'b0);

  // The kit's model ORs a write into the old word and returns the old word
  // on a write. We store the new word and leave the output unknown after
  // anything but a clean read, because only a read cycle defines rd_out.
  always @(posedge clk) begin
    if ($isunknown(addr_in)) begin
      if (write_possible) begin
        for (int word = 0; word < WORDS; word++) begin
          memory[word] <= 'x;
        end
      end
      rd_out <= 'x;
    end else begin
      if (write_certain) begin
        memory[addr_in] <= wd_in;
      end else if (write_possible) begin
        memory[addr_in] <= 'x;
      end
      if (read_certain) begin
        rd_out <= memory[addr_in];
      end else begin
        rd_out <= 'x;
      end
    end
  end

endmodule
