FLOW_BUILD := build/tile_prefetch
# Runs repeat exactly only at a fixed thread count, so the count is pinned.
# Global placement took 19 minutes at 4 threads and 22 at 8 on this design.
FLOW_THREADS := 4
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON_EXE ?= python3

SYNTH_NETLIST := $(FLOW_BUILD)/1_synth.v
FLOOR_ODB := $(FLOW_BUILD)/2_floorplan.odb
SCAN_ODB := $(FLOW_BUILD)/3_1_scan.odb
GLOBAL_ODB := $(FLOW_BUILD)/3_2_global.odb
STITCH_ODB := $(FLOW_BUILD)/3_3_stitch.odb
PLACED_ODB := $(FLOW_BUILD)/3_place.odb
PLACED_DEF := $(FLOW_BUILD)/3_place.def
PLACED_PICTURE := $(FLOW_BUILD)/3_place.png
PLACE_REPORT := $(FLOW_BUILD)/reports/place_timing.txt
TREE_ODB := $(FLOW_BUILD)/4_1_tree.odb
RESTITCH_ODB := $(FLOW_BUILD)/4_1_restitch.odb
CTS_ODB := $(FLOW_BUILD)/4_cts.odb
GRT_ODB := $(FLOW_BUILD)/5_1_grt.odb
GRT_REPAIR_ODB := $(FLOW_BUILD)/5_2_grt.odb
ROUTE_ODB := $(FLOW_BUILD)/5_route.odb
ECO_ODB := $(FLOW_BUILD)/5_3_eco.odb
FINAL_ODB := $(FLOW_BUILD)/6_final.odb
FINAL_GDS := $(FLOW_BUILD)/6_final.gds
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

TILE_PREFETCH_SOURCES := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

ORFS_WORK := $(CURDIR)/$(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/tile_prefetch/base
# DONT_USE_CELLS goes on the command line because the platform overwrites it.
ORFS_MAKE := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(FLOW_THREADS) TMPDIR=/tmp \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"

# core outline
# The core is fixed at the portrait 3:2 outline that gives 52% utilization on
# the globally routed database of run route_1 (14,447.0 um2 of cells and taps,
# 8,695.5 um2 of macros). CORE_OUTLINE= (empty) on make's command line lets the
# floorplan derive the core from the synthesized area instead.
CORE_OUTLINE ?= 172.368 258.660
STAGE_ENV = env TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) CORE_OUTLINE="$(CORE_OUTLINE)"
STAGE_OPENROAD = $(STAGE_ENV) $(OPENROAD) -no_init -exit
STAGE_TIME = /usr/bin/time -f '%e s'

# stamps
# A stamp holds the hashes of a stage's inputs and the stamp of the stage
# before it. It is rewritten only when that content changes, so a stage runs
# again when an input's content changes and not when a file is merely touched.
# The new content goes to a file of this shell's own, so that two makes that
# judge the same stamp at once (make -j2 signoff runs the frozen level's
# checks beside the ECO's) do not take each other's file.
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); cat $(2) /dev/null; echo '$(3)'; } > $@.new.$$$$ && if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

FLOW_COMMON := flow/settings.tcl flow/libraries.tcl
ROUTE_COMMON := flow/settings.tcl flow/corners.tcl flow/timing_summary.tcl constraints/func.sdc constraints/common.sdc

.PHONY: synth floorplan place place-report picture cts route final gds flow-ci early flow-clean flow-stamps
.DELETE_ON_ERROR:
flow-stamps:

$(FLOW_BUILD)/synth.stamp: flow-stamps
	$(call content_stamp,$(TILE_PREFETCH_SOURCES) flow/config.mk flow/cell_count.tcl $(FLOW_COMMON) constraints/func.sdc constraints/common.sdc,,$(ORFS_MAKE))
$(FLOW_BUILD)/floorplan.stamp: $(FLOW_BUILD)/synth.stamp flow-stamps
	$(call content_stamp,flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl $(FLOW_COMMON) constraints/func.sdc constraints/common.sdc,$(FLOW_BUILD)/synth.stamp,$(CORE_OUTLINE))
