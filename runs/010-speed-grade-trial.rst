010: speed grade trial
======================

Run 010 is the first build of fec_rx_1000, the release 1.1 function at 1000 MHz on the fec_rx
outline and pins. It took the plan's levers in order and judged each at placement and global
route. Its first pass ran the flow of commit 4ff1747, the release 1.0 flow with the SDC, the
synthesis period and the build folder as variables. The second pass ran commit 1598835, which adds
the wider M8 straps and the port-register clock buffers, from the power grid on to sign-off. The
third pass ran commit 3fdde24, which fences the wiring into release 1.0's abstract, from the tree
stage on, and its ECO stage ran twice, the second time on commit 15159ff. All ran in the speed grade's own build folder
(``make fec_rx_1000-TARGET``), on 7 threads to placement and 8 after it.

Synthesis at 1.0 ns
-------------------

Synthesis of the patched RTL at 1000 ps gave the same netlist as run 009's synthesis of the same
RTL at 1066.667 ps (make eco1-synth). Apart from the source paths in its attributes, the two files
are equal. The flow's ABC script maps for delay without reading the period, which only sets the
-D of its call, so the first lever changes nothing. Against release 1.0's synthesis the patched RTL
maps differently, as run 009 found for the syndrome XOR trees, and with more SLVT (19.7% of cells
against 13.5%), for 0.03% more area.

====================================== ============ ============
figure                                 release 1.0  fec_rx_1000
====================================== ============ ============
synthesized cells                      55,422       55,536
cell area, macros included (um2)       7,900.2      7,902.9
SLVT share at the floorplan            13.5%        19.7%
starting utilization (floorplan check) 0.499        0.499
====================================== ============ ============

By unit, the registers and the other cells named after their unit have the same count and area
in both netlists. The 114 cells and 2.7 um2 more lie among the unnamed gates, which the netlist
does not assign to a unit.

Repair with SLVT
----------------

The flow's repair swaps cells to SLVT only on the paths that it repairs. The speed grade plans 15%
of cells at most (settings(slvt_budget) in flow/fec_rx_1000.tcl), and every stage from placement
on reports the share and stops above it. After the timing-driven global placement, which removes
the synthesis buffers and resizes cells, 4.7% of the cells are SLVT in release 1.0 and 11.3% at
1.0 ns.

First pass, release 1.0's grid, worst slack at SS in ps (placement with ideal clocks):

======================= ============= ============= ================================
stage                   release 1.0   fec_rx_1000   worst endpoint at 1.0 ns
                        at 1066.7 ps  at 1000 ps
======================= ============= ============= ================================
placement               +126.5        +77.0         window near_update_q[24]
tree, before repair     +96.0         +43.6
tree, repaired          +12.7         +15.7         control schedule[14]
global route, before    -36.5         -22.5
global route, repaired  +15.0         +10.1         window near_update_q[18]
SLVT after global route 4.4% (final)  10.7%
======================= ============= ============= ================================

At 1.0 ns the repair reached the flow's 10 ps margin at global route with no overflow, and SLVT
stayed at 10.7%, under the 15% budget. The worst paths are no longer decoder 3's first stage but
the window's near-update logic and the paths into the schedule registers. Placement of the
decoders' first stages (lever 3) and skew at decoder stage 1 (lever 4) were therefore not tried.

Drop and the wider M8 straps
----------------------------

The sign-off command's ir check, run alone on release 1.1's routed database (run 009) under the
speed grade's limits, read 0.92% on VDD and 1.04% on VSS, as the plan expected. Its worst points
are the west register files. The trial replaced that database's grid in a scratch OpenROAD
session and ran the same check on each copy:

============================================== ======= =======
grid                                           VDD     VSS
============================================== ======= =======
release 1.0 grid, rebuilt                      0.92%   1.04%
M8 straps 1.7 um wide, 1.0 um apart            0.77%   0.84%
============================================== ======= =======

M8 carries only supply, so the wider straps cost no signal track, and its rules allow 1.7 um at
1.0 um spacing. A copy with M8 straps added to the register files' own grid split the supply
into pieces and was dropped. The speed grade takes the wider straps (settings(pdn_m8_width)).
The LEF abstract shows only the M9 pins, so it does not change.

Port skew at the tree stage
---------------------------

The tree stage now reports port skew as sign-off measures it: the port registers' arrival at SS,
midway between early and late, against the mean. On run 009's release 1.0 database it read 45.4
ps at the reset register, equal to sign-off. The speed grade stops the stage above a working
margin of 45 ps.

In the first pass the port skew was 15.0 ps at the tree and 20.3 ps at global route. The wider
straps changed global placement slightly (+61.9 ps at placement), and the second pass stopped at
the tree stage::

    port skew: 45.9 ps at rst$_DFF_P_, mean clock arrival 318.5 ps, 244 port registers
    FLOW-ERROR: port skew 45.9 ps is over the working margin of 45.0 ps

