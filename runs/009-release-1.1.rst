009: release 1.1, saturating counters as an ECO
===============================================

Run 009 is the release 1.1 run. It is one ``make signoff`` from an empty build folder on a clean
clone of commit cf24990, with ``SIGNOFF_ARGS=--record`` and ``RUN_NAME=009``. Only the make target of one own
check changed after it (see Tool lines). It rebuilt release 1.0 from the locked RTL with the
release 1.0 stages, whose scripts changed since run 008 in comments only, signed it off, applied the release 1.1 ECO to a copy of its routed database and signed that off.

The change
----------

The six event counters saturate at 2^32 - 1 instead of wrapping. Synthesis had merged each
counter's sum, hold, reset and clear into the last gates before D, so the ECO keeps that logic and
adds an OR ahead of every D pin. Its second input is one per counter, high only when the counter
would carry past 2^32 - 1 while it adds: q[31:4] all ones and q[3:0] plus the increment reaching
16, from the register outputs in parallel, gated by the counter's own reset-or-clear net and by
access low (eco/counter_force.v, mapped by yosys to LVT cells). The stage finds the registers and
the six reset-or-clear nets by query. Each of those nets is the input that the last gates ahead of
a counter's 32 D pins share, the output of an OA21 that the reset register also feeds.

Tool lines
----------

Release 1.0, ``signoff run signoff/fec_rx.toml -j 4 --record``, beside the ECO stage::

    signoff: command passed (1827 s)
    SIGNOFF PASS fec_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.1, ``signoff run signoff/fec_rx_eco1.toml -j 8 --record``::

    PASS  frozen       6 of 6 items passed, 213 s
    PASS  equiv        6 of 6 items passed, 147 s
    PASS  rtl          7 of 7 items passed, 589 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    signoff: command-eco1 passed (727 s)
    SIGNOFF PASS fec_rx-eco1: 30 passed; not applicable: antenna, levels, faults, record

The whole run::

    signoff: failed steps: views-fail-on-bad-input
    26 passed, 1 failed
    real    138m37.323s

The failed step is our own check that the views' LEF and SDC checks fail on bad inputs. It stopped
on ``mkdir`` with no operand before it checked anything: the views recipe was made a function of
its build folder in commit 511d303, which removed the VIEWS_LOG variable that this target still
named. Commit 5805e4e gives it the build folder's log folder again. ``make check-views-test`` on
run 009's build with that commit passed (12 s), with both bad inputs failing as they must
(keep-out not covered by obstructions, 36 port delays missing). Nothing else in the run reads that
target, and the databases, views and sign-off runs do not depend on it.

``--release`` on the same build, for each configuration::

    SIGNOFF PASS fec_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fec_rx-eco1: 31 passed; not applicable: antenna, levels, faults

The release 1.0 ``--release`` run started beside the release 1.0 sign-off of this run, as soon as
release 1.0's views were built, so its record check compared with the committed runs/signoff.csv
of run 008 rather than with this run's rows, which are equal for release 1.0.

The ECO stage
-------------

From build/eco1/log/eco1.log (the netlist path shortened to the checkout)::

    slack before the ECO (release 1.0 parasitics): setup at SS 34.9 ps (counters 145.7), hold at FF 13.1 ps (counters 30.7)
    counter 0: reset-or-clear net _032054_ from _082144_ (OA21x2_ASAP7_75t_L), shared by 32 of 32 D gates
    counter 3: reset-or-clear net _031752_ from _081749_ (OA21x2_ASAP7_75t_L), shared by 31 of 32 D gates
    counter 5: reset-or-clear net _031559_ from _081493_ (OA21x2_ASAP7_75t_L), shared by 31 of 32 D gates
    fillers lifted: 262165
    patch cells: 365 from build/eco1/counter_force.v
    slack after repair on estimated parasitics: setup at SS 13.7 ps (counters 13.7), hold at FF 15.0 ps (counters 52.4)
    round 1: wires removed from 429 nets, then routed
    worst clock pin slew at TT: 46.0 ps, target 50 ps
    slack after routing, extracted: setup at SS 31.9 ps (counters 32.0), hold at FF 13.5 ps (counters 52.2)
    ECO cells added: 371
    ECO nets rerouted: 800
    fillers restored in place: 260671 of 262165, new fillers around the new cells: 458

