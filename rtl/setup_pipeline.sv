module setup_pipeline
  import binner_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      cull_back,
  input  logic                      front_cw,

  input  logic                      head_valid,
  input  logic [TRI_END_OF_BATCH:0] head_data,
  output logic                      head_take,

  input  logic                      advance,
  output logic                      packet_valid,
  output packet_t                   packet,
  output logic [PRIM_ID_WIDTH-1:0]  packet_prim_id
);

  localparam int SPLIT = 9;
  localparam int PARTIAL_WIDTH = COORD_WIDTH + SPLIT;
  localparam int PRODUCT_WIDTH = 2 * COORD_WIDTH;
  localparam int CROSS_WIDTH = PRODUCT_WIDTH + 1;
  localparam int SUM_WIDTH = CROSS_WIDTH + 2;
  localparam int ROW_LOW_WIDTH = DIFF_WIDTH + 3;
  localparam int ROW_HIGH_WIDTH = DIFF_WIDTH + 2;
  localparam int ROW_WIDTH = DIFF_WIDTH + 6;
  localparam int BIN_WIDTH = COORD_WIDTH - BIN_SHIFT;
  localparam logic signed [BIN_WIDTH-1:0] LAST_BIN = BIN_WIDTH'(BINS_PER_SIDE - 1);

  logic [5:1] valid;
  logic [5:1] load;
  logic [5:1] stage_clk;

  logic [POSITION_WIDTH-1:0] position;
  logic                      close;

  logic signed [COORD_WIDTH-1:0]   s1_x [3];
  logic signed [COORD_WIDTH-1:0]   s1_y [3];
  logic [PRIM_ID_WIDTH-1:0]        s1_id;
  logic [POSITION_WIDTH-1:0]       s1_position;
  logic                            s1_close;
  logic signed [BIN_WIDTH-1:0]     column [3];
  logic signed [BIN_WIDTH-1:0]     row [3];
  logic signed [BIN_WIDTH-1:0]     column_low;
  logic signed [BIN_WIDTH-1:0]     column_high;
  logic signed [BIN_WIDTH-1:0]     row_low;
  logic signed [BIN_WIDTH-1:0]     row_high;

  logic signed [DIFF_WIDTH-1:0]    s2_a [3];
  logic signed [DIFF_WIDTH-1:0]    s2_b [3];
  logic signed [PARTIAL_WIDTH-1:0] s2_p_low [3];
  logic signed [PARTIAL_WIDTH-1:0] s2_p_high [3];
  logic signed [PARTIAL_WIDTH-1:0] s2_q_low [3];
  logic signed [PARTIAL_WIDTH-1:0] s2_q_high [3];
  logic signed [BIN_WIDTH-1:0]     s2_xmin;
  logic signed [BIN_WIDTH-1:0]     s2_xmax;
  logic signed [BIN_WIDTH-1:0]     s2_ymin;
  logic signed [BIN_WIDTH-1:0]     s2_ymax;
  logic [PRIM_ID_WIDTH-1:0]        s2_id;
  logic [POSITION_WIDTH-1:0]       s2_position;
  logic                            s2_close;
  logic [BIN_COORD_WIDTH-1:0]      s2_row_start;

  logic signed [DIFF_WIDTH-1:0]    s3_a [3];
  logic signed [DIFF_WIDTH-1:0]    s3_b [3];
  logic signed [PRODUCT_WIDTH-1:0] s3_p [3];
  logic signed [PRODUCT_WIDTH-1:0] s3_q [3];
  logic                            s3_outside;
  logic [BIN_COORD_WIDTH-1:0]      s3_xmin;
  logic [BIN_COORD_WIDTH-1:0]      s3_xmax;
  logic [BIN_COORD_WIDTH-1:0]      s3_ymin;
  logic [BIN_COORD_WIDTH-1:0]      s3_ymax;
  logic [PRIM_ID_WIDTH-1:0]        s3_id;
  logic [POSITION_WIDTH-1:0]       s3_position;
  logic                            s3_close;
  logic signed [ROW_LOW_WIDTH-1:0]  s3_row_low [3];
  logic signed [ROW_HIGH_WIDTH-1:0] s3_row_high [3];

  logic signed [DIFF_WIDTH-1:0]     s4_a [3];
  logic signed [DIFF_WIDTH-1:0]     s4_b [3];
  logic signed [CROSS_WIDTH-1:0]    s4_c [3];
  logic signed [ROW_WIDTH-1:0]      s4_row_product [3];
  logic                             s4_outside;
  logic [BIN_COORD_WIDTH-1:0]       s4_xmin;
  logic [BIN_COORD_WIDTH-1:0]       s4_xmax;
  logic [BIN_COORD_WIDTH-1:0]       s4_ymin;
  logic [BIN_COORD_WIDTH-1:0]       s4_ymax;
  logic [PRIM_ID_WIDTH-1:0]         s4_id;
  logic [POSITION_WIDTH-1:0]        s4_position;
  logic                             s4_close;

  logic signed [DIFF_WIDTH-1:0]    s5_a [3];
  logic signed [DIFF_WIDTH-1:0]    s5_b [3];
  logic signed [CROSS_WIDTH-1:0]   s5_c [3];
  logic signed [SUM_WIDTH-1:0]     s5_sum;
  logic signed [ROW_WIDTH-1:0]     s5_row_forward [3];
  logic signed [ROW_WIDTH-1:0]     s5_row_reverse [3];
  logic                            s5_outside;
  logic [BIN_COORD_WIDTH-1:0]      s5_xmin;
  logic [BIN_COORD_WIDTH-1:0]      s5_xmax;
  logic [BIN_COORD_WIDTH-1:0]      s5_ymin;
  logic [BIN_COORD_WIDTH-1:0]      s5_ymax;
  logic [PRIM_ID_WIDTH-1:0]        s5_id;
  logic [POSITION_WIDTH-1:0]       s5_position;
  logic                            s5_close;

  logic                            zero_area;
  logic                            reverse;
  logic                            back_facing;
  logic                            empty;
  logic signed [EDGE_WIDTH-1:0]    minuend [3];
  logic signed [EDGE_WIDTH-1:0]    subtrahend [3];

  // stage control
  // the whole pipeline holds while the output stage waits for credits
  assign load[1] = advance & head_valid;
  assign load[5:2] = {4{advance}} & valid[4:1];
  assign head_take = load[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[4:1], head_valid};
    end
  end

  for (genvar s = 1; s <= 5; s++) begin : g_stage
    clock_gate u_stage_gate (
      .clk(clk),
      .enable(load[s]),
      .scan_en(scan_en),
      .gated_clk(stage_clk[s])
    );
  end

  // position in the batch
  assign close = head_data[TRI_END_OF_BATCH] | (position == POSITION_WIDTH'(BATCH_SIZE - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      position <= '0;
    end else if (head_take) begin
      position <= close ? '0 : position + 1'b1;
    end
  end

  // stage 1: fifo output
  always_ff @(posedge stage_clk[1]) begin
    s1_x[0] <= head_data[TRI_X0 +: COORD_WIDTH];
    s1_y[0] <= head_data[TRI_Y0 +: COORD_WIDTH];
    s1_x[1] <= head_data[TRI_X1 +: COORD_WIDTH];
    s1_y[1] <= head_data[TRI_Y1 +: COORD_WIDTH];
    s1_x[2] <= head_data[TRI_X2 +: COORD_WIDTH];
    s1_y[2] <= head_data[TRI_Y2 +: COORD_WIDTH];
    s1_id <= head_data[TRI_PRIM_ID +: PRIM_ID_WIDTH];
    s1_position <= position;
    s1_close <= close;
  end

  // stage 2: differences, partial products, box in bin coordinates
  for (genvar v = 0; v < 3; v++) begin : g_bins
    assign column[v] = s1_x[v][COORD_WIDTH-1:BIN_SHIFT];
    assign row[v] = s1_y[v][COORD_WIDTH-1:BIN_SHIFT];
  end

  always_comb begin
    column_low = column[0] < column[1] ? column[0] : column[1];
    column_low = column[2] < column_low ? column[2] : column_low;
    column_high = column[0] > column[1] ? column[0] : column[1];
    column_high = column[2] > column_high ? column[2] : column_high;
    row_low = row[0] < row[1] ? row[0] : row[1];
    row_low = row[2] < row_low ? row[2] : row_low;
    row_high = row[0] > row[1] ? row[0] : row[1];
    row_high = row[2] > row_high ? row[2] : row_high;
  end

  for (genvar k = 0; k < 3; k++) begin : g_stage2
    localparam int I = k;
    localparam int J = (k + 1) % 3;

    // cross product x_j * y_i - x_i * y_j, each multiply split at bit 9 of the y operand
    always_ff @(posedge stage_clk[2]) begin
      s2_a[k] <= DIFF_WIDTH'(s1_y[I]) - DIFF_WIDTH'(s1_y[J]);
      s2_b[k] <= DIFF_WIDTH'(s1_x[J]) - DIFF_WIDTH'(s1_x[I]);
      s2_p_low[k] <= PARTIAL_WIDTH'(s1_x[J]) * $signed({1'b0, s1_y[I][SPLIT-1:0]});
      s2_p_high[k] <= PARTIAL_WIDTH'(s1_x[J]) * $signed(s1_y[I][COORD_WIDTH-1:SPLIT]);
      s2_q_low[k] <= PARTIAL_WIDTH'(s1_x[I]) * $signed({1'b0, s1_y[J][SPLIT-1:0]});
      s2_q_high[k] <= PARTIAL_WIDTH'(s1_x[I]) * $signed(s1_y[J][COORD_WIDTH-1:SPLIT]);
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    s2_xmin <= column_low;
    s2_xmax <= column_high;
    s2_ymin <= row_low;
    s2_ymax <= row_high;
    s2_row_start <= row_low < 0 ? '0 : row_low[BIN_COORD_WIDTH-1:0];
    s2_id <= s1_id;
    s2_position <= s1_position;
    s2_close <= s1_close;
  end

  // stage 3: products, clipped box, partial products of B x ymin
  // ymin is clipped a stage early for the multiply, since a triangle whose box starts below row 31 is empty anyway
  for (genvar k = 0; k < 3; k++) begin : g_stage3
    always_ff @(posedge stage_clk[3]) begin
      s3_a[k] <= s2_a[k];
      s3_b[k] <= s2_b[k];
      s3_row_low[k] <= ROW_LOW_WIDTH'(s2_b[k]) * $signed({1'b0, s2_row_start[2:0]});
      s3_row_high[k] <= ROW_HIGH_WIDTH'(s2_b[k]) * $signed({1'b0, s2_row_start[4:3]});
      s3_p[k] <= (PRODUCT_WIDTH'(s2_p_high[k]) <<< SPLIT) + PRODUCT_WIDTH'(s2_p_low[k]);
      s3_q[k] <= (PRODUCT_WIDTH'(s2_q_high[k]) <<< SPLIT) + PRODUCT_WIDTH'(s2_q_low[k]);
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    s3_outside <= s2_xmax < 0 || s2_xmin > LAST_BIN || s2_ymax < 0 || s2_ymin > LAST_BIN;
    s3_xmin <= s2_xmin < 0 ? '0 : s2_xmin[BIN_COORD_WIDTH-1:0];
    s3_xmax <= s2_xmax > LAST_BIN ? LAST_BIN[BIN_COORD_WIDTH-1:0] : s2_xmax[BIN_COORD_WIDTH-1:0];
    s3_ymin <= s2_ymin < 0 ? '0 : s2_ymin[BIN_COORD_WIDTH-1:0];
    s3_ymax <= s2_ymax > LAST_BIN ? LAST_BIN[BIN_COORD_WIDTH-1:0] : s2_ymax[BIN_COORD_WIDTH-1:0];
    s3_id <= s2_id;
    s3_position <= s2_position;
    s3_close <= s2_close;
  end

  // stage 4: edge constants, B x ymin
  for (genvar k = 0; k < 3; k++) begin : g_stage4
    always_ff @(posedge stage_clk[4]) begin
      s4_a[k] <= s3_a[k];
      s4_b[k] <= s3_b[k];
      s4_c[k] <= CROSS_WIDTH'(s3_p[k]) - CROSS_WIDTH'(s3_q[k]);
      s4_row_product[k] <= (ROW_WIDTH'(s3_row_high[k]) <<< 3) + ROW_WIDTH'(s3_row_low[k]);
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    s4_outside <= s3_outside;
    s4_xmin <= s3_xmin;
    s4_xmax <= s3_xmax;
    s4_ymin <= s3_ymin;
    s4_ymax <= s3_ymax;
    s4_id <= s3_id;
    s4_position <= s3_position;
    s4_close <= s3_close;
  end

  // stage 5: doubled area, start rows for both orientations
  // the area is minus the sum of the three edge constants, so it needs no multiply of its own
  for (genvar k = 0; k < 3; k++) begin : g_stage5
    logic signed [ROW_WIDTH-1:0] row_product;
    logic signed [ROW_WIDTH-1:0] a_positive;
    logic signed [ROW_WIDTH-1:0] b_positive;
    logic signed [ROW_WIDTH-1:0] a_negative;
    logic signed [ROW_WIDTH-1:0] b_negative;

    assign row_product = s4_row_product[k];
    assign a_positive = (s4_a[k] > 0) ? ROW_WIDTH'(s4_a[k]) : '0;
    assign b_positive = (s4_b[k] > 0) ? ROW_WIDTH'(s4_b[k]) : '0;
    assign a_negative = (s4_a[k] < 0) ? ROW_WIDTH'(s4_a[k]) : '0;
    assign b_negative = (s4_b[k] < 0) ? ROW_WIDTH'(s4_b[k]) : '0;

    always_ff @(posedge stage_clk[5]) begin
      s5_a[k] <= s4_a[k];
      s5_b[k] <= s4_b[k];
      s5_c[k] <= s4_c[k];
      s5_row_forward[k] <= row_product + a_positive + b_positive;
      s5_row_reverse[k] <= row_product + a_negative + b_negative;
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    s5_sum <= SUM_WIDTH'(s4_c[0]) + SUM_WIDTH'(s4_c[1]) + SUM_WIDTH'(s4_c[2]);
    s5_outside <= s4_outside;
    s5_xmin <= s4_xmin;
    s5_xmax <= s4_xmax;
    s5_ymin <= s4_ymin;
    s5_ymax <= s4_ymax;
    s5_id <= s4_id;
    s5_position <= s4_position;
    s5_close <= s4_close;
  end

  // cull and orientation
  // the sum is minus the area, so a sum of 0 or more is a clockwise triangle, negated below
  assign zero_area = s5_sum == '0;
  assign reverse = ~s5_sum[SUM_WIDTH-1];
  assign back_facing = ~zero_area & (s5_sum[SUM_WIDTH-1] == front_cw);
  assign empty = s5_outside | zero_area | (cull_back & back_facing);

  // packet
  for (genvar k = 0; k < 3; k++) begin : g_edges
    assign minuend[k] = reverse ? EDGE_WIDTH'(s5_c[k]) : EDGE_WIDTH'(s5_row_forward[k]) <<< BIN_SHIFT;
    assign subtrahend[k] = reverse ? EDGE_WIDTH'(s5_row_reverse[k]) <<< BIN_SHIFT : EDGE_WIDTH'(s5_c[k]);
    assign packet.edges[k].start = empty ? '0 : minuend[k] - subtrahend[k];
    assign packet.edges[k].a = empty ? '0 : (reverse ? -s5_a[k] : s5_a[k]);
    assign packet.edges[k].b = empty ? '0 : (reverse ? -s5_b[k] : s5_b[k]);
  end

  assign packet.close = s5_close;
  assign packet.empty = empty;
  assign packet.position = s5_position;
  assign packet.box_ymax = empty ? '0 : s5_ymax;
  assign packet.box_ymin = empty ? '0 : s5_ymin;
  assign packet.box_xmax = empty ? '0 : s5_xmax;
  assign packet.box_xmin = empty ? '0 : s5_xmin;
  assign packet_prim_id = s5_id;
  assign packet_valid = valid[5];

endmodule
