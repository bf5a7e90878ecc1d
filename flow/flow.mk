FLOW_BUILD := build/tile_prefetch
SYNTH_NETLIST := $(FLOW_BUILD)/1_synth.v
FLOOR_ODB := $(FLOW_BUILD)/2_floorplan.odb
PLACED_ODB := $(FLOW_BUILD)/3_place.odb
PLACED_DEF := $(FLOW_BUILD)/3_place.def
FLOW_THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

TILE_PREFETCH_SOURCES ?= $(addprefix $(CURDIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
MACRO_LEFS := $(wildcard $(FLOW_HOME)/platforms/asap7/lef/fakeram*.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile*.lef)

ORFS_WORK := $(CURDIR)/$(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/tile_prefetch/base
ORFS_MAKE := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	TILE_PREFETCH_ROOT=$(CURDIR) TILE_PREFETCH_SOURCES="$(TILE_PREFETCH_SOURCES)" NUM_CORES=$(FLOW_THREADS) TMPDIR=/tmp \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"

# a stage runs again when the content of its inputs changes, never on dates alone
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) | sed 's|$(CURDIR)/||' > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

STAGE_OPENROAD = cd $(CURDIR) && FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) $(OPENROAD) -no_init -exit

.PHONY: synth floorplan place check-floorplan flow-stamps
flow-stamps:

$(FLOW_BUILD)/synth.stamp: flow-stamps
	$(call content_stamp,$(TILE_PREFETCH_SOURCES) flow/config.mk constraints/func.sdc,$(FLOW_THREADS))

$(FLOW_BUILD)/floorplan.stamp: flow-stamps
	$(call content_stamp,flow/floorplan.tcl flow/power_grid.tcl flow/common.tcl,)

$(FLOW_BUILD)/place.stamp: flow-stamps
	$(call content_stamp,flow/scan_replace.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/detail_place.tcl flow/report_place.tcl constraints/func.sdc constraints/shift.sdc,)

synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(FLOW_BUILD)/synth.stamp
	rm -rf $(ORFS_WORK)
	/usr/bin/time -f '%e s synth' -o $(FLOW_BUILD)/synth.time $(ORFS_MAKE) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_RESULTS)/1_synth.sdc $(FLOW_BUILD)/1_synth.sdc 2>/dev/null || true
	$(STAGE_OPENROAD) flow/cell_count.tcl | tee $(FLOW_BUILD)/synth_cells.txt

floorplan: $(FLOOR_ODB)
$(FLOW_BUILD)/2_1_floorplan.odb: $(SYNTH_NETLIST) $(FLOW_BUILD)/floorplan.stamp
	/usr/bin/time -f '%e s floorplan' -o $(FLOW_BUILD)/floorplan.time $(STAGE_OPENROAD) flow/floorplan.tcl > $(FLOW_BUILD)/floorplan.log 2>&1
$(FLOOR_ODB): $(FLOW_BUILD)/2_1_floorplan.odb
	/usr/bin/time -f '%e s power_grid' -o $(FLOW_BUILD)/power_grid.time $(STAGE_OPENROAD) flow/power_grid.tcl > $(FLOW_BUILD)/power_grid.log 2>&1

place: $(PLACED_ODB)
$(FLOW_BUILD)/3_1_scan.odb: $(FLOOR_ODB) $(FLOW_BUILD)/place.stamp
	$(STAGE_OPENROAD) flow/scan_replace.tcl > $(FLOW_BUILD)/scan_replace.log 2>&1
$(FLOW_BUILD)/3_2_global.odb: $(FLOW_BUILD)/3_1_scan.odb
	/usr/bin/time -f '%e s global_place' -o $(FLOW_BUILD)/global_place.time $(STAGE_OPENROAD) flow/global_place.tcl > $(FLOW_BUILD)/global_place.log 2>&1
$(FLOW_BUILD)/3_3_stitched.odb: $(FLOW_BUILD)/3_2_global.odb
	$(STAGE_OPENROAD) flow/scan_stitch.tcl > $(FLOW_BUILD)/scan_stitch.log 2>&1
$(PLACED_ODB): $(FLOW_BUILD)/3_3_stitched.odb
	/usr/bin/time -f '%e s detail_place' -o $(FLOW_BUILD)/detail_place.time $(STAGE_OPENROAD) flow/detail_place.tcl > $(FLOW_BUILD)/detail_place.log 2>&1
	$(STAGE_OPENROAD) flow/report_place.tcl > $(FLOW_BUILD)/report_place.log 2>&1
	cd $(CURDIR) && xvfb-run -a $(OPENROAD) -no_init -gui flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 2>&1 || echo "layout picture failed, see $(FLOW_BUILD)/picture.log"

check-floorplan: $(PLACED_ODB)
	$(STAGE_OPENROAD) scripts/check_floorplan.tcl $(PLACED_ODB)
