module top_reset (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       ring_rst_n,
  output logic       core_reset,
  output logic [4:0] partition_rst_n,
  output logic       cp_ready,
  output logic       ring_reset
);

  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  synchronizer u_core_sync (
    .clk(clk),
    .d(rst_n),
    .q(core_rst_sync_n)
  );

  synchronizer u_ring_sync (
    .clk(ring_clk),
    .d(ring_rst_n),
    .q(ring_rst_sync_n)
  );

  // one stage for the top and one for each partition, all of the same depth
  always_ff @(posedge clk) begin
    core_reset <= !core_rst_sync_n;
    partition_rst_n <= {5{core_rst_sync_n}};
  end

  // falls with the synchronizer, one cycle before core_reset rises
  assign cp_ready = core_rst_sync_n && !core_reset;

  assign ring_reset = !ring_rst_sync_n;

endmodule
