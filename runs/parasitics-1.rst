parasitics-1: which nets keep a read SPEF during repair
=======================================================

Question: once a routed database's extraction is read, do ``repair_design`` and ``repair_timing``
time the nets they leave alone on that extraction, or re-estimate every net from placement? The
ECO and the repair after routing rely on the first.

Method (``parasitics-1/write_spef.tcl``, ``parasitics-1/read_spef.tcl``, on route-17's placed
database, 8 threads): one session writes the placement estimates with the signal wire resistance
and capacitance tripled as SPEF; a second reads that SPEF at SS and FF and, after each step, counts
the 90,912 signal nets whose wire capacitance at SS equals the SPEF's, is lower (re-estimated at
the normal values) or higher.

Result (``parasitics-1/read_spef_lines.txt``):

.. list-table::
   :header-rows: 1

   * - after
     - nets as read
     - nets lower
   * - ``read_spef``
     - 90,912
     - 0
   * - ``est::set_parasitics_src placement``
     - 90,912
     - 0
   * - ``repair_design`` with every net dont_touch
     - 90,912
     - 0
   * - ``repair_timing -hold`` (282 buffers)
     - 90,630
     - 282
   * - ``estimate_parasitics -placement``
     - 108
     - 90,804

Repair keeps the read parasitics of every net it does not edit and estimates only the nets it
edits; an explicit ``estimate_parasitics -placement`` replaces them all. The ECO's comment that the
base extraction was no longer in use after the parasitics source was set was wrong and is
corrected (``eco/eco.tcl``).
