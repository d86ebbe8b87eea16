# kiska_irc flow: synth, floorplan, pdn, place
#
# Each stage keeps a stamp with the hash of its inputs (scripts, settings,
# the previous stage's output). A stamp is rewritten only when the hash
# changes, so a stage runs again when its inputs' content changes, whatever
# their dates.

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW := $(ROOT)/flow
export FLOW_DIR := $(FLOW)
include $(FLOW)/settings.mk

BUILD ?= $(ROOT)/build/flow
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export BUILD DESIGN LANES RTL_FILES FUNC_SDC SHIFT_SDC THREADS
export PLATFORM_DIR TECH_LEF CELL_LEFS MACROS MACRO_LEFS MACRO_LIBS SLOW_LIBS FAST_LIBS
export RC_TCL TRACKS_TCL DONT_USE
export $(filter SYNTH_% FLOORPLAN_% PDN_% PLACE_% CHECK_%,$(.VARIABLES))

COMMON := DESIGN LANES THREADS PLATFORM_DIR DONT_USE
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON := openroad -python -no_splash

.PHONY: synth floorplan pdn place check place_image clean tcl sources FORCE
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
gpl: $(BUILD)/gpl.odb
stitch: $(BUILD)/stitch.odb
place: $(BUILD)/place.odb
check: $(BUILD)/place.odb
	$(OPENROAD) -python $(FLOW)/check_floorplan.py $(BUILD)/place.odb
	$(OPENROAD) -python $(FLOW)/check_scan.py $(BUILD)/place.odb --chains $(BUILD)/scan_chains.json

# $(call stamp,files,variables)
define stamp
@mkdir -p $(BUILD)/logs $(BUILD)/reports
@{ sha256sum $(1); $(foreach v,$(2),echo '$(v)=$($(v))';) } > $@.next
@cmp -s $@.next $@ || { mv $@.next $@; echo "$(notdir $@): inputs changed"; }
@rm -f $@.next
endef

# $(call run,stage,command): log, run time and peak memory
define run
@echo "== $(1)"
/usr/bin/time -f "$(1): %e s, peak %M kB" -o $(BUILD)/logs/$(1).time \
  $(2) 2>&1 | tee $(BUILD)/logs/$(1).log
@cat $(BUILD)/logs/$(1).time
endef

# Synthesis
$(BUILD)/synth.hash: FORCE
	$(call stamp,$(RTL_FILES) $(FLOW)/synth.tcl,$(COMMON) RTL_FILES $(filter SYNTH_%,$(.VARIABLES)))

$(BUILD)/synth.v: $(BUILD)/synth.hash
	$(call run,synth,yosys -c $(FLOW)/synth.tcl)

# Floorplan
$(BUILD)/floorplan.hash: $(BUILD)/synth.v FORCE
	$(call stamp,$< $(FLOW)/common.tcl $(FLOW)/floorplan.tcl,$(COMMON) $(filter FLOORPLAN_%,$(.VARIABLES)))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash
	$(call run,floorplan,$(OPENROAD) $(FLOW)/floorplan.tcl)

# Power grid
$(BUILD)/pdn.hash: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$< $(FLOW)/common.tcl $(FLOW)/pdn.tcl,$(COMMON) $(filter PDN_%,$(.VARIABLES)))

$(BUILD)/pdn.odb: $(BUILD)/pdn.hash
	$(call run,pdn,$(OPENROAD) $(FLOW)/pdn.tcl)

# Feed points of the IR analysis, from the grid (signoff/kiska_irc.sources.toml)
sources: $(BUILD)/pdn.odb
	$(OPENROAD_PYTHON) $(FLOW)/power_sources.py $< $(ROOT)/signoff/kiska_irc.sources.toml

# Scan flops in place of the plain flops
$(BUILD)/scan.hash: $(BUILD)/pdn.odb FORCE
	$(call stamp,$< $(FLOW)/scripts/scan_replace.py $(FLOW)/scripts/scan_netlist.py,$(COMMON))

$(BUILD)/scan.odb: $(BUILD)/scan.hash
	$(call run,scan_replace,$(OPENROAD) -python $(FLOW)/scripts/scan_replace.py $(BUILD)/pdn.odb $@)

# Global placement
$(BUILD)/gpl.hash: $(BUILD)/scan.odb FORCE
	$(call stamp,$< $(FLOW)/common.tcl $(FLOW)/gpl.tcl $(FUNC_SDC),$(COMMON) $(filter PLACE_%,$(.VARIABLES)))

$(BUILD)/gpl.odb: $(BUILD)/gpl.hash
	$(call run,gpl,$(OPENROAD) $(FLOW)/gpl.tcl)

# Scan chains stitched by location
$(BUILD)/stitch.hash: $(BUILD)/gpl.odb FORCE
	$(call stamp,$< $(FLOW)/scripts/scan_stitch.py $(FLOW)/scripts/scan_netlist.py,$(COMMON))

$(BUILD)/stitch.odb: $(BUILD)/stitch.hash
	$(call run,scan_stitch,$(OPENROAD) -python $(FLOW)/scripts/scan_stitch.py $(BUILD)/gpl.odb $@ $(BUILD)/scan_chains.json)

# Repair and detailed placement
$(BUILD)/place.hash: $(BUILD)/stitch.odb FORCE
	$(call stamp,$< $(FLOW)/common.tcl $(FLOW)/place.tcl $(FLOW)/scan_enable_tree.tcl $(FUNC_SDC),$(COMMON) $(filter PLACE_%,$(.VARIABLES)))

$(BUILD)/place.odb: $(BUILD)/place.hash
	$(call run,place,$(OPENROAD) $(FLOW)/place.tcl)

# Picture of the placement
place_image: $(BUILD)/images/placement.png
$(BUILD)/images/placement.png: $(BUILD)/place.odb $(FLOW)/placement_image.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) $(FLOW)/placement_image.py --input $(BUILD)/reports/place_cells.csv --output $@

# Any OpenROAD script with the flow's settings: make -f flow/Makefile tcl SCRIPT=file
tcl:
	$(OPENROAD) $(SCRIPT)

include $(FLOW)/backend.mk

clean:
	rm -rf $(BUILD)/*.hash $(BUILD)/*.odb $(BUILD)/synth.v $(BUILD)/logs $(BUILD)/reports

FORCE:

.DELETE_ON_ERROR:
