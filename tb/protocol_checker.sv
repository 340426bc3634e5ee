`timescale 1ns/1ps

module protocol_checker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tri_valid,
  input  logic         tri_ready,
  input  logic         axi_awvalid,
  input  logic         axi_awready,
  input  logic [31:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [1:0]   axi_bresp,
  input  logic         cp_ready,
  input  logic         cp_done_valid,
  input  logic [15:0]  cp_done_batch,
  input  logic         cp_done_error,
  input  logic         cp_credit_valid,
  input  logic [7:0]   cp_credit_count
);

  import bench_pkg::*;

  // Edges are counted from the first one that samples rst_n at its new level, so edge 1 of a reset sees it low.
  localparam int READY_LOW_EDGE = 5;
  localparam int DONE_LOW_EDGE = 6;
  localparam int MASTER_RESET_EDGE = 7;
  localparam int CP_READY_HIGH_EDGE = 9;
  localparam int BREADY_HIGH_EDGE = 16;
  localparam int MOST_OUTSTANDING = 8;

  bit      armed = 1'b0;
  bit      slave_silent = 1'b0;
  longint  cycle = 0;
  int      low_edges = 0;
  int      high_edges = 0;

  // counts of transfers, kept across resets since bursts must always be whole
  longint  addresses_taken = 0;
  longint  beats_taken = 0;
  longint  responses_taken = 0;

  // credit shadow
  int      ring_lines = MINIMUM_RING_LINES;
  int      free_lines = MINIMUM_RING_LINES;
  bit      overflow_seen = 1'b0;
  longint  cycles_without_credit = 0;
  longint  credit_with_address = 0;

  // intake shadow, cleared by a core reset and by a write that clears CONTROL.enable
  bit      intake_allowed = 1'b0;

  logic    previous_awvalid = 1'b0;
  logic    previous_awready = 1'b0;

  function automatic void reset_credits(int lines);
    ring_lines = lines;
    free_lines = lines;
  endfunction

  function automatic string ports_text();
    string level = rst_n ? "high" : "low";
    return $sformatf("tri_valid %b tri_ready %b awvalid %b awready %b awaddr %08h wvalid %b wready %b wstrb %04h wlast %b bvalid %b bready %b cp_ready %b cp_done %b/%04h/%b credit %b/%0d, rst_n %s for %0d edges",
                     tri_valid, tri_ready, axi_awvalid, axi_awready, axi_awaddr, axi_wvalid, axi_wready, axi_wstrb,
                     axi_wlast, axi_bvalid, axi_bready, cp_ready, cp_done_valid, cp_done_batch, cp_done_error,
                     cp_credit_valid, cp_credit_count, level, rst_n ? high_edges : low_edges);
  endfunction

  function automatic void violation(string rule);
    bench_fail($sformatf("%s at cycle %0d: %s", rule, cycle, ports_text()));
  endfunction

  // handshakes, checked from the first completed reset on
  address_held: assert property (@(posedge clk) disable iff (!armed || slave_silent)
    axi_awvalid && !axi_awready |=> axi_awvalid && $stable(axi_awaddr) && $stable(axi_awlen) && $stable(axi_awsize)
                                    && $stable(axi_awburst))
    else violation("axi_awvalid dropped or its payload changed before axi_awready");

  data_held: assert property (@(posedge clk) disable iff (!armed || slave_silent)
    axi_wvalid && !axi_wready |=> axi_wvalid && $stable(axi_wdata) && $stable(axi_wstrb) && $stable(axi_wlast))
    else violation("axi_wvalid dropped or its payload changed before axi_wready");

  always @(posedge clk) begin
    automatic bit in_reset = !rst_n;
    automatic bit new_address = axi_awvalid && !(previous_awvalid && !previous_awready);
    automatic longint outstanding;
    cycle <= cycle + 1;

    if (in_reset) begin
      low_edges++;
      high_edges = 0;
    end else begin
      if (low_edges > 0 && high_edges == 0) begin
        // first edge after a release
        master_idle_after_reset: assert (!(low_edges >= 300 && (axi_awvalid || axi_wvalid))) else violation("the AXI master is not idle when rst_n rises");
        if (armed && low_edges >= 300) begin
          bursts_finished_in_drain: assert (slave_silent
                                            || (beats_taken == BEATS_PER_LINE * addresses_taken && responses_taken == addresses_taken))
            else violation($sformatf("a burst is unfinished when rst_n rises (%0d addresses, %0d beats, %0d responses)",
                                     addresses_taken, beats_taken, responses_taken));
        end
        if (!armed && low_edges >= 300) begin
          armed = 1'b1;
          addresses_taken = 0;
          beats_taken = 0;
          responses_taken = 0;
        end
        reset_credits(MINIMUM_RING_LINES);
        overflow_seen = 1'b0;
        low_edges = 0;
      end
      high_edges++;
    end
    if (in_reset && low_edges >= READY_LOW_EDGE) intake_allowed = 1'b0;

    if (armed) begin
      // known control outputs
      controls_known: assert (!$isunknown({tri_ready, cp_ready, cp_done_valid, axi_awvalid, axi_wvalid, axi_bready}))
        else violation("a control output is unknown");
      payloads_known: assert (!((axi_awvalid && $isunknown({axi_awaddr, axi_awlen, axi_awsize, axi_awburst}))
                               || (axi_wvalid && $isunknown({axi_wdata, axi_wstrb, axi_wlast}))
                               || (cp_done_valid && $isunknown({cp_done_batch, cp_done_error}))))
        else violation("a payload is unknown while its valid is high");

      // triangle port
      no_triangle_in_reset: assert (!(in_reset && low_edges >= READY_LOW_EDGE && tri_ready)) else violation("tri_ready high while the core is in reset");
      no_triangle_while_disabled: assert (!(!intake_allowed && tri_ready)) else violation("tri_ready high while CONTROL.enable is 0");

      // sideband
      no_credit_in_reset: assert (!(in_reset && low_edges >= READY_LOW_EDGE && cp_ready)) else violation("cp_ready high while the core is in reset");
      credit_ready_after_reset: assert (!(!in_reset && high_edges >= CP_READY_HIGH_EDGE && !cp_ready)) else violation("cp_ready low 8 cycles after rst_n rose");
      done_fields_idle: assert (!(!cp_done_valid && (cp_done_batch != 0 || cp_done_error))) else violation("cp_done_batch or cp_done_error set outside a done cycle");
      no_done_in_reset: assert (!(in_reset && low_edges >= DONE_LOW_EDGE && cp_done_valid)) else violation("cp_done_valid while the core is in reset");

      // address channel
      burst_shape: assert (!(axi_awvalid && (axi_awlen != 8'd15 || axi_awsize != 3'd4 || axi_awburst != 2'd1))) else violation("burst is not 16 beats of 16 bytes, INCR");
      burst_aligned: assert (!(axi_awvalid && axi_awaddr[7:0] != 0)) else violation("burst address is not a multiple of 256");
      no_address_in_drain: assert (!(in_reset && low_edges >= MASTER_RESET_EDGE && new_address)) else violation("a new burst address during the core reset");
      if (axi_awvalid && axi_awready) begin
        at_most_eight_outstanding: assert (!(addresses_taken - responses_taken >= MOST_OUTSTANDING)) else violation("a ninth burst awaits its response");
        address_has_credit: assert (!(free_lines == 0)) else violation("a burst address without a free line");
        if (free_lines > 0) free_lines--;
        addresses_taken++;
      end

      // data channel
      if (axi_wvalid && axi_wready) begin
        last_on_sixteenth_beat: assert (!(axi_wlast != (beats_taken % BEATS_PER_LINE == BEATS_PER_LINE - 1))) else violation("axi_wlast is not on every 16th beat alone");
        zero_strobes_in_drain: assert (!(in_reset && low_edges >= MASTER_RESET_EDGE && axi_wstrb != 0)) else violation("a beat with strobes during the core reset");
        beats_taken++;
      end

      // response channel
      outstanding = addresses_taken > (beats_taken + BEATS_PER_LINE - 1) / BEATS_PER_LINE
                    ? addresses_taken : (beats_taken + BEATS_PER_LINE - 1) / BEATS_PER_LINE;
      response_ready: assert (!(!in_reset && high_edges >= BREADY_HIGH_EDGE && !axi_bready)) else violation("axi_bready low while the master is out of reset");
      response_ready_in_drain: assert (!(in_reset && outstanding > responses_taken && !axi_bready && !slave_silent))
        else violation("axi_bready low while bursts await their responses in the drain");
      if (axi_bvalid && axi_bready) responses_taken++;

      // credits
      if (free_lines == 0 && !in_reset) cycles_without_credit++;
      if (cp_credit_valid && cp_ready && axi_awvalid && axi_awready) credit_with_address++;
      if (cp_credit_valid && cp_ready) begin
        no_credit_taken_in_reset: assert (!(in_reset && low_edges >= READY_LOW_EDGE)) else violation("a credit taken while the core is in reset");
        if (free_lines + int'(cp_credit_count) > ring_lines) begin
          free_lines = ring_lines;
          overflow_seen = 1'b1;
        end else begin
          free_lines += int'(cp_credit_count);
        end
      end
    end

    previous_awvalid = axi_awvalid;
    previous_awready = axi_awready;
  end

endmodule
