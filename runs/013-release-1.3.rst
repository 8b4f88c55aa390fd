013: release 1.3, all five levels in one run
============================================

Run 013 is the release 1.3 run. It is one ``make signoff`` from an empty build folder on a clean
clone of commit 745144c, with ``SIGNOFF_ARGS=--record`` and ``RUN_NAME=013``, after the copy of the
locked files beside the clone was renewed. No file in flow/, scripts/, constraints/, signoff/,
eco/ or the Makefile changed after 745144c, so every step ran on the last change to any script.
The run built release 1.0, the release 1.1 ECO, the speed grade fec_rx_1000, the tape-out part
fec_rx_1000b with spare cells and its metal ECO fec_rx_1000b-eco2, signed off all five, ran our own
checks on all five databases and built the views. It took 212.3 minutes on this machine (15 cores,
47 GB), under the four and a half hours that would have split the release into two runs.

Tool lines
----------

From the run's log::

    signoff: command passed (1142 s)
    SIGNOFF PASS fec_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: command-eco1 passed (949 s)
    SIGNOFF PASS fec_rx-eco1: 30 passed; not applicable: antenna, levels, faults, record
    signoff: command-fec_rx_1000 passed (862 s)
    SIGNOFF PASS fec_rx_1000: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff: command-fec_rx_1000b passed (570 s)
    SIGNOFF PASS fec_rx_1000b: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff: command-eco2 passed (529 s)
    SIGNOFF PASS fec_rx_1000b-eco2: 30 passed; not applicable: antenna, levels, faults, record
    signoff: failed steps: none
    72 passed, 0 failed
    real    212m18.571s

The lock item inside the run read ``0 of 41 locked files are missing or changed`` in every
configuration. ``--record`` left the rows of the first three levels as they were and added those of
fec_rx_1000b and fec_rx_1000b-eco2 to runs/signoff.csv. Then ``signoff run CONFIG --release`` on the
same build, each in its own output folder (fec_rx, fec_rx-eco1 and fec_rx_1000 while the run went
on, in threads it left free, the last two after it)::

    SIGNOFF PASS fec_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fec_rx-eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS fec_rx_1000: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fec_rx_1000b: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fec_rx_1000b-eco2: 31 passed; not applicable: antenna, levels, faults

Releases 1.0 to 1.2 as before
-----------------------------

The final netlists and DEFs of release 1.0, release 1.1 and fec_rx_1000 are byte-equal to run
011's, and release 1.0's database too, so spare insertion off and the new settings files left them
as they were. fec_rx_1000b's final netlist and DEF equal those of the trial, run 012, and the ECO
level's figures equal the trial's third ECO.

fec_rx_1000b
------------

Every figure equals run 012's (runs, run 012, fec_rx_1000b against fec_rx_1000), and the starting
utilization, now with the spares in the starting area, reads 0.506 in the floorplan check.

============================= ===================== ==========================
figure                        fec_rx_1000           fec_rx_1000b
============================= ===================== ==========================
setup at SS                   +20.6 ps              +20.5 ps
hold at FF / SS               +13.5 / +36.0 ps      +9.6 / +34.3 ps
SLVT                          10.7% of 56,012       10.4% of 57,217
port skew at SS               22.4 ps               14.8 ps
static drop VDD / VSS         0.79% / 0.84%         0.79% / 0.84%
power at SS                   79.0 mW               79.4 mW
cells placed                  56,012                57,217 (924 spares)
cell area                     7,115.2 um2           7,247.0 um2
starting utilization          0.499                 0.506
utilization (sign-off)        47.5%                 48.2%
wire length                   389,342 um            393,136 um
hold buffers                  2,018                 2,258 (185 from the ECO stage)
============================= ===================== ==========================

Worst paths: setup from ingress row_q[77] to control schedule[3] (the schedule write check), hold
at FF from ingress row_q[0] to bank 0's write data. fec_rx_1000b has 801 hold buffers on scan hops, against
492 in fec_rx_1000, and its chains pass through the 77 spare flops.

The spare check passed: 77 clusters, 924 cells and 105.5 um2 (1.46% of the standard-cell area),
every tie and dont_touch in place, the worst standard cell 11.05 um from a cluster, the largest
cluster 2.70 x 2.16 um. It failed as it should on the level's globally placed database, which has no
spares yet, and on a copy with a spare input off its tie.

fec_rx_1000b-eco2
-----------------

The ECO stage used the same 22 spares as the trial and gave the same result:

======================================== =============================================
figure                                   run 013
======================================== =============================================
spares used                              22: 8 INVx1, 9 NAND2x1, 5 NOR2x1
frozen                                   base_layers, ports, pins, pin_order, outline
                                         and clock_tree: 0 changes each
cells added, removed, moved, resized     0, 0, 0, 0
nets rerouted (sign-off)                 101 (goal at most 131)
layers changed                           V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
setup at SS, worst / reply registers     +21.2 / +94.6 ps (+20.5 / +150.4 before)
hold at FF, worst / reply registers      +14.1 / +21.6 ps (+9.6 / +20.8 before)
static drop VDD / VSS                    0.79% / 0.84%
power at SS                              79.4 mW
======================================== =============================================

The spare check passed on the ECO database with the 22 used spares free and the other 748 gates
tied, the scan flush passed through all 16 chains, and the revision test and its bad inputs gave
the results of run 012.

Stage times
-----------

======================================================= ========= =====================
phase                                                   minutes   beside it
======================================================= ========= =====================
release 1.0 and fec_rx_1000 placements, ECO syntheses   9         -
release 1.0 tree to views (12 threads)                  41        fec_rx_1000b to slices
release 1.1 ECO with views (12 threads)                 15        release 1.0 sign-off
fec_rx_1000 tree to views (8 threads)                   55        fec_rx_1000b placement,
                                                                  release 1.1 sign-off,
                                                                  own checks
fec_rx_1000b tree to views (7 threads)                  59        fec_rx_1000 sign-off,
                                                                  own checks, reports
metal ECO with GDS, views and layers (8 threads)        20        fec_rx_1000b sign-off
ECO level's sign-off and the last checks                10        -
======================================================= ========= =====================

fec_rx_1000b's detailed route took 1,999 s (19.5 GB) and its ECO stage 1,069 s (21.4 GB). The
metal ECO stage took 1,213 s with its GDS, views and layer list. No two detailed routes ran at
once.
