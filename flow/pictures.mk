# LAYOUT PICTURES
# Congestion maps of both levels from the global route guides, the top's placement by unit and the top's merged
# GDS, written to doc/images by make doc-pictures. PICTURES_RUN names the layouts in every picture, so a run on a
# frozen build folder should set it, for example PICTURES_RUN="route1 (layouts of commit 10c34e3)".
PICTURES_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
PICTURES_RUN ?= layouts of $(BUILD) at commit $(shell git rev-parse --short HEAD)
PICTURES_OUT ?= doc/images
PICTURES = $(PICTURES_PYTHON) -B flow/pictures
PICTURES_LEF = $(FLOW_HOME)/platforms/asap7/lef
PICTURES_TECH_LEF = $(PICTURES_LEF)/asap7_tech_1x_201209.lef
PICTURES_CELL_LEFS = $(foreach vt,R L SL,$(PICTURES_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PICTURES_MACRO_LEFS_l1_bank = $(PICTURES_LEF)/fakeram_256x64.lef
PICTURES_MACRO_LEFS_espoo_tex = $(PICTURES_LEF)/fakeregfile_64x64.lef $(BUILD)/l1_bank/views/l1_bank.lef
PICTURES_WIDTH_l1_bank = 1600
PICTURES_WIDTH_espoo_tex = 2400

# Routing layers from the level's configuration. The platform's layer adjustment is set at the floorplan, and a
# level's own scripts may set it again before the global route.
pictures_layers = $(shell sed -n 's/^export MIN_ROUTING_LAYER *= *//p' flow/$(1)/config.mk)-$(shell \
  sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/$(1)/config.mk)
pictures_adjustments = $(FLOW_HOME)/platforms/asap7/fastroute.tcl \
  $(shell grep -l '^ *set_global_routing_layer_adjustment' flow/$(1)/*.tcl)
pictures_top_def = $(firstword $(wildcard $(BUILD)/espoo_tex/final/espoo_tex.def) $(BUILD)/espoo_tex/place/espoo_tex.def)

.PHONY: doc-pictures picture-congestion-l1_bank picture-congestion-espoo_tex picture-units picture-merged \
  pictures-selftest

doc-pictures: picture-congestion-l1_bank picture-congestion-espoo_tex picture-units picture-merged \
  picture-spares-l1_bank picture-spares-espoo_tex picture-clock-espoo_tex picture-sram-gates-l1_bank \
  picture-sram-gates-espoo_tex

picture-congestion-l1_bank picture-congestion-espoo_tex: picture-congestion-%:
	$(PICTURES)/congestion_map.py --def $(BUILD)/$*/grt/$*.def \
	  --guides $(BUILD)/$*/results/asap7/$*/base/route.guide \
	  --lef $(PICTURES_TECH_LEF) $(PICTURES_MACRO_LEFS_$*) --layers $(call pictures_layers,$*) \
	  --adjustments $(call pictures_adjustments,$*) --title "$* global route congestion" --run "$(PICTURES_RUN)" \
	  --width $(PICTURES_WIDTH_$*) --out $(PICTURES_OUT)/$*_congestion.png --summary $(PICTURES_OUT)/$*_congestion.txt

picture-units:
	$(PICTURES)/unit_map.py --def $(pictures_top_def) \
	  --lef $(PICTURES_TECH_LEF) $(PICTURES_CELL_LEFS) $(PICTURES_MACRO_LEFS_espoo_tex) \
	  --title "espoo_tex placement by unit" --run "$(PICTURES_RUN)" --out $(PICTURES_OUT)/espoo_tex_units.png

picture-merged:
	$(PICTURES)/merged_image.py --gds $(BUILD)/espoo_tex/final/espoo_tex.gds \
	  --layer-properties $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --title "espoo_tex merged layout" \
	  --run "$(PICTURES_RUN)" --out $(PICTURES_OUT)/espoo_tex_merged.png

# A guide line without its layer must stop the congestion map, and so must a missing DEF stop the unit map.
PICTURES_SELFTEST = $(BUILD)/checks/selftest/pictures
PICTURES_CASE = --def tests/cases/checks/pictures_small.def --lef $(PICTURES_TECH_LEF) --layers M2-M3 \
  --adjustments $(FLOW_HOME)/platforms/asap7/fastroute.tcl --title selftest --run selftest

pictures-selftest:
	@mkdir -p $(PICTURES_SELFTEST)
	$(PICTURES)/congestion_map.py $(PICTURES_CASE) --guides tests/cases/checks/pictures_good.guide \
	  --out $(PICTURES_SELFTEST)/good.png --summary $(PICTURES_SELFTEST)/good.txt > $(PICTURES_SELFTEST)/good.log
	@$(PICTURES)/congestion_map.py $(PICTURES_CASE) --guides tests/cases/checks/pictures_bad.guide \
	  --out $(PICTURES_SELFTEST)/bad.png --summary $(PICTURES_SELFTEST)/bad.txt > $(PICTURES_SELFTEST)/bad.log 2>&1; \
	status=$$?; if [ $$status -eq 0 ]; then echo "the bad guide passed, see $(PICTURES_SELFTEST)/bad.log"; exit 1; fi; \
	grep -q "FAIL pictures: .*pictures_bad.guide:5: guide line not understood" $(PICTURES_SELFTEST)/bad.log || \
	  { echo "the bad guide failed without naming its line, see $(PICTURES_SELFTEST)/bad.log"; exit 1; }; \
	echo "the bad guide failed as expected:"; cat $(PICTURES_SELFTEST)/bad.log
	@$(PICTURES)/unit_map.py --def $(PICTURES_SELFTEST)/missing.def --lef $(PICTURES_TECH_LEF) --title selftest \
	  --run selftest --out $(PICTURES_SELFTEST)/missing.png > $(PICTURES_SELFTEST)/missing.log 2>&1; \
	status=$$?; if [ $$status -eq 0 ]; then echo "the missing DEF passed, see $(PICTURES_SELFTEST)/missing.log"; exit 1; fi; \
	grep -q "FAIL pictures: missing input" $(PICTURES_SELFTEST)/missing.log || \
	  { echo "the missing DEF failed without saying so, see $(PICTURES_SELFTEST)/missing.log"; exit 1; }; \
	echo "the missing DEF failed as expected:"; cat $(PICTURES_SELFTEST)/missing.log

# SPARE CLUSTERS
# Each level's final placement with one mark for each spare cluster.
.PHONY: picture-spares-l1_bank picture-spares-espoo_tex
picture-spares-l1_bank picture-spares-espoo_tex: picture-spares-%:
	$(PICTURES)/spare_map.py --def $(BUILD)/$*/final/$*.def \
	  --lef $(PICTURES_TECH_LEF) $(PICTURES_CELL_LEFS) $(PICTURES_MACRO_LEFS_$*) \
	  --title "$* spare clusters" --run "$(PICTURES_RUN)" --width $(PICTURES_WIDTH_$*) \
	  --out $(PICTURES_OUT)/$*_spares.png

# SRAM CLOCK GATES
# Each level's SRAMs with the clock gate and buffer in front of every clock pin and the routed wires between them.
.PHONY: picture-sram-gates-l1_bank picture-sram-gates-espoo_tex
picture-sram-gates-l1_bank picture-sram-gates-espoo_tex: picture-sram-gates-%:
	$(PICTURES)/sram_gates.py --def $(BUILD)/$*/final/$*.def \
	  --lef $(PICTURES_TECH_LEF) $(PICTURES_CELL_LEFS) $(PICTURES_MACRO_LEFS_$*) \
	  --title "$* SRAM clock gates" --run "$(PICTURES_RUN)" --width $(PICTURES_WIDTH_$*) \
	  --out $(PICTURES_OUT)/$*_sram_gates.png

# CLOCK TREE
# The top's registers coloured by clock arrival at SS, from a clock survey of the final layout with its extracted
# parasitics. The old sink list is removed first, so a survey that stops leaves nothing to draw.
PICTURES_CLOCK = $(BUILD)/pictures/clock_survey
PICTURES_THREADS ?= 4

.PHONY: picture-clock-espoo_tex
picture-clock-espoo_tex:
	@mkdir -p $(PICTURES_CLOCK)
	@rm -f $(PICTURES_CLOCK)/sinks_SS.csv
	LEF_FILES="$(PICTURES_TECH_LEF) $(PICTURES_CELL_LEFS) $(PICTURES_MACRO_LEFS_espoo_tex)" \
	LIB_FILES="$(strip $(call checks_libs_espoo_tex,SS))" \
	DEF_FILE=$(BUILD)/espoo_tex/final/espoo_tex.def \
	SPEF_FILE=$(BUILD)/espoo_tex/results/asap7/espoo_tex/base/6_final.spef \
	SDC_FILE=flow/constraints/espoo_tex_func.sdc CORNER=SS OUT_DIR=$(PICTURES_CLOCK) \
	  openroad -no_init -no_splash -threads $(PICTURES_THREADS) -exit flow/espoo_tex/clock_survey.tcl \
	  > $(PICTURES_CLOCK)/SS.log 2>&1 || { tail -5 $(PICTURES_CLOCK)/SS.log; exit 1; }
	$(PICTURES)/clock_map.py --def $(BUILD)/espoo_tex/final/espoo_tex.def \
	  --lef $(PICTURES_TECH_LEF) $(PICTURES_CELL_LEFS) $(PICTURES_MACRO_LEFS_espoo_tex) \
	  --sinks $(PICTURES_CLOCK)/sinks_SS.csv --title "espoo_tex clock arrival" --run "$(PICTURES_RUN)" \
	  --width $(PICTURES_WIDTH_espoo_tex) --out $(PICTURES_OUT)/espoo_tex_clock.png
