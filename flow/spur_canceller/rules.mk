# ---------------------------------------------------------------------------
# rules.mk : make targets of the top level
# ---------------------------------------------------------------------------

# ===========================================================================
# spur_canceller
# ===========================================================================

TOP_BUILD  := build/spur_canceller
TOP_CONFIG := flow/spur_canceller/config.mk
TOP_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/spur_canceller.json"))["files"]))')
TOP_CORES  := 8

# The partition's abstract, Liberty and GDS
TOP_CHAIN_VIEWS := build/spur_chain
TOP_CHAIN_LEF   := $(TOP_CHAIN_VIEWS)/spur_chain.lef
TOP_CHAIN_LIBS  := $(foreach corner,slow typ fast,$(TOP_CHAIN_VIEWS)/spur_chain_$(corner).lib)
TOP_CHAIN_INSERTION := $(foreach corner,slow fast,$(TOP_CHAIN_VIEWS)/spur_chain_$(corner).insertion)

# DFFHQx4 has no scan twin. The platform sets this list, so it is given here
# on ORFS's command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_CONFIG) \
	WORK_HOME=$(TOP_BUILD) \
	RESULTS_DIR=$(TOP_BUILD) \
	LOG_DIR=$(TOP_BUILD)/logs \
	REPORTS_DIR=$(TOP_BUILD)/reports \
	OBJECTS_DIR=$(TOP_BUILD)/objects \
	NUM_CORES=$(TOP_CORES) \
	CHAIN_VIEWS=$(TOP_CHAIN_VIEWS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

TOP_SETTINGS := $(TOP_CORES) $(TOP_DONT_USE)

.PHONY: synth_top floorplan_top place_top cts_top route_top final_top signoff_top clean_top

synth_top: $(TOP_BUILD)/1_synth.v
floorplan_top: $(TOP_BUILD)/2_floorplan.odb

# synthesis, with each partition kept as a cell of its abstract
$(TOP_BUILD)/synth.stamp: FORCE
	$(call stamp,$(TOP_RTL) designs/spur_canceller.json constraints/spur_canceller_func.sdc $(TOP_CONFIG),$(TOP_SETTINGS))

# Sign-off reads the netlist as 1_synth.v, since ORFS keeps that name for
# the database that it links from the netlist.
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/synth.stamp
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	cp $(TOP_BUILD)/1_2_yosys.v $@
	@awk '/ cells$$/ { cells = $$1 } / spur_chain$$/ { chains = $$1 } \
	    END { printf "spur_canceller: %d cells of its own beside %d partitions\n", cells - chains, chains }' \
	    $(TOP_BUILD)/reports/synth_stat.txt

# floorplan, partition row, pins, taps, grid and scan flops
TOP_FLOORPLAN_TCL := $(addprefix flow/spur_canceller/,floorplan.tcl pins.tcl pdn.tcl scan.tcl) \
	flow/common/scan_swap.tcl

$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/1_synth.v FORCE
	@test -f $(TOP_CHAIN_LEF) || { echo "floorplan_top: $(TOP_CHAIN_LEF) is not built yet"; exit 1; }
	$(call stamp,$(TOP_BUILD)/1_synth.v $(TOP_CHAIN_LEF) $(TOP_CONFIG) $(TOP_FLOORPLAN_TCL),$(TOP_SETTINGS))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	$(TOP_ORFS) do-1_synth do-floorplan

# global placement, scan chains, repair and detailed placement
TOP_PLACE_TCL := flow/spur_canceller/stitch.tcl flow/spur_canceller/post_place.tcl \
	flow/common/spares.tcl flow/common/scan_stitch_top.tcl flow/common/scan_stitch.tcl

place_top: $(TOP_BUILD)/3_place.odb

$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(TOP_BUILD)/2_floorplan.odb $(TOP_CHAIN_LIBS) $(TOP_CONFIG) $(TOP_PLACE_TCL),$(TOP_SETTINGS))

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/place.stamp
	$(TOP_ORFS) do-place

# clock trees, balance against the partitions, then repair
TOP_CTS_TCL := flow/spur_canceller/pre_cts.tcl flow/spur_canceller/post_cts.tcl

cts_top: $(TOP_BUILD)/4_cts.odb

$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/3_place.odb FORCE
	$(call stamp,$(TOP_BUILD)/3_place.odb $(TOP_CHAIN_INSERTION) constraints/spur_canceller_func.sdc $(TOP_CONFIG) $(TOP_CTS_TCL),$(TOP_SETTINGS))

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/cts.stamp
	$(TOP_ORFS) do-cts

# global route with repair, detailed route and fill
route_top: $(TOP_BUILD)/5_route.odb

