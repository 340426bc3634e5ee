module bin_partition
  import binner_pkg::*;
#(
  parameter int BINS_PER_CYCLE = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,

  input  logic [1:0]           partition_index,

  // setup packets
  input  logic                 pkt_valid,
  input  logic [PKT_WIDTH-1:0] pkt_data,
  output logic                 pkt_credit,

  // record stream to the top merge
  output logic                 rec_valid,
  output logic [REC_WIDTH-1:0] rec_data,
  input  logic                 rec_credit
);

  localparam int ROW_WIDTH = BIN_COORD_WIDTH;
  localparam int HIGH_WIDTH = 30;

  // chains are stitched in the layout flow
  assign scan_out = '0;

  // port registers
  logic reset_n_q;
  logic reset;
  logic [1:0] partition_q;
  logic packet_valid_q;
  packet_t packet_q;
  logic record_credit_q;
  logic packet_clk;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = !reset_n_q;

  always_ff @(posedge clk) begin
    partition_q <= partition_index;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_valid_q <= 1'b0;
      record_credit_q <= 1'b0;
    end else begin
      packet_valid_q <= pkt_valid;
      record_credit_q <= rec_credit;
    end
  end

  clock_gate u_packet_gate (
    .clk(clk),
    .enable(pkt_valid),
    .scan_en(scan_en),
    .gated_clk(packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet_q <= packet_t'(pkt_data);
  end

  // packet queue
  logic                                 head_valid;
  logic                                 take;
  logic [2:0][HIGH_WIDTH-1:0]           head_base;
  logic [2:0][DIFF_WIDTH-1:0]           head_a;
  logic [2:0][DIFF_WIDTH-1:0]           head_b;
  logic [LOCAL_COLUMNS-1:0]             head_columns;
  logic [ROW_WIDTH-1:0]                 head_ymin;
  logic [ROW_WIDTH-1:0]                 head_ymax;
  logic [POSITION_WIDTH-1:0]            head_position;
  logic                                 head_close;

  bin_packet_queue u_packet_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .partition(partition_q),
    .in_valid(packet_valid_q),
    .in_packet(packet_q),
    .take(take),
    .credit(pkt_credit),
    .head_valid(head_valid),
    .head_base(head_base),
    .head_a(head_a),
    .head_b(head_b),
    .head_columns(head_columns),
    .head_ymin(head_ymin),
    .head_ymax(head_ymax),
    .head_position(head_position),
    .head_close(head_close)
  );

  // tester
  logic [BANKS-1:0]          bank_stall;
  logic [BANKS-1:0][1:0]     coder_batch;
  logic [1:0]                closed_batch;
  logic [BANKS-1:0]          request_first;
  logic [BANKS-1:0]          request_second;
  logic [BANKS-1:0]          hit_first;
  logic [BANKS-1:0]          hit_first_upper;
  logic [BANKS-1:0]          hit_second;
  logic [ROW_WIDTH-1:0]      hit_row;
  logic [POSITION_WIDTH-1:0] hit_position;
  logic [1:0]                hit_batch;

  bin_tester #(
    .BINS_PER_CYCLE(BINS_PER_CYCLE)
  ) u_tester (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_base(head_base),
    .head_a(head_a),
    .head_b(head_b),
    .head_columns(head_columns),
    .head_ymin(head_ymin),
    .head_ymax(head_ymax),
    .head_position(head_position),
    .head_close(head_close),
    .take(take),
    .bank_stall(bank_stall),
    .coder_batch(coder_batch),
    .request_first(request_first),
    .request_second(request_second),
    .hit_first(hit_first),
    .hit_first_upper(hit_first_upper),
    .hit_second(hit_second),
    .hit_row(hit_row),
    .hit_position(hit_position),
    .hit_batch(hit_batch),
    .closed_batch(closed_batch)
  );

  // banks with their queues and coders
  logic [BANKS-1:0]        record_valid;
  logic [BANKS-1:0]        record_end;
  logic [BANKS-1:0]        record_last;
  logic [BANKS-1:0]        record_raw;
  logic [BANKS-1:0][5:0]   record_word;
  logic [BANKS-1:0][63:0]  record_payload;
  logic [BANKS-1:0]        record_pop;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    bin_bank #(
      .ENTRIES_PER_CYCLE(BINS_PER_CYCLE / BANKS)
    ) u_bank (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .request_first(request_first[b]),
      .request_second(request_second[b]),
      .hit_first(hit_first[b]),
      .hit_first_upper(hit_first_upper[b]),
      .hit_second(hit_second[b]),
      .hit_row(hit_row),
      .hit_position(hit_position),
      .hit_batch(hit_batch),
      .stall(bank_stall[b]),
      .closed_batch(closed_batch),
      .coder_batch(coder_batch[b]),
      .record_valid(record_valid[b]),
      .record_end(record_end[b]),
      .record_last(record_last[b]),
      .record_raw(record_raw[b]),
      .record_word(record_word[b]),
      .record_payload(record_payload[b]),
      .record_pop(record_pop[b])
    );
  end

  // merge in bin order and output port
  bin_merge u_merge (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .partition(partition_q),
    .head_valid(record_valid),
    .head_end(record_end),
    .head_last(record_last),
    .head_raw(record_raw),
    .head_word(record_word),
    .head_payload(record_payload),
    .pop(record_pop),
    .credit(record_credit_q),
    .record_valid(rec_valid),
    .record_data(rec_data)
  );

endmodule
