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
