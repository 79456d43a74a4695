route-21: leaves split where a clock pin reads over 55 ps at TT
================================================================

Against route-20 (base at b02425d, eco at 7256520) this run changes only the repair after
routing's clock round (f85724a, 2cd677e): it loads TT as well, reads every register clock pin's
transition at TT on the extraction of the detailed route, and splits each leaf with a pin over
55 ps at the widest gap between its sinks, the far group on a copy of the leaf driver at its
middle, fed from the same nets. The ECO, the constraints and every other stage are route-20's.

How it ran: a fresh clone of 2cd677e at ``/work``'s level, beside the lock folder, whose build
folder (``build/flow``; 8 threads, detailed routing 14) took route-20's synthesis, floorplan,
power grid, placement, clock tree, global route and detailed route: their inputs are unchanged
since route-20, their content stamps matched, and make ran none of them. ``make
build/flow/6_final.gds`` then ran the repair after routing (its inputs changed) and the final
stage. The first start of the repair stopped in its clock round on the timer's text for one
corner ('35.7437', which the check did not expect; 2cd677e), and make began the stage again.

Cause
-----

Route-20's base failed sign-off's clocks check on ``u_ingress.beat[162]/CLK``: 60.564 ps at TT
against 60 ps, 64.7 ps at SS. On route-20's final extraction (a TT session of its own, 4 threads)
the path to that pin reads 17.9 ps of transition at the output of its leaf driver
``clkbuf_leaf_128_clk_trunk`` (BUFx16f) and 60.6 ps at the pin, 19.6 ps of wire delay later: the
wire sets the transition, so it changes little with the corner and a larger driver would not
mend it. The leaf's 19 other flip-flops lie within 8 um of x = 175 um; ``u_ingress.beat[162]``
and ``beat[156]`` lie 47 um further east (x = 226 and 232 um). Both are port registers that the
clock-tree stage's port-register step moved onto this leaf for their arrival
(``cts_port_registers.rpt``: 31.9 -> 10.3 ps from the mean at SS); that step takes leaves within
60 um of the register, and its leaf sizing reads placement estimates at SS. The six register
clock pins over 54.8 ps at TT on route-20's final extraction are all such moved port registers,
two each on leaves 128, 107 and 97:

.. code-block:: text

   60.56 u_ingress.beat[162]/CLK  clkbuf_leaf_128_clk_trunk BUFx16f
   59.52 u_ingress.beat[156]/CLK  clkbuf_leaf_128_clk_trunk BUFx16f
   55.17 u_ingress.beat[167]/CLK  clkbuf_leaf_97_clk_trunk  BUFx10
   55.08 u_ingress.beat[191]/CLK  clkbuf_leaf_107_clk_trunk BUFx16f
   54.93 u_ingress.beat[169]/CLK  clkbuf_leaf_107_clk_trunk BUFx16f
   54.89 u_ingress.beat[213]/CLK  clkbuf_leaf_97_clk_trunk  BUFx10

The repair's clock round judged clock pins at SS only (72 ps), on the assumption that TT reads
about 0.81 of SS; these wire-bound pins read 0.86 to 0.94.

The mend
--------

The repair's clock round (``flow/scripts/clock_repair.tcl``, ``split_slow_leaves``) now loads TT
beside SS and FF, reads each register clock pin's worst rising or falling transition at TT on the
extraction of the detailed route, and splits every leaf with a pin over 55 ps (5 ps under
sign-off's limit, for the new routing of the changed clock nets): at the widest gap between its
sinks along the longer side of their box, the group farther from the driver going to a copy of the
driver at its middle, on the same input nets, one level below the same branch, so every flip-flop
keeps its depth. The bar at SS (72 ps, a driver one size up) stays for pins where the driver sets
the transition. The tree stage's port-register step is unchanged: a change there would take the
run back to the clock-tree stage, and the clock round reads every leaf as routed, whatever put its
sinks apart.

Stages of the base
------------------

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - stage
     - time
     - result
   * - synthesis to detailed route
     - route-20's
     - route-20's files (content stamps matched); extraction of the routing (485 s): setup at SS
       -4.6 ps at 2 endpoints, hold at FF -0.3 ps, 36 pins over 150 ps, register clock pins at
       most 64.7 ps at SS (``route-21/route_extracted_metrics.rpt``, as route-20's)
   * - repair, clock round
     - 2,419 s
     - FLW-0116: 2 leaves over 55 ps at TT, both split; worst register clock pin 60.6 ps at TT
       before the split. FLW-0115: ``clkbuf_leaf_128_clk_trunk`` at a gap of 47.1 um, 2 of 21
       pins to ``clkbuf_leaf_128_clk_trunk_far_0``; ``clkbuf_leaf_107_clk_trunk`` at 45.8 um, 2 of
       22 pins to ``clkbuf_leaf_107_clk_trunk_far_0``. No driver raised at SS, no port-register
       clock buffer. 8 nets rerouted with 265 rule nets and 75 edge nets: 2,575, 362, 70, 12, 12,
       0 violations by iteration. Extraction (352 s): setup at SS -2.9 ps at 2 endpoints, hold at
       FF +0.1 ps, 36 pins over 150 ps (``route-21/clock_extracted_metrics.rpt``); in a TT
       session of its own on that extraction the worst register clock pin is
       ``u_ingress.beat[167]/CLK`` at 55.0 ps (leaf 97, not split), and the split pins read under
       50 ps
   * - repair, first timing round
     - 3,484 s
     - 13 cells L to SL; 89 nets over 120 ps repaired by their ratios (margins 20 to 60%: 23,
       16, 18, 9, 6, 3, 1, 1 nets and 12 at 25%), 16 hold buffers; 370 nets rerouted with 266 rule
       nets and 14 edge nets. Global routes: check 1 found 17 changed nets over 97.5 ps (worst
       148.8 ps), check 2 13, check 3 none. 0 violations after 10 iterations. Extraction (341 s):
       setup at SS +4.2 ps, hold at FF -1.7 ps at one endpoint, no pin over 150 ps
       (``route-21/timing_extracted_metrics.rpt``)
   * - repair, second timing round
     - 1,792 s
     - no swap; 6 nets repaired by their ratios (margins 30 to 40%), 11 hold buffers, 54 nets
       rerouted; check 1 on global routes: none over 97.5 ps; 0 violations after 4 iterations.
       Extraction (280 s): setup at SS +6.0 ps, hold at FF +5.0 ps, no pin over 150 ps
       (``route-21/repair_extracted_metrics.rpt``)
   * - final stage
     - 393 s
     - no swap (FLW-0098: setup 6.0 -> 6.0 ps); 25 of 98,020 cells SLVT; 237,636 fillers
       (``route-21/final_metrics.rpt``); in a TT session of its own on the final extraction the
       worst register clock pin is ``u_ingress.beat[167]/CLK`` at 55.2 ps (route-20: 60.6 ps on
       ``u_ingress.beat[162]/CLK``), and no other over 54.9 ps
