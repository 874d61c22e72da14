// Core reset pulses of dls_tb, timed against core_clk
module reset_offsets_monitor (
  input logic core_clk,
  input logic core_pin,
  input logic core_hook
);

  timeunit 1ps;
  timeprecision 1ps;

  longint period = 0;
  longint edge_at = -1;
  longint fall_at = 0;
  longint counted_at = -1;
  int edges_low = 0;
  bit low = 0;
  bit hook_seen = 0;

  int pulses = 0;
  int half_cycle = 0;
  int on_edge = 0;
  int on_edge_late = 0;
  int past_edge = 0;
  int longer = 0;
  int long_pulses = 0;
  int hooks = 0;
  int overlaps = 0;
  int uneven = 0;
  longint phase = 0;
  longint highest_offset = 0;

  // Falls and releases may share a time step with a rising edge, in either
  // order. An edge at the same time as the fall or the release is not
  // counted as sampled low; a fall on an edge shows a phase of 0 or a period.
  always @(posedge core_clk) begin
    edge_at = $time;
    if (low && $time > fall_at) begin
      edges_low++;
      counted_at = $time;
    end
  end

  always @(negedge core_pin) begin
    period = longint'($rtoi(dls_tb.core_period * 1000.0 + 0.5));
    fall_at = $time;
    phase = fall_at - edge_at;
    edges_low = 0;
    low = 1;
    hook_seen = !core_hook;
  end

  always @(negedge core_hook) begin
    hooks++;
    if (low)
      hook_seen = 1;
  end

  longint length = 0;
  longint offset = 0;
  bit edge_fall = 0;
  string edge_note;
  string hook_note;

  always @(posedge core_pin) begin
    if (low) begin
      low = 0;
      if (counted_at == $time)
        edges_low--;
      length = $time - fall_at;
      edge_fall = phase == 0 || phase == period;
      pulses++;
      if (length % period != 0)
        uneven++;

      // a fall past the next edge is one cycle late, so the low time grows by one period
      offset = length == (dls_tb.CORE_RESET_CYCLES + 1) * period ? phase + period : phase;
      if (edge_fall) begin
        offset = period;
        on_edge++;
        if (length > dls_tb.CORE_RESET_CYCLES * period)
          on_edge_late++;
      end else if (offset > period) begin
        past_edge++;
        if (offset > highest_offset)
          highest_offset = offset;
      end
      if (edges_low > dls_tb.CORE_RESET_CYCLES && length <= (dls_tb.CORE_RESET_CYCLES + 1) * period)
        longer++;
      if (length > (dls_tb.CORE_RESET_CYCLES + 1) * period)
        long_pulses++;
      if (hook_seen)
        overlaps++;
      if (phase * 2 == period)
        half_cycle++;

      edge_note = edge_fall ? " on edge" : "";
      hook_note = hook_seen ? " with hook" : "";
      $display("reset_offsets pulse %0d fall %0d ps phase %0d ps offset %0d ps low %0d ps edges low %0d%s%s",
               pulses, fall_at, phase, offset, length, edges_low, edge_note, hook_note);
    end
  end

  final
    $display("reset_offsets total period %0d ps pulses %0d half_cycle %0d on_edge %0d on_edge_late %0d past_edge %0d longer %0d long %0d hooks %0d overlaps %0d uneven %0d highest_past %0d ps bench_core_resets %0d",
             period, pulses, half_cycle, on_edge, on_edge_late, past_edge, longer, long_pulses, hooks, overlaps, uneven, highest_offset,
             dls_tb.core_resets);

endmodule

// Bound rather than wrapped, so that the bench keeps its place as the top and
// the names from which Verilator seeds its random initial values.
bind dls_tb reset_offsets_monitor monitor (
  .core_clk  (core_clk),
  .core_pin  (core_pin),
  .core_hook (core_hook)
);
