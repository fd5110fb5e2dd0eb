# ---------------------------------------------------------------------------
# pdn.tcl : top power grid on M6 and M7 over the partitions
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ===========================================================================
# Partition row
# ===========================================================================

set chain_names {}
set chain_y {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend chain_names [[$inst getMaster] getName]
        lappend chain_y [[$inst getBBox] yMin]
    }
}
set chain_names [lsort -unique $chain_names]
set row_y [lindex [lsort -integer -unique $chain_y] 0]

# ===========================================================================
# Core grid
# ===========================================================================

# The partition's own IR run is fed where these M6 straps cross its M5
# pins, so they are placed against the partition row and not the core. VDD
# and VSS alternate every 2.7 um, with the first VDD strap 1.35 um above
# the row's south edge, so that each strip holds straps of both nets. At
# twice this pitch the south strip had no VSS strap, and the top's drop
# reached 2.4% there.
set m6_width   0.288
set m6_pitch   5.4
set m6_first   1.35
set m6_offset  [expr {fmod([ord::dbu_to_microns [expr {$row_y - [$core yMin]}]] + $m6_first, $m6_pitch)}]
set m6_spacing [expr {$m6_pitch / 2 - $m6_width}]

define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset -starts_with POWER
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.7

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Default V6 arrays break the via spacing rule, so the cuts are spread.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# ===========================================================================
# Partitions
# ===========================================================================

# The partitions bring their own grid up to M5 straps, so the top only drops
# V5 cuts where its M6 straps cross them. A VSS strap runs along the row's
# south edge and a VDD strap along its north edge, and the halo keeps the
# strips' M5 straps from reaching into a partition to meet them. At 0.54 um
# on the south side the straps stopped short of the strip's last VSS rail,
# which then drew from the channels alone and dropped 11.3 mV (1.61%) at
# the east end. A north halo of 0.27 um would leave 42 M5 to M6 crossings
# on the north VDD strap without a via, so the north side keeps 0.54 um.
define_pdn_grid -name chains -voltage_domains CORE -macro -cells $chain_names -halo {0 0.27 0 0.54}
add_pdn_connect -grid chains -layers {M5 M6}

