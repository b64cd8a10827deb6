# ECO 2: STATUS.SATURATED AS A METAL-ONLY CHANGE (RELEASE 1.4)
# The frozen design of release 1.3 (rtl/, tb/, model/) is not edited. The change stands as patches in eco/,
# applied to a copy under $(ECO2)/src, whose design file names the patched files.
ECO2 = $(BUILD)/espoo_tex_eco2
ECO2_SRC = $(ECO2)/src
ECO2_PATCHES = $(sort $(wildcard eco/eco2_*.patch))
ECO2_DESIGN = $(ECO2_SRC)/design.json

include flow/espoo_tex_eco2/eco.mk

.PHONY: eco2-src
eco2-src: $(ECO2_DESIGN)

$(ECO2_SRC)/inputs.sha: FORCE
	$(call content_stamp,find rtl tb model -type f | sort | xargs sha256sum; \
	  sha256sum design.json flow/eco_design.py $(ECO2_PATCHES))

# Each patch must apply exactly, with no fuzz.
$(ECO2_DESIGN): $(ECO2_SRC)/inputs.sha
	rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/model
	cp -r rtl tb model $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 -F0 --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || exit 1; \
	done
	python3 flow/eco_design.py design.json $(ECO2_SRC) $@

# ECO 2 IN CI
# Lock, sources, bench and the planted faults of the patch's logic, on the patched copy.
.PHONY: ci-sources-espoo_tex_eco2
ci-sources-espoo_tex_eco2: eco2-src
	signoff run signoff/espoo_tex_eco2.toml --only lock,design,bench --out $(CI_OUT)/espoo_tex_eco2 -j $(THREADS)

# TAPS
# Every start net that the patch reads must carry the signal that the tap table gives it, in its polarity, on
# release 1.3's final netlist. The full list of candidates goes beside it.
ECO2_TAP_LIBS = $(foreach group,AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 \
  SIMPLE_RVT_SS_nldm_211120,$(ASAP7_LIB)/asap7sc7p5t_$(group).lib.gz) $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

$(ECO2)/taps/taps.csv: $(BUILD)/espoo_tex/final/espoo_tex.def flow/espoo_tex_eco2/taps.py $(ECO2_TAPS)
	mkdir -p $(@D)
	python3 flow/espoo_tex_eco2/taps.py --netlist $(BUILD)/espoo_tex/final/espoo_tex.v --liberty $(ECO2_TAP_LIBS) \
	  --port 'ahb_hrdata[2]' --expect $(ECO2_TAPS) --out $@.new > $(@D)/taps.txt || { cat $(@D)/taps.txt; exit 1; }
	mv $@.new $@

# SPARES ON THE ECO'S LAYOUT
# The spare check reads the used spares from the committed table. Without one of its rows the check must fail:
# that spare's inputs are off their tie and its output drives a net.
.PHONY: check-spares-espoo_tex_eco2 check-spares-eco2-selftest
check-spares-espoo_tex_eco2:
	@mkdir -p $(SPARES_OUT)
	@python3 -B flow/checks/spares.py --level espoo_tex --def $(ECO2)/final/espoo_tex.def \
	  --plan $(BUILD)/espoo_tex/place/spares_plan.csv --lef $(SPARES_LEFS_espoo_tex) \
	  --list $(SPARES_OUT)/espoo_tex_eco2_spares.csv --beside $(SPARES_BESIDE) --used $(ECO2_SPARES) \
	  > $(SPARES_OUT)/espoo_tex_eco2.txt 2>&1; status=$$?; cat $(SPARES_OUT)/espoo_tex_eco2.txt; test $$status -eq 0

check-spares-eco2-selftest:
	@mkdir -p $(SPARES_SELFTEST)
	@grep -v '^hrdata2,' $(ECO2_SPARES) > $(SPARES_SELFTEST)/eco2_spares_short.csv
	@python3 -B flow/checks/spares.py --level espoo_tex --def $(ECO2)/final/espoo_tex.def \
	  --plan $(BUILD)/espoo_tex/place/spares_plan.csv --lef $(SPARES_LEFS_espoo_tex) \
	  --list $(SPARES_SELFTEST)/eco2_spares_short_list.csv --beside $(SPARES_BESIDE) \
	  --used $(SPARES_SELFTEST)/eco2_spares_short.csv > $(SPARES_SELFTEST)/eco2_spares_short.log 2>&1; \
	$(call spares_expect_failure,$(SPARES_SELFTEST)/eco2_spares_short.log,FAIL spares/open)

# ECO 2 SIGN-OFF
# The ECO's level is signed off on its own configuration, after release 1.3's two levels.
.PHONY: signoff-espoo_tex_eco2 checks-eco2 check-pins-espoo_tex_eco2
signoff-espoo_tex_eco2: eco2
	signoff run signoff/espoo_tex_eco2.toml -j $(SIGNOFF_JOBS)

