# ---------------------------------------------------------------------------
# handoff.mk : hand-off set of each revision
# ---------------------------------------------------------------------------

# GDS and netlists of both levels, the SDC of each mode, the partition's
# abstract and the top's views, with a checksum list, from the changed
# layouts of each revision. The 1.1 layouts get no set, because their
# bridge lacks the register reset mend.
HANDOFF_BUILD   := build/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_SDC     := $(foreach level,spur_chain spur_canceller,$(foreach mode,func shift,constraints/$(level)_$(mode).sdc))

# Files of one level's build folder. The flow writes the netlist with the
# GDS, and the abstract step each corner's SPEF and mean flop insertion
# beside its Liberty, so those are copied but not named as prerequisites.
handoff_targets = $(1)/6_final.gds $(1)/$(2).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(corner).lib)
handoff_files = $(call handoff_targets,$(1),$(2)) $(1)/6_final.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(corner).spef $(1)/$(2)_$(corner).insertion)

HANDOFF_CLIPPED_BASE  := $(CLIPPED_CHAIN_BUILD):spur_chain $(CLIPPED_TOP_BUILD):spur_canceller
HANDOFF_CLIPPED_FINAL := $(CLIPPED_CHAIN_FINAL_BUILD):spur_chain $(CLIPPED_TOP_FINAL_BUILD):spur_canceller

levels_targets = $(foreach pair,$(1),$(call handoff_targets,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))))
levels_files = $(foreach pair,$(1),$(call handoff_files,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))))

.PHONY: handoff handoff_base handoff_final
handoff: handoff_base handoff_final
handoff_base: $(HANDOFF_BUILD)/clipped_base/SHA256SUMS
handoff_final: $(HANDOFF_BUILD)/clipped_final/SHA256SUMS

# Each file keeps its level in its name: spur_chain.gds, spur_canceller.v
# and so on. The SPEF of a corner is written with its Liberty.
define handoff_set
$(HANDOFF_BUILD)/$(1)/SHA256SUMS: $(call levels_targets,$(2)) $(HANDOFF_SDC)
	rm -rf $(HANDOFF_BUILD)/$(1)
	mkdir -p $(HANDOFF_BUILD)/$(1)/constraints
	for file in $(call levels_files,$(2)); do \
	    level=$$$$(basename $$$$(dirname $$$$file) | sed -E 's/(_final)?(_clipped)?$$$$//'); \
	    name=$$$$(basename $$$$file | sed "s/^6_final/$$$$level/"); \
	    cp $$$$file $(HANDOFF_BUILD)/$(1)/$$$$name || exit 1; \
	done
	cp $(HANDOFF_SDC) $(HANDOFF_BUILD)/$(1)/constraints/
	cd $(HANDOFF_BUILD)/$(1) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff $(1): $$$$(wc -l < $$@) files in $(HANDOFF_BUILD)/$(1)"
endef

$(eval $(call handoff_set,clipped_base,$(HANDOFF_CLIPPED_BASE)))
$(eval $(call handoff_set,clipped_final,$(HANDOFF_CLIPPED_FINAL)))

# ===========================================================================
# Views of the changed tops
# ===========================================================================

# As for the released top, one session a view, with the changed
# partition's views: top build, partition build
define clipped_top_views
$(1)/abstract.sdc: constraints/spur_canceller_func.sdc
	@mkdir -p $(1)
	sed -e '/^set_driving_cell/d' -e '/^set_case_analysis/d' $$< > $$@

$(1)/spur_canceller.lef: $(1)/6_final.gds flow/common/abstract.tcl
	$(call metal_eco_orfs,,,$(1),$(TOP_CONFIG),$(TOP_CORES),$(TOP_DONT_USE),CHAIN_VIEWS=$(2)) run \
	    RUN_SCRIPT=flow/common/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_lef ABSTRACT_VIEW=lef

$(1)/spur_canceller_%.lib: $(1)/6_final.gds $(1)/abstract.sdc flow/common/abstract.tcl
	$(call metal_eco_orfs,,,$(1),$(TOP_CONFIG),$(TOP_CORES),$(TOP_DONT_USE),CHAIN_VIEWS=$(2)) run \
	    RUN_SCRIPT=flow/common/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_$$* \
	    ABSTRACT_VIEW=$$* ABSTRACT_SDC=$(1)/abstract.sdc \
	    TYP_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $(abspath $(2))/spur_chain_typ.lib'
endef

$(eval $(call clipped_top_views,$(CLIPPED_TOP_BUILD),$(CLIPPED_CHAIN_BUILD)))
$(eval $(call clipped_top_views,$(CLIPPED_TOP_FINAL_BUILD),$(CLIPPED_CHAIN_FINAL_BUILD)))
