# SRAM CLOCK GATES
# Every SRAM clock pin of the routed layout must hang behind its clock gate through buffers only, and no clock gate
# may be unloaded. The bad cases break the bank's layout in the checker's own session, once for each fault.
SRAM_CLOCKS_OUT = $(BUILD)/checks/sram_clocks
SRAM_CLOCKS_LEF = $(FLOW_HOME)/platforms/asap7/lef
SRAM_CLOCKS_CELL_LEFS = $(SRAM_CLOCKS_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(SRAM_CLOCKS_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_CLOCKS_LEFS_l1_bank = $(SRAM_CLOCKS_CELL_LEFS) $(SRAM_CLOCKS_LEF)/fakeram_256x64.lef
SRAM_CLOCKS_LEFS_espoo_tex = $(SRAM_CLOCKS_CELL_LEFS) $(SRAM_CLOCKS_LEF)/fakeregfile_64x64.lef \
  $(BUILD)/l1_bank/views/l1_bank.lef

# $(call sram_clocks_check,LEVEL,BREAK,LOG)
sram_clocks_check = LEF_FILES="$(SRAM_CLOCKS_LEFS_$(1))" DEF_FILE=$(BUILD)/$(1)/final/$(1).def BREAK=$(2) \
  openroad -exit -no_init -no_splash -threads 1 flow/checks/sram_clocks.tcl > $(3) 2>&1

.PHONY: check-sram-clocks-l1_bank check-sram-clocks-espoo_tex check-sram-clocks-selftest

check-sram-clocks-l1_bank check-sram-clocks-espoo_tex: check-sram-clocks-%:
	@mkdir -p $(SRAM_CLOCKS_OUT)
	@$(call sram_clocks_check,$*,,$(SRAM_CLOCKS_OUT)/$*.log); status=$$?; \
	  grep -E "^(PASS|FAIL|fault)" $(SRAM_CLOCKS_OUT)/$*.log || tail -5 $(SRAM_CLOCKS_OUT)/$*.log; test $$status -eq 0

check-sram-clocks-selftest:
	@mkdir -p $(SRAM_CLOCKS_OUT)
	@for case in "ungated:is on an ungated net" "unloaded:is unloaded"; do \
	  fault=$${case%%:*}; pattern=$${case#*:}; \
	  $(call sram_clocks_check,l1_bank,$$fault,$(SRAM_CLOCKS_OUT)/selftest_$$fault.log); status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "^fault: .*$$pattern" $(SRAM_CLOCKS_OUT)/selftest_$$fault.log; then \
	    echo "the $$fault case did not fail as it should, see $(SRAM_CLOCKS_OUT)/selftest_$$fault.log"; exit 1; \
	  fi; \
	  echo "the $$fault case failed as expected:"; grep "^fault" $(SRAM_CLOCKS_OUT)/selftest_$$fault.log; \
	done
