# ---------------------------------------------------------------------------
# spur_chain_clipped.toml : partition sign-off with STATUS.CLIPPED
# ---------------------------------------------------------------------------

include = "signoff/spur_chain.limits.toml"
name    = "spur_chain_clipped-$variant"
design  = "$description"

# The change is a metal-only ECO of each revision's released layout. The
# final revision is judged with -D variant=final, and build, synth,
# description, source and start naming build/spur_chain_final_clipped,
# build/spur_chain_final_clipped_synth/1_synth.v,
# designs/spur_chain_final_clipped.json, build/clipped/final/src and
# build/spur_chain_final/6_final.odb (make signoff_chain_final_clipped).
[vars]
variant           = "base"
build             = "build/spur_chain_clipped"
synth             = "build/spur_chain_clipped_synth/1_synth.v"
description       = "designs/spur_chain_clipped.json"
source            = "build/clipped/base/src"
start             = "build/spur_chain/6_final.odb"
# the plan's 82 nets whose pins change, and the 2 held nets that the
# held-wire route may route again (specification, section 15.5)
nets_rerouted_max = "84"

# The netlist for equivalence is the patched RTL's own synthesis (make
# synth_clipped), not the released one.
[files]
synth = "$synth"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# ===========================================================================
# Metal-only change
# ===========================================================================

[frozen]
start  = "$start"
keep   = ["base_layers", "pins", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "STATUS.CLIPPED is a metal-only change of the released layout: every cell and fill cell keeps its place, the pins and outline stay, and the change's wires stay on M2 to M4 (specification, section 15.5), so the layers above M5 and their vias keep their masks"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# A goal's bound is a number and [vars] hold text, so the bound on
# rerouted nets enters by a formula, which -D nets_rerouted_max=N can set.
[[goal]]
figure = "nets_rerouted_over"
value  = "nets_rerouted - $nets_rerouted_max"
max    = 0

# ===========================================================================
# Own deck
# ===========================================================================
# The kit's deck reads sampled windows of the die, and it drops any gap
# marker that touches a pair of long edges under 20 nm apart, so a line
# end beside a neighbouring track goes unchecked. rules/metal_gaps.drc
# measures the line-end and corner gaps of M2 and M3 on the whole layout.

[decks]
own = ["rules/metal_gaps.drc"]

# ===========================================================================
# Modes
# ===========================================================================

[[mode]]
name = "func"
sdc = ["constraints/spur_chain_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spur_chain_shift.sdc"]

# ===========================================================================
# Port budgets
# ===========================================================================
# Boundary paths are register to register through the top. The top keeps
# 670 ps of each, the partition 300 ps, and shift keeps the same shares of
# its cycle.

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.67]
output_ns = [0.0, 0.67]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 6.7]
output_ns = [0.0, 6.7]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# ===========================================================================
# Lane gate and plan read checks
# ===========================================================================
# The lane clock and the plan SRAM's read enable show at no port, so a
# probe bound into the plan SRAM model watches them. The design's own bench
# may not reach inside the design, so the probe and its checks run in this
# second bench, which the mutant and coverage checks take.

[[extra_bench]]
top = "spur_canceller_tb"
files = ["$source/rtl/spur_canceller.v", "$source/rtl/axi_slave.v", "$source/rtl/chain_bridge.v",
         "$source/rtl/global_regs.v", "$source/rtl/gain_port_regs.v", "$source/rtl/sample_port_regs.v",
         "$source/rtl/reset_sync.v", "$source/rtl/clock_mux.v", "$source/tb/spur_bench_pkg.sv",
         "$source/tb/spur_canceller_tb.sv", "$source/tb/lane_probes.sv"]
defines = ["LANE_PROBES"]
plusargs = ["+test=lane_gating", "+test=test_clock"]

# ===========================================================================
# Register files
# ===========================================================================
# The Liberty is a run-time copy of the kit's with internal and leakage
# power at zero (make chain_macro_libs), so that power and IR take each
# macro's power from macro_mw alone.

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = "build/spur_chain/lib/fakeregfile_32x46.lib"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "build/spur_chain/lib/fakeregfile_64x64.lib"
model = ["models/fakeregfile_64x64.v"]

