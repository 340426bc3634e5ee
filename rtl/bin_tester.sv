module bin_tester
  import binner_pkg::*;
#(
  parameter int BINS_PER_CYCLE = 8
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  // head of the packet queue
  input  logic                              head_valid,
  input  logic [2:0][29:0]                  head_base,
  input  logic [2:0][DIFF_WIDTH-1:0]        head_a,
  input  logic [2:0][DIFF_WIDTH-1:0]        head_b,
  input  logic [LOCAL_COLUMNS-1:0]          head_columns,
  input  logic [BIN_COORD_WIDTH-1:0]        head_ymin,
  input  logic [BIN_COORD_WIDTH-1:0]        head_ymax,
  input  logic [POSITION_WIDTH-1:0]         head_position,
  input  logic                              head_close,
  output logic                              take,

  input  logic [BANKS-1:0]                  bank_stall,
  input  logic [BANKS-1:0][1:0]             coder_batch,

  // hits toward the bank queues, one register stage
  output logic [BANKS-1:0]                  request_first,
  output logic [BANKS-1:0]                  request_second,
  output logic [BANKS-1:0]                  hit_first,
  output logic [BANKS-1:0]                  hit_first_upper,
  output logic [BANKS-1:0]                  hit_second,
  output logic [BIN_COORD_WIDTH-1:0]        hit_row,
  output logic [POSITION_WIDTH-1:0]         hit_position,
  output logic [1:0]                        hit_batch,
  output logic [1:0]                        closed_batch
);

  localparam bit TWO_PASSES = BINS_PER_CYCLE == 4;

  // current packet
  logic                             current_valid;
  logic [2:0][29:0]                 accumulator [LOCAL_COLUMNS];
  logic [2:0][29:0]                 step;
  logic [LOCAL_COLUMNS-1:0]         columns;
  logic [BIN_COORD_WIDTH-1:0]       row;
  logic [BIN_COORD_WIDTH-1:0]       ymax;
  logic [POSITION_WIDTH-1:0]        position;
  logic                             close;
  logic [1:0]                       batch;
  logic                             last_row;
  logic                             second_pass;

  // batch bookkeeping
  logic [1:0]                       next_batch;
  logic                             batch_start;

  // control
  logic stall;
  logic emit;
  logic wide;
  logic last_pass;
  logic finish;
  logic advance_row;
  logic hold;
  logic start_values;

  assign stall = |bank_stall;
  assign emit = current_valid && !stall;
  assign wide = TWO_PASSES && |(columns[3:0] & columns[7:4]);
  assign last_pass = !wide || second_pass;
  assign finish = emit && last_pass && last_row;
  assign advance_row = emit && last_pass && !last_row;

  // a coder is never more than three batches behind, so batch numbers compare mod 4
  logic [BANKS-1:0] behind;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      behind[b] = next_batch - coder_batch[b] == 2'd3;
    end
  end

  assign hold = batch_start && behind != '0;
  assign take = head_valid && !hold && (!current_valid || finish);

  // whenever the accumulators load, this tells a new packet from a row step without the stall
  assign start_values = !current_valid || (last_pass && last_row);

  // accumulators: start values on a new packet, then one row step per row
  logic accumulator_clk;

  clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(take || advance_row),
    .scan_en(scan_en),
    .gated_clk(accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    for (int l = 0; l < LOCAL_COLUMNS; l++) begin
      for (int k = 0; k < 3; k++) begin
        if (start_values) begin
          accumulator[l][k] <= head_base[k] + {{(30 - DIFF_WIDTH){head_a[k][DIFF_WIDTH-1]}}, head_a[k]} * 30'(4 * l);
        end else begin
          accumulator[l][k] <= accumulator[l][k] + step[k];
        end
      end
    end
  end

  // packet fields, loaded once per packet
  logic packet_clk;

  clock_gate u_packet_gate (
    .clk(clk),
    .enable(take),
    .scan_en(scan_en),
    .gated_clk(packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    for (int k = 0; k < 3; k++) begin
      step[k] <= {{(30 - DIFF_WIDTH){head_b[k][DIFF_WIDTH-1]}}, head_b[k]};
    end
    columns <= head_columns;
    ymax <= head_ymax;
    position <= head_position;
    close <= head_close;
    batch <= next_batch;
  end

  // row walk
  always_ff @(posedge clk) begin
    if (take) begin
      row <= head_ymin;
      last_row <= head_ymin == head_ymax || head_columns == '0;
    end else if (advance_row) begin
      row <= row + 1'b1;
      last_row <= row + 1'b1 == ymax;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
      next_batch <= '0;
      batch_start <= 1'b1;
    end else begin
      if (take) begin
        current_valid <= 1'b1;
      end else if (finish) begin
        current_valid <= 1'b0;
      end

      if (take) begin
        batch_start <= head_close;
        if (head_close) begin
          next_batch <= next_batch + 1'b1;
        end
      end
    end
  end

  // second pass of a wide row
  if (TWO_PASSES) begin : g_passes
    always_ff @(posedge clk) begin
      if (reset || take) begin
        second_pass <= 1'b0;
      end else if (emit) begin
        second_pass <= wide && !second_pass;
      end
    end
  end else begin : g_one_pass
    assign second_pass = 1'b0;
  end

  // corner tests
  logic [LOCAL_COLUMNS-1:0] hit;

  always_comb begin
    for (int l = 0; l < LOCAL_COLUMNS; l++) begin
      hit[l] = columns[l]
               && !accumulator[l][0][29]
               && !accumulator[l][1][29]
               && !accumulator[l][2][29];
    end
  end

  // crossbar: local column l goes to bank l mod 4, as the first or the second entry of the cycle
  logic [BANKS-1:0] first;
  logic [BANKS-1:0] first_upper;
  logic [BANKS-1:0] second;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (!TWO_PASSES) begin
        first[b] = hit[b];
        first_upper[b] = 1'b0;
        second[b] = hit[b + 4];
      end else if (!second_pass) begin
        first[b] = columns[b] ? hit[b] : hit[b + 4];
        first_upper[b] = !columns[b];
        second[b] = 1'b0;
      end else begin
        first[b] = columns[b] && hit[b + 4];
        first_upper[b] = 1'b1;
        second[b] = 1'b0;
      end
    end
  end

  assign request_first = emit ? first : '0;
  assign request_second = emit ? second : '0;

  logic close_emitted;

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_first <= '0;
      close_emitted <= 1'b0;
      closed_batch <= '0;
    end else begin
      hit_first <= request_first;
      close_emitted <= finish && close;
      if (close_emitted) begin
        closed_batch <= closed_batch + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    hit_row <= row;
    hit_position <= position;
    hit_batch <= batch;
  end

  // with two passes every entry is a first one, naming its column; with one pass the upper
  // column is always the second entry
  if (TWO_PASSES) begin : g_upper
    always_ff @(posedge clk) begin
      hit_first_upper <= first_upper;
    end

    assign hit_second = request_second;
  end else begin : g_second
    always_ff @(posedge clk) begin
      if (reset) begin
        hit_second <= '0;
      end else begin
        hit_second <= request_second;
      end
    end

    assign hit_first_upper = first_upper;
  end

endmodule
