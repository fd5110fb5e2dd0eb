# ---------------------------------------------------------------------------
# pre_grt.tcl : channels closed below M6, clock trunk on M6 and M7
# ---------------------------------------------------------------------------

# The channels hold no rows, so a net from one strip to the other gets no
# repeater on the way. Routed on M3 and M5 in a channel, beside its
# neighbours, such a net read 4.7 kohm and 29 fF of coupling over 150 um
# and broke the 320 ps slew limit. Below M6 the channels and the margins
# beside the row are closed, so these nets cross over the partitions on M7.
set block [ord::get_db_block]
set core [$block getCoreArea]

set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend boxes [$inst getBBox]
    }
}
set boxes [lsort -integer -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]

set row_ly [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set row_uy [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]

set gaps {}
set x [$core xMin]
foreach box $boxes {
    if {[$box xMin] > $x} {
        lappend gaps [list $x [$box xMin]]
    }
    set x [$box xMax]
}
if {[$core xMax] > $x} {
    lappend gaps [list $x [$core xMax]]
}

foreach gap $gaps {
    lassign $gap lx ux
    set region [lmap value [list $lx $row_ly $ux $row_uy] {ord::dbu_to_microns $value}]
    foreach layer {M2 M3 M4 M5} {
        set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
}
utl::info FLW 961 "[llength $gaps] channels closed below M6"

# Clock nets that drive no register, the trunk and the taps' drops among
# them, route on M6 and M7. Leaf nets keep the signal layers.
set_routing_layers -clock M6-M7
