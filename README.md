# tile_prefetch

`tile_prefetch` is the tile-metadata prefetcher of a mobile GPU's resolve and load unit, one per GPU core.
Working ahead of the tile loader, it fetches each tile's primitive-list header over AXI4 and prefetches the compression headers and fast-clear bits of the tile's four color surfaces and one depth surface into a 4-way header cache, which the loader reads one tile-surface per cycle on hits.
It is built flat on ASAP7 at 850 MHz (`gpu_clk`, SS 0.63 V 100 C) with a 600 MHz `fabric_clk` and 12 SRAM macros.

**Status.** Four faults of the design that runs `route_11` and `kit_eco_3` signed off are repaired: a cached header line answered with the fast-clear bits of another fast-clear word, a line's reference count wrapped at 128 references, the RTL assertions fired in scan shift, and the shift-mode constraints held the `scan_en` port, which left every register behind a clock gate out of the flow's shift-mode timing. The RTL now identifies a line by its header line and its line class and has 9-bit reference counts (commit 0db907a), and `constraints/shift.sdc` holds the scan flip-flops' SE pins (commits 61be240 and 94524f3). The repaired design's frozen level is run `route_13` (see `runs/route_13.rst`) and its ECO level is run `kit_eco_4` on route_13's final database (see `runs/kit_eco_4.rst`). The frozen level is signed off: `make -k -j2 signoff-frozen eco-checked SIGNOFF_ARGS=--record`, the first half of `make signoff`, at commit c491e64 in route_13's clone and build folder, ended for the frozen level with SIGNOFF PASS (29 groups passed) and `own checks exit 0`; its ECO part was stopped (see `runs/kit_eco_4.rst`). The ECO level is signed off as well: `make signoff-eco-run SIGNOFF_ARGS=--record`, the second half of `make signoff`, at commit 394d713 in the same clone and build folder, after `make -k eco-checked` at commit 4c5050d (its own checks run as `make -k -j6 own-checks-eco`) and `make views-commit`, ended with SIGNOFF PASS (30 groups passed), and the ECO level's own checks wrote `own checks exit 0`. `signoff run --release` later passed on both levels' databases in the same build folder, at commit 8c7a7d5, which changed only documents and comments since: SIGNOFF PASS with 30 groups passed on the frozen level and 31 on the ECO level, and its record group found every recorded figure within its tolerance. The two levels were not signed off by one `make signoff` from an empty build folder: route_13's make was stopped and started again at its ECO stage, and the kit ECO stage changed (commit 4c5050d) between the frozen level's sign-off and the ECO level's. The table below gives the figures of route_13 and kit_eco_4, and those of route_11 and kit_eco_3, which are of the design before the repairs.

![final routed layout, run route_13](runs/route_13_final.png)

## Targets and results

### Repaired design, runs route_13 and kit_eco_4

Frozen level: run `route_13` (see `runs/route_13.rst`); ECO level: run `kit_eco_4` on route_13's final database (see `runs/kit_eco_4.rst`). Timing, slew, clock, DRC, LVS, IR drop and power figures are the sign-off command's, from the two levels' sign-off runs, both SIGNOFF PASS, with a typical view of every SRAM; the ECO level is timed with the kit update's extraction. Global route, detailed route, hold cells and fabric_clk figures are the flow's own; the RTL figures are from `make check-rtl` at commit a2af509 and from the sign-off runs.

