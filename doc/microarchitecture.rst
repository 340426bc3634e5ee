Binner microarchitecture
========================

The binner is built as a top level (``binner``) that holds one setup partition (``u_setup``),
four bin partitions (``u_bin0`` to ``u_bin3``) and its own logic in the channels and the south
strip. Both partitions are hardened and placed in the top as macros. Partition pins are
registered on both sides of every boundary. The function seen at the ports is given in the
binner interface document, and this document gives the split between the levels.

Levels and interfaces
---------------------

.. list-table:: Setup partition ports besides ``clk``, ``rst_n``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``cfg_enable``, ``cfg_cull_back``, ``cfg_front_cw``
     - in
     - 1 each
     - CONTROL fields, registered at the top
   * - ``tri_valid``, ``tri_ready``, ``tri_data``
     - in, out, in
     - 1, 1, 128
     - triangle port of the top, wired straight through
   * - ``pkt_valid``, ``pkt_data``
     - out
     - 1, 262
     - setup packet, broadcast to the four bin partitions
   * - ``pkt_credit``
     - in
     - 4
     - one credit pulse from each bin partition
   * - ``prim_valid``, ``prim_id``, ``prim_last``
     - out
     - 1, 16, 1
     - primitive ID of every triangle, in order, and whether it closes its batch
   * - ``prim_credit``
     - in
     - 1
     - one pulse for every ID slot freed by the header logic

.. list-table:: Bin partition ports besides ``clk``, ``rst_n``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``partition_index``
     - in
     - 2
     - p, tied at the top
   * - ``pkt_valid``, ``pkt_data``
     - in
     - 1, 262
     - setup packet
   * - ``pkt_credit``
     - out
     - 1
     - one pulse for every packet taken from the packet queue
   * - ``rec_valid``, ``rec_data``
     - out
     - 1, 64
     - record stream in bin order
   * - ``rec_credit``
     - in
     - 1
     - one pulse for every word taken from the top's record queue

