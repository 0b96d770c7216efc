# The mode SDU_MODE's constraints against the placed netlist: every name
# must match and every endpoint must be constrained
set mode $::env(SDU_MODE)
set root [file dirname [file dirname [file normalize [info script]]]]

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/[expr {[info exists ::env(SDU_STAGE)] ? $::env(SDU_STAGE) : "3_place"}].odb
read_sdc -echo $root/constraints/$mode.sdc
check_setup -verbose
puts "check_sdc: $mode read"
