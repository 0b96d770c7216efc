Release 1.3
===========

Release 1.3 mends three faults of release 1.2's function and one of its
flow, and is laid out again from synthesis rather than patched into
release 1.2's database:

- Channel k is turned by exp(j 2 pi (phi - k s)), so a fractional delay
  turns every channel the same way as the integer delay and D + F / 2^32 is
  continuous through each carry into D (the specification, sections
  Rotator and requantization, and Model unit).
- A commit written while no frame timing runs, from reset until the first
  marker, applies at once, and window 0 is the first to use it; the writes
  that a pending commit holds are then accepted within a bounded number of
  cycles whether or not a stream runs (the interface, Requests that meet).
- One wrong marker sets STATUS.MARKER_ERROR at exactly one clk_cfg edge in
  every mode, shift included, so a clear that follows a read that saw it
  leaves it clear.
- The flow's repair after the clock tree times hold from rst_n and
  s_axi_aresetn with shift's budget, as constraints/func_a.sdc says.

Each part of the spectrum is saturated to [-7, 7] in the RTL, as release
1.2 made it by its ECO, so the spare-gate ECO is no longer built; its
scripts stay in the tree and run at commit 77f6e52 (the README).

Release 1.3 is the design database of run route-12, which ``make signoff
NUM_CORES=12`` built in one go from a clean clone of commit 5acbd55 with
build/ empty; commit 94c9bb4 adds its views and signs it off (signoff-17).
A second ``make signoff NUM_CORES=12`` in one go, from a clean clone of
4b37b30 (which adds signoff-17's record) with build/ empty, rebuilt it
(route-13): the final DEF and netlist are equal, the SPEF is equal but for
its date line, and the sign-off and every project check pass.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Result
   * - ``rtl/rotator_phase.sv``: the rising recurrence adds the negated
       slope, registered when the model is loaded, and the falling one
       starts at phi - 1,024 s; each stays one 32-bit add. The reference
       model and the cases follow.
     - A fractional delay turned channel k by +k F / 2^44 turn, the
       opposite of the integer delay (design review F22).
     - frac_delay passes and fails on release 1.2; the model's tone check
       measures a tone channel against the ideal delayed tone.
   * - ``rtl/model_step.sv``: while no frame timing runs, a pending commit
       is applied and acknowledged within 8 cycles of its write.
     - A commit before the first marker held every later write until the
       stream started (F23).
     - commit_idle passes and fails on release 1.2.
   * - ``rtl/model_step.sv``: a wrong marker is held one cycle when
       clk_cfg is clk_core and two cycles otherwise.
     - In shift one marker set MARKER_ERROR at two clk_cfg edges, and the
       second won over a clear (F24).
     - marker_shift passes and fails on release 1.2.
   * - ``flow/clock_repair.tcl`` removes the hold exception from the reset
       pins that the SDC carries from synthesis before reading
       func_a.sdc again, and stops unless each reset pin has a timed hold
       path; ``flow/eco.tcl`` holds every net to 64 sinks ahead of
       detailed routing.
     - The repair never saw hold from the reset pins (F25); an 82-sink net
       broke the slew limit at FF in the first layout (route-11).
     - Before the repair rst_n had -58.9 ps and s_axi_aresetn -42.9 ps of
       hold in shift; the sign-off's electrical check passes.
   * - The saturation of release 1.2's patch is part of the RTL, model,
       cases and bench.
     - A new layout carries it in place of the spare-gate ECO.
     - symmetric passes.

Sign-off verdict
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - route-12
     - ``make signoff NUM_CORES=12`` in one go from a clean clone of
       5acbd55 with build/ empty
     - every project check passes, the three directed runs fail on
       release 1.2's RTL; the sign-off fails on rebuilt alone, since that
       commit held release 1.1's views (29 checks pass)
   * - signoff-17
     - ``signoff run signoff/sdu.toml --record`` on route-12 from a clean
       checkout of 94c9bb4, which holds route-12's views
     - SIGNOFF PASS: 29 checks pass, lock and rebuilt (14 of 14) among
       them; record not applicable, since the run wrote runs/signoff.csv
   * - route-13
     - ``make signoff NUM_CORES=12`` in one go from a clean clone of
       4b37b30 with build/ empty
     - SIGNOFF PASS: 30 checks pass, lock, rebuilt (14 of 14) and record
       (18 of 18) among them; every project check passes, the three
       directed runs fail on release 1.2's RTL; the command exits 0
   * - signoff-18
     - ``signoff run signoff/sdu.toml --release`` on route-13, once, from a
       clean checkout of cac530d
     - SIGNOFF PASS: 30 checks pass, lock, rebuilt and record among them

Figures
-------

Figures that rest on the SRAM macros' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.3
     - Run
   * - frame cadence, shortest clk_core phase, clock switch
     - 1,024 cycles, at least 444 ps, at most 7 slow cycles
     - 1,024 cycles, 444 ps, 4.53 cycles
     - signoff-17 bench
   * - bench and gate-level runs
     - all pass
     - 12 runs pass on the RTL, the synthesized and the final netlist
       (bench 17 of 17, gatesim 24 of 24); frac_delay, commit_idle and
       marker_shift fail on release 1.2's RTL
     - signoff-17, route-12
   * - coverage, lines and branches
     - 90%
     - 99.66% and 99.53%
     - signoff-17
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 29 of 30, 17 of 20
     - signoff-17
   * - cells
     -
     - 64,287 synthesized, 71,781 placed logic cells
     - signoff-17
   * - SLVT share
     - at most 25%
     - 4.1% of the final logic cells
     - route-12, ``make check-vt-final``
   * - scan chains
     - 4 of at most 3,000 flops
     - 4 of 2,104
     - route-12, ``make check-scan``
   * - setup, every mode at SS and FF
     - slack 0
     - +17.1 ps (func_a, SS)
     - signoff-17
   * - hold, every mode at SS and FF
     - slack 0
     - +7.7 ps (FF), +31.5 ps at SS
     - signoff-17
   * - hold from the reset pins in shift
     - timed by the flow's repair
     - rst_n -58.9 ps and s_axi_aresetn -42.9 ps before the repair at the
       clock stage; +253.3 and +266.8 ps at SS, +135.6 and +160.7 ps at FF
       on the final database
     - route-12
   * - clk_core insertion and skew, func_a and func_b
     - 350 and 80 ps
     - 343.4 and 58.5 ps at SS, 207.2 and 43.4 ps at FF (func_a); 343.7
       and 207.8 ps of insertion in func_b
     - route-12, ``make check-clock-final``
   * - clk_cfg insertion and skew, func_a and func_b
     - 420 and 80 ps
     - 381.5 and 37.3 ps at SS, 214.5 and 24.0 ps at FF (func_a); 381.7
       and 215.1 ps of insertion in func_b
     - route-12, ``make check-clock-final``
   * - clock slew at register pins, TT
     - 60 ps
     - 54.2 ps
     - signoff-17
   * - slew, capacitance and fanout
     - Liberty and SDC limits
     - met; worst slew 300.1 ps at SS against 320
     - signoff-17
   * - routing, DRC and LVS
     - clean
     - no router marker, no deck marker outside the classes that stock
       blocks break too, LVS passes
     - signoff-17
   * - static drop
     - at most 2.5% a rail
     - 2.38% on VDD and 1.94% on VSS (estimate)
     - signoff-17
   * - power on the workload at TT
     -
     - 208.7 mW in func_a, 194.7 mW in func_b (estimates)
     - signoff-17, ``make risks`` on route-12

Open items
----------

signoff/pending is empty.
marker_shift catches release 1.2 only with the wrong marker in exactly
cycle y - 5, frac_delay's words differ from release 1.2's in six words,
and commit_idle leaves READY unjudged for 8 cycles after a commit with no
frame timing (doc/verification.rst).
No ATPG or fault-coverage run was made, since no such tool is on this
machine.

CI
--

CI runs ``make ci`` on a clean clone with an empty HOME.
On cac530d it passed in 9.8 minutes, 9 steps passed and none failed (run
ci-10).



Release 1.2
===========

Release 1.2 sends each 4-bit part of the spectrum saturated to [-7, 7]
instead of [-8, 7]: code 1000 is never sent, and every result that release
1.1 sends as -8 is sent as -7 (the specification, section Rotator and
requantization).
It is made as a metal-only ECO on release 1.1's final database: sixteen
spare gates of the floorplan's spare groups are taken off their tie nets
and wired onto the four bit-0 result registers, and only the nets so
touched are routed again.
No cell is added, removed, moved or resized, and no clock net changes.
The release 1.1 RTL, flow, constraints and views stand as they were;
``eco/release-1.2.patch`` holds the RTL, model, cases and bench of release
1.2, and ``make signoff`` builds release 1.1, signs it off, then applies
the patch and the ECO and signs off the ECO with ``signoff/sdu_eco.toml``.



Release 1.2 is commit 77f6e52, whose flow inputs, patch and configuration
are those of commit efe8503, with the ECO's Liberty views' arcs sorted.
The ECO's database of run eco-1, built by ``make eco`` on route-6's final
database (equal to route-8's) with that flow, is signed off by
``signoff run signoff/sdu_eco.toml --record`` (run signoff-14, SIGNOFF
PASS, 30 checks) and by ``--release``, run once on a clean checkout of the
release commit (run signoff-16, SIGNOFF PASS, 31 checks, lock, rebuilt
and record among them).
Runs eco-2 and eco-3 from the same start database wrote the same checksum
list, which eco/views holds with the views.
The clean one-go build of efe8503 (run route-9) rebuilt and signed off
release 1.1, and its ECO wrote eco-1's checksums, with every project check
passing on both databases; its sign-off of sdu_eco failed on rebuilt
(test_mode's two arcs in the other order in four Liberty views) and on
record (that commit had no sdu_eco rows yet).
The release commit sorts the ECO's arcs, and route-9's views then pass
rebuilt against it.
``make signoff NUM_CORES=12`` in one go from a clean clone of the release
commit with build/ empty (run route-10, on a new machine) ended with
SIGNOFF PASS on both configurations: signoff/sdu.toml with 30 checks
(lock, rebuilt 14 of 14) and signoff/sdu_eco.toml with 31 (lock, rebuilt
15 of 15, frozen, goals, record); release 1.1's DEF and netlist and the
ECO's checksums came out as before, and every project check passed on
both databases.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Result
   * - ``saturate`` in the rotator lane clips at -7, the model clips at -7,
       and the cases are generated again (patch).
     - The cross-multiply array needs each part symmetric (design review
       R18 corrects the reason).
     - The bench passes on the patched RTL and on the ECO's final netlist,
       and fails on release 1.1's RTL and final netlist.
   * - A directed bench run (symmetric) and an always-on check that code
       1000 is never sent.
     - The change must be seen at both lanes, both parts, sh = 0 and
       sh > 0, by saturation and in range.
     - symmetric fails on release 1.1 (eco-bench-release11).
   * - ``flow/eco_saturation.tcl`` wires four spare gates a part, routes the
       34 touched nets with every other net held, and copies the routes
       back.
     - A metal-only change on the released database (R15 to R17).
     - 34 nets rerouted against a bound of 36, every clock net as routed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.2
     - Run
   * - cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 34 (at most 36)
     - signoff-14
   * - slack at the sixteen result D pins, SS
     - +50.9 ps worst in func_a (part 3 bit 0, +185.4 ps before), +134.5 ps
       in func_b; hold +50.0 ps worst at FF
     - eco-1
   * - setup and hold, every mode, SS and FF
     - +21.8 ps and +10.6 ps, as release 1.1
     - signoff-14
   * - clock insertion and skew
     - equal to release 1.1's; no clock net changed
     - eco-1
   * - bench, gate simulation
     - 15 of 15, 20 of 20; symmetric fails on release 1.1
     - signoff-14, eco-bench-r11
   * - coverage, mutants
     - 99.66% and 99.53%; 29 of 30 and 17 of 20
     - signoff-14
   * - drop, power (estimates: typical-only macro views)
     - 2.38%, 208.6 mW at TT in func_a
     - signoff-14

Open: the divider's clock slew (59.7 ps at TT against 60) stays the
thinnest margin; no ATPG has been run.



Release 1.1
===========

Release 1.1 is the design database of run route-8, which
``make signoff NUM_CORES=12`` built in one go from a clean checkout of
commit 80daee5 with build/ empty (RTL 44c8935, unchanged since release
1.0).
That commit holds the views of route-6, and route-8 rebuilt them exactly.
The release commit f4d91c7, named in the README, adds the sign-off's
record of route-8, the run records and the documents, and changes no flow
input.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Result
   * - The ECO's repairs run ahead of detailed routing, and the router
       routes every net once.
     - The ECO's incremental route after the main one did not repeat, so
       release 1.0 could not be rebuilt from its commit (design review
       F17).
     - route-6, route-7 and route-8 give the same final DEF, netlist and
       SPEF, and the same views.
   * - The flow rebuilds clk_cfg's tree in two levels: one root buffer on
       the AO22, the 22 clock gates as ICGx4, leaf buffers by cluster.
     - clk_cfg took 436.0 ps at SS against 420 (F16).
     - 387.8 ps in func_a and 388.3 ps in func_b at SS, 36.7 ps of skew.
   * - shift.sdc models the test controller (a BUFx8 driving 150 fF on
       scan_clk, a BUFx2 driving 40 fF on scan_en and scan_in), and a
       BUFx12f beside the scan_clk pin restores the edge.
     - The requirements name slow scan edges as a known risk (F18).
     - Hold in shift +34.7 ps at SS and +10.6 ps at FF.
   * - Each scan chain is reordered by clock leaf after the tree.
     - 3,138 of 7,733 hold buffers padded hops between leaves (F19).
     - 6,161 hold buffers, 744 of them on scan hops.
   * - The risk report gives func_b's power.
     - Release 1.0 gave func_a's only (F20).
     - 194.6 mW at TT in func_b (estimate).

Sign-off verdict
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - signoff-11
     - ``make signoff NUM_CORES=12`` from the clean checkout of 80daee5
       (route-8)
     - SIGNOFF PASS: 29 checks pass, rebuilt among them (14 of 14), and
       every project check passes; the command exits 0
   * - signoff-12
     - ``signoff run signoff/sdu.toml --record`` on route-8
     - SIGNOFF PASS: 28 checks pass; record not applicable, since the run
       wrote runs/signoff.csv, and lock, since the clone lay outside the
       project's folder
   * - signoff-13
     - ``signoff run signoff/sdu.toml --release`` on route-8, once, from a
       clean checkout of the release commit f4d91c7
     - SIGNOFF PASS: 30 checks pass, lock, rebuilt and record among them

The project's own checks on route-8 ran within run signoff-11 and pass:
the four-state check, the SLVT share, the clock check, the scan chain
trace, the scan shift simulation, the scan checks on faulty copies and the
views test.

Targets
-------

Figures that rest on the SRAM macros' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Route-8
     - Run
   * - frame cadence, shortest clk_core phase, clock switch
     - 1,024 cycles, at least 444 ps, at most 7 slow cycles
     - 1,024 cycles, 444 ps, 4.53 cycles
     - signoff-11 bench
   * - coverage, lines and branches
     - 90%
     - 99.66% and 99.53%
     - signoff-11
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 29 of 30, 17 of 20
     - signoff-11
   * - outline
     - die at most 46,911 um2
     - 520.182 x 90.18 um, 46,910 um2
     - signoff-11 goals
   * - SLVT share
     - at most 25%
     - 4.1% of 71,828 cells
     - signoff-11, ``make check-vt-final``
   * - scan chains
     - 4 of at most 3,000 flops
     - 2,099, 2,098, 2,098 and 2,098
     - signoff-11, ``make check-scan``
   * - setup, every mode at SS and FF
     - slack 0
     - +21.8 ps (func_a, SS)
     - signoff-11
   * - hold, every mode at SS and FF
     - slack 0
     - +10.6 ps (FF), +34.7 ps in shift at SS
     - signoff-11
   * - clk_core insertion and skew, func_a and func_b
     - 350 and 80 ps
     - 344.0 and 51.1 ps at SS, 213.6 and 45.9 ps at FF (func_a);
       344.5 and 214.2 ps of insertion in func_b
     - signoff-11, ``make check-clock-final``
   * - clk_cfg insertion and skew, func_a and func_b
     - 420 and 80 ps
     - 387.8 and 36.7 ps at SS, 219.3 and 23.8 ps at FF (func_a);
       388.3 and 219.8 ps of insertion in func_b
     - signoff-11, ``make check-clock-final``
   * - clock slew at register pins, TT
     - 60 ps
     - 59.7 ps, at the divider's clock pin
     - signoff-11
   * - slew, capacitance and fanout
     - Liberty and SDC limits
     - met
     - signoff-11
   * - routing, DRC and LVS
     - clean
     - no router marker, no deck marker outside the classes that stock
       blocks break too, LVS passes
     - signoff-11
   * - static drop
     - at most 2.5% a rail
     - 2.38% on VDD and 1.94% on VSS (estimate)
     - signoff-11
   * - power on the workload at TT
     -
     - 208.6 mW in func_a (estimate), 194.6 mW in func_b (estimate, risk
       report on route-6)
     - signoff-11, ``make risks``

Open items
----------

signoff/pending is empty.
The clock slew at the divider's clock pin is 0.3 ps under its limit, which
the release keeps because the flow repeats exactly, but which any change
to the design or the flow can take over (doc/risks.rst).
No ATPG or fault-coverage run was made, since no such tool is on this
machine.

CI
--

CI runs ``make ci`` on a clean clone with an empty HOME.
On the release commit f4d91c7 it passed in 11.2 minutes, 9 steps passed
and none failed (run ci-5), and on 80daee5, whose flow inputs the release
keeps, in 10.5 minutes (run ci-4).

Release 1.0
===========

Release 1.0 is the design database of run route-5, which
``make signoff NUM_CORES=12`` built in one go from a clean clone of commit
c655b1e with build/ empty (RTL 44c8935, frozen at b8fa481).
The release commit c971ca0, named in the README, adds the views of that database,
the sign-off's record of it and the documents.

A second ``make signoff NUM_CORES=12`` from a clean checkout of c971ca0,
on a fresh machine of the same kind, did not rebuild route-5.
Every stage repeated it to the count up to the end of the main detailed
route, and the ECO's incremental route in the same session then went its
own way, so the final database and every Liberty view and standalone SDC
differed from the committed ones, and that run's sign-off failed rebuilt
(29 checks passed).
Release 1.0's sign-off therefore rests on a database that ``make`` does not
rebuild exactly, and its commit signs off only with route-5 itself.
Release 1.1 fixes this (design review F17).

Sign-off verdict
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Command, on route-5
     - Verdict
   * - signoff-6
     - ``make signoff NUM_CORES=12`` from the clean clone, with the views
       that were committed for an earlier database
     - SIGNOFF FAIL: 29 checks pass, rebuilt fails, since the committed
       views were not route-5's
   * - signoff-7
     - ``signoff run signoff/sdu.toml --record`` with route-5's views in
       views/
     - SIGNOFF PASS: 29 checks pass, rebuilt among them; record not
       applicable, since the run wrote runs/signoff.csv
   * - signoff-8
     - ``signoff run signoff/sdu.toml --release``, once
     - SIGNOFF PASS: 30 checks pass, record among them

The project's own checks on route-5 ran within run signoff-6: the
four-state check, the SLVT share, the scan chain trace, the scan shift
simulation, the scan checks on faulty copies and the views test pass,
and the clock check misses clk_cfg's insertion at SS (436.0 ps in func_a
and 438.5 ps in func_b against 420).

Targets
-------

Figures that rest on the SRAM macros' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Route-5
     - Run
   * - frame cadence, shortest clk_core phase, clock switch
     - 1,024 cycles, at least 444 ps, at most 7 slow cycles
     - 1,024 cycles, 444 ps, 4.53 cycles
     - signoff-6 bench
   * - coverage, lines and branches
     - 90%
     - 99.66% and 99.53%
     - signoff-6
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 29 of 30, 17 of 20
     - signoff-6
   * - outline
     - die at most 46,911 um2
     - 520.182 x 90.18 um, 46,910 um2
     - signoff-6 goals
   * - SLVT share
     - at most 25%
     - 4.0% of 73,503 cells
     - signoff-6, ``make check-vt-final``
   * - scan chains
     - 4 of at most 3,000 flops
     - 2,099, 2,098, 2,098 and 2,098
     - signoff-6, ``make check-scan``
   * - setup, every mode at SS and FF
     - slack 0
     - +22.9 ps (func_a, SS)
     - signoff-6
   * - hold, every mode at SS and FF
     - slack 0
     - +9.1 ps (FF)
     - signoff-6
   * - clk_core insertion and skew, func_a and func_b
     - 350 and 80 ps
     - 340.1 and 49.8 ps at SS, 211.5 and 45.2 ps at FF (func_a);
       342.6 and 214.2 ps of insertion in func_b
     - signoff-6, ``make check-clock-final``
   * - clk_cfg insertion and skew, func_a and func_b
     - 420 and 80 ps
     - 436.0 and 438.5 ps at SS (open), 245.8 and 248.5 ps at FF, 19.8 ps
       of skew
     - signoff-6, ``make check-clock-final``
   * - clock slew at register pins, TT
     - 60 ps
     - 54.0 ps
     - signoff-6
   * - slew, capacitance and fanout
     - Liberty and SDC limits
     - met
     - signoff-6
   * - routing, DRC and LVS
     - clean
     - no router marker, no deck marker outside the classes that stock
       blocks break too, LVS passes
     - signoff-6
   * - static drop
     - at most 2.5% a rail
     - 2.38% on VDD and 1.94% on VSS (estimate)
     - signoff-6
   * - power on the workload, func_a at TT
     -
     - 208.9 mW (estimate)
     - signoff-6

Open items
----------

signoff/pending holds one row, a project item:

.. list-table::
   :header-rows: 1

   * - Key
     - Reason
   * - ``clock_tree_slow``
     - clk_cfg takes 436.0 ps at SS in func_a and 438.5 ps in func_b
       against 420, because it passes the root, a BUFx12f, the divider's
       clock-to-output, an inverter and the AO22 before its own tree.
       Three attempts moved it from 636 ps: the registers held beside the
       mux (435.6 ps, route-2), the divider on the root net (465.4 ps,
       route-3) and a BUFx12f as the divider's clock buffer (437.9 ps,
       route-4). The divider and AO22 beside the OR, with the tree's root
       there, are next.

The design is therefore not signed off in full: the sign-off command
passes, and the project's clock check does not.
No ATPG or fault-coverage run was made, since no such tool is on this
machine.

Hand-off
--------

``make views`` writes from the final database the LEF abstract, a
Liberty model for each mode at SS and FF, a standalone SDC for each mode
and corner and the pin table, and views/ holds the copies that the
sign-off's rebuilt check compares.
``make gds`` gives the GDS, and the final stage the DEF, the Verilog
netlist with and without supply pins and the SPEF; these are built and
not committed.
The integration notes give the pins, each clock's insertion, the select
and reset sequences, the port budgets, the scan chains and the supply,
and the known-risk analyses give the figures of each risk on route-5.

CI
--

CI runs ``make ci`` on a clean clone with an empty HOME.
On the release commit c971ca0 it passed in 17.2 minutes, 9 steps passed
and none failed (run ci-3), inside the aim of 20 minutes.
