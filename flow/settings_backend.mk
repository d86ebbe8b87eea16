# Settings of the kiska_irc back end, by stage

# Clock tree
CTS_BUFFERS := BUFx12f_ASAP7_75t_L
CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
# Leaf buffer, and the slew at SS above which a leaf takes the tree's buffer
CTS_SINK_BUFFER :=
CTS_SINK_SLEW_PS := 45
# Leaf clusters: at most 20 sinks within 25 um. With the tool's defaults a
# leaf of run runC drove 16 store flops at 92 ps of slew at TT (limit 60).
CTS_CLUSTER_SIZE := 20
CTS_CLUSTER_DIAMETER := 25
CTS_BALANCE_LEVELS := 0
CTS_NDR := root_only
# After the tree: leaves whose input runs this much behind the median get a
# branch buffer of their own, and gated registers this much ahead of the
# clock's mean get a buffer ahead of their gate (ps, at SS)
CTS_LATE_LEAF_PS := 10
CTS_EARLY_GATE_PS := 10
CTS_ENTRY_BUFFER := BUFx12f_ASAP7_75t_L
CTS_REPAIR_SETUP := 1
CTS_SETUP_MARGIN_PS := 10
CTS_HOLD_MARGIN_PS := 20
# Scan inputs get their own hold margin. On release 1.0's routed database
# (run runG), scan inputs whose placement-estimate hold slack at FF was under
# 30 ps read at most 10.7 ps worse once extracted (4,117 pins, 8.5 ps at the
# 0.1 percentile), so a 12 ps margin leaves them met at sign-off.
CTS_SCAN_HOLD_MARGIN_PS := 12
CTS_MAX_BUFFER_PERCENT := 30
# SRAM clocks: each SRAM's clock taps the register tree at the lowest branch
# where the SRAM leads its launching registers' mean by 55 ps at FF, at most
# 5 levels above the leaves, through a small buffer on the branch and a large
# one beside the macro. The FF hold sum into an SRAM is 55 ps of derated
# hold, 8 ps of uncertainty and the 20 ps repair margin, less about 20 ps of
# minimum clock-to-output and wire and plus a few ps of common path lost on
# the higher tap, so a 55 ps lead leaves hold buffers only on the earliest
# launches.
CTS_SRAM_BUFFER := BUFx12f_ASAP7_75t_L
# The tap on the branch is small, to keep its load off the register tree
CTS_SRAM_TAP_BUFFER := BUFx4f_ASAP7_75t_L
CTS_SRAM_LEAD_PS := 55
CTS_SRAM_MAX_LEVEL := 5
# A tap still short of this lead at FF at its top level takes the larger cell
# (0: off)
CTS_SRAM_SHORT_LEAD_PS := 0
CTS_SRAM_SHORT_BUFFER := BUFx12f_ASAP7_75t_L

# Global routing: signals and clocks on M2 to M7, M1 for pin access only,
# and M8 and M9 left to the power grid
GRT_SIGNAL_LAYERS := M2-M7
GRT_CLOCK_LAYERS := M4-M7
GRT_ADJUSTMENT := M2 0.50 M3 0.30 M4 0.20 M5 0.15 M6 0.15 M7 0.15
GRT_CONGESTION_ITERATIONS := 100
GRT_ANTENNA_ITERATIONS := 5
GRT_ANTENNA_MARGIN := 30
GRT_REPAIR_SETUP := 1
# Repair against the routes may take SLVT cells, within the specification's
# 25% share: the tree's leaf wires cost a lane's sums 26 ps at global route
# with RVT and LVT alone (closing run at commit 199720e)
GRT_SLVT := 1
GRT_SETUP_MARGIN_PS := 10
# Power recovery at global routing, in percent of the paths with slack (0: off)
GRT_RECOVER_POWER_PCT := 0
GRT_HOLD_MARGIN_PS := 20
GRT_SCAN_HOLD_MARGIN_PS := 12
GRT_MAX_BUFFER_PERCENT := 30
GRT_WNS_LIMIT_PS := -100
# Slew and capacitance repair margins, percent of the limits
GRT_SLEW_MARGIN := 20
GRT_CAP_MARGIN := 10
# Register tree balance on the global routes (flow/grt_balance.tcl). Run
# dev_i, on run runH's tree: clk spread at global route 100.1 -> 55.1 ps at
# SS and 95.7 -> 47.6 ps at FF, mean 414.2 -> 405.6 ps at SS, 20 nets split
GRT_BALANCE := 1
GRT_BALANCE_LATE_PS := 20
GRT_BALANCE_EXCESS_PS := 8
GRT_BALANCE_PASSES := 2
# Judge each pass on a fresh route of the whole design (1), or on the
# incremental routes of the pass before (0, as releases 1.1 and 1.2 were built)
GRT_BALANCE_FRESH := 0

