`timescale 1ns/1ps

package bench_pkg;

  // register addresses
  localparam logic [7:0] NODE_ID    = 8'h00;
  localparam logic [7:0] SCRATCH    = 8'h01;
  localparam logic [7:0] CORE_STATE = 8'h02;
  localparam logic [7:0] CONTROL    = 8'h10;
  localparam logic [7:0] RING_BASE  = 8'h11;
  localparam logic [7:0] RING_SIZE  = 8'h12;
  localparam logic [7:0] CREDITS    = 8'h13;
  localparam logic [7:0] STATUS     = 8'h14;

  localparam logic [31:0] NODE_ID_VALUE = 32'h4249_0001;
  localparam int MINIMUM_RING_LINES = 65;

  // response status
  localparam logic [2:0] OKAY          = 3'd0;
  localparam logic [2:0] ADDRESS_ERROR = 3'd1;
  localparam logic [2:0] VALUE_ERROR   = 3'd2;
  localparam logic [2:0] RESET_ERROR   = 3'd3;
  localparam logic [2:0] BUSY          = 3'd4;

  // AXI write responses
  localparam logic [1:0] RESPONSE_OKAY   = 2'd0;
  localparam logic [1:0] RESPONSE_SLVERR = 2'd2;
  localparam logic [1:0] RESPONSE_DECERR = 2'd3;

  localparam int BEATS_PER_LINE = 16;

  function automatic logic [47:0] ring_packet(logic response, logic write, logic [2:0] status, logic [2:0] hops,
                                              logic [7:0] address, logic [31:0] data);
    return {response, write, status, hops, address, data};
  endfunction

  function automatic string packet_text(logic [47:0] packet);
    string kind = packet[47] ? "response" : "request";
    string access = packet[46] ? "write" : "read";
    return $sformatf("%s %s status %0d hops %0d address 0x%02h data 0x%08h", kind, access, packet[45:43],
                     packet[42:40], packet[39:32], packet[31:0]);
  endfunction

  function automatic string status_name(logic [2:0] status);
    case (status)
      OKAY:          return "OKAY";
      ADDRESS_ERROR: return "ADDRESS";
      VALUE_ERROR:   return "VALUE";
      RESET_ERROR:   return "RESET";
      BUSY:          return "BUSY";
      default:       return $sformatf("code %0d", status);
    endcase
  endfunction

  // Counts from the checkers bound into the record merge and the packer. Only the project's own bench
  // builds bind them, since a netlist has no such modules, so a run may judge the counts only where they are bound.
  bit     record_path_bound = 1'b0;
  longint merge_buffer_full = 0;
  longint header_stalled_middle = 0;
  longint header_stalled_last = 0;

  // A case file that is missing or shorter than its counts leaves the filler in place, which no real line holds.
  localparam logic [191:0] FILLER = '1;

  function automatic void require_file(string path);
    int handle = $fopen(path, "r");
    if (handle == 0) bench_fail({"cannot read ", path});
    $fclose(handle);
  endfunction

  // Every failure ends the run at once, so that the reason is the last thing printed.
  function automatic void bench_fail(string reason);
    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    $fatal(1, "%s", reason);
  endfunction

endpackage
