008: closure and release 1.0
============================

Run 008 is the closure and release run. It is one ``make signoff`` from an empty build folder on a
clean clone of commit aec289d, with ``SIGNOFF_ARGS=--record`` and ``RUN_NAME=008``, after the last
change to any script. The RTL is that of commit 37aca50. Compared with run 007, only the register
files' clock buffers changed: they are fed two tree levels above their nearest leaf again, still by
a BUFx12.

Tool lines
----------

::

    signoff: command passed (818 s)
    SIGNOFF PASS fec_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: failed steps: none
    15 passed, 0 failed

``signoff run signoff/fec_rx.toml --release -j 8`` on the same build, with the runs/signoff.csv that
the run had just written::

    PASS  clocks       10 of 10 items passed
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fec_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The port skew that failed run 007 read 45.4 ps at SS against 53.3 ps (reset register at 266.1 ps,
mean 311.5 ps), and the signoff/pending row for it was removed.

Flow, stage by stage
--------------------

============================== ========= ======== ========= ========= =========
stage                          threads   time     SS setup  SS hold   FF hold
============================== ========= ======== ========= ========= =========
synthesis and placement        8         1,156 s  -         -         -
tree, repaired                 12        136 s    +12.7     +33.6     +15.0
global route, repaired         12        271 s    +15.0     +38.3     +14.9
detailed route                 12        2,162 s  -         -         -
ECO, extracted before repair   12        1,152 s  +35.0     -         +7.1
finishing, extracted           12        102 s    +34.9     +37.6     +13.1
sign-off command               8 jobs    818 s    +34.9     +37.6     +13.1
============================== ========= ======== ========= ========= =========

Global placement took 735 s of the first step, and global route ended with no overflow. The router
went 12,760, 2,946, 2,122, 54, 3, 3 and 0 markers. The tree stage inserted 1,796 hold buffers and
global route 90 more. The ECO stage found 123 endpoints under 15 ps at FF on its own extraction. OpenROAD
reported ``Inserted 72 hold buffers``, and the database gained 128 eco_hold buffers. Its worst
clock pin slew at TT was 46.0 ps before any edit, so it added no clock buffer. The routed changes
cost 1.9 ps of the 15 ps margin. The views, their checks, GDS and finishing are in the 3,992 s of
``make final gds views``, and the whole run took 106 minutes.

Before and after
----------------

========================= ============= ============= =============================
figure                    run 006       run 008       note
========================= ============= ============= =============================
setup at SS               +29.0 ps      +34.9 ps
hold at SS                +27.4 ps      +37.6 ps
hold at FF                +5.0 ps       +13.1 ps      at least 10 ps was the aim
hold buffers              2,747         2,014         128 of them from the ECO
cells (placed_cells)      56,619        55,796
power, func at SS         73.9 mW       73.8 mW
static drop VDD, VSS      0.86, 0.97%   0.86, 0.97%
clock pin slew at TT      48.1 ps       46.0 ps       run 006 after its clock ECO
port skew at SS           42 ps         45.4 ps       limit 53.3 ps
========================= ============= ============= =============================

Hold buffers by class on the final database (make report-hold-buffers). A chain that ends on pins of
several classes counts under the first of port, register-file input, scan hop:

============================ ========= =========
class                        run 006   run 008
============================ ========= =========
scan hop                     1,270     506
port                         758       798
register-file input          547       589
functional                   172       121
total                        2,747     2,014
============================ ========= =========

The scan hops fell because the chains are stitched in leaf order (2,103 hops between leaf buffers
before, 818 after). The port class holds the rx_data inputs, whose 0 ps minimum input delay counts
from the mean clock arrival, while the ingress registers capture on their late clock edge with OCV,
8 ps of uncertainty and their own hold time on top. The register files need 50 ps of hold at every
input, and run 008 clocks them from 4 ps before to 15 ps after the mean of the free-running
registers that write most of them (FF).

