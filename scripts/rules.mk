# ---------------------------------------------------------------------------
# rules.mk : targets of the project's own short checks
# ---------------------------------------------------------------------------

.PHONY: four_state vt_share scan_shift

# ===========================================================================
# Four-state simulation
# ===========================================================================

# RTL_DIR=DIR checks a modified copy of rtl/, DESIGN=FILE another design
# description (designs/spur_canceller_final.json for the final revision)
four_state:
	$(if $(RTL_DIR),RTL_DIR=$(RTL_DIR)) $(if $(DESIGN),DESIGN=$(DESIGN)) scripts/four_state_check.sh

# ===========================================================================
# SLVT share
# ===========================================================================

# DB=FILE takes a database (.odb) or a netlist, VT_SHARE_MAX=PERCENT another limit
VT_SHARE_INPUT = $(if $(DB),$(DB),build/spur_chain/3_place.odb)

vt_share:
	VT_INPUT=$(VT_SHARE_INPUT) $(if $(VT_SHARE_MAX),VT_SHARE_MAX=$(VT_SHARE_MAX)) \
	    openroad -no_init -no_splash -threads 1 -exit scripts/vt_share.tcl

# ===========================================================================
# Scan shift
# ===========================================================================

# NETLIST=FILE takes a netlist (.v) or a database (.odb). By default the
# newest of the level's final netlist and stitched databases is used.
SCAN_SHIFT_LEVEL   = $(if $(LEVEL),$(LEVEL),spur_chain)
SCAN_SHIFT_STAGES  = 6_final.v 5_route.odb 4_cts.odb 3_place.odb
SCAN_SHIFT_NETLIST = $(if $(NETLIST),$(NETLIST),$(firstword $(shell ls -t $(addprefix build/$(SCAN_SHIFT_LEVEL)/,$(SCAN_SHIFT_STAGES)) 2>/dev/null)))

scan_shift:
	LEVEL=$(SCAN_SHIFT_LEVEL) NETLIST=$(SCAN_SHIFT_NETLIST) scripts/scan_shift_check.sh

# the top's 32 chains, flat with the eight partitions
.PHONY: scan_shift_top
scan_shift_top:
	LEVEL=spur_canceller NETLIST=$(or $(NETLIST),build/spur_canceller/6_final.v) \
	    CHAIN_NETLIST=$(or $(CHAIN_NETLIST),build/spur_chain/6_final.v) scripts/scan_shift_check.sh

# ===========================================================================
# Flat timing
# ===========================================================================

# TOP_NETLIST, TOP_SPEF (or TOP_SPEF_SLOW and TOP_SPEF_FAST), CHAIN_NETLIST,
# CHAIN_SPEF_SLOW and CHAIN_SPEF_FAST take other views
FLAT_TIMING_VARS = TOP_NETLIST TOP_SPEF TOP_SPEF_SLOW TOP_SPEF_FAST \
                   CHAIN_NETLIST CHAIN_SPEF_SLOW CHAIN_SPEF_FAST

.PHONY: flat_timing

flat_timing:
	$(strip $(foreach name,$(FLAT_TIMING_VARS),$(if $($(name)),$(name)=$($(name))))) scripts/flat_timing.sh

# ===========================================================================
# Clock spread
# ===========================================================================

# Partition clock pins and flop means against the plan's budget, SS and FF.
# TOP_NETLIST, TOP_SPEF, CHAIN_NETLIST, CHAIN_VIEW_DIR and CLOCK_SPREAD_OUT
# take another layout.
.PHONY: clock_spread
clock_spread:
	for corner in SS FF; do \
	    CLOCK_SPREAD_CORNER=$$corner sta -no_init -no_splash -threads 1 -exit scripts/clock_spread.tcl || exit 1; \
	done

# ===========================================================================
# Line-end and corner gaps
# ===========================================================================

# The own deck on its drawn cases, where each rule must give its count
.PHONY: metal_gaps_probe metal_gaps
metal_gaps_probe:
	@mkdir -p build/metal_gaps
	python3 tests/cases/metal_gaps_layout.py build/metal_gaps/cases.gds build/metal_gaps/cases.expected
	python3 scripts/metal_gaps.py build/metal_gaps/cases.gds metal_gaps_cases build/metal_gaps/cases.lyrdb \
	    build/metal_gaps/cases.expected

# The deck on the whole of one layout: GDS=FILE, TOP=CELL (default spur_chain)
metal_gaps:
	@mkdir -p build/metal_gaps
	python3 scripts/metal_gaps.py $(GDS) $(or $(TOP),spur_chain) \
	    build/metal_gaps/$(subst /,_,$(patsubst build/%,%,$(basename $(GDS)))).lyrdb
