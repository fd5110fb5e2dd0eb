# ---------------------------------------------------------------------------
# same_floorplan.tcl : final's macros, taps and grid against the base
# ---------------------------------------------------------------------------

# Outline and pins are held by sign-off's [frozen] table. This covers what
# it can't show once the netlist has changed.
set odb_file $::env(CHECK_ODB)
set config_file $::env(CHECK_CONFIG)
source [file join [file dirname [info script]] check_common.tcl]

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE_ODB)
set base [[$base_db getChip] getBlock]
utl::info FLW 1201 "$odb_file against $::env(BASE_ODB)"

proc box_text {box} {
    return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# A dictionary of each side by name. Where the final may hold more than the
# base (filler cells), only the base's entries are compared.
proc differences {name was now {more_allowed 0}} {
    set found {}
    foreach key [dict keys $was] {
        if {![dict exists $now $key]} {
            lappend found "$key gone"
        } elseif {[dict get $now $key] ne [dict get $was $key]} {
            lappend found "$key was [dict get $was $key], is [dict get $now $key]"
        }
    }
    if {!$more_allowed} {
        foreach key [dict keys $now] {
            if {![dict exists $was $key]} {
                lappend found "$key added"
            }
        }
    }
    judge $name [expr {[llength $found] == 0}] \
        "[dict size $was] in the base, [llength $found] differences [lrange $found 0 2]"
}

# ===========================================================================
# Macros and physical cells
# ===========================================================================

proc physical_only {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 0
        }
    }
    return 1
}

proc cells {block wanted} {
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set macro [$master isBlock]
        if {($wanted eq "macros" && $macro) || ($wanted eq "physical" && !$macro && [physical_only $master])} {
            dict set found [$inst getName] "[$master getName] at [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
        }
    }
    return $found
}

differences macros [cells $base macros] [cells $block macros]
differences taps [cells $base physical] [cells $block physical] 1

# ===========================================================================
# Rows, tracks and keep-outs
# ===========================================================================

proc rows {block} {
    set found {}
    foreach row [$block getRows] {
        dict set found [$row getName] "[$row getOrigin] [$row getOrient] [$row getSiteCount] [$row getSpacing]"
    }
    return $found
}

proc tracks {block} {
    set found {}
    foreach grid [$block getTrackGrids] {
        set patterns {}
        for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
            lappend patterns "x [$grid getGridPatternX $index]"
        }
        for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
            lappend patterns "y [$grid getGridPatternY $index]"
        }
        dict set found [[$grid getTechLayer] getName] [lsort $patterns]
    }
    return $found
}

proc keepouts {block} {
    set found {}
    foreach blockage [$block getBlockages] {
        dict set found [box_text [$blockage getBBox]] "soft [$blockage isSoft]"
    }
    return $found
}

differences rows [rows $base] [rows $block]
differences tracks [tracks $base] [tracks $block]
differences keepouts [keepouts $base] [keepouts $block]

# ===========================================================================
# Power grid
# ===========================================================================

# Every special wire and via of the supply nets, by layer and place
proc grid {block} {
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getBlockVia] ne "NULL" ? [[$box getBlockVia] getName] : [[$box getTechVia] getName]}]
                    dict set found "[$net getName] $via [$box getViaXY]" [box_text $box]
                } else {
                    dict set found "[$net getName] [[$box getTechLayer] getName] [box_text $box]" [$box getWireShapeType]
                }
            }
        }
    }
    return $found
}

differences grid [grid $base] [grid $block]

# The partition's supply pins lie on its straps, and the top's on its own.
proc supply_pins {block} {
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set found "[$bterm getName] [[$box getTechLayer] getName] [box_text $box]" [$bpin getPlacementStatus]
            }
        }
    }
    return $found
}

differences supply_pins [supply_pins $base] [supply_pins $block]

odb::dbDatabase_destroy $base_db
puts "same_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
