Reticulum-SDU specification
===========================

Reticulum-SDU is the station delay and fringe-tracking unit of the correlator.
It takes one station's 2-bit sample stream at four samples per cycle, delays
it by the model's integer delay, channelizes contiguous 4,096-sample frames
with a 2,048-point complex FFT, corrects every channel for fringe phase and
fractional delay, and sends 4-bit complex spectra to the cross-multiply
array, two channels per cycle and one frame every 1,024 cycles.
The chip carries 16 copies, one per station polarization.

The block is one flat level, ``sdu``, with 24 SRAM macros.
Ports and registers are specified in the interface document
(``doc/interface.rst``).
This document fixes the arithmetic exactly, so that the reference model in
``model/`` and the RTL agree bit for bit, and gives the clocking, resets,
memories, floorplan and timing plan.

Data flow
---------

Data moves west to east along the strip.

.. list-table::
   :header-rows: 1

   * - Unit
     - RTL prefix
     - Function
     - Memories
   * - Input and delay buffer
     - ``delay_``
     - registers four samples a cycle, packs eight cycles into a 64-bit
       word, and reads each frame's window as two streams 2,048 samples
       apart
     - 8 x fakeram_256x64
   * - FFT
     - ``fft_``
     - 2,048-point radix-2\ :sup:`2` feedforward FFT, two points a cycle
     - 6 x fakeregfile_128x64, 4 x fakeregfile_64x64, 2 x fakeregfile_32x46
   * - Reorder and real split
     - ``reorder_``
     - ping-pong frame buffer that pairs Z[k] with Z[2048-k], and the
       4,096-point real spectrum
     - 4 x fakeram_256x128
   * - Rotator
     - ``rotator_``
     - one phasor per channel and requantization to 4 bits
     - none
   * - Model unit
     - ``model_``
     - AXI4-Lite slave, shadow and active model, per-frame stepping, and the
       parameter queue to the rotator
     - none
   * - Clocking
     - ``clock_``
     - glitch-free clock mux, divide-by-two for clk_cfg, reset synchronizers
     - none

Every unit is a fixed-latency pipeline that runs every cycle.
Frames follow each other without gaps, and a frame that carries no valid
data travels with its valid flag low.
Nothing in the datapath stalls.

Size
----

The planned size is the synthesized one, 64,311 cells including the 24
macros, which replaces the first estimate of 50,000.
The figure comes from the flat synthesized netlist of run route-12 (RTL at commit
7f11471, release 1.3) with ``FFT_WIDTH`` 8, counted by
``scripts/cell_count.py``.
Registers, clock gates and macros keep their instance names in that netlist,
so their units are exact.
A gate is counted with the unit whose net it drives, or else with the unit
of most of the cells it drives, so the split of the gates between units
can move by about a hundred cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Cells
     - Share
     - Registers and clock gates
     - Macros
   * - Input and delay buffer
     - ``u_delay``
     - 5,268
     - 8.2%
     - 1,266
     - 8
   * - FFT
     - ``u_fft``
     - 40,037
     - 62.3%
     - 4,634
     - 12
   * - Reorder and real split
     - ``u_reorder``
     - 7,841
     - 12.2%
     - 1,141
     - 4
   * - Rotator
     - ``u_rotator``
     - 8,737
     - 13.6%
     - 727
     - 0
   * - Model unit
     - ``u_model``
     - 2,361
     - 3.7%
     - 678
     - 0
   * - Clocking
     - ``u_clock``
     - 67
     - 0.1%
     - 36
     - 0
   * - Top level
     -
     - 0
     - 0.0%
     - 0
     - 0
   * - Total
     -
     - 64,311
     - 100%
     - 8,482
     - 24

Sample format and frame timing
------------------------------

Each clk_core cycle brings four samples on ``samp_data``.
Sample i of the cycle (i = 0 first in time) is ``samp_data[2i+1:2i]``.
A 2-bit code c stands for the value v = 2c - 3, so the codes 0, 1, 2 and 3
mean -3, -1, +1 and +3.

``samp_frame`` marks the cycle that carries the first sample of a
4,096-sample input frame.
The first marker after reset starts the unit's frame timing, and from then on
the unit keeps its own count, one frame every 1,024 cycles.
A port cycle is the clk_core cycle in which a value stands at the pin.
An input is sampled at the edge that ends it, and an output changes at the
edge that begins it.
Call the port cycle of that first marker T\ :sub:`0` and
T\ :sub:`q` = T\ :sub:`0` + 1,024 q the first cycle of input frame q.
Sample 4,096 q + 4 p + i is sample i of cycle T\ :sub:`q` + p.
Samples before T\ :sub:`0` are not written.

Later markers are only checked.
A marker that falls on any cycle other than some T\ :sub:`q` sets
``STATUS.MARKER_ERROR`` at one clk_cfg edge, in every mode, and is otherwise
ignored, so the output cadence never breaks.
A marker in the first cycle after the datapath reset ends is taken (see
Resets).

Windows and the integer delay
-----------------------------

Frame q of the output is the FFT of the window

    x[4,096 q - D\ :sub:`q` + n],  n = 0 ... 4,095

where D\ :sub:`q` is the integer delay that the model unit gives window q.
The delay buffer holds the last 65,536 samples, at word address
(sample index mod 65,536) / 32.
Word w goes to bank w mod 8 at address w / 8.

The reads of window q start 512 cycles after T\ :sub:`q`, once the whole
window has been written.
That fixes the usable range of the integer delay:

.. list-table::
   :header-rows: 1

   * - Limit
     - Value
     - Reason
   * - D\ :sub:`min`
     - 2,112 samples
     - the window's last sample, 4,096 q + 4,095 - D, must be written 16
       cycles before the read starts at input sample 4,096 q + 2,048
   * - D\ :sub:`max`
     - 61,312 samples
     - stream 0 reads sample 4,096 q - D + 2m in read cycle m while the
       writes reach 4,096 q + 2,048 + 4m, so the distance 2,048 + 2m + D
       must stay 128 samples (4 words) under 65,536 for m up to 1,023

The model unit clamps its active integer delay to this range for each window.
A window is valid when all its samples have been written since the first
marker, that is when 4,096 q >= D\ :sub:`q`.
The valid flag travels with the frame and becomes ``spec_valid``.
With the smallest delay, window 1 is the first valid one.

The FFT wants z[m] and z[m+1,024] in cycle m, where
z[m] = x[2m] + j x[2m+1] over the window.
The buffer therefore reads two streams, 2,048 samples apart, each two samples
a cycle.
Each stream keeps a two-word window and one prefetch word, and the two
streams' fetches are staggered, because they always want the same bank at
the same point of their windows (64 words apart, and 64 is a multiple of
eight).
A write that meets a read in the same bank is held in a one-word register and
retried until its bank is free.
A write comes every eight cycles and each stream reads about one word every
16 cycles, so a held write waits at most a few cycles.

A commit that moves the integer delay by more than one sample needs nothing
special.
Every window is read whole at its own delay, so the frame after such a commit
is a complete window at the new delay, sent with the usual cadence and with
``spec_valid`` as the rule above gives it.
Only the continuity between that frame and the one before is lost.

FFT arithmetic
--------------

The FFT word is W bits for each of the real and imaginary parts, with
W = ``FFT_WIDTH``.
The plan put W at 10, and any width from 8 to 12 keeps the throughput; the
design is built with 8, the width that came nearest the first estimate of
50,000 cells at the trial synthesis (63,994 cells against 75,198 at 10).
The arithmetic below is exact, and the reference model follows it step by
step.
Every result named sat\ :sub:`W` is saturated to the signed W-bit range
[-2\ :sup:`W-1`, 2\ :sup:`W-1` - 1], and >> is an arithmetic shift (a floor).

Input.
  z[m] has the real part v(x[2m]) * 2\ :sup:`W-3` and the imaginary part
  v(x[2m+1]) * 2\ :sup:`W-3`, so +3 is 0.375 of full scale.

Butterfly.
  For two points a and b, each part separately:
  add(a, b) = sat\ :sub:`W`\ ((a + b + 1) >> 1) and
  sub(a, b) = sat\ :sub:`W`\ ((a - b + 1) >> 1).

Rotation by -j.
  (re, im) becomes (im, sat\ :sub:`W`\ (-re)).

Twiddle.
  Multiplying by W\ :sub:`M`\ :sup:`e` = exp(-j 2 pi e / M) uses
  C = floor(1,024 cos(2 pi e / M) + 0.5) and
  S = floor(1,024 sin(2 pi e / M) + 0.5), computed in double precision.
  re' = sat\ :sub:`W`\ ((re C + im S + 512) >> 10) and
  im' = sat\ :sub:`W`\ ((im C - re S + 512) >> 10).
  With e = 0 this returns the point unchanged, so the hardware may skip it.

The 2,048 points pass five radix-2\ :sup:`2` pairs of stages and one final
radix-2 stage, eleven butterfly stages in all.
Pair p (p = 0 ... 4) works on blocks of M = 2,048 / 4\ :sup:`p` points, at
offsets that are multiples of M.
Within a block, write a position as (M/2) k1 + (M/4) k2 + n3 with k1 and k2
in {0, 1} and 0 <= n3 < M/4.

1. Stage A: for each n < M/2, points n and n + M/2 become add and sub.
2. The points of the last quarter (k1 = 1, k2 = 1) are rotated by -j.
3. Stage B: in each half, points n and n + M/4 become add and sub.
4. The point at (k1, k2, n3) is multiplied by the twiddle
   W\ :sub:`M`\ :sup:`e` with e = n3 (k1 + 2 k2).

The final stage makes add and sub of points 2i and 2i+1.
Position r then holds Z[bitrev\ :sub:`11`\ (r)], where bitrev\ :sub:`11`
reverses 11 bits.
These are the 11 butterfly stages, the five general twiddle multipliers
after stages 2, 4, 6, 8 and 10, and the -j rotations between them.

The pipeline is feedforward with two lanes.
In cycle m it takes z[m] on lane 0 and z[m+1,024] on lane 1, and it delivers
Z[r] on lane 0 and Z[r+1,024] on lane 1 in cycle m, with r the 10-bit
reverse of m.
Each of the ten shuffles delays one lane by L = 512, 256, ..., 1 cycles.
Shuffles of 32 cycles and longer run in the regfile macros, shorter ones in
registers.

Reorder and real split
----------------------

The reorder buffer gathers the points of two consecutive FFT cycles m and
m + 1 (m even) into one 128-bit word
j = {Z[j], Z[j+512], Z[j+1,024], Z[j+1,536]} with j = bitrev\ :sub:`10`\ (m),
and writes a whole frame into one bank of two macros while the other bank is
read.
Words j < 256 go to the bank's first macro and the rest to its second.
The macros have no write mask, which is why a word is written whole.

Output cycle c (c = 0 ... 1,023) reads words c mod 512 and (-c) mod 512.
They hold Z[c] and Z[2,048-c] (Z[0] and Z[1,024] for c = 0).
Both lie in different macros or are the same word, so each macro serves one
read a cycle.

For a channel k, with A = Z[k] and B = conj(Z[(2,048 - k) mod 2,048]):

