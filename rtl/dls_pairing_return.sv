// Slot return queue and the dec_free link
module dls_pairing_return
  import dls_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 base_valid,
  input  logic [SLOT_BITS-1:0] base_slot,
  input  logic                 enh_valid,
  input  logic [SLOT_BITS-1:0] enh_slot,
  input  logic                 enh_drop,
  output logic                 full,
  output logic [1:0]           layer_live,
  output logic                 dec_free_valid,
  input  logic                 dec_free_ready,
  output logic [31:0]          dec_free_data
);

  localparam int DEPTH = 2 * SLOTS;
  localparam int PTR_BITS = SLOT_BITS + 1;
  localparam int ENTRY_BITS = SLOT_BITS + 2;

  function automatic logic [PTR_BITS-1:0] advance(
    input logic [PTR_BITS-1:0] pointer,
    input logic [1:0]          step
  );
    logic [PTR_BITS:0] sum;
    sum = {1'b0, pointer} + {{(PTR_BITS - 1){1'b0}}, step};
    if (sum >= (PTR_BITS + 1)'(DEPTH)) begin
      sum = sum - (PTR_BITS + 1)'(DEPTH);
    end
    return sum[PTR_BITS-1:0];
  endfunction

  // entry: {layer, drop, slot}
  logic [ENTRY_BITS-1:0] entry [DEPTH];
  logic [PTR_BITS-1:0]   head;
  logic [PTR_BITS-1:0]   tail;
  logic [PTR_BITS:0]     count;
  logic [1:0]            push_count;

  // output register
  logic                 out_valid_q;
  logic [SLOT_BITS-1:0] out_slot_q;
  logic                 out_layer_q;
  logic                 out_all_q;
  logic                 out_drop_q;
  logic [1:0]           all_pending;
  logic                 load;

  // dec_free_ready comes late, so each register that it steers gets its
  // next value made for the port high and for it low, and the port picks
  // one in dls_late_select, a module that synthesis keeps whole.
  typedef struct packed {
    logic [PTR_BITS-1:0]  head;
    logic [PTR_BITS:0]    count;
    logic                 out_valid;
    logic [1:0]           all_pending;
    logic [1:0]           layer_live;
    logic [SLOT_BITS-1:0] out_slot;
    logic                 out_layer;
    logic                 out_all;
    logic                 out_drop;
  } state_t;

  function automatic state_t step(
    input state_t                now,
    input logic                  ready,
    input logic [PTR_BITS-1:0]   head_popped,
    input logic [PTR_BITS:0]     count_pushed,
    input logic [ENTRY_BITS-1:0] head_entry
  );
    state_t next;
    logic   step_load;
    logic   step_pop;
    logic   fill;
    next = now;
    step_load = !now.out_valid | ready;
    fill = (now.all_pending != 2'b00) | (now.count != '0);
    step_pop = step_load & (now.all_pending == 2'b00) & (now.count != '0);
    next.head = step_pop ? head_popped : now.head;
    next.count = step_pop ? count_pushed - (PTR_BITS + 1)'(1) : count_pushed;
    if (step_load) begin
      next.out_valid = fill;
      if (now.all_pending[0]) begin
        next.all_pending[0] = 1'b0;
      end else begin
        next.all_pending[1] = 1'b0;
      end
    end
    // The word is kept when nothing follows, so the data never goes unknown.
    if (step_load & fill) begin
      if (now.all_pending[0]) begin
        next.out_slot = '0;
        next.out_layer = 1'b0;
        next.out_all = 1'b1;
        next.out_drop = 1'b0;
      end else if (now.all_pending[1]) begin
        next.out_slot = '0;
        next.out_layer = 1'b1;
        next.out_all = 1'b1;
        next.out_drop = 1'b0;
      end else begin
        {next.out_layer, next.out_drop, next.out_slot} = head_entry;
        next.out_all = 1'b0;
      end
    end
    if (now.out_valid & ready & now.out_all) begin
      if (now.out_layer) begin
        next.layer_live[1] = 1'b1;
      end else begin
        next.layer_live[0] = 1'b1;
      end
    end
    return next;
  endfunction

  logic                pop;
  logic [PTR_BITS:0]   count_pushed;
  state_t              state_now;
  state_t              state_ready;
  state_t              state_waiting;
  state_t              state_next;

  assign push_count = {1'b0, base_valid} + {1'b0, enh_valid};
  assign load = !out_valid_q | dec_free_ready;
  assign pop = load & (all_pending == 2'b00) & (count != '0);
  assign full = count == (PTR_BITS + 1)'(DEPTH);
  assign count_pushed = count + (PTR_BITS + 1)'(push_count);

  assign state_now = {head, count, out_valid_q, all_pending, layer_live, out_slot_q, out_layer_q,
                      out_all_q, out_drop_q};
  assign state_ready = step(state_now, 1'b1, advance(head, 2'd1), count_pushed, entry[head]);
  assign state_waiting = step(state_now, 1'b0, advance(head, 2'd1), count_pushed, entry[head]);

  for (genvar b = 0; b < $bits(state_t); b++) begin : g_select
    dls_late_select u_select (
      .select    (dec_free_ready),
      .when_high (state_ready[b]),
      .when_low  (state_waiting[b]),
      .y         (state_next[b])
    );
  end

  // queue
  always_ff @(posedge clk) begin
    if (base_valid) begin
      entry[tail] <= {1'b0, 1'b0, base_slot};
    end
    if (enh_valid) begin
      entry[advance(tail, {1'b0, base_valid})] <= {1'b1, enh_drop, enh_slot};
    end
  end

  // Both return-all words go out ahead of any queued return, base first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      out_valid_q <= 1'b0;
      all_pending <= 2'b11;
      layer_live <= 2'b00;
    end else begin
      tail <= advance(tail, push_count);
      head <= state_next.head;
      count <= state_next.count;
      out_valid_q <= state_next.out_valid;
      all_pending <= state_next.all_pending;
      layer_live <= state_next.layer_live;
    end
  end

  always_ff @(posedge clk) begin
    out_slot_q <= state_next.out_slot;
    out_layer_q <= state_next.out_layer;
    out_all_q <= state_next.out_all;
    out_drop_q <= state_next.out_drop;
  end

  assign dec_free_valid = out_valid_q;

  always_comb begin
    dec_free_data = '0;
    dec_free_data[SLOT_BITS-1:0] = out_slot_q;
    dec_free_data[FREE_LAYER_BIT] = out_layer_q;
    dec_free_data[FREE_ALL_BIT] = out_all_q;
    dec_free_data[FREE_DROP_BIT] = out_drop_q;
  end

  // Checks start after the first reset, since the state before it is
  // arbitrary. The flag is 2-state, so it starts at 0 even in a simulation
  // from random values, and synthesis removes it because only the
  // assertion reads it.
  bit checks_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (count + (PTR_BITS + 1)'(push_count) - (PTR_BITS + 1)'(pop) <= (PTR_BITS + 1)'(DEPTH));
    end
  end

endmodule
