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
The figures below are of route-6 and of signoff-9, the sign-off run on it.
route-8, the final database of release 1.1 that ``make signoff`` built
from a clean checkout of its commit, repeats route-6 to the byte (final
DEF, netlist and SPEF), so the figures hold for it.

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
(the fourth reorder macro, x = 501.3 um), on route-6 with its extracted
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
     - 344.0
     - 321.6
     - 337.0
   * - func_b
     - SS
     - 344.5
     - 322.1
     - 337.5
   * - func_a
     - FF
     - 213.6
     - 187.2
     - 213.6
   * - func_b
     - FF
     - 214.2
     - 187.7
     - 214.2

Both ends are within the cap in both modes, with 12.5 ps to spare at the
east end in func_b at SS.
Every macro's clock pin arrives between 299.9 ps (the first reorder macro)
and 344.0 ps (a lane of the shuffle of length 128) in func_a at SS, since
the flow matches each macro's clock buffer to the registers' median
arrival.
clk_cfg, behind the divider, takes 387.8 ps at SS in func_a and 388.3 ps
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
every port budget (route-6).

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
     - 67.9
     - 20.7
     - 91.4
     - 311.3
   * - SS
     - func_b, clk_b
     - 70.6
     - 22.3
     - 91.9
     - 312.2
   * - FF
     - func_a, clk_a
     - 67.9
     - 14.1
     - 49.9
     - 182.9
   * - FF
     - func_b, clk_b
     - 70.6
     - 15.0
     - 50.4
     - 183.6

The two branches differ by 0.5 ps at the mux output at both corners, and
the mean register arrival by 0.9 ps at SS and 0.7 ps at FF, with clk_b the
later.
Each mode's SDC counts the port budgets from its own mean arrival, so the
timing of neither mode shows this.
The neighbours' clocks can match one mode only, and the other then sees the
difference as skew at every port, at most 0.9 ps.

FFT read data along the strip
-----------------------------

Every regfile read is registered before a butterfly or twiddle multiplier
uses it.
For each of the FFT's twelve regfiles the table gives the worst setup slack
in func_a at SS of the paths through its read data, and the Manhattan
length from the macro's pin to the endpoint register (route-6).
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
     - 575.5
     - 13.9
   * - shuffle 512, lane 1, bank 0
     - 182.2
     - 445.9
     - 116.7
   * - shuffle 512, lane 0, bank 1
     - 199.0
     - 584.5
     - 26.6
   * - shuffle 512, lane 1, bank 1
     - 199.0
     - 464.8
     - 115.4
   * - shuffle 256, lane 0
     - 219.4
     - 558.7
     - 15.7
   * - shuffle 256, lane 1
     - 219.4
     - 521.5
     - 81.9
   * - shuffle 128, lane 0
     - 237.5
     - 571.1
     - 16.7
   * - shuffle 128, lane 1
     - 237.5
     - 532.4
     - 47.7
   * - shuffle 64, lane 0
     - 255.7
     - 581.3
     - 22.4
   * - shuffle 64, lane 1
     - 255.7
     - 584.1
     - 68.5
   * - shuffle 32, lane 0
     - 271.6
     - 564.2
     - 16.7
   * - shuffle 32, lane 1
     - 271.6
     - 556.1
     - 70.7

Every read keeps at least 445.9 ps.
Two read registers of lane 1's first shuffle stand 116.7 and 115.4 um from
their macros, beyond the 100 um that the timing plan allows a combinational
path.
Their pin edge faces delay bank 7 across the narrowest channel of the
floorplan (4.66 um), and the slack shows that the wire costs little.

Rotator phase recurrence
------------------------

Each of the rotator's two 32-bit phase accumulators adds the slope to
itself in one cycle.
The worst setup slack in func_a at SS of the paths from each accumulator to
itself (route-6):

.. list-table::
   :header-rows: 1

   * - Accumulator
     - Slack (ps)
     - Path
   * - rising
     - 83.8
     - ``rising[2]`` to ``rising[31]``
   * - falling
     - 110.3
     - ``falling[2]`` to ``falling[31]``

Hold in shift and at FF
-----------------------

