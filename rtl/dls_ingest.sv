// Descriptor ingest for the base and enhancement layers.
// Each port feeds a skid buffer, and a framing step takes the header, luma
// and chroma beats of a descriptor from it. The port takes a header only when
// its sequence fits beside the sequences the layer holds, and a chroma word
// only into an empty buffer, so every descriptor reaches the pairing control
// exactly two cycles after its last beat. The plane words go into the layer's
// slot RAM at {slot, plane}, where fetch reads take priority.
module dls_ingest
  import dls_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  dec_bl_valid,
  output logic                  dec_bl_ready,
  input  logic [63:0]           dec_bl_data,
  input  logic                  dec_bl_restart,

  input  logic                  dec_el_valid,
  output logic                  dec_el_ready,
  input  logic [63:0]           dec_el_data,
  input  logic                  dec_el_restart,

  input  logic [1:0]            layer_live,
  input  logic [15:0]           bl_busy,
  input  logic [15:0]           el_busy,
  input  logic [1:0]            bl_seq_count,
  input  logic [SEQ_BITS-1:0]   bl_seq_a,
  input  logic [SEQ_BITS-1:0]   bl_seq_b,
  input  logic [1:0]            el_seq_count,
  input  logic [SEQ_BITS-1:0]   el_seq_a,
  input  logic [SEQ_BITS-1:0]   el_seq_b,

  output logic                  bl_desc_valid,
  output logic [SLOT_BITS-1:0]  bl_desc_slot,
  output logic [POC_BITS-1:0]   bl_desc_poc,
  output logic [SEQ_BITS-1:0]   bl_desc_seq,
  output logic                  bl_desc_eos,
  output logic                  bl_desc_meta,
  output logic                  el_desc_valid,
  output logic [SLOT_BITS-1:0]  el_desc_slot,
  output logic [POC_BITS-1:0]   el_desc_poc,
  output logic [SEQ_BITS-1:0]   el_desc_seq,

  input  logic                  plane_req_valid,
  output logic                  plane_req_ready,
  input  logic                  plane_req_layer,
  input  logic [SLOT_BITS-1:0]  plane_req_slot,
  input  logic                  plane_req_plane,
  output logic                  plane_rsp_valid,
  output logic [PLANE_BITS-1:0] plane_rsp_data,

  output logic                  evt_bl_desc_error,
  output logic                  evt_el_desc_error
);

  localparam int BEAT_BITS = PLANE_BITS + 1;
  localparam int RESTART_BIT = PLANE_BITS;

  typedef enum logic [1:0] {
    BEAT_HEADER,
    BEAT_LUMA,
    BEAT_CHROMA
  } beat_t;

  // port fields
  logic [1:0]               port_valid;
  logic [1:0]               port_ready;
  logic [1:0]               port_restart;
  logic [1:0][SEQ_BITS-1:0] port_seq;
  logic [1:0]               port_take;

  assign port_valid = {dec_el_valid, dec_bl_valid};
  assign port_ready = {dec_el_ready, dec_bl_ready};
  assign port_restart = {dec_el_restart, dec_bl_restart};
  assign port_seq = {dec_el_data[HDR_SEQ_LSB +: SEQ_BITS], dec_bl_data[HDR_SEQ_LSB +: SEQ_BITS]};
  assign port_take = port_valid & port_ready;

  // port skid buffers
  logic [1:0]                link_open_taken;
  logic [1:0]                link_open_idle;
  logic [1:0]                link_empty_only_taken;
  logic [1:0]                link_empty_only_idle;
  logic [1:0]                link_valid;
  logic [1:0]                link_take;
  logic [1:0][BEAT_BITS-1:0] link_beat;

  dls_ingest_skid #(
    .WIDTH (BEAT_BITS)
  ) u_bl_skid (
    .clk              (clk),
    .rst_n            (rst_n),
    .enable_taken     (link_open_taken[0]),
    .enable_idle      (link_open_idle[0]),
    .empty_only_taken (link_empty_only_taken[0]),
    .empty_only_idle  (link_empty_only_idle[0]),
    .in_valid         (dec_bl_valid),
    .in_ready         (dec_bl_ready),
    .in_data          ({dec_bl_restart, dec_bl_data[PLANE_BITS-1:0]}),
    .out_valid        (link_valid[0]),
    .out_ready        (link_take[0]),
    .out_data         (link_beat[0])
  );

  dls_ingest_skid #(
    .WIDTH (BEAT_BITS)
  ) u_el_skid (
    .clk              (clk),
    .rst_n            (rst_n),
    .enable_taken     (link_open_taken[1]),
    .enable_idle      (link_open_idle[1]),
    .empty_only_taken (link_empty_only_taken[1]),
    .empty_only_idle  (link_empty_only_idle[1]),
    .in_valid         (dec_el_valid),
    .in_ready         (dec_el_ready),
    .in_data          ({dec_el_restart, dec_el_data[PLANE_BITS-1:0]}),
    .out_valid        (link_valid[1]),
    .out_ready        (link_take[1]),
    .out_data         (link_beat[1])
  );

  // pairing state per layer
  logic [1:0][15:0]         busy;
  logic [1:0][1:0]          seq_count;
  logic [1:0][SEQ_BITS-1:0] seq_a;
  logic [1:0][SEQ_BITS-1:0] seq_b;

  assign busy = {el_busy, bl_busy};
  assign seq_count = {el_seq_count, bl_seq_count};
  assign seq_a = {el_seq_a, bl_seq_a};
  assign seq_b = {el_seq_b, bl_seq_b};

  // slot RAM reads for the fetch
  logic                 read_valid_q;
  logic                 read_layer_q;
  logic [SLOT_BITS:0]   read_addr_q;
  logic                 rsp_valid_q;
  logic                 rsp_layer_q;

  assign plane_req_ready = 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      rsp_valid_q <= 1'b0;
    end else begin
      read_valid_q <= plane_req_valid;
      rsp_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_layer_q <= plane_req_layer;
    read_addr_q <= {plane_req_slot, plane_req_plane};
    rsp_layer_q <= read_layer_q;
  end

  // port position and sequence gate
  beat_t                    port_beat [2];
  logic [1:0]               port_discard;
  logic [1:0]               peek_valid_q;
  logic [1:0]               peek_restart_q;
  logic [1:0][SEQ_BITS-1:0] peek_seq_q;
  logic [1:0]               last_seq_valid;
  logic [1:0][SEQ_BITS-1:0] last_seq_q;

  // framing state
  beat_t                     beat [2];
  logic [1:0]                discard;
  logic [1:0]                refused;
  logic [1:0][SLOT_BITS-1:0] hdr_slot;
  logic [1:0][POC_BITS-1:0]  hdr_poc;
  logic [1:0][SEQ_BITS-1:0]  hdr_seq;
  logic                      hdr_eos;
  logic                      hdr_meta;
  logic [1:0]                chroma_sent;
  logic [1:0]                desc_valid_q;
  logic [1:0]                pending_q;
  logic [1:0]                error_q;

  // head beat checks
  logic [1:0]                head_restart;
  logic [1:0][SLOT_BITS-1:0] head_slot;
  logic [1:0]                pending;
  logic [1:0]                slot_refused;
  logic [1:0]                ram_read;
  logic [1:0]                framed;
  logic [1:0]                header_take;
  logic [1:0]                plane_beat;
  logic [1:0]                plane_done;
  logic [1:0]                plane_write;
  logic [1:0]                chroma_arrive;
  logic [1:0]                chroma_done;

  // The port's take arrives late, so the next port position and the last
  // header's sequence are made for a take and for none, and the take picks
  // one in dls_late_select, a module that synthesis keeps whole.
  function automatic logic [2:0] port_step(
    input logic  take,
    input logic  restart,
    input beat_t position,
    input logic  discard
  );
    beat_t position_next;
    logic  discard_next;
    position_next = position;
    discard_next = discard;
    if (take) begin
      if (restart) begin
        position_next = BEAT_HEADER;
        discard_next = 1'b0;
      end else if (!discard) begin
        case (position)
          BEAT_HEADER: position_next = BEAT_LUMA;
          BEAT_LUMA:   position_next = BEAT_CHROMA;
          default:     position_next = BEAT_HEADER;
        endcase
      end
    end
    return {discard_next, position_next};
  endfunction

  for (genvar layer = 0; layer < 2; layer++) begin : g_port
    logic [1:0]          port_beat_taken;
    logic [1:0]          port_beat_idle;
    logic                port_discard_taken;
    logic                port_discard_idle;
    logic                header_taken;
    logic [SEQ_BITS+3:0] port_taken;
    logic [SEQ_BITS+3:0] port_idle;
    logic [SEQ_BITS+3:0] port_next;
    beat_t               port_beat_next;
    logic                port_discard_next;
    logic                last_seq_valid_next;
    logic [SEQ_BITS-1:0] last_seq_next;

    assign {port_discard_taken, port_beat_taken} = port_step(1'b1, port_restart[layer], port_beat[layer],
                                                             port_discard[layer]);
    assign {port_discard_idle, port_beat_idle} = port_step(1'b0, port_restart[layer], port_beat[layer],
                                                           port_discard[layer]);
    assign header_taken = (port_beat[layer] == BEAT_HEADER) & !port_discard[layer] & !port_restart[layer];

    assign port_taken = {port_discard_taken, port_beat_taken, last_seq_valid[layer] | header_taken,
                         header_taken ? port_seq[layer] : last_seq_q[layer]};
    assign port_idle = {port_discard_idle, port_beat_idle, last_seq_valid[layer], last_seq_q[layer]};
    for (genvar b = 0; b < SEQ_BITS + 4; b++) begin : g_select
      dls_late_select u_select (
        .select    (port_take[layer]),
        .when_high (port_taken[b]),
        .when_low  (port_idle[b]),
        .y         (port_next[b])
      );
    end
    assign port_discard_next = port_next[SEQ_BITS+3];
    assign port_beat_next = beat_t'(port_next[SEQ_BITS+2:SEQ_BITS+1]);
    assign last_seq_valid_next = port_next[SEQ_BITS];
    assign last_seq_next = port_next[SEQ_BITS-1:0];

    // The summary from the pairing control is exact only when no beat is on
    // its way from the port and the last descriptor has reached the summary.
    // A header of the sequence taken last always fits, because that sequence
    // was already counted when its own header was let in. A beat that waited
    // with ready low is still on the port, so its sequence is known from the
    // cycle before. Both need a cycle without a take, so after a take no
    // header may follow at once.
    logic drained_idle;
    logic header_open_idle;

    assign drained_idle = !link_valid[layer] & !desc_valid_q[layer] & !pending_q[layer];
    assign header_open_idle = (drained_idle & (seq_count[layer] != 2'd2))
                            | (peek_valid_q[layer]
                               & (peek_restart_q[layer]
                                  | (last_seq_valid[layer] & (peek_seq_q[layer] == last_seq_q[layer]))
                                  | (drained_idle & ((peek_seq_q[layer] == seq_a[layer])
                                                     | (peek_seq_q[layer] == seq_b[layer])))));

    assign link_open_taken[layer] = layer_live[layer]
                                  & (port_discard_taken | (port_beat_taken != BEAT_HEADER));
    assign link_open_idle[layer] = layer_live[layer]
                                 & (port_discard_idle | (port_beat_idle != BEAT_HEADER) | header_open_idle);
    assign link_empty_only_taken[layer] = !port_discard_taken & (port_beat_taken == BEAT_CHROMA);
    assign link_empty_only_idle[layer] = !port_discard_idle & (port_beat_idle == BEAT_CHROMA);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_beat[layer] <= BEAT_HEADER;
        port_discard[layer] <= 1'b1;
        peek_valid_q[layer] <= 1'b0;
        last_seq_valid[layer] <= 1'b0;
      end else begin
        port_beat[layer] <= port_beat_next;
        port_discard[layer] <= port_discard_next;
        peek_valid_q[layer] <= port_valid[layer] & !port_take[layer];
        last_seq_valid[layer] <= last_seq_valid_next;
      end
    end

    always_ff @(posedge clk) begin
      peek_restart_q[layer] <= port_restart[layer];
      peek_seq_q[layer] <= port_seq[layer];
      last_seq_q[layer] <= last_seq_next;
    end
  end

  // A descriptor is missing from the busy slots until the cycle after its
  // desc_valid pulse, so a header is also checked against the header
  // registers. No new header can overwrite them before the next header check.
  for (genvar layer = 0; layer < 2; layer++) begin : g_check
    assign head_restart[layer] = link_beat[layer][RESTART_BIT];
    assign head_slot[layer] = link_beat[layer][HDR_SLOT_LSB +: SLOT_BITS];
    assign pending[layer] = desc_valid_q[layer] | pending_q[layer];

    assign slot_refused[layer] = ({1'b0, head_slot[layer]} >= (SLOT_BITS + 1)'(SLOTS))
                               | busy[layer][head_slot[layer]]
                               | (pending[layer] & (head_slot[layer] == hdr_slot[layer]));

    assign ram_read[layer] = read_valid_q & (read_layer_q == layer[0]);

    // The chroma word announces the descriptor as soon as it is at the head,
    // and stays there until a cycle without a fetch read lets it write.
    assign framed[layer] = link_valid[layer] & !discard[layer] & !head_restart[layer];
    assign header_take[layer] = framed[layer] & (beat[layer] == BEAT_HEADER);
    assign plane_beat[layer] = framed[layer] & (beat[layer] != BEAT_HEADER);
    assign plane_write[layer] = plane_beat[layer] & !refused[layer] & !ram_read[layer];
    assign plane_done[layer] = plane_beat[layer] & (refused[layer] | !ram_read[layer]);
    assign chroma_arrive[layer] = framed[layer] & (beat[layer] == BEAT_CHROMA) & !chroma_sent[layer];
    assign chroma_done[layer] = plane_done[layer] & (beat[layer] == BEAT_CHROMA);

    assign link_take[layer] = link_valid[layer] & (discard[layer] | head_restart[layer])
                            | header_take[layer]
                            | plane_done[layer];

    always_ff @(posedge clk) begin
      if (header_take[layer]) begin
        hdr_slot[layer] <= head_slot[layer];
        hdr_poc[layer] <= link_beat[layer][HDR_POC_LSB +: POC_BITS];
        hdr_seq[layer] <= link_beat[layer][HDR_SEQ_LSB +: SEQ_BITS];
        refused[layer] <= slot_refused[layer];
      end
    end
  end

  // framing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard <= 2'b11;
      beat[0] <= BEAT_HEADER;
      beat[1] <= BEAT_HEADER;
      chroma_sent <= 2'b00;
      desc_valid_q <= 2'b00;
      pending_q <= 2'b00;
      error_q <= 2'b00;
    end else begin
      desc_valid_q <= chroma_arrive & ~refused;
      error_q <= chroma_arrive & refused;
      pending_q <= desc_valid_q;
      chroma_sent <= (chroma_sent | chroma_arrive) & ~chroma_done;
      for (int layer = 0; layer < 2; layer++) begin
        if (link_take[layer]) begin
          if (discard[layer]) begin
            discard[layer] <= !head_restart[layer];
          end else if (head_restart[layer]) begin
            beat[layer] <= BEAT_HEADER;
          end else begin
            case (beat[layer])
              BEAT_HEADER: beat[layer] <= BEAT_LUMA;
              BEAT_LUMA:   beat[layer] <= BEAT_CHROMA;
              default:     beat[layer] <= BEAT_HEADER;
            endcase
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_take[0]) begin
      hdr_eos <= link_beat[0][HDR_EOS_BIT];
      hdr_meta <= link_beat[0][HDR_META_BIT];
    end
  end

  // slot RAMs
  logic [1:0]                 ram_enable;
  logic [1:0][SLOT_BITS:0]    ram_addr;
  logic [1:0][PLANE_BITS-1:0] ram_rdata;

  always_comb begin
    for (int layer = 0; layer < 2; layer++) begin
      ram_enable[layer] = ram_read[layer] | plane_write[layer];
      if (ram_read[layer]) begin
        ram_addr[layer] = read_addr_q;
      end else begin
        ram_addr[layer] = {hdr_slot[layer], beat[layer] == BEAT_CHROMA};
      end
    end
  end

  dls_sram_32x46 u_slot_ram_bl (
    .clk    (clk),
    .enable (ram_enable[0]),
    .write  (plane_write[0]),
    .addr   (ram_addr[0]),
    .wdata  (link_beat[0][PLANE_BITS-1:0]),
    .rdata  (ram_rdata[0])
  );

  dls_sram_32x46 u_slot_ram_el (
    .clk    (clk),
    .enable (ram_enable[1]),
    .write  (plane_write[1]),
    .addr   (ram_addr[1]),
    .wdata  (link_beat[1][PLANE_BITS-1:0]),
    .rdata  (ram_rdata[1])
  );

  assign plane_rsp_valid = rsp_valid_q;
  assign plane_rsp_data = ram_rdata[rsp_layer_q];

  // to the pairing control
  assign bl_desc_valid = desc_valid_q[0];
  assign bl_desc_slot = hdr_slot[0];
  assign bl_desc_poc = hdr_poc[0];
  assign bl_desc_seq = hdr_seq[0];
  assign bl_desc_eos = hdr_eos;
  assign bl_desc_meta = hdr_meta;
  assign el_desc_valid = desc_valid_q[1];
  assign el_desc_slot = hdr_slot[1];
  assign el_desc_poc = hdr_poc[1];
  assign el_desc_seq = hdr_seq[1];

  assign evt_bl_desc_error = error_q[0];
  assign evt_el_desc_error = error_q[1];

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

  // A checked descriptor never names a slot outside the table. The fetch
  // cannot read a chroma word that still waits for its write, because a
  // picture reaches the fetch at least seven cycles after its descriptor and
  // the fetch reads one RAM at most four times in a row.
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!desc_valid_q[0] | ({1'b0, hdr_slot[0]} < (SLOT_BITS + 1)'(SLOTS)));
      assert (!desc_valid_q[1] | ({1'b0, hdr_slot[1]} < (SLOT_BITS + 1)'(SLOTS)));
      assert (!(ram_read[0] & chroma_sent[0] & (read_addr_q == {hdr_slot[0], 1'b1})));
      assert (!(ram_read[1] & chroma_sent[1] & (read_addr_q == {hdr_slot[1], 1'b1})));
    end
  end

endmodule
