Verification
============

The binner is verified at its top level by one self-checking testbench, ``binner_tb`` in ``tb/``,
which is written from the binner interface document alone. It instantiates ``binner`` once as
``dut`` with its default parameters and sees only its ports, except for two checkers bound into
the record path (see Record path checkers). Expected beats and batch-done
reports come from the reference model's case files in ``tests/cases/`` (see the reference model
and test cases document). Everything else that the interface document defines is checked by the
testbench's own models and assertions.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``binner_tb``
     - Clocks, resets, the run sequences and the watchdog. ``clk`` takes its period from the
       plusarg ``+period_ns`` (0.943 ns by default) and ``ring_clk`` runs at 5 ns.
   * - ``triangle_source``
     - Offers a case's triangle words on ``tri_*``, with random gaps, junk on ``tri_data`` between
       words and, where asked, junk in the reserved bits. Records the cycle of each transfer.
   * - ``axi_slave``
     - AXI4 write slave with a sparse memory that holds only the bytes written. Random stalls of
       1 cycle to a set length on ``axi_awready`` and ``axi_wready``, holds of either channel for a
       given number of cycles, random response delays, chosen SLVERR and DECERR responses, and a
       silent mode in which it answers nothing.
   * - ``command_processor``
     - Takes ``cp_done_*`` and returns the lines of each reported batch, taken from its end word,
       after a programmable delay and in groups of random size. Credits can be held back.
   * - ``ring_controller``
     - Register ring controller with one request outstanding. Builds request packets, sends
       packets for other nodes, and checks every packet on ``ring_out``: passed packets one cycle
       later and in order, and exactly one response to each request that the node took.
   * - ``scoreboard``
     - Pairs beats with their burst address, compares every beat and every batch-done with the
       case, follows the ring to a new base or size written in traffic, and parses the written words
       against the batch layout.
   * - ``protocol_checker``
     - Assertions on the AXI, triangle and sideband ports, the credit count and the core reset.
   * - ``bench_pkg``
     - Register addresses, status codes, the failure routine and the counts of the record path
       checkers.
   * - ``merge_checker``
     - Bound into every ``top_merge``. Follows each word from the partitions' record streams
       through its queue, the select stage and the output buffer to the packer.
   * - ``header_monitor``
     - Bound into ``top_packer``. Counts the header beats that wait for room in the staging FIFO.

The clock-gate cell ``ICGx1_ASAP7_75t_R`` has a model in ``tb/cells/icg_model.v`` that only the
project's own simulator targets add. The sign-off supplies its own models of kit cells, so the
bench's file list in ``design.json`` leaves it out.

A run passes when its last line is ``BENCH PASS``. A failure prints ``BENCH FAIL`` with its reason,
the cycle and the port values where they matter, and ends the run with ``$fatal``. A case file
that is missing or shorter than its counts fails the run. The watchdog ends a run after 150 us of
simulated time (``+watchdog_us`` changes it), and a case that makes no progress for 20,000
cycles fails on its own.

Every run but ``reset_min`` holds ``rst_n`` high for eight cycles and then low for 320, so that a
four-state simulator sees the reset begin and the AXI master's drain window count from a known
value. ``reset_min`` holds both resets low from time 0, from random register values. No output is
judged before the first reset has ended.

Running
-------

