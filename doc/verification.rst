Verification
============

The unit is verified against a bit-exact reference model in Python
(``model/sdu_model.py``), written from the specification alone.
The generator ``model/gen_cases.py`` runs the model over each test and writes
the stimuli and the expected output, cycle by cycle, to ``tests/cases``.
One self-checking SystemVerilog testbench, ``sdu_tb`` in ``tb/sdu_tb.sv``,
drives the top level ``sdu`` from these files and compares every output in
every cycle where the specification fixes it.
The RTL is not consulted in writing the model, the cases or the bench.

Reference model
---------------

The model follows the sections Windows and the integer delay, FFT arithmetic,
Reorder and real split, Rotator and requantization, Output order and Model
unit of the specification step by step.
The FFT runs as five radix-2\ :sup:`2` pairs and a final radix-2 stage on
integer arrays, with the rounding and saturation of each butterfly, -j
rotation and twiddle as written, and the output is put back in natural order
by the 11-bit reversal.
The model unit holds the shadow and active model, applies a pending commit
or steps {D, F} and phi at each frame tick, clamps D to [2,112, 61,312] and
hands window q its phase, slope F >> 12 and shift.
A window is valid when 4,096 q >= D\ :sub:`q`, counting q from the first
marker after reset.
The word width W is a parameter (``--width``), 8 as the RTL is built.

``model/check_model.py`` runs before any case is written.
It compares the FFT with numpy's FFT and the real split with numpy's real
FFT on random windows (within 5 and 7 LSB), the phasor table with the exact
cosine and sine, and a known saturating case.
It also measures the phase of a tone's channel 1,000 for five delays
D + F / 2\ :sup:`32` and compares it with the ideal tone delayed by as much,
within 2 degrees.
It was seen to fail on four wrong models: the bit reversal left out (FFT
error about 31 LSB), one phasor table entry off by 40 (error 0.079 against
0.02), the real split without its conjugate (error about 44 LSB) and the
rotator's slope added instead of subtracted (tone errors of 44.2, 88.2 and
165.0 degrees).

Testbench
---------

The bench generates clk_a with 444 ps high and 445 ps low, clk_b with 488 ps
high and 489 ps low, and scan_clk at 10 ns, all running from time zero.
It observes clk_core on ``clk_status[3]`` and counts its rising edges.
Cycle 0 is the edge at which the first marker is captured, and the inputs of
cycle n are driven after the falling edge before it.
The bench sends ``samp_frame`` at every multiple of 1,024 cycles, also
during and after a reset.

The AXI4-Lite master works on clk_cfg, which the bench finds through
``cfg_phase``: a falling edge of clk_core with cfg_phase high is followed by
a rising edge of clk_cfg.
At each such falling edge the bench updates its requests, and 50 ps later
compares READY, VALID and the responses with its own expectation.
The write and read channels run independently, each taking its events in
order.

The checks are exact:

* spec_data, spec_valid and spec_frame in every cycle from the release of
  reset, against ``expect.hex`` (idle before cycle 2,618);
* AWREADY and WREADY high together for exactly one cycle, the cycle after an
  edge at which both VALIDs were high, READY was low, no transfer was in
  progress, no response was waiting, no commit was pending and neither reset
  held, and ARREADY likewise;
* BVALID and RVALID in every clk_cfg cycle, BRESP, RRESP and RDATA while
  VALID is high, and the register values against the model;
* cfg_phase alternating in the functional modes, high in shift and low in
  the first functional cycle after shift;
* clk_status[2:0] one-hot on the requested source outside a switch, and
  never two sources on at once;
* the shortest high or low phase of clk_core, at least 444 ps, and each
  switch complete within 7 cycles of the slower clock, its first edge from
  the new source.

A mismatch prints its cycle, and the run ends with ``BENCH FAIL`` after 20
mismatches or at the end.
A watchdog ends the run when clk_core stops for 1 us, when a transfer waits
four frames, or after 5 ms.
Missing or short case files fail the run.

Runs
----

Each run is selected with ``+test=NAME`` and reads ``tests/cases/NAME``.
``+test=A,B`` runs the two cases in turn, with both resets held low for 64
cycles between them, because the sign-off takes at most twelve bench runs.
The findings R1 to R8 are those of the design review.

