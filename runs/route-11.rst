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
