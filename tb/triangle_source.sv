`timescale 1ns/1ps

module triangle_source #(
  parameter int CAPACITY = 65536
) (
  input  logic         clk,
  input  logic         tri_ready,
  output logic         tri_valid = 1'b0,
  output logic [127:0] tri_data = '0
);

  logic [127:0] triangles [CAPACITY];
  longint       accept_cycle [CAPACITY];
  int           count = 0;
  int           next_index = 0;
  int           accepted = 0;
  bit           running = 1'b0;
  int           gap_percent = 0;
  int           longest_gap = 0;
  bit           scramble_reserved = 1'b0;
  int           gap_left = 0;
  longint       cycle = 0;

  task automatic load(string path, int lines);
    if (lines > CAPACITY) begin
      bench_pkg::bench_fail($sformatf("%s holds %0d triangles, more than the source takes", path, lines));
    end
    for (int i = 0; i < lines; i++) begin
      triangles[i] = bench_pkg::FILLER[127:0];
    end
    $readmemh(path, triangles, 0, lines - 1);
    for (int i = 0; i < lines; i++) begin
      if (triangles[i] == bench_pkg::FILLER[127:0]) begin
        bench_pkg::bench_fail($sformatf("%s: line %0d of %0d is missing or unreadable", path, i, lines));
      end
    end
    count = lines;
    restart();
  endtask

  task automatic restart();
    next_index = 0;
    accepted = 0;
    running = 1'b0;
  endtask

  function automatic bit finished();
    return accepted == count;
  endfunction

  // tri_data is only read at a transfer, so it carries junk between words, and the reserved bits may carry junk too
  task automatic offer(bit valid, int index);
    automatic logic [127:0] junk = {$urandom, $urandom, $urandom, $urandom};
    tri_valid <= valid;
    if (!valid) begin
      tri_data <= junk;
    end else if (scramble_reserved) begin
      tri_data <= {junk[127:125], triangles[index][124:0]};
    end else begin
      tri_data <= triangles[index];
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (tri_valid && tri_ready) begin
      accept_cycle[accepted] <= cycle;
      accepted <= accepted + 1;
      next_index <= next_index + 1;
    end

    // The front end may drop tri_valid in any cycle, so gaps are drawn whether or not the last word was taken.
    if (gap_left > 0) begin
      gap_left <= gap_left - 1;
      offer(1'b0, 0);
    end else if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      gap_left <= $urandom_range(longest_gap);
      offer(1'b0, 0);
    end else begin
      automatic int upcoming = next_index + ((tri_valid && tri_ready) ? 1 : 0);
      offer(running && upcoming < count, upcoming);
    end
  end

endmodule
