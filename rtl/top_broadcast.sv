module top_broadcast
  import binner_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // configuration
  input  logic                  control_enable,
  input  logic                  control_cull_back,
  input  logic                  control_front_cw,
  output logic                  cfg_enable,
  output logic                  cfg_cull_back,
  output logic                  cfg_front_cw,

  // packets
  input  logic                  setup_pkt_valid,
  input  logic [PKT_WIDTH-1:0]  setup_pkt_data,
  output logic                  pkt_valid,
  output logic [PKT_WIDTH-1:0]  pkt_data,

  // packet credits
  input  logic [PARTITIONS-1:0] bin_pkt_credit,
  output logic [PARTITIONS-1:0] setup_pkt_credit
);

  // reset copy beside this unit's logic
  logic unit_reset;

  always_ff @(posedge clk) begin
    unit_reset <= reset;
  end

  logic packet_clk;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      cfg_enable <= 1'b0;
      cfg_cull_back <= 1'b0;
      cfg_front_cw <= 1'b0;
      pkt_valid <= 1'b0;
      setup_pkt_credit <= '0;
    end else begin
      cfg_enable <= control_enable;
      cfg_cull_back <= control_cull_back;
      cfg_front_cw <= control_front_cw;
      pkt_valid <= setup_pkt_valid;
      setup_pkt_credit <= bin_pkt_credit;
    end
  end

  clock_gate u_packet_gate (
    .clk(clk),
    .enable(setup_pkt_valid),
    .scan_en(scan_en),
    .gated_clk(packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    pkt_data <= setup_pkt_data;
  end

endmodule
