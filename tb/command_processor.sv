`timescale 1ns/1ps

module command_processor (
  input  logic        clk,
  input  logic        cp_ready,
  input  logic        cp_done_valid,
  input  logic [15:0] cp_done_batch,
  output logic        cp_credit_valid = 1'b0,
  output logic [7:0]  cp_credit_count = 8'd0
);

  // return settings
  int      delay_min = 0;
  int      delay_max = 0;
  int      largest_group = 255;
  bit      holding = 1'b0;
  bit      returning = 1'b1;

  longint  cycle = 0;
  longint  lines_returned = 0;

  typedef struct {
    int     lines;
    longint due;
  } owed_t;
  owed_t   owed [$];

  // Credits are returned in groups of random size, so a batch's lines may span several transfers.
  task automatic forget();
    owed.delete();
  endtask

  task automatic add_credit(int lines, longint due);
    owed.push_back('{lines, due});
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (cp_done_valid && binner_tb.board.active) begin
      automatic int batch = int'(cp_done_batch);
      if (!binner_tb.board.lines_of_batch.exists(batch)) begin
        bench_pkg::bench_fail($sformatf("the command processor has no end word for batch %0d at cycle %0d", batch, cycle));
      end
      owed.push_back('{binner_tb.board.lines_of_batch[batch], cycle + delay_min + $urandom_range(delay_max - delay_min)});
    end

    if (cp_credit_valid && cp_ready) begin
      lines_returned <= lines_returned + cp_credit_count;
    end

    // a credit once offered is held until it is taken
    if (!(cp_credit_valid && !cp_ready)) begin
      if (cp_credit_valid && cp_ready && owed.size() > 0) begin
        owed[0].lines -= int'(cp_credit_count);
        if (owed[0].lines <= 0) void'(owed.pop_front());
      end
      if (returning && !holding && owed.size() > 0 && owed[0].due <= cycle) begin
        automatic int group = 1 + $urandom_range((owed[0].lines < largest_group ? owed[0].lines : largest_group) - 1);
        cp_credit_valid <= 1'b1;
        cp_credit_count <= 8'(group);
      end else begin
        cp_credit_valid <= 1'b0;
        cp_credit_count <= 8'($urandom);
      end
    end
  end

endmodule