Shift is timed with the test controller's slow edges: the shift
constraints put 150 fF behind a BUFx8 on scan_clk and 40 fF behind a BUFx2
on scan_en and each scan_in, which gives edges of about 240 ps at the pins
at SS and 110 to 120 ps at FF.
A BUFx12f beside the scan_clk pin restores the edge ahead of the mux, so
the slow edge moves every register's clock by the same amount (about
120 ps at SS) and leaves the tree's skew alone.
The flow's repairs read func_a's constraints and never see the slow edge,
so that buffer is the one cell it took, and hold in shift is met without
more.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst hold slack (ps)
     - Path
   * - shift
     - SS
     - +34.7
     - ``u_fft.g_pair[1].u_twiddle.u_lane1.data_out[4]`` to
       ``u_fft.g_pair[1].u_shuffle_b.g_single.u_lane1.write_data[4]``
   * - shift
     - FF
     - +10.6
     - the same path
   * - func_a
     - FF
     - +10.6
     - the same path
   * - func_b
     - FF
     - +10.6
     - the same path

The figures of route-6 agree with the sign-off's slack check of run
signoff-9.
Hold is met in every mode and corner, by +10.6 ps at FF and by +34.7 ps in
shift at SS.
The repair inserted 6,161 hold buffers (instances ``hold<N>``), all of them
BUFx2, 6,145 in LVT and 16 in SLVT, against 7,733 on route-5.
``scripts/hold_buffers.tcl`` gives what each one serves.

.. list-table::
   :header-rows: 1

   * - Hold buffers serving
     - route-5
     - route-6
   * - scan inputs
     - 3,384
     - 744
   * - register data inputs
     - 633
     - 874
   * - macro inputs
     - 2,987
     - 3,354
   * - gate inputs inside a path
     - 729
     - 1,189

On route-5, 3,138 of them padded scan hops between flops on different
clock leaves, where the hop has almost no delay against the skew between
the leaves.
The chains are now reordered by clock leaf after the tree, which took the
cross-leaf hops from 3,332 to 539 and their buffers to 431.
The largest group is now the macro inputs, mostly the FFT shuffles' and
the reorder banks' write data, because the flow's repairs give each macro
clock pin 10 ps of extra hold uncertainty and the macros' clock buffers
arrive after the registers that launch their data.
The repairs time func_a's constraints with scan_en free, and their logs
name no corner, so the buffers cannot be split by mode and corner.

SLVT share, static drop and power
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
     - Run
   * - SLVT share
     - 4.1% of 71,828 logic cells
     - 25%
     - route-6 (``scripts/vt_share.tcl``)
   * - Static drop, VDD
     - 2.38% (16.6 mV) at the lane 1 fakeregfile_32x46, (268.6, 10.7) um
     - 2.5%
     - signoff-9
   * - Static drop, VSS
     - 1.94% (13.6 mV) at the lane 0 fakeregfile_32x46, (268.6, 79.0) um
     - 2.5%
     - signoff-9
   * - Power, func_a at TT, sign-off
     - 208.6 mW, 170.7 mW of it in the macros
     -
     - signoff-9
   * - Power, func_a at TT, risk report
     - 207.8 mW, 112.2 mW from the macros' views and 58.0 mW added for them
     -
     - route-6 (``make risks``)
   * - Power, func_b at TT, risk report
     - 194.6 mW, 102.3 mW from the macros' views and 58.0 mW added for them
     -
     - route-6 (``make risks``)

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
with the clock (136.6 against 149.8 mW, 0.912 for a clock ratio of 0.910),
while the power added for the macros stays the same.

Clock slew at the divider
-------------------------

The worst clock slew of route-6 is 59.7 ps at TT, against the 60 ps limit
of the sign-off's clocks check, at the divider register's clock pin.
The BUFx12f beside the OR drives the 60 um of wire to the divider, whose
pin read 54.0 ps on route-5 with the same buffer and placement; the line's
route changed with the rest of the design.
The margin of 0.3 ps is the thinnest of the release.
Because the flow repeats to the byte, the release's database keeps it, but
any change to the design or the flow can take it over.
A wider rule on that net, or a second buffer halfway along it, is the
fix to make before the next change.
