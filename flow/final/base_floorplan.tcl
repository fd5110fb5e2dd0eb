# ---------------------------------------------------------------------------
# base_floorplan.tcl : frozen floorplan of the base as a DEF
# ---------------------------------------------------------------------------

# Only what both revisions share stays: outline, rows, tracks, pins,
# macros, cells without signal pins (taps), keep-outs and the power grid.
read_db $::env(BASE_FLOORPLAN)
set block [ord::get_db_block]

proc physical_only {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 0
        }
    }
    return 1
}

set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
        incr kept
        continue
    }
    odb::dbInst_destroy $inst
}
utl::info FLW 1101 "$kept macros and physical cells kept from $::env(BASE_FLOORPLAN)"

write_def $::env(BASE_DEF).full

# The DEF reader joins the pins that a NETS section names, so the section
# is left out. The final's own netlist gives every connection.
set channel [open $::env(BASE_DEF).full]
set text [read $channel]
close $channel
if {![regsub {\nNETS \d+ ;\n.*?\nEND NETS\n} $text "\n" text]} {
    utl::error FLW 1102 "no NETS section in the DEF of $::env(BASE_FLOORPLAN)"
}
set channel [open $::env(BASE_DEF) w]
puts -nonewline $channel $text
close $channel
file delete $::env(BASE_DEF).full