The reset register sat on a short branch near the clock root, as in release 1.0. A port register
earlier than the mean by more than 30 ps now gets a clock buffer of its own (settings
(port_clock_delay)). One BUFx2 brought the reset register to 19.6 ps at the tree stage and 27.4
ps at global route::

    port clock delay, round 1: rst$_DFF_P_
    port skew: 19.6 ps at rst$_DFF_P_, mean clock arrival 318.2 ps, 244 port registers

Second pass
-----------

================================ ========= ======== ========= ========= =========
stage                            threads   time     SS setup  FF hold   SLVT
================================ ========= ======== ========= ========= =========
synthesis                        7         228 s    -         -         19.7%
floorplan to placement           7         717 s    +61.9     -         11.3%
tree, repaired                   8         170 s    +14.9     +14.9     10.7%
global route, repaired           8         243 s    +12.0     +15.0     10.7%
================================ ========= ======== ========= ========= =========

================================ ========= ======== ========= ========= =========
stage                            threads   time     SS setup  FF hold   SLVT
================================ ========= ======== ========= ========= =========
detailed route                   8         2,620 s  -         -         -
ECO, extracted before repair     8         1,482 s  +17.8     +9.8      10.7%
finishing, extracted             8         106 s    +19.8     +9.9      10.7%
sign-off command                 8 jobs    713 s    +19.8     +9.9      10.7%
================================ ========= ======== ========= ========= =========

Global route ended with no overflow. The worst setup endpoints at global route were
u_control.schedule[3] (+12.0 ps) and the window's near_update_q[29] (+12.2 ps). The router went
16,864, 2,926, 2,342 and on to 0 markers. Detailed route took 19.6 GB at 8 threads and the ECO stage
21.9 GB, against 21.0 and 23.0 GB at 12 threads in release 1.0. The ECO stage added 60 hold buffers
for its 15 ps margin at FF, and its rerouting took the worst of them back to 9.9 ps, 5.1 ps, where
release 1.0 lost 1.9. The worst hold path is a register file's write data (wdata_in[15] of bank 6)
against the register file's 50 ps hold time.