* U = A + B and V = A - B, exact, in each part;
* C\ :sub:`k` = floor(1,024 cos(2 pi k / 4,096) + 0.5) and
  S\ :sub:`k` = floor(1,024 sin(2 pi k / 4,096) + 0.5);
* T.re = V.im C\ :sub:`k` - V.re S\ :sub:`k` and
  T.im = -V.re C\ :sub:`k` - V.im S\ :sub:`k`;
* X[k].re = sat\ :sub:`W`\ ((1,024 U.re + T.re + 1,024) >> 11) and
  X[k].im = sat\ :sub:`W`\ ((1,024 U.im + T.im + 1,024) >> 11).

This is X[k] = (A + B) / 2 - j W\ :sub:`4096`\ :sup:`k` (A - B) / 2, the
4,096-point spectrum of the real window.
Bin 2,048 (Nyquist) is dropped, which leaves 2,048 channels.

Rotator and requantization
--------------------------

Each frame carries its own phase phi (32 bits, in units of 2\ :sup:`-32`
turn), slope s (20 bits, same units) and shift sh (5 bits), captured when the
frame's window read starts.
Channel k is rotated by exp(+j 2 pi phi\ :sub:`k`) with
phi\ :sub:`k` = (phi - k s) mod 2\ :sup:`32`.
The rotator keeps two recurrences of one 32-bit add each, one falling by s
for channel c and one rising by s for channel 2,048 - c.

The phasor comes from a quarter-wave table of 256 unsigned 9-bit entries,
t[i] = floor(511 sin(2 pi (i + 0.5) / 1,024) + 0.5).
With P = phi\ :sub:`k`\ [31:22], quadrant Q = P[9:8] and index i = P[7:0]:

.. list-table::
   :header-rows: 1

   * - Q
     - cos
     - sin
   * - 0
     - t[255-i]
     - t[i]
   * - 1
     - -t[i]
     - t[255-i]
   * - 2
     - -t[255-i]
     - -t[i]
   * - 3
     - t[i]
     - -t[255-i]

Y.re = X.re cos - X.im sin and Y.im = X.re sin + X.im cos, exact.
Each part is rounded and shifted to r = (Y + h) >> sh, with
h = 2\ :sup:`sh-1` for sh > 0 and h = 0 for sh = 0, and then saturated to
[-7, 7], so the code 1000 is never sent.
For example, r = -9 and r = -8 both give -7, while r = 9 gives 7.

The cross-multiply array needs each part symmetric about zero.
With the levels -8 to 7, a strong channel would clip at 7 on its positive
side and at -8 on its negative side, so the positive side would clip
harder and the output would get a negative mean.
The product of two stations' streams would then carry that offset as a
false correlation, which is why both sides clip at 7.

Output order
------------

Output cycle c of a frame carries channel c on lane 0 and channel 2,048 - c
on lane 1, except cycle 0, which carries channels 0 and 1,024.

.. list-table::
   :header-rows: 1

   * - Bits of spec_data
     - Contents
   * - [3:0]
     - lane 0, real part
   * - [7:4]
     - lane 0, imaginary part
   * - [11:8]
     - lane 1, real part
   * - [15:12]
     - lane 1, imaginary part

Frame q leaves in cycles T\ :sub:`q` + 2,619 to T\ :sub:`q` + 3,642, with
``spec_frame`` high in the first of them, both only when the window was
valid.
The fixed latency of 2,619 cycles from the first sample of input frame q to
the first spectrum of window q holds in every mode, for every delay.
While ``spec_valid`` is low, ``spec_frame`` is low and ``spec_data`` is zero.
In the sustained workload one frame leaves every 1,024 cycles, which is the
``frame_cycles`` figure of the testbench.

Model unit
----------

The model holds the integer delay D (16 bits), the fractional delay F (32
bits, units of 2\ :sup:`-32` sample), the delay rate R\ :sub:`D` (signed 32
bits, 2\ :sup:`-32` sample a frame), the fringe phase phi (32 bits, turns),
the fringe rate R\ :sub:`phi` (signed 32 bits, turns a frame) and the
requantization shift sh (5 bits).
AXI4-Lite writes go to the shadow copy on clk_cfg.
Writing 1 to ``CONTROL.COMMIT`` requests a commit.

The model unit acts once a frame, at the frame tick 496 cycles after
T\ :sub:`q`, for window q:

1. If a commit is pending, the active model becomes the shadow model and the
   commit is no longer pending.
2. Otherwise {D, F} += R\ :sub:`D` (48 bits, R\ :sub:`D` sign-extended,
   modulo 2\ :sup:`48`) and phi += R\ :sub:`phi` (modulo 2\ :sup:`32`).
3. Window q gets D\ :sub:`q` = D clamped to [2,112, 61,312], and the rotator
   gets phi, s = F >> 12 and sh, through a three-entry queue.

Because \|R\ :sub:`D`\| < 2\ :sup:`31` units, the integer delay moves by at
most one sample per frame while stepping, as the VLBA correlator memo
describes for its operational cycles.
The fraction gives the per-channel slope.
By the shift theorem of the DFT, one more sample of delay turns channel k by
-k / 4,096 turn, so a delay of F / 2\ :sup:`32` sample turns it by
-k F / 2\ :sup:`44` turn, which is -k s.
The applied delay is then D + F / 2\ :sup:`32` samples and stays continuous
through each carry from F into D.
For example, half a sample of F turns channel 1,000 by -43.9 degrees, the
same as half a sample of delay.

A window reaches the rotator about 2,100 cycles after its read starts, so its
phase, slope and shift are captured at its tick and wait in the queue.
Windows q + 1 and q + 2 are pushed before window q is popped, so three entries
are enough.