``tools/bench.mk`` holds the simulator command lines. ``make bench`` builds the testbench in
Verilator as the sign-off does (``--binary --timing``, from the project's root) and runs every
run with ``+period_ns=0.943`` appended. ``make bench-four-state`` runs the same list in the
four-state simulator. Logs are written to ``build/bench/``. Both builds read ``tb/files.f``, which
binds the record path checkers. The sign-off builds the testbench from the file list in
``designs/binner.json``, which leaves them out, because the sign-off's testbench may not reach
inside ``dut`` and a netlist has no ``top_merge`` to bind to. CI runs ``make bench`` for them.

The runs for the sign-off configuration are these plusargs entries:

.. code-block:: text

   +test=workload
   +test=directed
   +test=directed_cw
   +test=fullscreen
   +test=random
   +test=short_batches
   +test=backpressure
   +test=errors
   +test=ring
   +test=reset_core
   +test=reset_ring
   +test=reset_min +verilator+rand+reset+2 +verilator+seed+7

The bench build keeps X values random (``--x-initial unique``), so the last entry starts
``reset_min`` from random register and memory contents. The four-state simulator gets the same
start from ``--two-state=random:7 --two-state-module binner``. All runs together take about
8 seconds in Verilator once the testbench is built, 1.3 seconds of it for ``backpressure``. The
sign-off takes at most twelve runs, and this list has twelve.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it checks
   * - ``workload``
     - Case ``workload``: 1,024 one-row triangles in batches of 64, then 1,024 in batches of 16,
       with the slave always ready, credits returned at once and no gaps. Every beat, batch-done
       and the memory image are compared. Prints each phase's rate and ``FIGURE
       triangles_per_kcycle``, the lower of the two, counted between the transfers of the
       triangles one eighth into and one eighth before the end of each phase. Fails below 1,000.
       Its activity is the power workload.
   * - ``directed``
     - Case ``directed`` beat by beat, with triangles offered in sparse gaps. CONTROL.enable is
       cleared after a third of the triangles: ``tri_ready`` must stay low, and every batch closed
       by a taken triangle must still be written and reported before the intake is enabled again.
   * - ``directed_cw``
     - Case ``directed_cw`` (``front_cw`` and ``cull_back`` set) beat by beat: clockwise front
       faces, dealt masks that all 16 coders code alike with every feasible start and end of
       every run of two to four runs, edges that pass close to bin corners, and tall boxes in one
       column that fill one bin partition's packet queue while the other three are idle.
   * - ``fullscreen``
     - Case ``fullscreen``: the largest batches at the minimum ring of 65 lines, with credits
       returned 20 to 300 cycles after each report. The case must wrap the ring and credits must
       run short at least once. A credit deadlock ends in the progress check.
   * - ``random``
     - Case ``random`` with random ``axi_awready`` and ``axi_wready`` stalls, response delays up to
       30 cycles, credits up to 1,500 cycles late in groups of 1 to 7 lines and held back for
       3,000 of every 4,500 cycles, random ``tri_valid`` gaps and junk in the reserved bits. The
       memory image and the batch-done sequence must match. Credits must run short, and a credit
       must arrive in the cycle of a burst address at least once.
   * - ``short_batches``
     - Case ``short_batches`` (the buffer hand-off case) with stalls of up to 120 cycles on both
       AXI channels, so that the record path backs up and later batches wait for their buffers.
       The address channel is held for the first 2,000 cycles while one-triangle batches arrive,
       so the header's ID slots fill, and intake must stop before every triangle is taken.
       CONTROL.enable is then cleared and the ring is moved three times (RING_BASE each time,
       RING_SIZE once before the second move) while the first large batch waits to be written.
       Each write of RING_BASE is sent with the address channel held, and the channel is freed
       8, 14 or 20 cycles later, so that burst addresses are taken while the write reaches the
       core. Every later line must follow at the new base in order, and a burst address raised
       after the write was answered must be at the new base. Memory and batch-done sequence must
       match.
   * - ``backpressure``
     - Case ``backpressure`` (raw records in every bin that its larger batches hit). The first
       batch is written with the slave always ready, and its records, from its second line to its
       last, must leave at no less than 490 beats per 1,000 cycles, the merge's one word a cycle
       less a cycle at either end. Then ``axi_wready`` is stalled in 40% of its ready cycles for
       1,200 cycles and in 3% for 300, and held for 100 to 200 cycles, over and over, with stalls
       of 1 to 40 cycles, and ``axi_awready`` is stalled in 10% of its ready cycles. The staging
       FIFO fills, so the packer stops while raw records stream and while header beats are
       written. Every beat, batch-done and the memory image are compared. Where the record path
       checkers are bound, the merge's output buffer must be full and not taken in at least 1,000
       cycles (the same case without back-pressure gives about 40), and a header beat must wait
       for room at least once in the middle of a header and once at its last beat.
   * - ``errors``
     - Case ``directed`` with SLVERR on the first and last bursts and on the first line of a
       two-line batch, and DECERR on its second line and on one more burst. ``cp_done_error`` must
       be set for exactly the batches whose lines got an error, STATUS bit 16 must be set, and all
       beats, reports, credits and other STATUS bits must be unchanged.
   * - ``ring``
     - Every register's reset value and access, ADDRESS for six unused addresses and for writes to
       the read-only registers, VALUE for RING_SIZE of 0, 64, 65536 and 2^32 - 1 and for
       RING_BASE and RING_SIZE written while enabled, CONTROL bits 31:3 ignored, RING_BASE bits
       7:0 read as 0, CREDITS set by a RING_SIZE write, a credit beyond the ring size held at it
       with STATUS bit 17 set, BUSY for a read and a write sent while a core access is served
       (the write leaves SCRATCH unchanged), packets for other nodes with hop counts 1 to 7 and
       responses passed in order, an answer that waits for the first cycle without a passed
       packet, and the registers during and after a core reset.
   * - ``reset_core``
     - Case ``directed`` cut by a core reset in the middle of a burst (beat 6 of 16) and again
       while credits are being returned. During each reset no triangle, credit or batch-done is
       taken or given, every started burst is finished with zero-strobe beats and its responses
       collected, and ring-domain registers answer while core registers answer RESET. A triangle,
       a credit and a ring read wait on the ports in the first cycle after each reset. After the
       second reset the case is programmed again and must run whole, beat for beat, so a replayed
       burst or batch fails.
   * - ``reset_ring``
     - Case ``random`` with three ring resets: during a core register read, during a core
       register write, and during a stream of passed packets. No packet may leave while
       ``ring_rst_n`` is low or in the 3 cycles after, packets of those cycles are dropped, a
       read in the 4th cycle is served, the abandoned access gets no response, and the core keeps
       its registers and bins the case to the end.
   * - ``reset_min``
     - From random register values: a power-up with both resets at their minimum (300 and 8
       cycles) and a slave that never answers, after which the master must be idle and a case
       must run clean; a ring reset alone and a core reset alone in traffic, both together, a
       core reset started in each ``clk`` cycle of a ring-to-core transfer (once for a write of
       CONTROL and once for a read of RING_BASE), and a ring reset started in each ``ring_clk``
       cycle of a transfer. Each access gets exactly one response, OKAY (with the right data) or
       RESET, and no write is performed after the reset that cut it.

Assertions
----------

These hold in every run from the first completed core reset on. Edge n of a reset is the n-th
rising edge of its clock that samples the reset low.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - ``address_held``, ``data_held``
     - A valid stays high with its payload unchanged until its ready.
   * - ``burst_shape``, ``burst_aligned``
     - ``axi_awlen`` 15, ``axi_awsize`` 4, ``axi_awburst`` 1, address a multiple of 256.
   * - ``last_on_sixteenth_beat``
     - ``axi_wlast`` on every 16th beat and only there, counted across resets.
   * - ``at_most_eight_outstanding``
     - At most 8 accepted burst addresses await their responses.
   * - ``address_has_credit``
     - Every burst address is covered by a free line, counting RING_SIZE at a reset or a ring
       placement write, one line for each address and every credit taken, held at RING_SIZE.
   * - ``response_ready``, ``response_ready_in_drain``
     - ``axi_bready`` high from 16 cycles after ``rst_n`` rises, and during a reset while any
       burst awaits its response.
   * - ``no_triangle_in_reset``, ``no_credit_in_reset``
     - ``tri_ready`` and ``cp_ready`` low from edge 5 of a core reset.
   * - ``no_triangle_while_disabled``
     - ``tri_ready`` low while CONTROL.enable is 0.
   * - ``credit_ready_after_reset``
     - ``cp_ready`` high from the 9th edge after ``rst_n`` rises.
   * - ``no_done_in_reset``, ``done_fields_idle``
     - ``cp_done_valid`` low from edge 6 of a core reset, and ``cp_done_batch`` and
       ``cp_done_error`` 0 outside done cycles.
   * - ``no_address_in_drain``, ``zero_strobes_in_drain``
     - From edge 7 of a core reset no new burst address, and every beat has zero strobes.
   * - ``bursts_finished_in_drain``, ``master_idle_after_reset``
     - When ``rst_n`` rises after at least 300 cycles, every started burst has 16 beats and a
       response, and ``axi_awvalid`` and ``axi_wvalid`` are low.
   * - ``controls_known``, ``payloads_known``
     - No control output, and no payload under a high valid, is unknown (four-state runs).
   * - ``done_in_order``, ``done_after_end_word``, ``done_after_all_responses``
     - Batch-done reports in batch order, each after its end word was written and all its
       lines' responses arrived.
   * - ``done_error_from_responses``, ``done_error_as_injected``
     - ``cp_done_error`` is the OR of the batch's responses and matches the injected errors.
   * - ``response_hops``, ``write_response_data``, ``refused_read_data``
     - A response has hop count 0, a write response carries the write data, and a refused read
       returns 0.
   * - ``throughput_goal``
     - ``workload`` reaches 1,000 triangles per 1,000 cycles.

The scoreboard also parses every written word: header fields, unused ID fields at 0, records in
increasing bin order, run records with maximal runs inside the batch's count, raw records only for
masks of more than four runs, the end word's words and lines fields, strobes of FFFF, 00FF or
0000 only, and zero data and strobes past the end word.

Record path checkers
--------------------

The record merge leaves a popped word in its queue entry until the select stage reads it in the
next cycle, and passes it through an output buffer of two words (binner microarchitecture, Merge).
At the ports a lost, repeated or reordered word shows only as a wrong beat, so two checkers are
bound into the record path. ``merge_checker`` keeps its own copy of every record queue, filled
from ``rec_valid`` and ``rec_data`` and emptied by the pops, and of the words between the select
stage and the packer. It is armed by the first core reset and cleared by every later one, so it
holds in every run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - ``pop_has_word``
     - Every pop is known and takes a word that its partition sent.
   * - ``end_words_together``
     - Queues popped in one cycle all pop an end word (code 11, other bits 0).
   * - ``select_follows_pop``
     - The select stage is valid in the cycle after a pop and only then.
   * - ``popped_entry_kept``
     - In the cycle after a pop, each popped queue shows behind its read pointer the word that the
       pop took, so the entry was not written in between.
   * - ``select_reads_popped``
     - The select stage reads the popped word from the queue that it names.
   * - ``output_two_words``
     - The output register and the spare hold exactly the words past the select stage that the
       packer has not taken, and never more than two.
   * - ``merge_output_in_order``
     - Every word that the packer takes is the next popped word, and only the end word of a batch
       carries the end flag.

``header_monitor`` counts the header beats that wait in the packer for room after a beat of the
same header was taken, at the last beat and before it, for ``backpressure`` to judge.

Each check was seen to fail on a copy of the RTL or the testbench with one change, in the
four-state simulator on ``backpressure``. The copies were not kept.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Change
     - First check to fail
   * - the queue shows the entry at its read pointer instead of the one behind it
     - ``popped_entry_kept``
   * - a word fires whatever the output buffer holds
     - ``output_two_words`` (three words)
   * - the select stage names the compare's winner for a raw record's second word
     - ``select_reads_popped``
   * - the select stage is not loaded for a raw record's second word
     - ``select_follows_pop``
   * - the output register loads from the select stage while the spare holds a word
     - ``merge_output_in_order``
   * - a word fires without a head in every queue
     - ``pop_has_word`` (an unknown pop)
   * - the end of a batch is judged from the first pair of queues alone
     - ``end_words_together``
   * - ``backpressure`` without its AXI stalls, holds and credit delays
     - the run's count of full-buffer cycles (42)
   * - the packer's take is left out of the count that lets a word fire
     - ``backpressure``'s record rate (333 beats per 1,000 cycles), also without the checkers

With the checkers left out, as the sign-off builds the testbench, a word that fires whatever the
output buffer holds fails ``backpressure``, ``random``, ``short_batches``, ``fullscreen`` and
``directed_cw`` on a wrong beat.

Review findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Finding
     - Covered by
   * - R1
     - ``workload``: ``throughput_goal`` for batches of 64 and of 16. ``short_batches`` and
       ``workload``: every record compared and no run past the batch's count, so no word of a
       batch is written before its coder has read it.
   * - R2
     - ``directed``, ``short_batches``: each short batch's last line is compared beat by beat,
       including its zero-strobe beats, and every batch-done must arrive with no later triangle.
   * - R3
     - ``ring``: VALUE for RING_SIZE below 65. ``fullscreen``: 65-line batches at 65 lines, with
       credits short and the progress check.
   * - R4
     - ``directed``, ``random``: triangles wholly off each of the four sides and straddling each
       edge, compared with the model.
   * - R5
     - ``directed``, ``directed_cw``, ``random``: boxes starting in every column modulo 4,
       compared with the model.
   * - R6
     - ``reset_min``: a core reset in each ``clk`` cycle and a ring reset in each ``ring_clk``
       cycle of one transfer, with exactly one response and no replayed write. ``reset_ring``: the
       access cut by a ring reset gets no response and is not repeated.
   * - R7
     - ``reset_core``: ``zero_strobes_in_drain``, ``bursts_finished_in_drain``,
       ``no_address_in_drain``, ``no_triangle_in_reset``, ``no_credit_in_reset``,
       ``address_has_credit`` and the whole case after the reset.
   * - S1
     - ``reset_min``: power-up with ``rst_n`` low from time 0, random register values and an AXI
       slave that never answers, after which a whole case must run.
   * - S2
     - ``short_batches``: one- and two-triangle batches behind batches that fill the banks.
   * - S3
     - ``short_batches``: the address channel held for 2,000 cycles under one-triangle batches.
   * - S4
     - ``directed``, ``fullscreen``, ``random``: the end word in every batch, with the ring
       wrapping over earlier laps; the model's unit tests walk each batch back from the memory
       image to its end word.
   * - S5
     - ``reset_min``: a core reset in each ``clk`` cycle of one register read and write; OKAY
       with the right data or RESET, never a zeroed value with OKAY.
   * - R8 to R12
     - Not shown by the testbench: scan, floorplan, channel width, utilization and routing are
       covered by their own checks.

Readings of the interface document
----------------------------------

Where the interface document leaves a choice, the testbench takes these readings.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Question
     - Reading
   * - When does "no later than the fourth ``clk`` edge after ``rst_n`` falls" take effect?
     - ``tri_ready`` and ``cp_ready`` may change at edge 4, so they are checked low from edge 5.
       ``cp_done_valid`` is checked from edge 6, one cycle after the logic is reset.
   * - When has the core reset reached the AXI master?
     - By edge 6 (the 6 synchronizer and register stages), so new addresses and beats with
       strobes are refused from edge 7.
   * - Which bursts count toward the 8 that await their responses?
     - Every burst whose address was accepted and whose response has not arrived.
   * - What does a write response carry when the write is refused?
     - The write data, whatever the status. A refused read carries 0.
   * - Do bits outside the listed fields read as 0?
     - Yes, for every register (CORE_STATE bits 31:1, CONTROL bits 31:3, RING_SIZE and CREDITS
       bits 31:16, STATUS bits 31:18).
   * - "While ``ring_rst_n`` is low, ``ring_out_valid`` is 0 and packets are dropped."
     - From the first rising edge of ``ring_clk`` that samples ``ring_rst_n`` low, packets on
       ``ring_in`` are dropped. ``ring_out`` may still show, at that edge, the packet that the node
       took before the reset, and must be quiet from the second edge.
   * - "For 3 ``ring_clk`` cycles after it rises."
     - Packets sampled at the first three rising edges after the rise are dropped, and a request
       at the fourth is served.
   * - What may a read in the first cycle after a core reset return?
     - RESET, or OKAY with the reset value, since the ring node sees the core leave reset 3
       ``ring_clk`` cycles late.
   * - Does a credit offered during a core reset count once ``cp_ready`` rises?
     - Yes, the command processor holds it until it is taken, and in the testbench it then
       exceeds RING_SIZE and sets STATUS bit 17.
   * - When is an answer ready to leave, for "the first cycle in which the node is not passing
       another packet"?
     - A core register read sent in front of 40 passed packets must leave in the cycle right
       after the last of them.

Mutants
-------

The sign-off's mutation check draws its mutants from the RTL text of each level, and the bin and
setup partitions are mutated where they stand in the binner. A mutant that survived the
testbench is answered with a test that makes it change a port.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Test that catches it
   * - ``bin_record_coder``: the search for the second of three or four runs misses a run that
       starts at position 56 or 57
     - ``directed_cw``: dealt masks give every feasible start and end of every run of two to four
       runs, in all 16 coders.
   * - ``bin_record_coder``: a run that starts at position 40 is coded as starting at 41
     - ``directed_cw``, the same masks.
   * - ``top_header``: the end flag of one ID slot is lost unless the scan finds it at once
     - ``short_batches``: 80 one-triangle batches while the record path is held, so every slot
       from 64 round to 15 holds a batch end that must wait.
   * - ``setup_pipeline``: one bit of the start value of a negative-area triangle that is not
       culled
     - ``directed_cw`` and ``random``: edges that miss or hit a bin corner by every power of two
       of E up to 65,535.

Three survivors change no port in any input sequence that the interface document allows, and two
change only timing that the document leaves open.

``top_merge`` takes the second word of a raw record when the record queue of its own partition
shows a head. A mutant that looks at the queue of the neighbouring partition instead (the queue
number with bit 0 inverted) cannot be told from it, for two reasons. First, the first word is
taken only while all four queues show a head, and until the second word has gone nothing else is
popped, so the neighbouring queue still shows a head. Second, the second word is always in its
queue by the cycle after the first word was taken. A bin partition sends the second word in the
cycle after the first unless it has no credit left. A word sent in cycle t shows at the head of
the top's queue from cycle t + 3, and a word popped in cycle u gives the partition its credit back
in cycle u + 3. If the first word, sent in cycle t, took the last of the 8 credits, the 7 words
before it were popped in cycle t - 1 or later. Since the first word is alone in its queue when it
is popped in cycle v, those 7 were popped before v, one a cycle, so the earliest of them no later
than v - 7. Its credit came back by v - 4, and the second word was sent then at the latest and
shows at the head by v - 1.

``bin_bank`` loads the write register in front of its macro (address, position and the
whole-word flag) in a cycle with a pop, and the mutant loads it in every cycle. The register
drives only the macro's write pins, which act only while ``wen``, the pop of the cycle before, is
high. In that cycle both registers hold what they took in the pop's cycle.

``ram_64x128`` loads its read register in the cycle after a read, and the mutant loads it in every
cycle. The macro changes its read data only at an edge with ``ren`` high, so in a cycle with no
read in the cycle before its output still holds what the register took after the last read, and
both registers hold the same value. Before the first read the triangle FIFO and the staging
FIFO take nothing from the register.

``setup_output`` sends a packet only while every bin partition has a packet credit or gets one
back in that cycle. A mutant that reads a count of 1 as none and a count of 0 as some never lets
the count of its partition reach 0, because at 1 it sends only in a cycle in which a credit comes
back. It acts as a packet queue one entry shorter in that partition. A credit comes back 7 cycles
after its packet was sent (the packet registers of the setup partition, the top and the bin
partition, the queue's head register, and the credit registers on the way back), so 7 credits
still carry a packet every cycle and every word and report is unchanged. Only the cycle at which
``tri_ready`` falls behind a full queue moves, and the interface document does not fix it. The
tall boxes of ``directed_cw`` fill that queue, so a count that let a packet through at 0 would be
caught.

``ring_core_access`` starts a register access only while its acknowledge is low. A mutant that
ignores the acknowledge repeats the access every other cycle for as long as the ring side holds its
request, which is several core cycles behind the acknowledge's synchronizer. Reads have no side
effect, and CONTROL takes the same value again. A repeated write of RING_BASE or RING_SIZE restarts
the ring again every other cycle, and the AXI master issues no burst in a restart cycle or the
cycle after it, so no line is taken between the restarts. The free-line count is set to
``RING_SIZE`` at each of them, so a credit that comes back in between overflows it in both designs.
The first line of the new ring is therefore line 0 either way, and only the cycle at which it is
issued moves. The testbench caught this mutant while the master could still issue a burst in a
restart cycle, a defect that ``axi_master_restart_tb`` found and that is mended.

The mutation check keeps these as survivors because its proofs do not finish on a design of this
size, and it sets aside changes at a memory's pins only for macros that carry the pin names of a
kit's memory.

The sign-off's function checks on the RTL of this revision (``signoff run signoff/binner.toml -D
variant=base --only design,bench,coverage,mutants``) caught 29 of the 30 mutants of the draw and
20 of the 20 in control logic, against bars of 26 and 14, and the whole sign-off of both tops
gave the same figures on the RTL of commit ``2058c21``, with the top's reset copies, in the
``make signoff`` of release 1.1.
The survivor is the ``ring_core_access`` mutant above. A second draw (``--seed 2``, mutants alone) caught 28 of 30 and 18 of 20. Its four
survivors are in the bin partition and the triangle FIFO (the stall count of a bank queue, the
reset of a packet queue's entries and of a coder's slot flags, and the read register of
``ram_64x128``, which is argued above) and are not answered yet. No mutant of ``top_merge``,
``top_record_queue`` or ``top_header`` survived either draw.

Few mutants of either draw fall in the record merge and the header logic, so these were also
changed by hand, one change at a time, and each copy was run through all twelve runs in the
four-state simulator, with the testbench built as the sign-off builds it (without the record path
checkers).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Change
     - Runs that fail
   * - the packer's take is left out of the count that lets a word fire
     - ``backpressure``, on the record rate alone
   * - the count lets a word fire with two words held, or leaves out the spare or the select stage
     - every run but ``workload`` and ``ring``
   * - the spare loads in a cycle with a take, or keeps its word after a take
     - every run but ``ring``
   * - the spare's end flag loads in every cycle, or the output's end flag ignores the spare
     - ``directed``, ``random``, ``short_batches``, ``backpressure``, ``errors``, ``reset_core``,
       ``reset_min`` (and ``reset_ring`` for the second)
   * - the queue shows the entry after its read pointer
     - every run but ``ring``
   * - the ID word count is (length + 2) div 4, or the first stored count always takes the one
       found
     - every run but ``workload`` and ``ring``
   * - the next batch's first window leaves out the beat, or the held read compares the lane with
       ``<=``
     - every run but ``ring``

Three further changes, which took the reset terms out of the header's bank read, failed no run.
They changed ``bank_id`` only while the header logic was in reset, and ``bank_id`` is read again
in every cycle and used only once a batch length has been found after the reset. The header now
has no reset term ahead of its read (design review, M2), so those changes are the design.

Each top unit's copy of the core reset was also held at 0, one at a time, through all twelve runs.
Ten of the twelve copies are caught, by ``reset_core`` and ``reset_min`` and, for the registers and
the ring node, by ``ring``. The copies of ``u_broadcast`` and ``u_header_slice`` held at 0 fail no
run, and no port can show them for a reset of legal length: the broadcast's registers take inputs
that the setup partition already holds at 0 through the same two reset stages, and the packer
drains the header's beat slice within the shortest core reset.

Coverage
--------

The sign-off's coverage check runs the testbench on each level's RTL with line and branch coverage, and
CI runs it on every level. The binner's figures are from the function checks named under Mutants,
on the RTL of this revision. The partitions' figures are from their own runs before the record merge
and the header logic were changed and ``backpressure`` was added, and were not repeated since.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - binner
     - 99.5% (1,053 of 1,058)
     - 99.6% (474 of 476)
   * - setup_partition
     - 100% (196 of 196)
     - 100% (96 of 96)
   * - bin_partition
     - 98.5% (337 of 342)
     - 98.5% (132 of 134)

The branches that no run reaches are in ``bin_bank_queue`` (the arm that takes a second entry in one
cycle, lines 66 to 72). With ``BINS_PER_CYCLE`` at 4 the tester's crossbar never sends a bank two
writes in one cycle, so the arm cannot be reached from the ports.

Four-state run
--------------

``scripts/four_state_check`` runs the top's RTL in the four-state simulator from unknown registers
and memories, holds ``rst_n`` low for 300 ``clk`` cycles and ``ring_rst_n`` for 8 ``ring_clk``
cycles, then idles for 400 cycles and sends a little traffic: register reads and a CONTROL write
over the ring, two packets for other nodes, six triangles in three batches, and the AXI responses
and credits. Every output is judged at every falling edge after its domain's reset ends. The burst
address, the beat (``axi_wdata``, ``axi_wstrb``, ``axi_wlast``) and ``ring_out_data`` are judged
only while their valid is high, since the interface document defines them only then.

It runs twice: with both resets low from time 0 (power-up), and after a few cycles out of reset.
The AXI master's drain timer and burst count have no reset by design, since the master drains
through a core reset and takes it after at most 256 cycles from any state. From an unknown start
they stay unknown in a four-state run, so in the power-up run the master's registers start from
random two-state values, and every other register starts unknown. The testbench's ``reset_min``
run covers random start states of the whole design in two-state simulation. The check was seen to
fail on RTL whose ``axi_awvalid`` register had lost its reset.

AXI master restart
------------------

``axi_master_restart_tb`` drives ``top_axi_master`` alone and restarts the ring on a new base in
each cycle from three before to three after a line becomes ready with ``axi_awvalid`` low, once
with ``axi_awready`` high and once with it held low across the restart. At each address handshake
it checks that an address raised before the restart is the old ring's next line and takes no line
of the new ring, and that every later address is the new ring's next line from line 0.
``make axi-restart`` runs it in CI. It found that a burst could still be issued in the restart
cycle itself, with the old ring's address taking line 0 of the new ring; the master now issues
no burst in that cycle.

Release 1.2
-----------

Release 1.2 adds ``CONTROL.cull_front`` by a patch to a copy of the RTL (specification, Release
1.2). The testbench, the reference model and the cases are changed the same way: ``eco/tb.patch``
and ``eco/model.patch`` are applied with the RTL patch to copies under ``build/eco/`` by ``make
eco-sources``, and ``tb/``, ``model/`` and ``tests/cases/`` stay as released. The patched testbench
reads its cases from ``build/eco/tests/cases/``.

The model gains ``cull_front``, the refusal of a write that sets bits 1 and 3 together
(``control_write_refused``, ``write_control``) and ``controls_in_force``, the value in force for
each triangle of a stream in which CONTROL is written between two triangles. A case with such writes
has a sixth file, ``changes.hex``, with one 128-bit line for each write.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [127:96]
     - index of the first triangle that the write must reach
   * - [95:64]
     - window, the number of triangles from that index on that are offered while the write is in
       flight
   * - [63:32]
     - status due (0 OKAY, 2 VALUE)
   * - [31:0]
     - value written to CONTROL

``make_cases.py`` fails when a triangle next to a write sets the same bits under the value before it
and under the value written (refused or not), and when a triangle in a window sets different bits
under the two. Every write is therefore seen in the triangles on both sides of it, and no window
can tell where a write took effect.

Runs
~~~~

The sign-off takes at most twelve runs and release 1.1 already has twelve, so three runs go on with
a test of release 1.2 after their own, named by a second plusarg. Each such test starts with a
core reset of 300 cycles and the bench models at rest, so it does not depend on the run before it.
The plusargs entries of ``designs/binner_eco.json`` are those of release 1.1 with these three
changed:

.. code-block:: text

   +test=directed +then=cull_front
   +test=directed_cw +then=cull_front_cw
   +test=ring +then=control

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Test
     - What it checks
   * - ``cull_front``
     - Case ``cull_front`` beat by beat, 122 triangles in 9 batches, from CONTROL 0x9 (cull_front,
       front_cw 0). Counter-clockwise front faces are culled and clockwise ones kept with negated
       edges, over the same bins, with zero-area and empty triangles between them. One batch is
       culled whole (front faces and a zero-area triangle), and one has full-screen triangles of
       both windings. Six writes follow: 0xD between batches, then 0x5, a refused 0xE (which would
       also clear enable), 0x3 and 0xD in mid-batch, and 0x9 with six zero-area and empty
       triangles in flight. The last write falls at position 40 of a batch of 64 without an end
       flag, which must still close at its 64th triangle.
   * - ``cull_front_cw``
     - Case ``cull_front_cw`` beat by beat, 51 triangles in 7 batches, from CONTROL 0xD (cull_front,
       front_cw 1), with the same kinds of triangles for clockwise front faces. Writes of 0x9 in
       mid-batch, a refused 0xFFFF_FFFF, 0x3 between batches, 0x1 with five front faces and a
       zero-area triangle in flight, and 0xD in mid-batch.
   * - ``control``
     - CONTROL over the ring. It reads 0 after a core reset. Each of 0x8, 0x9, 0xC, 0xD, 0x2,
       0x6, 0xFFFF_FFF8, 0xFFFF_FFF0 and 0xA5A5_A5A5 is accepted and reads back with bits 31:4 at 0.
       Writes of 0xA, 0xB, 0xE, 0xF, 0xFFFF_FFFA, 0x8000_000A and 0xFFFF_FFFF are answered VALUE
       and leave CONTROL at its value before (0x0, 0x8, 0x2, 0x5, 0xD, 0x3 and 0x9). The two cull
       bits written one after the other are accepted, each write clearing the other bit. RING_SIZE
       can still be written after a refused write that would have set enable, and a core reset
       clears cull_front. A refused write cut by a core reset in each of 30 ``clk`` cycles from its
       request must get one response, VALUE or RESET, and CONTROL reads 0 after the reset.

Besides its own cases, every write in ``cull_front`` and ``cull_front_cw`` is read back over the
ring, and each case ends with CONTROL compared over four bits.

Writes in traffic
~~~~~~~~~~~~~~~~~

The Culling section of the interface document gives two limits for a write of the cull bits: a
triangle taken with ``tri_valid`` low for 9 ``clk`` cycles before the request is culled under the
old bits, and a triangle taken after the response has reached the ring controller under the new
ones. A write without a window is placed at both limits. The source stops before the last triangle
ahead of the write, the testbench waits until every batch closed so far has been reported and 20
cycles more, and then releases that triangle so that it is taken at least 9 and less than 10
``clk`` cycles before the ring edge at which the node samples the request. It offers the first
triangle after the write so that it is taken at the first ``clk`` edge after the response was
sampled. The run fails if either triangle is taken at another edge. With a window, the triangles of
the window are offered one every four cycles from about the edge that takes the request, and the
rest after the response.

Note that a few idle cycles are not enough ahead of a write. A first version of the test waited
only 20 cycles, and in ``cull_front_cw`` the write before triangle 47 reached triangle 43, taken
about 100 cycles before it. The bin partitions were still held back by the records of earlier
batches (batch 2 has a full-screen triangle), so triangle 43 had not left setup. The interface
allows this, since its limit holds only while no packet waits for credits, and the test now waits
for the reports. Which value a triangle of a window takes is left open by the interface and is not
checked, and no write is sent while packets wait for credits.

.. list-table:: Readings of the interface document for release 1.2
   :header-rows: 1
   :widths: 45 55

   * - Question
     - Reading
   * - When is "the write request" of "``tri_valid`` low for 9 ``clk`` cycles before the write
       request"?
     - The ring edge at which the node samples the request packet, which is the later of the two
       edges that the packet spans and so the tighter limit.
   * - How does the testbench know that no packet waits for credits?
     - Every batch closed by the triangles taken so far has been reported, and the open batch holds
       triangles of one bin each. A bin partition holds packets back only while its packet queue is
       full or a bank buffer still waits to be read, and a reported batch has been read.

The sign-off run's logs (``signoff run signoff/binner_eco.toml --only
lock,design,bench,coverage,mutants``, below) give these figures for the nine writes without a
window.

