Continuous integration runs
===========================

CI runs ``.ci/run`` on a clean clone with an empty HOME, which calls
``make ci`` (``scripts/ci.sh``).

Run ci-1: commit bb4ec60
------------------------

The clone passed every step in 39.5 minutes at eight threads, with the
steps one after another:

.. code-block:: text

   === cases: PASS (4 s)
   === xcheck: PASS (4 s)
   === function: PASS (203 s)
   === flow: PASS (1547 s)
   === vt: PASS (5 s)
   === early: PASS (185 s)
   ci: 6 passed, 0 failed

The lock check reads N/A there, because the clone has no lock folder
beside it.
The placed design of that clone gave these project figures:

.. code-block:: text

   SLVT share: 6.2% of 63860 logic cells (5.9% counting fill, tap and decap), limit 25%
   utilization: 51.6% (cells, taps and macros 22853.6 um2 over the core 44291.9 um2)
   vt_share: PASS

The README's earlier SLVT figure of 4.6% was read on run place-2 and has no
record of its own; the clone's 6.2% is the figure of the second floorplan's
placement in CI.
The flow step took 26 minutes of the 39.5, of which ORFS's reports of each
stage took about 8.5 minutes.

Run ci-2: commit 038d3d2
------------------------

The new ``scripts/ci.sh`` runs the function steps beside the flow and the
placed-design checks beside the early run, and leaves out ORFS's stage
reports.
A clean clone with an empty HOME passed in 22.6 minutes (08:24:12 to
08:46:49), while the final flow run took eight threads beside it:

.. code-block:: text

   === flow: PASS (1135 s)
   === cases: PASS (4 s)
   === xcheck: PASS (4 s)
   === function: PASS (217 s)
   === sdc: PASS (55 s)
   === placed: PASS (117 s)
   === vt: PASS (3 s)
   === scan: PASS (8 s)
   === early: PASS (221 s)
   ci: 9 passed, 0 failed

Its placed database is the final run's to the figure:

.. code-block:: text

   SLVT share: 4.5% of 64567 logic cells (4.3% counting fill, tap and decap), limit 25%
   utilization: 51.8% (cells, taps and macros 22934.3 um2 over the core 44291.9 um2)
   chain 0: 2099 flops, scan_in[0] to scan_out[0]

The flow through placement (19 minutes) and the early run after it (3.7
minutes) are the critical path; the function steps finished inside the
flow's time.

The commits after 038d3d2 change the routing stages, the known-risk
report, the views, the documents and the records, none of which CI runs;
CI was not run again on them.

Run ci-3: release commit c971ca0
--------------------------------

A clean clone of the release commit passed ``.ci/run`` with an empty HOME
in 17.2 minutes (18:17:38 to 18:34:53), on a machine with nothing else
running:

.. code-block:: text

   === flow: PASS (870 s)
   === cases: PASS (2 s)
   === xcheck: PASS (2 s)
   === function: PASS (183 s)
   === sdc: PASS (40 s)
   === placed: PASS (113 s)
   === vt: PASS (2 s)
   === scan: PASS (5 s)
   === early: PASS (164 s)
   ci: 9 passed, 0 failed

The placed design is route-5's placement to the figure (SLVT 4.5% of
64,567 logic cells, utilization 51.8%, chain 0 of 2,099 flops), since CI
and the final run share every stage up to placement.
The lock check reads N/A there, because the clone has no lock folder
beside it.
The flow through placement (14.5 minutes) and the early run (2.7 minutes)
remain the critical path, and the whole run is inside the requirements'
aim of 20 minutes.

Run ci-4: the commit that holds route-6's views
-----------------------------------------------

``.ci/run`` on a clean clone of commit 80daee5 with an empty HOME passed in
10.5 minutes (23:39:20 to 23:49:51), at a lower priority beside the build of
route-8:

.. code-block:: text

   === flow: PASS (522 s)
   === cases: PASS (2 s)
   === xcheck: PASS (2 s)
   === function: PASS (131 s)
   === sdc: PASS (25 s)
   === placed: PASS (61 s)
   === vt: PASS (1 s)
   === scan: PASS (3 s)
   === early: PASS (96 s)
   ci: 9 passed, 0 failed

