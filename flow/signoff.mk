# ---------------------------------------------------------------------------
# signoff.mk : sign-off of each release with every own check
# ---------------------------------------------------------------------------

# Every step of a revision is a target that builds what it reads first.
# Steps run as far as their builds get; each records its exit status and
# log, and a summary gives every level's verdict and every check's result.
# The two revisions build side by side, each flow at its own fixed thread
# count.
STEP_DIR      := build/signoff/steps

# A release run records the changed levels' figures in runs/signoff.csv
# (make signoff SIGNOFF_RECORD=--record); every other run compares with them.
SIGNOFF_RECORD ?=
SIGNOFF_LANES := 3

# step name, command: runs the command once, keeps its log and status
define run_step
	@mkdir -p $(STEP_DIR)
	@echo "step $(1) started $$(date -u +%H:%M:%S)"
	@start=$$(date +%s); { $(2); } > $(STEP_DIR)/$(1).log 2>&1; code=$$?; \
	    echo "$$code $$(( $$(date +%s) - start ))" > $(STEP_DIR)/$(1).status; \
	    echo "step $(1) ended, exit $$code"
endef

# The base top's synthesis reads the partition's Liberty where it exists
# and its floorplan the partition's LEF, so in a sign-off run they wait
# for the partition's views. CI synthesises the top without them.
ifneq ($(filter step.% signoff signoff_base signoff_final signoff_1_1 signoff_1_1_base signoff_1_1_final,$(MAKECMDGOALS)),)
$(TOP_BUILD)/synth.stamp: | $(TOP_CHAIN_LIBS) $(TOP_CHAIN_LEF)
endif

# ===========================================================================
# Release 1.1, base
# ===========================================================================

BASE_STEPS := base.spur_chain base.spur_canceller base.check_floorplan base.check_top_floorplan \
	base.four_state base.scan_shift base.scan_shift_top base.flat_timing base.clock_spread \
	base.vt_share_chain base.vt_share_top base.spare_reach_chain base.spare_reach_top

.PHONY: $(addprefix step.,$(BASE_STEPS))

step.base.spur_chain: $(CHAIN_VIEWS) chain_macro_libs
	$(call run_step,base.spur_chain,signoff run signoff/spur_chain.toml -j $(NUM_CORES) --out build/signoff/spur_chain)

# The top's levels check reads the partition's run, so it waits for it.
step.base.spur_canceller: $(TOP_BUILD)/6_final.gds step.base.spur_chain
	$(call run_step,base.spur_canceller,signoff run signoff/spur_canceller.toml -j $(TOP_SIGNOFF_JOBS) --out build/signoff/spur_canceller)

step.base.check_floorplan: $(CHAIN_BUILD)/3_place.odb
	$(call run_step,base.check_floorplan,CHECK_ODB=$(CHAIN_BUILD)/3_place.odb CHECK_CONFIG=$(CHAIN_CONFIG) \
	    openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl)

step.base.check_top_floorplan: $(TOP_BUILD)/6_final.gds
	$(call run_step,base.check_top_floorplan,CHECK_ODB=$(TOP_BUILD)/6_final.odb CHECK_CONFIG=$(TOP_CONFIG) \
	    openroad -no_init -no_splash -threads 1 -exit scripts/check_top_floorplan.tcl)

step.base.four_state:
	$(call run_step,base.four_state,scripts/four_state_check.sh)

step.base.scan_shift: $(CHAIN_BUILD)/6_final.gds
	$(call run_step,base.scan_shift,LEVEL=spur_chain NETLIST=$(CHAIN_BUILD)/6_final.v scripts/scan_shift_check.sh)

step.base.scan_shift_top: $(TOP_BUILD)/6_final.gds
	$(call run_step,base.scan_shift_top,LEVEL=spur_canceller NETLIST=$(TOP_BUILD)/6_final.v \
	    CHAIN_NETLIST=$(CHAIN_BUILD)/6_final.v scripts/scan_shift_check.sh)

step.base.flat_timing: $(TOP_BUILD)/6_final.gds $(CHAIN_VIEWS)
	$(call run_step,base.flat_timing,scripts/flat_timing.sh)

step.base.clock_spread: $(TOP_BUILD)/6_final.gds $(CHAIN_VIEWS)
	$(call run_step,base.clock_spread,$(MAKE) --no-print-directory clock_spread)

step.base.vt_share_chain: $(CHAIN_BUILD)/6_final.gds
	$(call run_step,base.vt_share_chain,VT_INPUT=$(CHAIN_BUILD)/6_final.odb \
	    openroad -no_init -no_splash -threads 1 -exit scripts/vt_share.tcl)

