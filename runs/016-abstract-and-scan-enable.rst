016: the L-shaped abstract and scan_en timed in shift, cut off before its end
=============================================================================

Run 016 rebuilt and signed off the levels after two changes to what the chip top receives. The
machine was replaced while its last sign-off steps ran, and its build folder was lost with it.
Run 017 is the complete run, on the same commit.

The two changes:

- The LEF abstract leaves the monitor's keep-out out. It has an OVERLAP outline of the die less the
  keep-out, and obstructions over the same L on every layer (commit 55d5153). Up to release 1.4 it
  obstructed the whole box, keep-out included, on every layer.
- The shift SDC no longer holds scan_en at 1. Sign-off's shift mode now times scan_en's paths to
  every SE pin and to the clock gates' test enable at 100 MHz, with its 0 to 3 ns budget. Before,
  scan_en was a constant in both signed-off modes.

No flow stage changed: the functional SDCs, flow/settings.tcl, setup.tcl and every stage script are
as at b90564e. Only the views stage, the two views checks, the shift SDC, comments in the sign-off
configurations, the test cases and check-views-test changed.

The machine had been replaced and its build folder was empty, so every level was built again from
synthesis. This was not one ``make signoff``. The two release phases were made to overlap:

- A driver outside the repository ran the build targets of scripts/signoff.sh, with one detailed
  route or ECO stage at a time.
- Each level's views, its sign-off (``--record``, -j 4) and our own checks then ran, as in
  scripts/signoff.sh, as soon as that level's build had finished.

The build targets began on 465c23b (scripts of b90564e). The views, sign-off and checks ran on
5d43da9, into which the clone was pulled while the first route ran. No input of a build stage
differs between the two. The stages are content-stamped, so none of them reran.

Tool lines
----------

::

  SIGNOFF PASS fec_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS fec_rx-eco1: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS fec_rx_1000: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS fec_rx_1000b: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS fec_rx_1000b-eco2: 30 passed; not applicable: antenna, levels, faults, record

fec_rx_wide's sign-off was still running when the machine was replaced, and it has no result.

Each level's ``signoff run CONFIG --release``, in its own output folder, on the same build:

::

  SIGNOFF PASS fec_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx-eco1: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS fec_rx_1000: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS fec_rx_1000b-eco2: 31 passed; not applicable: antenna, levels, faults

The --release runs of fec_rx_1000b and fec_rx_wide were still running, and have no result.

Inside each run the lock item read ``0 of 42 locked files are missing or changed``.

``--record`` changed two figures in each level's rows of runs/signoff.csv, and no other:

- ``timed_endpoints`` grew by scan_en's endpoints, for example 18,176 to 22,353 in fec_rx. These
  are the 4,170 scan flops and 7 clock gates, plus the spare flops where a level has them.
- ``exceptions`` fell from 2 to 1, since the case analysis in shift is gone.

Slack, hold, power, area, wire length and the bench figures are as they were. The renewed
runs/signoff.csv was lost with the build folder; run 017 renews it again.

Byte equality
-------------

The final netlists and DEFs of releases 1.0 to 1.2 have the sha256 that run 015 recorded, so they
equal run 015's byte for byte. For the others, these are the sha256 of this run, for later
runs to compare with:

========================= ======================= =======================
level                     final netlist           final DEF
========================= ======================= =======================
fec_rx_1000b              e7e7cacd...df1502       d796adc2...f7d668
fec_rx_1000b-eco2         88386a00...a5e50d       1888a209...5e38
fec_rx_wide               1a1feb3f...8f74ec       dbe4f1a2...6a37d
========================= ======================= =======================

Only the leading and trailing hex digits shown here were noted before the machine was replaced.

The abstract
------------

The views stage reads the keep-out from flow/shape.tcl and the box from settings(abstract_box),
and writes:

- an OVERLAP polygon, the die less the keep-out;
- two obstruction rectangles on each of the 14 layers that write_abstract_lef lists (LVTN, LVTP,
  SLVTN, SLVTP, M1 to M9 and Pad);
- the pins, unchanged.

For fec_rx the obstruction is (0, 0.715) to (160.758, 76.680) and (0, 76.680) to (120.528,
115.020). For fec_rx_wide it is (0, 0) to (192.348, 57.780) and (0, 57.780) to (152.118, 96.120).

Both committed abstracts were written first by the views stage from the placed databases of this
run, so that the levels' ``[[rebuilt]]`` checks had them in time. Every level's LEF from its
final database equals its committed abstract byte for byte:

the LEF of each of the six levels' final databases, compared with ``cmp``, equals
views/release-1.0/fec_rx.lef (44,773 bytes) for the five levels in fec_rx's site and
views/release-1.4/fec_rx.lef (44,901 bytes) for fec_rx_wide.

The LEF check reads the abstract in a session that declares the OVERLAP layer. Before this change
the check was not run with such a session, so an abstract with an outline had not been read this
way. The kit's technology LEF has ``LAYER OVERLAP TYPE OVERLAP ; END OVERLAP`` commented out. A
probe read an abstract with an OVERLAP shape against the kit's technology LEF alone: OpenROAD
warned ``ODB-0176 error: undefined layer (OVERLAP) referenced`` and kept no obstruction at all,
M1 rectangles included. So the LEF check also fails on any warning from reading the LEF, and on
block area left open on a routing layer.

