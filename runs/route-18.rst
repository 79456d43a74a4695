route-18: release candidate run
===============================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 7471f81 with an empty build
folder (``build/flow``; 8 threads, detailed routing 14), from synthesis to the hand-off views in
one pass. Against route-17 (commit 13bf2c0 with af5daff) it changes three things:

- the tree stage puts a buffer halfway to SRAM clock drivers that are still far on their tree net
  after the tree net rounds (``flow/scripts/cts.tcl``, FLW-0101);
- the ECO resizes a driver only to 100 ps and without taking the nets at its inputs over that,
  buffers with a 35% margin, and gives endpoints reached from an input port 8 ps of hold;
- ``SIGNOFF_FLAGS`` passes ``--record`` to both sign-off runs of ``make signoff``.

The base revision fails sign-off (slack: setup -10.5 ps at SS from ``ing_valid``, hold -0.1 ps at
FF; electrical open), where route-17 passed slack. The cause of the setup miss is the port budgets'
reference register (below). No release is made from this run.

Stages of the base
------------------

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - stage
     - time
     - result
   * - synthesis, floorplan, power grid
     - 60 s, 11 s, 42 s
     - as route-17
   * - placement
     - 397 s
     - setup +3.5 ps, no failing endpoint, as route-17
   * - clock tree
     - 1,011 s
     - FLW-0101: 1 buffer put halfway to ``sram_clock_gate_10`` and ``_11``;
       ``clknet_1_1_1_clk_trunk`` 171.6 -> 67.3 ps and its new net 55.2 ps on estimates; 1 of
       254 nets above the leaves over 80 ps (130.1 ps, as route-17's second). Setup at SS -44.6 ps
       over 239 endpoints (route-17 -34.6 ps over 212), hold at FF -5.1 ps
       (``route-18/cts_metrics.rpt``)
   * - global route and repair
     - 1,489 s
     - no overflow; setup at SS -54.7 ps over 231 endpoints (route-17 -3.3 ps at one), hold at FF
       +4.4 ps, 23 transition misses. Before repair: hold at FF -66.6 ps over 631 endpoints
       (route-17 -30.6 ps over 217). The worst setup paths run from ``axi_wready`` through hold
       buffers to ``axi_wdata`` registers (``route-18/grt_metrics.rpt``)
   * - detailed route
     - 3,310 s
     - 64,363, 14,452, 12,517, 823, 114, 17, 11, 10, 10 and 0 violations by iteration
   * - extraction of the routing
     - 203 s
     - setup at SS -83.6 ps over 330 endpoints (worst ``axi_wready`` to ``axi_wdata[50]``), hold
       at FF +2.3 ps, 17 transition misses (``route-18/route_extracted_metrics.rpt``)
   * - repair, clock round
     - 161 s
     - nothing to do (leaf drivers within 72 ps, port registers within 31.7 ps of the mean)
   * - repair, timing round
     - 1,574 s
     - 783 cells R to L and 73 L to SL on failing paths, 95 buffers on 80 nets over 120 ps, 3
       cells swapped by the setup repair, 11 hold buffers; 292 nets rerouted with 255 rule nets and
       93 edge nets, 0 violations. Extraction: setup at SS +8.7 ps, hold at FF -0.1 ps at one
       endpoint, 13 pins over 150 ps (``route-18/repair_extracted_metrics.rpt``)
   * - final stage
     - 267 s
     - threshold voltage swap found nothing to gain; 98 of 97,133 cells SLVT; 239,289 fillers
       (``route-18/final_metrics.rpt``)

The tree stage's buffer did what it was for: ``clock_net_slew`` is 100.7 ps at SS on the
extraction (route-17: 2 loads over 110 ps, 120.2 ps at ``sram_clock_gate_11/CLK``), and the two
SRAM gates' clock pins read 50.8 and 51.6 ps. It also took 15 fF off ``clknet_1_1_1_clk_trunk``
after the tree had been balanced, so that half of the tree arrives earlier than the other:
flip-flop skew at SS 95.7 ps (route-17 80.6), insertion 426.3 to 521.9 ps, and the global route's
hold repair had twice as many endpoints to mend (631 against 217), whose buffers then lay on the
worst setup paths. The buffer belongs before the tree balance, or the balance must run again after
it.

Sign-off of the base
--------------------

``route-18/signoff_base_lines.txt`` (signoff 1.6d, in ``make signoff``): 25 checks pass, among them
LVS, DRC, routing, IR, clocks, gatesim, equiv. It fails slack and leaves electrical open:

- **setup at SS**: -10.5 ps from ``ing_valid`` to ``u_ingress.port_triangle_beats[5]/D``, 3
  endpoints, all from input ports, where the flow's extraction read +8.7 ps;
- **hold at FF**: -0.1 ps at one scan input (``beat_q[88]/SI``), as the flow's extraction read it;
- **transition**: 13 pins over 150 ps, all on the scan-enable nets of clock-gate copies that the
  timing round buffered anew (``wire62127`` to ten copies, 198 ps; the same copies as route-17's
  miss). The pending row is rewritten with this fourth attempt.

The setup miss is the port budgets' reference register. ``at_mean_arrival`` takes the register
nearest the mean arrival at every corner loaded. On route-18's final database and the flow's own
extraction, a session with SS and FF loaded (as the repair and the ECO run) took
``u_commit.u_append.address[16]/CLK`` (491.1 ps late at SS), and a session with SS alone (as
sign-off runs) took ``u_compact.g_buffer[0].u_buffer.g_beat[0].beat_q[113]/CLK`` (545.7 ps): the
same path read +12.7 ps in the first and -41.9 ps in the second (``route-18/reference_pin_sessions.txt``).
The SS mean that the two-corner session measures is not the one-corner session's, so a margin
computed inside the two-corner session (tried in the constraints and not kept: it computed
0.12 ps) cannot see the difference. The fix is to take each corner's reference register from a
session of that corner alone and to give the repair the difference as port margins; on route-17
the same effect cost 4.8 ps of hold at ``scan_in[8]`` in the ECO.

Own figures of the base (``route-18/figures.txt``): scan flush 16 of 16 and its planted fault
caught; four-state reset simulation of the final netlist passes and its planted fault is caught;
utilization 53.1% at the start, 65.3% final; SLVT 0.1%; hold buffers 1.37% of cell area; clock pins
66.4 ps at SS; port registers within 25.9 ps of the mean; SRAM clocks 43.1 to 106.7 ps ahead of
their registers (13 of 13 outside 50 to 60); regions: south strip 70.3%, axi_pins 70.1%,
ingress_pins 79.2%; predicted ECO size 0.47%.

Trials on route-17's databases
------------------------------

- A second transition pass in the timing round with a 45% margin on the nets that the repair made
  or changed and that have eight loads or more, run to the end of the repair on route-17's clock
  round database: 23 such nets, none over 82.5 ps on their estimates, so nothing changed. The same
  margin on every net of eight loads or more found 2,286 nets over it and inserted 2,468 buffers.
  Neither was kept.
- The ECO's first round of commit 7471f81 on route-17's base (4 threads,
  ``route-18/eco_trial_on_route17.txt``): 211 nets cleared by a resize to 100 ps, 48 buffered,
  18 delay cells at endpoints from input ports; its extraction: setup +2.9 ps (route-17's round:
  -0.1), hold at FF +1.6 ps, 70 pins over 110 ps (route-17's round: 103). The worst, 184.5 ps,
  are nets whose driver the ECO raised (``place39574`` BUFx5 to BUFx10): a larger cell moves in
  legalization and its nets are routed anew, longer than the wire on which the resize was judged.

ECO and sign-off of the eco revision
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - round
     - time
     - result
   * - 1, on the base
     - about 31 min
     - no swap (setup +8.7 ps on the base's extraction); 280 nets over 110 ps, 228 cleared by one
       resize to 100 ps, 51 buffered (109 buffers, 35% margin); 74 hold buffers; 15 delay cells
       at endpoints from input ports; 620 nets rerouted. Extraction: setup at SS +8.4 ps, hold at
       FF +1.3 ps, 160 pins over 110 ps (``route-18/eco_extracted_metrics.rpt``)
   * - 2, on round 1
     - about 30 min
     - 45 nets over, 30 cleared by a resize, 15 buffered (17 buffers); 8 hold buffers; 1 delay
       cell from an input port; 87 nets rerouted. Extraction: setup at SS +8.2 ps, hold at FF
       +2.7 ps, 10 pins over 110 ps (``route-18/eco2_extracted_metrics.rpt``)

ECO size (``make eco-size``): 224 added, 271 resized, 0 moved of 97,219 base cells, 0.51% (figure
predicted 0.47%); ``eco-size-fault`` and ``eco-clock-fault`` fail on their plants as they should.

Sign-off of the eco revision (``route-18/signoff_eco_lines.txt``, 1.6d): 26 checks pass, among
them frozen, LVS, DRC, IR, routing and the clock checks; hold at FF with 10 ps of uncertainty is
met (+2.7 ps; route-17 -3.1 ps at ``scan_in[8]``). It fails slack on setup at SS, -12.4 ps from
``axi_wready`` to ``u_commit.u_retire.w_out_valid/D`` over 4 endpoints from input ports, where
the ECO's extraction read +8.2 ps: the same read order as the base's miss. Electrical stays open:
10 pins over 110 ps at SS, worst ``place42871/A`` 117.5 ps (route-17 56 pins, 166.1 ps); the
pending row now names the eco's three attempts.

Own checks of the eco revision: scan flush 16 of 16; four-state reset simulation of its netlist
passes (X, all-ones, two random starts); figures (``route-18/figures_eco.txt``): utilization 65.4%,
SLVT 0.1%, hold buffers 1.43% of cell area, clock nets 96.6 ps at most (the ECO reroutes the rule
nets of the tree), south strip 70.5%. The eco's predicted-size figure and the hand-off views of
this run had not finished when this record was written.

Records
-------

``runs/signoff.csv`` holds both revisions' rows of this run, written by ``--record`` within
``make signoff`` in the clone. The clone had no lock folder beside it, so sign-off compared no
lock there (``N/A lock``); ``signoff/`` holds the same limits.
