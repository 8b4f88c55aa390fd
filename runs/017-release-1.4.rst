017: release run of release 1.4, all six levels on commit 5d43da9
==================================================================

Run 017 is the release run of release 1.4, and it builds and signs off releases 1.0 to 1.3 again
on the same commit. It repeats run 016, which the replacement of the machine cut off, as the two
``make signoff`` runs that scripts/signoff.sh defines. Run 016's record describes the two changes
that the run carries: the L-shaped abstract without the monitor's keep-out, and scan_en timed in
the shift mode.

How it ran
----------

The machine had been replaced since run 016, and /var/cache was empty. Two clean clones of commit
5d43da9 sat beside a copy of the current locked files, each with an empty build folder:

- ``SIGNOFF_PHASE=1 SIGNOFF_ARGS=--record make signoff`` in the first, for releases 1.0 to 1.2,
  from 05:26. It passed 42 of 42 steps in 169.4 minutes.
- ``SIGNOFF_PHASE=2 SIGNOFF_ARGS=--record make signoff`` in the second, for releases 1.3 and 1.4,
  from 08:05, when the first had finished its last back end (fec_rx_1000-final) and had its last
  sign-off run and checks left. It passed 47 of 47 steps in
  175.2 minutes.

``signoff run CONFIG --release`` then ran on each level in its own output folder, on the same
builds: those of releases 1.0 to 1.2 one after another once the first phase had ended, and each of
the others as soon as its ``--record`` run had ended.

Tool lines
----------

``--record``:

::

  SIGNOFF PASS fec_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS fec_rx-eco1: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS fec_rx_1000: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS fec_rx_1000b: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS fec_rx_1000b-eco2: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS fec_rx_wide: 29 passed; not applicable: frozen, antenna, levels, faults, record

``--release``:

::

  SIGNOFF PASS fec_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx-eco1: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS fec_rx_1000: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS fec_rx_1000b: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS fec_rx_1000b-eco2: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS fec_rx_wide: 30 passed; not applicable: frozen, antenna, levels, faults

Inside each run the lock item read ``0 of 42 locked files are missing or changed``.

``--record`` renewed runs/signoff.csv. Against the rows committed before, it changed two figures
in each level's rows and no other: ``exceptions`` fell from 2 to 1, since the shift mode no longer
has a case analysis, and ``timed_endpoints`` grew by scan_en's endpoints:

========================= ================= ================
level                     timed endpoints   scan_en's share
========================= ================= ================
fec_rx                    18,176 to 22,353  4,177
fec_rx-eco1               18,176 to 22,353  4,177
fec_rx_1000               18,176 to 22,353  4,177
fec_rx_1000b              18,330 to 22,584  4,254
fec_rx_1000b-eco2         18,330 to 22,584  4,254
fec_rx_wide               18,354 to 22,620  4,266
========================= ================= ================

Byte equality
-------------

The final netlists and DEFs of releases 1.0 to 1.2 have the sha256 that run 015 recorded
(fec_rx 8dc47b93... and 1d9f80f6..., fec_rx-eco1 83afbdfe... and 8b6593e8..., fec_rx_1000
a8abe454... and 408338f1...), so they equal run 015's. Those of the other three begin and end with
the hex digits that run 016 noted. Their whole sha256, for later runs to compare with:

::

  fec_rx_1000b       6_final.v    e7e7cacde351889a7cf5061f20976abeb37d2cb13151cad50a87665627df1502
  fec_rx_1000b       6_final.def  d796adc20af703f46a755c9261b24b0769af2f3385a8ad60366fa3519af7d668
  fec_rx_1000b-eco2  6_final.v    88386a00a7cb2d0aa1412aa77d41e26c124cbfa782cc18167eebc8b20ea5e50d
  fec_rx_1000b-eco2  6_final.def  1888a209d2d46eaef8530140eb08a2c3b15e92045dbedaa2836ae67d44005e38
  fec_rx_wide        6_final.v    1a1feb3f002a7a7331daf068626c49adf35534dd97195105043b0b08128f74ec
  fec_rx_wide        6_final.def  dbe4f1a2b6478ea8b54c0c18ca4a6473358016ee43fceea95d12d7aaf0b6a37d

fec_rx_wide's hashes were not kept by its trial (run 014), so its equality with that build rests on
the recorded figures: ``--record`` changed only the two figures above in its rows.

The abstracts
-------------

