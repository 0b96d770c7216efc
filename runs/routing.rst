Global and detailed routing on the upright floorplan
====================================================

Runs grt-3 to grt-6 routed the tree of run cts-6 (RTL b8fa481), and run
route-1 took grt-6 through detailed routing.

Global route that did not converge (grt-3 to grt-5)
---------------------------------------------------

The first global route on this floorplan ran the router's 30 extra
iterations, dropped the non-default rule of one clock net, and began again:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 29/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net:
       clknet_0_u_model.u_regs.u_delay_int.gen_byte\[1\].byte_clk
   [INFO GRT-0102] Start extra iteration 1/30

A scratch route with two iterations showed where and on which layer:

.. code-block:: text

   M6   761792   88879   11.67%   6 / 1 / 560
   M7   813288   17164    2.11%   1 / 2 /  27
   bbox = (290.7000, 77.5200) - (291.2700, 78.0900)

The reorder macros block M1 to M4 across the whole strip, so every
east-west signal crosses them on M5 to M7, and M6 also carries the supply
straps every 5.4 um.
With the platform's 25% derate on top, M6 ran out at the macros' north
end, beside the clk_cfg registers, whose clock gates' small trees carried
the double-width trunk rule as well.
Run grt-3 was stopped.
Run grt-4 derated M6 by 10% only, which gave no overflow in a scratch route
but still looped in the flow, and run grt-5 let the router stop after its
iterations, which it did not do while it still had rules to drop.
Both were stopped.

Global route grt-6
------------------

From commit 1decd0c, the trunk rule stays only on the nets of clk_core's
tree (taken off 76 gated and clk_cfg nets), M6 is derated 10%, and the
router stops after its iterations.

.. code-block:: text

   [INFO FLW-0941] Trunk rule taken off 76 clock nets outside clk_core's tree.
   M6   988781   78329    7.92%   0 / 0 / 0
   Total 5659901  717142  12.67%  0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 525240 um
   [INFO RSZ-0032] Inserted 482 hold buffers.