# Detailed routing
DRT_END_ITERATION := 64

# Timing ECO on the routed database: sizing, threshold and pin swaps for
# setup, buffers for hold, then the touched nets routed again. On run runC's
# routed database (run ecoC) it took setup at SS from -34.4 to +5.4 ps and
# hold at FF from -5.0 to +8.1 ps, with 409 nets rerouted to 0 violations.
# Margins of 10 ps cover the 4 ps by which sign-off read that hold worse.
# Setup takes 25 ps: the first rounds of runs rel14 and eco14b read 14.7
# and 21.1 ps better on their estimates of the touched nets than once
# extracted.
ECO_ENABLE := 1
ECO_SLVT := 1
ECO_SETUP_MARGIN_PS := 25
ECO_HOLD_MARGIN_PS := 10
# Scan inputs come to the ECO at 12 ps or more on estimates. Their own 5 ps
# covers the 4 ps by which sign-off read hold worse than this extraction, and
# the common 10 ps would buffer again the links that extraction moved by a
# few ps.
ECO_SCAN_HOLD_MARGIN_PS := 5
# Hold endpoints under this margin in a view of their own (one mode, one
# corner a session, as sign-off times them) get a buffer of their own
ECO_ENDPOINT_HOLD_MARGIN_PS := 3
ECO_ENDPOINT_BUFFER := BUFx2_ASAP7_75t_R
ECO_MAX_BUFFER_PERCENT := 5
# Repair rounds, each judged on the extraction of the round before; in run
# runF one round read +11.1 ps on its estimates and -3.0 ps once extracted
ECO_ROUNDS := 3
# Clock pins over this slew at SS get a leaf buffer of their own. Sign-off's
# limit is 60 ps at TT. On run runF's final database the 7,793 register clock
# pins fell in two groups: 27 pins on 4 leaf nets at 62.9 to 90.1 ps at SS
# (22 of them over 60 ps at TT, up to 84.4), and the rest at most 50.4 ps at SS
# and 42.5 ps at TT
ECO_CLOCK_SLEW_PS := 55
ECO_CLOCK_BUFFER := BUFx12f_ASAP7_75t_L
# Slew and capacitance margins, percent of the limits, on extracted routes
ECO_SLEW_MARGIN := 10
ECO_CAP_MARGIN := 10

# Power recovery on the repaired database: LVT scan flops with setup to
# spare become RVT of the same footprint (flops.tcl). The scan flops draw
# 9.76 mW of 66.87 at TT on the workload in run rel12; RVT's clock-to-output
# at SS is 18 to 23 ps longer. A flop is swapped where its launch paths keep
# FLOPS_LAUNCH_PS and its capture paths FLOPS_CAPTURE_PS at SS, and its
# D and SI pins FLOPS_HOLD_PS of hold in every view; a swapped flop whose
# paths then read under FLOPS_FLOOR_PS at SS is swapped back.
FLOPS_ENABLE := 1
FLOPS_FROM := SDFHx1_ASAP7_75t_L
FLOPS_TO := SDFHx1_ASAP7_75t_R
FLOPS_LAUNCH_PS := 40
FLOPS_CAPTURE_PS := 20
FLOPS_HOLD_PS := 5
FLOPS_FLOOR_PS := 10
# A swapped flop whose output net then has a pin over this slew at SS is
# swapped back: 320 ps (the SS limit that sign-off reads) less the ECO's
# 10% margin. Without it, run rel12c's flops broke the limit on 84 pins of
# the register file's read muxes (349.5 ps at worst).
FLOPS_MAX_SLEW_PS := 288
# After both, while a path at SS reads under this (or under the setup before
# the swap, where that is lower), the swapped flops that load its nets are
# swapped back. In run rel15 the floor alone took setup from +0.1 to -0.1 ps.
FLOPS_SETUP_PS := 2

# Fill, extraction and views
FINAL_FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
FINAL_RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
FINAL_CORNERS := slow fast
FINAL_MODES := func shift
FINAL_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FINAL_LAYER_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
FINAL_GDS_EMPTY := fakeram.*
FINAL_IMAGE_WIDTH := 1600
