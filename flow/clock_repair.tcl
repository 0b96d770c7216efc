# After clock_tree_synthesis: macros and clk_status[3] on the tree, trunk rule, constraints on the built tree, repair
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set core_net [[[$block findInst u_clock.u_mux.u_core_or] findITerm Y] getNet]

# Returns the leaf buffers of the tree below net: buffers whose output drives
# a register clock pin.
proc sdu_leaf_buffers {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output != "NULL"} {
                    lappend queue $output
                }
            } elseif {[[$iterm getMTerm] getName] == "CLK"} {
                set driver [$net getFirstOutput]
                if {$driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                    lappend leaves [$driver getInst]
                }
            }
        }
    }
    return [lsort -unique $leaves]
}

proc sdu_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# root buffers
# The tree builder hangs the register tree on the clk_core net through two
# BUFx16f in series at one spot (27 ps at SS), and the gated trees' delay
# buffers and the divider 60 to 80 um away, whose wire slowed the OR's edge
# (55 ps to the first buffer, 117 ps of slew at the divider at TT). The
# first of two buffers in series goes, and every buffer on the net stands
# beside the OR.
set core_root [$block findInst u_clock.u_mux.u_core_or]
lassign [$core_root getLocation] root_x root_y
set bypassed 0
foreach iterm [$core_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
            lappend loads $load
        }
    }
    if {[llength $loads] == 1 && [llength [$output getBTerms]] == 0} {
        set next [lindex $loads 0]
        if {[string match BUF* [[[$next getInst] getMaster] getName]]} {
            $next disconnect
            $next connect $core_net
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr bypassed
        }
    }
}
set root_buffers 0
foreach iterm [$core_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {$root_x + [sdu_um 2.0] * $root_buffers}] $root_y
        incr root_buffers
    }
}
utl::info FLW 937 "Clock: $bypassed root buffers in series removed, $root_buffers beside the OR."

# tree buffers at their loads
# The tree builder places each branch buffer where its H-tree puts the
# branch point, which can fall on a macro. Legalized to a macro's far side,
# a level-5 buffer of the second floorplan stood at x = 395 um with all its
# 22 leaf buffers at 262 to 293 um (231 ps on one net at FF). Each tree
# buffer whose loads' centre lies more than 5 um away moves there, lowest
# level first, before the tree is legalized and timed, which keeps each
# branch on the side of its loads. The buffers on the root net stay at
# the OR.
set depths {}
set queue [list [list $core_net 0]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output != "NULL" && ![dict exists $depths [$inst getName]]} {
                dict set depths [$inst getName] $depth
                lappend queue [list $output [expr {$depth + 1}]]
            }
        }
    }
}
set moved 0
set order [lsort -integer -decreasing -stride 2 -index 1 $depths]
foreach {name depth} $order {
    set inst [$block findInst $name]
    if {$inst == "NULL" || [[$inst findITerm A] getNet] == $core_net} {
        continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [sdu_centre [[$iterm getInst] getBBox]]
        }
    }
    if {![llength $loads]} {
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        lassign $load x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    lassign [sdu_centre [$inst getBBox]] bx by
    if {abs($bx - $x) + abs($by - $y) > [sdu_um 5.0]} {
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        incr moved
    }
}
detailed_placement
utl::info FLW 935 "Clock: $moved of [dict size $depths] tree buffers moved to their loads."