While a commit is pending, the slave accepts no write, so the committed model
is exactly the one present when the commit was written.
``s_axi_aresetn`` cancels a pending commit.

While no frame timing runs, from reset until the first marker, no window
uses the active model, so a commit is applied at once, within 8 clk_core
cycles of its write, and no longer holds later writes.
Which side of the first marker a commit falls on is given once, in the
interface document, Requests that meet.
The tick of window 0 then steps the committed model like any tick without a
pending commit, so window 0 gets D\ :sub:`0` from {D, F} + R\ :sub:`D` and
phi + R\ :sub:`phi`, as it does from the reset model.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Use
   * - clk_a
     - port, chip PLL A
     - 888.889 ps
     - 4.5 GS/s mode
   * - clk_b
     - port, chip PLL B, asynchronous to clk_a
     - 976.5625 ps
     - 4.096 GS/s mode
   * - scan_clk
     - port, test controller
     - 10 ns
     - scan shift
   * - clk_core
     - glitch-free mux of the three
     - as selected
     - datapath, macros, active model
   * - clk_cfg
     - clk_core divided by two, bypassed in test mode
     - 1.778 ns, 1.953 ns, 10 ns in shift
     - AXI4-Lite and shadow model

The three modes are ``func_a``, ``func_b`` and ``shift``.
In each mode's SDC, case analysis on the enables of the two closed clock
gates leaves one source through the mux; ``clk_sel[0]`` is held in func_a and
func_b, and ``test_mode`` in shift.

Clock mux
~~~~~~~~~

Each source has a kit clock gate (ICG) and the three gated clocks are ORed
into clk_core.
In each source's own domain, two-stage synchronizers bring in the request
(``clk_sel`` and ``test_mode``) and the other two sources' on flags.
The gate's enable is high when its source is requested and both other on
flags are low.
A source's on flag is its enable registered on the falling edge of that
source.
That register holds the state of the ICG's latch during the high phase, so the
flag falls exactly when the last gated pulse ends.
Leaving scan_clk therefore gives no short low phase: clk_a cannot start until
its synchronizer has seen scan_clk's flag low, after the last scan pulse.

A switch from clk_a to clk_b takes at most 2.5 cycles of clk_a (request
synchronizer, then the falling-edge flag) and 3 cycles of clk_b (flag
synchronizer, latch, first edge), 5.2 ns or 5.3 cycles of clk_b, within the
specification's 7.
Every high and low phase of clk_core is at least the shorter half period of
the two sources involved, because a source only starts at least two of its
own cycles after the other's last pulse has ended.

The divider is a register on clk_core, and clk_cfg is the output of an AO22
that selects clk_core when the divider is bypassed.
The bypass is the scan source's on flag itself.
It rises half a scan_clk cycle before the first scan pulse and falls when the
last one ends, while the other gates are still closed.
While the bypass is on, the divider register is held at 0, so removing the
bypass never makes clk_cfg rise.
The first functional clk_core edge then takes the divider to 1, and clk_cfg
rises with it.

``cfg_phase`` is a clk_core register, high in the clk_core cycle that ends on
a rising edge of clk_cfg.
In shift, where clk_cfg equals clk_core, it is always high.
``cfg_phase`` is free in the clk_core cycle that spans a switch into shift.

Select sequence
~~~~~~~~~~~~~~~

The chip clock controller drives ``clk_sel`` and ``test_mode`` and reads
``clk_status``.

1. Change one request input at a time, and only while ``clk_status[2:0]``
   shows the source of the current request alone.
2. After the change, wait until ``clk_status[2:0]`` shows the new source
   alone.
   The old flag falls first, then the new one rises, within 7 cycles of the
   slower clock.
3. Enter shift by raising ``test_mode`` with scan_clk running, and leave it
   by lowering ``test_mode``, each as one step of this sequence.

The synchronizers in the three domains may see two inputs that change
together in different orders, and two sources could then both start.
For this reason the controller must not change ``clk_sel`` and ``test_mode``
together, nor make a new request before the last one has completed.

Clock tree
~~~~~~~~~~

clk_core has one tree for its registers and macros.
The tree builder makes an H-tree from the OR of the mux on the placed
design, and the flow then adjusts its root, its macro branches and its
gated branches.

The three source clocks enter on the north edge between 240 and 264 um, and
each runs from its pin to its clock gate without a buffer.
The tree builder places the OR at the centre of the clk_core sinks, and the
flow moves the three gates beside it, 3 um to its west.
In the floorplan trial (run fp3-east) the OR stood at (222.5, 44.8) um
from the die's south-west corner.
clk_a and clk_b come from neighbouring pins over the same wire to gates
that stand side by side, so the two functional modes share one tree and
differ only ahead of the OR.

Every buffer on the OR's output net stands beside the OR.
These are the root buffer of the register tree, the root buffers of the
gated trees, the divider's clock buffer, the first bypass buffer and the
port buffer of ``clk_status[3]``.
In the trial the OR's net still ran 80 um to the gated trees' delay
buffers and 60 um to the divider, and took 55 ps to reach the first root
buffer.
Where the tree builder puts two root buffers in series at one spot, the
first is removed, since the pair cost 27 ps there.

Below the root, the H-tree has BUFx12 branch buffers at most 80 um apart
and leaf clusters of up to 20 sinks within 40 um.
It is sized for wires on M5 and above, with M5's 19 ohm/um rather than the
platform's clock-wire estimate of 51 ohm/um.
A branch point can fall on a macro, and legalization then moves its buffer
to the macro's far side, away from its loads.
Each branch buffer whose loads' centre lies more than 5 um away is
therefore moved there, lowest level first, before the tree is legalized
and timed.

