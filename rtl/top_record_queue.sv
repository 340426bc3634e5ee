module top_record_queue
  import binner_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 rec_valid,
  input  logic [REC_WIDTH-1:0] rec_data,
  output logic                 rec_credit,

  output logic                 head_valid,
  output logic [11:0]          head_key,
  input  logic                 pop,
  output logic [REC_WIDTH-1:0] popped
);

  // reset copy beside this unit's logic
  logic unit_reset;

  always_ff @(posedge clk) begin
    unit_reset <= reset;
  end

  localparam int INDEX_WIDTH = $clog2(REC_QUEUE_DEPTH);

  logic arrival_valid;
  logic [REC_WIDTH-1:0] arrival_data;
  logic arrival_clk;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH:0] occupancy;
  logic [REC_QUEUE_DEPTH-1:0][REC_WIDTH-1:0] entries;

  // boundary register
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= rec_valid;
    end
  end

  clock_gate u_arrival_gate (
    .clk(clk),
    .enable(rec_valid),
    .scan_en(scan_en),
    .gated_clk(arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_data <= rec_data;
  end

  // entries, one gated clock each
  for (genvar entry = 0; entry < REC_QUEUE_DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [REC_WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk(clk),
      .enable(arrival_valid && write_index == INDEX_WIDTH'(entry)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= arrival_data;
    end

    assign entries[entry] = stored;
  end

  // pointers and credits
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      write_index <= '0;
      read_index <= '0;
      occupancy <= '0;
      rec_credit <= 1'b0;
    end else begin
      write_index <= write_index + INDEX_WIDTH'(arrival_valid);
      read_index <= read_index + INDEX_WIDTH'(pop);
      occupancy <= occupancy + (INDEX_WIDTH+1)'(arrival_valid) - (INDEX_WIDTH+1)'(pop);
      rec_credit <= pop;
    end
  end

  assign head_valid = occupancy != '0;

  // The merge takes the popped entry on the edge after the pop. The partition can refill the entry only with
  // the pop's credit, which is registered, and its record then passes the boundary register, so the entry
  // changes two edges after the pop at the earliest, even if the partition sends in the cycle it sees the credit.
  logic [INDEX_WIDTH-1:0] popped_index;

  assign popped_index = read_index - 1'b1;
  assign popped = entries[popped_index];

  // code and bin index of the head, kept in flops so that the merge compare starts from a register
  logic [11:0] next_key;
  logic [INDEX_WIDTH-1:0] next_index;

  assign next_index = read_index + 1'b1;
  assign next_key = occupancy == (INDEX_WIDTH+1)'(1) ? arrival_data[63:52] : entries[next_index][63:52];

  always_ff @(posedge clk) begin
    if (pop) begin
      head_key <= next_key;
    end else if (occupancy == '0) begin
      head_key <= arrival_data[63:52];
    end
  end

endmodule
