First whole sign-off run
========================

Run signoff-1 ran ``signoff run signoff/sdu.toml -j 12`` on the final
database and GDS of run route-2 (RTL b8fa481, flow c48d3c5, configuration
bb4ec60), in 26 minutes.

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    10 of 10 items passed
   FAIL  rtl          4 of 6 items passed
   FAIL  routing      4 of 19 items passed
   FAIL  ir           0 of 2 items passed
   FAIL  drc          3 of 10 items passed
   FAIL  lvs          6 of 7 items passed
   FAIL  clocks       21 of 24 items passed
   FAIL  electrical   10 of 19 items passed
   SIGNOFF FAIL sdu (not signed off): 21 passed; failed: rtl, routing, ir,
     drc, lvs, clocks, electrical, record
   figures: setup_slack_ns=0.00258 hold_slack_ns=0.001975 power_mw=209.03
     core_area_um2=44292 die_area_um2=46910 cell_area_um2=9577.5

Setup and hold meet in all three modes at SS and FF with extracted
parasitics (+2.6 ps and +2.0 ps worst), which the run at global route
predicted (+0.8 and +6.1 ps).
Figures that involve the SRAM macros rest on their typical-only views and
are estimates.

The misses, each with its cause, stand in signoff/pending:

.. list-table::
   :header-rows: 1

   * - Check
     - Seen
     - Cause
   * - routing, drc, lvs
     - 5,223 router markers, 565 deck markers, 3 shorts
     - detailed routing stopped after iteration 6 with the end-of-line
       markers at the turned 64x64 and 32x46 (design review F4)
   * - ir
     - 5.1% on VDD, 13.8% on VSS
     - the turned 32x46 of each lane, fed only by M6 pairs over 6.08 um
   * - clocks
     - 117.5 ps clock slew at TT (limit 60)
     - the divider register on clk_core's root net behind one OR3x4
   * - electrical
     - 16 pins over 320 ps slew at SS, worst 401.7 ps
     - long nets from the west-edge AXI4-Lite pins to the clk_cfg registers
   * - rtl
     - 767 of 8,107 registers differ, 559 and 494 unpaired
     - not diagnosed; the registers are named as in unpacked register
       arrays that synthesis maps as memories, while equiv and gatesim pass
   * - record
     - runs/signoff.csv had no row
     - the first whole run; run signoff-2 (the same command with
       ``--record``, on 6a444bd) gave the same verdicts and wrote the file

The project's own checks on the same database: SLVT 4.3% (pass), four scan
chains traced from scan_in to scan_out (pass), the scan shift simulation
of the final netlist (pass, 452 s), and clock insertion and skew on the
final SPEF, which miss at SS (runs/routing.rst).

Run signoff-3: the third floorplan
----------------------------------

