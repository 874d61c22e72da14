// Write queue of one residual stream, one pair shared by the stream's two macros
module dls_linebuf_res_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         push,
  input  logic [7:0]   push_addr,
  input  logic [255:0] push_data,
  input  logic [1:0]   read_busy,
  output logic [1:0]   write,
  output logic [7:0]   write_addr,
  output logic [127:0] write_data,
  output logic         ready,
  output logic         commit
);

  // The stream is ready only while this queue is empty, so at most one of
  // its two macros has words waiting and a single two-word entry serves both.
  logic [6:0]   pair;
  logic         odd_line;
  logic [255:0] data;
  logic [1:0]   words;

  logic         pending;
  logic         drain;
  logic [1:0]   words_next;

  // entry
  always_ff @(posedge clk) begin
    if (push) begin
      pair <= push_addr[6:0];
      odd_line <= push_addr[7];
      data <= push_data;
    end
  end

  // macro ports, low word first
  assign pending = words != 2'd0;
  assign drain = pending && !read_busy[odd_line];
  assign write[0] = drain && !odd_line;
  assign write[1] = drain && odd_line;
  assign write_addr = {pair, !words[1]};
  assign write_data = words[1] ? data[127:0] : data[255:128];

  assign words_next = push ? 2'd2 : words - {1'b0, drain};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words <= 2'd0;
      ready <= 1'b0;
      commit <= 1'b0;
    end else begin
      words <= words_next;
      ready <= words_next == 2'd0;
      commit <= drain && !words[1];
    end
  end

  // no push over a waiting pair
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && pending));
    end
  end

endmodule