$(FLOW_BUILD)/scan.stamp: $(FLOW_BUILD)/floorplan.stamp flow-stamps
	$(call content_stamp,flow/scan_replace.tcl $(FLOW_COMMON),$(FLOW_BUILD)/floorplan.stamp)
$(FLOW_BUILD)/global.stamp: $(FLOW_BUILD)/scan.stamp flow-stamps
	$(call content_stamp,flow/global_place.tcl $(FLOW_COMMON) constraints/func.sdc constraints/common.sdc,$(FLOW_BUILD)/scan.stamp)
$(FLOW_BUILD)/stitch.stamp: $(FLOW_BUILD)/global.stamp flow-stamps
	$(call content_stamp,flow/scan_stitch.tcl $(FLOW_COMMON) constraints/func.sdc constraints/common.sdc,$(FLOW_BUILD)/global.stamp)
$(FLOW_BUILD)/place.stamp: $(FLOW_BUILD)/stitch.stamp flow-stamps
	$(call content_stamp,flow/detail_place.tcl $(FLOW_COMMON),$(FLOW_BUILD)/stitch.stamp)
$(FLOW_BUILD)/report.stamp: $(FLOW_BUILD)/place.stamp flow-stamps
	$(call content_stamp,flow/report_place.tcl flow/picture.tcl $(FLOW_COMMON) constraints/func.sdc constraints/common.sdc,$(FLOW_BUILD)/place.stamp)
$(FLOW_BUILD)/tree.stamp: $(FLOW_BUILD)/place.stamp flow-stamps
	$(call content_stamp,flow/cts.tcl $(ROUTE_COMMON),$(FLOW_BUILD)/place.stamp)
$(FLOW_BUILD)/restitch.stamp: $(FLOW_BUILD)/tree.stamp flow-stamps
	$(call content_stamp,flow/scan_restitch.tcl constraints/shift.sdc $(ROUTE_COMMON),$(FLOW_BUILD)/tree.stamp)
$(FLOW_BUILD)/cts.stamp: $(FLOW_BUILD)/restitch.stamp flow-stamps
	$(call content_stamp,flow/cts_repair.tcl flow/padding.tcl flow/margins.tcl $(ROUTE_COMMON),$(FLOW_BUILD)/restitch.stamp)
$(FLOW_BUILD)/shift.stamp: $(FLOW_BUILD)/cts.stamp flow-stamps
	$(call content_stamp,flow/shift_hold.tcl flow/clock_edges.tcl flow/padding.tcl flow/margins.tcl flow/settings.tcl flow/corners.tcl constraints/shift.sdc constraints/common.sdc,$(FLOW_BUILD)/cts.stamp)
$(FLOW_BUILD)/enable.stamp: $(FLOW_BUILD)/shift.stamp flow-stamps
	$(call content_stamp,flow/scan_enable_tree.tcl flow/scan_enable.tcl flow/padding.tcl $(ROUTE_COMMON),$(FLOW_BUILD)/shift.stamp)
$(FLOW_BUILD)/grt.stamp: $(FLOW_BUILD)/enable.stamp flow-stamps
	$(call content_stamp,flow/global_route.tcl flow/scan_enable.tcl flow/padding.tcl flow/route_layers.tcl flow/margins.tcl $(ROUTE_COMMON),$(FLOW_BUILD)/enable.stamp)
$(FLOW_BUILD)/grt_repair.stamp: $(FLOW_BUILD)/grt.stamp flow-stamps
	$(call content_stamp,flow/grt_repair.tcl flow/scan_enable.tcl flow/padding.tcl flow/route_layers.tcl flow/margins.tcl $(ROUTE_COMMON),$(FLOW_BUILD)/grt.stamp)
$(FLOW_BUILD)/drt.stamp: $(FLOW_BUILD)/grt_repair.stamp flow-stamps
	$(call content_stamp,flow/detail_route.tcl flow/settings.tcl,$(FLOW_BUILD)/grt_repair.stamp,DRT_END_ITER=$(DRT_END_ITER))
