# Hold buffers of a database: what each one serves, by endpoint class, unit, clock leaf and stage
# Usage: SDU_ODB=file.odb [SDU_CTS_ODB=4_cts.odb] [SDU_LOGS=log folder]
#        openroad -exit -no_splash -threads 2 scripts/hold_buffers.tcl

# Names that repair_timing gives the buffers it inserts for hold
set hold_pattern {^hold[0-9]+$}
set classes {scan data clock_gate macro port logic open}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) == ""} {
        return ""
    }
    return $::env($name)
}

proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

# First level of a flat name; glue cells of the top level carry none
proc unit_of {name} {
    if {[string first . $name] < 0} {
        return top
    }
    return [lindex [split $name .] 0]
}

proc is_hold {inst} {
    return [regexp $::hold_pattern [$inst getName]]
}

# Buffers and inverters pass a path on: any cell with one signal input and
# one output that is neither a register nor a macro.
proc signal_count {master direction} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] == $direction} {
            incr count
        }
    }
    return $count
}

proc is_register {master} {
    return [expr {[$master getType] != "BLOCK" && [$master findMTerm CLK] != "NULL"
        && ![string match "ICG*" [$master getName]]}]
}

proc is_repeater {master} {
    set name [$master getName]
    if {![dict exists $::repeaters $name]} {
        dict set ::repeaters $name [expr {[$master getType] != "BLOCK" && ![is_register $master]
            && ![string match "ICG*" $name]
            && [signal_count $master INPUT] == 1 && [signal_count $master OUTPUT] == 1}]
    }
    return [dict get $::repeaters $name]
}
set ::repeaters [dict create]

proc cell_outputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc repeater_output {inst} {
    return [lindex [cell_outputs $inst] 0]
}

proc repeater_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Returns the endpoints that a net reaches through buffers and inverters,
# each as {class unit pin} with pin an iterm or a port name. A logic gate
# ends the trace, as the input of a path that runs on.
proc endpoints {net} {
    set found {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net == "NULL" || [dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master getType] == "BLOCK"} {
                lappend found [list macro [unit_of [plain_name $inst]] $iterm]
            } elseif {[string match "ICG*" [$master getName]]} {
                lappend found [list clock_gate [unit_of [plain_name $inst]] $iterm]
            } elseif {[is_register $master]} {
                set class [expr {$pin == "SI" ? "scan" : "data"}]
                lappend found [list $class [unit_of [plain_name $inst]] $iterm]
            } elseif {[is_repeater $master]} {
                lappend queue [repeater_output $inst]
            } else {
                lappend found [list logic [unit_of [plain_name $inst]] $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] == "OUTPUT"} {
                lappend found [list port port [$bterm getName]]
            }
        }
    }
    return $found
}

# Returns {source holds}: the flop or port that drives a net through
# buffers, and the number of hold buffers passed on the way.
proc source_of {net} {
    set holds 0
    while {$net != "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver == "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] == "INPUT"} {
                    return [list "port [$bterm getName]" $holds]
                }
            }
            return [list none $holds]
        }
        set inst [$driver getInst]
        if {![is_repeater [$inst getMaster]]} {
            return [list $inst $holds]
        }
        if {[is_hold $inst]} {
            incr holds
        }
        set net [repeater_input $inst]
    }
    return [list none $holds]
}

# Driver of a register's clock pin: the leaf buffer, or the gate of a gated tree
proc clock_leaf {inst} {
    set clock [$inst findITerm CLK]
    if {$clock == "NULL" || [$clock getNet] == "NULL"} {
        return ""
    }
    set driver [[$clock getNet] getFirstOutput]
    if {$driver == "NULL"} {
        return ""
    }
    return [[$driver getInst] getName]
}

proc hold_names {file} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set names [dict create]
    foreach inst [[[$db getChip] getBlock] getInsts] {
        if {[is_hold $inst]} {
            dict set names [$inst getName] 1
        }
    }
    odb::dbDatabase_destroy $db
    return $names
}

