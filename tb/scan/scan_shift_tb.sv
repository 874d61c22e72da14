// Scan shift through every chain of the final netlist
`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths, inversion flags, clocks and held-value probes, written by
  // scripts/scan_shift.sh from the chain files
  `include "scan_chains.svh"

  localparam realtime CORE_HALF = 5.0;
  localparam realtime FAB_HALF = 6.5;

  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Functional inputs are left open, so the cells see them as unknown. A
  // chain whose shift path depended on one would then show X at scan_out.
  dls_top dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .fab_clk    (fab_clk),
    .fab_rst_n  (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Pattern and response per chain
  bit   stimulus [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES+1];
  int   mismatches [CHAINS];
  int   unknowns [CHAINS];
  int   held_errors [CHAINS];
  int   first_held_error [CHAINS];

  bit pattern_ready = 1'b0;

  initial begin
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_f491 ^ (chain * 32'h9e37_79b9);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stimulus[chain][cycle] = state[0];
      end
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      held_errors[chain] = 0;
      first_held_error[chain] = -1;
    end
    pattern_ready = 1'b1;
  end

  task automatic drive(input bit on_fab, input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_ON_FAB[chain] == on_fab) begin
        scan_in[chain] = stimulus[chain][cycle];
      end
    end
  endtask

  // After COUNT rising edges the last flop holds the bit driven COUNT - L
  // cycles before, once the chain is full
  task automatic observe(input bit on_fab, input int count);
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_ON_FAB[chain] == on_fab) begin
        observed[chain][count] = scan_out[chain];
        if (count >= chain_length[chain]) begin
          expected = stimulus[chain][count - chain_length[chain]] ^ CHAIN_INVERTED[chain];
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
        end
      end
    end
  endtask

  // Flop at POSITION of CHAIN after the last edge. QN is the held bit
  // inverted.
  task automatic check_held(input int chain, input int position, input logic qn, input bit inverted);
    logic expected;
    expected = ~(stimulus[chain][CYCLES - 1 - position] ^ inverted);
    if (qn !== expected) begin
      held_errors[chain]++;
      if (first_held_error[chain] < 0) begin
        first_held_error[chain] = position;
      end
    end
  endtask

  // Delay and inversion at which scan_out repeats scan_in, for a failing chain
  task automatic find_pattern(input int chain, output int length, output bit inverted);
    length = -1;
    inverted = 1'b0;
    for (int delay = 1; 2 * delay <= CYCLES && length < 0; delay++) begin
      for (int flip = 0; flip < 2 && length < 0; flip++) begin
        bit fits;
        fits = 1'b1;
        for (int count = delay; count <= CYCLES && fits; count++) begin
          if (observed[chain][count] !== (stimulus[chain][count - delay] ^ flip[0])) begin
            fits = 1'b0;
          end
        end
        if (fits) begin
          length = delay;
          inverted = flip[0];
        end
      end
    end
  endtask

  // Shift on core_clk
  bit core_done = 1'b0;

  initial begin
    wait (pattern_ready);
    drive(1'b0, 0);
    for (int count = 1; count <= CYCLES; count++) begin
      #(CORE_HALF) core_clk = 1'b1;
      #(CORE_HALF) core_clk = 1'b0;
      observe(1'b0, count);
      if (count < CYCLES) begin
        drive(1'b0, count);
      end
    end
    core_done = 1'b1;
  end

  // Shift on fab_clk, at a different period, so a flop on the wrong clock
  // falls out of step with its chain
  bit fab_done = 1'b0;

  initial begin
    wait (pattern_ready);
    drive(1'b1, 0);
    for (int count = 1; count <= CYCLES; count++) begin
      #(FAB_HALF) fab_clk = 1'b1;
      #(FAB_HALF) fab_clk = 1'b0;
      observe(1'b1, count);
      if (count < CYCLES) begin
        drive(1'b1, count);
      end
    end
    fab_done = 1'b1;
  end

  // Verdict
  initial begin
    int failed;
    int flops;
    wait (core_done && fab_done);
    check_held_values();

    failed = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      good = mismatches[chain] == 0 && unknowns[chain] == 0 && held_errors[chain] == 0;
      flops += chain_length[chain];
      if (good) begin
        $display("SCAN chain %0d %0s length %0d inverted %0s: %0d mismatches, %0d unknown, %0d held errors",
                 chain, CHAIN_ON_FAB[chain] ? "fab_clk" : "core_clk", chain_length[chain],
                 CHAIN_INVERTED[chain] ? "yes" : "no", 0, 0, 0);
      end else begin
        int seen_length;
        bit seen_inverted;
        string seen;
        failed++;
        find_pattern(chain, seen_length, seen_inverted);
        if (seen_length < 0) begin
          seen = "scan_in seen at no length";
        end else begin
          seen = $sformatf("scan_in seen at length %0d inverted %s", seen_length, seen_inverted ? "yes" : "no");
        end
        if (held_errors[chain] > 0) begin
          seen = $sformatf("first at position %0d, %s", first_held_error[chain], seen);
        end
        $display("SCAN chain %0d %0s length %0d inverted %0s: %0d mismatches, %0d unknown, %0d held errors, %s",
                 chain, CHAIN_ON_FAB[chain] ? "fab_clk" : "core_clk", chain_length[chain],
                 CHAIN_INVERTED[chain] ? "yes" : "no", mismatches[chain], unknowns[chain],
                 held_errors[chain], seen);
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS %0d chains %0d flops %0d cycles", CHAINS, flops, CYCLES);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
