# BUS REPORT
# The spine buses from flat timing on the same inputs as the flat timing check: setup at SS, hold at FF.
BUS_REPORT_RUNS = SS FF
BUS_REPORT_THREADS ?= 4
BUS_REPORT_OUT = $(BUILD)/checks/bus_report
BUS_REPORT_DEF ?= $(BUILD)/espoo_tex/final/espoo_tex.def
BUS_REPORT_SYNTH ?= $(BUILD)/espoo_tex/synth/espoo_tex.v

.PHONY: bus-report $(addprefix bus-report-,$(BUS_REPORT_RUNS))

bus-report: $(addprefix bus-report-,$(BUS_REPORT_RUNS))

$(addprefix bus-report-,$(BUS_REPORT_RUNS)): bus-report-%:
	@mkdir -p $(BUS_REPORT_OUT)
	@CORNER=$* LIB_FILES="$(call checks_cell_libs,$*) $(CHECKS_MACRO_LIBS)" SDC_FILE=flow/constraints/espoo_tex_func.sdc \
	TOP_NETLIST=$(CHECKS_FINAL_espoo_tex) BANK_NETLIST=$(CHECKS_FINAL_l1_bank) TOP_SPEF=$(CHECKS_SPEF_espoo_tex) \
	BANK_SPEF=$(CHECKS_SPEF_l1_bank) TOP_DEF=$(BUS_REPORT_DEF) SYNTH_NETLIST=$(BUS_REPORT_SYNTH) \
	SUMMARY=$(BUS_REPORT_OUT)/$*.txt \
	  sta -no_init -no_splash -threads $(BUS_REPORT_THREADS) -exit flow/checks/bus_report.tcl \
	  > $(BUS_REPORT_OUT)/$*.log 2>&1; \
	status=$$?; grep -E '^FAIL' $(BUS_REPORT_OUT)/$*.log; test $$status -eq 0
	@$(call checks_timer_clean,$(BUS_REPORT_OUT)/$*.log)
