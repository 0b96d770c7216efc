# Setup at the slow corner on the placed design, in the mode SDU_MODE
# Runs through ORFS's run target, which sets the libraries and folders.
set mode $::env(SDU_MODE)
set root [file dirname [file dirname [file normalize [info script]]]]

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $root/constraints/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# slack
puts "mode $mode, corner SS (LVT and SLVT), placement parasitics"
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1

# unconstrained endpoints
check_setup -verbose -unconstrained_endpoints

# threshold voltage share
set counts {LVT 0 SLVT 0 other 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "*_ASAP7_75t_SL" $master]} {
        dict incr counts SLVT
    } elseif {[string match "*_ASAP7_75t_L" $master]} {
        dict incr counts LVT
    } else {
        dict incr counts other
    }
}
set cells [expr {[dict get $counts LVT] + [dict get $counts SLVT]}]
puts [format "cells: %d LVT, %d SLVT (%.1f%% SLVT), %d others (macros)" \
    [dict get $counts LVT] [dict get $counts SLVT] [expr {100.0 * [dict get $counts SLVT] / $cells}] \
    [dict get $counts other]]

# congestion from the global router, in the main mode only
if {$mode == "func_a"} {
    source $::env(FASTROUTE_TCL)
    global_route -allow_congestion -verbose \
        -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
}
puts "timing_placed: $mode done"
