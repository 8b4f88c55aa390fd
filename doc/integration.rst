fec_rx integration notes
========================

fec_rx is hardened as one flat block, one instance per optical lane. These notes give what the chip
top needs to place, connect, time and check it. The ports and their behaviour are in the interface
document (fec_rx interface), and the code and pipeline in the specification. Every figure below is
from run 008, the release 1.0 run, unless another run is named. The part for tape-out is
fec_rx_1000b (Release 1.3). The block for the 400G cable chip is fec_rx_wide (Release 1.4).

Release 1.4: fec_rx_wide for the 400G cable chip
------------------------------------------------

fec_rx_wide is the block for the four-lane 400G cable chip, whose lane pitch leaves about 96 um of
height per lane. It has release 1.1's function (saturating counters), fec_rx's ports, clock,
modes, port budgets and latencies, and spare cells as in fec_rx_1000b, on an outline 2 wide to 1
high. The figures below are run 014's (the trial); the release run, run 017, gave the same recorded
figures. Take its views from build/fec_rx_wide/route/views of ``make signoff``; its LEF is committed as
views/release-1.4/fec_rx.lef.

Outline and keep-out. The block is a rectangle of 192.348 by 96.120 um. The north-east corner, from
(152.118, 57.780) to (192.348, 96.120), is the keep-out for the lane monitor, the same 40.230 by
38.340 um box as fec_rx's. The block has no rows, cells, wires or supply metal there. Its LEF
abstract leaves the corner out as fec_rx's does (Outline and pins): an L-shaped OVERLAP outline of
the die less the corner, and on every layer obstructions over the same L, from the die's south edge
up. The supply pins are the M9 straps of
VDD and VSS, 1.6 um wide at a 10.8 um pitch, as in fec_rx.

Pins. Every signal pin is on M4 at the die edge, each bus in bit order from the south, with each
data bit on the row of its bit-slice registers. The tx pins spread over the 209 whole rows below
the keep-out (0.27 um rows, 0.51 um a bit), so tx_data is denser than in fec_rx (0.69 um a bit).
Put the lane DSP on the west side and the RS encoder on the east side, as the port budgets assume.

=========== ===== ============ ==========================================
pins        edge  bits         y (um)
=========== ===== ============ ==========================================
rx_data     west  0 to 127     1.500 to 94.620
rx_valid    west               46.572
rx_ctrl     west               47.244
clk         west               48.060
rst_n       west               48.876
scan_en     west               49.548
scan_in     west  0 to 15      4.044 to 92.076
tx_data     east  0 to 110     1.212 to 57.372
tx_valid    east               29.580
tx_ctrl     east               30.108
scan_out    east  0 to 15      3.084 to 56.028
=========== ===== ============ ==========================================

Clock. ``clk`` is the only clock, at 937.5 MHz in functional operation and 100 MHz in scan shift,
and the block builds its own tree behind its clock gates. The tree spans the 192 um width. For the
top's clock balancing, the insertion delay from the clk pin to the registers is:

========== ============== ============================= =============================
corner     mean arrival   registers, earliest to latest register files
========== ============== ============================= =============================
SS         309.9 ps       253.0 to 307.8 ps             244.8 to 284.9 ps
TT         230.5 ps       186.1 to 230.9 ps             181.9 to 212.0 ps
FF         185.6 ps       148.7 to 187.7 ps             146.4 to 170.9 ps
========== ============== ============================= =============================

As for fec_rx, the mean arrival is the views' and the other columns are early arrivals from
``make fec_rx_wide-report-clock-groups``, with the register files by the mean of their two clock
pins; the earliest is the high delay-line half. The port registers stand within 37.8 ps of the
mean arrival at SS (limit 53.3 ps).

Port budgets. They are fec_rx's: inputs arrive from 0 to 425 ps after the mean clock arrival,
driven by a BUFx4 or weaker, and outputs leave from 0 to 530 ps before the next edge into 5 fF, in
functional mode; 3 ns each way in shift. The Liberty models of the views give the block's own port
figures in ps against the clock edge at the clk pin, over the bits and both edges:

============== =============== =============== ===============
figure         SS              TT              FF
============== =============== =============== ===============
rx_data setup  -150 to -104    -120 to -97     -103 to -88
rx_data hold   139 to 175      116 to 141      104 to 124
rx_ctrl,       -94 to -68      -78 to -62      -68 to -58
rx_valid setup
rx_ctrl,       140 to 177      114 to 141      99 to 122
rx_valid hold
tx_* clock to  356 to 396      265 to 297      211 to 240
output
============== =============== =============== ===============

