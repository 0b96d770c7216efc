# Scan chains reordered by clock leaf, on a database with the clock tree built
#
# The stitch orders each chain by location before the tree exists, so about
# two hops in five join flops on different leaf buffers, and hold repair
# pads those hops against the skew between the leaves (run route-5). This
# file only defines procs; scan_leaf_order rewires the chains in the loaded
# block and reports the cross-leaf hops before and after.

# as in flow/scan_stitch.tcl
set ::scan_chain_count 4
set ::scan_chain_limit 3000
set ::scan_core_root u_clock.u_mux.u_core_or
set ::scan_cfg_root  u_clock.u_divider.u_cfg_mux

# Cell that drives a flop's clock pin: its leaf buffer, or the clock gate of a gated branch
proc scan_leaf_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net == "NULL" || [$net getFirstOutput] == "NULL"} {
        error "clock pin of [sdu_leaf_name $inst] is open"
    }
    return [[[$net getFirstOutput] getInst] getName]
}

proc sdu_leaf_name {object} {
    return [string map {\\ ""} [$object getName]]
}

# Returns core or cfg, the clock root behind a flop, as the stitch defines it
proc scan_leaf_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net != "NULL" && [$net getFirstOutput] != "NULL"} {
        set source [[$net getFirstOutput] getInst]
        set name [sdu_leaf_name $source]
        if {$name == $::scan_core_root} {
            return core
        }
        if {$name == $::scan_cfg_root} {
            return cfg
        }
        set master [[$source getMaster] getName]
        if {[string match "ICG*" $master]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set net [[$source findITerm A] getNet]
        } else {
            break
        }
    }
    error "clock of [sdu_leaf_name $inst] reaches neither $::scan_core_root nor $::scan_cfg_root"
}

# Cells with one signal input and one output pass a chain on.
proc scan_leaf_is_repeater {master} {
    if {[$master getType] == "BLOCK" || [$master findMTerm CLK] != "NULL"} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$mterm getIoType] == "INPUT"} {
            incr inputs
        } elseif {[$mterm getIoType] == "OUTPUT"} {
            incr outputs
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc scan_leaf_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Returns {target inverters cells}: the scan input or scan_out port that a
# net reaches through repeaters, and the inverters and repeaters on the way
proc scan_leaf_next {net index} {
    set targets {}
    set queue [list [list $net {}]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net path
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[[$iterm getMTerm] getName] == "SI" && [$master findMTerm SE] != "NULL"} {
                lappend targets [list $inst $path]
            } elseif {[scan_leaf_is_repeater $master]} {
                set output [[scan_leaf_output $inst] getNet]
                if {$output != "NULL"} {
                    lappend queue [list $output [concat $path $inst]]
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] == "scan_out\[$index\]"} {
                lappend targets [list port $path]
            }
        }
    }
    if {[llength $targets] != 1} {
        error "chain $index forks or stops after [sdu_leaf_name $net]: [llength $targets] targets"
    }
    lassign [lindex $targets 0] target path
    set inverters 0
    foreach inst $path {
        incr inverters [string match "INV*" [[$inst getMaster] getName]]
    }
    return [list $target $inverters $path]
}

# Returns {flops inverters hop_cells}: chain index from scan_in to scan_out,
# and the inverters and repeaters on its hops between flops
proc scan_leaf_trace {index} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port == "NULL" || [$port getNet] == "NULL"} {
        error "no net on scan_in\[$index\]"
    }
    set net [$port getNet]
    set flops {}
    set inverters 0
    set hop_cells {}
    while {1} {
        lassign [scan_leaf_next $net $index] target count cells
        if {$target == "port"} {
            break
        }
        if {[llength $flops]} {
            incr inverters $count
            lappend hop_cells {*}$cells
        }
        lappend flops $target
        if {[llength $flops] > $::scan_chain_limit} {
            error "chain $index runs past $::scan_chain_limit flops"
        }
        set net [[$target findITerm QN] getNet]
        if {$net == "NULL"} {
            error "QN of [sdu_leaf_name $target] is open"
        }
    }
    return [list $flops $inverters $hop_cells]
}

proc scan_leaf_centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Returns {cross_leaf_hops um}: flop-to-flop hops of one order
proc scan_leaf_measure {flops} {
    set cross 0
    set length 0.0
    set previous ""
    foreach inst $flops {
        lassign [scan_leaf_centre $inst] x y
        if {$previous != ""} {
            lassign $previous leaf x0 y0
            if {$leaf != [scan_leaf_of $inst]} {
                incr cross
            }
            set length [expr {$length + abs($x - $x0) + abs($y - $y0)}]
        }
        set previous [list [scan_leaf_of $inst] $x $y]
    }
    return [list $cross $length]
}

