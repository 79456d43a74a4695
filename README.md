# Bodhran-MOW

Bodhran-MOW is the meshlet output writer of a tile-based mobile GPU. Finished workgroups arrive out of
order on a 256-bit stream into eight slots; the block compacts each meshlet (culled triangles out,
vertex indices remapped), finds its FP32 screen box and the coarse bins it covers, retires the slots
in API order, writes each meshlet record over a 256-bit AXI4 write master and appends it to every
covered bin's list. Configuration and status ride a daisy-chained register ring. It is one flat ASAP7
level, `bodhran_mow`, with 13 SRAM macros, at 1.06 GHz (0.943 ns).

![layout](doc/images/layout.png)

The final database of the base revision of run route-21 (441.3 x 88.3 um): SRAM macros in blue, flip-flops in green,
other cells in grey; the arcs at the north and south edges are the port registers at their pins.
The picture is drawn by `make picture` (`flow/scripts/layout_boxes.tcl` and
`flow/scripts/layout_image.py`).

The specification is [doc/plan.rst](doc/plan.rst) (structure, floorplan, clocking, budgets) with
[doc/interface.rst](doc/interface.rst) (ports, formats, the outcome wherever requests meet, resets),
[doc/ring-map.rst](doc/ring-map.rst) (register map) and [doc/design_review.rst](doc/design_review.rst) (review
findings and what shows each fix). What the tiler and top-level owners need is in
[doc/integration.rst](doc/integration.rst), with the pin order in [doc/pin_order.csv](doc/pin_order.csv).

## State

The last run is **route-21** (`runs/route-21.rst`): in a clone of commit 2cd677e whose build
folder took route-20's synthesis, floorplan, power grid, placement, clock tree, global route and
detailed route (their inputs are unchanged since route-20, so make ran none of them), the repair
after routing, the final stage, the ECO and the hand-off views of both revisions, all in that one
build folder; both sign-off runs at commit 2c21c0a (`signoff run ... --record`, signoff 1.6d, in
the clone beside the lock folder). Its repair after routing is the first to split every leaf with
a register clock pin over 55 ps at TT, read at TT on the extraction of the detailed route
(f85724a, 2cd677e): route-20's base failed the clocks check on a port register 56 um from its
leaf driver (60.564 ps at TT).

The **base** revision of route-21 is **SIGNOFF PASS**: 28 checks pass, none open
(`runs/route-21/signoff_base_lines.txt`), among them clocks 16 of 16 (worst register clock pin
55.171 ps at TT, `u_ingress.beat[167]/CLK`), slack (setup +6.0 ps at SS, hold +5.0 ps at FF),
electrical (no pin over 150 ps), LVS, DRC, routing, IR drop, gate-level simulation, equivalence,
bench, coverage and mutants.

The **eco** revision of route-21 is **SIGNOFF FAIL** on one check: 28 checks pass
(`runs/route-21/signoff_eco_lines.txt`), among them slack (setup +7.0 ps at SS, hold +2.9 ps at FF
with 10 ps of hold uncertainty), clocks 16 of 16 (55.05 ps at TT), frozen, LVS, DRC, routing, IR,
gate-level simulation and equivalence. **Electrical fails**: two pins over 110 ps at SS,
`_096462_/B` at 110.5 ps and `_089716_/B` at 110.1 ps, on two nets that the ECO did not change;
the base's extraction read them under 110 ps (108.1 ps on `_089716_/B`), and they crossed the limit
when the ECO's third round routed the wires around them anew. The ECO repairs only nets over the
limit on the extraction it reads; route-20's eco revision passed with one pin at exactly 110.0 ps.
Not mended; the ECO's size is 1.66% (834 added, 797 resized) against 3%. The hand-off views of
both revisions are written from this one build folder and `handoff-check` passes on both (its
planted missing pin fails).

`signoff/pending` is empty. `runs/signoff.csv` holds both revisions' rows of route-21. Release
1.0 is not made: no `signoff run --release` has been run. No ECO script or metal patch lives
outside the flow: the eco revision is `eco/eco.tcl`'s result in the build folder, and the scripts
of trials and probes in `runs/` (such as `runs/route-21/clock_pins_tt.tcl`, at commits b23282d and
2cd677e, and `runs/route-19/vt_guard_trial.tcl`, at commit 3781964) are outside the build and CI,
each record naming the commit it ran at.

