# TIMING DOCUMENTS
# Both documents are written from flat timing of the final layouts under $(BUILD). TIMING_DOCS_RUN names those
# layouts in the documents, for example "route2 (layouts of commit abc1234)".
TIMING_DOCS_THREADS ?= 3
TIMING_DOCS_RUN ?= the layouts under $(BUILD) at commit $(shell git rev-parse --short HEAD)

.PHONY: timing-docs timing-docs-selftest

timing-docs: port-budgets bus-plan

timing-docs-selftest: port-budgets-selftest bus-plan-selftest

# PORT BUDGETS
PORT_BUDGETS_RUNS = SS FF
PORT_BUDGETS_OUT ?= $(BUILD)/checks/port_budgets
PORT_BUDGETS_DOC ?= doc/port_budgets.rst
PORT_BUDGETS_SIGNOFF = signoff/l1_bank.toml signoff/espoo_tex.toml

# $(call port_budgets_run,CORNER,SUMMARY,LOG) times both levels flat at one corner.
port_budgets_run = CORNER=$(1) LIB_FILES="$(call checks_cell_libs,$(1)) $(CHECKS_MACRO_LIBS)" \
  SDC_FILE=flow/constraints/espoo_tex_func.sdc TOP_NETLIST=$(CHECKS_FINAL_espoo_tex) \
  BANK_NETLIST=$(CHECKS_FINAL_l1_bank) TOP_SPEF=$(CHECKS_SPEF_espoo_tex) BANK_SPEF=$(CHECKS_SPEF_l1_bank) \
  SUMMARY=$(2) $(CHECKS_STA) -no_init -no_splash -threads $(TIMING_DOCS_THREADS) -exit flow/checks/port_budgets.tcl \
  > $(3) 2>&1; status=$$?; grep -E '^FAIL' $(3); test $$status -eq 0

port_budgets_doc = python3 -B flow/port_budgets.py --setup $(1) --hold $(2) \
  --bank-sdc flow/constraints/l1_bank_func.sdc --top-sdc flow/constraints/espoo_tex_func.sdc \
  --signoff $(PORT_BUDGETS_SIGNOFF) --run "$(TIMING_DOCS_RUN)" --target port-budgets --out $(3)

.PHONY: port-budgets port-budgets-selftest $(addprefix port-budgets-,$(PORT_BUDGETS_RUNS))

port-budgets: $(addprefix port-budgets-,$(PORT_BUDGETS_RUNS))
	$(call port_budgets_doc,$(PORT_BUDGETS_OUT)/SS.tsv,$(PORT_BUDGETS_OUT)/FF.tsv,$(PORT_BUDGETS_DOC))

$(addprefix port-budgets-,$(PORT_BUDGETS_RUNS)): port-budgets-%:
	@mkdir -p $(PORT_BUDGETS_OUT)
	@$(call port_budgets_run,$*,$(PORT_BUDGETS_OUT)/$*.tsv,$(PORT_BUDGETS_OUT)/$*.log)
	@$(call checks_timer_clean,$(PORT_BUDGETS_OUT)/$*.log)

# The timing run must stop on a missing parasitics file, and the document on a summary whose run stopped before
# its end and on a row with a field missing.
port-budgets-selftest:
	@mkdir -p $(CHECKS_OUT)/selftest
	@CORNER=SS LIB_FILES="$(call checks_cell_libs,SS)" SDC_FILE=flow/constraints/espoo_tex_func.sdc \
	TOP_NETLIST=$(CHECKS_CASES)/flat_top.v BANK_NETLIST=$(CHECKS_CASES)/flat_bank.v TOP_SPEF=$(CHECKS_CASES)/flat_top.spef \
	BANK_SPEF=$(CHECKS_CASES)/missing.spef SUMMARY=$(CHECKS_OUT)/selftest/port_budgets_missing.tsv \
	  $(CHECKS_STA) -no_init -no_splash -exit flow/checks/port_budgets.tcl > $(CHECKS_OUT)/selftest/port_budgets_missing.log 2>&1; \
	$(call checks_expect_failure,$(CHECKS_OUT)/selftest/port_budgets_missing.log,FAIL port budgets: missing input)
	@$(call port_budgets_doc,$(CHECKS_CASES)/port_budgets_SS.tsv,$(CHECKS_CASES)/port_budgets_cut.tsv,\
	  $(CHECKS_OUT)/selftest/port_budgets.rst) > $(CHECKS_OUT)/selftest/port_budgets_cut.log 2>&1; \
	$(call checks_expect_failure,$(CHECKS_OUT)/selftest/port_budgets_cut.log,FAIL port budgets: .* has no end line)
	@$(call port_budgets_doc,$(CHECKS_CASES)/port_budgets_SS.tsv,$(CHECKS_CASES)/port_budgets_short_row.tsv,\
	  $(CHECKS_OUT)/selftest/port_budgets.rst) > $(CHECKS_OUT)/selftest/port_budgets_short_row.log 2>&1; \
	$(call checks_expect_failure,$(CHECKS_OUT)/selftest/port_budgets_short_row.log,FAIL port budgets: .* fields)
