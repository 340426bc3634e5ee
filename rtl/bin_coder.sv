module bin_coder
  import binner_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic        clk,
  input  logic        reset,

  // flags of the buffer being read, and a closed batch whose writes have retired
  input  logic [63:0] word_valid,
  input  logic        start,

  // position, seen by the buffer hand-off
  output logic        waiting,
  output logic [1:0]  batch,
  output logic [5:0]  word,

  output logic        read_enable,

  // slot that meets its read data two cycles later
  output logic        slot_valid,
  output logic        slot_end,
  output logic        slot_last,
  output logic [5:0]  slot_word,

  // a record left the queue
  input  logic        pop
);

  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  // the next valid word above the one being read, or from word 0 at the start of a batch
  logic [63:0] above;
  logic [63:0] candidates;
  logic [63:0] lowest;
  logic [5:0]  next_word;
  logic        found;

  assign above = waiting ? '1 : ~((64'd2 << word) - 64'd1);
  assign candidates = word_valid & above;
  assign lowest = candidates & (~candidates + 64'd1);
  assign found = candidates != '0;

  always_comb begin
    next_word = '0;
    for (int w = 0; w < 64; w++) begin
      next_word |= lowest[w] ? 6'(w) : 6'd0;
    end
  end

  // every slot reserves its queue entry when it issues, so the queue never overflows
  logic [COUNT_WIDTH-1:0] reserved;
  logic                   room;
  logic                   begin_batch;
  logic                   end_only;
  logic                   issue;
  logic                   finish;

  assign room = reserved != COUNT_WIDTH'(QUEUE_DEPTH);
  assign begin_batch = waiting && start;
  assign read_enable = !waiting && room;
  assign end_only = begin_batch && !found && room;
  assign issue = read_enable || end_only;
  assign finish = issue && !found;

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 1'b1;
      batch <= '0;
      reserved <= '0;
    end else begin
      if (begin_batch && found) begin
        waiting <= 1'b0;
      end else if (finish) begin
        waiting <= 1'b1;
      end
      if (finish) begin
        batch <= batch + 1'b1;
      end
      reserved <= reserved + COUNT_WIDTH'(issue) - COUNT_WIDTH'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (begin_batch || read_enable) begin
      word <= next_word;
    end
  end

  // two stages of read latency
  logic       first_valid;
  logic       first_end;
  logic       first_last;
  logic [5:0] first_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
      slot_valid <= 1'b0;
    end else begin
      first_valid <= issue;
      slot_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_end <= end_only;
    first_last <= !found;
    first_word <= word;
    slot_end <= first_end;
    slot_last <= first_last;
    slot_word <= first_word;
  end

endmodule
