module ram_64x128 #(
  parameter bit WIDE_SHAPE = 1'b0
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [127:0] read_data
);

  logic ram_clk;
  logic [127:0] macro_read_data;
  logic read_pending;

  clock_gate u_gate (
    .clk(clk),
    .enable(write_enable | read_enable),
    .scan_en(scan_en),
    .gated_clk(ram_clk)
  );

  // two 64-bit halves, low half in u_low
  if (WIDE_SHAPE) begin : g_wide
    sram_1r1w_64x64_wide u_low (
      .clk(ram_clk),
      .wen(write_enable),
      .waddr(write_address),
      .wdata(write_data[63:0]),
      .ren(read_enable),
      .raddr(read_address),
      .rdata(macro_read_data[63:0])
    );
    sram_1r1w_64x64_wide u_high (
      .clk(ram_clk),
      .wen(write_enable),
      .waddr(write_address),
      .wdata(write_data[127:64]),
      .ren(read_enable),
      .raddr(read_address),
      .rdata(macro_read_data[127:64])
    );
  end else begin : g_square
    sram_1r1w_64x64 u_low (
      .clk(ram_clk),
      .wen(write_enable),
      .waddr(write_address),
      .wdata(write_data[63:0]),
      .ren(read_enable),
      .raddr(read_address),
      .rdata(macro_read_data[63:0])
    );
    sram_1r1w_64x64 u_high (
      .clk(ram_clk),
      .wen(write_enable),
      .waddr(write_address),
      .wdata(write_data[127:64]),
      .ren(read_enable),
      .raddr(read_address),
      .rdata(macro_read_data[127:64])
    );
  end

  // read data register right after the macros
  always_ff @(posedge clk) begin
    read_pending <= read_enable;
    if (read_pending) begin
      read_data <= macro_read_data;
    end
  end

endmodule