.. list-table::
   :header-rows: 1

   * - Figure
     - Range
   * - last triangle before a write, cycles before the request is sampled
     - 9.00 to 9.02
   * - first triangle after a write, ns after the response is sampled
     - 0.153 to 0.172
   * - refused write cut by a core reset, responses for offsets 0 to 29
     - RESET for 0 to 9, VALUE for 10 to 29

Release 1.1 testbench on the patched RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-bench-frozen`` builds the unchanged ``tb/`` against the patched RTL in
``build/eco/rtl/`` and runs the twelve runs of release 1.1 as ``make bench`` does. One run has a
listed miss. The ring run of release 1.1 writes 0xFFFF_FFF8 to CONTROL and expects to read 0,
since bits 31:3 were ignored. Bit 3 is now ``cull_front``, so CONTROL reads 0x8, and the run stops
there with ``register 0x10 reads 0x00000008, 0x00000000 was due after a write of bits 31:3 alone``.
The target passes only when every other run passes and each listed run fails with exactly its
listed reason. In ``eco/tb.patch`` that one expectation reads 0x8, with a comment. The other
changes to release 1.1's runs (the case folder, CONTROL compared over four bits, and a source that
can hold back triangles) change nothing that those runs do.

The figures below are from ``make eco-bench-frozen`` on the working tree of commit ``99f3398`` with
the patches of this section.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Run
     - Result
     - Note
   * - ``workload``
     - pass
     - ``FIGURE triangles_per_kcycle 1000.0``
   * - ``directed``, ``directed_cw``, ``fullscreen``, ``random``, ``short_batches``,
       ``backpressure``, ``errors``, ``reset_core``, ``reset_ring``, ``reset_min``
     - pass
     -
   * - ``ring``
     - listed miss
     - ``register 0x10 reads 0x00000008, 0x00000000 was due after a write of bits 31:3 alone``

