module bin_bank
  import binner_pkg::*;
#(
  parameter int ENTRIES_PER_CYCLE = 2
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // hits of this bank from the tester
  input  logic                          request_first,
  input  logic                          request_second,
  input  logic                          hit_first,
  input  logic                          hit_first_upper,
  input  logic                          hit_second,
  input  logic [BIN_COORD_WIDTH-1:0]    hit_row,
  input  logic [POSITION_WIDTH-1:0]     hit_position,
  input  logic [1:0]                    hit_batch,
  output logic                          stall,

  // batch state
  input  logic [1:0]                    closed_batch,
  input  logic [1:0]                    coder_batch,

  // coder, driven by the merge
  input  logic                          read_select,
  input  logic                          coder_restart,
  output logic                          coder_waiting,
  output logic                          coder_reading,
  output logic [5:0]                    coder_word,
  output logic [63:0]                   read_data
);

  logic                      head_valid;
  logic [1:0]                head_batch;
  logic [5:0]                head_word;
  logic [POSITION_WIDTH-1:0] head_position;
  logic                      pop;

  bin_bank_queue #(
    .ENTRIES_PER_CYCLE(ENTRIES_PER_CYCLE)
  ) u_queue (
    .clk(clk),
    .reset(reset),
    .first(hit_first),
    .first_upper(hit_first_upper),
    .second(hit_second),
    .row(hit_row),
    .position(hit_position),
    .batch(hit_batch),
    .next_first(request_first),
    .next_second(request_second),
    .stall(stall),
    .head_valid(head_valid),
    .head_batch(head_batch),
    .head_word(head_word),
    .head_position(head_position),
    .pop(pop)
  );

  // buffer hand-off: batch n waits on a word that the coder has not yet read in batch n - 2
  logic coder_done;
  logic coder_passed;
  logic blocked;

  assign coder_done = !coder_waiting && !coder_reading;
  assign coder_passed = coder_done || (coder_reading && coder_word > head_word);
  assign blocked = head_batch - coder_batch == 2'd2 && !coder_passed;
  assign pop = head_valid && !blocked;

  // valid flags, one for each word of both buffers
  logic [127:0] word_valid;
  logic [6:0]   head_address;
  logic [6:0]   read_address;

  assign head_address = {head_batch[0], head_word};
  assign read_address = {coder_batch[0], coder_word};

  // a set and a clear never meet on one word: the set waits for the coder to pass it
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= '0;
    end else begin
      for (int w = 0; w < 128; w++) begin
        if (pop && head_address == 7'(w)) begin
          word_valid[w] <= 1'b1;
        end else if (read_select && read_address == 7'(w)) begin
          word_valid[w] <= 1'b0;
        end
      end
    end
  end

  // write register in front of the macro
  logic                      write_valid;
  logic [6:0]                write_address;
  logic [POSITION_WIDTH-1:0] write_position;
  logic                      write_whole;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      write_address <= head_address;
      write_position <= head_position;
      write_whole <= !word_valid[head_address];
    end
  end

  // the first write of a word in a batch writes all of it, so no clearing pass is needed
  logic [63:0] write_bit;
  logic [63:0] write_mask;

  assign write_bit = 64'd1 << write_position;
  assign write_mask = write_whole ? '1 : write_bit;

  bank_ram u_ram (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(write_valid),
    .write_address(write_address),
    .write_data(write_bit),
    .write_mask(write_mask),
    .read_enable(read_select),
    .read_address(read_address),
    .read_data(read_data)
  );

  // coder
  logic coder_start;

  // the queue keeps batch order, so the batch has retired once its head shows another batch;
  // waiting for the write register too puts the first read two cycles behind the last write
  assign coder_start = closed_batch != coder_batch
                       && !(head_valid && head_batch == coder_batch)
                       && !(write_valid && write_address[6] == coder_batch[0]);

  bin_coder u_coder (
    .clk(clk),
    .reset(reset),
    .word_valid(coder_batch[0] ? word_valid[127:64] : word_valid[63:0]),
    .start(coder_start),
    .read_select(read_select),
    .restart(coder_restart),
    .waiting(coder_waiting),
    .reading(coder_reading),
    .word(coder_word)
  );

endmodule
