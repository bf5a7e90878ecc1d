# tile_prefetch

`tile_prefetch` is the tile-metadata prefetcher of a mobile GPU's resolve and load unit, one per GPU core.
Working ahead of the tile loader, it fetches each tile's primitive-list header over AXI4 and prefetches the compression headers and fast-clear bits of the tile's four color surfaces and one depth surface into a 4-way header cache, which the loader reads one tile-surface per cycle on hits.
It is built flat on ASAP7 at 850 MHz (`gpu_clk`, SS 0.63 V 100 C) with a 600 MHz `fabric_clk`, with about 50,000 instances and 12 SRAM macros.

**Status: not signed off.** The RTL and the testbench are complete, with the coverage and mutant bars met. Run `route_6` routed the design to the end in 26 minutes and went through a whole sign-off run: LVS and the DRC deck are clean, and what stays open is listed in `signoff/pending` (six M4 spacing markers at the joints of stacked macros, setup -45.5 ps at SS, hold up to -19.3 ps, clock-pin slew at TT, utilization 49.9%). The ECO stage's repair of those timing misses has not yet been routed. Routed figures in the table below are still those of `route_4` unless `runs/route_6.rst` gives newer ones.

![placed design, run place_2](runs/place_2.png)

## Targets and results

Routed figures come from run `route_4` (see `runs/route_4.rst`) unless a row names `route_3`: extracted from the layout of the router's first pass, an unfinished route with 42,814 router violations, and every SRAM has a typical view only, so they are figures of an unfinished layout. Global-route figures are at estimated parasitics. Bench, coverage and mutant figures come from `make test` at commit d6691e0.

