// Descriptor ingest for the base and enhancement layers.
// Each port feeds a skid buffer, and a framing step takes the header, luma
// and chroma beats of a descriptor from it and checks the header against the
// slots and sequences that the pairing control holds. The plane words go into
// the layer's slot RAM at {slot, plane}, where fetch reads take priority, and
// the header fields go to the pairing control the cycle after the chroma word.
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

  // port skid buffers
  logic [1:0]                link_valid;
  logic [1:0]                link_take;
  logic [1:0][BEAT_BITS-1:0] link_beat;

  dls_ingest_skid #(
    .WIDTH (BEAT_BITS)
  ) u_bl_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (layer_live[0]),
    .in_valid  (dec_bl_valid),
    .in_ready  (dec_bl_ready),
    .in_data   ({dec_bl_restart, dec_bl_data[PLANE_BITS-1:0]}),
    .out_valid (link_valid[0]),
    .out_ready (link_take[0]),
    .out_data  (link_beat[0])
  );

  dls_ingest_skid #(
    .WIDTH (BEAT_BITS)
  ) u_el_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (layer_live[1]),
    .in_valid  (dec_el_valid),
    .in_ready  (dec_el_ready),
    .in_data   ({dec_el_restart, dec_el_data[PLANE_BITS-1:0]}),
    .out_valid (link_valid[1]),
    .out_ready (link_take[1]),
    .out_data  (link_beat[1])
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

  // framing state
  beat_t                     beat [2];
  logic [1:0]                discard;
  logic [1:0]                refused;
  logic [1:0][SLOT_BITS-1:0] hdr_slot;
  logic [1:0][POC_BITS-1:0]  hdr_poc;
  logic [1:0][SEQ_BITS-1:0]  hdr_seq;
  logic [1:0]                hdr_eos;
  logic                      hdr_meta;
  logic [1:0]                desc_valid_q;
  logic [1:0]                pending_q;
  logic [1:0]                error_q;

  // head beat checks
  logic [1:0]                head_restart;
  logic [1:0][SLOT_BITS-1:0] head_slot;
  logic [1:0][SEQ_BITS-1:0]  head_seq;
  logic [1:0]                pending;
  logic [1:0]                seq_known;
  logic [1:0]                two_held;
  logic [1:0]                seq_hold;
  logic [1:0]                slot_refused;
  logic [1:0]                ram_read;
  logic [1:0]                framed;
  logic [1:0]                header_take;
  logic [1:0]                chroma_take;
  logic [1:0]                plane_write;

  // A descriptor is still missing from the pairing state for two cycles
  // after its desc_valid pulse (busy one cycle, the sequence summary two), so
  // its slot and sequence are checked from the header registers then. No new
  // header can overwrite them before the next header check.
  for (genvar layer = 0; layer < 2; layer++) begin : g_check
    assign head_restart[layer] = link_beat[layer][RESTART_BIT];
    assign head_slot[layer] = link_beat[layer][HDR_SLOT_LSB +: SLOT_BITS];
    assign head_seq[layer] = link_beat[layer][HDR_SEQ_LSB +: SEQ_BITS];
    assign pending[layer] = desc_valid_q[layer] | pending_q[layer];

    assign seq_known[layer] = ((seq_count[layer] != 2'd0) & (head_seq[layer] == seq_a[layer]))
                            | ((seq_count[layer] == 2'd2) & (head_seq[layer] == seq_b[layer]))
                            | (pending[layer] & (head_seq[layer] == hdr_seq[layer]));
    assign two_held[layer] = (seq_count[layer] == 2'd2)
                           | ((seq_count[layer] == 2'd1) & pending[layer] & (hdr_seq[layer] != seq_a[layer]));
    assign seq_hold[layer] = two_held[layer] & !seq_known[layer];

    assign slot_refused[layer] = ({1'b0, head_slot[layer]} >= (SLOT_BITS + 1)'(SLOTS))
                               | busy[layer][head_slot[layer]]
                               | (pending[layer] & (head_slot[layer] == hdr_slot[layer]));

    assign ram_read[layer] = read_valid_q & (read_layer_q == layer[0]);

    assign framed[layer] = link_valid[layer] & !discard[layer] & !head_restart[layer];
    assign header_take[layer] = framed[layer] & (beat[layer] == BEAT_HEADER) & !seq_hold[layer];
    assign plane_write[layer] = framed[layer] & (beat[layer] != BEAT_HEADER) & !refused[layer] & !ram_read[layer];
    assign chroma_take[layer] = framed[layer] & (beat[layer] == BEAT_CHROMA) & (refused[layer] | !ram_read[layer]);

    assign link_take[layer] = link_valid[layer] & (discard[layer] | head_restart[layer])
                            | header_take[layer]
                            | plane_write[layer]
                            | (framed[layer] & (beat[layer] != BEAT_HEADER) & refused[layer]);

    always_ff @(posedge clk) begin
      if (header_take[layer]) begin
        hdr_slot[layer] <= head_slot[layer];
        hdr_poc[layer] <= link_beat[layer][HDR_POC_LSB +: POC_BITS];
        hdr_seq[layer] <= head_seq[layer];
        hdr_eos[layer] <= link_beat[layer][HDR_EOS_BIT];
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
      desc_valid_q <= 2'b00;
      pending_q <= 2'b00;
      error_q <= 2'b00;
    end else begin
      desc_valid_q <= chroma_take & ~refused;
      error_q <= chroma_take & refused;
      pending_q <= desc_valid_q;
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
  assign bl_desc_eos = hdr_eos[0];
  assign bl_desc_meta = hdr_meta;
  assign el_desc_valid = desc_valid_q[1];
  assign el_desc_slot = hdr_slot[1];
  assign el_desc_poc = hdr_poc[1];
  assign el_desc_seq = hdr_seq[1];

  assign evt_bl_desc_error = error_q[0];
  assign evt_el_desc_error = error_q[1];

  // a checked descriptor never names a slot outside the table
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!desc_valid_q[0] | ({1'b0, hdr_slot[0]} < (SLOT_BITS + 1)'(SLOTS)));
      assert (!desc_valid_q[1] | ({1'b0, hdr_slot[1]} < (SLOT_BITS + 1)'(SLOTS)));
    end
  end

endmodule
