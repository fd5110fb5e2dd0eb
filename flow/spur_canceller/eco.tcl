# ---------------------------------------------------------------------------
# eco.tcl : hold, slew and clock pin repair on the routed top
# ---------------------------------------------------------------------------

# Two passes on the extracted layout, one for each mode, since sign-off
# times each mode alone. The functional pass runs first on the routed
# database, sets the clock trees and hands its edits to the shift pass,
# which ends with a new global route for the flow's detailed route.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode $::env(ECO_MODE)
set sources [dict create func 5_route_first.odb shift 5_4_eco_func.odb]
read_db $::env(RESULTS_DIR)/[dict get $sources $mode]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set eco_slew_margin 40
set eco_max_wire 60
remove_fillers

# ===========================================================================
# Extracted timing
# ===========================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_$mode.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_$mode.spef

set ::clock_tree_built 1
source [dict get [dict create shift $::env(TOP_SHIFT_SDC) func $::env(TOP_SDC)] $mode]
report_worst_slack -min
report_worst_slack -max

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# ===========================================================================
# Buffer removal and restore
# ===========================================================================

proc unbuffer {inst} {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    set saved [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient] \
        $input_net [$output_net getName] $loads]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    return $saved
}

proc rebuffer {saved} {
    lassign $saved name master location orient input_net output_name loads
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set output_net [odb::dbNet_create $block $output_name]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output_net
    }
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
}

# Hold buffers on a path: single-load buffers that hold repair placed
proc hold_buffers {path_end} {
    set found {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![regexp {^hold} [$inst getName]] || [[$inst getMaster] getName] ni $::hold_masters} {
            continue
        }
        if {[llength [[[$inst findITerm Y] getNet] getITerms]] != 2} {
            continue
        }
        if {$inst ni $found} {
            lappend found $inst
        }
    }
    return $found
}

set hold_masters {}
foreach cell [get_lib_cells {*/HB* */BUFx2_* */BUFx3_* */BUFx4_*}] {
    lappend hold_masters [get_name $cell]
}