The LEF that the views stage wrote from each level's final database equals the committed abstract
byte for byte (``cmp``): views/release-1.0/fec_rx.lef, 44,773 bytes, for fec_rx, fec_rx-eco1,
fec_rx_1000, fec_rx_1000b and fec_rx_1000b-eco2, and views/release-1.4/fec_rx.lef, 44,901 bytes,
for fec_rx_wide. Each level's ``[[rebuilt]]`` item passed in sign-off. The LEF check passed on
every level's views, and ``make check-views-test`` passed on release 1.0's final database (the
abstract as handed off up to release 1.4, the one without outline and the one with a supply pin in
the keep-out all fail it).

scan_en in the shift mode
-------------------------

From the views' checks, setup at the slow corner and hold at the fast one, with the worst
endpoint of each:

================= =========== ========================== ========= ===============================
level             setup, SS   worst setup endpoint (SE)  hold, FF  worst hold endpoint (SE)
================= =========== ========================== ========= ===============================
fec_rx            +4,906.2 ps u_control.counter_q[104]   +38.5 ps  u_ingress.row_q[66]
fec_rx-eco1       +4,903.8 ps u_control.counter_q[104]   +38.7 ps  u_ingress.row_q[66]
fec_rx_1000       +5,170.9 ps u_egress.tx_data[83]       +20.8 ps  g_decoder[0] result_virtual[1]
fec_rx_1000b      +5,088.8 ps u_egress.tx_data[83]       +21.7 ps  u_ingress.row_q[63]
fec_rx_1000b-eco2 +5,088.4 ps u_egress.tx_data[83]       +23.0 ps  u_ingress.row_q[63]
fec_rx_wide       +4,442.3 ps u_egress.payload_q[92]     +27.8 ps  spare_0_flop
================= =========== ========================== ========= ===============================

Endpoints: 4,177 in the levels without spares, 4,254 in fec_rx_1000b and its ECO level, 4,266 in
fec_rx_wide (the scan flops, the spare flops and the seven clock gates). These equal run 016's
figures.

Every figure is positive, so no ECO stage was needed. The typical corner lies between the two.

Our own checks
--------------

Every own check of scripts/signoff.sh passed, on all six levels: slices, floorplan and keep-out,
cells and SLVT, spares, reset simulation of both netlists, the scan flush, the model self-tests, the
saturation and revision tests, and the views' checks, each also on its bad inputs where it has them.
The spare check's bad inputs and the wide level's keep-out edge case failed as they must, and the
revision test failed on its bad inputs.

CI passed 35 of 35 steps on a clean clone of 5d43da9 with an empty HOME in 1,563 s, at low
priority beside release 1.0's detailed route in this run.

Stage times
-----------

The machine has 15 cores and 47 GB. From the stage logs (``/usr/bin/time``):

================================================ ========= =========================================
stage (threads)                                  seconds   memory, and beside it
================================================ ========= =========================================
release 1.0 placement step (8)                   676       fec_rx_1000's placement (7), the ECO
                                                           synthesis
release 1.0 detailed route (12)                  1,583     20.5 GB; CI
release 1.0 ECO stage (12)                       896       23.3 GB
release 1.1 ECO (12)                             936       23.1 GB; release 1.0 sign-off
fec_rx_1000 detailed route (8)                   2,625     19.4 GB; release 1.1 sign-off and the
                                                           checks of releases 1.0 and 1.1
fec_rx_1000 ECO stage (8)                        1,218     21.8 GB
fec_rx_wide placement step (8)                   787       fec_rx_1000b's placement (7), the metal
                                                           ECO's synthesis, fec_rx_1000 sign-off
fec_rx_1000b detailed route (7)                  2,276     19.6 GB; fec_rx_wide tree and global
                                                           route, --release of releases 1.0 to 1.2
fec_rx_1000b ECO stage (7)                       1,143     21.4 GB
fec_rx_wide detailed route (8)                   2,178     19.9 GB; fec_rx_1000b sign-off and
                                                           --release
fec_rx_wide ECO stage (8)                        1,141     24.1 GB
metal ECO (8)                                    1,269     22.0 GB; fec_rx_wide sign-off and
                                                           --release
================================================ ========= =========================================

The phase steps: release 1.0 to its views 3,000 s, the release 1.1 ECO with its views 1,130 s,
fec_rx_1000 to its views 4,520 s; each sign-off with ``--record`` took 607 to 1,356 s, and each
``--release`` run 945 to 1,006 s at -j 4 in the first phase and 582 to 762 s at -j 7 in the second.
In the second phase fec_rx_1000b to its views took 3,988 s, fec_rx_wide from its global route to its
views 3,570 s, and the metal ECO with its views and layer list 1,469 s.