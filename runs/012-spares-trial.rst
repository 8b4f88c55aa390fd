012: spare cells and the metal ECO, trial
=========================================

Run 012 is the first build of fec_rx_1000b, the speed grade with spare cells, and of the metal-only
ECO fec_rx_1000b-eco2 on its routed database. fec_rx_1000b ran in steps from an empty build folder
(``make fec_rx_1000b-TARGET``) on the scripts of commit 745144c, except that the spare stage then
did not yet add the spares to the starting area (see Utilization). The ECO stage ran three times on
that database; the third ran the scripts of 745144c.

Spares
------

The spare stage runs inside the stitch stage, after global placement, so the spare flops join the
16 chains with every other flop. Each cluster holds one cell of each planned type in four rows
(1.46 by 1.08 um before legalization): the scan flop, then XOR2, AOI22 and the tie cell, then
OAI22 and the two NAND2, then the two NOR2, the two inverters and the buffer.

Tried on fec_rx_1000's global placement from run 011, a square grid at 15 um pitch gave 80 grid
clusters and 94 in all, 1.8% of the cell area. The
staggered grid at 19 um reaches every open point within 11 um with fewer sites, and the strips
that a 15 um grid missed (the ingress strip west of the bank columns, the egress strip between the
delay line and the payload and data columns) get clusters of their own where a cell is out of
reach:

====================================== =================================================
figure                                 fec_rx_1000b, run 012
====================================== =================================================
clusters                               77 (60 on the grid, 16 for cells out of reach,
                                       1 beside the reply registers)
cells                                  924: 154 INVx1, 77 each of BUFx2, XOR2x2, AOI22x1,
                                       OAI22x1, SDFHx1, TIELOx1, 154 each of NAND2x1, NOR2x1
area                                   105.5 um2, 1.46% of the 7,247 um2 of standard cells
worst distance, cell to cluster        10.97 um after global placement, 11.05 um routed
largest cluster after legalization     2.70 x 2.16 um (spare_29)
reply cluster                          spare_17, 2.51 um from the middle of the 33 reply
                                       registers, in the delay line's pin channel
====================================== =================================================

The plan's about 55 clusters assumed the grid alone. The reach of 12 um is the binding rule: the
strips beside the macro columns are narrower than a cluster with its margin in places, so cells
there need a cluster in a nearby gap, and 16 more clusters went there.

``make fec_rx_1000b-check-spares`` passed on the placed and the final database, and failed as it
should on fec_rx_1000's final database (``FAIL: no spare clusters``) and on a copy with one spare
NAND2 input moved off its tie (tests/cases/spares_untied.tcl).

fec_rx_1000b against fec_rx_1000
--------------------------------

