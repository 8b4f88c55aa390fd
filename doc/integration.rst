fec_rx integration notes
========================

fec_rx is hardened as one flat block, one instance per optical lane. These notes give what the chip
top needs to place, connect, time and check it. The ports and their behaviour are in the interface
document (fec_rx interface), and the code and pipeline in the specification. Every figure below is
from the release run, run 008, unless another run is named.

Outline and pins
----------------

The block is a rectangle of 160.758 by 115.020 um, fixed at RTL freeze (run 006). The north-east
corner, from (120.528, 76.680) to (160.758, 115.020), is a keep-out for the lane's process and
temperature monitor. The block has no cells, no wires and no supply metal there, and its LEF
obstructs every layer over it, M1 to M9 and Pad. The monitor's owner must agree any supply shapes
that enter it.

Every signal pin is on M4 at the die edge, and each data bit sits on the row of its bit-slice
registers, so the buses run in bit order from south to north. Put the lane DSP on the west side and
the RS encoder on the east side, as the port budgets assume.

=========== ===== ============ ==========================================
pins        edge  bits         y (um)
=========== ===== ============ ==========================================
rx_data     west  0 to 127     1.500 to 113.532
rx_valid    west               55.740
rx_ctrl     west               56.700
clk         west               57.516
rst_n       west               58.332
scan_en     west               59.244
scan_in     west  0 to 15      4.572 to 110.412
tx_data     east  0 to 110     1.500 to 76.284
tx_valid    east               39.276
tx_ctrl     east               39.948
scan_out    east  0 to 15      3.756 to 74.652
=========== ===== ============ ==========================================

Clock
-----

``clk`` runs at 937.5 MHz in functional operation and 100 MHz in scan shift, and it is the only
clock. The block builds its own tree behind its clock gates, so the top sees one clock pin. For the
top's clock balancing, the insertion delay from the clk pin to the registers is:

========== ============== ============================= =============================
corner     mean arrival   registers, earliest to latest register files
========== ============== ============================= =============================
SS         311.5 ps       250.2 to 305.7 ps             273.0 to 297.3 ps
TT         234.8 ps       184.7 to 232.7 ps             205.4 to 226.0 ps
FF         191.2 ps       148.2 to 191.2 ps             166.7 to 185.4 ps
========== ============== ============================= =============================

The mean arrival is the sign-off command's, in functional mode, and the port budgets count from it.
The other columns are early arrivals from make report-clock-groups. The earliest register is the
reset register ``rst``, and the register files are listed by the mean of their two clock pins. All
figures include the delay of the BUFx4 that the SDC puts in front of the clk pin.

Port budgets
------------

============== ================================================================ ===================
interface      functional mode, 937.5 MHz                                       scan shift, 100 MHz
============== ================================================================ ===================
rx_*, rst_n,   input delay from 0 to 425 ps after the mean clock arrival,       0 to 3 ns
scan_en,       driven by a BUFx4 or weaker
scan_in
tx_*, scan_out output delay from 0 to 530 ps before the next edge, 5 fF load    0 to 3 ns
============== ================================================================ ===================

The Liberty models of the views give the block's own port figures, in ps against the clock edge at
the clk pin, over the bits and both edges. A negative setup means that data may arrive that long
after the edge, and the hold figure is how long it must stay after the edge.

============== =============== =============== ===============
figure         SS              TT              FF
============== =============== =============== ===============
rx_data setup  -142 to -112    -115 to -101    -101 to -88
rx_data hold   145 to 167      119 to 137      102 to 121
rx_ctrl,       -93 to -67      -73 to -58      -63 to -53
rx_valid setup
rx_ctrl,       131 to 154      107 to 126      93 to 111
rx_valid hold
tx_* clock to  383 to 409      284 to 305      227 to 246
output
============== =============== =============== ===============

These figures are estimates wherever a path touches a register file, because the register files
have a typical view only, taken at every corner with a 10% derate. The rx and tx paths do not touch
them.

Reset and modes
---------------

``rst_n`` is synchronous and active low, and it must meet the 425 ps input budget like any other
input. Hold ``scan_en`` low in functional operation. In shift mode every clock gate is open and every
flop takes its scan input.

The 16 scan chains start at scan_in[k] on the west edge and end at scan_out[k] on the east edge. The
flops were stitched by location from west to east and stitched again in leaf order once the tree
was built. Every flop inverts (its scan flop has only an inverted output), so the number of
inversions along a chain equals its length:

================================== ============== ====================
chains                             length (flops) inversions, parity
================================== ============== ====================
0, 2, 5, 8, 10, 13                 260            260, even
1, 3, 4, 6, 7, 9, 11, 12, 14, 15   261            261, odd
================================== ============== ====================

