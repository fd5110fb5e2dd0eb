# ---------------------------------------------------------------------------
# clipped.mk : STATUS.CLIPPED change on both revisions
# ---------------------------------------------------------------------------

CLIPPED_BUILD := build/clipped

# Changed layouts, which the metal-only ECO writes from the released ones
CLIPPED_CHAIN_BUILD       := build/spur_chain_clipped
CLIPPED_CHAIN_FINAL_BUILD := build/spur_chain_final_clipped
CLIPPED_TOP_BUILD         := build/spur_canceller_clipped
CLIPPED_TOP_FINAL_BUILD   := build/spur_canceller_final_clipped

# ===========================================================================
# Patched sources
# ===========================================================================

# Each revision's sources stay as released. The change is a copy of them
# with eco/clipped/*.patch applied, the RTL patch first and then the rest
# in name order: base from the frozen sources, final from build/final/src.
CLIPPED_PATCHES := $(wildcard eco/clipped/rtl.patch) \
	$(sort $(filter-out eco/clipped/rtl.patch,$(wildcard eco/clipped/*.patch)))
CLIPPED_SCRIPTS := scripts/clipped_designs.py scripts/final_designs.py

CLIPPED_BASE_SRC     := $(CLIPPED_BUILD)/base/src
CLIPPED_BASE_SOURCES := $(shell find $(FINAL_TREES) -type f -not -path '*/__pycache__/*' \
	-not -name '*_final.json' -not -name '*_clipped.json' | sort)
CLIPPED_BASE_DESIGNS := designs/spur_chain_clipped.json designs/spur_canceller_clipped.json

# The final copy exists only once final_src has run, so its files are
# listed when the stamp's recipe runs.
CLIPPED_FINAL_SRC     := $(CLIPPED_BUILD)/final/src
clipped_final_sources = $(shell find $(FINAL_SRC) -type f -not -path '*/__pycache__/*' -not -name '*_clipped.json' | sort)
CLIPPED_FINAL_DESIGNS := designs/spur_chain_final_clipped.json designs/spur_canceller_final_clipped.json

define apply_clipped_patches
	@for patch in $(CLIPPED_PATCHES); do \
	    echo "patch -p1 < $$patch"; \
	    patch -p1 --batch --no-backup-if-mismatch -d $(1) < $$patch || exit 1; \
	done
endef

.PHONY: src_clipped
src_clipped: $(CLIPPED_BASE_DESIGNS) $(CLIPPED_FINAL_DESIGNS)

$(CLIPPED_BUILD)/base/src.stamp: FORCE
	$(call stamp,$(CLIPPED_BASE_SOURCES) $(CLIPPED_PATCHES) $(CLIPPED_SCRIPTS),$(CLIPPED_PATCHES))

$(CLIPPED_BASE_DESIGNS) &: $(CLIPPED_BUILD)/base/src.stamp
	rm -rf $(CLIPPED_BASE_SRC)
	mkdir -p $(CLIPPED_BASE_SRC)
	cp --parents $(CLIPPED_BASE_SOURCES) $(CLIPPED_BASE_SRC)
	$(call apply_clipped_patches,$(CLIPPED_BASE_SRC))
	python3 scripts/clipped_designs.py base $(CLIPPED_BASE_SRC)

$(CLIPPED_BUILD)/final/src.stamp: $(FINAL_DESIGNS) FORCE
	$(call stamp,$(clipped_final_sources) $(CLIPPED_PATCHES) $(CLIPPED_SCRIPTS),$(CLIPPED_PATCHES))

$(CLIPPED_FINAL_DESIGNS) &: $(CLIPPED_BUILD)/final/src.stamp
	rm -rf $(CLIPPED_FINAL_SRC)
	mkdir -p $(dir $(CLIPPED_FINAL_SRC))
	cp -a $(FINAL_SRC) $(CLIPPED_FINAL_SRC)
	$(call apply_clipped_patches,$(CLIPPED_FINAL_SRC))
	python3 scripts/clipped_designs.py final $(CLIPPED_FINAL_SRC)

# ===========================================================================
# Resynthesis for equivalence
# ===========================================================================

# The changed layouts are metal-only ECOs of the released databases, and
# equivalence proves each one against a synthesis of its patched RTL. That
# synthesis is the released one: same configuration, cell list and
# settings, with VERILOG_FILES from the changed description.
CLIPPED_CORES := 4

CLIPPED_CHAIN_SYNTH       := build/spur_chain_clipped_synth
CLIPPED_CHAIN_FINAL_SYNTH := build/spur_chain_final_clipped_synth
CLIPPED_TOP_SYNTH         := build/spur_canceller_clipped_synth
CLIPPED_TOP_FINAL_SYNTH   := build/spur_canceller_final_clipped_synth

# configuration, folder, cell list, description (the change's flow call)
clipped_orfs = $(call metal_eco_orfs,,,$(2),$(1),$(CLIPPED_CORES),$(3),VERILOG_FILES='$(call final_files,$(4))')

# The top keeps each partition as a black box, as the released top does.
# The partition's Liberty is left out, so that the netlist does not depend
# on whether the ECO has written the changed partition's views yet. The
# partition's ports are unchanged, and without its Liberty the released
# RTL gives the released top's netlist line for line.
clipped_top_orfs = $(call clipped_orfs,$(TOP_CONFIG),$(1),$(TOP_DONT_USE),$(2)) CHAIN_VIEWS=$(3) CHAIN_LIB=

.PHONY: synth_clipped synth_chain_clipped synth_chain_final_clipped synth_top_clipped synth_top_final_clipped

synth_clipped: synth_chain_clipped synth_chain_final_clipped synth_top_clipped synth_top_final_clipped
synth_chain_clipped: $(CLIPPED_CHAIN_SYNTH)/1_synth.v
synth_chain_final_clipped: $(CLIPPED_CHAIN_FINAL_SYNTH)/1_synth.v
synth_top_clipped: $(CLIPPED_TOP_SYNTH)/1_synth.v
synth_top_final_clipped: $(CLIPPED_TOP_FINAL_SYNTH)/1_synth.v

# partition, base
$(CLIPPED_CHAIN_SYNTH)/synth.stamp: $(CLIPPED_BASE_DESIGNS) FORCE
	$(call stamp,$(call final_files,designs/spur_chain_clipped.json) designs/spur_chain_clipped.json \
	    constraints/spur_chain_func.sdc $(CHAIN_CONFIG),$(CLIPPED_CORES) $(CHAIN_DONT_USE))

$(CLIPPED_CHAIN_SYNTH)/1_2_yosys.v: $(CLIPPED_CHAIN_SYNTH)/synth.stamp
	$(call clipped_orfs,$(CHAIN_CONFIG),$(CLIPPED_CHAIN_SYNTH),$(CHAIN_DONT_USE),designs/spur_chain_clipped.json) \
	    do-yosys-canonicalize do-yosys

# Yosys numbers its unnamed registers in writing order, so the change moves
# the numbers of three registers that it never touched. Sign-off reads the
# netlist with their released numbers, which register_names.py finds by
# their next states.
$(CLIPPED_CHAIN_SYNTH)/1_synth.v: $(CLIPPED_CHAIN_SYNTH)/1_2_yosys.v $(CHAIN_BUILD)/1_synth.odb flow/metal_eco/register_names.py
	cd flow/metal_eco && python3 register_names.py $(CURDIR)/$(CHAIN_BUILD)/1_2_yosys.v $(CURDIR)/$< $(CURDIR)/$@

# partition, final
$(CLIPPED_CHAIN_FINAL_SYNTH)/synth.stamp: $(CLIPPED_FINAL_DESIGNS) FORCE
	$(call stamp,$(call final_files,designs/spur_chain_final_clipped.json) designs/spur_chain_final_clipped.json \
	    constraints/spur_chain_func.sdc $(CHAIN_CONFIG),$(CLIPPED_CORES) $(CHAIN_DONT_USE))

$(CLIPPED_CHAIN_FINAL_SYNTH)/1_2_yosys.v: $(CLIPPED_CHAIN_FINAL_SYNTH)/synth.stamp
	$(call clipped_orfs,$(CHAIN_CONFIG),$(CLIPPED_CHAIN_FINAL_SYNTH),$(CHAIN_DONT_USE),designs/spur_chain_final_clipped.json) \
	    do-yosys-canonicalize do-yosys

$(CLIPPED_CHAIN_FINAL_SYNTH)/1_synth.v: $(CLIPPED_CHAIN_FINAL_SYNTH)/1_2_yosys.v $(FINAL_CHAIN_BUILD)/1_synth.odb flow/metal_eco/register_names.py
	cd flow/metal_eco && python3 register_names.py $(CURDIR)/$(FINAL_CHAIN_BUILD)/1_2_yosys.v $(CURDIR)/$< $(CURDIR)/$@

# top, base; sign-off reads the netlist as 1_synth.v, as for the released top
$(CLIPPED_TOP_SYNTH)/synth.stamp: $(CLIPPED_BASE_DESIGNS) FORCE
	$(call stamp,$(call final_files,designs/spur_canceller_clipped.json) designs/spur_canceller_clipped.json \
	    constraints/spur_canceller_func.sdc $(TOP_CONFIG),$(CLIPPED_CORES) $(TOP_DONT_USE))

$(CLIPPED_TOP_SYNTH)/1_synth.v: $(CLIPPED_TOP_SYNTH)/synth.stamp
	$(call clipped_top_orfs,$(CLIPPED_TOP_SYNTH),designs/spur_canceller_clipped.json,$(CLIPPED_CHAIN_BUILD)) \
	    do-yosys-canonicalize do-yosys
	cp $(CLIPPED_TOP_SYNTH)/1_2_yosys.v $@

# top, final
$(CLIPPED_TOP_FINAL_SYNTH)/synth.stamp: $(CLIPPED_FINAL_DESIGNS) FORCE
	$(call stamp,$(call final_files,designs/spur_canceller_final_clipped.json) designs/spur_canceller_final_clipped.json \
	    constraints/spur_canceller_func.sdc $(TOP_CONFIG),$(CLIPPED_CORES) $(TOP_DONT_USE))

$(CLIPPED_TOP_FINAL_SYNTH)/1_synth.v: $(CLIPPED_TOP_FINAL_SYNTH)/synth.stamp
	$(call clipped_top_orfs,$(CLIPPED_TOP_FINAL_SYNTH),designs/spur_canceller_final_clipped.json,$(CLIPPED_CHAIN_FINAL_BUILD)) \
	    do-yosys-canonicalize do-yosys
	cp $(CLIPPED_TOP_FINAL_SYNTH)/1_2_yosys.v $@

# ===========================================================================
# Sign-off of the changed layouts
# ===========================================================================

# The layouts and the partition's views are the ECO's, read by path. Each
# run has its own folder, and the top finds its partition's run beside its
# own, by the GDS.
clipped_chain_views = $(1)/6_final.gds $(1)/spur_chain.lef $(foreach corner,$(CHAIN_CORNERS),$(1)/spur_chain_$(corner).lib)

# The final levels' bounds: the nets whose pins change (85 in the partition,
# 58 at the top) and 2 held nets (specification, section 15.5).
CLIPPED_CHAIN_FINAL_VARIANT := -D variant=final -D build=$(CLIPPED_CHAIN_FINAL_BUILD) \
	-D synth=$(CLIPPED_CHAIN_FINAL_SYNTH)/1_synth.v -D description=designs/spur_chain_final_clipped.json \
	-D source=$(CLIPPED_FINAL_SRC) -D start=$(FINAL_CHAIN_BUILD)/6_final.odb -D nets_rerouted_max=87
CLIPPED_TOP_FINAL_VARIANT   := -D variant=final -D build=$(CLIPPED_TOP_FINAL_BUILD) \
	-D synth=$(CLIPPED_TOP_FINAL_SYNTH)/1_synth.v -D description=designs/spur_canceller_final_clipped.json \
	-D chain=$(CLIPPED_CHAIN_FINAL_BUILD) -D start=$(FINAL_TOP_BUILD)/6_final.odb -D nets_rerouted_max=60

.PHONY: signoff_chain_clipped signoff_top_clipped signoff_chain_final_clipped signoff_top_final_clipped

signoff_chain_clipped: $(call clipped_chain_views,$(CLIPPED_CHAIN_BUILD)) $(CLIPPED_CHAIN_SYNTH)/1_synth.v chain_macro_libs
	signoff run signoff/spur_chain_clipped.toml -j $(NUM_CORES) --out build/signoff/spur_chain_clipped

signoff_top_clipped: $(CLIPPED_TOP_BUILD)/6_final.gds $(CLIPPED_TOP_SYNTH)/1_synth.v
	signoff run signoff/spur_canceller_clipped.toml -j $(TOP_SIGNOFF_JOBS) --out build/signoff/spur_canceller_clipped

signoff_chain_final_clipped: $(call clipped_chain_views,$(CLIPPED_CHAIN_FINAL_BUILD)) $(CLIPPED_CHAIN_FINAL_SYNTH)/1_synth.v chain_macro_libs
	signoff run signoff/spur_chain_clipped.toml $(CLIPPED_CHAIN_FINAL_VARIANT) -j $(NUM_CORES) \
	    --out build/signoff/spur_chain_final_clipped

signoff_top_final_clipped: $(CLIPPED_TOP_FINAL_BUILD)/6_final.gds $(CLIPPED_TOP_FINAL_SYNTH)/1_synth.v
	signoff run signoff/spur_canceller_clipped.toml $(CLIPPED_TOP_FINAL_VARIANT) -j $(TOP_SIGNOFF_JOBS) \
	    --out build/signoff/spur_canceller_final_clipped

# ===========================================================================
# Landing check
# ===========================================================================

# The partition's bench on the patched sources of both revisions, as the
# landing checks run the released bench, and the top's bench of the base,
# whose register reset run holds the bridge's tests (the bridge is the same
# file in both revisions)
.PHONY: ci_bench_clipped
ci_bench_clipped: $(CLIPPED_BASE_DESIGNS) $(CLIPPED_FINAL_DESIGNS)
	@failed=0; \
	signoff run signoff/spur_chain_clipped.toml --only design,bench \
	    --out build/signoff/ci_chain_clipped || failed=1; \
	signoff run signoff/spur_chain_clipped.toml $(CLIPPED_CHAIN_FINAL_VARIANT) --only design,bench \
	    --out build/signoff/ci_chain_final_clipped || failed=1; \
	signoff run signoff/spur_canceller_clipped.toml --only design,bench \
	    --out build/signoff/ci_top_clipped || failed=1; \
	[ $$failed -eq 0 ]

# The bridge's tests on each revision with eco/clipped/rtl_bridge.patch
# reversed, each with the check that must fail there. Outside CI, since
# each revision's bench is built afresh.
UNMENDED_BUILD  := build/unmended
UNMENDED_CHECKS := reg_reset_old_response:old_response_read reg_reset_old_request:old_request_chain0_kept \
	reg_reset_old_read:old_read_own_entry

.PHONY: bench_unmended
bench_unmended: $(CLIPPED_BASE_DESIGNS) $(CLIPPED_FINAL_DESIGNS)
	@failed=0; \
	for revision in base final; do \
	    $(if $(KEEP_MEND),KEEP_MEND=$(KEEP_MEND)) scripts/bench_unmended.sh $$revision $(CLIPPED_BUILD)/$$revision/src \
	        $(UNMENDED_BUILD)/$$revision $(UNMENDED_CHECKS) || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# ===========================================================================
# Skew between the two clock pins
# ===========================================================================

# Sign-off takes the rising edges of reg_clk and core_clk at the top's pins
# as coincident. The slack of the paths between the two domains, at SS and
# FF on sign-off's parasitics, bounds the skew that the chip may add: a late
# reg_clk eats the setup slack from reg_clk and the hold slack into it, an
# early one the others.
define clock_skew
.PHONY: clock_skew_$(1)
clock_skew_$(1):
	@mkdir -p build/clock_skew
	SKEW_LIBS="$$(call ECO_PATHS_LIBS,$(3),SS)" SKEW_ODB=$(2)/6_final.odb SKEW_SPEF=$(3)/parasitics/SS.spef \
	    SKEW_SDC=constraints/spur_canceller_func.sdc SKEW_CORNER=SS SKEW_REPORT=build/clock_skew/$(1)_ss.txt \
	    openroad -no_init -no_splash -threads 4 -exit scripts/clock_skew.tcl > build/clock_skew/$(1)_ss.log
	SKEW_LIBS="$$(call ECO_PATHS_LIBS,$(3),FF)" SKEW_ODB=$(2)/6_final.odb SKEW_SPEF=$(3)/parasitics/FF.spef \
	    SKEW_SDC=constraints/spur_canceller_func.sdc SKEW_CORNER=FF SKEW_REPORT=build/clock_skew/$(1)_ff.txt \
	    openroad -no_init -no_splash -threads 4 -exit scripts/clock_skew.tcl > build/clock_skew/$(1)_ff.log
	cat build/clock_skew/$(1)_ss.txt build/clock_skew/$(1)_ff.txt | awk ' \
	    NF < 6 { print "clock_skew: unread line: " $$$$0; bad = 1; next } \
	    { key = $$$$2 ">" $$$$3 ":" $$$$4; if (!(key in worst) || $$$$5 < worst[key]) worst[key] = $$$$5; print } \
	    END { if (bad || length(worst) != 4) { print "clock_skew: missing crossings"; exit 1 } \
	        late = worst["reg_clk>core_clk:setup"] < worst["core_clk>reg_clk:hold"] ? \
	            worst["reg_clk>core_clk:setup"] : worst["core_clk>reg_clk:hold"]; \
	        early = worst["reg_clk>core_clk:hold"] < worst["core_clk>reg_clk:setup"] ? \
	            worst["reg_clk>core_clk:hold"] : worst["core_clk>reg_clk:setup"]; \
	        printf "reg_clk may arrive up to %.1f ps later and %.1f ps earlier than core_clk\n", late, early }' \
	    > build/clock_skew/$(1).txt
	cat build/clock_skew/$(1).txt
endef

$(eval $(call clock_skew,clipped,$(CLIPPED_TOP_BUILD),build/signoff/spur_canceller_clipped))
$(eval $(call clock_skew,final_clipped,$(CLIPPED_TOP_FINAL_BUILD),build/signoff/spur_canceller_final_clipped))