### Figures of route-21

From run route-21 (`build/flow` of its clone): sign-off 1.6d of both revisions
(`runs/route-21/signoff_base_lines.txt`, `runs/route-21/signoff_eco_lines.txt`), the project's
figures (`runs/route-21/figures.txt`, `runs/route-21/figures_eco.txt`) and the function checks
of `make function` within sign-off.

| target | specification | base (route-21) | eco (route-21) |
|---|---|---|---|
| clock `clk_core` | 0.943 ns | 0.943 ns | 0.943 ns |
| throughput, full meshlets | at most 100 cycles per meshlet | 97 | 97 |
| credit latency | captured at most 4 cycles after the last needed W handshake | the bench's assertion holds in every run | the same RTL |
| bench, coverage, mutants | all runs; 90% lines and branches; 26 of 30 | 16 of 16; 100% / 99.71%; 29 of 30 (control 19 of 20) | the same RTL |
| cells | about 50,000 (ceiling 100,000) | 84,373 synthesised, 98,020 in the final database | 834 added, 797 resized (three rounds) |
| outline | 5:1, at most 39,000 um2 | 441.3 x 88.3 um, 38,966 um2 | the same |
| starting / final utilization | 52% | 53.1% / 65.5% | 53.1% / 66.0% |
| detailed-route violations | none | none | none in any round |
| setup at SS, extracted, 5% OCV | met | +6.0 ps (flow +6.0 ps) | +7.0 ps (flow +7.7 ps) |
| hold, uncertainty 5 / 10 ps | met at SS and FF | +5.0 ps at FF | +2.9 ps at FF with 10 ps |
| max transition | 150 ps base, 110 ps eco | none over 150 ps (worst 119.8 ps) | **2 pins over 110 ps at SS, 110.5 and 110.1 ps** |
| clock nets | 110 ps | none over, 97.6 ps (own figure) | 102.6 ps (own figure) |
| clock-pin transition | 60 ps at TT (sign-off) | 55.171 ps, `u_ingress.beat[167]/CLK` | 55.05 ps, the same pin |
| port registers at the mean arrival | within 47.15 ps | 24.7 ps (sign-off), 24.7 ps (own figure) | 26.9 ps (sign-off and own figure) |
| `clk_core` flip-flops at SS | plan: skew 60 ps, insertion 450 ps, one depth | skew 84.1 ps, 384.5 to 468.6 ps, no delay cells; one depth | skew 88.7 ps, 384.8 to 473.5 ps on the base's frozen tree |
| SRAM clock advance (DR-9) | 50 to 60 ps | 5.5 to 91.7 ps, 13 of 13 outside | 6.0 to 92.4 ps, 13 of 13 outside |
| SLVT share | at most 28% of cells | 0.0% (25 cells) | 0.0% |
| hold-buffer area | at most 10% of cell area | 1.74% | 1.92% |
| static IR drop | at most 3% per rail | 1.25% VDD, 1.32% VSS | 1.25% VDD, 1.32% VSS |
| south strip / axi_pins / ingress_pins density (DR-8) | 65% / 60% / 60% | 70.1% / 65.3% / 66.9% | 70.5% / 65.4% / 68.0% |
| ECO size | under 3% of instances | predicted 0.43% | 1.66% (834 added, 797 resized) |
| DRC | pass | pass | pass |
| LVS | pass | pass | pass |
| scan flush, own test | every chain shifts its length | 16 of 16 | 16 of 16 |
| four-state reset, final netlist | no control output unknown | passes | passes |
| hand-off views | both revisions, one build | written; `handoff-check` passes | written; `handoff-check` passes |
| sign-off | SIGNOFF PASS | **PASS** | **FAIL**: electrical (2 pins over 110 ps) |

Open, besides the misses above:
- The tree spreads 84.1 ps at SS against the plan's 60, insertion reaches 468.6 ps against 450, and
  all 13 SRAM clocks lead their registers by 5.5 to 91.7 ps against the planned 50 to 60 (the
  project's figures fail; the specification's sign-off has no check of them).
- The tree stage's port-register step moves a register onto a leaf up to 60 um away, which makes
  the long leaf wires that the repair's clock round now splits after routing; the step itself is
  unchanged, since a change there takes a run back to the clock-tree stage.
