Runs
====

One row per run that reached a stage. Slacks are at SS with 5% OCV and 30 ps setup uncertainty,
in ps. Hold is at FF with 8 ps uncertainty. Placement slack uses ideal clocks and estimated wires.

=== ========== ========= ========== ======= ======= ======== ========= ===== =============== ============= =======
run commit     E, cells  stage      WNS     TNS     hold WNS overflow  DRC   area (um2)      slices        cells
=== ========== ========= ========== ======= ======= ======== ========= ===== =============== ============= =======
001 5b65dc8    4/5/6     synthesis  -       -       -        -         -     6,680 / 7,580   -             -
                                                                             / 8,601
002 3e78768    5, 55,835 placement  +117.6  0       not run  0 (probe) -     18,578 die,     fixed         53,402
                                                                             8,234 cells
003 a9bdcb4    5, 55,835 route      +42.5   0       +14.9    0         0     18,578 die,     not run       -
                                                                             8,557 cells
004 4bf6937    5, 55,835 sign-off   +62.1   0       +10.0    0         0     18,578 die,     1,005, 0.000  56,810
                                                                             8,460 cells
005 d8fda5b    5, 55,835 sign-off   +49.7   0       +10.9    0         0     18,578 die      not run       -
006 see below  5, 55,412 sign-off   +29.0   0       +5.0     0         0     18,490 die,     1,005, 0.000  56,619
                                                                             7,162 cells
007 e1424e0    5, 55,412 sign-off   +39.4   0       +14.8    0         0     18,490 die,     1,005, 0.000  55,552
                                                                             7,087 cells
008 aec289d    5, 55,412 sign-off   +34.9   0       +13.1    0         0     18,490 die,     1,005, 0.000  55,796
                                                                             7,106 cells
009 cf24990    5, 55,412 sign-off   +34.9   0       +13.1    0         0     18,490 die,     1,005, 0.000  55,796
                                                                             7,106 cells
009 cf24990    5, 55,582 ECO,       +31.9   0       +13.5    -         0     18,490 die,     1,005, 0.000  56,167
                         sign-off                                            7,142 cells
010 4ff1747    5, 55,526 global     +10.1   0       +14.9    0         -     18,490 die      -             -
                         route
010 1598835    5, 55,526 sign-off   +19.8   0       +9.9     0         0     18,490 die,     1,005, 0.000  56,012
                                                                             7,115 cells
010 15159ff    5, 55,526 sign-off   +20.6   0       +13.5    0         0     18,490 die,     1,005, 0.000  56,012
                                                                             7,115 cells
011 f84ff92    5, 55,412 sign-off   +34.9   0       +13.1    0         0     18,490 die,     1,005, 0.000  55,796
                                                                             7,106 cells
011 f84ff92    5, 55,582 ECO,       +31.9   0       +13.5    -         0     18,490 die,     1,005, 0.000  56,167
                         sign-off                                            7,142 cells
011 f84ff92    5, 55,526 sign-off   +20.6   0       +13.5    0         0     18,490 die,     1,005, 0.000  56,012
                                                                             7,115 cells
012 745144c    5, 55,526 sign-off   +20.5   0       +9.6     0         0     18,490 die,     1,005, 0.000  57,217
                                                                             7,247 cells
012 745144c    5, 56,110 ECO,       +21.2   0       +14.1    -         0     18,490 die,     not run       57,217
                         sign-off                                            7,247 cells
013 745144c    5, 55,412 sign-off   +34.9   0       +13.1    0         0     18,490 die,     1,005, 0.000  55,796
                                                                             7,106 cells
013 745144c    5, 55,582 ECO,       +31.9   0       +13.5    -         0     18,490 die,     1,005, 0.000  56,167
                         sign-off                                            7,142 cells
013 745144c    5, 55,526 sign-off   +20.6   0       +13.5    0         0     18,490 die,     1,005, 0.000  56,012
                                                                             7,115 cells
013 745144c    5, 55,526 sign-off   +20.5   0       +9.6     0         0     18,490 die,     1,005, 0.000  57,217
                                                                             7,247 cells
013 745144c    5, 56,110 ECO,       +21.2   0       +14.1    -         0     18,490 die,     1,005, 0.000  57,217
                         sign-off                                            7,247 cells
014 ed2fe2e    5, 55,526 global     +27.2   0       +15.0    0         -     18,488 die      -             -
                         route
014 ed2fe2e    5, 55,526 sign-off   +40.2   0       +14.4    0         0     18,488 die,     1,005, 0.000  57,050
                                                                             7,235 cells
014 4177686    5, 55,526 global     +23.7   0       +15.0    0         -     18,488 die      -             -
                         route
014 b90564e    5, 55,526 sign-off   +33.7   0       +13.7    0         0     18,488 die,     1,005, 0.000  56,997
                                                                             7,232 cells
015 b90564e    5, 55,412 sign-off   +34.9   0       +13.1    0         0     18,490 die,     1,005, 0.000  55,796
                                                                             7,106 cells
015 b90564e    5, 55,582 ECO,       +31.9   0       +13.5    -         0     18,490 die,     1,005, 0.000  56,167
                         sign-off                                            7,142 cells
