# sdu, mode shift: scan_clk through the clock mux, divider bypassed (ps, fF)

# source clocks, all running
create_clock -name clk_a -period 888.889 [get_ports clk_a]
create_clock -name clk_b -period 976.5625 [get_ports clk_b]
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

# mode pins
# scan_en is left free, so that both shift and capture at scan_clk are timed;
# held at 1 it would also hold the clock gates' test enable, which passes no
# edge in the timer.

# test_mode requests scan_clk whatever clk_sel says, and it also makes the
# reset pins drive the registers, as the port budgets below assume. It is
# held at 1 here, which leaves its three synchronizers' inputs constant in
# this mode. Their paths are the same wires in every mode and are bounded
# in func_a and func_b, where the pin is free.
set_case_analysis 1 [get_ports test_mode]

# clock mux
set mux u_clock.u_mux
set core_pin [get_pins $mux.u_core_or/Y]

# The gates of clk_a and clk_b stay closed in this mode, so only scan_clk passes
# the OR. The scan gate's enable is left free: held at 1 it would pass no edge.
set_case_analysis 0 [get_pins $mux.u_gate_a.u_icg/ENA]
set_case_analysis 0 [get_pins $mux.u_gate_b.u_icg/ENA]

# clk_core is scan_clk as it leaves the OR of the gated clocks. It is combinational,
# so that its latency is traced along the clock and never through the gate enables.
create_generated_clock -name clk_core -source [get_ports scan_clk] -master_clock scan_clk \
    -divide_by 1 -combinational $core_pin

# clk_cfg bypass
set cfg_mux u_clock.u_divider.u_cfg_mux

# The divider bypass is the scan source's on flag, which is high in this mode:
# the AO22 passes clk_core and blocks the divider register.
set_case_analysis 1 [get_pins $cfg_mux/A2]
set_case_analysis 0 [get_pins $cfg_mux/B2]

# clk_cfg is clk_core itself through the AO22, so every scan flop shifts on one clock.
create_generated_clock -name clk_cfg -source $core_pin -master_clock clk_core \
    -divide_by 1 -combinational [get_pins $cfg_mux/Y]

# uncertainty
set_clock_uncertainty -setup 250.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# shared part, beside this file (the flow reads a copy of this file from its results)
set sdc_dir [file dirname [info script]]
if {![file exists [file join $sdc_dir sdu_common.sdc]]} {
    set sdc_dir [file dirname $::env(SDC_FILE)]
}
source [file join $sdc_dir sdu_common.sdc]

# test controller
# The tester's scan clock, scan enable and scan inputs reach the pins over
# the chip's test routing with no buffer of ours. Each is modelled as the
# controller's driver with that routing's capacitance at the pin: 150 fF
# behind a BUFx8 on scan_clk and 40 fF behind a BUFx2 on scan_en and
# scan_in, which gives edges of about 240 ps at the pins at SS (110 to
# 120 ps at FF). The chip's test signals must be no slower. The clock input
# buffer beside the pin restores the clock's edge ahead of the mux.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports scan_clk]
set_load 150.0 [get_ports scan_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {scan_en scan_in[*]}]
set_load 40.0 [get_ports {scan_en scan_in[*]}]

# clk_sel[0] is free here and ignored while test_mode is high, but its
# synchronizers still run in the clk_a and clk_b domains.
set_max_delay -ignore_clock_latency $async_bound -from [get_ports {clk_sel[0]}]
# The synchronizers take either value at an edge, so no hold bound applies.
set_false_path -hold -from [get_ports {clk_sel[0]}]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Every data port is held to the test controller's budget on scan_clk, which
# reaches the registers as clk_core (and as clk_cfg through the bypass). The
# resets count among them, since in test mode they drive the registers directly.
set core_ref [at_mean_arrival clk_core]
set shift_inputs [get_ports {rst_n s_axi_aresetn samp_data[*] samp_frame scan_in[*] scan_en
    s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set shift_outputs [get_ports {spec_data[*] spec_valid spec_frame cfg_phase scan_out[*]
    s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
    s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$core_ref -max 3000.0 $shift_inputs
set_input_delay {*}$core_ref -min 0.0 $shift_inputs
set_output_delay {*}$core_ref -max 3000.0 $shift_outputs
set_output_delay {*}$core_ref -min 0.0 $shift_outputs
