`timescale 1ns/1ps

module header_monitor (
  input  logic clk,
  input  logic reset,
  input  logic records_phase,
  input  logic header_valid,
  input  logic header_last,
  input  logic header_take
);

  import bench_pkg::*;

  // A header beat waits here only for room in the staging FIFO or the line queue. Beat 0 also waits for the
  // records of the batch before, so only the beats after a taken one are counted.
  bit later_beat = 1'b0;

  always @(posedge clk) begin
    if (reset !== 1'b0) begin
      later_beat = 1'b0;
    end else begin
      if (header_valid && !records_phase && !header_take && later_beat) begin
        if (header_last) begin
          header_stalled_last++;
        end else begin
          header_stalled_middle++;
        end
      end
      if (header_take) later_beat = !header_last;
    end
  end

endmodule

bind top_packer header_monitor u_header_monitor (
  .clk(clk),
  .reset(reset),
  .records_phase(records_phase),
  .header_valid(header_valid),
  .header_last(header_last),
  .header_take(header_take)
);
