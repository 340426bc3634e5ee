module top_beat_slice #(
  parameter int WIDTH = 130
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_take,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take
);

  // reset copy beside this unit's logic
  logic unit_reset;

  always_ff @(posedge clk) begin
    unit_reset <= reset;
  end

  // two entries, so the slice passes one beat a cycle with registered data on both sides
  logic             main_valid;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             main_load;
  logic             spare_load;
  logic             main_clk;
  logic             spare_clk;

  assign in_take = !spare_valid;
  assign main_load = in_valid && in_take && (!main_valid || out_take);
  assign spare_load = in_valid && in_take && main_valid && !out_take;

  clock_gate u_main_gate (
    .clk(clk),
    .enable(main_load || (spare_valid && out_take)),
    .scan_en(scan_en),
    .gated_clk(main_clk)
  );

  clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .scan_en(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      main_valid <= main_load || spare_valid || (main_valid && !out_take);
      spare_valid <= spare_load || (spare_valid && !out_take);
    end
  end

  assign out_valid = main_valid;

endmodule
