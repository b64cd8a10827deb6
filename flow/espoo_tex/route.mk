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

# REPAIR
# With the stations in their fences their gated trees no longer reach along the strip, which had put the scan
# paths between them 17 ps further from hold on the extracted routes than on the global routes. Hold is repaired
# with 10 ps in hand, as in the bank.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/global_route.tcl

# DETAILED ROUTE
# route_clock.tcl, the hook after detailed routing, delays the clock branches named here towards the mean
# register arrival on the extracted routes, and repairs hold there where it falls below the margin.
# Detailed routing takes about 20 ps from both spine regions against the banks and the blocks. The east
# region holds only the east pair's request and return stations, and the return station's capture needs that
# time back. The west region is aimed 20 ps before the mean: its fill station launches the fill bus into the
# west pair, whose top side meets its budget only with the region early, and its return station's registers
# are port registers of the banks, which must stay within 30 ps of the mean. Left alone, detailed routing
# took it to 38 ps before the mean in one run.
export PRE_DETAIL_ROUTE_TCL = $(TOP_DIR)/detail_route.tcl
export ROUTE_BALANCE_BRANCHES = spine_east spine_west:-20
export ROUTE_HOLD_MARGIN = 5
export GRT_SETUP_LIMIT = -10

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
