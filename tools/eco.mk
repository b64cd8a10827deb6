# ECO 2 SYNTHESIS
# The patched RTL is synthesized like release 1.3's top. The sign-off's equivalence check proves the ECO's
# netlist against it.
ECO2_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO2_DESIGN) 2>/dev/null)

$(ECO2)/synth/inputs.sha: $(ECO2_DESIGN) FORCE
	$(call content_stamp,sha256sum $(ECO2_RTL) $(SDC_espoo_tex) tools/synth.tcl $(MACRO_LIBS_espoo_tex); \
	  echo espoo_tex $(SYNTH_LIBS) $(SYNTH_DONT_USE) $(BLACKBOX_espoo_tex))

$(ECO2)/synth/netlist.done: $(ECO2)/synth/inputs.sha
	@echo "synthesis of espoo_tex_eco2"
	@rm -rf $(@D)/stages
	@SYNTH_OUT=$(abspath $(@D)) SYNTH_LIBS="$(SYNTH_LIBS) $(MACRO_LIBS_espoo_tex)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_RTL="$(ECO2_RTL)" SYNTH_BLACKBOX="$(BLACKBOX_espoo_tex)" SYNTH_SDC=$(SDC_espoo_tex) \
	SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) THREADS=$(THREADS) \
	  $(GATESYN) tools/synth.tcl espoo_tex > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@if grep 'SDC-002' $(@D)/synth.log; then echo "constraints of espoo_tex_eco2 failed in synthesis"; exit 1; fi
	touch $@

.PHONY: synth-eco2
synth-eco2: $(ECO2)/synth/netlist.done

# ECO 2 LAYOUT
# flow/espoo_tex_eco2/eco.tcl runs on release 1.3's final top database in a flow folder of its own, with the
# top's settings of the later stages and the bank's views and GDS. The flow's final report and GDS merge then
# run on its result as on the top's. The start DEF is kept for the frozen check.
ECO2_RESULTS = $(ECO2)/results/asap7/espoo_tex/base
ECO2_REPORTS = $(ECO2)/reports/asap7/espoo_tex/base
ORFS_ECO2 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/espoo_tex/route.mk) WORK_HOME=$(abspath $(ECO2)) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) TOP_SDC_FILE=$(abspath $(SDC_espoo_tex)) \
  L1_BANK_VIEWS=$(abspath $(L1_BANK_VIEWS)) L1_BANK_GDS=$(abspath $(L1_BANK_GDS)) \
  FLOORPLAN_NUMBERS=$(abspath $(FLOORPLAN_espoo_tex)) ROUTER_SETTINGS_TCL=$(abspath tools/layout_settings.tcl) \
  FINISH_ROUTE_TCL=$(abspath tools/finish_route.tcl)
ECO2_INPUTS = flow/espoo_tex_eco2/eco.tcl flow/espoo_tex_eco2/eco.mk $(ECO2_SPARES) tools/finish_route.tcl \
  $(FINAL_INPUTS_espoo_tex)

$(ECO2)/final/inputs.sha: $(BUILD)/espoo_tex/final/espoo_tex.def FORCE
	$(call content_stamp,sha256sum $(BUILD)/espoo_tex/final/espoo_tex.def $(RESULTS_espoo_tex)/6_final.spef \
	  $(ECO2_INPUTS) $(L1_BANK_GDS); echo $(ORFS_ECO2) $(ECO2_SETTINGS))

$(ECO2)/final/espoo_tex.def: $(ECO2)/final/inputs.sha $(ECO2)/taps/taps.csv
	rm -rf $(ECO2)/results $(ECO2)/logs $(ECO2)/reports $(ECO2)/objects $(ECO2)/start
	mkdir -p $(ECO2_RESULTS) $(ECO2)/objects/asap7/espoo_tex/base $(ECO2)/start
	cp $(BUILD)/espoo_tex/final/espoo_tex.def $(ECO2)/start/espoo_tex.def
	cp $(RESULTS_espoo_tex)/6_final.odb $(ECO2_RESULTS)/6_start.odb
	cp $(RESULTS_espoo_tex)/6_final.sdc $(ECO2_RESULTS)/6_start.sdc
	cp $(RESULTS_espoo_tex)/6_final.sdc $(ECO2_RESULTS)/5_route.sdc
	cp $(RESULTS_espoo_tex)/6_final.spef $(ECO2_RESULTS)/6_start.spef
	$(ECO2_SETTINGS) $(ORFS_ECO2) run RUN_SCRIPT=$(abspath flow/espoo_tex_eco2/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco2
	test -f $(ECO2_RESULTS)/6_1_fill.odb
	$(ORFS_ECO2) do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS_ECO2) do-gds
	mkdir -p $(@D)
	cp $(ECO2_RESULTS)/6_final.gds $(@D)/espoo_tex.gds
	cp $(ECO2_RESULTS)/6_final.v $(@D)/espoo_tex.v
	cp $(ECO2_REPORTS)/eco2.rpt $(ECO2_REPORTS)/eco2_paths.rpt $(ECO2_REPORTS)/eco2_nets.txt \
	  $(ECO2_REPORTS)/espoo_tex_final_*.rpt $(@D)/
	cp $(ECO2_RESULTS)/6_final.def $@

