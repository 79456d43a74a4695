place-5: setup repair at placement
==================================

Commit b1a773c.

::

   repair_timing: -309.6 ps, 210 endpoints  ->  -67.0 ps, 36 endpoints
   [INFO RSZ-0051] Resized 323 instances: 24 up, 1 up match, 0 down, 298 VT
   worst setup slack (ps)      -64.8
   total negative slack (ps)   -1537.2
   setup endpoints failing     36

All 36 failing endpoints were in the commit unit's decide stage: the record length flop, 207 ps of
wire, a compare chain against the room below PB_LIMIT, then the decision and the list pointer
(957 ps of arrival against 892 ps required).

Fix: the compare result is registered and the decision reads only registers (622a3d9).
