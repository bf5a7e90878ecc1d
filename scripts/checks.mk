CHECKS_BUILD := build/checks
CHECK_OPENROAD = env FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_BUILD) TMPDIR=/tmp $(OPENROAD) -no_init -exit
CHECK_SCRIPTS := scripts/check_layout.tcl scripts/layout_limits.tcl flow/settings.tcl signoff/tile_prefetch.limits.toml

FINAL_ODB ?= $(FLOW_BUILD)/6_final.odb
ECO_FROZEN_DB ?= $(FINAL_ODB)
ECO_DB ?= build/tile_prefetch_eco/6_final.odb

# Broken copies are made from this database, the placed one unless given.
LAYOUT_SOURCE ?= $(PLACED_ODB)
LAYOUT_BAD := $(CHECKS_BUILD)/bad

.PHONY: check-layout check-layout-placed check-layout-bad check-eco check-eco-bad own-checks

# layout of the routed and of the placed database
# The final database is an order-only prerequisite: the check judges the
# database that is there, and a make without the routed stages' settings
# (DRT_END_ITER, ECO_TIMING_ONLY) must not start the router again.
check-layout: | $(FINAL_ODB)
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; LAYOUT_DB=$(FINAL_ODB) $(CHECK_OPENROAD) scripts/check_layout.tcl 2>&1 | tee $(CHECKS_BUILD)/check_layout.log

check-layout-placed: $(PLACED_ODB)
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; LAYOUT_STAGE=placed LAYOUT_DB=$< $(CHECK_OPENROAD) scripts/check_layout.tcl 2>&1 | tee $(CHECKS_BUILD)/check_layout_placed.log

# kit-update ECO against the frozen database
check-eco: $(ECO_FROZEN_DB) $(ECO_DB)
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; ECO_FROZEN_DB=$(ECO_FROZEN_DB) ECO_DB=$(ECO_DB) $(CHECK_OPENROAD) scripts/check_eco.tcl 2>&1 | tee $(CHECKS_BUILD)/check_eco.log

# every project check that needs the final database
own-checks: check-layout

# broken copies
.PRECIOUS: $(LAYOUT_BAD)/%.odb
$(LAYOUT_BAD)/%.odb: $(LAYOUT_SOURCE) scripts/break_layout.tcl scripts/layout_limits.tcl
	@mkdir -p $(@D)
	LAYOUT_DB=$< LAYOUT_FAULT=$* LAYOUT_BAD=$@ $(CHECK_OPENROAD) scripts/break_layout.tcl > $(LAYOUT_BAD)/$*.break.log 2>&1

# The check is expected to fail on these, so its exit status is kept in the
# log and judged by the target below. The copies are of the placed database
# and are judged as placed.
$(LAYOUT_BAD)/%.log: $(LAYOUT_BAD)/%.odb $(CHECK_SCRIPTS)
	LAYOUT_STAGE=placed LAYOUT_DB=$< $(CHECK_OPENROAD) scripts/check_layout.tcl > $@ 2>&1; echo "exit $$?" >> $@

$(LAYOUT_BAD)/unbroken.log: $(LAYOUT_SOURCE) $(CHECK_SCRIPTS)
	@mkdir -p $(@D)
	LAYOUT_STAGE=placed LAYOUT_DB=$< $(CHECK_OPENROAD) scripts/check_layout.tcl > $@ 2>&1; echo "exit $$?" >> $@

# A copy with a taller core judged as final, which must miss the lower
# utilization bound that a placed database is not held to.
$(LAYOUT_BAD)/large_core_final.log: $(LAYOUT_BAD)/large_core.odb $(CHECK_SCRIPTS)
	LAYOUT_DB=$< $(CHECK_OPENROAD) scripts/check_layout.tcl > $@ 2>&1; echo "exit $$?" >> $@

$(LAYOUT_BAD)/settings.log: $(LAYOUT_SOURCE) $(CHECK_SCRIPTS)
	@mkdir -p $(@D)
	sed -e 's/^set target_utilization .*/set target_utilization 0.55/' -e 's/^set max_routing_layer .*/set max_routing_layer M8/' \
		flow/settings.tcl > $(LAYOUT_BAD)/settings.tcl
	FLOW_SETTINGS=$(LAYOUT_BAD)/settings.tcl LAYOUT_DB=$< $(CHECK_OPENROAD) scripts/check_layout.tcl > $@ 2>&1; echo "exit $$?" >> $@

$(LAYOUT_BAD)/no_database.log: $(CHECK_SCRIPTS)
	@mkdir -p $(@D)
	LAYOUT_DB=$(LAYOUT_BAD)/no_such.odb $(CHECK_OPENROAD) scripts/check_layout.tcl > $@ 2>&1; echo "exit $$?" >> $@

$(LAYOUT_BAD)/no_routing_table.log: $(LAYOUT_SOURCE) $(CHECK_SCRIPTS)
	@mkdir -p $(@D)
	sed -e '/^\[routing\]/,/^\[/{/^\[routing\]/d;/^top_/d}' signoff/tile_prefetch.limits.toml > $(LAYOUT_BAD)/limits.toml
	LAYOUT_LIMITS=$(LAYOUT_BAD)/limits.toml LAYOUT_DB=$< $(CHECK_OPENROAD) scripts/check_layout.tcl > $@ 2>&1; echo "exit $$?" >> $@

