route-11: the upper tree rule on M6 and M7 only, clean-up rounds that keep clock drivers
=========================================================================================

The whole flow of commit 71dd9b5 from an empty build folder (``make route repair final gds
FLOW_BUILD=build/r12``; 8 threads, detailed routing 14). Against route-9 it changes two things,
both from route-9's record and the clock-only routes of ``clock-4.rst``:

- The upper tree rule (257 nets) takes double width and spacing on M6 and M7 only; M4 and M5 keep
  the default width, where route-9's rule left 231 rectangle-only violations.
- The clean-up rounds after the detailed route and after each repair round keep every cell that
  drives a clock net in place (``drives_clock_net``); route-9's rounds moved 34, 29 and 31 of them.

Synthesis, floorplan, grid and placement are route-9's files and give route-9's figures; the tree
stage's figures are route-9's too (the rule does not enter the placement estimates).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - stage
     - time
     - result
   * - synthesis, floorplan, grid
     - 54 + 13 + 45 s
     -
   * - placement
     - 481 s
     - setup -1.6 ps over 2 endpoints; ingress_pins 51.0%, axi_pins 67.5%, centre_column 51.7%,
       south_strip 66.2%
   * - clock tree
     - 1,052 s
     - setup at SS -26.4 ps over 135 endpoints, hold at FF -5.3 ps over 9, clock pins up to 73.8 ps,
       1,205 hold buffers, port registers within 31.0 ps of the mean; 5 trunk nets and 257 upper
       tree nets on their rules
   * - global route and repair
     - 1,665 s
     - no overflow (M6 at 48.0%, M4 58.9%); before the repair setup at SS -140.4 ps, hold at FF
       -39.0 ps; after it setup -6.8 ps over 7 endpoints (``u_regs.counter``, the tail cache),
       hold at FF +3.9 ps, 41 transition misses, clock pins up to 95.0 ps
   * - detailed route, search
     - 4,432 s (18.7 GB at most)
     - 63,563 violations after the first iteration, 2 after the 22nd to the 24th, none on a clock
       net (route-9: 235, 227 on clock nets)
   * - detailed route, clean-up
     - 5,447 s (20.9 GB)
     - three rounds: 2, 5 and 8 violations, all in one window of about 2 x 2 um (below)
   * - extraction of the routing
     -
     - setup at SS -17.3 ps over 25 endpoints, hold at FF -7.6 ps over 11, 50 transition misses,
       clock pins up to 92.5 ps, clk_core setup skew 218.0 ps (route-9: -126.5 ps, -86.3 ps, 88
       transition misses, 269 ps)

Detailed route
--------------

Violations by iteration of the search: 63,563, 16,962, 15,428, 2,126, 696, 437, 280, 233, 222, 222,
135, 128, 51, 28, 24, 23, 23, 18, 18, 5, 5, 2, 2, 2. None of the violations of the last iterations
is on a clock net; the rule on M6 and M7 routes as the clock-only route of ``clock-4.rst`` said.

The two left after the search, and the eight left after the clean-up rounds, all lie between x =
118.6 and 120.3 um and y = 39.4 and 41.6 um: at the south-east corner of the second vertex SRAM
(``g_vslot[2].u_vslot.u_sram.u_macro``, x 85.58 to 118.83 um, y from 40.37 um), where a column of
read-data cells of ``g_vslot[2]`` and ``g_vslot[3]`` (AO222x2 at x = 119.99 um, one per row from
y = 39.69 um) meets the SRAM's edge. The shorts are between read-data nets of the two slots on M6
over the SRAM's edge and on M2, and between cell nets and the supply rails on M3 at x = 120.2 to
120.3 um (``build/r12/reports/drt_violations.rpt``)::

  violation type: Short
    srcs: net:g_vslot\[2\].u_vslot.rd_data\[18\] net:g_vslot\[2\].u_vslot.rd_data\[28\]
    bbox = (118.8370, 41.2800) - (118.9060, 41.3120) on Layer M6
  violation type: Short
    srcs: net:_052329_ net:VDD
    bbox = (120.3270, 39.6730) - (120.3300, 39.7070) on Layer M3

