module bin_record_coder
  import binner_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // masks in bin order
  input  logic                 head_valid,
  input  logic [63:0]          head_mask,
  input  logic [9:0]           head_bin,
  input  logic                 head_end,
  output logic                 pop,

  // record port, 8 credits
  input  logic                 credit,
  output logic                 record_valid,
  output logic [REC_WIDTH-1:0] record_data
);

  function automatic logic [63:0] lowest_bit(logic [63:0] value);
    return value & (~value + 64'd1);
  endfunction

  function automatic logic [63:0] highest_bit(logic [63:0] value);
    return {<<{lowest_bit({<<{value}})}};
  endfunction

  function automatic logic [5:0] bit_index(logic [63:0] one_hot);
    logic [5:0] index;
    index = '0;
    for (int i = 0; i < 64; i++) begin
      index |= one_hot[i] ? 6'(i) : 6'd0;
    end
    return index;
  endfunction

  // runs: starts and ends of the groups of set bits, peeled two at a time from both sides
  logic [63:0] starts;
  logic [63:0] ends;
  logic [63:0] start_low;
  logic [63:0] start_high;
  logic [63:0] end_low;
  logic [63:0] end_high;
  logic [63:0] inner_starts;
  logic [63:0] inner_ends;
  logic [63:0] inner_start_low;
  logic [63:0] inner_start_high;
  logic [63:0] inner_end_low;
  logic [63:0] inner_end_high;
  logic [63:0] rest;
  logic [1:0]  extra_runs;

  assign starts = head_mask & ~{head_mask[62:0], 1'b0};
  assign ends = head_mask & ~{1'b0, head_mask[63:1]};
  assign start_low = lowest_bit(starts);
  assign start_high = highest_bit(starts);
  assign end_low = lowest_bit(ends);
  assign end_high = highest_bit(ends);
  assign inner_starts = starts & ~start_low & ~start_high;
  assign inner_ends = ends & ~end_low & ~end_high;
  assign inner_start_low = lowest_bit(inner_starts);
  assign inner_start_high = highest_bit(inner_starts);
  assign inner_end_low = lowest_bit(inner_ends);
  assign inner_end_high = highest_bit(inner_ends);
  assign rest = inner_starts & ~inner_start_low & ~inner_start_high;

  always_comb begin
    if (inner_starts == '0) begin
      extra_runs = start_low == start_high ? 2'd0 : 2'd1;
    end else begin
      extra_runs = inner_start_low == inner_start_high ? 2'd2 : 2'd3;
    end
  end

  // coding register
  logic                 held;
  logic                 release_held;
  logic                 second_word;
  logic                 send;
  logic [3:0]           credits;
  logic                 held_end;
  logic                 held_raw;
  logic [1:0]           held_extra_runs;
  logic [9:0]           held_bin;
  logic [63:0]          held_mask;
  logic [3:0][5:0]      held_start;
  logic [3:0][5:0]      held_stop;
  logic                 coding_clk;

  assign send = held && credits != '0;
  assign release_held = send && !(held_raw && !second_word);
  assign pop = head_valid && (!held || release_held);

  clock_gate u_coding_gate (
    .clk(clk),
    .enable(pop),
    .scan_en(scan_en),
    .gated_clk(coding_clk)
  );

  always_ff @(posedge coding_clk) begin
    held_end <= head_end;
    held_raw <= !head_end && rest != '0;
    held_extra_runs <= extra_runs;
    held_bin <= head_bin;
    held_mask <= head_mask;
    held_start[0] <= bit_index(start_low);
    held_start[1] <= bit_index(inner_start_low);
    held_start[2] <= bit_index(inner_start_high);
    held_start[3] <= bit_index(start_high);
    held_stop[0] <= bit_index(end_low);
    held_stop[1] <= bit_index(inner_end_low);
    held_stop[2] <= bit_index(inner_end_high);
    held_stop[3] <= bit_index(end_high);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= 1'b0;
      second_word <= 1'b0;
      credits <= 4'(REC_QUEUE_DEPTH);
    end else begin
      if (pop) begin
        held <= 1'b1;
      end else if (release_held) begin
        held <= 1'b0;
      end
      if (send) begin
        second_word <= held_raw && !second_word;
      end
      credits <= credits - 4'(send) + 4'(credit);
    end
  end

  // record words: runs fill from run 0, and the last run always comes from the top end
  logic [3:0][11:0] runs;
  logic [REC_WIDTH-1:0] word;

  function automatic logic [11:0] run_field(logic [5:0] first, logic [5:0] last);
    return {last - first, first};
  endfunction

  always_comb begin
    runs = '0;
    runs[0] = run_field(held_start[0], held_stop[0]);
    case (held_extra_runs)
      2'd1: begin
        runs[1] = run_field(held_start[3], held_stop[3]);
      end
      2'd2: begin
        runs[1] = run_field(held_start[1], held_stop[1]);
        runs[2] = run_field(held_start[3], held_stop[3]);
      end
      2'd3: begin
        runs[1] = run_field(held_start[1], held_stop[1]);
        runs[2] = run_field(held_start[2], held_stop[2]);
        runs[3] = run_field(held_start[3], held_stop[3]);
      end
      default: begin
      end
    endcase

    if (held_end) begin
      word = {WORD_END, 62'd0};
    end else if (held_raw && second_word) begin
      word = held_mask;
    end else if (held_raw) begin
      word = {WORD_RAW, held_bin, 52'd0};
    end else begin
      word = {WORD_RUNS, held_bin, held_extra_runs, 2'b00, runs};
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
