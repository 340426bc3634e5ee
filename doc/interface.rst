Binner interface
================

The binner takes triangles from one geometry front end, finds the 64x64-pixel bins that each
triangle may touch inside a 2048x2048-pixel region, and writes one record for every bin that at
least one triangle of a batch touches. The records go to a ring buffer in memory over an AXI4
write master, and the command processor is told of each finished batch on a sideband. Registers
are reached over a daisy-chained register ring on its own clock.

This document gives everything that is seen at the ports and registers. Everything that the
testbench checks is defined here, and the reference model in ``model/`` follows it to the byte.

Ports
-----

Directions are those of the ``binner`` top level. Every port except the resets and the ring ports
is synchronous to ``clk``. The ring ports are synchronous to ``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 1.06 GHz at most
   * - ``ring_clk``
     - in
     - 1
     - register ring clock, asynchronous to ``clk``, 200 MHz at most and no faster than ``clk``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 23
     - scan chain inputs
   * - ``scan_out``
     - out
     - 23
     - scan chain outputs
   * - ``tri_valid``
     - in
     - 1
     - a triangle word is offered
   * - ``tri_ready``
     - out
     - 1
     - the binner accepts a triangle word
   * - ``tri_data``
     - in
     - 128
     - triangle word
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - write address handshake
   * - ``axi_awaddr``
     - out
     - 32
     - burst address, always a multiple of 256
   * - ``axi_awlen``, ``axi_awsize``, ``axi_awburst``
     - out
     - 8, 3, 2
     - always 15, 4 and 1 (16 beats of 16 bytes, incrementing)
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - write data handshake
   * - ``axi_wdata``
     - out
     - 128
     - write data
   * - ``axi_wstrb``
     - out
     - 16
     - byte strobes
   * - ``axi_wlast``
     - out
     - 1
     - last beat of a burst
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
     - write response handshake
   * - ``axi_bresp``
     - in
     - 2
     - write response
   * - ``cp_ready``
     - out
     - 1
     - credits are accepted
   * - ``cp_done_valid``
     - out
     - 1
     - a batch is in memory, one cycle per batch
   * - ``cp_done_batch``
     - out
     - 16
     - number of that batch
   * - ``cp_done_error``
     - out
     - 1
     - a write of that batch had an error response
   * - ``cp_credit_valid``
     - in
     - 1
     - lines of the memory ring are returned
   * - ``cp_credit_count``
     - in
     - 8
     - number of 256-byte lines returned, 1 to 255
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - register ring packet from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - register ring packet to the next node

Either clock may run slower than its rated frequency, as long as ``clk`` is at least as fast as
``ring_clk`` and every core reset still lasts three ``ring_clk`` cycles (see Resets). Outside a
reset, ``ring_clk`` may stop while no access is in flight. An access is in flight from the
``ring_clk`` edge at which the ring node samples its request until the node sends its response.

Port timing budgets count from the mean clock arrival at the registers. The budgets of the
interfaces are those of the specification's targets. ``tri_ready`` has an output budget of 380 ps,
like the inputs of its edge. The scan ports have an input and an output budget of 2.5 ns against
the 10 ns shift clock. In functional operation ``scan_out`` shows only the last flop of each chain,
which nothing outside reads, so its output budget there is a tenth of the period (94 ps).

Triangle input
--------------

A triangle is transferred at a rising edge of ``clk`` at which ``tri_valid`` and ``tri_ready`` are
both high. ``tri_data`` holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [17:0]
     - x0
   * - [35:18]
     - y0
   * - [53:36]
     - x1
   * - [71:54]
     - y1
   * - [89:72]
     - x2
   * - [107:90]
     - y2
   * - [123:108]
     - primitive ID
   * - [124]
     - end of batch
   * - [127:125]
     - reserved, ignored

Coordinates are 18-bit two's complement in units of 1/16 pixel, so they span -8192 to 8191.9375
pixels. The region is 0 to 2048 pixels on both axes, which is 0 to 32768 in coordinate units. A bin
is 1024 units on a side. Bin (row, column) covers x from 1024 x column to 1024 x (column + 1)
and y from 1024 x row to 1024 x (row + 1), for row and column from 0 to 31.