The sign-off command on this database::

    FAIL  rebuilt      0 of 1 items passed, 0 s
            fail views/release-1.0/fec_rx.lef: differs from build/fec_rx_1000/route/views/fec_rx.lef
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for fec_rx_1000: run once with --record, and commit it
    SIGNOFF FAIL fec_rx_1000 (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

Every other check passed: setup +19.8 ps at SS, hold +9.9 ps at FF and +36.9 ps at SS, port skew
23.5 ps, clock pin slew 36.9 ps at TT, static drop 0.84% (the 1.0% goal passed), power 79.0 mW,
56,012 cells, equivalence 6 of 6, and the rtl check with the same 51 syndrome points on random
cycles as release 1.0.

The abstract differed from release 1.0's in the lower edge of every layer's obstruction, 0.517
against 0.715 um. write_abstract_lef obstructs each layer over the bounding box of all shapes, and
release 1.0's lowest shape is an M3 wire at 0.715 um, in the margin below the core. The speed
grade's router had run an M5 wire down to 0.517 um. So the abstract records where the wiring
happens to go, and the drop-in needs the wiring held inside release 1.0's box:

- the views now write each layer's obstruction as settings(abstract_box), release 1.0's box, and
  stop on a shape outside it. Release 1.0's LEF, written so from run 009's database, equals the
  committed one byte for byte, and this pass's database stops the views, as it should::

      FLOW-ERROR: abstract obstruction 0 0.517 160.758 115.02 lies outside the box 0 0.715 160.758 115.02

- the speed grade obstructs every routing layer between the box and the die edge from global
  route to finishing (settings(abstract_fence)), and finishing removes the obstructions.

Third pass
----------

The third pass ran from the tree stage with the fence. Its global route matched the second
pass's (+12.0 ps setup, +15.0 ps hold at FF, no overflow), the fence put 10 obstructions under the
box, and detailed route took 1,904 s.

Its ECO stage first tried a hold margin of 20 ps at FF, to leave room for the 5 ps that
rerouting had cost. On the stage's own extraction 2,261 endpoints lay under 20 ps. Repair added
2,185 cells (1.9% of cell area), and setup at SS fell from +18.8 to +4.4 ps, because hold buffers
went onto paths with little setup slack. The stage was stopped before routing them, and the speed
grade keeps release 1.0's 15 ps margin. At 15 ps the same routed database had 60 endpoints to
repair, and the stage added 63 cells.

=============================== ========= ======== ========= ========= =========
stage                           threads   time     SS setup  FF hold   SLVT
=============================== ========= ======== ========= ========= =========
tree, repaired                  8         158 s    +14.9     +14.9     10.7%
global route, repaired          8         256 s    +12.0     +15.0     10.7%
detailed route                  8         1,904 s  -         -         -
ECO, extracted before repair    8         1,020 s  +18.8     +10.2     10.7%
finishing, extracted            8         74 s     +20.6     +13.5     10.7%
views                           3 x 1     101 s    -         -         -
sign-off command, --record      8 jobs    552 s    +20.6     +13.5     10.7%
=============================== ========= ======== ========= ========= =========

The sign-off command on this database, commit 15159ff::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fec_rx_1000: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff run signoff/fec_rx_1000.toml --release -j 8`` on the same build, after the recorded
figures were committed (5ea2599)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fec_rx_1000: 30 passed; not applicable: frozen, antenna, levels, faults

The rebuilt check found the speed grade's LEF word for word equal to views/release-1.0/fec_rx.lef.
The third pass is the speed grade's best database. It is a trial: the release run builds it again
from an empty build folder beside the other two levels.

============================== ============= ============= ======================================
figure                         release 1.1   fec_rx_1000   note
                               (run 009)     (run 010)
============================== ============= ============= ======================================
clock                          937.5 MHz     1000 MHz
setup at SS                    +31.9 ps      +20.6 ps
hold at FF, at SS              +13.5, +36.5  +13.5, +36.0
port skew at SS                45.3 ps       22.4 ps       limits 53.3 and 50 ps
clock pin slew at TT           46.0 ps       37.0 ps
mean clock arrival SS, TT, FF  311.4, 234.8, 312.2, 234.5,
                               191.1 ps      190.1 ps
static drop VDD, VSS           0.86, 0.97%   0.79, 0.84%   1.0% goal on the speed grade
power, func at SS              73.8 mW       79.0 mW       65.7 mW of it in the register files
cells (placed_cells)           56,167        56,012
cell area                      7,142 um2     7,115 um2
SLVT share                     4.4%          10.7%         5,973 cells, budget 15%
hold buffers                   2,014 (1.0)   2,018         63 of them from the ECO stage
wire length                    389,856 um    389,342 um
lines, branches, mutants       100, 100,     100, 100,     the same three survivors
                               28 of 30      28 of 30
============================== ============= ============= ======================================

Hold buffers by class (make fec_rx_1000-report-hold-buffers): port 662, register-file input 654,
scan hop 492, functional 210.

Worst paths of the speed grade, functional mode:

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

Setup is now held by the schedule update, from an ingress row register into the schedule
registers, and no longer by decoder 3's first stage, which repair sped up with SLVT. Hold is held
by the ECO margin of 15 ps, less what rerouting took back.

Our own checks, run by hand with the commands of ``make signoff`` on the third pass's database,
all passed: the slice sites equal release 1.0's file, 1,005 slice registers at 0.000 um from
release 1.0's sites, floorplan and keep-out (the keep-out empty and obstructed), SLVT 10.7%, the
four-state reset simulation of the synthesized and final netlists, the scan flush through all 16
chains (4,170 flops, 260 and 261 long), the patched model's self-test and the saturation test on
the speed grade's copy. The views wrote and checked every file, and the clock-group report and the
picture (doc/layout_1000.png) ran. ``make signoff`` itself, with all three levels, has not been
run.

Time budget
-----------

Peak memory and time of each flat flow's heavy stages on this machine (15 cores, 48 GB):

======================== ============= ============= ============= =============
stage                    release 1.0   release 1.0   speed grade   speed grade
                         threads, time peak memory   threads, time peak memory
======================== ============= ============= ============= =============
synthesis and placement  8, 971 s      1.3 GB        7, 945 s      1.3 GB
tree and global route    12, 377 s     2.1 GB        8, 413 s      2.2 GB
detailed route           12, 2,104 s   21.0 GB       8, 2,620 s    19.6 GB
ECO stage                12, 1,387 s   23.0 GB       8, 1,482 s    21.9 GB
finishing, GDS, views    12, about 5   2.2 GB        8, about 4    2.2 GB
                         min                         min
release 1.1 ECO          12, 1,942 s   23.1 GB       -             -
sign-off command         3 to 8 jobs   -             8 jobs, 713 s -
======================== ============= ============= ============= =============

Two detailed routes side by side would take about 41 GB of the 48, and 20 threads of 15, so
``make signoff`` keeps them apart. It runs in five phases, each within 15 threads:

1. release 1.0's placement (8) beside the speed grade's synthesis and placement (7), with the ECO
   level's synthesis,
2. release 1.0's back end and views (12) alone, about 70 minutes,
3. the release 1.1 ECO with its views (12) beside release 1.0's sign-off (3 jobs), about 35 minutes,
4. the speed grade's back end and views (8) beside release 1.1's sign-off (4 jobs), our own checks
   of both and the reports, about 80 minutes,
5. the speed grade's sign-off (8 jobs) and our own checks on it, about 20 minutes.

From run 009's times and this trial's, that is about 3.7 hours, under the four and a half hours
for one run.

Release 1.0 with the variable flow
----------------------------------

Release 1.0 was rebuilt in the default build folder with the flow's defaults, in steps as the
scripts changed: to placement on commit 4ff1747, to global route on 1598835, and from the tree to
the final database on the scripts of 15159ff, unchanged since (route 1,307 s and ECO 808 s at 12
threads). Its synthesis equals run 009's apart from source paths. Every database to placement, the
tree database, the global-route database of 1598835, and the routed, ECO and final databases of
15159ff are byte-equal to run 009's, and the final netlist and DEF are byte-equal to run 008's. The
global-route database of 15159ff differs from run 009's in one stored list (1,077 entries against
1,076), while its DEF and route guides are equal and the routed database after it is equal. Which
list that is was not found.