# macro clock pins
# Each macro gets a buffer beside its clock pins, driven by the net that
# drives the nearest leaf buffer, so that its clock arrives with the
# registers' and its 25 fF a pin stay off the leaf nets.
set leaves [sdu_leaf_buffers $core_net]
if {![llength $leaves]} {
    error "no leaf buffer under the clk_core net: the tree was not built"
}
set macro_pins {}
foreach entry $::sdu_macro_clocks {
    lassign $entry name pin
    dict lappend macro_pins $name $pin
}
set count 0
dict for {name pins} $macro_pins {
    set buffer_master [[ord::get_db] findMaster [expr {[llength $pins] > 1 ? "BUFx12_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]]
    set inst [$block findInst $name]
    lassign [sdu_centre [[$inst findITerm [lindex $pins 0]] getBBox]] x y
    set nearest ""
    foreach leaf $leaves {
        lassign [sdu_centre [$leaf getBBox]] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$nearest == "" || $distance < [lindex $nearest 1]} {
            set nearest [list $leaf $distance]
        }
    }
    set parent [[[lindex $nearest 0] findITerm A] getNet]
    set buffer [odb::dbInst_create $block $buffer_master "clkmacro_$count"]
    set net [odb::dbNet_create $block "clkmacro_net_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        [$inst findITerm $pin] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
}
utl::info FLW 930 "Clock: $count macro clock buffers on the clk_core tree, [llength $leaves] leaf buffers."

# clock mux
# The tree builder gives each source clock a tree to its clock gate, and
# moves the OR to the middle of the clk_core sinks, 40 um from the gates.
# The gates take their source ports directly and move beside the OR.
set core_root [$block findInst u_clock.u_mux.u_core_or]
lassign [$core_root getLocation] root_x root_y
set removed 0
foreach source {a b scan} {
    set gate [$block findInst u_clock.u_mux.u_gate_$source.u_icg]
    set clock [$gate findITerm CLK]
    set net [$clock getNet]
    set chain {}
    while {[llength [$net getBTerms]] == 0} {
        set driver [[$net getFirstOutput] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} {
            error "clock of [$gate getName] comes from [$driver getName], not a buffer"
        }
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    $clock disconnect
    $clock connect $net
    foreach buffer $chain {
        set output [[$buffer findITerm Y] getNet]
        if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            incr removed
        }
    }
    $gate setLocation [expr {$root_x - [sdu_um 3.0]}] $root_y
}
utl::info FLW 933 "Clock: mux gates on their source ports, $removed source tree buffers removed."

# scan clock input buffer
# In shift the test controller's scan clock arrives with a 250 ps edge
# (constraints/shift.sdc). A buffer beside the pin restores it, so that the
# 45 um to the mux, the scan gate and the mux's scan_clk synchronizers see
# a sharp edge.
set scan_port [$block findBTerm scan_clk]
set scan_net [$scan_port getNet]
set scan_gate_clock [[$block findInst u_clock.u_mux.u_gate_scan.u_icg] findITerm CLK]
if {[$scan_gate_clock getNet] != $scan_net} {
    error "scan_clk does not drive the scan gate"
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] scan_clk_input]
set output [odb::dbNet_create $block scan_clk_input_net]
$output setSigType CLOCK
foreach iterm [$scan_net getITerms] {
    $iterm disconnect
    $iterm connect $output
}
[$buffer findITerm A] connect $scan_net
[$buffer findITerm Y] connect $output
lassign [sdu_centre [$scan_port getBBox]] pin_x pin_y
set core [[$block getCoreArea] yMax]
$buffer setLocation $pin_x [expr {min($pin_y, $core) - [[$buffer getMaster] getHeight]}]
$buffer setPlacementStatus PLACED
utl::info FLW 945 "Clock: scan_clk input buffer beside the pin."

# clk_cfg divider
# The divider register takes clk_core from the root net, ahead of the trunk,
# so that clk_cfg's tree starts about as early as clk_core's and its
# registers are clocked with clk_core's. On a leaf net clk_cfg came a whole
# insertion delay late (430 ps at FF) and its registers missed hold against
# clk_core by 176 ps. The AO22's bypass input also takes the root, through
# two buffers that stand in for the divider's clock-to-output, so that shift
# sees about the same clk_cfg arrival as the functional modes.
# The divider sits beside the clk_cfg registers, 60 um from the OR, so it
# takes its clock through a buffer beside the OR, and the bypass line starts
# there too; on the root net's own wire its clock pin saw 117 ps of slew at TT,
# and behind a BUFx4 71.1 ps (run signoff-3, against 60), so the buffer is a
# BUFx12f, whose lower output resistance leaves the wire's own share.
set divider [$block findInst [lindex $::sdu_divider_clocks 0 0]]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clkcfg_divider_clock]
set output [odb::dbNet_create $block clkcfg_divider_clock_net]
$output setSigType CLOCK
[$buffer findITerm A] connect $core_net
[$buffer findITerm Y] connect $output
$buffer setLocation [expr {$root_x - [sdu_um 2.0]}] $root_y
$buffer setPlacementStatus PLACED
[$divider findITerm [lindex $::sdu_divider_clocks 0 1]] connect $output
lassign [sdu_centre [[$block findInst [lindex $::sdu_divider_clocks 1 0]] getBBox]] x y
set net $core_net
foreach stage {0 1} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "clkcfg_bypass_$stage"]
    set output [odb::dbNet_create $block "clkcfg_bypass_net_$stage"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    if {$stage == 0} {
        $buffer setLocation [expr {$root_x - [sdu_um 4.0]}] $root_y
    } else {
        $buffer setLocation $x $y
    }
    $buffer setPlacementStatus PLACED
    set net $output
}
[[$block findInst [lindex $::sdu_divider_clocks 1 0]] findITerm [lindex $::sdu_divider_clocks 1 1]] connect $net
utl::info FLW 934 "Clock: divider on the root net [$core_net getName], bypass input behind two buffers."

