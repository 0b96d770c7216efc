# Known-risk figures of one mode at one corner on a final database
# Usage: SDU_ODB=file.odb SDU_SPEF=file.spef SDU_MODE=func_a|func_b|shift SDU_CORNER=slow|fast|typical
#        SDU_BLOCKS="branch fft phase hold power" openroad -exit -no_splash scripts/risk_report.tcl
#        (the power block also needs SDU_ACTIVITY=file.saif and SDU_ACTIVITY_SCOPE)

set lib_corners {slow SS fast FF typical TT}
set annotated_min 95.0
set branch_sources {func_a a func_b b}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) == ""} {
        error "$name is not set"
    }
    return $::env($name)
}

# Liberty: every cell flavour in the database at the corner, and each macro's
# own file, which holds a single typical view.
proc read_libraries {corner} {
    set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set flavours {}
    set macros {}
    foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
        if {[[[ord::get_db] findMaster $master] getType] == "BLOCK"} {
            lappend macros $master
        } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
            lappend flavours [dict get {SL SLVT L LVT R RVT} $tag]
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
    foreach macro $macros {
        if {![file exists $nldm/$macro.lib]} {
            error "no Liberty file for macro $macro"
        }
        read_liberty $nldm/$macro.lib
    }
    puts "libraries: [lsort -unique $flavours] at $corner, macros $macros"
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

proc location {pin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
        error "no placed shape at [get_full_name $pin]"
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc on_macro {pin} {
    if {[$pin is_top_level_port]} {
        return 0
    }
    return [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] getType] == "BLOCK"}]
}

proc worst_path {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        error "no path for $args"
    }
    return [lindex $ends 0]
}

proc path_pins {end} {
    return [lmap point [get_property $end points] {get_property $point pin}]
}

# slack and ends, an estimate where either end is on a macro
proc report_end {label end} {
    set pins [path_pins $end]
    set start [lindex $pins 0]
    set finish [lindex $pins end]
    set kind measured
    if {[on_macro $start] || [on_macro $finish]} {
        set kind estimate
    }
    puts [format "%s slack %s start %s end %s %s" $label [ps [$end slack]] \
        [get_full_name $start] [get_full_name $finish] $kind]
}

