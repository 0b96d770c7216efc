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

The picture is the routed design of release 1.3 (run route-12): the delay
banks along the south-west, the FFT's regfiles upright along both long
edges, the four reorder macros at the east end facing west, and the
registers coloured by unit over the filled rows. runs/sdu_placed.png is
release 1.1's placed design, and runs/sdu_eco.png rings the sixteen spare
gates that release 1.2's ECO took into use.

**Release 1.3** mends three faults of release 1.2's function and one of
its flow: a fractional delay turns each channel the same way as the
integer delay (channel k by phi - k s), a commit written before the first
marker applies at once instead of holding every later write until the
stream starts, one wrong marker sets STATUS.MARKER_ERROR at one clk_cfg
edge in shift as in the functional modes, and the repair after the clock
tree times hold from rst_n and s_axi_aresetn with shift's budget. It
carries release 1.2's saturation to [-7, 7] in the RTL, and is laid out
again from synthesis. Its flow inputs are those of commit 5acbd55, and
its views were written on route-12 and committed in 94c9bb4.
`make signoff NUM_CORES=12` in one go from a clean clone of 5acbd55 with
build/ empty (run route-12, 85 minutes) passed every project check and
every check of the sign-off but rebuilt, which failed only because that
commit still held release 1.1's views. On route-12,
`signoff run signoff/sdu.toml --record`, from a clean checkout of the
commit that holds its views, gives **SIGNOFF PASS** (run signoff-17).
`make signoff NUM_CORES=12` in one go from a clean clone of 4b37b30, the
commit that adds signoff-17's record, with build/ empty (run route-13,
77 minutes) ended with **SIGNOFF PASS** (30 checks, lock, rebuilt 14 of 14
and record 18 of 18 among them) and every project check passing, and
exited 0; its final DEF and netlist equal route-12's, and its SPEF does
but for the date line. `signoff run signoff/sdu.toml --release`, run once
on route-13 from a clean checkout of cac530d, gives **SIGNOFF PASS** with
30 checks, lock, rebuilt and record among them (run signoff-18).
Every release 1.3 figure below comes from route-12 and signoff-17; the
runs are recorded in [runs/](runs/README.rst), release 1.3's own in
runs/release13.rst. Release notes: doc/release_notes.rst.

Release 1.2 (commit 77f6e52) sent each part saturated to [-7, 7] as a
metal-only ECO on release 1.1's database and signed off both (runs
signoff-14, signoff-16, route-10). Its patch, views, configuration and
scripts stay in the tree and run at that commit (see Using the
repository). Release 1.1 (commit f4d91c7) is the database route-8
(signoff-11 to signoff-13). Release 1.0 (commit c971ca0) signed off the
database route-5, but a second `make signoff` from its commit did not
rebuild that database (design review F17).

## RTL freeze

