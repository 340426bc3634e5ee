module bin_coder (
  input  logic        clk,
  input  logic        reset,

  input  logic [63:0] word_valid,
  input  logic        start,
  input  logic        read_select,
  input  logic        restart,

  output logic        waiting,
  output logic        reading,
  output logic [5:0]  word
);

  // the next valid word above the one being read, or from word 0 at the start of a batch
  logic [63:0] above;
  logic [63:0] candidates;
  logic [63:0] lowest;
  logic [5:0]  next_word;

  assign above = waiting ? '1 : ~((64'd2 << word) - 64'd1);
  assign candidates = word_valid & above;
  assign lowest = candidates & (~candidates + 64'd1);

  always_comb begin
    next_word = '0;
    for (int w = 0; w < 64; w++) begin
      next_word |= lowest[w] ? 6'(w) : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 1'b1;
      reading <= 1'b0;
    end else if (restart) begin
      waiting <= 1'b1;
      reading <= 1'b0;
    end else if ((waiting && start) || read_select) begin
      waiting <= 1'b0;
      reading <= candidates != '0;
    end
  end

  always_ff @(posedge clk) begin
    if ((waiting && start) || read_select) begin
      word <= next_word;
    end
  end

endmodule
