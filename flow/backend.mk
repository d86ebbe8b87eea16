# kiska_irc back end: clock tree, routing, fill, GDS, timing and hand-off views
include $(FLOW)/settings_backend.mk

HANDOFF ?= $(ROOT)/build/handoff
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
export HANDOFF
export $(filter CTS_% GRT_% DRT_% ECO_% FLOPS_% FINAL_%,$(.VARIABLES))

TIMING_VIEWS := $(foreach mode,$(FINAL_MODES),$(foreach corner,$(FINAL_CORNERS),$(mode)_$(corner)))
HANDOFF_FILES := $(HANDOFF)/$(DESIGN).lef $(foreach corner,$(FINAL_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib) \
  $(HANDOFF)/$(DESIGN).v $(foreach corner,$(FINAL_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef) \
  $(foreach corner,$(FINAL_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).sdc) $(HANDOFF)/$(DESIGN).gds

.PHONY: cts grt route eco flops final gds timing handoff handoff_check images
cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
flops: $(BUILD)/flops.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
timing: $(foreach view,$(TIMING_VIEWS),$(BUILD)/reports/timing_$(view).txt)
handoff: handoff_check timing
images: $(BUILD)/images/final.png $(BUILD)/images/congestion.png

# $(call hold_buffers,stage,database before it): hold buffers by the pins
# where their chains end, added to the stage's summary. A failed count sets
# the database aside as <stage>_failed.odb, which make would otherwise delete.
define hold_buffers
$(OPENROAD_PYTHON) -exit $(FLOW)/scripts/hold_buffers.py $(BUILD)/$(1).odb --stage $(1) \
  --previous $(2) --output $(BUILD)/reports/$(1).txt \
  || { mv $(BUILD)/$(1).odb $(BUILD)/$(1)_failed.odb; exit 1; }
endef

# Clock tree
$(BUILD)/cts.hash: $(BUILD)/place.odb FORCE
	$(call stamp,$< $(FLOW)/common.tcl $(FLOW)/report.tcl $(FLOW)/cts.tcl $(FLOW)/cts_balance.tcl $(FLOW)/cts_sram_clocks.tcl $(FLOW)/scan_reorder.tcl $(FUNC_SDC),$(COMMON) PLACE_SLVT PLACE_CLOCK_WIRE_LAYER $(filter CTS_%,$(.VARIABLES)))

$(BUILD)/cts.odb: $(BUILD)/cts.hash
	$(call run,cts,$(OPENROAD) $(FLOW)/cts.tcl)
	$(call hold_buffers,cts,$(BUILD)/place.odb)
	$(OPENROAD) -python $(FLOW)/check_scan.py $@ --chains $(BUILD)/cts_scan_chains.json \
	  || { mv $@ $(BUILD)/cts_failed.odb; exit 1; }

# Global routing
$(BUILD)/grt.hash: $(BUILD)/cts.odb FORCE
	$(call stamp,$< $(FLOW)/common.tcl $(FLOW)/report.tcl $(FLOW)/grt.tcl $(FLOW)/grt_balance.tcl $(FUNC_SDC),$(COMMON) PLACE_CLOCK_WIRE_LAYER PLACE_INPUT_BUFFER_SKIP PLACE_PORT_BUFFER_DISTANCE_REPAIRED $(filter GRT_%,$(.VARIABLES)))

$(BUILD)/grt.odb: $(BUILD)/grt.hash
	$(if $(filter 1,$(GRT_BALANCE)),$(call run,grt_balance,env GRT_STEP=balance $(OPENROAD) $(FLOW)/grt.tcl))
	$(call run,grt,$(OPENROAD) $(FLOW)/grt.tcl)
	$(call hold_buffers,grt,$(BUILD)/cts.odb)

# Detailed routing
$(BUILD)/route.hash: $(BUILD)/grt.odb FORCE
	$(call stamp,$< $(FLOW)/common.tcl $(FLOW)/drt.tcl,$(COMMON) $(filter DRT_%,$(.VARIABLES)))

$(BUILD)/route.odb: $(BUILD)/route.hash
	$(call run,route,$(OPENROAD) $(FLOW)/drt.tcl)

# Timing ECO on the routed database
$(BUILD)/eco.hash: $(BUILD)/route.odb FORCE
	$(call stamp,$< $(BUILD)/route.spef $(FLOW)/common.tcl $(FLOW)/report.tcl $(FLOW)/eco.tcl $(FLOW)/eco_clock.tcl $(FLOW)/eco_rounds.sh $(FLOW)/eco_judge.tcl $(FLOW)/single_corner.tcl $(FUNC_SDC) $(SHIFT_SDC),$(COMMON) PLACE_INPUT_BUFFER_SKIP PLACE_PORT_BUFFER_DISTANCE_REPAIRED GRT_SIGNAL_LAYERS GRT_CLOCK_LAYERS GRT_ADJUSTMENT DRT_END_ITERATION FINAL_RCX_RULES FINAL_MODES FINAL_CORNERS $(filter ECO_%,$(.VARIABLES)))

$(BUILD)/eco.odb: $(BUILD)/eco.hash
	$(call run,eco,bash $(FLOW)/eco_rounds.sh $(OPENROAD))
	$(call hold_buffers,eco,$(BUILD)/route.odb)

# Power recovery on the scan flops, on the repaired database
$(BUILD)/flops.hash: $(BUILD)/eco.odb FORCE
	$(call stamp,$< $(FLOW)/single_corner.tcl $(FLOW)/common.tcl $(FLOW)/report.tcl $(FLOW)/flops.tcl $(FLOW)/flops.sh $(FUNC_SDC) $(SHIFT_SDC),$(COMMON) FINAL_RCX_RULES FINAL_MODES FINAL_CORNERS $(filter FLOPS_%,$(.VARIABLES)))

$(BUILD)/flops.odb: $(BUILD)/flops.hash
	$(call run,flops,bash $(FLOW)/flops.sh $(OPENROAD))

# Fill, netlist, DEF and parasitics
$(BUILD)/final.hash: $(BUILD)/flops.odb FORCE
	$(call stamp,$< $(FLOW)/common.tcl $(FLOW)/final.tcl $(FUNC_SDC),$(COMMON) FINAL_FILL_CELLS FINAL_RCX_RULES FINAL_CORNERS)

$(BUILD)/final.odb: $(BUILD)/final.hash
	$(call run,final,$(OPENROAD) $(FLOW)/final.tcl)

$(BUILD)/final.def $(BUILD)/final.v $(foreach corner,$(FINAL_CORNERS),$(BUILD)/final_$(corner).spef): $(BUILD)/final.odb

# GDS, streamed from the DEF with the cells' own layouts
$(BUILD)/gds.hash: $(BUILD)/final.def FORCE
	$(call stamp,$< $(FLOW)/stream_gds.py $(FINAL_LAYER_TECH) $(FINAL_CELL_GDS),FINAL_GDS_EMPTY)

$(BUILD)/final.gds: $(BUILD)/gds.hash
	$(call run,gds,$(KLAYOUT_PYTHON) $(FLOW)/stream_gds.py --def $(BUILD)/final.def --top $(DESIGN) \
	  --tech $(FINAL_LAYER_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(FINAL_CELL_GDS) --allow-empty '$(FINAL_GDS_EMPTY)' --output $@)

# Timing, one session for each mode and corner
$(BUILD)/timing.hash: $(BUILD)/final.odb FORCE
	$(call stamp,$< $(FLOW)/common.tcl $(FLOW)/report.tcl $(FLOW)/final_timing.tcl $(FUNC_SDC) $(SHIFT_SDC),$(COMMON) FINAL_CORNERS FINAL_MODES)

$(BUILD)/reports/timing_%.txt: $(BUILD)/timing.hash
	$(call run,timing_$*,env VIEW=$* $(OPENROAD) $(FLOW)/final_timing.tcl)

# Hand-off views, one session for each corner
$(BUILD)/handoff.hash: $(BUILD)/final.odb FORCE
	$(call stamp,$< $(FLOW)/common.tcl $(FLOW)/single_corner.tcl $(FLOW)/handoff.tcl $(FLOW)/handoff_sdc.tcl $(FUNC_SDC),$(COMMON) FINAL_CORNERS)

$(HANDOFF)/$(DESIGN)_%.lib: $(BUILD)/handoff.hash
	@mkdir -p $(HANDOFF)
	$(call run,handoff_$*,env CORNER=$* $(OPENROAD) $(FLOW)/handoff.tcl)

$(HANDOFF)/$(DESIGN).lef: $(HANDOFF)/$(DESIGN)_$(firstword $(FINAL_CORNERS)).lib

# Functional constraints for each corner, with numeric port budgets in place
# of budgets against a register's clock pin, which the top can't see in the
# model. The register's arrival differs by corner, so one SDC can't serve both.
$(BUILD)/handoff_func_%.sdc: $(BUILD)/handoff.hash
	$(call run,handoff_sdc_$*,env CORNER=$* $(OPENROAD) $(FLOW)/handoff_sdc.tcl)

$(HANDOFF)/$(DESIGN)_%.sdc: $(BUILD)/handoff_func_%.sdc $(ROOT)/scripts/handoff/numeric_sdc.py
	@mkdir -p $(HANDOFF)
	$(PYTHON_EXE) $(ROOT)/scripts/handoff/numeric_sdc.py --sdc $< --arrivals $(BUILD)/handoff_arrival_$*.txt --output $@

$(HANDOFF)/$(DESIGN).v: $(BUILD)/final.v
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(DESIGN)_%.spef: $(BUILD)/final_%.spef
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(DESIGN).gds: $(BUILD)/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

# Checks of the hand-off set: the SDC in a fresh OpenSTA session, the abstract's pins
handoff_check: $(HANDOFF_FILES)
	$(PYTHON_EXE) $(ROOT)/tests/handoff/check_sdc.py --handoff $(HANDOFF) --design $(DESIGN) --corner slow \
	  --liberty $(SLOW_LIBS) $(MACRO_LIBS) --threads $(THREADS) --log $(BUILD)/logs/handoff_check_sdc_slow.log
	$(PYTHON_EXE) $(ROOT)/tests/handoff/check_sdc.py --handoff $(HANDOFF) --design $(DESIGN) --corner fast \
	  --liberty $(FAST_LIBS) $(MACRO_LIBS) --threads $(THREADS) --log $(BUILD)/logs/handoff_check_sdc_fast.log
	$(PYTHON_EXE) $(ROOT)/tests/handoff/check_lef.py $(HANDOFF)/$(DESIGN).lef \
	  --strap-width $(PDN_M9_WIDTH) --strap-pitch $(PDN_M9_PITCH) \
	  --vertical-layer $(FLOORPLAN_PIN_LAYER_VERTICAL) --horizontal-layer $(FLOORPLAN_PIN_LAYER_HORIZONTAL)

# Pictures
$(BUILD)/images/final.png: $(BUILD)/final.gds $(FLOW)/layout_image.py
	@mkdir -p $(dir $@)
	$(KLAYOUT_PYTHON) $(FLOW)/layout_image.py layout --input $< --top $(DESIGN) --width $(FINAL_IMAGE_WIDTH) --output $@

$(BUILD)/images/congestion.png: $(BUILD)/grt.odb $(FLOW)/layout_image.py
	@mkdir -p $(dir $@)
	$(KLAYOUT_PYTHON) $(FLOW)/layout_image.py congestion --input $(BUILD)/reports/grt_congestion_first.csv \
	  --width $(FINAL_IMAGE_WIDTH) --output $@
