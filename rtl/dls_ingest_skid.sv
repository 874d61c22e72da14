// Two-entry skid buffer at a descriptor port
module dls_ingest_skid #(
  parameter int WIDTH = 47
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             empty_only,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] entry [2];
  logic             write_ptr;
  logic             read_ptr;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             room;
  logic             ready_q;
  logic             in_take;
  logic             out_take;

  assign in_take = in_valid & ready_q;
  assign out_valid = count != 2'd0;
  assign out_take = out_valid & out_ready;
  assign out_data = entry[read_ptr];

  always_comb begin
    count_next = count;
    if (in_take & !out_take) begin
      count_next = count + 2'd1;
    end
    if (out_take & !in_take) begin
      count_next = count - 2'd1;
    end
  end

  // With empty_only the next beat is taken only into an empty buffer, so it
  // reaches the output in the cycle after the port accepts it.
  assign room = empty_only ? (count_next == 2'd0) : (count_next != 2'd2);

  // The free entry loads the port data in every cycle in which ready is
  // high, so the port valid only steers the pointers and the count.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      entry[write_ptr] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      count <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      write_ptr <= write_ptr ^ in_take;
      read_ptr <= read_ptr ^ out_take;
      count <= count_next;
      ready_q <= enable & room;
    end
  end

  // The port ready must drop in the same cycle as the internal reset.
  assign in_ready = ready_q & rst_n;

  // Checks start after the first reset, since the state before it is
  // arbitrary. The flag is 2-state, so it starts at 0 even in a simulation
  // from random values, and synthesis removes it because only the
  // assertions read it.
  bit checks_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(ready_q & (count == 2'd2)));
    end
  end

endmodule
