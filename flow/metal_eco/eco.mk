# ---------------------------------------------------------------------------
# rules.mk : metal-only change on each level's routed database
# ---------------------------------------------------------------------------

ECO_DIR     := flow/metal_eco
ECO_SCRIPTS := $(ECO_DIR)/netsim.py $(ECO_DIR)/plan.py $(ECO_DIR)/clipped.py \
	$(ECO_DIR)/dump_places.tcl $(ECO_DIR)/metal_eco.tcl $(ECO_DIR)/hold_route.py $(ECO_DIR)/corner_patch.py \
	$(ECO_DIR)/wire_diff.py

# The change's wires stay on these layers and below.
ECO_TOP_LAYER_spur_chain     := M4
ECO_TOP_LAYER_spur_canceller := M4

# The top's change also carries the bridge mend, which bridge.py adds to
# the ID change before plan.py maps both.
ECO_PLAN_spur_chain        := plan.py
ECO_PLAN_spur_canceller    := bridge.py
ECO_SCRIPTS_spur_canceller := $(ECO_DIR)/bridge.py

# level, start build, change build, flow config, threads, dont-use, extra flow variables
define metal_eco_orfs
$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(4) \
	WORK_HOME=$(3) \
	RESULTS_DIR=$(3) \
	LOG_DIR=$(3)/logs \
	REPORTS_DIR=$(3)/reports \
	OBJECTS_DIR=$(3)/objects \
	NUM_CORES=$(5) \
	DONT_USE_CELLS='$(6)' $(7)
endef

# The change starts from the level's 1.1 routed database as make rebuilds
# it. plan.py maps the change onto spares, metal_eco.tcl makes the edits,
# hold_route.py routes the changed nets with every other wire held, and
# corner_patch.py lengthens the wire ends that miss a held corner, giving
# 6_1_fill.odb, from which the flow's last steps write the netlist,
# parasitics and GDS.
define metal_eco
$(3)/eco.stamp: $(2)/6_final.gds $(8) $(9) FORCE
	$$(call stamp,$(2)/6_final.odb $(2)/6_final.sdc $(2)/6_final.v $(ECO_SCRIPTS) $(ECO_SCRIPTS_$(1)) $(8) $(9),$(5) $(1) $(ECO_TOP_LAYER_$(1)))

$(3)/6_1_fill.odb: $(3)/eco.stamp
	rm -rf $(3)/6_* $(3)/logs $(3)/reports $(3)/objects
	mkdir -p $(3)/logs $(3)/reports
	cp $(2)/6_final.odb $(3)/6_0_start.odb
	cp $(2)/6_final.sdc $(3)/6_0_start.sdc
	ECO_START=$(3)/6_0_start.odb ECO_PLACES=$(3)/eco_places.tsv \
	    openroad -no_init -no_splash -threads 1 -exit $(ECO_DIR)/dump_places.tcl > $(3)/logs/6_0_places.log
	cd $(ECO_DIR) && python3 $(ECO_PLAN_$(1)) $(1) $(CURDIR)/$(2)/6_final.v $(CURDIR)/$(3)/eco_places.tsv \
	    $(CURDIR)/$(3)/eco_edits.tcl $(CURDIR)/$(3)/reports/eco_plan.txt $(CURDIR)/$(9)
	$(call metal_eco_orfs,$(1),$(2),$(3),$(4),$(5),$(6),$(7)) run RUN_SCRIPT=$(ECO_DIR)/metal_eco.tcl \
	    RUN_LOG_NAME_STEM=6_0_metal_eco ECO_EDITS=$(CURDIR)/$(3)/eco_edits.tcl ECO_TOP_LAYER=$(ECO_TOP_LAYER_$(1))
	openroad -python -no_splash -threads $(5) -exit $(ECO_DIR)/hold_route.py $(3)/6_0_start.odb \
	    $(3)/6_0_edited.odb $(3)/6_0_scratch.tcl $(3)/6_0_changed_nets.txt $(3)/6_0_routed.odb $(5) \
	    $(3)/reports > $(3)/logs/6_0_hold_route.log 2>&1 || { tail -30 $(3)/logs/6_0_hold_route.log; exit 1; }
	grep '^hold_route:' $(3)/logs/6_0_hold_route.log
	openroad -python -no_splash -threads $(5) -exit $(ECO_DIR)/corner_patch.py $(3)/6_0_routed.odb \
	    $(3)/6_0_routed.odb.routed.txt $(3)/6_1_fill.odb $(5) $(3)/reports > $(3)/logs/6_0_corner_patch.log 2>&1 \
	    || { tail -30 $(3)/logs/6_0_corner_patch.log; exit 1; }
	grep '^corner_patch:' $(3)/logs/6_0_corner_patch.log
	openroad -python -no_splash -exit $(ECO_DIR)/wire_diff.py $(3)/6_0_start.odb $(3)/6_1_fill.odb \
	    $(3)/reports/eco_wire_diff.txt

