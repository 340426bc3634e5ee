module setup_output
  import binner_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  input  logic                     packet_valid,
  input  packet_t                  packet,
  input  logic [PRIM_ID_WIDTH-1:0] packet_prim_id,
  output logic                     advance,

  output logic                     pkt_valid,
  output logic [PKT_WIDTH-1:0]     pkt_data,
  input  logic [PARTITIONS-1:0]    pkt_credit,

  output logic                     prim_valid,
  output logic [PRIM_ID_WIDTH-1:0] prim_id,
  output logic                     prim_last,
  input  logic                     prim_credit
);

  localparam int PACKET_CREDIT_WIDTH = $clog2(PKT_QUEUE_DEPTH + 1);
  localparam int PRIM_CREDIT_WIDTH = $clog2(PRIM_SLOTS + 1);

  logic [PARTITIONS-1:0]          packet_returned;
  logic                           prim_returned;
  logic [PACKET_CREDIT_WIDTH-1:0] packet_credits [PARTITIONS];
  logic [PRIM_CREDIT_WIDTH-1:0]   prim_credits;
  logic [PARTITIONS-1:0]          partition_ready;
  logic                           prim_ready;
  logic                           send;
  logic                           send_clk;
  packet_t                        sent_packet;

  // returned credits, registered at the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      packet_returned <= '0;
      prim_returned <= 1'b0;
    end else begin
      packet_returned <= pkt_credit;
      prim_returned <= prim_credit;
    end
  end

  // credit counts
  // a credit returned in this cycle can be spent at once, which shortens the loop by one cycle
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    assign partition_ready[p] = (packet_credits[p] != '0) | packet_returned[p];

    always_ff @(posedge clk) begin
      if (reset) begin
        packet_credits[p] <= PACKET_CREDIT_WIDTH'(PKT_QUEUE_DEPTH);
      end else begin
        packet_credits[p] <= packet_credits[p] + PACKET_CREDIT_WIDTH'(packet_returned[p]) - PACKET_CREDIT_WIDTH'(send);
      end
    end
  end

  assign prim_ready = (prim_credits != '0) | prim_returned;

  always_ff @(posedge clk) begin
    if (reset) begin
      prim_credits <= PRIM_CREDIT_WIDTH'(PRIM_SLOTS);
    end else begin
      prim_credits <= prim_credits + PRIM_CREDIT_WIDTH'(prim_returned) - PRIM_CREDIT_WIDTH'(send);
    end
  end

  assign send = packet_valid & (&partition_ready) & prim_ready;
  assign advance = ~packet_valid | send;

  // output registers
  clock_gate u_send_gate (
    .clk(clk),
    .enable(send),
    .scan_en(scan_en),
    .gated_clk(send_clk)
  );

  always_ff @(posedge send_clk) begin
    sent_packet <= packet;
    prim_id <= packet_prim_id;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pkt_valid <= 1'b0;
    end else begin
      pkt_valid <= send;
    end
  end

  assign pkt_data = sent_packet;
  assign prim_valid = pkt_valid;
  assign prim_last = sent_packet.close;

endmodule
