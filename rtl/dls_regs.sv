// Register file. The AHB-Lite slave and the registers run on fab_clk, and the
// configuration reaches the core through a toggle handshake whose data sit
// in stable launch flops until the core has taken them. Counters and error
// events are collected in the core, and a second handshake runs without a
// break to copy a snapshot of them to the fabric. The slave never waits for
// the core, so reads show those copies.
module dls_regs
  import dls_pkg::*;
(
  input  logic                    fab_clk,
  input  logic                    fab_rst_n,
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,

  input  logic                    ahb_hsel,
  input  logic [11:0]             ahb_haddr,
  // HTRANS[0] (sequential or not) and HWDATA[31:28] map to nothing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic [31:0]             ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    ahb_hready,
  output logic                    ahb_hreadyout,
  output logic [31:0]             ahb_hrdata,
  output logic                    ahb_hresp,

  output logic                    cfg_enable,
  output logic                    cfg_enh_enable,
  output logic [3:0]              cfg_reorder_depth,
  output logic [WIDTH_BITS-1:0]   cfg_width,
  output logic [HEIGHT_BITS-1:0]  cfg_height,
  output logic [TIMEOUT_BITS-1:0] cfg_timeout,

  input  logic [1:0]              layer_live,
  input  logic                    evt_bl_desc_error,
  input  logic                    evt_el_desc_error,
  input  logic                    evt_meta_error,
  input  logic                    evt_axi_error,
  input  logic                    evt_picture,
  input  logic                    evt_repeat,
  input  logic                    evt_zero,
  input  logic                    evt_drop
);

  localparam logic [31:0] ID_VALUE = 32'h444C_5301;

  // Word offsets
  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_CTRL = 4'd1;
  localparam logic [3:0] REG_PIC_SIZE = 4'd2;
  localparam logic [3:0] REG_TIMEOUT = 4'd3;
  localparam logic [3:0] REG_STATUS = 4'd4;
  localparam logic [3:0] REG_ERRORS = 4'd5;
  localparam logic [3:0] REG_PICTURES = 4'd6;
  localparam logic [3:0] REG_REPEATS = 4'd7;
  localparam logic [3:0] REG_ZEROS = 4'd8;
  localparam logic [3:0] REG_DROPS = 4'd9;

  // Defaults
  localparam logic                    DEFAULT_ENH_ENABLE = 1'b1;
  localparam logic [WIDTH_BITS-1:0]   DEFAULT_WIDTH = 11'd1920;
  localparam logic [HEIGHT_BITS-1:0]  DEFAULT_HEIGHT = 12'd2160;
  localparam logic [TIMEOUT_BITS-1:0] DEFAULT_TIMEOUT = 24'd65536;

  typedef struct packed {
    logic                    enable;
    logic                    enh_enable;
    logic [3:0]              reorder_depth;
    logic [WIDTH_BITS-1:0]   width;
    logic [HEIGHT_BITS-1:0]  height;
    logic [TIMEOUT_BITS-1:0] timeout;
  } config_t;

  typedef struct packed {
    logic [1:0]  live;
    logic [3:0]  errors;
    logic [15:0] pictures;
    logic [15:0] repeats;
    logic [15:0] zeros;
    logic [15:0] drops;
  } status_t;

  // core reset seen from the fabric
  logic core_running;
  logic core_in_reset;

  // AHB address and data phase
  logic        transfer;
  logic        address_ok;
  logic        transfer_error;
  logic        transfer_ok;
  logic [3:0]  reg_index;
  logic        error_first;
  logic        write_ctrl;
  logic        write_size;
  logic        write_timeout;
  logic        write_errors;
  logic [31:0] read_value;
  logic        rdata_clk;

  // fabric registers
  logic                    ctrl_clk;
  logic                    size_clk;
  logic                    timeout_clk;
  logic                    ctrl_enable;
  logic                    ctrl_enh_enable;
  logic [3:0]              ctrl_reorder_depth;
  logic [WIDTH_BITS-1:0]   size_width;
  logic [HEIGHT_BITS-1:0]  size_height;
  logic [TIMEOUT_BITS-1:0] timeout_cycles;
  logic [3:0]              errors;
  logic [3:0]              errors_next;
  config_t                 register_view;

  // configuration crossing
  config_t launch_config;
  logic    launch_clk;
  logic    config_dirty;
  logic    config_launch;
  logic    config_req;
  logic    config_ack;
  logic    config_req_core;
  logic    config_ack_fab;
  logic    config_capture;
  logic    config_clk;

  // status crossing
  logic [15:0] pictures;
  logic [15:0] repeats;
  logic [15:0] zeros;
  logic [15:0] drops;
  logic [3:0]  error_events;
  logic [3:0]  error_pending;
  status_t     snapshot;
  logic        snapshot_clk;
  logic        status_launch;
  logic        status_req;
  logic        status_ack;
  logic        status_req_fab;
  logic        status_ack_core;
  logic        status_capture;
  logic [1:0]  live_copy;
  logic [15:0] pictures_copy;
  logic [15:0] repeats_copy;
  logic [15:0] zeros_copy;
  logic [15:0] drops_copy;
  logic        copy_clk;

  dls_sync u_core_reset_sync (
    .clk (fab_clk),
    .d   (core_rst_n),
    .q   (core_running)
  );

  assign core_in_reset = !core_running;

  // Address phase

  assign reg_index = ahb_haddr[5:2];
  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign address_ok = (ahb_haddr[11:6] == 6'd0) & (ahb_haddr[1:0] == 2'd0) & (reg_index <= REG_DROPS);
  assign transfer_error = transfer & (!address_ok | (ahb_hsize != 3'b010) | !fab_rst_n);
  assign transfer_ok = transfer & !transfer_error;

  // These flops take no reset. A transfer addressed while the fabric's
  // internal reset is asserted must still get its ERROR response, which a
  // flop held in that reset could not give. Each settles from the bus
  // inputs on the first clock edge, and the address check above already
  // refuses every transfer in reset.
  always_ff @(posedge fab_clk) begin
    error_first <= transfer_error;
    ahb_hreadyout <= !transfer_error;
    ahb_hresp <= transfer_error | error_first;
    write_ctrl <= transfer_ok & ahb_hwrite & (reg_index == REG_CTRL);
    write_size <= transfer_ok & ahb_hwrite & (reg_index == REG_PIC_SIZE);
    write_timeout <= transfer_ok & ahb_hwrite & (reg_index == REG_TIMEOUT);
    write_errors <= transfer_ok & ahb_hwrite & (reg_index == REG_ERRORS);
  end

  // Writable registers

  dls_clock_gate u_ctrl_gate (
    .clk       (fab_clk),
    .enable    (write_ctrl | !fab_rst_n),
    .scan_en   (scan_en),
    .gated_clk (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!fab_rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_enh_enable <= DEFAULT_ENH_ENABLE;
      ctrl_reorder_depth <= '0;
    end else begin
      ctrl_enable <= ahb_hwdata[0];
      ctrl_enh_enable <= ahb_hwdata[1];
      ctrl_reorder_depth <= ahb_hwdata[11:8];
    end
  end

  dls_clock_gate u_size_gate (
    .clk       (fab_clk),
    .enable    (write_size | !fab_rst_n),
    .scan_en   (scan_en),
    .gated_clk (size_clk)
  );

  always_ff @(posedge size_clk) begin
    if (!fab_rst_n) begin
      size_width <= DEFAULT_WIDTH;
      size_height <= DEFAULT_HEIGHT;
    end else begin
      size_width <= ahb_hwdata[WIDTH_BITS-1:0];
      size_height <= ahb_hwdata[16 +: HEIGHT_BITS];
    end
  end

  dls_clock_gate u_timeout_gate (
    .clk       (fab_clk),
    .enable    (write_timeout | !fab_rst_n),
    .scan_en   (scan_en),
    .gated_clk (timeout_clk)
  );

  always_ff @(posedge timeout_clk) begin
    if (!fab_rst_n) begin
      timeout_cycles <= DEFAULT_TIMEOUT;
    end else begin
      timeout_cycles <= ahb_hwdata[TIMEOUT_BITS-1:0];
    end
  end

  // Error bits
  //
  // A W1C write and a snapshot carrying the same error in one cycle leave
  // the bit set.
  always_comb begin
    errors_next = errors;
    if (write_errors) begin
      errors_next = errors_next & ~ahb_hwdata[3:0];
    end
    if (status_capture) begin
      errors_next = errors_next | snapshot.errors;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n || core_in_reset) begin
      errors <= '0;
    end else begin
      errors <= errors_next;
    end
  end

  // Read data
  //
  // Data are taken at the end of the address phase. A write finishing in
  // the same cycle is forwarded from HWDATA, so a read right behind a write
  // returns the new value.
  assign register_view.enable = write_ctrl ? ahb_hwdata[0] : ctrl_enable;
  assign register_view.enh_enable = write_ctrl ? ahb_hwdata[1] : ctrl_enh_enable;
  assign register_view.reorder_depth = write_ctrl ? ahb_hwdata[11:8] : ctrl_reorder_depth;
  assign register_view.width = write_size ? ahb_hwdata[WIDTH_BITS-1:0] : size_width;
  assign register_view.height = write_size ? ahb_hwdata[16 +: HEIGHT_BITS] : size_height;
  assign register_view.timeout = write_timeout ? ahb_hwdata[TIMEOUT_BITS-1:0] : timeout_cycles;

  always_comb begin
    read_value = '0;
    case (reg_index)
      REG_ID: begin
        read_value = ID_VALUE;
      end
      REG_CTRL: begin
        read_value[0] = register_view.enable;
        read_value[1] = register_view.enh_enable;
        read_value[11:8] = register_view.reorder_depth;
      end
      REG_PIC_SIZE: begin
        read_value[WIDTH_BITS-1:0] = register_view.width;
        read_value[16 +: HEIGHT_BITS] = register_view.height;
      end
      REG_TIMEOUT: begin
        read_value[TIMEOUT_BITS-1:0] = register_view.timeout;
      end
      REG_STATUS: begin
        read_value[0] = core_in_reset;
        read_value[2:1] = live_copy & {2{core_running}};
      end
      REG_ERRORS: begin
        read_value[3:0] = errors_next & {4{core_running}};
      end
      REG_PICTURES: begin
        read_value[15:0] = pictures_copy & {16{core_running}};
      end
      REG_REPEATS: begin
        read_value[15:0] = repeats_copy & {16{core_running}};
      end
      REG_ZEROS: begin
        read_value[15:0] = zeros_copy & {16{core_running}};
      end
      REG_DROPS: begin
        read_value[15:0] = drops_copy & {16{core_running}};
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  dls_clock_gate u_rdata_gate (
    .clk       (fab_clk),
    .enable    (transfer | !fab_rst_n),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!fab_rst_n) begin
      ahb_hrdata <= '0;
    end else begin
      ahb_hrdata <= (transfer_ok & !ahb_hwrite) ? read_value : '0;
    end
  end

  // Configuration crossing, fabric half
  //
  // The request toggle and the launch flops follow the core reset, not the
  // fabric reset, so a transfer in flight at a fabric reset still finishes
  // on stable data. The fabric reset only marks the defaults for sending,
  // and they cross while it is still asserted.
  assign config_launch = config_dirty & (config_req == config_ack_fab) & core_running;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n || core_in_reset) begin
      config_dirty <= 1'b1;
    end else begin
      config_dirty <= write_ctrl | write_size | write_timeout | (config_dirty & !config_launch);
    end
  end

  always_ff @(posedge fab_clk) begin
    if (core_in_reset) begin
      config_req <= 1'b0;
    end else if (config_launch) begin
      config_req <= !config_req;
    end
  end

  dls_sync u_config_ack_sync (
    .clk (fab_clk),
    .d   (config_ack),
    .q   (config_ack_fab)
  );

  dls_clock_gate u_launch_gate (
    .clk       (fab_clk),
    .enable    (config_launch),
    .scan_en   (scan_en),
    .gated_clk (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    launch_config.enable <= ctrl_enable;
    launch_config.enh_enable <= ctrl_enh_enable;
    launch_config.reorder_depth <= ctrl_reorder_depth;
    launch_config.width <= size_width;
    launch_config.height <= size_height;
    launch_config.timeout <= timeout_cycles;
  end

  // Configuration crossing, core half

  dls_sync u_config_req_sync (
    .clk (core_clk),
    .d   (config_req),
    .q   (config_req_core)
  );

  assign config_capture = config_req_core ^ config_ack;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      config_ack <= 1'b0;
    end else begin
      config_ack <= config_req_core;
    end
  end

  dls_clock_gate u_config_gate (
    .clk       (core_clk),
    .enable    (config_capture | !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  // ENABLE stays 0 from a core reset until the fabric has sent its values.
  always_ff @(posedge config_clk) begin
    if (!core_rst_n) begin
      cfg_enable <= 1'b0;
      cfg_enh_enable <= DEFAULT_ENH_ENABLE;
      cfg_reorder_depth <= '0;
      cfg_width <= DEFAULT_WIDTH;
      cfg_height <= DEFAULT_HEIGHT;
      cfg_timeout <= DEFAULT_TIMEOUT;
    end else begin
      cfg_enable <= launch_config.enable;
      cfg_enh_enable <= launch_config.enh_enable;
      cfg_reorder_depth <= launch_config.reorder_depth;
      cfg_width <= launch_config.width;
      cfg_height <= launch_config.height;
      cfg_timeout <= launch_config.timeout;
    end
  end

  // Status crossing, core half

  dls_regs_counter u_pictures (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .count_event (evt_picture),
    .count       (pictures)
  );

  dls_regs_counter u_repeats (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .count_event (evt_repeat),
    .count       (repeats)
  );

  dls_regs_counter u_zeros (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .count_event (evt_zero),
    .count       (zeros)
  );

  dls_regs_counter u_drops (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .count_event (evt_drop),
    .count       (drops)
  );

  assign error_events = {evt_axi_error, evt_meta_error, evt_el_desc_error, evt_bl_desc_error};

  dls_sync u_status_ack_sync (
    .clk (core_clk),
    .d   (status_ack),
    .q   (status_ack_core)
  );

  assign status_launch = core_rst_n & (status_req == status_ack_core);

  // Errors wait here until a snapshot takes them, so none is lost between
  // two snapshots.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_req <= 1'b0;
      error_pending <= '0;
    end else begin
      if (status_launch) begin
        status_req <= !status_req;
      end
      error_pending <= (status_launch ? 4'd0 : error_pending) | error_events;
    end
  end

  dls_clock_gate u_snapshot_gate (
    .clk       (core_clk),
    .enable    (status_launch),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  // The snapshot takes no reset, so a core reset never changes it under a
  // transfer that the fabric may still be sampling.
  always_ff @(posedge snapshot_clk) begin
    snapshot.live <= layer_live;
    snapshot.errors <= error_pending;
    snapshot.pictures <= pictures;
    snapshot.repeats <= repeats;
    snapshot.zeros <= zeros;
    snapshot.drops <= drops;
  end

  // Status crossing, fabric half
  //
  // The fabric half restarts while it sees the core in reset. The minimum
  // core reset covers the synchronizer delay, so both halves are idle when
  // the core comes out of reset.
  dls_sync u_status_req_sync (
    .clk (fab_clk),
    .d   (status_req),
    .q   (status_req_fab)
  );

  assign status_capture = core_running & (status_req_fab ^ status_ack);

  always_ff @(posedge fab_clk) begin
    if (core_in_reset) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_req_fab;
    end
  end

  dls_clock_gate u_copy_gate (
    .clk       (fab_clk),
    .enable    (status_capture | core_in_reset),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (core_in_reset) begin
      live_copy <= '0;
      pictures_copy <= '0;
      repeats_copy <= '0;
      zeros_copy <= '0;
      drops_copy <= '0;
    end else begin
      live_copy <= snapshot.live;
      pictures_copy <= snapshot.pictures;
      repeats_copy <= snapshot.repeats;
      zeros_copy <= snapshot.zeros;
      drops_copy <= snapshot.drops;
    end
  end

endmodule
