# ---------------------------------------------------------------------------
# post_cts.tcl : register trees behind the partitions, then repair
# ---------------------------------------------------------------------------

# The port delays count from the registers' mean clock arrival, which only
# exists once the tree is built, so the SDC is read again here.
set ::clock_tree_built 1
source $::env(TOP_SDC)

# Shift paths get hold repair only while the scan enable is free, so the
# case analysis of the functional mode is lifted for the rest of the flow.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# ===========================================================================
# Arrivals
# ===========================================================================

# Mean clock arrival of the partition's flops behind its clock pin, which
# the abstract step writes beside the view of each corner
proc chain_insertion_ps {corner} {
    set key "[string toupper $corner]_LIB_FILES"
    foreach lib $::env($key) {
        if {![string match *spur_chain_* [file tail $lib]]} {
            continue
        }
        set channel [open [file rootname $lib].insertion]
        set value [string trim [read $channel]]
        close $channel
        return $value
    }
    utl::error FLW 951 "no spur_chain view among $key"
}

proc rise_arrival_ps {pin_name corner} {
    set pin [sta::find_pin $pin_name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set arrivals {}
    dict for {clock corners} $times {
        if {[dict exists $corners $corner]} {
            lappend arrivals [expr {[dict get $corners $corner] * 1e12}]
        }
    }
    return [expr {[llength $arrivals] ? [tcl::mathfunc::max {*}$arrivals] : ""}]
}

proc mean_arrival_ps {pins corner} {
    sta::worst_slack_cmd max
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [rise_arrival_ps $pin $corner]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $total / $count : 0.0}]
}

# Net at the root of a clock net, through the tree's buffers
proc clock_root {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
        return $net
    }
    foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal]} {
            return [clock_root [$input getNet]]
        }
    }
    return $net
}

# Whether a load of a clock net leads to a partition
proc reaches_partition {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        return 1
    }
    if {![regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]} {
        return 0
    }
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal] && [reaches_partition $load]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# ===========================================================================
# Register sets
# ===========================================================================

set block [ord::get_db_block]
set corners {slow fast}

set partition_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend partition_pins "[$inst getName]/core_clk"
    }
}

# The tree builder may clone a clock mux, so a clock can have more than
# one register tree, each from its own root net.
set register_pins [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DLL)} [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    dict lappend register_pins [$root getName] "[$inst getName]/CLK"
}

# ===========================================================================
# Delay in front of the register subtrees
# ===========================================================================

# Register clock pins below a set of loads
proc subtree_pins {loads} {
    set pins {}
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[regexp {^(SDFH|DLL)} [[$inst getMaster] getName]]} {
            lappend pins "[$inst getName]/CLK"
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set next {}
                foreach load [[$output getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        lappend next $load
                    }
                }
                lappend pins {*}[subtree_pins $next]
            }
        }
    }
    return $pins
}

# One buffer between a net and some of its loads. It stands amid its loads,
# so that the net's own driver takes the long wire, and is legalized with
# the repair below. Stages at the net's driver left registers 130 um from
# the last stage, at up to 80 ps of slew at TT against 60.
proc delay_stage {net loads name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
    set buffer [odb::dbInst_create $block $master $name]
    set output_net [odb::dbNet_create $block "${name}_y"]
    $output_net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output_net
    set x 0
    set y 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
    }
    $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc undo_stage {buffer} {
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
}

proc worst_error_ps {pins targets corners} {
    set errors {}
    foreach corner $corners {
        lappend errors [expr {abs([mean_arrival_ps $pins $corner] - [dict get $targets $corner])}]
    }
    return [tcl::mathfunc::max {*}$errors]
}

