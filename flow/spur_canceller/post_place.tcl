# ---------------------------------------------------------------------------
# post_place.tcl : supplies of new cells, scan hand-over check
# ---------------------------------------------------------------------------

# Repair buffers and lockup latches come without supply connections.
global_connect

# Scan hand-over to the partitions
# Each partition's scan_in takes a lockup latch within 10 um of the pin, so
# that the latch's wire and slew into the partition's first cells stay short.
set block [ord::get_db_block]
set handover_limit [expr {10 * [$block getDefUnits]}]
set handovers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![string match {scan_in*} [[$iterm getMTerm] getName]]} {
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match DLL* [[[$driver getInst] getMaster] getName]]} {
            utl::error FLW 1120 "[$inst getName]/[[$iterm getMTerm] getName] has no lockup latch as its driver"
        }
        set pin [$iterm getBBox]
        set latch [[$driver getInst] getBBox]
        set distance [expr {max(0, [$pin xMin] - [$latch xMax], [$latch xMin] - [$pin xMax])
            + max(0, [$pin yMin] - [$latch yMax], [$latch yMin] - [$pin yMax])}]
        if {$distance > $handover_limit} {
            utl::error FLW 1121 [format "%s stands %.1f um from %s/%s" [[$driver getInst] getName] \
                [expr {double($distance) / [$block getDefUnits]}] [$inst getName] [[$iterm getMTerm] getName]]
        }
        incr handovers
    }
}
utl::info FLW 1122 "$handovers scan hand-overs within 10 um of their partition pins"
