.PHONY: abstract-l1_bank floorplan-espoo_tex place-espoo_tex

corner_libs = $(foreach vt,RVT LVT SLVT, \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
LAYOUT_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# BANK VIEWS
# The top is placed on an abstract of the placed bank: one LEF, and a timing view for each corner written in a
# session of its own from the bank's constraints without their driving cells, whose delay would otherwise be
# counted into every arc.
VIEWS_l1_bank = $(BUILD)/l1_bank/views
VIEW_CORNERS = SS TT FF
BANK_PLACED = $(BUILD)/l1_bank/place/l1_bank.def
BANK_VIEW_RUN = LEF_FILES="$(LAYOUT_LEFS) $(ASAP7_LEF)/fakeram_256x64.lef" DEF_FILE=$(BANK_PLACED) \
  PLATFORM_DIR=$(ASAP7) $(LAYPNR) -exit -no_init -threads $(THREADS) flow/espoo_tex/bank_views.tcl

$(VIEWS_l1_bank)/l1_bank_views.sdc: $(SDC_l1_bank) $(BANK_PLACED)
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $(SDC_l1_bank) > $@

$(VIEWS_l1_bank)/l1_bank.lef: $(BANK_PLACED) flow/espoo_tex/bank_views.tcl
	mkdir -p $(@D)
	VIEW_CORNER= VIEW_FILE=$@ $(BANK_VIEW_RUN) > $(@D)/l1_bank_lef.log 2>&1 || { tail -20 $(@D)/l1_bank_lef.log; exit 1; }

$(VIEWS_l1_bank)/l1_bank_%.lib: $(VIEWS_l1_bank)/l1_bank_views.sdc flow/espoo_tex/bank_views.tcl
	VIEW_CORNER=$* VIEW_FILE=$@ VIEW_LIBS="$(call corner_libs,$*) $(ASAP7_LIB)/fakeram_256x64.lib" \
	SDC_FILE=$< $(BANK_VIEW_RUN) > $(@D)/l1_bank_$*.log 2>&1 || { tail -20 $(@D)/l1_bank_$*.log; exit 1; }

abstract-l1_bank: $(VIEWS_l1_bank)/l1_bank.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_l1_bank)/l1_bank_$(corner).lib)

# TOP LAYOUT
# The top runs the ORFS stages on laypnr like the bank, on its synthesized netlist and the bank's views. Both
# may be pointed elsewhere (TOP_NETLIST with TOP_NETLIST_DONE, L1_BANK_VIEWS) while their own targets are not
# built.
TOP_NETLIST ?= $(BUILD)/espoo_tex/synth/espoo_tex.v
TOP_NETLIST_DONE ?= $(BUILD)/espoo_tex/synth/netlist.done
L1_BANK_VIEWS ?= $(VIEWS_l1_bank)
FLOORPLAN_espoo_tex = $(BUILD)/espoo_tex/floorplan/floorplan.tcl
floorplan_value = $(shell sed -n 's/^set $(1) {\(.*\)}$$/\1/p' $(FLOORPLAN_espoo_tex))

ORFS_espoo_tex = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/espoo_tex/config.mk) WORK_HOME=$(abspath $(BUILD)/espoo_tex) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) SDC_FILE=$(abspath $(SDC_espoo_tex)) \
  L1_BANK_VIEWS=$(abspath $(L1_BANK_VIEWS)) FLOORPLAN_NUMBERS=$(abspath $(FLOORPLAN_espoo_tex)) \
  DIE_AREA="$(call floorplan_value,die_area)" CORE_AREA="$(call floorplan_value,core_area)"
RESULTS_espoo_tex = $(BUILD)/espoo_tex/results/asap7/espoo_tex/base
REPORTS_espoo_tex = $(BUILD)/espoo_tex/reports/asap7/espoo_tex/base
LOGS_espoo_tex = $(BUILD)/espoo_tex/logs/asap7/espoo_tex/base
TOP_LEFS = $(LAYOUT_LEFS) $(ASAP7_LEF)/fakeregfile_64x64.lef $(L1_BANK_VIEWS)/l1_bank.lef

FLOORPLAN_INPUTS_espoo_tex = flow/espoo_tex/config.mk flow/espoo_tex/scan_replace.tcl flow/espoo_tex/floorplan.tcl \
  flow/espoo_tex/check_macros.tcl flow/espoo_tex/tapcell.tcl flow/espoo_tex/pdn.tcl flow/l1_bank/check_supply.tcl
