Trial synthesis and the FFT word width
======================================

The first full synthesis ran through the flow's Yosys step (slang front end,
flat, LVT and SLVT at the slow corner, empty adder map) on the complete RTL
with the planned FFT_WIDTH of 10.
It gave 75,198 cells, well above the planned 50,000, with 23,238 um\ :sup:`2`
in all, of which 14,060 um\ :sup:`2` are the 24 macros.
The FFT alone is about two thirds of the standard cells, and its ten general
twiddle multipliers are most of that.

The requirements accept a word width of 8 to 12 bits, with throughput
unchanged, so we ran the same synthesis with FFT_WIDTH 8 (``VERILOG_TOP_PARAMS``
on the command line, everything else equal).

.. list-table::
   :header-rows: 1

   * - FFT_WIDTH
     - Cells
     - Area with macros (um\ :sup:`2`)
     - Standard cells (um\ :sup:`2`)
   * - 10
     - 75,198
     - 23,238
     - 9,178
   * - 8
     - 63,994
     - 21,862
     - 7,802

Eight bits is the width nearest the planned size, so the design uses
FFT_WIDTH 8 from commit 2b11017 on.
The requantization shift's reset value moved from 10 to 8 with it, because a
word two bits narrower gives spectra about four times smaller, and a shift of
8 puts the 4-bit outputs of random input at a few LSB again.
The bench cases were generated again from the reference model at width 8,
and all nine runs passed on the RTL.
Nothing else in the RTL depends on the width.
