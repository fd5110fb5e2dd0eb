# ---------------------------------------------------------------------------
# stitch.tcl : spare groups and four scan chains after global placement
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common spares.tcl]
source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# Spare groups
# Fourteen rows, staggered between the west and east quarter lines, keep
# every cell within 17.4 um of a group centre on the release placement.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]
set width [expr {[lindex $core_box 2] - [lindex $core_box 0]}]
set spare_points [spare_lattice $core_box 14 [list [expr {$width / 4}]] [list [expr {3 * $width / 4}]]]
set spare_mix {
    INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L
    NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
    AND2x2_ASAP7_75t_L AO21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L
    XNOR2x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L ICGx1_ASAP7_75t_L
}
spare_groups $spare_points $spare_mix TIELOx1_ASAP7_75t_L scan_en

# Scan chains
scan_stitch scan_en scan_in scan_out 4 BUFx2_ASAP7_75t_L DLLx1_ASAP7_75t_L 2.16
global_connect
