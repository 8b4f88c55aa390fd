015: release 1.4's release run, first phase (releases 1.0 to 1.2)
=================================================================

Run 015 is the first of the two clean runs that make release 1.4's release run. It is
``SIGNOFF_PHASE=1 SIGNOFF_ARGS=--record RUN_NAME=015 make signoff`` from an empty build folder on a
clean clone of commit b90564e, after the copy of the locked files beside the clone was renewed. It
built release 1.0 from the locked RTL, the release 1.1 ECO on its routed database and the speed
grade fec_rx_1000, signed off all three, ran our own checks on the three databases and built the
views and reports. The second phase (releases 1.3 and 1.4) on the same commit has not been run.
No file in flow/, scripts/, constraints/, signoff/, eco/ or the Makefile changed after b90564e.

Tool lines
----------

From the run's log::

    signoff: place passed (770 s)
    signoff: eco1-synth passed (168 s)
    signoff: fec_rx_1000-place passed (768 s)
    signoff: eco1-netlist passed (5 s)
    signoff: final passed (2782 s)
    signoff: eco1 passed (1046 s)
    signoff: command passed (1285 s)
    SIGNOFF PASS fec_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: fec_rx_1000-final passed (3738 s)
    signoff: command-eco1 passed (1030 s)
    SIGNOFF PASS fec_rx-eco1: 30 passed; not applicable: antenna, levels, faults, record
    signoff: command-fec_rx_1000 passed (679 s)
    SIGNOFF PASS fec_rx_1000: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff: failed steps: none
    42 passed, 0 failed
    run 015 finished, rc 0, 154 min

The lock item inside the run read ``0 of 42 locked files are missing or changed`` in every
configuration. ``--record`` left the rows of all three levels in runs/signoff.csv as they were, so
every recorded figure (slacks, power, areas, wire length, cells, bench figures) equals run 013's.
Then ``signoff run CONFIG --release`` on the same build, each in its own output folder::

    SIGNOFF PASS fec_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fec_rx-eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS fec_rx_1000: 30 passed; not applicable: frozen, antenna, levels, faults

fec_rx's and fec_rx-eco1's ran while the run went on, in threads it left free, and fec_rx_1000's
beside the speed grade's own sign-off step.

Equality with run 013
---------------------

Run 013's build folder did not survive the change of machine, and its record kept no hashes, so the
final netlists and DEFs of this run could not be compared with run 013's byte for byte. They equal
run 013's in every recorded sign-off figure (above). Their sha256, for later runs to compare with:

    8dc47b9347512083e52e613bdd326a20877f8ec97f0ceaf0fa4aa3d39447a7ba  build/route/6_final.v
    1d9f80f69db907ea4b8d1204b9cfdd2992e46ce4d96f938b3b346cb57919e6af  build/route/6_final.def
    83afbdfea0ff5bc34e1147c101a5542ccfd4bcb90f95723cb6a92eea96cc2a63  build/eco1/6_final.v
    8b6593e8a8763ae3c6a9c2ce3413d0763512f195ea66d3ef16b1c2154a503b72  build/eco1/6_final.def
    a8abe454fbbc0c8b3a443eb212c3447cf1edecd613c33f222a1793982846049f  build/fec_rx_1000/route/6_final.v
    408338f1e14edd2999bb59cc1249a296aa4d33c417a9648bb8ba08d2eaa65d26  build/fec_rx_1000/route/6_final.def

Stage times
-----------

The run took 154 minutes on this machine (15 cores, 47 GB). The trial's sign-off runs and CI ran
beside its first hour at lower priority, so its steps ran slower than in run 011 (135.5 minutes for
the same three levels):

- both placements side by side, 770 s (8 and 7 threads), with the ECO level's synthesis beside them
- release 1.0 from the tree to its views, 2,782 s on 12 threads: detailed route 1,436 s (20.4 GB),
  ECO stage 880 s (22.8 GB)
- the release 1.1 ECO with its views, 1,046 s on 12 threads (ECO 923 s, 23.1 GB), beside release
  1.0's sign-off (1,285 s at -j 3)
- the speed grade from the tree to its views, 3,738 s on 8 threads: detailed route 1,972 s
  (19.3 GB), ECO stage 1,172 s (21.9 GB), beside the ECO level's sign-off (1,030 s at -j 4) and our
  own checks of releases 1.0 and 1.1
- the speed grade's sign-off, 679 s at -j 8, beside our own checks and the reports

Our own checks all passed: views, slices and floorplan on their bad inputs too, SLVT, reset
simulation of both netlists of each level, scan flush, the model self-test and the saturation test.
The speed grade's slice sites equal release 1.0's. The pictures were drawn again in the clone and
not committed, since the README's pictures name their runs.
