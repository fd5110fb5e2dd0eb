# ---------------------------------------------------------------------------
# check_floorplan.tcl : placed partition against floorplan and scan targets
# ---------------------------------------------------------------------------

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/spur_chain/3_place.odb"}]
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/spur_chain/config.mk"}]

# one lane: a plan and a weight register file
set register_files 2
set utilization_min 45.0
set utilization_max 55.0
set slvt_share_max 35.0
set top_layer M5

source [file join [file dirname [info script]] check_common.tcl]

# ===========================================================================
# Routing layers
# ===========================================================================

set top_level [[$tech findLayer $top_layer] getRoutingLevel]
judge routing_layers [expr {[dict get $settings MAX_ROUTING_LAYER] eq $top_layer}] \
    "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], MIN_ROUTING_LAYER [dict get $settings MIN_ROUTING_LAYER]"

set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                dict set high [$net getName] [$layer getName]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                dict set high [$bterm getName] [[$box getTechLayer] getName]
            }
        }
    }
}
judge supply_layers [expr {[dict size $high] == 0}] \
    "[dict size $high] nets or pins above $top_layer [lrange [dict keys $high] 0 4]"

# ===========================================================================
# Utilization and cell mix
# ===========================================================================

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_SPACER} || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ne "CORE_WELLTAP"} {
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
judge utilization [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}] \
    [format "%.1f%% of %.0f um2 (cells %.0f, macros %.0f um2), target %.0f to %.0f%%" \
        $utilization $core_area $cell_area $macro_area $utilization_min $utilization_max]

set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
judge slvt_share [expr {$slvt_share <= $slvt_share_max}] \
    [format "%.1f%% SLVT (%d of %d cells), at most %.0f%%" $slvt_share $slvt $cells $slvt_share_max]

# ===========================================================================
# Register files
# ===========================================================================

# Lane 0 is mirrored flush with the west edge, lane 1 flush with the east.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
judge macro_count [expr {[llength $macros] == $register_files}] "[llength $macros] register files, $register_files wanted"

foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set lane [expr {[regexp {(\d+)} $name -> index] ? $index : -1}]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    if {$lane == 0} {
        set passed [expr {$orientation eq "MY" && [$box xMin] == [$core xMin]}]
        set wanted "MY flush west"
    } elseif {$lane == 1} {
        set passed [expr {$orientation eq "R0" && [$box xMax] == [$core xMax]}]
        set wanted "R0 flush east"
    } else {
        set passed 0
        set wanted "lane 0 or 1"
    }
    set passed [expr {$passed && $status in {FIRM LOCKED COVER}}]
    judge macro_place $passed [format "%s lane %d %s at x %.3f..%.3f um, %s (%s)" \
        $name $lane $orientation [um [$box xMin]] [um [$box xMax]] $status $wanted]
}

# Each register file lies inside the core, on the manufacturing grid, and
# clear of the others.
set grid_dbu [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "[$inst getName] outside the core"
    }
    set origin [$inst getOrigin]
    if {[lindex $origin 0] % $grid_dbu || [lindex $origin 1] % $grid_dbu} {
        lappend illegal "[$inst getName] off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
            [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
            lappend illegal "[$inst getName] overlaps [$other getName]"
        }
    }
}
judge macro_legal [expr {[llength $illegal] == 0}] "[llength $illegal] faults [lrange $illegal 0 2]"

# No standard cell may sit in a register file's keep-out.
set halo [expr {round([dict get $settings SRAM_HALO] * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keepout [$macro getBBox]
        if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
            [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
            lappend intruders [$inst getName]
        }
    }
}
judge keepouts [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within [dict get $settings SRAM_HALO] um of a register file [lrange $intruders 0 2]"

set blocked 0
foreach macro $macros {
    set keepout [$macro getBBox]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= max([$keepout xMin] - $halo, [$core xMin]) && [$box xMax] >= min([$keepout xMax] + $halo, [$core xMax]) &&
            [$box yMin] <= [$keepout yMin] - $halo && [$box yMax] >= [$keepout yMax] + $halo} {
            incr blocked
            break
        }
    }
}
judge placement_halos [expr {$blocked == [llength $macros]}] "$blocked of [llength $macros] register files have a placement blockage over their keep-out"

# ===========================================================================
# Supplies
# ===========================================================================

# Every supply pin of every instance is on a power or ground net.
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
judge supplies [expr {[llength $unconnected] == 0}] "[llength $unconnected] supply pins off their net [lrange $unconnected 0 2]"

# ===========================================================================
# Pins
# ===========================================================================

# Sample pins face south and all others north, on M5.
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pins
    set name [$bterm getName]
    set edge [expr {[string match rx_* $name] ? "south" : "north"}]
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        lappend misplaced "$name unplaced"
        continue
    }
    foreach box [[lindex $bpins 0] getBoxes] {
        set on_edge [expr {$edge eq "south" ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
        if {!$on_edge || [[$box getTechLayer] getName] ne $top_layer} {
            lappend misplaced "$name [[$box getTechLayer] getName] ([um [$box xMin]], [um [$box yMin]])"
        }
    }
}
judge pin_sides [expr {[llength $misplaced] == 0}] \
    "[expr {$pins - [llength $misplaced]}] of $pins pins on their edge on $top_layer [lrange $misplaced 0 2]"

# ===========================================================================
# Scan
# ===========================================================================

# scan_en reaches the gates through the buffer tree that repair builds,
# which runs to 40 buffers deep at the south spare groups.
proc reaches_through_buffers {net target} {
    for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
        if {$net eq $target} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Every flop is a scan flop, and every clock gate has scan_en on SE.
set scan 0
set plain {}
set gates 0
set enable_net [[$block findBTerm scan_en] getNet]
set gate_faults {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    if {[string match SDFH* $name]} {
        incr scan
    } elseif {[string match ICG* $name]} {
        incr gates
        if {![reaches_through_buffers [[$inst findITerm SE] getNet] $enable_net]} {
            lappend gate_faults [$inst getName]
        }
    } elseif {![string match DLL* $name]} {
        lappend plain "[$inst getName] ($name)"
    }
}
set share [expr {$scan + [llength $plain] ? 100.0 * $scan / ($scan + [llength $plain]) : 0.0}]
judge scan_share [expr {[llength $plain] == 0 && $scan > 0}] \
    [format "%.1f%% scan flops (%d SDFH, %d others) %s" $share $scan [llength $plain] [lrange $plain 0 2]]
judge clock_gates [expr {[llength $gate_faults] == 0}] \
    "[expr {$gates - [llength $gate_faults]}] of $gates clock gates with scan_en on SE [lrange $gate_faults 0 2]"

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
