module top_merge
  import binner_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  // record streams of the bin partitions
  input  logic [PARTITIONS-1:0]                 rec_valid,
  input  logic [PARTITIONS-1:0][REC_WIDTH-1:0]  rec_data,
  output logic [PARTITIONS-1:0]                 rec_credit,

  // merged stream, one word a cycle
  output logic                                  merge_valid,
  output logic                                  merge_end,
  output logic [REC_WIDTH-1:0]                  merge_word,
  input  logic                                  merge_take
);

  // reset copy beside this unit's logic
  logic unit_reset;

  always_ff @(posedge clk) begin
    unit_reset <= reset;
  end

  localparam int KEY_WIDTH = 11;

  logic [PARTITIONS-1:0] head_valid;
  logic [PARTITIONS-1:0] pop;
  logic [PARTITIONS-1:0][REC_WIDTH-1:0] popped;
  logic [PARTITIONS-1:0][KEY_WIDTH-1:0] key;
  logic [PARTITIONS-1:0][11:0] head_key;

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_queue
    top_record_queue u_queue (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .rec_valid(rec_valid[partition]),
      .rec_data(rec_data[partition]),
      .rec_credit(rec_credit[partition]),
      .head_valid(head_valid[partition]),
      .head_key(head_key[partition]),
      .pop(pop[partition]),
      .popped(popped[partition])
    );

    // an end word sorts after every bin index
    assign key[partition] = {head_key[partition][11:10] == WORD_END, head_key[partition][9:0]};
  end

  // lowest key of the four heads
  logic low_in_first_pair;
  logic low_in_second_pair;
  logic [KEY_WIDTH-1:0] first_pair_key;
  logic [KEY_WIDTH-1:0] second_pair_key;
  logic second_pair_wins;
  logic [1:0] winner;
  logic all_end;
  logic winner_raw;

  assign low_in_first_pair = key[1] < key[0];
  assign low_in_second_pair = key[3] < key[2];
  assign first_pair_key = low_in_first_pair ? key[1] : key[0];
  assign second_pair_key = low_in_second_pair ? key[3] : key[2];
  assign second_pair_wins = second_pair_key < first_pair_key;
  assign winner = second_pair_wins ? {1'b1, low_in_second_pair} : {1'b0, low_in_first_pair};
  assign all_end = second_pair_wins ? second_pair_key[KEY_WIDTH-1] : first_pair_key[KEY_WIDTH-1];
  assign winner_raw = head_key[winner][11:10] == WORD_RAW;

  // the second word of a raw record follows from the same queue without a compare
  logic raw_pending;
  logic [1:0] raw_queue;
  logic [1:0] source;
  logic [1:0] held;
  logic fire;

  // select stage
  logic select_valid;
  logic [1:0] select_queue;
  logic select_end;

  // output buffer of two words
  logic spare_valid;
  logic spare_end;
  logic [REC_WIDTH-1:0] spare_word;
  logic main_load;
  logic spare_load;

  // A word fires only while the buffer, after this cycle's take and with the word in the select stage,
  // holds at most one, so the buffer always has room when the word arrives and the select stage never waits.
  assign source = raw_pending ? raw_queue : winner;
  assign held = 2'(merge_valid) + 2'(spare_valid) - 2'(merge_valid && merge_take) + 2'(select_valid);
  assign fire = held <= 2'd1 && (raw_pending ? head_valid[raw_queue] : &head_valid);

  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      pop[partition] = fire && (source == 2'(partition) || (!raw_pending && all_end));
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      raw_pending <= 1'b0;
    end else if (fire) begin
      raw_pending <= !raw_pending && !all_end && winner_raw;
    end
  end

  always_ff @(posedge clk) begin
    if (fire && !raw_pending) begin
      raw_queue <= winner;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= fire;
    end
    select_queue <= source;
    select_end <= !raw_pending && all_end;
  end

  // the output register refills from the spare first, and the spare takes a selected word only while
  // the output register stays full
  assign main_load = (select_valid || spare_valid) && (!merge_valid || merge_take);
  assign spare_load = select_valid && merge_valid && !merge_take;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      merge_valid <= 1'b0;
      spare_valid <= 1'b0;
      merge_end <= 1'b0;
    end else begin
      merge_valid <= main_load || (merge_valid && !merge_take);
      spare_valid <= spare_load || (spare_valid && !merge_take);
      if (main_load) begin
        merge_end <= spare_valid ? spare_end : select_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_end <= select_end;
    end
  end

  logic word_clk;
  logic spare_clk;

  clock_gate u_word_gate (
    .clk(clk),
    .enable(main_load),
    .scan_en(scan_en),
    .gated_clk(word_clk)
  );

  clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .scan_en(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge word_clk) begin
    merge_word <= spare_valid ? spare_word : popped[select_queue];
  end

  always_ff @(posedge spare_clk) begin
    spare_word <= popped[select_queue];
  end

endmodule
