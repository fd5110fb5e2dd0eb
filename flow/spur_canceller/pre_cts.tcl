# ---------------------------------------------------------------------------
# pre_cts.tcl : core clock trunk, taps and leaf nets of the top
# ---------------------------------------------------------------------------

# Trunk and tap nets are routed on M6 and M7, at 12 rather than the
# platform's 51 ohm/um, and their long wires decide the balance. The short
# leaves read optimistic here, and the routed ECO balances them again.
set_wire_rc -clock -layer M6

# The flow sources this file inside a procedure, so the names that the
# trunk procedures read are made global.
global chains pin_x trunk_y trunk_master trunk_nets tap_points

set block [ord::get_db_block]
set db    [ord::get_db]

# ===========================================================================
# Partitions and clock roots
# ===========================================================================

set named {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend named [list [lindex [$inst getLocation] 0] $inst]
    }
}
set chains [lmap pair [lsort -integer -index 0 $named] {lindex $pair 1}]
set count [llength $chains]
if {$count < 2 || ($count & ($count - 1)) != 0} {
    utl::error FLW 1101 "the trunk needs a power of two partitions, found $count"
}

set core_root [[[lindex $chains 0] findITerm core_clk] getNet]
foreach chain $chains {
    if {[[$chain findITerm core_clk] getNet] ne $core_root} {
        utl::error FLW 1102 "[$chain getName]/core_clk is not on [$core_root getName]"
    }
}
set core_mux [[$core_root getFirstOutput] getInst]

# The register domain's root is the output of the mux behind the reg_clk
# port, past the port buffer.
proc past_buffers {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            return $inst
        }
        return [past_buffers [[$inst findITerm Y] getNet]]
    }
    return NULL
}

set register_mux [past_buffers [[$block findBTerm reg_clk] getNet]]
if {$register_mux eq "NULL" || $register_mux eq $core_mux} {
    utl::error FLW 1103 "no register clock mux found behind reg_clk"
}
set register_root NULL
foreach iterm [$register_mux getITerms] {
    if {[$iterm isOutputSignal]} {
        set register_root [$iterm getNet]
    }
}

# ===========================================================================
# Geometry
# ===========================================================================

set core       [$block getCoreArea]
set row        [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

set chain_box [[lindex $chains 0] getBBox]
set north_edge [$chain_box yMax]
set south_edge [$chain_box yMin]

# Trunk buffers stand four rows above the partitions' north edge, and the
# drop buffers in the middle of the south strip.
set trunk_y [expr {[$core yMin] + (($north_edge - [$core yMin]) / $row_height + 4) * $row_height}]
set drop_y  [expr {[$core yMin] + (($south_edge - [$core yMin]) / $row_height / 2) * $row_height}]

set pin_x {}
foreach chain $chains {
    set box [[$chain findITerm core_clk] getBBox]
    lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
}

# ===========================================================================
# Trunk cells
# ===========================================================================

set trunk_master [$db findMaster $::env(CLOCK_TRUNK_CELL)]
set tap_master   [$db findMaster $::env(CLOCK_TAP_CELL)]
set drop_master  [$db findMaster $::env(CLOCK_DROP_CELL)]

# Fixed cells (taps) already stand in the rows, so each trunk cell takes
# the first free sites east of its ideal spot. Every branch point of a level
# sees the same neighbours, so the shift is the same on every branch.
proc free_x {x y width} {
    set block [ord::get_db_block]
    set row [lindex [$block getRows] 0]
    set site [[$row getSite] getWidth]
    set core [$block getCoreArea]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
    while 1 {
        set clear 1
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
                continue
            }
            set box [$inst getBBox]
            if {[$box yMin] <= $y && [$box yMax] > $y && [$box xMin] < $x + $width && [$box xMax] > $x} {
                set clear 0
                set x [expr {[$core xMin] + (([$box xMax] - [$core xMin] + $site - 1) / $site) * $site}]
                break
            }
        }
        if {$clear} {
            return $x
        }
    }
}

