# ---------------------------------------------------------------------------
# flat_timing.tcl : one mode and corner of flat hierarchy timing
# ---------------------------------------------------------------------------

set mode    $env(FLAT_MODE)
set corner  $env(FLAT_CORNER)
set sdc_dir $env(FLAT_SDC_DIR)
set copies {u_chain0 u_chain1 u_chain2 u_chain3 u_chain4 u_chain5 u_chain6 u_chain7}

# ===========================================================================
# Libraries
# ===========================================================================

# timing groups from output ports, repeated in every kit Liberty
suppress_msg 1212

set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set copy_dir [file dirname $env(FLAT_REPORT)]/liberty_${mode}_$corner
file mkdir $copy_dir

foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz

    # The ICG's falling-only clock arc carries a condition that disables its
    # default arc, so a gate held open by scan_en passes no rising edge and
    # leaves its registers untimed in shift. Read a run-time copy without it.
    set seq asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set channel [open $lib_dir/$seq]
    set text [read $channel]
    close $channel
    set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$mended == 0} {
        error "$seq: the ICG's conditional clock arc was not found"
    }
    set channel [open $copy_dir/$seq w]
    puts -nonewline $channel $text
    close $channel
    read_liberty $copy_dir/$seq
}

# The register files have a typical view only, read at both corners.
read_liberty $lib_dir/fakeregfile_32x46.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# ===========================================================================
# Netlists
# ===========================================================================

read_verilog $env(CHAIN_NETLIST)
read_verilog $env(TOP_NETLIST)
link_design spur_canceller

foreach copy $copies {
    set cells [get_cells -quiet $copy/*]
    if {![llength $cells]} {
        error "$copy holds no cells, so the partition netlist did not link under it"
    }
}

# ===========================================================================
# Parasitics
# ===========================================================================

# One SPEF of the whole block, in which each net that crosses a partition's
# edge is joined from its two halves (scripts/merge_spef.py).
read_spef $env(FLAT_SPEF)

# ===========================================================================
# Constraints
# ===========================================================================

# Port budgets count from the top's own registers, as in the top's own
# run. Counted flat, the partitions' 17,500 flops moved the reference by up
# to 80 ps, which failed port paths that the top's budgets pass.
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
    lmap object [::sta::all_registers_flat {*}$args] {
        if {[string match u_chain* [get_full_name $object]]} {
            continue
        }
        set object
    }
}
set ::clock_tree_built 1
source $sdc_dir/spur_canceller_$mode.sdc
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers

# Take the register files' derate from the partition's constraints, so that
# both levels derate them by the same figures.
set partition_sdc $sdc_dir/spur_chain_$mode.sdc
set channel [open $partition_sdc]
set derate_lines [lsearch -all -inline -glob [split [read $channel] \n] *sram_cells*]
close $channel
if {[llength $derate_lines] != 3} {
    error "$partition_sdc: expected 3 lines on sram_cells, found [llength $derate_lines]"
}
foreach line $derate_lines {
    uplevel #0 $line
}
foreach copy $copies {
    set srams [get_cells -quiet -filter "ref_name =~ fakeregfile_*" $copy/*]
    if {![llength $sram_cells] || ![llength $srams]} {
        error "the register file derate reaches no register file in $copy"
    }
}

set_operating_conditions -analysis_type on_chip_variation
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again, because a net's reduced model is kept from the
# first arrival that at_mean_arrival asked for and misses the SDC's loads.
read_spef $env(FLAT_SPEF)

# ===========================================================================
# Figures
# ===========================================================================

set report [open $env(FLAT_REPORT) w]

proc figure {name value} {
    puts $::report [format "%-28s %s" $name $value]
}

proc ps {time} {
    format %.1f [sta::time_sta_ui $time]
}

# Worst slack of the paths that find_timing_paths selects, or "none". The
# path's ends are kept for the path section.
set worst_ends {}
proc worst {label args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return none
    }
    set end [lindex $ends 0]
    set slack [format %.1f [sta::time_sta_ui [$end slack]]]
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    lappend ::worst_ends [format "%-22s %8s  %s -> %s" $label $slack $from $to]
    return $slack
}

puts $report "Flat timing of spur_canceller, mode $mode, corner $corner"
puts $report ""
figure top_netlist   $env(TOP_NETLIST)
figure top_spef      $env(TOP_SPEF)
figure chain_netlist $env(CHAIN_NETLIST)
figure chain_spef    $env(CHAIN_SPEF)
figure flat_spef     $env(FLAT_SPEF)
puts $report ""

# whole design
foreach {side check} {max setup min hold} {
    figure ${check}_worst_ps      [format %.1f [worst_slack -$side]]
    figure ${check}_tns_ps        [format %.1f [total_negative_slack -$side]]
    figure ${check}_violations    [sta::endpoint_violation_count $side]
}

# paths that start or end inside a partition
set partition_cells [get_cells u_chain*/*]
foreach {side check} {max setup min hold} {
    figure ${check}_into_partition_ps \
        [worst "$check into" -path_delay $side -to $partition_cells]
    figure ${check}_from_partition_ps \
        [worst "$check from" -path_delay $side -from $partition_cells]
    figure ${check}_inside_partition_ps \
        [worst "$check inside" -path_delay $side -from $partition_cells -to $partition_cells]
}

# unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_text [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $unconstrained_text -> unconstrained
figure unconstrained_endpoints $unconstrained

# ===========================================================================
# Parasitic annotation
# ===========================================================================
# With the halves of every boundary net joined, an unannotated load or an
# unannotated driver that has loads fails, within a level or across one.

proc level {name} {
    if {[regexp {^(u_chain\d+)/} $name -> copy]} {
        return $copy
    }
    return top
}

proc load_count {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set port [get_ports -quiet $name]
        if {![llength $port]} {
            return -1
        }
        set pin [sta::get_port_pin_error pin $port]
    }
    set loads 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                incr loads
            }
        }
        $edges finish
    }
    return $loads
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {[regexp -all {Found \d+} $text] != 2} {
    error "cannot read report_parasitic_annotation"
}

