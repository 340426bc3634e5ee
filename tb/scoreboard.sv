`timescale 1ns/1ps

module scoreboard #(
  parameter int BEAT_CAPACITY = 262144,
  parameter int BATCH_CAPACITY = 16384
) (
  input  logic         clk,
  input  logic         axi_awvalid,
  input  logic         axi_awready,
  input  logic [31:0]  axi_awaddr,
  input  logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
  input  logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [1:0]   axi_bresp,
  input  logic         cp_done_valid,
  input  logic [15:0]  cp_done_batch,
  input  logic         cp_done_error
);

  import bench_pkg::*;

  // expected results of the case
  logic [191:0] expected_beats [BEAT_CAPACITY];
  logic [15:0]  expected_dones [BATCH_CAPACITY];
  int           beat_count = 0;
  int           done_count = 0;
  bit           expected_error [int];

  // progress through the case, watched from the first restart on so that a random power-up state is never judged
  bit           active = 1'b0;
  bit           comparing = 1'b0;
  bit           draining = 1'b0;
  int           beat_index = 0;
  int           done_index = 0;
  longint       cycle = 0;
  longint       beats_seen = 0;
  longint       dones_seen = 0;

  // bursts paired from the two channels
  logic [31:0]  pending_addresses [$];
  logic [127:0] pending_data [$];
  logic [15:0]  pending_strobes [$];
  longint       bursts_formed = 0;
  longint       bursts_answered = 0;
  int           burst_batch [longint];

  // ring placements taken up in traffic: burst first_burst is line first_index of a ring at base
  typedef struct {
    longint      first_burst;
    int          first_index;
    logic [31:0] base;
    int          size;
  } placement_t;

  placement_t   placements [$];

  // Writes of RING_BASE and RING_SIZE sent in traffic and not yet taken up. Ring 0 is the placement in force, or
  // the case's own ring (size 0) when there is none. Each line state is a count of the master's line index that
  // fits the bursts seen since the first of these writes.
  typedef struct {
    logic [31:0] base;
    int          size;
    longint      armed_cycle;
    longint      answer_cycle;
  } ring_write_t;

  typedef struct {
    int     ring;
    longint line;
  } line_state_t;

  ring_write_t  ring_writes [$];
  line_state_t  line_states [$];
  logic [31:0]  judged_addresses [longint];
  longint       first_judged_burst = 0;
  bit           move_armed = 1'b0;
  longint       address_raised = 0;
  logic         previous_awvalid = 1'b0;
  logic         previous_awready = 1'b0;

  // batches as parsed from the written words
  int           lines_of_batch [int];
  int           answers_of_batch [int];
  bit           error_of_batch [int];

  // parser state
  typedef enum {HEADER, IDS, RECORDS, MASK, AFTER_END} parse_state_t;
  parse_state_t state = HEADER;
  int           batch = 0;
  int           next_batch = 0;
  int           triangle_count = 0;
  int           id_words_left = 0;
  int           words = 0;
  int           last_bin = -1;
  int           record_bin = 0;
  int           burst_beat = 0;

  task automatic load(string folder, int beats, int batches);
    if (beats > BEAT_CAPACITY || batches > BATCH_CAPACITY) begin
      bench_fail($sformatf("%s: %0d beats and %0d batches exceed the scoreboard", folder, beats, batches));
    end
    for (int i = 0; i < beats; i++) expected_beats[i] = FILLER;
    for (int i = 0; i < batches; i++) expected_dones[i] = FILLER[15:0];
    if (beats > 0) $readmemh({folder, "/beats.hex"}, expected_beats, 0, beats - 1);
    if (batches > 0) $readmemh({folder, "/done.hex"}, expected_dones, 0, batches - 1);
    for (int i = 0; i < beats; i++) begin
      if (expected_beats[i] == FILLER) bench_fail($sformatf("%s/beats.hex: line %0d of %0d is missing", folder, i, beats));
    end
    for (int i = 0; i < batches; i++) begin
      if (expected_dones[i] != 16'(i)) bench_fail($sformatf("%s/done.hex: line %0d is not batch %0d", folder, i, i));
    end
    if (beats % BEATS_PER_LINE != 0) bench_fail($sformatf("%s: %0d beats is not whole lines", folder, beats));
    beat_count = beats;
    done_count = batches;
    expected_error.delete();
  endtask

  // Bursts are numbered from the start of the case, so the batch of burst n is that of beat 16 n.
  function automatic int expected_batch_of_burst(longint burst);
    return int'(expected_beats[burst * BEATS_PER_LINE][191:176]);
  endfunction

  task automatic restart();
    active = 1'b1;
    comparing = 1'b1;
    draining = 1'b0;
    beat_index = 0;
    done_index = 0;
    state = HEADER;
    next_batch = 0;
    burst_beat = 0;
    pending_addresses.delete();
    pending_data.delete();
    pending_strobes.delete();
    bursts_formed = 0;
    bursts_answered = 0;
    burst_batch.delete();
    placements.delete();
    ring_writes.delete();
    line_states.delete();
    judged_addresses.delete();
    move_armed = 1'b0;
    lines_of_batch.delete();
    answers_of_batch.delete();
    error_of_batch.delete();
  endtask

  // ring moves in traffic
  function automatic void arm_move(logic [31:0] base, int size);
    automatic longint next_burst = bursts_formed + pending_addresses.size();
    if (!move_armed) begin
      automatic int last = placements.size() - 1;
      ring_writes.delete();
      line_states.delete();
      if (last < 0) begin
        ring_writes.push_back('{32'd0, 0, 0, 0});
        line_states.push_back('{0, next_burst});
      end else begin
        ring_writes.push_back('{placements[last].base, placements[last].size, 0, 0});
        line_states.push_back('{0, next_burst - placements[last].first_burst + placements[last].first_index});
      end
      first_judged_burst = next_burst;
    end
    ring_writes.push_back('{base, size, cycle, -1});
    move_armed = 1'b1;
  endfunction

  function automatic void move_answered();
    ring_writes[ring_writes.size() - 1].answer_cycle = cycle;
  endfunction

  function automatic logic [31:0] line_address(int ring, longint line);
    if (ring_writes[ring].size > 0) return ring_writes[ring].base + 32'(256 * (line % ring_writes[ring].size));
    if (line * BEATS_PER_LINE < beat_count) return expected_beats[line * BEATS_PER_LINE][175:144];
    return '1;
  endfunction

  // An address raised after a write was answered was raised after that write took effect.
  function automatic bit raised_after_write(int first);
    for (int k = first; k < ring_writes.size(); k++) begin
      if (ring_writes[k].answer_cycle >= 0 && address_raised > ring_writes[k].answer_cycle) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Every accepted write of RING_BASE or RING_SIZE restarts the line index at 0. An address presented before a
  // write took effect keeps its line of the old ring, and one presented after it is line 0 of the latest write in
  // effect. Old and new rings can share an address, so every count that fits the bursts is kept until one is left.
  function automatic void take_moved_address(logic [31:0] address, longint burst);
    automatic line_state_t next_states [$];
    automatic string allowed = "";
    foreach (line_states[i]) begin
      automatic int ring = line_states[i].ring;
      automatic longint line = line_states[i].line;
      automatic line_state_t candidates [$];
      if (!raised_after_write(ring + 1)) candidates.push_back('{ring, line});
      for (int later = ring + 1; later < ring_writes.size(); later++) begin
        if (address_raised > ring_writes[later].armed_cycle && !raised_after_write(later + 1)) begin
          candidates.push_back('{later, 0});
        end
      end
      foreach (candidates[c]) begin
        automatic logic [31:0] due = line_address(candidates[c].ring, candidates[c].line);
        automatic bit known = 1'b0;
        allowed = {allowed, $sformatf(" 0x%08h (ring %0d line %0d)", due, candidates[c].ring, candidates[c].line)};
        foreach (next_states[n]) begin
          if (next_states[n].ring == candidates[c].ring && next_states[n].line == candidates[c].line + 1) known = 1'b1;
        end
        if (due == address && !known) next_states.push_back('{candidates[c].ring, candidates[c].line + 1});
      end
    end
    if (next_states.size() == 0) begin
      bench_fail($sformatf("burst %0d at 0x%08h, raised at cycle %0d, fits no ring placement, allowed:%s", burst,
                           address, address_raised, allowed));
    end
    line_states = next_states;
    judged_addresses[burst] = address;

    if (line_states.size() == 1 && line_states[0].ring == ring_writes.size() - 1) begin
      automatic ring_write_t taken = ring_writes[ring_writes.size() - 1];
      automatic longint new_lines = line_states[0].line;
      placements.push_back('{burst + 1, int'(new_lines), taken.base, taken.size});
      move_armed = 1'b0;
      $display("ring moved to 0x%08h at burst %0d, after %0d bursts at the old place", taken.base,
               burst + 1 - new_lines, burst + 1 - first_judged_burst - new_lines);
    end
  endfunction

  function automatic logic [31:0] placed_address(longint burst, logic [31:0] case_address);
    if (judged_addresses.exists(burst)) return judged_addresses[burst];
    for (int i = placements.size() - 1; i >= 0; i--) begin
      if (burst >= placements[i].first_burst) begin
        return placements[i].base
               + 32'(256 * ((burst - placements[i].first_burst + placements[i].first_index) % placements[i].size));
      end
    end
    return case_address;
  endfunction

  function automatic bit case_complete();
    return beat_index == beat_count && done_index == done_count && bursts_answered == bursts_formed
           && pending_addresses.size() == 0 && pending_data.size() == 0;
  endfunction

  function automatic string progress();
    return $sformatf("%0d of %0d beats, %0d of %0d batches reported, %0d of %0d responses", beat_index, beat_count,
                     done_index, done_count, bursts_answered, bursts_formed);
  endfunction

  function automatic int run_count(logic [63:0] mask);
    int runs = 0;
    for (int i = 0; i < 64; i++) begin
      if (mask[i] && (i == 0 || !mask[i - 1])) runs++;
    end
    return runs;
  endfunction

  // check one 64-bit word of the stream against the layout of a batch
  function automatic void parse_word(logic [63:0] word, longint burst);
    string where = $sformatf("batch %0d word %0d (0x%016h) at cycle %0d", batch, words, word, cycle);
    case (state)
      HEADER: begin
        if (word[63:62] != 2'b00 || word[61:56] != 0 || word[39:7] != 0 || word[6:0] == 0 || word[6:0] > 64) begin
          bench_fail($sformatf("malformed header word 0x%016h at cycle %0d", word, cycle));
        end
        batch = int'(word[55:40]);
        if (batch != next_batch) begin
          bench_fail($sformatf("header of batch %0d where batch %0d was due, at cycle %0d", batch, next_batch, cycle));
        end
        next_batch = (batch + 1) % 65536;
        triangle_count = int'(word[6:0]);
        id_words_left = (triangle_count + 3) / 4;
        words = 1;
        last_bin = -1;
        burst_batch[burst] = batch;
        answers_of_batch[batch] = 0;
        error_of_batch[batch] = 1'b0;
        state = IDS;
      end
      IDS: begin
        id_words_left--;
        if (id_words_left == 0) begin
          for (int field = 0; field < 4; field++) begin
            if (4 * ((triangle_count + 3) / 4 - 1) + field >= triangle_count && word[16 * field +: 16] != 0) begin
              bench_fail($sformatf("unused primitive ID field %0d is not 0 in %s", field, where));
            end
          end
          state = RECORDS;
        end
        words++;
      end
      RECORDS: begin
        case (word[63:62])
          2'b01: begin
            automatic int bin = int'(word[61:52]);
            automatic int runs = int'(word[51:50]) + 1;
            automatic logic [63:0] mask = '0;
            automatic int previous_end = -1;
            if (bin <= last_bin) bench_fail($sformatf("bin %0d after bin %0d in %s", bin, last_bin, where));
            if (word[49:48] != 0) bench_fail($sformatf("bits 49:48 of a run record are set in %s", where));
            for (int run = 0; run < 4; run++) begin
              automatic int first = int'(word[12 * run +: 6]);
              automatic int length = int'(word[12 * run + 6 +: 6]) + 1;
              if (run >= runs) begin
                if (word[12 * run +: 12] != 0) bench_fail($sformatf("unused run %0d is not 0 in %s", run, where));
              end else begin
                if (first <= previous_end + 1 && run > 0) bench_fail($sformatf("runs touch or overlap in %s", where));
                if (first + length > triangle_count) begin
                  bench_fail($sformatf("run %0d reaches position %0d of a batch of %0d in %s", run, first + length - 1,
                                       triangle_count, where));
                end
                previous_end = first + length - 1;
              end
            end
            last_bin = bin;
          end
          2'b10: begin
            record_bin = int'(word[61:52]);
            if (record_bin <= last_bin) bench_fail($sformatf("bin %0d after bin %0d in %s", record_bin, last_bin, where));
            if (word[51:0] != 0) bench_fail($sformatf("bits 51:0 of a raw record are set in %s", where));
            last_bin = record_bin;
            state = MASK;
          end
          2'b11: begin
            automatic int total = words + 1;
            automatic int lines = (total + 31) / 32;
            if (word[61:56] != 0 || word[39:32] != 0) bench_fail($sformatf("reserved bits of the end word are set in %s", where));
            if (int'(word[55:40]) != batch) bench_fail($sformatf("end word names batch %0d in %s", word[55:40], where));
            if (int'(word[31:16]) != total) bench_fail($sformatf("end word counts %0d words, %0d were written, in %s",
                                                               word[31:16], total, where));
            if (int'(word[15:0]) != lines) bench_fail($sformatf("end word counts %0d lines, %0d are due, in %s",
                                                              word[15:0], lines, where));
            lines_of_batch[batch] = lines;
            state = AFTER_END;
          end
          default: bench_fail($sformatf("a header word among the records of %s", where));
        endcase
        words++;
      end
      MASK: begin
        if (word == 0) bench_fail($sformatf("raw record of bin %0d has an empty mask in %s", record_bin, where));
        if (triangle_count < 64 && (word >> triangle_count) != 0) begin
          bench_fail($sformatf("raw mask of bin %0d holds positions past the %0d triangles of %s", record_bin,
                               triangle_count, where));
        end
        if (run_count(word) <= 4) bench_fail($sformatf("raw record for a mask of %0d runs in %s", run_count(word), where));
        words++;
        state = RECORDS;
      end
      AFTER_END: bench_fail($sformatf("a word written past the end word of batch %0d at cycle %0d", batch, cycle));
    endcase
  endfunction

  function automatic void take_beat(logic [31:0] address, logic [127:0] data, logic [15:0] strobe, longint burst,
                                    int beat_in_line);
    // compare with the case
    if (comparing) begin
      automatic logic [191:0] seen = {16'h0, address, strobe, data};
      automatic logic [191:0] due = beat_index < beat_count ? expected_beats[beat_index] : FILLER;
      due[175:144] = placed_address(burst, due[175:144]);
      if (beat_index >= beat_count) begin
        if (!(draining && strobe == 0)) begin
          bench_fail($sformatf("beat beyond the %0d of the case at cycle %0d: address 0x%08h strobe %04h data %032h",
                               beat_count, cycle, address, strobe, data));
        end
      end else if (seen[175:0] == due[175:0]) begin
        beat_index++;
      end else if (!(draining && strobe == 0)) begin
        bench_fail($sformatf("beat %0d (batch %0d) differs at cycle %0d: seen address 0x%08h strobe %04h data %032h, expected address 0x%08h strobe %04h data %032h",
                             beat_index, due[191:176], cycle, address, strobe, data, due[175:144], due[143:128],
                             due[127:0]));
      end
    end

    // check the layout of the stream
    if (draining) return;
    if (strobe != 16'hFFFF && strobe != 16'h00FF && strobe != 16'h0000) begin
      bench_fail($sformatf("strobe %04h at cycle %0d is none of FFFF, 00FF and 0000", strobe, cycle));
    end
    if (beat_in_line == 0 && state == AFTER_END) state = HEADER;
    if (beat_in_line == 0 && state == HEADER && strobe != 16'hFFFF) begin
      bench_fail($sformatf("line at 0x%08h starts a batch with strobe %04h at cycle %0d", address, strobe, cycle));
    end
    if (state != HEADER && beat_in_line == 0) burst_batch[burst] = batch;
    if (strobe[7:0] == 8'hFF) parse_word(data[63:0], burst);
    if (strobe[15:8] == 8'hFF) parse_word(data[127:64], burst);
    if (strobe[15:8] == 8'h00 && data[127:64] != 0) begin
      bench_fail($sformatf("unwritten upper word is not 0 at cycle %0d: %016h", cycle, data[127:64]));
    end
    if (strobe[7:0] == 8'h00 && data[63:0] != 0) begin
      bench_fail($sformatf("unwritten lower word is not 0 at cycle %0d: %016h", cycle, data[63:0]));
    end
    if (strobe != 16'hFFFF && state != AFTER_END) begin
      bench_fail($sformatf("strobe %04h before the end word of batch %0d at cycle %0d", strobe, batch, cycle));
    end
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) if (active) begin
    if (axi_awvalid && !(previous_awvalid && !previous_awready)) address_raised = cycle;
    previous_awvalid = axi_awvalid;
    previous_awready = axi_awready;
    if (axi_awvalid && axi_awready) begin
      if (move_armed) take_moved_address(axi_awaddr, bursts_formed + pending_addresses.size());
      pending_addresses.push_back(axi_awaddr);
    end
    if (axi_wvalid && axi_wready) begin
      pending_data.push_back(axi_wdata);
      pending_strobes.push_back(axi_wstrb);
    end

    // A beat is judged once the address of its burst is known, because data may lead the address.
    while (pending_addresses.size() > 0 && pending_data.size() > 0) begin
      take_beat(pending_addresses[0], pending_data.pop_front(), pending_strobes.pop_front(), bursts_formed, burst_beat);
      beats_seen++;
      burst_beat = (burst_beat + 1) % BEATS_PER_LINE;
      if (burst_beat == 0) begin
        void'(pending_addresses.pop_front());
        bursts_formed++;
      end
    end

    if (axi_bvalid && axi_bready) begin
      if (bursts_answered >= bursts_formed && !draining) begin
        bench_fail($sformatf("write response at cycle %0d for a burst that is not complete", cycle));
      end
      if (!draining && burst_batch.exists(bursts_answered)) begin
        automatic int owner = burst_batch[bursts_answered];
        answers_of_batch[owner] = answers_of_batch[owner] + 1;
        if (axi_bresp != RESPONSE_OKAY) error_of_batch[owner] = 1'b1;
      end
      bursts_answered++;
    end

    if (cp_done_valid) begin
      dones_seen++;
      if (comparing && !draining) begin
        automatic int reported = int'(cp_done_batch);
        done_in_case: assert (done_index < done_count)
          else bench_fail($sformatf("batch %0d reported at cycle %0d beyond the %0d batches of the case", reported, cycle,
                                    done_count));
        done_in_order: assert (cp_done_batch == expected_dones[done_index])
          else bench_fail($sformatf("batch %0d reported at cycle %0d where batch %0d was due", reported, cycle,
                                    expected_dones[done_index]));
        done_after_end_word: assert (lines_of_batch.exists(reported))
          else bench_fail($sformatf("batch %0d reported at cycle %0d before its end word was written", reported, cycle));
        done_after_all_responses: assert (answers_of_batch[reported] == lines_of_batch[reported])
          else bench_fail($sformatf("batch %0d reported at cycle %0d with %0d of its %0d write responses in", reported,
                                    cycle, answers_of_batch[reported], lines_of_batch[reported]));
        done_error_from_responses: assert (cp_done_error == error_of_batch[reported])
          else bench_fail($sformatf("batch %0d reported with error %0d at cycle %0d, its responses give %0d", reported,
                                    cp_done_error, cycle, error_of_batch[reported]));
        done_error_as_injected: assert (cp_done_error == (expected_error.exists(reported) ? expected_error[reported] : 1'b0))
          else bench_fail($sformatf("batch %0d reported with error %0d at cycle %0d against the injected responses",
                                    reported, cp_done_error, cycle));
        done_index++;
      end
    end
  end

endmodule
