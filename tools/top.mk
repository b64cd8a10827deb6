.PHONY: abstract-l1_bank floorplan-espoo_tex place-espoo_tex cts-espoo_tex grt-espoo_tex route-espoo_tex \
  final-espoo_tex views-espoo_tex signoff-espoo_tex

corner_libs = $(foreach vt,RVT LVT SLVT, \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
LAYOUT_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# BANK VIEWS
# The top is built on the routed bank's views (views-l1_bank). Before the bank is routed, the top can be placed
# on an abstract of the placed bank, kept apart in its own folder and taken with
# L1_BANK_VIEWS=$(BUILD)/l1_bank/abstract: one LEF, and a timing view for each corner written in a session of its
# own from the bank's constraints without their driving cells, whose delay would otherwise be counted into
# every arc.
ABSTRACT_l1_bank = $(BUILD)/l1_bank/abstract
VIEW_CORNERS = SS TT FF
BANK_PLACED = $(BUILD)/l1_bank/place/l1_bank.def
BANK_VIEW_RUN = LEF_FILES="$(LAYOUT_LEFS) $(ASAP7_LEF)/fakeram_256x64.lef" DEF_FILE=$(BANK_PLACED) \
  PLATFORM_DIR=$(ASAP7) $(LAYPNR) -exit -no_init -threads $(THREADS) flow/espoo_tex/bank_views.tcl

$(ABSTRACT_l1_bank)/l1_bank_views.sdc: $(SDC_l1_bank) $(BANK_PLACED)
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $(SDC_l1_bank) > $@

$(ABSTRACT_l1_bank)/l1_bank.lef: $(BANK_PLACED) flow/espoo_tex/bank_views.tcl
	mkdir -p $(@D)
	VIEW_CORNER= VIEW_FILE=$@ $(BANK_VIEW_RUN) > $(@D)/l1_bank_lef.log 2>&1 || { tail -20 $(@D)/l1_bank_lef.log; exit 1; }

$(ABSTRACT_l1_bank)/l1_bank_%.lib: $(ABSTRACT_l1_bank)/l1_bank_views.sdc flow/espoo_tex/bank_views.tcl
	VIEW_CORNER=$* VIEW_FILE=$@ VIEW_LIBS="$(call corner_libs,$*) $(ASAP7_LIB)/fakeram_256x64.lib" \
	SDC_FILE=$< $(BANK_VIEW_RUN) > $(@D)/l1_bank_$*.log 2>&1 || { tail -20 $(@D)/l1_bank_$*.log; exit 1; }

$(ABSTRACT_l1_bank)/views.done: $(ABSTRACT_l1_bank)/l1_bank.lef \
  $(foreach corner,$(VIEW_CORNERS),$(ABSTRACT_l1_bank)/l1_bank_$(corner).lib)
	touch $@

abstract-l1_bank: $(ABSTRACT_l1_bank)/views.done

# TOP LAYOUT
# The top runs the ORFS stages on laypnr like the bank, on its synthesized netlist and the routed bank's views.
# Both may be pointed elsewhere (TOP_NETLIST with TOP_NETLIST_DONE, L1_BANK_VIEWS) while their own targets are
# not built; any views folder holds a views.done.
TOP_NETLIST ?= $(BUILD)/espoo_tex/synth/espoo_tex.v
TOP_NETLIST_DONE ?= $(BUILD)/espoo_tex/synth/netlist.done
L1_BANK_VIEWS ?= $(BUILD)/l1_bank/views
FLOORPLAN_espoo_tex = $(BUILD)/espoo_tex/floorplan/floorplan.tcl
floorplan_value = $(shell sed -n 's/^set $(1) {\(.*\)}$$/\1/p' $(FLOORPLAN_espoo_tex))

ORFS_espoo_tex = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/espoo_tex/config.mk) WORK_HOME=$(abspath $(BUILD)/espoo_tex) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) SDC_FILE=$(abspath $(SDC_espoo_tex)) \
  L1_BANK_VIEWS=$(abspath $(L1_BANK_VIEWS)) FLOORPLAN_NUMBERS=$(abspath $(FLOORPLAN_espoo_tex)) \
  DIE_AREA="$(call floorplan_value,die_area)" CORE_AREA="$(call floorplan_value,core_area)" \
  ROUTER_SETTINGS_TCL=$(abspath tools/layout_settings.tcl)
