# ---------------------------------------------------------------------------
# config.mk : ORFS settings of the chain partition
# ---------------------------------------------------------------------------

export DESIGN_NAME     = spur_chain
export DESIGN_NICKNAME = spur_chain
export PLATFORM        = asap7

# ===========================================================================
# Sources and constraints
# ===========================================================================

export VERILOG_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/spur_chain.json"))["files"]))')
export SDC_FILE      = constraints/spur_chain_func.sdc

# ORFS drops SDC_FILE after synthesis, so post_cts.tcl reads it by this name.
export CHAIN_SDC = $(SDC_FILE)

# ===========================================================================
# Libraries
# ===========================================================================

# LVT comes first, so flops, ties and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT

export SRAM_NAMES      = fakeregfile_32x46 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# The kit ships these macros without a layout.
export GDS_ALLOW_EMPTY = fake.*

# Both corners carry the macros' typical view, which the SDC derates.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The typical corner serves the top's views alone.
export TYP_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ===========================================================================
# Synthesis
# ===========================================================================

export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export SYNTH_REPEATABLE_BUILD = 1

# ===========================================================================
# Floorplan
# ===========================================================================

# Outline in whole sites (0.054 um) and rows (0.27 um). The core leaves
# one row at the south and north edges, so that the rails on its edges lie
# inside the die and keep their vias. East and west need no margin.
export CHAIN_SITES = 728
export CHAIN_ROWS  = 564
export DIE_AREA    := 0 0 $(shell awk 'BEGIN { printf "%.3f %.3f", $(CHAIN_SITES) * 0.054, $(CHAIN_ROWS) * 0.27 }')
export CORE_AREA   := 0 0.27 $(shell awk 'BEGIN { printf "%.3f %.3f", $(CHAIN_SITES) * 0.054, ($(CHAIN_ROWS) - 1) * 0.27 }')

# Register file placement: gap between the stacked pair, centre of the
# stack as a share of the height, keep-out around each macro
export SRAM_STACK_GAP    = 2.16
export SRAM_STACK_CENTRE = 0.56
export SRAM_HALO         = 1.08

export MACRO_ROWS_HALO_X = $(SRAM_HALO)
export MACRO_ROWS_HALO_Y = $(SRAM_HALO)
export TAP_DISTANCE      = 25

# M5 supply straps: width, pitch of each net and centre of the first VDD
# strap, on M5 tracks (112 and 37 tracks of 0.048 um). pdn.tcl draws them,
# and floorplan.tcl keeps the pins clear of them.
export PDN_STRAP_WIDTH = 0.216
export PDN_STRAP_PITCH = 5.376
export PDN_STRAP_START = 1.788

export FOOTPRINT_TCL      = $(DESIGN_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan.tcl
export TAPCELL_TCL        = $(DESIGN_DIR)/tapcell.tcl
export PDN_TCL            = $(DESIGN_DIR)/pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# ===========================================================================
# Placement
# ===========================================================================

# The density follows the netlist's own share of the free area, so that it
# holds while the outline waits for the measured area.
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL  = $(DESIGN_DIR)/stitch.tcl
export PRE_RESIZE_TCL         = $(DESIGN_DIR)/pre_resize.tcl
export POST_DETAIL_PLACE_TCL  = $(DESIGN_DIR)/post_place.tcl

# ===========================================================================
# Clock tree and repair
# ===========================================================================

# Hold inside a partition reads 4 to 6 ps worse in the top's flat timing
# than alone, and sign-off after detailed routing read 5 ps less than the
# last repair at global route, so repair aims 15 ps above zero.
export HOLD_SLACK_MARGIN = 15

# Port budgets count from the built tree, so repair waits for post_cts.tcl,
# which reads the SDC again first.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(DESIGN_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(DESIGN_DIR)/post_cts.tcl

# Register file clock pins switch this far ahead of their input registers
# at FF (ps), against the macros' 50 ps hold.
export SRAM_CLOCK_ADVANCE = 55