step.base.vt_share_top: $(TOP_BUILD)/6_final.gds
	$(call run_step,base.vt_share_top,VT_INPUT=$(TOP_BUILD)/6_final.odb \
	    openroad -no_init -no_splash -threads 1 -exit scripts/vt_share.tcl)

step.base.spare_reach_chain: $(CHAIN_BUILD)/6_final.gds
	$(call run_step,base.spare_reach_chain,$(MAKE) --no-print-directory spare_reach_chain)

step.base.spare_reach_top: $(TOP_BUILD)/6_final.gds
	$(call run_step,base.spare_reach_top,$(MAKE) --no-print-directory spare_reach_top)

# ===========================================================================
# Release 1.1, final
# ===========================================================================

FINAL_STEPS := final.spur_chain final.spur_canceller final.check_floorplan final.check_top_floorplan \
	final.same_floorplan final.four_state final.scan_shift final.scan_shift_top final.flat_timing \
	final.clock_spread final.vt_share_chain final.vt_share_top final.spare_reach_chain final.spare_reach_top

.PHONY: $(addprefix step.,$(FINAL_STEPS))

step.final.spur_chain: $(FINAL_CHAIN_VIEWS) chain_macro_libs
	$(call run_step,final.spur_chain,signoff run signoff/spur_chain.toml $(FINAL_CHAIN_VARIANT) -j $(NUM_CORES) \
	    --out $(FINAL_SIGNOFF)/spur_chain_final)

step.final.spur_canceller: $(FINAL_TOP_BUILD)/6_final.gds step.final.spur_chain
	$(call run_step,final.spur_canceller,signoff run signoff/spur_canceller.toml $(FINAL_TOP_VARIANT) \
	    -j $(TOP_SIGNOFF_JOBS) --out $(FINAL_SIGNOFF)/spur_canceller_final)

step.final.check_floorplan: $(FINAL_CHAIN_BUILD)/3_place.odb
	$(call run_step,final.check_floorplan,CHECK_ODB=$(FINAL_CHAIN_BUILD)/3_place.odb CHECK_CONFIG=$(CHAIN_CONFIG) \
	    openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl)

step.final.check_top_floorplan: $(FINAL_TOP_BUILD)/6_final.gds
	$(call run_step,final.check_top_floorplan,CHECK_ODB=$(FINAL_TOP_BUILD)/6_final.odb CHECK_CONFIG=$(TOP_CONFIG) \
	    openroad -no_init -no_splash -threads 1 -exit scripts/check_top_floorplan.tcl)

step.final.same_floorplan: $(FINAL_CHAIN_BUILD)/6_final.gds $(FINAL_TOP_BUILD)/6_final.gds
	$(call run_step,final.same_floorplan,$(MAKE) --no-print-directory same_floorplan_final)

step.final.four_state: $(FINAL_DESIGNS)
	$(call run_step,final.four_state,DESIGN=designs/spur_canceller_final.json \
	    FOUR_STATE_DIR=build/checks/four_state_final scripts/four_state_check.sh)

step.final.scan_shift: $(FINAL_CHAIN_BUILD)/6_final.gds
	$(call run_step,final.scan_shift,LEVEL=spur_chain NETLIST=$(FINAL_CHAIN_BUILD)/6_final.v \
	    SCAN_SHIFT_DIR=build/scan_shift/spur_chain_final scripts/scan_shift_check.sh)

step.final.scan_shift_top: $(FINAL_TOP_BUILD)/6_final.gds
	$(call run_step,final.scan_shift_top,LEVEL=spur_canceller NETLIST=$(FINAL_TOP_BUILD)/6_final.v \
	    CHAIN_NETLIST=$(FINAL_CHAIN_BUILD)/6_final.v SCAN_SHIFT_DIR=build/scan_shift/spur_canceller_final \
	    scripts/scan_shift_check.sh)

step.final.flat_timing: $(FINAL_TOP_BUILD)/6_final.gds $(FINAL_CHAIN_VIEWS)
	$(call run_step,final.flat_timing,TOP_NETLIST=$(FINAL_TOP_BUILD)/6_final.v TOP_SPEF=$(FINAL_TOP_BUILD)/6_final.spef \
	    CHAIN_NETLIST=$(FINAL_CHAIN_BUILD)/6_final.v CHAIN_SPEF_SLOW=$(FINAL_CHAIN_BUILD)/spur_chain_slow.spef \
	    CHAIN_SPEF_FAST=$(FINAL_CHAIN_BUILD)/spur_chain_fast.spef FLAT_OUT=build/flat_timing_final scripts/flat_timing.sh)

