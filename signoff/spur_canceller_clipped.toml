# ---------------------------------------------------------------------------
# spur_canceller_clipped.toml : top sign-off with STATUS.CLIPPED
# ---------------------------------------------------------------------------

include = "signoff/spur_canceller.limits.toml"
name    = "spur_canceller_clipped-$variant"
design  = "$description"

# The top's decks and timing read eight partitions flat, so each tool gets
# three times its usual time.
patience = 3

# The change is a metal-only ECO of each revision's released layout, with
# the changed partition in every place. The final revision is judged with
# -D variant=final, and build, synth, description, chain and start naming
# build/spur_canceller_final_clipped,
# build/spur_canceller_final_clipped_synth/1_synth.v,
# designs/spur_canceller_final_clipped.json, build/spur_chain_final_clipped
# and build/spur_canceller_final/6_final.odb (make
# signoff_top_final_clipped).
[vars]
variant           = "base"
build             = "build/spur_canceller_clipped"
synth             = "build/spur_canceller_clipped_synth/1_synth.v"
description       = "designs/spur_canceller_clipped.json"
chain             = "build/spur_chain_clipped"
start             = "build/spur_canceller/6_final.odb"
# the plan's 60 nets whose pins change, and the 2 held nets that the
# held-wire route may route again (specification, section 15.5)
nets_rerouted_max = "62"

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
reason = "STATUS.CLIPPED, the new ID and the bridge mend are a metal-only change of the released layout: every cell, fill cell and partition keeps its place, the pins and outline stay, and the change's wires stay on M2 to M4 (specification, section 15.5), so the M6 and M7 grid and clock trunk, the layers above and their vias keep their masks"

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
sdc  = ["constraints/spur_canceller_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spur_canceller_shift.sdc"]

# ===========================================================================
# Macros
# ===========================================================================

# The partition's register files, by the kit's views. Their power counts in
# the partition's own run. They have no layout, so the deck takes their LEF
# pins, under which the partition's V4 arrays end.
[[macro]]
name  = "fakeregfile_32x46"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "spur_chain"
lef  = "$chain/spur_chain.lef"
gds  = "$chain/6_final.gds"
lib  = { slow = "$chain/spur_chain_slow.lib", typical = "$chain/spur_chain_typ.lib", fast = "$chain/spur_chain_fast.lib" }

# ===========================================================================
# Crossings
# ===========================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets from outside pins, each into the two-flop reset_sync of its own domain"

# ===========================================================================
# Scan
# ===========================================================================

# The partitions' scan inputs come from the top's chains in the layout and
# straight from the ports in the RTL. With scan_en at 0 no partition flop
# takes them, so they are held alike in both.
[[inserted]]
hold   = { scan_en = 0, "u_chain*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's flops are swapped for scan flops and stitched after global placement, between each scan_in port and its partition chain, which the RTL wires straight to the port"

# ===========================================================================
# Structure
# ===========================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock tree to the next, the partitions included"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "every response is OKAY (2'b00) or SLVERR (2'b10), so bit 0 of each is tied low"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word, so byte address bits 1 and 0 are ignored"

# ===========================================================================
# Port budgets beyond the specification's
# ===========================================================================

# Scan ports in functional mode, where they carry no data
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.5]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.5]

# Every port in shift mode, where the tester works on scan_clk. It changes
# the inputs between 1 and 3 ns after the edge and strobes the outputs.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [1.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads of the ports that the budgets above leave out
[[timing.port]]
name      = "*"
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

# ===========================================================================
# Power sources
# ===========================================================================

