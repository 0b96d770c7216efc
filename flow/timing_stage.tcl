# Setup and hold of one mode at one corner on a database after the tree,
# with global-route parasitics, as sign-off reads the SDC (one corner loaded)
# Usage through ORFS's run target: SDU_MODE=func_a|func_b|shift
#   SDU_CORNER=slow|fast SDU_STAGE=5_1_grt [SDU_SPEF=file]
set mode $::env(SDU_MODE)
set corner $::env(SDU_CORNER)
set stage $::env(SDU_STAGE)
set root [file dirname [file dirname [file normalize [info script]]]]

foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# global route
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -allow_congestion
if {[info exists ::env(SDU_SPEF)] && $::env(SDU_SPEF) != ""} {
    estimate_parasitics -global_routing -spef_file $::env(SDU_SPEF)
} else {
    estimate_parasitics -global_routing
}

# slack
puts "mode $mode, corner $corner, stage $stage, global-route parasitics"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -fields {fanout capacitance slew} -digits 1
puts "timing_stage: $mode $corner done"
