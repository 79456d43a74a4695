.. _integration:

Bodhran-MOW integration notes
=============================

Bodhran-MOW is one flat hard block, ``bodhran_mow``, with 13 SRAM macros, and the GPU places two
of them, one per shader cluster. Each sits between its shader cluster to the north and the tiler
to the south, takes workgroups on the north edge, writes records over AXI on the south edge, and
is configured over the register ring on the west edge. These notes give what the tiler and
top-level owners need to place, supply, clock, reset and time it. What is seen at the ports is
specified in the :ref:`interface specification <interface>` and the :ref:`ring map <ring-map>`.

These notes describe run route-19, a build of commit 3781964 from synthesis to GDS in both
revisions. Neither revision is signed off: the base (5 ps of hold uncertainty, 150 ps transition) is
open on 8 pins over 150 ps, and the eco fails setup by 0.06 ps and hold by 0.1 ps at one endpoint
each and has 91 pins over 110 ps. The hand-off views of both revisions were written from route-19
and pass the project's hand-off check. Each measured
figure below names its run, and the figures are collected in `Figures`_.

Outline and orientation
-----------------------

The die is 441.342 x 88.290 um with its long axis east-west. The core is 439.182 x 86.130 um,
1.08 um inside the die on every side, and the rows, taps and cells stay in the core. The outline is
frozen (Bodhran-MOW plan, :ref:`plan-floorplan`), so it is the same in both revisions.

The block is built and checked in R0 only, with the ``ing_`` pins facing the shader cluster. A
mirrored instance (MY) puts the west pins on the east edge, and its timing and IR drop were not
analysed.

The pins are on M5 on the north and south edges and on M4 on the west edge. The floorplan script
places them inside fixed spans, and their exact positions in a release are given in the Bodhran-MOW
pin order table that goes out with the views.

.. list-table::
   :header-rows: 1
   :widths: 10 8 56 26

   * - edge
     - pins
     - ports
     - allowed span (um)
   * - north
     - 266
     - ``ing_valid``, ``ing_ready``, ``ing_data``, ``ing_slot``, ``ing_last``, ``crd_valid``,
       ``crd_slot``
     - x = 171.1 to 261.9
   * - south
     - 365
     - the AXI AW, W and B channels
     - x = 186.7 to 254.7
   * - west
     - 144
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_id``, ``ring_in_*``, ``ring_out_*``,
       ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - y = 2.1 to 39.4

The span that the pins take in a build is in `Figures`_.

The LEF abstract blocks M1 to M8 over the whole outline, leaving the pins open at the edges, so the
top may route over the block on M9 only. Signals inside the block use M1 to M7, and M8 holds the
supply straps. The block needs no keep-out outside its outline. The vertex SRAMs and their
channels fill the north half of the block except the centre column (x = 170.1 to 271.3 um), so the
north pins are confined to the column.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``. Its pins are its M8 straps, which run
east-west over the full core width (x = 1.08 to 440.26 um):

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 14 48

   * - net
     - layer
     - width (um)
     - pitch (um)
     - strap centres (um)
   * - ``VSS``
     - M8
     - 1.6
     - 8.0
     - y = 3.08 + 8k, k = 0 to 10
   * - ``VDD``
     - M8
     - 1.6
     - 8.0
     - y = 6.28 + 8k, k = 0 to 10

The top joins the grid with vertical M9 straps and V8 vias onto every M8 strap along the block.
Inside, M7 straps at 5.4 um pitch and M5 at 5.4 um (2.7 um over the triangle and tail SRAMs) take
the current down to the rails and to the SRAMs' M4 stripes (Bodhran-MOW plan,
:ref:`plan-power-grid`).

Sign-off takes the static drop from ideal supplies at the M8 pins, so the drop of the top's grid
down to those pins adds to the block's own. The block's limit is 3% a rail, 18.9 mV at SS
(0.63 V). The load that sign-off takes, and that the top's grid must carry, is the workload's
power at SS with every SRAM drawing 3 mW more (see `Figures`_). The five macros at the top of the
centre column (x = 170 to 271 um, y = 40 to 87 um) are the densest load on the die.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 62

   * - port
     - clock
     - period
     - notes
   * - ``clk``
     - ``clk_core``
     - 0.943 ns
     - every unit but the ring node. 10 ns in scan shift.
   * - ``ring_clk``
     - ``clk_ring``
     - 10 ns
     - the ring node and its side of the crossing, asynchronous to ``clk``. 10 ns in scan shift.

