# ---------------------------------------------------------------------------
# clock_spread.tcl : partition clock pins against their flops' mean arrival
# ---------------------------------------------------------------------------

# Run with sta -exit, one corner (SS or FF) a session. The design is read
# three times: flat, as the top with the partition's Liberty view, and as
# the partition alone under each copy's pin slew.
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corner        [setting CLOCK_SPREAD_CORNER SS]
set top_netlist   [setting TOP_NETLIST build/spur_canceller/6_final.v]
set top_spef      [setting TOP_SPEF build/spur_canceller/6_final.spef]
set chain_netlist [setting CHAIN_NETLIST build/spur_chain/6_final.v]
set chain_views   [setting CHAIN_VIEW_DIR build/spur_chain]
set sdc_dir       [setting FLAT_SDC_DIR constraints]
set out           [setting CLOCK_SPREAD_OUT build/clock_spread]
set limit_ps      [setting CLOCK_SPREAD_LIMIT 17.0]

set views [dict create SS slow FF fast]
if {![dict exists $views $corner]} {
    error "CLOCK_SPREAD_CORNER is $corner, not SS or FF"
}
set view [dict get $views $corner]
set chain_spef      $chain_views/spur_chain_$view.spef
set chain_liberty   $chain_views/spur_chain_$view.lib
set chain_insertion $chain_views/spur_chain_$view.insertion

foreach file [list $top_netlist $top_spef $chain_netlist $chain_spef $chain_liberty $chain_insertion \
                  $sdc_dir/spur_canceller_func.sdc $sdc_dir/spur_chain_func.sdc] {
    if {![file readable $file] || [file size $file] == 0} {
        error "missing or empty: $file"
    }
}
set channel [open $chain_insertion]
set view_insertion [string trim [read $channel]]
close $channel
if {![string is double -strict $view_insertion]} {
    error "$chain_insertion holds no number"
}

file mkdir $out
set copies {u_chain0 u_chain1 u_chain2 u_chain3 u_chain4 u_chain5 u_chain6 u_chain7}

# ===========================================================================
# Libraries
# ===========================================================================

# timing groups from output ports, repeated in every kit Liberty
suppress_msg 1212

set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set copy_dir $out/liberty_$corner
file mkdir $copy_dir

foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz

    # The ICG's conditional falling arc is taken out as in the flat timing,
    # so that both scripts see the same lane clock gates.
    set seq asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set channel [open $lib_dir/$seq]
    set text [read $channel]
    close $channel
    if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text] == 0} {
        error "$seq: the ICG's conditional clock arc was not found"
    }
    set channel [open $copy_dir/$seq w]
    puts -nonewline $channel $text
    close $channel
    read_liberty $copy_dir/$seq
}
read_liberty $lib_dir/fakeregfile_32x46.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# ===========================================================================
# Measures
# ===========================================================================

proc ps {seconds} {
    sta::time_sta_ui $seconds
}

# Nominal core_clk arrival of a rising edge, midway between early and late
proc arrival_ps {pin} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times core_clk]} {
        error "no core_clk arrival at [get_full_name $pin]"
    }
    return [ps [lindex [dict get $times core_clk] 1]]
}

