fec_rx integration notes
========================

fec_rx is hardened as one flat block, one instance per optical lane. These notes give what the chip
top needs to place, connect, time and check it. The ports and their behaviour are in the interface
document (fec_rx interface), and the code and pipeline in the specification.

Placement and pins
------------------

The block is a rectangle of 161.136 by 115.290 um (run 002; fixed at RTL freeze). The rx pins, clk,
rst_n, scan_en and scan_in are on the west edge, and the tx pins and scan_out on the east edge below
the keep-out, all on M4. Put the lane DSP on the west side and the RS encoder on the east
side, as the port budgets assume.

The north-east corner, from (120.852, 76.860) to the block's corner, is a keep-out for the lane's
process and temperature monitor. The block has no cells, no wires and no supply metal there, and its
LEF obstructs every layer over it. The monitor's owner must agree any supply shapes that enter it.

Clock, reset and modes
----------------------

``clk`` runs at 937.5 MHz in functional operation and 100 MHz in scan shift, and it is the only
clock. The block builds its own tree behind its clock gates, so the top sees one clock pin with the
block's insertion delay. ``rst_n`` is synchronous and must meet the 425 ps input budget like any
other input. Hold ``scan_en`` low in functional operation.

============== ====================================================================
interface      budget
============== ====================================================================
rx_*, rst_n,   input delay up to 425 ps after the mean clock arrival at the block's
scan_en,       registers, driven by a BUFx4 or weaker
scan_in
tx_*, scan_out must be taken within 530 ps before the next edge; 5 fF load
============== ====================================================================

In shift mode both budgets are 3 ns at 100 MHz. The 16 scan chains run west to east, and each chain
inverts once per flop, since the scan flops have only an inverted output.

Power
-----

The supply pins are the M9 straps of VDD and VSS, 1.6 um wide at a 10.8 um pitch. The block's own
static drop, fed at its M9 pins, must stay within its share of the 2% limit: the top's grid drop and
the block's add, so the top must budget for both.

Views
-----

The hand-off views (GDS, LEF abstract, Liberty, netlist, SPEF and SDC) come from one clean sign-off
run. That run has not been made yet, so no views are released.
