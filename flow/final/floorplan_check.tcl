# ---------------------------------------------------------------------------
# floorplan_check.tcl : base floorplan taken over whole
# ---------------------------------------------------------------------------

# DEF knows only FIXED, so each macro, cell and pin of the base gets its own
# placement status back here.
set base [[$::base_db getChip] getBlock]
set block [ord::get_db_block]
set faults {}

# ===========================================================================
# Outline
# ===========================================================================

foreach side {getDieArea getCoreArea} {
    set was [$base $side]
    set now [$block $side]
    if {[list [$was xMin] [$was yMin] [$was xMax] [$was yMax]] ne [list [$now xMin] [$now yMin] [$now xMax] [$now yMax]]} {
        lappend faults "$side differs"
    }
}

# ===========================================================================
# Macros and physical cells
# ===========================================================================

set count 0
foreach inst [$base getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![::physical_only $master]} {
        continue
    }
    set twin [$block findInst [$inst getName]]
    if {$twin eq "NULL"} {
        lappend faults "[$inst getName] is missing"
        continue
    }
    if {[$twin getLocation] ne [$inst getLocation] || [$twin getOrient] ne [$inst getOrient]} {
        lappend faults "[$inst getName] at [$twin getLocation] [$twin getOrient]"
        continue
    }
    $twin setPlacementStatus [$inst getPlacementStatus]
    incr count
}
utl::info FLW 1121 "$count macros and physical cells in place"

# ===========================================================================
# Pins
# ===========================================================================

set count 0
foreach bterm [$block getBTerms] {
    set was [$base findBTerm [$bterm getName]]
    if {$was eq "NULL" || [llength [$bterm getBPins]] != [llength [$was getBPins]]} {
        lappend faults "port [$bterm getName] has no pin in the base floorplan"
        continue
    }
    foreach bpin [$bterm getBPins] base_pin [$was getBPins] {
        $bpin setPlacementStatus [$base_pin getPlacementStatus]
    }
    incr count
}
foreach bterm [$base getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$block findBTerm [$bterm getName]] eq "NULL"} {
        lappend faults "port [$bterm getName] of the base is gone"
    }
}
utl::info FLW 1122 "$count pins in place"

odb::dbDatabase_destroy $::base_db
if {[llength $faults]} {
    utl::error FLW 1123 "[llength $faults] differences from the base floorplan: [lrange $faults 0 4]"
}
