Reticulum-SDU interface
=======================

The unit has a sample input from the unpacker, a spectrum output to the
cross-multiply array, an AXI4-Lite slave for the delay and fringe model, the
clock inputs with their mux control, and reset and scan pins.
The arithmetic behind the ports is in the specification
(``doc/specification.rst``), which this document does not repeat.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - clk_a
     - in
     - 1
     -
     - chip PLL A, 1,125 MHz
   * - clk_b
     - in
     - 1
     -
     - chip PLL B, 1,024 MHz, asynchronous to clk_a
   * - scan_clk
     - in
     - 1
     -
     - test controller clock, 100 MHz
   * - clk_sel
     - in
     - 2
     - asynchronous
     - clock request: bit 0 selects clk_b over clk_a, bit 1 is reserved and
       ignored (drive 0)
   * - clk_status
     - out
     - 4
     - asynchronous
     - [0] clk_a on, [1] clk_b on, [2] scan_clk on (divider bypassed),
       [3] clk_core itself, for observation at test
   * - rst_n
     - in
     - 1
     - asynchronous
     - reset of the whole unit, active low
   * - test_mode
     - in
     - 1
     - asynchronous
     - requests scan_clk through the mux and bypasses the divider and the
       reset synchronizers
   * - scan_en
     - in
     - 1
     - scan_clk
     - scan shift enable, also the clock gates' test enable
   * - scan_in
     - in
     - 4
     - scan_clk
     - scan chain inputs
   * - scan_out
     - out
     - 4
     - scan_clk
     - scan chain outputs
   * - samp_data
     - in
     - 8
     - clk_core
     - four 2-bit samples, sample i in bits [2i+1:2i], i = 0 first in time
   * - samp_frame
     - in
     - 1
     - clk_core
     - first cycle of a 4,096-sample input frame
   * - spec_data
     - out
     - 16
     - clk_core
     - two 4-bit complex channels, see Output order in the specification,
       each part in two's complement with the range given below
   * - spec_valid
     - out
     - 1
     - clk_core
     - spec_data carries a valid frame
   * - spec_frame
     - out
     - 1
     - clk_core
     - first cycle of a valid output frame
   * - cfg_phase
     - out
     - 1
     - clk_core
     - high in the clk_core cycle that ends on a rising edge of clk_cfg
   * - s_axi_aresetn
     - in
     - 1
     - asynchronous
     - reset of the AXI4-Lite slave, active low
   * - s_axi_awvalid, s_axi_awready
     - in, out
     - 1, 1
     - clk_cfg
     - write address handshake
   * - s_axi_awaddr
     - in
     - 8
     - clk_cfg
     - write byte address
   * - s_axi_wvalid, s_axi_wready
     - in, out
     - 1, 1
     - clk_cfg
     - write data handshake
   * - s_axi_wdata, s_axi_wstrb
     - in
     - 32, 4
     - clk_cfg
     - write data and byte strobes
   * - s_axi_bvalid, s_axi_bready
     - out, in
     - 1, 1
     - clk_cfg
     - write response handshake
   * - s_axi_bresp
     - out
     - 2
     - clk_cfg
     - OKAY (0) or SLVERR (2)
   * - s_axi_arvalid, s_axi_arready
     - in, out
     - 1, 1
     - clk_cfg
     - read address handshake
   * - s_axi_araddr
     - in
     - 8
     - clk_cfg
     - read byte address
   * - s_axi_rvalid, s_axi_rready
     - out, in
     - 1, 1
     - clk_cfg
     - read data handshake
   * - s_axi_rdata, s_axi_rresp
     - out
     - 32, 2
     - clk_cfg
     - read data and response

Each 4-bit part of ``spec_data`` (both lanes, real and imaginary) is a
two's complement number in [-7, 7], and the code 1000 (-8) is never sent.
The specification, section Rotator and requantization, gives the rounding
and saturation and the reason for the symmetric range.

The AXI4-Lite protection signals are not used, and the chip ties them off
outside the unit.

AXI4-Lite slave
---------------

The slave serves one write and one read at a time, independently.
Its READY outputs come straight from registers.
It raises AWREADY and WREADY together for one clk_cfg cycle, the cycle after
an edge at which AWVALID and WVALID were both high, no write was in progress,
no write response was waiting, no commit was pending and neither reset was
active.
The handshake completes at the clk_cfg edge that ends that cycle (edge E).
The write takes effect one edge later, at E + 1, where BVALID rises.
It raises ARREADY for one cycle in the same way, after an edge at which
ARVALID was high, no read was in progress, no read response was waiting and
neither reset was active, and RVALID rises at E + 1 with the register's value
at that edge.

The slave waits for both AWVALID and WVALID before it raises AWREADY and
WREADY, which AXI4-Lite allows.
The master must therefore not wait for READY before raising VALID, and must
hold VALID and its payload until the handshake.
A write or read takes at least four clk_cfg cycles from the rise of VALID to
the acceptance of its response.
A response accepted at an edge still counts as waiting at that edge, so
back-to-back transfers take four clk_cfg cycles.

