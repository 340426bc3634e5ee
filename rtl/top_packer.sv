module top_packer
  import binner_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,

  // header and ID beats
  input  logic                          header_valid,
  input  logic [2*REC_WIDTH-1:0]        header_data,
  input  logic                          header_last,
  input  logic                          header_half,
  output logic                          header_take,

  // merged records
  input  logic                          merge_valid,
  input  logic                          merge_end,
  input  logic [REC_WIDTH-1:0]          merge_word,
  output logic                          merge_take,

  // staging writes
  output logic                          stage_write,
  output logic [5:0]                    stage_address,
  output logic [AXI_DATA_WIDTH-1:0]     stage_data,
  output logic [6:0]                    stage_write_pointer,
  input  logic [6:0]                    stage_read_pointer,

  // line descriptors
  output logic                          line_push,
  output logic [3:0]                    line_last_beat,
  output logic                          line_half,
  output logic                          line_batch_end,
  input  logic                          line_space
);

  // reset copy beside this unit's logic
  logic unit_reset;

  always_ff @(posedge clk) begin
    unit_reset <= reset;
  end

  localparam int WORD_COUNT_WIDTH = 12;

  logic [BATCH_NUMBER_WIDTH-1:0] batch_number;
  logic records_phase;
  logic residual_valid;
  logic [REC_WIDTH-1:0] residual;
  logic [WORD_COUNT_WIDTH-1:0] words;
  logic [3:0] line_beat;
  logic staging_full;
  logic space;
  logic end_write;

  assign staging_full = stage_write_pointer[6] != stage_read_pointer[6]
                        && stage_write_pointer[5:0] == stage_read_pointer[5:0];
  assign space = !staging_full && line_space;
  assign header_take = !records_phase && header_valid && space;
  assign merge_take = records_phase && merge_valid && space;
  assign end_write = merge_take && merge_end;

  // end word
  logic [WORD_COUNT_WIDTH-1:0] batch_words;
  logic [WORD_COUNT_WIDTH-6:0] batch_lines;
  logic [REC_WIDTH-1:0] end_word;

  assign batch_words = words + 1'b1;
  assign batch_lines = words[WORD_COUNT_WIDTH-1:5] + 1'b1;
  assign end_word = {WORD_END, 6'b0, batch_number, 8'b0, 16'(batch_words), 16'(batch_lines)};

  // beats
  assign stage_write = (header_take && !header_half) || (merge_take && (residual_valid || merge_end));
  assign stage_address = stage_write_pointer[5:0];

  always_comb begin
    if (!records_phase) begin
      stage_data = header_data;
    end else if (residual_valid) begin
      stage_data = {merge_end ? end_word : merge_word, residual};
    end else begin
      stage_data = {{REC_WIDTH{1'b0}}, end_word};
    end
  end

  assign line_push = stage_write && (line_beat == 4'd15 || end_write);
  assign line_last_beat = line_beat;
  assign line_half = end_write && !residual_valid;
  assign line_batch_end = end_write;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      records_phase <= 1'b0;
      residual_valid <= 1'b0;
      words <= '0;
      line_beat <= '0;
      batch_number <= '0;
      stage_write_pointer <= '0;
    end else begin
      if (header_take && header_last) begin
        records_phase <= 1'b1;
      end else if (end_write) begin
        records_phase <= 1'b0;
      end

      if (header_take) begin
        residual_valid <= header_half;
      end else if (merge_take) begin
        residual_valid <= !residual_valid && !merge_end;
      end

      if (end_write) begin
        words <= '0;
        line_beat <= '0;
        batch_number <= batch_number + 1'b1;
      end else begin
        words <= words + WORD_COUNT_WIDTH'(header_take) + WORD_COUNT_WIDTH'(header_take && !header_half)
                 + WORD_COUNT_WIDTH'(merge_take);
        line_beat <= line_beat + 4'(stage_write);
      end

      stage_write_pointer <= stage_write_pointer + 7'(stage_write);
    end
  end

  always_ff @(posedge clk) begin
    if (header_take && header_half) begin
      residual <= header_data[REC_WIDTH-1:0];
    end else if (merge_take && !residual_valid) begin
      residual <= merge_word;
    end
  end

endmodule
