BANK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export PLATFORM = asap7
export DESIGN_NAME = l1_bank
export SKIP_REPORT_METRICS = 1

# LIBRARIES
# Synthesis maps to RVT and LVT. SLVT is for repair only, and the placement summary gives its share of the cells.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The platform assigns its own list after this file, so the list is kept by override. Every flop is a scan flop
# once the floorplan is made, so no plain flop or latch may come back in repair.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*

# FLOORPLAN
# The netlist goes to placement as synthesized. A repair at the floorplan, on wire-load models, would swap most
# cells to a faster threshold voltage.
export REMOVE_ABC_BUFFERS = 1
export DIE_AREA := $(shell python3 $(BANK_DIR)/../floorplan_l1_bank.py)
export CORE_AREA := $(shell python3 $(BANK_DIR)/../floorplan_l1_bank.py --core)

# Room between a facing pair of SRAMs for their two slices' registers and hold buffers. At 20 um the channels
# stayed nine tenths empty and the placer filled them with tag flops whose nets all crossed below the inner SRAMs.
export SRAM_CHANNEL = 10.0
export MACRO_PLACE_HALO = 2.0 1.08
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 1.08

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

export POST_FLOORPLAN_TCL = $(BANK_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(BANK_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(BANK_DIR)/check_macros.tcl
export POST_TAPCELL_TCL = $(BANK_DIR)/check_constraints.tcl
export PDN_TCL = $(BANK_DIR)/pdn.tcl
export POST_PDN_TCL = $(BANK_DIR)/check_supply.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(BANK_DIR)/pins.tcl
export BANK_PIN_TABLE = $(BANK_DIR)/pins.csv
export PLACE_PINS_ARGS = -exclude left:* -exclude right:* -exclude top:*
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(BANK_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(BANK_DIR)/report_place.tcl
