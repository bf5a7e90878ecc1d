UNITS_DIR := build/units

# gpu_clk and fabric_clk periods and synchronizer window, in ps
# Every window stays under the periods, so a Gray pointer changes at most one bit inside it.
UNITS_CLOCKS := 1176:1666:0 1176:1666:900 1176:1000:900 1176:5000:900 5000:1666:900
UNITS_RUNS := $(foreach test,return_crossing ar_crossing,$(addprefix $(test):,$(UNITS_CLOCKS)))

# a slow clock on either side, where both broken copies fail
UNITS_BAD_RUNS := return_crossing:5000:1666:900 ar_crossing:1176:5000:900

.PHONY: units units-bad check-units

units: $(BENCH_DIR)/kit_cells.sv
	tests/units/run_units.sh rtl $(UNITS_DIR)/rtl $(BENCH_DIR)/kit_cells.sv $(UNITS_RUNS)

# each crossing test against copies of the RTL with a reset rule of the bridge broken, one copy per job
units-bad: $(BENCH_DIR)/kit_cells.sv
	@for patch in tests/cases/crossings/*.patch; do \
	  dir=$(UNITS_DIR)/bad/$$(basename $$patch .patch); \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	  patch -s -p0 -d $$dir < $$patch || exit 1; \
	  UNITS_JOBS=1 tests/units/run_units.sh $$dir/rtl $$dir/run $(BENCH_DIR)/kit_cells.sv $(UNITS_BAD_RUNS) > $$dir/result.log & \
	done; wait
	@status=0; for patch in tests/cases/crossings/*.patch; do \
	  fault=$$(basename $$patch .patch); result=$(UNITS_DIR)/bad/$$fault/result.log; \
	  for test in return_crossing ar_crossing; do \
	    if grep -Eq "^FAIL  $$test .* [1-9][0-9]* failed" $$result; then \
	      echo "caught  $$fault ($$test): $$(grep -A 1 "^FAIL  $$test" $$result | tail -n 1 | sed 's/^ *//')"; \
	    else echo "MISSED  $$fault ($$test)"; cat $$result; status=1; fi; \
	  done; \
	done; exit $$status

check-units: units units-bad
