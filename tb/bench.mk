BENCH_DIR := build/tb
BENCH_FILES := tb/reference_model.sv tb/axi_fabric_model.sv tb/loader_model.sv tb/tile_prefetch_tb.sv
BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_RUNS := workload hit_burst gpu_reset fabric_reset errors set_conflict overwrite port_rule config stall_replay random.1 random.2
BENCH_JOBS ?= 4

# The kit's Verilog model of the clock gate is built from primitives and a UDP, and Verilator then raises the
# gated clock a delta late, so gated flops take the new data. The local build therefore uses the cell's Liberty
# function (a latch open while CLK is low, ANDed with CLK), as the sign-off bench does.

.PHONY: bench bench-fault

$(BENCH_DIR)/kit_cells.sv:
	mkdir -p $(BENCH_DIR)
	printf '%s\n' 'module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);' '  logic state;' \
	  '  always_latch if (!CLK) state = ENA | SE;' '  assign GCLK = CLK & state;' 'endmodule' > $@

$(BENCH_DIR)/obj/tile_prefetch_tb: $(BENCH_FILES) $(wildcard rtl/*.sv models/*.sv) design.json $(BENCH_DIR)/kit_cells.sv
	verilator --binary --timing --build-jobs $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -DFUNCTIONAL --timescale 1ns/1ps --x-initial unique --x-assign unique -CFLAGS -O1 --top-module tile_prefetch_tb -Itb \
	  models/*.sv $(BENCH_RTL) $(BENCH_DIR)/kit_cells.sv $(BENCH_FILES) \
	  --Mdir $(BENCH_DIR)/obj -o tile_prefetch_tb > $(BENCH_DIR)/build.log 2>&1 || (tail -n 30 $(BENCH_DIR)/build.log; exit 1)

# one log per run, named like the sign-off runs; the runs are independent, so make -j runs them side by side
$(BENCH_DIR)/run.%.log: $(BENCH_DIR)/obj/tile_prefetch_tb
	@name=$*; args="+test=$${name%%.*}"; case $$name in *.*) args="$$args +seed=$${name#*.}";; esac; \
	start=$$(date +%s.%N); \
	timeout 120 $(BENCH_DIR)/obj/tile_prefetch_tb +verilator+seed+1 $$args $(BENCH_ARGS) +period_ns=1.176 > $@.tmp 2>&1; \
	code=$$?; end=$$(date +%s.%N); mv $@.tmp $@; \
	last=$$(grep -v '^- \|^FIGURE ' $@ | grep -v '^ *$$' | tail -n 1); \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $@; then verdict=pass; else verdict=FAIL; fi; \
	printf '%-5s %-14s %5.1f s  %s\n' $$verdict $$name $$(awk "BEGIN{print $$end - $$start}") "$$(grep '^FIGURE' $@ | cut -d' ' -f2- | paste -sd, -)" > $@.verdict

bench: $(BENCH_DIR)/obj/tile_prefetch_tb
	rm -f $(BENCH_DIR)/run.*.log $(BENCH_DIR)/run.*.verdict
	$(MAKE) -j $(BENCH_JOBS) -k $(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/run.$(run).log) || true
	@cat $(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/run.$(run).log.verdict)
	@! grep -q '^FAIL' $(BENCH_DIR)/run.*.verdict

# the scoreboard must reject a wrong expected value
bench-fault: $(BENCH_DIR)/obj/tile_prefetch_tb
	$(BENCH_DIR)/obj/tile_prefetch_tb +verilator+seed+1 +test=hit_burst +inject_check_fault=1 +period_ns=1.176 \
	  > $(BENCH_DIR)/fault.log 2>&1 || true
	@grep 'BENCH FAIL' $(BENCH_DIR)/fault.log && ! grep -q '^BENCH PASS' $(BENCH_DIR)/fault.log
