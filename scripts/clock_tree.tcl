# Insertion delay and skew of clk_core and clk_cfg in one mode at one corner
# Usage: SDU_ODB=file.odb SDU_MODE=func_a|func_b SDU_CORNER=slow|fast [SDU_SPEF=file.spef]
#        openroad -exit -no_splash scripts/clock_tree.tcl

# limits in ps: insertion on each clock, skew on each
set limits {clk_core {350 80} clk_cfg {420 80}}
set sources {func_a clk_a func_b clk_b}
set lib_corners {slow SS fast FF}

# The divider register generates clk_cfg and is clocked from clk_core's root
# net, ahead of the trunk, so it belongs to the clock and is no sink.
set clock_sources {^u_clock\.u_divider\.divider_q}

# Largest number of sinks that one net may drive before we call the tree unbuilt
set max_sink_fanout 100

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) == ""} {
        error "$name is not set"
    }
    return $::env($name)
}

# Liberty: the kit's LVT cells and every other flavour in the database at the
# corner, and each macro's own file, which holds a single typical view.
proc read_libraries {corner} {
    set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set flavours {LVT}
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] == "BLOCK"} {
            lappend macros [$master getName]
        } elseif {[regexp {_ASAP7_75t_(SL|R)$} [$master getName] -> tag]} {
            lappend flavours [dict get {SL SLVT R RVT} $tag]
        }
    }
    foreach flavour [lsort -unique $flavours] {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set files [glob -nocomplain $nldm/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
            if {[llength $files] != 1} {
                error "found [llength $files] Liberty files for $group $flavour $corner"
            }
            read_liberty [lindex $files 0]
        }
    }
    foreach macro [lsort -unique $macros] {
        if {![file exists $nldm/$macro.lib]} {
            error "no Liberty file for macro $macro"
        }
        read_liberty $nldm/$macro.lib
    }
    puts "libraries: [lsort -unique $flavours] at $corner, macros [lsort -unique $macros]"
}

# Returns rise or fall: the clock edge that launches the register, from its
# clock-to-output arc.
proc active_edge {pin} {
    set vertex [lindex [$pin vertices] 0]
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] == "Reg Clk to Q"} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    if {$active ni {rise fall}} {
        error "no clock-to-output arc at [get_full_name $pin]"
    }
    return $active
}

# Clock path of one sink, from the sink back to the port: each cell's
# output pin with its arrival and location
proc clock_path {pin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set steps {}
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net == ""} {
            break
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {$driver == ""} {
            set port [get_ports -quiet -of_objects $net -filter "direction==input"]
            if {$port != ""} {
                lappend steps "port [get_full_name $port]"
            }
            break
        }
        set cell [get_cells -of_objects $driver]
        set inst [sta::sta_to_db_inst $cell]
        lassign [$inst getLocation] x y
        set arrival [get_property $driver arrival_max_rise]
        lappend steps [format "%-48s %8.1f  %-22s (%.1f, %.1f)" [get_full_name $driver] \
            $arrival [get_property $cell ref_name] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        set next ""
        set latest ""
        set inputs [get_pins -of_objects $cell -filter "direction==input"]
        set clock_input [get_pins -quiet -of_objects $cell -filter "direction==input&&name==CLK"]
        if {$clock_input != ""} {
            set inputs $clock_input
        }
        foreach input $inputs {
            set input_arrival [get_property $input arrival_max_rise]
            if {$input_arrival != "" && [string is double $input_arrival]
                && ($latest == "" || $input_arrival > $latest)} {
                set latest $input_arrival
                set next $input
            }
        }
        if {$next == "" || [llength $steps] > 40} {
            break
        }
        set pin $next
    }
    return [lreverse $steps]
}

# Paths to the latest and earliest sinks, and each macro clock pin's arrival
proc clock_detail {clock worst best sinks} {
    foreach {label entry} [list latest $worst earliest $best] {
        puts "PATH $clock $label [lindex $entry 0] [format %.1f [lindex $entry 1]]"
        foreach step [clock_path [get_pins [lindex $entry 0]]] {
            puts "PATH   $step"
        }
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach pin $sinks {
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] getType] != "BLOCK"} {
            continue
        }
        lassign [$inst getLocation] x y
        puts [format "MACRO %-70s %8.1f  x %.1f" [get_full_name $pin] \
            [get_property $pin arrival_max_rise] [expr {$x / double($dbu)}]]
    }
}

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