set section ""
set driver ""
set unannotated_loaded {}
set unannotated_unloaded 0
set partial {}
foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
        set section unannotated
        continue
    }
    if {[regexp {^Found \d+ partially} $line]} {
        set section partial
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    if {$section eq "unannotated"} {
        if {[load_count $name] == 0} {
            incr unannotated_unloaded
        } else {
            lappend unannotated_loaded $name
        }
    } elseif {$section eq "partial" && [regexp {^ \S} $line]} {
        set driver $name
        dict set partial $driver {}
    } elseif {$section eq "partial"} {
        dict lappend partial $driver $name
    }
}

# boundary nets against nets that lost loads within one level
set boundary_drivers 0
set within_level {}
dict for {driver loads} $partial {
    set crossing 0
    foreach load $loads {
        if {[level $load] eq [level $driver]} {
            lappend within_level "$driver -> $load"
        } else {
            set crossing 1
        }
    }
    incr boundary_drivers $crossing
}

figure unannotated_loaded_drivers   [llength $unannotated_loaded]
figure unannotated_unloaded_drivers $unannotated_unloaded
figure boundary_partial_drivers     $boundary_drivers
figure partial_within_level         [llength $within_level]
set annotation [expr {[llength $unannotated_loaded] || [llength $within_level] || $boundary_drivers ? "fail" : "pass"}]
figure annotation $annotation

puts $report ""
foreach name [lrange $unannotated_loaded 0 19] {
    puts $report "unannotated driver with loads: $name"
}
foreach entry [lrange $within_level 0 19] {
    puts $report "unannotated load within one level: $entry"
}

# ===========================================================================
# Clock arrival by register set
# ===========================================================================
# The partitions' flops, the top's core registers and the reg_clk registers
# must be clocked within 30 ps of each other in the functional mode, so the
# means of the sets are held to that. Each set's spread is its skew.

set balance_limit_ps 30.0
set arrivals [dict create]
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
        set name [get_full_name $pin]
        set cell [[[$pin instance] cell] name]
        set set_name [expr {[string match fakeregfile* $cell] ? "sram" : "flops"}]
        set owner [level $name]
        if {$owner eq "top"} {
            set set_name registers
        }
        dict lappend arrivals "$clock $owner $set_name" [sta::time_sta_ui [lindex $corners 1]]
    }
}

