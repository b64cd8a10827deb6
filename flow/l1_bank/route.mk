# The placed database is built from config.mk alone, so these settings of the later stages never redo it.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CORNERS
# From the clock tree on, repair sees SS and FF together. The SRAM has a typical view only, used at both, and
# the constraints derate it.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# CLOCK TREE
# LVT buffers from the clock pin at the middle of the south edge. Skew is bounded so that the builder spends none
# on data paths, and every port register stays near the mean arrival.
export PRE_CTS_TCL = $(BANK_DIR)/cts.tcl
export POST_CTS_TCL = $(BANK_DIR)/post_cts.tcl
export CTS_ARGS = -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 20 -max_slew 50
export SKIP_CTS_REPAIR_TIMING = 1

# REPAIR
# The hold margin stays in the bank, because flat timing at the top reads hold inside it 4 to 6 ps worse. Setup
# is repaired to 40 ps, since the inputs have no time outside and their hold buffers otherwise took the input
# registers below the project's 30 ps at SS (three on dsp_tag left +23.3 ps with a margin of 5).
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = 10

# GLOBAL ROUTE
# On the router's default draw, release 1.5's bank with release 1.4's pins kept one gcell edge a track into the
# reserve at the inner corner of SRAM 3 after repair, and a full route after the repair left six. Draw 1 ends
# with none.
export PRE_GLOBAL_ROUTE_TCL = $(BANK_DIR)/route_blockages.tcl
export ROUTE_DRAW = 1
export POST_GLOBAL_ROUTE_TCL = $(BANK_DIR)/global_route.tcl

# DETAILED ROUTE
export PRE_DETAIL_ROUTE_TCL = $(BANK_DIR)/detail_route.tcl
export GRT_SETUP_LIMIT = -10
export POST_DETAIL_ROUTE_TCL = $(BANK_DIR)/route_hold.tcl
export ROUTE_HOLD_MARGIN = 10

# FILL
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R \
  DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R
export POST_FILLCELL_TCL = $(BANK_DIR)/fill.tcl

# FINAL
export POST_FINAL_REPORT_TCL = $(BANK_DIR)/final_report.tcl