step.final.clock_spread: $(FINAL_TOP_BUILD)/6_final.gds $(FINAL_CHAIN_VIEWS)
	$(call run_step,final.clock_spread,TOP_NETLIST=$(FINAL_TOP_BUILD)/6_final.v TOP_SPEF=$(FINAL_TOP_BUILD)/6_final.spef \
	    CHAIN_NETLIST=$(FINAL_CHAIN_BUILD)/6_final.v CHAIN_VIEW_DIR=$(FINAL_CHAIN_BUILD) \
	    CLOCK_SPREAD_OUT=build/clock_spread_final $(MAKE) --no-print-directory clock_spread)

step.final.vt_share_chain: $(FINAL_CHAIN_BUILD)/6_final.gds
	$(call run_step,final.vt_share_chain,VT_INPUT=$(FINAL_CHAIN_BUILD)/6_final.odb \
	    openroad -no_init -no_splash -threads 1 -exit scripts/vt_share.tcl)

step.final.vt_share_top: $(FINAL_TOP_BUILD)/6_final.gds
	$(call run_step,final.vt_share_top,VT_INPUT=$(FINAL_TOP_BUILD)/6_final.odb \
	    openroad -no_init -no_splash -threads 1 -exit scripts/vt_share.tcl)

step.final.spare_reach_chain: $(FINAL_CHAIN_BUILD)/6_final.gds
	$(call run_step,final.spare_reach_chain,$(MAKE) --no-print-directory spare_reach_chain \
	    CHAIN_BUILD=$(FINAL_CHAIN_BUILD))

step.final.spare_reach_top: $(FINAL_TOP_BUILD)/6_final.gds
	$(call run_step,final.spare_reach_top,$(MAKE) --no-print-directory spare_reach_top TOP_BUILD=$(FINAL_TOP_BUILD))

# ===========================================================================
# Release 1.2, common to both revisions
# ===========================================================================

# Release 1.2 is the metal-only change of each released layout, with
# every check on the changed databases. These steps call no make, so that
# make -n runs none of them.

# SS, then FF; top build, partition build, output folder
clipped_clock_spread = ( for corner in SS FF; do \
	TOP_NETLIST=$(1)/6_final.v TOP_SPEF=$(1)/6_final.spef CHAIN_NETLIST=$(2)/6_final.v \
	CHAIN_VIEW_DIR=$(2) CLOCK_SPREAD_OUT=$(3) CLOCK_SPREAD_CORNER=$$corner \
	sta -no_init -no_splash -threads 1 -exit scripts/clock_spread.tcl || exit 1; done )

# database, flow configuration, group size
clipped_spare_reach = SPARE_CHANGED=1 CHECK_ODB=$(1) CHECK_CONFIG=$(2) SPARE_GROUP_SIZE=$(3) \
	openroad -no_init -no_splash -threads 1 -exit scripts/spare_reach.tcl

# ===========================================================================
# Release 1.2, both revisions
# ===========================================================================

CLIPPED_CHECKS := spur_chain spur_canceller check_floorplan check_top_floorplan four_state scan_shift \
	scan_shift_top flat_timing clock_spread vt_share_chain vt_share_top spare_reach_chain spare_reach_top
CLIPPED_BASE_STEPS  := $(addprefix clipped_base.,$(CLIPPED_CHECKS))
CLIPPED_FINAL_STEPS := $(addprefix clipped_final.,$(CLIPPED_CHECKS) same_floorplan)
CLIPPED_CHAIN_BASE_VARIANT :=
CLIPPED_TOP_BASE_VARIANT   :=

# The steps of one revision's changed layouts. Arguments are names of
# variables, so that the rules read as if written out: revision (base or
# final), the build folders' suffix, then the changed partition and top
# builds, their synthesis, their signoff variants, the released partition
# build and the design descriptions.
.PHONY: $(addprefix step.,$(CLIPPED_BASE_STEPS) $(CLIPPED_FINAL_STEPS))

define clipped_steps
step.clipped_$(1).spur_chain: $$(call clipped_chain_views,$$($(3))) $$($(5))/1_synth.v chain_macro_libs
	$$(call run_step,clipped_$(1).spur_chain,signoff run $$(SIGNOFF_RECORD) signoff/spur_chain_clipped.toml \
	    $$($(7)) -j $$(NUM_CORES) --out build/signoff/spur_chain_$(2))

