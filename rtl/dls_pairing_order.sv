// Presentation order of two pictures of one layer
module dls_pairing_order
  import dls_pkg::*;
(
  input  logic [SEQ_BITS-1:0] a_seq,
  input  logic [POC_BITS-1:0] a_key,
  input  logic [SEQ_BITS-1:0] b_seq,
  input  logic [POC_BITS-1:0] b_key,
  output logic                a_first
);

  logic [SEQ_BITS-1:0] distance;
  logic                a_older;

  assign distance = b_seq - a_seq;

  // Two sequences eight apart are older in neither direction. The one with
  // the lower number is taken as older so that every pair still has an order.
  assign a_older = ((distance != '0) & !distance[SEQ_BITS-1])
                 | ((distance == 4'd8) & !a_seq[SEQ_BITS-1]);

  // The keys are order counts with the sign bit inverted, so an unsigned
  // compare gives the signed order.
  assign a_first = a_older | ((a_seq == b_seq) & (a_key <= b_key));

endmodule
