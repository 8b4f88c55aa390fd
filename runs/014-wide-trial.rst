014: fec_rx_wide, trial
=======================

Run 014 is the first build of fec_rx_wide, release 1.1's function on an outline of 192.348 by
96.120 um for the 400G cable chip. It ran in steps (``make fec_rx_wide-TARGET``) from an empty
build folder, 8 threads throughout, and built the level twice: the first pass from synthesis on the flow
scripts of commit ed2fe2e, the second from the spare stage on those of 4177686, whose only change is the spares'
clearance from the keep-out. The views of the second pass and its sign-off ran on b90564e, which
adds the committed LEF.

Floorplan
---------

The first floorplan stopped in the grid stage twice, each time on a channel that pdngen could not
repair (PDN-0179):

- Above the high delay-line half: the macro's origin lies on the 2.16 um grid that its M4 pins and
  the rows share, so its top stands at 56.080 um, 1.70 um below the keep-out (57.780). With fec_rx's
  1.08 um halo, the 0.62 um strip between halo and keep-out held a row over the macro and a stub of
  the M7 grid. The level's halo is 1.70 um, which meets the keep-out.
- Between the two lowest bank levels: snapped down from the quarters of the core, the bank origins
  stood at 4.32, 25.92, 49.68 and 73.44 um, and the lowest two halos were 1.40 um apart. The levels
  now stand 23.76 um apart from 2.16 um, so every gap between halos is 3.56 um and the lowest halo
  reaches below the core edge.

Placed:

========================== ===================================================================
figure                     fec_rx_wide, run 014
========================== ===================================================================
die                        192.348 x 96.120 um, 18,488.5 um2; keep-out (152.118, 57.780) to the
                           corner
banks                      columns at 6.480 and 28.890 um, east edge 34.970 um; levels at 2.16,
                           25.92, 49.68 and 73.44 um
delay line                 low half at (172.098, 2.160), high half at (157.248, 28.080), both
                           pins east; the high half's east edge 6.49 um west of the low half
slices                     ingress at 1.30 um, syndrome at 20.74 um, window 37.15 to 152.93 um
                           (pitch 3.31 um, fec_rx 2.45), payload at 185.87 um and data at
                           188.57 um over the 209 rows below the cut row
spares                     89 clusters (59 on the grid), 1,068 cells, 122.0 um2, furthest cell
                           10.92 um after global placement; reply cluster at (168.65, 21.60)
starting utilization       0.508 with the spares (fec_rx 0.499)
setup after placement      +117 ps, ideal clocks
========================== ===================================================================

