SHELL := /bin/bash
.DEFAULT_GOAL := test
export TMPDIR := /tmp

CONFIG := signoff/tile_prefetch.toml

include $(wildcard tests/units/units.mk tb/bench.mk model/model.mk flow/flow.mk)

.PHONY: test check-rtl signoff

# the test command of the README, run by CI on every landing: the sign-off
# groups that need only sources, then the flow through placement with the
# early sign-off and the floorplan check
test: check-rtl flow-ci

check-rtl:
	signoff run $(CONFIG) -j 8 --only lock,design,bench,mutants --out build/signoff/rtl

signoff:
	signoff run $(CONFIG) --out build/signoff/full