Timing on 5_1_grt.odb, one corner a session, SDC as sign-off reads it
(``make timing-grt``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func_a
     - slow
     - +0.8
     - +29.1
   * - func_a
     - fast
     - +194.6
     - +6.1
   * - func_b
     - slow
     - +88.4
     - +29.1
   * - func_b
     - fast
     - +282.3
     - +6.1
   * - shift
     - slow
     - +73.5
     - +29.1
   * - shift
     - fast
     - +129.8
     - +6.1

No TNS in any mode or corner.
At SS, nine pins on two nets break the 320 ps slew limit, worst 378.1 ps
(the net of ``u_model.u_step.active_phase[23]`` and one other), and a
third net is 4 ps over.
The flow's repair, with both corners loaded, did not see them.

Detailed route route-1, stopped after iteration 5
-------------------------------------------------

Detailed routing of grt-6 (eight threads) went from 25,402 markers after
iteration 0 to 9,220, 8,249, 5,993, 5,609 and 5,398 after iterations 1 to 5,
45 minutes in, and the later iterations changed little:

.. code-block:: text

   Viol/Layer          M1     M2     M3     M4     V4     M5     M6     M7
   EOL                  0      2      1    835      0      0      0      0
   Metal Spacing        1      0      8    841      0      5      7      3
   Rect Only            0      0      0    330      0    969     61      0
   eolKeepOut           0      6      4   2511      0      0      0      0

The report of iteration 5 puts 4,157 of the 5,398 markers on M4 between
x = 220 and 280 um, where the turned fakeregfile_64x64 and
fakeregfile_32x46 lie, for example a row of end-of-line markers between
neighbouring pins of the lane 0 64x64 along y = 69.26 um:

.. code-block:: text

   violation type: Lef58SpacingEndOfLine
       srcs: net:net1246 net:net1247
       bbox = (233.5930, 69.2640) - (233.6050, 69.2880) on Layer M4

Turned, these masters put their M4 pins 96 nm apart along a horizontal
edge, and each pin's M4 access stub ends within the end-of-line keep-out of
its neighbour's.
Pin access itself completes on them, which is why the first trial of the
upright floorplan did not show it.
The same cause as design review F1 thus reaches the two masters that were
left turned.
The fix is to stand them upright as well, which the 86 um core allows
(28 and 16.8 um tall), and that needs a new floorplan.
Run route-1 was stopped. Detailed routing now ends after iteration 6
(``DETAILED_ROUTE_END_ITERATION`` in flow/config.mk), so that the pass
reaches a GDS and the sign-off with these markers listed.

Detailed route route-2 and the final database
---------------------------------------------

Run route-2 repeated route-1 on the same global route with eight threads and
gave the same markers through iteration 5, then 5,223 after iteration 6,
where it ends:

.. code-block:: text

   Viol/Layer          M3     M4     M5     M6     M7
   EOL                  1    823      0      0      0
   Metal Spacing        4    828      0      3      2
   Min Area             0     28      0      0      0
   Rect Only            0    219    804     33      0
   Short                2      0      1      0      0
   eolKeepOut           3   2472      0      0      0
   Total wire length = 416228 um.
   Total number of vias = 687310.

Fill, the final report and the GDS followed (``make gds``).
On the final database the project's own checks gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share (scripts/vt_share.tcl)
     - 4.3% of 73,274 logic cells, pass; utilization 53.6% after the tree and repair
   * - Scan chains (scripts/scan_chains.tcl)
     - four chains from scan_in to scan_out, no scan flop off a chain, pass
   * - Clock insertion and skew, final SPEF (scripts/clock_tree.sh)
     - fail at SS, pass at FF (table below)

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Clock
     - Insertion (ps)
     - Skew (ps)
     - Verdict
   * - func_a
     - slow
     - clk_core
     - 398.4 (cap 350)
     - 117.7 (cap 80)
     - miss
   * - func_a
     - slow
     - clk_cfg
     - 435.6 (cap 420)
     - 19.0
     - miss
   * - func_a
     - fast
     - clk_core
     - 239.8
     - 64.4
     - pass
   * - func_a
     - fast
     - clk_cfg
     - 244.1
     - 7.4
     - pass
   * - func_b
     - slow
     - clk_core
     - 396.2
     - 117.7
     - miss
   * - func_b
     - slow
     - clk_cfg
     - 433.4
     - 19.0
     - miss
   * - func_b
     - fast
     - clk_core
     - 238.4
     - 64.4
     - pass
   * - func_b
     - fast
     - clk_cfg
     - 242.8
     - 7.4
     - pass

Final run on the third floorplan (grt-7, route-3)
-------------------------------------------------

The final run started from an empty build folder on a clean clone of
commit 533c56c and took commits c225f3a (scan_en tree) before its clock
stage and b042ec3 (legalizer reach) before global routing, where its first
attempt stopped (design review F10 and F11).
Global routing at the platform's layer derates, with no -allow_congestion,
ended with no overflow:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M2              898267        245798           27.36%             0 /  0 /  0
   M3             1131056        232674           20.57%             0 /  0 /  0
   M4              878582        129836           14.78%             0 /  0 /  0
   M6              764514         83094           10.87%             0 /  0 /  0
   Total          5448201        744775           13.67%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 540963 um

Repair after it inserted 113 buffers on 61 nets for slew and 62 for setup,
and 756 hold buffers, which left setup at -24.7 ps on the AXI4-Lite read
data registers (clk_core to clk_cfg, both corners, global-route
parasitics).
The first iteration of detailed routing left 20,532 markers, against
25,402 on the second floorplan; the M4 end-of-line keep-out markers of the
turned regfiles fell from 2,937 to 357.

Detailed routing then slowed to a stop:

.. code-block:: text

   Number of violations = 20532, 3780, 2925, 1496, 1214, 1023, 902, 823, 766, 766
   Viol/Layer          M4     M5     M6     M7
   Metal Spacing        0      0      3      1
   Rect Only          129    609     24      0

The report after iteration 5 held 1,017 Rect Only markers of 1,023, all on
the trunk nets (``clknet_5_*__leaf_net1494_regs`` and the like), at the
stubs and vias by which the double-width rule reached the tree buffers'
pins on M4 and M5, where the kit allows only rectangles.
Global routing keeps the trunk on M6 and M7, so the rule needs its double
width there only.
The route was stopped after iteration 9 (10:27), commit bfda3c7 sets the
rule's M4 and M5 widths back to the layers' own ahead of detailed routing
(``flow/route_detail.tcl``), and detailed routing started again from the
same global route at twelve threads.

With the rule narrowed, detailed routing reached zero markers after its
sixth optimization iteration:

.. code-block:: text

   Number of violations = 18992, 2182, 1163, 97, 4, 4, 0

The ECO of the first attempt then stopped on a setting that the router's
session does not keep (commit c101bbf), so the route ran once more from
the same global route at fourteen threads, with the same counts.
The ECO (``flow/eco.tcl``) ran in the router's session with the slow
corner alone loaded:

.. code-block:: text

   max slew
   place7259/A                           320.0  328.5   -8.5 (VIOLATED)
   worst slack max 1.2
   worst slack min 33.6
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 5 buffers in 3 nets.
   [INFO RSZ-0098] No setup violations found
   Number of violations = 2230, 231, 104, 3, 1, 1, 0
   [INFO FLW-0960] ECO: 5 cells added, router markers 0 before and 0 after.

The router's incremental pass reworked far more than the few nets the ECO
changed (2,230 markers in its first iteration): its route took 13 minutes
and the whole ECO 20.
After it the global-route estimate shows no slew, capacitance or fanout
miss at SS, and check_antennas finds no violation.
The routed design (route-3) has 429,365 um of wire and 677,455 vias.

Run route-4: denser M8 and M9, the trunk rule at three widths
-------------------------------------------------------------

Sign-off run signoff-3 left four misses on route-3, each with a cause in
the layout: the trunk's 64 nm jogs on M6 and M7 (89 M6.W.3 and 20 M7.W.3
markers), the divider's clock pin behind a BUFx4 (71.1 ps at TT), hold at
FF on two write-data pins of the fourth reorder macro (-1.9 ps), and the
drop at the 32x46 regfiles (4.59%).
Commit a81bf0c changes each at its stage: the trunk rule draws 96 nm on M6
and M7, an odd multiple of the minimum that the deck allows in the
non-preferred direction; the divider's buffer is a BUFx12f; the macro
clock pins carry 18 ps of hold uncertainty in the flow's repairs (8 ps in
the modes' SDCs); and M8 and M9 stand twice as dense (run pdn-5).
``make signoff NUM_CORES=12`` then ran in one go on a clean clone of
a81bf0c with build/ empty, from 13:48 to 15:35 for the flow, views and
sign-off.

