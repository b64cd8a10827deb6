# Thread count for every tool run, pinned so that runs repeat exactly
THREADS ?= 8

BUILD := build

.PHONY: all ci model bench synth place route signoff clean

all: place

include tools/tools.mk
-include tools/top.mk
-include tools/sim.mk
-include tools/checks.mk
-include flow/ci.mk
-include flow/bus_plan.mk
-include flow/hold_paths.mk
-include flow/port_budgets.mk
-include flow/handoff.mk
-include flow/spares.mk
-include flow/pins.mk
-include flow/sram_clocks.mk
-include flow/power/power.mk
-include flow/pictures.mk
-include flow/flow.mk
-include model/model.mk
-include tb/tb.mk

clean:
	rm -rf $(BUILD)/*

# PICTURES FOR THE README
# The committed pictures are made by this target from the newest layout of each level.
DOC_LEF = $(FLOW_HOME)/platforms/asap7/lef
DOC_CELL_LEFS = $(DOC_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(DOC_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
doc_layout = $(firstword $(wildcard $(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/place/$(1).def))

.PHONY: doc-images
doc-images:
	LEF_FILES="$(DOC_CELL_LEFS) $(DOC_LEF)/fakeram_256x64.lef" DEF_FILE=$(call doc_layout,l1_bank) \
	IMAGE_FILE=doc/images/l1_bank.png RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash -threads $(THREADS) flow/doc_image.tcl
	LEF_FILES="$(DOC_CELL_LEFS) $(DOC_LEF)/fakeregfile_64x64.lef $(BUILD)/l1_bank/views/l1_bank.lef" \
	DEF_FILE=$(call doc_layout,espoo_tex) IMAGE_FILE=doc/images/espoo_tex.png RESOLUTION=0.22 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash -threads $(THREADS) flow/doc_image.tcl

# SIGN-OFF
# Both levels are rebuilt from their sources to GDS, the sign-off command runs on each, the bank first because the
# top's run reads the bank's, and then the project's own checks, the spare-cell, pin and SRAM clock checks among
# them. Each step runs even when an earlier one failed, so that one pass shows every failure, and the target fails
# at the end.
SIGNOFF_STEPS = signoff-l1_bank signoff-espoo_tex checks check-spares-l1_bank check-spares-espoo_tex \
  check-pins-espoo_tex check-pins-l1_bank check-sram-clocks-l1_bank check-sram-clocks-espoo_tex \
  check-sram-clocks-selftest

signoff:
	@status=0; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { echo "make signoff: $$step failed"; status=1; }; \
	done; \
	exit $$status

# HAND-OFF VIEWS
# GDS, LEF, Liberty for each corner, netlist, SPEF, DEF, the SDC of each mode and the spare-cell list of both
# levels, with a manifest, under build/handoff/LEVEL. On a frozen build folder, add HANDOFF_FROM_VIEWS=1 (see
# flow/handoff.mk).
.PHONY: handoff
handoff: handoff-l1_bank handoff-espoo_tex
