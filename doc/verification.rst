fec_rx verification
===================

fec_rx is verified at its ports. A Python reference model of the specification predicts every tx
beat of a case clock by clock, and the testbench drives the same case into the RTL and compares every
beat. The sign-off command then measures how much of the RTL the cases reach (coverage) and whether
they notice small changes to it (mutants).

Reference model
---------------

The model (model/fec_model.py) steps the receiver one row advance at a time: the syndrome stages and
the banks, the window with its logs and histories, the three decoder stages of every decoder, the
grant rules, the delay line, the counters and the control registers. It carries its own transmitter,
which encodes random payloads into zipper codewords. After every advance it recomputes the syndrome
of each window entry from the corrected rows and stops on a mismatch, so a case cannot be generated
from a model that has lost track of the code. Its self-test is model/test_model.py (``make
model-test``).

Cases
-----

The generator (model/gen_cases.py) builds every case from a fixed seed and writes two files into
tests/cases. NAME.in has one line per clock: ``R`` with a row, ``C`` with a control beat, ``I`` for an
idle clock and ``X`` for a clock with ``rst_n`` low. NAME.out lists the expected tx beats, ``P`` for a
payload and ``Y`` for a reply, each with its clock. A row line may end in a count of equal rows, and
a payload line in a count of equal payloads on consecutive clocks, which keeps long_run to a few
lines. The generator also asserts what each case is meant to show, for example a stale decode at
every decoder position in grant, and stops when a seed no longer gives it.

The committed cases must equal the generator's output, so ``python3 model/gen_cases.py && git diff
--stat tests/cases`` must show nothing. CI runs this step.

============== ======= ===================================================================
case           clocks  what it exercises
============== ======= ===================================================================
workload        2,713  rows at a bit error rate of 1e-3, one per clock, throughput figure
single_errors     411  one error in each of the eight groups
random_ber      2,015  bit error rate of 2e-3, with the model's duplicate-log check
restart         1,515  restart after reset with and without a stream start, and a first
                       row that carries the fields of a stream start
reset_mid         528  resets in mid-traffic with the transmitter running on, and failing
                       decodes of every decoder in flight at a one-clock reset
holds             735  one non-row beat in every eight, worst latency of 48 clocks
log_full          228  a full log, two appends to one owner in one cycle
config            756  schedule and enable writes, refusals, counters in mid-traffic, and
                       rows that carry the fields of accepted commands
failures          390  uncorrectable rows, with idle beats mixed in
decoders        6,836  each decoder alone at position 0 over a sweep of error patterns
grant           1,405  stale decodes by history at every decoder position, appends on
                       consecutive edges to one log
long_run       65,621  65,600 zero rows with three parity bits stuck at one, so that every
                       decode fails and the rows and failed counters pass 65,536
============== ======= ===================================================================

Testbench
---------

The testbench (tb/fec_rx_tb.sv) runs the case named by ``+test``, and design.json lists one run per
case. In every clock it drives the line of the case and checks tx at the falling edge. Each beat
must be the expected one at its clock, and no beat may appear that is not expected. On top of the
model it checks the port rules on its own: ``tx_valid`` and ``tx_ctrl`` never high together,
``tx_data`` zero without a beat, nothing within three clocks of a reset clock, a reply exactly three
clocks after its control beat with its echo and zero reserved bits, and payload n three clocks after
row n + 39 of the same reset. It measures each row's latency and fails on more than 48 clocks where
the traffic rule holds. ``scan_en`` is held at 0, and the inputs of idle and reset clocks are
random.

Results
-------

The figures below come from::

    signoff run signoff/fec_rx.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/mutants_tb

run from the repository root on the RTL of commit 37aca50.

==================== ====================================================================
check                result
==================== ====================================================================
bench                12 of 12 runs pass, 3.4 s of RTL simulation in all
coverage, lines      100 % (357 of 357)
coverage, branches   100 % (100 of 100)
mutants, all         28 of 30 caught (93.3 %, at least 85 % required), 4 others proved
                     equivalent
