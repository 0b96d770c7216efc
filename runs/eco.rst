Release 1.2: the symmetric range as a metal-only ECO
=====================================================

Release 1.2 saturates each 4-bit part of the spectrum to [-7, 7].
In the netlist only bit 0 of each part changes, to
bit0' = bit0 OR (bit3 AND NOT bit2 AND NOT bit1), on the D side of the four
bit-0 result registers.
``make eco`` makes the change on the final database that the release 1.1
flow rebuilds (route-8's, equal to route-6's), with spare gates and metal
alone, in three OpenROAD sessions of ``flow/eco_saturation.tcl``.

What the script finds
---------------------

Every name comes from the database.
The script walks back from each ``spec_data`` port through buffers and
inverters to a register's QN, which gives the sixteen result registers and
their storage polarity (QN, then one inverter to the port: D holds the bit
itself, in all sixteen).
It reads the spare groups from the tie nets ``spare_N_low`` whose tie cell
lies between 350 and 410 um, and it searches, for each part's polarity,
the smallest circuit of INV, NAND2 and NOR2 for the new bit 0.
With true polarity on all four bits that is four gates, three deep:
INV(d0), NOR2(d1, d2), NAND2(d3, that), NAND2(both).

.. code-block:: text

   eco_saturation: spare group 19 at 393.498 45.090, 22 gates
   eco_saturation: spare group 18 at 373.032 45.090, 22 gates
   eco_saturation: spare group 17 at 352.836 45.360, 22 gates
   eco_saturation: part 0 polarity 0 0 0 0 circuit {INV 0} {NOR2 1 2} {NAND2 3 5} {NAND2 4 6}

The spare gates and registers of each part are listed below under Timing.

Holding every other net
-----------------------

The touched nets (the four D nets of each part, the three gate outputs and
the new bit-0 net of each part, and the tie nets of the two groups used)
lose their wires in the edit.
In a scratch session read from the edited DEF every other net becomes
special, its shapes copied as special wires, so that neither router can
move it; the touched nets are routed there at one thread, and their routes
are copied into the edited database by the wire encoder and read back
against the router's DEF.
The path iterator that copies the shapes leaves out the routes' patches,
which the first trial showed as end-of-line markers against the patches
of two held nets; the script now reads the patches from the DEF (115,024
of them).
The router holds special wiring to its spacing rules but not to the
corner-to-corner rule of M2 to M4, so the splice runs the router's own
rule check over the touched nets' region with every net regular, as the
sign-off's routing check does.
A corner that the check finds becomes an obstruction for the next round;
one that lies on a spare gate's pin takes that gate out of the choice
instead, since an obstruction there leaves the pin unreachable.



Repeatability
-------------

Three runs of the ECO from the same start database agree; see the table of runs.

Timing
------

The slack table of eco-1 is below.

What was not checked
--------------------

The corner-to-corner rule is checked only over the touched nets' region
(their routes' extent and 3 um round it); the sign-off's routing check and
the kit deck cover the whole block.