Supply and power. The block's own static drop at the functional workload's power, fed at its M9
pins, is 0.77% on VDD and 0.81% on VSS, worst at the register files, within the 1.0% per rail that
the top leaves the block. Power in functional mode at SS is 74.4 mW per lane, of which 61.6 mW are
the register files (their Liberty power plus the specification's figures, as for fec_rx; see
Power), 3.7 mW the clock tree, 4.6 mW the registers and 4.5 mW the combinational logic. Budget
74.4 mW per lane.

Timing margins. Setup at SS has +33.7 ps (decoder 0's second stage to its result). Hold at FF has
+13.7 ps, at a register-file input (ingress row_q[91] to bank 5), and +36.8 ps at SS; every path
under 15 ps at FF was repaired to 15 ps on extracted parasitics.

Scan and spares. The 16 chains hold 4,259 flops, the 89 spare flops among them: chains 5, 10 and
15 have 267 flops (odd parity), the others 266 (even). Their order is in fec_rx_scan_chains.tsv.
89 clusters of 12 spare cells, as in fec_rx_1000b (Release 1.3), lie over the rows, 1,068 cells and
122.0 um2 (1.7% of the cell area), no standard cell further than 11.0 um from one, none in the
keep-out, a macro halo or a slice column, and each at least 1.08 um from the keep-out. A metal fix
on fec_rx_wide is made as fec_rx_1000b-eco2 was.

What sign-off did not check is as for fec_rx: DRC ran on 40 of the die's 200 windows, LVS traced
metal to pins, and timing and power through the register files rest on their typical-only views.

Release 1.3: the tape-out part
------------------------------

fec_rx_1000b is the part to take to tape-out, at either clock. It has release 1.2's function and
timing at 1000 MHz and carries spare cells, so that a fix found after tape-out is made in metal and
vias alone. Every port budget is fixed in ps, not in a share of the period, so its sign-off at
1000 MHz also bounds setup at 937.5 MHz, and hold does not depend on the period. It drops into the
fec_rx site like the speed grade: outline, keep-out, macro sites, pins, pin order and slice sites
are fec_rx's, and its LEF equals the committed release 1.0 abstract word for word. Take its views
from build/fec_rx_1000b/route/views of ``make signoff``. The figures below are run 013's.

==================================== ================ ================
figure                               fec_rx_1000b     fec_rx_1000
==================================== ================ ================
setup at SS (1000 MHz)               +20.5 ps         +20.6 ps
hold at FF / SS                      +9.6 / +34.3 ps  +13.5 / +36.0 ps
mean clock arrival, SS, TT, FF       311.2, 233.1,    312.2, 234.5,
                                     188.8 ps         190.1 ps
port skew at SS                      14.8 ps          22.4 ps
power, functional workload at SS     79.4 mW          79.0 mW
static drop, VDD and VSS             0.79%, 0.84%     0.79%, 0.84%
cells                                57,217           56,012
==================================== ================ ================

Spares. 77 clusters of 12 LVT cells lie over the standard-cell rows: two INVx1, BUFx2, two NAND2x1,
two NOR2x1, AOI22x1, OAI22x1, XOR2x2, a scan flop SDFHx1 and a TIELOx1, 924 cells and 105.5 um2
(1.5% of the cell area). They stand on a staggered 19 um grid, with more clusters in the narrow
strips beside the macro columns, so that no standard cell lies more than 11.1 um from one. None is
in the keep-out, a macro halo or a slice column, and one sits beside the control unit's reply
registers (spare_17). Every spare input is tied low by its cluster's tie cell and every output is
open, so a spare draws only leakage. The spare flops are ordinary scan flops on the 16 chains,
clocked from clk, with D tied low. Their places on the chains are in the scan chain file of the
views, and a test program that shifts the chains sees them like any other flop.

A metal fix. The fix is written as a patch of the RTL and synthesized, and the new logic is mapped
onto the spare types alone. Each new gate takes a free spare near the logic it joins, its inputs
move off the tie, and only the changed nets are routed again. No cell, filler or tap moves or
changes master, so the base layers (wells, implants, poly, the contacts and M1 of the cells) stay
as they are. fec_rx_1000b-eco2 is the first such fix and changed these layers (run 013):
V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7. M1, V7, M8, V8 and M9 did not change, so that
fix cuts 12 masks. A flop fix uses a spare flop in place on its chain, and the chain order
stays as it is.

Register 9. fec_rx_1000b-eco2 answers a read of address 9 with 0x0B01: the base revision 0x0B in
bits 15:8 and the metal revision 0x01 in bits 7:0. fec_rx_1000b and every earlier release refuse
that read, so firmware tells the parts apart by it: a refused reply means a part without the
register, and the value gives the revision of one with it. A later metal revision raises bits 7:0.
A write, a read and clear and a stream start at address 9 are refused in every release and change
nothing (interface, Registers).

The ECO level's figures equal fec_rx_1000b's except for these (run 013): setup at SS +21.2 ps,
hold at FF +14.1 ps, power 79.4 mW. Its reply registers keep +94.6 ps of setup, and its LEF
equals release 1.0's. Take its views from build/fec_rx_1000b_eco2/views.

Release 1.1
-----------

Release 1.1 changes the function of the six event counters only. They saturate at 2^32 - 1
instead of wrapping (specification, Counters), so a monitor that reads and clears them once a
second can no longer take a wrapped count for a small one. The change is a functional ECO on the
routed release 1.0 database: 371 cells ahead of the counter registers' D pins (365 of the patch
and 6 of its repair), placed in free sites with every release 1.0 cell held, and only the changed
nets routed again. Outline, pins, pin order,
placement, clock tree and LEF abstract are those of release 1.0, which the sign-off command's
frozen and rebuilt checks confirm for run 009. Take every view from the release 1.1 run
(build/eco1/views of ``make signoff``). The LEF equals the committed release 1.0 abstract word
for word, so a top placed with release 1.0 needs no floorplan change. Netlist, GDS, SPEF, Liberty
and SDC are new, and the figures of run 009 replace release 1.0's where they differ:

================================= ================ ================
figure                            release 1.1      release 1.0
================================= ================ ================
setup at SS                       +31.9 ps         +34.9 ps
hold at FF                        +13.5 ps         +13.1 ps
mean clock arrival, SS, TT, FF    311.4, 234.8,    311.5, 234.8,
                                  191.1 ps         191.2 ps
port skew at SS                   45.3 ps          45.4 ps
power, functional workload at SS  73.8 mW          73.8 mW
static drop, VDD and VSS          0.86%, 0.97%     0.86%, 0.97%
cells                             56,167           55,796
================================= ================ ================

The worst setup path of release 1.1 is still decoder 3's first stage after the schedule select, at
+31.9 ps, 3.0 ps less than in release 1.0. The counter paths through the cells that the ECO added
follow at +32.0 ps.

Release 1.2: fec_rx_1000
------------------------

fec_rx_1000 is the release 1.1 function closed at 1000 MHz, for a lane that carries 128 Gb/s. It
drops into the fec_rx site: outline, keep-out, macro sites, pins, pin order and slice sites are
those of fec_rx, and its LEF abstract equals the committed release 1.0 abstract word for word. Its
wiring is held inside that abstract's obstruction box, and the views stop if any shape lies outside
it. What differs for the top is the clock and the figures below, which come from the release 1.2
run, run 011 (the trial, run 010, gave the same database). Take the netlist, GDS, SPEF, Liberty and
SDC from the speed grade's own views (build/fec_rx_1000/route/views of ``make signoff``), each of
whose Liberty corners is written in a session of its own.

The functional clock is 1000 MHz with the same uncertainties and derates, and the port budgets stay
425 ps in and 530 ps out from the mean clock arrival, because they stand for the neighbours'
delays. Scan shift stays at 100 MHz. The port registers lie within 22.4 ps of the mean arrival at
SS, against a limit of 50 ps, since the reset register has a clock buffer of its own.

======================================= =============== =============== ===============
figure                                  SS              TT              FF
======================================= =============== =============== ===============
mean clock arrival                      312.2 ps        234.5 ps        190.1 ps
registers, earliest to latest (early)   272.5 to 313.3  199.4 to 238.3  158.6 to 196.1
register files (early, mean of 2 pins)  275.0 to 295.3  206.4 to 223.8  167.2 to 183.0
rx_data setup                           -151 to -122    -121 to -105    -103 to -90
rx_data hold                            154 to 177      123 to 141      105 to 123
rx_ctrl, rx_valid setup                 -79 to -49      -66 to -51      -61 to -50
rx_ctrl, rx_valid hold                  140 to 170      116 to 135      100 to 118
tx_* clock to output                    386 to 417      289 to 309      232 to 248
======================================= =============== =============== ===============

The port figures are those of the speed grade's Liberty models, in ps against the clock edge at the
clk pin, as in Port budgets below. Setup at SS is +20.6 ps and hold at FF +13.5 ps (+36.0 ps at
SS).

