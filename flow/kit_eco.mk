# kit update by ECO
# The ECO level starts from a copy of the frozen level's final database and
# builds its own in KIT_ECO_BUILD. The frozen database is order-only and
# hashed into the first stamp, so the ECO runs again when it changes.
KIT_ECO_BUILD := build/tile_prefetch_eco
KIT_ECO_CONFIG := signoff/tile_prefetch_eco.toml
KIT_ECO_START := $(FINAL_ODB)
KIT_ECO_FUNC_ODB := $(KIT_ECO_BUILD)/1_func.odb
KIT_ECO_SHIFT_ODB := $(KIT_ECO_BUILD)/2_shift.odb
KIT_ECO_ROUTE_ODB := $(KIT_ECO_BUILD)/3_route.odb
KIT_ECO_UNROUTED := $(KIT_ECO_BUILD)/3_route_unrouted.odb
KIT_ECO_ROUTED_ODB := $(KIT_ECO_BUILD)/4_routed.odb
KIT_ECO_FINAL_ODB := $(KIT_ECO_BUILD)/6_final.odb
KIT_ECO_GDS := $(KIT_ECO_BUILD)/6_final.gds
KIT_ECO_REPORT := $(KIT_ECO_BUILD)/reports/kit_eco.txt
KIT_ECO_FILES := $(KIT_RULES) $(KIT_LAYER_RC) $(KIT_DONT_USE)
KIT_ECO_TIMING := flow/kit_eco_timing.tcl flow/settings.tcl constraints/common.sdc
KIT_ECO_ENV = env TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(KIT_ECO_BUILD) FLOW_THREADS=$(FLOW_THREADS) KIT_UPDATE=$(KIT_UPDATE)
KIT_ECO_OPENROAD = $(KIT_ECO_ENV) $(OPENROAD) -no_init -exit

.PHONY: kit-eco kit-eco-repair signoff-eco eco-checked signoff-eco-run own-checks-eco check-layout-eco check-scan-eco check-clock-edges-eco scan-shift-eco

# stamps
$(KIT_ECO_BUILD)/func.stamp: flow-stamps | $(KIT_ECO_START) $(KIT_ECO_FILES)
	$(call content_stamp,$(KIT_ECO_START) $(KIT_ECO_FILES) flow/kit_eco.tcl flow/kit_eco_vt.tcl flow/extract.tcl flow/libraries.tcl flow/padding.tcl $(KIT_ECO_TIMING) constraints/func.sdc,,)
$(KIT_ECO_BUILD)/shift.stamp: $(KIT_ECO_BUILD)/func.stamp flow-stamps
	$(call content_stamp,flow/kit_eco.tcl flow/kit_eco_vt.tcl flow/padding.tcl $(KIT_ECO_TIMING) constraints/shift.sdc,$(KIT_ECO_BUILD)/func.stamp)
$(KIT_ECO_BUILD)/route.stamp: $(KIT_ECO_BUILD)/shift.stamp flow-stamps
	$(call content_stamp,flow/kit_eco_route.tcl flow/eco_reroute.tcl flow/route_layers.tcl flow/settings.tcl,$(KIT_ECO_BUILD)/shift.stamp)
$(KIT_ECO_BUILD)/routed.stamp: $(KIT_ECO_BUILD)/route.stamp flow-stamps
	$(call content_stamp,flow/kit_eco.tcl flow/kit_eco_vt.tcl flow/extract.tcl flow/libraries.tcl $(KIT_ECO_TIMING) constraints/func.sdc,$(KIT_ECO_BUILD)/route.stamp)
$(KIT_ECO_BUILD)/final.stamp: $(KIT_ECO_BUILD)/routed.stamp flow-stamps
	$(call content_stamp,flow/kit_eco_final.tcl flow/libraries.tcl flow/settings.tcl,$(KIT_ECO_BUILD)/routed.stamp)
$(KIT_ECO_BUILD)/report.stamp: $(KIT_ECO_BUILD)/final.stamp flow-stamps
	$(call content_stamp,flow/kit_eco_report.tcl flow/port_skew.tcl $(KIT_ECO_TIMING) constraints/func.sdc constraints/shift.sdc,$(KIT_ECO_BUILD)/final.stamp)
$(KIT_ECO_BUILD)/gds.stamp: $(KIT_ECO_BUILD)/final.stamp flow-stamps
	$(call content_stamp,flow/kit_eco.mk,$(KIT_ECO_BUILD)/final.stamp)

