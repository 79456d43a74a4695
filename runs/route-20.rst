route-20: one clock-tree depth, transition judged on the routed result
=======================================================================

Against route-19 (commit 3781964) this run changes only the flow:

- the clock-tree stage gives the sinks that the tree builder hangs beside leaf buffers a leaf
  buffer of their own (fe2c57d);
- the repair after routing and the ECO repair each net over the transition limit on the
  extraction with the margin that its own ratio of extracted to estimated transition asks for,
  check every net they changed on its global route and repair it again there, and the repair after
  routing runs a second timing round on the first's extraction (149808a, b02425d);
- the ECO runs three repair rounds and a last round of threshold-voltage swaps only, keeps 5 ps of
  hold margin (was 3) and swaps for 2 ps of setup margin (149808a, b3421ab).

How it ran: ``make route`` in a fresh clone of fe2c57d whose build folder (``build/flow``; 8
threads, detailed routing 14) took route-19's synthesis, floorplan, power grid and placement, whose
inputs are unchanged since 3781964 (the content stamps matched, and make ran none of them). The
clone was then advanced to b02425d and the recipe of ``make signoff SIGNOFF_FLAGS=--record`` run
from the repair after routing on (``split/run_all.sh`` beside the build: the base to its GDS, then
the base's checks and sign-off beside the eco revision and its checks, then the hand-off views);
during the base's repair it was advanced to b3421ab, and later to fe683b1 (pending list), c358ac9,
9792014 and 7256520 (ECO). The clock-tree, global-route and detailed-route stages ran at fe2c57d
and the repair after routing and final stage at b02425d, whose inputs to them equal 7256520's
(9792014 did not; see the eco revision below).

Causes
------

The clock-tree stage's trace of route-19's placement (the tree builder's step alone, then each
later step) put the single flip-flop at depth 7, ``u_compact.u_prefix.total_q[2][0]``, directly on
``clknet_6_0__leaf_clk_trunk`` beside nine leaf buffers, right after ``clock_tree_synthesis``
("CTS-0102 Path depth 7 - 8"); no later step of the stage moved it. With the new step the same
placement gives ``FLW-0104 1 sinks beside leaf buffers get 1 leaf buffers of their own`` and the
flip-flop below ``clkbuf_sinks_0``.

The transition misses are traced in the trials below.

Trials on route-19's databases
------------------------------

Each trial ran a changed script on route-19's own files (``build/flow`` of its clone) in a scratch
folder, 4 threads, and stopped before detailed routing unless said.

- The estimate error. The ECO's second round of route-19 run again, with every net estimated from
  its global route after the round's incremental route: 245 changed signal nets, 16 of them over
  110 ps, worst ``net63443`` 468.6 ps (the net of ``gate_copy_254/SE``, extracted at 376.5 ps once
  routed). The routed net has 48.9 fF of wire for four loads 52 um apart, and its global route and
  wiring run from y = 0.3 to 79 um round the south rows. On placement estimates the same net reads
  56.6 ps.
- Repair on global routes with long-wire buffering (the resizer's default length): 259 buffers in
  16 nets, strings of BUFx2 along the detours, and setup at SS -182.4 ps on global-route estimates.
  Without long-wire buffering (``-max_wire_length 500``): 42 buffers in 21 nets, setup +43.4 ps on
  the same estimates.
- repair_design with the global routes as its source over every net stops at once (RSZ-0074,
  ``net53027``: "found route to 1 pins, expected 23"); so does the check's repair on some nets.
  Such a net is closed and the repair runs again.
- The base's timing round of route-19 run again with the check: 218 changed nets, 12 over 97.5 ps
  on global routes (worst 157.0 ps). ``gate_copy_502/SE`` reads 109.7 ps on its global route and
  was extracted at 161.4 ps in route-19: the global routes miss the routed result both ways, which
  is what the check's margin of 35% covers.
- Ratios of extracted to estimated transition: the base's 89 nets over 120 ps on route-19's clock
  round extraction range 1.1 to 2.5 (margins 20 to 65%); the ECO's 16 nets still over 110 ps after
  resizing on route-19's eco extraction range 1.1 to 8.5 (``net63443`` 8.49; margins 35 to 85%).
- One more ECO round, the third, on route-19's eco revision (its 91 pins over 110 ps), with the
  whole mend and detailed routing (6 threads): 30 nets over 110 ps on the extraction read, 14
  cleared by a driver resize, 16 buffered with margins of 35 to 85% by their ratios; the check on
  global routes repaired 12 more. Its extraction: 30 pins over 110 ps, worst 136.8 ps on
  ``net39049`` (was 376.5 ps at ``gate_copy_254/SE``; no gate-copy pin over), hold at FF +2.7 ps,
  setup at SS -20.9 ps at 9 endpoints in ``u_commit.u_w_slice`` (the round began at +2.4 ps after
  its swaps). A round thus cuts the misses but can lose setup that only a later round's swaps take
  back.
- The swap-only round on that third round's result: 59 cells R to L (3 kept for their hold slack),
  setup at SS -20.9 -> +3.3 ps on its own extraction, hold at FF +2.7 ps as before, no wire
  changed, 410 s.

Stages of the base
------------------

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - stage
     - time
     - result
   * - synthesis to placement
     - route-19's
     - 84,373 cells synthesised; placement setup -12.0 ps on ideal clocks (route-19's files)
   * - clock tree
     - 1,099 s
     - FLW-0104: 1 sink beside leaf buffers, 1 leaf buffer of its own; 1,300 hold buffers; setup at
       SS -21.3 ps over 232 endpoints, hold at FF -4.6 ps (``route-20/cts_metrics.rpt``, the same
       as route-19's); ``cts_depth.rpt``: 20,820 flip-flops, all at depth 8
   * - global route and repair
     - 2,059 s
     - no overflow (34.20% of the resource); 1,298 endpoints with hold misses before repair, 2,361
       hold buffers; setup at SS -5.9 ps at 3 endpoints (route-19 +8.2), hold at FF +5.1 ps, 14
       transition misses (``route-20/grt_metrics.rpt``)
   * - detailed route
     - 4,367 s
     - 65,244, 15,269, 13,737, 1,652, 448, 239, 159, 121, 88, 32, 18, 7, 5, 5, 0 violations by
       iteration; the clean-up stage found none (9 s)
   * - extraction of the routing
     - 249 s
     - setup at SS -4.6 ps at 2 endpoints, hold at FF -0.3 ps at 1, 36 pins over 150 ps
       (``route-20/route_extracted_metrics.rpt``)
   * - repair, clock round
     - 203 s
     - no net changed; the detailed route kept
   * - repair, first timing round
     - 2,358 s
     - 13 cells L to SL; 89 nets over 120 ps repaired by their ratios (margins 20 to 60%: 23, 12,
       16, 18, 9, 6, 3, 1, 1 nets), 12 hold buffers; 358 nets rerouted with 266 rule nets and 75
       edge nets. Global routes: check 1 found 14 changed nets over 97.5 ps (worst 150.0 ps) and
       repaired 12 with 20 buffers, check 2 found 11 and the repair nothing to do, check 3 none.
       0 violations after routing. Extraction (278 s): setup at SS +0.5 ps, hold at FF +0.8 ps, no
       pin over 150 ps (``route-20/timing_extracted_metrics.rpt``)
   * - repair, second timing round
     - 1,985 s
     - no swap; 5 nets repaired by their ratios (margins 30 to 45%), 10 hold buffers, 45 nets
       rerouted; check 1 on global routes: none over 97.5 ps; 0 violations. Extraction (239 s):
       setup at SS +4.3 ps, hold at FF +1.3 ps, no pin over 150 ps
       (``route-20/repair_extracted_metrics.rpt``)
   * - final stage
     - 296 s
     - no swap (FLW-0098: setup 4.3 -> 4.3 ps); 25 of 98,008 cells SLVT; 237,699 fillers
       (``route-20/final_metrics.rpt``)

Sign-off of the base
--------------------

The first sign-off run (signoff 1.6d, the pending list of commit b3421ab;
``route-20/signoff_base_first_lines.txt``): **SIGNOFF FAIL**, 25 checks pass, among them slack
(setup +4.3 ps at SS, hold +1.3 ps at FF, as the flow's extraction reads them), LVS, DRC, routing,
IR, gate-level simulation, equivalence, bench, coverage and mutants. Failed:

- electrical: every item passes at 150 ps, and sign-off fails the pending row under which nothing
  fails any more ("remove the row"). Route-19 had 8 pins over, worst ``gate_copy_502/SE`` 161.4 ps.
  The row is narrowed to the eco revision (8c81f55).
- clocks: one clock pin over 60 ps at TT, ``u_ingress.beat[162]/CLK`` at 60.564 ps in func and
  shift. Route-19 read 59.696 ps on the same pin and passed. Its leaf driver,
  ``clkbuf_leaf_128_clk_trunk``, is already a BUFx16f and drives 21 flip-flops, the farthest 56 um
  east on the north row; the repair's clock round raises leaf drivers up to 72 ps at SS on the
  assumption that TT reads about 0.81 of SS, and this wire-bound pin reads 0.94 of its 64.7 ps at
  SS. Listed as a pending row for both revisions (fe683b1); not mended in this run.

Power 85.4 mW, 1.037 m of wire, 15,451 um2 of cells.

The second sign-off run (the same database, the pending list of commit fe683b1, ``-j 4``;
``route-20/signoff_base_lines.txt``): **SIGNOFF OPEN**, 26 checks pass, clocks open on its
pending row. Slack: setup at SS +4.3 ps (``tb_rd_beat[2]`` to ``tb_rd_data[229]``), output setup
+63.3 ps, hold at FF +1.3 ps and at TT +9.3 ps, both at scan inputs of the triangle buffers;
IR drop 1.25% on VDD and 1.32% on VSS; lines 100%, branches 99.71%, mutants 29 of 30 (control 19
of 20; the two survivors as in route-19).

The project's figures of the base (``route-20/figures.txt``): utilization 53.1% at the start and
65.5% at the end; SLVT 0.0% (25 cells); hold buffers 1.74% of the cell area; clock nets at most
96.2 ps; ``clk_core`` flip-flops 384.5 to 471.5 ps at SS, skew 86.9 ps (plan 60; the insertion and
skew figures fail, as in route-19); SRAM clocks -91.8 to -6.1 ps from their registers (13 of 13
outside -60 to -50 ps); clock pins 64.7 ps at SS; port registers within 24.5 ps; **clock_depths
1**: 20,820 flip-flops at one depth below ``clock_trunk`` (route-19: two depths, and the
``clock_depth`` figure failed); no delay cells; ingress_pins 66.8%, axi_pins 65.3%, south strip
70.1% against 60/60/65% (fail, as in route-19); predicted ECO size 0.44%. Scan flush of the final
netlist 16 of 16 chains, its planted broken chain fails alone; the four-state reset test of the
final netlist passes from X, ones and two random starts, and fails on both planted faults.

Eco revision
------------

First attempt (b3421ab), round 1 on the base's final database: no swap (setup +4.3 ps); 269 nets
over 110 ps, 219 cleared by a driver resize; 50 still over, buffered by their ratios (margins 35%
for 43 nets, 40 to 65% for 7) with 113 buffers in 43 nets at 35%; 157 hold buffers; 31 delay cells
at input-port endpoints. On global routes check 1 found 153 of 1,016 changed nets over 71.5 ps
(worst 565.6 ps on ``net37817``) and repaired 36 with 50 buffers; checks 2 to 4 then read 126,
125 and 123 nets over, most at exactly 110.0 ps, which the repair on global routes did not see as
misses; 6 nets had no complete global route (RSZ-0074) and were closed. Its extraction
(``route-20/eco_try1_extracted_metrics.rpt``): **setup at SS -419.6 ps over 133 endpoints**, hold
at FF -6.2 ps, 60 pins over 110 ps. The worst path (``route-20/eco_try1_worst_setup_path.txt``,
``u_gather.u_fifo.read_select[0]`` to ``u_commit.u_vertex_skid.out_data[249]``) runs through two
strings of BUFx2 and BUFx3 (``wire63511`` to ``wire63529``, 19 cells) that the transition
buffering put along long data nets with the resizer's default wire length. The base's repair has
left long-wire buffering out since route-6b; the ECO had not. The round was stopped during the
second round, and the ECO started again from the same base with ``-max_wire_length 500`` (c358ac9).

Second start (c358ac9, ``-max_wire_length 500`` in the transition buffering): the same 269 nets,
219 resized, 50 still over, and the same 113 buffers in 43 nets, with the same four checks on
global routes. The chains are the transition repair's own, not long-wire buffering; c358ac9's
reason was wrong, and the option stays as in the base's repair. Stopped in its detailed route.

What the first round's reports read (``split/eco_try1/reports`` of the clone): setup at SS +4.3 ps
on the base's extraction, +1.2 ps on placement estimates after the round's repairs, -210.4 ps on
global routes after its checks, and -419.6 ps on its extraction. Two trials of round 1 on
route-20's base, stopped after the checks on global routes: with BUFx2 and BUFx3 left out of the
transition buffering, -275.5 ps on global routes; with ``repair_timing -setup`` on the global
routes after the checks, -210.4 -> +2.3 ps (41 cells resized, 31 up and 10 in threshold voltage,
one buffer removed, 3 pin swaps), +1.8 ps once the changed cells were legalized and their nets
routed globally again.

Third start (9792014): setup and hold repaired on the global routes after the transition checks.
9792014 had put the new procedures into ``flow/scripts/changed_nets.tcl``, an input of the base's
repair stage, so make began the base's repair again under the eco target; it was stopped after the
repair's clock round had rewritten ``6_clock.odb`` and begun ``6_clock.spef`` (intermediate files
of the repair stage; ``6_timing``, ``6_repair`` and ``6_final`` are the signed-off ones, written
at 05:05 to 05:53). 7256520 restores ``changed_nets.tcl`` to its content at b02425d and moves the
procedures to ``flow/scripts/timing_on_routes.tcl``, which only the ECO reads; the repair stage's
content stamp was written back to the hash of its inputs at b02425d, which equal 7256520's, with a
date before ``6_repair.odb``, and ``make build/flow/6_final.gds`` then ran nothing.

Fourth start (7256520), from 07:33. Round 1 (2,203 s): the same transition repairs as the first
start (269 nets over 110 ps, 219 resized, 113 buffers in 43 nets, 157 hold buffers, 31 delay
cells at input ports), the same four checks on global routes, then setup and hold on the global
routes: FLW-0112 setup -235.1 -> -0.1 ps, hold -11.5 -> -3.7 ps there. Its extraction
(``route-20/eco_round1_extracted_metrics.rpt``): **setup at SS -190.8 ps over 138 endpoints**
(first start -419.6 ps), hold at FF +2.1 ps, 77 pins over 110 ps. The worst path is the first
start's (``route-20/eco_round1_worst_setup_path.txt``), still through the transition repair's
strings of small buffers, now resized: the global routes read these nets about 190 ps faster than
their extraction, so the repair on global routes did not mend them. The judgement of setup has the
same estimate error as transition had, on the nets that the transition repair strings out; the
transition repair itself (small buffers in series on long nets of the south strip) is the cause
to mend next, with its result judged on the extraction.

Round 2 (1,827 s, from round 1's extraction): 429 cells R to L and 53 L to SL on failing paths, 0
kept for their hold slack, setup -186.7 -> +6.9 ps on that extraction; 23 nets over 110 ps, 18
resized, 5 buffered by their ratios; on global routes check 1 found 12 of 178 changed nets over
71.5 ps (worst 303.6 ps), check 4 none; setup +36.6 ps and hold -7.9 -> 0.0 ps there. Detailed
route 0 violations. Its extraction (``route-20/eco_round2_extracted_metrics.rpt``): setup at SS
-2.4 ps at one endpoint, hold at FF +3.1 ps with 10 ps of uncertainty, 10 pins over 110 ps
(route-19's eco revision: 91 pins, worst 376.5 ps; route-18's: 10 pins, 117.5 ps).

Round 3 (1,703 s, from round 2's extraction): 4 swaps (setup -1.1 -> +2.3 ps on that
extraction), 4 nets over 110 ps, 2 resized and 2 buffered; on global routes setup +48.9 ps, hold
-7.9 -> 0.0 ps. Its extraction (``route-20/eco_round3_extracted_metrics.rpt``): **setup at SS
+2.1 ps, hold at FF +3.5 ps with 10 ps of uncertainty, no pin over 110 ps**. Round 4 (swaps only,
195 s): setup +2.1 ps is above the 2 ps margin, nothing to swap, round 3's files kept
(FLW-0111). ECO size (``route-20/eco_size.rpt``): 1.50% of the base's cells changed, 675 of them
resized, none moved, within the 3% limit.

The eco revision's sign-off (signoff 1.6d, ``make eco-signoff``) was still running when this record
was written; ``route-20/signoff_eco_partial_lines.txt`` holds the checks that had finished, 570 s
in: size, structure, placement, grid, bench, crossings, design, mutants, coverage, frozen,
equivalence, macros, parasitics, corners, **slack (39 of 39)**, LVS and power pass; electrical
passes every item at 110 ps and fails only the pending row under which nothing fails any more
("remove the row"), which is removed. Clocks, DRC, routing, IR, gate-level simulation and the rest
had not reported; there is no verdict, and the eco revision's own checks and the hand-off views of
both revisions are not in this record.

Sign-off of the eco
-------------------

Not reached in the session of the run. Run afterwards on the same eco files from the clone at
b23282d (signoff 1.6d, ``-j 4``, 4,261 s; ``route-20/signoff_eco_lines.txt``): **SIGNOFF OPEN**,
28 checks pass, among them slack, electrical (110 ps), frozen, LVS, DRC, routing, IR, gate-level
simulation and equivalence; clocks open on its pending row, the base's pin
``u_ingress.beat[162]/CLK`` at 60.69 ps at TT in func and shift (the base reads 60.564 ps). The
clone has no lock folder beside it, so that run compared no lock, and it was not recorded in
``signoff.csv``.

Hand-off views and CI
---------------------

``.ci/run`` on a fresh clone of b3421ab (CI=true, an empty HOME) passed in 1,561 s, beside the
base's repair after routing, and on a fresh clone of 506a5e1 in 1,143 s, beside the ECO's fourth
start. The hand-off views of route-20 follow the eco revision and are not yet
written.
