route-1: the first pass past placement
======================================

Commit 4d04f2e, ``make final`` in ``build/flow`` on this machine, with other runs sharing it.
Excerpts of its reports are in ``route-1/``. The stages up to placement reran because the power
grid and the placement script changed.

What changed before this run, and why
-------------------------------------

Each change below was made after reading a trial run of the scripts on a scratch copy of the
databases; the trials ran scripts that were not committed, and are described, not recorded.

- Routing capacity. The global route of place-7's placement overflowed by 1,306 (the router's
  total) with a quarter of every layer kept back. The overflow was horizontal (M2, M4, M6) in a column of gcells at x = 330.6 um, the column that holds
  both straps of one M5 pair, south of the fifth vertex SRAM, where the east read bus meets the
  buses that pass. M5 and M7 carried 20% and 3% of their capacity. Keeping back 5% instead of 25%
  on M5 to M7, which run over the macros with no pin access, left 19 overflows; a capped
  density at the read-bus merge areas made it worse (1,059), since the cells moved into the strip
  beside them. M6 straps at 10.8 um instead of 5.4 um then gave a global route of the placement
  with no overflow in 30 iterations.
- Tie cells. Synthesis gives one TIELO for 68 pins, among them SRAM data inputs, which read
  924 ps of transition; each load now gets its own tie cell at placement.
- Clock gates. The tree builder hangs each clock gate where a flip-flop would hang, so the gated
  flip-flops arrived up to 125 ps after the ungated ones, and a trial took 5,527 hold buffers.
  Gates now move to earlier nets of the ungated tree (``cts_gate_balance.rpt``). Unbounded, the
  moves left the compaction buffer's gate enables 341 ps short, so a move is bounded by the
  enable's setup slack less 30 ps.
- SRAM clocks. Hung straight on a tree net, an SRAM clock pin (25 fF) slowed its whole subtree by
  60 ps. Each SRAM now has a buffer or a copy of its gate of its own (``cts_sram_clock.rpt``).
- Scan order. Reordered inside the placement chains, 79% of links shared a leaf net, and the
  jumps between leaves gave 8,168 transition violations at the scan inputs, which took 16,548
  repair buffers. Chains formed again by gate and leaf gave 94% and 749 buffers.

The clock-tree stage
--------------------

The first clock-tree run stopped in detailed placement: a tree buffer (``clkbuf_leaf_0_clk``)
stood on the core's north edge above a vertex SRAM, out of the legalizer's reach (DPL-0036). The
script now moves such cells into the core before legalization. The stage was resumed from the
database that it writes before legalization (``5_cts-failed.odb``), with the legalization and the
reports of the new script; on that database the first, narrower move had already put 125 cells out
of the macros, so a run from the start of the stage can place a few cells differently.

After the tree (placement parasitics, SS and FF loaded; ``cts_metrics.rpt``): setup -104.1 ps at
SS over 183 endpoints, hold -33.0 ps at FF over 1,986 endpoints, 43 transition violations, clock
pins at 30.5 ps on average and 131.1 ps at worst. 5,745 hold buffers went in; setup lost to them is
repaired on the global route's parasitics. The worst setup path runs in the commit writer, with six
hold buffers in it and its capture register clocked 57 ps before its launch register
(``cts_worst_setup.rpt``); the next starts at ``axi_wready``, whose 470 ps budget counts from the
mean arrival while the W slice's registers are clocked some 50 to 70 ps before it
(``cts_axi_wready_setup.rpt``).

Sign-off checks on the clock-tree database
------------------------------------------

``signoff run --only`` with the project's configuration and ``files.odb`` set to the clock-tree
database (``signoff_cts_database.txt``): size, equiv and rtl pass; structure failed on the
constant AXI outputs and the unread ``axi_bid``, and crossings on register names, both mended in
the configuration and then passing; gatesim cannot bind either netlist, whose bus ports synthesis
split into bits; placement, macros and grid pass.

The project's scan flush test on the netlist of the clock-tree database, with the chain report of
the stage, passes on all 16 chains (``scan_flush_cts.txt``).

The project's figures on the clock-tree database (``figures_cts.txt``, placement parasitics, the
platform's clock wire estimate): starting utilization 52.0%, 62.5% after the tree; SLVT 0%;
hold buffers 2.84% of cell area; predicted ECO size 7.66% of instances, over its 3% bar; the south
strip at 68.1% against its 65% target after the tree and repair buffers.

Global route
------------

The global route of the clock-tree database did not converge: after 30 congestion iterations
(about 60 minutes, one thread) the router's total overflow was 1,319 (M6 650, M4 530, M2 116, the
rest 23), and the stage stopped, as it must, before repair and detailed routing
(``grt_congestion_summary.txt``). Against the trial route of the placement, which had none, the
demand rose by a fifth (1.77 to 2.14 million track units): the clock tree on M4 to M7, 5,745 hold
buffers and about 800 repair buffers. Three quarters of the congestion report's markers lie between
x = 300 and 360 um, at the east inner vertex channel and the pin edge of the fifth vertex SRAM,
where the east read bus leaves the channel; the same channel on the west side has almost none.
Detailed routing, fill, GDS and the whole sign-off run have not run on route-1.
