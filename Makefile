# Thread count for every tool run, pinned so that runs repeat exactly
THREADS ?= 8

BUILD := build

.PHONY: all ci model bench synth place route signoff clean

all: place

include tools/tools.mk
-include tools/top.mk
-include tools/sim.mk
-include tools/checks.mk
-include flow/ci.mk
-include flow/flow.mk
-include model/model.mk
-include tb/tb.mk

clean:
	rm -rf $(BUILD)/*