# Stages go in one at a time, each ahead of the last, while the worse
# corner's error shrinks.
proc balance_subtree {net loads name targets corners} {
    set pins [subtree_pins $loads]
    estimate_parasitics -placement
    set error_ps [worst_error_ps $pins $targets $corners]
    set stages 0
    while {$stages < 40} {
        set buffer [delay_stage $net $loads "${name}_$stages"]
        estimate_parasitics -placement
        set trial_ps [worst_error_ps $pins $targets $corners]
        if {$trial_ps >= $error_ps} {
            undo_stage $buffer
            estimate_parasitics -placement
            break
        }
        set error_ps $trial_ps
        set loads [list [$buffer findITerm A]]
        incr stages
    }
    set arrivals [lmap corner $corners {format "%s %.1f ps" $corner [mean_arrival_ps $pins $corner]}]
    utl::info FLW 954 "[$net getName]: [llength $pins] registers behind $stages delay stages, at [join $arrivals {, }]"
}

# ===========================================================================
# Balance
# ===========================================================================

# Each partition pin is driven early by the partition's own insertion
# delay, so every register subtree is held back until it meets the
# partitions' flops. The core and register domains then meet each other
# too, because every crossing between them is a one-cycle synchronous path.
set chain_targets {}
foreach corner $corners {
    dict set chain_targets $corner [expr {[mean_arrival_ps $partition_pins $corner] + [chain_insertion_ps $corner]}]
}
foreach corner $corners {
    utl::info FLW 953 [format "%s: partition flops at %.1f ps, pins %.1f ps and insertion %.1f ps" $corner \
        [dict get $chain_targets $corner] [mean_arrival_ps $partition_pins $corner] [chain_insertion_ps $corner]]
}

# A register subtree starts at each tap of the core trunk (pre_cts.tcl)
# and at the register domain's root. The stages of a south tap stand at
# the foot of its drop, ahead of both drop buffers.
set subtrees {}
foreach inst [$block getInsts] {
    if {[regexp {^clock_tap_(north|south)_} [$inst getName]]} {
        lappend subtrees [[$inst findITerm Y] getNet]
    }
}
foreach root_name [dict keys $register_pins] {
    set net [$block findNet $root_name]
    set leads_to_partition 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [reaches_partition $iterm]} {
            set leads_to_partition 1
        }
    }
    if {!$leads_to_partition} {
        lappend subtrees $net
    }
}

set index 0
foreach net $subtrees {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    balance_subtree $net $loads "clock_delay$index" $chain_targets $corners
    incr index
}

# ===========================================================================
# Test clock into the core muxes
# ===========================================================================

# In shift, scan_clk reaches every clock mux at once, while in func the
# core_clk root leads reg_clk into its muxes. Each core mux's test input is
# therefore delayed by that lead, so the balance above holds in shift too.
proc clock_at_pin {pin_name corner} {
    set pin [sta::find_pin $pin_name]
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict for {clock corners} $times {
        if {[dict exists $corners $corner]} {
            return [list $clock [expr {[dict get $corners $corner] * 1e12}]]
        }
    }
    return {}
}

set muxes {}
foreach root_name [dict keys $register_pins] {
    set driver [[$block findNet $root_name] getFirstOutput]
    if {$driver ne "NULL"} {
        lappend muxes [$driver getInst]
    }
}

# functional input, its clock and the shared test input of each mux
set test_net ""
set mux_inputs {}
foreach mux $muxes {
    foreach iterm [$mux getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin_name "[$mux getName]/[[$iterm getMTerm] getName]"
        set found [clock_at_pin $pin_name slow]
        if {[llength $found]} {
            dict set mux_inputs [$mux getName] [list $pin_name [lindex $found 0] $iterm]
        }
    }
}
set shared {}
foreach mux $muxes {
    foreach iterm [$mux getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict incr shared [[$iterm getNet] getName]
        }
    }
}
dict for {name count} $shared {
    if {$count == [llength $muxes]} {
        set test_net [$block findNet $name]
    }
}

