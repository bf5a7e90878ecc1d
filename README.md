# tile_prefetch

`tile_prefetch` is the tile-metadata prefetcher of a mobile GPU's resolve and load unit, one per GPU core.
Working ahead of the tile loader, it fetches each tile's primitive-list header over AXI4 and prefetches the compression headers and fast-clear bits of the tile's four color surfaces and one depth surface into a 4-way header cache, which the loader reads one tile-surface per cycle on hits.
It is built flat on ASAP7 at 850 MHz (`gpu_clk`, SS 0.63 V 100 C) with a 600 MHz `fabric_clk`, with about 50,000 instances and 12 SRAM macros.

**Status: not signed off.** Every RTL unit and the top are written. The testbench builds and its twelve runs pass on the RTL (`make test`), with the fill bandwidth below its goal. The first synthesis of the full design gave about twice the planned cell count, which is being worked on in the RTL. The flow has run through detailed placement once; its figures are not yet recorded in `runs/`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| gpu_clk setup, WNS | 0 ps at SS, 35 ps uncertainty | not run | none |
| fabric_clk setup, WNS | 0 ps at SS, 50 ps uncertainty | not run | none |
| hold | 0 ps at SS and FF, 8 ps uncertainty | not run | none |
| fill bandwidth (`bench_fill_mbytes_per_s`) | at least 6,800 MB/s | 6,668 MB/s (open) | `make test`, run `workload`, commit 14342a8 |
| hit latency (`bench_max_hit_latency_cycles`) | at most 6 cycles | 5 cycles | `make test`, commit 14342a8 |
| hit burst rate (`bench_min_hit_burst_rate_pct`) | 100% | 100% | `make test`, run `hit_burst`, commit 14342a8 |
| utilization | 52%, portrait 3:2 | not run | none |
| SLVT share | at most 35% of cells | not run | none |
| static IR drop | at most 3% per rail | not run | none |
| instances | about 50,000 (ceiling 100,000) | not run | none |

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

This runs `signoff run signoff/tile_prefetch.toml --only lock,design,bench`.
Its verdict is SIGNOFF PARTIAL, since it runs only these groups; every miss of a full run stands in `signoff/pending` with its reason.