The order of each chain is in the views (fec_rx_scan_chains.tsv). Our scan flush shifted all 4,170
flops through the 16 chains in a gate-level simulation of the final netlist, and sign-off times the
shift mode at 100 MHz.

Power
-----

The supply pins are the M9 straps of VDD and VSS, 1.6 um wide at a 10.8 um pitch. The block's own
static drop at the functional workload's power, fed at its M9 pins, is 0.86% on VDD and 0.97% on
VSS, worst at the register files, against the 2% limit. The top's grid and the block's drop add, so
the top's own share must stay within the rest (1.0% on VSS).

Power in functional mode at SS is 73.8 mW per lane. The sign-off command computed it on the
bench's sustained workload at the signed-off period, with the activity of every pin annotated from
that simulation and the parasitics extracted from the final layout. The power report of run 008
splits it as follows:

============================================== =====
part                                           mW
============================================== =====
clock tree buffers and clock gates             3.5
registers                                      4.5
combinational logic                            4.2
standard cells                                 12.2
register files, Liberty power (ten macros)     50.6
register files, the specification's figures    11.0
register files                                 61.6
total                                          73.8
============================================== =====

The register files' Liberty is the kit's fakeregfile view, which has a typical corner only (0.7 V,
25 C) and gives 5.05 to 5.07 mW per macro, almost all of it internal power at the clock pins. The
sign-off command then adds the specification's IR figures to each instance, 1.0 mW per 32x46 bank
and 1.5 mW per 64x64 delay-line macro. Both figures describe the same macros, and their sum counts
part of the register files' power twice. The chip top should budget 73.8 mW per lane, because
neither figure comes from an SRAM characterized at SS and the sum covers either of them. The static
drop above was computed at the same 73.8 mW, with every macro drawing both figures, and is the
conservative result as well. Glitch power is not included, because the workload's activity comes
from a simulation without cell delays.

Hold margin
-----------

The worst hold slack at FF is +13.1 ps, and +37.6 ps at SS. Every path under 15 ps at FF was
repaired to 15 ps on extracted parasitics, so about 13 ps is left for what the top adds, since a
block often reads a few ps worse hold at the top than alone. The worst hold paths are scan and
functional hops from the free-running registers to registers under the row gate. Setup at SS has
+34.9 ps, on decoder 3's first stage.

What sign-off did not check
---------------------------

The DRC deck ran on 41 of the die's 204 windows, as the sign-off command draws them. ASAP7 has no
LVS deck, so LVS traced metal and vias to the cells' pins and extracted no device. The register
files are black boxes in the GDS, taken as their LEF pins. Timing through the register files rests
on their typical-only views, and their power on those views plus the specification's figures, so
both are estimates. The rtl check rests 51 of 14,295 compare points on 20,000 random cycles.

Views
-----

``make views`` writes every view from the final database into build/route/views, and make signoff
runs it. The views of run 008 are:

=============================== ============== =================================================
file                            bytes          contents
=============================== ============== =================================================
fec_rx.gds                      93,165,278     layout, register files as empty cells
fec_rx.lef                      44,163         abstract: pins, obstructions, M9 supply pins
fec_rx.v                        6,597,851      netlist without filler and tap cells
fec_rx_slow.lib, _typical,      about 226,000  timing models at SS, TT and FF, from extracted
_fast                                          parasitics, without port driving cells
fec_rx_slow.spef, _typical,     101,898,996    parasitics, each (one set of rules serves all three)
_fast
fec_rx_func_slow.sdc and five   1,502 to 1,530 standalone constraints per mode and corner
more
fec_rx_slices.tsv               60,824         slice sites in block coordinates
fec_rx_scan_chains.tsv          225,646        order of the 16 scan chains
port_figures.txt                1,730          port figures of the timing models
MANIFEST.txt                                   sizes and sha256 of the above, commit and run
=============================== ============== =================================================

The SDCs stand alone: each names the clock, uncertainties, derates, the case value of scan_en for
its mode, the port drive and load, and the port delays with the mean clock arrival of its corner
written as a number. They time the port paths against the mean, whereas sign-off takes the
reference register's late arrival for the maximum and its early arrival for the minimum. On run
006's database the difference was about 22 ps at SS in both directions.

To hold the slice registers in a chip top that flattens the block or places it again, run
scripts/check_slices.tcl on the top's database with the sites table of the views, the block's
instance name as a prefix and its placement::

    SLICES_DB=top.odb SLICES_SITES=fec_rx_slices.tsv SLICES_PREFIX=lane3/ \
        SLICES_ORIGIN="500 200" SLICES_ORIENT=R0 SLICES_SIZE="160.758 115.020" \
        openroad -no_init -exit scripts/check_slices.tcl

It fails when a slice register lies more than 1 um from its site.
