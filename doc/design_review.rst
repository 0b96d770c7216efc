Design review
=============

Before design work, concrete cases were worked through the requirements
and the plan, and each fault below was shown with a failing case.
The plan was fixed without easing any requirement, and every fix has a test
or a run that covers it.
A second reading of the plan later added four cases (C1 to C4), which were
settled in the specification before the clocking and model units were
written.
The first clock tree and global route runs then showed three more faults of
the plan (F1 to F3), which the second floorplan and a registered AXI4-Lite
READY fixed, and detailed routing on that floorplan showed a fourth (F4).
The sign-off of the second floorplan and the runs of the third gave F5 to
F11, and the sign-off of the third floorplan's route F12 to F16.
A reading of release 1.0 gave F17 to F21, and the plan's revision for
release 1.1 three more cases (R9, R12 and R13) that apply to the flow-only
clk_cfg tree that was built. Its other cases (R10, R11 and R14) concern
clk_cfg as a gated branch of clk_core, which was not needed.
The plan's revision for release 1.2, which saturates the spectrum to
[-7, 7] with a metal-only change on release 1.1's database, gave four more
(R15 to R18).
R18 corrects the reason given for that change, and R15 to R17 name the ECO
runs and checks that must pass before release 1.2.
A reading of release 1.2 at its ports and in its flow gave F22 to F25,
which release 1.3 fixes in the RTL and the flow with a new layout that
also takes the saturation into the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Gathered reorder words hold Z[j], Z[j+512], Z[j+1024] and Z[j+1536],
       so sending channels 2c and 2c+1 in a cycle needs four words from two
       single-port macros (cycle 5 wants words 10, 11, 502 and 501), and a
       frame takes 2,048 cycles.
     - high
     - Send X[c] with X[2048-c] in cycle c, and X[0] with X[1024] in cycle
       0. Words below 256 go to one macro, the rest to the other, so the two
       words of a cycle are always in different macros or are the same
       word. The rotator keeps a rising and a falling phase recurrence.
     - bench run ``workload``: FIGURE frame_cycles = 1,024 for every frame,
       every spectrum checked against the model in the stated order
   * - R2
     - The two read streams are 64 words apart, a multiple of eight, so
       they always want the same bank; with D = 1 mod 32 both need a
       two-word fetch at the frame start.
     - medium
     - Stagger the streams' fetches with one prefetch word each, and hold a
       colliding write in a one-word register until its bank is free.
     - bench run ``delay`` (D mod 32 = 0, 1, 31, D = 2,112 and 61,312,
       steps and jumps), checked against the model
   * - R3
     - One active model served a pipeline two frames deep, so a frame was
       rotated with the fraction and phase of the frame two later; at an
       integer step from 3000.998 to 3001.002 that is 179 degrees at
       k = 2,047.
     - medium
     - Capture each window's phase, slope and shift at its frame tick and
       carry them to the rotator in a three-entry queue. A commit that jumps
       the integer delay gives a complete window at the new delay.
     - bench run ``rate`` (rate across integer steps, commit in mid-frame,
       jump), every frame checked against the model
   * - R4
     - A lane's six turned regfiles need 173.6 um against the 130 um that
       the floorplan gave, and the south edge needed 475 of 480 um before
       halos and pins.
     - medium
     - Stack each lane's regfiles in two rows with a 2 um channel.
     - placement run with no overflow at the macro rows; CI check of pin
       sides, keep-outs and orientation
   * - R5
     - cfg_phase, a clk_core output, was in the 800 ps AXI group, which
       leaves 64 ps from clock to pin at 888.9 ps.
     - high
     - cfg_phase is a clk_core output with the 440 ps budget.
     - sign-off sdc and slack checks in func_a and func_b
   * - R6
     - Turned macros' M4 stripes run parallel to M5, and sparse M6 straps
       leave the 6.08 um deep 32x46 regfile with one supply open.
     - medium
     - A macro grid of M6 VDD and VSS pairs over every row of turned
       macros, joined to M4 through V4 and V5.
     - CI check for unconnected supply pins; sign-off macros and grid checks
   * - R7
     - test_mode forced the gates outside the handshake; raised while clk_a
       is high it leaves a 50 ps low phase, and the bypass could add a
       clk_cfg edge.
     - medium
     - test_mode is a request for scan_clk through the same handshake, and
       the bypass is the scan source's own on flag.
     - bench run ``clock_switch`` with shift entry and exit under traffic:
       FIGURE clk_min_phase_ps and clk_switch_cycles
   * - R8
     - rst_n reset the AXI4-Lite slave while the master stayed out of reset,
       so a read accepted just before rst_n lost its response and the master
       waited for ever.
     - medium
     - The handshake state resets on s_axi_aresetn only; during rst_n the
       slave completes accepted transfers with SLVERR and raises no new
       READY.
     - bench run ``reset_core`` (rst_n between an accepted read and its
       RVALID and between a write and its BVALID, access right after)
   * - C1
     - Leaving scan_clk: its gate's latch keeps the last pulse high until
       scan_clk falls, while clk_a's synchronizer already sees the scan
       enable low, so clk_a can rise 50 ps after the scan pulse ends.
     - high
     - A source's on flag is its enable registered on its own falling edge,
       which falls only when the last gated pulse has ended; the other
       sources wait for it.
     - bench run ``clock_switch`` (shift exit at many phase relations),
       FIGURE clk_min_phase_ps
   * - C2
     - An asynchronous rst_n assertion just before a clk_cfg edge, while
       AWVALID and AWREADY are high, reaches some slave registers before the
       edge and some after, so the accepted write may get no response.
     - medium
     - Both resets are synchronized on assertion and release by two plain
       registers in each domain, and a minimum reset width is stated.
     - bench run ``reset_core``; sign-off crossings check of the reset
       synchronizers
   * - C3
     - A write to the shadow model after a commit and before the frame
       boundary mixes the new delay with the old rates, and s_axi_aresetn
       with a commit pending loads a zero delay.
     - medium
     - Writes wait while a commit is pending, and s_axi_aresetn cancels a
       pending commit.
     - bench runs ``axi`` and ``reset_axi``
   * - C4
     - The divider keeps toggling on scan_clk in shift and may hold 1; when
       the bypass is removed, clk_cfg rises with no clk_core edge.
     - medium
     - The divider register is held at 0 while the bypass is on.
     - bench run ``clock_switch`` (AXI traffic and cfg_phase checked after
       each shift exit)
   * - F1
     - The turned fakeram_256x128 and fakeregfile_128x64 macros have no pin
       access: their M4 obstruction reaches the pin edge, pin 0 lies 24 nm
       from the end of an M4 supply stripe, and turned, its M4 stub would
       cross M4's direction, so the router stops with DRT-0073 on every such
       macro.
     - high
     - Fixed. Both masters stand upright, the four fakeram_256x128 as
       walls across the 86 um core in bank order, the fakeregfile_128x64 at
       their lane's edge. Every macro is moved by under one track pitch so
       that its pins' centres lie on the M4 and M5 tracks.
     - pin access on run place-2 (no DRT-0073), detailed route of runs
       route-1 and route-2 (runs/clock_tree.rst, runs/routing.rst)
   * - F2
     - clk_cfg's registers sit at the west end beside the AXI4-Lite pins,
       270 um from the clock pins, so the divider and the gated local tree
       come on top of clk_core's arrival there: 690 ps of insertion at SS
       against 420 ps.
     - high
     - Partly fixed. The slave's and the register map's flops and clock
       gates are set out beside the clock mux and held there through global
       placement, and the divider takes clk_core from the root net, ahead
       of the trunk, as the plan had it. In the third floorplan clk_core
       meets its caps (341.4 ps at SS), but clk_cfg measures 465.4 ps at
       SS on the final SPEF, 45.4 ps over: its tree starts at the divider
       60 um from the OR and its gated branches take six buffer levels.
     - clock check on the final SPEF of runs route-2 and route-3
       (runs/routing.rst, runs/signoff.rst)
   * - F3
     - AWREADY, WREADY and ARREADY depend on their VALID inputs within the
       cycle, and the 800 ps budgets on both sides of a 1,778 ps clk_cfg
       period leave about 150 ps inside the block, less the derates: -35 ps
       at SS after the tree.
     - medium
     - Fixed. READY is a register that rises for one cycle after the VALIDs
       are seen with the slave free. The master holds VALID and the payload
       until the handshake, so no holding register is needed.
     - bench runs ``axi``, ``reset_axi`` and ``reset_core``; setup at the
       READY ports met in sign-off run signoff-1
   * - F4
     - Turned, the fakeregfile_64x64 and fakeregfile_32x46 put their M4
       pins 96 nm apart along a horizontal edge, and each pin's M4 access
       stub ends within its neighbour's end-of-line keep-out: 4,157 of the
       5,398 detailed-routing markers after iteration 5 lie there.
     - high
     - Fixed. In the third floorplan every macro stands upright, so their
       pins keep the master's own spacing on the M4 tracks, and the M5
       macro grid reaches each of them.
     - detailed route run route-1 (runs/routing.rst); route-3 reached zero
       router markers and sign-off run signoff-3 found no LVS short
       (runs/routing.rst, runs/signoff.rst)
   * - F5
     - With ports 1 and 3 of the reorder macros facing east, the FFT's last
       stages followed the write data east of the walls: 963 FFT flops of
       pairs 3 and 4 and the last butterfly lay among the rotator in run
       place-3, and the clock's east half, the FFT writes and the reorder
       reads all crossed up to 91 um of macro with no buffer site.
     - high
     - Fixed. The four fakeram_256x128 stand at the east end, all facing
       west, so the FFT, the reorder registers, the real split and the
       rotator lie west of them in data-flow order.
     - floorplan trials fp3-east and fp3-middle, judged at the clock tree
       and global route (runs/floorplan.rst)
   * - F6
     - test_mode is a live request through three synchronizers, yet every
       mode held it by case analysis, so its paths into them were untimed
       and no crossing listed it; the first crossing's reason called the
       scan source's on flag fixed, though its other fan-out is live.
     - medium
     - test_mode is free and bounded like clk_sel[0] in func_a and
       func_b, with the reset bypass it selects held on its own inverter,
       and both crossings give their true reasons.
     - sign-off crossings, sdc, constrained and exceptions checks of run
       signoff-3
   * - F7
     - A scan flop dropped from every chain passed both scan checks, and
       the shift simulation took its chain lengths from the netlist it
       tested.
     - medium
     - The chain trace misses any scan flop on no chain and any plain flop
       outside the listed set, the shift simulation checks the lengths the
       stitch printed, and CI traces the chains on the placed database
       stitched in memory.
     - ``tests/scan/run_scan_faults.sh`` (each check fails on a faulty
       copy); CI step scan (runs/ci.rst)
   * - F8
     - The rtl check paired the words of three unpacked register arrays
       with the wrong RTL registers, because synthesis maps them as
       memories and merges their words: 767 of 8,107 registers differed.
     - medium
     - The arrays are packed vectors (commit 44c8935).
     - rtl check on the synthesized netlist of the recoded RTL (8,621 of
       8,624 registers proved, 3 on random cycles) and in run signoff-3;
       bench, coverage and mutants unchanged
   * - F9
     - The two-corner repair after global route passed 16 pins on the long
       AXI4-Lite nets that broke 320 ps at SS after extraction, by up to
       82 ps.
     - medium
     - Every repair works to 80% of the slew and capacitance limits, and
       an ECO after detailed routing repairs with the slow corner alone.
     - sign-off electrical check of run signoff-3 (no slew, capacitance or
       fanout miss); on route-4 the estimate read low again (five pins, up
       to 411.4 ps, run signoff-5), and the ECO now buffers every net
       longer than 120 um, covered by the electrical check of run
       signoff-6
   * - F10
     - In the clock stage the repair left scan_en's 8,448 SE pins on one
       port buffer (a 3.8 ns edge at SS), which the same repair in a fresh
       session buffered.
     - high
     - The stage builds scan_en a two-level tree ahead of repair, and any
       signal net left with more than 200 pins stops it.
     - trial fp3-east4, stopped by the check; the final run's clock stage
       (FLW-0939: 176 leaf and 15 trunk buffers)
   * - F11
     - Repair after global routing placed three buffers between the
       reorder macros, where no row runs, and the legalizer could not
       reach a row (DPL-0036), which stopped the first final route.
     - medium
     - The legalizer calls after global routing and in the ECO may move a
       cell 3,000 sites by 400 rows.
     - the final run's global route (grt-7)
   * - F12
     - The trunk rule's double width made the trunk's short jogs 64 nm wide
       across M6 and M7, an even multiple of the minimum, which the kit's
       deck forbids: 89 M6.W.3 and 20 M7.W.3 markers.
     - medium
     - The rule draws three times the width on M6 and M7 (96 nm) and the
       default on M4 and M5.
     - sign-off drc check of runs signoff-5 and signoff-6 (no marker
       outside the classes that stock blocks break too)
   * - F13
     - Two write-data pins of the fourth reorder macro missed hold at FF by
       1.9 ps after detailed routing, 17 ps below the global-route
       estimate that repair had taken to its 15 ps margin, because the
       macros' clock buffers, matched to the registers' median, arrive
       after the launching registers.
     - medium
     - The flow's repairs give every macro clock pin 10 ps more hold
       uncertainty than the modes' SDCs.
     - sign-off slack check of runs signoff-5 and signoff-6 (hold met at
       every corner)
   * - F14
     - The upright 32x46 regfiles dropped 4.59% on VDD with M8 pairs every
       10.8 um and M9 pairs every 21.6 um; most of the drop lay on the way
       down from M9.
     - high
     - M8 pairs every 5.4 um and M9 pairs every 10.8 um, which carry no
       signal.
     - drop estimate pdn-5; sign-off ir check of runs signoff-5 and
       signoff-6
   * - F15
     - The divider register's clock pin saw 71.1 ps of slew at TT behind a
       BUFx4 that drives 60 um of wire, against 60 ps.
     - low
     - The buffer is a BUFx12f.
     - sign-off clocks check of runs signoff-5 and signoff-6
   * - F16
     - clk_cfg's insertion at SS exceeds its 420 ps cap: the clock passes
       the root, a buffer, the divider's clock-to-output and the AO22
       before a tree of 247 registers with gated branches, which the tree
       builder gave six levels (167 ps after the AO22 on route-5).
     - medium
     - After three attempts that moved the divider (435.6 ps on route-2,
       465.4 ps on route-3, 437.9 ps on route-4), the flow builds clk_cfg's
       tree itself: one root buffer drives the 22 clock gates (ICGx4) and
       the ungated registers' leaf buffers, and each gate drives its
       registers or leaf buffers directly (387.8 ps at SS in func_a,
       388.3 ps in func_b).
     - the project's clock check on runs route-6 and route-8
   * - F17
     - Two builds of release 1.0 from the same commit parted in the ECO's
       incremental detailed route after matching to the end of the main
       route, so ``make signoff`` from a clean checkout could not rebuild
       the committed views and failed the sign-off's rebuilt check.
     - high
     - The ECO's repairs run ahead of detailed routing on the global route,
       and the router routes every net once.
     - identical final DEF, netlist and SPEF of runs route-6, route-7 and
       route-8; sign-off rebuilt check of run signoff-11
   * - F18
     - Shift was timed with the same sharp scan_clk edge as the functional
       clocks, while the requirements name slow edges through the same
       tree as a known risk.
     - medium
     - shift.sdc gives scan_clk a BUFx8 driving 150 fF of chip-level test
       routing and scan_en and scan_in a BUFx2 driving 40 fF (about 240 ps
       edges at SS), and a BUFx12f clock input buffer beside the pin
       restores the edge.
     - sign-off slack, clocks, sdc and electrical checks of run signoff-9
       (hold in shift +34.7 ps at SS and +10.6 ps at FF)
   * - F19
     - 3,138 of release 1.0's 7,733 hold buffers padded scan hops between
       flops on different clock leaves, since the chains were ordered by
       location before the tree existed.
     - low
     - Each chain is reordered by clock leaf after the tree, with its ends
       and clock runs kept (cross-leaf hops 3,332 to 539).
     - ``scripts/hold_buffers.tcl`` on runs route-5 and route-6 (6,161
       buffers, 744 on scan hops); the project's scan trace and shift
       simulation on route-6
   * - F20
     - Release 1.0 gave the power of func_a only, and the project's risk
       report failed its func_b block.
     - low
     - The risk report times func_b at TT with the SAIF of a gate-level
       workload run at clk_b, and func_a the same way as a cross-check.
     - ``make risks`` on run route-6
   * - F21
     - The flow's ICGx4 clock gates had no gate-level model, so the
       project's scan shift simulation could not build its bench on
       route-6.
     - low
     - An ICGx4 model beside the ICGx1's in sim/models, and one script that
       writes the kit's cell models for both gate-level benches.
     - the project's scan shift simulation on route-6 and route-8
   * - F22
     - The rotator turned channel k by phi + k s, so a fractional delay
       turned each channel against the integer delay. The unit delayed the
       station by D - F / 2\ :sup:`32`, which jumps by nearly two samples at
       each carry under a positive rate.
     - high
     - Channel k turns by phi - k s. Each recurrence stays one 32-bit add,
       the rising one on a negated slope registered at the frame's load.
     - bench run frac_delay; the model's tone check
   * - F23
     - A commit written before the first marker waited for a tick that only
       the stream brings, and held every later write, so a master that
       commits before it starts the stream hung.
     - high
     - With no frame timing a commit is applied at once and acknowledged,
       and window 0 steps it at its tick.
     - bench run commit_idle
   * - F24
     - In shift, clk_cfg is clk_core and took the two-cycle marker error
       at two edges, so a clear at the second edge lost against the same
       marker.
     - low
     - The marker error stands one cycle when cfg_phase is high in two
       cycles in a row, which happens in shift alone.
     - bench run marker_shift
   * - F25
     - The SDC carried from synthesis kept the hold false path from both
       reset pins, so the flow's repair never timed their hold against
       shift's budget as func_a.sdc intends.
     - medium
     - The clock stage removes that exception before it reads func_a.sdc
       again, and fails unless both reset pins have a timed hold path.
     - clock stage of route-11 and route-12 (both pins timed); hold in
       shift from both pins on route-12 (risks-12)
   * - R9
     - Taking the AO22's input straight from the divider's QN would flip
       clk_cfg's sense, so that clk_cfg rises one clk_core period away from
       where cfg_phase says, which block timing cannot see.
     - high
     - The inverter behind the divider's QN stays, so clk_cfg keeps its
       sense and cfg_phase its meaning.
     - the case does not arise; the bench's cfg_phase checks and AXI4-Lite
       traffic on the RTL (sign-off bench check) and on the final netlist
       (gatesim) of run signoff-9
   * - R12
     - A flatter clk_cfg tree can put clk_cfg ahead of clk_core's
       registers and reverse the skew of the paths between them.
     - medium
     - The offset between the trees is stated, and hold between them is
       closed again at FF and in shift.
     - the project's clock check on route-6 (clk_cfg's median 38.6 ps after
       clk_core's at SS, 14.8 ps at FF); sign-off slack check of run
       signoff-9
   * - R13
     - Moving the divider and AO22 beside the OR saves no wire, since the
       clk_cfg box stays at the north middle.
     - low
     - The divider and AO22 stay in the box, the 60 um is driven once by
       the BUFx12f beside the OR, and no wire saving is claimed.
     - stage-by-stage clk_cfg table in runs/clock_tree.rst (route-5 and
       route-6)
   * - R15
     - The netlist, SPEF and GDS are not committed, so every later
       ``make signoff`` runs the ECO's incremental route again. A route that
       differs from the checked runs, as release 1.0's did, changes the
       SPEF, the figures and the GDS, and no check fails, because the ECO
       leaves the port views nearly as they were.
     - medium
     - The ECO routes only its own nets at a pinned thread count (one, if
       two runs at more threads differ) and leaves every other net as
       routed. The flow writes a checksum list of the ECO's final DEF,
       netlist and SPEF (without the SPEF's date line), which is committed
       beside the ECO's views and compared by the rebuilt check. Two ECO
       runs from one start database and one clean build must agree before
       release.
     - ECO runs eco-1 and eco-2 from route-8's database and the clean
       builds route-9 and route-10 give equal checksums; rebuilt check of
       the ECO configuration (sdu_eco), passed in route-10
   * - R16
     - The plan's go/no-go test timed only the bit-0 path. Each part sends
       bits 3, 2 and 1 and the old bit 0 to a spare group and one net back,
       up to four long nets a part, and the taps load the drivers of bits
       1 to 3, which settle last out of the shifter and range check. A
       group holds only seven NAND2, so four parts of one polarity need two
       groups.
     - medium
     - The change is wired and routed in a copy first. All sixteen result
       D pins are timed at SS in func_a and func_b with the copy's
       parasitics, and slew and capacitance are checked at every tapped
       driver and spare gate. A miss is reported with its figures, and new
       cells beside the registers, with no start cell moved, are then the
       fallback.
     - trial ECO route eco-1: slack at the sixteen result D pins before
       and after, slew and capacitance at each tapped driver and spare
       gate; sign-off slack and electrical checks of sdu_eco
   * - R17
     - A wider rule on the divider's clock net would move every clk_cfg
       edge against clk_core. Earlier edges take hold from the clk_cfg to
       clk_core paths (+10.6 ps worst at FF), later ones add insertion, and
       a metal-only change has no cell to mend either. The sign-off's
       frozen clock_tree key keeps the tree's cells but does not see a
       rerouted clock net.
     - medium
     - No clock net changes in release 1.2, and the ECO route leaves every
       clock net as routed. The divider's 0.3 ps slew margin at TT stays
       listed as open.
     - frozen check of sdu_eco with clock_tree kept; project clock check
       on the ECO database equal to release 1.1's
   * - R18
     - The plan gave the reason for the symmetric range backwards. With
       levels -8 to 7 it is the positive side that clips harder, which
       gives the output a negative mean.
     - low
     - The reason is given the right way round.
     - the specification, section Rotator and requantization
