# Bodhran-MOW

Bodhran-MOW is the meshlet output writer of a tile-based mobile GPU. Finished workgroups arrive out of
order on a 256-bit stream into eight slots; the block compacts each meshlet (culled triangles out,
vertex indices remapped), finds its FP32 screen box and the coarse bins it covers, retires the slots
in API order, writes each meshlet record over a 256-bit AXI4 write master and appends it to every
covered bin's list. Configuration and status ride a daisy-chained register ring. It is one flat ASAP7
level, `bodhran_mow`, with 13 SRAM macros, at 1.06 GHz (0.943 ns).

![layout](doc/images/cts.png)

The layout after the clock tree of run route-1: SRAM macros in blue, flip-flops in green, other
cells in grey. The picture is drawn by `make picture` (`flow/scripts/layout_boxes.tcl` and
`flow/scripts/layout_image.py`) from the database of the clock-tree stage.

The specification is [doc/plan.rst](doc/plan.rst) (structure, floorplan, clocking, budgets) with
[doc/interface.rst](doc/interface.rst) (ports, formats, the outcome wherever requests meet, resets),
[doc/ring-map.rst](doc/ring-map.rst) (register map) and [doc/design_review.rst](doc/design_review.rst) (review
findings and what shows each fix).

## State

First full pass of the `base` revision, in progress. The flow has every stage from synthesis to GDS
(`make final gds`), with the project's own scan flush test and figure scripts; detailed routing has
not run on this design yet, and the fill and GDS stream scripts were tried on the placed database
only. Run route-1 (commit 4d04f2e, `runs/route-1.rst`) passed
placement and the clock tree, and its global route did not converge (overflow 1,319 after 30
congestion iterations), so detailed routing did not start. Run route-2 (commit ee30167,
`runs/route-2.rst`) repeats the clock tree with the SRAM clocks aimed ahead of their input
registers, which moved most hold buffers out of the east channels, but its global route still
overflowed (1,229), so the congestion is the buses', not the hold buffers'. The whole sign-off run of a routed database has not run yet.
Figures from earlier runs name their run.

