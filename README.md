# Bodhran-MOW

Bodhran-MOW is the meshlet output writer of a tile-based mobile GPU. Finished workgroups arrive out of
order on a 256-bit stream into eight slots; the block compacts each meshlet (culled triangles out,
vertex indices remapped), finds its FP32 screen box and the coarse bins it covers, retires the slots
in API order, writes each meshlet record over a 256-bit AXI4 write master and appends it to every
covered bin's list. Configuration and status ride a daisy-chained register ring. It is one flat ASAP7
level, `bodhran_mow`, with 13 SRAM macros, at 1.06 GHz (0.943 ns).

![placement](doc/images/placement.png)

Placement of run place-7: SRAM macros in blue, flip-flops in green, other cells in grey. The
picture is drawn by `flow/scripts/layout_image.py` from the placed database.

The specification is [doc/plan.rst](doc/plan.rst) (structure, floorplan, clocking, budgets) with
[doc/interface.rst](doc/interface.rst) (ports, formats, the outcome wherever requests meet, resets),
[doc/ring-map.rst](doc/ring-map.rst) (register map) and [doc/review.rst](doc/review.rst) (review
findings and what shows each fix).

## State

Trial netlist of the `base` revision: full-size RTL, bench, constraints by mode and the flow through
placement. The figures below come from commit 54ee9e1, from one run of `.ci/run` on a clean checkout
(run place-7 in `runs/`; report excerpts in `runs/place-7/`), except where the last column names
another run.

| target | specification | measured | run |
|---|---|---|---|
| clock `clk_core` | 0.943 ns | 0.943 ns in every run | all |
| throughput, full meshlets | at most 100 cycles per meshlet | 97 (`bench_cycles_per_meshlet`) | `make function` |
| mixed full and small meshlets | no target | 66 cycles per meshlet | `make function` |
| bench | all runs pass | 10 of 10 runs pass | `make function` |
| coverage | 90% of lines and branches | 99.8% of lines, 99.6% of branches | `make function` |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | `make function` |
| `TRI_PER_CYCLE` = 4 (the value the bench does not build) | at most 100 cycles | 97, mixed 58 | `make bench-tpc` at 622a3d9 |
| setup at placement, SS, `func`, ideal clocks | WNS no worse than -47 ps | +2.7 ps, no failing endpoint | `make place` |
| constraints | `signoff run --early` clean for sdc, constrained, exceptions | clean in `func` and `shift` (and taps) | `make early` |
| cells | about 50,000 (ceiling 100,000) | 84,633 placed standard cells (no taps or macros) | `make place` |
| starting utilization | 52% (Plan, Floorplan) | 52.0% at the floorplan, 52.2% placed (repair buffers aside) | `make floorplan`, `make check-targets` |
| outline | 5:1 | die 441.3 x 88.3 um, 4.999:1 | `make check-targets` |
| global-route overflow at placement | none before detailed routing | 3,470 (M6, M4, M2) | `make place` |
| SLVT share | at most 28% of cells | 0% (no SLVT cell is used) | `make synth` |

Closed: the function checks (`signoff run --only lock,design,bench,coverage,mutants` passes), the
early constraint check in both modes, the floorplan as designed with its region densities
(`runs/place-7/place_regions.rpt`: channels 27 to 39% against 60% caps, centre column 54%, south
strip 64% against 65%), placed setup timing at SS, the project's own target check (outline,
keep-outs, macro pairs, pin sides, 16 chains, layers), and the throughput bar.

Open:
- The size: 84,633 placed cells against about 50,000 planned (see Size).
- One mutant survivor: `plan_vertices` in the commit writer is loaded in every cycle by the mutant
  instead of in one planning state, which no input sequence shows, since the slot table holds the
  field while the slot is planned.
- Routability: the global route of the placement overflows by 3,470 (M6 1,762, M4 1,091, M2 567)
  while M7 carries 2.8% of its capacity. With the previous, larger outline (run place-6, 53.2%
  starting utilization on a 4.9:1 die) it was 2. The bus layers over the macros are the first thing
  to change before detailed routing.
- The outline is derived again at RTL freeze, when it joins the sign-off limits.

Not run yet, as the next stage: clock tree, routing, GDS, the whole sign-off run (timing with
extracted parasitics, hold, IR, DRC, LVS, gate-level simulation, equivalence, crossings on the final
netlist), and the project's own figures of that stage.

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

## Timing at placement

At SS (0.63 V, 100 C) with scan flip-flops swapped in and the chains stitched, the clock gates,
5% derates (10% on the macros' typical-only views), 28 ps setup uncertainty, placement parasitics
and ideal clocks, the worst setup slack is +2.7 ps and no endpoint fails (`runs/place-7/`). The
worst path runs from the commit unit's triangle-buffer read address to compaction's read-data
register: a fan-out of the address across the 24 beats of the two triangle buffers, then the read
mux. The excerpt, from `runs/place-7/worst_path.rpt`:

```
Startpoint: tb_rd_beat[2] (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: tb_rd_data[210] (rising edge-triggered flip-flop clocked by clk_core)
   72.2 v tb_rd_beat[2]/QN (SDFHx1_ASAP7_75t_L)
  ...   the address decode and a seven-buffer fan-out tree, then the read mux
  883.9 ^ tb_rd_data[210]/D (SDFHx1_ASAP7_75t_L)
  943.0 - 28.0 uncertainty - 28.4 setup = 886.6 required
    2.7   slack (MET)
```

The way there, run by run, is in `runs/runs.csv` and the records beside it: the first placement
missed by 707 ps, almost all in the commit unit; registered reads and loads, wide adds cut into
steps, registered copies of the core reset for each unit, local copies of the settings in the commit
unit, ABC mapping to 80% of the period and setup repair at placement brought it to -65 ps; the last
36 endpoints, in the decide stage's fit compare, closed once the compare result was registered.
The margin is thin. The figures rest on the macros' typical-only views with a 10% derate and are
estimates until the clock tree and extracted parasitics.

## Running it

The project needs these installed tools: `signoff` (the project's sign-off command), Verilator,
Yosys with `read_slang`, OpenROAD, KLayout, Python 3 and GNU make, with the ASAP7 platform at
`$FLOW_HOME/platforms/asap7`. `build/` is the build folder; it may be a link.

| command | what it does |
|---|---|
| `.ci/run` (`make ci`) | the test command: model tests, the function checks (bench, coverage, mutants), the flow through placement, the early constraint check and the target check |
| `make model-test` | unit tests of the reference model |
| `make cases` | regenerate `tests/cases/` from the model |
| `make bench` | build the bench with Verilator and run every run |
| `make bench-tpc` | the bench with the other `TRI_PER_CYCLE` value (workload and mixed) |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make synth floorplan pdn place` | the flow stages; each reruns when its inputs' content changes |
| `make early` | `signoff run --early` on the placed database |
| `make check-targets` | the project's own check of the placed design against the floorplan and scan targets (utilization, keep-outs, macro pairs, pin sides, chains, routing and supply layers) |
| `make check-targets-fault` | the same check on a copy with a turned SRAM and a misplaced pin, which must fail |

The flow runs with `FLOW_THREADS = 8`; results repeat at a fixed thread count. Run times on this
machine (15 cores): the whole `.ci/run` took 33 minutes (synthesis 101 s, floorplan 16 s, power
grid 67 s, placement 1,473 s with about 12 minutes of it in the congestion estimate, 2.6 GB at
most), with other runs sharing the machine.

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