RESULTS_espoo_tex = $(BUILD)/espoo_tex/results/asap7/espoo_tex/base
REPORTS_espoo_tex = $(BUILD)/espoo_tex/reports/asap7/espoo_tex/base
LOGS_espoo_tex = $(BUILD)/espoo_tex/logs/asap7/espoo_tex/base
TOP_LEFS = $(LAYOUT_LEFS) $(ASAP7_LEF)/fakeregfile_64x64.lef $(L1_BANK_VIEWS)/l1_bank.lef

FLOORPLAN_INPUTS_espoo_tex = tools/layout_settings.tcl flow/espoo_tex/config.mk flow/espoo_tex/scan_replace.tcl flow/espoo_tex/floorplan.tcl \
  flow/espoo_tex/check_macros.tcl flow/espoo_tex/tapcell.tcl flow/espoo_tex/pdn.tcl flow/l1_bank/check_supply.tcl
PLACE_INPUTS_espoo_tex = flow/espoo_tex/pins.tcl flow/espoo_tex/pins.csv flow/espoo_tex/global_place.tcl \
  flow/espoo_tex/scan_stitch.tcl flow/espoo_tex/scan_enable.tcl flow/spares.tcl flow/espoo_tex/spare_plan.tcl flow/untimed.tcl \
  flow/espoo_tex/repair_place.tcl \
  flow/espoo_tex/report_place.tcl \
  flow/espoo_tex/image.tcl

$(FLOORPLAN_espoo_tex): $(TOP_NETLIST_DONE) $(L1_BANK_VIEWS)/views.done flow/floorplan_espoo_tex.py
	mkdir -p $(@D)
	python3 flow/floorplan_espoo_tex.py --bank-lef $(L1_BANK_VIEWS)/l1_bank.lef --netlist $(TOP_NETLIST) \
	  --lef $(LAYOUT_LEFS) $(ASAP7_LEF)/fakeregfile_64x64.lef --tcl $@ | tee $(@D)/floorplan.txt

$(BUILD)/espoo_tex/floorplan/inputs.sha: $(FLOORPLAN_espoo_tex) FORCE
	$(call content_stamp,sha256sum $(TOP_NETLIST) $(SDC_espoo_tex) $(FLOORPLAN_espoo_tex) $(FLOORPLAN_INPUTS_espoo_tex) \
	  $(L1_BANK_VIEWS)/l1_bank.lef $(L1_BANK_VIEWS)/l1_bank_SS.lib; echo $(ORFS_espoo_tex))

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
	cp $(RESULTS_espoo_tex)/spares_plan.csv $(@D)/
	ODB_FILE=$(RESULTS_espoo_tex)/3_place.odb DEF_FILE=$@ $(LAYPNR) -exit -no_init -threads $(THREADS) \
	  $(FLOW_HOME)/scripts/write_def.tcl
	cp $(REPORTS_espoo_tex)/espoo_tex_place_timing.rpt $(REPORTS_espoo_tex)/espoo_tex_place_spine.rpt \
	  $(REPORTS_espoo_tex)/espoo_tex_place_summary.rpt $(@D)/
	cp $(RESULTS_espoo_tex)/espoo_tex_place.v $(@D)/espoo_tex.v
	DEF_FILE=$(abspath $@) IMAGE_FILE=$(abspath $(@D)/espoo_tex.png) LEF_FILES="$(abspath $(TOP_LEFS))" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/espoo_tex/image.tcl