Both clock pins are on the west edge. The ``clk`` tree runs a buffered trunk from the pin to the
middle of the core and balances one tree from there, so the insertion delay from the pin is about
the same over the whole block (Bodhran-MOW plan, :ref:`plan-clock-tree`). The plan's target is at
most 450 ps at SS to every ``clk_core`` flip-flop, with 60 ps of skew; route-19 reaches 474.8 ps
with 90.0 ps of skew. The delays at each corner are in `Figures`_.

The port budgets below count from the mean clock arrival at the block's own registers, not from
the ``clk`` pin. The plan holds the port registers within 30 ps of that mean, and sign-off allows
47 ps. The top's tree must therefore reach the ``clk`` pin earlier than the neighbouring
registers of the shader cluster and the tiler by the block's mean insertion delay at each corner.
It must also allow for OCV on that delay, which is unshared with the neighbours. At 5% on the mean
of 426.9 ps at SS (route-19) it costs a port path about 21 ps at SS.

The ``ring_clk`` tree serves only the west end; its insertion delay at each corner is in
`Figures`_.
The ring ports have 5 ns budgets against the 10 ns period.

Port budgets
------------

The budgets are the external delays of the constraints, from the mean arrival of the clock named.
Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs see 5 fF. The minimum external delay is 0
on every port, and hold at the ports is met inside the block on that basis. A neighbour clocked
earlier than the block's mean arrival must cover the difference with its own clock-to-output and
wire delay.

.. list-table::
   :header-rows: 1
   :widths: 44 16 20 20

   * - ports
     - clock
     - functional (ps)
     - scan shift (ps)
   * - ``ing_valid``, ``ing_data``, ``ing_slot``, ``ing_last`` (in), ``ing_ready``, ``crd_valid``,
       ``crd_slot`` (out)
     - ``clk_core``
     - 380
     - 5,000
   * - ``axi_*``, in and out
     - ``clk_core``
     - 470
     - 5,000
   * - ``ring_in_*``, ``ring_id`` (in), ``ring_out_*`` (out)
     - ``clk_ring``
     - 5,000
     - 5,000
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk_core``
     - 470
     - 5,000
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_ring``
     - 5,000
     - 5,000
   * - ``scan_en``, ``scan_mode``
     - both
     - held at 0
     - 5,000
   * - ``rst_n``, ``ring_rst_n``
     - none
     - 943 to the synchronizer, no hold
     - held at 1

In functional mode ``scan_en`` and ``scan_mode`` must be tied to 0, and ``scan_out`` is then low.
Every output comes from a flip-flop next to its pin. The ready and valid outputs of the core
domain pass one AND with the synchronized reset after it, and nothing else lies between a
flip-flop and a pin. The signal transition limit is 150 ps in ``base`` and 110 ps in ``eco``, and
clock nets are held to 110 ps in both.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is asserted for at least
4 ``ring_clk`` cycles with both clocks running, and they can be asserted together or alone
(Bodhran-MOW interface specification, :ref:`interface-resets`). Each goes through its own
two-flop synchronizer, so the release takes two edges of the domain's clock. During scan shift
both must be held high.

Core domain:

- ``ing_ready``, ``crd_valid``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` fall as soon as
  ``rst_n`` is asserted, without waiting for a clock edge, and stay low until the release.
- The shader cluster's dispatcher and the AXI slave port must be reset by the same ``rst_n``.
  After the reset every slot is free and the dispatcher holds all 8 credits. No credit is sent
  for the reset.
- A packet in progress is lost, and an AXI transfer cut by the reset is not resumed. No write
  response for an earlier write may arrive afterwards.
- Within 4 cycles after ``rst_n`` rises, ``ing_ready`` and ``axi_bready`` are high. A packet can be
  offered in the first cycle after the release and is taken when ``ing_ready`` rises.
- The ring node answers every request with an error while the core is in reset and until at most 4
  ring cycles after ``rst_n`` rises. The registers return to their reset values.

Ring domain:

- The node works normally through the second rising edge of ``ring_clk`` after ``ring_rst_n``
  falls, and takes and forwards nothing from the third, at which ``ring_out_valid`` falls. Words on
  ``ring_in`` are lost until the node works again.
- An access in flight is abandoned and its response is lost, so the ring master times out. The core
  side may still have applied a write.
- Within 4 ring cycles after ``ring_rst_n`` rises the node takes and forwards words again.
- The core domain and its traffic are not affected.

Register ring
-------------

Each block is one node of the daisy-chained register ring, in the ``clk_ring`` domain. The top
connects the previous node's ``ring_out_valid`` and ``ring_out_data[49:0]`` to ``ring_in_valid``
and ``ring_in_data``, and this node's ``ring_out`` to the next node. The ring has no
back-pressure, and a word for another node leaves one ring cycle after it arrives.

``ring_id[3:0]`` is a static strap with the node's number, and it must be tied to a constant that
no other node on the ring uses. Two Bodhran-MOW instances on one ring therefore get different
numbers. The word format, the answers and the register map are in the interface specification
(:ref:`interface-ring`) and the :ref:`ring map <ring-map>`.

Revisions
---------

Both revisions are delivered and come from one build:

- ``base`` is held to the old rules, with 5 ps of hold uncertainty and a 150 ps transition limit.
- ``eco`` is a Tcl script run on the routed ``base`` database, which mends hold and transition to
  meet 10 ps of hold uncertainty and a 110 ps transition limit. The clock tree is frozen,
  and at most 3% of the instances may be added, resized or moved (Bodhran-MOW implementation
  requirements, Implementation item 12).

The outline, the pins, the supply grid and the clock tree come from ``base`` in both revisions,
so the top's floorplan, grid and clock tree serve either one. The netlist, parasitics, timing
models and GDS differ. The ``eco`` build writes the same file names as ``base`` into its own
folder, ``build/flow/eco``.

Hand-off views
--------------

``make handoff`` writes the views of each revision from its finished build into
``build/flow/handoff/base`` and ``build/flow/handoff/eco``, with the same file names in both:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``bodhran_mow.gds``
     - layout, with fill
   * - ``bodhran_mow.lef``
     - abstract with the outline, pins and supply straps, M1 to M8 blocked
   * - ``bodhran_mow_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models at SS, TT and FF
   * - ``bodhran_mow.v``
     - final netlist, scan included
   * - ``bodhran_mow.spef``
     - parasitics of the final database. The kit has one extraction corner, so the one file
       serves every corner.
   * - ``bodhran_mow_func.sdc``, ``bodhran_mow_shift.sdc``
     - constraints of each mode
   * - ``pin_order.csv``
     - the Bodhran-MOW pin order table
   * - ``ring-map.rst``
     - the ring map

The ring map is checked against the RTL by the testbench, whose ``ring_access`` run takes every
address, access type and reset value from the map. In route-19's final netlist the scan chains are
15 ``clk_core`` chains, 14 of 1,388 flip-flops and one of 1,386, and one ``clk_ring`` chain of 134;
the project's scan flush test shifts every one of them. The chain order of a build is written to
``build/flow/reports/scan_chains.rpt``, which is not among the views.

Figures
-------

The section below is written by ``make integration-figures`` (``flow/scripts/integration_figures.py``
with ``flow/scripts/integration_corner.tcl``) and is not edited by hand.

.. BEGIN FIGURES written by flow/scripts/integration_figures.py (make integration-figures)

Generated from run route-21 (commit 2c21c0a): each revision's final database
with its extraction, timed at each corner in a session of its own, and each revision's
sign-off. Insertion delays are the arrival of the rising edge at the clock pins from the
block's clock pin, midway between early and late, in ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base, route-21
     - eco, route-21
   * - ``clk_core`` insertion, flip-flops, SS
     - 384.5 to 468.6, mean 425.1
     - 384.8 to 473.5, mean 427.6
   * - ``clk_core`` insertion, flip-flops, TT
     - 282.6 to 353.2, mean 317.9
     - 282.8 to 357.8, mean 320.1
   * - ``clk_core`` insertion, flip-flops, FF
     - 225.7 to 289.7, mean 258.3
     - 225.8 to 294.3, mean 260.4
   * - ``clk_core`` insertion, SRAM clock pins, SS
     - 344.0 to 416.3, mean 380.5
     - 345.8 to 420.5, mean 383.5
   * - ``clk_core`` insertion, SRAM clock pins, TT
     - 252.9 to 313.1, mean 283.5
     - 254.2 to 316.8, mean 286.1
   * - ``clk_core`` insertion, SRAM clock pins, FF
     - 202.1 to 255.0, mean 229.2
     - 203.2 to 258.4, mean 231.6
   * - ``clk_ring`` insertion, flip-flops, SS
     - 67.7 to 75.6, mean 73.0
     - 67.8 to 75.7, mean 73.1
   * - ``clk_ring`` insertion, flip-flops, TT
     - 47.9 to 56.2, mean 53.5
     - 48.0 to 56.2, mean 53.6
   * - ``clk_ring`` insertion, flip-flops, FF
     - 37.2 to 46.0, mean 43.2
     - 37.3 to 46.0, mean 43.2
   * - worst input port setup slack, SS, ps
     - 29.8 (``axi_awready``)
     - 7.0 (``axi_awready``)
   * - worst output port setup slack, SS, ps
     - 63.2 (``axi_wvalid``)
     - 64.8 (``axi_wvalid``)
   * - worst input port hold slack, FF, ps
     - 7.2 (``scan_in[8]``)
     - 5.8 (``ing_data[66]``)
   * - worst output port hold slack, FF, ps
     - 50.2 (``ring_out_data[40]``)
     - 45.2 (``ring_out_data[40]``)

Signal pins placed on each edge, base revision of route-21 (the eco keeps them):

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - edge
     - pins
     - used (um)
   * - north
     - 266
     - x = 171.2 to 261.7
   * - south
     - 365
     - x = 186.8 to 254.6
   * - west
     - 144
     - y = 25.6 to 39.3

Sign-off of each revision of route-21 (its power is the workload at SS with every SRAM at
3 mW more, the load of the IR analysis):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - revision
     - verdict
     - power (mW)
     - static IR drop
   * - base, route-21
     - PASS
     - 85.4
     - pass: drop/VDD: 1.2537 % (at most 3), 7.9 mV at g_tbank[1].u_tbank.u_sram_low.u_macro (253.542, 51.216); drop/VSS: 1.3229 % (at most 3), 8.33 mV at g_tbank[0].u_tbank.u_sram_low.u_macro (203.16, 50.832)
   * - eco, route-21
     - FAIL
     - 85.5
     - pass: drop/VDD: 1.2537 % (at most 3), 7.9 mV at g_tbank[1].u_tbank.u_sram_low.u_macro (253.542, 51.216); drop/VSS: 1.3229 % (at most 3), 8.33 mV at g_tbank[0].u_tbank.u_sram_low.u_macro (203.16, 50.832)

.. END FIGURES

Not checked
-----------

- Flat timing of the block with the top, its clock tree and its neighbours. The block is timed
  alone against the budgets above.
- The timing models against the layout. The Liberty files are written from the final database and
  were not compared with a timing of the database in the top's context.
- LVS through the platform's own flow, which has no LVS deck for ASAP7 as installed (its ``lvs``
  target writes "LVS not supported on this platform"). LVS was run by sign-off only, which on ASAP7
  traces the GDS's metal and vias to the cells' pins and extracts no device (route-19: pass in
  the base and in the eco).
- A mirrored placement of the block, and the IR drop with the top's grid above it.
- That the ``eco`` views keep the supply straps of ``base``. Sign-off's frozen check of the
  ``eco`` revision compares its ports, pins, pin order, outline, logic and clock tree with the
  base's final database (route-19: pass); the straps are not among them.
