place-1: first placement
========================

Commit c022dcd, with the flow scripts before their first commit. SS, 0.943 ns, placement
parasitics, ideal clocks, no setup repair.

::

   worst setup slack (ps)      -706.6
   total negative slack (ps)   -456974.6
   setup endpoints failing     1791

Almost every failing path started or ended in the commit unit. The worst 192 ran from the
writer's state through the triangle-buffer read address, which the writer drove combinationally,
into compaction's 256-bit read mux (1598 ps of arrival). Next came the append address add
(-532 ps), the gather FIFO's write enables (-467 ps), the running pointer and fit compare
(-445 ps), the AXI slices' inputs (-400 ps) and the register file's counters (-294 ps).

Fix: the read address, the slices' loads and the gather enables come from flip-flops, and the
wide adds and compares are cut into registered steps (commit d4ee484, run place-2).
