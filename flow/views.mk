# hand-off views
# The netlist and the SPEF of each corner are taken from beside VIEWS_DB
# (6_final.v, 6_final_slow.spef). VIEWS_PARASITICS=global_route estimates the
# parasitics from the global routes instead, for a database that has no SPEF
# yet, and writes that estimate as the SPEF view. It serves tests only.
VIEWS_DB ?= $(FINAL_ODB)
VIEWS_BUILD ?= $(FLOW_BUILD)/views
VIEWS_PARASITICS ?= spef
VIEWS_SOURCE = $(basename $(VIEWS_DB))
VIEWS_LOG = $(dir $(VIEWS_BUILD))views
VIEWS_ENV = $(STAGE_ENV) VIEWS_DB=$(VIEWS_DB) VIEWS_BUILD=$(VIEWS_BUILD) VIEWS_PARASITICS=$(VIEWS_PARASITICS)
STA ?= sta

.PHONY: views
views: $(VIEWS_DB)
	test -s $(VIEWS_SOURCE).v
	$(if $(filter spef,$(VIEWS_PARASITICS)),test -s $(VIEWS_SOURCE)_slow.spef)
	$(if $(filter spef,$(VIEWS_PARASITICS)),test -s $(VIEWS_SOURCE)_fast.spef)
	rm -rf $(VIEWS_BUILD)
	mkdir -p $(VIEWS_BUILD)/constraints
	$(VIEWS_ENV) VIEWS_STEP=lef $(OPENROAD) -no_init -exit flow/views.tcl > $(VIEWS_LOG)_lef.log 2>&1
	$(VIEWS_ENV) VIEWS_STEP=liberty VIEWS_CORNER=slow VIEWS_SPEF=$(VIEWS_SOURCE)_slow.spef \
		$(OPENROAD) -no_init -exit flow/views.tcl > $(VIEWS_LOG)_slow.log 2>&1
	$(VIEWS_ENV) VIEWS_STEP=liberty VIEWS_CORNER=fast VIEWS_SPEF=$(VIEWS_SOURCE)_fast.spef \
		$(OPENROAD) -no_init -exit flow/views.tcl > $(VIEWS_LOG)_fast.log 2>&1
	cp $(VIEWS_SOURCE).v $(VIEWS_BUILD)/tile_prefetch.v
	$(if $(filter spef,$(VIEWS_PARASITICS)),cp $(VIEWS_SOURCE)_slow.spef $(VIEWS_BUILD)/tile_prefetch_slow.spef)
	$(if $(filter spef,$(VIEWS_PARASITICS)),cp $(VIEWS_SOURCE)_fast.spef $(VIEWS_BUILD)/tile_prefetch_fast.spef)
	cp constraints/common.sdc constraints/func.sdc constraints/shift.sdc $(VIEWS_BUILD)/constraints/
	$(VIEWS_ENV) VIEWS_STEP=check $(STA) -no_init -exit flow/views.tcl > $(VIEWS_LOG)_check.log 2>&1
	grep -h -E '^views_' $(VIEWS_LOG)_lef.log $(VIEWS_LOG)_slow.log $(VIEWS_LOG)_fast.log $(VIEWS_LOG)_check.log