$(FLOW_BUILD)/eco.stamp: $(FLOW_BUILD)/drt.stamp flow-stamps
	$(call content_stamp,flow/eco.tcl flow/eco_reroute.tcl flow/eco_timing.tcl flow/eco_report.tcl flow/scan_enable.tcl flow/padding.tcl flow/extract.tcl flow/port_skew.tcl flow/port_balance.tcl flow/route_layers.tcl $(ROUTE_COMMON),$(FLOW_BUILD)/drt.stamp,ECO_TIMING_ONLY=$(ECO_TIMING_ONLY) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN))
$(FLOW_BUILD)/final.stamp: $(FLOW_BUILD)/eco.stamp flow-stamps
	$(call content_stamp,flow/final.tcl $(ROUTE_COMMON),$(FLOW_BUILD)/eco.stamp)
$(FLOW_BUILD)/gds.stamp: $(FLOW_BUILD)/final.stamp flow-stamps
	$(call content_stamp,flow/flow.mk,$(FLOW_BUILD)/final.stamp)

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

$(GLOBAL_ODB): $(FLOW_BUILD)/global.stamp | $(SCAN_ODB)
	$(STAGE_TIME) -o $(FLOW_BUILD)/global_place.time $(STAGE_OPENROAD) flow/global_place.tcl > $(FLOW_BUILD)/global_place.log 2>&1

# scan chains, stitched by placement
$(STITCH_ODB): $(FLOW_BUILD)/stitch.stamp | $(GLOBAL_ODB)
	rm -f $(FLOW_BUILD)/scan_chains_placed.txt
	$(STAGE_TIME) -o $(FLOW_BUILD)/scan_stitch.time $(STAGE_OPENROAD) flow/scan_stitch.tcl > $(FLOW_BUILD)/scan_stitch.log 2>&1

place: $(PLACED_ODB)
$(PLACED_ODB) $(PLACED_DEF): $(FLOW_BUILD)/place.stamp | $(STITCH_ODB)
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

# Pictures and stage reports are targets of their own, so a failing picture
# never deletes the database that it shows. The clock tree picture shows the
# tree cells and registers; the routed stages show the wires and a congestion map.
ROUTE_PICTURE = $(STAGE_ENV) PICTURE_STAGE=$(1) xvfb-run -a $(OPENROAD) -no_init -gui -exit flow/route_picture.tcl > $(FLOW_BUILD)/picture_$(1).log 2>&1

# clock tree
cts: $(CTS_ODB) $(FLOW_BUILD)/reports/cts_timing.txt $(FLOW_BUILD)/4_cts.png
$(TREE_ODB): $(FLOW_BUILD)/tree.stamp | $(PLACED_ODB)
	$(STAGE_TIME) -o $(FLOW_BUILD)/cts.time $(STAGE_OPENROAD) flow/cts.tcl > $(FLOW_BUILD)/cts.log 2>&1

# scan chains ordered again by clock net on the tree, which rewrites
# scan_chains.txt and keeps the stitch stage's order in scan_chains_placed.txt
$(RESTITCH_ODB): $(FLOW_BUILD)/restitch.stamp | $(TREE_ODB)
	$(STAGE_TIME) -o $(FLOW_BUILD)/scan_restitch.time $(STAGE_OPENROAD) flow/scan_restitch.tcl > $(FLOW_BUILD)/scan_restitch.log 2>&1
	grep -E '^scan_restitch_' $(FLOW_BUILD)/reports/scan_restitch.txt

$(CTS_ODB): $(FLOW_BUILD)/cts.stamp | $(RESTITCH_ODB)
	$(STAGE_TIME) -o $(FLOW_BUILD)/cts_repair.time $(STAGE_OPENROAD) flow/cts_repair.tcl > $(FLOW_BUILD)/cts_repair.log 2>&1
$(FLOW_BUILD)/reports/cts_timing.txt: $(CTS_ODB)
	REPORT_STAGE=4_cts REPORT_PREFIX=cts $(STAGE_OPENROAD) flow/stage_report.tcl > $(FLOW_BUILD)/cts_report.log 2>&1
	cat $(FLOW_BUILD)/reports/cts_repair.txt
	grep -E '^cts_(gpu|fabric)_clk_(slow|fast)_(setup|hold)_wns|^cts_(gpu|fabric)_clk_(slow|fast)_(insertion_mean|spread)' $@