proc slew_ps {pin} {
    get_property $pin slew_max_rise
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc spread {values} {
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# Mean flop arrival by owner (the copy, or "" for the partition alone).
# The register files are left out, as in the partition's insertion view.
proc flop_means {} {
    set latencies [::clock_arrival::latencies]
    if {![dict exists $latencies core_clk]} {
        error "core_clk reaches no register"
    }
    set arrivals [dict create]
    dict for {pin corners} [dict get $latencies core_clk] {
        if {[string match fakeregfile* [[[$pin instance] cell] name]]} {
            continue
        }
        set owner ""
        regexp {^(u_chain\d+)/} [get_full_name $pin] -> owner
        dict lappend arrivals $owner [ps [lindex $corners 1]]
    }
    dict map {owner values} $arrivals {mean $values}
}

# Leaf inputs that the clock port feeds inside one partition
proc entry_pins {net_name prefix} {
    set found {}
    foreach pin [get_pins -quiet -of_objects [get_nets $net_name]] {
        if {[get_property $pin direction] eq "input" && [string match $prefix* [get_full_name $pin]]} {
            lappend found $pin
        }
    }
    if {![llength $found]} {
        error "$net_name feeds no leaf input under $prefix"
    }
    return $found
}

proc source_filtered {sdc skip} {
    set channel [open $sdc]
    set lines [split [read $channel] \n]
    close $channel
    set kept [lmap line $lines {
        if {[regexp $skip $line]} {
            continue
        }
        set line
    }]
    set copy $::out/[file tail $sdc]
    set channel [open $copy w]
    puts $channel [join $kept \n]
    close $channel
    uplevel #0 [list source $copy]
}

# ===========================================================================
# Flat read
# ===========================================================================

set flat_spef $out/flat_$corner.spef
set merge [file join [file dirname [info script]] merge_spef.py]
exec python3 $merge $top_spef $chain_spef spur_chain $flat_spef >@ stdout

read_verilog $chain_netlist
read_verilog $top_netlist
link_design spur_canceller
read_spef $flat_spef

set ::clock_tree_built 1
source $sdc_dir/spur_canceller_func.sdc
set_operating_conditions -analysis_type on_chip_variation
set_propagated_clock [all_clocks]

set flat_means [flop_means]
foreach copy $copies {
    if {![dict exists $flat_means $copy]} {
        error "no flop of $copy is clocked by core_clk in the flat read"
    }
    set pins [entry_pins $copy/core_clk $copy/]
    dict set flat $copy flop [dict get $flat_means $copy]
    dict set flat $copy entry_slew [mean [lmap pin $pins {slew_ps $pin}]]
}

# ===========================================================================
# Top with the partition's Liberty view
# ===========================================================================

# A cell name already linked as a module keeps that meaning, so the view
# is read under a name of its own and the copies are pointed at it.
set channel [open $chain_liberty]
set text [read $channel]
close $channel
if {[regsub {cell \("spur_chain"\)} $text {cell ("spur_chain_view")} text] != 1} {
    error "$chain_liberty: no cell spur_chain"
}
set view_liberty $out/spur_chain_view_$corner.lib
set channel [open $view_liberty w]
puts -nonewline $channel $text
close $channel
read_liberty $view_liberty

set channel [open $top_netlist]
set text [read $channel]
close $channel
if {[regsub -all -line {^(\s*)spur_chain(\s+u_chain\d+)} $text {\1spur_chain_view\2} text] != [llength $copies]} {
    error "$top_netlist: expected [llength $copies] instances of spur_chain"
}
set view_netlist $out/spur_canceller_view_$corner.v
set channel [open $view_netlist w]
puts -nonewline $channel $text
close $channel
read_verilog $view_netlist
link_design spur_canceller
if {[get_property [get_cells u_chain0] ref_name] ne "spur_chain_view"} {
    error "u_chain0 did not link to the Liberty view"
}
read_spef $top_spef

# The flat read already set the port delays, whose reference pins the
# sign-off SDC library refuses to set twice in one session. The clock pins
# need only the clocks.
source_filtered $sdc_dir/spur_canceller_func.sdc {^\s*set_(input|output)_delay}
set_operating_conditions -analysis_type on_chip_variation
set_propagated_clock [all_clocks]

foreach copy $copies {
    set pin [get_pins $copy/core_clk]
    dict set top $copy pin [arrival_ps $pin]
    dict set top $copy slew [slew_ps $pin]
}

# ===========================================================================
# Partition alone under each pin slew
# ===========================================================================

# The constraints are those of the insertion view: functional, without the
# port drivers and the case analysis, with zero source latency.
read_verilog $chain_netlist
link_design spur_chain
read_spef $chain_spef
source_filtered $sdc_dir/spur_chain_func.sdc {^\s*(set_driving_cell|set_case_analysis)}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set clock_port [get_ports core_clk]
set alone_pins [entry_pins core_clk ""]
set_input_transition 0 $clock_port
set ideal_insertion [dict get [flop_means] ""]
foreach copy $copies {
    set_input_transition [dict get $top $copy slew] $clock_port
    dict set alone $copy insertion [dict get [flop_means] ""]
    dict set alone $copy entry_slew [mean [lmap pin $alone_pins {slew_ps $pin}]]
}

# ===========================================================================
# Report
# ===========================================================================
# pin        core_clk pin arrival, top with the Liberty view
# slew       rising slew at that pin
# flops      mean flop arrival, flat read
# own        flops - pin, the copy's own insertion read flat
# view       the partition's insertion view
# at slew    partition alone, the copy's pin slew at its port
# boundary   own - at slew

set report [open $out/clock_spread_$corner.rpt w]
proc line {text} {
    puts $text
    puts $::report $text
}

line "Clock spread of spur_canceller, corner $corner (ps)"
line ""
line [format "%-16s %s" "top netlist" $top_netlist]
line [format "%-16s %s" "top SPEF" $top_spef]
line [format "%-16s %s" "chain netlist" $chain_netlist]
line [format "%-16s %s" "chain views" $chain_views]
line ""
line [format "%-9s %7s %6s %7s %6s %6s %7s %8s" copy pin slew flops own view "at slew" boundary]

set columns {pin slew flops own at_slew boundary}
foreach copy $copies {
    set pin [dict get $top $copy pin]
    set flop [dict get $flat $copy flop]
    set own [expr {$flop - $pin}]
    set at_slew [dict get $alone $copy insertion]
    set row [dict create pin $pin slew [dict get $top $copy slew] flops $flop own $own \
        at_slew $at_slew boundary [expr {$own - $at_slew}]]
    foreach column $columns {
        dict lappend table $column [dict get $row $column]
    }
    line [format "%-9s %7.1f %6.1f %7.1f %6.1f %6.1f %7.1f %8.1f" $copy $pin [dict get $row slew] \
        $flop $own $view_insertion $at_slew [dict get $row boundary]]
}
foreach {label function} {spread spread mean mean} {
    lassign [lmap column $columns {$function [dict get $table $column]}] pin slew flop own at_slew boundary
    line [format "%-9s %7.1f %6.1f %7.1f %6.1f %6s %7.1f %8.1f" $label $pin $slew $flop $own "" $at_slew $boundary]
}

line ""
line [format "%-44s %7.1f" "insertion alone at zero slew" $ideal_insertion]
line [format "%-44s %7.2f" "insertion view" $view_insertion]
line [format "%-44s %7.1f" "flow's target, mean pin + insertion view" \
    [expr {[mean [dict get $table pin]] + $view_insertion}]]

# The entry slew is read at the leaf inputs behind core_clk, flat and alone.
line ""
line [format "%-9s %11s %11s" copy "entry flat" "entry alone"]
foreach copy $copies {
    line [format "%-9s %11.1f %11.1f" $copy [dict get $flat $copy entry_slew] [dict get $alone $copy entry_slew]]
}

set flop_spread [spread [dict get $table flops]]
if {$flop_spread > $limit_ps} {
    line [format "CLOCK SPREAD FAIL: flop means %.1f ps apart, limit %.1f ps" $flop_spread $limit_ps]
    close $report
    exit 1
}
line [format "CLOCK SPREAD PASS: flop means %.1f ps apart, limit %.1f ps" $flop_spread $limit_ps]
close $report
