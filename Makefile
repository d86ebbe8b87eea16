# kiska_irc: model, benches, flow to GDS, hand-off views and sign-off

PYTHON ?= /usr/bin/python3
CONFIG := signoff/kiska_irc.toml
BUILD := $(CURDIR)/build/flow
FLOW_MAKE := $(MAKE) -f flow/Makefile BUILD=$(BUILD)

.PHONY: all model cases bench-unit ci ci-flow early checks signoff handoff \
  synth floorplan pdn scan gpl stitch place cts grt route eco final gds timing images

all: handoff

# Reference model and its data sets
model:
	$(PYTHON) -m pytest -q model/test_model.py

cases:
	$(PYTHON) model/make_cases.py

# Flow stages
synth floorplan pdn scan gpl stitch place cts grt route eco final gds timing images handoff:
	$(FLOW_MAKE) $@

# Continuous integration: the bench by sign-off, the flow through placement,
# the early sign-off run on that database and the floorplan and scan checks
ci: model
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
	$(FLOW_MAKE) place
	$(MAKE) early checks

early:
	signoff run $(CONFIG) --early $(BUILD)/place.odb --out build/signoff/ci_early

checks:
	$(FLOW_MAKE) check

# Whole sign-off: every stage to GDS, the command and the project's own scripts
signoff: handoff
	signoff run $(CONFIG)
	$(MAKE) -f scripts/signoff/signoff.mk BUILD=$(BUILD) all
