# ---------------------------------------------------------------------------
# clock_skew.tcl : reg_clk to core_clk skew that the top tolerates
# ---------------------------------------------------------------------------

# SKEW_LIBS, SKEW_ODB, SKEW_SPEF and SKEW_SDC give one corner of a signed-off
# top, SKEW_CORNER names it and SKEW_REPORT gets one line a crossing and
# check. Slack includes the constraints' uncertainty and derates.
foreach lib $::env(SKEW_LIBS) {
    read_liberty $lib
}
read_db $::env(SKEW_ODB)
read_spef $::env(SKEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]

set corner $::env(SKEW_CORNER)
set out [open $::env(SKEW_REPORT) w]
foreach {from to} {reg_clk core_clk core_clk reg_clk} {
    foreach check {max min} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
            -path_delay $check -group_path_count 1]
        if {$paths eq ""} {
            puts stderr "clock_skew: no $check path from $from to $to"
            exit 1
        }
        set path [lindex $paths 0]
        puts $out [format "%-3s %-9s %-9s %-5s %9.1f %s" $corner $from $to \
            [expr {$check eq "max" ? "setup" : "hold"}] [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}
close $out