$(FLOW_BUILD)/4_cts.png: $(CTS_ODB)
	rm -f $@
	$(call ROUTE_PICTURE,4_cts)
	test -s $@

# hold of the scan shift paths
SHIFT_ODB := $(FLOW_BUILD)/4_2_shift.odb
$(SHIFT_ODB): $(FLOW_BUILD)/shift.stamp | $(CTS_ODB)
	$(STAGE_TIME) -o $(FLOW_BUILD)/shift_hold.time $(STAGE_OPENROAD) flow/shift_hold.tcl > $(FLOW_BUILD)/shift_hold.log 2>&1

# scan enable tree, built again as a whole before routing
SCAN_ENABLE_ODB := $(FLOW_BUILD)/4_3_scan_enable.odb
$(SCAN_ENABLE_ODB): $(FLOW_BUILD)/enable.stamp | $(SHIFT_ODB)
	$(STAGE_TIME) -o $(FLOW_BUILD)/scan_enable_tree.time $(STAGE_OPENROAD) flow/scan_enable_tree.tcl > $(FLOW_BUILD)/scan_enable_tree.log 2>&1
	grep -E '^(scan_enable_(buffers|levels)|tree_scan_enable_)' $(FLOW_BUILD)/reports/scan_enable_tree.txt

# global and detailed routing
route: $(ROUTE_ODB) $(FLOW_BUILD)/5_1_grt_congestion.png $(FLOW_BUILD)/5_route.png $(FLOW_BUILD)/reports/drt_iterations.txt
$(GRT_ODB): $(FLOW_BUILD)/grt.stamp | $(SCAN_ENABLE_ODB)
	$(STAGE_TIME) -o $(FLOW_BUILD)/global_route.time $(STAGE_OPENROAD) flow/global_route.tcl > $(FLOW_BUILD)/global_route.log 2>&1
$(FLOW_BUILD)/5_1_grt_congestion.png: $(GRT_ODB)
	rm -f $(FLOW_BUILD)/5_1_grt*.png
	$(call ROUTE_PICTURE,5_1_grt)
	test -s $@
	grep -E '^grt_(gpu|fabric)_clk_(slow|fast)_(setup|hold)_wns|^grt_antenna|^grt_scan_enable_(slow|fast)_slew_worst' $(FLOW_BUILD)/reports/grt_timing.txt

# setup repair again after the global route's hold repair
$(GRT_REPAIR_ODB): $(FLOW_BUILD)/grt_repair.stamp | $(GRT_ODB)
	$(STAGE_TIME) -o $(FLOW_BUILD)/grt_repair.time $(STAGE_OPENROAD) flow/grt_repair.tcl > $(FLOW_BUILD)/grt_repair.log 2>&1
	grep -E '^grt_repair_(gpu|fabric)_clk_(slow|fast)_(setup|hold)_wns|^grt_repair_antenna|^grt_repair_scan_enable_(slow|fast)_slew_worst' $(FLOW_BUILD)/reports/grt_repair_timing.txt

# Never two detailed routes at once on this machine: one took 37 to 46 GB of
# its 47 GB (run route_2).
# DRT_THREADS can give the router more threads than the other stages.
DRT_THREADS ?= 11
# DRT_END_ITER bounds the router's passes, for a complete but unfinished route.
DRT_END_ITER ?=
$(ROUTE_ODB): $(FLOW_BUILD)/drt.stamp | $(GRT_REPAIR_ODB)
	$(STAGE_TIME) -o $(FLOW_BUILD)/detail_route.time $(STAGE_ENV) DRT_THREADS=$(DRT_THREADS) DRT_END_ITER=$(DRT_END_ITER) $(OPENROAD) -no_init -exit flow/detail_route.tcl > $(FLOW_BUILD)/detail_route.log 2>&1
$(FLOW_BUILD)/reports/drt_iterations.txt: $(ROUTE_ODB)
	grep -i -E 'completing|number of violations' $(FLOW_BUILD)/detail_route.log > $@
$(FLOW_BUILD)/5_route.png: $(ROUTE_ODB)
	rm -f $(FLOW_BUILD)/5_route*.png
	$(call ROUTE_PICTURE,5_route)
	test -s $@