.. list-table::
   :header-rows: 1
   :widths: 14 52 12 22

   * - Run
     - Coverage
     - Review
     - Figures
   * - workload
     - 18 frames of random samples with a delay rate that crosses integer
       steps and a fringe rate; every output cycle checked.
       Its activity serves for power.
     - R1
     - frame_cycles
   * - clock_switch
     - traffic with all clocks running while switching clk_a to clk_b and
       back four times and entering and leaving shift twice (from clk_a and
       from clk_b), following the select sequence, with request times
       varied over 0 to 410 ps and register reads in every mode
     - R7
     - clk_min_phase_ps, clk_switch_cycles
   * - delay
     - integer delays with D mod 32 = 0, 1 and 31, both ends of the range,
       values clamped from 0 and 65,535, windows that miss validity by one
       sample or just reach it, and jumps between them by commits; every
       window checked
     - R2
     -
   * - rate
     - clk_b from the start; delay rates of both signs crossing integer
       steps, the largest rates (0x7FFFFFFF and -2\ :sup:`31`), commits at
       several points of a frame, a commit 24 cycles before a tick and one
       2 cycles after it, a jump of 7,000 samples, phase wrap, the clamp
       reached by stepping, and the active registers and FRAME_COUNT read
       every frame
     - R3
     -
   * - reset_core
     - rst_n alone in mid-traffic, twice: responses held across the first
       (RREADY and BREADY low), requests presented during it, a read in the
       first clk_cfg cycle after it, the frame timing restarting at the next
       marker and reprogramming; at the second, a read and a write accepted
       at the edge where the reset reaches clk_cfg
     - R8
     -
   * - reset_axi
     - s_axi_aresetn alone while a commit is pending and a response is held;
       the commit is cancelled, the shadow registers return to reset, the
       spectra go on with the active model, and a read and a write are
       presented in the first cycle after it
     - R8
     -
   * - reset_shift
     - s_axi_aresetn and then rst_n pulsed in shift, where both resets
       follow their pins: READY low exactly while a pin is low, a held read
       response and a pending commit dropped at the first edge, the shadow
       registers back to reset values, a read and a write waiting through
       each reset and accepted in its first cycle after, spectra in shift on
       the active model, and after rst_n the frame timing restarting at the
       next marker, with its spectra checked after leaving shift
     - R8
     -
   * - axi
     - reset values of every register, byte strobes, back-to-back transfers,
       a read and a write of one register at the same edge, writes to
       read-only registers, unmapped and misaligned addresses, a commit
       without its byte strobe, a write held behind a commit, address and
       data arriving apart, MARKER_ERROR from extra markers and its
       write-1-to-clear, a dropped marker
     -
     -
   * - saturate
     - windows found with the model that saturate the first two twiddle
       multipliers, the third butterfly stage and the real split, and
       shifts 0, 1, 9, 10, 13, 17 and 31 in the requantizer
     -
     -

R4, R5 and R6 concern the floorplan, the port budgets and the power grid,
and are covered by the placement checks and sign-off, not by the bench.

Symmetric range and release 1.3's fixes
---------------------------------------

The model clips each part to [-7, 7], and the bench fails any cycle in which
``spec_valid`` is high and a 4-bit part of ``spec_data`` is 1000, in every
run.
Four cases cover the symmetric range and the three function fixes of release
1.3 (the specification, sections Rotator and requantization, Model unit and
Sample format and frame timing).

