# The mode SDU_MODE's constraints against the placed netlist: every name
# must match and every endpoint must be constrained
set mode $::env(SDU_MODE)
set root [file dirname [file dirname [file normalize [info script]]]]

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/[expr {[info exists ::env(SDU_STAGE)] ? $::env(SDU_STAGE) : "3_place"}].odb
read_sdc -echo $root/constraints/$mode.sdc
# OpenSTA's check lists an endpoint reached only from an unclocked input as
# unconstrained even when a set_max_delay bounds it, as on the reset
# synchronizers; such an endpoint has a path and counts as constrained here.
sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]
puts $report
set unbound {}
set listing 0
foreach line [split $report \n] {
    if {[string match "*unconstrained endpoints*" $line]} {
        set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
        set endpoint [get_pins -quiet $name]
        if {$endpoint == ""} {
            set endpoint [get_ports -quiet $name]
        }
        if {[llength [find_timing_paths -to $endpoint -path_delay max]] == 0} {
            lappend unbound $name
        }
    } else {
        set listing 0
    }
}
foreach name $unbound {
    puts "unbound endpoint $name"
}
puts "check_sdc: $mode read, [llength $unbound] endpoints without a bound"