if {$mode eq "func"} {
    # =======================================================================
    # Register trees against the partitions' flops
    # =======================================================================

    # The delay stages ahead of each register subtree were set on placement
    # parasitics. Routed, the flat timing of the top found the partitions'
    # flops up to 53 ps ahead of the top's core registers and the reg_clk
    # registers 62 ps behind them at SS. Each chain of stages is therefore
    # lengthened or shortened on the extracted layout until the worse
    # corner's error stops falling.
    proc arrival_ps {pin corner} {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        dict for {clock corners} $times {
            if {[dict exists $corners $corner]} {
                return [expr {[dict get $corners $corner] * 1e12}]
            }
        }
        return ""
    }

    proc mean_ps {pins corner} {
        sta::worst_slack_cmd max
        set values {}
        foreach pin $pins {
            set value [arrival_ps $pin $corner]
            if {$value ne ""} {
                lappend values $value
            }
        }
        return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }

    proc insertion_ps {corner} {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            if {[string match spur_chain_* [file tail $lib]]} {
                set channel [open [file rootname $lib].insertion]
                set value [string trim [read $channel]]
                close $channel
                return $value
            }
        }
        utl::error FLW 968 "no spur_chain view for $corner"
    }

    set corners {slow fast}
    set partition_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend partition_pins [sta::find_pin "[$inst getName]/core_clk"]
        }
    }
    set targets [dict create]
    foreach corner $corners {
        dict set targets $corner [expr {[mean_ps $partition_pins $corner] + [insertion_ps $corner]}]
    }

    # registers behind each chain of stages, by the chain's index
    set stage_chains [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^(SDFH|DLL)} [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
            set driver [[$net getFirstOutput] getInst]
            if {[regexp {^clock_delay(\d+)_\d+$} [$driver getName] -> index]} {
                dict lappend stage_chains $index [sta::find_pin "[$inst getName]/CLK"]
                break
            }
            if {![regexp {^(BUF|INV|CKINV|CLKBUF)} [[$driver getMaster] getName]]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
    }

    # The stages are BUFx4 in LVT. SLVT and RVT twins scale less and more
    # from FF to SS, so swapping a stage's threshold moves the two corners
    # apart, where adding or removing one moves both.
    set stage_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
    set twins [dict create]
    foreach suffix {SL R} {
        dict set twins $suffix [[ord::get_db] findMaster [regsub {_L$} $::env(CLOCK_DELAY_CELL) "_$suffix"]]
    }

    proc chain_error {pins targets} {
        set errors {}
        foreach corner {slow fast} {
            lappend errors [expr {[mean_ps $pins $corner] - [dict get $targets $corner]}]
        }
        return $errors
    }

    proc worst_of {errors} {
        tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]
    }

    # A stage is added or removed at the tail of its chain, next to the
    # registers. Edited at the head, the tap's long drop down the channel
    # lost its extracted parasitics, and every trial read 30 ps early.
    proc add_stage {tail name} {
        set block [ord::get_db_block]
        set output_net [[$tail findITerm Y] getNet]
        set buffer [odb::dbInst_create $block $::stage_master $name]
        set new_net [odb::dbNet_create $block "${name}_y"]
        $new_net setSigType CLOCK
        foreach iterm [$output_net getITerms] {
            if {[$iterm getInst] ne $tail && [$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $new_net
            }
        }
        [$buffer findITerm A] connect $output_net
        [$buffer findITerm Y] connect $new_net
        $buffer setLocation {*}[$tail getLocation]
        $buffer setPlacementStatus PLACED
        return $buffer
    }

    # Stage nearest the registers: the one that drives no other stage
    proc chain_tail {stages} {
        foreach stage $stages {
            set drives_stage 0
            foreach iterm [[[$stage findITerm Y] getNet] getITerms] {
                if {[$iterm getInst] ne $stage && [$iterm getInst] in $stages} {
                    set drives_stage 1
                }
            }
            if {!$drives_stage} {
                return $stage
            }
        }
        utl::error FLW 971 "no tail in the chain [lmap stage $stages {$stage getName}]"
    }

    # Moves: add a stage at the tail, remove the tail stage, or swap an LVT
    # stage to one of its twins. Each is tried and undone, and the best one
    # is kept while the worse corner's error falls.
    dict for {index pins} $stage_chains {
        set stages {}
        foreach inst [$block getInsts] {
            if {[regexp "^clock_delay${index}_(\\d+)\$" [$inst getName] -> position]} {
                lappend stages [list $position $inst]
            }
        }
        set next [expr {[tcl::mathfunc::max {*}[lmap pair $stages {lindex $pair 0}]] + 1}]
        set stages [lmap pair [lsort -integer -index 0 $stages] {lindex $pair 1}]
        set start [chain_error $pins $targets]
        set errors $start
        set moves {}
        for {set round 0} {$round < 16} {incr round} {
            set best ""
            set best_error [worst_of $errors]
            set trials {add}
            if {[llength $stages] > 1} {
                lappend trials remove
            }
            set lvt ""
            foreach stage [lreverse $stages] {
                if {[$stage getMaster] eq $stage_master} {
                    set lvt $stage
                    break
                }
            }
            if {$lvt ne ""} {
                lappend trials SL R
            }
            foreach trial $trials {
                switch $trial {
                    add {
                        set buffer [add_stage [chain_tail $stages] "clock_delay${index}_$next"]
                        set trial_errors [chain_error $pins $targets]
                        unbuffer $buffer
                    }
                    remove {
                        set tail [chain_tail $stages]
                        set position [lsearch -exact $stages $tail]
                        set saved [unbuffer $tail]
                        set trial_errors [chain_error $pins $targets]
                        rebuffer $saved
                        set stages [lreplace $stages $position $position [[ord::get_db_block] findInst [lindex $saved 0]]]
                    }
                    default {
                        $lvt swapMaster [dict get $twins $trial]
                        set trial_errors [chain_error $pins $targets]
                        $lvt swapMaster $stage_master
                    }
                }
                if {[worst_of $trial_errors] < $best_error - 0.5} {
                    set best $trial
                    set best_error [worst_of $trial_errors]
                }
            }
            if {$best eq ""} {
                break
            }
            switch $best {
                add {
                    lappend stages [add_stage [chain_tail $stages] "clock_delay${index}_$next"]
                    incr next
                }
                remove {
                    set tail [chain_tail $stages]
                    unbuffer $tail
                    set stages [lsearch -all -inline -not -exact $stages $tail]
                }
                default {
                    $lvt swapMaster [dict get $twins $best]
                }
            }
            lappend moves $best
            set errors [chain_error $pins $targets]
        }
        utl::info FLW 969 [format "clock_delay%d: %d registers, from %+.1f and %+.1f to %+.1f and %+.1f ps against the partitions' flops at SS and FF (%s)" \
            $index [llength $pins] {*}$start {*}$errors [expr {[llength $moves] ? [join $moves ,] : "no change"}]]
    }
    foreach corner $corners {
        utl::info FLW 970 [format "%s: partition flops at %.1f ps" $corner [dict get $targets $corner]]
    }

    # =======================================================================
    # Clock pins far from their driver
    # =======================================================================

    # A register whose clock pin passes 60 ps of slew at SS moves to the
    # nearest leaf net of its own tree. The tree builder left a lockup latch
    # and a port register 130 um from their leaf driver, at 80 ps of slew at
    # TT against 60. A buffer of their own fixed the slew but put a port
    # register 94 ps after the mean.
    proc clock_root {net} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|CLKBUF|CKINV)} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return $net
        }
        return [clock_root [$input getNet]]
    }

    set leaves {}
    set far_sinks {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set registers 0
        set others 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set sink [$iterm getInst]
            if {![regexp {^(SDFH|DLL)} [[$sink getMaster] getName]]} {
                incr others
                continue
            }
            incr registers
            set pin [sta::find_pin "[$sink getName]/[[$iterm getMTerm] getName]"]
            if {[get_property $pin slew_max] > 60} {
                lappend far_sinks $iterm
            }
        }
        if {$registers && !$others} {
            lassign [[[$net getFirstOutput] getInst] getLocation] x y
            lappend leaves [list $net [clock_root $net] $x $y]
        }
    }
    set moved 0
    set weak_drivers {}
    foreach iterm $far_sinks {
        set net [$iterm getNet]
        set root [clock_root $net]
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        set best ""
        foreach leaf $leaves {
            lassign $leaf leaf_net leaf_root x y
            if {$leaf_root ne $root || $leaf_net eq $net} {
                continue
            }
            set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $leaf_net $distance]
            }
        }
        lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
        set current [expr {abs($driver_x - $sink_x) + abs($driver_y - $sink_y)}]
        if {$best eq "" || ([lindex $best 1] > 25 * $dbu && [lindex $best 1] > $current / 2)} {
            utl::warn FLW 966 "[[$iterm getInst] getName] has no leaf of [$root getName] within 25 um or half its distance"
            set driver [[$net getFirstOutput] getInst]
            if {$driver ni $weak_drivers} {
                lappend weak_drivers $driver
            }
            continue
        }
        $iterm disconnect
        $iterm connect [lindex $best 0]
        incr moved
        utl::info FLW 962 "[[$iterm getInst] getName] moved from [$net getName] to [[lindex $best 0] getName]"
    }
    utl::info FLW 967 "[llength $far_sinks] clock pins over 60 ps at SS, $moved moved"

    # A drop buffer drives its partition's sample registers with no leaf
    # beside it, and BUFx16f left six of them at 60.6 ps of slew at TT
    # against 60. The driver of a far pin that found no nearer leaf takes
    # the strongest buffer, which moves its registers by a few ps.
    set strongest [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
    foreach driver $weak_drivers {
        set master [[$driver getMaster] getName]
        if {[regexp {^BUF} $master] && $master ne [$strongest getName]} {
            # The tree step placed it FIRM, where the wider cell can overlap a
            # neighbour, so it is legalised with the new cells.
            $driver swapMaster $strongest
            $driver setPlacementStatus PLACED
            utl::info FLW 973 "[$driver getName]: $master to [$strongest getName] for its far clock pins"
        }
    }

    # A clock buffer whose loads all moved away is left with a net of its
    # own, on whose pin the router stops (DRT-0222), so it goes, and so does
    # any buffer that then drives nothing in turn. The tree's dummy loads
    # have no output net and stay.
    set dead 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                continue
            }
            set output [lsearch -inline -not [lmap iterm [$inst getITerms] {
                expr {[$iterm isOutputSignal] ? $iterm : ""}}] ""]
            if {$output eq ""} {
                continue
            }
            set net [$output getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                continue
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr dead
            set found 1
        }
    }
    utl::info FLW 972 "$dead buffers without loads removed"

    # The port budgets count from the port registers' mean arrival, which
    # the moves above changed, so the SDC is read once more.
    source $::env(TOP_SDC)

    # =======================================================================
    # Hold cells that cost setup
    # =======================================================================

    # The flow repairs hold with both corners in one session and placement
    # or global-route parasitics. On the sample inputs that left up to 47 ps
    # of hold slack at FF and a setup miss at SS. Hold cells come off a path
    # below the setup margin while its hold slack stays above the margin.
    set margin_ps 20
    set removed 0
    set candidates {}
    set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $margin_ps]
    foreach path_end $ends {
        set names [lmap inst [hold_buffers $path_end] {$inst getName}]
        if {[llength $names]} {
            lappend candidates [list [get_full_name [get_property $path_end endpoint]] $names]
        }
    }
    foreach candidate $candidates {
        lassign $candidate endpoint_name names
        foreach name $names {
            set pin [sta::find_pin $endpoint_name]
            if {[get_property $pin slack_max] >= $margin_ps} {
                break
            }
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            set saved [unbuffer $inst]
            if {[get_property $pin slack_min] < $margin_ps} {
                rebuffer $saved
            } else {
                incr removed
            }
        }
    }
    utl::info FLW 963 "[llength $ends] endpoints below $margin_ps ps of setup, $removed hold cells removed"
    report_worst_slack -max

    # =======================================================================
    # Slew and capacitance
    # =======================================================================

    # Nets that this pass created have no extracted parasitics, and on wire
    # load models repair_design saw a 77 um net as 18 ps of slew that read
    # 419 ps once routed. The repair therefore runs on placement estimates
    # of every net, and the extracted ones are read back for hold. Routed,
    # the slew of pins over 200 ps read a median 1.24 to 1.34 times the
    # placement estimate and 1.8 at the 99th percentile, so the margin is
    # 40%, and the slew stage after the last route catches the rest. The
    # pins that still failed after a new route were on nets of 110 um from
    # a partition's cfg_rsp_rdata pin to the read multiplexer, at twice
    # their estimate, so no net is left longer than 60 um.
    estimate_parasitics -placement
    repair_design -slew_margin $::eco_slew_margin -cap_margin 20 -max_wire_length $::eco_max_wire
    read_spef $::env(RESULTS_DIR)/5_4_eco_$mode.spef
}