The same target with the list of misses emptied (``make eco-bench-frozen ECO_FROZEN_MISSES=``)
failed on ``ring`` with that reason, and the build of the patched testbench stopped on a first
file list that still named the frozen ``tb/``, as it must.

``make eco-bench`` builds the patched testbench against the patched RTL as ``make bench`` does
(with the record path checkers) and runs the twelve runs with their second plusargs.
``make eco-four-state`` runs ``scripts/four_state_check`` on a copy of the RTL with
``eco/rtl.patch`` applied, in both of its runs, as ``make four-state`` does for release 1.1.
``make eco-model`` runs the patched model's unit tests and compares the patched cases with a fresh
generation.

On the same tree ``make eco-bench`` passed all twelve runs (``workload`` at 1000.0 triangles per
1,000 cycles), ``make eco-four-state`` passed both runs (696 ``clk`` and 179 ``ring_clk`` cycles
judged after the power-up reset, 699 and 180 in the run after a few cycles out of reset), and
``make eco-model`` passed its 35 unit tests with the cases matching a fresh generation.

The new tests were also run on the RTL of release 1.1 (the patched testbench built against
``rtl/``), where each must fail. ``cull_front`` failed at beat 2 of batch 0 (a counter-clockwise
front face set its bit), ``cull_front_cw`` at beat 2 of batch 0, and ``control``, carried by
``workload`` for this, read CONTROL as 0 after a write of 0x8.

