# Reticulum-SDU

Reticulum-SDU is the station delay and fringe-tracking unit of a VLBI
correlator chip, one of 16 per chip. It takes one station's 2-bit samples at
four a cycle, delays them by the model's integer delay in a 64K-sample buffer,
channelizes 4,096-sample frames with a 2,048-point complex FFT, rotates every
channel by the fringe phase and the fractional-delay slope, and sends 4-bit
complex spectra to the cross-multiply array, two channels a cycle and one frame
every 1,024 cycles. It runs at 1.125 GHz (func_a) or 1.024 GHz (func_b) from a
glitch-free clock mux, with scan shift at 100 MHz, and is one flat ASAP7 block
of about 66,000 placed cells and 24 SRAM macros.

![Placed design](runs/sdu_placed.png)

The picture is the placed design of run place-3 (commit bb92dce): delay banks
along the south-west, the FFT's regfiles upright and turned along both long
edges, the four reorder macros standing across the strip, and the standard
cells coloured by unit.

**The design is not signed off.** The figures below come from the commit
named in each row; the runs are recorded in [runs/](runs/README.rst).

## RTL freeze

The RTL is frozen at commit b8fa481 (registered AXI4-Lite READY, design review
F3). The outline is fixed from the measured area of run place-3: 8,889 um2 of
standard cells, scan flops and taps and 14,062 um2 of macros fill 51.8% of a
core of 515.862 x 85.86 um (44,292 um2), inside a die of 520.182 x 90.18 um
(46,910 um2). At exactly 52% the core would be 44,137 um2, 0.4% smaller.
Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Frame cadence (`bench_frame_cycles`) | 1,024 cycles | 1,024 | sign-off bench, 450bd1d |
| Shortest clk_core phase (`bench_clk_min_phase_ps`) | at least 444 ps | 444 ps | sign-off bench, 450bd1d |
| Clock switch (`bench_clk_switch_cycles`) | at most 7 slow cycles | 4.53 | sign-off bench, 450bd1d |
| Coverage, lines and branches | 90% | 99.66%, 99.53% | sign-off coverage, 450bd1d |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | sign-off mutants, 450bd1d |
| Utilization before the tree | 52% | 51.8% | place-3, bb92dce |
| SLVT share | at most 25% | 4.6% placed | place-2, fe23221 |
| Scan chains | 4, at most 3,000 flops | 2,099, 2,098, 2,098, 2,098; shift simulation passes on the scan-inserted netlist | cts-6, db8800d |
| Cells | about 50,000 planned | 64,410 placed (RTL b8fa481) | place-3 |
| Setup at SS, func_a, global route | slack 0 | +0.8 ps | grt-6, 1decd0c |
| Hold at FF, every mode, global route | slack 0 | +6.1 ps | grt-6, 1decd0c |
| Hold at SS in shift, global route | slack 0 | +29.1 ps | grt-6, 1decd0c |
| Global-route overflow | none | none, 525,240 um | grt-6, 1decd0c |
| Insertion delay at SS, clk_core / clk_cfg | at most 350 / 420 ps | 533.4 / 431.8 ps (placement estimate of the tree) | cts-6, db8800d |
| Clock skew at SS, clk_core | at most 80 ps | 246.1 ps (placement estimate of the tree) | cts-6, db8800d |
| Static drop per rail | at most 2.5% | 1.83% (OpenROAD estimate, macros at their specified power) | place-3, bb92dce |

## Status

Closed: the specification and interface (doc/), the reference model and
the self-checking bench with nine runs, the whole RTL at full size, the
constraints for func_a, func_b and shift, and the flow through global route
on the second floorplan, with every setup and hold path met at global route
in all three modes at both corners.

Open:

- Detailed routing stops after iteration 6 with about 5,000 markers, most
  of them M4 end-of-line markers between the pins of the turned
  fakeregfile_64x64 and fakeregfile_32x46 (design review F4). Those masters
  have to stand upright as well, which needs a third floorplan.
- The clock tree misses its insertion and skew caps on the placement
  estimate: the H-tree's east half branches where the reorder macros stand,
  and its buffers end up on the macros' far side. A hand-built trunk with
  taps on both sides of the reorder macros is the next step.
- Nine pins on two nets exceed the 320 ps slew limit at SS after global
  route.
- The GDS and the full sign-off run follow the detailed route (see
  runs/README.rst for what has run).

CI: `make ci` on a clean clone with an empty HOME passed at commit bb4ec60
(6 passed, 0 failed, 39.5 minutes, while another flow ran beside it); its
placed database measured 51.8% utilization and 4.8% SLVT over 64,410 cells.

## Using the repository

The test command is `make ci`. It regenerates the bench cases from the
reference model and compares them with the committed ones, runs the
four-state check in Icarus, the sign-off's function checks (lock, design,
bench, coverage, mutants), the flow through placement with the constraint and
placed-design checks, the SLVT share, and the sign-off's early run on the
placed database. It ends with a line `ci: N passed, N failed`.

`make signoff` builds the design from the checkout to GDS, runs the whole
sign-off command, then the project's own checks on the final database (the
four-state check, SLVT share, clock insertion and skew on the final SPEF,
scan chain tracing and the scan shift simulation). The design is one flat
level, so flat timing across a hierarchy does not apply.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`,
`final`, `gds`, `timing-grt`, `picture`, `picture-routed`, `test` (function
checks only), `cases`. Results land in `build/`, which is not part of the
repository.

Tools: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its slang front
end, Verilator 5, Icarus Verilog 13, KLayout, and Python 3 with NumPy.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, verification plan, integration notes |
| rtl/ | SystemVerilog, one module per file, top `sdu` |
| sim/models/ | simulation models of the SRAM macros and of the kit cells that the RTL instantiates |
| model/ | bit-exact reference model and the generator of the bench cases |
| tb/, tests/ | the self-checking bench, its cases, the four-state check and the scan shift check |
| constraints/ | SDC for func_a, func_b and shift |
| flow/ | ORFS settings and the Tcl for floorplan, power grid, scan, clock tree, routing and checks |
| scripts/ | project checks that the sign-off does not make, and the CI script |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | table of runs, their records and the layout pictures |
