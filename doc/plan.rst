.. _plan:

Bodhran-MOW plan
================

Bodhran-MOW is the meshlet output writer of a tile-based mobile GPU. The GPU has two of them, one per
shader cluster. Workgroups finish out of order and send their meshlets to the block over a 256-bit
valid/ready stream into 8 slots. The block compacts each meshlet, finds its screen box and the
coarse bins that the box covers, and retires the slots in API order. For each slot it writes one
record to the parameter buffer over a 256-bit AXI4 write master and appends the record's address to
every covered bin's list. Configuration and status ride a daisy-chained register ring.

The block is one flat level, ``bodhran_mow``, in ASAP7 at 1.06 GHz, with about 50,000 placed cells
and 13 SRAM macros. A flat level fits one placement and one timing run, while a partition would add
abstracts, budgets and a second sign-off per revision for no gain in run time. Two revisions are
signed off from the same database, ``base`` under the base rules and ``eco`` with the hold and
transition ECO.

What is seen at the ports and registers is specified in the :ref:`interface specification
<interface>` and the :ref:`ring map <ring-map>`. This plan gives the structure, the floorplan, the
clocking and the budgets. It states no measured figure. Measured figures are in the README and the
run records under ``runs/``.

Design overview
---------------

A meshlet flows through the block in this order:

#. Ingress checks the header and writes the triangles into a triangle bank, four a cycle, while it
   builds the slot's referenced-vertex mask. It then writes the vertices into the slot's own
   vertex SRAM. The bounds unit takes each vertex's X and Y on the way and keeps the slot's box.
#. When the slot is complete, compaction prefix-sums the mask into a remap table and rewrites
   ``TRI_PER_CYCLE`` triangles a cycle into one of two triangle buffers, dropping culled
   triangles and packing the survivors at three bytes each.
#. The commit unit retires slots in order. For each one it writes the record header, the triangle
   buffer and the surviving vertices, which the gather unit streams from the vertex SRAM. It then
   appends the record to each covered bin, with the bin tails in a 256 x 32 SRAM behind a
   16-entry cache, and sends the slot's credit.
#. After a slot that ends a frame, the commit unit writes the 256 tails out and zeroes them. The
   next frame starts again at ``PB_BASE`` and at entry 0 of each list, so the dispatcher holds it
   back until the frame has been consumed or the buffers switched (:ref:`interface-frame`).

The sizing parameter ``TRI_PER_CYCLE`` was planned at 4, and 2 to 4 are legal (Bodhran-MOW
implementation requirements, Function item 6). Only compaction's time and size depend on it; at 3
compaction takes each four-triangle bank word in two steps, so it takes as long as at 2. After
the first synthesis we set it to 2: full meshlets still retire every 97 cycles, and compaction is
about 3,300 cells smaller, which brings the block nearer its planned size. The bench builds 2, and
the project's parameter test runs the workload and the mixed run at 4.

.. _plan-units:

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 24 42

   * - instance
     - module
     - file
     - function
   * - ``u_clkrst``
     - ``mow_clkrst``
     - ``rtl/mow_clkrst.sv``
     - reset synchronizers, the core-in-reset signal for the clock gates
   * - ``u_ring``
     - ``mow_ring_node``
     - ``rtl/mow_ring_node.sv``
     - ring node in ``clk_ring``, ring side of the crossing
   * - ``u_regs``
     - ``mow_regs``
     - ``rtl/mow_regs.sv``
     - register file and counters in ``clk_core``, core side of the crossing
   * - ``u_ingress``
     - ``mow_ingress``, ``mow_skid``
     - ``rtl/mow_ingress.sv``, ``rtl/mow_skid.sv``
     - skid buffer, header check, slot table, mask build (12 index decodes a cycle), triangle
       writes at four a cycle, vertex writes
   * - ``u_wbus_west``, ``u_wbus_east``
     - ``mow_write_stage``
     - ``rtl/mow_write_stage.sv``
     - one register stage of the vertex write bus on each side
   * - ``u_vslot[0..7]``
     - ``mow_vertex_slot``
     - ``rtl/mow_vertex_slot.sv``
     - one 64 x 256 SRAM with its request registers; the gather unit's first read-bus stage,
       one for each SRAM pair, placed in the pair's channel, selects and registers the read data
   * - ``u_tbank[0..1]``
     - ``mow_triangle_bank``
     - ``rtl/mow_triangle_bank.sv``
     - two 128 x 64 SRAMs side by side as one 128-bit word of four 25-bit triangles, 32 words for
       each of four slots
   * - ``u_bounds``
     - ``mow_bounds``
     - ``rtl/mow_bounds.sv``
     - FP32 box of each slot and its bin rectangle
   * - ``u_compact``
     - ``mow_compact``
     - ``rtl/mow_compact*.sv``
     - prefix sum, remap table, triangle rewrite, two triangle buffers
   * - ``u_gather``
     - ``mow_gather``, ``mow_read_stage``
     - ``rtl/mow_gather*.sv``, ``rtl/mow_read_stage.sv``
     - request register, next set mask bit, one vertex read a cycle, read bus to the centre,
       output FIFO
   * - ``u_commit``
     - ``mow_commit``, ``mow_tail_cache``
     - ``rtl/mow_commit*.sv``, ``rtl/mow_tail_cache.sv``
     - ordered retire, AXI write master, record writer, appender, tail SRAM and cache, frame
       write-out, credits

The wrappers ``mow_clock_gate``, ``mow_sync``, ``mow_reset_sync``, ``sram_64x256``,
``sram_128x64`` and ``sram_256x32`` hold every clock gate, synchronizer and SRAM macro, and the
top ``bodhran_mow`` only connects the units. Every unit runs on ``clk_core`` except the ring node.

The units meet at these interfaces, all in ``clk_core``:

- **Slot table.** Ingress sets a slot's occupied bit when it accepts a header to a free slot, and
  its complete bit 8 cycles after the packet's last beat, when every SRAM and bank write has landed
  and the box is written. With the complete bit it holds the slot's malformed and end-of-frame
  flags, meshlet number, T, S, mask and Vs. The commit unit clears both bits when it retires the
  slot.
- **Vertex write bus.** Ingress drives valid, slot, address and 256 bits of data. One register
  stage on each side carries it to slots 0 to 3 (west) and 4 to 7 (east).
- **Vertex slot.** A write or read request is registered at the macro pins, and the read data is
  registered after the macro, so read data is valid 2 cycles after the read request and is held
  until the next read. A slot is written while it fills and read while it is gathered, never both.
- **Triangle bank.** Slot s uses bank s mod 2 at address {s[2:1], word}, and word w holds triangles
  4w to 4w+3 of the slot as {drop, i2, i1, i0} in 25 bits each. A compaction read is granted in a
  cycle without an ingress write, so writes win, and read data is valid 2 cycles after a grant. An
  assertion checks that a write and a read never reach a macro in one cycle.
- **Bounds.** Ingress feeds each vertex's X, Y and mask bit, and marks the start and end of a good
  packet. Bounds writes the slot's box, rectangle and covers-a-bin flag within 6 cycles of the end.
- **Compaction.** It takes slots in retire order, starting a slot when it is complete and a
  triangle buffer is free. A malformed slot, or one with S = 0, gets an empty buffer at once. The
  two buffers of 12 x 256 bits are used in alternation, so the commit unit knows which one holds
  its slot, and it reads a beat the cycle after asking and releases the buffer when done.
- **Gather.** The commit unit asks for one slot's vertices at a time, and requests are served in
  order. Gather reads the set mask bits in ascending order, one a cycle, over a read bus with two
  register stages on each side and a one-hot AND-OR select at the centre, into a FIFO at the
  centre. It runs ahead only as far as the FIFO has room.
