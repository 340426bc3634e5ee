module setup_fifo
  import binner_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      enable,

  input  logic                      tri_valid,
  output logic                      tri_ready,
  input  logic [TRI_WIDTH-1:0]      tri_data,

  output logic                      head_valid,
  output logic [TRI_END_OF_BATCH:0] head_data,
  input  logic                      head_take
);

  localparam int WORD_WIDTH = TRI_END_OF_BATCH + 1;
  localparam int DEPTH = 64;
  localparam int READS_AHEAD = 3;

  logic                  accept;
  logic                  word_clk;
  logic                  word_valid;
  logic [WORD_WIDTH-1:0] word;
  logic                  unused_reserved;

  logic [5:0]            write_address;
  logic [5:0]            read_address;
  logic [6:0]            stored;
  logic                  read;
  logic                  room;
  logic [127:0]          read_data;
  logic                  unused_read_reserved;

  logic                  landing;
  logic                  data_valid;
  logic [1:0]            outstanding;
  logic [1:0]            skid_count;
  logic                  skid_write;
  logic                  skid_read;
  logic                  skid_empty;
  logic                  take_direct;
  logic                  push;
  logic                  pop;
  logic                  skid_clk_0;
  logic                  skid_clk_1;
  logic [WORD_WIDTH-1:0] skid_0;
  logic [WORD_WIDTH-1:0] skid_1;

  // entry register
  assign accept = tri_valid & tri_ready;
  assign unused_reserved = ^tri_data[TRI_WIDTH-1:WORD_WIDTH];

  clock_gate u_word_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= tri_data[WORD_WIDTH-1:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= accept;
    end
  end

  // ready, counting the words already taken and one more in flight
  assign room = {1'b0, stored} + {7'd0, word_valid} + {7'd0, tri_ready} <= 8'(DEPTH - 1) + {7'd0, read};

  // the pin clears tri_ready one cycle before the registered reset reaches the fifo
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tri_ready <= 1'b0;
    end else begin
      tri_ready <= enable & room;
    end
  end

  // triangle memory
  ram_64x128 #(
    .WIDE_SHAPE(1'b0)
  ) u_ram (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(word_valid),
    .write_address(write_address),
    .write_data({{(128 - WORD_WIDTH){1'b0}}, word}),
    .read_enable(read),
    .read_address(read_address),
    .read_data(read_data)
  );

  assign unused_read_reserved = ^read_data[127:WORD_WIDTH];

  // pointers and fill
  assign outstanding = 2'(landing) + 2'(data_valid) + skid_count;
  assign read = (stored != 7'd0) & (outstanding < 2'(READS_AHEAD));

  always_ff @(posedge clk) begin
    if (reset) begin
      write_address <= '0;
      read_address <= '0;
      stored <= '0;
      landing <= 1'b0;
    end else begin
      if (word_valid) begin
        write_address <= write_address + 6'd1;
      end
      if (read) begin
        read_address <= read_address + 6'd1;
      end
      stored <= stored + 7'(word_valid) - 7'(read);
      landing <= read;
    end
  end

  // read-ahead skid
  // a read cannot be held in the memory, so a word that lands while the pipeline is stalled
  // moves from the read register into the skid before the next word overwrites it
  assign skid_empty = skid_count == 2'd0;
  assign take_direct = head_take & skid_empty;
  assign push = landing & data_valid & ~take_direct;
  assign pop = head_take & ~skid_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
      skid_count <= '0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
    end else begin
      if (landing) begin
        data_valid <= 1'b1;
      end else if (take_direct) begin
        data_valid <= 1'b0;
      end
      skid_count <= skid_count + 2'(push) - 2'(pop);
      if (push) begin
        skid_write <= ~skid_write;
      end
      if (pop) begin
        skid_read <= ~skid_read;
      end
    end
  end

  clock_gate u_skid_gate_0 (
    .clk(clk),
    .enable(push & ~skid_write),
    .scan_en(scan_en),
    .gated_clk(skid_clk_0)
  );

  clock_gate u_skid_gate_1 (
    .clk(clk),
    .enable(push & skid_write),
    .scan_en(scan_en),
    .gated_clk(skid_clk_1)
  );

  always_ff @(posedge skid_clk_0) begin
    skid_0 <= read_data[WORD_WIDTH-1:0];
  end

  always_ff @(posedge skid_clk_1) begin
    skid_1 <= read_data[WORD_WIDTH-1:0];
  end

  // head of the queue
  assign head_valid = ~skid_empty | data_valid;
  always_comb begin
    if (skid_empty) begin
      head_data = read_data[WORD_WIDTH-1:0];
    end else if (skid_read) begin
      head_data = skid_1;
    end else begin
      head_data = skid_0;
    end
  end

endmodule
