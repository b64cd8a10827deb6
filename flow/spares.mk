# SPARE CELLS
# The spare cells that flow/spares.tcl places in each level after global placement are checked in the routed
# layout against the plan it wrote, and listed for metal-only changes made later from the hand-off views.
SPARES_OUT = $(BUILD)/checks/spares
SPARES_SELFTEST = $(BUILD)/checks/selftest
SPARES_CASES = tests/cases/spares
SPARES_BESIDE ?= 5.0
SPARES_LEF = $(FLOW_HOME)/platforms/asap7/lef
SPARES_CELL_LEFS = $(SPARES_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(SPARES_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARES_LEFS_l1_bank = $(SPARES_CELL_LEFS) $(SPARES_LEF)/fakeram_256x64.lef
SPARES_LEFS_espoo_tex = $(SPARES_CELL_LEFS) $(SPARES_LEF)/fakeregfile_64x64.lef $(BUILD)/l1_bank/views/l1_bank.lef
SPARES_LEFS_spares_case = $(SPARES_CELL_LEFS)

.PHONY: check-spares-selftest check-spares-l1_bank check-spares-espoo_tex

# $(call spares_check,LEVEL,DEF,PLAN,LIST)
spares_check = python3 -B flow/checks/spares.py --level $(1) --def $(2) --plan $(3) --lef $(SPARES_LEFS_$(1)) \
  --list $(4) --beside $(SPARES_BESIDE)

check-spares-l1_bank check-spares-espoo_tex: check-spares-%:
	@mkdir -p $(SPARES_OUT)
	@$(call spares_check,$*,$(BUILD)/$*/final/$*.def,$(BUILD)/$*/place/spares_plan.csv,$(SPARES_OUT)/$*_spares.csv) \
	  > $(SPARES_OUT)/$*.txt 2>&1; status=$$?; cat $(SPARES_OUT)/$*.txt; test $$status -eq 0

# SELF TEST
# $(call spares_case,CASE,PLAN) checks one layout of tests/cases/spares, with its log and list beside each other.
spares_case = $(call spares_check,spares_case,$(SPARES_CASES)/$(1).def,$(2),$(SPARES_SELFTEST)/spares_$(1).csv) \
  > $(SPARES_SELFTEST)/spares_$(1).log 2>&1

# $(call spares_expect_failure,LOG,PATTERN) passes when the command before it ended with status 1 and its log
# names the fault. A crash of the script ends with status 1 too, but without the pattern.
spares_expect_failure = status=$$?; \
  if [ $$status -ne 1 ]; then echo "the bad case ended with status $$status, not 1, see $(1)"; exit 1; fi; \
  grep -q "$(2)" $(1) || { echo "the bad case failed without '$(2)', see $(1)"; exit 1; }; \
  echo "the bad case failed as expected:"; grep -m1 "$(2)" $(1)

# The good layout must pass and list its spares. Each bad one differs from it in one spare: removed, moved by
# one site, with an input off its tie, or of another master. The last case is the good layout with a plan that
# lists no cells.
check-spares-selftest:
	@mkdir -p $(SPARES_SELFTEST)
	@$(call spares_case,good,$(SPARES_CASES)/plan.csv); status=$$?; tail -n 1 $(SPARES_SELFTEST)/spares_good.log; \
	  test $$status -eq 0 || { echo "the good case failed, see $(SPARES_SELFTEST)/spares_good.log"; exit 1; }
	@grep -q "^# spare cells of spares_case" $(SPARES_SELFTEST)/spares_good.csv && \
	  test $$(grep -c "^spare_" $(SPARES_SELFTEST)/spares_good.csv) -eq 14 || \
	  { echo "the good case listed other than its 14 cells, see $(SPARES_SELFTEST)/spares_good.csv"; exit 1; }
	@$(call spares_case,missing,$(SPARES_CASES)/plan.csv); \
	$(call spares_expect_failure,$(SPARES_SELFTEST)/spares_missing.log,FAIL spares/present)
	@$(call spares_case,moved,$(SPARES_CASES)/plan.csv); \
	$(call spares_expect_failure,$(SPARES_SELFTEST)/spares_moved.log,FAIL spares/place)
	@$(call spares_case,untied,$(SPARES_CASES)/plan.csv); \
	$(call spares_expect_failure,$(SPARES_SELFTEST)/spares_untied.log,FAIL spares/tie)
	@$(call spares_case,resized,$(SPARES_CASES)/plan.csv); \
	$(call spares_expect_failure,$(SPARES_SELFTEST)/spares_resized.log,FAIL spares/master)
	@head -n 1 $(SPARES_CASES)/plan.csv > $(SPARES_SELFTEST)/spares_empty_plan.csv
	@$(call spares_check,spares_case,$(SPARES_CASES)/good.def,$(SPARES_SELFTEST)/spares_empty_plan.csv,\
	  $(SPARES_SELFTEST)/spares_empty_plan_list.csv) > $(SPARES_SELFTEST)/spares_empty_plan.log 2>&1; \
	$(call spares_expect_failure,$(SPARES_SELFTEST)/spares_empty_plan.log,FAIL spares: spares_case not checked)
