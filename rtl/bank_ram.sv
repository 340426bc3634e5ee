module bank_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic write_clk;
  logic read_clk;
  logic [63:0] macro_read_data;
  logic read_pending;

  clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  sram_1r1w_128x64_mask u_macro (
    .wclk(write_clk),
    .wen(write_enable),
    .waddr(write_address),
    .wdata(write_data),
    .wmask(write_mask),
    .rclk(read_clk),
    .ren(read_enable),
    .raddr(read_address),
    .rdata(macro_read_data)
  );

  // read data register right after the macro
  always_ff @(posedge clk) begin
    read_pending <= read_enable;
    if (read_pending) begin
      read_data <= macro_read_data;
    end
  end

endmodule