- **Gather request.** The request crosses the die between the commit unit and the gather unit,
  so each of its signals goes from a flip-flop to a flip-flop. A request is ``gr_valid`` high for
  one cycle with ``gr_slot``, and the gather unit takes it into a request register. ``gr_ready``
  is that register's empty flag. After each request the decide unit waits until it has seen
  ``gr_ready`` low, because ``gr_ready`` shows a request one cycle late. The group stage reads the
  mask through the registered slot number. The request register holds the next slot while the
  group stage finishes the current one, and the cycle that it adds is seen only when the gather
  unit is idle.
- **Commit.** It owns everything the interface specification says about records, appends, frame
  write-out, credits and AXI. It exports the record pointer and a busy flag (frame write-out or
  write responses outstanding) and sends one-cycle event pulses to the register file.

Of the known risks (Bodhran-MOW implementation requirements, Implementation item 11), the credit
latency is a budget in the timing section, and the other three shape the pipeline:

- Twelve 64-way index lookups hang off one prefix sum. The prefix sum has its own stage, the remap
  table is a register, the indices are registered before the lookups, and the table is duplicated
  if its fan-out to the 12 lookups sets the path.
- The 256-bit buses span the length of the die. They get the register stages of the floorplan
  section below.
- Appends to one bin can issue every cycle. The tag compare, forward and increment of the tail
  cache close in one cycle, with the cache and the tail SRAM next to the commit unit.

The tail cache is filled ahead of the appends (Design review of the Bodhran-MOW plan, DR-2). When
a slot's ingress ends its rectangle is known, and a look-ahead walks it in groups of at most 16
bins. It writes back the dirty entries and reads the next tails into the cache over the one SRAM
port, which fill, write-back, frame write-out and zeroing share by a fixed priority. An append
compares its bin with the 16 tags and stalls only when its tail has not arrived, so a rectangle
of up to 16 bins appends one bin a cycle, and a larger one takes longer but still gets every
append.

No slot after one that ends a frame is decided before ``frame_done``, so the look-ahead never
reads a tail of the next frame before the write-out. The write-out first writes back every dirty
entry and then invalidates the cache, and zeroing keeps the port until it has finished, so the
next frame's fills read zeros.

Memories
--------

All 13 macros are single-port ASAP7 fakeram7 macros behind the project's wrappers, with the
project's own behavioural models because the kit ships none for these three. Read data is
registered outside the macro. Chip enable is driven only on an access, so an idle macro draws no
dynamic power.

.. list-table::
   :header-rows: 1
   :widths: 22 8 22 28 20

   * - macro
     - count
     - use
     - size (um)
     - area (um\ :sup:`2`)
   * - ``fakeram7_64x256``
     - 8
     - vertices, one per slot
     - 33.25 x 46.8
     - 12,448.8
   * - ``fakeram7_128x64``
     - 4
     - triangles, two per bank
     - 16.72 x 21.6
     - 1,444.6
   * - ``fakeram7_256x32``
     - 1
     - bin tails
     - 8.36 x 42.0
     - 351.1
   * - total
     - 13
     -
     -
     - 14,244.5

Every macro has its signal and clock pins on one long edge, on M4, and its supply pins as M4
stripes across its width. The timing views are typical only, so we derate them by 10%.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - clock
     - port
     - period
     - serves
   * - ``clk_core``
     - ``clk``
     - 0.943 ns
     - every unit but the ring node
   * - ``clk_ring``
     - ``ring_clk``
     - 10 ns
     - the ring node and the ring side of the crossing

The two clocks are asynchronous. Their only crossings are the ring handshake (req into
``clk_core``, ack into ``clk_ring``) and the core-in-reset status into ``clk_ring``, each through
a two-flop synchronizer. The address, write flag, write data, read data and error bit cross as
buses held stable while req or ack qualifies them. The constraints give each crossing a
``set_max_delay -ignore_clock_latency`` of one ``clk_core`` period and a ``set_false_path -hold``
on the qualified buses.

Each domain has one reset synchronizer of two flip-flops. The core's flip-flops have an
asynchronous reset, so the core reset asserts at once, and they are not on a scan chain. The ring's
take ``ring_rst_n`` through both stages, so the ring reset asserts and releases at ``ring_clk``
edges, and they are scan flip-flops on chain 15, the ``clk_ring`` chain. Every synchronizer's
two stages sit next to each other on the chain of their own clock, so no chain mixes clocks. All
other flip-flops have a synchronous reset from the synchronizer output, or no reset where they hold
only data, because ASAP7 has no scan flip-flop with an asynchronous reset.
In ``scan_mode`` the synchronizer output follows the reset pin, and the resets are held inactive
while the chains shift. The reset behaviour at the ports is specified in the interface
specification.

There are two modes:

- ``func`` runs both clocks at speed with ``scan_en`` and ``scan_mode`` at 0.
- ``shift`` sets ``scan_en`` and ``scan_mode`` to 1 and runs both clocks at 10 ns.

.. _plan-scan:

Scan
----

Every flip-flop except those of the core reset synchronizer is a scan flip-flop. There are 16
chains. Chain 15 holds the ``clk_ring`` flip-flops and chains 0 to 14 the ``clk_core``
flip-flops, so no chain mixes clocks. ``scan_in`` is unread and ``scan_out`` tied low in the RTL.
The scan step stitches the chains and puts an AND with ``scan_en`` on each ``scan_out``, so the
outputs are constant in ``func``.

We estimate about 20,000 flip-flops (see the floorplan section), of which about 250 are in the ring
node. The 15 core chains are then about 1,300 flip-flops long, and a load at 100 MHz takes about
13 us.

The chains are stitched by placement and reordered after the clock tree so that neighbours on a
chain share a clock leaf. Shift hold then needs no delay cells (DR-10). No chain ends on a
synchronizer's first stage.

As built: placement stitches 15 ``clk_core`` chains in horizontal bands (east along the lower
half of a band, west along the upper half) and chain 15 for ``clk_ring``. After the tree,
``flow/scripts/scan_reorder.tcl`` forms the chains again: the flip-flops of a domain are ordered
by clock gate (west to east), then by leaf net, each by nearest neighbour, and cut into segments of
equal length, eight for each chain, which the domain's chains take in turn. Each chain so starts in
the west eighth of the die, near the ``scan_in`` pins on the west edge, and runs east in eight
pieces. The functional constraints time ``scan_in`` to each chain's first flip-flop within half a
period; cut once per chain, the chains started as far as 410 um from their pin, and run route-12's
global route read -76.8 ps on ``scan_in[9]``. A synchronizer's first stage always comes right before its second
stage. The result, one line a chain, is ``build/flow/reports/scan_chains.rpt``, which the scan
flush test reads. The stage log gives the share of chain links whose two flip-flops share a leaf
net.

.. _plan-clock-gating:

Clock gating
------------

The RTL places clock-gate wrappers (the ASAP7 ICG, with ``scan_en`` on its test enable) on each
vertex slot, each slot's state, the remap table, the triangle buffers, the bounds registers, the
tail cache and the register file. Each gate is also open while its domain's reset is asserted, so
a synchronous reset reaches the registers behind it (DR-5). Synthesis may add fine-grain gates on
other enables.
The flow copies each gate once per leaf cluster of its flip-flops (see `Clock tree`_), so the
gates of the netlist are leaf cells of the tree.

.. _plan-floorplan:

Floorplan
---------

The die is a 5:1 rectangle with its long axis east-west, between the shader cluster to the north
and the tiler to the south (Bodhran-MOW implementation requirements, Implementation item 8).

