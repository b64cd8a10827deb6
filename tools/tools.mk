GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck
OPENROAD ?= openroad

FLOW_HOME ?= /opt/orfs/flow
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM
ASAP7_LEF := $(ASAP7)/lef

# The sources of each level are those of its design file.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_l1_bank ?= $(call design_files,designs/l1_bank.json)
RTL_espoo_tex ?= $(call design_files,design.json)

.PHONY: FORCE synth-l1_bank synth-espoo_tex floorplan-l1_bank place-l1_bank equiv-l1_bank cts-l1_bank route-l1_bank \
  final-l1_bank views-l1_bank signoff-l1_bank
FORCE:

# A stage is redone when the content of its inputs changes: each stage has an inputs.sha that is rewritten only
# when the hash of its inputs differs, and its outputs depend on that file alone.
define content_stamp
@mkdir -p $(@D)
@{ $(1); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
# SS libraries of the RVT and LVT cells, with the macros last because the first library sets the units. SLVT is
# left to repair in layout.
SYNTH_LIBS = $(foreach vt,RVT LVT, \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

# Every flop maps to DFFHQNx1, whose scan twin SDFHx1 replaces it after the floorplan. The top's reset
# synchronizer alone needs the flop with an asynchronous clear, and stays out of the chains.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQNx2_* DFFHQNx3_* DFFHQx4_* DFFL* DHL* DLL* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* $(SYNTH_DONT_USE_$*)
SYNTH_DONT_USE_l1_bank = DFFASRHQNx1_*

# The constraints take port budgets from the sign-off helper, which synthesis may read only in a folder named to it.
SIGNOFF_SDC_DIR ?= /opt/signoff
SDC_l1_bank ?= flow/constraints/l1_bank_flow.sdc
SDC_espoo_tex ?= flow/constraints/espoo_tex_flow.sdc
MACRO_LIBS_l1_bank = $(ASAP7_LIB)/fakeram_256x64.lib
MACRO_LIBS_espoo_tex = $(ASAP7_LIB)/fakeregfile_64x64.lib $(ASAP7_LIB)/fakeram_256x64.lib
BLACKBOX_l1_bank =
BLACKBOX_espoo_tex = $(if $(L1_BANK_LIB),,l1_bank)
MACRO_LIBS_espoo_tex += $(L1_BANK_LIB)

.PRECIOUS: $(BUILD)/%/synth/inputs.sha
$(BUILD)/%/synth/inputs.sha: FORCE
	$(call content_stamp,sha256sum $(RTL_$*) $(SDC_$*) tools/synth.tcl $(MACRO_LIBS_$*); \
	  echo $* $(SYNTH_LIBS) $(SYNTH_DONT_USE) $(BLACKBOX_$*))

# A constraint that synthesis cannot apply is only a warning there (SDC-002), so the log is searched for it.
$(BUILD)/%/synth/netlist.done: $(BUILD)/%/synth/inputs.sha
	@echo "synthesis of $*"
	@rm -rf $(@D)/stages
	@SYNTH_OUT=$(abspath $(@D)) SYNTH_LIBS="$(SYNTH_LIBS) $(MACRO_LIBS_$*)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_RTL="$(RTL_$*)" SYNTH_BLACKBOX="$(BLACKBOX_$*)" SYNTH_SDC=$(SDC_$*) \
	SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) THREADS=$(THREADS) \
	  $(GATESYN) tools/synth.tcl $* > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@grep 'FLOW-040' $(@D)/synth.log
	@if grep 'SDC-002' $(@D)/synth.log; then echo "constraints of $* failed in synthesis"; exit 1; fi
	touch $@

synth-l1_bank: $(BUILD)/l1_bank/synth/netlist.done
synth-espoo_tex: $(BUILD)/espoo_tex/synth/netlist.done

# LAYOUT
# The ORFS stages run on laypnr. The first stage reads the constraints onto the netlist under --no-guess, which
# stops at a constraint that matches nothing. Later stages run without it, because it also fails a run on the
# timing of an unplaced design.
ORFS_l1_bank = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/l1_bank/config.mk) WORK_HOME=$(abspath $(BUILD)/l1_bank) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) SDC_FILE=$(abspath $(SDC_l1_bank))
RESULTS_l1_bank = $(BUILD)/l1_bank/results/asap7/l1_bank/base
OBJECTS_l1_bank = $(abspath $(BUILD)/l1_bank/objects/asap7/l1_bank/base)
REPORTS_l1_bank = $(BUILD)/l1_bank/reports/asap7/l1_bank/base

