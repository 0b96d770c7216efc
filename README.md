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

The picture is the placed design (commit fda4aea, run place-w8): delay banks
along the south-west, the FFT's regfiles in two rows on each long edge, the
reorder buffer's macros to the east, and the standard cells coloured by unit.

**The design is not signed off.** The figures below come from the commit
named in each row; the runs are recorded in [runs/](runs/README.rst).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Frame cadence (`bench_frame_cycles`) | 1,024 cycles | 1,024 | bench workload in CI, 3bccdf3 |
| Shortest clk_core phase (`bench_clk_min_phase_ps`) | at least 444 ps | 444 ps | bench clock_switch in CI, 3bccdf3 |
| Clock switch (`bench_clk_switch_cycles`) | at most 7 slow cycles | 4.53 | bench clock_switch in CI, 3bccdf3 |
| Coverage, lines and branches | 90% | 99.66%, 99.53% | sign-off coverage in CI, 3bccdf3 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | sign-off mutants in CI, 3bccdf3 |
| Setup at SS, func_a, placed | slack -44 ps or better before the tree | register paths +15.4 ps; the clk_core observation port -115.7 ps (pre-tree artifact) | place-w8, 2b11017 |
| Setup at SS, func_b, placed | | register paths +103.1 ps | place-w8, 2b11017 |
| Utilization before the tree | 52% | 51.6% | place-w8, 2b11017 |
| SLVT share | at most 25% | 5.9% | place-w8, 2b11017 |
| Scan chains | 4, at most 3,000 flops | 4 of 2,097 to 2,098 (stitched on the placed database) | scan stitch, f9b407d |
| Cells | about 50,000 planned | 63,994 at synthesis (FFT_WIDTH 8) | synth-w8 |
| Setup at SS, func_a, after the tree | slack 0 | -40.0 ps at the AXI4-Lite READY ports; every register path met (global-route parasitics) | grt-2, 2b11017 |
| Hold at FF, func_a and func_b | slack 0 | -64.1 ps (one scan hop from clk_core to clk_cfg) | grt-2, 2b11017 |
| Global-route overflow | none | none, 517,558 um | grt-2, 2b11017 |
| Insertion delay at SS, clk_core / clk_cfg | at most 350 / 420 ps | 352.7 / 635.8 ps (global-route parasitics) | grt-2, 2b11017 |
| Clock skew at SS, clk_core | at most 80 ps | 70.0 ps (global-route parasitics) | grt-2, 2b11017 |
| Static drop per rail | at most 2.5% | 6.7% (OpenROAD estimate, default activity) | grid with 1 um macro halo on grt-2, f44fd59 |

Not reached yet: detailed routing, GDS, DRC and LVS, and the full sign-off
run; the RTL is not frozen, because the AXI4-Lite READY outputs are to be
registered.

## Status

Closed: the specification and interface (doc/), the reference model and
the self-checking bench with nine runs, the whole RTL at full size, the
constraints for func_a, func_b and shift, and the flow through placement
on the designed floorplan. The sign-off's lock, design, bench, coverage and
mutants checks pass, and so does its early run on the placed database
(lock, taps, sdc, constrained, exceptions in every mode and corner). The
scan chains are stitched by location on the placed database and a shift
simulation of the stitched netlist passes through all four.

Open, and the next work:

- The first global route stops in pin access on every turned
  fakeram_256x128 and fakeregfile_128x64, so the floorplan has to stand
  those masters upright or route to a LEF variant (design review F1).
- clk_cfg's insertion is 636 ps against 420 ps, because its registers sit at
  the west end, 270 um from the clock pins (F2), and clk_core's is 2.7 ps
  over its cap. Hold in shift misses by up to 254 ps at the reset
  synchronizers and the clk_cfg flops' scan enables, which the flow's repair
  has not yet been given.
- The combinational AXI4-Lite READY outputs miss their budget by 40 ps after
  the tree (F3); a registered READY is the planned fix, so the RTL is not
  frozen yet.
- The supply grid's first estimate of the static drop is 6.7% against
  2.5%, worst in the rows beside the macros (runs/power_grid.rst).
- The worst placed endpoint before the tree is the clk_core observation
  output `clk_status[3]`, a clock-as-data port that runs through the
  unbuffered clock net until the tree exists; after the tree it meets.

## Using the repository

The test command is `make ci`. It regenerates the bench cases from the
reference model and compares them with the committed ones, runs the
four-state check in Icarus, the sign-off's function checks (lock, design,
bench, coverage, mutants), the flow through placement with the constraint and
placed-design checks, the SLVT share, and the sign-off's early run on the
placed database. It ends with a line `ci: N passed, N failed`.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`,
`gds`, `picture`, `test` (function checks only), `cases`.
Results land in `build/`, which is not part of the repository.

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
| flow/ | ORFS settings and the Tcl for floorplan, power grid, scan, clock tree and checks |
| scripts/ | project checks that the sign-off does not make, and the CI script |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | table of runs, their records and the layout pictures |
