`timescale 1ns/1ps

module merge_checker
  import binner_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic [PARTITIONS-1:0]                 rec_valid,
  input  logic [PARTITIONS-1:0][REC_WIDTH-1:0]  rec_data,
  input  logic [PARTITIONS-1:0]                 pop,
  input  logic [PARTITIONS-1:0][REC_WIDTH-1:0]  popped,
  input  logic                                  select_valid,
  input  logic [1:0]                            select_queue,
  input  logic                                  spare_valid,
  input  logic                                  merge_valid,
  input  logic                                  merge_end,
  input  logic [REC_WIDTH-1:0]                  merge_word,
  input  logic                                  merge_take
);

  import bench_pkg::*;

  localparam logic [REC_WIDTH-1:0] END_WORD = {WORD_END, {(REC_WIDTH-2){1'b0}}};

  typedef struct {
    logic [REC_WIDTH-1:0] word;
    logic                 last;
  } merged_t;

  bit      armed = 1'b0;
  longint  cycle = 0;

  // words sent into each record queue and not yet popped
  logic [REC_WIDTH-1:0] queued [PARTITIONS][$];

  // what the last pop took, for the select stage in the next cycle
  bit                   was_popped [PARTITIONS];
  logic [REC_WIDTH-1:0] taken [PARTITIONS];
  bit                   selecting = 1'b0;
  merged_t              selected;

  // words past the select stage that the packer has not taken
  merged_t buffered [$];

  initial record_path_bound = 1'b1;

  function automatic void violation(string rule);
    bench_fail($sformatf("%s at cycle %0d: pop %b select %b/%0d output %b spare %b take %b, %0d words buffered",
                         rule, cycle, pop, select_valid, select_queue, merge_valid, spare_valid, merge_take,
                         buffered.size()));
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (reset === 1'b1) begin
      armed = 1'b1;
      foreach (queued[queue]) queued[queue].delete();
      foreach (was_popped[queue]) was_popped[queue] = 1'b0;
      selecting = 1'b0;
      buffered.delete();
    end else if (armed) begin
      // select stage
      select_follows_pop: assert (select_valid === selecting)
        else violation("the select stage does not follow the pops of the cycle before");
      foreach (was_popped[queue]) begin
        if (was_popped[queue]) begin
          popped_entry_kept: assert (popped[queue] === taken[queue])
            else violation($sformatf("queue %0d shows 0x%016h behind its read pointer, it popped 0x%016h", queue,
                                     popped[queue], taken[queue]));
        end
      end
      if (selecting) begin
        select_reads_popped: assert (popped[select_queue] === selected.word)
          else violation($sformatf("the select stage reads 0x%016h from queue %0d, 0x%016h was popped",
                                   popped[select_queue], select_queue, selected.word));
      end

      // output buffer
      output_two_words: assert (buffered.size() <= 2 && buffered.size() == int'(merge_valid) + int'(spare_valid))
        else violation("the output buffer does not hold exactly the words selected and not taken, or holds more than two");
      if (merge_valid && merge_take) begin
        merge_output_in_order: assert (buffered.size() > 0 && merge_word === buffered[0].word
                                       && merge_end === buffered[0].last)
          else violation($sformatf("the packer takes 0x%016h (end %b), 0x%016h (end %b) was next", merge_word,
                                   merge_end, buffered[0].word, buffered[0].last));
        void'(buffered.pop_front());
      end
      if (merge_valid && spare_valid && !merge_take) merge_buffer_full++;
      if (selecting) buffered.push_back(selected);

      // pops, one word or the four end words of a batch
      selecting = |pop;
      foreach (was_popped[queue]) begin
        was_popped[queue] = pop[queue] === 1'b1;
        pop_has_word: assert (pop[queue] === 1'b0 || (pop[queue] === 1'b1 && queued[queue].size() > 0))
          else violation($sformatf("queue %0d popped with no word or an unknown pop", queue));
        if (was_popped[queue]) begin
          taken[queue] = queued[queue].pop_front();
          selected = '{taken[queue], 1'b0};
        end
      end
      if ($countones(pop) > 1) begin
        foreach (was_popped[queue]) begin
          end_words_together: assert (!pop[queue] || taken[queue] === END_WORD)
            else violation($sformatf("queue %0d popped 0x%016h with other queues", queue, taken[queue]));
        end
        selected.last = 1'b1;
      end

      foreach (queued[queue]) if (rec_valid[queue]) queued[queue].push_back(rec_data[queue]);
    end
  end

endmodule

bind top_merge merge_checker u_merge_checker (
  .clk(clk),
  .reset(reset),
  .rec_valid(rec_valid),
  .rec_data(rec_data),
  .pop(pop),
  .popped(popped),
  .select_valid(select_valid),
  .select_queue(select_queue),
  .spare_valid(spare_valid),
  .merge_valid(merge_valid),
  .merge_end(merge_end),
  .merge_word(merge_word),
  .merge_take(merge_take)
);