015 b90564e    5, 55,526 sign-off   +20.6   0       +13.5    0         0     18,490 die,     1,005, 0.000  56,012
                                                                             7,115 cells
016 5d43da9    5, 55,412 sign-off   +34.9   0       +13.1    0         0     18,490 die,     1,005, 0.000  55,796
                                                                             7,106 cells
016 5d43da9    5, 55,582 ECO,       +31.9   0       +13.5    -         0     18,490 die,     1,005, 0.000  56,167
                         sign-off                                            7,142 cells
016 5d43da9    5, 55,526 sign-off   +20.6   0       +13.5    0         0     18,490 die,     1,005, 0.000  56,012
                                                                             7,115 cells
016 5d43da9    5, 55,526 sign-off   +20.5   0       +9.6     0         0     18,490 die,     1,005, 0.000  57,217
                                                                             7,247 cells
016 5d43da9    5, 56,110 ECO,       +21.2   0       +14.1    -         0     18,490 die,     1,005, 0.000  57,217
                         sign-off                                            7,247 cells
017 5d43da9    5, 55,412 sign-off   +34.9   0       +13.1    0         0     18,490 die,     1,005, 0.000  55,796
                                                                             7,106 cells
017 5d43da9    5, 55,582 ECO,       +31.9   0       +13.5    -         0     18,490 die,     1,005, 0.000  56,167
                         sign-off                                            7,142 cells
017 5d43da9    5, 55,526 sign-off   +20.6   0       +13.5    0         0     18,490 die,     1,005, 0.000  56,012
                                                                             7,115 cells
017 5d43da9    5, 55,526 sign-off   +20.5   0       +9.6     0         0     18,490 die,     1,005, 0.000  57,217
                                                                             7,247 cells
017 5d43da9    5, 56,110 ECO,       +21.2   0       +14.1    -         0     18,490 die,     1,005, 0.000  57,217
                         sign-off                                            7,247 cells
017 5d43da9    5, 55,526 sign-off   +33.7   0       +13.7    0         0     18,488 die,     1,005, 0.000  56,997
                                                                             7,232 cells
=== ========== ========= ========== ======= ======= ======== ========= ===== =============== ============= =======

Run 003's slack is at global route, run 004's on extracted parasitics; its DRC count is the
sign-off deck's. Run 006 is the RTL of commit 37aca50 (the RTL freeze) and the flow of the commit
that adds runs/signoff.csv; its figures are those of the recorded sign-off run. Slices give the
registers within 1 um of their sites after routing and the worst distance in um (run 002 placed
them fixed, before routing), and cells the standard cells of the final database without filler and
taps (run 002: placed). Run 007 failed sign-off on the port skew at SS by 0.05 ps. Run 008 is the closure and release run
(SIGNOFF PASS, and PASS with --release). Run 009 is the release 1.1 run: it rebuilt release 1.0,
whose figures equal run 008's, and its second row is the saturating-counter ECO on that database
(files.synth with 55,582 cells; the ECO has no global route of its own). Run 010 is the trial of
the speed grade fec_rx_1000 at 1000 MHz, slacks at its 1.0 ns period: its first pass stopped at
global route, its second failed sign-off only on the abstract (rebuilt) and the record, and its
third passed. Its synthesized cell count is sign-off's (55,526, without the ten macros; the run 010
record counts 55,536 with them). Run 011 is the release 1.2 run: one make signoff that built
release 1.0 (first row, equal to run 008), the release 1.1 ECO (second row, equal to run 009's)
and the speed grade at 1000 MHz (third row, equal to run 010's third pass). Run 012 is the trial of fec_rx_1000b, the speed grade
with spare cells (first row, with 924 spares among its cells), and of its metal ECO
fec_rx_1000b-eco2 (second row; files.synth with 56,110 cells, slices not checked in the trial);
both failed sign-off only on the record, as they had no row yet. Run 013 is the release 1.3 run:
one make signoff that built all five levels, the first three equal to run 011's. Run 014 is the
trial of fec_rx_wide, the block on a 2:1 outline: its first pass (fec_rx_wide's die of 18,488 um2,
1,068 spares among its cells) passed sign-off but failed our spare check, and its second pass, with
the spare clusters kept clear of the keep-out, passed both; its global-route rows give the flow's
own slack on estimated parasitics, which its repair holds above a 10 ps margin. Run 015 is the first of the
two runs of release 1.4's release run: releases 1.0 to 1.2 on commit b90564e, every recorded
figure equal to run 013's. Run 016 is the first build and sign-off with the L-shaped abstract and
scan_en timed in the shift mode: five levels passed sign-off, and the machine was replaced before
fec_rx_wide's sign-off ended. Run 017 is release 1.4's release run, both phases on commit 5d43da9:
all six levels, with the final netlists and DEFs of run 016 (as far as its record keeps their
sha256) and, but for scan_en's endpoints, the recorded figures of the earlier runs. Each run that decided something has a record in this folder, named by its number.

RTL freeze
----------

The RTL was frozen at commit 37aca50, after run 006 showed that the RTL comparison and the bench
pass on it. Any later change to rtl/ needs a reason from a report, a review or a failing test, and
a row here.