floorplan-espoo_tex: $(BUILD)/espoo_tex/floorplan/espoo_tex.def
place-espoo_tex: $(BUILD)/espoo_tex/place/espoo_tex.def

# PINS ON THE FLOORPLAN
# pins.tcl and the pin table on the floorplan as it stands, then the pin check on the result: a test in seconds of
# a new table, without a placement run.
PINS_FLOORPLAN_DEF = $(BUILD)/espoo_tex/floorplan/espoo_tex_pins.def

.PHONY: check-pins-floorplan
check-pins-floorplan:
	@test -f $(RESULTS_espoo_tex)/2_floorplan.odb || { echo "FAIL pins: no floorplan of espoo_tex in $(BUILD)"; exit 1; }
	@rm -f $(PINS_FLOORPLAN_DEF)
	@ODB_FILE=$(RESULTS_espoo_tex)/2_floorplan.odb DEF_FILE=$(PINS_FLOORPLAN_DEF) $(LAYPNR) -exit -no_init \
	  -threads $(THREADS) flow/espoo_tex/pins_floorplan.tcl > $(BUILD)/espoo_tex/floorplan/pins.log 2>&1 || \
	  { grep -A1 'error arose' $(BUILD)/espoo_tex/floorplan/pins.log; \
	    echo "FAIL pins: see $(BUILD)/espoo_tex/floorplan/pins.log"; exit 1; }
	@$(call pins_check,$(PINS_FLOORPLAN_DEF),$(PIN_PLAN))

# CLOCK TREE, ROUTING AND FINISH
# The later stages read route.mk, which includes config.mk and adds the settings from the clock tree on. ORFS
# keeps SDC_FILE for its first stage alone, so the constraints that the clock tree stage sources again reach it
# as TOP_SDC_FILE.
L1_BANK_GDS ?= $(BUILD)/l1_bank/final/l1_bank.gds
ORFS_ROUTE_espoo_tex = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/espoo_tex/route.mk) WORK_HOME=$(abspath $(BUILD)/espoo_tex) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) TOP_SDC_FILE=$(abspath $(SDC_espoo_tex)) \
  L1_BANK_VIEWS=$(abspath $(L1_BANK_VIEWS)) L1_BANK_GDS=$(abspath $(L1_BANK_GDS)) \
  FLOORPLAN_NUMBERS=$(abspath $(FLOORPLAN_espoo_tex)) ROUTER_SETTINGS_TCL=$(abspath tools/layout_settings.tcl) \
  POST_DETAIL_ROUTE_TCL=$(abspath flow/espoo_tex/route_clock.tcl) FINISH_ROUTE_TCL=$(abspath tools/finish_route.tcl)
write_def_espoo_tex = ODB_FILE=$(RESULTS_espoo_tex)/$(1) DEF_FILE=$(2) $(LAYPNR) -exit -no_init -threads $(THREADS) \
  $(FLOW_HOME)/scripts/write_def.tcl

CTS_INPUTS_espoo_tex = tools/layout_settings.tcl flow/espoo_tex/route.mk flow/espoo_tex/cts.tcl flow/espoo_tex/post_cts.tcl \
  flow/espoo_tex/balance_clock.tcl flow/espoo_tex/scan_enable.tcl \
  flow/espoo_tex/clock_latency.tcl flow/espoo_tex/report_timing.tcl flow/sram_clocks.tcl
GRT_INPUTS_espoo_tex = flow/espoo_tex/pre_global_route.tcl flow/espoo_tex/global_route.tcl flow/espoo_tex/balance_clock.tcl
ROUTE_INPUTS_espoo_tex = flow/espoo_tex/detail_route.tcl tools/finish_route.tcl flow/espoo_tex/fill.tcl \
  flow/espoo_tex/route_clock.tcl flow/espoo_tex/balance_clock.tcl flow/espoo_tex/clock_latency.tcl
FINAL_INPUTS_espoo_tex = flow/espoo_tex/final_layers.tcl flow/espoo_tex/final_report.tcl flow/espoo_tex/image.tcl