# The top's levels check reads the partition's run, so it waits for it.
step.clipped_$(1).spur_canceller: $$($(4))/6_final.gds $$($(6))/1_synth.v step.clipped_$(1).spur_chain
	$$(call run_step,clipped_$(1).spur_canceller,signoff run $$(SIGNOFF_RECORD) signoff/spur_canceller_clipped.toml \
	    $$($(8)) -j $$(TOP_SIGNOFF_JOBS) --out build/signoff/spur_canceller_$(2))

# check_floorplan holds the placed database to the utilization target,
# which a routed one misses by its hold and repair buffers (56.6% in the
# final's 6_final.odb), so it reads the released 3_place.odb. The change
# moves no cell.
step.clipped_$(1).check_floorplan: $$($(9))/3_place.odb
	$$(call run_step,clipped_$(1).check_floorplan,CHECK_ODB=$$($(9))/3_place.odb CHECK_CONFIG=$$(CHAIN_CONFIG) \
	    openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl)

step.clipped_$(1).check_top_floorplan: $$($(4))/6_final.gds
	$$(call run_step,clipped_$(1).check_top_floorplan,CHECK_ODB=$$($(4))/6_final.odb \
	    CHECK_CONFIG=$$(TOP_CONFIG) openroad -no_init -no_splash -threads 1 -exit scripts/check_top_floorplan.tcl)

step.clipped_$(1).four_state: $$($(10))
	$$(call run_step,clipped_$(1).four_state,DESIGN=designs/spur_canceller_$(2).json \
	    FOUR_STATE_DIR=build/checks/four_state_$(2) scripts/four_state_check.sh)

step.clipped_$(1).scan_shift: $$($(3))/6_final.gds
	$$(call run_step,clipped_$(1).scan_shift,LEVEL=spur_chain NETLIST=$$($(3))/6_final.v \
	    SCAN_SHIFT_DIR=build/scan_shift/spur_chain_$(2) scripts/scan_shift_check.sh)

step.clipped_$(1).scan_shift_top: $$($(4))/6_final.gds
	$$(call run_step,clipped_$(1).scan_shift_top,LEVEL=spur_canceller NETLIST=$$($(4))/6_final.v \
	    CHAIN_NETLIST=$$($(3))/6_final.v SCAN_SHIFT_DIR=build/scan_shift/spur_canceller_$(2) \
	    scripts/scan_shift_check.sh)

step.clipped_$(1).flat_timing: $$($(4))/6_final.gds $$($(11))
	$$(call run_step,clipped_$(1).flat_timing,TOP_NETLIST=$$($(4))/6_final.v \
	    TOP_SPEF=$$($(4))/6_final.spef CHAIN_NETLIST=$$($(3))/6_final.v \
	    CHAIN_SPEF_SLOW=$$($(3))/spur_chain_slow.spef \
	    CHAIN_SPEF_FAST=$$($(3))/spur_chain_fast.spef \
	    FLAT_OUT=build/flat_timing_$(2) scripts/flat_timing.sh)

step.clipped_$(1).clock_spread: $$($(4))/6_final.gds $$($(11))
	$$(call run_step,clipped_$(1).clock_spread,$$(call clipped_clock_spread,$$($(4)),$$($(3)),build/clock_spread_$(2)))

step.clipped_$(1).vt_share_chain: $$($(3))/6_final.gds
	$$(call run_step,clipped_$(1).vt_share_chain,VT_INPUT=$$($(3))/6_final.odb \
	    openroad -no_init -no_splash -threads 1 -exit scripts/vt_share.tcl)

step.clipped_$(1).vt_share_top: $$($(4))/6_final.gds
	$$(call run_step,clipped_$(1).vt_share_top,VT_INPUT=$$($(4))/6_final.odb \
	    openroad -no_init -no_splash -threads 1 -exit scripts/vt_share.tcl)

step.clipped_$(1).spare_reach_chain: $$($(3))/6_final.gds
	$$(call run_step,clipped_$(1).spare_reach_chain,$$(call clipped_spare_reach,$$($(3))/6_final.odb,$$(CHAIN_CONFIG),$$(SPARE_GROUP_CHAIN)))

step.clipped_$(1).spare_reach_top: $$($(4))/6_final.gds
	$$(call run_step,clipped_$(1).spare_reach_top,$$(call clipped_spare_reach,$$($(4))/6_final.odb,$$(TOP_CONFIG),$$(SPARE_GROUP_TOP)))
endef