The floorplan picture (doc/layout_wide.png, drawn from the second pass's final database) shows the
window over the west two thirds of the centre, the decoders east of it and under the keep-out, the
control unit south of the decoders, and the egress between the high delay-line half and the tx
pins.

The floorplan check passed on the placed and routed databases with the wide settings. On the
placement with one cell moved to (153.118, 58.050) um, inside the specification's keep-out, it
fails (``FAIL: keep-out: cell _052720_``), while the release 1.3 check passes that cell and instead
fails the outline and reports 115 legal rows and many legal cells inside the keep-out that it
rebuilds from a third of the height.

Tree and global route
---------------------

========================== ======================= =======================
figure                     first pass              second pass
========================== ======================= =======================
tree: setup / hold at FF   +23.3 / +15.0 ps        +23.3 / +15.0 ps
tree: port skew            28.9 ps                 29.9 ps
global route: overflow     0 on every layer        0 on every layer
global route: wire length  493,512 um              493,381 um
global route: setup / hold +27.2 / +15.0 ps        +23.7 / +15.0 ps
global route: port skew    33.7 ps                 36.9 ps
SLVT                       10.5% of 56,904         10.5% of 56,869
========================== ======================= =======================

Slacks at the tree and global route are the flow's own, at SS with OCV and uncertainty and with
scan flops and clock gates in the netlist; its repair holds setup above a 10 ps margin and hold at
FF above 15 ps. Before the global
route's repair the worst setup endpoint was decoder 0's result bit (+0.7 ps), which two resizes took
to +25.5 ps. The congestion map of the first pass used 55.3% of M2, 50.9% of M3 and 32.1% of M4,
with no overflow anywhere, so the staggered delay line's pin edges (J4) route without a hot spot.
Both passes went on to detailed routing, which ended with 0 violations.

The clock tree spans 192 um. Its port registers stayed within 37.8 ps of the mean arrival at
sign-off (limit 53.3 ps; fec_rx 45.4 ps over 160 um). The worst is tx_data[92]'s register, early;
no port register needed a clock buffer of its own.

Sign-off
--------

The first pass passed sign-off (with ``--record``, so the record was written, not compared)::

    SIGNOFF PASS fec_rx_wide: 29 passed; not applicable: frozen, antenna, levels, faults, record

but our spare check failed on it: ``FAIL: cluster 58 overlaps the hard blockage``. Detailed
placement had moved the NOR2 spare_58_nor2_0 three rows up, to (151.686, 57.780), west of the
keep-out and outside it, and the cluster's extent then wrapped the keep-out's south-west corner.
The spare stage now keeps each cluster 1.08 um clear of the keep-out
(settings(spare_keepout_clearance)), and the second pass passed the spare check on its placed and
final databases. The first pass's figures were setup +40.2 ps, hold +14.4 ps at FF, power 74.5 mW
and port skew 31.2 ps.

The second pass::

    SIGNOFF PASS fec_rx_wide: 29 passed; not applicable: frozen, antenna, levels, faults, record

and again without ``--record`` on commit 97b41b5, after its rows were committed, comparing them::

    SIGNOFF PASS fec_rx_wide: 30 passed; not applicable: frozen, antenna, levels, faults

==================================== ===================== ===========================
figure                               fec_rx, run 013       fec_rx_wide, run 014
==================================== ===================== ===========================
setup at SS                          +34.9 ps              +33.7 ps
hold at FF / SS                      +13.1 / +37.6 ps      +13.7 / +36.8 ps
port skew at SS                      45.4 ps               37.8 ps
clock pin slew at TT                 46.0 ps               43.1 ps
mean clock arrival SS / TT / FF      311.5 / 234.8 /       309.9 / 230.5 /
                                     191.2 ps              185.6 ps
SLVT                                 4.4% of 55,796        10.5% of 56,997
cells placed                         55,796                56,997 (1,068 spares)
cell area                            7,105.5 um2           7,232.5 um2
starting utilization                 0.499                 0.508 with the spares
wire length                          380,735 um            391,867 um
static drop VDD / VSS                0.86% / 0.97%         0.77% / 0.81% (goal 1.0%)
power at SS                          73.8 mW               74.4 mW
hold buffers                         2,014                 2,015
die area                             18,490.4 um2          18,488.5 um2
==================================== ===================== ===========================

The worst setup path is decoder 0's second stage to its virtual result bit (+33.7 ps), then decoder
1's result position to the window's landing register near_update_q[48] (+37.4 ps). The worst hold
path at FF runs from ingress row_q[91] to bank 5's write data (+13.7 ps), a register-file input as
in every release. Hold buffers by class: port 735, register-file input 514, scan hop 691,
functional 75; 128 of them from the ECO stage.

SLVT is 10.5% against fec_rx's 4.4%. The flow's repair swaps cells to SLVT only on the paths that it
repairs, and on the wide die the repair in global placement left 11.1% of the cells SLVT (5,971 of
54,007; release 1.0 had 4.7% at that point, run 010). Later stages kept the count at 5,972. The
share is under the 25% limit and under the 15% budget that the level plans, as fec_rx_1000 does,
and that every stage checks. Which of the longer wires drove the swaps was not traced.

Our own checks on the second pass all passed: slices (1,005 at 0.000 um from their sites),
floorplan and scan (16 chains hold all 4,259 scan flops, the 89 spare flops among them), the
floorplan check on the bad wide placement, SLVT, spares, reset simulation of the synthesized and
final netlists, the scan flush (16 chains of 266 and 267 flops), the patched model's self-test, the
saturation test and the views' checks with their bad inputs. The LEF of both passes is the same file
byte for byte, and is committed as views/release-1.4/fec_rx.lef.

Stage times of the second pass, 8 threads: stitch 87 s, placed 73 s (global placement 440 s in the
first), tree 100 s, global route 211 s, detailed route 2,051 s (20.0 GB), ECO stage 1,223 s
(23.4 GB), finishing 80 s, GDS 11 s, views about 150 s; sign-off 592 s at -j 8.

Release 1.0 unchanged
---------------------

The shape settings' defaults are fec_rx's. Release 1.0's synthesis and stages from the floorplan to
the slices, built on commit 30cc98b and on ed2fe2e, gave byte-equal databases
and slice sites (floorplan, io, macros, tapcell, pdn, scan and slices; the synthesized netlists
differ only in the source paths of their attributes). The release run compares the final netlists
and DEFs.
