FLOW_BUILD ?= build/tile_prefetch
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 4
OPENROAD ?= openroad

# clock arrivals of a stage's database
# CLOCK_STAGE names the database in CLOCK_BUILD, timed with the SPEF pair
# written beside it (<stage>_slow.spef, <stage>_fast.spef), as the flow's
# stage reports do. CLOCK_SPEF=placement times it at placement estimates
# instead, for the tree database, which has no SPEF.
# The databases are not prerequisites, so the report never starts a stage of
# the flow, and it fails on a database or SPEF that is not there.
CLOCK_BUILD ?= $(FLOW_BUILD)
CLOCK_STAGE ?= 6_final
CLOCK_SPEF ?= $(CLOCK_BUILD)/$(CLOCK_STAGE)
CLOCK_REPORT ?= $(FLOW_BUILD)/reports/clock_$(CLOCK_STAGE).txt
CLOCK_BAD := $(FLOW_BUILD)/clock_bad
CLOCK_OPENROAD = env FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(FLOW_THREADS) TMPDIR=/tmp $(OPENROAD) -no_init -exit

.PHONY: clock-report clock-report-bad

clock-report:
	@mkdir -p $(dir $(CLOCK_REPORT))
	CLOCK_DB=$(CLOCK_BUILD)/$(CLOCK_STAGE).odb CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_REPORT=$(CLOCK_REPORT) \
	  $(CLOCK_OPENROAD) scripts/clock_report.tcl > $(basename $(CLOCK_REPORT)).log 2>&1 || \
	  { grep -m1 -B2 -A2 -i 'error' $(basename $(CLOCK_REPORT)).log; echo "clock report failed, see $(basename $(CLOCK_REPORT)).log"; exit 1; }
	grep -E '^clock_(gpu|fabric)_clk_[a-z]+_(insertion_(min|mean|max)|spread)_ps|^clock_(gpu|fabric)_clk_(slow_setup|fast_hold)_(wns_ps|ranked_failing|ranked_failing_met_at_zero_skew) ' $(CLOCK_REPORT)

# The report must stop on the placed database, which has no tree, and on a
# SPEF that is not there. Each run's exit status is kept in its log.
clock-report-bad:
	@mkdir -p $(CLOCK_BAD)
	CLOCK_DB=$(FLOW_BUILD)/3_place.odb CLOCK_SPEF=placement CLOCK_REPORT=$(CLOCK_BAD)/no_tree.txt \
	  $(CLOCK_OPENROAD) scripts/clock_report.tcl > $(CLOCK_BAD)/no_tree.log 2>&1; echo "exit $$?" >> $(CLOCK_BAD)/no_tree.log
	CLOCK_DB=$(FLOW_BUILD)/3_place.odb CLOCK_SPEF=$(CLOCK_BAD)/no_such CLOCK_REPORT=$(CLOCK_BAD)/no_spef.txt \
	  $(CLOCK_OPENROAD) scripts/clock_report.tcl > $(CLOCK_BAD)/no_spef.log 2>&1; echo "exit $$?" >> $(CLOCK_BAD)/no_spef.log
	@for run in no_tree:'no clock tree for gpu_clk' no_spef:'no SPEF at'; do \
	  log=$(CLOCK_BAD)/$${run%%:*}.log; \
	  grep -qx 'exit 1' $$log || { echo "$${run%%:*}: the report did not fail"; exit 1; }; \
	  grep -m1 "$${run#*:}" $$log || { echo "$${run%%:*}: no error '$${run#*:}'"; exit 1; }; \
	  if grep -q '^clock_gpu_clk_slow_spread_ps' $$log; then echo "$${run%%:*}: a spread was printed"; exit 1; fi; \
	done