| Target | Limit | Frozen level, `route_13` | ECO level, `kit_eco_4` |
|---|---|---|---|
| gpu_clk setup, WNS | 0 ps at SS with OCV, 35 ps uncertainty (sign-off also times TT and FF) | +13.3 ps at SS, +129.8 ps at TT, +179.0 ps at FF | +10.3 ps at SS, +117.8 ps at TT, +167.7 ps at FF |
| fabric_clk setup, WNS | 0 ps at SS with OCV, 50 ps uncertainty | +114.1 ps at SS, +194.9 ps at FF (flow's extraction) | +109.7 ps at SS, +193.0 ps at FF (flow, update's extraction) |
| hold, functional and shift mode | 0 ps at SS and FF, 8 ps uncertainty (sign-off also times TT) | +10.0 ps at SS, +4.8 ps at TT, +1.1 ps at FF (a scan link in `u_tile_sequencer`) | +8.8 ps at SS, +4.5 ps at TT, +0.3 ps at FF (a scan link in `u_tile_sequencer`) |
| setup, shift mode | 0 ps at 100 MHz | +799.0 ps at SS, +917.8 ps at TT, +982.2 ps at FF; 0 of 17,679 scan inputs without a hold check in the flow | +789.5 ps at SS, +911.7 ps at TT, +977.9 ps at FF |
| signal slew | 320 ps | no pin over; worst 274.2 ps at SS, 253.4 ps at TT, 255.3 ps at FF | no pin over; worst 294.7 ps at SS, 266.6 ps at TT, 267.9 ps at FF |
| clock-pin slew | 60 ps at TT | 42.4 ps | 44.9 ps |
| port-register skew | 5% of the period from the mean | gpu_clk 36.5 ps at SS (limit 58.8 ps), fabric_clk 34.9 ps (limit 83.3 ps) | gpu_clk 38.9 ps at SS, fabric_clk 35.2 ps |
| global route overflow | none before detailed routing | 0 on every layer, 1,045,812 um | no net routed again |
| detailed route | no router violation | 0 after 8 passes; the ECO's whole reroute 0; sign-off routing 0 violations, 0 opens | 0 (no net routed again) |
| DRC (sign-off deck) | none | clean (258 rules) | clean (258 rules) |
| LVS (sign-off trace) | clean | clean (0 opens of 97,684 nets, 0 shorts) | clean (0 opens of 97,684 nets, 0 shorts) |
| static IR drop | at most 3% per rail | VDD 2.37%, VSS 1.96% | VDD 2.37%, VSS 1.96% |
| power | reported | 75.8 mW (workload, SS) | 76.1 mW (workload, SS) |
| utilization | 52% within 2 points, portrait 3:2 | 53.6% (97,631 cells, 7,841 taps, 12 macros) on the 172.368 x 258.660 um core (height/width 1.501) | 53.6%, outline, macros and pins as frozen |
| SLVT share | at most 35% of cells | 11.0% | 11.2% |
| banned cells of the update | none on the ECO database | n/a | 0 |
| changed instances | at most 10% of the frozen instances | n/a | 0.21%: 202 resized in place (192 data-path and 10 clock-buffer threshold-voltage swaps), 0 added, 0 removed |
| instances | about 50,000 (ceiling 100,000) | 83,769 synthesized; 97,631 standard cells and 7,841 taps on the final database | as frozen |
| hold cells | reported | tree repair 5,221 (gpu_clk) and 205 (fabric_clk), shift-mode repair 409, ECO 2,651 | none added |
| fill bandwidth, hit latency, hit burst rate | 6,800 MB/s, 6 cycles, 100% | 6,818.7 MB/s, 5 cycles, 100% | 6,818.7 MB/s, 5 cycles, 100% |
| coverage | 90% of lines and of branches | 100% and 100%, with the one exclusion | 100% and 100%, with the one exclusion |
| mutants | 85% overall, 70% in control logic | 28 of 30, 19 of 20 (survivors 21, 22 and 92) | 28 of 30, 19 of 20 |
| kit-update cost | reported | gpu_clk setup at SS -22.3 ps with the update's extraction on route_13's layout (first timing of `kit_eco_4`: +13.3 to -22.3 ps) | recovered by 192 data-path and 10 clock-buffer swaps |
| hand-off views accepted | abstract against the final DEF, test top routed across the reserved M7 tracks, Liberty within the port budgets at SS, TT and FF | accepted: 466 of 466 pins, test top 921 nets with 0 router violations, worst budget slack +103.1 ps at SS (`gpu_rst_n`) | accepted: the same counts, worst budget slack +87.5 ps at SS (`gpu_rst_n`) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 groups passed (`--record`, commit c491e64); `--release` SIGNOFF PASS, 30 groups passed (commit 8c7a7d5) | SIGNOFF PASS, 30 groups passed (`--record`, commit 394d713); `--release` SIGNOFF PASS, 31 groups passed (commit 8c7a7d5) |

