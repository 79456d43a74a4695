route-2: SRAM clocks ahead of their input registers
====================================================

The clock-tree stage of route-1 again at commit ee30167, from route-1's placement (``make grt`` in
``build/flow``), with one change: each SRAM clock pin is aimed 70 ps at SS ahead of the mean of the registers that
drive its inputs, instead of 55 ps ahead of the mean of all its pin registers. Excerpts are in
``route-2/``.

Why: in route-1, 3,400 of the 5,745 hold buffers stood in the two east vertex channels
(x = 300 to 320 and 380 to 400 um), one on each data input of the east vertex SRAMs, and those
channels are where route-1's global route overflowed. The macros' 50 ps input hold binds at FF,
where 55 ps of advance at SS is about 35 ps, and the read registers, which arrive later, had lifted
the mean that the advance counted from.

Clock tree (``cts_sram_clock.rpt``, ``cts_metrics.rpt``): the SRAM clock pins stand 52.6 to
86.4 ps ahead of their input registers at SS. Hold repair put in 3,325 buffers instead of 5,745:
43 in the east outer channel (1,690 in route-1), 724 in the east inner channel (1,689) and 611 in
the west inner channel (109). Setup at SS is -93.5 ps over 339 endpoints, the worst from
``axi_wready`` (``cts_worst_setup.rpt``); hold at FF -12.4 ps over 543 endpoints before the
global-route repair. 90,618 standard cells of 14,559 um2.

Global route (``grt_congestion_summary.txt``): after 30 congestion iterations (3,514 s) the router's
total overflow was 1,229 (M6 591, M4 523, M2 108), against 1,319 in route-1, and the stage stopped
before repair and detailed routing. The congestion report's markers still lie mostly at
x = 320 to 340 um, at the pin edge of the fifth vertex SRAM and the strip below it, from the south
edge to the north: the hold buffers were not what filled it. Every net between the east end and the
centre crosses that line, south of the vertex row on M2, M4 and M6 and over the macros on M6 alone.

Two trials of the same stage on this database, with the script's adjustments changed by one line:
keeping nothing back on M5 to M7 left 274 (M4 149, M6 117); keeping back a fifth instead of a
quarter on M2 to M4 left 894, and both together routed without overflow in 1,371 s (trial L2, at
4 threads). The global-route stage takes both settings since commit 790bc0e; the
placement keeps its own. On that trial's global-route parasitics, before its repair, setup at SS
is -206.6 ps over 1,437 endpoints, hold at FF -129.0 ps over 4,706 endpoints, 804 transition
violations, and the worst clock pin 215.7 ps: the tree was built on estimates, and the routed
clock wires take more. The trial's repair then stopped: repair_design put in 946 buffers, and in
the setup repair that followed, the incremental global route failed with GRT-0229 ("Vertical edge
usage exceeds the maximum allowed ... usage=65535 limit=3400"), so the stage's repair inside
-start_incremental and -end_incremental does not run on this design as it stands; the next run has
to repair on the global route's parasitics without the incremental router and route again, or
carry the repair to the routed database.

The cause is not found yet. Counted on the clock-tree database by the places of each net's pins,
2,171 nets cross x = 330 um and 2,295 cross its mirror line on the west side, x = 110 um, where the
route has almost no overflow; so the east crossing carries no more nets than the west one, and the
difference lies in where they cross (the strip against the macros' M6, and the pin access at the
fifth SRAM's edge), which the next run has to find from the route's guides.

What the congestion report names there (2,663 nets at x = 319 to 341 um, from its markers, placed
spans on the clock-tree database): 1,326 nets span 40 to 100 um and 69 more than 100 um. Among the
named ones are the SRAM read data of vertex slots 5, 4 and 6 (180, 112 and 74 nets): slot 6's data
comes from the next channel to the east, so its first read-stage registers stand west of its own
channel; and leaf clock nets of the compaction buffer's beat registers, each 100 to 145 um long
and 2 to 6 um tall, since one beat's 192 bits lie along the strip from x = 235 to 395 um. Both are
placement matters for the next run: the read stage in its own channel, and each beat's bits
together.
