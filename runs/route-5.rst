route-5: a repair stage on the routed database's extraction
============================================================

A trial stage between detailed routing and the final stage (``flow/scripts/route_repair.tcl`` at
commit d0d369c, ``make repair FLOW_BUILD=build/flowB``), on route-4's routed database, then the
final stage and the GDS again. The stage has been taken out of the flow since. Excerpts are in
``route-5/``.

Why: route-4 met setup and hold on the global route's estimates, and sign-off's extraction found
setup 98.2 ps short at SS, hold 15.0 ps short at FF and 528 pins over the transition limit.

What it did: extraction with the platform's rules, written as a SPEF and read back at SS and FF
(``route_before_repair_metrics.rpt``: setup -98.2 ps, hold -8.0 ps at SS and -15.0 ps at FF, 528
transition violations, the same figures as sign-off's); then inside an incremental global route
``repair_design`` (312 buffers, 64 cells resized), setup repair (95 cells resized, +0.2 ps by its
own count) and hold repair (947 buffers, +5.0 ps at FF with its 5 ps margin); 174 cells moved out
of macros, and legalization. The new and changed nets had no parasitics during the repair
(EST-0027: "no estimated parasitics. Using wire load models"), so the repair counted them without
wire.

The first try cleared the wires of the 3,027 nets whose pins changed or moved, and the detailed
router stopped at DRT-1231 ("Pin g_vslot[4].u_vslot.request_data[28]/SE does not have access
point"), on a scan-enable pin that no repair had touched, next to moved cells. The second try
cleared every signal and clock wire (92,293 nets) and routed the whole design again from the
guides: no violation after 5,000 s for the stage.

Result (``final_metrics.rpt``, the final stage's report at SS on its extraction read back): hold
met at SS (+7.2 ps), but setup -190.6 ps over 494 endpoints (the worst from
``u_gather.g_side[1].u_far.in_valid[1]`` to ``u_gather.far_data[26]``) and 772 transition
violations, against route-4's -98.2 ps over 273 and 528. The repair had counted its new wires as
free, and the complete new route laid other wires than route-4's.

A whole sign-off run on route-5's database (``signoff run ... -D build=build/flowB --out
build/signoff/route5``; the lines up to the IR check are in ``signoff_summary_partial.txt``)
confirmed it: hold met in both modes at every corner; setup at SS -190.6 ps over 487 endpoints and
at TT -23.1 ps (``scan_in[13]`` into a scan input); output setup -138.4 ps on ``axi_awaddr[37]``;
772 pins over the transition limit at SS, the worst 554 ps at a long-wire buffer's input; IR drop
unchanged (3.20% and 3.34%); DRC, LVS, routing and gate-level simulation pass.

What followed: the stage is out of the flow, which stays as route-4 ran it. A next attempt keeps
the routed wires, gives the repair estimates for the nets that it changes, and clears only the
changed nets and the nets of cells that legalization moved with their neighbours, retrying
DRT-1231 pins.