| target | specification | measured | run |
|---|---|---|---|
| clock `clk_core` | 0.943 ns | 0.943 ns in every run | all |
| throughput, full meshlets | at most 100 cycles per meshlet | 97 (`bench_cycles_per_meshlet`) | place-7 (`make function`) |
| mixed full and small meshlets | no target | 66 cycles per meshlet | place-7 |
| bench | all runs pass | 10 of 10 runs pass | place-7 |
| coverage | 90% of lines and branches | 99.8% of lines, 99.6% of branches | place-7 |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | place-7 |
| `TRI_PER_CYCLE` = 4 (the value the bench does not build) | at most 100 cycles | 97, mixed 58 | `make bench-tpc` at 622a3d9 |
| cells | about 50,000 (ceiling 100,000; sign-off's size bar 1.5 times) | 83,149 synthesised (sign-off `size` passes); 93,035 after the clock tree and repair, taps and macros aside | route-1 |
| starting utilization | 52% (Plan, Floorplan) | 52.0% | route-1 (`figure_utilization.tcl`) |
| utilization after the clock tree | no target | 62.5% by the plan's definition (repair, tree and hold buffers in); 76.9% by sign-off's, which counts the macros | route-1, clock-tree database |
| outline | 5:1 | die 441.3 x 88.3 um, 4.999:1 | route-1 (`make check-targets`) |
| setup at placement, SS, ideal clocks | WNS no worse than -47 ps | +5.7 ps, no failing endpoint | route-1 |
| setup after the clock tree, SS, placement parasitics | met at sign-off | -104.1 ps, 183 endpoints (see Timing); route-2 -93.5 ps, 339 endpoints, worst from `axi_wready` | route-1, route-2 |
| hold after the clock tree, FF | met at sign-off | -33.0 ps, 1,986 endpoints, before the global-route repair | route-1 |
| global-route overflow | none before detailed routing | 1,319 on the clock-tree database after 30 iterations (M6 650, M4 530, M2 116); 1,229 in route-2; none on the placement alone in a trial with M6 at 10.8 um | route-1, route-2 (`grt_congestion_summary.txt`) |
| clock skew, `clk_core`, gated groups | balanced (DR-9, DR-10) | ungated flip-flops' mean 507.8 ps (SS); 26 of 53 gate groups within 13 ps of it; the 24 compaction-buffer gates 22 to 101 ps late, the tail cache's 68 ps and a copy of the remap table's gate 35 ps, each held back by its enable's setup slack (see Open); one vertex slot 18 ps early | route-1, `cts_gate_balance.rpt` |
| SRAM clock advance (DR-9) | 50 to 60 ps ahead of the pin registers | route-1, against all pin registers: 10 of 13 SRAMs at 52.7 to 56.9 ps, the others 19.6, 64.7 and 71.4 ps, and 3,400 hold buffers on the east SRAMs' inputs; route-2, against the input registers, aimed at 70 ps at SS (about 45 at FF): 52.6 to 86.4 ps | route-1 and route-2, `cts_sram_clock.rpt` |
| clock-pin transition, SS (DR-13) | built to about 90 ps, at most 110 ps | mean 30.5 ps, worst 131.1 ps over 20,423 register clock pins (placement parasitics) | route-1, `cts_metrics.rpt` |
| scan chains after the tree (DR-10) | neighbours share a clock leaf | 19,112 of 20,390 links share a leaf net; 16 chains of 132 to 1,352 | route-1 |
| scan flush, own test | every chain shifts its length | 16 of 16 chains on the netlist of the clock-tree database, chains formed again (`runs/route-1/scan_flush_cts.txt`); 16 of 16 on the placed netlist; fails on a broken chain as it must | route-1 (`make scan-flush` on the clock-tree netlist), `make scan-flush-place` |
| hold-buffer area | at most 10% of cell area | 2.84% after the clock tree (5,745 buffers); route-2 has 3,325 | route-1, clock-tree database; route-2 |
| SLVT share | at most 28% of cells | 0% | route-1 |
| predicted ECO size (DR-10) | under 3% of instances | 7.66% on the clock-tree database (placement parasitics, before the global-route hold repair): 6,612 endpoints under 5 ps of eco hold slack, most at FF, and 516 nets over 110 ps | route-1, clock-tree database |
| logic checks on the clock-tree netlist | pass | size, equiv, rtl, structure, crossings pass; gatesim cannot bind the netlists' split bus ports | `signoff run --only` on the clock-tree database |
| layout checks on the clock-tree database | pass | placement, macros, grid pass | `signoff run --only` on the clock-tree database |

Closed: the function checks (place-7), the floorplan and target check, the power grid with M6 at
10.8 um, global placement and setup timing at placement, the clock tree with its gate balance and
SRAM drivers, the scan reorder, and the project's own checks, each seen to fail on a planted input
(`check-targets-fault`, `scan-flush-fault`, `figures-fault`).

Open:
- Routing: the global route of the clock-tree database overflows by 1,319 (route-1) and 1,229
  (route-2), mostly at x = 320 to 340 um, the pin edge of the fifth vertex SRAM and the strip below
  it, across the die's height: every net between the east end and the centre crosses that line,
  south of the vertex row on M2, M4 and M6 and over the macros on M6 alone. The tree and the repair
  buffers raised the demand by a fifth over the placement, whose route was clean. A trial that kept
  nothing back on M5 to M7 and a fifth on M2 to M4 routed route-2's clock-tree database without
  overflow, and the global-route stage takes those settings since commit 790bc0e; on that route's
  parasitics, before repair, setup is -206.6 ps and hold at FF -129.0 ps, and the worst clock pin
  reads 215.7 ps, and the repair inside the incremental global route stopped with GRT-0229
  (`runs/route-2.rst`). Detailed routing, fill, GDS, the final figures, the scan flush of the final
  netlist and the whole sign-off run in both modes have not run.
- Setup after the clock tree: the clock gates of the compaction triangle buffer take their enable
  (`write_enable` and the beat decode in `mow_compact_buffer`) from the packer's state through
  logic and a fan-out to 24 gates. Where the tree builder clocks those gates, the enable already
  misses its setup by 116 to 190 ps (placement parasitics), so the gates cannot move earlier to
  balance their flip-flops: they stay 22 to 101 ps late, the hold repair pays for it, and setup
  repair has to win the enables back. Since commit 1360079 each gate's enable comes from a flip-flop of
  its own (24 flip-flops; writes land in the same cycles, throughput unchanged at 97 and 66 cycles;
  bench 10 of 10, coverage 99.82% and 99.57%, mutants 29 of 30 and 19 of 20), which has not been
  through the flow yet: route-1 and route-2 ran the RTL before it.
- Setup from `axi_wready`: the W output slice loads its 290 data registers with an enable made from
  the port (`out_free` in `mow_commit_slice`). The port's 470 ps budget counts from the mean clock
  arrival, the slice's registers are clocked some 50 to 70 ps before it, and the enable's fan-out
  takes about 415 ps, so the path misses by 56 to 104 ps after the tree (`runs/route-1/`). The
  clock-tree stage has to hold port registers at the mean arrival (the plan's rule, which it does
  not enforce yet), and the enable's fan-out from the port has to get shorter; every output stays
  on a flip-flop next to its pin.
- Synthesis split the bus ports into bits (`splitnets -ports`), so neither netlist of route-1 and
  route-2 has the RTL's bus ports and sign-off's gate-level simulation cannot bind them. Synthesis
  keeps the bus ports since commit 91bf380; the next run of the flow starts from it.
- The predicted ECO size is 7.66% against the 3% bar, on the clock-tree database with placement
  parasitics; it is measured again on the routed database.
- The size: 83,149 synthesised cells against about 50,000 planned (see Size).
- One mutant survivor: `plan_vertices` in the commit writer is loaded in every cycle by the mutant
  instead of in one planning state, which no input sequence shows, since the slot table holds the
  field while the slot is planned. Since commit 1360079 a second one: `core_in_reset` stuck at 0 in a
  triangle-buffer beat gate's enable, which no run shows, since the beat registers have no reset;
  the term keeps the plan's rule that each gate is open while its domain's reset is asserted.
- RTL freeze is not declared: the compaction gate enables (commit 1360079) and the synthesis of bus
  ports (commit 91bf380) go through the flow first.

## Size

Cells at the first synthesis, by unit (Yosys, mapped with the hierarchy kept, before buffering;
`build/flow/reports/synth_units.rpt`):

| unit | instances | cells | of which flip-flops and clock gates |
|---|---|---|---|
| u_commit | 1 | 20,789 | 3,945 |
| u_compact | 1 | 20,026 | 6,005 |
| u_gather | 1 | 13,986 | 3,243 |
| u_ingress | 1 | 11,283 | 2,420 |
| g_vslot | 8 | 4,360 | 2,120 |
| u_bounds | 1 | 3,760 | 1,418 |
| u_regs | 1 | 2,863 | 728 |
| u_wbus_west | 1 | 1,065 | 266 |
| u_wbus_east | 1 | 1,063 | 266 |
| g_tbank | 2 | 838 | 202 |
| u_ring | 1 | 505 | 132 |
| u_clkrst | 1 | 11 | 4 |
| u_reset_* (reset copies) | 8 | 16 | 8 |
| total | | 80,557 | 20,757 |

These are from the hierarchical count of commit 622a3d9 at `TRI_PER_CYCLE` = 2. The flat synthesis
of the same commit has 83,022 cells, 12,320 of them buffers that synthesis puts on port and
hierarchy boundaries and placement removes. The first synthesis of the full design (commit c022dcd,
`TRI_PER_CYCLE` = 4) had 83,825 flat cells and 19,034 flip-flops; compaction alone was about 18,400
cells at 4 against about 15,100 at 2.

`TRI_PER_CYCLE` was set to 2, the value nearest the planned 50,000 cells that still meets the
throughput bar: compaction is about 3,300 cells smaller than at 4 and full meshlets still retire every
97 cycles. The block stays well above 50,000 cells: about 20,000 flip-flops are set by the function
(two 12-beat triangle buffers, eight vertex slots' write registers, the read-bus and AXI stages, the
slot table), and nothing was cut or padded to reach a size.

## Timing

At placement (SS, 0.63 V, 100 C; scan flip-flops, clock gates, 5% derates and 10% on the macros'
typical-only views, 28 ps setup uncertainty, placement parasitics, ideal clocks) run route-1 has
+5.7 ps of setup slack and no failing endpoint (place-7, the run of the previous outline and grid,
had +2.7 ps).

After the clock tree, with propagated clocks and the port budgets counted from the mean arrival,
setup at SS is -104.1 ps over 183 endpoints (`build/flow/reports/cts_setup.rpt`). The worst path
runs in the commit writer, from `plan_slot[2]` through a fan-out tree to `staged[190]`, and the
hold repair at FF put six delay buffers (180 ps) into its last gates; its capture register is
clocked 57 ps before its launch register. The next, at -56.1 ps, starts at the `axi_wready` port
(see Open):

```
Startpoint: u_commit.u_writer.plan_slot[2] (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: u_commit.u_writer.staged[190] (rising edge-triggered flip-flop clocked by clk_core)
  553.3 ^ plan_slot[2]/CLK        launch clock
  ...   a seven-buffer fan-out tree, five AND-OR gates and six hold buffers (hold47526 to 47531)
 1539.9 ^ staged[190]/D           data arrival
 1439.1 ^ staged[190]/CLK         capture clock, 943 ps later
 1435.8   required (28 ps uncertainty, 22.3 ps setup)
 -104.1   slack (VIOLATED)
```

The global-route stage repairs setup again on its own parasitics, setup first, then hold, then
setup.

The clock tree itself spends about 200 ps of its 500 ps insertion in a chain of delay buffers that
the tree builder put at the root of the register tree to balance it against the clock-gate tree
(`cts_setup.rpt`, `delaybuf_34_clk_core` to `delaybuf_40_clk_core`).

The way there, run by run, is in `runs/runs.csv` and the records beside it.

## Running it

The project needs these installed tools: `signoff` (the project's sign-off command), Verilator,
Yosys with `read_slang`, OpenROAD, KLayout, Python 3 and GNU make, with the ASAP7 platform at
`$FLOW_HOME/platforms/asap7`. `build/` is the build folder; it may be a link.

| command | what it does |
|---|---|
| `.ci/run` (`make ci`) | the test command: model tests, the function checks (bench, coverage, mutants), the flow through placement, the early constraint check, the target check, the figure scripts' and the scan flush test's planted faults, and the scan flush of the placed netlist |
| `make model-test` | unit tests of the reference model |
| `make cases` | regenerate `tests/cases/` from the model |
| `make bench` | build the bench with Verilator and run every run |
| `make bench-tpc` | the bench with the other `TRI_PER_CYCLE` value (workload and mixed) |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make synth floorplan pdn place cts grt route final gds` | the flow stages; each reruns when its inputs' content changes |
| `make early` | `signoff run --early` on the placed database |
| `make check-targets` | the project's own check of the placed design against the floorplan and scan targets (utilization, keep-outs, macro pairs, pin sides, chains, routing and supply layers) |
| `make check-targets-fault` | the same check on a copy with a turned SRAM and a misplaced pin, which must fail |
| `make scan-flush` | the project's scan flush test of the final netlist (`SCAN_NETLIST`, `SCAN_CHAINS` name others) |
| `make scan-flush-fault` | the same test on a copy with one chain broken, which must fail on that chain |
| `make figures` | the project's figures of the final database: utilization, SLVT share, hold-buffer area, clock skew and insertion, region densities, predicted ECO size (`FIGURE_ODB` names another) |
| `make figures-fault` | each figure script on a planted bad input, which must fail |
| `make picture` | the layout picture of a database (`PICTURE_ODB`) |
| `make signoff` | everything of the `base` revision from a clean checkout: the flow to GDS, the scan flush, the figures and the whole `signoff run` in both modes |

The flow runs with `FLOW_THREADS = 8` and detailed routing, which runs alone, with
`FLOW_DRT_THREADS = 14`; results repeat at a fixed thread count. Run times of route-1 on this machine
(15 cores, with other runs sharing it): synthesis 73 s, floorplan 18 s, power grid 66 s, placement
692 s (1.7 GB at most), clock tree about 1,450 s (two parts, see `runs/route-1.rst`), global route 3,656 s before it stopped on overflow (3.5 GB). `.ci/run` on a clean checkout of 4e4a921 (CI=true, empty HOME; the RTL and synthesis after route-2) passed in about 29 minutes. `make signoff` has not run from a clean
checkout yet, so its time is not known.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `models/` | behavioural models of the three SRAM macros, and of the two kit cells that the RTL instantiates, for the project's own simulations |
| `tb/` | the self-checking bench and its make fragment |
| `model/` | the reference model, its tests and the case generator |
| `tests/cases/` | generated test cases (see `model/generate_cases.py`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the flow: one Tcl script a stage, the floorplan settings and the RTL list |
| `signoff/` | sign-off configuration, the specification's locked limits, pending items |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | the specification |
