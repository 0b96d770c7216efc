Clock tree and the first global route
=====================================

Three clock tree runs and one global route ran on the placed database of
commit fda4aea (RTL 2b11017), with the scan chains stitched ahead of the
tree in the third.
Insertion and skew below come from the project's own check
(``scripts/clock_tree.sh``) on each tree, from the clock port, at the slow
(SS) and fast (FF) corners with the placement estimate of the wires, since
nothing was routed.
The macro clock figures rest on the SRAMs' typical-only views and are
estimates.

Run 1: the tree builder moves the clock gates
---------------------------------------------

The first tree had a BUFx16f root and a BUFx12 tree, the clock wires
estimated on M5, and the macro clock pins taken off clk_core before the tree
so that they would not form an early macro tree.

.. code-block:: text

   CTS-0011 Clock net "net1493_regs" for registers has 7761 sinks
   func_a SS clk_core 505.4 ps insertion / 103.2 ps skew, clk_cfg 1457.8 / 11.2

The tree builder moved each cell that drives a clock net to the middle of its
sinks, so the OR that forms clk_core left the clock pins by 40 um and the
AO22 that forms clk_cfg went 250 um west, into the model unit.
The divider register, moved beside the root, then drove that AO22 through a
51 fF wire with a 695 ps slew.
The divider was also a leaf of the whole clk_core tree, so clk_cfg carried
clk_core's full insertion before its own.
The run crashed at the end in ``insert_buffer`` when buffering ports without
instance names.

Run 2: the divider on its own line
----------------------------------

The divider register and the AO22's clk_core input were taken off the tree
and fed by a line of BUFx12 from the root, the mux's clock gates were joined
straight to their ports beside the OR, and port buffers got names.

.. code-block:: text

   func_a SS clk_core 421.2 / skew 124.6, clk_cfg 595.5 / 11.0
   FF clk_core 292.3 / 96.2, clk_cfg 371.5 / 11.3

The divider, now early, became the earliest clk_core sink and set the skew.
clk_cfg's own path shows where its time goes at SS: port 20 ps, mux gate 21,
OR 37, the line 4 x 43, divider 64, inverter 31, AO22 42, and 150 ps in the
local tree, of which 93 ps are five delay buffers that balance the 12
ungated clk_cfg registers against the 22 gated branches.

Run 3: the divider on a leaf, chains stitched
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - clk_core insertion / skew (ps)
     - clk_cfg insertion / skew (ps)
   * - func_a
     - SS
     - 408.7 / 106.9
     - 690.7 / 11.0
   * - func_a
     - FF
     - 287.2 / 96.2
     - 436.0 / 11.3
   * - func_b
     - SS
     - 407.2 / 106.9
     - 689.2 / 11.0
   * - func_b
     - FF
     - 285.9 / 96.2
     - 434.6 / 11.3

The limits are 350 ps on clk_core, 420 ps on clk_cfg and 80 ps of skew, so
every row misses.
The latest clk_core sink is a regfile clock pin and the earliest an FFT
register.
clk_cfg cannot meet 420 ps in this floorplan: its 241 registers sit at the
west end beside the AXI4-Lite pins, 270 um from the clock pins, and the
divider and the gated local tree come on top of clk_core's arrival there.

After the tree, a single-corner reading at SS showed the registers met
(+0.27 ps) and four ports short: ``s_axi_wready`` and ``s_axi_awready``
-35 ps, ``s_axi_arready`` -18.7 ps and ``scan_out[3]`` -11.5 ps.
The three READY outputs depend on their VALID inputs within the cycle, as
the interface specifies, and the 800 ps budgets on both sides of a 1,778 ps
clk_cfg period leave about 150 ps for the path inside the block, less the
derates on two clock latencies.
At FF, hold missed by up to 145 ps between clk_core and clk_cfg registers,
because clk_cfg arrives about 200 ps after clk_core there.

Global route: no pin access on the turned macros
------------------------------------------------

.. code-block:: text

   [ERROR DRT-0073] No access point for u_reorder.u_port0.u_sram.u_macro/rd_out[0] (fakeram_256x128).
   [ERROR DRT-0073] No access point for u_fft.g_pair\[0\].u_shuffle_a...g_bank\[0\].u_ram.u_macro/rdata_out[0] (fakeregfile_128x64).

The router stops in pin access on every turned fakeram_256x128 and
fakeregfile_128x64.
In the LEF, pin 0 lies 24 nm from the end of the first M4 supply stripe.
Upright, it is reached by an M4 stub in M4's direction; turned by 90 or 270
degrees that stub would cross M4's direction and a via on the pin is too
close to the stripe, and with pin 0 disconnected the next pin fails in its
place.
Removing the supply shapes near the pins, moving the macros by a few tens of
nanometres and changing the via layers of pin access did not help.
The R270 macros are also half a track off (DRT-0419).

Global route with pin access skipped
------------------------------------

