route-13: clock rule spacing on M6 and M7, scan chains in eight segments; stopped in the search
===============================================================================================

The flow of commit fa47bcd on route-12's placement (``build/r15``: the synthesis, floorplan, grid
and placement files of ``build/r14`` copied, since none of their inputs changed; ``make route repair
final gds FLOW_BUILD=build/r15``, 8 threads, detailed routing 14). Against route-12 it changes two
things in the tree stage:

- The upper tree rule (``clock_upper_rule``) takes its double spacing on M6 and M7 only and the
  trunk rule (``clock_trunk_rule``) on M5 to M7, both at the default width. Route-12 spaced both on
  M4 to M7, and its detailed route converged far more slowly than route-11's, whose rules left M4
  (and for the upper levels M5) at the default.
- The scan reorder cuts each domain's order into eight segments a chain and deals them to the
  chains in turn (``flow/scripts/scan_reorder.tcl``), so that every chain starts in the west eighth
  of the die, near the ``scan_in`` pins on the west edge. Route-12 cut once per chain, and its
  global route read setup at SS -76.8 ps from ``scan_in[9]`` to a chain head 60% of the way east.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - stage
     - time
     - result
   * - clock tree
     - 1,233 s
     - setup at SS -57.6 ps over 63 endpoints, hold at FF -3.4 ps over 2, clock pins up to
       73.9 ps, port registers within 45.3 ps of the mean (157 moved), the same as route-12; 5 trunk
       nets and 246 upper tree nets on their rules (``route-13/cts_metrics.rpt``); chains of 1,353
       and 1,354 flip-flops (134 on chain 15), 19,004 of 20,421 chain links share a leaf net
       (route-12: 19,105)
   * - global route and repair
     - 2,658 s
     - no overflow, 37.63% of the routing resource used (route-12 37.38%, route-11 35.12%); before
       the repair setup at SS -163.4 ps, hold at FF -54.6 ps over 495 endpoints (vertex slot to
       vertex slot request data) (``route-13/grt_before_repair_metrics.rpt``); after it setup
       -34.4 ps over 117 endpoints (``axi_wready`` into the AXI write-data registers' enables), hold
       at FF -1.1 ps over 2, 131 transition misses, clock pins up to 121.9 ps, 707 hold buffers
       (route-12: 226) (``route-13/grt_metrics.rpt``)
   * - detailed route, search
     - stopped after about 60 minutes
     - violations by iteration: 80,232, 27,128, 24,447, 6,279, 3,794, 2,428, 2,015 (route-12:
       81,848, 26,817, 24,193, 5,962, 3,562, 2,414, 1,680; route-11: 63,563, 16,962, 15,428, 2,126,
       696, 437, 280); stopped in the 8th iteration once the cause below was found

Scan inputs
-----------

On placement estimates at SS (``route-13/scan_in_slack.txt``, written by
``route-13/scan_in_slack.tcl`` from each run's global-route database), the worst path from a
``scan_in`` port to its chain's first flip-flop went from -20.0 ps (``scan_in[14]``, route-12) to
+57.4 ps (``scan_in[11]``); no ``scan_in`` path is among the three worst of route-13's global route.
The extracted slack is not known, since no route finished.

Detailed route
--------------

The rules' spacing on M4 and M5 is not what slowed route-12's search: without it the search ran the
same course (6,279 violations after four iterations against route-12's 5,962 and route-11's
2,126). The M4 metal spacing count after the first iteration fell (1,665 against 2,449), but the
total did not. The wire after the first iteration was 1,162,725 um (route-12 1,140,894 um,
route-11 1,074,632 um).

The difference lies before the tree. Route-12's global placement ended with a routability
inflation of 16.36% of the cell area and a weighted congestion of 1.2477, route-11's with 12.24%
and 1.2150, and its detailed placement with 925,856 um of wire against 905,404 um. A placement of
the same commit with the pin-side clearance left out (``build/p16``: ``pin_clearance_masters``
empty in a copy of the floorplan settings outside the repository, ``make place``) matched
route-11's global placement exactly (12.24%, 1.2150) and ended at 909,004 um. The clearance is a
hard placement blockage made in the floorplan, so global placement counted it, and its
routability passes spread the cells. The search was stopped and the clearance moved to after
global placement (commit 6b4d523), where only legalization and the later stages see it.

Not done
--------

No routed database, extraction, repair, sign-off. The global-route database
(``build/r15/6_grt.odb``) is kept.

Next changes
------------

Route-14: the clearance after global placement, with this run's rules and scan order. The
global-route repair put in 707 hold buffers (route-12 226, route-11 1,389) for more hold misses
before the repair than route-12's (495 endpoints at FF, worst -54.6 ps between vertex slots,
against 150 and -27.1 ps); why they moved between these two runs is not read from the paths.