# timing ECO on the routed database (a copy when timing is met), in two
# rounds: the second mends what the route of the first gave back
# A round whose own route stops is routed again as a whole in a session of
# its own.
ECO_TIMING_ONLY ?= 0
define eco_round
	$(STAGE_TIME) -o $(FLOW_BUILD)/$(1).time $(STAGE_ENV) DRT_THREADS=$(DRT_THREADS) ECO_TIMING_ONLY=$(ECO_TIMING_ONLY) ECO_ROUND=$(2) $(OPENROAD) -no_init -exit flow/eco.tcl > $(FLOW_BUILD)/$(1).log 2>&1
	if [ -f $(FLOW_BUILD)/5_3_eco_unrouted.odb ]; then \
	  $(STAGE_TIME) -o $(FLOW_BUILD)/$(1)_reroute.time $(STAGE_ENV) DRT_THREADS=$(DRT_THREADS) ECO_REROUTE_IN=$(FLOW_BUILD)/5_3_eco_unrouted.odb ECO_REROUTE_OUT=$(ECO_ODB) \
	    $(OPENROAD) -no_init -exit flow/eco_reroute.tcl > $(FLOW_BUILD)/$(1)_reroute.log 2>&1 && rm $(FLOW_BUILD)/5_3_eco_unrouted.odb; \
	fi
	test -s $(ECO_ODB)
endef
$(ECO_ODB): $(FLOW_BUILD)/eco.stamp | $(ROUTE_ODB)
	$(call eco_round,eco,1)
	$(call eco_round,eco_2,2)
	$(STAGE_OPENROAD) flow/eco_report.tcl > $(FLOW_BUILD)/eco_report.log 2>&1
	grep -E '^eco_changed_instances|^eco_(gpu|fabric)_clk_(slow|fast)_(setup|hold)_wns' $(FLOW_BUILD)/reports/eco_timing.txt

# fill, extraction and final timing
final: $(FINAL_ODB) $(FLOW_BUILD)/6_final.png
$(FINAL_ODB): $(FLOW_BUILD)/final.stamp | $(ECO_ODB)
	$(STAGE_TIME) -o $(FLOW_BUILD)/final.time $(STAGE_OPENROAD) flow/final.tcl > $(FLOW_BUILD)/final.log 2>&1
$(FLOW_BUILD)/6_final.png: $(FINAL_ODB)
	rm -f $(FLOW_BUILD)/6_final*.png
	$(call ROUTE_PICTURE,6_final)
	test -s $@
	grep -E '^final_(gpu|fabric)_clk_(slow|fast)_(setup|hold)_wns' $(FLOW_BUILD)/reports/final_timing.txt

# GDS
# KLayout reads the DEF with the technology file's LEF paths taken from the
# DEF's own folder, so the generated .lyt is written for that folder. A wrong
# path only warns and drops every via, so the merge log is checked for it.
# The SRAM abstracts have no layout in the kit and stay empty cells.
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEFS := $(foreach macro,fakeram7_64x256 fakeram7_64x28 fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
gds: $(FINAL_GDS)
$(FINAL_GDS): $(FLOW_BUILD)/gds.stamp | $(FINAL_ODB)
	mkdir -p $(FLOW_BUILD)/gds
	cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(FLOW_BUILD)/gds/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(FLOW_BUILD)/gds/klayout.lyt --reference-dir $(FLOW_BUILD) \
		--lef-files $(FLOW_BUILD)/gds/klayout_tech.lef $(CELL_LEFS) $(MACRO_LEFS)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=tile_prefetch -rd in_def=$(FLOW_BUILD)/6_final.def \
		-rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(FLOW_BUILD)/gds/6_final.gds \
		-rd tech_file=$(FLOW_BUILD)/gds/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/gds.log 2>&1
	if grep -i -E 'warn.*(lef|via)|error' $(FLOW_BUILD)/gds.log | grep -v -i 'GDS_ALLOW_EMPTY'; then exit 1; fi
	mv $(FLOW_BUILD)/gds/6_final.gds $@

early: $(PLACED_ODB)
	signoff run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early

# what CI runs after the sign-off groups
flow-ci: place place-report picture early

flow-clean:
	rm -rf $(FLOW_BUILD)
