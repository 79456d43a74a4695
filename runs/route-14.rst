route-14: the release run of commit 352d40b (``make signoff`` from a clean checkout)
====================================================================================

``make signoff`` in a fresh clone of commit 352d40b with an empty build folder (``build/flow``; 8
threads, detailed routing 14): the flow to GDS, then the project's own checks, sign-off of the
base, the eco revision, its sign-off and the hand-off views. Against route-13 it makes the
pin-side clearance after global placement (commit 6b4d523), so that global placement does not
count it; the clock rules' spacing stays on M6 and M7 (trunk M5 to M7) and the scan chains keep
their eight segments.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - stage
     - time
     - result
   * - placement
     - about 500 s
     - global placement as route-11's (routability inflation 12.24%, weighted congestion 1.2150);
       909,951 um of wire after detailed placement (route-12: 925,856 um); setup -1.6 ps over 2
       endpoints; the eight pin-side clearances made after global placement; vertex channels 34.6 to
       39.1%, axi_pins 67.5%, centre_column 51.7%, south_strip 66.3% (``route-14/place_regions.rpt``)
   * - clock tree
     - 915 s
     - setup at SS -27.5 ps over 149 endpoints, hold at FF -3.5 ps over 3, clock pins up to
       73.8 ps, port registers within 32.1 ps of the mean (none moved), 1,365 hold buffers; 5 trunk
       and 255 upper tree nets on their rules; 18,938 of 20,421 chain links share a leaf net
       (``route-14/cts_metrics.rpt``)
   * - global route and repair
     - 1,172 s
     - no overflow (35.75% of the resource used; route-11 35.12%); before the repair setup at SS
       -89.0 ps, hold at FF -24.7 ps; after it setup +6.6 ps and hold at FF +5.0 ps with no failing
       endpoint, 68 transition misses, clock pins up to 84.9 ps, 1,129 hold buffers
       (``route-14/grt_metrics.rpt``)
   * - detailed route, search
     - 5,663 s
     - violations by iteration: 67,372, 18,884, 17,362, 2,866, 1,349, 1,100, 889, 680, 402, 323,
       192, 91 after twelve (route-11: 128; route-12: 488), then 76, 73, 69, 66, 64, 67, 61, 55, 54,
       54, 25, 24; 16 in the report (``route-14/drt_violations_search.rpt``); 1,093,867 um of wire
       (route-11 1,073,923)
   * - detailed route, clean-up rounds
     - round 1 about 45 minutes
     - round 1: 3 cells padded, 32 named nets and 81 nets ending in a pin rerouted; 1,188 violations
       after its first iteration, 48 to 54 in the middle, 11 at its end; round 2 left 15, so the
       rounds stopped there and the flow went on with 15 (this commit's flow)
   * - extraction of the routing
     - 
     - setup at SS -14.5 ps over 12 endpoints (``u_regs.access_data[1]`` to itself), hold at FF
       -7.2 ps over 22 (worst ``scan_in[8]`` to its chain's first flip-flop, now near the pin),
       47 transition misses, clock pins up to 78.3 ps (``route-14/route_extracted_metrics.rpt``;
       route-11 before its repair: -17.3 and -7.6 ps)
   * - repair, clock round
     - running at the end of the session
     - 1 leaf driver raised, 5 gate copies at their largest size; port registers: no clock buffer
       added, worst offset from the mean 57.9 ps before and after (sign-off allows 47.15): the round
       only puts clock buffers before early registers and takes one back when it makes the offset
       worse, so this register is either late or was made worse; the
       round's detailed route of its 259 rule nets and 24 others left 4 violations after 2,056 s

Detailed route
--------------

Fourteen of the sixteen violations after the search lie in one window, x = 320.0 to 323.4 um and
y = 39.1 to 43.2 um: the south end of the pin edge of the sixth vertex SRAM
(``g_vslot[5].u_vslot.u_sram.u_macro``, x 322.51 to 355.76 um, y from 40.37 um, pins on its west
edge from y = 40.42 um). They are shorts and spacing pairs between that slot's read-data nets on
M4 (at the pins) and M6 (over the macro's edge), between them and read-data nets of slots 6 and 7,
whose SRAMs stand east of it and whose read data pass west below the SRAM row, and two M3 spacing
pairs to the rails. Route-11's last violations lay at the mirror image of this spot, the south end
of the third vertex SRAM's pin edge (x = 118.6 to 120.3 um, where the data of slots 2 and 3 meet).
The pin-side clearance keeps cells out of x = 319.85 to 321.35 um there, and the first clean-up
round found one cell beside the window to pad (``_104055_`` at x = 319.4 um); the crowding is of
wires: the read pins at the bottom of the edge
escape into the same tracks that the neighbouring slots' read data take past the corner.

The clean-up rounds keep the routing of the last round they run. On route-11 that kept 8 violations
where the search had left 2; the flow now keeps the search's routing when the rounds end worse
(commit 87112a9, after this run started, so route-14 does not have it).

Tried on the way
----------------

A global-route capacity cut of half on M2 to M6 over 6.5 x 6 um at the south end of each vertex
SRAM's pin edge (``set_global_routing_region_adjustment``, commit aa105d2), run on this run's
tree-stage database (``build/r17``), made the router's first congestion report read 5,478,406 of
resource on M2 (633,271 without it), 5,239,060 on M3 and 2,298,047 on M4, with no overflow. The
command did not cut capacity where asked but changed the whole layers' counts, so the run was
stopped after its global route and the change taken back (commit 93b755a).

Next changes
------------

- The SRAM corners. The nets at the sixth SRAM's corner run from the SRAMs of slots 6 and 7
  (x = 355.8 and 407.0 um) to select cells at x = 319.4 um, in the channel of slots 4 and 5, and
  from slot 5's SRAM to select cells at x = 391.7 um, in the channel of slots 6 and 7: the gather
  unit's first read stage took all four slots of a side, and placement split its select cells
  between the two channels, so the two pairs' read data crossed each other's channel mouths. The
  stage is now one per SRAM pair (RTL change after freeze, ``rtl/mow_gather.sv``), so each
  channel selects its own pair and only the pair's registered result leaves it. To be judged on a
  search's report at its fourth and eighth iterations, which the flow now writes (commit
  43bd709).
- The clean-up rounds fall back to the search's routing when they end worse (commit 87112a9).
