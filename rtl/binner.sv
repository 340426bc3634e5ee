module binner
  import binner_pkg::*;
(
  // clocks, resets and scan
  input  logic                          clk,
  input  logic                          ring_clk,
  input  logic                          rst_n,
  input  logic                          ring_rst_n,
  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [22:0]                   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [22:0]                   scan_out,

  // triangles
  input  logic                          tri_valid,
  output logic                          tri_ready,
  input  logic [TRI_WIDTH-1:0]          tri_data,

  // AXI4 write master
  output logic                          axi_awvalid,
  input  logic                          axi_awready,
  output logic [AXI_ADDR_WIDTH-1:0]     axi_awaddr,
  output logic [7:0]                    axi_awlen,
  output logic [2:0]                    axi_awsize,
  output logic [1:0]                    axi_awburst,
  output logic                          axi_wvalid,
  input  logic                          axi_wready,
  output logic [AXI_DATA_WIDTH-1:0]     axi_wdata,
  output logic [AXI_DATA_WIDTH/8-1:0]   axi_wstrb,
  output logic                          axi_wlast,
  input  logic                          axi_bvalid,
  output logic                          axi_bready,
  input  logic [1:0]                    axi_bresp,

  // command processor sideband
  output logic                          cp_ready,
  output logic                          cp_done_valid,
  output logic [BATCH_NUMBER_WIDTH-1:0] cp_done_batch,
  output logic                          cp_done_error,
  input  logic                          cp_credit_valid,
  input  logic [CREDIT_COUNT_WIDTH-1:0] cp_credit_count,

  // register ring
  input  logic                          ring_in_valid,
  input  logic [RING_WIDTH-1:0]         ring_in_data,
  output logic                          ring_out_valid,
  output logic [RING_WIDTH-1:0]         ring_out_data
);

  // resets
  logic core_reset;
  logic report_enable;
  logic [4:0] partition_rst_n;
  logic ring_reset;

  top_reset u_reset (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .core_reset(core_reset),
    .partition_rst_n(partition_rst_n),
    .cp_ready(cp_ready),
    .report_enable(report_enable),
    .ring_reset(ring_reset)
  );

  // setup partition
  logic cfg_enable;
  logic cfg_cull_back;
  logic cfg_front_cw;
  logic setup_pkt_valid;
  logic [PKT_WIDTH-1:0] setup_pkt_data;
  logic [PARTITIONS-1:0] setup_pkt_credit;
  logic prim_valid;
  logic [PRIM_ID_WIDTH-1:0] prim_id;
  logic prim_last;
  logic prim_credit;

  setup_partition u_setup (
    .clk(clk),
    .rst_n(partition_rst_n[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .cfg_enable(cfg_enable),
    .cfg_cull_back(cfg_cull_back),
    .cfg_front_cw(cfg_front_cw),
    .tri_valid(tri_valid),
    .tri_ready(tri_ready),
    .tri_data(tri_data),
    .pkt_valid(setup_pkt_valid),
    .pkt_data(setup_pkt_data),
    .pkt_credit(setup_pkt_credit),
    .prim_valid(prim_valid),
    .prim_id(prim_id),
    .prim_last(prim_last),
    .prim_credit(prim_credit)
  );

  // broadcast
  logic control_enable;
  logic control_cull_back;
  logic control_front_cw;
  logic pkt_valid;
  logic [PKT_WIDTH-1:0] pkt_data;
  logic [PARTITIONS-1:0] bin_pkt_credit;

  top_broadcast u_broadcast (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .control_enable(control_enable),
    .control_cull_back(control_cull_back),
    .control_front_cw(control_front_cw),
    .cfg_enable(cfg_enable),
    .cfg_cull_back(cfg_cull_back),
    .cfg_front_cw(cfg_front_cw),
    .setup_pkt_valid(setup_pkt_valid),
    .setup_pkt_data(setup_pkt_data),
    .pkt_valid(pkt_valid),
    .pkt_data(pkt_data),
    .bin_pkt_credit(bin_pkt_credit),
    .setup_pkt_credit(setup_pkt_credit)
  );

  // bin partitions
  logic [PARTITIONS-1:0] rec_valid;
  logic [PARTITIONS-1:0][REC_WIDTH-1:0] rec_data;
  logic [PARTITIONS-1:0] rec_credit;

  bin_partition u_bin0 (
    .clk(clk),
    .rst_n(partition_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .partition_index(2'd0),
    .pkt_valid(pkt_valid),
    .pkt_data(pkt_data),
    .pkt_credit(bin_pkt_credit[0]),
    .rec_valid(rec_valid[0]),
    .rec_data(rec_data[0]),
    .rec_credit(rec_credit[0])
  );

  bin_partition u_bin1 (
    .clk(clk),
    .rst_n(partition_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .partition_index(2'd1),
    .pkt_valid(pkt_valid),
    .pkt_data(pkt_data),
    .pkt_credit(bin_pkt_credit[1]),
    .rec_valid(rec_valid[1]),
    .rec_data(rec_data[1]),
    .rec_credit(rec_credit[1])
  );

  bin_partition u_bin2 (
    .clk(clk),
    .rst_n(partition_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .partition_index(2'd2),
    .pkt_valid(pkt_valid),
    .pkt_data(pkt_data),
    .pkt_credit(bin_pkt_credit[2]),
    .rec_valid(rec_valid[2]),
    .rec_data(rec_data[2]),
    .rec_credit(rec_credit[2])
  );

  bin_partition u_bin3 (
    .clk(clk),
    .rst_n(partition_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .partition_index(2'd3),
    .pkt_valid(pkt_valid),
    .pkt_data(pkt_data),
    .pkt_credit(bin_pkt_credit[3]),
    .rec_valid(rec_valid[3]),
    .rec_data(rec_data[3]),
    .rec_credit(rec_credit[3])
  );

  // record merge
  logic merge_valid;
  logic merge_end;
  logic [REC_WIDTH-1:0] merge_word;
  logic merge_take;

  top_merge u_merge (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_credit(rec_credit),
    .merge_valid(merge_valid),
    .merge_end(merge_end),
    .merge_word(merge_word),
    .merge_take(merge_take)
  );

  // batch header
  logic id_valid;
  logic [AXI_DATA_WIDTH-1:0] id_data;
  logic id_last;
  logic id_half;
  logic id_take;
  logic id_taken;
  logic header_valid;
  logic [AXI_DATA_WIDTH-1:0] header_data;
  logic header_last;
  logic header_half;
  logic header_take;

  top_header u_header (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .prim_valid(prim_valid),
    .prim_id(prim_id),
    .prim_last(prim_last),
    .prim_credit(prim_credit),
    .beat_valid(id_valid),
    .beat_data(id_data),
    .beat_last(id_last),
    .beat_half(id_half),
    .beat_take(id_taken)
  );

  assign id_taken = id_valid && id_take;

  // the ID slots' read runs across the channels, so its beats are registered before the packer
  top_beat_slice #(
    .WIDTH(AXI_DATA_WIDTH + 2)
  ) u_header_slice (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .in_valid(id_valid),
    .in_data({id_last, id_half, id_data}),
    .in_take(id_take),
    .out_valid(header_valid),
    .out_data({header_last, header_half, header_data}),
    .out_take(header_take)
  );

  // packer and staging
  logic stage_write;
  logic [5:0] stage_write_address;
  logic [AXI_DATA_WIDTH-1:0] stage_write_data;
  logic [6:0] stage_write_pointer;
  logic [6:0] stage_read_pointer;
  logic stage_read;
  logic [5:0] stage_read_address;
  logic [AXI_DATA_WIDTH-1:0] stage_read_data;
  logic line_push;
  logic [3:0] line_last_beat;
  logic line_half;
  logic line_batch_end;
  logic line_space;

  top_packer u_packer (
    .clk(clk),
    .reset(core_reset),
    .header_valid(header_valid),
    .header_data(header_data),
    .header_last(header_last),
    .header_half(header_half),
    .header_take(header_take),
    .merge_valid(merge_valid),
    .merge_end(merge_end),
    .merge_word(merge_word),
    .merge_take(merge_take),
    .stage_write(stage_write),
    .stage_address(stage_write_address),
    .stage_data(stage_write_data),
    .stage_write_pointer(stage_write_pointer),
    .stage_read_pointer(stage_read_pointer),
    .line_push(line_push),
    .line_last_beat(line_last_beat),
    .line_half(line_half),
    .line_batch_end(line_batch_end),
    .line_space(line_space)
  );

  ram_64x128 #(
    .WIDE_SHAPE(1'b1)
  ) u_staging (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(stage_write),
    .write_address(stage_write_address),
    .write_data(stage_write_data),
    .read_enable(stage_read),
    .read_address(stage_read_address),
    .read_data(stage_read_data)
  );

  // core registers
  logic reg_access;
  logic reg_write;
  logic [7:0] reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic [2:0] reg_status;
  logic [23:0] ring_base;
  logic [15:0] ring_size;
  logic ring_restart;
  logic line_taken;
  logic credit_available;
  logic batch_done;
  logic response_error;
  logic [BATCH_NUMBER_WIDTH-1:0] batches_reported;

  top_registers u_registers (
    .clk(clk),
    .reset(core_reset),
    .reg_access(reg_access),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .reg_status(reg_status),
    .control_enable(control_enable),
    .control_cull_back(control_cull_back),
    .control_front_cw(control_front_cw),
    .ring_base(ring_base),
    .ring_size(ring_size),
    .ring_restart(ring_restart),
    .cp_ready(cp_ready),
    .cp_credit_valid(cp_credit_valid),
    .cp_credit_count(cp_credit_count),
    .address_taken(line_taken),
    .credit_available(credit_available),
    .batch_done(batch_done),
    .response_error(response_error),
    .batches_reported(batches_reported)
  );

  // AXI write master
  top_axi_master u_master (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .report_enable(report_enable),
    .ring_base(ring_base),
    .ring_size(ring_size),
    .ring_restart(ring_restart),
    .credit_available(credit_available),
    .line_taken(line_taken),
    .batch_done(batch_done),
    .response_error(response_error),
    .batches_reported(batches_reported),
    .line_push(line_push),
    .line_last_beat(line_last_beat),
    .line_half(line_half),
    .line_batch_end(line_batch_end),
    .line_space(line_space),
    .stage_write_pointer(stage_write_pointer),
    .stage_read_pointer(stage_read_pointer),
    .stage_read(stage_read),
    .stage_read_address(stage_read_address),
    .stage_read_data(stage_read_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .cp_done_valid(cp_done_valid),
    .cp_done_batch(cp_done_batch),
    .cp_done_error(cp_done_error)
  );

  assign axi_awlen = 8'(BURST_BEATS - 1);
  assign axi_awsize = 3'($clog2(AXI_DATA_WIDTH / 8));
  assign axi_awburst = 2'b01;

  // register ring
  ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .clk(clk),
    .core_reset(core_reset),
    .reg_access(reg_access),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .reg_status(reg_status)
  );

  // the top's own chains are stitched by the flow, which also connects scan_in[22:20]
  assign scan_out[22:20] = '0;

endmodule
