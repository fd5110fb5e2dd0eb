# ---------------------------------------------------------------------------
# spare_reach.tcl : spare groups of a placed level and their reach
# ---------------------------------------------------------------------------

set odb_file $::env(CHECK_ODB)
set config_file $::env(CHECK_CONFIG)
set group_size $::env(SPARE_GROUP_SIZE)
set reach_limit [expr {[info exists ::env(SPARE_REACH)] ? $::env(SPARE_REACH) : 20.0}]
set group_spread_limit 5.0

source [file join [file dirname [info script]] check_common.tcl]

# ===========================================================================
# Groups
# ===========================================================================

# Members of group NN are named spare_gNN_*, its tie cell included.
set groups {}
set cells {}
set spare_area 0.0
set ties 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAP|FILL|DECAP)} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set centre [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {[regexp {^spare_g(\d+)_} [$inst getName] -> group]} {
        dict lappend groups $group [list [$inst getName] {*}$centre]
        if {[string match TIE* [$master getName]]} {
            incr ties
        } else {
            set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
        continue
    }
    lappend cells [list [$inst getName] {*}$centre]
}

set centres {}
set incomplete {}
set scattered {}
set worst_spread 0.0
dict for {group members} $groups {
    set x [expr {[::tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    lappend centres [list $group $x $y]
    if {[llength $members] != $group_size} {
        lappend incomplete "g$group ([llength $members])"
    }
    foreach member $members {
        set spread [expr {hypot([lindex $member 1] - $x, [lindex $member 2] - $y)}]
        set worst_spread [expr {max($worst_spread, $spread)}]
        if {$spread > $group_spread_limit} {
            lappend scattered [lindex $member 0]
        }
    }
    puts [format "group g%s: %d cells, centre (%.2f, %.2f) um" $group [llength $members] $x $y]
}
set spare_count [expr {[::tcl::mathop::+ {*}[lmap {group members} $groups {llength $members}]] - $ties}]

judge spare_groups [expr {[dict size $groups] > 0 && [llength $incomplete] == 0}] \
    [format "%d groups of %d cells: %d spares, %d ties, %.2f um2 of spares; incomplete %s" \
        [dict size $groups] $group_size $spare_count $ties $spare_area [lrange $incomplete 0 2]]
judge spare_spread [expr {[llength $scattered] == 0}] \
    [format "every member within %.1f um of its group centre, worst %.2f um %s" \
        $group_spread_limit $worst_spread [lrange $scattered 0 2]]

# ===========================================================================
# Reach
# ===========================================================================

# Distance from each cell's centre to the nearest group centre
set worst 0.0
set worst_cell none
set far 0
foreach cell $cells {
    lassign $cell name x y
    set nearest {}
    foreach centre $centres {
        set distance [expr {hypot($x - [lindex $centre 1], $y - [lindex $centre 2])}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest eq ""} {
        continue
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell $name
    }
    if {$nearest > $reach_limit} {
        incr far
    }
}
judge spare_reach [expr {[llength $centres] > 0 && [llength $cells] > 0 && $far == 0}] \
    [format "%d of %d cells over %.1f um from a group centre, worst %.2f um (%s)" \
        $far [llength $cells] $reach_limit $worst $worst_cell]

puts [format "spare share: %d of %d cells (%.2f%%)" $spare_count [expr {[llength $cells] + $spare_count + $ties}] \
    [expr {100.0 * $spare_count / ([llength $cells] + $spare_count + $ties)}]]
puts "spare_reach: $failures failed"
exit [expr {$failures ? 1 : 0}]
