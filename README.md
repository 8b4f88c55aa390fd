# fec_rx

fec_rx is the zipper-code FEC receive decoder of one 120 Gb/s optical lane. It takes one 128-bit
hard-decision row per clock from the lane DSP, decodes extended BCH(256,239) components in a
sliding window of 36 rows with five syndrome decoders, and sends 111 corrected payload bits per
row to the host-side RS encoder. It runs on one 937.5 MHz clock on ASAP7 and is hardened as one
flat block of about 55,000 cells and ten fakeregfile macros.

![fec_rx placed](doc/layout.png)

The picture is the placed database (run 002): eight virtual-buffer banks in two columns on the
west, the window and decoders in the centre, the two delay-line macros on the east below the
keep-out in the north-east corner.

## Status

The design is not signed off. The first whole pass reached a routed database and GDS with no
router or DRC marker and positive slack in every mode and corner, and sign-off failed on input
buffers and one slew net, static drop, and the RTL comparison (run 004). Run 005 buffered the ports
and repaired slew with margin, after which electrical passes. Static drop, the RTL comparison and
the run record stay open. These stand in
signoff/pending with their figures.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 937.5 MHz, slack >= 0 | +49.7 ps at sign-off, every mode and corner | 005 |
| hold at FF, 8 ps uncertainty | slack >= 0 | +10.9 ps at sign-off | 005 |
| placed WNS of the trial netlist | no worse than -53 ps | +117.6 ps | 002 |
| starting utilization outside the keep-out | 50% | 49.9% | 002 |
| SLVT share | at most 25% of cells | 5.6% of 56,810 cells | 004 |
| static IR drop per rail | at most 2% | 3.53% VDD, 3.69% VSS (open) | 004 |
| slew, capacitance, fanout | Liberty limits | pass: worst slew 0.285 ns at SS | 005 |
| slice registers after routing | within 1 um of site | 1,005 of 1,005 at their sites (0.000 um) | 004 |
| keep-out | no cells, wires or supply metal | empty, all layers obstructed | 004 |
| DRC and LVS | kit deck clean | pass | 004 |
| throughput | one row per cycle | 1.0 rows per cycle | bench workload |
| row latency, rx to tx | at most 48 clocks | 42 (48 at the allowed hold density) | bench workload, holds |
| correction landing | within 6 cycles of the read | 5 row cycles, at most 6 clocks | model, holds |
| cells | about 50,000 | 55,835 synthesized, 48,725 without buffers, at E = 5 | 001, 002 |
| power, func workload at SS | (not a target) | 73.9 mW | 004 |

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

`make place` runs synthesis and our placement stages, `make final gds` the clock tree, routing and
finishing, `make views` the hand-off views and `make signoff` everything from a clean checkout with
the sign-off command and our own checks (slice sites, floorplan and keep-out, SLVT share, four-state
reset simulation, scan flush through all 16 chains). Run 004 was made stage by stage and judged group by group;
`make views` and `make signoff` have not yet been run end to end.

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
