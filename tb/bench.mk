BENCH_DIR := build/bench
BENCH_FILES := tb/reference_model.sv tb/axi_fabric_model.sv tb/loader_model.sv tb/tile_prefetch_tb.sv
BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# runs of design.json, named as the sign-off names them but with a dot before the seed (random.1)
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(" ".join(arg.split("=", 1)[1] for arg in entry.split()) .replace(" ", ".") for entry in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_JOBS ?= 4

# The kit's Verilog model of the clock gate is built from primitives and a UDP, and Verilator then raises the
# gated clock a delta late, so gated flops take the new data. The local build therefore uses the cell's Liberty
# function (a latch open while CLK is low, ANDed with CLK), as the sign-off bench does.

.PHONY: bench bench-fault bench-faults check-tb reset-xcheck reset-xcheck-bad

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


# Each directed test or port check against a copy of the RTL with its fault put back: patch, run, and whether
# the copy keeps the RTL assertions. The mutant runs read the RTL without assertions, so a copy without them
# shows what the ports alone catch. Outside CI, since every copy is a separate build.
BENCH_FAULTS := slot_release:overwrite:without errored_line_guard:errors:without mutant_97:overwrite:without \
  mutant_29:config:without cmd_ready_late:config:without cmd_ready_after_handshake:config:without \
  cmd_ready_ring_full:config:without config_without_headers:config:without mutant_92:config:without \
  shared_line:config:without line_retire:config:without reference_count_width:set_conflict:with \
  reference_count_width:set_conflict:without shift_assertions:gpu_reset:with mutant_1:set_conflict:without

bench-faults: $(BENCH_DIR)/kit_cells.sv
	@status=0; for entry in $(BENCH_FAULTS); do \
	  fault=$${entry%%:*}; rest=$${entry#*:}; run=$${rest%%:*}; assertions=$${rest#*:}; dir=$(BENCH_DIR)/faults/$$fault; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	  patch -s -p0 -d $$dir < tests/cases/bench_faults/$$fault.patch || exit 1; \
	  if [ $$assertions = without ]; then perl -0777 -pi -e 's/\n[ \t]*\w+: assert property \((?:[^;])*?\);[ \t]*\n/\n/g' $$dir/rtl/*.sv; fi; \
	  verilator --binary --timing --build-jobs $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -DFUNCTIONAL --timescale 1ns/1ps --x-initial unique --x-assign unique -CFLAGS -O1 --top-module tile_prefetch_tb -Itb \
	    models/*.sv $$(echo $(BENCH_RTL) | sed "s#rtl/#$$dir/rtl/#g") $(BENCH_DIR)/kit_cells.sv $(BENCH_FILES) \
	    --Mdir $$dir/obj -o tile_prefetch_tb > $$dir/build.log 2>&1 || { tail -n 30 $$dir/build.log; exit 1; }; \
	  timeout 120 $$dir/obj/tile_prefetch_tb +verilator+seed+1 +test=$$run +period_ns=1.176 > $$dir/run.log 2>&1; \
	  first=$$(grep -m 1 'BENCH FAIL\|%Error' $$dir/run.log); \
	  if [ -n "$$first" ]; then echo "caught  $$fault ($$run, $$assertions assertions): $$first"; \
	  else echo "MISSED  $$fault ($$run, $$assertions assertions)"; status=1; fi; \
	done; exit $$status

# four-state reset check, and its run on a copy of the RTL in which cmd_ready has lost its reset
reset-xcheck:
	scripts/reset_xcheck.sh rtl build/xcheck/rtl

reset-xcheck-bad:
	rm -rf build/xcheck/bad
	mkdir -p build/xcheck/bad
	cp -r rtl build/xcheck/bad/rtl
	patch -s -p0 -d build/xcheck/bad < tests/cases/reset_xcheck/cmd_ready_reset_removed.patch
	if scripts/reset_xcheck.sh build/xcheck/bad/rtl build/xcheck/bad/run > build/xcheck/bad/result.log; then \
	  cat build/xcheck/bad/result.log; echo "reset-xcheck-bad: the check passed on a broken copy"; exit 1; fi
	cat build/xcheck/bad/result.log
	grep -q 'XCHECK unknown: cmd_ready' build/xcheck/bad/result.log

# the testbench's own checks in CI
check-tb: reset-xcheck reset-xcheck-bad
