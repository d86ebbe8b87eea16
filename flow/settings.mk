# Settings of the kiska_irc flow, by stage

# Design
DESIGN := kiska_irc
LANES ?= 2
RTL_FILES ?= $(sort $(wildcard $(ROOT)/rtl/*.sv))
FUNC_SDC ?= $(ROOT)/constraints/kiska_irc_func.sdc
SHIFT_SDC ?= $(ROOT)/constraints/kiska_irc_shift.sdc
# Thread count of every OpenROAD stage, pinned so that a build repeats
# exactly. 14 of the machine's 15 cores: a build runs alone, and detailed
# routing, the longest stage, scales with threads (8 threads took 8,100 s
# in build rel13 on a 2.0 GHz host).
THREADS := 14

# Platform
PLATFORM_DIR := /opt/orfs/flow/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACROS := fakeram7_64x256 fakeram_256x128
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
cell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(call cell_libs,$(vt),SS))
FAST_LIBS := $(foreach vt,LVT RVT SLVT,$(call cell_libs,$(vt),FF))
RC_TCL := $(PLATFORM_DIR)/setRC.tcl
TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Cells no stage may use: the platform's thin cells, scan and clock-gate
# cells (kept for scan stitching and the RTL's own gates), and every flop
# without a scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*

# Synthesis
SYNTH_VT := LVT RVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VT),$(call cell_libs,$(vt),SS))
SYNTH_FLOP_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(SYNTH_VT))_SS_nldm_220123.lib
SYNTH_PERIOD_PS := 889
SYNTH_ABC_SCRIPT := /opt/orfs/flow/scripts/abc_speed.script
SYNTH_CARRY_MAP := /opt/orfs/flow/platforms/common/lcu_kogge_stone.v
SYNTH_DRIVER := BUFx2_ASAP7_75t_L
SYNTH_LOAD_FF := 3.9
SYNTH_TIE_HIGH := TIEHIx1_ASAP7_75t_L H
SYNTH_TIE_LOW := TIELOx1_ASAP7_75t_L L
SYNTH_BUFFER := BUFx2_ASAP7_75t_L A Y

# Floorplan
FLOORPLAN_UTILIZATION := 0.50
# Core outline frozen with the RTL (width and height, um), from the
# synthesized areas at 50% utilization and 4:1 of the frozen RTL
FLOORPLAN_FROZEN_CORE := 380.592 95.310
FLOORPLAN_MIN_CORE_HEIGHT := 88.0
FLOORPLAN_CORE_MARGIN := 2.16
FLOORPLAN_HALO := 2.0
FLOORPLAN_CHANNEL_INGRESS := 14.0
FLOORPLAN_CHANNEL_COVARIANCE := 10.0
FLOORPLAN_DENSITY_REGISTER_FILE := 0.45
FLOORPLAN_DENSITY_OTHER := 0.60
FLOORPLAN_PIN_LAYER_VERTICAL := M7
FLOORPLAN_PIN_LAYER_HORIZONTAL := M6
FLOORPLAN_TAP_CELL := TAPCELL_ASAP7_75t_R
FLOORPLAN_TAP_DISTANCE := 25
FLOORPLAN_MACRO_GRID := 0.048

# Region membership: instance name patterns, west to east
FLOORPLAN_REGION_CONTROL := u_ahb_regs/* u_scheduler/*
FLOORPLAN_REGION_INGRESS := u_ingress/* u_outer_product/*
FLOORPLAN_REGION_REGISTER_FILE := u_solver/u_register_file/* u_solver/g_lane* u_egress/*
FLOORPLAN_REGION_COVARIANCE := u_store/* u_solver/*

# Power grid
PDN_RAIL_WIDTH := 0.018
PDN_M5_WIDTH := 0.12
PDN_M5_SPACING := 0.072
PDN_M5_PITCH := 5.4
PDN_M5_OFFSET := 0.300
PDN_M6_WIDTH := 0.288
PDN_M6_SPACING := 0.096
PDN_M6_PITCH := 5.4
PDN_M6_OFFSET := 0.513
PDN_M7_WIDTH := 0.16
PDN_M7_SPACING := 0.096
PDN_M7_PITCH := 5.4
PDN_M7_OFFSET := 0.300
# M8 and M9 straps at the kit's widest, 2 um, on the centres of the 1.6 um
# straps before them. At 1.6 um the covariance strip dropped 3.12% on VDD
# (sign-off run whole_e), against 3%.
PDN_M8_WIDTH := 2.0
PDN_M8_SPACING := 3.4
PDN_M8_PITCH := 21.6
PDN_M8_OFFSET := 2.749
PDN_M9_WIDTH := 2.0
PDN_M9_SPACING := 8.8
PDN_M9_PITCH := 21.6
PDN_M9_OFFSET := 4.0
PDN_UPPER_CUT_PITCH := 0.078 0.078
PDN_M8_M9_CUT_PITCH := 0.114 0.114
PDN_M8_RESISTANCE := 8.4e-3
PDN_M9_RESISTANCE := 8.9e-3

# Placement
PLACE_DENSITY := 0.60
PLACE_PADDING_REGISTER_FILE := 1
PLACE_SLVT := 0
PLACE_CLOCK_WIRE_LAYER := M5
# Port buffers: the cells, the ports that take none (the clocks are the
# tree's), and how far from its pin a port's buffer may stand (um). The
# residual stream's pins stand close on the north edge, so legalization
# stacks their buffers up to 22 um deep.
PLACE_INPUT_BUFFER := BUFx2_ASAP7_75t_R
PLACE_OUTPUT_BUFFER := BUFx2_ASAP7_75t_R
PLACE_INPUT_BUFFER_SKIP := clk hclk
PLACE_PORT_BUFFER_DISTANCE := 30
# Hold repair after the tree puts its buffers between a port and the port's
# own buffer, up to 31 um from the pin where the buffers stand deep
PLACE_PORT_BUFFER_DISTANCE_REPAIRED := 60
# Slew and capacitance repair margins, percent of the limits
PLACE_SLEW_MARGIN := 20
PLACE_CAP_MARGIN := 10
# Setup repair before the tree: margin (ps) and the share of cells that it may add as buffers
PLACE_SETUP_MARGIN_PS := 20
PLACE_MAX_BUFFER_PERCENT := 10
# Scan enable tree, leaves first: buffer, tile width and height (um), loads
PLACE_SCAN_ENABLE_TREE := BUFx4f_ASAP7_75t_R 12 12 24 BUFx8_ASAP7_75t_R 48 48 16 BUFx12f_ASAP7_75t_R 200 100 16

# Floorplan check of the placed design
CHECK_UTILIZATION_MAX := 0.60
CHECK_DENSITY_TOLERANCE := 0.05
