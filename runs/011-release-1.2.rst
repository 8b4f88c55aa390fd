011: release 1.2, all three levels in one run
=============================================

Run 011 is the release 1.2 run. It is one ``make signoff`` from an empty build folder on a clean
clone of commit f84ff92, with ``SIGNOFF_ARGS=--record`` and ``RUN_NAME=011``. Nothing in flow/,
scripts/, constraints/, signoff/ or the Makefile changed after commit 15159ff, so every step ran on
the last change to any script. The run built release 1.0 from the locked RTL, signed it off,
applied the release 1.1 ECO to its routed database and signed that off, built the speed grade
fec_rx_1000 from the release 1.1 RTL at 1000 MHz and signed it off, ran our own checks on all three
databases and built the views of release 1.1 and of the speed grade. It took 135.5 minutes on
this machine (15 cores, 48 GB).

Tool lines
----------

From the run's log (``make signoff``)::

    signoff: command passed (1197 s)
    SIGNOFF PASS fec_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: command-eco1 passed (918 s)
    SIGNOFF PASS fec_rx-eco1: 30 passed; not applicable: antenna, levels, faults, record
    signoff: command-fec_rx_1000 passed (520 s)
    SIGNOFF PASS fec_rx_1000: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff: failed steps: none
    42 passed, 0 failed
    real    135m31.209s

The recorded figures of all three configurations equal the committed rows of runs/signoff.csv
(runs 009 and 010), so ``--record`` left the file unchanged.

The locked files that the command compares with by itself were, beside this clone, an older set of
14 files that did not yet hold the speed grade's limits. In the run above the lock item therefore
passed on those 14 files, and for fec_rx_1000 it noted that the configuration includes no locked
limits. The set was renewed to the current 40 files, ``signoff lock`` passed, and the lock item of
each configuration passed alone: files and pending in all three, and the limits item of fec_rx
and fec_rx_1000, which found each level's locked limits included. Then ``signoff run CONFIG --release -j 5`` on
the same build, the three side by side::

    SIGNOFF PASS fec_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fec_rx-eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS fec_rx_1000: 30 passed; not applicable: frozen, antenna, levels, faults

Before the set was renewed, ``--release`` of fec_rx and fec_rx-eco1 had passed with the older
set, and one of fec_rx_1000 was stopped when its lock note was seen. The lines above are the runs
with the current set, each in its own output folder.

Release 1.0 and release 1.1 as before
-------------------------------------

Release 1.0's final netlist, DEF and database are byte-equal to run 008's. The GDS has the same
size, and 984 bytes differ, its time stamps. Release 1.1's final netlist and DEF are byte-equal to
run 009's, and its LEF equals views/release-1.0/fec_rx.lef. Their sign-off figures equal runs 008
and 009 in every recorded figure: setup at SS +34.9 and +31.9 ps, hold at FF +13.1 and +13.5 ps,
port skew 45.4 and 45.3 ps, clock pin slew 46.0 ps, drop 0.97% (VSS), power 73.81 and 73.84 mW.

The speed grade
---------------

The speed grade's final netlist, DEF and database are byte-equal to those of run 010's third pass,
which was built in passes from a reused build folder. Its LEF equals views/release-1.0/fec_rx.lef,
and its slice sites file equals release 1.0's.

=============================== ============== ============== =======================================
figure                          release 1.0    fec_rx_1000    note
                                (run 011)      (run 011)
=============================== ============== ============== =======================================
clock                           937.5 MHz      1000 MHz
setup at SS                     +34.9 ps       +20.6 ps       shift mode +6,470 ps at 100 MHz
hold at FF, at SS               +13.1, +37.6   +13.5, +36.0   shift hold at FF +13.5
port skew at SS                 45.4 ps        22.4 ps        limits 53.3 and 50 ps
clock pin slew at TT            46.0 ps        37.0 ps        limit 60 ps
clock skew at SS                62.5 ps        48.5 ps
mean clock arrival SS, TT, FF   311.5, 234.8,  312.2, 234.5,  the sign-off command's
                                191.2 ps       190.1 ps
static drop VDD, VSS            0.86, 0.97%    0.79, 0.84%    1.0% goal on the speed grade
power, func at SS               73.8 mW        79.0 mW        register files 61.6 and 65.7 mW
  clock, registers, logic       3.5, 4.5, 4.2  3.8, 4.8, 4.7
  leakage                       2.2 mW         2.5 mW
cells (placed_cells)            55,796         56,012         +216
cell area                       7,105.5 um2    7,115.2 um2    +0.14%
SLVT share                      4.4%           10.7%          5,973 of 56,012, budget 15%, limit 25%
synthesized cells (sign-off)    55,412         55,526         release 1.1 RTL at 1.0 ns
wire length                     380,735 um     389,342 um
vias                            628,502        633,002
hold buffers                    2,014          2,018          63 from the ECO stage
slice registers at their sites  1,005, 0.000   1,005, 0.000   release 1.0's sites
=============================== ============== ============== =======================================

Hold buffers of the speed grade by class (make fec_rx_1000-report-hold-buffers): port 662,
register-file input 654, scan hop 492, functional 210, in 1,149 chains.