$(BUILD)/espoo_tex/cts/inputs.sha: $(BUILD)/espoo_tex/place/espoo_tex.def FORCE
	$(call content_stamp,cat $(BUILD)/espoo_tex/place/inputs.sha; sha256sum $(CTS_INPUTS_espoo_tex))

$(BUILD)/espoo_tex/cts/espoo_tex.def: $(BUILD)/espoo_tex/cts/inputs.sha
	$(ORFS_ROUTE_espoo_tex) do-cts
	$(call write_def_espoo_tex,4_cts.odb,$@)
	cp $(REPORTS_espoo_tex)/espoo_tex_cts_*.rpt $(@D)/

$(BUILD)/espoo_tex/grt/inputs.sha: $(BUILD)/espoo_tex/cts/espoo_tex.def FORCE
	$(call content_stamp,cat $(BUILD)/espoo_tex/cts/inputs.sha; sha256sum $(GRT_INPUTS_espoo_tex))

# global_route.tcl ends the stage with a full route, after a line "Full global route". laypnr reports a route
# that overfills the derated capacity with GRT-9010, adding "all have free tracks" where every such edge still
# has tracks left in the layer's 5 % reserve, and one with more wires than tracks with GRT-9014. Detailed routing
# starts only from a route that fits the tracks; edges in the reserve are counted in the summary.
$(BUILD)/espoo_tex/grt/espoo_tex.def: $(BUILD)/espoo_tex/grt/inputs.sha
	$(ORFS_ROUTE_espoo_tex) do-5_1_grt
	cp $(REPORTS_espoo_tex)/espoo_tex_grt_*.rpt $(@D)/
	sed -n '/^Full global route/,$$p' $(LOGS_espoo_tex)/5_1_grt.log | grep 'GRT-90\(10\|14\)' > $(@D)/overflow.txt || true
	reserve=$$(sed -n 's/.*GRT-9010\] \([0-9]*\) gcell edges.*all have free tracks.*/\1/p' $(@D)/overflow.txt | tail -1); \
	over=$$(grep -v 'all have free tracks' $(@D)/overflow.txt | sed -n 's/.*GRT-90\(10\|14\)\] \([0-9]*\) gcell edges.*/\2/p' | tail -1); \
	echo "overflow     $${over:-0} gcell edges over the tracks, $${reserve:-0} into the reserve" >> $(@D)/espoo_tex_grt_summary.rpt; \
	if [ -n "$$over" ]; then echo "the global route of espoo_tex ends with $$over gcell edges over the tracks"; exit 1; fi
	$(call write_def_espoo_tex,5_1_grt.odb,$@)

# detail_route.tcl stops before detailed routing unless setup at global route is nearly met.
$(BUILD)/espoo_tex/route/inputs.sha: $(BUILD)/espoo_tex/grt/espoo_tex.def FORCE
	$(call content_stamp,cat $(BUILD)/espoo_tex/grt/inputs.sha; sha256sum $(ROUTE_INPUTS_espoo_tex))

$(BUILD)/espoo_tex/route/espoo_tex.def: $(BUILD)/espoo_tex/route/inputs.sha
	$(ORFS_ROUTE_espoo_tex) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def_espoo_tex,5_route.odb,$@)
	cp $(REPORTS_espoo_tex)/5_route_drc.rpt $(@D)/

$(BUILD)/espoo_tex/final/inputs.sha: $(BUILD)/espoo_tex/route/espoo_tex.def $(L1_BANK_GDS) FORCE
	$(call content_stamp,cat $(BUILD)/espoo_tex/route/inputs.sha; sha256sum $(FINAL_INPUTS_espoo_tex) $(L1_BANK_GDS))

