# fec_rx

fec_rx is the zipper-code FEC receive decoder of one 120 Gb/s optical lane. It takes one 128-bit
hard-decision row per clock from the lane DSP, decodes extended BCH(256,239) components in a
sliding window of 36 rows with five syndrome decoders, and sends 111 corrected payload bits per
row to the host-side RS encoder. It runs on one 937.5 MHz clock on ASAP7 and is hardened as one
flat block of about 55,000 cells and ten fakeregfile macros.

![fec_rx routed](doc/layout.png)

The picture is the routed database of run 006: eight virtual-buffer banks in two columns on the
west, the window and decoders in the centre, the two delay-line macros on the east below the
keep-out in the north-east corner.

## Status

RTL is frozen at commit 37aca50 (rtl/ unchanged since). From here on an RTL change needs a reason
from a report, a review or a failing test, and is recorded in runs/. The outline is fixed at
160.758 x 115.020 um, the die that 50% starting utilization gives for the frozen RTL.

Run 006 rebuilt the block from committed files alone, from synthesis to GDS, and finished with one
ECO stage on the routed database. Its whole sign-off run, `SIGNOFF_ARGS=--record make signoff`,
read `SIGNOFF PASS fec_rx: 28 passed` (frozen, antenna, rebuilt, levels and faults had nothing to
judge, and record was being written), and our own checks passed, 11 of 11. signoff/pending is
empty. The figures below are that run's.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 937.5 MHz, slack >= 0 | +29.0 ps, every mode and corner | 006 |
| hold at FF, 8 ps uncertainty | slack >= 0 | +5.0 ps (+27.4 at SS) | 006 |
| clock pin slew at TT | at most 60 ps | 48.1 ps | 006 |
| starting utilization outside the keep-out | 50% | 49.9% | 006 |
| SLVT share | at most 25% of cells | 4.4% of 56,619 cells | 006 |
| static IR drop per rail | at most 2% | 0.86% VDD, 0.97% VSS | 006 |
| slew, capacitance, fanout | Liberty limits | pass | 006 |
| slice registers after routing | within 1 um of site | 1,005 of 1,005 at their sites (0.000 um) | 006 |
| keep-out | no cells, wires or supply metal | empty, all layers obstructed | 006 |
| DRC and LVS | kit deck clean | pass (DRC on 41 of the die's 204 windows, as the command draws them; LVS traces metal to pins, as ASAP7 has no LVS deck) | 006 |
| throughput | one row per cycle | 1.0 rows per cycle | bench workload |
| row latency, rx to tx | at most 48 clocks | 42 (48 at the allowed hold density) | bench workload, holds |
| correction landing | within 6 cycles of the read | 5 row cycles, at most 6 clocks | model, holds |
| cells | about 50,000 | 55,412 synthesized, 49,643 without buffers | 006 |
| power, func workload at SS | (not a target) | 73.9 mW | 006 |

Verification (model, cases, bench, coverage and mutants) is described in doc/verification.rst.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top fec_rx |
| models/ | our own simulation models of the fakeregfile macros |
| model/ | the Python reference model and the case generator |
| tests/cases/ | generated bench cases and the bad inputs of our own checks |
| tb/ | the self-checking testbench |
| constraints/ | SDC for the func and shift modes |
| flow/ | synthesis settings and our own OpenROAD stages |
| scripts/ | our own checks and CI steps |
| signoff/ | sign-off configuration, the specification's limits and open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | the run table and the records of runs that decided something |

## Make targets

`make place` runs synthesis and our placement stages, `make final gds` the clock tree, routing, the
ECO stage and finishing, `make views` the hand-off views (one OpenROAD session per corner) and `make
signoff` everything from a clean checkout with the sign-off command and our own checks (slice sites,
floorplan and keep-out, SLVT share, four-state reset simulation on both netlists, scan flush through
all 16 chains on the final database), each check also on a bad input where it has one.
`SIGNOFF_ARGS=--record make signoff` renews runs/signoff.csv. A stage reruns only when the content of
one of its inputs changed. Run 006 ran `make signoff` on a build that was up to date, so its flow
steps only confirmed the stamps; the full rebuild from a clean build folder took 90 minutes at 8
threads for placement and 6 for routing, plus 31 minutes for the ECO stage.

## Tools

The machine's ASAP7 kit and OpenROAD-flow-scripts, Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout's Python module and the `signoff` command, which is the project's sign-off.
Only `SIGNOFF PASS` from `signoff run signoff/fec_rx.toml` counts as signed off.

## Test command

```
make ci
```

It runs the model self-test, checks that the committed cases match their generator, runs
`signoff run signoff/fec_rx.toml --only lock,design,bench,coverage,mutants`, takes the flow through
placement (global placement without timing drive, to keep CI short), runs `signoff run --early` on the
placed database, and runs our own floorplan, cell, reset and scan checks, each also on a bad input
that must fail. Other targets: `make cases`, `make bench`, `make synth`, `make picture`.