$(3)/6_final.gds: $(3)/6_1_fill.odb $(MACRO_PINS_GDS) $(8)
	cp $(3)/6_1_fill.sdc $(3)/6_final.sdc
	$(call metal_eco_orfs,$(1),$(2),$(3),$(4),$(5),$(6),$(7)) do-6_report do-gds
endef

# CLIPPED_*_BUILD name the changed layouts (flow/clipped.mk).

# ===========================================================================
# Partition, both revisions
# ===========================================================================

$(eval $(call metal_eco,spur_chain,$(CHAIN_BUILD),$(CLIPPED_CHAIN_BUILD),$(CHAIN_CONFIG),$(NUM_CORES),$(CHAIN_DONT_USE),ADDITIONAL_GDS=$(MACRO_PINS_GDS),,$(CLIPPED_CHAIN_SYNTH)/1_synth.v))
$(eval $(call metal_eco,spur_chain,$(FINAL_CHAIN_BUILD),$(CLIPPED_CHAIN_FINAL_BUILD),$(CHAIN_CONFIG),$(NUM_CORES),$(CHAIN_DONT_USE),ADDITIONAL_GDS=$(MACRO_PINS_GDS),,$(CLIPPED_CHAIN_FINAL_SYNTH)/1_synth.v))

# views of the changed partition for its top, one session a view
define metal_eco_views
$(1)/abstract.sdc: constraints/spur_chain_func.sdc
	@mkdir -p $(1)
	sed -e '/^set_driving_cell/d' -e '/^set_case_analysis/d' $$< > $$@

$(1)/spur_chain.lef: $(1)/6_final.gds flow/common/abstract.tcl
	$(call metal_eco_orfs,,,$(1),$(CHAIN_CONFIG),$(NUM_CORES),$(CHAIN_DONT_USE),) run \
	    RUN_SCRIPT=flow/common/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_lef ABSTRACT_VIEW=lef

$(1)/spur_chain_%.lib: $(1)/6_final.gds $(1)/abstract.sdc flow/common/abstract.tcl
	$(call metal_eco_orfs,,,$(1),$(CHAIN_CONFIG),$(NUM_CORES),$(CHAIN_DONT_USE),) run \
	    RUN_SCRIPT=flow/common/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_$$* \
	    ABSTRACT_VIEW=$$* ABSTRACT_SDC=$(1)/abstract.sdc
endef

$(eval $(call metal_eco_views,$(CLIPPED_CHAIN_BUILD)))
$(eval $(call metal_eco_views,$(CLIPPED_CHAIN_FINAL_BUILD)))

CLIPPED_CHAIN_VIEWS       := $(CLIPPED_CHAIN_BUILD)/spur_chain.lef \
	$(foreach corner,$(CHAIN_CORNERS),$(CLIPPED_CHAIN_BUILD)/spur_chain_$(corner).lib)
CLIPPED_CHAIN_FINAL_VIEWS := $(CLIPPED_CHAIN_FINAL_BUILD)/spur_chain.lef \
	$(foreach corner,$(CHAIN_CORNERS),$(CLIPPED_CHAIN_FINAL_BUILD)/spur_chain_$(corner).lib)

# ===========================================================================
# Top, both revisions
# ===========================================================================
# The top's change reads the changed partition's views, whose pins and
# obstructions are those of 1.1, and its GDS takes the changed partition's.

$(eval $(call metal_eco,spur_canceller,$(TOP_BUILD),$(CLIPPED_TOP_BUILD),$(TOP_CONFIG),$(TOP_CORES),$(TOP_DONT_USE),CHAIN_VIEWS=$(CLIPPED_CHAIN_BUILD),$(CLIPPED_CHAIN_VIEWS) $(CLIPPED_CHAIN_BUILD)/6_final.gds,$(CLIPPED_TOP_SYNTH)/1_synth.v))
$(eval $(call metal_eco,spur_canceller,$(FINAL_TOP_BUILD),$(CLIPPED_TOP_FINAL_BUILD),$(TOP_CONFIG),$(TOP_CORES),$(TOP_DONT_USE),CHAIN_VIEWS=$(CLIPPED_CHAIN_FINAL_BUILD),$(CLIPPED_CHAIN_FINAL_VIEWS) $(CLIPPED_CHAIN_FINAL_BUILD)/6_final.gds,$(CLIPPED_TOP_FINAL_SYNTH)/1_synth.v))