FLOORPLAN_INPUTS_l1_bank = flow/l1_bank/config.mk flow/floorplan_l1_bank.py flow/l1_bank/scan_replace.tcl \
  flow/l1_bank/floorplan.tcl flow/l1_bank/check_macros.tcl flow/l1_bank/check_constraints.tcl flow/untimed.tcl \
  flow/l1_bank/pdn.tcl \
  flow/l1_bank/check_supply.tcl
PLACE_INPUTS_l1_bank = flow/l1_bank/pins.tcl flow/l1_bank/pins.csv flow/l1_bank/global_place.tcl flow/l1_bank/scan_stitch.tcl \
  flow/spares.tcl flow/l1_bank/spare_plan.tcl flow/l1_bank/report_place.tcl

$(BUILD)/l1_bank/floorplan/inputs.sha: $(BUILD)/l1_bank/synth/netlist.done FORCE
	$(call content_stamp,sha256sum $(BUILD)/l1_bank/synth/l1_bank.v $(SDC_l1_bank) $(FLOORPLAN_INPUTS_l1_bank) \
	  tools/tools.mk)

$(BUILD)/l1_bank/floorplan/l1_bank.def: $(BUILD)/l1_bank/floorplan/inputs.sha
	mkdir -p $(RESULTS_l1_bank)
	cp $(BUILD)/l1_bank/synth/l1_bank.v $(RESULTS_l1_bank)/1_2_yosys.v
	cp $(SDC_l1_bank) $(RESULTS_l1_bank)/1_2_yosys.sdc
	$(ORFS_l1_bank) $(OBJECTS_l1_bank)/copyright.txt
	$(ORFS_l1_bank) OPENROAD_CMD="$(LAYPNR) -exit -no_init -threads $(THREADS) --no-guess" do-1_synth
	$(ORFS_l1_bank) do-floorplan
	ODB_FILE=$(RESULTS_l1_bank)/2_floorplan.odb DEF_FILE=$@ $(LAYPNR) -exit -no_init -threads $(THREADS) \
	  $(FLOW_HOME)/scripts/write_def.tcl

$(BUILD)/l1_bank/place/inputs.sha: $(BUILD)/l1_bank/floorplan/l1_bank.def FORCE
	$(call content_stamp,cat $(BUILD)/l1_bank/floorplan/inputs.sha; sha256sum $(PLACE_INPUTS_l1_bank))

$(BUILD)/l1_bank/place/l1_bank.def: $(BUILD)/l1_bank/place/inputs.sha
	$(ORFS_l1_bank) do-place
	cp $(RESULTS_l1_bank)/spares_plan.csv $(@D)/
	ODB_FILE=$(RESULTS_l1_bank)/3_place.odb DEF_FILE=$@ $(LAYPNR) -exit -no_init -threads $(THREADS) \
	  $(FLOW_HOME)/scripts/write_def.tcl
	cp $(REPORTS_l1_bank)/l1_bank_place_timing.rpt $(REPORTS_l1_bank)/l1_bank_place_summary.rpt $(@D)/
	cp $(RESULTS_l1_bank)/l1_bank_place.v $(@D)/l1_bank.v
	DEF_FILE=$(abspath $@) IMAGE_FILE=$(abspath $(@D)/l1_bank.png) LEF_FILES="$(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ASAP7_LEF)/fakeram_256x64.lef" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/l1_bank/image.tcl

floorplan-l1_bank: $(BUILD)/l1_bank/floorplan/l1_bank.def
place-l1_bank: $(BUILD)/l1_bank/place/l1_bank.def

# CLOCK TREE, ROUTING AND FINISH
# The later stages read route.mk, which includes config.mk and adds the settings from the clock tree on. ORFS
# keeps SDC_FILE for its first stage alone, so the constraints that the clock tree stage sources again reach it
# as BANK_SDC_FILE.
ORFS_ROUTE_l1_bank = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/l1_bank/route.mk) WORK_HOME=$(abspath $(BUILD)/l1_bank) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) BANK_SDC_FILE=$(abspath $(SDC_l1_bank))
write_def_l1_bank = ODB_FILE=$(RESULTS_l1_bank)/$(1) DEF_FILE=$(2) $(LAYPNR) -exit -no_init -threads $(THREADS) \
  $(FLOW_HOME)/scripts/write_def.tcl
LEFS_l1_bank = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_LEF)/fakeram_256x64.lef

