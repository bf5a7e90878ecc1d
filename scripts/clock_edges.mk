CLOCK_EDGES_BUILD := build/checks/clock_edges
CLOCK_EDGES_DB ?= $(FLOW_BUILD)/3_place.odb
CLOCK_EDGES_OPENROAD = env FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=4 TMPDIR=/tmp $(OPENROAD) -no_init -exit

.PHONY: check-clock-edges check-clock-edges-func check-clock-edges-shift check-clock-edges-final check-clock-edges-bad shift-timing-case

# register clock pins with every active edge, in both modes
# The check of a final database takes it as order-only, for the reason given
# at check-layout.
CLOCK_EDGES_CHECK = @mkdir -p $(CLOCK_EDGES_BUILD); set -o pipefail; \
	CLOCK_EDGES_DB=$(CLOCK_EDGES_DB) CLOCK_EDGES_MODE=$(1) CLOCK_EDGES_REPORT=$(CLOCK_EDGES_BUILD)/$(1)_missing.txt \
	$(CLOCK_EDGES_OPENROAD) scripts/check_clock_edges.tcl 2>&1 | tee $(CLOCK_EDGES_BUILD)/$(1).log \
	| grep -E '^(database|constraints|clock_edges_|ok:|miss:|check_clock_edges)|: no (rise|fall) clock edge|Error'

check-clock-edges: check-clock-edges-func check-clock-edges-shift
check-clock-edges-func check-clock-edges-shift: check-clock-edges-%: | $(CLOCK_EDGES_DB)
	$(call CLOCK_EDGES_CHECK,$*)

check-clock-edges-final:
	$(MAKE) --no-print-directory check-clock-edges CLOCK_EDGES_DB=$(FINAL_ODB) CLOCK_EDGES_BUILD=build/checks/clock_edges_final

# shift constraints in the old style, with scan_en held at 1 on the port
OLD_SHIFT_SDC := $(CLOCK_EDGES_BUILD)/old_style/shift.sdc
$(OLD_SHIFT_SDC): constraints/shift.sdc constraints/common.sdc
	@mkdir -p $(@D)
	cp constraints/common.sdc $(@D)/common.sdc
	sed 's/^set_case_analysis 1 \[get_pins -of_objects \$$scan_flops .*/set_case_analysis 1 [get_ports scan_en]/' constraints/shift.sdc > $@
	if cmp -s constraints/shift.sdc $@; then echo "constraints/shift.sdc has no case analysis on the SE pins to replace"; rm -f $@; exit 1; fi

# The check on the database with the old shift constraints must fail with a
# count of registers behind the clock gates.
check-clock-edges-bad: $(CLOCK_EDGES_DB) $(OLD_SHIFT_SDC)
	@mkdir -p $(CLOCK_EDGES_BUILD)
	CLOCK_EDGES_DB=$(CLOCK_EDGES_DB) CLOCK_EDGES_MODE=shift CLOCK_EDGES_SDC=$(OLD_SHIFT_SDC) CLOCK_EDGES_REPORT=$(CLOCK_EDGES_BUILD)/old_style_missing.txt \
	  $(CLOCK_EDGES_OPENROAD) scripts/check_clock_edges.tcl > $(CLOCK_EDGES_BUILD)/old_style.log 2>&1; echo "exit $$?" >> $(CLOCK_EDGES_BUILD)/old_style.log
	@grep -qx 'exit 1' $(CLOCK_EDGES_BUILD)/old_style.log || { tail -n 20 $(CLOCK_EDGES_BUILD)/old_style.log; echo "check_clock_edges did not fail on the old shift constraints"; exit 1; }
	@grep -E '^clock_edges_shift_missing [1-9]' $(CLOCK_EDGES_BUILD)/old_style.log || { tail -n 20 $(CLOCK_EDGES_BUILD)/old_style.log; echo "check_clock_edges did not count the gated registers"; exit 1; }
	@grep '^miss: shift: ' $(CLOCK_EDGES_BUILD)/old_style.log

# two scan flops and a lockup latch behind one clock gate, in a netlist with
# the block's ports, timed with the project's constraints in each mode and
# with the old shift constraints, which must fail
SHIFT_CASE_BUILD := $(CLOCK_EDGES_BUILD)/gated_chain
SHIFT_CASE_RUN = env FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=4 TMPDIR=/tmp SHIFT_CASE_MODE=$(1) SHIFT_CASE_SDC=$(2) \
	SHIFT_CASE_REPORT=$(SHIFT_CASE_BUILD)/$(3)_missing.txt $(OPENROAD) -no_init -exit tests/shift_timing/gated_chain.tcl \
	> $(SHIFT_CASE_BUILD)/$(3).log 2>&1; echo "exit $$?" >> $(SHIFT_CASE_BUILD)/$(3).log
shift-timing-case: $(OLD_SHIFT_SDC)
	rm -rf $(SHIFT_CASE_BUILD)
	mkdir -p $(SHIFT_CASE_BUILD)
	$(call SHIFT_CASE_RUN,func,constraints/func.sdc,func)
	$(call SHIFT_CASE_RUN,shift,constraints/shift.sdc,shift)
	$(call SHIFT_CASE_RUN,shift,$(OLD_SHIFT_SDC),old_style)
	@grep -E '^(func|shift): ' $(SHIFT_CASE_BUILD)/func.log $(SHIFT_CASE_BUILD)/shift.log $(SHIFT_CASE_BUILD)/old_style.log
	@grep -qx 'exit 0' $(SHIFT_CASE_BUILD)/func.log || { tail -n 20 $(SHIFT_CASE_BUILD)/func.log; echo "functional mode failed"; exit 1; }
	@grep -qx 'exit 0' $(SHIFT_CASE_BUILD)/shift.log || { tail -n 20 $(SHIFT_CASE_BUILD)/shift.log; echo "shift mode failed"; exit 1; }
	@grep -qx 'exit 1' $(SHIFT_CASE_BUILD)/old_style.log || { tail -n 20 $(SHIFT_CASE_BUILD)/old_style.log; echo "the old shift constraints passed"; exit 1; }
	@grep -q '^shift: no rise clock edge at second/CLK' $(SHIFT_CASE_BUILD)/old_style.log || { echo "the old shift constraints did not lose the gated flops' edge"; exit 1; }
	@grep -q '^shift: second/SI hold untimed' $(SHIFT_CASE_BUILD)/old_style.log || { echo "the old shift constraints still timed the gated link"; exit 1; }
	@echo "shift-timing-case: pass"