# clk_cfg tree
# The tree builder gave clk_cfg's 247 sinks, all in one box at the north
# middle, six levels: three buffers to the model unit's clock gates, delay
# buffers to match the gates, and a two-level tree under each gate, which
# took 167 ps after the AO22 at SS (run route-5). The tree is rebuilt here
# in two levels: one root buffer on the AO22 drives every clock gate and
# one leaf buffer for each cluster of ungated registers. Each gate drives
# its registers directly, or through leaf buffers where it has more than
# one cluster.
set cfg_cluster 16
set cfg_net [[[$block findInst u_clock.u_divider.u_cfg_mux] findITerm Y] getNet]
set tree_cells {}
set gates {}
set ungated {}
set queue [list [list $cfg_net ""]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net gate
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
            set output [[$inst findITerm Y] getNet]
            if {[string match INV* $master] && $output != "NULL"} {
                error "inverter [$inst getName] drives [$output getName] in clk_cfg's tree"
            }
            lappend tree_cells $inst
            if {$output != "NULL"} {
                lappend queue [list $output $gate]
            }
        } elseif {[string match ICG* $master]} {
            if {$gate != ""} {
                error "clock gate [$inst getName] below clock gate $gate"
            }
            dict set gates [$inst getName] {}
            lappend queue [list [[$inst findITerm GCLK] getNet] [$inst getName]]
        } elseif {$gate == ""} {
            lappend ungated $iterm
        } else {
            dict lappend gates $gate $iterm
        }
    }
}

# Returns the centre of a list of iterms' instances
proc sdu_load_centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [sdu_centre [[$iterm getInst] getBBox]] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Connects pins to a new net driven by a new buffer at their centre, and
# returns the buffer's input iterm.
proc sdu_clock_buffer {master name pins} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm Y] connect $output
    lassign [sdu_load_centre $pins] x y
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    return [$buffer findITerm A]
}

# Splits pins into clusters of at most size by x, as even as the count allows
proc sdu_clusters {pins size} {
    if {[llength $pins] == 0} {
        return {}
    }
    set sorted [lsort -integer -index 0 [lmap iterm $pins {
        list [lindex [sdu_centre [[$iterm getInst] getBBox]] 0] $iterm
    }]]
    set count [expr {([llength $sorted] + $size - 1) / $size}]
    set per [expr {([llength $sorted] + $count - 1) / $count}]
    set clusters {}
    for {set first 0} {$first < [llength $sorted]} {incr first $per} {
        lappend clusters [lmap entry [lrange $sorted $first [expr {$first + $per - 1}]] {lindex $entry 1}]
    }
    return $clusters
}

