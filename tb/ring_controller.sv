`timescale 1ns/1ps

module ring_controller (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid = 1'b0,
  output logic [47:0] ring_in_data = '0,
  input  logic        ring_out_valid,
  input  logic [47:0] ring_out_data
);

  import bench_pkg::*;

  typedef enum {QUEUED, PENDING, ANSWERED, DROPPED, ABANDONED} request_state_t;

  typedef struct {
    logic           write;
    logic [7:0]     address;
    logic [31:0]    data;
    request_state_t state;
    logic [2:0]     status;
    logic [31:0]    read_data;
    longint         sent_edge;
    longint         answer_edge;
  } request_t;

  typedef struct {
    bit          valid;
    logic [47:0] packet;
    int          request;
  } slot_t;

  request_t    requests [$];
  slot_t       outgoing [$];

  longint      edge_count = 0;
  int          low_edges = 0;
  int          high_edges = 1000;
  bit          armed = 1'b0;
  bit          pass_due = 1'b0;
  logic [47:0] pass_packet = '0;
  longint      passed = 0;
  longint      last_pass_edge = 0;
  longint      dropped = 0;
  bit          grace = 1'b0;
  longint      answered = 0;
  slot_t       driven = '{1'b0, 48'd0, -1};
  bit          trace = 1'b0;

  initial trace = $test$plusargs("trace_ring");

  function automatic int issue(logic write, logic [7:0] address, logic [31:0] data);
    requests.push_back('{write, address, write ? data : 32'd0, QUEUED, 3'd0, 32'd0, 0, 0});
    outgoing.push_back('{1'b1, ring_packet(1'b0, write, 3'd0, 3'd0, address, write ? data : 32'd0), requests.size() - 1});
    return requests.size() - 1;
  endfunction

  function automatic void send(logic [47:0] packet);
    outgoing.push_back('{1'b1, packet, -1});
  endfunction

  function automatic void bubble();
    outgoing.push_back('{1'b0, 48'd0, -1});
  endfunction

  task automatic wait_sent();
    while (outgoing.size() > 0 || driven.valid) @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  task automatic wait_answer(int id, int limit, output logic [2:0] status, output logic [31:0] read_data);
    repeat (limit) begin
      @(posedge ring_clk);
      #0.001;
      if (requests[id].state == ANSWERED) break;
    end
    if (requests[id].state != ANSWERED) begin
      automatic string kind = requests[id].write ? "write" : "read";
      bench_fail($sformatf("no response within %0d ring cycles to a %s of address 0x%02h (state %s)", limit, kind,
                           requests[id].address, requests[id].state.name()));
    end
    status = requests[id].status;
    read_data = requests[id].read_data;
  endtask

  task automatic access(logic write, logic [7:0] address, logic [31:0] data, output logic [2:0] status,
                        output logic [31:0] read_data);
    automatic int id = issue(write, address, data);
    wait_answer(id, 400, status, read_data);
  endtask

  // a response from this node belongs to the oldest waiting request of its kind
  function automatic void take_response(logic [47:0] packet);
    automatic int match = -1;
    for (int i = 0; i < requests.size(); i++) begin
      if (requests[i].state == PENDING && requests[i].write == packet[46] && requests[i].address == packet[39:32]) begin
        match = i;
        break;
      end
    end
    // a response that matches no waiting request is a second, late or invented one
    if (match < 0) begin
      for (int i = 0; i < requests.size(); i++) begin
        if (requests[i].write == packet[46] && requests[i].address == packet[39:32]) begin
          if (requests[i].state == ABANDONED && grace) begin
            requests[i].state = ANSWERED;
            requests[i].status = packet[45:43];
            requests[i].read_data = packet[31:0];
            requests[i].answer_edge = edge_count;
            answered++;
            return;
          end
          if (requests[i].state == ABANDONED)
            bench_fail($sformatf("response to an access abandoned at a ring reset: %s", packet_text(packet)));
          if (requests[i].state == DROPPED)
            bench_fail($sformatf("response to a request dropped in the ring reset: %s", packet_text(packet)));
        end
      end
      bench_fail($sformatf("ring_out at ring edge %0d carries a packet that nothing asked for: %s", edge_count,
                           packet_text(packet)));
    end
    response_hops: assert (packet[42:40] == 0)
      else bench_fail($sformatf("response with hop count %0d: %s", packet[42:40], packet_text(packet)));
    response_status: assert (packet[45:43] <= BUSY)
      else bench_fail($sformatf("response with unknown status: %s", packet_text(packet)));
    write_response_data: assert (!packet[46] || packet[31:0] == requests[match].data)
      else bench_fail($sformatf("write response does not carry the write data 0x%08h: %s", requests[match].data,
                                packet_text(packet)));
    refused_read_data: assert (packet[46] || packet[45:43] == OKAY || packet[31:0] == 0)
      else bench_fail($sformatf("refused read returns data: %s", packet_text(packet)));
    requests[match].state = ANSWERED;
    requests[match].status = packet[45:43];
    requests[match].read_data = packet[31:0];
    requests[match].answer_edge = edge_count;
    answered++;
  endfunction

  always @(posedge ring_clk) begin
    automatic bit in_reset = !ring_rst_n;
    automatic bit dropping;
    automatic bit must_be_quiet;
    edge_count++;


    if (in_reset) begin
      low_edges++;
      high_edges = 0;
    end else begin
      high_edges++;
      if (low_edges > 0 && high_edges == 1) armed = armed || low_edges >= 3;
      if (high_edges > 6) low_edges = 0;
    end
    // the node sees the reset at the third low edge, and serves again from the sixth high edge
    grace = in_reset && low_edges <= 3;
    dropping = (in_reset && low_edges >= 3) || (!in_reset && low_edges > 0 && high_edges <= 5);

    // packets taken at the first two edges of a reset may still leave, up to the third edge
    must_be_quiet = armed && ((in_reset && low_edges >= 4) || (!in_reset && high_edges <= 6));

    if (trace && (ring_out_valid || driven.valid)) begin
      $display("ring edge %0d (reset %0d, low %0d, high %0d): in %s, out %s", edge_count, in_reset, low_edges, high_edges, driven.valid ? packet_text(driven.packet) : "-",
               ring_out_valid ? packet_text(ring_out_data) : "-");
    end

    // what the node sent
    if (armed || !in_reset) begin
      if (must_be_quiet && ring_out_valid) begin
        bench_fail($sformatf("ring_out_valid at ring edge %0d, %0s ring_rst_n: %s", edge_count,
                             in_reset ? $sformatf("%0d edges into", low_edges)
                                      : $sformatf("%0d edges after the release of", high_edges),
                             packet_text(ring_out_data)));
      end else if (pass_due && !(in_reset && low_edges == 1)) begin
        if (!ring_out_valid || ring_out_data !== pass_packet) begin
          bench_fail($sformatf("ring edge %0d: a passed packet is due (%s), ring_out holds %s", edge_count,
                               packet_text(pass_packet), ring_out_valid ? packet_text(ring_out_data) : "nothing"));
        end
        passed++;
        last_pass_edge = edge_count;
      end else if (ring_out_valid) begin
        if (pass_due && ring_out_data === pass_packet) begin
          passed++;
          last_pass_edge = edge_count;
        end else if (!ring_out_data[47]) begin
          bench_fail($sformatf("ring edge %0d: the node sent a request of its own: %s", edge_count, packet_text(ring_out_data)));
        end else begin
          take_response(ring_out_data);
        end
      end
    end

    // an access in flight is abandoned once the ring reset acts
    if (in_reset && low_edges >= 3) begin
      foreach (requests[i]) begin
        if (requests[i].state == PENDING) requests[i].state = ABANDONED;
      end
    end

    // what the node took at this edge
    pass_due = 1'b0;
    if (driven.valid) begin
      if (dropping) begin
        dropped++;
        if (driven.request >= 0) requests[driven.request].state = DROPPED;
      end else if (driven.packet[47]) begin
        pass_due = 1'b1;
        pass_packet = driven.packet;
      end else if (driven.packet[42:40] != 0) begin
        pass_due = 1'b1;
        pass_packet = driven.packet;
        pass_packet[42:40] = driven.packet[42:40] - 1;
      end else begin
        automatic int id = driven.request;
        if (id < 0) begin
          requests.push_back('{driven.packet[46], driven.packet[39:32], driven.packet[31:0], QUEUED, 3'd0, 32'd0, 0, 0});
          id = requests.size() - 1;
        end
        requests[id].state = PENDING;
        requests[id].sent_edge = edge_count;
      end
    end

    // drive the next slot, with junk on the data lines between packets
    if (outgoing.size() > 0) begin
      driven = outgoing.pop_front();
    end else begin
      driven = '{1'b0, {$urandom, $urandom} & 48'hFFFF_FFFF_FFFF, -1};
    end
    ring_in_valid <= driven.valid;
    ring_in_data <= driven.packet;
  end

endmodule