mutants, control     19 of 20 caught (95 %, at least 70 % required), 1 other proved
                     equivalent
==================== ====================================================================

The largest row latency is 42 clocks with a row in every clock and 48 clocks in holds. long_run
takes 2.7 s of the 3.4 s. It has not yet been run on the netlists.

Three mutants of this draw survived an earlier run and are now caught by extended cases.

====== ================================================================= ==========================
mutant change                                                            caught by
====== ================================================================= ==========================
104    the clock gate of decoder 1 loses its reset term, so a decode in  reset_mid: the failed
       flight survives a reset                                           counter after the reset
105    a schedule write is taken without a control beat, so a row that   config: the schedule
       looks like one rewrites the schedule                              read at the end
108    bit 16 of the rows counter stuck at 0                             long_run: the rows
                                                                         counter after 65,600 rows
====== ================================================================= ==========================

Surviving mutants
~~~~~~~~~~~~~~~~~

Three mutants survive. No stimulus at the ports can make their outputs differ from the RTL's, for
the reasons below. Every argument assumes functional operation with ``scan_en`` at 0. With
``scan_en`` at 1 every clock gate is open, but the flops are then shifted as scan chains, which the
RTL does not model.

**Survivor 10, the read enable of the upper delay-line macro stuck at 1.** The delay line runs on
the row clock, which has an edge only at a row advance or while the internal reset is high. At a row
advance the read enable is high in the RTL too, so the mutant adds reads only at reset edges. Such a
read changes the upper half of ``raw_row``, which only L takes. The next edge of the row clock is
either another reset edge, where L's valid bit loads 0 because of the reset, or the first row
advance after the reset, where the window is empty and L's valid bit loads 0 as well. At that
advance both designs read the same address of the same memory, since the writes are unchanged, so
from then on they agree. The egress masks L while its valid bit is 0, so ``tx_data`` never shows
the extra read.

**Survivor 11, the write enable of bank 0 stuck at 1.** Bank 0 is then written at every edge of the
row clock, not only when an odd row leaves I. When an even row 2j leaves I, word j gets row 2j in its
odd half and row 2j - 1 in its even half. At the next row advance, row 2j + 1 leaves I and the RTL's
own write replaces the whole word, since the write mask is all ones. The first read of word j comes
one advance later still, for row 2j + 1, because bank 0 serves d = 1 and the read for row i is made
as row i leaves P1. Holds give the row clock no edge. A reset in between restarts the row numbers,
and after a reset every word is written again before it is read, because row i reads row i - 1 of
the same reset and row 0 drops its bank data unchecked. The writes at reset edges fall under the same
rule. No read ever returns an extra write, so the syndromes, the tag counter and the outputs are
unchanged.

**Survivor 109, the clock gate of decoder 1 open at every row advance.** In the RTL the gate closes
only after three row advances without a read by decoder 1, and by then ``stage1_valid``,
``stage2_valid``, ``result_valid``, ``result_failed`` and ``result_correction`` are all 0, because
each was loaded from a zero read or a zero stage valid while the gate was still open. The mutant
clocks the decoder at the further advances too. The valid and result bits load 0 again, which is
what the RTL holds, and only the data registers behind them (stage syndromes, locators,
``result_position``, ``result_bit``, ``result_virtual``) take other values. Nothing reads those
while their valid bit is 0. The window counts a correction only with ``result_valid`` and its
``result_correction`` bit, and a stale decode only with ``result_valid``, and the failed counter
adds ``result_failed``, which the decoder already qualifies with ``stage2_valid``. When decoder 1
reads again, the stale data move on behind zero valid bits and are overwritten. The extra edges cost
power only.

Release 1.1: saturating counters
--------------------------------

Release 1.1 changes only the counters, which saturate at 2^32 - 1 (specification, Counters). Its
RTL, model, bench and cases are the release 1.0 ones with eco/saturating-counters.patch applied in a
copy under build/eco1/src, and its design file names only that copy. The model's self-test gains a
saturation case. The bench and the cases are unchanged apart from the folder the bench opens its
cases in, because no case can count to 2^32.

