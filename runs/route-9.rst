route-9: pins spread over the port rows and a rule on the upper tree nets
========================================================================

Route-9 is the whole flow of commit 97643ed from an empty build folder (``make gds
FLOW_BUILD=build/r10``, 8 threads, 14 for the detailed router). It carries two changes made from
route-8t and eco-2:

- **Pins.** The floorplan places the north pins (266) and the south AXI pins (365) evenly over
  their port rows on M5 tracks, in name order, instead of letting the pin placer pack them. On
  route-8 the north pins filled 26 um of their 91 um row, and the ingress input registers' hold
  buffers crowded beside them, where every repair route after routing stalled (route-8t, eco-2).
- **Upper tree rule.** Every clock net that a tree buffer or ``clock_trunk`` drives into tree
  buffers or gate copies takes double width and spacing on M4 to M7 (``clock_upper_rule``, 257
  nets), for route-8r's 225 ps net into the branch buffers (``clock-3.rst``).

The run was started once in an earlier session and ended by a machine restart during its detailed
route; the figures here are all from the second start, which repeated the first's placement, tree
and global-route figures to the tenth of a picosecond. The run was stopped after the detailed
route and its extraction, during the repair's clock round: its routing is not clean (below), so
the repair, the final stage and sign-off were not run.

Figures by stage
----------------

Copies of the stage reports are in ``route-9/`` (``cts_metrics.rpt``, ``grt_metrics.rpt``,
``route_extracted_metrics.rpt``, ``route_extracted_clock.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 22 13 65

   * - stage
     - time
     - result
   * - synthesis to placement
     - 8 min
     - pins: ``FLW-0006 266 pins on the top edge from 171.08 to 261.90 um, 0.341 um apart``;
       ``365 pins on the bottom edge from 186.67 to 254.67 um, 0.186 um apart``. Region
       densities: ingress_pins 51.0% (route-8 55.8), axi_pins 67.5% (60.9, target 60),
       centre_column 51.7%, south_strip 66.2% (65.7, target 65)
   * - clock tree
     - 855 s
     - port registers within 31.0 ps of the mean (one moved); 2,436 design buffers; 1,205 hold
       buffers (route-8 1,371); setup at SS -26.4 ps (135 endpoints), hold at FF -5.3 ps (9);
       clock pins up to 73.8 ps; 257 upper tree nets and 5 trunk nets on their rules
   * - global route
     - 13 min
     - no overflow; setup at SS +6.2 ps, hold at FF +5.0 ps, no failing endpoint, 30 transition
       misses, clock pins up to 88.7 ps (route-8: -11.3 ps over 22 endpoints, 52 misses, 85.2 ps)
   * - detailed route, search
     - 8,164 s, 24.0 GB
     - 235 violations after 24 iterations (route-8: 1, a short on M2)
   * - clean-up rounds
     - 6,513 s
     - 232 after round 1, 476 after round 2, 722 after round 3; ``FLW-0062 722 routing
       violations remain after 3 clean-up rounds``
   * - extraction of that routing
     - 165 s
     - setup at SS -126.5 ps (451 endpoints), hold at FF -86.3 ps (1,085), 88 transition misses;
       clk_core setup skew 269.2 ps

The pins did what they were for. Hold buffers in the north rows (y at least 78 um) per 10 um of x,
counted on the tree stage's database by ``route-9/hold_map.tcl`` (``route-9/hold_map_cts.txt``):
at most 98 a bin, spread from 170 to 260 um, where route-8 had up to 206 a bin between 200 and
230 um. Only 15 of the search's 235 violations lie in the north port row, all but 8 of the 235
name a clock net, and none of them is the port-row pattern of route-8t and eco-2.

Cause of the violations
-----------------------

``route-9/violations.sh`` counts each violation report by type, layer, clock net and north port
row (``route-9/violations.txt``)::

  == build/r10/reports/drt_violations_search.rpt
      231 violation type: Rect Only
      139 on Layer M5
       93 on Layer M4
  with a clock net: 227 of 235
  == build/r10/reports/drt_violations.rpt
      717 violation type: Rect Only
      522 on Layer M5
      191 on Layer M4
        9 on Layer M6
  with a clock net: 704 of 722

The violations are the router's rectangle-only rule (``LEF58_RECTONLY`` on M2 to M7 in the
platform's technology LEF) on 41 clock nets: 40 of them carry the new ``clock_upper_rule`` (read
from the global route's database; ``clknet_2_0_0_clk_trunk``, ``clknet_5_23_0_clk_trunk``,
``clknet_6_43__leaf_clk_trunk_branch_97`` and so on) and one is a leaf net without a rule. Each
box is a few tens of nm on M4 or M5; of those read one by one, the box on
``clknet_2_0_0_clk_trunk`` lies 1 um from the origin of its driver ``clkbuf_2_0_0_clk_trunk``.
The likely mechanism, read from the rule and these boxes but not shown net by net, is that a
double-width wire meeting the via of a default-width layer leaves a shape that is not a
rectangle, which the router did not mend in its later iterations. Route-8, with the trunk rule
alone (five nets, double width on M5 to M7), ended its search with one violation, a short on M2
in the north port row (``route-8.rst``).

The clean-up rounds made it worse: they legalize the cells beside each violation with a site of
padding, and here those were clock buffers and gate copies (34, 29 and 31 cells, such as
``clkbuf_6_43__f_clk_trunk`` and ``clkbuf_2_0_0_clk_trunk``), whose moves reroute whole tree nets
on the same rule. Nets on the violation list are slow in the extraction: the worst hold
path at FF captures through ``clkbuf_5_21_0_clk_trunk``, whose net reaches
``clkbuf_6_43__f_clk_trunk`` with a 138 ps transition and 41.9 ps of wire, and
``clkbuf_leaf_270_clk_trunk`` with 171.5 ps and 56.4 ps, so the capture clock arrives 86 ps later
than the launch; the setup skew of clk_core rose from 228 ps at global route to 269 ps.

Next changes
------------

- The upper tree rule takes double spacing on M4 to M7 and double width only on M6 and M7, so
  that no wide wire lands on a via stack of default-width layers at a buffer's pins; to be judged
  by a detailed route of the tree stage's database before the next whole run.
- The base flow's clean-up rounds keep clock-tree cells in place, as the eco script's rounds
  already do, and pad only other cells beside a violation.
- The pin spread stays.

Trial route-10 (not committed): the tree stage and global route again from route-9's placement,
with the upper tree rule at default width and double spacing on M4 and M5 and double width on M6
and M7, and the clean-up rounds keeping every cell that drives a clock net in place. Tree stage
figures equal route-9's (setup at SS -26.4 ps, hold at FF -5.3 ps, clock pins 73.8 ps); global
route: setup at SS -55.4 ps over 2 endpoints (route-9 +6.2 ps), FF setup 44.8 ps (110.2), hold at
FF +4.3 ps, 32 transition misses, clock pins up to 92.8 ps. The narrower M4 and M5 tree wires cost
setup on the estimates, so the change was not committed; its detailed route was not run. Which
layers the upper tree nets take, and whether the wide wire's via landings can be kept off M4 and
M5 some other way, is the open question for the next run.

Not done: the repair after routing, the final stage, GDS, sign-off, figures and scan flush of
route-9. Route-8r stays the last signed-off run.
