# kit update
# The updated kit is derived from the installed one at run time and lives in
# the build folder only: the banned cells as a dont_use list, the layer RC of
# the flow's estimates and the extraction rules.
KIT_UPDATE := build/kit_update
KIT_RULES := $(KIT_UPDATE)/rcx_patterns.rules
KIT_LAYER_RC := $(KIT_UPDATE)/setRC.tcl
KIT_DONT_USE := $(KIT_UPDATE)/dont_use.tcl
KIT_BANNED := $(KIT_UPDATE)/banned_cells.txt
KIT_ORIGINAL_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
KIT_ORIGINAL_RC := $(PLATFORM_DIR)/setRC.tcl
KIT_SOURCES := $(KIT_ORIGINAL_RULES) $(KIT_ORIGINAL_RC) $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*)

.PHONY: kit-update kit-update-check kit-update-check-bad kit-margin

kit-update: $(KIT_RULES)
	cat $(KIT_BANNED)

$(KIT_RULES) $(KIT_LAYER_RC) $(KIT_DONT_USE) $(KIT_BANNED) &: scripts/kit_update.py $(KIT_SOURCES)
	@mkdir -p $(KIT_UPDATE)
	set -o pipefail; $(PYTHON_EXE) scripts/kit_update.py --platform $(PLATFORM_DIR) --out $(KIT_UPDATE) 2>&1 | tee $(KIT_UPDATE)/kit_update.log

# Both rule sets are read back layer by layer, and one routed net of
# KIT_CHECK_ODB is extracted with each (KIT_NET, or else the two-pin net with
# the widest span). The database is order-only for the reason given at
# check-layout.
KIT_CHECK := $(KIT_UPDATE)/check
KIT_CHECK_ODB ?= $(FINAL_ODB)
KIT_NET ?=
KIT_NET_EXTRACT = $(STAGE_ENV) KIT_NET_ODB=$(KIT_CHECK_ODB) KIT_NET="$(KIT_NET)" KIT_NET_RULES=$(1) KIT_NET_OUT=$(2) \
	$(OPENROAD) -no_init -exit scripts/kit_update_net.tcl > $(basename $(2)).log 2>&1
KIT_CHECK_RUN = $(PYTHON_EXE) scripts/kit_update_check.py --original-rules $(KIT_ORIGINAL_RULES) --original-rc $(KIT_ORIGINAL_RC) \
	--original-net $(1)/net_kit.txt --scaled-net $(1)/net_update.txt

kit-update-check: $(KIT_RULES) | $(KIT_CHECK_ODB)
	@mkdir -p $(KIT_CHECK)
	$(call KIT_NET_EXTRACT,$(KIT_ORIGINAL_RULES),$(KIT_CHECK)/net_kit.txt)
	$(call KIT_NET_EXTRACT,$(KIT_RULES),$(KIT_CHECK)/net_update.txt)
	set -o pipefail; $(call KIT_CHECK_RUN,$(KIT_CHECK)) --scaled-rules $(KIT_RULES) --scaled-rc $(KIT_LAYER_RC) 2>&1 | tee $(KIT_CHECK)/check.log

# The kit's own rules and layer RC, given as the update's, must fail on every
# scaled layer and on the extracted net.
kit-update-check-bad: | $(KIT_CHECK_ODB)
	@mkdir -p $(KIT_CHECK)/bad
	$(call KIT_NET_EXTRACT,$(KIT_ORIGINAL_RULES),$(KIT_CHECK)/bad/net_kit.txt)
	$(call KIT_NET_EXTRACT,$(KIT_ORIGINAL_RULES),$(KIT_CHECK)/bad/net_update.txt)
	$(call KIT_CHECK_RUN,$(KIT_CHECK)/bad) --scaled-rules $(KIT_ORIGINAL_RULES) --scaled-rc $(KIT_ORIGINAL_RC) \
		> $(KIT_CHECK)/bad/check.log 2>&1; echo "exit $$?" >> $(KIT_CHECK)/bad/check.log
	cat $(KIT_CHECK)/bad/check.log
	grep -qx 'exit 1' $(KIT_CHECK)/bad/check.log
	for item in rules-M1 rules-M4 rules-M5 rules-M7 layer-rc-M2 layer-rc-M6 net-capacitance; do \
		grep -q "^miss: $$item:" $(KIT_CHECK)/bad/check.log || { echo "no miss on $$item"; exit 1; }; done

# What the update costs a routed layout: KIT_MARGIN_ODB extracted with the
# kit's rules and with the update's, each timed in both modes by the flow's
# own scripts, one OpenROAD session at a time.
KIT_MARGIN := $(KIT_UPDATE)/margin
KIT_MARGIN_ODB ?= $(FINAL_ODB)
KIT_MARGIN_RUN = \
	$(STAGE_ENV) EXTRACT_ODB=$(KIT_MARGIN_ODB) EXTRACT_SPEF=$(KIT_MARGIN)/$(1).spef EXTRACT_RULES=$(2) \
		$(OPENROAD) -no_init -exit flow/extract.tcl > $(KIT_MARGIN)/$(1)_extract.log 2>&1 && \
	for mode in func shift; do \
		$(STAGE_ENV) MARGIN_ODB=$(KIT_MARGIN_ODB) MARGIN_SPEF=$(KIT_MARGIN)/$(1).spef MARGIN_SDC=constraints/$$mode.sdc \
			MARGIN_RC=$(3) MARGIN_STAGE=$(1)_$$mode MARGIN_REPORTS=$(KIT_MARGIN) \
			$(OPENROAD) -no_init -exit flow/kit_margin.tcl > $(KIT_MARGIN)/$(1)_$$mode.log 2>&1 || exit 1; \
	done

kit-margin: $(KIT_RULES) | $(KIT_MARGIN_ODB)
	@mkdir -p $(KIT_MARGIN)
	$(call KIT_MARGIN_RUN,kit,$(KIT_ORIGINAL_RULES),$(KIT_ORIGINAL_RC))
	$(call KIT_MARGIN_RUN,update,$(KIT_RULES),$(KIT_LAYER_RC))
	export LC_ALL=C; for mode in func shift; do \
		join <(sed 's/^kit_//' $(KIT_MARGIN)/kit_$$mode.txt | sort) <(sed 's/^update_//' $(KIT_MARGIN)/update_$$mode.txt | sort) \
			| awk '{ printf "%-40s %10s %10s %+10.1f\n", $$1, $$2, $$3, $$3 - $$2 }'; \
	done | tee $(KIT_MARGIN)/margin.txt