Starting utilization is the standard-cell area after scan insertion over the core area outside the
macros, and it is 52%. We size the core from that:

- The macros take 8 x 33.25 x 46.8 + 4 x 16.72 x 21.6 + 8.36 x 42.0 = 14,244.5 um\ :sup:`2`.
- We estimate about 20,000 flip-flops, 7,300 um\ :sup:`2` as ``SDFHx1`` scan flip-flops, and
  about 30,000 other cells at about 0.08 um\ :sup:`2` each, 2,400 um\ :sup:`2`. That is about
  9,700 um\ :sup:`2` of cells.
- At 52% the cells need 18,650 um\ :sup:`2` outside the macros, so the core is about
  32,900 um\ :sup:`2`, or 405 x 81 um at 5:1.

We planned with a core of 400 x 80 um. The first synthesis with scan gave 12,255 um\ :sup:`2` of
standard cells (10,768 um\ :sup:`2` mapped, without the buffers that synthesis puts on port and
hierarchy boundaries and placement removes, and 1,488 um\ :sup:`2` more once its 20,406
flip-flops became scan flip-flops), so the floorplan script froze the core at 439.2 x 86.1 um:
that area at 52% plus the macros, for a 5:1 die with a 1.08 um margin, rounded to the rows and
sites. The outline goes into the sign-off limits at RTL freeze. Sign-off's utilization counts the
macros too, and reads about 74%.

The vertex SRAMs stand in one row along the north edge as four face-to-face pairs, two pairs on
each side of the centre. In each pair one macro is mirrored and the other R0, so their pin edges
face each other across one shared channel of 18 um. The channel holds the request registers of
both slots and the gather unit's first read stage (DR-8). A halo keeps cells off the macros' other
edges. Beside each vertex SRAM's pins a placement blockage keeps 1.5 um more free past the halo
and the row end caps, over the pin span and 2 um beyond it: the 523 pins take one pin for every
89 nm of the edge, and run route-11's last routing violations all sat where a column of
read-data cells stood against the halo at one such pin edge. The blockage is made after global
placement, for legalization and the later stages: made with the floorplan (run route-12), global
placement read it as congestion, inflated the cells by 16.4% instead of 12.2% and placed 2.3% more
wire, and the detailed route converged far more slowly (run route-13).

The shared logic is T-shaped:

- A centre column between the inner pairs holds the ingress skid buffer, header check and mask
  logic under the ``ing_`` pins, the root of the write bus, the read select and the gather FIFO.
- The four triangle macros stand at the top of the column as two face-to-face banks with 8 um pin
  channels, and the tail SRAM stands beside them against the east pairs. In the south strip they
  walled off its east-west buses: the first placements with them there overflowed global routing.
- The strip south of the vertex row, 39.3 um deep, holds compaction and the triangle buffers, the
  bus register stages, bounds, and the commit unit and AXI registers over the ``axi_`` pins.
- The ring node and its synchronizers sit at the west end by the ``ring_`` pins, with the register
  file. The register file's copies of other units' events and status (``u_regs.event_*``,
  ``u_regs.status_*``) have no logic before them and a counter's carry chain after them, so after
  global placement the flow moves each to the logic cells that it drives; the placer had left
  ``u_regs.event_nan_vertex`` beside the bounds unit, 240 um from its counter (run route-12).

The floorplan script sets a density target for each region and reports the density reached at
placement (DR-8). A capped region is a partial placement blockage during global placement.

.. list-table::
   :header-rows: 1
   :widths: 25 40 20

   * - region
     - contents
     - density target
   * - vertex channels (4)
     - request registers and first read stages of 8 slots
     - at most 60%
   * - bank channels (2)
     - triangle-bank pin logic
     - at most 60%
   * - port rows (``ing_`` and ``axi_``)
     - port registers
     - at most 60%
   * - centre column, south strip
     - everything else
     - 65%, the placement target

The channel target keeps room near the SRAM pins for the hold and transition cells of the ECO
(DR-10). The port registers get the same room along the pin edges.

The 256-bit write bus runs from the ingress register at the centre east and west with one register
stage on each side. The read bus runs back to the centre with two register stages on each side.
Both may route over the macros on M5 to M7. The column is centred at x = 222 um, and the channel
centres are near x = 43, 128, 316 and 401 um. We place the stages in the strip, so each hop
includes a vertical run of about 25 um:

- The write stage of each side sits under the inner channel, about 90 um from the root and at most
  about 115 um from the outer channel.
- The first read stage of each SRAM pair sits in the pair's channel and selects between its two
  slots, so no slot's read data leaves its channel; the second stage of each side selects between
  the side's two pairs in the strip, near x = 98 um (and mirrored), giving hops of about 55 um
  from the outer channel, 30 um from the inner one and 125 um to the centre. One four-way first
  stage for both channels of a side (up to commit 36c025c) let placement split its select cells
  between the channels, so the two pairs' read data crossed each other's channel mouths, where
  run route-14's detailed route left 14 of its 16 violations.

So no register-to-register path crosses more than about 125 um.

The pins sit by edge (Bodhran-MOW implementation requirements, Implementation item 8):

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - edge
     - pins
     - ports
   * - north, centre
     - 266
     - ``ing_valid``, ``ing_ready``, ``ing_data``, ``ing_slot``, ``ing_last``, ``crd_valid``,
       ``crd_slot``
   * - south, centre
     - 365
     - the AW, W and B channels
   * - west
     - 144
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_id``, the ring input and output,
       ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``

The north pins stay within the centre column's width, on the vertical layers, spread evenly
over the ingress port row west of the tail SRAM (171.1 to 261.9 um, 0.341 um apart, in name order
with bus bits by index), and the south pins over the AXI port row (68 um, 0.186 um apart), each on
the nearest M5 track. Packed at every second M5 track, route-8's north pins took 26 um of the row,
and their input registers with their hold buffers crowded the part of the row below them, where
the detailed route of each repair after routing stalled (runs route-8t and eco-2). The west pins
use the horizontal layers at every second track, 21 um of the edge, so they sit by the strip next
to the ring node.

Port registers stand in the port rows at their pins, because a port budget leaves only 395 to
505 ps for the wire and an output register placed by the logic behind it ends up far from its pin
(up to 220 um for ``axi_awaddr`` on run route-4). A port register is the register that launches an
output through buffers and inverters and at most the reset gate, or the register that captures an
input through buffers and at most one gate, which is the skid buffer's hold mux on ``ing_``. The
west ports are not in a port row, since the ring node already sits by them.

Each register needs room beside it. An output register has its load mux and the inverter after it
on its D side (``OA222x2`` and ``INVx1``, 0.22 um\ :sup:`2`), and an inverter after its QN and
the port buffer, 0.13 um\ :sup:`2` together. An input register has its hold mux (``AO21x1`` and
``NOR2x1``, 0.18 um\ :sup:`2`), the port buffer and a delay cell for input hold. With ``SDFHx1``
at 0.36 um\ :sup:`2`, counted on the netlist of run route-7 (the mux cells as the placement script
finds them):

.. list-table::
   :header-rows: 1
   :widths: 20 12 16 16 18 16 12

   * - port row
     - registers
     - registers (um\ :sup:`2`)
     - D-side cells (um\ :sup:`2`)
     - with all their cells (um\ :sup:`2`)
     - free (um\ :sup:`2`)
     - 60% of free
   * - ``ingress_pins``, north, 101.2 x 7 um
     - 269
     - 98.1
     - 47.0
     - 180
     - 610.1
     - 366
   * - ``axi_pins``, south, 68 x 7 um
     - 317
     - 115.5
     - 68.7
     - 225
     - 457.8
     - 275

