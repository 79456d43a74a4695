route-15: the read stage per SRAM pair; release run of commit 0dcb7c2
=====================================================================

``make signoff`` in a fresh clone of commit 0dcb7c2 with an empty build folder (``build/flow``; 8
threads, detailed routing 14). Against route-14 it changes the RTL after freeze: the gather unit's
first read stage is one per SRAM pair, in the pair's channel (``rtl/mow_gather.sv``), so that the
read data of the two pairs of a side no longer cross each other's channel mouths, where route-14's
detailed search left 14 of its 16 violations. The flow also has the clean-up rounds' fallback to
the search's routing (commit 87112a9) and the search's report every fourth iteration (commit
43bd709).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - stage
     - time
     - result
   * - placement
     - 461 s
     - setup +3.5 ps, no failing endpoint; 838,125 um of wire after detailed placement (route-14:
       909,951 um); weighted congestion 1.1620 at the end of global placement (route-14: 1.2150);
       vertex channels 40.0 to 42.6%, axi_pins 67.2%, south_strip 66.0%
       (``route-15/place_regions.rpt``); chains of 1,387 and 1,388 flip-flops
   * - clock tree
     - 879 s
     - setup at SS -14.3 ps over 72 endpoints, hold at FF -7.8 ps over 3, clock pins up to
       77.6 ps, port registers within 38.4 ps of the mean, 1,242 hold buffers; 19,473 of 20,935
       chain links share a leaf net (``route-15/cts_metrics.rpt``)
   * - global route and repair
     - 1,257 s
     - no overflow, 32.91% of the resource used (route-14: 35.75%), 1,185,014 um (route-14:
       1,276,609 um); setup at SS +19.8 ps and hold at FF +5.0 ps with no failing endpoint, 5
       transition misses (route-14: 68), clock pins up to 88.9 ps, 814 hold buffers
       (``route-15/grt_metrics.rpt``)
   * - detailed route
     - started at the end of the session
     - cut by the end of the session