set reg_mux [lsearch -inline -index 1 [dict values $mux_inputs] reg_clk]
set stage NULL
foreach inst [$block getInsts] {
    if {[string match clock_delay* [$inst getName]]} {
        set stage $inst
        break
    }
}
if {$test_net ne "" && $reg_mux ne "" && $stage ne "NULL"} {
    # delay of one stage at each corner, from the stages placed above
    set stage_ps {}
    foreach corner $corners {
        dict set stage_ps $corner [expr {[lindex [clock_at_pin "[$stage getName]/Y" $corner] 1] \
            - [lindex [clock_at_pin "[$stage getName]/A" $corner] 1]}]
    }
    dict for {mux_name entry} $mux_inputs {
        lassign $entry pin_name clock
        if {$clock ne "core_clk"} {
            continue
        }
        set leads {}
        foreach corner $corners {
            dict set leads $corner [expr {[lindex [clock_at_pin $pin_name $corner] 1] \
                - [lindex [clock_at_pin [lindex $reg_mux 0] $corner] 1]}]
        }
        set best 0
        set best_error ""
        for {set count 0} {$count <= 20} {incr count} {
            set error_ps [tcl::mathfunc::max {*}[lmap corner $corners {
                expr {abs($count * [dict get $stage_ps $corner] - [dict get $leads $corner])}}]]
            if {$best_error eq "" || $error_ps < $best_error} {
                set best $count
                set best_error $error_ps
            }
        }
        set loads {}
        foreach iterm [[$block findInst $mux_name] getITerms] {
            if {[$iterm getNet] eq $test_net} {
                lappend loads $iterm
            }
        }
        for {set index 0} {$index < $best} {incr index} {
            set buffer [delay_stage $test_net $loads "test_clock_delay_${mux_name}_$index"]
            set loads [list [$buffer findITerm A]]
        }
        utl::info FLW 956 [format "%s: test clock delayed by %d stages against a lead of %.1f ps at SS and %.1f ps at FF" \
            $mux_name $best [dict get $leads slow] [dict get $leads fast]]
    }
    estimate_parasitics -placement
}

# ===========================================================================
# Port references
# ===========================================================================

# The port budgets count from the port registers' mean arrival, which the
# stages above have moved, so the SDC is read once more.
source $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# ===========================================================================
# Repair
# ===========================================================================

# Hold delay comes from buffers, which scale between SS and FF like the
# paths they sit on. The HB cells stay barred, as the platform has them: two
# HB4 cells on a sample input took 205 ps at SS for the 40 ps that FF
# needed.
repair_timing_helper -max_buffer_percent 60

# The repair stops short on port inputs whose hold and setup windows are
# narrow, so each remaining endpoint gets the largest delay cell ahead of
# its pin that still leaves the setup margin.
proc hold_cell {pin_name master_name index} {
    set block [ord::get_db_block]
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set net [$iterm getNet]
    set name "hold_fix$index"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set output_net [odb::dbNet_create $block "${name}_y"]
    $iterm disconnect
    $iterm connect $output_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output_net
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    return $buffer
}

set hold_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L}
set setup_margin_ps $::env(SETUP_SLACK_MARGIN)
set hold_margin_ps  $::env(HOLD_SLACK_MARGIN)
set added 0
for {set pass 0} {$pass < 6} {incr pass} {
    set ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max [expr {$hold_margin_ps * 1e-12}]]
    set pins [lsort -unique [lmap end $ends {get_full_name [get_property $end endpoint]}]]
    set fixed 0
    foreach pin_name $pins {
        set pin [get_pins $pin_name]
        set before [get_property $pin slack_min]
        foreach master_name $hold_cells {
            set buffer [hold_cell $pin_name $master_name $added]
            if {[get_property $pin slack_max] >= $setup_margin_ps && [get_property $pin slack_min] > $before} {
                incr added
                incr fixed
                break
            }
            undo_stage $buffer
        }
    }
    utl::info FLW 955 "hold pass $pass: [llength $pins] endpoints below the margin, $fixed delay cells added"
    if {!$fixed} {
        break
    }
}
detailed_placement
check_placement -verbose
