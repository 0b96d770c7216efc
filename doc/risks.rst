Known risks
===========

The unit is a strip about six times as long as it is tall, and its clocks
enter at the middle of the north edge.
clk_a, clk_b and scan_clk pass a glitch-free mux beside the clock pins, and
the mux output (clk_core) feeds the divider for clk_cfg and one tree to both
ends of the strip.
The delay banks stand at the west end, the FFT's regfiles in the middle,
the real split and the rotator east of them, and the four reorder macros
at the east end, facing west.
The requirements name five risks of this arrangement: the clock must reach
macros at both ends within the insertion cap, the clk_a and clk_b branches
ahead of the mux must match, the FFT runs the length of the strip, the
rotator's phase recurrence is closed in one cycle, and hold must close in
shift and at FF.
This document gives the figure of each, and of the SLVT share, the static
drop and the power, with the run that made it.

How the figures are made
------------------------

``scripts/risk_report.sh`` reads a final database, its SPEF and one or more
sign-off output folders, and prints one block for each risk::

   scripts/risk_report.sh build/flow/results/asap7/sdu/base/6_final.odb \
       build/flow/results/asap7/sdu/base/6_final.spef build/signoff/sdu

It runs eleven OpenROAD sessions at SS and FF and two at TT, two at a
time with two threads each, after a gate-level run of the bench's workload
in each functional mode that gives the power sessions their switching
activity.
Each session loads one mode at one corner, with the kit's Liberty at that
corner for every cell flavour in the database and each macro's own file.
The one SPEF serves both corners.
The clock figures of the first risk come from ``scripts/clock_tree.tcl``
with ``SDU_CLOCK_DETAIL=1``, the SLVT share from ``scripts/vt_share.tcl``,
and the rest from ``scripts/risk_report.tcl``.
``scripts/risk_report.py`` then reads the logs and the sign-off's
``report.json`` and prints the blocks.
A block that cannot be computed prints why, and the script then exits 1.
A sign-off folder whose run read another database is refused.
The figures below are of route-12, the final database of release 1.3
that ``make signoff`` built in one go from a clean checkout, and of
signoff-17, the sign-off run on it (run risks-12).

Clock arrivals are the tree's own delays, without the SDC's derates, as
``scripts/clock_tree.tcl`` measures insertion.
Slack is taken with the mode's SDC as it stands, derates and uncertainty
included, as the sign-off takes it.
Figures that rest on the SRAM macros' typical-only views are estimates.
These are the macro clock pins, whose load comes from that view, every
path that starts or ends at a macro, and the static drop and power, where
the macros' power comes from the same view.

Clock to both ends
------------------

The tree must bring clk_core to the macros at both ends of the strip within
350 ps in both functional modes.
The table gives clk_core's insertion over all its sinks and the clock
arrival at the westmost macro (delay bank 0, x = 2.2 um) and the eastmost
(the fourth reorder macro, x = 501.3 um), on route-12 with its extracted
parasitics.
Macro arrivals are estimates.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Insertion (ps)
     - Westmost macro (ps)
     - Eastmost macro (ps)
   * - func_a
     - SS
     - 343.4
     - 319.4
     - 327.1
   * - func_b
     - SS
     - 343.7
     - 319.7
     - 327.4
   * - func_a
     - FF
     - 207.2
     - 185.6
     - 207.2
   * - func_b
     - FF
     - 207.8
     - 186.2
     - 207.8

Both ends are within the cap in both modes, with 22.6 ps to spare at the
east end in func_b at SS.
Every macro's clock pin arrives between 293.2 ps (the first reorder macro)
and 336.6 ps (a lane of the shuffle of length 128) in func_a at SS, since
the flow matches each macro's clock buffer to the registers' median
arrival.
clk_cfg, behind the divider, takes 381.5 ps at SS in func_a and 381.7 ps
in func_b against its cap of 420 (``make check-clock-final``), after the
flow rebuilt its tree in two levels; the risk report itself does not time
clk_cfg.

Clock branches ahead of the mux
-------------------------------

clk_a and clk_b run from their pins to the mux's clock gates
(``u_clock.u_mux.u_gate_a`` and ``u_gate_b``) and on through the OR that
forms clk_core (``u_clock.u_mux.u_core_or/Y``).
The table gives the arrival at the gate's clock pin and at the OR's output
in the mode that selects each source, without derates, and the mean clk_core
arrival at the registers with the SDC's derates, which is the reference of
every port budget (route-12).

