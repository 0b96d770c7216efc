Release 1.3: the new layout
===========================

Release 1.3 changes the RTL in three places and the flow in one, so it is
laid out again from synthesis rather than patched into release 1.2's
database: channel k turns by phi - k s, a commit written with no frame
timing applies at once, one wrong marker sets MARKER_ERROR at one clk_cfg
edge in shift, and the clock stage times the reset pins' hold.
The saturation to [-7, 7] moves into the RTL with them, so the spare-gate
ECO of release 1.2 is no longer built.

First layout (route-11)
-----------------------

``make signoff NUM_CORES=12`` ran in one go from a clean clone of commit
7f11471 with build/ empty and ended after 72 minutes.
Synthesis gave 64,287 cells, 325 more than release 1.1's 63,962.

The clock stage now removes the hold exception on the reset pins that the
SDC carried from synthesis, and its check found both pins timed, short of
shift's budget before the repair:

.. code-block:: text

   [INFO FLW-0946] Clock: hold from rst_n timed, slack -58.9 ps.
   [INFO FLW-0946] Clock: hold from s_axi_aresetn timed, slack -42.9 ps.
   [INFO RSZ-0032] Inserted 5269 hold buffers.

Global routing had no overflow (549,810 um), the ECO ahead of detailed
routing added 163 cells, and detailed routing ended with no marker
(440,629 um, 688,197 vias).
Setup came to +14.4 ps (func_a, SS) and hold to +8.8 ps (FF), with
+31.7 ps of hold in shift at SS.

The sign-off failed on two checks:

.. code-block:: text

   FAIL  rebuilt      2 of 14 items passed, 0 s
   FAIL  electrical   16 of 19 items passed, 132 s
           fail slew/func_a/FF: 17 pins over; worst _105666_/A1 0.3302 ns (at most 0.32), _105665_/B 0.3301 ns (at most 0.32)
   SIGNOFF FAIL sdu (not signed off): 28 passed; failed: electrical, rebuilt; not applicable: frozen, antenna, levels, faults

rebuilt failed as it must, since views/ still held release 1.1's views.
The 17 pins sit on one net, an 82-sink net behind a BUFx10 (its driver a
NOR2 of 16 loads), at 330 ps at FF and 318 ps at SS.
The flow repairs slew on the global-route estimate at SS with a 20%
margin, and that estimate had read the net well under 256 ps.
A probe of every net with 24 or more sinks at FF on the final SPEF found
five above 250 ps, and four of them had more than 64 sinks:

.. code-block:: text

   NET net6527 fanout 82 slew 330.171112
   NET net6767 fanout 47 slew 294.825195
   NET net8536 fanout 80 slew 275.318756
   NET net7682 fanout 86 slew 270.442993
   NET net7693 fanout 74 slew 269.547852

Every project check passed on this database: the four-state check, the
SLVT share, the clock check, the scan trace, the scan shift simulation,
the scan checks on faulty copies and the views test (15 of 15).

The fix (commit 5acbd55) holds every net to 64 sinks in the ECO ahead of
detailed routing, as that stage already buffers every net longer than
120 um whatever the estimate says.
scan_en's leaf nets of 48 sinks, which the clock stage builds, stay as
they are, and so does net6767.

Resumed layout (route-11b)
--------------------------

route-11's database was resumed at global route with the fix, and the ECO
ahead of detailed routing found the nets over 64 sinks:

.. code-block:: text

   [INFO RSZ-0035] Found 18 fanout violations.
   [INFO FLW-0960] ECO: 217 cells added ahead of detailed routing.

The machine was replaced while detailed routing ran, and the run left no
result; the next layout started again from an empty build/.

Release layout (route-12)
-------------------------

``make signoff NUM_CORES=12`` ran in one go from a clean clone of commit
5acbd55 with build/ empty and ended after 85 minutes.
Every stage up to global route repeated route-11 to the count (the same
FLW-0946 slacks, 5,269 hold buffers at the clock stage, 384 at global
route, 549,810 um of global route with no overflow), and the ECO ahead of
detailed routing added the same 217 cells as route-11b.
Detailed routing ended with no marker (441,090 um, 690,238 vias).

The sign-off failed on rebuilt alone, since 5acbd55 still held release
1.1's views, and passed electrical:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 168 s
   PASS  slack        54 of 54 items passed, 173 s
   SIGNOFF FAIL sdu (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

The worst slew is 300.1 ps at SS against 320, on a data net, and the
clock slew at register pins 54.2 ps at TT against 60.
Every project check passed, and the bench on release 1.2's RTL failed
where it must:

.. code-block:: text

   frac_delay    fail    (wanted fail)  MISMATCH cycle 6546: spectrum valid 1 frame 0 data ff00, expected 1 0 1f00
   commit_idle   fail    (wanted fail)  MISMATCH cycle 161: AWREADY is 0, expected 1
   marker_shift  fail    (wanted fail)  MISMATCH cycle 2874: read of 08 gave 00000006 resp 0, expected 00000002 resp 0
   delay         pass    (wanted pass)  BENCH PASS

Its views were committed (94c9bb4), and ``signoff run signoff/sdu.toml
--record -j 12`` on route-12 from a clean checkout of that commit gave
SIGNOFF PASS with 29 checks, lock and rebuilt (14 of 14) among them (run
signoff-17), and wrote runs/signoff.csv.

Repeat (route-13)
-----------------

``make signoff NUM_CORES=12`` ran in one go from a clean clone of commit
4b37b30, which adds signoff-17's record, with build/ empty, and exited 0
after 77 minutes:

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sdu: 30 passed; not applicable: frozen, antenna, levels, faults

Its final DEF and netlist have the same checksums as route-12's
(a007b3e0 and ec9480b1 by md5sum), and its SPEF differs only in the
``*DATE`` line.
The project's clock check printed the same table as on route-12, and every
project check passed, with the bench on release 1.2's RTL failing where it
must.

Release run (signoff-18)
------------------------

``signoff run signoff/sdu.toml --release -j 12``, run once on route-13's
database from a clean checkout of cac530d, gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      14 of 14 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sdu: 30 passed; not applicable: frozen, antenna, levels, faults