proc row_orient {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[lindex [$row getOrigin] 1] == $y} {
            return [$row getOrient]
        }
    }
    utl::error FLW 1108 "no row at y [ord::dbu_to_microns $y]"
}

proc put_cell {inst x y} {
    set width [[$inst getMaster] getWidth]
    $inst setOrient [row_orient $y]
    $inst setLocation [free_x [expr {$x - $width / 2}] $y $width] $y
    $inst setPlacementStatus FIRM
}

proc place_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    put_cell $inst $x $y
    return $inst
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# ===========================================================================
# Binary trunk
# ===========================================================================

# Each branch point lies midway between the first and last clock pin of its
# group, which puts every point over a channel. A buffer there drives the
# two halves, so every pin sees the same buffers and the same wire.
set core_sinks {}
foreach iterm [$core_root getITerms] {
    if {$iterm ne [$core_root getFirstOutput] && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend core_sinks $iterm
    }
}
foreach iterm [$core_root getITerms] {
    if {$iterm ne [$core_root getFirstOutput]} {
        $iterm disconnect
    }
}

set trunk_nets {}
set tap_points {}

proc branch {input_net first last level} {
    global pin_x chains trunk_y trunk_master trunk_nets tap_points
    set x [expr {([lindex $pin_x $first] + [lindex $pin_x $last]) / 2}]
    set name "clock_trunk_${level}_$first"
    set buffer [place_cell $trunk_master $name $x $trunk_y]
    set net [clock_net "${name}_y"]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    lappend trunk_nets $net
    if {$last == $first + 1} {
        [[lindex $chains $first] findITerm core_clk] connect $net
        [[lindex $chains $last] findITerm core_clk] connect $net
        lappend tap_points [list $net $x $first $last]
        return $net
    }
    set middle [expr {($first + $last + 1) / 2}]
    branch $net $first [expr {$middle - 1}] [expr {$level + 1}]
    branch $net $middle $last [expr {$level + 1}]
    return $net
}

lappend trunk_nets $core_root
set first_net [branch $core_root 0 [expr {$count - 1}] 0]

# Synthesis maps each clock mux to a small AND-OR cell, whose 93 ps of
# slew at SS reached every partition. Both muxes take the LVT twin of twice
# the drive and stand beside the trunk's root buffer.
set root_buffer [[$first_net getFirstOutput] getInst]
lassign [$root_buffer getLocation] root_x root_y
foreach mux [list $core_mux $register_mux] {
    set name [[$mux getMaster] getName]
    set stronger [$db findMaster [regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} $name {x2_ASAP7_75t_L}]]
    if {$stronger eq "NULL"} {
        utl::error FLW 1107 "no stronger twin of the clock mux cell $name"
    }
    $mux swapMaster $stronger
    put_cell $mux [expr {$root_x - 2 * [$stronger getWidth]}] $root_y
}

# ===========================================================================
# Taps
# ===========================================================================

# Sample registers of the south strip, by the partition above them
set south_sinks [dict create]
set north_sinks {}
foreach iterm $core_sinks {
    lassign [[$iterm getInst] getLocation] x y
    if {$y >= $south_edge} {
        lappend north_sinks $iterm
        continue
    }
    set best 0
    for {set index 0} {$index < $count} {incr index} {
        if {abs($x - [lindex $pin_x $index]) < abs($x - [lindex $pin_x $best])} {
            set best $index
        }
    }
    dict lappend south_sinks $best $iterm
}

