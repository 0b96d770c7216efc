# Netlist, database and traced chains of SCAN_INPUT (.odb or .v) for the shift bench
# Writes netlist.v, netlist.odb (from a netlist only) and chains.txt into SCAN_OUT.

set repo [file normalize [file join [file dirname [info script]] ../..]]
source [file join $repo flow/setup.tcl]

# Returns the cell's single input and output pin when it only repeats a signal
proc repeater_pins {master} {
    if {[$master getType] == "BLOCK" || [$master findMTerm SI] != "NULL"} {
        return {}
    }
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$mterm getIoType] == "INPUT"} {
            lappend inputs [$mterm getName]
        } elseif {[$mterm getIoType] == "OUTPUT"} {
            lappend outputs [$mterm getName]
        }
    }
    if {[llength $inputs] == 1 && [llength $outputs] == 1} {
        return [concat $inputs $outputs]
    }
    return {}
}

# Returns the scan inputs and scan_out ports that a net reaches through
# repeaters, each as {kind object inversions}. Functional loads are left aside.
proc chain_targets {net} {
    set targets {}
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inversions
        set queue [lrange $queue 1 end]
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
            if {[[$iterm getMTerm] getName] == "SI"} {
                lappend targets [list flop $inst $inversions]
            } elseif {[llength [set pins [repeater_pins $master]]] == 2} {
                set count [expr {$inversions + [string match "INV*" [$master getName]]}]
                lappend queue [list [[$inst findITerm [lindex $pins 1]] getNet] $count]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} {
                lappend targets [list port [$bterm getName] $inversions]
            }
        }
    }
    return $targets
}

# Follows chain i from scan_in[i] and returns {flops inversions}. Every SDF
# flop inverts through QN, and so does each INV on the way.
proc trace_chain {block i} {
    set net [[$block findBTerm "scan_in\[$i\]"] getNet]
    set flops 0
    set inversions 0
    set seen [dict create]
    while 1 {
        if {$net == "NULL"} {
            error "chain $i is open after $flops flops"
        }
        set targets [chain_targets $net]
        if {[llength $targets] != 1} {
            error "chain $i: net [sdu_name $net] after $flops flops reaches [llength $targets] scan inputs or ports"
        }
        lassign [lindex $targets 0] kind object count
        incr inversions $count
        if {$kind == "port"} {
            if {$object != "scan_out\[$i\]"} {
                error "chain $i ends at $object"
            }
            return [list $flops $inversions]
        }
        if {[dict exists $seen [$object getId]]} {
            error "chain $i reaches [sdu_name $object] twice"
        }
        dict set seen [$object getId] 1
        incr flops
        incr inversions
        set net [[$object findITerm QN] getNet]
    }
}

set input $::env(SCAN_INPUT)
set out $::env(SCAN_OUT)

if {[string match "*.odb" $input]} {
    read_db $input
} else {
    set platform $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $platform/asap7_tech_1x_201209.lef
    read_lef $platform/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
        read_lef $platform/$macro.lef
    }
    read_verilog $input
    link_design sdu
    write_db [file join $out netlist.odb]
}
set block [ord::get_db_block]

# netlist without taps, fill and other cells that have no signal pin
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals [lmap mterm [$master getMTerms] {
        expr {[$mterm getSigType] in {SIGNAL CLOCK} ? 1 : [continue]}
    }]
    if {[llength $signals] == 0 && [$master getName] ni $physical} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical [file join $out netlist.v]

set block [ord::get_db_block]

# Flops outside the chains must be the clock unit's, as flow/setup.tcl lists them.
set stray {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] == "NULL" || [$master findMTerm SI] != "NULL"
            || ![regexp {^(DFF|DLL|DHL|SDF)} [$master getName]]} {
        continue
    }
    set listed 0
    foreach pattern $::sdu_nonscan_flops {
        if {[regexp $pattern [sdu_name $inst]]} {
            set listed 1
        }
    }
    if {!$listed} {
        lappend stray "[sdu_name $inst] ([$master getName])"
    }
}
if {[llength $stray]} {
    error "[llength $stray] flops are neither scan flops nor listed as kept out: [lrange $stray 0 4]"
}

# chains
set report [open [file join $out chains.txt] w]
for {set i 0} {$i < 4} {incr i} {
    lassign [trace_chain $block $i] flops inversions
    puts "chain $i: $flops flops, $inversions inversions"
    puts $report "$i $flops $inversions"
}
close $report