.. list-table::
   :header-rows: 1

   * - Corner
     - Mode, source
     - Pin to gate (um)
     - Gate CLK (ps)
     - Mux output (ps)
     - Mean register arrival (ps)
   * - SS
     - func_a, clk_a
     - 66.9
     - 22.9
     - 89.0
     - 304.3
   * - SS
     - func_b, clk_b
     - 69.6
     - 22.7
     - 89.3
     - 305.0
   * - FF
     - func_a, clk_a
     - 66.9
     - 15.1
     - 48.5
     - 178.4
   * - FF
     - func_b, clk_b
     - 69.6
     - 15.3
     - 49.1
     - 179.2

The two branches differ by 0.3 ps at the mux output at SS and 0.6 ps at
FF, and the mean register arrival by 0.7 ps at SS and 0.8 ps at FF, with
clk_b the later.
Each mode's SDC counts the port budgets from its own mean arrival, so the
timing of neither mode shows this.
The neighbours' clocks can match one mode only, and the other then sees the
difference as skew at every port, at most 0.8 ps.

FFT read data along the strip
-----------------------------

Every regfile read is registered before a butterfly or twiddle multiplier
uses it.
For each of the FFT's twelve regfiles the table gives the worst setup slack
in func_a at SS of the paths through its read data, and the Manhattan
length from the macro's pin to the endpoint register (route-12).
Every endpoint is the macro's own read register (``u_ram.read_data``), and
every slack is an estimate, since the macro's clock-to-output comes from
its typical-only view.

.. list-table::
   :header-rows: 1

   * - Regfile
     - Pin x (um)
     - Slack (ps)
     - Length (um)
   * - shuffle 512, lane 0, bank 0
     - 182.2
     - 599.9
     - 3.2
   * - shuffle 512, lane 1, bank 0
     - 182.2
     - 469.7
     - 134.4
   * - shuffle 512, lane 0, bank 1
     - 199.0
     - 588.1
     - 28.4
   * - shuffle 512, lane 1, bank 1
     - 199.0
     - 469.0
     - 116.8
   * - shuffle 256, lane 0
     - 219.4
     - 568.7
     - 18.1
   * - shuffle 256, lane 1
     - 219.4
     - 530.9
     - 73.7
   * - shuffle 128, lane 0
     - 237.5
     - 566.4
     - 19.4
   * - shuffle 128, lane 1
     - 237.5
     - 534.1
     - 52.4
   * - shuffle 64, lane 0
     - 255.7
     - 581.4
     - 9.0
   * - shuffle 64, lane 1
     - 255.7
     - 570.2
     - 51.3
   * - shuffle 32, lane 0
     - 271.6
     - 603.5
     - 4.8
   * - shuffle 32, lane 1
     - 271.6
     - 560.0
     - 67.0

Every read keeps at least 469.0 ps.
Two read registers of lane 1's first shuffle stand 134.4 and 116.8 um from
their macros, beyond the 100 um that the timing plan allows a combinational
path.
Their pin edge faces delay bank 7 across the narrowest channel of the
floorplan (4.66 um), and the slack shows that the wire costs little.

Rotator phase recurrence
------------------------

Each of the rotator's two 32-bit phase accumulators adds the slope to
itself in one cycle.
The worst setup slack in func_a at SS of the paths from each accumulator to
itself (route-12):

.. list-table::
   :header-rows: 1

   * - Accumulator
     - Slack (ps)
     - Path
   * - rising
     - 56.8
     - ``rising[0]`` to ``rising[30]``
   * - falling
     - 106.6
     - ``falling[2]`` to ``falling[31]``

The rising recurrence adds the negated slope that the rotator registers
when a model is loaded (the specification, section Rotator and
requantization), so it stays one 32-bit add closed in one cycle.

Hold in shift and at FF
-----------------------

