# ---------------------------------------------------------------------------
# stitch.tcl : spare groups and 32 scan chains after global placement
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common spares.tcl]
source [file join [file dirname [info script]] .. common scan_stitch_top.tcl]

# Spare groups
# The top's cells lie in the strips north and south of the partition row.
# Sixteen groups along the north strip and twelve along the south one keep
# every cell within 17.3 um of a group centre on the release placement.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set row_south {}
set row_north {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {$row_south eq "" || [$box yMin] < $row_south} {
            set row_south [$box yMin]
        }
        if {$row_north eq "" || [$box yMax] > $row_north} {
            set row_north [$box yMax]
        }
    }
}
set north_box [lmap value [list [$core xMin] $row_north [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]
set south_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] $row_south] {expr {double($value) / $dbu}}]
set spare_points [concat [spare_strip $north_box 16] [spare_strip $south_box 12]]
set spare_mix {
    INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
}
spare_groups $spare_points $spare_mix TIELOx1_ASAP7_75t_L scan_en

# Scan chains
scan_stitch_top scan_en scan_in scan_out DLLx1_ASAP7_75t_L 2.16
global_connect
