005: port buffers and slew margin, whole sign-off run
=====================================================

Run 004 failed electrical on three unbuffered control inputs (rst_n, rx_ctrl, rx_valid) and on one
net where a BUFx10 drove 95 pins (0.351 ns against 0.32 ns once extracted). The clock-tree stage now
buffers every port, and repair works to a 20% slew and capacitance margin with fanout capped at 64
(commit d8fda5b). The global-route adjustments moved load off M2 and M3 (0.45, 0.35, 0.2, 0.15, 0.15
and 0.15 on M2 to M7). The placement was the one of run 003's second trial, from the same netlist.

============================== ========= ========= ========= =========
step                           SS setup  SS hold   FF setup  FF hold
============================== ========= ========= ========= =========
after the tree, repaired       +71.1     +32.3     +314.7    +15.0
global route, repaired         +39.8     +36.7     +312.3    +15.0
routed, sign-off               +49.7     +29.7     +303.8    +10.9
============================== ========= ========= ========= =========

The tree added 2,776 hold buffers, most on the register files' inputs and on scan hops. Register
skew was 36 ps, port skew 14 ps and clock slew 32.7 ps. Global route had no overflow at 29.6% usage.
The router's markers went 16,914, 2,910, 2,258, 99, 5, 5 and 0 over its iterations (58 minutes at 6
threads).

A single whole sign-off run then passed every check of run 004 and also electrical, whose every item
passed: slew worst 0.285 ns at SS and 0.267 ns at FF against 0.32 ns. The verdict still read FAIL only
because the two pending rows of the fixed electrical items were still listed. Those rows are now
removed. ir (3.69%), rtl and record stay open, with the same figures as in run 004.
