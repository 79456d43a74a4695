place-6: setup met at placement
===============================

Commit 622a3d9, one run of ``.ci/run`` on a clean checkout (model tests, function checks, the flow
through placement, the early constraint check), 26 minutes in all. Its report excerpts were
replaced by place-7's, which ran on the outline that this run's target check showed to be off.

::

   worst setup slack (ps)      21.2
   total negative slack (ps)   0.0
   setup endpoints failing     0
   Total ... Overflow 2         (global route of the placement, M2 and M4)

With the decide stage's compare registered, the register paths all met and setup repair had nothing
left to do. The worst path is now the ``axi_bready`` output: the synchronized core reset gates it
at once (DR-14), and the path crosses from the reset synchronizer at the west edge to the AXI pins
at the south centre against a 470 ps output budget. Region densities stayed under their caps.

Not yet run: the clock tree, routing and the sign-off timing with extracted parasitics, so these
figures use ideal clocks and placement parasitics.