# The GDS is the flow's merge of the final DEF with the cells' GDS and the routed bank's. The ROB SRAMs have no
# layout and stay empty.
$(BUILD)/espoo_tex/final/espoo_tex.def: $(BUILD)/espoo_tex/final/inputs.sha
	$(ORFS_ROUTE_espoo_tex) do-finish
	$(ORFS_ROUTE_espoo_tex) do-gds
	cp $(RESULTS_espoo_tex)/6_final.gds $(@D)/espoo_tex.gds
	cp $(RESULTS_espoo_tex)/6_final.v $(@D)/espoo_tex.v
	cp $(REPORTS_espoo_tex)/espoo_tex_final_*.rpt $(@D)/
	cp $(RESULTS_espoo_tex)/6_final.def $@
	DEF_FILE=$(abspath $@) IMAGE_FILE=$(abspath $(@D)/espoo_tex.png) LEF_FILES="$(abspath $(TOP_LEFS))" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/espoo_tex/image.tcl

# VIEWS
# Hand-off views of the top: an abstract, a timing view for each corner from the functional constraints without
# their driving cells, each in a session of its own, the netlist, the extracted parasitics and the constraints as
# the layout was closed with them.
VIEWS_espoo_tex = $(BUILD)/espoo_tex/views
view_libs_espoo_tex = $(call corner_libs,$(1)) $(ASAP7_LIB)/fakeregfile_64x64.lib $(L1_BANK_VIEWS)/l1_bank_$(1).lib
VIEW_RUN_espoo_tex = LEF_FILES="$(TOP_LEFS)" DEF_FILE=$(BUILD)/espoo_tex/final/espoo_tex.def \
  SPEF_FILE=$(RESULTS_espoo_tex)/6_final.spef SDC_FILE=$(VIEWS_espoo_tex)/espoo_tex_views.sdc \
  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/espoo_tex/views.tcl

$(VIEWS_espoo_tex)/views.done: $(BUILD)/espoo_tex/final/espoo_tex.def flow/espoo_tex/views.tcl \
  flow/constraints/espoo_tex_func.sdc
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' flow/constraints/espoo_tex_func.sdc > $(@D)/espoo_tex_views.sdc
	VIEW_CORNER= VIEW_FILE=$(@D)/espoo_tex.lef $(VIEW_RUN_espoo_tex) > $(@D)/espoo_tex_lef.log 2>&1 \
	  || { tail -20 $(@D)/espoo_tex_lef.log; exit 1; }
	$(foreach corner,SS TT FF,VIEW_CORNER=$(corner) VIEW_FILE=$(@D)/espoo_tex_$(corner).lib \
	  VIEW_LIBS="$(call view_libs_espoo_tex,$(corner))" $(VIEW_RUN_espoo_tex) > $(@D)/espoo_tex_$(corner).log 2>&1 \
	  || { tail -20 $(@D)/espoo_tex_$(corner).log; exit 1; };)
	cp $(BUILD)/espoo_tex/final/espoo_tex.v $(BUILD)/espoo_tex/final/espoo_tex.gds $(@D)/
	cp $(RESULTS_espoo_tex)/6_final.spef $(@D)/espoo_tex.spef
	cp $(RESULTS_espoo_tex)/6_final.sdc $(@D)/espoo_tex.sdc
	touch $@

views-espoo_tex: $(VIEWS_espoo_tex)/views.done
cts-espoo_tex: $(BUILD)/espoo_tex/cts/espoo_tex.def
grt-espoo_tex: $(BUILD)/espoo_tex/grt/espoo_tex.def
route-espoo_tex: $(BUILD)/espoo_tex/route/espoo_tex.def
final-espoo_tex: $(BUILD)/espoo_tex/final/espoo_tex.def

# SIGN-OFF
# A whole run of the top takes the better part of an hour. Only one may run on the machine at a time, and the
# bank's own run must have passed on the same GDS.
signoff-espoo_tex: $(BUILD)/espoo_tex/final/espoo_tex.def
	signoff run signoff/espoo_tex.toml -j $(SIGNOFF_JOBS)
