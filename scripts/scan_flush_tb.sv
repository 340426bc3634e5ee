`timescale 1ns / 1ps

module scan_flush_tb;

  `include "chains.svh"

  localparam int CHECKED = 128;

  function automatic int longest();
    int length = 0;
    foreach (LENGTH[chain]) begin
      length = LENGTH[chain] > length ? LENGTH[chain] : length;
    end
    return length;
  endfunction

  localparam int CYCLES = longest() + CHECKED;

  logic clk = 1'b1;
  logic scan_en = 1'b1;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire [SCAN_WIDTH-1:0] scan_out;

  always #5 clk = ~clk;

  // both clocks shift at 100 MHz, so the ring clock runs with clk
  `LEVEL dut (
    .clk(clk),
`ifdef RING_CLOCK
    .ring_clk(clk),
`endif
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bit pattern [CHAINS][CYCLES];
  int mismatches [CHAINS];

  // a bit driven on the falling edge of cycle n leaves the chain on cycle n + LENGTH
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int sent = cycle - LENGTH[chain];
        if (sent >= 0 && sent < CHECKED) begin
          automatic logic expected = pattern[chain][sent] ^ INVERTED[chain];
          if (scan_out[PORT[chain]] !== expected) begin
            if (mismatches[chain] < 4) begin
              $display("chain %0d: bit %0d came out as %b, expected %b", PORT[chain], sent, scan_out[PORT[chain]], expected);
            end
            mismatches[chain]++;
          end
        end
        pattern[chain][cycle] = 1'($urandom_range(1));
        scan_in[PORT[chain]] = pattern[chain][cycle];
      end
    end

    begin
      automatic int passed = 0;
      automatic int failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: %0d flops, %s, %0d of %0d bits wrong", PORT[chain], LENGTH[chain],
                 INVERTED[chain] ? "inverted" : "same", mismatches[chain], CHECKED);
        if (mismatches[chain] == 0) begin
          passed++;
        end else begin
          failed++;
        end
      end
      $display("shifted %0d cycles", CYCLES);
      $display("%0d passed, %0d failed", passed, failed);
      if (failed > 0) begin
        $error("%0d of %0d chains failed", failed, CHAINS);
      end
    end
    $finish;
  end

endmodule
