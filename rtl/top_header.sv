module top_header
  import binner_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // primitive IDs from the setup partition
  input  logic                          prim_valid,
  input  logic [PRIM_ID_WIDTH-1:0]      prim_id,
  input  logic                          prim_last,
  output logic                          prim_credit,

  // header and ID words, one beat a cycle
  output logic                          beat_valid,
  output logic [2*REC_WIDTH-1:0]        beat_data,
  output logic                          beat_last,
  output logic                          beat_half,
  input  logic                          beat_take
);

  // reset copy beside this unit's logic
  logic unit_reset;

  always_ff @(posedge clk) begin
    unit_reset <= reset;
  end

  localparam int SLOT_WIDTH = $clog2(PRIM_SLOTS);
  localparam int LANES = 8;
  localparam int LANE_WIDTH = $clog2(LANES);
  localparam int SCAN_WIDTH = 16;
  localparam int SCAN_BITS = $clog2(SCAN_WIDTH);
  localparam int COUNT_WIDTH = POSITION_WIDTH + 1;

  // boundary register
  logic arrival_valid;
  logic [PRIM_ID_WIDTH-1:0] arrival_id;
  logic arrival_last;
  logic arrival_clk;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= prim_valid;
    end
  end

  clock_gate u_arrival_gate (
    .clk(clk),
    .enable(prim_valid),
    .scan_en(scan_en),
    .gated_clk(arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_id <= prim_id;
    arrival_last <= prim_last;
  end

  // ID slots, written in arrival order
  logic [SLOT_WIDTH:0] write_pointer;
  logic [PRIM_ID_WIDTH-1:0] slot_id [PRIM_SLOTS];
  logic [PRIM_SLOTS-1:0] slot_last;
  logic [PRIM_SLOTS-1:0] slot_found;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + (SLOT_WIDTH+1)'(arrival_valid);
    end
  end

  for (genvar slot = 0; slot < PRIM_SLOTS; slot++) begin : g_slot
    logic slot_clk;
    logic slot_write;
    logic [PRIM_ID_WIDTH-1:0] stored;

    assign slot_write = arrival_valid && write_pointer[SLOT_WIDTH-1:0] == SLOT_WIDTH'(slot);

    clock_gate u_gate (
      .clk(clk),
      .enable(slot_write),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= arrival_id;
    end

    // the scan clears the flag that it finds, so slots ahead of the write pointer read 0
    always_ff @(posedge clk) begin
      if (unit_reset) begin
        slot_last[slot] <= 1'b0;
      end else if (slot_write) begin
        slot_last[slot] <= arrival_last;
      end else if (slot_found[slot]) begin
        slot_last[slot] <= 1'b0;
      end
    end

    assign slot_id[slot] = stored;
  end

  // batch lengths, found by a scan of the last flags sixteen slots at a time
  logic [SLOT_WIDTH:0] scan_pointer;
  logic [COUNT_WIDTH-1:0] scan_length;
  logic [SLOT_WIDTH:0] unscanned;
  logic [SCAN_BITS-1:0] scan_offset;
  logic [SCAN_WIDTH-1:0] scan_flags;
  logic [SCAN_WIDTH-1:0] scan_ahead;
  logic [SCAN_BITS-1:0] scan_first;
  logic [SCAN_BITS:0] group_rest;
  logic scan_found;
  logic scan_step;
  logic group_done;

  assign unscanned = write_pointer - scan_pointer;
  assign scan_offset = scan_pointer[SCAN_BITS-1:0];
  // slots of the group behind the pointer may already hold the next lap
  assign scan_ahead = {SCAN_WIDTH{1'b1}} << scan_offset;
  assign scan_flags = slot_last[scan_pointer[SLOT_WIDTH-1:SCAN_BITS]*SCAN_WIDTH +: SCAN_WIDTH] & scan_ahead;
  assign group_rest = (SCAN_BITS+1)'(SCAN_WIDTH) - (SCAN_BITS+1)'(scan_offset);
  assign scan_found = |scan_flags;

  always_comb begin
    scan_first = '0;
    for (int index = SCAN_WIDTH - 1; index >= 0; index--) begin
      if (scan_flags[index]) begin
        scan_first = SCAN_BITS'(index);
      end
    end
  end

  // batch lengths waiting for their header, each with its count of ID words
  logic [1:0] length_valid;
  logic [1:0][COUNT_WIDTH-1:0] length_queue;
  logic [1:0][POSITION_WIDTH-2:0] words_queue;
  logic length_push;
  logic length_pop;
  logic [COUNT_WIDTH-1:0] found_length;
  logic [POSITION_WIDTH-2:0] found_words;

  assign scan_step = !length_valid[1];
  assign length_push = scan_step && scan_found;
  assign group_done = scan_step && !scan_found && unscanned >= (SLOT_WIDTH+1)'(group_rest);
  assign found_length = scan_length - COUNT_WIDTH'(scan_offset) + COUNT_WIDTH'(scan_first) + 1'b1;
  // (length + 3) div 4, summed apart from the length so that the scan's path gets no longer
  assign found_words = (POSITION_WIDTH-1)'((scan_length - COUNT_WIDTH'(scan_offset) + COUNT_WIDTH'(scan_first)
                                            + COUNT_WIDTH'(4)) >> 2);
  assign slot_found = length_push ? PRIM_SLOTS'(1) << {scan_pointer[SLOT_WIDTH-1:SCAN_BITS], scan_first} : '0;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      scan_pointer <= '0;
      scan_length <= '0;
    end else if (length_push) begin
      scan_pointer <= {scan_pointer[SLOT_WIDTH:SCAN_BITS], scan_first} + 1'b1;
      scan_length <= '0;
    end else if (group_done) begin
      scan_pointer <= scan_pointer + (SLOT_WIDTH+1)'(group_rest);
      scan_length <= scan_length + COUNT_WIDTH'(group_rest);
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      length_valid <= '0;
    end else if (length_push && !length_pop) begin
      length_valid <= {length_valid[0], 1'b1};
    end else if (length_pop && !length_push) begin
      length_valid <= {1'b0, length_valid[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (length_pop) begin
      length_queue[0] <= length_valid[1] ? length_queue[1] : found_length;
      words_queue[0] <= length_valid[1] ? words_queue[1] : found_words;
    end else if (length_push && !length_valid[0]) begin
      length_queue[0] <= found_length;
      words_queue[0] <= found_words;
    end
    if (length_push) begin
      length_queue[1] <= found_length;
      words_queue[1] <= found_words;
    end
  end

  // header beats: the lower word of beat 0 is the header, then two ID words a beat
  logic [COUNT_WIDTH-1:0] count;
  logic [POSITION_WIDTH-2:0] id_words;
  logic [3:0] beat;
  logic [SLOT_WIDTH-1:0] window;
  logic [COUNT_WIDTH:0] lanes_left;

  assign count = length_queue[0];
  assign beat_valid = length_valid[0];
  assign id_words = words_queue[0];
  assign beat_last = beat == 4'(id_words >> 1);
  assign beat_half = beat_last && !id_words[0];
  assign lanes_left = (COUNT_WIDTH+1)'(count) + (COUNT_WIDTH+1)'(4) - {beat, 3'b000};
  assign length_pop = beat_take && beat_last;

  // the next batch's first window, from registers only
  logic [SLOT_WIDTH-1:0] first_window;
  logic [SLOT_WIDTH-1:0] window_next;

  assign first_window = window + SLOT_WIDTH'(count) - {beat[SLOT_WIDTH-4:0], 3'b000};

  always_comb begin
    if (unit_reset) begin
      window_next = SLOT_WIDTH'(-4);
    end else if (length_pop) begin
      window_next = first_window;
    end else if (beat_take) begin
      window_next = window + SLOT_WIDTH'(LANES);
    end else begin
      window_next = window;
    end
  end

  always_ff @(posedge clk) begin
    window <= window_next;
    if (unit_reset) begin
      beat <= '0;
    end else if (length_pop) begin
      beat <= '0;
    end else if (beat_take) begin
      beat <= beat + 1'b1;
    end
  end

  // eight slots from any window: one row of each bank, read a cycle ahead from the next window, then a rotation.
  // The read is taken again every cycle, and a batch's length is found at least a cycle after its last ID is
  // written, so the banks never show a slot older than its batch.
  localparam int ROW_WIDTH = SLOT_WIDTH - LANE_WIDTH;

  logic [LANE_WIDTH-1:0] window_lane;
  logic [LANES-1:0][PRIM_ID_WIDTH-1:0] first_read;
  logic [LANES-1:0][PRIM_ID_WIDTH-1:0] stay_read;
  logic [LANES-1:0][PRIM_ID_WIDTH-1:0] bank_id;
  logic [LANES-1:0][PRIM_ID_WIDTH-1:0] lane_id;

  // The next batch's first window and the held or stepped one are read side by side, and length_pop only
  // picks a finished read. A step keeps the lane and adds a row, so beat_take enters the row sum alone.
  // The reset acts on window and beat alone and not ahead of the read. bank_id is read again every cycle and
  // is used only while beat_valid is high, which comes cycles after the reset ends, by when the banks show
  // the reset window.
  assign window_lane = window[LANE_WIDTH-1:0];

  always_comb begin
    for (int bank = 0; bank < LANES; bank++) begin
      first_read[bank] = slot_id[{first_window[SLOT_WIDTH-1:LANE_WIDTH]
                                  + ROW_WIDTH'(LANE_WIDTH'(bank) < first_window[LANE_WIDTH-1:0]), LANE_WIDTH'(bank)}];
      stay_read[bank] = slot_id[{window[SLOT_WIDTH-1:LANE_WIDTH] + ROW_WIDTH'(beat_take)
                                 + ROW_WIDTH'(LANE_WIDTH'(bank) < window[LANE_WIDTH-1:0]), LANE_WIDTH'(bank)}];
    end
  end

  always_ff @(posedge clk) begin
    bank_id <= length_pop ? first_read : stay_read;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_id[lane] = lanes_left > (COUNT_WIDTH+1)'(lane) ? bank_id[window_lane + LANE_WIDTH'(lane)] : '0;
    end
  end

  // the header's own batch count, so that a header can run ahead of the packer's end word
  logic [BATCH_NUMBER_WIDTH-1:0] batch_number;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      batch_number <= '0;
    end else if (length_pop) begin
      batch_number <= batch_number + 1'b1;
    end
  end

  logic [REC_WIDTH-1:0] header_word;

  assign header_word = {WORD_HEADER, 6'b0, batch_number, 33'b0, count};
  assign beat_data[REC_WIDTH-1:0] = beat == '0 ? header_word : lane_id[3:0];
  assign beat_data[2*REC_WIDTH-1:REC_WIDTH] = lane_id[7:4];

  // one credit a cycle for every slot freed
  logic [SLOT_WIDTH:0] credits_owed;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      credits_owed <= '0;
      prim_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + (length_pop ? (SLOT_WIDTH+1)'(count) : '0) - (SLOT_WIDTH+1)'(credits_owed != '0);
      prim_credit <= credits_owed != '0;
    end
  end

endmodule