puts $report ""
puts $report [format "%-30s %7s %9s %9s %9s %9s" "clock, level, set" count "min ps" "mean ps" "max ps" "skew ps"]
set means [dict create]
foreach key [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $key]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    dict set means $key $mean
    puts $report [format "%-30s %7d %9.1f %9.1f %9.1f %9.1f" $key [llength $values] $low $mean $high [expr {$high - $low}]]
}

set balance pass
if {$mode eq "func"} {
    if {![dict exists $means "core_clk top registers"] || ![dict exists $means "reg_clk top registers"]} {
        error "no core_clk or reg_clk registers at the top"
    }
    set reference [dict get $means "core_clk top registers"]
    set worst 0.0
    foreach key [dict keys $means] {
        lassign $key clock owner set_name
        if {$set_name eq "sram"} {
            continue
        }
        set offset [expr {[dict get $means $key] - $reference}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
        if {abs($offset) > $balance_limit_ps} {
            set balance fail
            puts $report [format "clock balance: %s at %+.1f ps from the top's core registers" $key $offset]
        }
    }
    figure clock_balance_worst_ps [format %.1f $worst]
}
figure clock_balance $balance

# ===========================================================================
# Port budget reference
# ===========================================================================
# The mean of every register and that of the top's own are both listed,
# with the reference that the port budgets took from the top's own.

puts $report ""
set latencies [::clock_arrival::latencies]
foreach clock [lsort [dict keys $latencies]] {
    set all {}
    set own {}
    dict for {pin corners} [dict get $latencies $clock] {
        set time [lindex $corners 1]
        lappend all $time
        if {[level [get_full_name $pin]] eq "top"} {
            lappend own $time
        }
    }
    set mean_all [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    figure ${clock}_registers [llength $all]
    figure ${clock}_top_registers [llength $own]
    figure ${clock}_mean_ps [ps $mean_all]
    if {[llength $own]} {
        set mean_own [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
        figure ${clock}_top_mean_ps [ps $mean_own]
    }
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    set arrival [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($key) vertices] 0] rise 1]
    figure ${clock}_reference "$pin [ps [lindex [dict get $arrival $clock] 1]]"
}

# ===========================================================================
# Slew
# ===========================================================================
# The partition views carry no wire inside the partition, so a slow input
# pin shows only here, at the first cells behind it.

sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_text [sta::redirect_string_end]
set slew_violators {}
foreach line [split $slew_text \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
        lappend slew_violators [list $pin $limit $slew $slack]
    } elseif {[string match *VIOLATED* $line]} {
        error "unread line of the slew report: $line"
    }
}
puts $report ""
figure slew_violations [llength $slew_violators]
if {[llength $slew_violators]} {
    figure slew_worst "[lindex $slew_violators 0 0] [lindex $slew_violators 0 2] ps against [lindex $slew_violators 0 1]"
}

# ===========================================================================
# Paths
# ===========================================================================

proc section {title} {
    puts $::report ""
    puts $::report [string repeat = 77]
    puts $::report $title
    puts $::report [string repeat = 77]
}

proc paths {args} {
    sta::redirect_string_begin
    report_checks {*}$args -format full_clock_expanded -fields {slew cap fanout} -digits 1
    puts $::report [sta::redirect_string_end]
}

section "Worst setup paths"
paths -path_delay max -group_path_count 5 -sort_by_slack

section "Worst hold paths"
paths -path_delay min -group_path_count 5 -sort_by_slack

section "Worst paths that start or end inside a partition"
puts $report [join $worst_ends \n]
puts $report ""
paths -path_delay max -from $partition_cells -to $partition_cells
paths -path_delay min -from $partition_cells -to $partition_cells

section "Slew over the limit"
puts $report [join [lmap violator [lrange $slew_violators 0 100] {format "%-50s %8s %8s %8s" {*}$violator}] \n]

section "Unconstrained endpoints"
puts $report [join [lrange [split [string trim $unconstrained_text] \n] 0 100] \n]

puts $report ""
puts $report "flat timing complete"
close $report