Each round padded one cell there (``_106159_``, then ``_106150_`` twice), rerouted 9 to 11 named
nets and 18 to 93 nets ending inside a pin, and left more than it found (2, 2, 5, then 8). The
rounds do not reach this kind of spot: the crowding is of wires at a macro corner, not of two
cells' pins. The cause to fix is the placement of that column against the SRAM's corner.

Sign-off of the routing before the repair
-----------------------------------------

The repair after routing (``make repair``) started on route-11's routing at once. To read the
routing as sign-off reads it while the repair ran, ``build/r12/6_route.odb`` went through the
final stage and GDS into ``build/r12u`` (``final.tcl`` and ``gds.py`` called directly, four
threads, since the make stamps name their build folder), and sign-off's physical and timing
groups ran on it::

  signoff run signoff/bodhran_mow.toml -D build=build/r12u -j 4 --only layout,decks,timing \
    --out build/signoff/r12u

This is no sign-off (``--only``), and the repair is not in it. The output with the pending rows'
texts cut, and the routing check's list, are in ``route-11/signoff_unrepaired.txt``; the layout
picture of that final database is ``route-11/layout_unrepaired.png``. Sign-off's timing equals the
flow's extraction of the same routing to 0.1 ps:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - check
     - result
   * - slack
     - setup at SS -17.3 ps, 58 endpoints (``u_commit.append_room`` into ``u_commit.u_append``);
       hold at FF -7.6 ps, 11 endpoints (``g_vslot[0].u_vslot.wr_data[17]`` into the other slots'
       ``request_data``), in both modes
   * - electrical
     - 50 pins over 150 ps at SS, worst ``_128921_/B1`` 201.3 ps and ``sram_clock_gate_4/CLK``
       182.7 ps; 25 at FF, ``gate_copy_299/SE`` 184.5 ps
   * - clocks
     - one of 887 port registers (``u_compact.g_buffer[1].u_buffer.g_beat[6].beat_q[100]``) 62.2 ps
       after the mean arrival at SS against 47.15 ps; the other items pass, clock-pin transition at
       TT among them
   * - routing, LVS
     - one short on M6 and two M3 spacing pairs to VSS at the SRAM corner above; four M5 spacing
       pairs between clock trunk nets (``net54581`` to ``net54583``, on ``clock_trunk_rule``, double
       width on M5) and signal nets, at x = 63 and 117 um, which the router did not report
   * - drc
     - two ``M5.W.3`` at (57.52, 21.49) um and two ``M6.W.3`` at (403.85, 17.23) um: the kit's deck
       forbids M5 and M6 widths of an even multiple of the minimum across the layer's direction,
       which a double-width rule wire meets where it turns (``M5.W.3 : M5 horizontal width may not
       be an even integer multiple of its minimum width``)
   * - ir, power, grid, placement, macros, corners, parasitics, sdc, constrained, exceptions
     - pass; power 84.0 mW

The double width of both clock rules is the cause of the DRC misses and of the M5 spacing pairs:
the deck rejects even multiples of the minimum width, and the router spaces signal nets from the
wide wires by less than the deck asks. Route-8r's trunk rule, also double width on M5 to M7,
passed DRC; why none of its shapes met the width rule was not read.

Repair after routing
--------------------

The clock round repaired 25 nets and rerouted them with the 262 nets on a rule; its detailed route
reached 2 violations, again at the SRAM corner, and its clean-up rounds went to 5 and then to more.
Its clean-up rounds went 2, 5 and then more, at the same corner; the run was stopped there, in the
first round's clean-up, at the end of the session. The repair, the final stage of a repaired
database and its sign-off are not in this run.

Next changes
------------

- Clock rules at a width that is not an even multiple of the minimum (1.5 or 3 times) on every
  layer they name, or at default width with double spacing; the clock-only route of
  ``clock-4.rst`` judges the router's side in minutes, and the deck's side needs a final database.
- The corner of the second vertex SRAM: keep the read-data cells off the first rows beside the
  macro's pin edge (a wider halo on the pin side, or a placement blockage at the corner), so that
  the 256 read-data pins at 48 nm pitch have room to leave the macro.
- The clean-up rounds gave nothing here in 1.5 hours. The flow now stops the rounds once a round
  does not lower the count (``route_cleanup_rounds`` in ``route_wires.tcl``, committed with this
  record); no run has used it yet.
