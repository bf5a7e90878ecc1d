# tile_prefetch

`tile_prefetch` is the tile-metadata prefetcher of a mobile GPU's resolve and load unit, one per GPU core.
Working ahead of the tile loader, it fetches each tile's primitive-list header over AXI4 and prefetches the compression headers and fast-clear bits of the tile's four color surfaces and one depth surface into a 4-way header cache, which the loader reads one tile-surface per cycle on hits.
It is built flat on ASAP7 at 850 MHz (`gpu_clk`, SS 0.63 V 100 C) with a 600 MHz `fabric_clk`, with about 50,000 instances and 12 SRAM macros.

**Status: not signed off.** Every RTL unit and the top are written, and the testbench's twelve runs pass on the RTL with the mutant bars met. The full design has been synthesized at the slow corner and placed on the planned floorplan with positive setup slack in both clocks (estimated, before the clock tree). There are no scan chains, clock trees, routing or GDS yet, so most sign-off checks have not run.

![placed design, run place_2](runs/place_2.png)

## Targets and results

Placement figures come from run `place_2` at commit 50e6266 (see `runs/place_2.rst`; the CI check of commit c3e2388, `place_3`, gave gpu_clk +3.0 ps, fabric_clk +63.5 ps and 73,443 cells); they are at the slow corner with estimated parasitics and ideal clocks, and every SRAM has a typical view only, so they are estimates. Bench figures come from `make test` at commit c3e2388.

| Target | Limit | Measured | Run |
|---|---|---|---|
| gpu_clk setup, WNS | 0 ps at SS, 35 ps uncertainty | +8.9 ps after placement | `place_2` |
| fabric_clk setup, WNS | 0 ps at SS, 50 ps uncertainty | +73.0 ps after placement | `place_2` |
| hold | 0 ps at SS and FF, 8 ps uncertainty | +20.1 ps at SS with ideal clocks; FF not run | `place_2` |
| fill bandwidth (`bench_fill_mbytes_per_s`) | at least 6,800 MB/s | 6,818.7 MB/s at 36 tracker entries | `make test`, run `workload` |
| hit latency (`bench_max_hit_latency_cycles`) | at most 6 cycles | 5 cycles | `make test`, runs `hit_burst`, `fabric_reset` |
| hit burst rate (`bench_min_hit_burst_rate_pct`) | 100% | 100% | `make test`, run `hit_burst` |
| mutants | 26 of 30 overall, 14 of 20 in control logic | 27 of 30, 17 of 20 | `make test` |
| utilization | 52%, portrait 3:2 | 51.0%, 165.02 x 247.59 um core, height over width 1.50 | `place_2` |
| SLVT share | at most 35% of cells | 11.8% | `place_2` |
| static IR drop | at most 3% per rail | not run | none |
| instances | about 50,000 (ceiling 100,000) | 73,539 placed standard cells and 7,445 taps | `place_2` |

The planned 50,000 instances are out of reach at any tracker size: the synthesized design has 73,488 cells at 36 entries, and each entry adds about 366. `TRACKER_ENTRIES` is 36, the fewest entries that meet the fill goal (6,668 MB/s at 32, 6,821.8 MB/s at 40, where the R channel limits).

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

## Tools

The project needs the machine's OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Debian's `rumur` for `make model`, and the `signoff` command, which is the project's sign-off: only its verdict SIGNOFF PASS counts as signed off.

## Test

    make test

This is what CI runs on every landing.

| Step | What it runs |
|---|---|
| `check-rtl` | `signoff run signoff/tile_prefetch.toml --only lock,design,bench,coverage,mutants` |
| `flow-ci` | ORFS synthesis, then the project's floorplan, grid, scan flop replacement, global placement, scan chain stitching and detailed placement stages, the placed timing report and picture, and `signoff run --early` on the placed database |
| `check-placed` | the project's layout check (`scripts/check_layout.tcl`: utilization, outline, pin sides, macro places, orientation and keep-outs, routing and supply layers, empty reserved M7 tracks, SLVT share, banned cells) and scan check (`scripts/check_scan.tcl`: 16 chains within one flip-flop, lockup latches, chain ends, clock-gate test enables) on the placed database, the ECO change-share check on a pair of databases, and broken copies that each check must reject |
| `check-tb` | a four-state Icarus simulation in which no control output may be unknown after reset, and a copy of the RTL that it must reject |

Each sign-off verdict is SIGNOFF PARTIAL, since only these groups run; every miss of a full run stands in `signoff/pending` with its reason.
`make model` runs the Murphi models (outside CI; see `doc/protocol_models.rst`).

    make signoff

This builds the level from a clean build folder through clock trees, routing, fill and GDS, runs the project's checks on the final database and netlist (layout, scan chains, and a scan shift simulation through every chain at 100 MHz), and then every sign-off check with `signoff run signoff/tile_prefetch.toml`.
The design is flat, so no timing script across levels is needed.