Global routing needs no access points, so the second attempt skipped the
stage's pin access with a warning and routed globally with the clock trunk
on M6 and M7.
It ended with no overflow on any layer (M2 at 28.8%, M3 at 19.9%) and
517,558 um of wire.
Timing with the global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
   * - func_a
     - SS
     - -40.0 / -100.9
     - -107.1 / -113.7
   * - func_a
     - FF
     - +43.6 / 0
     - -64.1 / -68.8
   * - func_b
     - SS
     - +85.0 / 0
     - -107.1 / -111.4
   * - func_b
     - FF
     - +219.6 / 0
     - -64.1 / -67.2
   * - shift
     - SS
     - +56.2 / 0
     - -254.4 / -40,933.6
   * - shift
     - FF
     - +121.5 / 0
     - -168.2 / -27,122.4

All register paths meet setup; the misses in func_a are the three AXI4-Lite
READY outputs and ``scan_out[3]`` (-2.7 ps).
The functional hold misses are the scan chain's single hop from clk_core to
clk_cfg, and in shift the reset synchronizers' first stages and the SE pins
of the clk_cfg flops, which the flow's repair never saw because its reading
of the SDC gives scan_en no input delay and the resets a false hold path.
All come from clk_cfg reaching its registers 140 to 250 ps after clk_core.

With these parasitics clk_core's tree measures 352.7 ps of insertion and
70.0 ps of skew at SS (214.0 and 43.7 ps at FF), and clk_cfg 635.8 ps at SS
and 363.7 ps at FF, so clk_core is 2.7 ps over its cap and clk_cfg 216 ps
over.

A scratch trial with the regfile's supply stripes moved 48 nm off the pin
edge in a LEF copy gave every fakeregfile_128x64 pin access; the
fakeram_256x128 still failed, so it needs more than that.

Decision
--------

Detailed routing cannot start on this floorplan.
The next floorplan needs the two masters upright, which an 84 um
fakeram_256x128 allows only in a core at least about 92 um tall, or a
run-time LEF variant of each with pin 0 clear of the stripe, named in the
sign-off configuration.
Either needs a new floorplan and placement.
The clk_cfg insertion and the AXI4-Lite READY paths point the same way: a
registered READY and the AXI4-Lite slave's clk_cfg registers nearer the
clock pins would remove both misses, and that is an architecture change
that goes through review first.

Run cts-4: upright floorplan, clk_cfg registers beside the mux
---------------------------------------------------------------

Run place-2 (commit fe23221, RTL b8fa481 with the registered READY) stood
the fakeram_256x128 and fakeregfile_128x64 upright and set the 265 flops
and clock gates of the AXI4-Lite slave and the register map out beside the
clock mux.
Pin access, run alone on its placed database, completed on every macro
(``DRT-0166 Complete pin access``, no DRT-0073).

The tree of run cts-4 still hung the divider on the leaf net nearest to it,
as the flow had done since run cts-1.
Timing on the tree before repair, one corner loaded, showed what that costs:

.. code-block:: text

   u_clock.u_mux.u_core_or/Y            57.8
   clkbuf_leaf_120_net1493_regs/Y      248.4
   u_clock.u_divider.divider_q/CLK     253.8
   u_clock.u_divider.u_cfg_mux/Y       330.5
   u_model.u_axi.s_axi_rdata[26]/CLK   429.2
   slack (VIOLATED)                   -176.2   (hold, func_a, FF)

clk_cfg thus arrived a whole clk_core insertion late, 430 ps at FF, and
every path from clk_core into the slave's registers missed hold.
Repair after the tree, with both corners loaded, inserted 9,838 hold
buffers and still left -94.8 ps of hold and -175.0 ps of setup.

The plan always had the divider clocked ahead of the trunk.
From run cts-5 on, the divider register and the AO22's bypass input take
the root net, the bypass input through two buffers that stand in for the
divider's clock-to-output, and the project's clock check counts the
divider as part of the clock rather than as a sink.

Run route-6: a planned clk_cfg tree
-----------------------------------

Release 1.0 (route-5) missed one target: clk_cfg reached its latest register
436.0 ps after the clock port at SS in func_a (438.5 ps in func_b) against
420.
We traced that register's clock on route-5's SPEF at SS in func_a, with
the SDC's derates taken out as the project's clock check does, and again on
route-6, whose flow (commit e1385d0) rebuilds clk_cfg's tree after the tree
builder:

