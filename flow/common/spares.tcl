# ---------------------------------------------------------------------------
# spares.tcl : spare cell groups after global placement
# ---------------------------------------------------------------------------

# Group centres, in um, on rows dy apart inside a box. Each row holds the
# given x positions, and odd rows take the second list, so that two lists
# give a staggered lattice.
proc spare_lattice {box rows even_x odd_x} {
    lassign $box x0 y0 x1 y1
    set dy [expr {($y1 - $y0) / double($rows)}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        set y [expr {$y0 + ($row + 0.5) * $dy}]
        foreach x [expr {$row % 2 ? $odd_x : $even_x}] {
            lappend points [list $x $y]
        }
    }
    return $points
}

# Evenly spaced centres along a horizontal strip
proc spare_strip {box count} {
    lassign $box x0 y0 x1 y1
    set dx [expr {($x1 - $x0) / double($count)}]
    set points {}
    for {set index 0} {$index < $count} {incr index} {
        lappend points [list [expr {$x0 + ($index + 0.5) * $dx}] [expr {($y0 + $y1) / 2.0}]]
    }
    return $points
}

# Free clock net of the flop nearest to a point. Flops behind a clock gate
# are passed over, so that a spare flop runs whatever a lane's gate does.
proc spare_clock_net {x y} {
    set best NULL
    set best_distance {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || ![string match SDFH* [$master getName]]
            || [string match spare_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        utl::error FLW 1201 "no flop on a free clock for a spare flop at ($x, $y)"
    }
    return $best
}

# One group a point: each master of the mix once, and a TIELO that holds
# every spare input low. Outputs stay open. Logic spares are dont_touch,
# so that repair neither sizes nor removes them. Spare flops are left free,
# because a dont_touch sink stops the tree builder (ODB-0370): their clock
# pin joins the nearest free clock net and the scan stitch that follows
# puts them in a chain. Every SE pin takes scan enable, and its cell stays
# free too, because repair cannot buffer scan enable past a dont_touch load
# (RSZ-3006). Spare clock gates have their clock pin tied, and a metal-only
# change moves it to a leaf.
proc spare_groups {points mix tie_master enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set tie_cell [$db findMaster $tie_master]
    if {$tie_cell eq "NULL"} {
        utl::error FLW 1202 "$tie_master is not loaded"
    }
    set enable_net [[$block findBTerm $enable_port] getNet]

    # masters
    set masters {}
    foreach name $mix {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            utl::error FLW 1203 "spare master $name is not loaded"
        }
        lappend masters $master
    }

    # two rows, members alternating
    set row_widths {0 0}
    set index 0
    foreach master $masters {
        lset row_widths [expr {$index % 2}] [expr {[lindex $row_widths [expr {$index % 2}]] + [$master getWidth]}]
        incr index
    }
    set row_height [[lindex $masters 0] getHeight]

    set group 0
    set created 0
    set untouched {}
    set area 0
    foreach point $points {
        lassign $point x y
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        set prefix [format spare_g%02d $group]

        # tie
        set tie [odb::dbInst_create $block $tie_cell ${prefix}_tielo]
        set low [odb::dbNet_create $block ${prefix}_low]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $low
            }
        }
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend untouched $tie

        # spares, in two rows about the centre
        set offsets [lmap width $row_widths {expr {-$width / 2}}]
        set member 0
        foreach master $masters {
            set function [string tolower [lindex [split [$master getName] _] 0]]
            set inst [odb::dbInst_create $block $master ${prefix}_${member}_$function]
            set sequential [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                if {$sequential && $pin eq "CLK"} {
                    $iterm connect [spare_clock_net $x $y]
                } elseif {$pin eq "SE"} {
                    $iterm connect $enable_net
                } elseif {$sequential && $pin eq "SI"} {
                    continue
                } else {
                    $iterm connect $low
                }
            }
            set row [expr {$member % 2}]
            $inst setLocation [expr {$x + [lindex $offsets $row]}] [expr {$y + ($row ? $row_height : -$row_height)}]
            $inst setPlacementStatus PLACED
            if {[$inst findITerm SE] eq "NULL"} {
                lappend untouched $inst
            }
            lset offsets $row [expr {[lindex $offsets $row] + [$master getWidth]}]
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
            incr member
            incr created
        }
        lappend untouched $low
        incr group
    }

    # Supplies first, since global_connect skips dont_touch cells.
    global_connect
    foreach object $untouched {
        $object setDoNotTouch 1
    }
    utl::info FLW 1204 [format "spares: %d groups, %d cells, %.2f um2, %d ties" \
        $group $created [expr {double($area) / $dbu / $dbu}] $group]
}
