Release 1.2: the symmetric range as a metal-only ECO
=====================================================

Release 1.2 saturates each 4-bit part of the spectrum to [-7, 7].
In the netlist only bit 0 of each part changes, to
bit0' = bit0 OR (bit3 AND NOT bit2 AND NOT bit1), on the D side of the four
bit-0 result registers.
``make eco`` makes the change on the final database that the release 1.1
flow rebuilds (route-8's, equal to route-6's), with spare gates and metal
alone, in three OpenROAD sessions of ``flow/eco_saturation.tcl``.

What the script finds
---------------------

Every name comes from the database.
The script walks back from each ``spec_data`` port through buffers and
inverters to a register's QN, which gives the sixteen result registers and
their storage polarity (QN, then one inverter to the port: D holds the bit
itself, in all sixteen).
It reads the spare groups from the tie nets ``spare_N_low`` whose tie cell
lies between 350 and 410 um, and it searches, for each part's polarity,
the smallest circuit of INV, NAND2 and NOR2 for the new bit 0.
With true polarity on all four bits that is four gates, three deep:
INV(d0), NOR2(d1, d2), NAND2(d3, that), NAND2(both).

.. code-block:: text

   eco_saturation: spare group 19 at 393.498 45.090, 22 gates
   eco_saturation: spare group 18 at 373.032 45.090, 22 gates
   eco_saturation: spare group 17 at 352.836 45.360, 22 gates
   eco_saturation: part 0 polarity 0 0 0 0 circuit {INV 0} {NOR2 1 2} {NAND2 3 5} {NAND2 4 6}

The four parts of eco-1 took these gates (x, y in um; group 19 is nearest
part 0, whose bit-0 register stands at the east end).

.. list-table::
   :header-rows: 1

   * - Part
     - Bit-0 register (x, y)
     - INV
     - NOR2
     - NAND2
   * - 0 (lane 0 re)
     - result[0], 414.9, 4.1
     - spare_19_invx2_2, 393.1
     - spare_19_nor2x1_5, 397.2
     - spare_19_nand2x1_5, 395.6; spare_19_nand2x1_3, 395.9
   * - 1 (lane 0 im)
     - result[4], 372.5, 4.3
     - spare_18_invx2_5, 373.4
     - spare_18_nor2x1_0, 377.4
     - spare_18_nand2x1_0, 373.6; spare_18_nand2x1_2, 374.5
   * - 2 (lane 1 re)
     - result[0], 372.4, 12.4
     - spare_18_invx2_1, 374.1
     - spare_18_nor2x1_2, 378.0
     - spare_18_nand2x1_4, 374.9; spare_18_nand2x1_5, 375.7
   * - 3 (lane 1 im)
     - result[4], 370.5, 3.8
     - spare_18_invx2_6, 373.2
     - spare_18_nor2x1_4, 377.5
     - spare_18_nand2x1_1, 375.1; spare_18_nand2x1_3, 376.0

Every spare gate stands at y = 44.8 or 45.1 um, about 40 um north of the
registers.
Group 18 gives twelve gates, six of its seven NAND2 among them.
The nets routed again are the sixteen D nets, the sixteen gate outputs and
the tie nets spare_18_low and spare_19_low: 34, against the bound of 36.

Holding every other net
-----------------------

The touched nets (the four D nets of each part, the three gate outputs and
the new bit-0 net of each part, and the tie nets of the two groups used)
lose their wires in the edit.
In a scratch session read from the edited DEF every other net becomes
special, its shapes copied as special wires, so that neither router can
move it; the touched nets are routed there at one thread, and their routes
are copied into the edited database by the wire encoder and read back
against the router's DEF.
The path iterator that copies the shapes leaves out the routes' patches,
which the first trial showed as end-of-line markers against the patches
of two held nets; the script now reads the patches from the DEF (115,024
of them).
The router holds special wiring to its spacing rules but not to the
corner-to-corner rule of M2 to M4, so the splice runs the router's own
rule check over the touched nets' region with every net regular, as the
sign-off's routing check does.
A corner that the check finds becomes an obstruction for the next round;
one that lies on a spare gate's pin takes that gate out of the choice
instead, since an obstruction there leaves the pin unreachable.
With the patches and the scratch corner rule, the first round of eco-1
left one spot, at the pin of spare_18_nand2x1_6:

.. code-block:: text

   eco_saturation: marker M3 377046 44915 377064 44923 spare_18_nand2x1_6 Corner_Spacing: net8639 eco_sat_3_0

The second round took spare_18_nand2x1_3 in its place and ended with no
marker; the edit, both rounds and the splice took 936 s at one thread.
Without the scratch corner rule, obstructions and changed gates did not
converge: three rounds left six markers on other pins.



Repeatability
-------------

eco-1 ran in the project's build, and eco-2 and eco-3 in two clean clones
of the same commit on the same start database, side by side at one thread.
All three wrote the same checksum list:

