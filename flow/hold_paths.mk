# HOLD PATHS
# The worst hold paths at FF across both levels, with the launch and capture clock arrival of each, from the
# same inputs as the flat timing check.
HOLD_PATHS_OUT = $(BUILD)/checks/hold_paths
HOLD_PATHS_COUNT ?= 20

.PHONY: hold-paths hold-paths-selftest

hold-paths:
	@mkdir -p $(HOLD_PATHS_OUT)
	@LIB_FILES="$(call checks_cell_libs,FF) $(CHECKS_MACRO_LIBS)" SDC_FILE=flow/constraints/espoo_tex_func.sdc \
	TOP_NETLIST=$(CHECKS_FINAL_espoo_tex) BANK_NETLIST=$(CHECKS_FINAL_l1_bank) TOP_SPEF=$(CHECKS_SPEF_espoo_tex) \
	BANK_SPEF=$(CHECKS_SPEF_l1_bank) REPORT=$(HOLD_PATHS_OUT)/FF.rpt COUNT=$(HOLD_PATHS_COUNT) \
	  sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit flow/checks/hold_paths.tcl \
	  > $(HOLD_PATHS_OUT)/FF.log 2>&1; status=$$?; grep -E '^(FAIL|PASS)' $(HOLD_PATHS_OUT)/FF.log; test $$status -eq 0
	@python3 flow/checks/hold_paths.py $(HOLD_PATHS_OUT)/FF.rpt --count $(HOLD_PATHS_COUNT) | tee $(HOLD_PATHS_OUT)/FF.txt

hold-paths-selftest:
	@mkdir -p $(CHECKS_OUT)/selftest
	@python3 flow/checks/hold_paths.py $(CHECKS_CASES)/hold_paths_bad.rpt > $(CHECKS_OUT)/selftest/hold_paths.log 2>&1; \
	$(call checks_expect_failure,$(CHECKS_OUT)/selftest/hold_paths.log,FAIL hold paths)