``tri_ready`` is low while ``CONTROL.enable`` is 0, while the 64-entry triangle FIFO is full, and
during a core reset (see Resets). A write of ``CONTROL.enable`` is in force at ``tri_ready`` 3
``clk`` cycles after the core takes the write, before the node sends its response. The front end
may raise or drop ``tri_valid`` in any cycle, and ``tri_data`` is only read at a transfer.

Batches
-------

A batch holds 1 to 64 triangles. The first triangle after a core reset opens batch 0, and the
triangle after a closing one opens the next batch. A batch closes at a triangle with end of batch
set, or at its 64th triangle. The i-th triangle of a batch (from 0) has position i, and its bit in
every mask is bit i. The batch number counts from 0 after a core reset and wraps from 65535 to 0.

Nothing waits for a batch to close: a batch that never receives its closing triangle stays open
and is not written.

Culling
-------

For each triangle, with differences in coordinate units::

    area2 = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)

The triangle is culled when ``area2`` is 0, when ``CONTROL.cull_back`` is 1 and the triangle is
back-facing, or when ``CONTROL.cull_front`` is 1 and the triangle is front-facing. It is
front-facing when ``area2`` is positive and ``CONTROL.front_cw`` is 0, or when ``area2`` is negative
and ``CONTROL.front_cw`` is 1, and back-facing when ``area2`` is not 0 and it is not front-facing. A
culled triangle keeps its position, its primitive ID in the header and its end of batch, and sets no
bit. ``CONTROL.cull_front`` is carried by the layouts of release 1.2 and later (Release 1.2 in the
specification). Earlier layouts ignore CONTROL bit 3 and read it as 0.

The cull bits (``cull_back``, ``front_cw`` and ``cull_front``) are read once for each triangle, as
it leaves setup, and not when it is accepted. With the triangle FIFO empty and the bin partitions
taking packets, a triangle leaves setup 9 ``clk`` cycles after it is accepted, and later when
setup is stalled. A write to CONTROL is in force there 3 ``clk`` cycles after the core takes it,
which is before the node sends the write's response. A change of the cull bits therefore applies to
every triangle accepted after the response has reached the ring controller, in the open batch as in
later ones. A triangle accepted before the write is culled under the old bits if it has left setup
by then, and under the new bits otherwise. With ``tri_valid`` low for the 9 ``clk`` cycles before
the ``ring_clk`` edge at which the node samples the write request, and no packet waiting for
credits, every earlier triangle has left setup by that edge. A change never splits or closes a
batch: positions, primitive IDs and the end of batch are as they would be without it.

Bounding box
------------

The box is formed in signed bin coordinates by an arithmetic shift of 10 bits::

    bx_min = min(x0, x1, x2) >>> 10        bx_max = max(x0, x1, x2) >>> 10
    by_min = min(y0, y1, y2) >>> 10        by_max = max(y0, y1, y2) >>> 10

A triangle is empty when ``bx_max < 0``, ``bx_min > 31``, ``by_max < 0`` or ``by_min > 31``. An
empty triangle is treated as a culled one. Otherwise the box is clipped to the region:
``xmin = max(bx_min, 0)``, ``xmax = min(bx_max, 31)``, and the same for y. Note that a vertex
exactly on x = 2048 pixels lies in column 32 and is clipped to column 31.

Edge functions
--------------

Edge k runs from vertex i to vertex j, with (i, j) = (0, 1), (1, 2) and (2, 0)::

    A_k = y_i - y_j        B_k = x_j - x_i        E_k(x, y) = A_k * (x - x_i) + B_k * (y - y_i)

When ``area2`` is negative (a triangle that is not culled), A_k and B_k are negated for all three
edges, so that the inside of the triangle is always E >= 0. Everything below uses the negated
values. A and B fit 19 bits, and every value
of E at a bin corner of the region fits 40 bits.

Bin test
--------

Each edge is tested at the corner of the bin where it is largest, the farthest-inside corner::

    cx = 1024 x column + (1024 if A_k > 0 else 0)
    cy = 1024 x row    + (1024 if B_k > 0 else 0)