# The top is fed where the chip grid's M8 straps cross its M7 straps, by
# the integration assumption in the integration notes, section 4 (Power
# feed). The change leaves M7 as released, so the list is the released
# top's, printed by scripts/top_power_sources.py from its final DEF.
# Generated by scripts/top_power_sources.py from the top's final DEF.
[power]
sources.VDD = [
    ["M7", 7.422, 9.45], ["M7", 18.222, 9.45], ["M7", 29.022, 9.45], ["M7", 39.822, 9.45], ["M7", 50.622, 9.45], ["M7", 61.422, 9.45],
    ["M7", 72.222, 9.45], ["M7", 83.022, 9.45], ["M7", 93.822, 9.45], ["M7", 104.622, 9.45], ["M7", 115.422, 9.45], ["M7", 126.222, 9.45],
    ["M7", 137.022, 9.45], ["M7", 147.822, 9.45], ["M7", 158.622, 9.45], ["M7", 169.422, 9.45], ["M7", 180.222, 9.45], ["M7", 191.022, 9.45],
    ["M7", 201.822, 9.45], ["M7", 212.622, 9.45], ["M7", 223.422, 9.45], ["M7", 234.222, 9.45], ["M7", 245.022, 9.45], ["M7", 255.822, 9.45],
    ["M7", 266.622, 9.45], ["M7", 277.422, 9.45], ["M7", 288.222, 9.45], ["M7", 299.022, 9.45], ["M7", 309.822, 9.45], ["M7", 320.622, 9.45],
    ["M7", 331.422, 9.45], ["M7", 342.222, 9.45], ["M7", 353.022, 9.45], ["M7", 363.822, 9.45], ["M7", 374.622, 9.45], ["M7", 385.422, 9.45],
    ["M7", 7.422, 31.05], ["M7", 18.222, 31.05], ["M7", 29.022, 31.05], ["M7", 39.822, 31.05], ["M7", 50.622, 31.05], ["M7", 61.422, 31.05],
    ["M7", 72.222, 31.05], ["M7", 83.022, 31.05], ["M7", 93.822, 31.05], ["M7", 104.622, 31.05], ["M7", 115.422, 31.05], ["M7", 126.222, 31.05],
    ["M7", 137.022, 31.05], ["M7", 147.822, 31.05], ["M7", 158.622, 31.05], ["M7", 169.422, 31.05], ["M7", 180.222, 31.05], ["M7", 191.022, 31.05],
    ["M7", 201.822, 31.05], ["M7", 212.622, 31.05], ["M7", 223.422, 31.05], ["M7", 234.222, 31.05], ["M7", 245.022, 31.05], ["M7", 255.822, 31.05],
    ["M7", 266.622, 31.05], ["M7", 277.422, 31.05], ["M7", 288.222, 31.05], ["M7", 299.022, 31.05], ["M7", 309.822, 31.05], ["M7", 320.622, 31.05],
    ["M7", 331.422, 31.05], ["M7", 342.222, 31.05], ["M7", 353.022, 31.05], ["M7", 363.822, 31.05], ["M7", 374.622, 31.05], ["M7", 385.422, 31.05],
    ["M7", 7.422, 52.65], ["M7", 18.222, 52.65], ["M7", 29.022, 52.65], ["M7", 39.822, 52.65], ["M7", 50.622, 52.65], ["M7", 61.422, 52.65],
    ["M7", 72.222, 52.65], ["M7", 83.022, 52.65], ["M7", 93.822, 52.65], ["M7", 104.622, 52.65], ["M7", 115.422, 52.65], ["M7", 126.222, 52.65],
    ["M7", 137.022, 52.65], ["M7", 147.822, 52.65], ["M7", 158.622, 52.65], ["M7", 169.422, 52.65], ["M7", 180.222, 52.65], ["M7", 191.022, 52.65],
    ["M7", 201.822, 52.65], ["M7", 212.622, 52.65], ["M7", 223.422, 52.65], ["M7", 234.222, 52.65], ["M7", 245.022, 52.65], ["M7", 255.822, 52.65],
    ["M7", 266.622, 52.65], ["M7", 277.422, 52.65], ["M7", 288.222, 52.65], ["M7", 299.022, 52.65], ["M7", 309.822, 52.65], ["M7", 320.622, 52.65],
    ["M7", 331.422, 52.65], ["M7", 342.222, 52.65], ["M7", 353.022, 52.65], ["M7", 363.822, 52.65], ["M7", 374.622, 52.65], ["M7", 385.422, 52.65],
    ["M7", 7.422, 74.25], ["M7", 18.222, 74.25], ["M7", 29.022, 74.25], ["M7", 39.822, 74.25], ["M7", 50.622, 74.25], ["M7", 61.422, 74.25],
    ["M7", 72.222, 74.25], ["M7", 83.022, 74.25], ["M7", 93.822, 74.25], ["M7", 104.622, 74.25], ["M7", 115.422, 74.25], ["M7", 126.222, 74.25],
    ["M7", 137.022, 74.25], ["M7", 147.822, 74.25], ["M7", 158.622, 74.25], ["M7", 169.422, 74.25], ["M7", 180.222, 74.25], ["M7", 191.022, 74.25],
    ["M7", 201.822, 74.25], ["M7", 212.622, 74.25], ["M7", 223.422, 74.25], ["M7", 234.222, 74.25], ["M7", 245.022, 74.25], ["M7", 255.822, 74.25],
    ["M7", 266.622, 74.25], ["M7", 277.422, 74.25], ["M7", 288.222, 74.25], ["M7", 299.022, 74.25], ["M7", 309.822, 74.25], ["M7", 320.622, 74.25],
    ["M7", 331.422, 74.25], ["M7", 342.222, 74.25], ["M7", 353.022, 74.25], ["M7", 363.822, 74.25], ["M7", 374.622, 74.25], ["M7", 385.422, 74.25],
    ["M7", 7.422, 95.85], ["M7", 18.222, 95.85], ["M7", 29.022, 95.85], ["M7", 39.822, 95.85], ["M7", 50.622, 95.85], ["M7", 61.422, 95.85],
    ["M7", 72.222, 95.85], ["M7", 83.022, 95.85], ["M7", 93.822, 95.85], ["M7", 104.622, 95.85], ["M7", 115.422, 95.85], ["M7", 126.222, 95.85],
    ["M7", 137.022, 95.85], ["M7", 147.822, 95.85], ["M7", 158.622, 95.85], ["M7", 169.422, 95.85], ["M7", 180.222, 95.85], ["M7", 191.022, 95.85],
    ["M7", 201.822, 95.85], ["M7", 212.622, 95.85], ["M7", 223.422, 95.85], ["M7", 234.222, 95.85], ["M7", 245.022, 95.85], ["M7", 255.822, 95.85],
    ["M7", 266.622, 95.85], ["M7", 277.422, 95.85], ["M7", 288.222, 95.85], ["M7", 299.022, 95.85], ["M7", 309.822, 95.85], ["M7", 320.622, 95.85],
    ["M7", 331.422, 95.85], ["M7", 342.222, 95.85], ["M7", 353.022, 95.85], ["M7", 363.822, 95.85], ["M7", 374.622, 95.85], ["M7", 385.422, 95.85],
    ["M7", 7.422, 117.45], ["M7", 18.222, 117.45], ["M7", 29.022, 117.45], ["M7", 39.822, 117.45], ["M7", 50.622, 117.45], ["M7", 61.422, 117.45],
    ["M7", 72.222, 117.45], ["M7", 83.022, 117.45], ["M7", 93.822, 117.45], ["M7", 104.622, 117.45], ["M7", 115.422, 117.45], ["M7", 126.222, 117.45],
    ["M7", 137.022, 117.45], ["M7", 147.822, 117.45], ["M7", 158.622, 117.45], ["M7", 169.422, 117.45], ["M7", 180.222, 117.45], ["M7", 191.022, 117.45],
    ["M7", 201.822, 117.45], ["M7", 212.622, 117.45], ["M7", 223.422, 117.45], ["M7", 234.222, 117.45], ["M7", 245.022, 117.45], ["M7", 255.822, 117.45],
    ["M7", 266.622, 117.45], ["M7", 277.422, 117.45], ["M7", 288.222, 117.45], ["M7", 299.022, 117.45], ["M7", 309.822, 117.45], ["M7", 320.622, 117.45],
    ["M7", 331.422, 117.45], ["M7", 342.222, 117.45], ["M7", 353.022, 117.45], ["M7", 363.822, 117.45], ["M7", 374.622, 117.45], ["M7", 385.422, 117.45],
    ["M7", 7.422, 139.05], ["M7", 18.222, 139.05], ["M7", 29.022, 139.05], ["M7", 39.822, 139.05], ["M7", 50.622, 139.05], ["M7", 61.422, 139.05],
    ["M7", 72.222, 139.05], ["M7", 83.022, 139.05], ["M7", 93.822, 139.05], ["M7", 104.622, 139.05], ["M7", 115.422, 139.05], ["M7", 126.222, 139.05],
    ["M7", 137.022, 139.05], ["M7", 147.822, 139.05], ["M7", 158.622, 139.05], ["M7", 169.422, 139.05], ["M7", 180.222, 139.05], ["M7", 191.022, 139.05],
    ["M7", 201.822, 139.05], ["M7", 212.622, 139.05], ["M7", 223.422, 139.05], ["M7", 234.222, 139.05], ["M7", 245.022, 139.05], ["M7", 255.822, 139.05],
    ["M7", 266.622, 139.05], ["M7", 277.422, 139.05], ["M7", 288.222, 139.05], ["M7", 299.022, 139.05], ["M7", 309.822, 139.05], ["M7", 320.622, 139.05],
    ["M7", 331.422, 139.05], ["M7", 342.222, 139.05], ["M7", 353.022, 139.05], ["M7", 363.822, 139.05], ["M7", 374.622, 139.05], ["M7", 385.422, 139.05],
    ["M7", 7.422, 160.65], ["M7", 18.222, 160.65], ["M7", 29.022, 160.65], ["M7", 39.822, 160.65], ["M7", 50.622, 160.65], ["M7", 61.422, 160.65],
    ["M7", 72.222, 160.65], ["M7", 83.022, 160.65], ["M7", 93.822, 160.65], ["M7", 104.622, 160.65], ["M7", 115.422, 160.65], ["M7", 126.222, 160.65],
    ["M7", 137.022, 160.65], ["M7", 147.822, 160.65], ["M7", 158.622, 160.65], ["M7", 169.422, 160.65], ["M7", 180.222, 160.65], ["M7", 191.022, 160.65],
    ["M7", 201.822, 160.65], ["M7", 212.622, 160.65], ["M7", 223.422, 160.65], ["M7", 234.222, 160.65], ["M7", 245.022, 160.65], ["M7", 255.822, 160.65],
    ["M7", 266.622, 160.65], ["M7", 277.422, 160.65], ["M7", 288.222, 160.65], ["M7", 299.022, 160.65], ["M7", 309.822, 160.65], ["M7", 320.622, 160.65],
    ["M7", 331.422, 160.65], ["M7", 342.222, 160.65], ["M7", 353.022, 160.65], ["M7", 363.822, 160.65], ["M7", 374.622, 160.65], ["M7", 385.422, 160.65],
    ["M7", 7.422, 182.25], ["M7", 18.222, 182.25], ["M7", 29.022, 182.25], ["M7", 39.822, 182.25], ["M7", 50.622, 182.25], ["M7", 61.422, 182.25],
    ["M7", 72.222, 182.25], ["M7", 83.022, 182.25], ["M7", 93.822, 182.25], ["M7", 104.622, 182.25], ["M7", 115.422, 182.25], ["M7", 126.222, 182.25],
    ["M7", 137.022, 182.25], ["M7", 147.822, 182.25], ["M7", 158.622, 182.25], ["M7", 169.422, 182.25], ["M7", 180.222, 182.25], ["M7", 191.022, 182.25],
    ["M7", 201.822, 182.25], ["M7", 212.622, 182.25], ["M7", 223.422, 182.25], ["M7", 234.222, 182.25], ["M7", 245.022, 182.25], ["M7", 255.822, 182.25],
    ["M7", 266.622, 182.25], ["M7", 277.422, 182.25], ["M7", 288.222, 182.25], ["M7", 299.022, 182.25], ["M7", 309.822, 182.25], ["M7", 320.622, 182.25],
    ["M7", 331.422, 182.25], ["M7", 342.222, 182.25], ["M7", 353.022, 182.25], ["M7", 363.822, 182.25], ["M7", 374.622, 182.25], ["M7", 385.422, 182.25],
]
sources.VSS = [
    ["M7", 6.75, 20.25], ["M7", 17.55, 20.25], ["M7", 28.35, 20.25], ["M7", 39.15, 20.25], ["M7", 49.95, 20.25], ["M7", 60.75, 20.25],
    ["M7", 71.55, 20.25], ["M7", 82.35, 20.25], ["M7", 93.15, 20.25], ["M7", 103.95, 20.25], ["M7", 114.75, 20.25], ["M7", 125.55, 20.25],
    ["M7", 136.35, 20.25], ["M7", 147.15, 20.25], ["M7", 157.95, 20.25], ["M7", 168.75, 20.25], ["M7", 179.55, 20.25], ["M7", 190.35, 20.25],
    ["M7", 201.15, 20.25], ["M7", 211.95, 20.25], ["M7", 222.75, 20.25], ["M7", 233.55, 20.25], ["M7", 244.35, 20.25], ["M7", 255.15, 20.25],
    ["M7", 265.95, 20.25], ["M7", 276.75, 20.25], ["M7", 287.55, 20.25], ["M7", 298.35, 20.25], ["M7", 309.15, 20.25], ["M7", 319.95, 20.25],
    ["M7", 330.75, 20.25], ["M7", 341.55, 20.25], ["M7", 352.35, 20.25], ["M7", 363.15, 20.25], ["M7", 373.95, 20.25], ["M7", 384.75, 20.25],
    ["M7", 6.75, 41.85], ["M7", 17.55, 41.85], ["M7", 28.35, 41.85], ["M7", 39.15, 41.85], ["M7", 49.95, 41.85], ["M7", 60.75, 41.85],
    ["M7", 71.55, 41.85], ["M7", 82.35, 41.85], ["M7", 93.15, 41.85], ["M7", 103.95, 41.85], ["M7", 114.75, 41.85], ["M7", 125.55, 41.85],
    ["M7", 136.35, 41.85], ["M7", 147.15, 41.85], ["M7", 157.95, 41.85], ["M7", 168.75, 41.85], ["M7", 179.55, 41.85], ["M7", 190.35, 41.85],
    ["M7", 201.15, 41.85], ["M7", 211.95, 41.85], ["M7", 222.75, 41.85], ["M7", 233.55, 41.85], ["M7", 244.35, 41.85], ["M7", 255.15, 41.85],
    ["M7", 265.95, 41.85], ["M7", 276.75, 41.85], ["M7", 287.55, 41.85], ["M7", 298.35, 41.85], ["M7", 309.15, 41.85], ["M7", 319.95, 41.85],
    ["M7", 330.75, 41.85], ["M7", 341.55, 41.85], ["M7", 352.35, 41.85], ["M7", 363.15, 41.85], ["M7", 373.95, 41.85], ["M7", 384.75, 41.85],
    ["M7", 6.75, 63.45], ["M7", 17.55, 63.45], ["M7", 28.35, 63.45], ["M7", 39.15, 63.45], ["M7", 49.95, 63.45], ["M7", 60.75, 63.45],
    ["M7", 71.55, 63.45], ["M7", 82.35, 63.45], ["M7", 93.15, 63.45], ["M7", 103.95, 63.45], ["M7", 114.75, 63.45], ["M7", 125.55, 63.45],
    ["M7", 136.35, 63.45], ["M7", 147.15, 63.45], ["M7", 157.95, 63.45], ["M7", 168.75, 63.45], ["M7", 179.55, 63.45], ["M7", 190.35, 63.45],
    ["M7", 201.15, 63.45], ["M7", 211.95, 63.45], ["M7", 222.75, 63.45], ["M7", 233.55, 63.45], ["M7", 244.35, 63.45], ["M7", 255.15, 63.45],
    ["M7", 265.95, 63.45], ["M7", 276.75, 63.45], ["M7", 287.55, 63.45], ["M7", 298.35, 63.45], ["M7", 309.15, 63.45], ["M7", 319.95, 63.45],
    ["M7", 330.75, 63.45], ["M7", 341.55, 63.45], ["M7", 352.35, 63.45], ["M7", 363.15, 63.45], ["M7", 373.95, 63.45], ["M7", 384.75, 63.45],
    ["M7", 6.75, 85.05], ["M7", 17.55, 85.05], ["M7", 28.35, 85.05], ["M7", 39.15, 85.05], ["M7", 49.95, 85.05], ["M7", 60.75, 85.05],
    ["M7", 71.55, 85.05], ["M7", 82.35, 85.05], ["M7", 93.15, 85.05], ["M7", 103.95, 85.05], ["M7", 114.75, 85.05], ["M7", 125.55, 85.05],
    ["M7", 136.35, 85.05], ["M7", 147.15, 85.05], ["M7", 157.95, 85.05], ["M7", 168.75, 85.05], ["M7", 179.55, 85.05], ["M7", 190.35, 85.05],
    ["M7", 201.15, 85.05], ["M7", 211.95, 85.05], ["M7", 222.75, 85.05], ["M7", 233.55, 85.05], ["M7", 244.35, 85.05], ["M7", 255.15, 85.05],
    ["M7", 265.95, 85.05], ["M7", 276.75, 85.05], ["M7", 287.55, 85.05], ["M7", 298.35, 85.05], ["M7", 309.15, 85.05], ["M7", 319.95, 85.05],
    ["M7", 330.75, 85.05], ["M7", 341.55, 85.05], ["M7", 352.35, 85.05], ["M7", 363.15, 85.05], ["M7", 373.95, 85.05], ["M7", 384.75, 85.05],
    ["M7", 6.75, 106.65], ["M7", 17.55, 106.65], ["M7", 28.35, 106.65], ["M7", 39.15, 106.65], ["M7", 49.95, 106.65], ["M7", 60.75, 106.65],
    ["M7", 71.55, 106.65], ["M7", 82.35, 106.65], ["M7", 93.15, 106.65], ["M7", 103.95, 106.65], ["M7", 114.75, 106.65], ["M7", 125.55, 106.65],
    ["M7", 136.35, 106.65], ["M7", 147.15, 106.65], ["M7", 157.95, 106.65], ["M7", 168.75, 106.65], ["M7", 179.55, 106.65], ["M7", 190.35, 106.65],
    ["M7", 201.15, 106.65], ["M7", 211.95, 106.65], ["M7", 222.75, 106.65], ["M7", 233.55, 106.65], ["M7", 244.35, 106.65], ["M7", 255.15, 106.65],
    ["M7", 265.95, 106.65], ["M7", 276.75, 106.65], ["M7", 287.55, 106.65], ["M7", 298.35, 106.65], ["M7", 309.15, 106.65], ["M7", 319.95, 106.65],
    ["M7", 330.75, 106.65], ["M7", 341.55, 106.65], ["M7", 352.35, 106.65], ["M7", 363.15, 106.65], ["M7", 373.95, 106.65], ["M7", 384.75, 106.65],
    ["M7", 6.75, 128.25], ["M7", 17.55, 128.25], ["M7", 28.35, 128.25], ["M7", 39.15, 128.25], ["M7", 49.95, 128.25], ["M7", 60.75, 128.25],
    ["M7", 71.55, 128.25], ["M7", 82.35, 128.25], ["M7", 93.15, 128.25], ["M7", 103.95, 128.25], ["M7", 114.75, 128.25], ["M7", 125.55, 128.25],
    ["M7", 136.35, 128.25], ["M7", 147.15, 128.25], ["M7", 157.95, 128.25], ["M7", 168.75, 128.25], ["M7", 179.55, 128.25], ["M7", 190.35, 128.25],
    ["M7", 201.15, 128.25], ["M7", 211.95, 128.25], ["M7", 222.75, 128.25], ["M7", 233.55, 128.25], ["M7", 244.35, 128.25], ["M7", 255.15, 128.25],
    ["M7", 265.95, 128.25], ["M7", 276.75, 128.25], ["M7", 287.55, 128.25], ["M7", 298.35, 128.25], ["M7", 309.15, 128.25], ["M7", 319.95, 128.25],
    ["M7", 330.75, 128.25], ["M7", 341.55, 128.25], ["M7", 352.35, 128.25], ["M7", 363.15, 128.25], ["M7", 373.95, 128.25], ["M7", 384.75, 128.25],
    ["M7", 6.75, 149.85], ["M7", 17.55, 149.85], ["M7", 28.35, 149.85], ["M7", 39.15, 149.85], ["M7", 49.95, 149.85], ["M7", 60.75, 149.85],
    ["M7", 71.55, 149.85], ["M7", 82.35, 149.85], ["M7", 93.15, 149.85], ["M7", 103.95, 149.85], ["M7", 114.75, 149.85], ["M7", 125.55, 149.85],
    ["M7", 136.35, 149.85], ["M7", 147.15, 149.85], ["M7", 157.95, 149.85], ["M7", 168.75, 149.85], ["M7", 179.55, 149.85], ["M7", 190.35, 149.85],
    ["M7", 201.15, 149.85], ["M7", 211.95, 149.85], ["M7", 222.75, 149.85], ["M7", 233.55, 149.85], ["M7", 244.35, 149.85], ["M7", 255.15, 149.85],
    ["M7", 265.95, 149.85], ["M7", 276.75, 149.85], ["M7", 287.55, 149.85], ["M7", 298.35, 149.85], ["M7", 309.15, 149.85], ["M7", 319.95, 149.85],
    ["M7", 330.75, 149.85], ["M7", 341.55, 149.85], ["M7", 352.35, 149.85], ["M7", 363.15, 149.85], ["M7", 373.95, 149.85], ["M7", 384.75, 149.85],
    ["M7", 6.75, 171.45], ["M7", 17.55, 171.45], ["M7", 28.35, 171.45], ["M7", 39.15, 171.45], ["M7", 49.95, 171.45], ["M7", 60.75, 171.45],
    ["M7", 71.55, 171.45], ["M7", 82.35, 171.45], ["M7", 93.15, 171.45], ["M7", 103.95, 171.45], ["M7", 114.75, 171.45], ["M7", 125.55, 171.45],
    ["M7", 136.35, 171.45], ["M7", 147.15, 171.45], ["M7", 157.95, 171.45], ["M7", 168.75, 171.45], ["M7", 179.55, 171.45], ["M7", 190.35, 171.45],
    ["M7", 201.15, 171.45], ["M7", 211.95, 171.45], ["M7", 222.75, 171.45], ["M7", 233.55, 171.45], ["M7", 244.35, 171.45], ["M7", 255.15, 171.45],
    ["M7", 265.95, 171.45], ["M7", 276.75, 171.45], ["M7", 287.55, 171.45], ["M7", 298.35, 171.45], ["M7", 309.15, 171.45], ["M7", 319.95, 171.45],
    ["M7", 330.75, 171.45], ["M7", 341.55, 171.45], ["M7", 352.35, 171.45], ["M7", 363.15, 171.45], ["M7", 373.95, 171.45], ["M7", 384.75, 171.45],
]
