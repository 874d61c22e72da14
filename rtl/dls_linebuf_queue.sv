// Write queue of one stream, two pairs deep, draining into its even and odd macros
module dls_linebuf_queue (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              push,
  input  logic [7:0]        push_pair,
  input  logic [255:0]      push_data,
  input  logic [1:0]        read_busy,
  output logic [1:0]        write,
  output logic [1:0][7:0]   write_addr,
  output logic [1:0][127:0] write_data,
  output logic              ready,
  output logic              commit
);

  // Both macros take every pair, so the entries and their write pointer are
  // shared. Each macro drains on its own because reads can block either one.
  logic [1:0][7:0]   entry_pair;
  logic [1:0][255:0] entry_data;
  logic              tail;
  logic [1:0]        head;
  logic [1:0][1:0]   queued;
  logic [1:0][1:0]   written;

  logic [1:0][1:0]   queued_next;
  logic [1:0][1:0]   written_sum;
  logic              commit_next;

  // Each entry has its own clock gate, so the push decode drives two gate
  // enables and not the hold muxes of 528 entry bits.
  for (genvar e = 0; e < 2; e++) begin : gen_entry
    logic entry_clk;

    dls_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && (tail == 1'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_pair[e] <= push_pair;
      entry_data[e] <= push_data;
    end
  end

  // macro ports
  for (genvar m = 0; m < 2; m++) begin : gen_macro
    assign write[m] = (queued[m] != 2'd0) && !read_busy[m];
    assign write_addr[m] = head[m] ? entry_pair[1] : entry_pair[0];
    assign write_data[m] = head[m] ? entry_data[1][128*m +: 128] : entry_data[0][128*m +: 128];
    assign queued_next[m] = queued[m] + {1'b0, push} - {1'b0, write[m]};
    assign written_sum[m] = written[m] + {1'b0, write[m]};
  end

  // A pair is committed once its word is in both macros. Neither macro runs
  // more than two words ahead, since the queue then holds two pairs.
  assign commit_next = (written_sum[0] != 2'd0) && (written_sum[1] != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= 1'b0;
      head <= '0;
      queued <= '0;
      written <= '0;
      ready <= 1'b0;
      commit <= 1'b0;
    end else begin
      tail <= tail ^ push;
      head <= head ^ write;
      queued <= queued_next;
      written[0] <= written_sum[0] - {1'b0, commit_next};
      written[1] <= written_sum[1] - {1'b0, commit_next};
      ready <= (queued_next[0] <= 2'd1) && (queued_next[1] <= 2'd1);
      commit <= commit_next;
    end
  end

  // Checks wait for the first reset, since a simulation from random values
  // has arbitrary state before it. The flag is 2-state, so it starts at 0,
  // and synthesis removes it because only the assertions read it.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // no push into a full queue
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && ((queued[0] == 2'd2) || (queued[1] == 2'd2))));
    end
  end

endmodule
