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

  logic                            reset;
  logic                            enable;
  logic                            cull_back;
  logic                            front_cw;
  logic                            unused_scan;

  logic                            head_valid;
  logic [TRI_END_OF_BATCH:0]       head_data;
  logic                            head_take;
  logic                            advance;
  logic                            packet_valid;
  packet_t                         packet;
  logic [PRIM_ID_WIDTH-1:0]        packet_prim_id;

  // reset and static configuration, registered at the pins
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
    enable <= cfg_enable;
    cull_back <= cfg_cull_back;
    front_cw <= cfg_front_cw;
  end

  // scan chains are stitched after synthesis
  assign scan_out = '0;
  assign unused_scan = ^scan_in;

  setup_fifo u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .reset(reset),
    .scan_en(scan_en),
    .enable(enable),
    .tri_valid(tri_valid),
    .tri_ready(tri_ready),
    .tri_data(tri_data),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_take(head_take)
  );

  setup_pipeline u_pipeline (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .cull_back(cull_back),
    .front_cw(front_cw),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_take(head_take),
    .advance(advance),
    .packet_valid(packet_valid),
    .packet(packet),
    .packet_prim_id(packet_prim_id)
  );

  setup_output u_output (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .packet_valid(packet_valid),
    .packet(packet),
    .packet_prim_id(packet_prim_id),
    .advance(advance),
    .pkt_valid(pkt_valid),
    .pkt_data(pkt_data),
    .pkt_credit(pkt_credit),
    .prim_valid(prim_valid),
    .prim_id(prim_id),
    .prim_last(prim_last),
    .prim_credit(prim_credit)
  );

endmodule
