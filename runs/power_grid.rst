Static supply drop on the globally routed design
================================================

The first estimate of the static drop ran in OpenROAD on the globally routed
database of run grt-2 (RTL 2b11017), at the slow corner (0.63 V), with the
tool's default activity and its default feed points on the M9 pins, after
giving M8 and M9 the extraction rules' resistance (8.4e-3 and 8.9e-3 ohm/um),
without which the analysis stops with PSM-0021.
It is not the sign-off's figure, whose power comes from the workload and
whose feed points differ, so both results below are estimates.

.. code-block:: text

   PSM-0040 All shapes on net VDD are connected
   worst-case voltage 0.528 V, average 0.620 V

The worst drop was 102 mV (16.3%), against 2.5% in the specification.
The worst instances sit in three rows, each the first row beside a macro's
halo: above the delay banks and beside the north FFT regfiles.
There the core M5 straps stop at the macro grid's 2 um halo, so the first
VDD rail has no via to M5 and is fed only along its thin M2 rail from far
away.
The same halo made pdngen skip 32 M4 to M6 vias where macros abut
(PDN-0110).

With the macro grids' halo at 1 um (commit f44fd59), a re-gridded copy of
the same database gave no PDN-0110 and a worst drop of 42.4 mV (6.7%), with
an average of 9.1 mV (1.4%).
20,029 of 75,309 instances still drop more than 2.4%, so the grid needs
denser M5 and M6 straps or wider rails near the macros before sign-off.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst drop
     - Average drop
     - PDN-0110 warnings
   * - 2 um macro halo
     - 102 mV (16.3%)
     - 10 mV (1.6%)
     - 32
   * - 1 um macro halo
     - 42.4 mV (6.7%)
     - 9.1 mV (1.4%)
     - 0
