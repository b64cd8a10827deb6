# PIN TABLE
# Every signal pin of the top stands where the committed table places it: flow/espoo_tex/pins.tcl places them all
# from it, and the pin check compares the routed layout with it. make pin-plan rewrites the table from the pin plan
# and the floorplan numbers.
PIN_PLAN = flow/espoo_tex/pins.csv
PIN_PLAN_FLOORPLAN ?= $(BUILD)/espoo_tex/floorplan/floorplan.tcl
PINS_OUT = $(BUILD)/checks/pins
PINS_SELFTEST = $(BUILD)/checks/selftest
PINS_CASES = tests/cases/pins

.PHONY: pin-plan check-pins-espoo_tex check-pins-l1_bank check-pins-selftest

# The floorplan numbers are taken as they stand, so that writing the table never rebuilds a layout.
pin-plan:
	@test -f $(PIN_PLAN_FLOORPLAN) || { echo "pin-plan: no floorplan numbers at $(PIN_PLAN_FLOORPLAN)"; exit 1; }
	python3 -B flow/espoo_tex/pin_plan.py --floorplan $(PIN_PLAN_FLOORPLAN) --out $(PIN_PLAN)

# $(call pins_check,DEF,TABLE)
pins_check = python3 -B flow/checks/pins.py --def $(1) --table $(2)

check-pins-espoo_tex:
	@mkdir -p $(PINS_OUT)
	@$(call pins_check,$(BUILD)/espoo_tex/final/espoo_tex.def,$(PIN_PLAN)) > $(PINS_OUT)/espoo_tex.txt 2>&1; \
	  status=$$?; cat $(PINS_OUT)/espoo_tex.txt; test $$status -eq 0

# The bank's pins are those of release 1.4, from the table that flow/l1_bank/pins.tcl places them by.
check-pins-l1_bank:
	@mkdir -p $(PINS_OUT)
	@$(call pins_check,$(BUILD)/l1_bank/final/l1_bank.def,flow/l1_bank/pins.csv) > $(PINS_OUT)/l1_bank.txt 2>&1; \
	  status=$$?; cat $(PINS_OUT)/l1_bank.txt; test $$status -eq 0

# SELF TEST
# $(call pins_case,CASE) checks one layout of tests/cases/pins against the table beside it, into its own log.
pins_case = $(call pins_check,$(PINS_CASES)/$(1).def,$(PINS_CASES)/pins.csv) > $(PINS_SELFTEST)/pins_$(1).log 2>&1

# $(call pins_expect_failure,LOG,PATTERN) passes when the command before it ended with status 1 and its log names
# the fault. A crash of the script ends with status 1 too, but without the pattern.
pins_expect_failure = status=$$?; \
  if [ $$status -ne 1 ]; then echo "the bad case ended with status $$status, not 1, see $(1)"; exit 1; fi; \
  grep -q "$(2)" $(1) || { echo "the bad case failed without '$(2)', see $(1)"; exit 1; }; \
  echo "the bad case failed as expected:"; grep -m1 "$(2)" $(1)

# The good layout must pass with its one PASS line. Each bad one differs from it in one pin: moved by one track,
# removed, added, or on another layer. The last two are the good layout with a word that no PINS section holds,
# and a layout that does not exist.
check-pins-selftest:
	@mkdir -p $(PINS_SELFTEST)
	@$(call pins_case,good); status=$$?; cat $(PINS_SELFTEST)/pins_good.log; \
	  test $$status -eq 0 || { echo "the good case failed, see $(PINS_SELFTEST)/pins_good.log"; exit 1; }
	@test "$$(grep -c . $(PINS_SELFTEST)/pins_good.log)" -eq 1 && \
	  grep -q "^PASS pins: all 12 signal pins" $(PINS_SELFTEST)/pins_good.log || \
	  { echo "the good case did not end in one PASS line for its 12 pins, see $(PINS_SELFTEST)/pins_good.log"; exit 1; }
	@$(call pins_case,moved); $(call pins_expect_failure,$(PINS_SELFTEST)/pins_moved.log,FAIL pins: moved: req_valid)
	@$(call pins_case,missing); \
	$(call pins_expect_failure,$(PINS_SELFTEST)/pins_missing.log,FAIL pins: missing: ret_ready)
	@$(call pins_case,added); \
	$(call pins_expect_failure,$(PINS_SELFTEST)/pins_added.log,FAIL pins: added: fill_data\[2\])
	@$(call pins_case,layer); \
	$(call pins_expect_failure,$(PINS_SELFTEST)/pins_layer.log,FAIL pins: on another layer: fill_data\[1\] is on M2)
	@$(call pins_case,garbled); \
	$(call pins_expect_failure,$(PINS_SELFTEST)/pins_garbled.log,FAIL pins: line 47: cannot parse '+ LAYR')
	@$(call pins_case,absent); \
	$(call pins_expect_failure,$(PINS_SELFTEST)/pins_absent.log,FAIL pins: cannot read the layout)
