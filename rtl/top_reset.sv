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

  // One stage here and a second in each unit beside the logic that it resets, so that no reset wire
  // reaches a unit's logic across the top within a cycle. Each partition's input register is its
  // second stage.
  always_ff @(posedge clk) begin
    core_reset <= !core_rst_sync_n;
    partition_rst_n <= {5{core_rst_sync_n}};
  end

  // cp_ready is a register that falls one cycle before the units' reset rises and rises once it has fallen
  assign report_enable = core_rst_sync_n && !core_reset;

  always_ff @(posedge clk) begin
    cp_ready <= report_enable;
  end

  assign ring_reset = !ring_rst_sync_n;

endmodule