- The timer that the flow and sign-off share does not apply the constraints'
  `set_max_transition -clock_path`, so sign-off's electrical check does not hold clock nets to
  110 ps; the project's figure `clock_net_slew` stands in (97.6 ps, passes).
- The south strip is at 70.1% against 65%, axi_pins at 65.3% and ingress_pins at 66.9% against
  60%. Nets routed across the south strip's full rows detour: the repair after routing and the
  ECO measure that per net (each repaired net's ratio of extracted to estimated transition), but
  the detours themselves remain.
- The ECO's transition repair strings small buffers along long nets of the south strip; neither
  placement estimates nor global routes read their routed delay (route-21's first ECO round: -31.7 ps on global routes against -172.2 ps extracted), and the ECO's
  later rounds of threshold-voltage swaps on the extraction take the setup back.
- The check of changed nets on their global routes reads some nets at exactly the transition
  limit right after a repair on global routes, which the repair itself does not see and which a
  further incremental route clears; the check is a screen, and the extraction of the next round
  judges.
- The route stage's clean-up rounds fall back to the search's routing only, and the ECO's
  clean-up rounds have no fall-back.
- No round of the flow had a swap candidate with less than 10 ps of hold slack, so the guard held
  back no cell in the flow itself; a session on route-19's final database with 400 ps of setup
  uncertainty shows it keeping 79 cells (`runs/route-19/vt_guard_trial.txt`).
- `tb_rd_buf` to `tb_rd_beat` is a loop through the compaction and commit units by construction;
  it meets timing, and the RTL change that would cut it is not made.
- Two mutant survivors, both unobservable: `plan_vertices` in the commit writer loaded in every
  cycle (the slot table holds the field while the slot is planned), and `core_in_reset` stuck at 0
  in a triangle-buffer beat gate's enable (the beat registers have no reset; the term keeps the
  plan's rule that each gate is open while its domain's reset is asserted).
- The ECO's 8 ps of hold at input-port endpoints stays: the flow and sign-off agree on the port
  paths, and the margin was not tried smaller.

Earlier runs and what each decided are in `runs/` (route-19 and route-20 the two runs before this
one; route-8r the last sign-off before the RTL change of route-14).

### Since route-4

| change | run | what it measured |
|---|---|---|
| `gr_valid` loop cut by a gather request register (RTL after freeze, A-1) | `make function` on 6107f5c | 12 of 12 runs, 97 cycles per meshlet; the loop is gone from the netlist |
| shift mode holds both resets inactive (interface specification, Resets) | sign-off `sdc`, `constrained`, `exceptions` | pass; no `rst_n` to `ing_ready` path in shift |
| wire values fitted to extraction (`flow/parasitics.tcl`) | calibrate-1 | worst 20 setup endpoints at global route within 9.5 ps of the extraction (69.1 ps before) |
| port registers and their input cells at their pins | ports-1, ports-2, route-8 | output budgets met at sign-off |
| grid: M7 at 5.4 um, M8 at 8 um, macro grids | pdn-1, route-8 | IR drop 1.32% |
| clock tree: a gate copy per leaf cluster, one depth, no delay buffers | clock-1, route-8 | skew 142 ps at SS (243 on route-4) |
| global-route repair resumed after the incremental router stops | route-8 | setup -49.8 -> -11.3 ps at global route |
| detailed route bounded, clean-up rounds with padded cells | route-8 | 0 violations after 24 iterations and one round (route-7: 1 left after 3.2 h) |
| repair after routing on the extraction, without long-wire buffering | route-6b, route-8r | setup -28.5 -> +1.5 ps, hold -6.4 -> +1.0 ps, transition 66 -> 32 pins |
| ring map read by the bench | `make function`, `ring-map-fault` | the map's STATUS reset value was wrong (0, reads 1) and is corrected |
| eco revision, hand-off views, pin order, integration notes | eco-dev, route-4 stand-in | see `runs/eco-dev.rst`; the views agree on route-4 |
| repair after routing in a clock round and a timing round; rule nets rerouted with changed nets; transition to 120 ps; gate-copy nets named apart before extraction | route-8t | clock round left timing as it was; timing round at +6.1 ps setup and +5.1 ps hold on its estimates; its route not clean at the north port row |
| eco script: bounded search, clean-up rounds, trunk rerouted | eco-2 | 120 violations left, all at the north port row |
| four-state reset test on a planted netlist fault (`reset-sim-netlist-fault`) | route-8r's netlist | fails on `axi_wvalid` as it should; the clean netlist passes |
| north and south pins spread evenly over their port rows on M5 tracks | route-9 | hold buffers in the north rows at most 98 per 10 um (route-8 206); global route setup +6.2 ps, hold +5.0 ps |
| upper clock tree nets on double width and spacing, M4 to M7 | route-9 | 235 rectangle-only violations on M4 and M5 after the search, 722 after the clean-up rounds; to be changed |
| upper tree rule on M6 and M7 only; clean-up rounds keep clock-tree drivers | clock-4, route-11 | clock nets routed alone: 0 violations (440 at the 7th iteration with M4 to M7); whole route: 2 after the search, extraction setup -17.3 ps, hold -7.6 ps |
| both clock rules at default width with double spacing on M4 to M7; 1.5 um pin-side clearance at the vertex SRAMs; event copies moved to their counters | clock-4, route-12 | clock nets alone: 0 violations; global route setup -76.8 ps (scan-in paths), hold +4.7 ps, no counter path among the reported (-84.1 ps on one before the move); search not finished (744 after ten iterations) |
| clock rule spacing on M6 and M7 (trunk M5 to M7); scan chains of eight segments each | route-13 | worst `scan_in` path +57.4 ps on placement estimates (-20.0); search as slow as route-12's (6,279 after four iterations): the cause was the placement |
| pin-side clearance made after global placement | p16, route-14 | global placement as route-11's (inflation 12.2% against 16.4%); global route setup +6.6 ps, hold +5.0 ps, no failing endpoint; search 16 violations, 14 at one SRAM corner |
| fill without the placement blockages; final-stage threshold-voltage swap on the extraction; leaf drivers split; clock nets above the leaves on M6 and M7 | route-15, route-15f, clock-5, route-17 | LVS wells 364 -> 0; clock pins at TT 67.7 -> 47.4 ps; clock nets 188.4 -> 120.2 ps |
| setup repair after routing without buffer removal (GRT-0703) | route-17 | the timing round finishes: setup at SS +3.9 ps, hold at FF +0.8 ps on sign-off's extraction |
| ECO in two rounds, the second on the first's extraction | route-17 | see `runs/route-17.rst` |
| a buffer halfway to SRAM clock drivers far on their tree net | route-18 | clock nets 120.2 -> 100.7 ps; flip-flop skew 80.6 -> 95.7 ps (the buffer came after the balance) |
| ECO: resize to 100 ps without overloading the driver's inputs, buffering with a 35% margin, 8 ps of hold at input-port endpoints | route-18 | eco pins over 110 ps 56 -> 10 (worst 166.1 -> 117.5 ps); hold at FF met (route-17 -3.1 ps) |
| constraints read after the parasitics in the flow and the ECO | route-18's final database (`runs/route-18/reference_pin_read_order.txt`), route-19 | the flow reads -10.7 ps where sign-off reads -10.5 ps (before: +8.7 ps); on route-19 flow and sign-off both read +1.4 ps, and the base passes slack |
| a slot's last needed beat waits until the slots before it have retired (RTL after freeze) | `make function` on 3781964, route-19 | the limits run's new segment fails on the RTL before (a credit 5 cycles after its last beat) and passes; rates unchanged (97, 66, 109) |
| the threshold-voltage swap's hold guard in ps | route-19 (`runs/route-19/vt_guard_trial.txt`) | 79 cells kept for their hold slack in a session with 400 ps of setup uncertainty; before, none could be |
| sinks that the tree builder hangs beside leaf buffers get a leaf buffer of their own | route-20 | one depth for all 20,820 `clk_core` flip-flops (route-19: one at depth 7); `clock_depth` passes |
| repair after routing and ECO: margin per net from its ratio of extracted to estimated transition; changed nets checked on their global routes; a second timing round | route-19 trials, route-20 | base: no pin over 150 ps at sign-off (route-19: 8, worst 161.4 ps); a third ECO round on route-19's eco revision took 91 pins over 110 ps to 30 (376.5 -> 136.8 ps) |
| ECO: three repair rounds and a round of swaps only; no long-wire buffering; hold margin 5 ps; swaps to 2 ps of setup | route-19 trials, route-20 | the swap round took a trial round's -20.9 ps to +3.3 ps without a wire changed; with long-wire buffering route-20's first ECO round read -419.6 ps |
| the repair's clock round reads register clock pins at TT and splits each leaf with a pin over 55 ps at its widest gap | route-21 | the base's worst register clock pin at TT 60.564 -> 55.171 ps; clocks 14 -> 16 of 16; the base signs off (SIGNOFF PASS) |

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

Sign-off times the routed database afresh (extracted parasitics, 5% derates early and late, 10% on
the macros' typical-only views, port budgets from the mean clock arrival). The repair after
routing reads the extraction, swaps the cells on failing paths from RVT to LVT in place, repairs
transition, setup (without buffer removal) and hold on placement estimates for the nets it
changes, and reroutes only those nets; the final stage swaps again on the extraction of the
repaired routing. The repair judges each net over the limit by its own ratio of extracted to
estimated transition and checks every net it changed on its global route. On route-21's base the
worst paths are (sign-off, ns):

```
setup         SS  0.0060  _142800_/QN -> u_commit.u_aw_slice.entry_data[26]/D
output setup  SS  0.0632  u_reset_commit.u_copy/QN -> axi_wvalid
hold          FF  0.0050  u_compact.g_buffer[0].u_buffer.g_beat[1].beat_q[117]/QN -> u_compact.g_buffer[0].u_buffer.g_beat[8].beat_q[117]/SI
hold          TT  0.0127  u_compact.g_buffer[0].u_buffer.g_beat[7].beat_q[122]/QN -> u_compact.g_buffer[0].u_buffer.g_beat[5].beat_q[32]/SI
```

The flow's own extraction of the repaired routing reads the same setup and hold
(`runs/route-21/repair_extracted_metrics.rpt`), since every flow session reads the constraints
after its parasitics, as sign-off does: the port budgets count from a reference register that the
constraints pick from the clock latencies at the moment they are read. The way there, run by run,
is in `runs/runs.csv` and the records beside it.

## Running it

The project needs these installed tools: `signoff` (the project's sign-off command), Verilator,
Icarus Verilog, Yosys with `read_slang`, OpenROAD, KLayout, Python 3 and GNU make, with the ASAP7 platform at
`$FLOW_HOME/platforms/asap7`. `build/` is the build folder; it may be a link.

| command | what it does |
|---|---|
| `.ci/run` (`make ci`) | the test command: model tests, the cases of the repair's clean-up rounds, the function checks (bench, coverage, mutants) and the four-state reset test of the RTL, side by side with the flow through placement, the early constraint check, the target check, the figure scripts' and the scan flush test's planted faults, and the scan flush of the placed netlist |
| `make model-test` | unit tests of the reference model |
| `make cases` | regenerate `tests/cases/` from the model |
| `make bench` | build the bench with Verilator and run every run |
| `make bench-tpc` | the bench with the other `TRI_PER_CYCLE` value (workload and mixed) |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make synth floorplan pdn place cts grt route repair final gds` | the flow stages; each reruns when its inputs' content changes (`FLOW_BUILD` names the build folder, `build/flow` by default); `repair` is the repair after routing on the extraction (a clock round, which splits leaves with a register clock pin over 55 ps at TT, and two timing rounds, each on the extraction of the one before), which `FLOW_POST_ROUTE_REPAIR=0` leaves out |
| `make early` | `signoff run --early` on the placed database |
| `make check-targets` | the project's own check of the placed design against the floorplan and scan targets (utilization, keep-outs, macro pairs, pin sides, chains, routing and supply layers) |
| `make check-targets-fault` | the same check on a copy with a turned SRAM and a misplaced pin, which must fail |
| `make scan-flush` | the project's scan flush test of the final netlist (`SCAN_NETLIST`, `SCAN_CHAINS` name others) |
| `make scan-flush-fault` | the same test on a copy with one chain broken, which must fail on that chain |
| `make reset-sim` | the four-state reset test of the RTL (Icarus): no control output unknown after reset, from X, all-ones and two random starts |
| `make reset-sim-netlist` | the same test on the final netlist (`FLOW_BUILD`) |
| `make reset-sim-fault` | the test on a copy whose AXI output valid has lost its reset, which must fail |
| `make reset-sim-netlist-fault` | the same test on a copy of the final netlist whose W output valid has lost its reset, which must fail |
| `make calibrate-rc` | fit the flow's wire values (`flow/parasitics.tcl`) to a routed run's extraction (`CALIBRATE_RUN`, `CALIBRATE_SPEF`) |
| `make figures` | the project's figures of the final database: utilization, SLVT share, hold-buffer area, clock skew and insertion, region densities, predicted ECO size (`FIGURE_ODB` names another) |
| `make figures-fault` | each figure script on a planted bad input, which must fail |
| `make picture` | the layout picture of a database (`PICTURE_ODB`) |
| `make integration-figures INTEGRATION_RUN=NAME` | rewrite the figures section of the integration notes from the final database of each revision, timed at SS, TT and FF in a session a corner, and from each revision's sign-off report |
| `make cases-current`, `make ring-map-fault` | the committed cases equal what the model and the ring map give now; the bench fails on a ring map with a planted wrong reset value |
| `make route-best-cases`, `make route-best-cases-fault` | the repair's clean-up rounds keep the routing with the fewest violations (stand-ins for the router and the database); the cases must fail on a copy without the fall-back |
| `make eco` | the `eco` revision: `eco/eco.tcl` in three repair rounds, the first on the base's final database, each later one on the extraction of the round before (a round with nothing to repair keeps its files), then a round of threshold-voltage swaps only on the third's extraction, into `$(FLOW_BUILD)/eco` with the base's file names |
| `make eco-triage`, `make eco-size` | the eco rules' misses on a final database by endpoint, unit and dominant hold corner; the instances the ECO added, resized or moved against the 3% bar |
| `make eco-size-fault`, `make eco-clock-fault` | the size count and the ECO's clock-tree check on planted inputs, which must fail |
| `make eco-signoff` | `signoff run` of the eco revision (`-D variant=eco`, with its `[frozen]` table) |
| `make handoff` | the hand-off views of both revisions into `$(FLOW_BUILD)/handoff/base` and `eco`: GDS, LEF abstract, Liberty at SS, TT and FF (a session a corner, no input driver), netlist, SPEF, SDC of each mode, pin order and ring map |
| `make pin-order` | regenerate `doc/pin_order.csv` from a database |
| `make handoff-check`, `make handoff-check-fault` | the abstract's, the Liberty models' and the netlist's pins are one set and match the pin order; the check must fail on a planted missing pin |
| `make signoff` | everything from a clean checkout: the flow to GDS, the scan flush, reset test and figures of the final netlist and database, the whole `signoff run` in both modes, then the eco revision with its size count, fault tests, sign-off and the same own checks, and the hand-off views of both revisions with their check; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` from both sign-off runs |

The flow runs with `FLOW_THREADS = 8`, and detailed routing with `FLOW_DRT_THREADS = 14`; results
repeat at a fixed thread count. Stage times of route-21 on this machine (15 cores), with other
work beside them: the repair after routing 2,419 s for its clock round (which now routes the split
leaves and the rule nets), 3,484 s and 1,792 s for its timing rounds, plus about 24 minutes of
extraction; final stage 393 s; ECO rounds 3,200, 2,973, 2,318 and 202 s; the base's sign-off run
2,872 s at `-j 4`. Route-20's clock tree, global route and detailed route, which route-21 reused,
took 1,099, 2,059 and 4,367 s (19 GB at most). `.ci/run` on a clean checkout of 7b56962 (CI=true,
empty HOME) passed in 1,812 s, beside the repair's first timing round.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `models/` | behavioural models of the three SRAM macros, and of the two kit cells that the RTL instantiates, for the project's own simulations |
| `tb/` | the self-checking bench and its make fragment |
| `model/` | the reference model, its tests and the case generator |
| `tests/cases/` | generated test cases (see `model/generate_cases.py`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `eco/` | the eco revision's script, its clock-tree check and the triage scripts |
| `flow/` | the flow: one Tcl script a stage, the floorplan settings and the RTL list |
| `signoff/` | sign-off configuration, the specification's locked limits, pending items |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | the specification |