The south row is the tighter one. Its 225 um\ :sup:`2` at 60% over 68 um need 5.5 um of depth,
so we make both rows 7 um deep, which leaves about a fifth of the capped area for hold cells and
repair buffers. The extra depth comes out of the south strip and the centre column, and the
outline is unchanged. Note that placement fills a port row up to its cap with the logic behind
the registers (61% in ``axi_pins`` on run ports-2), so the room left for the eco revision is the
40% that the cap keeps free.

The placement script puts each register in the free slot of its row nearest its pin (the mean of
its pins where it serves several, as ``axi_wstrb`` does). The cells that serve only its D input go
beside it on its D side: every cell within two levels of D whose output reaches nothing else,
which is the load or hold mux and the gate after it. Port buffers are left to placement, between
the pin and the register. The slot keeps 0.54 um free on the QN side for the inverter and port
buffer. The register and its D-side cells are fixed (FIRM) before the timing-driven global
placement, which then places the logic behind them. The detailed placer and the legalization of
the later stages move only cells that are merely placed.

Left to placement, the load mux of an ``axi_wdata`` register stood about 100 um from it on run
route-7, and its output took 100 to 140 ps to reach D through wire buffers, which made
``axi_wready`` the worst input. Beside the register it reaches D through its inverter alone, in
about 13 ps. The port buffer drives the 5 fF pin load over a few um of wire.

.. _plan-power-grid:

Power grid
----------

The grid runs from the cell rails up to M8, and the M8 straps are the block's supply pins. M9 is
left to the chip, and signal routing ends at M7 (Bodhran-MOW implementation requirements,
Implementation item 9). Straps come in pairs, VSS to the west and VDD to the east.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 12 50

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - placement
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - over the cells and the vertex SRAMs, crossing the SRAMs' M4 supply stripes
   * - M5
     - vertical
     - 0.12
     - 2.7
     - over the triangle and tail SRAMs only, from 1.324 um inside the west edge, which centres
       them on the tail SRAM
   * - M6
     - horizontal
     - 0.288
     - 10.8
     - over everything
   * - M7
     - vertical
     - 0.544
     - 5.4
     - each pair centred over a core M5 pair, 0.4 um from strap to strap of a net
   * - M8
     - horizontal
     - 1.6
     - 8.0
     - the supply pins, 11 a net

M6 stays at twice the M5 pitch because M2, M4 and M6 are the only horizontal signal layers, and
the global route overflowed on them with M6 at 5.4 um.

Budget
~~~~~~

The limit is 3% of 0.63 V per rail, 18.9 mV, measured from the block's pins. The block is one flat
level, so it keeps the whole 3%, and the chip's own drop to the pins is the chip's share.

Sign-off takes the drop at SS, with the workload's cell power and each SRAM's Liberty power plus
3 mW, all at once (DR-12). On route-4 that was 82.6 mW, or 131 mA a rail. The triangle and tail
SRAMs are clocked every cycle and draw 6.0 mW (9.5 mA) each. The vertex SRAMs, whose clocks are
gated, draw 3.4 mW (5.4 mA). So the five macros at the top of the centre column put 47 mA into
about 100 x 47 um, the densest load on the die, and the grid is sized there.

We use sign-off's resistances, 0.38 to 0.49 ohm a square on M4 to M8, 11.8 ohm a cut on V4 and V5
and 8.2 ohm on V6 and V7:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - element
     - resistance
   * - SRAM M4 supply stripe, 0.096 um
     - 5.1 ohm/um
   * - M5 strap
     - 3.9 ohm/um
   * - M6 strap
     - 1.3 ohm/um
   * - M7 strap
     - 0.74 ohm/um
   * - M8 strap
     - 0.25 ohm/um
   * - V4, SRAM stripe to M5 strap (2 cuts)
     - 5.9 ohm
   * - V5, M5 to M6 strap (2 bars of 8 cuts)
     - 0.74 ohm
   * - V6, M6 to M7 strap (28 cuts)
     - 0.29 ohm
   * - V7, M7 to M8 strap (147 cuts)
     - 0.06 ohm

Route-4's grid had M7 at 10.8 um, M8 at 16 um (six pins a net) and one M5 pitch, and it dropped
20.2 mV on VDD and 21.1 mV on VSS at the tail SRAM. Sign-off's current file shows where, on the
VDD path from the nearest M8 strap into the tail SRAM:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - element
     - length (um)
     - current (mA)
     - drop (mV)
   * - M7, from the M8 strap down to the M6 strap
     - 2.7
     - 1.75
     - 3.5
   * - V6
     -
     - 1.85
     - 0.5
   * - M6, along to the one M5 strap over the macro
     - 2.9
     - 1.69
     - 6.5
   * - V5 and M5, down to the M4 stripe
     - 0.3
     - 2.59, 1.34
     - 3.6
   * - V4 and M4 stripe, to the macro's centre
     - 0.9
     - 0.55
     - 5.7
   * - total
     -
     -
     - 19.8

The tail SRAM is 8.36 um wide, so only one core M5 strap of each net crosses it. All of its 9.5 mA
goes through that strap's two-cut vias, then along M6 to the single M7 strap nearby, and along M7
to an M8 strap up to 8 um away. The triangle SRAMs, with three straps a net, dropped 14 to 16 mV
in the same way. The vertex SRAMs dropped 4 mV.

We changed the grid where that path loses:

- The triangle and tail SRAMs get their own M5 straps at 2.7 um, three a net over the tail SRAM
  and six over each triangle SRAM. That gives three times the V4 columns, and one strap of each
  net lies within 0.2 um of the tail SRAM's centre.
- M7 goes to 5.4 um, and each pair is centred over a core M5 pair. A core M5 strap is then 0.4 um
  from an M7 strap of its net, and an SRAM strap at most 2.7 um, and each M7 strap carries half
  the current.
- M8 goes to 8 um, so no M6 strap is more than 4 um along M7 from an M8 strap of its net.

We expect about 2 mV in V4 and M4 at the tail SRAM, 1 mV in M5 and V5, 1 mV in M6 and 2 mV in M7,
about 6 mV or 1% a rail in all. Sign-off's ir check on route-4's routed placement with this grid
(pdn-1) gave the tail SRAM 5.9 mV on VDD and 7.4 mV on VSS, and the triangle SRAMs 7.1 to 8.3 mV.
The worst drop is now in the cells of the channel between the triangle banks, where the macro
halos leave one core M5 pair, at 9.8 mV (1.56%) on VDD and 8.7 mV (1.38%) on VSS.

The routing cost is small:

- M6 keeps its pitch, so the horizontal layers lose no track.
- The M7 straps take about 21% of the M7 capacity in the global router's count instead of 11%.
  Route-4 routed 5.7 mm of signal wire on M7, against 67 mm on M5 and 233 mm on M3.
- Over the five centre-column SRAMs the M5 straps take about 14% of the tracks instead of 7%. The
  ingress wires from the north pins cross the triangle SRAMs there, 266 wires in about 38 um,
  where M5 and M7 have some 1,400 tracks.
- M8 carries no signal.

A global route of route-4's clock-tree database with this grid ended without overflow, as it did
with the old grid, with 0.4% more wire (pdn-1).

.. _plan-clock-tree:

Clock tree
----------

The ``clk`` pin is at the west edge. A buffered trunk runs from it to one buffer at the middle of
the core (``clock_trunk``), and one tree is balanced from there to both ends, so the two halves see
the same insertion delay and share the trunk.

