// Four-state run of dls_top: reset, then one picture whose partner never comes
module dls_fourstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dls_pkg::*;

  localparam real CORE_PERIOD = 1.25;
  localparam real FAB_PERIOD = 2.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FAB_RESET_CYCLES = 16;
  localparam int WATCHDOG_CYCLES = 4000;
  localparam int ERROR_LIMIT = 40;
  localparam int DRAM_LATENCY = 12;

  // register offsets
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_PIC_SIZE = 12'h008;
  localparam logic [11:0] REG_TIMEOUT = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_ERRORS = 12'h014;
  localparam logic [11:0] REG_PICTURES = 12'h018;
  localparam logic [11:0] REG_REPEATS = 12'h01C;
  localparam logic [11:0] REG_ZEROS = 12'h020;
  localparam logic [11:0] REG_DROPS = 12'h024;

  // the picture
  localparam int WIDTH = 16;
  localparam int HEIGHT = 4;
  localparam int TIMEOUT = 100;
  localparam int BEATS = WIDTH * HEIGHT;
  localparam logic [3:0] BASE_SLOT = 4'd3;
  localparam logic [31:0] BASE_POC = 32'd0;
  localparam logic [3:0] BASE_SEQ = 4'd0;
  localparam logic [5:0] PITCH = 6'd1;
  localparam logic [39:0] LUMA_BASE = 40'h01_0000_0124;
  localparam logic [39:0] CHROMA_BASE = 40'h01_0002_0238;

  // A fault makes the run fail on purpose: no_core_reset, no_fab_reset or
  // x_arready.
  string fault = "none";

  // clocks
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(FAB_PERIOD / 2) fab_clk = !fab_clk;

  int core_cycle;
  int fab_cycle;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge fab_clk) begin
    fab_cycle <= fab_cycle + 1;
  end

  // resets, each held for its minimum length and released between edges
  logic core_rst_n;
  logic fab_rst_n;

  initial begin
    void'($value$plusargs("fault=%s", fault));
    core_rst_n = fault == "no_core_reset";
    fab_rst_n = fault == "no_fab_reset";
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (FAB_RESET_CYCLES) @(posedge fab_clk);
        @(negedge fab_clk);
        fab_rst_n = 1'b1;
      end
    join
  end

  // design
  logic [1:0]   dec_valid = 2'b00;
  logic [1:0]   dec_restart = 2'b00;
  logic [63:0]  dec_data [2] = '{64'd0, 64'd0};
  logic         dec_bl_ready;
  logic         dec_el_ready;
  logic         dec_free_valid;
  logic         dec_free_ready = 1'b1;
  logic [31:0]  dec_free_data;
  logic         meta_in_valid = 1'b0;
  logic         meta_in_ready;
  logic [63:0]  meta_in_data = '0;
  logic         meta_in_last = 1'b0;
  logic         meta_in_restart = 1'b0;
  logic         pix_valid;
  logic         pix_ready = 1'b1;
  logic [95:0]  pix_data;
  logic         meta_out_valid;
  logic         meta_out_ready = 1'b1;
  logic [63:0]  meta_out_data;
  logic         meta_out_last;
  logic         axi_arvalid;
  logic         axi_arready = 1'b1;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [3:0]   axi_rid = '0;
  logic [255:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [575:0] xbus_in = '0;
  logic [575:0] xbus_out;
  logic [15:0]  scan_out;

  // HREADY is held high because the slave never inserts wait states and
  // this run makes no erroneous transfer.
  dls_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out),
    .dec_bl_valid    (dec_valid[0]),
    .dec_bl_ready    (dec_bl_ready),
    .dec_bl_data     (dec_data[0]),
    .dec_bl_restart  (dec_restart[0]),
    .dec_el_valid    (dec_valid[1]),
    .dec_el_ready    (dec_el_ready),
    .dec_el_data     (dec_data[1]),
    .dec_el_restart  (dec_restart[1]),
    .dec_free_valid  (dec_free_valid),
    .dec_free_ready  (dec_free_ready),
    .dec_free_data   (dec_free_data),
    .meta_in_valid   (meta_in_valid),
    .meta_in_ready   (meta_in_ready),
    .meta_in_data    (meta_in_data),
    .meta_in_last    (meta_in_last),
    .meta_in_restart (meta_in_restart),
    .pix_valid       (pix_valid),
    .pix_ready       (pix_ready),
    .pix_data        (pix_data),
    .meta_out_valid  (meta_out_valid),
    .meta_out_ready  (meta_out_ready),
    .meta_out_data   (meta_out_data),
    .meta_out_last   (meta_out_last),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .xbus_in         (xbus_in),
    .xbus_out        (xbus_out)
  );

  // failures
  int errors;

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("FOURSTATE error: %s", text);
    end
  endfunction

  // Unknown outputs
  //
  // Each output is reported when it turns unknown, with the clock cycle
  // counted from time 0, and every unknown cycle is counted.
  localparam int OUTPUTS = 20;

  bit [OUTPUTS-1:0] was_unknown;
  int unknown_cycles;
  int checked_core_cycles;
  int checked_fab_cycles;

  function automatic void check_known(int index, string name, logic [63:0] value, string clock, int cycle);
    if ($isunknown(value)) begin
      unknown_cycles++;
      if (!was_unknown[index]) begin
        fail($sformatf("%s unknown (%h) at %s cycle %0d, %0t", name, value, clock, cycle, $realtime));
      end
      was_unknown[index] = 1'b1;
    end else begin
      was_unknown[index] = 1'b0;
    end
  endfunction

  always @(posedge core_clk) begin
    if (core_cycle >= CORE_RESET_CYCLES) begin
      checked_core_cycles++;
      check_known(0, "scan_out", 64'(scan_out), "core", core_cycle);
      check_known(1, "dec_bl_ready", 64'(dec_bl_ready), "core", core_cycle);
      check_known(2, "dec_el_ready", 64'(dec_el_ready), "core", core_cycle);
      check_known(3, "meta_in_ready", 64'(meta_in_ready), "core", core_cycle);
      check_known(4, "axi_rready", 64'(axi_rready), "core", core_cycle);
      check_known(5, "dec_free_valid", 64'(dec_free_valid), "core", core_cycle);
      check_known(6, "pix_valid", 64'(pix_valid), "core", core_cycle);
      check_known(7, "meta_out_valid", 64'(meta_out_valid), "core", core_cycle);
      check_known(8, "meta_out_last", 64'(meta_out_last), "core", core_cycle);
      check_known(9, "axi_arvalid", 64'(axi_arvalid), "core", core_cycle);
      if (axi_arvalid === 1'b1) begin
        check_known(10, "axi_arid", 64'(axi_arid), "core", core_cycle);
        check_known(11, "axi_araddr", 64'(axi_araddr), "core", core_cycle);
        check_known(12, "axi_arlen", 64'(axi_arlen), "core", core_cycle);
        check_known(13, "axi_arsize", 64'(axi_arsize), "core", core_cycle);
        check_known(14, "axi_arburst", 64'(axi_arburst), "core", core_cycle);
      end
      if (dec_free_valid === 1'b1) begin
        check_known(15, "dec_free_data", 64'(dec_free_data), "core", core_cycle);
      end
      if (pix_valid === 1'b1) begin
        check_known(16, "pix_data framing", 64'(pix_data[PIX_FRAME_END:PIX_FRAME_START]), "core", core_cycle);
        check_known(17, "pix_data slot", 64'(pix_data[PIX_SLOT_LSB +: SLOT_BITS]), "core", core_cycle);
      end
    end
  end

  always @(posedge fab_clk) begin
    if (fab_cycle >= FAB_RESET_CYCLES) begin
      checked_fab_cycles++;
      check_known(18, "ahb_hreadyout", 64'(ahb_hreadyout), "fab", fab_cycle);
      check_known(19, "ahb_hresp", 64'(ahb_hresp), "fab", fab_cycle);
    end
  end

  // DRAM contents, a known value for every byte address
  function automatic logic [7:0] dram_byte(logic [39:0] address);
    return address[7:0] ^ {address[11:8], address[15:12]} ^ address[23:16] ^ 8'h5A;
  endfunction

  function automatic logic [255:0] dram_word(logic [39:0] address);
    logic [255:0] word;
    for (int lane = 0; lane < 32; lane++) begin
      word[8 * lane +: 8] = dram_byte(address + 40'(lane));
    end
    return word;
  endfunction

  // AXI4 slave, one burst at a time in issue order. Icarus has no queues
  // of structs, so a burst is queued as {id, address, length}.
  typedef struct packed {
    logic [3:0]  id;
    logic [39:0] address;
    logic [7:0]  length;
  } burst_t;

  logic [$bits(burst_t)-1:0] burst_queue [$];
  int burst_due [$];
  burst_t burst;
  int burst_beat;
  bit burst_active;
  int ar_count [4];
  int r_beats;

  always @(posedge core_clk) begin
    if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
      if ($isunknown({axi_arid, axi_araddr, axi_arlen})) begin
        fail($sformatf("AR accepted with unknown id, address or length at core cycle %0d", core_cycle));
      end else begin
        ar_count[axi_arid[1:0]]++;
        if (axi_arid >= 4'd2) begin
          fail($sformatf("residual burst: AR id %0d address %h length %0d at core cycle %0d",
                         axi_arid, axi_araddr, axi_arlen, core_cycle));
        end
        if (axi_arsize !== 3'd5 || axi_arburst !== 2'd1) begin
          fail($sformatf("AR size %0d burst %0d at core cycle %0d", axi_arsize, axi_arburst, core_cycle));
        end
        burst_queue.push_back({axi_arid, axi_araddr, axi_arlen});
        burst_due.push_back(core_cycle + DRAM_LATENCY);
      end
    end

    if (axi_rvalid && axi_rready === 1'b1) begin
      r_beats++;
      if (burst_beat == int'(burst.length)) begin
        burst_active = 1'b0;
      end else begin
        burst_beat++;
      end
    end

    if (!burst_active && burst_queue.size() > 0 && burst_due[0] <= core_cycle) begin
      burst = burst_queue.pop_front();
      void'(burst_due.pop_front());
      burst_beat = 0;
      burst_active = 1'b1;
    end

    axi_rvalid <= burst_active;
    if (burst_active) begin
      axi_rid <= burst.id;
      axi_rdata <= dram_word(burst.address + 40'(32 * burst_beat));
      axi_rlast <= burst_beat == int'(burst.length);
    end else begin
      axi_rid <= '0;
      axi_rdata <= '0;
      axi_rlast <= 1'b0;
    end
  end

  // Composer: every beat of the picture against the DRAM contents
  function automatic logic [9:0] base_sample(logic [39:0] address);
    logic [15:0] container;
    container = {dram_byte(address + 40'd1), dram_byte(address)};
    return container[15:6];
  endfunction

  function automatic logic [95:0] expected_beat(int index);
    int line;
    int pair;
    logic [39:0] luma;
    logic [39:0] chroma;
    logic [95:0] beat;
    line = index / WIDTH;
    pair = index % WIDTH;
    luma = LUMA_BASE + 40'(line * 256 * PITCH + 4 * pair);
    chroma = CHROMA_BASE + 40'((line / 2) * 256 * PITCH + 4 * pair);
    beat = '0;
    beat[9:0] = base_sample(luma);
    beat[19:10] = base_sample(luma + 40'd2);
    beat[29:20] = base_sample(chroma);
    beat[39:30] = base_sample(chroma + 40'd2);
    beat[PIX_FRAME_START] = index == 0;
    beat[PIX_LINE_START] = pair == 0;
    beat[PIX_LINE_END] = pair == WIDTH - 1;
    beat[PIX_FRAME_END] = index == BEATS - 1;
    beat[PIX_SLOT_LSB +: SLOT_BITS] = BASE_SLOT;
    return beat;
  endfunction

  int beats_seen;
  int frame_start_cycle = -1;
  int frame_end_cycle = -1;

  always @(posedge core_clk) begin
    if (pix_valid === 1'b1 && pix_ready) begin
      if (beats_seen >= BEATS) begin
        fail($sformatf("beat %0d after the frame end at core cycle %0d: %h", beats_seen, core_cycle, pix_data));
      end else begin
        logic [95:0] expected;
        expected = expected_beat(beats_seen);
        if (pix_data !== expected) begin
          fail($sformatf("beat %0d at core cycle %0d: %h, expected %h", beats_seen, core_cycle, pix_data, expected));
        end
      end
      if (beats_seen == 0) begin
        frame_start_cycle = core_cycle;
      end
      if (beats_seen == BEATS - 1) begin
        frame_end_cycle = core_cycle;
      end
      beats_seen++;
    end
  end

  // slot returns
  logic [31:0] returns [$];

  always @(posedge core_clk) begin
    if (dec_free_valid === 1'b1 && dec_free_ready) begin
      returns.push_back(dec_free_data);
    end
  end

  // AHB-Lite master
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= 1'b1;
    @(posedge fab_clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= value;
    @(posedge fab_clk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail($sformatf("write of %h to %h: HREADYOUT %b HRESP %b", value, address, ahb_hreadyout, ahb_hresp));
    end
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= 1'b0;
    @(posedge fab_clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    @(posedge fab_clk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail($sformatf("read of %s: HREADYOUT %b HRESP %b", name, ahb_hreadyout, ahb_hresp));
    end
    if (ahb_hrdata !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, ahb_hrdata, expected));
    end
  endtask

  // descriptor and metadata links
  task automatic send_beat(input int layer, input logic [63:0] data, input logic restart);
    dec_valid[layer] <= 1'b1;
    dec_data[layer] <= data;
    dec_restart[layer] <= restart;
    do begin
      @(posedge core_clk);
    end while ((layer ? dec_el_ready : dec_bl_ready) !== 1'b1);
    dec_valid[layer] <= 1'b0;
    dec_data[layer] <= '0;
    dec_restart[layer] <= 1'b0;
  endtask

  task automatic send_meta_restart();
    meta_in_valid <= 1'b1;
    meta_in_restart <= 1'b1;
    do begin
      @(posedge core_clk);
    end while (meta_in_ready !== 1'b1);
    meta_in_valid <= 1'b0;
    meta_in_restart <= 1'b0;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // scenario
  string step = "reset";
  int descriptor_cycle;
  logic [63:0] header;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if ($test$plusargs("vcd")) begin
      string vcd_file;
      void'($value$plusargs("vcd=%s", vcd_file));
      $dumpfile(vcd_file);
      $dumpvars(0, dls_fourstate_tb);
    end

    wait (core_cycle > CORE_RESET_CYCLES + 4 && fab_cycle > FAB_RESET_CYCLES + 4);
    if (fault == "x_arready") begin
      axi_arready = 1'bx;
    end

    step = "register writes";
    @(posedge fab_clk);
    ahb_write(REG_PIC_SIZE, 32'(HEIGHT) << 16 | 32'(WIDTH));
    ahb_write(REG_TIMEOUT, 32'(TIMEOUT));
    ahb_write(REG_CTRL, 32'h0000_0003);
    ahb_expect(REG_CTRL, 32'h0000_0003, "CTRL");
    ahb_expect(REG_PIC_SIZE, 32'(HEIGHT) << 16 | 32'(WIDTH), "PIC_SIZE");

    step = "return-all words";
    wait (returns.size() >= 2);
    if (returns[0] !== 32'h0000_0200 || returns[1] !== 32'h0000_0300) begin
      fail($sformatf("return-all words %h %h, expected 00000200 00000300", returns[0], returns[1]));
    end
    $display("core cycle %0d: return-all words taken", core_cycle);

    step = "restart beats";
    @(posedge core_clk);
    fork
      send_beat(0, 64'd0, 1'b1);
      send_beat(1, 64'd0, 1'b1);
      send_meta_restart();
    join

    // Wait for the configuration to reach the core.
    wait_core(80);

    step = "base descriptor";
    header = '0;
    header[HDR_POC_LSB +: POC_BITS] = BASE_POC;
    header[HDR_SLOT_LSB +: SLOT_BITS] = BASE_SLOT;
    header[HDR_SEQ_LSB +: SEQ_BITS] = BASE_SEQ;
    send_beat(0, header, 1'b0);
    send_beat(0, {18'd0, PITCH, LUMA_BASE}, 1'b0);
    send_beat(0, {18'd0, PITCH, CHROMA_BASE}, 1'b0);
    descriptor_cycle = core_cycle;
    $display("core cycle %0d: base descriptor for slot %0d taken, partner withheld", core_cycle, BASE_SLOT);

    step = "picture";
    wait (beats_seen >= BEATS);

    $display("core cycle %0d: frame start, core cycle %0d: frame end", frame_start_cycle, frame_end_cycle);

    step = "base slot return";
    wait (returns.size() >= 3);
    $display("core cycle %0d: return word %h", core_cycle, returns[2]);

    // Counters reach the fabric within 64 core cycles.
    step = "counters";
    wait_core(100);
    @(posedge fab_clk);
    ahb_expect(REG_STATUS, 32'h0000_0006, "STATUS");
    ahb_expect(REG_ERRORS, 32'h0000_0000, "ERRORS");
    ahb_expect(REG_PICTURES, 32'h0000_0001, "PICTURES");
    ahb_expect(REG_REPEATS, 32'h0000_0000, "REPEATS");
    ahb_expect(REG_ZEROS, 32'h0000_0001, "ZEROS");
    ahb_expect(REG_DROPS, 32'h0000_0000, "DROPS");

    step = "done";
    report_verdict();
  end

  initial begin
    wait (core_cycle >= WATCHDOG_CYCLES || errors >= ERROR_LIMIT);
    fail($sformatf("stopped at core cycle %0d, at step: %s", core_cycle, step));
    report_verdict();
  end

  // verdict
  function automatic void report_verdict();
    if (step == "done") begin
      if (returns.size() != 3 || returns[2] !== {28'd0, BASE_SLOT}) begin
        fail($sformatf("%0d return words, the third %h, expected only the base slot %0d", returns.size(),
                       returns.size() > 2 ? returns[2] : 32'hx, BASE_SLOT));
      end
      if (frame_start_cycle - descriptor_cycle < TIMEOUT) begin
        fail($sformatf("frame start %0d cycles after the descriptor, before the timeout of %0d",
                       frame_start_cycle - descriptor_cycle, TIMEOUT));
      end
      if (ar_count[STREAM_BL] == 0 || ar_count[STREAM_BC] == 0) begin
        fail("no base luma or chroma burst was issued");
      end
    end
    if (checked_core_cycles == 0 || checked_fab_cycles == 0) begin
      fail("no cycle was checked");
    end

    $display("FOURSTATE %s: %0d core and %0d fabric cycles checked, %0d unknown output cycles, %0d of %0d beats, AR per id %0d %0d %0d %0d, %0d errors",
             errors == 0 ? "PASS" : "FAIL", checked_core_cycles, checked_fab_cycles, unknown_cycles,
             beats_seen, BEATS, ar_count[0], ar_count[1], ar_count[2], ar_count[3], errors);
    $finish;
  endfunction

endmodule
