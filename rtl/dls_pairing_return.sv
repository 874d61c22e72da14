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

  // The pop comes late from dec_free_ready, so it only selects between
  // results made ahead. keep holds the select and both results apart
  // through synthesis, which otherwise folded the port into the adder.
  (* keep *) logic                pop;
  (* keep *) logic [PTR_BITS-1:0] head_popped;
  (* keep *) logic [PTR_BITS:0]   count_pushed;
  (* keep *) logic [PTR_BITS:0]   count_popped;

  assign push_count = {1'b0, base_valid} + {1'b0, enh_valid};
  assign load = !out_valid_q | dec_free_ready;
  assign pop = load & (all_pending == 2'b00) & (count != '0);
  assign full = count == (PTR_BITS + 1)'(DEPTH);

  assign head_popped = advance(head, 2'd1);
  assign count_pushed = count + (PTR_BITS + 1)'(push_count);
  assign count_popped = count_pushed - (PTR_BITS + 1)'(1);

  // queue
  always_ff @(posedge clk) begin
    if (base_valid) begin
      entry[tail] <= {1'b0, 1'b0, base_slot};
    end
    if (enh_valid) begin
      entry[advance(tail, {1'b0, base_valid})] <= {1'b1, enh_drop, enh_slot};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      tail <= advance(tail, push_count);
      head <= pop ? head_popped : head;
      count <= pop ? count_popped : count_pushed;
    end
  end

  // Both return-all words go out ahead of any queued return, base first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      all_pending <= 2'b11;
      layer_live <= 2'b00;
    end else begin
      if (load) begin
        out_valid_q <= (all_pending != 2'b00) | (count != '0);
        if (all_pending[0]) begin
          all_pending[0] <= 1'b0;
        end else begin
          all_pending[1] <= 1'b0;
        end
      end
      if (out_valid_q & dec_free_ready & out_all_q) begin
        layer_live[out_layer_q] <= 1'b1;
      end
    end
  end

  // The word is kept when nothing follows, so the data never goes unknown.
  always_ff @(posedge clk) begin
    if (load & ((all_pending != 2'b00) | (count != '0))) begin
      if (all_pending[0]) begin
        out_slot_q <= '0;
        out_layer_q <= 1'b0;
        out_all_q <= 1'b1;
        out_drop_q <= 1'b0;
      end else if (all_pending[1]) begin
        out_slot_q <= '0;
        out_layer_q <= 1'b1;
        out_all_q <= 1'b1;
        out_drop_q <= 1'b0;
      end else begin
        {out_layer_q, out_drop_q, out_slot_q} <= entry[head];
        out_all_q <= 1'b0;
      end
    end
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