Shift is timed with the test controller's slow edges: the shift
constraints put 150 fF behind a BUFx8 on scan_clk and 40 fF behind a BUFx2
on scan_en and each scan_in, which gives edges of about 240 ps at the pins
at SS and 110 to 120 ps at FF.
A BUFx12f beside the scan_clk pin restores the edge ahead of the mux, so
the slow edge moves every register's clock by the same amount (about
120 ps at SS) and leaves the tree's skew alone.
The flow's repairs read func_a's constraints, with scan_en free and with
shift's hold budget on rst_n and s_axi_aresetn, so the reset pins' hold
is repaired with the rest: before the repair after the clock tree, rst_n
had -58.9 ps and s_axi_aresetn -42.9 ps of hold in shift (route-12, the
clock stage's log).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst hold slack (ps)
     - Path
   * - shift
     - SS
     - +31.5
     - ``samp_frame`` to ``u_delay.u_frame.in_frame``
   * - shift
     - FF
     - +7.7
     - ``u_reorder.u_port3.data_pin[32]`` to the fourth reorder macro's
       ``wd_in[32]`` (estimate)
   * - func_a
     - FF
     - +7.7
     - the same path
   * - func_b
     - FF
     - +7.7
     - the same path
   * - shift, from rst_n
     - SS and FF
     - +253.3 and +135.6
     - ``rst_n`` to ``u_clock.u_rst_core.u_sync.stage1_q``
   * - shift, from s_axi_aresetn
     - SS and FF
     - +266.8 and +160.7
     - ``s_axi_aresetn`` to ``u_model.u_axi.s_axi_arready``

The figures of route-12 agree with the sign-off's slack check of run
signoff-17.
Hold is met in every mode and corner, by +7.7 ps at FF and by +31.5 ps in
shift at SS.
The repair inserted 5,653 hold buffers (instances ``hold<N>``), all of them
BUFx2 in LVT, 5,269 after the clock tree and 384 at global route.
``scripts/hold_buffers.tcl`` gives what each one serves.

.. list-table::
   :header-rows: 1

   * - Hold buffers serving
     - route-5
     - route-6
     - route-12
   * - scan inputs
     - 3,384
     - 744
     - 688
   * - register data inputs
     - 633
     - 874
     - 706
   * - macro inputs
     - 2,987
     - 3,354
     - 3,076
   * - gate inputs inside a path
     - 729
     - 1,189
     - 1,183

On route-5, 3,138 of them padded scan hops between flops on different
clock leaves, where the hop has almost no delay against the skew between
the leaves.
The chains are now reordered by clock leaf after the tree, which took the
cross-leaf hops on route-12 from 3,178 to 553 and their buffers to 401.
The largest group is the macro inputs, mostly the FFT shuffles' and
the reorder banks' write data, because the flow's repairs give each macro
clock pin 10 ps of extra hold uncertainty and the macros' clock buffers
arrive after the registers that launch their data.
The repairs' logs name no corner, so the buffers cannot be split by mode
and corner.

SLVT share, static drop and power
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
     - Run
   * - SLVT share
     - 4.1% of 71,781 logic cells
     - 25%
     - route-12 (``scripts/vt_share.tcl``)
   * - Static drop, VDD
     - 2.38% (16.7 mV) at the lane 1 fakeregfile_32x46, (268.6, 10.7) um
     - 2.5%
     - signoff-17
   * - Static drop, VSS
     - 1.94% (13.6 mV) at the lane 0 fakeregfile_32x46, (268.6, 79.0) um
     - 2.5%
     - signoff-17
   * - Power, func_a at TT, sign-off
     - 208.7 mW, 170.7 mW of it in the macros
     -
     - signoff-17
   * - Power, func_a at TT, risk report
     - 207.9 mW, 112.2 mW from the macros' views and 58.0 mW added for them
     -
     - risks-12 (``make risks`` on route-12)
   * - Power, func_b at TT, risk report
     - 194.7 mW, 102.3 mW from the macros' views and 58.0 mW added for them
     -
     - risks-12

The drop and power are estimates, since the macros' power comes from their
typical-only views and the specification's figures.
The worst drop on each rail sits at one of the two 6.08 um wide 32x46
regfiles, which take their 2 mW through three M5 pairs of the macro grid.
Both rails are within the 2.5% limit.

The sign-off times power in one mode, its configured func_a, on a workload
that runs clk_a.
The risk report therefore runs the bench's workload on the final netlist
at each functional mode's clock (``scripts/power_activity.sh``, func_b
being the same case with clk_sel at 1), writes a SAIF file of its
switching, and times ``report_power`` with it and the final SPEF at TT in a
session for each mode.
Like the sign-off, it adds the specification's power for each macro
(58.0 mW for the 24) to what the macros' views give.
func_a's figure comes within 0.8 mW (0.4%) of the sign-off's.
func_b takes 6.4% less than func_a: the part that the views give scales
with the clock (136.7 against 149.9 mW, 0.912 for a clock ratio of 0.910),
while the power added for the macros stays the same.

Slew
----

The worst clock slew of route-12 is 54.2 ps at TT, against the 60 ps limit
of the sign-off's clocks check, at the clock pin of a register of the
first reorder port (signoff-17).
The divider register's clock pin, which read 59.7 ps on route-6, is below
that figure now.
The worst data slew is 300.1 ps at SS (295.6 ps at FF) against the
Liberty limit of 320, at the 47 sinks of net6767 behind a BUFx5 that the
placement's repair inserted.
The flow repairs slew on the global-route estimate with a 20% margin, and
on route-11 that estimate missed an 82-sink net, which read 330 ps at FF
after detailed routing.
The ECO ahead of detailed routing now holds every net to 64 sinks; nets of
47 to 64 sinks stand as the flow buffers them, so net6767 keeps 20 ps of
margin, the thinnest electrical margin of the release.