# clk_a or clk_b from its port to the mux, without derates
proc branch {mode} {
    if {![dict exists $::branch_sources $mode]} {
        error "the branches are timed in [dict keys $::branch_sources] only"
    }
    set source [dict get $::branch_sources $mode]
    set gate [get_pins -quiet -of_objects [get_cells -quiet u_clock.u_mux.u_gate_$source.*] -filter "name==CLK"]
    if {[llength $gate] != 1} {
        error "found [llength $gate] clock gate CLK pins in u_clock.u_mux.u_gate_$source"
    }
    set mux_output [get_pins u_clock.u_mux.u_core_or/Y]

    # The mean register arrival is taken as the SDC's port budgets take it, derates included.
    set mean [mean_clock_arrival clk_core]
    puts [format "BRANCH mean clk_core %.1f" $mean]

    unset_timing_derate
    foreach {label pin} [list gate $gate mux $mux_output] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival == "" || ![string is double $arrival]} {
            error "no clock arrival at [get_full_name $pin]"
        }
        lassign [location $pin] x y
        puts [format "BRANCH %s clk_%s %s %.1f at %.1f %.1f" $label $source [get_full_name $pin] $arrival $x $y]
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [[lindex [[$block findBTerm clk_$source] getBPins] 0] getBBox]
    puts [format "BRANCH port clk_%s at %.1f %.1f" $source \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# each FFT regfile's read data to its worst endpoint
proc fft {} {
    set count 0
    foreach cell [get_cells -hierarchical u_fft.*] {
        set master [get_property $cell ref_name]
        if {![string match fakeregfile_* $master]} {
            continue
        }
        incr count
        set outputs [get_pins -of_objects $cell -filter "direction==output"]
        set end [worst_path -path_delay max -through $outputs]
        set macro_pin ""
        foreach pin [path_pins $end] {
            if {[lsearch -exact $outputs $pin] >= 0} {
                set macro_pin $pin
                break
            }
        }
        if {$macro_pin == ""} {
            error "the worst path of [get_full_name $cell] passes none of its outputs"
        }
        set finish [lindex [path_pins $end] end]
        lassign [location $macro_pin] x0 y0
        lassign [location $finish] x1 y1
        puts [format "FFT %s %s slack %s from %s at %.1f %.1f to %s at %.1f %.1f length %.1f" \
            [get_full_name $cell] $master [ps [$end slack]] [get_full_name $macro_pin] $x0 $y0 \
            [get_full_name $finish] $x1 $y1 [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    }
    if {$count == 0} {
        error "no fakeregfile macro under u_fft"
    }
}

# the rotator's phase accumulators, each to itself
proc phase {} {
    foreach accumulator {rising falling} {
        set registers [get_cells -quiet -hierarchical *.u_phase.$accumulator\[*]
        if {[llength $registers] != 32} {
            error "found [llength $registers] registers of the $accumulator phase, expected 32"
        }
        set end [worst_path -path_delay max -from $registers -to $registers]
        report_end "PHASE $accumulator" $end
    }
}

proc hold {} {
    report_end HOLD [worst_path -path_delay min]

    # In shift the reset pins are timed for hold with the shift budget; the
    # functional modes hold them false, so there is no path to report.
    if {[setting SDU_MODE] == "shift"} {
        foreach port {rst_n s_axi_aresetn} {
            report_end "RESET $port" [worst_path -path_delay min -from [get_ports $port]]
        }
    }

    # hold buffers, as repair_timing names them
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            dict incr masters [[$inst getMaster] getName]
        }
    }
    set total 0
    dict for {master count} $masters {
        incr total $count
    }
    if {$total == 0} {
        error "no instance named hold<N>: the repair names its buffers otherwise, or did not run"
    }
    puts "HOLD buffers $total $masters"
}

# workload power from the SAIF file of a gate-level run of the bench
proc power {} {
    set file [setting SDU_ACTIVITY]
    set scope [setting SDU_ACTIVITY_SCOPE]
    if {![file readable $file] || [file size $file] == 0} {
        error "activity file $file is missing or empty"
    }
    read_saif -scope $scope $file

    # Pins that the SAIF file leaves out would take the default activity, so
    # the figure stands only when nearly every pin was annotated.
    with_output_to_variable annotation {report_activity_annotation}
    set counts {}
    foreach line [split $annotation \n] {
        if {[regexp {^(\S+)\s+(\d+)$} [string trim $line] -> source count]} {
            dict set counts $source $count
        }
    }
    if {![dict exists $counts saif]} {
        error "no pin annotated from $file under $scope"
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set share [expr {100.0 * [dict get $counts saif] / $total}]
    puts [format "POWER activity %s annotated %d of %d pins %.1f%%" $file [dict get $counts saif] $total $share]
    if {$share < $::annotated_min} {
        error [format "%.1f%% of the pins annotated from %s, at least %.0f%% needed" $share $file $::annotated_min]
    }

    report_power
    with_output_to_variable report {report_power -format json -digits 9}
    puts "POWER json [string map {\n { }} $report]"

    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] == "BLOCK"} {
            dict incr macros [[$inst getMaster] getName]
        }
    }
    puts "POWER macros $macros"
}

proc run {} {
    set odb [setting SDU_ODB]
    set spef [setting SDU_SPEF]
    set mode [setting SDU_MODE]
    set corner [setting SDU_CORNER]
    set blocks [setting SDU_BLOCKS]
    if {![dict exists $::lib_corners $corner]} {
        error "corner $corner is none of [dict keys $::lib_corners]"
    }
    set sdc [file normalize [file join [file dirname [info script]] .. constraints $mode.sdc]]
    foreach file [list $odb $spef $sdc] {
        if {![file readable $file]} {
            error "cannot read $file"
        }
    }

    read_db $odb
    read_libraries [dict get $::lib_corners $corner]
    if {abs([sta::unit_scale time] - 1e-12) > 1e-14} {
        error "time unit is not ps"
    }

    # The parasitics go in ahead of the SDC, whose port budgets look up the
    # registers' mean clock arrival when it is read.
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    puts "mode $mode, corner $corner, SPEF $spef"

    # The branch block takes the derates out, so it runs last.
    set failed 0
    foreach block {fft phase hold power branch} {
        if {$block ni $blocks} {
            continue
        }
        if {[catch {
            switch $block {
                branch {branch $mode}
                fft {fft}
                phase {phase}
                hold {hold}
                power {power}
            }
        } message]} {
            puts "risk_report: FAIL $block: $message"
            incr failed
        } else {
            puts "risk_report: $block done"
        }
    }
    return $failed
}

if {[catch {run} failed]} {
    puts "risk_report: FAIL, could not run: $failed"
    exit 1
}
if {$failed} {
    exit 1
}
exit 0