Sign-off
~~~~~~~~

``signoff run signoff/binner_eco.toml --only lock,design,bench,coverage,mutants`` on the working
tree of commit ``99f3398`` with these patches gave SIGNOFF PARTIAL with every selected check passing.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result
   * - ``lock``
     - 0 of 50 locked files changed
   * - ``design``
     - 14 of 14 items, 12 runs
   * - ``bench``
     - all 12 runs pass, 9.5 s of simulation together, ``triangles_per_kcycle`` 1000
   * - ``coverage``
     - lines 99.5% (1,073 of 1,078), branches 99.6% (474 of 476); the misses are the
       ``bin_bank_queue`` arm of release 1.1
   * - ``mutants``
     - 29 of 30 caught and 20 of 20 in control logic; the survivor is the ``ring_core_access``
       mutant argued under Mutants

Two more draws (``--seed 2`` and ``--seed 3``, mutants alone) caught 28 of 30 and 18 of 20, and
29 of 30 and 18 of 20. Their survivors lie outside the new logic: the four of release 1.1's second
draw, the ``ring_core_access`` mutant again, the reset of a bin partition's packet register, and a
case item of ``bin_record_coder`` (``2'd3``) stuck at 1, which changes no output (see Survivor of the
third draw). The three draws put three mutants in the new logic, and every one was caught.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Draw
     - Mutant
     - Run that caught it
   * - 1
     - ``top_broadcast``: ``control_cull_back`` inverted in ``control_cull_back | control_cull_front``
     - ``errors``
   * - 1
     - ``top_registers``: the CONTROL address compare inverted, in the logic of ``control_cull_front``
     - ``directed`` (``cull_front``)
   * - 3
     - ``top_broadcast``: ``control_cull_back | control_cull_front`` stuck at 0
     - ``errors``

No draw put a mutant on the refusal of bits 1 and 3 or on ``front_cw ^ cull_front``. A refusal that
let such a write through, or refused another one, fails ``control`` on its first VALUE or OKAY
check, and a stuck term of ``front_cw ^ cull_front`` culls the wrong winding in ``cull_front_cw``,
whose first batch holds front faces of both windings under 0xD.

Survivor of the third draw
~~~~~~~~~~~~~~~~~~~~~~~~~~

The record coder forms ``runs`` in a case on ``extra_runs``, the number of runs minus 1. Each of
``runs[1]``, ``runs[2]`` and ``runs[3]`` gets its own compare of ``extra_runs`` with 3, and the
mutant holds the compare of ``runs[1]`` at 1, in the coder of bank 0 of ``u_bin2``. ``runs[1]`` then
takes ``{last[1], first[1]}`` whenever item 1 does not match, which differs from the design only
when ``extra_runs`` is 0, where the design gives 0.

``extra_runs`` is 0 only for a mask of one run or none. Such a mask has at most one start and one
end, so ``inner_starts`` and ``inner_ends`` are 0, and ``first[1]`` and ``last[1]`` are 0 as well.
The coder is combinational from the bank's read data to ``raw`` and ``payload``, so no mask, and no
input at the ports, can show the mutant. No test is added for it. The mutation check keeps it as a
survivor because its proof on the whole binner did not finish within the check's time limit.

The mutant was written into a copy of ``bin_record_coder.sv`` from ``build/eco/rtl/`` as a default
arm that sets ``runs[1] = {last[1], first[1]}``, which gives the same logic. The equivalence checker
takes only a netlist as the second design and refused the RTL copy, so the coder alone was proved
with Yosys (the sign-off's SystemVerilog reader, a miter of both versions and a SAT proof over every
64-bit mask).

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Check
     - Result
   * - proof of the coder against the mutated copy
     - no mask gives a different ``raw`` or ``payload``
   * - the same proof against a copy whose default arm sets ``runs[1] = {last[3], first[3]}``
     - fails on a mask of one run (bits 12 to 28), as it must
   * - patched testbench with the mutated copy in all 16 coders, built and run as ``make eco-bench``
       does, with the copy named ahead of ``build/eco/rtl/`` in the file list
     - all twelve runs pass, ``workload`` at 1000.0 triangles per 1,000 cycles

The draw and the function checks were run again on the working tree of commit ``f969e34``, with the
patches unchanged.

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 36

   * - Run
     - All
     - Control logic
     - Survivors
   * - ``signoff run signoff/binner_eco.toml -D variant=base --only mutants --seed 3``
     - 29 of 30
     - 18 of 20
     - this mutant, the ``ring_core_access`` mutant (``~acknowledge`` stuck at 1), and the reset of
       ``u_bin1``'s packet register (``packet_valid_q``), which is not answered yet
   * - ``signoff run signoff/binner_eco.toml -D variant=base --only
       lock,design,bench,coverage,mutants``
     - 29 of 30, one more set aside by rule
     - 20 of 20
     - the ``ring_core_access`` mutant (``acknowledge`` stuck at 0)

The second run gave SIGNOFF PARTIAL with every selected check passing or not applicable. ``design``
passed 14 of 14 items with 12 runs, ``bench`` passed all 12 runs in 8.3 s of simulation with
``triangles_per_kcycle`` 1000, and ``coverage`` reached 99.5% of lines (1,073 of 1,078) and 99.6% of
branches (474 of 476). Its ``lock`` check found no locked copy to compare with and was not
applicable. No file under ``rtl/``, ``tb/`` or ``constraints/`` was changed.

Drain, ring change and power-up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second set of changes in ``eco/rtl.patch`` mends three faults of the AXI master and the
registers. The AXI master presents no new address while two presented bursts still owe beats, so
that the drain at a core reset finds at most two bursts to finish and collects every response
within its 256 cycles when the fabric answers within 200. A write of RING_BASE or RING_SIZE is
refused with VALUE while ``CONTROL.enable`` is 1, while CREDITS is below RING_SIZE, or while a
burst address is presented, so that every batch lies whole in one ring. From power-up with random
register values and ``rst_n`` low for 300 cycles, the master makes no address handshake and no
beat before ``rst_n`` rises.