.. list-table::
   :header-rows: 1

   * - Stage
     - route-5 arrival (ps)
     - route-6 arrival (ps)
   * - clk_a gate (GCLK)
     - 42.0
     - 42.9
   * - OR of the gated clocks
     - 89.0
     - 91.4
   * - divider clock buffer (BUFx12f beside the OR)
     - 119.8
     - 122.4
   * - divider CLK, after 60 um of wire
     - 136.8
     - 141.3
   * - divider QN
     - 203.3
     - 208.7
   * - inverter
     - 226.8
     - 233.3
   * - AO22
     - 268.9
     - 268.2
   * - tree level 1
     - 298.4 (BUFx16f)
     - 307.5 (root BUFx16f)
   * - tree level 2
     - 319.3 (BUFx16f)
     - 352.0 (clock gate, ICGx4)
   * - tree level 3
     - 348.8 (leaf BUFx8)
     - 386.1 (leaf BUFx8)
   * - tree level 4
     - 378.7 (clock gate, ICGx1)
     -
   * - tree level 5
     - 408.3 (BUFx16f)
     -
   * - tree level 6
     - 434.0 (BUFx16f)
     -
   * - register CLK
     - 436.0 (``write_data[25]``)
     - 387.8 (``write_data[7]``)

Up to the AO22 the two runs agree within 7 ps, and the 60 um between the
OR and the clk_cfg box is driven once, by the BUFx12f.
The tree builder had put the 22 clock gates of the model unit three buffer
levels below the AO22, then a two-level tree under each gate and four delay
buffers ahead of the 14 ungated registers to match them: 167 ps after the
AO22.
flow/clock_repair.tcl now takes that tree apart and builds its own: one
BUFx16f at the centre of the loads drives every clock gate and one leaf
buffer for the ungated registers, each gate becomes an ICGx4 and drives its
registers directly, and the two gates with more than 16 registers (write
data and read data) drive leaf buffers of up to 16.
That leaves 120 ps after the AO22.

.. code-block:: text

   [INFO FLW-0944] Clock: clk_cfg tree rebuilt, 94 cells removed, 22 clock gates and 6 leaf buffers on one root buffer.

The project's clock check on route-6's SPEF:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - clk_core insertion / skew (ps)
     - clk_cfg insertion / skew (ps)
     - clk_cfg median after clk_core's (ps)
   * - func_a
     - SS
     - 344.0 / 51.1
     - 387.8 / 36.7
     - +38.6
   * - func_a
     - FF
     - 213.6 / 45.9
     - 219.3 / 23.8
     - +14.8
   * - func_b
     - SS
     - 344.5 / 51.1
     - 388.3 / 36.7
     - +38.6
   * - func_b
     - FF
     - 214.2 / 45.9
     - 219.8 / 23.8
     - +14.8

clk_cfg is within 420 ps, and within the 410 ps we aimed at, in both
functional modes, so the pending row clock_tree_slow is gone.
clk_cfg still arrives after clk_core on average, but its earliest register
is now only 7.1 ps after clk_core's latest at SS and 18.1 ps before it at
FF, where route-5 kept them about 100 ps apart.
The paths between the two clocks were closed again by the flow's repairs
and pass the sign-off's slack check in every mode and corner (run
signoff-9).
The inverter behind the divider's QN stays, so clk_cfg keeps its sense and
cfg_phase its meaning.

The root buffer leaves the clock gates' pins with 55.0 ps of slew at SS.
The worst clock slew of the design, 59.7 ps at TT against 60, is not in
this tree but at the divider's clock pin at the end of the 60 um line,
which read 54.0 ps on route-5 with the same buffer: the line's route
changed with the rest of the design.
This is the thinnest margin of the release (doc/risks.rst).

Run route-6: scan chains by clock leaf
--------------------------------------

The hold buffers of route-5, broken down by ``scripts/hold_buffers.tcl``,
showed that 3,138 of the 7,733 sat on scan hops between flops on different
leaf buffers, where the hop's QN-to-SI path has almost no delay against
the skew between the two leaves.
The stitch orders each chain by location before the tree is built, so
3,340 of the 8,389 hops crossed leaves.
flow/scan_leaf_order.tcl reorders each chain after the tree: flops of one
leaf go together, leaves in the order of their median place in the
serpentine, and each chain keeps its flops, its ends and its clock runs.

.. code-block:: text

   [INFO FLW-0914] Scan by leaf: cross-leaf hops 3332 to 539, 14664 to 19573 um of hops, 0 hop repeaters removed.
   [INFO RSZ-0046] Found 1832 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5623 hold buffers.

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
   * - all (after the tree / after global route)
     - 7,733 (7,089 / 644)
     - 6,161 (5,622 / 539)

A buffer counts once, under the first class it reaches (scan, data, clock
gate, macro, port, logic), so one that serves both a macro pin and a scan
input counts as scan.
The largest group is now the macro inputs: FFT shuffle write data and the
reorder banks' write data, which repair works to 18 ps of hold uncertainty
at the macro clock pins plus its 15 ps margin, since the macros' clock
buffers arrive after the registers that launch their data.
Cross-leaf hops still take 431 buffers on 539 hops, same-leaf hops 304 on
7,850.
The chains are 33% longer in hop wire (19,573 um), and the project's scan
trace and shift simulation pass on route-6.
The flow's repairs time only func_a's constraints with scan_en free, and
the logs name no corner, so the buffers cannot be split by mode or corner;
at the pin with the least slack that each serves, the fast corner limits
all of them on route-5's SPEF.
