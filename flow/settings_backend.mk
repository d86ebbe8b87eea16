# Settings of the kiska_irc back end, by stage

# Clock tree
CTS_BUFFERS := BUFx12f_ASAP7_75t_L
CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
CTS_CLUSTER_SIZE :=
CTS_CLUSTER_DIAMETER :=
CTS_BALANCE_LEVELS := 0
CTS_NDR := root_only
CTS_REPAIR_SETUP := 1
CTS_SETUP_MARGIN_PS := 10
CTS_HOLD_MARGIN_PS := 20
CTS_MAX_BUFFER_PERCENT := 30

# Global routing: signals and clocks on M2 to M7, M1 for pin access only,
# and M8 and M9 left to the power grid
GRT_SIGNAL_LAYERS := M2-M7
GRT_CLOCK_LAYERS := M4-M7
GRT_ADJUSTMENT := M2 0.50 M3 0.30 M4 0.20 M5 0.15 M6 0.15 M7 0.15
GRT_CONGESTION_ITERATIONS := 100
GRT_ANTENNA_ITERATIONS := 5
GRT_ANTENNA_MARGIN := 30
GRT_REPAIR_SETUP := 1
GRT_SETUP_MARGIN_PS := 10
GRT_HOLD_MARGIN_PS := 20
GRT_MAX_BUFFER_PERCENT := 30
GRT_WNS_LIMIT_PS := -100

# Detailed routing
DRT_END_ITERATION := 64

# Timing ECO on the routed database
# Off: repair_timing on the routed database of run runC stopped with RSZ-0074
# (a rebuilt net's global route reaches only one pin), with and without
# rebuffering, so the stage passes the routed database on unchanged.
ECO_ENABLE := 0
ECO_SETUP_MARGIN_PS := 5
ECO_HOLD_MARGIN_PS := 5
ECO_MAX_BUFFER_PERCENT := 5

# Fill, extraction and views
FINAL_FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
FINAL_RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
FINAL_CORNERS := slow fast
FINAL_MODES := func shift
FINAL_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FINAL_LAYER_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
FINAL_GDS_EMPTY := fakeram.*
FINAL_IMAGE_WIDTH := 1600