The tests take four new cases from the model (``eco/model.patch``).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Case
     - Content
   * - ``largest_batch``
     - One batch of 64 with a full-screen triangle in every even position and a zero-area one in
       every odd position. Every bin gets a raw record of 32 runs, and the batch takes 65 lines.
       CONTROL 0x1, RING_BASE 0x0020_0000, RING_SIZE 1000.
   * - ``one_line``
     - 48 batches of one small triangle in one bin, one line each. RING_BASE 0x0010_0000,
       RING_SIZE 65.
   * - ``diagonal_batches``
     - 56 batches of four slivers along the diagonal of the region, four lines each. The bin
       partitions walk all 32 rows of every sliver's box, so a batch's first address comes about
       300 cycles after it closes.
   * - ``workload_rows``
     - 40 batches of 64 in one random row each, with boxes of exactly 16 columns at columns 0 and 16
       in turn. Every bin of the row gets a raw record, so every batch has 64 record words.
       RING_BASE 0x0010_0000, RING_SIZE 4096.

A test may also run before the run's own, named by ``+first``. The plusargs entries of
``designs/binner_eco.json`` are now these:

.. code-block:: text

   +test=workload
   +test=directed +then=cull_front
   +test=directed_cw +then=cull_front_cw +first=power_up +verilator+rand+reset+2 +verilator+seed+11
   +test=fullscreen +first=power_up +verilator+rand+reset+2 +verilator+seed+12
   +test=random
   +test=short_batches +then=ring_change
   +test=backpressure
   +test=errors +first=power_up +verilator+rand+reset+2 +verilator+seed+21
   +test=ring +then=control
   +test=reset_core +then=drain
   +test=reset_ring +first=power_up +verilator+rand+reset+2 +verilator+seed+23
   +test=reset_min +verilator+rand+reset+2 +verilator+seed+7

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Test
     - What it checks
   * - ``drain``
     - Case ``largest_batch``. The slave takes everything for 300 cycles from the first address and
       then holds ``axi_wready`` low for 3,000 cycles with ``axi_awready`` high. ``rst_n`` then falls
       for 300 cycles, and from the fall the slave takes every beat at once and offers each response
       at the 200th edge after the burst's last beat, holding it until it is taken. At least one beat
       must be owed at the fall. When ``axi_bready`` falls, every burst addressed must have its
       response and the slave none left to give. It must fall by edge 263 of the reset (the master
       reached by edge 6, plus 256 cycles and its register) and stay low until ``rst_n`` rises. The
       scoreboard judges every response from the first edge after the reset. Three batches of
       ``one_line`` then run at RING_BASE 0x0030_0000 and RING_SIZE 100, and each must be reported,
       for its own number, at most 300 cycles after its response.
   * - ``ring_change``
     - Four parts, each from a core reset. Six batches of ``one_line`` are reported and their lines
       held, and with CONTROL 0x0 and CREDITS at 59 a write of RING_BASE 0x0020_0000 must answer
       VALUE. The lines are returned, the write is sent again once CREDITS reads RING_SIZE until it
       answers OKAY, and the rest of the case must follow from line 0 of the new ring. Four batches
       are reported and not read, and RING_SIZE 100 must answer VALUE, after which the fifth batch
       must take line 4 of the same ring. ``largest_batch`` runs at RING_BASE 0x0100_0000 and
       RING_SIZE 200 with the address channel held, and with CONTROL 0x0 its first address waits
       on the channel with CREDITS still at 200. RING_BASE 0x4000_0000 and RING_SIZE 300 must answer
       VALUE then, and RING_BASE again while its first lines go out. The whole batch must lie in the
       first ring. Last, a write of RING_BASE is sent at a fixed ring edge while the batches of
       ``diagonal_batches`` are let in one ``clk`` cycle later each time, over 40 cycles around
       their first address, with CONTROL 0x0 and the beats held until the answer is in. OKAY must
       place the batch at line 0 of the new ring and VALUE at the next line of the old one, and the
       sweep must see both answers.
   * - ``power_up``
     - From random register values, ``rst_n`` low for 300 cycles and ``ring_rst_n`` for 8 from time 0,
       with a slave that is ready in about 90% of cycles on both channels and has no response to
       give. No address handshake and no beat may come before ``rst_n`` rises, and ``one_line`` must
       then run beat for beat with the slave still stalling. It runs ahead of four runs, each from
       its own seed.
   * - ``workload_rows``
     - Case ``workload_rows`` with the slave always ready, credits returned at once and no gaps.
       Every beat, batch-done and the memory image are compared, and every batch on the bus must
       have 64 record words. Prints ``FIGURE triangles_per_kcycle``, the triangles taken in 2,000
       cycles from 400 cycles after the first, per 1,000 cycles. It is not a sign-off run.

``short_batches`` moves the ring the new way. Each write of RING_BASE is still sent while a burst
address waits on the held channel, and the channel is freed 8, 14 or 20 cycles later. It must
answer VALUE and leave RING_BASE unchanged, and so must RING_SIZE 96 before the second move. The
ring is then moved once CREDITS reads RING_SIZE, the intake takes four more batches, and the first
burst after the move must be at line 0 of the new ring. The assertion ``at_most_two_bursts_owing``
holds in every run from the first core reset on: no new burst address while more than 16 beats of
earlier bursts are not presented.

``make throughput-rows`` runs ``workload_rows``. Its figure is the floor of a listed miss, so the
target passes with a line ``miss  listed`` and fails when the run fails, prints no figure, gives
less than the floor of 899.0 or reaches 1,000.

``make power-up-forced`` runs ``power_up`` from the two power-up states that a random draw reaches
only by chance. A bench of its own (``tb/power_up_forced_tb.sv``, top ``power_up_forced_tb``) wraps
the testbench and writes RTL registers by name, so the sign-off never compiles it. At time 0 it
writes the AXI master's ``live_run`` all ones (full), or all ones but the top bit with the
synchronizer, ``core_reset`` and ``unit_reset`` showing no reset (low), and clears
``master_reset`` in both, since a 1 there would empty the register at the first edge. Every other
register keeps its random value. The registers are written rather than forced, because the
simulator's release of the synchronizer's last flop brought back another value. ``rst_n`` falls
700 ps after time 0, after the first ``clk`` edge, and stays low for 300 edges. The slave and the
checks are those of ``power_up``: no address handshake or beat before ``rst_n`` rises, and then
``one_line`` beat for beat. Each state runs with seeds 11, 12 and 21, and CI runs the target.

.. list-table:: make power-up-forced
   :header-rows: 1
   :widths: 16 48 36

   * - State
     - Release 1.4 (16 flops, live when full)
     - 64-flop pattern
   * - full
     - 1, 235 and 105 beats before ``rst_n`` rose, and one address with seed 21
     - pass, no handshake
   * - low
     - 176, 235 and 105 beats before ``rst_n`` rose, and one address with seed 21
     - pass, no handshake

Seeds 1 to 10 of each state also passed on the 64-flop pattern.

