# hand-off views
# Each level's views are written from its final database and the netlist,
# DEF, GDS and SPEF beside it (6_final.*). VIEWS_FROZEN_DB and VIEWS_ECO_DB
# point at another run's database. The databases are order-only for the
# reason given at check-layout.
VIEWS_FROZEN_DB ?= $(FINAL_ODB)
VIEWS_ECO_DB ?= $(KIT_ECO_FINAL_ODB)
VIEWS_FROZEN := $(FLOW_BUILD)/views
VIEWS_ECO := $(KIT_ECO_BUILD)/views
VIEWS_CORNERS := slow typical fast
VIEWS_SDC := common func shift
VIEWS_FILES := tile_prefetch.lef tile_prefetch.v tile_prefetch.gds \
	$(foreach corner,$(VIEWS_CORNERS),tile_prefetch_$(corner).lib tile_prefetch_$(corner).clocks tile_prefetch_$(corner).spef) \
	$(foreach mode,$(VIEWS_SDC),constraints/$(mode).sdc)
VIEWS_OPENROAD = $(STAGE_ENV) VIEWS_DB=$(1) VIEWS_BUILD=$(2) $(OPENROAD) -no_init -exit flow/views.tcl

# The kit has one set of extraction rules, so the typical corner takes the
# slow corner's SPEF, which holds the same parasitics.
views_spef_typical := slow
views_spef_slow := slow
views_spef_fast := fast

# $(1) database, $(2) views folder, $(3) layer RC of the estimates
define views_recipe
	for file in $(basename $(1)).v $(basename $(1)).def $(basename $(1)).gds $(basename $(1))_slow.spef $(basename $(1))_fast.spef; do \
		test -s $$file || { echo "no $$file beside $(1)"; exit 1; }; done
	rm -rf $(2)
	mkdir -p $(2)/constraints
	VIEWS_STEP=lef $(call VIEWS_OPENROAD,$(1),$(2)) > $(2)/lef.log 2>&1 || { tail -n 20 $(2)/lef.log; exit 1; }
	$(foreach corner,$(VIEWS_CORNERS),VIEWS_STEP=liberty VIEWS_CORNER=$(corner) VIEWS_RC=$(3) \
		VIEWS_SPEF=$(basename $(1))_$(views_spef_$(corner)).spef $(call VIEWS_OPENROAD,$(1),$(2)) \
		> $(2)/liberty_$(corner).log 2>&1 || { tail -n 20 $(2)/liberty_$(corner).log; exit 1; }
	)
	$(foreach corner,$(VIEWS_CORNERS),cp $(basename $(1))_$(views_spef_$(corner)).spef $(2)/tile_prefetch_$(corner).spef
	)
	cp $(basename $(1)).v $(2)/tile_prefetch.v
	cp $(basename $(1)).gds $(2)/tile_prefetch.gds
	cp $(foreach mode,$(VIEWS_SDC),constraints/$(mode).sdc) $(2)/constraints/
	for file in $(VIEWS_FILES); do test -s $(2)/$$file || { echo "view $(2)/$$file is missing or empty"; exit 1; }; done
	grep -h -E '^views_' $(2)/lef.log $(foreach corner,$(VIEWS_CORNERS),$(2)/liberty_$(corner).log)
endef

.PHONY: views views-frozen views-eco views-commit
views: views-frozen views-eco

views-frozen: | $(VIEWS_FROZEN_DB) $(basename $(VIEWS_FROZEN_DB)).gds
	$(call views_recipe,$(VIEWS_FROZEN_DB),$(VIEWS_FROZEN),$(PLATFORM_DIR)/setRC.tcl)

views-eco: | $(VIEWS_ECO_DB) $(basename $(VIEWS_ECO_DB)).gds $(KIT_LAYER_RC)
	$(call views_recipe,$(VIEWS_ECO_DB),$(VIEWS_ECO),$(KIT_LAYER_RC))

# committed views
# The abstract, the Liberty views and the clock reference of each level are
# committed under views/, and the sign-off's rebuilt check holds them to the
# views built from the final database. Netlist, GDS and SPEF stay in the
# build folder. Only views that passed their acceptance are copied.
VIEWS_COMMITTED := tile_prefetch.lef $(foreach corner,$(VIEWS_CORNERS),tile_prefetch_$(corner).lib tile_prefetch_$(corner).clocks)

views-commit:
	for check in $(VIEWS_CHECKS); do \
		for folder in $(VIEWS_FROZEN) $(VIEWS_ECO); do \
			grep -qx 'exit 0' $$folder/check/$$check.log || { echo "$$folder did not pass $$check"; exit 1; }; done; done
	mkdir -p views/tile_prefetch views/tile_prefetch_eco
	cp $(addprefix $(VIEWS_FROZEN)/,$(VIEWS_COMMITTED)) views/tile_prefetch/
	cp $(addprefix $(VIEWS_ECO)/,$(VIEWS_COMMITTED)) views/tile_prefetch_eco/