# New order of one run of flops on the same clock root. The flops of a leaf
# go together, leaves in the order of their flops' median place in the
# serpentine, which keeps a leaf on the half of the band that holds most of it. The run's first and
# last flops keep their places, so the chain's ends and its clk_cfg
# crossings stay as stitched.
proc scan_leaf_run_order {run} {
    if {[llength $run] < 3} {
        return $run
    }
    set first [lindex $run 0]
    set last [lindex $run end]
    set members [dict create]
    set index 0
    foreach inst [lrange $run 1 end-1] {
        dict lappend members [scan_leaf_of $inst] [list [incr index] $inst]
    }
    set first_leaf [scan_leaf_of $first]
    set last_leaf [scan_leaf_of $last]

    # A leaf that holds both ends is split at the middle of the run.
    set groups {}
    dict for {leaf entries} $members {
        set places [lsort -integer [lmap entry $entries {lindex $entry 0}]]
        set median [lindex $places [expr {[llength $places] / 2}]]
        if {$leaf == $first_leaf && $leaf == $last_leaf} {
            set half [expr {[llength $run] / 2}]
            set early [lmap entry $entries {expr {[lindex $entry 0] < $half ? $entry : [continue]}}]
            set late [lmap entry $entries {expr {[lindex $entry 0] >= $half ? $entry : [continue]}}]
            lappend groups [list -1 $early] [list [llength $run] $late]
        } elseif {$leaf == $first_leaf} {
            lappend groups [list -1 $entries]
        } elseif {$leaf == $last_leaf} {
            lappend groups [list [llength $run] $entries]
        } else {
            lappend groups [list $median $entries]
        }
    }
    # Within a leaf each next flop is the nearest one left, from where the
    # chain stands, since a leaf's flops can lie on both halves of the band.
    set order [list $first]
    lassign [scan_leaf_centre $first] x y
    foreach group [lsort -real -index 0 $groups] {
        set left [lmap entry [lindex $group 1] {concat [lindex $entry 1] [scan_leaf_centre [lindex $entry 1]]}]
        while {[llength $left]} {
            set best 0
            set best_distance ""
            set position 0
            foreach item $left {
                lassign $item inst fx fy
                set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                if {$best_distance == "" || $distance < $best_distance} {
                    set best $position
                    set best_distance $distance
                }
                incr position
            }
            lassign [lindex $left $best] inst x y
            lappend order $inst
            set left [lreplace $left $best $best]
        }
    }
    lappend order $last
    return $order
}

# Reorders every chain of the loaded block. Each chain keeps its flops, its
# ends and its clock runs; only the hops between flops change.
proc scan_leaf_order {} {
    set block [ord::get_db_block]
    set before_cross 0
    set after_cross 0
    set before_length 0.0
    set after_length 0.0
    set removed 0
    for {set index 0} {$index < $::scan_chain_count} {incr index} {
        lassign [scan_leaf_trace $index] flops inverters hop_cells
        lassign [scan_leaf_measure $flops] cross length
        incr before_cross $cross
        set before_length [expr {$before_length + $length}]

        # runs of one clock root, as the stitch left them
        set runs {}
        set run {}
        set root ""
        foreach inst $flops {
            set flop_root [scan_leaf_root $inst]
            if {$flop_root != $root && [llength $run]} {
                lappend runs $run
                set run {}
            }
            set root $flop_root
            lappend run $inst
        }
        lappend runs $run
        set order {}
        foreach run $runs {
            lappend order {*}[scan_leaf_run_order $run]
        }
        if {[llength $order] != [llength $flops] || [lindex $order 0] != [lindex $flops 0]
            || [lindex $order end] != [lindex $flops end]} {
            error "chain $index: new order lost its ends or flops"
        }

        # Each hop becomes QN straight to SI, as stitched. The QN outputs
        # invert, so the chain's parity is the flop count plus any
        # inverters that repair left on a hop, which must be even to drop.
        if {$inverters % 2} {
            error "chain $index has an odd number of inverters on its hops"
        }
        set previous [lindex $order 0]
        foreach inst [lrange $order 1 end] {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect [[$previous findITerm QN] getNet]
            set previous $inst
        }

        # Repeaters of the old hops that now drive nothing
        set changed 1
        while {$changed} {
            set changed 0
            set kept {}
            foreach cell $hop_cells {
                set output [[scan_leaf_output $cell] getNet]
                set loads 0
                if {$output != "NULL"} {
                    foreach iterm [$output getITerms] {
                        incr loads [$iterm isInputSignal]
                    }
                    incr loads [llength [$output getBTerms]]
                }
                if {$loads == 0} {
                    odb::dbInst_destroy $cell
                    if {$output != "NULL"} {
                        odb::dbNet_destroy $output
                    }
                    incr removed
                    set changed 1
                } else {
                    lappend kept $cell
                }
            }
            set hop_cells $kept
        }

        lassign [scan_leaf_trace $index] traced
        if {$traced != $order} {
            error "chain $index does not trace in its new order"
        }
        lassign [scan_leaf_measure $order] new_cross new_length
        incr after_cross $new_cross
        set after_length [expr {$after_length + $new_length}]
        utl::info FLW 913 [format "Scan chain %d by leaf: %d flops in %d clock runs, cross-leaf hops %d to %d, %.0f to %.0f um of hops." \
            $index [llength $order] [llength $runs] $cross $new_cross $length $new_length]
    }
    utl::info FLW 914 [format "Scan by leaf: cross-leaf hops %d to %d, %.0f to %.0f um of hops, %d hop repeaters removed." \
        $before_cross $after_cross $before_length $after_length $removed]
    return [list $before_cross $after_cross $removed]
}
