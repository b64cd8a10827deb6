# ECO 1: SATURATING EVENT COUNTERS (RELEASE 1.1)
# The frozen design of release 1.0 (rtl/, tb/, model/) is not edited. The change stands as patches in eco/,
# applied to a copy under $(ECO1)/src, whose design file names the patched files.
ECO1 = $(BUILD)/espoo_tex_eco1
ECO1_SRC = $(ECO1)/src
ECO1_PATCHES = $(sort $(wildcard eco/eco1_*.patch))
ECO1_DESIGN = $(ECO1_SRC)/design.json

.PHONY: eco1-src
eco1-src: $(ECO1_DESIGN)

$(ECO1_SRC)/inputs.sha: FORCE
	$(call content_stamp,find rtl tb model -type f | sort | xargs sha256sum; \
	  sha256sum design.json flow/eco_design.py $(ECO1_PATCHES))

# Each patch must apply exactly, with no fuzz.
$(ECO1_DESIGN): $(ECO1_SRC)/inputs.sha
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model
	cp -r rtl tb model $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 -F0 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	python3 flow/eco_design.py design.json $(ECO1_SRC) $@

# ECO 1 SIGN-OFF
# The ECO's level is signed off on its own configuration, after release 1.0's two levels.
.PHONY: signoff-espoo_tex_eco1 checks-eco1
signoff-espoo_tex_eco1: eco1
	signoff run signoff/espoo_tex_eco1.toml -j $(SIGNOFF_JOBS)

# The project's checks run again on the ECO's top, with release 1.0's bank, in a folder of their own: the SLVT
# share, the scan shift through all chains, the reset X checks on the patched RTL and on the netlists, flat
# timing in both modes at SS and FF, and the clock report of the top.
ECO1_CHECKS = CHECKS_OUT=$(BUILD)/checks_eco1 \
  CHECKS_SLVT_NETLISTS="$(BUILD)/l1_bank/final/l1_bank.v $(ECO1)/final/espoo_tex.v" \
  CHECKS_SHIFT_espoo_tex="$(ECO1)/final/espoo_tex.v $(BUILD)/l1_bank/final/l1_bank.v" \
  CHECKS_XPROP_NETLISTS="$(ECO1)/final/espoo_tex.v $(BUILD)/l1_bank/final/l1_bank.v" \
  CHECKS_RTL="$(ECO1_RTL)" CHECKS_FINAL_espoo_tex=$(ECO1)/final/espoo_tex.v \
  CHECKS_SPEF_espoo_tex=$(ECO1_RESULTS)/6_final.spef checks_tree_def=$(ECO1)/final/espoo_tex.def

checks-eco1: eco1
	$(MAKE) --no-print-directory $(ECO1_CHECKS) check-slvt check-shift-espoo_tex check-xprop check-xprop-netlist \
	  check-flat-timing check-clocks-espoo_tex-SS check-clocks-espoo_tex-FF

# ECO 1 IN CI
# Sources, bench and mutants of the patched copy.
.PHONY: ci-sources-espoo_tex_eco1
ci-sources-espoo_tex_eco1: eco1-src
	signoff run signoff/espoo_tex_eco1.toml --only lock,design,bench,mutants --out $(CI_OUT)/espoo_tex_eco1 -j $(THREADS)

# ECO 1 PICTURE
# The new cells and the rerouted nets over the counters' corner of the west block.
.PHONY: picture-eco1
picture-eco1: eco1
	$(PICTURES)/eco_map.py --def $(ECO1)/final/espoo_tex.def --nets $(ECO1)/final/eco1_nets.txt --prefix eco1_ \
	  --lef $(PICTURES_TECH_LEF) $(PICTURES_CELL_LEFS) $(PICTURES_MACRO_LEFS_espoo_tex) --area 10 84 50 118.8 \
	  --title "espoo_tex_eco1 new cells and rerouted nets" --run "$(PICTURES_RUN)" \
	  --out $(PICTURES_OUT)/espoo_tex_eco1.png

# ECO 1 HAND-OFF
# The ECO's top under $(HANDOFF_DIR)/espoo_tex_eco1, with the same files and manifest as the top of release 1.0.
.PHONY: handoff-espoo_tex_eco1
handoff-espoo_tex_eco1: $(if $(HANDOFF_FROM_VIEWS),,views-eco1) \
  $(foreach mode,$(HANDOFF_MODES),flow/constraints/espoo_tex_$(mode).sdc) flow/handoff_manifest.py
	@test -f $(ECO1)/views/views.done || { echo "no views of espoo_tex_eco1 in $(BUILD)"; exit 1; }
	@if [ $(ECO1)/final/espoo_tex.def -nt $(ECO1)/views/views.done ]; then \
	  echo "the views of espoo_tex_eco1 in $(BUILD) are older than its final layout"; exit 1; fi
	rm -rf $(HANDOFF_DIR)/espoo_tex_eco1 && mkdir -p $(HANDOFF_DIR)/espoo_tex_eco1
	$(foreach pair,$(call handoff_sources,espoo_tex), \
	  cp $(ECO1)/$(word 2,$(subst :, ,$(pair))) $(HANDOFF_DIR)/espoo_tex_eco1/$(word 1,$(subst :, ,$(pair))) &&) true
	$(foreach mode,$(HANDOFF_MODES),cp flow/constraints/espoo_tex_$(mode).sdc $(HANDOFF_DIR)/espoo_tex_eco1/ &&) true
	python3 -B flow/handoff_manifest.py $(HANDOFF_DIR)/espoo_tex_eco1 --design espoo_tex --layouts $(ECO1) \
	  --abstract-only $(HANDOFF_ABSTRACT_espoo_tex) $(HANDOFF_MACROS_espoo_tex) \
	  --note "release 1.1: the ECO of the saturating counters on release 1.0's top, with release 1.0's l1_bank" \
	  --note "one SPEF serves SS, TT and FF: the kit has a single set of extraction rules" \
	  $(if $(HANDOFF_RUN),--note "layouts of $(HANDOFF_RUN)")
