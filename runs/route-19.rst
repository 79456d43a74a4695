route-19: the credit mend and the swap guard, laid out
=======================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 3781964 with an empty build
folder (``build/flow``; 8 threads, detailed routing 14), on a machine of the same kind as route-18's
whose stages ran 1.4 to 2.7 times longer. Against route-18 (commit 7471f81) it changes:

- the RTL (b988fc9, after freeze): a slot's final vertex beat and its append beats wait until the
  retire pointer has reached the slot, so that the credit follows the last needed W handshake within
  the bound when slots that write nothing retire just before it;
- the threshold-voltage swap's hold guard compares ps with ps (3b0ba4b; it read the slack in ps
  times 1000, so it held back no cell);
- the global route, the repair after routing, the final stage, the extraction reports and the ECO
  read the constraints after their parasitics, as sign-off does (d6715f4, first run here).

Once the base's GDS was written, ``make signoff`` was stopped and the rest of its recipe was run as
two jobs side by side, the same make targets and sign-off command lines: the base's scan flush,
reset tests, figures and sign-off in one, the ECO, its size and fault tests, its sign-off and its
own checks in the other, then the hand-off views. That split is the only difference from one
``make signoff``.

Stages of the base
------------------

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - stage
     - time
     - result
   * - synthesis, floorplan, power grid
     - 101 s, 17 s, 62 s
     - 84,373 cells synthesised (route-18 84,225)
   * - placement
     - 635 s
     - setup -12.0 ps at 4 endpoints on ideal clocks (``u_clkrst.u_core_reset_sync.second_stage``
       to ``axi_awvalid``; route-18 +3.5 ps)
   * - clock tree
     - 1,449 s
     - FLW-0101: 1 buffer halfway to SRAM clock drivers; 1,301 hold buffers. Setup at SS -21.3 ps
       over 232 endpoints (route-18 -44.6 ps), hold at FF -4.6 ps (``route-19/cts_metrics.rpt``)
   * - global route and repair
     - 4,045 s
     - no overflow (34.16% of the resource); 1,284 endpoints with hold misses before repair
       (route-18 631), 2,277 hold buffers; setup at SS +8.2 ps (route-18 -54.7), hold at FF +5.0 ps,
       15 transition misses (``route-19/grt_metrics.rpt``)
   * - detailed route
     - 5,062 s
     - 66,206, 16,817, 14,457, 1,618, 715, 363, 213, 165, 169, 143, 42, 28, 28, 3 ... 2 violations by
       iteration; 2 left after 24 (M3 spacing of one net to VSS at x = 320.0 um, y = 15.6 and
       16.2 um)
   * - clean-up rounds
     - 2,009 s
     - round 1 left 2 of 2, no more rounds; the repair's routing below cleared them
   * - extraction of the routing
     - 258 s
     - setup at SS -2.9 ps at 2 endpoints (route-18 -83.6 ps), hold at FF -0.1 ps at 2
       (``route-19/route_extracted_metrics.rpt``)
   * - repair, clock round
     - 231 s
     - no net changed; the detailed route kept
   * - repair, timing round
     - 2,354 s
     - 13 cells R to L (FLW-0070: 0 kept for their hold slack), 100 buffers on 87 nets, 13 hold
       buffers; 322 nets rerouted with 266 rule nets and 18 edge nets, 0 violations. Extraction:
       setup at SS +1.4 ps, hold at FF +2.5 ps, 10 transition misses
       (``route-19/repair_extracted_metrics.rpt``)
   * - final stage
     - 361 s
     - no failing path, so no swap (FLW-0098: setup 1.4 -> 1.4 ps); 15 of 97,991 cells SLVT;
       237,837 fillers (``route-19/final_metrics.rpt``)

Sign-off of the base
--------------------

``route-19/signoff_base_lines.txt`` (signoff 1.6d): **SIGNOFF OPEN**, 26 checks pass, among them
slack (setup +1.4 ps at SS, hold +2.5 ps at FF; route-18 failed it at -10.5 ps from ``ing_valid``),
LVS, DRC, routing, IR (1.25% VDD, 1.32% VSS), gate-level simulation, equivalence, clocks, bench,
coverage and mutants. Open: electrical, 8 pins over 150 ps at SS, worst ``gate_copy_502/SE``
161.4 ps (route-18 13 pins, 198 ps), the scan-enable nets of clock-gate copies again, and at FF
``wire54376/A`` 154.6 ps. It is the fifth attempt on the pending row. Power 85.4 mW, 1.037 m of
wire, 15,446 um2 of cells.

The read-order change did what it was for: the flow's extraction and sign-off agree on setup
(+1.4 ps in both) where route-18 read +8.7 and -10.5 ps.