Power in functional mode at SS is 79.0 mW per lane at 1000 MHz: 3.8 mW in the clock tree, 4.8 mW
in registers, 4.7 mW in combinational logic and 65.7 mW in the register files, whose Liberty and
specification figures add as described under Power. The specification's register-file figures
scale with the clock to 1.07 and 1.6 mW. 10.7% of the cells are SLVT, against 4.4% in fec_rx, and
leakage is 2.5 mW. The static drop is 0.79% on VDD and 0.84% on VSS, within the 1.0% that the top
leaves the block, because the speed grade's M8 straps are 1.7 um wide instead of 1.0. The M9
supply pins are those of fec_rx.

Outline and pins
----------------

The block's outline is a rectangle of 160.758 by 115.020 um, fixed at RTL freeze (run 006). The
north-east corner, from (120.528, 76.680) to (160.758, 115.020), is a keep-out for the lane's
process and temperature monitor, which belongs to another owner. The block has no cells, no wires
and no supply metal there, and its footprint leaves the corner out. The LEF abstract (``CLASS
BLOCK``, ``SIZE 160.758 BY 115.02``) gives the footprint as an OVERLAP polygon, the L of the die
less the corner, and obstructs the same L on every layer it lists, the implant layers, M1 to M9 and
Pad, from 0.715 um up. No obstruction and no pin of the block lies in the corner.

To place the monitor, the chip top reads the abstract with a technology LEF that declares the
OVERLAP layer (``LAYER OVERLAP TYPE OVERLAP ; END OVERLAP``), places fec_rx, and places the monitor
inside the corner. The kit's technology LEF has those lines commented out. Read with it, OpenROAD
warns that the layer is undefined (ODB-0176) and drops the abstract's whole OBS section, so the
block shows no obstruction at all. A tool that takes the SIZE rectangle as the footprint, and not
the OVERLAP outline, sees the monitor overlapping fec_rx. The monitor's pins, wires and supply in
the corner are the chip top's to route, on any layer.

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

The mean arrival is the sign-off command's, in functional mode. The port budgets count from the
clock at the register nearest to it (see Views).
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
flop takes its scan input. The tester drops ``scan_en`` after the last shift edge and raises it again
before the next shift, within the 3 ns input budget of the shift mode. Sign-off's shift mode leaves
``scan_en`` free, so its paths to the SE pins of the scan flops (spare flops included) and to the
test enable of the seven clock gates are timed there for setup and hold at every corner.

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

The worst hold slack at FF is +13.1 ps in release 1.0 and +13.5 ps in release 1.1, and +37.6 and
+36.5 ps at SS. Every path under 15 ps at FF was
repaired to 15 ps on extracted parasitics, so about 13 ps is left for what the top adds, since a
block often reads a few ps worse hold at the top than alone. The worst hold paths are scan and
functional hops from the free-running registers to registers under the row gate. Setup at SS has
+34.9 ps in release 1.0 and +31.9 ps in release 1.1, on decoder 3's first stage.

What sign-off did not check
---------------------------

The DRC deck ran on 41 of the die's 204 windows, as the sign-off command draws them. ASAP7 has no
LVS deck, so LVS traced metal and vias to the cells' pins and extracted no device. The register
files are black boxes in the GDS, taken as their LEF pins. Timing through the register files rests
on their typical-only views, and their power on those views plus the specification's figures, so
both are estimates. The rtl check rests 51 of 14,295 compare points on 20,000 random cycles.

Views
-----

``make eco1-views`` writes every view of the release 1.1 database into build/eco1/views, and
``make views`` those of release 1.0 into build/route/views. make signoff runs both. The release 1.1
views of run 017 are:

=============================== ============== =================================================
file                            bytes          contents
=============================== ============== =================================================
fec_rx.gds                      94,061,842     layout, register files as empty cells
fec_rx.lef                      44,773         abstract: pins, L-shaped outline and obstructions,
                                               M9 supply pins, equal to the committed release
                                               1.0 abstract
fec_rx.v                        6,641,409      netlist without filler and tap cells
fec_rx_slow.lib, _typical,      about 226,000  timing models at SS, TT and FF, from extracted
_fast                                          parasitics, without port driving cells
fec_rx_slow.spef, _typical,     103,543,307    parasitics, each (one set of rules serves all three)
_fast
fec_rx_func_slow.sdc and five   1,656 to 1,830 standalone constraints per mode and corner
more
fec_rx_slices.tsv               60,824         slice sites in block coordinates
fec_rx_scan_chains.tsv          225,646        order of the 16 scan chains, unchanged
port_figures.txt                1,730          port figures of the timing models
MANIFEST.txt                                   sizes and sha256 of the above, and the commit
=============================== ============== =================================================