# repair_timing calls of each stage log: violating endpoints, worst slack
# and endpoint at the start, hold buffers inserted
proc log_repairs {folder} {
    set rows {}
    foreach log [lsort [glob -nocomplain -directory $folder {[45]_*.log}]] {
        set handle [open $log]
        set inside 0
        while {[gets $handle line] >= 0} {
            if {[string match "repair_timing *" $line]} {
                set inside 1
                set endpoints 0
                set removed 0
                set first ""
            } elseif {!$inside} {
                continue
            } elseif {[regexp {RSZ-0059\] Removed ([0-9]+) buffers} $line -> count]} {
                set removed $count
            } elseif {[regexp {RSZ-0046\] Found ([0-9]+) endpoints with hold} $line -> count]} {
                set endpoints $count
            } elseif {$endpoints && $first == "" && [regexp {^\s+0 \|.*\|\s*(-?[0-9.]+) \|\s*(-?[0-9.]+) \| (\S+)} $line -> wns tns pin]} {
                set first [list $wns $tns $pin]
            } elseif {[regexp {RSZ-0032\] Inserted ([0-9]+) hold buffers} $line -> count]} {
                lappend rows [list [file rootname [file tail $log]] $endpoints {*}$first $count $removed]
                set inside 0
            } elseif {[string match "Took *repair_timing*" $line]} {
                if {$endpoints == 0} {
                    lappend rows [list [file rootname [file tail $log]] 0 - - - 0 $removed]
                }
                set inside 0
            }
        }
        close $handle
    }
    return $rows
}

