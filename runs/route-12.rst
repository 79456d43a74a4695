route-12: clock rules at default width, pin-side clearance, register copies at their counters
=============================================================================================

The whole flow of commit 32ad535 from an empty build folder (``make route repair final gds
FLOW_BUILD=build/r14``; 8 threads, detailed routing 14). Against route-11 it changes four things:

- Both clock rules (``clock_upper_rule``, 246 nets, and ``clock_trunk_rule``, 5 nets) keep the
  default width and take double spacing on M4 to M7 (``flow/scripts/cts.tcl``). Route-11's double
  width broke the kit deck's width rule (``M5.W.3``, ``M6.W.3``) and left four M5 spacing pairs
  beside the trunk that the router did not report. A clock-only route of this rule ended clean
  (``clock-4.rst``, last section).
- A hard placement blockage of 1.5 um past the halo and the row end caps beside the signal pins of
  the eight vertex SRAMs, over their pin span and 2 um beyond it (``pin-side clearance`` in
  ``flow/scripts/floorplan.tcl``, ``pin_clearance`` in ``flow/floorplan.cfg``). Every violation that
  route-11's clean-up rounds left sat at one such pin corner.
- After global placement, the register unit's copies of other units' events and status
  (``u_regs.event_*``, ``u_regs.status_*`` and ``u_regs.count_amount[12]`` to ``[14]``, 14
  registers) go to the mean position of the logic cells that they drive, with the 39 buffers and
  inverters that timing-driven placement put between (``flow/scripts/place.tcl``).
- The global-route repair lets the FIRM port registers move during each step's legalization
  (``flow/scripts/grt_repair.tcl``).

Runs stopped on the way
-----------------------

The first runs of the pin-side clearance (``build/r13``) failed in the placement stage twice: eight
repair buffers over the vertex SRAM pairs lay farther from a free row than the legalizer looks
(``DPL-0036``; the stage now moves cells out of the macros first, as the later stages do), then the
1,448 end caps at the rows' ends by the halos lay inside the blockage, which does not cut rows
(the blockage now starts past them).

The run of commit 4efb8dd reached the global route and was stopped there: setup at SS -84.1 ps
over 10 endpoints after the repair (route-11: -6.8 ps). Its worst path
(``route-12/r13_grt_setup_excerpt.txt``) runs from ``u_regs.event_nan_vertex``, placed at x = 366 um
beside the bounds unit that feeds it, through four long-wire buffers to the NaN counter's carry
logic at x = 126 um. The register exists to be a copy beside the counters (the register unit's RTL
says so), and nothing before it is logic, so the placer's pull towards its source cost the whole
240 um of wire on the path with the carry chain. Of the ten event copies, four sat 100 to 250 um
from the counters on that run and on route-11 (``u_regs.event_malformed`` at x = 234 um there). The
move after global placement needed three more tries, each stopped in the placement stage: the
first version moved ``u_regs.event_nan_vertex`` onto the buffer that timing-driven placement had
put on its output, the second counted the next flip-flop of its scan chain (scan inputs are now
left out, since the chains are ordered again after the tree), and the third stopped four buffers
into the chain (the walk now follows up to 16). The triangle drop count's copies, which
synthesis names ``u_regs.count_amount[12]`` to ``[14]``, were added once counter 6 led the
placement repair at -179.3 ps. The run of commit b0ba6ff then failed the global route's placement
check: 49 AXI write-data port registers, FIRM at their pins and resized by the repair, failed the
padding check (``DPL-0011``); the repair's legalization now lets them move and makes them FIRM
again. Route-12 is the run after that fix.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - stage
     - time
     - result
   * - synthesis, floorplan, grid
     - 68 + 13 + 45 s
     - 8 pin-side clearances of 1.5 um
   * - placement
     - 498 s
     - setup -0.1 ps over 1 endpoint; 14 copies and 39 buffers and inverters moved; vertex
       channels 29.6 to 33.6% (route-11: 34.7 to 39.0%), axi_pins 66.5%, centre_column 54.5%,
       south_strip 67.2% (66.2%) (``route-12/place_regions.rpt``)
   * - clock tree
     - 1,222 s
     - setup at SS -57.6 ps over 66 endpoints (AXI ready inputs into the AXI output registers'
       enables), hold at FF -3.4 ps over 2, clock pins up to 73.9 ps, port registers within
       45.3 ps of the mean (157 moved); 5 trunk nets and 246 upper tree nets on their rules
       (``route-12/cts_metrics.rpt``)
   * - global route and repair
     - 1,743 s
     - no overflow; before the repair setup at SS -144.2 ps, hold at FF -27.1 ps; after it setup
       -76.8 ps over 6 endpoints, the three reported (-76.8, -48.9, -17.9 ps) from scan-in ports
       to the first flip-flop of their chain (``route-12/grt_setup_excerpt.txt``), hold at FF
       +4.7 ps, 71 transition misses, clock pins up to 103.8 ps (``route-12/grt_metrics.rpt``)
   * - detailed route, search
     - stopped after about 6,300 s
     - violations by iteration: 81,848, 26,817, 24,193, 5,962, 3,562, 2,414, 1,680, 1,233,
       995, 744, 574, 488, 318 (route-11: 63,563 ... 222 after ten, 51 after thirteen);
       stopped in the 14th of 24 iterations at the end of the session, before the search wrote
       its report or database

Detailed route
--------------

The search converges more slowly than route-11's: after ten iterations 744 violations against
222, after thirteen 318 against 51, after four 5,962 against 2,126, and the first iteration alone took about 30 minutes and left
81,848 against 63,563. Where the violations lie is not known, since the router writes its report
and database only at the end. Two changes of this run take routing room and are the candidates:
double spacing on M4 and M5 for the 251 rule nets (route-11's rules left M4 and M5 at the default;
the clock nets alone run 26 mm on M4 and 14.5 mm on M5, ``clock-4.rst``), and the 76 um2 of each
pin-side clearance (1.5 x 50.8 um), with which each vertex channel holds 42 to 56 um2 fewer cells
than on route-11 and the south strip 165 um2 more (67.2% against 66.2%). The clock-only route of the same rules was clean, so the rule nets route;
what they cost the signal nets shows only in the whole route.

Not done
--------

The search did not finish, so route-12 has no routed database, extraction, repair, final
database, GDS or sign-off. The global route database (``build/r14/6_grt.odb``) is kept, and the
next run can start the detailed route from it.

Next changes
------------

- Read where the search's violations lie (the report of a finished search, or a shorter search
  with ``-droute_end_iter``), then take back whichever of the two room-taking changes they name:
  double spacing on M6 and M7 only for the rule nets, or the pin-side clearance on the read-data
  pins only.
- The scan-in ports reach the first flip-flop of their chain across the die: the scan reorder
  cuts one west-to-east order into 15 chains, so chain 9 starts about 60% of the way east while
  every scan-in pin is on the west edge. The global-route repair left one of those nets with a
  174 ps slew at a buffer input. Either the chains start near their pins or the repair buffers
  these nets as it does other long nets.
