// Line and burst addresses of one read stream. The stream takes the pictures
// of the two job sets in turn, walks their lines and offers its next burst to
// the AR arbiter together with its position in output order. A burst is only
// offered as fitting once its line-buffer room is free: pairs of the ring for
// the base streams, a whole line buffer for the residual streams.
module dls_fetch_stream
  import dls_pkg::*;
#(
  parameter int STREAM = STREAM_BL,
  localparam int POSITION_BITS = 2 + HEIGHT_BITS + 9
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // job set at this stream's pointer
  output logic                     set_select,
  input  logic                     set_open,
  input  logic                     set_used,
  input  logic                     set_loaded,
  input  logic [PLANE_BITS-1:0]    set_plane,
  input  logic [WIDTH_BITS-1:0]    set_width,
  input  logic [HEIGHT_BITS-1:0]   set_height,
  output logic                     set_finish,

  // next burst
  output logic                     burst_valid,
  output logic                     burst_fits,
  output logic [39:5]              burst_addr,
  output logic [4:0]               burst_len,
  output logic                     burst_first,
  output logic                     burst_last,
  output logic                     burst_buffer,
  output logic [POSITION_BITS-1:0] burst_position,
  input  logic                     issue,

  // line-buffer room
  input  logic                     lb_free,

  // returned data
  output logic [4:0]               data_offset,
  input  logic                     data_done
);

  localparam bit RESIDUAL = (STREAM == STREAM_RL) || (STREAM == STREAM_RC);
  localparam int LINE_SHIFT = (STREAM == STREAM_RL) ? 1 : (STREAM == STREAM_RC) ? 2 : 0;
  localparam int PAIR_SHIFT = RESIDUAL ? 4 : 3;

  // plane constants
  logic                   plane_unaligned;
  logic [7:0]             plane_beats;
  logic [HEIGHT_BITS-1:0] plane_lines;

  assign plane_unaligned = |set_plane[4:0];
  assign plane_lines = set_height >> LINE_SHIFT;

  // An unaligned line needs one beat more than it has pairs.
  assign plane_beats = 8'(set_width >> PAIR_SHIFT) + {7'd0, plane_unaligned};

  // line state
  logic                   active;
  logic [1:0]             picture_count;
  logic [5:0]             pitch;
  logic [39:5]            line_addr;
  logic [39:8]            line_next;
  logic [39:9]            block;
  logic [3:0]             column;
  logic [7:0]             line_beats;
  logic [7:0]             beats_left;
  logic [HEIGHT_BITS-1:0] line_index;
  logic [HEIGHT_BITS-1:0] last_line;
  logic                   line_first;

  logic start;
  logic skip;
  logic line_advance;

  assign start = !active && set_open && set_used && set_loaded;
  assign skip = !active && set_open && !set_used;
  assign set_finish = skip || (issue && burst_last);

  // Base chroma line n/2 serves base line n, so each chroma line is read twice.
  assign line_advance = (STREAM == STREAM_BC) ? line_index[0] : 1'b1;

  // next burst
  logic [4:0]             block_beats;
  logic                   ends_line;
  logic [4:0]             length;
  logic [7:0]             beats_issued;
  logic [HEIGHT_BITS-1:0] line_position;
  logic [8:0]             beat_position;
  logic                   burst_end;

  assign block_beats = 5'd16 - {1'b0, column};
  assign ends_line = beats_left <= {3'd0, block_beats};
  assign length = ends_line ? beats_left[4:0] : block_beats;
  assign beats_issued = line_beats - beats_left;
  assign line_position = line_index << LINE_SHIFT;

  // A residual pair covers 16 output beats, a base pair 8.
  if (RESIDUAL) begin : g_residual_position
    assign beat_position = {beats_issued, 1'b0};
  end else begin : g_base_position
    assign beat_position = {1'b0, beats_issued};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      set_select <= 1'b0;
      picture_count <= 2'd0;
      burst_valid <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (issue && burst_last) begin
        active <= 1'b0;
      end
      if (set_finish) begin
        set_select <= !set_select;
        picture_count <= picture_count + 2'd1;
      end
      burst_valid <= active && !issue;
    end
  end

  always_ff @(posedge clk) begin
    burst_len <= length;
    burst_end <= ends_line;
    burst_last <= ends_line && line_index == last_line;
    burst_position <= {picture_count, line_position, beat_position};
  end

  // The line state only changes at a start or an issue, and both hold
  // burst_valid low for a cycle, so these need no registers of their own.
  assign burst_addr = {block, column};
  assign burst_first = line_first;
  assign line_next = line_addr[39:8] + {26'd0, pitch};

  // Residual lines alternate buffers by their count since reset, not within
  // the picture, so the next picture's first line follows on in the other
  // buffer as the aligner expects.
  logic line_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_parity <= 1'b0;
    end else if (issue && burst_end) begin
      line_parity <= !line_parity;
    end
  end

  assign burst_buffer = line_parity;

  // address walk
  always_ff @(posedge clk) begin
    if (start) begin
      pitch <= set_plane[PLANE_PITCH_LSB +: 6];
      line_addr <= set_plane[39:5];
      block <= set_plane[39:9];
      column <= set_plane[8:5];
      line_beats <= plane_beats;
      beats_left <= plane_beats;
      line_index <= '0;
      last_line <= plane_lines - 1'b1;
      line_first <= 1'b1;
    end else if (issue) begin
      if (!burst_end) begin
        beats_left <= beats_left - {3'd0, burst_len};
        block <= block + 1'b1;
        column <= 4'd0;
        line_first <= 1'b0;
      end else begin
        beats_left <= line_beats;
        line_index <= line_index + 1'b1;
        line_first <= 1'b1;
        if (line_advance) begin
          line_addr[39:8] <= line_next;
          block <= line_next[39:9];
          column <= {line_next[8], line_addr[7:5]};
        end else begin
          block <= line_addr[39:9];
          column <= line_addr[8:5];
        end
      end
    end
  end

  // line-buffer room
  if (RESIDUAL) begin : g_line_buffers
    logic [1:0] busy;
    logic       oldest;
    logic [1:0] busy_kept;
    logic       claim;

    assign claim = issue && burst_first;
    assign busy_kept = busy & ~({1'b0, lb_free} << oldest);
    assign burst_fits = !burst_first || !busy[burst_buffer];

    // The aligner frees residual lines in the order they were filled.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy <= 2'b00;
        oldest <= 1'b0;
      end else begin
        busy[0] <= busy_kept[0] || (claim && !burst_buffer);
        busy[1] <= busy_kept[1] || (claim && burst_buffer);
        if (claim && busy_kept == 2'b00) begin
          oldest <= burst_buffer;
        end else if (lb_free) begin
          oldest <= !oldest;
        end
      end
    end
  end else begin : g_ring
    logic [8:0] room;
    logic [4:0] burst_reserve;
    logic       unaligned;

    // The first beat of an unaligned line completes no pair.
    always_ff @(posedge clk) begin
      if (start) begin
        unaligned <= plane_unaligned;
      end
      burst_reserve <= length - {4'd0, line_first && unaligned};
    end

    assign burst_fits = room >= {4'd0, burst_reserve};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        room <= 9'd256;
      end else begin
        room <= room + {8'd0, lb_free} - (issue ? {4'd0, burst_reserve} : 9'd0);
      end
    end
  end

  // line offsets in data order
  logic [1:0][4:0] offsets;
  logic            offset_write;
  logic            offset_read;

  assign data_offset = offsets[offset_read];

  always_ff @(posedge clk) begin
    if (start) begin
      offsets[offset_write] <= set_plane[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_write <= 1'b0;
      offset_read <= 1'b0;
    end else begin
      if (start) begin
        offset_write <= !offset_write;
      end
      if (data_done) begin
        offset_read <= !offset_read;
      end
    end
  end

endmodule