proc measure {} {
    set odb [setting SDU_ODB]
    set mode [setting SDU_MODE]
    set corner [setting SDU_CORNER]
    if {![dict exists $::sources $mode]} {
        error "mode $mode is none of [dict keys $::sources]"
    }
    if {![dict exists $::lib_corners $corner]} {
        error "corner $corner is none of [dict keys $::lib_corners]"
    }
    if {![file readable $odb]} {
        error "cannot read $odb"
    }
    set sdc [file normalize [file join [file dirname [info script]] .. constraints $mode.sdc]]
    if {![file readable $sdc]} {
        error "cannot read $sdc"
    }

    read_db $odb
    read_libraries [dict get $::lib_corners $corner]
    if {[sta::unit_scale time] < 0.99e-12 || [sta::unit_scale time] > 1.01e-12} {
        error "time unit is not ps"
    }
    set ::clock_tree_built 1
    read_sdc $sdc

    # The SDC's derates model variation in timing checks; we take them out so
    # that the figures are the tree's own delays at this corner.
    unset_timing_derate
    set_propagated_clock [all_clocks]

    # parasitics
    if {[info exists ::env(SDU_SPEF)] && $::env(SDU_SPEF) != ""} {
        read_spef $::env(SDU_SPEF)
        set parasitics "SPEF $::env(SDU_SPEF)"
    } else {
        source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
    puts "mode $mode, corner $corner, source [dict get $::sources $mode], parasitics $parasitics"

    # each clock's sinks: register and macro clock pins
    set misses 0
    set rows {}
    set spans {}
    dict for {clock limit} $::limits {
        lassign $limit insertion_limit skew_limit
        set clock_object [get_clocks -quiet $clock]
        if {$clock_object == ""} {
            error "the SDC defines no clock $clock"
        }
        # all_registers also returns the sinks of clocks generated from this
        # one, so each pin is kept by the clocks that reach it.
        set sinks {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set pin [get_pins $pin]
            if {[regexp $::clock_sources [get_full_name $pin]]} {
                continue
            }
            set clocks [get_name [get_property $pin clocks]]
            if {$clocks == $clock} {
                lappend sinks $pin
            } elseif {$clock in $clocks} {
                error "[get_full_name $pin] is clocked by {$clocks}, expected $clock alone"
            }
        }
        if {[llength $sinks] == 0} {
            error "no register or macro clock pin on $clock"
        }
        set fanout {}
        set worst ""
        set best ""
        set arrivals {}
        foreach pin $sinks {
            set edge [active_edge $pin]
            set arrival [get_property $pin arrival_max_$edge]
            if {$arrival == "" || ![string is double $arrival]} {
                error "no arrival at [get_full_name $pin]"
            }
            if {$edge == "fall"} {
                set arrival [expr {$arrival - [$clock_object time fall] / [sta::unit_scale time]}]
            }
            lappend arrivals $arrival
            if {$worst == "" || $arrival > [lindex $worst 1]} {
                set worst [list [get_full_name $pin] $arrival]
            }
            if {$best == "" || $arrival < [lindex $best 1]} {
                set best [list [get_full_name $pin] $arrival]
            }
            set net [get_nets -of_objects $pin]
            dict incr fanout [get_full_name $net]
        }

        # a net that drives most sinks directly means no tree
        set largest 0
        dict for {net count} $fanout {
            set largest [expr {max($largest, $count)}]
        }
        if {$largest > $::max_sink_fanout} {
            error "$clock: one net drives $largest sinks, so no tree is built"
        }

        set insertion [lindex $worst 1]
        set skew [expr {$insertion - [lindex $best 1]}]
        dict set spans $clock [list [lindex $best 1] [median $arrivals] $insertion]
        set verdict ok
        if {$insertion > $insertion_limit || $skew > $skew_limit} {
            set verdict MISS
            incr misses
        }
        lappend rows [format "ROW %-7s %-5s %-9s %6d %10.1f %6d %8.1f %6d  %s" $mode $corner $clock \
            [llength $sinks] $insertion $insertion_limit $skew $skew_limit $verdict]
        puts "$clock latest: [lindex $worst 0], earliest: [lindex $best 0], [dict size $fanout] sink nets, at most $largest sinks a net"
        if {[info exists ::env(SDU_CLOCK_DETAIL)] && $::env(SDU_CLOCK_DETAIL) != ""} {
            clock_detail $clock $worst $best $sinks
        }
    }
    # offset between the two trees, for the paths that cross between them
    lassign [dict get $spans clk_core] core_early core_median core_late
    lassign [dict get $spans clk_cfg] cfg_early cfg_median cfg_late
    puts [format "OFFSET %s %s clk_cfg against clk_core: medians %.1f and %.1f ps (%+.1f), clk_cfg earliest %+.1f ps after clk_core latest" \
        $mode $corner $cfg_median $core_median [expr {$cfg_median - $core_median}] [expr {$cfg_early - $core_late}]]
    puts [format "ROW %-7s %-5s %-9s %6s %10s %6s %8s %6s  %s" mode corner clock sinks "insert ps" limit "skew ps" limit verdict]
    foreach row $rows {
        puts $row
    }
    return $misses
}

if {[catch {measure} result]} {
    puts "clock_tree: FAIL, could not run: $result"
    exit 1
}
if {$result} {
    puts "clock_tree: FAIL, $result clocks over a limit"
    exit 1
}
puts "clock_tree: PASS"
exit 0
