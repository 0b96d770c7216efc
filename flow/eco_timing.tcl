# Slack at the sixteen result D pins, slew and load at each tapped driver and
# spare gate, in one mode at one corner, as sign-off loads a corner
# Usage: SDU_ODB=file.odb SDU_SPEF=file.spef SDU_MODE=func_a|func_b
#        SDU_CORNER=ss|ff SDU_LIBS="..." SDU_ECO_OUT=dir openroad -exit eco_timing.tcl
set root [file dirname [file dirname [file normalize [info script]]]]
set mode $::env(SDU_MODE)
set corner $::env(SDU_CORNER)

proc eco_timing_fail {message} {
    puts "eco_timing: FAIL $message"
    exit 1
}

foreach lib $::env(SDU_LIBS) {
    read_liberty $lib
}
read_db $::env(SDU_ODB)
set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SDU_SPEF)

# pins from the edit's record
set file [open $::env(SDU_ECO_OUT)/edit.rpt]
set registers {}
set gates {}
foreach line [split [read $file] "\n"] {
    if {[regexp {^register (\S+) part (\d) bit (\d) .* D (\S+) inverted} $line -> name part bit net]} {
        lappend registers [list $name $part $bit $net]
    } elseif {[regexp {^spare (\S+) } $line -> name]} {
        lappend gates $name
    }
}
close $file
if {[llength $registers] != 16} {
    eco_timing_fail "[llength $registers] registers in the edit's record, 16 expected"
}

proc eco_net_load {net} {
    sta::redirect_string_begin
    report_net -digits 2 $net
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: *([0-9.]+)(-([0-9.]+))?} $text -> low - high]} {
        eco_timing_fail "no load in report_net for $net"
    }
    return [expr {$high eq "" ? $low : $high}]
}

set check [expr {$corner eq "ss" ? "slack_max" : "slack_min"}]
foreach register $registers {
    lassign $register name part bit net
    set pin [get_pins -quiet "$name/D"]
    if {$pin eq ""} {
        eco_timing_fail "no pin $name/D"
    }
    set slack [get_property $pin $check]
    puts [format "PIN %s %s part %d bit %d %s %.1f" $mode $corner $part $bit $check $slack]
}

# tapped drivers: the drivers of the bit nets as the record names them
foreach register $registers {
    lassign $register name part bit net
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {$driver eq ""} {
        eco_timing_fail "net $net has no driver"
    }
    puts [format "DRIVER %s %s %s net %s slew %.1f load %.2f" $mode $corner \
        [get_full_name $driver] $net [get_property $driver slew_max] [eco_net_load $net]]
}
foreach gate $gates {
    set iterm [[[ord::get_db_block] findInst $gate] findITerm Y]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        puts "GATE $mode $corner $gate/Y unconnected"
        continue
    }
    set pin [get_pins "$gate/Y"]
    puts [format "GATE %s %s %s/Y net %s slew %.1f load %.2f" $mode $corner \
        $gate [$net getName] [get_property $pin slew_max] [eco_net_load [$net getName]]]
}

# every slew and load limit in the design
puts "LIMITS $mode $corner slew violations [sta::max_slew_violation_count] capacitance violations [sta::max_capacitance_violation_count]"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "eco_timing: $mode $corner done"
