clock-4: routing the clock nets alone to choose the upper tree rule's layers
============================================================================

Route-9's detailed route ended its search with 231 rectangle-only violations on M4 and M5, on 40
nets of the upper tree rule (double width and spacing on M4 to M7), and a whole detailed route
takes over two hours. This run judges a rule in about 20 minutes: it routes the clock nets alone.

Method
------

``runs/clock-4/clock_only_route.tcl`` reads the tree-stage database of run route-11
(``build/r12/5_cts.odb``: the flow of this commit from an empty build folder, with tree-stage
figures equal to route-9's: setup at SS -26.4 ps, hold at FF -5.3 ps, clock pins up to 73.8 ps,
1,205 hold buffers), gives the 257 upper tree nets the rule under test, removes the 93,126 nets
that are neither clock nor supply nets, and runs the flow's global route and the 24-iteration
detailed route on the 1,656 clock nets. Rectangle-only violations are shapes of one net, so they
show without the signal nets; spacing to signal nets does not, and the whole route still decides.
Three threads each, three variants side by side; ``runs/clock-4/violations.sh`` counts a report.

::

  CLOCK_THREADS=3 CLOCK_ODB=build/r12/5_cts.odb CLOCK_RULE=<rule> CLOCK_OUT=build/clock4/<rule> \
    openroad -no_init -no_splash -exit runs/clock-4/clock_only_route.tcl

Results
-------

Violations after each iteration of the detailed route (``DRT-0199`` lines of each log):

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - upper tree rule
     - violations by iteration
     - time
   * - double width and spacing on M4 to M7 (route-9)
     - 9,712, 2,258, 1,891, 970, 644, 520, 440 (stopped at the 7th iteration)
     - stopped
   * - double width and spacing on M6 and M7
     - 4,692, 224, 47, 3, 3, 0
     - 1,279 s
   * - none (default rule)
     - 4,658, 222, 38, 3, 3, 0
     - 884 s

The route-9 rule reproduces route-9's failure on the clock nets alone; the rule on M6 and M7 routes
clean, as the default rule does. The global route of the clock nets puts them on M4 (26.0 mm of
49.2 mm detailed wire) and M5 (14.9 mm); M6 carries 0.8 mm and M7 none. So the rule on M6 and M7
costs nothing in routing, and it also changes little: the long horizontal tree runs stay on M4 at
default width, where route-8r's 225 ps net ran. Where the signal nets fill M4 the router may move
clock wires up to M6, and there the rule takes effect.

A fourth variant keeps the rule on M6 and M7 and routes the clock nets on M5 to M7 only
(``CLOCK_LAYERS=M5-M7``, two threads): its global route puts the horizontal runs on M6 (demand
54,820 on M6, 1,328 on M4, against 2,547 and 49,846 with M4 to M7). Its detailed route also ends
clean: 7,866, 464, 172, 38, 1, 1, 0 violations, in 2,141 s, with 19.2 mm on M6 and 4.7 mm on M4
(49.6 mm in all, 102,184 vias against about 89,400). That variant puts the long tree runs on the
rule's double width, but it moves 19 mm of clock wire onto M6, which the signal nets fill to 48%
on route-11's global route, and it was not tried with the signal nets; it is the candidate for the
run after route-11 if route-11's clock nets stay slow.

Width 1.5 times the minimum
---------------------------

Route-11's sign-off groups (``route-11.rst``) found that the kit's DRC deck rejects rule wires
whose width is an even multiple of the minimum across the layer (``M5.W.3``, ``M6.W.3``). A fifth
variant (``CLOCK_RULE=w15``, three threads, the same database) gives the upper tree nets 1.5 times
the width and double spacing on M4 to M7: 31,095 violations after the first iteration and 26,801
after the second, against 9,712 and 2,258 for the double width, so it was stopped there. A width of
1.5 times does not route alone.

Two more variants ran side by side at the end of the session, with the repair of route-11 on the
same machine: three times the width and double spacing on M4 to M7 (``w30``): 9,127 and 1,751
violations after two iterations, the course of the double width, stopped there; the default width
and double spacing on M4 to M7 (``s20``): 5,100, 284, 74, 3, 3, 0, clean. Of the rules tried, only
those that keep the default width on M4 and M5 route clean; the spacing rule keeps the upper tree
nets' coupling down but not their resistance.

Decision
--------

The tree stage gives the upper tree nets double width and spacing on M6 and M7 only
(``flow/scripts/cts.tcl``), and the clean-up rounds of the base flow keep every cell that drives a
clock net in place (``drives_clock_net`` in ``flow/scripts/route_wires.tcl``). Run route-11 takes
both through the whole route.

The flow's rules of commit 4efb8dd
----------------------------------

After route-11 the tree stage gives both clock rules the default width with double spacing, the
upper tree rule on M4 to M7 (241 nets) and the trunk rule on M4 to M7 (5 nets). A clock-only route
of that flow's tree-stage database (``CLOCK_RULE=flow``, four threads, ``build/r13/5_cts.odb`` of
commit 4efb8dd, whose later run was stopped at the global route) ended clean: 4,846, 279, 68, 4,
4, 0 violations, in about 15 minutes, with 26.1 mm of clock wire on M4, 14.5 mm on M5 and 0.8 mm
on M6.
