route-3: a clock trunk shared by the register and gate trees
=============================================================

The flow from synthesis at commit 2688984 (``make gds`` in ``build/flow``, 8 threads), with the RTL
of route-1 and route-2 plus the compaction gate enables from flip-flops (commit 1360079) and bus
ports kept by synthesis. Excerpts are in ``route-3/``.

Why: in route-2's trial global route the register tree and the gate trees had started from two
points 30 um apart, each reached from the west ``clk`` pin over a buffer chain of its own (three
``repair_clock_nets`` buffers for the gates, seven delay buffers for the registers). The estimates
had balanced them; on the global route's parasitics the gates' chain came out some 80 ps later
(``clk_core`` skew 404 ps between a reset copy and a slot gate), which gave the -129 ps of hold at
FF. The clock-tree stage now puts one BUFx16f at the middle of the core's width on top of the
south strip and moves every sink of the pin's net to it before the tree is built, so both trees
start there and share the buffered wire from the pin.

Clock tree (``cts_metrics.rpt``): setup at SS -62.6 ps over 661 endpoints (route-2: -93.5 ps over
339), the worst again from ``plan_slot[2]`` into the commit writer's staging registers; hold at FF
-14.2 ps over 546 endpoints before the global-route repair. The worst clock pin was 165.6 ps at
SS on placement parasitics: two leaf clusters straddled a vertex SRAM, with 21 flip-flops in two
channels 90 um apart (``clknet_leaf_221``, x = 310 and 402 um). Commit 52324b4 splits such leaves
(see route-4).

Global route (``grt_congestion_summary.txt``, ``grt_congestion.rpt``): after 30 congestion
iterations, with a fifth kept back on M2 to M4 and nothing on M5 to M7 (the settings that routed
route-2's trial without overflow), total overflow 372, M4 218 and M6 154, never more than 3 on an
edge. All nine congested regions lie at x = 322 to 324 um, y = 57 to 78 um: the west pin edge of
the fifth vertex SRAM, where M4's horizontal tracks end at the macro and the read data of slots 4
to 6 crosses over it on M6. The stage stopped there, as it then did on any overflow.

What followed: 15% kept back on M2 to M4 instead of a fifth, and the overflow that remains is
counted and reported instead of stopping the stage, with detailed routing left to clear it (commit
of route-4). This run was not continued: route-4 runs the current RTL.