Every flip-flop hangs on a leaf cell, and every leaf cell hangs on the same level of the tree:

- A free-running flip-flop hangs on a leaf buffer.
- A gated flip-flop hangs on a copy of its clock gate. The flow gives each clock gate of the RTL
  one copy per cluster of its flip-flops, with the same enable and test enable, placed at the
  cluster's middle and sized for its load. The gate's own subtree is gone.
- Leaf clusters hold at most 20 flip-flops within 40 um (width plus height), whatever drives them.
  A cluster never mixes gates, so a gate with few flip-flops gets one copy however small it is.

The flow makes the gate copies and moves each one onto the net that drives the leaf buffers
around it, so gated and free-running flip-flops sit at the same depth, one leaf cell below the
same tree nets, and no delay cell pads either side. The clock-tree stage reports the number of
cells from ``clock_trunk`` to every flip-flop, and a single depth is expected. In run route-4 the gates hung where flip-flops would
hang, each with a subtree of its own below it, and the tree builder padded the free-running
registers' root with ten buffers to match them. The flip-flops' insertion delay spread from 529 to
772 ps at SS on the extraction, and with 5% OCV every picosecond of unshared insertion costs slack.

A leaf gate copy has about the delay of a leaf buffer with the same load, and the difference is
part of the skew budget below. The copies add at least 450 cells to the 52 gates (8,955 gated
flip-flops in route-4, 20 to a cluster), and each gate's enable net fans out to its copies,
which repair buffers like any other net. A copy is clocked one leaf cell earlier than its
flip-flops, so its enable has a leaf cell's delay less setup than a flip-flop's data would have.
The enables are timed as clock-gating checks at every corner, and the core-in-reset term that
opens every gate (DR-5) comes from each unit's own reset copy (F-3).

The trunk, from the ``clk`` pin to ``clock_trunk``, and the tree levels above the leaf nets take
non-default rules of default width and double spacing, the trunk on M5 to M7 and the upper levels
on M6 and M7, and the leaf nets take the default rule. Double spacing on M4 to M7 as well routed
clean with the clock nets alone, but with the signal nets (run route-12) the detailed route
converged far more slowly than with M4 and M5 left at the default (route-11). Double width did not
hold: the kit's deck rejects a width that is an even multiple
of the minimum where a wire turns, signal nets sat closer to the double-width trunk than the deck
allows without the router reporting them, and 1.5 or 3 times the width did not route (runs
route-9, route-11, clock-4). Clock nets above the leaves route on M6 and M7, whose wires have about
0.6 times the resistance per um of M4 and M5; leaf nets route as signals. The tree is built and balanced on the calibrated
wire values of the flow (see `Parasitic estimates`_), not on the platform's.

Each SRAM's clock pin is taken 50 to 60 ps ahead of its input registers (DR-9). The macros' input
hold is 50 ps, so with the clock that far ahead the hold at the macro inputs is met by the
register's clock-to-output time, without delay cells, at both 5 and 10 ps of hold uncertainty.
The read path gains the same time. Each SRAM clock pin (25 fF, the load of some 40 flip-flops)
gets a leaf cell of its own beside the pin, a buffer or a copy of its clock gate, fed from the tree
net one or two levels above the leaf nets that gives the advance.

Port registers are ordinary leaves of the balanced tree and stay within 30 ps of the mean clock
arrival, which the port budgets count from. The mean is taken at each corner over the domain's
registers, as the constraints take it, and the 30 ps are part of the port budget's uncertainty
that sign-off allows (47 ps).

Hold at FF decides the SRAM advance. A pin register's clock-to-output time at FF is about 25 ps
against the macros' 50 ps input hold, and the tree's delays at FF are about half those at SS, so
the 50 to 60 ps at SS give about 30 ps at FF and leave the SRAM inputs 5 to 10 ps short at 5 ps of
hold uncertainty. The rest is made up by hold buffers, placed by the repair after routing on the
extraction, and the same repair takes every hold endpoint to the ``eco`` revision's 10 ps (see
`ECO readiness`_). The advance is not raised further, since a tap one level higher moves it by a
whole tree stage (about 30 ps) and the SRAM drivers' sizes trim it within a stage.

Scan shift links between flip-flops of different leaves have no logic and a short clock-to-output
time at FF. The chains are formed by leaf (see `Scan`_), and the flow leaves ``scan_en`` free, so
the hold repair sees the remaining links.

Clock nets are held to 110 ps transition in both revisions and built to 80 ps at SS (DR-13), the
leaf gate copies and SRAM drivers included. Sign-off holds ASAP7 clock pins to 60 ps at TT, and
110 ps at SS is about 72 ps at TT, 90 ps about 59 ps and 80 ps about 52 ps, which leaves the
frozen tree some margin against the estimate.

The tree is built on placement estimates, and routing moves some of it past these limits (route-8r:
a branch net of 225 um at 225 ps, register clock pins at 60.6 ps at TT, one port register 51.8 ps
from the mean). The repair after routing mends only what is local, on the extraction and before
it repairs timing, in the base revision only, since the ``eco`` revision freezes the tree:

- A leaf with a register clock pin over 55 ps at TT, read at TT itself, is split at the widest
  gap between its flip-flops: the far group goes to a copy of the leaf driver at its middle, fed
  from the same nets, so every flip-flop keeps its depth. Where a long leaf wire sets a pin's
  transition, the pin reads nearly as much at TT as at SS and a larger driver does not shorten the
  wire; the tree stage's port-register step makes such leaves when it moves a register onto a leaf
  up to 60 um away.
- The driver of a register clock pin over 72 ps at SS (about 58 ps at TT where the driver sets the
  transition) takes the next size.
- A port register more than 42 ps before the mean arrival at SS or FF gets a clock buffer in
  front of its clock pin, up to three. Registers fed by the scan inputs count, as sign-off counts
  them.

Long tree nets are the tree stage's to fix. Every clock net above the leaves is held to 80 ps at
SS on the tree stage's estimates, which route-14 and route-15 showed to match the extraction within
about 10 ps on such nets: its driver takes the next size up to BUFx24, and a driver at the largest
size splits its loads at the widest gap, the far group on a copy of the driver fed from the same
net, in four rounds (eight rounds carried the splits up to the root, run clock-5). A leaf driver at
its largest size splits its flip-flops in halves in the same way. The nets that feed distant SRAM
clock drivers stay over the bound (two at 171.6 and 130.1 ps on estimates in run clock-5); bounding
the feeding nets in the SRAM trials instead left two vertex SRAMs 67 ps behind their input
registers. The timer does not apply the constraints' clock-path transition limit, so the
project's clock figure measures every clock-net load against 110 ps. Before that, a larger driver took the 225 ps net only to 209 ps,
since its wire dominates, and splitting such nets after routing onto copies of their drivers
(run route-8t) moved whole subtrees: 16 split nets took setup at SS from -15.9 to -119.0 ps and
hold at FF from -6.4 to -104.1 ps once routed. The tree stage must keep each net's loads within
reach of its driver so that no clock net needs more than 100 ps at SS after routing, which the
``eco`` revision's frozen tree needs for its 110 ps. Cutting the nets above the branch buffers
level by level at the tree stage (run clock-3) only moved the copies' load onto the root buffer's
net (265 ps on placement estimates), so the copies must exist before the tree builder runs, as
sinks that it balances.

The ``ring_clk`` tree serves only the west end, that is the ring node and the ring side of the
crossing. It has no gates and keeps a tree of its own, with a skew of at most 30 ps at SS.

