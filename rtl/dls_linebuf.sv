// The eight line-buffer macros and their write queues. Every stream owns two
// macros and writes the even word of a pair to the first and the odd word to
// the second, both at the pair's address. An aligner read always gets its
// macro in its own cycle, and fetch writes wait in a queue per stream until
// the macro is free. A pair is committed to the aligner once both of its words
// are in the SRAMs, in the order the pairs were written.
module dls_linebuf
  import dls_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              wr_valid,
  output logic [3:0]        wr_ready,
  input  logic [1:0]        wr_stream,
  input  logic [7:0]        wr_addr,
  input  logic [255:0]      wr_data,
  output logic [3:0]        commit,
  input  logic [7:0]        rd_en,
  input  logic [7:0][7:0]   rd_addr,
  output logic [7:0][127:0] rd_data
);

  logic [3:0]        push;
  logic [7:0]        write;
  logic [7:0][7:0]   write_addr;
  logic [7:0][127:0] write_data;
  logic [7:0]        macro_enable;
  logic [7:0][7:0]   macro_addr;

  for (genvar s = 0; s < 4; s++) begin : gen_push
    assign push[s] = wr_valid && wr_ready[s] && (wr_stream == s[1:0]);
  end

  // base queues
  dls_linebuf_queue u_bl_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push[STREAM_BL]),
    .push_pair  (wr_addr),
    .push_data  (wr_data),
    .read_busy  (rd_en[1:0]),
    .write      (write[1:0]),
    .write_addr (write_addr[1:0]),
    .write_data (write_data[1:0]),
    .ready      (wr_ready[STREAM_BL]),
    .commit     (commit[STREAM_BL])
  );

  dls_linebuf_queue u_bc_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push[STREAM_BC]),
    .push_pair  (wr_addr),
    .push_data  (wr_data),
    .read_busy  (rd_en[3:2]),
    .write      (write[3:2]),
    .write_addr (write_addr[3:2]),
    .write_data (write_data[3:2]),
    .ready      (wr_ready[STREAM_BC]),
    .commit     (commit[STREAM_BC])
  );

  // residual queues
  dls_linebuf_queue u_rl_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push[STREAM_RL]),
    .push_pair  (wr_addr),
    .push_data  (wr_data),
    .read_busy  (rd_en[5:4]),
    .write      (write[5:4]),
    .write_addr (write_addr[5:4]),
    .write_data (write_data[5:4]),
    .ready      (wr_ready[STREAM_RL]),
    .commit     (commit[STREAM_RL])
  );

  dls_linebuf_queue u_rc_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push[STREAM_RC]),
    .push_pair  (wr_addr),
    .push_data  (wr_data),
    .read_busy  (rd_en[7:6]),
    .write      (write[7:6]),
    .write_addr (write_addr[7:6]),
    .write_data (write_data[7:6]),
    .ready      (wr_ready[STREAM_RC]),
    .commit     (commit[STREAM_RC])
  );

  // read priority
  for (genvar m = 0; m < 8; m++) begin : gen_port
    assign macro_enable[m] = rd_en[m] || write[m];
    assign macro_addr[m] = rd_en[m] ? rd_addr[m] : write_addr[m];
  end

  // macros
  dls_sram_256x128 u_bl0 (
    .clk    (clk),
    .enable (macro_enable[0]),
    .write  (write[0]),
    .addr   (macro_addr[0]),
    .wdata  (write_data[0]),
    .rdata  (rd_data[0])
  );

  dls_sram_256x128 u_bl1 (
    .clk    (clk),
    .enable (macro_enable[1]),
    .write  (write[1]),
    .addr   (macro_addr[1]),
    .wdata  (write_data[1]),
    .rdata  (rd_data[1])
  );

  dls_sram_256x128 u_bc0 (
    .clk    (clk),
    .enable (macro_enable[2]),
    .write  (write[2]),
    .addr   (macro_addr[2]),
    .wdata  (write_data[2]),
    .rdata  (rd_data[2])
  );

  dls_sram_256x128 u_bc1 (
    .clk    (clk),
    .enable (macro_enable[3]),
    .write  (write[3]),
    .addr   (macro_addr[3]),
    .wdata  (write_data[3]),
    .rdata  (rd_data[3])
  );

  dls_sram_256x128 u_rl0 (
    .clk    (clk),
    .enable (macro_enable[4]),
    .write  (write[4]),
    .addr   (macro_addr[4]),
    .wdata  (write_data[4]),
    .rdata  (rd_data[4])
  );

  dls_sram_256x128 u_rl1 (
    .clk    (clk),
    .enable (macro_enable[5]),
    .write  (write[5]),
    .addr   (macro_addr[5]),
    .wdata  (write_data[5]),
    .rdata  (rd_data[5])
  );

  dls_sram_256x128 u_rc0 (
    .clk    (clk),
    .enable (macro_enable[6]),
    .write  (write[6]),
    .addr   (macro_addr[6]),
    .wdata  (write_data[6]),
    .rdata  (rd_data[6])
  );

  dls_sram_256x128 u_rc1 (
    .clk    (clk),
    .enable (macro_enable[7]),
    .write  (write[7]),
    .addr   (macro_addr[7]),
    .wdata  (write_data[7]),
    .rdata  (rd_data[7])
  );

endmodule
