`timescale 1ns/1ps

module binner_tb;

  import bench_pkg::*;

  // clocks
  real    period_ns = 0.943;
  longint cycle = 0;
  logic   clk = 1'b0;
  logic   ring_clk = 1'b0;

  initial begin
    automatic int period_ps;
    automatic int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(high_ps * 1ps) clk = 1'b1;
      #((period_ps - high_ps) * 1ps) clk = 1'b0;
    end
  end

  // The ring clock starts off the core clock's grid, so its edges sweep through the core cycle.
  initial begin
    #1.7ns;
    forever #2.5ns ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // resets, low from time 0
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // design under test
  logic         tri_valid;
  logic         tri_ready;
  logic [127:0] tri_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         cp_ready;
  logic         cp_done_valid;
  logic [15:0]  cp_done_batch;
  logic         cp_done_error;
  logic         cp_credit_valid;
  logic [7:0]   cp_credit_count;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [22:0]  scan_out;

  binner dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (1'b0),
    .scan_in         (23'd0),
    .scan_out        (scan_out),
    .tri_valid       (tri_valid),
    .tri_ready       (tri_ready),
    .tri_data        (tri_data),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .cp_ready        (cp_ready),
    .cp_done_valid   (cp_done_valid),
    .cp_done_batch   (cp_done_batch),
    .cp_done_error   (cp_done_error),
    .cp_credit_valid (cp_credit_valid),
    .cp_credit_count (cp_credit_count),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  // models around it
  triangle_source source (
    .clk       (clk),
    .tri_ready (tri_ready),
    .tri_valid (tri_valid),
    .tri_data  (tri_data)
  );

  axi_slave slave (
    .clk         (clk),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp)
  );

  scoreboard board (
    .clk           (clk),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .cp_done_valid (cp_done_valid),
    .cp_done_batch (cp_done_batch),
    .cp_done_error (cp_done_error)
  );

  command_processor processor (
    .clk             (clk),
    .cp_ready        (cp_ready),
    .cp_done_valid   (cp_done_valid),
    .cp_done_batch   (cp_done_batch),
    .cp_credit_valid (cp_credit_valid),
    .cp_credit_count (cp_credit_count)
  );

  ring_controller ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  protocol_checker protocol (
    .clk             (clk),
    .rst_n           (rst_n),
    .tri_valid       (tri_valid),
    .tri_ready       (tri_ready),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .cp_ready        (cp_ready),
    .cp_done_valid   (cp_done_valid),
    .cp_done_batch   (cp_done_batch),
    .cp_done_error   (cp_done_error),
    .cp_credit_valid (cp_credit_valid),
    .cp_credit_count (cp_credit_count)
  );

  // the merge's one word a cycle is 500 beats per 1000 cycles, with room for a lost cycle at either end of the window
  localparam int RECORD_BEATS_PER_KCYCLE = 490;

  // case in use
  string       case_name = "";
  string       case_files [5] = '{"config.hex", "counts.hex", "triangles.hex", "beats.hex", "done.hex"};
  logic [31:0] case_config [3];
  logic [31:0] case_counts [4];
  int          case_triangles = 0;
  int          case_beats = 0;
  int          case_batches = 0;
  int          case_phase = -1;
  logic [31:0] control_value = 0;
  logic [31:0] base_value = 0;
  logic [31:0] size_value = MINIMUM_RING_LINES;

  // The sequence acts on falling edges alone, so that the models and the design see each change at the next rising edge.
  task automatic clocks(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ring_clocks(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic between_edges();
    @(negedge clk);
  endtask

  task automatic load_case(string name);
    automatic string folder = {"tests/cases/", name};
    case_name = name;
    foreach (case_config[i]) case_config[i] = FILLER[31:0];
    foreach (case_counts[i]) case_counts[i] = FILLER[31:0];
    foreach (case_files[i]) require_file({folder, "/", case_files[i]});
    $readmemh({folder, "/config.hex"}, case_config);
    $readmemh({folder, "/counts.hex"}, case_counts);
    foreach (case_config[i]) if (case_config[i] == FILLER[31:0]) bench_fail({folder, "/config.hex is short"});
    for (int i = 0; i < 3; i++) if (case_counts[i] == FILLER[31:0]) bench_fail({folder, "/counts.hex is short"});
    case_triangles = int'(case_counts[0]);
    case_beats = int'(case_counts[1]);
    case_batches = int'(case_counts[2]);
    case_phase = case_counts[3] == FILLER[31:0] ? -1 : int'(case_counts[3]);
    if (case_triangles == 0 || case_beats == 0 || case_batches == 0) bench_fail({folder, " holds an empty case"});
    source.load({folder, "/triangles.hex"}, case_triangles);
    board.load(folder, case_beats, case_batches);
    control_value = case_config[0];
    base_value = case_config[1];
    size_value = case_config[2];
    $display("case %s: %0d triangles, %0d beats, %0d batches, CONTROL 0x%08h, RING_BASE 0x%08h, RING_SIZE %0d",
             name, case_triangles, case_beats, case_batches, control_value, base_value, size_value);
  endtask

  // register access over the ring
  task automatic write_register(logic [7:0] address, logic [31:0] value, logic [2:0] expected = OKAY);
    automatic logic [2:0] status;
    automatic logic [31:0] data;
    if (address == CONTROL && value[0]) protocol.intake_allowed = 1'b1;
    ring.access(1'b1, address, value, status, data);
    if (status != expected) begin
      bench_fail($sformatf("write of 0x%08h to register 0x%02h answered %s, %s was due", value, address,
                           status_name(status), status_name(expected)));
    end
    if (address == CONTROL && !value[0] && status == OKAY) protocol.intake_allowed = 1'b0;
    if ((address == RING_BASE || address == RING_SIZE) && status == OKAY) begin
      protocol.reset_credits(address == RING_SIZE ? int'(value[15:0]) : protocol.ring_lines);
    end
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] value, input logic [2:0] expected = OKAY);
    automatic logic [2:0] status;
    ring.access(1'b0, address, 32'd0, status, value);
    if (status != expected) begin
      bench_fail($sformatf("read of register 0x%02h answered %s, %s was due", address, status_name(status),
                           status_name(expected)));
    end
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected_value, string what = "");
    automatic logic [31:0] value;
    automatic string context_text = what == "" ? "" : {" ", what};
    read_register(address, value);
    if (value !== expected_value) begin
      bench_fail($sformatf("register 0x%02h reads 0x%08h, 0x%08h was due%s", address, value, expected_value,
                           context_text));
    end
  endtask

  task automatic program_case();
    write_register(RING_BASE, base_value);
    write_register(RING_SIZE, size_value);
    write_register(CONTROL, control_value | 32'd1);
  endtask

  // resets
  // rst_n is high for a few cycles first, so that the four-state simulator sees the reset begin and the
  // AXI master's drain window start from a known count; reset_min powers up with rst_n low from time 0
  task automatic power_up(int core_cycles = 320, int ring_cycles = 10);
    rst_n <= 1'b1;
    clocks(8);
    rst_n <= 1'b0;
    fork
      begin
        clocks(core_cycles);
        rst_n <= 1'b1;
      end
      begin
        ring_clocks(ring_cycles);
        ring_rst_n <= 1'b1;
      end
    join
    slave.silent = 1'b0;
    clocks(12);
    ring_clocks(4);
  endtask

  task automatic core_reset(int length = 300);
    between_edges();
    rst_n <= 1'b0;
    clocks(length);
    rst_n <= 1'b1;
  endtask

  task automatic ring_reset(int length = 8);
    ring_clocks(1);
    ring_rst_n <= 1'b0;
    ring_clocks(length);
    ring_rst_n <= 1'b1;
  endtask

  // Packets queued before the last edge of the reset are on ring_in in the first cycles after it.
  task automatic ring_reset_with_probes(int length = 8);
    automatic int late;
    automatic logic [2:0] status;
    automatic logic [31:0] data;
    ring_rst_n <= 1'b0;
    ring_clocks(length - 1);
    ring.outgoing.delete();
    ring.dropped = 0;
    void'(ring.issue(1'b1, SCRATCH, 32'h0000_1111));
    ring.send(ring_packet(1'b0, 1'b0, 3'd0, 3'd3, 8'h10, 32'h0));
    ring.send(ring_packet(1'b1, 1'b0, OKAY, 3'd0, 8'h12, 32'h0000_0041));
    ring.send(ring_packet(1'b0, 1'b0, 3'd0, 3'd2, 8'h11, 32'h0));
    ring.send(ring_packet(1'b0, 1'b1, 3'd0, 3'd1, 8'h13, 32'h0000_2222));
    late = ring.issue(1'b0, SCRATCH, 0);
    ring_clocks(1);
    ring_rst_n <= 1'b1;
    ring.wait_answer(late, 400, status, data);
    if (status != OKAY || data != 0) begin
      bench_fail($sformatf("read of SCRATCH in the 6th cycle after the ring reset answered %s 0x%08h",
                           status_name(status), data));
    end
    if (ring.dropped < 5) bench_fail("packets of the first 5 cycles after the ring reset were taken");
    ring_clocks(1);
  endtask

  // running a case to its end
  function automatic string case_progress();
    return $sformatf("%0d of %0d triangles taken, %s, %0d credit lines owed", source.accepted, source.count,
                     board.progress(), processor.owed.size());
  endfunction

  task automatic start_case();
    between_edges();
    board.restart();
    source.restart();
    source.running = 1'b1;
  endtask

  task automatic finish_case(int quiet_limit = 20000);
    automatic longint last_change = cycle;
    automatic longint last_mark = -1;
    while (!(source.finished() && board.case_complete() && processor.owed.size() == 0 && !cp_credit_valid)) begin
      automatic longint mark = source.accepted + board.beat_index + board.done_index + board.bursts_answered
                               + processor.lines_returned;
      clocks(1);
      if (mark != last_mark) begin
        last_mark = mark;
        last_change = cycle;
      end else if (cycle - last_change > quiet_limit) begin
        bench_fail($sformatf("case %s stalled for %0d cycles at cycle %0d: %s", case_name, quiet_limit, cycle,
                             case_progress()));
      end
    end
    source.running = 1'b0;
    $display("case %s done at cycle %0d: %s", case_name, cycle, case_progress());
  endtask

  task automatic check_quiet(int length);
    automatic longint beats = slave.beats_taken;
    automatic longint dones = board.dones_seen;
    clocks(length);
    if (slave.beats_taken != beats || board.dones_seen != dones || axi_awvalid) begin
      bench_fail($sformatf("the binner wrote or reported after the end of case %s", case_name));
    end
  endtask

  task automatic check_registers_after_case(bit response_error);
    automatic logic [31:0] status_due = {14'd0, protocol.overflow_seen, response_error, 16'(case_batches)};
    clocks(20);
    expect_register(STATUS, status_due, "after the case");
    expect_register(CREDITS, protocol.ring_lines, "once every line was returned");
    expect_register(CONTROL, (control_value | 32'd1) & 32'h7);
    expect_register(RING_BASE, base_value & 32'hFFFF_FF00);
    expect_register(RING_SIZE, size_value & 32'hFFFF);
  endtask

  task automatic compare_memory();
    logic [7:0] image [longint unsigned];
    for (int i = 0; i < board.beat_count; i++) begin
      automatic logic [191:0] beat = board.expected_beats[i];
      automatic logic [31:0] line = board.placed_address(i / BEATS_PER_LINE, beat[175:144]);
      for (int byte_index = 0; byte_index < 16; byte_index++) begin
        if (beat[128 + byte_index]) begin
          image[longint'(line) + 16 * (i % BEATS_PER_LINE) + byte_index] = beat[8 * byte_index +: 8];
        end
      end
    end
    if (image.size() != slave.memory.size()) begin
      bench_fail($sformatf("memory holds %0d written bytes, the case writes %0d", slave.memory.size(), image.size()));
    end
    foreach (image[address]) begin
      if (!slave.memory.exists(address) || slave.memory[address] != image[address]) begin
        bench_fail($sformatf("memory byte 0x%08h differs from the case", address));
      end
    end
    $display("memory image matches: %0d bytes", image.size());
  endtask

  task automatic plain_case(string name);
    load_case(name);
    program_case();
    start_case();
    finish_case();
    check_quiet(200);
    check_registers_after_case(1'b0);
  endtask

  // sustained workload
  task automatic report_throughput();
    automatic int starts [2] = '{0, case_phase};
    automatic int ends [2] = '{case_phase, case_triangles};
    automatic string names [2] = '{"batches of 64", "batches of 16"};
    automatic real lowest = 1.0e9;
    foreach (starts[phase]) begin
      automatic int length = ends[phase] - starts[phase];
      automatic int first = starts[phase] + length / 8;
      automatic int last = ends[phase] - 1 - length / 8;
      automatic longint span = source.accept_cycle[last] - source.accept_cycle[first];
      automatic real rate = span > 0 ? 1000.0 * (last - first) / span : 0.0;
      $display("phase %0d (%s): %0.1f triangles per 1000 cycles, triangles %0d to %0d over %0d cycles", phase + 1,
               names[phase], rate, first, last, span);
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE triangles_per_kcycle %0.1f", lowest);
    throughput_goal: assert (lowest >= 1000.0)
      else bench_fail($sformatf("throughput %0.1f triangles per 1000 cycles is under 1000", lowest));
  endtask

  task automatic run_workload();
    power_up();
    load_case("workload");
    if (case_phase <= 0 || case_phase >= case_triangles) bench_fail("the workload case names no second phase");
    program_case();
    start_case();
    finish_case();
    check_quiet(200);
    check_registers_after_case(1'b0);
    compare_memory();
    report_throughput();
  endtask

  // cases compared beat by beat
  task automatic run_directed(string name);
    power_up();
    between_edges();
    processor.delay_max = 40;
    plain_case(name);
    compare_memory();
  endtask

  // Clearing CONTROL.enable stops the intake alone, so every batch closed by a taken triangle still comes out.
  task automatic pause_intake();
    automatic int position = 0;
    automatic int closed = 0;
    automatic int beats_due = 0;
    automatic longint quiet_since;
    wait (source.accepted >= case_triangles / 3);
    write_register(CONTROL, control_value & ~32'd1);
    quiet_since = cycle;
    while (cycle - quiet_since < 500) begin
      automatic longint mark = board.beats_seen + board.dones_seen + slave.bursts_answered;
      clocks(1);
      if (board.beats_seen + board.dones_seen + slave.bursts_answered != mark) quiet_since = cycle;
    end
    for (int i = 0; i < source.accepted; i++) begin
      position++;
      if (source.triangles[i][124] || position == 64) begin
        closed++;
        position = 0;
      end
    end
    for (int i = 0; i < case_beats; i++) begin
      if (int'(board.expected_beats[i][191:176]) < closed) beats_due++;
    end
    $display("intake paused after %0d triangles: %0d batches closed, %0d reported, %0d of %0d beats written",
             source.accepted, closed, board.done_index, board.beat_index, beats_due);
    if (board.done_index != closed || board.beat_index != beats_due) begin
      bench_fail("batches taken before CONTROL.enable was cleared were not all written and reported");
    end
    write_register(CONTROL, control_value | 32'd1);
  endtask

  task automatic run_directed_paused(string name);
    power_up();
    load_case(name);
    between_edges();
    processor.delay_max = 40;
    source.gap_percent = 60;
    source.longest_gap = 20;
    program_case();
    start_case();
    pause_intake();
    finish_case();
    check_quiet(200);
    check_registers_after_case(1'b0);
    compare_memory();
  endtask

  task automatic run_fullscreen();
    power_up();
    load_case("fullscreen");
    if (size_value != MINIMUM_RING_LINES) bench_fail($sformatf("the fullscreen case uses %0d lines, not the minimum", size_value));
    if (case_beats <= BEATS_PER_LINE * MINIMUM_RING_LINES) bench_fail("the fullscreen case does not wrap the ring");
    between_edges();
    processor.delay_min = 20;
    processor.delay_max = 300;
    program_case();
    start_case();
    finish_case();
    $display("%0d cycles without a free line", protocol.cycles_without_credit);
    if (protocol.cycles_without_credit == 0) bench_fail("credits never ran short at the minimum ring size");
    check_quiet(200);
    check_registers_after_case(1'b0);
    compare_memory();
  endtask

  task automatic run_random();
    power_up();
    load_case("random");
    between_edges();
    slave.address_stall_percent = 25;
    slave.data_stall_percent = 25;
    slave.longest_stall = 6;
    slave.response_delay_max = 30;
    processor.delay_max = 1500;
    processor.largest_group = 7;
    source.gap_percent = 20;
    source.longest_gap = 8;
    source.scramble_reserved = 1'b1;
    program_case();
    start_case();
    fork
      begin : credit_holds
        forever begin
          clocks(1500);
          between_edges();
          processor.holding = 1'b1;
          clocks(3000);
          between_edges();
          processor.holding = 1'b0;
        end
      end
    join_none
    finish_case(40000);
    disable credit_holds;
    processor.holding = 1'b0;
    $display("%0d cycles without a free line, %0d cycles with a credit and a burst address together",
             protocol.cycles_without_credit, protocol.credit_with_address);
    if (protocol.cycles_without_credit == 0) bench_fail("credits never ran short in the random run");
    if (protocol.credit_with_address == 0) bench_fail("no credit came in the cycle of a burst address");
    check_quiet(200);
    check_registers_after_case(1'b0);
    compare_memory();
  endtask

  // Each write of RING_BASE is sent while the address channel is held and the first large batch waits to be
  // written. The channel is freed a few cycles later, so that burst addresses are taken while the write reaches
  // the core and a write performed twice would send two lines to one place.
  task automatic move_ring_in_traffic();
    automatic logic [31:0] bases [3] = '{32'h0040_0000, 32'h0050_0000, 32'h0060_0000};
    automatic int release_delays [3] = '{8, 14, 20};
    automatic logic [2:0] status;
    automatic logic [31:0] data;
    automatic int id;
    write_register(CONTROL, control_value & ~32'd1);
    slave.address_stall_percent = 0;
    slave.data_stall_percent = 0;
    foreach (bases[i]) begin
      automatic longint armed_cycle;
      if (i == 1) begin
        board.arm_move(base_value, 96);
        write_register(RING_SIZE, 96);
        board.move_answered();
        size_value = 96;
      end
      ring_clocks(1);
      board.arm_move(bases[i], size_value);
      armed_cycle = cycle;
      id = ring.issue(1'b1, RING_BASE, bases[i]);
      clocks(release_delays[i]);
      slave.address_hold = 0;
      ring.wait_answer(id, 400, status, data);
      if (status != OKAY) bench_fail($sformatf("write of RING_BASE with the intake stopped answered %s", status_name(status)));
      board.move_answered();
      protocol.reset_credits(size_value);
      base_value = bases[i];
      while (board.move_armed && cycle - armed_cycle < 1000) clocks(1);
      if (board.move_armed) bench_fail($sformatf("no burst at RING_BASE 0x%08h within 1000 cycles of its write", bases[i]));
      clocks(30);
      slave.address_hold = 1000000;
      clocks(20);
    end
    write_register(CONTROL, control_value | 32'd1);
    slave.address_hold = 0;
    slave.address_stall_percent = 2;
    slave.data_stall_percent = 2;
  endtask

  task automatic run_short_batches();
    power_up();
    load_case("short_batches");
    between_edges();
    slave.address_stall_percent = 2;
    slave.data_stall_percent = 2;
    slave.longest_stall = 120;
    processor.delay_max = 100;
    program_case();

    // the fabric takes no address for 2,000 cycles while one-triangle batches arrive, so the header's ID
    // slots fill and the intake must stop before an ID is lost
    slave.address_hold = 1000000;
    start_case();
    clocks(2000);
    if (source.accepted >= case_triangles) bench_fail("every triangle was taken while no burst could be written");
    $display("%0d of %0d triangles taken while the address channel was held for 2000 cycles", source.accepted,
             case_triangles);
    move_ring_in_traffic();
    finish_case();
    check_quiet(200);
    check_registers_after_case(1'b0);
    compare_memory();
  endtask

  // The first batch of the case is written with the slave ready, so its records leave at the merge's one word a
  // cycle, which is one beat in two cycles. The rate is taken from its second line to its last.
  task automatic check_record_rate();
    automatic int first_batch_beats = 0;
    automatic int from_beat = BEATS_PER_LINE;
    automatic int to_beat;
    automatic longint from_cycle = -1;
    automatic real rate;
    while (first_batch_beats < case_beats && board.expected_beats[first_batch_beats][191:176] == 16'd0) first_batch_beats++;
    to_beat = first_batch_beats - BEATS_PER_LINE;
    if (to_beat - from_beat < 4 * BEATS_PER_LINE) bench_fail("the first batch of the case is too short to time its records");
    while (board.beat_index < to_beat) begin
      if (from_cycle < 0 && board.beat_index >= from_beat) from_cycle = cycle;
      clocks(1);
    end
    rate = 1000.0 * (to_beat - from_beat) / (cycle - from_cycle);
    $display("records of batch 0: %0.1f beats per 1000 cycles, beats %0d to %0d over %0d cycles", rate, from_beat,
             to_beat, cycle - from_cycle);
    if (rate < RECORD_BEATS_PER_KCYCLE) bench_fail($sformatf("records leave at %0.1f beats per 1000 cycles, under %0d", rate, RECORD_BEATS_PER_KCYCLE));
  endtask

  // Write back-pressure in bursts of 1 to 40 cycles, heavy for 1,200 cycles and light for 300, then a hold of
  // the data channel long enough to fill the staging FIFO, so that the packer stalls while raw records stream
  // and at every beat of a header.
  task automatic run_backpressure();
    power_up();
    load_case("backpressure");
    between_edges();
    processor.delay_max = 100;
    processor.largest_group = 3;
    program_case();
    start_case();
    check_record_rate();
    slave.address_stall_percent = 10;
    slave.longest_stall = 40;
    fork
      begin : pressure
        forever begin
          slave.data_stall_percent = 40;
          clocks(1200);
          slave.data_stall_percent = 3;
          clocks(300);
          slave.data_hold = 100 + $urandom_range(100);
        end
      end
    join_none
    finish_case();
    disable pressure;
    slave.data_stall_percent = 0;
    slave.address_stall_percent = 0;
    check_quiet(200);
    check_registers_after_case(1'b0);
    compare_memory();

    // counts of the checkers in the record path, where the build binds them
    if (record_path_bound) begin
      $display("merge output buffer full and not taken in %0d cycles, header beats stalled %0d times in the middle and %0d times at the last beat",
               merge_buffer_full, header_stalled_middle, header_stalled_last);
      // the same case without back-pressure keeps the buffer full in about 40 cycles
      if (merge_buffer_full < 1000) bench_fail("the merge output buffer was full in fewer than 1000 cycles");
      if (header_stalled_middle == 0 || header_stalled_last == 0) bench_fail("no header beat stalled in the middle or at the last beat of a batch");
    end
  endtask

  // error responses on chosen bursts
  task automatic inject_error(int burst, logic [1:0] response);
    automatic int owner = board.expected_batch_of_burst(burst);
    slave.response_of_burst[slave.bursts_addressed + burst] = response;
    board.expected_error[owner] = 1'b1;
    $display("burst %0d of batch %0d answered %s", burst, owner, response == RESPONSE_SLVERR ? "SLVERR" : "DECERR");
  endtask

  task automatic run_errors();
    automatic int bursts;
    automatic int split = -1;
    power_up();
    load_case("directed");
    bursts = case_beats / BEATS_PER_LINE;
    for (int burst = 0; burst + 1 < bursts; burst++) begin
      if (burst > 0 && board.expected_batch_of_burst(burst) == board.expected_batch_of_burst(burst + 1)) begin
        split = burst;
        break;
      end
    end
    if (bursts < 8 || split < 0) bench_fail("the directed case has too few bursts or no batch of two lines");
    between_edges();
    inject_error(0, RESPONSE_SLVERR);
    inject_error(split, RESPONSE_SLVERR);
    inject_error(split + 1, RESPONSE_DECERR);
    inject_error(bursts / 2 + 1, RESPONSE_DECERR);
    inject_error(bursts - 1, RESPONSE_SLVERR);
    if (board.expected_error.size() >= case_batches) bench_fail("every batch of the case would carry an error");
    processor.delay_max = 40;
    program_case();
    start_case();
    finish_case();
    check_quiet(200);
    check_registers_after_case(1'b1);
  endtask

  // register ring
  task automatic expect_refused_write(logic [7:0] address, logic [31:0] value, logic [2:0] status,
                                      logic [31:0] unchanged);
    write_register(address, value, status);
    expect_register(address, unchanged, "after a refused write");
  endtask

  task automatic run_ring();
    automatic logic [7:0] unused [6] = '{8'h03, 8'h0F, 8'h15, 8'h20, 8'h80, 8'hFF};
    automatic logic [31:0] value;
    automatic logic [2:0] status;
    automatic logic [31:0] data;
    automatic int first;
    automatic int second;
    power_up();

    // reset values
    expect_register(NODE_ID, NODE_ID_VALUE, "at reset");
    expect_register(SCRATCH, 0, "at reset");
    expect_register(CORE_STATE, 0, "with the core running");
    expect_register(CONTROL, 0, "at reset");
    expect_register(RING_BASE, 0, "at reset");
    expect_register(RING_SIZE, MINIMUM_RING_LINES, "at reset");
    expect_register(CREDITS, MINIMUM_RING_LINES, "at reset");
    expect_register(STATUS, 0, "at reset");

    // read-only and unused addresses
    expect_refused_write(NODE_ID, 32'h1234_5678, ADDRESS_ERROR, NODE_ID_VALUE);
    expect_refused_write(CORE_STATE, 32'hFFFF_FFFF, ADDRESS_ERROR, 0);
    expect_refused_write(CREDITS, 32'd7, ADDRESS_ERROR, MINIMUM_RING_LINES);
    expect_refused_write(STATUS, 32'hFFFF_FFFF, ADDRESS_ERROR, 0);
    foreach (unused[i]) begin
      read_register(unused[i], value, ADDRESS_ERROR);
      write_register(unused[i], 32'hDEAD_0000 + i, ADDRESS_ERROR);
    end

    // read-write registers
    write_register(SCRATCH, 32'hA5A5_5A5A);
    expect_register(SCRATCH, 32'hA5A5_5A5A);
    write_register(SCRATCH, 32'h0123_4567);
    expect_register(SCRATCH, 32'h0123_4567);
    write_register(RING_BASE, 32'h1234_5678);
    expect_register(RING_BASE, 32'h1234_5600, "with bits 7:0 read as 0");
    write_register(CONTROL, 32'hFFFF_FFF8);
    expect_register(CONTROL, 0, "after a write of bits 31:3 alone");
    write_register(CONTROL, 32'h0000_0006);
    expect_register(CONTROL, 32'h0000_0006);

    // ring size limits
    expect_refused_write(RING_SIZE, MINIMUM_RING_LINES - 1, VALUE_ERROR, MINIMUM_RING_LINES);
    expect_refused_write(RING_SIZE, 0, VALUE_ERROR, MINIMUM_RING_LINES);
    expect_refused_write(RING_SIZE, 32'h0001_0000, VALUE_ERROR, MINIMUM_RING_LINES);
    expect_refused_write(RING_SIZE, 32'hFFFF_FFFF, VALUE_ERROR, MINIMUM_RING_LINES);
    write_register(RING_SIZE, 65535);
    expect_register(RING_SIZE, 65535);
    expect_register(CREDITS, 65535, "after RING_SIZE was written");
    write_register(RING_SIZE, MINIMUM_RING_LINES);
    expect_register(RING_SIZE, MINIMUM_RING_LINES);
    write_register(RING_SIZE, 100);
    expect_register(CREDITS, 100, "after RING_SIZE was written");

    // ring placement is locked while enabled
    write_register(CONTROL, 32'h0000_0007);
    expect_register(CONTROL, 32'h0000_0007);
    expect_refused_write(RING_BASE, 32'h0008_0000, VALUE_ERROR, 32'h1234_5600);
    expect_refused_write(RING_SIZE, 200, VALUE_ERROR, 100);
    write_register(CONTROL, 32'h0000_0006);
    expect_register(CREDITS, 100, "after refused writes");

    // a credit beyond the ring size is held at it
    between_edges();
    processor.add_credit(5, 0);
    clocks(20);
    expect_register(CREDITS, 100, "after a credit beyond the ring size");
    expect_register(STATUS, 32'h0002_0000, "after a credit beyond the ring size");

    // a second request while one is served
    first = ring.issue(1'b0, CONTROL, 0);
    second = ring.issue(1'b0, SCRATCH, 0);
    ring.wait_answer(second, 400, status, data);
    if (status != BUSY) bench_fail($sformatf("a read while another is served answered %s", status_name(status)));
    ring.wait_answer(first, 400, status, data);
    if (status != OKAY || data != 32'h6) bench_fail($sformatf("the served read answered %s 0x%08h", status_name(status), data));
    first = ring.issue(1'b1, RING_BASE, 32'h0004_0000);
    second = ring.issue(1'b1, SCRATCH, 32'h0000_0077);
    ring.wait_answer(second, 400, status, data);
    if (status != BUSY) bench_fail($sformatf("a write while another is served answered %s", status_name(status)));
    ring.wait_answer(first, 400, status, data);
    if (status != OKAY) bench_fail($sformatf("the served write answered %s", status_name(status)));
    protocol.reset_credits(100);
    expect_register(SCRATCH, 32'h0123_4567, "after a write answered BUSY");
    expect_register(RING_BASE, 32'h0004_0000);

    // packets for other nodes, back to back and in order
    @(negedge ring_clk);
    for (int hops = 1; hops < 8; hops++) begin
      ring.send(ring_packet(1'b0, hops[0], 3'd0, 3'(hops), 8'(hops * 17), $urandom));
      ring.send(ring_packet(1'b1, hops[1], 3'(hops % 5), 3'(hops), 8'(hops * 29), $urandom));
    end
    ring.bubble();
    ring.send(ring_packet(1'b1, 1'b0, OKAY, 3'd0, 8'h10, 32'hCAFE_F00D));
    ring.bubble();
    ring.bubble();
    ring.send(ring_packet(1'b0, 1'b1, 3'd0, 3'd7, 8'h01, 32'h5555_AAAA));
    ring.wait_sent();
    ring_clocks(4);
    if (ring.passed != 16) bench_fail($sformatf("%0d of 16 packets for other nodes were passed on", ring.passed));

    // an answer waits for the first cycle in which nothing is passed
    @(negedge ring_clk);
    first = ring.issue(1'b0, CONTROL, 0);
    for (int i = 0; i < 40; i++) ring.send(ring_packet(1'b0, 1'b0, 3'd0, 3'd2, 8'(i), 32'(i)));
    ring.wait_answer(first, 400, status, data);
    if (status != OKAY || data != 32'h6) bench_fail($sformatf("read behind passed packets answered %s 0x%08h", status_name(status), data));
    if (ring.requests[first].answer_edge != ring.last_pass_edge + 1) begin
      bench_fail($sformatf("the answer left at ring edge %0d, the first free cycle was edge %0d",
                           ring.requests[first].answer_edge, ring.last_pass_edge + 1));
    end

    // core registers while the core is in reset
    between_edges();
    rst_n <= 1'b0;
    clocks(40);
    expect_register(CORE_STATE, 1, "with the core in reset");
    read_register(CONTROL, value, RESET_ERROR);
    write_register(CONTROL, 32'h1, RESET_ERROR);
    read_register(STATUS, value, RESET_ERROR);
    expect_register(SCRATCH, 32'h0123_4567, "with the core in reset");
    expect_register(NODE_ID, NODE_ID_VALUE, "with the core in reset");
    write_register(SCRATCH, 32'h89AB_CDEF);
    clocks(300);
    rst_n <= 1'b1;
    clocks(20);
    ring_clocks(4);
    expect_register(CORE_STATE, 0, "after the core reset");
    expect_register(CONTROL, 0, "after the core reset");
    expect_register(RING_BASE, 0, "after the core reset");
    expect_register(RING_SIZE, MINIMUM_RING_LINES, "after the core reset");
    expect_register(CREDITS, MINIMUM_RING_LINES, "after the core reset");
    expect_register(STATUS, 0, "after the core reset");
    expect_register(SCRATCH, 32'h89AB_CDEF, "after the core reset");
  endtask

  // core reset in the middle of traffic
  task automatic release_core_with_offers(string next_case);
    automatic int id;
    automatic logic [2:0] status;
    automatic logic [31:0] data;

    // the next case's first triangle and a credit wait on the ports from before the release
    load_case(next_case);
    between_edges();
    board.restart();
    source.restart();
    source.running = 1'b1;
    processor.forget();
    processor.add_credit(2, 0);
    slave.address_stall_percent = 0;
    slave.data_stall_percent = 0;
    clocks(4);

    // the ring request is sampled at the first ring edge after the release
    ring_clocks(1);
    id = ring.issue(1'b0, CONTROL, 0);
    @(posedge ring_clk);
    between_edges();
    rst_n <= 1'b1;
    ring.wait_answer(id, 400, status, data);
    if (!(status == RESET_ERROR || (status == OKAY && data == 0))) begin
      bench_fail($sformatf("a read of CONTROL as the core reset ended answered %s 0x%08h", status_name(status), data));
    end
    $display("read of CONTROL in the first ring cycle after the core reset: %s", status_name(status));
    clocks(12);
  endtask

  task automatic hold_core_in_reset(int length);
    automatic logic [31:0] value;
    clocks(20);
    ring_clocks(4);
    expect_register(CORE_STATE, 1, "with the core in reset");
    read_register(CONTROL, value, RESET_ERROR);
    expect_register(SCRATCH, 32'h0000_5A5A, "with the core in reset");
    clocks(length - 20);
  endtask

  task automatic run_reset_core();
    power_up();
    write_register(SCRATCH, 32'h0000_5A5A);
    load_case("directed");
    between_edges();
    slave.data_stall_percent = 30;
    slave.longest_stall = 3;
    processor.delay_min = 50;
    processor.delay_max = 300;
    program_case();
    start_case();

    // in the middle of a burst, between clock edges
    while (!(protocol.addresses_taken >= 3 && protocol.beats_taken % BEATS_PER_LINE == 6)) between_edges();
    rst_n <= 1'b0;
    board.draining = 1'b1;
    $display("core reset at cycle %0d, beat 6 of burst %0d", cycle, protocol.beats_taken / BEATS_PER_LINE);
    between_edges();
    slave.data_stall_percent = 0;
    hold_core_in_reset(400);
    release_core_with_offers("directed");
    between_edges();
    processor.delay_min = 0;
    processor.delay_max = 20;
    processor.largest_group = 1;
    program_case();

    // while credits are returned
    wait (board.done_index >= 2);
    while (!(cp_credit_valid && cp_ready && processor.owed.size() > 1)) between_edges();
    rst_n <= 1'b0;
    board.draining = 1'b1;
    $display("core reset at cycle %0d while credits are returned", cycle);
    hold_core_in_reset(400);
    release_core_with_offers("directed");
    between_edges();
    processor.delay_max = 40;
    processor.largest_group = 255;

    // a whole case after the reset
    program_case();
    finish_case();
    check_quiet(200);
    check_registers_after_case(1'b0);
  endtask

  // ring reset during traffic
  task automatic check_core_registers_kept();
    expect_register(CONTROL, (control_value | 32'd1) & 32'h7, "after the ring reset");
    expect_register(RING_BASE, base_value & 32'hFFFF_FF00, "after the ring reset");
    expect_register(RING_SIZE, size_value & 32'hFFFF, "after the ring reset");
  endtask

  task automatic run_reset_ring();
    power_up();
    write_register(SCRATCH, 32'h0000_7777);
    load_case("random");
    between_edges();
    processor.delay_max = 200;
    program_case();
    start_case();
    wait (source.accepted >= case_triangles / 4);

    // during a core register access, taken one edge before the reset
    ring_clocks(1);
    void'(ring.issue(1'b0, STATUS, 0));
    ring_clocks(2);
    ring_reset_with_probes();
    check_core_registers_kept();

    // during a write of a core register
    void'(ring.issue(1'b1, CONTROL, (control_value | 32'd1)));
    ring_clocks(3);
    ring_reset_with_probes();
    check_core_registers_kept();

    // during pass-through
    for (int i = 0; i < 16; i++) ring.send(ring_packet(i[0], i[1], 3'd0, 3'(1 + i % 7), 8'(i), $urandom));
    ring_clocks(6);
    ring_reset_with_probes();
    check_core_registers_kept();
    expect_register(SCRATCH, 0, "after the ring reset");

    finish_case();
    check_quiet(200);
    check_registers_after_case(1'b0);
    compare_memory();
  endtask

  // minimum resets from a random start
  task automatic sweep_core_reset(bit write);
    automatic int transfer;
    automatic int id;
    automatic logic [2:0] status;
    automatic logic [31:0] data;
    automatic string outcome = "";
    automatic string kind = write ? "write" : "read";

    // length of one transfer
    write_register(RING_BASE, 32'h0000_0100);
    id = ring.issue(1'b0, RING_BASE, 0);
    ring.wait_answer(id, 400, status, data);
    transfer = int'((ring.requests[id].answer_edge - ring.requests[id].sent_edge) * 5.0 / period_ns) + 3;
    $display("a core register read takes %0d ring cycles, the sweep covers %0d clk cycles",
             ring.requests[id].answer_edge - ring.requests[id].sent_edge, transfer);

    for (int offset = 0; offset < transfer; offset++) begin
      automatic logic [31:0] old_value = 32'h0000_0100 * (offset + 2);
      write_register(RING_BASE, old_value);
      ring_clocks(1);
      id = write ? ring.issue(1'b1, CONTROL, 32'h1) : ring.issue(1'b0, RING_BASE, 0);
      if (write) protocol.intake_allowed = 1'b1;

      // offset 0 falls half a ring cycle before the edge that takes the request
      ring_clocks(1);
      clocks(offset);
      rst_n <= 1'b0;
      clocks(300);
      rst_n <= 1'b1;
      ring.wait_answer(id, 400, status, data);
      if (status != OKAY && status != RESET_ERROR) bench_fail($sformatf("access at reset offset %0d answered %s", offset, status_name(status)));
      if (!write && status == OKAY && data != old_value) bench_fail($sformatf("read at reset offset %0d returned 0x%08h, 0x%08h was due", offset, data, old_value));
      outcome = {outcome, status == OKAY ? "O" : "R"};
      clocks(12);
      ring_clocks(4);
      expect_register(CONTROL, 0, $sformatf("after a core reset at offset %0d", offset));
      expect_register(RING_BASE, 0, $sformatf("after a core reset at offset %0d", offset));
      ring_clocks(20);
    end
    $display("%s of a core register with a core reset at clk offsets 0 to %0d: %s (O OKAY, R RESET)",
             kind, transfer - 1, outcome);
  endtask

  task automatic sweep_ring_reset();
    automatic int id;
    automatic logic [2:0] status;
    automatic logic [31:0] data;
    for (int offset = 0; offset < 10; offset++) begin
      automatic logic [31:0] old_value = 32'h0010_0000 + 32'h100 * offset;
      automatic logic [31:0] new_value = 32'h0020_0000 + 32'h100 * offset;
      automatic logic [31:0] value;
      write_register(RING_BASE, old_value);
      ring_clocks(1);
      void'(ring.issue(1'b1, RING_BASE, new_value));

      // offset 0 resets the ring at the edge that takes the request
      ring_clocks(1 + offset);
      ring_rst_n <= 1'b0;
      ring_clocks(8);
      ring_rst_n <= 1'b1;
      ring_clocks(4);
      read_register(RING_BASE, value);
      if (value != old_value && value != new_value) bench_fail($sformatf("RING_BASE reads 0x%08h after a ring reset at offset %0d", value, offset));
      expect_register(CONTROL, 0, $sformatf("after a ring reset at offset %0d", offset));
      expect_register(RING_SIZE, MINIMUM_RING_LINES, $sformatf("after a ring reset at offset %0d", offset));
      write_register(RING_BASE, 32'h0030_0000);
      ring_clocks(40);
      expect_register(RING_BASE, 32'h0030_0000, "long after a ring reset");
    end
  endtask

  task automatic run_reset_min();
    // power-up with both resets at their minimum and a fabric that never answers
    slave.silent = 1'b1;
    protocol.slave_silent = 1'b1;
    fork
      begin
        clocks(300);
        rst_n <= 1'b1;
      end
      begin
        ring_clocks(8);
        ring_rst_n <= 1'b1;
      end
    join
    clocks(2);
    between_edges();
    slave.silent = 1'b0;
    protocol.slave_silent = 1'b0;
    clocks(10);
    ring_clocks(4);

    // a case after the power-up, with a ring reset alone in its middle
    load_case("short_batches");
    program_case();
    start_case();
    wait (source.accepted >= case_triangles / 2);
    ring_reset(8);
    ring_clocks(4);
    finish_case();
    check_registers_after_case(1'b0);

    // a core reset alone in the middle of traffic, which goes on from the last batch number
    between_edges();
    board.comparing = 1'b0;
    source.restart();
    source.running = 1'b1;
    wait (source.accepted >= case_triangles / 2);
    between_edges();
    board.draining = 1'b1;
    core_reset(300);
    source.running = 1'b0;
    clocks(12);

    // both together
    fork
      core_reset(300);
      ring_reset(8);
    join
    clocks(12);
    ring_clocks(4);
    expect_register(CONTROL, 0, "after both resets");
    expect_register(SCRATCH, 0, "after both resets");
    program_case();
    start_case();
    finish_case();
    check_registers_after_case(1'b0);

    // resets across one transfer between the clocks
    write_register(CONTROL, 0);
    sweep_core_reset(1'b1);
    sweep_core_reset(1'b0);
    sweep_ring_reset();
  endtask

  // run selection
  string  test = "workload";
  int     seed = 0;

  initial begin
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("run %s, clk period %0.3f ns", test, period_ns);
    case (test)
      "workload":      run_workload();
      "directed":      run_directed_paused("directed");
      "directed_cw":   run_directed("directed_cw");
      "fullscreen":    run_fullscreen();
      "random":        run_random();
      "short_batches": run_short_batches();
      "backpressure":  run_backpressure();
      "errors":        run_errors();
      "ring":          run_ring();
      "reset_core":    run_reset_core();
      "reset_ring":    run_reset_ring();
      "reset_min":     run_reset_min();
      default:         bench_fail({"no run named ", test});
    endcase
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    automatic real watchdog_us = 150.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1us);
    bench_fail($sformatf("watchdog: run %s not finished after %0.0f us (cycle %0d): %s", test, watchdog_us, cycle,
                         case_progress()));
  end

endmodule