We estimate the insertion delay from the route-4 tree's stage delays at SS. The trunk from the west
pin to the middle takes about 220 ps (three repeaters over 220 um and the trunk buffer). Below it,
about 510 leaves over each half of the die need four or five levels of about 30 ps and a leaf cell
of about 40 ps, so the flip-flops see about 400 ps. About 180 ps of that is unshared between two
flip-flops at opposite ends, and 5% OCV on launch and capture costs such a path about 18 ps, and a
port path, whose external side is ideal, about 20 ps.

The targets of the tree, each measured on the extraction of the final database by
``flow/scripts/figure_clocks.tcl``, are:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - target
     - route-4
   * - ``clk_core`` flip-flop insertion delay at SS
     - at most 450 ps
     - 529 to 772 ps
   * - ``clk_core`` flip-flop skew at SS (latest less earliest)
     - at most 60 ps
     - 243 ps
   * - port registers from the mean clock arrival, SS and FF
     - within 30 ps (sign-off allows 47)
     - up to 107 ps
   * - SRAM clock pin ahead of the mean of its input registers, SS (FF)
     - 50 to 60 ps (reported)
     - 16 to 137 ps
   * - clock-pin transition at TT (SS)
     - at most 60 ps (80 ps)
     - 77.6 ps
   * - ``clk_ring`` flip-flop skew at SS
     - at most 30 ps
     - 8.6 ps
   * - cells from ``clock_trunk`` to a ``clk_core`` flip-flop
     - one depth for all
     - up to ten more on free-running registers
   * - delay cells and padding buffers in the tree
     - none
     - ten at the root

As built
~~~~~~~~

The clock-tree stage (``flow/scripts/cts.tcl``) does this, in order:

1. The SRAM clock pins are taken off the clock, and a BUFx16f at the middle of the core's width,
   on top of the south strip (``clock_trunk``), takes over every sink of the ``clk`` pin.
2. Each clock gate gets one copy per cluster of its flip-flops, with the gate's enable and test
   enable, at the cluster's middle. The clusters are cut in halves across their longer side until
   each holds at most 20 flip-flops within 40 um, and the gate itself serves the first one. The
   copies' outputs stay open while the tree is built, so the tree builder takes each copy for one
   sink and builds nothing below it.
3. The tree builder builds one tree from ``clock_trunk`` over the free-running flip-flops and the
   copies' clock pins, from LVT buffers, with sinks clustered by 20 within 40 um and
   ``-no_insertion_delay``. Without that option it gives the gates a tree of their own and pads
   the register tree's root with delay buffers to match it. ``repair_clock_nets`` then buffers
   the wire from the pin to ``clock_trunk``.
4. Each copy moves from its leaf net to the net that drives its leaf buffer, takes the LVT cell
   of its size and gets its flip-flops. A leaf buffer left without a sink is removed. Copies of
   one gate lie close together, so some branch nets now had up to 71 loads (run clock-1). Every
   branch net with copies on it is cut into groups of at most 8 loads within 60 um, and each
   group after the first gets a copy of the branch buffer fed from the same net. A leaf whose
   sinks span more than 60 um is split at its widest gap in the same way.
5. Every leaf driver is raised one size at a time until its clock pins see at most 60 ps at SS on
   placement parasitics. Six rounds of sizing then take the branch buffers and the leaf drivers
   in turn, and a cell whose flip-flops arrive more than 10 ps from the mean is raised or lowered
   one size, after which the transition check runs again. The number of cells from
   ``clock_trunk`` to every ``clk_core`` flip-flop is written to ``cts_depth.rpt``, and the
   flip-flops' insertion delay and skew at SS and FF to ``cts_tree.rpt``.
6. Each SRAM clock pin gets a driver of its own at the pin, a BUFx4 where its clock is
   free-running and an LVT copy of its gate where it is gated. The driver is fed from the tree net
   within 180 um that puts the pin nearest 55 ps at SS ahead of the mean of the registers that
   drive the SRAM's inputs, over up to six measured trials. An SRAM still outside 50 to 60 ps
   tries every size of its driver that keeps its clock pin within 60 ps. The result is in
   ``cts_sram_clock.rpt``. Within 120 um, three vertex SRAMs found no net early enough (run
   clock-1). The SRAM drivers add loads to tree nets, whose drivers then take the tree net limit
   again by size or by a copy beside the far loads, for four rounds. A tree net still over the limit
   whose far loads are all SRAM drivers gets a BUFx16f halfway between its driver and those loads,
   which then drives them: route-17's ``clknet_1_1_1_clk_trunk`` fed two SRAM gates 100 um beyond
   its other loads at 171.6 ps on estimates and 120.2 ps extracted, against the 110 ps of clock
   nets; with the buffer, the two nets read 67.3 and 55.2 ps on the same placement's estimates.
   Only those SRAM clocks take the buffer's delay, and they led their registers by more than the
   planned 60 ps.
7. A free-running port register more than 30 ps from the mean arrival at SS or FF moves to the
   leaf net within 60 um whose flip-flops arrive nearest the mean. A leaf takes at most two of
   them, because unbounded moves loaded some leaves with dozens, and a register that ends farther
   from the mean moves back (``cts_port_registers.rpt``). The transition check of step 5 then
   runs again on the leaves that took them.
8. The nets from the ``clk`` pin to ``clock_trunk`` (``clock_trunk_rule``) and every other tree
   net that drives tree buffers or gate copies (``clock_upper_rule``) take the default width and
   double spacing, on M5 to M7 and on M6 and M7: less coupling on the long shared nets. M4, the
   most used signal layer, keeps the default (run route-12 spaced both rules on M4 to M7 and its
   detailed route converged far more slowly). Route-8r's net into the
   branch buffers ``clkbuf_6_47__f_clk_trunk`` ran 225 um at 225 ps at SS once extracted, and its
   wire, not its driver, set that (run clock-3); the spacing rule does not lower its resistance.
   Double width failed on every layer tried: on M4 and M5 run route-9 left 235 violations of the
   rectangle-only rule after its search, on M5 and M6 run route-11's wires broke the deck's width
   rule (``M5.W.3``, ``M6.W.3``), and 1.5 or 3 times the width did not route the clock nets alone
   (run clock-4).
9. The scan chains are formed again (see `Scan`_), the SDC is read again with
   ``::clock_tree_built`` set, and transition (to 110 ps), setup and hold (at FF, with 5 ps of
   margin) are repaired. Cells inside a macro or outside the core are moved to free rows
   (``flow/scripts/legalize.tcl``) before legalization.

.. _plan-timing:

Timing budgets
--------------

Timing is closed at SS, 0.63 V and 100 C with OCV, and hold is also checked at FF. OCV is 5% early
and late on cells and wires and 10% on the macros' typical-only views. The uncertainty is 28 ps
for setup, and 5 ps for hold in ``base`` and 10 ps in ``eco``. Maximum transition is 150 ps in
``base`` and 110 ps in ``eco``. Input and output delays are taken from the mean clock arrival
(Bodhran-MOW implementation requirements, Implementation item 10). In ``shift`` every port has
5 ns. The ports are driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

For planning we take a flip-flop clock-to-output time of about 50 ps and a setup time of about
30 ps at SS, and the derated macro clock-to-output time of 240 ps and setup of 50 ps. A
register-to-register cycle then has 943 - 28 - 50 - 30 = 835 ps for logic and wire, about 14
levels of simple logic with their wires.

The setup uncertainty is the same in every stage of the flow. Before the clock tree the clocks are
ideal, and afterwards the skew of the built tree is timed from propagated clocks on top of it. The
``eco`` hold uncertainty is 5 ps above the ``base`` one, so every endpoint with less than 5 ps of
hold slack in ``base`` fails in ``eco``. That is how the ECO size is predicted (see `ECO
readiness`_).

