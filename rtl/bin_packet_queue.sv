module bin_packet_queue
  import binner_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic [1:0]                        partition,

  input  logic                              in_valid,
  input  packet_t                           in_packet,

  input  logic                              take,
  output logic                              credit,

  output logic                              head_valid,
  output logic [2:0][29:0]                  head_base,
  output logic [2:0][DIFF_WIDTH-1:0]        head_a,
  output logic [2:0][DIFF_WIDTH-1:0]        head_b,
  output logic [LOCAL_COLUMNS-1:0]          head_columns,
  output logic [BIN_COORD_WIDTH-1:0]        head_ymin,
  output logic [BIN_COORD_WIDTH-1:0]        head_ymax,
  output logic [POSITION_WIDTH-1:0]         head_position,
  output logic                              head_close
);

  localparam int DEPTH = PKT_QUEUE_DEPTH;

  // the low 10 bits of a start value never reach the sign of any corner value, because every
  // step of the walk is a multiple of 1024, so only start >>> 10 is kept
  typedef struct packed {
    logic [2:0][29:0]           base;
    logic [2:0][DIFF_WIDTH-1:0] a;
    logic [2:0][DIFF_WIDTH-1:0] b;
    logic [LOCAL_COLUMNS-1:0]   columns;
    logic [BIN_COORD_WIDTH-1:0] ymin;
    logic [BIN_COORD_WIDTH-1:0] ymax;
    logic [POSITION_WIDTH-1:0]  position;
    logic                       close;
  } entry_t;

  // partition offset folded into the start value: base = start / 1024 + A x p
  entry_t entry_in;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [29:0] a_wide;
      logic [29:0] a_triple;
      logic [29:0] a_times_partition;
      a_wide = {{(30 - DIFF_WIDTH){in_packet.edges[k].a[DIFF_WIDTH-1]}}, in_packet.edges[k].a};
      a_triple = a_wide + {a_wide[28:0], 1'b0};
      case (partition)
        2'd0: a_times_partition = 30'd0;
        2'd1: a_times_partition = a_wide;
        2'd2: a_times_partition = {a_wide[28:0], 1'b0};
        default: a_times_partition = a_triple;
      endcase
      entry_in.base[k] = in_packet.edges[k].start[EDGE_WIDTH-1:BIN_SHIFT] + a_times_partition;
      entry_in.a[k] = in_packet.edges[k].a;
      entry_in.b[k] = in_packet.edges[k].b;
    end

    for (int l = 0; l < LOCAL_COLUMNS; l++) begin
      logic [BIN_COORD_WIDTH-1:0] column;
      column = BIN_COORD_WIDTH'(4 * l) | BIN_COORD_WIDTH'(partition);
      entry_in.columns[l] = !in_packet.empty
                            && column >= in_packet.box_xmin
                            && column <= in_packet.box_xmax;
    end

    entry_in.ymin = in_packet.box_ymin;
    entry_in.ymax = in_packet.box_ymax;
    entry_in.position = in_packet.position;
    entry_in.close = in_packet.close;
  end

  // seven stored entries and a head register, so the start values are formed from a register
  localparam int STORED = DEPTH - 1;

  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] stored;
  logic       refill;
  logic       from_storage;
  logic       bypass;
  logic       push;
  entry_t     entries [STORED];

  assign refill = !head_valid || take;
  assign from_storage = refill && stored != '0;
  assign bypass = refill && stored == '0 && in_valid;
  assign push = in_valid && !bypass;

  for (genvar i = 0; i < STORED; i++) begin : g_entry
    logic   entry_clk;
    entry_t value;

    clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == 3'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= entry_in;
    end

    assign entries[i] = value;
  end

  entry_t oldest;

  always_comb begin
    oldest = entries[0];
    for (int i = 1; i < STORED; i++) begin
      if (read_pointer == 3'(i)) begin
        oldest = entries[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      head_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == 3'(STORED - 1) ? 3'd0 : write_pointer + 1'b1;
      end
      if (from_storage) begin
        read_pointer <= read_pointer == 3'(STORED - 1) ? 3'd0 : read_pointer + 1'b1;
      end
      stored <= stored + 3'(push) - 3'(from_storage);
      if (refill) begin
        head_valid <= stored != '0 || in_valid;
      end
      credit <= take;
    end
  end

  // head register
  entry_t head;
  logic   head_clk;

  clock_gate u_head_gate (
    .clk(clk),
    .enable(from_storage || bypass),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= from_storage ? oldest : entry_in;
  end

  assign head_base = head.base;
  assign head_a = head.a;
  assign head_b = head.b;
  assign head_columns = head.columns;
  assign head_ymin = head.ymin;
  assign head_ymax = head.ymax;
  assign head_position = head.position;
  assign head_close = head.close;

endmodule