CTS_INPUTS_l1_bank = flow/l1_bank/route.mk flow/l1_bank/cts.tcl flow/l1_bank/post_cts.tcl flow/l1_bank/report_timing.tcl \
  flow/sram_clocks.tcl
GRT_INPUTS_l1_bank = flow/l1_bank/route_blockages.tcl flow/l1_bank/global_route.tcl
ROUTE_INPUTS_l1_bank = flow/l1_bank/detail_route.tcl flow/l1_bank/fill.tcl flow/l1_bank/route_hold.tcl
FINAL_INPUTS_l1_bank = flow/l1_bank/final_report.tcl flow/l1_bank/image.tcl

$(BUILD)/l1_bank/cts/inputs.sha: $(BUILD)/l1_bank/place/l1_bank.def FORCE
	$(call content_stamp,cat $(BUILD)/l1_bank/place/inputs.sha; sha256sum $(CTS_INPUTS_l1_bank))

$(BUILD)/l1_bank/cts/l1_bank.def: $(BUILD)/l1_bank/cts/inputs.sha
	$(ORFS_ROUTE_l1_bank) do-cts
	$(call write_def_l1_bank,4_cts.odb,$@)
	cp $(REPORTS_l1_bank)/l1_bank_cts_*.rpt $(@D)/

$(BUILD)/l1_bank/grt/inputs.sha: $(BUILD)/l1_bank/cts/l1_bank.def FORCE
	$(call content_stamp,cat $(BUILD)/l1_bank/cts/inputs.sha; sha256sum $(GRT_INPUTS_l1_bank))

# laypnr ends a route that overfills the derated capacity with GRT-9010 and one that fits with none, so the
# overflow is read from what follows the stage's last incremental route. Detailed routing starts only from none.
GRT_LOG_l1_bank = $(BUILD)/l1_bank/logs/asap7/l1_bank/base/5_1_grt.log

$(BUILD)/l1_bank/grt/l1_bank.def: $(BUILD)/l1_bank/grt/inputs.sha
	$(ORFS_ROUTE_l1_bank) do-5_1_grt
	cp $(REPORTS_l1_bank)/l1_bank_grt_*.rpt $(@D)/
	overflow=$$(sed -n '/^global_route -end_incremental/h; /^global_route -end_incremental/!H; $${x;p;}' \
	  $(GRT_LOG_l1_bank) | sed -n 's/.*GRT-9010\] [0-9]* gcell edges exceed the adjusted capacity by \([0-9]*\) tracks.*/\1/p' \
	  | tail -1); \
	echo "overflow     $${overflow:-0}" >> $(@D)/l1_bank_grt_summary.rpt; \
	if [ -n "$$overflow" ]; then echo "the global route of l1_bank ends with an overflow of $$overflow"; exit 1; fi
	$(call write_def_l1_bank,5_1_grt.odb,$@)

# detail_route.tcl stops before detailed routing unless setup at global route is nearly met.
$(BUILD)/l1_bank/route/inputs.sha: $(BUILD)/l1_bank/grt/l1_bank.def FORCE
	$(call content_stamp,cat $(BUILD)/l1_bank/grt/inputs.sha; sha256sum $(ROUTE_INPUTS_l1_bank))

$(BUILD)/l1_bank/route/l1_bank.def: $(BUILD)/l1_bank/route/inputs.sha
	$(ORFS_ROUTE_l1_bank) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def_l1_bank,5_route.odb,$@)
	cp $(REPORTS_l1_bank)/5_route_drc.rpt $(@D)/ 2>/dev/null || true

$(BUILD)/l1_bank/final/inputs.sha: $(BUILD)/l1_bank/route/l1_bank.def FORCE
	$(call content_stamp,cat $(BUILD)/l1_bank/route/inputs.sha; sha256sum $(FINAL_INPUTS_l1_bank))

# The GDS is the flow's merge of the final DEF with the cells' GDS. The SRAMs have no layout and stay empty.
$(BUILD)/l1_bank/final/l1_bank.def: $(BUILD)/l1_bank/final/inputs.sha
	$(ORFS_ROUTE_l1_bank) do-finish
	$(ORFS_ROUTE_l1_bank) do-gds
	cp $(RESULTS_l1_bank)/6_final.gds $(@D)/l1_bank.gds
	cp $(RESULTS_l1_bank)/6_final.v $(@D)/l1_bank.v
	cp $(REPORTS_l1_bank)/l1_bank_final_*.rpt $(@D)/
	cp $(RESULTS_l1_bank)/6_final.def $@
	DEF_FILE=$(abspath $@) IMAGE_FILE=$(abspath $(@D)/l1_bank.png) LEF_FILES="$(LEFS_l1_bank)" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/l1_bank/image.tcl

