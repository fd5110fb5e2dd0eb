# ---------------------------------------------------------------------------
# scan_stitch_top.tcl : top flops ahead of each partition chain
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]

# Net at the root of a clock net, through buffers and inverters
proc scan_clock_root {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return $net
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|CLKBUF)} [[$inst getMaster] getName]]} {
        return $net
    }
    foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
            return [scan_clock_root [$input getNet]]
        }
    }
    return $net
}

# Lockup latch on the launching clock, from a shift net to a new one
proc scan_lockup {name latch_cell shift_net clock_net location} {
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block $latch_cell $name]
    [$latch findITerm D] connect $shift_net
    [$latch findITerm CLK] connect $clock_net
    set output_net [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $output_net
    $latch setLocation {*}$location
    $latch setPlacementStatus PLACED
    return $output_net
}

# Location just outside a block's edge, facing one of its pins
proc scan_pin_outside {block_inst iterm master} {
    set pin [$iterm getBBox]
    set box [$block_inst getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set edges [dict create \
        north [expr {abs([$box yMax] - $y)}] south [expr {abs($y - [$box yMin])}] \
        east [expr {abs([$box xMax] - $x)}] west [expr {abs($x - [$box xMin])}]]
    set edge [lindex [lsort -stride 2 -index 1 -real $edges] 0]
    switch $edge {
        north { set y [$box yMax] }
        south { set y [expr {[$box yMin] - [$master getHeight]}] }
        east  { set x [$box xMax]; set y [expr {$y - [$master getHeight] / 2}] }
        west  { set x [expr {[$box xMin] - [$master getWidth]}]; set y [expr {$y - [$master getHeight] / 2}] }
    }
    return [list $x $y]
}

# Every top SDFH goes into one of the partitions' chains, between the top's
# scan_in port and the partition's scan_in pin. The partition's scan_out pin
# stays on the top's scan_out port. A chain takes the flops in the column of
# its partition, split by x among the partition's chains, and walks them one
# clock tree after another with the partition's tree last. A DLLx1 on the
# launching clock stands at every change of tree, the partition included.
proc scan_stitch_top {enable_port in_pin out_pin latch_master band_height} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set latch_cell [$db findMaster $latch_master]
    if {$latch_cell eq "NULL"} {
        utl::error FLW 941 "$latch_master is not loaded"
    }
    set enable_net [[$block findBTerm $enable_port] getNet]

    # partitions, west to east
    set named {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst findITerm "${in_pin}\[0\]"] ne "NULL"} {
            lappend named [list [$inst getName] $inst]
        }
    }
    set partitions [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
    if {![llength $partitions]} {
        utl::error FLW 942 "no partition with a ${in_pin} pin"
    }
    set chains_per_partition 0
    foreach mterm [[[lindex $partitions 0] getMaster] getMTerms] {
        if {[string match "${in_pin}\\\[*" [$mterm getName]]} {
            incr chains_per_partition
        }
    }
    set partition_clock [scan_clock_root [[[lindex $partitions 0] findITerm core_clk] getNet]]

    # top flops by clock tree
    set flops {}
    set tree_of [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        if {[[$inst findITerm SE] getNet] ne $enable_net} {
            utl::error FLW 943 "[$inst getName] has no $enable_port on SE"
        }
        lappend flops $inst
        dict set tree_of $inst [[scan_clock_root [[$inst findITerm CLK] getNet]] getName]
    }
    set trees [lsort -unique [dict values $tree_of]]
    set trees [concat [lsearch -all -inline -not -exact $trees [$partition_clock getName]] \
        [lsearch -all -inline -exact $trees [$partition_clock getName]]]
    utl::info FLW 944 "scan stitch: [llength $flops] top flops on [llength $trees] trees ([join $trees {, }])"

    # columns of the partitions, then one slice of each column per chain
    set columns [dict create]
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set best ""
        set index 0
        foreach partition $partitions {
            set box [$partition getBBox]
            set distance [expr {abs($x - ([$box xMin] + [$box xMax]) / 2)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $index]
            }
            incr index
        }
        dict lappend columns [lindex $best 1] [list $x $inst]
    }
    set chain_members [dict create]
    for {set column 0} {$column < [llength $partitions]} {incr column} {
        set members {}
        if {[dict exists $columns $column]} {
            set members [lmap item [lsort -integer -index 0 [dict get $columns $column]] {lindex $item 1}]
        }
        set count [llength $members]
        set start 0
        for {set slot 0} {$slot < $chains_per_partition} {incr slot} {
            set length [expr {$count / $chains_per_partition + ($slot < $count % $chains_per_partition)}]
            dict set chain_members [expr {$column * $chains_per_partition + $slot}] \
                [lrange $members $start [expr {$start + $length - 1}]]
            incr start $length
        }
    }

    # Each tree runs from south to north after the first, so a chain goes
    # down from its port once and comes back up to the partition's pin.
    set chains [dict create]
    dict for {chain members} $chain_members {
        set order {}
        set southward 1
        foreach tree $trees {
            set group {}
            foreach inst $members {
                if {[dict get $tree_of $inst] eq $tree} {
                    lappend group $inst
                }
            }
            lappend order {*}[scan_serpentine $group $band_height $southward]
            set southward 0
        }
        dict set chains $chain $order
    }

    # A synchronizer's first stage is followed by its own second stage, so
    # that its output never reaches a lockup latch or another chain.
    # Until the chains are stitched every SI still sits on its own D net, so
    # SI pins are not counted as loads.
    set pairs 0
    foreach inst $flops {
        set loads {}
        foreach load [scan_net_loads [[$inst findITerm QN] getNet]] {
            if {[[$load getMTerm] getName] ne "SI"} {
                lappend loads $load
            }
        }
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"
            || ![scan_net_from_port [[$inst findITerm D] getNet]]} {
            continue
        }
        set second [[lindex $loads 0] getInst]
        if {![string match SDFH* [[$second getMaster] getName]]} {
            continue
        }
        dict for {chain order} $chains {
            set order [lsearch -all -inline -not -exact $order $second]
            dict set chains $chain $order
        }
        dict for {chain order} $chains {
            set position [lsearch -exact $order $inst]
            if {$position >= 0} {
                dict set chains $chain [linsert $order [expr {$position + 1}] $second]
            }
        }
        incr pairs
    }
    utl::info FLW 945 "scan stitch: $pairs synchronizer stages kept in pairs"

    # stitch
    set latches 0
    dict for {chain order} $chains {
        set partition [lindex $partitions [expr {$chain / $chains_per_partition}]]
        set slot [expr {$chain % $chains_per_partition}]
        set partition_in [$partition findITerm "${in_pin}\[$slot\]"]
        set shift_net [$partition_in getNet]
        if {$shift_net eq "NULL"} {
            utl::error FLW 946 "[$partition getName]/${in_pin}\[$slot\] is not connected"
        }
        $partition_in disconnect

        set previous NULL
        foreach inst $order {
            if {$previous ne "NULL" && [dict get $tree_of $previous] ne [dict get $tree_of $inst]} {
                set shift_net [scan_lockup "scan_lockup${chain}_$latches" $latch_cell $shift_net \
                    [[$previous findITerm CLK] getNet] [$previous getLocation]]
                incr latches
            }
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $shift_net
            set output [$inst findITerm QN]
            set shift_net [$output getNet]
            if {$shift_net eq "NULL"} {
                set shift_net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                $output connect $shift_net
            }
            set previous $inst
        }
        # The latch ahead of the partition stands outside the partition's
        # edge at its scan_in pin. Left at the chain's last flop, it drove
        # 150 um of wire into the partition's hold buffers at 175 ps of slew.
        if {$previous ne "NULL"} {
            set shift_net [scan_lockup "scan_lockup${chain}_$latches" $latch_cell $shift_net \
                [[$previous findITerm CLK] getNet] [scan_pin_outside $partition $partition_in $latch_cell]]
            incr latches
        }
        $partition_in connect $shift_net

        set first [expr {[llength $order] ? [[lindex $order 0] getName] : "none"}]
        utl::info FLW 947 "scan stitch: chain $chain, [llength $order] top flops ahead of [$partition getName]/${in_pin}\[$slot\], from $first"
    }
    utl::info FLW 948 "scan stitch: [llength $flops] top flops in [dict size $chains] chains, $latches lockup latches"
}