proc report {} {
    set odb [setting SDU_ODB]
    if {$odb == "" || ![file readable $odb]} {
        error "SDU_ODB names no readable database"
    }
    read_db $odb
    set block [ord::get_db_block]

    # hold buffers and what they serve
    set holds {}
    foreach inst [$block getInsts] {
        if {[is_hold $inst]} {
            lappend holds $inst
        }
    }
    if {![llength $holds]} {
        error "no instance matches $::hold_pattern in $odb"
    }
    set masters [dict create]
    set by_class [dict create]
    set by_unit [dict create]
    set data_pins [dict create]
    set mixed [dict create]
    set gates [dict create]
    set hold_class [dict create]
    foreach inst $holds {
        dict incr masters [[$inst getMaster] getName]
        set found [endpoints [repeater_output $inst]]
        set kinds [lsort -unique [lmap entry $found {lindex $entry 0}]]
        set units [lsort -unique [lmap entry $found {lindex $entry 1}]]
        if {![llength $found]} {
            set class open
            set unit -
        } elseif {[llength $kinds] > 1} {
            # A buffer that serves two classes counts with the first in the list's order.
            dict incr mixed [join $kinds +]
            foreach class $::classes {
                if {$class in $kinds} {
                    break
                }
            }
            set unit [expr {[llength $units] == 1 ? $units : "several"}]
        } else {
            set class $kinds
            set unit [expr {[llength $units] == 1 ? $units : "several"}]
        }
        dict set hold_class [$inst getName] $class
        dict incr by_class $class
        dict incr by_unit "$unit $class"
        foreach entry $found {
            lassign $entry kind unit pin
            if {$kind == "data"} {
                dict incr data_pins [[$pin getMTerm] getName]
            } elseif {$kind == "logic"} {
                dict incr gates [regsub {_ASAP7_75t_.*} [[[$pin getInst] getMaster] getName] ""]
            }
        }
    }
    set total [llength $holds]
    puts "database $odb"
    puts "hold buffers (names $::hold_pattern): $total"
    dict for {master count} $masters {
        puts [format "  %-24s %6d" $master $count]
    }

    puts ""
    puts "by endpoint class (a buffer counts once)"
    puts [format "%-12s %8s %7s" class buffers share]
    foreach class $::classes {
        set count [expr {[dict exists $by_class $class] ? [dict get $by_class $class] : 0}]
        puts [format "%-12s %8d %6.1f%%" $class $count [expr {100.0 * $count / $total}]]
    }
    puts [format "%-12s %8d" total $total]
    puts "buffers serving more than one class: [join [lmap {kinds count} $mixed {string cat $kinds " " $count}] {, }]"
    puts "register pins other than SI behind hold buffers: [join [lmap {pin count} $data_pins {string cat $pin " " $count}] {, }]"
    set gates [lsort -integer -decreasing -stride 2 -index 1 $gates]
    puts "gate inputs behind hold buffers: [join [lmap {gate count} [lrange $gates 0 11] {string cat $gate " " $count}] {, }]"

    # by unit
    puts ""
    puts "by unit of the endpoint"
    set units [lsort -unique [lmap key [dict keys $by_unit] {lindex $key 0}]]
    puts [format "%-12s %8s %8s %8s %8s %8s %8s %8s" unit {*}$::classes total]
    foreach unit $units {
        set row {}
        set sum 0
        foreach class $::classes {
            set count [expr {[dict exists $by_unit "$unit $class"] ? [dict get $by_unit "$unit $class"] : 0}]
            lappend row $count
            incr sum $count
        }
        puts [format "%-12s %8d %8d %8d %8d %8d %8d %8d %8d" $unit {*}$row $sum]
    }

    # scan hops by clock leaf
    # Every SI pin is traced back through buffers to the flop or port that
    # launches it, and both flops' clock pins to the cell that drives them.
    set hops [dict create]
    set hop_units [dict create]
    foreach inst [$block getInsts] {
        set si [$inst findITerm SI]
        if {$si == "NULL" || ![is_register [$inst getMaster]]} {
            continue
        }
        lassign [source_of [$si getNet]] source count
        if {[string match "port *" $source] || $source == "none"} {
            set kind "from port"
        } elseif {[$source findITerm CLK] == "NULL"} {
            set kind "from logic"
        } else {
            set kind [expr {[clock_leaf $source] == [clock_leaf $inst] ? "same leaf" : "cross leaf"}]
        }
        dict incr hops "$kind hops"
        dict incr hops "$kind holds" $count
        if {$count} {
            dict incr hops "$kind buffered"
        }
        dict incr hop_units "[unit_of [plain_name $inst]] $kind" $count
    }
    puts ""
    puts "scan hops by clock leaf of the two flops"
    puts [format "%-12s %8s %10s %12s %10s" hop hops buffered "hold bufs" "bufs/hop"]
    set hop_total 0
    foreach kind {"same leaf" "cross leaf" "from port" "from logic"} {
        lassign [lmap field {hops buffered holds} {
            expr {[dict exists $hops "$kind $field"] ? [dict get $hops "$kind $field"] : 0}
        }] count buffered holds
        incr hop_total $holds
        puts [format "%-12s %8d %10d %12d %10.2f" $kind $count $buffered $holds \
            [expr {$count ? double($holds) / $count : 0.0}]]
    }
    puts [format "%-12s %8s %10s %12d" total "" "" $hop_total]
    puts ""
    puts "scan hold buffers by unit of the receiving flop"
    puts [format "%-12s %10s %10s %10s" unit "same leaf" "cross leaf" "from port"]
    foreach unit [lsort -unique [lmap key [dict keys $hop_units] {lindex $key 0}]] {
        set row [lmap kind {"same leaf" "cross leaf" "from port"} {
            expr {[dict exists $hop_units "$unit $kind"] ? [dict get $hop_units "$unit $kind"] : 0}
        }]
        if {[tcl::mathop::+ {*}$row]} {
            puts [format "%-12s %10d %10d %10d" $unit {*}$row]
        }
    }

    # by stage
    puts ""
    set cts_odb [setting SDU_CTS_ODB]
    if {$cts_odb != ""} {
        if {![file readable $cts_odb]} {
            error "SDU_CTS_ODB names no readable database"
        }
        # Objects of the loaded block are not used once a second database is open.
        set early [hold_names $cts_odb]
        set stages [dict create]
        dict for {name class} $hold_class {
            set stage [expr {[dict exists $early $name] ? "clock tree" : "later"}]
            dict incr stages "$stage $class"
            dict incr stages "$stage total"
        }
        set kept [tcl::mathop::+ 0 {*}[lmap name [dict keys $early] {expr {[dict exists $hold_class $name]}}]]
        puts "by stage: buffers already in [file tail $cts_odb] ([dict size $early] there, $kept kept)"
        puts [format "%-12s %8s %8s %8s %8s %8s %8s %8s" stage {*}$::classes total]
        foreach stage {"clock tree" later} {
            set row [lmap class [concat $::classes total] {
                expr {[dict exists $stages "$stage $class"] ? [dict get $stages "$stage $class"] : 0}
            }]
            puts [format "%-12s %8d %8d %8d %8d %8d %8d %8d %8d" $stage {*}$row]
        }
    } else {
        puts "by stage: SDU_CTS_ODB not given"
    }
    set logs [setting SDU_LOGS]
    if {$logs != ""} {
        set rows [log_repairs $logs]
        if {![llength $rows]} {
            error "no repair_timing call found in the stage logs of $logs"
        }
        puts ""
        puts "repair_timing calls in the stage logs (the logs name no corner)"
        puts [format "%-10s %10s %10s %11s %8s %8s  %s" log endpoints "WNS ps" "TNS ps" inserted removed "worst endpoint at start"]
        set inserted 0
        foreach row $rows {
            lassign $row log endpoints wns tns pin count removed
            incr inserted $count
            puts [format "%-10s %10d %10s %11s %8d %8d  %s" $log $endpoints $wns $tns $count $removed $pin]
        }
        puts "inserted in all: $inserted, in the database: $total"
    }
}

if {[catch {report} result]} {
    puts "hold_buffers: FAIL, could not run: $result"
    exit 1
}
puts "hold_buffers: done"
exit 0
