# Release 1.2: spectra saturated to [-7, 7] by spare gates, metal only
# Steps, one OpenROAD session each (SDU_ECO_STEP):
#   edit    on release 1.1's final database: spare gates wired in, touched
#           nets' wires removed
#   route   in a scratch session from the edited DEF: every other net made
#           special, so that the router can move none of it, and the touched
#           nets routed
#   splice  the touched nets' routes copied into the edited database
# Every name is found by query: the spectrum ports lead back to the result
# registers, and the spare groups are the cells on their tie nets.
set out $::env(SDU_ECO_OUT)
set step $::env(SDU_ECO_STEP)
set threads $::env(SDU_ECO_THREADS)

proc eco_fail {message} {
    puts "eco_saturation: FAIL $message"
    exit 1
}

proc eco_um {value} {
    format %.3f [expr {$value / 1000.0}]
}

proc eco_read_list {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    return $lines
}

proc eco_write_list {path lines} {
    set file [open $path w]
    puts $file [join $lines "\n"]
    close $file
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# truth tables over the four D nets, bit i of a table for input code i
proc eco_input_table {bit} {
    set table 0
    for {set code 0} {$code < 16} {incr code} {
        if {($code >> $bit) & 1} {
            set table [expr {$table | (1 << $code)}]
        }
    }
    return $table
}

# Smallest circuit of INV, NAND2 and NOR2 for the target table: fewest
# gates, then fewest levels, then fewest two-input gates.
proc eco_search {signals depths gates target limit} {
    global eco_best
    set count [llength $gates]
    if {$count > 0} {
        set last [lindex $signals end]
        if {$last == $target} {
            set used {}
            foreach gate $gates {
                foreach input [lrange $gate 1 end] {
                    lappend used $input
                }
            }
            set dangling 0
            for {set index 4} {$index < [llength $signals] - 1} {incr index} {
                if {[lsearch -exact $used $index] < 0} {
                    set dangling 1
                }
            }
            if {!$dangling} {
                set depth [lindex $depths end]
                set pairs 0
                foreach gate $gates {
                    if {[lindex $gate 0] ne "INV"} {
                        incr pairs
                    }
                }
                set score [list $count $depth $pairs]
                if {$eco_best eq "" || [eco_better $score [lindex $eco_best 0]]} {
                    set eco_best [list $score $gates]
                }
            }
        }
    }
    if {$count >= $limit} {
        return
    }
    set size [llength $signals]
    for {set a 0} {$a < $size} {incr a} {
        set value [expr {~[lindex $signals $a] & 0xffff}]
        eco_search [concat $signals $value] [concat $depths [expr {[lindex $depths $a] + 1}]] \
            [concat $gates [list [list INV $a]]] $target $limit
        for {set b [expr {$a + 1}]} {$b < $size} {incr b} {
            set depth [expr {max([lindex $depths $a], [lindex $depths $b]) + 1}]
            set and [expr {[lindex $signals $a] & [lindex $signals $b]}]
            set or [expr {[lindex $signals $a] | [lindex $signals $b]}]
            eco_search [concat $signals [expr {~$and & 0xffff}]] [concat $depths $depth] \
                [concat $gates [list [list NAND2 $a $b]]] $target $limit
            eco_search [concat $signals [expr {~$or & 0xffff}]] [concat $depths $depth] \
                [concat $gates [list [list NOR2 $a $b]]] $target $limit
        }
    }
}

proc eco_better {score best} {
    foreach new $score old $best {
        if {$new < $old} {
            return 1
        }
        if {$new > $old} {
            return 0
        }
    }
    return 0
}

proc eco_circuit {polarity} {
    global eco_best
    set target 0
    for {set code 0} {$code < 16} {incr code} {
        set value {}
        for {set bit 0} {$bit < 4} {incr bit} {
            lappend value [expr {(($code >> $bit) & 1) ^ [lindex $polarity $bit]}]
        }
        lassign $value b0 b1 b2 b3
        set result [expr {($b0 | ($b3 & !$b2 & !$b1)) ^ [lindex $polarity 0]}]
        if {$result} {
            set target [expr {$target | (1 << $code)}]
        }
    }
    set inputs {}
    for {set bit 0} {$bit < 4} {incr bit} {
        lappend inputs [eco_input_table $bit]
    }
    for {set limit 1} {$limit <= 5} {incr limit} {
        set eco_best ""
        eco_search $inputs {0 0 0 0} {} $target $limit
        if {$eco_best ne ""} {
            return $eco_best
        }
    }
    eco_fail "no circuit of five gates for polarity $polarity"
}

# routes of nets in a DEF, and their copy into a database
proc eco_def_entries {path names} {
    set wanted {}
    foreach name $names {
        dict set wanted $name 1
    }
    set entries {}
    set file [open $path]
    set section 0
    set current ""
    while {[gets $file line] >= 0} {
        if {[regexp {^NETS } $line]} {
            set section 1
            continue
        }
        if {!$section} {
            continue
        }
        if {[regexp {^END NETS} $line]} {
            break
        }
        if {[regexp {^    - (\S+)} $line -> name]} {
            set current [expr {[dict exists $wanted $name] ? $name : ""}]
        }
        if {$current ne ""} {
            dict append entries $current "$line\n"
        }
    }
    close $file
    return $entries
}

proc eco_routing {entry} {
    set start [string first "+ ROUTED" $entry]
    if {$start < 0} {
        return ""
    }
    return [string trim [string range $entry $start end]]
}

proc eco_encode {block tech net routing} {
    set tokens [regexp -all -inline {\S+} $routing]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set index 2
    set layer ""
    set x ""
    set y ""
    while {$index < [llength $tokens]} {
        set token [lindex $tokens $index]
        if {$token eq ";"} {
            break
        } elseif {$token eq "NEW"} {
            set layer ""
            incr index
            continue
        } elseif {$layer eq "" && [$tech findLayer $token] ne "NULL"} {
            set layer [$tech findLayer $token]
            $encoder newPath $layer ROUTED
        } elseif {$token eq "("} {
            set close [lsearch -start $index $tokens ")"]
            set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
            if {[lindex $values 0] ne "*"} {
                set x [lindex $values 0]
            }
            if {[lindex $values 1] ne "*"} {
                set y [lindex $values 1]
            }
            if {[llength $values] == 3} {
                $encoder addPoint $x $y [lindex $values 2]
            } else {
                $encoder addPoint $x $y
            }
            set index $close
        } elseif {$token eq "RECT"} {
            lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
            $encoder addRect $x1 $y1 $x2 $y2
            set index [expr {$index + 6}]
        } elseif {[$tech findVia $token] ne "NULL"} {
            $encoder addTechVia [$tech findVia $token]
        } elseif {[$block findVia $token] ne "NULL"} {
            $encoder addVia [$block findVia $token]
        } else {
            eco_fail "[$net getName]: cannot copy routing token $token"
        }
        incr index
    }
    $encoder end
}

set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]

