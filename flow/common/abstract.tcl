# ---------------------------------------------------------------------------
# abstract.tcl : LEF, netlist, Liberty and SPEF of a routed block
# ---------------------------------------------------------------------------

# One view a session, named by ABSTRACT_VIEW (lef, slow, typ or fast).
# With several corners loaded, write_timing_model gives every view the slow
# corner's clock to output, which would hide hold misses at the top.
set view $::env(ABSTRACT_VIEW)
set results $::env(RESULTS_DIR)
set design $::env(DESIGN_NAME)

# ===========================================================================
# LEF and netlist
# ===========================================================================

if {$view eq "lef"} {
    read_db $results/6_final.odb
    write_abstract_lef -bloat_occupied_layers $results/$design.lef
    source $::env(SCRIPTS_DIR)/util.tcl
    write_verilog -remove_cells [find_physical_only_masters] $results/$design.v
    exit
}

# ===========================================================================
# Timing view of one corner
# ===========================================================================

set corner_libs [dict create slow SLOW_LIB_FILES typ TYP_LIB_FILES fast FAST_LIB_FILES]
foreach lib $::env([dict get $corner_libs $view]) {
    read_liberty $lib
}
read_db $results/6_final.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/${design}_$view.spef
read_spef $results/${design}_$view.spef

# The view's SDC is the functional one without drivers, because
# write_timing_model would count the clock port's driver into every arc.
# Scan enable is left free, so that the scan ports keep their arcs.
set ::clock_tree_built 1
source $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
write_timing_model -library_name ${design}_$view $results/${design}_$view.lib

# The view's inputs carry no slew limit, so the top left broadcast nets at
# up to 600 ps at SS on partition pins whose own wire then adds up to 23 ps
# more before the first cell. Each input gets a limit 40 ps below the
# cells' 320 ps.
set input_slew_limit 280
set channel [open $results/${design}_$view.lib]
set text [read $channel]
close $channel
set limited [regsub -all {(\n( *)direction : input;)} $text "\\1\n\\2max_transition : $input_slew_limit;"]
set channel [open $results/${design}_$view.lib w]
puts -nonewline $channel $limited
close $channel

# Mean clock arrival of the flops behind the core clock pin, which the
# level above allows for in its tree. The Liberty gives only the earliest
# and the latest clock tree path.
set channel [open $results/${design}_$view.insertion w]
puts $channel [format %.2f [mean_clock_arrival core_clk]]
close $channel
