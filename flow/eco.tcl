# ECO ahead of detailed routing, on the global route loaded from the database
# The repairs of release 1.0 ran after detailed routing, in the router's
# session, and routed the changed nets incrementally. Two builds from the
# same commit repeated every marker count to the end of the main route and
# then parted in that incremental route, so the final database could not be
# rebuilt. The repairs have only ever read the global-route estimate, so
# they run here instead, and detailed routing routes the whole design once.
# The Makefile loads the slow corner alone for this stage, since the
# two-corner repair after global route passed 16 pins that broke the slew
# limit at SS.
set block [ord::get_db_block]
if {![grt::have_routes]} {
    error "ECO: no global route in the database"
}

# before
set cells_before [llength [$block getInsts]]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# slew, capacitance and fanout, then setup
# repair_design works to the margins of flow/config.mk, because the
# global-route estimate reads low on long nets that detailed routing
# bends round the macros.
# It reads low on nets with many sinks too. An 82-sink net behind a BUFx10
# passed the estimate at SS and came out at 318 ps at SS and 330 ps at FF
# against 320 after detailed routing (run route-11), and three of the four
# nets next in slew at FF (270 to 295 ps) had more than 64 sinks too, so
# every net is held to 64 sinks here. The sign-off's SDCs set no fanout
# limit, and scan_en's leaf nets, with 48 sinks each, stay as built.
set_max_fanout 64 [current_design]
global_route -start_incremental
repair_design_helper

# long nets
# The estimate read under 256 ps on five AXI4-Lite nets of about 150 um
# along the north edge, which detailed routing bent round the north
# regfiles to up to 411 ps at SS (run signoff-5). Every net longer than
# 120 um gets buffers, whatever the estimate says.
repair_design -verbose -max_wire_length 120 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing_helper -setup
detailed_placement -max_displacement {3000 400}
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set cells_added [expr {[llength [$block getInsts]] - $cells_before}]

# after
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
utl::info FLW 960 "ECO: $cells_added cells added ahead of detailed routing."
