# kiska_irc: model, benches, flow to GDS, hand-off views and sign-off

PYTHON ?= /usr/bin/python3
CONFIG := signoff/kiska_irc.toml
BUILD := $(CURDIR)/build/flow
FLOW_MAKE := $(MAKE) -f flow/Makefile BUILD=$(BUILD)

.PHONY: all model cases bench-unit ci ci-function ci-flow early checks signoff handoff \
  synth floorplan pdn scan gpl stitch place cts grt route eco final gds timing images

all: handoff

# Reference model and its data sets
model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py tests/flow
	$(PYTHON) tests/clock/test_clock_report.py

cases:
	$(PYTHON) model/make_cases.py

# Flow stages
synth floorplan pdn scan gpl stitch place cts grt route eco final gds timing images handoff:
	$(FLOW_MAKE) $@

# Continuous integration: the bench by sign-off beside the flow through
# placement, then the early sign-off run on that database and the floorplan
# and scan checks
CI_LOGS := $(CURDIR)/build/ci

ci: model
	$(MAKE) -j2 ci-function ci-flow
	$(MAKE) early checks

# The function sign-off writes to its own log, printed when it ends, so that
# the console shows the flow as it runs.
ci-function:
	@mkdir -p $(CI_LOGS)
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function \
	  > $(CI_LOGS)/function.log 2>&1; status=$$?; sed 's/^/function: /' $(CI_LOGS)/function.log; exit $$status

# The flow runs one stage at a time, as it does on its own.
ci-flow:
	$(FLOW_MAKE) -j1 place

early:
	signoff run $(CONFIG) --early $(BUILD)/place.odb --out build/signoff/ci_early

checks:
	$(FLOW_MAKE) check

# Whole sign-off: every stage to GDS, the command and the project's own scripts
# (SIGNOFF_ARGS=--record renews runs/signoff.csv)
SIGNOFF_ARGS ?=
signoff: handoff
	signoff run $(CONFIG) $(SIGNOFF_ARGS)
	$(MAKE) -f scripts/signoff/signoff.mk BUILD=$(BUILD) all
