Integration notes
=================

These notes are for the chip team that places the 16 copies of the unit in
the correlator column.
The ports, registers and their behaviour are in the interface document, and
the arithmetic, clocking and resets in the specification.

Placement in the column
-----------------------

The unit is a strip of about 6:1 between the unpacker to the north and the
cross-multiply array to the south.
Samples enter on the north edge near the west end, spectra leave on the south
edge near the east end, and the clocks come in at the middle of the north edge
from the column's clock spine, with ``clk_sel``, ``clk_status`` and
``test_mode`` beside them.
AXI4-Lite, scan, reset and ``cfg_phase`` are on the west short edge.
The block's supply pins are its M9 straps, and signals stay on M1 to M7, so
the chip's M8 and M9 mesh runs over the unit.

Clocks
------

clk_a, clk_b and scan_clk must all keep running whenever the unit is
powered, because each clocks its own side of the mux.
The unit builds clk_core and clk_cfg itself, and its tree from the north
middle to both ends is balanced against the insertion caps of the
specification (350 ps on clk_core, 420 ps on clk_cfg), so the neighbours'
trees can match it.
Drive each clock with at least the strength of a BUFx8.

The chip clock controller follows the select sequence of the specification:
one request change at a time, each only after ``clk_status[2:0]`` shows the
previous request complete.
``clk_status[3]`` is clk_core itself, brought out for observation at test;
the controller should not use it.

cfg_phase
---------

``cfg_phase`` is a clk_core output with the 440 ps output budget.
It is high in the clk_core cycle that ends on a rising edge of clk_cfg, so
the chip can time its AXI4-Lite master on clk_core with a clock enable, or
check that its own divided clock is in phase with the unit's.
In shift it is always high.

Resets
------

Both resets may be asserted and released at any time, asynchronously, and
must last at least eight clk_cfg cycles with a functional clock running.
``rst_n`` leaves the AXI4-Lite handshake state alone, so the chip's
master may stay out of reset while the datapath is reset.
After ``rst_n`` the unit waits for the next ``samp_frame`` to restart its
frame timing, and ``spec_valid`` rises with the first window whose samples
were all written after that marker.

Timing at the boundary
----------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget outside the unit
   * - samp_data, samp_frame
     - clk_core
     - 360 ps input delay
   * - spec_data, spec_valid, spec_frame, cfg_phase
     - clk_core
     - 440 ps output delay
   * - s_axi_*
     - clk_cfg
     - 800 ps input and output delay
   * - every port in shift
     - scan_clk
     - 3.0 ns each way

Budgets count from the mean clock arrival at the unit's port registers, in
both functional modes.
clk_sel, test_mode, rst_n and s_axi_aresetn are synchronized inside and
clk_status is asynchronous; their paths are bounded by set_max_delay only.

Test
----

Four scan chains of at most 3,000 flops each run from ``scan_in[i]`` to
``scan_out[i]`` and shift on scan_clk through the same mux and tree.
Enter shift with ``test_mode`` by the select sequence, then raise
``scan_en``.
The flops of the clock mux, the divider and the reset synchronizers are not
on the chains.
