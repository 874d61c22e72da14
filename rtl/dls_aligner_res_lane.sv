// Word capture and field select of one residual stream, at the mouth of its macro pair
module dls_aligner_res_lane #(
  parameter int INDEX_BITS = 3
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [1:0]                      capture,
  input  logic [1:0][127:0]               rd_data,
  input  logic                            load,
  input  logic                            enable,
  output logic [(128 >> INDEX_BITS)-1:0]  field
);

  localparam int FIELD_BITS = 128 >> INDEX_BITS;

  logic [3:0]        position;
  logic [1:0]        capture_clk;
  logic [1:0][127:0] word;
  logic [127:0]      slot_word;

  // capture slot j takes the word of macro j
  for (genvar j = 0; j < 2; j++) begin : gen_slot
    dls_clock_gate u_gate (
      .clk       (clk),
      .enable    (capture[j]),
      .scan_en   (scan_en),
      .gated_clk (capture_clk[j])
    );

    logic [127:0] captured;

    always_ff @(posedge capture_clk[j]) begin
      captured <= rd_data[j];
    end

    assign word[j] = captured;
  end

  // Beat position within four steps. Bit 3 is the word parity, which is
  // also the capture slot, and the field follows from bits 2:0 (luma sample)
  // or 2:1 (chroma pair).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 4'd0;
    end else if (load) begin
      position <= position + 4'd1;
    end
  end

  assign slot_word = position[3] ? word[1] : word[0];

  // a picture without residuals sends zero
  always_ff @(posedge clk) begin
    if (load) begin
      field <= enable ? slot_word[FIELD_BITS*position[2 -: INDEX_BITS] +: FIELD_BITS] : '0;
    end
  end

endmodule