# swaps, extraction and repair, functional mode then shift mode
# Each pass writes its database with the wires of the nets that it changed
# taken off.
$(KIT_ECO_FUNC_ODB): $(KIT_ECO_BUILD)/func.stamp
	$(STAGE_TIME) -o $(KIT_ECO_BUILD)/kit_eco_func.time env KIT_ECO_MODE=func KIT_ECO_IN=$(KIT_ECO_START) KIT_ECO_OUT=$@ \
		$(KIT_ECO_OPENROAD) flow/kit_eco.tcl > $(KIT_ECO_BUILD)/kit_eco_func.log 2>&1 || \
		{ tail -n 20 $(KIT_ECO_BUILD)/kit_eco_func.log; exit 1; }
$(KIT_ECO_SHIFT_ODB): $(KIT_ECO_BUILD)/shift.stamp | $(KIT_ECO_FUNC_ODB)
	$(STAGE_TIME) -o $(KIT_ECO_BUILD)/kit_eco_shift.time env KIT_ECO_MODE=shift KIT_ECO_IN=$(KIT_ECO_FUNC_ODB) KIT_ECO_OUT=$@ \
		$(KIT_ECO_OPENROAD) flow/kit_eco.tcl > $(KIT_ECO_BUILD)/kit_eco_shift.log 2>&1 || \
		{ tail -n 20 $(KIT_ECO_BUILD)/kit_eco_shift.log; exit 1; }
kit-eco-repair: $(KIT_ECO_SHIFT_ODB)

# route of the changed nets
# The incremental route needs up to 22 GB, a whole reroute up to 37 GB, and
# never runs beside another detailed route on this machine. The whole reroute
# runs only when the incremental one could not finish clean.
$(KIT_ECO_ROUTE_ODB): $(KIT_ECO_BUILD)/route.stamp | $(KIT_ECO_SHIFT_ODB)
	$(STAGE_TIME) -o $(KIT_ECO_BUILD)/kit_eco_route.time env KIT_ECO_ROUTE_IN=$(KIT_ECO_SHIFT_ODB) KIT_ECO_ROUTE_OUT=$@ \
		KIT_ECO_UNROUTED=$(KIT_ECO_UNROUTED) DRT_THREADS=$(DRT_THREADS) $(KIT_ECO_OPENROAD) flow/kit_eco_route.tcl \
		> $(KIT_ECO_BUILD)/kit_eco_route.log 2>&1
	if [ -f $(KIT_ECO_UNROUTED) ]; then \
	  $(STAGE_TIME) -o $(KIT_ECO_BUILD)/kit_eco_reroute.time env ECO_REROUTE_IN=$(KIT_ECO_UNROUTED) ECO_REROUTE_OUT=$@ \
	    DRT_THREADS=$(DRT_THREADS) $(KIT_ECO_OPENROAD) flow/eco_reroute.tcl > $(KIT_ECO_BUILD)/kit_eco_reroute.log 2>&1 && \
	  rm $(KIT_ECO_UNROUTED) && \
	  echo "kit_reroute_violations $$(grep -c '^violation type:' $(KIT_ECO_BUILD)/reports/eco_drt_violations.rpt)" >> $(KIT_ECO_BUILD)/reports/kit_eco_route.txt && \
	  grep '^eco_reroute_antenna_violations' $(KIT_ECO_BUILD)/kit_eco_reroute.log | sed 's/^eco_/kit_/' >> $(KIT_ECO_BUILD)/reports/kit_eco_route.txt; \
	fi
	test -s $@

# setup on the routed layout, extracted again, by threshold-voltage swaps
# that keep every wire
$(KIT_ECO_ROUTED_ODB): $(KIT_ECO_BUILD)/routed.stamp | $(KIT_ECO_ROUTE_ODB)
	$(STAGE_TIME) -o $(KIT_ECO_BUILD)/kit_eco_routed.time env KIT_ECO_MODE=func KIT_ECO_ROUTED=1 KIT_ECO_IN=$(KIT_ECO_ROUTE_ODB) KIT_ECO_OUT=$@ \
		$(KIT_ECO_OPENROAD) flow/kit_eco.tcl > $(KIT_ECO_BUILD)/kit_eco_routed.log 2>&1 || \
		{ tail -n 20 $(KIT_ECO_BUILD)/kit_eco_routed.log; exit 1; }

# fill, views and extraction with the update's rules
$(KIT_ECO_FINAL_ODB): $(KIT_ECO_BUILD)/final.stamp | $(KIT_ECO_ROUTED_ODB)
	$(STAGE_TIME) -o $(KIT_ECO_BUILD)/kit_eco_final.time env KIT_ECO_FINAL_IN=$(KIT_ECO_ROUTED_ODB) $(KIT_ECO_OPENROAD) \
		flow/kit_eco_final.tcl > $(KIT_ECO_BUILD)/kit_eco_final.log 2>&1