.. code-block:: text

   5741a1b96bd27377b7ffb27640431a50a5f9f6c7066cdd5c87a8815525a761a4  6_final.def
   21fed784e54c6f565aca3d3e914b0592b06d27d8e8d186ba3fde94565274f400  6_final.v
   7d02844246049c19336aa87cb364bae4f433885a1355722e423587a6834a27cf  6_final.spef without its *DATE line

eco/views holds eco-1's views and this list, and the sign-off's rebuilt
check of sdu_eco compares them with each new build.
``make eco-compare`` found no component, pin or supply wire changed and
exactly the 34 ECO nets changed in the final DEF, no clock net among them.

Timing
------

``make eco-timing`` times the sixteen result D pins on release 1.1's final
database and on eco-1's, each with its own SPEF, one mode and corner a
session (ps).

.. code-block:: text

   part   bit   a ss before    a ss after   b ss before    b ss after   a ff before    a ff after
   0      0           250.3         120.4         338.0         208.1          58.0          92.3
   0      1           277.6         248.4         365.2         336.0          46.4          55.4
   0      2           272.0         241.5         359.6         329.1          55.5          64.1
   0      3           418.8         382.7         506.5         470.3          65.2          74.5
   1      0           231.4         126.5         319.0         214.1          59.9          88.6
   1      1           233.1         209.0         320.8         296.7          59.8          66.2
   1      2           244.3         221.0         332.0         308.7          65.7          72.5
   1      3           500.8         470.4         588.5         558.1          39.1          50.0
   2      0           199.3          60.5         287.0         148.2          47.5          78.5
   2      1           198.6         182.5         286.2         270.2          47.8          54.1
   2      2           172.8         148.9         260.5         236.5          51.0          58.2
   2      3           419.6         395.3         507.3         483.0          61.7          68.7
   3      0           185.4          50.9         273.1         138.5          65.9         101.9
   3      1           185.1         159.9         272.8         247.6          68.7          76.5
   3      2           189.6         169.2         277.2         256.9          64.9          72.8
   3      3           419.3         389.1         506.9         476.8          55.1          62.8

The worst pin is part 3's bit 0 at +50.9 ps in func_a, which lost 134.5 ps
to three gate stages and about 80 um of wire; every pin only gains delay,
and hold at FF improves on all sixteen (worst +50.0 ps).
The tapped drivers' loads rose from 0.6 to 8.6 fF before to 5.9 to
11.2 fF after, with slews of 44 to 105 ps at SS, and the spare gates'
outputs have 17 to 130 ps (the last NAND2 of part 0, which drives 9.6 fF back to the
east end); the limits are 320 ps and the Liberty capacitances, and no slew
or capacitance limit is broken anywhere in the design in either mode at
either corner, before or after.
The sign-off's own timing of the ECO database stands in the sign-off runs.

Sign-off of the ECO
-------------------

``signoff run signoff/sdu_eco.toml --record`` on eco-1 (run signoff-14)
passed 30 checks:

.. code-block:: text

   PASS  rebuilt      15 of 15 items passed
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        11 of 11 items passed
   SIGNOFF PASS sdu_eco: 30 passed; not applicable: antenna, levels, faults, record

Its figures are release 1.1's where the ECO cannot reach them (setup
+21.8 ps, hold +10.6 ps, clock slew 59.7 ps at TT, drop 2.38%, power
208.6 mW at TT, estimates where the macros count), and cells_added,
cells_removed, cells_moved and cells_resized are 0 with 34 nets rerouted.
The spare gates cannot stand under the frozen table's except list, as the
issue of the change asked: they stay in place, no kept key sees them
change, and the sign-off fails an except name that matches no change (it
did, in the first --record attempt, which was stopped).

``make eco-bench-release11`` (run eco-bench-r11) ran the release 1.2
bench on release 1.1's RTL and on route-6's final netlist:

.. code-block:: text

   fail run/test=symmetric: BENCH FAIL symmetric: 20 mismatches, first at cycle 3642, after: MISMATCH cycle 3642: spectrum valid 1 frame 1 data 8677, expected 1 1 9677
   bench:run/test=symmetric fail
   gatesim:final/test=symmetric fail
   eco-bench-release11: PASS, the release 1.2 bench fails on release 1.1's RTL and final netlist

The clock check (``scripts/clock_tree.sh``) on eco-1 gives release 1.1's
insertion and skew to the last figure in both modes at both corners; the
medians of the clk_cfg-to-clk_core offset move by 0.1 ps at SS
(318.5 to 318.6 ps for clk_core in func_a), from the coupling of the new
wires to clock leaf wires beside them, while no clock net's wiring
changes. ``make eco-checks`` judges the table and prints the offsets
without judging them.

``make eco-checks`` on eco-1 (run eco-checks-1) passed every project
check on the ECO's database: the four-state check on the patched RTL, the
SLVT share (4.1% of 71,828 cells, as release 1.1), the clock check, the
scan chain trace, the scan shift simulation, the scan checks on faulty
copies and the views test (15 passed).