The 24 macro clock pins leave clk_core before the tree is built, because
the tree builder would give them a tree of their own that clocked them
150 ps ahead of the registers.
After the tree each macro gets a buffer beside its clock pins, a BUFx12 for
a regfile's two clock pins and a BUFx8 for an SRAM's one.
It is driven by the net above the nearest leaf buffer.

Two steps then match the branches to the median clock arrival, measured
with the constraints' derates on the placement parasitics.
The gated trees are matched to the median of the largest subtree of the
root net, and the macro buffers to the median of all clk_core registers.

.. list-table::
   :header-rows: 1

   * - Branch
     - More than 12 ps early
     - More than 12 ps late
   * - gated tree of 20 or more registers on the root net
     - BUFx8 delay buffers at its root, one at a time, at most six
     - left as it is
   * - macro clock buffer
     - BUFx2 delay buffers at its input, one at a time, at most six
     - moved up one level of the tree, once

The divider register takes clk_core from the root net through a BUFx12f
beside the OR, so that clk_cfg's tree starts about as early as clk_core's.
Behind a BUFx4 its clock pin saw 71.1 ps of slew at TT over the 60 um to the
divider (run signoff-3), against the 60 ps limit, and behind the BUFx12f
53.9 ps (run signoff-5).
With the divider on a leaf net, clk_cfg came a whole insertion late (430 ps
at FF) and its registers missed hold against clk_core by 176 ps (run
cts-4).
The divider stands beside the clk_cfg registers and their box at the
north middle (see Floorplan), about 60 um from the OR.
The AO22's bypass input takes the root net through two BUFx2, one beside
the OR and one at the AO22.
They stand in for the divider's clock-to-output, so that shift sees about
the same clk_cfg arrival as the functional modes.
clk_cfg's own tree serves the 247 registers and 22 clock gates in that box.
The tree builder gave it six levels, 167 ps after the AO22 at SS on
route-5, so the flow builds it again in two.
A BUFx16f at the centre of the loads, driven by the AO22, drives every clock
gate of the model unit and one leaf buffer for each 16 or fewer ungated
registers.
Each gate is sized to an ICGx4 and drives its registers directly, or,
where it has more than 16, leaf buffers of up to 16 each (the write data
and read data gates).
That took 120 ps after the AO22 on route-6.
The inverter behind the divider's QN stays, so that clk_cfg keeps its
sense and ``cfg_phase`` its meaning.

In shift, scan_clk comes from the test controller with a slow edge (about
240 ps at the pin at SS in the shift constraints), and a BUFx12f beside
the scan_clk pin restores it ahead of the mux.

After the tree each scan chain is reordered so that flops under one leaf
buffer follow each other.
A hop between leaves has almost no delay against the skew between them,
and such hops took 3,138 of release 1.0's 7,733 hold buffers.
The reorder keeps each chain's flops, its ends and its runs of clk_core and
clk_cfg flops, and it took the hops between leaves from 3,332 to 539.

The nets from the root to the leaf buffers of clk_core's tree carry a rule
of three times the width and twice the spacing on M6 and M7, where they are
routed, and the default width and spacing on M4 and M5.
The kit's deck forbids a width that is an even multiple of the minimum
across a layer's preferred direction, which the trunk's short jogs broke at
twice the width (run signoff-3), and allows only rectangles at the buffers'
M4 and M5 pins, which a wide rule there broke (run route-3).
The leaf nets, the gated trees and clk_cfg's tree route with the signals,
because with the rule the router did not converge at the clk_cfg
registers.
Once the tree is built, the flow reads the constraints again, so that the
port budgets count from the registers' mean arrival on the real tree.

The caps are 350 ps of insertion on clk_core, 420 ps on clk_cfg and 80 ps
of skew, at both corners in both functional modes.
At SS, the path from the clk_a port through its gate to the OR's output
took 91.8 ps in the trial, which leaves about 258 ps of clk_core's cap for
the tree.
The longest branch runs from the OR to the clock pins of the east walls near
the north edge, about 280 um east and 40 um north, through the root buffer,
three H-tree levels and a leaf buffer.
Each of these five stages may therefore take about 52 ps with its wire.
In the trial the H-tree levels took 80 to 90 ps each on the platform's
clock-wire estimate, which is pessimistic for a trunk on M6 and M7 under
the double-width rule, so the extracted figures of the final database
decide.
clk_cfg's 420 ps must hold the same 91.8 ps, the divider's clock buffer
and its 60 um of wire, the divider's clock-to-output, the inverter, the AO22
and the local tree.
On route-6 the AO22's output was reached at 268.2 ps, which leaves about
150 ps for the local tree, and the two-level tree took 120 ps of it.
The skew cap rests on the matching steps.
On the trial placement with the root changes (run fp3-east2) the gated
trees' median came within 8.4 ps of the registers' median and every macro
clock pin within 21 ps.

.. list-table::
   :header-rows: 1

   * - Figure at SS, placement estimate
     - Cap
     - Trial fp3-east
   * - clk_core insertion
     - 350 ps
     - 492.1 ps
   * - clk_core skew
     - 80 ps
     - 116.4 ps
   * - clk_cfg insertion
     - 420 ps
     - 454.6 ps
   * - median arrival at the registers, with the derates
     -
     - 398.5 ps, 368.2 ps with the root changes (fp3-east2)

The integration notes give the insertion and skew measured on the final
database with its extracted parasitics.

Resets
------