The sign-off bench therefore never reaches the saturating arm of the counter update in
fec_control. It is the one coverage exclusion of the ECO level, with its reason in
signoff/fec_rx_eco1.toml, and the coverage report lists it (2 of 184 points left out). An own unit
bench, tests/saturation_tb.sv, reaches it. It runs fec_control alone in Icarus behind a latch clock
gate like the block's, presets the counter registers near 2^32 - 1, and compares all six counters
with a small model after every clock, 2,531 checks in all. For each counter, with an increment of 1
and with its largest increment (1 for rows, 5 for failed and stale, 8 for tag, 10 for corrected and
dropped), it shows that

* a count ending exactly on 2^32 - 1 and a count that carries past it both leave 2^32 - 1,
* starts just below the carry (2^32 - 2 - n, 0xFFFFFFF0, a low nibble that crosses 16 below the
  top, 0xFFFEFFFF, 0x7FFFFFFF) count normally,
* the counter holds at 2^32 - 1 over further row advances and over accesses,
* a read and clear at 2^32 - 1 replies 2^32 - 1, and the counter then counts from zero,
* a reset at 2^32 - 1 clears it.

``make check-saturation`` runs it on the patched RTL, and ``make check-saturation-test`` shows it
failing on the release 1.0 RTL (266 failures, it wraps) and on
tests/cases/control_force_ungated.patch, a variant that saturates without the reset-or-clear
gating (284 failures). Both run in CI and in ``make signoff``.

In the ECO level's sign-off of run 009 (``signoff run signoff/fec_rx_eco1.toml`` on the patched
copy), lines and branches are at 100 % (357 and 100), and the mutant draw is the release 1.0 one:
28 of 30 caught over all modules and 19 of 20 in control logic, with the same three survivors as
above (numbered 10, 11 and 108 in this draw). No mutant of the draw lies in the saturation logic.
The sign-off bench passed all 12 runs on the patched RTL and in gate simulation of both netlists.

The sign-off command's equivalence compares the ECO's final netlist with files.synth. A whole
synthesis of the patched RTL maps the syndrome XOR trees differently from release 1.0, and in the
trial ECO on run 008's database the command left 32 registers of the syndrome generator and the
window undecided (ABC at its own conflict limit), although no RTL there changed. files.synth is
therefore the release 1.0 synthesis with the fan-in cones of the 192 counter registers taken from
the synthesis of the patched RTL (scripts/eco1_synth_netlist.py). Against it the trial's
equivalence passed all six items in 41 s, so the ECO's forcing cells are proved against an
independent synthesis of the saturating counters, and every other register against release 1.0's
synthesis. Run 009 gave the same result (6 of 6 items, 4,171 registers proved). The rtl check
compares the final netlist with the patched RTL itself, and in run 009 proved 4,561 of 4,612
register next states, the counters among them, leaving the same 51 syndrome points as release 1.0
to 20,000 random cycles.


Release 1.2: the speed grade
----------------------------

fec_rx_1000 has the function of release 1.1. Its design file (``make fec_rx_1000-design``) names
the patched RTL and model in its own copy under build/fec_rx_1000/src, and the bench and the twelve
cases at the root, which are locked and equal to release 1.0's. No case reaches a counter's
saturation, so the root bench serves the patched RTL unchanged, and the speed grade keeps release
1.1's one coverage exclusion with its reason. The saturation test and the patched model's
self-test run on the speed grade's own copy in ``make signoff``, and CI runs the speed grade's lock,
design and bench checks and ``--early`` on its synthesized netlist.

The bench runs at the design file's period of 1.0 ns. Its lock, design and bench checks passed on
the speed grade in runs 010 and 011, with one row per cycle and a row latency of 42 cycles. In run
011 the sign-off command's coverage (100% of lines and branches) and mutants passed on it. The
bench caught 28 of the 30 mutants that the command did not find equivalent in the whole draw, and
19 of 20 in the control draw, leaving survivors 10, 11 and 108 as in release 1.1. The saturation
test (2,531 checks) and the model's self-test passed on the speed grade's copy.

