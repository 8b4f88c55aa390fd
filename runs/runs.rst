Runs
====

One row per run that reached a stage. Slacks are at SS with 5% OCV and 30 ps setup uncertainty,
in ps. Hold is at FF with 8 ps uncertainty. Placement slack uses ideal clocks and estimated wires.

=== ========== ========= ========== ======= ======= ======== ========= ===== ======================
run commit     E, cells  stage      WNS     TNS     hold WNS overflow  DRC   area (um2)
=== ========== ========= ========== ======= ======= ======== ========= ===== ======================
001 5b65dc8    4/5/6     synthesis  -       -       -        -         -     6,680 / 7,580 / 8,601
002 3e78768    5, 55,835 placement  +117.6  0       not run  0 (probe) -     18,578 die, 8,234 cells
003 a9bdcb4    5, 55,835 route      +42.5   0       +14.9    0         0     18,578 die, 8,557 cells
004 4bf6937    5, 55,835 sign-off   +62.1   0       +10.0    0         0     18,578 die, 8,460 cells
005 d8fda5b    5, 55,835 sign-off   +49.7   0       +10.9    0         0     18,578 die
=== ========== ========= ========== ======= ======= ======== ========= ===== ======================

Run 003's slack is at global route, run 004's on extracted parasitics; its DRC count is the
sign-off deck's. Records: 001-decoder-count.rst, 002-first-placement.rst, 003-first-route.rst,
004-first-signoff.rst, 005-port-buffers.rst.