Every credit interface starts full after a core reset: the setup partition holds 8 packet
credits for each bin partition (the depth of a bin partition's packet queue), a bin partition
holds 8 record credits (the depth of the top's queue for it), and the setup partition holds 128
ID credits (the ID slots of the header logic). A sender sends only with a credit, so no ready
crosses a boundary within a cycle. The queues must be at least as deep as the credit loop's
round trip in cycles to run at full rate.

The setup partition sends a packet only when it holds a credit of every bin partition, and an ID
only with an ID credit. Packet and ID are sent in the same cycle, one pair for every triangle,
culled and empty ones included.

.. list-table:: Setup packet (``pkt_data``, ``binner_pkg::packet_t``)
   :header-rows: 1

   * - Bits
     - Field
   * - [261]
     - close, the triangle closes its batch
   * - [260]
     - empty, the triangle is culled or its box misses the region
   * - [259:254]
     - position in the batch
   * - [253:249]
     - ymax
   * - [248:244]
     - ymin
   * - [243:239]
     - xmax
   * - [238:234]
     - xmin
   * - [78 k + 77 : 78 k + 38]
     - edge k start value, 40 bits
   * - [78 k + 37 : 78 k + 19]
     - edge k B, 19 bits
   * - [78 k + 18 : 78 k]
     - edge k A, 19 bits

The start value of edge k is E_k at the farthest-inside corner of bin (ymin, 0), in global
column 0 whatever the box. Box and edge fields of an empty packet are 0.

Setup partition
---------------

The input register feeds a 64-entry FIFO of 128-bit words, built from two ``sram_1r1w_64x64``
behind the ``ram_64x128`` wrapper. ``tri_ready`` is registered and counts the words in flight into
the FIFO, so it is low one cycle before the FIFO can overflow. The setup pipeline computes the
vertex differences, the doubled area (two 19x19 products), the cull decision, the bounding box in
signed 8-bit bin coordinates with its clipping, and the three edges with their start values (two
19x20 products each). Every multiply has two pipeline stages. A back-facing triangle that is not
culled has A, B and the start value negated. The position counter and the close decision are
formed at the FIFO output. The last stage holds the packet until credits allow it to go.

Bin partition
-------------

Partition p owns the global bin columns c with c mod 4 = p, which are its local columns
l = c div 4 from 0 to 7, over 32 rows.

**Packet queue.** Eight packets deep. A packet is taken when the tester starts it, and a credit
pulse goes back in that cycle.

**Tester.** On a new packet the tester forms the start values of the eight local columns of the
box's first row, start + A x (4 l + p) x 1024 for every edge, and then walks the box one row a
cycle, adding B x 1024 to each of its 24 accumulators (a 40-bit add and select). A local column
is hit when all three accumulators are at least 0 and its global column lies in the box.
``BINS_PER_CYCLE`` (4 to 8) sets how many local columns are tested in a cycle. With 4, a row whose
share is wider than four bins takes two cycles. A packet with no column of the partition's share
in its box, and an empty one, take one cycle. The tester stalls while a bank queue could
overflow, judged from registered occupancy against the most entries still in flight.

**Crossbar and bank queues.** A hit in local column l of row r goes to bank l mod 4 at word
address ``64 x buffer + 2 x r + (l div 4)``, where buffer is the batch number mod 2. A bank queue
takes up to two entries a cycle (columns l and l + 4) and retires one a cycle.

**Banks.** Four ``sram_1r1w_128x64_mask`` behind ``bank_ram``. Each bank has one valid flag for
each of its 128 words. The first write to a word with a clear flag writes the whole word with
only the triangle's bit set and sets the flag. Later writes set the triangle's bit with a one-hot
write mask. No clearing pass is needed.

**Buffer hand-off.** Batch n writes the buffer that batch n - 2 used. A write of batch n to word
w waits at the head of its bank queue while that bank's coder is still at batch n - 2 and has not
yet read word w. The coder's position is its batch number and its word pointer, and a coder that
has not started its batch has read no word. The tester does not start the first packet of batch n
until every coder of the partition has finished batch n - 3, so that no bank is ever more than
three batches behind the tester, and batch numbers mod 4 compare safely. That hold matters only
with several short batches in flight. In steady traffic nothing waits.

**Coders.** Each bank has its own coder. Once a batch is closed and no write of it is left at
the head of the bank's queue, the coder reads the batch's buffer in address order, one word a
cycle. It finds the next valid word above the current one in the same cycle, so clear words cost
nothing, and it clears each flag as it reads the word. The read data is coded two cycles after the
read into a run record or a raw record (binner interface, Layout of a batch in memory), with the
global bin index 32 x r + 4 l + p, and written into the coder's own record queue of three
entries. A read reserves its entry when it is issued, so the coder stops reading while its queue
is full. A coder whose buffer has no valid word ends the batch at once. The last write of a batch
may still be in the bank's write register when its coder starts, so a read of a word lands at
least one clock edge after its last write, and never on the same edge.

**Partition merge.** Takes the coded records of the four queues in bin order (row, then local
column), waiting until every coder shows a record or has ended the batch. It sends one 64-bit
word a cycle, the two words of a raw record back to back, and an end word (code 11, other bits
0) once every coder has ended the batch. Every batch, including one without a record, gives
exactly one end word. From a coder's read to ``rec_valid`` takes 4 cycles.

Top
---

**Reset.** ``rst_n`` and ``ring_rst_n`` each pass a ``synchronizer`` in their own domain. The core
reset is registered once more in ``u_reset``, and then a second time by each top unit and each
record queue, whose own copy (``unit_reset``) is placed with its logic, and by each partition's
input register, whose ports see a synchronous ``rst_n``. No reset wire therefore reaches a unit's
logic across the top within a cycle. Two enables still cross from ``u_reset`` within a cycle, each
through one gate into registers: ``report_enable`` into the AXI master's done registers, and
``cp_ready`` into the credit return of ``u_registers``. The copies are equal registers, so synthesis
must keep every register apart (tools/README.rst, section Synthesis). Without that setting it joins
most of them and feeds the ring node's reset synchronizer through logic. Inside each level the
ready outputs fall from the earlier stage, one cycle before the reset reaches the logic behind
them. The header's bank read has no reset term: it is taken again every cycle and is not used
until a batch length has been found, cycles after the reset ends.

**Broadcast.** One register stage next to ``u_setup``, then a fan-out to the four bin partitions.
Credits return through one register stage.

**Merge.** A record queue of 8 words for each bin partition, behind a boundary register, keeps
the code and bin index of its head in flops. The merge waits until every queue shows a head word,
then takes the record with the lowest bin index (both words of a raw record, the second one
without a compare), and when all four heads are end words it pops all four and ends the batch. It
passes one 64-bit word a cycle through three stages.

.. list-table:: Merge stages
   :header-rows: 1

   * - Stage
     - Registers
     - Work
   * - compare
     - queue pointers and head keys, ``rec_credit``, ``raw_pending``, ``raw_queue``
     - compares the four head keys, pops the winner and returns its credit
   * - select
     - ``select_valid``, ``select_queue`` (2 bits), ``select_end``
     - reads the popped word from the entry behind its queue's read pointer
   * - output
     - ``merge_valid``, ``merge_word``, ``merge_end`` and one spare word
     - holds up to two words for the packer

The compare of the four 11-bit keys drives the pops and with them the pointers, the credits, the
head-key reload, ``raw_pending`` and the two-bit source. The head-key reload is the merge's
remaining path through the compare. The
64-bit select over the four queues follows a cycle later from registers, and the clock gates of
the output registers are enabled from the select stage, the output's own flags and the packer's
take, so neither waits for the compare. A word fires only if the output will hold at most one word
after the packer's take in that cycle, the word in the select stage included. The select stage
therefore never waits, and the packer can still take a word every cycle. A popped entry stays in
place until the select stage has read it. The partition can refill the entry only with the pop's
credit, which is registered, and the new record passes the boundary register first, so the entry
is written two clock edges after the pop at the earliest, one edge after the select stage has read
it.

A record that completes the set of head words reaches ``merge_valid`` four cycles after its
``rec_valid``: boundary register, queue entry, compare and select.

**Header logic.** Holds the primitive IDs of 128 triangles in flops, with one ID credit to the
setup partition for each slot freed. It counts the triangles of every batch from ``prim_last``,
and writes the header word and the ID words of a batch ahead of its records. The slots form eight
banks of 16 rows (slot = 8 x row + bank), so a beat of eight IDs is one row of each bank, rotated by
the window's lane.

.. list-table:: Header beat registers
   :header-rows: 1

   * - Register
     - Bits
     - Content
   * - ``length_queue``
     - 2 x 7
     - lengths of the next two batches found by the scan of the last flags
   * - ``words_queue``
     - 2 x 5
     - ID words of those batches, (length + 3) div 4
   * - ``beat``
     - 4
     - beat of the current batch, the last one at ``words_queue`` div 2
   * - ``window``
     - 7
     - slot of lane 0 in the current beat, 4 before the batch's first slot in beat 0
   * - ``bank_id``
     - 8 x 16
     - one row of each bank, read a cycle ahead for the next window

After a taken beat the window steps by 8, and after the last beat it moves to the next batch's
first window (window + length - 8 x beat). After a core reset it is -4. The banks are read for
both moves in parallel, and the late decisions only choose between finished reads at ``bank_id``.
The next batch's first window is formed and read from registers alone. The held and the stepped
window share their lane and differ by one row, so they are covered by one read whose row sum takes
``beat_take``. ``length_pop`` then picks one of the two reads, and the last beat is found by
comparing ``beat`` with a stored word count rather than with a sum of the length. The ID word count
is formed at the scan in a sum of its own beside the length, so the scan's path gets no longer. The
read is repeated every cycle, and a batch's length is found at least a cycle after its last ID is
written, so ``bank_id`` never shows a slot older than its batch. A batch's first beat is valid in
the cycle after its length is found, and a taken beat is followed by the next one in the next
cycle.

**Packer and staging.** The packer forms 128-bit beats from the 64-bit words of header, IDs,
records and end word, and writes them into a 64 x 128-bit staging FIFO of two
``sram_1r1w_64x64_wide`` behind ``ram_64x128``. It counts the words of the batch for the end word
and pads the last line.

**AXI write master.** Issues one line a burst from the staging FIFO when it holds a credit, emits
zero-strobe beats for the padding, tracks write responses and batch ends, and reports each batch
on the sideband. An address waits while two presented bursts still owe beats, so a core reset
finds at most 33 beats owed (two bursts, and a beat that waits on the channel). The master presents an address or a beat, and drains at a core reset,
only while a run register of 64 flops holds a fixed pattern of mixed ones and zeros. A 6-bit fill
count shifts the pattern in one bit a cycle while the master is out of reset, and both are cleared
when the master takes its reset. A reset in traffic therefore finds the pattern and drains, and a
random power-up state takes the reset at once and drives neither channel, except with the chance
that the binner interface states (section Resets). The registers unit refuses a ring write while the master presents an address, takes the
credit of one, or any line of the ring is out, so a ring change always finds the ring empty.

**Ring node.** Passes and answers ring packets in the ``ring_clk`` domain, holds the ring-domain
registers, and reaches the core registers through a four-phase request and acknowledge handshake
between the clocks. The request, the address and the write data are held stable in the ring domain
from before the request rises until the acknowledge is seen. The read data and the status are held
in the core domain from before the acknowledge rises until the request is seen low, and these
holding registers are never reset, so that an acknowledge that the ring side sees always comes with
stable data. The core's reset state is synchronized into the ring domain.
