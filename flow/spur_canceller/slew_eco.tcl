# ---------------------------------------------------------------------------
# slew_eco.tcl : slew repair on the extracted, routed top
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/5_2_route.odb
remove_fillers
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# ===========================================================================
# Route of the resized drivers' nets
# ===========================================================================

# Round 1 lists the drivers that it resizes, and round 2 resizes them in the
# route that round 1 read and routes only their nets, ahead of its own
# check. The extraction below rewrites every wire of the block in its own
# order, and the detailed router stopped on such wires (240,867 violations,
# then a segmentation fault), so no session routes after it has extracted.
if {$::env(SLEW_ROUND) > 1} {
    source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
    global_route -start_incremental

    set resized {}
    set channel [open $::env(RESULTS_DIR)/5_2_slew.resize]
    foreach line [split [string trim [read $channel]] \n] {
        lassign $line name master
        set inst [$block findInst $name]
        $inst swapMaster [[ord::get_db] findMaster $master]
        lappend resized $inst
    }
    close $channel

    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Every other cell stayed in place, so only the nets on the resized
    # cells lose their wires. The router keeps all other wires and routes
    # these on their new guides.
    set changed {}
    foreach inst $resized {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && $net ni $changed} {
                lappend changed $net
            }
        }
    }
    foreach net $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_connect
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_slew_eco.rpt
    utl::info FLW 1136 "[llength $resized] drivers resized, [llength $changed] nets routed again"

    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5
    set drc_count [detailed_route_num_drvs]
    if {$drc_count > 0} {
        utl::error FLW 1138 "$drc_count routing violations left after the slew repair"
    }
    if {![design_is_routed]} {
        utl::error FLW 1139 "unrouted nets left after the slew repair"
    }
    check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
    write_db $::env(RESULTS_DIR)/5_2_route.odb
}

# ===========================================================================
# Extracted slew
# ===========================================================================

# The ECO before the last detailed route judged slew on placement
# estimates, and its new route changed coupling: one net read 182 ps on the
# first route and 324 ps on the last, against 320. The same extraction
# reads within 0.1 ps of sign-off's, so the check here keeps 3% in hand.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_slew.spef
read_spef $::env(RESULTS_DIR)/5_2_slew.spef

set ::clock_tree_built 1
source $::env(TOP_SDC)

# Pins over (1 - margin) of the cells' 320 ps limit, or over their own
# lower limit, as pin, slew and limit
set margin 0.03
set cell_slew_limit 320

proc slew_violations {margin} {
    set_max_transition [expr {$::cell_slew_limit * (1 - $margin)}] [current_design]
    set report $::env(RESULTS_DIR)/5_2_slew_check.txt
    sta::redirect_file_begin $report
    report_check_types -max_slew -violators
    sta::redirect_file_end
    set found {}
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit slew]} {
            lappend found [list $pin $slew $limit]
        } elseif {[string match *VIOLATED* $line]} {
            utl::error FLW 1137 "unread line of the slew report: $line"
        }
    }
    close $channel
    return $found
}

# The first round repairs, and the second reads its route once more and
# only reports.
set violations [slew_violations $margin]
utl::info FLW 1130 "round $::env(SLEW_ROUND): [llength $violations] pins above [expr {round((1 - $margin) * 100)}]% of their slew limit"
foreach violation [slew_violations 0] {
    utl::warn FLW 1135 [format "%s at %.1f ps against %.0f" {*}$violation]
}
if {![llength $violations] || $::env(SLEW_ROUND) > 1} {
    exit
}

# ===========================================================================
# Driver upsizing
# ===========================================================================

# Each driver takes the smallest stronger cell of its function and
# threshold that brings every load under the margin, on the same wires.
proc dont_use {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc stronger_masters {master} {
    if {![regexp {^([A-Za-z0-9]+?)x(\d+)(f?)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> function size fast suffix]} {
        return {}
    }
    set candidates {}
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            if {[regexp "^${function}x(\\d+)(f?)_${suffix}\$" [$other getName] -> other_size]
                && $other_size > $size && ![dont_use [$other getName]]} {
                lappend candidates [list [expr {[$other getWidth]}] $other]
            }
        }
    }
    return [lmap pair [lsort -integer -index 0 $candidates] {lindex $pair 1}]
}

proc nets_fit {nets margin} {
    foreach violation [slew_violations $margin] {
        if {[get_full_name [get_nets -of_objects [get_pins [lindex $violation 0]]]] in $nets} {
            return 0
        }
    }
    return 1
}

set resized {}
foreach violation $violations {
    lassign $violation pin_name slew limit
    set net [get_nets -of_objects [get_pins $pin_name]]
    set driver_pin [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver_pin eq ""} {
        utl::warn FLW 1131 "$pin_name: [format %.1f $slew] ps, driven by a port or a partition"
        continue
    }
    set inst [sta::sta_to_db_inst [$driver_pin instance]]
    if {$inst in $resized} {
        continue
    }
    set original [$inst getMaster]
    set fixed 0
    foreach master [stronger_masters $original] {
        $inst swapMaster $master
        set input_nets [get_nets -of_objects [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]]
        if {[nets_fit [lmap item [concat $net $input_nets] {get_full_name $item}] $margin]} {
            set fixed 1
            break
        }
    }
    if {!$fixed} {
        $inst swapMaster $original
        utl::warn FLW 1132 "$pin_name: [format %.1f $slew] ps, no stronger [$original getName] meets it"
        continue
    }
    lappend resized $inst
    utl::info FLW 1133 [format "%s: %.1f ps of %.0f, %s to %s" $pin_name $slew $limit \
        [$original getName] [[$inst getMaster] getName]]
}

# Round 2 takes the list
if {![llength $resized]} {
    exit
}
set channel [open $::env(RESULTS_DIR)/5_2_slew.resize w]
foreach inst $resized {
    puts $channel [list [$inst getName] [[$inst getMaster] getName]]
}
close $channel
