// Next-picture search over one layer's slot table.
// The presentation order of every pair of slots is held in a register, which
// is renewed when a descriptor is written by comparing it with each other
// slot. Each slot ANDs its order bits against all other waiting slots into a
// one-hot first and a one-hot last picture. The first picture's slot, key and
// sequence and the last picture's sequence are registered from the same table
// state, so the result is exactly one cycle old.
module dls_pairing_search
  import dls_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [SLOTS-1:0]               waiting,
  input  logic [SLOTS-1:0][POC_BITS-1:0] key,
  input  logic [SLOTS-1:0][SEQ_BITS-1:0] seq,
  input  logic                           write,
  input  logic [SLOT_BITS-1:0]           write_slot,
  input  logic [POC_BITS-1:0]            write_key,
  input  logic [SEQ_BITS-1:0]            write_seq,
  output logic                           any_q,
  output logic [SLOT_BITS-1:0]           first_slot_q,
  output logic [POC_BITS-1:0]            first_key_q,
  output logic [SEQ_BITS-1:0]            first_seq_q,
  output logic [SEQ_BITS-1:0]            last_seq_q
);

  // pairwise order
  logic [SLOTS-1:0]            new_first;
  logic [SLOTS-1:0]            new_after;
  logic [SLOTS-1:0][SLOTS-1:0] order_q;
  logic [SLOTS-1:0][SLOTS-1:0] ahead;
  logic [SLOTS-1:0][SLOTS-1:0] behind;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_new
    dls_pairing_order u_new_first (
      .a_seq   (write_seq),
      .a_key   (write_key),
      .b_seq   (seq[slot]),
      .b_key   (key[slot]),
      .a_first (new_first[slot])
    );

    dls_pairing_order u_new_after (
      .a_seq   (seq[slot]),
      .a_key   (key[slot]),
      .b_seq   (write_seq),
      .b_key   (write_key),
      .a_first (new_after[slot])
    );
  end

  for (genvar row = 0; row < SLOTS; row++) begin : g_row
    for (genvar col = 0; col < SLOTS; col++) begin : g_col
      if (col > row) begin : g_compare
        always_ff @(posedge clk) begin
          if (write && write_slot == SLOT_BITS'(row)) begin
            order_q[row][col] <= new_first[col];
          end else if (write && write_slot == SLOT_BITS'(col)) begin
            order_q[row][col] <= new_after[row];
          end
        end
        assign ahead[row][col] = order_q[row][col];
        assign ahead[col][row] = !order_q[row][col];
      end else if (col == row) begin : g_self
        assign ahead[row][col] = 1'b1;
      end
      assign behind[row][col] = ahead[col][row];
    end
  end

  // one-hot first and last
  logic [SLOTS-1:0] first;
  logic [SLOTS-1:0] last;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      first[slot] = waiting[slot] & (&(ahead[slot] | ~waiting));
      last[slot] = waiting[slot] & (&(behind[slot] | ~waiting));
    end
  end

  // selected fields
  logic [SLOT_BITS-1:0] first_slot;
  logic [POC_BITS-1:0]  first_key;
  logic [SEQ_BITS-1:0]  first_seq;
  logic [SEQ_BITS-1:0]  last_seq;

  always_comb begin
    first_slot = '0;
    first_key = '0;
    first_seq = '0;
    last_seq = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      first_slot = first_slot | ({SLOT_BITS{first[slot]}} & SLOT_BITS'(slot));
      first_key = first_key | ({POC_BITS{first[slot]}} & key[slot]);
      first_seq = first_seq | ({SEQ_BITS{first[slot]}} & seq[slot]);
      last_seq = last_seq | ({SEQ_BITS{last[slot]}} & seq[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_q <= 1'b0;
    end else begin
      any_q <= |waiting;
    end
  end

  always_ff @(posedge clk) begin
    first_slot_q <= first_slot;
    first_key_q <= first_key;
    first_seq_q <= first_seq;
    last_seq_q <= last_seq;
  end

  // reference search, a plain scan with the signed order count
  localparam logic [POC_BITS-1:0] SIGN = {1'b1, {(POC_BITS - 1){1'b0}}};

  function automatic logic [SLOT_BITS-1:0] scan_first(
    input logic [SLOTS-1:0]               scan_waiting,
    input logic [SLOTS-1:0][POC_BITS-1:0] scan_key,
    input logic [SLOTS-1:0][SEQ_BITS-1:0] scan_seq
  );
    logic                found;
    logic [SLOT_BITS-1:0] best;
    logic [SEQ_BITS-1:0]  distance;
    logic                 better;
    found = 1'b0;
    best = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      distance = scan_seq[best] - scan_seq[slot];
      if (distance == '0) begin
        better = signed'(scan_key[slot] ^ SIGN) < signed'(scan_key[best] ^ SIGN);
      end else if (distance == 4'd8) begin
        better = scan_seq[slot] < scan_seq[best];
      end else begin
        better = distance < 4'd8;
      end
      if (scan_waiting[slot] && (!found || better)) begin
        found = 1'b1;
        best = SLOT_BITS'(slot);
      end
    end
    return best;
  endfunction

  function automatic logic [SEQ_BITS-1:0] scan_last_seq(
    input logic [SLOTS-1:0]               scan_waiting,
    input logic [SLOTS-1:0][SEQ_BITS-1:0] scan_seq
  );
    logic                found;
    logic [SEQ_BITS-1:0] newest;
    logic [SEQ_BITS-1:0] distance;
    found = 1'b0;
    newest = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      distance = scan_seq[slot] - newest;
      if (scan_waiting[slot] && (!found || (distance != '0 && distance < 4'd8)
                                 || (distance == 4'd8 && newest < 4'd8))) begin
        found = 1'b1;
        newest = scan_seq[slot];
      end
    end
    return newest;
  endfunction

  logic [SLOT_BITS-1:0] scan_slot;
  logic [POC_BITS-1:0]  scan_key;
  logic [SEQ_BITS-1:0]  scan_seq;
  logic [SEQ_BITS-1:0]  scan_newest;

  assign scan_slot = scan_first(waiting, key, seq);
  assign scan_key = key[scan_slot];
  assign scan_seq = seq[scan_slot];
  assign scan_newest = scan_last_seq(waiting, seq);

  // Checks start one cycle after the first reset, so that $past never looks
  // at the arbitrary state before it. The flags are 2-state, so they start at
  // 0 even in a simulation from random values, and synthesis removes them
  // because only the assertions read them.
  bit reset_seen;
  bit checks_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    checks_on <= reset_seen;
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    $onehot0(first) && ((|waiting) == (|first)));

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    $onehot0(last) && ((|waiting) == (|last)));

  // The registered result must be the first waiting slot of the previous
  // cycle's table, which holds only with a one-cycle search.
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !any_q || ((first_slot_q == $past(scan_slot)) && (first_key_q == $past(scan_key))
               && (first_seq_q == $past(scan_seq)) && (last_seq_q == $past(scan_newest))));

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    any_q == $past(|waiting));

endmodule
