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