# Every last branch point carries a north tap for the registers of the
# north strip near it and a south tap, whose wire drops down the channel
# to the drop buffers of the two partitions. A drop buffer stands amid its
# partition's sample registers and drives them directly. A built leaf
# under it added two stages and put the registers 40 ps after the
# partitions' flops at SS before any balance, and a drop buffer at the
# channel left a 40 um spine to the far registers. The channel holds no
# rows, so the drop has no repeater and the south tap is the strongest
# buffer.
set south_master [$db findMaster BUFx24_ASAP7_75t_L]
set north_taps {}
foreach point $tap_points {
    lassign $point net x first last
    set north [place_cell $tap_master "clock_tap_north_$first" $x $trunk_y]
    set north_net [clock_net "clock_tap_north_${first}_y"]
    [$north findITerm A] connect $net
    [$north findITerm Y] connect $north_net
    lappend north_taps [list $north_net $x]

    set south [place_cell $south_master "clock_tap_south_$first" $x $trunk_y]
    set drop_net [clock_net "clock_tap_south_${first}_y"]
    [$south findITerm A] connect $net
    [$south findITerm Y] connect $drop_net
    lappend trunk_nets $drop_net

    # Each partition's registers are split by x between two drop buffers.
    # One drop for all 67 left its farthest pins 20 um away at 60.7 ps of
    # slew at TT against 60, on a BUFx24.
    foreach index [list $first $last] {
        set sorted [lsort -integer -index 0 [lmap iterm [dict get $south_sinks $index] {
            list [lindex [[$iterm getInst] getLocation] 0] $iterm}]]
        set half [expr {[llength $sorted] / 2}]
        foreach side {0 1} sinks [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
            set total 0
            foreach sink $sinks {
                incr total [lindex $sink 0]
            }
            set drop [place_cell $drop_master "clock_drop_${index}_$side" [expr {$total / [llength $sinks]}] $drop_y]
            set leaf_net [clock_net "clock_drop_${index}_${side}_y"]
            [$drop findITerm A] connect $drop_net
            [$drop findITerm Y] connect $leaf_net
            foreach sink $sinks {
                [lindex $sink 1] connect $leaf_net
            }
            utl::info FLW 1104 "[$leaf_net getName]: [llength $sinks] sample registers"
        }
    }
}

# The registers of the north strip's middle, the bridge's core side among
# them, hang on a tap of the first trunk net, midway between its branches.
set centre_x [expr {([lindex $pin_x 0] + [lindex $pin_x end]) / 2}]
set centre [place_cell $tap_master "clock_tap_north_centre" $centre_x $trunk_y]
set centre_net [clock_net "clock_tap_north_centre_y"]
[$centre findITerm A] connect $first_net
[$centre findITerm Y] connect $centre_net
lappend north_taps [list $centre_net $centre_x]

# Every other sink joins the nearest north tap.
set counts [dict create]
foreach iterm $north_sinks {
    set x [lindex [[$iterm getInst] getLocation] 0]
    set net ""
    foreach tap $north_taps {
        lassign $tap tap_net tap_x
        if {$net eq "" || abs($x - $tap_x) < $distance} {
            set net $tap_net
            set distance [expr {abs($x - $tap_x)}]
        }
    }
    $iterm connect $net
    dict incr counts [$net getName]
}
dict for {name sinks} $counts {
    utl::info FLW 1104 "$name: $sinks sinks"
}

# ===========================================================================
# Routing rule
# ===========================================================================

# The trunk keeps the minimum width and takes twice the spacing on M6 and
# M7. The kit's LEF allows only widths of 32, 160, 288 nm and up on these
# layers, and the deck wants a via as wide as the wire it lands on, where
# the router's signal vias are 32 nm wide, so a wider trunk would break the
# via rules at every turn and pin. Pin
# access below M6 keeps the default rule.
create_ndr -name clock_trunk -spacing {M6 0.064 M7 0.064}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
utl::info FLW 1105 "[llength $trunk_nets] trunk nets on M6 and M7 under clock_trunk, root [$core_root getName]"

# ===========================================================================
# Leaves for the tree builder
# ===========================================================================

# Only the north leaves and the register domain are built. Left out of
# the list, the trunk would be buffered again.
set leaf_nets [concat [lmap tap $north_taps {[lindex $tap 0] getName}] [$register_root getName]]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets [list $leaf_nets]]
utl::info FLW 1106 "tree builder runs on [llength $leaf_nets] leaf nets"
