Runs
====

One row for each run of the flow that decided something, newest last.
Setup slack is at the slow corner (SS, 0.63 V, 100 C, 5% OCV, macros 10%) in
func_a unless the row says otherwise; figures that involve the SRAM macros
rest on their typical-only views and are estimates.
The records beside this table give the cause and the fix.
runs/signoff.csv holds the sign-off's main figures for its record check; it
is written by ``signoff run signoff/sdu.toml --record`` (run signoff-17,
release 1.3) and ``signoff run signoff/sdu_eco.toml --record`` (run
signoff-14, release 1.2, at commit 77f6e52), not by hand.
Its first column names the configuration, and each configuration's
--record writes its own rows and leaves the other's as they are.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-w10
     - c623595
     - synthesis, FFT_WIDTH 10
     -
     -
     -
     -
     -
     - 75,198 cells, 23,238 um\ :sup:`2` with macros
     - trial_synthesis.rst
   * - synth-w8
     - c623595 with FFT_WIDTH 8
     - synthesis, FFT_WIDTH 8
     -
     -
     -
     -
     -
     - 63,994 cells, 21,862 um\ :sup:`2` with macros
     - trial_synthesis.rst
   * - place-w10
     - c623595
     - detailed placement, first outline
     - -106.3 (clk_status[3] only)
     - -106.3
     - not run
     - none
     - not run
     - 24,324 um\ :sup:`2`, 51%
     - placement.rst
   * - place-w8
     - 2b11017
     - detailed placement, core 515.86 x 85.86 um
     - -115.7 (clk_status[3] only); register paths +15.4
     - -115.7
     - not run
     - none (global route estimate)
     - not run
     - 22,855 um\ :sup:`2` with macros, 51.6%
     - placement.rst
   * - cts-1
     - 2b11017
     - clock tree (crashed in repair)
     - not read
     -
     -
     -
     -
     - clk_core 505.4 ps insertion, 103.2 ps skew at SS
     - clock_tree.rst
   * - cts-2
     - 2b11017
     - clock tree and repair
     - -225 (s_axi_wready)
     -
     - -237.7 in the two-corner session
     -
     -
     - clk_core 421.2 / 124.6 ps, clk_cfg 595.5 ps at SS
     - clock_tree.rst
   * - cts-3
     - 2b11017
     - clock tree with scan chains, repair
     - -35.1 (AXI READY ports); registers +0.27
     - -695.6 (two corners)
     - -145.1 at FF
     -
     -
     - clk_core 408.7 / 106.9 ps, clk_cfg 690.7 ps at SS
     - clock_tree.rst
   * - grt-1
     - 2b11017
     - global route, stopped in pin access
     -
     -
     -
     - not reached
     - not reached
     - DRT-0073 on every turned 256x128 and 128x64 macro
     - clock_tree.rst
   * - grt-2
     - 2b11017
     - global route with pin access skipped
     - -40.0 (AXI READY ports); registers met
     - -100.9
     - -107.1 at SS, -64.1 at FF; shift -254.4
     - 0 (517,558 um)
     - not reached
     - clk_core 352.7 / 70.0 ps, clk_cfg 635.8 ps at SS
     - clock_tree.rst
   * - ir-1
     - 2b11017
     - static drop estimate on grt-2
     -
     -
     -
     -
     -
     - worst drop 16.3% (2 um macro halo)
     - power_grid.rst
   * - ir-2
     - 2b11017, grid of f44fd59
     - static drop estimate on a re-gridded copy of grt-2
     -
     -
     -
     -
     -
     - worst drop 6.7% (1 um macro halo)
     - power_grid.rst
   * - place-2
     - b8fa481
     - detailed placement, upright floorplan (fe23221)
     - -115.7 (clk_status[3] only)
     - -115.7
     - not run
     - none (pin access complete on all 24 macros)
     - not run
     - 22,951 um\ :sup:`2` with macros, 51.8%
     - clock_tree.rst
   * - ir-3
     - b8fa481, grid of fe23221
     - static drop estimate on place-2, macros at their specified power
     -
     -
     -
     -
     -
     - worst drop 8.0% (north 32x46)
     - power_grid.rst
   * - cts-4
     - b8fa481
     - clock tree with the divider on a leaf net
     - -175.0 (two corners)
     - -2,485
     - -176.2 at FF before repair; 9,838 hold buffers
     -
     -
     - clk_cfg 430 ps at FF
     - clock_tree.rst
   * - place-3
     - b8fa481
     - detailed placement, M8 and M9 twice as dense (bb92dce)
     - -115.7 (clk_status[3] only)
     - -115.7
     - not run
     - none
     - not run
     - 22,951 um\ :sup:`2` with macros, 51.8%; worst drop 1.83% (estimate)
     - power_grid.rst
   * - cts-5
     - b8fa481
     - clock tree with the divider on the root net, stopped in repair
     - not read
     -
     - -129 in repair, 8,600 hold buffers and rising
     -
     -
     - a level-5 buffer 100 um from its leaves (231 ps at FF)
     - clock_tree.rst
   * - cts-6
     - b8fa481
     - clock tree, branch buffers at their loads (db8800d), repair
     - -98.8 (two corners)
     - -107.8
     - -1.5 (two corners); 7,516 hold buffers
     -
     -
     - clk_core 533.4 / 246.1 ps, clk_cfg 431.8 ps at SS (placement estimate)
     - clock_tree.rst
   * - grt-3 to grt-5
     - b8fa481
     - global route, stopped: overflow did not converge
     -
     -
     -
     - 560 on M6 after two iterations
     -
     -
     - routing.rst
   * - grt-6
     - b8fa481
     - global route and repair (1decd0c)
     - +0.8
     - 0.0
     - +29.1 at SS, +6.1 at FF; shift +29.1 / +6.1
     - 0 (525,240 um)
     - not reached
     - 482 hold buffers in repair
     - routing.rst
   * - route-1
     - b8fa481
     - detailed route, stopped after iteration 5
     -
     -
     -
     -
     - 5,398 router markers
     -
     - routing.rst
   * - route-2
     - b8fa481
     - detailed route to iteration 6, fill, final report, GDS (c48d3c5)
     - +2.6 (sign-off, every mode and corner)
     - 0.0
     - +2.0 (sign-off, every mode and corner)
     - 0
     - 5,223 router markers; 565 deck markers
     - 9,577.5 um\ :sup:`2` of cells, 53.6% with macros; 416,228 um of wire
     - routing.rst, signoff.rst
   * - signoff-1
     - b8fa481
     - the whole sign-off on route-2 (bb4ec60)
     - +2.6
     - 0.0
     - +2.0
     -
     - routing 4 of 19, drc 3 of 10, lvs 6 of 7
     - 21 checks pass; rtl, routing, ir, drc, lvs, clocks, electrical and record fail
     - signoff.rst
   * - signoff-2
     - b8fa481
     - the whole sign-off again with ``--record`` (6a444bd)
     - +2.6
     - 0.0
     - +2.0
     -
     - as signoff-1
     - the same 21 passes and 7 failures; wrote runs/signoff.csv
     - signoff.rst
   * - ci-1
     - b8fa481
     - CI on a clean clone of bb4ec60
     - 
     -
     -
     -
     -
     - 6 passed, 0 failed, 39.5 min; placed SLVT 6.2%, utilization 51.6%
     - ci.rst
   * - fp3-middle
     - b8fa481 with recodes being tried
     - third floorplan trial, walls mid-strip, to global route (stopped in
       the repair after it, DPL-0036)
     - 
     -
     - 7,698 hold buffers after the tree
     - none, 535,477 um
     -
     - clk_core 525.9 / 200.2 ps at SS (placement estimate)
     - floorplan.rst
   * - fp3-east
     - b8fa481 with recodes being tried
     - third floorplan trial, walls at the east end, to global route
     - 
     -
     - 6,081 hold buffers after the tree
     - none, 537,368 um (M6 derated 10%)
     -
     - clk_core 492.1 / 116.4 ps at SS (placement estimate)
     - floorplan.rst
   * - fp3-east2, fp3-east3
     - as fp3-east
     - clock root and balance changes; global route at the platform's derates
     -
     -
     -
     - none, 544,377 um (platform derates)
     -
     - registers' median arrival 368.2 ps against 398.5
     - floorplan.rst
   * - ci-2
     - 44c8935
     - CI on a clean clone of 038d3d2
     -
     -
     -
     -
     -
     - 9 passed, 0 failed, 22.6 min beside the final run; placed SLVT 4.5%,
       utilization 51.8%
     - ci.rst
   * - grt-7
     - 44c8935
     - final run from a clean clone: synthesis to global route (533c56c,
       c225f3a, b042ec3)
     - -24.7 (both corners, global-route parasitics)
     - -85.0
     - +13.1; 6,295 hold buffers after the tree, 756 after global route
     - none, 540,963 um
     -
     - placed SLVT 4.5%, utilization 51.8%, 4 chains of 2,099 to 2,098
     - routing.rst
   * - route-3
     - 44c8935
     - detailed route to zero markers, ECO (5 cells), fill, final report,
       GDS (bfda3c7, c101bbf)
     - +26.1 (sign-off, every mode and corner)
     - 0.0
     - -1.9 at FF on 2 endpoints (sign-off)
     - none
     - 0 router markers; 109 deck markers
     - 9,527.7 um\ :sup:`2` of cells; 429,365 um of wire, 677,455 vias;
       clk_core 341.4 / 57.0 ps and clk_cfg 465.4 ps at SS
     - routing.rst, signoff.rst
   * - signoff-3
     - 44c8935
     - the whole sign-off on route-3 with ``--record``
     - +26.1
     - 0.0
     - -1.9
     -
     - drc 3 of 5, routing and lvs clean
     - 20 pass; slack, drc, clocks and ir miss; rtl, routing, lvs and
       electrical fail only on stale pending rows; wrote runs/signoff.csv
     - signoff.rst
   * - signoff-4
     - 44c8935
     - the whole sign-off on route-3 with the new pending list and views
       (8eedbab)
     - +26.1
     - 0.0
     - -1.9
     -
     - drc 3 of 5, routing and lvs clean
     - SIGNOFF OPEN: 26 pass, rebuilt and record among them; slack, drc,
       clocks and ir open on the pending list
     - signoff.rst
   * - pdn-5
     - 44c8935
     - drop estimate on a placed database in five grid forms (e1da3ff)
     -
     -
     -
     -
     -
     - worst 3.97% with route-3's grid, 2.36% with M8 at 5.4 um and M9 at
       10.8 um (estimate: typical-only macro power)
     - power_grid.rst
   * - cts-7
     - 44c8935
     - clock tree on the same placed database with the new trunk rule,
       divider buffer and macro hold margin (a81bf0c)
     - -101.6 (both corners, placement parasitics)
     - -165.4
     - -28.7; 7,097 hold buffers after the tree
     -
     -
     - 36 macro clock pins at 18 ps of hold uncertainty; the first try
       stopped on escaped macro names in the timer
     - routing.rst
   * - grt-8
     - 44c8935
     - ``make signoff`` from a clean clone of a81bf0c, synthesis to global
       route at 12 threads
     - +0.1 (both corners, global-route parasitics)
     - 0.0
     - +15.0; 644 hold buffers after global route
     - none, 541,460 um
     -
     - the same tree as cts-7 to the figure
     - routing.rst
   * - route-4
     - 44c8935
     - ``make signoff`` from a clean clone of a81bf0c: the flow to GDS
     - +1.6 (ECO, global-route estimate)
     - 0.0
     - +23.4 (ECO estimate)
     - none
     - 0 router markers
     - 429,140 um of wire, 680,436 vias; ECO added nothing
     - routing.rst
   * - signoff-5
     - 44c8935
     - the sign-off and the project's checks within that ``make signoff``
     - +24.1
     - 0.0
     - +6.9 at FF
     -
     - drc clean
     - SIGNOFF FAIL: electrical (5 AXI4-Lite pins over the slew limit at
       SS, up to 411.4 ps) and rebuilt (views of route-3); hold, clock
       slew, drop (2.38%) and deck pass; clk_cfg 437.9 ps at SS
     - signoff.rst
   * - route-5
     - 44c8935
     - ``make signoff`` from a clean clone of c655b1e: the flow to GDS,
       with the ECO buffering nets over 120 um
     - +1.6 (ECO, global-route estimate)
     - 0.0
     - +36.1 (ECO estimate)
     - none
     - 0 router markers
     - 158 ECO buffers; 431,801 um of wire, 688,984 vias; the final
       database
     - routing.rst
   * - signoff-6
     - 44c8935
     - the sign-off and the project's checks within that ``make signoff``
     - +22.9
     - 0.0
     - +9.1 at FF
     -
     - drc clean
     - SIGNOFF FAIL on rebuilt alone (views of an earlier database), 29
       pass; clk_cfg 436.0 ps at SS, clk_core 340.1 / 49.8 ps
     - signoff.rst
   * - signoff-7
     - 44c8935
     - the whole sign-off on route-5 with its views in views/, ``--record``
     - +22.9
     - 0.0
     - +9.1 at FF
     -
     - drc clean
     - SIGNOFF PASS, 29 pass, rebuilt among them; wrote runs/signoff.csv
     - signoff.rst
   * - signoff-8
     - 44c8935
     - ``signoff run --release`` on route-5, once
     - +22.9
     - 0.0
     - +9.1 at FF
     -
     - drc clean
     - SIGNOFF PASS, 30 pass, record among them
     - signoff.rst
   * - ci-3
     - 44c8935
     - ``.ci/run`` on a clean clone of the release commit c971ca0, empty
       HOME
     -
     -
     -
     -
     -
     - 9 passed, 0 failed, 17.2 min; placed SLVT 4.5%, utilization 51.8%
     - ci.rst
   * - route-6
     - 44c8935
     - the flow of e1385d0 resumed from route-5's placed database: clk_cfg's
       tree rebuilt, chains by clock leaf, the ECO ahead of detailed routing
     - +2.4 (ECO, global-route estimate)
     - 0.0
     - +40.2 (ECO estimate, SS); 5,623 hold buffers after the tree
     - none, 544,656 um
     - 0 router markers
     - 150 ECO buffers; 435,858 um of wire, 688,330 vias; clk_cfg 387.8 ps
       at SS
     - clock_tree.rst, routing.rst
   * - signoff-9
     - 44c8935
     - ``make signoff`` on route-6: the sign-off and the project's checks
     - +21.8
     - 0.0
     - +10.6 at FF, +34.7 in shift at SS
     -
     - drc clean
     - SIGNOFF FAIL on rebuilt alone (views of route-5), 29 pass; every
       project check passes, clock slew 59.7 ps at TT
     - signoff.rst
   * - route-7
     - 44c8935
     - ``make signoff`` from a clean clone of e1385d0 with build/ empty
     - +2.4 (ECO, global-route estimate)
     - 0.0
     - +40.2 (ECO estimate, SS)
     - none
     - 0 router markers
     - final DEF, netlist and SPEF equal to route-6's; its 14 views equal
       route-6's
     - routing.rst
   * - signoff-10
     - 44c8935
     - the sign-off and the project's checks within that ``make signoff``
     - +21.8
     - 0.0
     - +10.6 at FF
     -
     - drc clean
     - SIGNOFF FAIL on rebuilt alone (views of route-5), 28 pass (lock not
       applicable outside the project's folder); the scan shift simulation
       failed on the ICGx4 model that e1385d0 lacked
     - signoff.rst
   * - ci-4
     - 44c8935
     - ``.ci/run`` on a clean clone of 80daee5, empty HOME, beside route-8
     -
     -
     -
     -
     -
     - 9 passed, 0 failed, 10.5 min
     - ci.rst
   * - route-8
     - 44c8935
     - ``make signoff`` from a clean clone of 80daee5, which holds route-6's
       views, with build/ empty
     - +2.4 (ECO, global-route estimate)
     - 0.0
     - +40.2 (ECO estimate, SS)
     - none
     - 0 router markers
     - final DEF, netlist and SPEF equal to route-6's and route-7's; the
       final database of release 1.1
     - routing.rst
   * - signoff-11
     - 44c8935
     - the sign-off and the project's checks within that ``make signoff``
     - +21.8
     - 0.0
     - +10.6 at FF
     -
     - drc clean
     - SIGNOFF PASS, 29 pass, rebuilt 14 of 14; every project check
       passes, clk_cfg 387.8 / 388.3 ps at SS; exit 0 in 72 min
     - signoff.rst
   * - signoff-12
     - 44c8935
     - ``signoff run signoff/sdu.toml --record`` on route-8
     - +21.8
     - 0.0
     - +10.6 at FF
     -
     - drc clean
     - SIGNOFF PASS, 28 pass (lock not applicable outside the project's
       folder); wrote runs/signoff.csv
     - signoff.rst
   * - signoff-13
     - 44c8935
     - ``signoff run --release`` on route-8, once, from a clean checkout of
       the release commit f4d91c7
     - +21.8
     - 0.0
     - +10.6 at FF
     -
     - drc clean
     - SIGNOFF PASS, 30 pass, lock, rebuilt and record among them
     - signoff.rst
   * - ci-5
     - 44c8935
     - ``.ci/run`` on a clean clone of the release commit f4d91c7, empty
       HOME, beside signoff-13
     -
     -
     -
     -
     -
     - 9 passed, 0 failed, 11.2 min
     - ci.rst
   * - eco-1
     - release 1.1 RTL, patch of release 1.2
     - ``make eco`` on route-6's final database (equal to route-8's), the
       ECO of flow/eco_saturation.tcl at one thread
     - +50.9 worst result D pin (func_a, SS; +185.4 there before)
     -
     - +50.0 at the result D pins (FF)
     -
     - 0 router markers, 0 rule markers on the touched nets after two
       rounds
     - 16 spare gates, 34 nets rerouted, no cell added, removed, moved or
       resized; checksums 5741a1b9 (DEF), 21fed784 (netlist), 7d028442
       (SPEF)
     - eco.rst
   * - eco-2, eco-3
     - as eco-1
     - ``make eco-final`` in two clean clones on the same start database,
       side by side with eco-1
     -
     -
     -
     -
     - as eco-1
     - checksums equal to eco-1's
     - eco.rst
   * - signoff-eco-trial
     - release 1.1 RTL, patch of release 1.2
     - ``signoff run signoff/sdu_eco.toml`` on the first ECO trial (route
       step without patches or the scratch corner rule)
     - +21.8
     - 0.0
     - +10.6 at FF
     -
     - 11 routing markers on ECO nets (corner spacing and end of line),
       one kit-deck marker (M3.S.6)
     - SIGNOFF FAIL: routing and drc, and the bench, which read release
       1.1's cases (fixed by the bench copy that reads the tree's cases);
       frozen 7 of 7
     - eco.rst
   * - eco-bench-r11
     - release 1.1 RTL and route-6's final netlist
     - ``make eco-bench-release11``: the release 1.2 bench and cases on
       release 1.1
     -
     -
     -
     -
     -
     - bench and gatesim FAIL, symmetric failing on the RTL and on the
       final netlist (expected); the target passes
     - eco.rst
   * - signoff-14
     - release 1.1 RTL, patch of release 1.2
     - ``signoff run signoff/sdu_eco.toml --record`` on eco-1, flow of
       commit efe8503
     - +21.8
     - 0.0
     - +10.6 at FF
     -
     - drc clean, routing 6 of 6
     - SIGNOFF PASS, 30 pass: frozen 7 of 7 (34 nets rerouted, no cell
       added, removed, moved or resized), rebuilt 15 of 15, equiv and rtl
       on the patched RTL, coverage 99.66% and 99.53%, mutants 29 of 30 and
       17 of 20; wrote the sdu_eco rows of runs/signoff.csv
     - eco.rst
   * - ci-6
     - release 1.1 RTL, patch of release 1.2
     - ``.ci/run`` on a clean clone of 8696562, empty HOME, beside route-9
       and signoff-15
     -
     -
     -
     -
     -
     - 10 passed, 0 failed (eco-function among them), 16.0 min
     - ci.rst
   * - eco-checks-1
     - release 1.1 RTL, patch of release 1.2
     - ``make eco-checks`` on eco-1, flow of efe8503
     -
     -
     -
     -
     -
     - every project check passes on the ECO's database: four-state
       check on the patched RTL, SLVT 4.1% of 71,828 cells, clock
       insertion and skew equal to release 1.1's (offsets 0.1 ps apart,
       not judged), scan trace, scan shift, scan faults, views test 15 of
       15
     - eco.rst
   * - signoff-15
     - release 1.1 RTL, patch of release 1.2
     - ``signoff run signoff/sdu_eco.toml --release`` on eco-1, once, from
       a clean checkout of 8696562
     - +21.8
     - 0.0
     - +10.6 at FF
     -
     - drc clean
     - SIGNOFF PASS, 31 pass, lock, rebuilt (15 of 15) and record (18 of
       18) among them
     - eco.rst
   * - route-9
     - release 1.1 RTL, patch of release 1.2
     - ``make signoff NUM_CORES=12`` from a clean clone of efe8503 with
       build/ empty
     - +21.8 (release 1.1 part)
     - 0.0
     - +10.6 at FF
     -
     - drc clean
     - release 1.1 part: SIGNOFF PASS on signoff/sdu.toml, 29 pass,
       rebuilt 14 of 14 (lock not applicable outside the project's
       folder); ECO part: two rounds in 950 s, checksums equal to eco-1's;
       SIGNOFF FAIL on sdu_eco (28 pass; rebuilt 11 of 15, test_mode's arcs
       in the other order in four Liberty views, and record, no sdu_eco
       rows in efe8503); every project check passes on both databases;
       exit 2
     - eco.rst
   * - r9-rebuilt
     - as route-9
     - ``signoff run signoff/sdu_eco.toml --only rebuilt,record`` on
       route-9's build with its ECO views sorted, from commit 77f6e52
     -
     -
     -
     -
     -
     - rebuilt 15 of 15; record ran without the figures of other checks
       (an error with --only)
     - eco.rst
   * - ci-7
     - release 1.1 RTL, patch of release 1.2
     - ``.ci/run`` on a clean clone of 77f6e52, empty HOME, beside
       signoff-16
     -
     -
     -
     -
     -
     - 10 passed, 0 failed, 11.9 min
     - ci.rst
   * - signoff-16
     - release 1.1 RTL, patch of release 1.2
     - ``signoff run signoff/sdu_eco.toml --release`` on eco-1 with its
       views sorted, once, from a clean checkout of the release commit
       77f6e52
     - +21.8
     - 0.0
     - +10.6 at FF
     -
     - drc clean
     - SIGNOFF PASS, 31 pass, lock, rebuilt (15 of 15) and record (18 of
       18) among them
     - eco.rst
   * - ci-8
     - release 1.1 RTL, patch of release 1.2
     - ``.ci/run`` on a clean clone of 9a5183e, empty HOME, on a new
       machine, beside route-10
     -
     -
     -
     -
     -
     - 10 passed, 0 failed, 9.2 min
     - ci.rst
   * - route-10
     - release 1.1 RTL, patch of release 1.2
     - ``make signoff NUM_CORES=12`` in one go from a clean clone of the
       release commit 77f6e52 with build/ empty, on a new machine
     - +21.8 (both databases)
     - 0.0
     - +10.6 at FF
     -
     - drc clean
     - exit 0 in 109 min; SIGNOFF PASS on signoff/sdu.toml (30 pass, lock 2
       of 2, rebuilt 14 of 14) and on signoff/sdu_eco.toml (31 pass, lock,
       rebuilt 15 of 15, frozen 7 of 7, goals 11 of 11); release 1.1's DEF
       and netlist as route-6 to route-9, the ECO's checksums as eco-1's
       (two rounds, 932 s); every project check passes on both databases;
       the release 1.2 bench fails on release 1.1's RTL and netlist
     - eco.rst
   * - splice-bad-1
     - release 1.1 RTL, patch of release 1.2
     - ``make eco-splice-bad`` on route-10's ECO work files, commit e958d7e
     -
     -
     -
     -
     -
     - the router's DEF as it came out splices; with one point of net
       _010422_ written out, the read-back stops the splice on that net
     - eco.rst
   * - ci-9
     - release 1.1 RTL, patch of release 1.2
     - ``.ci/run`` on a clean clone of fc5b80f, empty HOME
     -
     -
     -
     -
     -
     - 10 passed, 0 failed, 9.7 min
     - ci.rst
   * - route-11
     - 7f11471 (release 1.3)
     - ``make signoff NUM_CORES=12`` in one go from a clean clone of
       7f11471 with build/ empty
     - +14.4
     - 0.0
     - +8.8 at FF, +31.7 in shift at SS
     - none
     - drc clean, 0 router markers
     - exit 2 in 72 min; 64,287 cells synthesized; the clock stage timed
       hold from both reset pins (rst_n -58.9 ps, s_axi_aresetn -42.9 ps
       before its repair); SIGNOFF FAIL on electrical (17 pins of an
       82-sink net at 330 ps at FF against 320) and on rebuilt (release
       1.1's views); every project check passes
     - release13.rst
   * - route-11b
     - 7f11471, flow of 5acbd55
     - route-11's database resumed at global route with every net held to
       64 sinks
     - +1.1 at global route
     -
     - +40.4 at global route
     - none
     -
     - the ECO added 217 cells and mended 18 fanout misses; the machine
       was replaced during detailed routing, and the run left no result
     - release13.rst
   * - route-12
     - 7f11471, flow of 5acbd55
     - ``make signoff NUM_CORES=12`` in one go from a clean clone of
       5acbd55 with build/ empty
     - +17.1
     - 0.0
     - +7.7 at FF, +31.5 at SS
     - none, 549,810 um
     - drc clean, 0 router markers, 441,090 um
     - exit 2 in 85 min; SIGNOFF FAIL on rebuilt alone (release 1.1's
       views), 29 pass, electrical among them (worst slew 300.1 ps at SS);
       every project check passes, and frac_delay, commit_idle and
       marker_shift fail on release 1.2's RTL (bench-release12)
     - release13.rst
   * - signoff-17
     - 7f11471, views of route-12 (94c9bb4)
     - ``signoff run signoff/sdu.toml --record -j 12`` on route-12 from a
       clean checkout of 94c9bb4
     - +17.1
     - 0.0
     - +7.7 at FF
     - none
     - drc clean
     - SIGNOFF PASS, 29 pass, lock 2 of 2 and rebuilt 14 of 14 among
       them; record not applicable (it wrote runs/signoff.csv)
     - release13.rst
   * - risks-12
     - 7f11471, flow of 5acbd55
     - ``scripts/risk_report.sh`` (``make risks``) on route-12's final
       database and signoff-17's folder, with the hold block giving the
       reset pins' hold in shift
     - +56.8 at the rising phase recurrence
     -
     - +31.5 in shift at SS; from rst_n +253.3 (SS) and +135.6 (FF), from
       s_axi_aresetn +266.8 and +160.7
     -
     -
     - every block computed; macros at both ends within 350 ps (east end
       +22.6 ps in func_b at SS); 5,653 hold buffers; power 207.9 mW in
       func_a and 194.7 mW in func_b at TT (estimates); on a copy of the
       logs without the s_axi_aresetn line, the summary fails block 5
       (exit 1)
     - doc/risks.rst
   * - route-13
     - 7f11471, flow of 5acbd55
     - ``make signoff NUM_CORES=12`` in one go from a clean clone of
       4b37b30 with build/ empty
     - +17.1
     - 0.0
     - +7.7 at FF, +31.5 at SS
     - none, 549,810 um
     - drc clean, 0 router markers, 441,090 um
     - exit 0 in 77 min; SIGNOFF PASS, 30 pass, lock 2 of 2, rebuilt 14
       of 14, record 18 of 18; final DEF and netlist equal route-12's, the
       SPEF but for its date line; clock figures equal; every project check
       passes, and the three directed runs fail on release 1.2's RTL
     - release13.rst
   * - signoff-18
     - 7f11471, flow of 5acbd55
     - ``signoff run signoff/sdu.toml --release -j 12`` on route-13, once,
       from a clean checkout of cac530d
     - +17.1
     - 0.0
     - +7.7 at FF
     - none
     - drc clean
     - SIGNOFF PASS, 30 pass, lock 2 of 2, rebuilt 14 of 14 and record 18
       of 18 among them
     - release13.rst
   * - ci-10
     - 7f11471, flow of 5acbd55
     - ``.ci/run`` on a clean clone of cac530d, empty HOME
     -
     -
     -
     -
     -
     - 9 passed, 0 failed, 9.8 min
     - ci.rst
   * - ci-12
     - 7f11471, flow of 5acbd55
     - ``.ci/run`` on a clean clone of 9b3352c, empty HOME
     -
     -
     -
     -
     -
     - 9 passed, 0 failed, 10.8 min
     - ci.rst