The check was seen failing on these bad inputs, in ``make check-views-test`` on release 1.0's
final database:

- the abstract as handed off up to release 1.4: 15 failures, the missing outline and an
  obstruction in the keep-out on each of the 14 layers;
- the cut-down abstract with the keep-out open but no outline: "has no OVERLAP outline";
- one with a VDD strap run up through the keep-out: "pin VDD on M9 lies in the keep-out".

The first run of check-views-test failed, because its grep for the last message wanted two spaces
where the check prints one. That was fixed in 5d43da9, and the target then passed.

scan_en in the shift mode
-------------------------

In shift, the hand-off SDC check now reads the corner's SPEF. It requires scan_en's setup and hold
paths to reach every scan flop and clock gate with non-negative slack. On the shift SDC as handed
off up to release 1.4 (scan_en held at 1, tests/cases), it found no timed setup path and failed.

From the views' checks (slow and fast corners; the typical one lies between them):

========================= ============== ============= ===========
level                     setup at SS    hold at FF    endpoints
========================= ============== ============= ===========
fec_rx                    +4,906.2 ps    +38.5 ps      4,177
fec_rx-eco1               +4,903.8 ps    +38.7 ps      4,177
fec_rx_1000               +5,170.9 ps    +20.8 ps      4,177
fec_rx_1000b              +5,088.8 ps    +21.7 ps      4,254
fec_rx_1000b-eco2         +5,088.4 ps    +23.0 ps      4,254
fec_rx_wide               +4,442.3 ps    +27.8 ps      4,266
========================= ============== ============= ===========

Endpoints are the SE pins of the scan flops (spare flops included) and the clock gates' test
enable. Run 017 gives the worst endpoints.

Sign-off's own shift items agree. For fec_rx, the worst setup path in shift is now scan_en to
u_control.counter_q[104]/SE, at +4,906.2 ps at SS, +5,351.5 at TT and +5,588.8 at FF. Its shift
timing report names scan_en in ten path lines at SS. Sign-off's worst hold in shift is still a
register-to-register path (+13.1 ps at FF in fec_rx, into a scan input), so scan_en changes no
level's hold figure.
No ECO stage was needed.

With scan_en free, the standalone shift SDCs of the release 1.0 views agree with sign-off, read
with the kit Liberty in an ad-hoc OpenSTA session:

- output setup at SS: 6,789.29 ps standalone against 6,789.3 ps in sign-off;
- TT: 6,845.72 against 6,845.7;
- FF: 6,877.04 against 6,877.0.

Up to release 1.4 the standalone figure was 26 to 52 ps better, because scan_en at 1 disabled the
kit clock gate's CLK to GCLK arc (run 008). The integration notes give the whole table.

Our own checks
--------------

Every own check of scripts/signoff.sh that ended passed, on the five levels in fec_rx's site:

- slices and the floorplan, each on its bad inputs too;
- SLVT and the spares;
- reset simulation of both netlists, and the scan flush;
- the model self-tests, and the saturation and revision tests, with their bad inputs;
- the views' checks, with their bad inputs.

fec_rx_wide's views and their checks passed. Its other own checks were still running when the
machine was replaced, and have no result.

CI passed 35 of 35 steps on a clean clone of 5d43da9 in 1,003 s, beside the run.

Stage times
-----------

The machine has 15 cores and 47 GB. The build targets took 270 minutes (00:37 to 05:07) from an
empty build folder. The chain of detailed routes and ECO stages, one at a time, set the pace:

================================================ ========= =================================
stage (threads)                                  seconds   memory, and beside it
================================================ ========= =================================
release 1.0 placement (8)                        647       fec_rx_1000's placement (7), both
                                                           ECO syntheses
release 1.0 tree and global route (12)           253
release 1.0 detailed route (12)                  1,433     20.5 GB; fec_rx_1000b placement
release 1.0 ECO stage (12)                       895       22.7 GB; fec_rx_wide placement
release 1.1 ECO (12)                             1,006     23.1 GB; release 1.0 sign-off
fec_rx_1000 detailed route (8)                   1,901     19.6 GB; release 1.1 sign-off
fec_rx_1000 ECO stage (8)                        1,073     21.8 GB
fec_rx_1000b detailed route (7)                  2,359     19.3 GB; fec_rx_1000 sign-off and
                                                           --release of releases 1.0 to 1.2
fec_rx_1000b ECO stage (7)                       1,298     21.3 GB
metal ECO with GDS and layer list (8)            1,523     22.1 GB; fec_rx_1000b sign-off
fec_rx_wide detailed route (8)                   2,252     19.9 GB; metal ECO's sign-off
fec_rx_wide ECO stage (8)                        1,184     23.3 GB
================================================ ========= =================================

Each level's sign-off with --record took about 16 minutes at -j 4 beside the routes. Memory came
within 7 GB of the machine's 47 once, with the fec_rx_wide route, two sign-off runs and a
--release run side by side. The --release run of fec_rx_1000b was stopped there and run again
after the route.