# edit
if {$step eq "edit"} {
    read_db $::env(SDU_ECO_START)
    set block [ord::get_db_block]

    # result registers behind the spectrum ports, and each one's storage
    # polarity from the inverters between its QN and the port
    set registers {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^spec_data\[(\d+)\]$} [$bterm getName] -> bit]} {
            continue
        }
        set net [$bterm getNet]
        set inversions 0
        while 1 {
            set driver [eco_driver $net]
            if {$driver eq ""} {
                eco_fail "[$bterm getName] has no driver"
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match INV* $master]} {
                incr inversions
            } elseif {![string match BUF* $master]} {
                break
            }
            set net [[$inst findITerm A] getNet]
        }
        if {[[$driver getMTerm] getName] ne "QN"} {
            eco_fail "[$bterm getName] leads to [$inst getName]/[[$driver getMTerm] getName], not a register's QN"
        }
        set inverted [expr {1 - $inversions % 2}]
        dict set registers $bit [list $inst $inverted]
    }
    if {[dict size $registers] != 16} {
        eco_fail "[dict size $registers] spectrum bits found, 16 expected"
    }

    # spare groups: tie nets whose tie cell lies between 350 and 410 um
    set groups {}
    foreach net [$block getNets] {
        if {![regexp {^spare_(\d+)_low$} [$net getName] -> group]} {
            continue
        }
        set tie [[eco_driver $net] getInst]
        lassign [$tie getLocation] x y
        if {$x < 350000 || $x > 410000} {
            continue
        }
        set cells {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            foreach kind {INV NAND2 NOR2} {
                if {[string match ${kind}x* $master] && [lsearch -exact $cells $inst] < 0} {
                    lappend cells $inst
                }
            }
        }
        lappend groups [list $group $net $x $y $cells]
        puts "eco_saturation: spare group $group at [eco_um $x] [eco_um $y], [llength $cells] gates"
    }
    if {[llength $groups] == 0} {
        eco_fail "no spare group between 350 and 410 um"
    }

    # spare gates whose pins an earlier round could not reach by the rules
    set avoid {}
    if {[file exists $out/avoid.txt]} {
        set avoid [eco_read_list $out/avoid.txt]
    }

    set record {}
    set touched {}
    set used {}
    set dont_touch_nets {}
    for {set part 0} {$part < 4} {incr part} {
        # this part's four D nets and polarities
        set nets {}
        set polarity {}
        set flops {}
        set cx 0
        set cy 0
        for {set bit 0} {$bit < 4} {incr bit} {
            lassign [dict get $registers [expr {4 * $part + $bit}]] flop inverted
            lappend flops $flop
            lappend nets [[$flop findITerm D] getNet]
            lappend polarity $inverted
            lassign [$flop getLocation] x y
            set cx [expr {$cx + $x / 4.0}]
            set cy [expr {$cy + $y / 4.0}]
        }
        lassign [eco_circuit $polarity] score gates
        puts "eco_saturation: part $part polarity $polarity circuit $gates (gates, levels, two-input: $score)"

        # nearest group with the cells, nearest cells first
        set need {}
        foreach gate $gates {
            dict incr need [lindex $gate 0]
        }
        set order {}
        foreach group $groups {
            lassign $group name net x y cells
            lappend order [list [expr {hypot($x - $cx, $y - $cy)}] $group]
        }
        set chosen ""
        foreach entry [lsort -real -index 0 $order] {
            lassign [lindex $entry 1] name net x y cells
            set free {}
            foreach inst $cells {
                if {[lsearch -exact $used $inst] >= 0 || [lsearch -exact $avoid [$inst getName]] >= 0} {
                    continue
                }
                lassign [$inst getLocation] ix iy
                set kind [regsub {x.*} [[$inst getMaster] getName] {}]
                lappend free [list [expr {hypot($ix - $cx, $iy - $cy)}] [$inst getName] $kind $inst]
            }
            set enough 1
            dict for {kind count} $need {
                if {[llength [lsearch -all -index 2 $free $kind]] < $count} {
                    set enough 0
                }
            }
            if {$enough} {
                set chosen [list $name $net [lsort -real -index 0 [lsort -index 1 $free]]]
                break
            }
        }
        if {$chosen eq ""} {
            eco_fail "no spare group has the cells for part $part"
        }
        lassign $chosen group tie_net free

        # spares onto the D nets, the last gate onto bit 0's D pin
        set signals $nets
        set index 0
        foreach gate $gates {
            set kind [lindex $gate 0]
            set pick [lsearch -index 2 $free $kind]
            set inst [lindex $free $pick 3]
            set free [lreplace $free $pick $pick]
            lappend used $inst
            $inst setDoNotTouch 0
            $tie_net setDoNotTouch 0
            lappend dont_touch_nets $tie_net
            set output [odb::dbNet_create $block "eco_sat_${part}_$index"]
            $output setSigType SIGNAL
            set pins [expr {$kind eq "INV" ? {A} : {A B}}]
            foreach pin $pins input [lrange $gate 1 end] {
                set iterm [$inst findITerm $pin]
                $iterm disconnect
                $iterm connect [lindex $signals $input]
            }
            [$inst findITerm Y] connect $output
            lappend signals $output
            lassign [$inst getLocation] x y
            lappend record "spare [$inst getName] [[$inst getMaster] getName] at [eco_um $x] [eco_um $y] group $group part $part drives [$output getName]"
            incr index
        }
        set bit0 [[lindex $flops 0] findITerm D]
        $bit0 disconnect
        $bit0 connect [lindex $signals end]
        foreach net $signals {
            if {[lsearch -exact $touched $net] < 0} {
                lappend touched $net
            }
        }
        if {[lsearch -exact $touched $tie_net] < 0} {
            lappend touched $tie_net
        }
        for {set bit 0} {$bit < 4} {incr bit} {
            set flop [lindex $flops $bit]
            lassign [$flop getLocation] x y
            lappend record "register [$flop getName] part $part bit $bit at [eco_um $x] [eco_um $y] D [[lindex $nets $bit] getName] inverted [lindex $polarity $bit]"
        }
    }
    foreach inst $used {
        $inst setDoNotTouch 1
    }
    foreach net $dont_touch_nets {
        $net setDoNotTouch 1
    }

    # touched nets lose their wires and are routed again
    set names {}
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend names [$net getName]
        lappend record "net [$net getName]"
    }
    eco_write_list $out/touched_nets.txt $names
    eco_write_list $out/edit.rpt $record
    write_db $out/eco_edit.odb
    write_def $out/eco_edit.def
    puts "eco_saturation: edit done, [llength $used] spare gates, [llength $names] nets to route"
}

