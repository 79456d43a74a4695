route-4: the first routed database, GDS and whole sign-off run
===============================================================

The flow from synthesis in ``build/flowB`` (``make gds FLOW_BUILD=build/flowB``, 8 threads,
detailed routing 14), with the RTL after the second review's cases (commit 3e93165: the ring reset
asserted at ``ring_clk`` edges), the clock trunk of route-3 and a leaf split in the clock-tree
stage; the global-route and detailed-route scripts as of commit 59a9454. Excerpts are in
``route-4/``.

Clock tree (``cts_metrics.rpt``): 44 leaves whose sinks spanned more than 60 um were split, and
the worst clock pin came down from 165.6 ps (route-3) to 76.5 ps at SS on placement parasitics.
Setup at SS -76.8 ps over 568 endpoints, hold at FF -12.6 ps over 380, before the global route.

Global route: with 15% kept back on M2 to M4 and nothing on M5 to M7 the first route had no
overflow after 8 congestion iterations and took 3 minutes (route-3: 372 after 30 iterations and
25 minutes with a fifth kept back). On its parasitics, before repair, setup was -131.0 ps over 933
endpoints and hold at FF -26.0 ps. The first try of the stage stopped in legalization after the
transition repair (DPL-0036 on 11 ``repair_design`` wire buffers inside macros); the stage now
moves such cells to free rows first (commit 6a7c772). Transition, setup and hold repair, each in
an incremental route of its own, ended without overflow and without GRT-0229, at +3.9 ps setup
(SS) and +4.4 ps hold (FF) with no failing endpoint and 153 transition violations
(``grt_metrics.rpt``); 1,122 s for the stage.

Detailed route: no violation left after 3,322 s (58,774 after the first pass, 53 after the eighth,
0 at the end); 18 GB at most. Fill put in 272,428 filler cells; the GDS was streamed in 57 s.
89,633 standard cells of 14,451 um2, 13 macros.

The final stage's own report read hold at SS 75 ps short, because the extraction was never read
back into the timer as a SPEF, so it timed the clock nets with almost no wire (0.9 fF on the
trunk's first net, where sign-off reads 16.2 fF). That report is not used; since commit 28835db the
final stage reads its extraction back.

Sign-off (``signoff run signoff/bodhran_mow.toml -D build=build/flowB``, 1,789 s; whole run, both
modes, ``signoff_summary.txt``): 23 checks pass, among them equiv, rtl, structure, crossings,
placement, macros, grid, routing, drc, lvs, power (82.6 mW), sdc, constrained and exceptions.
Failed:

- slack: setup at SS -98.2 ps over 273 endpoints (``gr_valid`` back to itself through two chains
  of buffers for long wires), output setup at SS -38.3 ps on ``axi_awaddr[30]``; hold at SS
  -8.0 ps (23 endpoints, SRAM read data into ``u_gather.far_data``) and at FF -15.0 ps (420
  endpoints, mostly vertex SRAM address and data inputs); in shift mode output setup -527 ps from
  ``rst_n`` to ``ing_ready`` at SS.
- electrical: 528 pins over the 150 ps transition limit at SS, the worst the ``axi_awaddr`` outputs
  (315 ps).
- clocks: port registers up to 107 ps from the mean arrival (at most 47 ps), 20 of 887; 15 clock
  pins over 60 ps at TT (77.6 ps).
- ir: 3.20% on VDD and 3.34% on VSS (at most 3%), at the tail SRAM, with the supply fed over six M8
  pin shapes a net.
- gatesim: every run passed on both netlists, so the pending row written for the split bus ports
  fails as stale and is removed.
- record: ``runs/signoff.csv`` had no row yet.

The project's figures on this database (``figures.txt``): utilization 52.0% at the start and 61.3%
at the end by the plan's definition (76.2% by sign-off's), SLVT 0%, hold buffers 1.59% of the cell
area, predicted ECO size 3.48% (over the 3% bar: 1,171 endpoints under 5 ps of eco hold slack and
1,951 nets over 110 ps), south strip 67.2% (over 65%), SRAM clocks 16 to 137 ps ahead of their pin
registers instead of 50 to 60. The scan flush passed on all 16 chains of the final netlist and
failed on the planted broken chain.

What followed: a trial repair stage on the routed database's extraction (route-5), taken out again.