# The project's checks run again on the ECO's top, with the bank, in a folder of their own: the SLVT share, the
# scan shift through all chains, the reset X checks on the patched RTL and on the netlists, flat timing in both
# modes at SS and FF, the clock report of the top by region, and the pins against the pin table.
ECO2_CHECKS = CHECKS_OUT=$(BUILD)/checks_eco2 \
  CHECKS_SLVT_NETLISTS="$(BUILD)/l1_bank/final/l1_bank.v $(ECO2)/final/espoo_tex.v" \
  CHECKS_SHIFT_espoo_tex="$(ECO2)/final/espoo_tex.v $(BUILD)/l1_bank/final/l1_bank.v" \
  CHECKS_XPROP_NETLISTS="$(ECO2)/final/espoo_tex.v $(BUILD)/l1_bank/final/l1_bank.v" \
  CHECKS_RTL="$(ECO2_RTL)" CHECKS_FINAL_espoo_tex=$(ECO2)/final/espoo_tex.v \
  CHECKS_SPEF_espoo_tex=$(ECO2_RESULTS)/6_final.spef checks_tree_def=$(ECO2)/final/espoo_tex.def

checks-eco2: eco2
	$(MAKE) --no-print-directory $(ECO2_CHECKS) check-slvt check-shift-espoo_tex check-xprop check-xprop-netlist \
	  check-flat-timing check-clocks-espoo_tex-SS check-clocks-espoo_tex-FF

check-pins-espoo_tex_eco2:
	@mkdir -p $(PINS_OUT)
	@$(call pins_check,$(ECO2)/final/espoo_tex.def,$(PIN_PLAN)) > $(PINS_OUT)/espoo_tex_eco2.txt 2>&1; \
	  status=$$?; cat $(PINS_OUT)/espoo_tex_eco2.txt; test $$status -eq 0

# ECO 2 HAND-OFF
# The ECO's top under $(HANDOFF_DIR)/espoo_tex_eco2, with the same files and manifest as release 1.3's top, and
# its spare list from the spare check with the used table.
.PHONY: handoff-espoo_tex_eco2
handoff-espoo_tex_eco2: $(if $(HANDOFF_FROM_VIEWS),,views-eco2) \
  $(foreach mode,$(HANDOFF_MODES),flow/constraints/espoo_tex_$(mode).sdc) flow/handoff_manifest.py
	@test -f $(ECO2)/views/views.done || { echo "no views of espoo_tex_eco2 in $(BUILD)"; exit 1; }
	@if [ $(ECO2)/final/espoo_tex.def -nt $(ECO2)/views/views.done ]; then \
	  echo "the views of espoo_tex_eco2 in $(BUILD) are older than its final layout"; exit 1; fi
	rm -rf $(HANDOFF_DIR)/espoo_tex_eco2 && mkdir -p $(HANDOFF_DIR)/espoo_tex_eco2
	$(foreach pair,$(call handoff_sources,espoo_tex), \
	  cp $(ECO2)/$(word 2,$(subst :, ,$(pair))) $(HANDOFF_DIR)/espoo_tex_eco2/$(word 1,$(subst :, ,$(pair))) &&) true
	$(foreach mode,$(HANDOFF_MODES),cp flow/constraints/espoo_tex_$(mode).sdc $(HANDOFF_DIR)/espoo_tex_eco2/ &&) true
	python3 -B flow/checks/spares.py --level espoo_tex --def $(ECO2)/final/espoo_tex.def \
	  --plan $(BUILD)/espoo_tex/place/spares_plan.csv --lef $(SPARES_LEFS_espoo_tex) \
	  --list $(HANDOFF_DIR)/espoo_tex_eco2/espoo_tex_spares.csv --beside $(SPARES_BESIDE) --used $(ECO2_SPARES) \
	  > $(ECO2)/final/espoo_tex_spares.txt 2>&1 || { cat $(ECO2)/final/espoo_tex_spares.txt; exit 1; }
	cp $(ECO2_SPARES) $(HANDOFF_DIR)/espoo_tex_eco2/espoo_tex_spares_used.csv
	python3 -B flow/handoff_manifest.py $(HANDOFF_DIR)/espoo_tex_eco2 --design espoo_tex --layouts $(ECO2) \
	  --abstract-only $(HANDOFF_ABSTRACT_espoo_tex) $(HANDOFF_MACROS_espoo_tex) \
	  --note "release 1.4: STATUS.saturated as a metal-only ECO from the spares of release 1.3's top, with release 1.3's l1_bank" \
	  --note "one SPEF serves SS, TT and FF: the kit has a single set of extraction rules" \
	  $(if $(HANDOFF_RUN),--note "layouts of $(HANDOFF_RUN)")
