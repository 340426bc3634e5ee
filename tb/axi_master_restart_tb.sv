`timescale 1ns/1ps

module axi_master_restart_tb;

  import binner_pkg::*;

  localparam logic [23:0] OLD_BASE = 24'h001234;
  localparam logic [15:0] OLD_SIZE = 16'd80;
  localparam logic [23:0] NEW_BASE = 24'h004000;
  localparam logic [15:0] NEW_SIZE = 16'd65;
  localparam int FIRST_OFFSET = -3;
  localparam int LAST_OFFSET = 3;
  localparam int LINES = 5;
  localparam int NEW_LINES = 2;
  localparam int RESET_CYCLES = 300;
  localparam int SETTLE_LIMIT = 300;

  logic clk = 1'b0;
  longint cycle = 0;

  always #0.5ns clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // stimulus, changed at the falling edge
  logic reset = 1'b1;
  logic [23:0] ring_base = OLD_BASE;
  logic [15:0] ring_size = OLD_SIZE;
  logic ring_restart = 1'b0;
  logic line_push = 1'b0;
  logic [6:0] stage_write_pointer = '0;
  logic axi_awready = 1'b1;

  logic line_taken;
  logic batch_done;
  logic response_error;
  logic line_space;
  logic [6:0] stage_read_pointer;
  logic stage_read;
  logic [5:0] stage_read_address;
  logic axi_awvalid;
  logic [AXI_ADDR_WIDTH-1:0] axi_awaddr;
  logic axi_wvalid;
  logic [AXI_DATA_WIDTH-1:0] axi_wdata;
  logic [AXI_DATA_WIDTH/8-1:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid;
  logic axi_bready;
  logic cp_done_valid;
  logic [BATCH_NUMBER_WIDTH-1:0] cp_done_batch;
  logic cp_done_error;

  // every line has one real beat, the lower word of the first beat
  top_axi_master dut (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .report_enable       (1'b1),
    .ring_base           (ring_base),
    .ring_size           (ring_size),
    .ring_restart        (ring_restart),
    .credit_available    (1'b1),
    .line_taken          (line_taken),
    .batch_done          (batch_done),
    .response_error      (response_error),
    .batches_reported    ('0),
    .line_push           (line_push),
    .line_last_beat      (4'd0),
    .line_half           (1'b1),
    .line_batch_end      (1'b1),
    .line_space          (line_space),
    .stage_write_pointer (stage_write_pointer),
    .stage_read_pointer  (stage_read_pointer),
    .stage_read          (stage_read),
    .stage_read_address  (stage_read_address),
    .stage_read_data     ({AXI_DATA_WIDTH/8{8'h5a}}),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (1'b1),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_wlast           (axi_wlast),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (2'b00),
    .cp_done_valid       (cp_done_valid),
    .cp_done_batch       (cp_done_batch),
    .cp_done_error       (cp_done_error)
  );

  // write responses, one per last beat
  logic [3:0] responses_pending = '0;

  assign axi_bvalid = responses_pending != '0;

  always @(posedge clk) begin
    if (reset) begin
      responses_pending <= '0;
    end else begin
      responses_pending <= responses_pending + 4'(axi_wvalid && axi_wlast) - 4'(axi_bvalid && axi_bready);
    end
  end

  // address checks
  int offset;
  bit stalled;
  bit case_failed;
  bit restarted;
  longint restart_cycle;
  longint raised_cycle;
  bit address_open;
  bit taken_before;
  bit line_expected;
  int lines_pushed;
  int addresses;
  int old_lines;
  int new_lines;
  bit [1:0] restart_with_line_waiting = '0;

  function automatic string offset_name(int value);
    return value > 0 ? $sformatf("+%0d", value) : $sformatf("%0d", value);
  endfunction

  function automatic void fail(string text);
    string mode = "high";
    if (stalled) begin
      mode = "stalled";
    end
    $display("FAIL offset %s, awready %s, %s", offset_name(offset), mode, text);
    case_failed = 1'b1;
  endfunction

  always @(posedge clk) begin
    automatic bit handshake = axi_awvalid && axi_awready;
    automatic bit old;
    automatic logic [31:0] expected;

    if (reset) begin
      case_failed = 1'b0;
      restarted = 1'b0;
      address_open = 1'b0;
      taken_before = 1'b0;
      line_expected = 1'b0;
      lines_pushed = 0;
      addresses = 0;
      old_lines = 0;
      new_lines = 0;
    end else begin
      if (line_taken !== line_expected) begin
        fail($sformatf("cycle %0d: line_taken %b, expected %b", cycle, line_taken, line_expected));
      end

      // restart with a line waiting and the address channel idle
      if (ring_restart) begin
        restarted = 1'b1;
        restart_cycle = cycle;
        if (!axi_awvalid && lines_pushed > addresses && !taken_before) begin
          restart_with_line_waiting[stalled] = 1'b1;
        end
      end

      if (axi_awvalid && !address_open) begin
        raised_cycle = cycle;
      end

      old = !restarted || raised_cycle <= restart_cycle;
      if (handshake) begin
        if (old) begin
          expected = {OLD_BASE, 8'h00} + 32'(old_lines % OLD_SIZE) * 256;
        end else begin
          expected = {NEW_BASE, 8'h00} + 32'(new_lines % NEW_SIZE) * 256;
        end
        if (axi_awaddr !== expected) begin
          fail($sformatf("cycle %0d: address %08h, expected %08h (%s ring line %0d, raised in cycle %0d, restart in cycle %0d)",
                         cycle, axi_awaddr, expected, old ? "old" : "new", old ? old_lines : new_lines, raised_cycle,
                         restarted ? restart_cycle : -1));
        end
        if (old) begin
          old_lines++;
        end else begin
          new_lines++;
        end
        addresses++;
      end

      // an old address taken from the restart cycle on takes no line of the new ring
      line_expected = handshake && !(old && restarted && cycle >= restart_cycle);
      address_open = axi_awvalid && !axi_awready;
      taken_before = handshake;
      lines_pushed += int'(line_push);
    end
  end

  // two lines on the old ring, the swept line pushed at step 0 and waiting from step 1, the restart at
  // step 1 + offset, then two lines for the new ring
  task automatic run_case();
    automatic int restart_at = 1 + offset;
    automatic int settle = 0;

    @(negedge clk);
    reset = 1'b1;
    ring_base = OLD_BASE;
    ring_size = OLD_SIZE;
    ring_restart = 1'b0;
    line_push = 1'b0;
    stage_write_pointer = '0;
    axi_awready = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    reset = 1'b0;
    repeat (20) @(negedge clk);

    for (int step = -24; step <= 30; step++) begin
      stage_write_pointer = stage_write_pointer + 7'(line_push);
      line_push = step == -24 || step == -14 || step == 0 || step == 14 || step == 24;
      ring_restart = step == restart_at;
      axi_awready = !(stalled && step >= restart_at - 2 && step <= restart_at + 3);
      if (step == restart_at + 1) begin
        ring_base = NEW_BASE;
        ring_size = NEW_SIZE;
      end
      @(negedge clk);
    end
    stage_write_pointer = stage_write_pointer + 7'(line_push);
    line_push = 1'b0;
    ring_restart = 1'b0;
    axi_awready = 1'b1;

    while ((addresses < LINES || responses_pending != '0 || axi_wvalid) && settle < SETTLE_LIMIT) begin
      @(negedge clk);
      settle++;
    end
    if (addresses != LINES || old_lines + new_lines != LINES) begin
      fail($sformatf("cycle %0d: %0d of %0d burst addresses taken", cycle, addresses, LINES));
    end
    if (new_lines < NEW_LINES) begin
      fail($sformatf("cycle %0d: %0d addresses on the new ring, expected at least %0d", cycle, new_lines, NEW_LINES));
    end
  endtask

  int cases = 0;
  int failed_cases = 0;

  initial begin
    for (int mode = 0; mode < 2; mode++) begin
      for (int value = FIRST_OFFSET; value <= LAST_OFFSET; value++) begin
        offset = value;
        stalled = mode[0];
        run_case();
        cases++;
        failed_cases += int'(case_failed);
      end
    end

    // a sweep that never restarts with a line waiting and axi_awvalid low has not tested the hazard
    if (restart_with_line_waiting != 2'b11) begin
      $display("AXI RESTART FAIL the sweep never restarted the ring with a line waiting and axi_awvalid low");
      $fatal(1, "restart test failed");
    end
    if (failed_cases != 0 || cases != 2 * (LAST_OFFSET - FIRST_OFFSET + 1)) begin
      $display("AXI RESTART FAIL %0d of %0d offsets", failed_cases, cases);
      $fatal(1, "restart test failed");
    end
    $display("AXI RESTART PASS");
    $finish;
  end

  initial begin
    #200us;
    $display("AXI RESTART FAIL watchdog at cycle %0d", cycle);
    $fatal(1, "restart test failed");
  end

endmodule