The synthesized netlist is fec_rx_1000's (equal apart from the source paths in its attributes),
and the tree stage and every later one ran on 7 threads. Sign-off failed only on the record, as the
level had no row in runs/signoff.csv yet::

    SIGNOFF FAIL fec_rx_1000b (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

============================= ===================== ==========================
figure                        fec_rx_1000, run 011  fec_rx_1000b, run 012
============================= ===================== ==========================
setup at SS                   +20.6 ps              +20.5 ps
hold at FF / SS               +13.5 / +36.0 ps      +9.6 / +34.3 ps
SLVT                          10.7% of 56,012       10.4% of 57,217
port skew at SS               22.4 ps               14.8 ps
clock pin slew at TT          37.0 ps               37.0 ps
static drop VDD / VSS         0.79% / 0.84%         0.79% / 0.84%
power at SS                   79.0 mW               79.4 mW
cells placed                  56,012                57,217 (924 spares)
cell area                     7,115.2 um2           7,247.0 um2
utilization (sign-off)        47.5%                 48.2%
wire length                   389,342 um            393,136 um
vias                          633,002               638,525
============================= ===================== ==========================

The worst setup path is the schedule write check again (ingress row_q[77] to control
schedule[3]). The worst hold path at FF runs from ingress row_q[0] to bank 0's write data, a
register-file input as in every release. The own checks all passed: floorplan and scan (16 chains
hold all 4,247 scan flops, the 77 spare flops among them), slices at their sites with the sites
equal to release 1.0's, SLVT, reset simulation of the final netlist, the scan flush and the spares.

Stage times: synthesis and placement 610 s, tree 93 s, global route 197 s, detailed route 2,051 s
(18.7 GB), ECO stage 1,082 s (21.6 GB), finishing 75 s, GDS and views 108 s.

Utilization
-----------

The floorplan check read 0.499 at the start, because the stage then left the spares out of the
starting area. The spare stage now adds their area, and on the same placement the check reads
0.506, inside the 50% band.

The ECO: revision register on spares
-------------------------------------

flow/eco2_cone.tcl writes the control unit's register cones from the routed database, and
scripts/eco2_points.py simulates them (8,192 vectors, a quarter of them reads of address 9) to find
where the revision term joins. The term (eco/revision_decode.v) maps onto 22 cells of the spare
types, 8 INVx1, 9 NAND2x1 and 5 NOR2x1, and each goes to the nearest free spare of its type.

First ECO: the read leg. The first join was the read leg of the accept decode, as planned: the
op and address decode net nearest the refused register (an AO21 input, five gates ahead of it).
Routed and extracted, it lost 70.7 ps at the schedule register::

    place3282/Y (BUFx3_ASAP7_75t_L)          26.5   749.1
    spare_24_inv_1/Y (INVx1_ASAP7_75t_L)      48.3   797.4
    spare_32_nand2_1/Y (NAND2x1_ASAP7_75t_L)  93.6   890.9
    _081238_/Y (AO21x1_ASAP7_75t_SL)          27.1   918.1
    ...
    u_control.schedule[3]$_SDFFE_PP0P_/D            1285.7
    slack (VIOLATED)                                 -50.2

The accept net drives the schedule and enable write enables as well as the reply, so in this
netlist the read leg lies on the block's worst path. A join ahead of the accept net is in series
with it wherever it goes. The joins now stand on the reply registers' own nets: the refused
register's D net (an AND with the term's complement) and the D nets of data bits 0, 8, 9 and 11
(an OR), where the reply registers had 150.4 ps of slack. The analysis now rejects a join whose
change reaches any register but the reply registers.

Second ECO: placement of the gates. With every pin weighted alike, the join gates settled between
the reply registers and the decode on the west edge, on spares 10 to 25 um from their loads. A
fixed pin now counts four times, so the joins take spare_17 (the reply cluster) and the clusters
beside it, and the decode's chain runs along the south edge.

Third ECO, on 745144c:

======================================== =============================================
figure                                   fec_rx_1000b-eco2, run 012
======================================== =============================================
spares used                              22: 8 INVx1, 9 NAND2x1, 5 NOR2x1 in clusters
                                         1, 6, 7, 8, 10 to 14, 16 and 17
distance to the furthest pin joined      3.2 to 56.6 um (the decode chain's nets)
nets                                     22 new, 24 with changed pins (8 op and address
                                         nets, 5 D nets, 11 tie nets), 55 neighbours
                                         moved by the router; 101 rerouted in all
layers changed                           V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7;
                                         M1 and the supply layers unchanged
components, pins, supply wiring          equal to fec_rx_1000b's (DEF comparison)
setup at SS, worst / reply registers     +20.5 / +150.4 ps before, +21.2 / +94.6 ps after
hold at FF, worst / reply registers      +9.6 / +20.8 ps before, +14.1 / +21.6 ps after
ECO stage                                1,073 s on 8 threads, 22.1 GB
======================================== =============================================

No hold repair was needed, so no spare buffer was used for it. Hold at FF rose from 9.6 to 14.1 ps
because the decode's first gate loads ingress row_q[0], the start of the old worst hold path.

Sign-off failed only on the record::

    SIGNOFF FAIL fec_rx_1000b-eco2 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

frozen passed with 0 changes in base_layers, ports, pins, pin_order, outline and clock_tree, and
cells_added, cells_removed, cells_moved and cells_resized are 0. equiv passed against files.synth,
fec_rx_1000b's synthesis with the cones of refused_q and value_q bits 0, 8, 9 and 11 from the
synthesis of the patched RTL (56,110 cells), as release 1.1 did for its counters. The whole
resynthesis of the patched RTL was not tried as files.synth. The spare check passed on the ECO
database: the 22 used spares are free and drive logic, the 748 unused gates are tied, open and
dont_touch.

The goal on nets_rerouted is 131, the trial's 101 with 30% for the neighbours, which follow the
router. The router moved 55 nets that the ECO did not touch, and nothing in the flow holds them:
the plan's "every other wire held" is not met, and the record lists them (make eco2-layers).