| Target | Limit | Measured | Run |
|---|---|---|---|
| gpu_clk setup, WNS | 0 ps at SS and FF, 35 ps uncertainty | -30.3 ps at SS (17 endpoints), +197.9 ps at FF, extracted; +10.6 ps at SS after global route and repair | `route_4` |
| fabric_clk setup, WNS | 0 ps at SS and FF, 50 ps uncertainty | +175.6 ps at SS, +224.9 ps at FF, extracted | `route_4` |
| hold, functional mode | 0 ps at SS and FF, 8 ps uncertainty | gpu_clk +5.4 / -10.2 ps (60 endpoints), fabric_clk +18.3 / +3.0 ps (SS / FF), extracted; the ECO stage's repair has not run | `route_4` |
| global route overflow | none before detailed routing | 0 on every layer | `route_4` |
| detailed route | no router violation | not converged: 42,814 violations after the first pass (53 min, 11 threads), 33,409 at 30% of the second when it was stopped | `route_4` |
| DRC (sign-off deck) | none | 1,228 markers on 98 of 486 windows (316 M4.S.2, 246 M4.AUX.3, 234 M4.S.1 and more); every wire of the database is in the GDS | `route_4` |
| LVS (sign-off trace) | clean | 1,544 shorts, no open | `route_4` |
| hold, shift mode | 0 ps | -10.2 ps at FF (60 endpoints, the functional mode's paths), extracted; +4.1 ps at FF after the shift-hold stage | `route_4` |
| fill bandwidth (`bench_fill_mbytes_per_s`) | at least 6,800 MB/s | 6,818.7 MB/s at 36 tracker entries | `make test`, run `workload` |
| hit latency (`bench_max_hit_latency_cycles`) | at most 6 cycles | 5 cycles | `make test`, runs `hit_burst`, `fabric_reset` |
| hit burst rate (`bench_min_hit_burst_rate_pct`) | 100% | 100% | `make test`, run `hit_burst` |
| coverage | 90% of lines and of branches | 99.5% and 99.4%, 100% with the one exclusion | `make test` |
| mutants | 26 of 30 overall, 14 of 20 in control logic | 27 of 30, 18 of 20 | `make test` |
| utilization | 52%, portrait 3:2 | 50.2% on the final database (85,447 cells, 7,835 taps, 12 macros) on the 172.368 x 258.660 um core (height/width 1.501) | `route_4` |
| SLVT share | at most 35% of cells | 11.5% on the final database | `route_4` |
| static IR drop | at most 3% per rail | VDD 2.39%, VSS 1.98% (sign-off, with the M8 straps at 5.4 um) | `route_4` |
| instances | about 50,000 (ceiling 100,000) | 73,490 synthesized; 85,447 standard cells and 7,835 taps on the final database | `make test`, `route_4` |

The planned 50,000 instances are out of reach at any tracker size: the synthesized design has 73,490 cells at 36 entries, and each entry adds about 366. `TRACKER_ENTRIES` is 36, the fewest entries that meet the fill goal (6,668 MB/s at 32, 6,821.8 MB/s at 40, where the R channel limits).
Most hold buffers sit on scan inputs: a direct QN-to-SI link has about 13 ps of hold slack at the fast corner at zero skew, so a 15 ps repair margin gave 13,000 to 15,000 of them. The repairs before routing now keep 5 ps over the 8 ps uncertainty (5,412 scan-input buffers in `route_4`), and the ECO stage repairs what extraction moves.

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
| `scripts/` | the project's own layout, ECO, scan and reset checks |
| `tests/` | broken inputs and benches for those checks |

## Tools

The project needs the machine's OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Debian's `rumur` for `make model`, and the `signoff` command, which is the project's sign-off: only its verdict SIGNOFF PASS counts as signed off.

## Test

    make test

This is what CI runs on every landing.

| Step | What it runs |
|---|---|
| `check-rtl` | `signoff run signoff/tile_prefetch.toml --only lock,design,bench,coverage,mutants` |
| `flow-ci` | ORFS synthesis, then the project's floorplan, grid, scan flop replacement, global placement, scan chain stitching and detailed placement stages, the placed timing report and picture, and `signoff run --early` on the placed database |
| `check-placed` | the project's layout check (`scripts/check_layout.tcl`: utilization, outline, pin sides, macro places, orientation and keep-outs, routing and supply layers, empty reserved M7 tracks, SLVT share, banned cells; a placed database is held to the upper utilization bound only) and scan check (`scripts/check_scan.tcl`: 16 chains within one flip-flop, lockup latches, chain ends, clock-gate test enables) on the placed database, the ECO change-share check on a pair of databases, and broken copies that each check must reject |
| `check-tb` | a four-state Icarus simulation in which no control output may be unknown after reset, and a copy of the RTL that it must reject |

Each sign-off verdict is SIGNOFF PARTIAL, since only these groups run; every miss of a full run stands in `signoff/pending` with its reason.
`make model` runs the Murphi models (outside CI; see `doc/protocol_models.rst`).

    make signoff

This builds the level from a clean build folder through clock trees, routing, fill and GDS, runs the project's checks on the final database and netlist (layout, scan chains, and a scan shift simulation through every chain at 100 MHz), and then every sign-off check with `signoff run signoff/tile_prefetch.toml` (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`).
The flow's stages after placement are the clock tree, the shift-mode hold repair, global route, a setup repair after it, detailed route (a snapshot of the layout after every router pass), a timing ECO on the routed database, then fill, extraction and GDS. `DRT_END_ITER=N` bounds the router's passes and `ECO_TIMING_ONLY=1` makes the ECO time the layout without repair; the first whole run (`route_3`) was `make signoff DRT_END_ITER=1 ECO_TIMING_ONLY=1`, on the layout of the router's first pass; it was stopped in its routing check after 3 hours, with routing, goals, faults, levels and record still without a verdict (see `runs/route_3.rst`). Run `route_4` ran the sign-off groups ir, power, parasitics, slack, clocks, electrical, lvs and drc on the same kind of layout (see `runs/route_4.rst`).

    make views

This writes the hand-off views of the final database under `build/tile_prefetch/views/`: the LEF abstract, a Liberty view for each corner, the netlist, the SPEF and the constraints (see `doc/integration.rst`).

The design is flat, so no timing script across levels is needed.
