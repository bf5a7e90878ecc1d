FLOW_BUILD ?= build/tile_prefetch
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON_EXE ?= python3

# The chain check reads the placed database by default, the shift simulation
# the final netlist. Either can be pointed at another file of the same run.
# The chain order comes from the restitch stage on the clock tree, or from the
# stitch stage where the flow has not reached it, and a missing one fails the
# check rather than the make. A database from before the restitch is checked
# against the stitch stage's order, which the restitch stage keeps.
SCAN_DB ?= $(FLOW_BUILD)/3_place.odb
SCAN_NETLIST ?= $(FLOW_BUILD)/6_final.v
SCAN_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
SCAN_PLACED_CHAINS := $(FLOW_BUILD)/scan_chains_placed.txt
SCAN_DB_CHAINS = $(if $(and $(wildcard $(SCAN_PLACED_CHAINS)),$(filter %/3_3_stitch.odb %/3_place.odb %/4_1_tree.odb,$(SCAN_DB))),$(SCAN_PLACED_CHAINS),$(SCAN_CHAINS))
SCAN_BAD := $(FLOW_BUILD)/scan_bad
SCAN_OPENROAD = env FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=4 TMPDIR=/tmp $(OPENROAD) -no_init -exit

.PHONY: check-scan check-scan-bad scan-shift scan-shift-bad check-restitch-bad

check-scan: | $(SCAN_DB)
	SCAN_DB=$(SCAN_DB) SCAN_CHAINS=$(SCAN_DB_CHAINS) $(SCAN_OPENROAD) scripts/check_scan.tcl

# A copy of the database with a chain two flops short, a bypassed lockup
# latch, a synchronizer's stages swapped and a clock gate off scan_en must
# fail the check with each of those misses.
check-scan-bad: $(SCAN_DB)
	mkdir -p $(SCAN_BAD)
	SCAN_DB=$(SCAN_DB) SCAN_CHAINS=$(SCAN_DB_CHAINS) SCAN_BAD_DB=$(SCAN_BAD)/scan_bad.odb SCAN_BAD_EXPECTED=$(SCAN_BAD)/expected.txt \
	  $(SCAN_OPENROAD) scripts/check_scan_break.tcl > $(SCAN_BAD)/break.log 2>&1 || (tail -n 20 $(SCAN_BAD)/break.log; exit 1)
	if SCAN_DB=$(SCAN_BAD)/scan_bad.odb SCAN_CHAINS=$(SCAN_DB_CHAINS) $(SCAN_OPENROAD) scripts/check_scan.tcl > $(SCAN_BAD)/check.log 2>&1; then \
	  cat $(SCAN_BAD)/check.log; echo "check_scan passed a broken database"; exit 1; fi
	grep -q '^check_scan: [0-9]* misses' $(SCAN_BAD)/check.log || (tail -n 20 $(SCAN_BAD)/check.log; echo "check_scan did not finish"; exit 1)
	while read -r pattern; do grep -E "$$pattern" $(SCAN_BAD)/check.log || { echo "no miss matches $$pattern"; exit 1; }; done < $(SCAN_BAD)/expected.txt

scan-shift: $(SCAN_NETLIST)
	$(PYTHON_EXE) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(FLOW_BUILD)/scan_shift

# The same simulation on a copy of the netlist in which one flop of chain 3
# shifts from two flops back must fail on chain 3 and on no other chain.
scan-shift-bad: $(SCAN_NETLIST)
	mkdir -p $(FLOW_BUILD)/scan_shift_bad
	$(PYTHON_EXE) scripts/scan_shift_break.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(FLOW_BUILD)/scan_shift_bad/netlist.v
	if $(PYTHON_EXE) scripts/scan_shift.py --netlist $(FLOW_BUILD)/scan_shift_bad/netlist.v --chains $(SCAN_CHAINS) \
	  --work $(FLOW_BUILD)/scan_shift_bad > $(FLOW_BUILD)/scan_shift_bad/shift.log 2>&1; then \
	  cat $(FLOW_BUILD)/scan_shift_bad/shift.log; echo "scan_shift passed a netlist with a moved scan wire"; exit 1; fi
	grep -E '^chain 3 length [0-9]+ compared [0-9]+ mismatches [1-9]' $(FLOW_BUILD)/scan_shift_bad/shift.log
	grep '^SCAN SHIFT FAIL: 1 chains' $(FLOW_BUILD)/scan_shift_bad/shift.log

# The restitch stage on a tree database broken as above must stop on its own
# trace of the chains and write no database.
RESTITCH_BAD := $(FLOW_BUILD)/restitch_bad
RESTITCH_BAD_SOURCE ?= $(FLOW_BUILD)/4_1_tree.odb
RESTITCH_BAD_CHAINS = $(or $(wildcard $(SCAN_PLACED_CHAINS)),$(SCAN_CHAINS))
check-restitch-bad: | $(RESTITCH_BAD_SOURCE)
	rm -rf $(RESTITCH_BAD)
	mkdir -p $(RESTITCH_BAD)
	SCAN_DB=$(RESTITCH_BAD_SOURCE) SCAN_CHAINS=$(RESTITCH_BAD_CHAINS) SCAN_BAD_DB=$(RESTITCH_BAD)/4_1_tree.odb SCAN_BAD_EXPECTED=$(RESTITCH_BAD)/expected.txt \
	  $(SCAN_OPENROAD) scripts/check_scan_break.tcl > $(RESTITCH_BAD)/break.log 2>&1 || (tail -n 20 $(RESTITCH_BAD)/break.log; exit 1)
	if env FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(RESTITCH_BAD) FLOW_THREADS=4 TMPDIR=/tmp $(OPENROAD) -no_init -exit flow/scan_restitch.tcl \
	  > $(RESTITCH_BAD)/scan_restitch.log 2>&1; then echo "scan_restitch passed a broken database"; exit 1; fi
	grep -E '^Error: scan_restitch.tcl, [0-9]+ chain [0-9]+: (synchronizer first stage|.* through [0-9]+ latches|.* has an open scan input)' $(RESTITCH_BAD)/scan_restitch.log
	test ! -e $(RESTITCH_BAD)/4_1_restitch.odb