.. list-table::
   :header-rows: 1
   :widths: 14 52 12 22

   * - Run
     - Coverage
     - Review
     - Figures
   * - symmetric
     - twelve frame slots, seven of them valid with sh = 0, 0, 1, 2, 6, 6
       and 0, each next to a slot with valid low whose output must stay
       zero; in every valid frame each part reaches -8 by saturation and
       exactly in range (for sh > 0 also through the rounding tie
       Y + h = -8 x 2\ :sup:`sh`), on both lanes, real and imaginary, so
       that each part carries code 1001 and never 1000
     - R15
     -
   * - frac_delay
     - a quantized tone of 1,000 / 4,096 cycles a sample with sh = 13, and
       windows 1 to 4 committed one frame ahead with D = 3,200, D + 1, D
       with F = 0x80000000 and D with F = 0xF0000000, so that channel 1,000
       turns by -45 degrees for half a sample and D + 15/16 gives the word
       of D + 1
     - F22
     -
   * - commit_idle
     - markers held back until cycle 2,048; the six model registers written
       and committed with no frame timing, then STATUS and all six
       written again at once, the committed model read from the ACTIVE_*
       registers and the new one from the shadow registers, and after the
       stream starts the stepped ACTIVE_* values and windows 1 and 2 on the
       committed model
     - F23
     -
   * - marker_shift
     - shift, markers on the grid, one extra marker in cycle y - 5, and a
       STATUS read and a write of 0x4 whose E + 1 are both edge y; the read
       sees MARKER_ERROR and a read 24 cycles later must not
     - F24
     -

While no frame timing runs, a commit may stay pending for up to 8 cycles,
and the bench does not judge READY in that time.
``make bench-release12`` runs this bench on release 1.2's RTL (commit
77f6e52 with its patch, taken from git): frac_delay, commit_idle and
marker_shift fail there and the control run delay passes.
marker_shift catches release 1.2 only with the marker in exactly cycle
y - 5, so a change of one cycle in the bench's AXI4-Lite timing could hide
the fault while the run still passes.
frac_delay's words differ from release 1.2's in six words only, because
sh = 13 rounds every channel but the tone and two harmonics to zero.

Readings of the specification
-----------------------------

Where the specification leaves a detail open, the model and the bench take
the reading below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Point
     - Reading
   * - AXI4-Lite response timing
     - READY is a register and rises in the cycle after the edge at which
       VALID is seen. BVALID or RVALID rises at the clk_cfg edge after the
       handshake edge, as in the design review's case R8 (AR accepted at
       edge n, RVALID due at n+1), with the data that the interface
       document gives for that edge.
   * - rst_n against a held response
     - A response already presented keeps its payload (OKAY and its data),
       as AXI requires while VALID is high. A transfer accepted at the edge
       where the reset reaches clk_cfg answers SLVERR with zero data.
   * - Reset synchronizers
     - Both resets take hold at the second clk_cfg edge after the port falls
       and end at the second edge after it rises. s_axi_aresetn clears
       BVALID and RVALID by the third edge. In shift both follow their pins,
       so a reset holds exactly in the cycles where its pin is low, and
       s_axi_aresetn clears BVALID and RVALID at the first edge. The spectra
       are not judged in the 8 cycles after rst_n falls.
   * - Commit against the tick
     - Commits and model writes are kept 64 cycles from any tick, except
       the two commits of the rate run that pin the tick. A pending commit
       may still hold writes for 24 cycles after its tick.
   * - New frame timing after rst_n
     - The first marker at least 16 cycles after rst_n rises is the new
       T\ :sub:`0`; the cases place no marker in those 16 cycles.
   * - Unreachable saturation
     - The -j rotation can never saturate, because the last quarter of a
       block holds stage A differences, which are at least -511.

Case files
----------

Every file starts with a comment line saying that it is generated by
``model/gen_cases.py``, and is read with ``$readmemh``.

``samples.hex`` has one line per cycle from cycle 0, two hex digits with the
value of samp_data.

``expect.hex`` has one line per cycle from cycle 2,618 (slot 0), five hex
digits {flag, spec_data}.
Its cycle n holds the outputs of port cycle T\ :sub:`0` + n + 1, because
the bench drives the inputs of cycle n and checks the outputs of cycle n - 1
at the same falling edge, so slot 0 is port cycle T\ :sub:`0` + 2,619.
Flag 1 means spec_valid high with that data and spec_frame high in the
first cycle of the slot (cycle 2,618 + 1,024 s).
Flag 0 means spec_valid, spec_frame and spec_data all low.
Flag F means that the cycle is not judged.