# ===========================================================================
# Scan
# ===========================================================================

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after floorplan, and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latch on the lane clock where a scan chain passes from the gated branch to the free one"

# ===========================================================================
# Power sources
# ===========================================================================
# The partition is fed where the top's M6 straps cross its M5 straps. The
# top's M6 straps alternate VDD and VSS every 2.7 um, so each net has a
# 5.4 um pitch, with the first VDD strap 1.35 um above the partition's south
# edge. The M5 straps are those of pdn.tcl: VDD at 1.788 + 5.376k um and
# VSS at 4.476 + 5.376k um. The list below is printed by
# scripts/chain_power_sources.py.

# Generated by scripts/chain_power_sources.py.
[power]
sources.VDD = [
    ["M5", 1.788, 1.35], ["M5", 7.164, 1.35], ["M5", 12.540, 1.35], ["M5", 17.916, 1.35], ["M5", 23.292, 1.35], ["M5", 28.668, 1.35], ["M5", 34.044, 1.35],
    ["M5", 1.788, 6.75], ["M5", 7.164, 6.75], ["M5", 12.540, 6.75], ["M5", 17.916, 6.75], ["M5", 23.292, 6.75], ["M5", 28.668, 6.75], ["M5", 34.044, 6.75],
    ["M5", 1.788, 12.15], ["M5", 7.164, 12.15], ["M5", 12.540, 12.15], ["M5", 17.916, 12.15], ["M5", 23.292, 12.15], ["M5", 28.668, 12.15], ["M5", 34.044, 12.15],
    ["M5", 1.788, 17.55], ["M5", 7.164, 17.55], ["M5", 12.540, 17.55], ["M5", 17.916, 17.55], ["M5", 23.292, 17.55], ["M5", 28.668, 17.55], ["M5", 34.044, 17.55],
    ["M5", 1.788, 22.95], ["M5", 7.164, 22.95], ["M5", 12.540, 22.95], ["M5", 17.916, 22.95], ["M5", 23.292, 22.95], ["M5", 28.668, 22.95], ["M5", 34.044, 22.95],
    ["M5", 1.788, 28.35], ["M5", 7.164, 28.35], ["M5", 12.540, 28.35], ["M5", 17.916, 28.35], ["M5", 23.292, 28.35], ["M5", 28.668, 28.35], ["M5", 34.044, 28.35],
    ["M5", 1.788, 33.75], ["M5", 7.164, 33.75], ["M5", 12.540, 33.75], ["M5", 17.916, 33.75], ["M5", 23.292, 33.75], ["M5", 28.668, 33.75], ["M5", 34.044, 33.75],
    ["M5", 1.788, 39.15], ["M5", 7.164, 39.15], ["M5", 12.540, 39.15], ["M5", 17.916, 39.15], ["M5", 23.292, 39.15], ["M5", 28.668, 39.15], ["M5", 34.044, 39.15],
    ["M5", 1.788, 44.55], ["M5", 7.164, 44.55], ["M5", 12.540, 44.55], ["M5", 17.916, 44.55], ["M5", 23.292, 44.55], ["M5", 28.668, 44.55], ["M5", 34.044, 44.55],
    ["M5", 1.788, 49.95], ["M5", 7.164, 49.95], ["M5", 12.540, 49.95], ["M5", 17.916, 49.95], ["M5", 23.292, 49.95], ["M5", 28.668, 49.95], ["M5", 34.044, 49.95],
    ["M5", 1.788, 55.35], ["M5", 7.164, 55.35], ["M5", 12.540, 55.35], ["M5", 17.916, 55.35], ["M5", 23.292, 55.35], ["M5", 28.668, 55.35], ["M5", 34.044, 55.35],
    ["M5", 1.788, 60.75], ["M5", 7.164, 60.75], ["M5", 12.540, 60.75], ["M5", 17.916, 60.75], ["M5", 23.292, 60.75], ["M5", 28.668, 60.75], ["M5", 34.044, 60.75],
    ["M5", 1.788, 66.15], ["M5", 7.164, 66.15], ["M5", 12.540, 66.15], ["M5", 17.916, 66.15], ["M5", 23.292, 66.15], ["M5", 28.668, 66.15], ["M5", 34.044, 66.15],
    ["M5", 1.788, 71.55], ["M5", 7.164, 71.55], ["M5", 12.540, 71.55], ["M5", 17.916, 71.55], ["M5", 23.292, 71.55], ["M5", 28.668, 71.55], ["M5", 34.044, 71.55],
    ["M5", 1.788, 76.95], ["M5", 7.164, 76.95], ["M5", 12.540, 76.95], ["M5", 17.916, 76.95], ["M5", 23.292, 76.95], ["M5", 28.668, 76.95], ["M5", 34.044, 76.95],
    ["M5", 1.788, 82.35], ["M5", 7.164, 82.35], ["M5", 12.540, 82.35], ["M5", 17.916, 82.35], ["M5", 23.292, 82.35], ["M5", 28.668, 82.35], ["M5", 34.044, 82.35],
    ["M5", 1.788, 87.75], ["M5", 7.164, 87.75], ["M5", 12.540, 87.75], ["M5", 17.916, 87.75], ["M5", 23.292, 87.75], ["M5", 28.668, 87.75], ["M5", 34.044, 87.75],
    ["M5", 1.788, 93.15], ["M5", 7.164, 93.15], ["M5", 12.540, 93.15], ["M5", 17.916, 93.15], ["M5", 23.292, 93.15], ["M5", 28.668, 93.15], ["M5", 34.044, 93.15],
    ["M5", 1.788, 98.55], ["M5", 7.164, 98.55], ["M5", 12.540, 98.55], ["M5", 17.916, 98.55], ["M5", 23.292, 98.55], ["M5", 28.668, 98.55], ["M5", 34.044, 98.55],
    ["M5", 1.788, 103.95], ["M5", 7.164, 103.95], ["M5", 12.540, 103.95], ["M5", 17.916, 103.95], ["M5", 23.292, 103.95], ["M5", 28.668, 103.95], ["M5", 34.044, 103.95],
    ["M5", 1.788, 109.35], ["M5", 7.164, 109.35], ["M5", 12.540, 109.35], ["M5", 17.916, 109.35], ["M5", 23.292, 109.35], ["M5", 28.668, 109.35], ["M5", 34.044, 109.35],
    ["M5", 1.788, 114.75], ["M5", 7.164, 114.75], ["M5", 12.540, 114.75], ["M5", 17.916, 114.75], ["M5", 23.292, 114.75], ["M5", 28.668, 114.75], ["M5", 34.044, 114.75],
    ["M5", 1.788, 120.15], ["M5", 7.164, 120.15], ["M5", 12.540, 120.15], ["M5", 17.916, 120.15], ["M5", 23.292, 120.15], ["M5", 28.668, 120.15], ["M5", 34.044, 120.15],
    ["M5", 1.788, 125.55], ["M5", 7.164, 125.55], ["M5", 12.540, 125.55], ["M5", 17.916, 125.55], ["M5", 23.292, 125.55], ["M5", 28.668, 125.55], ["M5", 34.044, 125.55],
    ["M5", 1.788, 130.95], ["M5", 7.164, 130.95], ["M5", 12.540, 130.95], ["M5", 17.916, 130.95], ["M5", 23.292, 130.95], ["M5", 28.668, 130.95], ["M5", 34.044, 130.95],
    ["M5", 1.788, 136.35], ["M5", 7.164, 136.35], ["M5", 12.540, 136.35], ["M5", 17.916, 136.35], ["M5", 23.292, 136.35], ["M5", 28.668, 136.35], ["M5", 34.044, 136.35],
    ["M5", 1.788, 141.75], ["M5", 7.164, 141.75], ["M5", 12.540, 141.75], ["M5", 17.916, 141.75], ["M5", 23.292, 141.75], ["M5", 28.668, 141.75], ["M5", 34.044, 141.75],
    ["M5", 1.788, 147.15], ["M5", 7.164, 147.15], ["M5", 12.540, 147.15], ["M5", 17.916, 147.15], ["M5", 23.292, 147.15], ["M5", 28.668, 147.15], ["M5", 34.044, 147.15],
]
sources.VSS = [
    ["M5", 4.476, 4.05], ["M5", 9.852, 4.05], ["M5", 15.228, 4.05], ["M5", 20.604, 4.05], ["M5", 25.980, 4.05], ["M5", 31.356, 4.05], ["M5", 36.732, 4.05],
    ["M5", 4.476, 9.45], ["M5", 9.852, 9.45], ["M5", 15.228, 9.45], ["M5", 20.604, 9.45], ["M5", 25.980, 9.45], ["M5", 31.356, 9.45], ["M5", 36.732, 9.45],
    ["M5", 4.476, 14.85], ["M5", 9.852, 14.85], ["M5", 15.228, 14.85], ["M5", 20.604, 14.85], ["M5", 25.980, 14.85], ["M5", 31.356, 14.85], ["M5", 36.732, 14.85],
    ["M5", 4.476, 20.25], ["M5", 9.852, 20.25], ["M5", 15.228, 20.25], ["M5", 20.604, 20.25], ["M5", 25.980, 20.25], ["M5", 31.356, 20.25], ["M5", 36.732, 20.25],
    ["M5", 4.476, 25.65], ["M5", 9.852, 25.65], ["M5", 15.228, 25.65], ["M5", 20.604, 25.65], ["M5", 25.980, 25.65], ["M5", 31.356, 25.65], ["M5", 36.732, 25.65],
    ["M5", 4.476, 31.05], ["M5", 9.852, 31.05], ["M5", 15.228, 31.05], ["M5", 20.604, 31.05], ["M5", 25.980, 31.05], ["M5", 31.356, 31.05], ["M5", 36.732, 31.05],
    ["M5", 4.476, 36.45], ["M5", 9.852, 36.45], ["M5", 15.228, 36.45], ["M5", 20.604, 36.45], ["M5", 25.980, 36.45], ["M5", 31.356, 36.45], ["M5", 36.732, 36.45],
    ["M5", 4.476, 41.85], ["M5", 9.852, 41.85], ["M5", 15.228, 41.85], ["M5", 20.604, 41.85], ["M5", 25.980, 41.85], ["M5", 31.356, 41.85], ["M5", 36.732, 41.85],
    ["M5", 4.476, 47.25], ["M5", 9.852, 47.25], ["M5", 15.228, 47.25], ["M5", 20.604, 47.25], ["M5", 25.980, 47.25], ["M5", 31.356, 47.25], ["M5", 36.732, 47.25],
    ["M5", 4.476, 52.65], ["M5", 9.852, 52.65], ["M5", 15.228, 52.65], ["M5", 20.604, 52.65], ["M5", 25.980, 52.65], ["M5", 31.356, 52.65], ["M5", 36.732, 52.65],
    ["M5", 4.476, 58.05], ["M5", 9.852, 58.05], ["M5", 15.228, 58.05], ["M5", 20.604, 58.05], ["M5", 25.980, 58.05], ["M5", 31.356, 58.05], ["M5", 36.732, 58.05],
    ["M5", 4.476, 63.45], ["M5", 9.852, 63.45], ["M5", 15.228, 63.45], ["M5", 20.604, 63.45], ["M5", 25.980, 63.45], ["M5", 31.356, 63.45], ["M5", 36.732, 63.45],
    ["M5", 4.476, 68.85], ["M5", 9.852, 68.85], ["M5", 15.228, 68.85], ["M5", 20.604, 68.85], ["M5", 25.980, 68.85], ["M5", 31.356, 68.85], ["M5", 36.732, 68.85],
    ["M5", 4.476, 74.25], ["M5", 9.852, 74.25], ["M5", 15.228, 74.25], ["M5", 20.604, 74.25], ["M5", 25.980, 74.25], ["M5", 31.356, 74.25], ["M5", 36.732, 74.25],
    ["M5", 4.476, 79.65], ["M5", 9.852, 79.65], ["M5", 15.228, 79.65], ["M5", 20.604, 79.65], ["M5", 25.980, 79.65], ["M5", 31.356, 79.65], ["M5", 36.732, 79.65],
    ["M5", 4.476, 85.05], ["M5", 9.852, 85.05], ["M5", 15.228, 85.05], ["M5", 20.604, 85.05], ["M5", 25.980, 85.05], ["M5", 31.356, 85.05], ["M5", 36.732, 85.05],
    ["M5", 4.476, 90.45], ["M5", 9.852, 90.45], ["M5", 15.228, 90.45], ["M5", 20.604, 90.45], ["M5", 25.980, 90.45], ["M5", 31.356, 90.45], ["M5", 36.732, 90.45],
    ["M5", 4.476, 95.85], ["M5", 9.852, 95.85], ["M5", 15.228, 95.85], ["M5", 20.604, 95.85], ["M5", 25.980, 95.85], ["M5", 31.356, 95.85], ["M5", 36.732, 95.85],
    ["M5", 4.476, 101.25], ["M5", 9.852, 101.25], ["M5", 15.228, 101.25], ["M5", 20.604, 101.25], ["M5", 25.980, 101.25], ["M5", 31.356, 101.25], ["M5", 36.732, 101.25],
    ["M5", 4.476, 106.65], ["M5", 9.852, 106.65], ["M5", 15.228, 106.65], ["M5", 20.604, 106.65], ["M5", 25.980, 106.65], ["M5", 31.356, 106.65], ["M5", 36.732, 106.65],
    ["M5", 4.476, 112.05], ["M5", 9.852, 112.05], ["M5", 15.228, 112.05], ["M5", 20.604, 112.05], ["M5", 25.980, 112.05], ["M5", 31.356, 112.05], ["M5", 36.732, 112.05],
    ["M5", 4.476, 117.45], ["M5", 9.852, 117.45], ["M5", 15.228, 117.45], ["M5", 20.604, 117.45], ["M5", 25.980, 117.45], ["M5", 31.356, 117.45], ["M5", 36.732, 117.45],
    ["M5", 4.476, 122.85], ["M5", 9.852, 122.85], ["M5", 15.228, 122.85], ["M5", 20.604, 122.85], ["M5", 25.980, 122.85], ["M5", 31.356, 122.85], ["M5", 36.732, 122.85],
    ["M5", 4.476, 128.25], ["M5", 9.852, 128.25], ["M5", 15.228, 128.25], ["M5", 20.604, 128.25], ["M5", 25.980, 128.25], ["M5", 31.356, 128.25], ["M5", 36.732, 128.25],
    ["M5", 4.476, 133.65], ["M5", 9.852, 133.65], ["M5", 15.228, 133.65], ["M5", 20.604, 133.65], ["M5", 25.980, 133.65], ["M5", 31.356, 133.65], ["M5", 36.732, 133.65],
    ["M5", 4.476, 139.05], ["M5", 9.852, 139.05], ["M5", 15.228, 139.05], ["M5", 20.604, 139.05], ["M5", 25.980, 139.05], ["M5", 31.356, 139.05], ["M5", 36.732, 139.05],
    ["M5", 4.476, 144.45], ["M5", 9.852, 144.45], ["M5", 15.228, 144.45], ["M5", 20.604, 144.45], ["M5", 25.980, 144.45], ["M5", 31.356, 144.45], ["M5", 36.732, 144.45],
    ["M5", 4.476, 149.85], ["M5", 9.852, 149.85], ["M5", 15.228, 149.85], ["M5", 20.604, 149.85], ["M5", 25.980, 149.85], ["M5", 31.356, 149.85], ["M5", 36.732, 149.85],
]
