# Ahead of clock_tree_synthesis: scan chains, scan_en freed, clock roots prepared
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# scan chains, stitched by location on the placed flops
source [file join [file dirname [info script]] scan_stitch.tcl]

# scan_en
# The placed SDC still holds scan_en at 0, so that placement leaves its
# 8,400 SE pins on the port's net for the stitch. From the tree on, the flow
# reads the SDC with ::sdu_flow_sdc set, scan_en is free, and repair after
# the tree buffers it and times the shift paths for hold.
set ::sdu_flow_sdc 1
unset_case_analysis [get_ports scan_en]

# clock wire RC
# The platform estimates clock wires at 51 ohm/um, while the trunk and
# branches run on M5 and above at 19, so the tree is sized for M5.
set_wire_rc -clock -layer M5

# clk_cfg divider
# The tree builder moves each gate that drives a clock net, the AO22 too, to
# the middle of its sinks. The divider register and the AO22's clk_core
# input leave the net here, so that the AO22 is no sink of the clk_core tree;
# after the tree they join its root net, ahead of the trunk.
set core_root [$block findInst u_clock.u_mux.u_core_or]
set cfg_root [$block findInst u_clock.u_divider.u_cfg_mux]
set divider [get_cells -quiet {u_clock.u_divider.divider_q*}]
if {$core_root == "NULL" || $cfg_root == "NULL" || [llength $divider] != 1} {
    error "clock roots u_core_or, u_cfg_mux or the divider register not found"
}
set divider [$block findInst [get_full_name $divider]]
set core_net [[$core_root findITerm Y] getNet]
set ::sdu_divider_clocks [list [list [$divider getName] CLK] [list [$cfg_root getName] A1]]
foreach entry $::sdu_divider_clocks {
    [[$block findInst [lindex $entry 0]] findITerm [lindex $entry 1]] disconnect
}

# clk_status[3]
# The port's output buffer sits on the clk_core net, and the tree builder
# skips a net that already drives a buffer. It leaves the net here and is
# hung on the root net after the tree.
set ::sdu_status_buffer ""
foreach iterm [$core_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
        lappend ::sdu_status_buffer [[$iterm getInst] getName]
        $iterm disconnect
    }
}
utl::info FLW 921 "Clock: [llength $::sdu_status_buffer] buffers off the clk_core net: $::sdu_status_buffer."

# macro clock pins
# The tree builder puts the macros on a tree of their own, which clocked
# them 150 ps before the registers. Their clock pins leave the net here and
# get buffers on the register tree after it is built.
set ::sdu_macro_clocks {}
foreach inst [sdu_macros] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] == $core_net} {
            lappend ::sdu_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName]]
            $iterm disconnect
        }
    }
}
utl::info FLW 922 "Clock: [llength $::sdu_macro_clocks] macro clock pins off the clk_core net."
