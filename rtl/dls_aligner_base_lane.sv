// Word capture and sample select of one base stream, at the mouth of its macro pair
module dls_aligner_base_lane (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        capture,
  // The low six bits of each container lie below the 10-bit sample and are
  // left behind here.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0][127:0] rd_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic              load,
  output logic [19:0]       samples
);

  logic [2:0]       position;
  logic [1:0]       capture_clk;
  logic [1:0][79:0] word;
  logic [79:0]      slot_word;

  // capture slot j takes the word of macro j
  for (genvar j = 0; j < 2; j++) begin : gen_slot
    dls_clock_gate u_gate (
      .clk       (clk),
      .enable    (capture[j]),
      .scan_en   (scan_en),
      .gated_clk (capture_clk[j])
    );

    logic [7:0][9:0] captured;

    for (genvar s = 0; s < 8; s++) begin : gen_sample
      always_ff @(posedge capture_clk[j]) begin
        captured[s] <= rd_data[j][16*s+6 +: 10];
      end
    end

    assign word[j] = captured;
  end

  // Beat position within two steps. Bit 2 is the step parity, which is also
  // the capture slot, and bits 1:0 pick samples 2*offset and 2*offset+1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 3'd0;
    end else if (load) begin
      position <= position + 3'd1;
    end
  end

  assign slot_word = position[2] ? word[1] : word[0];

  always_ff @(posedge clk) begin
    if (load) begin
      samples <= slot_word[20*position[1:0] +: 20];
    end
  end

endmodule