Bin (row, column) is hit by a triangle that is neither culled nor empty when ``xmin <= column <=
xmax``, ``ymin <= row <= ymax``, and ``E_k(cx, cy) >= 0`` for k = 0, 1 and 2. The test is
conservative: a bin near a vertex can be hit without overlapping the triangle. Each triangle sets
its bit in the mask of every bin that it hits.

Layout of a batch in memory
---------------------------

A batch is written as a sequence of 64-bit words at consecutive addresses of the memory ring,
starting on a 256-byte line and continuing at the ring's first line after its last. Counted along
the ring, word w lies 8 w bytes from the start of the batch's first line. For a batch that starts
at line L of the ring (see AXI4 write master), word w is therefore at::

    RING_BASE + (256 x L + 8 x w) mod (256 x RING_SIZE)

A 128-bit AXI beat carries the even word in bits [63:0] and the odd word in bits [127:64].

#. The header word.
#. The ID words: ceil(count / 4) words, where count is the number of triangles of the batch.
   Word 1 + i / 4 holds the primitive ID of position i in bits [16 (i mod 4) + 15 : 16 (i mod 4)].
   Unused ID fields are 0.
#. The records, one for every bin hit by at least one triangle of the batch, in increasing bin
   index (32 x row + column).
#. The end word.

The rest of the last line is not written: its beats, and the upper half of a beat whose lower
word is the end word, have their strobes low. The next batch starts on the next line. A batch
therefore takes ``lines = ceil(words / 32)`` lines.

The header, the first word of each record and the end word carry a two-bit code in bits
[63:62]. ID words and the second word of a raw record are data.

.. list-table:: Header word (code 00)
   :header-rows: 1

   * - Bits
     - Field
   * - [63:62]
     - 00
   * - [61:56]
     - 0
   * - [55:40]
     - batch number
   * - [39:7]
     - 0
   * - [6:0]
     - count, number of triangles in the batch, 1 to 64

.. list-table:: Run record (code 01), one word
   :header-rows: 1

   * - Bits
     - Field
   * - [63:62]
     - 01
   * - [61:52]
     - bin index, 32 x row + column
   * - [51:50]
     - number of runs minus 1
   * - [49:48]
     - 0
   * - [12 r + 11 : 12 r + 6]
     - run r: length minus 1, for r = 0 to 3
   * - [12 r + 5 : 12 r]
     - run r: first position

A run is a maximal group of consecutive set bits of the bin's 64-bit mask. The runs are listed
from the lowest position up, and the fields of unused runs are 0. A mask with at most four runs
is written as a run record, any other mask as a raw record.

.. list-table:: Raw record (code 10), two words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - first
     - [63:62]
     - 10
   * - first
     - [61:52]
     - bin index
   * - first
     - [51:0]
     - 0
   * - second
     - [63:0]
     - the mask, bit i set when position i hit the bin

.. list-table:: End word (code 11)
   :header-rows: 1

   * - Bits
     - Field
   * - [63:62]
     - 11
   * - [61:56]
     - 0
   * - [55:40]
     - batch number
   * - [39:32]
     - 0
   * - [31:16]
     - words, the number of words of the batch, header and end word included
   * - [15:0]
     - lines, the number of 256-byte lines that the batch takes

A reader walks the batch from its header and stops at the end word. Code 11 never starts a
record, and the second word of a raw record is always read as data, so stale data behind the end
word from an earlier lap of the ring is never taken for a record.

The largest batch has 64 triangles, 16 ID words and 1,024 raw records, so 1 + 16 + 2,048 + 1 =
2,066 words, which is 16,528 bytes or 65 lines (16,640 bytes). The memory ring must hold at least
65 lines.

AXI4 write master
-----------------

Every burst writes one whole line: ``axi_awlen`` = 15, ``axi_awsize`` = 4 and ``axi_awburst`` = 1
(INCR), at an address that is a multiple of 256, so that no burst crosses a 4 KB boundary. The
master has a single ID and needs responses in order. Lines are written in order, at::

    axi_awaddr = RING_BASE + 256 x (line_index mod RING_SIZE)

