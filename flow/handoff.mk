# HAND-OFF
# The files are copied from each level's views and final layout, so a hand-off never changes a layout. The spare
# list is written by the spare-cell check from the final layout, which must pass.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LEVELS = l1_bank espoo_tex
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift

# With HANDOFF_FROM_VIEWS=1 the views are taken as they stand, without asking make whether the layouts behind
# them are current. Use it on a frozen build folder: the layout rules hash their inputs on every call and would
# rebuild every stage there from the changed flow files.
HANDOFF_FROM_VIEWS ?=

# The run and commit that made the layouts, for the manifest
HANDOFF_RUN ?=

# Each level's files: name in the hand-off, then source under its build folder
handoff_sources = \
  $(1).gds:final/$(1).gds \
  $(1).lef:views/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib:views/$(1)_$(corner).lib) \
  $(1).v:views/$(1).v \
  $(1).spef:views/$(1).spef \
  $(1).def:final/$(1).def

# The SRAMs have no layout in the kit, so their GDS cells are placed without a structure.
HANDOFF_ABSTRACT_l1_bank = fakeram_256x64
HANDOFF_ABSTRACT_espoo_tex = fakeregfile_64x64 fakeram_256x64
HANDOFF_MACROS_l1_bank =
HANDOFF_MACROS_espoo_tex = --macro-gds l1_bank $(L1_BANK_GDS)

.PHONY: $(addprefix handoff-,$(HANDOFF_LEVELS))

# Views taken as they stand must be complete and no older than the final layout they were made from.
$(addprefix handoff-,$(HANDOFF_LEVELS)): handoff-%: $(if $(HANDOFF_FROM_VIEWS),,views-%) \
  $(foreach mode,$(HANDOFF_MODES),flow/constraints/%_$(mode).sdc) flow/handoff_manifest.py
	@test -f $(BUILD)/$*/views/views.done || { echo "no views of $* in $(BUILD)"; exit 1; }
	@if [ $(BUILD)/$*/final/$*.def -nt $(BUILD)/$*/views/views.done ]; then \
	  echo "the views of $* in $(BUILD) are older than its final layout"; exit 1; fi
	rm -rf $(HANDOFF_DIR)/$* && mkdir -p $(HANDOFF_DIR)/$*
	$(foreach pair,$(call handoff_sources,$*), \
	  cp $(BUILD)/$*/$(word 2,$(subst :, ,$(pair))) $(HANDOFF_DIR)/$*/$(word 1,$(subst :, ,$(pair))) &&) true
	$(foreach mode,$(HANDOFF_MODES),cp flow/constraints/$*_$(mode).sdc $(HANDOFF_DIR)/$*/ &&) true
	$(call spares_check,$*,$(BUILD)/$*/final/$*.def,$(BUILD)/$*/place/spares_plan.csv,$(HANDOFF_DIR)/$*/$*_spares.csv) \
	  > $(BUILD)/$*/final/$*_spares.txt 2>&1 || { cat $(BUILD)/$*/final/$*_spares.txt; exit 1; }
	python3 -B flow/handoff_manifest.py $(HANDOFF_DIR)/$* --design $* --layouts $(BUILD) \
	  --abstract-only $(HANDOFF_ABSTRACT_$*) $(HANDOFF_MACROS_$*) \
	  --note "one SPEF serves SS, TT and FF: the kit has a single set of extraction rules" \
	  $(if $(HANDOFF_RUN),--note "layouts of $(HANDOFF_RUN)")

# PIN TABLE
# The pin table of the integration notes, from the committed pin table, and the supply table from the top's DEF.
# HANDOFF_RUN names the run of that DEF for the text.
HANDOFF_PIN_DEF ?= $(BUILD)/espoo_tex/final/espoo_tex.def

.PHONY: pin-table
pin-table:
	@test -n "$(HANDOFF_RUN)" || { echo "pin-table: name the run with HANDOFF_RUN"; exit 1; }
	python3 -B flow/pin_table.py --pins $(PIN_PLAN) --def $(HANDOFF_PIN_DEF) --run "$(HANDOFF_RUN)" \
	  --doc doc/integration.rst
