// Outstanding-burst table. Every burst on AR takes one of 32 entries, which
// holds what the R side needs to place the burst's data. The entries of one
// stream form a linked list in issue order, so the head of the list of an ID
// is the burst whose beats arrive next. The entry is freed at its last beat.
module dls_fetch_table (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // allocation at AR issue
  output logic       room,
  input  logic       alloc,
  input  logic [1:0] alloc_stream,
  input  logic [3:0] alloc_info,

  // head burst of the stream on R; both selects are its one-hot stream
  input  logic [3:0] entry_select,
  input  logic [3:0] stream_select,
  input  logic       head_done,
  output logic [3:0] head_info
);

  localparam int ENTRIES = 32;

  logic [ENTRIES-1:0] busy;
  logic [3:0]         info [ENTRIES];
  logic [4:0]         next [ENTRIES];
  logic [3:0]         next_info [ENTRIES];
  logic [4:0]         spare;
  logic [3:0][4:0]    head;
  logic [3:0][4:0]    tail;
  logic [3:0][5:0]    count;
  logic [3:0][3:0]    head_info_q;

  // head info
  always_comb begin
    head_info = 4'd0;
    for (int stream = 0; stream < 4; stream++) begin
      head_info = head_info | (head_info_q[stream] & {4{stream_select[stream]}});
    end
  end

  // head entry, one-hot
  // The head pointers are decoded before the beat's stream picks one, so the
  // table reads and the releases are AND-OR trees on 32 one-hot bits and not
  // a 5-bit pointer fanned out to 32 compares and a 32-way mux.
  logic [ENTRIES-1:0] head_selected;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_head
    logic [3:0] at_head;

    for (genvar stream = 0; stream < 4; stream++) begin : g_stream
      assign at_head[stream] = head[stream] == 5'(entry);
    end

    assign head_selected[entry] = |(entry_select & at_head);
  end

  // list links
  logic alloc_empty;
  logic link;

  assign alloc_empty = count[alloc_stream] == 6'd0
                    || (count[alloc_stream] == 6'd1 && head_done && stream_select[alloc_stream]);
  // A burst allocated while its stream's last entry is released is also
  // linked behind it. That write goes to an entry that is being freed, which
  // is harmless, and it keeps the late head_done off the link enables.
  assign link = alloc && count[alloc_stream] != 6'd0;

  // entries
  logic [ENTRIES-1:0] write_info;
  logic [ENTRIES-1:0] write_next;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic       entry_clk;
    logic [3:0] entry_info;
    logic [4:0] entry_next;
    logic [3:0] entry_next_info;

    assign write_info[entry] = alloc && spare == 5'(entry);
    assign write_next[entry] = link && tail[alloc_stream] == 5'(entry);

    dls_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_info[entry] || write_next[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write_info[entry]) begin
        entry_info <= alloc_info;
      end
      if (write_next[entry]) begin
        entry_next <= spare;
        entry_next_info <= alloc_info;
      end
    end

    assign info[entry] = entry_info;
    assign next[entry] = entry_next;
    assign next_info[entry] = entry_next_info;
  end

  // free entry for the next allocation
  logic [ENTRIES-1:0] taken;
  logic [4:0]         lowest_free;

  assign taken = busy | write_info;

  always_comb begin
    lowest_free = 5'd0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!taken[entry]) begin
        lowest_free = 5'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= !(&taken);
    end
    spare <= lowest_free;
  end

  // successor of the head
  logic [4:0] following;
  logic [3:0] following_info;

  always_comb begin
    following = 5'd0;
    following_info = 4'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      following = following | (next[entry] & {5{head_selected[entry]}});
      following_info = following_info | (next_info[entry] & {4{head_selected[entry]}});
    end
  end

  // lists
  logic [ENTRIES-1:0] released;

  assign released = head_selected & {ENTRIES{head_done}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      busy <= taken & ~released;
      for (int stream = 0; stream < 4; stream++) begin
        if (alloc && alloc_stream == 2'(stream)) begin
          tail[stream] <= spare;
          if (alloc_empty) begin
            head[stream] <= spare;
          end else if (head_done && stream_select[stream]) begin
            head[stream] <= following;
          end
          if (!(head_done && stream_select[stream])) begin
            count[stream] <= count[stream] + 6'd1;
          end
        end else if (head_done && stream_select[stream]) begin
          head[stream] <= following;
          count[stream] <= count[stream] - 6'd1;
        end
      end
    end
  end

  // Each stream's head entry info is kept in a register of its own, loaded
  // as the head moves, so the R side reads it through one small mux and not
  // through the head pointer and the 32-entry table. Every entry also keeps
  // a copy of its successor's info, so the next head's info is one table
  // read away.
  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 4; stream++) begin
      if (alloc && alloc_stream == 2'(stream) && alloc_empty) begin
        head_info_q[stream] <= alloc_info;
      end else if (head_done && stream_select[stream]) begin
        head_info_q[stream] <= following_info;
      end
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

  // R data only arrives for bursts that were issued
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!head_done || (busy & head_selected) != '0);
      for (int stream = 0; stream < 4; stream++) begin
        assert (count[stream] == 6'd0 || head_info_q[stream] == info[head[stream]]);
      end
      assert (!alloc || room);
    end
  end

endmodule