# route
if {$step eq "route"} {
    # Held nets are special here, and the router holds special wiring to its
    # spacing rules but not to the corner-to-corner rule. The scratch copy of
    # the technology therefore asks that corner spacing of shapes that do not
    # run alongside each other (a run of under 1 nm).
    set corner {M2 0.020 M3 0.020 M4 0.040 M5 0.040 M6 0.040 M7 0.040}
    set file [open $::env(TECH_LEF)]
    set text [read $file]
    close $file
    set layers {}
    set layer ""
    foreach line [split $text "\n"] {
        regexp {^LAYER (\S+)} $line -> layer
        if {[regexp {^ *SPACINGTABLE} $line]} {
            lappend layers $layer
        }
    }
    set lines {}
    set layer ""
    set tables 0
    set inside 0
    foreach line [split $text "\n"] {
        regexp {^LAYER (\S+)} $line -> layer
        if {![dict exists $corner $layer]} {
            lappend lines $line
            continue
        }
        set value [dict get $corner $layer]
        if {[lsearch -exact $layers $layer] < 0 && [regexp {^ *SPACING ([0-9.]+) ;} $line -> spacing]} {
            lappend lines " SPACINGTABLE"
            lappend lines "  PARALLELRUNLENGTH 0.000 0.001"
            lappend lines "  WIDTH 0.000 $value $spacing ;"
            incr tables
            continue
        }
        if {[regexp {^ *SPACINGTABLE} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^ *PARALLELRUNLENGTH 0.0 *$} $line]} {
            set line " PARALLELRUNLENGTH 0.0 0.001"
        } elseif {$inside && [regexp {^ *WIDTH ([0-9.]+) ([0-9.]+)( ;)?$} $line -> width spacing end]} {
            set line " WIDTH $width [expr {max($spacing, $value)}] $spacing$end"
            if {$end ne ""} {
                set inside 0
                incr tables
            }
        }
        lappend lines $line
    }
    if {$tables != [dict size $corner]} {
        eco_fail "$tables of [dict size $corner] layers given a corner spacing table"
    }
    set file [open $out/tech_scratch.lef w]
    puts -nonewline $file [join $lines "\n"]
    close $file
    foreach lef [concat $out/tech_scratch.lef [lrange $lefs 1 end]] {
        read_lef $lef
    }
    read_def $out/eco_edit.def
    set block [ord::get_db_block]
    set touched [lsort [eco_read_list $out/touched_nets.txt]]

    # The path iterator leaves out the routes' patches (RECT), so they are
    # read from the DEF.
    set patches {}
    set file [open $out/eco_edit.def]
    set section 0
    set name ""
    while {[gets $file line] >= 0} {
        if {[regexp {^NETS } $line]} {
            set section 1
        } elseif {[regexp {^END NETS} $line]} {
            break
        } elseif {$section && [regexp {^    - (\S+)} $line -> name]} {
        } elseif {$section && [regexp {RECT} $line]} {
            if {![regexp {(?:NEW|ROUTED) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
                    $line -> layer x y dx1 dy1 dx2 dy2]} {
                eco_fail "cannot read the patch of $name: $line"
            }
            dict lappend patches $name [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] \
                [expr {$x + $dx2}] [expr {$y + $dy2}]]
        }
    }
    close $file

    # Every other net becomes special with its shapes as special wires, so
    # that neither router moves it.
    set tech [ord::get_db_tech]
    set held 0
    set patched 0
    foreach net [$block getNets] {
        if {[lsearch -exact -sorted $touched [$net getName]] >= 0 || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set swire [odb::dbSWire_create $net ROUTED]
            set paths [odb::dbWirePathItr]
            set path [odb::dbWirePath]
            set shape [odb::dbWirePathShape]
            $paths begin $wire
            while {[$paths getNextPath $path]} {
                while {[$paths getNextShape $shape]} {
                    set box [$shape cget -shape]
                    if {[$box isVia]} {
                        set point [$shape cget -point]
                        set via [$box getTechVia]
                        if {$via eq "NULL"} {
                            set via [$box getVia]
                        }
                        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
                    } else {
                        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] \
                            [$box xMax] [$box yMax] NONE
                    }
                }
            }
            if {[dict exists $patches [$net getName]]} {
                foreach patch [dict get $patches [$net getName]] {
                    lassign $patch layer x1 y1 x2 y2
                    odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
                    incr patched
                }
            }
            odb::dbWire_destroy $wire
        }
        $net setSpecial
        incr held
    }
    puts "eco_saturation: $held nets held as special, with $patched patches"

    # The router holds special wiring to its spacing rules but not to the
    # corner-to-corner rules, so a corner that an earlier round left too
    # close becomes an obstruction on its layer.
    set keepouts 0
    if {[file exists $out/keepouts.txt]} {
        foreach line [eco_read_list $out/keepouts.txt] {
            lassign $line layer x1 y1 x2 y2
            odb::dbObstruction_create $block [$tech findLayer $layer] \
                [expr {$x1 - 10}] [expr {$y1 - 10}] [expr {$x2 + 10}] [expr {$y2 + 10}]
            incr keepouts
        }
    }
    puts "eco_saturation: $keepouts keep-outs from earlier rounds"

    set_thread_count $threads
    set_routing_layers -signal M2-M7
    global_route -verbose

    # experiment: nets named in regular.txt go back to regular wiring after
    # the global route, without guides
    if {[file exists $out/regular.txt]} {
        set names [eco_read_list $out/regular.txt]
        set entries [eco_def_entries $out/eco_edit.def $names]
        foreach name $names {
            set net [$block findNet $name]
            foreach swire [$net getSWires] {
                odb::dbSWire_destroy $swire
            }
            $net clearSpecial
            eco_encode $block $tech $net [eco_routing [dict get $entries $name]]
        }
        puts "eco_saturation: [llength $names] nets back to regular wiring"
    }
    detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 20 -verbose 1
    write_def $out/eco_route.def
    puts "eco_saturation: route done"
}