.PHONY: eco2
eco2: $(ECO2)/final/espoo_tex.def $(ECO2)/synth/netlist.done

# ECO 2 SURVEY
# The stage's first sections alone, on the start: taps with their slack, spares in reach and the clock leaves
# that the spare flops may join.
.PHONY: eco2-survey
eco2-survey: $(ECO2)/taps/taps.csv
	rm -rf $(ECO2)/survey && mkdir -p $(ECO2)/survey/results/asap7/espoo_tex/base $(ECO2)/survey/objects/asap7/espoo_tex/base
	cp $(RESULTS_espoo_tex)/6_final.odb $(ECO2)/survey/results/asap7/espoo_tex/base/6_start.odb
	cp $(RESULTS_espoo_tex)/6_final.sdc $(ECO2)/survey/results/asap7/espoo_tex/base/6_start.sdc
	cp $(RESULTS_espoo_tex)/6_final.spef $(ECO2)/survey/results/asap7/espoo_tex/base/6_start.spef
	ECO_SURVEY_ONLY=1 $(ECO2_SETTINGS) $(ORFS_ECO2) WORK_HOME=$(abspath $(ECO2)/survey) run \
	  RUN_SCRIPT=$(abspath flow/espoo_tex_eco2/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco2_survey
	cp $(ECO2)/survey/reports/asap7/espoo_tex/base/eco2.rpt $(ECO2)/survey/eco2_survey.rpt
# ECO 2 VIEWS
# As the top's: an abstract and a timing view for each corner in a session of its own, from the functional
# constraints without their driving cells, with the ECO's netlist, extraction and constraints.
ECO2_VIEWS = $(ECO2)/views
ECO2_VIEW_RUN = LEF_FILES="$(TOP_LEFS)" DEF_FILE=$(ECO2)/final/espoo_tex.def SPEF_FILE=$(ECO2_RESULTS)/6_final.spef \
  SDC_FILE=$(ECO2_VIEWS)/espoo_tex_views.sdc $(LAYPNR) -exit -no_init -threads $(THREADS) flow/espoo_tex/views.tcl

$(ECO2_VIEWS)/views.done: $(ECO2)/final/espoo_tex.def flow/espoo_tex/views.tcl flow/constraints/espoo_tex_func.sdc
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' flow/constraints/espoo_tex_func.sdc > $(@D)/espoo_tex_views.sdc
	VIEW_CORNER= VIEW_FILE=$(@D)/espoo_tex.lef $(ECO2_VIEW_RUN) > $(@D)/espoo_tex_lef.log 2>&1 \
	  || { tail -20 $(@D)/espoo_tex_lef.log; exit 1; }
	$(foreach corner,SS TT FF,VIEW_CORNER=$(corner) VIEW_FILE=$(@D)/espoo_tex_$(corner).lib \
	  VIEW_LIBS="$(call view_libs_espoo_tex,$(corner))" $(ECO2_VIEW_RUN) > $(@D)/espoo_tex_$(corner).log 2>&1 \
	  || { tail -20 $(@D)/espoo_tex_$(corner).log; exit 1; };)
	cp $(ECO2)/final/espoo_tex.v $(ECO2)/final/espoo_tex.gds $(@D)/
	cp $(ECO2_RESULTS)/6_final.spef $(@D)/espoo_tex.spef
	cp $(ECO2_RESULTS)/6_final.sdc $(@D)/espoo_tex.sdc
	touch $@

.PHONY: views-eco2
views-eco2: $(ECO2_VIEWS)/views.done
