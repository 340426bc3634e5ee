module bin_bank_queue
  import binner_pkg::*;
#(
  parameter int ENTRIES_PER_CYCLE = 2
) (
  input  logic                          clk,
  input  logic                          reset,

  // up to two entries a cycle from the tester
  input  logic                          first,
  input  logic                          first_upper,
  input  logic                          second,
  input  logic [BIN_COORD_WIDTH-1:0]    row,
  input  logic [POSITION_WIDTH-1:0]     position,
  input  logic [1:0]                    batch,
  input  logic                          next_first,
  input  logic                          next_second,
  output logic                          stall,

  // one entry a cycle to the bank
  output logic                          head_valid,
  output logic [1:0]                    head_batch,
  output logic [5:0]                    head_word,
  output logic [POSITION_WIDTH-1:0]     head_position,
  input  logic                          pop
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [1:0]                    batch;
    logic [BIN_COORD_WIDTH-1:0]    row;
    logic                          upper;
    logic [POSITION_WIDTH-1:0]     position;
  } entry_t;

  entry_t     entries [DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [1:0] incoming;
  logic [2:0] next_count;
  logic [1:0] next_incoming;

  assign incoming = 2'(first) + 2'(second);
  assign next_count = count + 3'(incoming) - 3'(pop);
  assign next_incoming = 2'(next_first) + 2'(next_second);

  // the entries in the hit register are written next cycle and the tester may emit as many
  // again, so it stops while both together could pass the depth; the flag is formed a cycle
  // ahead from the next occupancy and the entries being emitted
  always_ff @(posedge clk) begin
    if (reset) begin
      stall <= 1'b0;
    end else begin
      stall <= next_count + 3'(next_incoming) > 3'(DEPTH - ENTRIES_PER_CYCLE);
    end
  end

  // the first valid entry goes to the write pointer, a second one behind it
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if ((first || second) && write_pointer == 2'(i)) begin
        entries[i].batch <= batch;
        entries[i].row <= row;
        entries[i].upper <= first ? first_upper : 1'b1;
        entries[i].position <= position;
      end else if (first && second && write_pointer + 2'd1 == 2'(i)) begin
        entries[i].batch <= batch;
        entries[i].row <= row;
        entries[i].upper <= 1'b1;
        entries[i].position <= position;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + incoming;
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= next_count;
    end
  end

  assign head_valid = count != '0;
  assign head_batch = entries[read_pointer].batch;
  assign head_word = {entries[read_pointer].row, entries[read_pointer].upper};
  assign head_position = entries[read_pointer].position;

endmodule