Insertion delay of the speed grade from the clk pin (make fec_rx_1000-report-clock-groups, early
arrivals, and the sign-off command's mean):

========== ============== ============================= =============================
corner     mean arrival   registers, earliest to latest register files, group means
========== ============== ============================= =============================
SS         312.2 ps       272.5 to 313.3 ps             275.0 to 295.3 ps
TT         234.5 ps       199.4 to 238.3 ps             206.4 to 223.8 ps
FF         190.1 ps       158.6 to 196.1 ps             167.2 to 183.0 ps
========== ============== ============================= =============================

Worst paths of the speed grade, functional mode, from the sign-off command's reports:

===== ============================== ========================================== ======== =========
check start                          end                                        unit     slack (ps)
===== ============================== ========================================== ======== =========
setup u_ingress.row_q[83]            u_control.schedule[3]                      control  +20.6
setup u_ingress.row_q[83]            u_control.schedule[4]                      control  +21.7
setup u_ingress.row_q[83]            u_control.schedule[0]                      control  +24.1
setup u_ingress.row_q[83]            u_control.schedule[9]                      control  +24.4
setup u_ingress.row_q[83]            u_control.schedule[2]                      control  +25.1
hold  u_ingress.row_q[26]            bank 1 write data                          vbuffer  +13.5
hold  u_ingress.row_q[58]            g_decoder[0] stage2_second[4]              decoder  +13.5
hold  u_ingress.row_q[4]             bank 0 write data                          vbuffer  +13.7
hold  u_ingress.row_q[20]            u_window.g_entry[7] shifted_bit[6]         window   +14.1
hold  u_ingress.row_q[35]            bank 2 write data                          vbuffer  +14.3
===== ============================== ========================================== ======== =========

Setup is held by the schedule update, from an ingress row register into the schedule registers.
Hold is held by the ECO stage's 15 ps margin at FF, less what rerouting its buffers took back.

The views (build/fec_rx_1000/route/views, MANIFEST naming commit f84ff92 and run 011) hold the
Liberty, SDC per mode and corner, netlist, SPEF, GDS, LEF, slice sites and scan chains. Each
corner's Liberty is written in a session of its own, and the clock-to-output of tx_data reads 386
to 417 ps slow and 232 to 248 ps fast, so the fast view does not carry the slow delays.

Our own checks
--------------

All passed, on each database as the step names say:

- release 1.0: the views' bad-input check, slices and their bad input, floorplan and keep-out and
  its bad input, cells and SLVT, reset simulation of the synthesized and final netlists, scan
  flush through all 16 chains
- release 1.1: slices, floorplan and keep-out, cells and SLVT, both reset simulations, scan
  flush, the saturation test (2,531 checks) and its bad inputs (266 and 284 failures, as they must)
- fec_rx_1000: slice sites equal to release 1.0's file, slices, floorplan and keep-out, cells and
  SLVT (10.7%), both reset simulations, scan flush, the patched model's self-test and the
  saturation test on its own copy
- the reports: hold buffers and clock groups of release 1.0 and of the speed grade, and both
  layout pictures

Stage times
-----------

From the run's log and the stages' time files:

=============================================== ======== ========== ============
step                                            threads  time       peak memory
=============================================== ======== ========== ============
release 1.0 synthesis to placement              8        552 s      1.3 GB
speed grade synthesis to placement, beside it   7        559 s      1.3 GB
release 1.1 synthesis, beside them              1        141 s      -
release 1.0 tree to views                       12       2,405 s    -
  tree, global route                            12       81, 136 s  2.1 GB
  detailed route                                12       1,271 s    20.6 GB
  hold and clock ECO stage                      12       745 s      22.6 GB
release 1.1 ECO with its GDS and views          12       928 s      22.8 GB
release 1.0 sign-off, beside the ECO            -j 3     1,197 s    -
speed grade tree to views                       8        3,267 s    -
  tree, global route                            8        111, 179 s 2.2 GB
  detailed route                                8        1,809 s    19.4 GB
  hold and clock ECO stage                      8        976 s      21.7 GB
release 1.1 sign-off, beside it                 -j 4     918 s      -
speed grade sign-off                            -j 8     520 s      -
own checks and reports, all three               1        about 8 min
whole run                                                135.5 min
=============================================== ======== ========== ============

The run took 135.5 minutes, against the 3.7 hours estimated from run 009's times, because release
1.0's detailed route and ECO stage took 1,271 and 745 s here against 2,104 and 1,387 s in run 009
on the same scripts and the same result. It is well under the four and a half hours that allow
one run for the release.

CI
--

``bash .ci/run`` on a clean clone of commit 1ff56ad, which carries this record, with an empty HOME
passed its 22 steps in 12 min 9 s, with nothing else running.

Not checked
-----------

- DRC ran on 41 of the die's 204 windows in each configuration, as the command draws them, and
  LVS traced metal to pins, since the kit has no LVS deck.
- Register-file timing rests on typical-only views, and their power adds the specification's
  per-macro figures to those views.
- The rtl check leaves 51 syndrome points to random cycles in each configuration.
