module bin_merge
  import binner_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [1:0]             partition,

  // coders
  input  logic [BANKS-1:0]       coder_waiting,
  input  logic [BANKS-1:0]       coder_reading,
  input  logic [BANKS-1:0][5:0]  coder_word,
  output logic [BANKS-1:0]       read_select,
  output logic                   coder_restart,
  output logic [1:0]             coder_batch,
  input  logic [BANKS-1:0][63:0] bank_read_data,

  // masks in bin order, with an end marker after each batch
  input  logic                   pop,
  output logic                   head_valid,
  output logic [63:0]            head_mask,
  output logic [9:0]             head_bin,
  output logic                   head_end
);

  localparam int DEPTH = 3;

  // lowest word first, and the lower bank on equal words, which is bin order
  logic [BANKS-1:0] lowest;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lowest[b] = coder_reading[b];
      for (int c = 0; c < BANKS; c++) begin
        if (c < b) begin
          lowest[b] &= !coder_reading[c] || coder_word[b] < coder_word[c];
        end else if (c > b) begin
          lowest[b] &= !coder_reading[c] || coder_word[b] <= coder_word[c];
        end
      end
    end
  end

  // issue a read or the end marker only with room for it in the queue below, counting the
  // two reads in flight and the entry that leaves this cycle
  logic [1:0] count;
  logic       first_valid;
  logic       second_valid;
  logic       room;
  logic       settled;
  logic       issue;
  logic       issue_end;

  assign room = pop || 3'(count) + 3'(first_valid) + 3'(second_valid) < 3'(DEPTH);
  assign settled = coder_waiting == '0;
  assign issue = settled && room;
  assign issue_end = issue && coder_reading == '0;
  assign read_select = issue ? lowest : '0;
  assign coder_restart = issue_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      coder_batch <= '0;
    end else if (issue_end) begin
      coder_batch <= coder_batch + 1'b1;
    end
  end

  // two stages of read latency
  logic       first_end;
  logic [1:0] first_bank;
  logic [5:0] first_word;
  logic       second_end;
  logic [1:0] second_bank;
  logic [5:0] second_word;
  logic [1:0] lowest_bank;

  always_comb begin
    lowest_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      lowest_bank |= lowest[b] ? 2'(b) : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= issue;
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_end <= issue_end;
    first_bank <= lowest_bank;
    first_word <= coder_word[lowest_bank];
    second_end <= first_end;
    second_bank <= first_bank;
    second_word <= first_word;
  end

  // landing queue for the read data
  typedef struct packed {
    logic [63:0] mask;
    logic [9:0]  bin;
    logic        last;
  } entry_t;

  entry_t     entries [DEPTH];
  entry_t     entry_in;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;

  assign entry_in.mask = bank_read_data[second_bank];
  assign entry_in.bin = {second_word, second_bank, partition};
  assign entry_in.last = second_end;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(second_valid && write_pointer == 2'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    entry_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= entry_in;
    end

    assign entries[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (second_valid) begin
        write_pointer <= write_pointer == 2'(DEPTH - 1) ? 2'd0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == 2'(DEPTH - 1) ? 2'd0 : read_pointer + 1'b1;
      end
      count <= count + 2'(second_valid) - 2'(pop);
    end
  end

  entry_t head;

  always_comb begin
    head = entries[0];
    if (read_pointer == 2'd1) begin
      head = entries[1];
    end
    if (read_pointer == 2'd2) begin
      head = entries[2];
    end
  end

  assign head_valid = count != '0;
  assign head_mask = head.mask;
  assign head_bin = head.bin;
  assign head_end = head.last;

endmodule