set root_loads {}
set leaves 0
foreach cluster [sdu_clusters $ungated $cfg_cluster] {
    lappend root_loads [sdu_clock_buffer BUFx8_ASAP7_75t_L clkcfg_leaf_$leaves $cluster]
    incr leaves
}
dict for {name registers} $gates {
    set gate [$block findInst $name]
    $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
    set gated_net [[$gate findITerm GCLK] getNet]
    if {[llength $registers] == 0} {
        error "clock gate $name drives no register"
    }
    set clusters [sdu_clusters $registers $cfg_cluster]
    if {[llength $clusters] > 1} {
        foreach cluster $clusters {
            [sdu_clock_buffer BUFx8_ASAP7_75t_L clkcfg_leaf_$leaves $cluster] connect $gated_net
            incr leaves
        }
    } else {
        foreach iterm $registers {
            $iterm disconnect
            $iterm connect $gated_net
        }
    }
    lappend root_loads [$gate findITerm CLK]
}
[sdu_clock_buffer BUFx16f_ASAP7_75t_L clkcfg_root $root_loads] connect $cfg_net

# the tree builder's cells and nets
foreach inst $tree_cells {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net != "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
utl::info FLW 944 "Clock: clk_cfg tree rebuilt, [llength $tree_cells] cells removed, [dict size $gates] clock gates and $leaves leaf buffers on one root buffer."

# The tree as built, for the clock check ahead of timing repair
write_db $::env(RESULTS_DIR)/4_1_tree.odb

# clk_status[3] on the root net, ahead of the tree
foreach name $::sdu_status_buffer {
    [[$block findInst $name] findITerm A] connect $core_net
}

# trunk rule
# The nets between the root and the leaf buffers carry three times the
# width and twice the spacing on M6 and M7, where the global router puts
# them. At twice the width, their short jogs across the preferred direction
# were 64 nm wide, an even multiple of the minimum, which the kit's deck
# forbids (89 M6.W.3 and 20 M7.W.3 markers, run signoff-3); 96 nm is an odd
# multiple and keeps the trunk's resistance below the default width's.
# M4 and M5 keep the default width and spacing (flow/route_detail.tcl).
create_ndr -name sdu_trunk -width {M4:M5 *1 M6:M7 *3} -spacing {M4:M5 *1 M6:M7 *2}
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] != "CLOCK" || [$net getFirstOutput] == "NULL"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set leaf 1
        }
    }
    if {!$leaf && [llength [$net getBTerms]] == 0} {
        assign_ndr -ndr sdu_trunk -net [$net getName]
        incr trunks
    }
}
utl::info FLW 931 "Clock: $trunks trunk nets on rule sdu_trunk."
global_connect

# constraints on the built tree
# The placed SDC has port delays against the ideal clocks. They are removed
# before the SDC is read again, now against the registers' mean arrival.
# It also holds the hold false path from the reset pins, written before
# ::sdu_flow_sdc was set, in one exception with test_mode. That exception is
# removed, so that the resets get shift's hold budget from the mode's SDC
# and test_mode its own false path again.
foreach clock {clk_core clk_cfg} {
    unset_input_delay -clock [get_clocks $clock] [all_inputs]
    unset_output_delay -clock [get_clocks $clock] [all_outputs]
}
unset_path_exceptions -hold -from [get_ports {rst_n s_axi_aresetn}]
set ::clock_tree_built 1
source $::env(SDU_SDC)
set_propagated_clock [all_clocks]

# hold margin at the macros
# After detailed routing two write-data pins of the fourth reorder macro
# missed hold at FF by 1.9 ps (run signoff-3), about 17 ps below the
# global-route estimate that the repair had taken to its 15 ps margin: the
# macros' clock buffers, matched to the registers' median, arrive after the
# data's launching registers. For the flow's repairs only, each macro clock
# pin gets 10 ps more hold uncertainty than the mode's 8 ps (and the mode's
# 25 ps for setup, since a pin's value replaces the clock's). The SDC written
# with the database carries it; sign-off reads the modes' own SDCs.
set macro_pins [get_pins -of_objects [get_nets clkmacro_net_*] -filter "direction == input"]
if {[llength $macro_pins] != [llength $::sdu_macro_clocks]} {
    error "[llength $macro_pins] macro clock pins on the macro clock nets, [llength $::sdu_macro_clocks] expected"
}
set_clock_uncertainty -setup 25.0 $macro_pins
set_clock_uncertainty -hold 18.0 $macro_pins
utl::info FLW 943 "Clock: hold uncertainty 18 ps at [llength $::sdu_macro_clocks] macro clock pins for repair."
estimate_parasitics -placement