### Design before the repairs, runs route_11 and kit_eco_3

These figures are of the RTL and constraints before the repairs. Frozen-level figures come from run `route_11` (commit f680553, `make signoff SIGNOFF_ARGS=--record` from a clean checkout), ECO-level figures from run `kit_eco_3` (commit 02368ec, on route_11's final database), unless the table names another run: the sign-off command's report for the final layout, and the flow's own reports for the stages before it. Every SRAM has a typical view only. Global-route figures are at estimated parasitics. The ECO level is timed with the kit update's extraction.

| Target | Limit | Frozen level, `route_11` | ECO level, `kit_eco_3` |
|---|---|---|---|
| gpu_clk setup, WNS | 0 ps at SS with OCV, 35 ps uncertainty (sign-off also times TT and FF) | +0.7 ps at SS, +114.9 ps at TT, +160.2 ps at FF | +10.7 ps at SS, +108.0 ps at TT, +153.5 ps at FF |
| fabric_clk setup, WNS | 0 ps at SS with OCV, 50 ps uncertainty | +122.9 ps at SS, +198.0 ps at FF (flow's extraction) | +119.8 ps at SS, +196.6 ps at FF (flow's extraction) |
| hold, functional and shift mode | 0 ps at SS and FF, 8 ps uncertainty (sign-off also times TT) | +19.0 ps at SS, +12.8 ps at TT, +3.3 ps at FF | +13.1 ps at SS, +12.3 ps at TT, +2.9 ps at FF |
| setup, shift mode | 0 ps at 100 MHz | +769.1 ps at SS, +904.6 ps at TT, +976.2 ps at FF | +764.1 ps at SS, +901.6 ps at TT, +974.5 ps at FF |
| signal slew | 320 ps | no pin over; worst 277.8 ps at SS, 256.5 ps at TT, 265.7 ps at FF | no pin over; worst 298.6 ps at SS, 268.7 ps at TT, 279.6 ps at FF |
| clock-pin slew | 60 ps at TT | 32.7 ps | 34.4 ps |
| port-register skew | 5% of the period from the mean | gpu_clk 44.9 ps at SS (limit 58.8 ps), fabric_clk 33.5 ps (limit 83.3 ps) | gpu_clk 47.8 ps at SS, fabric_clk 33.7 ps |
| gpu_clk arrival spread | reported | 197.9 ps at SS, mean insertion 374.4 ps | the frozen tree, not changed |
| global route overflow | none before detailed routing | 0 on every layer, 928,675 um | no net routed again |
| detailed route | no router violation | 0 after 7 passes; the ECO's whole reroute 0 | 0 (no net routed again) |
| DRC (sign-off deck) | none | clean (258 rules) | clean (258 rules) |
| LVS (sign-off trace) | clean | clean | clean |
| static IR drop | at most 3% per rail | VDD 2.37%, VSS 1.96% | VDD 2.37%, VSS 1.96% |
| power | reported | 73.2 mW (workload, SS) | 73.47 mW (workload, SS) |
| utilization | 52% within 2 points, portrait 3:2 | 50.5% (88,879 cells, 7,841 taps, 12 macros) on the 172.368 x 258.660 um core (height/width 1.501) | 50.5%, outline, macros and pins as frozen |
| SLVT share | at most 35% of cells | 11.8% | 11.9% |
| banned cells of the update | none on the ECO database | n/a | 0 |
| changed instances | at most 10% of the frozen instances | n/a | 0.08%: 70 resized (threshold-voltage swaps in place), 0 added, 0 removed |
| hold cells | reported | tree repair 4,721 (gpu_clk) and 189 (fabric_clk), shift-mode repair 106, ECO 5,018 | none added |
| instances | about 50,000 (ceiling 100,000) | 73,778 synthesized; 88,879 standard cells and 7,841 taps on the final database | as frozen |
| fill bandwidth (`bench_fill_mbytes_per_s`) | at least 6,800 MB/s | 6,818.7 MB/s at 36 tracker entries | 6,818.7 MB/s |
| hit latency (`bench_max_hit_latency_cycles`) | at most 6 cycles | 5 cycles | 5 cycles |
| hit burst rate (`bench_min_hit_burst_rate_pct`) | 100% | 100% | 100% |
| coverage | 90% of lines and of branches | 100% and 100%, with the one exclusion | 100% and 100% |
| mutants | 85% overall, 70% in control logic | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| kit-update cost | reported | gpu_clk setup at SS -37.0 ps with the update's extraction on route_11's layout (first timing of `kit_eco_3`: +0.7 to -36.3 ps) | recovered by 70 swaps |
| hand-off views accepted | abstract against the final DEF, test top routed across the reserved M7 tracks, Liberty within the port budgets at SS, TT and FF | accepted: 466 of 466 pins, 921 of 921 reserved tracks open, test top 921 nets and 0 router violations, worst budget slack +71.9 ps at SS (gpu_rst_n) | accepted: the same counts, worst budget slack +77.2 ps at SS (gpu_rst_n) |

The planned 50,000 instances are out of reach at any tracker size: run `route_13` synthesizes 83,769 cells at 36 entries, and each entry adds about 366 (run `place_1`). `TRACKER_ENTRIES` is 36, the fewest entries that meet the fill goal (6,668 MB/s at 32, 6,821.8 MB/s at 40, where the R channel limits).
The shift-mode figures above were timed with constraints that held the `scan_en` port at 1. OpenSTA then passes no rising edge through a clock gate, so the flow's shift-mode report and hold repair of those runs left out every register behind a gate. The sign-off tool's documentation states that its own timing includes such registers, which was not checked on these runs. The shift constraints now hold the scan flip-flops' SE pins instead (`constraints/shift.sdc`), run `shift_1` (see `runs/shift_1.rst`) took route_11's RTL with them through the shift-mode hold repair, and run `route_12` is the first layout built with them.
Most hold buffers sit on scan inputs: a direct QN-to-SI link has about 13 ps of hold slack at the fast corner at zero skew. After the tree each chain is therefore ordered again so that flops on one clock net follow each other (`flow/scan_restitch.tcl`), which in `route_11` took the links within one net from 3,993 to 7,788 of 16,255 and the tree repair's hold buffers from route_10's 6,893 to 4,721.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes (reStructuredText) |
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | simulation models of the five SRAM macro types |
| `model/` | Murphi models of the line protocol and the lookup pipeline |
| `tb/` | testbench and reference model |
| `signoff/` | sign-off configuration, locked limits, open items (`pending`) |
| `runs/` | run table and run records |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `constraints/` | SDC of the functional and shift modes |
| `scripts/` | the project's own layout, ECO, scan and reset checks, and the clock report |
| `tests/` | broken inputs and benches for those checks |
| `views/` | the hand-off abstract, Liberty views and clock references of both levels, generated by `make views` and copied by `make views-commit` (see `views/README.rst`) |

## Tools

The project needs the machine's OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Debian's `rumur` for `make model`, and the `signoff` command, which is the project's sign-off: only its verdict SIGNOFF PASS counts as signed off.

## Test

    make test

This is what CI runs on every landing. The five steps run side by side (`TEST_JOBS`, 4 by default), each check of the placed database after its placement.

| Step | What it runs |
|---|---|
| `check-rtl` | `signoff run signoff/tile_prefetch.toml --only lock,design,bench,coverage,mutants` |
| `flow-ci` | ORFS synthesis, then the project's floorplan, grid, scan flop replacement, global placement, scan chain stitching and detailed placement stages, the placed timing report and picture, and `signoff run --early` on the placed database |
| `check-placed` | the project's layout check (`scripts/check_layout.tcl`: utilization, outline, pin sides, macro places, orientation and keep-outs, routing and supply layers, empty reserved M7 tracks, SLVT share, banned cells; a placed database is held to the upper utilization bound only), scan check (`scripts/check_scan.tcl`: 16 chains within one flip-flop, lockup latches, chain ends, clock-gate test enables) and clock-edge check (`scripts/check_clock_edges.tcl`: every register and latch clock pin receives the clock edges that its cell uses, in each mode under that mode's constraints) on the placed database, the ECO check on a pair of databases (change share, banned cells, macros, pins, outline), broken copies that each check must reject (for the clock-edge check, shift constraints that hold the `scan_en` port at 1), and the gated chain of `tests/shift_timing` (two scan flip-flops and a lockup latch behind one clock gate, timed with the project's constraints and with the port held, which must fail) |
| `check-tb` | a four-state Icarus simulation in which no control output may be unknown after reset, and a copy of the RTL that it must reject |
| `check-units` | the crossing unit tests (`make units`): `ar_crossing` and `return_crossing` with `reset_bridge` in Icarus, in traffic, when full and through resets of either clock or both, where no entry may be lost, popped twice or popped stale. Each runs at the rated clocks with the RTL's synchronizers, then at the rated clocks, with fabric_clk at 1,000 and 5,000 ps and with gpu_clk at 5,000 ps with a synchronizer model in which any bit may arrive a cycle late. Two copies of `reset_bridge`, one that clears the crossings at its own reset and one that resumes before the cleared pointers arrive, must fail both tests (`make units-bad`) |

Each sign-off verdict is SIGNOFF PARTIAL, since only these groups run; every miss of a full run stands in `signoff/pending` with its reason.
`make model` runs the Murphi models (outside CI; see `doc/protocol_models.rst`).

    make signoff

This builds both levels from a clean build folder, the frozen design and then the kit update's ECO on its final database, and runs on each the project's checks and every sign-off check. The frozen level (`signoff-frozen`) goes through clock trees, routing, fill and GDS, its checks read the final database and netlist (layout, scan chains, clock edges in both modes, and a scan shift simulation through every chain at 100 MHz), and its sign-off is `signoff run signoff/tile_prefetch.toml`. The ECO level (`signoff-eco`) is `make kit-eco` below, the same checks on its database and netlist, and `signoff run signoff/tile_prefetch_eco.toml`. Once the frozen final database is built, the frozen level's checks and sign-off run beside the ECO level's flow and checks (two make jobs, `eco-checked`), and the ECO level's sign-off run (`signoff-eco-run`) follows, so that the two sign-off runs never write `runs/signoff.csv` at once. The levels run under `make -k`, so a miss of the frozen level does not keep the ECO level from running, and the exit status is that of both (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`). `make signoff-eco` makes the ECO level alone.
The flow's stages after placement are the clock tree, a new order of each scan chain by the clock nets of that tree (`flow/scan_restitch.tcl`), the repair after the tree, the shift-mode hold repair, the scan-enable tree (built again as a whole from the port, see `runs/enable_1.rst`), global route, a setup repair after it, detailed route (a snapshot of the layout after every router pass), a timing ECO on the routed database, then fill, extraction and GDS. `DRT_END_ITER=N` bounds the router's passes and `ECO_TIMING_ONLY=1` makes the ECO time the layout without repair; the first whole run (`route_3`) was `make signoff DRT_END_ITER=1 ECO_TIMING_ONLY=1`, on the layout of the router's first pass; it was stopped in its routing check after 3 hours, with routing, goals, faults, levels and record still without a verdict (see `runs/route_3.rst`). Run `route_4` ran the sign-off groups ir, power, parasitics, slack, clocks, electrical, lvs and drc on the same kind of layout (see `runs/route_4.rst`). Run `route_7` is the first whole run with `--record` on a converged route (see `runs/route_7.rst`), and run `route_8` the first that went from a clean checkout to the sign-off verdict in one invocation (see `runs/route_8.rst`). The ECO stage routes its changes incrementally; if that route stops on DRT-1231 or leaves a violation, it routes the whole design again in an OpenROAD session of its own (`flow/eco_reroute.tcl`); run `route_8` took that path inside a whole `make signoff` (no router violation after the reroute). The stage runs in two rounds: round 1 repairs the routed database with 35 ps of setup and 10 ps of hold margin, and round 2 mends what the route of round 1 gave back, with 10 and 5 ps, since a whole reroute moves hold slack by up to 16.6 ps (see `runs/eco_2.rst`).

    make views
    make views-check

`make views` writes the hand-off views of each level's final database, the frozen design's under `build/tile_prefetch/views/` and the ECO's under `build/tile_prefetch_eco/views/`: GDS, LEF abstract, a Liberty view and a clock reference for each of the slow, typical and fast corners (each written in an OpenROAD session of its own), the netlist, the SPEF of each corner and the constraints of both modes.
`make views-check` accepts them (see `doc/integration.rst`): the abstract against the final DEF (size, every pin's layer, edge and shape, the supply pins on M8 and M9, obstructions on M1 to M7 that leave every reserved M7 track open), a test top that places the abstract and routes nets across it on the reserved tracks, and each Liberty view in OpenSTA against the port budgets of the locked limits.
Each level's own checks in `make signoff` build and accept its views before its sign-off run.
`make views-check-bad` gives the checks an abstract with one pin moved and one with a reserved track obstructed, which they must reject, and `make views-commit` copies the accepted abstracts, Liberty views and clock references to `views/`, where the sign-off's rebuilt check holds them to the built ones.
The committed views are those of runs `route_13` (frozen level) and `kit_eco_4` (ECO level).

    make kit-update

This derives the kit update from the installed kit into `build/kit_update/`: the banned cells, found in the Liberty by function and drive (60 of 633 cells: every SLVT flip-flop, latch and clock gate, and every buffer and inverter below the x1 inverter's drive), as `dont_use.tcl` for the flow, the layer RC of the estimates (`setRC.tcl`) and the extraction rules (`rcx_patterns.rules`), with wire capacitance 12% higher on M1 to M4 and 8% higher on M5 to M7.
`make kit-update-check` reads the capacitance ratios back per layer from both layer RC files and both rule sets and extracts one routed net of `KIT_CHECK_ODB` with each rule set, and `make kit-update-check-bad` gives it the kit's own files as the update's, which it must reject.
`make kit-margin` times `KIT_MARGIN_ODB` in both modes with each rule set (see `runs/kit_margin_1.rst`).

    make clock-report CLOCK_STAGE=4_1_tree CLOCK_SPEF=placement

This reports the register clock arrivals of a stage's database (`6_final` with its SPEF pair unless named) for each clock and corner: insertion delay, spread, the spread by leaf driver, clock gates, far-sink buffers, delay buffers, depth and unit, the latest and earliest clock pins with the clock cells before them, and the worst setup and hold paths with their skew. `CLOCK_BUILD` points it at another run's folder, and the report is still written under `FLOW_BUILD`. `make clock-report-bad` runs it on the placed database, which has no tree, and with a missing SPEF, and passes only if both runs stop with their error.

    make kit-eco

This takes the kit update by ECO on a copy of the frozen level's final database (`build/tile_prefetch/6_final.odb`) into `build/tile_prefetch_eco/`, and leaves the frozen level as it is.
The start is the final database rather than the ECO stage's `5_3_eco.odb` because it is the database that the frozen level signs off and hands over, and the one that `[frozen]` of the ECO's sign-off and `check-eco` compare with, so every difference that they see is the ECO's. Its fill is taken out first and placed again at the end.

| Step | What it does |
|---|---|
| functional pass (`flow/kit_eco.tcl`) | swaps every banned cell to an allowed twin (same function and pins by the timer's cell equivalence and the same height, chosen by the same width, then the same threshold voltage, then the smaller width, then use in the design), extracts the frozen wires with the update's rules, then repairs at SS, TT and FF in the functional mode: drivers of nets over the slew or capacitance limit sized up, loads still over it split onto a copy of their buffer, setup by threshold-voltage swaps timed on the extracted wires (`flow/kit_eco_vt.tcl`: every cell with a faster twin of the same layout on the worst path to each endpoint under +10 ps, round by round, a swap undone if it takes a hold slack under 1 ps), then by clock-side swaps of the same kind for endpoints still under +10 ps (buffers of the capture clock's path to a slower twin, of the launch clock's path to a faster one, each kept only if its endpoint gains, the worst setup slack does not fall and the worst hold slack stays at or above its old value or 1 ps, whichever is lower, see `runs/kit_eco_4.rst`), then by size and buffers only for what the swaps leave, and hold |
| shift pass | the same repairs in shift mode, on the functional pass's database |
| legalization | in each pass, only added cells and cells of another footprint move; the others are locked |
| route (`flow/kit_eco_route.tcl`) | routes the nets that the passes took the wires off (nets of added, moved or resized cells of another footprint, and pins connected elsewhere); if the route stops on DRT-1231 or leaves a violation, the design is routed whole in a session of its own (`flow/eco_reroute.tcl`) |
| routed pass | extracts the routed layout again and repairs setup in the functional mode by the same threshold-voltage swaps only (data path, then clock), which keep every wire, for what the route gives back |
| final (`flow/kit_eco_final.tcl`) | fill, database, DEF, netlist, and SPEF with the update's rules |
| report (`flow/kit_eco_report.tcl`) | timing of the final database in both modes at the three corners; `reports/kit_eco.txt` gathers the counts of every step (cells swapped, sized, added and removed, nets rerouted) |
| GDS | as the frozen level's |
| `check-eco` | the share of changed instances (at most 10%), banned cells, and macros, pins and outline against the frozen database |

Run `kit_eco_1` took the ECO level through on route_8's final database. Its incremental route stopped on DRT-1231 and the whole reroute gave back 36.6 ps, and the routed pass then closed gpu_clk setup at +4.5 ps at SS with 56 swaps. At the flow's own timing every corner and mode meets setup, hold and slew, with 0.23% of instances changed and no banned cell. The ECO level has not been through a whole sign-off run (see `runs/kit_eco_1.rst`). Run `kit_eco_2` took it to its GDS on route_11's final database, with a clean incremental route, and ended 25.1 ps short of gpu_clk setup at SS (see `runs/kit_eco_2.rst`). Run `kit_eco_3` signed it off on route_11's final database with 70 data-path swaps. On route_13's final database the data-path swaps stopped at -5.3 ps, with every cell of the last paths at SLVT, and ten clock-buffer swaps took setup to +10.3 ps with no wire changed (run `kit_eco_4`, see `runs/kit_eco_4.rst`).
`make kit-eco-repair` stops before the route. The ECO's own sign-off configuration, `signoff/tile_prefetch_eco.toml`, includes the locked limits of the ECO level, has the frozen level's modes, macros and crossings, times SS, TT and FF with the update's extraction rules, and holds logic, ports, pins, pin order and outline to the frozen database (`[frozen]`).

The design is flat, so no timing script across levels is needed.
