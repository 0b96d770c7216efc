# Scan chains stitched by location, on a placed design ahead of the clock tree

set ::scan_chain_count 4
set ::scan_chain_limit 3000
set ::scan_column_width 2.0

# clock roots
# We put no lockup latch between clk_core and clk_cfg. In shift, clk_cfg is
# clk_core through the divider's AO22, one clock on two branches that the tree
# builder balances, so a hop between them is an ordinary timed path that gets
# hold repair. A scan flop on any other clock stops the script.
set ::scan_core_root u_clock.u_mux.u_core_or
set ::scan_cfg_root  u_clock.u_divider.u_cfg_mux

# The clk_cfg flops sit in their fence at the north middle. The northmost
# chain takes them as one group where its westward half passes them, which
# gives two crossings and keeps the chain's end on a clk_core flop near the
# west edge, so scan_out is timed from the same tree as the other chains.
set ::scan_cfg_chain 3

proc scan_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc scan_is_flop {master} {
    return [expr {[$master findMTerm SI] != "NULL" && [$master findMTerm SE] != "NULL"}]
}

# Returns core or cfg for the clock root that a flop's CLK pin traces back to.
# The trace passes buffers and clock gates, and counts inverters, since a
# falling-edge flop in a rising-edge chain would shift two places in one cycle.
proc scan_clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inversions 0
    while {$net != "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver == "NULL"} {
            error "clock of [scan_name $inst] has no driver on [scan_name $net]"
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        set name [scan_name $source]
        if {$name == $::scan_core_root || $name == $::scan_cfg_root} {
            if {$inversions % 2} {
                error "[scan_name $inst] is clocked on the falling edge"
            }
            return [expr {$name == $::scan_core_root ? "core" : "cfg"}]
        }
        if {[string match "ICG*" $master]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            if {[string match "INV*" $master]} {
                incr inversions
            }
            set net [[$source findITerm A] getNet]
        } else {
            error "clock of [scan_name $inst] comes from $name ($master), which is neither clk_core nor clk_cfg"
        }
    }
    error "clock of [scan_name $inst] is open"
}

# Orders flops {inst x y root} in columns of scan_column_width, eastward or
# westward, running up and down the columns in turn.
proc scan_serpentine {flops direction} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set column [expr {int(floor($x / $::scan_column_width))}]
        if {$direction == "west"} {
            set column [expr {-$column}]
        }
        set height [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $height $flop]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed {lindex $item 2}]
}

# Returns the centre of a box in um
proc scan_centre {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc scan_hop {from to} {
    lassign $from object x0 y0
    lassign $to object x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

set block [ord::get_db_block]

# scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable == "NULL"} {
    error "port scan_en has no net"
}

# scan flops as {instance x y root}
set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
    if {![scan_is_flop [$inst getMaster]]} {
        continue
    }
    set root [scan_clock_root $inst]
    set flop [concat $inst [scan_centre [$inst getBBox]] $root]
    if {$root == "core"} {
        lappend core_flops $flop
    } else {
        lappend cfg_flops $flop
    }
}
set total [expr {[llength $core_flops] + [llength $cfg_flops]}]
utl::info FLW 910 "Scan: $total flops, [llength $core_flops] on clk_core and [llength $cfg_flops] on clk_cfg."

# chain sizes, as even as the count allows
set sizes {}
for {set i 0} {$i < $::scan_chain_count} {incr i} {
    set size [expr {$total / $::scan_chain_count + ($i < $total % $::scan_chain_count)}]
    if {$size > $::scan_chain_limit} {
        error "chain $i would hold $size flops, over the limit of $::scan_chain_limit"
    }
    lappend sizes $size
}

# Bands of clk_core flops from south to north, one a chain. Each chain runs
# east through the south half of its band and back west through the north
# half, so that it starts and ends beside the scan pins on the west edge.
set core_flops [lsort -real -index 2 $core_flops]
set orders {}
set start 0
for {set i 0} {$i < $::scan_chain_count} {incr i} {
    set count [lindex $sizes $i]
    if {$i == $::scan_cfg_chain} {
        set count [expr {$count - [llength $cfg_flops]}]
    }
    set band [lrange $core_flops $start [expr {$start + $count - 1}]]
    incr start $count
    set half [expr {$count / 2}]
    set order [concat \
        [scan_serpentine [lrange $band 0 [expr {$half - 1}]] east] \
        [scan_serpentine [lrange $band $half end] west]]
    if {$i == $::scan_cfg_chain && [llength $cfg_flops]} {
        set cfg_x 0.0
        foreach flop $cfg_flops {
            set cfg_x [expr {$cfg_x + [lindex $flop 1]}]
        }
        set cfg_x [expr {$cfg_x / [llength $cfg_flops]}]
        set splice $half
        while {$splice < [llength $order] && [lindex $order $splice 1] > $cfg_x} {
            incr splice
        }
        set order [concat [lrange $order 0 [expr {$splice - 1}]] \
            [scan_serpentine $cfg_flops west] [lrange $order $splice end]]
    }
    lappend orders $order
}

# stitch
set total_length 0.0
set fixed_enables 0
for {set i 0} {$i < $::scan_chain_count} {incr i} {
    set order [lindex $orders $i]
    set input_port [$block findBTerm "scan_in\[$i\]"]
    set output_port [$block findBTerm "scan_out\[$i\]"]
    if {$input_port == "NULL" || $output_port == "NULL"} {
        error "no port scan_in\[$i\] or scan_out\[$i\]"
    }

    # scan_in to the first flop, then each QN to the next SI
    set net [$input_port getNet]
    if {$net == "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$i\]"]
        $input_port connect $net
    }
    set previous [concat $input_port [scan_centre [$input_port getBBox]]]
    set length 0.0
    set cfg_count 0
    set crossings 0
    set root [lindex $order 0 3]
    foreach flop $order {
        lassign $flop inst x y flop_root
        if {$flop_root == "cfg"} {
            incr cfg_count
        }
        if {$flop_root != $root} {
            incr crossings
            set root $flop_root
        }
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set enable [$inst findITerm SE]
        if {[$enable getNet] != $scan_enable} {
            $enable disconnect
            $enable connect $scan_enable
            incr fixed_enables
        }
        set length [expr {$length + [scan_hop $previous $flop]}]
        set previous $flop

        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net == "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_qn"]
            $qn connect $net
        }
    }

    # A chain that ends on a synchronizer's first stage would show that
    # stage's metastable output at scan_out in every functional mode.
    set last [lindex $order end 0]
    if {[string match "*.stage1_q*" [scan_name $last]]} {
        error "chain $i ends on synchronizer stage [scan_name $last]"
    }

    # last QN to scan_out, in place of the constant from the RTL
    set tie_net [$output_port getNet]
    $output_port disconnect
    $output_port connect $net
    if {$tie_net != "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set ties {}
        set loads 0
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend ties [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach tie $ties {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $tie_net
        }
    }
    set port_end [concat $output_port [scan_centre [$output_port getBBox]]]
    set length [expr {$length + [scan_hop $previous $port_end]}]
    set total_length [expr {$total_length + $length}]

    utl::info FLW 911 [format "Scan chain %d: %d flops, %d on clk_cfg, %d clock crossings, %.0f um of hops." \
        $i [llength $order] $cfg_count $crossings $length]
}
utl::info FLW 912 [format "Scan: %d chains, %.0f um of hops in all, %d enables reconnected." \
    $::scan_chain_count $total_length $fixed_enables]
