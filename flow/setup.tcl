# Floorplan plan and shared procs for sdu

# macro rows
# Each slot: instance regex, edge, x from the core's west edge (um), row
# (0 against the edge, 1 the next row in), orientation. Neighbours in a row
# keep 0.1 um apart, so that the 48 nm snap below never makes them overlap.
# Turned macros have their pins on the side toward the middle band: R90 on
# the north edge, R270 on the south. The delay banks stand upright in
# mirrored pairs (MY left, R0 right) with their pin edges facing a 7.02 um
# channel, 4.5 um between pairs.
set ::sdu_bank_channel 7.02
set ::sdu_rf_channel   2.0
set ::sdu_halo         2.0

set ::sdu_slots {}
foreach bank {0 1 2 3 4 5 6 7} {
    set pair [expr {$bank / 2}]
    set x [expr {$pair * (2 * 16.72 + $::sdu_bank_channel + 4.5)}]
    if {$bank % 2} {
        set x [expr {$x + 16.72 + $::sdu_bank_channel}]
        set orient R0
    } else {
        set orient MY
    }
    lappend ::sdu_slots [list "^u_delay\\.u_bank\\.g_bank\\\[$bank\\\]\\." south $x 0 $orient]
}

# FFT shuffles in pipeline order, two rows a lane: 512 (two macros), 256, 128, 64, 32
foreach {lane edge orient} {0 north R90 1 south R270} {
    set shuffle "^u_fft\\.g_pair\\\[%d\\\]\\.u_shuffle_%s\\.g_\[a-z0-9_\]+\\.u_lane$lane\\."
    lappend ::sdu_slots \
        [list "[format $shuffle 0 a]g_two_banks\\.g_bank\\\[0\\\]\\." $edge 180.0 0 $orient] \
        [list "[format $shuffle 0 a]g_two_banks\\.g_bank\\\[1\\\]\\." $edge 180.0 1 $orient] \
        [list "[format $shuffle 0 b]"                                 $edge 213.7 0 $orient] \
        [list "[format $shuffle 1 a]"                                 $edge 213.7 1 $orient] \
        [list "[format $shuffle 2 a]"                                 $edge 247.4 0 $orient] \
        [list "[format $shuffle 1 b]"                                 $edge 241.8 1 $orient]
}

# reorder banks: bank 0 (ports 0 and 1) north, bank 1 south, words below
# 256 in the west macro of each
foreach {port edge x orient} {0 north 285.0 R90 1 north 371.0 R90 2 south 285.0 R270 3 south 371.0 R270} {
    lappend ::sdu_slots [list "^u_reorder\\.u_port$port\\." $edge $x 0 $orient]
}

# pins
# Each group: port regex, edge, from, to (um along the edge from the west or
# south end of the die), layer
set ::sdu_pin_groups {
    {{^samp_}                                                        north  10.0  45.0 M5}
    {{^(clk_a|clk_b|scan_clk|clk_sel|clk_status)}                    north 240.0 264.0 M5}
    {{^spec_}                                                        south 470.0 510.0 M5}
    {{^(s_axi_|rst_n|test_mode|scan_en|scan_in|scan_out|cfg_phase)} west   48.0  87.0 M4}
}

# flops that stay out of scan: clock mux, divider and reset synchronizers
set ::sdu_nonscan_flops {
    {^u_clock\.u_mux\.}
    {^u_clock\.u_divider\.}
    {^u_clock\.u_rst_(core|cfg|axi)\.}
}

# scan flop for each plain flop; both keep the inverted output QN
set ::sdu_scan_map {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
    DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L
    DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L
}

# utilization of the core by cells, taps and macros before the tree
# The target is 52%. The band leaves room for the few percent of cell
# area that RTL changes and placement buffering still move, 2 points below
# and 4 above, where the core would waste area or crowd the tree and repair
# buffers; outside it the outline is resized from the new area.
set ::sdu_util_target 0.52
set ::sdu_util_band   {0.50 0.56}

set ::sdu_signal_layers {M1 M2 M3 M4 M5 M6 M7}
set ::sdu_supply_pin_layer M9

proc sdu_um {value} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {round($value * $dbu)}]
}

proc sdu_core {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set core [[ord::get_db_block] getCoreArea]
    return [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
}

# Instance name as in the RTL hierarchy, without the escapes of the netlist
proc sdu_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc sdu_is_macro {inst} {
    return [expr {[[$inst getMaster] getType] == "BLOCK"}]
}

proc sdu_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[sdu_is_macro $inst]} {
            lappend macros $inst
        }
    }
    return $macros
}

# Returns the planned box and orientation of one slot, in um. Turned macros
# take the master's height as width. Corners sit on the 48 nm grid of the M4
# and M5 tracks, so that every macro pin lies on a track; R90 needs half a
# pitch more, since it puts the pins 12 nm before its grid.
proc sdu_slot_box {slot master} {
    lassign $slot pattern edge x row orient
    lassign [sdu_core] cx0 cy0 cx1 cy1
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width  [expr {[$master getWidth]  / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {$orient in {R90 R270 MXR90 MYR90}} {
        lassign [list $height $width] width height
    }
    set depth [expr {$row * ($height + $::sdu_rf_channel)}]
    if {$edge == "north"} {
        set y [expr {$cy1 - $depth - $height}]
    } else {
        set y [expr {$cy0 + $depth}]
    }
    set x [expr {floor(($cx0 + $x) / 0.048) * 0.048}]
    set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
    if {$orient == "R90"} {
        set x [expr {$x + 0.024}]
    }
    return [list $x $y [expr {$x + $width}] [expr {$y + $height}] $orient]
}

# Returns {slot instance} for every slot, with an error for a slot that
# matches no macro or more than one.
proc sdu_slot_instances {} {
    set pairs {}
    set macros [sdu_macros]
    foreach slot $::sdu_slots {
        set found {}
        foreach inst $macros {
            if {[regexp [lindex $slot 0] [sdu_name $inst]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            error "slot [lindex $slot 0] matches [llength $found] macros"
        }
        lappend pairs [list $slot [lindex $found 0]]
    }
    return $pairs
}