# timing of the final database in both modes, and the counts of every step
$(KIT_ECO_REPORT): $(KIT_ECO_BUILD)/report.stamp | $(KIT_ECO_FINAL_ODB)
	for mode in func shift; do \
	  env KIT_ECO_MODE=$$mode $(KIT_ECO_OPENROAD) flow/kit_eco_report.tcl > $(KIT_ECO_BUILD)/kit_eco_report_$$mode.log 2>&1 || exit 1; \
	done
	cd $(KIT_ECO_BUILD)/reports && cat kit_eco_func.txt kit_eco_shift.txt kit_eco_route.txt kit_eco_func_routed.txt \
		kit_eco_final_func.txt kit_eco_final_shift.txt > $(notdir $@)
	grep -E '_(added|resized|removed)_cells|_resized_in_place|_changed_instances|_unrouted_nets|^kit_swap|^kit_route_|^kit_reroute_' $@
	grep -E '^kit_(func|shift|func_routed)_in_(gpu|fabric)_clk_(slow|typical|fast)_(setup|hold)_wns|^kit_final_(func|shift)_(gpu|fabric)_clk_(slow|typical|fast)_(setup|hold)_wns|^kit_final_(func|shift)_.*_over ' $@

# GDS
# The frozen level's GDS step, on this level's DEF, with the technology
# file's LEF paths written for this build folder.
$(KIT_ECO_GDS): $(KIT_ECO_BUILD)/gds.stamp | $(KIT_ECO_FINAL_ODB)
	mkdir -p $(KIT_ECO_BUILD)/gds
	cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_ECO_BUILD)/gds/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(KIT_ECO_BUILD)/gds/klayout.lyt --reference-dir $(KIT_ECO_BUILD) \
		--lef-files $(KIT_ECO_BUILD)/gds/klayout_tech.lef $(CELL_LEFS) $(MACRO_LEFS)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=tile_prefetch -rd in_def=$(KIT_ECO_BUILD)/6_final.def \
		-rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(KIT_ECO_BUILD)/gds/6_final.gds \
		-rd tech_file=$(KIT_ECO_BUILD)/gds/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(KIT_ECO_BUILD)/gds.log 2>&1
	if grep -i -E 'warn.*(lef|via)|error' $(KIT_ECO_BUILD)/gds.log | grep -v -i 'GDS_ALLOW_EMPTY'; then exit 1; fi
	mv $(KIT_ECO_BUILD)/gds/6_final.gds $@

# the whole level, with the change share and banned cells against the
# frozen database
kit-eco: $(KIT_ECO_GDS) $(KIT_ECO_REPORT) check-eco

# the project's checks on the ECO database and netlist, and its hand-off
# views
# The scan chains are the frozen level's, which the ECO keeps.
own-checks-eco: check-eco check-layout-eco check-scan-eco check-clock-edges-eco scan-shift-eco views-accept-eco
check-layout-eco: | $(KIT_ECO_FINAL_ODB)
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; LAYOUT_DB=$(KIT_ECO_FINAL_ODB) $(CHECK_OPENROAD) scripts/check_layout.tcl 2>&1 | tee $(CHECKS_BUILD)/check_layout_eco.log
check-scan-eco: | $(KIT_ECO_FINAL_ODB)
	$(MAKE) --no-print-directory check-scan SCAN_DB=$(KIT_ECO_FINAL_ODB)
check-clock-edges-eco: | $(KIT_ECO_FINAL_ODB)
	$(MAKE) --no-print-directory check-clock-edges CLOCK_EDGES_DB=$(KIT_ECO_FINAL_ODB) CLOCK_EDGES_BUILD=build/checks/clock_edges_eco
scan-shift-eco: | $(KIT_ECO_FINAL_ODB)
	$(PYTHON_EXE) scripts/scan_shift.py --netlist $(KIT_ECO_BUILD)/6_final.v --chains $(SCAN_CHAINS) --work $(KIT_ECO_BUILD)/scan_shift

# Each check is a prerequisite of its own, so that under make -k a failing
# check does not keep the others or the sign-off run from running.
# signoff-eco is the level by itself; make signoff runs its two halves,
# eco-checked beside the frozen level's sign-off and signoff-eco-run after it.
signoff-eco:
	rm -f build/own_checks_eco.status
	status=0; $(MAKE) --no-print-directory eco-checked || status=1; \
	$(MAKE) --no-print-directory signoff-eco-run || status=1; exit $$status
eco-checked: $(KIT_ECO_GDS) $(KIT_ECO_REPORT)
	$(MAKE) --no-print-directory -k own-checks-eco; echo "own checks exit $$?" > build/own_checks_eco.status
signoff-eco-run:
	signoff run $(KIT_ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/eco
	cat build/own_checks_eco.status; grep -qx 'own checks exit 0' build/own_checks_eco.status
