module ring_node
  import binner_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  ring_reset,
  input  logic                  ring_in_valid,
  input  logic [RING_WIDTH-1:0] ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_WIDTH-1:0] ring_out_data,

  input  logic                  clk,
  input  logic                  core_reset,
  output logic                  reg_access,
  output logic                  reg_write,
  output logic [7:0]            reg_address,
  output logic [31:0]           reg_write_data,
  input  logic [31:0]           reg_read_data,
  input  logic [2:0]            reg_status
);

  // reset copy beside this unit's logic
  logic unit_reset;

  always_ff @(posedge clk) begin
    unit_reset <= core_reset;
  end

  localparam logic [2:0]  STATUS_OKAY = 3'd0;
  localparam logic [2:0]  STATUS_ADDRESS = 3'd1;
  localparam logic [2:0]  STATUS_RESET = 3'd3;
  localparam logic [2:0]  STATUS_BUSY = 3'd4;
  localparam logic [7:0]  ADDRESS_NODE_ID = 8'h00;
  localparam logic [7:0]  ADDRESS_SCRATCH = 8'h01;
  localparam logic [7:0]  ADDRESS_CORE_STATE = 8'h02;
  localparam logic [31:0] NODE_ID = 32'h4249_0001;
  localparam int          QUIET_CYCLES = 3;

  logic        in_response;
  logic        in_write;
  logic [2:0]  in_hop;
  logic [7:0]  in_address;
  logic [31:0] in_data;
  logic        for_node;
  logic        core_space;

  logic [1:0]  quiet;
  logic        live;
  logic        core_in_reset;
  logic        acknowledge_seen;

  logic        serving;
  logic        request;
  logic        answered;
  logic        waiting;
  logic        accept;
  logic        finish;
  logic [2:0]  finish_status;
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_data;
  logic [2:0]  response_status;

  logic        acknowledge;
  logic [31:0] acknowledge_data;
  logic [2:0]  acknowledge_status;

  logic [31:0] scratch;
  logic [2:0]  answer_status;
  logic [31:0] answer_value;
  logic [31:0] answer_data;
  logic        send;
  logic [RING_WIDTH-1:0] send_data;

  // packet fields
  assign in_response = ring_in_data[47];
  assign in_write = ring_in_data[46];
  assign in_hop = ring_in_data[42:40];
  assign in_address = ring_in_data[39:32];
  assign in_data = ring_in_data[31:0];
  assign for_node = ring_in_valid & ~in_response & (in_hop == 3'd0);
  assign core_space = in_address[7:4] != 4'd0;

  // quiet cycles after the ring reset
  // the ring reset does not clear the synchronizers, so packets are dropped until they have settled
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      quiet <= 2'(QUIET_CYCLES);
    end else if (!live) begin
      quiet <= quiet - 2'd1;
    end
  end

  assign live = quiet == 2'd0;

  // crossings from the core domain
  synchronizer u_core_reset_sync (
    .clk(ring_clk),
    .d(unit_reset),
    .q(core_in_reset)
  );

  synchronizer u_acknowledge_sync (
    .clk(ring_clk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // core register access, ring end
  // an acknowledge seen in the same cycle as the core reset wins, because its data is held stable
  assign accept = live & for_node & ~serving & core_space & ~core_in_reset;
  assign waiting = serving & ~request & ~answered;
  assign finish = request ? (acknowledge_seen | core_in_reset) : (waiting & core_in_reset);
  assign finish_status = (request & acknowledge_seen) ? acknowledge_status : STATUS_RESET;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      serving <= 1'b0;
      request <= 1'b0;
      answered <= 1'b0;
    end else begin
      if (accept) begin
        serving <= 1'b1;
      end else if (answered & ~ring_in_valid) begin
        serving <= 1'b0;
      end
      if (finish) begin
        request <= 1'b0;
      end else if (waiting & ~acknowledge_seen) begin
        request <= 1'b1;
      end
      if (finish) begin
        answered <= 1'b1;
      end else if (~ring_in_valid) begin
        answered <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      held_write <= in_write;
      held_address <= in_address;
      held_data <= in_data;
    end else if (finish & ~held_write) begin
      held_data <= (finish_status == STATUS_OKAY) ? acknowledge_data : '0;
    end
    if (finish) begin
      response_status <= finish_status;
    end
  end

  ring_core_access u_core_access (
    .clk(clk),
    .core_reset(unit_reset),
    .request(request),
    .request_write(held_write),
    .request_address(held_address),
    .request_data(held_data),
    .acknowledge(acknowledge),
    .acknowledge_data(acknowledge_data),
    .acknowledge_status(acknowledge_status),
    .reg_access(reg_access),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .reg_status(reg_status)
  );

  // ring-domain registers
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      scratch <= '0;
    end else if (live & for_node & ~serving & in_write & (in_address == ADDRESS_SCRATCH)) begin
      scratch <= in_data;
    end
  end

  // answer in the slot of the request itself
  always_comb begin
    answer_status = STATUS_OKAY;
    answer_value = '0;
    if (serving) begin
      answer_status = STATUS_BUSY;
    end else if (core_space) begin
      answer_status = STATUS_RESET;
    end else begin
      case (in_address)
        ADDRESS_NODE_ID: begin
          answer_value = NODE_ID;
          answer_status = in_write ? STATUS_ADDRESS : STATUS_OKAY;
        end
        ADDRESS_SCRATCH: begin
          answer_value = scratch;
        end
        ADDRESS_CORE_STATE: begin
          answer_value = {31'd0, core_in_reset};
          answer_status = in_write ? STATUS_ADDRESS : STATUS_OKAY;
        end
        default: begin
          answer_status = STATUS_ADDRESS;
        end
      endcase
    end
  end

  always_comb begin
    if (in_write) begin
      answer_data = in_data;
    end else if (answer_status == STATUS_OKAY) begin
      answer_data = answer_value;
    end else begin
      answer_data = '0;
    end
  end

  // output slot: pass, answer the arriving request, or send the held response
  always_comb begin
    if (ring_in_valid & ~for_node) begin
      send = live;
      send_data = {ring_in_data[47:43], in_response ? in_hop : in_hop - 3'd1, ring_in_data[39:0]};
    end else if (ring_in_valid) begin
      send = live & ~accept;
      send_data = {1'b1, in_write, answer_status, 3'd0, in_address, answer_data};
    end else begin
      send = answered;
      send_data = {1'b1, held_write, response_status, 3'd0, held_address, held_data};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= send;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (send) begin
      ring_out_data <= send_data;
    end
  end

endmodule