$(eval $(call clipped_steps,base,clipped,CLIPPED_CHAIN_BUILD,CLIPPED_TOP_BUILD,CLIPPED_CHAIN_SYNTH,CLIPPED_TOP_SYNTH,CLIPPED_CHAIN_BASE_VARIANT,CLIPPED_TOP_BASE_VARIANT,CHAIN_BUILD,CLIPPED_BASE_DESIGNS,CLIPPED_CHAIN_VIEWS))
$(eval $(call clipped_steps,final,final_clipped,CLIPPED_CHAIN_FINAL_BUILD,CLIPPED_TOP_FINAL_BUILD,CLIPPED_CHAIN_FINAL_SYNTH,CLIPPED_TOP_FINAL_SYNTH,CLIPPED_CHAIN_FINAL_VARIANT,CLIPPED_TOP_FINAL_VARIANT,FINAL_CHAIN_BUILD,CLIPPED_FINAL_DESIGNS,CLIPPED_CHAIN_FINAL_VIEWS))

# the final's layouts share the base's floorplan
step.clipped_final.same_floorplan: $(CLIPPED_CHAIN_BUILD)/6_final.gds $(CLIPPED_CHAIN_FINAL_BUILD)/6_final.gds \
	$(CLIPPED_TOP_BUILD)/6_final.gds $(CLIPPED_TOP_FINAL_BUILD)/6_final.gds
	$(call run_step,clipped_final.same_floorplan,$(same_floorplan_clipped))

# ===========================================================================
# Floorplan of the changed layouts
# ===========================================================================

# Fill cells differ between two routed layouts of different netlists, so
# each changed layout is held to its level's base floorplan database, as
# the final revision is. Both changed revisions then share macros, taps,
# rows, tracks, keep-outs, grid and supply pins. Like the other checks it
# builds nothing, and a missing database fails it.
SAME_FLOORPLAN_CLIPPED := \
	"$(BASE_CHAIN_FLOORPLAN) $(CLIPPED_CHAIN_BUILD) $(CHAIN_CONFIG)" \
	"$(BASE_CHAIN_FLOORPLAN) $(CLIPPED_CHAIN_FINAL_BUILD) $(CHAIN_CONFIG)" \
	"$(BASE_TOP_FLOORPLAN) $(CLIPPED_TOP_BUILD) $(TOP_CONFIG)" \
	"$(BASE_TOP_FLOORPLAN) $(CLIPPED_TOP_FINAL_BUILD) $(TOP_CONFIG)"

same_floorplan_clipped = ( failed=0; for level in $(SAME_FLOORPLAN_CLIPPED); do set -- $$level; \
	BASE_ODB=$$1 CHECK_ODB=$$2/6_final.odb CHECK_CONFIG=$$3 \
	openroad -no_init -no_splash -threads 1 -exit scripts/same_floorplan.tcl || failed=$$((failed + 1)); \
	done; echo "same_floorplan_clipped: $$failed of 4 layouts failed"; [ $$failed -eq 0 ] )

.PHONY: same_floorplan_clipped
same_floorplan_clipped:
	@$(same_floorplan_clipped)

# ===========================================================================
# Runs and summary
# ===========================================================================

# Levels pass on SIGNOFF PASS alone, read from the run's report; OPEN,
# PARTIAL and a missing report fail. A step whose build failed has no
# status and fails as not run. The exit status is that of the summary.
signoff_steps = \
	@rm -rf $(STEP_DIR); mkdir -p $(STEP_DIR); \
	git rev-parse HEAD > $(STEP_DIR)/commit 2>/dev/null || echo unknown > $(STEP_DIR)/commit; \
	date +%s > $(STEP_DIR)/started; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_LANES) $(addprefix step.,$(1)); \
	python3 scripts/signoff_summary.py $(STEP_DIR) $(1)

# release 1.2: the changed layouts of both revisions
.PHONY: signoff signoff_base signoff_final
signoff:
	$(call signoff_steps,$(CLIPPED_BASE_STEPS) $(CLIPPED_FINAL_STEPS))

signoff_base:
	$(call signoff_steps,$(CLIPPED_BASE_STEPS))

signoff_final:
	$(call signoff_steps,$(CLIPPED_FINAL_STEPS))

# release 1.1: the released layouts of both revisions
.PHONY: signoff_1_1 signoff_1_1_base signoff_1_1_final
signoff_1_1:
	$(call signoff_steps,$(BASE_STEPS) $(FINAL_STEPS))

signoff_1_1_base:
	$(call signoff_steps,$(BASE_STEPS))

signoff_1_1_final:
	$(call signoff_steps,$(FINAL_STEPS))
