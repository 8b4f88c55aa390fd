Design review
=============

The plan's review findings R1 to R9 were given with the plan, before design work, and a second set
of findings on the plan and the requirements added the cases S1 to S3. Each row gives the failing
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
