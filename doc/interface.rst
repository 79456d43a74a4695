.. _interface:

Bodhran-MOW interface
=====================

Bodhran-MOW takes finished meshlets from a shader cluster on a 256-bit stream, removes culled
triangles and unreferenced vertices, and writes each meshlet as one record into a parameter buffer
over an AXI4 write master. It then appends the record's address to the list of every coarse screen
bin that the meshlet's box covers. Eight slots hold meshlets while they are processed, and they
retire in order. Configuration and status are reached over a register ring.

Here we specify what is seen at the ports and registers, in enough detail to verify the block
against it. The register fields themselves are listed in the :ref:`ring map <ring-map>`. Times are in cycles
of ``clk`` unless a ring cycle (``ring_clk``) is named.

.. _interface-ports:

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 55

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock ``clk_core``, 0.943 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock ``clk_ring``, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_id``
     - in
     - 4
     - static
     - this node's number on the ring, a strap
   * - ``ing_valid``
     - in
     - 1
     - clk
     - ingress beat valid
   * - ``ing_ready``
     - out
     - 1
     - clk
     - ingress beat accepted when high with ``ing_valid``
   * - ``ing_data``
     - in
     - 256
     - clk
     - ingress beat
   * - ``ing_slot``
     - in
     - 3
     - clk
     - slot of the packet, constant over the packet
   * - ``ing_last``
     - in
     - 1
     - clk
     - last beat of the packet
   * - ``crd_valid``
     - out
     - 1
     - clk
     - one-cycle pulse per returned credit, no ready
   * - ``crd_slot``
     - out
     - 3
     - clk
     - slot of the returned credit
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - clk
     - AW handshake
   * - ``axi_awid``
     - out
     - 4
     - clk
     - always 0
   * - ``axi_awaddr``
     - out
     - 40
     - clk
     - byte address
   * - ``axi_awlen``
     - out
     - 8
     - clk
     - beats minus one
   * - ``axi_awsize``
     - out
     - 3
     - clk
     - 5 (32 bytes) or 2 (4 bytes)
   * - ``axi_awburst``
     - out
     - 2
     - clk
     - always INCR (``2'b01``)
   * - ``axi_awcache``
     - out
     - 4
     - clk
     - always ``4'b0011``
   * - ``axi_awprot``
     - out
     - 3
     - clk
     - always ``3'b000``
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - clk
     - W handshake
   * - ``axi_wdata``
     - out
     - 256
     - clk
     - write data
   * - ``axi_wstrb``
     - out
     - 32
     - clk
     - byte strobes
   * - ``axi_wlast``
     - out
     - 1
     - clk
     - last beat of a burst
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
     - clk
     - B handshake, ``axi_bready`` high whenever the core is out of reset
   * - ``axi_bid``
     - in
     - 4
     - clk
     - ignored
   * - ``axi_bresp``
     - in
     - 2
     - clk
     - write response
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - ring word valid
   * - ``ring_in_data``
     - in
     - 50
     - ring_clk
     - ring word from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - ring word valid
   * - ``ring_out_data``
     - out
     - 50
     - ring_clk
     - ring word to the next node
   * - ``scan_en``
     - in
     - 1
     - test
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - test
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - shift
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift
     - scan chain outputs, low while ``scan_en`` is 0

Every output comes from a flip-flop next to its pin. The inputs that have a ready (``ing_*`` and
``axi_b*``) go into a two-entry skid buffer next to their pins, and the AW and W outputs come from
output register slices. The ready and valid outputs of the core domain (``ing_ready``,
``crd_valid``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready``) are ANDed with the synchronized
core reset after the flip-flop. That AND is the only logic between a flip-flop and an output pin.
``ring_out_valid`` comes straight from its flip-flop, which the synchronized ring reset clears.
Each clock runs at its rated period, at any phase to the other.

The dispatcher on the ingress and credit ports and the AXI slave are reset with ``rst_n``. The
dispatcher sends workgroup n to slot n mod 8, and only to a slot whose credit it holds.

Ingress packets
---------------

A meshlet arrives as one packet. A packet is contiguous on the stream, so packets for different
slots never interleave. ``ing_slot`` is taken from the header beat and is ignored on later beats.
``ing_last`` marks the last beat. A packet consists of:

- one header beat,
- ceil(T/8) triangle beats,
- V vertex beats.

Triangles come before vertices, so the referenced-vertex mask is complete when the first vertex
arrives.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [7:0]
     - V, vertex count, legal 0 to 64
   * - [15:8]
     - T, triangle count, legal 0 to 128
   * - [16]
     - end of frame
   * - [31:17]
     - reserved, ignored
   * - [63:32]
     - meshlet number
   * - [255:64]
     - reserved, ignored

A triangle beat has eight 32-bit lanes. Lane k (bits [32k+31:32k]) of triangle beat m holds
triangle 8m+k. Lanes past T in the last triangle beat are ignored.

.. list-table:: Triangle lane
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [7:0]
     - index 0
   * - [15:8]
     - index 1
   * - [23:16]
     - index 2
   * - [24]
     - cull
   * - [31:25]
     - ignored

Vertex beat v (v = 0 to V-1) is vertex v. Its 256 bits are passed through to the record unchanged.
The block reads only X, an FP32 pixel coordinate in bits [31:0], and Y, an FP32 pixel coordinate in
bits [63:32].

Ingress accepts one beat a cycle, except that each triangle beat occupies two cycles, because a
triangle bank takes four triangles a cycle. So ``ing_ready`` is low in the cycle after a triangle
beat is accepted. Whatever becomes of a packet (taken, malformed or dropped at an occupied slot),
the beat after any ``ing_last`` is a header, and the ceil(T/8) beats after a header, by that
header's T (up to 255), are triangle beats. Nothing else lowers ``ing_ready`` while the core is out
of reset.

Survivors and the vertex mask
-----------------------------

A triangle survives when its cull bit is 0 and all three of its indices are below V. A triangle
whose cull bit is 0 and which has an index at or above V is dropped and counted
(``triangle_dropped``, one count per triangle). A culled triangle is removed without a count,
whatever its indices.

Bit i of the referenced-vertex mask is set when vertex i is an index of at least one surviving
triangle. S is the number of surviving triangles, and Vs is the number of bits set in the mask.
Only vertices whose mask bit is set reach the record and the box.

The remapped index of vertex i is the number of mask bits set below bit i. A surviving triangle's
three indices are replaced by their remapped indices in the record.

.. _interface-malformed:

Malformed and dropped packets
-----------------------------

A packet is malformed when V is above 64, or T is above 128, or ``ing_last`` is not on beat
1 + ceil(T/8) + V (the header is beat 1). ``ing_last`` can be early, or missing at that beat. When
it is missing, every beat up to the next ``ing_last`` is consumed as part of the same packet, and
the beats after the expected last beat are ignored. Each malformed packet is counted once
(``malformed_packet``).

A malformed packet to a free slot completes that slot as an empty, flagged meshlet. It writes
nothing, retires in order and returns its credit. Its end-of-frame bit is ignored. When its
header is legal (V at most 64 and T at most 128), the triangle and vertex beats that it delivers
up to its expected last beat count ``triangle_dropped`` and ``nan_vertex`` as those of a good
packet would. A packet with an illegal header counts neither.

A packet to a slot that is occupied, good or malformed, is consumed up to ``ing_last`` and dropped
without touching that slot. It counts ``packet_dropped``, and also ``malformed_packet`` when it is
malformed. Its triangles and vertices are not counted.

A packet with V = 0 and T = 0 is a legal header-only packet. It writes nothing, but its
end-of-frame bit is honoured, so it can close a frame.

Records
-------

A slot writes a record when all of these hold:

- the packet was not malformed,
- S is above 0,
- the box covers at least one bin (see `Box and bins`_),
- the record fits below ``PB_LIMIT``.

Otherwise the slot writes nothing and still retires and returns its credit. When only the limit
stopped the record, ``record_dropped`` is counted. A meshlet that writes no record writes no
appends.

A record is R = 1 + ceil(3S/32) + Vs beats of 32 bytes, written at the running pointer P. P is
32-byte aligned. The fit rule compares P + 32R with ``PB_LIMIT`` as unsigned numbers, and the sum is
formed without wrapping past 2\ :sup:`40`. The record is dropped when P + 32R is above
``PB_LIMIT``, so ``PB_LIMIT`` is the first byte address that records may not use. After a record is
written, P advances by 32R. P is set to ``PB_BASE`` after a core reset, after each applied write of
``PB_BASE_LO`` or ``PB_BASE_HI``, and after each frame write-out. ``REC_PTR_LO`` and ``REC_PTR_HI``
read P.

Every record beat has ``axi_wstrb`` all ones. The header beat comes first.

.. list-table:: Record header beat
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [31:0]
     - meshlet number
   * - [38:32]
     - Vs
   * - [39]
     - 0
   * - [47:40]
     - S
   * - [48]
     - end of frame
   * - [63:49]
     - 0
   * - [95:64]
     - x min, FP32 bit pattern
   * - [127:96]
     - y min, FP32 bit pattern
   * - [159:128]
     - x max, FP32 bit pattern
   * - [191:160]
     - y max, FP32 bit pattern
   * - [195:192]
     - bin x0
   * - [199:196]
     - bin y0
   * - [203:200]
     - bin x1
   * - [207:204]
     - bin y1
   * - [255:208]
     - 0

The ceil(3S/32) triangle beats follow. They carry a byte stream in which surviving triangle k, in
the original triangle order, takes bytes 3k, 3k+1 and 3k+2 for its remapped indices 0, 1 and 2.
Byte n is in triangle beat n/32 (rounded down), at bits [8(n mod 32)+7 : 8(n mod 32)]. The
padding bytes after byte 3S-1 are 0. This is the usual AXI byte order, so byte n lands at the
address of the first triangle beat plus n.

The Vs vertex beats come last. They are the surviving vertices in ascending original index, each
256 bits unchanged, so the vertex with remapped index j is in vertex beat j.

The record is written as one INCR burst with ``axi_awsize`` = 5 and ``axi_awlen`` = beats - 1.
Where it would cross a 4 KB boundary it is split there into two bursts. No burst crosses a 4 KB
boundary.

Box and bins
------------

The box is the minimum and maximum of X and of Y over the surviving vertices (mask bit set) whose X
and Y are both not NaN. A surviving vertex with a NaN X or Y is left out of the box and counted
once (``nan_vertex``). It is still written in the record. Vertices whose mask bit is clear are never
counted.

Minimum and maximum use the IEEE total order on the values that remain, with -0.0 below +0.0. This
is a sign-magnitude compare in which negative values sort in reverse. Infinities are ordinary
values. Equal values have equal bit patterns under this order, so the box fields are exact. When no
vertex contributes, the box covers no bin.

The bins form a 16 x 16 grid of width 2\ :sup:`WL` and height 2\ :sup:`HL` pixels, with WL and HL
from ``BIN_SIZE``. The column of a coordinate c is floor(c / 2\ :sup:`WL`) clamped to 0 to 15, so
-inf and every negative value give 0 and +inf gives 15. Rows are found the same way with HL.

The box covers no bin when any of these holds, by IEEE compare (in which -0.0 is not below 0):

- x max < 0,
- y max < 0,
- x min >= 16 x 2\ :sup:`WL`,
- y min >= 16 x 2\ :sup:`HL`.

Otherwise the bin rectangle is x0 = column of x min, x1 = column of x max, y0 = row of y min and
y1 = row of y max. A box at infinity therefore covers all 256 bins.

.. _interface-appends:

Appends
-------

After the record's last W beat, the slot appends the record to every bin of its rectangle, in
raster order (y0 to y1 outer, x0 to x1 inner). Bin b = 16y + x has the tail t = tail[b]. The
capacity of a bin's list is C = 2\ :sup:`STRIDE_LOG2 - 2` entries.

When t is at least C, the append is dropped and counted (``append_dropped``). The tail stays as it
is and nothing is written.

Otherwise the append is one single-beat write:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - field
     - value
   * - ``axi_awaddr``
     - ``BIN_BASE`` + (b << STRIDE_LOG2) + 4t, 40 bits, wrapping
   * - ``axi_awsize``, ``axi_awlen``
     - 2, 0
   * - lane L
     - ``axi_awaddr``\ [4:2]
   * - ``axi_wdata``
     - the entry in bits [32L+31:32L], every other bit 0
   * - ``axi_wstrb``
     - ``32'hF << 4L``
   * - ``axi_wlast``
     - 1
   * - entry
     - low 32 bits of (record address - ``PB_BASE``) >> 5

Then tail[b] becomes t + 1. The record address is the address of the record's header beat. After a
core reset every tail is 0 before the first append.

The tiler finds the record at ``PB_BASE`` + 32 x entry, with the ``PB_BASE`` of the record's frame.
The ring master writes ``PB_BASE``, ``BIN_BASE``, ``BIN_STRIDE`` and ``BIN_SIZE`` only between
frames.
A 32-bit entry reaches 2\ :sup:`37` bytes (128 GB) past ``PB_BASE``, so ``PB_LIMIT`` must be at most
``PB_BASE`` + 2\ :sup:`37`. Where the limit is set higher, a record that starts 2\ :sup:`37` bytes or
more past ``PB_BASE`` is still written, but its entry holds only the low 32 bits of the offset.

.. _interface-frame:

Frame write-out
---------------

A slot whose packet carries the end-of-frame bit, and is not malformed, ends a frame whether or not
it writes a record. Right after that slot retires (its credit has been sent), and before anything
of the next slot is written, the block writes the 256 tails to ``FRAME_ADDR``:

- 32 beats with ``axi_awsize`` = 5 and ``axi_wstrb`` all ones,
- beat i holds the tails of bins 8i to 8i+7, bin 8i+j in bits [32j+31:32j],
- one INCR burst of 32 beats, split in two at a 4 KB boundary where the 1 KB block crosses one,
  with addresses wrapping at 2\ :sup:`40`, so a block that passes 2\ :sup:`40` - 1 goes on at
  address 0.

The tails written are the values after every append of the frame's last slot. Then every tail is
set to 0, and the block waits until every outstanding write has its response. It then sets
``STATUS.frame_done``, increments ``FRAME_COUNT`` and sets P to ``PB_BASE``. Only then does the
next slot write anything or retire, so its record starts at ``PB_BASE`` and its appends start from
tails of 0.

The next frame therefore writes over the records and bin lists of the frame before it. To keep a
frame until the tiler has read it, the dispatcher sends no workgroup of the next frame until
``STATUS.frame_done`` has been read and the frame has been consumed, or the buffers have been
switched. No slot is occupied at that point and ``STATUS.idle`` is 1, so new values of ``PB_BASE``,
``BIN_BASE`` and ``FRAME_ADDR`` are applied, and the write of ``PB_BASE`` sets P to the new base. The
ring master then clears ``STATUS.frame_done``. A workgroup of the next frame that is sent earlier is
served as this section states, and the frame before it is overwritten from its first record on.

.. _interface-credits:

Credits
-------

A credit is a one-cycle pulse on ``crd_valid`` with the slot on ``crd_slot``. Slots retire in the
order 0, 1, ..., 7, 0, and so on, and each retired slot returns exactly one credit. Credits for
different slots can come in consecutive cycles.

For a slot that writes, the credit leaves its flip-flop at most 3 cycles after the W handshake of
the last beat that the slot needs. That beat is the slot's last append beat, or its last record beat
if no append was written. The dispatcher captures the credit at most 4 cycles after that handshake
(Bodhran-MOW implementation requirements, Implementation item 11).

A slot that writes nothing returns its credit once every earlier slot has retired, any frame
write-out before it is complete, and its own packet is complete. No latency bound is set for this
case beyond the order.

No credit is sent for the reset state. After a core reset every slot is free and the dispatcher,
reset by the same reset, holds all 8 credits.

.. _interface-axi:

AXI usage
---------

The block is an AXI4 write master. It uses these fixed values on every write:

- ``axi_awid`` = 0, so the B responses return in order,
- ``axi_awburst`` = INCR,
- ``axi_awcache`` = ``4'b0011`` (normal, non-cacheable, bufferable),
- ``axi_awprot`` = ``3'b000``.

W data follows the order of the AW requests, without interleaving. Within a slot the record comes
first and the appends follow in raster order. Slots write in retire order, and a frame write-out
sits between the slot that ends the frame and the next one. The relative timing of AW and W is as
AXI4 allows, so a slave must accept either one first.

At most 64 writes are outstanding, counting a burst from its AW handshake until its B handshake.
``axi_bready`` is high whenever the core is out of reset. ``axi_bid`` is ignored. A response other
than OKAY (``2'b00``) is counted (``axi_error``), and the block carries on as if it had been OKAY.

.. _interface-ring:

Register ring
-------------

The ring is a daisy chain of nodes with no back-pressure. A word is valid in a ``ring_clk`` cycle
when its valid is high.

.. list-table:: Ring word
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [49:46]
     - node number, the destination of a request or the answering node of a response
   * - [45]
     - 1 for a response, 0 for a request
   * - [44]
     - 1 for a write, 0 for a read
   * - [43]
     - error, in responses
   * - [42:40]
     - reserved, ignored in a request that this node takes, 0 in responses that this node makes,
       forwarded unchanged
   * - [39:32]
     - register word address
   * - [31:0]
     - write data in a request (ignored in a read request), read data in a response, 0 in a write
       response

In each ring cycle the node takes a valid word that is a request with node number equal to
``ring_id``. It forwards every other valid word unchanged one cycle later, including responses that
carry its own number. A word on ``ring_in`` in cycle c appears on ``ring_out`` in cycle c+1.

The node serves one request at a time. It is busy from taking a request until it has sent that
request's response. A request taken while the node is busy, or while the core is in reset, is
answered at once with error = 1 and data 0. The answer goes out in the next cycle, in the place of
the taken word. Otherwise the node starts the access, and when the access completes it sends the
response in the first cycle in which it neither forwards a word nor answers at once. The response
has node number ``ring_id``, response = 1, the write flag and address of the request, the error bit
that the access gave, and the read data (0 for a write).

The registers are in the core domain. The ring node reaches them over a four-phase handshake:

#. The ring side holds the address, write flag and write data stable and raises req.
#. req is synchronized into ``clk`` with two flip-flops. The core side does the access, holds the
   read data and the error bit stable, and raises ack.
#. ack is synchronized into ``ring_clk`` with two flip-flops. The ring side takes the read data and
   error bit and drops req.
#. The core side drops ack when it sees req low.

The node never raises a new req while its synchronized ack is still high. A request that arrives
after the response was sent but before ack has dropped is not answered with an error. It waits for
ack to drop and is then served normally. The latency from request to response is a few ring cycles
and is not part of the interface.

The core-in-reset status is synchronized into ``ring_clk`` with two flip-flops. While it is set, the
node answers every request with an error. An access in progress when it is set is abandoned, and
the node drops req and answers that access with error = 1 and data 0.

ack and the core-in-reset status cross in separate synchronizers, so a core reset that asserts after
the core side has raised ack can reach the node after ack does. The node then completes the access
as usual. A read returns the data that it read before the reset, and a write has been applied before
the reset returned the register to its reset value. The core side holds the read data and the error
bit in registers that have no reset and load only when an access completes, so they stay stable
through the reset until the node has taken them. An access during which the core reset asserts is
therefore answered either with error = 1 and data 0 or with its own answer, and the ring master
cannot choose which.

Register access
---------------

The registers, their access types and the error bit of each access are given in the
:ref:`ring map <ring-map>`. An applied write to ``PB_BASE_LO`` or ``PB_BASE_HI`` also sets P to the
new ``PB_BASE``. Each counter counts the event that this document names for it. The cycle in which
an event is counted is not specified, but every count is settled whenever ``STATUS.idle`` is 1.

``REC_PTR_LO`` and ``REC_PTR_HI`` are read by two accesses, so P is read consistently only while
``STATUS.idle`` is 1.

.. _interface-meet:

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - An ingress write and a compaction read on one triangle bank in one cycle
     - The write wins and the compaction read waits for a later cycle. Nothing visible changes,
       because compaction reads only complete slots, and ingress writes only the slot it is
       filling.
   * - A write and a read of one vertex SRAM
     - They never meet. A slot's vertex SRAM is written while the slot fills and read while it is
       gathered, which is after the slot is complete and before it retires.
   * - Tail fill, tail write-back, frame write-out and zeroing on the tail SRAM port
     - They share the one port by a fixed priority inside the commit unit. At the ports every
       append sees every earlier increment, the frame write-out follows the last append of the slot
       that ends the frame, and zeroing is done before the next slot's first append.
   * - Appends to one bin close together, down to consecutive cycles
     - Each append sees the increment of the one before it, within a meshlet's rectangle and between
       meshlets.
   * - A second ring request to this node while it is busy
     - It is answered at once with error = 1 and data 0, and the access in progress is not
       disturbed.
   * - A register write to an RW* register while a slot is occupied, or while a frame write-out or
       a write response is outstanding
     - The write has no effect and is answered with error = 1.
   * - A sticky ``STATUS`` event and a W1C write of that bit in one cycle
     - The event wins and the bit stays set.
   * - A counter event and a read of that counter in one cycle
     - The order is free. The read returns the value before or after the event.
   * - A header accepted in the cycles in which an RW* write is applied
     - The order is free. Each RW* register can take its old or its new value for that packet. The
       ring master writes these registers only while no packet is being sent.
   * - A frame end while writes of earlier slots are in flight
     - The frame write-out follows the earlier slots' writes in W order. The next slot waits until
       the write-out is written and every outstanding write has its response.
   * - A packet to a slot that is still occupied
     - The packet is dropped and the occupied slot is not touched (see `Malformed and dropped
       packets`_).

.. _interface-resets:

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is asserted for at least
4 ``ring_clk`` cycles with both clocks running (Design review of the Bodhran-MOW plan, DR-15). This
width lets the ring side see a core reset through its two-flop synchronizer, so a ring access in
flight ends with an error, and it lets the core side see req low during a ring reset, so ack has
dropped before the node leaves reset. The two resets can be asserted together.

Each reset goes through its own synchronizer, which releases after two edges of its clock. The
core synchronizer asserts at once, and the ready and valid outputs of the core domain fall as soon
as ``rst_n`` is asserted, without waiting for a clock edge. The ring synchronizer asserts after two
edges of ``ring_clk`` as well, because the next node samples ``ring_out_valid`` with ``ring_clk``
whether or not it is in reset, and because a reset that reached the node's registers between two
edges could act on some of them at one edge and on others at the next. The node works normally
through the second rising edge of ``ring_clk`` after ``ring_rst_n`` falls, and takes and forwards
nothing from the third, at which ``ring_out_valid`` falls. So no port accepts or offers a transfer
while the logic behind it is in reset (DR-14), and the ring outputs change only at rising edges
of ``ring_clk``. After ``rst_n`` rises, ``ing_ready`` and ``axi_bready`` rise within 4 cycles.
After ``ring_rst_n`` rises, the node takes and forwards words again within 4 ring cycles, and a
word that arrives before then is lost.

A core reset alone does the following:

- Every slot becomes free and the dispatcher holds all 8 credits. No credit is sent for the reset.
- Packets in progress are lost. Writes not yet issued are dropped, and an AXI transfer cut by the
  reset is not resumed. The AXI slave is reset with it, so no response for an earlier write arrives
  afterwards.
- Every register field and counter returns to its reset value, P is set to ``PB_BASE``, and every
  tail is 0 before the first append.
- The ring node answers every request with an error while the core is in reset, and ends an access
  in progress with an error, or with its own answer if the core side acknowledged it before the
  reset (see `Register ring`_). This lasts until at most 4 ring cycles after ``rst_n`` rises.
- The ring words of other nodes are forwarded as usual.

A ring reset alone does the following:

- Words on ``ring_in`` are lost while the node is in reset.
- An access in flight is abandoned and its response is lost. The ring master times out. The core
  side completes the access, so a write can have been applied, and drops ack when it sees req low.
- The core domain, its registers and its traffic are not affected.

In ``scan_mode`` each synchronizer's output follows its reset pin. During scan shift (``scan_en`` and ``scan_mode`` at
1), ``rst_n`` and ``ring_rst_n`` must be held high, so that no reset reaches a scan flip-flop while
the chains shift. A reset is applied in scan mode only between shifts, with ``scan_en`` at 0.