The counters' figures are the worst of the 192 counter D pins. The figures after repair come
from placement estimates for every net, which read lower than the extraction. The
extracted figures after routing are the stage's own extraction, and sign-off's agree with them.
One round was enough: no counter endpoint was under the 15 ps hold margin or the setup target
after extraction.

Cells added, by type:

============================= ======
cell                          count
============================= ======
OR2x2 (the forcing OR at D)   198
OR4x1, OR5x1, OR3x1           58
XNOR2x2, XOR2x2, MAJx2        51
INVx1                         19
other AND, AO, AOI, OA, OAI,  39
NAND and NOR gates
BUFx3 (SLVT), BUFx4f          5
OA21x2, a clone               1
total                         371
============================= ======

The 365 cells of the patch are those of eco/counter_force.v as yosys mapped it. The repair
buffered the two new nets that broke the slew limit (5 buffers), cloned one OA21 and swapped one
to SLVT. It sized no cell of release 1.0, since every one of them was held. The stage removed the
wires of the 429 release 1.0 nets that gained or lost a pin, and routed them and the new nets, 800
nets on the new cells in all. Sign-off counts 931 rerouted nets, the rest being neighbours that the
router moved. Static drop stayed at 0.86% on VDD and 0.97% on VSS, and power at 73.8 mW.

Frozen figures
--------------

Sign-off's frozen check against build/route/6_final.odb, and the goals of the ECO level:

============== ================ ===================
item           figure           goal
============== ================ ===================
ports          0 changes
pins           0 changes
pin_order      0 changes
outline        0 changes
placement      0 changes
clock_tree     0 changes
cells_added    371              at most 410
cells_removed  0                at most 0
cells_moved    0                at most 0
cells_resized  0
nets_rerouted  931              at most 1,200
============== ================ ===================

Fillers are not counted among the cells. The rebuilt check found build/eco1/views/fec_rx.lef equal
to views/release-1.0/fec_rx.lef.

Stage times
-----------

============================================== ======== ==========
step                                           threads  time
============================================== ======== ==========
release 1.0 synthesis and placement            8        971 s
synthesis of the patched RTL, beside placement 1        218 s
files.synth of the ECO level                   1        7 s
release 1.0 tree to views                      12       4,171 s
  of which detailed route                      12       2,104 s
  of which hold and clock ECO stage            12       1,387 s
release 1.1 ECO stage                          12       1,792 s
  with its GDS and views                                1,942 s
release 1.0 sign-off, beside the ECO stage     -j 4     1,827 s
release 1.1 sign-off                           -j 8     727 s
own checks on both databases, and reports               about 8 minutes
whole run                                               138.6 minutes
============================================== ======== ==========

The release 1.0 database came out as run 008's: netlist and DEF are equal byte for byte, and the
GDS has the same size (738 bytes differ, its time stamps). The comment-only changes to the release
1.0 scripts since run 008 therefore left the database as it was.

Against run 008
---------------

=================================== ============= ============= =============
figure                              run 008       run 009, 1.0  run 009, 1.1
=================================== ============= ============= =============
setup at SS (ps)                    +34.9         +34.9         +31.9
hold at FF (ps)                     +13.1         +13.1         +13.5
hold at SS (ps)                     +37.6         +37.6         +36.5
clock pin slew at TT (ps)           46.0          46.0          46.0
port skew at SS (ps)                45.4          45.4          45.3
mean clock arrival at SS (ps)       311.5         311.5         311.4
placed cells                        55,796        55,796        56,167
cell area (um2)                     7,105.5       7,105.5       7,142.4
wire length (um)                    380,735       380,735       389,856
vias                                628,502       628,502       637,028
power (mW)                          73.81         73.81         73.84
static drop VDD, VSS                0.86, 0.97%   0.86, 0.97%   0.86, 0.97%
SLVT share                          4.4%          4.4%          4.4%
slice registers at their sites      1,005         1,005         1,005
=================================== ============= ============= =============

