# The placed database is built from config.mk alone, so these settings of the later stages never redo it.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CORNERS
# From the clock tree on, repair sees SS and FF together, each with the bank's timing view of its own corner.
# The ROB SRAM has a typical view only, used at both, and the constraints derate it.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
  $(L1_BANK_VIEWS)/l1_bank_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
  $(L1_BANK_VIEWS)/l1_bank_FF.lib

# CLOCK TREE
# cts.tcl builds the trunk from the clk pin to the taps and adds the tap nets and the gated nets to the builder's
# list. Skew is bounded so that the builder spends none on data paths.
export PRE_CTS_TCL = $(TOP_DIR)/cts.tcl
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl
export CTS_ARGS = -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 20 -max_slew 50
export SKIP_CTS_REPAIR_TIMING = 1

# CLOCK PLAN
# Branches that the balance rounds aim before or after the others, in ps. The west spine region launches the fill
# bus into the west pair, whose top side used 514.2 of its 545 ps with the region 20 ps early in release 1.2;
# 10 ps early leaves it about 20 ps and keeps the region's port registers further from their 30 ps limit.
export CLOCK_OFFSETS = spine_west:-10

# REPAIR
# With the stations in their fences their gated trees no longer reach along the strip, which had put the scan
# paths between them 17 ps further from hold on the extracted routes than on the global routes. Hold is repaired
# with 10 ps in hand, as in the bank. Setup is repaired up to 40 ps: with 5 ps the worst path after routing moved
# from +25.0 to +55.4 ps with the placer's seed, with 40 ps it stayed within 7.2 ps over the seed and a 0.5%
# change of density (trials B8 and C1 of the clock plan record).
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = 10

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/global_route.tcl

# DETAILED ROUTE
# route_clock.tcl, the hook after detailed routing, delays the clock branches named here towards the mean
# register arrival on the extracted routes, and repairs hold there where it falls below the margin. Detailed
# routing takes up to 20 ps from both spine regions against the banks and the blocks. Aimed at the latest branch
# instead, with the banks and blocks included, the single delay step of 22 ps at SS and 12 ps at FF left the
# banks 6 ps late at SS and 10 ps early at FF, and skew rose from 57.9 to 65.5 ps (trial C2 of the clock plan
# record). The west spine keeps its offset of the clock plan.
export PRE_DETAIL_ROUTE_TCL = $(TOP_DIR)/detail_route.tcl
export ROUTE_BALANCE_BRANCHES = spine_east spine_west:-10
export ROUTE_BALANCE_TOWARDS = mean
export ROUTE_HOLD_MARGIN = 5
# Setup at global route is judged before detailed routing. With the clock evened out on the full route, routing
# took the worst path from -16.0 to +47.0 ps (trial B3 of the clock plan record).
export GRT_SETUP_LIMIT = -25

# FILL
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R \
  DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R
export POST_FILLCELL_TCL = $(TOP_DIR)/fill.tcl

# FINAL
# The banks' routed GDS goes into the merge. The ROB SRAMs have no layout.
export ADDITIONAL_GDS = $(L1_BANK_GDS)
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(TOP_DIR)/final_report.tcl
