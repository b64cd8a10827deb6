# SIMULATION
POPPY ?= poppy
FLOW_HOME ?= /opt/orfs/flow
BENCH_DIR := $(BUILD)/bench
BENCH_TOP := espoo_tex_tb
BENCH_TESTS := workload latency locks hitmix limits fills invalidate ahb reset_core reset_fabric reset_both cases
BENCH_RESET_TESTS := reset_core reset_fabric reset_both
BENCH_SEED ?= 1
BENCH_STARTS ?= 1 2 3
BENCH_PERIOD_NS ?= 0.909
BENCH_THREADS ?= 4

# The clock gate cell comes from the platform's behavioural models, which keep
# their primitives in the buffer file.
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v

.PHONY: bench-sim bench-random

$(BENCH_DIR)/files.f: design.json
	@mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print("\n".join(design["files"] + design["bench"]["files"]))' $< > $@

# One run writes its log and prints its verdict. It passes on BENCH PASS as
# its last verdict with a clean exit, which a failed assertion also takes away.
# Arguments are the test, the log name and extra options.
define bench_run
$(POPPY) sim -f $(BENCH_DIR)/files.f $(BENCH_CELLS) --top $(BENCH_TOP) --seed $(BENCH_SEED) --threads $(BENCH_THREADS) $(3) \
  +test=$(1) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$(2).log 2>&1; \
code=$$?; \
verdict=$$(grep -h '^BENCH' $(BENCH_DIR)/$(2).log | tail -1); \
echo "$(2): $${verdict:-no verdict}, exit $$code"; \
if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi
endef

bench-sim: $(BENCH_DIR)/files.f
	@passed=0; failed=0; \
	for test in $(BENCH_TESTS); do \
	  $(call bench_run,$$test,$$test,); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The reset runs again, each from random starting values in the design. The design's own assertions are left to
# the four-state runs: from a random start the banks' two reset stages hold random values for two edges, so a
# range assertion can fire before any reset has reached it.
bench-random: $(BENCH_DIR)/files.f
	@passed=0; failed=0; \
	for start in $(BENCH_STARTS); do \
	  for test in $(BENCH_RESET_TESTS); do \
	    $(call bench_run,$$test,$$test.random$$start,--two-state=random:$$start --two-state-module espoo_tex --two-state-no-assert); \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# LATENCY ON THE ROUTED NETLISTS
# The latency run on the top's routed netlist with its four banks, from the platform's cell models and with no
# timing. The kit models the RVT cells only, so the LVT and SLVT cells get renamed copies in the run's own folder.
# The bench holds scan_en at 0.
BENCH_NETLIST_TOP ?= $(BUILD)/espoo_tex/final/espoo_tex.v
BENCH_NETLIST_BANK ?= $(BUILD)/l1_bank/final/l1_bank.v
BENCH_NETLIST_DIR ?= $(BUILD)/bench_netlist
BENCH_NETLIST_TESTS ?= latency
BENCH_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_MACRO_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeregfile_64x64.sv
BENCH_TB := tb/espoo_tex_tb_pkg.sv tb/espoo_tex_tb.sv

.PHONY: bench-netlist-latency

$(BENCH_NETLIST_DIR)/cells.f:
	mkdir -p $(@D)/cells
	for vt in L SL; do \
	  for model in $(BENCH_MODELS)/asap7sc7p5t_*.v $(BENCH_MODELS)/empty.v; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/cells/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	ls $(BENCH_MODELS)/asap7sc7p5t_*.v $(BENCH_MODELS)/empty.v $(@D)/cells/*_L.v $(@D)/cells/*_SL.v > $@

bench-netlist-latency: $(BENCH_NETLIST_DIR)/cells.f
	@for file in $(BENCH_NETLIST_TOP) $(BENCH_NETLIST_BANK); do \
	  test -f $$file || { echo "bench-netlist-latency: missing $$file"; exit 1; }; \
	done
	@passed=0; failed=0; \
	for test in $(BENCH_NETLIST_TESTS); do \
	  $(POPPY) sim -nospecify -f $< $(BENCH_MACRO_MODELS) $(BENCH_NETLIST_TOP) $(BENCH_NETLIST_BANK) $(BENCH_TB) \
	    --top $(BENCH_TOP) --seed $(BENCH_SEED) --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
	    +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_NETLIST_DIR)/$$test.log 2>&1; \
	  code=$$?; \
	  verdict=$$(grep -h '^BENCH' $(BENCH_NETLIST_DIR)/$$test.log | tail -1); \
	  echo "$$test on the netlists: $${verdict:-no verdict}, exit $$code"; \
	  grep -h '^FIGURE .*latency\|^FIGURE l1_farthest' $(BENCH_NETLIST_DIR)/$$test.log; \
	  if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
