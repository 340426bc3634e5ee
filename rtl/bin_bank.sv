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
  output logic [1:0]                    coder_batch,

  // coded records toward the partition merge
  output logic                          record_valid,
  output logic                          record_end,
  output logic                          record_last,
  output logic                          record_raw,
  output logic [5:0]                    record_word,
  output logic [63:0]                   record_payload,
  input  logic                          record_pop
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

  // buffer hand-off: batch n waits on a word that this bank's coder has not yet read in batch n - 2
  logic       coder_waiting;
  logic [5:0] coder_word;
  logic       coder_passed;
  logic       blocked;

  assign coder_passed = !coder_waiting && coder_word > head_word;
  assign blocked = head_batch - coder_batch == 2'd2 && !coder_passed;
  assign pop = head_valid && !blocked;

  // valid flags, one for each word of both buffers
  logic [127:0] word_valid;
  logic [6:0]   head_address;
  logic [6:0]   read_address;
  logic         read_enable;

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
        end else if (read_enable && read_address == 7'(w)) begin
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
  logic [63:0] read_data;

  assign write_bit = 64'd1 << write_position;
  assign write_mask = write_whole ? '1 : write_bit;

  bank_ram u_ram (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(write_valid),
    .write_address(write_address),
    .write_data(write_bit),
    .write_mask(write_mask),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data)
  );

  // coder: the queue keeps batch order, so a closed batch has retired once no head of it is left;
  // its last write can still sit in the write register, one cycle ahead of the first read
  localparam int RECORD_DEPTH = 3;

  logic       coder_start;
  logic       slot_valid;
  logic       slot_end;
  logic       slot_last;
  logic [5:0] slot_word;

  assign coder_start = closed_batch != coder_batch && !(head_valid && head_batch == coder_batch);

  bin_coder #(
    .QUEUE_DEPTH(RECORD_DEPTH)
  ) u_coder (
    .clk(clk),
    .reset(reset),
    .word_valid(coder_batch[0] ? word_valid[127:64] : word_valid[63:0]),
    .start(coder_start),
    .waiting(coder_waiting),
    .batch(coder_batch),
    .word(coder_word),
    .read_enable(read_enable),
    .slot_valid(slot_valid),
    .slot_end(slot_end),
    .slot_last(slot_last),
    .slot_word(slot_word),
    .pop(record_pop)
  );

  // coding stage and record queue
  logic        coded_raw;
  logic [63:0] coded_payload;

  bin_record_coder u_record_coder (
    .mask(read_data),
    .raw(coded_raw),
    .payload(coded_payload)
  );

  bin_record_queue #(
    .DEPTH(RECORD_DEPTH)
  ) u_records (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(slot_valid),
    .push_end(slot_end),
    .push_last(slot_last),
    .push_raw(coded_raw),
    .push_word(slot_word),
    .push_payload(coded_payload),
    .pop(record_pop),
    .head_valid(record_valid),
    .head_end(record_end),
    .head_last(record_last),
    .head_raw(record_raw),
    .head_word(record_word),
    .head_payload(record_payload)
  );

endmodule
