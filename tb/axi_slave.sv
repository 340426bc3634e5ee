`timescale 1ns/1ps

module axi_slave (
  input  logic         clk,
  input  logic         axi_awvalid,
  output logic         axi_awready = 1'b0,
  input  logic [31:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready = 1'b0,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
  input  logic         axi_wlast,
  output logic         axi_bvalid = 1'b0,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp = 2'd0
);

  // stall and error settings, with the fabric silent until the power-up reset is over
  bit      silent = 1'b1;
  int      address_stall_percent = 0;
  int      data_stall_percent = 0;
  int      longest_stall = 0;
  int      response_delay_max = 0;
  logic [1:0] response_of_burst [longint];

  // memory, one byte an address, holding only what was written
  logic [7:0] memory [longint unsigned];

  longint  cycle = 0;
  longint  bursts_addressed = 0;
  longint  bursts_answered = 0;
  longint  beats_taken = 0;

  logic [31:0] addresses [$];
  longint      address_burst [$];
  logic [127:0] beat_data [$];
  logic [15:0]  beat_strobe [$];

  typedef struct {
    longint burst;
    longint due;
  } response_t;
  response_t responses [$];

  int      address_hold = 0;
  int      data_hold = 0;

  function automatic int draw_stall(int percent);
    if (percent > 0 && $urandom_range(99) < percent) begin
      return 1 + $urandom_range(longest_stall > 0 ? longest_stall - 1 : 0);
    end
    return 0;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // address channel
    if (axi_awvalid && axi_awready) begin
      addresses.push_back(axi_awaddr);
      address_burst.push_back(bursts_addressed);
      bursts_addressed <= bursts_addressed + 1;
    end

    // data channel
    if (axi_wvalid && axi_wready) begin
      beat_data.push_back(axi_wdata);
      beat_strobe.push_back(axi_wstrb);
      beats_taken <= beats_taken + 1;
    end

    // a burst is written once its address and all 16 beats are in
    while (addresses.size() > 0 && beat_data.size() >= bench_pkg::BEATS_PER_LINE) begin
      automatic logic [31:0] line_address = addresses.pop_front();
      automatic longint burst = address_burst.pop_front();
      automatic logic [1:0] response = response_of_burst.exists(burst) ? response_of_burst[burst] : bench_pkg::RESPONSE_OKAY;
      for (int beat = 0; beat < bench_pkg::BEATS_PER_LINE; beat++) begin
        automatic logic [127:0] data = beat_data.pop_front();
        automatic logic [15:0] strobe = beat_strobe.pop_front();
        if (response == bench_pkg::RESPONSE_OKAY) begin
          for (int byte_index = 0; byte_index < 16; byte_index++) begin
            if (strobe[byte_index]) begin
              memory[longint'(line_address) + 16 * beat + byte_index] = data[8 * byte_index +: 8];
            end
          end
        end
      end
      responses.push_back('{burst, cycle + $urandom_range(response_delay_max)});
    end

    // response channel, in order
    if (axi_bvalid && axi_bready) begin
      void'(responses.pop_front());
      bursts_answered <= bursts_answered + 1;
    end
    if (silent) begin
      axi_bvalid <= 1'b0;
    end else if (!(axi_bvalid && !axi_bready)) begin
      if (responses.size() > 0 && responses[0].due <= cycle) begin
        automatic longint burst = responses[0].burst;
        axi_bvalid <= 1'b1;
        axi_bresp <= response_of_burst.exists(burst) ? response_of_burst[burst] : bench_pkg::RESPONSE_OKAY;
      end else begin
        axi_bvalid <= 1'b0;
        axi_bresp <= 2'($urandom);
      end
    end

    // ready lines, with stalls of random length
    if (silent) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
    end else begin
      if (address_hold > 0) begin
        address_hold <= address_hold - 1;
        axi_awready <= 1'b0;
      end else begin
        automatic int stall = draw_stall(address_stall_percent);
        address_hold <= stall > 0 ? stall - 1 : 0;
        axi_awready <= stall == 0;
      end
      if (data_hold > 0) begin
        data_hold <= data_hold - 1;
        axi_wready <= 1'b0;
      end else begin
        automatic int stall = draw_stall(data_stall_percent);
        data_hold <= stall > 0 ? stall - 1 : 0;
        axi_wready <= stall == 0;
      end
    end
  end

endmodule