The worst setup path of release 1.1 is still decoder 3's first stage after the schedule select
(``u_control.schedule[23]`` to ``stage1_inverse_cube[6]`` of decoder 3), 3.0 ps worse than in
release 1.0. The counter paths through the new cells follow at +32.0 ps. The ECO's cells and
rerouted nets added 2.4% of wire length.

Setup lost in the ECO
---------------------

The 3.0 ps were traced after the release, on run 009's two databases, by timing the same path in
OpenSTA with each database's sign-off SPEF at SS and the functional constraints. Our slack was
34.91 and 31.92 ps, within 0.1 ps of the sign-off reports. None of the path's 17 data nets was
rerouted or gained a sink, and their routed shapes are identical. The loss is coupling capacitance
from wires that the ECO added or rerouted beside two of its nets. The QN net of ``schedule[23]``
gained 0.23 fF, mostly from the QN net of ``counter_q[1]``, which gained three ECO sinks and was
rerouted from 8.5 to 17.7 um alongside it. The net from the AND4 ahead of the path's repair buffer
gained 0.14 fF, mostly from the new net ``eco1_011``. The larger loads slow each driver and the
slew into the next stage. The clock tree gave 0.37 ps, through coupling on the control gate's tree.

=================================================== ========= ========= ========
stage (SS)                                          1.0 (ps)  1.1 (ps)  change
=================================================== ========= ========= ========
launch clock at ``schedule[23]``                    321.31    321.56    +0.25
``schedule[23]`` QN, SDFHx1, 13.19 to 13.42 fF      123.81    124.72    +0.91
NAND3x1, slower input slew                          73.19     73.80     +0.61
OR3x1                                               84.56     84.78     +0.21
AND4x1, 7.16 to 7.30 fF                             58.07     58.65     +0.58
wire and BUFx2 after it                             64.53     64.79     +0.26
other stages, capture clock and pessimism credit                        +0.17
slack                                               +34.91    +31.92    -2.99
=================================================== ========= ========= ========

The split by net was confirmed by copying the ECO's parasitics of chosen nets into the release 1.0
SPEF and timing the release netlist again. The schedule register's QN net alone cost 1.49 ps, the
AND4 net 0.84 ps, the 18 clock nets 0.37 ps, and all 35 nets of both paths 2.98 ps. Only this path
and SS setup were examined. OpenSTA takes coupling capacitance to ground, so crosstalk delay is not
in these figures or in sign-off's.

CI
--

``bash .ci/run`` on a clean clone of cf24990 with an empty HOME passed its 19 steps in 17 min 32 s,
while this run placed release 1.0 beside it. The ECO level's synthesis ran beside CI's placement,
and the step that waits for it took 0 s, so the second synthesis added no time. The ECO level's own
steps (lock, design and bench, the patched model's self-test, the saturation test and its bad
inputs, and ``--early`` on the patched synthesis) took 93 s.

Trial on run 008's database
---------------------------

The stage was tried three times on a copy of run 008's build before this run, and each trial
changed the stage:

- The first detailed route stopped in its third pass with DRT-1231 on the scan input of a window
  register beside a new cell, a pin that the ECO did not touch. New cells now keep a site clear on
  each side while they are legalized, and a stop of that kind unroutes the pin's net and routes
  again. The next trial routed clean in four passes.
- filler_placement did not see the fillers that the stage had put back by odb and filled over
  them, and check_placement failed. The stage now fills the sites around the new cells itself.
- With files.synth a whole synthesis of the patched RTL, sign-off's equivalence left 32 registers
  of the syndrome generator and the window undecided, although no RTL there changed. The two
  syntheses map the syndrome XOR trees differently. files.synth is now the release 1.0 synthesis
  with the counter cones of the patched synthesis, and equivalence passed all six items in 41 s.

The trial's figures (371 cells added, 931 nets rerouted) set the ECO level's goals with 10% and 30%
margin. Every other check of the trial passed.

Not checked
-----------

- The DRC deck ran on 41 of the die's 204 windows, as the command draws them, and LVS traced metal
  to pins, in both configurations.
- Hold buffers by class and clock groups were reported for release 1.0 only; the ECO added no
  hold buffer and no clock cell.
- The views' bad-input checks ran on run 009's build only after the fix above, not inside the run.
