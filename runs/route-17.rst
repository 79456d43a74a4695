route-17: release run
=====================

``make signoff`` in a fresh clone of commit 13bf2c0 with an empty build folder (``build/flow``; 8
threads, detailed routing 14) on a replaced machine, whose earlier build folders were gone. Up to
the detailed route and its extraction every figure equals route-16's (``runs/route-16.rst``),
which ran the same inputs. The repair's timing round stopped with GRT-0703 in its setup repair
(below); commit af5daff leaves buffer removal out of that repair, and ``make signoff`` went on in
the same folder from the repair (stamps on content: the stages before it were kept). The ECO's two
rounds (commit b58527b) were pulled into the clone before the base finished, so the eco revision
of this run is the two-round ECO.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - stage
     - time
     - result
   * - synthesis, floorplan, power grid
     - 69 s, 11 s, 53 s
     - as route-16
   * - placement
     - 458 s
     - setup +3.5 ps, no failing endpoint
   * - clock tree
     - 1,078 s
     - as route-16: setup at SS -34.6 ps over 212 endpoints, hold at FF -1.9 ps, clock pins up to
       65.2 ps on estimates, port registers within 22.0 ps of the mean, 2 of 253 clock nets above
       the leaves over 80 ps on estimates (171.6 ps) (``route-17/cts_metrics.rpt``)
   * - global route and repair
     - 1,743 s
     - as route-16: no overflow, setup at SS -3.3 ps at one endpoint, hold at FF +3.2 ps, 21
       transition misses (``route-17/grt_metrics.rpt``)
   * - detailed route
     - 3,197 s
     - 62,780, 14,405, 12,244, 862, 59, 13, 12, 12 and 0 violations by iteration, as route-16
   * - extraction of the routing
     - 
     - setup at SS -13.4 ps over 2 endpoints, hold at FF +0.6 ps, 33 transition misses, clock pins
       up to 65.5 ps at SS (``route-17/route_extracted_metrics.rpt``)
   * - repair, clock round
     - 
     - nothing to do: no leaf driver over 72 ps at SS, port registers within 27.1 ps of the mean
   * - repair, timing round (commit 13bf2c0)
     - 
     - 16 cells R to L on the extraction, 97 buffers on 84 nets over 120 ps; the setup repair's
       first move, removing a buffer, stopped the session: ``[ERROR GRT-0703] No segment was
       found in the routing that connects to the pin position`` (``route-17/repair_grt0703_lines.txt``)
   * - the same round, buffer removal left out, to the end of the repair (test on the clock
       round's database, 6 threads)
     - 198 s
     - setup repair done (2 cells swapped), 9 hold buffers (``route-17/repair_skip_buffer_removal_lines.txt``)
   * - repair, timing round (commit af5daff)
     - 1,551 s
     - 16 cells R to L, 97 buffers on 84 nets, setup repair (2 cells swapped), 9 hold buffers; 290
       nets rerouted with 254 rule nets and 94 edge nets, 0 violations. Extraction: setup at SS
       +3.9 ps, hold at FF +0.8 ps, 18 transition misses (``route-17/repair_extracted_metrics.rpt``)
   * - final stage
     - 287 s
     - threshold voltage swap on the extraction: setup 3.9 -> 3.9 ps, hold unchanged, 26 cells
       SLVT; 8 placement blockages removed, 242,556 fillers
   * - sign-off, base
     - 1,213 s
     - 25 checks pass, lvs and slack among them; fail: clocks (only the stale pending row
       ``clocks:slew/*``), record; open: electrical (``route-17/signoff_base_lines.txt``)
   * - own checks, base
     - 
     - scan flush 16 of 16 chains, four-state reset on the final netlist passes, both planted
       faults fail; figures in ``route-17/figures.txt``

Base revision against sign-off
------------------------------

Sign-off's own extraction with 5% OCV (``route-17/signoff_base_lines.txt``):

.. code-block:: text

   slack setup/func/SS   +3.9 ps   u_reset_commit.u_copy/QN to u_commit.u_vertex_skid.spare_data[84]/D
   slack output_setup/func/SS  +14.4 ps  u_clkrst.u_core_reset_sync.second_stage/QN to axi_wvalid
   slack hold/func/FF    +0.8 ps   ...g_beat[6].beat_q[74]/QN to ...g_beat[11].beat_q[74]/SI
   clocks slew/func/TT   47.4 ps (at most 60); port_skew/func/SS/clk_core 21.7 ps (at most 47.15)
   lvs wells             0 n-wells reach no tap
   ir drop               VDD 1.254 %, VSS 1.323 % (at most 3)
   electrical slew/func/SS  18 pins over; worst gate_copy_414/SE 204.0 ps (at most 150)

What each route-15 miss became:

- **LVS wells** (364 on route-15): 0. The fill ran after the placement blockages were removed.
- **Setup at SS** (-24.7 ps on route-15): +3.9 ps. The repair's setup pass (no buffer removal)
  and the R-to-L swaps before it on the extraction; the final stage's swap found nothing more.
- **Clock pins at TT** (67.7 ps on route-15): 47.4 ps, from the leaf splits of the tree stage.
- **Clock nets above the leaves** (188.4 ps on route-15, own figure): 120.2 ps at
  ``sram_clock_gate_11/CLK``, 2 loads over 110 ps; still a miss.
- **Transition at SS**: 18 pins over 150 ps (route-15: 5), all on one net. In the clock round's
  database ``gate_copy_414/SE`` hung on ``net54190`` (24 loads, ``wire54231``); the timing
  round's ``repair_design`` split 22 of them off behind a new ``BUFx16f`` (``wire61049``) on a
  placement estimate with the fitted wire values (0.0276 kohm/um), and the router took the new
  net over 133 um: M2 35.5, M3 40.3, M4 28.2, M5 22.6, M6 4.5, M7 2.1 um. M2 and M3 have 1.4 to
  1.7 times the fitted resistance per um (``flow/parasitics.tcl``), and the far gates saw 204 ps.

Trial: a second timing round
----------------------------

The same timing round run again on the repaired database and its extraction (FROM repair, TO
repair2; 4 threads, detailed routing 4, beside the ECO) found 14 nets over 120 ps on the
extraction and buffered them (13 buffers), swapped 2 cells, and put 18 hold buffers in; 89 nets
were rerouted with the rule and edge nets; 3,863 s to the end of its clean-up. Its extraction:
setup at SS +7.3 ps, hold at FF +4.7 ps, 13 pins over 150 ps
(``route-17/trial_repair2_extracted_metrics.rpt``), all scan-enable pins of clock-gate copies:
``gate_copy_414/SE`` at 174.4 ps (204.0 before), and ``gate_copy_430``, ``_589`` and ``_590`` newly
over. A second round of the same repair does not clear them: the scan-enable nets of the gate
copies, which the tree stage's copies join without buffering, are estimated under 120 ps and
route over 150 ps. The fix belongs where the copies are made (a buffered scan-enable net per
cluster of copies), not in more rounds; it is not made yet, and the flow keeps one timing round.

Eco revision
------------

The ECO in two rounds (``eco/eco.tcl``, commit b58527b) on the base's final database.

Round 1: 259 signal nets over 110 ps on the base extraction, 231 cleared by one driver resize, 28
left and buffered (42 buffers); 79 hold endpoints under the eco rules' 10 ps, 78 hold buffers;
the clock tree unchanged (24,548 nets and cells compared); 574 changed nets, 254 rule nets and 22
edge nets rerouted, detailed route 1,678 s into the round. Its extraction: setup at SS -0.1 ps at
one endpoint, hold at FF +1.3 ps, 103 pins over 110 ps (``route-17/eco_extracted_metrics.rpt``).

Round 2, on round 1's extraction: 40 signal nets over 110 ps, 31 cleared by one driver resize, 9
buffered (11 buffers); 17 hold endpoints, 17 hold buffers; the clock tree unchanged; 87 changed
nets, 254 rule nets and 20 edge nets rerouted. Its extraction: setup at SS +3.7 ps, hold at FF
+1.7 ps, 56 pins over 110 ps (``route-17/eco2_extracted_metrics.rpt``). The rounds took 1,861 s
and 2,129 s.

ECO size (``route-17/eco_size.rpt``): 148 cells added, 252 resized, none moved or removed, 400 of
95,963 base cells, 0.42% (predicted at the base's final route 0.49%; limit 3%).
``eco-size-fault`` and ``eco-clock-fault`` failed on their planted inputs as they should.

Transition at 110 ps converges slowly: 259 nets over on the base, 40 on round 1's extraction
(103 pins), and 56 pins on round 2's. Each round's new and resized nets are estimated from
placement and some route longer than that.

Swap on the first round's extraction (commit 368da8e, after this run's ECO had started): the
round script run up to its new threshold-voltage step on ``eco_1`` and its extraction (2 threads)
swapped 11 cells R to L: setup at SS -0.1 -> +2.6 ps, hold at FF +1.3 ps unchanged
(``route-17/eco_swap_test_lines.txt``). The ECO of this run does not have that step.

Sign-off of the eco revision (``route-17/signoff_eco_lines.txt``): ``SIGNOFF FAIL`` with 25 checks
passing, frozen among them (logic, clock tree, ports, pins, pin order and outline unchanged),
setup at SS +3.7 ps, LVS, DRC, IR (1.25%, 1.32%); fails:

- slack: hold at FF -3.1 ps from ``scan_in[8]`` and -0.3 ps from ``scan_in[1]`` to their chains'
  first flip-flops, 2 of 45,162 endpoints (the ECO's own extraction: +1.7 ps). Sign-off times the
  input ports from the clock pin it takes for the mean arrival
  (``u_commit.u_append.offset_last/CLK``, 286.1 ps early at FF on this path); the ECO's session
  times them from the constraints' reference, a few ps apart at FF.
- clocks: only the stale ``clocks:slew/*`` pending row (removed since);
- record: no eco row in ``runs/signoff.csv``;
- electrical (open): 56 pins over 110 ps at SS, worst ``_108959_/A1`` at 166.1 ps and
  ``gate_copy_590/SE`` at 133.4 ps.

Own checks of the eco revision: scan flush 16 of 16 chains, four-state reset on the eco netlist
passes from X, all-ones and two random starts; figures: final utilization 65.0%, hold-buffer area
0.87%, SLVT 0.0%. The hand-off views of both revisions were still being written when this
record was committed, and no ``--record`` run of this build had finished.
