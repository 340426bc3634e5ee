module top_registers
  import binner_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,

  // accesses from the ring node
  input  logic                          reg_access,
  input  logic                          reg_write,
  input  logic [7:0]                    reg_address,
  input  logic [31:0]                   reg_write_data,
  output logic [31:0]                   reg_read_data,
  output logic [2:0]                    reg_status,

  // fields
  output logic                          control_enable,
  output logic                          control_cull_back,
  output logic                          control_front_cw,
  output logic [23:0]                   ring_base,
  output logic [15:0]                   ring_size,
  output logic                          ring_restart,

  // credits
  input  logic                          cp_ready,
  input  logic                          cp_credit_valid,
  input  logic [CREDIT_COUNT_WIDTH-1:0] cp_credit_count,
  input  logic                          address_taken,
  output logic                          credit_available,

  // batch counts and errors
  input  logic                          batch_done,
  input  logic                          response_error,
  output logic [BATCH_NUMBER_WIDTH-1:0] batches_reported
);

  // reset copy beside this unit's logic
  logic unit_reset;

  always_ff @(posedge clk) begin
    unit_reset <= reset;
  end

  localparam logic [7:0] ADDRESS_CONTROL = 8'h10;
  localparam logic [7:0] ADDRESS_RING_BASE = 8'h11;
  localparam logic [7:0] ADDRESS_RING_SIZE = 8'h12;
  localparam logic [7:0] ADDRESS_CREDITS = 8'h13;
  localparam logic [7:0] ADDRESS_STATUS = 8'h14;
  localparam logic [2:0] STATUS_OKAY = 3'd0;
  localparam logic [2:0] STATUS_ADDRESS = 3'd1;
  localparam logic [2:0] STATUS_VALUE = 3'd2;

  logic [15:0] credits;
  logic sticky_response_error;
  logic sticky_credit_overflow;

  // access decode
  logic write_ok;

  always_comb begin
    reg_status = STATUS_OKAY;
    reg_read_data = '0;
    case (reg_address)
      ADDRESS_CONTROL: begin
        reg_read_data = {29'b0, control_front_cw, control_cull_back, control_enable};
      end
      ADDRESS_RING_BASE: begin
        reg_read_data = {ring_base, 8'h00};
        if (reg_write && control_enable) begin
          reg_status = STATUS_VALUE;
        end
      end
      ADDRESS_RING_SIZE: begin
        reg_read_data = {16'b0, ring_size};
        if (reg_write && (control_enable || reg_write_data[31:16] != '0
                          || reg_write_data[15:0] < 16'(MIN_RING_LINES))) begin
          reg_status = STATUS_VALUE;
        end
      end
      ADDRESS_CREDITS: begin
        reg_read_data = {16'b0, credits};
        if (reg_write) begin
          reg_status = STATUS_ADDRESS;
        end
      end
      ADDRESS_STATUS: begin
        reg_read_data = {14'b0, sticky_credit_overflow, sticky_response_error, batches_reported};
        if (reg_write) begin
          reg_status = STATUS_ADDRESS;
        end
      end
      default: begin
        reg_status = STATUS_ADDRESS;
      end
    endcase
  end

  assign write_ok = reg_access && reg_write && reg_status == STATUS_OKAY;
  assign ring_restart = write_ok && (reg_address == ADDRESS_RING_BASE || reg_address == ADDRESS_RING_SIZE);

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      control_enable <= 1'b0;
      control_cull_back <= 1'b0;
      control_front_cw <= 1'b0;
      ring_base <= '0;
      ring_size <= 16'(MIN_RING_LINES);
    end else if (write_ok) begin
      if (reg_address == ADDRESS_CONTROL) begin
        control_enable <= reg_write_data[0];
        control_cull_back <= reg_write_data[1];
        control_front_cw <= reg_write_data[2];
      end
      if (reg_address == ADDRESS_RING_BASE) begin
        ring_base <= reg_write_data[31:8];
      end
      if (reg_address == ADDRESS_RING_SIZE) begin
        ring_size <= reg_write_data[15:0];
      end
    end
  end

  // credits returned on the sideband, registered at the port
  logic returned_valid;
  logic [CREDIT_COUNT_WIDTH-1:0] returned_count;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      returned_valid <= 1'b0;
    end else begin
      returned_valid <= cp_credit_valid && cp_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (cp_credit_valid) begin
      returned_count <= cp_credit_count;
    end
  end

  // free lines, held at the ring size
  // room is the ring size less the free lines, so that the overflow test runs beside the add
  logic [15:0] room;
  logic [15:0] returned;
  logic credit_over;

  assign returned = returned_valid ? 16'(returned_count) : '0;
  assign credit_over = room[15:CREDIT_COUNT_WIDTH] == '0
                       && 9'(returned) > 9'(room[CREDIT_COUNT_WIDTH-1:0]) + 9'(address_taken);
  assign credit_available = credits != '0;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      credits <= 16'(MIN_RING_LINES);
      room <= '0;
      sticky_credit_overflow <= 1'b0;
    end else begin
      if (ring_restart) begin
        credits <= reg_address == ADDRESS_RING_SIZE ? reg_write_data[15:0] : ring_size;
        room <= '0;
      end else if (credit_over) begin
        credits <= ring_size;
        room <= '0;
        sticky_credit_overflow <= 1'b1;
      end else begin
        credits <= credits + returned - 16'(address_taken);
        room <= room - returned + 16'(address_taken);
      end
    end
  end

  // batches reported and response errors
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      batches_reported <= '0;
      sticky_response_error <= 1'b0;
    end else begin
      batches_reported <= batches_reported + BATCH_NUMBER_WIDTH'(batch_done);
      if (response_error) begin
        sticky_response_error <= 1'b1;
      end
    end
  end

endmodule