where ``line_index`` counts lines from 0 after a core reset and after every accepted write of
``RING_BASE`` or ``RING_SIZE``. Such a write is refused while an address is presented or any line
of the ring is out (see Registers), so every line of a batch lies in one ring, and the first
address presented after the write is line 0 of the new ring. The address wraps modulo 2^32, so
software keeps the ring below that limit.

.. list-table:: Beats of a line
   :header-rows: 1

   * - Beat
     - ``axi_wstrb``
     - ``axi_wdata``
   * - both words belong to the batch
     - 16'hFFFF
     - the two words
   * - only the lower word belongs to the batch (the end word)
     - 16'h00FF
     - the end word in [63:0], 0 in [127:64]
   * - past the end word
     - 16'h0000
     - 0

``axi_wlast`` is high on the 16th beat of every burst and only there. The master follows the AXI4
handshake rules: a valid, once raised, stays high with its payload unchanged until the transfer.
It may present a burst's data before, with or after its address, and may leave gaps between
beats. At most 8 bursts are outstanding, from the presentation of their address to their response,
and no address is presented while two presented bursts still owe beats.
``axi_bready`` is high whenever the master is out of reset and while it drains (see Resets). It
rises within 8 cycles after ``rst_n`` rises, as ``cp_ready`` does.

A line is issued only with a credit. The master holds a count of free lines, set to
``RING_SIZE`` at a core reset and at every accepted write of ``RING_BASE`` or ``RING_SIZE``. The address
handshake of a line takes one credit, and ``cp_credit_count`` lines are added at every cycle with
``cp_credit_valid`` and ``cp_ready`` high. Both can happen in one cycle, and both count. A count
that would exceed ``RING_SIZE`` is held at ``RING_SIZE`` and sets ``STATUS.credit_overflow``.

Command processor sideband
--------------------------

``cp_done_valid`` is high for one cycle for each batch, in batch order. It is high in the second
cycle after the handshake of the write response of the batch's last line. ``cp_done_batch`` then
holds the batch number, and ``cp_done_error`` is 1 when any response of the batch's lines was not
OKAY. Outside such cycles the three outputs are 0. There is no back-pressure on this interface.

