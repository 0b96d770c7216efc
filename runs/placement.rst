Placement on the designed floorplan
===================================

The flow took the FFT_WIDTH 8 RTL (commit 2b11017) through floorplan,
power grid, scan swap, timing-driven global placement and detailed placement
on a core of 515.86 x 85.86 um, sized from the measured synthesis so that
cells, taps and macros fill 52% of it.
The placed design measured 51.6% (8,793 um\ :sup:`2` of cells and taps and
14,062 um\ :sup:`2` of macros), with 66,642 cells, of which 8,391 are scan
flops and 5.9% are SLVT.
The global route estimate showed no overflow, with M2 at 27% and M3 at 18%.

What the reports said
---------------------

.. code-block:: text

   mode func_a, corner SS (LVT and SLVT), placement parasitics
   worst slack max -115.7
   Startpoint: u_clock.u_mux.u_core_or/Y (clock source 'clk_core')
   Endpoint: clk_status[3] (output port)

The only failing endpoint in every mode is ``clk_status[3]``, the clk_core
observation output.
Before the tree exists its path runs through the unbuffered clk_core net of
7,808 pins, whose estimated wire delay is about 1 ns, against a
set_max_delay of 888.9 ps.
Once the tree is built the port hangs on one of its branches, so this is not
a logic path and was left for the clock tree run to confirm.

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst slack, all endpoints (ps)
     - Worst register path (ps)
   * - func_a
     - -115.7 (clk_status[3])
     - +15.4 on clk_core, +1.8 on clk_cfg (AXI port to port)
   * - func_b
     - -115.7 (clk_status[3])
     - +103.1 on clk_core
   * - shift
     - -115.7 (clk_status[3])
     - met

The worst register path is the rotator's falling phase recurrence
(``u_rotator.slope[1]`` to ``u_rotator.u_phase.falling[30]``), the one-cycle
32-bit add that the requirements fix, with a carry chain of about 550 ps.
The thinnest clk_cfg path is AWVALID to WREADY, which is combinational by the
interface, and whose 800 ps budgets on both sides leave about 150 ps inside.

Fixes on the way
----------------

The first placed check found both fakeregfile_32x46 macros with their supply
pins open: the core grid leaves M5 and M6 out over the macros, and no M7
strap crossed the 6.08 um deep macro.
M7 straps now run at a 10.8 um pitch, and every macro supply pin connects
(check_power_grid passes on both nets).
Buffers added by placement repair were off the supplies until
``global_connect`` was run after detailed placement.
The outline was first sized from the FFT_WIDTH 10 netlist and was resized
when the width changed.

Still open after this run
-------------------------

* scan_en was unbuffered (8,422 pins), because the flow's SDC held it at 0;
  the functional SDCs now leave it free when the flow reads them.
* The shift mode had 740 untimed endpoints behind the clock gates, because
  holding scan_en at 1 holds the gates' test enable, which passes no edge in
  OpenSTA; scan_en is now free in shift, with its 3 ns budget, and the early
  sign-off on this database passes (lock, placement taps, sdc, constrained
  and exceptions in every mode and corner).
* No clock tree, routing or hold analysis yet.
