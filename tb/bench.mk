BENCH_DIR := build/tb
BENCH_FILES := tb/reference_model.sv tb/axi_fabric_model.sv tb/loader_model.sv tb/tile_prefetch_tb.sv
BENCH_RUNS := workload hit_burst gpu_reset fabric_reset errors set_conflict overwrite port_rule config stall_replay random,1 random,2

.PHONY: bench

$(BENCH_DIR)/obj/tile_prefetch_tb: $(BENCH_FILES) $(wildcard rtl/*.sv models/*.sv)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tile_prefetch_tb -Itb \
	  models/*.sv $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  $(BENCH_FILES) --Mdir $(BENCH_DIR)/obj -o tile_prefetch_tb

bench: $(BENCH_DIR)/obj/tile_prefetch_tb
	@status=0; for run in $(BENCH_RUNS); do \
	  test=$${run%%,*}; seed=$${run#*,}; args="+test=$$test"; \
	  [ "$$seed" != "$$run" ] && args="$$args +seed=$$seed"; \
	  timeout 60 $(BENCH_DIR)/obj/tile_prefetch_tb $$args +period_ns=1.176 > $(BENCH_DIR)/$$test$$seed.log 2>&1; \
	  if [ "$$(tail -n 1 $(BENCH_DIR)/$$test$$seed.log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$test$$seed.log; \
	  then echo "pass $$args"; else echo "FAIL $$args"; status=1; fi; \
	done; exit $$status