The whole sign-off ran with ``--record`` at eleven jobs on route-3 in the
clean clone of the final run, after ``make views``, beside the project's
own checks (``make -k check-xprop check-vt-final check-clock-final
check-scan scan-shift check-scan-faults check-views``).
These are the steps of ``make signoff``, run by hand once the GDS was
written, so that the sign-off could take ``--record``.

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
           fail pending/slew/*: nothing fails under the pending row sdu:electrical:slew/*: remove the row
   FAIL  slack        51 of 54 items passed
           fail hold/func_a/FF: -0.001898 ns (at least 0), u_reorder.u_port3.data_pin[27]$_DFFE_PP_/QN
             to u_reorder.u_port3.u_sram.u_macro/wd_in[27]; 2 of 18208 endpoints miss, by 0.00321 ns in all
   FAIL  lvs          7 of 8 items passed
           fail pending/shorts: nothing fails under the pending row sdu:lvs:shorts: remove the row
   OPEN  clocks       21 of 24 items passed
           fail slew/func_a/TT: 71.05 ps (at most 60), u_clock.u_divider.divider_q$_SDFF_PP0_/CLK
   FAIL  routing      6 of 7 items passed
           fail pending/rules/*: nothing fails under the pending row sdu:routing:rules/*: remove the row
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 4.5864 % (at most 2.5), 32.1 mV at u_fft.g_pair[2].u_shuffle_a.g_single.u_lane0.g_32.u_ram.u_macro
           fail drop/VSS: 3.7089 % (at most 2.5), 26 mV at u_fft.g_pair[2].u_shuffle_a.g_single.u_lane1.g_32.u_ram.u_macro
   FAIL  rtl          7 of 9 items passed
           fail pending/registers: nothing fails under the pending row sdu:rtl:registers: remove the row
   OPEN  drc          3 of 5 items passed
           fail rule/M6.W.3: 89 of 'M6 vertical width may not be an even integer multiple of its minimum width'
           fail rule/M7.W.3: 20 of 'M7 horizontal width may not be an even integer multiple of its minimum width'
   SIGNOFF FAIL sdu (not signed off): 20 passed; failed: rtl, routing, lvs, slack, electrical;
     open: ir, drc, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup met everywhere, +26.1 ps worst (func_a at SS), and hold at SS and TT.
The third floorplan removed every router marker, the LVS shorts, the rtl
check's unpaired registers and the slew misses, so the four rows that
covered them failed as stale.
What is left:

.. list-table::
   :header-rows: 1

   * - Check
     - Seen
     - Cause
   * - slack
     - hold -1.9 ps at FF on 2 write-data pins of the fourth reorder macro
     - the ECO repairs setup and slew with the slow corner alone; hold was
       last repaired after global route
   * - drc
     - 89 M6.W.3 and 20 M7.W.3 markers
     - the trunk rule's double width, an even multiple of the minimum, on
       the trunk's jogs in each layer's non-preferred direction
   * - clocks
     - 71.1 ps of slew at TT at the divider register (from 117.5)
     - its BUFx4 beside the OR drives about 60 um of wire
   * - ir
     - 4.59% on VDD and 3.71% on VSS at the fakeregfile_32x46 (from 5.1%
       and 13.8%); estimate, the macros' power is their specified figure
     - the 6.08 um macro at 268.6 um takes its 2 mW through three M5 pairs

The project's own checks on the same database: the four-state check, the
SLVT share (4.1% of 72,660 logic cells), the scan chain trace (2,099,
2,098, 2,098, 2,098), the shift simulation (every chain matches), the scan
checks on faulty copies and the views test (15 passed) pass; the clock
check meets clk_core's caps at SS and FF in both functional modes (341.4
ps of insertion and 57.0 ps of skew at SS in func_a) and misses clk_cfg's
insertion at SS (465.4 ps against 420).
Power on the sign-off's workload in func_a at TT is 208.8 mW, an estimate
since the macros' views are typical only.

Run signoff-4: the same database with the new pending list
----------------------------------------------------------

The whole sign-off ran again on route-3 at twelve jobs with the pending
list, the [[rebuilt]] views and runs/signoff.csv of commit 8eedbab:

.. code-block:: text

   PASS  electrical   PASS  lvs   PASS  routing   PASS  rtl   PASS  rebuilt   PASS  record
   OPEN  slack        51 of 54 items passed
   OPEN  clocks       21 of 24 items passed
   OPEN  ir           0 of 2 items passed
   OPEN  drc          3 of 5 items passed
   SIGNOFF OPEN sdu (not signed off): 26 passed; open: ir, drc, slack, clocks;
     not applicable: frozen, antenna, levels, faults

Every miss is the one that signoff-3 found, now under its pending row.
No ``signoff run --release`` was made.

Run signoff-5: ``make signoff`` in one go on route-4
----------------------------------------------------

``make signoff NUM_CORES=12`` on a clean clone of commit a81bf0c with
build/ empty built route-4, wrote the views, ran the whole sign-off at
twelve jobs and then the project's own checks.
The sign-off's part:

.. code-block:: text

   PASS  slack 54 of 55, clocks 24 of 25, ir 2 of 3, drc 3 of 4 items
         (each fails only on its pending row, under which nothing fails)
   FAIL  electrical   10 of 19 items passed
           slew/func_a/SS: 5 pins over; worst place7259/A 0.4114 ns (at most 0.32)
   FAIL  rebuilt      0 of 14 items passed
   SIGNOFF FAIL sdu (not signed off): 24 passed; failed: ir, drc, slack,
     clocks, electrical, rebuilt
   figures: setup_slack_ns=0.024094 hold_slack_ns=0.006879 ir_drop_pct=2.378
     clock_slew_ps=53.942 power_mw=208.878 drc_violations=0

Hold now meets at every corner (+6.9 ps worst, FF), the divider's clock
pin sees 53.9 ps at TT, the drop is 2.38% (16.6 mV, an estimate, since the
macros' power is their specified figure), and the deck finds no marker
outside the classes that stock blocks break too.
The four pending rows under which nothing failed any more were removed
(commit c655b1e).
rebuilt compared the views committed from route-3 with those of route-4,
so it had to fail: the views change with every database.

Five AXI4-Lite nets of about 150 um along the north edge, between the
west-edge pins and the slave's registers, broke the slew limit at SS
(411.4, 385.2, 352.0, 328.7 and 325.4 ps against 320).
The global-route estimate in the ECO had put them under 256 ps, the 80%
that repair works to, so the ECO changed nothing; detailed routing bends
them round the north regfiles.
Commit c655b1e makes the ECO buffer every net longer than 120 um whatever
the estimate (111 nets and 116 buffers on route-4's routed database with
placement parasitics), and run route-5 builds the design again from a
clean clone with it.

The project's checks on route-4 all ran: the four-state check, the SLVT
share, the scan chain trace (2,099, 2,098, 2,098, 2,098, no scan flop off
a chain), the shift simulation, the scan checks on faulty copies and the
views test (15 passed) pass.
The clock check meets clk_core's caps at both corners in both functional
modes (347.0 ps of insertion and 54.5 ps of skew at SS in func_a, 348.1 ps
in func_b) and misses clk_cfg's insertion at SS (437.9 ps in func_a and
439.0 ps in func_b against 420, from 465.4 on route-3).
The whole run, flow included, took 118 minutes, and make ended with the
failures of the sign-off and of the clock check.

Run signoff-6: ``make signoff`` in one go on route-5
----------------------------------------------------

``make signoff NUM_CORES=12`` on a clean clone of commit c655b1e with
build/ empty took 155 minutes (15:32 to 18:08, beside other runs from 17:33 on) and built route-5 (runs/routing.rst).
Its sign-off:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  rebuilt      0 of 14 items passed
   SIGNOFF FAIL sdu (not signed off): 29 passed; failed: rebuilt; not
     applicable: frozen, antenna, levels, faults
   figures: setup_slack_ns=0.022882 hold_slack_ns=0.009064 power_mw=208.94
     ir_drop_pct=2.378 clock_slew_ps=54.014 wire_length_um=4.318e+05

The ECO's long-net buffers cleared the five slew misses of route-4.
rebuilt failed because views/ still held the views of route-3: a run that
builds a new database cannot find its own views committed.
The project's checks in the same run: the four-state check, the SLVT
share (4.0% of 73,503 cells), the scan chain trace and shift simulation,
the scan checks on faulty copies and the views test pass; the clock check
misses clk_cfg's insertion at SS.

.. code-block:: text

   mode    corner clock      sinks  insert ps  limit  skew ps  limit  verdict
   func_a  slow  clk_core    8177      340.1    350     49.8     80  ok
   func_a  slow  clk_cfg      247      436.0    420     19.8     80  MISS
   func_a  fast  clk_core    8177      211.5    350     45.2     80  ok
   func_a  fast  clk_cfg      247      245.8    420      8.7     80  ok
   func_b  slow  clk_core    8177      342.6    350     49.8     80  ok
   func_b  slow  clk_cfg      247      438.5    420     19.8     80  MISS
   func_b  fast  clk_core    8177      214.2    350     45.2     80  ok
   func_b  fast  clk_cfg      247      248.5    420      8.7     80  ok

Runs signoff-7 and signoff-8: route-5 with its views
----------------------------------------------------

The views that run signoff-6 wrote went into views/ of the same clone,
and two whole sign-off runs then read route-5 side by side, at five jobs
each: ``signoff run signoff/sdu.toml --record`` (signoff-7), which wrote
runs/signoff.csv, and ``signoff run signoff/sdu.toml --release``
(signoff-8), run once.

.. code-block:: text

   signoff-7:  PASS  rebuilt      14 of 14 items passed
               N/A   record       16 figures were written to runs/signoff.csv, not compared
               SIGNOFF PASS sdu: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff-8:  PASS  rebuilt      14 of 14 items passed
               PASS  record       18 of 18 items passed
               SIGNOFF PASS sdu: 30 passed; not applicable: frozen, antenna, levels, faults
   figures: setup_slack_ns=0.022882 hold_slack_ns=0.009064 power_mw=208.94

Every check of the sign-off passes on route-5, with the release bars too.
The project's clock check still misses clk_cfg's insertion at SS (run
signoff-6), which signoff/pending carries as the project's own row, so the
design is not signed off in full.
The two runs took about 43 minutes each, side by side and beside the end
of run signoff-6.

Run signoff-9: route-6
----------------------

``make signoff NUM_CORES=12`` on route-6, the flow of commit e1385d0
resumed from route-5's placed database, ran the whole sign-off and the
project's checks.

.. code-block:: text

   FAIL  rebuilt      2 of 14 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       24 of 24 items passed
   PASS  sdc          31 of 31 items passed
   PASS  electrical   19 of 19 items passed
   SIGNOFF FAIL sdu (not signed off): 29 passed; failed: rebuilt; not
     applicable: frozen, antenna, levels, faults
   figures: setup_slack_ns=0.021802 hold_slack_ns=0.010596 power_mw=208.55
     wire_length_um=4.3586e+05

rebuilt compared route-6's views with release 1.0's, which is expected of
a new database.
The shift constraints with the test controller's drivers and loads pass
the sdc check; a first version that set only an input transition on
scan_clk, scan_en and scan_in failed it ("no set_driving_cell for both
edges, min and max"), since the specification's limits name a driver for
every port, and OpenSTA ignores an input transition on a port that has a
driving cell.
The worst clock slew is 59.7 ps at TT against 60, at the divider's clock
pin.
Every project check passes: the four-state check, the SLVT share, the
clock check (clk_cfg 387.8 ps at SS in func_a, 388.3 ps in func_b), the
scan trace, the scan checks on faulty copies and the views test (15).
The scan shift simulation passed once an ICGx4 model was added to
sim/models (commit 80daee5); before that, iverilog could not build its
bench from the final netlist.

Run signoff-10: route-7
-----------------------

``make signoff NUM_CORES=12`` from a clean clone of e1385d0 with build/
empty built route-7 in 72 minutes, beside the end of signoff-9.
Its final DEF, netlist and SPEF equal route-6's (runs/routing.rst), and so
do all 14 views that it wrote.
Its sign-off passed 28 checks and failed rebuilt alone, against release
1.0's views; lock was not applicable, since the clone lay outside the
project's folder.
Its scan shift simulation failed as route-6's first one had, because
e1385d0 has no ICGx4 model, and the other project checks passed.

Run signoff-11: route-8, release 1.1 in one go
----------------------------------------------

``make signoff NUM_CORES=12`` from a clean clone of commit 80daee5, which
holds route-6's views, with build/ empty, built route-8 and ran the whole
sign-off and the project's checks in 72 minutes (23:21 to 00:33), with
the end of route-7's run and a CI run beside it at first.
It exited 0.

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       24 of 24 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS sdu: 29 passed; not applicable: lock, frozen, antenna,
     levels, faults
   figures: setup_slack_ns=0.021802 hold_slack_ns=0.010596 power_mw=208.55
     wire_length_um=4.3586e+05

The record check compared with release 1.0's runs/signoff.csv and found
every figure within 2%.
The project's checks on route-8 all pass: the four-state check, the SLVT
share, the scan chain trace, the scan shift simulation (every chain
shifts its pattern through), the scan checks on faulty copies, the views
test (15) and the clock check:

.. code-block:: text

   mode    corner clock      sinks  insert ps  limit  skew ps  limit  verdict
   func_a  slow  clk_core    8177      344.0    350     51.1     80  ok
   func_a  slow  clk_cfg      247      387.8    420     36.7     80  ok
   func_a  fast  clk_core    8177      213.6    350     45.9     80  ok
   func_a  fast  clk_cfg      247      219.3    420     23.8     80  ok
   func_b  slow  clk_core    8177      344.5    350     51.1     80  ok
   func_b  slow  clk_cfg      247      388.3    420     36.7     80  ok
   func_b  fast  clk_core    8177      214.2    350     45.9     80  ok
   func_b  fast  clk_cfg      247      219.8    420     23.8     80  ok
   func_a slow clk_cfg against clk_core: medians 357.1 and 318.5 ps (+38.6), clk_cfg earliest +7.1 ps after clk_core latest
   func_a fast clk_cfg against clk_core: medians 201.8 and 187.0 ps (+14.8), clk_cfg earliest -18.1 ps after clk_core latest
   clock_tree: PASS

Run signoff-12: the record of route-8
-------------------------------------

``signoff run signoff/sdu.toml --record -j 8`` on route-8, in the same
clone, started when signoff-11 reached the project's checks.

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sdu: 28 passed; not applicable: lock, frozen, antenna,
     levels, faults, record

runs/signoff.csv now holds route-8's figures: setup +21.8 ps, hold
+10.6 ps, 208.554 mW, 435,858 um of wire and 9,472.32 um2 of cells.
The lock check had nothing to compare, since the clone lay outside the
project's folder.

Run signoff-13: release 1.1
---------------------------

``signoff run signoff/sdu.toml --release -j 8`` ran once on route-8 from a
clean checkout of the release commit f4d91c7 beside the project's folder,
whose build/ named route-8's build.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      14 of 14 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS sdu: 30 passed; not applicable: frozen, antenna, levels, faults

Every check of the sign-off passes on route-8 with the release bars, and
nothing stands in signoff/pending.