cts-l1_bank: $(BUILD)/l1_bank/cts/l1_bank.def
route-l1_bank: $(BUILD)/l1_bank/route/l1_bank.def
final-l1_bank: $(BUILD)/l1_bank/final/l1_bank.def

# VIEWS
# The top reads the routed bank from these: an abstract, a timing view for each corner written in a session of
# its own from the constraints without their driving cells, the netlist, the extracted parasitics and the
# constraints as the layout was closed with them.
VIEWS_DIR_l1_bank = $(BUILD)/l1_bank/views
view_libs_l1_bank = $(foreach vt,RVT LVT SLVT, \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(MACRO_LIBS_l1_bank)
VIEW_RUN_l1_bank = LEF_FILES="$(LEFS_l1_bank)" DEF_FILE=$(BUILD)/l1_bank/final/l1_bank.def \
  SPEF_FILE=$(RESULTS_l1_bank)/6_final.spef SDC_FILE=$(VIEWS_DIR_l1_bank)/l1_bank_views.sdc \
  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/l1_bank/views.tcl

$(VIEWS_DIR_l1_bank)/views.done: $(BUILD)/l1_bank/final/l1_bank.def flow/l1_bank/views.tcl $(SDC_l1_bank)
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $(SDC_l1_bank) > $(@D)/l1_bank_views.sdc
	VIEW_CORNER= VIEW_FILE=$(@D)/l1_bank.lef $(VIEW_RUN_l1_bank) > $(@D)/l1_bank_lef.log 2>&1 \
	  || { tail -20 $(@D)/l1_bank_lef.log; exit 1; }
	$(foreach corner,SS TT FF,VIEW_CORNER=$(corner) VIEW_FILE=$(@D)/l1_bank_$(corner).lib \
	  VIEW_LIBS="$(call view_libs_l1_bank,$(corner))" $(VIEW_RUN_l1_bank) > $(@D)/l1_bank_$(corner).log 2>&1 \
	  || { tail -20 $(@D)/l1_bank_$(corner).log; exit 1; };)
	cp $(BUILD)/l1_bank/final/l1_bank.v $(@D)/l1_bank.v
	cp $(RESULTS_l1_bank)/6_final.spef $(@D)/l1_bank.spef
	cp $(RESULTS_l1_bank)/6_final.sdc $(@D)/l1_bank.sdc
	touch $@

views-l1_bank: $(VIEWS_DIR_l1_bank)/views.done

# SIGN-OFF
# A whole run of the bank takes 10 to 20 minutes. Only one may run on the machine at a time.
SIGNOFF_JOBS ?= 4

signoff-l1_bank: $(BUILD)/l1_bank/final/l1_bank.def
	signoff run signoff/l1_bank.toml -j $(SIGNOFF_JOBS)

# EQUIVALENCE
# The checker refuses paths through links and inputs in its working folder, so it runs in the real build folder
# with its inputs one level below. Scan is held off and the scan outputs are taken off both sides.
EQCHECK_DIR = $(realpath $(BUILD))/l1_bank/eqcheck
EQCHECK_LIBS = $(foreach vt,RVT LVT SLVT, \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) $(MACRO_LIBS_l1_bank)

equiv-l1_bank: $(BUILD)/l1_bank/place/l1_bank.def
	rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in
	cp -r $(BUILD)/l1_bank/synth/stages $(EQCHECK_DIR)/in/stages
	ODB_FILE=$(RESULTS_l1_bank)/3_place.odb NETLIST_FILE=$(EQCHECK_DIR)/in/l1_bank.v \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/l1_bank/check_netlist.tcl
	$(GATESYN) ref --top l1_bank $(foreach lib,$(SYNTH_LIBS) $(MACRO_LIBS_l1_bank),--lib $(lib)) \
	  --remove-port scan_out --threads $(THREADS) --findings $(EQCHECK_DIR)/in/findings.txt \
	  -o $(EQCHECK_DIR)/in/ref.v $(RTL_l1_bank)
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/l1_bank.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'l1_bank'"; \
	  echo "verilog_design2_top: 'l1_bank'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQCHECK_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && $(EQCHECK) --config job.yaml

comma := ,
space := $() $()