.. list-table::
   :header-rows: 1

   * - Response
     - When
   * - OKAY
     - a mapped, word-aligned address
   * - SLVERR
     - an unmapped address, an address with bits [1:0] not zero, or a
       transfer whose edge E + 1 falls inside the clk_cfg copy of the
       ``rst_n`` reset, which is from the third clk_cfg edge after ``rst_n``
       falls to the second after it rises (in test mode, an E + 1 at which
       the pin is low)

A transfer answered with SLVERR writes nothing and reads zero.
Writes to read-only registers are ignored with OKAY.
WSTRB selects the bytes written.

Registers
---------

Addresses are byte offsets.
Bits not listed read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ID
     - RO
     - 0x53445531
     - [31:0] identifier
   * - 0x04
     - CONTROL
     - RW
     - 0
     - [0] COMMIT: write 1 to request a commit; reads 1 while it is pending
   * - 0x08
     - STATUS
     - RO, W1C
     - 0
     - [0] COMMIT_PENDING, [1] RUNNING (first marker taken),
       [2] MARKER_ERROR (sticky, write 1 to clear)
   * - 0x10
     - DELAY_INT
     - RW
     - 0x840
     - [15:0] shadow integer delay D, in samples
   * - 0x14
     - DELAY_FRAC
     - RW
     - 0
     - [31:0] shadow fractional delay F, 2\ :sup:`-32` sample
   * - 0x18
     - DELAY_RATE
     - RW
     - 0
     - [31:0] shadow delay rate, signed, 2\ :sup:`-32` sample a frame
   * - 0x1C
     - PHASE
     - RW
     - 0
     - [31:0] shadow fringe phase, 2\ :sup:`-32` turn
   * - 0x20
     - PHASE_RATE
     - RW
     - 0
     - [31:0] shadow fringe rate, signed, 2\ :sup:`-32` turn a frame
   * - 0x24
     - SHIFT
     - RW
     - 8
     - [4:0] shadow requantization shift
   * - 0x30
     - ACTIVE_DELAY_INT
     - RO
     - 0x840
     - [15:0] active integer delay, before the clamp
   * - 0x34
     - ACTIVE_DELAY_FRAC
     - RO
     - 0
     - [31:0] active fractional delay
   * - 0x38
     - ACTIVE_PHASE
     - RO
     - 0
     - [31:0] active fringe phase
   * - 0x3C
     - FRAME_COUNT
     - RO
     - 0
     - [31:0] frame ticks since the datapath reset

STATUS shows a marker, and a commit applied at a tick, within 8 clk_core
cycles.
The shadow registers, CONTROL and STATUS.MARKER_ERROR are reset by either
reset.
The active registers and FRAME_COUNT are reset by ``rst_n`` only, to the
shadow registers' reset values.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A read and a write accepted at the same clk_cfg edge, same register
     - The read returns the value before the write, because both act at
       E + 1 and the read samples the register before the write lands.
   * - A write while a commit is pending
     - It waits with AWREADY and WREADY low until the commit has taken
       effect at the next frame tick, so software cannot change the model
       that it committed.
       While no frame timing runs (from reset until the first marker) the
       commit takes effect at once, within 8 clk_core cycles, and the write
       waits only that long.
       A commit whose BVALID rises at or before the edge that samples the
       first marker is applied at once; a later one applies at the tick of
       window 0.
   * - A commit against the frame tick
     - A commit whose BVALID rises at least 16 clk_core cycles before the
       tick of window q (T\ :sub:`q` + 496) applies to window q; one that
       rises after the tick applies to window q + 1.
       In between the order is free.
   * - A read of ACTIVE_* or FRAME_COUNT at the tick
     - A read whose E + 1 lies from the tick to 8 cycles after it returns
       the old or the new value; the order is free.
   * - MARKER_ERROR set by a marker and cleared by a write at the same edge
     - It stays set.
   * - A delay-buffer write against a read of the same bank
     - The read goes first and the write is held and retried.
       No sample is lost and no read is late, for every delay in range.
   * - clk_sel against test_mode
     - test_mode wins: while it is high, clk_sel is ignored.
       The two must not change together (see Select sequence in the
       specification).
   * - ``rst_n`` against an accepted AXI4-Lite transfer
     - The transfer completes; if its response falls in the reset, it is
       SLVERR, with the write dropped or the read data zero.
       A READY that rises at the edge where the reset reaches clk_cfg still
       completes its handshake.
       After that no new transfer is accepted until the reset ends.
   * - ``s_axi_aresetn`` against an accepted transfer
     - The transfer is abandoned, as AXI4 specifies for its reset.
       The master must itself be in reset.
   * - ``s_axi_aresetn`` against a pending commit's tick
     - If ``s_axi_aresetn`` reaches the slave from 16 cycles before the
       tick to 8 after it, the commit applies whole or is cancelled; the
       order is free.
   * - Reads while ``rst_n`` reaches the two domains
     - The clk_core copy takes hold up to three clk_core edges before the
       clk_cfg copy.
       A read of ACTIVE_*, FRAME_COUNT or RUNNING whose E + 1 lies from 2
       cycles before to 8 after the edge where the datapath reset takes hold
       returns the value before the reset or the reset value.
   * - ``rst_n`` against the sample stream
     - Samples are ignored until the reset ends and a new first marker is
       taken.
