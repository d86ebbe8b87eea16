# Project sign-off scripts of kiska_irc, to be included by the flow's Makefile
# or run on their own with make -f scripts/signoff/signoff.mk TARGET

SIGNOFF_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT ?= $(abspath $(SIGNOFF_DIR)/../..)
BUILD ?= $(ROOT)/build/flow
PYTHON ?= python3
SIGNOFF_THREADS ?= 4

# Reset check: the RTL always, a gate netlist when one is named
XCHECK_VIEW ?= rtl
XCHECK_NETLIST ?= $(BUILD)/final.v
XCHECK_NETLIST_FLAGS ?= --controls-only

# Scan shift through every chain of the routed design
SHIFT_DATABASE ?= $(BUILD)/final.odb
SHIFT_CHAINS ?= $(BUILD)/cts_scan_chains.json

SHIFT_NETLIST ?= $(BUILD)/final.v

# Threshold-voltage shares, one column a stage
SLVT_DATABASES ?= $(BUILD)/synth.v $(BUILD)/place.odb $(BUILD)/final.odb

# Register file and clocks, from the routed database
REGFILE_DATABASE ?= $(BUILD)/final.odb
CLOCK_DATABASE ?= $(BUILD)/final.odb

.PHONY: all xcheck scan-shift shift-exceptions slvt regfile-report clock-report

all: xcheck scan-shift shift-exceptions slvt regfile-report clock-report

xcheck:
	$(PYTHON) $(SIGNOFF_DIR)/xcheck.py --view $(XCHECK_VIEW)
ifneq ($(XCHECK_NETLIST),)
	$(PYTHON) $(SIGNOFF_DIR)/xcheck.py --view netlist --netlist $(XCHECK_NETLIST) $(XCHECK_NETLIST_FLAGS)
endif

scan-shift:
	$(PYTHON) $(ROOT)/tests/scan/run_shift.py $(SHIFT_DATABASE) $(SHIFT_CHAINS) --work $(BUILD)/scan_shift

# The shift mode's hold exceptions: every crossing capture a scan flop on scan_en
shift-exceptions:
	$(PYTHON) $(ROOT)/tests/scan/check_shift_exceptions.py $(SHIFT_NETLIST) --sdc $(ROOT)/constraints/kiska_irc_shift.sdc

slvt:
	$(PYTHON) $(SIGNOFF_DIR)/slvt_share.py $(SLVT_DATABASES)

regfile-report:
	$(PYTHON) $(SIGNOFF_DIR)/register_file_report.py $(REGFILE_DATABASE) --threads $(SIGNOFF_THREADS)

clock-report:
	$(PYTHON) $(SIGNOFF_DIR)/clock_report.py $(CLOCK_DATABASE) --threads $(SIGNOFF_THREADS)