The speed grade's files.synth is its own whole synthesis, so the equivalence compares netlists of
one mapping, unlike the ECO level's.


Release 1.3: the tape-out part and its metal fix
------------------------------------------------

fec_rx_1000b has the function of release 1.2 and the same design file, written by
``make fec_rx_1000b-design`` for its own copy of the patched RTL. Its spares add no function: their
inputs are tied and their outputs open, and the sign-off command's equivalence and rtl checks
passed with the spare flops in the netlist. The spare flops sit on the scan chains, so the scan
flush shifts through them.

fec_rx_1000b-eco2 adds register 9. eco/revision-register.patch changes the control unit's accept
decode and read value, the model and its self-test, and the copy's config case, which mixes reads,
writes, reads and clears and stream starts of address 9, and accesses to addresses 10 and 15, with
its own beats before the first row and between rows (72 replies, 39 before). The register 9 beats
go into config and not into a case of their own, because the sign-off command's design check allows
twelve bench runs and the level keeps all twelve of the root's. Without register 9 the new config
case fails at its first read of address 9 (clock 7), and without its beats it passes on the release
1.1 RTL, so the failure comes from the new beats. Because the bench stops at its first mismatch,
the later beats were not seen failing one by one.

tests/revision_tb.sv is a unit bench of the control unit, written from the interface document. It
reads register 9 (0x0B01, not refused), writes it, reads and clears it and sends it a stream start
before the first row, all refused with data zero, then reads status, schedule, enable and the six
counters to show that nothing changed, and that a stream start at address 0 is still accepted. It
refuses reads of 10 and 15 and, after four row advances, repeats the refused accesses with every
counter moving. It makes 164 checks. ``make check-revision-test`` shows it failing on the release
1.2 RTL (10 failures, the reads of 9), on the release 1.1 copy and on
tests/cases/revision_accepts_start.patch, which accepts a stream start at address 9 (4 failures).

In runs 012 and 013 the ECO level's lock, design and bench checks passed with the twelve runs, coverage was
100% of lines and branches, and the bench caught 28 of 30 mutants over all modules and 19 of 20 in
control logic, with the same three survivors as release 1.2 (numbered 10, 11 and 107 in this draw).
The ECO's files.synth is fec_rx_1000b's synthesis with the cones of refused_q and value_q bits 0,
8, 9 and 11 from the synthesis of the patched RTL, as release 1.1 did for its counters, and the
equivalence passed all six items against it. A whole resynthesis as files.synth was not tried.
The rtl check compares the ECO's final netlist with the patched RTL and leaves the same 51 syndrome
points as every release to 20,000 random cycles.

scripts/eco2_points.py checks each join before the ECO places a gate. It simulates the control
unit's 279 register cones on 8,192 vectors, a quarter of them reads of address 9, with the joins
applied, and requires every register's next state to equal the start netlist's except the refused
bit and the data bits of a read of address 9.

Release 1.4: fec_rx_wide
------------------------

fec_rx_wide has the function of release 1.1 at 937.5 MHz. ``make fec_rx_wide-design`` writes its
design file for its own copy of the patched RTL and model under build/fec_rx_wide/src, with fec_rx's
period and functional SDC, and the bench and the twelve cases at the root. Its spares add no
function, as in fec_rx_1000b. CI runs its lock, design and bench checks, its stages up to the slice
sites and ``--early`` on its synthesized netlist.

In both passes of run 014 the sign-off command passed the bench (one row per cycle, a row latency
of 42 cycles), coverage (100% of lines and branches, with release 1.1's one exclusion) and mutants:
28 of 30 caught over all modules and 19 of 20 in control logic, with survivors 10, 11 and 108 as in
release 1.1. Equivalence with its own synthesis passed all six items, and the rtl check leaves the
same 51 syndrome points to 20,000 random cycles as every release. The saturation test and the
patched model's self-test passed on its copy, and the scan flush shifted through all 16 chains with
the 89 spare flops on them.

