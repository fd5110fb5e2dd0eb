# ---------------------------------------------------------------------------
# floorplan_start.tcl : base supplies and physical cells ahead of its DEF
# ---------------------------------------------------------------------------

# The DEF of the base floorplan places only instances and wires only nets
# that exist already, so the supply nets, their connection rules and the
# taps are made here first, by the names that the base gives them.
set ::base_db [odb::dbDatabase_create]
odb::read_db $::base_db $::env(BASE_FLOORPLAN)
set base [[$::base_db getChip] getBlock]
set block [ord::get_db_block]

# ===========================================================================
# Supply nets, pins and rules
# ===========================================================================

foreach net [$base getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set twin [$block findNet [$net getName]]
    if {$twin eq "NULL"} {
        set twin [odb::dbNet_create $block [$net getName]]
    }
    $twin setSpecial
    $twin setSigType [$net getSigType]
    foreach bterm [$net getBTerms] {
        set pin [odb::dbBTerm_create $twin [$bterm getName]]
        $pin setIoType [$bterm getIoType]
        $pin setSigType [$bterm getSigType]
    }
}

foreach rule [$base getGlobalConnects] {
    if {[$rule getRegion] ne "NULL"} {
        utl::error FLW 1111 "the base connects [[$rule getNet] getName] in a region"
    }
    set net [$rule getNet]
    add_global_connection -net [$net getName] -inst_pattern [$rule getInstPattern] \
        -pin_pattern [$rule getPinPattern] [expr {[$net getSigType] eq "POWER" ? "-power" : "-ground"}]
}

# ===========================================================================
# Macros and physical cells
# ===========================================================================

proc ::physical_only {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 0
        }
    }
    return 1
}

set created 0
foreach inst [$base getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[$block findInst [$inst getName]] eq "NULL"} {
            utl::error FLW 1112 "macro [$inst getName] of the base floorplan is not in the netlist"
        }
    } elseif {[::physical_only $master]} {
        odb::dbInst_create $block [[ord::get_db] findMaster [$master getName]] [$inst getName]
        incr created
    }
}
utl::info FLW 1113 "$created physical cells of the base floorplan"
