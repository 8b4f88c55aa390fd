Design review
=============

The plan's review findings R1 to R9 were given with the plan, before design work, and a second set
of findings on the plan and the requirements added the cases S1 to S3. The plan of release 1.1,
saturating counters as a functional ECO on the release 1.0 database, was reviewed the same way
and gave E1 to E5, and the plan of release 1.2, the 1000 MHz speed grade fec_rx_1000, gave G1 to
G5. The plan of release 1.3, spare cells in fec_rx_1000b and a metal-only ECO on it, gave H1 to
H5, and the plan of release 1.4, fec_rx_wide on an outline 2 wide to 1 high, gave J1 to J5. Each
row gives the failing
case, its severity, the fix or the reason for none, and the test or run that covers it. Bench runs are
named by their ``+test`` case in tests/cases, and placement runs by their record in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One error at bit 3 of row k is corrected by decoder 0, and the decode of row k+1 in the next
       cycle still sees it in its stale syndrome and corrects it again as a virtual bit. The error
       survives and row k's log fills with copies.
     - serious
     - A decode is dropped whole when another update lands on its row between its read and its
       landing. Decoder positions are even and delays odd, so rows read in one cycle share no bit.
     - single_errors (one log entry per row); random_ber at 2e-3 with the model's duplicate check
   * - R2
     - rst_n low for 8 cycles with no rows: the row-advance gate stays closed, the window and
       decoder flops are never reset, and old rows still leave after a reset.
     - serious
     - Every clock-gate enable includes the internal reset.
     - reset_mid; four-state reset simulation of the synthesized and final netlists
   * - R3
     - After rows 0 to 999 and a reset, row 0 reads old row 995 from bank 7 with a matching tag.
     - serious
     - A rows-since-reset count forces virtual group g to zero, skips its fold-in and its tag check
       while fewer than d_g rows have arrived.
     - restart (tag counter 0); no gate-level run from all ones was made
   * - R4
     - A 7-beat control burst makes a row leave at 49 clocks; holds stretch the correction loop.
     - serious
     - Control beats are single beats and the traffic rule allows one non-row beat in eight.
     - holds; the bench checks every row's latency in every run
   * - R5
     - Grant and scatter in one cycle need about 1,130 ps at SS.
     - serious
     - A separate grant stage (L = 5) ahead of the scatter.
     - log_full and grant (two appends to one log in one cycle, appends on consecutive edges, a full
       log); run 002, where the grant-stage paths are the worst and keep 118 ps at SS
   * - R6
     - Schedule 0, 4, 8 ... lets decoder 1 read in decoder 0's landing cycle, and q_0 = 3 lands
       group-7 corrections at position 36.
     - moderate
     - Updates land at edge c+5 and a legal schedule has even positions rising by at least 5, with
       q_0 + 34 and q_last + 5 at most 35. Illegal writes are refused.
     - config
   * - R7
     - Schedule and enable writes in mid-traffic freeze or misplace corrections in flight.
     - moderate
     - Writes act on the read stage only, and decodes in flight finish.
     - config
   * - R8
     - The kit's fakeregfile models have the wrong ports and OR writes into the old word.
     - moderate
     - Our own models with the LEF's pins, masked overwrite and unknown contents at power-up.
     - every bench run is longer than 128 rows; sign-off macros check
   * - R9
     - The scatter is twice its first estimate, so the centre starts near 70% density.
     - moderate
     - E is set from the first synthesis, and the window and scatter get about 60% of the width.
     - runs 001 and 002 (cells per unit and per decoder count; placed at 49.9% with no
       global-route overflow)
   * - S1
     - Only fec_rx is reset in mid-traffic while the far-end encoder runs on. The first 29 rows
       after reset decode with virtual groups forced to zero and about a quarter of them make false
       corrections.
     - serious
     - A row is decoded only when all eight of its source rows arrived since the reset, or when a
       stream start beat after the reset says that the transmitter restarted too.
     - reset_mid (receiver-only reset on an error-free link leaves every row unchanged)
   * - S2
     - With L = 5 and d_max = 29 the legality rule allows only the default schedule at E = 6 and
       none at E = 7.
     - moderate
     - None to the rule, which is kept because the hazard argument rests on it. E = 5 was chosen
       from the trial synthesis, and with five decoders several schedules are legal (0, 6, 12, 18,
       30 or 0, 8, 14, 22, 28 besides the default). E = 7 is ruled out.
     - config (non-default five-decoder schedules accepted, illegal ones refused)
   * - S3
     - The keep-out excludes cells and signal wires but a grid generated over the whole core puts
       supply rails, straps and vias into the monitor's corner.
     - serious
     - The rows and the supply grid end at the keep-out boundary, and the floorplan check looks for
       supply metal there too.
     - floorplan check on the placed database (CI) and on the routed database (make signoff)
   * - E1
     - Forcing D to all ones between the counter's adder and its D pin also overrides reset, read
       and clear and the hold, because synthesis merged them into the last gate before D. At
       2^32 - 1 a read and clear of the rows counter loads all ones again, gate simulation from
       all ones fails the address-7 cases, and equivalence fails.
     - serious
     - The ECO forces D only on overflow, gated by the counter's own reset-or-clear net and by
       access low. Overflow is q[31:4] all ones and q[3:0] plus the increment reaching 16, from the
       register outputs in parallel (eco/counter_force.v).
     - make check-saturation (reset and read and clear at saturation, and seen failing on a
       variant that forces without the gating); equiv of the ECO level against the counter cones
       of the patched RTL's synthesis, and gatesim, run 009
   * - E2
     - A copy of design.json under build/ still names the root's release 1.0 RTL, bench and
       cases, because the sign-off command resolves design paths from the project's root, so the
       ECO level would judge the wrapping RTL.
     - serious
     - make eco1-design writes the ECO level's own design file, whose RTL, bench, cases and model
       all lie in the patched copy under build/eco1/src, and the patched bench opens its cases
       there.
     - rtl and bench checks of the ECO level, run 009, and in CI
   * - E3
     - Goals on nets_rerouted taken from the ECO's own count of removed wires fail, because the
       router moves neighbouring nets too, and a hold repair at the 15 ps margin would buffer
       release 1.0 endpoints far from the change (13.1 ps worst).
     - serious
     - The ECO repairs only the new cells' paths, with every release 1.0 cell and net held. The
       goals on cells_added and nets_rerouted come from the trial ECO's figures with a margin.
     - frozen and goals checks of the ECO level, run 009
   * - E4
     - The rebuilt check compares words, comments included, and the LEF header named the build
       folder of its database.
     - minor
     - The LEF header names no build folder, and the manifest names the database relative to the
       checkout.
     - rebuilt check of the ECO level against the committed release 1.0 abstract, run 009
   * - E5
     - A second synthesis in CI adds about 6.5 minutes to 17.
     - minor
     - CI runs the ECO level's synthesis beside the flow to placement.
     - CI time in the run 009 record
   * - G1
     - Port register skew has 4.6 ps of room at 1.0 ns (45.4 ps in release 1.0 against 50), and
       delaying the decoders' first stages to borrow time lifts the mean arrival. Small tree
       changes moved it between 42.0 and 53.4 ps in runs 006 to 008.
     - serious
     - The tree stage reports port skew as sign-off measures it (45.4 ps on run 009's release 1.0
       database, equal to sign-off) and stops the speed grade above a 45 ps working margin. A port
       register earlier than the mean by more than 30 ps gets a clock buffer of its own. No skew
       scheduling was needed, since repair closed the speed grade without it.
     - run 010: the stage stopped at 45.9 ps on the reset register, and with its own BUFx2 the
       reset register came to 19.6 ps at the tree stage; the speed grade's sign-off read 22.4 ps
       in runs 010 and 011
   * - G2
     - Synthesis judged against the 100,000-cell ceiling hides that the outline is fixed, so a
       1.0 ns netlist with 10% more cell area fails the floorplan check's 50% band.
     - serious
     - Synthesis is judged by starting utilization and by area against release 1.0. At 1.0 ns
       the synthesis script maps the patched RTL to the same netlist as at 1066.667 ps, 0.03%
       over release 1.0's area, so the speed grade closes by repair and Vt.
     - floorplan check on the speed grade's placement (starting utilization 0.499), netlist
       comparison and areas in run 010
   * - G3
     - At 1000 MHz power rises to about 78.7 mW and the VSS drop to about 1.04%, over the 1.0% that
       the integration notes leave the block.
     - serious
     - The speed grade's M8 straps are 1.7 um wide instead of 1.0 (M8 carries no signals), and
       its configuration has a goal of at most 1.0% on ir_drop_pct.
     - sign-off's ir check on release 1.1's database at the speed grade's limits read 0.92% VDD and
       1.04% VSS, and 0.77% and 0.84% with the wider straps; the speed grade's own sign-off read
       0.79% and 0.84% at 79.0 mW and passed the goal (runs 010 and 011)
   * - G4
     - The release 1.0 scripts name the functional SDC and the synthesis period by value, so a
       second level would need a copied flow.
     - serious
     - FEC_SDC, SYNTH_PERIOD_PS, FLOW_SETTINGS and the build folders are make variables whose
       defaults are release 1.0's, and the speed grade's settings file overlays flow/settings.tcl.
       make fec_rx_1000-TARGET runs any target on the speed grade.
     - release 1.0 rebuilt with the variable flow of commit 15159ff in run 010: the final netlist,
       DEF and database byte-equal to run 008's, and every database to placement and after
       detailed route equal to run 009's; in the release run, run 011, release 1.0's final
       netlist, DEF and database are again byte-equal to run 008's
   * - G5
     - Three levels in one run take about four hours, and longer on a slower machine.
     - serious
     - The stage times, threads and peak memory of the speed grade's trial are measured, and
       make signoff runs the levels in phases whose threads add up to 15 at most.
     - stage times and peak memory in run 010; the release run, run 011, built, signed off and
       checked all three levels in one make signoff in 135.5 minutes with at most 15 threads busy
       (19.4 GB peak for the speed grade's detailed route, 22.8 GB for the release 1.1 ECO)
   * - H1
     - A plain spare flop with D tied and on no chain puts about 55 flops without scan into
       fec_rx_1000b, so the floorplan and scan check fails and the block is no longer full scan.
     - serious
     - The spare flop is a scan flop (SDFHx1) with D on the tie and SE on scan_en, created before
       the chains are stitched, so it joins a chain like any other flop and keeps its place there
       when an ECO uses it.
     - floorplan and scan check (16 chains hold all 4,247 scan flops, the 77 spare flops among
       them) and the scan flush through all 16 chains on fec_rx_1000b and on the ECO level (run
       012, again in run 013); the spare check finds every spare flop's SE on scan_en and its SI and QN
       on a chain
   * - H2
     - A stream start at address 9 would reply unrefused while the metal change left the stream
       start flag clear, so rows before row 0 decode differently from the model and equivalence
       fails at the flag.
     - serious
     - A stream start's address field stays 8 or less. Only a read of address 9 changes, and only
       the reply's refused bit and data.
     - make check-revision (tests/revision_tb.sv, 164 checks), seen failing on the release RTL, on
       the release 1.1 RTL and on tests/cases/revision_accepts_start.patch; the config case of the
       ECO level's copy; equiv of the ECO level (run 012)
   * - H3
     - The reply register's accept input shares its cone with the schedule write check (+20.6 ps),
       and an x1 spare with a detour costs about as much at SS.
     - moderate
     - A cluster sits beside the reply registers. The planned join on the read leg of the accept
       decode was tried and lost 70.7 ps at the schedule register (-50.2 ps), because the accept
       net also drives the schedule and enable write enables, so the read leg lies on that path.
       The term therefore joins the reply registers' own D nets, the refused bit through an AND
       with its complement and data bits 0, 8, 9 and 11 through an OR, and the analysis rejects a
       join that reaches any other register.
     - setup at the reply registers' D pins, +150.4 ps before and +94.6 ps after the ECO, with the
       worst path unchanged at +21.2 ps (run 012)
   * - H4
     - The finish stage removes the fence that holds wiring inside the release 1.0 abstract, so the
       ECO's router may use the band outside it, and the views stop on such a shape.
     - moderate
     - The ECO stage puts the fence back for its routing session and removes it after.
     - ``[[rebuilt]]`` of the ECO level: its LEF equals views/release-1.0/fec_rx.lef (runs 012 and
       013)
   * - H5
     - Moving a dont_touch spare's input off its tie stops with an ODB error.
     - moderate
     - The ECO stage clears dont_touch on each spare that it uses and on nothing else, and holds the
       tie net again after each edit.
     - the ECO log lists the 22 spares used; the spare check on the ECO database finds the used
       spares free and the 748 unused gates tied, open and dont_touch (run 012)
   * - J1
     - The pin and slice scripts spread the tx bits over every row up to the keep-out. The wide
       die has 210 such rows, and bit 110 lands on row 209, which the floorplan cuts at the
       keep-out's west edge, so the slice stage stops with "no row under" payload_q[110].
     - serious
     - settings(tx_rows), empty by default (every row up to the keep-out, fec_rx's 280), is 209
       for fec_rx_wide, so the tx pins and the egress slices spread over the whole rows below the
       cut row, 0.51 um a bit.
     - the slice stage of fec_rx_wide places all 1,005 slice registers (run 014), and the slice
       check holds the routed database to those sites; release 1.0's stages up to the slices give
       byte-equal databases and slice sites before and after the change (run 014)
   * - J2
     - The floorplan check holds the outline to 1.4:1 and rebuilds the keep-out as a quarter by a
       third of the die, so on the wide die it reports 115 legal rows and many cells inside its
       keep-out and misses a cell in the lowest 6.3 um of the real one. The macro script puts the
       east bank column at 0.30 of the width and stacks the delay line, and the views stop on any
       shape outside fec_rx's abstract box.
     - serious
     - The level's shape is in its settings, with fec_rx's values as defaults: settings(aspect),
       settings(die), settings(keepout_size) in um, settings(bank_east_column),
       settings(bank_levels), settings(delay_arrangement) and settings(delay_stagger),
       settings(tx_rows) and settings(abstract_box). flow/shape.tcl computes the keep-out and the
       bank edge from them for the flow stages and for the floorplan check alike, and the check
       takes its outline, keep-out, bank and delay-line targets from them.
     - make fec_rx_wide-check-keepout-edge-test: the check fails on the wide placement with one
       cell moved to (153.118, 58.050) um, inside the specification's keep-out, which the release
       1.3 check misses; the check passes on the wide placement and routed database; the views
       and ``[[rebuilt]]`` of fec_rx_wide (run 014)
   * - J3
     - The wide limits held only the command's 2% drop, so a block at 1.9% would pass and leave
       the chip top 0.1%.
     - serious
     - The locked limits of fec_rx_wide hold a 1.0% drop goal per rail, and the grid has
       fec_rx_1000's 1.7 um M8 straps (settings(pdn_m8_width)).
     - the goals item of fec_rx_wide's sign-off (ir_drop_pct, run 014)
   * - J4
     - Side by side, the western delay-line macro's 192 data and mask nets face the eastern one's
       obstructed back across about 6.5 um, and tx bits 64 to 110 have no macro pin edge beside
       them.
     - moderate
     - settings(delay_arrangement) staggered: the low half on the core's south edge, the high half's
       top one halo below the keep-out and its east edge 6.48 um (a halo, a pin channel and a halo)
       west of the low half, both pins to the east. The 2.16 um grid of the macros' origins left
       the high half's top 1.70 um below the keep-out, and the 0.62 um strip that fec_rx's 1.08 um
       halo left above it held a row and an M7 stub that pdngen could not repair (PDN-0179), so
       the wide level's halo is 1.70 um.
     - the global-route congestion map of the first trial (no overflow on any layer) and its
       floorplan picture (run 014)
   * - J5
     - 192.3 by 96.2 um is 18,499 um2, over the locked 18,491 um2 die area.
     - moderate
     - The die is 192.348 by 96.120 um, 348 rows inside a 1.08 um margin, 18,488.5 um2
       (settings(die)).
     - the goals item of fec_rx_wide's sign-off (die_area_um2, run 014)
