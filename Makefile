SHELL := /bin/bash
.DEFAULT_GOAL := test
export TMPDIR := /tmp

CONFIG := signoff/tile_prefetch.toml

include $(wildcard tb/bench.mk tests/units/units.mk model/model.mk flow/flow.mk flow/kit_update.mk scripts/checks.mk scripts/scan.mk scripts/clock.mk scripts/clock_edges.mk flow/kit_eco.mk flow/views.mk scripts/views.mk)

.PHONY: test check-rtl check-placed signoff signoff-frozen own-checks-final check-scan-final

# the test command of the README, run by CI on every landing: the sign-off
# groups that need only sources, the flow through placement with the early
# sign-off, the project's layout and scan checks on the placed database, the
# bench's own checks and the crossing unit tests
# They run side by side: the source-only groups need none of the flow, and
# each check of the placed database waits for its own prerequisites.
TEST_JOBS ?= 4
test:
	$(MAKE) --no-print-directory -j $(TEST_JOBS) --output-sync=target check-rtl flow-ci check-placed check-tb check-units

check-rtl:
	signoff run $(CONFIG) -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/rtl

check-placed: check-layout-placed check-layout-bad check-eco-bad check-scan check-scan-bad check-clock-edges check-clock-edges-bad shift-timing-case

# the whole level from a clean checkout: the flow to GDS, the project's own
# checks on the final database and netlist, the hand-off views and their
# acceptance, then every sign-off check
# Each is a prerequisite of its own, so that under make -k a failing check
# does not keep the others from running.
own-checks-final: check-layout check-scan-final check-clock-edges-final scan-shift views-accept-frozen
check-scan-final:
	$(MAKE) --no-print-directory check-scan SCAN_DB=$(FINAL_ODB)

# both levels from a clean checkout: the frozen design, then the kit update's
# ECO on its final database (flow/kit_eco.mk)
# Once the frozen final database is built, the frozen level's checks and
# sign-off run beside the ECO's flow and checks (two jobs), and the ECO's
# sign-off run follows, so that two sign-off runs never write
# runs/signoff.csv at once. By the stage times of runs route_11 and
# kit_eco_3, the two levels one after the other take about 5 h 50 min, and
# side by side about 4 h 40 min (not measured yet). Under make -k a failing frozen level leaves the ECO level
# to run, as long as the frozen final database was built, and the exit status
# covers both. The status files of earlier runs are removed first, so that a
# check that did not run counts as failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run's figures.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
signoff:
	rm -f build/own_checks.status build/own_checks_eco.status
	status=0; $(MAKE) --no-print-directory -k -j2 signoff-frozen eco-checked || status=1; \
	$(MAKE) --no-print-directory signoff-eco-run || status=1; exit $$status

signoff-frozen: $(FINAL_GDS)
	$(MAKE) --no-print-directory -k own-checks-final; echo "own checks exit $$?" > build/own_checks.status
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/full
	cat build/own_checks.status; grep -qx 'own checks exit 0' build/own_checks.status
