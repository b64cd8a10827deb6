# BUS REPORT
# The spine buses from flat timing on the same inputs as the flat timing check: setup at SS, hold at FF.
BUS_REPORT_RUNS = SS FF
BUS_REPORT_OUT ?= $(BUILD)/checks/bus_report
BUS_REPORT_DEF ?= $(BUILD)/espoo_tex/final/espoo_tex.def
BUS_REPORT_SYNTH ?= $(BUILD)/espoo_tex/synth/espoo_tex.v
BUS_PLAN_DOC ?= doc/bus_plan.rst

# $(call bus_report_run,CORNER,TOP_SPEF,NAME) writes NAME.tsv, NAME_nets.tsv and NAME.log.
bus_report_run = CORNER=$(1) LIB_FILES="$(call checks_cell_libs,$(1)) $(CHECKS_MACRO_LIBS)" \
  SDC_FILE=flow/constraints/espoo_tex_func.sdc TOP_NETLIST=$(CHECKS_FINAL_espoo_tex) \
  BANK_NETLIST=$(CHECKS_FINAL_l1_bank) TOP_SPEF=$(2) BANK_SPEF=$(CHECKS_SPEF_l1_bank) TOP_DEF=$(BUS_REPORT_DEF) \
  SYNTH_NETLIST=$(BUS_REPORT_SYNTH) SUMMARY=$(3).tsv NETS_FILE=$(3)_nets.tsv \
  $(CHECKS_STA) -no_init -no_splash -threads $(TIMING_DOCS_THREADS) -exit flow/checks/bus_report.tcl \
  > $(3).log 2>&1 || { grep -E '^FAIL' $(3).log || echo "FAIL bus report: see $(3).log"; exit 1; }; \
  $(call checks_timer_clean,$(3).log)

.PHONY: bus-report bus-plan bus-plan-selftest $(addprefix bus-report-,$(BUS_REPORT_RUNS))

bus-report: $(addprefix bus-report-,$(BUS_REPORT_RUNS))

$(addprefix bus-report-,$(BUS_REPORT_RUNS)): bus-report-%:
	@mkdir -p $(BUS_REPORT_OUT)
	@$(call bus_report_run,$*,$(CHECKS_SPEF_espoo_tex),$(BUS_REPORT_OUT)/$*)

# COUPLING OF THE RETURN AND FILL BUSES
# The timer grounds every coupling capacitance at its full value. Two copies of the top's parasitics, one without
# the coupling between the return and fill nets and one with it doubled, bound what the other bus's switching can
# do to each slack.
BUS_COUPLING_CASES = removed doubled
BUS_COUPLING_RUNS = $(foreach case,$(BUS_COUPLING_CASES),$(addprefix $(case)-,$(BUS_REPORT_RUNS)))

.PHONY: bus-coupling bus-coupling-spef $(addprefix bus-coupling-,$(BUS_COUPLING_RUNS))

bus-coupling: $(addprefix bus-coupling-,$(BUS_COUPLING_RUNS))

bus-coupling-spef: bus-report-SS
	python3 -B flow/bus_plan.py coupling --spef $(CHECKS_SPEF_espoo_tex) --nets $(BUS_REPORT_OUT)/SS_nets.tsv \
	  --summary $(BUS_REPORT_OUT)/coupling.tsv $(foreach case,$(BUS_COUPLING_CASES),--$(case) $(BUS_REPORT_OUT)/$(case).spef)

$(addprefix bus-coupling-,$(BUS_COUPLING_RUNS)): bus-coupling-%: bus-coupling-spef
	@$(call bus_report_run,$(call checks_part,2,$*),$(BUS_REPORT_OUT)/$(call checks_part,1,$*).spef,$(BUS_REPORT_OUT)/$*)

bus-plan: bus-report bus-coupling
	python3 -B flow/bus_plan.py document --setup $(BUS_REPORT_OUT)/SS.tsv --hold $(BUS_REPORT_OUT)/FF.tsv \
	  --coupling $(BUS_REPORT_OUT)/coupling.tsv \
	  $(foreach case,$(BUS_COUPLING_CASES),--$(case) $(BUS_REPORT_OUT)/$(case)-SS.tsv $(BUS_REPORT_OUT)/$(case)-FF.tsv) \
	  --run "$(TIMING_DOCS_RUN)" --target bus-plan --doc $(BUS_PLAN_DOC)
	@rm -f $(foreach case,$(BUS_COUPLING_CASES),$(BUS_REPORT_OUT)/$(case).spef)

# The report must stop without its layout, the document on a summary cut short, and the coupling on a bus net
# that the parasitics lack.
bus-plan-selftest:
	@mkdir -p $(CHECKS_OUT)/selftest
	@CORNER=SS LIB_FILES="$(call checks_cell_libs,SS)" SDC_FILE=flow/constraints/espoo_tex_func.sdc \
	TOP_NETLIST=$(CHECKS_CASES)/flat_top.v BANK_NETLIST=$(CHECKS_CASES)/flat_bank.v TOP_SPEF=$(CHECKS_CASES)/flat_top.spef \
	BANK_SPEF=$(CHECKS_CASES)/flat_bank.spef TOP_DEF=$(CHECKS_CASES)/missing.def SYNTH_NETLIST=$(CHECKS_CASES)/flat_top.v \
	SUMMARY=$(CHECKS_OUT)/selftest/bus_report.tsv NETS_FILE=$(CHECKS_OUT)/selftest/bus_report_nets.tsv \
	  $(CHECKS_STA) -no_init -no_splash -exit flow/checks/bus_report.tcl > $(CHECKS_OUT)/selftest/bus_report.log 2>&1; \
	$(call checks_expect_failure,$(CHECKS_OUT)/selftest/bus_report.log,FAIL bus report: missing input)
	@cp $(BUS_PLAN_DOC) $(CHECKS_OUT)/selftest/bus_plan.rst
	@python3 -B flow/bus_plan.py document --setup $(CHECKS_CASES)/bus_report_SS.tsv \
	  --hold $(CHECKS_CASES)/bus_report_cut.tsv --coupling $(CHECKS_CASES)/bus_coupling.tsv \
	  $(foreach case,$(BUS_COUPLING_CASES),--$(case) $(CHECKS_CASES)/bus_report_SS.tsv $(CHECKS_CASES)/bus_report_SS.tsv) \
	  --run selftest --target bus-plan-selftest --doc $(CHECKS_OUT)/selftest/bus_plan.rst \
	  > $(CHECKS_OUT)/selftest/bus_plan_cut.log 2>&1; \
	$(call checks_expect_failure,$(CHECKS_OUT)/selftest/bus_plan_cut.log,FAIL bus plan: .* has no end line)
	@python3 -B flow/bus_plan.py coupling --spef $(CHECKS_CASES)/flat_top.spef --nets $(CHECKS_CASES)/bus_nets.tsv \
	  --summary $(CHECKS_OUT)/selftest/coupling.tsv --removed $(CHECKS_OUT)/selftest/removed.spef \
	  --doubled $(CHECKS_OUT)/selftest/doubled.spef > $(CHECKS_OUT)/selftest/bus_coupling.log 2>&1; \
	$(call checks_expect_failure,$(CHECKS_OUT)/selftest/bus_coupling.log,FAIL bus plan: net .* is not in)
