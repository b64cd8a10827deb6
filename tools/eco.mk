# ECO 1 SYNTHESIS
# The patched RTL is synthesized like release 1.0's top. The sign-off's equivalence check proves the ECO's
# netlist against it.
ECO1_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_DESIGN) 2>/dev/null)

$(ECO1)/synth/inputs.sha: $(ECO1_DESIGN) FORCE
	$(call content_stamp,sha256sum $(ECO1_RTL) $(SDC_espoo_tex) tools/synth.tcl $(MACRO_LIBS_espoo_tex); \
	  echo espoo_tex $(SYNTH_LIBS) $(SYNTH_DONT_USE) $(BLACKBOX_espoo_tex))

$(ECO1)/synth/netlist.done: $(ECO1)/synth/inputs.sha
	@echo "synthesis of espoo_tex_eco1"
	@rm -rf $(@D)/stages
	@SYNTH_OUT=$(abspath $(@D)) SYNTH_LIBS="$(SYNTH_LIBS) $(MACRO_LIBS_espoo_tex)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_RTL="$(ECO1_RTL)" SYNTH_BLACKBOX="$(BLACKBOX_espoo_tex)" SYNTH_SDC=$(SDC_espoo_tex) \
	SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) THREADS=$(THREADS) \
	  $(GATESYN) tools/synth.tcl espoo_tex > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@if grep 'SDC-002' $(@D)/synth.log; then echo "constraints of espoo_tex_eco1 failed in synthesis"; exit 1; fi
	touch $@

.PHONY: synth-eco1
synth-eco1: $(ECO1)/synth/netlist.done

# ECO 1 LAYOUT
# flow/espoo_tex_eco1/eco.tcl runs on release 1.0's final top database in a flow folder of its own, with the
# top's settings of the later stages and release 1.0's bank views and GDS. The flow's final report and GDS merge
# then run on its result as on the top's.
ECO1_RESULTS = $(ECO1)/results/asap7/espoo_tex/base
ECO1_REPORTS = $(ECO1)/reports/asap7/espoo_tex/base
ORFS_ECO1 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/espoo_tex/route.mk) WORK_HOME=$(abspath $(ECO1)) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) TOP_SDC_FILE=$(abspath $(SDC_espoo_tex)) \
  L1_BANK_VIEWS=$(abspath $(L1_BANK_VIEWS)) L1_BANK_GDS=$(abspath $(L1_BANK_GDS)) \
  FLOORPLAN_NUMBERS=$(abspath $(FLOORPLAN_espoo_tex)) ROUTER_SETTINGS_TCL=$(abspath tools/layout_settings.tcl) \
  FINISH_ROUTE_TCL=$(abspath tools/finish_route.tcl)
ECO1_INPUTS = flow/espoo_tex_eco1/eco.tcl tools/finish_route.tcl flow/espoo_tex/fill.tcl \
  $(FINAL_INPUTS_espoo_tex)

$(ECO1)/final/inputs.sha: $(BUILD)/espoo_tex/final/espoo_tex.def FORCE
	$(call content_stamp,sha256sum $(BUILD)/espoo_tex/final/espoo_tex.def $(RESULTS_espoo_tex)/6_final.spef \
	  $(ECO1_INPUTS) $(L1_BANK_GDS); echo $(ORFS_ECO1))

$(ECO1)/final/espoo_tex.def: $(ECO1)/final/inputs.sha
	rm -rf $(ECO1)/results $(ECO1)/logs $(ECO1)/reports $(ECO1)/objects
	mkdir -p $(ECO1_RESULTS) $(ECO1)/objects/asap7/espoo_tex/base
	cp $(RESULTS_espoo_tex)/6_final.odb $(ECO1_RESULTS)/6_start.odb
	cp $(RESULTS_espoo_tex)/6_final.sdc $(ECO1_RESULTS)/6_start.sdc
	cp $(RESULTS_espoo_tex)/6_final.sdc $(ECO1_RESULTS)/5_route.sdc
	cp $(RESULTS_espoo_tex)/6_final.spef $(ECO1_RESULTS)/6_start.spef
	$(ORFS_ECO1) run RUN_SCRIPT=$(abspath flow/espoo_tex_eco1/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco1
	test -f $(ECO1_RESULTS)/6_1_fill.odb
	$(ORFS_ECO1) do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS_ECO1) do-gds
	mkdir -p $(@D)
	cp $(ECO1_RESULTS)/6_final.gds $(@D)/espoo_tex.gds
	cp $(ECO1_RESULTS)/6_final.v $(@D)/espoo_tex.v
	cp $(ECO1_REPORTS)/eco1.rpt $(ECO1_REPORTS)/eco1_paths.rpt $(ECO1_REPORTS)/eco1_nets.txt \
	  $(ECO1_REPORTS)/espoo_tex_final_*.rpt $(@D)/
	cp $(ECO1_RESULTS)/6_final.def $@

.PHONY: eco1
eco1: $(ECO1)/final/espoo_tex.def $(ECO1)/synth/netlist.done

# ECO 1 VIEWS
# As the top's: an abstract and a timing view for each corner in a session of its own, from the functional
# constraints without their driving cells, with the ECO's netlist, extraction and constraints.
ECO1_VIEWS = $(ECO1)/views
ECO1_VIEW_RUN = LEF_FILES="$(TOP_LEFS)" DEF_FILE=$(ECO1)/final/espoo_tex.def SPEF_FILE=$(ECO1_RESULTS)/6_final.spef \
  SDC_FILE=$(ECO1_VIEWS)/espoo_tex_views.sdc $(LAYPNR) -exit -no_init -threads $(THREADS) flow/espoo_tex/views.tcl

$(ECO1_VIEWS)/views.done: $(ECO1)/final/espoo_tex.def flow/espoo_tex/views.tcl flow/constraints/espoo_tex_func.sdc
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' flow/constraints/espoo_tex_func.sdc > $(@D)/espoo_tex_views.sdc
	VIEW_CORNER= VIEW_FILE=$(@D)/espoo_tex.lef $(ECO1_VIEW_RUN) > $(@D)/espoo_tex_lef.log 2>&1 \
	  || { tail -20 $(@D)/espoo_tex_lef.log; exit 1; }
	$(foreach corner,SS TT FF,VIEW_CORNER=$(corner) VIEW_FILE=$(@D)/espoo_tex_$(corner).lib \
	  VIEW_LIBS="$(call view_libs_espoo_tex,$(corner))" $(ECO1_VIEW_RUN) > $(@D)/espoo_tex_$(corner).log 2>&1 \
	  || { tail -20 $(@D)/espoo_tex_$(corner).log; exit 1; };)
	cp $(ECO1)/final/espoo_tex.v $(ECO1)/final/espoo_tex.gds $(@D)/
	cp $(ECO1_RESULTS)/6_final.spef $(@D)/espoo_tex.spef
	cp $(ECO1_RESULTS)/6_final.sdc $(@D)/espoo_tex.sdc
	touch $@

.PHONY: views-eco1
views-eco1: $(ECO1_VIEWS)/views.done