The tree came out as on the placed database of run cts-7: 7,097 hold
buffers after it, and after global route 644 more, with setup at +0.1 ps
and no overflow (run grt-8, 541,460 um).
Detailed routing took 31 minutes at twelve threads, the trunk rule's
three widths first leaving some Rect Only markers on M6 and M7 that the
later iterations cleared:

.. code-block:: text

   Number of violations = 18777, 1816, 1237, 34, 9, 9, 0
   worst slack max 1.6
   worst slack min 23.4
   [INFO FLW-0960] ECO: 0 cells added, router markers 0 before and 0 after.

The routed design has 429,140 um of wire and 680,436 vias.
The ECO found nothing to repair, since the global-route estimate put every
net under 80% of the slew limit; the sign-off's extraction then found five
AXI4-Lite pins over it at SS (run signoff-5).

Run route-5: the ECO buffers long nets
--------------------------------------

Commit c655b1e makes the ECO after detailed routing buffer every net
longer than 120 um, whatever the global-route estimate says, after the
five AXI4-Lite pins that broke the slew limit on route-4 (run signoff-5).
``make signoff NUM_CORES=12`` built the design again in one go from a
clean clone of c655b1e with build/ empty.
Every stage up to the end of detailed routing repeated route-4 to the
count, and the ECO then worked on the same routed design:

