# Constraints of sdu shared by every mode (ps, fF)

# We bound every asynchronous path by one clk_a period, the shortest in the design.
set async_bound 888.889

# drivers and loads
# The test ports' drive is set by each mode, since in shift the test
# controller's slower edges stand in place of a driving cell.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_a clk_b}]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {![regexp {^scan_(en|in\[[0-9]+\])$} [get_full_name $port]]} {
        lappend data_inputs $port
    }
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_load 5.0 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so they carry 10% in place of 5%.
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# clock mux handshake
set mux u_clock.u_mux
set on_flags [get_cells [list $mux.on_a* $mux.on_b* $mux.on_scan*]]
set flag_syncs [get_pins [list \
    $mux.u_sync_a_on_b.stage1_q*/D $mux.u_sync_a_on_scan.stage1_q*/D \
    $mux.u_sync_b_on_a.stage1_q*/D $mux.u_sync_b_on_scan.stage1_q*/D \
    $mux.u_sync_scan_on_a.stage1_q*/D $mux.u_sync_scan_on_b.stage1_q*/D]]

# Each source's on flag crosses into the other two domains through a two-stage
# synchronizer. The bound keeps a switch within the cycles the mux was sized for.
set_max_delay -ignore_clock_latency $async_bound -from $on_flags -to $flag_syncs
# A synchronizer takes either value at an edge, so no hold bound applies.
set_false_path -hold -from $on_flags -to $flag_syncs

# Returns the output pins of the inverters through which test_mode selects
# the resets' test bypass, past any port buffers. The port's only other loads
# are the first stages of the mux's three test_mode synchronizers.
proc sdu_test_bypass_pins {} {
    set synchronizers [lmap pin [get_pins u_clock.u_mux.u_sync_*_test.stage1_q*/D] {get_full_name $pin}]
    set bypass {}
    set reached 0
    set nets [get_nets test_mode]
    while {[llength $nets]} {
        set next {}
        foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            set output [get_pins -of_objects $cell -filter "direction == output"]
            if {[get_full_name $pin] in $synchronizers} {
                incr reached
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend next [get_nets -of_objects $output]
            } elseif {[regexp {^INV} $master]} {
                lappend bypass $output
            } else {
                error "test_mode reaches [get_full_name $pin] ($master), neither a synchronizer nor the reset bypass's inverter"
            }
        }
        set nets $next
    }
    if {$reached != 3 || [llength $bypass] == 0} {
        error "test_mode reaches $reached synchronizers and [llength $bypass] bypass inverters"
    }
    return $bypass
}

# clock status
set status [get_ports {clk_status[0] clk_status[1] clk_status[2] clk_status[3]}]

# The on flags leave as levels for the chip's clock controller, which samples them
# in its own domain. Bit 3 is clk_core itself, for observation at test.
set_max_delay -ignore_clock_latency $async_bound -to $status
# No hold relation exists with the controller's clock.
set_false_path -hold -to $status
