# ---------------------------------------------------------------------------
# config.mk : ORFS settings of the top level
# ---------------------------------------------------------------------------

export DESIGN_NAME     = spur_canceller
export DESIGN_NICKNAME = spur_canceller
export PLATFORM        = asap7

# ===========================================================================
# Sources and constraints
# ===========================================================================

export VERILOG_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/spur_canceller.json"))["files"]))')
export SDC_FILE      = constraints/spur_canceller_func.sdc

# ORFS drops SDC_FILE after synthesis, so post_cts.tcl and eco.tcl read
# the modes' SDCs by these names.
export TOP_SDC       = $(SDC_FILE)
export TOP_SHIFT_SDC = constraints/spur_canceller_shift.sdc

# ===========================================================================
# Libraries
# ===========================================================================

# LVT comes first, so flops, ties and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT

# The partition's abstract. Its Liberty joins once the partition is built.
CHAIN_VIEWS ?= build/spur_chain
CHAIN_LEF   ?= $(CHAIN_VIEWS)/spur_chain.lef
CHAIN_LIB   ?= $(CHAIN_VIEWS)/spur_chain_slow.lib

export ADDITIONAL_LEFS = $(CHAIN_LEF)
export ADDITIONAL_LIBS = $(wildcard $(CHAIN_LIB))
export ADDITIONAL_GDS  = $(CHAIN_VIEWS)/6_final.gds

# The register files inside the partition have no layout in the kit.
export GDS_ALLOW_EMPTY = fake.*

# The partition's SRAM wrappers are read with the rest of the RTL before the
# partition is cut away, so their macros must be known by their Liberty.
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# ===========================================================================
# Synthesis
# ===========================================================================

# The partition is hardened on its own, so synthesis maps only the top's
# logic and keeps every u_chain instance as a cell of the abstract.
export SYNTH_BLACKBOXES = spur_chain

export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export SYNTH_REPEATABLE_BUILD = 1

# ===========================================================================
# Floorplan
# ===========================================================================

export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan.tcl
export FOOTPRINT_TCL     = $(DESIGN_DIR)/pins.tcl
export PDN_TCL           = $(DESIGN_DIR)/pdn.tcl

# A halo of half a channel or more leaves no row between partitions, so the
# channels hold no cells, taps included. Above and below each partition two
# rows stay clear for its pins.
export MACRO_ROWS_HALO_X = 5.4
export MACRO_ROWS_HALO_Y = 0.54

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H       = M4
export IO_PLACER_V       = M5

# ===========================================================================
# Timing corners
# ===========================================================================

# Setup is repaired at SS and hold at SS and FF, each with the partition's
# view of the same corner.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(wildcard $(CHAIN_VIEWS)/spur_chain_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(wildcard $(CHAIN_VIEWS)/spur_chain_fast.lib)

# ===========================================================================
# Scan
# ===========================================================================

export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan.tcl

# ===========================================================================
# Placement
# ===========================================================================

export PLACE_DENSITY         = 0.50

# Long repeater chains across the die read up to 23% over Liberty's slew
# once extracted, so every repair keeps that much margin.
export SLEW_MARGIN = 25

export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/stitch.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/post_place.tcl

# ===========================================================================
# Clock trees and repair
# ===========================================================================

export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 15

# Port budgets count from the built trees, so repair waits for post_cts.tcl,
# which reads the SDC again first.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(DESIGN_DIR)/pre_cts.tcl

# pre_cts.tcl builds the core trunk to the partitions and its taps, and
# hands the tree builder only the leaf nets behind the taps and the
# register domain's root. Leaves keep the default rule, since doubling
# their M4 width breaks the deck's M4.W.3. Long-wire repair of clock nets
# is left out, because it put a repeater on each tap's drop down the
# channel, and the stock buffer list gave BUFx24 at every level.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_max_diameter 20 -sink_clustering_size 10 \
                -buf_list BUFx4_ASAP7_75t_L -root_buf BUFx8_ASAP7_75t_L -apply_ndr none
export CLOCK_TRUNK_CELL = BUFx12f_ASAP7_75t_L
export CLOCK_TAP_CELL   = BUFx8_ASAP7_75t_L
export CLOCK_DROP_CELL  = BUFx16f_ASAP7_75t_L
export POST_CTS_TCL           = $(DESIGN_DIR)/post_cts.tcl

# Delay cell of the register tree roots
export CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L

# ===========================================================================
# Routing and finish
# ===========================================================================

export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/pre_grt.tcl

# test_mode selects the clocks ahead of the port budgets' reference pins,
# where report_checks -from does not return.
export SKIP_REPORT_METRICS = 1