# splice
if {$step eq "splice"} {
    read_db $out/eco_edit.odb
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set touched [eco_read_list $out/touched_nets.txt]
    set routed [eco_def_entries $out/eco_route.def $touched]
    foreach name $touched {
        set net [$block findNet $name]
        if {$net eq "NULL" || ![dict exists $routed $name]} {
            eco_fail "net $name missing"
        }
        set routing [eco_routing [dict get $routed $name]]
        if {$routing eq ""} {
            eco_fail "net $name was not routed"
        }
        eco_encode $block $tech $net $routing
    }

    # the copies must read back as the router wrote them
    write_def $out/eco_splice.def
    set copied [eco_def_entries $out/eco_splice.def $touched]
    foreach name $touched {
        if {[eco_routing [dict get $copied $name]] ne [eco_routing [dict get $routed $name]]} {
            eco_fail "net $name differs from its route after the copy"
        }
    }
    # the sign-off's routing rules around the touched nets, every net regular
    set dbu [$block getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach name $touched {
        foreach {- x y} [regexp -all -inline {\( (-?\d+) (-?\d+)} [eco_routing [dict get $routed $name]]] {
            lappend xs $x
            lappend ys $y
        }
    }
    set x1 [tcl::mathfunc::min {*}$xs]
    set x2 [tcl::mathfunc::max {*}$xs]
    set y1 [tcl::mathfunc::min {*}$ys]
    set y2 [tcl::mathfunc::max {*}$ys]
    set margin [expr {3 * $dbu}]
    set region [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    set spares {}
    foreach line [eco_read_list $out/edit.rpt] {
        if {[regexp {^spare (\S+) } $line -> name]} {
            lappend spares [$block findInst $name]
        }
    }
    $block setMaxRoutingLayer [$tech getRoutingLayerCount]
    drt::check_drc -box $region -output_file $out/check_drc.rpt -marker_name eco
    set file [open $out/check_drc.rpt]
    set markers {}
    set type ""
    set nets {}
    while {[gets $file line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            set nets {}
        } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
            set nets [regsub -all {net:} $sources {}]
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                $line -> bx1 by1 bx2 by2 layer]} {
            set ours 0
            foreach net $nets {
                if {[lsearch -exact $touched $net] >= 0} {
                    set ours 1
                }
            }
            if {$ours} {
                set mx1 [expr {round($bx1 * $dbu)}]
                set my1 [expr {round($by1 * $dbu)}]
                set mx2 [expr {round($bx2 * $dbu)}]
                set my2 [expr {round($by2 * $dbu)}]
                set cell -
                foreach inst $spares {
                    set box [$inst getBBox]
                    if {$mx2 >= [$box xMin] - 100 && $mx1 <= [$box xMax] + 100 \
                            && $my2 >= [$box yMin] - 100 && $my1 <= [$box yMax] + 100} {
                        set cell [$inst getName]
                    }
                }
                lappend markers [format "%s %d %d %d %d %s %s: %s" $layer $mx1 $my1 $mx2 $my2 $cell \
                    [regsub -all { } $type _] $nets]
            }
        }
    }
    close $file
    eco_write_list $out/markers.txt $markers
    puts "eco_saturation: [llength $markers] rule markers on the touched nets"
    foreach marker $markers {
        puts "eco_saturation: marker $marker"
    }

    write_db $::env(SDU_ECO_DB)
    puts "eco_saturation: splice done, [llength $touched] nets copied"
}
