# PROJECT CHECKS
POPPY ?= poppy
CHECKS_STA ?= sta
CHECKS_OPENROAD ?= openroad
CHECKS_THREADS ?= 4
CHECKS_OUT = $(BUILD)/checks
CHECKS_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHECKS_LIB = $(CHECKS_PLATFORM)/lib/NLDM
CHECKS_LEF = $(CHECKS_PLATFORM)/lef
CHECKS_CASES = tests/cases/checks

.PHONY: checks checks-selftest check-slvt check-slvt-selftest check-shift check-shift-l1_bank check-shift-espoo_tex \
  check-shift-selftest check-xprop check-xprop-netlist check-xprop-selftest check-flat-timing \
  check-flat-timing-estimate check-flat-timing-selftest check-clocks check-clocks-selftest

checks: check-slvt check-shift check-xprop check-xprop-netlist check-flat-timing check-clocks

checks-selftest: check-slvt-selftest check-shift-selftest check-xprop-selftest check-flat-timing-selftest \
  check-clocks-selftest timing-docs-selftest

# The newest file of a level among stages, first match wins: $(call checks_latest,LEVEL,SUFFIX,STAGES)
checks_latest = $(firstword $(foreach stage,$(3),$(wildcard $(BUILD)/$(1)/$(stage)/$(1).$(2))))
CHECKS_NETLIST_STAGES = final route cts place synth
CHECKS_STITCHED_STAGES = final route cts place
CHECKS_TREE_STAGES = final route grt cts

# $(call checks_require,FILES,WHAT) stops the recipe when a file is missing.
checks_require = @test -n "$(strip $(1))" || { echo "FAIL $(2): no input found under $(BUILD)"; exit 1; }; \
  for file in $(1); do test -f $$file || { echo "FAIL $(2): missing $$file"; exit 1; }; done

# $(call checks_part,N,RUN) is the Nth part of a run name such as l1_bank-SS.
checks_part = $(word $(1),$(subst -, ,$(2)))

# $(call checks_expect_failure,LOG,PATTERN) passes when the command before it failed and its log names the fault.
checks_expect_failure = status=$$?; \
  if [ $$status -eq 0 ]; then echo "the bad case passed, see $(1)"; exit 1; fi; \
  grep -q "$(2)" $(1) || { echo "the bad case failed without '$(2)', see $(1)"; exit 1; }; \
  echo "the bad case failed as expected:"; grep -m1 "$(2)" $(1)

# Liberty warning 1212 (timing group from an output port) comes from the kit's own files, and warning 1010 (no
# common period of clk and hclk) from the two asynchronous clocks, whose crossings are bounded by set_max_delay.
# Any other warning or error of the timer means that an input was not taken as given, so the run fails.
checks_timer_clean = if grep -v 'Warning 1212\|STA-1212\|Warning 1010\|STA-1010' $(1) | grep -E '^(Warning|Error|\[WARNING|\[ERROR)'; then \
  echo "FAIL: warnings in $(1)"; exit 1; fi

