// Shared sizes and field positions
package dls_pkg;

  // Picture slots per layer searched by the pairing control (10 to 16)
  parameter int SLOTS = 10;

  localparam int SLOT_BITS = 4;
  localparam int SEQ_BITS = 4;
  localparam int POC_BITS = 32;
  localparam int PLANE_BITS = 46;
  localparam int WIDTH_BITS = 11;
  localparam int HEIGHT_BITS = 12;
  localparam int TIMEOUT_BITS = 24;

  // Descriptor header fields
  localparam int HDR_POC_LSB = 0;
  localparam int HDR_SLOT_LSB = 32;
  localparam int HDR_SEQ_LSB = 36;
  localparam int HDR_EOS_BIT = 40;
  localparam int HDR_META_BIT = 41;

  // Plane word fields
  localparam int PLANE_PITCH_LSB = 40;

  // AXI IDs and line-buffer streams
  localparam int STREAM_BL = 0;
  localparam int STREAM_BC = 1;
  localparam int STREAM_RL = 2;
  localparam int STREAM_RC = 3;

  // Return word fields
  localparam int FREE_LAYER_BIT = 8;
  localparam int FREE_ALL_BIT = 9;
  localparam int FREE_DROP_BIT = 10;

  // Composer beat framing
  localparam int PIX_FRAME_START = 88;
  localparam int PIX_LINE_START = 89;
  localparam int PIX_LINE_END = 90;
  localparam int PIX_FRAME_END = 91;
  localparam int PIX_SLOT_LSB = 92;

  // Metadata packet length in data beats
  localparam int META_WORDS = 32;

endpackage