.. code-block:: text

   Number of violations = 18777, 1816, 1237, 34, 9, 9, 0
   [INFO RSZ-0037] Found 151 long wires.
   [INFO RSZ-0038] Inserted 158 buffers in 151 nets.
   Number of violations = 9780, 709, 435, 122, 59, 9, 1, 1, 0
   worst slack max 1.6
   worst slack min 36.1
   [INFO FLW-0960] ECO: 158 cells added, router markers 0 before and 0 after.

The router's incremental pass reworked much more than the 151 nets, and
the ECO took 20 of the route stage's 51 minutes at twelve threads.
The routed design has 431,800 um of wire and 688,984 vias, and it is the
final database (runs/sdu_routed.png).

Runs route-6 to route-8: one detailed route, built again to the byte
--------------------------------------------------------------------

A second ``make signoff`` from a clean checkout of release 1.0 repeated
route-5 to the count up to the end of its main detailed route, and then
the ECO's incremental route in the same session parted from route-5's
(9,927, 656, 378, 90, 18, 7, 7, 0 markers against 9,780, 709, 435, 122,
59, 9, 1, 1, 0), with the same 158 buffers in 151 nets.
So the final database, and every view written from it, changed from one
build to the next.
We did not take the incremental route apart further.
Its repairs had only ever read the global-route estimate, never the
detailed route, so from commit e1385d0 they run ahead of detailed routing
instead (flow/eco.tcl, sourced by flow/route_detail.tcl in the route
stage, on the global route that the stage loads from the database), and the
router then routes every net once.
flow/route_check.tcl fails the stage if any marker is left.

.. code-block:: text

   worst slack max 2.4
   [INFO RSZ-0037] Found 143 long wires.
   [INFO RSZ-0038] Inserted 150 buffers in 143 nets.
   [INFO FLW-0960] ECO: 150 cells added ahead of detailed routing.
   Number of violations = 21233, 2619, 1497, 72, 13, 12, 12, 0
   [INFO FLW-0961] Detailed route: 0 router markers left.

The route stage took 18 minutes at twelve threads, against 51 for route-5's
main route and ECO.

Three builds ran this flow at ``NUM_CORES=12``:

- route-6 resumed from route-5's placed database (commit e1385d0, signoff-9).
- route-7 was ``make signoff`` in one go from a clean clone of e1385d0 with
  build/ empty (signoff-10).
- route-8 was ``make signoff`` in one go from a clean clone of 80daee5,
  which holds route-6's views (signoff-11).

Their stage databases' checksums, as ORFS prints them, matched route-5's
from synthesis to placement and each other's after the tree.
From global routing on the .odb files differ in their bytes, while the DEF
and the global-route guides written from them are the same, so we compare
what leaves the flow:

.. list-table::
   :header-rows: 1

   * - File
     - route-6
     - route-7
     - route-8
   * - 6_final.def (sha256, first 16)
     - 9bc8a75e355f841b
     - 9bc8a75e355f841b
     - 9bc8a75e355f841b
   * - 6_final.v
     - 9302659ae681d82a
     - 9302659ae681d82a
     - 9302659ae681d82a
   * - 6_final.spef without its ``*DATE`` line
     - 6e48c56514098c40
     - 6e48c56514098c40
     - 6e48c56514098c40

All three final stages print the same marker counts of the one detailed
route.
route-8's views equal the ones committed from route-6, so its sign-off's
rebuilt check passes (14 of 14, run signoff-11).
The routed design has 435,858 um of wire and 688,330 vias, and route-8 is
the final database of release 1.1 (runs/sdu_routed.png, drawn from
route-6).