PLACE_INPUTS_espoo_tex = flow/espoo_tex/pins.tcl flow/espoo_tex/scan_stitch.tcl flow/espoo_tex/repair_place.tcl \
  flow/espoo_tex/report_place.tcl \
  flow/espoo_tex/image.tcl

$(FLOORPLAN_espoo_tex): $(TOP_NETLIST_DONE) $(L1_BANK_VIEWS)/l1_bank.lef flow/floorplan_espoo_tex.py
	mkdir -p $(@D)
	python3 flow/floorplan_espoo_tex.py --bank-lef $(L1_BANK_VIEWS)/l1_bank.lef --netlist $(TOP_NETLIST) \
	  --lef $(LAYOUT_LEFS) $(ASAP7_LEF)/fakeregfile_64x64.lef --tcl $@ | tee $(@D)/floorplan.txt

$(BUILD)/espoo_tex/floorplan/inputs.sha: $(FLOORPLAN_espoo_tex) $(L1_BANK_VIEWS)/l1_bank_SS.lib FORCE
	$(call content_stamp,sha256sum $(TOP_NETLIST) $(SDC_espoo_tex) $(FLOORPLAN_espoo_tex) $(FLOORPLAN_INPUTS_espoo_tex) \
	  $(L1_BANK_VIEWS)/l1_bank.lef $(L1_BANK_VIEWS)/l1_bank_SS.lib tools/top.mk)

# The netlist is read under --no-guess, which stops at a constraint that matches nothing; check_macros.tcl stops
# at an illegal macro place and check_supply.tcl at an unconnected supply pin.
# ORFS first runs an empty script to print its notice, which --no-guess fails as a run with nothing checked; its
# stamp is made here instead.
$(BUILD)/espoo_tex/floorplan/espoo_tex.def: $(BUILD)/espoo_tex/floorplan/inputs.sha
	mkdir -p $(RESULTS_espoo_tex) $(BUILD)/espoo_tex/objects/asap7/espoo_tex/base
	touch $(BUILD)/espoo_tex/objects/asap7/espoo_tex/base/copyright.txt
	cp $(TOP_NETLIST) $(RESULTS_espoo_tex)/1_2_yosys.v
	cp $(SDC_espoo_tex) $(RESULTS_espoo_tex)/1_2_yosys.sdc
	$(ORFS_espoo_tex) OPENROAD_CMD="$(LAYPNR) -exit -no_init -threads $(THREADS) --no-guess" do-1_synth
	$(ORFS_espoo_tex) do-floorplan
	ODB_FILE=$(RESULTS_espoo_tex)/2_floorplan.odb DEF_FILE=$@ $(LAYPNR) -exit -no_init -threads $(THREADS) \
	  $(FLOW_HOME)/scripts/write_def.tcl

$(BUILD)/espoo_tex/place/inputs.sha: $(BUILD)/espoo_tex/floorplan/espoo_tex.def FORCE
	$(call content_stamp,cat $(BUILD)/espoo_tex/floorplan/inputs.sha; sha256sum $(PLACE_INPUTS_espoo_tex))

# report_place.tcl stops at an unconstrained endpoint and at a cell off the supply grid.
$(BUILD)/espoo_tex/place/espoo_tex.def: $(BUILD)/espoo_tex/place/inputs.sha
	$(ORFS_espoo_tex) do-place
	ODB_FILE=$(RESULTS_espoo_tex)/3_place.odb DEF_FILE=$@ $(LAYPNR) -exit -no_init -threads $(THREADS) \
	  $(FLOW_HOME)/scripts/write_def.tcl
	cp $(REPORTS_espoo_tex)/espoo_tex_place_timing.rpt $(REPORTS_espoo_tex)/espoo_tex_place_spine.rpt \
	  $(REPORTS_espoo_tex)/espoo_tex_place_summary.rpt $(@D)/
	cp $(RESULTS_espoo_tex)/espoo_tex_place.v $(@D)/espoo_tex.v
	DEF_FILE=$(abspath $@) IMAGE_FILE=$(abspath $(@D)/espoo_tex.png) LEF_FILES="$(abspath $(TOP_LEFS))" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/espoo_tex/image.tcl

floorplan-espoo_tex: $(BUILD)/espoo_tex/floorplan/espoo_tex.def
place-espoo_tex: $(BUILD)/espoo_tex/place/espoo_tex.def
