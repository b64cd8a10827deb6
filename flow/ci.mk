# CONTINUOUS INTEGRATION
# Each sign-off run gets its own folder, since a run empties the folder that it writes to.
FLOW_HOME ?= /opt/orfs/flow
CI_OUT = $(BUILD)/ci
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_FLOORPLAN = python3 flow/check_floorplan.py

.PHONY: ci ci-lock ci-sources-l1_bank ci-sources-espoo_tex ci-early-l1_bank ci-early-espoo_tex \
  check-floorplan-l1_bank check-floorplan-espoo_tex check-floorplan-selftest

ci: ci-lock check-floorplan-selftest ci-sources-l1_bank ci-sources-espoo_tex \
  place-l1_bank equiv-l1_bank \
  ci-early-l1_bank ci-early-espoo_tex check-floorplan-l1_bank check-floorplan-espoo_tex checks-selftest \
  check-xprop check-slvt check-shift check-spares-selftest check-pins-selftest ci-spares-l1_bank

ci-lock:
	signoff lock

# Sources, bench, mutants and coverage
ci-sources-l1_bank ci-sources-espoo_tex: ci-sources-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/$* -j $(THREADS)

# Constraints on the placed bank and on the top's netlist
ci-early-l1_bank: place-l1_bank
	signoff run signoff/l1_bank.toml --early $(BUILD)/l1_bank/place/l1_bank.def --out $(CI_OUT)/l1_bank.early -j $(THREADS)

ci-early-espoo_tex: place-espoo_tex
	signoff run signoff/espoo_tex.toml --early $(BUILD)/espoo_tex/place/espoo_tex.def --out $(CI_OUT)/espoo_tex.early -j $(THREADS)

# Spares of the placed bank against the plan that placement wrote
.PHONY: ci-spares-l1_bank
ci-spares-l1_bank: place-l1_bank
	mkdir -p $(CI_OUT)
	$(call spares_check,l1_bank,$(BUILD)/l1_bank/place/l1_bank.def,$(BUILD)/l1_bank/place/spares_plan.csv,$(CI_OUT)/l1_bank_spares.csv)

# FLOORPLAN AND SCAN TARGETS
check-floorplan-l1_bank: place-l1_bank
	$(CHECK_FLOORPLAN) --level l1_bank --def $(BUILD)/l1_bank/place/l1_bank.def --config flow/l1_bank/config.mk \
	  --lef $(CELL_LEFS) $(PLATFORM_LEF)/fakeram_256x64.lef

check-floorplan-espoo_tex: place-espoo_tex
	$(CHECK_FLOORPLAN) --level espoo_tex --def $(BUILD)/espoo_tex/place/espoo_tex.def --config flow/espoo_tex/config.mk \
	  --lef $(CELL_LEFS) $(PLATFORM_LEF)/fakeregfile_64x64.lef $(PLATFORM_LEF)/fakeram_256x64.lef \
	  $(BUILD)/l1_bank/views/l1_bank.lef --block l1_bank=$(BUILD)/l1_bank/place/l1_bank.def

# The bad floorplan plants one fault for each of these checks, and each must fail (exit status 1, not an error).
FLOORPLAN_FAULTS = utilization macros/count macros/orientation macros/keepout pins scan/flops scan/chains \
  scan/balance scan/enable layers/signal layers/supply

check-floorplan-selftest:
	mkdir -p $(CI_OUT)
	$(CHECK_FLOORPLAN) --level l1_bank --def tests/cases/floorplan/bad_l1_bank.def \
	  --config tests/cases/floorplan/bad_l1_bank.mk --lef $(CELL_LEFS) $(PLATFORM_LEF)/fakeram_256x64.lef \
	  > $(CI_OUT)/floorplan_selftest.txt; test $$? -eq 1 || { cat $(CI_OUT)/floorplan_selftest.txt; exit 1; }
	@for check in $(FLOORPLAN_FAULTS); do \
	  grep -q "^FAIL $$check:" $(CI_OUT)/floorplan_selftest.txt || { echo "no failure under $$check"; exit 1; }; \
	done
	@echo "the bad floorplan failed each of: $(FLOORPLAN_FAULTS)"
