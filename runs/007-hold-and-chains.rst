007: scan chains in leaf order, ECO hold repair, clean rebuild
==============================================================

Run 007 is the first ``make signoff`` from an empty build folder on a clean clone (commit e1424e0,
RTL of commit 37aca50, 12 routing threads). It carries four fixes for what runs 003 to 006 showed,
and it failed sign-off on one item by 0.05 ps.

Causes and fixes
----------------

**Hold at FF.** Run 006 repaired hold to 15 ps at global route and read +3.8 ps once extracted, on a
register file's write data input. On that path, the extracted wires clocked the free-running
register 8 ps earlier and carried the write data 5 ps faster than the placement estimate of run
006's global-route database had. The ECO stage now
reads its own extraction at both corners and repairs hold to 15 ps before routing the changes::

    timing extracted, before the ECO
      fast  hold  wns     10.1 ps tns        0.0 ps
    [INFO RSZ-0046] Found 80 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 88 hold buffers.
    timing extracted, after hold repair (new nets without wires)
      fast  hold  wns     15.0 ps tns        0.0 ps

repair_timing removed the wires of the 80 nets it changed by itself, so the stage's own removal
found none (``ECO nets whose wires were removed: 0``), and the router took them as unrouted. In a
trial on run 006's routed database, where a clock buffer had gone in first, it found 142.

**Hold buffers.** Run 006 had 2,747 hold buffers, 1,270 of them on scan hops. Of the hops that
needed one, 1,007 of 1,016 joined flops on different leaf buffers, and only 9 of 2,069 hops within a
leaf did, because the chains were stitched by location before the tree existed. The tree stage now
stitches each chain again in leaf order, with the same flops and ports::

    scan hops between leaf buffers: 2103 stitched by location, 818 in leaf order

The register files' own clock buffers (BUFx12 in place of BUFx8) were fed three tree levels above
their nearest leaf, one level higher than before. Trials at the tree stage on one placed database:

============================================== ============= =========================
tree stage                                     hold buffers  mean clock arrival, SS
============================================== ============= =========================
chains by location, files fed 2 levels up      2,653         317.8 ps
leaf order, files fed 2 levels up, BUFx8       1,832         317.8 ps
leaf order, files fed 2 levels up, BUFx12      1,796         318.0 ps
leaf order, files fed 3 levels up, BUFx12      1,553         332.3 ps
leaf order, files fed 4 levels up, BUFx8       1,537         353.5 ps
============================================== ============= =========================

**Clock-slew ECO.** Decoder 0's stage-1 and stage-2 flops and logic had filled the 5.4 um strip
between the core's west edge and the west bank column, 50 um from their window reads, so one leaf
net reached seven flops 55 um away. The strip is meant for the ingress slices, and it now has a soft
placement blockage. Decoder 0's stage-1 flops moved to x = 14 to 24 um, and the worst clock pin slew
at TT was 45.9 ps before the ECO, so the stage added no clock buffer.

Results
-------

The router ended with 0 markers in 42 minutes at 12 threads, global route had no overflow at 29.2%,
and the finishing stage read +39.4 ps of setup at SS and +14.8 ps of hold at FF. The whole sign-off
run read::

    FAIL  clocks       9 of 10 items passed, 695 s
            fail port_skew/func/SS/clk: 0.053384 ns (at most 0.053334), rst$_DFF_P_/CLK at 0.2705, mean 0.3239; 1 of 245 port registers over
    SIGNOFF FAIL fec_rx (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The register files' buffers, fed three levels up, hung their wire on the row gate's upper tree nets
and delayed its 3,226 registers. The mean clock arrival at SS rose from 306.7 ps (run 006) to 323.9
ps, and the reset register ``rst``, the earliest sink at 270.5 ps, fell 53.4 ps before it. The item
went into signoff/pending, and run 008 feeds the files two levels up again with the BUFx12.

Every other check passed, and so did our own checks (slices 1,005 of 1,005 at 0.000 um, floorplan,
SLVT 4.4% of 55,552 cells, reset simulation on both netlists, scan flush through 16 chains of 260 and
261 flops).

======================== ============= ============= ==========================
figure                   run 006       run 007       note
======================== ============= ============= ==========================
setup at SS              +29.0 ps      +39.4 ps
hold at FF               +5.0 ps       +14.8 ps
hold buffers             2,747         1,770         88 of them from the ECO
cells (placed_cells)     56,619        55,552
clock pin slew at TT     48.1 ps       45.9 ps       after the ECO
port skew at SS          42 ps         53.4 ps       limit 53.3 ps
power, func at SS        73.9 mW       73.8 mW
static drop VDD, VSS     0.86, 0.97%   0.86, 0.97%
======================== ============= ============= ==========================

Hold buffers by class on the final database (make report-hold-buffers):

============================ ========= =========
class                        run 006   run 007
============================ ========= =========
scan hop                     1,270     513
port                         758       663
register-file input          547       513
functional                   172       81
============================ ========= =========

Stage times: placement with synthesis 1,063 s at 8 threads (global placement 638 s), tree 192 s,
global route 312 s, detailed route 2,523 s and ECO 1,295 s at 12 threads, finishing 118 s, GDS 11 s,
sign-off command 1,028 s at 8 jobs, 118 minutes in all. A second clean run of the same scripts was
started and stopped once this one had shown the miss.