# ===========================================================================
# Hold
# ===========================================================================

# Shift paths have a 10 ns cycle, so their hold delay may come from the HB
# cells. Functional hold takes buffers, which scale like the path.
if {$mode eq "shift"} {
    unset_dont_use [get_lib_cells */HB*]
}
repair_timing -hold -hold_margin 15 -verbose
report_worst_slack -min
report_worst_slack -max
set_dont_use [get_lib_cells */HB*]

# Hold buffers of the shift pass drive nets that the functional pass's
# repair never saw.
if {$mode eq "shift"} {
    estimate_parasitics -placement
    repair_design -slew_margin $::eco_slew_margin -cap_margin 20 -max_wire_length $::eco_max_wire
}

# ===========================================================================
# Placement of the new cells
# ===========================================================================

# Cells that were placed before stay where they are, unless repair
# resized them.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
utl::info FLW 964 "$mode pass: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added"

# ===========================================================================
# Wires
# ===========================================================================

# A net whose pins changed has already lost its wire, so the shift pass
# reads it unrouted rather than on a stale route.
if {$mode eq "func"} {
    write_db $::env(RESULTS_DIR)/5_4_eco_func.odb
    exit
}

# Every signal wire goes and the flow's detailed route runs again from a
# fresh global route. Routing the changed nets alone, after an incremental
# global route, stopped on pins that their guides missed (DRT "pin not
# visited"), on untouched clock nets too.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_worst_slack -min
report_worst_slack -max

write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