# LIBRARIES
checks_cell_libs = $(foreach vt,RVT LVT SLVT, \
  $(CHECKS_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECKS_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(CHECKS_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECKS_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(CHECKS_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
CHECKS_MACRO_LIBS = $(CHECKS_LIB)/fakeram_256x64.lib $(CHECKS_LIB)/fakeregfile_64x64.lib
CHECKS_CELL_LEFS = $(CHECKS_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CHECKS_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECKS_BANK_VIEWS = $(BUILD)/l1_bank/views
CHECKS_LEFS_l1_bank = $(CHECKS_CELL_LEFS) $(CHECKS_LEF)/fakeram_256x64.lef
CHECKS_LEFS_espoo_tex = $(CHECKS_CELL_LEFS) $(CHECKS_LEF)/fakeregfile_64x64.lef $(CHECKS_BANK_VIEWS)/l1_bank.lef
checks_libs_l1_bank = $(call checks_cell_libs,$(1)) $(CHECKS_LIB)/fakeram_256x64.lib
checks_libs_espoo_tex = $(call checks_cell_libs,$(1)) $(CHECKS_LIB)/fakeregfile_64x64.lib \
  $(CHECKS_BANK_VIEWS)/l1_bank_$(1).lib

# SLVT SHARE
CHECKS_SLVT_LIMIT = 28
CHECKS_SLVT_NETLISTS = $(call checks_latest,l1_bank,v,$(CHECKS_NETLIST_STAGES)) \
  $(call checks_latest,espoo_tex,v,$(CHECKS_NETLIST_STAGES))

check-slvt:
	$(call checks_require,$(CHECKS_SLVT_NETLISTS),slvt)
	python3 -B flow/checks/slvt_share.py --limit $(CHECKS_SLVT_LIMIT) $(CHECKS_SLVT_NETLISTS)

# The second bad case holds a statement that is no part of a netlist.
check-slvt-selftest:
	@mkdir -p $(CHECKS_OUT)/selftest
	@python3 -B flow/checks/slvt_share.py --limit $(CHECKS_SLVT_LIMIT) $(CHECKS_CASES)/slvt_bank.v \
	  $(CHECKS_CASES)/slvt_top.v > $(CHECKS_OUT)/selftest/slvt.log 2>&1; \
	$(call checks_expect_failure,$(CHECKS_OUT)/selftest/slvt.log,FAIL slvt: share above 28% at l1_bank)
	@python3 -B flow/checks/slvt_share.py --limit $(CHECKS_SLVT_LIMIT) $(CHECKS_CASES)/netlist_bad.v \
	  > $(CHECKS_OUT)/selftest/netlist.log 2>&1; \
	$(call checks_expect_failure,$(CHECKS_OUT)/selftest/netlist.log,FAIL slvt: .* not understood)

# CELL MODELS
# The kit models the RVT cells only. The LVT and SLVT cells have the same function, so the simulator gets copies
# under their names, made here outside the repository.
CHECKS_MODELS = $(CHECKS_PLATFORM)/verilog/stdcell
CHECKS_CELLS = $(CHECKS_OUT)/cells
CHECKS_MACRO_MODELS = tb/models/fakeram_256x64.sv tb/models/fakeregfile_64x64.sv

$(CHECKS_CELLS)/cells.f:
	mkdir -p $(@D)
	for vt in L SL; do \
	  for model in $(CHECKS_MODELS)/asap7sc7p5t_*.v $(CHECKS_MODELS)/empty.v; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	ls $(CHECKS_MODELS)/asap7sc7p5t_*.v $(CHECKS_MODELS)/empty.v $(@D)/*_L.v $(@D)/*_SL.v > $@

# $(call checks_simulate,LOG,TOP,SOURCES) passes on exit status 0 with the bench's PASS line. Timing is off
# (-nospecify) and every register starts unknown.
checks_simulate = $(POPPY) sim -nospecify --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
  $(3) --top $(2) > $(1) 2>&1

checks_passed = status=$$?; tail -n 16 $(1); test $$status -eq 0 && grep -q '^PASS' $(1)

# SCAN SHIFT
CHECKS_SHIFT_l1_bank = $(call checks_latest,l1_bank,v,$(CHECKS_STITCHED_STAGES))
CHECKS_SHIFT_espoo_tex = $(call checks_latest,espoo_tex,v,$(CHECKS_STITCHED_STAGES)) $(CHECKS_SHIFT_l1_bank)
CHECKS_CLOCKS_l1_bank = clk
CHECKS_CLOCKS_espoo_tex = clk hclk

check-shift: check-shift-l1_bank check-shift-espoo_tex

check-shift-l1_bank check-shift-espoo_tex: check-shift-%: $(CHECKS_CELLS)/cells.f
	$(call checks_require,$(CHECKS_SHIFT_$*),shift)
	@mkdir -p $(CHECKS_OUT)/shift/$*
	@python3 -B flow/checks/shift_sim.py $(CHECKS_SHIFT_$*) --top $* --clocks $(CHECKS_CLOCKS_$*) \
	  --bench $(CHECKS_OUT)/shift/$*/shift_tb.sv > $(CHECKS_OUT)/shift/$*/chains.txt; \
	status=$$?; cat $(CHECKS_OUT)/shift/$*/chains.txt; test $$status -eq 0
	@$(call checks_simulate,$(CHECKS_OUT)/shift/$*/sim.log,shift_tb,-f $< $(CHECKS_MACRO_MODELS) \
	  $(CHECKS_SHIFT_$*) $(CHECKS_OUT)/shift/$*/shift_tb.sv); \
	$(call checks_passed,$(CHECKS_OUT)/shift/$*/sim.log)

# The good case has a level inside the top. The broken chain fails in the netlist trace, and the clock gate held
# off in shift fails in the simulation.
check-shift-selftest: $(CHECKS_CELLS)/cells.f
	@mkdir -p $(CHECKS_OUT)/selftest
	python3 -B flow/checks/shift_sim.py $(CHECKS_CASES)/shift_top.v $(CHECKS_CASES)/shift_bank.v --top shift_top \
	  --clocks clk hclk --bench $(CHECKS_OUT)/selftest/shift_good_tb.sv
	@$(call checks_simulate,$(CHECKS_OUT)/selftest/shift_good.log,shift_tb,-f $< $(CHECKS_CASES)/shift_top.v \
	  $(CHECKS_CASES)/shift_bank.v $(CHECKS_OUT)/selftest/shift_good_tb.sv); \
	$(call checks_passed,$(CHECKS_OUT)/selftest/shift_good.log)
	@python3 -B flow/checks/shift_sim.py $(CHECKS_CASES)/shift_broken.v --top shift_bank --clocks clk \
	  --bench $(CHECKS_OUT)/selftest/shift_broken_tb.sv > $(CHECKS_OUT)/selftest/shift_broken.log 2>&1; \
	$(call checks_expect_failure,$(CHECKS_OUT)/selftest/shift_broken.log,FAIL shift: chain from shift_bank)
	python3 -B flow/checks/shift_sim.py $(CHECKS_CASES)/shift_gated.v --top shift_bank --clocks clk \
	  --bench $(CHECKS_OUT)/selftest/shift_gated_tb.sv
	@$(call checks_simulate,$(CHECKS_OUT)/selftest/shift_gated.log,shift_tb,-f $< $(CHECKS_CASES)/shift_gated.v \
	  $(CHECKS_OUT)/selftest/shift_gated_tb.sv); \
	$(call checks_expect_failure,$(CHECKS_OUT)/selftest/shift_gated.log,FAIL shift: 2 chains do not shift)

# RESET X PROPAGATION
CHECKS_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECKS_XPROP_BENCH = tb/espoo_tex_tb_pkg.sv tb/reset_xcheck_tb.sv
CHECKS_CLOCK_GATE_MODEL = $(CHECKS_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
CHECKS_XPROP_NETLISTS = $(call checks_latest,espoo_tex,v,$(CHECKS_NETLIST_STAGES)) \
  $(call checks_latest,l1_bank,v,$(CHECKS_NETLIST_STAGES))

check-xprop:
	@mkdir -p $(CHECKS_OUT)/xprop
	@$(call checks_simulate,$(CHECKS_OUT)/xprop/rtl.log,reset_xcheck_tb,$(CHECKS_CLOCK_GATE_MODEL) \
	  $(CHECKS_MACRO_MODELS) $(CHECKS_RTL) $(CHECKS_XPROP_BENCH)); \
	$(call checks_passed,$(CHECKS_OUT)/xprop/rtl.log)

check-xprop-netlist: $(CHECKS_CELLS)/cells.f
	$(call checks_require,$(CHECKS_XPROP_NETLISTS),xprop)
	@$(call checks_simulate,$(CHECKS_OUT)/xprop/netlist.log,reset_xcheck_tb,-f $< $(CHECKS_MACRO_MODELS) \
	  $(CHECKS_XPROP_NETLISTS) $(CHECKS_XPROP_BENCH)); \
	$(call checks_passed,$(CHECKS_OUT)/xprop/netlist.log)

check-xprop-selftest:
	@mkdir -p $(CHECKS_OUT)/selftest
	@$(call checks_simulate,$(CHECKS_OUT)/selftest/xprop.log,reset_xcheck_tb,$(CHECKS_CASES)/xprop_top.sv \
	  $(CHECKS_XPROP_BENCH)); \
	$(call checks_expect_failure,$(CHECKS_OUT)/selftest/xprop.log,ahb_hresp unknown)

# FLAT TIMING
# Each run times both levels together at one corner in one mode: check-flat-timing-MODE-CORNER.
CHECKS_FLAT_RUNS = func-SS func-FF shift-SS shift-FF
# The bank's netlist and parasitics are those of the views that the top was built on.
CHECKS_FINAL_espoo_tex ?= $(BUILD)/espoo_tex/final/espoo_tex.v
CHECKS_FINAL_l1_bank ?= $(CHECKS_BANK_VIEWS)/l1_bank.v
CHECKS_SPEF_espoo_tex ?= $(BUILD)/espoo_tex/results/asap7/espoo_tex/base/6_final.spef
CHECKS_SPEF_l1_bank ?= $(CHECKS_BANK_VIEWS)/l1_bank.spef
CHECKS_FLAT = $(CHECKS_OUT)/flat_timing

checks_flat_timing = CORNER=$(1) LIB_FILES="$(call checks_cell_libs,$(1)) $(CHECKS_MACRO_LIBS)" \
  SDC_FILE=flow/constraints/espoo_tex_$(2).sdc $(CHECKS_STA) -no_init -no_splash -threads $(CHECKS_THREADS) \
  -exit flow/checks/flat_timing.tcl

check-flat-timing: $(addprefix check-flat-timing-,$(CHECKS_FLAT_RUNS))

$(addprefix check-flat-timing-,$(CHECKS_FLAT_RUNS)): check-flat-timing-%:
	@mkdir -p $(CHECKS_FLAT)
	@TOP_NETLIST=$(CHECKS_FINAL_espoo_tex) BANK_NETLIST=$(CHECKS_FINAL_l1_bank) TOP_SPEF=$(CHECKS_SPEF_espoo_tex) \
	BANK_SPEF=$(CHECKS_SPEF_l1_bank) SUMMARY=$(CHECKS_FLAT)/$*.txt \
	  $(call checks_flat_timing,$(call checks_part,2,$*),$(call checks_part,1,$*)) > $(CHECKS_FLAT)/$*.log 2>&1; \
	status=$$?; grep -E '^(FAIL|PASS)' $(CHECKS_FLAT)/$*.log; test $$status -eq 0
	@$(call checks_timer_clean,$(CHECKS_FLAT)/$*.log)

# The estimate times the placed levels with wires estimated from placement and ideal clocks. Its figures are
# flagged as such and never judged.
CHECKS_PLACED_espoo_tex = $(BUILD)/espoo_tex/place/espoo_tex
CHECKS_PLACED_l1_bank = $(BUILD)/l1_bank/place/l1_bank

checks_estimate_spef = LEF_FILES="$(CHECKS_LEFS_$(1))" LIB_FILES="$(call checks_libs_$(1),SS)" \
  DEF_FILE=$(CHECKS_PLACED_$(1)).def RC_FILE=$(CHECKS_PLATFORM)/setRC.tcl SPEF_FILE=$(CHECKS_FLAT)/$(1)_placed.spef \
  $(CHECKS_OPENROAD) -no_init -no_splash -threads $(CHECKS_THREADS) -exit flow/checks/estimate_spef.tcl \
  > $(CHECKS_FLAT)/$(1)_placed_spef.log 2>&1 || { tail -5 $(CHECKS_FLAT)/$(1)_placed_spef.log; exit 1; }

check-flat-timing-estimate:
	$(call checks_require,$(addsuffix .v,$(CHECKS_PLACED_espoo_tex) $(CHECKS_PLACED_l1_bank)) \
	  $(addsuffix .def,$(CHECKS_PLACED_espoo_tex) $(CHECKS_PLACED_l1_bank)) $(CHECKS_BANK_VIEWS)/l1_bank.lef,flat timing)
	@mkdir -p $(CHECKS_FLAT)
	@$(call checks_estimate_spef,l1_bank)
	@$(call checks_estimate_spef,espoo_tex)
	@ESTIMATE=1 TOP_NETLIST=$(CHECKS_PLACED_espoo_tex).v BANK_NETLIST=$(CHECKS_PLACED_l1_bank).v \
	TOP_SPEF=$(CHECKS_FLAT)/espoo_tex_placed.spef BANK_SPEF=$(CHECKS_FLAT)/l1_bank_placed.spef \
	SUMMARY=$(CHECKS_FLAT)/estimate.txt $(call checks_flat_timing,SS,func) > $(CHECKS_FLAT)/estimate.log 2>&1; \
	status=$$?; cat $(CHECKS_FLAT)/estimate.txt; test $$status -eq 0
	@$(call checks_timer_clean,$(CHECKS_FLAT)/estimate.log)

# The bad case is a small hierarchy whose clock is far too fast. A run without parasitics must stop as well, and
# so must the estimate of parasitics without its layout.
check-flat-timing-selftest:
	@mkdir -p $(CHECKS_OUT)/selftest
	@TOP_NETLIST=$(CHECKS_CASES)/flat_top.v BANK_NETLIST=$(CHECKS_CASES)/flat_bank.v \
	TOP_SPEF=$(CHECKS_CASES)/flat_top.spef BANK_SPEF=$(CHECKS_CASES)/flat_bank.spef \
	CORNER=SS LIB_FILES="$(call checks_cell_libs,SS)" SDC_FILE=$(CHECKS_CASES)/flat.sdc \
	SUMMARY=$(CHECKS_OUT)/selftest/flat_timing.txt $(CHECKS_STA) -no_init -no_splash -exit flow/checks/flat_timing.tcl \
	  > $(CHECKS_OUT)/selftest/flat_timing.log 2>&1; \
	$(call checks_expect_failure,$(CHECKS_OUT)/selftest/flat_timing.log,FAIL flat timing: setup)
	@$(call checks_timer_clean,$(CHECKS_OUT)/selftest/flat_timing.log)
	@TOP_NETLIST=$(CHECKS_CASES)/flat_top.v BANK_NETLIST=$(CHECKS_CASES)/flat_bank.v \
	CORNER=SS LIB_FILES="$(call checks_cell_libs,SS)" SDC_FILE=$(CHECKS_CASES)/flat.sdc \
	SUMMARY=$(CHECKS_OUT)/selftest/flat_missing.txt $(CHECKS_STA) -no_init -no_splash -exit flow/checks/flat_timing.tcl \
	  > $(CHECKS_OUT)/selftest/flat_missing.log 2>&1; \
	$(call checks_expect_failure,$(CHECKS_OUT)/selftest/flat_missing.log,FAIL flat timing: TOP_SPEF and BANK_SPEF)
	@LEF_FILES="$(CHECKS_CELL_LEFS)" LIB_FILES="$(call checks_cell_libs,SS)" DEF_FILE=$(CHECKS_CASES)/missing.def \
	RC_FILE=$(CHECKS_PLATFORM)/setRC.tcl SPEF_FILE=$(CHECKS_OUT)/selftest/missing.spef \
	  $(CHECKS_OPENROAD) -no_init -no_splash -threads $(CHECKS_THREADS) -exit flow/checks/estimate_spef.tcl \
	  > $(CHECKS_OUT)/selftest/estimate_spef.log 2>&1; \
	$(call checks_expect_failure,$(CHECKS_OUT)/selftest/estimate_spef.log,FAIL parasitics estimate: missing input)

# CLOCK TREES
# Registers on port paths must lie within 30 ps of their clock's mean arrival at SS and FF (the specification's
# limit for ASAP7). rst_n is left out at the top, because its paths are bounded with -ignore_clock_latency.
CHECKS_CLOCK_LIMIT = 30
CHECKS_CLOCK_RUNS = l1_bank-SS l1_bank-FF espoo_tex-SS espoo_tex-FF
CHECKS_EXCLUDED_l1_bank =
CHECKS_EXCLUDED_espoo_tex = rst_n
CHECKS_CLOCKS = $(CHECKS_OUT)/clocks

# Regions of the top's trunk and their offsets from the mean arrival, as the clock plan aims them; each region's
# registers are reported against their aim and its 20 ps.
CHECKS_REGION_PLAN_espoo_tex = spine_west:-10
CHECKS_REGION_LIMIT = 20

check-clocks: $(addprefix check-clocks-,$(CHECKS_CLOCK_RUNS))

# The final layout is read with its parasitics; an earlier one after the clock tree gets wires estimated from
# placement.
checks_tree_def = $(call checks_latest,$(1),def,$(CHECKS_TREE_STAGES))
checks_tree_wires = $(if $(filter %/final/$(1).def,$(call checks_tree_def,$(1))),SPEF_FILE=$(CHECKS_SPEF_$(1)), \
  RC_FILE=$(CHECKS_PLATFORM)/setRC.tcl)

$(addprefix check-clocks-,$(CHECKS_CLOCK_RUNS)): check-clocks-%:
	$(call checks_require,$(call checks_tree_def,$(call checks_part,1,$*)),clock report)
	@mkdir -p $(CHECKS_CLOCKS)
	@LEF_FILES="$(CHECKS_LEFS_$(call checks_part,1,$*))" \
	LIB_FILES="$(call checks_libs_$(call checks_part,1,$*),$(call checks_part,2,$*))" \
	DEF_FILE=$(call checks_tree_def,$(call checks_part,1,$*)) $(call checks_tree_wires,$(call checks_part,1,$*)) \
	SDC_FILE=flow/constraints/$(call checks_part,1,$*)_func.sdc CORNER=$(call checks_part,2,$*) \
	LIMIT=$(CHECKS_CLOCK_LIMIT) EXCLUDE_PORTS="$(CHECKS_EXCLUDED_$(call checks_part,1,$*))" \
	REGION_PLAN="$(CHECKS_REGION_PLAN_$(call checks_part,1,$*))" REGION_LIMIT=$(CHECKS_REGION_LIMIT) \
	SUMMARY=$(CHECKS_CLOCKS)/$*.txt \
	  $(CHECKS_OPENROAD) -no_init -no_splash -threads $(CHECKS_THREADS) -exit flow/checks/clock_report.tcl \
	  > $(CHECKS_CLOCKS)/$*.log 2>&1; \
	status=$$?; cat $(CHECKS_CLOCKS)/$*.txt 2>/dev/null || tail -5 $(CHECKS_CLOCKS)/$*.log; test $$status -eq 0
	@$(call checks_timer_clean,$(CHECKS_CLOCKS)/$*.log)

# The bad case has one port register behind six clock buffers.
check-clocks-selftest:
	@mkdir -p $(CHECKS_OUT)/selftest
	@LEF_FILES="$(CHECKS_CELL_LEFS)" LIB_FILES="$(call checks_cell_libs,SS)" DEF_FILE=$(CHECKS_CASES)/clock_skew.def \
	SDC_FILE=$(CHECKS_CASES)/clock_skew.sdc RC_FILE=$(CHECKS_PLATFORM)/setRC.tcl CORNER=SS LIMIT=$(CHECKS_CLOCK_LIMIT) \
	SUMMARY=$(CHECKS_OUT)/selftest/clocks.txt \
	  $(CHECKS_OPENROAD) -no_init -no_splash -threads $(CHECKS_THREADS) -exit flow/checks/clock_report.tcl \
	  > $(CHECKS_OUT)/selftest/clocks.log 2>&1; \
	$(call checks_expect_failure,$(CHECKS_OUT)/selftest/clocks.log,FAIL clock report: a port register)