.. list-table:: Readings of the rules
   :header-rows: 1
   :widths: 45 55

   * - Question
     - Reading
   * - Does a beat held on ``axi_wvalid`` and not taken still count as owed?
     - No, it is presented. The master presents a third address with the last beat of the first
       burst on ``axi_wvalid`` (17 beats not taken), so the ports can owe 33 beats at a core reset.
       33 beats and a response 200 cycles after the last of them still end by edge 239.
   * - When is the core reset taken by the master at the latest?
     - 256 cycles after edge 6, so ``axi_bready`` is low by edge 263.

The ring controller looks for an answer once the ring edge has been checked, through an event,
and no longer one picosecond after the edge. Such a step lands on a ``clk`` edge now and then, and
the simulator then let a flop on a gated clock take the value that another gated flop took at the
same edge. In the last part of ``ring_change`` this showed as a record word written twice and the
word before it lost (``merge_output_in_order`` with ``+verilator+seed+10``, and a wrong beat in the
sign-off's mutation check with seed 1). Moved by a further picosecond the loss came at other seeds
(4 of 24), and with the event none of 24 seeds failed. The loss follows the order in which the
simulator runs the processes of one time step, and not the RTL.

Results
^^^^^^^

Every new test was also run on the RTL patch of commit ``c68d6ca``, which lacks the mends, with the
same testbench. There ``at_most_two_bursts_owing`` stops every run but ``ring`` within the first
burst addresses, so the lines below come from a copy of the testbench without that assertion and
with the four parts of ``ring_change`` run one by one. The copy was not kept.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Test
     - Before the mends
     - After
   * - ``drain``
     - 5 bursts and 67 beats owed at the fall, ``axi_bready fell at edge 260 of the core reset
       with 109 of 110 responses taken``
     - pass, 2 bursts and 19 beats owed, ``axi_bready`` low from edge 237, each batch reported
       2 cycles after its response
   * - ``ring_change``, lines held
     - ``write of 0x00200000 to register 0x11 answered OKAY, VALUE was due``
     - pass
   * - ``ring_change``, batches unread
     - ``write of 0x00000064 to register 0x12 answered OKAY, VALUE was due``
     - pass
   * - ``ring_change``, batch in flight
     - ``write of 0x40000000 to register 0x11 answered OKAY, VALUE was due``
     - pass
   * - ``ring_change``, sweep
     - batch 1 written at 0x0010_0400, after an OKAY that put it at 0x0040_0000
     - pass, VALUE for 23 steps and OKAY for 17
   * - ``power_up``, seeds 11, 12, 21 and 23
     - 1 address handshake and 10, 101 and 186 beats, and 232 beats without one
     - pass, none
   * - ``short_batches``
     - ``write of RING_BASE with lines out answered OKAY``
     - pass
   * - ``at_most_two_bursts_owing``
     - 19 to 28 beats not presented at a new address. It stops 7 of the 12 runs, four stop
       earlier in ``power_up``, and ``ring`` writes no burst.
     - holds

Of 10 seeds of ``power_up`` on the RTL without the mends, 6 gave stray handshakes, and the four
seeds of the sign-off are among them. On the mended RTL 30 seeds of ``power_up`` passed.

The mended logic was also changed by hand, one change at a time, and the copies were run with
``reset_core``, ``short_batches``, ``errors`` and ``fullscreen`` and their tests.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Change
     - First failure
   * - the registers ignore a presented address
     - ``ring_change``, RING_BASE answered OKAY with the first address held
   * - the registers ignore lines that are out
     - ``short_batches``, a beat at the new base that belonged to the old ring
   * - a presented address does not count in the cycle after its handshake
     - ``ring_change``, the sweep's batch at the old ring after an OKAY
   * - the master ignores the two bursts that owe beats
     - ``at_most_two_bursts_owing`` in every run
   * - the master is always live
     - ``power_up``, 169 and 101 beats before ``rst_n`` rose
   * - a master that is not live drains like a live one
     - none

The last change keeps ``axi_bready`` high during a power-up reset while the random drain count runs
out, at most 256 cycles, so the master still takes its reset before ``rst_n`` rises. With no
response in the fabric nothing is taken, and no rule covers ``axi_bready`` before the first reset
ends.

``workload_rows`` first held boxes of 13 to 16 columns at random places, with 58 to 64 record words
a batch (61.7 on average), and gave 933.5 triangles per 1,000 cycles. Cases in which every batch of
64 has the same number of record words, made for this and not kept, gave 1,000 up to 57 record
words a batch, 988 at 58, 956 at 60 and 899 at 64. The case now holds the floor at 64 words. Six
arrangements with 64 record words in every batch were measured with the same window, each with
``+verilator+seed`` 1 and 2, and each gave 899.0:

.. list-table:: One-row boxes with 64 record words a batch
   :header-rows: 1
   :widths: 70 30

   * - Boxes
     - Triangles per 1,000 cycles
   * - 16 columns at columns 0 and 16 in turn (the case)
     - 899.0
   * - 16 columns at columns 0 and 16 in random order
     - 899.0
   * - 16 columns at columns 0 and 16 in blocks of 6 or 7, five runs a bin
     - 899.0
   * - 16 columns at columns 0, 8 and 16 in turn
     - 899.0
   * - 16 columns at random offsets, batches drawn until they have 64 words
     - 899.0
   * - 13 to 16 columns at random offsets, batches drawn until they have 64 words
     - 899.0

Boxes all at column 0 give at most 16 record words a batch and cannot reach 64. They gave 1,000
before the check of 64 words was added, and the check now stops their run.

Shorter batches fall further. Boxes at columns 0 and 16 in turn in batches of 16 triangles, which
also hold 64 record words, gave 233.5, and in batches of 32 they gave 472.5 (cases made for this
and not kept, run before the check was added). The interface's Throughput section therefore names batches of 64
triangles among its conditions, and a batch that ends early takes about 7 cycles besides its record
words.

With the 64-flop pattern and the case at 64 words, ``make eco-bench`` passed all twelve runs with
``+verilator+seed`` 1, and ``make throughput-rows`` gave its listed miss at 899.0.

On release 1.4's RTL, ``make eco-bench`` passed all twelve runs with ``+verilator+seed`` 1, 2 and 3
(``workload`` at 1000.0), and
``signoff run signoff/binner.toml -D rtl=binner_eco --only lock,design,bench,coverage,mutants``
on the same tree gave SIGNOFF PARTIAL with every selected check passing or not applicable.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result
   * - ``lock``
     - not applicable, no locked copy to compare with
   * - ``design``
     - 14 of 14 items, 12 runs
   * - ``bench``
     - all 12 runs pass, 21.9 s of simulation together, ``triangles_per_kcycle`` 1000
   * - ``coverage``
     - lines 99.5% (1,071 of 1,076), branches 99.6% (473 of 475); the misses are the
       ``bin_bank_queue`` arm of release 1.1
   * - ``mutants``
     - 29 of 30 caught, one more set aside by rule, and 20 of 20 in control logic; the survivor is
       the ``ring_core_access`` mutant argued under Mutants

Not checked
-----------

The batch number's wrap from 65535 to 0 needs 65,536 batches and is not run. The cycle at which
a RING_BASE or RING_SIZE write reaches the core cannot be seen at the ports, so after a ring move
in traffic the testbench restarts its free-line count at the write's response. Its count is then
never below the binner's, and ``address_has_credit`` is looser until the lines of the move are
returned. STATUS bit 17 is compared only at the end of the case, when both counts have
overflowed.
The rate of four bin writes per partition per cycle for larger triangles is not measured, and
``tri_ready`` falling on a full triangle FIFO is only exercised, not counted. Scan is left to the
scan shift simulation. Power-up states from which the AXI master's run register reaches its
pattern in the few cycles before the reset arrives, which the interface leaves to chance, are not
run.
