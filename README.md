# Reticulum-SDU

Reticulum-SDU is the station delay and fringe-tracking unit of a VLBI
correlator chip, one of 16 per chip. It takes one station's 2-bit samples at
four a cycle, delays them by the model's integer delay in a 64K-sample buffer,
channelizes 4,096-sample frames with a 2,048-point complex FFT, rotates every
channel by the fringe phase and the fractional-delay slope, and sends 4-bit
complex spectra to the cross-multiply array, two channels a cycle and one frame
every 1,024 cycles. It runs at 1.125 GHz (func_a) or 1.024 GHz (func_b) from a
glitch-free clock mux, with scan shift at 100 MHz, and is one flat ASAP7 block
of about 64,000 synthesized cells and 24 SRAM macros.

![Routed design](runs/sdu_routed.png)

The picture is the routed design of run route-6, which route-8 repeats to
the byte: the delay banks along the south-west, the FFT's regfiles upright
along both long edges, the four reorder macros at the east end facing
west, and the registers coloured by unit over the filled rows. The placed
design is in runs/sdu_placed.png, and runs/sdu_eco.png rings the sixteen
spare gates that release 1.2 takes into use.

**Release 1.2** sends each 4-bit part of the spectrum saturated to
[-7, 7] instead of [-8, 7] (code 1000 is never sent), and is made as a
metal-only ECO on release 1.1's final database: sixteen spare gates of the
floorplan's spare groups, taken off their tie nets, form bit 0 of the four
parts on the D side of the result registers, and only the 34 nets so
touched are routed again, with every other net, each clock net among them,
left as routed. No cell is added, removed, moved or resized. The release
1.1 RTL, flow and views stand as they were; eco/release-1.2.patch holds
the RTL, model, cases and bench of release 1.2, signoff/sdu_eco.toml signs
the ECO off against release 1.1's database, and `make signoff` builds and
signs off both. **Release 1.2 is commit 77f6e52.** Its flow inputs, patch and
configuration are those of commit efe8503, with the ECO's Liberty views'
arcs sorted (the views of commit 77f6e52). `make signoff NUM_CORES=12`
in one go from a clean clone of the release commit with build/ empty (run
route-10) ended with **SIGNOFF PASS** on signoff/sdu.toml (release 1.1,
30 checks, lock and rebuilt 14 of 14 among them) and on
signoff/sdu_eco.toml (release 1.2, 31 checks, lock, rebuilt 15 of 15,
frozen and goals among them), with every project check passing on both
databases and the release 1.2 bench failing on release 1.1's RTL and
final netlist. On the ECO database of run eco-1 (`make eco` on route-6's
final database, equal to route-8's), `signoff run signoff/sdu_eco.toml
--record` gave **SIGNOFF PASS** with 30 checks passing (run signoff-14),
and `--release`, run once on a clean checkout of the release commit, gave
**SIGNOFF PASS** with 31 checks passing, lock, rebuilt (15 of 15) and
record among them (run signoff-16). Two more ECO runs from the same start
database (eco-2, eco-3) and the clean builds route-9 and route-10 wrote
the same checksums of the final DEF, netlist and SPEF as eco-1, and every
project check passes on eco-1's database (run eco-checks-1). The earlier
one-go build of efe8503 (run route-9) failed its sign-off of sdu_eco on
rebuilt, since the views writer gave test_mode's two arcs in the other
order than eco-1's committed views, and on record, since efe8503 came
before the sdu_eco rows of runs/signoff.csv; the release commit sorts the
ECO's arcs. Every release 1.2 figure below comes from eco-1 and signoff-14
on the flow of efe8503, and route-10 repeats them; runs/signoff.csv holds
the rows of both configurations (each `--record` writes its own).
Release notes: doc/release_notes.rst; the ECO's record: runs/eco.rst.

**Release 1.1 is commit f4d91c7.** Its flow, constraints and views
are those of commit 80daee5, from a clean checkout of which
`make signoff NUM_CORES=12` built the database route-8 in one go with
build/ empty and ended with every check of the sign-off and every project
check passing (run signoff-11). The views in that commit came from route-6,
and route-8 rebuilt them exactly: its final DEF, netlist and SPEF equal
those of route-6 and of route-7, a clean build of the commit before
(runs/routing.rst). On route-8, `signoff run signoff/sdu.toml --record`
gives **SIGNOFF PASS** (run signoff-12), and `--release`, run once on a
clean checkout of the release commit with route-8, gives **SIGNOFF PASS**
with 30 checks passing (run signoff-13). clk_cfg's insertion at SS is 387.8 ps in func_a and
388.3 ps in func_b against 420.
Release notes: doc/release_notes.rst. Every release 1.1 figure below comes
from route-8 and its runs, or from route-6 where a row says so, on the flow
of commit 80daee5; the runs are recorded in [runs/](runs/README.rst).

Release 1.0 (commit c971ca0) signed off the database route-5, but a
second `make signoff` from its commit did not rebuild that database, so
its own views failed the rebuilt check there (design review F17).

## RTL freeze

The RTL was frozen at commit b8fa481 (registered AXI4-Lite READY, design
review F3). Commit 44c8935 then packed three register arrays whose words
the sign-off's rtl check paired with the wrong RTL registers (design review
F8); the function is unchanged, and the bench, coverage and mutant figures
are the same. The outline is fixed from the measured area of run place-3:
a core of 515.862 x 85.86 um (44,292 um2) inside a die of 520.182 x 90.18 um
(46,910 um2), which is now a locked goal. Later RTL changes need a reason
from a report, a review or a failing test.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Frame cadence (`bench_frame_cycles`) | 1,024 cycles | 1,024 | signoff-11 bench |
| Shortest clk_core phase (`bench_clk_min_phase_ps`) | at least 444 ps | 444 ps | signoff-11 bench |
| Clock switch (`bench_clk_switch_cycles`) | at most 7 slow cycles | 4.53 | signoff-11 bench |
| Coverage, lines and branches | 90% | 99.66%, 99.53% | signoff-11 coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | signoff-11 mutants |
| Cells | 63,986 synthesized (RTL 44c8935), by unit in the specification, section Size | 63,962 synthesized; 71,828 placed cells in the final database, taps, fill and spares included | signoff-11 |
| Utilization before the tree | 52% | 51.8% | grt-7 and ci-2 |
| SLVT share | at most 25% | 4.5% placed (ci-2), 4.1% final | route-6 |
| Scan chains | 4, at most 3,000 flops | 2,099, 2,098, 2,098, 2,098, ordered by clock leaf (539 of 8,389 hops cross leaves); traced and shift-simulated on the final netlist | route-8 |
| Hold buffers | | 6,161 (7,733 in release 1.0), 744 of them on scan hops | route-6 |
| Global-route overflow | none, platform derates | none, 544,656 um | route-6 |
| Detailed routing markers | none | 0 after iteration 8; 435,858 um, 688,330 vias | route-8 |
| Repeatable build | the same database from the same commit | final DEF, netlist and SPEF equal in route-6, route-7 and route-8; rebuilt passes | signoff-11 |
| DRC (kit deck) and LVS | clean | no marker outside the classes that stock blocks break too; LVS passes | signoff-11 |
| Setup, every mode, SS and FF, extracted | slack 0 | +21.8 ps worst (func_a, SS) | signoff-11 |
| Hold, every mode, SS and FF, extracted | slack 0 | +10.6 ps worst (FF); +34.7 ps in shift at SS with the slow scan edges | signoff-11 |
| clk_core insertion / skew at SS, func_a and func_b | 350 / 80 ps | 344.0 / 51.1 and 344.5 / 51.1 ps | route-8, final SPEF |
| clk_cfg insertion / skew at SS, func_a and func_b | 420 / 80 ps | 387.8 / 36.7 and 388.3 / 36.7 ps | route-8, final SPEF |
| Insertion and skew at FF | 350 / 420 / 80 ps | clk_core 213.6 / 45.9 and 214.2 / 45.9, clk_cfg 219.3 / 23.8 and 219.8 / 23.8 ps | route-8, final SPEF |
| Clock slew at register pins, TT | 60 ps | 59.7 ps (the divider, 0.3 ps of margin) | signoff-11 |
| Slew, capacitance, fanout | Liberty and SDC limits | met | signoff-11 electrical |
| Static drop per rail | at most 2.5% | VDD 2.38% at a 32x46 regfile, VSS 1.94% (estimate: typical-only macro power) | signoff-11 |
| Power (workload, func_a) | | 208.6 mW at TT (estimate: typical-only macro views) | signoff-11 |
| Power (workload, func_b) | | 194.6 mW at TT (estimate: typical-only macro views) | route-6, `make risks` |
| Release 1.2: spare gates and nets | no cell added, removed, moved or resized; nets rerouted at most 36 | 16 spare gates from groups 18 and 19; 0 cells added, removed, moved, resized; 34 nets rerouted | signoff-14 frozen and goals |
| Release 1.2: repeatable ECO | equal checksums from two ECO runs and a clean build | eco-1, eco-2, eco-3 and the clean builds route-9 and route-10 equal (DEF 5741a1b9, netlist 21fed784, SPEF 7d028442) | eco-1 to eco-3, route-9, route-10 |
| Release 1.2: result D pins | slack 0 at SS in func_a and func_b | +50.9 ps worst (func_a, part 3 bit 0, +185.4 before); func_b +134.5; hold +50.0 at FF | eco-1, `make eco-timing` |
| Release 1.2: bench | release 1.2 bench passes; fails on release 1.1 | 15 of 15 on the patched RTL, gatesim 20 of 20 on the ECO netlist; symmetric fails on release 1.1's RTL and netlist | signoff-14, eco-bench-r11 |
| Release 1.2: coverage and mutants | 90%; 26 of 30, 14 of 20 | 99.66%, 99.53%; 29 of 30, 17 of 20 | signoff-14 |
| Release 1.2: clock insertion and skew | equal to release 1.1's | equal in both modes at both corners; offset medians 0.1 ps apart at SS | eco-1, `scripts/clock_tree.sh` |
| CI time | aim 20 minutes (near 20 with the release 1.2 checks) | 11.9 minutes, 10 passed, 0 failed, on the release commit 77f6e52 (ci-7); 9.7 minutes on fc5b80f (ci-9) | ci-7, ci-9 |

## Status

Closed: the specification and interface (doc/), the reference model and
the self-checking bench, the whole RTL at full size, the constraints for
func_a, func_b and shift (shift with the test controller's slow edges),
the third floorplan with every macro upright and the reorder macros at
the east end, the flow to GDS with clk_cfg's tree built by the flow, scan
chains ordered by clock leaf and the ECO ahead of a single detailed route,
the hand-off views (views/, `make views`), the known risks
(doc/risks.rst) and the integration notes (doc/integration.rst). Every
check of the sign-off and every project check passes on route-8. Release
1.2's patch, ECO, configuration and views are closed on eco-1: every check
of its sign-off (signoff-14, signoff-16) and every project check
(eco-checks-1) passes there, and `make signoff` in one go from a clean
checkout of the release commit signs off both releases (route-10).

Open:

- The clock slew at the divider's clock pin is 59.7 ps at TT against 60,
  the thinnest margin of both releases (doc/risks.rst); release 1.2
  changes no clock net, so it stays as it was.
- The ECO's scratch route cannot hold special wiring to the
  corner-to-corner rule, so the flow emulates it with scratch spacing
  tables and checks the result with the router's own rule check; a later
  ECO on another part of the block may need more rounds (runs/eco.rst).
- The medians of the clk_cfg-to-clk_core offset move by 0.1 ps in the ECO
  from coupling to the new wires, and the ECO's project check prints them
  without judging them.
- No ATPG or fault-coverage run was made (no such tool is on this
  machine).

## Using the repository

The test command is `make ci`. It regenerates the bench cases from the
reference model and compares them with the committed ones, runs the
four-state check in Icarus and the sign-off's function checks (lock, design,
bench, coverage, mutants) beside the flow through placement, does the same
for release 1.2 on the patched copy (its cases against its generator, and
the function checks of signoff/sdu_eco.toml), then checks
the placed design side by side: the constraints of each mode, the
floorplan and scan targets, the SLVT share, the scan chains stitched in
memory and traced, and the sign-off's early run. It ends with a line
`ci: N passed, N failed`.

`make signoff` builds release 1.1 from the checkout to GDS, writes the
hand-off views, runs the whole sign-off command, then the project's own
checks on the final database, and then does the same for release 1.2 (see
below): the four-state check, the SLVT share, clock
insertion, skew and the offset between clk_core and clk_cfg on the final
SPEF in both functional modes at SS and FF,
the scan chain trace, the scan shift simulation against the stitch's own
chain lengths, the scan checks on faulty copies, and the test of the views
in a small top. The design is one flat level, so flat timing across a
hierarchy does not apply. `make risks` prints the known-risk figures of
doc/risks.rst from the final database and a sign-off run folder, with the
power of func_a and func_b from a gate-level run of the workload.

For release 1.2, `make signoff` goes on with `make eco-tree` (a copy of
the tree in build/eco/tree with eco/release-1.2.patch applied),
`eco-synth` (the patched RTL's own synthesis, for the equivalence check),
`eco-final` (the ECO of flow/eco_saturation.tcl on release 1.1's final
database, its final report and GDS, and the checksum list of its final
DEF, netlist and SPEF), `eco-timing` (slack at the sixteen result D pins
before and after, slew and load at every tapped driver and spare gate),
`eco-compare` (only the ECO's nets differ from release 1.1's DEF, no clock
net among them) and `eco-views`, then runs `signoff run
signoff/sdu_eco.toml`, and ends with `eco-check-cases` and `eco-checks`:
the same project checks on the ECO's database, whose clock figures must
equal release 1.1's. `make eco-bench-release11` runs the release 1.2 bench
on release 1.1's RTL and final netlist, where it must fail, and `make
eco-splice-bad` runs the ECO's splice on its work files as they came out
and on a bad copy of the router's DEF, where the read-back must stop it
(not part of `make signoff`; run splice-bad-1). Either release
is built from a clean checkout of the release 1.2 commit: `make signoff`
builds both, `make gds` and `signoff run signoff/sdu.toml` release 1.1
alone.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`,
`final`, `gds`, `views`, `check-views`, `timing-grt`, `picture`,
`picture-routed`, `test` (function checks only), `cases`. Results land in
`build/`, which is not part of the repository.

Tools: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its slang front
end, Verilator 5, Icarus Verilog 13, KLayout, and Python 3 with NumPy.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, verification plan, integration notes, known risks, release notes |
| rtl/ | SystemVerilog, one module per file, top `sdu` |
| sim/models/ | simulation models of the SRAM macros and of the kit cells that the RTL instantiates |
| model/ | bit-exact reference model and the generator of the bench cases |
| tb/, tests/ | the self-checking bench, its cases, the four-state check, the scan checks and the views test |
| constraints/ | SDC for func_a, func_b and shift |
| flow/ | ORFS settings and the Tcl for floorplan, power grid, scan, spare cells, clock tree, clk_cfg's tree, scan order by clock leaf, the ECO ahead of detailed routing, the release 1.2 spare-gate ECO, views and checks |
| scripts/ | project checks that the sign-off does not make, the risk report and the CI script |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| views/ | generated hand-off views of release 1.1: LEF abstract, Liberty and standalone SDC per mode and corner, pin table |
| eco/ | release 1.2: the patch of RTL, model, cases and bench against release 1.1, and the ECO's generated views and checksum list (views/) |
| runs/ | table of runs, their records and the layout pictures |
