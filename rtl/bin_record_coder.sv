module bin_record_coder
  import binner_pkg::*;
(
  input  logic [63:0] mask,

  // raw record: the mask; run record: run count and the first and last position of each run
  output logic        raw,
  output logic [63:0] payload
);

  function automatic logic [31:0] lowest_bit(logic [31:0] value);
    return value & (~value + 32'd1);
  endfunction

  function automatic logic [31:0] highest_bit(logic [31:0] value);
    return {<<{lowest_bit({<<{value}})}};
  endfunction

  function automatic logic [5:0] position(logic [31:0] pair, logic [31:0] odd);
    logic [5:0] index;
    index = '0;
    for (int j = 0; j < 32; j++) begin
      index |= pair[j] ? {5'(j), odd[j]} : 6'd0;
    end
    return index;
  endfunction

  // two starts or two ends are never adjacent, so each pair of positions holds at most one of
  // them and the searches run over 32 pairs
  logic [63:0] starts;
  logic [63:0] ends;
  logic [31:0] start_pairs;
  logic [31:0] start_odd;
  logic [31:0] end_pairs;
  logic [31:0] end_odd;

  assign starts = mask & ~{mask[62:0], 1'b0};
  assign ends = mask & ~{1'b0, mask[63:1]};

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      start_pairs[j] = starts[2 * j] || starts[2 * j + 1];
      start_odd[j] = starts[2 * j + 1];
      end_pairs[j] = ends[2 * j] || ends[2 * j + 1];
      end_odd[j] = ends[2 * j + 1];
    end
  end

  // runs peeled two at a time from both sides
  logic [31:0] start_low;
  logic [31:0] start_high;
  logic [31:0] end_low;
  logic [31:0] end_high;
  logic [31:0] inner_starts;
  logic [31:0] inner_ends;
  logic [31:0] inner_start_low;
  logic [31:0] inner_start_high;
  logic [31:0] inner_end_low;
  logic [31:0] inner_end_high;
  logic [31:0] rest;

  assign start_low = lowest_bit(start_pairs);
  assign start_high = highest_bit(start_pairs);
  assign end_low = lowest_bit(end_pairs);
  assign end_high = highest_bit(end_pairs);
  assign inner_starts = start_pairs & ~start_low & ~start_high;
  assign inner_ends = end_pairs & ~end_low & ~end_high;
  assign inner_start_low = lowest_bit(inner_starts);
  assign inner_start_high = highest_bit(inner_starts);
  assign inner_end_low = lowest_bit(inner_ends);
  assign inner_end_high = highest_bit(inner_ends);
  assign rest = inner_starts & ~inner_start_low & ~inner_start_high;

  logic [3:0][5:0] first;
  logic [3:0][5:0] last;

  assign first[0] = position(start_low, start_odd);
  assign first[1] = position(inner_start_low, start_odd);
  assign first[2] = position(inner_start_high, start_odd);
  assign first[3] = position(start_high, start_odd);
  assign last[0] = position(end_low, end_odd);
  assign last[1] = position(inner_end_low, end_odd);
  assign last[2] = position(inner_end_high, end_odd);
  assign last[3] = position(end_high, end_odd);

  logic [1:0] extra_runs;

  always_comb begin
    if (inner_starts == '0) begin
      extra_runs = first[0] == first[3] ? 2'd0 : 2'd1;
    end else begin
      extra_runs = first[1] == first[2] ? 2'd2 : 2'd3;
    end
  end

  // runs fill from run 0, and the last run always comes from the top end; unused runs stay 0
  logic [3:0][11:0] runs;

  always_comb begin
    runs = '0;
    runs[0] = {last[0], first[0]};
    case (extra_runs)
      2'd1: begin
        runs[1] = {last[3], first[3]};
      end
      2'd2: begin
        runs[1] = {last[1], first[1]};
        runs[2] = {last[3], first[3]};
      end
      2'd3: begin
        runs[1] = {last[1], first[1]};
        runs[2] = {last[2], first[2]};
        runs[3] = {last[3], first[3]};
      end
      default: begin
      end
    endcase
  end

  assign raw = rest != '0;
  assign payload = raw ? mask : {12'd0, extra_runs, 2'b00, runs};

endmodule