The RTL was frozen at commit b8fa481 (registered AXI4-Lite READY, design
review F3). Commit 44c8935 then packed three register arrays whose words
the sign-off's rtl check paired with the wrong RTL registers (design review
F8); the function is unchanged, and the bench, coverage and mutant figures
are the same. The outline is fixed from the measured area of run place-3:
a core of 515.862 x 85.86 um (44,292 um2) inside a die of 520.182 x 90.18 um
(46,910 um2), which is now a locked goal. Later RTL changes need a reason
from a report, a review or a failing test.
Release 1.3 changes rtl/rotator_phase.sv, rtl/rotator_lane.sv,
rtl/model_step.sv, rtl/model_unit.sv and rtl/sdu.sv for design review F22
to F24 and for release 1.2's saturation, each with a directed bench run
that fails on release 1.2's RTL (`make bench-release12`).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Frame cadence (`bench_frame_cycles`) | 1,024 cycles | 1,024 | signoff-17 bench |
| Shortest clk_core phase (`bench_clk_min_phase_ps`) | at least 444 ps | 444 ps | signoff-17 bench |
| Clock switch (`bench_clk_switch_cycles`) | at most 7 slow cycles | 4.53 | signoff-17 bench |
| Bench runs, gate-level runs | all pass | 12 runs on the RTL (frac_delay, commit_idle, marker_shift and symmetric among them; bench check 17 of 17), and the same 12 on the synthesized and on the final netlist (gatesim 24 of 24) | signoff-17 |
| The three directed runs on release 1.2 | fail there | frac_delay, commit_idle and marker_shift fail on release 1.2's RTL, delay passes | route-12, `make bench-release12` |
| Coverage, lines and branches | 90% | 99.66%, 99.53% | signoff-17 coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | signoff-17 mutants |
| Cells | by unit in the specification, section Size | 64,287 synthesized (64,311 by `scripts/cell_count.py`, with the 24 macros); 71,781 placed logic cells in the final database, fill, taps and decaps apart | signoff-17, route-12 |
| Utilization before the tree | 52% | 51.9% placed, 53.3% final | route-12 (`scripts/vt_share.tcl` on 3_place.odb), signoff-17 |
| SLVT share | at most 25% | 4.5% placed, 4.1% of the final logic cells | route-12, `make check-vt-final` |
| Scan chains | 4, at most 3,000 flops | 4 of 2,104, ordered by clock leaf; traced and shift-simulated on the final netlist | route-12 |
| Hold from the reset pins in shift | timed by the flow's repair | timed at the clock stage, rst_n -58.9 ps and s_axi_aresetn -42.9 ps before its repair; on the final database +253.3 and +266.8 ps at SS, +135.6 and +160.7 ps at FF | route-12, `make risks` |
| Hold buffers | | 5,653 (BUFx2): 5,269 at the clock stage, 384 at global route | route-12 |
| Global-route overflow | none, platform derates | none, 549,810 um | route-12 |
| Detailed routing markers | none | 0; 441,090 um, 690,238 vias | route-12 |
| Repeatable build | the same database from the same commit | route-13's final DEF and netlist equal route-12's, its SPEF but for the date line; rebuilt passes (14 of 14) | route-13 |
| DRC (kit deck) and LVS | clean | no marker outside the classes that stock blocks break too; LVS passes | signoff-17 |
| Setup, every mode, SS and FF, extracted | slack 0 | +17.1 ps worst (func_a, SS); func_b +104.8, shift +23.9 at SS | signoff-17 |
| Hold, every mode, SS and FF, extracted | slack 0 | +7.7 ps worst (FF, every mode); +31.5 ps at SS | signoff-17 |
| clk_core insertion / skew at SS, func_a and func_b | 350 / 80 ps | 343.4 / 58.5 and 343.7 / 58.5 ps | route-12, final SPEF |
| clk_cfg insertion / skew at SS, func_a and func_b | 420 / 80 ps | 381.5 / 37.3 and 381.7 / 37.3 ps | route-12, final SPEF |
| Insertion and skew at FF | 350 / 420 / 80 ps | clk_core 207.2 / 43.4 and 207.8 / 43.4, clk_cfg 214.5 / 24.0 and 215.1 / 24.0 ps | route-12, final SPEF |
| Clock slew at register pins, TT | 60 ps | 54.2 ps (a reorder register) | signoff-17 |
| Slew, capacitance, fanout | Liberty and SDC limits | met; worst slew 300.1 ps at SS against 320 | signoff-17 electrical |
| Static drop per rail | at most 2.5% | VDD 2.38% at a 32x46 regfile, VSS 1.94% (estimate: typical-only macro power) | signoff-17 |
| Power (workload, func_a) | | 208.7 mW at TT (estimate: typical-only macro views) | signoff-17 |
| Power (workload, func_b) | | 194.7 mW at TT (estimate: typical-only macro views) | risks-12 (`make risks` on route-12) |
| CI time | aim 20 minutes | 9.8 minutes, 9 passed, 0 failed, on cac530d | ci-10 |

