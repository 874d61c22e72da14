// Two-entry skid buffer at a descriptor port
module dls_ingest_skid #(
  parameter int WIDTH = 47
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable_taken,
  input  logic             enable_idle,
  input  logic             empty_only_taken,
  input  logic             empty_only_idle,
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
  logic             ready_q;
  logic             out_take;

  assign out_valid = count != 2'd0;
  assign out_take = out_valid & out_ready;
  assign out_data = entry[read_ptr];

  // The port's valid arrives late, so the next count and ready are made for
  // a take and for none, and the take picks one in dls_late_select, a
  // module that synthesis keeps whole. With empty_only the next beat is
  // taken only into an empty buffer, so it reaches the output in the cycle
  // after the port accepts it.
  logic       in_take;
  logic [1:0] count_taken;
  logic [1:0] count_idle;
  logic       ready_taken;
  logic       ready_idle;
  logic [2:0] take_high;
  logic [2:0] take_low;
  logic [2:0] take_next;

  assign in_take = in_valid & ready_q;
  assign count_taken = out_take ? count : count + 2'd1;
  assign count_idle = out_take ? count - 2'd1 : count;
  assign ready_taken = enable_taken & (empty_only_taken ? (count_taken == 2'd0) : (count_taken != 2'd2));
  assign ready_idle = enable_idle & (empty_only_idle ? (count_idle == 2'd0) : (count_idle != 2'd2));

  assign take_high = {ready_taken, count_taken};
  assign take_low = {ready_idle, count_idle};
  for (genvar b = 0; b < 3; b++) begin : g_select
    dls_late_select u_select (
      .select    (in_take),
      .when_high (take_high[b]),
      .when_low  (take_low[b]),
      .y         (take_next[b])
    );
  end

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
      count <= take_next[1:0];
      ready_q <= take_next[2];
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
