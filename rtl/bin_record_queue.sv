module bin_record_queue
  import binner_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        push,
  input  logic        push_end,
  input  logic        push_last,
  input  logic        push_raw,
  input  logic [5:0]  push_word,
  input  logic [63:0] push_payload,

  input  logic        pop,
  output logic        head_valid,
  output logic        head_end,
  output logic        head_last,
  output logic        head_raw,
  output logic [5:0]  head_word,
  output logic [63:0] head_payload
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  typedef struct packed {
    logic        end_marker;
    logic        last;
    logic        raw;
    logic [5:0]  word;
    logic [63:0] payload;
  } entry_t;

  entry_t                   entries [DEPTH];
  entry_t                   entry_in;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;

  assign entry_in.end_marker = push_end;
  assign entry_in.last = push_last;
  assign entry_in.raw = push_raw;
  assign entry_in.word = push_word;
  assign entry_in.payload = push_payload;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic   entry_clk;
    entry_t stored;

    clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_WIDTH'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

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
      if (push) begin
        write_pointer <= write_pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_WIDTH + 1)'(push) - (POINTER_WIDTH + 1)'(pop);
    end
  end

  entry_t head;

  // an explicit select, since a depth that is not a power of two leaves pointer codes with no entry
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER_WIDTH'(i)) begin
        head = entries[i];
      end
    end
  end
  assign head_valid = count != '0;
  assign head_end = head.end_marker;
  assign head_last = head.last;
  assign head_raw = head.raw;
  assign head_word = head.word;
  assign head_payload = head.payload;

endmodule
