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

Sign-off of the base
--------------------

``signoff run signoff/bodhran_mow.toml -D build=build/flow --record -j 4`` (signoff 1.6d) in the
clone at commit 2c21c0a, whose ``signoff/pending`` is empty, beside the ECO's first round:
**SIGNOFF PASS**, 28 checks pass, none open; the lock compared (2 of 2)
(``route-21/signoff_base_lines.txt``). Before the mend, route-20's base read clocks 14 of 16,
``slew/func/TT`` and ``slew/shift/TT`` failing at 60.564 ps on ``u_ingress.beat[162]/CLK``
(``route-20/signoff_base_lines.txt``); now 16 of 16, the worst register clock pin 55.171 ps at TT
on ``u_ingress.beat[167]/CLK``, 0 of 20,954 pins over 60 ps. Port registers at most 24.7 ps from
the mean arrival at SS (limit 47.15 ps). Slack: setup at SS +6.0 ps (``_142800_`` to
``u_commit.u_aw_slice.entry_data[26]``), output setup +63.2 ps, hold at FF +5.0 ps and at TT
+12.7 ps, both at scan inputs of the triangle buffers; electrical: no pin over 150 ps (worst
119.8 ps at SS); IR drop 1.25% on VDD and 1.32% on VSS; power 85.4 mW; 1.037 m of wire; lines
100%, branches 99.71%, mutants 29 of 30 (control 19 of 20; the two survivors as in route-19).

The project's figures of the base (``route-21/figures.txt``, ``make figures``): utilization 53.1%
at the start and 65.5% at the end; SLVT 0.0% (25 cells); hold buffers 1.74% of the cell area;
clock nets at most 97.6 ps; ``clk_core`` flip-flops 384.5 to 468.6 ps at SS, skew 84.1 ps (plan
60; the insertion and skew figures fail, as in route-20); SRAM clocks -91.7 to -5.5 ps from their
registers (13 of 13 outside -60 to -50 ps); clock pins at most 64.7 ps at SS, now an SRAM clock
pin (``g_vslot[3].u_vslot.u_sram.u_macro/clk``, which read 43.4 ps at TT in route-20; the figure
counts the 13 SRAM clock pins with the registers'); port registers within 24.7 ps; clock_depths
1 (the split leaves' copies hang at their leaves' level); no delay cells; ingress_pins 66.9%,
axi_pins 65.3%, south strip 70.1% against 60/60/65% (fail, as in route-20); predicted ECO size
0.43%. Scan flush of the final netlist 16 of 16 chains, its planted broken chain fails alone; the
four-state reset test of the final netlist passes from X, ones and two random starts and fails on
both planted faults (``make scan-flush scan-flush-fault reset-sim-netlist reset-sim-fault
reset-sim-netlist-fault``). The base's hand-off views were written right after its GDS.

Eco revision
------------

``make -k eco eco-size eco-size-fault eco-clock-fault`` on the base's final database, beside the
base's sign-off and checks (``eco/eco.tcl`` of route-20: three repair rounds and a round of swaps
only).

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - round
     - time
     - result
   * - 1
     - 3,200 s
     - no swap (setup +6.0 ps); 275 nets over 110 ps, 223 cleared by a driver resize, 52 still
       over, buffered by their ratios (margins 35% for 44 nets, 40 to 65% for 8; 113 buffers in 44
       nets at 35%); 149 hold buffers, no delay cell. Global routes: check 1 found 156 of 1,025
       changed nets over 71.5 ps (worst 555.1 ps on ``net39049``) and buffered 34 nets, checks 2 to
       4 read 123 to 125 nets over, most at exactly 110.0 ps; setup -84.5 -> -31.7 ps and hold
       -7.9 -> 0.0 ps there. Detailed route: 0 violations after 14 iterations. Extraction
       (``route-21/eco_round1_extracted_metrics.rpt``): setup at SS -172.2 ps over 184 endpoints
       (route-20 -190.8 ps), hold at FF -4.9 ps, 84 pins over 110 ps. The worst path,
       ``tb_rd_beat[2]`` to ``tb_rd_data[121]``, runs through the transition repair's buffers
       (``wire63538`` to ``wire63805``, ``load_slew63539``) on a long net of the south strip, as in
       route-20.
   * - 2
     - 2,973 s
     - 572 cells R to L and 19 L to SL on failing paths, none kept for hold slack; 23 nets over
       110 ps, 19 resized, 4 still over and buffered (margins 35 and 40%); 69 hold buffers; on
       global routes setup +55.4 ps, hold -7.9 -> 0.0 ps. 0 violations after 10 iterations.
       Extraction (``route-21/eco_round2_extracted_metrics.rpt``): setup at SS -10.3 ps at 2
       endpoints, hold at FF +3.2 ps with 10 ps of uncertainty, 6 pins over 110 ps
   * - 3
     - 2,318 s
     - 9 cells R to L; 3 nets over 110 ps, 1 resized, 2 buffered (margins 35 and 50%); 6 hold
       buffers; on global routes setup +43.9 ps, hold -7.9 -> 0.0 ps. 0 violations after 9
       iterations. Extraction (``route-21/eco_round3_extracted_metrics.rpt``): **setup at SS
       +7.7 ps, hold at FF +2.9 ps with 10 ps of uncertainty, 2 pins over 110 ps**
   * - 4 (swaps only)
     - 202 s
     - setup +7.7 ps is above the 2 ps margin: nothing to swap, round 3's files kept (FLW-0111)

