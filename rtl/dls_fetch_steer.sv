// R data steering. Beats pass a skid buffer, a byte rotator (8-byte then
// byte steps, both in the last stage) and a per-stream carry register that
// holds the rotated previous beat, so each written pair takes its low bytes
// from the carry and the rest from the current beat. A line that starts off
// a 32-byte boundary has one beat more than pairs, and its first beat only
// loads the carry.
module dls_fetch_steer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // AXI4 read data
  input  logic            axi_rvalid,
  output logic            axi_rready,
  input  logic [3:0]      axi_rid,
  input  logic [255:0]    axi_rdata,
  input  logic [1:0]      axi_rresp,
  input  logic            axi_rlast,

  // burst context
  output logic [3:0]      entry_select,
  output logic [3:0]      stream_select,
  output logic            head_done,
  input  logic [3:0]      head_info,
  input  logic [3:0][4:0] offset,

  // last beat of a picture's stream
  output logic [3:0]      data_done,
  output logic            data_set,

  // line-buffer writes
  output logic            lb_wr_valid,
  input  logic [3:0]      lb_wr_ready,
  output logic [1:0]      lb_wr_stream,
  output logic [7:0]      lb_wr_addr,
  output logic [255:0]    lb_wr_data,

  output logic            evt_axi_error
);

  // table entry fields
  localparam int INFO_FIRST = 0;
  localparam int INFO_LAST = 1;
  localparam int INFO_SET = 2;
  localparam int INFO_BUFFER = 3;

  logic advance;

  assign advance = !(lb_wr_valid && !lb_wr_ready[lb_wr_stream]);

  // skid buffer
  logic         ready_q;
  logic         take;
  logic         skid_valid;
  logic [1:0]   skid_id;
  logic [255:0] skid_data;
  logic [1:0]   skid_resp;
  logic         skid_last;
  logic         beat_valid;
  logic [1:0]   next_id;
  logic [3:0]   next_select;
  logic [1:0]   beat_id;
  logic [255:0] beat_data;
  logic [1:0]   beat_resp;
  logic         beat_last;

  assign take = axi_rvalid && ready_q;
  assign axi_rready = ready_q && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      skid_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      if (!beat_valid || advance) begin
        beat_valid <= skid_valid || take;
        skid_valid <= 1'b0;
        ready_q <= 1'b1;
      end else if (take) begin
        skid_valid <= 1'b1;
        ready_q <= 1'b0;
      end
    end
  end

  // The wide registers clock when they can take a beat. axi_rvalid stays
  // out of the gate enables, since a gate's enable is due well before its
  // registers' clock edge and the port's budget leaves no time for it. A
  // register loaded without a beat is never read, because its valid flag
  // stays low.
  logic skid_load;
  logic beat_load;
  logic skid_clk;
  logic beat_clk;

  assign skid_load = ready_q && beat_valid && !advance;
  assign beat_load = (skid_valid || ready_q) && (!beat_valid || advance);

  dls_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  dls_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_load),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_id <= axi_rid[1:0];
    skid_data <= axi_rdata;
    skid_resp <= axi_rresp;
    skid_last <= axi_rlast;
  end

  assign next_id = skid_valid ? skid_id : axi_rid[1:0];
  assign next_select = 4'b0001 << next_id;

  always_ff @(posedge beat_clk) begin
    beat_id <= next_id;
    beat_data <= skid_valid ? skid_data : axi_rdata;
    beat_resp <= skid_valid ? skid_resp : axi_rresp;
    beat_last <= skid_valid ? skid_last : axi_rlast;
  end

  // The burst table takes the beat's stream from one-hot copies of beat_id
  // of its own, one to pick the head entry and one for the head info and the
  // list updates, since beat_id driving all of them needed a chain of six
  // buffers. keep stops synthesis from merging the copies again.
  (* keep *)
  always_ff @(posedge beat_clk) begin
    entry_select <= next_select;
  end

  (* keep *)
  always_ff @(posedge beat_clk) begin
    stream_select <= next_select;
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

  // ARID is the stream, so the upper ID bits never come back set
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!axi_rvalid || axi_rid[3:2] == 2'b00);
    end
  end

  // burst context
  logic [4:0]   beat_offset;
  logic [3:0]   within_burst;
  logic         line_start;
  logic         beat_move;

  assign beat_move = beat_valid && advance;
  assign head_done = beat_move && beat_last;
  assign data_set = head_info[INFO_SET];

  for (genvar stream = 0; stream < 4; stream++) begin : g_done
    assign data_done[stream] = head_done && head_info[INFO_LAST] && beat_id == 2'(stream);
  end

  assign beat_offset = offset[beat_id];
  assign line_start = head_info[INFO_FIRST] && !within_burst[beat_id];

  logic         shift_valid;
  logic [1:0]   shift_stream;
  logic [255:0] shift_data;
  logic         shift_write;
  logic         shift_restart;
  logic         shift_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      within_burst <= 4'd0;
      shift_valid <= 1'b0;
      evt_axi_error <= 1'b0;
    end else begin
      if (advance) begin
        shift_valid <= beat_valid;
      end
      if (beat_move) begin
        within_burst[beat_id] <= !beat_last;
      end
      evt_axi_error <= beat_move && beat_resp != 2'b00;
    end
  end

  logic shift_clk;

  dls_clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (beat_move),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift_stream <= beat_id;
    shift_data <= beat_data;
    shift_write <= !(line_start && beat_offset != 5'd0);
    shift_restart <= line_start;
    shift_buffer <= head_info[INFO_BUFFER];
  end

  // rotation and merge with the carry
  // Every byte lane has its own copy of the line offset and the stream, and
  // derives its rotation selects and carry mask from them, since one register
  // driving all 256 bits needed a chain of 20 buffers. keep stops synthesis
  // from merging the copies again.
  logic [3:0][255:0] coarse_options;
  logic [255:0]      coarse;
  logic [7:0][255:0] fine_options;
  logic [255:0]      fine;
  logic [3:0][247:0] carry;
  logic [247:0]      carry_selected;
  logic [30:0]       carry_mask;
  logic [255:0]      merged;

  assign coarse_options[0] = shift_data;
  for (genvar step = 1; step < 4; step++) begin : g_coarse
    assign coarse_options[step] = {shift_data[64*step-1:0], shift_data[255:64*step]};
  end

  assign fine_options[0] = coarse;
  for (genvar step = 1; step < 8; step++) begin : g_fine
    assign fine_options[step] = {coarse[8*step-1:0], coarse[255:8*step]};
  end

  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    logic [4:0]      lane_offset;
    logic [3:0][7:0] coarse_bytes;
    logic [7:0][7:0] fine_bytes;

    (* keep *)
    always_ff @(posedge shift_clk) begin
      lane_offset <= beat_offset;
    end

    for (genvar step = 0; step < 4; step++) begin : g_coarse_byte
      assign coarse_bytes[step] = coarse_options[step][8*lane +: 8];
    end
    for (genvar step = 0; step < 8; step++) begin : g_fine_byte
      assign fine_bytes[step] = fine_options[step][8*lane +: 8];
    end

    assign coarse[8*lane +: 8] = coarse_bytes[lane_offset[4:3]];
    assign fine[8*lane +: 8] = fine_bytes[lane_offset[2:0]];

    // The top byte lane always comes from the current beat.
    if (lane < 31) begin : g_mask
      assign carry_mask[lane] = 5'(lane) < 5'd0 - lane_offset;
    end
  end

  for (genvar lane = 0; lane < 31; lane++) begin : g_carry_lane
    logic [1:0]      lane_stream;
    logic [3:0][7:0] lane_carry;

    (* keep *)
    always_ff @(posedge shift_clk) begin
      lane_stream <= beat_id;
    end

    for (genvar stream = 0; stream < 4; stream++) begin : g_carry_byte
      assign lane_carry[stream] = carry[stream][8*lane +: 8];
    end

    assign carry_selected[8*lane +: 8] = lane_carry[lane_stream];
  end

  for (genvar lane = 0; lane < 31; lane++) begin : g_merge
    assign merged[8*lane +: 8] = carry_mask[lane] ? carry_selected[8*lane +: 8] : fine[8*lane +: 8];
  end
  assign merged[255:248] = fine[255:248];

  logic shift_move;

  assign shift_move = advance && shift_valid;

  for (genvar stream = 0; stream < 4; stream++) begin : g_carry
    logic         carry_clk;
    logic [247:0] carry_bytes;

    dls_clock_gate u_carry_gate (
      .clk       (clk),
      .enable    (shift_move && shift_stream == 2'(stream)),
      .scan_en   (scan_en),
      .gated_clk (carry_clk)
    );

    always_ff @(posedge carry_clk) begin
      carry_bytes <= fine[247:0];
    end

    assign carry[stream] = carry_bytes;
  end

  // pair addresses
  logic [3:0][7:0] write_pointer;
  logic [7:0]      pair_addr;

  // Residual lines restart at pair 0 of their own buffer. Base lines follow
  // one another around the ring.
  assign pair_addr = (shift_restart && shift_stream[1]) ? {shift_buffer, 7'd0} : write_pointer[shift_stream];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lb_wr_valid <= 1'b0;
      write_pointer <= '0;
    end else if (advance) begin
      lb_wr_valid <= shift_valid && shift_write;
      if (shift_valid) begin
        write_pointer[shift_stream] <= pair_addr + {7'd0, shift_write};
      end
    end
  end

  logic write_clk;

  dls_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (shift_move && shift_write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    lb_wr_stream <= shift_stream;
    lb_wr_addr <= pair_addr;
    lb_wr_data <= merged;
  end

endmodule
