# fec_rx

fec_rx is the zipper-code FEC receive decoder of one 120 Gb/s optical lane. It takes one 128-bit
hard-decision row per clock from the lane DSP, decodes extended BCH(256,239) components in a
sliding window of 36 rows with five syndrome decoders, and sends 111 corrected payload bits per
row to the host-side RS encoder. It runs on one 937.5 MHz clock on ASAP7 and is hardened as one
flat block of about 55,000 cells and ten fakeregfile macros.

![fec_rx floorplan](doc/layout.png)

Legend: decoders (g_decoder[0..4]) green, u_control gold, u_delay_line pink, u_egress brown,
u_ingress orange, u_syndrome red, u_virtual_buffer teal, u_window blue, other cells grey, slice
registers black, macros outlined in a pale unit colour, keep-out hatched.

The picture is the final database of run 008, drawn without wires by `make picture`. The eight
virtual-buffer banks stand in two columns on the west with the syndrome generator between them, the
window fills the centre with the decoders around it, and the two delay-line macros stand on the east
below the keep-out in the north-east corner. Unnamed gates take the unit of the cells they drive.

## Status

Release 1.0 is signed off. Run 008 rebuilt the block from a clean clone of commit aec289d with an
empty build folder. Its `SIGNOFF_ARGS=--record make signoff` read

```
SIGNOFF PASS fec_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

and its 15 steps (build, sign-off command, our own checks and reports) passed. `signoff run
signoff/fec_rx.toml --release` on the same build read

```
SIGNOFF PASS fec_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

signoff/pending is empty. The RTL is frozen at commit 37aca50, and the outline at 160.758 x 115.020
um.

| target | specification | measured, run 008 |
|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 937.5 MHz, slack >= 0 | +34.9 ps, every mode and corner |
| hold, 8 ps uncertainty | slack >= 0 | +13.1 ps at FF, +37.6 ps at SS |
| clock pin slew at TT | at most 60 ps | 46.0 ps |
| port registers against the mean clock arrival | within 5% of the period | 45.4 ps at SS (limit 53.3) |
| die area (outline fixed at RTL freeze) | at most 18,491 um2 | 18,490 um2, 160.758 x 115.020 um |
| starting utilization outside the keep-out | 50% | 49.9% |
| SLVT share | at most 25% of cells | 4.4% of 55,796 cells |
| static IR drop per rail | at most 2% | 0.86% VDD, 0.97% VSS |
| slew, capacitance, fanout | Liberty limits | pass |
| slice registers after routing | within 1 um of site | 1,005 of 1,005 at their sites (0.000 um) |
| keep-out | no cells, wires or supply metal | empty, all layers obstructed |
| DRC and LVS | kit deck clean | pass (DRC on 41 of the die's 204 windows, as the command draws them; LVS traces metal to pins, as ASAP7 has no LVS deck) |
| throughput | one row per cycle | 1.0 rows per cycle (bench workload) |
| row latency, rx to tx | at most 48 clocks | 42 (48 at the allowed hold density) |
| cells | about 50,000 | 55,412 synthesized, 49,643 without buffers, 55,796 placed |
| power, func workload at SS | (not a target) | 73.8 mW (12.2 mW standard cells, 61.6 mW register files) |

Verification (model, cases, bench, coverage and mutants) is described in the verification document
(fec_rx verification), and what the chip top needs in the integration notes.

## What is open

- Hold at FF has 13.1 ps. Every endpoint under 15 ps was repaired to 15 ps on extracted
  parasitics, and the top must leave room for the few ps of hold that a block loses at the top.
- DRC ran on 41 of the die's 204 windows, as the sign-off command draws them. ASAP7 has no LVS
  deck, so LVS traced metal to the pins. The rtl check rests 51 of 14,295 compare points on 20,000
  random cycles.
- Timing and power through the register files are estimates. Timing rests on their typical-only
  views. Power adds the specification's per-macro figures (11.0 mW) to those views' 50.6 mW and
  so counts part of the register files' power twice. The chip top should budget the whole 73.8 mW
  per lane (integration notes, Power).
- The standalone SDCs time port paths against the mean clock arrival, which was about 22 ps apart
  from sign-off's early and late reference on run 006's database (integration notes, Views).
- Mutant survivors 10, 11 and 109 are argued equivalent, not caught (verification document).
- gf_multiply and the look-up tree are written in both the decoder and the window. The RTL is frozen,
  so they stay.
- The LEF abstract and the Liberty models are not committed, so the sign-off command's rebuilt check
  has nothing to compare.

## Hand-off views

`make views` writes every view of the final database into build/route/views, and `make signoff`
runs it: the GDS with the register files as empty cells, the LEF abstract (pins on M4 in bit order,
every layer obstructed over the keep-out, VDD and VSS on M9), the netlist without filler and tap
cells, SPEF and a Liberty timing model for the slow, typical and fast corners, a standalone SDC for
each mode and corner, the slice sites, the scan chain order, the port figures of the models, and a
manifest with sizes and sha256 sums. Each SDC is read back alone and the LEF is checked against the
floorplan, both also on a bad input. The views are not committed.

## Release 1.0

Release 1.0 is run 008 on commit aec289d, the last change to any script or constraint. The commit
that carries its records, runs/signoff.csv and this README is tagged v1.0. Its record (runs, run
008) gives the tool's lines, the stage times, the figures against runs 006 and 007, the worst paths
and the view list, and the integration notes give the outline, pins, clock insertion delays, port
budgets and figures, scan chains, supply and hold margin for the chip top.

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
| scripts/ | our own checks, reports and CI steps |
| signoff/ | sign-off configuration, the specification's limits and open items |
| doc/ | specification, interface, verification, design review, integration notes |
| runs/ | the run table and the records of runs that decided something |

## Make targets

`make place` runs synthesis and our placement stages (8 threads). `make final gds` runs the clock
tree, global and detailed routing, the ECO stage and finishing (12 threads), and `make views` the
hand-off views. `make signoff` does all of that from a clean checkout, then the sign-off command and
our own checks: the views' LEF and SDC checks on bad inputs, slice sites, floorplan and keep-out,
SLVT share, four-state reset simulation on both netlists, and scan flush through all 16 chains on
the final database, each check also on a bad input where it has one. It ends with the hold-buffer
and clock-group reports and the picture. `SIGNOFF_ARGS=--record make signoff` renews
runs/signoff.csv. A stage reruns only when the content of one of its inputs changed. Run 008 took
106 minutes (placement 19, tree to views 67, sign-off command 14, our own checks and reports 7) from an empty build folder.

Other targets: `make cases`, `make bench`, `make synth`, `make picture PICTURE_DB=...`,
`make report-hold-buffers`, `make report-clock-groups`, `make check-views-test`.

## Tools

The machine's ASAP7 kit and OpenROAD-flow-scripts, Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, tclsh, KLayout's Python module and the `signoff` command, which is the project's
sign-off. Only `SIGNOFF PASS` from `signoff run signoff/fec_rx.toml` counts as signed off.

## Test command

```
make ci
```

It runs the model self-test, checks that the committed cases match their generator, runs
`signoff run signoff/fec_rx.toml --only lock,design,bench,coverage,mutants`, takes the flow through
placement (global placement without timing drive, to keep CI short), runs `signoff run --early` on the
placed database, and runs our own floorplan, cell, reset and scan checks, each also on a bad input
that must fail.
