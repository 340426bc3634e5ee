module bin_partition
  import binner_pkg::*;
#(
  parameter int BINS_PER_CYCLE = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,

  input  logic [1:0]           partition_index,

  // setup packets
  input  logic                 pkt_valid,
  input  logic [PKT_WIDTH-1:0] pkt_data,
  output logic                 pkt_credit,

  // record stream to the top merge
  output logic                 rec_valid,
  output logic [REC_WIDTH-1:0] rec_data,
  input  logic                 rec_credit
);

endmodule