``cp_ready`` is high while the core is out of reset. The command processor returns the lines of
each reported batch (the end word's lines field) once it has read them, in any grouping.

A core reset starts the ring again at line 0 with RING_SIZE free lines, and RING_SIZE is 65 after
the reset. The command processor reads the next batch there and returns no line of a batch
reported before the reset. The binner takes such a return as one of new lines, and later batches
would then overwrite batches that are not yet read.

Register ring
-------------

The ring carries one 48-bit packet a cycle with a valid bit. The node passes every packet that is
not for it to ``ring_out`` one ``ring_clk`` cycle later, in order.

.. list-table:: Ring packet
   :header-rows: 1

   * - Bits
     - Field
   * - [47]
     - response (1) or request (0)
   * - [46]
     - write (1) or read (0)
   * - [45:43]
     - status, 0 in a request
   * - [42:40]
     - hop count
   * - [39:32]
     - register address
   * - [31:0]
     - data: write data in a write and its response, read data or 0 in a read response

A request with a hop count of 0 is for this node. A request with a higher hop count is passed on
with its hop count decreased by 1. A response is passed on unchanged. The node answers a request
for itself with a response that keeps its write bit and address and carries the status and a hop
count of 0. Every write response carries the write data, whatever its status. A read response
carries the register's value when its status is OKAY, and 0 otherwise. A response is sent in the
first cycle in which the node is not passing another packet.

The ring controller has at most one request outstanding. A request for this node that arrives
while the node is still serving one is answered with status BUSY.

.. list-table:: Response status
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - OKAY
     - done
   * - 1
     - ADDRESS
     - no register at that address, or a write to a read-only register
   * - 2
     - VALUE
     - write refused, the register is unchanged
   * - 3
     - RESET
     - a core register was accessed while the core was in reset, or the core reset came during
       the access
   * - 4
     - BUSY
     - the node was serving another request

Registers in the ring domain are answered in any state of the core. The node sends their response
at the edge at which it samples the request, so that it is on ``ring_out`` in the next cycle, as a
passed packet would be. Registers in the core domain are reached through a request and acknowledge
handshake between the clocks. The node sends the response of a core register at most 5
``ring_clk`` cycles plus 7 ``clk`` cycles after the edge at which it samples the request, and one
``ring_clk`` cycle later for each packet that it passes or answers meanwhile. The bound is 5
``ring_clk`` cycles plus 4 ``clk`` cycles for a request that the node samples 1 ``ring_clk`` cycle
plus 3 ``clk`` cycles or more after it sent the previous core register response, because the
handshake of the previous access has then returned to idle. At the rated frequencies the response
is sent exactly 5 ``ring_clk`` cycles after the request is sampled, whatever the phase of the
clocks.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x00
     - NODE_ID
     - ring
     - RO
     - 0x42490001
     - identification
   * - 0x01
     - SCRATCH
     - ring
     - RW
     - 0
     - free for software
   * - 0x02
     - CORE_STATE
     - ring
     - RO
     - 
     - [0] the core is in reset
   * - 0x10
     - CONTROL
     - core
     - RW
     - 0
     - [0] enable, [1] cull_back, [2] front_cw, [3] cull_front
   * - 0x11
     - RING_BASE
     - core
     - RW
     - 0
     - [31:8] base address of the memory ring, [7:0] read as 0
   * - 0x12
     - RING_SIZE
     - core
     - RW
     - 65
     - [15:0] size of the memory ring in 256-byte lines
   * - 0x13
     - CREDITS
     - core
     - RO
     - 65
     - [15:0] free lines
   * - 0x14
     - STATUS
     - core
     - RO
     - 0
     - [15:0] batches reported, [16] response_error, set by the first write response that is not
       OKAY, [17] credit_overflow

Bits outside the listed fields read as 0. ``STATUS.response_error`` is 1 from the second cycle
after the handshake of the first write response that is not OKAY, no later than the
``cp_done_valid`` of its batch.

Writes to CONTROL bits [31:4] and RING_BASE bits [7:0] are ignored. On the layouts of release 1.2
and later, a write to CONTROL with bits [1] and [3] both 1 is refused with VALUE. A write to RING_SIZE
of less than 65 or of more than 65535 is refused with VALUE. STATUS bits 16 and 17 are sticky until a
core reset. Clearing ``CONTROL.enable`` stops the intake of triangles only. Everything already
accepted is binned, written and reported, and an open batch stays open until its closing triangle
arrives.

A write to RING_BASE or RING_SIZE is refused with VALUE while ``CONTROL.enable`` is 1, while CREDITS
is below RING_SIZE, or while the AXI master presents a burst address. CREDITS is below RING_SIZE
while any line of the ring is out: taken by a burst address, or holding a batch whose lines the
command processor has not returned. An accepted write therefore finds the ring empty, sets CREDITS
to RING_SIZE and starts the ring at line 0, and every reported batch lies whole in one ring. To
move the ring, software clears ``CONTROL.enable``, waits until CREDITS reads RING_SIZE, and writes
RING_BASE and RING_SIZE, repeating a write that is answered VALUE: a batch that was accepted before
``enable`` was cleared can still be written, and its first address then holds the ring. Since every
line is free at an accepted write, a credit returned around it is one that no line owed. A credit
that the core takes in the cycle before the write takes effect is dropped, and any other sets
``STATUS.credit_overflow``.

Resets
------

Each reset is synchronized in its own domain, and every register uses the synchronized reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Why
   * - ``rst_n``
     - 300 ``clk`` cycles, and 3 ``ring_clk`` cycles
     - synchronizer and register stages (6 cycles), the AXI drain window (256 cycles) and the
       ring node's view of the core reset (3 ``ring_clk`` cycles)
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - synchronizer (2 cycles) and the handshake's return to idle on both sides

Both clocks must run during a reset. ``rst_n`` and ``ring_rst_n`` may be asserted together or
alone, at any time.

**Core reset alone.** ``tri_ready`` and ``cp_ready`` fall one cycle before the reset reaches the
logic behind them (see the edges of ``rst_n`` below). No triangle and
no credit is taken while the core is in reset, and ``cp_done_valid`` stays 0. Every triangle,
batch and record held in the core is discarded, the batch number returns to 0, and the core
registers return to their reset values. The ring node answers every access to a core register
with RESET while the core is in reset, and keeps serving the ring-domain registers. ``cp_ready``
rises within 8 cycles after ``rst_n`` rises.

**AXI drain.** The reset reaches the AXI master at the fifth ``clk`` edge after ``rst_n`` falls.
The master then presents no new address. It completes every burst whose address it has presented,
with its remaining beats at zero strobes, and collects the responses of all bursts in flight. It
then takes its reset, at the latest 256 cycles after the reset reached it (the 260th edge after
``rst_n`` falls), so that a fabric that was reset too cannot hold it. From then until after
``rst_n`` rises ``axi_bready`` is low. Because no address is presented while two presented bursts
still owe beats, a reset finds at most 33 beats owed: those of two bursts, and a beat that waits on
the channel, which the count takes as sent. The drain is complete if the fabric, from the
fall of ``rst_n`` until the master takes its reset:

- takes every presented address and every beat in the cycle in which it is offered
  (``axi_awready`` and ``axi_wready`` high), and
- returns the response of each burst within 200 cycles of the burst's last beat.

The last beat of the drain is then taken by the 38th edge after the fall and its response by the
238th, within the window. A response that the fabric returns after the master has taken its reset
is taken once ``rst_n`` has risen as the response of the next burst, and the reports of that
batch and of later ones are then wrong.

**Power-up.** The master presents an address or a beat, and drains at a core reset, only while a
run register of 64 flops holds a fixed pattern of mixed ones and zeros. The master shifts the
pattern in one bit a cycle while it is out of reset, and taking the reset clears the register, so
the master cannot present an address in the first 64 cycles after its reset ends. A reset in
traffic therefore finds the pattern in place. A random power-up state holds it, or reaches it in the
cycles before the reset reaches the master, with a chance of about 2^-57, because the master shifts
in at most six bits before then and at least 58 must have powered up in place. A biased power-up of
all ones or all zeros never does. Otherwise, from power-up with ``rst_n`` low, the master drives
``axi_awvalid`` and ``axi_wvalid`` low throughout the reset, takes its reset at the fifth ``clk``
edge, and starts from its reset state when ``rst_n`` rises.

**Ports and core registers at the edges of rst_n.** After ``rst_n`` falls, ``tri_ready`` and
``cp_ready`` fall no later than the fourth rising ``clk`` edge. The node serves an access to a core
register that it samples 2 ``ring_clk`` cycles or more before ``rst_n`` falls, and answers RESET to
one that it samples after the fall. One sampled in between can get either, and at the rated
frequencies only one sampled between 2 ``ring_clk`` cycles less 5 ``clk`` cycles and 2
``ring_clk`` cycles less 4 ``clk`` cycles before the fall can. After ``rst_n`` rises, the node
answers RESET to an access that it samples less than 2 ``ring_clk`` cycles plus 3 ``clk`` cycles
later, and serves one that it samples 2 ``ring_clk`` cycles plus 4 ``clk`` cycles later or more.
One sampled in between can get either.

**Ring reset alone.** ``ring_rst_n`` is synchronized, so the ring node acts on it two
``ring_clk`` edges late. Packets sampled at the first two edges at which ``ring_rst_n`` is low are
still handled as usual, except within the five edges after a rise (below). From the third such
edge the node's ring side and its registers are in reset, ``ring_out_valid`` is 0 after that edge,
and packets that arrive are dropped, neither passed on nor answered. Counted from the last rise of
``ring_rst_n``, packets at the first five edges are dropped, also when ``ring_rst_n`` falls again
within them, while the handshake's synchronizers settle. Packets from the sixth edge on are served.
The core keeps running with its register values. A core register access that was in flight is
performed at most once. Its response is sent only if the acknowledge came before the reset acted,
and is otherwise lost with the node's state; the ring controller, which shares ``ring_rst_n``,
abandons it.

**Access in flight at a core reset.** The handshake between the clocks completes every access
once. A core reset during an access gives the response RESET, except that an access that the core
had already completed before the reset may return the status that the core gave it (OKAY, ADDRESS
or VALUE) and its read value. In either case the access is performed at most once and
is never replayed after the reset.

After its own reset each side of the handshake waits until it sees the other side idle before it
acts, so a request that was raised before a reset is never taken as a new one.

Scan
----

Scan is full mux-D scan. In the shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. No
chain crosses clocks.

.. list-table:: Scan chains
   :header-rows: 1

   * - Pins
     - Chains
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - setup partition, chains 0 to 3
   * - ``scan_in[4 + 4 p + c]``, ``scan_out[4 + 4 p + c]``
     - bin partition ``u_bin<p>``, chain c
   * - ``scan_in[21:20]``, ``scan_out[21:20]``
     - top, ``clk``
   * - ``scan_in[22]``, ``scan_out[22]``
     - top, ``ring_clk``

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - a bank word, written by batch n + 2, and its coder, still reading batch n
     - The write waits until the coder has read that word of batch n. Records of batch n never
       hold bits of a later batch, and no bit of batch n + 2 is lost.
   * - a bank buffer needed by batch n + 3 while batch n is not yet read
     - Batch n + 3 waits until batch n has been read in full. Any number of short batches keeps
       every record exact.
   * - triangle FIFO full, and a triangle offered
     - ``tri_ready`` is low, the triangle waits.
   * - triangle FIFO empty, and a triangle written
     - The triangle passes the FIFO in a fixed number of cycles.
   * - a batch close and the next triangle in the next cycle
     - The next triangle opens the next batch at position 0 without a lost cycle.
   * - a credit and a burst address in one cycle
     - Both count.
   * - a write to RING_BASE or RING_SIZE while enabled, while a line of the ring is out, or while
       an address is presented (release 1.4 on)
     - Refused with VALUE, the ring unchanged.
   * - a credit in the cycle before an accepted write of RING_BASE or RING_SIZE (release 1.4 on)
     - The credit is dropped. CREDITS is the new RING_SIZE.
   * - a core reset while bursts are in flight
     - The AXI master drains them (see Resets).
   * - a write to CONTROL with bits 1 and 3 set (release 1.2 on)
     - Refused with VALUE, CONTROL unchanged.
   * - a ring request for this node while one is served
     - Answered with BUSY.
   * - a ring access and a core reset
     - See Resets: one response, RESET, or the core's own status for an access completed before
       the reset.
   * - a ring packet while the ring node is in reset
     - Dropped.
   * - write responses of two batches
     - Reported in batch order, one ``cp_done_valid`` cycle each.

Throughput
----------

A triangle is accepted every cycle while each triangle's box spans one bin row and covers at
most four bins in every bin partition's share (the columns c with c mod 4 = p), the AXI slave is
always ready, credits are never short, every batch holds 64 triangles, and no batch has more than
57 record words. The record path sets the last two conditions: the packer takes one record word a
cycle from the record merge, and the header and ID words in cycles of their own, so a batch takes
about 7 cycles plus one for each record word, and at least one cycle for each triangle. A batch
that ends before 64 triangles still takes the 7 cycles, so it can fall short of one triangle a
cycle with fewer record words. Otherwise each bin partition sets up to four bins a cycle. The
testbench's sustained workload, whose boxes stay within eight columns of one window of the row,
prints ``FIGURE triangles_per_kcycle N``, the triangles accepted per 1,000 cycles in a steady
window, and N must be at least 1,000.

Beyond 57 record words a batch the rate falls. Its floor for batches of 64 is at 64 record words in
every batch, the most that one row can carry: boxes of 16 columns at columns 0 and 16 in turn give
899.0 triangles per 1,000 cycles (``make throughput-rows``), although the 128-bit bus would carry
their words. This misses the requirement of one triangle a cycle over the whole envelope of one-row boxes
of up to four bins a share.
