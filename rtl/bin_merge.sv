module bin_merge
  import binner_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [1:0]             partition,

  // heads of the four record queues
  input  logic [BANKS-1:0]       head_valid,
  input  logic [BANKS-1:0]       head_end,
  input  logic [BANKS-1:0]       head_last,
  input  logic [BANKS-1:0]       head_raw,
  input  logic [BANKS-1:0][5:0]  head_word,
  input  logic [BANKS-1:0][63:0] head_payload,
  output logic [BANKS-1:0]       pop,

  // record port, 8 credits
  input  logic                   credit,
  output logic                   record_valid,
  output logic [REC_WIDTH-1:0]   record_data
);

  // a bank that sent its last record of the batch waits for the end word with its next batch held
  logic [BANKS-1:0] ended;
  logic [BANKS-1:0] ready;
  logic [BANKS-1:0] record;

  assign ready = ended | head_valid;
  assign record = head_valid & ~ended & ~head_end;

  // lowest word first, and the lower bank on equal words, which is bin order
  logic [BANKS-1:0] lowest;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lowest[b] = record[b];
      for (int c = 0; c < BANKS; c++) begin
        if (c < b) begin
          lowest[b] &= !record[c] || head_word[b] < head_word[c];
        end else if (c > b) begin
          lowest[b] &= !record[c] || head_word[b] <= head_word[c];
        end
      end
    end
  end

  // the second word of a raw record follows its first from the same bank
  logic             second_word;
  logic [1:0]       second_bank;
  logic [BANKS-1:0] choice;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      choice[b] = second_word ? second_bank == 2'(b) : lowest[b];
    end
  end

  logic [1:0]  chosen_bank;
  logic        chosen_raw;
  logic        chosen_last;
  logic [5:0]  chosen_word;
  logic [63:0] chosen_payload;

  always_comb begin
    chosen_bank = '0;
    chosen_raw = 1'b0;
    chosen_last = 1'b0;
    chosen_word = '0;
    chosen_payload = '0;
    for (int b = 0; b < BANKS; b++) begin
      chosen_bank |= choice[b] ? 2'(b) : 2'd0;
      chosen_raw |= choice[b] && head_raw[b];
      chosen_last |= choice[b] && head_last[b];
      chosen_word |= choice[b] ? head_word[b] : 6'd0;
      chosen_payload |= choice[b] ? head_payload[b] : 64'd0;
    end
  end

  // send only with a credit, and only once every bank shows its next record or has ended
  logic [3:0] credits;
  logic       send;
  logic       any_record;
  logic       end_word;
  logic       first_of_raw;

  assign any_record = record != '0;
  assign send = credits != '0 && (second_word || ready == '1);
  assign end_word = send && !second_word && !any_record;
  assign first_of_raw = send && !second_word && any_record && chosen_raw;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (end_word) begin
        pop[b] = !ended[b];
      end else begin
        pop[b] = send && choice[b] && !first_of_raw;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ended <= '0;
      second_word <= 1'b0;
      credits <= 4'(REC_QUEUE_DEPTH);
    end else begin
      if (end_word) begin
        ended <= '0;
      end else if (chosen_last) begin
        ended <= ended | pop;
      end
      if (send) begin
        second_word <= first_of_raw;
      end
      credits <= credits - 4'(send) + 4'(credit);
    end
  end

  always_ff @(posedge clk) begin
    if (first_of_raw) begin
      second_bank <= chosen_bank;
    end
  end

  // record words: a run's length is formed here, once for the partition
  logic [3:0][11:0]     runs;
  logic [9:0]           bin;
  logic [REC_WIDTH-1:0] word;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      runs[r] = {chosen_payload[12 * r + 6 +: 6] - chosen_payload[12 * r +: 6], chosen_payload[12 * r +: 6]};
    end
  end

  assign bin = {chosen_word, chosen_bank, partition};

  always_comb begin
    if (second_word) begin
      word = chosen_payload;
    end else if (!any_record) begin
      word = {WORD_END, 62'd0};
    end else if (chosen_raw) begin
      word = {WORD_RAW, bin, 52'd0};
    end else begin
      word = {WORD_RUNS, bin, chosen_payload[51:50], 2'b00, runs};
    end
  end

  // output port register
  logic record_clk;

  clock_gate u_record_gate (
    .clk(clk),
    .enable(send),
    .scan_en(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= send;
    end
  end

  always_ff @(posedge record_clk) begin
    record_data <= word;
  end

endmodule
