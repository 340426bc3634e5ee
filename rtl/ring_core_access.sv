module ring_core_access (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] acknowledge_data,
  output logic [2:0]  acknowledge_status,

  output logic        reg_access,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,
  input  logic [2:0]  reg_status
);

  logic request_seen;
  logic armed;
  logic start;

  synchronizer u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_seen)
  );

  // four-phase handshake, core end
  // after a reset the request must be seen low once, so that one raised before the reset is never taken
  assign start = armed & request_seen & ~acknowledge & ~reg_access;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      armed <= 1'b0;
      reg_access <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      armed <= armed | ~request_seen;
      reg_access <= start;
      acknowledge <= reg_access | (acknowledge & request_seen);
    end
  end

  // request fields, stable in the ring domain while the request is high
  always_ff @(posedge clk) begin
    if (start) begin
      reg_write <= request_write;
      reg_address <= request_address;
      reg_write_data <= request_data;
    end
  end

  // response, held without reset so that a core reset after the acknowledge cannot change it
  always_ff @(posedge clk) begin
    if (reg_access) begin
      acknowledge_data <= reg_read_data;
      acknowledge_status <= reg_status;
    end
  end

endmodule
