`timescale 1ns/1ps

module four_state_check_tb;

  localparam int CORE_RESET_CYCLES = 300;
  localparam int RING_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;
  localparam int TRAFFIC_CYCLES = 3000;

  // clocks
  real period_ns = 0.943;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    automatic int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #((period_ps / 2) * 1ps) clk = 1'b1;
      #((period_ps - period_ps / 2) * 1ps) clk = 1'b0;
    end
  end

  initial begin
    #1.7ns;
    forever #2.5ns ring_clk = ~ring_clk;
  end

  // inputs at rest: valids low, the payloads that only a valid qualifies left unknown
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [22:0]  scan_in = '0;
  logic         tri_valid = 1'b0;
  logic [127:0] tri_data = 'x;
  logic         axi_awready = 1'b0;
  logic         axi_wready = 1'b0;
  logic         axi_bvalid = 1'b0;
  logic [1:0]   axi_bresp = 'x;
  logic         cp_credit_valid = 1'b0;
  logic [7:0]   cp_credit_count = 'x;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = 'x;

  wire [22:0]   scan_out;
  wire          tri_ready;
  wire          axi_awvalid;
  wire [31:0]   axi_awaddr;
  wire [7:0]    axi_awlen;
  wire [2:0]    axi_awsize;
  wire [1:0]    axi_awburst;
  wire          axi_wvalid;
  wire [127:0]  axi_wdata;
  wire [15:0]   axi_wstrb;
  wire          axi_wlast;
  wire          axi_bready;
  wire          cp_ready;
  wire          cp_done_valid;
  wire [15:0]   cp_done_batch;
  wire          cp_done_error;
  wire          ring_out_valid;
  wire [47:0]   ring_out_data;

  binner dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tri_valid(tri_valid),
    .tri_ready(tri_ready),
    .tri_data(tri_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .cp_ready(cp_ready),
    .cp_done_valid(cp_done_valid),
    .cp_done_batch(cp_done_batch),
    .cp_done_error(cp_done_error),
    .cp_credit_valid(cp_credit_valid),
    .cp_credit_count(cp_credit_count),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // unknown outputs, judged at every falling edge from the first rising edge after the domain's reset
  bit core_armed = 1'b0;
  bit ring_armed = 1'b0;
  int core_cycle = 0;
  int unknowns = 0;
  int unknown_cycles [string];
  int first_unknown [string];
  int last_unknown [string];

  function automatic void unknown(string port, string clock, int cycle, logic [127:0] value, int width);
    string name = {port, " (", clock, ")"};
    unknowns++;
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      first_unknown[name] = cycle;
      $display("%s cycle %0d after reset: %s is %0h", clock, cycle, port, value & ((128'd1 << width) - 1));
    end
    unknown_cycles[name]++;
    last_unknown[name] = cycle;
  endfunction

  `define KNOWN(port) if ($isunknown(port)) unknown(`"port`", "clk", core_cycle, 128'(port), $bits(port));

  always @(negedge clk) begin
    if (core_armed) begin
      core_cycle++;
      `KNOWN(scan_out)
      `KNOWN(tri_ready)
      `KNOWN(axi_awvalid)
      `KNOWN(axi_awlen)
      `KNOWN(axi_awsize)
      `KNOWN(axi_awburst)
      `KNOWN(axi_wvalid)
      `KNOWN(axi_bready)
      `KNOWN(cp_ready)
      `KNOWN(cp_done_valid)
      `KNOWN(cp_done_batch)
      `KNOWN(cp_done_error)
      // the address, the beat and the ring packet are defined only while their valid is high
      if (axi_awvalid === 1'b1) begin
        `KNOWN(axi_awaddr)
      end
      if (axi_wvalid === 1'b1) begin
        `KNOWN(axi_wdata)
        `KNOWN(axi_wstrb)
        `KNOWN(axi_wlast)
      end
    end
  end

  int ring_cycle = 0;

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      ring_cycle++;
      if ($isunknown(ring_out_valid)) begin
        unknown("ring_out_valid", "ring_clk", ring_cycle, 128'(ring_out_valid), 1);
      end
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
        unknown("ring_out_data", "ring_clk", ring_cycle, 128'(ring_out_data), 48);
      end
    end
  end

  // write slave: every accepted burst gets an OKAY response after its last beat
  int bursts = 0;
  int beats = 0;
  int responses_due = 0;
  int responses = 0;

  always @(posedge clk) begin
    if (axi_awvalid === 1'b1 && axi_awready) begin
      bursts++;
    end
    if (axi_wvalid === 1'b1 && axi_wready) begin
      beats++;
      if (axi_wlast === 1'b1) begin
        responses_due++;
      end
    end
    if (axi_bvalid && axi_bready === 1'b1) begin
      responses++;
      responses_due--;
    end
  end

  always @(negedge clk) begin
    if (responses_due > 0) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= 2'b00;
    end else begin
      axi_bvalid <= 1'b0;
      axi_bresp <= 'x;
    end
  end

  // command processor: each reported batch takes one line here, which is returned a few cycles later
  int reports = 0;
  int credits_due = 0;
  int errors = 0;

  always @(posedge clk) begin
    if (cp_done_valid === 1'b1) begin
      if (cp_done_batch !== 16'(reports) || cp_done_error !== 1'b0) begin
        errors++;
        $display("report %0d: batch %0d, error %b", reports, cp_done_batch, cp_done_error);
      end
      reports++;
      credits_due++;
    end
    if (cp_credit_valid && cp_ready === 1'b1) begin
      credits_due--;
    end
  end

  always @(negedge clk) begin
    if (credits_due > 0 && !cp_credit_valid) begin
      cp_credit_valid <= 1'b1;
      cp_credit_count <= 8'd1;
    end else begin
      cp_credit_valid <= 1'b0;
      cp_credit_count <= 'x;
    end
  end

  // register ring: requests for this node and packets for nodes behind it
  int ring_responses = 0;
  int ring_passed = 0;
  logic [47:0] last_response;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (ring_out_data[47]) begin
        ring_responses++;
        last_response = ring_out_data;
      end else begin
        ring_passed++;
      end
    end
  end

  task automatic ring_send(logic write, logic [2:0] hops, logic [7:0] address, logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= {1'b0, write, 3'd0, hops, address, data};
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= 'x;
  endtask

  task automatic ring_access(logic write, logic [7:0] address, logic [31:0] data, output logic [31:0] value);
    automatic int earlier = ring_responses;
    ring_send(write, 3'd0, address, data);
    repeat (100) begin
      @(negedge ring_clk);
      if (ring_responses > earlier) break;
    end
    if (ring_responses == earlier || last_response[45:43] != 3'd0 || last_response[39:32] != address) begin
      $display("FOUR-STATE FAIL register 0x%02h: no OKAY response (last %h)", address, last_response);
      $fatal(1, "register access failed");
    end
    value = last_response[31:0];
  endtask

  // triangles in units of 1/16 pixel, each batch small enough for one line of memory
  typedef struct {
    int x0, y0, x1, y1, x2, y2;
    logic last;
  } triangle_t;

  triangle_t triangles [] = '{
    '{100, 100, 900, 100, 100, 900, 1'b0},
    '{0, 0, 5000, 0, 0, 5000, 1'b1},
    '{2000, 2000, 3000, 3000, 4000, 4000, 1'b0},
    '{-9000, 100, -8000, 100, -9000, 900, 1'b0},
    '{31000, 31000, 32767, 30000, 30000, 32767, 1'b1},
    '{10000, 3000, 14000, 3500, 9000, 6000, 1'b1}
  };

  int taken = 0;

  task automatic send_triangles();
    foreach (triangles[i]) begin
      @(negedge clk);
      tri_valid <= 1'b1;
      tri_data <= {3'b000, triangles[i].last, 16'(16'h0100 + i),
                   18'(triangles[i].y2), 18'(triangles[i].x2), 18'(triangles[i].y1),
                   18'(triangles[i].x1), 18'(triangles[i].y0), 18'(triangles[i].x0)};
      do @(posedge clk); while (tri_ready !== 1'b1);
      taken++;
      @(negedge clk);
      tri_valid <= 1'b0;
      tri_data <= 'x;
      repeat (i) @(negedge clk);
    end
  endtask

  int batches;

  initial begin
    automatic logic [31:0] value;
    automatic bit complete;

    batches = 0;
    foreach (triangles[i]) begin
      batches += triangles[i].last;
    end

    // both resets for their minimum length, from time 0 or after a few cycles out of reset
    if ($test$plusargs("after_run")) begin
      rst_n <= 1'b1;
      ring_rst_n <= 1'b1;
      repeat (8) @(negedge clk);
      rst_n <= 1'b0;
      ring_rst_n <= 1'b0;
      $display("resets after 8 cycles out of reset");
    end else begin
      $display("resets from time 0");
    end
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n <= 1'b1;
        @(posedge clk);
        core_armed = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n <= 1'b1;
        @(posedge ring_clk);
        ring_armed = 1'b1;
      end
    join

    repeat (IDLE_CYCLES) @(negedge clk);

    // traffic
    axi_awready <= 1'b1;
    axi_wready <= 1'b1;
    ring_access(1'b0, 8'h00, 32'h0, value);
    if (value != 32'h4249_0001) begin
      $display("FOUR-STATE FAIL NODE_ID reads %h", value);
      $fatal(1, "NODE_ID");
    end
    ring_access(1'b1, 8'h10, 32'h1, value);
    fork
      send_triangles();
      begin
        ring_send(1'b0, 3'd2, 8'h14, 32'h0);
        ring_send(1'b1, 3'd1, 8'h01, 32'h5a5a);
      end
    join
    repeat (TRAFFIC_CYCLES) begin
      @(negedge clk);
      if (reports == batches && responses_due == 0 && credits_due == 0) break;
    end
    ring_access(1'b0, 8'h14, 32'h0, value);
    repeat (100) @(negedge clk);

    $display("%0d core cycles and %0d ring cycles judged after reset", core_cycle, ring_cycle);
    foreach (unknown_cycles[name]) begin
      $display("unknown: %s in %0d cycles, from cycle %0d to %0d", name, unknown_cycles[name], first_unknown[name],
               last_unknown[name]);
    end
    $display("%0d triangles, %0d bursts, %0d beats, %0d responses, %0d batch reports, %0d passed packets",
             taken, bursts, beats, responses, reports, ring_passed);
    complete = taken == triangles.size() && reports == batches && bursts > 0 && bursts == responses
               && ring_passed == 2 && errors == 0 && value[15:0] == 16'(batches);
    if (!complete) begin
      $display("FOUR-STATE FAIL the traffic did not complete (STATUS 0x%08h)", value);
    end
    if (unknowns > 0) begin
      $display("FOUR-STATE FAIL %0d unknown output values", unknowns);
    end
    if (!complete || unknowns > 0) begin
      $fatal(1, "four-state check failed");
    end
    $display("FOUR-STATE PASS");
    $finish;
  end

  initial begin
    #50us;
    $display("FOUR-STATE FAIL watchdog at %0t", $time);
    $fatal(1, "watchdog");
  end

endmodule
