module top_axi_master
  import binner_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          report_enable,

  // ring registers
  input  logic [23:0]                   ring_base,
  input  logic [15:0]                   ring_size,
  input  logic                          ring_restart,
  input  logic                          credit_available,
  output logic                          line_taken,
  output logic                          batch_done,
  output logic                          response_error,
  input  logic [BATCH_NUMBER_WIDTH-1:0] batches_reported,

  // line descriptors
  input  logic                          line_push,
  input  logic [3:0]                    line_last_beat,
  input  logic                          line_half,
  input  logic                          line_batch_end,
  output logic                          line_space,

  // staging reads
  input  logic [6:0]                    stage_write_pointer,
  output logic [6:0]                    stage_read_pointer,
  output logic                          stage_read,
  output logic [5:0]                    stage_read_address,
  input  logic [AXI_DATA_WIDTH-1:0]     stage_read_data,

  // AXI4 write channels
  output logic                          axi_awvalid,
  input  logic                          axi_awready,
  output logic [AXI_ADDR_WIDTH-1:0]     axi_awaddr,
  output logic                          axi_wvalid,
  input  logic                          axi_wready,
  output logic [AXI_DATA_WIDTH-1:0]     axi_wdata,
  output logic [AXI_DATA_WIDTH/8-1:0]   axi_wstrb,
  output logic                          axi_wlast,
  input  logic                          axi_bvalid,
  output logic                          axi_bready,
  input  logic [1:0]                    axi_bresp,

  // batch done sideband
  output logic                          cp_done_valid,
  output logic [BATCH_NUMBER_WIDTH-1:0] cp_done_batch,
  output logic                          cp_done_error
);

  // reset copy beside this unit's logic
  logic unit_reset;

  always_ff @(posedge clk) begin
    unit_reset <= reset;
  end

  localparam int LINE_SLOTS = 16;
  localparam int MAX_BURSTS = 8;
  localparam int FETCH_DEPTH = 4;

  // drain: the master keeps running through the core reset until every burst has its response,
  // and takes the reset anyway after 256 cycles so that a random power-up state cannot hold it
  logic [7:0] drain_timer;
  logic master_reset;
  logic [3:0] outstanding;

  always_ff @(posedge clk) begin
    if (!unit_reset) begin
      drain_timer <= '0;
    end else if (drain_timer != 8'hff) begin
      drain_timer <= drain_timer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    master_reset <= unit_reset && (outstanding == '0 || drain_timer == 8'hff);
  end

  // line descriptors, from the packer until the write response
  logic [4:0] line_write;
  logic [4:0] line_address;
  logic [4:0] line_data;
  logic [4:0] line_response;
  logic [LINE_SLOTS-1:0][3:0] entry_last_beat;
  logic [LINE_SLOTS-1:0] entry_half;
  logic [LINE_SLOTS-1:0] entry_batch_end;

  assign line_space = line_write[4] == line_response[4] || line_write[3:0] != line_response[3:0];

  always_ff @(posedge clk) begin
    if (line_push) begin
      entry_last_beat[line_write[3:0]] <= line_last_beat;
      entry_half[line_write[3:0]] <= line_half;
      entry_batch_end[line_write[3:0]] <= line_batch_end;
    end
  end

  // address channel
  // the line address is summed a cycle ahead, so no burst is issued in the cycle after a handshake or a restart
  logic issue;
  logic address_taken;
  logic address_stale;
  logic [15:0] ring_line;
  logic [23:0] line_base;
  logic address_settle;

  assign issue = !unit_reset && !ring_restart && !axi_awvalid && !address_taken && !address_settle && line_address != line_write
                 && outstanding != 4'(MAX_BURSTS) && credit_available;

  always_ff @(posedge clk) begin
    line_base <= ring_base + 24'(ring_line);
  end

  always_ff @(posedge clk) begin
    if (master_reset) begin
      axi_awvalid <= 1'b0;
      address_taken <= 1'b0;
      address_settle <= 1'b0;
    end else begin
      address_settle <= address_taken || ring_restart;
      if (issue) begin
        axi_awvalid <= 1'b1;
      end else if (axi_awready) begin
        axi_awvalid <= 1'b0;
      end
      address_taken <= axi_awvalid && axi_awready;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      axi_awaddr <= {line_base, 8'h00};
    end
  end

  // an address that was presented before the ring moved keeps its old line, and takes no line or credit
  // of the new ring, so the new ring starts at its line 0
  always_ff @(posedge clk) begin
    if (master_reset) begin
      address_stale <= 1'b0;
    end else if (ring_restart) begin
      address_stale <= axi_awvalid;
    end else if (address_taken) begin
      address_stale <= 1'b0;
    end
  end

  assign line_taken = address_taken && !address_stale;

  always_ff @(posedge clk) begin
    if (unit_reset || ring_restart) begin
      ring_line <= '0;
    end else if (line_taken) begin
      ring_line <= ring_line + 1'b1 == ring_size ? '0 : ring_line + 1'b1;
    end
  end

  // staging reads run ahead into a small buffer to cover the read latency
  logic fetch_stage1;
  logic fetch_stage2;
  logic [1:0] fetch_write;
  logic [1:0] fetch_read;
  logic [2:0] fetch_count;
  logic fetch_pop;
  logic [FETCH_DEPTH-1:0][AXI_DATA_WIDTH-1:0] fetch_data;

  assign stage_read = !unit_reset && stage_write_pointer != stage_read_pointer
                      && fetch_count + 3'(fetch_stage1) + 3'(fetch_stage2) < 3'(FETCH_DEPTH);
  assign stage_read_address = stage_read_pointer[5:0];

  always_ff @(posedge clk) begin
    if (master_reset) begin
      stage_read_pointer <= '0;
      fetch_stage1 <= 1'b0;
      fetch_stage2 <= 1'b0;
      fetch_write <= '0;
      fetch_read <= '0;
      fetch_count <= '0;
    end else begin
      stage_read_pointer <= stage_read_pointer + 7'(stage_read);
      fetch_stage1 <= stage_read;
      fetch_stage2 <= fetch_stage1;
      fetch_write <= fetch_write + 2'(fetch_stage2);
      fetch_read <= fetch_read + 2'(fetch_pop);
      fetch_count <= fetch_count + 3'(fetch_stage2) - 3'(fetch_pop);
    end
  end

  for (genvar entry = 0; entry < FETCH_DEPTH; entry++) begin : g_fetch
    logic entry_clk;
    logic [AXI_DATA_WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk(clk),
      .enable(fetch_stage2 && fetch_write == 2'(entry)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= stage_read_data;
    end

    assign fetch_data[entry] = stored;
  end

  // data channel: the line's beats, then zero-strobe beats to the end of the burst
  logic [3:0] data_beat;
  logic line_active;
  logic beat_real;
  logic beat_ready;
  logic beat_load;
  logic beat_clk;
  logic [3:0] active_last_beat;

  assign active_last_beat = entry_last_beat[line_data[3:0]];
  assign line_active = line_data != line_address;
  assign beat_real = !unit_reset && data_beat <= active_last_beat;
  assign beat_ready = line_active && (!beat_real || fetch_count != '0);
  assign beat_load = beat_ready && (!axi_wvalid || axi_wready);
  assign fetch_pop = beat_load && beat_real;

  always_ff @(posedge clk) begin
    if (master_reset) begin
      axi_wvalid <= 1'b0;
      data_beat <= '0;
      line_data <= '0;
    end else if (beat_load) begin
      axi_wvalid <= 1'b1;
      data_beat <= data_beat + 1'b1;
      line_data <= line_data + 5'(data_beat == 4'd15);
    end else if (axi_wready) begin
      axi_wvalid <= 1'b0;
    end
  end

  clock_gate u_beat_gate (
    .clk(clk),
    .enable(beat_load),
    .scan_en(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    axi_wlast <= data_beat == 4'd15;
    if (!beat_real) begin
      axi_wdata <= '0;
      axi_wstrb <= '0;
    end else begin
      axi_wdata <= fetch_data[fetch_read];
      axi_wstrb <= data_beat == active_last_beat && entry_half[line_data[3:0]] ? 16'h00ff : 16'hffff;
    end
  end

  // responses, in order, registered at the port
  logic response_take;
  logic response_bad;
  logic batch_error;

  assign axi_bready = !master_reset;

  always_ff @(posedge clk) begin
    if (master_reset) begin
      response_take <= 1'b0;
    end else begin
      response_take <= axi_bvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_bvalid) begin
      response_bad <= axi_bresp != 2'b00;
    end
  end

  assign batch_done = response_take && entry_batch_end[line_response[3:0]];
  assign response_error = response_take && response_bad;

  always_ff @(posedge clk) begin
    if (master_reset) begin
      line_write <= '0;
      line_address <= '0;
      line_response <= '0;
      outstanding <= '0;
      batch_error <= 1'b0;
    end else begin
      line_write <= line_write + 5'(line_push);
      line_address <= line_address + 5'(issue);
      line_response <= line_response + 5'(response_take);
      outstanding <= outstanding + 4'(issue) - 4'(response_take);
      if (response_take) begin
        batch_error <= !entry_batch_end[line_response[3:0]] && (batch_error || response_bad);
      end
    end
  end

  // batch done, registered at the port and only while cp_ready is high
  logic done_valid;
  logic done_error;
  logic [BATCH_NUMBER_WIDTH-1:0] done_batch;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      done_valid <= 1'b0;
      done_error <= 1'b0;
      done_batch <= '0;
    end else begin
      done_valid <= batch_done && report_enable;
      done_error <= batch_done && report_enable && (batch_error || response_bad);
      done_batch <= batch_done && report_enable ? batches_reported : '0;
    end
  end

  assign cp_done_valid = done_valid;
  assign cp_done_error = done_error;
  assign cp_done_batch = done_batch;

endmodule