The project's figures of the base (``route-19/figures.txt``): utilization 53.1% at the start and
65.5% at the end; SLVT 0.0%; hold buffers 1.76% of the cell area; clock nets at most 102.9 ps;
``clk_core`` flip-flops 384.8 to 474.8 ps at SS, skew 90.0 ps (plan 60, insertion bar 450); SRAM
clocks -92.9 to -0.6 ps from their registers (plan -60 to -50); port registers within 27.1 ps;
clock pins 65.7 ps; one flip-flop at one depth less than the other 20,819 below ``clock_trunk``
(FAIL of ``clock_depth``; route-18 had one depth); ingress_pins 67.1% (route-18 79.2), axi_pins
65.3%, south strip 70.1% against 60/60/65%; predicted ECO size 0.47%. Scan flush of the final
netlist 16 of 16 chains (15 of 1,386 or 1,388, one of 134), and its planted broken chain fails
alone; the four-state reset test of the final netlist passes from X, ones and two random starts,
and fails on both planted faults.

The swap guard
--------------

No round of the flow had a candidate with less than 10 ps of hold slack: the repair's timing round
calls the swap with a margin of 0 and found 13 cells, the final stage had no failing path, and the
ECO's second round swapped 539 cells with 0 kept. ``route-19/vt_guard_trial.tcl`` runs the swap on
the final base database in a session like the final stage's, with the setup uncertainty raised from
28 to 400 ps in that session only: of 42,764 RVT cells on failing paths, 79 have less than 10 ps of
hold slack at SS or FF, and ``FLW-0070 200 of 42685 cells on failing paths swapped from R to L; 79
kept for their hold slack`` (``route-19/vt_guard_trial.txt``; five of them listed, e.g.
``_087878_/Y`` with 7.4 ps, which the factor of 1000 had read as 7,402).

Eco revision
------------

Round 1 on the base's final database: 263 nets over 110 ps (202 cleared by a driver resize, 39
buffered), 65 delay cells at 76 input-port endpoints, 0 swaps (setup +1.4 ps on the base's
extraction). Its own extraction: setup at SS -80.8 ps over 112 endpoints, hold at FF -2.5 ps
(10 ps uncertainty), 502 pins over 110 ps (``route-19/eco_extracted_metrics.rpt``). Round 2: 539
cells R to L (setup -80.8 -> +0.9 ps on that extraction, 0 kept for their hold slack), 74 nets over
110 ps (22 resized, 46 buffered), 4 delay cells.
Its own extraction (``route-19/eco2_extracted_metrics.rpt``): setup at SS +0.5 ps, hold at FF -0.1 ps
at one endpoint, 91 pins over 110 ps. ECO size 1.16% of 98,077 cells (395 added, 744 resized, none
moved; ``route-19/eco_size.rpt``; predicted 0.47%; route-18 0.51%).

Sign-off of the eco
-------------------

``route-19/signoff_eco_lines.txt`` (signoff 1.6d): **SIGNOFF FAIL**. Frozen (logic, clock tree,
ports, pins, pin order, outline), LVS, DRC, routing, IR, gatesim, equivalence, power, bench,
coverage and mutants pass. Failed and open:

- slack: setup at SS -0.06 ps at one endpoint from ``ing_valid`` (to
  ``u_ingress.u_skid.spare_data[133]``), hold at FF -0.1 ps at one scan input
  (``u_compact.g_buffer[1].u_buffer.g_beat[8].beat_q[115]/SI``), both as the ECO's own extraction
  read them;
- electrical: 91 pins over 110 ps at SS, worst ``gate_copy_254/SE`` 376.5 ps (route-18: 10 pins,
  117.5 ps). The ECO's transition buffering split the scan-enable net of the gate copies at x = 319
  to 330 um (in the base ``net54329``, a BUFx16f at x = 228.9 um driving 5 loads) and put in
  ``wire63484``, a BUFx12 at x = 269.7 um driving 4 of them, whose net reads 376 ps once routed.
  The ECO judges its buffers on placement estimates; this net's estimate was far below its routed
  delay, as for the base's own miss on the same kind of net. Not mended in this run.

The eco's own checks: scan flush of its netlist 16 of 16 chains; the four-state reset test of its
netlist passes from X, ones and two random starts; figures (``route-19/figures_eco.txt``):
utilization 65.7%, SLVT 0.0%, hold buffers 1.88%, clock nets at most 101.7 ps, the same tree
rerouted with skew 93.1 ps and insertion 382.8 to 475.9 ps, port registers within 26.7 ps.

Integration figures
-------------------

``flow/scripts/integration_corner.tcl`` on each revision's final database at SS, TT and FF, one
session a corner, as ``make integration-figures`` runs it, and ``flow/scripts/integration_figures.py``
on those logs and both sign-off reports wrote the figures section of the integration notes. Their
port slacks agree with sign-off (base: output setup +15.5 ps at SS, hold +2.5 ps at FF; eco: input
setup -0.1 ps at ``ing_valid``). ``clk_core`` mean insertion to the flip-flops is 426.9 ps at SS,
320.0 ps at TT and 260.7 ps at FF in the base.

Hand-off views and CI
---------------------

``make -k handoff handoff-check handoff-check-fault`` after the two jobs: the views of both
revisions written (11 files each); the check passes in both (775 signal pins with one direction
each in the netlist, LEF and the three Liberty models, and the pin order at the LEF's positions),
and fails on its planted missing pin (``axi_wdata[17]``). ``.ci/run`` on a fresh clone of 56025d5
(CI=true, empty HOME) passed in 1,242 s, beside the ECO's second round.
