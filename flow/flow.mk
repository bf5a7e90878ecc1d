FLOW_BUILD := build/tile_prefetch
FLOW_THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON_EXE ?= python3

SYNTH_NETLIST := $(FLOW_BUILD)/1_synth.v
FLOOR_ODB := $(FLOW_BUILD)/2_floorplan.odb
SCAN_ODB := $(FLOW_BUILD)/3_1_scan.odb
GLOBAL_ODB := $(FLOW_BUILD)/3_2_global.odb
PLACED_ODB := $(FLOW_BUILD)/3_place.odb
PLACED_DEF := $(FLOW_BUILD)/3_place.def
PLACED_PICTURE := $(FLOW_BUILD)/3_place.png
PLACE_REPORT := $(FLOW_BUILD)/reports/place_timing.txt

TILE_PREFETCH_SOURCES := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

ORFS_WORK := $(CURDIR)/$(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/tile_prefetch/base
# DONT_USE_CELLS goes on the command line because the platform overwrites it.
ORFS_MAKE := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(FLOW_THREADS) TMPDIR=/tmp \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"

STAGE_ENV = env FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS)
STAGE_OPENROAD = $(STAGE_ENV) $(OPENROAD) -no_init -exit
STAGE_TIME = /usr/bin/time -f '%e s'

# stamps
# A stamp holds the hashes of a stage's inputs and the stamp of the stage
# before it. It is rewritten only when that content changes, so a stage runs
# again when an input's content changes and not when a file is merely touched.
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); cat $(2) /dev/null; echo '$(3)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON := flow/settings.tcl flow/libraries.tcl

.PHONY: synth floorplan place place-report picture flow-ci check-floorplan check-floorplan-bad early flow-clean flow-stamps
.DELETE_ON_ERROR:
flow-stamps:

$(FLOW_BUILD)/synth.stamp: flow-stamps
	$(call content_stamp,$(TILE_PREFETCH_SOURCES) flow/config.mk flow/cell_count.tcl $(FLOW_COMMON) constraints/func.sdc constraints/common.sdc,,$(ORFS_MAKE))
$(FLOW_BUILD)/floorplan.stamp: $(FLOW_BUILD)/synth.stamp flow-stamps
	$(call content_stamp,flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl $(FLOW_COMMON) constraints/func.sdc constraints/common.sdc,$(FLOW_BUILD)/synth.stamp)
$(FLOW_BUILD)/scan.stamp: $(FLOW_BUILD)/floorplan.stamp flow-stamps
	$(call content_stamp,flow/scan_replace.tcl $(FLOW_COMMON),$(FLOW_BUILD)/floorplan.stamp)
$(FLOW_BUILD)/place.stamp: $(FLOW_BUILD)/scan.stamp flow-stamps
	$(call content_stamp,flow/global_place.tcl flow/detail_place.tcl $(FLOW_COMMON) constraints/func.sdc constraints/common.sdc,$(FLOW_BUILD)/scan.stamp)
$(FLOW_BUILD)/report.stamp: $(FLOW_BUILD)/place.stamp flow-stamps
	$(call content_stamp,flow/report_place.tcl flow/picture.tcl $(FLOW_COMMON) constraints/func.sdc constraints/common.sdc,$(FLOW_BUILD)/place.stamp)

# synthesis
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(FLOW_BUILD)/synth.stamp
	rm -rf $(ORFS_WORK)
	$(STAGE_TIME) -o $(FLOW_BUILD)/synth.time $(ORFS_MAKE) $(ORFS_RESULTS)/1_2_yosys.v > $(FLOW_BUILD)/synth.log 2>&1
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	$(STAGE_OPENROAD) flow/cell_count.tcl > $(FLOW_BUILD)/synth_cells.log 2>&1
	grep -E '^synth_' $(FLOW_BUILD)/synth_cells.log

# floorplan and power grid
floorplan: $(FLOOR_ODB)
$(FLOOR_ODB): $(FLOW_BUILD)/floorplan.stamp | $(SYNTH_NETLIST)
	$(STAGE_TIME) -o $(FLOW_BUILD)/floorplan.time $(STAGE_OPENROAD) flow/floorplan.tcl > $(FLOW_BUILD)/floorplan.log 2>&1
	$(STAGE_TIME) -o $(FLOW_BUILD)/pdn.time $(STAGE_OPENROAD) flow/pdn.tcl > $(FLOW_BUILD)/pdn.log 2>&1

# placement
$(SCAN_ODB): $(FLOW_BUILD)/scan.stamp | $(FLOOR_ODB)
	$(STAGE_OPENROAD) flow/scan_replace.tcl > $(FLOW_BUILD)/scan_replace.log 2>&1

place: $(PLACED_ODB)
$(PLACED_ODB) $(PLACED_DEF): $(FLOW_BUILD)/place.stamp | $(SCAN_ODB)
	$(STAGE_TIME) -o $(FLOW_BUILD)/global_place.time $(STAGE_OPENROAD) flow/global_place.tcl > $(FLOW_BUILD)/global_place.log 2>&1
	$(STAGE_TIME) -o $(FLOW_BUILD)/detail_place.time $(STAGE_OPENROAD) flow/detail_place.tcl > $(FLOW_BUILD)/detail_place.log 2>&1

# placed timing and layout picture
place-report: $(PLACE_REPORT)
$(PLACE_REPORT): $(FLOW_BUILD)/report.stamp | $(PLACED_ODB)
	$(STAGE_OPENROAD) flow/report_place.tcl > $(FLOW_BUILD)/report_place.log 2>&1
	grep -E '^place_' $@

# The picture needs a display, so the GUI runs under a virtual one. Its exit
# status is the script's, and a missing or empty file fails the target.
picture: $(PLACED_PICTURE)
$(PLACED_PICTURE): $(FLOW_BUILD)/report.stamp | $(PLACED_ODB)
	rm -f $@
	$(STAGE_ENV) xvfb-run -a $(OPENROAD) -no_init -gui -exit flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1
	test -s $@

# checks
check-floorplan: $(PLACED_ODB)
	$(STAGE_OPENROAD) scripts/check_floorplan.tcl

# A copy of the placed DEF with one header bank mirrored and one loader pin
# moved to the west edge must fail the check.
check-floorplan-bad: $(PLACED_DEF)
	$(PYTHON_EXE) scripts/break_floorplan.py $(PLACED_DEF) $(FLOW_BUILD)/bad/3_place.def
	if FLOORPLAN_DEF=$(FLOW_BUILD)/bad/3_place.def $(STAGE_OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/bad/check.log 2>&1; then \
		cat $(FLOW_BUILD)/bad/check.log; echo "check_floorplan passed a broken floorplan"; exit 1; fi
	grep '^miss: u_header_bank0.macro orientation' $(FLOW_BUILD)/bad/check.log
	grep '^miss: pin side: ld_req_valid is on the west edge' $(FLOW_BUILD)/bad/check.log

early: $(PLACED_ODB)
	signoff run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early

# what CI runs after the sign-off groups
flow-ci: place place-report picture check-floorplan check-floorplan-bad early

flow-clean:
	rm -rf $(FLOW_BUILD)