Each SDC stands alone for one mode and corner. It names the clock, uncertainties, derates, the case
value 0 of scan_en in the func mode (scan_en is free in shift) and the port drive and load. Its port
delays are the specification's budgets, counted from the clock at one register, the one nearest the
mean clock arrival. This is how sign-off times the ports. There a port delay has that register as
its reference pin, and OpenSTA takes the register's late clock arrival for a ``-max`` delay and its
early arrival for a ``-min`` delay. The SDC writes both arrivals of its corner as numbers, for
example 333.9 ps and 289.0 ps at u_window.g_entry[26].shifted_valid[0] at SS. They lie 22.4 ps
either side of the mean at SS, 16.4 ps at TT and 13.1 ps at FF, mostly from the 5% late and early
derates on the clock path. The release 1.0 views counted every delay from the mean, so their input
slack was higher and their output slack lower than sign-off's by about those amounts.

The ECO moved no clock buffer, and the release 1.1 SDCs of run 009 take arrivals within 0.4 ps of
these (333.9 and 289.0 ps at SS, at a neighbouring window register). We read each SDC alone in
OpenSTA with fec_rx.v, the kit Liberty of its corner and the SPEF of its corner, all from run 008
with the views script of release 1.1, and compared the worst input and output slack with sign-off's timing
reports of the same run:

=====  =======  ============  =============  ===============  ===============
mode   corner   slack         sign-off (ps)  standalone (ps)  difference (ps)
=====  =======  ============  =============  ===============  ===============
func   slow     input setup   114.89         114.91           +0.02
func   slow     output setup  325.98         325.96           -0.02
func   slow     input hold    55.77          55.72            -0.04
func   slow     output hold   72.27          72.31            +0.04
func   typical  input setup   258.04         258.02           -0.02
func   typical  output setup  382.36         382.38           +0.02
func   typical  input hold    38.04          38.05            +0.01
func   typical  output hold   43.15          43.14            -0.01
func   fast     input setup   326.95         326.91           -0.05
func   fast     output setup  413.66         413.71           +0.05
func   fast     input hold    29.00          29.04            +0.04
func   fast     output hold   26.87          26.84            -0.04
=====  =======  ============  =============  ===============  ===============

Every functional figure agrees within 0.05 ps, which is the rounding of the arrivals to 0.1 ps.

In the shift mode scan_en is free, in sign-off and in the standalone SDCs alike. Run 016 read the
shift SDCs of its release 1.0 views alone in the same way, with the kit Liberty, and compared them
with sign-off's timing of the same database (the slack items of ``signoff run``):

=======  ==============================  =============  ===============
corner   slack                           sign-off (ps)  standalone (ps)
=======  ==============================  =============  ===============
slow     input setup (scan_en to SE)     4906.2         4906.20
slow     output setup                    6789.3         6789.29
slow     output hold                     72.27          72.31
typical  input setup (scan_en to SE)     5351.5         5351.47
typical  output setup                    6845.7         6845.72
typical  output hold                     43.15          43.14
fast     input setup (scan_en to SE)     5588.8         5588.71
fast     output setup                    6877.0         6877.04
fast     output hold                     26.87          26.83
=======  ==============================  =============  ===============

They agree to the 0.1 ps that sign-off prints. The worst output path in shift starts at a register
behind a clock gate (g_decoder[4].u_decoder.stage2_first[4] to scan_out[15]) in both. With scan_en
held at 1, as the shift SDCs had it up to release 1.4, OpenSTA disabled the kit clock gate's
unconditional CLK to GCLK arc, because the gate's conditional fall arc (``when : "(ENA) + (!ENA *
SE)"``) was then true, and the standalone reading left the gated registers unclocked (run 008). A
chip top that holds scan_en at 1 in its own shift mode, with the kit Liberty, will find the same;
with scan_en free they are timed.

To hold the slice registers in a chip top that flattens the block or places it again, run
scripts/check_slices.tcl on the top's database with the sites table of the views, the block's
instance name as a prefix and its placement::

    SLICES_DB=top.odb SLICES_SITES=fec_rx_slices.tsv SLICES_PREFIX=lane3/ \
        SLICES_ORIGIN="500 200" SLICES_ORIENT=R0 SLICES_SIZE="160.758 115.020" \
        openroad -no_init -exit scripts/check_slices.tcl

It fails when a slice register lies more than 1 um from its site.
