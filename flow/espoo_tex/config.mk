TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export PLATFORM = asap7
export DESIGN_NAME = espoo_tex
export DESIGN_NICKNAME = espoo_tex
export SKIP_REPORT_METRICS = 1

# LIBRARIES
# Synthesis maps to RVT and LVT. SLVT is there for repair only, and its share is checked at sign-off.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# The bank is placed from its abstract: one LEF for all four copies and the timing view of the slow corner.
export L1_BANK_VIEWS ?= $(TOP_DIR)/../../build/l1_bank/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(L1_BANK_VIEWS)/l1_bank.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(L1_BANK_VIEWS)/l1_bank_SS.lib

# Every flop is a scan flop once the floorplan is made, so no plain flop or latch may come back in repair. The
# platform's weak cells (*xp*) stay out, but for its delay cells HB1xp67 to HB4xp67, which hold repair needs:
# with BUFx2 alone it took 7,200 buffers, most of them on the return buses.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* O*xp*_ASAP7* N*xp*_ASAP7* INVxp*_ASAP7* \
  MAJIxp*_ASAP7* X*xp*_ASAP7* HAxp*_ASAP7* FILLERxp*_ASAP7* SDF* ICG* DFF* DHL* DLL*

# FLOORPLAN
# Die, core, macro places and pad lattice come from the floorplan script, which writes FLOORPLAN_NUMBERS.
export FLOORPLAN_NUMBERS
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACE_HALO = 1.08 0.54
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export POST_FLOORPLAN_TCL = $(TOP_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(TOP_DIR)/check_macros.tcl
export TAPCELL_TCL = $(TOP_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)/../l1_bank/check_supply.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(TOP_DIR)/pins.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
# Release 1.5 places on the placer's seed 2. On the default seed the same netlist kept 50.6 ps of skew at SS,
# 27.7 ps at the port registers and 5.8 ps of hold at FF, against 42.3, 20.9 and 10.0 on seed 2 (run power1).
export GLOBAL_PLACEMENT_ARGS = -random_seed 2
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/global_place.tcl
export POST_RESIZE_TCL = $(TOP_DIR)/repair_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/report_place.tcl