The port budgets follow from the period, the external delay and the uncertainty. A port path has
no logic besides the reset AND of the ready and valid outputs, so what remains is for the wire to
the pin.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 16 32

   * - path
     - period
     - external
     - flip-flop
     - left for the wire (ps)
   * - ``ing_``, ``crd_`` inputs
     - 943
     - 380
     - setup 30
     - 943 - 380 - 28 - 30 = 505
   * - ``ing_``, ``crd_`` outputs
     - 943
     - 380
     - clock-to-output 50
     - 943 - 380 - 28 - 50 = 485
   * - ``axi_`` inputs
     - 943
     - 470
     - setup 30
     - 943 - 470 - 28 - 30 = 415
   * - ``axi_`` outputs
     - 943
     - 470
     - clock-to-output 50
     - 943 - 470 - 28 - 50 = 395
   * - ``ring_`` inputs and outputs
     - 10,000
     - 5,000
     - 30 or 50
     - about 4,900

OCV takes 5% of the clock insertion delay from each of these, some 10 to 15 ps for a tree of a
few hundred ps, so every port keeps several hundred ps. The check that binds at the ports is input
hold. The minimum input delay is 0 from the mean arrival and the port register is clocked at the
mean arrival, so each input path needs the register's hold time plus the uncertainty and OCV. About
320 inputs get that from a delay cell or from their wire, which is a small part of the
hold-buffer allowance.

The SRAM paths use the clock advance a of 50 to 60 ps from the clock tree section:

- Into a macro, the register launches at the mean arrival and the macro captures a earlier, which
  leaves 943 - a - 28 - 50 - 50 = 815 - a ps (755 to 765 ps) for the channel wire.
- Out of a macro, the macro launches a earlier and the read-data register captures at the mean
  arrival, which leaves 943 + a - 240 - 28 - 30 = 645 + a ps (695 to 705 ps).

The credit latency of the interface specification is a budget of the commit unit's credit
pipeline (DR-11). The bench asserts it at the dispatcher's capture edge for every slot, not at the
pin.

Flip-flop counts, the SLVT share (at most 28% of cells), the hold-buffer area (at most 10% of cell
area), utilization, skew and insertion delay are measured by the project's own scripts, and
sign-off judges the rest.

Parasitic estimates
~~~~~~~~~~~~~~~~~~~

Every stage before the final one times the design on estimated wires. Placement and the
clock-tree stage multiply each net's Steiner length by one resistance and capacitance per um for
signal nets and one for clock nets. The global route multiplies the length of each guide by its
layer's values and adds a via resistance at each layer change. These values are in
``flow/parasitics.tcl``, which ``flow/scripts/calibrate_rc.py`` (``make calibrate-rc``) fits to
the extraction of a routed run. The extraction itself is OpenRCX with the kit's rules, which have
one corner, so the same parasitics serve SS and FF.

The fit works on every net of the routed database:

- The extracted capacitance is fitted on the routed length per layer. Coupling capacitance is
  counted to ground.
- The extracted resistance is fitted on the routed length per layer plus a term for each pin. The
  detailed router uses about twice as many vias as the guides show, and the cuts where a long wire
  changes layer go into the layer values. The pin term (about 44 ohm, the via stack down to the
  pin) is left out of the table because it carries only that pin's load.
- The Steiner values divide the extracted totals by the Steiner length, clock nets apart.
- The via resistances are the kit's (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7),
  which the extraction also uses.

The current table is fitted to route-4 and was checked in run calibrate-1. Note that the resistance of a
layer includes the vias along its wires, so it is higher than the layer's sheet value.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - estimate
     - kit ohm/um
     - kit fF/um
     - table ohm/um
     - table fF/um
   * - M2
     - 46.2
     - 0.185
     - 39.0
     - 0.187
   * - M3
     - 36.3
     - 0.154
     - 48.2
     - 0.170
   * - M4
     - 20.3
     - 0.189
     - 25.4
     - 0.228
   * - M5
     - 19.3
     - 0.172
     - 23.0
     - 0.176
   * - M6
     - 11.9
     - 0.176
     - 12.9
     - 0.233
   * - M7
     - 12.5
     - 0.147
     - 17.6
     - 0.226
   * - Steiner, signal nets
     - 32.3
     - 0.173
     - 22.6
     - 0.222
   * - Steiner, clock nets
     - 19.3 (M5)
     - 0.172 (M5)
     - 22.3
     - 0.205

Repair margins
^^^^^^^^^^^^^^

The guides are not the final wires. The detailed router detours and changes layer, and a wire's
coupling depends on its neighbours, so even with the table the global route misjudges the worst
endpoints. We take the margin from route-4's
global-route database, timed on the table and on the extraction, over the 300 endpoints that are
worst in the extraction. The margin is the mean of (estimated slack - extracted slack) plus two
standard deviations, rounded up to 5 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - check
     - mean (ps)
     - deviation (ps)
     - margin (ps)
   * - setup at SS
     - 4.4
     - 11.9
     - 30
   * - hold at FF, register and port endpoints
     - 3.3
     - 6.0
     - 20
   * - hold at FF, SRAM inputs
     - 20.9
     - 12.2
     - 50

Repair on global-route estimates needs these margins. Hold at the SRAM inputs is a clock matter
rather than a wire one: the estimate puts the clock of the launching registers later, against the
SRAM's own clock driver, than the extraction does. A 50 ps margin cannot be given to every hold
endpoint, because some 30,000 endpoints have less than 45 ps of hold slack at FF on the estimate,
so that gap must be closed at the SRAM clock advance of the clock tree section.

The flow does not spend the whole margin before routing. The global route's repair works to 20 ps
of setup margin, the mean gap plus about one deviation, which leaves roughly one worst endpoint in
six for the repair after routing, and to 5 ps of hold margin over the constraint, the ``eco``
revision's uncertainty. The repair after routing works on the extraction itself, which has no
estimate gap, and takes what remains: setup, hold at the SRAM inputs and the transition of the
rerouted wires. Its own new nets are timed on estimates until they are routed, and on route-15
they cost 40 ps of setup once extracted (+15.5 ps on the repair's estimates, -24.7 ps on the
extraction of its routing). The final stage therefore reads that extraction and swaps the cells
on failing paths to faster threshold-voltage flavours of the same footprint, R to L and then L to
SL within the 28% SLVT share, which changes no wire; a cell with less than 10 ps of hold slack
keeps its flavour. On route-15's repaired database it took 49 cells from R to L and setup to
+14.1 ps (run route-15f).

.. _plan-throughput:

Throughput budget
-----------------

The target is one full meshlet (64 vertices, 128 triangles, all surviving, 16 bins) retired every
100 cycles, with AW and W always ready and write responses 64 cycles after the last beat
(Bodhran-MOW implementation requirements, Function item 6). Two units set the rate:

- Ingress takes 1 header cycle, 16 triangle beats at two cycles each and 64 vertex cycles, 97
  cycles a packet, with no idle cycle between packets.
- The W channel needs 1 header beat, 12 triangle beats, 64 vertex beats and 16 append beats, 93
  beats a meshlet. So W must run record, appends and next record with no idle cycle between them.

A full meshlet issues 17 or 18 bursts, far below the 64 that may be outstanding at this response
latency (DR-1). Compaction needs 32 cycles at ``TRI_PER_CYCLE`` = 4 and 64 at 2 or 3. We allow 8 cycles of
pipeline around it for the prefix sum, the remap table and the packing. Gather needs about 8 cycles
from a read request to the FIFO at the centre.

