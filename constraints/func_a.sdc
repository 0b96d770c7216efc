# sdu, mode func_a: clk_a through the clock mux (ps, fF)

# source clocks, all running
create_clock -name clk_a -period 888.889 [get_ports clk_a]
create_clock -name clk_b -period 976.5625 [get_ports clk_b]
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

# mode pins
# clk_sel[0] requests clk_a. test_mode stays free: the test controller raises it
# in this mode to enter shift, so it is bounded below as a crossing.
set_case_analysis 0 [get_ports {clk_sel[0]}]

# The flow reads this file with ::sdu_flow_sdc set, so that scan_en stays
# free there and gets a buffer tree like any other net.
if {![info exists ::sdu_flow_sdc]} {
    # scan is off in this mode
    set_case_analysis 0 [get_ports scan_en]
}

# clock mux
set mux u_clock.u_mux
set core_pin [get_pins $mux.u_core_or/Y]

# The gates of clk_b and scan_clk stay closed in this mode, so only clk_a passes
# the OR. The clk_a gate's enable is left free: held at 1 it would pass no edge.
set_case_analysis 0 [get_pins $mux.u_gate_b.u_icg/ENA]
set_case_analysis 0 [get_pins $mux.u_gate_scan.u_icg/ENA]

# clk_core is clk_a as it leaves the OR of the gated clocks. It is combinational,
# so that its latency is traced along the clock and never through the gate enables.
create_generated_clock -name clk_core -source [get_ports clk_a] -master_clock clk_a \
    -divide_by 1 -combinational $core_pin

# clk_cfg divider
set cfg_mux u_clock.u_divider.u_cfg_mux

# The divider bypass is the scan source's on flag, which is low in this mode:
# the AO22 passes the divider register and blocks clk_core.
set_case_analysis 0 [get_pins $cfg_mux/A2]
set_case_analysis 1 [get_pins $cfg_mux/B2]

# clk_cfg is clk_core divided by two in the register ahead of the AO22. It is
# defined on the AO22 output, since one on the register itself crashes the tree builder.
create_generated_clock -name clk_cfg -source $core_pin -master_clock clk_core \
    -divide_by 2 [get_pins $cfg_mux/Y]

# uncertainty
set_clock_uncertainty -setup 25.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# shared part, beside this file (the flow reads a copy of this file from its results)
set sdc_dir [file dirname [info script]]
if {![file exists [file join $sdc_dir sdu_common.sdc]]} {
    set sdc_dir [file dirname $::env(SDC_FILE)]
}
source [file join $sdc_dir sdu_common.sdc]

# test ports, idle in this mode
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports scan_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {scan_en scan_in[*]}]

# resets
set resets [get_ports {rst_n s_axi_aresetn}]

# Both resets are asynchronous at the pins and enter each domain through two
# plain registers. They are bounded like the crossings of the mux.
set_max_delay -ignore_clock_latency $async_bound -from $resets
# The reset synchronizers take either value at an edge, so no hold bound applies.
# The flow instead holds the resets to shift's hold budget, below; before it
# reads this file after the tree, flow/clock_repair.tcl removes the hold false
# path that the SDC carried from synthesis holds for them.
if {![info exists ::sdu_flow_sdc]} {
    set_false_path -hold -from $resets
}

# test_mode
# The pin reaches the clk_a, clk_b and scan_clk domains through the mux's
# synchronizers. The bound keeps a switch to scan_clk within the cycles the
# mux was sized for.
set_max_delay -ignore_clock_latency $async_bound -from [get_ports test_mode]
# The synchronizers take either value at an edge, so no hold bound applies.
set_false_path -hold -from [get_ports test_mode]

# test_mode also selects the reset pins over the synchronized resets. We hold
# that bypass off on the inverter that test_mode drives, not on the port,
# because case analysis on the port would make the synchronizers' inputs
# constant and leave them untimed in every mode. With the reset pins steady,
# the pin and its synchronized copy agree, so a change of test_mode leaves
# the resets as they were.
set_case_analysis 1 [sdu_test_bypass_pins]

# bypass flag into the divider
set bypass_flag [get_cells $mux.on_scan*]
set divider_inputs [get_pins u_clock.u_divider.*/D]

# The scan source's on flag also holds the divider and cfg_phase while the bypass
# is on. It changes only while every gate of the mux is closed, so bound it as a crossing.
set_max_delay -ignore_clock_latency $async_bound -from $bypass_flag -to $divider_inputs
# No clk_core edge comes near a change of the flag, so there is no hold relation.
set_false_path -hold -from $bypass_flag -to $divider_inputs

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# sample input and spectrum output
set core_ref [at_mean_arrival clk_core]
set core_inputs [get_ports {samp_data[*] samp_frame scan_in[*]}]
set core_outputs [get_ports {spec_data[*] spec_valid spec_frame cfg_phase scan_out[*]}]
set_input_delay {*}$core_ref -max 360.0 $core_inputs
set_input_delay {*}$core_ref -min 0.0 $core_inputs
set_output_delay {*}$core_ref -max 440.0 $core_outputs
set_output_delay {*}$core_ref -min 0.0 $core_outputs

# AXI4-Lite
set cfg_ref [at_mean_arrival clk_cfg]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
    s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$cfg_ref -max 800.0 $axi_inputs
set_input_delay {*}$cfg_ref -min 0.0 $axi_inputs
set_output_delay {*}$cfg_ref -max 800.0 $axi_outputs
set_output_delay {*}$cfg_ref -min 0.0 $axi_outputs

# shift hold in the flow
# Repair reads only this mode. In shift the resets and scan_en reach the
# registers at scan_clk through the same tree, with a hold budget of 0 at the
# mean arrival, so the flow gives them that budget here and repairs both
# modes' hold in one pass.
if {[info exists ::sdu_flow_sdc]} {
    set_input_delay {*}$core_ref -min 0.0 [get_ports {rst_n s_axi_aresetn scan_en}]
}