``events.hex`` has one line per event, sorted by cycle, 20 hex digits
{cycle[31:0], kind[7:0], addr[7:0], data[31:0]}.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Kind
     - Event
     - Fields
   * - 00
     - end of run
     - cycle is the run length
   * - 01
     - clock request at start
     - data[0] is clk_sel[0] from time zero
   * - 02
     - rst_n pulse
     - low from the cycle, for data cycles
   * - 03
     - s_axi_aresetn pulse
     - low from the cycle, for data cycles; the master drops its requests,
       or with addr 1 keeps them waiting through the reset
   * - 04
     - extra marker
     - samp_frame high in a cycle off the grid
   * - 05
     - dropped marker
     - samp_frame low in a grid cycle
   * - 06
     - new T\ :sub:`0`
     - first marker taken after rst_n
   * - 07
     - clk_sel change
     - data[0] is the new clk_sel[0], addr the delay after the falling edge
       in 10 ps steps
   * - 08
     - test_mode change
     - data[0] is the new test_mode, addr the delay as above
   * - 09, 0A
     - BREADY, RREADY level
     - data[0], held until the next such event
   * - 0B
     - split address and data
     - the next write raises AWVALID (addr 0) or WVALID (addr 1) first, the
       other data clk_cfg cycles later
   * - 0C
     - transfer at the reset edge
     - the next read and write wait for the clk_cfg cycle before rst_n
       reaches the slave
   * - 4S, 6S
     - write
     - S is WSTRB; 6S expects SLVERR, 4S OKAY
   * - 80, A0
     - read
     - data is the expected RDATA; A0 expects SLVERR, 80 OKAY

Running
-------

The cases are regenerated with ``python3 model/gen_cases.py``, which first
runs the model self-check.
The bench is built and run from the project's root::

    verilator --binary --timing -Wno-fatal --top-module sdu_tb -j 4 \
        rtl/*.sv sim/models/*.v tb/sdu_tb.sv
    obj_dir/Vsdu_tb +test=workload

Not covered by the bench: scan shift with scan_en high, and a marker error
set and cleared at the same clk_cfg edge, which the bench cannot place from
outside.

Mutants
-------

The sign-off mutation check (``signoff run signoff/sdu.toml --only
mutants``) runs every bench run against single-bit mutants of the RTL.
Its draw left the five survivors below.
One of them showed that no run reset the unit in shift, and the run
reset_shift now catches it.
The other four change nothing that the specification lets reach a port,
so no test can catch them, and they stay as survivors.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Mutant
     - Change
     - Outcome
   * - 26, write enable of the fakeregfile_64x64 of the L = 128 shuffle
       (pair 1, lane 1) stuck at 1
     - The macro also writes in the cycle between two real writes, and
       stores the word just written once more at the next address.
     - Not visible. The next cycle writes that address for real, and its
       old word was read two words earlier, because the read address runs
       two words ahead of the write address. After a reset the extra
       writes go to word 0, which the first real write replaces.
   * - 95, ``on`` stuck at 1 in the read enable of the first bank-0
       reorder macro
     - Bank 0 is also read while the read sequence is off, which is only
       between a reset and the first frame's read start.
     - Not visible. A write has priority at the macro's pin registers, so
       no write is lost, and the extra read data reach the real split with
       the on and valid flags low, so the spectra stay idle.
   * - 97, the full-queue guard of the parameter queue's write stuck at 1
     - A push into a full queue would be written and wrap the count to
       zero.
     - Not visible. Window q is pushed about 500 cycles after T\ :sub:`q`
       and popped about 2,611 cycles after it, so a push always finds at
       most two entries (specification, Model unit). No input changes this
       cadence, since an extra marker is ignored and rst_n resets the queue
       with the rest of the datapath.
   * - 98, the test-mode bypass of the s_axi_aresetn synchronizer stuck
       at 0
     - In shift the AXI4-Lite reset no longer follows s_axi_aresetn, so it
       never acts.
     - Caught by reset_shift: RVALID of the held read stays high after the
       first clk_cfg edge of the reset, which the direct reset clears.
   * - 107, ``commit_ack`` stuck at 0 in the commit's apply condition at
       the tick
     - A tick would apply the commit again while the acknowledge of the
       last one is still high.
     - Not visible. The acknowledge rises three cycles after a tick and
       falls once the request has fallen at the next clk_cfg edge, and the
       slave accepts no new commit while one is pending, so the acknowledge
       is always low at the next tick, 1,024 cycles later. A commit applied
       with no frame timing is acknowledged long before the first tick,
       which comes 496 cycles after the first marker.
