module setup_partition
  import binner_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out,

  // static configuration
  input  logic                     cfg_enable,
  input  logic                     cfg_cull_back,
  input  logic                     cfg_front_cw,

  // triangles from the geometry front end
  input  logic                     tri_valid,
  output logic                     tri_ready,
  input  logic [TRI_WIDTH-1:0]     tri_data,

  // setup packets to the bin partitions
  output logic                     pkt_valid,
  output logic [PKT_WIDTH-1:0]     pkt_data,
  input  logic [PARTITIONS-1:0]    pkt_credit,

  // primitive IDs to the batch header logic
  output logic                     prim_valid,
  output logic [PRIM_ID_WIDTH-1:0] prim_id,
  output logic                     prim_last,
  input  logic                     prim_credit
);

endmodule
