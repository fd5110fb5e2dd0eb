# ---------------------------------------------------------------------------
# pins.tcl : top pins, sample buses south and all others north
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]

# ===========================================================================
# Partitions
# ===========================================================================

set named {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "spur_chain"} {
        lappend named [list [$inst getName] $inst]
    }
}
set chains {}
foreach pair [lsort -dictionary -index 0 $named] {
    lappend chains [lindex $pair 1]
}

# Bits of each partition bus, for the top bus that holds all eight
set master [[lindex $chains 0] getMaster]
set bus_width [dict create]
foreach mterm [$master getMTerms] {
    regexp {^([^\[]+)} [$mterm getName] -> base
    dict incr bus_width $base
}

# ===========================================================================
# Pins over their chains
# ===========================================================================

# Bit k of a partition bus on chain c is bit (width c + k) of the top bus of
# the same name, one port register away. Each such top pin goes straight
# across the strip from the partition pin, on its layer and its track, and
# on the edge that the partition pin faces.
set chain_index 0
foreach inst $chains {
    set chain_box [$inst getBBox]
    set chain_mid [expr {([$chain_box yMin] + [$chain_box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        regexp {^([^\[]+)(?:\[(\d+)\])?$} [$mterm getName] -> base bit
        if {$bit eq ""} {
            set bit 0
        }
        set port "$base\[[expr {[dict get $bus_width $base] * $chain_index + $bit}]\]"
        if {[$block findBTerm $port] eq "NULL"} {
            continue
        }

        set layer   [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        set pin_box [$iterm getBBox]
        set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        if {[$pin_box yMin] < $chain_mid} {
            set pin_y [$die yMin]
        } else {
            set pin_y [$die yMax]
        }
        place_pin -pin_name $port -layer [$layer getName] \
            -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
            -pin_size [list [ord::dbu_to_microns [$pin_box dx]] [ord::dbu_to_microns [$pin_box dy]]] \
            -force_to_die_boundary
    }
    incr chain_index
}

# ===========================================================================
# Register block and clock pins
# ===========================================================================

# The remaining pins feed the register block, the clock muxes and the reset
# synchronizers in the north strip, so they gather at the middle of the north
# edge, with the clocks at its centre for a balanced root.
set die_mid [expr {([$die xMin] + [$die xMax]) / 2}]
set others {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] != 0} {
        continue
    }
    lappend others [$bterm getName]
}

set clocks {core_clk reg_clk scan_clk}
set registers {}
foreach name $others {
    if {$name ni $clocks} {
        lappend registers $name
    }
}

# Half a micron of edge for each pin, and 4 um for the three clocks
set register_half [ord::microns_to_dbu [expr {0.25 * [llength $others]}]]
set clock_half    [ord::microns_to_dbu 2.0]
set register_edge [lmap x [list [expr {$die_mid - $register_half}] [expr {$die_mid + $register_half}]] {ord::dbu_to_microns $x}]
set clock_edge    [lmap x [list [expr {$die_mid - $clock_half}] [expr {$die_mid + $clock_half}]] {ord::dbu_to_microns $x}]

set_io_pin_constraint -pin_names $registers -region top:[join $register_edge -]
set_io_pin_constraint -pin_names $clocks -region top:[join $clock_edge -]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

# The flow's placement step runs the pin placer again, which reordered the
# register block's pins after global placement. Every pin is fixed here,
# and the region constraints are cleared, since the placer stops on a
# region whose pins are all fixed.
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}
clear_io_pin_constraints