.PHONY: eco_chain eco_chain_final eco_top eco_top_final eco_all
eco_chain: $(CLIPPED_CHAIN_VIEWS)
eco_chain_final: $(CLIPPED_CHAIN_FINAL_VIEWS)
eco_top: $(CLIPPED_TOP_BUILD)/6_final.gds
eco_top_final: $(CLIPPED_TOP_FINAL_BUILD)/6_final.gds
eco_all: eco_chain eco_chain_final eco_top eco_top_final

# ===========================================================================
# Records
# ===========================================================================

# picture of the partition's changed nets, red over the cells, signal
# metal hidden
runs/spur_chain_metal_eco.png: $(CLIPPED_CHAIN_BUILD)/6_final.gds flow/common/layout_image.py
	IMAGE_DEF=$(CLIPPED_CHAIN_BUILD)/6_final.def IMAGE_LEFS='$(CHAIN_LEFS)' IMAGE_FILE=$@ \
	    IMAGE_NETS="$$(cat $(CLIPPED_CHAIN_BUILD)/6_0_changed_nets.txt)" IMAGE_HIDE='$(SPARE_IMAGE_HIDE)' \
	    IMAGE_WIDTH=360 IMAGE_HEIGHT=1440 klayout -zz -r flow/common/layout_image.py

# Timing of the paths through the used spares, at SS (setup) and FF (hold),
# on the parasitics of the level's sign-off run
ECO_PATHS_LIBS = $(shell grep -o '"[^"]*\.lib[^"]*"' $(1)/timing/func/$(2)/sta.tcl | tr -d '"')

define metal_eco_paths
.PHONY: eco_paths_$(1)
eco_paths_$(1):
	ECO_LIBS="$$(call ECO_PATHS_LIBS,$(3),SS)" ECO_ODB=$(2)/6_final.odb ECO_SPEF=$(3)/parasitics/SS.spef \
	    ECO_SDC=$(4) ECO_CHECK=max ECO_EDITS=$(2)/eco_edits.tcl ECO_REPORT=$(2)/reports/eco_paths_setup_ss.txt \
	    openroad -no_init -no_splash -threads 4 -exit $(ECO_DIR)/eco_paths.tcl > $(2)/logs/eco_paths_ss.log
	ECO_LIBS="$$(call ECO_PATHS_LIBS,$(3),FF)" ECO_ODB=$(2)/6_final.odb ECO_SPEF=$(3)/parasitics/FF.spef \
	    ECO_SDC=$(4) ECO_CHECK=min ECO_EDITS=$(2)/eco_edits.tcl ECO_REPORT=$(2)/reports/eco_paths_hold_ff.txt \
	    openroad -no_init -no_splash -threads 4 -exit $(ECO_DIR)/eco_paths.tcl > $(2)/logs/eco_paths_ff.log
endef

$(eval $(call metal_eco_paths,chain,$(CLIPPED_CHAIN_BUILD),build/signoff/spur_chain_clipped,constraints/spur_chain_func.sdc))
$(eval $(call metal_eco_paths,chain_final,$(CLIPPED_CHAIN_FINAL_BUILD),build/signoff/spur_chain_final_clipped,constraints/spur_chain_func.sdc))
$(eval $(call metal_eco_paths,top,$(CLIPPED_TOP_BUILD),build/signoff/spur_canceller_clipped,constraints/spur_canceller_func.sdc))
$(eval $(call metal_eco_paths,top_final,$(CLIPPED_TOP_FINAL_BUILD),build/signoff/spur_canceller_final_clipped,constraints/spur_canceller_func.sdc))

# The bridge change's whole check, seen to fail on broken networks: run on
# the released top's synthesis, without spares
.PHONY: bridge_probe
bridge_probe: $(TOP_BUILD)/1_synth.v $(CLIPPED_TOP_SYNTH)/1_synth.v
	cd $(ECO_DIR) && python3 bridge_probe.py $(CURDIR)/$(TOP_BUILD)/1_synth.v $(CURDIR)/$(CLIPPED_TOP_SYNTH)/1_synth.v