# Each reset pin must now have a timed hold path, so that the repairs see it.
foreach port {rst_n s_axi_aresetn} {
    set ends [find_timing_paths -path_delay min -from [get_ports $port]]
    if {[llength $ends] == 0} {
        error "no hold path from $port after the SDC was read again"
    }
    utl::info FLW 946 "Clock: hold from $port timed, slack [format %.1f [get_property [lindex $ends 0] slack]] ps."
}
source [file join [file dirname [info script]] clock_balance.tcl]

# scan chains by clock leaf
# About two hops in five joined flops on different leaf buffers, and they
# took 3,138 of route-5's 7,733 hold buffers, so each chain is reordered
# under the built tree, its ends and clock runs kept.
source [file join [file dirname [info script]] scan_leaf_order.tcl]
scan_leaf_order
estimate_parasitics -placement

# mode and scan ports
# buffer_ports passes over inputs under case analysis, and the stitch joined
# scan_in and scan_out straight to flops, so each port that lacks one gets a
# buffer here. The clock ports are left to the tree.
set buffered {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    if {[$port getName] in {clk_a clk_b scan_clk}} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {
        expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] ? "buffer" : "other"}
    }]
    if {[llength $loads] == 0 || ([llength $loads] == 1 && $loads == "buffer")} {
        continue
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] \
        -buffer_name "port_buffer_[llength $buffered]" -net_name "port_net_[llength $buffered]"
    lappend buffered [$port getName]
}
utl::info FLW 932 "Ports buffered: $buffered"

# scan_en tree
# The repair in this session left scan_en's 8,448 SE pins on its one port
# buffer (a 3.8 ns edge at SS), which the same command in a fresh session
# buffered with 127 cells, so the net gets a two-level tree here: the loads
# in x order, 48 to a BUFx4 at their centre, and 12 of those to a BUFx12.
# Repair then sizes the tree like any other net.
proc sdu_split_net {net master size prefix} {
    set block [ord::get_db_block]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list [lindex [sdu_centre [[$iterm getInst] getBBox]] 0] $iterm]
        }
    }
    set loads [lsort -integer -index 0 $loads]
    set count 0
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set buffer [odb::dbInst_create $block $master "${prefix}_$count"]
        set output [odb::dbNet_create $block "${prefix}_net_$count"]
        set sum_x 0
        set sum_y 0
        foreach entry $group {
            set iterm [lindex $entry 1]
            lassign [sdu_centre [[$iterm getInst] getBBox]] x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        incr count
    }
    return $count
}
set scan_enable [[[$block findBTerm scan_en] getNet] getName]
set scan_net [$block findNet $scan_enable]
foreach iterm [$scan_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set scan_net [[[$iterm getInst] findITerm Y] getNet]
    }
}
if {[llength [$scan_net getITerms]] > 200} {
    set leaves [sdu_split_net $scan_net [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] 48 scan_enable_leaf]
    set trunks [sdu_split_net $scan_net [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] 12 scan_enable_trunk]
    utl::info FLW 939 "scan_en: $leaves leaf and $trunks trunk buffers."
}

# repair
estimate_parasitics -placement
repair_design_helper
foreach net [$block getNets] {
    if {[$net getSigType] == "SIGNAL" && [llength [$net getITerms]] > 200} {
        error "net [$net getName] still drives [llength [$net getITerms]] pins after repair"
    }
}
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect
report_worst_slack -max
report_worst_slack -min
report_tns
