006: register names, supply mesh over the register files, full rebuild
======================================================================

Run 006 is the first one rebuilt from committed files alone, from synthesis to GDS, with the RTL of
commit 37aca50. It carries the fixes for two items that runs 004 and 005 left open.

RTL comparison
--------------

The window kept its syndromes, logs, histories and grant targets, and the control block its
counters, in unpacked arrays. Synthesis turned each into a memory, widened it into words of several
entries and mapped it to flops named after those words (``u_window.syn_q[0][134]``), while sign-off
reads the RTL without widening (``u_window.syn_q[7][16]``). No name matched, and every register fed
by the window (the decoders' stage registers, the egress payload) was left unmatched or undecided::

    fail registers: 829 of 2585 registers' next states differ from the RTL: u_window.slot_bit_q[1][35] ...
    note: 2145 registers of the RTL have no partner: u_window.far_q[0][34] ...

These arrays are now packed, so they stay plain flops with the RTL's bit names. Synthesis names a
window syndrome flop after the entry that reads it where there is one (``g_entry[p].shifted_syndrome``
is ``syn_q[p-1]``), and the slice stage reads both forms. Before routing, the rtl check was run alone
on the placed database and passed::

    PASS  rtl          7 of 7 items passed, 246 s
            note: not a full proof: 51 of 14295 compare points rest on 20000 random cycles (u_syndrome.entry_syndrome[0] ...

The bench, coverage (100% of lines and branches) and mutants passed on the new RTL. The new draw of
control mutants left four survivors, three of which are now caught by extended cases (commit
4f86468); doc/verification.rst argues the other three.

Static drop
-----------

Runs 004 and 005 dropped 3.53% on VDD and 3.69% on VSS, worst at the register files' own current
node. A file's current left its M5 macro straps on three M6 straps, ran along M6 to an M7 strap up
to 21.6 um away, and reached M9 through one M8 strap (banks 1 and 5) or two (banks 3 and 7); the
standard cells around the east bank column sat at 1.7% already.

The grid was replaced on copies of run 005's routed database, and the drop measured by rerunning
by hand the IR script that run 005's sign-off had written (OpenROAD's analyze_power_grid with that
run's instance powers and M9 feed points), with only the database changed. These are trial figures,
not a check; the chosen grid's figures further down are the sign-off command's own. VDD unless
marked:

========================================================================== ======== ========
grid                                                                       VDD      VSS
========================================================================== ======== ========
run 005: M7 every 21.6 um, M8 every 10.8 um, macro grid M5 every 2.16 um   3.53%    3.69%
M7 every 10.8 um                                                           2.69%
macro grid M7 every 2.88 um                                                2.54%
both, macro grid M5 every 1.08 um                                          1.99%
and macro grid M6 every 1.08 um                                            1.93%
and macro grid M7 every 1.92 um, no macro M6                               1.83%
and macro grid M6 every 1.08 um                                            1.61%
and M8 every 5.4 um                                                        0.78%    0.91%
as above without macro M6, macro M7 every 2.88 um                          1.37%    1.48%
M8 5.4, macro M7 1.92 and M6 2.16 um (chosen)                             0.86%    0.97%
========================================================================== ======== ========

The M8 pitch mattered most once the register files had their own way up to M7. We kept macro M6 at
half the density of the best trial, because M6 is the only free horizontal layer over a register
file.

Flow
----

=============================== ========= ========= ========= =========
step                            SS setup  SS hold   FF setup  FF hold
=============================== ========= ========= ========= =========
placed (ideal clocks)           +109.0    -         -         -
after the tree, repaired        +13.7     +36.5     +344.0    +14.5
global route, repaired          +20.0     +38.2     +345.2    +15.0
=============================== ========= ========= ========= =========

The tree stage inserted 2,620 hold buffers. Global route had no overflow at 30.4% usage (M2 61.6%,
M7 0.7%).

The router's markers went 16,704, 2,947, 2,255, 62, 5, 5 and 0 (64 minutes at 6 threads). The
finishing stage read +26.9 ps of setup at SS and +3.8 ps of hold at FF on extracted parasitics.

First sign-off
--------------

A whole sign-off run with --record on this database failed clocks, and failed rtl, ir and record
only because their pending rows no longer had anything to stand for (drop 0.86% on VDD and 0.97% on
VSS)::

    FAIL  rtl          7 of 8 items passed, 762 s
            fail pending/registers: nothing fails under the pending row fec_rx:rtl:registers: remove the row
    FAIL  ir           2 of 3 items passed, 752 s
            fail pending/drop/*: nothing fails under the pending row fec_rx:ir:drop/*: remove the row
    FAIL  clocks       8 of 10 items passed, 377 s
            fail slew/func/TT: 61.309 ps (at most 60), g_decoder[0].u_decoder.stage1_d[2]$_DFF_P_/CLK; 7 of 4170 pins over

Sign-off judges clock slew at TT, which the flow never loaded. One leaf net behind decoder 0's
clock gate, driven by a BUFx12 at (59, 61), reached seven flops at (2 to 4, 62 to 64), 55 um west,
and four near (22, 79); its wire was 13 fF. Our scan flush also failed on the final database,
because its netlist kept the filler cells, which have no model.

ECO stage
---------

A new stage between detailed routing and finishing (flow/eco.tcl) extracts the routed database and
times it at TT in a session of its own, and gives each clock net with a pin over 50 ps one
BUFx12 next to its far group of sinks (those within 15 um of the worst). The other cells stay
locked while the new one is legalized, and global and detailed routing run incrementally::

    worst clock pin slew at TT in route.odb: 61.3 ps at g_decoder\[0\].u_decoder.stage1_d\[2\]$_DFF_P_/CLK
    clknet_3_6__leaf_g_decoder\[0\].clk_decoder: 7 of 12 pins behind a new buffer at 3.32 62.97 um
    worst clock pin slew at TT in eco.odb: 48.1 ps at g_decoder\[0\].u_decoder.result_bit\[12\]$_SDFF_PN1_/CLK

The first try stopped in detailed routing with broken nets all over the block
(``checkConnectivity break, net rx_data[97]``). The same session had extracted parasitics first,
which drops the router's patches. The slews now come from a separate session. The router then
went 135, 85, 85, 3, 3 and 0 markers, and the stage took 31 minutes. The scan flush now leaves out
filler, tap and decap cells.

Sign-off after the ECO
----------------------

=============================== ========= ========= ========= =========
step                            SS setup  SS hold   FF setup  FF hold
=============================== ========= ========= ========= =========
routed, before the ECO, flow    +26.9     +30.5     +338.3    +3.8
after the ECO, flow             +29.0     +27.4     +338.7    +5.0
after the ECO, sign-off         +29.0     +27.4     -         +5.0
=============================== ========= ========= ========= =========

``SIGNOFF_ARGS=--record make signoff`` on this database (build up to date, so its flow steps only
confirmed the stamps) wrote runs/signoff.csv and read::

    PASS  clocks       10 of 10 items passed, 340 s
    PASS  rtl          7 of 7 items passed, 520 s
    PASS  ir           2 of 2 items passed, 602 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fec_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own checks all passed: 1,005 slice registers at their sites (0.000 um), floorplan and keep-out
(start utilization 0.499), SLVT 4.4% of 56,619 cells, the four-state reset simulation on both
netlists, and the scan flush through all 16 chains (lengths 260 and 261) on the final database.
Each also failed on its bad input. Worst clock pin slew at TT is 48.1 ps, port skew 42 ps at SS,
power 73.9 mW.

Not judged or not run: DRC ran on 41 of the die's 204 windows, as the command draws them, and its
27,898 markers in rules that stock blocks break too were not judged. ASAP7 has no LVS deck, so lvs
traced metal and vias to the pins. The rtl check rests 51 of 14,295 compare points on 20,000 random
cycles. Hold at FF has 5 ps to spare, on a register file's write data input.