The new split of the driving cells between the shared and the mode
constraints passes the placed constraints check of every mode.

Run ci-5: release 1.1
---------------------

``.ci/run`` on a clean clone of the release commit f4d91c7 with an empty
HOME passed in 11.2 minutes (00:42:19 to 00:53:32), beside run signoff-13:

.. code-block:: text

   === flow: PASS (560 s)
   === cases: PASS (2 s)
   === xcheck: PASS (2 s)
   === function: PASS (140 s)
   === sdc: PASS (33 s)
   === placed: PASS (72 s)
   === vt: PASS (1 s)
   === scan: PASS (3 s)
   === early: PASS (113 s)
   ci: 9 passed, 0 failed

Run ci-6: release 1.2
---------------------

CI now also applies the release 1.2 patch to a copy of the tree, compares
its cases with its generator and runs the function checks of
signoff/sdu_eco.toml (lock, design, bench, coverage, mutants), beside the
release 1.1 function checks, each with half of the cores that the flow
leaves.
``.ci/run`` on a clean clone of 8696562 with an empty HOME passed in
16.0 minutes, beside the clean build route-9 (12 threads) and the
``--release`` run signoff-15, so every step ran slower than alone:

.. code-block:: text

   === flow: PASS (830 s)
   === cases: PASS (3 s)
   === xcheck: PASS (3 s)
   === function: PASS (384 s)
   === eco-function: PASS (390 s)
   === sdc: PASS (38 s)
   === placed: PASS (86 s)
   === vt: PASS (2 s)
   === scan: PASS (7 s)
   === early: PASS (132 s)
   ci: 10 passed, 0 failed

On the release commit 77f6e52, ``.ci/run`` with an empty HOME passed 10
steps of 10 in 11.9 minutes (run ci-7), beside the ``--release`` run
signoff-16.

Run ci-8: a new machine
-----------------------

On a new machine, ``.ci/run`` on a clean clone of 9a5183e with an empty
HOME passed 10 steps of 10 in 9.2 minutes, beside the first hour of the
clean build route-10 (12 threads):

.. code-block:: text

   === flow: PASS (453 s)
   === cases: PASS (2 s)
   === xcheck: PASS (2 s)
   === function: PASS (213 s)
   === eco-function: PASS (217 s)
   === sdc: PASS (28 s)
   === placed: PASS (61 s)
   === vt: PASS (2 s)
   === scan: PASS (3 s)
   === early: PASS (95 s)
   ci: 10 passed, 0 failed

On fc5b80f, which adds ``make eco-splice-bad`` and the records of
route-10, ``.ci/run`` with an empty HOME passed 10 steps of 10 in 9.7
minutes (run ci-9), alone on the machine.

Run ci-10: release 1.3
----------------------

``.ci/run`` on a clean clone of cac530d (release 1.3, with the records of
route-13) with an empty HOME passed 9 steps of 9 in 9.8 minutes, alone on
the machine.
Release 1.2's function step (eco-function) is no longer part of CI, since
the ECO runs at commit 77f6e52.

.. code-block:: text

   === flow: PASS (474 s)
   === cases: PASS (3 s)
   === xcheck: PASS (2 s)
   === function: PASS (133 s)
   === sdc: PASS (24 s)
   === placed: PASS (68 s)
   === vt: PASS (1 s)
   === scan: PASS (3 s)
   === early: PASS (112 s)
   ci: 9 passed, 0 failed

Run ci-12: first-marker commit edge in the documents
----------------------------------------------------

``.ci/run`` on a clean clone of 9b3352c, which changes the interface and the
specification alone, with an empty HOME passed 9 steps of 9 in 10.8
minutes, alone on the machine.

.. code-block:: text

   === flow: PASS (531 s)
   === cases: PASS (4 s)
   === xcheck: PASS (2 s)
   === function: PASS (149 s)
   === sdc: PASS (29 s)
   === placed: PASS (74 s)
   === vt: PASS (2 s)
   === scan: PASS (4 s)
   === early: PASS (119 s)
   ci: 9 passed, 0 failed
