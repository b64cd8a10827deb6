# POWER RECORD
# R14_BUILD is the folder of release 1.4's release build, with signoff/, l1_bank/ and espoo_tex/ in it. It has
# no default, since build/ of this checkout holds another run.
R14_BUILD ?=
POWER_RECORD_OUT ?= runs/power/release1.4
POWER_RECORD_WORK ?= $(or $(BUILD),build)/power/release1.4
POWER_RECORD_SIGNOFF = $(R14_BUILD)/signoff
POWER_RECORD_VIEWS = $(R14_BUILD)/l1_bank/views
POWER_RECORD = python3 -B flow/power/power_record.py --bank $(POWER_RECORD_SIGNOFF)/l1_bank \
  --top $(POWER_RECORD_SIGNOFF)/espoo_tex

.PHONY: power-record-1.4

# $(call power_slack,LEVEL,NAME) runs the SS enable slack of one level on the pins the generator listed.
power_slack = POWER_SIGNOFF=$(POWER_RECORD_SIGNOFF)/$(1) POWER_VIEWS=$(POWER_RECORD_VIEWS) \
  POWER_PINS=$(POWER_RECORD_WORK)/enable_pins_$(2).txt POWER_SLACK=$(POWER_RECORD_WORK)/enable_slack_$(2).tsv \
  openroad -no_splash -threads 4 -exit flow/power/enable_slack.tcl > $(POWER_RECORD_WORK)/enable_slack_$(2).log 2>&1; \
  grep -q "^SLACK DONE" $(POWER_RECORD_WORK)/enable_slack_$(2).log || { cat $(POWER_RECORD_WORK)/enable_slack_$(2).log; exit 1; }

power-record-1.4:
	@test -n "$(R14_BUILD)" || { echo "FAIL power record: set R14_BUILD to release 1.4's release build"; exit 1; }
	@mkdir -p $(POWER_RECORD_WORK) $(POWER_RECORD_OUT)
	@$(POWER_RECORD) enables --out $(POWER_RECORD_WORK)
	@$(call power_slack,l1_bank,bank)
	@$(call power_slack,espoo_tex,top)
	@$(POWER_RECORD) tables --out $(POWER_RECORD_OUT) --bank-slack $(POWER_RECORD_WORK)/enable_slack_bank.tsv \
	  --top-slack $(POWER_RECORD_WORK)/enable_slack_top.tsv

# RELEASE 1.5 GAINS
# R15_BANK and R15_TOP are release 1.5's sign-off folders of l1_bank and espoo_tex. The gains are taken against
# R14_BUILD's sign-off.
R15_BANK ?=
R15_TOP ?=
POWER_GAINS_OUT ?= runs/power/release1.5

.PHONY: power-record-1.5

power-record-1.5:
	@test -n "$(R14_BUILD)" || { echo "FAIL power record: set R14_BUILD to release 1.4's release build"; exit 1; }
	@test -n "$(R15_BANK)" || { echo "FAIL power record: set R15_BANK to release 1.5's sign-off folder of l1_bank"; exit 1; }
	@test -n "$(R15_TOP)" || { echo "FAIL power record: set R15_TOP to release 1.5's sign-off folder of espoo_tex"; exit 1; }
	@mkdir -p $(POWER_GAINS_OUT)
	@python3 -B flow/power/power_record.py gains --bank $(R15_BANK) --top $(R15_TOP) \
	  --bank-before $(POWER_RECORD_SIGNOFF)/l1_bank --top-before $(POWER_RECORD_SIGNOFF)/espoo_tex --out $(POWER_GAINS_OUT)
