module binner
  import binner_pkg::*;
(
  // clocks, resets and scan
  input  logic                          clk,
  input  logic                          ring_clk,
  input  logic                          rst_n,
  input  logic                          ring_rst_n,
  input  logic                          scan_en,
  input  logic [22:0]                   scan_in,
  output logic [22:0]                   scan_out,

  // triangles
  input  logic                          tri_valid,
  output logic                          tri_ready,
  input  logic [TRI_WIDTH-1:0]          tri_data,

  // AXI4 write master
  output logic                          axi_awvalid,
  input  logic                          axi_awready,
  output logic [AXI_ADDR_WIDTH-1:0]     axi_awaddr,
  output logic [7:0]                    axi_awlen,
  output logic [2:0]                    axi_awsize,
  output logic [1:0]                    axi_awburst,
  output logic                          axi_wvalid,
  input  logic                          axi_wready,
  output logic [AXI_DATA_WIDTH-1:0]     axi_wdata,
  output logic [AXI_DATA_WIDTH/8-1:0]   axi_wstrb,
  output logic                          axi_wlast,
  input  logic                          axi_bvalid,
  output logic                          axi_bready,
  input  logic [1:0]                    axi_bresp,

  // command processor sideband
  output logic                          cp_ready,
  output logic                          cp_done_valid,
  output logic [BATCH_NUMBER_WIDTH-1:0] cp_done_batch,
  output logic                          cp_done_error,
  input  logic                          cp_credit_valid,
  input  logic [CREDIT_COUNT_WIDTH-1:0] cp_credit_count,

  // register ring
  input  logic                          ring_in_valid,
  input  logic [RING_WIDTH-1:0]         ring_in_data,
  output logic                          ring_out_valid,
  output logic [RING_WIDTH-1:0]         ring_out_data
);

endmodule
