module top_reset (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       ring_rst_n,
  output logic       core_reset,
  output logic [4:0] partition_rst_n,
  output logic       cp_ready,
  output logic       report_enable,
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

  logic reset_early;

  // two stages for the top's logic and one for each partition, whose own input register makes the second
  always_ff @(posedge clk) begin
    reset_early <= !core_rst_sync_n;
    core_reset <= reset_early;
    partition_rst_n <= {5{core_rst_sync_n}};
  end

  // cp_ready is a register that falls one cycle before core_reset rises and rises once it has fallen
  assign report_enable = core_rst_sync_n && !reset_early;

  always_ff @(posedge clk) begin
    cp_ready <= report_enable;
  end

  assign ring_reset = !ring_rst_sync_n;

endmodule