# A broken copy must end the check with exit 1, and the named item must be a
# miss whose line differs from the unbroken database's.
define expect_miss
	@grep -qx 'exit 1' $(LAYOUT_BAD)/$(1).log || { echo "$(1): the check did not fail"; exit 1; }
	@grep -q '^check_layout: .* misses' $(LAYOUT_BAD)/$(1).log || { echo "$(1): the check did not run to its end"; exit 1; }
	@line=$$(grep '^miss: $(2):' $(LAYOUT_BAD)/$(1).log) || { echo "$(1): no miss of $(2)"; exit 1; }; \
	if grep -qxF "$$line" $(LAYOUT_BAD)/unbroken.log; then echo "$(1): $(2) reads as on the unbroken database"; exit 1; fi; \
	echo "$(1): $$line"
endef

# A check that cannot run must fail with this error.
define expect_error
	@grep -qx 'exit 1' $(LAYOUT_BAD)/$(1).log || { echo "$(1): the check did not fail"; exit 1; }
	@grep -q '$(2)' $(LAYOUT_BAD)/$(1).log || { echo "$(1): no error '$(2)'"; exit 1; }
	@echo "$(1): $$(grep -m1 '$(2)' $(LAYOUT_BAD)/$(1).log)"
endef

LAYOUT_FAULTS := settings small_core pin_side orientation macro_region keep_out pin_layer supply_strap \
	reserved_track slvt banned no_database no_routing_table large_core_final

check-layout-bad: $(LAYOUT_BAD)/unbroken.log $(foreach fault,$(LAYOUT_FAULTS),$(LAYOUT_BAD)/$(fault).log)
	@grep -q '^check_layout: ' $< || { echo "the check did not run to its end on $(LAYOUT_SOURCE)"; exit 1; }
	$(call expect_miss,settings,flow-settings)
	$(call expect_miss,settings,routing-layers)
	$(call expect_miss,small_core,outline)
	$(call expect_miss,small_core,utilization)
	$(call expect_miss,large_core_final,utilization)
	$(call expect_miss,pin_side,pin-sides)
	$(call expect_miss,orientation,macro-orientation)
	$(call expect_miss,macro_region,macros)
	$(call expect_miss,keep_out,keep-outs)
	$(call expect_miss,pin_layer,routing-layers)
	$(call expect_miss,supply_strap,supply-layers)
	$(call expect_miss,reserved_track,reserved-tracks)
	$(call expect_miss,slvt,slvt-share)
	$(call expect_miss,banned,banned-cells)
	$(call expect_error,no_database,no database at)
	$(call expect_error,no_routing_table,has no top_layer)

# ECO check on broken copies, each against the unbroken database: one with
# 12.5% of the cells resized, one with two banned cells, one with a moved
# macro, one with a moved pin and one with a smaller core
$(LAYOUT_BAD)/eco_%.log: $(LAYOUT_BAD)/%.odb $(LAYOUT_SOURCE) scripts/check_eco.tcl scripts/layout_limits.tcl
	ECO_FROZEN_DB=$(LAYOUT_SOURCE) ECO_DB=$< $(CHECK_OPENROAD) scripts/check_eco.tcl > $@ 2>&1; echo "exit $$?" >> $@

$(LAYOUT_BAD)/eco_unbroken.log: $(LAYOUT_SOURCE) scripts/check_eco.tcl scripts/layout_limits.tcl
	@mkdir -p $(@D)
	ECO_FROZEN_DB=$< ECO_DB=$< $(CHECK_OPENROAD) scripts/check_eco.tcl > $@ 2>&1; echo "exit $$?" >> $@

define expect_eco_miss
	@grep -qx 'exit 1' $(LAYOUT_BAD)/$(1).log || { echo "$(1): the check did not fail"; exit 1; }
	@line=$$(grep '^miss: $(2):' $(LAYOUT_BAD)/$(1).log) || { echo "$(1): no miss of $(2)"; exit 1; }; \
	if grep -qxF "$$line" $(LAYOUT_BAD)/eco_unbroken.log; then echo "$(1): $(2) reads as on the unbroken database"; exit 1; fi; \
	echo "$(1): $$line"
endef

ECO_FAULTS := eco_resize banned macro_region pin_side small_core

check-eco-bad: $(LAYOUT_BAD)/eco_unbroken.log $(foreach fault,$(ECO_FAULTS),$(LAYOUT_BAD)/eco_$(fault).log)
	@grep -q '^pass: eco-change-share: 0.00% ' $< || { echo "the unbroken database differs from itself"; exit 1; }
	$(call expect_eco_miss,eco_eco_resize,eco-change-share)
	$(call expect_eco_miss,eco_banned,eco-banned-cells)
	$(call expect_eco_miss,eco_macro_region,eco-macros)
	$(call expect_eco_miss,eco_pin_side,eco-pins)
	$(call expect_eco_miss,eco_small_core,eco-outline)