Clock latency by sink group, early arrival in ps (make report-clock-groups):

================================= ====================== ======================
group                             run 006, SS / FF mean  run 008, SS / FF mean
================================= ====================== ======================
free-running registers (295)      280.4 / 169.0          283.1 / 170.7
row gate subtree (3,226)          285.3 / 174.2          290.7 / 179.4
control gate (229)                284.0 / 172.9          282.1 / 173.0
decoder gates (84 each)           275.2 to 297.7         284.7 to 297.2
                                  / 168.6 to 181.3       / 175.6 to 181.3
register files (10)               279.3 to 294.8         273.0 to 297.3
                                  / 166.3 to 179.4       / 166.7 to 185.4
all registers, earliest/latest    248.6 / 331.9 (SS)     250.2 / 305.7 (SS)
================================= ====================== ======================

The latest register in run 006 was decoder 0's stage-1 flop at the west die edge, 331.9 ps. With the
west strip kept for the ingress slices, the latest is a window register at 305.7 ps, and the spread
at SS fell from 83 to 56 ps.

Worst paths
-----------

Five worst setup paths at SS and five worst hold paths at FF, functional mode:

===== ============================== ========================================== ======== =========
check start                          end                                        unit     slack (ps)
===== ============================== ========================================== ======== =========
setup u_control.schedule[23]         g_decoder[3] stage1_inverse_cube[6]        decoder  +34.9
setup u_control.schedule[23]         g_decoder[3] stage1_inverse_cube[0]        decoder  +35.1
setup u_control.schedule[22]         g_decoder[3] stage1_inverse_cube[1]        decoder  +35.6
setup u_control.schedule[22]         g_decoder[3] stage1_inverse_cube[2]        decoder  +41.1
setup u_control.schedule[22]         g_decoder[3] stage1_inverse_cube[5]        decoder  +43.1
hold  u_control.value_q[3]           u_egress.payload_q[38] (SI)                egress   +13.1
hold  u_ingress.row_q[80]            u_syndrome.pair_row[80]                    syndrome +13.2
hold  u_ingress.access               u_control.counter_q[64]                    control  +13.2
hold  u_control.value_q[29]          u_window.leave_slot_bit[38]                window   +13.3
hold  u_ingress.row_q[58]            u_syndrome.pair_row[58]                    syndrome +14.2
===== ============================== ========================================== ======== =========

Setup is held by decoder 3's first stage. Its schedule register selects the window position that
the decoder reads, and the selected syndrome then runs through the inverse and cube of the first
stage within one cycle. Hold is held by the ECO margin: every endpoint under 15 ps at FF was
repaired to it, and the rerouted changes took up to 1.9 ps off. Each of these paths starts on the
free-running tree (about 170 ps at FF) and ends under the row gate or the control gate (the worst
at 212 ps), and the clk port's driving cell adds 19 ps between its early and late delay that no
common-path credit takes back.

Checks and views
----------------

Our own checks all passed: the views' LEF and SDC checks on their bad inputs, slices (1,005 of 1,005
at 0.000 um) and their bad inputs, floorplan and keep-out on the routed database and on a bad one,
SLVT share, the four-state reset simulation on both netlists, and the scan flush through all 16
chains (260 and 261 flops) on the final database. The hold-buffer and clock-group reports and the
picture ran too.

``make views`` wrote the LEF (44,163 bytes), the netlist, Liberty and SPEF at slow, typical and
fast, six standalone SDCs, the slice sites, the scan chain order, the port figures, the GDS and a
manifest that names commit aec289d and run 008. Every SDC read back alone and the LEF check passed.

Not judged or not run: DRC ran on 41 of the die's 204 windows, as the command draws them, and its
markers in rules that stock blocks break too were not judged. ASAP7 has no LVS deck, so lvs traced
metal and vias to the pins. The rtl check rests 51 of 14,295 compare points on 20,000 random
cycles. Timing and power through the register files rest on their typical-only views.
