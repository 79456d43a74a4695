place-2: after the first RTL timing work
========================================

Commit d4ee484 (`TRI_PER_CYCLE` = 2), flow scripts before their first commit.

::

   worst setup slack (ps)      -273.6
   total negative slack (ps)   -13690.1
   setup endpoints failing     202
   Total ... Overflow 5762   (global route of the placement)

Within ``clk_core`` the worst paths were the synchronized core reset, one net from the west edge
to every synchronous reset and clock-gate enable (-94 ps, a chain of nine buffers), and the
triangle drop count in ingress (-69 ps). The two worst overall were the bounded crossings into the
ring synchronizer and the register file's request capture (-274 and -177 ps), both fed by
high-fan-out or far-placed nets.

Fix: the drop count is summed a cycle later (9df3053); each unit takes a registered copy of the core
reset, which leaves the raw reset net with few loads (a35aedf).