For a stream of full meshlets in order, cycle 0 is the cycle in which a meshlet's header is
accepted. The record header goes out on W as soon as the record is planned, and the triangle beats
once the slot's triangle buffer is ready. ``TRI_PER_CYCLE`` = 3 has the timeline of 2.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - event
     - ``TRI_PER_CYCLE`` = 4
     - ``TRI_PER_CYCLE`` = 2
   * - triangle beats accepted (odd cycles)
     - 1 to 31
     - 1 to 31
   * - vertex beats accepted
     - 33 to 96
     - 33 to 96
   * - next header accepted
     - 97
     - 97
   * - box and rectangle written
     - by 103
     - by 103
   * - slot complete, compaction starts
     - 104
     - 104
   * - record header on W
     - 145
     - 177
   * - gather starts the slot's reads
     - about 149
     - about 181
   * - triangle beats on W
     - 150 to 161
     - 182 to 193
   * - vertex beats on W
     - 162 to 225
     - 194 to 257
   * - append beats on W
     - 226 to 241
     - 258 to 273
   * - next record header on W
     - 242
     - 274
   * - credit leaves its flip-flop
     - 243
     - 275

W idles 4 cycles a meshlet, between the record header and its first triangle beat, so the block
retires one full meshlet every 97 cycles, limited by ingress. A slot is held from its header to
its credit for 243 cycles at ``TRI_PER_CYCLE`` = 4 and 275 at 2 or 3, so about three slots are in
use and the dispatcher never waits for a credit. The next slot's ingress writes the
other triangle bank, so compaction meets no bank conflict in this stream.

The tail cache is filled for a meshlet once the previous meshlet's appends have freed it, which is
5 cycles before its own record starts. A group of 16 bins needs at most 32 port cycles (16
write-backs and 16 fills), so the cache is full 50 cycles before the first append, and every
append hits.

When every slot is full and W sets the pace (the ``slots_full`` run), records follow each other
every 93 cycles:

- The buffer of slot n is released after its 12 triangle beats, 13 cycles into its record.
  Compaction of slot n+2 starts then and has until the first triangle beat of slot n+2, 174 cycles
  later, for at most 8 + 64 cycles and up to 32 cycles lost to ingress writes on the same bank.
  This is why compaction runs up to two slots ahead.
- Gather starts slot n+1's reads after slot n's last read, while slot n's appends go, and has 37
  cycles before slot n+1's first vertex beat is due.
- The tail fill for slot n+1 starts after slot n's last append and has 77 cycles before slot
  n+1's first append.

A small meshlet behind a full one shows why there are two triangle buffers (DR-3). Take full
meshlet F1, small meshlet M (4 vertices, 2 triangles, 1 bin, a record of 6 beats and 1 append) and
full meshlet F2, all complete and waiting, with cycle 0 at F1's record header. F1's buffer is
released at cycle 13 and M's record is on W at cycles 93 to 99, so F2's first triangle beat is due
at cycle 101.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - event
     - two buffers, 4
     - two buffers, 2
     - one buffer, 4
     - one buffer, 2
   * - compaction of F2 starts
     - 13
     - 13
     - 95
     - 95
   * - F2's triangle buffer ready
     - 53
     - 85
     - 135
     - 167
   * - idle W cycles before F2's triangles
     - 0
     - 0
     - 34
     - 66

With one buffer, compaction of F2 waits for M's triangle beat and W stands idle for 34 to 66
cycles behind every small meshlet. With two buffers F2 is compacted while F1's record streams. At
``TRI_PER_CYCLE`` = 2 a same-bank ingress write stream during that window can still take up to 32
of compaction's cycles and leave W idle for about 16 cycles once. The ``mixed`` run reports the
rate for this pattern, which has no target of its own.

The frame write-out is outside this budget. It reads the 256 tails and zeroes them over the one
tail SRAM port, with one tail an access, and then waits for the last write response. So a frame
end holds the next slot back for about 600 cycles at most, once a frame. The dispatcher also holds
the next frame back until the frame has been consumed or the buffers switched, so the block drains
at every frame end. The throughput figure is taken over full meshlets within one frame.

.. _plan-verification:

Verification
------------

A Python reference model writes the test cases with their expected AXI writes, credits and
register values into ``tests/cases/``. A self-checking SystemVerilog bench, written from the
interface specification by someone other than the RTL's author, drives them with random stalls on
every port and checks every write, credit and register read. Its runs are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - content
   * - ``workload``
     - full meshlets back to back with 64-cycle write responses, prints ``FIGURE
       cycles_per_meshlet N`` and gives the activity for power
   * - ``mixed``
     - full and small meshlets mixed, prints its rate
   * - ``slots_full``
     - every slot full before commit starts, prints its rate
   * - ``random``
     - random packets, slots, stalls and register accesses
   * - ``limits``
     - 1, 16, 17 and 256 bins, a 4-vertex meshlet over 16 bins, same-bin appends in consecutive
       cycles, full bin lists and parameter buffer, malformed packets, frame ends in every position;
       last, from a core reset each time, a full meshlet, 0 to 7 header-only packets and a
       one-triangle record, with its append written and with it dropped at a full bin list, AW and
       W always ready and B a cycle after each burst
   * - ``core_reset``
     - core reset alone in mid-traffic, with a packet and a ring access in the first cycle after
       it ends
   * - ``ring_reset``
     - ring reset alone in mid-access, with a ring access in the first cycle after it ends
   * - ``ring_access``
     - every register, access type and error case, busy answers and forwarding
   * - ``axi_error``
     - error responses mixed into traffic
   * - ``frame_edge``
     - the next frame complete in the other seven slots before the frame's last workgroup, with
       dirty and evicted tails at the frame end; frames kept until acknowledged or switched to other
       buffers; buffers at and across 2\ :sup:`37`
   * - ``reset_phase``
     - a core reset swept in 1 ns steps across a register read, and a ring reset swept across a
       register write, with words for other nodes on the ring. Every run also checks that the ring
       outputs change only at ``ring_clk`` edges.

The assertions check the credit latency at the dispatcher's capture edge, AXI ordering and the
4 KB rule, no handshake while a domain is in reset, bank and SRAM port exclusion, and tail-cache
forwarding. The bench also reads every append's entry as the tiler does and checks that it gives
the address of its record, and in ``frame_edge`` it fails any write over a frame that has not been
acknowledged. The ``TRI_PER_CYCLE`` value that the bench does not build is run by the project's own
parameter test. A scan shift simulation through every chain of the gate-level netlist, and a short
four-state simulation in which no control output is unknown after reset, are the project's own
scripts.

.. _plan-eco:

ECO readiness
-------------

The ECO is one Tcl script on the routed ``base`` database. It keeps the clock tree, and at most 3%
of the instances may be added, resized or moved (Bodhran-MOW implementation requirements,
Implementation item 12). The ``base`` design is built for it:

- SRAM input hold comes mostly from the clock advance (DR-9), and the rest from hold buffers
  placed by the repair after routing.
- Shift hold comes from the chain order after the clock tree (DR-10).
- The repairs of ``base`` work to the ``eco`` revision's margins: hold to 10 ps of uncertainty at
  FF, that is 5 ps above the ``base`` constraint, and transition to 110 ps on signal nets. The
  ``eco`` revision then finds little to mend, and its own changes stay small.
- The density near the SRAM pins and the port registers is capped (see the floorplan section).
- At ``base`` routing the flow counts the endpoints with less than 5 ps of hold slack and the nets
  over 110 ps of transition, in every mode and corner. That predicted ECO size must stay under 3%
  of the instances, or the ``base`` structure is changed.
