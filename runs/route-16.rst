route-16: release run of the flow after route-15's sign-off
==========================================================

``make signoff`` in a fresh clone with an empty build folder (``build/flow``; 8 threads, detailed
routing 14), the flow of commits 886fb58 to 66a7ecc: clock nets above the leaves on M6 and M7 and
held to 80 ps on the tree stage's estimates, leaf drivers at their largest size split, the final
stage's threshold-voltage swap on the repaired routing's extraction, placement blockages removed
before the fill (``runs/route-15.rst``, ``runs/clock-5.rst``). The clone started on 886fb58; its
tree stage was stopped twice and restarted in the same folder on later commits whose inputs up to
placement are the same (stamps on content): on 5cb92a0 (eight rounds of tree net sizes and splits,
which carried the splits to the root, see ``runs/clock-5.rst``) and on 66a7ecc (four rounds).
Commits after 66a7ecc that the run reads at its later steps change no stage's inputs: the figure
scripts, the ECO's fault case, the pin order and the documents.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - stage
     - time
     - result
   * - placement
     - 519 s
     - setup +3.5 ps, no failing endpoint (as route-15; the clock layers do not reach placement)
   * - clock tree
     - 1,228 s
     - setup at SS -34.6 ps over 212 endpoints (worst ``ing_valid`` to the ingress skid's spare
       registers), hold at FF -1.9 ps over 8, clock pins up to 65.2 ps (route-15: 77.6 ps), port
       registers within 22.0 ps of the mean, 1,039 hold buffers; 253 clock nets above the leaves,
       2 over 80 ps on estimates, worst 171.6 ps (``clknet_1_1_1_clk_trunk``); SRAM advance 3.6 to
       107.5 ps (``route-16/cts_metrics.rpt``, ``route-16/cts_tree_nets.rpt``,
       ``route-16/cts_sram_clock.rpt``, ``route-16/cts_log_lines.txt``)
   * - global route and repair
     - 1,394 s
     - no overflow, 34.11% of the resource (route-15: 32.91%), 1,218,506 um; M6 40.86%, M7 2.48%;
       setup at SS -3.3 ps at one endpoint, hold at FF +3.2 ps, 21 transition misses, clock pins
       up to 67.2 ps, 140 hold buffers (``route-16/grt_metrics.rpt``)
   * - detailed route
     - 3,054 s
     - 62,780, 14,405, 12,244, 862, 59, 13, 12, 12 and 0 violations by iteration (route-15: 0 after
       ten); the clock nets above the leaves on M6 and M7 routed with the rest
   * - extraction of the routing
     - 
     - setup at SS -13.4 ps over 2 endpoints, hold at FF +0.6 ps, 33 transition misses
       (``route-16/route_extracted_metrics.rpt``); clock nets above the leaves at most 102.5 ps at
       their loads (``clknet_1_1_1_clk_trunk``, 171.6 ps on the tree stage's estimates; route-15:
       188.4 ps), read with ``runs/clock-5/tree_slew.tcl`` on ``6_route.spef``
   * - repair, clock round
     - 
     - nothing to do: no leaf driver over 72 ps at SS, port registers within 27.1 ps of the mean
   * - repair timing round, final, sign-off, eco revision, hand-off views
     - not finished
     - the timing round swapped 16 cells R to L before its repair; the machine was replaced before
       the round's end was read, with the build folder. Route-17, the same flow from a fresh
       clone, came through every stage before this one with the same figures and stopped in this
       round's setup repair with GRT-0703 (``runs/route-17.rst``)