``rst_n`` resets the whole unit, and ``s_axi_aresetn`` resets the AXI4-Lite
slave alone.
Both are asynchronous at the ports.
In the functional modes, each is brought into every domain that it resets
by two plain registers, so that assertion and release both happen at a clock
edge and no state register sees a reset that arrives between edges.
The clocks keep running through a reset, and the datapath uses synchronous
resets (the kit's scan flops have no reset pin).
A reset pulse must last at least eight cycles of clk_cfg (16 ns at
func_b) with a functional clock running.
In test mode the synchronized resets follow ``rst_n`` and ``s_axi_aresetn``
directly.
The clock mux has no reset, because it has to keep running through every
reset.
All three clocks must run from power-up while the unit is powered, because
the scan source's on flag is registered on scan_clk's falling edge and can
power up high: until scan_clk has run, clk_core may not start.
Once all three clocks run, ``clk_status[2:0]`` shows the requested source
alone within three cycles of each source and one switch.
The divider has no reset either, so clk_cfg takes either phase at power-up
and ``cfg_phase`` reports it.
In a four-state simulation the divider stays unknown until the scan source
has been selected once, which clears it; hardware has no such state, so the
project's four-state check starts in shift for a few scan_clk cycles.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_n`` alone
     - Datapath, active model, parameter queue, shadow model and commit flag
       are reset, and the frame timing waits for a new first marker.
       The AXI4-Lite handshake state is kept.
       The slave raises no READY while the reset lasts. A READY loaded at
       the edge where the reset reaches clk_cfg still completes its
       handshake, and every transfer accepted then completes with SLVERR.
       ``spec_valid``, ``spec_frame`` and ``spec_data`` are zero from the
       third clk_core edge after ``rst_n`` falls.
   * - ``s_axi_aresetn`` alone
     - The slave's handshake state, the shadow model and the commit flag are
       reset, which cancels a pending commit.
       The datapath keeps running on its active model.
   * - First cycles after ``rst_n`` ends
     - The datapath reset ends at the second rising edge of clk_core after
       ``rst_n`` rises.
       A marker in the first cycle after that edge is taken.
       The clk_cfg copy of the reset ends at the second clk_cfg edge after
       ``rst_n`` rises.
       A request presented earlier waits with its READY low, sees READY rise
       at the third edge and is accepted at the fourth.
   * - First cycles after ``s_axi_aresetn`` ends
     - The slave's READY outputs stay low for two clk_cfg edges and rise at
       the third, and a waiting request is accepted at the fourth.

Test
----

The design has full scan with four chains of at most 3,000 flops, stitched by
location along the strip.
The flops of the clock mux, the divider and the reset synchronizers stay out
of the chains.
Clock gates (the kit's ICG behind the ``clock_gate`` wrapper) gate the
registers that load once a frame or on a write, with their test enable on
``scan_en``.
The scan ports stand in the RTL, with ``scan_out`` tied low until stitching.

Memories
--------

All 24 macros are the kit's fakeram and fakeregfile views, used as they lie,
each behind an ``sram_`` wrapper.
The regfiles' read and write clocks are both tied to clk_core.
The kit's regfile models have the wrong ports, so the project has its own
simulation models in ``sim/models``.
Every macro output is registered before any logic uses it, because the
macros' clock-to-output (227 ps typical) leaves no room for a butterfly in
the same cycle.
Timing of these macros rests on a typical-only view derated by 10%, so every
timing figure that involves them is an estimate.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Words x bits used
   * - delay buffer banks
     - fakeram_256x64
     - 8
     - 256 x 64, 32 samples a word
   * - shuffle L = 512, two a lane
     - fakeregfile_128x64
     - 4
     - two points a word (4W bits)
   * - shuffle L = 256
     - fakeregfile_128x64
     - 2
     - two points a word
   * - shuffle L = 128
     - fakeregfile_64x64
     - 2
     - two points a word
   * - shuffle L = 64
     - fakeregfile_64x64
     - 2
     - one point a word (2W bits)
   * - shuffle L = 32
     - fakeregfile_32x46
     - 2
     - one point a word
   * - reorder banks
     - fakeram_256x128
     - 4
     - four points a word (8W bits)

Floorplan
---------

The unit is a strip of 6:1 in the chip's column, between the unpacker to
the north and the cross-multiply array to the south.
Samples enter at the north-west and spectra leave at the south-east.
Between them the delay banks, the FFT's shuffle macros and the reorder
macros stand along the strip in pipeline order.
Positions below are in um from the core's west edge unless they belong to a
pin, which is placed in um along the die's edge from its west or south end.
The core starts 2.16 um inside the die on every side.

Outline
~~~~~~~

The core is sized so that the standard cells and the macros fill 52% of it
on the placed design, before the clock tree.
Synthesis at ``FFT_WIDTH`` 8 gave 8,970 um\ :sup:`2` of cells with the scan
flops and taps, and the 24 macros take 14,062 um\ :sup:`2`.
Their 23,032 um\ :sup:`2` at 52% ask for a core of 44,292 um\ :sup:`2`.
At 6:1 that core is 85.9 um tall, which is rounded to 318 rows of 0.27 um,
or 85.86 um, and the width follows as 515.862 um.
With the 2.16 um margin the die is 520.182 x 90.18 um (46,910
um\ :sup:`2`), the outline fixed at RTL freeze.
The placed design of run place-3 filled 51.8% of this core, with 8,889
um\ :sup:`2` of cells.
The placement check holds the utilization between 50% and 56%, since RTL
changes and repair buffering still move the cell area by a few percent.

Macros
~~~~~~

Every macro stands upright, with its pins on its west edge (R0) or its
east edge (MY), so that the pins lie on the M4 tracks at the master's own
spacing.
Turned by 90 degrees, the fakeram_256x128 and fakeregfile_128x64 leave the
router no pin access (design review F1), and the fakeregfile_64x64 and
fakeregfile_32x46 put their M4 pins 96 nm apart, which the router could not
finish (F4).
The FFT's macros of lane 0 stand against the north edge and those of lane 1
against the south edge, at the same x.

.. list-table::
   :header-rows: 1

   * - Macros
     - Master
     - Size (um)
     - Edge
     - x (um)
     - Orientation
     - Pins face
   * - delay banks 0, 2, 4, 6
     - fakeram_256x64
     - 16.72 x 42
     - south
     - 0, 44.96, 89.92, 134.88
     - MY
     - east
   * - delay banks 1, 3, 5, 7
     - fakeram_256x64
     - 16.72 x 42
     - south
     - 23.74, 68.70, 113.66, 158.62
     - R0
     - west
   * - shuffle L = 512, first bank, each lane
     - fakeregfile_128x64
     - 8.36 x 33.6
     - north and south
     - 180.00
     - R0
     - west
   * - shuffle L = 512, second bank, each lane
     - fakeregfile_128x64
     - 8.36 x 33.6
     - north and south
     - 188.46
     - MY
     - east
   * - shuffle L = 256, each lane
     - fakeregfile_128x64
     - 8.36 x 33.6
     - north and south
     - 208.82
     - MY
     - east
   * - shuffle L = 128, each lane
     - fakeregfile_64x64
     - 8.36 x 28
     - north and south
     - 227.00
     - MY
     - east
   * - shuffle L = 64, each lane
     - fakeregfile_64x64
     - 8.36 x 28
     - north and south
     - 245.20
     - MY
     - east
   * - shuffle L = 32, each lane
     - fakeregfile_32x46
     - 6.08 x 16.8
     - north and south
     - 263.40
     - MY
     - east
   * - reorder ports 0, 1, 2, 3
     - fakeram_256x128
     - 16.72 x 84
     - south, spanning the core
     - 427.98, 451.70, 475.42, 499.14
     - R0
     - west

Each macro is then moved by less than one track pitch towards the middle
of the core, so that its pins' centres lie on the M4 and M5 tracks.

The delay banks stand in mirrored pairs whose pin edges face a shared
channel.
Together they take 175.34 um of the south edge and 42 of the 85.86 um of
height, which leaves the delay unit's logic 43.86 um above them.

The FFT's shuffles stand in pipeline order.
The first bank of L = 512 faces west into the open rows.
Its second bank stands back to back with it, and the later shuffles face
east, each into a channel in front of the next macro's back.
Between the 128x64 regfiles of the two lanes 18.66 um of rows remain,
14.66 um of them outside the halos, for the butterflies and twiddle
multipliers of the first stages.

The four fakeram_256x128 stand as walls at the east end, 427.98 to 515.86
um, all facing west and 7 um apart.
The FFT's writes, the reads to the real split and the clock then all reach
them from the west, and no register lies east of them.
With the walls back to back in the middle of the strip, as in the second
floorplan, 963 FFT flops followed the pins on the walls' east faces and lay
among the rotator (run place-3).
In the trial of that plan (run fp3-middle) the repair after global route
could not legalize a buffer on the walls.
A wall's 84 um leaves 1.86 um of the core's 85.86 um, less than the 2 um
halo, so no row passes a wall.
Signals cross the walls on M5 to M7, since the macros obstruct M1 to M4.
The wires of walls 1 to 3 cross the walls before them to reach their own
channels, and the spectra run about 42 to 82 um from the rows west of the
first wall to their pins on the south edge below walls 1 to 3.

Every macro has a hard placement blockage of 2 um around it, which keeps
cells off its pin edge.
Rows shorter than 14 um between macros are dropped, so each channel between
two macros carries wires only.

.. list-table::
   :header-rows: 1

   * - Channel
     - Width (um)
     - Pin edges facing it
   * - inside a pair of delay banks
     - 7.02
     - two, 139 signal pins each
   * - between pairs of delay banks
     - 4.50
     - none
   * - between delay bank 7 and lane 1's first L = 512 bank
     - 4.66
     - one, 210 signal pins
   * - between the two banks of L = 512
     - 0.10
     - none
   * - east of the second bank of L = 512
     - 12.00
     - one, 210 signal pins
   * - east of the shuffles L = 256, 128 and 64
     - 9.82 to 9.84
     - one each, 208 or 210 signal pins
   * - between two reorder walls
     - 7.00
     - one, 267 signal pins

Pins
~~~~

Each pin group is spread evenly over its stretch of the edge, in the order
of the port names with bus bits in index order.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Edge
     - Stretch (um)
     - Layer
   * - ``samp_data``, ``samp_frame``
     - 9
     - north
     - 10 to 45
     - M5
   * - ``clk_a``, ``clk_b``, ``scan_clk``, ``clk_sel``, ``clk_status``,
       ``test_mode``
     - 10
     - north
     - 240 to 264
     - M5
   * - ``spec_data``, ``spec_valid``, ``spec_frame``
     - 18
     - south
     - 470 to 510
     - M5
   * - ``s_axi_*``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``,
       ``cfg_phase``
     - 110
     - west
     - 48 to 87
     - M4

The sample pins sit above the delay unit's input registers.
The clock pins take the column's clock spine near the middle of the north
edge and lie above lane 0's shuffle L = 64 and the channels on either side
of it.
``test_mode`` is with the clock pins, since it selects the mux's source.
From the west edge its held net broke the slew limit at the mux's
synchronizers.
The west group starts at 48 um, above the delay banks, and its 110 pins
stand about 0.35 um apart.

Placement
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - x (um)
     - North edge
     - Middle band
     - South edge
   * - 0 to 175
     - input registers, delay unit
     - delay write packing, read windows
     - eight delay banks
   * - 180 to 270
     - lane 0 shuffle macros
     - FFT stages in pipeline order
     - lane 1 shuffle macros
   * - 270 to 426
     - clk_cfg registers at 276 to 297, clocking unit
     - FFT's last stages, real split, rotator, reorder port registers
     - FFT's last stages, real split, rotator
   * - 428 to 516
     - four reorder walls
     - four reorder walls
     - four reorder walls

The table follows the placed design of run fp3-east.
There the reorder port registers lined up against the first wall, and the
FFT's register shuffles stayed west of it.

The AXI4-Lite slave and the register map run on clk_cfg.
Their flops and clock gates are set out in a box 21 um wide and 12 um deep
against the north edge at 276 to 297 um, beside the clocking unit, at half
density.
They are held there through global placement and released before
legalization, so that clk_cfg's tree stays short (design review F2).
Every AXI4-Lite output is a register output and every input is registered,
so the ports on the west edge reach the box over paths of one clk_cfg
cycle.

Spare cells stand in 21 groups every 20 um along the middle band, from 10
to 410 um, and the integration notes list them.
The walls leave no room for a group east of 426 um.

The placement check of the flow holds the placed design to these slots,
orientations, halos and pin groups, and to its supply pins on M9.

Power
-----

Signals use M1 to M7, and M8 and M9 carry only the supply mesh.
The block's supply pins are its M9 straps, 48 for VDD and 48 for VSS.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Offset (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     -
     - 0.54
     - 0
   * - M5
     - straps to the rails
     - 0.12
     - 0.072
     - 5.4
     - 2.7
   * - M6
     - straps to the rails
     - 0.288
     - 0.096
     - 5.4
     - 2.7
   * - M7
     - straps
     - 0.288
     - 0.288
     - 10.8
     - 5.4
   * - M8
     - mesh
     - 1.6
     - 1.0
     - 5.4
     - 1.3
   * - M9
     - mesh and supply pins
     - 1.6
     - 1.6
     - 10.8
     - 4.0
   * - M5 over each macro
     - macro grid
     - 0.12
     - 0.072
     - 2.16
     - 0.4

Pitches count one VDD and VSS pair, VDD first, and offsets count from the
core's lower-left corner or the macro's.
Most of the drop is along the 18 nm M1 and M2 rails, so the M5 and M6
straps that feed them stand 5.4 um apart.
At 10.8 um, 20,029 of 75,309 instances dropped more than 2.4% in the first
estimate (run ir-2).
M8 and M9 stand four times as dense as first planned.
At a 21.6 um M8 pitch the last VDD strap stood 19 um below the north edge,
and the north 32x46 dropped 8.0% with the macros' specified power (run
ir-3).
At 10.8 um (M8) and 21.6 um (M9) the sign-off still read 4.59% at the
32x46 (run signoff-3), and the estimate showed most of the drop on the way
down from M9, so M8 pairs now stand every 5.4 um and M9 pairs every
10.8 um (run pdn-5).
The sign-off then read 2.38% (run signoff-5, an estimate with the macros'
specified power).
Neither layer carries signals, so their density costs no routing track.
The deck wants 1 um between M8 edges longer than 1 um, hence the 1 um
spacing of the M8 pairs.
The core's 515.86 um hold 48 M9 pairs.

Every macro stands upright, with its M4 supply stripes running east to
west, so M5 pairs every 2.16 um cross all of them, three pairs even over the
6.08 um of the 32x46.
The macro grid joins M4 to M5 and M5 to M6.
The core grid stops 1 um from each macro grid.
At 2 um the M5 straps ended above the first row beside a macro, whose VDD
rail then had no via to M5, and the worst drop was 16.3% against 6.7% at
1 um (runs ir-1 and ir-2).
In the second floorplan the turned 32x46 had only M6 pairs over its 6.08 um
and dropped 13.8% on VSS (run signoff-1).
Upright, it now gets the M5 macro grid like every other macro.
The V6 arrays are cut at a 78 nm pitch, because the kit's deck wants 45 nm
between V6 cuts and the grid generator packs them at 34 nm.
The V8 arrays are cut at 114 nm, without which the GDS check of the via
arrays fails.

The static drop must stay within 2.5% on each rail, with 3 mW for each
fakeram_256x128 and fakeregfile_128x64 (30 mW for the ten) and 2 mW for
each other macro (28 mW for the fourteen).
The whole budget belongs to this level, since the design is flat.

Timing plan
-----------

At the slow corner (SS, 0.63 V, 100 C, 5% OCV) a clk_a cycle of 888.9 ps
leaves about 720 ps of logic after 25 ps of uncertainty, the derates, setup
and clock-to-output.
Multipliers take at least two stages, macro outputs are registered, and no
combinational path crosses more than about 100 um.
The port budgets count from the mean clock arrival at the registers, in both
functional modes alike.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget outside the block
   * - samp_data, samp_frame
     - clk_core
     - input 360 ps
   * - spec_data, spec_valid, spec_frame, cfg_phase
     - clk_core
     - output 440 ps
   * - s_axi_*
     - clk_cfg
     - 800 ps each way
   * - every port in shift
     - scan_clk
     - 3.0 ns each way
   * - clk_sel, test_mode, rst_n, s_axi_aresetn, clk_status
     - none (synchronized inside)
     - bounded by set_max_delay

Inputs are driven by a BUFx2 and clocks by a BUFx8, and every output drives
5 fF.
In shift the test controller's driver stands behind the chip's test
routing, taken as 150 fF at scan_clk and 40 fF at scan_en and each
scan_in, which gives edges of about 240 ps at the pins at SS.

The clock tree runs from a trunk at the north middle to both ends.
Insertion may not exceed 350 ps on clk_core and 420 ps on clk_cfg, and skew
must stay within 80 ps, in both functional modes at both corners.