ECO size (``route-21/eco_size.rpt``): 1,631 of the base's 98,106 cells changed, 1.66% (834 added,
797 resized, none moved), within the 3% limit. The frozen-tree check and the size count fail on
their planted inputs (``eco-clock-fault``, ``eco-size-fault``).

The two pins over 110 ps on round 3's extraction (``route-21/slew_over.tcl``, a session at SS of
its own on each round's files; ``route-21/slew_over.txt``): ``_096462_/B`` at 110.5 ps on ``net51808`` (driver
``place51849``, a BUFx3 of the base with two loads) and ``_089716_/B`` at 110.1 ps on ``_009692_``
(driver ``u_ingress.vertex_stage_x[27]``, four loads). Neither net nor any of its cells was changed
by the ECO: the base's extraction read 108.1 ps on ``_089716_/B`` and under 105 ps on
``_096462_/B``, round 2's 106.4 and 109.9 ps. They crossed the limit when round 3 routed the wires
around them anew. The ECO repairs only nets over the limit on the extraction it reads, so a net
just under it that no round touches can end just over it; route-20's eco revision had one pin at
exactly 110.0 ps. Round 3's extraction reads 1,202 pins over 105 ps and 21 at 109.8 ps or more
(round 2's: 1,209 and 23). Not mended in this run: a margin under the limit for nets that the ECO
does not touch would open hundreds of nets to it, against an ECO size of 1.66% of the 3% allowed.

Sign-off of the eco
-------------------

``signoff run signoff/bodhran_mow.toml -D variant=eco -D build=build/flow/eco -D base=build/flow
--out build/signoff/bodhran_mow-eco --record -j 10`` (signoff 1.6d) in the clone at 2c21c0a:
**SIGNOFF FAIL**, 28 checks pass, electrical fails (``route-21/signoff_eco_lines.txt``):
``slew/func/SS`` and ``slew/shift/SS``, 2 pins over 110 ps, ``_096462_/B`` 0.1105 ns and
``_089716_/B`` 0.1101 ns, as the flow's extraction read them (above); TT and FF pass (worst
106.6 and 109.7 ps). Slack 39 of 39: setup at SS +7.0 ps (``axi_awready`` to
``axi_awsize[0]``), hold at FF +2.9 ps and at TT +10.3 ps with 10 ps of hold uncertainty, at scan
inputs of the gather FIFO. Clocks 16 of 16: the same worst clock pin, 55.05 ps at TT, port
registers within 26.9 ps. Frozen, LVS, DRC, routing, IR (1.25% and 1.32%), gate-level simulation,
equivalence, bench, coverage and mutants pass; power 85.5 mW.

The eco revision's own checks: scan flush of its netlist 16 of 16 chains; the four-state reset
test of its netlist passes; its figures (``route-21/figures_eco.txt``): final utilization 66.0%,
hold buffers 1.92% of the cell area, clock nets at most 102.6 ps, flip-flop skew 88.7 ps and
insertion 384.8 to 473.5 ps on the frozen tree, port registers within 26.9 ps, south strip
70.5%, axi_pins 65.4%, ingress_pins 68.0% (the same figures fail as in the base).

Hand-off views and integration notes
------------------------------------

``make handoff-views`` of the base right after its GDS and of the eco revision after the ECO, both
from this build folder, then ``make handoff-check`` (both revisions pass) and
``make handoff-check-fault`` (fails on the planted missing pin ``axi_wdata[17]``, as it should).
The integration notes' figures (``doc/integration.rst``) were rewritten by
``flow/scripts/integration_figures.py`` from the six corner sessions of
``flow/scripts/integration_corner.tcl`` (each revision at SS, TT and FF, the commands of ``make
integration-figures``, run beside the eco revision's sign-off) and both sign-off reports.

CI
--

``.ci/run`` on a fresh clone of 7b56962 (CI=true, an empty HOME) passed in 1,812 s, beside the
repair's first timing round.

What is open
------------

The base signs off. The eco revision fails electrical on two pins by 0.5 and 0.1 ps, on nets that
the ECO did not touch and that its own last routing moved over the limit. A fourth repair round
of the same kind was not run: it would route the rule nets and the changed nets anew once more
around the 21 pins at 109.8 ps or more, and nothing in it holds those under the limit. A mend at
the cause is a margin under 110 ps, in the ECO's first round, for nets near the limit that no
round changes, weighed against the ECO size that it adds.