The project's new checks were each seen to fail on a bad input:
eco_compare on release 1.1's DEF against itself (ECO nets left as they
were) and with a bound of 30 (more nets changed than the bound), the
clock comparison on a table with one insertion changed by 0.1 ps, the
cases comparison on a case with one changed digit, eco_timing on an edit
record without registers, the test of eco-bench-release11 on signoff-14's
report (where symmetric passes, so the test fails), and the splice's rule
check, whose markers drove the rounds above.

The clean build route-9
-----------------------

``make signoff NUM_CORES=12`` from a clean clone of efe8503 with build/
empty rebuilt release 1.1 to the byte (final DEF and netlist as route-6,
route-7 and route-8) and signed it off (SIGNOFF PASS, 29 checks, rebuilt
14 of 14), and every release 1.1 project check passed.
Its ECO took two rounds (950 s) and wrote eco-1's checksums.
Its sign-off of sdu_eco failed on two checks:

.. code-block:: text

   FAIL  rebuilt      11 of 15 items passed
         fail eco/views/sdu_func_a_ss.lib: 6 entries differ from build/eco/views/out/sdu_func_a_ss.lib:
         sdu/test_mode/timing/related_pin (scan_clk against clk_b), ...
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for sdu_eco: run once with --record, and commit it
   SIGNOFF FAIL sdu_eco (not signed off): 28 passed; failed: rebuilt, record

The database was the same as eco-1's, but write_timing_model gave the two
setup arcs of test_mode (against scan_clk and against clk_b) in the other
order in the four functional Liberty views, with the same values.
``make eco-views`` now sorts each pin's arcs with
``scripts/liberty_arc_order.py``, after which route-9's and eco-1's views
are equal file for file, and eco/views holds the sorted set.
Release 1.1's views keep the writer's order, which every build so far has
repeated (route-6 to route-9); sorting them would change the committed
release 1.1 views.
The record error is that of the commit: efe8503 came before the sdu_eco
rows of runs/signoff.csv.
Every ECO project check of route-9 that had run when this was written
passed (four-state check, SLVT share, clock check, scan trace, scan shift,
scan faults, views test).

The clean build route-10 of the release commit
----------------------------------------------

``make signoff NUM_CORES=12`` ran in one go from a clean clone of the
release commit 77f6e52 with build/ empty, on a new machine, and ended with
exit 0 after 109 minutes.
Release 1.1 came out to the byte as before (final DEF 9bc8a75e, netlist
9302659a, as route-6 to route-9), and its sign-off passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      14 of 14 items passed, 0 s
   SIGNOFF PASS sdu: 30 passed; not applicable: frozen, antenna, levels, faults

Every release 1.1 project check passed (four-state check, SLVT 4.1% of
71,828 cells, clock check, scan trace, scan shift, scan faults, views
test).
The ECO took two rounds (932 s; seven corner markers after the first),
wrote the checksums of eco/views/checksums.txt, changed 34 nets and no
special net, and its sixteen D pins timed as eco-1's (worst +50.9 ps in
func_a at SS, +185.4 before; hold +50.0 at FF).
Its sign-off passed with the views of the release commit:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      15 of 15 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 170 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sdu_eco: 31 passed; not applicable: antenna, levels, faults

Every ECO project check passed: four-state check on the patched RTL,
SLVT share, clock insertion and skew equal to release 1.1's (the
clk_cfg-to-clk_core offsets differ, not judged), scan trace, scan shift,
scan faults and the views test; and ``make eco-bench-release11`` saw the
directed test symmetric fail on release 1.1's RTL and final netlist.
Setup slack was +21.8 ps and hold +10.6 ps (func_a at FF) on both
databases.

The splice's read-back on a bad input (splice-bad-1)
---------------------------------------------------

``make eco-splice-bad`` (commit e958d7e) ran the splice step twice on
route-10's ECO work files, in a folder of its own: on the router's DEF as
it came out, which spliced, and on a copy in which one point of net
_010422_, ``( * 8487 )``, was written ``( 368973 8487 )``, the same
geometry in a form that the DEF writer does not give.
The copy read back in the writer's form and the splice stopped:

.. code-block:: text

   splice-bad: the router's DEF as it came out: splice done
   corrupt_route: net _010422_, line 1680097: ( * 8487 ) -> ( 368973 8487 )
   splice-bad: the bad input stopped the splice: eco_saturation: FAIL net _010422_ differs from its route after the copy
   splice-bad: PASS

The read-back compares text, so it also stops on a route that is equal in
geometry but written otherwise; the router's own DEF is what it reads.

What was not checked
--------------------

The corner-to-corner rule is checked only over the touched nets' region
(their routes' extent and 3 um round it); the sign-off's routing check and
the kit deck cover the whole block.
The splice's read-back was seen to fail on one kind of bad input only, a
point written out where the writer gives '*' (splice-bad-1); no bad input
was tried that the encoder would copy into other geometry.