$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/4_cts.odb FORCE
	$(call stamp,$(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/4_cts.sdc $(TOP_CONFIG) flow/spur_canceller/pre_grt.tcl,$(TOP_SETTINGS))

$(TOP_BUILD)/5_route_first.odb: $(TOP_BUILD)/route.stamp
	$(TOP_ORFS) do-route
	mv $(TOP_BUILD)/5_route.odb $@

# ECO on the extracted layout, a pass for each mode, then detailed route,
# slew repair on that route's extraction, and fill
TOP_ECO_INPUTS := flow/spur_canceller/eco.tcl flow/spur_canceller/slew_eco.tcl flow/spur_canceller/pre_grt.tcl \
	constraints/spur_canceller_func.sdc constraints/spur_canceller_shift.sdc

$(TOP_BUILD)/eco.stamp: $(TOP_BUILD)/5_route_first.odb FORCE
	$(call stamp,$(TOP_BUILD)/5_route_first.odb $(TOP_CONFIG) $(TOP_ECO_INPUTS),$(TOP_SETTINGS))

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/eco.stamp
	$(TOP_ORFS) run RUN_SCRIPT=flow/spur_canceller/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_func ECO_MODE=func
	$(TOP_ORFS) run RUN_SCRIPT=flow/spur_canceller/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_shift ECO_MODE=shift
	rm -f $(TOP_BUILD)/5_2_slew.resize
	$(TOP_ORFS) do-5_2_route
	$(TOP_ORFS) run RUN_SCRIPT=flow/spur_canceller/slew_eco.tcl RUN_LOG_NAME_STEM=5_2_slew SLEW_ROUND=1
	if [ -f $(TOP_BUILD)/5_2_slew.resize ]; then \
	    $(TOP_ORFS) run RUN_SCRIPT=flow/spur_canceller/slew_eco.tcl RUN_LOG_NAME_STEM=5_2_slew_check SLEW_ROUND=2; \
	fi
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# final database, netlist and GDS with the partitions' layout merged
final_top: $(TOP_BUILD)/6_final.gds

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/5_route.odb $(TOP_CHAIN_VIEWS)/6_final.gds
	$(TOP_ORFS) do-finish do-gds

# Hand-off views of the top: LEF and netlist, then Liberty, SPEF and mean
# flop insertion of each corner, every one from a session of its own. The
# typical corner's libraries are given here, since the flow loads only SS
# and FF.
TOP_VIEWS := $(TOP_BUILD)/spur_canceller.lef $(foreach corner,slow typ fast,$(TOP_BUILD)/spur_canceller_$(corner).lib)
TOP_TYP_LIBS = $$(TC_NLDM_LIB_FILES) $(abspath $(TOP_CHAIN_VIEWS))/spur_chain_typ.lib

.PHONY: abstract_top
abstract_top: $(TOP_VIEWS)

$(TOP_BUILD)/abstract.sdc: constraints/spur_canceller_func.sdc
	@mkdir -p $(dir $@)
	sed -e '/^set_driving_cell/d' -e '/^set_case_analysis/d' $< > $@

$(TOP_BUILD)/spur_canceller.lef: $(TOP_BUILD)/6_final.gds flow/common/abstract.tcl
	$(TOP_ORFS) run RUN_SCRIPT=flow/common/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_lef ABSTRACT_VIEW=lef

$(TOP_BUILD)/spur_canceller_%.lib: $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/abstract.sdc flow/common/abstract.tcl
	$(TOP_ORFS) run RUN_SCRIPT=flow/common/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_$* \
	    ABSTRACT_VIEW=$* ABSTRACT_SDC=$(TOP_BUILD)/abstract.sdc TYP_LIB_FILES='$(TOP_TYP_LIBS)'

# every sign-off check of the top
TOP_SIGNOFF_JOBS := 8

signoff_top: $(TOP_BUILD)/6_final.gds
	signoff run signoff/spur_canceller.toml -j $(TOP_SIGNOFF_JOBS) --out build/signoff/spur_canceller

# Picture of the routed top for the run record, from the merged GDS, so
# that the partitions' cells and register files show. KLayout finds LEFs
# from the DEF's folder, so the partition's is given whole. The grid and
# the upper layers are hidden, and the core clock trunk with its taps'
# drops is drawn over the rest from the DEF.
TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(abspath $(TOP_CHAIN_LEF))
TOP_IMAGE_HIDE := 20/0 40/0 45/0 50/0 55/0 60/0 65/0 70/0 19/2 20/2 30/2 40/2 50/2 60/2 70/2 100/0 235/0 31/0
TOP_IMAGE_NETS := core_clock clock_trunk_* clock_tap_south_*

runs/spur_canceller_layout.png: $(TOP_BUILD)/6_final.gds flow/common/layout_image.py
	IMAGE_DEF=$(TOP_BUILD)/6_final.def IMAGE_GDS=$(TOP_BUILD)/6_final.gds IMAGE_LEFS='$(TOP_LEFS)' \
	    IMAGE_FILE=$@ IMAGE_HIDE='$(TOP_IMAGE_HIDE)' IMAGE_NETS='$(TOP_IMAGE_NETS)' \
	    IMAGE_WIDTH=1000 IMAGE_HEIGHT=494 klayout -zz -r flow/common/layout_image.py

runs/spur_canceller_spares.png: $(TOP_BUILD)/6_final.gds flow/common/layout_image.py
	IMAGE_DEF=$(TOP_BUILD)/6_final.def IMAGE_LEFS='$(TOP_LEFS)' IMAGE_FILE=$@ \
	    IMAGE_NETS='$(SPARE_IMAGE_NETS)' IMAGE_HIDE='$(SPARE_IMAGE_HIDE)' \
	    IMAGE_WIDTH=1600 IMAGE_HEIGHT=790 klayout -zz -r flow/common/layout_image.py

clean_top:
	rm -rf $(TOP_BUILD)