## Status

Closed: the specification and interface (doc/), the reference model and
the self-checking bench, the whole RTL at full size with release 1.3's
mends, the constraints for func_a, func_b and shift (shift with the test
controller's slow edges), the third floorplan with every macro upright and
the reorder macros at the east end, the flow to GDS with clk_cfg's tree
built by the flow, hold from the reset pins repaired with shift's budget,
scan chains ordered by clock leaf and the ECO ahead of a single detailed
route, the hand-off views (views/, `make views`), the known risks
(doc/risks.rst) and the integration notes (doc/integration.rst). Every
check of the sign-off and every project check passes on route-12
(signoff-17, and route-12's own `make signoff`, which failed only rebuilt
before its views were committed) and on route-13, which rebuilds it.

Open:

- marker_shift catches release 1.2 only with the wrong marker in exactly
  cycle y - 5, and frac_delay's words differ from release 1.2's in six
  words; commit_idle leaves READY unjudged for 8 cycles after a commit
  with no frame timing (doc/verification.rst).
- One mutant of the 30 and three of the 20 control mutants survive the
  bench (doc/verification.rst).
- The thinnest electrical margin is the slew of net6767 (47 sinks), 300.1 ps at SS
  against 320 (signoff-17); nets of 47 to 64 sinks stay as the flow
  buffers them (runs/release13.rst).
- No ATPG or fault-coverage run was made (no such tool is on this
  machine).

## Using the repository

The test command is `make ci`. It regenerates the bench cases from the
reference model and compares them with the committed ones, runs the
four-state check in Icarus and the sign-off's function checks (lock, design,
bench, coverage, mutants) beside the flow through placement, then checks
the placed design side by side: the constraints of each mode, the
floorplan and scan targets, the SLVT share, the scan chains stitched in
memory and traced, and the sign-off's early run. It ends with a line
`ci: N passed, N failed`.

`make signoff` builds the design from the checkout to GDS, writes the
hand-off views, runs the whole sign-off command, then the project's own
checks on the final database: the four-state check, the SLVT share, clock
insertion, skew and the offset between clk_core and clk_cfg on the final
SPEF in both functional modes at SS and FF, the scan chain trace, the scan
shift simulation against the stitch's own chain lengths, the scan checks on
faulty copies, the test of the views in a small top, and `make
bench-release12`, which runs this bench on release 1.2's RTL (taken from
git at 77f6e52 with its patch) and passes only if the runs frac_delay,
commit_idle and marker_shift fail there. The design is one flat level, so
flat timing across a hierarchy does not apply. `make risks` prints the
known-risk figures of doc/risks.rst from the final database and a sign-off
run folder, with the power of func_a and func_b from a gate-level run of
the workload.

Release 1.2's metal-only ECO is no longer part of the build, since release
1.3 carries the saturation in its RTL. Its patch (eco/release-1.2.patch),
views and checksums (eco/views), configuration (signoff/sdu_eco.toml) and
scripts (flow/eco_saturation.tcl, flow/eco_timing.tcl, scripts/eco_*,
scripts/liberty_arc_order.py, tests/eco/) stay in the tree and run at
commit 77f6e52, where `make signoff` builds release 1.1 and the ECO and
signs off both.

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
| flow/ | ORFS settings and the Tcl for floorplan, power grid, scan, spare cells, clock tree, clk_cfg's tree, scan order by clock leaf, the ECO ahead of detailed routing, views and checks; the release 1.2 spare-gate ECO, which runs at commit 77f6e52 |
| scripts/ | project checks that the sign-off does not make, the risk report and the CI script |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| views/ | generated hand-off views of release 1.3: LEF abstract, Liberty and standalone SDC per mode and corner, pin table |
| eco/ | release 1.2, run at commit 77f6e52: the patch of RTL, model, cases and bench against release 1.1, and the ECO's generated views and checksum list (views/) |
| runs/ | table of runs, their records and the layout pictures |
