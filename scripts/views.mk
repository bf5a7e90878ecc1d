# acceptance of the hand-off views
# Each level's abstract is held to the final DEF beside its database and
# routed across in a test top, and its Liberty is read at every corner
# against the port budgets of the locked limits. Each check keeps its exit
# status in its log, so that every check runs and the target fails if one
# did.
STA ?= sta
VIEWS_CHECK_ENV = env FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(FLOW_THREADS) TMPDIR=/tmp
VIEWS_CHECKS := abstract test_top $(foreach corner,$(VIEWS_CORNERS),liberty_$(corner))
VIEWS_SUMMARY := awk '/^(pass|miss|info): |^check_[a-z_]+: |^Error/ { shown = 1; print; next } shown && /^  / { print; next } { shown = 0 }'

# $(1) views folder, $(2) final DEF, $(3) check folder, $(4) sign-off configuration
define views_check
	rm -rf $(3)
	mkdir -p $(3)
	VIEWS_LEF=$(1)/tile_prefetch.lef VIEWS_DEF=$(2) $(VIEWS_CHECK_ENV) $(OPENROAD) -no_init -exit scripts/check_abstract.tcl \
		> $(3)/abstract.log 2>&1; echo "exit $$?" >> $(3)/abstract.log
	VIEWS_LEF=$(1)/tile_prefetch.lef VIEWS_WORK=$(3)/test_top $(VIEWS_CHECK_ENV) $(OPENROAD) -no_init -exit scripts/check_test_top.tcl \
		> $(3)/test_top.log 2>&1; echo "exit $$?" >> $(3)/test_top.log
	$(foreach corner,$(VIEWS_CORNERS),VIEWS_DIR=$(1) VIEWS_CORNER=$(corner) VIEWS_WORK=$(3) VIEWS_CONFIG=$(4) \
		VIEWS_LIMITS=$(subst .toml,.limits.toml,$(4)) $(VIEWS_CHECK_ENV) $(STA) -no_init -exit scripts/check_liberty.tcl \
		> $(3)/liberty_$(corner).log 2>&1; echo "exit $$?" >> $(3)/liberty_$(corner).log
	)
	@$(VIEWS_SUMMARY) $(foreach check,$(VIEWS_CHECKS),$(3)/$(check).log)
	@failed=; for check in $(VIEWS_CHECKS); do grep -qx 'exit 0' $(3)/$$check.log || failed="$$failed $$check"; done; \
		if [ -n "$$failed" ]; then echo "views of $(1) not accepted:$$failed"; exit 1; fi
endef

.PHONY: views-check views-check-frozen views-check-eco views-accept-frozen views-accept-eco views-check-bad

views-check: views-check-frozen views-check-eco

views-check-frozen:
	$(call views_check,$(VIEWS_FROZEN),$(basename $(VIEWS_FROZEN_DB)).def,$(VIEWS_FROZEN)/check,$(CONFIG))

views-check-eco:
	$(call views_check,$(VIEWS_ECO),$(basename $(VIEWS_ECO_DB)).def,$(VIEWS_ECO)/check,$(KIT_ECO_CONFIG))

# views built, then accepted, for each level's own checks
views-accept-frozen:
	$(MAKE) --no-print-directory views-frozen
	$(MAKE) --no-print-directory views-check-frozen

views-accept-eco:
	$(MAKE) --no-print-directory views-eco
	$(MAKE) --no-print-directory views-check-eco

# broken abstracts
# A copy of the frozen level's abstract with ld_req_valid moved along its
# edge must fail the pin comparison. A copy with the gap over the reserved
# M7 track nearest the middle closed must fail the track check, and the test
# top's net on that track must fail, in the router or by leaving its track.
VIEWS_BAD := $(VIEWS_FROZEN)/bad
VIEWS_BAD_DEF = $(basename $(VIEWS_FROZEN_DB)).def

define views_expect_miss
	@grep -qx 'exit 1' $(VIEWS_BAD)/$(1).log || { echo "$(1): the check did not fail"; exit 1; }
	@line=$$(grep -m1 '^miss: $(2):' $(VIEWS_BAD)/$(1).log) || { echo "$(1): no miss of $(2)"; exit 1; }; \
	echo "$(1): $$line"; grep -A1 '^miss: $(2):' $(VIEWS_BAD)/$(1).log | tail -n 1
endef

views-check-bad:
	test -s $(VIEWS_FROZEN)/tile_prefetch.lef
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	for fault in pin_moved track_blocked; do \
		tclsh scripts/break_abstract.tcl $$fault $(VIEWS_FROZEN)/tile_prefetch.lef $(VIEWS_BAD)/$$fault.lef || exit 1; done
	VIEWS_LEF=$(VIEWS_BAD)/pin_moved.lef VIEWS_DEF=$(VIEWS_BAD_DEF) $(VIEWS_CHECK_ENV) $(OPENROAD) -no_init -exit scripts/check_abstract.tcl \
		> $(VIEWS_BAD)/pin_moved_abstract.log 2>&1; echo "exit $$?" >> $(VIEWS_BAD)/pin_moved_abstract.log
	VIEWS_LEF=$(VIEWS_BAD)/track_blocked.lef VIEWS_DEF=$(VIEWS_BAD_DEF) $(VIEWS_CHECK_ENV) $(OPENROAD) -no_init -exit scripts/check_abstract.tcl \
		> $(VIEWS_BAD)/track_blocked_abstract.log 2>&1; echo "exit $$?" >> $(VIEWS_BAD)/track_blocked_abstract.log
	VIEWS_LEF=$(VIEWS_BAD)/track_blocked.lef VIEWS_WORK=$(VIEWS_BAD)/test_top $(VIEWS_CHECK_ENV) $(OPENROAD) -no_init -exit scripts/check_test_top.tcl \
		> $(VIEWS_BAD)/track_blocked_test_top.log 2>&1; echo "exit $$?" >> $(VIEWS_BAD)/track_blocked_test_top.log
	$(call views_expect_miss,pin_moved_abstract,pins)
	$(call views_expect_miss,track_blocked_abstract,reserved-tracks)
	$(call views_expect_miss,track_blocked_test_top,\(route-violations\|crossing-wires\))
